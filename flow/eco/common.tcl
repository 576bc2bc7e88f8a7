# Database helpers shared by the ECO stages

proc alive {object} {
    expr {![catch {$object getName}]}
}

proc must {object what} {
    if {$object eq "NULL" || $object eq ""} {
        error "eco: $what is not in the database"
    }
    return $object
}

# kind:name, with the names of pins and ports unescaped
proc split_reference {reference} {
    if {[regexp {^const([01])$} $reference -> level]} {
        return [list const $level]
    }
    set colon [string first : $reference]
    set kind [string range $reference 0 [expr {$colon - 1}]]
    set name [string range $reference [expr {$colon + 1}] end]
    if {$kind eq "port"} {
        set name [string map {\\\[ \[ \\\] \]} $name]
    }
    if {$kind eq "pin"} {
        set slash [string last / $name]
        set pin [string map {\\\[ \[ \\\] \]} [string range $name [expr {$slash + 1}] end]]
        set name "[string range $name 0 [expr {$slash - 1}]]/$pin"
    }
    return [list $kind $name]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins "PIN/[$bterm getName]"
    }
    return [lsort $pins]
}

proc fanout {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_sequential {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set count [llength $points]
    list [expr {$x / $count}] [expr {$y / $count}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc is_inverter {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

# Nets that carry the same value as the root through plain buffers and
# pairs of inverters
proc equivalents {root} {
    set found [list $root]
    set queue [list [list $root 0]]
    set seen [dict create $root 0]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_buffer $inst]} {
                set out [[$inst findITerm X] getNet]
                set parity $inverted
            } elseif {[is_inverter $inst]} {
                set out [[$inst findITerm Y] getNet]
                set parity [expr {!$inverted}]
            } else {
                continue
            }
            if {$out eq "NULL" || [$out getSigType] eq "CLOCK" || [dict exists $seen $out]} {
                continue
            }
            dict set seen $out $parity
            lappend queue [list $out $parity]
            if {!$parity} {
                lappend found $out
            }
        }
    }
    return $found
}

proc root_of {net} {
    for {set step 0} {$step < 64} {incr step} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return $net
        }
        if {[is_buffer $driver]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {[is_inverter $driver]} {
            set before [driver_of [[$driver findITerm A] getNet]]
            if {$before ne "NULL" && [is_inverter $before]} {
                set net [[$before findITerm A] getNet]
                continue
            }
        }
        return $net
    }
    return $net
}

