Run 19: release 1.2, hold-cell recovery on release 1.1's routed database
========================================================================

This run built release 1.2 in the development build folder from release
1.1's final database (``final.def`` md5 e050904f16af81fb97d61cc6b8411de4,
the database of run 18) and signed it off. It is not the clean-checkout
release run that builds and signs off releases 1.0, 1.1 and 1.2 in one
``make signoff``: that run has not been made. The stages ran as the
commands of ``eco/hold_recovery/recovery.mk`` typed out, not through make,
because the development folder's stamps of releases 1.0 and 1.1 had been
written by another checkout. Pass 6 ran with ``ECO_HOLD_TARGET=11`` and
passes 1 to 5 with 12; the committed setting is 11. No pass's decision rests
on the difference: passes 1 and 5 repaired on setup (8.3 and -90.7 ps), passes
2 and 3 on hold of 6.7 and 6.2 ps, pass 4 met 28.7 ps, and pass 6, with 11.8
ps, copied its input, which it does with 11 (with 12 it had begun a repair
that was stopped).

=========================  ===========  ==============================================
stage                      ended        result
=========================  ===========  ==============================================
baseline                   17:15        every hold cell timed in func and shift at SS,
                                        TT and FF, six sessions side by side
choice                     17:34        two check rounds; 200 cells to remove and
                                        2,526 to resize (2,123 to ``HB1xp67``, 226
                                        to ``HB2xp67``, 177 to ``HB3xp67``), 72
                                        changes undone by the checks
recover                    18:10        5,199 nets routed incrementally to
                                        convergence in 34.7 min, 0 routing marks
ECO pass 1, SS func        18:23        setup 8.3 -> 20.9 ps with 7 threshold-voltage
                                        swaps, no reroute
ECO pass 2, FF func        18:51        hold 6.7 -> 11.8 ps, 92 hold cells, 183 nets
ECO pass 3, FF shift       19:17        hold 6.2 -> 12.1 ps, 4 hold cells, 8 nets
ECO pass 4, SS shift       19:18        hold 28.7 ps, unchanged copy
ECO pass 5, SS func        19:48        setup -90.7 -> 20.4 ps, 13 swaps and one
                                        resized cell, 37 nets
ECO pass 6, FF func        19:55        hold 11.8 ps, unchanged copy; final database
scripts                    20:30        see below
sign-off, ``--record``     20:52        see below
=========================  ===========  ==============================================

Release 1.2's ``final.def`` has md5 d5ca6c08af1d100440617ab4b9aa585e and its
``final.v`` md5 1dd6349bbe6c26c23b6a9cc28db0cbbe.

Release 1.0's ECO stage with the changed ``flow/eco.tcl``, whose margins
and targets now come from the environment, ran again from release 1.0's
``6_finish.odb`` of the same build folder in a folder of its own, with the
variables unset (21:48): ``final.def`` md5 b92b79df0f1904c85d9cfa7540436215
and ``final.v`` md5 9e20cc40dbced08780759605a2fea56f, run 18's. Release 1.1's
stage was not run again.

Cause
-----

Timed on release 1.1's routed parasitics, one corner and one mode a session
(``build/hold_recovery/baseline/``, the same worst slacks as run 18's
sign-off):

- Worst setup at SS in func, +6.97 ps: ``s_axil_araddr[10]`` to
  ``u_control.s_axil_rdata[1]``, through ``hold9228`` (on the port's net,
  release 1.0's ECO pass 3, shift at FF, 80.9 ps at SS), ``hold6278`` and
  ``hold6279`` (the tree, func) and ``hold9203`` (global route). Through
  ``hold9228`` hold keeps 74.4 ps at FF in shift and 120.6 ps in func. The
  next path, +7.44 ps, is the header CRC's and has no hold cell.
- Worst hold at FF: func +6.99 ps (``u_input_coder.step[3]`` to the scan
  input of ``u_parity_engine.generator[219]``), shift +5.10 ps
  (``s_axil_wstrb[1]`` to ``u_control.gen_addr[9]/D``); neither path has a
  hold cell on it.
- Of the 2,986 hold cells, 2,911 came from the tree's func repair (placement
  estimates, 15 ps margin, both corners in one session), 14 from its shift
  repair, 40 from global route and 21 from release 1.0's pass 3. 2,843 keep
  30 ps or more of hold slack at FF in func through their output (median
  54.0 ps), against about 40 ps of ``HB4xp67`` delay.
