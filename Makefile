# Inveruno-CFA build

DESIGN := inveruno_cfa
BUILD := build
FLOW_BUILD := $(BUILD)/flow

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates.
# The stamp holds a hash of every input file (directories are walked) and is
# rewritten only when that hash changes. Two makes may judge the same stamp
# at once (a second make run beside the first), so each writes a file of its
# own and moves it into place.
define stamp
@mkdir -p $(@D)
@new=$@.new.$$$$; find $(1) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

include tools/tools.mk
include model/murphi/model.mk
include tb/bench.mk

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

# Speed grades
# One routed database is signed off at both grades. The constraints take the
# grade from CFA_GRADE. The 900 MHz grade keeps the configuration, report and
# view names of the releases before it, and the 1.0 GHz grade adds _1ghz.
GRADES := 900mhz 1ghz
grade_suffix = $(if $(filter-out 900mhz,$(1)),_$(1))
grade_name = $(DESIGN)$(call grade_suffix,$(1))

.DELETE_ON_ERROR:
.PHONY: all place ci-flow early picture check-floorplan check-floorplan-selftest clean-flow FORCE
.PHONY: cts grt drt eco gds routed-picture check-clock-layers check-clock-layers-selftest signoff
.PHONY: ci ci-signoff ci-early ci-netlist ci-equivalence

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
$(eval $(call stage_rules,place,detail_place,$(call stage_odb,scan_stitch) flow/scan_enable_tree.tcl flow/scan_flop_sizing.tcl $(TIMING_INPUTS),scan_stitch))

# Clock tree, global route, detailed route and the ECO
ROUTE_COMMON := flow/route_settings.tcl flow/route_common.tcl $(FLOW_HOOKS)
$(eval $(call stage_rules,cts,clock_tree,$(call stage_odb,place) $(TIMING_INPUTS) $(ROUTE_COMMON),place))
$(eval $(call stage_rules,grt,global_route,$(call stage_odb,cts) $(TIMING_INPUTS) $(ROUTE_COMMON),cts))
$(eval $(call stage_rules,route,detail_route,$(call stage_odb,grt) $(TIMING_INPUTS) $(ROUTE_COMMON),grt))

# ECO on the routed database, which the sign-off reads
$(eval $(call stage_rules,final,eco,$(call stage_odb,route) $(TIMING_INPUTS) $(ROUTE_COMMON),route))

PLACED := $(call stage_odb,place)
PLACED_DEF := $(FLOW_BUILD)/place/$(DESIGN).def
SCAN_CHAINS := $(FLOW_BUILD)/scan_stitch/scan_chains.txt
# The clock tree stage stitches the chains again by clock leaf.
ROUTED_CHAINS := $(FLOW_BUILD)/cts/scan_chains.txt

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

# Sign-off checks before routing at each grade, in folders of their own
early_run = $(SIGNOFF) run signoff/$(call grade_name,$(1)).toml --early $(PLACED_DEF) -j $(2) \
  --out $(BUILD)/signoff-early/$(call grade_name,$(1))

early: $(PLACED)
	status=0; $(foreach grade,$(GRADES),$(call early_run,$(grade),$(SIGNOFF_JOBS)) || status=1;) exit $$status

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

# Routed design
FINAL := $(FLOW_BUILD)/final
FINAL_ODB := $(call stage_odb,final)
FINAL_DEF := $(FINAL)/$(DESIGN).def
FINAL_GDS := $(FINAL)/$(DESIGN).gds
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram7_64x256.lef $(PLATFORM)/lef/fakeram7_64x21.lef
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

cts: $(call stage_odb,cts)
grt: $(call stage_odb,grt)
drt: $(call stage_odb,route)
eco: $(FINAL_ODB)

# The kit has no layout of the SRAM macros, so they stay empty cells.
$(FINAL_GDS): $(FINAL_ODB) flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(FINAL_DEF) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) --gds $(KIT_GDS) --no-layout fakeram --out $@

gds: $(FINAL_GDS)

