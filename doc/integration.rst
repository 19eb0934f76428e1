Manaslu-WENC integration notes
==============================

``wenc`` is the write encoder of the tape drive controller, delivered as one
flat hard block in ASAP7. It is 221.184 um wide and 138.240 um high and
contains 18 SRAM macros of the kit: two ``fakeram7_64x256`` generator
memories and sixteen ``fakeram7_256x34`` frame memories. It has one clock
input, ``clk`` at 1.1 GHz, and divides it by two for its AXI4-Lite port.
The divided clock stays inside the block, and ``ctrl_phase`` gives you its
phase. The function is given in the Manaslu-WENC specification and the ports
and registers in the Manaslu-WENC interface document.

The measured figures in these notes name their run. Run 14 is the release
(commit d5da449), which passed sign-off in the func and shift modes at SS,
TT and FF. Run 15 rebuilt the release (commit a100864, the same design) from
an empty build folder and gave the same netlist, layout, views and sign-off
figures, so the figures of run 14 are also run 15's. Where a table still gives run 12 (commit edb95db, also signed
off), the figure was not measured again on the release. The kit's SRAM views are typical only, so
timing through the macros, power and IR drop are estimates (see SRAM
macros).

Release 1.3
-----------

Release 1.3 completes a first beat that ``s_axis`` took even if ``ENABLE``
falls before its codeword starts (specification, ``ENABLE``). It is a new
layout from the sources, on release 1.0's floorplan and pin places. The
current layout is run 27's (commit bb420a5; rebuilt equal from a clean
checkout in run 28): setup at SS +20.8 ps, hold at
FF +8.5 ps in func (at ``scan_in[8]``) and +8.6 ps in shift, port skew at SS
29.4 ps (``clk_core``) and 8.9 ps (``clk_ctrl``), 57.32 mW at the workload
(estimate). Sign-off is open on 20 gaps at M1 short edges, listed below, so
the layout is not signed off. Every cell, wire and view is new: take all of
``build/wenc/views/`` again and time the top's ports with them. The figures
and tables of the sections below are those of the runs they name, not of
release 1.3; the views of run 27 were not read back as run 14's were.

For the top, four things matter.

- The ``clk`` and ``rst_n`` pins are one M5 track wide (0.024 x 0.384 um),
  no longer 0.048 um, as the design rule manual forbids an M5 shape of an
  even multiple of the minimum width (run 25; design review E6). Route to
  them with a minimum-width M5 wire.
- The block is routed with a technology LEF that adds the design rule
  manual's end-of-line spacing on M1 to M3 (``flow/tech_lef.py``), and with
  V1 only inside cell pins; route the top with the same rules, or the top's
  wires near the block's edge can break them. 20 M1 gaps of 18 and 19 nm at
  V1 pads remain inside the block (design review E7).
- The block's hold at FF is +8.5 ps at ``scan_in[8]`` and +8.6 ps inside it
  in shift, a few ps above the 4 to 6 ps by which flat timing at a top can
  read a block's hold worse; time the block flat at the top before taping
  out.
- The scan chains were stitched again in release 1.3: every ``scan_in`` port
  has a buffer, and the clock divider's flop sits inside chain 12 rather
  than at its head, so test patterns must be generated from release 1.3's
  netlist.

Release 1.2
-----------

Release 1.2 changes no function. It removes 200 hold cells of release 1.1
and gives 2,526 others a smaller hold buffer at the same place, adds 96
cells in the timing passes and swaps 20 cells' threshold voltage; no other
cell moved, and the outline, pins, ports and clock tree are unchanged
(run 19, development build; the clean-checkout build of all three releases
has not been run). Setup at SS is +20.4 ps and hold +11.8 ps (func, FF) and
+12.1 ps (shift, FF), so the block keeps more than the 4 to 6 ps by which
flat top timing read its internal hold worse.

