# Core outline from the synthesized netlist, scan flops included
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
        continue
    }
    regsub {^sg13g2_df} [$master getName] sg13g2_sdf twin_name
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

# Square core at the target utilization, on the site and row grid
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization $::env(CORE_TARGET_UTILIZATION)
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]

set space $::env(CORE_EDGE_SPACE)
set space_x [expr {ceil($space / $site_width) * $site_width}]
set space_y [expr {ceil($space / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $space_x}]
set die_height [expr {$core_height + 2 * $space_y}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $space_x $space_y [expr {$space_x + $core_width}] [expr {$space_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
puts [format "outline: cells %.0f um2 with scan, SRAMs %.0f um2, core %.2f x %.2f um, utilization %.3f" \
    $cell_area $macro_area $core_width $core_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
