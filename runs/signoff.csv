name,figure,value
port_slice,bench_cresp_to_ingress_cycles,6
port_slice,bench_cycles,4468
port_slice,bench_port_egress_beats_per_cycle,1
port_slice,bench_port_lines_per_cycle,0.32
port_slice,bench_ring_ccw_gbytes_per_s,32
port_slice,bench_ring_cw_gbytes_per_s,31.98
port_slice,bench_ring_transit_cycles,3
port_slice,bench_tracker_entries,32
port_slice,bench_window_from_ns,873
port_slice,bench_window_to_ns,3873
port_slice,cell_area_um2,5802.24
port_slice,core_area_um2,14883.5
port_slice,die_area_um2,14883.5
port_slice,excepted_endpoints,0
port_slice,exceptions,6
port_slice,hold_slack_ns,0.010833
port_slice,period_ns,1
port_slice,power_mw,10.612
port_slice,setup_slack_ns,0.017712
port_slice,synth_cells,28556
port_slice,timed_endpoints,45045
port_slice,wire_length_um,397103
ring_stop,bench_cresp_to_ingress_cycles,6
ring_stop,bench_cycles,4468
ring_stop,bench_port_egress_beats_per_cycle,1
ring_stop,bench_port_lines_per_cycle,0.32
ring_stop,bench_ring_ccw_gbytes_per_s,32
ring_stop,bench_ring_cw_gbytes_per_s,31.98
ring_stop,bench_ring_transit_cycles,3
ring_stop,bench_tracker_entries,32
ring_stop,bench_window_from_ns,873
ring_stop,bench_window_to_ns,3873
ring_stop,cell_area_um2,7604.14
ring_stop,core_area_um2,125594
ring_stop,die_area_um2,125594
ring_stop,excepted_endpoints,96
ring_stop,exceptions,7
ring_stop,hold_slack_ns,0.001062
ring_stop,period_ns,1
ring_stop,port_throughput_ratio,0.96
ring_stop,power_mw,78.1289
ring_stop,setup_slack_ns,0.003886
ring_stop,synth_cells,25717
ring_stop,timed_endpoints,81316
ring_stop,wire_length_um,1.56712e+06
