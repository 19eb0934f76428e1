Run 12: the whole flow from a clean checkout, signed off
========================================================

Made by ``make -j2 signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
edb95db with an empty build folder, from synthesis to the hand-off views in
one command: 186 minutes 47 seconds of wall time (16:05 to 19:12), exit 0.
NUM_CORES was 4 for every stage but detailed routing and the ECO stage (12).

::

    SIGNOFF PASS wenc: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

``signoff/pending`` was empty for this run. Every own script and the views
ended with exit 0::

    signoff: signoff-run exit 0
    signoff: final-spef exit 0
    signoff: fourstate exit 0
    signoff: scan-shift exit 0
    signoff: cell-mix exit 0
    signoff: power-ratio exit 0
    signoff: clock-report-final exit 0
    signoff: views exit 0

Changes against run 11
----------------------

- ``flow/eco_macro_clocks.tcl`` makes the last of the four padding buffers
  ahead of the twelve registers of the generator macros' former leaf a
  BUFx12f in place of a BUFx4f (commit 176043c). Run 11 failed ``clocks`` on
  clock-pin slew at TT, 64.5 ps against 60 ps at ``u_parity_engine.snap_low``,
  45 um from that pad.
- Nothing else in the flow changed. The stages up to fill gave the same
  figures as runs 10 and 11 (below), so the clean rebuild repeats them.

Stages
------

=========================  ==================================================
stage                      figures
=========================  ==================================================
synthesis                  38,529 cells, 13,732.3 um2 with the macros
                           (standard cells 4,849.7 um2 at the floorplan,
                           macros 9,113.2 um2)
floorplan                  die 221.184 x 138.240 um (1.600:1), core
                           29,042.4 um2, utilization 48.08%
placement                  36,960 cells, 5,256.5 um2, utilization 49.5%
repair after the tree      3,954 hold cells in func, 9 in shift; func at SS
                           setup +0.5 ps, hold +19.0 ps (estimates)
global route               setup at SS +13.6 ps, hold at SS +16.0 ps, at FF
                           -60.8 ps (estimates, both corners in one
                           session; the ECO passes time one at a time),
                           overflow 0
detailed route             iterations 0 to 4: 5,997, 523, 167, 3, 0 markers,
                           as in run 10
fill                       50,358 decap and 29,324 filler cells, as in run 10
=========================  ==================================================

ECO stage
---------

=====================  ============================================  ===============
pass                   before                                        result
=====================  ============================================  ===============
0, macro clocks        both generator macros share                   2 BUFx12f, pads
                       ``clknet_1_1__leaf_clk_engine_regs`` with      3 BUFx4f and
                       12 registers                                  1 BUFx12f; 0
                                                                     markers (268,
                                                                     241, 240, 0)
1, func at SS          setup +4.7 ps, hold +10.7 ps; 11 slew         2 cells; setup
                       misses                                        +42.5 ps, 0 slew
                                                                     misses
2, func at FF          hold -5.4 ps (TNS -13.0 ps)                   4 cells, +4.7 ps
3, shift at FF         hold -29.2 ps (TNS -2,242.1 ps)               20 cells,
                                                                     +4.8 ps
4, shift at SS         hold +19.5 ps                                 copy
5, func at SS          setup +42.7 ps, hold +19.5 ps                 copy
6, func at FF          hold +4.8 ps                                  copy
=====================  ============================================  ===============

Passes 1 to 3 rerouted the whole layout and each reached 0 markers (189,
170, 170, 0; 143, 126, 124, 0; 156, 132, 126, 0). The ECO stage took 101
minutes (17:01 to 18:42) and the final database 3 more.

Setup at SS: why it fell in run 11 and rose here
------------------------------------------------

