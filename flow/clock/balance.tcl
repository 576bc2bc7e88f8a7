# Balance of the top's clock trees against the partitions' registers

set ::htree_pad_cell [expr {[info exists ::env(HTREE_PAD_CELL)] ? $::env(HTREE_PAD_CELL) : "sg13g2_buf_2"}]
set ::htree_clock [expr {[info exists ::env(HTREE_CLOCK)] ? $::env(HTREE_CLOCK) : "clk"}]

# Internal insertion delay of the partition at one corner, from its view:
# the clock tree path's rising delay, a scalar or a table over the clock
# pin's slew, read at the given slew. Returns {min max}.
proc partition_insertion {corner slew} {
    set variable [string toupper $corner]_LIB_FILES
    foreach file $::env($variable) {
        if {![string match "*$::env(PARTITION)_*" [file tail $file]]} {
            continue
        }
        set channel [open $file]
        set text [read $channel]
        close $channel
        set found {}
        foreach type {min_clock_tree_path max_clock_tree_path} {
            set pattern "timing_type : $type;\\s*cell_rise\\((\\w*)\\)\\s*\\x7b\\s*values\\(\"(\[^\"\]+)\"\\)"
            if {![regexp $pattern $text -> template values]} {
                continue
            }
            set values [split $values ,]
            if {[llength $values] == 1} {
                dict set found $type [lindex $values 0]
                continue
            }
            regexp "lu_table_template\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\(\"(\[^\"\]+)\"\\)" $text -> index
            dict set found $type [interpolate [split $index ,] $values $slew]
        }
        if {[dict size $found] == 2} {
            return [list [dict get $found min_clock_tree_path] [dict get $found max_clock_tree_path]]
        }
    }
    utl::warn FLW 930 "no clock tree path for $::env(PARTITION) at $corner; taken as 0"
    return {0.0 0.0}
}

# How far the partition's mean register arrival lies below the middle of
# its view's extremes, from the file written beside the view
proc partition_mean_below_middle {corner} {
    set variable [string toupper $corner]_LIB_FILES
    foreach file $::env($variable) {
        if {![string match "*$::env(PARTITION)_*" [file tail $file]]} {
            continue
        }
        set clock_file [file rootname $file].clock
        if {![file readable $clock_file]} {
            utl::error FLW 931 "no clock insertion file $clock_file for $::env(PARTITION) at $corner"
        }
        set channel [open $clock_file]
        set text [read $channel]
        close $channel
        if {![regexp -line {^mean_below_middle ([-0-9.]+)$} $text -> value]} {
            utl::error FLW 932 "no mean_below_middle in $clock_file"
        }
        return $value
    }
    utl::error FLW 933 "no view of $::env(PARTITION) at $corner"
}

proc interpolate {index values x} {
    for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $x} {incr i} {}
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

# Rising slew at a pin at one corner, the later of early and late
proc clock_slew {pin_name corner} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $corner} {
            with_output_to_variable text [list report_slews -scenes [list $scene] [get_pins $pin_name]]
        }
    }
    if {![info exists text] || ![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return 0.0
    }
    return $late
}

# Rising-edge arrival of a clock at a pin, midway between early and late
proc clock_arrival {pin_name corner {clock {}}} {
    if {$clock eq {}} {
        set clock $::htree_clock
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin_name]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return {}
    }
    expr {($early + $late) / 2}
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register clock pins below a group root, through the tree's buffers,
# the clock gates and the mux
proc group_registers {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [iterm_name $iterm]
                continue
            }
            foreach output [$inst getITerms] {
                set below [$output getNet]
                if {[$output isOutputSignal] && $below ne "NULL" && [$below getName] ni $seen} {
                    lappend seen [$below getName]
                    lappend pending $below
                }
            }
        }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Arrivals at the taps and the partitions' registers at one corner:
# {tap arrivals} mean min max
proc partition_arrivals {corner} {
    set taps {}
    set slews {}
    foreach {partition tap iterm} $::htree_taps {
        dict set taps $partition [clock_arrival [iterm_name $iterm] $corner]
        lappend slews [clock_slew [iterm_name $iterm] $corner]
    }
    lassign [partition_insertion $corner [mean $slews]] inside_min inside_max
    set inside_mean [expr {($inside_min + $inside_max) / 2 - [partition_mean_below_middle $corner]}]
    set values [dict values $taps]
    list $taps [expr {[mean $values] + $inside_mean}] \
        [expr {[tcl::mathfunc::min {*}$values] + $inside_min}] \
        [expr {[tcl::mathfunc::max {*}$values] + $inside_max}]
}

