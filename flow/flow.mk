# Adwa-ACQ physical-design flow, from synthesis to detailed placement

ADWA_ROOT := $(CURDIR)
FLOW_BUILD := build/flow
FLOW_STAMPS := $(FLOW_BUILD)/stamps
# Placement results depend on the thread count, so it is pinned; detailed routing repeats at any count
FLOW_THREADS ?= 4
ROUTE_THREADS ?= 8
OPENROAD_RUN = /usr/bin/time -f "%C: %e s, %M kB" openroad -exit -no_init -threads $(FLOW_THREADS)

# RTL file list, from design.json; ADWA_RTL_FILES on the command line overrides it
ADWA_RTL_FILES ?= $(shell $(PYTHON) -c 'import json,os; print(" ".join(os.path.abspath(f) for f in json.load(open("design.json"))["files"]))' 2>/dev/null)
export ADWA_ROOT ADWA_RTL_FILES

# ORFS for synthesis only
ORFS_WORK := $(ADWA_ROOT)/$(FLOW_BUILD)/orfs
ORFS_MAKE = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ADWA_ROOT)/flow/config.mk \
  WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS)
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/adwa_acq/base

# Unit fences at global placement: 0 leaves them out, 1 puts them in (runs/placement_regions.rst)
ADWA_REGIONS ?= 0
export ADWA_REGIONS
FLOW_SETTINGS := $(shell mkdir -p $(FLOW_STAMPS) && echo "ADWA_REGIONS=$(ADWA_REGIONS)" > $(FLOW_STAMPS)/settings.new && \
  (cmp -s $(FLOW_STAMPS)/settings.new $(FLOW_STAMPS)/settings || mv $(FLOW_STAMPS)/settings.new $(FLOW_STAMPS)/settings); \
  rm -f $(FLOW_STAMPS)/settings.new; echo $(FLOW_STAMPS)/settings)

# Inputs of each stage; a stage reruns only when the content of one of them changes
FLOW_COMMON := flow/load.tcl constraints/adwa_acq_func.sdc constraints/adwa_acq_common.sdc
SYNTH_INPUTS = $(ADWA_RTL_FILES) flow/config.mk flow/synth.tcl
FLOORPLAN_INPUTS = $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON)
PINS_INPUTS = $(FLOW_BUILD)/2_floorplan.odb flow/pins.tcl $(FLOW_COMMON)
SCAN_INPUTS = $(FLOW_BUILD)/3_pins.odb flow/scan.tcl $(FLOW_COMMON)
GRID_INPUTS = $(FLOW_BUILD)/4_scan.odb flow/grid.tcl $(FLOW_COMMON)
GLOBAL_PLACE_INPUTS = $(FLOW_BUILD)/5_grid.odb $(FLOW_SETTINGS) flow/global_place.tcl flow/regions.tcl flow/scan_stitch.tcl flow/gate_place.tcl flow/capture_place.tcl flow/reset_tree.tcl flow/tree_lib.tcl $(FLOW_COMMON)
DETAIL_PLACE_INPUTS = $(FLOW_BUILD)/6_global_place.odb flow/detail_place.tcl $(FLOW_COMMON)
CLOCK_TREE_INPUTS = $(FLOW_BUILD)/7_detail_place.odb flow/clock_tree.tcl flow/tree_lib.tcl flow/clock_structure.tcl flow/clock_sinks.tcl flow/clock_report.tcl $(FLOW_COMMON)
GLOBAL_ROUTE_INPUTS = $(FLOW_BUILD)/8_clock_tree.odb flow/global_route.tcl $(FLOW_COMMON)
DETAIL_ROUTE_INPUTS = $(FLOW_BUILD)/9_global_route.odb flow/detail_route.tcl $(FLOW_COMMON)
ECO_INPUTS = $(FLOW_BUILD)/10_detail_route.odb $(FLOW_BUILD)/10_detail_route.spef flow/eco.tcl flow/route_violations.tcl flow/spread_violations.tcl flow/route_fresh.tcl flow/port_hold.tcl flow/long_nets.tcl flow/clock_slew.tcl flow/gate_skew.tcl flow/weak_drivers.tcl scripts/check_routed.py $(FLOW_COMMON)
PORT_SKEW_INPUTS = $(FLOW_BUILD)/10_eco4.odb flow/eco_port_skew.tcl flow/clock_report.tcl flow/tree_lib.tcl scripts/check_routed.py $(FLOW_COMMON)
FINAL_INPUTS = $(FLOW_BUILD)/10_eco5.odb flow/final.tcl flow/clock_report.tcl $(FLOW_COMMON)

