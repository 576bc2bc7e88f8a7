# New flops into the top's scan chains, each ahead of the nearest chain flop
# of its own clock gate whose scan input is no frozen net, with the chains
# kept within one flop of even

# The flop or port that drives a scan input, through buffers
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {}
        }
        if {[$driver findITerm SCD] ne "NULL"} {
            return [list flop $driver]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return {}
        }
        set net [$input getNet]
    }
    return {}
}

# Chains of the top's own ports, as lists of flops from scan_in to scan_out
proc top_chains {count} {
    set block [ord::get_db_block]
    set next [dict create]
    foreach inst [$block getInsts] {
        set scan_data [$inst findITerm SCD]
        if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL"} {
            continue
        }
        set source [scan_source $scan_data]
        dict set next $source $inst
    }
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set flops {}
        set key [list port "scan_in\[$chain\]"]
        while {[dict exists $next $key]} {
            set flop [dict get $next $key]
            lappend flops $flop
            set key [list flop $flop]
        }
        lappend chains $flops
    }
    return $chains
}

proc scan_append {new_flops} {
    set block [ord::get_db_block]
    set count $::env(SCAN_CHAINS)
    set chains [top_chains $count]

    # Scan enable from its port, spread over its buffer tree later
    set enable_root [[$block findBTerm scan_en] getNet]
    foreach flop $new_flops {
        [$flop findITerm SCE] connect $enable_root
    }

    # Chain of each flop and the flops of each clock group
    set total [llength $new_flops]
    set lengths {}
    set members [dict create]
    set chain_of [dict create]
    set index 0
    foreach flops $chains {
        lappend lengths [llength $flops]
        incr total [llength $flops]
        foreach flop $flops {
            dict set chain_of $flop $index
            dict lappend members [lindex [clock_group $flop] 1] $flop
        }
        incr index
    }
    puts "eco: top chains before [join $lengths { }]"
    set cap [expr {($total + $count - 1) / $count}]

    set hops 0
    foreach flop $new_flops {
        set here [inst_center $flop]
        set group [lindex [clock_group $flop] 1]
        set candidates [expr {[dict exists $members $group] ? [dict get $members $group] : {}}]
        set best {}
        foreach pass {own any} {
            set best_distance 1e12
            foreach other $candidates {
                if {[lindex $lengths [dict get $chain_of $other]] >= $cap
                    || [dict exists $::frozen_nets [[$other findITerm SCD] getNet]]} {
                    continue
                }
                set gap [distance $here [inst_center $other]]
                if {$gap < $best_distance} {
                    set best $other
                    set best_distance $gap
                }
            }
            if {$best ne {}} {
                break
            }
            set candidates [dict keys $chain_of]
            incr hops
        }
        if {$best eq {}} {
            error "eco: no chain has room for [$flop getName]"
        }

        # Ahead of the chosen flop: it takes the chosen flop's scan input
        set target [$best findITerm SCD]
        set incoming [$target getNet]
        $target disconnect
        [$flop findITerm SCD] connect $incoming
        set out [[$flop findITerm Q] getNet]
        $target connect $out

        set chain [dict get $chain_of $best]
        dict set chain_of $flop $chain
        dict lappend members $group $flop
        lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    }
    puts "eco: top chains after [join $lengths { }], $hops new flops on a chain flop of another clock group"
}
