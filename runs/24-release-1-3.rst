Run 24: release 1.3 signed off
==============================

``make -j2 signoff SIGNOFF_ARGS=--record`` ran at commit cd73284 (the scan
stage's fix of run 23) in a development checkout whose build folder was
seeded with run 23's patched sources, synthesis and floorplan, 14:27:26 UTC
on. Their content stamps matched, so make redid placement onward; run 23 had
made them from a fresh clone of b456e03, whose inputs to those stages equal
cd73284's. The placement stage had been run once before in the same folder
for the check of the fix, with the same inputs. 15 cores, NUM_CORES 4 and 12
threads for detailed routing and the ECO passes.

=========================  ===========  =============================================
stage                      ended        result
=========================  ===========  =============================================
placement                  (14:26)      divider moved off a chain end, 16 scan
                                        inputs buffered, setup +56.5 ps
clock tree and repair      14:34        hold buffers: func 45, shift 118
global route               14:47        setup at SS -3.0 ps, hold at FF -73.5 ps
                                        (estimates, before the ECO passes)
detailed route             15:23        33.2 min, 0 markers
fill                       15:24
ECO passes 1 to 6          15:30        every pass meets its checks and copies
                                        (FF func hold +0.7 ps); no reroute
sign-off verdict           15:52        ``SIGNOFF PASS``
=========================  ===========  =============================================

Verdict, from ``build/wenc/logs/signoff.log``::

    SIGNOFF PASS wenc_first_beat: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Checks: rtl 6 of 6 (110 outputs, 4,562 registers, 1,250 macro inputs proved
equal to the RTL), equiv 6 of 6, gatesim 24 of 24 (the stop run on the
synthesized and the final netlist), bench 15 of 15, coverage 100% of lines
and 99.16% of branches, mutants 30 of 30 and 17 of 20 in control (93, 95 and
107 survive, as in every release), slack 36 of 36, clocks 13 of 13 (port
skew at SS 27.2 ps on clk_core, 8.7 ps on clk_ctrl), electrical 13 of 13
(``port_buffers``: 0 ports without a buffer), routing 0 violations and 0
opens in 42,020 nets, DRC (65 of 322 windows), LVS 7 of 7, power and IR drop.
``runs/signoff.csv`` holds the figures that ``--record`` wrote.

===================================  =====================================
figure (signoff)                     run 24
===================================  =====================================
setup at SS, TT, FF (func)           +28.3, +166.0, +229.6 ps
hold at SS, TT, FF (func)            +14.5, +8.1, +0.7 ps
hold at FF in shift                  +0.7 ps (the same internal path)
worst hold path                      ``u_interleaver.gearboxes[5].held[29]``
                                     to ``u_parity_engine.generator[24]/SI``
cells, area, utilization             41,139, 5,669.3 um2, 51.4%
threshold voltage (cells)            LVT 18.9%, RVT 78.8%, SLVT 2.3%
power at the workload (estimate)     57.32 mW
IR drop (estimate)                   0.88% VDD, 1.04% VSS
wire                                 289,415 um
``final.def``, ``final.v`` md5       36a1c7078d7dcc06a2236754e500589b,
                                     6973ca57bb6ce8b8c999b24bdfacfd9b
===================================  =====================================

Hold at FF is +0.7 ps, on a scan-chain hop inside the block: enough for
sign-off, but under the 4 to 6 ps by which flat timing at a top read a
block's internal hold worse. The ECO passes mend only what is below 0 ps, so
none of them touched it.

Project scripts of the same command: prove-crc, sees-change, final-spef,
fourstate, idle-gates, scan-shift (16 chains, 0 wrong bits), cell-mix,
power-ratio (3.34%: 16.136 mW sustained, 0.539 mW idle, estimate) and
clock-report-final exit 0. The routed clock report: clk_core insertion 305.8
ps and skew 56.0 ps at SS, macros 16.8 ps off the flop mean; clk_ctrl 361.9
and 13.5 ps; clock-pin slew at TT 36.2 and 15.0 ps; 3,144 hold cells, 317.8
um2, 5.6% of the standard-cell area. port-report exit 0 (it reports, it
does not judge), and views exit 0. The make ended at 16:16:57 with exit 0,
1 h 49 min 31 s after its start (``/usr/bin/time``).

The port report disagrees with sign-off at one group. Hold at FF in func:
``scan_in`` -3.8 ps (``scan_in[5]`` to ``u_parity_engine.generator[387]/SI``),
``m_axis_tready`` and ``rst_n`` +4.9 ps; in shift ``scan_in`` +7.6 ps and
``s_axil`` inputs +9.3 ps. Sign-off's worst hold in func at FF is +0.7 ps on
an internal path, so it does not see the -3.8 ps; the report's own session
(its choice of the port delays' reference register, or the order of SDC and
parasitics) was not compared with sign-off's. Until that is traced, the
``scan_in`` hold at FF in func is an open item of release 1.3. Setup at SS
at the ports: ``s_axil`` inputs +27.8 ps, ``s_axis`` inputs +42.8 ps,
``scan_in`` +47.4 ps.
