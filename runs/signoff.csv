name,figure,value
atlas_binner,bench_bin_interval_x100,198
atlas_binner,bench_cycles,1800
atlas_binner,bench_first_write_cycles,20
atlas_binner,bench_tile_interval_x100,100
atlas_binner,bench_workload_from_ns,1098
atlas_binner,bench_workload_to_ns,3172
atlas_binner,cell_area_um2,4536.93
atlas_binner,core_area_um2,21933.9
atlas_binner,die_area_um2,89250
atlas_binner,excepted_endpoints,0
atlas_binner,exceptions,2
atlas_binner,hold_slack_ns,0.01271
atlas_binner,period_ns,0.88889
atlas_binner,power_mw,241.403
atlas_binner,setup_slack_ns,0.033318
atlas_binner,synth_cells,20721
atlas_binner,timed_endpoints,31406
atlas_binner,wire_length_um,543854
atlas_binner_1200,bench_bin_interval_x100,198
atlas_binner_1200,bench_cycles,1800
atlas_binner_1200,bench_first_write_cycles,20
atlas_binner_1200,bench_tile_interval_x100,100
atlas_binner_1200,bench_workload_from_ns,1036
atlas_binner_1200,bench_workload_to_ns,2981
atlas_binner_1200,cell_area_um2,4518.3
atlas_binner_1200,core_area_um2,21933.9
atlas_binner_1200,die_area_um2,89250
atlas_binner_1200,excepted_endpoints,0
atlas_binner_1200,exceptions,2
atlas_binner_1200,hold_slack_ns,0.012718
atlas_binner_1200,period_ns,0.8333
atlas_binner_1200,power_mw,261.295
atlas_binner_1200,setup_slack_ns,0.030205
atlas_binner_1200,synth_cells,20605
atlas_binner_1200,timed_endpoints,31410
atlas_binner_1200,wire_length_um,549331
atlas_binner_eco1,bench_bin_interval_x100,198
atlas_binner_eco1,bench_cycles,1800
atlas_binner_eco1,bench_first_write_cycles,20
atlas_binner_eco1,bench_tile_interval_x100,100
atlas_binner_eco1,bench_workload_from_ns,1098
atlas_binner_eco1,bench_workload_to_ns,3172
atlas_binner_eco1,cell_area_um2,4760.25
atlas_binner_eco1,core_area_um2,21933.9
atlas_binner_eco1,die_area_um2,89250
atlas_binner_eco1,excepted_endpoints,0
atlas_binner_eco1,exceptions,2
atlas_binner_eco1,hold_slack_ns,0.012451
atlas_binner_eco1,period_ns,0.88889
atlas_binner_eco1,power_mw,246.086
atlas_binner_eco1,setup_slack_ns,0.046339
atlas_binner_eco1,synth_cells,20755
atlas_binner_eco1,timed_endpoints,31406
atlas_binner_eco1,wire_length_um,553264
atlas_binner_eco2,bench_bin_interval_x100,198
atlas_binner_eco2,bench_cycles,1800
atlas_binner_eco2,bench_first_write_cycles,20
atlas_binner_eco2,bench_tile_interval_x100,100
atlas_binner_eco2,bench_workload_from_ns,1105
atlas_binner_eco2,bench_workload_to_ns,3180
atlas_binner_eco2,cell_area_um2,4536.93
atlas_binner_eco2,core_area_um2,21933.9
atlas_binner_eco2,die_area_um2,89250
atlas_binner_eco2,excepted_endpoints,0
atlas_binner_eco2,exceptions,2
atlas_binner_eco2,hold_slack_ns,0.01271
atlas_binner_eco2,period_ns,0.88889
atlas_binner_eco2,power_mw,241.399
atlas_binner_eco2,setup_slack_ns,0.031701
atlas_binner_eco2,synth_cells,20724
atlas_binner_eco2,timed_endpoints,31410
atlas_binner_eco2,wire_length_um,543994
shadow_tile,bench_bin_interval_x100,198
shadow_tile,bench_cycles,1800
shadow_tile,bench_first_write_cycles,20
shadow_tile,bench_tile_interval_x100,100
shadow_tile,bench_workload_from_ns,1098
shadow_tile,bench_workload_to_ns,3172
shadow_tile,cell_area_um2,4655.89
shadow_tile,core_area_um2,7058.72
shadow_tile,die_area_um2,7200.74
shadow_tile,excepted_endpoints,0
shadow_tile,exceptions,2
shadow_tile,hold_slack_ns,0.010866
shadow_tile,period_ns,0.88889
shadow_tile,power_mw,20.8671
shadow_tile,setup_slack_ns,0.02428
shadow_tile,synth_cells,28484
shadow_tile,timed_endpoints,21572
shadow_tile,wire_length_um,203370
shadow_tile_1200,bench_bin_interval_x100,198
shadow_tile_1200,bench_cycles,1800
shadow_tile_1200,bench_first_write_cycles,20
shadow_tile_1200,bench_tile_interval_x100,100
shadow_tile_1200,bench_workload_from_ns,1036
shadow_tile_1200,bench_workload_to_ns,2981
shadow_tile_1200,cell_area_um2,4678.14
shadow_tile_1200,core_area_um2,7058.72
shadow_tile_1200,die_area_um2,7200.74
shadow_tile_1200,excepted_endpoints,0
shadow_tile_1200,exceptions,2
shadow_tile_1200,hold_slack_ns,0.011471
shadow_tile_1200,period_ns,0.8333
shadow_tile_1200,power_mw,22.7422
shadow_tile_1200,setup_slack_ns,0.015698
shadow_tile_1200,synth_cells,28035
shadow_tile_1200,timed_endpoints,21572
shadow_tile_1200,wire_length_um,210314
