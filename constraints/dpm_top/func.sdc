# dpm_top, functional mode

# Core clock
set period 9.71
set setup_uncertainty 0.29
set hold_uncertainty 0.05
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]

# APB clock
set apb_period 20.0
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks apb_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks apb_clk]

# Functional operation: test_mode low lets apb_clk through the clock mux and
# keeps both reset synchronizers in the reset paths.
set_case_analysis 0 [get_ports test_mode]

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

# APB and core crossings
# The request and acknowledge flags and the reset copies cross through
# two-flop synchronizers. The address, write data and response buses are
# caught by plain registers, but each is held stable from the request until
# the acknowledge returns, and the far side takes it only after the
# synchronized flag, two or more cycles later. One core period therefore
# bounds every path between the clocks. The bench's reset_sweep test shows
# a register loading the old or the new value whole under resets in every
# cycle of a write.
set_max_delay $period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# Hold between asynchronous clocks is covered by the synchronizers.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# Asynchronous resets
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_input_delay {*}$apb 0.0 [get_ports apb_rst_n]
# Both resets assert asynchronously and release through their synchronizers,
# so the pins get a bound of one core period and no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# Beamformer lanes, west edge
set lane_budget 6.3
set lane_in [get_ports {lane_data[*] lane_tag[*] lane_valid[*]}]
set_input_delay {*}$core -max $lane_budget $lane_in
set_input_delay {*}$core -min -$ideal_edge $lane_in
set_output_delay {*}$core -max $lane_budget [get_ports {lane_ready[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {lane_ready[*]}]

# Moment stream, east edge
set moment_budget 4.4
set_input_delay {*}$core -max $moment_budget [get_ports mom_ready]
set_input_delay {*}$core -min -$ideal_edge [get_ports mom_ready]
set_output_delay {*}$core -max $moment_budget [get_ports {mom_data[*] mom_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {mom_data[*] mom_valid}]

# APB, north edge
set apb_budget 8.0
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max $apb_budget $apb_in
set_input_delay {*}$apb -min -$ideal_edge $apb_in
set_output_delay {*}$apb -max $apb_budget $apb_out
set_output_delay {*}$apb -min 0.0 $apb_out

# Scan, idle in functional operation
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min -$ideal_edge [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
