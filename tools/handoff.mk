# Hand-off views and the sign-off run, included by the top Makefile.

.PHONY: handoff handoff-bad handoff-check handoff-check-bad handoff-levels handoff-levels-test signoff signoff-level

HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_TOP = $(SYNTH_TOP)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = $(basename $(notdir $(wildcard constraints/*.sdc)))
HANDOFF_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner).lib)
HANDOFF_SHIFT_LIBERTY = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner)_shift.lib)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(corner).spef)
HANDOFF_ABSTRACT = $(HANDOFF_DIR)/$(HANDOFF_TOP).lef $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_DIR)/$(HANDOFF_TOP).v \
	$(HANDOFF_DIR)/$(HANDOFF_TOP)_pg.v
HANDOFF_VIEWS = $(HANDOFF_DIR)/$(HANDOFF_TOP).gds $(HANDOFF_ABSTRACT) $(HANDOFF_LIBERTY) $(HANDOFF_SHIFT_LIBERTY) $(HANDOFF_SPEF) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(mode).sdc)
HANDOFF_ENV = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_TOP=$(HANDOFF_TOP)

# The final level's views are also compared with the base's.
HANDOFF_BASE_VIEWS = build/kudu_sgw_base/handoff
HANDOFF_FINAL_VIEWS = build/kudu_sgw_final/handoff
HANDOFF_CHECKS = $(HANDOFF_WORK)/lef.passed $(HANDOFF_WORK)/liberty.passed $(HANDOFF_WORK)/views.passed \
	$(if $(filter kudu_sgw_final,$(LEVEL)),handoff-levels)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@ls -l $(HANDOFF_VIEWS)

# COPIES OF THE LAYOUT AND CONSTRAINTS
$(HANDOFF_DIR)/$(HANDOFF_TOP).gds: $(LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT, NETLISTS AND PIN ORDER
$(HANDOFF_ABSTRACT) &: flow/11_handoff.tcl flow/settings.tcl $(LAYOUT_DIR)/final.def
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_STEP=abstract HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_DEF=$(abspath $(LAYOUT_DIR)/final.def) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(HANDOFF_WORK)/abstract.log flow/11_handoff.tcl > /dev/null
	@grep "^handoff:" $(HANDOFF_WORK)/abstract.log

# TIMING MODELS AND PARASITICS
# The models count the clock port's driving cell into every arc, so they are
# timed with copies of the mode constraints that leave set_driving_cell out.
# The chip's constraints give the real driver at the block's pins.
HANDOFF_SDC = $(HANDOFF_WORK)/func_model.sdc
HANDOFF_SHIFT_SDC = $(HANDOFF_WORK)/shift_model.sdc
$(HANDOFF_WORK)/%_model.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v "^[[:space:]]*set_driving_cell" $< > $@
	! grep -n "set_driving_cell" $@

# handoff_model CORNER MODE SDC LOG: one model in a session of its own
handoff_model = $(HANDOFF_ENV) HANDOFF_STEP=corner HANDOFF_CORNER=$(1) HANDOFF_MODE=$(2) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
	HANDOFF_DB=$(abspath $(LAYOUT_DIR)/final.odb) HANDOFF_SDC=$(abspath $(3)) \
	$(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(4) flow/11_handoff.tcl > /dev/null

$(HANDOFF_DIR)/$(HANDOFF_TOP)_%.lib $(HANDOFF_DIR)/$(HANDOFF_TOP)_%.spef: flow/11_handoff.tcl $(ROUTE_SCRIPTS) $(HANDOFF_SDC) \
	  $(LAYOUT_DIR)/final.odb
	@mkdir -p $(HANDOFF_WORK)
	$(call handoff_model,$*,func,$(HANDOFF_SDC),$(HANDOFF_WORK)/$*.log)
	@grep -E "^handoff:|^worst slack" $(HANDOFF_WORK)/$*.log

# The shift models read the functional session's parasitics of their corner.
.PHONY: handoff-shift
handoff-shift: $(HANDOFF_SHIFT_LIBERTY)
$(HANDOFF_SHIFT_LIBERTY): $(HANDOFF_DIR)/$(HANDOFF_TOP)_%_shift.lib: flow/11_handoff.tcl $(ROUTE_SCRIPTS) $(HANDOFF_SHIFT_SDC) \
	  $(LAYOUT_DIR)/final.odb $(HANDOFF_DIR)/$(HANDOFF_TOP)_%.spef
	$(call handoff_model,$*,shift,$(HANDOFF_SHIFT_SDC),$(HANDOFF_WORK)/$*_shift.log)
	@grep -E "^handoff:|^worst slack" $(HANDOFF_WORK)/$*_shift.log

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
# must each fail their read-back, on that pin. The view check's own bad
# inputs run after them.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_BAD_PIN = lnk_req_valid
handoff-bad: $(HANDOFF_DIR)/$(HANDOFF_TOP).lef $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_LIBERTY) handoff-check-bad handoff-levels-test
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

# VIEW CHECK
# The ports of every view against the netlist's, and the LEF pins against the
# pin order. Only a clean exit with a last line of no failures passes.
VIEW_CHECK = $(PYTHON_EXE) scripts/check_views.py --top $(HANDOFF_TOP) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)
view_check_passed = grep -E "^(PASS|FAIL)" $(1); test $$status -eq 0 && tail -1 $(1) | grep -qx "view check: 0 failed"

handoff-check: $(HANDOFF_WORK)/views.passed
$(HANDOFF_WORK)/views.passed: scripts/check_views.py $(HANDOFF_VIEWS)
	@rm -f $@
	@$(VIEW_CHECK) --views $(HANDOFF_DIR) > $(HANDOFF_WORK)/check_views.log 2>&1; status=$$?; \
	  $(call view_check_passed,$(HANDOFF_WORK)/check_views.log)
	@touch $@

# The final level's pins must equal the base's, pin for pin. The check fails
# while either level's views are missing.
handoff-levels: $(if $(filter kudu_sgw_final,$(LEVEL)),$(HANDOFF_WORK)/views.passed)
	@mkdir -p build
	@$(PYTHON_EXE) scripts/check_views.py --levels-only --top $(HANDOFF_TOP) --views $(HANDOFF_FINAL_VIEWS) \
	  --reference $(HANDOFF_BASE_VIEWS) > build/check_levels.log 2>&1; status=$$?; \
	  $(call view_check_passed,build/check_levels.log) || \
	  { echo "handoff-levels: run make handoff for both levels first if their views are missing"; exit 1; }

# SPOILED VIEWS
# Each case links the level's views into a scratch folder with one view
# spoiled or removed, and must fail exactly the checks it lists, with its
# messages. The fast model replaced by the slow one stands for a model
# written with both corners loaded.
HANDOFF_SPOILED = $(HANDOFF_WORK)/spoiled
HANDOFF_MOVED_PIN = lnk_req_valid
HANDOFF_MOVE_UM = 0.048

# expect_view_failures CASE LOG: compares the failed checks and messages of LOG with the CASE's lists
define expect_view_failures
	grep "^FAIL" $(2) | awk '{print $$2}' | sort -u > $(2:.log=.failed)
	sort -u tests/cases/$(1)/expected_failures | diff - $(2:.log=.failed)
	while read -r message; do grep -qF -- "$$message" $(2) || \
	  { echo "$(1): no message '$$message'"; exit 1; }; done < tests/cases/$(1)/expected_messages
endef

# link_views DIR: links the level's views into DIR
link_views = rm -rf $(1) && mkdir -p $(1) && ln -s $(abspath $(HANDOFF_DIR))/*.* $(1)/

# run_view_case CASE DIR: the view check must fail on DIR as the CASE lists
define run_view_case
	! $(VIEW_CHECK) --views $(2) > $(2).log 2>&1
	$(call expect_view_failures,$(1),$(2).log)
endef

handoff-check-bad: $(HANDOFF_WORK)/views.passed
	rm -rf $(HANDOFF_SPOILED) && mkdir -p $(HANDOFF_SPOILED)
	$(PYTHON_EXE) tests/cases/handoff_pin_moved/spoil.py $(HANDOFF_DIR) $(HANDOFF_SPOILED)/pin_moved --top $(HANDOFF_TOP) \
	  --pin $(HANDOFF_MOVED_PIN) --dx $(HANDOFF_MOVE_UM)
	$(call run_view_case,handoff_pin_moved,$(HANDOFF_SPOILED)/pin_moved)
	$(PYTHON_EXE) tests/cases/handoff_pin_renamed/spoil.py $(HANDOFF_DIR) $(HANDOFF_SPOILED)/pin_renamed \
	  --view $(HANDOFF_TOP)_slow.lib --pin $(HANDOFF_MOVED_PIN)
	$(call run_view_case,handoff_pin_renamed,$(HANDOFF_SPOILED)/pin_renamed)
	$(PYTHON_EXE) tests/cases/handoff_pin_renamed/spoil.py $(HANDOFF_DIR) $(HANDOFF_SPOILED)/port_renamed \
	  --view $(HANDOFF_TOP).v --pin scan_en
	$(call run_view_case,handoff_port_renamed,$(HANDOFF_SPOILED)/port_renamed)
	$(call link_views,$(HANDOFF_SPOILED)/corner_swap)
	rm $(HANDOFF_SPOILED)/corner_swap/$(HANDOFF_TOP)_fast.lib
	sed 's/$(HANDOFF_TOP)_slow/$(HANDOFF_TOP)_fast/' $(HANDOFF_DIR)/$(HANDOFF_TOP)_slow.lib > $(HANDOFF_SPOILED)/corner_swap/$(HANDOFF_TOP)_fast.lib
	$(call run_view_case,handoff_corner_swap,$(HANDOFF_SPOILED)/corner_swap)
	$(call link_views,$(HANDOFF_SPOILED)/view_missing)
	rm $(HANDOFF_SPOILED)/view_missing/$(HANDOFF_TOP)_typical.spef
	$(call run_view_case,handoff_view_missing,$(HANDOFF_SPOILED)/view_missing)
	@echo "handoff-check-bad: every spoiled view set failed as its case lists"

# The level comparison, tried on this level's views: a copy of them must
# pass, a copy with one pin moved in both the LEF and the pin order must
# fail, and so must a missing level.
HANDOFF_LEVEL_TEST = $(HANDOFF_WORK)/levels
handoff-levels-test: $(HANDOFF_WORK)/views.passed
	rm -rf $(HANDOFF_LEVEL_TEST) && mkdir -p $(HANDOFF_LEVEL_TEST)/copy
	cp $(HANDOFF_DIR)/$(HANDOFF_TOP).lef $(HANDOFF_DIR)/pin_order.txt $(HANDOFF_LEVEL_TEST)/copy
	$(PYTHON_EXE) scripts/check_views.py --levels-only --top $(HANDOFF_TOP) --views $(HANDOFF_LEVEL_TEST)/copy \
	  --reference $(HANDOFF_DIR) > $(HANDOFF_LEVEL_TEST)/copy.log 2>&1
	grep "^PASS  level" $(HANDOFF_LEVEL_TEST)/copy.log
	$(PYTHON_EXE) tests/cases/handoff_pin_moved/spoil.py $(HANDOFF_DIR) $(HANDOFF_LEVEL_TEST)/moved --top $(HANDOFF_TOP) \
	  --pin $(HANDOFF_MOVED_PIN) --dx $(HANDOFF_MOVE_UM) --pin-order
	! $(PYTHON_EXE) scripts/check_views.py --levels-only --top $(HANDOFF_TOP) --views $(HANDOFF_LEVEL_TEST)/moved \
	  --reference $(HANDOFF_DIR) > $(HANDOFF_LEVEL_TEST)/moved.log 2>&1
	$(call expect_view_failures,handoff_level_moved,$(HANDOFF_LEVEL_TEST)/moved.log)
	! $(PYTHON_EXE) scripts/check_views.py --levels-only --top $(HANDOFF_TOP) --views $(HANDOFF_LEVEL_TEST)/copy \
	  --reference $(HANDOFF_LEVEL_TEST)/absent > $(HANDOFF_LEVEL_TEST)/absent.log 2>&1
	grep "^FAIL  level .*absent/$(HANDOFF_TOP).lef is missing" $(HANDOFF_LEVEL_TEST)/absent.log
	@echo "handoff-levels-test: the copy passed, the moved pin and the missing level failed"

# MODEL CHECK
# Each timing model of the slow and fast corners, in both modes, against the
# routed block's own timing at its ports: the block's netlist and SPEF and the
# model in a wrapper are timed by the static timer with the SDC that the
# model was written from, and each port's setup, hold and clock-to-output
# arcs are compared (scripts/check_model.py). Every case runs, and only a
# clean run of all of them passes.
MODEL_CHECK_DIR = $(HANDOFF_WORK)/model_check
MODEL_CHECK_CORNERS = slow fast
MODEL_CHECK_CASES = $(foreach corner,$(MODEL_CHECK_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(corner)_$(mode)))
MODEL_CHECK_TIMEOUT = 900

# An arc fails where the model gives the chip more than 2 ps of slack that
# the block does not have, or takes away more than 15 ps. Table lookups at
# the ports' own slews and load, and the rounding of the path reports, stay
# within 1.5 ps. On the slow-slew nets behind four ready inputs, laypnr's
# delay calculation, which writes the models, ran up to 12.4 ps slower than
# the open timer's, which only makes the models pessimistic
# (runs/model_check.rst).
MODEL_CHECK_OPTIMISTIC_PS = 2
MODEL_CHECK_PESSIMISTIC_PS = 15
MODEL_CHECK_RUN = $(PYTHON_EXE) scripts/check_model.py
model_process = $(if $(filter slow,$(1)),SS,FF)
model_liberty = $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(1)$(if $(filter-out func,$(2)),_$(2)).lib

# Copies of the sequential libraries without the clock gates' conditional
# clock arcs, for the block's timing (scripts/model_ports.tcl says why).
MODEL_CHECK_SEQUENTIAL = $(MODEL_CHECK_DIR)/sequential
MODEL_CHECK_SEQUENTIAL_LIBERTY = $(addprefix $(MODEL_CHECK_SEQUENTIAL)/,$(notdir $(foreach process,SS FF,$(foreach flavor,RVT LVT SLVT,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(flavor)_$(process)_nldm_*.lib)))))
$(MODEL_CHECK_SEQUENTIAL)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib scripts/check_model.py
	@mkdir -p $(@D)
	@$(MODEL_CHECK_RUN) clock-gates --liberty $< --out $@

# model_ports VIEW CORNER MODE DIR: one view's port reports in DIR/CORNER_MODE_VIEW.txt
model_ports = $(HANDOFF_ENV) MODEL_VIEW=$(1) MODEL_PROCESS=$(call model_process,$(2)) \
	MODEL_SEQUENTIAL_DIR=$(abspath $(MODEL_CHECK_SEQUENTIAL)) \
	MODEL_NETLIST=$(abspath $(HANDOFF_DIR)/$(HANDOFF_TOP).v) MODEL_SPEF=$(abspath $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(2).spef) \
	MODEL_LIBERTY=$(abspath $(4)/$(2)_$(3).lib) MODEL_WRAPPER=$(abspath $(4)/$(2)_$(3)_wrapper.v) \
	MODEL_SDC=$(abspath $(HANDOFF_WORK)/$(3)_model.sdc) MODEL_DUMP=$(abspath $(4)/$(2)_$(3)_$(1).txt) \
	timeout $(MODEL_CHECK_TIMEOUT) sta -threads $(LAYOUT_THREADS) -no_splash -exit scripts/model_ports.tcl \
	> $(4)/$(2)_$(3)_$(1).log 2>&1 || { echo "FAIL  $(LEVEL) $(2) $(3): the $(1)'s timing session ended with $$?"; false; }

# model_compare CORNER MODE DIR
model_compare = $(MODEL_CHECK_RUN) compare --block $(3)/$(1)_$(2)_block.txt --model $(3)/$(1)_$(2)_model.txt \
	--allow $(SIGNOFF_CONFIG) --optimistic $(MODEL_CHECK_OPTIMISTIC_PS) --pessimistic $(MODEL_CHECK_PESSIMISTIC_PS) \
	--label "$(LEVEL) $(1) $(2)" \
	--table $(3)/$(1)_$(2).tsv > $(3)/$(1)_$(2).log 2>&1

# model_case CORNER MODE DIR: the shell lines of one case; a failed step counts the case as failed
define model_case
	rm -f $(3)/$(1)_$(2)_*.txt $(3)/$(1)_$(2)_wrapper.v $(3)/$(1)_$(2).tsv; \
	ln -sf $(abspath $(call model_liberty,$(1),$(2))) $(3)/$(1)_$(2).lib; \
	case_failed=0; \
	$(MODEL_CHECK_RUN) wrapper --liberty $(3)/$(1)_$(2).lib --top $(HANDOFF_TOP) --out $(3)/$(1)_$(2)_wrapper.v \
	  > $(3)/$(1)_$(2)_wrapper.log 2>&1 || { cat $(3)/$(1)_$(2)_wrapper.log; case_failed=1; }; \
	$(call model_ports,block,$(1),$(2),$(3)) || case_failed=1; \
	$(call model_ports,model,$(1),$(2),$(3)) || case_failed=1; \
	$(call model_compare,$(1),$(2),$(3)) || case_failed=1; \
	grep -E "^(FAIL|PASS)" $(3)/$(1)_$(2).log | head -24; \
	grep -E "^INFO" $(3)/$(1)_$(2).log | cut -c1-400; \
	failed=$$((failed + case_failed));
endef

MODEL_CHECK_INPUTS = scripts/check_model.py scripts/model_ports.tcl scripts/check_views.py flow/settings.tcl $(SIGNOFF_CONFIG) \
	$(MODEL_CHECK_SEQUENTIAL_LIBERTY) \
	$(HANDOFF_DIR)/$(HANDOFF_TOP).v $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) $(HANDOFF_SHIFT_LIBERTY) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode)_model.sdc)

.PHONY: check-model check-model-bad
check-model: $(MODEL_CHECK_INPUTS)
	@mkdir -p $(MODEL_CHECK_DIR)
	@failed=0; \
	$(foreach corner,$(MODEL_CHECK_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(call model_case,$(corner),$(mode),$(MODEL_CHECK_DIR)))) \
	echo "model check: $(LEVEL), $$failed of $(words $(MODEL_CHECK_CASES)) cases failed"; \
	test $$failed -eq 0

# The slow functional model with every setup value 40 ps lower, written at
# run time, must fail on its setup arcs alone, every one of them optimistic
# beyond the tolerance.
MODEL_CHECK_BAD = $(MODEL_CHECK_DIR)/bad
MODEL_CHECK_BAD_PS = -40
MODEL_CHECK_BAD_LOG = $(MODEL_CHECK_BAD)/slow_func.log
check-model-bad: $(MODEL_CHECK_INPUTS)
	rm -rf $(MODEL_CHECK_BAD) && mkdir -p $(MODEL_CHECK_BAD)
	$(MODEL_CHECK_RUN) spoil --liberty $(call model_liberty,slow,func) --out $(MODEL_CHECK_BAD)/slow_func.lib \
	  --timing-type setup_rising --shift $(MODEL_CHECK_BAD_PS)
	$(MODEL_CHECK_RUN) wrapper --liberty $(MODEL_CHECK_BAD)/slow_func.lib --top $(HANDOFF_TOP) \
	  --out $(MODEL_CHECK_BAD)/slow_func_wrapper.v
	@$(call model_ports,block,slow,func,$(MODEL_CHECK_BAD))
	@$(call model_ports,model,slow,func,$(MODEL_CHECK_BAD))
	! $(call model_compare,slow,func,$(MODEL_CHECK_BAD))
	@grep -E "^(FAIL|INFO  .*: (setup|hold|max|min):)" $(MODEL_CHECK_BAD_LOG) | head -12; tail -1 $(MODEL_CHECK_BAD_LOG)
	grep -q "^INFO  .*: setup: \([0-9]*\) arcs, \1 beyond the tolerance" $(MODEL_CHECK_BAD_LOG)
	for arc in hold max min; do grep -q "^INFO  .*: $$arc: [0-9]* arcs, 0 beyond the tolerance" $(MODEL_CHECK_BAD_LOG) || exit 1; done
	grep -q "^FAIL  .* arcs beyond it; [0-9]* ports without arcs; 0 other failures$$" $(MODEL_CHECK_BAD_LOG)
	! grep -q "pessimistic beyond" $(MODEL_CHECK_BAD_LOG)
	@echo "check-model-bad: every setup arc of the spoiled model failed as optimistic, and nothing else failed"

# SIGN-OFF
# Both levels are rebuilt with their views first, the base before the final,
# whose floorplan, frozen table and view comparison come from the base. Each
# level's own checks then all run, both levels side by side, so that one run
# shows every miss. The sign-off commands run last whatever the checks gave,
# each under scripts/peak_memory.py, which writes its peak memory to
# build/LEVEL/signoff_memory.txt. They run side by side only if the machine
# has twice SIGNOFF_MEMORY_GB available, and in turn otherwise.
# SIGNOFF_MEMORY_GB is the larger level's measured peak with a margin
# (runs/spares_1_3.rst). SIGNOFF_RECORD=1 renews runs/signoff.csv after a
# change that moves the figures.
SIGNOFF_BUILD_STEPS = synth place final gds handoff
SIGNOFF_CHECK_STEPS = check-floorplan check-spares-final clock-report scan-checks handoff handoff-bad check-model check-model-bad
SIGNOFF_LOG = $(BUILD)/signoff.log
SIGNOFF_LEVELS = kudu_sgw_base kudu_sgw_final
SIGNOFF_MEMORY_GB ?= 22

.PHONY: signoff-checks signoff-command
signoff:
	@mkdir -p build/ci
	@for level in $(SIGNOFF_LEVELS); do \
		$(MAKE) --no-print-directory LEVEL=$$level $(SIGNOFF_BUILD_STEPS) || exit 1; \
	done
	@for level in $(SIGNOFF_LEVELS); do \
		$(MAKE) --no-print-directory LEVEL=$$level FROZEN_BASE_READY=1 signoff-checks > build/ci/signoff_$$level.log 2>&1 & \
	done; \
	wait
	@available=$$(awk '/^MemAvailable:/ { printf "%d", $$2 / 1048576 }' /proc/meminfo); \
	if test -z "$$available" || test $$available -lt $$((2 * $(SIGNOFF_MEMORY_GB))); then \
		echo "signoff: sign-off commands in turn ($${available:-unknown} GB available, 2 x $(SIGNOFF_MEMORY_GB) GB needed side by side)"; \
		for level in $(SIGNOFF_LEVELS); do \
			$(MAKE) --no-print-directory LEVEL=$$level signoff-command >> build/ci/signoff_$$level.log 2>&1; \
		done; \
	else \
		echo "signoff: sign-off commands side by side ($$available GB available, 2 x $(SIGNOFF_MEMORY_GB) GB needed)"; \
		for level in $(SIGNOFF_LEVELS); do \
			$(MAKE) --no-print-directory LEVEL=$$level signoff-command >> build/ci/signoff_$$level.log 2>&1 & \
		done; \
		wait; \
	fi
	@failed=0; \
	for level in $(SIGNOFF_LEVELS); do \
		grep -E "^(===|signoff:|peak_memory:)" build/ci/signoff_$$level.log; \
		tail -1 build/ci/signoff_$$level.log | grep -q "^signoff: $$level passed$$" || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed of $(words $(SIGNOFF_LEVELS)) levels failed"; \
	test $$failed -eq 0

# One level: its own checks, then its sign-off command.
signoff-level:
	@$(MAKE) --no-print-directory signoff-checks; $(MAKE) --no-print-directory signoff-command

signoff-checks:
	@rm -f $(BUILD)/signoff_checks_failed; failed=0; \
	for step in $(SIGNOFF_CHECK_STEPS); do \
		echo "=== $(LEVEL) $$step"; \
		$(MAKE) --no-print-directory $$step || { echo "signoff: $(LEVEL) $$step failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "signoff: $(LEVEL) $$failed of the project's checks failed"; \
	echo "$$failed" > $(BUILD)/signoff_checks_failed

signoff-command:
	@echo "=== $(LEVEL) signoff run $(SIGNOFF_CONFIG)"; rm -f $(BUILD)/signoff_memory.txt; \
	python3 scripts/peak_memory.py --label $(LEVEL) --out $(BUILD)/signoff_memory.txt -- \
	  signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(if $(SIGNOFF_RECORD),--record) > $(SIGNOFF_LOG) 2>&1; status=$$?; \
	verdict=$$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" $(SIGNOFF_LOG) | tail -1); \
	grep -E "FAIL|rror" $(SIGNOFF_LOG) | grep -v "^SIGNOFF" | head -40; \
	cat $(BUILD)/signoff_memory.txt 2>/dev/null || echo "peak_memory: $(LEVEL) no record"; \
	failed=$$(cat $(BUILD)/signoff_checks_failed 2>/dev/null || echo "no record of"); \
	echo "signoff: $(LEVEL) $${verdict:-no verdict line in $(SIGNOFF_LOG)} (exit $$status)"; \
	echo "signoff: $(LEVEL) $$failed of the project's checks failed"; \
	if test "$$failed" = 0 && test $$status -eq 0 && test -n "$$verdict"; then echo "signoff: $(LEVEL) passed"; \
	else echo "signoff: $(LEVEL) failed"; exit 1; fi
