# LAYOUT STAGES
# The router runs each stage script from flow/ on the previous stage's database.

LEVEL ?= kudu_sgw_base
BUILD ?= build/$(LEVEL)
LAYOUT_DIR ?= $(BUILD)
LAYOUT_NETLIST ?= $(BUILD)/synth/kudu_sgw.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_THREADS := 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

LAYPNR ?= laypnr
OPENROAD ?= openroad

FLOW_SETTINGS = flow/settings.tcl flow/load.tcl
LAYOUT_ENV = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(abspath $(LAYOUT_NETLIST)) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) RESULTS_DIR=$(abspath $(LAYOUT_DIR))
RUN_STAGE = $(LAYOUT_ENV) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit

# FROZEN FLOORPLAN OF THE FINAL REVISION
# The final revision takes outline, rows, pins, macros and grid from the base's
# grid checkpoint. frozen.def is rewritten only when its content changes.
FLOORPLAN_SCRIPT = flow/2_floorplan.tcl
FROZEN_BASE = build/kudu_sgw_base
ifeq ($(LEVEL),kudu_sgw_final)
FLOORPLAN_SCRIPT = flow/2_floorplan_frozen.tcl
FROZEN_INPUT = $(LAYOUT_DIR)/frozen.def
LAYOUT_ENV += FROZEN_DEF=$(abspath $(FROZEN_INPUT))

# FROZEN_BASE_READY=1 takes the base's checkpoint as built, for a caller that
# built it first and now runs the base's own stages beside this level.
.PHONY: frozen-base
frozen-base:
	$(if $(FROZEN_BASE_READY),@test -f $(FROZEN_BASE)/4_pdn.odb,$(MAKE) --no-print-directory LEVEL=kudu_sgw_base pdn)

$(FROZEN_INPUT): flow/frozen_outline.tcl $(FLOW_SETTINGS) frozen-base
	@mkdir -p $(@D)/frozen
	FROZEN_DB=$(abspath $(FROZEN_BASE)/4_pdn.odb) FROZEN_OUT=$(abspath $(@D)/frozen/frozen.def) $(RUN_STAGE) -log $(@D)/frozen/frozen.log \
	  flow/frozen_outline.tcl > /dev/null
	@if cmp -s $(@D)/frozen/frozen.def $@; then echo "frozen.def: unchanged"; else cp $(@D)/frozen/frozen.def $@; echo "frozen.def: taken from $(FROZEN_BASE)/4_pdn.odb"; fi
endif

.PHONY: floorplan scan pdn place place-report check-floorplan check-floorplan-bad check-frozen-bad check-pdn-bad ci-floorplan layout-picture

floorplan: $(LAYOUT_DIR)/2_floorplan.odb
scan: $(LAYOUT_DIR)/3_scan.odb
pdn: $(LAYOUT_DIR)/4_pdn.odb
place: $(LAYOUT_DIR)/5_place.odb
place-report: $(LAYOUT_DIR)/5_place_timing.rpt
$(LAYOUT_DIR)/2_floorplan.def: $(LAYOUT_DIR)/2_floorplan.odb
$(LAYOUT_DIR)/4_pdn.def: $(LAYOUT_DIR)/4_pdn.odb
$(LAYOUT_DIR)/5_place.def: $(LAYOUT_DIR)/5_place.odb

# STAGE INPUT HASHES
# Each stage has a file of digests of its scripts, settings and constraints,
# with the hash file of the stage before it. The file is rewritten only when
# that content changes, so a stage is redone for changed content and never
# for a date alone.
.PHONY: stage-hash-check
stage-hash-check:

# stage_hash NAME, FILES, UPSTREAM, SETTINGS: SETTINGS are make values that
# the stage reads from its environment.
define stage_hash
$(LAYOUT_DIR)/$(1).inputs: stage-hash-check $(3)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(3) && echo "$(4)"; } > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stage_hash,2_floorplan,$(FLOORPLAN_SCRIPT) $(FLOW_SETTINGS) $(LAYOUT_NETLIST) $(FROZEN_INPUT)))
$(LAYOUT_DIR)/2_floorplan.inputs: | $(LAYOUT_NETLIST) $(FROZEN_INPUT)
$(eval $(call stage_hash,3_scan,flow/3_scan.tcl $(FLOW_SETTINGS),$(LAYOUT_DIR)/2_floorplan.inputs))
$(eval $(call stage_hash,4_pdn,flow/4_pdn.tcl flow/pdn_grid.tcl flow/pdn_supply.tcl flow/parasitics.tcl $(FLOW_SETTINGS),$(LAYOUT_DIR)/3_scan.inputs))
$(eval $(call stage_hash,5_place,flow/5_place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/keepouts.tcl flow/parasitics.tcl flow/route_checks.tcl $(FLOW_SETTINGS) $(LAYOUT_SDC),$(LAYOUT_DIR)/4_pdn.inputs))

