name,figure,value
dpm_beam,bench_gate_interval_cycles,2
dpm_beam,bench_last_pulse_gate_interval_cycles,4
dpm_beam,bench_latency_cycles,27
dpm_beam,cell_area_um2,356891
dpm_beam,core_area_um2,2.91385e+06
dpm_beam,die_area_um2,2.98743e+06
dpm_beam,excepted_endpoints,0
dpm_beam,exceptions,2
dpm_beam,hold_slack_ns,0.063156
dpm_beam,period_ns,9.71
dpm_beam,power_mw,50.0459
dpm_beam,setup_slack_ns,1.18093
dpm_beam,synth_cells,13671
dpm_beam,timed_endpoints,17495
dpm_beam,wire_length_um,1.90872e+06
dpm_top,bench_gate_interval_cycles,2
dpm_top,bench_last_pulse_gate_interval_cycles,4
dpm_top,bench_latency_cycles,27
dpm_top,cell_area_um2,501270
dpm_top,core_area_um2,1.38348e+07
dpm_top,die_area_um2,1.38348e+07
dpm_top,excepted_endpoints,1046
dpm_top,exceptions,10
dpm_top,hold_slack_ns,0.081727
dpm_top,max_delays_ns,9.71
dpm_top,period_ns,9.71
dpm_top,power_mw,217.4
dpm_top,setup_slack_ns,0.89757
dpm_top,synth_cells,20232
dpm_top,timed_endpoints,24450
dpm_top,wire_length_um,2.91264e+06
dpm_top-cal,bench_gate_interval_cycles,2
dpm_top-cal,bench_last_pulse_gate_interval_cycles,4
dpm_top-cal,bench_latency_cycles,27
dpm_top-cal,cell_area_um2,548689
dpm_top-cal,core_area_um2,1.38348e+07
dpm_top-cal,die_area_um2,1.38348e+07
dpm_top-cal,excepted_endpoints,1308
dpm_top-cal,exceptions,10
dpm_top-cal,hold_slack_ns,0.036009
dpm_top-cal,max_delays_ns,9.71
dpm_top-cal,period_ns,9.71
dpm_top-cal,power_mw,218.679
dpm_top-cal,setup_slack_ns,0.290178
dpm_top-cal,synth_cells,29493
dpm_top-cal,timed_endpoints,26198
dpm_top-cal,wire_length_um,3.25284e+06
