# Holds the placed partition and its flow settings to the floorplan and scan targets
set failures 0
proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
}
proc pass {text} {
    puts "ok: $text"
}

# Flow settings
set settings {}
set config [open $::env(CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $config
proc setting {name} {
    if {![dict exists $::settings $name]} {
        fail "setting $name is missing"
        return 0
    }
    dict get $::settings $name
}
set target [setting CORE_TARGET_UTILIZATION]
set keepout [setting SRAM_KEEPOUT]
set product_channel [setting PRODUCT_CHANNEL]
set span [setting PIN_CORNER_SPAN]
set chains [setting SCAN_CHAINS]

set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
if {[setting MAX_ROUTING_LAYER] ne "Metal5"} {
    fail "signal routing ends at [setting MAX_ROUTING_LAYER], not Metal5"
} elseif {[lsearch $layers [setting MIN_ROUTING_LAYER]] < 0} {
    fail "signal routing starts at [setting MIN_ROUTING_LAYER], outside Metal1 to Metal5"
} else {
    pass "signal routing [setting MIN_ROUTING_LAYER] to Metal5"
}

foreach lef $::env(LEFS) {
    read_lef $lef
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}
proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
proc near {a b tolerance} {
    expr {abs($a - $b) <= $tolerance}
}

read_def $::env(DEF_IN)
set block [ord::get_db_block]
set db [ord::get_db]
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top

# Utilization at the floorplan, scan flops included
set area 0.0
set floorplan [open $::env(FLOORPLAN_DEF_IN)]
set inside 0
foreach line [split [read $floorplan] \n] {
    if {[string match "COMPONENTS *" $line]} {
        set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        set inside 0
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
close $floorplan
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set utilization [expr {$area / ($core_width * $core_height)}]
if {abs($utilization - $target) > 0.02} {
    fail [format "utilization at the floorplan %.3f, target %.2f" $utilization $target]
} else {
    pass [format "utilization at the floorplan %.3f" $utilization]
}
if {abs($core_width - $core_height) > 0.01 * $core_width} {
    fail [format "core %.1f x %.1f um is not square" $core_width $core_height]
} else {
    pass [format "core %.1f x %.1f um" $core_width $core_height]
}

# SRAM positions and orientations
set sums {}
set history {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match *u_sum* [$inst getName]]} {
        lappend sums $inst
    } elseif {[string match *u_history* [$inst getName]]} {
        lappend history $inst
    }
}
set sums [lmap name [lsort -dictionary [lmap inst $sums {$inst getName}]] {$block findInst $name}]
if {[llength $sums] != 4 || [llength $history] != 1} {
    fail "expected four sum SRAMs and one history SRAM, found [llength $sums] and [llength $history]"
} else {
    set before $failures
    set grid 0.5
    lassign [lmap inst $sums {box_um [$inst getBBox]}] s0 s1 s2 s3
    set wanted {MX MX R0 R0}
    foreach inst $sums orientation $wanted label {S0 S1 S2 S3} {
        if {[$inst getOrient] ne $orientation} {
            fail "$label ([$inst getName]) is [$inst getOrient], not $orientation"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail "$label is [$inst getPlacementStatus], not fixed"
        }
    }
    if {![near [lindex $s0 1] $core_bottom $grid] || ![near [lindex $s1 1] $core_bottom $grid]} {
        fail "S0 and S1 are not on the south edge of the core"
    }
    if {![near [lindex $s0 0] $core_left $grid] || ![near [lindex $s2 0] $core_left $grid]} {
        fail "S0 and S2 are not on the west edge of the core"
    }
    if {![near [lindex $s2 1] [lindex $s3 1] $grid]} {
        fail "S2 and S3 are not in one row"
    }
    if {![near [lindex $s1 2] $core_right 1.0] || ![near [lindex $s3 2] $core_right 1.0]} {
        fail "S1 and S3 are not on the east edge of the core"
    }
    if {[lindex $s1 2] > $core_right + 0.001 || [lindex $s3 2] > $core_right + 0.001} {
        fail "S1 or S3 reaches past the core's east edge"
    }
    if {![near [lindex $s0 0] [lindex $s2 0] $grid] || ![near [lindex $s1 0] [lindex $s3 0] $grid]} {
        fail "the sum SRAMs are not in two columns"
    }

    # Spaces beside the SRAM rows. One of 40 um or more must hold logic:
    # here that means cells on at least 5% of the row area outside the
    # keep-outs, whatever else it carries.
    set spaces [list \
        "corridor between S2 and S3" [lindex $s2 2] [lindex $s2 1] [lindex $s3 0] [lindex $s2 3] \
        "pocket between S0 and S1" [lindex $s0 2] [lindex $s0 1] [lindex $s1 0] [lindex $s0 3]]
    foreach {label left bottom right top} $spaces {
        set width [expr {$right - $left}]
        set inner_left [expr {$left + $keepout}]
        set inner_right [expr {$right < $core_right - 0.5 ? $right - $keepout : $right}]
        set rows_area [expr {max(0.0, $inner_right - $inner_left) * ($top - $bottom)}]
        set used 0.0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
                continue
            }
            lassign [box_um [$inst getBBox]] cell_left cell_bottom cell_right cell_top
            if {$cell_left >= $left && $cell_right <= $right && $cell_bottom >= $bottom && $cell_top <= $top} {
                set used [expr {$used + ($cell_right - $cell_left) * ($cell_top - $cell_bottom)}]
            }
        }
        set share [expr {$rows_area > 0 ? $used / $rows_area : 0.0}]
        if {$width >= 40.0 && $share < 0.05} {
            fail [format "%s is %.1f um wide with %.1f%% of its rows used, a plain channel of 40 um or more" $label $width [expr {100 * $share}]]
        } else {
            pass [format "%s %.1f um wide, %.1f%% of its rows used" $label $width [expr {100 * $share}]]
        }
    }
    set middle [expr {[lindex $s2 1] - [lindex $s0 3]}]
    if {abs($middle - $product_channel) > 0.1 * $product_channel} {
        fail [format "product channel %.1f um, wanted about %s" $middle $product_channel]
    } else {
        pass [format "product channel %.1f um" $middle]
    }
    set history [lindex $history 0]
    lassign [box_um [$history getBBox]] history_left history_bottom history_right history_top
    if {[$history getOrient] ne "R0" || ![near $history_left $core_left $grid] || ![near $history_top $core_top $grid]} {
        fail "history SRAM is not in R0 at the north-west corner of the core"
    }
    if {$failures == $before} {
        pass "SRAM positions and orientations"
    }
}

# Keep-outs around the SRAMs
set intruders 0
set macros [concat $sums [list $history]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [box_um [$inst getBBox]] left bottom right top
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] macro_left macro_bottom macro_right macro_top
        if {$right > $macro_left - $keepout + 0.01 && $left < $macro_right + $keepout - 0.01 &&
            $top > $macro_bottom - $keepout + 0.01 && $bottom < $macro_top + $keepout - 0.01} {
            incr intruders
            if {$intruders <= 5} {
                fail "[$inst getName] lies within $keepout um of [$macro getName]"
            }
        }
    }
}
if {$intruders == 0} {
    pass "no cell within $keepout um of an SRAM"
} elseif {$intruders > 5} {
    fail "$intruders cells in all lie in SRAM keep-outs"
}

# Read-data registers beside the SRAM pins
# Each A_DOUT drives one register, through a buffer at most, which must sit
# within the keep-out and three rows of its pin, measured from the pin to the
# register's nearest edge.
proc read_registers {net depth} {
    set found {}
    foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
            continue
        }
        set inst [$sink getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            lappend found $inst
        } elseif {$depth > 0 && [regexp {^sg13g2_(buf|dlygate)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[read_registers [$output getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}
set reach [expr {$keepout + 3 * 3.78 + 0.5}]
set far 0
set captured 0
set pins 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[llength [[$iterm getNet] getITerms]] < 2} {
            continue
        }
        incr pins
        lassign [box_um [$iterm getBBox]] pin_left pin_bottom pin_right pin_top
        foreach inst [read_registers [$iterm getNet] 2] {
            incr captured
            lassign [box_um [$inst getBBox]] left bottom right top
            set dx [expr {max(0.0, max($left - $pin_right, $pin_left - $right))}]
            set dy [expr {max(0.0, max($bottom - $pin_top, $pin_bottom - $top))}]
            if {$dx > $reach || $dy > $reach} {
                incr far
                if {$far <= 5} {
                    fail [format "[$inst getName] lies %.1f um from [$macro getName]/[[$iterm getMTerm] getName]" [expr {max($dx, $dy)}]]
                }
            }
        }
    }
}
if {$captured != $pins} {
    fail "$captured read-data registers found for $pins connected SRAM outputs"
} elseif {$far == 0} {
    pass [format "%d read-data registers within %.1f um of their SRAM pins" $captured $reach]
} elseif {$far > 5} {
    fail "$far read-data registers in all lie away from their SRAM pins"
}

# Pin sides
proc pin_place {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            return [list $x $y [[$box getTechLayer] getName]]
        }
    }
    return {}
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set place [pin_place $bterm]
    if {![llength $place]} {
        fail "pin $name is not placed"
        incr misplaced
        continue
    }
    lassign $place x y layer
    if {[lsearch $layers $layer] < 0} {
        fail "pin $name is on $layer"
        incr misplaced
    }
    set on_north [expr {abs($y - $die_top) < 2.0 && $x >= $die_right - $span - 1.0}]
    set on_east [expr {abs($x - $die_right) < 2.0 && $y >= $die_top - $span - 1.0}]
    if {$name eq "clk"} {
        set middle [expr {($die_left + $die_right) / 2}]
        if {abs($y - $die_top) >= 2.0 || $x < $history_right || abs($x - $middle) > 0.05 * ($die_right - $die_left)} {
            fail [format "clock pin at (%.1f, %.1f), not mid north edge east of the history SRAM" $x $y]
            incr misplaced
        }
    } elseif {[string match rd_* $name]} {
        if {!$on_east} {
            fail [format "readout pin $name at (%.1f, %.1f), not at the north end of the east edge" $x $y]
            incr misplaced
        }
    } elseif {!$on_north} {
        fail [format "pin $name at (%.1f, %.1f), not at the east end of the north edge" $x $y]
        incr misplaced
    }
}
if {$misplaced == 0} {
    pass "pins at the north-east corner, clock mid north edge"
}