# Arrivals at the top's registers at one corner: {group mean} all
proc top_arrivals {corner} {
    set means {}
    set all {}
    set ::htree_extremes {}
    foreach {arm root} $::htree_group_roots {
        set times {}
        foreach pin [group_registers [[$root findITerm X] getNet]] {
            set time [clock_arrival $pin $corner]
            if {$time ne {}} {
                lappend times $time
                lappend ::htree_extremes [list $time $pin]
            }
        }
        dict set means $arm [mean $times]
        lappend all {*}$times
    }
    list $means $all
}

# A chain of pad buffers ahead of an input pin, placed on top of its cell
# for legalisation to spread
proc pad_input {inst {pin_name A}} {
    set block [ord::get_db_block]
    set input [$inst findITerm $pin_name]
    set net [$input getNet]
    set stem [string map {\\ "" [ _ ] _ . _ $ _} [$inst getName]]
    set index 0
    while {[$block findInst htree_pad_${stem}_$index] ne "NULL"} {
        incr index
    }
    set name htree_pad_${stem}_$index
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::htree_pad_cell] $name]
    lassign [$inst getLocation] x y
    $pad setLocation $x $y
    $pad setOrient [$inst getOrient]
    $pad setPlacementStatus PLACED
    set padded [odb::dbNet_create $block clk_$name]
    $padded setSigType CLOCK
    set touched [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $input disconnect
    [$pad findITerm A] connect $net
    [$pad findITerm X] connect $padded
    $input connect $padded
    foreach object [list $pad $padded] {
        $object setDoNotTouch 1
    }
    $inst setDoNotTouch $touched
    return $pad
}

proc report_balance {label} {
    foreach scene [sta::scenes] {
        set corner [$scene name]
        lassign [partition_arrivals $corner] taps partition_mean partition_min partition_max
        lassign [top_arrivals $corner] group_means top
        set top_mean [mean $top]
        set top_min [tcl::mathfunc::min {*}$top]
        set top_max [tcl::mathfunc::max {*}$top]
        set tap_values [dict values $taps]
        puts [format "htree %s %s: taps %s, spread %.3f ns" $label $corner \
            [join [dict values [dict map {name time} $taps {format "%s %.3f" $name $time}]] ", "] \
            [expr {[tcl::mathfunc::max {*}$tap_values] - [tcl::mathfunc::min {*}$tap_values]}]]
        puts [format "htree %s %s: groups %s" $label $corner \
            [join [dict values [dict map {name time} $group_means {format "%s %.3f" $name $time}]] ", "]]
        puts [format "htree %s %s: mean arrival top %.3f, partitions %.3f, offset %.3f ns; insertion %.3f, skew %.3f ns" \
            $label $corner $top_mean $partition_mean [expr {$top_mean - $partition_mean}] \
            [tcl::mathfunc::max $top_max $partition_max] \
            [expr {[tcl::mathfunc::max $top_max $partition_max] - [tcl::mathfunc::min $top_min $partition_min]}]]
        set ranked [lsort -real -index 0 $::htree_extremes]
        puts [format "htree %s %s: earliest %s, latest %s" $label $corner \
            [join [lrange $ranked 0 2] ", "] [join [lrange $ranked end-2 end] ", "]]
    }
}

