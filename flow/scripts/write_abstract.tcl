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

# Mean clock arrival at the registers and SRAMs, against the extremes that
# the timing model keeps, for a level without partitions of its own. The
# level above balances its own registers to the mean, which sits below the
# middle of the extremes. The model's extremes carry no derate, so neither
# do these.
if {[info exists ::env(CLOCK_FILE)]} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set early_values {}
    set late_values {}
    set middles {}
    foreach pin [all_registers -clock_pins] {
        if {[string match *gcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
            continue
        }
        lappend early_values $early
        lappend late_values $late
        lappend middles [expr {($early + $late) / 2}]
    }
    if {![llength $middles]} {
        utl::error FLW 940 "no clock arrivals at the registers of $::env(VIEW_NAME)"
    }
    set extremes [expr {([tcl::mathfunc::min {*}$early_values] + [tcl::mathfunc::max {*}$late_values]) / 2}]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set file [open $::env(CLOCK_FILE) w]
    puts $file "# Clock insertion of $::env(VIEW_NAME) at the $::env(VIEW_CORNER) corner, written by flow/scripts/write_abstract.tcl"
    puts $file [format "sinks %d" [llength $middles]]
    puts $file [format "earliest %.4f" [tcl::mathfunc::min {*}$early_values]]
    puts $file [format "latest %.4f" [tcl::mathfunc::max {*}$late_values]]
    puts $file [format "mean %.4f" $mean]
    puts $file [format "mean_below_middle %.4f" [expr {$extremes - $mean}]]
    close $file
}
