# Scan, flow check and placed-netlist rules, included by the top Makefile.

.PHONY: scan-chains check-flow check-flow-bad ci-flow eqcheck-place eqcheck-place-bad eqcheck-bad-run scan-sim scan-sim-bad \
	xcheck xcheck-bad check-vt check-vt-bad scan-checks

# SCAN STITCHING
# The placement stage sources the stitching script and records the chains.
SCAN_CHAINS = $(LAYOUT_DIR)/scan_chains.tsv
$(SCAN_CHAINS): $(LAYOUT_DIR)/5_place.odb

scan-chains: $(SCAN_CHAINS)
	@column -t $(SCAN_CHAINS)

# FLOW CHECKS
# Functional mode gets every check. The shift constraints are only read,
# because the timer leaves registers behind an open clock gate unclocked.
FLOW_CHECK = $(CHECK_ENV) $(OPENROAD) -no_splash -exit scripts/check_flow.tcl
FLOW_CHECK_RESULT = grep -E "^(PASS|FAIL)|^flow check" $(1); grep -q "^flow check: 0 failed" $(1)

check-flow: $(LAYOUT_DIR)/5_place.def
	CHECK_DEF=$(LAYOUT_DIR)/5_place.def CHECK_SDC=constraints/func.sdc CHECK_MODE=func \
	  CHECK_LAYOUT=1 CHECK_UNCONSTRAINED=1 $(FLOW_CHECK) > $(LAYOUT_DIR)/check_flow_func.log 2>&1 || true
	CHECK_DEF=$(LAYOUT_DIR)/5_place.def CHECK_SDC=constraints/shift.sdc CHECK_MODE=shift \
	  CHECK_LAYOUT=0 CHECK_UNCONSTRAINED=0 $(FLOW_CHECK) > $(LAYOUT_DIR)/check_flow_shift.log 2>&1 || true
	@$(call FLOW_CHECK_RESULT,$(LAYOUT_DIR)/check_flow_func.log)
	@$(call FLOW_CHECK_RESULT,$(LAYOUT_DIR)/check_flow_shift.log)

# The spoiled layout and constraints must fail exactly the checks listed
# beside them, each with the message that names its fault.
FLOW_BAD = tests/cases/flow_bad
check-flow-bad: $(LAYOUT_DIR)/5_place.def
	$(CHECK_ENV) GOOD_DEF=$(LAYOUT_DIR)/5_place.def BAD_DEF=$(LAYOUT_DIR)/flow_bad.def \
	  $(OPENROAD) -no_splash -exit $(FLOW_BAD)/spoil.tcl > $(LAYOUT_DIR)/flow_bad_spoil.log 2>&1
	! CHECK_DEF=$(LAYOUT_DIR)/flow_bad.def CHECK_SDC=$(FLOW_BAD)/func.sdc CHECK_MODE=func \
	  CHECK_LAYOUT=1 CHECK_UNCONSTRAINED=1 $(FLOW_CHECK) > $(LAYOUT_DIR)/flow_bad.log 2>&1
	@grep "^FAIL" $(LAYOUT_DIR)/flow_bad.log
	grep "^FAIL" $(LAYOUT_DIR)/flow_bad.log | awk '{print $$2}' | sort > $(LAYOUT_DIR)/flow_bad.failed
	sort $(FLOW_BAD)/expected_failures | diff - $(LAYOUT_DIR)/flow_bad.failed
	while read -r message; do grep -qF "$$message" $(LAYOUT_DIR)/flow_bad.log || \
	  { echo "check-flow-bad: no message '$$message'"; exit 1; }; done < $(FLOW_BAD)/expected_messages
	@echo "check-flow-bad: the spoiled layout and constraints failed as expected"

ci-flow: check-flow check-flow-bad eqcheck-place

# PLACED NETLIST AND ITS EQUIVALENCE
PLACE_NETLIST = $(LAYOUT_DIR)/5_place.v
EQCHECK_PLACE_DIR = $(LAYOUT_DIR)/eqcheck-place
NETLIST_ENV = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR)

