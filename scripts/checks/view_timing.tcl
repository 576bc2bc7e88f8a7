# The top timed from its hand-off views alone, one mode, corner and port drive
set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}
proc finish {} {
    if {[llength $::failures] > 0} {
        puts "FAIL: view timing $::label, [llength $::failures] findings above"
        exit 1
    }
    puts "PASS: view timing $::label"
    exit 0
}

set block dpm_top
set instance u_block
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : "(unnamed)"}]

# Inputs, each of which must exist
foreach name {LEF LIB SDC CELL_LIB MODE DRIVE PORTS WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name not given"
        finish
    }
}
foreach name {LEF LIB SDC CELL_LIB PORTS} {
    set file $::env($name)
    if {![file readable $file] || [file size $file] == 0} {
        fail "missing input $file"
    }
}
if {$::env(DRIVE) ni {ideal driver}} {
    fail "DRIVE is $::env(DRIVE), not ideal or driver"
}
if {[llength $failures] > 0} {
    finish
}
set untimed [expr {[info exists ::env(UNTIMED)] ? $::env(UNTIMED) : {}}]
set unheld [expr {[info exists ::env(UNHELD)] ? $::env(UNHELD) : {}}]

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# Constraints a chip team can read
# The file has to stand alone, with every port budget a plain number: no
# sourced helper, and nothing that names an object inside the block, which
# its timing model does not have.
set sdc_lines [split [read_text $::env(SDC)] \n]
foreach {what pattern} {
    "a sourced file" {^\s*source\s}
    "a reference pin" {-reference_pin}
    "the sign-off helper" {(at_mean_arrival|mean_clock_arrival)}
    "an inner pin, cell or net" {get_(pins|cells|nets)\s}
} {
    set found [lsearch -all -regexp $sdc_lines $pattern]
    if {[llength $found] > 0} {
        fail "[file tail $::env(SDC)] has $what on [llength $found] lines, first line [expr {[lindex $found 0] + 1}]"
    }
}

# Abstract pins
# Signal pins of the block's macro, with their directions; supply pins are
# left to the chip's grid.
set pins {}
set in_macro 0
set pin ""
foreach line [split [read_text $::env(LEF)] \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        MACRO {
            set in_macro [expr {[lindex $words 1] eq $block}]
        }
        PIN {
            if {$in_macro} {
                set pin [lindex $words 1]
                set direction ""
                set use SIGNAL
            }
        }
        DIRECTION {
            set direction [lindex $words 1]
        }
        USE {
            set use [lindex $words 1]
        }
        END {
            if {$pin ne "" && [lindex $words 1] eq $pin} {
                if {$use in {SIGNAL CLOCK}} {
                    dict set pins $pin $direction
                }
                set pin ""
            } elseif {$in_macro && [lindex $words 1] eq $block} {
                set in_macro 0
            }
        }
    }
}
if {[dict size $pins] == 0} {
    fail "no signal pins of $block in [file tail $::env(LEF)]"
    finish
}

# Harness netlist
# Bus bits become one bus port each, which the model's buses take whole.
set ports {}
dict for {pin direction} $pins {
    if {[regexp {^(.+)\[(\d+)\]$} $pin -> base index]} {
        dict lappend ports $base [list $index $direction]
    } else {
        dict set ports $pin [list [list "" $direction]]
    }
}
set declarations {}
set connections {}
dict for {name bits} $ports {
    set directions [lsort -unique [lmap bit $bits {lindex $bit 1}]]
    if {[llength $directions] != 1 || $directions ni {INPUT OUTPUT INOUT}} {
        fail "pin $name has direction $directions"
        continue
    }
    set kind [string tolower $directions]
    set indices [lmap bit $bits {lindex $bit 0}]
    if {$indices eq {{}}} {
        lappend declarations "  $kind $name;"
    } else {
        set indices [lsort -integer $indices]
        set low [lindex $indices 0]
        set high [lindex $indices end]
        if {$high - $low + 1 != [llength $indices]} {
            fail "bus $name has gaps: [llength $indices] bits from $low to $high"
            continue
        }
        lappend declarations "  $kind \[$high:$low\] $name;"
    }
    lappend connections ".$name\($name\)"
}
if {[llength $failures] > 0} {
    finish
}
file mkdir $::env(WORK)
set harness [file join $::env(WORK) harness.v]
set channel [open $harness w]
puts $channel "// Harness for timing $block from its views, written by view_timing.tcl"
puts $channel "module ${block}_harness ([join [dict keys $ports] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $block $instance ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# Views
foreach lib [list $::env(CELL_LIB) $::env(LIB)] {
    if {[catch {read_liberty $lib} message]} {
        fail "[file tail $lib] does not read: $message"
        finish
    }
}
with_output_to_variable units {report_units}
if {![regexp {time 1ns} $units] || ![regexp {capacitance 1pF} $units]} {
    fail "units are not ns and pF: [join [split [string trim $units] \n] {, }]"
    finish
}
if {[llength [get_lib_cells -quiet */$block]] != 1} {
    fail "[file tail $::env(LIB)] holds no single cell $block"
    finish
}
if {[catch {read_verilog $harness} message] || [catch {link_design ${block}_harness} linked] || !$linked} {
    fail "harness does not link with the model"
    finish
}