# Picture of the routed design: macros and the M6 and M7 wires, which hold
# the clock trunks. At 0.55 um a pixel the cells are not drawn, and the
# picture stays under 300 KB.
runs/routed.png: $(FINAL_ODB) flow/picture.tcl flow/settings.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$@ PICTURE_RESOLUTION=0.55 PICTURE_LAYERS="M6 M7" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl

routed-picture: runs/routed.png

# Clock trunks of the routed design on M6 and M7
check-clock-layers: $(FINAL_ODB)
	CHECK_DESIGN=$(FINAL_ODB) $(PNR) -log $(FLOW_BUILD)/check_clock_layers.log scripts/check_clock_layers.tcl

# The check must fail on a design whose trunks leave M6 and M7.
CLOCK_CASE := tests/cases/check_clock_layers_bad
check-clock-layers-selftest:
	@mkdir -p $(FLOW_BUILD)/selftest
	@if CHECK_DESIGN=$(CLOCK_CASE)/design.def CHECK_CLOCK_PORTS=mesh_clk \
	    $(PNR) -log $(FLOW_BUILD)/selftest/check_clock_layers.log scripts/check_clock_layers.tcl \
	    > $(FLOW_BUILD)/selftest/check_clock_layers.out 2>&1; then \
	  echo "check_clock_layers passed a design whose trunks leave M6 and M7"; exit 1; \
	fi
	@status=0; while read -r expected; do \
	  grep -q "MISS: .*$$expected" $(FLOW_BUILD)/selftest/check_clock_layers.out || \
	    { echo "check_clock_layers did not report: $$expected"; status=1; }; \
	done < $(CLOCK_CASE)/expected.txt; \
	grep "MISS" $(FLOW_BUILD)/selftest/check_clock_layers.out; exit $$status
	@echo "check_clock_layers failed on the bad case with every expected miss"

# Whole sign-off of both grades, then the project's own checks
# The two configurations run one after the other on the one database, the
# harder grade first, each with its own folder and log and all of
# SIGNOFF_RUN_JOBS. Side by side they took more than the machine's 47 GB:
# each run's own process holds 8 to 11 GB beside its timing sessions of
# about 3.7 GB each, and run 055's first try lost its 900 MHz run to the
# out-of-memory killer. Every step runs even when an earlier one fails, and
# the target fails if any did. A release passes SIGNOFF_RUN_FLAGS=--release,
# the release bars.
SIGNOFF_RUN_JOBS ?= 10
SIGNOFF_RUN_FLAGS ?=
SIGNOFF_ORDER := 1ghz 900mhz
signoff_dir = $(BUILD)/signoff/$(call grade_name,$(1))
signoff_run = $(SIGNOFF) run signoff/$(call grade_name,$(1)).toml $(SIGNOFF_RUN_FLAGS) -j $(2) --out $(call signoff_dir,$(1))

define signoff_step
echo "signoff: $(call grade_name,$(1)) with -j $(SIGNOFF_RUN_JOBS), log in $(call signoff_dir,$(1)).log"; \
$(call signoff_run,$(1),$(SIGNOFF_RUN_JOBS)) > $(call signoff_dir,$(1)).log 2>&1; \
echo $$? > $(call signoff_dir,$(1)).status;
endef

define signoff_result
tail -n 40 $(call signoff_dir,$(1)).log; \
if [ "$$(cat $(call signoff_dir,$(1)).status 2> /dev/null)" = 0 ]; then \
  echo "signoff: $(call grade_name,$(1)) ended with exit 0"; \
else echo "signoff: $(call grade_name,$(1)) FAILED, log in $(call signoff_dir,$(1)).log"; status=1; fi;
endef

