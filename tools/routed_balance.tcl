# Balance of the top's clock on the routed layout: laypnr extracts, the
# balance pads or unpads the branches, and follow_edits routes the edits
set_extraction_rules_file $::env(EXTRACTION_RULES)
follow_edits
extract_parasitics -for_timing -exact
report_balance routed
balance_routed
set result [follow_edits -detailed -extract_args [list -exact]]
global_route -end_incremental
puts "htree routed: edits followed, $result"
report_balance rebalanced
