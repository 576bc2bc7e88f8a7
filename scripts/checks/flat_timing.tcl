# Flat timing of the top with all four partitions, one mode and one corner
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}
proc finish {} {
    if {[llength $::failures] > 0} {
        puts "FAIL: flat timing $::label, [llength $::failures] findings above"
        exit 1
    }
    puts "PASS: flat timing $::label"
    exit 0
}

set partitions {u_beam0 u_beam1 u_beam2 u_beam3}
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : "(unnamed)"}]

# Inputs, each of which must exist
foreach name {LIBS NETLIST_BEAM NETLIST_TOP SPEF_BEAM SPEF_TOP SDC BUDGET_OUTSIDE BUDGET_INSIDE BUDGET_HOLD_SEND BUDGET_HOLD_RECEIVE WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name not given"
        finish
    }
}
foreach file [concat $::env(LIBS) $::env(NETLIST_BEAM) $::env(NETLIST_TOP) $::env(SPEF_BEAM) $::env(SPEF_TOP) $::env(SDC)] {
    if {![file readable $file] || [file size $file] == 0} {
        fail "missing input $file"
        finish
    }
}

# Design and parasitics
set start [clock seconds]
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST_BEAM)
read_verilog $::env(NETLIST_TOP)
if {![link_design dpm_top]} {
    fail "netlists do not link"
    finish
}
foreach partition $partitions {
    if {[catch {read_spef -path $partition $::env(SPEF_BEAM)} message]} {
        fail "parasitics of $partition not read: $message"
    }
}
if {[catch {read_spef $::env(SPEF_TOP)} message]} {
    fail "parasitics of the top not read: $message"
}
if {[llength $failures] > 0} {
    finish
}

# Nets across the partition edges
# The reader keeps each level's part of a crossing net apart and times the
# net with the driver's part alone, which leaves out the top's wire behind
# every partition output and the partition's wire behind every input. We
# join both parts at the partition pin into one net under the top's name,
# which is where the timer looks for it, and read those nets again. Coupling
# capacitance is grounded, as the reader does by default.
proc spef_nets {file keep} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set names {}
    set nets {}
    set header {}
    set section header
    set lines {}
    foreach line [split $text "\n"] {
        if {$section eq "header"} {
            if {[string match {\*NAME_MAP*} $line]} {
                set section names
            } else {
                lappend header $line
            }
        } elseif {$section eq "names"} {
            if {[string match {\*D_NET *} $line]} {
                set section nets
                set lines [list $line]
            } elseif {[string match {\**} $line]} {
                set space [string first " " $line]
                if {$space > 0} {
                    dict set names [string range $line 0 $space-1] [string range $line $space+1 end]
                }
            }
        } elseif {[string match {\*D_NET *} $line]} {
            set lines [list $line]
        } elseif {$line eq "*END"} {
            if {[{*}$keep $lines $names]} {
                lappend nets $lines
            }
            set lines {}
        } else {
            lappend lines $line
        }
    }
    list $header $names $nets
}
proc crosses_top {partition_ids lines names} {
    foreach line $lines {
        if {[regexp {^\*I (\*\d+):} $line -> id] && [dict exists $partition_ids $id]} {
            return 1
        }
        if {$line eq "*CAP"} {
            return 0
        }
    }
    return 0
}
proc crosses_partition {lines names} {
    foreach line $lines {
        if {[string match {\*P *} $line]} {
            return 1
        }
        if {$line eq "*CAP"} {
            return 0
        }
    }
    return 0
}
# One net as {total connections capacitances resistances}, its nodes named
# by the procs in $namer: own, for the net's internal nodes, pin and port
proc net_parts {lines names namer} {
    lassign $namer own pin port
    set id [lindex [lindex $lines 0] 1]
    set own_nodes {}
    set connections {}
    set capacitances {}
    set resistances {}
    set section ""
    foreach line [lrange $lines 1 end] {
        if {[regexp {^\*(CONN|CAP|RES)} $line -> section]} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] < 2} {
            continue
        }
        set raw [lrange $fields 1 [expr {$section eq "CAP" ? 1 : 2}]]
        if {$section eq "CONN"} {
            lappend own_nodes [lindex $fields 1]
            set raw [lrange $raw 0 0]
        } elseif {$section eq "CAP" && [llength $fields] == 4} {
            # Coupling, either node of which may be the other net's
            set raw [lindex $fields 1]
            if {$raw ni $own_nodes && [string first "$id:" $raw] != 0} {
                set raw [lindex $fields 2]
            }
        }
        set nodes {}
        foreach node $raw {
            if {[regexp {^(\*\d+):(.+)$} $node -> owner suffix]} {
                if {$owner eq $id} {
                    lappend nodes [{*}$own $suffix]
                } else {
                    lappend nodes [{*}$pin [dict get $names $owner] $suffix]
                }
            } else {
                lappend nodes [{*}$port $node]
            }
        }
        switch $section {
            CONN {
                lappend connections [list [lindex $fields 0] [lindex $nodes 0] [lindex $fields 2]]
            }
            CAP {
                lappend capacitances [list [lindex $nodes 0] [lindex $fields end]]
            }
            RES {
                lappend resistances [list {*}$nodes [lindex $fields 3]]
            }
        }
    }
    list [lindex [lindex $lines 0] 2] $connections $capacitances $resistances
}

