# Port buffers kept through repair
#
# Sign-off wants a buffer between every switching port and the logic. Setup
# repair may swap a port buffer for one of its own, and a later pass may then
# remove that one, which left a lane input wired straight to its register.
# After global placement, the one buffer on each port's net, whatever made it,
# is therefore marked dont_touch. Repair still pads hold and splits long wires
# on the nets behind it.
proc port_buffer {net direction} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        return ""
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
        return ""
    }
    if {($direction eq "INPUT" && ![$iterm isInputSignal]) || ($direction eq "OUTPUT" && ![$iterm isOutputSignal])} {
        return ""
    }
    return $inst
}

set kept 0
set bare {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set inst [port_buffer $net [$bterm getIoType]]
    if {$inst eq ""} {
        lappend bare [$bterm getName]
        continue
    }
    $inst setDoNotTouch 1
    incr kept
}
puts "port buffers kept: $kept; ports without one: [llength $bare] ([lrange $bare 0 9])"
