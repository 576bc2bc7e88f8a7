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

# Partitions at their budgets. The repair adds its own hold margin to every
# check, so the budget arcs take it off again: the top's side is padded to
# its share and the margin for routing, not to both margins.
source $::env(PROJECT_DIR)/flow/dpm_top/partition_budgets.tcl
partitions_at_budgets [expr {$::env(TOP_HOLD_SHARE) + $::env(TOP_HOLD_MARGIN) - $::env(HOLD_SLACK_MARGIN)}] \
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
