Run 21: release 1.3 with the binary state encoding, stopped in the ECO stage
============================================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
7969a12 with an empty build folder under ``/var/cache`` from 07:27 UTC. The
sources differ from run 20's by ``fsm_encoding = "none"`` on
``u_control.state`` (``eco/first_beat/rtl.patch``).

=========================  ===========  =============================================
stage                      ended        result
=========================  ===========  =============================================
synthesis                  07:30
placement                  07:36        
clock tree and repair      07:43        hold cells: shift pass 96 (137 in run 20)
global route               07:52        setup at SS -2.8 ps after repair (estimate)
detailed route             08:18        25.9 min, 0 markers; setup at SS +33.2 ps
fill                       08:19
ECO pass 1 (SS, func)                   meets its checks (setup +36.0 ps), copies
ECO pass 2 (FF, func)      08:42        hold -0.3 ps, three hold buffers placed;
                                        detailed routing stops with DRT-1231
=========================  ===========  =============================================

The router's message, from ``build/wenc/logs/7_eco_2.log``::

    [ERROR DRT-1231] Pin u_interleaver.info_write_data\[18\]$_DFFE_PP_/D does not have access point

The pin belongs to a flop that no change touched. Commit 6db7f4c made each
pass destroy the wires of the signal nets of every cell within 3 um of a
placed cell, so that they were routed again with the changed nets. The
checkout was moved to it and the same command, 09:17 to 09:47, reused
synthesis to fill by their content stamps and redid the ECO stage: pass 2
rerouted 210 nets and stopped again with the same message on the same pin.
The pin's access is therefore not blocked by wires, and commit f93b5db
reverts the change. The placement of the new buffers beside the flop, or
the flop's own pin shapes against the legalized neighbour, were not looked
at.

In run 20 the same pass placed three hold buffers and routed clean, so the
stop depends on where this netlist's buffers land. Release 1.3 has no
signed-off layout at the end of this run; ``signoff/pending`` lists the
``rtl`` miss of run 20 and the missing layout. The sign-off and the project's
scripts were not run on this build.

What the next start needs: the cause of the missing access point (for
example, padding around the placed cells at legalization, or the pin access
of ``DFFHQNx1`` beside an ``HB4xp67``), then ``make signoff`` from the fill
database of this build, which is unchanged.