# Write a stage's input digest, and touch it only when it differs
define content_digest
$(FLOW_STAMPS)/$(1).sha256: $(3) FORCE
	@mkdir -p $(FLOW_STAMPS)
	@sha256sum $$($(2)) | sed -e "s|  $(CURDIR)/|  |" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: $(1) inputs changed"; fi
endef
$(eval $(call content_digest,synth,SYNTH_INPUTS,))
$(eval $(call content_digest,floorplan,FLOORPLAN_INPUTS,$(FLOW_BUILD)/1_synth.v))
$(eval $(call content_digest,pins,PINS_INPUTS,$(FLOW_BUILD)/2_floorplan.odb))
$(eval $(call content_digest,scan,SCAN_INPUTS,$(FLOW_BUILD)/3_pins.odb))
$(eval $(call content_digest,grid,GRID_INPUTS,$(FLOW_BUILD)/4_scan.odb))
$(eval $(call content_digest,global_place,GLOBAL_PLACE_INPUTS,$(FLOW_BUILD)/5_grid.odb))
$(eval $(call content_digest,detail_place,DETAIL_PLACE_INPUTS,$(FLOW_BUILD)/6_global_place.odb))
$(eval $(call content_digest,clock_tree,CLOCK_TREE_INPUTS,$(FLOW_BUILD)/7_detail_place.odb))
$(eval $(call content_digest,global_route,GLOBAL_ROUTE_INPUTS,$(FLOW_BUILD)/8_clock_tree.odb))
$(eval $(call content_digest,detail_route,DETAIL_ROUTE_INPUTS,$(FLOW_BUILD)/9_global_route.odb))
$(eval $(call content_digest,eco,ECO_INPUTS,$(FLOW_BUILD)/10_detail_route.spef))
$(eval $(call content_digest,port_skew,PORT_SKEW_INPUTS,$(FLOW_BUILD)/10_eco4.odb))
$(eval $(call content_digest,final,FINAL_INPUTS,$(FLOW_BUILD)/10_eco5.odb))

.PHONY: FORCE synth floorplan pins scan grid global_place detail_place clock_tree global_route detail_route eco final gds flow-early flow-image flow-image-routed check-floorplan check-floorplan-bad
FORCE:

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
pins: $(FLOW_BUILD)/3_pins.odb
scan: $(FLOW_BUILD)/4_scan.odb
grid: $(FLOW_BUILD)/5_grid.odb
global_place: $(FLOW_BUILD)/6_global_place.odb
detail_place: $(FLOW_BUILD)/7_detail_place.odb
clock_tree: $(FLOW_BUILD)/8_clock_tree.odb
global_route: $(FLOW_BUILD)/9_global_route.odb
detail_route: $(FLOW_BUILD)/10_detail_route.odb
eco: $(FLOW_BUILD)/10_eco5.odb
final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

# Synthesis in ORFS, with the project's own script
$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/synth.sha256
	@test -n "$(ADWA_RTL_FILES)" || { echo "flow: no RTL files (design.json)"; exit 1; }
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	$(ORFS_MAKE) clean_synth
	set -o pipefail; $(ORFS_MAKE) $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(FLOW_BUILD)/logs/1_synth.log
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/ihp-sg13g2/adwa_acq/base/synth_stat.txt $(FLOW_BUILD)/reports/1_synth_stat.txt

