Run 27: V1 inside the cell pins
===============================

``make eco`` ran at commit 6bb8d3b (``detailed_route -via_in_pin_bottom_layer
M1 -via_in_pin_top_layer M1`` in ``flow/route.tcl`` and ``flow/eco.tcl``, on
top of run 26's flow) in a third development checkout, 16:59 to 17:33 UTC. Its build folder was a copy
of run 26's, so make redid detailed routing onward by the content stamps
(``route.sha`` changed). ``make signoff SIGNOFF_ARGS=--record`` then ran in
the same checkout at commit bb420a5, whose flow inputs equal the branch's,
so no stage was redone: 17:40:31 to 17:58:01, exit 0 (``/usr/bin/time``:
17 min 31 s). 15 cores, NUM_CORES 4 and 12
threads for detailed routing and the ECO passes.

=========================  ===========  =============================================
stage                      ended        result
=========================  ===========  =============================================
detailed route             17:15        15.4 min, 0 markers
fill                       17:16
ECO pass 1                 17:16        meets its checks, copies
ECO pass 2                 17:31        hold at FF in func -3.4 ps before, 3 new or
                                        resized cells, routed in one attempt,
                                        +8.5 ps after
ECO passes 3 to 6          17:33        each meets its checks and copies
sign-off verdict           17:52        ``SIGNOFF OPEN``, drc on the pending list
=========================  ===========  =============================================

Verdict, from ``build/wenc/logs/signoff.log``::

    SIGNOFF OPEN wenc_first_beat (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

``drc`` passed 4 of its 5 items: the flow's deck (258 rules on 65 of 322
windows, no rule that sign-off judges broken; 33,102 markers in 17 rules that
stock blocks break), the GDS against the database, and the short-edge deck's
run. Its one failed item is on ``signoff/pending``::

    fail own/short_edges/M1.S.2: 20 of 'M1.S.2: tip to side, one edge <= 36 nm and the other > 36 nm: 25 nm'

========  =======  =======  =======  ===========
rule      run 25   run 26   run 27   limit
========  =======  =======  =======  ===========
M1.S.2    5,439    3,206    20       25 nm
M1.S.4    3,272    123      0        31 nm
M1.S.5    1,590    319      0        31 nm
M3.S.2    1,648    0        0        25 nm
========  =======  =======  =======  ===========

The 20 gaps are 18 nm (19) and 19 nm (1). They lie in cells of four
masters: OR5x1 (9, one of them in the SLVT flavour), AND4x1 (9), AND5x1 (1)
and ICGx1 (1). At each, a V1 pad lies within 40 nm whose M1 is not wholly
inside the cell's M1 layout (a script outside the repository, not kept,
checked every marker). The router placed each pad inside the pin's LEF
shape, so the LEF shape reaches past the layout there; at the first marker
(71.47, 119.83 um, an OR5x1) the pad runs 11 nm below the pin's top bar and
leaves a 29 nm piece of the bar's lower edge 18 nm from the next pin.

Every other check passed: rtl 6 of 6, equiv 6 of 6, gatesim 24 of 24, bench
15 of 15, coverage, mutants 30 of 30 and 17 of 20 in control (93, 95 and 107
survive), slack 36 of 36, clocks 13 of 13, electrical 13 of 13, routing 0
violations, LVS 7 of 7, power and IR drop. ``runs/signoff.csv`` holds the
figures that ``--record`` wrote.

===================================  =====================================  =====================================
figure (signoff)                     run 27                                 run 26
===================================  =====================================  =====================================
setup at SS, TT, FF (func)           +20.8, +166.0, +226.9 ps               +21.3, +164.6, +227.6 ps
worst setup path at SS               ``s_axil_araddr[5]`` to                the same
                                     ``u_control.s_axil_rdata[17]/D``
hold at SS, TT, FF (func)            +29.0, +17.1, +8.5 ps                  +27.1, +15.4, +5.8 ps
worst hold path at FF (func)         ``scan_in[8]`` to                      the same
                                     ``u_parity_coder.snapshot[872]/SI``
hold at FF in shift                  +8.6 ps                                +7.2 ps
cells, area, utilization             41,139, 5,669.4 um2, 51.4%             41,138, 5,669.3 um2, 51.4%
port skew at SS, core and control    29.4, 8.9 ps                           30.2, 8.5 ps
power at the workload (estimate)     57.32 mW                               57.30 mW
IR drop (estimate)                   0.89% VDD, 1.05% VSS                   0.88% VDD, 1.04% VSS
wire, vias                           287,552 um, 335,458                    287,015 um, 339,119
``final.def``, ``final.v`` md5       3d7e30cf5d4d5cba74ffaaafc59cec73,
                                     a616af4258ae83c11126327024f50992
===================================  =====================================  =====================================

Project scripts of the same command: prove-crc, sees-change, final-spef,
fourstate, idle-gates, scan-shift (16 chains, 0 wrong bits), cell-mix (SLVT
2.3% of cells), power-ratio (3.34%: 16.120 mW sustained, 0.538 mW idle,
estimate), clock-report-final, port-report and views exit 0. The routed
clock report at SS: clk_core insertion 312.5 ps and skew 64.4 ps at the
flops, macros 16.9 ps off the flop mean; clk_ctrl insertion 355.7 ps;
clock-pin slew at TT 34.9 ps (clk_core); 3,143 hold cells, 317.8 um2, 5.6%.
The port report reads hold at FF in func at ``scan_in`` as +2.2 ps, on the
same path where sign-off reads +8.5 ps, and at ``m_axis_tready`` +5.5 ps;
the two sessions were not compared (runs/24, runs/26).

``make drc-full`` on this GDS (commit b0714f1's script, 488 s, 1.8 GB): the
flow deck's M2 to M9 and V2 to V9 sections, 132 rules over the whole die,
have markers in nine rules: M4.S.3 34, M4.S.4 24, M4.S.5 748, M5.S.5 148,
V2.M3.AUX.2 1, V4.M5.AUX.2 2, V5.M6.AUX.2 3, V6.M7.AUX.2 28 and V7.M8.AUX.2
147 (hierarchical counts: a marker in a via cell counts once for each of
its cell variants). Each of the nine also has markers in sign-off's 65
windows (``drc/violations.txt`` of this run), where sign-off sets them aside
as rules that stock blocks break. No other rule has a marker, M5.W.3
included. The short-edge deck over the whole die gives the same 20 M1.S.2
gaps as sign-off. The deck's M1 and V1 sections and its front-end rules
were not run over the whole die.