proc net_place {net} {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        return [inst_center $driver]
    }
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# New sinks on existing nets: each goes to the nearest net of its value
# behind plain buffers that has room under the fanout limit of eight, and
# has taken fewer new sinks than the limit per net, since each adds load to
# paths that the net already carries. The rest go in groups of up to seven
# behind a new buffer, which takes one place on such a net. No existing net
# is buffered anew.
proc attach_groups {iterms} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set by_root [dict create]
    foreach iterm $iterms {
        dict lappend by_root [root_of [$iterm getNet]] $iterm
    }
    set buffers {}
    dict for {root sinks} $by_root {
        # Copies made of new cells are left out: an inverter pair of the
        # copied logic is an equivalent of its own input, and a sink of that
        # input hung on it closes a loop.
        set nets [lmap net [equivalents $root] {expr {[dict exists $::frozen_nets $net] || ![dict exists $::start_nets [$net getName]] ? [continue] : $net}}]
        foreach iterm $sinks {
            $iterm disconnect
        }
        if {[llength $sinks] > $::env(OWN_TREE_SINKS)} {
            lappend buffers {*}[own_tree $root $sinks]
            continue
        }
        set rest {}
        foreach iterm $sinks {
            set net [nearest_with_room $nets [inst_center [$iterm getInst]] $::env(SINK_REACH)]
            if {$net eq {}} {
                lappend rest $iterm
            } else {
                $iterm connect $net
                dict incr ::new_sinks $net
            }
        }
        while {[llength $rest]} {
            set seed [lindex $rest 0]
            set here [inst_center [$seed getInst]]
            set sorted [lsort -real -index 0 [lmap iterm $rest {list [distance $here [inst_center [$iterm getInst]]] $iterm}]]
            set group [lmap entry [lrange $sorted 0 6] {lindex $entry 1}]
            set rest [lmap entry [lrange $sorted 7 end] {lindex $entry 1}]
            set centre [mean_point [lmap iterm $group {inst_center [$iterm getInst]}]]
            set index [llength $buffers]
            set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] eco_fanout_$index]
            set out [odb::dbNet_create $block eco_fanout_net_$index]
            [$buffer findITerm X] connect $out
            foreach iterm $group {
                $iterm connect $out
            }
            place_at $buffer {*}$centre
            set net [nearest_with_room $nets $centre 1e12]
            if {$net eq {}} {
                # Every copy is full: the new buffer takes over the nearest
                # copy's nearest sink, so the copy keeps its count
                set net [nearest_net $nets $centre]
                if {$net eq {} && [fanout $root] >= 8 && ![catch {nearest_sink $root $centre}]} {
                    set net $root
                }
                if {$net eq {}} {
                    set net $root
                    puts "eco: [$root getName] has no copy with room or a plain sink; it takes one pin over the limit"
                } else {
                    set moved [nearest_sink $net $centre]
                    $moved disconnect
                    $moved connect $out
                    incr ::moved_sinks
                }
            }
            [$buffer findITerm A] connect $net
            dict incr ::new_sinks $net
            lappend buffers $buffer
        }
    }
    puts "eco: [llength $iterms] new sinks on existing nets, [llength $buffers] buffers for those beyond reach of a free place, $::moved_sinks existing sinks moved behind them"
    return $buffers
}

set ::moved_sinks 0

# A signal that many new pins take, such as a reset or the scan enable,
# gets a tree of its own from its root net: groups of up to seven behind a
# buffer, level by level, and one buffer beside the root's driver. Hung on
# the existing tree, the new pins slowed the reset to every register behind
# the same buffers by up to 5 ns.
proc own_tree {root sinks} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set made {}
    set level $sinks
    while {[llength $level] > 1} {
        set next {}
        set rest $level
        while {[llength $rest]} {
            set here [inst_center [[lindex $rest 0] getInst]]
            set sorted [lsort -real -index 0 [lmap iterm $rest {list [distance $here [inst_center [$iterm getInst]]] $iterm}]]
            set group [lmap entry [lrange $sorted 0 6] {lindex $entry 1}]
            set rest [lmap entry [lrange $sorted 7 end] {lindex $entry 1}]
            set index [expr {[llength $::own_tree_buffers]}]
            set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco_tree_$index]
            set out [odb::dbNet_create $block eco_tree_net_$index]
            [$buffer findITerm X] connect $out
            foreach iterm $group {
                $iterm connect $out
            }
            place_at $buffer {*}[mean_point [lmap iterm $group {inst_center [$iterm getInst]}]]
            lappend ::own_tree_buffers $buffer
            lappend made $buffer
            lappend next [$buffer findITerm A]
        }
        set level $next
    }
    set top [lindex $made end]
    place_at $top {*}[net_place $root]
    [$top findITerm A] connect $root
    dict incr ::new_sinks $root
    puts "eco: [$root getName] takes its [llength $sinks] new pins through a tree of [llength $made] buffers of its own"
    return $made
}
set ::own_tree_buffers {}

# Cells within a band round the partitions, where the held routes to the
# partition pins leave no room: a net with a pin there takes no new sink
proc mark_edge_cells {band} {
    set ::edge_cells [dict create]
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]]
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [inst_center $inst] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                dict set ::edge_cells $inst 1
                break
            }
        }
    }
}

