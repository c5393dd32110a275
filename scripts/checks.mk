# Scan shift and threshold-voltage checks
# Included at the end of the Makefile, after the flow's targets are defined.

.PHONY: pick-paths scan-shift scan-shift-selftest xcheck-netlist xcheck-netlist-selftest check-vt-share check-vt-share-selftest timing-table timing-table-selftest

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

# Four-state check of the routed netlist
# After the control outputs, the chains are flushed and every scan_out must
# be known. The chain lengths go in chain order as a plusarg.
XCHECK_NETLIST ?= $(FINAL)/$(DESIGN).v
XCHECK_CHAIN_LIST ?= $(ROUTED_CHAINS)
XCHECK_DIR ?= $(BUILD)/xcheck
XCHECK_NETLIST_FILES = sim/macros/cfa_sram_fault.sv $(wildcard sim/macros/*.v) $(XCHECK_NETLIST) tb/xcheck_tb.sv
XCHECK_NETLIST_INPUTS = $(XCHECK_NETLIST) $(XCHECK_CHAIN_LIST) $(SCAN_VT_MODELS) tb/xcheck_tb.sv
xcheck_lengths = $$(awk '$$1 == "chain" { size[$$2] = $$4; count++ } \
  END { for (chain = 0; chain < count; chain++) printf "%s%s", (chain ? "," : ""), size[chain] }' $(XCHECK_CHAIN_LIST))

xcheck-netlist: $(XCHECK_NETLIST_INPUTS)
	@mkdir -p $(XCHECK_DIR)
	$(SIM_XCHECK_NETLIST) +netlist +scan_lengths=$(xcheck_lengths) > $(XCHECK_DIR)/xcheck_netlist.log 2>&1
	@grep "^scan: \|^XCHECK" $(XCHECK_DIR)/xcheck_netlist.log
	@grep -qx "XCHECK PASS" $(XCHECK_DIR)/xcheck_netlist.log

# The check must fail with reg_error held unknown, with scan_in of chain 3
# left unknown, and with chain 3 given one flop short, naming that chain in
# the last two. The netlist passes even with every reset released from time
# 0, so a missing reset is no bad input for it.
XCHECK_BAD_CHAIN := 3

xcheck-netlist-selftest: $(XCHECK_NETLIST_INPUTS)
	@mkdir -p $(XCHECK_DIR)/selftest
	@$(SIM_XCHECK_NETLIST) +netlist +scan_lengths=$(xcheck_lengths) +unknown_error \
	  > $(XCHECK_DIR)/selftest/unknown_error.log 2>&1 || true
	@if grep -qx "XCHECK PASS" $(XCHECK_DIR)/selftest/unknown_error.log || \
	    ! grep -qx "XCHECK FAIL" $(XCHECK_DIR)/selftest/unknown_error.log; then \
	  echo "four-state check of the netlist did not fail on an unknown reg_error"; exit 1; fi
	@echo "four-state check of the netlist failed on an unknown reg_error, as it must"
	@$(SIM_XCHECK_NETLIST) +netlist +scan_lengths=$(xcheck_lengths) +unknown_scan_in=$(XCHECK_BAD_CHAIN) \
	  > $(XCHECK_DIR)/selftest/unknown_scan_in.log 2>&1 || true
	@grep "^scan: chain\|^XCHECK" $(XCHECK_DIR)/selftest/unknown_scan_in.log || true
	@if grep -qx "XCHECK PASS" $(XCHECK_DIR)/selftest/unknown_scan_in.log || \
	    ! grep -qx "XCHECK FAIL" $(XCHECK_DIR)/selftest/unknown_scan_in.log; then \
	  echo "four-state check of the netlist did not fail with scan_in[$(XCHECK_BAD_CHAIN)] unknown"; exit 1; fi
	@grep -q "^scan: chain $(XCHECK_BAD_CHAIN) gives scan_out x" $(XCHECK_DIR)/selftest/unknown_scan_in.log || \
	  { echo "four-state check of the netlist did not name chain $(XCHECK_BAD_CHAIN)"; exit 1; }
	@echo "four-state check of the netlist failed with scan_in[$(XCHECK_BAD_CHAIN)] unknown and named chain $(XCHECK_BAD_CHAIN), as it must"
	@short=$$(echo $(xcheck_lengths) | awk -F, -v OFS=, -v bad=$(XCHECK_BAD_CHAIN) '{ $$(bad + 1) -= 1 } 1'); \
	  $(SIM_XCHECK_NETLIST) +netlist +scan_lengths=$$short > $(XCHECK_DIR)/selftest/short_chain.log 2>&1 || true
	@grep "^scan: chain\|^XCHECK" $(XCHECK_DIR)/selftest/short_chain.log || true
	@if grep -qx "XCHECK PASS" $(XCHECK_DIR)/selftest/short_chain.log || \
	    ! grep -qx "XCHECK FAIL" $(XCHECK_DIR)/selftest/short_chain.log; then \
	  echo "four-state check of the netlist did not fail with chain $(XCHECK_BAD_CHAIN) one flop short"; exit 1; fi
	@grep -q "^scan: chain $(XCHECK_BAD_CHAIN) of [0-9]* flops misses the step" $(XCHECK_DIR)/selftest/short_chain.log || \
	  { echo "four-state check of the netlist did not name chain $(XCHECK_BAD_CHAIN)"; exit 1; }
	@echo "four-state check of the netlist failed with chain $(XCHECK_BAD_CHAIN) one flop short and named it, as it must"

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

# Fresh and aged timing per corner, with the worst paths, one table a grade
# Each table is read from its grade's whole sign-off report and the timing
# reports beside it. A missing figure or report, an unread path or a worst
# slack that differs from the report's figure fails.
TIMING_REPORT_DIR ?= $(BUILD)/signoff
TIMING_TABLE_DIR ?= $(BUILD)/signoff
timing_table_run = tclsh scripts/timing_table.tcl $(TIMING_REPORT_DIR)/$(call grade_name,$(1))/report.json \
  $(TIMING_TABLE_DIR)/timing_table$(call grade_suffix,$(1)).rst

timing-table:
	status=0; $(foreach grade,$(GRADES),$(call timing_table_run,$(grade)) || status=1;) exit $$status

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

# Worst setup paths through the trackers' round-robin picks at SS_aged, on
# the routed database with its extracted wires, beside the design's worst,
# at the 1.0 GHz grade, the harder one
PICK_REPORT ?= $(BUILD)/checks/pick_paths.txt

pick-paths: $(FINAL_ODB) $(BUILD)/handoff/$(DESIGN).spef
	@mkdir -p $(dir $(PICK_REPORT))
	CFA_GRADE=1ghz PICK_CORNER=SS_aged PICK_LIBS=$(GRADE_LIB)/SS PICK_DB=$(FINAL_ODB) PICK_SPEF=$(BUILD)/handoff/$(DESIGN).spef \
	  FLOW_OUT=$(dir $(PICK_REPORT)) $(PNR) -log $(dir $(PICK_REPORT))pick_paths.log scripts/pick_paths.tcl > $(PICK_REPORT)
	@grep -v "^read \|^wrote \|INFO" $(PICK_REPORT)

# Proof of the queue head's bank and select
# The update queue and the write line buffer are proved for every input
# sequence that the lookup pipeline can give, the full queue included. The
# SystemVerilog reader of the proof takes no implication in an assertion, so
# each "A |-> B" of the RTL is rewritten as "!(A) || (B)" in the copies under
# the build folder. A timeout or an unknown result fails.
FORMAL_HEAD_CASE := tests/cases/formal_head_bank
FORMAL_HEAD_DIR := $(BUILD)/formal_head_bank
FORMAL_HEAD_FILES := cfa_onehot_mux.sv cfa_update_queue.sv cfa_write_line_buffer.sv head_bank_harness.sv head_bank.sby
FORMAL_HEAD_INPUTS := $(addprefix $(FORMAL_HEAD_DIR)/,$(FORMAL_HEAD_FILES))

.PHONY: formal-head-bank formal-head-bank-selftest

$(FORMAL_HEAD_DIR)/cfa_%.sv: rtl/cfa_%.sv
	@mkdir -p $(@D)
	sed -e 's/disable iff (rst) \(.*\) |-> \(.*\));$$/disable iff (rst) !(\1) || (\2));/' \
	  -e 's/^\( *\)\([^ ].*\) |-> \(.*\));$$/\1!(\2) || (\3));/' $< > $@
	@! grep -n -- "|->" $@

$(FORMAL_HEAD_DIR)/head_bank%: $(FORMAL_HEAD_CASE)/head_bank%
	@mkdir -p $(@D)
	cp $< $@

formal-head-bank: $(FORMAL_HEAD_INPUTS)
	@cd $(FORMAL_HEAD_DIR) && sby -j 2 -f head_bank.sby > head_bank.log 2>&1; status=$$?; \
	  grep "summary: engine\|DONE" head_bank.log; exit $$status
	@test "$$(grep -c 'DONE (PASS, rc=0)' $(FORMAL_HEAD_DIR)/head_bank.log)" -eq 2

# The proof must fail when a written head gives way to a row entering its
# entry, which happens only with the queue full.
FORMAL_HEAD_SELFTEST := $(FORMAL_HEAD_DIR)/selftest

formal-head-bank-selftest: $(FORMAL_HEAD_INPUTS)
	@rm -rf $(FORMAL_HEAD_SELFTEST) && mkdir -p $(FORMAL_HEAD_SELFTEST)
	cd $(FORMAL_HEAD_DIR) && cp cfa_onehot_mux.sv cfa_update_queue.sv head_bank_harness.sv head_bank.sby selftest/
	sed 's/^    if (write_done) begin$$/    if (write_done \&\& !insert_at_head) begin/' \
	  $(FORMAL_HEAD_DIR)/cfa_write_line_buffer.sv > $(FORMAL_HEAD_SELFTEST)/cfa_write_line_buffer.sv
	@grep -q "if (write_done && !insert_at_head)" $(FORMAL_HEAD_SELFTEST)/cfa_write_line_buffer.sv || \
	  { echo "the priority of the head's bank register was not changed"; exit 1; }
	@if (cd $(FORMAL_HEAD_SELFTEST) && sby -f head_bank.sby prove > head_bank.log 2>&1); then \
	  echo "the proof passed with the entering row ahead of the written head"; exit 1; fi
	@grep "failed assertion" $(FORMAL_HEAD_SELFTEST)/head_bank.log || true
	@grep -q "DONE (FAIL, rc=2)" $(FORMAL_HEAD_SELFTEST)/head_bank.log && \
	  grep -q "failed assertion .*head_bank_registered" $(FORMAL_HEAD_SELFTEST)/head_bank.log || \
	  { tail -n 5 $(FORMAL_HEAD_SELFTEST)/head_bank.log; echo "the proof did not fail on head_bank_registered"; exit 1; }
	@echo "the proof failed with the entering row ahead of the written head, as it must"
