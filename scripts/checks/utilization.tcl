# Utilization of a partition's core, or of the top's spine around its partitions
set kind $::env(KIND)
if {$kind ni {partition spine}} {
    puts "FAIL: KIND must be partition or spine, not $kind"
    exit 1
}
set target [expr {double($::env(TARGET))}]
set tolerance [expr {double($::env(TOLERANCE))}]

if {![file readable $::env(DEF_IN)]} {
    puts "FAIL: missing layout $::env(DEF_IN)"
    exit 1
}
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
proc area {box} {
    expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $::micron / $::micron}
}

# Overlap of a box with the core
set core [$block getCoreArea]
proc core_overlap {x0 y0 x1 y1} {
    set core $::core
    set width [expr {min($x1, [$core xMax]) - max($x0, [$core xMin])}]
    set height [expr {min($y1, [$core yMax]) - max($y0, [$core yMin])}]
    if {$width <= 0 || $height <= 0} {
        return 0.0
    }
    expr {double($width) * $height / $::micron / $::micron}
}

# Keep-outs that the floorplan drew around macros and blocks
set keepouts {}
foreach blockage [$block getBlockages] {
    set owner [$blockage getInstance]
    if {$owner ne "NULL"} {
        dict set keepouts [$owner getName] [$blockage getBBox]
    }
}

# Standard cells, and macros or blocks with their keep-outs
set cells 0.0
set cell_count 0
set macros 0.0
set taken 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set box [$inst getBBox]
    if {[string match BLOCK* $type]} {
        incr macro_count
        set macros [expr {$macros + [area $box]}]
        if {[dict exists $keepouts [$inst getName]]} {
            set box [dict get $keepouts [$inst getName]]
        }
        set taken [expr {$taken + [core_overlap [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}]
    } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
        incr cell_count
        set cells [expr {$cells + [area [$master getPlacementBoundary]]}]
    }
}
if {$cell_count == 0} {
    puts "FAIL: no standard cells in $::env(DEF_IN)"
    exit 1
}

set core_area [area $core]
set free [expr {$core_area - $taken}]
if {$free <= 0} {
    puts "FAIL: no free area left in the core"
    exit 1
}
set overall [expr {100.0 * ($cells + $macros) / $core_area}]
set over_free [expr {100.0 * $cells / $free}]
puts [format "%s: core %.0f um2, %d standard cells %.0f um2, %d macros %.0f um2, free area %.0f um2" \
    [$block getName] $core_area $cell_count $cells $macro_count $macros $free]
puts [format "cells and macros over core: %.1f%%" $overall]
puts [format "cells over free area: %.1f%%" $over_free]

# The partition's outline is sized with cells and SRAMs over the core; the
# spine's figure is the top's own cells over what the partitions leave.
if {$kind eq "partition"} {
    set figure $overall
    set name "partition utilization"
    set low [expr {$target - $tolerance}]
    set high [expr {$target + $tolerance}]
} else {
    set figure $over_free
    set name "spine utilization"
    set low 0.0
    set high $target
}
if {$figure < $low || $figure > $high} {
    puts [format "FAIL: %s %.1f%%, outside %.1f%% to %.1f%%" $name $figure $low $high]
    exit 1
}
puts [format "PASS: %s %.1f%%, within %.1f%% to %.1f%%" $name $figure $low $high]
