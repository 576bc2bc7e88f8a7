# Partition views for the level above: a timing model for one corner and the abstract LEF
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)

# The views leave out the port drivers, which the level above provides itself.
set file [open $::env(SDC_IN)]
set lines [split [read $file] \n]
close $file
set view_sdc $::env(VIEW_DIR)/view_$::env(VIEW_CORNER).sdc
set file [open $view_sdc w]
puts $file [join [lsearch -all -inline -not -glob $lines "set_driving_cell *"] \n]
close $file
read_sdc $view_sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME)_$::env(VIEW_CORNER) $::env(VIEW_DIR)/$::env(VIEW_NAME)_$::env(VIEW_CORNER).lib
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(VIEW_NAME).lef
