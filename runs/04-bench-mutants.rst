Mutants and coverage of the testbench
=====================================

The first run was made from commit 00f78c1, the second from commit f68a1d6
and the third from commit 8def833 with the testbench changes of the last
section.

``signoff run signoff/wenc.toml --only lock,design,bench,coverage,mutants``
passed on the first full RTL, with five survivors. Two were answered with
better tests and three remain.

============  =======================================  =====================
figure        first run                                after the new checks
============  =======================================  =====================
bench         11 of 11 runs, 10.0 s                    11 of 11 runs, 10.9 s
lines         100%                                     100% (470 of 470)
branches      99.16%                                   99.16% (236 of 238)
mutants, all  survivor 6                               30 of 30 caught
control       survivors 93, 95, 104, 107               17 of 20 caught
============  =======================================  =====================

The tool's lines for the survivors of the first run::

    survivor 6 (all): rtl/wenc_event_hold.sv:21: u_event_hold.pending[2] stuck at 0
    survivor 93 (control): rtl/wenc_interleaver.sv:272: u_interleaver.read_issue inverted ... load_short
    survivor 95 (control): rtl/wenc_parity_engine.sv:253: u_parity_engine.snap_high stuck at 1 ... wake
    survivor 104 (control): rtl/wenc_control.sv:274: 's_axil_wstrb == 4'hF' stuck at 1 ... staging
    survivor 107 (control): rtl/wenc_interleaver.sv:342: parity_write_valid stuck at 1 ... wake_frame_a

Caught by new checks
--------------------

* 104: a ``GEN_DATA`` write with a partial strobe gets ``SLVERR`` but, with the
  mutant, still changes the staging row. The ``generator`` run now rewrites a
  row with a partial-strobe write of inverted data on each of words 0 to 6,
  then commits the row and reads it back. Yosys builds one comparison per
  word, and the drawn one was word 5's, so every word is exercised.
* 6: the ``SET_START`` pending bit. In normal running the event is seen at two
  successive edges, so losing the pending bit changes nothing. It matters
  only when the event comes in the cycle before a core reset and no
  ``clk_ctrl`` edge follows before the divider stops. The ``core_reset`` run
  now takes a set's first beat in that cycle, on both phases, and expects
  ``SET_START`` after the release.

Both checks were seen to fail with the mutant built by hand and to pass
without it.

Still surviving
---------------

* 93 keeps ``load_short`` of the read gearbox loading in the wrong cycles.
  Read issues are never back to back, and when the read clock is stopped the
  held value is that of word 0, so the outputs agree in every run. A reset
  pulse of one cycle at read word 210 exposes it, but the specification
  requires ``rst_n`` low for at least four cycles, so no test is added.
* 95 and 107 keep the engine's and frame A's clock gates open longer. Every
  output stays equal in every cycle (checked in a scratch twin simulation of
  the original and the mutant side by side); only power changes. The idle
  power check of the project is the measure for them.

Root clock gates at rest
------------------------

Survivors 95 and 107 hold a root clock gate open while its unit has no work,
and no port shows it. The check must therefore watch the gated clocks, but
the sign-off bench may only use the design's ports. A reference to
``dut.u_clocking`` in ``tb/wenc_tb.sv`` fails the design check::

    FAIL  design       13 of 14 items passed, 8 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/wenc_tb.sv:560 dut.u_clocking

The check is therefore a wrapper around the bench, ``tests/idle_gates_tb.sv``,
which ``tests/idle_gates.sh`` builds with Verilator on the RTL and runs on the
``idle`` test. The ``idle`` run now pauses twice with every port still and
the encoder enabled, for the 4,000 cycles of the power window after frame 0
and for 1,000 cycles after frame 1. Each pause starts 64 cycles after
``STATUS`` reads ``BUSY``, ``FRAMES_PENDING`` and both frame states as zero.
No row of the clock gating table in the specification (section Clock
gating) then holds, and the integration guide (section Power) allows only the
trunk, the control unit, the input register and the clocking unit to toggle.
The wrapper counts the rising edges of the seven gated clocks of
``u_clocking`` in each pause and fails the run on any edge. The writers point
at frame B during the first pause and at frame A during the second, and
mutant 107 opens frame A's gate only in the second. Before the first pause
every gate must have given an edge, which the core reset ensures, so a probe
on a dead net cannot pass.

