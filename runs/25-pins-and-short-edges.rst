Run 25: one-track clock and reset pins, and the gaps at short edges
===================================================================

``make synth`` and then ``make eco`` ran at commit 2017f13 (the ``clk`` and
``rst_n`` pins 0.024 um wide on M5, where they were 0.048) in a development
checkout with an empty build folder on a new machine, 14:49 to 15:22 UTC. 15
cores, NUM_CORES 4 and 12 threads for detailed routing and the ECO passes.
The technology LEF was still the kit's.

=========================  ===========  =============================================
stage                      ended        result
=========================  ===========  =============================================
synthesis                  14:50
floorplan and scan         14:51        both pins 0.024 x 0.384 um, centred at
                                        110.604 and 114.924 um on the south edge
placement                  14:53
clock tree and repair      14:56
global route               15:01
detailed route             15:18        0 markers
ECO passes 1 to 6          15:21        every pass meets its checks and copies
final database and GDS     15:22
=========================  ===========  =============================================

The ECO passes read the same slack as run 24 at every corner (setup at SS
+28.3 ps, hold at FF +0.7 ps in func and in shift): the narrower pins did not
move the placement or the routes that timing sees.

``signoff run signoff/wenc_first_beat.toml --only drc --seed 22`` (commit
27f2ea5's configuration, with the own short-edge deck) ran on this GDS in 638
s. Its windows, 65 of the die's 322, hold the ``clk`` pin. The flow's deck
passed: no rule that sign-off judges has a marker (``M5.W.3`` included), and
32,570 markers lie in the 15 rules that stock blocks break. The own deck
failed four rules over the whole die::

    fail own/short_edges/M1.S.2: 5439 of 'M1.S.2: tip to side, one edge <= 36 nm and the other > 36 nm: 25 nm'
    fail own/short_edges/M1.S.4: 3229 of 'M1.S.4: tip to tip, both edges < 24 nm: 31 nm'
    fail own/short_edges/M1.S.5: 1590 of 'M1.S.5: tip to tip, one edge 24 to 36 nm and the other < 24 nm: 31 nm'
    fail own/short_edges/M3.S.2: 1648 of 'M3.S.2: tip to side, one edge <= 36 nm and the other > 36 nm: 25 nm'

The same deck run alone with KLayout counts 11,949 markers with each cell
variant's multiplicity (M1.S.4 3,272). Each marker was classed by the shapes
that touch its two edges (a script outside the repository, not kept):

========  ======  ===========  =================================================
rule      gaps    limit        where
========  ======  ===========  =================================================
M1.S.2    5,439   25 nm        18 nm (4,148), 19, 22, 23 (827) and 24 nm (451);
                               at V1 pads on cell pins
M1.S.4    3,272   31 nm        19, 22 (2,958) and 25 nm; at V1 pads on cell pins
M1.S.5    1,590   31 nm        20, 25 (1,084), 26 and 30 nm; at V1 pads on cell
                               pins
M3.S.2    1,648   25 nm        21 nm; the M3 pads of the supply grid's via
                               stacks (VIA23 and VIA34 arrays) against signal
                               wires
========  ======  ===========  =================================================

A V1 pad is 18 x 22 nm. Where it lands on a kit pin whose edges lie off the
router's grid, it overhangs the pin by 1 to 11 nm or splits one of its edges,
and the short edge that this leaves is under the manual's spacing from the
next shape. The kit's cells alone, streamed at the kit's 0.25 nm unit, have
no marker; the platform's gcd example, routed with the stock flow, has 121
(M1 113 at V1 pads, M3 8 at supply via pads).

``make drc-full`` as first written ran the whole flow deck over the whole
die; it was stopped after 55 minutes in the deck's GATE section. A second
form without the front-end sections ran over 35 minutes in the M1 rules and
a third over 12 minutes in V1's enclosure by M1 (both on run 26's GDS)
before they were stopped, as was a flat form in 25 um tiles whose M1 steps
took about 100 s each; the target now runs the M2 to M9 and V2 to V9
sections (runs/27).
