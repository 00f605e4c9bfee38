# Synthesis and equivalence rules, included by the top Makefile.

LEVEL ?= kudu_sgw_base
BUILD ?= build/$(LEVEL)
DESIGN_JSON ?= designs/$(LEVEL).json
FLOW_HOME ?= /opt/orfs/flow

SYNTH_TOP ?= kudu_sgw
SYNTH_SDC ?= constraints/func.sdc
SYNTH_VT ?= RVT LVT
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(SYNTH_TOP).v
SYNTH_REFERENCE = $(SYNTH_DIR)/reference.v
SYNTH_HASH = $(SYNTH_DIR)/inputs.sha256
EQCHECK_SYNTH_DIR = $(BUILD)/eqcheck-synth

# Sources in the order the design file lists them, patterns expanded and
# repeats dropped. A missing file stays in the list and stops the hash.
DESIGN_FILES = $(shell for pattern in $$(jq -r '.files[]' $(DESIGN_JSON)); do \
	for file in $$pattern; do echo $$file; done; done | awk '!seen[$$0]++')

# LIBERTY
# Slow corner for the logic, SRAM views last
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_MACRO_LIBERTY = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeram7_64x256.lib
asap7_liberty = $(foreach vt,$(1),$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(sort $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))) $(SYNTH_MACRO_LIBERTY)
SYNTH_LIBERTY = $(call asap7_liberty,$(SYNTH_VT))

# Layout may bring cells of any threshold, so the check reads all three.
EQCHECK_LIBERTY = $(call asap7_liberty,RVT LVT SLVT)

# CONTENT HASH
# The hash file is rewritten only when a source, script, constraint, library
# or tool version changes, so a touched but unchanged file redoes nothing.
.PHONY: synth-hash-check
synth-hash-check:

$(SYNTH_HASH): synth-hash-check $(DESIGN_JSON)
	@mkdir -p $(@D)
	@{ gatesyn --version; eqcheck --version; echo "top $(SYNTH_TOP) vt $(SYNTH_VT)"; \
	   sha256sum $(DESIGN_JSON) $(DESIGN_FILES) $(SYNTH_SDC) tools/synth.tcl /opt/signoff/sdc.tcl $(SYNTH_LIBERTY); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "synthesis inputs changed"; fi

# SYNTHESIS
.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_HASH)
	@rm -rf $@ $(SYNTH_DIR)/stages
	FLOW_HOME=$(FLOW_HOME) gatesyn tools/synth.tcl -out $(SYNTH_DIR) -sdc $(SYNTH_SDC) -top $(SYNTH_TOP) -vt "$(SYNTH_VT)" \
		-- $(DESIGN_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cell_counts.txt

# EQUIVALENCE, NETLIST AGAINST RTL
# The reference is the RTL without its scan outputs, which stitching rewires.
$(SYNTH_REFERENCE): $(SYNTH_HASH)
	@rm -f $@ $@.boxes $@.findings
	gatesyn ref --top $(SYNTH_TOP) $(addprefix --lib ,$(SYNTH_LIBERTY)) --remove-port scan_out \
		--findings $@.findings -o $@ $(DESIGN_FILES) > $@.log 2>&1 || { cat $@.log; exit 1; }

# run_eqcheck JOB_DIR NETLIST HINTS: proves NETLIST against the reference.
# Only exit 0 passes, and only then is JOB_DIR/../passed written.
define run_eqcheck
	@rm -f $(dir $(1))passed
	tclsh tools/eqcheck/prepare.tcl $(1) $(SYNTH_TOP) $(SYNTH_REFERENCE) $(2) "$(3)" scan_out $(EQCHECK_LIBERTY)
	cd $$(realpath $(1)) && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep -h "Verdict" run.log; \
		if [ $$status -ne 0 ]; then echo "eqcheck exit $$status: $(2) is not proved equal to the RTL"; exit 1; fi; }
	@touch $(dir $(1))passed
endef

.PHONY: eqcheck-synth
eqcheck-synth: $(EQCHECK_SYNTH_DIR)/passed

$(EQCHECK_SYNTH_DIR)/passed: $(SYNTH_NETLIST) $(SYNTH_REFERENCE)
	$(call run_eqcheck,$(EQCHECK_SYNTH_DIR)/job,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)