proc stitch {top_file partition_file partitions out_file} {
    lassign [spef_nets $partition_file crosses_partition] - partition_names partition_nets
    set port_nets {}
    foreach lines $partition_nets {
        foreach line $lines {
            if {[regexp {^\*P (\S+) } $line -> port]} {
                dict set port_nets $port $lines
            }
        }
    }
    set partition_ids {}
    set channel [open $top_file]
    while {[gets $channel line] >= 0 && ![string match {\*D_NET *} $line]} {
        if {[regexp {^(\*\d+) (\S+)$} $line -> id name] && $name in $partitions} {
            dict set partition_ids $id $name
        }
    }
    close $channel
    lassign [spef_nets $top_file [list crosses_top $partition_ids]] header names top_nets

    set channel [open $out_file w]
    puts $channel [join $header "\n"]
    set joined 0
    foreach lines $top_nets {
        set net [dict get $names [lindex [lindex $lines 0] 1]]

        # Partition pins on the net
        set crossings {}
        foreach line $lines {
            if {[regexp {^\*I (\*\d+):(\S+) } $line -> owner port] && [dict exists $partition_ids $owner]} {
                set partition [dict get $partition_ids $owner]
                if {![dict exists $port_nets $port]} {
                    continue
                }
                set inner [dict get $port_nets $port]
                lappend crossings [list $partition $port $inner]
            }
        }
        if {[llength $crossings] == 0} {
            continue
        }

        # Both levels' parts, joined at a node of their own for each pin
        set junctions {}
        foreach crossing $crossings {
            dict set junctions [lindex $crossing 0]:[lindex $crossing 1] "$net:[expr {900000 + [dict size $junctions]}]"
        }
        set parts [list [net_parts $lines $names [list \
            [list apply {{net suffix} {return "$net:$suffix"}} $net] \
            [list apply {{junctions name suffix} {
                if {[dict exists $junctions $name:$suffix]} {
                    return [dict get $junctions $name:$suffix]
                }
                return "$name:$suffix"
            }} $junctions] \
            [list apply {{node} {return $node}}]]]]
        set offset 0
        foreach crossing $crossings {
            lassign $crossing partition port inner
            incr offset 1000000
            lappend parts [net_parts $inner $partition_names [list \
                [list apply {{net offset suffix} {return "$net:[expr {$offset + $suffix}]"}} $net $offset] \
                [list apply {{partition name suffix} {return "$partition/$name:$suffix"}} $partition] \
                [list apply {{junction node} {return $junction}} [dict get $junctions $partition:$port]]]]
        }

        set total 0.0
        set connections {}
        set capacitances {}
        set resistances {}
        foreach part $parts {
            lassign $part part_total part_connections part_capacitances part_resistances
            set total [expr {$total + $part_total}]
            foreach connection $part_connections {
                lassign $connection kind node direction
                if {$kind eq "*I" && $node ni [dict values $junctions]} {
                    lappend connections "*I $node $direction"
                } elseif {$kind eq "*P" && $part eq [lindex $parts 0]} {
                    lappend connections "*P $node $direction"
                }
            }
            lappend capacitances {*}$part_capacitances
            lappend resistances {*}$part_resistances
        }
        puts $channel "\n*D_NET $net $total\n*CONN\n[join $connections "\n"]\n*CAP"
        set index 0
        foreach capacitance $capacitances {
            puts $channel "[incr index] [join $capacitance]"
        }
        puts $channel "*RES"
        set index 0
        foreach resistance $resistances {
            puts $channel "[incr index] [join $resistance]"
        }
        puts $channel "*END"
        incr joined
    }
    close $channel
    return $joined
}
file mkdir $::env(WORK)
set joined_spef [file join $::env(WORK) joined.spef]
set joined [stitch $::env(SPEF_TOP) $::env(SPEF_BEAM) $partitions $joined_spef]
puts "nets joined across partition edges: $joined"
if {$joined == 0 || [catch {read_spef $joined_spef} message]} {
    fail "crossing nets not joined: [expr {$joined == 0 ? "none found" : $message}]"
    finish
}

