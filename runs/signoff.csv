name,figure,value
solleret_itu,bench_hit_latency_cycles,35
solleret_itu,bench_ray_interval_cycles,6
solleret_itu,cell_area_um2,12002.2
solleret_itu,core_area_um2,33641.3
solleret_itu,die_area_um2,35278.9
solleret_itu,excepted_endpoints,1228
solleret_itu,exceptions,18
solleret_itu,hold_slack_ns,0.01062
solleret_itu,max_delays_ns,5.943
solleret_itu,period_ns,0.943
solleret_itu,power_mw,64.6631
solleret_itu,rays_per_us,176.741
solleret_itu,setup_slack_ns,0.032197
solleret_itu,synth_cells,65556
solleret_itu,timed_endpoints,58090
solleret_itu,wire_length_um,597636
solleret_itu_eco1,bench_hit_latency_cycles,35
solleret_itu_eco1,bench_ray_interval_cycles,6
solleret_itu_eco1,cell_area_um2,12003.9
solleret_itu_eco1,core_area_um2,33641.3
solleret_itu_eco1,die_area_um2,35278.9
solleret_itu_eco1,excepted_endpoints,42107
solleret_itu_eco1,exceptions,18
solleret_itu_eco1,hold_slack_ns,0.01062
solleret_itu_eco1,max_delays_ns,15.943
solleret_itu_eco1,period_ns,0.943
solleret_itu_eco1,power_mw,64.6656
solleret_itu_eco1,rays_per_us,176.741
solleret_itu_eco1,setup_slack_ns,0.015538
solleret_itu_eco1,synth_cells,65485
solleret_itu_eco1,timed_endpoints,71719
solleret_itu_eco1,wire_length_um,597930
solleret_itu_eco1_eco2,bench_hit_latency_cycles,35
solleret_itu_eco1_eco2,bench_ray_interval_cycles,6
solleret_itu_eco1_eco2,cell_area_um2,12003.9
solleret_itu_eco1_eco2,core_area_um2,33641.3
solleret_itu_eco1_eco2,die_area_um2,35278.9
solleret_itu_eco1_eco2,excepted_endpoints,42107
solleret_itu_eco1_eco2,exceptions,18
solleret_itu_eco1_eco2,hold_slack_ns,0.01062
solleret_itu_eco1_eco2,max_delays_ns,15.943
solleret_itu_eco1_eco2,period_ns,0.943
solleret_itu_eco1_eco2,power_mw,64.6656
solleret_itu_eco1_eco2,rays_per_us,176.741
solleret_itu_eco1_eco2,setup_slack_ns,0.015518
solleret_itu_eco1_eco2,synth_cells,65523
solleret_itu_eco1_eco2,timed_endpoints,71719
solleret_itu_eco1_eco2,wire_length_um,597927
solleret_itu_eco2,bench_hit_latency_cycles,35
solleret_itu_eco2,bench_ray_interval_cycles,6
solleret_itu_eco2,cell_area_um2,12002.2
solleret_itu_eco2,core_area_um2,33641.3
solleret_itu_eco2,die_area_um2,35278.9
solleret_itu_eco2,excepted_endpoints,1228
solleret_itu_eco2,exceptions,18
solleret_itu_eco2,hold_slack_ns,0.01062
solleret_itu_eco2,max_delays_ns,5.943
solleret_itu_eco2,period_ns,0.943
solleret_itu_eco2,power_mw,64.6631
solleret_itu_eco2,rays_per_us,176.741
solleret_itu_eco2,setup_slack_ns,0.032198
solleret_itu_eco2,synth_cells,65691
solleret_itu_eco2,timed_endpoints,58090
solleret_itu_eco2,wire_length_um,597634
solleret_itu_g1150,bench_hit_latency_cycles,35
solleret_itu_g1150,bench_ray_interval_cycles,6
solleret_itu_g1150,cell_area_um2,12007.9
solleret_itu_g1150,core_area_um2,33641.3
solleret_itu_g1150,die_area_um2,35278.9
solleret_itu_g1150,excepted_endpoints,42107
solleret_itu_g1150,exceptions,18
solleret_itu_g1150,hold_slack_ns,0.009301
solleret_itu_g1150,max_delays_ns,15.869
solleret_itu_g1150,period_ns,0.869
solleret_itu_g1150,power_mw,69.7133
solleret_itu_g1150,rays_per_us,191.791
solleret_itu_g1150,setup_slack_ns,0.016773
solleret_itu_g1150,synth_cells,65485
solleret_itu_g1150,timed_endpoints,71719
solleret_itu_g1150,wire_length_um,597961
solleret_itu_g1150_eco2,bench_hit_latency_cycles,35
solleret_itu_g1150_eco2,bench_ray_interval_cycles,6
solleret_itu_g1150_eco2,cell_area_um2,12007.9
solleret_itu_g1150_eco2,core_area_um2,33641.3
solleret_itu_g1150_eco2,die_area_um2,35278.9
solleret_itu_g1150_eco2,excepted_endpoints,42107
solleret_itu_g1150_eco2,exceptions,18
solleret_itu_g1150_eco2,hold_slack_ns,0.009301
solleret_itu_g1150_eco2,max_delays_ns,15.869
solleret_itu_g1150_eco2,period_ns,0.869
solleret_itu_g1150_eco2,power_mw,69.7133
solleret_itu_g1150_eco2,rays_per_us,191.791
solleret_itu_g1150_eco2,setup_slack_ns,0.016773
solleret_itu_g1150_eco2,synth_cells,65523
solleret_itu_g1150_eco2,timed_endpoints,71719
solleret_itu_g1150_eco2,wire_length_um,597958
