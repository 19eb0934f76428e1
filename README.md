# Manaslu-WENC

Manaslu-WENC is the write encoder of an enterprise tape drive controller. It
takes user data on a 64-bit AXI4-Stream, run-length codes it at rate 32/33,
computes the parity of a systematic QC-LDPC code of 8,192 bits (28
information and 4 parity block columns of 256 x 256 circulants), codes the
parity at rate 16/17, and interleaves frames of eight codewords over the 32
tracks of the write head. It is one flat block, `wenc`, in ASAP7 at 1.1 GHz,
with 18 SRAM macros and 38,515 standard cells at synthesis (release 1.3).

![Final layout of release 1.3, run 27](runs/27-final-layout.png)

## Release 1.3

Release 1.3 applies `ENABLE` in one place, where `s_axis` takes the first
beat of a codeword. A first beat that was taken is completed with its
codeword even if `ENABLE` falls before the input coder starts it, for example
while the beat waits behind a short codeword's zero fill, or when the write
that clears `ENABLE` has its handshake at the edge that takes the beat
(specification, `ENABLE`; design review E1). Release 1.2 and the earlier
releases strand such a beat: `s_axis_tready` stays low, `STATUS` reads 0x0E
and the frame that the codeword completes is never sent. The specification
and the interface describe release 1.3.

Release 1.3 is a new layout from the sources, not an ECO. The committed
`rtl/`, `model/`, `tb/` and `tests/` stay those of release 1.0. Make applies
the patches of `eco/header_crc/` and then those of `eco/first_beat/` to a copy
of the sources in `build/wenc/src/` (`eco/first_beat/apply.sh`), and the flow
synthesizes that copy and builds the block into `build/wenc/` with release
1.0's floorplan and stages. The clock tree's timing repair now reads the
clock-gate views that sign-off agrees with (`flow/icg_views.tcl`), so its
shift pass times the registers behind the clock gates too (design review
E2), and the control state machine keeps its binary encoding (design review
E3). `signoff/wenc_first_beat.toml` signs release 1.3 off with the locked
limits; `make signoff` now builds and signs off release 1.3 only.

The change is tested by one bench run, `+test=stop`, in three parts
(`eco/first_beat/tb.patch`): the last codeword's first beat taken behind a
one-beat `SHORT` codeword's zero fill and `CTRL` = 0 written while it waits;
the same with a control reset; and the `CTRL` write that clears `ENABLE` swept
from seven cycles before to four cycles after a first beat's handshake. Each
taken first beat must complete its codeword, with the frame equal to the
model's, and each refused one must stay refused. `make sees-change` runs each
part on release 1.2's input coder, where each hangs with `STATUS` 0x0E while
the other 11 runs pass. At K = 16 the three parts also fail on release 1.2's
RTL and pass on release 1.3's (runs/21). `make idle-gates` now also fails on
a copy whose input gate is held awake, the gate whose wake term changed.

