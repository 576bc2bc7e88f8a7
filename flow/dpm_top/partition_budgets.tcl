# Partitions at their budgets
# Each partition is timed here by the boundary contract alone, so that the
# repair pads the top's side of every boundary path and does not lean on the
# margin that a partition happens to have. The contract counts from the
# partition's own mean clock arrival, which is the tap's arrival plus the
# insertion delay of the partition's timing view: its outputs change no
# earlier than the output figure after that arrival, and its inputs must
# hold until the input figure after it. Inputs also set up by the setup
# allowance after the top's mean clock arrival. The scan pins keep their
# views' arcs, since their paths start at the top's ports. Sign-off times the
# partitions' own views, so the contract lives in the repair sessions only.
proc partitions_at_budgets {output_change input_hold setup_allowance} {
    set modelled 0
    set unmodelled {}
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set top_mean [mean [lindex [top_arrivals $corner] 1]]
        foreach {partition tap iterm} $::htree_taps {
            set clock_pin [get_pins [iterm_name $iterm]]
            set tap_time [clock_arrival [iterm_name $iterm] $corner]
            lassign [partition_insertion $corner [clock_slew [iterm_name $iterm] $corner]] inside_min inside_max
            set inside [expr {($inside_min + $inside_max) / 2}]
            set cell [get_cells [[$iterm getInst] getName]]
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            set outputs [lsearch -all -inline -not -glob [lmap pin $outputs {get_full_name $pin}] */scan_out*]
            set_assigned_delay -cell -min -scene $corner -from $clock_pin -to [get_pins $outputs] \
                [expr {$inside + $output_change}]
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {$pin eq $clock_pin || [string match */scan_* [get_full_name $pin]]} {
                    continue
                }
                set hold_check [expr {$inside + $input_hold}]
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
            puts [format "%s at %s: tap %.3f ns, partition mean %.3f ns, top mean %.3f ns" \
                $partition $corner $tap_time [expr {$tap_time + $inside}] $top_mean]
        }
    }
    puts "partitions at their budgets: $modelled input checks, unmodelled: [lsort -unique $unmodelled]"
}
