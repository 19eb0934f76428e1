Manaslu-WENC interface
======================

This document gives everything that is seen at the ports and in the registers
of ``wenc``, fully enough to verify the block from. Codes, bit orders and
layouts are in the specification.

Ports
-----

=======================  ===  =====  ============  =========================================
port                     dir  width  clock         function
=======================  ===  =====  ============  =========================================
``clk``                  in   1                    core clock, 1.1 GHz
``rst_n``                in   1      ``clk_core``  core reset, active low, synchronous
``s_axis_tdata``         in   64     ``clk_core``  user bytes, low 32 bits first
``s_axis_tvalid``        in   1      ``clk_core``
``s_axis_tlast``         in   1      ``clk_core``  last beat of a codeword (beat 108)
``s_axis_tready``        out  1      ``clk_core``
``m_axis_tdata``         out  64     ``clk_core``  bits 2t+1:2t go to track t
``m_axis_tvalid``        out  1      ``clk_core``
``m_axis_tlast``         out  1      ``clk_core``  last beat of a frame (beat 1,032)
``m_axis_tready``        in   1      ``clk_core``
``s_axil_aresetn``       in   1      ``clk_ctrl``  control reset, active low, synchronous
``s_axil_awaddr``        in   12     ``clk_ctrl``
``s_axil_awprot``        in   3      ``clk_ctrl``  ignored
``s_axil_awvalid``       in   1      ``clk_ctrl``
``s_axil_awready``       out  1      ``clk_ctrl``
``s_axil_wdata``         in   32     ``clk_ctrl``
``s_axil_wstrb``         in   4      ``clk_ctrl``  byte enables
``s_axil_wvalid``        in   1      ``clk_ctrl``
``s_axil_wready``        out  1      ``clk_ctrl``
``s_axil_bresp``         out  2      ``clk_ctrl``
``s_axil_bvalid``        out  1      ``clk_ctrl``
``s_axil_bready``        in   1      ``clk_ctrl``
``s_axil_araddr``        in   12     ``clk_ctrl``
``s_axil_arprot``        in   3      ``clk_ctrl``  ignored
``s_axil_arvalid``       in   1      ``clk_ctrl``
``s_axil_arready``       out  1      ``clk_ctrl``
``s_axil_rdata``         out  32     ``clk_ctrl``
``s_axil_rresp``         out  2      ``clk_ctrl``
``s_axil_rvalid``        out  1      ``clk_ctrl``
``s_axil_rready``        in   1      ``clk_ctrl``
``irq``                  out  1      ``clk_ctrl``  level, ``IRQ_STATUS`` & ``IRQ_ENABLE`` not 0
``ctrl_phase``           out  1      ``clk_core``  high in the core cycle that ends on a
                                                   ``clk_ctrl`` rising edge
``scan_en``              in   1      ``clk_core``  scan shift enable
``test_mode``            in   1      ``clk_core``  test clocking, 0 in function
``scan_in``              in   16     ``clk_core``  chain inputs
``scan_out``             out  16     ``clk_core``  chain outputs, 0 until scan insertion
=======================  ===  =====  ============  =========================================

Every output is driven by a register. No path runs from an input port to an
output port.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

==============================================  ============  ========================
ports                                           clock         budget outside the block
==============================================  ============  ========================
``s_axis_*``                                    ``clk_core``  410 ps in and out
``m_axis_*``                                    ``clk_core``  360 ps in and out
``s_axil_*``                                    ``clk_ctrl``  900 ps in and out
``irq``                                         ``clk_ctrl``  half period
``rst_n``, ``ctrl_phase``, scan and test ports  ``clk_core``  half period
==============================================  ============  ========================

The AXI4-Lite port is on the divided clock, which does not leave the block. A
master on the core clock drives its AXI4-Lite outputs after the core edges at
which ``ctrl_phase`` was high and samples the block's outputs at those edges
only. ``s_axil_aresetn`` is sampled at ``clk_ctrl`` edges in the same way.

Streams
-------

``s_axis`` takes 108 beats per codeword. A beat carries user words 2 w (bits
31:0) and 2 w + 1 (bits 63:32). ``s_axis_tready`` is low during a core reset,
while the encoder is disabled at a codeword boundary, and while the datapath
is full. The ``tlast`` rules for short and long codewords are in the
specification.

``m_axis`` gives 1,032 beats per frame of eight codewords, with ``tlast`` on
the last. ``m_axis_tvalid`` is low during a core reset. Once ``tvalid`` is
high, ``tdata``, ``tlast`` and ``tvalid`` hold until the beat is taken.