Two flow changes came with release 1.3's layouts. An ECO pass whose
incremental detailed route stops with DRT-1231 on a pin that it did not
touch runs again in a new session that reroutes that pin's net too (`make
eco`, up to four attempts; design review E4, runs/22). The scan stage keeps
the clock divider's flop off the chain ends and buffers every `scan_in`
port (design review E5).

Run 24's sign-off did not show two kinds of layout fault. The `clk` and
`rst_n` pins were drawn 0.048 um wide on M5, an even multiple of the layer's
minimum width, which the ASAP7 Design Rule Manual forbids (Table 3.14.1,
W.3); sign-off runs the flow's deck on a sample of a large die's windows,
and run 24's sample missed them. Both pins are now one track wide (design
review E6, run 25). The flow's deck also drops every M1 to M3 tip-to-side
and tip-to-tip marker (Table 3.12.1, S.2 to S.5), and the kit's technology
LEF gives the router no such rule on M1 and a weaker one on M2 and M3: run
25's layout had 11,949 of those gaps. An own deck,
`signoff/rules/short_edges.drc`, now measures them and sign-off runs it
(`decks.own`). The flow routes with a technology LEF that adds the manual's
end-of-line spacing on M1 to M3 (`flow/tech_lef.py`, run 26: 3,648 gaps
left, all at V1 pads on cell pins) and lands V1 only inside a cell pin's M1
shape (run 27: 20 left; design review E7). The 20 stand in
`signoff/pending`.

Run 27 built that flow (commit 6bb8d3b) and ran `make signoff` at commit
bb420a5: `SIGNOFF OPEN wenc_first_beat (not signed off): 27 passed; open:
drc` (runs/27-via-in-pin.rst). Every check but `drc` passed, and `drc`
failed only its pending row: 20 M1 gaps of 18 and 19 nm where 25 nm is the
rule. Release 1.3 is therefore not signed off on this layout. Run 24 (commit
cd73284, the kit's LEF and the wide pins) was `SIGNOFF PASS`, but its pins
break M5.W.3, and run 25, the same flow with the narrower pins, has 11,949
gaps at short edges, so run 24 is not a layout to hand off. Run 27 ran in a
development checkout whose build folder was a copy of run 26's (itself
seeded with run 25's synthesis), and make redid detailed routing onward. Run
28, one `make signoff` in a fresh clone of c107aab with an empty build
folder (1 h 1 min, exit 0), gave the same verdict, figures and `final.def`
and `final.v` (runs/28-clean-checkout.rst). `final.def` md5
3d7e30cf5d4d5cba74ffaaafc59cec73, `final.v` md5
a616af4258ae83c11126327024f50992.

| figure (signoff) | release 1.3, run 27 | run 26 | run 24 | release 1.2 (run 19) |
|---|---|---|---|---|
| setup at SS, TT, FF (func) | +20.8, +166.0, +226.9 ps | +21.3, +164.6, +227.6 ps | +28.3, +166.0, +229.6 ps | +20.4, +197.1, +250.4 ps |
| hold at SS, TT, FF (func) | +29.0, +17.1, +8.5 ps | +27.1, +15.4, +5.8 ps | +14.5, +8.1, +0.7 ps | +28.2, +21.5, +11.8 ps |
| hold at FF in shift | +8.6 ps | +7.2 ps | +0.7 ps | +12.1 ps |
| standard-cell area, utilization | 5,669.4 um2, 51.4% | 5,669.3 um2, 51.4% | 5,669.3 um2, 51.4% | 5,551.0 um2 |
| power at the workload (estimate) | 57.32 mW | 57.30 mW | 57.32 mW | 57.01 mW |
| IR drop, VDD and VSS (estimate) | 0.89%, 1.05% | 0.88%, 1.04% | 0.88%, 1.04% | |
| port skew at SS, clk_core and clk_ctrl | 29.4, 8.9 ps | 30.2, 8.5 ps | 27.2, 8.7 ps | |
| wire | 287,552 um | 287,015 um | 289,415 um | 289,450 um |
| M1 to M3 gaps at short edges (own deck) | 20 (M1.S.2) | 3,648 (M1) | not measured (run 25: 11,949) | not measured |

The road to it: run 20 built the first layout and failed only `rtl`, which
the binary state encoding mends (design review E3); run 21 stopped in ECO
pass 2 with DRT-1231, which runs 22 and 23 show the retry mends (E4); run
23, a clean checkout of b456e03, failed `clocks` and `electrical` on
`scan_in[12]`, which the scan stage's fix mends (E5); run 24 passed sign-off
with the faults above; run 25 narrowed the pins and measured the gaps (E6,
E7); run 26 routed with the end-of-line rules and run 27 with V1 inside
the pins; run 28 rebuilt run 27 from a clean checkout. Records in runs/20
to runs/28.

What stays open in release 1.3:

- 20 M1 gaps of 18 and 19 nm where the manual asks 25 nm (M1.S.2), in
  OR5x1, AND4x1, AND5x1 and ICGx1 cells: the router lands V1 inside the
  pin's LEF shape, which there reaches past the pin's layout, and the pad
  splits one of the pin's edges. They are on `signoff/pending`, so sign-off
  is open. Keeping those four masters out of synthesis was not tried; the
  clock gates need ICGx1.
- Sign-off runs the flow's deck on 65 of the die's 322 windows. `make
  drc-full` runs the deck's M2 to M9 and V2 to V9 rules over the whole die;
  its front-end rules (the kit's cells' own layers), its M1 rules and V1's
  enclosure by M1 did not end in 55, 35 and 12 minutes on this die and stay
  with the sampled windows (the own deck covers M1's tip spacing over the
  whole die).
- Hold at FF is +8.5 ps in func, at `scan_in[8]`, and +8.6 ps in shift,
  inside the block; that is above the 4 to 6 ps by which flat top timing
  read a block's internal hold worse, but by chance of this layout: release
  1.2's 12 ps hold recovery and margins are not carried to this layout, and
  the ECO passes mend only what is below 0 ps.
- `make port-report` read run 26's worst hold path (`scan_in[8]`) as +1.5
  ps where sign-off read +5.8 ps (run 24: -3.8 ps against sign-off's +0.7
  ps worst); the two sessions were not compared, so this stays open
  (runs/24, runs/26, runs/27).
- Setup at SS is +20.8 ps, with the hold cells of a fresh layout, 5.6% of
  the cell area.
- The chains' order changed with the scan stage (the divider moved into
  chain 12's middle, every `scan_in` buffered), so test patterns of earlier
  releases do not apply.
- Release 1.0's weaknesses below carry over: capture setup is not timed
  (design review H3) and mutants 93, 95 and 107 survive.

Releases 1.0, 1.1 and 1.2 are built and signed off at commit 397cbc1, whose
`make signoff` makes all three. Their ECO stages and configurations stay in
the tree outside the build and CI: `eco/header_crc/eco.mk`, `patch.tcl`,
`cone.py`, `apply.sh` and `sees_change.sh`, `eco/hold_recovery/`, and
`signoff/wenc.toml`, `signoff/wenc_header_crc.toml` and
`signoff/wenc_hold_recovery.toml`. The header CRC's patches and its proof
(`prove_crc.sh`, `crc_proof.sv`) are part of release 1.3's build. The
sections below describe those releases as built at 397cbc1.

## Release 1.2

Release 1.2 is commit c975812. It changes no function: it recovers hold-buffer
area and margin on release 1.1's routed database. Release 1.1 carried 2,986
hold cells (5.4% of cell area), padded at the clock tree on placement
estimates with both corners in one session, and its worst setup path at SS
passed a shift-mode hold cell on the `s_axil_araddr[10]` port net
(specification, Hold margins; design review H1 to H3).

The recovery stage is in `eco/hold_recovery/`. It times every hold cell of
release 1.1's final database on its extracted parasitics in func and shift at
SS, TT and FF, one session each (`scenario.tcl`); proposes to remove the cells
whose removal keeps 12 ps of hold, plus a 2 ps guard, on every path group
through them, and to give others a smaller hold buffer within the same slack
(`choose.py`); checks the proposal in all six scenarios and undoes, largest
delay first, the changes on any path under 12 ps, until no such path has one;
removes and resizes the cells on the routed database with every other cell in
place, routes the changed nets incrementally until the router converges, and
fills (`recover.tcl`); then runs release 1.0's six timing passes with 20 ps of
setup and 13 ps of hold margin and writes the final database, netlist, GDS and
views into `build/hold_recovery/`. `signoff/wenc_hold_recovery.toml` signs it
off with release 1.1's design, synthesized netlist and bench, and a `[frozen]`
table on release 1.1's final database.

Run 19 built release 1.2 from release 1.1's database in the development build
folder and signed it off: `SIGNOFF PASS wenc_hold_recovery: 29 passed`
(runs/19-release-1-2-recovery.rst). `final.def` md5
d5ca6c08af1d100440617ab4b9aa585e, `final.v` md5
1dd6349bbe6c26c23b6a9cc28db0cbbe. The one clean-checkout `make signoff` that
builds all three releases (at commit 397cbc1) has not been run.

| figure (signoff) | release 1.1 (run 18) | release 1.2 (run 19) | goal |
|---|---|---|---|
| setup at SS, TT, FF (func) | +7.0, +164.2, +233.8 ps | +20.4, +197.1, +250.4 ps | 15 ps |
| hold at SS, TT, FF (func) | +23.4, +15.6, +7.0 ps | +28.2, +21.5, +11.8 ps | 10 ps |
| hold at FF in shift | +5.1 ps | +12.1 ps | 10 ps |
| cells, standard-cell area | 41,041, 5,663.3 um2 | 40,937, 5,551.0 um2 | 5,560 um2 |
| hold cells, share of cell area | 2,986, 303.4 um2, 5.4% | 2,882, 191.2 um2, 3.4% | 3.0% |
| power at the workload (estimate) | 57.08 mW | 57.01 mW | 57.08 mW |
| idle, standard cells (estimate) | 0.522 mW, 3.26% | 0.522 mW, 3.28% | 15% |
| clk_core insertion / skew at SS | 297.4 / 52.5 ps | 297.4 / 52.6 ps | release 1.1 + 2 ps |
| clk_ctrl insertion / skew at SS | 337.8 / 11.3 ps | 337.5 / 10.8 ps | release 1.1 + 2 ps |
| clock-pin slew at TT (core, control) | 51.3, 15.5 ps | 52.1, 15.6 ps | release 1.1 + 2 ps |
| wire, vias | 289,650 um, 371,491 | 289,450 um, 371,489 | |

The `frozen` check against release 1.1's final database: ports, pins, pin
order, outline, clock tree, logic and placement kept; 96 cells added (the
passes' repair), 200 removed (listed under `except`, and checked against the
choice by `make hold-recovery-except`), 2,546 resized (2,526 smaller hold
buffers in place and 20 threshold-voltage swaps), 0 moved, 4,349 nets
rerouted, against goals of 200, 400 and 9,000.

What is closed in release 1.2: setup at SS in func at +20.4 ps and hold at
+11.8 ps (func, FF) and +12.1 ps (shift, FF), both above their goals and above
the 4 to 6 ps by which flat top timing read a block's internal hold worse;
cell area and power under their goals; the clock figures within 2 ps of
release 1.1's. The stage's checks see what they break: `make
hold-recovery-trial` removes the hold cell with the least slack left and the
checks report `u_parity_engine.acc_high[126]` at -47.12 ps at FF. The router
converged with no mark in the recovery and in every pass; the DRT-1231 recheck
of release 1.1's patch stage did not come back.

What stays open in release 1.2:

- The hold-buffer share is 3.4%, over the 3.0% goal, so release 1.2's clock
  report fails and `make signoff` fails on that step. One attempt was made;
  2,123 cells already have the smallest hold buffer, so more needs removals
  (about 430 `HB1xp67`). The two further attempts, a smaller guard and moving
  the delay of shared stretches onto the branches that need it, were not made.
- `hold9228` stays on the `s_axil_araddr[10]` port net: its removal put the
  `s_axil_rresp` registers at 10.05 and 10.35 ps in shift at FF. The shift
  ECO pass again added hold cells on a func setup path (`s_axil_awaddr[10]`,
  -90.7 ps at SS until the next slow-corner func pass).
- Setup of a scan capture cycle is not timed. The shift mode's hold checks
  on the D pins of the scan flops are the hold checks of capture, because a
  capture cycle clocks the `clk_ctrl` registers from `clk`, which func never
  times (design review H3).
- The clean-checkout build of all three releases in one `make signoff`.
- The first beat stranded when `ENABLE` falls (design review E1), which
  release 1.3 mends.
- Release 1.1's open items and release 1.0's weaknesses below carry over, but
  for the thin margins, which release 1.2 widens.

At commit 397cbc1, release 1.2's database is made by `make hold-recovery`
from release 1.1's (`make header-crc`, which `make hold-recovery` builds
first), and its sign-off is `signoff run signoff/wenc_hold_recovery.toml`. Releases 1.0 and
1.1 build as before: `flow/eco.tcl` takes the recovery's margins from the
environment and keeps 5 ps and the old test when they are unset; release
1.0's ECO stage run again with it gave run 18's `final.def` and `final.v`
(runs/19).

## Release 1.1

Release 1.1 is commit 6e225ef. It changes one thing: bits 39:36 of each
codeword header carry a CRC-4 of bits 35:0 (generator x^4 + x + 1) in place
of the XOR of the nine nibbles, because two errors in the same bit of two
nibbles cancel in the XOR (specification, Header). Ports, registers, rate,
output format and the other header fields are unchanged.

The change is a functional ECO on release 1.0's routed database. The RTL,
model and bench changes are patches in `eco/header_crc/`, which make applies
to a copy of the sources in `build/header_crc/src/`. The committed `rtl/`,
`model/`, `tb/` and `tests/` stay those of release 1.0, and so do the flow
scripts in `flow/`. The ECO stage synthesizes the patched copy with release
1.0's settings, takes the new fan-in cone of the four header check registers
(101 cells), puts it into release 1.0's final database in place of the 32
XNOR2 gates of the old check, legalizes the new cells with every other cell
locked, routes the touched nets incrementally, runs release 1.0's six timing
passes and writes the final database, netlist, GDS and views into
`build/header_crc/`.

Run 18 built both releases with one uninterrupted
`make signoff SIGNOFF_ARGS=--record` in a fresh clone of 6e225ef with an
empty build folder, in 143 minutes on 15 cores, exit 0
(runs/18-release-1-1-clean.rst). It gave `SIGNOFF PASS wenc: 28 passed` and
`SIGNOFF PASS wenc_header_crc: 29 passed`, and every project script of both
releases passed. Release 1.0's `final.def` (md5
b92b79df0f1904c85d9cfa7540436215) and `final.v` (md5
9e20cc40dbced08780759605a2fea56f) are those of run 15, so the frozen flow is
shown unchanged. Release 1.1's `final.def` has md5
e050904f16af81fb97d61cc6b8411de4 and its `final.v` md5
89b2f53583a7946c861cb1cc9348a938, the same as in runs 16 and 17.

| figure (signoff, run 18) | release 1.0 | release 1.1 |
|---|---|---|
| setup at SS, TT, FF (func) | +6.6, +161.9, +233.2 ps | +7.0, +164.2, +233.8 ps |
| hold at SS, TT, FF (func) | +22.0, +14.5, +6.1 ps | +23.4, +15.6, +7.0 ps |
| hold at FF in shift | +4.9 ps | +5.1 ps |
| cells, standard-cell area, utilization | 40,972, 5,654.5 um2, 51.4% | 41,041, 5,663.3 um2, 51.4% |
| wire, vias, router markers | 289,339 um, 370,540, 0 | 289,650 um, 371,491, 0 |
| power at the workload, IR drop (estimates) | 57.08 mW, 0.76% | 57.08 mW, 0.76% |
| clk_core insertion / skew at SS | 297.9 / 53.4 ps | 297.4 / 52.5 ps |
| hold cells | 2,986, 5.4% of cell area | 2,986, 5.4% of cell area |
| coverage (lines, branches), mutants (all, control) | 100%, 99.16%; 30 of 30, 17 of 20 | 100%, 99.16%; 30 of 30, 17 of 20 |

The `frozen` check of release 1.1 against release 1.0's final database: ports, pins, pin order, outline, clock tree and placement unchanged; 101 cells added, 32 removed (the old check, listed under `except`), 10 resized (threshold-voltage swaps in place), 0 moved, 337 nets rerouted. The goals bound these at 200, 64 and 360, about twice the 101 cells, 32 gates and 179 nets that the change needs at synthesis.

What is closed in release 1.1: the header check of the specification, proved
by `equiv` against the resynthesized patched RTL and by `rtl` against the
patched RTL, with the patched bench passing on the RTL, the resynthesized
netlist and the final netlist (`gatesim`), and failing on release 1.0's RTL
(`make header-crc-sees-change`, every run fails on the header). The bench's
runs reach codeword indices below 16 only, so header bits 4 to 11 are never
set in simulation; `make header-crc-prove` proves with Yosys's SAT solver
that every header the patched input coder loads is a multiple of
x^4 + x + 1 for every register and input value, and the proof fails, with a
counterexample, on release 1.0's input coder and on a copy whose CRC leaves
out field bit 11. Release 1.0's weaknesses below carry over unchanged: the
thin setup and hold margins on the AXI4-Lite inputs, the surviving mutants
93, 95 and 107, and the estimates that rest on the typical-only SRAM views.

What stays open in release 1.1: the patch stage routes four router
iterations and leaves a recheck mark on net5934's SE pin stub, which
sign-off's routing and drc checks pass (runs/16). The incremental router also
changes the routing of about 105 untouched nets, mostly pin stubs and some
clock nets, up to 170 um from the change (runs/18); the clock figures moved by
less than 1 ps. If a later ECO pass on release 1.1's database had to reroute,
it could meet the router's DRT-1231 stop on that pin; none did.

At commit 397cbc1, `make eco` builds release 1.0's database in `build/wenc/`
from the committed `rtl/` and `flow/`, and `signoff run signoff/wenc.toml`
signs it off on its own. Release 1.1's sources are made by `make header-crc-src` in `build/header_crc/src/`, its
database by `make header-crc` in `build/header_crc/`, and its sign-off is
`signoff run signoff/wenc_header_crc.toml`.

## Release 1.0

Release 1.0 is commit a100864, whose RTL, constraints and flow are those of
commit d5da449. Run 15 built it with one uninterrupted
`make -j2 signoff SIGNOFF_ARGS=--record` in a fresh clone of a100864 with an
empty build folder, from synthesis to a routed, filled GDS, the whole
sign-off, the project's scripts and the hand-off views, in 133 minutes on 15
cores (runs/15-clean-rebuild.rst). It ended with
`SIGNOFF PASS wenc: 28 passed`, `signoff/pending` empty and every project
script passing. Its final netlist, DEF, LEF and Liberty views are
byte-identical to those of run 14 (runs/14-release.rst), which first built
the design in four starts of the same command around three fixes to the ECO
stage, and its GDS has no difference from run 14's under `strmcmp`. The
commits after a100864 change only documents and run records.

The RTL is frozen at commit 00f78c1 and the outline at 221.184 x 138.240 um
(specification, RTL freeze).

What is closed: every target in the table below is met on run 15, and no miss
is listed in `signoff/pending`.

What rests on estimates: the kit's SRAM views are typical only, with no
layout. Timing through the macros, the power and the IR drop are therefore
estimates, and DRC and LVS treat the macros as black boxes. The chip team
must repeat them with the real memory views (integration notes, SRAM macros).

What is open or weak:

* Mutants 93, 95 and 107 survive the sign-off mutation check (17 of 20 in
  control logic, limit 14). 95 and 107 hold a root clock gate open. No port
  shows it, and the sign-off bench may only use the ports, so the project's
  own `make idle-gates` catches both instead. 93 shows only with a core reset
  of one cycle, and the specification requires four (runs/04).
* Setup at SS is +6.6 ps and hold at FF +4.9 ps (shift), both on AXI4-Lite
  input paths, where run 12 had +42.7 ps and +4.8 ps. The ECO pass that mends
  hold in shift put hold cells on those inputs, and the next setup pass won
  the func setup back with threshold-voltage swaps to just above its 5 ps
  margin (runs/14). The chip sees the +4.9 ps as a hold constraint on
  `s_axil_wstrb[1]` in test. The smallest hold margins at FF, +4.9 ps in
  shift and +6.1 ps in func (a scan hop), leave no reserve for the 4 to 6 ps
  by which flat timing of a top has read a block's internal hold worse than
  the block alone; the integration notes ask the chip team to time hold flat.
* 2,986 hold cells, 5.4% of the standard-cell area
  (limit 10%). Most were placed on placement estimates, and many are not
  needed on the routed layout (runs/13). They are not removed.
* The timing models cover the func mode only. The chip SDC must add a
  two-cycle exception on the AXI4-Lite port (integration notes, Timing model
  and chip constraints).
* DRC samples 65 of the 322 windows of the die, as the tool does, and LVS
  extracts no devices, because ASAP7 has no LVS deck.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst` and
