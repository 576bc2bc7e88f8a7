# QUIVER-DPM implementation flow, by level and stage

PROJECT := $(CURDIR)
BUILD := $(PROJECT)/build
THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM := ihp-sg13g2
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
SIGNOFF_SDC_DIR := /opt/signoff
CLOCK_GATE_CELL := sg13g2_slgcp_1
PYTHON := python3

include tools/tools.mk

.PHONY: all synth floorplan place check check-floorplan FORCE
all: dpm_beam-final dpm_top-route handoff

# Libraries for synthesis, slow corner
SRAMS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SYNTH_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
# Scan flops come in after the floorplan, and the probe, hold and second
# clock gate cells serve no function here.
SYNTH_DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Cells and SRAMs of one corner, for the partition's views
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
	$(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_$(SRAM_CORNER_$(1)).lib)
CELL_CORNER_slow := slow_1p08V_125C
CELL_CORNER_fast := fast_1p32V_m40C
CELL_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_fast := fast_1p32V_m55C
SRAM_CORNER_typ := typ_1p20V_25C

# Views of each level's blocks, for pictures and checks
LEFS_dpm_beam := $(SYNTH_LEFS)
LEFS_dpm_top := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(BUILD)/dpm_beam/views/dpm_beam.lef

LIBS_dpm_beam := $(SYNTH_LIBS)
LIBS_dpm_top := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(BUILD)/dpm_beam/views/dpm_beam_slow.lib
ROUTING_dpm_beam := Metal2-Metal5
ROUTING_dpm_top := Metal2-TopMetal1

# Sources, as the design description lists them
design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_dpm_beam ?= $(if $(wildcard designs/dpm_beam.json),$(call design_files,designs/dpm_beam.json),$(wildcard rtl/*.sv))
RTL_dpm_top ?= $(if $(wildcard designs/dpm_top.json),$(call design_files,designs/dpm_top.json),$(wildcard rtl/*.sv))
BLACKBOXES_dpm_beam :=
BLACKBOXES_dpm_top := dpm_beam

# Each stage reads the database that the stage before it saved, and runs
# again when the content of its inputs or settings changes, whatever the
# files' dates. Content stamps: $(1) stamp, $(2) files, $(3) settings
define stamp
	@mkdir -p $(dir $(1))
	@{ $(foreach file,$(2),sha256sum $(file);) echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)): inputs changed"; fi
endef

results = $(BUILD)/$(1)/results/$(PLATFORM)/$(1)/base
flow_files = $(wildcard flow/$(1)/*) $(filter-out $(LATE_SCRIPTS),$(wildcard flow/scripts/*.tcl)) constraints/$(1)/func.sdc tools/tools.mk $(VIEWS_$(1))
# Scripts of the stages after placement, which rerun only those stages
LATE_SCRIPTS := flow/scripts/post_cts.tcl flow/scripts/pre_grt.tcl flow/scripts/post_grt.tcl flow/scripts/write_abstract.tcl flow/scripts/write_sdc.tcl
VIEWS_dpm_top = $(foreach view,dpm_beam.lef dpm_beam_slow.lib dpm_beam_fast.lib,$(BUILD)/dpm_beam/views/$(view))

# Synthesis
$(BUILD)/%/synth.stamp: FORCE
	$(call stamp,$@,$(RTL_$*) constraints/$*/func.sdc tools/synth.tcl tools/tools.mk,$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(BLACKBOXES_$*) $(THREADS))

$(BUILD)/%/synth/netlist.v: $(BUILD)/%/synth.stamp
	$(call synthesize,$*,$*,$(BLACKBOXES_$*))

# Floorplan: outline, macros, rows, grid and scan flops
$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth/netlist.v FORCE
	$(call stamp,$@,$< $(call flow_files,$*),$(THREADS))

$(BUILD)/%/floorplan.def: $(BUILD)/%/floorplan.stamp
	rm -rf $(call results,$*) $(BUILD)/$*/logs $(BUILD)/$*/reports
	mkdir -p $(call results,$*)
	cp $(BUILD)/$*/synth/netlist.v $(call results,$*)/1_2_yosys.v
	cp constraints/$*/func.sdc $(call results,$*)/1_2_yosys.sdc
	$(call PNR_FLOW,$*) do-1_synth do-floorplan
	$(call write_def,$(call results,$*)/2_floorplan.odb,$@)

# Placement: first placement and scan stitch, pins, timing-driven placement,
# repair, detailed placement and setup repair
$(BUILD)/%/place.stamp: $(BUILD)/%/floorplan.def FORCE
	$(call stamp,$@,$(call results,$*)/2_floorplan.odb $(call flow_files,$*),$(THREADS))

$(BUILD)/%/placed.def: $(BUILD)/%/place.stamp
	rm -f $(call results,$*)/3_*
	$(call PNR_FLOW,$*) do-place do-3_6_place_repair_timing
	$(call write_def,$(call results,$*)/3_1_place_gp_skip_io.odb,$(BUILD)/$*/stitched.def)
	$(call write_def,$(call results,$*)/3_3_place_gp.odb,$(BUILD)/$*/global_placed.def)
	$(call write_def,$(call results,$*)/3_5_place_dp.odb,$(BUILD)/$*/detail_placed.def)
	$(call write_def,$(call results,$*)/3_6_place_repair_timing.odb,$@)

$(BUILD)/%/placed_report.log: $(BUILD)/%/placed.def
	DB_IN=$(call results,$*)/3_6_place_repair_timing.odb SDC_IN=$(call results,$*)/3_place.sdc \
	REPORT_DIR=$(BUILD)/$*/placed_reports LIBS="$(LIBS_$*)" PLATFORM_DIR=$(PLATFORM_DIR) ROUTING_LAYERS=$(ROUTING_$*) \
	$(call run_pnr_script,flow/scripts/report_placed.tcl,$@)
	grep -E "^worst slack|^tns|^Design area|GRT-(9010|9012|0115)" $@
	test ! -s $(BUILD)/$*/placed_reports/check_setup.rpt || (cat $(BUILD)/$*/placed_reports/check_setup.rpt; exit 1)
	$(call no_unmatched_constraints,$(BUILD)/$*/logs/$(PLATFORM)/$*/base)

$(BUILD)/%/placed.png: $(BUILD)/%/placed.def
	QT_QPA_PLATFORM=offscreen LEFS="$(LEFS_$*)" DEF_IN=$< IMAGE_OUT=$@ \
	$(OPENROAD) -exit -no_init flow/scripts/save_image.tcl > $(BUILD)/$*/placed_image.log 2>&1

# Beam partition from the clock tree to GDS. Each stage saves its database
# and DEF, and runs again only when its input database or its own settings
# change, or when an earlier stage has removed its database.
BEAM_RESULTS = $(call results,dpm_beam)
BEAM_CTS_FILES := flow/dpm_beam/config.mk flow/scripts/post_cts.tcl constraints/dpm_beam/func.sdc tools/tools.mk
BEAM_GRT_FILES := flow/dpm_beam/config.mk flow/scripts/pre_grt.tcl flow/scripts/post_grt.tcl
BEAM_ROUTE_FILES := flow/dpm_beam/config.mk tools/routed_repair.tcl

$(BUILD)/dpm_beam/cts.stamp: $(BUILD)/dpm_beam/placed.def FORCE
	test -f $(BEAM_RESULTS)/4_cts.odb || rm -f $@
	$(call stamp,$@,$(BEAM_RESULTS)/3_place.odb $(BEAM_CTS_FILES),$(THREADS))

$(BUILD)/dpm_beam/cts.def: $(BUILD)/dpm_beam/cts.stamp
	rm -f $(BEAM_RESULTS)/4_* $(BEAM_RESULTS)/5_* $(BEAM_RESULTS)/6_*
	$(call PNR_FLOW,dpm_beam) CTS_TOOL_ARGS="$(BEAM_CTS_TOOL_ARGS)" do-cts
	$(call write_def,$(BEAM_RESULTS)/4_cts.odb,$@)

$(BUILD)/dpm_beam/grt.stamp: $(BUILD)/dpm_beam/cts.def FORCE
	test -f $(BEAM_RESULTS)/5_1_grt.odb || rm -f $@
	$(call stamp,$@,$(BEAM_RESULTS)/4_cts.odb $(BEAM_GRT_FILES),$(THREADS))

$(BUILD)/dpm_beam/global_routed.def: $(BUILD)/dpm_beam/grt.stamp
	rm -f $(BEAM_RESULTS)/5_* $(BEAM_RESULTS)/6_*
	$(call PNR_FLOW,dpm_beam) do-5_1_grt
	$(call write_def,$(BEAM_RESULTS)/5_1_grt.odb,$@)

$(BUILD)/dpm_beam/route.stamp: $(BUILD)/dpm_beam/global_routed.def FORCE
	test -f $(BEAM_RESULTS)/5_route.odb || rm -f $@
	$(call stamp,$@,$(BEAM_RESULTS)/5_1_grt.odb $(BEAM_ROUTE_FILES),$(THREADS))

# Detailed route, then filler cells
$(BUILD)/dpm_beam/routed.def: $(BUILD)/dpm_beam/route.stamp
	rm -f $(BEAM_RESULTS)/5_2_* $(BEAM_RESULTS)/5_3_* $(BEAM_RESULTS)/5_route.* $(BEAM_RESULTS)/6_*
	$(call PNR_FLOW,dpm_beam) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(BEAM_RESULTS)/5_2_route.odb,$(BUILD)/dpm_beam/detail_routed.def)
	$(call write_def,$(BEAM_RESULTS)/5_route.odb,$@)

