# Clock pins of new flops on existing leaves, with no new gate or tree level

# The clock gate nearest a flop, or "ungated", and the port its clock comes from
proc clock_group {inst} {
    set gate ungated
    set net [[$inst findITerm CLK] getNet]
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $gate]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL"} {
            if {$gate eq "ungated"} {
                set gate [$driver getName]
            }
            set net [$clock_pin getNet]
        } elseif {[$driver findITerm A] ne "NULL" && [llength [$driver getITerms]] <= 4} {
            set net [[$driver findITerm A] getNet]
        } else {
            return [list [$driver getName] $gate]
        }
    }
    return [list {} $gate]
}

# Buffers and inverters of the trees
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc repeater_output {inst} {
    set out [$inst findITerm X]
    if {$out eq "NULL"} {
        set out [$inst findITerm Y]
    }
    return $out
}

# Leaf nets of each group: nets that clock flops, with their leaf buffer
proc clock_leaves {} {
    set leaves [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set flop {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm D] ne "NULL"} {
                set flop [$iterm getInst]
                break
            }
        }
        if {$flop eq {}} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_repeater $driver]} {
            continue
        }
        lassign [clock_group $flop] origin gate
        dict lappend leaves "$origin $gate" $net
    }
    return $leaves
}

# A new net beside the given one: a copy of its driver on the same parent,
# placed on top of it for the legalizer to move aside, so that the new
# flops gather round the existing tree and arrive with their neighbours. The
# copy is one drive strength up, since its flops lie further apart than the
# existing leaf's.
proc copy_level {net here} {
    set block [ord::get_db_block]
    set source [driver_of $net]
    set parent [room_on [[$source findITerm A] getNet] $here]
    set index [llength $::clock_copies]
    set master [[$source getMaster] getName]
    set stronger [dict create sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16 \
        sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16]
    if {[dict exists $stronger $master]} {
        set master [dict get $stronger $master]
    }
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_clkbuf_$index]
    set out [odb::dbNet_create $block eco_clknet_$index]
    $out setSigType CLOCK
    [$copy findITerm A] connect $parent
    [repeater_output $copy] connect $out
    if {$::copy_at_flops} {
        place_at $copy {*}$here
    } else {
        place_at $copy {*}[inst_center $source]
    }
    lappend ::clock_copies $copy
    return $out
}

proc sibling_with_room {net} {
    set source [driver_of $net]
    set parent [[$source findITerm A] getNet]
    foreach sibling [$parent getITerms] {
        set inst [$sibling getInst]
        if {[$sibling isInputSignal] && [is_repeater $inst]
            && ([[$inst getMaster] getName] eq [[$source getMaster] getName] || [string match eco_clkbuf_* [$inst getName]])} {
            set out [[repeater_output $inst] getNet]
            if {[fanout $out] < 8 && ![$out isDoNotTouch]} {
                return $out
            }
        }
    }
    return {}
}

proc has_room {net} {
    if {[$net isDoNotTouch]} {
        return 0
    }
    if {[fanout $net] < 8} {
        return 1
    }
    set source [driver_of $net]
    if {$source eq "NULL" || ![is_repeater $source]} {
        return 0
    }
    if {[sibling_with_room $net] ne {}} {
        return 1
    }
    has_room [[$source findITerm A] getNet]
}

# The H-tree and the balance pads are held as they are.
proc room_on {net here} {
    if {[$net isDoNotTouch]} {
        error "eco: clock net [$net getName] is held"
    }
    if {[fanout $net] < 8} {
        return $net
    }
    set sibling [sibling_with_room $net]
    if {$sibling ne {}} {
        return $sibling
    }
    if {![is_repeater [driver_of $net]]} {
        error "eco: clock net [$net getName] is full and its driver is no buffer"
    }
    return [copy_level $net $here]
}

set ::clock_reach 150000
set ::copy_at_flops 0

# Once the flops are placed, their clocks are hooked up afresh: the copies
# go, and each flop takes the nearest leaf with room close by, or a new copy
# placed among its flops
proc rehook_clocks {clock_pins copies reach} {
    foreach {iterm reference} $clock_pins {
        $iterm disconnect
    }
    foreach copy $copies {
        set net [[repeater_output $copy] getNet]
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $net
    }
    set ::clock_reach $reach
    set ::copy_at_flops 1
    return [hook_clocks $clock_pins]
}

proc hook_clocks {clock_pins} {
    set block [ord::get_db_block]
    set leaves [clock_leaves]
    set ::clock_copies {}
    set on_leaf 0
    foreach {iterm reference} $clock_pins {
        lassign [split_reference $reference] kind name
        if {$kind eq "gclk"} {
            set key "clk $name"
        } elseif {$kind eq "port"} {
            set key "$name ungated"
        } else {
            error "eco: clock $reference of [[$iterm getInst] getName] is not handled"
        }
        if {![dict exists $leaves $key]} {
            error "eco: no leaf of clock group $key"
        }
        set here [inst_center [$iterm getInst]]

        # Nearest leaf with room within reach
        set best {}
        set best_distance $::clock_reach
        foreach net [dict get $leaves $key] {
            if {[fanout $net] >= 8} {
                continue
            }
            set gap [distance $here [net_place $net]]
            if {$gap < $best_distance} {
                set best $net
                set best_distance $gap
            }
        }

        # Else a copy of the nearest leaf buffer, on a copy of its parent
        # where the parent net is full, so that the depth stays the same
        if {$best eq {}} {
            set nearest {}
            set nearest_distance 1e12
            foreach net [dict get $leaves $key] {
                set gap [distance $here [net_place $net]]
                set parent [[[driver_of $net] findITerm A] getNet]
                if {$gap < $nearest_distance && ![string match eco_* [$net getName]] && [has_room $parent]} {
                    set nearest $net
                    set nearest_distance $gap
                }
            }
            if {$nearest eq {}} {
                error "eco: no leaf of clock group $key can take a copy"
            }
            set best [sibling_with_room $nearest]
            if {$best eq {}} {
                set best [copy_level $nearest $here]
                dict lappend leaves $key $best
            }
        } else {
            incr on_leaf
        }
        $iterm connect $best
    }

    if {$::copy_at_flops} {
        foreach copy [lreverse $::clock_copies] {
            set points {}
            foreach sink [[[repeater_output $copy] getNet] getITerms] {
                if {[$sink isInputSignal]} {
                    lappend points [inst_center [$sink getInst]]
                }
            }
            place_at $copy {*}[mean_point $points]
        }
    }
    puts "eco: [expr {[llength $clock_pins] / 2}] clock pins, $on_leaf on existing leaves, the rest on [llength $::clock_copies] copied clock buffers"
    foreach copy $::clock_copies {
        puts "eco: clock buffer [$copy getName] [[$copy getMaster] getName] copies a level under [[[$copy findITerm A] getNet] getName]"
    }
    return $::clock_copies
}
