# Second repair on the final global routes
#
# Wires past an SRAM row detour through the narrow passes beside it, which
# the first repair at this stage saw only as estimates. One more round of
# design and timing repair on the routes as they stand removes most of the
# slew, capacitance and setup misses that the detours leave.
global_route -start_incremental
repair_design
repair_timing_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt
check_placement -verbose
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_post_repair.log
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide
