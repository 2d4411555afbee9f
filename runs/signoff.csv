name,figure,value
polaris_das,bench_cycles_per_channel,32
polaris_das,cell_area_um2,409273
polaris_das,core_area_um2,5.22871e+06
polaris_das,die_area_um2,5.33278e+06
polaris_das,excepted_endpoints,2996
polaris_das,exceptions,16
polaris_das,hold_slack_ns,0.084274
polaris_das,max_delays_ns,89.333
polaris_das,period_ns,13.333
polaris_das,power_mw,129.428
polaris_das,setup_slack_ns,0.700679
polaris_das,synth_cells,23965
polaris_das,timed_endpoints,37556
polaris_das,wire_length_um,2.07795e+06
polaris_das_90mhz,bench_cycles_per_channel,32
polaris_das_90mhz,cell_area_um2,414411
polaris_das_90mhz,core_area_um2,5.22871e+06
polaris_das_90mhz,die_area_um2,5.33278e+06
polaris_das_90mhz,excepted_endpoints,2996
polaris_das_90mhz,exceptions,16
polaris_das_90mhz,hold_slack_ns,0.091687
polaris_das_90mhz,max_delays_ns,87.111
polaris_das_90mhz,period_ns,11.111
polaris_das_90mhz,power_mw,147.297
polaris_das_90mhz,setup_slack_ns,1.01099
polaris_das_90mhz,synth_cells,26660
polaris_das_90mhz,timed_endpoints,37556
polaris_das_90mhz,wire_length_um,2.12588e+06
polaris_das_compact,bench_cycles_per_channel,32
polaris_das_compact,cell_area_um2,409923
polaris_das_compact,core_area_um2,3.97049e+06
polaris_das_compact,die_area_um2,4.06159e+06
polaris_das_compact,excepted_endpoints,2996
polaris_das_compact,exceptions,16
polaris_das_compact,hold_slack_ns,0.101322
polaris_das_compact,max_delays_ns,89.333
polaris_das_compact,period_ns,13.333
polaris_das_compact,power_mw,130.25
polaris_das_compact,setup_slack_ns,0.68465
polaris_das_compact,synth_cells,23965
polaris_das_compact,timed_endpoints,37556
polaris_das_compact,wire_length_um,2.21283e+06
polaris_das_eco,bench_cycles_per_channel,32
polaris_das_eco,cell_area_um2,410825
polaris_das_eco,core_area_um2,5.22871e+06
polaris_das_eco,die_area_um2,5.33278e+06
polaris_das_eco,eco_cells_touched,263
polaris_das_eco,excepted_endpoints,2996
polaris_das_eco,exceptions,16
polaris_das_eco,hold_slack_ns,0.084274
polaris_das_eco,max_delays_ns,89.333
polaris_das_eco,period_ns,13.333
polaris_das_eco,power_mw,130.93
polaris_das_eco,setup_slack_ns,0.700679
polaris_das_eco,synth_cells,23965
polaris_das_eco,timed_endpoints,37556
polaris_das_eco,wire_length_um,2.21273e+06
polaris_das_lowpower,bench_cycles_per_channel,32
polaris_das_lowpower,cell_area_um2,418341
polaris_das_lowpower,core_area_um2,5.22871e+06
polaris_das_lowpower,die_area_um2,5.33278e+06
polaris_das_lowpower,excepted_endpoints,3012
polaris_das_lowpower,exceptions,16
polaris_das_lowpower,hold_slack_ns,0.090869
polaris_das_lowpower,max_delays_ns,89.333
polaris_das_lowpower,period_ns,13.333
polaris_das_lowpower,power_mw,95.9745
polaris_das_lowpower,setup_slack_ns,0.813931
polaris_das_lowpower,synth_cells,24294
polaris_das_lowpower,timed_endpoints,37273
polaris_das_lowpower,wire_length_um,2.1712e+06
polaris_das_metal,bench_cycles_per_channel,32
polaris_das_metal,cell_area_um2,410825
polaris_das_metal,core_area_um2,5.22871e+06
polaris_das_metal,die_area_um2,5.33278e+06
polaris_das_metal,excepted_endpoints,3012
polaris_das_metal,exceptions,16
polaris_das_metal,hold_slack_ns,0.085906
polaris_das_metal,max_delays_ns,89.333
polaris_das_metal,period_ns,13.333
polaris_das_metal,power_mw,130.958
polaris_das_metal,setup_slack_ns,0.700352
polaris_das_metal,synth_cells,24066
polaris_das_metal,timed_endpoints,37583
polaris_das_metal,wire_length_um,2.21906e+06
