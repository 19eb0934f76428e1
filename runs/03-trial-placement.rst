Trial placement at full size
============================

Made from commit 00f78c1.

The full RTL at K = 8 was synthesized and taken through the project's
floorplan, scan and placement stages with ``make place`` (four threads). This
run decides that the architecture meets the clock at placement, so work can
go on to the clock tree.

Figures
-------

===============================  ===============================================
figure                           value
===============================  ===============================================
synthesized cells                38,529, 4,561 flops, 30 clock gates
die                              221.184 x 138.240 um, 1.600:1
utilization at floorplan         48.08% (cells and macros over the core)
utilization after repair         49.5%, 36,945 cells
threshold mix after repair       LVT 21.1%, RVT 78.7%, SLVT 0.2%
scan                             16 chains: fifteen of 285 flops, one of 286
func WNS at SS, ``clk_core``     +66.3 ps, TNS 0
func WNS at SS, ``clk_ctrl``     +177.8 ps, TNS 0
floorplan check                  21 of 21 items pass
===============================  ===============================================

The timing is from ``flow/report_timing.tcl`` with the func SDC at the slow
corner (0.63 V, 100 C), placement parasitics, ideal clocks, 27 ps of
uncertainty and 5% OCV (10% on the SRAM views). Because the SRAM views are
typical only, paths through them are estimates.

Worst path
----------

The worst ``clk_core`` path runs from the interleaver's frame select through
a buffer tree of 68 loads into one read gearbox::

    Startpoint: u_interleaver.load_frame$_DFFE_PP_
    Endpoint: u_interleaver.gearboxes[6].held[8]$_DFF_P_
        68   50.6   88.2   37.8  260.9 v place5358/Y (BUFx6f_ASAP7_75t_L)
                                 787.0   data arrival time
                                 882.0 ^ .../CLK (SDFHx1_ASAP7_75t_L)

It meets the period with 66 ps to spare. The accumulator update, planned as
the critical path, is not among the 20 worst paths. The first netlist of this
session (before the generator staging fix in the control unit) placed at
+84.7 ps on the parity coder's word select; the difference is placement noise
between two netlists, not a change of structure.

Not checked
-----------

Hold, the clock tree, routing, DRC, LVS, IR drop and power are not run at this
stage. ``signoff run --early`` on the placed database needs the port driver
and load entry that ``signoff/wenc.toml`` now has.
