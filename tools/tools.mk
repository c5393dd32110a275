# Tools and their command lines, included by the top Makefile

THREADS ?= 8

# Place and route
LAYPNR ?= laypnr
PNR = $(LAYPNR) -threads $(THREADS) -no_splash -exit

# Synthesis
GATESYN ?= gatesyn
SYNTH_NETLIST := $(BUILD)/synth/$(DESIGN).v
SYNTH_INPUTS := rtl tools/synth.tcl constraints
SYNTH_COMMAND ?= $(GATESYN) tools/synth.tcl $(BUILD)/synth

# Simulator and equivalence checker
POPPY ?= poppy
EQCHECK ?= eqcheck
BENCH_COMMAND ?=
EQCHECK_COMMAND ?= sh tools/eqcheck/run.sh $(BUILD)/synth $(BUILD)/synth/eqcheck

# Liberty grading and protocol models
GRADE_COMMAND ?= tclsh scripts/grade_liberty.tcl $(BUILD)/grade && tclsh scripts/grade_check.tcl $(BUILD)/grade
MODEL_COMMAND ?=

# Each of these fails until its command line is filled in.
define run_or_fail
@if [ -z '$(strip $(2))' ]; then echo "$(1): no command line set in tools/tools.mk"; exit 1; fi
$(2)
endef

.PHONY: synth grade eqcheck bench model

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

bench:
	$(call run_or_fail,bench,$(BENCH_COMMAND))

model:
	$(call run_or_fail,model,$(MODEL_COMMAND))
