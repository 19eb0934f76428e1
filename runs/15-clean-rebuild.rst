Run 15: release 1.0 rebuilt from an empty build folder
======================================================

Made by ``make -j2 signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit a100864, whose RTL, constraints and flow are those of commit d5da449
(the commits between change only documents and run records). The build
folder was a new, empty folder under ``/var/cache``. NUM_CORES 4 for every
stage but detailed routing and the ECO stage (12), on 15 cores and 47 GB.
The command ran once, without a stop or a restart, from 02:37:36 to
04:50:58: 133 minutes 22 seconds (``/usr/bin/time``: exit 0, 2:13:21 wall,
21.6 GB peak resident set). ::

    SIGNOFF PASS wenc: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

``signoff/pending`` was empty. The outline goal reads
``die_area_um2 30576 (at most 30577)``. The recorded figures in
``runs/signoff.csv`` came out unchanged.

Same result as run 14
---------------------

Run 14 built the same design in four starts (runs/14-release.rst). Run 15
gives the same layout. The files below were compared against run 14's build
folder:

==============================================  ====================================
file                                            against run 14
==============================================  ====================================
``2_floorplan.odb``, ``3_place.odb``,           byte-identical
``4_cts.odb``
logs of global route, detailed route, fill,    identical but for folder names,
ECO passes 0 to 6 and the final database        times and memory
``final.v``, ``final.def``                      byte-identical
``final.gds``, views ``wenc.gds``               ``strmcmp`` finds no difference
                                                (the files differ in their
                                                time stamps)
``final.spef``, views ``wenc_{SS,TT,FF}.spef``  identical but for the ``*DATE``
                                                line
views ``wenc.lef``, ``wenc.v``,                 byte-identical
``wenc_{SS,TT,FF}.lib``, SDC files,
``wenc_clock_report.txt``
``reports/final.png``                           byte-identical
                                                (``15-final-layout.png``)
``signoff/wenc/report.json`` figures            equal, every one read below
==============================================  ====================================

``5_1_grt.odb`` and the databases after it differ in bytes, which the logs
and the final DEF do not show. The database holds no string with the build
folder's path (read with ``strings``); the cause was not followed further.

Stages
------

Times are those of each stage's log in ``build/wenc/logs/``.