$(LAYOUT_DIR)/2_floorplan.odb: $(LAYOUT_DIR)/2_floorplan.inputs | $(LAYOUT_NETLIST)
	@mkdir -p $(LAYOUT_DIR)
	$(RUN_STAGE) -log $(LAYOUT_DIR)/2_floorplan.log $(FLOORPLAN_SCRIPT) > /dev/null
	@grep "^floorplan:" $(LAYOUT_DIR)/2_floorplan.log

$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/3_scan.inputs | $(LAYOUT_DIR)/2_floorplan.odb
	$(RUN_STAGE) -log $(LAYOUT_DIR)/3_scan.log flow/3_scan.tcl > /dev/null

$(LAYOUT_DIR)/4_pdn.odb: $(LAYOUT_DIR)/4_pdn.inputs | $(LAYOUT_DIR)/3_scan.odb
	$(RUN_STAGE) -log $(LAYOUT_DIR)/4_pdn.log flow/4_pdn.tcl > /dev/null
	@grep "^pdn:" $(LAYOUT_DIR)/4_pdn.log

$(LAYOUT_DIR)/5_place.odb: $(LAYOUT_DIR)/5_place.inputs | $(LAYOUT_DIR)/4_pdn.odb
	$(RUN_STAGE) -log $(LAYOUT_DIR)/5_place.log flow/5_place.tcl > /dev/null
	@grep "^place:" $(LAYOUT_DIR)/5_place.log

$(LAYOUT_DIR)/5_place_timing.rpt: flow/5_report.tcl $(LAYOUT_DIR)/5_place.odb
	$(RUN_STAGE) -log $(LAYOUT_DIR)/5_report.log flow/5_report.tcl > /dev/null
	@grep -E "^(tns|wns|worst slack)" $@

# FLOORPLAN CHECK
CHECK_ENV = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) CHECK_LEVEL=$(LEVEL)
CHECK_SCAN_CHAINS ?= 0

# Macros and M5 to M7 straps are compared with the base's grid checkpoint, at
# both levels: the final's were taken from it, and the base's placement must
# not have moved them.
FROZEN_SOURCE_DEF = $(FROZEN_BASE)/4_pdn.def
summarize = $(CHECK_ENV) CHECK_SETTINGS=flow/settings.tcl SUMMARY_DEF=$(1) SUMMARY_OUT=$(2) \
	$(OPENROAD) -no_splash -exit scripts/frozen_summary.tcl > $(2).log 2>&1 || { tail -5 $(2).log; exit 1; }

$(LAYOUT_DIR)/frozen_source.txt: $(FROZEN_SOURCE_DEF) scripts/frozen_summary.tcl
	$(call summarize,$<,$@)
$(LAYOUT_DIR)/frozen_placed.txt: $(LAYOUT_DIR)/5_place.def scripts/frozen_summary.tcl
	$(call summarize,$<,$@)

# The start utilization is judged on the grid checkpoint, the rest on the
# placed layout, which also reports its utilization.
check-floorplan: $(LAYOUT_DIR)/4_pdn.odb $(LAYOUT_DIR)/5_place.odb $(LAYOUT_DIR)/frozen_source.txt $(LAYOUT_DIR)/frozen_placed.txt
	$(CHECK_ENV) CHECK_SETTINGS=flow/settings.tcl CHECK_DEF=$(LAYOUT_DIR)/4_pdn.def CHECK_STAGE=start \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan_start.log 2>&1; start=$$?; \
	  $(CHECK_ENV) CHECK_SETTINGS=flow/settings.tcl CHECK_DEF=$(LAYOUT_DIR)/5_place.def \
	  CHECK_SUMMARY=$(LAYOUT_DIR)/frozen_placed.txt CHECK_FROZEN_SUMMARY=$(LAYOUT_DIR)/frozen_source.txt \
	  CHECK_SCAN_CHAINS=$(CHECK_SCAN_CHAINS) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -hE "^(PASS|FAIL|SKIP|INFO)|failed|rror" $(LAYOUT_DIR)/check_floorplan_start.log $(LAYOUT_DIR)/check_floorplan.log; \
	  test $$start -eq 0 -a $$status -eq 0

