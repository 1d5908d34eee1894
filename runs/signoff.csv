name,figure,value
queenfish_hre,bench_cycles,24577
queenfish_hre,bench_fold_cycles,42
queenfish_hre,bench_fold_parent_cycles,68
queenfish_hre,bench_fold_parent_cycles_none,48
queenfish_hre,bench_fold_parent_cycles_seven,83
queenfish_hre,bench_gather_cycles,18080
queenfish_hre,bench_lanes,2
queenfish_hre,bench_sites,8192
queenfish_hre,cell_area_um2,13555.9
queenfish_hre,core_area_um2,28408.5
queenfish_hre,die_area_um2,29913.6
queenfish_hre,excepted_endpoints,16470
queenfish_hre,exceptions,13
queenfish_hre,hold_slack_ns,0.007283
queenfish_hre,max_delays_ns,5.75
queenfish_hre,period_ns,1.25
queenfish_hre,power_mw,71.1533
queenfish_hre,setup_slack_ns,0.01237
queenfish_hre,site_rate_pct,99.9959
queenfish_hre,synth_cells,88655
queenfish_hre,timed_endpoints,46430
queenfish_hre,wire_length_um,731073
queenfish_hre_1_1,bench_cycles,24580
queenfish_hre_1_1,bench_fold_cycles,47
queenfish_hre_1_1,bench_gather_cycles,18083
queenfish_hre_1_1,bench_lanes,2
queenfish_hre_1_1,bench_sites,8192
queenfish_hre_1_1,cell_area_um2,13364.8
queenfish_hre_1_1,core_area_um2,28408.5
queenfish_hre_1_1,die_area_um2,29913.6
queenfish_hre_1_1,excepted_endpoints,16382
queenfish_hre_1_1,exceptions,13
queenfish_hre_1_1,hold_slack_ns,0.00523
queenfish_hre_1_1,max_delays_ns,5.75
queenfish_hre_1_1,period_ns,1.25
queenfish_hre_1_1,power_mw,71.1566
queenfish_hre_1_1,setup_slack_ns,0.036183
queenfish_hre_1_1,site_rate_pct,99.9837
queenfish_hre_1_1,synth_cells,87039
queenfish_hre_1_1,timed_endpoints,46058
queenfish_hre_1_1,wire_length_um,703298
