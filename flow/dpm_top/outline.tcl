# Square die: two partitions and the spine on each side
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set partition [$db findMaster $::env(PARTITION)]
set partition_width [expr {double([$partition getWidth]) / $dbu}]
set partition_height [expr {double([$partition getHeight]) / $dbu}]

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        break
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Square die on both the site and the row grid, so that the core fills it
# exactly, with a spine of at least the given width both ways
set site_step [expr {round($site_width * 100)}]
set row_step [expr {round($row_height * 100)}]
set a $site_step
set b $row_step
while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
}
set step [expr {$site_step * $row_step / $a / 100.0}]
set side [expr {max(2 * $partition_width, 2 * $partition_height) + $::env(SPINE_WIDTH)}]
set side [expr {ceil($side / $step) * $step}]
set die_width $side
set die_height $side
set spine_x [expr {$side - 2 * $partition_width}]
set spine_y [expr {$side - 2 * $partition_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) $::env(DIE_AREA)
unset -nocomplain ::env(CORE_UTILIZATION)
puts [format "outline: partition %.2f x %.2f um, spine %.2f x %.2f um, die %.2f x %.2f um" \
    $partition_width $partition_height $spine_x $spine_y $die_width $die_height]