- The conflict between func setup and shift hold showed again in this run:
  pass 3 (shift at FF) put ``hold9378`` and ``hold9379`` on
  ``s_axil_awaddr[10]``'s path to ``u_control.irq_status[2]``, whose func
  setup at SS then stood at -90.7 ps until pass 5.

The choice kept ``hold9228``: with it removed, ``s_axil_rresp[0]`` and
``[1]`` fell to 10.05 and 10.35 ps in shift at FF, under the 12 ps kept, and
the check put it back. Its delay was not moved onto the ``rresp`` branch.

Trial
-----

The trial removes ``hold6481``, the cell with the least slack left at FF
after its removal, and runs the checks at FF::

    choose: round 1 fast func: 21 endpoints under 12.0 ps, 1 with removed cells, worst hold -47.12 ps, 0 cells put back
    hold-recovery-trial: u_parity_engine.acc_high[126]$_DFFE_PP_/SI at -47.12 ps with hold6481 removed

Sign-off
--------

The ``--record`` run, 20:30 to 20:52, ``-j 8``::

    SIGNOFF PASS wenc_hold_recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every goal passed (9 of 9): setup +20.4 ps (at least 15), hold +11.8 ps (at
least 10), cell area 5,551.0 um2 (at most 5,560), power 57.01 mW (at most
57.08), cells added 96, removed 200, nets rerouted 4,349, and the
configuration's included goals. Coverage 100% of lines and 99.16% of
branches and mutants 30 of 30 and 17 of 20, as in release 1.1.

The first sign-off run of the same database (20:00 to 20:19) failed only
``record``, since ``runs/signoff.csv`` had no row for the new configuration;
the run above is the ``--record`` run that writes it.

``frozen`` against release 1.1's final database: ports, pins, pin order,
outline, clock tree, logic and placement kept; 96 cells added, 200 removed
(listed under ``except``), 2,546 resized (the 2,526 smaller hold buffers and
20 threshold-voltage swaps), 0 moved, 4,349 nets rerouted. The goals bound
these at 200, 400 and 9,000.

Project scripts (logs in ``build/hold_recovery/logs/``)
-------------------------------------------------------

- except: the 200 removed cells are the ``except`` list; a copy without
  ``hold6209`` fails, as it must.
- trial: as above.
- scan-shift: every chain shifts, 0 wrong bits.
- cell-mix: SLVT 2.5% (limit 25%), utilization 51.0%.
- power-ratio: 15.918 mW sustained, 0.522 mW idle, 3.28% (limit 15%), an
  estimate on typical Liberty and the typical-only SRAM views.
- fourstate, idle-gates, final-spef, views: pass.
- clock report: **fails**. 2,882 hold cells, 191.2 um2, 3.4% of cell area,
  against the recovery's goal of 3.0% (release 1.1: 303.4 um2, 5.4%). Every
  clock figure is within its limit and within release 1.1's plus 2 ps:
  clk_core insertion 297.4 ps (297.4), skew 52.6 ps (52.5), macros 7.9 ps off
  the flop mean (8.1); clk_ctrl insertion 337.5 ps (337.8), skew 10.8 ps
  (11.3); clock-pin slew at TT 52.1 ps (51.3) and 15.6 ps (15.5).