the notes for chip integration are `doc/integration.rst`.

## Targets and results

Figures are run 15's (commit a100864), equal to run 14's (commit d5da449),
unless a row names another record.
Timing figures are signoff's, on its own extraction at each corner, and every
figure that rests on the typical-only SRAM views is an estimate.

| target | limit | measured | source | status |
|---|---|---|---|---|
| sustained rate | 896 cycles per codeword | 896 (`FIGURE cycles_per_codeword`) | bench `test=workload` | met on the RTL |
| testbench | all runs pass | 11 of 11 on the RTL, on the synthesized and on the final netlist, from three random starts and all ones (gatesim 22 of 22) | `bench`, `gatesim` | met |
| coverage | 90% of lines and branches | 100% lines, 99.16% branches | `coverage` | met |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | `mutants`, runs/04 | met, 3 survivors listed |
| root clock gates at rest | every gate shut | 0 edges on all seven gated clocks in both pauses; the held-awake copy fails | `make idle-gates` | met on the RTL |
| equivalence, final to synthesized and to the RTL | proved | `equiv` and `rtl` pass | `equiv`, `rtl` | met |
| cells at synthesis | about 48,000 | 38,529 (K = 8) | runs/01 | K = 16 gives 57,554 |
| outline | die area at most 30,577 um2, 48% at freeze, 1.6:1 | 221.184 x 138.240 um, 30,576.5 um2, 48.08% | `make check-floorplan`, limits | met; 51.4% at the end |
| setup at SS | 909 ps, 27 ps uncertainty, 5% OCV | WNS +6.6 ps (`s_axil_araddr[10]` to `u_control.s_axil_rdata[1]`), +161.9 ps TT, +233.2 ps FF | signoff | met |
| hold at SS, TT and FF | no violation | +22.0 ps SS, +14.5 ps TT, +6.1 ps FF in func; +4.9 ps FF in shift (`s_axil_wstrb[1]` to `u_control.gen_addr[9]`) | signoff | met |
| clocks (tree, slew, port registers) | signoff `clocks` | 13 of 13 items; clock-pin slew at TT 51.3 ps (limit 60); port skew at SS 36.1 ps core (limit 45.5), 7.0 ps control (limit 90.9) | signoff | met |
| clock report, routed (SS, extracted) | skew 80 ps, insertion 350 ps core, 420 ps control, hold cells 10% of cell area | skew 53.4 / 11.3 ps, insertion 297.9 / 337.9 ps, macros 8.5 ps off the flop mean, hold cells 2,986 (5.4%); clock-pin slew at TT 51.3 / 15.5 ps (limit 60) | `make clock-report-final`, views | met |
| scan | chains of at most 500 flops | 15 of 280 to 281 and one of 360, each gated branch kept together within its region; shift simulation of the final netlist, 0 wrong bits | `make scan-shift` | met |
| no unknown control output after reset | none | none (Icarus, both resets low at start) | `make fourstate` | met |
| idle power | 15% of full load | 3.26% of standard-cell power (15.989 mW sustained, 0.521 mW idle; estimate, typical views) | `make power-ratio` | met |
| SLVT share | 25% of cells | 2.4% of cells, 4.1% of area | `make cell-mix` | met |
| routing | no marker | 0 markers, 289,339 um, 370,540 vias | signoff | met |
| DRC, LVS | kit deck clean | DRC 3 of 3 (258 rules on 65 of 322 windows), LVS 7 of 7, 0 opens and 0 shorts | signoff | met (the macros have no layout in the kit) |
| DRC, release 1.3 (run 27) | kit deck clean; the manual's spacing at short edges | flow deck: no judged rule broken on 65 of 322 windows; own short-edge deck over the whole die: 20 M1 gaps of 18 and 19 nm (M1.S.2, limit 25 nm) at V1 pads in four cell masters, none on M2 or M3 | signoff, runs/27 | not met: on `signoff/pending` |
| power, static IR drop | 2% per rail | 57.08 mW at the workload (40.59 mW in the SRAM macros), static drop 0.76% VSS, 0.74% VDD (estimates: typical-only SRAM views) | signoff | met |

