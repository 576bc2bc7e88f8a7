# Constraints of one mode as plain SDC, with the port delays resolved against
# the built tree, for the level above and for integration
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)
