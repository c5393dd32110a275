# Inveruno-CFA build

DESIGN := inveruno_cfa
BUILD := build
FLOW_BUILD := $(BUILD)/flow

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates.
# The stamp holds a hash of every input file (directories are walked) and is
# rewritten only when that hash changes.
define stamp
@mkdir -p $(@D)
@find $(1) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

include tools/tools.mk
include model/murphi/model.mk

# Design inputs
NETLIST ?= $(SYNTH_NETLIST)
SDC ?= constraints/$(DESIGN).sdc
SDC_DIR ?= $(dir $(SDC))
GRADE_LIB := $(BUILD)/grade/lib
LIB_SETUP ?= $(GRADE_LIB)/SS
LIB_HOLD ?= $(GRADE_LIB)/FF

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export FLOW_NETLIST := $(NETLIST)
export FLOW_SDC := $(SDC)
export FLOW_LIBS_SETUP := $(LIB_SETUP)
export FLOW_LIBS_HOLD := $(LIB_HOLD)

OPENROAD ?= openroad
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4

.DELETE_ON_ERROR:
.PHONY: all place ci-flow early picture check-floorplan check-floorplan-selftest clean-flow FORCE
.PHONY: ci ci-signoff ci-netlist ci-equivalence

all: place picture check-floorplan

$(GRADE_LIB)/%:
	$(MAKE) grade

FLOW_COMMON := flow/common.tcl flow/settings.tcl
TIMING_INPUTS := $(SDC) $(SDC_DIR) $(LIB_SETUP) $(LIB_HOLD)

# stage_rules: output folder, script, inputs, folder of the previous stage
define stage_rules
$(FLOW_BUILD)/$(1)/inputs.sha: $(3) flow/$(2).tcl $(FLOW_COMMON) FORCE
	$$(call stamp,$(3) flow/$(2).tcl $(FLOW_COMMON))

$(FLOW_BUILD)/$(1)/$(DESIGN).odb: $(FLOW_BUILD)/$(1)/inputs.sha
	FLOW_IN=$(FLOW_BUILD)/$(4)/$(DESIGN).odb FLOW_OUT=$$(@D) $$(PNR) -log $$(@D)/$(1).log flow/$(2).tcl
endef

stage_odb = $(FLOW_BUILD)/$(1)/$(DESIGN).odb

$(eval $(call stage_rules,floorplan,floorplan,$(NETLIST) $(TIMING_INPUTS),none))
$(eval $(call stage_rules,macros,macros,$(call stage_odb,floorplan),floorplan))
$(eval $(call stage_rules,pins,pins,$(call stage_odb,macros) flow/pin_order.txt,macros))
$(eval $(call stage_rules,pdn,pdn,$(call stage_odb,pins),pins))
$(eval $(call stage_rules,scan_swap,scan_swap,$(call stage_odb,pdn),pdn))
$(eval $(call stage_rules,global_place,global_place,$(call stage_odb,scan_swap) $(TIMING_INPUTS),scan_swap))
$(eval $(call stage_rules,scan_stitch,scan_stitch,$(call stage_odb,global_place),global_place))
$(eval $(call stage_rules,place,detail_place,$(call stage_odb,scan_stitch) $(TIMING_INPUTS),scan_stitch))

PLACED := $(call stage_odb,place)
PLACED_DEF := $(FLOW_BUILD)/place/$(DESIGN).def
SCAN_CHAINS := $(FLOW_BUILD)/scan_stitch/scan_chains.txt

place: $(PLACED)

# Flow through global placement, scan stitching and detailed placement, as
# CI runs it. The stage scripts stop on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply.
ci-flow: $(PLACED)

# Picture of the placed design
# Cells are only drawn at 0.27 um a pixel or finer, and that picture is too
# large to keep, so it is drawn at 0.2 um and shrunk.
runs/placed.png: $(PLACED) flow/picture.tcl flow/picture_shrink.py flow/settings.tcl
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(FLOW_BUILD)/place/placed_full.png PICTURE_RESOLUTION=0.2 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl
	$(PYTHON_EXE) flow/picture_shrink.py $(FLOW_BUILD)/place/placed_full.png $@ 2

