Runs
====

One row a run that decided something; the record beside it gives the
diagnosis. WNS and TNS are setup at SS under the func SDC; hold is in func at the
corner named. Run 05 is at placement estimates and run 06 at global-route
estimates, on a scratch clock tree of the previous netlist. Run 08 stopped in
detailed routing (global-route figures); the figures of runs 09 to 12 and 14 to 18 are
signoff's, hold in shift; run 19's hold is func at FF (shift +12.1 ps); run 20's is the same path in func and shift; run 21 stopped in its ECO stage (setup from the route stage's estimate); run 22 is one ECO pass on run 21's database (its own extraction); runs 23, 24 and 26 to 28 are signoff's, hold func and shift at FF; run 25's are its ECO passes' (its sign-off ran drc only). Run 13 starts from run 12's placement with the flow
changes it records, and gives global-route estimates with both corners in one
session.

====  ===================  ========  =====  ===========  ========  =====  =========  ========================
run   stage reached        WNS (ps)  TNS    hold (ps)    overflow  DRC    cell um2   record
====  ===================  ========  =====  ===========  ========  =====  =========  ========================
01    synthesis, K=4/8/16  n/a       n/a    n/a          n/a       n/a    4,884      01-synthesis-size
02    global route         +108.9    0      n/a          0         n/a    5,297      02-placement-routability
03    placement            +66.3     0      n/a          n/a       n/a    5,264      03-trial-placement
04    bench, mutants       n/a       n/a    n/a          n/a       n/a    n/a        04-bench-mutants
05    clock tree           +2.6      0      -30.6 FF     n/a       n/a    5,889      05-clock-tree
06    detailed route       -170.7    n/a    -460.7 FF    0         6,947  n/a        06-first-route
07    clock tree           +2.5      0      -34.5 FF     n/a       n/a    5,874      07-scan-domains
08    detailed route       +9.7 GR   0      +19.7 SS     0         13     n/a        08-trunk-width
09    GDS, sign-off        -69.2     -69.2  -31.3 SS     0         1      5,726      09-first-full-pass
10    GDS, sign-off        +48.5     0      -40.8 SS     0         0      5,758      10-second-full-pass
11    GDS, sign-off        +9.8      0      +4.8 FF      0         0      5,761      11-macro-clock-pass
12    signed off, clean    +42.7     0      +4.8 FF      0         0      5,761      12-clean-checkout
13    global route, trial  +8.4 GR   0      -68.7 FF GR  0         n/a    5,649      13-tree-and-hold
14    release 1.0          +6.6      0      +4.9 FF      0         0      5,655      14-release
15    release 1.0, clean   +6.6      0      +4.9 FF      0         0      5,655      15-clean-rebuild
16    1.1 ECO, trials      +7.0      0      +5.1 FF      0         0      5,663      16-header-crc-trial
17    release 1.1, clean   +7.0      0      +5.1 FF      0         0      5,663      17-release-1-1
18    release 1.1, clean   +7.0      0      +5.1 FF      0         0      5,663      18-release-1-1-clean
19    release 1.2          +20.4     0      +11.8 FF     0         0      5,551      19-release-1-2-recovery
20    1.3, rtl fails       +31.1     0      +6.8 FF      0         0      5,689      20-first-beat-layout
21    1.3, ECO pass 2      +33.2 DR  n/a    n/a          0         n/a    n/a        21-release-1-3
22    ECO pass 2 alone     n/a       n/a    +8.0 FF      0         n/a    n/a        22-eco-reroute
23    1.3, clean, fails    +35.5     0      +8.0 FF      0         0      5,662      23-release-1-3-clean
24    release 1.3          +28.3     0      +0.7 FF      0         0      5,669      24-release-1-3
25    pins, short edges    +28.3     0      +0.7 FF      0         fail   n/a        25-pins-and-short-edges
26    end-of-line LEF      +21.3     0      +5.8 FF      0         open   5,669      26-end-of-line-lef
27    V1 inside pins       +20.8     0      +8.5 FF      0         open   5,669      27-via-in-pin
28    clean checkout       +20.8     0      +8.5 FF      0         open   5,669      28-clean-checkout
====  ===================  ========  =====  ===========  ========  =====  =========  ========================

Cell area is standard cells after the stage, macros (9,113 um2) aside.
The DRC of runs 25 to 28 includes the own short-edge deck: 11,949, 3,648 and
20 gaps; those of runs 26 to 28 were on the pending list (run 28: the same 20).
