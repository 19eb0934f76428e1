Design review
=============

The architecture was reviewed against the requirements before design work,
by working concrete cases through it, and again later from the plan alone.
Each row gives the failing case, its severity, the fix now in the
specification and the test or run that covers it. A row whose cover is still
open says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - R1
     - At K = 8 codeword 7 of frame A ends its information bits at cycle
       7,167 and its parity goes into macro 7 of frame A over cycles 7,170 to
       7,201, while codeword 8 starts into frame B. A read side that took
       frame A at the swap would read macro 7 while the parity writer drives
       it; waiting for the parity costs 35 cycles per frame (900.3 cycles per
       codeword).
     - serious
     - Each frame has its own state. The information writer, the parity
       writer and the read side keep separate pointers, a frame is complete
       when codeword 7's last parity word is written, and only complete
       frames are read.
     - Run ``workload`` (codeword 7 of every frame compared, with
       ``m_axis_tready`` high, and ``FIGURE cycles_per_codeword``); RTL
       assertions in ``wenc_interleaver`` on macro selection.
   * - R2
     - ``ctrl_phase`` high before edge E at which ``rst_n`` is first low: the
       divider does not rise and a master on the core clock loses its write.
       At release the divider rises without ``ctrl_phase``, and a held write
       is taken twice, shifting the generator row by a word.
     - serious
     - The divider stops and restarts from a registered copy of ``rst_n``, and
       ``ctrl_phase`` is registered from the divider's next state, so it is
       high before every real ``clk_ctrl`` rising edge and no other.
     - Run ``core_reset`` (reset on both core phases with a write and a read
       pending); RTL assertion in ``wenc_clocking``.
   * - R3
     - At power-on both resets are low; ``rst_n`` holds ``clk_ctrl`` low, so a
       control reset released together with it never sees an edge, and
       ``ENABLE``, ``irq``, ``bvalid`` and ``rvalid`` start unknown.
     - serious
     - ``rst_n`` is released first and ``s_axil_aresetn`` stays low for at
       least two ``clk_ctrl`` rising edges after it.
     - Run ``power_on`` (both resets low at the start, order asserted by the
       testbench); the four-state Icarus run.
   * - R4
     - The column-0 rows are read ahead during a codeword's last steps. After
       a generator reload with the encoder disabled, or a core reset
       mid-codeword with ``ENABLE`` kept, the first codeword would use the old
       rows.
     - serious
     - The flag ``gen_current`` is cleared by a core reset, every generator
       write and a rising ``ENABLE``; while it is clear the engine primes
       addresses 0 and 1 before its first step (three cycles).
     - Run ``generator`` (``regen`` after ``random16``) and run
       ``core_reset`` (reset mid-codeword, output compared with a fresh run).
   * - R5
     - Frame macros on the write side's gate get no read clock at a tape
       turnaround; generator macros on the engine's gate get no clock while
       software loads them. Macros on another branch than their flops add 3
       to 9 hold buffers per input over 704 inputs.
     - serious
     - Each frame has its own gate, open while it is written or read; the
       engine's gate also opens for a pending generator access; these
       branches are balanced against the flops that drive the macros.
     - Run ``generator`` (load and read back with the engine idle); run
       ``idle`` (a full frame drains after the stream pauses); the clock
       report gives the hold-buffer share, 6.4% at placement estimates
       (run 05).
   * - R6
     - Flops sit behind 0, 1 or 2 gate stages. An ICG at SS takes 42 to 71
       ps, so two stages put a flop 84 to 142 ps deeper than one, against 80
       ps of skew.
     - serious
     - Only the trunk above the root gates is built by hand; the tree builder
       balances below; shallow branches are padded with
       ``insert_buffer -load_pins`` to one target per domain, the arrival of
       its deepest sink.
     - ``make clock-report``: at placement estimates 36.8 ps of skew in
       ``clk_core`` and 8.0 ps in ``clk_ctrl`` (run 05); ``make
       clock-report-final`` on the routed database of run 12: 53.8 ps and
       10.5 ps at SS on extracted parasitics (limit 80).
   * - R7
     - 40 + 6,912 bits is 217.25 words of 32 bits, so the header cannot pass
       through the rate-32/33 coder.
     - minor
     - The 40-bit header sits ahead of the 216 coded words and bypasses the
       coder.
     - The model's bit count (7,168) and every output comparison.
   * - R8
     - A generated clock on the divider flop's own output stops the tree
       builder.
     - minor
     - ``clk_ctrl`` is created on the output of the test bypass mux, in mode
       ``func`` only.
     - The clock tree stage builds both domains (run 05).
   * - R9
     - With LVT clock cells and two gate stages, the insertion from the south
       middle to sinks 250 um away is about 345 ps, against 350 ps.
     - minor
     - Clock buffers and the root gates may use SLVT and are sized ICGx4.
     - ``make clock-report``: 344.7 ps of insertion at placement estimates
       (run 05); ``make clock-report-final`` on the routed database of run
       12: 299.3 ps in ``clk_core`` and 332.2 ps in ``clk_ctrl`` at SS.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - S1
     - Three codewords are written and the stream pauses until the input
       coder and write-side gates close. ``rst_n`` is then low for ten
       cycles, but no edge reaches the gated units, so the next codeword gets
       index 3 and goes into macro 3.
     - serious
     - Every root gate is opened by the registered copy of ``rst_n`` while the
       core is in reset, and ``rst_n`` must be low for at least four ``clk``
       cycles.
     - Run ``core_reset`` (reset during a pause with closed gates; the next
       codeword has index 0 and goes into slot 0 of frame A).
   * - S2
     - After power-on, ``clk_ctrl`` first rises one cycle after ``rst_n`` is
       released, so the core samples control registers that have never been
       reset. An ``ENABLE`` that woke as 1 lets the core take beats, and the
       later control reset leaves it busy mid-codeword.
     - serious
     - The core datapath ignores ``ENABLE`` and generator requests until the
       first ``clk_ctrl`` rising edge after the release has passed, and the
       generator request is a four-phase handshake that a control reset
       drops.
     - Run ``power_on`` and the four-state Icarus run.
   * - S3
     - Data sets 5 and 6 arrive back to back. The header number comes from a
       register that software must change in an 896-cycle window that
       nothing marks, so a set's first or last codeword can carry the wrong
       number.
     - serious
     - ``DS_NEXT`` and ``SET_LENGTH`` registers: the input coder copies
       ``DS_NEXT`` at the first beat of each set, restarts the index and
       raises ``SET_START``, so software has a whole set to write the next
       number.
     - Run ``dataset`` (sets of three codewords back to back at full rate).

