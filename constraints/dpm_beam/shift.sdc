# dpm_beam, scan shift mode

# Core clock at the shift rate
set period 40.0
set setup_uncertainty 0.29
set hold_uncertainty 0.05
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# Shift held on for the whole mode, so every register loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# Reset held inactive, so a shifted pattern never clears a chain.
set_case_analysis 1 [get_ports rst_n]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port environment
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# SRAM read data. The memories' Liberty gives its load limit as 6.4e-14 in
# picofarads, which no cell meets; it is 64 fF written in farads, and the
# pins are held to that here.
set_max_capacitance 0.064 [get_pins {*u_macro/A_DOUT[*]}]

# Port budgets
set share 0.4
set port_max [expr {$share * $period}]
set input_min 0.10
set output_min -0.20

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

# Scan chains
set_input_delay {*}$reference -max $port_max [get_ports {scan_in[*]}]
set_input_delay {*}$reference -min $input_min [get_ports {scan_in[*]}]
set_output_delay {*}$reference -max $port_max [get_ports {scan_out[*]}]
set_output_delay {*}$reference -min $output_min [get_ports {scan_out[*]}]

# Functional ports, quiet during shift
set data_in [get_ports {in_data[*] in_tag[*] in_valid rd_ready cfg_enable cfg_pulses[*] cfg_gates[*]}]
set data_out [get_ports {in_ready rd_data[*] rd_gate[*] rd_beat rd_pulses[*] rd_valid st_tag_error st_active}]
set_input_delay {*}$reference -max $port_max $data_in
set_input_delay {*}$reference -min $input_min $data_in
set_output_delay {*}$reference -max $port_max $data_out
set_output_delay {*}$reference -min $output_min $data_out
