Run 11: macro clock buffers and sign-off's clock-gate views in the ECO stage
===========================================================================

Made by ``make eco`` from commit 7a7a3be on run 10's filled database (the
stages up to fill were unchanged, so make kept them), then ``make -j2 signoff
SIGNOFF_ARGS=--record``. The ECO stage ran on twelve threads.

Changes against run 10
----------------------

- ``flow/icg_views.tcl``: the ECO and view sessions read run-time copies of
  the kit's SEQ views with the clock gates' CLK-to-GCLK condition blank, as
  sign-off does (runs/10).
- ``flow/eco_macro_clocks.tcl`` runs ahead of the timing passes. A macro that
  shares its clock net gets a BUFx12f of its own beside its clock pin, and the
  registers of that leaf get four BUFx4f in series ahead of them.

ECO stage
---------

=====================  ============================================  ===============
pass                   before                                        result
=====================  ============================================  ===============
0, macro clocks        both generator macros share                   2 BUFx12f,
                       ``clknet_1_1__leaf_clk_engine_regs`` with      4 BUFx4f pads on
                       12 registers                                  the 12 registers
1, func at SS          setup +9.8 ps, hold +0.5 ps; 11 SE pins       3 cells; setup
                       over 320 ps of slew                           +9.6 ps, hold
                                                                     +10.7 ps, 0 slew
                                                                     misses
2, func at FF          hold -4.8 ps                                  2 cells, +4.7 ps
3, shift at FF         hold -28.8 ps (TNS -2,206 ps)                 19 cells, +4.8 ps
4, shift at SS         hold +19.5 ps                                 copy
5, func at SS          setup +9.8 ps, hold +19.5 ps                  copy
6, func at FF          hold +4.8 ps                                  copy
=====================  ============================================  ===============

Pass 3 now sees sign-off's shift hold miss (-28.8 ps against sign-off's
-28.6 ps in run 10) and mends it with 19 cells. Setup at SS fell from
+48.5 ps to +9.8 ps with the macro clock buffers and the leaf padding.

Every pass that changed cells rerouted the whole layout (20 to 33 minutes on
twelve threads, pass 0 27 minutes of detailed routing) and reached 0
markers, after standing at 120 to 270 markers for two or three iterations::

    pass 0   267, 241, 240, 0
    pass 1   189, 169, 169, 0
    pass 2   144, 128, 126, 0
    pass 3   149, 125, 119, 0

Sign-off
--------

::

    SIGNOFF FAIL wenc (not signed off): 26 passed; failed: slack; open:
    clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``slack`` failed only on run 10's pending row for hold in shift, under which
nothing fails any more; the row is removed, which leaves ``clocks`` as the one
open check. Every slack item passes: setup at SS +9.8 ps (func), hold +19.6 ps
SS, +13.7 ps TT, +4.8 ps FF in both modes. ``clocks`` fails on clock-pin
slew at TT, 64.5 ps against 60 ps at 2 pins (``u_parity_engine.snap_low``
and one more): the last BUFx4f pad drives all twelve registers of the leaf.
gatesim, equiv, rtl, routing (0 markers), drc, lvs, power (57.0 mW at the
workload, 40.6 mW of it in the SRAM macros) and ir (0.75% drop) pass; power
and IR drop are estimates, since the SRAM views are typical only.

Own scripts on the final database: scan shift PASS (16 chains, 0 wrong
bits); four-state PASS; cell mix PASS (SLVT 2.3% of cells, 4.0% of area;
utilization 51.7%, 42,026 cells, 5,760.9 um2); clock report PASS at SS on
extracted parasitics: clk_core insertion 299.3 ps, skew at flops 53.8 ps
(107.1 ps in run 10), clk_ctrl insertion 332.2 ps, skew 10.5 ps, macros
55.5 ps off the flop mean (limit 80), 4,051 hold cells, 7.1% of cell area.
Power ratio PASS: 3.25% (15.954 mW sustained, 0.519 mW idle in standard
cells; an estimate on typical views with typical-only SRAM views). The clock
report figures come from ``flow/clock_report.tcl`` run by hand on the final
database while ``make signoff`` was still running the power ratio, which
comes before it in the list; ``make signoff`` then ran it too and gave the
same figures, and at TT a clock-pin slew of 64.5 ps at
``u_parity_engine.snap_low`` (limit 60, FAIL, as sign-off) and 16.1 ps in
clk_ctrl. ``make views`` ran to its end: LEF, netlist, SPEF and Liberty at
SS, TT and FF (a session each, from the func SDC without a driving cell),
the SDC of each mode and the GDS, in ``build/wenc/views``.

With run 10's stale row removed from ``signoff/pending``, ``signoff run
--only slack,clocks`` on the same database gives slack PASS (36 of 36) and
clocks OPEN, the pending row.

.. image:: 11-final-layout.png