# The runs and the own checks stand on separate lines, because make -n runs
# every line that calls make.
signoff: $(FINAL_GDS) handoff $(SCAN_VT_MODELS)
	@mkdir -p $(BUILD)/signoff
	@rm -f $(foreach grade,$(GRADES),$(call signoff_dir,$(grade)).status)
	$(foreach grade,$(SIGNOFF_ORDER),$(call signoff_step,$(grade)))
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-clock-layers || status=1; \
	$(MAKE) --no-print-directory xcheck || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist-selftest || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL)/$(DESIGN).v SCAN_CHAIN_LIST=$(ROUTED_CHAINS) || status=1; \
	$(MAKE) --no-print-directory check-vt-share || status=1; \
	$(MAKE) --no-print-directory check-utilization || status=1; \
	$(MAKE) --no-print-directory check-clock-gating || status=1; \
	$(MAKE) --no-print-directory cell-classes || status=1; \
	$(MAKE) --no-print-directory timing-table || status=1; \
	$(MAKE) --no-print-directory pick-paths || status=1; \
	$(MAKE) --no-print-directory check-pin-order || status=1; \
	$(MAKE) --no-print-directory check-lef-pins || status=1; \
	$(MAKE) --no-print-directory handoff-check || status=1; \
	$(foreach grade,$(GRADES),$(call signoff_result,$(grade))) \
	exit $$status

# One grade alone (make signoff-900mhz, make signoff-1ghz) on the database
# and views that are built, between layouts. Nothing is made again, and the
# run takes every core of SIGNOFF_RUN_JOBS.
SIGNOFF_GRADE_TARGETS := $(addprefix signoff-,$(GRADES))
.PHONY: $(SIGNOFF_GRADE_TARGETS)

$(SIGNOFF_GRADE_TARGETS): signoff-%:
	@for file in $(FINAL_DEF) $(FINAL_GDS); do \
	  test -f $$file || { echo "no routed design at $$file, run make signoff first"; exit 1; }; done
	$(call signoff_run,$*,$(SIGNOFF_RUN_JOBS))

# Continuous integration
# Every step runs with its output in a log of its own. The sign-off groups
# on the sources (the bench and its mutants take most of the time) run in
# the background beside the flow for each grade, and so do the early
# sign-offs once the design is placed. CI waits for all four at the end. The
# first failure stops the run and prints the end of its log. CI runs the flow
# on to detailed placement, because the keep-out check needs legal cells.
# The two source-check runs take 5 cores each and the two early runs 3, so
# that with the flow's steps they keep near the 15 cores of the CI machine.
# An early run of one grade took 7 minutes on 3 cores.
CI_GROUPS ?= lock,design,bench,mutants,coverage
CI_SIGNOFF_JOBS ?= 5
CI_EARLY_JOBS ?= 3
CI_DIR := $(BUILD)/ci
CI_NETLIST := $(FLOW_BUILD)/place/$(DESIGN).v
CI_SIGNOFF_STEPS := $(addprefix ci-signoff-,$(GRADES))
CI_EARLY_STEPS := $(addprefix ci-early-,$(GRADES))
CI_STEPS := synth ci-flow ci-netlist ci-equivalence check-floorplan check-floorplan-selftest \
            check-clock-layers-selftest xcheck xcheck-selftest bench-log-selftest bench-depth48 scan-shift \
            scan-shift-selftest ci-vt-share cell-classes-selftest check-clock-gating-selftest \
            check-utilization-selftest check-pin-order-selftest check-lef-pins-selftest timing-table-selftest \
            formal-head-bank formal-head-bank-selftest

define ci_report
printf 'ci: %-26s %-4s %3dm%02ds\n' $(1) $(2) $$(($(3) / 60)) $$(($(3) % 60))
endef

# Shell variable of a background step
ci_variable = $(subst -,_,$(1))

# A background step: its status file is written when it ends. Each step
# gets a process group of its own, so that a failure or an interrupt stops
# it with every tool that it started.
define ci_background
$(call ci_variable,$(1))_start=$$(date +%s); \
setsid sh -c '$(MAKE) --no-print-directory $(1) > $(CI_DIR)/logs/$(1).log 2>&1; echo $$? > $(CI_DIR)/$(1).status' & \
$(call ci_variable,$(1))_pid=$$!; \
background="$$background -$$!";
endef

# Waits for a background step and reports it; a failure stops CI.
define ci_wait
wait $$$(call ci_variable,$(1))_pid; \
if [ "$$(cat $(CI_DIR)/$(1).status)" = 0 ]; then result=pass; else result=FAIL; fi; \
secs=$$(( $$(date +%s) - $$$(call ci_variable,$(1))_start )); $(call ci_report,$(1),$$result,$$secs); \
if [ $$result = FAIL ]; then \
  tail -n 40 $(CI_DIR)/logs/$(1).log; echo "ci: $(1) failed, log in $(CI_DIR)/logs/$(1).log"; \
  kill -TERM $$background 2> /dev/null; exit 1; fi;