Take again from ``build/hold_recovery/views/``: the GDS, the netlist, the
SPEF and the three Liberty views. The Liberty input arcs moved, since hold
cells on port nets were resized or removed: hold constraints on the
``s_axis_*`` inputs rose by up to 97.6 ps at SS and 46.0 ps at FF, and setup
constraints on AXI4-Lite inputs fell by up to 214.4 ps at SS
(``s_axil_rready``) and 96.0 ps at FF; clock-to-output arcs moved by at most
5.6 ps. Time the top's hold into ``s_axis_*`` again with these views. The SDC
views' port delays now refer to ``u_parity_engine.acc_low[112]``. The LEF and
the model SDCs are unchanged.

Release 1.1
-----------

Release 1.1 changes the check bits of the codeword header from the XOR
nibble to a CRC-4 (specification, Header). It was made as a functional ECO on
the routed database of release 1.0: 101 cells were added, the 32 gates of the
old check were removed, and 16 cells on the new paths were swapped to SLVT.
No cell of release 1.0 moved, and the outline, pins, ports and clock tree are
unchanged. Run 18 built and signed off both releases in one run from a clean
checkout. Its views equal run 17's, but for the SPEF's date line and the
order of two lines in the SDC views (runs/18).

Take again from ``build/header_crc/views/``: the GDS, the netlist, the SPEF
and the three Liberty views, whose tables moved by at most 3.6 ps at SS and
1.9 ps at FF, and the SDC views, whose port delays now refer to
``u_parity_engine.acc_low[231]``. The LEF and the model SDCs are unchanged.

Hand-off views
--------------

``make views`` writes the views into ``build/wenc/views/`` from the final
database. It rebuilds the database first if any of its inputs has changed,
and ``make signoff`` writes the views as well.

======================================================  ==============================================
file                                                    contents
======================================================  ==============================================
``wenc.gds``                                            layout with fill, in which the SRAM cells are
                                                        empty because the kit has no layout for them
``wenc.lef``                                            abstract with the outline, the signal pins on
                                                        M4 and M5, ``VDD`` and ``VSS`` on M9, and an
                                                        obstruction on M1 to M9 over the whole block
``wenc.v``                                              flat netlist without decap, filler and tap
                                                        cells
``wenc_SS.lib``, ``wenc_TT.lib``, ``wenc_FF.lib``       timing model of the cell ``wenc`` in mode func
``wenc_SS.spef``, ``wenc_TT.spef``, ``wenc_FF.spef``    extracted parasitics, the same file three
                                                        times because the kit has one set of
                                                        extraction rules
``wenc_func.sdc``, ``wenc_shift.sdc``                   the constraints of each mode as read at SS
``wenc_clock_report.txt``                               clock report of the routed database on the
                                                        extracted parasitics, at SS and TT
``model_func.sdc``, ``model_ctrl.sdc``                  the constraints that the timing models were
                                                        written from
======================================================  ==============================================

=======  =======  ===========  ========================================
corner   supply   temperature  views
=======  =======  ===========  ========================================
SS       0.63 V   100 C        Liberty, SPEF, SDC of both modes
TT       0.70 V   25 C         Liberty, SPEF
FF       0.77 V   0 C          Liberty, SPEF
=======  =======  ===========  ========================================

Each Liberty view was written in a session of its own at its corner, from the
func constraints without ``set_driving_cell``. The arcs therefore leave out
the driver of each input. They include the clock tree inside the block, and
the ``clk`` pin carries its minimum and maximum clock tree paths. All data
arcs are related to the rising edge of ``clk``, those of the ``clk_ctrl``
ports included. The exceptions that this calls for are given under Timing model
and chip constraints.

The SDC views tie each port delay to the clock pin of a reference register
near the mean clock arrival. In run 12 these are
``u_interleaver.mapper.skid_data[8]`` for ``clk_core`` and
``u_control.gen_wdata[192]`` for ``clk_ctrl``. Use them to time the block
flat from the netlist and the SPEF, for example in shift mode or with the
real SRAM views.

The views of run 12 had no arcs on the ``clk_ctrl`` ports. Those of run 14
have them, and were read back once, each step in a fresh tool session:

=================  ===========================================================
step               result on the views of run 14
=================  ===========================================================
pins               The netlist, the LEF and the three Liberty views agree on
                   36 ports by name, direction and width.
GDS                The top cell ``wenc`` is 221.184 x 138.240 um at the
                   origin, as in the LEF, with 10 straps of each supply on M9.
SPEF               All three corners load. 358 drivers have no parasitics,
                   which are 348 clock-tree dummy loads without a net and the
                   10 unused AXI4-Lite inputs.
Liberty arcs       All port bits have arcs except ``scan_en``, ``test_mode``
                   and the 10 unused AXI4-Lite inputs.
wrapper            With the block as a black box from LEF and Liberty and the
                   exceptions below, setup and hold are met at every port:
                   +28.0 and +71.1 ps at SS, +243.8 and +29.1 ps at FF.
=================  ===========================================================

``VDD`` and ``VSS`` appear in the Liberty views as plain input pins, without
``pg_pin`` groups. The 10 unused inputs are ``s_axil_awprot``,
``s_axil_arprot``, ``s_axil_awaddr[1:0]`` and ``s_axil_araddr[1:0]``, which
the block does not read and the router left without wire.

Placement in the chip
---------------------

Data flows west to east through the block. The user stream enters on the
west edge, the write channel leaves on the east edge, and the control, test
and scan pins are on the north edge above the control unit. ``clk`` and
``rst_n`` enter at the middle of the south edge, where the clock trunk of the
block starts. Pin positions are measured from the lower left corner.

==============================================================  ======  =====  ========================
ports                                                           edge    layer  position in run 12 (um)
==============================================================  ======  =====  ========================
``s_axis_*`` (67 bits)                                          west    M4     y = 63.552 to 69.912
``m_axis_*`` (67 bits)                                          east    M4     y = 68.352 to 74.712
AXI4-Lite, ``irq``, ``ctrl_phase``, scan and test (149 bits)    north   M5     x = 87.936 to 102.168
``clk``                                                         south   M5     x = 110.604
``rst_n``                                                       south   M5     x = 114.924
``VDD``, ``VSS``                                                top     M9     10 straps each, see
                                                                               Power supply
==============================================================  ======  =====  ========================

The flow keeps the stream pins within 20 um of the middle of the west and
east edges and the north pins west of the frame macros, so later runs place
them in the same regions. Signals inside the block route on M1 to M7, and M8
and M9 carry only its power grid. Chip wires cannot cross the block,
because the LEF obstructs all layers from M1 to M9 over the whole outline.

The block was timed with a BUFx4 (``BUFx4_ASAP7_75t_L``) driving each input,
``clk`` included, and 2 fF on each output, which is one BUFx2 input and
about 8 um of wire. Place the last register stage of the data-set buffer and
the first one of the write channel close to the west and east edges. The
stream budgets (410 ps and 360 ps outside the block) leave about 500 ps
inside it, so a long wire to the block needs a register near the pins.

Power supply
------------

The supply pins are straps on M9 that run north to south over the core, from
y = 2.151 um to y = 136.089 um, 1.6 um wide at a pitch of 21.6 um. There are
ten of each. The ``VSS`` straps start at x = 4.36 um and the ``VDD`` straps
at x = 7.96 um. The grid of the block runs from these straps down through
M8, M7, M6, M5 and M2 to the M1 rails, with M5 straps over each macro to its
M4 supply pins.

The static IR drop limit of the block is 2% of the supply on each rail,
measured from its M9 straps. The chip grid must feed each strap, because
sign-off computed the drop with an ideal supply on all ten straps of each
net. The drop of the chip grid up to the straps adds to that of the block
and must be budgeted on top of the 2%.

