name,figure,value
solleret_itu,bench_hit_latency_cycles,35
solleret_itu,bench_ray_interval_cycles,6
solleret_itu,cell_area_um2,11990.1
solleret_itu,core_area_um2,33641.3
solleret_itu,die_area_um2,35278.9
solleret_itu,excepted_endpoints,1228
solleret_itu,exceptions,18
solleret_itu,hold_slack_ns,0.010554
solleret_itu,max_delays_ns,5.943
solleret_itu,period_ns,0.943
solleret_itu,power_mw,64.5323
solleret_itu,rays_per_us,176.741
solleret_itu,setup_slack_ns,0.023375
solleret_itu,synth_cells,65556
solleret_itu,timed_endpoints,58090
solleret_itu,wire_length_um,595060
