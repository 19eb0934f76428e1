Run 26: release 1.3 routed with the manual's end-of-line spacing
=================================================================

``make eco`` ran at commit e51bba2 (the technology LEF of
``flow/tech_lef.py``, on top of run 25's one-track pins) in a second
development checkout, 15:05 to 16:15 UTC, its build folder seeded with run
25's patched sources and synthesis (same content stamps). The floorplan
onward was redone, as the technology LEF is one of the floorplan's inputs.
``make signoff SIGNOFF_ARGS=--record`` then ran in the same checkout at commit
dc32b4d, whose flow inputs are e51bba2's, so no stage was redone: 16:21:46 to
16:41:35, exit 0 (``/usr/bin/time``: 19 min 49 s). 15 cores, NUM_CORES 4 and
12 threads for detailed routing and the ECO passes; run 25's build and deck
runs shared the machine until 15:40.

=========================  ===========  =============================================
stage                      ended        result
=========================  ===========  =============================================
floorplan and scan         15:06
placement                  15:09
clock tree and repair      15:12
global route               15:17
detailed route             15:34        0 markers (run 25: also 0, 17 minutes)
ECO pass 1                 15:35        meets its checks, copies
ECO pass 2                 16:13        hold at FF in func -1.1 ps before; the
                                        router stopped with DRT-1231 in attempts
                                        1 and 2 (``skid_data[53]/SE``, then
                                        ``info_write_data[18]/D``) and routed
                                        with 0 markers in attempt 3; +5.5 ps after
ECO passes 3 to 6          16:15        each meets its checks and copies
sign-off verdict           16:31        ``SIGNOFF OPEN``, drc on the pending list
=========================  ===========  =============================================

Verdict, from ``build/wenc/logs/signoff.log``::

    SIGNOFF OPEN wenc_first_beat (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

``drc`` passed 4 of its 7 items: the flow's deck (258 rules on 65 of 322
windows, no rule that sign-off judges broken; 33,502 markers in 17 rules that
stock blocks break), the GDS against the database, and the short-edge deck's
run. Its three failed items were on ``signoff/pending`` at dc32b4d::

    fail own/short_edges/M1.S.2: 3206 of 'M1.S.2: tip to side, one edge <= 36 nm and the other > 36 nm: 25 nm'
    fail own/short_edges/M1.S.4: 85 of 'M1.S.4: tip to tip, both edges < 24 nm: 31 nm'
    fail own/short_edges/M1.S.5: 319 of 'M1.S.5: tip to tip, one edge 24 to 36 nm and the other < 24 nm: 31 nm'

The short-edge deck run alone counts 3,648 gaps with each cell variant's
multiplicity, against run 25's 11,949 with the kit's LEF:

========  =======  =======  ===========  ======================================
rule      run 25   run 26   limit        run 26's gaps
========  =======  =======  ===========  ======================================
M1.S.2    5,439    3,206    25 nm        18 nm (2,226), 19 nm (3), 23 nm (977)
M1.S.4    3,272    123      31 nm        25 nm
M1.S.5    1,590    319      31 nm        20 nm
M3.S.2    1,648    0        25 nm
========  =======  =======  ===========  ======================================

Every one of run 26's gaps lies within 30 nm of one of the 118,938 V1 pads,
where the pad lands on a cell pin and overhangs it or splits one of its
edges (a script outside the repository, not kept, classed each marker by
the shapes at its edges and looked for a V1 pad nearby; two markers that
KLayout reports in a cell's own context were looked up by hand at their
instances, and each has a pad on the pin). The router's end-of-line rule
holds the pad's own edges, not the short piece of the pin's edge that the
pad leaves. No M2 or M3 gap remains.

Every other check passed: rtl 6 of 6, equiv 6 of 6, gatesim 24 of 24, bench
15 of 15, coverage 100% of lines and 99.16% of branches, mutants 30 of 30
and 17 of 20 in control (93, 95 and 107 survive), slack 36 of 36, clocks 13
of 13, electrical 13 of 13, routing 0 violations, LVS 7 of 7, power and IR
drop. ``runs/signoff.csv`` holds the figures that ``--record`` wrote.

===================================  =====================================  ==========================
figure (signoff)                     run 26                                 run 24
===================================  =====================================  ==========================
setup at SS, TT, FF (func)           +21.3, +164.6, +227.6 ps               +28.3, +166.0, +229.6 ps
worst setup path                     ``s_axil_araddr[5]`` to
                                     ``u_control.s_axil_rdata[17]/D``
hold at SS, TT, FF (func)            +27.1, +15.4, +5.8 ps                  +14.5, +8.1, +0.7 ps
worst hold path at FF (func)         ``scan_in[8]`` to
                                     ``u_parity_coder.snapshot[872]/SI``
hold at FF in shift                  +7.2 ps                                +0.7 ps
cells, area, utilization             41,138, 5,669.3 um2, 51.4%             41,139, 5,669.3 um2, 51.4%
port skew at SS, core and control    30.2, 8.5 ps                           27.2, 8.7 ps
power at the workload (estimate)     57.30 mW                               57.32 mW
IR drop (estimate)                   0.88% VDD, 1.04% VSS                   0.88% VDD, 1.04% VSS
wire, vias                           287,015 um, 339,119                    289,415 um
``final.def``, ``final.v`` md5       f1e2b5708609818c49a2883ca7f4b46f,
                                     ec5be94eb39991e54d758d7285990a55
===================================  =====================================  ==========================

Setup at SS is 7.0 ps below run 24's, whose layout had the kit's LEF. Hold
at FF is +5.8 ps where run 24 had +0.7 ps: ECO pass 2 found a -1.1 ps miss,
mended it and read +5.5 ps after; the passes mend only what is below 0 ps,
so the margin is what this layout happened to leave.

Project scripts of the same command: prove-crc, sees-change, final-spef,
fourstate, idle-gates, scan-shift (16 chains, 0 wrong bits), cell-mix (SLVT
2.3% of cells), power-ratio (3.34%: 16.113 mW sustained, 0.538 mW idle,
estimate), clock-report-final, port-report and views exit 0. The routed
clock report at SS: clk_core insertion 310.9 ps and skew 63.4 ps at the
flops, macros 17.0 ps off the flop mean; clk_ctrl insertion 357.6 ps;
clock-pin slew at TT 36.9 and 14.7 ps; 3,142 hold cells, 317.7 um2, 5.6%.
The port report reads hold at FF in func at ``scan_in`` as +1.5 ps, on the
same path where sign-off reads +5.8 ps; the 4.3 ps between the two sessions
is still not traced (run 24: -3.8 ps against sign-off's +0.7 ps elsewhere).

``bash .ci/run`` in a fresh clone of dc32b4d with an empty HOME and an empty
build folder passed 15 of 15 steps in 701 s, beside this run.
