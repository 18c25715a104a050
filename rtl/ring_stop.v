// ============================================================================
// ring_stop.v  Ring stop data router top level
// ============================================================================

`include "rdr_defs.vh"

module ring_stop (
  input  wire         fab_clk,
  input  wire         rst_n,
  input  wire         ring_rst_n,
  input  wire [3:0]   stop_id,

  // ring
  input  wire [319:0] ring_cw_in_beat,
  output wire [319:0] ring_cw_out_beat,
  input  wire [319:0] ring_ccw_in_beat,
  output wire [319:0] ring_ccw_out_beat,

  // combined responses
  input  wire         cresp_west_valid,
  input  wire [15:0]  cresp_west_tag,
  input  wire [1:0]   cresp_west_code,
  input  wire         cresp_east_valid,
  input  wire [15:0]  cresp_east_tag,
  input  wire [1:0]   cresp_east_code,

  // core 0
  input  wire         core0_egress_valid,
  output wire         core0_egress_ready,
  input  wire [255:0] core0_egress_data,
  input  wire [15:0]  core0_egress_tag,
  input  wire         core0_egress_poison,
  output wire         core0_ingress_valid,
  input  wire         core0_ingress_ready,
  output wire [255:0] core0_ingress_data,
  output wire [5:0]   core0_ingress_line,
  output wire         core0_ingress_beat,
  output wire         core0_ingress_poison,
  input  wire         core0_tag_valid,
  output wire         core0_tag_ready,
  output wire [15:0]  core0_tag_id,

  // core 1
  input  wire         core1_egress_valid,
  output wire         core1_egress_ready,
  input  wire [255:0] core1_egress_data,
  input  wire [15:0]  core1_egress_tag,
  input  wire         core1_egress_poison,
  output wire         core1_ingress_valid,
  input  wire         core1_ingress_ready,
  output wire [255:0] core1_ingress_data,
  output wire [5:0]   core1_ingress_line,
  output wire         core1_ingress_beat,
  output wire         core1_ingress_poison,
  input  wire         core1_tag_valid,
  output wire         core1_tag_ready,
  output wire [15:0]  core1_tag_id,

  // core 2
  input  wire         core2_egress_valid,
  output wire         core2_egress_ready,
  input  wire [255:0] core2_egress_data,
  input  wire [15:0]  core2_egress_tag,
  input  wire         core2_egress_poison,
  output wire         core2_ingress_valid,
  input  wire         core2_ingress_ready,
  output wire [255:0] core2_ingress_data,
  output wire [5:0]   core2_ingress_line,
  output wire         core2_ingress_beat,
  output wire         core2_ingress_poison,
  input  wire         core2_tag_valid,
  output wire         core2_tag_ready,
  output wire [15:0]  core2_tag_id,

  // core 3
  input  wire         core3_egress_valid,
  output wire         core3_egress_ready,
  input  wire [255:0] core3_egress_data,
  input  wire [15:0]  core3_egress_tag,
  input  wire         core3_egress_poison,
  output wire         core3_ingress_valid,
  input  wire         core3_ingress_ready,
  output wire [255:0] core3_ingress_data,
  output wire [5:0]   core3_ingress_line,
  output wire         core3_ingress_beat,
  output wire         core3_ingress_poison,
  input  wire         core3_tag_valid,
  output wire         core3_tag_ready,
  output wire [15:0]  core3_tag_id,

  // test
  input  wire         scan_en,
  input  wire [47:0]  scan_in,
  output wire [47:0]  scan_out,
  input  wire         mbist_mode,
  input  wire         mbist_start,
  output wire         mbist_done,
  output wire         mbist_fail
);

  genvar n;

  // ==========================================================================
  // Reset and mode registers
  // ==========================================================================

  wire stop_rst_n;
  wire ring_reset_n;
  wire stop_run;
  wire test_mode;
  wire test_start;
  wire [3:0] stop_number;

  stop_reset u_reset (
    .clk          (fab_clk),
    .rst_n        (rst_n),
    .ring_rst_n   (ring_rst_n),
    .mbist_mode   (mbist_mode),
    .mbist_start  (mbist_start),
    .stop_id      (stop_id),
    .stop_rst_n   (stop_rst_n),
    .ring_reset_n (ring_reset_n),
    .stop_run     (stop_run),
    .test_mode    (test_mode),
    .test_start   (test_start),
    .stop_id_q    (stop_number)
  );

  // ==========================================================================
  // Combined-response broadcast
  // ==========================================================================

  wire [3:0]  west_valid;
  wire [15:0] west_tag;
  wire [1:0]  west_code;
  wire [3:0]  east_valid;
  wire [15:0] east_tag;
  wire [1:0]  east_code;

  cresp_bcast u_cresp (
    .clk          (fab_clk),
    .stop_rst_n   (stop_rst_n),
    .ring_rst_n   (ring_reset_n),
    .scan_en      (scan_en),
    .stop_id      (stop_number),
    .west_valid   (cresp_west_valid),
    .west_tag     (cresp_west_tag),
    .west_code    (cresp_west_code),
    .east_valid   (cresp_east_valid),
    .east_tag     (cresp_east_tag),
    .east_code    (cresp_east_code),
    .west_valid_q (west_valid),
    .west_tag_q   (west_tag),
    .west_code_q  (west_code),
    .east_valid_q (east_valid),
    .east_tag_q   (east_tag),
    .east_code_q  (east_code)
  );

  // ==========================================================================
  // Slice-facing buses, index = port
  // ==========================================================================

  wire [3:0]    rx_hold;
  wire [3:0]    tx_valid;
  wire [3:0]    tx_ready;
  wire [1279:0] tx_beat;
  wire [3:0]    tx_dir;
  wire [3:0]    cfg_valid;
  wire          cfg_write;
  wire [5:0]    cfg_addr;
  wire [31:0]   cfg_wdata;
  wire [127:0]  cfg_rdata;
  wire          slice_mbist_start;
  wire [3:0]    slice_mbist_done;
  wire [3:0]    slice_mbist_fail;
  wire [39:0]   slice_scan_out;

  wire [319:0]  cw_r1;
  wire [319:0]  cw_r2;
  wire [319:0]  ccw_r1;
  wire [319:0]  ccw_r2;

  // core ports, index = port
  wire [3:0]    egress_valid;
  wire [3:0]    egress_ready;
  wire [1023:0] egress_data;
  wire [63:0]   egress_tag;
  wire [3:0]    egress_poison;
  wire [3:0]    ingress_valid;
  wire [3:0]    ingress_ready;
  wire [1023:0] ingress_data;
  wire [23:0]   ingress_line;
  wire [3:0]    ingress_beat;
  wire [3:0]    ingress_poison;
  wire [3:0]    tag_valid;
  wire [3:0]    tag_ready;
  wire [63:0]   tag_id;

  assign egress_valid  = {core3_egress_valid, core2_egress_valid, core1_egress_valid, core0_egress_valid};
  assign egress_data   = {core3_egress_data, core2_egress_data, core1_egress_data, core0_egress_data};
  assign egress_tag    = {core3_egress_tag, core2_egress_tag, core1_egress_tag, core0_egress_tag};
  assign egress_poison = {core3_egress_poison, core2_egress_poison, core1_egress_poison, core0_egress_poison};
  assign ingress_ready = {core3_ingress_ready, core2_ingress_ready, core1_ingress_ready, core0_ingress_ready};
  assign tag_valid     = {core3_tag_valid, core2_tag_valid, core1_tag_valid, core0_tag_valid};

  // The slices' handshake outputs are registered, and the reset registers
  // close them here, next to the core ports, so that no port is open in any
  // cycle of a reset. Inside a slice the same registers hold every transfer.
  wire [3:0] egress_open;
  wire [3:0] ingress_open;
  wire [3:0] tag_open;

  assign egress_open  = egress_ready & {4{stop_rst_n & ring_reset_n}};
  assign ingress_open = ingress_valid & {4{stop_rst_n}};
  assign tag_open     = tag_ready & {4{stop_rst_n}};

  assign core0_egress_ready   = egress_open[0];
  assign core0_ingress_valid  = ingress_open[0];
  assign core0_ingress_data   = ingress_data[255:0];
  assign core0_ingress_line   = ingress_line[5:0];
  assign core0_ingress_beat   = ingress_beat[0];
  assign core0_ingress_poison = ingress_poison[0];
  assign core0_tag_ready      = tag_open[0];
  assign core0_tag_id         = tag_id[15:0];

  assign core1_egress_ready   = egress_open[1];
  assign core1_ingress_valid  = ingress_open[1];
  assign core1_ingress_data   = ingress_data[511:256];
  assign core1_ingress_line   = ingress_line[11:6];
  assign core1_ingress_beat   = ingress_beat[1];
  assign core1_ingress_poison = ingress_poison[1];
  assign core1_tag_ready      = tag_open[1];
  assign core1_tag_id         = tag_id[31:16];

  assign core2_egress_ready   = egress_open[2];
  assign core2_ingress_valid  = ingress_open[2];
  assign core2_ingress_data   = ingress_data[767:512];
  assign core2_ingress_line   = ingress_line[17:12];
  assign core2_ingress_beat   = ingress_beat[2];
  assign core2_ingress_poison = ingress_poison[2];
  assign core2_tag_ready      = tag_open[2];
  assign core2_tag_id         = tag_id[47:32];

  assign core3_egress_ready   = egress_open[3];
  assign core3_ingress_valid  = ingress_open[3];
  assign core3_ingress_data   = ingress_data[1023:768];
  assign core3_ingress_line   = ingress_line[23:18];
  assign core3_ingress_beat   = ingress_beat[3];
  assign core3_ingress_poison = ingress_poison[3];
  assign core3_tag_ready      = tag_open[3];
  assign core3_tag_id         = tag_id[63:48];

  // ==========================================================================
  // Slices
  // ==========================================================================

  // Slices 0 and 2 sit at the west end: clockwise beats from R1, and the
  // west edge is their outer edge. Slices 1 and 3 are the mirror image.
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_slice
      localparam [1:0] PORT = n;

      wire [319:0] outer_beat;
      wire [319:0] inner_beat;
      wire         outer_valid;
      wire [15:0]  outer_tag;
      wire [1:0]   outer_code;
      wire         inner_valid;
      wire [15:0]  inner_tag;
      wire [1:0]   inner_code;

      if (n % 2 == 0) begin : g_west
        assign outer_beat  = cw_r1;
        assign inner_beat  = ccw_r2;
        assign outer_valid = west_valid[n];
        assign outer_tag   = west_tag;
        assign outer_code  = west_code;
        assign inner_valid = east_valid[n];
        assign inner_tag   = east_tag;
        assign inner_code  = east_code;
      end else begin : g_east
        assign outer_beat  = ccw_r1;
        assign inner_beat  = cw_r2;
        assign outer_valid = east_valid[n];
        assign outer_tag   = east_tag;
        assign outer_code  = east_code;
        assign inner_valid = west_valid[n];
        assign inner_tag   = west_tag;
        assign inner_code  = west_code;
      end

      port_slice u_slice (
        .fab_clk             (fab_clk),
        .rst_n               (stop_rst_n),
        .ring_rst_n          (ring_reset_n),
        .stop_id             (stop_number),
        .port_id             (PORT),
        .rx_outer_beat       (outer_beat),
        .rx_inner_beat       (inner_beat),
        .rx_hold             (rx_hold[n]),
        .tx_valid            (tx_valid[n]),
        .tx_ready            (tx_ready[n]),
        .tx_beat             (tx_beat[n*320 +: 320]),
        .tx_dir              (tx_dir[n]),
        .cresp_outer_valid   (outer_valid),
        .cresp_outer_tag     (outer_tag),
        .cresp_outer_code    (outer_code),
        .cresp_inner_valid   (inner_valid),
        .cresp_inner_tag     (inner_tag),
        .cresp_inner_code    (inner_code),
        .core_egress_valid   (egress_valid[n]),
        .core_egress_ready   (egress_ready[n]),
        .core_egress_data    (egress_data[n*256 +: 256]),
        .core_egress_tag     (egress_tag[n*16 +: 16]),
        .core_egress_poison  (egress_poison[n]),
        .core_ingress_valid  (ingress_valid[n]),
        .core_ingress_ready  (ingress_ready[n]),
        .core_ingress_data   (ingress_data[n*256 +: 256]),
        .core_ingress_line   (ingress_line[n*6 +: 6]),
        .core_ingress_beat   (ingress_beat[n]),
        .core_ingress_poison (ingress_poison[n]),
        .core_tag_valid      (tag_valid[n]),
        .core_tag_ready      (tag_ready[n]),
        .core_tag_id         (tag_id[n*16 +: 16]),
        .cfg_valid           (cfg_valid[n]),
        .cfg_write           (cfg_write),
        .cfg_addr            (cfg_addr),
        .cfg_wdata           (cfg_wdata),
        .cfg_rdata           (cfg_rdata[n*32 +: 32]),
        .scan_en             (scan_en),
        .scan_in             (scan_in[n*10 +: 10]),
        .scan_out            (slice_scan_out[n*10 +: 10]),
        .mbist_mode          (test_mode),
        .mbist_start         (slice_mbist_start),
        .mbist_done          (slice_mbist_done[n]),
        .mbist_fail          (slice_mbist_fail[n])
      );
    end
  endgenerate

  // Chains are stitched through the top's flip-flops after placement
  assign scan_out = {8'd0, slice_scan_out};

  // ==========================================================================
  // Configuration decoder
  // ==========================================================================

  wire         cw_cfg_request;
  wire         ccw_cfg_request;
  wire         cw_cfg_take;
  wire         ccw_cfg_take;
  wire [5:0]   reserve_wait;
  wire [6:0]   cw_queued;
  wire [6:0]   ccw_queued;
  wire         response_valid;
  wire         response_dir;
  wire [319:0] response_beat;
  wire         cw_response_ready;
  wire         ccw_response_ready;

  cfg_decoder u_cfg (
    .clk             (fab_clk),
    .stop_run        (stop_run),
    .ring_reset_n    (ring_reset_n),
    .scan_en         (scan_en),
    .stop_id         (stop_number),
    .cw_request      (cw_cfg_request),
    .cw_beat         (cw_r2),
    .ccw_request     (ccw_cfg_request),
    .ccw_beat        (ccw_r2),
    .cw_take         (cw_cfg_take),
    .ccw_take        (ccw_cfg_take),
    .slice_cfg_valid (cfg_valid),
    .slice_cfg_write (cfg_write),
    .slice_cfg_addr  (cfg_addr),
    .slice_cfg_wdata (cfg_wdata),
    .slice_cfg_rdata (cfg_rdata),
    .cw_queued       (cw_queued),
    .ccw_queued      (ccw_queued),
    .reserve_wait    (reserve_wait),
    .response_valid  (response_valid),
    .response_dir    (response_dir),
    .response_beat   (response_beat),
    .response_ready  (cw_response_ready | ccw_response_ready)
  );

  // ==========================================================================
  // Injection queues
  // ==========================================================================

  wire [3:0]   cw_slice_ready;
  wire [3:0]   ccw_slice_ready;
  wire [3:0]   cw_slice_room;
  wire [3:0]   ccw_slice_room;
  wire [3:0]   slice_follow;
  wire         cw_head_valid;
  wire [319:0] cw_head_beat;
  wire         cw_head_pop;
  wire         ccw_head_valid;
  wire [319:0] ccw_head_beat;
  wire         ccw_head_pop;

  wire         cw_bist_select;
  wire         cw_bist_enable;
  wire         cw_bist_write;
  wire [5:0]   cw_bist_address;
  wire [276:0] cw_bist_write_data;
  wire [553:0] cw_bist_read_data;
  wire         ccw_bist_select;
  wire         ccw_bist_enable;
  wire         ccw_bist_write;
  wire [5:0]   ccw_bist_address;
  wire [276:0] ccw_bist_write_data;
  wire [553:0] ccw_bist_read_data;
  wire         bist_active;

  // a slice's next line is held room in the queue of its direction only
  assign slice_follow = cw_slice_room | ccw_slice_room;
  assign tx_ready     = cw_slice_ready | ccw_slice_ready | slice_follow;
  assign bist_active  = cw_bist_select | ccw_bist_select;

  inj_queue u_cw_queue (
    .clk             (fab_clk),
    .ring_reset_n    (ring_reset_n),
    .scan_en         (scan_en),
    .stop_id         (stop_number),
    .direction       (1'b0),
    .slice_valid     (tx_valid),
    .slice_dir       (tx_dir),
    .slice_beat      (tx_beat),
    .slice_ready     (cw_slice_ready),
    .slice_served    (tx_ready),
    .slice_room      (cw_slice_room),
    .cfg_valid       (response_valid),
    .cfg_dir         (response_dir),
    .cfg_beat        (response_beat),
    .cfg_ready       (cw_response_ready),
    .grant_block     (bist_active),
    .head_valid      (cw_head_valid),
    .head_beat       (cw_head_beat),
    .head_pop        (cw_head_pop),
    .queued_lines    (cw_queued),
    .bist_select     (cw_bist_select),
    .bist_enable     (cw_bist_enable),
    .bist_write      (cw_bist_write),
    .bist_address    (cw_bist_address),
    .bist_write_data (cw_bist_write_data),
    .bist_read_data  (cw_bist_read_data)
  );

  inj_queue u_ccw_queue (
    .clk             (fab_clk),
    .ring_reset_n    (ring_reset_n),
    .scan_en         (scan_en),
    .stop_id         (stop_number),
    .direction       (1'b1),
    .slice_valid     (tx_valid),
    .slice_dir       (tx_dir),
    .slice_beat      (tx_beat),
    .slice_ready     (ccw_slice_ready),
    .slice_served    (tx_ready),
    .slice_room      (ccw_slice_room),
    .cfg_valid       (response_valid),
    .cfg_dir         (response_dir),
    .cfg_beat        (response_beat),
    .cfg_ready       (ccw_response_ready),
    .grant_block     (bist_active),
    .head_valid      (ccw_head_valid),
    .head_beat       (ccw_head_beat),
    .head_pop        (ccw_head_pop),
    .queued_lines    (ccw_queued),
    .bist_select     (ccw_bist_select),
    .bist_enable     (ccw_bist_enable),
    .bist_write      (ccw_bist_write),
    .bist_address    (ccw_bist_address),
    .bist_write_data (ccw_bist_write_data),
    .bist_read_data  (ccw_bist_read_data)
  );

  // ==========================================================================
  // Ring pipelines
  // ==========================================================================

  ring_lane u_cw_lane (
    .clk          (fab_clk),
    .ring_reset_n (ring_reset_n),
    .stop_run     (stop_run),
    .scan_en      (scan_en),
    .stop_id      (stop_number),
    .outer_side   (1'b0),
    .in_beat      (ring_cw_in_beat),
    .out_beat     (ring_cw_out_beat),
    .r1_beat      (cw_r1),
    .r2_beat      (cw_r2),
    .hold_outer   ({rx_hold[2], rx_hold[0]}),
    .hold_inner   ({rx_hold[3], rx_hold[1]}),
    .cfg_request  (cw_cfg_request),
    .cfg_take     (cw_cfg_take),
    .head_valid   (cw_head_valid),
    .head_beat    (cw_head_beat),
    .head_pop     (cw_head_pop),
    .reserve_wait (reserve_wait)
  );

  ring_lane u_ccw_lane (
    .clk          (fab_clk),
    .ring_reset_n (ring_reset_n),
    .stop_run     (stop_run),
    .scan_en      (scan_en),
    .stop_id      (stop_number),
    .outer_side   (1'b1),
    .in_beat      (ring_ccw_in_beat),
    .out_beat     (ring_ccw_out_beat),
    .r1_beat      (ccw_r1),
    .r2_beat      (ccw_r2),
    .hold_outer   ({rx_hold[3], rx_hold[1]}),
    .hold_inner   ({rx_hold[2], rx_hold[0]}),
    .cfg_request  (ccw_cfg_request),
    .cfg_take     (ccw_cfg_take),
    .head_valid   (ccw_head_valid),
    .head_beat    (ccw_head_beat),
    .head_pop     (ccw_head_pop),
    .reserve_wait (reserve_wait)
  );

  // ==========================================================================
  // Memory test
  // ==========================================================================

  wire path_empty;

  assign path_empty = (cw_queued == 7'd0) & (ccw_queued == 7'd0) & ~(|tx_valid);

  stop_mbist u_mbist (
    .clk            (fab_clk),
    .stop_rst_n     (stop_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .test_start     (test_start),
    .path_empty     (path_empty),
    .slice_start    (slice_mbist_start),
    .slice_done     (slice_mbist_done),
    .slice_fail     (slice_mbist_fail),
    .cw_select      (cw_bist_select),
    .cw_enable      (cw_bist_enable),
    .cw_write       (cw_bist_write),
    .cw_address     (cw_bist_address),
    .cw_write_data  (cw_bist_write_data),
    .cw_read_data   (cw_bist_read_data),
    .ccw_select     (ccw_bist_select),
    .ccw_enable     (ccw_bist_enable),
    .ccw_write      (ccw_bist_write),
    .ccw_address    (ccw_bist_address),
    .ccw_write_data (ccw_bist_write_data),
    .ccw_read_data  (ccw_bist_read_data),
    .done           (mbist_done),
    .fail           (mbist_fail)
  );

endmodule
