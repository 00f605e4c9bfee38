# Kudu-SGW block build. `make help` lists the targets.

LEVEL ?= kudu_sgw_base
BUILD := build/$(LEVEL)
THREADS ?= 4
SIGNOFF_CONFIG := signoff/$(LEVEL).toml

.PHONY: all help ci ci-level ci-function ci-flow ci-early ci-floorplan model sim signoff clean

all: place

help:
	@echo "make synth        synthesis of $(LEVEL) into $(BUILD)/synth"
	@echo "make place        floorplan, scan flops, power grid and placement"
	@echo "make final        clock trees, routing, ECO and the final database; make gds"
	@echo "make grt-seed SEED=n  placement at another seed through global route, in $(BUILD)/seed_n"
	@echo "make handoff      GDS, netlist, abstract, timing models, SPEF, SDC, pin order"
	@echo "make check-model  the timing models against the routed block's port timing"
	@echo "make ci           the checks that CI runs on every landing"
	@echo "make sim TEST=x   one testbench run in the simulator"
	@echo "make model        the protocol models (outside CI)"
	@echo "make signoff      every level from a clean checkout through sign-off"

include tools/tools.mk
include tools/synth.mk
include tools/layout.mk
include tools/sim.mk
include model/model.mk
include tools/route.mk
include tools/scan.mk
include tools/handoff.mk

# SIGN-OFF GROUPS RUN IN CI
ci-function:
	signoff lock
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/$(LEVEL)/ci-function

ci-early: $(BUILD)/5_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/5_place.def --out build/signoff/$(LEVEL)/ci-early

# Every step runs even when an earlier one failed, so one landing shows every miss.
CI_STEPS := ci-function bench-bad ci-flow ci-early ci-floorplan ci-scan
ci-level:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "=== $(LEVEL) $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else echo "ci: $(LEVEL) $$step failed"; failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $(LEVEL) $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Both levels run side by side, each with its own threads. The final revision
# takes its floorplan from the base's grid checkpoint, which is built first.
LEVELS := kudu_sgw_base kudu_sgw_final
ci: tools-check
	@mkdir -p build/ci
	$(MAKE) --no-print-directory LEVEL=kudu_sgw_base pdn
	@for level in $(LEVELS); do \
		$(MAKE) --no-print-directory LEVEL=$$level FROZEN_BASE_READY=1 ci-level > build/ci/$$level.log 2>&1 & \
	done; \
	wait; \
	failed=0; \
	for level in $(LEVELS); do \
		cat build/ci/$$level.log; \
		tail -1 build/ci/$$level.log | grep -q "^ci: $$level [0-9]* passed, 0 failed$$" || failed=$$((failed + 1)); \
	done; \
	echo "ci: $$failed of $(words $(LEVELS)) levels failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD) build/signoff

# Scan shift, four-state reset, Vt share and the placed netlist's equivalence, each with its bad input
ci-scan: scan-checks
