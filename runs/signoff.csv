name,figure,value
ring_tile,bench_cycles,20529
ring_tile,bench_hop_payload_gbps,33.93
ring_tile,bench_snoop_hop_use,0.18
ring_tile,bench_snoop_issue_per_cycle,0.0603
ring_tile,cell_area_um2,4169.18
ring_tile,core_area_um2,7614.26
ring_tile,die_area_um2,8006.17
ring_tile,excepted_endpoints,4988
ring_tile,exceptions,12
ring_tile,hold_slack_ns,0.006839
ring_tile,max_delays_ns,0.943
ring_tile,period_ns,0.943
ring_tile,power_mw,8.33684
ring_tile,setup_slack_ns,0.043333
ring_tile,synth_cells,16832
ring_tile,timed_endpoints,46023
ring_tile,wire_length_um,166317
ring_top,bench_cycles,20529
ring_top,bench_hop_payload_gbps,33.93
ring_top,bench_snoop_hop_use,0.18
ring_top,bench_snoop_issue_per_cycle,0.0603
ring_top,cell_area_um2,9620.13
ring_top,core_area_um2,117370
ring_top,die_area_um2,120895
ring_top,excepted_endpoints,5620
ring_top,exceptions,14
ring_top,hold_slack_ns,0.013355
ring_top,max_delays_ns,0.943
ring_top,period_ns,0.943
ring_top,power_mw,105.664
ring_top,setup_slack_ns,0.009502
ring_top,synth_cells,34801
ring_top,timed_endpoints,102722
ring_top,wire_length_um,1.79713e+06
