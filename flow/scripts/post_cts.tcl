# Port budgets from the built tree, then setup and hold repair
#
# The constraints count port delays from the mean clock arrival once the tree
# exists, so they are read again here. Reading them creates the clock afresh
# as an ideal one: propagate it again before timing anything.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
