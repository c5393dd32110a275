# Tools and their command lines, included by the top Makefile

THREADS ?= 8

# Place and route
LAYPNR ?= laypnr
PNR = $(LAYPNR) -threads $(THREADS) -no_splash -exit
export FLOW_HOOKS := tools/layout_hooks.tcl

# Synthesis
GATESYN ?= gatesyn
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
SYNTH_INPUTS := rtl tools/synth.tcl constraints
SYNTH_COMMAND ?= $(GATESYN) tools/synth.tcl $(BUILD)/synth

# Simulator and equivalence checker
POPPY ?= poppy
EQCHECK ?= eqcheck
EQCHECK_RUN = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) GRADE_DIR=$(BUILD)/grade sh tools/eqcheck/run.sh
EQCHECK_COMMAND ?= $(EQCHECK_RUN) $(SYNTH_NETLIST) $(BUILD)/synth/hints $(BUILD)/synth/eqcheck
PLACED_EQUIVALENCE_COMMAND ?= $(EQCHECK_RUN) $(CI_NETLIST) $(BUILD)/synth/hints $(BUILD)/ci/eqcheck scan

# Liberty grading
GRADE_COMMAND ?= tclsh scripts/grade_liberty.tcl $(BUILD)/grade && tclsh scripts/grade_check.tcl $(BUILD)/grade

# Each of these fails until its command line is filled in.
define run_or_fail
@if [ -z '$(strip $(2))' ]; then echo "$(1): no command line set in tools/tools.mk"; exit 1; fi
$(2)
endef

.PHONY: synth grade eqcheck eqcheck-selftest

synth: $(SYNTH_NETLIST)

$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(SYNTH_INPUTS))

$(SYNTH_NETLIST): $(BUILD)/synth/inputs.sha $(BUILD)/grade/done
	$(call run_or_fail,synth,$(SYNTH_COMMAND))

grade: $(BUILD)/grade/done

$(BUILD)/grade/inputs.sha: FORCE
	$(call stamp,scripts/grade_liberty.tcl scripts/grade_common.tcl scripts/grade_check.tcl)

$(BUILD)/grade/done: $(BUILD)/grade/inputs.sha
	$(call run_or_fail,grade,$(GRADE_COMMAND))
	touch $@

eqcheck: $(SYNTH_NETLIST)
	$(call run_or_fail,eqcheck,$(EQCHECK_COMMAND))

# The check must find a netlist of the last CI stage with one gate changed
# (the buffer at reg_ack made an inverter) unequal, and say so by exit 1.
SELFTEST_DIR := $(BUILD)/ci/eqcheck-selftest
eqcheck-selftest: ci-netlist synth
	@mkdir -p $(SELFTEST_DIR)
	tclsh tools/eqcheck/break_gate.tcl $(CI_NETLIST) $(SELFTEST_DIR)/broken.v reg_ack
	@status=0; $(EQCHECK_RUN) $(SELFTEST_DIR)/broken.v $(BUILD)/synth/hints $(SELFTEST_DIR)/work scan \
	  > $(SELFTEST_DIR)/eqcheck.out 2>&1 || status=$$?; \
	grep -h "Verdict" $(SELFTEST_DIR)/eqcheck.out; \
	if [ $$status -ne 1 ]; then \
	  tail -n 20 $(SELFTEST_DIR)/eqcheck.out; \
	  echo "eqcheck ended with exit $$status on the changed netlist, 1 expected"; exit 1; \
	fi
	@echo "eqcheck found the changed netlist unequal"

# Simulator
# The kit's cell models stand in for the clock gate cell in local runs; the
# sign-off command brings its own.
KIT_CELL_MODELS := -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                   -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
SIM_OPTIONS := --timescale 1ns/1ps --threads 4 --seed 1 -nospecify
SIM_BENCH = $(POPPY) sim $(SIM_OPTIONS) --top $(BENCH_TOP) $(BENCH_FILES) $(KIT_CELL_MODELS)
SIM_BENCH_DEPTH48 = $(POPPY) sim $(SIM_OPTIONS) -D CFA_DEPTH48 --top $(BENCH_TOP) $(BENCH_FILES) $(KIT_CELL_MODELS)
SIM_XCHECK = $(POPPY) sim $(SIM_OPTIONS) --top xcheck_tb $(XCHECK_FILES) $(KIT_CELL_MODELS)
SIM_SCAN = $(POPPY) sim $(SIM_OPTIONS) --top scan_shift_tb $(SCAN_FILES) $(addprefix -v ,$(SCAN_CELL_MODELS))

# Log lines that fail a run wherever they stand: $error, $fatal and failed
# immediate or concurrent assertions, which print as ERROR lines tagged
# [ProcAssertFail]
SIM_LOG_FAILURES := ^(ERROR|FATAL): |\[ProcAssertFail\]
BENCH_LOG_BAD := $(addprefix tools/log_excerpts/bench_log_bad/,assertion.log error.log bench_fail.log)
BENCH_LOG_GOOD := tools/log_excerpts/bench_log_good/workload.log

# Four-state check on a routed netlist, with the kit's cell models
SIM_XCHECK_NETLIST = $(POPPY) sim $(SIM_OPTIONS) --top xcheck_tb $(XCHECK_NETLIST_FILES) $(addprefix -v ,$(SCAN_CELL_MODELS))