# Branches of the top's trees, each padded at one input pin:
# {instance pin net offset}, where the offset is the branch's mean register
# arrival less the arrival at that pin. The plain groups pad at their roots,
# every gate and the mux at its clock pin.
proc branches {corner} {
    set found {}
    foreach {arm root} $::htree_group_roots {
        if {$arm ne "gates"} {
            lappend found [list $root A [[$root findITerm X] getNet]]
        }
    }
    foreach {gate pin_name} $::htree_gates {
        foreach output [$gate getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found [list $gate $pin_name [$output getNet]]
            }
        }
    }
    set result {}
    foreach branch $found {
        lassign $branch inst pin_name net
        set pad_pin [iterm_name [$inst findITerm $pin_name]]
        set registers [group_registers $net]
        set times [lmap pin $registers {
            set time [clock_arrival $pin $corner]
            expr {$time eq {} ? [continue] : $time}
        }]
        if {[llength $times]} {
            lappend result [list $inst $pin_name $pad_pin [expr {[mean $times] - [clock_arrival $pad_pin $corner]}]]
            continue
        }

        # Behind the clock mux the registers see the other clock in this
        # mode. Its delay from the mux input to them stands in for ours,
        # which test mode selects.
        foreach clock [all_clocks] {
            set name [get_name $clock]
            set times [lmap pin $registers {
                set time [clock_arrival $pin $corner $name]
                expr {$time eq {} ? [continue] : $time}
            }]
            if {![llength $times]} {
                continue
            }
            foreach input [$inst getITerms] {
                if {![$input isInputSignal]} {
                    continue
                }
                set entry [clock_arrival [iterm_name $input] $corner $name]
                if {$entry ne {}} {
                    lappend result [list $inst $pin_name $pad_pin [expr {[mean $times] - $entry}]]
                    break
                }
            }
            break
        }
    }
    return $result
}

# Balance over both corners. A partition's registers see the arrival at its
# tap plus the insertion delay inside it. The partitions' paths hold more
# wire than the top's padded branches, so the top gains less at the fast
# corner than at the slow one, and no padding meets both. Each branch is
# therefore padded until its offsets from the partitions' mean at the two
# corners sum to about zero, which leaves the two corners' offsets equal and
# opposite. Where a branch already lands later than that, both arms get the
# same padding first, which keeps the four taps matched.
proc corners {} {
    lmap scene [sta::scenes] {$scene name}
}

# Sum over the corners of a branch's mean arrival less the partitions' mean
proc branch_offset {pad_pin offsets targets} {
    set sum 0.0
    foreach corner [corners] {
        set sum [expr {$sum + [clock_arrival $pad_pin $corner] + [dict get $offsets $corner] - [dict get $targets $corner]}]
    }
    return $sum
}

proc partition_targets {} {
    set targets {}
    foreach corner [corners] {
        dict set targets $corner [lindex [partition_arrivals $corner] 1]
    }
    return $targets
}

proc balance_groups {} {
    # Branches with their offsets at every corner
    set branches {}
    foreach corner [corners] {
        set index 0
        foreach branch [branches $corner] {
            lassign $branch inst pin_name pad_pin offset
            if {$corner eq [lindex [corners] 0]} {
                lappend branches [list $inst $pin_name $pad_pin [dict create $corner $offset]]
            } else {
                lset branches $index 3 [dict merge [lindex $branches $index 3] [dict create $corner $offset]]
            }
            incr index
        }
    }

    # Arms first, while some branch lands later than the partitions
    set step {}
    for {set round 0} {$round < 40} {incr round} {
        set targets [partition_targets]
        set late 0.0
        foreach branch $branches {
            lassign $branch inst pin_name pad_pin offsets
            set late [tcl::mathfunc::max $late [branch_offset $pad_pin $offsets $targets]]
        }
        if {$late <= ($step eq {} ? 0.0 : $step / 2)} {
            break
        }
        foreach arm_buffer $::htree_arm_buffers {
            pad_input $arm_buffer
        }
        set after [partition_targets]
        set step [tcl::mathop::+ {*}[lmap corner [corners] {expr {[dict get $after $corner] - [dict get $targets $corner]}}]]
    }
    puts "htree: each arm padded by $round $::htree_pad_cell"

    # Then each branch up to the partitions' mean
    set targets [partition_targets]
    set padded 0
    foreach branch $branches {
        lassign $branch inst pin_name pad_pin offsets
        set count 0
        for {set round 0} {$round < 60} {incr round} {
            set before [branch_offset $pad_pin $offsets $targets]
            if {$count ? -$before < $step_branch / 2 : $before >= 0} {
                break
            }
            pad_input $inst $pin_name
            incr count
            set step_branch [expr {[branch_offset $pad_pin $offsets $targets] - $before}]
        }
        incr padded $count
        puts [format "htree: %s padded by %d, %s" [$inst getName] $count \
            [join [lmap corner [corners] {format "%s %.3f ns" $corner [expr {[clock_arrival $pad_pin $corner] + [dict get $offsets $corner]}]}] ", "]]
    }
    puts "htree: $padded $::htree_pad_cell on the top's branches"
}

