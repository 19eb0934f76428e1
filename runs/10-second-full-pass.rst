Second full pass: fixed macro clocks, parted generator macros
=============================================================

Made by ``make eco`` and ``make -j2 signoff SIGNOFF_ARGS=--record`` in one
build folder: the stages from the floorplan to the route from commit e51efc6,
fill and the ECO passes from 7f2809f. Make kept the synthesized netlist,
whose inputs had not changed (RTL frozen at 00f78c1). Detailed routing and the
ECO passes ran on twelve threads, the other stages on four.

Changes against run 09
----------------------

- ``flow/cts.tcl`` (run 09's fix): the walk that hangs a macro's clock pin on
  its nearest register stops at clock gates, so both generator macros hang on
  the engine's root-gate register tree.
- ``flow/floorplan.tcl``: generator memory 0 stands one 2.16 um step above
  memory 1 (from y = 71.28 um; memory 1 ends at 69.12 um), so the two no longer
  abut.
- ``flow/place_repair.tcl``: a BUFx2 on each ``scan_out`` port after
  stitching.
- ``flow/eco.tcl``: parasitics read before the constraints; slew and
  capacitance repaired at each pass's corner, and the driver of a slew miss on
  a net that ``repair_design`` leaves alone (the scan enable, constant under
  case analysis in both modes) takes the next buffer size; a pass whose repair
  changed no cell copies its input. Passes 5 (func at SS) and 6 (func at FF)
  follow the shift passes.
- ``flow/finish.tcl``: the 131 nets that share a name with an instance
  (``clk_padN``) are renamed before any extraction. In the first attempt at
  this run's ECO stage the SPEF reader took ``clk_padN:238`` as pin 238 of the
  instance ``clk_padN`` (STA-1652, over 1,000 lines), so the padded clock
  branches were timed without their wires. Run 09's passes had the same
  fault.

Stages
------

=========================  ==================================================
stage                      figures
=========================  ==================================================
placement                  36,960 cells, 5,256.5 um2, utilization 49.5%;
                           setup +103.6 ps clk_core, +212.1 ps clk_ctrl
                           (placement parasitics, ideal clocks)
clock tree                 148 padding buffers; clk_core sinks 217.9 to
                           327.0 ps, clk_ctrl 355.2 to 365.7 ps (estimates)
repair after the tree      3,954 hold cells in func, 9 in shift
global route               overflow 0; M2 36.6%, M3 27.5%, M4 21.4%;
                           351,893 um; 70 hold cells, 1 slew buffer
detailed route             30.9 minutes, iterations 0 to 4: 5,997, 523,
                           167, 3, 0 markers; 286,493 um, 374,283 vias
fill                       50,358 decap and 29,324 filler cells
=========================  ==================================================

ECO passes, one corner and one mode loaded in each:

=====================  ===========================================  =============
pass                   before                                       result
=====================  ===========================================  =============
1, func at SS          setup +48.2 ps, hold +10.8 ps; 11 SE pins    BUFx6f to
                       at up to 323 ps of slew (limit 320)          BUFx8, 0 slew
                                                                    misses
2, func at FF          hold -5.1 ps                                 2 cells,
                                                                    hold +4.8 ps
3, shift at FF         hold +8.5 ps                                 copy
4, shift at SS         hold +41.7 ps                                copy
5, func at SS          setup +48.5 ps, hold +19.6 ps                copy
6, func at FF          hold +4.8 ps                                 copy
macro clocks           every macro below a root gate                copy
=====================  ===========================================  =============

Each rerouting pass reached 0 markers. In pass 1 the router stood at 239
markers for iterations 0 to 2 and reached 0 in iteration 3.

Sign-off
--------

::

    SIGNOFF FAIL wenc (not signed off): 19 passed; failed: gatesim, equiv,
    rtl, routing, power, ir, slack, clocks, electrical

Most failures are rows of ``signoff/pending`` that no longer fail ("nothing
fails under the pending row: remove the row"): gatesim (23 of 23 items, every
run on both netlists), equiv (macros), rtl, routing (no marker), power (57.0
mW at the workload), ir (0.88% drop), setup in func at SS (+48.5 ps), hold in
func at FF (+4.8 ps), slew at FF and port buffers. Two misses are new or
remain:

- ``slack``, hold in shift: -40.8 ps at SS, -31.0 ps at TT, -28.6 ps at FF,
  120 to 138 endpoints, ``s_axil_wdata`` and the other AXI4-Lite inputs to
  the control registers. The flow's pass 3 read +8.5 ps for the same layout.
  Sign-off reads copies of the kit's SEQ views in which each clock gate's
  CLK-to-GCLK arc has no condition; the kit's own views carry
  ``when : "(ENA) + (!ENA * SE)"``, and with ``scan_en`` held at 1 in shift
  OpenSTA passes no edge through the gates. The flow's shift sessions left
  every gated register untimed, and ``at_mean_arrival`` measured a clk_core
  mean of 206.0 ps where sign-off measures 191.2 ps, so it chose another
  reference register. A session with sign-off's copies of the views
  reproduces sign-off's -28.58 ps; one with the kit's views, in either order
  of reading, gives +8.5 ps. Lesser suspects (order of the Liberty files,
  ``read_sdc`` against ``source``, the SPEF) were ruled out one session
  each.
- ``clocks``, slew at TT: 179.0 ps against 60 ps at 10 clock pins of engine
  registers. Both generator macros (25 fF clock pins) hang on one leaf,
  ``clknet_1_1__leaf_clk_engine_regs``, with twelve registers, 32.5 and
  56.5 um from the nearest of them. The own clock report shows the same leaf:
  its registers at 192.2 to 212.2 ps against a clk_core mean of 282.6 ps,
  skew at flops 107.1 ps against 80.

Own scripts: scan shift PASS (16 chains, 0 wrong bits); four-state PASS; cell
mix PASS (SLVT 2.3% of cells, 4.0% of area, utilization 51.7%); power ratio
PASS, 3.26% (15.921 mW sustained, 0.519 mW idle in standard cells, an estimate
on typical views with typical-only SRAM views); clock report FAIL on the skew
above (insertion 299.3 / 332.2 ps, skew 107.1 / 10.5 ps, macros 19.4 ps off
the flop mean, 4,030 hold cells, 7.1% of cell area). The views did not finish:
``make views`` found the ECO stage out of date after the fixes below and began
to rebuild it beside the next run, and was stopped.

Checks of the tree stage alone: ``signoff run --only gatesim,equiv,rtl`` on
the clock-tree database (nets renamed as at fill) passed all three, and
``rtl`` on the floorplan database (the synthesized netlist) passed in 89 s.
The macro-clock pass, run on run 09's final database, found and moved both
generator macros; on the fixed tree it found every macro below a root gate.

Fixes for the next run
----------------------

- ``flow/icg_views.tcl``: the ECO and view sessions read run-time copies of
  the SEQ views with the condition blank, as sign-off does.
- ``flow/eco_macro_clocks.tcl`` runs first in the ECO stage and gives a
  macro that shares its clock net a BUFx12f of its own beside its pin, then
  pads the registers of that leaf with four BUFx4f in series.

.. image:: 10-final-layout.png
