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

.PHONY: bench bench-depth48 xcheck xcheck-selftest

bench:
	@mkdir -p $(BENCH_DIR)
	@status=0; for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=1.111"; \
	  $(SIM_BENCH) $$args > $(BENCH_DIR)/$$run.log 2>&1; \
	  if [ "$$(tail -n 1 $(BENCH_DIR)/$$run.log)" = "BENCH PASS" ]; then echo "pass $$run"; \
	  else echo "FAIL $$run"; status=1; fi; \
	done; exit $$status

bench-depth48:
	@mkdir -p $(BENCH_DIR)
	$(SIM_BENCH_DEPTH48) +test=depth48 +period_ns=1.111 > $(BENCH_DIR)/depth48.log 2>&1
	@tail -n 1 $(BENCH_DIR)/depth48.log | grep -qx "BENCH PASS"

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
