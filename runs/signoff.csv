name,figure,value
polaris_das,bench_cycles_per_channel,32
polaris_das,cell_area_um2,396324
polaris_das,core_area_um2,5.22871e+06
polaris_das,die_area_um2,5.33278e+06
polaris_das,excepted_endpoints,2996
polaris_das,exceptions,16
polaris_das,hold_slack_ns,0.077645
polaris_das,max_delays_ns,89.333
polaris_das,period_ns,13.333
polaris_das,power_mw,128.53
polaris_das,setup_slack_ns,0.848589
polaris_das,synth_cells,23965
polaris_das,timed_endpoints,37556
polaris_das,wire_length_um,2.07269e+06
