# dpm_top, scan shift mode

# Core clock at the shift rate
set period 40.0
set setup_uncertainty 0.29
set hold_uncertainty 0.05
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# Test mode: the clock mux gives the APB domain clk, so every chain shifts on
# the core tree, and the reset synchronizers pass their pins through.
set_case_analysis 1 [get_ports test_mode]

# Shift held on for the whole mode.
set_case_analysis 1 [get_ports scan_en]

# Both resets held inactive, so a shifted pattern never clears a chain.
set_case_analysis 1 [get_ports {rst_n apb_rst_n}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port environment
# An ideal edge at a data input reaches the first register up to 0.05 ns
# sooner than one behind the specified driver. Every minimum input delay
# keeps that much, so hold holds for a driver of any strength.
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set ideal_edge 0.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set share 0.4
set port_max [expr {$share * $period}]

# Scan chains
set_input_delay {*}$core -max $port_max [get_ports {scan_in[*]}]
set_input_delay {*}$core -min -$ideal_edge [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $port_max [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Functional ports, quiet during shift
set data_in [get_ports {lane_data[*] lane_tag[*] lane_valid[*] mom_ready apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set data_out [get_ports {lane_ready[*] mom_data[*] mom_valid apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$core -max $port_max $data_in
set_input_delay {*}$core -min -$ideal_edge $data_in
set_output_delay {*}$core -max $port_max $data_out
set_output_delay {*}$core -min 0.0 $data_out