===========================================  ==========================  ======
figure                                       run 14                      limit
===========================================  ==========================  ======
power at the workload, TT                    57.08 mW
of which in the SRAM macros                  40.59 mW
static IR drop, ``VDD``                      0.74% (5.18 mV)             2%
static IR drop, ``VSS``                      0.76% (5.32 mV)             2%
idle standard-cell power against sustained   3.26% (0.521 of 15.989 mW)  15%
===========================================  ==========================  ======

All of these are estimates, because the SRAM views are typical only. The
macro power rests on their Liberty views and on the figures of 1.2 mW per
``fakeram7_256x34`` and 3.0 mW per ``fakeram7_64x256`` at full rate.

Clocking
--------

``clk`` is the core clock (``clk_core``), 909 ps in func and 10 ns in shift.
The block divides it by two into ``clk_ctrl`` (1,818 ps), which clocks the
AXI4-Lite port, the register file and ``irq``. ``clk_ctrl`` does not leave
the block. ``ctrl_phase`` is a register output on ``clk_core`` that is high
in each core cycle that ends on a ``clk_ctrl`` rising edge.

An AXI4-Lite master on the core clock must change its outputs only after a
core edge at which ``ctrl_phase`` was high, and sample the AXI4-Lite outputs
of the block only at such edges. Drive ``s_axil_aresetn`` in the same way.
Each AXI4-Lite path then has two core periods, and the chip SDC must say so
(see Timing model and chip constraints).

The clock tree inside the block balances its registers and macros behind the
``clk`` pin. The port budgets count from the mean clock arrival at the
registers of the block, so the chip clock must reach your neighbouring
registers at about the same time. Balance the chip tree to the registers of
the block, not to its ``clk`` pin. Balance the clock of the AXI4-Lite master
to the mean arrival of the ``clk_ctrl`` registers, from which the AXI4-Lite
budgets count. The Liberty views give the clock tree
path of the block at each corner.

===================================  ==============  ==============  ========
figure (run 14)                      ``clk_core``    ``clk_ctrl``    limit
===================================  ==============  ==============  ========
insertion at flops, SS, min to max   244.5 to        326.7 to        350 and
                                     297.9 ps        337.9 ps        420 ps
mean arrival at flops, SS            283.1 ps        333.7 ps
mean arrival at flops, TT            221.6 ps        252.4 ps
mean arrival at flops, FF            190.0 ps        208.9 ps
skew at flops, SS                    53.4 ps         11.3 ps         80 ps
insertion at the 18 macros, SS       274.6 to
                                     286.9 ps
clock-pin slew, TT                   51.3 ps         15.5 ps         60 ps
skew at port registers, SS           36.1 ps         7.0 ps          45.5 and
                                                                     90.9 ps
===================================  ==============  ==============  ========

The block was timed with 27 ps of setup and 10 ps of hold uncertainty on both
clocks, and the jitter of the chip clock must fit within these figures.

Resets
------

Both resets are synchronous and active low. ``rst_n`` is sampled on ``clk``
and resets the core. ``s_axil_aresetn`` is sampled at ``clk_ctrl`` rising
edges and resets the register file. What each does is given in the
specification (Resets) and what is seen at the ports in the interface
document (Reset behaviour).

At power-on both resets must be low. Release ``rst_n`` first, and keep
``s_axil_aresetn`` low for at least two ``clk_ctrl`` rising edges after
that, because the control reset needs the divided clock, which starts only
after the core reset. ``clk_ctrl`` first rises one core cycle after
``rst_n`` is first sampled high, and ``ctrl_phase`` marks each of its rising
edges.

==================  =========================================================
reset               minimum width
==================  =========================================================
``rst_n``           four ``clk`` cycles
``s_axil_aresetn``  two ``clk_ctrl`` rising edges after ``rst_n`` is released
                    at power-on, and four in the testbench's resets during
                    traffic (no shorter pulse was simulated)
==================  =========================================================

A core reset empties the frame memories, so data not yet sent on ``m_axis``
is lost. It also stops ``clk_ctrl``. The AXI4-Lite port then holds its
outputs until the reset ends, and the register file keeps its contents. A
control reset returns the registers to their reset values and clears
``ENABLE``, and the datapath completes the codeword in progress and sends
any complete frame.

