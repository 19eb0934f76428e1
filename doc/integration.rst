Integration notes
=================

``wenc`` is a flat hard block with one clock input, ``clk`` at 1.1 GHz. It
divides that clock by two for its AXI4-Lite port, so you connect a master
that runs on the core clock and follows ``ctrl_phase``. The views that you
receive are the GDS, the LEF abstract, Liberty timing views for the slow and
fast corners, the netlist, the parasitics and the SDC of each mode.

Placement in the chip
---------------------

The user data stream enters on the west edge at mid height and the write
channel leaves on the east edge. The AXI4-Lite port, ``irq``, ``ctrl_phase``
and the scan ports are on the north edge. ``clk`` and ``rst_n`` enter at the
middle of the south edge, close to the die's centre line, because the block's
own clock trunk starts there. Place the data-set buffer's last register
stage and the write channel's first one close to those edges: the port
budgets (410 ps and 360 ps of the 909 ps period outside the block) leave
about 500 ps inside it.

Signals use M1 to M7 only. M8 and M9 carry the block's power grid, and the
supply pins are M9 straps. Feed them from the chip grid over their whole
length; the block's own static drop budget is 2% of the supply per rail.

Clocking
--------

The divided clock ``clk_ctrl`` does not leave the block. ``ctrl_phase`` is high
in exactly the core cycles that end on a ``clk_ctrl`` rising edge. An AXI4-Lite
master on the core clock must change its outputs only after a core edge at
which ``ctrl_phase`` was high, and sample ``wenc``'s AXI4-Lite outputs only at
such edges. Every AXI4-Lite signal is timed against ``clk_ctrl`` with 900 ps of
budget outside the block.

Resets
------

Release ``rst_n`` first. Keep ``s_axil_aresetn`` low for at least two
``clk_ctrl`` rising edges after that, that is four ``clk`` cycles. Hold
``rst_n`` low for at least four ``clk`` cycles whenever you assert it.

A core reset empties the frame memories, so any data not yet sent on
``m_axis`` is lost, and it stops ``clk_ctrl``, so the AXI4-Lite port freezes
until the reset ends. The register contents survive it. A control reset
returns the registers to their defaults and clears ``ENABLE``; the datapath
completes the codeword in progress and sends any complete frame.

Software sequence
-----------------

1. With ``ENABLE`` clear and ``STATUS.BUSY`` low, write ``GEN_ADDR`` = 0 and then
   the 896 words of the generator to ``GEN_DATA``. Each row is written to the
   generator memory when its word 7 arrives. Read the words back the same way
   if you want to check the load.
2. Write ``SET_LENGTH`` (codewords per data set) and ``DS_NEXT`` (the first
   data set's number).
3. Set ``IRQ_ENABLE.SET_START`` and ``CTRL.ENABLE``.
4. On each ``SET_START`` interrupt, clear it and write the following set's
   number to ``DS_NEXT``. You have a whole data set's time to do so.
5. Send codewords of 108 beats with ``tlast`` on the last. Send whole frames
   of eight codewords: a frame is sent only when complete.
6. To stop, clear ``ENABLE`` after the last codeword's first beat and wait for
   ``STATUS.BUSY`` and ``STATUS.FRAMES_PENDING`` to fall.

``SHORT`` and ``LONG`` report a codeword whose ``tlast`` came early or late.
The block keeps the frame aligned in both cases (the specification gives the
rules), so the data set is still written, but the affected codeword carries
zero fill or lost bytes.

Power
-----

The block gates its units' clocks near the root when they have no work. With
the stream paused and the clock running, only the clock trunk, the control
unit, the stream's input register and the clocking unit toggle. The macros
draw 1.2 mW per frame memory and 3.0 mW per generator memory at full rate.
