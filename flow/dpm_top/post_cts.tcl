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

# The top carries 0.25 ns of hold beyond a plain check on every path into
# and out of a partition. Sign-off reads the layout flat and cannot name
# these pins, so the margin lives in the repair session only, as hold
# uncertainty at the partitions' clock pins and at the registers that
# capture partition outputs. A pin's uncertainty replaces the clock's, so
# the value holds both.
set partition_cells [get_cells -filter "ref_name == $::env(PARTITION)"]
set partition_outputs [get_pins -of_objects $partition_cells -filter "direction == output"]
set capture_cells [get_cells -quiet -of_objects [get_fanout -from $partition_outputs -endpoints_only] -filter "ref_name != $::env(PARTITION)"]
set capture_clock_pins [get_pins -quiet -of_objects $capture_cells -filter "is_register_clock == true"]
set partition_clock_pins [lmap {partition tap iterm} $::htree_taps {get_pins [iterm_name $iterm]}]
set hold_at_partitions [expr {$::env(HOLD_UNCERTAINTY) + $::env(PARTITION_HOLD_MARGIN)}]
set_clock_uncertainty -hold $hold_at_partitions [concat $partition_clock_pins $capture_clock_pins]
puts "hold margin at partitions: [llength $partition_clock_pins] partition and [llength $capture_clock_pins] register clock pins"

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