Throughput: with ``s_axis_tvalid`` and ``m_axis_tready`` always high, the block
takes one codeword every 7,168 / K cycles (896 at K = 8) in steady state.

Each codeword begins with a 40-bit header whose bits 39:36 check bits 35:0.
Releases 1.1 to 1.3 carry a CRC-4 with the generator x^4 + x + 1 there, and
release 1.0 the XOR of the nine nibbles. The specification gives both codes
and the header's place in the output beats. The ports, the registers and the
timing of the streams are the same in every release.

Registers
---------

The register file is on ``clk_ctrl``. Addresses are byte offsets, 32-bit
aligned; address bits 1:0 are ignored. ``wstrb`` selects bytes on every
writable register except ``GEN_DATA``, which needs all four strobes (any other
``wstrb``, 0 included, gets ``SLVERR``).

======  ===============  ====  ===========  ============================================
offset  name             type  reset        contents
======  ===============  ====  ===========  ============================================
0x000   ``ID``           RO    0x57454E43   block identifier
0x004   ``CONFIG``       RO    see below    [7:0] ``INFO_BITS_PER_CYCLE``,
                                            [15:8] codewords per frame (8),
                                            [31:16] output beats per frame (1,032)
0x008   ``CTRL``         RW    0            [0] ``ENABLE``
0x00C   ``STATUS``       RO                 [0] ``BUSY``, [1] ``FRAMES_PENDING``,
                                            [2] ``GEN_CURRENT``, [4:3] frame A state,
                                            [6:5] frame B state
0x010   ``IRQ_STATUS``   W1C   0            [0] ``SHORT``, [1] ``LONG``,
                                            [2] ``SET_START``, [3] ``FRAME_SENT``
0x014   ``IRQ_ENABLE``   RW    0            same bits as ``IRQ_STATUS``
0x018   ``DS_NEXT``      RW    0            [23:0] number of the next data set
0x01C   ``DS_CURRENT``   RO    0            [23:0] number of the current data set
0x020   ``SET_LENGTH``   RW    0            [11:0] codewords per data set, 0 = 4,096
0x024   ``CW_INDEX``     RO    0            [11:0] index that the next codeword gets
0x028   ``CW_COUNT``     RO    0            codewords that the input coder started
                                            since the core reset
0x02C   ``FRAME_COUNT``  RO    0            frames sent since the core reset
0x040   ``GEN_ADDR``     RW    0            [9:0] generator word: row = [9:3], word = [2:0]
0x044   ``GEN_DATA``     RW                 generator word at ``GEN_ADDR``
======  ===============  ====  ===========  ============================================

Unused bits read 0 and ignore writes. A write to a read-only register gets
``OKAY`` and changes nothing. An offset not in the table gets ``DECERR``
(0b11) on a read or a write, reads 0, and changes nothing.

``STATUS`` fields:

* ``BUSY``: a codeword is in the input coder, the parity engine or the parity
  coder. Discarding the beats after a ``LONG`` codeword does not hold
  ``BUSY``.
* ``FRAMES_PENDING``: a frame holds data whose last beat has not yet been
  taken on ``m_axis``.
* ``GEN_CURRENT``: the column-0 flag of the parity engine.
* Frame state: 0 ``EMPTY``, 1 ``FILLING``, 2 ``FULL``, 3 ``READING``.

``DS_CURRENT``, ``CW_INDEX``, ``CW_COUNT``, ``FRAME_COUNT`` and ``STATUS`` are
held in the core domain and are reset by ``rst_n`` alone; a control reset does
not change them.

Interrupts
~~~~~~~~~~

========  ==============  ==========================================================
bit       name            set when
========  ==============  ==========================================================
0         ``SHORT``       a codeword ended early on ``tlast``
1         ``LONG``        beat 108 of a codeword came without ``tlast``
2         ``SET_START``   ``DS_NEXT`` was copied into ``DS_CURRENT`` as the input
                          coder started a set
3         ``FRAME_SENT``  the last beat of a frame left on ``m_axis``
========  ==============  ==========================================================

``irq`` is high while any bit set in ``IRQ_STATUS`` is also set in
``IRQ_ENABLE``. An event in the core is held until the next ``clk_ctrl`` edge,
so none is lost. An event raised before a core reset but not yet seen at a
``clk_ctrl`` edge is delivered at the first edge after the release. A core
reset loses a beat not yet coded, with its ``SHORT`` or ``LONG`` event.
Writing 1 clears a bit. If an event of a bit arrives at the same ``clk_ctrl``
edge as the write that clears it, the bit stays set.

Generator access
~~~~~~~~~~~~~~~~