Run 11 recorded that setup at SS fell from +48.5 ps (run 10) to +9.8 ps with
the macro clock pass, without a diagnosis. The worst path at SS in func was
read here on this run's databases, before and after pass 0, with the kit's
extraction, the func SDC and sign-off's clock-gate views (a scratch session;
the script is not committed). It is the same path in both,
``u_interleaver.writer_ready`` to ``gen_memory[1]`` ``addr_in[3]``, with the
same arrival, 1,045.9 and 1,045.7 ps. Only the capture clock moved::

    6_finish.odb (before pass 0)
      clkbuf_1_1__f_clk_engine_regs/Y   14 loads  79.7 fF   1079.2
      gen_memory[1].memory.macro/clk    slew 208.2 ps      1162.1   (wire 82.9 ps)
      data required time                                    1094.1   slack +48.2 ps

    0-macro-clocks.odb (after pass 0)
      clkbuf_1_1__f_clk_engine_regs/Y    3 loads  18.8 fF   1076.4
      macro_clock_buffer10236/Y (BUFx12f)                   1114.8
      gen_memory[1].memory.macro/clk    slew 24.9 ps       1118.4
      data required time                                    1050.4   slack +4.7 ps

Before the pass the macro hung at the far end of an overloaded leaf wire,
with 208 ps of slew at its clock pin, and its clock came 43.7 ps late. That
lateness was slack lent to the paths into the macro. With its own BUFx12f the
clock comes on time and the slack is the path's own. Pass 1 now sees +4.7 ps,
below its setup margin of 5 ps, and one threshold-voltage swap takes it to +42.5 ps,
which sign-off reads as +42.7 ps. In run 11 pass 1 started from +9.8 ps,
above that margin, and mended only slew. So +48.5 ps in run 10 rested on a
slow macro clock edge, and +42.7 ps here does not.

Sign-off
--------

Every check passes. Figures from ``build/signoff/wenc/report.json``:

- slack, 36 of 36: setup at SS +42.7 ps (func,
  ``u_interleaver.writer_ready`` to ``gen_memory[1]`` ``addr_in[3]``), at TT
  +171.2 ps, at FF +233.5 ps; hold +19.5 ps SS, +14.6 ps TT, +4.8 ps FF, the
  same in func and in shift; output setup at SS +162.5 ps (``scan_out[8]``).
  Paths through the SRAM macros are estimates: their views are typical only.
- clocks, 13 of 13: clock-pin slew at TT 50.8 ps at
  ``u_parity_engine.snap_low`` (limit 60; 64.5 ps in run 11), 0 of 4,561
  pins over; port skew at SS 22.8 ps in clk_core (limit 45.5) and 7.2 ps in
  clk_ctrl (limit 90.9).
- routing 0 markers, 286,544 um, 374,586 vias; drc 0 violations (258 rules
  on 65 of 322 windows); lvs 7 of 7 (the macros are black boxes, ASAP7 has no
  LVS deck); gatesim 22 of 22; equiv 6 of 6; rtl 6 of 6; bench 14 of 14;
  coverage and mutants pass.
- power 57.05 mW at the workload at TT, 40.59 mW of it in the SRAM macros;
  static IR drop 0.75% on VSS, 0.74% on VDD. Both are estimates, since the
  SRAM views are typical only.

The project's own scripts on the final database
-----------------------------------------------

- clock report at SS on the extracted parasitics: clk_core insertion at
  flops 299.3 ps (limit 350), skew at flops 53.8 ps (limit 80), macros
  221.8 to 282.1 ps, 61.0 ps off the flop mean (limit 80); clk_ctrl
  insertion 332.2 ps (limit 420), skew 10.5 ps; 4,052 hold cells, 411.4 of
  5,761.2 um2, 7.1% of cell area (limit 10%). At TT: clock-pin slew 50.8 ps
  in clk_core (limit 60), 16.1 ps in clk_ctrl. All PASS.
- scan shift on the final netlist: 16 chains, 0 wrong bits, PASS.
- four-state (Icarus, both resets low at start): PASS.
- cell mix: 42,027 cells, 5,761.2 um2; SLVT 2.3% of cells (limit 25%), 4.0%
  of area; utilization 51.7% of the core. PASS.
- power ratio: 0.519 mW idle against 15.958 mW sustained in standard cells,
  3.25% (limit 15%), PASS; an estimate on typical views with typical-only
  SRAM views.
- views: LEF, netlist, Liberty at SS, TT and FF (a session each, from the
  func SDC without a driving cell), SPEF at each corner, the SDC of each mode
  and the GDS, in ``build/wenc/views``.

.. image:: 12-final-layout.png
