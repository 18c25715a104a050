-I rtl
models/fakeram7_64x256.v
models/fakeram7_64x21.v
tb/sram_activity_pkg.sv
tb/rdr_reference.sv
rtl/clock_gate.v
rtl/sram_beat_bank.v
rtl/ecc_encode_128.v
rtl/ecc_correct_128.v
rtl/mbist_march.v
rtl/tag_tracker.v
rtl/delivery_queue.v
rtl/rx_stage_bank.v
rtl/receive_buffer.v
rtl/ingress_output.v
rtl/egress_path.v
rtl/slice_config.v
rtl/port_slice.v
tests/port_rate_tb.sv
