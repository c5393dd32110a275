# Scan shift and threshold-voltage checks
# Included at the end of the Makefile, after the flow's targets are defined.

.PHONY: scan-shift scan-shift-selftest check-vt-share check-vt-share-selftest timing-table timing-table-selftest

SCAN_DIR := $(BUILD)/scan
SCAN_NETLIST ?= $(CI_NETLIST)
SCAN_CHAIN_LIST ?= $(SCAN_CHAINS)
CHECK_LOG_DIR ?= $(FLOW_BUILD)

$(SCAN_CHAINS): $(call stage_odb,scan_stitch) ;

# Cell models
# The kit has simulation models of its RVT cells only. Copies renamed for
# LVT and SLVT are made at run time, with the same function, and the UDPs
# are left in the originals so that no primitive is defined twice.
KIT_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_RVT_MODELS = $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
SCAN_VT_MODELS = $(foreach vt,L SL,$(patsubst $(KIT_MODEL_DIR)/%.v,$(SCAN_DIR)/cells/%_$(vt).v,$(KIT_RVT_MODELS)))
SCAN_CELL_MODELS = $(KIT_RVT_MODELS) $(KIT_MODEL_DIR)/empty.v $(SCAN_VT_MODELS)

define vt_model_rule
$(SCAN_DIR)/cells/%_$(1).v: $(KIT_MODEL_DIR)/%.v
	@mkdir -p $$(@D)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' $$< > $$@
endef
$(eval $(call vt_model_rule,L))
$(eval $(call vt_model_rule,SL))

