# Partition pins, clustered at the corner next to the spine crossing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set span $::env(PIN_CORNER_SPAN)

proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

# Clock at the middle of the north edge, clear of the history SRAM
set history_right 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_history* [$inst getName]]} {
        set history_right [expr {double([[$inst getBBox] xMax]) / $dbu}]
    }
}
set clock_x [expr {max($die_width / 2, $history_right + $::env(SRAM_KEEPOUT))}]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $clock_x $die_height] -pin_size {0.4 2.0} -force_to_die_boundary

# Lane, configuration, status, reset and scan on the north edge
set north [ports_matching {in_* cfg_* st_* rst_n scan_*}]
set_io_pin_constraint -pin_names $north -region top:[expr {$die_width - $span}]-$die_width

# Readout on the east edge
set east [ports_matching {rd_*}]
set_io_pin_constraint -pin_names $east -region right:[expr {$die_height - $span}]-$die_height
