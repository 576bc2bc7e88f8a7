# dpm_top, the four partitions around the spine and the top's own logic

export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export DESIGN_NAME = dpm_top
export DESIGN_NICKNAME = dpm_top
export PLATFORM = ihp-sg13g2
export FLOW_VARIANT = base

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/dpm_top/func.sdc

# Partition abstract, from its placed database
export PARTITION = dpm_beam
export PARTITION_VIEWS = $(PROJECT_DIR)/build/dpm_beam/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/dpm_beam.lef

# Parasitics: the platform's wire values, the technology LEF's via values
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/scripts/set_rc.tcl

# Corners. The top is laid out against the kit's own cell Liberty (revision
# 0.1.4), as chip integration times it. Its pin capacitances are ranges, so
# early paths come out faster and late ones slower than with the platform's
# copies (0.1.3) that sign-off reads: a scan hop behind a clock gate lost
# 0.073 ns of hold to that alone.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PARTITION_VIEWS)/dpm_beam_slow.lib
export FAST_LIB_FILES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PARTITION_VIEWS)/dpm_beam_fast.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
export SPINE_WIDTH = 250
export PARTITION_KEEPOUT = 5
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dpm_top/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/dpm_top/macro_place.tcl
export MACRO_PLACE_HALO = $(PARTITION_KEEPOUT) $(PARTITION_KEEPOUT)
export SRAM_KEEPOUT = $(PARTITION_KEEPOUT)
export TAPCELL_TCL = $(PROJECT_DIR)/flow/scripts/cut_rows.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/dpm_top/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Pins
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/dpm_top/pin_place.tcl

# Scan: the top's own chains, scan_in[3:0] to scan_out[3:0]
export SCAN_CHAINS = 4
# No chain ends on a synchronizer's first stage, nor in the APB domain, whose
# flops would then reach the core-timed scan output across the clocks.
export SCAN_CHAIN_END_AVOID = *_sync.stage\[0\]* u_apb_regs.u_slave.* u_apb_regs.u_acknowledge_sync.* \
	u_apb_regs.u_core_reset_sync.* u_apb_reset_sync.*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/dpm_top/keep_port_buffers.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Margins for routing and extraction. Hold is padded once, after the tree,
# with a margin that covers what routing takes from most ends; global routing
# mends only what falls below zero, and the routed repair what falls below
# the margin that sign-off's extraction needs (flow/budgets.rst).
export SETUP_SLACK_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.10
export GRT_HOLD_SLACK_MARGIN = -0.001

# Clock: own H-tree and balance, then the builder's trees under the group roots
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock/htree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/dpm_top/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(PROJECT_DIR)/constraints/dpm_top/func.sdc
export CTS_CLUSTER_SIZE = 8
export TOP_SETUP_SHARE = 4.5
export TOP_SETUP_MARGIN = 0.1
# Boundary contract, from each partition's mean clock arrival: its outputs
# change no earlier than this, and the top holds its inputs until this. The
# partition's own constraints guarantee 0.1 ns more on its outputs and
# assume 0.1 ns less on its inputs (flow/budgets.rst).
export PARTITION_OUTPUT_CHANGE = 0.10
export PARTITION_INPUT_HOLD = 0.20
# The balance on the routed layout aims the two corners' offsets between the
# top's and the partitions' mean clock arrivals at this sum. Flat over both
# levels the partitions' registers arrive 0.010 ns earlier at each corner
# than their views and mean insertion give (runs top-ndr and
# top-routed-balance), so the sum that the views show is aimed that much low.
export CLOCK_OFFSET_AIM = -0.02

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/dpm_top/pre_grt.tcl
# The partitions' readout pins allow 300 fF, and the long nets from them
# came out up to 18% over that once extracted.
export CAP_MARGIN = 25
export PARTITION_DIODE = sg13g2_antennanp
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
# Repair on the routed layout, with the partitions at their hold budgets once
# more: the clock arrival at the lane input registers moved by 0.16 ns
# against the mean between the tree's estimate and extraction, which took a
# lane input from +0.149 to -0.014 ns of hold, and a register group that came
# out 0.1 ns early left a configuration path 0.013 ns short of the top's
# share. Fill adds up to 18% to a long net's capacitance after this repair.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/dpm_top/post_route.tcl
export EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export ROUTED_SETUP_MARGIN = 0.5
export ROUTED_HOLD_MARGIN = 0.08
export ROUTED_CAP_MARGIN = 25
export ROUTED_SLEW_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Finish: filler cells only, since decap cells break Metal1 spacing. No metal
# fill: the partitions hold none, and the kit's density rules also ask for
# Activ and gate poly fill over the whole die, which the chip's own fill adds.
# With the flow's metal fill here, the global densities of Activ and of
# Metal1 to Metal5 still came out under the kit's 35%.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL = 0

# GDS: the partition's own, with its SRAMs merged in
export PARTITION_GDS ?= $(PARTITION_VIEWS)/dpm_beam.gds
export ADDITIONAL_GDS = $(PARTITION_GDS)
