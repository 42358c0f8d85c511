name,figure,value
ring_tile,bench_cycles,15980
ring_tile,bench_hop_payload_gbps,33.93
ring_tile,cell_area_um2,4083.14
ring_tile,core_area_um2,7000.56
ring_tile,die_area_um2,7376.49
ring_tile,excepted_endpoints,4988
ring_tile,exceptions,12
ring_tile,hold_slack_ns,0.003768
ring_tile,max_delays_ns,0.943
ring_tile,period_ns,0.943
ring_tile,power_mw,8.30191
ring_tile,setup_slack_ns,0.039116
ring_tile,synth_cells,16880
ring_tile,timed_endpoints,46023
ring_tile,wire_length_um,165584