## Building and testing

The test command is `bash .ci/run`. It makes the patched copy of the sources
(`make src`), checks the patched reference model, holds the flow SDC to the
functional SDC less its case analysis (`make check-sdc`), checks that every
root clock gate stays shut while the design rests (`make idle-gates`), proves
the header CRC (`make prove-crc`), runs
`signoff run signoff/wenc_first_beat.toml --only lock,design,bench,coverage,mutants`
beside synthesis, runs the stop parts on release 1.2's input coder
(`make sees-change`), takes the block through floorplan and placement, runs
`signoff run --early` on the placed database and holds the placement to the
frozen outline and to the floorplan and scan targets. It also holds the own
short-edge deck to its test layout (`make short-edges-test`). With an empty
HOME and an empty build folder it passed 15 of 15 steps in 556 s at commit
b0714f1 (after run 27), and in 701 s at dc32b4d (beside run 26).

Other targets:

| command | what it does |
|---|---|
| `make src` | the patched copy of the sources, with its cases and design description, in `build/wenc/src/` |
| `make cases` | regenerates release 1.0's test vectors in `tests/cases/` from the committed model |
| `make check-model` | the patched model's self-checks |
| `make check-sdc` | the flow SDC against the functional SDC less its two case-analysis lines, then once against a copy with one hold margin changed, which must fail |
| `make bench` | the patched copy's testbench through `signoff` |
| `make sees-change` | each part of the stop run on release 1.2's input coder, where each must fail while the other 11 runs pass; it fails when given release 1.3's coder |
| `make prove-crc` | a SAT proof (Yosys) that every header the input coder loads is a multiple of x^4 + x + 1, for every register and input value; it must then fail, with a counterexample, on release 1.0's input coder and on a copy whose CRC leaves out field bit 11 |
| `make synth` | synthesis of the patched copy into `build/wenc/synth/` |
| `make floorplan`, `make place` | the floorplan, scan and placement stages |
| `make check-floorplan`, `make check-place` | the floorplan, scan and supply checks; the floorplan check also runs once on a copy whose die is one site wider, which must fail |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make clock-report` | the clock tree, repair in both modes, and the clock report at placement estimates |
| `make grt`, `make route` | global routing with repair, then detailed routing (12 threads) |
| `make finish`, `make eco` | fill, then the scripted ECO stage (a macro-clock pass, then six timing passes of one corner and one mode each; a pass whose router stops with DRT-1231 runs again with the named pins' nets rerouted, up to four attempts) and the final database, netlist and GDS |
| `make views` | the hand-off views: LEF, Liberty at SS, TT and FF (a session each, from an SDC without a driving cell, with the `clk_ctrl` ports related to `clk`), SPEF per corner, netlist, SDC per mode, GDS and the routed clock report |
| `make port-report` | the worst slack at each group of ports on the final database: setup at SS in func, hold at FF in func and in shift, a session each |
| `make signoff` | rebuilds what is out of date for release 1.3, then runs side by side the whole `signoff run signoff/wenc_first_beat.toml` and the project's own scripts on the final database (the CRC proof, the sees-change run, the extraction, four-state, idle gates, scan shift, cell mix, power ratio, the routed clock report, the port report and the views); it fails if any step fails; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make short-edges-test` | the own rule deck `signoff/rules/short_edges.drc` on a layout of 17 pairs of shapes, one gap under and one at each limit of Table 3.12.1's S.2 to S.5 and at the bounds of the edge-length classes; each rule must report exactly its pairs |
| `make drc-full` | a report: the flow deck's M2 to M9 and V2 to V9 rules (in a run-time copy of the deck) and the short-edge deck over the whole final GDS, markers by rule, into `build/wenc/reports/drc_full.txt`; it fails only when a deck does not run |
| `make fourstate`, `make idle-gates`, `make scan-shift`, `make cell-mix`, `make power-ratio`, `make clock-report-final` | the project's own sign-off scripts; `idle-gates` also runs once on a copy of the RTL whose engine gate is held awake and once on a copy whose input gate is held awake, each of which must fail |