$(PLACE_NETLIST): scripts/write_netlist.tcl $(LAYOUT_DIR)/5_place.odb
	$(NETLIST_ENV) NETLIST_DB=$(abspath $(LAYOUT_DIR)/5_place.odb) NETLIST_OUT=$(abspath $@) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(LAYOUT_DIR)/5_place_netlist.log \
	  scripts/write_netlist.tcl > /dev/null
	@test -s $@

eqcheck-place: $(EQCHECK_PLACE_DIR)/passed

$(EQCHECK_PLACE_DIR)/passed: $(PLACE_NETLIST) $(SYNTH_REFERENCE)
	$(call run_eqcheck,$(EQCHECK_PLACE_DIR)/job,$(PLACE_NETLIST),$(SYNTH_DIR)/stages)

# A placed netlist with an inverted output must not be proved equal.
# The proof runs in a make of its own, so that its failure can be expected.
EQCHECK_BAD = tests/cases/eqcheck_bad
EQCHECK_BAD_DIR = $(LAYOUT_DIR)/eqcheck-bad
eqcheck-place-bad: $(LAYOUT_DIR)/5_place.odb $(SYNTH_REFERENCE)
	@mkdir -p $(EQCHECK_BAD_DIR)
	$(NETLIST_ENV) NETLIST_DB=$(abspath $(LAYOUT_DIR)/5_place.odb) NETLIST_OUT=$(abspath $(EQCHECK_BAD_DIR)/5_place_bad.v) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit -log $(EQCHECK_BAD_DIR)/spoil.log $(EQCHECK_BAD)/spoil.tcl > /dev/null
	! $(MAKE) --no-print-directory eqcheck-bad-run
	grep "Verdict: NOT-EQUIVALENT" $(EQCHECK_BAD_DIR)/job/run.log
	@echo "eqcheck-place-bad: the spoiled netlist was not proved equal"

eqcheck-bad-run:
	$(call run_eqcheck,$(EQCHECK_BAD_DIR)/job,$(EQCHECK_BAD_DIR)/5_place_bad.v,$(SYNTH_DIR)/stages)

# SCAN SHIFT SIMULATION
# The kit ships its cell models for RVT only, so the other thresholds get
# renamed copies. Their primitives are guarded, so each is defined once.
SCAN_SIM_DIR = $(LAYOUT_DIR)/scan_sim
KIT_CELL_MODELS = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v))
SCAN_SIM_CELLS = $(SCAN_SIM_DIR)/cells_R.v $(SCAN_SIM_DIR)/cells_L.v $(SCAN_SIM_DIR)/cells_SL.v
SCAN_SIM_MACROS = sim/models/fakeram_256x64.sv sim/models/fakeram7_64x256.sv
SCAN_SIM_LENGTHS = $$(awk 'NR > 1 {printf "+length%d=%d ", $$1, $$3}' $(SCAN_CHAINS))

$(SCAN_SIM_DIR)/cells_R.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	cat $^ > $@
$(SCAN_SIM_DIR)/cells_L.v $(SCAN_SIM_DIR)/cells_SL.v: $(SCAN_SIM_DIR)/cells_%.v: $(SCAN_SIM_DIR)/cells_R.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

# run_scan_sim NETLIST LOG: shifts through every chain of NETLIST
define run_scan_sim
	poppy sim -nospecify --threads $(THREADS) --top scan_shift_tb $(SCAN_SIM_CELLS) $(SCAN_SIM_MACROS) $(1) scripts/scan_shift_tb.sv \
	  $(SCAN_SIM_LENGTHS) > $(2) 2>&1 || true
	@grep -E "^(chain|SCAN SHIFT)|rror" $(2) | head -40
endef

