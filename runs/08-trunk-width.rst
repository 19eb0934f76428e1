Detailed route with a double-width trunk
========================================

Made from commit 2666ea0 (``make route``), on the clock tree of commit
4fa9db4, with twelve threads for detailed routing.

Global routing derated M2 to 0.60 and M3 to 0.40 (run 06 used 0.45 and 0.30)
and repaired under the func SDC:

===========================  ===========================================
figure                       value
===========================  ===========================================
usage M2 to M7               37.2, 28.2, 21.3, 7.8, 9.1, 1.0%
overflow                     0
wirelength                   351,638 um
setup WNS after repair, SS   +9.3 ps (two-corner session)
hold WNS after repair, SS    +21.8 ps
hold cells added             72
===========================  ===========================================

The detailed router converged fast until its last markers::

    iteration   markers   minutes
    0           6,306     18.7
    1             461     21.5
    2             218      4.6
    3              18      2.8
    4 (guides)     13      5.5
    5 (guides)     13      5.6

    Viol/Layer          M4     M5     M6
    Metal Spacing        1      0      0
    Rect Only            0      9      3

Diagnosis
---------

The twelve Rect Only markers lie on M5 and M6, the two layers of the
hand-built trunk, whose non-default rule asked for double width (0.048 um on
M5, 0.064 um on M6). The technology LEF gives both layers a width table::

    M5  WIDTHTABLE 0.024 0.12 0.216 0.312 ...
    M6  WIDTHTABLE 0.032 0.16 0.288 0.416 0.544

so neither width is legal, and where a trunk wire meets a via or a
normal-width stub the union is not a rectangle, which RECTONLY forbids. The
router cannot repair a width that the rule itself sets, and the iterations
from 4 on changed nothing; the run was stopped in iteration 6.

Fix
---

``flow/cts.tcl`` keeps the double spacing on the trunk and leaves the width
at the layers' own (0.024 um, 0.032 um). The whole chain from the clock tree
on was rerun; run 09 gives the result.
