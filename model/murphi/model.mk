# Murphi models of the message protocol and the tracker pipeline

BUILD ?= build
MODEL_BUILD := $(BUILD)/model
MODEL_SRC := model/murphi
RUMUR ?= rumur
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Build and run one configuration.
# $(1) run name, $(2) model, $(3) constant settings NAME=value, $(4) pass or the expected error text
# A setting that matches no constant line fails the run, as does a time-out.
define model_run
	@mkdir -p $(MODEL_BUILD)
	@cp $(MODEL_SRC)/$(2).m $(MODEL_BUILD)/$(1).m
	@for setting in $(3); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name: " $(MODEL_BUILD)/$(1).m || { echo "model $(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	$(RUMUR) --quiet --colour off --deadlock-detection stuck --threads $(MODEL_THREADS) \
	  --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$?; \
	summary=$$(grep "rules fired in" $(MODEL_BUILD)/$(1).log | tr -s ' \t' ' '); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ "$(4)" = pass ]; then \
	  if [ $$status -eq 0 ] && grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): pass,$$summary"; \
	  else \
	    echo "model $(1): FAIL, see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && grep -q -F "$(4)" $(MODEL_BUILD)/$(1).log; then \
	    echo "model $(1): counterexample as expected ($(4)),$$summary"; \
	  else \
	    echo "model $(1): FAIL, expected a counterexample ($(4)), see $(MODEL_BUILD)/$(1).log"; exit 1; \
	  fi; \
	fi
endef

.PHONY: model
model:
	$(call model_run,messages,messages,,pass)
	$(call model_run,messages_depth2,messages,DEPTH=2 BUDGET_B=1,pass)
	$(call model_run,pipeline,pipeline,,pass)
	$(call model_run,r1_direct_on_req,messages,OLD_DIRECT_ON_REQ=true,deadlock)
	$(call model_run,case2_hold_after_nack,messages,OLD_HOLD_AFTER_NACK=true,deadlock)
	$(call model_run,nack_dropped_in_home,messages,OLD_NACK_DROPPED_IN_HOME=true,deadlock)
	$(call model_run,r11_fill_by_line,messages,OLD_FILL_BY_LINE=true DEPTH=2 BUDGET_B=1,deadlock)
	$(call model_run,comp_after_fill,messages,OLD_COMP_AFTER_FILL=true DEPTH=2 BEATS=1 FILL_LINES=2,second notice before completion)
	$(call model_run,r10_wlb_only,pipeline,OLD_WLB_ONLY=true,reads a stale row)
	$(call model_run,r10_no_inflight,pipeline,OLD_NO_INFLIGHT=true,reads a stale row)
	$(call model_run,r2_hold_in_freeing_entry,pipeline,OLD_HOLD_IN_FREEING_ENTRY=true,no held forward in a free entry)
	$(call model_run,r3_no_lookup_compare,pipeline,OLD_NO_LOOKUP_COMPARE=true,home forward overtakes a predicted request)
