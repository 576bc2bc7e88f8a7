# TopMetal2 wide-line spacing: lines over 5 um wide that run beside another
# line for more than 50 um keep 5 um from it
set wide 5.0
set run 50.0
set space 5.0
set layer_name TopMetal2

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

# Signal wiring on this layer is not read below, so it must not be there.
set def [open $::env(DEF_IN)]
set in_nets 0
set signal_segments 0
while {[gets $def line] >= 0} {
    if {[regexp {^NETS\s} $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        set in_nets 0
    } elseif {$in_nets && [regexp "\\m$layer_name\\M" $line]} {
        incr signal_segments
    }
}
close $def
if {$signal_segments > 0} {
    puts "FAIL: $signal_segments signal wire segments on $layer_name, which this check does not measure"
    exit 1
}

# Shapes: special wires (straps, rings) and pins, in um
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer_name} {
                continue
            }
            lappend shapes [list [$net getName] \
                [expr {[$sbox xMin] / $micron}] [expr {[$sbox yMin] / $micron}] \
                [expr {[$sbox xMax] / $micron}] [expr {[$sbox yMax] / $micron}]]
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $layer_name} {
                continue
            }
            lappend shapes [list [$bterm getName] \
                [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
                [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
        }
    }
}

# Each pair with a wide line in it: gap across, run along
set widest 0.0
set wide_count 0
set violations 0
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $shapes $i] net_a ax0 ay0 ax1 ay1
    set width_a [expr {min($ax1 - $ax0, $ay1 - $ay0)}]
    set widest [expr {max($widest, $width_a)}]
    if {$width_a > $wide} {
        incr wide_count
    }
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $shapes $j] net_b bx0 by0 bx1 by1
        set width_b [expr {min($bx1 - $bx0, $by1 - $by0)}]
        if {$width_a <= $wide && $width_b <= $wide} {
            continue
        }
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set overlap_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
        set overlap_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
        if {$gap_y > 0 && $overlap_x > $run && $gap_y < $space} {
            set gap $gap_y
            set length $overlap_x
        } elseif {$gap_x > 0 && $overlap_y > $run && $gap_x < $space} {
            set gap $gap_x
            set length $overlap_y
        } else {
            continue
        }
        incr violations
        if {$violations <= 10} {
            puts [format "FAIL: %s (%.2f, %.2f)-(%.2f, %.2f) and %s (%.2f, %.2f)-(%.2f, %.2f): %.2f um apart over %.1f um" \
                $net_a $ax0 $ay0 $ax1 $ay1 $net_b $bx0 $by0 $bx1 $by1 $gap $length]
        }
    }
}

puts [format "%s: %d shapes on %s, widest %.2f um, %d wider than %.1f um" \
    [$block getName] $count $layer_name $widest $wide_count $wide]
if {$count == 0 && [info exists ::env(EXPECT_SHAPES)] && $::env(EXPECT_SHAPES)} {
    puts "FAIL: no $layer_name shapes found, where the power grid should have them"
    exit 1
}
if {$violations > 0} {
    puts "FAIL: $violations pairs of $layer_name lines closer than $space um"
    exit 1
}
puts "PASS: $layer_name wide-line spacing of [$block getName]"
