# Timing, area and congestion of a placed database, slow corner
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)
read_sdc $::env(SDC_IN)
source [file join [file dirname [info script]] set_rc.tcl]
file mkdir $::env(REPORT_DIR)

# Setup and hold with placement parasitics
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $::env(REPORT_DIR)/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 > $::env(REPORT_DIR)/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/electrical.rpt
report_design_area

# Unconstrained endpoints, unclocked registers and loops
check_setup -verbose > $::env(REPORT_DIR)/check_setup.rpt

# Legal cells and macros, and every supply shape joined
check_placement -verbose -report_file_name $::env(REPORT_DIR)/placement.rpt
check_power_grid -net VDD -error_file $::env(REPORT_DIR)/grid_vdd.rpt
check_power_grid -net VSS -error_file $::env(REPORT_DIR)/grid_vss.rpt

# Congestion from a trial global route, not saved
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) 0.05
set_routing_layers -signal $::env(ROUTING_LAYERS)
global_route -allow_congestion -congestion_report_file $::env(REPORT_DIR)/congestion.rpt