# Final report and the GDS with the SRAMs merged. The GDS leaves without the
# net names that the stream puts on wires but not on vias: a merge that keeps
# differently named shapes apart splits each via pad from its wire, and the
# top's DRC view of the partition, which keeps only its metal near the top's,
# then found such pads as islands under the minimum area.
$(BUILD)/dpm_beam/final.def: $(BUILD)/dpm_beam/routed.def
	rm -f $(BEAM_RESULTS)/6_*
	$(call PNR_FLOW,dpm_beam) do-finish do-gds
	$(call write_def,$(BEAM_RESULTS)/6_1_fill.odb,$@)
	$(PYTHON) -c 'import sys, klayout.db as db; options = db.LoadLayoutOptions(); options.properties_enabled = False; \
	  layout = db.Layout(); layout.read(sys.argv[1], options); layout.write(sys.argv[2])' \
	  $(BEAM_RESULTS)/6_final.gds $(BUILD)/dpm_beam/final.gds

$(BUILD)/dpm_beam/routed.png: $(BUILD)/dpm_beam/final.def
	QT_QPA_PLATFORM=offscreen LEFS="$(LEFS_dpm_beam)" DEF_IN=$< IMAGE_OUT=$@ \
	$(OPENROAD) -exit -no_init flow/scripts/save_image.tcl > $(BUILD)/dpm_beam/routed_image.log 2>&1

dpm_beam-cts: $(BUILD)/dpm_beam/cts.def ;
dpm_beam-grt: $(BUILD)/dpm_beam/global_routed.def ;
dpm_beam-route: $(BUILD)/dpm_beam/routed.def ;
dpm_beam-final: $(BUILD)/dpm_beam/final.def $(BUILD)/dpm_beam/routed.png ;
dpm_beam-views: $(BUILD)/dpm_beam/abstract.done ;

# Partition abstract for the top, one corner a session so that each view
# keeps its own clock-to-output
VIEW_CORNERS := slow typ fast
$(BUILD)/dpm_beam/abstract.stamp: $(BUILD)/dpm_beam/final.def FORCE
	$(call stamp,$@,$(BEAM_RESULTS)/6_1_fill.odb $(BUILD)/dpm_beam/final.gds flow/scripts/write_abstract.tcl flow/scripts/set_rc.tcl constraints/dpm_beam/func.sdc,$(foreach corner,$(VIEW_CORNERS),$(call corner_libs,$(corner))))

$(BUILD)/dpm_beam/abstract.done: $(BUILD)/dpm_beam/abstract.stamp
	mkdir -p $(BUILD)/dpm_beam/views
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) VIEW_LIBS="$(call corner_libs,$(corner))" VIEW_NAME=dpm_beam \
	VIEW_DIR=$(BUILD)/dpm_beam/views DB_IN=$(BEAM_RESULTS)/6_1_fill.odb CLOCK_FILE=$(BUILD)/dpm_beam/views/dpm_beam_$(corner).clock \
	SDC_IN=constraints/dpm_beam/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(call run_pnr_script,flow/scripts/write_abstract.tcl,$(BUILD)/dpm_beam/views/$(corner).log) &&) true
	cp $(BUILD)/dpm_beam/final.gds $(BUILD)/dpm_beam/views/dpm_beam.gds
	touch $@

$(BUILD)/dpm_top/floorplan.stamp: $(BUILD)/dpm_beam/abstract.done
$(BUILD)/dpm_beam/views/dpm_beam.gds: $(BUILD)/dpm_beam/abstract.done ;

