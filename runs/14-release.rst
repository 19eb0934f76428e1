Run 14: release 1.0
===================

Made by ``make -j2 signoff SIGNOFF_ARGS=--record``, NUM_CORES 4 for every
stage but detailed routing and the ECO stage (12). The run began in a clean
checkout of commit 28ee34e with an empty build folder under ``/var/cache``.
Its ECO stage failed three times (below). After each fix to ``flow/eco.tcl``
(commits 430cc09, d20f65e and d5da449) the same command in the same checkout
redid the ECO stage, the final database, sign-off and the project's scripts,
and reused synthesis to fill, whose inputs had not changed (the stages are
stamped by content). The figures are those of commit d5da449, the release.

::

    SIGNOFF PASS wenc: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

``signoff/pending`` was empty. The outline goal reads
``die_area_um2 30576 (at most 30577)``.

Changes against run 12
----------------------

* The die is fixed at the outline frozen with the RTL, and the floorplan
  check fails on any other (commit 2d79ff9). The floorplan and placed
  databases are byte-identical to run 12's.
* The tree stage gives each generator macro its own BUFx12f beside its clock
  pin (commit 8def833, runs/13).
* Scan chains follow the gated branches within each region (commit 2e74130,
  runs/13).
* The timing models carry arcs for the ``clk_ctrl`` ports, and the views
  folder holds the routed clock report (commits 8def833 and 56291ea).
* The idle run checks that every root clock gate stays shut while the design
  rests (commit a707352, runs/04).
* The platform's synthesis runs with one job (commit 28ee34e). The first
  start at commit a707352 stopped after 108 s, when ``make -j2`` ran Yosys
  twice at once and one run read the other's half-written memory dump
  (``JSONDecodeError`` in ``mem_dump.py``).
* The ECO passes keep the wires of threshold-voltage swaps (commit 430cc09),
  their setup repair tries swaps alone first (commit d20f65e), and a pass of
  swaps alone is saved from a fresh copy of its input (commit d5da449),
  below.

Stages
------

=========================  ==================================================
stage                      figures
=========================  ==================================================
synthesis                  38,529 cells, the netlist byte-identical to run
                           12's
floorplan                  die 221.184 x 138.240 um, core 29,042.4 um2,
                           utilization 48.08%
placement                  16 chains of 280 to 281 flops and one of 360,
                           grouped by gated branch
tree and its repair        149 padding buffers; 2,912 hold cells in func and
                           14 in shift (3,954 and 9 in run 12); func at SS
                           setup +4.9 ps, hold +15.7 ps (estimates)
global route               setup at SS +8.4 ps, hold at FF -68.7 ps
                           (estimates, both corners in one session),
                           overflow 0
detailed route             iterations 0 to 3: 5,979, 429, 143, 0 markers;
                           289,312 um, 370,399 vias; 24 min 45 s on 12
                           threads
fill                       50,725 decap and 29,230 filler cells
=========================  ==================================================

The ECO stage
-------------

The passes of the last start (commit d5da449):

=====================  ============================================  ================
pass                   before                                        result
=====================  ============================================  ================
0, macro clocks        every macro alone below its root gate         copy
1, func at SS          setup +35.0 ps, hold +22.9 ps                 copy
2, func at FF          hold +1.4 ps                                  copy
3, shift at FF         hold -32.4 ps (TNS -2,757.3 ps) on the        21 HB4xp67,
                       AXI4-Lite inputs                              +5.6 ps; markers
                                                                     271, 250, 252, 0
4, shift at SS         hold +22.0 ps                                 copy
5, func at SS          setup -68.9 ps on the AXI4-Lite inputs        6 swaps, no
                                                                     reroute, +6.9 ps
6, func at FF          hold +6.1 ps                                  copy
=====================  ============================================  ================

One pass rerouted the layout, against four in run 12 (pass 0 and passes 1 to
3), and the ECO stage took 32 minutes against 101.

Three failed starts of the ECO stage
------------------------------------

