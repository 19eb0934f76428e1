# Release 1.2: hold-cell recovery as an ECO on release 1.1's final database
# Included by the Makefile up to commit 397cbc1, which builds release 1.2 from release 1.1's
# routed database and its extracted parasitics. Later commits do not use it.

HR := build/hold_recovery
HR_ECO_DIR := $(HR)/eco

# The hold slack that the choice keeps in every mode at every corner, and the guard that its
# first proposal adds; the ECO passes' margins and targets, in ps
# The goals are hold 10 ps and setup 15 ps (signoff/wenc_hold_recovery.toml). The choice is
# timed with the merged nets' wires left out, which reads hold low; the passes then repair to a
# margin above each goal, since their parasitics are the routed ones.
HR_TARGET := 12
HR_GUARD := 2
HR_PASS_SETTINGS := ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=13 ECO_SETUP_TARGET=17 ECO_HOLD_TARGET=11
HR_PASSES := 1:slow:func 2:fast:func 3:fast:shift 4:slow:shift 5:slow:func 6:fast:func

# lists of the hold cells that each stage of releases 1.0 and 1.1 added, which name the origin
# of each cell in the choice's table
HR_ORIGINS := --cts-list $(BUILD)/reports/4_cts_hold_cells.txt --cts-func-log $(BUILD)/logs/4_cts_func.log \
  --eco-list "release 1.0 ECO pass 3, shift, fast" $(BUILD)/eco/reports/3-fast-shift.cells.txt \
  --eco-list "release 1.1 ECO pass 1, func, slow" $(HC)/eco/reports/1-slow-func.cells.txt

.PHONY: hold-recovery-choose hold-recovery-trial hold-recovery-recover hold-recovery hold-recovery-views \
  hold-recovery-final-spef hold-recovery-fourstate hold-recovery-idle-gates hold-recovery-scan-shift \
  hold-recovery-cell-mix hold-recovery-power-ratio hold-recovery-clock-report hold-recovery-signoff-run \
  hold-recovery-own-scripts hold-recovery-except

# the choice: every hold cell timed in func and shift at SS, TT and FF, then the cells to remove
# and to resize, checked in every mode and corner
hold-recovery-choose: $(HR)/select/changes.txt

$(HR)/choose.sha: $(HC)/final.spef FORCE
	@STAMP_SETTINGS="$(HR_TARGET) $(HR_GUARD)" $(STAMP) $@ $(HC)/final.odb $(HC)/final.spef eco/hold_recovery/choose.py \
	  eco/hold_recovery/scenario.tcl eco/hold_recovery/remove.tcl flow/settings.tcl flow/corners.tcl flow/icg_views.tcl \
	  constraints/wenc_func.sdc constraints/wenc_shift.sdc

$(HR)/select/changes.txt: $(HR)/choose.sha
	rm -rf $(HR)/baseline $(HR)/select
	mkdir -p $(HR)/logs
	$(PYTHON) eco/hold_recovery/choose.py --run-baseline --baseline $(HR)/baseline --db $(HC)/final.odb \
	  --spef $(HC)/final.spef --out $(HR)/select --target $(HR_TARGET) --guard $(HR_GUARD) $(HR_ORIGINS) 2>&1 \
	  | tee $(HR)/logs/7_choose.log

# A trial that removes one hold cell that hold needs: the checks must show the miss at FF and put
# the cell back. The cell is the one with the least slack left at FF after its removal.
hold-recovery-trial: $(HR)/select/changes.txt
	rm -rf $(HR)/trial
	cell=$$(awk -F'\t' 'NR > 1 && $$5 > 0 {print $$3 - $$5, $$1}' $(HR)/baseline/fast-func.cells.tsv | sort -g | head -1 \
	  | cut -d' ' -f2); \
	test -n "$$cell"; \
	echo "hold-recovery-trial: removing $$cell"; \
	$(PYTHON) eco/hold_recovery/choose.py --baseline $(HR)/baseline --db $(HC)/final.odb --spef $(HC)/final.spef \
	  --out $(HR)/trial --target $(HR_TARGET) --guard $(HR_GUARD) --force-remove $$cell --only-forced --rounds 1 --corners fast \
	  $(HR_ORIGINS) 2>&1 | tee $(HR)/logs/7_trial.log; \
	awk -F'\t' -v cell=$$cell 'NR > 1 && $$2 < $(HR_TARGET) && index("," $$3 ",", "," cell ",") {found = 1; print "hold-recovery-trial: " $$1 " at " $$2 " ps with " cell " removed"} \
	  END {exit !found}' $(HR)/trial/round1/fast-func.fail.tsv \
	  || { echo "hold-recovery-trial: FAIL: the checks did not see the miss"; exit 1; }; \
	echo "hold-recovery-trial: the checks saw the miss at FF, as they must"

# the changes on release 1.1's database, routed and filled
hold-recovery-recover: $(HR)/7_recover.odb

$(HR)/recover.sha: $(HR)/select/changes.txt FORCE
	@$(STAMP) $@ $(HC)/final.odb $(HR)/select/changes.txt eco/hold_recovery/recover.tcl eco/hold_recovery/remove.tcl \
	  flow/settings.tcl flow/corners.tcl

$(HR)/7_recover.odb: $(HR)/recover.sha
	mkdir -p $(HR)/logs
	WENC_BUILD=$(HR) RECOVER_START=$(HC)/final.odb RECOVER_CHANGES=$(HR)/select/changes.txt RECOVER_OUTPUT=$@ \
	  NUM_CORES=$(ROUTE_CORES) openroad -no_init -exit -threads $(ROUTE_CORES) eco/hold_recovery/recover.tcl 2>&1 \
	  | tee $(HR)/logs/7_recover.log

# release 1.0's timing passes with the recovery's margins, then the final database, netlist and GDS
hold-recovery: $(HR)/final.gds

$(HR)/eco.sha: $(HR)/7_recover.odb FORCE
	@STAMP_SETTINGS="$(HR_PASSES) $(HR_PASS_SETTINGS)" $(STAMP) $@ $(HR)/7_recover.odb $(BUILD)/reports/5_route_drc.rpt \
	  flow/settings.tcl flow/corners.tcl flow/eco.tcl flow/icg_views.tcl flow/extract.tcl flow/final.tcl flow/gds.py \
	  flow/layout_image.py constraints/wenc_func.sdc constraints/wenc_shift.sdc