# OpenROAD stages, each from the database before it
$(FLOW_BUILD)/%.odb:
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	ADWA_FLOW_SDC=1 ADWA_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/$*.log \
	  flow/$$(echo $* | cut -d_ -f2-).tcl

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha256 $(FLOW_BUILD)/1_synth.v
$(FLOW_BUILD)/3_pins.odb: $(FLOW_STAMPS)/pins.sha256 $(FLOW_BUILD)/2_floorplan.odb
$(FLOW_BUILD)/4_scan.odb: $(FLOW_STAMPS)/scan.sha256 $(FLOW_BUILD)/3_pins.odb
$(FLOW_BUILD)/5_grid.odb: $(FLOW_STAMPS)/grid.sha256 $(FLOW_BUILD)/4_scan.odb
$(FLOW_BUILD)/6_global_place.odb: $(FLOW_STAMPS)/global_place.sha256 $(FLOW_BUILD)/5_grid.odb
$(FLOW_BUILD)/7_detail_place.odb: $(FLOW_STAMPS)/detail_place.sha256 $(FLOW_BUILD)/6_global_place.odb
$(FLOW_BUILD)/8_clock_tree.odb: $(FLOW_STAMPS)/clock_tree.sha256 $(FLOW_BUILD)/7_detail_place.odb
$(FLOW_BUILD)/9_global_route.odb: $(FLOW_STAMPS)/global_route.sha256 $(FLOW_BUILD)/8_clock_tree.odb
$(FLOW_BUILD)/10_detail_route.odb: $(FLOW_STAMPS)/detail_route.sha256 $(FLOW_BUILD)/9_global_route.odb
$(FLOW_BUILD)/10_detail_route.odb: private FLOW_THREADS := $(ROUTE_THREADS)
$(FLOW_BUILD)/10_eco.odb: $(FLOW_STAMPS)/eco.sha256 $(FLOW_BUILD)/10_detail_route.spef

# Parasitics of the detailed route for the ECO, extracted in a session of their own
$(FLOW_BUILD)/10_detail_route.spef: $(FLOW_BUILD)/10_detail_route.odb flow/extract.tcl
	ADWA_FLOW_SDC=1 ADWA_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/10_extract.log flow/extract.tcl
$(FLOW_BUILD)/10_eco.odb: private FLOW_THREADS := $(ROUTE_THREADS)

# Second ECO round, on the parasitics of the first round's result
$(FLOW_BUILD)/10_eco.spef: $(FLOW_BUILD)/10_eco.odb flow/extract.tcl
	ADWA_EXTRACT=10_eco ADWA_FLOW_SDC=1 ADWA_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/10_extract_eco.log flow/extract.tcl
$(FLOW_BUILD)/10_eco2.odb: $(FLOW_STAMPS)/eco.sha256 $(FLOW_BUILD)/10_eco.spef
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	ADWA_ECO_IN=10_eco ADWA_ECO_OUT=10_eco2 ADWA_FLOW_SDC=1 ADWA_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) \
	  -log $(FLOW_BUILD)/logs/10_eco2.log flow/eco.tcl
$(FLOW_BUILD)/10_eco2.odb: private FLOW_THREADS := $(ROUTE_THREADS)

# Third ECO round, on the parasitics of the second round's result
$(FLOW_BUILD)/10_eco2.spef: $(FLOW_BUILD)/10_eco2.odb flow/extract.tcl
	ADWA_EXTRACT=10_eco2 ADWA_FLOW_SDC=1 ADWA_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/10_extract_eco2.log flow/extract.tcl
$(FLOW_BUILD)/10_eco3.odb: $(FLOW_STAMPS)/eco.sha256 $(FLOW_BUILD)/10_eco2.spef
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	ADWA_ECO_IN=10_eco2 ADWA_ECO_OUT=10_eco3 ADWA_FLOW_SDC=1 ADWA_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) \
	  -log $(FLOW_BUILD)/logs/10_eco3.log flow/eco.tcl
$(FLOW_BUILD)/10_eco3.odb: private FLOW_THREADS := $(ROUTE_THREADS)

# Fourth ECO round, on the parasitics of the third round's result
$(FLOW_BUILD)/10_eco3.spef: $(FLOW_BUILD)/10_eco3.odb flow/extract.tcl
	ADWA_EXTRACT=10_eco3 ADWA_FLOW_SDC=1 ADWA_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/10_extract_eco3.log flow/extract.tcl
$(FLOW_BUILD)/10_eco4.odb: $(FLOW_STAMPS)/eco.sha256 $(FLOW_BUILD)/10_eco3.spef
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	ADWA_ECO_IN=10_eco3 ADWA_ECO_OUT=10_eco4 ADWA_FLOW_SDC=1 ADWA_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) \
	  -log $(FLOW_BUILD)/logs/10_eco4.log flow/eco.tcl