# Top from the H-tree to the routed layout, then the GDS with the partition
# merged. Layout runs of the top take four threads.
TOP_RESULTS = $(call results,dpm_top)
TOP_THREADS := 4
# The partition's mean clock insertion, beside its views, is read by the
# top's balance only.
CLOCK_VIEWS_dpm_top = $(foreach corner,slow fast,$(BUILD)/dpm_beam/views/dpm_beam_$(corner).clock)
TOP_ROUTE_FILES := flow/dpm_top/config.mk $(wildcard flow/dpm_top/*.tcl) flow/scripts/pre_grt.tcl tools/routed_repair.tcl \
	tools/trunk_layers.tcl tools/estimate_rules.tcl tools/routed_balance.tcl \
	$(wildcard flow/clock/*.tcl) constraints/dpm_top/func.sdc $(VIEWS_dpm_top) $(CLOCK_VIEWS_dpm_top)
BEAM_GDS ?= $(BUILD)/dpm_beam/views/dpm_beam.gds

$(BUILD)/dpm_top/route.stamp: $(BUILD)/dpm_top/placed.def FORCE
	test -f $(TOP_RESULTS)/6_final.odb || rm -f $@
	$(call stamp,$@,$(TOP_RESULTS)/3_place.odb $(TOP_ROUTE_FILES),$(TOP_THREADS))

$(BUILD)/dpm_top/final.def: $(BUILD)/dpm_top/route.stamp
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call PNR_FLOW,dpm_top) NUM_CORES=$(TOP_THREADS) CTS_TOOL_ARGS="$(TOP_CTS_TOOL_ARGS)" \
	  TRUNK_LAYERS_TCL=$(TOP_TRUNK_LAYERS_TCL) ESTIMATE_TCL=$(TOP_ESTIMATE_TCL) ROUTED_BALANCE_TCL=$(TOP_ROUTED_BALANCE_TCL) \
	  do-cts do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(call write_def,$(TOP_RESULTS)/5_2_route.odb,$(BUILD)/dpm_top/routed.def)
	$(call write_def,$(TOP_RESULTS)/6_final.odb,$@)
	grep -E "^htree (balanced|repaired)" $(BUILD)/dpm_top/logs/$(PLATFORM)/dpm_top/base/4_1_cts.log
	grep -E "^htree (routed|rebalanced)" $(BUILD)/dpm_top/logs/$(PLATFORM)/dpm_top/base/5_2_route.log

$(BUILD)/dpm_top/final.gds: $(BUILD)/dpm_top/final.def $(BEAM_GDS)
	$(call PNR_FLOW,dpm_top) NUM_CORES=$(TOP_THREADS) PARTITION_GDS=$(BEAM_GDS) do-gds
	cp $(TOP_RESULTS)/6_final.gds $@

$(BUILD)/dpm_top/routed.png: $(BUILD)/dpm_top/final.def
	QT_QPA_PLATFORM=offscreen LEFS="$(LEFS_dpm_top)" DEF_IN=$< IMAGE_OUT=$@ \
	$(OPENROAD) -exit -no_init flow/scripts/save_image.tcl > $(BUILD)/dpm_top/routed_image.log 2>&1

$(BUILD)/dpm_top/clock_tree.png: $(BUILD)/dpm_top/final.def
	QT_QPA_PLATFORM=offscreen LEFS="$(LEFS_dpm_top)" DEF_IN=$(BUILD)/dpm_top/routed.def IMAGE_OUT=$@ \
	$(OPENROAD) -exit -no_init flow/dpm_top/clock_image.tcl > $(BUILD)/dpm_top/clock_image.log 2>&1

dpm_top-route: $(BUILD)/dpm_top/final.def $(BUILD)/dpm_top/routed.png $(BUILD)/dpm_top/clock_tree.png ;
dpm_top-gds: $(BUILD)/dpm_top/final.gds ;

# Hand-off: for each level the GDS, the abstract LEF, a timing model and
# parasitics for each corner, the routed netlist, the same with supply pins
# and nets for LVS, and the constraints of each mode at each corner as plain
# SDC. A second set of timing models covers scan shift, in which the APB
# registers run on clk; its abstracts and parasitics repeat the first and are
# dropped. The top's timing models read the partition's model of the same
# corner.
HANDOFF := $(BUILD)/handoff
HANDOFF_DB_dpm_beam = $(BEAM_RESULTS)/6_1_fill.odb
HANDOFF_DB_dpm_top = $(TOP_RESULTS)/6_final.odb
HANDOFF_LVS_DB_dpm_beam = $(BEAM_RESULTS)/6_final.odb
HANDOFF_LVS_DB_dpm_top = $(TOP_RESULTS)/6_final.odb
HANDOFF_NETLIST_dpm_beam = $(BEAM_RESULTS)/6_final.v
HANDOFF_NETLIST_dpm_top = $(TOP_RESULTS)/6_final.v
HANDOFF_GDS_dpm_beam = $(BUILD)/dpm_beam/final.gds
HANDOFF_GDS_dpm_top = $(BUILD)/dpm_top/final.gds
HANDOFF_MODES := func shift
# The partition's mean clock insertion, which the top's balance reads. The
# top's own file would miss the registers inside its partitions' views.
CLOCK_FILE_dpm_beam = CLOCK_FILE=$(HANDOFF)/dpm_beam/dpm_beam_$(corner).clock
# The hand-off's own script changes no layout stage's inputs.
LATE_SCRIPTS += flow/scripts/write_lvs_netlist.tcl
handoff_libs_dpm_beam = $(call corner_libs,$(1))
handoff_libs_dpm_top = $(call corner_libs,$(1)) $(BUILD)/dpm_beam/views/dpm_beam_$(1).lib
.PHONY: handoff
handoff: handoff-dpm_beam handoff-dpm_top eco-handoff
handoff-dpm_beam: $(BUILD)/dpm_beam/abstract.done
handoff-dpm_top: $(BUILD)/dpm_top/final.gds $(BUILD)/dpm_beam/abstract.done
handoff-%:
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$*/log
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) VIEW_LIBS="$(call handoff_libs_$*,$(corner))" VIEW_NAME=$* \
	VIEW_DIR=$(HANDOFF)/$* DB_IN=$(HANDOFF_DB_$*) SDC_IN=constraints/$*/func.sdc $(CLOCK_FILE_$*) \
	PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(call run_pnr_script,flow/scripts/write_abstract.tcl,$(HANDOFF)/$*/log/view_$(corner).log) &&) true
	mkdir -p $(HANDOFF)/$*/shift
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) VIEW_LIBS="$(call handoff_libs_$*,$(corner))" VIEW_NAME=$*_shift \
	VIEW_DIR=$(HANDOFF)/$*/shift DB_IN=$(HANDOFF_DB_$*) SDC_IN=constraints/$*/shift.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(call run_pnr_script,flow/scripts/write_abstract.tcl,$(HANDOFF)/$*/log/view_shift_$(corner).log) &&) true
	mv $(HANDOFF)/$*/shift/$*_shift_*.lib $(HANDOFF)/$*
	rm -rf $(HANDOFF)/$*/shift
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(HANDOFF_MODES),VIEW_CORNER=$(corner) \
	VIEW_LIBS="$(call handoff_libs_$*,$(corner))" DB_IN=$(HANDOFF_DB_$*) SPEF_IN=$(HANDOFF)/$*/$*_$(corner).spef \
	SDC_IN=constraints/$*/$(mode).sdc SDC_OUT=$(HANDOFF)/$*/$*_$(mode)_$(corner).sdc \
	$(call run_pnr_script,flow/scripts/write_sdc.tcl,$(HANDOFF)/$*/log/sdc_$(mode)_$(corner).log) &&)) true
	rm -f $(HANDOFF)/$*/view_*.sdc
	DB_IN=$(HANDOFF_LVS_DB_$*) NETLIST_OUT=$(HANDOFF)/$*/$*_lvs.v \
	$(call run_pnr_script,flow/scripts/write_lvs_netlist.tcl,$(HANDOFF)/$*/log/lvs_netlist.log)
	cp $(HANDOFF_NETLIST_$*) $(HANDOFF)/$*/$*.v
	cp $(HANDOFF_GDS_$*) $(HANDOFF)/$*/$*.gds
	ls $(HANDOFF)/$*

