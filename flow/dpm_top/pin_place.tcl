# Top pins on the arms of the spine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set partition [[ord::get_db] findMaster $::env(PARTITION)]
set width [expr {double([$partition getWidth]) / $dbu}]
set height [expr {double([$partition getHeight]) / $dbu}]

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
set arm_x "$width-[expr {$die_width - $width}]"
set arm_y "$height-[expr {$die_height - $height}]"

# Clock at the middle of the south edge
set clock_x [expr {$die_width / 2}]
place_pin -pin_name clk -layer Metal4 -location [list $clock_x 0.0] -pin_size {0.4 2.0} -force_to_die_boundary

# Lanes west, moments east, APB north, resets and test south
set_io_pin_constraint -pin_names [ports_matching {lane_*}] -region left:$arm_y
set_io_pin_constraint -pin_names [ports_matching {mom_*}] -region right:$arm_y
set_io_pin_constraint -pin_names [ports_matching {apb_*}] -region top:$arm_x
set_io_pin_constraint -pin_names [ports_matching {rst_n test_mode scan_*}] -region bottom:$arm_x
