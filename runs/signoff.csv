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
