# Core clock arrivals across both levels, read flat from the routed netlists
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}
proc finish {} {
    if {[llength $::failures] > 0} {
        puts "FAIL: clock measurements, [llength $::failures] findings above"
        exit 1
    }
    puts "PASS: clock measurements"
    exit 0
}

set insertion_limit 5.1
set skew_limit 0.7
set tap_limit 0.100
set offset_limit 0.150
set partitions {u_beam0 u_beam1 u_beam2 u_beam3}

# Inputs, each of which must exist
foreach name {LIBS NETLIST_BEAM NETLIST_TOP SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name not given"
        finish
    }
}
foreach file [concat $::env(LIBS) $::env(NETLIST_BEAM) $::env(NETLIST_TOP) $::env(SDC)] {
    if {![file readable $file]} {
        fail "missing input $file"
        finish
    }
}

# Without both levels' extracted parasitics there is no real figure, but we
# still measure, so that the reader sees how far the estimate is from it.
set real_figures 1
set spef_beam [expr {[info exists ::env(SPEF_BEAM)] ? $::env(SPEF_BEAM) : ""}]
set spef_top [expr {[info exists ::env(SPEF_TOP)] ? $::env(SPEF_TOP) : ""}]
foreach {level file} [list dpm_beam $spef_beam dpm_top $spef_top] {
    if {$file eq "" || ![file readable $file]} {
        fail "no extracted parasitics of $level ([expr {$file eq "" ? "none given" : $file}]): the layout is not routed, so no figure below is real"
        set real_figures 0
    }
}

foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST_BEAM)
read_verilog $::env(NETLIST_TOP)
link_design dpm_top
if {$real_figures} {
    foreach partition $partitions {
        read_spef -path $partition $spef_beam
    }
    read_spef $spef_top
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Sinks of the core clock: flops and SRAM clock pins, not the clock gates
set sinks {}
set top_arrivals {}
set partition_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match *gcp* $cell] || [lsearch -exact [get_name [get_property $pin clocks]] clk] < 0} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
        fail "no clock arrival at [get_full_name $pin]"
        continue
    }
    lappend sinks $pin
    if {[string match u_beam* [get_full_name $pin]]} {
        lappend partition_arrivals $arrival
    } else {
        lappend top_arrivals $arrival
    }
}
if {[llength $top_arrivals] == 0 || [llength $partition_arrivals] == 0} {
    fail "no clock sinks found at one level ([llength $top_arrivals] top, [llength $partition_arrivals] partition)"
    finish
}

# A layout without a tree drives its sinks from the port or the clock gates,
# and gives ideal-looking figures. We count sinks that hang from a buffer or
# an inverter.
set buffered 0
foreach pin $sinks {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_property [get_cells -of_objects $driver] ref_name]
        if {[regexp {^sg13g2_(buf|inv)} $cell]} {
            incr buffered
        }
    }
}
puts "sinks on a clock tree buffer: $buffered of [llength $sinks]"
if {$buffered < 0.9 * [llength $sinks]} {
    fail "no clock tree: most sinks hang from the port or a clock gate"
    set real_figures 0
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set all_arrivals [concat $top_arrivals $partition_arrivals]
set latest [tcl::mathfunc::max {*}$all_arrivals]
set earliest [tcl::mathfunc::min {*}$all_arrivals]
set skew [expr {$latest - $earliest}]
set offset [expr {[mean $top_arrivals] - [mean $partition_arrivals]}]
puts [format "sinks: %d top, %d partitions" [llength $top_arrivals] [llength $partition_arrivals]]
puts [format "insertion delay: %.3f ns (limit %.1f)" $latest $insertion_limit]
puts [format "skew over all sinks: %.3f ns (limit %.1f), earliest %.3f" $skew $skew_limit $earliest]
puts [format "mean arrival: top %.3f ns, partitions %.3f ns, offset %+.3f ns (limit %.3f)" \
    [mean $top_arrivals] [mean $partition_arrivals] $offset $offset_limit]

# Tap arrivals, at the first cells behind each partition's clock pin
set taps {}
foreach partition $partitions {
    set arrivals {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $partition/clk]] {
        if {[get_property $pin direction] eq "input"} {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && $arrival > -1e9 && $arrival < 1e9} {
                lappend arrivals $arrival
            }
        }
    }
    if {[llength $arrivals] == 0} {
        fail "no clock arrival behind $partition/clk"
        continue
    }
    set arrival [tcl::mathfunc::min {*}$arrivals]
    lappend taps $arrival
    puts [format "tap %s/clk: %.3f ns" $partition $arrival]
}
set tap_spread inf
if {[llength $taps] == [llength $partitions]} {
    set tap_spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
    puts [format "tap spread: %.3f ns (limit %.3f)" $tap_spread $tap_limit]
}

# Verdicts
if {!$real_figures} {
    fail "the figures above come from ideal or estimated clocks and are not checked"
    finish
}
if {$latest > $insertion_limit} {
    fail [format "insertion delay %.3f ns over %.1f" $latest $insertion_limit]
}
if {$skew > $skew_limit} {
    fail [format "skew %.3f ns over %.1f" $skew $skew_limit]
}
if {$tap_spread > $tap_limit} {
    fail [format "tap arrivals spread %.3f ns, over %.3f" $tap_spread $tap_limit]
}
if {abs($offset) > $offset_limit} {
    fail [format "mean arrivals of top and partitions %.3f ns apart, over %.3f" $offset $offset_limit]
}
finish
