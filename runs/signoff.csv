name,figure,value
fulton_eq,bench_symbol_cycles,23916
fulton_eq,bench_symbol_cycles_2916,20272
fulton_eq,cell_area_um2,22038
fulton_eq,core_area_um2,104898
fulton_eq,die_area_um2,106314
fulton_eq,excepted_endpoints,608
fulton_eq,exceptions,10
fulton_eq,hold_slack_ns,0.008311
fulton_eq,max_delays_ns,15.8888
fulton_eq,period_ns,0.8888
fulton_eq,power_mw,85.8304
fulton_eq,setup_slack_ns,0.027499
fulton_eq,synth_cells,107771
fulton_eq,timed_endpoints,134816
fulton_eq,wire_length_um,1.1839e+06
