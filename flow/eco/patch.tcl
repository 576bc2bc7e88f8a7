# Functional patch of the routed top: the new registers and their cones go
# into free sites next to their logic, the dead logic is swept, the clocks
# come from the existing trees and the scan chains take the new flops.
source $::env(PROJECT_DIR)/flow/eco/common.tcl

read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(EDITS)

foreach lib $::env(LIBS) {
    read_liberty $lib
}
# The port budgets are set against the routed tree's mean arrival, so the
# SDC is read with the tree taken as built and its parasitics in place.
# Read as placed, every output port missed by the tree's insertion delay.
read_spef $::env(START_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(PROJECT_DIR)/flow/scripts/set_rc.tcl

# Setup slack through each net's driver in the start layout. A new sink
# goes on no net with less than the floor, since its load would slow the
# paths that the net already carries.
set_propagated_clock [all_clocks]
set ::start_slack [dict create]
foreach net [$block getNets] {
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne {} && [$net getSigType] ni {POWER GROUND CLOCK}} {
        set slack [get_property [sta::db_to_sta_pin $driver] slack_max]
        if {$slack ne "" && $slack < 1e20} {
            dict set ::start_slack $net $slack
        }
    }
}

# Start state, to tell changed nets and moved cells afterwards
set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] [net_pins $net]
}
# Nets with TopMetal1 or TopMetal2 wire keep their pins, so that no such wire
# is ever rerouted, and so do the nets that reach a partition pin: in the
# held layout the router found no way back onto those pins.
set ::frozen_nets [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set layers [wire_layers $net]
    if {"TopMetal1" in $layers || "TopMetal2" in $layers} {
        dict set ::frozen_nets $net 1
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict set ::frozen_nets $net 1
        }
    }
}

# Nets whose pins the router could not reach again once their wire was
# taken off, listed with their reasons, are frozen too
foreach path $::env(HELD_NETS) {
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] ne "#" && [string length [string trim $line]]} {
            dict set ::frozen_nets [must [$block findNet [lindex [split [string trim $line]] 0]] "net $line"] 1
        }
    }
    close $channel
}
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Register and cell instances
set new_insts {}
set new_nets [dict create]
set deferred {}
set clock_pins {}
set tie_pins {}

proc new_net {name} {
    global new_nets
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create [ord::get_db_block] $name]
    }
    return [dict get $new_nets $name]
}

proc resolve {reference} {
    set block [ord::get_db_block]
    lassign [split_reference $reference] kind name
    switch $kind {
        new {
            return [new_net $name]
        }
        q {
            return [[must [$block findInst $name] "register $name"] findITerm Q]
        }
        net {
            return [must [$block findNet $name] "net $name"]
        }
        port {
            return [[must [$block findBTerm $name] "port $name"] getNet]
        }
        pin {
            lassign [split $name /] inst pin
            return [[[must [$block findInst $inst] "instance $inst"] findITerm $pin] getNet]
        }
    }
    error "eco: reference $reference cannot be resolved here"
}

proc hook_up {inst links} {
    global deferred clock_pins tie_pins
    foreach {pin reference} $links {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco: [$inst getName] has no pin $pin"
        }
        lassign [split_reference $reference] kind name
        if {$pin eq "CLK"} {
            lappend clock_pins $iterm $reference
            continue
        }
        if {$kind eq "const"} {
            lappend tie_pins $iterm $name
            continue
        }
        set target [resolve $reference]
        if {$kind eq "q"} {
            set target [$target getNet]
        }
        $iterm connect $target
        if {$kind ne "new" && [$iterm isInputSignal]} {
            lappend deferred $iterm
        }
    }
}

set scan_twin [dict create sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2]
set new_flops {}
foreach entry $eco_added_registers {
    lassign $entry name master links
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    lappend new_insts $inst
    lappend new_flops $inst
}
foreach entry $eco_cells {
    lassign $entry name master links
    lappend new_insts [odb::dbInst_create $block [must [$db findMaster $master] "master $master"] $name]
}
foreach entry $eco_added_registers {
    lassign $entry name master links
    hook_up [$block findInst $name] $links
}
foreach entry $eco_cells {
    lassign $entry name master links
    hook_up [$block findInst $name] $links
}

