# Release 1.2: functional ECO on the routed release 1.1 database
# Included by the top Makefile after the flow's, checks' and hand-off rules.
#
# The patches in eco/ are applied to a copy of the sources in build/eco/src.
# The patched RTL is synthesized there with the release's synthesis script,
# the cones of the changed registers are taken from that netlist, and
# flow/eco_function.tcl brings them into the routed database.

.PHONY: eco-src eco-synth eco-function eco-gds eco-handoff eco-handoff-views eco-signoff eco-checks eco-xcheck
.PHONY: eco-xcheck-selftest eco-scan-shift eco-equivalence ci-eco-signoff

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := rtl model tb constraints sim
ECO_SYNTH_NETLIST := $(ECO_DIR)/synth/$(DESIGN).v
ECO_CONES := $(ECO_DIR)/cones
ECO_FINAL := $(ECO_DIR)/flow/function
ECO_ODB := $(ECO_FINAL)/$(DESIGN).odb
ECO_DEF := $(ECO_FINAL)/$(DESIGN).def
ECO_GDS := $(ECO_FINAL)/$(DESIGN).gds
ECO_NETLIST := $(ECO_FINAL)/$(DESIGN).v
ECO_CHAINS := $(ECO_FINAL)/scan_chains.txt
ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_CHECKS := $(ECO_DIR)/checks
ECO_SIGNOFF_DIR := $(BUILD)/signoff/$(DESIGN)_eco

