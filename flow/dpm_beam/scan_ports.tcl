# Scan ports without port buffers
#
# Chains are stitched by location, so the flops at their ends can lie 1.3 mm
# from the scan pins at the north-east corner. The buffer that the flow puts
# on each port is left alone by every later repair, and at sign-off its net
# read up to 324 fF against a limit of 300 fF. Without it, the repair buffers
# these nets like any other.
set scan_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(input|output)[0-9]+$} [$inst getName]] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
            lappend scan_buffers [$inst getName]
        }
    }
}
if {[llength $scan_buffers]} {
    remove_buffers {*}$scan_buffers
}
puts "scan port buffers removed: [llength $scan_buffers]"
