# Sum and history SRAMs, placed from the data flow
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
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

# S0 and S1 on the south edge at the core's west and east ends, flipped so
# that their pins face the channel. The pocket between them lies under the
# corridor and takes part of the readout FIFO. place_macro rounds an origin
# up to its grid, so the east SRAMs are asked for half a micron inside the
# core's edge.
set east_x [expr {$core_right - $sum_width - 0.5}]
set lower_x [list $core_left $east_x]
foreach name [lrange $sums 0 1] x $lower_x {
    place_macro -macro_name $name -location [list $x $core_bottom] -orientation MX
}

# S2 and S3 across the product channel, pins down, at the west and east
# edges. The corridor between them holds logic and carries the products'
# operands and terms between the north band and the channel, and the
# readout beats up to the pins.
set upper_y [expr {$core_bottom + $sum_height + $::env(PRODUCT_CHANNEL)}]
foreach name [lrange $sums 2 3] x $lower_x {
    place_macro -macro_name $name -location [list $x $upper_y] -orientation R0
}

# History SRAM in the north-west corner, pins down toward the north band
place_macro -macro_name [lindex $history 0] -location [list $core_left [expr {$core_top - $history_height}]] -orientation R0

foreach name [concat $sums $history] {
    [$block findInst $name] setPlacementStatus FIRM
}

# Read-data registers beside the SRAM pins
#
# An SRAM's clock-to-output leaves about 1.5 ns of the period at the slow
# corner, so the register that catches A_DOUT has to sit at the pin. The
# placer pulled these registers toward their other loads, up to 550 um away,
# so they are placed here in the first rows outside the keep-out, in pin
# order, and fixed.
proc capture_register {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set found {}
    foreach sink [$net getITerms] {
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        if {![[$inst getMaster] isSequential] || [[$sink getMTerm] getName] ne "D"} {
            return {}
        }
        lappend found $inst
    }
    if {[llength $found] != 1} {
        return {}
    }
    return [lindex $found 0]
}

proc place_captures {macro_name} {
    set block [ord::get_db_block]
    set macro [$block findInst $macro_name]
    set box [$macro getBBox]
    set keepout [expr {round($::env(SRAM_KEEPOUT) * [$block getDbUnitsPerMicron])}]

    set captures {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        set register [capture_register $iterm]
        if {$register eq {}} {
            continue
        }
        set pin [$iterm getBBox]
        lappend captures [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $register]
    }
    if {![llength $captures]} {
        utl::error FLW 902 "no read-data registers found at $macro_name"
    }

    # Rows outside the keep-out on the pin side, nearest first
    set pin_y [lindex $captures 0 1]
    set above [expr {$pin_y > ([$box yMin] + [$box yMax]) / 2}]
    set rows {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        if {$above && [$row_box yMin] >= [$box yMax] + $keepout} {
            lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
        } elseif {!$above && [$row_box yMax] <= [$box yMin] - $keepout} {
            lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
        }
    }
    set rows [lmap entry [lrange [lsort -integer -index 0 $rows] 0 2] {lindex $entry 1}]

    # Each register in the row that puts it nearest its pin. Rows may be
    # shared with the SRAM beside, so their fill is kept across SRAMs.
    foreach row $rows {
        if {![dict exists $::row_fill [$row getName]]} {
            dict set ::row_fill [$row getName] [[$row getBBox] xMin]
        }
    }
    foreach capture [lsort -integer -index 0 $captures] {
        lassign $capture pin_x pin_y register
        set master [$register getMaster]
        set width [$master getWidth]
        set best {}
        for {set index 0} {$index < [llength $rows]} {incr index} {
            set row [lindex $rows $index]
            set row_box [$row getBBox]
            set site [[$row getSite] getWidth]
            set x [expr {max($pin_x - $width / 2, [dict get $::row_fill [$row getName]])}]
            set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site - 1) / $site) * $site}]
            if {$x + $width > [$row_box xMax]} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $pin_x)}]
            if {$best eq {} || $cost < [lindex $best 0]} {
                set best [list $cost $row $x $index]
            }
        }
        if {$best eq {}} {
            utl::error FLW 903 "no room for [$register getName] beside $macro_name"
        }
        lassign $best cost row x index
        $register setOrient [$row getOrient]
        $register setLocation $x [[$row getBBox] yMin]
        $register setPlacementStatus FIRM
        dict set ::row_fill [$row getName] [expr {$x + $width}]
    }
    utl::info FLW 904 "[llength $captures] read-data registers beside $macro_name"
}

set ::row_fill {}
foreach name [concat $sums $history] {
    place_captures $name
}

# Readout FIFO in a band across the product channel
# The FIFO takes two 240-bit sums from the accumulate registers and sends one
# 240-bit beat to the pins. Left free, the placer spread it from the channel
# up through the corridor, and both buses crossed the upper row. Fenced in
# the channel, only the beat crosses. The band sits nearer the lower row, so
# that the part of the channel under S2 and S3 keeps room for the wires that
# fan out of the corridor, and it reaches down into the pocket between S0
# and S1. The port registers (rd_*, ready_q) sit in the corridor instead.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
proc on_rows {y origin pitch} {
    expr {$origin + round(($y - $origin) / $pitch) * $pitch}
}
set band_bottom [on_rows [expr {$core_bottom + $sum_height + $::env(SRAM_KEEPOUT) + 60.0}] $core_bottom $row_height]
set band_top [on_rows [expr {$band_bottom + 140.0}] $core_bottom $row_height]
set pocket_left [expr {$core_left + $sum_width + $::env(SRAM_KEEPOUT)}]
set pocket_right [expr {$east_x - $::env(SRAM_KEEPOUT)}]
set region [odb::dbRegion_create $block readout_fifo]
foreach {left bottom right top} [list $core_left $band_bottom $core_right $band_top $pocket_left $core_bottom $pocket_right $band_bottom] {
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}
set group [odb::dbGroup_create $region readout_fifo]
set members 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_readout.* $name] && ![regexp {^u_readout\.(rd_|ready_q)} $name]} {
        $group addInst $inst
        incr members
    }
}
utl::info FLW 905 "$members readout FIFO cells fenced in the channel"

# Readout port registers in the corridor
# The readout beat leaves the FIFO in the channel and crosses the upper row
# in the corridor on its way to the pins. The port registers sit on that
# path, so holding them in the corridor adds no wire that would not cross it
# anyway, and keeps the corridor from being a plain channel. Their ports
# get no port buffer, so the nets to the pins are repaired like any other.
set corridor_left [expr {$core_left + $sum_width + $::env(SRAM_KEEPOUT)}]
set corridor_right [expr {$east_x - $::env(SRAM_KEEPOUT)}]
set region [odb::dbRegion_create $block readout_ports]
odb::dbBox_create $region [expr {round($corridor_left * $dbu)}] [expr {round($upper_y * $dbu)}] \
    [expr {round($corridor_right * $dbu)}] [expr {round(($upper_y + $sum_height) * $dbu)}]
set group [odb::dbGroup_create $region readout_ports]
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^u_readout\.(rd_|ready_q)} [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
utl::info FLW 906 "$members readout port cells held in the corridor"
