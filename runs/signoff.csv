name,figure,value
port_slice,bench_cresp_to_ingress_cycles,6
port_slice,bench_cycles,4459
port_slice,bench_port_lines_per_cycle,0.32
port_slice,bench_ring_ccw_gbytes_per_s,32
port_slice,bench_ring_cw_gbytes_per_s,31.97
port_slice,bench_ring_transit_cycles,3
port_slice,bench_tracker_entries,32
port_slice,bench_window_from_ns,873
port_slice,bench_window_to_ns,3873
port_slice,cell_area_um2,6345.06
port_slice,core_area_um2,14883.5
port_slice,die_area_um2,14883.5
port_slice,hold_slack_ns,0.008901
port_slice,period_ns,1
port_slice,power_mw,11.2418
port_slice,setup_slack_ns,0.025356
port_slice,synth_cells,28170
port_slice,wire_length_um,395400
