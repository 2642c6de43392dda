# Adwa-ACQ functional ECO on a routed database
# Release 1.2 edits release 1.1's database, and release 1.3 edits release 1.2's, with the
# start, patches and folders set by the Makefile.

ECO_BUILD := $(ECO_ROOT)/flow
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_SYNTH_BUILD := $(ECO_ROOT)/synth
ECO_START := $(FLOW_BUILD)/final.odb
ECO_START_SYNTH := $(FLOW_BUILD)/1_synth.v
ECO_DESIGN := eco/adwa_acq_eco.json
ECO_BASE_RTL := rtl
ECO_PREFIX := eco
ECO_SUBSTITUTE :=
ECO_DESIGN_FIRST := 0
ECO_RELAX := 0
ECO_PLACE := mean
ECO_SIZE_NEW := 0
ECO_SIZE_UP := 0
ECO_CAP_MARGIN := 5
ECO_GRAFT_OUTPUTS := 0
ECO_GRAFT_CHANGED := 0
ECO_RTL := $(ECO_SOURCES)/rtl
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json,os; print(" ".join(os.path.abspath(f) for f in json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_CHANGED_MODULES = $(shell for file in $(ECO_BASE_RTL)/*.sv; do cmp -s $$file $(ECO_RTL)/$$(basename $$file) || basename $$file .sv; done)

# Timing and electrical repair rounds after the functional stage, each on the extraction of the one before
ECO_REPAIR_ROUNDS ?= 2
ECO_LAST_ROUND = 10_eco_repair$(ECO_REPAIR_ROUNDS)
ECO_RUN = ADWA_FLOW_SDC=1 ADWA_BUILD=$(ECO_BUILD) ADWA_ECO_PREFIX=$(ECO_PREFIX) ADWA_ECO_SUBSTITUTE="$(ECO_SUBSTITUTE)" \
  ADWA_ECO_DESIGN_FIRST=$(ECO_DESIGN_FIRST) ADWA_ECO_RELAX=$(ECO_RELAX) ADWA_ECO_PLACE=$(ECO_PLACE) \
  ADWA_ECO_SIZE_NEW=$(ECO_SIZE_NEW) ADWA_ECO_SIZE_UP=$(ECO_SIZE_UP) ADWA_ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) $(OPENROAD_RUN)

# Inputs of each ECO stage, which reruns only when the content of one of them changes
ECO_FUNCTION_INPUTS = $(ECO_START) $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/function_options.txt flow/eco_function.tcl flow/reroute_opens.tcl flow/route_violations.tcl \
  scripts/eco_cones.py scripts/netlist.py scripts/check_routed.py $(FLOW_COMMON)
ECO_REPAIR_INPUTS = $(ECO_BUILD)/repair_options.txt flow/eco.tcl flow/clock_leaves.tcl flow/route_violations.tcl flow/spread_violations.tcl flow/route_fresh.tcl flow/extract.tcl flow/port_hold.tcl flow/long_nets.tcl flow/clock_slew.tcl \
  flow/gate_skew.tcl flow/weak_drivers.tcl scripts/check_routed.py $(FLOW_COMMON)
ECO_FINAL_INPUTS = flow/final.tcl flow/clock_report.tcl $(FLOW_COMMON)

define eco_digest
$(ECO_STAMPS)/$(1).sha256: $(3) FORCE
	@mkdir -p $(ECO_STAMPS)
	@sha256sum $$($(2)) | sed -e "s|  $(CURDIR)/|  |" > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco: $(1) inputs changed"; fi
endef
$(eval $(call eco_digest,function,ECO_FUNCTION_INPUTS,$(ECO_START) eco-synth $(ECO_BUILD)/function_options.txt))

# The rounds' options, and the matcher's, as files whose content the stages' digests cover
$(ECO_BUILD)/repair_options.txt: FORCE
	@mkdir -p $(ECO_BUILD)
	@echo "prefix $(ECO_PREFIX) design first $(ECO_DESIGN_FIRST)$(if $(filter 1,$(ECO_SIZE_NEW)), size new 1)$(if $(filter 1,$(ECO_SIZE_UP)), size up 1)$(if $(filter-out 5,$(ECO_CAP_MARGIN)), cap margin $(ECO_CAP_MARGIN))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/function_options.txt: FORCE
	@mkdir -p $(ECO_BUILD)
	@echo "prefix $(ECO_PREFIX) substitute $(ECO_SUBSTITUTE) relax $(ECO_RELAX) place $(ECO_PLACE)$(if $(filter 1,$(ECO_SIZE_NEW)), size new 1)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(eval $(call eco_digest,repair,ECO_REPAIR_INPUTS,$(ECO_BUILD)/repair_options.txt))
$(eval $(call eco_digest,final,ECO_FINAL_INPUTS,))

.PHONY: eco-synth eco-synth-patched eco-apply eco-repair eco-final eco-gds
eco-apply: $(ECO_BUILD)/10_eco_function.odb
eco-repair: $(ECO_BUILD)/$(ECO_LAST_ROUND).odb
eco-final: $(ECO_BUILD)/final.odb
eco-gds: $(ECO_BUILD)/final.gds

# Synthesis of the patched RTL with the flow's own script, in a make of its own build folder
eco-synth: $(ECO_BUILD)/1_synth.v

eco-synth-patched: eco-sources
	$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_SYNTH_BUILD) ADWA_RTL_FILES="$(ECO_RTL_FILES)" synth

# Keep the start's synthesis of every module whose RTL the patch leaves alone
# Yosys numbers internal names across the whole design, so a change in one module
# reorders ABC's input in the others: the abort patch changed the mapping of seven
# unchanged modules, and equiv could not decide twelve of the sample loader's
# wipe-off registers against the routed database.
# The netlist is written again only when its content changes.
# With ECO_GRAFT_OUTPUTS = 1 (release 1.3), a changed module whose patch only adds
# outputs keeps the start's synthesis too, with the new outputs' cones copied in
# (eco_cones.py, graft_outputs).
# With ECO_GRAFT_CHANGED = 1 (release 1.2.1), every changed module keeps the start's synthesis,
# with only the cones of its changed sinks copied in from the patched synthesis (eco_graft.py).
$(ECO_BUILD)/1_synth.v: eco-synth-patched $(ECO_START_SYNTH) scripts/eco_cones.py scripts/eco_graft.py scripts/netlist.py
	mkdir -p $(ECO_BUILD)
ifeq ($(ECO_GRAFT_CHANGED),1)
	$(PYTHON) scripts/eco_graft.py --release $(ECO_START_SYNTH) --patched $(ECO_SYNTH_BUILD)/1_synth.v \
	  --changed $(ECO_CHANGED_MODULES) --liberty $(word 1,$(ECO_STAT_LIBS)) --out $@.new
else
	$(PYTHON) scripts/eco_cones.py splice --release $(ECO_START_SYNTH) --patched $(ECO_SYNTH_BUILD)/1_synth.v \
	  --changed $(ECO_CHANGED_MODULES) $(if $(filter 1,$(ECO_GRAFT_OUTPUTS)),--graft-outputs --liberty $(word 1,$(ECO_STAT_LIBS))) \
	  --out $@.new
endif
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Yosys's cell report of the spliced netlist, which make cell-count compares with its own count
# The patched synthesis's own report counts the changed modules' neighbours as mapped anew, so
# it differs from the spliced netlist (40 cell types in release 1.2's first build).
ECO_STAT_LIBS = $(PLATFORM_DIR_IHP)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach m,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
$(ECO_BUILD)/reports/1_synth_stat.txt: $(ECO_BUILD)/1_synth.v
	mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	yosys -q -l $(ECO_BUILD)/logs/1_synth_stat.log -p "$(foreach lib,$(ECO_STAT_LIBS),read_liberty -lib $(lib);) \
	  read_verilog $<; hierarchy -check -top adwa_acq; tee -q -o $@.new stat -liberty $(word 1,$(ECO_STAT_LIBS))"
	mv $@.new $@

# Functional stage: the patched netlist's changed cones brought into release 1.1's routed database
$(ECO_BUILD)/10_eco_function.odb: $(ECO_STAMPS)/function.sha256
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	ADWA_ECO_START=$(ECO_START) ADWA_ECO_NETLIST=$(ECO_BUILD)/1_synth.v $(ECO_RUN) \
	  -log $(ECO_BUILD)/logs/10_eco_function.log flow/eco_function.tcl
$(ECO_BUILD)/10_eco_function.odb: private FLOW_THREADS := $(ROUTE_THREADS)

# Parasitics of a routed ECO database, in a session of their own
$(ECO_BUILD)/%.spef: $(ECO_BUILD)/%.odb flow/extract.tcl
	ADWA_EXTRACT=$* $(ECO_RUN) -log $(ECO_BUILD)/logs/$*_extract.log flow/extract.tcl

# Repair rounds with the flow's own ECO script
define eco_round
$(ECO_BUILD)/10_eco_repair$(1).odb: $(ECO_STAMPS)/repair.sha256 $(ECO_BUILD)/$(2).spef
	mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	ADWA_ECO_IN=$(2) ADWA_ECO_OUT=10_eco_repair$(1) $$(ECO_RUN) -log $(ECO_BUILD)/logs/10_eco_repair$(1).log flow/eco.tcl
$(ECO_BUILD)/10_eco_repair$(1).odb: private FLOW_THREADS := $(ROUTE_THREADS)
endef
$(foreach round,$(shell seq 1 $(ECO_REPAIR_ROUNDS)),$(eval $(call eco_round,$(round),$(if $(filter 1,$(round)),10_eco_function,10_eco_repair$(shell expr $(round) - 1)))))

# Final database, DEF, netlists and parasitics with the flow's own final stage
# The start cells stay locked through the repair rounds, so that their legalization moves
# only new cells. The release step unlocks them and writes the database that final.tcl reads.
$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/final.sha256 $(ECO_BUILD)/$(ECO_LAST_ROUND).odb
	ADWA_ECO_RELEASE=$(ECO_LAST_ROUND) $(ECO_RUN) -log $(ECO_BUILD)/logs/10_eco_release.log flow/eco_function.tcl
	$(ECO_RUN) -log $(ECO_BUILD)/logs/11_final.log flow/final.tcl

# Stream the layout as flow.mk does for release 1.1
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb
	cp $(PLATFORM_DIR_IHP)/lef/sg13g2_tech.lef $(ECO_BUILD)/final/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR_IHP)/sg13g2.lyt \
	  --output $(ECO_BUILD)/final/klayout.lyt \
	  --lef-files $(ECO_BUILD)/final/klayout_tech.lef $(PLATFORM_DIR_IHP)/lef/sg13g2_stdcell.lef \
	    $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
	  --reference-dir $(ECO_BUILD)/final --map-files $(PLATFORM_DIR_IHP)/sg13g2.map
	set -o pipefail; GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=adwa_acq -rd in_def=$(ECO_BUILD)/final/adwa_acq.def \
	  -rd in_files="$(FINAL_GDS_INPUTS)" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(ECO_BUILD)/final/klayout.lyt -rd layer_map=$(PLATFORM_DIR_IHP)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_BUILD)/logs/12_gds.log
