# Cell classes, clock gating and utilization of the routed design
# Included at the end of the Makefile, after the flow's targets are defined.

.PHONY: cell-classes cell-classes-selftest check-clock-gating check-clock-gating-selftest
.PHONY: check-utilization check-utilization-selftest

ROUTED_DESIGN ?= $(FINAL_ODB)
CHECK_LOG_DIR ?= $(FLOW_BUILD)
LAYOUT_SELFTEST_DIR := $(CHECK_LOG_DIR)/selftest

# Cells by class
# Resized cells are found against the netlist that the layout was built from.
CELL_CLASSES_NETLIST ?= $(NETLIST)
CELL_CLASSES_REPORT ?= $(CHECK_LOG_DIR)/cell_classes.rst

cell-classes: $(ROUTED_DESIGN)
	CHECK_DESIGN=$(ROUTED_DESIGN) CHECK_NETLIST="$(CELL_CLASSES_NETLIST)" CHECK_REPORT=$(CELL_CLASSES_REPORT) \
	  $(PNR) -log $(CHECK_LOG_DIR)/cell_classes.log scripts/cell_classes.tcl

# A gate that repair cloned fits no class, and the script must name it.
GATING_CASE := tests/cases/check_clock_gating_bad
cell-classes-selftest:
	@mkdir -p $(LAYOUT_SELFTEST_DIR)
	@if CHECK_DESIGN=$(GATING_CASE)/design.def CHECK_REPORT=$(LAYOUT_SELFTEST_DIR)/cell_classes.rst \
	    $(PNR) -log $(LAYOUT_SELFTEST_DIR)/cell_classes.log scripts/cell_classes.tcl \
	    > $(LAYOUT_SELFTEST_DIR)/cell_classes.out 2>&1; then \
	  echo "cell_classes passed a design with an unclassified cell"; exit 1; fi
	@grep "MISS: clone12 .* fits no class" $(LAYOUT_SELFTEST_DIR)/cell_classes.out || \
	  { echo "cell_classes did not name the unclassified cell"; exit 1; }
	@echo "cell_classes failed on the unclassified cell, as it must"

# Clock gating
# Every ungated flop must fall in a group of scripts/ungated_registers.txt,
# and every group there must still match a flop.
check-clock-gating: $(ROUTED_DESIGN)
	CHECK_DESIGN=$(ROUTED_DESIGN) $(PNR) -log $(CHECK_LOG_DIR)/check_clock_gating.log scripts/check_clock_gating.tcl

# The bad case has an ungated group that its list lacks and a listed group
# that its design lacks.
check-clock-gating-selftest:
	@mkdir -p $(LAYOUT_SELFTEST_DIR)
	@if CHECK_DESIGN=$(GATING_CASE)/design.def CHECK_UNGATED_LIST=$(GATING_CASE)/ungated_registers.txt \
	    $(PNR) -log $(LAYOUT_SELFTEST_DIR)/check_clock_gating.log scripts/check_clock_gating.tcl \
	    > $(LAYOUT_SELFTEST_DIR)/check_clock_gating.out 2>&1; then \
	  echo "check_clock_gating passed a list with a group missing"; exit 1; \
	fi
	@status=0; while read -r expected; do \
	  grep -q "MISS: .*$$expected" $(LAYOUT_SELFTEST_DIR)/check_clock_gating.out || \
	    { echo "check_clock_gating did not report: $$expected"; status=1; }; \
	done < $(GATING_CASE)/expected.txt; \
	grep "MISS" $(LAYOUT_SELFTEST_DIR)/check_clock_gating.out; exit $$status
	@echo "check_clock_gating failed on the bad case with every expected miss"

# Utilization
# The sign-off report's figure is printed beside the check's own.
UTILIZATION_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(DESIGN)/report.json

check-utilization: $(ROUTED_DESIGN)
	CHECK_DESIGN=$(ROUTED_DESIGN) CHECK_SIGNOFF_REPORT=$(UTILIZATION_SIGNOFF_REPORT) \
	  $(PNR) -log $(CHECK_LOG_DIR)/check_utilization.log scripts/check_utilization.tcl

