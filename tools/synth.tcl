# gatesyn script: one level, flattened, at the slow corner
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries, cells first so that they give the units
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    set boxes $::env(SYNTH_BLACKBOXES)
}
set rtl_options [list -top $top]
foreach box $boxes {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_SOURCES)

# Registers stay as written, so that the layout and the netlist checks pair
# them by name, and no register is stored as its complement.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Clock gates stay, also where their enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name == $::env(SYNTH_CLOCK_GATE)"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize -stages $out/stages

write_netlist -flat $out/netlist.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt
