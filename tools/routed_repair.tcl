# Detailed-route hook of the partition: setup, hold and limits repaired on
# extracted parasitics, rerouted in place by laypnr's repair_routed_timing
set_extraction_rules_file $::env(EXTRACTION_RULES)
set_propagated_clock [all_clocks]
# Hold: only ends under the margin are padded. Without -hold_missed_only the
# repair also kept hold in hand at ends that met the margin, and on a layout
# that it did not judge crowded that took 2,433 buffers for 360 ends at the
# top.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) -all_gains -more_rounds \
    -hold_args [list -hold_missed_only] \
    -design_args [list -cap_margin $::env(ROUTED_CAP_MARGIN) -slew_margin $::env(ROUTED_SLEW_MARGIN)]
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_post_repair.log
report_worst_slack -max
report_worst_slack -min