# The case is a small design at exactly 52%. The check must pass it at the
# floorplan's target and fail it with the target moved to 45%.
UTILIZATION_CASE := tests/cases/check_utilization_bad
check-utilization-selftest:
	@mkdir -p $(LAYOUT_SELFTEST_DIR)
	@CHECK_DESIGN=$(UTILIZATION_CASE)/design.def \
	  $(PNR) -log $(LAYOUT_SELFTEST_DIR)/check_utilization.log scripts/check_utilization.tcl \
	  > $(LAYOUT_SELFTEST_DIR)/check_utilization_target.out 2>&1 || \
	  { cat $(LAYOUT_SELFTEST_DIR)/check_utilization_target.out; \
	    echo "check_utilization failed a design on its target"; exit 1; }
	@if CHECK_DESIGN=$(UTILIZATION_CASE)/design.def CHECK_UTILIZATION_TARGET=45 \
	    $(PNR) -log $(LAYOUT_SELFTEST_DIR)/check_utilization.log scripts/check_utilization.tcl \
	    > $(LAYOUT_SELFTEST_DIR)/check_utilization.out 2>&1; then \
	  echo "check_utilization passed with the target moved to 45%"; exit 1; fi
	@status=0; while read -r expected; do \
	  grep -q "MISS: .*$$expected" $(LAYOUT_SELFTEST_DIR)/check_utilization.out || \
	    { echo "check_utilization did not report: $$expected"; status=1; }; \
	done < $(UTILIZATION_CASE)/expected.txt; \
	grep "MISS" $(LAYOUT_SELFTEST_DIR)/check_utilization.out; exit $$status
	@echo "check_utilization passed the design on its target and failed it at 45%, as it must"

# LEF pins against release 1.4
# Release 1.5 keeps the outline of release 1.4, so the hand-off LEF must have
# the same size and every pin the same direction, use, layers and shapes.
# The reference table is generated from the LEF committed with release 1.4.
.PHONY: check-lef-pins check-lef-pins-selftest lef-pins-reference

LEF_PINS := tclsh scripts/check_lef_pins.tcl
LEF_PINS_LEF ?= $(HANDOFF_DIR)/$(DESIGN).lef
LEF_PINS_REFERENCE ?= tests/cases/lef_pins_release_1.4.txt
LEF_PINS_RELEASE := 24f146c
LEF_PINS_RELEASE_LEF := $(CHECK_LOG_DIR)/lef_pins/$(LEF_PINS_RELEASE).lef

check-lef-pins:
	$(LEF_PINS) $(LEF_PINS_LEF) $(LEF_PINS_REFERENCE)

$(LEF_PINS_RELEASE_LEF):
	@mkdir -p $(@D)
	git show $(LEF_PINS_RELEASE):views/$(DESIGN).lef > $@

lef-pins-reference: $(LEF_PINS_RELEASE_LEF)
	{ echo "# Generated by make lef-pins-reference, which runs scripts/check_lef_pins.tcl -table on views/$(DESIGN).lef of commit $(LEF_PINS_RELEASE) (release 1.4)"; \
	  $(LEF_PINS) -table $(LEF_PINS_RELEASE_LEF); } > $(LEF_PINS_REFERENCE).new || { rm -f $(LEF_PINS_REFERENCE).new; exit 1; }
	mv $(LEF_PINS_REFERENCE).new $(LEF_PINS_REFERENCE)

# The check must fail on the bad case with exactly its expected misses, on a
# missing LEF, a LEF without pins and one with a statement it does not read,
# and pass release 1.4's own LEF with every pin compared. The bad case's
# table holds lines of the release 1.4 table only.
LEF_PINS_CASE := tests/cases/lef_pins_bad
LEF_PINS_SELFTEST := $(LAYOUT_SELFTEST_DIR)/lef_pins

