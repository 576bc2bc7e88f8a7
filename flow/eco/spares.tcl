# Spare cells for a later metal-only change: clusters over the spine, placed
# so that every top register has one within reach, every input tied

# Two kinds of cluster, alternated, so that every register has the common
# gates near and the rest one cluster further
set spare_kinds {
    {inv sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 ao21 sg13g2_a21oi_1 xor2 sg13g2_xor2_1 flop sg13g2_dfrbpq_1}
    {inv sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 oa21 sg13g2_o21ai_1 mux2 sg13g2_mux2_1 buf sg13g2_buf_2 flop sg13g2_dfrbpq_1}
}

# Cluster centres: a greedy cover of the registers, binned on a square grid
proc spare_centres {reach bin} {
    set counts [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [[$inst getMaster] findMTerm D] eq "NULL"} {
            continue
        }
        lassign [inst_center $inst] x y
        dict incr counts [list [expr {$x / $bin}] [expr {$y / $bin}]]
    }
    set span [expr {int(ceil(double($reach) / $bin))}]
    set limit [expr {double($reach) * $reach / $bin / $bin}]
    set open [dict keys $counts]
    set centres {}
    while {[llength $open]} {
        set best {}
        set best_count -1
        foreach candidate $open {
            lassign $candidate cx cy
            set count 0
            foreach other $open {
                lassign $other ox oy
                set dx [expr {$ox - $cx}]
                set dy [expr {$oy - $cy}]
                if {$dx * $dx + $dy * $dy <= $limit} {
                    incr count [dict get $counts $other]
                }
            }
            if {$count > $best_count} {
                set best $candidate
                set best_count $count
            }
        }
        lassign $best cx cy
        lappend centres [list [expr {$cx * $bin + $bin / 2}] [expr {$cy * $bin + $bin / 2}]]
        set open [lmap other $open {
            lassign $other ox oy
            expr {($ox - $cx) ** 2 + ($oy - $cy) ** 2 <= $limit ? [continue] : $other}
        }]
    }
    return $centres
}

proc spare_arm {x y} {
    set box [[ord::get_db_block] getDieArea]
    set dx [expr {$x - ([$box xMin] + [$box xMax]) / 2}]
    set dy [expr {$y - ([$box yMin] + [$box yMax]) / 2}]
    if {abs($dx) < 200000 && abs($dy) < 200000} {
        return center
    }
    if {abs($dx) > abs($dy)} {
        return [expr {$dx > 0 ? "east" : "west"}]
    }
    return [expr {$dy > 0 ? "north" : "south"}]
}

proc add_spares {reach} {
    global spare_kinds
    set block [ord::get_db_block]
    set db [ord::get_db]
    set added {}
    set index [dict create]
    set report {}
    foreach centre [spare_centres $reach 50000] {
        lassign $centre x y
        set arm [spare_arm $x $y]
        dict incr index $arm
        set cluster spare_${arm}_[dict get $index $arm]

        set spare_cells [lindex $spare_kinds [expr {[llength $report] % 2}]]
        set first [llength $added]

        # The n-th input of every cell goes to the n-th tie cell. Two pins of
        # one cell on one tie net left the extraction without the second pin.
        set ties {}
        foreach {kind master} {low_0 sg13g2_tielo low_1 sg13g2_tielo high sg13g2_tiehi} {
            set tie [odb::dbInst_create $block [$db findMaster $master] ${cluster}_tie_$kind]
            set net [odb::dbNet_create $block ${cluster}_tie_${kind}_net]
            [$tie findITerm [expr {$kind eq "high" ? "L_HI" : "L_LO"}]] connect $net
            lappend ties $net
            lappend added $tie
        }
        foreach {kind master} $spare_cells {
            set inst [odb::dbInst_create $block [$db findMaster $master] ${cluster}_$kind]
            set input 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                $iterm connect [lindex $ties $input]
                incr input
            }
            lappend added $inst
        }
        foreach inst [lrange $added $first end] {
            place_at $inst $x $y
            $inst setDoNotTouch 1
        }
        lappend report [list $cluster [expr {$x / 1000.0}] [expr {$y / 1000.0}] {*}[dict values $spare_cells]]
    }
    return [list $added $report]
}

# Distance from each top register to the nearest spare flop
proc spare_reach {} {
    set block [ord::get_db_block]
    set spares {}
    foreach inst [$block getInsts] {
        if {[string match spare_*_flop [$inst getName]]} {
            lappend spares [inst_center $inst]
        }
    }
    set worst 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL" || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [inst_center $inst] x y
        set nearest 1e12
        foreach point $spares {
            set gap [expr {hypot($x - [lindex $point 0], $y - [lindex $point 1])}]
            if {$gap < $nearest} {
                set nearest $gap
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
        }
    }
    return [expr {$worst / 1000.0}]
}