# Scan shift simulation
# Every chain of the netlist shifts a test pattern from scan_in to scan_out
# and must deliver it after exactly the number of flops in the chain list.
SCAN_FILES = sim/macros/cfa_sram_fault.sv $(wildcard sim/macros/*.v) $(SCAN_NETLIST) tb/scan_shift_tb.sv
SCAN_INPUTS = $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_VT_MODELS) tb/scan_shift_tb.sv

scan-shift: $(SCAN_INPUTS)
	@mkdir -p $(SCAN_DIR)
	$(SIM_SCAN) +chains=$(SCAN_CHAIN_LIST) > $(SCAN_DIR)/scan_shift.log 2>&1
	@grep "^SCAN" $(SCAN_DIR)/scan_shift.log || echo "SCAN FAIL no result, see $(SCAN_DIR)/scan_shift.log"
	@tail -n 1 $(SCAN_DIR)/scan_shift.log | grep -q "^SCAN PASS"

# The simulation must fail on a chain list in which chain 3 is one flop
# short, and name that chain.
SCAN_BAD_CHAIN := 3
SCAN_BAD_LIST := $(SCAN_DIR)/selftest/scan_chains_short.txt

scan-shift-selftest: $(SCAN_INPUTS)
	@mkdir -p $(SCAN_DIR)/selftest
	awk -v bad=$(SCAN_BAD_CHAIN) '$$1 == "chain" && $$2 == bad { skip = NR + $$4; $$4 = $$4 - 1 } NR == skip { next } { print }' \
	  $(SCAN_CHAIN_LIST) > $(SCAN_BAD_LIST)
	@grep "^chain $(SCAN_BAD_CHAIN) " $(SCAN_CHAIN_LIST) $(SCAN_BAD_LIST)
	@$(SIM_SCAN) +chains=$(SCAN_BAD_LIST) > $(SCAN_DIR)/selftest/scan_shift.log 2>&1 || true
	@grep "^SCAN" $(SCAN_DIR)/selftest/scan_shift.log || true
	@if grep -q "^SCAN PASS" $(SCAN_DIR)/selftest/scan_shift.log; then \
	  echo "scan shift passed a chain list with chain $(SCAN_BAD_CHAIN) one flop short"; exit 1; fi
	@grep -q "^SCAN FAIL chain $(SCAN_BAD_CHAIN):" $(SCAN_DIR)/selftest/scan_shift.log || \
	  { echo "scan shift did not name chain $(SCAN_BAD_CHAIN)"; exit 1; }
	@echo "scan shift failed on the short chain list and named chain $(SCAN_BAD_CHAIN)"

# SLVT share
# The specification allows at most 25% of the standard cells to be SLVT.
VT_SHARE_DESIGN ?= $(FINAL_ODB)

check-vt-share: $(VT_SHARE_DESIGN)
	CHECK_DESIGN=$(VT_SHARE_DESIGN) $(PNR) -log $(CHECK_LOG_DIR)/check_vt_share.log scripts/check_vt_share.tcl

# With the limit at 1% the check must fail on the same design.
check-vt-share-selftest: $(VT_SHARE_DESIGN)
	@mkdir -p $(CHECK_LOG_DIR)/selftest
	@if CHECK_DESIGN=$(VT_SHARE_DESIGN) CHECK_SLVT_LIMIT=1 \
	    $(PNR) -log $(CHECK_LOG_DIR)/selftest/check_vt_share.log scripts/check_vt_share.tcl \
	    > $(CHECK_LOG_DIR)/selftest/check_vt_share.out 2>&1; then \
	  cat $(CHECK_LOG_DIR)/selftest/check_vt_share.out; \
	  echo "check_vt_share passed with the limit at 1%"; exit 1; fi
	@grep "MISS: SLVT share" $(CHECK_LOG_DIR)/selftest/check_vt_share.out || \
	  { echo "check_vt_share failed without reporting the share"; exit 1; }
	@echo "check_vt_share failed with the limit at 1%, as it must"

# Fresh and aged timing per corner, with the worst paths
# The table is read from the whole sign-off's report and its timing reports
# beside it. A missing figure or report, an unread path or a worst slack that
# differs from the report's figure fails.
TIMING_REPORT ?= $(BUILD)/signoff/$(DESIGN)/report.json
TIMING_TABLE ?= $(BUILD)/signoff/timing_table.rst

timing-table:
	tclsh scripts/timing_table.tcl $(TIMING_REPORT) $(TIMING_TABLE)

# The table must fail on a report without the shift and aged figures, and on
# one whose timing reports hold a missing, a cut-off and a disagreeing
# report, naming exactly those three.
TIMING_TABLE_CASE := tests/cases/timing_table_paths_bad
TIMING_TABLE_SELFTEST ?= $(BUILD)/checks/timing_table

timing-table-selftest:
	@mkdir -p $(TIMING_TABLE_SELFTEST)
	@if tclsh scripts/timing_table.tcl tests/cases/timing_table_bad/report.json > $(TIMING_TABLE_SELFTEST)/figures.out; then \
	  echo "timing table passed a report with missing figures"; exit 1; fi
	@if tclsh scripts/timing_table.tcl $(TIMING_TABLE_CASE)/report.json > $(TIMING_TABLE_SELFTEST)/paths.out; then \
	  echo "timing table passed a report with a missing, a cut-off and a disagreeing timing report"; exit 1; fi
	@status=0; while read -r expected; do \
	  grep "^MISS: " $(TIMING_TABLE_SELFTEST)/paths.out | grep -qF "$$expected" || \
	    { echo "timing table did not report: $$expected"; status=1; }; \
	done < $(TIMING_TABLE_CASE)/expected.txt; \
	if [ "$$(grep -c '^MISS: ' $(TIMING_TABLE_SELFTEST)/paths.out)" -ne "$$(wc -l < $(TIMING_TABLE_CASE)/expected.txt)" ]; then \
	  echo "timing table reported misses beyond the expected ones"; status=1; fi; \
	grep "^MISS: " $(TIMING_TABLE_SELFTEST)/paths.out; exit $$status
	@echo "timing table failed on both bad reports with every expected miss, as it must"

# Grade check
# The check must fail on the output of a set-up script whose clock limit was
# loosened from 50 ps to 60 ps.
GRADE_SELFTEST := $(BUILD)/grade-selftest

.PHONY: grade-check-selftest
grade-check-selftest:
	@rm -rf $(GRADE_SELFTEST) && mkdir -p $(GRADE_SELFTEST)/scripts
	cp scripts/grade_liberty.tcl $(GRADE_SELFTEST)/scripts/
	sed 's/variable clock_limit_ps 50.0/variable clock_limit_ps 60.0/' scripts/grade_common.tcl \
	  > $(GRADE_SELFTEST)/scripts/grade_common.tcl
	@grep -q "variable clock_limit_ps 60.0" $(GRADE_SELFTEST)/scripts/grade_common.tcl || \
	  { echo "the clock limit of the set-up script was not loosened"; exit 1; }
	tclsh $(GRADE_SELFTEST)/scripts/grade_liberty.tcl $(GRADE_SELFTEST)/out > $(GRADE_SELFTEST)/setup.log 2>&1
	@if tclsh scripts/grade_check.tcl $(GRADE_SELFTEST)/out > $(GRADE_SELFTEST)/check.log 2>&1; then \
	  echo "grade check passed the output of a loosened set-up script"; exit 1; fi
	@grep -m 3 "^FAIL .*above 50.0" $(GRADE_SELFTEST)/check.log || \
	  { tail -n 5 $(GRADE_SELFTEST)/check.log; echo "grade check did not name the loosened clock limit"; exit 1; }
	@tail -n 2 $(GRADE_SELFTEST)/check.log
	@echo "grade check failed on the loosened set-up script, as it must"