$(FLOW_BUILD)/10_eco4.odb: private FLOW_THREADS := $(ROUTE_THREADS)

# Port-skew ECO, on the parasitics of the fourth round's result
$(FLOW_BUILD)/10_eco4.spef: $(FLOW_BUILD)/10_eco4.odb flow/extract.tcl
	ADWA_EXTRACT=10_eco4 ADWA_FLOW_SDC=1 ADWA_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/10_extract_eco4.log flow/extract.tcl
$(FLOW_BUILD)/10_eco5.odb: $(FLOW_STAMPS)/port_skew.sha256 $(FLOW_BUILD)/10_eco4.spef
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	ADWA_FLOW_SDC=1 ADWA_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/10_eco5.log flow/eco_port_skew.tcl
$(FLOW_BUILD)/10_eco5.odb: private FLOW_THREADS := $(ROUTE_THREADS)

# Final database, DEF, netlists and parasitics
$(FLOW_BUILD)/final.odb: $(FLOW_STAMPS)/final.sha256 $(FLOW_BUILD)/10_eco5.odb
	mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	ADWA_FLOW_SDC=1 ADWA_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/11_final.log flow/final.tcl

# Stream the layout with the kit's cell and SRAM layouts merged in
# KLayout finds the LEFs relative to the DEF, so the technology file is written beside it.
PLATFORM_DIR_IHP := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FINAL_GDS_INPUTS := $(PLATFORM_DIR_IHP)/gds/sg13g2_stdcell.gds \
  $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb
	cp $(PLATFORM_DIR_IHP)/lef/sg13g2_tech.lef $(FLOW_BUILD)/final/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR_IHP)/sg13g2.lyt \
	  --output $(FLOW_BUILD)/final/klayout.lyt \
	  --lef-files $(FLOW_BUILD)/final/klayout_tech.lef $(PLATFORM_DIR_IHP)/lef/sg13g2_stdcell.lef \
	    $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  --reference-dir $(FLOW_BUILD)/final --map-files $(PLATFORM_DIR_IHP)/sg13g2.map
	set -o pipefail; GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=adwa_acq -rd in_def=$(FLOW_BUILD)/final/adwa_acq.def \
	  -rd in_files="$(FINAL_GDS_INPUTS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(FLOW_BUILD)/final/klayout.lyt -rd layer_map=$(PLATFORM_DIR_IHP)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_BUILD)/logs/12_gds.log

# Placement and routed pictures
flow-image: $(FLOW_BUILD)/7_detail_place.odb
	$(PYTHON_EXE) flow/image.py $(FLOW_BUILD)/7_detail_place.def $(FLOW_BUILD)/reports/7_detail_place.png

flow-image-routed: $(FLOW_BUILD)/final.odb
	$(PYTHON_EXE) flow/image.py $(FLOW_BUILD)/final/adwa_acq.def $(FLOW_BUILD)/reports/final_routed.png

# Early sign-off on the placed database
flow-early: $(FLOW_BUILD)/7_detail_place.odb
	signoff run signoff/adwa_acq.toml --early $<

# Floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/7_detail_place.odb
	$(PYTHON_EXE) scripts/check_floorplan.py --odb $< --regions $(ADWA_REGIONS)

# Show the check failing on the placed database with the edits of a bad case
check-floorplan-bad: $(FLOW_BUILD)/7_detail_place.odb
	set -o pipefail; ! $(PYTHON_EXE) scripts/check_floorplan.py --odb $< --regions $(ADWA_REGIONS) \
	  --edit tests/cases/flow/bad_floorplan.tcl | tee $(FLOW_BUILD)/reports/check_floorplan_bad.txt
	grep -q "FAIL die 2444.64 x 1648.08 um" $(FLOW_BUILD)/reports/check_floorplan_bad.txt
	if [ "$(ADWA_REGIONS)" = 1 ]; then \
	  grep -q "FAIL power_region in band B" $(FLOW_BUILD)/reports/check_floorplan_bad.txt && \
	  grep -q "FAIL u_engine/power cells inside power_region" $(FLOW_BUILD)/reports/check_floorplan_bad.txt; fi

