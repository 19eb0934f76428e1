First routing attempt
=====================

Made with working copies of the routing scripts, whose later fixes went into
commit 5e57c84, on a clock tree of the netlist of commit 77c3919.

The routing stages (``flow/global_route.tcl``, ``flow/route.tcl``) were run
on a clock-tree database of the previous netlist, in a scratch build with
four threads. Detailed routing did not finish, so no routed database, routed
timing, GDS of a routed layout or hand-off views exist yet.

Global routing had no overflow, with capacity adjustments of 0.45 on M2, 0.30
on M3 and 0.20 above:

=====================  ===========================================
figure                 value
=====================  ===========================================
usage M2 to M7         31.8, 25.3, 18.0, 6.5, 9.2, 0.9%
wirelength             361,622 um
stage time             25 min, of which pin access about 10
setup WNS after        -170.7 ps at SS, -164.2 ps at FF
repair
hold WNS after repair  -358.2 ps at SS, -460.7 ps at FF
=====================  ===========================================

The worst setup endpoint is ``scan_out[8]``: in func the scan outputs carry
half a period of budget, and the last flop of that chain is far from the
north edge. The worst hold endpoints are ``scan_in`` into control registers'
scan inputs against ``clk_ctrl``, which appear because the flow SDC leaves
``test_mode`` free and the repair session loads both corners; they are not
real in either mode.

Detailed routing took 48.0 minutes for its first iteration and left 6,947
markers, most of them on M2::

    eolKeepOut 1,710   Recheck 1,505   Short 638   EOL 261   spacing 192   (M2)
    Rect Only 73 (M5)  Short 32 (M6)

The second iteration was still running after the time set for the run, and
the run was stopped.

Causes and next steps
---------------------

* M2 is crowded by cell pins and the followpin rails: derate it harder (about
  0.6) so that global routing moves wire to M3 and M4 before the detailed
  router meets it.
* The markers on M5 and M6 may come from the trunk's non-default rule;
  check them against the trunk's nets.
* Repair each mode at one corner at a time after global routing, as the clock
  tree stage does, rather than under the flow SDC with both corners.
* End every scan chain at a flop near the north edge, so that the scan
  outputs meet their half-period budget in func.

The fill, GDS, ECO and view stages were run only on a filled global-route
database (no detailed routes): 49,397 decap and 46,191 filler cells, a GDS of
201,391 instances with the two SRAM masters empty, and Liberty views at SS
and FF, each from its own session (``m_axis_tvalid`` clock to output 603 ps
at SS and 344 ps at FF).