proc near_edge {net} {
    foreach iterm [$net getITerms] {
        if {[dict exists $::edge_cells [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

proc nearest_net {nets here} {
    set best {}
    set best_distance 1e12
    foreach net $nets {
        set plain 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
                set plain 1
                break
            }
        }
        if {!$plain || ([dict exists $::start_slack $net] && [dict get $::start_slack $net] < $::env(ATTACH_SLACK))
            || [near_edge $net]} {
            continue
        }
        set gap [distance $here [net_place $net]]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    return $best
}

proc nearest_sink {net here} {
    set best {}
    set best_distance 1e12
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_buffer [$iterm getInst]]} {
            continue
        }
        set gap [distance $here [inst_center [$iterm getInst]]]
        if {$gap < $best_distance} {
            set best $iterm
            set best_distance $gap
        }
    }
    if {$best eq {}} {
        error "eco: [$net getName] has no sink to hand over"
    }
    return $best
}

set ::new_sinks [dict create]

proc nearest_with_room {nets here reach} {
    set best {}
    set best_distance $reach
    foreach net $nets {
        if {[fanout $net] >= 8 || ([dict exists $::new_sinks $net] && [dict get $::new_sinks $net] >= $::env(SINKS_PER_NET)) || ([dict exists $::start_slack $net] && [dict get $::start_slack $net] < $::env(ATTACH_SLACK))
            || [near_edge $net]} {
            continue
        }
        set gap [distance $here [net_place $net]]
        if {$gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    return $best
}

# Every start cell and net is held for the design repair; the flags that
# were set before are kept apart.
proc on_frozen_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $::frozen_nets $net]} {
            return 1
        }
    }
    return 0
}

proc hold_start {start_nets} {
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend before $inst
        }
        if {[$inst getName] ne "" && [dict exists $::start_places [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[$net isDoNotTouch]} {
            lappend before $net
        }
        set name [$net getName]
        if {[dict exists $start_nets $name]} {
            $net setDoNotTouch 1
        }
    }
    return $before
}

proc release_start {before} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch 0
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
    foreach object $before {
        $object setDoNotTouch 1
    }
}

# Nets whose Metal1 or Metal2 wire or Via1 lies on one of the given pins,
# within the margin. Such a net has to be rerouted with them, since its wire
# leaves the router no way onto the pin.
proc pin_blockers {iterms margin skip} {
    set rects {}
    foreach iterm $iterms {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        lappend rects [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [[$iterm getInst] getName]]
    }
    return [area_blockers $rects $skip]
}

# Cells with a pin that held Metal2 wire walls in: across the pin's whole
# width, every place for a Via1 and its Metal2 pad lies within the margin of
# a held Metal2 shape. The pin's box stands for its shapes.
proc walled_cells {iterms margin skip} {
    set bin 10000
    array set pins {}
    foreach iterm $iterms {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        set pin($key) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set spans($key) {}
        for {set bx [expr {([$box xMin] - $margin) / $bin}]} {$bx <= ([$box xMax] + $margin) / $bin} {incr bx} {
            for {set by [expr {([$box yMin] - $margin) / $bin}]} {$by <= ([$box yMax] + $margin) / $bin} {incr by} {
                lappend pins($bx,$by) $key
            }
        }
    }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [dict exists $skip $net] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            if {"Metal2" ni $layers} {
                continue
            }
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                    if {![info exists pins($bx,$by)]} {
                        continue
                    }
                    foreach key $pins($bx,$by) {
                        lassign $pin($key) px0 py0 px1 py1
                        if {$y0 < $py1 + $margin && $y1 > $py0 - $margin && $x0 < $px1 + $margin && $x1 > $px0 - $margin} {
                            lappend spans($key) [list [expr {$x0 - $margin}] [expr {$x1 + $margin}]]
                        }
                    }
                }
            }
        }
    }
    set walled [dict create]
    foreach key [array names pin] {
        lassign $pin($key) px0 py0 px1 py1
        set reach $px0
        foreach span [lsort -integer -index 0 [lsort -unique $spans($key)]] {
            lassign $span sx0 sx1
            if {$sx0 > $reach} {
                break
            }
            set reach [expr {max($reach, $sx1)}]
        }
        if {$reach >= $px1} {
            dict set walled [lindex $key 0] 1
        }
    }
    return $walled
}

