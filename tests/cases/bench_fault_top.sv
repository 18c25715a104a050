// ============================================================================
// bench_fault_top.sv  Ring stop with one fault at its ports
// ============================================================================
`timescale 1ns / 1ps

module ring_stop (
  input  wire fab_clk,
  input  wire rst_n,
  input  wire ring_rst_n,
  input  wire [3:0] stop_id,
  input  wire [319:0] ring_cw_in_beat,
  output wire [319:0] ring_cw_out_beat,
  input  wire [319:0] ring_ccw_in_beat,
  output wire [319:0] ring_ccw_out_beat,
  input  wire cresp_west_valid,
  input  wire [15:0] cresp_west_tag,
  input  wire [1:0] cresp_west_code,
  input  wire cresp_east_valid,
  input  wire [15:0] cresp_east_tag,
  input  wire [1:0] cresp_east_code,
  input  wire core0_egress_valid,
  output wire core0_egress_ready,
  input  wire [255:0] core0_egress_data,
  input  wire [15:0] core0_egress_tag,
  input  wire core0_egress_poison,
  output wire core0_ingress_valid,
  input  wire core0_ingress_ready,
  output wire [255:0] core0_ingress_data,
  output wire [5:0] core0_ingress_line,
  output wire core0_ingress_beat,
  output wire core0_ingress_poison,
  input  wire core0_tag_valid,
  output wire core0_tag_ready,
  output wire [15:0] core0_tag_id,
  input  wire core1_egress_valid,
  output wire core1_egress_ready,
  input  wire [255:0] core1_egress_data,
  input  wire [15:0] core1_egress_tag,
  input  wire core1_egress_poison,
  output wire core1_ingress_valid,
  input  wire core1_ingress_ready,
  output wire [255:0] core1_ingress_data,
  output wire [5:0] core1_ingress_line,
  output wire core1_ingress_beat,
  output wire core1_ingress_poison,
  input  wire core1_tag_valid,
  output wire core1_tag_ready,
  output wire [15:0] core1_tag_id,
  input  wire core2_egress_valid,
  output wire core2_egress_ready,
  input  wire [255:0] core2_egress_data,
  input  wire [15:0] core2_egress_tag,
  input  wire core2_egress_poison,
  output wire core2_ingress_valid,
  input  wire core2_ingress_ready,
  output wire [255:0] core2_ingress_data,
  output wire [5:0] core2_ingress_line,
  output wire core2_ingress_beat,
  output wire core2_ingress_poison,
  input  wire core2_tag_valid,
  output wire core2_tag_ready,
  output wire [15:0] core2_tag_id,
  input  wire core3_egress_valid,
  output wire core3_egress_ready,
  input  wire [255:0] core3_egress_data,
  input  wire [15:0] core3_egress_tag,
  input  wire core3_egress_poison,
  output wire core3_ingress_valid,
  input  wire core3_ingress_ready,
  output wire [255:0] core3_ingress_data,
  output wire [5:0] core3_ingress_line,
  output wire core3_ingress_beat,
  output wire core3_ingress_poison,
  input  wire core3_tag_valid,
  output wire core3_tag_ready,
  output wire [15:0] core3_tag_id,
  input  wire scan_en,
  input  wire [47:0] scan_in,
  output wire [47:0] scan_out,
  input  wire mbist_mode,
  input  wire mbist_start,
  output wire mbist_done,
  output wire mbist_fail
);

  wire [319:0] cw_out;
  wire [255:0] ingress0;
  wire [15:0]  tag3;
  wire         egress1_ready;
  wire         west_valid;
  wire [15:0]  west_tag;
  wire [1:0]   west_code;
  reg          west_valid_1;
  reg          west_valid_2;
  reg  [15:0]  west_tag_1;
  reg  [15:0]  west_tag_2;
  reg  [1:0]   west_code_1;
  reg  [1:0]   west_code_2;

  ring_stop_inner u_stop (
    .fab_clk (fab_clk),
    .rst_n (rst_n),
    .ring_rst_n (ring_rst_n),
    .stop_id (stop_id),
    .ring_cw_in_beat (ring_cw_in_beat),
    .ring_cw_out_beat (cw_out),
    .ring_ccw_in_beat (ring_ccw_in_beat),
    .ring_ccw_out_beat (ring_ccw_out_beat),
    .cresp_west_valid (west_valid),
    .cresp_west_tag (west_tag),
    .cresp_west_code (west_code),
    .cresp_east_valid (cresp_east_valid),
    .cresp_east_tag (cresp_east_tag),
    .cresp_east_code (cresp_east_code),
    .core0_egress_valid (core0_egress_valid),
    .core0_egress_ready (core0_egress_ready),
    .core0_egress_data (core0_egress_data),
    .core0_egress_tag (core0_egress_tag),
    .core0_egress_poison (core0_egress_poison),
    .core0_ingress_valid (core0_ingress_valid),
    .core0_ingress_ready (core0_ingress_ready),
    .core0_ingress_data (ingress0),
    .core0_ingress_line (core0_ingress_line),
    .core0_ingress_beat (core0_ingress_beat),
    .core0_ingress_poison (core0_ingress_poison),
    .core0_tag_valid (core0_tag_valid),
    .core0_tag_ready (core0_tag_ready),
    .core0_tag_id (core0_tag_id),
    .core1_egress_valid (core1_egress_valid),
    .core1_egress_ready (egress1_ready),
    .core1_egress_data (core1_egress_data),
    .core1_egress_tag (core1_egress_tag),
    .core1_egress_poison (core1_egress_poison),
    .core1_ingress_valid (core1_ingress_valid),
    .core1_ingress_ready (core1_ingress_ready),
    .core1_ingress_data (core1_ingress_data),
    .core1_ingress_line (core1_ingress_line),
    .core1_ingress_beat (core1_ingress_beat),
    .core1_ingress_poison (core1_ingress_poison),
    .core1_tag_valid (core1_tag_valid),
    .core1_tag_ready (core1_tag_ready),
    .core1_tag_id (core1_tag_id),
    .core2_egress_valid (core2_egress_valid),
    .core2_egress_ready (core2_egress_ready),
    .core2_egress_data (core2_egress_data),
    .core2_egress_tag (core2_egress_tag),
    .core2_egress_poison (core2_egress_poison),
    .core2_ingress_valid (core2_ingress_valid),
    .core2_ingress_ready (core2_ingress_ready),
    .core2_ingress_data (core2_ingress_data),
    .core2_ingress_line (core2_ingress_line),
    .core2_ingress_beat (core2_ingress_beat),
    .core2_ingress_poison (core2_ingress_poison),
    .core2_tag_valid (core2_tag_valid),
    .core2_tag_ready (core2_tag_ready),
    .core2_tag_id (core2_tag_id),
    .core3_egress_valid (core3_egress_valid),
    .core3_egress_ready (core3_egress_ready),
    .core3_egress_data (core3_egress_data),
    .core3_egress_tag (core3_egress_tag),
    .core3_egress_poison (core3_egress_poison),
    .core3_ingress_valid (core3_ingress_valid),
    .core3_ingress_ready (core3_ingress_ready),
    .core3_ingress_data (core3_ingress_data),
    .core3_ingress_line (core3_ingress_line),
    .core3_ingress_beat (core3_ingress_beat),
    .core3_ingress_poison (core3_ingress_poison),
    .core3_tag_valid (core3_tag_valid),
    .core3_tag_ready (core3_tag_ready),
    .core3_tag_id (tag3),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .mbist_mode (mbist_mode),
    .mbist_start (mbist_start),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail)
  );

  // the fault is chosen by a plusarg of the run
  reg fault_ring_bit;
  reg fault_ingress_bit;
  reg fault_tag_line;
  reg fault_egress_stuck;
  reg fault_cresp_late;
  reg fault_gate_open;
  reg fault_row_gate_open;

  initial begin
    fault_ring_bit = $test$plusargs("fault_ring_bit");
    fault_ingress_bit = $test$plusargs("fault_ingress_bit");
    fault_tag_line = $test$plusargs("fault_tag_line");
    fault_egress_stuck = $test$plusargs("fault_egress_stuck");
    fault_cresp_late = $test$plusargs("fault_cresp_late");
    fault_gate_open = $test$plusargs("fault_gate_open");
    fault_row_gate_open = $test$plusargs("fault_row_gate_open");
  end

  // slice 2's root clock gate is held open
  initial begin
    if (fault_gate_open) force u_stop.g_slice[2].u_slice.u_root_gate.enable = 1'b1;
  end

  // Header row 6 of the clockwise injection queue loads whenever the slot
  // pointer names it, written or not, which only adds clock edges. Verilator
  // evaluates a forced expression once, so the force is made again at every
  // change of the pointer.
  always @(u_stop.u_cw_queue.header_slot) begin
    if (fault_row_gate_open) force u_stop.u_cw_queue.g_row[6].u_row_gate.enable = (u_stop.u_cw_queue.header_slot == 6'd6);
  end

  // passing beats lose two data bits
  assign ring_cw_out_beat = fault_ring_bit ? cw_out ^ {cw_out[274], 99'd0, cw_out[274], 100'd0} : cw_out;

  // core 0 receives one wrong data bit
  assign core0_ingress_data = fault_ingress_bit ? ingress0 ^ 256'd1 : ingress0;

  // core 3 is shown the next line instead of the lowest free one
  assign core3_tag_id = fault_tag_line ? {tag3[15:6], tag3[5:0] + 6'd1} : tag3;

  // core 1 is never ready to send
  assign core1_egress_ready = fault_egress_stuck ? 1'b0 : egress1_ready;

  // west-edge responses arrive two cycles late
  always @(posedge fab_clk) begin
    west_valid_1 <= cresp_west_valid;
    west_valid_2 <= west_valid_1;
    west_tag_1 <= cresp_west_tag;
    west_tag_2 <= west_tag_1;
    west_code_1 <= cresp_west_code;
    west_code_2 <= west_code_1;
  end

  assign west_valid = fault_cresp_late ? west_valid_2 : cresp_west_valid;
  assign west_tag = fault_cresp_late ? west_tag_2 : cresp_west_tag;
  assign west_code = fault_cresp_late ? west_code_2 : cresp_west_code;

endmodule
