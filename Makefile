# Manaslu-WENC build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3
PYTHON ?= python3
BUILD := build/wenc
STAMP := flow/stamp.sh

# Pin the thread count so that runs repeat exactly.
export NUM_CORES := 4
export WENC_BUILD := $(BUILD)

# Release 1.3 is built from a patched copy of the sources, as the committed rtl/, model/, tb/ and
# tests/ stay those of release 1.0: the header CRC patches of eco/header_crc/, then the patches
# of eco/first_beat/.
SRC := $(BUILD)/src
RTL_INPUTS := $(sort $(wildcard rtl/*.sv)) eco/header_crc/rtl.patch eco/first_beat/rtl.patch
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: src cases check-model bench synth floorplan place check-floorplan check-place early ci FORCE \
  check-sdc fourstate idle-gates scan-shift cell-mix power-ratio cts clock-report clock-report-final final-spef signoff-run own-scripts grt route finish eco views signoff \
  prove-crc sees-change port-report short-edges-test drc-full

# patched copy of the sources
src: $(SRC)/design.json

$(BUILD)/src.sha: FORCE
	@$(STAMP) $@ eco/first_beat/apply.sh $(wildcard eco/header_crc/*.patch eco/first_beat/*.patch) design.json \
	  $(sort $(wildcard rtl/*.sv)) model/wenc_model.py $(wildcard tb/*.sv) $(wildcard tests/*.sh tests/*.sv tests/*.tcl) \
	  $(wildcard sim/*.sv constraints/*.sdc)

$(SRC)/design.json: $(BUILD)/src.sha
	bash eco/first_beat/apply.sh $(SRC)

# model and testbench
# The committed cases are release 1.0's and stay as they are. The patched copy makes its own.
cases:
	$(PYTHON) model/wenc_model.py cases --out tests/cases

check-model: $(SRC)/design.json
	$(PYTHON) $(SRC)/model/wenc_model.py check

BENCH_CHECKS ?= lock,design,bench

bench: $(SRC)/design.json
	signoff run signoff/wenc_first_beat.toml --only $(BENCH_CHECKS) -j $(NUM_CORES) --out build/signoff/bench

# the patched bench on release 1.2's input coder, where each stop test must fail
sees-change: $(SRC)/design.json
	bash eco/first_beat/sees_change.sh

# proof that every header of the patched input coder is a multiple of x^4 + x + 1
# The proof must fail on release 1.0's input coder and on a copy of the patched one whose CRC
# leaves out field bit 11, which the bench never sets.
PROVE := PROVE_PACKAGE=$(SRC)/rtl/wenc_pkg.sv PROVE_WORK=$(BUILD)/proof bash eco/header_crc/prove_crc.sh

prove-crc: $(SRC)/design.json
	mkdir -p $(BUILD)/proof
	$(PROVE) $(SRC)/rtl/wenc_input_coder.sv
	$(PROVE) --expect-fail rtl/wenc_input_coder.sv
	sed 's/feedback = header_fields\[n\] ^ remainder\[3\];/feedback = (n == 11 ? 1'"'"'b0 : header_fields[n]) ^ remainder[3];/' \
	  $(SRC)/rtl/wenc_input_coder.sv > $(BUILD)/proof/coder_without_bit_11.sv
	! cmp -s $(SRC)/rtl/wenc_input_coder.sv $(BUILD)/proof/coder_without_bit_11.sv
	$(PROVE) --expect-fail $(BUILD)/proof/coder_without_bit_11.sv

# synthesis
# The platform assigns DONT_USE_CELLS itself, so the whole list goes on the command line.
# DFFHQx4 is added because it has no scan twin.
SYNTH_DIR := $(BUILD)/synth
SYNTH_SETTINGS := NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'
ORFS_RESULTS := $(SYNTH_DIR)/orfs/results/asap7/wenc/base

synth: $(SYNTH_DIR)/1_synth.v

$(SYNTH_DIR)/inputs.sha: $(SRC)/design.json FORCE
	@STAMP_SETTINGS="$(SYNTH_SETTINGS)" $(STAMP) $@ $(RTL_INPUTS) flow/config.mk flow/synth.tcl constraints/wenc_flow.sdc

# The platform flow makes 1_2_yosys.v and 1_2_yosys.sdc in one rule that is not grouped, so under
# make -j it ran Yosys twice at once, and the two runs broke each other's memory dump. It runs
# with one job.
$(SYNTH_DIR)/1_synth.v: $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/orfs
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(SYNTH_DIR)/orfs \
	  WENC_RTL=$(CURDIR)/$(SRC)/rtl $(SYNTH_SETTINGS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_synth.sdc $(SYNTH_DIR)/
	cp $(SYNTH_DIR)/orfs/reports/asap7/wenc/base/synth_stat.txt $(SYNTH_DIR)/
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# technology LEF: the kit's with the manual's end-of-line rules on M1 to M3
KIT_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
TECH_LEF := $(BUILD)/platform/asap7_tech_wenc.lef

$(BUILD)/platform.sha: FORCE
	@$(STAMP) $@ flow/tech_lef.py $(KIT_TECH_LEF)

$(TECH_LEF): $(BUILD)/platform.sha
	mkdir -p $(dir $@)
	$(PYTHON) flow/tech_lef.py $(KIT_TECH_LEF) $@

# floorplan, power grid and scan flops
floorplan: $(BUILD)/2_scan.odb

$(BUILD)/floorplan.sha: $(SYNTH_DIR)/1_synth.v $(TECH_LEF) FORCE
	@$(STAMP) $@ $(SYNTH_DIR)/1_synth.v $(TECH_LEF) flow/settings.tcl flow/floorplan.tcl flow/scan_swap.tcl

$(BUILD)/2_scan.odb: $(BUILD)/floorplan.sha
	mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/2_floorplan.log
	$(OPENROAD) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/logs/2_scan.log

# placement, scan chains and repair
place: $(BUILD)/3_place.odb

$(BUILD)/place.sha: $(BUILD)/2_scan.odb FORCE
	@$(STAMP) $@ $(BUILD)/2_scan.odb flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl flow/place_repair.tcl \
	  flow/report_timing.tcl flow/layout_image.py constraints/wenc_flow.sdc constraints/wenc_func.sdc

$(BUILD)/3_place.odb: $(BUILD)/place.sha
	mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/logs/3_gpl.log
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/3_scan.log
	$(OPENROAD) flow/place_repair.tcl 2>&1 | tee $(BUILD)/logs/3_place.log
	$(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(BUILD)/logs/3_place_func.log

# clock tree and post-tree repair in both modes
cts: $(BUILD)/4_cts.odb

$(BUILD)/cts.sha: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/3_place.odb flow/settings.tcl flow/cts.tcl flow/cts_repair.tcl \
	  constraints/wenc_func.sdc constraints/wenc_shift.sdc

$(BUILD)/4_cts.odb: $(BUILD)/cts.sha
	mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/4_tree.log
	REPAIR_MODE=func $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BUILD)/logs/4_cts_func.log
	REPAIR_MODE=shift $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BUILD)/logs/4_cts_shift.log

clock-report: $(BUILD)/4_cts.odb
	REPORT_DB=$(BUILD)/4_cts.odb $(OPENROAD) flow/clock_report.tcl
	REPORT_DB=$(BUILD)/4_cts.odb CLOCK_CORNER=typical $(OPENROAD) flow/clock_report.tcl

# global and detailed routing
grt: $(BUILD)/5_1_grt.odb

route: $(BUILD)/5_route.odb

$(BUILD)/grt.sha: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/4_cts.odb flow/settings.tcl flow/corners.tcl flow/global_route.tcl \
	  constraints/wenc_func.sdc

$(BUILD)/5_1_grt.odb: $(BUILD)/grt.sha
	mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(BUILD)/logs/5_1_grt.log

# Detailed routing takes most of the run, so it gets its own pinned thread count.
ROUTE_CORES := 12

$(BUILD)/route.sha: $(BUILD)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_1_grt.odb flow/settings.tcl flow/corners.tcl flow/route.tcl \
	  constraints/wenc_func.sdc

$(BUILD)/5_route.odb: $(BUILD)/route.sha
	NUM_CORES=$(ROUTE_CORES) openroad -no_init -exit -threads $(ROUTE_CORES) flow/route.tcl 2>&1 | tee $(BUILD)/logs/5_route.log

# fill
finish: $(BUILD)/6_finish.odb

$(BUILD)/finish.sha: $(BUILD)/5_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_route.odb flow/settings.tcl flow/finish.tcl

$(BUILD)/6_finish.odb: $(BUILD)/finish.sha
	mkdir -p $(BUILD)/logs
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(BUILD)/logs/6_finish.log

# scripted ECO passes on the routed database, then the final database, netlist and GDS
# Each pass times one corner in one mode: setup and hold at the slow corner in func first, then
# hold at the fast corner in func and in shift, then hold at the slow corner in shift, then func
# at both corners again, since the shift passes pad the port paths that func also times. A pass
# with nothing to mend copies its input. Each pass also mends slew and capacitance misses. A
# pass ahead of them (0) checks that every macro hangs below a root clock gate, moves one that
# hangs behind a register-level gate (runs/09), and gives a macro that shares its clock net a
# clock buffer of its own (runs/10). The tree stage now builds those buffers (runs/13), so on
# this design the pass finds nothing to mend and copies its input. It stays as a check. A pass
# that mends reruns the detailed router over the whole layout, so it takes the router's thread
# count. A pass whose detailed routing stops with DRT-1231 runs again in a new session with the
# nets of the named pins rerouted too, up to four attempts (flow/eco.tcl, runs/22).
ECO_PASSES := 1:slow:func 2:fast:func 3:fast:shift 4:slow:shift 5:slow:func 6:fast:func
ECO_DIR := $(BUILD)/eco

eco: $(BUILD)/final.gds

$(BUILD)/eco.sha: $(BUILD)/6_finish.odb FORCE
	@STAMP_SETTINGS="$(ECO_PASSES)" $(STAMP) $@ $(BUILD)/6_finish.odb flow/settings.tcl flow/corners.tcl \
	  flow/eco.tcl flow/eco_macro_clocks.tcl flow/icg_views.tcl flow/extract.tcl flow/final.tcl flow/gds.py flow/layout_image.py \
	  constraints/wenc_func.sdc constraints/wenc_shift.sdc

$(BUILD)/final.gds: $(BUILD)/eco.sha
	mkdir -p $(ECO_DIR) $(BUILD)/logs
	rm -f $(ECO_DIR)/*.odb
	ECO_INPUT=$(BUILD)/6_finish.odb ECO_OUTPUT=$(ECO_DIR)/0-macro-clocks.odb NUM_CORES=$(ROUTE_CORES) \
	  openroad -no_init -exit -threads $(ROUTE_CORES) flow/eco_macro_clocks.tcl 2>&1 | tee $(BUILD)/logs/7_eco_0.log
	input=$(ECO_DIR)/0-macro-clocks.odb; \
	for pass in $(ECO_PASSES); do \
	  IFS=: read -r number corner mode <<< "$$pass"; \
	  output=$(ECO_DIR)/$$number-$$corner-$$mode.odb; \
	  pins=$(ECO_DIR)/$$number-$$corner-$$mode.reroute_pins.txt; \
	  rm -f $$pins $(BUILD)/logs/7_eco_$$number.*.log; \
	  for attempt in 1 2 3 4; do \
	    log=$(BUILD)/logs/7_eco_$$number.log; \
	    if [ $$attempt -gt 1 ]; then log=$(BUILD)/logs/7_eco_$$number.$$attempt.log; fi; \
	    if ECO_INPUT=$$input ECO_OUTPUT=$$output ECO_CORNER=$$corner ECO_MODE=$$mode ECO_REROUTE_PINS=$$pins \
	      NUM_CORES=$(ROUTE_CORES) openroad -no_init -exit -threads $(ROUTE_CORES) flow/eco.tcl 2>&1 | tee $$log; then \
	      break; \
	    fi; \
	    if [ $$attempt -eq 4 ] || ! grep -q "stopped with DRT-1231" $$log; then \
	      echo "eco: pass $$number failed in attempt $$attempt, see $$log"; exit 1; \
	    fi; \
	    echo "eco: pass $$number stopped with DRT-1231 in attempt $$attempt; attempt $$((attempt + 1)) reroutes the nets in $$pins too"; \
	  done; \
	  input=$$output; \
	done; \
	FINAL_INPUT=$$input $(OPENROAD) flow/final.tcl 2>&1 | tee $(BUILD)/logs/7_final.log

# hand-off views: LEF, Liberty and SPEF per corner, netlist, SDC per mode, GDS
views: $(BUILD)/final.gds
	$(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD)/logs/8_views.log

# the whole sign-off and the project's own scripts on the final database
# The sign-off run and the own scripts are two targets that 'make -j2 signoff' runs side by side.
# Each step runs even when another fails; its exit status goes to build/wenc/status/, and the
# target fails at the end if any step failed.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_JOBS := 8
SIGNOFF_ARGS ?=
STATUS := $(BUILD)/status
OWN_SCRIPTS := prove-crc sees-change final-spef fourstate idle-gates scan-shift cell-mix power-ratio clock-report-final \
  port-report views

signoff:
	failed=0; \
	$(MAKE) -j2 signoff-run own-scripts || failed=1; \
	for step in signoff-run $(OWN_SCRIPTS); do \
	  code=$$(cat $(STATUS)/$$step 2>/dev/null || echo missing); \
	  echo "signoff: $$step exit $$code"; \
	  [[ $$code == 0 ]] || failed=1; \
	done; \
	exit $$failed

signoff-run: $(BUILD)/final.gds
	mkdir -p $(STATUS) $(BUILD)/logs
	code=0; \
	signoff run signoff/wenc_first_beat.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/logs/signoff.log || code=$$?; \
	echo $$code > $(STATUS)/signoff-run

own-scripts: $(BUILD)/final.gds
	mkdir -p $(STATUS) $(BUILD)/logs
	for step in $(OWN_SCRIPTS); do \
	  code=0; \
	  $(MAKE) $$step CHECK_DB=$(BUILD)/final.odb CHECK_SPEF=$(BUILD)/final.spef 2>&1 | tee $(BUILD)/logs/$$step.log \
	    || code=$$?; \
	  echo $$code > $(STATUS)/$$step; \
	done

# parasitics of the final database, extracted in a session of its own
final-spef: $(BUILD)/final.spef

$(BUILD)/final.spef: $(BUILD)/final.gds
	EXTRACT_DB=$(BUILD)/final.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl

# worst slack at each group of ports on the extracted parasitics: setup at SS in func, hold at FF
# in func and in shift, each in a session of its own
PORT_CHECKS := slow:func fast:func fast:shift

port-report: $(BUILD)/final.spef
	mkdir -p $(BUILD)/reports
	for check in $(PORT_CHECKS); do \
	  IFS=: read -r corner mode <<< "$$check"; \
	  PORT_DB=$(BUILD)/final.odb PORT_SPEF=$(BUILD)/final.spef PORT_CORNER=$$corner PORT_MODE=$$mode \
	    $(OPENROAD) flow/port_report.tcl 2>&1 | tee $(BUILD)/reports/ports_$${corner}_$${mode}.log; \
	done

# clock report of the routed database on its extracted parasitics
clock-report-final: $(BUILD)/final.spef
	REPORT_DB=$(BUILD)/final.odb REPORT_SPEF=$(BUILD)/final.spef $(OPENROAD) flow/clock_report.tcl
	REPORT_DB=$(BUILD)/final.odb REPORT_SPEF=$(BUILD)/final.spef CLOCK_CORNER=typical $(OPENROAD) flow/clock_report.tcl

# the flow SDC against the functional one, then once against a copy with one hold margin
# changed, which must fail
SDC_DRIFT := build/tests/sdc_mirror/flow_hold_drift.sdc

check-sdc:
	bash tests/sdc_mirror.sh
	mkdir -p $(dir $(SDC_DRIFT))
	sed 's/-hold 10 \[get_clocks clk_ctrl\]/-hold 5 [get_clocks clk_ctrl]/' constraints/wenc_flow.sdc > $(SDC_DRIFT)
	! cmp -s constraints/wenc_flow.sdc $(SDC_DRIFT)
	if bash tests/sdc_mirror.sh constraints/wenc_func.sdc $(SDC_DRIFT); then \
	  echo "check-sdc: FAIL: the drifted copy passed"; exit 1; \
	else echo "check-sdc: the drifted copy failed, as it must"; fi

# checks of the placed design
# The check also runs on a copy of the floorplan whose die is one site wider, and must fail there.
OUTLINE_DRIFT := $(BUILD)/tests/outline_drift.odb

check-floorplan: $(BUILD)/3_place.odb
	$(OPENROAD) flow/check_floorplan.tcl
	mkdir -p $(dir $(OUTLINE_DRIFT))
	DRIFT_INPUT=$(BUILD)/2_floorplan.odb DRIFT_OUTPUT=$(OUTLINE_DRIFT) $(OPENROAD) tests/outline_drift.tcl
	if FLOORPLAN_DB=$(OUTLINE_DRIFT) $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/logs/check_floorplan_drift.log 2>&1; then \
	  echo "check-floorplan: FAIL: the drifted outline passed"; exit 1; \
	elif grep -q '^FAIL outline floorplan' $(BUILD)/logs/check_floorplan_drift.log; then \
	  echo "check-floorplan: the drifted outline failed, as it must"; \
	else echo "check-floorplan: FAIL: the drifted outline failed for another reason"; exit 1; fi

check-place: $(BUILD)/3_place.odb
	$(OPENROAD) flow/check_place.tcl

early: $(BUILD)/3_place.odb
	signoff run signoff/wenc_first_beat.toml --early $(BUILD)/3_place.odb -j $(NUM_CORES)

# the project's own sign-off scripts
# CHECK_DB names the database that they judge; it moves to the final one once the flow
# reaches it.
CHECK_DB ?= $(BUILD)/3_place.odb
CHECK_SPEF ?=

# The scripts that run the bench take the patched copy's own, so that they read its sources and
# cases.
fourstate: $(SRC)/design.json
	bash tests/fourstate.sh $(SRC)/rtl

# root clock gates at rest, then once more on a copy of the RTL whose engine gate is held awake and
# once on a copy whose input gate is held awake, each of which must fail
IDLE_MUTANT := build/tests/idle_gates_mutant
IDLE_INPUT_MUTANT := build/tests/idle_gates_input_mutant

idle-gates: $(SRC)/design.json
	TESTS_BUILD=$(BUILD)/tests bash $(SRC)/tests/idle_gates.sh
	rm -rf $(IDLE_MUTANT) && mkdir -p $(IDLE_MUTANT)/rtl && cp $(SRC)/rtl/*.sv $(IDLE_MUTANT)/rtl/
	sed -i "s/advance_late || snap_high\$$/advance_late || 1'b1/" $(IDLE_MUTANT)/rtl/wenc_parity_engine.sv
	! cmp -s $(SRC)/rtl/wenc_parity_engine.sv $(IDLE_MUTANT)/rtl/wenc_parity_engine.sv
	if TESTS_BUILD=$(IDLE_MUTANT) bash $(SRC)/tests/idle_gates.sh $(IDLE_MUTANT)/rtl > $(IDLE_MUTANT)/run.log 2>&1; then \
	  echo "idle-gates: FAIL: the design with the engine gate held awake passed"; exit 1; \
	elif grep -q 'root gates open in idle window 1: engine' $(IDLE_MUTANT)/run.log; then \
	  echo "idle-gates: the design with the engine gate held awake failed, as it must"; \
	else echo "idle-gates: FAIL: the held-awake design failed for another reason"; tail -5 $(IDLE_MUTANT)/run.log; exit 1; fi
	rm -rf $(IDLE_INPUT_MUTANT) && mkdir -p $(IDLE_INPUT_MUTANT)/rtl && cp $(SRC)/rtl/*.sv $(IDLE_INPUT_MUTANT)/rtl/
	sed -i "s/assign wake = busy | beat_valid |/assign wake = 1'b1 | beat_valid |/" $(IDLE_INPUT_MUTANT)/rtl/wenc_input_coder.sv
	! cmp -s $(SRC)/rtl/wenc_input_coder.sv $(IDLE_INPUT_MUTANT)/rtl/wenc_input_coder.sv
	if TESTS_BUILD=$(IDLE_INPUT_MUTANT) bash $(SRC)/tests/idle_gates.sh $(IDLE_INPUT_MUTANT)/rtl > $(IDLE_INPUT_MUTANT)/run.log 2>&1; then \
	  echo "idle-gates: FAIL: the design with the input gate held awake passed"; exit 1; \
	elif grep -q 'root gates open in idle window 1: input' $(IDLE_INPUT_MUTANT)/run.log; then \
	  echo "idle-gates: the design with the input gate held awake failed, as it must"; \
	else echo "idle-gates: FAIL: the input-awake design failed for another reason"; tail -5 $(IDLE_INPUT_MUTANT)/run.log; exit 1; fi

scan-shift: $(CHECK_DB)
	bash tests/scan_shift.sh $(CHECK_DB)

cell-mix: $(CHECK_DB)
	CELL_MIX_DB=$(CHECK_DB) $(OPENROAD) tests/cell_mix.tcl

power-ratio: $(CHECK_DB) $(SRC)/design.json
	TESTS_BUILD=$(BUILD)/tests bash $(SRC)/tests/power_ratio.sh $(CHECK_DB) $(CHECK_SPEF)

# the flow's deck and the own short-edge deck over the whole die (a report: sign-off samples windows)
drc-full: $(BUILD)/final.gds
	$(PYTHON) flow/drc_full.py $(BUILD)/final.gds wenc $(BUILD)/reports/drc_full.txt

# The own rule deck for spacing at short edges (signoff/rules/short_edges.drc), on a layout with
# one gap just under and one at each limit
short-edges-test:
	$(PYTHON_EXE) tests/short_edges.py $(BUILD)/tests/short_edges

ci:
	bash .ci/run


FORCE:
