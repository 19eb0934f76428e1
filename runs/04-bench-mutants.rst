Mutants and coverage of the testbench
=====================================

The first run was made from commit 00f78c1 and the second from commit
f68a1d6.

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
