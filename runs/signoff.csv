name,figure,value
fulton_eq,bench_symbol_cycles,23916
fulton_eq,bench_symbol_cycles_2916,20272
fulton_eq,cell_area_um2,21905.9
fulton_eq,core_area_um2,104898
fulton_eq,die_area_um2,106314
fulton_eq,excepted_endpoints,612
fulton_eq,exceptions,10
fulton_eq,hold_slack_ns,0.009677
fulton_eq,max_delays_ns,15.8888
fulton_eq,period_ns,0.8888
fulton_eq,power_mw,85.5611
fulton_eq,setup_slack_ns,0.079314
fulton_eq,synth_cells,109608
fulton_eq,timed_endpoints,135618
fulton_eq,wire_length_um,1.19469e+06
fulton_eq_1200,bench_symbol_cycles,23916
fulton_eq_1200,bench_symbol_cycles_2916,20272
fulton_eq_1200,cell_area_um2,21905.9
fulton_eq_1200,core_area_um2,104898
fulton_eq_1200,die_area_um2,106314
fulton_eq_1200,excepted_endpoints,612
fulton_eq_1200,exceptions,10
fulton_eq_1200,hold_slack_ns,0.009677
fulton_eq_1200,max_delays_ns,15.8333
fulton_eq_1200,period_ns,0.8333
fulton_eq_1200,power_mw,90.9325
fulton_eq_1200,setup_slack_ns,0.023814
fulton_eq_1200,synth_cells,109608
fulton_eq_1200,timed_endpoints,135618
fulton_eq_1200,wire_length_um,1.19469e+06
