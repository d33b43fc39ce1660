name,figure,value
rengo_ire,bench_cycles,18733
rengo_ire,bench_loop_latency_cycles,24
rengo_ire,bench_samples_per_cycle,1
rengo_ire,bench_sustained_end_ns,133826
rengo_ire,bench_sustained_start_ns,61000
rengo_ire,cell_area_um2,1.08893e+06
rengo_ire,core_area_um2,2.99178e+06
rengo_ire,die_area_um2,3.12503e+06
rengo_ire,excepted_endpoints,344
rengo_ire,exceptions,13
rengo_ire,hold_slack_ns,0.100702
rengo_ire,max_delays_ns,7.143
rengo_ire,period_ns,7.143
rengo_ire,power_mw,69.6972
rengo_ire,setup_slack_ns,0.059044
rengo_ire,synth_cells,64963
rengo_ire,timed_endpoints,31521
rengo_ire,wire_length_um,3.60494e+06
rengo_ire_ch4,bench_cycles,18733
rengo_ire_ch4,bench_loop_latency_cycles,24
rengo_ire_ch4,bench_samples_per_cycle,1
rengo_ire_ch4,bench_sustained_end_ns,133826
rengo_ire_ch4,bench_sustained_start_ns,61000
rengo_ire_ch4,cell_area_um2,1.23613e+06
rengo_ire_ch4,core_area_um2,3.42028e+06
rengo_ire_ch4,die_area_um2,3.56266e+06
rengo_ire_ch4,excepted_endpoints,344
rengo_ire_ch4,exceptions,13
rengo_ire_ch4,hold_slack_ns,0.104236
rengo_ire_ch4,max_delays_ns,7.143
rengo_ire_ch4,period_ns,7.143
rengo_ire_ch4,power_mw,78.104
rengo_ire_ch4,setup_slack_ns,0.094255
rengo_ire_ch4,synth_cells,73498
rengo_ire_ch4,timed_endpoints,35653
rengo_ire_ch4,wire_length_um,3.8874e+06
rengo_ire_revb,bench_cycles,18733
rengo_ire_revb,bench_loop_latency_cycles,24
rengo_ire_revb,bench_samples_per_cycle,1
rengo_ire_revb,bench_sustained_end_ns,133826
rengo_ire_revb,bench_sustained_start_ns,61000
rengo_ire_revb,cell_area_um2,1.08941e+06
rengo_ire_revb,core_area_um2,2.99178e+06
rengo_ire_revb,die_area_um2,3.12503e+06
rengo_ire_revb,eco_changed_fraction,0.000463262
rengo_ire_revb,excepted_endpoints,344
rengo_ire_revb,exceptions,13
rengo_ire_revb,hold_slack_ns,0.100702
rengo_ire_revb,max_delays_ns,7.143
rengo_ire_revb,period_ns,7.143
rengo_ire_revb,power_mw,69.75
rengo_ire_revb,setup_slack_ns,0.059044
rengo_ire_revb,synth_cells,64963
rengo_ire_revb,timed_endpoints,31521
rengo_ire_revb,wire_length_um,3.61783e+06
