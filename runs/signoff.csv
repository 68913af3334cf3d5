name,figure,value
pme_top,bench_swap_st_cycles,134
pme_top,cell_area_um2,7733.74
pme_top,core_area_um2,18216.6
pme_top,die_area_um2,19545.8
pme_top,excepted_endpoints,1508
pme_top,exceptions,16
pme_top,hold_slack_ns,0.013139
pme_top,max_delays_ns,1
pme_top,period_ns,1
pme_top,power_mw,87.5056
pme_top,setup_slack_ns,0.081835
pme_top,synth_cells,38368
pme_top,timed_endpoints,49423
pme_top,wire_length_um,478933
pme_top-eco,bench_swap_st_cycles,134
pme_top-eco,cell_area_um2,8087.32
pme_top-eco,core_area_um2,18216.6
pme_top-eco,die_area_um2,19545.8
pme_top-eco,excepted_endpoints,1252
pme_top-eco,exceptions,16
pme_top-eco,hold_slack_ns,0.01274
pme_top-eco,max_delays_ns,1
pme_top-eco,period_ns,1
pme_top-eco,power_mw,88.2265
pme_top-eco,setup_slack_ns,0.079928
pme_top-eco,synth_cells,38393
pme_top-eco,timed_endpoints,48867
pme_top-eco,wire_length_um,472629
