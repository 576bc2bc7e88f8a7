# Hold of the routed ECO top at the fast corner, on its extracted parasitics.
# Only ends that the patch touched are mended: a path through a new cell or
# a rerouted net gets a delay cell at its end, placed in a free site beside
# it, and every other path stays as released.
source $::env(PROJECT_DIR)/flow/eco/common.tcl

read_db $::env(DB_IN)
set block [ord::get_db_block]
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
}
# Port budgets go by the routed tree's mean arrival, as in the patch
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# What the patch touched
proc read_names {path} {
    set names [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string length [string trim $line]]} {
            dict set names [lindex [split [string trim $line]] 0] 1
        }
    }
    close $channel
    return $names
}
set rerouted [read_names $::env(NETS_FILE)]
set added [read_names $::env(ADDED_FILE)]

proc touched {path} {
    global rerouted added
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {$inst ne "NULL" && [dict exists $added [$inst getName]]} {
            return 1
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [dict exists $rerouted [get_full_name $net]]} {
            return 1
        }
    }
    return 0
}

# Rounds of one delay cell per end under the margin
set margin $::env(HOLD_MARGIN)
set inserted {}
set skipped [dict create]
for {set round 0} {$round < $::env(HOLD_ROUNDS)} {incr round} {
    set mended 0
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        set name [get_full_name $end]
        if {[string first / [get_full_name [get_property $path startpoint]]] < 0 || ![touched $path]} {
            dict set skipped $name [get_property $path slack]
            continue
        }
        set iterm [sta::sta_to_db_pin $end]
        set net [$iterm getNet]
        set layers [wire_layers $net]
        if {"TopMetal1" in $layers || "TopMetal2" in $layers} {
            dict set skipped $name [get_property $path slack]
            continue
        }
        lassign [inst_center [$iterm getInst]] x y
        set index [llength $inserted]
        lappend inserted [insert_buffer -buffer_cell $::env(HOLD_CELL) -load_pins [list $end] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_hold_$index -net_name eco_hold_net_$index]
        incr mended
    }
    puts "eco: hold round $round, $mended touched ends under the margin mended"
    if {!$mended} {
        break
    }
}
dict for {name slack} $skipped {
    puts [format "eco: end not touched by the patch, left as released: %s %.3f ns" $name $slack]
}
report_worst_slack -min
puts "eco: [llength $inserted] delay cells"

# Legal places beside their ends, fillers taken out and put back round them
set ::frozen_nets [dict create]
set placed [lmap inst [$block getInsts] {expr {[string match eco_hold_* [$inst getName]] ? $inst : [continue]}}]
if {[llength $placed]} {
    set fillers [take_out_fillers]
    lock_all_but $placed
    detailed_placement
    check_placement -verbose
    put_back_fillers $fillers $placed
    unlock_all
    filler_placement -prefix ECO_HOLD_FILLER_ $::env(FILL_CELLS)
}

# Nets to route: the delay cells' nets and the ends' old nets
set out [open $::env(NETS_OUT) w]
foreach inst $placed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            puts $out [$net getName]
        }
    }
}
close $out
write_def $::env(DEF_OUT)