endef

ci:
	@mkdir -p $(CI_DIR)/logs
	@rm -f $(CI_DIR)/*.status
	@begin=$$(date +%s); \
	if ! $(MAKE) --no-print-directory grade > $(CI_DIR)/logs/grade.log 2>&1; then \
	  tail -n 40 $(CI_DIR)/logs/grade.log; echo "ci: stopped at grade"; exit 1; fi; \
	secs=$$(( $$(date +%s) - begin )); $(call ci_report,grade,pass,$$secs); \
	background=""; \
	trap 'kill -TERM $$background 2> /dev/null; exit 1' INT TERM; \
	$(foreach step,$(CI_SIGNOFF_STEPS),$(call ci_background,$(step))) \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_DIR)/logs/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
	  secs=$$(( $$(date +%s) - start )); $(call ci_report,$$step,$$result,$$secs); \
	  if [ $$result = FAIL ]; then \
	    tail -n 40 $(CI_DIR)/logs/$$step.log; \
	    echo "ci: stopped at $$step, log in $(CI_DIR)/logs/$$step.log"; \
	    kill -TERM $$background 2> /dev/null; exit 1; \
	  fi; \
	  if [ $$step = ci-flow ]; then \
	    $(foreach step,$(CI_EARLY_STEPS),$(call ci_background,$(step))) \
	  fi; \
	done; \
	$(foreach step,$(CI_EARLY_STEPS) $(CI_SIGNOFF_STEPS),$(call ci_wait,$(step))) \
	secs=$$(( $$(date +%s) - begin )); $(call ci_report,total,pass,$$secs)

# Source checks of each grade
.PHONY: $(CI_SIGNOFF_STEPS) $(CI_EARLY_STEPS)
ci-signoff: $(CI_SIGNOFF_STEPS)

$(CI_SIGNOFF_STEPS): ci-signoff-%: $(GRADE_LIB)/SS
	$(SIGNOFF) run signoff/$(call grade_name,$*).toml --only $(CI_GROUPS) -j $(CI_SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff-ci/$(call grade_name,$*)

# The early sign-off of the placed design that ci-flow left, with no
# prerequisites, so that it runs beside the other steps without making any
# stage again
ci-early: $(CI_EARLY_STEPS)

$(CI_EARLY_STEPS): ci-early-%:
	@test -f $(PLACED_DEF) || { echo "no placed design at $(PLACED_DEF)"; exit 1; }
	$(call early_run,$*,$(CI_EARLY_JOBS))

# Netlist of the placed design, scan flops and chains included, without the
# tap cells
$(CI_NETLIST): $(PLACED) flow/write_netlist.tcl flow/settings.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ $(PNR) -log $(FLOW_BUILD)/place/write_netlist.log flow/write_netlist.tcl

ci-netlist: $(CI_NETLIST)

ci-equivalence: $(CI_NETLIST) $(SYNTH_NETLIST)
	$(call run_or_fail,equivalence,$(PLACED_EQUIVALENCE_COMMAND))

clean-flow:
	rm -rf $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/macros $(FLOW_BUILD)/pins $(FLOW_BUILD)/pdn \
	  $(FLOW_BUILD)/scan_swap $(FLOW_BUILD)/global_place $(FLOW_BUILD)/scan_stitch $(FLOW_BUILD)/place \
	  $(FLOW_BUILD)/cts $(FLOW_BUILD)/grt $(FLOW_BUILD)/route $(FLOW_BUILD)/final

FORCE:

# Own sign-off scripts: scan shift, threshold-voltage share, cell classes,
# clock gating and utilization
include scripts/checks.mk
include scripts/layout_checks.mk

# Hand-off views, pin-order table and clock picture
include flow/handoff.mk

# SLVT share of the placed design, as CI has no routed one
ci-vt-share: $(PLACED)
	$(MAKE) --no-print-directory check-vt-share VT_SHARE_DESIGN=$(PLACED)