Release reviews
---------------

Faults found while preparing the releases after release 1.0. Each row names
the run that found it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - H1
     - Release 1.1's worst setup path at SS (func, +6.97 ps) runs from
       ``s_axil_araddr[10]`` to ``u_control.s_axil_rdata[1]`` through
       ``hold9228``, a hold cell that release 1.0's shift-mode ECO pass put
       on the port's net ahead of its input buffer (80.9 ps at SS). The net
       is shared: the read-data select of every ``s_axil_rdata`` bit (func
       setup) and the ``s_axil_rresp`` registers (shift hold at FF) hang on
       it. A pass that repairs shift hold at FF sees neither func nor SS, so
       it buys shift hold with func setup. In release 1.2's recovery the
       shift pass did it again on ``s_axil_awaddr[10]`` (``hold9378``,
       ``hold9379``), and func setup at SS stood at -90.7 ps until the next
       slow-corner func pass.
     - serious
     - Release 1.2 times every hold cell in func and shift at SS, TT and FF
       before it removes or resizes it, and ends the ECO passes with a
       slow-corner func pass and a fast-corner func pass.
       ``hold9228`` itself stays: its removal put ``s_axil_rresp[0]`` and
       ``[1]`` at 10.05 and 10.35 ps in shift at FF, under the 12 ps the
       choice keeps; moving that delay onto the ``rresp`` branch was not
       done.
     - Sign-off of release 1.2 (setup at SS in func); the choice's table
       ``build/hold_recovery/select/cells.tsv`` and runs/19.
   * - H2
     - Hold cells were padded at the clock tree on placement estimates, with
       a 15 ps margin and both corners in one session, where the divided
       clock takes the slow corner's latency at the fast corner too. On the
       routed release 1.1, 2,843 of its 2,986 hold cells keep 30 ps or more of
       hold slack at FF in func (median 54.0 ps) against an ``HB4xp67``
       delay of about 40 ps: 5.4% of the cell area goes to hold buffers.
     - moderate
     - Release 1.2's recovery removes the hold cells whose removal keeps
       12 ps of hold slack in every mode and corner and gives others a
       smaller hold buffer, checked in all six scenarios.
     - ``make hold-recovery-choose``, ``make hold-recovery-trial`` (a cell
       that hold needs, removed, shows the miss at FF) and the clock report of
       release 1.2.
   * - H3
     - The shift mode holds ``scan_en`` at 1, so every scan flop takes SI,
       yet its SDC times hold on D pins, such as ``s_axil_wstrb[1]`` to
       ``u_control.gen_addr[9]/D`` (+5.10 ps at FF, the worst shift hold of
       release 1.1). In a capture cycle (``test_mode`` 1, ``scan_en`` 0) the
       test mux clocks the 360 ``clk_ctrl`` registers from ``clk``, which
       func never times, so for paths into and out of those registers these
       D-pin checks are the only hold checks of capture. They add hold delay
       on AXI4-Lite inputs that func setup also uses (H1).
     - minor
     - None: the shift mode's D-pin hold checks time capture hold and stay
       for that reason. Capture setup is not timed.
     - Closed in the documents (specification, Hold margins; integration
       notes, Scan and test).
   * - E1
     - Release 1.2's input coder took a first beat when ``ENABLE`` had been
       set in the cycle before, but started its codeword only while
       ``ENABLE`` was still set. A beat that waited in the input register
       (behind a one-beat ``SHORT`` codeword's zero fill, behind the previous
       codeword's last chunks, or for the cycle by which the registered
       ``s_axis_tready`` lags ``ENABLE``) was stranded when ``ENABLE`` fell:
       ``s_axis_tready`` stayed low, ``STATUS`` read 0x0E and the frame was
       never sent, so the documented stop hung.
     - serious
     - Release 1.3 applies ``ENABLE`` only where ``s_axis`` takes a first
       beat: the codeword starts without ``ENABLE``, and the input gate wakes
       on any beat held.
     - Bench run ``stop`` (three parts, at RTL and gate level), ``make
       sees-change`` (each part fails on release 1.2's input coder), runs/21.
   * - E2
     - The tree's timing repair read the kit's clock-gate views, which drop
       every register behind a gate out of timing while ``scan_en`` is held
       at 1. The tree's shift pass repaired the ungated registers only, and
       shift hold fell to the routed pass of one corner, which put hold cells
       on AXI4-Lite input nets that func setup uses (H1).
     - moderate
     - Release 1.3's tree repair reads the same views as sign-off
       (``flow/icg_views.tcl``).
     - Run 20: the tree's shift pass added 137 hold cells (14 before), the
       routed shift passes had nothing to mend, and the AXI4-Lite inputs keep
       +16.7 ps of hold at FF in shift (+4.9 ps in release 1.0).
   * - E3
     - With the header CRC and the first-beat patches together, synthesis
       recoded ``u_control.state`` one-hot in an order that signoff's ``rtl``
       check could not pair with its own reading of the RTL: 3 of 6 items,
       357 control registers not compared. Each patch alone passed.
     - moderate
     - ``fsm_encoding = "none"`` on the state register keeps it binary in
       both readings.
     - ``rtl`` 6 of 6 on the synthesized netlist with the attribute (runs/20)
       and on the final netlist of run 23 (runs/23).
   * - E4
     - An ECO pass's incremental detailed route stopped with DRT-1231 (no
       access point) on the D pin of ``u_interleaver.info_write_data[18]``,
       a flop that no change touched, 61 um from the nearest new cell, when
       a later router iteration ripped its net up. Rerouting the nets of
       every cell within 3 um of the new cells did not help.
     - moderate
     - The pass writes the pin to a list and fails; make runs it again in a
       new session that reroutes the listed pins' nets with the touched ones
       (up to four attempts). A second router call in the same session kept
       280 markers and is not used.
     - Runs 22 and 23: the second attempt routed with 0 markers, hold +8.0 ps
       at FF.
   * - E5
     - Scan stitching could start or end a chain on the clock divider's
       flop, which is clocked from the trunk about 190 ps ahead of the
       leaves, so a ``scan_in`` or ``scan_out`` port got that skew; and it
       joined each ``scan_in`` port straight to an SI pin, buffered only if
       hold repair happened to put a hold cell there.
     - moderate
     - The scan stage moves each flop that drives the test clock mux off the
       chain ends and buffers every ``scan_in`` port.
     - Run 23 failed ``clocks`` (187.5 ps port skew at SS on ``scan_in[12]``)
       and ``electrical`` (``port_buffers``); the placement stage with the fix
       moves the divider and buffers 16 inputs (commit cd73284). Run 24
       passes ``clocks`` (port skew 27.2 ps at SS) and ``electrical``.
   * - E6
     - The floorplan drew the ``clk`` and ``rst_n`` pins 0.048 um wide on
       M5, twice the layer's minimum width, which the manual forbids (ASAP7
       Design Rule Manual, Table 3.14.1, W.3, as it applies to M5). The
       flow's deck finds both, but sign-off runs it on a sample of a large
       die's windows, and run 24's sample missed them.
     - moderate
     - Both pins are one track wide, 0.024 um, as the router's wire on them
       (commit 2017f13).
     - Run 25: ``signoff run --only drc --seed 22``, whose windows hold the
       ``clk`` pin, passes every rule that sign-off judges. Run 27: ``make
       drc-full`` runs the deck's M2 to M9 and V2 to V9 rules over the whole
       die and finds no M5.W.3 marker; on a test layout with a 0.048 um M5
       shape it reports M5.W.3.
   * - E7
     - The flow's deck drops every M1 to M3 tip-to-side and tip-to-tip marker
       that touches an edge of the other length class, so it never reports
       the gaps of the manual's Table 3.12.1, S.2 to S.5; and the kit's
       technology LEF gives the router no end-of-line rule on M1, and on M2
       and M3 one that keeps only edges under 25 nm 18 nm from a side. Run
       25's layout, with the kit's LEF, has 11,949 such gaps: 10,301 on M1,
       where the router's V1 pads land on cell pins, and 1,648 on M3, between
       supply via pads and signal wires.
     - serious
     - An own deck (``signoff/rules/short_edges.drc``, run by sign-off under
       ``decks.own``, tested by ``make short-edges-test``) measures the gaps
       by each edge's length class; the flow reads a technology LEF with one
       end-of-line rule on each of M1 to M3 (``flow/tech_lef.py``: 25 nm from
       an edge under 37 nm, 31 nm tip to tip), and the detailed router lands
       V1 only inside a cell pin's M1 shape (``-via_in_pin_bottom_layer M1
       -via_in_pin_top_layer M1``).
     - Run 26, with the LEF alone: 3,648 gaps, all on M1 at V1 pads that
       overhang a cell pin or split one of its edges; none on M2 or M3. Run
       27, with V1 inside the pins: 20 gaps of 18 and 19 nm (M1.S.2), in
       OR5x1, AND4x1, AND5x1 and ICGx1 cells, where the pin's LEF shape
       reaches past its layout and the pad, inside the LEF shape, splits the
       pin's edge; listed in ``signoff/pending``.
