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
    set inside_mean [expr {($inside_min + $inside_max) / 2}]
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

# Balance at the slow corner. A partition's registers see the arrival at its
# tap plus the insertion delay inside it. Where a branch of the top already
# lands later than that, both arms get the same padding first, which keeps
# the four taps matched; then every branch is padded up to the partitions'
# mean.
proc balance_groups {} {
    set corner [[lindex [sta::scenes] 0] name]
    foreach scene [sta::scenes] {
        if {[$scene name] eq "slow"} {
            set corner slow
        }
    }
    set branches [branches $corner]

    # Arms first, while some branch lands later than the partitions
    set step {}
    for {set round 0} {$round < 40} {incr round} {
        set target [lindex [partition_arrivals $corner] 1]
        set late 0.0
        foreach branch $branches {
            lassign $branch inst pin_name pad_pin offset
            set late [tcl::mathfunc::max $late [expr {[clock_arrival $pad_pin $corner] + $offset - $target}]]
        }
        if {$late <= ($step eq {} ? 0.0 : $step / 2)} {
            break
        }
        foreach arm_buffer $::htree_arm_buffers {
            pad_input $arm_buffer
        }
        set step [expr {[lindex [partition_arrivals $corner] 1] - $target}]
    }
    puts "htree: each arm padded by $round $::htree_pad_cell"

    # Then each branch up to the partitions' mean
    set target [lindex [partition_arrivals $corner] 1]
    set padded 0
    foreach branch $branches {
        lassign $branch inst pin_name pad_pin offset
        set count 0
        for {set round 0} {$round < 60} {incr round} {
            set before [clock_arrival $pad_pin $corner]
            set gap [expr {$target - $before - $offset}]
            if {$count ? $gap < $step_branch / 2 : $gap <= 0} {
                break
            }
            pad_input $inst $pin_name
            incr count
            set step_branch [expr {[clock_arrival $pad_pin $corner] - $before}]
        }
        incr padded $count
        puts [format "htree: %s padded by %d, mean arrival %.3f ns" [$inst getName] $count \
            [expr {[clock_arrival $pad_pin $corner] + $offset}]]
    }
    puts "htree: $padded $::htree_pad_cell on the top's branches"
}