# Timing of the top from its hand-off views alone, as a chip integrator
# would: the abstract, the corner's timing model and the mode's plain SDC,
# with the block as a black box in a harness netlist. Each mode at the slow
# and fast corner, once with ideal input edges and once behind the drivers
# and loads of the sign-off configuration. VIEW_DIR=FOLDER times another
# hand-off.
VIEW_DIR ?= $(HANDOFF)/dpm_top
VIEW_TIMING = $(BUILD)/checks/view_timing
VIEW_TIMING_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach drive,ideal driver,$(mode)-$(corner)-$(drive))))
# Ports with no check: the clocks, the pins under case analysis, and the APB
# inputs that the slave never reads; in func the resets have no hold check.
VIEW_UNTIMED_func := clk apb_clk test_mode apb_paddr[0] apb_paddr[1] apb_penable
VIEW_UNHELD_func := rst_n apb_rst_n
VIEW_UNTIMED_shift := clk apb_clk test_mode scan_en rst_n apb_rst_n apb_paddr[0] apb_paddr[1] apb_penable
VIEW_UNHELD_shift :=
# Port entries of the sign-off configuration, one line for each mode and
# name pattern: mode, pattern, driving cell, load in fF
VIEW_PORT_ENTRIES = $(PYTHON) -c 'import sys, tomllib; load = lambda name: tomllib.load(open(name, "rb")); \
	main = load(sys.argv[1]); more = main.get("include", []); \
	files = [main] + [load(name) for name in ([more] if isinstance(more, str) else more)]; \
	[print(mode, name, port.get("driver", "-"), port.get("load_ff", "-")) for data in files \
	for port in data.get("timing", {}).get("port", []) for mode in port.get("modes", ["*"]) \
	for name in (port["name"] if isinstance(port["name"], list) else [port["name"]])]' signoff/dpm_top.toml
# The kit's own cell Liberty, as a chip team reads it, for the driving cell
VIEW_CELL_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
VIEW_MODEL_func :=
VIEW_MODEL_shift := _shift
view_run = $(word $(2),$(subst -, ,$(1)))
.PHONY: check-view-timing
check-view-timing:
	@mkdir -p $(VIEW_TIMING)
	@$(VIEW_PORT_ENTRIES) > $(VIEW_TIMING)/ports.txt
	@status=0; $(foreach run,$(VIEW_TIMING_RUNS),echo "$(subst -, ,$(run))"; \
	  LEF=$(VIEW_DIR)/dpm_top.lef LIB=$(VIEW_DIR)/dpm_top$(VIEW_MODEL_$(call view_run,$(run),1))_$(call view_run,$(run),2).lib \
	  SDC=$(VIEW_DIR)/dpm_top_$(call view_run,$(run),1)_$(call view_run,$(run),2).sdc \
	  CELL_LIB=$(VIEW_CELL_LIBS)/sg13g2_stdcell_$(CELL_CORNER_$(call view_run,$(run),2)).lib \
	  MODE=$(call view_run,$(run),1) DRIVE=$(call view_run,$(run),3) PORTS=$(VIEW_TIMING)/ports.txt \
	  UNTIMED="$(VIEW_UNTIMED_$(call view_run,$(run),1))" UNHELD="$(VIEW_UNHELD_$(call view_run,$(run),1))" \
	  WORK=$(VIEW_TIMING)/$(run) LABEL="$(subst -, ,$(run))" \
	  $(STA) -no_init -exit -threads 1 scripts/checks/view_timing.tcl > $(VIEW_TIMING)/$(run).log 2>&1 || status=1; \
	  grep -E "^(pins|port checks|worst|PASS|FAIL)" $(VIEW_TIMING)/$(run).log | head -20; \
	  grep -q "^PASS" $(VIEW_TIMING)/$(run).log || status=1;) \
	exit $$status

# Equivalence of the placed netlist with the RTL, scan shift held off
EQUIV_CLOCKS_dpm_beam := clk
EQUIV_CLOCKS_dpm_top := clk apb_clk
EQUIV_CONSTANTS_dpm_beam := scan_en: 0
EQUIV_CONSTANTS_dpm_top := scan_en: 0, test_mode: 0
EQUIV_EXTRA_dpm_top := control_rule: off

$(BUILD)/%/equiv/run.log: $(BUILD)/%/placed.def
	$(call equivalence,$*,$(call results,$*)/3_6_place_repair_timing.odb,$(LIBS_$*),$(EQUIV_CLOCKS_$*),$(EQUIV_CONSTANTS_$*),$(EQUIV_EXTRA_$*))

# Stage targets
.SECONDARY:
.DELETE_ON_ERROR:
%-synth: $(BUILD)/%/synth/netlist.v ;
%-floorplan: $(BUILD)/%/floorplan.def ;
%-place: $(BUILD)/%/placed.def $(BUILD)/%/placed_report.log $(BUILD)/%/placed.png ;
%-equiv: $(BUILD)/%/equiv/run.log ;

synth: dpm_beam-synth dpm_top-synth
floorplan: dpm_beam-floorplan dpm_top-floorplan
place: dpm_beam-place dpm_top-place
check: check-floorplan dpm_beam-equiv

# Floorplan and scan targets of the placed partition
check-floorplan: $(BUILD)/dpm_beam/placed.def
	DEF_IN=$(BUILD)/dpm_beam/placed.def FLOORPLAN_DEF_IN=$(BUILD)/dpm_beam/floorplan.def \
	LEFS="$(LEFS_dpm_beam)" CONFIG=flow/dpm_beam/config.mk \
	$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# Release 1.4: calibration offsets by a functional ECO on the routed top of