# Nets with Metal1 or Metal2 wire or Via1 in one of the rectangles
proc area_blockers {rects skip} {
    set bin 10000
    array set pins {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                lappend pins($bx,$by) $rect
            }
        }
    }
    set blockers [dict create]
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [dict exists $skip $net] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set layer [[$shape getTechVia] getBottomLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getName] ni {Metal1 Metal2}} {
                continue
            }
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
                for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                    if {![info exists pins($bx,$by)]} {
                        continue
                    }
                    foreach rect $pins($bx,$by) {
                        lassign $rect px0 py0 px1 py1 owner
                        if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0 && !([dict exists $blockers $net] && $owner in [dict get $blockers $net])} {
                            dict lappend blockers $net $owner
                        }
                    }
                }
            }
        }
    }
    return $blockers
}

# Sites under the Metal1 and Metal2 wire of frozen nets, by row and site. A
# new cell there would need that wire moved.
proc mark_frozen_sites {} {
    global frozen_site
    array unset frozen_site
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    dict for {net flag} $::frozen_nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set layer [[$shape getTechVia] getBottomLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getName] ni {Metal1 Metal2}} {
                continue
            }
            for {set row [expr {[$shape yMin] / 3780}]} {$row <= [$shape yMax] / 3780} {incr row} {
                for {set site [expr {[$shape xMin] / 480 - 1}]} {$site <= [$shape xMax] / 480 + 1} {incr site} {
                    set frozen_site($row,$site) 1
                }
            }
        }
    }
}

proc under_frozen_wire {inst} {
    global frozen_site
    set box [$inst getBBox]
    set row [expr {([$box yMin] + 10) / 3780}]
    for {set site [expr {[$box xMin] / 480}]} {$site <= ([$box xMax] - 1) / 480} {incr site} {
        if {[info exists frozen_site($row,$site)]} {
            return 1
        }
    }
    return 0
}

proc take_out_fillers {} {
    set fillers {}
    mark_frozen_sites
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_fill_* $master] && ![under_frozen_wire $inst]} {
            lappend fillers [list [$inst getName] $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
        }
    }
    return $fillers
}

set ::locked_status [dict create]
proc lock_all_but {added} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst in $added} {
            continue
        }
        dict set ::locked_status $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}

proc unlock_all {} {
    dict for {inst status} $::locked_status {
        $inst setPlacementStatus $status
    }
    set ::locked_status [dict create]
}

# Fillers return to their places and names where no new cell sits, row by row
proc put_back_fillers {fillers added} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set rows [dict create]
    foreach inst $added {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set count 0
    foreach filler $fillers {
        lassign $filler name master location orient status
        set width [[$db findMaster $master] getWidth]
        lassign $location x y
        set clear 1
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
        }
        if {!$clear} {
            continue
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr count
    }
    return $count
}

proc report_moves {start_places} {
    set block [ord::get_db_block]
    set moved 0
    set resized 0
    set present [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_places $name]} {
            continue
        }
        dict set present $name 1
        lassign [dict get $start_places $name] location orient master
        if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
            incr moved
            puts "eco: moved $name from $location $orient to [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] [$inst getPlacementStatus]"
        }
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
        }
    }
    set removed [expr {[dict size $start_places] - [dict size $present]}]
    puts "eco: start cells moved $moved, resized $resized, removed $removed"
    if {$moved} {
        error "eco: $moved start cells moved"
    }
}

proc changed_nets {start_nets} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
            lappend nets $net
        }
    }
    return $nets
}

proc wire_layers {net} {
    set layers {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $layers
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getName] ni $layers} {
            lappend layers [$layer getName]
        }
    }
    return $layers
}