# Changed register pins
set lost {}
set changed_registers {}
foreach entry $eco_changed_pins {
    lassign $entry name pin reference
    set inst [must [$block findInst $name] "register $name"]
    set iterm [$inst findITerm $pin]
    lappend lost [$iterm getNet]
    $iterm disconnect
    set target [resolve $reference]
    if {[lindex [split_reference $reference] 0] eq "q"} {
        set target [$target getNet]
    }
    $iterm connect $target
    lappend changed_registers $inst
}

# Sweep of the logic that no longer drives anything
set swept {}
while {[llength $lost]} {
    set net [lindex $lost 0]
    set lost [lrange $lost 1 end]
    if {[catch {$net getName}] || [fanout $net] > 0 || [llength [$net getBTerms]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_sequential $driver] || [[$driver getMaster] isBlock] || [on_frozen_net $driver]} {
        continue
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend lost [$iterm getNet]
        }
    }
    lappend swept [list [$driver getName] [[$driver getMaster] getName]]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
}
puts "eco: [llength $eco_added_registers] registers and [llength $eco_cells] cells added, [llength $changed_registers] registers changed, [llength $swept] cells swept"

# New flops behind a clock gate start among that gate's own flops and stay
# there, since their clock can only come from its leaves
source $::env(PROJECT_DIR)/flow/eco/clock.tcl
set gate_leaves [clock_leaves]
set anchored [dict create]
foreach {iterm reference} $clock_pins {
    lassign [split_reference $reference] kind name
    if {$kind ne "gclk"} {
        continue
    }
    set points {}
    foreach net [dict get $gate_leaves "clk $name"] {
        foreach sink [$net getITerms] {
            if {[$sink isInputSignal] && ![dict exists $anchored [$sink getInst]]} {
                lappend points [inst_center [$sink getInst]]
            }
        }
    }
    dict set anchored [$iterm getInst] [mean_point $points]
}
puts "eco: [dict size $anchored] new flops start among the flops of their clock gate"

# First places: the mean of each new cell's placed neighbours
set placed_xy [dict create]
foreach inst $new_insts {
    dict set placed_xy $inst {}
}
dict for {inst xy} $anchored {
    dict set placed_xy $inst $xy
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_insts {
        if {[dict exists $anchored $inst]} {
            continue
        }
        set points {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $placed_xy $neighbour]} {
                    set xy [dict get $placed_xy $neighbour]
                    if {$xy ne {}} {
                        lappend points $xy
                    }
                } else {
                    lappend points [inst_center $neighbour]
                }
            }
        }
        if {[llength $points]} {
            dict set placed_xy $inst [mean_point $points]
        }
    }
}
foreach inst $new_insts {
    set xy [dict get $placed_xy $inst]
    if {$xy eq {}} {
        error "eco: no place found for [$inst getName]"
    }
    place_at $inst {*}$xy
}

# Fillers come out and every start cell is locked, so that the design
# repair and the legalizer place only new cells; fillers go back wherever no
# new cell landed.
set fillers [take_out_fillers]
lock_all_but $new_insts

# New cells keep off a band around each partition, where the held routes
# reach the partition pins
set bands {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set band $::env(PARTITION_BAND)
        lappend bands [odb::dbBlockage_create $block [expr {[$box xMin] - $band}] [expr {[$box yMin] - $band}] \
            [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]]
    }
}

# Clock pins on existing leaves of their own gate or of the ungated tree.
# A leaf takes at most eight sinks, so where none near has room, a copy of a
# sibling leaf buffer is driven from the same parent net.
set clock_buffers [hook_clocks $clock_pins]

# Spare cells first, legalized at their clusters' centres and held there
# while the new logic takes the space round them
source $::env(PROJECT_DIR)/flow/eco/spares.tcl
lassign [add_spares $::env(SPARE_REACH)] spares spare_clusters
foreach inst $new_insts {
    $inst setPlacementStatus FIRM
}
detailed_placement
foreach inst $new_insts {
    $inst setPlacementStatus PLACED
}
foreach inst $spares {
    $inst setPlacementStatus FIRM
}

