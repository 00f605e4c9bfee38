# ROUTING STAGES
# The router runs each stage script from flow/ on the previous stage's
# checkpoint. Detailed routing and the ECO round take eight threads.

ROUTE_THREADS := 4
DETAIL_ROUTE_THREADS := 8
PYTHON_EXE ?= python3
ROUTE_SCRIPTS = flow/corners.tcl flow/parasitics.tcl flow/route_checks.tcl $(FLOW_SETTINGS) $(LAYOUT_SDC)
route_stage = $(LAYOUT_ENV) ROUTE_THREADS=$(2) $(LAYPNR) -threads $(2) -no_splash -exit \
	-log $(LAYOUT_DIR)/$(1).log flow/$(1).tcl > /dev/null

.PHONY: cts grt route eco final gds route-picture clock-report clock-report-bad

cts: $(LAYOUT_DIR)/6_cts.odb
grt: $(LAYOUT_DIR)/7_grt.odb
route: $(LAYOUT_DIR)/8_route.odb
eco: $(LAYOUT_DIR)/9_eco.odb
final: $(LAYOUT_DIR)/final.def
gds: $(LAYOUT_DIR)/final.gds
route-picture: $(LAYOUT_DIR)/final.png
$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.def

# Overflow accepted at global route: 0 unless a run record names another
# count.
GRT_OVERFLOW_LIMIT ?= 0

# ECO_SPEF_DIR names a sign-off run's parasitics of the routed database.
ECO_SPEF_DIR ?=

$(eval $(call stage_hash,6_cts,flow/6_cts.tcl flow/clock_network.tcl $(ROUTE_SCRIPTS),$(LAYOUT_DIR)/5_place.inputs))
$(eval $(call stage_hash,7_grt,flow/7_grt.tcl $(ROUTE_SCRIPTS),$(LAYOUT_DIR)/6_cts.inputs,GRT_OVERFLOW_LIMIT=$(GRT_OVERFLOW_LIMIT)))
$(eval $(call stage_hash,8_route,flow/8_route.tcl $(ROUTE_SCRIPTS),$(LAYOUT_DIR)/7_grt.inputs))
$(eval $(call stage_hash,9_eco,flow/9_eco.tcl flow/clock_network.tcl $(ROUTE_SCRIPTS),$(LAYOUT_DIR)/8_route.inputs,ECO_SPEF_DIR=$(ECO_SPEF_DIR)))
$(eval $(call stage_hash,10_final,flow/10_final.tcl $(ROUTE_SCRIPTS),$(LAYOUT_DIR)/9_eco.inputs))

$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_DIR)/6_cts.inputs | $(LAYOUT_DIR)/5_place.odb
	$(call route_stage,6_cts,$(ROUTE_THREADS))
	@grep -E "^(sram clock|cts):" $(LAYOUT_DIR)/6_cts.log

$(LAYOUT_DIR)/7_grt.odb: $(LAYOUT_DIR)/7_grt.inputs | $(LAYOUT_DIR)/6_cts.odb
	GRT_OVERFLOW_LIMIT=$(GRT_OVERFLOW_LIMIT) $(call route_stage,7_grt,$(ROUTE_THREADS))
	@grep -E "^grt:|^worst slack|GRT-9010" $(LAYOUT_DIR)/7_grt.log

$(LAYOUT_DIR)/8_route.odb: $(LAYOUT_DIR)/8_route.inputs | $(LAYOUT_DIR)/7_grt.odb
	$(call route_stage,8_route,$(DETAIL_ROUTE_THREADS))
	@grep -E "^route:|^worst slack" $(LAYOUT_DIR)/8_route.log

$(LAYOUT_DIR)/9_eco.odb: $(LAYOUT_DIR)/9_eco.inputs | $(LAYOUT_DIR)/8_route.odb
	ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(call route_stage,9_eco,$(DETAIL_ROUTE_THREADS))
	@grep "^eco:" $(LAYOUT_DIR)/9_eco.log

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/10_final.inputs | $(LAYOUT_DIR)/9_eco.odb
	$(call route_stage,10_final,$(ROUTE_THREADS))
	@grep -E "^final:|^worst slack" $(LAYOUT_DIR)/10_final.log

