name,figure,value
ring_tile,bench_cycles,20529
ring_tile,bench_hop_payload_gbps,33.93
ring_tile,bench_snoop_hop_use,0.18
ring_tile,bench_snoop_issue_per_cycle,0.0603
ring_tile,cell_area_um2,4102.67
ring_tile,core_area_um2,7632.92
ring_tile,die_area_um2,8025.42
ring_tile,excepted_endpoints,4988
ring_tile,exceptions,12
ring_tile,hold_slack_ns,0.007516
ring_tile,max_delays_ns,0.943
ring_tile,period_ns,0.943
ring_tile,power_mw,8.28334
ring_tile,setup_slack_ns,0.051182
ring_tile,synth_cells,16880
ring_tile,timed_endpoints,46023
ring_tile,wire_length_um,165766
