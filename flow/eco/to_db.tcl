# Database of a spliced DEF, for the flow's final report and GDS
foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF_IN)

# Supply pins of every cell, the new ones included, on the block's supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
write_db $::env(DB_OUT)
