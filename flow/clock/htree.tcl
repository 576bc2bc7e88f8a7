# Clock H-tree of the top, built ahead of the tree builder

set block [ord::get_db_block]

set ::htree_buffer [expr {[info exists ::env(HTREE_BUFFER)] ? $::env(HTREE_BUFFER) : "sg13g2_buf_16"}]
set ::htree_root_buffer [expr {[info exists ::env(HTREE_ROOT_BUFFER)] ? $::env(HTREE_ROOT_BUFFER) : "sg13g2_buf_8"}]

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Row whose span holds y
proc row_at {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [um [$box yMin]] && $y < [um [$box yMax]]} {
            return $row
        }
    }
    utl::error FLW 920 "no row at y = $y um"
}

# A buffer centred on x in the row that holds y, fixed so that legalisation
# moves its neighbours instead
proc place_buffer {name master_name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set row [row_at $y]
    set site_width [um [[$row getSite] getWidth]]
    set row_x [um [[$row getBBox] xMin]]
    set left [expr {$row_x + round(($x - [um [$master getWidth]] / 2 - $row_x) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation [dbu $left] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc drive {inst input_net output_net} {
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $output_net
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock port and the partitions it reaches
set partitions [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $::env(PARTITION) ? [$inst getName] : [continue]}
}]]
set clock_port {}
foreach port [get_ports -quiet *] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set reached [lmap iterm [$net getITerms] {
        expr {[[[$iterm getInst] getMaster] getName] eq $::env(PARTITION) ? $iterm : [continue]}
    }]
    if {[llength $reached] == [llength $partitions]} {
        set clock_port $bterm
        set partition_pins $reached
        break
    }
}
if {$clock_port eq {}} {
    utl::error FLW 921 "no port reaches the clock pins of all [llength $partitions] partitions"
}
set port_net [$clock_port getNet]
foreach bpin [$clock_port getBPins] {
    set box [$bpin getBBox]
    set port_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set port_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Die centre, and the taps' rows just outside each partition's keep-out
set die [$block getDieArea]
set centre_x [expr {[um [$die xMax]] / 2}]
set centre_y [expr {[um [$die yMax]] / 2}]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set keepout [expr {[info exists ::env(PARTITION_KEEPOUT)] ? $::env(PARTITION_KEEPOUT) : 0}]
set tap_gap [expr {$keepout + 2 * $row_height}]

# Trunk: buffers at the port, halfway and at the centre, all on the
# vertical centre line, so that the trunk runs straight north on TopMetal1
set trunk_net_0 [clock_net clk_htree_trunk_0]
set trunk_net_1 [clock_net clk_htree_trunk_1]
set centre_net [clock_net clk_htree_centre]
set root [place_buffer htree_root $::htree_buffer $centre_x [expr {$port_y + 2 * $row_height}]]
set halfway [place_buffer htree_trunk $::htree_buffer $centre_x [expr {$centre_y / 2}]]
set centre [place_buffer htree_centre $::htree_buffer $centre_x [expr {$centre_y - $row_height / 2}]]
drive $root $port_net $trunk_net_0
drive $halfway $trunk_net_0 $trunk_net_1
drive $centre $trunk_net_1 $centre_net
set ::htree_trunk_nets [list $trunk_net_0 $trunk_net_1]

# Arms east and west on Metal5: one buffer at each arm's end, level with the
# partitions' clock pins, and a tap buffer beside each pin. The pins are
# mirror images about the centre, so the arms are too.
set ::htree_arm_nets {}
set ::htree_taps {}
set ::htree_arm_buffers {}
foreach side {west east} {
    set pins [lmap iterm $partition_pins {
        lassign [pin_centre $iterm] x y
        expr {($x < $centre_x) == ($side eq "west") ? $iterm : [continue]}
    }]
    set arm_x [expr {[tcl::mathop::+ {*}[lmap iterm $pins {lindex [pin_centre $iterm] 0}]] / [llength $pins]}]
    set arm_net [clock_net clk_htree_$side]
    set arm [place_buffer htree_$side $::htree_buffer $arm_x [expr {$centre_y - $row_height / 2}]]
    drive $arm $centre_net $arm_net
    lappend ::htree_arm_nets $arm_net
    lappend ::htree_arm_buffers $arm
    foreach iterm $pins {
        set partition [[$iterm getInst] getName]
        lassign [pin_centre $iterm] pin_x pin_y
        set tap_y [expr {$pin_y < $centre_y ? $pin_y + $tap_gap : $pin_y - $tap_gap}]
        set tap_net [clock_net clk_htree_tap_$partition]
        set tap [place_buffer htree_tap_$partition $::htree_buffer $pin_x $tap_y]
        $iterm disconnect
        drive $tap $arm_net $tap_net
        $iterm connect $tap_net
        lappend ::htree_taps $partition $tap $iterm
    }
}

# Mirror check of the taps
foreach {partition tap iterm} $::htree_taps {
    lassign [$tap getLocation] x y
    set width [[$tap getMaster] getWidth]
    set mirror_x [expr {[$die xMax] - $x - $width}]
    set found 0
    foreach {other other_tap other_iterm} $::htree_taps {
        if {[lindex [$other_tap getLocation] 0] == $mirror_x} {
            set found 1
        }
    }
    if {!$found} {
        utl::warn FLW 922 "tap of $partition has no mirror image at x = [um $mirror_x] um"
    }
}

# Group roots of the top's own registers: one for each arm of the spine,
# at the centroid of its registers on the arm's centre line, all fed from
# the centre. The clock gates and the mux hang from a root of their own at
# the centre, so that their deeper trees start a level earlier than the
# plain registers' trees.
set groups {west {} east {} south {} north {} gates {}}
set ::htree_gates {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[string match htree_* [$inst getName]]} {
        continue
    }
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} {
        dict lappend groups gates $iterm
        lappend ::htree_gates $inst [[$iterm getMTerm] getName]
        continue
    }
    lassign [$inst getLocation] x y
    set dx [expr {[um $x] - $centre_x}]
    set dy [expr {[um $y] - $centre_y}]
    if {abs($dx) >= abs($dy)} {
        set arm [expr {$dx < 0 ? "west" : "east"}]
    } else {
        set arm [expr {$dy < 0 ? "south" : "north"}]
    }
    dict lappend groups $arm $iterm
}
set ::htree_group_nets {}
set ::htree_group_roots {}
set buffer_width [um [[[ord::get_db] findMaster $::htree_buffer] getWidth]]
dict for {arm iterms} $groups {
    if {![llength $iterms]} {
        continue
    }
    set xs [lmap iterm $iterms {lindex [pin_centre $iterm] 0}]
    set ys [lmap iterm $iterms {lindex [pin_centre $iterm] 1}]
    set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    switch $arm {
        west - east {
            set mean_y [expr {$centre_y - 3 * $row_height / 2}]
        }
        south - north {
            set mean_x [expr {$centre_x + $buffer_width}]
        }
        gates {
            set mean_x [expr {$centre_x - $buffer_width}]
            set mean_y [expr {$centre_y + $row_height / 2}]
        }
    }
    set group_net [clock_net clk_group_$arm]
    set group_root [place_buffer htree_group_$arm $::htree_root_buffer $mean_x $mean_y]
    $group_root setPlacementStatus PLACED
    drive $group_root $centre_net $group_net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $group_net
    }
    lappend ::htree_group_nets $group_net
    lappend ::htree_group_roots $arm $group_root
    puts [format "htree: group %s, %d clock pins, root at (%.1f, %.1f) um" $arm [llength $iterms] $mean_x $mean_y]
}

# Nets behind the top's clock gates and the APB clock mux get trees of
# their own, so the builder is told of each one. A net is a clock net here
# when it reaches the clock pin of a register or a clock gate.
proc reaches_clock_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            return 1
        }
    }
    return 0
}
set tree_nets [lmap net $::htree_group_nets {$net getName}]
set pending $::htree_group_nets
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            set below [$output getNet]
            if {![$output isOutputSignal] || $below eq "NULL"} {
                continue
            }
            if {[reaches_clock_pin $below] && [$below getName] ni $tree_nets} {
                lappend tree_nets [$below getName]
                lappend pending $below
            }
        }
    }
}

# The wire from the centre to the arms' ends lies in the partitions' clock
# path alone. Its delay is the same at both corners, where a cell's is more
# than twice as long at the slow one, so a top balanced with cells at one
# corner misses the partitions at the other. The arms run at four times
# Metal5's width: the two corners' offsets then came 0.076 ns apart on the
# routed layout instead of 0.10 ns.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
create_ndr -name htree_arm -width [list Metal5 [expr {4.0 * [$metal5 getWidth] / $micron}]] \
    -spacing [list Metal5 [expr {2.0 * [$metal5 getSpacing] / $micron}]]
foreach net [concat [list $centre_net] $::htree_arm_nets] {
    assign_ndr -ndr htree_arm -net [$net getName]
}

# Trunk and arms are left alone by repairs.
foreach inst [$block getInsts] {
    if {[string match htree_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [concat $::htree_trunk_nets [list $centre_net] $::htree_arm_nets] {
    $net setDoNotTouch 1
}
foreach {partition tap iterm} $::htree_taps {
    [$iterm getNet] setDoNotTouch 1
}

# The router's own layer settings for the trunk and arms, where the tool
# layer provides them; the estimates before routing read them too.
if {[info exists ::env(TRUNK_LAYERS_TCL)]} {
    source $::env(TRUNK_LAYERS_TCL)
}

# Estimates that price each net on the layers it will take, so that the
# balance below reads the trunk and arms as extraction will
if {[info exists ::env(ESTIMATE_TCL)]} {
    source $::env(ESTIMATE_TCL)
}

puts "htree: [llength $partitions] taps, [dict size $::htree_group_roots] group roots, [llength $tree_nets] nets for the tree builder"
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets] \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -apply_ndr none]
if {[info exists ::env(CTS_TOOL_ARGS)]} {
    lappend ::env(CTS_ARGS) {*}$::env(CTS_TOOL_ARGS)
}
