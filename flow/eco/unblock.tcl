# Held nets next to pins that the router found no way onto, or next to its
# last violations, join the nets to route with their wire taken off
source $::env(PROJECT_DIR)/flow/eco/common.tcl

foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

set listed [dict create]
set channel [open $::env(NETS_FILE)]
while {[gets $channel line] >= 0} {
    dict set listed [string trim $line] 1
}
close $channel

# Pins as instance/pin, or areas as four coordinates in um
set margin $::env(MARGIN)
set rects {}
set channel [open $::env(PLACES_FILE)]
while {[gets $channel line] >= 0} {
    if {[llength $line] == 4} {
        lassign [lmap value $line {expr {round($value * 1000)}}] x0 y0 x1 y1
        lappend rects [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}] "area $line"]
        continue
    }
    set slash [string last / $line]
    set inst [must [$block findInst [string range $line 0 [expr {$slash - 1}]]] "instance of $line"]
    set box [[must [$inst findITerm [string range $line [expr {$slash + 1}] end]] "pin $line"] getBBox]
    lappend rects [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] $line]
}
close $channel

# Held nets with wire near one of the pins
set skip [dict create]
foreach net [$block getNets] {
    if {[dict exists $listed [$net getName]]} {
        dict set skip $net 1
    }
}
set ::frozen_nets [dict create]
set blockers [area_blockers $rects $skip]

# Their wire goes, unless it reaches TopMetal1 or TopMetal2 or a partition
# pin, runs under a non-default rule, or the net is held by name
set held [dict create]
foreach path $::env(HELD_NETS) {
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string index $line 0] ne "#" && [string length [string trim $line]]} {
            dict set held [lindex [split [string trim $line]] 0] 1
        }
    }
    close $channel
}
set out [open $::env(NETS_FILE) a]
set causes [open $::env(BLOCKERS_OUT) a]
dict for {net pin} $blockers {
    set layers [wire_layers $net]
    set partition 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set partition 1
        }
    }
    if {"TopMetal1" in $layers || "TopMetal2" in $layers || $partition || [$net getNonDefaultRule] ne "NULL"
        || [dict exists $held [$net getName]]} {
        puts "eco: [$net getName] next to [lindex $pin 0] keeps its wire"
        dict unset blockers $net
        continue
    }
    odb::dbWire_destroy [$net getWire]
    puts $out [$net getName]
    puts $causes "[$net getName] lies next to [lindex $pin 0], where the router found no way"
}
close $out
close $causes
puts "eco: [dict size $blockers] held nets next to [llength $rects] places without a route join the nets to route"
if {![dict size $blockers]} {
    error "eco: no held net lies within reach of the places without a route"
}
write_def $::env(DEF_OUT)