Timing at the ports
-------------------

Each output is driven by a register, and no path runs from an input port to
an output port. The SDC of each mode gives each port a maximum delay outside
the block and a minimum of 0 ps, both counted from the mean clock arrival at
the registers of the block:

==============================================  ============  =========  =========
ports                                           clock         func       shift
==============================================  ============  =========  =========
``s_axis_*``                                    ``clk_core``  410 ps     5,000 ps
``m_axis_*``                                    ``clk_core``  360 ps     5,000 ps
``s_axil_*``                                    ``clk_ctrl``  900 ps     5,000 ps
``irq``                                         ``clk_ctrl``  909 ps     5,000 ps
``rst_n``, ``ctrl_phase``, scan and test ports  ``clk_core``  454.5 ps   5,000 ps
==============================================  ============  =========  =========

The table below gives the worst slack at each group of ports, from flat
timing of the final database of run 14 with the SDC of the block, extracted
parasitics and 5% on-chip variation, one corner and one mode per session.
Paths through an SRAM macro are estimates.

=======================  ===================  ==================  ==================
ports (run 14)           setup at SS, func    hold at FF, func    hold at FF, shift
=======================  ===================  ==================  ==================
``s_axis`` inputs        +51.6 ps             +50.9 ps            +52.6 ps
``s_axis_tready``        +315.3 ps            +62.4 ps            +60.6 ps
``m_axis_tready``        +105.9 ps            +31.7 ps            +33.4 ps
``m_axis`` outputs       +370.5 ps            +36.7 ps            +35.0 ps
``s_axil`` inputs        +6.6 ps              +50.9 ps            +4.9 ps
``s_axil`` outputs       +724.8 ps            +45.7 ps            +70.5 ps
``irq``                  +761.7 ps            +47.2 ps            +72.0 ps
``rst_n``                +93.2 ps             +28.3 ps            +30.0 ps
``ctrl_phase``           +292.5 ps            +54.3 ps            +52.6 ps
``scan_in``              +33.1 ps             +18.8 ps            +20.5 ps
``scan_out``             +147.9 ps            +67.9 ps            +66.2 ps
=======================  ===================  ==================  ==================

In run 14 the smallest hold margin at the ports at FF is in shift, from
``s_axil_wstrb[1]`` to the ``gen_addr[9]`` register at +4.9 ps, which is also
the worst hold of the block. In shift the test mux clocks the control
registers from ``clk``. In func the smallest is +18.8 ps, from
``scan_in[2]``. The worst setup of the block, +6.6 ps at SS, is also at the
ports, from ``s_axil_araddr[10]`` to the ``s_axil_rdata[1]`` register, so
the 900 ps budget of the AXI4-Lite inputs has almost no reserve at SS. A
launching register in the chip whose clock arrives earlier than the mean
arrival inside the block takes the difference from these hold margins.

The worst hold inside the block at FF is +6.1 ps in func (a scan hop,
``u_input_coder.step[3]`` to the SI pin of ``u_parity_engine.generator[219]``)
and +4.9 ps in shift (above). In OpenROAD flat timing of a top with a block
inside has read hold on the block's internal paths 4 to 6 ps worse than the
block timed alone (the closing notes of the installed ``signoff`` command,
``signoff help closing``, section asap7 at 20,000 cells and more). These
margins leave no reserve for that: time hold flat at FF, in func and in shift,
with the block's netlist and SPEF inside the chip.

Timing model and chip constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing model covers mode func only. ``scan_en`` and ``test_mode`` are
held at 0 in it and have no arcs. Time shift mode, and any other test
timing, flat from the netlist, the SPEF and ``wenc_shift.sdc``.