# Supply pins on TopMetal1
set supply_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                fail "supply pin [$bterm getName] has a shape on [[$box getTechLayer] getName]"
            }
            incr supply_pins
        }
    }
}
if {$supply_pins == 0} {
    fail "no supply pins"
} else {
    pass "$supply_pins supply pin shapes on TopMetal1"
}

# Scan chains, traced back from each scan output through buffers
proc is_flop {inst} {
    string match sg13g2_sdf* [[$inst getMaster] getName]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}
proc source_of {net} {
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq {}} {
            return {}
        }
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            return [list flop $inst]
        }
        set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] != 1} {
            return [list cell $inst]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

set flops [lmap inst [$block getInsts] {expr {[is_flop $inst] ? $inst : [continue]}}]
set avoid_end [expr {[info exists ::env(SCAN_CHAIN_END_AVOID)] ? $::env(SCAN_CHAIN_END_AVOID) : {}}]
set lengths {}
set seen 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$output eq "NULL"} {
        fail "no port scan_out\[$chain\]"
        continue
    }
    set found [source_of [$output getNet]]
    set length 0
    set ends_on {}
    while {[lindex $found 0] eq "flop"} {
        set inst [lindex $found 1]
        if {$length == 0} {
            set ends_on [$inst getName]
        }
        incr length
        set found [source_of [[$inst findITerm SCD] getNet]]
        if {$length > [llength $flops]} {
            break
        }
    }
    if {$found ne [list port "scan_in\[$chain\]"]} {
        fail "chain $chain does not start at scan_in\[$chain\] (traced to $found after $length flops)"
    }
    foreach pattern $avoid_end {
        if {[string match $pattern [string map {\\ ""} $ends_on]]} {
            fail "chain $chain ends on synchronizer stage $ends_on"
        }
    }
    lappend lengths $length
    incr seen $length
}
if {[llength $lengths] == $chains} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$seen != [llength $flops]} {
        fail "chains hold $seen of [llength $flops] scan flops"
    } elseif {$longest - $shortest > 1 + $longest / 100} {
        fail "chain lengths $lengths are not balanced"
    } else {
        pass "$chains chains of $lengths flops, every scan flop in one"
    }
}

# Shift enable through a buffer tree
set enable [[$block findBTerm scan_en] getNet]
set direct 0
foreach iterm [$enable getITerms] {
    if {[$iterm isInputSignal]} {
        incr direct
    }
}
if {$direct > 8} {
    fail "scan_en drives $direct pins straight from the port"
} else {
    pass "scan_en buffered, $direct loads on the port's net"
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all targets met"
