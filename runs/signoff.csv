name,figure,value
ring_tile,bench_cycles,15471
ring_tile,bench_hop_payload_gbps,33.93
ring_tile,cell_area_um2,4028.77
ring_tile,core_area_um2,6884.62
ring_tile,die_area_um2,7257.52
ring_tile,excepted_endpoints,5236
ring_tile,exceptions,12
ring_tile,hold_slack_ns,0.005623
ring_tile,max_delays_ns,0.943
ring_tile,period_ns,0.943
ring_tile,power_mw,8.47814
ring_tile,setup_slack_ns,0.055781
ring_tile,synth_cells,16371
ring_tile,timed_endpoints,46047
ring_tile,wire_length_um,159648