==================================  =================  ===========================================
stage                               ended              figures
==================================  =================  ===========================================
synthesis                           02:39:44 (2 min)   38,511 cells (sign-off's count)
floorplan, scan swap                02:41:02
placement, scan stitch              02:46:26           16 chains
tree and its repair in both modes   02:51:08
global route                        02:59:07           overflow 0
detailed route                      03:26:25 (27 min)  0 violations
fill                                03:26:41           synthesis to fill: 49 min
ECO passes 0 to 6                   04:07:30 (41 min)  as run 14: pass 3 (shift at FF) 21 HB4xp67,
                                                       hold -32.4 to +5.6 ps, one reroute of
                                                       42 nets, 29 min 24 s in the router;
                                                       pass 5 (func at SS) 6 swaps, no
                                                       reroute, setup +6.6 ps; others copy
final database, netlist, GDS        04:07:59
sign-off and the project's scripts  04:50:58 (43 min)  sign-off done at 04:31
==================================  =================  ===========================================

The ECO stage took 41 minutes against run 14's 32. The difference is in the
router of pass 3: 29 min 24 s and 4 h 48 min of CPU time here, 22 min 56 s
and 3 h 46 min in run 14, with the same iterations and the same result.
Its cause was not looked at.

Sign-off
--------

From ``build/signoff/wenc/report.json``, every check PASS:

- slack, 36 of 36: setup at SS +6.6 ps (func, ``s_axil_araddr[10]`` to
  ``u_control.s_axil_rdata[1]``), TT +161.9 ps, FF +233.2 ps; hold in func
  +22.0 ps SS, +14.5 ps TT, +6.1 ps FF (``u_input_coder.step[3]`` to
  ``u_parity_engine.generator[219]`` SI); hold in shift at FF +4.9 ps
  (``s_axil_wstrb[1]`` to ``u_control.gen_addr[9]``). Paths through the SRAM
  macros are estimates.
- clocks, 13 of 13: clock-pin slew at TT 51.286 ps; port skew at SS
  36.1 ps in clk_core (limit 45.5) and 7.0 ps in clk_ctrl (limit 90.9).
- routing 6 of 6, 289,339 um, 370,540 vias, 0 violations; drc 3 of 3 (65 of
  322 windows); lvs 7 of 7; parasitics 3 of 3; gatesim 22 of 22; equiv 6 of
  6; rtl 6 of 6; bench 14 of 14; coverage 100% lines, 99.16% branches;
  mutants 30 of 30 and 17 of 20 in control (survivors 93, 95, 107).
- power 57.08 mW at the workload at TT, 40.59 mW in the SRAM macros; static
  drop 0.76% on VSS, 0.74% on VDD. Both are estimates on the typical-only
  SRAM views.
- 40,972 placed cells, 5,654.5 um2, utilization 51.4%; 4 timing exceptions,
  each with its reason; 21,020 timed endpoints.

The project's scripts
---------------------

All exit 0, in the same make command:

- ``final-spef`` and ``fourstate``: PASS.
- ``idle-gates``: PASS on the RTL, and the copy with the engine's wake held
  at 1 failed, as it must.
- ``scan-shift``: 16 chains, 0 wrong bits, PASS.
- ``cell-mix``: SLVT 2.4% of cells (limit 25%), PASS.
- ``power-ratio``: 15.989 mW sustained, 0.521 mW idle in the standard cells,
  3.26% (limit 15%), an estimate, PASS.
- ``clock-report-final`` at SS on the extracted parasitics: clk_core
  insertion at flops 297.9 ps (limit 350), skew 53.4 ps (limit 80), macros
  at most 286.9 ps and 8.5 ps off the flop mean; clk_ctrl 337.9 ps (limit
  420), skew 11.3 ps; hold cells 5.4% of cell area (limit 10%); clock-pin
  slew at TT 51.3 ps in clk_core and 15.5 ps in clk_ctrl (limit 60). PASS.
- ``views``: the views folder written, with ``wenc_clock_report.txt``.

Hand-off views read back
------------------------

The views of run 15 were read back once more with the scratch scripts of
runs/14 (not committed; a fresh OpenROAD, KLayout or OpenSTA session a step,
4 threads), 04:55 to 04:57:

- pins: the netlist, ``wenc.lef`` and the three Liberty views agree (36
  ports; 420 arc sets in each view; 14 bit pins without an arc: ``scan_en``,
  ``test_mode``, VDD, VSS and the 10 unloaded AXI4-Lite address and prot
  bits). PASS.
- GDS: top cell ``wenc`` at (0, 0; 221.184, 138.24), as the LEF; the VDD and
  VSS labels on M9 sit on LEF pin rectangles. PASS.
- SPEF at SS, TT and FF: links and loads; 358 drivers without parasitics
  (348 ``clkload`` dummies, 10 unloaded inputs), 0 partial.
- wrapper, func budgets with the two-cycle exception on ``s_axil_*`` and
  ``irq``, clock arrivals taken from the SPEF step: setup +28.0 ps and hold
  +71.1 ps at SS, +243.8 ps and +29.1 ps at FF; 285 pins, none inside the
  block. With an ideal clock at the block's ``clk`` port: +170.2 / +103.4 ps
  at SS, +296.9 / +70.5 ps at FF.

Not read, as in run 14: the shift mode (the models are func only), TT in the
wrapper, pin geometry against the layout, and parasitic values across the
views.

Not checked
-----------

- What makes ``5_1_grt.odb`` and the later databases differ in bytes.
- Why the router of ECO pass 3 took 29 minutes here and 23 in run 14.