Each mutant was built by hand in a scratch copy of ``rtl/``. Mutant 95::

    12891.9 ns  idle gates: gate engine gave an edge at cycle 14182, 0 cycles into window 1
    16527.2 ns  idle gates: window 1 closes after 4000 cycles, edges: input 0 engine 4000 parity 0 write 0 read 0 frame_a 0 frame_b 0
    ERROR: idle gates: root gates open in idle window 1: engine (cycle 18182, 16527.165 ns)
    idle_gates: FAIL: the idle run failed

Mutant 107::

    24083.5 ns  idle gates: gate frame_a gave an edge at cycle 26494, 0 cycles into window 2
    24991.8 ns  idle gates: window 2 closes after 1000 cycles, edges: input 0 engine 0 parity 0 write 0 read 0 frame_a 1000 frame_b 0
    ERROR: idle gates: root gates open in idle window 2: frame_a (cycle 27494, 24991.773 ns)
    idle_gates: FAIL: the idle run failed

The RTL as committed::

    16527.2 ns  idle gates: window 1 closes after 4000 cycles, edges: input 0 engine 0 parity 0 write 0 read 0 frame_a 0 frame_b 0
    24991.8 ns  idle gates: window 2 closes after 1000 cycles, edges: input 0 engine 0 parity 0 write 0 read 0 frame_a 0 frame_b 0
    idle_gates: PASS

The script takes about 55 s, of which 50 s is the Verilator build at -O0.
In the sign-off run the mutants check ended at 316 s, against 311 s in the
previous run on the same machine, and the figures are unchanged. The power
window stays at 12,891.2 to 16,527.2 ns.

======================  =====================  =====================
figure                  before                 after
======================  =====================  =====================
bench                   11 of 11 runs, 6.5 s   11 of 11 runs, 6.0 s
lines                   100% (470 of 470)      100% (470 of 470)
branches                99.16% (236 of 238)    99.16% (236 of 238)
mutants, all            30 of 30 caught        30 of 30 caught
control                 17 of 20 caught        17 of 20 caught
idle gate check         none                   catches 95 and 107
======================  =====================  =====================

Remaining survivors
~~~~~~~~~~~~~~~~~~~

* 95 and 107 are caught by ``tests/idle_gates.sh``, but the mutation check runs
  only the bench of ``design.json``, so it still lists them as survivors.
* 93 updates ``load_short`` in every read clock cycle without an issue. The
  read clock runs through a whole frame, and words 243 and 0 both give 0
  across a frame end, so the value matches at every issue. It differs only
  when ``rst_n`` is sampled low at exactly one edge while the read side waits
  between issues at read word 210. The next frame then loads its word 0 as
  the short word, and beat 3 of that frame differs. A second reset edge loads
  ``load_short`` from read word 0, so pulses of two and four cycles leave the
  output correct (checked in a scratch run of both lengths). The
  specification (section Resets) requires ``rst_n`` low for at least four
  cycles, so no test is added.

Not checked
~~~~~~~~~~~

The gate check runs on the RTL only. The netlists are flat, with escaped
names such as ``\u_clocking.u_gate_engine.u_gate``, so the wrapper's names do
not resolve there, and gatesim runs only the sign-off bench.
The check uses the project's clock gate model in ``sim/wenc_cells.sv``. Pauses
with ``ENABLE`` clear and after a core reset are not covered.

``make idle-gates`` runs the check in CI and in ``make signoff``, and then
runs it once more on a copy of ``rtl/`` in which the engine gate's wake
term is held at 1 (mutant 95), which must fail with the engine named. It
did on its first run, in 92 s for both builds.