# Global placement of the new cells alone among the locked start cells.
# The copied clock buffers stay beside the leaves they copy, so that their
# flops are drawn to the tree.
foreach inst [concat $clock_buffers [dict keys $anchored]] {
    $inst setPlacementStatus FIRM
}
global_placement -skip_initial_place -density $::env(ECO_PLACE_DENSITY)
foreach inst [concat $clock_buffers [dict keys $anchored]] {
    $inst setPlacementStatus PLACED
}

# Tie cells, one for each tied pin, as the flow gives them
set ties {}
set tie_index 0
foreach {iterm level} $tie_pins {
    set master [$db findMaster [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
    set tie [odb::dbInst_create $block $master eco_tie_$tie_index]
    set net [odb::dbNet_create $block eco_tie_net_$tie_index]
    [$tie findITerm [expr {$level ? "L_HI" : "L_LO"}]] connect $net
    $iterm connect $net
    place_at $tie {*}[inst_center [$iterm getInst]]
    lappend ties $tie
    incr tie_index
}

# Scan enable and chains
source $::env(PROJECT_DIR)/flow/eco/scan.tcl
scan_append $new_flops

# Sinks on existing nets go to the nearest copy of the net behind buffers
# that has room, in groups behind a buffer of their own where none has
foreach flop $new_flops {
    lappend deferred [$flop findITerm SCE]
}
mark_edge_cells $::env(PARTITION_BAND)
set fanout_buffers [attach_groups $deferred]


# Fanout and slew of the new nets; every start net and cell is held
set held [hold_start $start_nets]
estimate_parasitics -placement
repair_design -max_wire_length 400
set known [dict create]
foreach inst [concat $new_insts $ties $clock_buffers $fanout_buffers] {
    dict set known $inst 1
}
set repair_cells [lmap inst [$block getInsts] {expr {[dict exists $start_places [$inst getName]] || [dict exists $known $inst] ? [continue] : $inst}}]
release_start $held
puts "eco: [llength $repair_cells] cells added by the design repair"

# Legal places in free sites
detailed_placement

# Slew and setup of the new logic on its places, by resizing and buffering
# new cells only, ahead of the rounds below so that the cells that this adds
# or resizes get their pins checked too. The margin covers the detours of a
# route among held wires, which came out 1.3 to 1.4 times the placed length
# on the new nets.
set held [hold_start $start_nets]
estimate_parasitics -placement
repair_design -max_wire_length 400
if {$::env(SETUP_MARGIN) >= 0} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_cell_moves
}
release_start $held
set added [lmap inst [$block getInsts] {expr {[dict exists $start_places [$inst getName]] ? [continue] : $inst}}]
detailed_placement

# A new cell moves elsewhere, round by round, where a frozen net's wire
# covers one of its pins, where held Metal2 wire walls a pin in, or where the
# router found it so on an earlier attempt.
set kept $::frozen_nets
set frozen_only [dict create]
foreach net [$block getNets] {
    if {![dict exists $kept $net]} {
        dict set frozen_only $net 1
    }
}
# New cells that the router found walled in or without access on an
# earlier attempt move too
set avoid [dict create]
foreach path $::env(AVOID_FILES) {
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set name [lindex [split [string trim $line]] 0]
        if {$name ne "" && [$block findInst $name] ne "NULL"} {
            dict set avoid $name 1
        }
    }
    close $channel
}
foreach inst $spares {
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < $::env(ACCESS_ROUNDS)} {incr round} {
    set pins {}
    foreach inst $added {
        lappend pins {*}[$inst getITerms]
    }
    set covered [dict create]
    dict for {net owners} [pin_blockers $pins 0 $frozen_only] {
        foreach owner $owners {
            dict set covered $owner 1
        }
    }
    set changed_now [dict create]
    foreach net [changed_nets $start_nets] {
        dict set changed_now $net 1
    }
    if {$::env(WALL_MARGIN) >= 0} {
        foreach name [dict keys [walled_cells $pins $::env(WALL_MARGIN) $changed_now]] {
            dict set covered $name 1
        }
    }

    # A cell named by the router moves until no held wire covers its pins
    set avoid_pins {}
    foreach name [dict keys $avoid] {
        lappend avoid_pins {*}[[$block findInst $name] getITerms]
    }
    dict for {net owners} [pin_blockers $avoid_pins $::env(AVOID_MARGIN) $changed_now] {
        foreach owner $owners {
            dict set covered $owner 1
        }
    }
    puts "eco: placement round $round, [dict size $covered] new cells move off frozen wires or where held wire walls a pin in: [lrange [lsort [dict keys $covered]] 0 3]"
    if {![dict size $covered]} {
        break
    }
    foreach name [dict keys $covered] {
        set box [[must [$block findInst $name] "cell $name"] getBBox]
        lappend bands [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    detailed_placement
}

# Clocks hooked up afresh on the flops' final places
set clock_buffers [rehook_clocks $clock_pins $clock_buffers $::env(CLOCK_REACH)]
set added [lmap inst [$block getInsts] {expr {[dict exists $start_places [$inst getName]] ? [continue] : $inst}}]
detailed_placement
foreach inst $spares {
    $inst setPlacementStatus PLACED
}

foreach blockage $bands {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose
set refilled [put_back_fillers $fillers $added]
unlock_all
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)

# Report
puts "eco: [llength $spares] spare cells in [llength $spare_clusters] clusters, every top register within [format %.0f [spare_reach]] um of a spare flop"
set out [open $::env(SPARES_OUT) w]
foreach cluster $spare_clusters {
    puts $out [join $cluster " "]
}
close $out
set removed_fillers [expr {[llength $fillers] - $refilled}]
puts "eco: fillers taken out for new cells $removed_fillers"
report_moves $start_places

# Nets to route: new ones and those whose pins changed. None may have
# TopMetal1 or TopMetal2 wire in the start layout.
set reroute [changed_nets $start_nets]

# Held nets whose wire covers a pin of a new cell go too, each with its cause
set changed $kept
foreach net $reroute {
    dict set changed $net 1
}
set new_cells [lmap inst [$block getInsts] {expr {[dict exists $start_places [$inst getName]] || [string match sg13g2_fill* [[$inst getMaster] getName]] ? [continue] : $inst}}]
set new_pins {}
foreach inst $new_cells {
    lappend new_pins {*}[$inst getITerms]
}
set blockers [expr {$::env(PIN_MARGIN) < 0 ? [dict create] : [pin_blockers $new_pins $::env(PIN_MARGIN) $changed]}]
set out [open $::env(BLOCKERS_OUT) w]
dict for {net owner} $blockers {
    puts $out "[$net getName] covers a pin of $owner"
    lappend reroute $net
}
close $out
puts "eco: [dict size $blockers] held nets cover pins of new cells and are rerouted too"
set touched [lmap net $reroute {expr {[dict exists $::frozen_nets $net] ? [$net getName] : [continue]}}]
foreach name $touched {
    puts "eco: frozen net $name had [dict get $start_nets $name] and has [net_pins [$block findNet $name]]"
}
if {[llength $touched]} {
    error "eco: [llength $touched] nets with TopMetal1 or TopMetal2 wire or a partition pin would be rerouted: [lrange $touched 0 9]"
}
foreach net $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set out [open $::env(NETS_OUT) w]
foreach net $reroute {
    if {[llength [net_pins $net]] > 1} {
        puts $out [$net getName]
    }
}
close $out
puts "eco: [llength $reroute] nets to route"

# Cells that the patch added, for the hold stage
set added_names [lsort [lmap inst $added {$inst getName}]]
set out [open $::env(ADDED_OUT) w]
puts $out [join $added_names \n]
close $out
puts "eco: [llength $swept] cells swept and $removed_fillers fillers taken out; [llength $added_names] cells added"

write_db $::env(DB_OUT)
write_def $::env(DEF_OUT)
write_verilog $::env(NETLIST_OUT)
