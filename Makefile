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
all: dpm_beam-place dpm_top-place check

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
flow_files = $(wildcard flow/$(1)/*) $(wildcard flow/scripts/*.tcl) constraints/$(1)/func.sdc tools/tools.mk $(VIEWS_$(1))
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

# Partition abstract for the top, one corner a session so that each view
# keeps its own clock-to-output
VIEW_CORNERS := slow typ fast
$(BUILD)/dpm_beam/abstract.stamp: $(BUILD)/dpm_beam/placed.def FORCE
	$(call stamp,$@,$(call results,dpm_beam)/3_6_place_repair_timing.odb flow/scripts/write_abstract.tcl constraints/dpm_beam/func.sdc,$(foreach corner,$(VIEW_CORNERS),$(call corner_libs,$(corner))))

$(BUILD)/dpm_beam/abstract.done: $(BUILD)/dpm_beam/abstract.stamp
	mkdir -p $(BUILD)/dpm_beam/views
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) VIEW_LIBS="$(call corner_libs,$(corner))" VIEW_NAME=dpm_beam \
	VIEW_DIR=$(BUILD)/dpm_beam/views DB_IN=$(call results,dpm_beam)/3_6_place_repair_timing.odb \
	SDC_IN=constraints/dpm_beam/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call run_pnr_script,flow/scripts/write_abstract.tcl,$(BUILD)/dpm_beam/views/$(corner).log);)
	touch $@

$(BUILD)/dpm_top/floorplan.stamp: $(BUILD)/dpm_beam/abstract.done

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