picture: runs/placed.png

# Sign-off checks before routing, in a folder of their own
early: $(PLACED)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-early

# Floorplan and scan targets held against the placed design
check-floorplan: $(PLACED)
	CHECK_DESIGN=$(PLACED) CHECK_CHAINS=$(SCAN_CHAINS) \
	  $(PNR) -log $(FLOW_BUILD)/check_floorplan.log scripts/check_floorplan.tcl

# The check must fail on a design that breaks its rules.
CHECK_CASE := tests/cases/check_floorplan_bad
check-floorplan-selftest:
	@mkdir -p $(FLOW_BUILD)/selftest
	@if CHECK_DESIGN=$(CHECK_CASE)/design.def CHECK_CHAINS=$(CHECK_CASE)/scan_chains.txt \
	    $(PNR) -log $(FLOW_BUILD)/selftest/check_floorplan.log scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/selftest/check_floorplan.out 2>&1; then \
	  echo "check_floorplan passed a design that breaks its rules"; exit 1; \
	fi
	@status=0; while read -r expected; do \
	  grep -q "MISS: .*$$expected" $(FLOW_BUILD)/selftest/check_floorplan.out || \
	    { echo "check_floorplan did not report: $$expected"; status=1; }; \
	done < $(CHECK_CASE)/expected.txt; \
	grep "MISS" $(FLOW_BUILD)/selftest/check_floorplan.out; exit $$status
	@echo "check_floorplan failed on the bad case with every expected miss"

# Continuous integration
# Every step runs with its output in a log of its own. The first failure
# stops the run and prints the end of its log. CI runs the flow on to
# detailed placement, because the keep-out check needs legal cells.
CI_GROUPS ?= lock,design,bench
CI_DIR := $(BUILD)/ci
CI_NETLIST := $(FLOW_BUILD)/place/$(DESIGN).v
CI_STEPS := grade ci-signoff synth ci-flow ci-netlist ci-equivalence early check-floorplan check-floorplan-selftest

ci:
	@mkdir -p $(CI_DIR)/logs
	@total=0; for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/logs/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
	  seconds=$$(( $$(date +%s) - start )); total=$$(( total + seconds )); \
	  printf 'ci: %-26s %-4s %3dm%02ds\n' $$step $$result $$((seconds / 60)) $$((seconds % 60)); \
	  if [ $$result = FAIL ]; then \
	    tail -n 40 $(CI_DIR)/logs/$$step.log; \
	    echo "ci: stopped at $$step, log in $(CI_DIR)/logs/$$step.log"; exit 1; \
	  fi; \
	done; \
	printf 'ci: %-26s %-4s %3dm%02ds\n' total pass $$((total / 60)) $$((total % 60))

ci-signoff: $(GRADE_LIB)/SS
	$(SIGNOFF) run signoff/$(DESIGN).toml --only $(CI_GROUPS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-ci

# Netlist of the placed design, scan flops and chains included, without the
# tap cells
$(CI_NETLIST): $(PLACED) flow/write_netlist.tcl flow/settings.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) -log $(FLOW_BUILD)/place/write_netlist.log flow/write_netlist.tcl

ci-netlist: $(CI_NETLIST)

ci-equivalence: $(CI_NETLIST) $(SYNTH_NETLIST)
	$(call run_or_fail,equivalence,$(PLACED_EQUIVALENCE_COMMAND))

clean-flow:
	rm -rf $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/macros $(FLOW_BUILD)/pins $(FLOW_BUILD)/pdn \
	  $(FLOW_BUILD)/scan_swap $(FLOW_BUILD)/global_place $(FLOW_BUILD)/scan_stitch $(FLOW_BUILD)/place

FORCE:
