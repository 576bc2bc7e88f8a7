# Scan chains stitched by clock gate and location after the first global placement
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set avoid_end [expr {[info exists ::env(SCAN_CHAIN_END_AVOID)] ? $::env(SCAN_CHAIN_END_AVOID) : {}}]

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc chain_end_allowed {inst avoid_end} {
    foreach pattern $avoid_end {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            return 0
        }
    }
    set net [[$inst findITerm Q] getNet]
    expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}
}

# The port or clock mux that a flop's clock comes from, through buffers,
# inverters and clock gates, and the clock gate nearest the flop
proc clock_origin {inst} {
    set gate ungated
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gate]
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            break
        }
        set clock_pin [$driver findITerm CLK]
        set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {$clock_pin ne "NULL"} {
            if {$gate eq "ungated"} {
                set gate [$driver getName]
            }
            set net [$clock_pin getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return [list [$driver getName] $gate]
        }
    }
    return [list {} $gate]
}

# Stripe and position along it, in serpentine order
proc serpentine {x y stripe} {
    set row [expr {int($y / $stripe)}]
    list $row [expr {$row % 2 ? -int($x) : int($x)}]
}

# Flops grouped by clock source, so that a shift crosses between the core
# and the APB domain in one place only, and within a source by the clock gate
# that drives them. A hop between two gated branches picks up their skew and
# then needs hold cells, so each group stays together in a chain.
set groups {}
set domains {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set group [clock_origin $inst]
    dict incr domains [lindex $group 0]
    dict lappend groups $group [list {*}[$inst getLocation] $inst]
}
set rank {}
foreach {source size} [lsort -stride 2 -index 1 -integer -decreasing $domains] {
    dict set rank $source [dict size $rank]
    puts "scan domain $source: $size flops"
}

# Groups in serpentine order of their centroids, over stripes four rows tall
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set order {}
dict for {group members} $groups {
    set center_x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
    set center_y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    lappend order [list [dict get $rank [lindex $group 0]] {*}[serpentine $center_x $center_y [expr {4 * $row_height}]] $group]
}
set order [lsort -integer -index 2 $order]
set order [lsort -integer -index 1 $order]
set order [lsort -integer -index 0 $order]
puts "scan groups: [llength $order] by clock source and clock gate"

# Flops in serpentine order within their group. A group's flops lie among
# those of other groups, so its stripes are widened to sqrt(2 A / N) of its
# bounding box, at least four rows. With four-row stripes the sparse readout
# groups took 1.6 times the chain wire.
set flops {}
set group_of {}
foreach entry $order {
    set group [lindex $entry 3]
    set members [dict get $groups $group]
    set xs [lmap member $members {lindex $member 0}]
    set ys [lmap member $members {lindex $member 1}]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set stripe [expr {$row_height * max(4, round(sqrt(2.0 * $area / [llength $members]) / $row_height))}]
    set keyed [lmap member $members {list {*}[serpentine {*}[lrange $member 0 1] $stripe] [lindex $member 2]}]
    set keyed [lsort -integer -index 1 $keyed]
    foreach member [lsort -integer -index 0 $keyed] {
        set inst [lindex $member 2]
        lappend flops $inst
        dict set group_of $inst $group
    }
}
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 911 "only $count scan flops for $chains chains"
}

# Equal shares, one chain a share
set start 0
set hops 0
set crossings 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set members [lrange $flops $start [expr {$end - 1}]]
    set start $end

    # A chain may not end on a synchronizer's first stage, nor on a flop that
    # already drives a port, since the scan output would then share its net.
    set pick [expr {[llength $members] - 1}]
    while {$pick > 0 && ![chain_end_allowed [lindex $members $pick] $avoid_end]} {
        incr pick -1
    }
    set members [concat [lreplace $members $pick $pick] [list [lindex $members $pick]]]

    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $input connect $previous
    }
    set group {}
    foreach inst $members {
        if {$group ne {}} {
            incr hops
            if {$group ne [dict get $group_of $inst]} {
                incr crossings
            }
        }
        set group [dict get $group_of $inst]
        set data [$inst findITerm SCD]
        if {[$data getNet] ne "NULL"} {
            $data disconnect
        }
        $data connect $previous
        set previous [net_of [$inst findITerm Q] "[$inst getName]_scan_q"]
    }

    # The RTL ties the scan output low: drop the tie and drive the port from the chain.
    set tied [$output getNet]
    $output disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0} {
            foreach iterm [$tied getITerms] {
                set driver [$iterm getInst]
                $iterm disconnect
                if {[string match *tie* [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                }
            }
            odb::dbNet_destroy $tied
        }
    }
    $output connect $previous
    puts "scan chain $chain: [llength $members] flops, ends at [[lindex $members end] getName]"
}
puts "scan chain hops across clock-gate groups: $crossings of $hops"
