Runs
====

One row a run that decided something; the record beside it gives the
diagnosis. WNS and TNS are setup at SS under the func SDC, hold at SS and FF.

====  ==================  ===========  =======  ====  ========  ====  ==========  ================
run   stage reached       WNS (ps)     TNS      hold  overflow  DRC   cell area   record
====  ==================  ===========  =======  ====  ========  ====  ==========  ================
01    synthesis, K=4/8/16 n/a          n/a      n/a   n/a       n/a   4,884 um2   01-synthesis-size
02    global route        +108.9       0        n/a   0         n/a   5,297 um2   02-placement-routability
03    placement           +66.3        0        n/a   n/a       n/a   5,264 um2   03-trial-placement
====  ==================  ===========  =======  ====  ========  ====  ==========  ================

Cell area is standard cells after the stage, macros (9,113 um2) aside.
