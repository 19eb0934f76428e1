Run 18: release 1.1, one uninterrupted build from a clean checkout
=================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
6e225ef with an empty build folder under ``/var/cache``, 13:00:43 to
15:23:57 (143 min 18 s wall, exit 0), with nothing else running on the 15
cores. It built release 1.0 from synthesis to its signed-off database, ran
the ECO stage on that database, and signed off both releases with their own
scripts and views. No step was restarted and no file was changed during the
run. Peak memory was not measured in this run (20.8 GB in run 17).

=========================  ===========  ==============================================
stage                      ended        result
=========================  ===========  ==============================================
synthesis, both copies     13:02        release 1.0 and the patched copy side by side
release 1.0, route         13:48
release 1.0, final         14:17        ``final.def`` md5 b92b79df0f1904c85d9cfa7540436215,
                                        ``final.v`` md5 9e20cc40dbced08780759605a2fea56f
release 1.0, sign-off      14:42        ``SIGNOFF PASS wenc: 28 passed``
patch stage                14:52        101 cells added, 32 removed, 179 nets routed in
                                        33.7 min, one recheck mark (net5934, runs/16)
ECO passes and final       14:59        pass 1: 16 threshold-voltage swaps, no reroute;
                                        other passes copy. ``final.def`` md5
                                        e050904f16af81fb97d61cc6b8411de4, ``final.v``
                                        md5 89b2f53583a7946c861cb1cc9348a938
release 1.1, sign-off      15:14        ``SIGNOFF PASS wenc_header_crc: 29 passed``
scripts and views          15:24        every step of both releases exit 0
=========================  ===========  ==============================================

Verdicts, from ``build/*/logs/signoff.log``::

    SIGNOFF PASS wenc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wenc_header_crc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote the same figures that runs 15 and 17 gave: the committed
``runs/signoff.csv`` was unchanged by it.

Both releases' ``final.def`` and ``final.v`` have the checksums of runs 15
and 17, and ``strmcmp`` finds no difference between this run's ``final.gds``
of each release and run 17's. Among the views, the Liberty, LEF and netlist
files are byte-identical to run 17's; the SPEF files differ only in their
``*DATE`` line, and the SDC files only in the order of two
``set_timing_derate`` lines.

Project scripts of release 1.1 (logs in ``build/header_crc/logs/``):

- prove: every header of the patched input coder is a multiple of
  x^4 + x + 1; the proof fails on release 1.0's input coder (counterexample
  0x7000000142) and on a copy whose CRC leaves out field bit 11
  (0x688497df09), as it must.
- sees-change: 11 of 11 bench runs fail on the header with release 1.0's
  input coder.
- power-ratio: 15.990 mW sustained, 0.522 mW idle, 3.26% (limit 15%), an
  estimate on typical Liberty and the typical-only SRAM views.
- scan-shift: 0 wrong bits; cell-mix: SLVT 985 cells, 2.4% (limit 25%);
  fourstate, idle-gates, final-spef and views exit 0.
- clock report at SS: clk_core insertion 297.4 ps, skew 52.5 ps, macros 8.1 ps
  off the flop mean; clk_ctrl insertion 337.8 ps, skew 11.3 ps; 2,986 hold
  cells, 5.4% of cell area. Clock-pin slew at TT 51.3 ps (clk_core) and
  15.5 ps (clk_ctrl), limit 60 ps.

Release 1.0's scripts (fourstate, idle-gates, scan-shift, cell-mix,
power-ratio, final-spef, clock-report-final, views) all exit 0.

Frozen figures of release 1.1 against release 1.0's final database: ports,
pins, pin order, outline, clock tree and placement 0 changes; cells_added
101, cells_removed 32, cells_resized 10, cells_moved 0, nets_rerouted 337
(goals 200, 64 and 360).

Before and after, signoff's figures:

=================================  ========================  ========================
figure                             release 1.0 (this run)    release 1.1 (this run)
=================================  ========================  ========================
setup at SS, TT, FF, func          +6.6, +161.9, +233.2 ps   +7.0, +164.2, +233.8 ps
hold at SS, TT, FF, func           +22.0, +14.5, +6.1 ps     +23.4, +15.6, +7.0 ps
hold at FF, shift                  +4.9 ps                   +5.1 ps
cells, standard-cell area          40,972, 5,654.5 um2       41,041, 5,663.3 um2
utilization                        51.4%                     51.4%
wire, vias, router markers         289,339 um, 370,540, 0    289,650 um, 371,491, 0
power at the workload (estimate)   57.08 mW                  57.08 mW
IR drop (estimate)                 0.76%                     0.76%
clk_core insertion, skew at SS     297.9, 53.4 ps            297.4, 52.5 ps
clk_ctrl insertion, skew at SS     337.9, 11.3 ps            337.8, 11.3 ps
hold cells                         2,986, 5.4%               2,986, 5.4%
coverage (lines, branches)         100%, 99.16%              100%, 99.16%
mutants (all, control)             30 of 30, 17 of 20        30 of 30, 17 of 20
=================================  ========================  ========================

What the 337 rerouted nets are
------------------------------

The patch stage unroutes 179 nets (the 101 new ones and 78 that gained or
lost a load). A comparison of the NETS sections of the two releases'
``final.def`` (a scratch script, not committed; on run 16's files, which have
these checksums) found 212 existing nets whose routing text differs: the 78
touched nets, 105 untouched nets whose geometry changed, and 29 whose
geometry is the same and which lost only the DEF's ``TAPER`` flag on some
segments. The 105 lie up to 170 um from any new or removed cell (median
46 um) and are mostly short stubs at cell pins where the incremental router
picked another access point, clock nets among them (``clk_read``,
``clk_engine``, ``clk_pad*_net``). The clock figures above moved by less than
1 ps. signoff's ``nets_rerouted`` (337) counts by its own rule, which was not
read; it is within the goal of 360.

Not done: the router's changes to untouched nets were not avoided; the patch
stage has no way to hold them (detailed routing takes no region).
