# Hand-off views and the sign-off run, included by the top Makefile.

.PHONY: handoff handoff-bad signoff

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_TOP = $(SYNTH_TOP)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = $(basename $(notdir $(wildcard constraints/*.sdc)))
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner).lib)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner).spef)
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(HANDOFF_TOP).gds $(HANDOFF_DIR)/$(HANDOFF_TOP).v $(HANDOFF_DIR)/$(HANDOFF_TOP).lef \
	$(HANDOFF_DIR)/pin_order.txt $(HANDOFF_LIBERTY) $(HANDOFF_SPEF) $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc)
HANDOFF_ENV = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_TOP=$(HANDOFF_TOP)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/lef.passed $(HANDOFF_WORK)/liberty.passed
	@ls -l $(HANDOFF_VIEWS)

# COPIES OF THE LAYOUT AND CONSTRAINTS
$(HANDOFF_DIR)/$(HANDOFF_TOP).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(HANDOFF_TOP).v: $(LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT AND PIN ORDER
$(HANDOFF_DIR)/$(HANDOFF_TOP).lef $(HANDOFF_DIR)/pin_order.txt &: flow/11_handoff.tcl flow/settings.tcl $(LAYOUT_DIR)/final.def
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_STEP=abstract HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_DEF=$(abspath $(LAYOUT_DIR)/final.def) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(HANDOFF_WORK)/abstract.log flow/11_handoff.tcl > /dev/null
	@grep "^handoff:" $(HANDOFF_WORK)/abstract.log

# TIMING MODELS AND PARASITICS
# The models count the clock port's driving cell into every arc, so they are
# timed with a copy of the functional constraints that leaves set_driving_cell
# out. The chip's constraints give the real driver at the block's pins.
HANDOFF_SDC = $(HANDOFF_WORK)/func_model.sdc
$(HANDOFF_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	grep -v "^[[:space:]]*set_driving_cell" $< > $@
	! grep -n "set_driving_cell" $@

$(HANDOFF_DIR)/$(HANDOFF_TOP)_%.lib $(HANDOFF_DIR)/$(HANDOFF_TOP)_%.spef: flow/11_handoff.tcl $(ROUTE_SCRIPTS) $(HANDOFF_SDC) \
	  $(LAYOUT_DIR)/final.odb
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_STEP=corner HANDOFF_CORNER=$* HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	  HANDOFF_DB=$(abspath $(LAYOUT_DIR)/final.odb) HANDOFF_SDC=$(abspath $(HANDOFF_SDC)) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(HANDOFF_WORK)/$*.log flow/11_handoff.tcl > /dev/null
	@grep -E "^handoff:|^worst slack" $(HANDOFF_WORK)/$*.log

# READ-BACK CHECKS
# check_lef and check_liberty LOG DIR: exit status and log both count, and a
# session that stops early leaves no PASS line.
check_lef = { $(HANDOFF_ENV) HANDOFF_STEP=check_lef HANDOFF_DIR=$(abspath $(2)) \
	HANDOFF_PIN_ORDER=$(abspath $(HANDOFF_DIR)/pin_order.txt) \
	$(OPENROAD) -no_splash -exit flow/11_handoff.tcl > $(1) 2>&1 && grep -q "^PASS lef" $(1) && ! grep -q "^FAIL" $(1); }
check_liberty = { $(HANDOFF_ENV) HANDOFF_STEP=check_liberty HANDOFF_DIR=$(abspath $(2)) \
	HANDOFF_PIN_ORDER=$(abspath $(HANDOFF_DIR)/pin_order.txt) \
	sta -no_splash -exit flow/11_handoff.tcl > $(1) 2>&1 && test $$(grep -c "^PASS liberty" $(1)) -eq $(words $(HANDOFF_CORNERS)) \
	&& ! grep -q "^FAIL" $(1); }

$(HANDOFF_WORK)/lef.passed: $(HANDOFF_DIR)/$(HANDOFF_TOP).lef $(HANDOFF_DIR)/pin_order.txt
	@rm -f $@
	@$(call check_lef,$(HANDOFF_WORK)/check_lef.log,$(HANDOFF_DIR)); status=$$?; \
	  grep -E "^(PASS|FAIL)|rror" $(HANDOFF_WORK)/check_lef.log; exit $$status
	@touch $@

$(HANDOFF_WORK)/liberty.passed: $(HANDOFF_LIBERTY) $(HANDOFF_DIR)/pin_order.txt
	@rm -f $@
	@$(call check_liberty,$(HANDOFF_WORK)/check_liberty.log,$(HANDOFF_DIR)); status=$$?; \
	  grep -E "^(PASS|FAIL)|rror" $(HANDOFF_WORK)/check_liberty.log; exit $$status
	@touch $@

# An abstract with one pin renamed and a typical model with one pin renamed
# must each fail their check, on that pin.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_BAD_PIN = lnk_req_valid
handoff-bad: $(HANDOFF_DIR)/$(HANDOFF_TOP).lef $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_LIBERTY)
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	sed 's/^\([[:space:]]*\)\(PIN\|END\) $(HANDOFF_BAD_PIN)$$/\1\2 $(HANDOFF_BAD_PIN)_renamed/' \
	  $(HANDOFF_DIR)/$(HANDOFF_TOP).lef > $(HANDOFF_BAD)/$(HANDOFF_TOP).lef
	cp $(HANDOFF_DIR)/$(HANDOFF_TOP)_slow.lib $(HANDOFF_DIR)/$(HANDOFF_TOP)_fast.lib $(HANDOFF_BAD)
	sed 's/pin *( *"\{0,1\}$(HANDOFF_BAD_PIN)"\{0,1\} *)/pin ($(HANDOFF_BAD_PIN)_renamed)/' \
	  $(HANDOFF_DIR)/$(HANDOFF_TOP)_typical.lib > $(HANDOFF_BAD)/$(HANDOFF_TOP)_typical.lib
	! $(call check_lef,$(HANDOFF_BAD)/check_lef.log,$(HANDOFF_BAD))
	grep "^FAIL lef pin $(HANDOFF_BAD_PIN): missing" $(HANDOFF_BAD)/check_lef.log
	! $(call check_liberty,$(HANDOFF_BAD)/check_liberty.log,$(HANDOFF_BAD))
	grep "^FAIL liberty typical: .*missing $(HANDOFF_BAD_PIN)" $(HANDOFF_BAD)/check_liberty.log
	test $$(grep -c "^PASS liberty" $(HANDOFF_BAD)/check_liberty.log) -eq 2
	@echo "handoff-bad: the spoiled abstract and timing model were refused"

# SIGN-OFF
# The layout is rebuilt first and stops at its first failure. The project's
# own checks then all run, so that one run shows every miss, and the sign-off
# command runs last whatever they gave.
SIGNOFF_BUILD_STEPS = synth place final gds
SIGNOFF_CHECK_STEPS = check-floorplan clock-report scan-checks handoff handoff-bad
SIGNOFF_LOG = $(BUILD)/signoff.log

signoff:
	$(MAKE) --no-print-directory $(SIGNOFF_BUILD_STEPS)
	@failed=0; \
	for step in $(SIGNOFF_CHECK_STEPS); do \
		echo "=== $$step"; \
		$(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "=== signoff run $(SIGNOFF_CONFIG)"; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) > $(SIGNOFF_LOG) 2>&1; status=$$?; \
	verdict=$$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" $(SIGNOFF_LOG) | tail -1); \
	grep -E "FAIL|rror" $(SIGNOFF_LOG) | grep -v "^SIGNOFF" | head -40; \
	echo "signoff: $${verdict:-no verdict line in $(SIGNOFF_LOG)} (exit $$status)"; \
	echo "signoff: $$failed of the project's checks failed"; \
	test $$failed -eq 0 && test $$status -eq 0 && test -n "$$verdict"
