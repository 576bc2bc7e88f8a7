# Partitions at their budgets
# Each partition is timed here as if it used exactly its own share of every
# boundary path, so that the repair pads the top's share on the top's side
# and does not lean on the margin that a partition happens to have. At each
# corner a partition's outputs change the hold share ahead of the top's mean
# clock arrival, and its inputs hold until the hold share after that mean and
# set up by the setup share after it. The scan pins are left out: their paths
# start at the top's ports and are held to the port budgets. Sign-off times
# the partitions' own views, so this lives in the repair sessions only. The
# setup allowance is the period less uncertainty and the top's setup share;
# without one, the views' setup arcs stay.
proc partitions_at_budgets {hold_share setup_allowance} {
    set modelled 0
    set unmodelled {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set top_mean [mean [lindex [top_arrivals $corner] 1]]
        foreach {partition tap iterm} $::htree_taps {
            set clock_pin [get_pins [iterm_name $iterm]]
            set tap_time [clock_arrival [iterm_name $iterm] $corner]
            set cell [get_cells [[$iterm getInst] getName]]
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            set outputs [lsearch -all -inline -not -glob [lmap pin $outputs {get_full_name $pin}] */scan_out*]
            set_assigned_delay -cell -min -scene $corner -from $clock_pin -to [get_pins $outputs] \
                [expr {$top_mean - $hold_share - $tap_time}]
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {$pin eq $clock_pin || [string match */scan_* [get_full_name $pin]]} {
                    continue
                }
                set hold_check [expr {$top_mean + $hold_share - $tap_time}]
                if {[catch {set_assigned_check -hold -scene $corner -from $clock_pin -to $pin $hold_check}]
                    && [catch {set_assigned_check -removal -scene $corner -from $clock_pin -to $pin $hold_check}]} {
                    lappend unmodelled [get_full_name $pin]
                    continue
                }
                if {$setup_allowance ne ""} {
                    set setup_check [expr {$tap_time - $top_mean + $setup_allowance}]
                    if {[catch {set_assigned_check -setup -scene $corner -from $clock_pin -to $pin $setup_check}]
                        && [catch {set_assigned_check -recovery -scene $corner -from $clock_pin -to $pin $setup_check}]} {
                        lappend unmodelled [get_full_name $pin]
                        continue
                    }
                }
                incr modelled
            }
        }
    }
    puts "partitions at their budgets: $modelled input checks, unmodelled: [lsort -unique $unmodelled]"
}
