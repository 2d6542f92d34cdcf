name,figure,value
fulton_eq,bench_symbol_cycles,23916
fulton_eq,bench_symbol_cycles_2916,20272
fulton_eq,cell_area_um2,22948.8
fulton_eq,core_area_um2,104928
fulton_eq,die_area_um2,106344
fulton_eq,excepted_endpoints,600
fulton_eq,exceptions,9
fulton_eq,hold_slack_ns,0.001726
fulton_eq,max_delays_ns,15.8888
fulton_eq,period_ns,0.8888
fulton_eq,power_mw,101.077
fulton_eq,setup_slack_ns,0.018866
fulton_eq,synth_cells,123604
fulton_eq,timed_endpoints,133432
fulton_eq,wire_length_um,1.18383e+06