What limits the hold-cell share: 2,123 cells already have the smallest hold
buffer, so only removal saves more, and it needs the cell's whole delay
(about 20 ps at FF for ``HB1xp67`` by the kit's Liberty) above 12 ps plus a 2 ps guard on every
path through it. 188 cells had no slack for any change and 72 changes were
undone by the checks; the ECO passes added 96 cells for endpoints that were
under 12 ps before the recovery. Reaching 3.0% needs about 25 um2 less, some
430 ``HB1xp67`` cells. This is one attempt; two further ones (a smaller guard against the routed check, and moving the delay of
shared stretches such as ``hold9228`` onto the branches that need it) were
not made.

Views
-----

The LEF and the model SDCs are unchanged. The Liberty views' input arcs
moved: hold constraints on ``s_axis_*`` inputs rose by up to 97.6 ps at SS
and 46.0 ps at FF (the hold cells on those port nets were resized), and
setup constraints on AXI4-Lite inputs fell by up to 214.4 ps at SS
(``s_axil_rready``) and 96.0 ps at FF. Clock-to-output arcs moved by at most
5.6 ps. The SDC views' port delays now refer to
``u_parity_engine.acc_low[112]`` (release 1.1: ``acc_low[231]``).

Releases 1.0, 1.1 and 1.2
-------------------------

Releases 1.0 and 1.1 from run 18's sign-off, release 1.2 from this run's.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
   * - standard cells
     - 40,972
     - 41,041
     - 40,937
   * - hold cells, area, share
     - 2,986, 303.4 um2, 5.4%
     - 2,986, 303.4 um2, 5.4%
     - 2,882, 191.2 um2, 3.4%
   * - cell area (um2)
     - 5,654.5
     - 5,663.3
     - 5,551.0
   * - setup func SS (ps)
     - +6.6
     - +7.0
     - +20.4
   * - hold func SS (ps)
     - +22.0
     - +23.4
     - +28.2
   * - setup func TT (ps)
     - +161.9
     - +164.2
     - +197.1
   * - hold func TT (ps)
     - +14.5
     - +15.6
     - +21.5
   * - setup func FF (ps)
     - +233.2
     - +233.8
     - +250.4
   * - hold func FF (ps)
     - +6.1
     - +7.0
     - +11.8
   * - setup shift SS (ps)
     - +4104.5
     - +4105.0
     - +4120.3
   * - hold shift SS (ps)
     - +22.0
     - +23.4
     - +28.2
   * - setup shift TT (ps)
     - +4382.4
     - +4382.8
     - +4393.6
   * - hold shift TT (ps)
     - +14.5
     - +15.6
     - +21.5
   * - setup shift FF (ps)
     - +4525.4
     - +4525.8
     - +4538.9
   * - hold shift FF (ps)
     - +4.9
     - +5.1
     - +12.1
   * - power at the workload (mW)
     - 57.08
     - 57.08
     - 57.01
   * - power idle, estimate
     - 2.84 mW (cells 0.521 mW, 3.26%)
     - 2.84 mW (cells 0.522 mW, 3.26%)
     - 2.84 mW (cells 0.522 mW, 3.28%)
   * - clk_core insertion at flops SS (ps)
     - 297.9
     - 297.4
     - 297.4
   * - clk_core skew at flops SS (ps)
     - 53.4
     - 52.5
     - 52.6
   * - clk_core clock-pin slew TT (ps)
     - 51.3
     - 51.3
     - 52.1
   * - clk_ctrl insertion at flops SS (ps)
     - 337.9
     - 337.8
     - 337.5
   * - clk_ctrl skew at flops SS (ps)
     - 11.3
     - 11.3
     - 10.8
   * - clk_ctrl clock-pin slew TT (ps)
     - 15.5
     - 15.5
     - 15.6
   * - wire (um)
     - 289,339
     - 289,650
     - 289,450
   * - vias
     - 370,540
     - 371,491
     - 371,489
   * - IR drop
     - 0.76%
     - 0.76%
     - 0.76%

Hold cells and clock figures are the project's clock report on extracted
parasitics (slew at TT, the rest at SS); idle power is the power-ratio
script's total at idle with the standard cells' share, an estimate;
work-load power and IR drop are signoff's, estimates on the typical-only
SRAM views.

Picture: ``runs/19-final-layout.png``.
