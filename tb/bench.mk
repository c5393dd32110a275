# Top-level testbench runs
# The simulator command lines come from the tools include and take one run's plusargs.

BENCH_TOP   := inveruno_cfa_tb
BENCH_DIR   := build/tb
BENCH_RTL   := sim/macros/cfa_sram_fault.sv rtl/cfa_pkg.sv \
               $(filter-out rtl/cfa_pkg.sv,$(wildcard rtl/*.sv)) $(wildcard sim/macros/*.v)
BENCH_FILES := $(BENCH_RTL) model/cfa_ref_model.sv tb/cfa_bench_pkg.sv tb/inveruno_cfa_tb.sv
XCHECK_FILES := $(BENCH_RTL) tb/xcheck_tb.sv

BENCH_RUNS := test=workload test=lookup_burst test=forward_burst test=races test=nack \
              test=two_agents test=mesh_reset test=reg_reset test=ecc test=regs \
              test=random,seed=1 test=random,seed=2

.PHONY: bench bench-depth48 bench-log-selftest xcheck xcheck-selftest

# Log judgement
# A run passes when its log ends in BENCH PASS and holds no failure anywhere,
# because the bench prints BENCH PASS even after an assertion has failed.
BENCH_LOG_FAILURES := $(SIM_LOG_FAILURES)|^BENCH FAIL
bench_log_passes = { tail -n 1 $(1) | grep -qx "BENCH PASS" && ! grep -Eq '$(BENCH_LOG_FAILURES)' $(1); }
bench_log_failures = grep -E -m 5 '$(BENCH_LOG_FAILURES)' $(1)

bench:
	@mkdir -p $(BENCH_DIR)
	@status=0; for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=1.111"; \
	  log=$(BENCH_DIR)/$$run.log; \
	  if $(SIM_BENCH) $$args > $$log 2>&1 && $(call bench_log_passes,$$log); then echo "pass $$run"; \
	  else echo "FAIL $$run"; $(call bench_log_failures,$$log); status=1; fi; \
	done; exit $$status

bench-depth48:
	@mkdir -p $(BENCH_DIR)
	$(SIM_BENCH_DEPTH48) +test=depth48 +period_ns=1.111 > $(BENCH_DIR)/depth48.log 2>&1
	@if ! $(call bench_log_passes,$(BENCH_DIR)/depth48.log); then \
	  echo "FAIL depth48"; $(call bench_log_failures,$(BENCH_DIR)/depth48.log); exit 1; fi

# The judgement must fail each bad log, although each ends in BENCH PASS, and
# pass the good one. The logs are the simulator's, kept with the tools.

bench-log-selftest:
	@status=0; for log in $(BENCH_LOG_BAD); do \
	  if [ ! -f $$log ]; then echo "missing $$log"; status=1; \
	  elif $(call bench_log_passes,$$log); then echo "passed $$log"; status=1; \
	  else echo "failed $$log, as it must"; fi; \
	done; \
	if [ -f $(BENCH_LOG_GOOD) ] && $(call bench_log_passes,$(BENCH_LOG_GOOD)); then \
	  echo "passed $(BENCH_LOG_GOOD), as it must"; \
	else echo "failed $(BENCH_LOG_GOOD)"; status=1; fi; \
	exit $$status

xcheck:
	@mkdir -p $(BENCH_DIR)
	$(SIM_XCHECK) > $(BENCH_DIR)/xcheck.log 2>&1
	@grep -qx "XCHECK PASS" $(BENCH_DIR)/xcheck.log

# The four-state check must fail when reset is never asserted.
xcheck-selftest:
	@mkdir -p $(BENCH_DIR)
	@if $(SIM_XCHECK) +no_reset > $(BENCH_DIR)/xcheck_no_reset.log 2>&1 && \
	    grep -qx "XCHECK PASS" $(BENCH_DIR)/xcheck_no_reset.log; then \
	  echo "four-state check passed without reset"; exit 1; fi
	@echo "four-state check failed without reset, as it must"
