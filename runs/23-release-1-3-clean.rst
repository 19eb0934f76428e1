Run 23: release 1.3 from a clean checkout, rtl passes, clocks and electrical fail on chain 12
==============================================================================================

``make -j2 signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
b456e03 (the ECO passes' DRT-1231 retry of runs/22) with an empty build
folder under ``/var/cache``, 11:34:26 to 13:58:45 UTC, 2 h 24 min 18 s
(``/usr/bin/time``: exit 2, 21.0 GB peak resident), 15 cores, NUM_CORES 4 and
12 threads for detailed routing and the ECO passes. No stage was restarted.

=========================  ===========  =============================================
stage                      ended        result
=========================  ===========  =============================================
synthesis                  11:37        38,515 cells
placement                  11:44
clock tree and repair      11:50        hold buffers: func 45, shift 96
global route               11:58        setup at SS -2.8 ps, hold at FF -72.2 ps
                                        (estimates, before the ECO passes)
detailed route             12:31        29.9 min, 0 markers
fill                       12:32
ECO pass 1 (SS, func)                   meets its checks, copies
ECO pass 2 (FF, func)      13:15        hold -0.2 ps, three hold buffers; attempt 1
                                        stopped with DRT-1231 on
                                        ``u_interleaver.info_write_data[18]/D``
                                        (as in run 21), attempt 2 rerouted that
                                        pin's net with the six touched ones: 0
                                        markers, hold +8.0 ps
ECO passes 3 to 6                       meet their checks, copy
final database, GDS        13:19
sign-off and scripts       13:58        ``SIGNOFF FAIL``; every own script exit 0
=========================  ===========  =============================================

Verdict, from ``build/wenc/logs/signoff.log``::

    FAIL  electrical   12 of 13 items passed, 128 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[12]
    FAIL  clocks       10 of 13 items passed, 296 s
            fail port_skew/func/SS/clk_core: 0.18745 ns (at most 0.04545), u_clocking.u_divider.divided$_DFF_P_/CLK at 0.1018, mean 0.2892; 1 of 165 port registers over
            fail port_skew/func/TT/clk_core: 0.14338 ns (at most 0.04545), ...
            fail port_skew/func/FF/clk_core: 0.12068 ns (at most 0.04545), ...
    FAIL  rtl          6 of 7 items passed, 844 s
            fail pending/*: nothing fails under the pending row wenc_first_beat:rtl: remove the row
    SIGNOFF FAIL wenc_first_beat (not signed off): 25 passed; failed: rtl, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rtl`` passed all six of its own items (110 of 110 outputs, 4,562 of 4,562
registers, 1,250 of 1,250 macro inputs proved equal to the RTL); it failed
only because ``signoff/pending`` still listed its miss of run 20. The binary
state encoding of commit 7969a12 therefore mends run 20's miss on the final
netlist too.

Every other check passed: equiv 6 of 6, gatesim 24 of 24 (the stop run on
the synthesized and the final netlist), bench, coverage 100% of lines and
99.16% of branches, mutants 30 of 30 and 17 of 20 in control (93, 95, 107
survive, as before), slack 36 of 36, corners, routing (0 violations, 0
opens, 0 shorts), DRC (65 of 322 windows), LVS 7 of 7, power, IR drop,
crossings, sdc, constrained and exceptions. The project's scripts, all exit
0: prove-crc, sees-change, final-spef, fourstate, idle-gates, scan-shift (16
chains, 0 wrong bits), cell-mix (SLVT 2.3% of cells), power-ratio (3.32%,
16.134 / 0.536 mW, estimate), clock-report-final, port-report and views.

Cause
-----

The scan stage orders each region's flops by their clock branch, and here
the clock divider's flop ``u_clocking.u_divider.divided`` came first in the
region of chain 12. That flop is clocked from the trunk (``clk_tap_middle``),
at 101.8 ps against the flops' mean of 289.2 ps at SS, because it makes
``clk_ctrl``. As the first flop of a chain it is a port register of
``scan_in[12]``, which func times, so the port's skew was 187.5 ps against
sign-off's 45.45 ps. Stitching also joins each ``scan_in`` port straight to
its first SI pin; earlier layouts passed ``port_buffers`` only because hold
repair had put a hold cell on every ``scan_in`` net, and the divider's early
clock left ``scan_in[12]`` without one.

Fix, commit cd73284: ``flow/scan_stitch.tcl`` moves each flop that drives
the test clock mux (found by tracing its inputs back through inverters and
buffers) from a chain end to the middle of its chain, and
``flow/place_repair.tcl`` puts a ``BUFx2`` next to each ``scan_in`` pin, as
it did for ``scan_out`` since run 09. The placement stage on this run's
floorplan moved the divider and buffered the 16 inputs (setup +56.5 ps at
placement). ``signoff/pending`` drops the ``rtl`` row. Run 24 builds it.

Figures of this layout (signoff and the project's scripts)
-----------------------------------------------------------

===================================  =====================================
figure                               run 23
===================================  =====================================
setup at SS, TT, FF (func)           +35.5, +164.6, +227.7 ps
hold at SS, TT, FF (func)            +29.7, +17.9, +8.0 ps
hold at FF in shift                  +8.0 ps (the func path, inside)
cells, area, utilization             41,032, 5,661.6 um2, 51.4%
hold cells                           3,067, 311.9 um2, 5.5%
power at the workload (estimate)     57.32 mW, idle 3.32%
clk_core insertion, skew at SS       310.5, 59.2 ps; macros 17.3 ps off
clk_ctrl insertion, skew at SS       349.2, 14.3 ps
clock-pin slew at TT                 36.9 ps (core), 15.3 ps (control)
IR drop (estimate)                   0.87% VDD, 1.03% VSS
wire, vias                           289,330 um, 371,298
``final.def``, ``final.v`` md5       f2d1756958b97b55f91da5c062223a1e,
                                     4a972c58b041bb7a070350a3bcd5654c
===================================  =====================================

The figures that ``--record`` wrote were not kept in the repository, since
the layout fails. ``runs/23-final-layout.png`` is its picture.