# release 1.3. The RTL and test changes are patches in eco/, applied to a
# copy in build/eco/src, so that the release's own sources and stages stay
# as they are. Every ECO stage reads the release's database.
include tools/eco.mk

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_RESULTS := $(ECO)/results/$(PLATFORM)/dpm_top/cal
ECO_START_DB = $(TOP_RESULTS)/6_final.odb
ECO_START_DEF = $(BUILD)/dpm_top/final.def
# The routed top of run release-12, which the ECO starts from
ECO_START_DEF_MD5 := e07007556349b2f24d5a4b5284b07dc9
ECO_PATCHES := eco/rtl.patch eco/test.patch
ECO_COPIED := $(wildcard rtl/*.sv tb/*.sv tb/README.rst) model/dpm_model.py doc/interface.rst doc/plan.rst
RTL_eco = $(addprefix $(ECO_SRC)/,$(call design_files,designs/dpm_top.json))
ECO_LEFS = $(LEFS_dpm_top)
ECO_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(BUILD)/dpm_beam/views/dpm_beam_slow.lib
ECO_SCRIPTS := $(wildcard flow/eco/*.tcl flow/eco/*.py) flow/eco/config.mk tools/eco.mk tools/eco_checks.tcl

# Patched copy of the sources
$(ECO)/src.stamp: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(ECO_COPIED),)

$(ECO_SRC)/applied: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/doc
	cp -r rtl tb model $(ECO_SRC)/
	cp doc/interface.rst doc/plan.rst $(ECO_SRC)/doc/
	$(foreach patch,$(ECO_PATCHES),patch -p0 --quiet -d $(ECO_SRC) < $(patch) &&) true
	touch $@

# Synthesis of the patched RTL
$(ECO)/synth.stamp: $(ECO_SRC)/applied FORCE
	$(call stamp,$@,$(RTL_eco) constraints/dpm_top/func.sdc tools/synth.tcl tools/eco.mk,$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(THREADS))

$(ECO)/synth/netlist.v: $(ECO)/synth.stamp
	$(call eco_synthesize,$(ECO)/synth,$(RTL_eco))

# The registers that the patch adds or changes, and their cones
$(ECO)/edits.stamp: $(ECO)/synth/netlist.v $(BUILD)/dpm_top/final.def FORCE
	$(call stamp,$@,$< $(TOP_RESULTS)/6_final.v $(ECO_START_DEF) flow/eco/cone_diff.py,)

$(ECO)/edits.tcl: $(ECO)/edits.stamp
	echo "$(ECO_START_DEF_MD5)  $(ECO_START_DEF)" | md5sum --check --quiet
	$(PYTHON) flow/eco/cone_diff.py --old $(TOP_RESULTS)/6_final.v --new $(ECO)/synth/netlist.v \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --out $@ > $(ECO)/edits.log
	grep cone_diff $(ECO)/edits.log

# Patch, placement, clocks, scan and spares on the release's database
ECO_PATCH = $(ECO)/patch
$(ECO)/patch.stamp: $(ECO)/edits.tcl FORCE
	$(call stamp,$@,$< $(ECO_START_DB) $(TOP_RESULTS)/6_final.spef $(ECO_SCRIPTS) $(ECO_HELD_NETS) $(ECO_AVOID_AUTO) constraints/dpm_top/func.sdc $(VIEWS_dpm_top),$(ECO_LIBS))

$(ECO_PATCH)/patched.def: $(ECO)/patch.stamp
	rm -rf $(ECO_PATCH) && mkdir -p $(ECO_PATCH)
	PROJECT_DIR=$(PROJECT) PLATFORM_DIR=$(PLATFORM_DIR) START_DB=$(ECO_START_DB) EDITS=$(ECO)/edits.tcl \
	LIBS="$(ECO_LIBS)" SDC=constraints/dpm_top/func.sdc FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" SCAN_CHAINS=4 \
	SINK_REACH=$(ECO_SINK_REACH) SINKS_PER_NET=$(ECO_SINKS_PER_NET) CLOCK_REACH=$(ECO_CLOCK_REACH) ACCESS_ROUNDS=$(ECO_ACCESS_ROUNDS) HELD_NETS="$(ECO_HELD_NETS)" AVOID_FILES=$(ECO_AVOID_AUTO) AVOID_MARGIN=$(ECO_AVOID_MARGIN) WALL_MARGIN=$(ECO_WALL_MARGIN) \
	START_SPEF=$(TOP_RESULTS)/6_final.spef ATTACH_SLACK=$(ECO_ATTACH_SLACK) SETUP_MARGIN=$(ECO_SETUP_MARGIN) OWN_TREE_SINKS=$(ECO_OWN_TREE_SINKS) \
	PARTITION_BAND=$(ECO_PARTITION_BAND) PIN_MARGIN=$(ECO_PIN_MARGIN) SPARE_REACH=$(ECO_SPARE_REACH) \
	ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) BLOCKERS_OUT=$(ECO_PATCH)/blockers.txt SPARES_OUT=$(ECO_PATCH)/spares.txt \
	ADDED_OUT=$(ECO_PATCH)/added.txt NETS_OUT=$(ECO_PATCH)/nets.txt NETLIST_OUT=$(ECO_PATCH)/netlist.v \
	DB_OUT=$(ECO_PATCH)/patched.odb DEF_OUT=$(ECO_PATCH)/patched.def.new \
	$(call eco_script,flow/eco/patch.tcl,$(ECO_PATCH)/patch.log)
	grep -E "^eco: [0-9]|^eco: (top|start|fillers)" $(ECO_PATCH)/patch.log
	mv $(ECO_PATCH)/patched.def.new $@

# Settings of the patch, derived in the floorplan notes
ECO_SINK_REACH := 100000
ECO_SINKS_PER_NET := 2
ECO_CLOCK_REACH := 60000
ECO_ACCESS_ROUNDS := 20
ECO_WALL_MARGIN := -1
ECO_ATTEMPTS := 30
ECO_PARTITION_BAND := 10000
ECO_PIN_MARGIN := -1
ECO_AVOID_MARGIN := 400
ECO_SPARE_REACH := 130000
ECO_PLACE_DENSITY := 0.7
ECO_HELD_NETS = eco/held_nets.txt $(ECO_HELD_AUTO)
ECO_ATTACH_SLACK := 0.5
ECO_SETUP_MARGIN := 1.0
ECO_OWN_TREE_SINKS := 16
ECO_ROUTE_ADJUSTMENT := 0.3
ECO_ROUTE_TIME_LIMIT := 1800
ECO_FREE_DISTANCE := 1000
ECO_ARM_KEEPOUT := 2000
ECO_ARM_KEEPOUT_LENGTH := 20000

# Route of the new and changed nets. Held nets within reach of their pins
# may be moved aside by the router, every other net is held; the moved ones
# are listed, and the routed DEF is read back: $(1) folder holding in.def
# and nets.txt
define eco_route_and_splice
	$(call eco_route,$(1))
	$(PYTHON) flow/eco/moved_nets.py $(1)/in.def $(1)/scratch.def $(1)/nets.txt $(1)/moved.txt $(1)/checked.txt
	LEFS="$(ECO_LEFS)" ECO_CHECKS_TCL=$(PROJECT)/tools/eco_checks.tcl DEF_IN=$(1)/in.def \
	FINAL_DEF=$(1)/scratch.def NETS_FILE=$(1)/checked.txt THREADS=$(TOP_THREADS) \
	$(call eco_script,flow/eco/check_final.tcl,$(1)/check.log)
	grep "^check_final" $(1)/check.log
	cp $(1)/scratch.def $(1)/routed.def
endef

# Database, final report and parasitics of a routed ECO DEF: $(1) DEF
define eco_report
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	LEFS="$(ECO_LEFS)" DEF_IN=$(1) DB_OUT=$(ECO_RESULTS)/6_1_fill.odb $(call eco_script,flow/eco/to_db.tcl,$(ECO)/to_db.log)
	$(ECO_FLOW) do-6_final.sdc do-6_report > $(ECO)/final_report.log 2>&1 || (tail -20 $(ECO)/final_report.log; exit 1)
endef

# Patch and route in attempts: where the route finds pins of rerouted held
# nets walled in, those nets are held from then on (held_auto.txt) and the
# patch moves the new cells off them.
ECO_ROUTE = $(ECO)/route
ECO_HELD_AUTO = $(ECO)/held_auto.txt
ECO_AVOID_AUTO = $(ECO)/avoid_auto.txt
$(ECO_ROUTE)/routed.def: $(ECO)/edits.tcl $(ECO)/patch.stamp
	rm -f $(ECO_HELD_AUTO) $(ECO_AVOID_AUTO) && touch $(ECO_HELD_AUTO) $(ECO_AVOID_AUTO)
	@for attempt in $$(seq 1 $(ECO_ATTEMPTS)); do \
	  echo "patch and route, attempt $$attempt"; \
	  $(MAKE) --no-print-directory $(ECO_PATCH)/patched.def || exit 1; \
	  if $(MAKE) --no-print-directory eco-route-attempt; then exit 0; fi; \
	  test -s $(ECO_ROUTE)/walled.txt || exit 1; \
	  $(PYTHON) flow/eco/walled_nets.py $(ECO_ROUTE)/in.def $(ECO_ROUTE)/blockers.txt $(ECO_PATCH)/added.txt \
	    $(ECO_ROUTE)/walled.txt $(ECO_HELD_AUTO) $(ECO_AVOID_AUTO) || exit 1; \
	done; exit 1

.PHONY: eco-route-attempt
eco-route-attempt:
	rm -rf $(ECO_ROUTE) && mkdir -p $(ECO_ROUTE)
	cp $(ECO_PATCH)/patched.def $(ECO_ROUTE)/in.def
	cp $(ECO_PATCH)/nets.txt $(ECO_PATCH)/blockers.txt $(ECO_ROUTE)/
	$(call eco_route_and_splice,$(ECO_ROUTE))

# The patch that routed, proved equal to the synthesis of the patched RTL.
# Each attempt repairs timing afresh, and the repair may rebuild logic.
# Against the RTL itself the proof left 39 points of the moment unit's
# arithmetic undecided in 30 minutes; sign-off's rtl check compares the
# final netlist with the RTL.
$(ECO)/equiv/run.log: $(ECO_ROUTE)/routed.def
	$(call eco_equivalence,$(ECO)/equiv,$(ECO_PATCH)/patched.odb,$(ECO)/synth/netlist.v)

# Hold at the ends that the patch touched, on the routed layout's
# parasitics, and the route of the delay cells' nets
ECO_HOLD = $(ECO)/hold
ECO_FAST_LIBS = $(call corner_libs,fast) $(BUILD)/dpm_beam/views/dpm_beam_fast.lib
ECO_SLOW_LIBS = $(call corner_libs,slow) $(BUILD)/dpm_beam/views/dpm_beam_slow.lib
ECO_HOLD_MARGIN := 0.08
ECO_HOLD_CELL := sg13g2_dlygate4sd3_1
$(ECO_HOLD)/routed.def: $(ECO_ROUTE)/routed.def $(ECO)/equiv/run.log
	rm -rf $(ECO_HOLD) && mkdir -p $(ECO_HOLD)
	$(call eco_report,$<)
	PROJECT_DIR=$(PROJECT) DB_IN=$(ECO_RESULTS)/6_1_fill.odb SPEF=$(ECO_RESULTS)/6_final.spef \
	LIBS_SLOW="$(ECO_SLOW_LIBS)" LIBS_FAST="$(ECO_FAST_LIBS)" SDC=constraints/dpm_top/func.sdc \
	NETS_FILE=$(ECO_ROUTE)/checked.txt ADDED_FILE=$(ECO_PATCH)/added.txt HOLD_MARGIN=$(ECO_HOLD_MARGIN) HOLD_ROUNDS=4 \
	HOLD_CELL=$(ECO_HOLD_CELL) FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" NETS_OUT=$(ECO_HOLD)/nets.txt DEF_OUT=$(ECO_HOLD)/in.def \
	$(call eco_script,flow/eco/hold.tcl,$(ECO_HOLD)/hold.log)
	grep -E "^eco: (hold|[0-9])" $(ECO_HOLD)/hold.log
	if [ -s $(ECO_HOLD)/nets.txt ]; then \
	  $(MAKE) --no-print-directory ECO_ROUTE_FOLDER=$(ECO_HOLD) eco-route-folder; \
	else cp $< $@; fi

.PHONY: eco-route-folder
eco-route-folder:
	$(call eco_route_and_splice,$(ECO_ROUTE_FOLDER))

# Final report, netlist, parasitics and GDS of the ECO top
# The [frozen] table follows from the start and final DEF. It is committed,
# since the sign-off configuration includes it, and must equal this one.
$(ECO)/final.def: $(ECO_HOLD)/routed.def
	$(call eco_report,$<)
	$(PYTHON) flow/eco/frozen_table.py --start $(ECO_START_DEF) --final $(ECO_RESULTS)/6_final.def \
	  --start-name build/dpm_top/final.def --out $(ECO)/frozen.toml
	cmp $(ECO)/frozen.toml eco/frozen.toml \
	  || { echo "eco/frozen.toml differs from the ECO's own: $(ECO)/frozen.toml"; exit 1; }
	cp $(ECO_RESULTS)/6_final.def $@

$(ECO)/final.gds: $(ECO)/final.def $(BEAM_GDS)
	$(ECO_FLOW) PARTITION_GDS=$(BEAM_GDS) do-gds > $(ECO)/gds.log 2>&1 || (tail -20 $(ECO)/gds.log; exit 1)
	cp $(ECO_RESULTS)/6_final.gds $@

$(ECO)/routed.png: $(ECO)/final.def
	QT_QPA_PLATFORM=offscreen LEFS="$(LEFS_dpm_top)" DEF_IN=$< IMAGE_OUT=$@ \
	$(OPENROAD) -exit -no_init flow/scripts/save_image.tcl > $(ECO)/routed_image.log 2>&1

# Spare-cell table of the floorplan notes, from the latest patch
.PHONY: eco-spare-table
eco-spare-table: $(ECO)/final.def
	$(PYTHON) flow/eco/spare_table.py $(ECO_PATCH)/spares.txt flow/spare_cells.rst

.PHONY: eco-source eco eco-gds eco-checks
eco-source: $(ECO_SRC)/applied
eco: $(ECO)/equiv/run.log $(ECO)/final.def $(ECO)/routed.png
eco-gds: $(ECO)/final.gds

# The project's own checks on the ECO top, beside the release's
ECO_CHECK_VARS = CHECKS=$(ECO)/checks CHECK_DEF_dpm_top=$(ECO)/final.def \
	CLOCK_NETLIST_dpm_top=$(ECO_RESULTS)/6_final.v CLOCK_SPEF_dpm_top=$(ECO_RESULTS)/6_final.spef \
	CONTROL_X_SOURCES="$(RTL_eco)" FLAT=$(ECO)/flat FLAT_KIT=$(ECO)/flat_kit FLAT_OUT_dpm_top=$(BUILD)/signoff/dpm_top-cal
eco-checks: eco-source
	$(MAKE) --no-print-directory -k checks check-flat-timing $(ECO_CHECK_VARS)

# Flat timing of the ECO top with the kit's second Liberty revision
.PHONY: eco-check-flat-timing-kit
eco-check-flat-timing-kit:
	$(MAKE) --no-print-directory check-flat-timing-kit $(ECO_CHECK_VARS)

# The stricter antenna deck on the ECO top's GDS
.PHONY: eco-check-antenna-strict
eco-check-antenna-strict: $(ECO)/final.gds
	$(MAKE) --no-print-directory check-antenna-strict ANTENNA_GDS=$(ECO)/final.gds ANTENNA_WORK=$(ECO)/checks/antenna_strict

# The released testbench, unchanged, on the patched RTL with the offsets at
# reset
.PHONY: eco-released-bench
eco-released-bench: eco-source
	$(call eco_released_bench,$(ECO)/released_bench,$(RTL_eco))

# Hand-off of the ECO top, and its timing from those views alone
ECO_HANDOFF_VARS = HANDOFF=$(ECO)/handoff HANDOFF_DB_dpm_top=$(ECO_RESULTS)/6_final.odb \
	HANDOFF_LVS_DB_dpm_top=$(ECO_RESULTS)/6_final.odb HANDOFF_NETLIST_dpm_top=$(ECO_RESULTS)/6_final.v \
	HANDOFF_GDS_dpm_top=$(ECO)/final.gds
.PHONY: eco-handoff eco-check-view-timing
eco-handoff: $(ECO)/final.gds
	$(MAKE) --no-print-directory handoff-dpm_top $(ECO_HANDOFF_VARS)

eco-check-view-timing:
	$(MAKE) --no-print-directory check-view-timing VIEW_DIR=$(ECO)/handoff/dpm_top VIEW_TIMING=$(ECO)/checks/view_timing

# Own checks
# They read the latest layout that the flow wrote and start no stage of it.
# Run them with make -k checks, so that one failure does not hide the others.
include tools/checks.mk

CHECKS := $(BUILD)/checks
CHECK_OPENROAD = $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS)
latest_def = $(firstword $(wildcard $(foreach stage,final routed cts,$(BUILD)/$(1)/$(stage).def)) $(BUILD)/$(1)/placed.def)
CHECK_DEF_dpm_beam ?= $(call latest_def,dpm_beam)
CHECK_DEF_dpm_top ?= $(call latest_def,dpm_top)
CHECK_FLOORPLAN_DEF_dpm_beam ?= $(BUILD)/dpm_beam/floorplan.def
CHECK_LEVELS := dpm_beam dpm_top

.PHONY: checks check-scan check-control-x check-hold-share check-topmetal2 check-utilization check-clock
checks: check-scan check-control-x check-hold-share check-topmetal2 check-utilization check-clock

# Scan shift through every chain. The top's twenty chains include the
# partitions' sixteen, so it runs on the partition's netlist too.
SCAN_CHAINS_dpm_beam := 4
SCAN_CHAINS_dpm_top := 20
SCAN_BLOCK_CHAINS_dpm_top := $(CHECKS)/scan/dpm_beam/chains.txt
SCAN_NETLISTS_dpm_top := $(CHECKS)/scan/dpm_beam/netlist.v
SCAN_TOP_dpm_top := yes
SRAM_MODELS := $(foreach m,$(SRAMS),$(PLATFORM_DIR)/verilog/$(m).v) \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_CELL_MODELS := $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v

check-scan: check-scan-dpm_beam check-scan-dpm_top
check-scan-dpm_top: check-scan-dpm_beam
check-scan-%:
	@mkdir -p $(CHECKS)/scan/$*
	scripts/checks/cell_models.sh $(KIT_CELL_MODELS) $(CHECKS)/scan/cells.v
	LEFS="$(LEFS_$*)" DEF_IN=$(CHECK_DEF_$*) SCAN_CHAINS=$(SCAN_CHAINS_$*) BLOCK_CHAINS=$(SCAN_BLOCK_CHAINS_$*) \
	CHAINS_OUT=$(CHECKS)/scan/$*/chains.txt HEADER_OUT=$(CHECKS)/scan/$*/chains.svh NETLIST_OUT=$(CHECKS)/scan/$*/netlist.v \
	$(CHECK_OPENROAD) scripts/checks/scan_netlist.tcl > $(CHECKS)/scan/$*/netlist.log 2>&1; \
	status=$$?; grep -E "^(chain|scan flops|FAIL)|ERROR" $(CHECKS)/scan/$*/netlist.log; test $$status -eq 0
	$(call scan_shift,$(CHECKS)/scan/$*,$(CHECKS)/scan/cells.v $(SRAM_MODELS),$(SCAN_NETLISTS_$*),$(SCAN_TOP_$*))

# Four-state simulation of the top's RTL
CONTROL_X_SOURCES ?= $(RTL_dpm_top)
check-control-x:
	$(call control_x,$(CHECKS)/control_x,$(KIT_CELL_MODELS) $(SRAM_MODELS) $(CONTROL_X_SOURCES))

# Each check that reads one DEF of each level: $(1) check, $(2) script,
# $(3) settings of the partition, $(4) settings of the top
CHECK_BANNER := ^\[INFO|^OpenROAD|^Features|^This program|^Components of
define check_each_level
	@mkdir -p $(CHECKS)/$(1)
	@status=0; for level in $(CHECK_LEVELS); do \
	  if [ $$level = dpm_beam ]; then export $(3); else export $(4); fi; \
	  $(CHECK_OPENROAD) $(2) > $(CHECKS)/$(1)/$$level.log 2>&1 || status=1; \
	  grep -vE "$(CHECK_BANNER)" $(CHECKS)/$(1)/$$level.log; \
	  grep -q "^PASS" $(CHECKS)/$(1)/$$level.log || status=1; \
	done; exit $$status
endef

# Hold buffers and delay cells under 10% of standard-cell area
check-hold-share:
	$(call check_each_level,hold_share,scripts/checks/hold_share.tcl,\
	LEFS="$(LEFS_dpm_beam)" DEF_IN=$(CHECK_DEF_dpm_beam),\
	LEFS="$(LEFS_dpm_top)" DEF_IN=$(CHECK_DEF_dpm_top))

# TopMetal2 wide-line spacing, power straps and rings included. Only the top
# draws on TopMetal2.
check-topmetal2:
	$(call check_each_level,topmetal2,scripts/checks/topmetal2_spacing.tcl,\
	LEFS="$(LEFS_dpm_beam)" DEF_IN=$(CHECK_DEF_dpm_beam) EXPECT_SHAPES=0,\
	LEFS="$(LEFS_dpm_top)" DEF_IN=$(CHECK_DEF_dpm_top) EXPECT_SHAPES=1)

# Partition core at the floorplan, 52% of cells and SRAMs over the core, and
# the spine after placement, the top's cells over the area the partitions
# leave, at most the same 52%
check-utilization:
	$(call check_each_level,utilization,scripts/checks/utilization.tcl,\
	LEFS="$(LEFS_dpm_beam)" DEF_IN=$(CHECK_FLOORPLAN_DEF_dpm_beam) KIND=partition TARGET=52 TOLERANCE=2,\
	LEFS="$(LEFS_dpm_top)" DEF_IN=$(CHECK_DEF_dpm_top) KIND=spine TARGET=52 TOLERANCE=0)

# Clock arrivals, flat over both levels at both corners. Routed netlists and
# their parasitics are used where they exist; otherwise the placed netlists
# from check-scan stand in and the check fails, saying why.
routed_or_placed = $(or $(wildcard $(call results,$(1))/6_final.v),$(CHECKS)/scan/$(1)/netlist.v)
CLOCK_NETLIST_dpm_beam ?= $(call routed_or_placed,dpm_beam)
CLOCK_NETLIST_dpm_top ?= $(call routed_or_placed,dpm_top)
CLOCK_SPEF_dpm_beam ?= $(wildcard $(call results,dpm_beam)/6_final.spef)
CLOCK_SPEF_dpm_top ?= $(wildcard $(call results,dpm_top)/6_final.spef)
STA ?= sta
CLOCK_CORNERS := slow fast
check-clock: check-scan
	@mkdir -p $(CHECKS)/clock
	@status=0; $(foreach corner,$(CLOCK_CORNERS),echo "corner $(corner)"; \
	  LIBS="$(call corner_libs,$(corner))" NETLIST_BEAM=$(CLOCK_NETLIST_dpm_beam) NETLIST_TOP=$(CLOCK_NETLIST_dpm_top) \
	  SPEF_BEAM=$(CLOCK_SPEF_dpm_beam) SPEF_TOP=$(CLOCK_SPEF_dpm_top) SDC=constraints/dpm_top/func.sdc \
	  $(STA) -no_init -exit -threads $(CHECK_THREADS) scripts/checks/clock_measure.tcl > $(CHECKS)/clock/$(corner).log 2>&1 || status=1; \
	  grep -vE "^(Warning|OpenSTA|License|This |under )" $(CHECKS)/clock/$(corner).log | grep .; \
	  grep -q "^PASS" $(CHECKS)/clock/$(corner).log || status=1;) \
	exit $$status

# Flat timing of the top with its four partitions, from the sign-off runs'
# netlists and parasitics, each mode at each corner (make -j 4 runs them side
# by side). The partition budgets are printed against flat timing.
FLAT := $(BUILD)/flat
FLAT_OUT_dpm_top ?= $(BUILD)/signoff/dpm_top
FLAT_OUT_dpm_beam ?= $(BUILD)/signoff/dpm_beam
FLAT_THREADS := 1
FLAT_RUNS := func-slow func-fast shift-slow shift-fast
FLAT_BUDGETS_func := BUDGET_OUTSIDE=4.5 BUDGET_INSIDE=4.4 BUDGET_HOLD_SEND=0.20 BUDGET_HOLD_RECEIVE=-0.10
FLAT_BUDGETS_shift := BUDGET_OUTSIDE=16.0 BUDGET_INSIDE=23.71 BUDGET_HOLD_SEND=0.20 BUDGET_HOLD_RECEIVE=-0.10
# The same Liberty as the flow and the sign-off runs read. The kit's own
# copies are a later revision and time the partition's slowest SRAM path
# about 0.24 ns slower.
flat_libs = $(call corner_libs,$(1))
flat_spef = $(FLAT_OUT_$(1))/parasitics/$(CELL_CORNER_$(2)).spef
.PHONY: check-flat-timing
check-flat-timing: $(addprefix check-flat-timing-,$(FLAT_RUNS))
check-flat-timing-%:
	@mkdir -p $(FLAT)/$*
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	LIBS="$(call flat_libs,$(word 2,$(subst -, ,$*)))" \
	NETLIST_BEAM=$(FLAT_OUT_dpm_beam)/layout/final.v NETLIST_TOP=$(FLAT_OUT_dpm_top)/layout/final.v \
	SPEF_BEAM=$(call flat_spef,dpm_beam,$(word 2,$(subst -, ,$*))) SPEF_TOP=$(call flat_spef,dpm_top,$(word 2,$(subst -, ,$*))) \
	SDC=constraints/dpm_top/$$mode.sdc $(FLAT_BUDGETS_$(word 1,$(subst -, ,$*))) LABEL="$$mode $$corner" WORK=$(FLAT)/$* \
	$(STA) -no_init -exit -threads $(FLAT_THREADS) scripts/checks/flat_timing.tcl > $(FLAT)/$*.log 2>&1; \
	status=$$?; grep -vE "^(Warning|OpenSTA|License|This |under )" $(FLAT)/$*.log | grep .; \
	test $$status -eq 0 && grep -q "^PASS" $(FLAT)/$*.log

# Antenna ratios of the top's GDS across the partition edges, on a copy of
# the kit's antenna deck that credits a diode only from the layer that joins
# it. The copy is derived at each run and kept under the check's folder. One
# klayout thread; the run takes over half an hour. ANTENNA_REPORT=FILE reads
# an existing report instead.
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= $(BUILD)/dpm_top/final.gds
ANTENNA_TOP ?= dpm_top
ANTENNA_WORK ?= $(CHECKS)/antenna_strict
ANTENNA_REPORT ?=
ANTENNA_TOLERANCE := 220
.PHONY: check-antenna-strict
check-antenna-strict:
	$(PYTHON) scripts/checks/antenna_strict.py --kit-decks $(ANTENNA_KIT_DECKS) --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) \
	  --work $(ANTENNA_WORK) --threads 1 --tolerance $(ANTENNA_TOLERANCE) $(if $(ANTENNA_REPORT),--report $(ANTENNA_REPORT))

# The same flat timing with the kit's own Liberty of cells and SRAMs, a later
# revision than the platform's copies that synthesis, layout and sign-off
# read. Chip integration times the block with these.
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
kit_libs = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
	$(foreach m,$(SRAMS),$(KIT_LIBS)/sg13g2_sram/lib/$(m)_$(SRAM_CORNER_$(1)).lib)
FLAT_KIT := $(BUILD)/flat_kit
.PHONY: check-flat-timing-kit
check-flat-timing-kit: $(addprefix check-flat-timing-kit-,$(FLAT_RUNS))
check-flat-timing-kit-%:
	@mkdir -p $(FLAT_KIT)/$*
	@mode=$(word 1,$(subst -, ,$*)); corner=$(word 2,$(subst -, ,$*)); \
	LIBS="$(call kit_libs,$(word 2,$(subst -, ,$*)))" \
	NETLIST_BEAM=$(FLAT_OUT_dpm_beam)/layout/final.v NETLIST_TOP=$(FLAT_OUT_dpm_top)/layout/final.v \
	SPEF_BEAM=$(call flat_spef,dpm_beam,$(word 2,$(subst -, ,$*))) SPEF_TOP=$(call flat_spef,dpm_top,$(word 2,$(subst -, ,$*))) \
	SDC=constraints/dpm_top/$$mode.sdc $(FLAT_BUDGETS_$(word 1,$(subst -, ,$*))) LABEL="$$mode $$corner, kit Liberty" WORK=$(FLAT_KIT)/$* \
	$(STA) -no_init -exit -threads $(FLAT_THREADS) scripts/checks/flat_timing.tcl > $(FLAT_KIT)/$*.log 2>&1; \
	status=$$?; grep -vE "^(Warning|OpenSTA|License|This |under )" $(FLAT_KIT)/$*.log | grep .; \
	test $$status -eq 0 && grep -q "^PASS" $(FLAT_KIT)/$*.log

# Sign-off: both levels built to GDS, the sign-off command on the partition
# and then on the top, and the project's own checks. Every part runs, and the
# target fails at the end if one did. SIGNOFF_RUN_ARGS=--record renews
# runs/signoff.csv.
SIGNOFF_RUN_ARGS ?=
SIGNOFF_LOGS := $(BUILD)/signoff_logs
.PHONY: signoff
signoff: dpm_beam-final dpm_beam-views dpm_top-route dpm_top-gds eco eco-gds
	@mkdir -p $(SIGNOFF_LOGS)
	@status=0; for level in dpm_beam dpm_top dpm_top-cal; do \
	  echo "sign-off of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_RUN_ARGS) > $(SIGNOFF_LOGS)/$$level.log 2>&1 || status=1; \
	  grep -E "^(FAIL|OPEN|SIGNOFF)" $(SIGNOFF_LOGS)/$$level.log; \
	  grep -qE "^SIGNOFF (PASS|OPEN)" $(SIGNOFF_LOGS)/$$level.log || status=1; \
	done; \
	$(MAKE) --no-print-directory -k checks check-flat-timing || status=1; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# Continuous integration: bench, coverage and mutants at both levels, the partition's
# flow through placement with its floorplan check and equivalence, and the
# early sign-off run of each level (the top on its synthesized netlist)
CI_DIR := $(BUILD)/ci
SIGNOFF ?= signoff
.PHONY: ci ci-function ci-flow ci-early
ci: ci-function ci-flow ci-early

ci-function: eco-source
	$(SIGNOFF) run signoff/dpm_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/dpm_top
	$(SIGNOFF) run signoff/dpm_top-cal.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/dpm_top-cal
	$(SIGNOFF) run signoff/dpm_beam.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_DIR)/dpm_beam

ci-flow: check-floorplan dpm_beam-equiv

ci-early: dpm_beam-place dpm_top-synth
	$(SIGNOFF) run signoff/dpm_beam.toml --early $(BUILD)/dpm_beam/placed.def -j $(THREADS) --out $(CI_DIR)/dpm_beam.early
	$(SIGNOFF) run signoff/dpm_top.toml --early $(BUILD)/dpm_top/synth/netlist.v -j $(THREADS) --out $(CI_DIR)/dpm_top.early