# The spoiled layout and the spoiled outline must fail exactly the checks
# listed beside them.
BAD_CASE = tests/cases/floorplan_bad
OUTLINE_BAD_CASE = tests/cases/outline_bad
check-floorplan-bad: $(LAYOUT_DIR)/4_pdn.odb $(LAYOUT_DIR)/5_place.odb
	$(CHECK_ENV) GOOD_DEF=$(LAYOUT_DIR)/5_place.def BAD_DEF=$(LAYOUT_DIR)/floorplan_bad.def \
	  $(OPENROAD) -no_splash -exit $(BAD_CASE)/spoil.tcl > $(LAYOUT_DIR)/floorplan_bad_spoil.log 2>&1
	! $(CHECK_ENV) CHECK_SETTINGS=$(BAD_CASE)/settings.tcl CHECK_DEF=$(LAYOUT_DIR)/floorplan_bad.def \
	  CHECK_SCAN_CHAINS=0 $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/floorplan_bad.log 2>&1
	grep "^FAIL" $(LAYOUT_DIR)/floorplan_bad.log | awk '{print $$2}' | sort > $(LAYOUT_DIR)/floorplan_bad.failed
	sort $(BAD_CASE)/expected_failures | diff - $(LAYOUT_DIR)/floorplan_bad.failed
	@echo "check-floorplan-bad: the spoiled layout failed as expected"
	$(CHECK_ENV) GOOD_DEF=$(LAYOUT_DIR)/4_pdn.def BAD_DEF=$(LAYOUT_DIR)/outline_bad.def \
	  $(OPENROAD) -no_splash -exit $(OUTLINE_BAD_CASE)/spoil.tcl > $(LAYOUT_DIR)/outline_bad_spoil.log 2>&1
	! $(CHECK_ENV) CHECK_SETTINGS=flow/settings.tcl CHECK_DEF=$(LAYOUT_DIR)/outline_bad.def CHECK_STAGE=start \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/outline_bad.log 2>&1
	grep "^FAIL" $(LAYOUT_DIR)/outline_bad.log | awk '{print $$2}' | sort | diff - $(OUTLINE_BAD_CASE)/expected_failures
	@grep -h "^outline_bad:" $(LAYOUT_DIR)/outline_bad_spoil.log; grep "^FAIL" $(LAYOUT_DIR)/outline_bad.log
	@echo "check-floorplan-bad: the spoiled outline failed as expected"

# A frozen source with one tag RAM moved by a site and one M6 strap shifted by
# 10 nm must fail the two comparisons and nothing else.
check-frozen-bad: $(LAYOUT_DIR)/5_place.odb $(LAYOUT_DIR)/frozen_source.txt $(LAYOUT_DIR)/frozen_placed.txt
	awk '!m && /^macro /{ $$3 += 54; m = 1 } !s && /^strap VDD M6 /{ $$4 += 10; s = 1 } { print }' \
	  $(LAYOUT_DIR)/frozen_source.txt | LC_ALL=C sort > $(LAYOUT_DIR)/frozen_bad.txt
	! cmp -s $(LAYOUT_DIR)/frozen_bad.txt $(LAYOUT_DIR)/frozen_source.txt
	! $(CHECK_ENV) CHECK_SETTINGS=flow/settings.tcl CHECK_DEF=$(LAYOUT_DIR)/5_place.def \
	  CHECK_SUMMARY=$(LAYOUT_DIR)/frozen_placed.txt CHECK_FROZEN_SUMMARY=$(LAYOUT_DIR)/frozen_bad.txt \
	  CHECK_SCAN_CHAINS=$(CHECK_SCAN_CHAINS) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl \
	  > $(LAYOUT_DIR)/frozen_bad.log 2>&1
	grep "^FAIL" $(LAYOUT_DIR)/frozen_bad.log | awk '{print $$2}' | sort | diff - $(BAD_CASE)/expected_frozen_failures
	@echo "check-frozen-bad: the moved macro and strap failed as expected"