check-lef-pins-selftest: $(LEF_PINS_RELEASE_LEF)
	@mkdir -p $(LEF_PINS_SELFTEST)
	@if grep -v "^#" $(LEF_PINS_CASE)/reference.txt | grep -vxF -f $(LEF_PINS_REFERENCE); then \
	  echo "these lines of the bad case's table are not in $(LEF_PINS_REFERENCE)"; exit 1; fi
	@if $(LEF_PINS) $(LEF_PINS_CASE)/$(DESIGN).lef $(LEF_PINS_CASE)/reference.txt > $(LEF_PINS_SELFTEST)/bad.out 2>&1; then \
	  echo "check_lef_pins passed a LEF with moved, changed, missing and added pins"; exit 1; fi
	@status=0; while read -r expected; do \
	  grep "^MISS: " $(LEF_PINS_SELFTEST)/bad.out | grep -qF "$$expected" || \
	    { echo "check_lef_pins did not report: $$expected"; status=1; }; \
	done < $(LEF_PINS_CASE)/expected.txt; \
	found=$$(grep -c '^MISS: ' $(LEF_PINS_SELFTEST)/bad.out); wanted=$$(wc -l < $(LEF_PINS_CASE)/expected.txt); \
	if [ "$$found" -ne "$$wanted" ]; then \
	  echo "check_lef_pins reported $$found misses, $$wanted expected"; status=1; fi; \
	cat $(LEF_PINS_SELFTEST)/bad.out; exit $$status
	@rm -f $(LEF_PINS_SELFTEST)/absent.lef
	@status=0; for case in "$(LEF_PINS_SELFTEST)/absent.lef|no readable file" \
	    "$(LEF_PINS_CASE)/no_pins.lef|no PIN in MACRO" "$(LEF_PINS_CASE)/unread.lef|VIA in a PORT is not read"; do \
	  lef=$${case%%|*}; message=$${case#*|}; \
	  if $(LEF_PINS) $$lef $(LEF_PINS_REFERENCE) > $(LEF_PINS_SELFTEST)/unread.out 2>&1; then \
	    echo "check_lef_pins passed $$lef"; status=1; fi; \
	  grep "^MISS: .*$$message" $(LEF_PINS_SELFTEST)/unread.out || \
	    { echo "check_lef_pins did not report on $$lef: $$message"; status=1; }; \
	done; exit $$status
	@pins=$$(grep -c "^pin " $(LEF_PINS_REFERENCE)); \
	$(LEF_PINS) $(LEF_PINS_RELEASE_LEF) $(LEF_PINS_REFERENCE) > $(LEF_PINS_SELFTEST)/release.out 2>&1 && \
	  grep -x "check_lef_pins: $$pins pins compared, 0 misses" $(LEF_PINS_SELFTEST)/release.out || \
	  { cat $(LEF_PINS_SELFTEST)/release.out; echo "check_lef_pins failed release 1.4's own LEF"; exit 1; }
	@echo "check_lef_pins failed on every bad input and passed release 1.4's LEF, as it must"

# Failing setup endpoints by class at one speed grade and corner, with the
# SRAM margins at SS_aged, on the sign-off's parasitics of that grade. A
# report, not a check: it lists and passes whatever it finds.
.PHONY: speed-trial
TRIAL_GRADE ?= 1ghz
TRIAL_CORNER ?= SS_aged
TRIAL_WINDOW ?= 0
TRIAL_DB ?= $(FINAL_ODB)
TRIAL_SPEF ?= $(BUILD)/signoff/$(DESIGN)$(if $(filter-out 900mhz,$(TRIAL_GRADE)),_$(TRIAL_GRADE))/parasitics/$(TRIAL_CORNER).spef
TRIAL_REPORT ?= $(BUILD)/trial/$(TRIAL_GRADE)_$(TRIAL_CORNER).txt

speed-trial:
	@test -f $(TRIAL_DB) || { echo "speed-trial: no database at $(TRIAL_DB)"; exit 1; }
	@test -f $(TRIAL_SPEF) || { echo "speed-trial: no parasitics at $(TRIAL_SPEF)"; exit 1; }
	@mkdir -p $(dir $(TRIAL_REPORT))
	TRIAL_GRADE=$(TRIAL_GRADE) TRIAL_CORNER=$(TRIAL_CORNER) TRIAL_WINDOW=$(TRIAL_WINDOW) TRIAL_DB=$(TRIAL_DB) \
	  TRIAL_SPEF=$(TRIAL_SPEF) TRIAL_LIBS=$(GRADE_LIB)/$(firstword $(subst _, ,$(TRIAL_CORNER))) \
	  TRIAL_REPORT=$(TRIAL_REPORT) FLOW_OUT=$(dir $(TRIAL_REPORT)) \
	  $(PNR) -log $(TRIAL_REPORT).log scripts/speed_trial.tcl > $(TRIAL_REPORT).out 2>&1 || \
	  { tail -n 20 $(TRIAL_REPORT).out; exit 1; }
	@cat $(TRIAL_REPORT)
