Scan chains by clock domain
===========================

Made from the commit that carries this record (``make cts`` after a new
``make place``).

A session with the fast corner alone (FF views, the func SDC, placement
parasitics, propagated clocks) on the clock tree of run 05 showed that the
worst hold misses began in the control domain::

    Startpoint: u_control.gen_wdata[50]$_DFFE_PP_ (clocked by clk_ctrl)
    Endpoint: u_parity_coder.snapshot[647]$_DFFE_PP_ (clocked by clk_core)
        214.1 ^ u_control.gen_wdata[50]$_DFFE_PP_/CLK
        268.9 ^ u_parity_coder.snapshot[647]$_DFFE_PP_/CLK
        -33.8   slack (VIOLATED)

The chains were stitched by location alone, so they hopped between the
control and core domains. In ``func`` the two clocks are separate trees, and
such a hop is a hold path between clocks with unrelated branches. The repair
session, which loads both corners, gives ``clk_ctrl`` the slow corner's
latency up to its divider and so read these paths about 35 ps better than
the fast corner alone: that was the disagreement noted in run 05.

``flow/scan_stitch.tcl`` now traces the control domain from the test clock
mux through its clock gates and gives its 360 flops a chain of their own; the
core's 4,201 flops form the other fifteen chains of 280 or 281.

===================================  ===============  ===============
figure                               run 05           this run
===================================  ===============  ===============
chains                               16 of 285-286    15 of 280-281,
                                                      1 of 360
placed func WNS at SS                +66.3 ps         +64.0 ps
func setup WNS at SS after the tree  +2.6 ps          +2.5 ps
hold cells from repair               3,706            3,540
worst hold, fast corner alone,       -33.8 ps         +13.9 ps
into the control domain or from it
worst hold, fast corner alone,       -30.6 ps         -34.5 ps
within ``clk_core``                  (TNS -394)       (TNS -392.5)
===================================  ===============  ===============

The hops between the domains are gone. What is left are scan hops within
``clk_core`` whose capture flop sits behind a slow leaf buffer, for example::

    115.1  305.4 ^ clkbuf_leaf_2__36038_/Y (BUFx16f_ASAP7_75t_SL)
      0.6  306.1 ^ u_parity_engine.generator[908]$_DFFE_PP_/CLK
    -30.7   slack (VIOLATED)

Hold repair at the fast corner in a session of its own, or a tree with no
leaf that slow, is the next step; the item stays in ``signoff/pending``.