scan-sim: $(PLACE_NETLIST) $(SCAN_CHAINS) $(SCAN_SIM_CELLS) scripts/scan_shift_tb.sv
	$(call run_scan_sim,$(PLACE_NETLIST),$(SCAN_SIM_DIR)/shift.log)
	@tail -1 $(SCAN_SIM_DIR)/shift.log | grep -qx "SCAN SHIFT PASS"

# A chain with one scan input left open must fail the shift.
SCAN_BAD = tests/cases/scan_broken
scan-sim-bad: $(LAYOUT_DIR)/5_place.odb $(SCAN_CHAINS) $(SCAN_SIM_CELLS) scripts/scan_shift_tb.sv
	$(NETLIST_ENV) NETLIST_DB=$(abspath $(LAYOUT_DIR)/5_place.odb) NETLIST_OUT=$(abspath $(SCAN_SIM_DIR)/broken.v) \
	  CHAINS_FILE=$(abspath $(SCAN_CHAINS)) $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
	  -log $(SCAN_SIM_DIR)/broken_spoil.log $(SCAN_BAD)/spoil.tcl > /dev/null
	$(call run_scan_sim,$(SCAN_SIM_DIR)/broken.v,$(SCAN_SIM_DIR)/broken.log)
	tail -1 $(SCAN_SIM_DIR)/broken.log | grep -qx "SCAN SHIFT FAIL"
	grep -q "^chain 4 .*FAIL" $(SCAN_SIM_DIR)/broken.log
	! awk '$$1 == "chain" && $$2 != 4 && $$NF == "FAIL"' $(SCAN_SIM_DIR)/broken.log | grep .
	@echo "scan-sim-bad: the broken chain was caught"

# FOUR-STATE RESET CHECK
# No control output may be unknown once both resets have been applied.
XCHECK_DIR = $(BUILD)/xcheck
XCHECK_BAD = tests/cases/xcheck_bad

# run_xcheck LOG FILES...: the reset run on the given sources
define run_xcheck
	poppy sim --threads $(THREADS) --top xcheck_tb $(2) $(SIM_MODELS) scripts/xcheck_tb.sv > $(1) 2>&1 || true
	@grep -E "^(XCHECK|output)|rror" $(1) | head -20
endef

xcheck: scripts/xcheck_tb.sv $(DESIGN_FILES)
	@mkdir -p $(XCHECK_DIR)
	$(call run_xcheck,$(XCHECK_DIR)/rtl.log,$(DESIGN_FILES))
	@tail -1 $(XCHECK_DIR)/rtl.log | grep -qx "XCHECK PASS"

# A copy of the RTL with one reset removed must fail.
xcheck-bad: scripts/xcheck_tb.sv $(DESIGN_FILES) $(XCHECK_BAD)/no_reset.patch
	rm -rf $(XCHECK_DIR)/bad && mkdir -p $(XCHECK_DIR)/bad
	cp --parents $(DESIGN_FILES) $(XCHECK_DIR)/bad
	patch -s -d $(XCHECK_DIR)/bad -p1 < $(XCHECK_BAD)/no_reset.patch
	$(call run_xcheck,$(XCHECK_DIR)/bad.log,$(addprefix $(XCHECK_DIR)/bad/,$(DESIGN_FILES)))
	tail -1 $(XCHECK_DIR)/bad.log | grep -qx "XCHECK FAIL"
	@echo "xcheck-bad: the missing reset was caught"

# SLVT SHARE
# The specification's limit, as a share of the placed standard cells
VT_LIMIT = 0.32
check-vt: $(LAYOUT_DIR)/5_place.def
	python3 scripts/check_vt.py $(LAYOUT_DIR)/5_place.def $(VT_LIMIT)

check-vt-bad:
	! python3 scripts/check_vt.py tests/cases/vt_bad/slvt_heavy.def $(VT_LIMIT)
	@echo "check-vt-bad: the SLVT-heavy layout was refused"

scan-checks: eqcheck-place-bad scan-sim scan-sim-bad xcheck xcheck-bad check-vt check-vt-bad
