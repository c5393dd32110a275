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