The arcs of ``s_axil_*`` and ``irq`` are related to the rising edge of
``clk``, like all others. In the block, however, the AXI4-Lite port is on
``clk_ctrl``, which rises on every second ``clk`` edge, and a master that
follows ``ctrl_phase`` launches and samples only at those edges. Add the
following exceptions to the chip SDC, with your instance name in place of
``u_wenc``::

    # AXI4-Lite of wenc, on clk_ctrl inside the block
    # The master launches and samples only at the clk edges that ctrl_phase marks, so each
    # transfer has two clk periods, while the model relates its arcs to each clk edge.
    set_multicycle_path 2 -setup -through [get_pins u_wenc/s_axil_*]
    set_multicycle_path 1 -hold -through [get_pins u_wenc/s_axil_*]

The pattern covers both directions and ``s_axil_aresetn``. Add the same two
lines for ``irq`` only if its receiver samples it at the edges that
``ctrl_phase`` marks and at no others. A receiver that samples ``irq`` at
each ``clk`` edge needs no exception. ``scan_in[6]`` and ``scan_out[6]``,
the ends of the ``clk_ctrl`` chain in run 12, need no exception either,
because that chain is clocked from ``clk`` in shift.

The arcs carry no on-chip variation derate, so apply your chip derate to
them as well. The block itself was signed off with 5%, and 10% on the SRAM
macros.

For a sample of the ``clk_ctrl`` ports at SS in run 12, the setup and hold
arcs of the inputs agree with flat timing of the netlist to within 0.001 ps,
and the clock-to-output arcs are 5.1 to 7.6 ps longer than the flat figures.

Scan and test
-------------

=========  ==============  ===========  =====================================
mode       ``test_mode``   ``scan_en``  use
=========  ==============  ===========  =====================================
func       0               0            normal operation
shift      1               1            scan shift at 100 MHz on ``clk``
=========  ==============  ===========  =====================================

In shift all clock gates are open through their test enables, and the test
clock mux (``u_clocking.u_ctrl_mux.u_mux``) clocks the ``clk_ctrl``
registers from ``clk`` in place of the divider. The block has full scan in
16 chains, and chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The
``clk_ctrl`` registers form one chain of their own, so that no chain hop
joins the two clock trees of func.

=========================  ======================  =========  ============
chains (run 12)            domain                  flops      polarity
=========================  ======================  =========  ============
0 to 5, 7 to 10, 12 to 15  ``clk_core``            280 each   not inverted
11                         ``clk_core``            281        inverted
6                          ``clk_ctrl`` registers  360        not inverted
total                                              4,561
=========================  ======================  =========  ============

Because the scan flop of ASAP7 has only an inverted output, a chain inverts
at each flop, and a chain of odd length returns its data inverted. The scan
shift simulation of the final netlist of run 14 passed through all 16 chains
with no wrong bit. The chain order of a build is in
``build/wenc/reports/scan_chains.txt``. No scan DEF or test protocol file is
among the views.

In func, hold ``test_mode`` and ``scan_en`` at 0. Change ``test_mode`` only
while ``clk`` is stopped, because the test mux is a plain AO22 gate and can
otherwise put a short pulse on ``clk_ctrl``. The block was timed in func and
shift only. In a capture cycle (``test_mode`` 1, ``scan_en`` 0) the test mux
clocks the 360 ``clk_ctrl`` registers from ``clk``, which func never times, so
the shift mode's hold checks on the D pins of the scan flops are the hold
checks of capture (hold does not depend on the period). Capture setup is not
timed. If your test program captures at speed, time it in the chip test
constraints. The equivalence checks compared the netlists with ``scan_en``
and ``test_mode`` at 0.

SRAM macros
-----------

The kit provides the ``fakeram7`` macros with one typical Liberty view, used
at all corners, and with no layout. This has three consequences:

* Timing through the macros is an estimate. The worst setup path into a
  macro in run 14 is +127.6 ps at SS (``u_interleaver.writer_ready`` to
  ``gen_memory[1]``), and out of one +229.1 ps. The SDC of the block doubles the derate
  on the macros to 10% to allow for it.
