# dpm_beam, the beam partition

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = dpm_beam
export DESIGN_NICKNAME = dpm_beam
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT = base

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/dpm_beam/func.sdc

# Memories
export SRAM_SUM = RM_IHPSG13_1P_1024x64_c2_bm_bist
export SRAM_HISTORY = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_SUM) $(SRAM_HISTORY),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_SUM) $(SRAM_HISTORY),$(PLATFORM_DIR)/gds/$(m).gds)

# Parasitics: the platform's wire values, the technology LEF's via values
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/set_rc.tcl

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(SRAM_SUM) $(SRAM_HISTORY),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(SRAM_SUM) $(SRAM_HISTORY),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
export CORE_TARGET_UTILIZATION = 0.52
export CORE_EDGE_SPACE = 10
export PRODUCT_CHANNEL = 340
export SRAM_KEEPOUT = 10
export MACRO_PLACE_HALO = $(SRAM_KEEPOUT) $(SRAM_KEEPOUT)
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dpm_beam/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/dpm_beam/macro_place.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/scripts/cut_rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/dpm_beam/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(PROJECT_DIR)/flow/dpm_beam/tracks.tcl

# Pins
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal4
export PIN_CORNER_SPAN = 560
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/dpm_beam/pin_place.tcl

# Scan
export SCAN_CHAINS = 4
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/port_buffers.tcl
export UNBUFFERED_PORTS = scan_in* scan_out* rd_*
export PORT_BUFFER_CELL = sg13g2_buf_2

# Placement
# The cells fill only about a fifth of the rows that the SRAMs leave free.
# At 0.55 the products and input logic packed round the corridor's top and
# global routing asked for up to 129% there; at 0.40 they spread enough.
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Hold is padded once, after the tree, with a margin that covers what
# routing takes from most ends; global routing mends only what falls below
# zero, and the routed repair what falls below the margin that sign-off's
# extraction needs (flow/budgets.rst).
export HOLD_SLACK_MARGIN = 0.10
export GRT_HOLD_SLACK_MARGIN = -0.001

# Clock tree
# Fanout of 8 at most at every level, the kit's limit on clock nets too.
# The SRAM clock pins are sinks of the register tree, balanced with the
# registers, and get no tree of their own.
export CTS_ARGS = -sink_clustering_size 8 -repair_clock_nets $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/pre_grt.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/dpm_beam/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/post_grt.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/routed_repair.tcl
# The routed repair extracts at nominal RC. Sign-off times the slow corner
# with about 11% more, which cost the worst paths 0.35 ns, so the repair
# keeps that much setup slack in hand.
export EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export ROUTED_SETUP_MARGIN = 0.35
export ROUTED_HOLD_MARGIN = 0.08
export ROUTED_CAP_MARGIN = 10
export ROUTED_SLEW_MARGIN = 10
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