# The SDC is sourced rather than read, so that its period and uncertainty
# stay visible here. Port budgets follow the built tree only when the flag is
# set first.
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
foreach name {period setup_uncertainty hold_uncertainty} {
    if {![info exists ::$name]} {
        fail "the constraints set no $name"
        finish
    }
}
puts [format "loaded in %d s" [expr {[clock seconds] - $start}]]

# Nets without parasitics
# Unused SRAM outputs, spare address bits and tie cells drive no load and
# have no extracted net; any other driver without one fails.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set counts {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
        dict set counts $section $count
        continue
    }
    if {![regexp {^ (\S+)$} $line -> name] || $section eq ""} {
        continue
    }
    set loaded 0
    foreach pin [get_pins -quiet $name] {
        foreach net [get_nets -quiet -of_objects $pin] {
            incr loaded [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        }
    }
    foreach port [get_ports -quiet $name] {
        foreach net [get_nets -quiet [get_full_name $port]] {
            incr loaded [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        }
    }
    if {$loaded > 0} {
        dict lappend counts "$section with loads" $name
    }
}
if {![dict exists $counts unannotated] || ![dict exists $counts "partially unannotated"]} {
    fail "no parasitic annotation summary"
    finish
}
set loaded_unannotated [expr {[dict exists $counts "unannotated with loads"] ? [dict get $counts "unannotated with loads"] : {}}]
set loaded_partial [expr {[dict exists $counts "partially unannotated with loads"] ? [dict get $counts "partially unannotated with loads"] : {}}]
puts [format "drivers without parasitics: %d, %d of them with loads; partly annotated: %d" \
    [dict get $counts unannotated] [llength $loaded_unannotated] [dict get $counts "partially unannotated"]]
if {[llength $loaded_unannotated] > 0} {
    fail "[llength $loaded_unannotated] loaded drivers without parasitics, first [lindex $loaded_unannotated 0]"
}
if {[dict get $counts "partially unannotated"] > 0} {
    fail "[dict get $counts "partially unannotated"] drivers with partial parasitics"
}

# Mean clock arrival at each level's registers, midway between early and
# late. Registers that clk does not reach in this mode are left out, as the
# clock check leaves them out: in func the APB registers behind the clock mux
# see apb_clk, whose early arrival pulled the top's mean down by 0.03 ns.
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e9}
}
set top_arrivals {}
set partition_arrivals {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [string match *gcp* [get_property $cell ref_name]]} {
        continue
    }
    if {[lsearch -exact [get_name [get_property $pin clocks]] clk] < 0} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![finite $late] || ![finite $early]} {
        continue
    }
    if {[string match u_beam* [get_full_name $pin]]} {
        lappend partition_arrivals [expr {($late + $early) / 2.0}]
    } else {
        lappend top_arrivals [expr {($late + $early) / 2.0}]
    }
}
if {[llength $top_arrivals] == 0 || [llength $partition_arrivals] == 0} {
    fail "no clocked registers at one level ([llength $top_arrivals] top, [llength $partition_arrivals] partitions)"
    finish
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set mean(top) [mean $top_arrivals]
set mean(partition) [mean $partition_arrivals]
puts [format "mean clock arrival: top %.3f ns (%d registers), partitions %.3f ns (%d registers)" \
    $mean(top) [llength $top_arrivals] $mean(partition) [llength $partition_arrivals]]

# Worst path of all
proc describe {path_end} {
    format "%s -> %s" [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}
proc worst {path_ends} {
    set worst ""
    foreach path_end $path_ends {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}
foreach {check delay} {setup max hold min} {
    set path_end [worst [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]]
    if {$path_end eq "" || ![finite [get_property $path_end slack]]} {
        fail "no constrained $check path"
        continue
    }
    set slack [get_property $path_end slack]
    puts [format "worst %s, all paths: %.3f ns, %s" $check $slack [describe $path_end]]
    if {$slack < 0} {
        fail [format "%s slack %.3f ns" $check $slack]
    }
}

# Boundary paths
# The point where a path crosses a partition's edge is the first leaf pin on
# the far side on the way in, and the last one inside on the way out. The
# whole crossing net thus counts to the top both ways, though part of its
# wire lies inside the partition.
proc inside {pin} {
    string match u_beam*/* [get_full_name $pin]
}
proc crossing {path_end direction} {
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {$previous ne ""} {
            if {$direction eq "in" && ![inside [get_property $previous pin]] && [inside $pin]} {
                return [get_property $point arrival]
            }
            if {$direction eq "out" && [inside [get_property $previous pin]] && ![inside $pin]} {
                return [get_property $previous arrival]
            }
        }
        set previous $point
    }
    return ""
}

# Only paths from clk to clk: the crossings from apb_clk are bounded by a
# maximum delay without clock latency, which no budget splits.
set registers [all_registers -clock clk -edge_triggered -clock_pins]
set endpoints [all_registers -clock clk -edge_triggered -data_pins]
set reserve [expr {$period - $setup_uncertainty - $::env(BUDGET_OUTSIDE) - $::env(BUDGET_INSIDE)}]
foreach direction {in out} {
    set pins [get_pins -of_objects [get_cells $partitions] -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]"]
    set pins [lsearch -all -inline -not -glob [lmap pin $pins {get_full_name $pin}] */clk]
    if {$direction eq "in"} {
        set launch top
        set capture partition
    } else {
        set launch partition
        set capture top
    }
    foreach {check delay} {setup max hold min} {
        set path_ends [find_timing_paths -path_delay $delay -from $registers -through [get_pins $pins] -to $endpoints \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        set path_end [worst $path_ends]
        if {$path_end eq ""} {
            fail "no $check path from the $launch into the $capture"
            continue
        }
        set slack [get_property $path_end slack]
        puts [format "worst %s, %s to %s: %.3f ns over %d endpoints, %s" $check $launch $capture $slack \
            [llength $path_ends] [describe $path_end]]
        if {$slack < 0} {
            fail [format "%s slack %.3f ns from the %s into the %s" $check $slack $launch $capture]
        }

        # Share of each side. For setup, the launch side from its own level's
        # mean clock arrival to the edge and the capture side the rest of the
        # path against its own level's mean, which with the offset of the means
        # add up to the period less the uncertainty. For hold, both count from
        # the partition's mean arrival, as the boundary contract does: the
        # sender's part is how late after it the edge changes, the receiver's
        # the hold slack that it would keep for a change right at it, and the
        # two add up to the path's slack.
        set most_launch ""
        set most_capture ""
        set unparsed 0
        foreach path_end $path_ends {
            set edge [crossing $path_end $direction]
            set slack [get_property $path_end slack]
            if {$edge eq "" || ![finite $edge] || ![finite $slack]} {
                incr unparsed
                continue
            }
            if {$check eq "setup"} {
                set launch_part [expr {$edge - $mean($launch)}]
                set capture_part [expr {$period - $setup_uncertainty - $slack - $edge + $mean($capture)}]
                set launch_key $launch_part
                set capture_key $capture_part
            } else {
                set launch_part [expr {$edge - $mean(partition)}]
                set capture_part [expr {$slack - $edge + $mean(partition)}]
                set launch_key [expr {-$launch_part}]
                set capture_key [expr {-$capture_part}]
            }
            if {$most_launch eq "" || $launch_key > [lindex $most_launch 0]} {
                set most_launch [list $launch_key $launch_part $path_end]
            }
            if {$most_capture eq "" || $capture_key > [lindex $most_capture 0]} {
                set most_capture [list $capture_key $capture_part $path_end]
            }
        }
        if {$unparsed > 0} {
            fail "$unparsed $check paths from the $launch into the $capture without a crossing point"
        }
        if {$most_launch eq ""} {
            continue
        }
        foreach {side most role} [list $launch $most_launch send $capture $most_capture receive] {
            set budget [expr {$side eq "top" ? $::env(BUDGET_OUTSIDE) : $::env(BUDGET_INSIDE)}]
            set figure [lindex $most 1]
            if {$check eq "setup"} {
                set verdict [expr {$figure <= $budget ? "within" : "OVER"}]
                puts [format "  %s budget, %s side: %.3f of %.2f ns used (%s), %s" $check $side $figure $budget $verdict \
                    [describe [lindex $most 2]]]
                if {$verdict ne "within"} {
                    fail [format "%s budget of the %s side over by %.3f ns" $check $side [expr {$figure - $budget}]]
                }
            } else {
                set least [expr {$role eq "send" ? $::env(BUDGET_HOLD_SEND) : $::env(BUDGET_HOLD_RECEIVE)}]
                set verdict [expr {$figure >= $least ? "within" : "SHORT"}]
                puts [format "  %s budget, %s side (%s): %.3f ns, at least %.2f (%s), %s" $check $side $role $figure $least \
                    $verdict [describe [lindex $most 2]]]
                if {$verdict ne "within"} {
                    fail [format "%s budget of the %s side short by %.3f ns" $check $side [expr {$least - $figure}]]
                }
            }
        }
    }
}
puts [format "reserve %.2f ns; mean arrivals top minus partitions %+.3f ns" $reserve [expr {$mean(top) - $mean(partition)}]]
puts [format "run time %d s" [expr {[clock seconds] - $start}]]
finish
