First full pass to GDS and sign-off
===================================

Made from commit a90177a and the commits after it up to the one that carries
this record: ``make cts``, ``make grt``, ``make route``, ``make eco`` and
``make signoff``, each stage redone by make from the database of the stage
before, in one build folder. Detailed routing and the ECO passes ran on twelve
threads, the other stages on four.

Clock tree and global route
---------------------------

The tree is that of run 07 with the trunk at the layers' own width (run 08).
The figures after the tree did not move: setup +2.5 ps and hold +19.7 ps at SS,
3,529 hold cells in func and 11 in shift (placement estimates, two-corner
session). Global routing, with M2 derated to 0.60 and M3 to 0.40 and repair
under the func SDC:

=========================  =====================================
figure                     value
=========================  =====================================
usage M2 to M7             37.2, 28.2, 21.3, 7.8, 9.1, 1.0%
overflow                   0
wirelength                 351,638 um
setup WNS after repair     +9.7 ps at SS
hold WNS after repair      +19.7 ps at SS
hold cells added           36 (and 4 buffers for slew)
=========================  =====================================

Detailed route
--------------

Ten iterations, 39.5 minutes on twelve threads::

    iteration   markers
    0           6,116
    1             469
    2             154
    3 to 9          1

    violation type: Metal Spacing
        srcs: inst:u_parity_engine.gen_memory\[1\].memory.macro
              net:u_parity_engine.gen_memory\[0\].memory.read_data\[0\]
        bbox = (57.0600, 69.1200) - (57.0960, 69.1680) on Layer M4

The two generator macros are stacked with no gap: memory 1 spans y 22.32 to
69.12 um and memory 0 starts at 69.12 um. ``read_data[0]`` is memory 0's
lowest pin on its east edge, and the wire that reaches it on M4 passes within
spacing of memory 1's top corner. No iteration can mend it; the floorplan
must leave a gap of a few tracks between the two macros (next pass).

Wire 286,127 um, 371,844 vias. Timing on the router's own extraction in a
two-corner session: setup +39.8 ps at SS, hold +11.6 ps at SS (the two-corner
figure at FF, -57.1 ps, mixes the corners' clk_ctrl latency and is not used).

Fill and ECO
------------

Fill placed 50,700 decap and 29,647 filler cells. The ECO passes, one corner
and one mode loaded in each, on parasitics extracted from the routed layout:

=====================  ==========================================  =============
pass                   before                                      result
=====================  ==========================================  =============
1, func at SS          setup +39.8 ps, hold +11.6 ps               copy
2, func at FF          hold -2.4 ps (TNS -3.6 ps)                  18 cells,
                                                                   hold +5.1 ps
3, shift at FF         hold +13.1 ps                               copy
4, shift at SS         hold +40.1 ps                               copy
=====================  ==========================================  =============

Pass 2 rerouted the whole layout and reached the route stage's one marker;
it ran 64 router iterations (20 minutes) and then failed on that marker,
which led to the rule that a pass may keep the route stage's markers and to
ten iterations. Passes 3 and 4 and ``flow/final.tcl`` were then run by hand
with the commands of the Makefile. ``flow/final.tcl`` renames the 132 nets
that share a name with an instance (``clk_padN``), which the simulators
refused in the first attempt at the own scripts.

These passes read the SDC before the SPEF, so ``at_mean_arrival`` chose its
reference registers without wire delay. Sign-off reads the SPEF first, and
its figures below differ from the passes' (setup -69.2 ps against +39.8 ps,
hold at FF -3.4 ps against +5.1 ps). The next pass reads the SPEF first.

Sign-off
--------

``make -j2 signoff SIGNOFF_ARGS=--record`` on this database. The sign-off run
is complete in both modes at SS, TT and FF (``runs/signoff.csv`` written)::

    SIGNOFF FAIL wenc (not signed off): 20 passed; failed: gatesim, equiv,
    rtl, routing, power, ir, slack, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage, mutants, size, structure, crossings,
placement, macros, grid, drc, lvs, corners, parasitics, clocks, sdc,
constrained, exceptions, goals.

The main miss is functional. ``gatesim`` passes all 44 runs on the
synthesized netlist and fails 40 of 44 on the final one::

    ERROR: generator word 0 (row 0, word 0) reads 0x00000000, expected 0x75942a9b
    ERROR: m_axis: mismatch at beat 896 (frame 0, beat 896):
           expected 0_48870531ce0dde17, got 0_0000000000000000

and ``equiv`` finds the cause::

    2 of 1250 macro inputs differ from the synthesised netlist:
    u_parity_engine.gen_memory[1].memory.macro/clk,
    u_parity_engine.gen_memory[0].memory.macro/clk

``flow/cts.tcl`` detaches the macros' clock pins before the tree and hangs
each on the leaf net of its nearest register below its root gate. Its walk
went through clock gates, so it found registers behind the gates that
synthesis inferred for register enables (``_69962_``, enabled by
``load_high``, and ``_69963_``). Both generator macros were then clocked only
when those registers load. The walk now stops at clock gates; the tree step
alone was rerun in a scratch build and hangs both macros on
``clknet_1_0__leaf_clk_engine_regs``, 35.4 and 64.3 um from their nearest
registers. ``flow/eco_macro_clocks.tcl``, a check-and-mend pass at the end
of the ECO stage, was written for routed databases made before the fix; it
was not run. The whole chain from the fixed tree has not been run.

``power`` and ``ir`` could not run, because they take their activity from the
workload, which fails on the final netlist. ``rtl`` reports further
differences from the RTL (``s_axil_wready``, 357 of 4,564 registers' next
states, 34 macro inputs) that are not yet diagnosed beyond the macro clocks.
The timing, electrical and routing misses are listed with their figures in
``signoff/pending``.

Own scripts on the final database:

=======================  ==================================================
script                   result
=======================  ==================================================
scan shift               PASS, 16 chains, 0 wrong bits
four-state               PASS
cell mix                 SLVT 2.4% of cells (4.2% of area), utilization
                         51.6%
clock report, SS,        insertion 309.1 ps core (limit 350), 335.3 ps
extracted                control (420); skew 54.8 / 11.2 ps (80); macros
                         11.7 ps off the flop mean; 3,593 hold cells,
                         6.4% of cell area (10%): PASS; clock-pin slew
                         at TT 41.3 / 23.6 ps (60): PASS
power ratio              FAIL: its workload run fails on the final netlist
views                    not run: stopped with the end of the session
=======================  ==================================================

The clock report and the make targets after it were run by hand on the
final database once the fix to ``flow/cts.tcl`` had made make's chain out of
date.
