# After detailed routing: the partitions at their hold budgets once more,
# then the routed repair. The tree's final arrivals can leave a boundary path
# short of the contract, which the routed repair would not see against the
# partitions' own views.
source $::env(PROJECT_DIR)/flow/clock/balance.tcl
source $::env(PROJECT_DIR)/flow/dpm_top/partition_budgets.tcl

# H-tree taps and group roots, found by name
set block [ord::get_db_block]
set ::htree_taps {}
set ::htree_group_roots {}
foreach inst [$block getInsts] {
    if {[regexp {^htree_group_(\w+)$} [$inst getName] -> arm]} {
        lappend ::htree_group_roots $arm $inst
    }
    if {[[$inst getMaster] getName] eq $::env(PARTITION)} {
        lappend ::htree_taps [$inst getName] [$block findInst htree_tap_[$inst getName]] [$inst findITerm clk]
    }
}

set ::htree_gates [find_gates]
set_propagated_clock [all_clocks]

# The tree balanced once more, on the routed layout's own parasitics
if {[info exists ::env(ROUTED_BALANCE_TCL)]} {
    source $::env(ROUTED_BALANCE_TCL)
}

estimate_parasitics -placement
partitions_at_budgets $::env(PARTITION_OUTPUT_CHANGE) $::env(PARTITION_INPUT_HOLD) ""

source $::env(PROJECT_DIR)/tools/routed_repair.tcl
