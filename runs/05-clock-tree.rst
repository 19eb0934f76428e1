Clock tree at placement estimates
=================================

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

::

    clock_report: clk_core insertion at flops           356.2 ps  limit  350.0 ps  FAIL
    clock_report: clk_core skew at flops                 31.4 ps  limit   80.0 ps  PASS
    clock_report: clk_core insertion at macros          344.5 ps  limit  350.0 ps  PASS
    clock_report: clk_core macros off the flop mean       5.9 ps  limit   80.0 ps  PASS
    clock_report: clk_ctrl insertion at flops           360.1 ps  limit  420.0 ps  PASS
    clock_report: clk_ctrl skew at flops                  8.0 ps  limit   80.0 ps  PASS
    clock_report: hold-buffer share of cell area          7.1 %   limit   10.0 %  PASS

=========================  ==============  ==============  ==============
timing after repair        setup WNS, SS   hold WNS, SS    hold WNS, FF
=========================  ==============  ==============  ==============
func                       +4.2 ps         +15.2 ps        -66.8 ps
shift                      +4,059.6 ps     +42.3 ps        +15.5 ps
=========================  ==============  ==============  ==============

These come from the repair session, which loads both corners at once. Its
fast-corner hold figure in func is not trusted: with both corners loaded,
``clk_ctrl`` takes the slow corner's latency up to its divider, and the two
worst paths (the divider into ``u_input_coder.step[6]`` and a scan input of
a control register) are exactly such paths between the clocks. A session of
the fast corner alone passed them on an earlier netlist of the same RTL; the
whole sign-off, which times one corner at a time, has not run yet.

Hold repair added 4,119 cells (the kit's HB delay cells are freed for it,
since they give more delay per area than BUFx2), 7.1% of the standard-cell
area.

Diagnosis of the insertion delay
--------------------------------

The deepest branch is the engine: pin, root buffer, about 100 um of trunk to
the hub (about 90 ps), the engine's root gate, two levels of tree, a
register gate from synthesis, and four more levels to some 2,100 registers.
It lands at 356.2 ps against 350 ps. The latency targets of the
specification (300 ps in ``clk_core``, 360 ps in ``clk_ctrl``) cannot be
reached with this structure, so padding aims at the deepest sink of each
domain instead.

One fix was tried and reverted: moving every clock gate to the centre of its
sinks before the tree is built (the engine's register gates sit about 30 um
north of their registers, near their enable logic). The deepest sink moved
from 351.6 ps to 359.5 ps at the tree stage and func setup fell to -2.4 ps,
because the gates then sat further from the hub.

The next fixes are a shorter trunk (the hub sits at y = 101 um, pulled north
by the always-on sinks near the control unit, while the engine is centred at
y = 69 um) and fewer levels on the 512-register branches of the
accumulator, which are now driven by one ICGx1 each.