# The grid stage with its buffer-channel VDD strap narrowed to a sliver must
# stop at its channel check, in a scratch folder that holds only a link to
# the scan checkpoint.
PDN_BAD_DIR = $(LAYOUT_DIR)/pdn_bad
check-pdn-bad: $(LAYOUT_DIR)/3_scan.odb
	@rm -rf $(PDN_BAD_DIR) && mkdir -p $(PDN_BAD_DIR)
	ln -s $(abspath $(LAYOUT_DIR)/3_scan.odb) $(PDN_BAD_DIR)/3_scan.odb
	! $(LAYOUT_ENV) RESULTS_DIR=$(abspath $(PDN_BAD_DIR)) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
	  -log $(PDN_BAD_DIR)/4_pdn.log tests/cases/pdn_bad/run.tcl > /dev/null
	grep "no full M5 strap of VDD in the buffer channel" $(PDN_BAD_DIR)/4_pdn.log
	test ! -e $(PDN_BAD_DIR)/4_pdn.odb
	@echo "check-pdn-bad: the grid with a sliver for its channel strap was stopped"

# PICTURE
layout-picture: $(LAYOUT_DIR)/5_place.png
$(LAYOUT_DIR)/5_place.png: scripts/layout_picture.tcl $(LAYOUT_DIR)/5_place.odb
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(LAYOUT_DIR)/5_place.def \
	  PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.2 \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	@test -s $@

# The final level takes its grid from the base, so the bad grid case runs at
# the base, and the frozen comparison's bad case at both.
ci-floorplan: check-floorplan check-floorplan-bad check-frozen-bad check-spares check-spares-bad $(if $(filter kudu_sgw_base,$(LEVEL)),check-pdn-bad)

# SPARE CELLS
# The spare check reads a stage's database and judges the groups against the
# plan; the spoiled copy must fail exactly the checks listed beside it.
SPARE_CHECK_RUN = $(LAYOUT_ENV) CHECK_SDC=$(abspath $(LAYOUT_SDC)) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit
SPARES_BAD = tests/cases/spares_bad
.PHONY: check-spares check-spares-final check-spares-bad

# check_spares STAGE: the check on build/LEVEL/STAGE.odb, with its table
define check_spares
	CHECK_DB=$(abspath $(LAYOUT_DIR)/$(1).odb) CHECK_SPARE_TABLE=$(abspath $(LAYOUT_DIR)/spares_$(1).tsv) \
	  $(SPARE_CHECK_RUN) -log $(LAYOUT_DIR)/check_spares_$(1).log scripts/check_spares.tcl > /dev/null; status=$$?; \
	  grep -E "^(PASS|FAIL)|^spare check|rror" $(LAYOUT_DIR)/check_spares_$(1).log; \
	  test $$status -eq 0 && grep -q "^spare check: 0 failed" $(LAYOUT_DIR)/check_spares_$(1).log
endef

check-spares: $(LAYOUT_DIR)/5_place.odb
	@$(call check_spares,5_place)
check-spares-final: $(LAYOUT_DIR)/final.odb
	@$(call check_spares,final)

check-spares-bad: $(LAYOUT_DIR)/5_place.odb
	@mkdir -p $(LAYOUT_DIR)/spares_bad
	GOOD_DB=$(abspath $(LAYOUT_DIR)/5_place.odb) BAD_DB=$(abspath $(LAYOUT_DIR)/spares_bad/5_place.odb) \
	  $(SPARE_CHECK_RUN) -log $(LAYOUT_DIR)/spares_bad/spoil.log $(SPARES_BAD)/spoil.tcl > /dev/null
	! CHECK_DB=$(abspath $(LAYOUT_DIR)/spares_bad/5_place.odb) CHECK_SPARE_TABLE=$(abspath $(LAYOUT_DIR)/spares_bad/spares.tsv) \
	  $(SPARE_CHECK_RUN) -log $(LAYOUT_DIR)/spares_bad/check.log scripts/check_spares.tcl > /dev/null
	grep "^FAIL" $(LAYOUT_DIR)/spares_bad/check.log
	grep "^FAIL" $(LAYOUT_DIR)/spares_bad/check.log | awk '{print $$2}' | sort | diff - $(SPARES_BAD)/expected_failures
	grep -q "^spare check: 6 failed" $(LAYOUT_DIR)/spares_bad/check.log
	@echo "check-spares-bad: the spoiled groups failed as expected"
