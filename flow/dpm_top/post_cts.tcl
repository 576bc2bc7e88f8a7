# After the tree: balance against the partitions, then timing repair on propagated clocks
source $::env(PROJECT_DIR)/flow/clock/balance.tcl

estimate_parasitics -placement
report_balance built
balance_groups
detailed_placement
estimate_parasitics -placement
report_balance balanced

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Partitions at their budgets
source $::env(PROJECT_DIR)/flow/dpm_top/partition_budgets.tcl
partitions_at_budgets $::env(PARTITION_OUTPUT_CHANGE) $::env(PARTITION_INPUT_HOLD) \
    [expr {$period - $setup_uncertainty - $::env(TOP_SETUP_SHARE) + $::env(TOP_SETUP_MARGIN)}]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
check_placement -verbose

report_balance repaired
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