In the start at commit 28ee34e the macro-clock pass found every macro alone
below its root gate and copied its input, as did passes 1 (setup +35.0 ps,
hold +22.9 ps at SS) and 2 (hold +1.4 ps at FF). Pass 3 (shift at FF) mended
hold on the AXI4-Lite inputs, which the test mux clocks from ``clk`` in shift,
with 21 HB4xp67 cells (hold -32.4 ps, TNS -2,757.3 ps before). Pass 5 then
found func setup at SS at -68.9 ps on those inputs, and mended it with four
threshold-voltage swaps and three resized OR gates. Its detailed route went
from 217 markers to 152, 152 and 1, and then stopped::

    [INFO DRT-0195] Start 4th guides tiles iteration.
    [ERROR DRT-1231] Pin u_interleaver.info_write_data\[29\]$_DFFE_PP_/SE does not have access point
    Error: eco.tcl, 219 DRT-1231

That flop and its neighbours were not changed, and its SE net was not among
the 17 nets rerouted. The changed cells sit 80 um away. The kit's R, L and SL
views of a cell differ only in their implant layers (read on the LEF of
AND2x2 and OR3x1), so a swap keeps its footprint and pin shapes, and commit
430cc09 keeps the wires and the place of swapped cells. The second start
repeated passes 0 to 4 exactly and rerouted only the resized cells' 10 nets
in pass 5, and the router stopped in the same way (217, 152, 152, 1 markers,
then DRT-1231 on the same pin). The markers of the first iterations do not
come from the changed nets.

On the same input, setup repair with threshold-voltage swaps alone, with the
hold cells kept out of it, gives +6.6 ps (six swaps and no new or resized
cell). A first trial without keeping the hold cells out turned one HB4xp67
into a BUFx4, which the func pass cannot see is needed for hold in shift.
Since commit d20f65e the setup repair of a pass at SS runs swaps alone first
and falls back to the full repair only below its 5 ps margin, and a pass
whose changes are all swaps skips the router. In the third start pass 5 went
to +6.9 ps with six swaps and no reroute, and pass 6 copied its input. But
sign-off then failed two checks on the same 15 nets::

    FAIL  parasitics   0 of 3 items passed, 106 s
            fail SS: 15 of 41829 loaded nets have no or partial parasitics (unrouted or open?): _12761_, _12762_, _12767_, _12781_, _12840_ and 10 more
    FAIL  lvs          6 of 7 items passed, 209 s
            fail opens: 15 of 41841 nets open: _12767_ (_56112_/Y on M1 at 90.709 116.874 um does not reach hold9229/A), net9211 (input18/A on M1 at 99.775 117.378 um does not reach hold9228/Y), ...

They are the nets of the six swapped cells. With the incremental route open,
the global router's callbacks strip the wires of a swapped cell's nets, and
the pass had written the session's database. A scratch count of nets of two
or more pins without a wire gave 15 on that final database and 0 on pass 4's
output. Swapping before the route opens crashed the resizer in that callback
(``grt::GlobalRouter::addDirtyNet``, signal 11). The same six swaps applied
to a copy of the input read into a database of its own, which no router
watches, leave 0 nets without a wire. Since commit d5da449 a pass of swaps
alone is saved that way, and a pass that places new or resized cells also
reroutes any net of a changed cell that has lost its wire.

Sign-off
--------

Every check passes. Figures from ``build/signoff/wenc/report.json``:

- slack, 36 of 36: setup at SS +6.6 ps (func, ``s_axil_araddr[10]`` to
  ``u_control.s_axil_rdata[1]``), at TT +161.9 ps, at FF +233.2 ps; hold in
  func +22.0 ps SS, +14.5 ps TT, +6.1 ps FF (``u_input_coder.step[3]`` to
  ``u_parity_engine.generator[219]`` SI, a scan hop); hold in shift at FF
  +4.9 ps (``s_axil_wstrb[1]`` to ``u_control.gen_addr[9]``). Paths through
  the SRAM macros are estimates.
- clocks, 13 of 13: clock-pin slew at TT 51.3 ps at
  ``u_interleaver.gearboxes[4].held[19]``; port skew at SS 36.1 ps in
  clk_core (limit 45.5) and 7.0 ps in clk_ctrl (limit 90.9).
- routing 0 opens, 0 shorts, 0 violations, 289,339 um, 370,540 vias; drc 0
  violations (258 rules on 65 of 322 windows); lvs 7 of 7, 0 of 41,841 nets
  open (macros as black boxes, no device extraction); parasitics 3 of 3;
  gatesim 22 of 22; equiv 6 of 6; rtl 6 of 6; bench 14 of 14; coverage 100%
  lines, 99.16% branches; mutants 30 of 30 and 17 of 20 in control
  (survivors 93, 95, 107).
- power 57.08 mW at the workload at TT, 40.59 mW in the SRAM macros; static
  drop 0.76% on VSS, 0.74% on VDD. Both are estimates.

The worst setup and the worst hold in shift are on AXI4-Lite inputs. Pass 3
gave those inputs hold cells for shift, which cost func setup, and pass 5
won it back with swaps to +6.6 ps, just above its 5 ps margin. Run 12 had
+42.7 ps of setup on ``writer_ready`` to the generator memory, which is now
at +127.6 ps.

The project's own scripts on the final database
-----------------------------------------------

- clock report at SS on the extracted parasitics: clk_core insertion at
  flops 297.9 ps (limit 350), skew 53.4 ps (limit 80), macros 274.6 to
  286.9 ps, 8.5 ps off the flop mean (limit 80); clk_ctrl insertion 337.9 ps
  (limit 420), skew 11.3 ps; 2,986 hold cells, 303.4 of 5,654.5 um2, 5.4% of
  cell area (limit 10%). At TT: clock-pin slew 51.3 ps in clk_core (limit 60),
  15.5 ps in clk_ctrl. All PASS.
- scan shift on the final netlist: 16 chains, 0 wrong bits, PASS.
- four-state (Icarus, both resets low at start): PASS.
- idle gates: 0 edges on the seven gated clocks in both pauses of the RTL;
  the copy with the engine's wake held at 1 failed, as it must. PASS.
- cell mix: 40,972 logic cells, 5,654.5 um2; SLVT 969 cells, 2.4% (limit
  25%), 4.1% of area; utilization 51.4%. PASS.
- power ratio: 15.989 mW sustained and 0.521 mW idle in the standard cells at TT, 3.26% (limit 15%), an estimate on the typical views. PASS.
- views: LEF, netlist, Liberty at SS, TT and FF, SPEF per corner, SDC per
  mode, GDS and ``wenc_clock_report.txt``, exit 0. Sign-off and the scripts
  took 40 minutes (01:24 to 02:04).

Before and after the tree-stage change
--------------------------------------

Clock figures from ``flow/clock_report.tcl`` on each final database with its
extracted parasitics, setup into the generator macros from a scratch timing
session at SS in func on the same files (script not committed).

==========================================  ===================  ===================
figure                                      run 12               run 14
==========================================  ===================  ===================
clk_core insertion at flops, SS             245.5 to 299.3 ps    244.5 to 297.9 ps
clk_core skew at flops, SS                  53.8 ps              53.4 ps
macros off the flop mean, SS                61.0 ps              8.5 ps
clk_core insertion at macros, SS            221.8 to 282.1 ps    274.6 to 286.9 ps
clk_ctrl insertion at flops, SS             321.6 to 332.2 ps    326.7 to 337.9 ps
clk_ctrl skew at flops, SS                  10.5 ps              11.3 ps
clock-pin slew at TT, clk_core / clk_ctrl   50.8 / 16.1 ps       51.3 / 15.5 ps
generator macro clock pin, SS, early/late   205.8 / 237.8 ps     262.9 / 302.0 ps
worst setup into the generator macros, SS   +42.7 ps             +127.6 ps
worst setup out of the generator macros     +295.4 ps            +229.1 ps
hold cells, share of cell area              4,052, 7.1%          2,986, 5.4%
ECO passes that changed cells               0, 1, 2, 3           3 (hold), 5 (swaps)
ECO passes that rerouted the layout         0, 1, 2, 3           3
ECO stage wall time                         101 min              32 min
==========================================  ===================  ===================