# MARGIN OF GLOBAL ROUTE
# The placement stage at another seed, then the clock-tree and global-route
# stages, in a folder of their own beside the level's checkpoints. Global
# route is taken to its end whatever its overflow, so that the count of edges
# over and the router's tightest area are printed for the run record
# (runs/closure.rst, section Margin of global route).
SEED ?= 2
SEED_DIR = $(LAYOUT_DIR)/seed_$(SEED)
SEED_ENV = $(LAYOUT_ENV) RESULTS_DIR=$(abspath $(SEED_DIR)) ROUTE_THREADS=$(ROUTE_THREADS)
SEED_RUN = $(LAYPNR) -threads $(ROUTE_THREADS) -no_splash -exit
.PHONY: grt-seed
grt-seed: $(LAYOUT_DIR)/4_pdn.odb
	@rm -rf $(SEED_DIR) && mkdir -p $(SEED_DIR)
	ln -s $(abspath $(LAYOUT_DIR)/4_pdn.odb) $(SEED_DIR)/4_pdn.odb
	PLACE_SEED=$(SEED) $(SEED_ENV) $(SEED_RUN) -log $(SEED_DIR)/5_place.log scripts/seed_place.tcl > /dev/null
	$(SEED_ENV) $(SEED_RUN) -log $(SEED_DIR)/6_cts.log flow/6_cts.tcl > /dev/null
	GRT_OVERFLOW_LIMIT=1000000 $(SEED_ENV) $(SEED_RUN) -log $(SEED_DIR)/7_grt.log flow/7_grt.tcl > /dev/null
	@grep -h "^seed:" $(SEED_DIR)/5_place.log
	@grep -h -A2 "^grt: after repair" $(SEED_DIR)/7_grt.log
	@grep -h -E "^grt: [0-9]+ gcell|GRT-9011" $(SEED_DIR)/7_grt.log | tail -2

# GDS
# The kit ships no layout for the fakeram macros, so they keep their LEF view.
# The cells' LEFs give their sizes, without which a flipped cell lands one
# row off in the GDS.
MERGE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
MERGE_GDS = $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

$(LAYOUT_DIR)/final.gds: scripts/merge_gds.py $(LAYOUT_DIR)/final.def
	$(PYTHON_EXE) scripts/merge_gds.py --def $(LAYOUT_DIR)/final.def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(MERGE_LEFS)) $(addprefix --gds ,$(MERGE_GDS)) --allow-abstract 'fakeram*' \
	  --out $@ > $(LAYOUT_DIR)/merge_gds.log 2>&1 || { grep "merge_gds" $(LAYOUT_DIR)/merge_gds.log; exit 1; }
	@grep "merge_gds: wrote" $(LAYOUT_DIR)/merge_gds.log

# PICTURE
$(LAYOUT_DIR)/final.png: scripts/layout_picture.tcl $(LAYOUT_DIR)/final.def
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(LAYOUT_DIR)/final.def \
	  PICTURE_PNG=$(abspath $@) PICTURE_RESOLUTION=0.5 \
	  $(OPENROAD) -no_splash -exit scripts/layout_picture.tcl > $(LAYOUT_DIR)/final_picture.log 2>&1
	@test -s $@

# CLOCK REPORT
# Skew and insertion at the port registers and the SRAM clock pins, at the
# slow and fast corners, on the final database's extracted wires.
clock_report_run = $(LAYOUT_ENV) CLOCK_DB=$(abspath $(LAYOUT_DIR)/final.odb) CLOCK_PARASITICS=extract \
	CLOCK_REPORT=$(abspath $(1)) $(2) $(LAYPNR) -threads $(ROUTE_THREADS) -no_splash -exit scripts/clock_report.tcl

clock-report: $(LAYOUT_DIR)/final.def scripts/clock_report.tcl flow/clock_network.tcl
	$(call clock_report_run,$(LAYOUT_DIR)/clock_report.txt) > $(LAYOUT_DIR)/clock_report.log 2>&1; status=$$?; \
	  grep -E "^(FAIL|clock report)" $(LAYOUT_DIR)/clock_report.log; exit $$status

# A port-skew limit of 1 ps must fail on the same database.
clock-report-bad: $(LAYOUT_DIR)/final.def scripts/clock_report.tcl flow/clock_network.tcl
	! $(call clock_report_run,$(LAYOUT_DIR)/clock_report_bad.txt,CLOCK_PORT_SKEW_PS=1) \
	  > $(LAYOUT_DIR)/clock_report_bad.log 2>&1
	grep "^FAIL .*port register" $(LAYOUT_DIR)/clock_report_bad.log
	@echo "clock-report-bad: the 1 ps port-skew limit failed as expected"

# SIZE REPORT
# Cells by unit from the synthesized netlist, and by class at each layout
# stage (scripts/stage_cells.tcl names the classes).
SIZE_STAGES = 3_scan 5_place 6_cts 7_grt 9_eco final
SIZE_REPORT = $(LAYOUT_DIR)/size_report.txt
.PHONY: size-report
size-report: $(SIZE_REPORT)
$(SIZE_REPORT): scripts/size_report.py scripts/stage_cells.tcl $(SYNTH_NETLIST) \
	  $(foreach stage,$(SIZE_STAGES),$(LAYOUT_DIR)/$(stage).odb)
	rm -f $@.stages
	for stage in $(SIZE_STAGES); do \
	  STAGE_DB=$(abspath $(LAYOUT_DIR))/$$stage.odb $(LAYPNR) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    scripts/stage_cells.tcl > $(LAYOUT_DIR)/size_$$stage.log 2>&1 || exit 1; \
	  grep "^stage_cells:" $(LAYOUT_DIR)/size_$$stage.log >> $@.stages || exit 1; \
	done
	$(PYTHON_EXE) scripts/size_report.py $(SYNTH_NETLIST) --stages $@.stages > $@.new
	mv $@.new $@
	cat $@