$(HR)/final.gds: $(HR)/eco.sha
	mkdir -p $(HR_ECO_DIR) $(HR)/logs $(HR)/reports
	rm -f $(HR_ECO_DIR)/*.odb
	cp $(BUILD)/reports/5_route_drc.rpt $(HR)/reports/5_route_drc.rpt
	input=$(HR)/7_recover.odb; \
	for pass in $(HR_PASSES); do \
	  IFS=: read -r number corner mode <<< "$$pass"; \
	  output=$(HR_ECO_DIR)/$$number-$$corner-$$mode.odb; \
	  env $(HR_PASS_SETTINGS) WENC_BUILD=$(HR) ECO_INPUT=$$input ECO_OUTPUT=$$output ECO_CORNER=$$corner ECO_MODE=$$mode \
	    NUM_CORES=$(ROUTE_CORES) openroad -no_init -exit -threads $(ROUTE_CORES) flow/eco.tcl 2>&1 \
	    | tee $(HR)/logs/7_eco_$$number.log; \
	  input=$$output; \
	done; \
	WENC_BUILD=$(HR) FINAL_INPUT=$$input $(OPENROAD) flow/final.tcl 2>&1 | tee $(HR)/logs/7_final.log

# hand-off views of release 1.2
hold-recovery-views: $(HR)/final.gds
	WENC_BUILD=$(HR) $(OPENROAD) flow/views.tcl 2>&1 | tee $(HR)/logs/8_views.log

# the project's own scripts on release 1.2, with release 1.1's sources and bench
hold-recovery-final-spef: $(HR)/final.spef

$(HR)/final.spef: $(HR)/final.gds
	EXTRACT_DB=$(HR)/final.odb EXTRACT_SPEF=$@ $(OPENROAD) flow/extract.tcl

hold-recovery-fourstate: $(HC_SRC)/design.json
	TESTS_BUILD=$(HR)/tests bash tests/fourstate.sh $(HC_SRC)/rtl

hold-recovery-idle-gates: $(HC_SRC)/design.json
	TESTS_BUILD=$(HR)/tests bash $(HC_SRC)/tests/idle_gates.sh

hold-recovery-scan-shift: $(HR)/final.gds
	TESTS_BUILD=$(HR)/tests bash tests/scan_shift.sh $(HR)/final.odb

hold-recovery-cell-mix: $(HR)/final.gds
	CELL_MIX_DB=$(HR)/final.odb $(OPENROAD) tests/cell_mix.tcl

hold-recovery-power-ratio: $(HR)/final.spef
	TESTS_BUILD=$(HR)/tests bash $(HC_SRC)/tests/power_ratio.sh $(HR)/final.odb $(HR)/final.spef

# The clock report of release 1.2 holds the hold-buffer share to 3.0% and each clock figure to
# release 1.1's plus 2 ps, read from release 1.1's database in the same run.
hold-recovery-clock-report: $(HR)/final.spef $(HC)/final.spef
	mkdir -p $(HR)/reports
	WENC_BUILD=$(HC) REPORT_DB=$(HC)/final.odb REPORT_SPEF=$(HC)/final.spef CLOCK_FIGURES=$(HR)/reports/clock_1_1_slow.tsv \
	  $(OPENROAD) flow/clock_report.tcl
	WENC_BUILD=$(HC) REPORT_DB=$(HC)/final.odb REPORT_SPEF=$(HC)/final.spef CLOCK_CORNER=typical \
	  CLOCK_FIGURES=$(HR)/reports/clock_1_1_typical.tsv $(OPENROAD) flow/clock_report.tcl
	WENC_BUILD=$(HR) REPORT_DB=$(HR)/final.odb REPORT_SPEF=$(HR)/final.spef CLOCK_REFERENCE=$(HR)/reports/clock_1_1_slow.tsv \
	  HOLD_SHARE_LIMIT=3.0 $(OPENROAD) flow/clock_report.tcl
	WENC_BUILD=$(HR) REPORT_DB=$(HR)/final.odb REPORT_SPEF=$(HR)/final.spef CLOCK_CORNER=typical \
	  CLOCK_REFERENCE=$(HR)/reports/clock_1_1_typical.tsv HOLD_SHARE_LIMIT=3.0 $(OPENROAD) flow/clock_report.tcl

# sign-off of release 1.2 and its own scripts, each step's exit status in $(HR)/status
HR_STATUS := $(HR)/status
HR_OWN_SCRIPTS := except trial final-spef fourstate idle-gates scan-shift cell-mix power-ratio clock-report views

hold-recovery-signoff-run: $(HR)/final.gds
	mkdir -p $(HR_STATUS) $(HR)/logs
	code=0; \
	signoff run signoff/wenc_hold_recovery.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(HR)/logs/signoff.log || code=$$?; \
	echo $$code > $(HR_STATUS)/signoff-run

hold-recovery-own-scripts: $(HR)/final.gds
	mkdir -p $(HR_STATUS) $(HR)/logs
	for step in $(HR_OWN_SCRIPTS); do \
	  code=0; \
	  $(MAKE) hold-recovery-$$step 2>&1 | tee $(HR)/logs/$$step.log || code=$$?; \
	  echo $$code > $(HR_STATUS)/$$step; \
	done

# the frozen check's except list against the choice, then once against a copy that lacks one
# removed cell, which must fail
HR_EXCEPT_DRIFT := $(HR)/tests/except_drift.toml

hold-recovery-except: $(HR)/select/changes.txt
	$(PYTHON) eco/hold_recovery/except_list.py --changes $(HR)/select/changes.txt --toml signoff/wenc_hold_recovery.toml
	mkdir -p $(dir $(HR_EXCEPT_DRIFT))
	first=$$(awk '$$1 == "remove" {print $$2; exit}' $(HR)/select/changes.txt); \
	sed "s/\"$$first\", *//; s/\"$$first\"//" signoff/wenc_hold_recovery.toml > $(HR_EXCEPT_DRIFT); \
	! cmp -s signoff/wenc_hold_recovery.toml $(HR_EXCEPT_DRIFT); \
	if $(PYTHON) eco/hold_recovery/except_list.py --changes $(HR)/select/changes.txt --toml $(HR_EXCEPT_DRIFT); then \
	  echo "hold-recovery-except: FAIL: the list without $$first passed"; exit 1; \
	else echo "hold-recovery-except: the list without $$first failed, as it must"; fi
