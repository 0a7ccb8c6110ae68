name,figure,value
lathe_ras,bench_read_cycles,2000
lathe_ras,bench_read_latency_cycles,11
lathe_ras,bench_read_lines,2000
lathe_ras,cell_area_um2,12704.1
lathe_ras,core_area_um2,33872.9
lathe_ras,die_area_um2,35100.5
lathe_ras,excepted_endpoints,31380
lathe_ras,exceptions,20
lathe_ras,hold_slack_ns,0.011711
lathe_ras,max_delays_ns,13.8
lathe_ras,period_ns,1
lathe_ras,power_mw,137.375
lathe_ras,read_cycles_per_line,1
lathe_ras,setup_slack_ns,0.077076
lathe_ras,synth_cells,64638
lathe_ras,timed_endpoints,84464
lathe_ras,wire_length_um,1.50828e+06
lathe_ras_eco,bench_read_cycles,2000
lathe_ras_eco,bench_read_latency_cycles,11
lathe_ras_eco,bench_read_lines,2000
lathe_ras_eco,cell_area_um2,12401.6
lathe_ras_eco,core_area_um2,33872.9
lathe_ras_eco,die_area_um2,35100.5
lathe_ras_eco,excepted_endpoints,31790
lathe_ras_eco,exceptions,20
lathe_ras_eco,hold_slack_ns,0.008557
lathe_ras_eco,max_delays_ns,13.8
lathe_ras_eco,period_ns,1
lathe_ras_eco,power_mw,137.471
lathe_ras_eco,read_cycles_per_line,1
lathe_ras_eco,setup_slack_ns,0.057591
lathe_ras_eco,synth_cells,65626
lathe_ras_eco,timed_endpoints,85489
lathe_ras_eco,wire_length_um,1.52025e+06
