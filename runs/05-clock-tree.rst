Clock tree at placement estimates
=================================

The first tree was made from commit acbc27c and the final one from commit
5e57c84 (``make cts`` on the placement of run 03).

``make cts`` built the tree on the placed database of run 03 with
``flow/cts.tcl`` and repaired it in both modes with ``flow/cts_repair.tcl``;
``make clock-report`` then measured it with ``flow/clock_report.tcl``. All
figures use placement parasitics, so they are estimates until routing, and
everything that touches an SRAM rests on its typical-only view.

Structure
---------

The trunk is built by script: a BUFx16f at the ``clk`` pin drives a hub in
line with it, on M5 and M6 with a double-width, double-spacing rule. The hub
feeds three tap buffers (west, middle, east) for the shallow gates and the
always-on sinks, and drives the three deepest root gates (engine, parity,
read) directly so that they skip a stage. The generator macros' clock pins
are taken off the engine's gated net before the tree builder runs and hung
on the leaf net of their nearest engine register afterwards. The frame gates
clock only macros, so their branches are built by hand. Shallow branches are
padded with ``insert_buffer -load_pins`` to the deepest sink of each domain.

Figures
-------

The first tree put the hub at the mean height of the tap buffers, y = 101 um,
because the always-on sinks near the control unit pull the taps north, and
left every clock gate where the placer had put it, near the logic of its
enable. The engine's register gates sat about 30 um north of the registers
that they clock. The deepest branch (pin, root buffer, about 100 um of trunk
to the hub, the engine's root gate, two tree levels, a register gate, four
more levels to some 2,100 registers) landed at 356.2 ps::

    clock_report: clk_core insertion at flops           356.2 ps  limit  350.0 ps  FAIL

The fix moves every register gate to the centre of its registers and then
every root gate to the centre of its moved sinks, and puts the hub level with
the three deep gates that hang on it (y = 76.7 um). Moving the gates alone,
with the hub left at the taps' height, made it worse (359.5 ps at the tree
stage, func setup -2.4 ps), because the gates then sat further from the hub;
the two changes only help together.

=====================================  ==============  ===============
figure (slow corner)                   first tree      gates and hub
=====================================  ==============  ===============
deepest sink at the tree stage         351.6 ps        334.8 ps
``clk_core`` insertion at flops        324.8 to 356.2  308.0 to 344.7
``clk_core`` skew at flops             31.4 ps         36.8 ps
``clk_core`` insertion at macros       344.5 ps        334.4 ps
``clk_ctrl`` insertion at flops        352.1 to 360.1  355.4 to 363.4
``clk_ctrl`` skew at flops             8.0 ps          8.0 ps
hold cells, share of cell area         4,119, 7.1%     3,694, 6.4%
func setup WNS at SS after repair      +4.2 ps         +2.6 ps
func hold WNS at SS after repair       +15.2 ps        +15.5 ps
shift hold WNS at SS / FF              +42.3 / +15.5   +42.3 / +15.4
=====================================  ==============  ===============

The limits are 350 ps of insertion in ``clk_core``, 420 ps in ``clk_ctrl``,
80 ps of skew and 10% of cell area for hold buffers; every figure now passes
at placement estimates, with 5.3 ps of insertion margin that routing may
take.

The repair session loads both corners at once, and its fast-corner hold in
func (-78.0 ps) is not the real figure: with both corners loaded,
``clk_ctrl`` takes the slow corner's latency up to its divider, and the worst
paths (the divider into ``u_input_coder.step[6]``, scan inputs of control
registers) are exactly such paths between the clocks. A session with the fast
corner alone (FF views only, the func SDC, placement parasitics) passes those
paths but shows a real miss that the two-corner figure hid::

    worst slack min -30.6
    tns min -394.3
    u_parity_engine.generator[908]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  296.54  265.93  -30.61 (VIOLATED)
    u_parity_coder.snapshot[904]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  307.40  284.03  -23.37 (VIOLATED)
    u_control.gen_wdata[74]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  228.19  243.35   15.16 (MET)

The misses are scan-chain hops within ``clk_core`` at FF. One attempt was
tried and reverted: keeping the paths between the two clocks out of hold
repair in the two-corner session (a false path for hold in that session
only). Repair then ran to the end with fewer cells (3,275, 5.7% of cell
area), setup at SS rose to +49.5 ps and the session's own fast-corner hold
read +3.5 ps, but the fast-corner-alone session still read -33.8 ps on the
same scan-chain hops, and the paths between the clocks, no longer repaired,
fell to -39.2 ps there. The two sessions disagree by about 35 ps on hold
paths within ``clk_core``, and the cause is not yet found. Until it is, hold
must be judged one corner at a time, as the sign-off does, and the ECO stage
must mend what is left.

The repair script first mended the endpoints that hold repair left with a
delay cell each. That loop crashed OpenSTA twice (signal 11 in
``sta::Path::vertex`` from ``get_property`` on a path after repair), once in
its first round, so it was removed and the ECO stage mends what is real.

The latency targets of the specification (300 ps in ``clk_core``, 360 ps in
``clk_ctrl``) cannot be reached with this structure, so padding aims at the
deepest sink of each domain instead.
