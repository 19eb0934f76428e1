Run 20: first layout of release 1.3, rtl fails on a recoded state machine
=========================================================================

``make eco`` ran in a fresh clone of commit 2c79ac7 with an empty build
folder under ``/var/cache``, 04:55 to 06:37 UTC (102 min). The checkout was
then moved to commit 2d5d643, which adds the bench patch and scripts but
changes no input of a layout stage (every content stamp from synthesis to the
ECO stage was unchanged), and ``make signoff SIGNOFF_ARGS=--record`` reused
the layout and ran the sign-off and the project's scripts, 06:38 to 07:23.
The sources were release 1.0's ``rtl/`` with the header CRC patch and the
first-beat patch of commit 2c79ac7 (``start`` without ``enable``, input gate
woken by any held beat).

=========================  ===========  =============================================
stage                      ended        result
=========================  ===========  =============================================
synthesis                  04:58        38,680 cells
placement                  05:05
clock tree and repair      05:12        func 2,895 hold cells, shift 137 (clock-gate
                                        views as sign-off's)
global route               05:23        setup at SS -0.7 ps after repair (estimate)
detailed route             06:01        37.0 min, 0 markers
ECO passes and final       06:37        pass 2 (FF, func): 3 hold cells, 6 nets,
                                        one reroute of 25.6 min; other passes copy
sign-off and scripts       07:23        ``SIGNOFF FAIL``: rtl 3 of 6; every own script
                                        exit 0
=========================  ===========  =============================================

Verdict, from ``build/wenc/logs/signoff.log``::

    FAIL  rtl          3 of 6 items passed, 1154 s
            fail outputs: 1 of 110 outputs differ from the RTL: s_axil_wready
            fail registers: 357 of 4564 registers' next states differ from the RTL: u_control.gen_addr[0], ...
            fail macros: 32 of 1250 macro inputs differ from the RTL: u_interleaver.memories[9].memory.macro/wd_in[8], ...
            note: 5 registers of the RTL have no partner: parity_word[25], parity_word[8], s_axil_wready, u_interleaver.parity_write_data[25], u_interleaver.parity_write_data[8]
            note: 3 registers of the final netlist have no partner: u_control.state[3], u_control.state[4], u_control.state[5]
    SIGNOFF FAIL wenc_first_beat (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that ``--record`` wrote in that checkout were not kept, since the
layout was replaced; run 21's are in ``runs/signoff.csv``. Every other check
passed: equiv 6 of 6 against the resynthesized netlist,
gatesim 24 of 24 (the stop run included), bench, coverage 100% of lines and
99.16% of branches, mutants 30 of 30 and 17 of 20 in control (93, 95 and 107
survive, as before), timing, clocks, routing, DRC and LVS.

Cause
-----

Yosys extracts ``u_control.state`` (six states, three bits) and recodes it
one-hot both in synthesis and when signoff reads the RTL. The check pairs the
netlist's registers with the RTL's by name and finds merged and recoded ones.
Here it paired neither the state bits nor the registers merged with them
(``s_axil_wready`` with ``s_axil_awready``), and every control register whose
next state reads the state could not be compared. The same check, run on
synthesized netlists only (``--only rtl`` with the floorplan database as
``files.odb``), gave:

==============================================  ==========
RTL and its own synthesized netlist             rtl
==============================================  ==========
release 1.0 (commit 397cbc1)                    6 of 6
release 1.0 with the header CRC patch           6 of 6
release 1.0 with the first-beat patch           6 of 6
both patches (this run's RTL)                   3 of 6
both patches, ``fsm_encoding = "none"`` on      6 of 6
``u_control.state``
==============================================  ==========

``u_control`` is the same RTL in all five. Keeping the encoding removes
every failed point, so the recoding is the cause; why the pairing failed only
with both patches was not traced. This was read from the check's items, its
Yosys log of the RTL (one-hot, six bits) and the experiments above; the check
itself was not taken apart.

Fix: commit 7969a12 keeps the state register binary
(``(* fsm_encoding = "none" *)``, in ``eco/first_beat/rtl.patch``). The
function is unchanged. A new layout is needed, since the netlist changes:
run 21.

Figures of this layout (signoff, for comparison with run 21)
-------------------------------------------------------------

===================================  =====================================
figure                               run 20
===================================  =====================================
setup at SS, TT, FF (func)           +31.1, +175.3, +237.3 ps
hold at SS, TT, FF (func)            +27.5, +18.3, +6.8 ps
hold at FF in shift                  +6.8 ps (the func path, inside)
cells, area, utilization             41,190, 5,689.5 um2, 51.5%
hold cells                           3,063, 311.0 um2, 5.5% (2,882 tree func,
                                     137 tree shift, 41 global route, 3 ECO)
power at the workload (estimate)     57.27 mW, idle 3.27%
clk_core insertion, skew at SS       301.6, 52.4 ps
clk_ctrl insertion, skew at SS       343.8, 14.7 ps
clock-pin slew at TT                 45.1 ps
wire, vias                           290,850 um, 372,388
``final.def``, ``final.v`` md5       a3b40452c931dcbb5b489c9b73a51187,
                                     e1b6492526e5c70af4c5f2c01abdad54
===================================  =====================================

The tree's shift repair, now with the clock-gate views that sign-off uses,
added 137 hold cells where release 1.0's added 14, and the routed shift pass
had nothing left to mend: hold at the ports at FF in shift is +11.9 ps at
the worst (``scan_in[7]``), and the AXI4-Lite inputs keep +16.7 ps, where
release 1.0 had +4.9 ps.
