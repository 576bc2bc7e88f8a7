# dpm_beam, functional mode

# Core clock
set period 9.71
set setup_uncertainty 0.29
set hold_uncertainty 0.05
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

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
set outside 4.5
set inside 4.4
set reserve [expr {$period - $setup_uncertainty - $outside - $inside}]
set port_max [expr {$outside + $reserve}]

# Hold at the ports, against the same mean arrival: an input may change from
# 0.1 ns after that arrival on, and an output changes no earlier than 0.2 ns
# after it, which covers the derate of the clock paths that the levels do
# not share on the way out.
set input_min 0.10
set output_min -0.20

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

# Lane from the distributor
set lane_in [get_ports {in_data[*] in_tag[*] in_valid}]
set_input_delay {*}$reference -max $port_max $lane_in
set_input_delay {*}$reference -min $input_min $lane_in
set_output_delay {*}$reference -max $port_max [get_ports in_ready]
set_output_delay {*}$reference -min $output_min [get_ports in_ready]

# Readout to the arbiter
set readout_out [get_ports {rd_data[*] rd_gate[*] rd_beat rd_pulses[*] rd_valid}]
set_input_delay {*}$reference -max $port_max [get_ports rd_ready]
set_input_delay {*}$reference -min $input_min [get_ports rd_ready]
set_output_delay {*}$reference -max $port_max $readout_out
set_output_delay {*}$reference -min $output_min $readout_out

# Configuration and status
set config_in [get_ports {cfg_enable cfg_pulses[*] cfg_gates[*]}]
set status_out [get_ports {st_tag_error st_active}]
set_input_delay {*}$reference -max $port_max $config_in
set_input_delay {*}$reference -min $input_min $config_in
set_output_delay {*}$reference -max $port_max $status_out
set_output_delay {*}$reference -min $output_min $status_out

# Synchronized reset
set_input_delay {*}$reference -max $port_max [get_ports rst_n]
set_input_delay {*}$reference -min $input_min [get_ports rst_n]

# Scan
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$reference -max $port_max $scan_in
set_input_delay {*}$reference -min $input_min $scan_in
set_output_delay {*}$reference -max $port_max [get_ports {scan_out[*]}]
set_output_delay {*}$reference -min $output_min [get_ports {scan_out[*]}]
