# Partition views for the level above: a timing model for one corner and the abstract LEF
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)

# The timing model counts a port's driver into every arc, so the views leave
# out the port drivers, which the level above provides itself.
set file [open $::env(SDC_IN)]
set lines [split [read $file] \n]
close $file
set view_sdc $::env(VIEW_DIR)/view_$::env(VIEW_CORNER).sdc
set file [open $view_sdc w]
puts $file [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] \n]
close $file

# Port delays from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# Parasitics of the routed partition
source [file join [file dirname [info script]] set_rc.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).spef
write_spef $spef
read_spef $spef
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(VIEW_NAME).lef
