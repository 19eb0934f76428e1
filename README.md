# Manaslu-WENC

Manaslu-WENC is the write encoder of an enterprise tape drive controller. It
takes user data on a 64-bit AXI4-Stream, run-length codes it at rate 32/33,
computes the parity of a systematic QC-LDPC code of 8,192 bits (28
information and 4 parity block columns of 256 x 256 circulants), codes the
parity at rate 16/17, and interleaves frames of eight codewords over the 32
tracks of the write head. It is one flat block, `wenc`, in ASAP7 at 1.1 GHz,
with 18 SRAM macros and about 38,500 standard cells at synthesis. It is
**signed off**: run 12, one `make signoff` from a clean checkout of commit
edb95db with an empty build folder, went from synthesis to a routed, filled
GDS and ended with `SIGNOFF PASS` (28 checks pass in both modes at SS, TT and
FF), `signoff/pending` empty, and every project script and hand-off view
made (runs/12-clean-checkout.rst). Power and IR drop, and timing through the
SRAM macros, are estimates: the kit's SRAM views are typical only.

![Final layout](runs/12-final-layout.png)

The RTL is frozen at commit 00f78c1 (specification, RTL freeze).

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst` and
the notes for chip integration are `doc/integration.rst`.

## Targets and results

Figures come from the runs recorded in `runs/`; each names its run and the
commit it was made from. Timing figures before routing use placement
parasitics and ideal clocks, and every figure that rests on the
typical-only SRAM views is an estimate.

| target | limit | measured | run | status |
|---|---|---|---|---|
| sustained rate | 896 cycles per codeword | 896 (`FIGURE cycles_per_codeword`) | bench `test=workload` | met on the RTL |
| testbench | all runs pass | 11 of 11 on the RTL, on the synthesized and on the final netlist, from three random starts and all ones | run 12 (`bench`, `gatesim`) | met |
| coverage | 90% of lines and branches | 100% lines, 99.16% branches | runs/04, run 12 | met |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 17 of 20 | runs/04, run 12 | met, 3 survivors listed |
| equivalence, final to synthesized and to the RTL | proved | `equiv` and `rtl` pass | run 12 | met |
| cells at synthesis | about 48,000 | 38,529 (K = 8) | runs/01 | K = 16 gives 57,554 |
| utilization at floorplan | 48%, 1.6:1 east-west | 48.08%, 221.184 x 138.240 um | runs/03, run 12 | met; 51.7% at the end (run 12) |
| setup at SS | 909 ps, 27 ps uncertainty, 5% OCV | WNS +42.7 ps (+171.2 TT, +233.5 FF) | run 12, signoff | met |
| hold at SS, TT and FF | no violation | +19.5 ps SS, +14.6 ps TT, +4.8 ps FF in func and in shift | run 12, signoff | met |
| clocks (tree, slew, port registers) | signoff `clocks` | 13 of 13 items; clock-pin slew at TT 50.8 ps (limit 60); port skew at SS 22.8 ps core (limit 45.5), 7.2 ps control (limit 90.9) | run 12 | met |
| clock report, routed (SS, extracted) | skew 80 ps, insertion 350 ps core, 420 ps control, hold cells 10% of cell area | skew 53.8 / 10.5 ps, insertion 299.3 / 332.2 ps, macros 61.0 ps off the flop mean, hold cells 7.1%; clock-pin slew at TT 50.8 / 16.1 ps (limit 60) | run 12, `make clock-report-final` | met |
| scan | chains of at most 500 flops | 15 of 280 to 281 and one of 360; shift simulation of the final netlist, 0 wrong bits | run 12, `make scan-shift` | met |
| no unknown control output after reset | none | none (Icarus, both resets low at start) | run 12, `make fourstate` | met |
| idle power | 15% of full load | 3.25% of standard-cell power (15.958 mW sustained, 0.519 mW idle; estimate, typical views) | run 12, `make power-ratio` | met |
| SLVT share | 25% of cells | 2.3% of cells, 4.0% of area | run 12, `make cell-mix` | met |
| routing | no marker | 0 markers | run 12 | met |
| DRC, LVS | kit deck clean | DRC 3 of 3, LVS 7 of 7 items pass | run 12, signoff | met (the macros have no layout in the kit) |
| power, static IR drop | 2% per rail | 57.05 mW at the workload (40.59 mW in the SRAM macros), 0.75% drop (estimates: typical-only SRAM views) | run 12, signoff | met |

Timing figures are signoff's, on its own extraction at each corner; figures
that rest on the typical-only SRAM views are estimates.

## Building and testing

The test command is `bash .ci/run`. It checks the reference model, holds
the flow SDC to the functional SDC less its case analysis (`make check-sdc`), runs
`signoff run signoff/wenc.toml --only lock,design,bench,coverage,mutants`, synthesizes the
block, takes it through floorplan and placement, runs `signoff run --early` on
the placed database and holds the placement to the floorplan and scan
targets. It took 1,005 s at commit caa21c3.

Other targets:

| command | what it does |
|---|---|
| `make cases` | regenerates the test vectors in `tests/cases/` from the model |
| `make check-model` | the model's self-checks |
| `make check-sdc` | the flow SDC against the functional SDC less its two case-analysis lines, then once against a copy with one hold margin changed, which must fail |
| `make bench` | the testbench through `signoff` |
| `make synth` | synthesis into `build/wenc/synth/` |
| `make floorplan`, `make place` | the floorplan, scan and placement stages |
| `make check-floorplan`, `make check-place` | the floorplan, scan and supply checks |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make clock-report` | the clock tree, repair in both modes, and the clock report at placement estimates |
| `make grt`, `make route` | global routing with repair, then detailed routing (12 threads) |
| `make finish`, `make eco` | fill, then the scripted ECO stage (a macro-clock pass, then six timing passes of one corner and one mode each) and the final database, netlist and GDS |
| `make views` | the hand-off views: LEF, Liberty at SS, TT and FF (a session each, from an SDC without a driving cell), SPEF per corner, netlist, SDC per mode, GDS |
| `make signoff` | rebuilds what is out of date, then the whole `signoff run` and the project's own scripts on the final database, the clock report on extracted parasitics and the views; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make fourstate`, `make scan-shift`, `make cell-mix`, `make power-ratio`, `make clock-report-final` | the project's own sign-off scripts |

Each stage is redone when the content of its inputs changes.

`make -j2 signoff` from a clean checkout with an empty build folder took 187
minutes on 15 cores, with 4 threads a stage and 12 for detailed routing and
the ECO stage (run 12).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`),
Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout with its Python
module (`PYTHON_EXE`) and Python 3.11. The kit's files are read where they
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
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run records and the table of runs |
