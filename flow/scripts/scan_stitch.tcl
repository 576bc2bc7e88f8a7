# Scan chains stitched by location after the first global placement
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
# inverters and clock gates
proc clock_source {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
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
            set net [$clock_pin getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return [$driver getName]
        }
    }
    return {}
}

# Flops grouped by clock source, so that a shift crosses between the core
# and the APB domain in one place only, then in serpentine order over
# stripes four rows tall
set stripe [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set flops {}
set domains {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source $inst]
    dict incr domains $source
    lassign [$inst getLocation] x y
    set row [expr {int($y / $stripe)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $source $row $key $inst]
}
set rank {}
foreach {source size} [lsort -stride 2 -index 1 -integer -decreasing $domains] {
    dict set rank $source [dict size $rank]
    puts "scan domain $source: $size flops"
}
set flops [lmap entry $flops {lreplace $entry 0 0 [dict get $rank [lindex $entry 0]]}]
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains} {
    utl::error FLW 911 "only $count scan flops for $chains chains"
}

# Equal shares, one chain a share
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set members [lmap entry [lrange $flops $start [expr {$end - 1}]] {lindex $entry 3}]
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
    foreach inst $members {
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