The macros now sit 8.5 ps from the flop mean instead of 61.0 ps, and the
tree that leaves the tree stage is the tree that is signed off: the
macro-clock pass copies its input. Routed skew at flops is unchanged, at
53.4 ps. It is set by the spread between branches (244.5 to 297.9 ps), not
by the macro leaf, and the 28.1 ps of runs/13 was a placement estimate.


Hold cells by cause
-------------------

The hold cells of the final database were traced as in runs/13 (forward
to the pins that each feeds, and a cell with no register, macro or port load
classed by the worst hold path through it at FF in func and in shift).

===================================  ===========  ===========
class of endpoint                    run 12       run 14
===================================  ===========  ===========
scan hop within one gate's branch    1,403        2,252
scan hop between branches            1,917        69
SRAM input pin                       279          16
functional register to register      227          401
port                                 226          248
total                                4,052        2,986
area                                 411.4 um2    303.4 um2
===================================  ===========  ===========

Grouping the chains by gated branch took 2,055 hops between branches down to
122, and the hold cells on such hops from 1,917 to 69. Hops within a branch
rose from 2,490 to 4,423, and their cells from 1,403 to 2,252, at 0.45 cells
per hop within a leaf and 0.65 within a gate. With the generator macros on
their own buffers from the tree stage, the SRAM inputs need 16 cells instead
of 279. The register-to-register class rose from 227 to 401, which this run
did not take apart. 1,344 cells still sit on a flop's QN net, which drives
both the next SI and the flop's own logic.


Hand-off views read back
------------------------

The views of run 14 were read back once as an integrator would, each step
in a fresh session (scratch scripts, not committed, 4 threads each):

=================  ===========================================================
step               result
=================  ===========================================================
pins               OpenROAD with the kit's tech LEF, ``wenc.lef`` and the three
                   Liberty views: 36 ports agree in name, direction and width
                   with the netlist. Each view has 420 arc sets, and 14 bit
                   pins have none (``scan_en``, ``test_mode``, VDD, VSS and
                   the 10 unloaded AXI4-Lite address and prot bits).
GDS                KLayout: top cell ``wenc`` at (0, 0; 221.184, 138.24), as
                   the LEF; 10 VDD and 10 VSS straps on M9 (90/0) meet the
                   LEF pins, with no other M9 shape.
SPEF               OpenSTA, each corner: the netlist links and the SPEF loads;
                   358 drivers without parasitics (348 ``clkload`` dummies
                   without a net and the 10 unloaded inputs), 0 partial.
wrapper            one ``wenc`` from LEF and Liberty, func budgets on
                   ``clk``, with the two-cycle exception on ``s_axil_*`` and
                   ``irq``: setup +28.0 ps and hold +71.1 ps at SS, +243.8 ps
                   and +29.1 ps at FF. 285 pins, none inside the block.
=================  ===========================================================

Not read: the shift mode (the models are func only), TT in the wrapper, pin
geometry against the layout, parasitic values and pin capacitances across
the views. The wrapper's arcs carry no derate, so its figures are not the
same as sign-off's.

Not checked
-----------

- The ECO stage was not run in one piece from an empty build folder: the
  stages up to fill ran once from empty at commit 28ee34e, and the ECO stage,
  sign-off and the scripts three more times after the fixes. The inputs of
  the reused stages are the same at d5da449, so a clean rebuild should give
  the same databases, but that was not run.
- The register-to-register hold cells (401) were not taken apart, and the
  surplus hold cells of runs/13 were not removed.
- The hold-cell classes were timed at FF only, in func and in shift; the TT
  corner was not used.
- Setup of the shift pass's hold cells against func was seen only through
  the later func pass; no pass times both modes at once.