# Hand-off views: LEF, a late and an early Liberty model and parasitics at each corner, netlist, constraints and GDS
# The views name the run whose final database they come from; set VIEWS_RUN to that run.
VIEWS := build/views
VIEW_CORNERS := slow typ fast
VIEW_MODES := func scan
VIEWS_RUN ?= release_1_1
VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/adwa_acq_$(corner).lib)
VIEW_MIN_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/adwa_acq_$(corner)_min.lib)
VIEW_SDCS := $(foreach mode,$(VIEW_MODES),$(VIEWS)/adwa_acq_$(mode).sdc)
VIEW_READBACK = ADWA_VIEWS=$(VIEWS) ADWA_CORNER=$$corner $(OPENROAD_RUN) -log $(VIEWS)/readback/$$corner$$case.log flow/views_readback.tcl
.PHONY: views views-readback views-readback-bad views-commit
views: $(FLOW_BUILD)/final.gds $(VIEW_LIBS) $(VIEW_MIN_LIBS) $(VIEW_SDCS)
	cp $(FLOW_BUILD)/final.gds $(VIEWS)/adwa_acq.gds
	@ls -l $(VIEWS)

# One session per corner; the slow one also writes the LEF and the netlist
$(VIEWS)/adwa_acq_%.lib: $(FLOW_BUILD)/final.odb flow/views.tcl $(FLOW_COMMON)
	mkdir -p $(VIEWS) $(FLOW_BUILD)/logs
	ADWA_CORNER=$* ADWA_VIEWS=$(VIEWS) ADWA_BUILD=$(FLOW_BUILD) ADWA_VIEWS_RUN=$(VIEWS_RUN) \
	  $(OPENROAD_RUN) -log $(FLOW_BUILD)/logs/13_views_$*.log flow/views.tcl

# The early model, for hold, comes from the same session as its corner's model
$(VIEWS)/adwa_acq_%_min.lib: $(VIEWS)/adwa_acq_%.lib
	@test -f $@ || { echo "views: $@ missing; remove $< and run make views"; exit 1; }

# Boundary constraints, with the port budgets referred to the block's clock pins
$(VIEWS)/adwa_acq_%.sdc: constraints/adwa_acq_%.sdc constraints/adwa_acq_common.sdc flow/view_sdc.py $(VIEW_LIBS)
	$(PYTHON) flow/view_sdc.py --mode $* --run $(VIEWS_RUN) --out $@ \
	  --block $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/block/adwa_acq_$(corner).txt)

# Read the views back at each corner against the block's own routed timing
views-readback: $(VIEW_LIBS) $(VIEW_MIN_LIBS) $(VIEW_SDCS)
	mkdir -p $(VIEWS)/readback
	@failed=""; for corner in $(VIEW_CORNERS); do $(VIEW_READBACK) || failed="$$failed $$corner"; done; \
	if [ -n "$$failed" ]; then echo "views-readback: failed at$$failed"; exit 1; fi; \
	echo "views-readback: every corner agrees"

# The read-back must fail on a model with one arc removed, and with the late model read for hold
views-readback-bad: $(VIEW_LIBS) $(VIEW_MIN_LIBS) $(VIEW_SDCS)
	mkdir -p $(VIEWS)/bad $(VIEWS)/readback
	$(PYTHON) flow/drop_arc.py --case tests/cases/views/dropped_arc.txt $(VIEWS)/adwa_acq_slow.lib $(VIEWS)/bad/adwa_acq_slow.lib
	corner=slow; case=_dropped_arc; ! ADWA_READBACK_LIB=$(VIEWS)/bad/adwa_acq_slow.lib $(VIEW_READBACK)
	@echo "views-readback-bad: the read-back failed on a dropped arc as it must"
	corner=typ; case=_late_for_hold; ! ADWA_READBACK_MIN_LIB=$(VIEWS)/adwa_acq_typ.lib $(VIEW_READBACK)
	grep -q "port replay_ready  *hold .*MISS" $(VIEWS)/readback/typ_late_for_hold.log
	@echo "views-readback-bad: the read-back failed with the late model read for hold as it must"

# Copy the abstract and the timing models into views/, for the [[rebuilt]] comparison
views-commit: views-readback
	mkdir -p views
	cp $(VIEWS)/adwa_acq.lef $(VIEW_LIBS) $(VIEW_MIN_LIBS) views/
	@echo "views-commit: views/ now holds the views of run $(VIEWS_RUN); commit them"