The 112 generator rows are loaded through ``GEN_ADDR`` and ``GEN_DATA``. Row
R = 4 j + q holds g(j, q); word w holds bits 32 w + 31 to 32 w of the row.

* A write of ``GEN_DATA`` stores the word in a 256-bit staging row at word
  ``GEN_ADDR[2:0]``. A write of word 7 then writes the whole staging row (with
  the new word 7) into the generator memory at row ``GEN_ADDR[9:3]``, and the
  write response is given only when the memory has been written.
* A read of ``GEN_DATA`` reads row ``GEN_ADDR[9:3]`` from the generator memory
  and returns word ``GEN_ADDR[2:0]``. The staging row is not read.
* Each ``GEN_DATA`` access that succeeds adds 1 to ``GEN_ADDR``; 895 wraps to
  0.
* A ``GEN_DATA`` access while ``ENABLE`` is set or ``BUSY`` is high, with a
  row number above 111, or a write with a partial ``wstrb``, gets ``SLVERR``
  and changes nothing, ``GEN_ADDR`` and the staging row included. A read then
  returns 0.
* Every write of a generator row (word 7) clears ``GEN_CURRENT``. A write of
  words 0 to 6 and a refused write leave it.

Words 0 to 6 written for one row are kept in the staging row until they are
overwritten, so a row can be written in any order as long as word 7 comes
last.

Transfers
~~~~~~~~~

The slave serves one transaction at a time: it takes no request until the
previous response has been taken. It takes a write when both
``awvalid`` and ``wvalid`` are high, raising ``awready`` and ``wready`` together
for one cycle, and gives ``bvalid`` when the write is done. It takes a read
when ``arvalid`` is high unless ``awvalid`` and ``wvalid`` are both high, and
gives ``rvalid`` when the data is ready. ``irq`` changes at the same
``clk_ctrl`` edge as ``IRQ_STATUS`` and ``IRQ_ENABLE``. A generator access takes a few core cycles longer than a
register.

Where requests meet:

* A write and a read presented in the same cycle: the write is taken first,
  and the read returns the value after the write.
* A write to ``CTRL`` while a generator access is waiting cannot happen,
  because the slave serves one transaction at a time.
* A W1C write against a new event of the same bit: the event wins.
* A generator access while the encoder is enabled or busy: ``SLVERR``, no
  change.
* A write of ``ENABLE`` from 0 to 1 while the parity engine is between
  codewords clears ``GEN_CURRENT``, so the engine primes its generator
  register before its first step. Inside a codeword it leaves it set.
* A write that clears ``ENABLE`` against a first beat on ``s_axis``: the beat
  is refused or taken, and a taken beat's codeword is completed. A first beat
  can be taken up to one ``clk_core`` cycle after the write's handshake.
* A read taken before a core reset is answered after the release, with the
  value at its handshake.
* A write during ``s_axil_aresetn`` low is not accepted (``awready`` and
  ``wready`` are low). A write during a core reset is not accepted, because
  ``clk_ctrl`` is stopped.
* ``DS_NEXT`` written in the same ``clk_ctrl`` cycle as the input coder's
  start of a set (when ``SET_START`` is raised) is accepted: the order is free, and the set gets either the old or the new
  number. Software avoids it by writing ``DS_NEXT`` after ``SET_START``.

Reset behaviour
---------------

=========================  ========================================================
reset                      what is seen
=========================  ========================================================
``rst_n`` low              ``s_axis_tready`` low from the cycle after ``rst_n`` is
                           first sampled low (a beat taken at that edge is lost
                           with the datapath), ``m_axis_tvalid`` low one cycle
                           later; ``ctrl_phase`` low from the cycle after that
                           first edge; ``clk_ctrl`` stops, so the AXI4-Lite
                           outputs hold; frames and core counters are cleared
``rst_n`` released         ``ctrl_phase`` rises in the first cycle after the
                           release; the datapath starts after the first
                           ``clk_ctrl`` edge, with a new data set at index 0 if
                           ``ENABLE`` is set
``s_axil_aresetn`` low     registers to reset values, ``irq`` low, ``awready``,
                           ``wready``, ``arready``, ``bvalid`` and ``rvalid`` low;
                           events that reach the control domain meanwhile are
                           dropped; the datapath completes its codeword in
                           progress and drains
both at power-on           release ``rst_n`` first, keep ``s_axil_aresetn`` low
                           for at least two ``clk_ctrl`` edges after it
=========================  ========================================================

An access in the first ``clk_ctrl`` cycle after a reset ends is served
normally. ``s_axil_aresetn`` acts only at ``clk_ctrl`` edges, which stop
during a core reset; to reset both, use the power-on order.