# The model's pins against the abstract's, each bit on its own port
set model_pins {}
foreach model_pin [get_pins -of_objects [get_cells $instance]] {
    set name [string range [get_full_name $model_pin] [string length $instance/] end]
    dict set model_pins $name 1
    if {![dict exists $pins $name]} {
        fail "model pin $name is not in the abstract"
        continue
    }
    set net [get_nets -quiet -of_objects $model_pin]
    if {$net eq "" || [get_full_name $net] ne $name} {
        fail "model pin $name is not joined to port $name"
    }
}
foreach name [dict keys $pins] {
    if {![dict exists $model_pins $name]} {
        fail "abstract pin $name is not in the model"
    }
}
puts [format "pins: %d in the abstract, %d in the model" [dict size $pins] [dict size $model_pins]]

# Constraints and port environment
# The timer keeps a driving cell under a later input transition, so the
# file's own port drive is left out and each run sets its own.
set applied [file join $::env(WORK) constraints.sdc]
set channel [open $applied w]
puts $channel [join [lsearch -all -inline -not -regexp $sdc_lines {^set_(driving_cell|input_transition)\s}] \n]
close $channel
if {[catch {read_sdc $applied} message]} {
    fail "[file tail $::env(SDC)] does not read: $message"
    finish
}
foreach name [concat $untimed $unheld] {
    if {[llength [get_ports -quiet $name]] != 1} {
        fail "no port $name, which is listed as untimed"
    }
}

# Driver and load of each port, from the port entries of the sign-off
# configuration (mode, name pattern, driving cell, load in fF). The clock
# pins keep their driver in both runs: an ideal edge there lowers the
# model's hold requirement and would hide a miss at the data inputs.
set entries {}
foreach line [split [read_text $::env(PORTS)] \n] {
    if {[llength $line] == 4 && [lindex $line 0] in [list $::env(MODE) *]} {
        lappend entries [lrange $line 1 end]
    }
}
set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
set clock_ports [lmap port [all_inputs] {
    if {[get_full_name $port] in $data_inputs} continue
    get_full_name $port
}]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set found [lsort -unique [lmap entry $entries {
        if {![string match [lindex $entry 0] $name]} continue
        lrange $entry 1 end
    }]]
    if {[llength $found] != 1 || "-" in [lindex $found 0]} {
        fail "port $name has [expr {[llength $found] ? "drivers and loads [join $found {, }]" : "no driver or load"}] in the sign-off configuration"
        continue
    }
    lassign [lindex $found 0] cell load
    if {[get_property $port direction] ne "input"} {
        set_load [expr {$load / 1000.0}] $port
    } elseif {$::env(DRIVE) eq "ideal" && $name ni $clock_ports} {
        set_input_transition 0 $port
    } else {
        set_driving_cell -lib_cell $cell $port
    }
}
puts "clock pins behind their driver: [join $clock_ports {, }]"
if {[llength $failures] > 0} {
    finish
}

# Setup and hold at each port
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e9}
}
set worst {}
set misses {}
set timed 0
set table [open [file join $::env(WORK) slack.txt] w]
foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set direction [get_property [get_ports $port] direction]
    set side [expr {$direction eq "input" ? "inputs" : "outputs"}]
    foreach {check delay} {setup max hold min} {
        if {$direction eq "input"} {
            set path_ends [find_timing_paths -from [get_ports $port] -path_delay $delay]
        } else {
            set path_ends [find_timing_paths -to [get_ports $port] -path_delay $delay]
        }
        set slack ""
        foreach path_end $path_ends {
            set value [get_property $path_end slack]
            if {[finite $value] && ($slack eq "" || $value < $slack)} {
                set slack $value
            }
        }
        set excused [expr {$port in $untimed || ($check eq "hold" && $port in $unheld)}]
        if {![finite $slack]} {
            if {!$excused} {
                fail "no $check check at $port"
            }
            continue
        }
        if {$excused} {
            fail "$port has a $check check ($slack ns), but is listed as untimed"
        }
        incr timed
        puts $table [format "%-16s %-6s %8.3f" $port $check $slack]
        if {![dict exists $worst $check,$side] || $slack < [lindex [dict get $worst $check,$side] 0]} {
            dict set worst $check,$side [list $slack $port]
        }
        if {$slack < 0} {
            dict lappend misses $check [list $slack $port]
        }
    }
}
close $table
puts "port checks: $timed"
foreach check {setup hold} {
    foreach side {inputs outputs} {
        if {![dict exists $worst $check,$side]} {
            fail "no $check check at any of the $side"
            continue
        }
        lassign [dict get $worst $check,$side] slack port
        puts [format "worst %s, %s: %.3f ns at %s" $check $side $slack $port]
    }
}

# Ports below zero, worst first, all of them in the slack table
foreach check {setup hold} {
    if {![dict exists $misses $check]} {
        continue
    }
    set ranked [lsort -real -index 0 [dict get $misses $check]]
    set named [lmap miss [lrange $ranked 0 7] {format "%s %.3f" [lindex $miss 1] [lindex $miss 0]}]
    set more [expr {[llength $ranked] > 8 ? ", and [expr {[llength $ranked] - 8}] more" : ""}]
    fail "$check slack below zero at [llength $ranked] ports: [join $named {, }]$more"
}
finish
