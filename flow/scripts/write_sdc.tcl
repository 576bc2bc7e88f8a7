# Constraints of one mode at one corner as plain SDC, for the level above and for integration
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(DB_IN)

# Parasitics come first, so that the register nearest the mean clock arrival
# is found on the extracted tree, and again after the constraints' loads.
read_spef $::env(SPEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_IN)

set raw $::env(SDC_OUT).raw
write_sdc -no_timestamp $raw
set file [open $raw]
set lines [split [read $file] \n]
close $file
file delete $raw

# Clock arrival at a register pin of the built tree, early or late
proc clock_arrival {pin clock edge side} {
    with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
    set head [expr {$edge eq "rise" ? "($clock ^) r " : "($clock v) f "}]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no $edge arrival of $clock at $pin"
    }
    return [expr {$side eq "early" ? $early : $late}]
}

# Port delays against a reference pin
# Only the block's own database can tell the clock arrival at the pin, so each
# delay becomes a number from the clock edge at the block's clock port: the
# arrival is added to an input delay and taken off an output delay. Late input
# and early output timing take the pin's late arrival, the other two its early
# one, as the timer does. The common-path credit between the pin and a
# launching register is lost, which errs on the safe side.
set pattern {^(set_(input|output)_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$}
set resolved 0
set out {}
foreach line $lines {
    if {![regexp $pattern $line -> command kind delay options pin rest]} {
        lappend out $line
        continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $options -> clock]} {
        error "no clock in: $line"
    }
    set edge [expr {[string match "*-clock_fall*" $options] ? "fall" : "rise"}]
    set sides [regexp -all -inline {(?:^|\s)-(?:min|max)(?=\s|$)} $options]
    set sides [expr {[llength $sides] ? [lmap side $sides {string trim $side}] : {-min -max}}]
    regsub -all {(^|\s)-(min|max)(?=\s|$)} $options {\1} options
    foreach side $sides {
        set late [expr {($kind eq "input") == ($side eq "-max")}]
        set arrival [clock_arrival $pin $clock $edge [expr {$late ? "late" : "early"}]]
        set value [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
        set words [regexp -all -inline {\S+} "$options $side $rest"]
        lappend out [format "%s %.4f %s" $command $value [join $words]]
        incr resolved
    }
}
if {[lsearch -glob $out "*-reference_pin*"] >= 0} {
    error "a port delay with a reference pin is left in $::env(SDC_OUT)"
}

set at 0
while {[string match "# generated-by*" [lindex $out $at]] || [string match "# libraries*" [lindex $out $at]]} {
    incr at
}
set out [linsert $out $at "# Port delays count from the clock edge at the clock ports, at the $::env(VIEW_CORNER) corner"]
set file [open $::env(SDC_OUT) w]
puts $file [join $out \n]
close $file
puts "port delays resolved: $resolved"
