name,figure,value
tailwind_rve,bench_drain_cycles,2048
tailwind_rve,bench_drain_start_cycles,52
tailwind_rve,cell_area_um2,14915.2
tailwind_rve,core_area_um2,54606.2
tailwind_rve,die_area_um2,56771
tailwind_rve,excepted_endpoints,630
tailwind_rve,exceptions,20
tailwind_rve,hold_slack_ns,0.008935
tailwind_rve,max_delays_ns,0.8
tailwind_rve,period_ns,1.06667
tailwind_rve,power_mw,153.778
tailwind_rve,setup_slack_ns,0.011511
tailwind_rve,synth_cells,85567
tailwind_rve,timed_endpoints,84092
tailwind_rve,wire_length_um,699401