# Clock gates and the mux behind the gates' root, through the tree's buffers
# and the pads, with the clock pin of each: the list that the H-tree script
# keeps, found again in a later session
proc find_gates {} {
    set root [[ord::get_db_block] findInst htree_group_gates]
    if {$root eq "NULL"} {
        return {}
    }
    set found {}
    set pending [list [[$root findITerm X] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match htree_pad_* [$inst getName]] || [string match sg13g2_buf* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            } else {
                lappend found $inst [[$iterm getMTerm] getName]
            }
        }
    }
    return $found
}

# The pad that drives an input pin, if any
proc driving_pad {inst pin_name} {
    set net [[$inst findITerm $pin_name] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match htree_pad_* [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return {}
}

proc remove_pad {pad} {
    set input_net [[$pad findITerm A] getNet]
    set output_net [[$pad findITerm X] getNet]
    set input_touched [$input_net isDoNotTouch]
    $input_net setDoNotTouch 0
    foreach object [list $pad $output_net] {
        $object setDoNotTouch 0
    }
    foreach iterm [$output_net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $pad} {
            continue
        }
        set touched [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $input_net
        $inst setDoNotTouch $touched
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output_net
    $input_net setDoNotTouch $input_touched
}

# Balance on the routed layout, from extracted arrivals. The top's mean
# arrival less the partitions', summed over the corners, is brought nearest
# CLOCK_OFFSET_AIM with one pad more or less on single branches: early
# branches gain one where the top is early, the earliest first, and late
# ones lose one where it is late, so that the skew does not grow. One pad's
# share is read from the pad that drives the branch now.
proc balance_routed {} {
    set branches {}
    foreach corner [corners] {
        set index 0
        foreach branch [branches $corner] {
            lassign $branch inst pin_name pad_pin offset
            if {$corner eq [lindex [corners] 0]} {
                lappend branches [list $inst $pin_name $pad_pin [dict create $corner $offset]]
            } else {
                lset branches $index 3 [dict merge [lindex $branches $index 3] [dict create $corner $offset]]
            }
            incr index
        }
    }
    set targets [partition_targets]
    set total 0.0
    set sinks 0
    foreach corner [corners] {
        set times [lindex [top_arrivals $corner] 1]
        set total [expr {$total + [mean $times] - [dict get $targets $corner]}]
        set sinks [llength $times]
    }
    puts [format "htree routed: top mean less partitions' mean, summed over the corners, %.3f ns" $total]
    set total [expr {$total - $::env(CLOCK_OFFSET_AIM)}]

    # Candidates: each branch's own offset, its share of the top's sinks and
    # the change that one pad makes to the sum
    set candidates {}
    foreach branch $branches {
        lassign $branch inst pin_name pad_pin offsets
        set pad [driving_pad $inst $pin_name]
        if {$pad eq {}} {
            continue
        }
        set step 0.0
        foreach corner [corners] {
            set step [expr {$step + [clock_arrival [iterm_name [$pad findITerm X]] $corner] - [clock_arrival [iterm_name [$pad findITerm A]] $corner]}]
        }
        set net [[$inst findITerm [expr {[string match htree_group_* [$inst getName]] ? "X" : [lindex [branch_output $inst] 0]}]] getNet]
        set share [expr {double([llength [group_registers $net]]) / $sinks}]
        lappend candidates [list [branch_offset $pad_pin $offsets $targets] $inst $pin_name [expr {$share * $step}]]
    }
    set early [expr {$total < 0}]
    if {$early} {
        set candidates [lsort -real -index 0 $candidates]
    } else {
        set candidates [lsort -real -decreasing -index 0 $candidates]
    }
    set added 0
    set removed 0
    foreach candidate $candidates {
        lassign $candidate own inst pin_name effect
        if {$early ? $own >= 0 : $own <= 0} {
            break
        }
        if {abs($total) <= abs(abs($total) - $effect)} {
            continue
        }
        if {$early} {
            pad_input $inst $pin_name
            set total [expr {$total + $effect}]
            set change gains
            incr added
        } else {
            remove_pad [driving_pad $inst $pin_name]
            set total [expr {$total - $effect}]
            set change loses
            incr removed
        }
        puts [format "htree routed: %s %s a pad, its own offsets summed %.3f ns, the top's sum now %.3f ns" \
            [$inst getName] $change $own $total]
    }
    puts "htree routed: $added pads added, $removed removed"
}

# Output pin of a clock gate or the mux
proc branch_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [[$iterm getMTerm] getName]
        }
    }
    return {}
}
