# Sum and history SRAMs, placed from the data flow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set sums {}
set history {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {[string match *u_sum* [$inst getName]]} {
        lappend sums [$inst getName]
    } elseif {[string match *u_history* [$inst getName]]} {
        lappend history [$inst getName]
    }
}
set sums [lsort -dictionary $sums]
if {[llength $sums] != 4 || [llength $history] != 1} {
    utl::error FLW 901 "expected four sum SRAMs and one history SRAM, found [llength $sums] and [llength $history]"
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [macro_size [lindex $sums 0]] sum_width sum_height
lassign [macro_size [lindex $history 0]] history_width history_height

# S0 and S1 on the south edge, flipped so that their pins face the channel
set channel $::env(SRAM_CHANNEL)
set column_x [list $core_left [expr {$core_left + $sum_width + $channel}]]
foreach name [lrange $sums 0 1] x $column_x {
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation MX
}

# S2 and S3 across the product channel, pins down
set upper_y [expr {$core_bottom + $sum_height + $::env(PRODUCT_CHANNEL)}]
foreach name [lrange $sums 2 3] x $column_x {
    place_macro -macro_name $name -location [list $x $upper_y] -orientation R0
}

# History SRAM in the north-west corner, pins down toward the north band
place_macro -macro_name [lindex $history 0] -location [list $core_left [expr {$core_top - $history_height}]] -orientation R0

foreach name [concat $sums $history] {
    [$block findInst $name] setPlacementStatus FIRM
}
