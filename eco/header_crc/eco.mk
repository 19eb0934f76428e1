# Release 1.1: header CRC as a functional ECO on release 1.0's final database
# Included by the Makefile up to commit 397cbc1, which builds release 1.1. Later commits build
# release 1.3 from the sources and apply only this folder's patches (eco/first_beat/apply.sh).

HC := build/header_crc
HC_SRC := $(HC)/src
HC_PATCHES := $(sort $(wildcard eco/header_crc/*.patch))
HC_ECO_DIR := $(HC)/eco

.PHONY: header-crc-src header-crc-synth header-crc-patch header-crc header-crc-views header-crc-final-spef \
  header-crc-fourstate header-crc-idle-gates header-crc-scan-shift header-crc-cell-mix header-crc-power-ratio \
  header-crc-clock-report header-crc-signoff-run header-crc-own-scripts header-crc-bench header-crc-sees-change \
  header-crc-prove

# patched copy of the sources
header-crc-src: $(HC_SRC)/design.json

$(HC)/src.sha: FORCE
	@$(STAMP) $@ eco/header_crc/apply.sh $(HC_PATCHES) design.json $(RTL) model/wenc_model.py $(wildcard tb/*.sv) \
	  $(wildcard tests/*.sh tests/*.sv tests/*.tcl) $(wildcard sim/*.sv constraints/*.sdc)

$(HC_SRC)/design.json: $(HC)/src.sha
	bash eco/header_crc/apply.sh $(HC_SRC)

# the patched copy's bench, as in CI
header-crc-bench: $(HC_SRC)/design.json
	signoff run signoff/wenc_header_crc.toml --only $(BENCH_CHECKS) -j $(NUM_CORES) --out $(HC)/signoff/bench

# the patched bench on release 1.0's RTL, which must fail on the header
header-crc-sees-change: $(HC_SRC)/design.json
	bash eco/header_crc/sees_change.sh

# proof that every header of the patched input coder is a multiple of x^4 + x + 1
# The proof must fail on release 1.0's input coder and on a copy of the patched one whose CRC
# leaves out field bit 11, which the bench never sets.
header-crc-prove: $(HC_SRC)/design.json
	mkdir -p $(HC)/proof
	bash eco/header_crc/prove_crc.sh
	bash eco/header_crc/prove_crc.sh --expect-fail rtl/wenc_input_coder.sv
	sed 's/feedback = header_fields\[n\] ^ remainder\[3\];/feedback = (n == 11 ? 1'"'"'b0 : header_fields[n]) ^ remainder[3];/' \
	  $(HC_SRC)/rtl/wenc_input_coder.sv > $(HC)/proof/coder_without_bit_11.sv
	! cmp -s $(HC_SRC)/rtl/wenc_input_coder.sv $(HC)/proof/coder_without_bit_11.sv
	bash eco/header_crc/prove_crc.sh --expect-fail $(HC)/proof/coder_without_bit_11.sv

# synthesis of the patched copy with release 1.0's settings
header-crc-synth: $(HC)/synth/1_synth.v

$(HC)/synth/inputs.sha: $(HC_SRC)/design.json FORCE
	@STAMP_SETTINGS="$(SYNTH_SETTINGS)" $(STAMP) $@ $(wildcard $(HC_SRC)/rtl/*.sv) flow/config.mk flow/synth.tcl \
	  constraints/wenc_flow.sdc

$(HC)/synth/1_synth.v: $(HC)/synth/inputs.sha
	rm -rf $(HC)/synth/orfs
	$(MAKE) -j1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(HC)/synth/orfs \
	  WENC_RTL=$(CURDIR)/$(HC_SRC)/rtl $(SYNTH_SETTINGS) synth
	cp $(HC)/synth/orfs/reports/asap7/wenc/base/synth_stat.txt $(HC)/synth/
	cp $(HC)/synth/orfs/results/asap7/wenc/base/1_2_yosys.v $@

# the new cone in release 1.0's final database, placed, routed and filled
header-crc-patch: $(HC)/6_patch.odb

$(HC)/patch.sha: $(BUILD)/final.gds $(HC)/synth/1_synth.v FORCE
	@$(STAMP) $@ $(BUILD)/final.odb $(HC)/synth/1_synth.v eco/header_crc/patch.tcl eco/header_crc/cone.py \
	  flow/settings.tcl flow/corners.tcl

$(HC)/6_patch.odb: $(HC)/patch.sha
	mkdir -p $(HC)/logs
	WENC_BUILD=$(HC) PATCH_START=$(BUILD)/final.odb PATCH_NETLIST=$(HC)/synth/1_synth.v PATCH_OUTPUT=$@ \
	  NUM_CORES=$(ROUTE_CORES) openroad -no_init -exit -threads $(ROUTE_CORES) eco/header_crc/patch.tcl 2>&1 \
	  | tee $(HC)/logs/7_patch.log

# release 1.0's timing passes on the patched database, then its final database, netlist and GDS
# The passes judge their routing markers against release 1.0's route stage, whose report is
# copied in.
header-crc: $(HC)/final.gds

$(HC)/eco.sha: $(HC)/6_patch.odb FORCE
	@STAMP_SETTINGS="$(ECO_PASSES)" $(STAMP) $@ $(HC)/6_patch.odb $(BUILD)/reports/5_route_drc.rpt flow/settings.tcl \
	  flow/corners.tcl flow/eco.tcl flow/icg_views.tcl flow/extract.tcl flow/final.tcl flow/gds.py flow/layout_image.py \
	  constraints/wenc_func.sdc constraints/wenc_shift.sdc

$(HC)/final.gds: $(HC)/eco.sha
	mkdir -p $(HC_ECO_DIR) $(HC)/logs $(HC)/reports
	rm -f $(HC_ECO_DIR)/*.odb
	cp $(BUILD)/reports/5_route_drc.rpt $(HC)/reports/5_route_drc.rpt
	input=$(HC)/6_patch.odb; \
	for pass in $(ECO_PASSES); do \
	  IFS=: read -r number corner mode <<< "$$pass"; \
	  output=$(HC_ECO_DIR)/$$number-$$corner-$$mode.odb; \
	  WENC_BUILD=$(HC) ECO_INPUT=$$input ECO_OUTPUT=$$output ECO_CORNER=$$corner ECO_MODE=$$mode NUM_CORES=$(ROUTE_CORES) \
	    openroad -no_init -exit -threads $(ROUTE_CORES) flow/eco.tcl 2>&1 | tee $(HC)/logs/7_eco_$$number.log; \
	  input=$$output; \
	done; \
	WENC_BUILD=$(HC) FINAL_INPUT=$$input $(OPENROAD) flow/final.tcl 2>&1 | tee $(HC)/logs/7_final.log

# hand-off views of release 1.1
header-crc-views: $(HC)/final.gds
	WENC_BUILD=$(HC) $(OPENROAD) flow/views.tcl 2>&1 | tee $(HC)/logs/8_views.log

# the project's own scripts on release 1.1
# The scripts that run the bench take the patched copy's own, so that they read its cases.
header-crc-final-spef: $(HC)/final.spef

$(HC)/final.spef: $(HC)/final.gds
	EXTRACT_DB=$(HC)/final.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl

header-crc-fourstate: $(HC_SRC)/design.json
	TESTS_BUILD=$(HC)/tests bash tests/fourstate.sh $(HC_SRC)/rtl

header-crc-idle-gates: $(HC_SRC)/design.json
	TESTS_BUILD=$(HC)/tests bash $(HC_SRC)/tests/idle_gates.sh

header-crc-scan-shift: $(HC)/final.gds
	TESTS_BUILD=$(HC)/tests bash tests/scan_shift.sh $(HC)/final.odb

header-crc-cell-mix: $(HC)/final.gds
	CELL_MIX_DB=$(HC)/final.odb $(OPENROAD) tests/cell_mix.tcl

header-crc-power-ratio: $(HC)/final.spef
	TESTS_BUILD=$(HC)/tests bash $(HC_SRC)/tests/power_ratio.sh $(HC)/final.odb $(HC)/final.spef

header-crc-clock-report: $(HC)/final.spef
	WENC_BUILD=$(HC) REPORT_DB=$(HC)/final.odb REPORT_SPEF=$(HC)/final.spef $(OPENROAD) flow/clock_report.tcl
	WENC_BUILD=$(HC) REPORT_DB=$(HC)/final.odb REPORT_SPEF=$(HC)/final.spef CLOCK_CORNER=typical $(OPENROAD) \
	  flow/clock_report.tcl

# sign-off of release 1.1 and its own scripts, each step's exit status in $(HC)/status
HC_STATUS := $(HC)/status
HC_OWN_SCRIPTS := prove sees-change final-spef fourstate idle-gates scan-shift cell-mix power-ratio clock-report views

header-crc-signoff-run: $(HC)/final.gds
	mkdir -p $(HC_STATUS) $(HC)/logs
	code=0; \
	signoff run signoff/wenc_header_crc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(HC)/logs/signoff.log || code=$$?; \
	echo $$code > $(HC_STATUS)/signoff-run

header-crc-own-scripts: $(HC)/final.gds
	mkdir -p $(HC_STATUS) $(HC)/logs
	for step in $(HC_OWN_SCRIPTS); do \
	  code=0; \
	  $(MAKE) header-crc-$$step 2>&1 | tee $(HC)/logs/$$step.log || code=$$?; \
	  echo $$code > $(HC_STATUS)/$$step; \
	done
