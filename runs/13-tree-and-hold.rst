Macro clocks in the tree stage and hold cells by cause
======================================================

This record covers two changes to the flow made after run 12, judged at the
clock tree and at global routing on run 12's own placement, and the
analysis of run 12's hold cells that led to the second. The routed result
of both is run 14.

Hold cells of run 12
--------------------

Run 12's final database (commit edb95db) has 4,052 hold cells (the cells
named holdN), 411.4 um2 or 7.1% of the standard-cell area. Each was traced
forward through buffers and hold cells to the register, macro or port pins
that it feeds, and back to its launching pin. Scan hops are sorted by the
clock path that launch and capture share. Every timing session loaded one
corner, read the SPEF before the SDC and reproduced sign-off's worst hold
(+4.8 ps at FF, +19.5 ps at SS, in both modes).

===================================================  ==========  ========
Class of endpoint                                    hold cells  um2
===================================================  ==========  ========
Scan hop within one gate's branch                    1,403       143.1
Scan hop between branches (same root gate 467,       1,917       194.5
trunk only 1,450, between clocks 0)
SRAM input pin (254 on ``gen_memory[0]`` ``wd_in``)  279         28.5
Functional register to register                      227         22.6
Input port (``s_axis_tdata`` 128, ``s_axil`` 67,     226         22.7
``scan_in`` 25)
Total                                                4,052       411.4
===================================================  ==========  ========

3,958 of the cells came from the repair after the clock tree, 70 from global
routing and 24 from the ECO passes. The largest class is the scan hop between
branches. ``flow/scan_stitch.tcl`` ordered each of the 16 regions by location
alone, so 2,055 of the 4,545 hops between registers left their gated net and
1,374 shared only the trunk. The mid-point skew of such a hop is small, but
the hold check charges the derate on the clock path that the two flops do
not share. On 600 sampled hops in shift at FF that charge averaged 0.3 ps
within one leaf, 15.4 ps within one root gate and 23.2 ps across the trunk,
and hops between branches needed 0.93 hold cells each against 0.56 within a
branch.

Worst hold at FF
~~~~~~~~~~~~~~~~

The +4.8 ps of run 12 is the same endpoint in func and in shift, with no hold
cell on it::

    Startpoint: u_parity_engine.acc_high[314]$_DFFE_PP_   (below u_gate_engine)
    Endpoint:   u_parity_coder.snapshot[826]$_DFFE_PP_/D  (below u_gate_parity)
      184.2 ^ u_parity_engine.acc_high[314]$_DFFE_PP_/CLK
      219.5 ^ u_parity_engine.acc_high[314]$_DFFE_PP_/QN
      232.7 v u_parity_coder.snapshot[826]$_DFFE_PP_/D   (one INVx1 between)
      218.6 ^ u_parity_coder.snapshot[826]$_DFFE_PP_/CLK
       -5.8   clock reconvergence pessimism
        4.8   slack (MET)

It is an internal path between two root gates' branches, so a chip that
times the block from its Liberty view does not see it. The next internal
paths are the same kind (``acc_high`` to ``snapshot``, +7.9 to +9.0 ps) and
scan hops across the trunk (+6.0 to +9.7 ps). The worst paths that start at a
port appear in shift only: ``s_axil_araddr[10]`` to ``u_control.s_axil_rresp[0]``
at +8.4 ps and ``s_axil_awaddr[2]`` to ``u_control.irq_enable[1]`` and ``[3]``
at +8.6 and +8.7 ps. In shift the test mux clocks the control registers from
``clk``, so a chip sees these as hold constraints on those two inputs in test.

Surplus cells
~~~~~~~~~~~~~

Most cells are not needed on the routed layout. A hold cell gives about
47 ps at FF, and the worst slack through the cell, over both corners and
both modes, is 30 ps or more for 3,660 of them and 60 ps or more for 1,164.
All 279 cells on SRAM inputs keep at least 81 ps at FF. The repair after the
tree places them on placement estimates, with both corners in one session
and a 15 ps margin, and the ECO passes only ever add cells. Removing the
surplus after routing was estimated (not tried) at about 1,800 cells. It is
left for later, because it needs a removal pass with its own checks on the
routed database, and the share is within its limit.

Macro clocks in the tree stage
------------------------------

In run 12 the tree stage hung both generator macros on a register leaf of the
engine gate (``clknet_1_1__leaf_clk_engine_regs``, 56.5 and 32.5 um from the
nearest register), and ECO pass 0 gave each its own BUFx12f after routing and
padded the leaf's registers, at the cost of a reroute of the whole layout.
``flow/cts.tcl`` now inserts that BUFx12f beside the macro's clock pin as soon
as it hangs the macro, so the padding loop that follows balances the leaf's
registers without the macros' 25 fF. The tree log::

    cts: hang u_parity_engine.gen_memory\[1\].memory.macro on clknet_1_1__leaf_clk_engine_regs, 56.5 um from its nearest register
    cts: u_parity_engine.gen_memory\[1\].memory.macro gets its own clock buffer on clknet_1_1__leaf_clk_engine_regs
    cts: clk_core padded in 10 rounds, sinks 298.3 to 327.0 ps against 324.4 ps

Run 12's tree log gave ``sinks 217.9 to 327.0 ps`` at the same point. ECO pass 0
stays in the flow as a check. With the macros on buffers of their own it should
find nothing to mend and copy its input; run 14 shows whether it does.

Chains within gated branches
----------------------------

``flow/scan_stitch.tcl`` now groups each region's flops by the clock net on
their CLK pin (a root or register gate's output at that stage), and the groups
follow each other west to east, each ordered as a U as before. Region sizes,
chain lengths (280 to 281, and 360 in the control domain) and port
assignment are unchanged.

Before and after at the tree and at global routing
--------------------------------------------------

Each column starts from run 12's global placement (``3_gpl.odb``, identical
to the one that the fixed outline gives). Clock figures are from
``flow/clock_report.tcl`` at SS on placement estimates, so they are not
comparable with the routed figures of run 12's clock report.

=======================================  ==========  ===========  ================
Figure                                   run 12      tree change  tree and chains
=======================================  ==========  ===========  ================
clk_core skew at flops                   107.3 ps    28.1 ps      28.1 ps
clk_core insertion at flops, max         323.5 ps    323.5 ps     323.5 ps
macros off the flop mean                 11.9 ps     8.4 ps       8.4 ps
clk_ctrl skew at flops                   9.1 ps      9.1 ps       9.1 ps
hold cells after the tree's repair       3,963       3,452        2,926
hold-cell share of cell area             7.0%        6.2%         5.3%
setup WNS at SS after the tree's repair  +0.5 ps     +9.9 ps      +4.9 ps
global route overflow                    0           0            0
global route wire                        351,893 um  350,422 um   354,593 um
setup WNS at SS after global routing     +13.6 ps    +14.5 ps     +8.4 ps
=======================================  ==========  ===========  ================

The tree's repair still leaves hold misses at FF for the ECO stage, as in run
12 (-55.8 ps there, -93.6 ps with both changes, on a generator register to an
accumulator register in the engine). They are mended on extracted parasitics
in the ECO passes.

Not run here: detailed routing and the ECO stage of these databases (run 14
runs the whole flow from a clean checkout), the TT corner for the hold-cell
classes, and any removal of surplus hold cells.