# Patched copy of the sources
$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(ECO_SOURCES) $(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(addprefix $(ECO_SRC)/,$(ECO_SOURCES))
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	cd $(ECO_SRC) && for patch in $(ECO_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; done
	mkdir -p $(ECO_SRC)/build
	ln -sfn ../../../grade $(ECO_SRC)/build/grade
	touch $@

eco-src: $(ECO_SRC)/applied

# Synthesis of the patched RTL
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/applied $(BUILD)/grade/done tools/synth.tcl
	$(call run_or_fail,eco synthesis,$(ECO_SYNTH_COMMAND))

eco-synth: $(ECO_SYNTH_NETLIST)

eco-equivalence: $(ECO_SYNTH_NETLIST)
	$(call run_or_fail,eco equivalence,$(ECO_EQCHECK_COMMAND))

# Rectification modules, each synthesized alone
ECO_RECTIFY_SOURCES := $(sort $(wildcard eco/rectify/*.sv))
ECO_RECTIFY_NETLISTS := $(patsubst eco/rectify/%.sv,$(ECO_DIR)/rectify/%.v,$(ECO_RECTIFY_SOURCES))

$(ECO_DIR)/rectify/%.v: eco/rectify/%.sv tools/eco_rectify.tcl $(BUILD)/grade/done
	@mkdir -p $(@D)
	$(call run_or_fail,eco rectification,$(ECO_RECTIFY_COMMAND))

# Edit list: new registers, the cones of the registers whose fan-in reaches
# them or their rectification, and the cells that these leave without a load
$(ECO_CONES)/edits.tcl: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(FINAL_ODB) flow/eco_cones.py flow/eco_netlist.py \
    eco/rectify/connections.txt $(ECO_RECTIFY_NETLISTS)
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/eco_cones.py $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(FINAL)/$(DESIGN).v $@ $(@D)/report.txt \
	  eco/rectify/connections.txt $(ECO_DIR)/rectify

# ECO stage on the routed database
ECO_STAGE_INPUTS := $(ECO_CONES)/edits.tcl $(FINAL_ODB) $(ROUTED_CHAINS) $(FLOW_BUILD)/grt/congestion_after_repair.rpt flow/eco_function.tcl \
  $(FLOW_COMMON) $(TIMING_INPUTS) $(ROUTE_COMMON)

$(ECO_FINAL)/inputs.sha: $(ECO_STAGE_INPUTS) FORCE
	$(call stamp,$(ECO_STAGE_INPUTS))

$(ECO_ODB): $(ECO_FINAL)/inputs.sha
	FLOW_IN=$(FINAL_ODB) FLOW_OUT=$(@D) ECO_EDITS=$(ECO_CONES)/edits.tcl ECO_CHAINS=$(ROUTED_CHAINS) \
	  ECO_BASE_CONGESTION=$(FLOW_BUILD)/grt/congestion_after_repair.rpt \
	  $(PNR) -log $(@D)/function.log flow/eco_function.tcl

$(ECO_DEF) $(ECO_NETLIST) $(ECO_CHAINS): $(ECO_ODB) ;

eco-function: $(ECO_ODB)

$(ECO_GDS): $(ECO_ODB) flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py --def $(ECO_DEF) --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(KIT_LEFS) --gds $(KIT_GDS) --no-layout fakeram --out $@

eco-gds: $(ECO_GDS)

# Hand-off views of the ECO database
ECO_HANDOFF_VARS := HANDOFF_DB=$(ECO_FINAL) HANDOFF_DIR=$(ECO_HANDOFF)

eco-handoff: $(ECO_GDS)
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

# The release's committed views come from the ECO database.
eco-handoff-views: eco-handoff
	$(MAKE) --no-print-directory handoff-views $(ECO_HANDOFF_VARS) VIEWS_DIR=views

# Four-state check and scan shift on the ECO netlist
XCHECK_NETLIST_FILES = sim/macros/cfa_sram_fault.sv $(wildcard sim/macros/*.v) $(ECO_NETLIST) tb/xcheck_tb.sv

eco-xcheck: $(ECO_NETLIST) $(SCAN_VT_MODELS)
	@mkdir -p $(ECO_CHECKS)
	$(SIM_XCHECK_NETLIST) +netlist > $(ECO_CHECKS)/xcheck.log 2>&1
	@grep -qx "XCHECK PASS" $(ECO_CHECKS)/xcheck.log

# The check on the netlist must fail when a control output is unknown. The
# netlist passes even with every reset released from time 0, so a missing
# reset is no bad input for it.
eco-xcheck-selftest: $(ECO_NETLIST) $(SCAN_VT_MODELS)
	@mkdir -p $(ECO_CHECKS)
	@if $(SIM_XCHECK_NETLIST) +netlist +unknown_error > $(ECO_CHECKS)/xcheck_unknown.log 2>&1 && \
	    grep -qx "XCHECK PASS" $(ECO_CHECKS)/xcheck_unknown.log; then \
	  echo "four-state check of the ECO netlist passed an unknown reg_error"; exit 1; fi
	@echo "four-state check of the ECO netlist failed on an unknown reg_error, as it must"

eco-scan-shift: $(ECO_NETLIST) $(ECO_CHAINS)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_NETLIST) SCAN_CHAIN_LIST=$(ECO_CHAINS) \
	  SCAN_DIR=$(ECO_CHECKS)/scan

# Sign-off of the ECO database and the project's own checks on it
eco-checks: $(ECO_ODB)
	@mkdir -p $(ECO_CHECKS)
	@status=0; \
	CHECK_DESIGN=$(ECO_ODB) CHECK_CHAINS=$(ECO_CHAINS) CHECK_ROUTED=1 \
	  $(PNR) -log $(ECO_CHECKS)/check_floorplan.log scripts/check_floorplan.tcl || status=1; \
	CHECK_DESIGN=$(ECO_ODB) $(PNR) -log $(ECO_CHECKS)/check_clock_layers.log scripts/check_clock_layers.tcl || status=1; \
	$(MAKE) --no-print-directory eco-xcheck || status=1; \
	$(MAKE) --no-print-directory eco-xcheck-selftest || status=1; \
	$(MAKE) --no-print-directory eco-scan-shift || status=1; \
	$(MAKE) --no-print-directory check-vt-share VT_SHARE_DESIGN=$(ECO_ODB) CHECK_LOG_DIR=$(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-utilization ROUTED_DESIGN=$(ECO_ODB) CHECK_LOG_DIR=$(ECO_CHECKS) \
	  UTILIZATION_SIGNOFF_REPORT=$(ECO_SIGNOFF_DIR)/report.json || status=1; \
	$(MAKE) --no-print-directory check-clock-gating ROUTED_DESIGN=$(ECO_ODB) CHECK_LOG_DIR=$(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory cell-classes ROUTED_DESIGN=$(ECO_ODB) CHECK_LOG_DIR=$(ECO_CHECKS) \
	  CELL_CLASSES_NETLIST="$(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST)" || status=1; \
	$(MAKE) --no-print-directory timing-table TIMING_REPORT=$(ECO_SIGNOFF_DIR)/report.json \
	  TIMING_TABLE=$(ECO_SIGNOFF_DIR)/../timing_table_eco.rst || status=1; \
	$(MAKE) --no-print-directory check-pin-order $(ECO_HANDOFF_VARS) || status=1; \
	$(MAKE) --no-print-directory handoff-check $(ECO_HANDOFF_VARS) || status=1; \
	exit $$status

# The two configurations share runs/signoff.csv, so a run that records the
# ECO's figures gives ECO_SIGNOFF_RUN_FLAGS=--record alone.
ECO_SIGNOFF_RUN_FLAGS ?= $(SIGNOFF_RUN_FLAGS)

eco-signoff: $(ECO_GDS) eco-handoff
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml $(ECO_SIGNOFF_RUN_FLAGS) -j $(SIGNOFF_RUN_JOBS) --out $(ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# CI: the ECO configuration's sources, bench, mutants and coverage
# CI starts it once eco-synth has made the patched copy, and it makes
# nothing itself, so that it can run beside the other steps.
ci-eco-signoff:
	@test -f $(ECO_SRC)/applied || { echo "no patched copy at $(ECO_SRC)"; exit 1; }
	$(SIGNOFF) run signoff/$(DESIGN)_eco.toml --only $(CI_GROUPS) -j $(CI_SIGNOFF_JOBS) --out $(BUILD)/signoff-ci-eco
