name,figure,value
port_slice,bench_cresp_to_ingress_cycles,6
port_slice,bench_cycles,6275
port_slice,bench_port_egress_beats_per_cycle,1
port_slice,bench_port_lines_per_cycle,0.32
port_slice,bench_ring_ccw_gbytes_per_s,28.03
port_slice,bench_ring_ccw_rotation_gbytes_per_s,32
port_slice,bench_ring_cw_gbytes_per_s,27.78
port_slice,bench_ring_cw_rotation_gbytes_per_s,31.98
port_slice,bench_ring_transit_cycles,3
port_slice,bench_tracker_entries,32
port_slice,bench_window_from_ns,873
port_slice,bench_window_to_ns,5673
port_slice,cell_area_um2,6130.23
port_slice,core_area_um2,14883.5
port_slice,die_area_um2,14883.5
port_slice,excepted_endpoints,0
port_slice,exceptions,6
port_slice,hold_slack_ns,0.007278
port_slice,period_ns,1
port_slice,power_mw,11.3975
port_slice,setup_slack_ns,0.019844
port_slice,synth_cells,27005
port_slice,timed_endpoints,58864
port_slice,wire_length_um,423205
ring_stop,bench_cresp_to_ingress_cycles,6
ring_stop,bench_cycles,6275
ring_stop,bench_port_egress_beats_per_cycle,1
ring_stop,bench_port_lines_per_cycle,0.32
ring_stop,bench_ring_ccw_gbytes_per_s,28.03
ring_stop,bench_ring_ccw_rotation_gbytes_per_s,32
ring_stop,bench_ring_cw_gbytes_per_s,27.78
ring_stop,bench_ring_cw_rotation_gbytes_per_s,31.98
ring_stop,bench_ring_transit_cycles,3
ring_stop,bench_tracker_entries,32
ring_stop,bench_window_from_ns,873
ring_stop,bench_window_to_ns,5673
ring_stop,cell_area_um2,7461.24
ring_stop,core_area_um2,125594
ring_stop,die_area_um2,125594
ring_stop,excepted_endpoints,96
ring_stop,exceptions,7
ring_stop,hold_slack_ns,0.00427
ring_stop,period_ns,1
ring_stop,port_throughput_ratio,0.96
ring_stop,power_mw,82.822
ring_stop,setup_slack_ns,0.039427
ring_stop,synth_cells,25767
ring_stop,timed_endpoints,81316
ring_stop,wire_length_um,1.55415e+06