* The power and the static IR drop given under Power supply are estimates.
* The 18 macro cells in the GDS are empty, and DRC and LVS took them as
  black boxes with their LEF pins.

When the real memory views are available, you must repeat setup and hold at
all corners with their Liberty views (the SDC views and the SPEF allow this
flat), the power and IR drop analysis with their power figures, and DRC and
LVS with their layout merged into the GDS. The clock pins of the macros hang
on the gated branches of the block, and in run 14 their arrival was 8.5 ps
off the mean flop arrival at SS (limit 80 ps). A real view with a different
clock-pin load can move that figure.

What the chip must supply
-------------------------

* ``clk`` at 1.1 GHz (909 ps) in func and at most 100 MHz in shift, driven
  like a BUFx4 over a short wire, with the chip tree balanced to the
  registers of the block and jitter within its uncertainty.
* The clock of the AXI4-Lite master balanced to the mean arrival of the
  ``clk_ctrl`` registers, from which the AXI4-Lite budgets count.
* ``rst_n`` on ``clk`` and ``s_axil_aresetn`` in step with ``ctrl_phase``,
  in the order and with the widths given under Resets.
* An AXI4-Lite master that follows ``ctrl_phase``, and the two multicycle
  exceptions for ``s_axil_*`` in the chip SDC, with those for ``irq`` only
  where its receiver also follows ``ctrl_phase``.
* ``VDD`` and ``VSS`` on all twenty M9 straps, with the drop of the chip grid
  to the straps budgeted on top of the 2% of the block.
* ``test_mode`` and ``scan_en`` held at 0 in func and set to 1 together for
  shift, with ``test_mode`` changing only while ``clk`` is stopped, and
  connections for the 16 ``scan_in`` and ``scan_out`` ports.
* A defined level on the 10 unused AXI4-Lite inputs, which the block does
  not read.
* Chip-level timing with your derate, and power, IR drop, DRC and LVS
  repeated with the real SRAM views and layout.

Software sequence
-----------------

1. With ``ENABLE`` clear and ``STATUS.BUSY`` low, write ``GEN_ADDR`` = 0 and
   then the 896 generator words to ``GEN_DATA``. Each row is written to the
   generator memory when its word 7 arrives. Read the words back in the same
   way if you want to check the load.
2. Write ``SET_LENGTH`` (codewords per data set) and ``DS_NEXT`` (the number
   of the first data set).
3. Set ``IRQ_ENABLE.SET_START`` and then ``CTRL.ENABLE``.
4. On each ``SET_START`` interrupt, clear it and write the number of the
   following set to ``DS_NEXT``. You have the time of a whole data set to do
   so.
5. Send codewords of 108 beats with ``tlast`` on the last, in whole frames of
   eight codewords, because a frame is sent only when it is complete.
6. To stop, clear ``ENABLE`` after the first beat of the last codeword and
   wait for ``STATUS.BUSY`` and ``STATUS.FRAMES_PENDING`` to fall.

``SHORT`` and ``LONG`` report a codeword whose ``tlast`` came early or late.
The block keeps the frame aligned in both cases, so the data set is still
written, but that codeword carries zero fill or has lost bytes.

What was not checked
--------------------

* The timing model covers func only, and its ``clk_ctrl`` arcs were compared
  with flat timing at SS only.
* The black-box wrapper was timed at SS and FF without derate, and not at
  TT.
* The port slacks above were taken at SS for setup and at FF for hold. Port
  timing at TT was not taken apart from the overall sign-off figures of
  run 14 (+161.9 ps setup, +14.5 ps hold).
* Setup of a scan capture cycle was not timed.
* The read-back did not compare the geometry of the LEF signal pins with the
  layout, nor check the signal pins in the GDS, the parasitic values or the
  pin capacitances across the Liberty views.
* DRC in run 14 ran on 65 of the 322 windows of the die. ASAP7 has no LVS
  deck, so LVS traced the metal and vias to the pins of the cells and
  extracted no devices.
* All figures listed under SRAM macros rest on the typical-only views.
