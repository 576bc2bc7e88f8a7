# Ports left without port buffers
#
# The flow puts a buffer on every port, and no later repair touches it or its
# nets. Where such a buffer sits beside a register far from its pin, the
# repair can neither split the long net (a partition's scan ports read up to
# 324 fF against 300 fF) nor pad hold behind it (the top's lane inputs kept
# 0.03 ns with an ideal edge). The ports named in UNBUFFERED_PORTS lose their
# buffers, and their nets are repaired like any other.
set removed {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set matched 0
    foreach pattern $::env(UNBUFFERED_PORTS) {
        if {[string match $pattern [$bterm getName]]} {
            set matched 1
        }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
            lappend removed [$inst getName]
        }
    }
}
if {[llength $removed]} {
    remove_buffers {*}$removed
}
puts "port buffers removed: [llength $removed]"

# Each of those ports gets one buffer of its own at its pin instead, so that
# no port meets logic directly and the net behind the buffer is repaired. An
# output's buffer drives the port alone: the register behind it may also
# feed the next one in its scan chain.
set added 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set matched 0
    foreach pattern $::env(UNBUFFERED_PORTS) {
        if {[string match $pattern [$bterm getName]]} {
            set matched 1
        }
    }
    if {!$matched || [$bterm getNet] eq "NULL"} {
        continue
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ name
    if {[$bterm getIoType] eq "OUTPUT"} {
        set block [ord::get_db_block]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)] ${name}_buffer]
        set port_net [$bterm getNet]
        set inner_net [odb::dbNet_create $block ${name}_unbuffered]
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $inner_net
        }
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm X] connect $port_net
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        set_dont_touch [get_cells ${name}_buffer]
        incr added
        continue
    }
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(PORT_BUFFER_CELL) -location [list $x $y] \
        -buffer_name ${name}_buffer -net_name ${name}_buffered
    foreach iterm [[$bterm getNet] getITerms] {
        set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
    incr added
}
puts "port buffers put at their pins: $added"