Each stage is redone when the content of its inputs changes.

The targets of releases 1.1 and 1.2 (`make header-crc-*`, `make hold-recovery-*`) are those of commit
397cbc1.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`),
Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout with its Python
module (`PYTHON_EXE`) and Python 3.11. Sign-off runs the project's own
KLayout deck, `signoff/rules/short_edges.drc`, beside the flow's deck. The
flow routes with a technology LEF that `flow/tech_lef.py` writes from the
kit's into the build folder, with V1 only inside cell pins. The kit's files are read where they
are installed and none is copied into the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `sim/` | behavioural models of the SRAM macros and of the kit cells that the RTL instantiates |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, which writes `tests/cases/` |
| `constraints/` | one SDC per mode, and the flow's SDC |
| `flow/` | synthesis settings and the Tcl stages of the flow |
| `eco/header_crc/` | the header CRC's RTL, model and bench patches and its proof, part of release 1.3; release 1.1's ECO stage |
| `eco/first_beat/` | release 1.3's RTL and bench patches, the script that makes the patched copy and the sees-change run |
| `eco/hold_recovery/` | release 1.2: the hold-cell choice, its checks and the recovery stage |
| `signoff/` | the sign-off configurations of releases 1.0 to 1.3, the locked limits, the pending list and the own rule deck (`rules/`) |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records and the table of runs |
