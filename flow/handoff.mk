# Hand-off views, pin-order table and clock picture of the routed block
# Included by the top Makefile after the flow's targets.

.PHONY: handoff handoff-views handoff-check pin-table check-pin-order check-pin-order-selftest clock-picture

HANDOFF_DB ?= $(FLOW_BUILD)/final
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_ODB = $(HANDOFF_DB)/$(DESIGN).odb
HANDOFF_CORNERS := SS SS_aged FF FF_aged TT
HANDOFF_MODES := func shift
STA ?= sta

# One abstract, netlist and SPEF serve both speed grades. The models and
# constraints are made for each grade, under the grade's name.
HANDOFF_LAYOUT_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.lef .v _physical.v .spef)
handoff_models = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(call grade_name,$(1))_$(corner).lib)
handoff_constraints = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(call grade_name,$(1))_$(mode).sdc)
HANDOFF_MODELS := $(foreach grade,$(GRADES),$(call handoff_models,$(grade)))
HANDOFF_CONSTRAINTS := $(foreach grade,$(GRADES),$(call handoff_constraints,$(grade)))
HANDOFF_VIEWS := $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_MODELS) $(HANDOFF_CONSTRAINTS)

handoff: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_DB)/$(DESIGN).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_LAYOUT_VIEWS) &: $(HANDOFF_ODB) flow/handoff_views.tcl flow/settings.tcl flow/route_settings.tcl
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_DB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF_DIR) $(PNR) -log $(HANDOFF_DIR)/views.log flow/handoff_views.tcl

# The aged corners read the fresh corner's libraries and differ in their derates.
HANDOFF_TIMING_INPUTS := $(HANDOFF_ODB) $(HANDOFF_DIR)/$(DESIGN).spef flow/handoff_timing.tcl $(FLOW_COMMON) \
  $(SDC) $(SDC_DIR) $(BUILD)/grade/done
handoff_libs = $(GRADE_LIB)/$(firstword $(subst _, ,$(1)))

define handoff_timing
CFA_GRADE=$(4) HANDOFF_NAME=$(call grade_name,$(4)) \
  HANDOFF_KIND=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_LIBS=$(call handoff_libs,$(3)) \
  HANDOFF_DB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN).spef FLOW_OUT=$(HANDOFF_DIR) \
  $(PNR) -log $(HANDOFF_DIR)/$(4)_$(1)_$(2)_$(3).log flow/handoff_timing.tcl
endef

# The constraints carry the derates of the corner where setup is signed off.
define handoff_grade_rules
$(call handoff_models,$(1)): $(HANDOFF_DIR)/$(call grade_name,$(1))_%.lib: $$(HANDOFF_TIMING_INPUTS)
	$$(call handoff_timing,model,func,$$*,$(1))

$(call handoff_constraints,$(1)): $(HANDOFF_DIR)/$(call grade_name,$(1))_%.sdc: $$(HANDOFF_TIMING_INPUTS)
	$$(call handoff_timing,constraints,$$*,SS_aged,$(1))
endef
$(foreach grade,$(GRADES),$(eval $(call handoff_grade_rules,$(grade))))

# Committed copies of the small views, which the sign-off compares with
# fresh builds
VIEWS_DIR ?= views
HANDOFF_COMMITTED := $(addprefix $(VIEWS_DIR)/,$(notdir $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_MODELS) $(HANDOFF_CONSTRAINTS)))

handoff-views: $(HANDOFF_COMMITTED)

$(VIEWS_DIR)/%: $(HANDOFF_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# Each view read back by the open tools, the models and constraints of every
# grade
define handoff_check_grade
HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NAME=$(call grade_name,$(1)) \
  $(OPENROAD) -no_splash -exit flow/handoff_check_views.tcl > $(HANDOFF_DIR)/check/views_$(1).log 2>&1 || status=1; \
grep -E "^(ok|MISS|handoff)" $(HANDOFF_DIR)/check/views_$(1).log || status=1; \
for mode in $(HANDOFF_MODES); do \
  HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_NAME=$(call grade_name,$(1)) HANDOFF_GRADE=$(1) \
    HANDOFF_LIBS=$(GRADE_LIB)/SS HANDOFF_MODE=$$mode $(STA) -no_splash -exit flow/handoff_check_netlist.tcl \
    > $(HANDOFF_DIR)/check/netlist_$(1)_$$mode.log 2>&1 || status=1; \
  grep -E "^(ok|MISS|handoff)" $(HANDOFF_DIR)/check/netlist_$(1)_$$mode.log || status=1; \
done;
endef

handoff-check: $(HANDOFF_VIEWS)
	@mkdir -p $(HANDOFF_DIR)/check
	@status=0; \
	$(foreach grade,$(GRADES),$(call handoff_check_grade,$(grade))) \
	if [ $$status -ne 0 ]; then echo "handoff-check failed, logs in $(HANDOFF_DIR)/check"; fi; \
	exit $$status

# Pin-order table of the routed pins, committed with the runs
runs/pin_order.csv: $(HANDOFF_ODB) scripts/pin_table.tcl flow/pin_order.txt
	@mkdir -p $(HANDOFF_DIR)
	PIN_DESIGN=$(HANDOFF_ODB) PIN_TABLE=$@ $(PNR) -log $(HANDOFF_DIR)/pin_table.log scripts/pin_table.tcl

pin-table: runs/pin_order.csv

check-pin-order: $(HANDOFF_ODB)
	@mkdir -p $(HANDOFF_DIR)
	CHECK_DESIGN=$(HANDOFF_ODB) $(PNR) -log $(HANDOFF_DIR)/check_pin_order.log scripts/check_pin_order.tcl

# The check must fail on each case: one whose pins break the order and edge
# rules, and one whose clock pins break the clock pin rules.
PIN_ORDER_CASES := tests/cases/pin_order_bad tests/cases/pin_order_clock_bad
check-pin-order-selftest:
	@mkdir -p $(HANDOFF_DIR)/selftest
	@status=0; for case in $(PIN_ORDER_CASES); do \
	  out=$(HANDOFF_DIR)/selftest/$$(basename $$case).out; \
	  if CHECK_DESIGN=$$case/design.def CHECK_PIN_ORDER=$$case/pin_order.txt \
	      $(PNR) -log $(HANDOFF_DIR)/selftest/$$(basename $$case).log scripts/check_pin_order.tcl \
	      > $$out 2>&1; then \
	    echo "check_pin_order passed $$case"; status=1; continue; \
	  fi; \
	  while read -r expected; do \
	    grep "^MISS: " $$out | grep -qF "$$expected" || \
	      { echo "check_pin_order did not report on $$case: $$expected"; status=1; }; \
	  done < $$case/expected.txt; \
	  grep "MISS" $$out; \
	done; exit $$status
	@echo "check_pin_order failed on every bad case with every expected miss"

# Clock nets by layer
# Layer colours are set only while the GUI runs, so the picture is drawn
# under -gui, off screen. At 0.4 um a pixel it stays near 200 KB.
runs/clock_layers.png: $(HANDOFF_ODB) flow/clock_picture.tcl flow/settings.tcl flow/route_settings.tcl
	PICTURE_DEF=$(HANDOFF_DB)/$(DESIGN).def PICTURE_PNG=$@ PICTURE_RESOLUTION=0.4 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit flow/clock_picture.tcl

clock-picture: runs/clock_layers.png
