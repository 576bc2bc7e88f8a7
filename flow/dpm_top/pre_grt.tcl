# Before global routing: diodes at the partitions' edges, the trunk's layers and the layer adjustments
set block [ord::get_db_block]
set ::partition_diode [[ord::get_db] findMaster $::env(PARTITION_DIODE)]

# The partitions' abstracts carry no antenna areas, so a long wire into a
# partition pin or out of one breaks the rule in the GDS while the antenna
# check passes. Each partition input gets a diode beside its pin, and each
# gate that a partition output drives gets one beside its input. The clock
# taps are left out: their stubs are a few rows long.
set ::diode_count 0
proc add_diode {net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::partition_diode partition_diode_$::diode_count]
    incr ::diode_count
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

set partition_pins 0
set driven_gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PARTITION)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [$box xMin] [$box yMin]
            incr partition_pins
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set gate [$load getInst]
                if {$load eq $iterm || ![$load isInputSignal] || [[$gate getMaster] isBlock]} {
                    continue
                }
                lassign [$gate getLocation] x y
                add_diode $net $x $y
                incr driven_gates
            }
        }
    }
}
puts "partition diodes: $partition_pins at partition inputs, $driven_gates at gates that partitions drive"
global_connect
detailed_placement
check_placement -verbose

# Trunk on TopMetal1, arms on Metal5
if {[info exists ::env(TRUNK_LAYERS_TCL)]} {
    source $::env(TRUNK_LAYERS_TCL)
}
if {[info exists ::env(ESTIMATE_TCL)]} {
    source $::env(ESTIMATE_TCL)
}

# Full track capacity: with a reserve of half the tracks on Metal2 and 40%
# on Metal3, global routing overflowed at the partitions' pin corners, and
# without it detailed routing still closes clean.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold margin of this stage
source $::env(PROJECT_DIR)/flow/scripts/pre_grt.tcl
