// ============================================================================
// port_rate_tb.sv  Sustained tag rate of one port_slice
// ============================================================================
`timescale 1ns / 1ps

module port_rate_tb #(
  parameter TRACKER_ENTRIES = 48,
  parameter STAGE_DEPTH     = 0
);

  import rdr_reference_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int STOP           = 5;
  localparam int PORT           = 1;
  localparam int RESPONSE_DELAY = 95;
  localparam int BEAT_DELAY_MAX = 20;
  localparam int WARM_UP        = 6000;
  localparam int MEASURED       = 6000;
  localparam int SCHEDULE       = 256;

  // 0.96 x entries / 96, capped at 0.48 because a port delivers at most one
  // line every two cycles
  localparam real GOAL = (0.96 * TRACKER_ENTRIES / 96.0 < 0.48) ? 0.96 * TRACKER_ENTRIES / 96.0 : 0.48;

  // ==========================================================================
  // Slice
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic [319:0] rx_outer_beat;
  logic [319:0] rx_inner_beat;
  wire          rx_hold;
  wire          tx_valid;
  wire  [319:0] tx_beat;
  wire          tx_dir;
  logic         cresp_outer_valid;
  logic [15:0]  cresp_outer_tag;
  logic [1:0]   cresp_outer_code;
  logic         cresp_inner_valid;
  logic [15:0]  cresp_inner_tag;
  logic [1:0]   cresp_inner_code;
  wire          core_egress_ready;
  wire          core_ingress_valid;
  wire  [255:0] core_ingress_data;
  wire  [5:0]   core_ingress_line;
  wire          core_ingress_beat;
  wire          core_ingress_poison;
  logic         core_tag_valid;
  wire          core_tag_ready;
  wire  [15:0]  core_tag_id;
  wire  [31:0]  cfg_rdata;
  wire  [9:0]   scan_out;
  wire          mbist_done;
  wire          mbist_fail;

  always #0.5 clk = ~clk;

  // STAGE_DEPTH 0 keeps the slice's own depth
  generate
    if (STAGE_DEPTH > 0) begin : g_depth
      port_slice #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES),
        .STAGE_DEPTH     (STAGE_DEPTH)
      ) dut (
        .fab_clk             (clk),
        .rst_n               (rst_n),
        .ring_rst_n          (ring_rst_n),
        .stop_id             (4'(STOP)),
        .port_id             (2'(PORT)),
        .rx_outer_beat       (rx_outer_beat),
        .rx_inner_beat       (rx_inner_beat),
        .rx_hold             (rx_hold),
        .tx_valid            (tx_valid),
        .tx_ready            (1'b0),
        .tx_beat             (tx_beat),
        .tx_dir              (tx_dir),
        .cresp_outer_valid   (cresp_outer_valid),
        .cresp_outer_tag     (cresp_outer_tag),
        .cresp_outer_code    (cresp_outer_code),
        .cresp_inner_valid   (cresp_inner_valid),
        .cresp_inner_tag     (cresp_inner_tag),
        .cresp_inner_code    (cresp_inner_code),
        .core_egress_valid   (1'b0),
        .core_egress_ready   (core_egress_ready),
        .core_egress_data    (256'd0),
        .core_egress_tag     (16'd0),
        .core_egress_poison  (1'b0),
        .core_ingress_valid  (core_ingress_valid),
        .core_ingress_ready  (1'b1),
        .core_ingress_data   (core_ingress_data),
        .core_ingress_line   (core_ingress_line),
        .core_ingress_beat   (core_ingress_beat),
        .core_ingress_poison (core_ingress_poison),
        .core_tag_valid      (core_tag_valid),
        .core_tag_ready      (core_tag_ready),
        .core_tag_id         (core_tag_id),
        .cfg_valid           (1'b0),
        .cfg_write           (1'b0),
        .cfg_addr            (6'd0),
        .cfg_wdata           (32'd0),
        .cfg_rdata           (cfg_rdata),
        .scan_en             (1'b0),
        .scan_in             (10'd0),
        .scan_out            (scan_out),
        .mbist_mode          (1'b0),
        .mbist_start         (1'b0),
        .mbist_done          (mbist_done),
        .mbist_fail          (mbist_fail)
      );
    end else begin : g_default
      port_slice #(
        .TRACKER_ENTRIES (TRACKER_ENTRIES)
      ) dut (
        .fab_clk             (clk),
        .rst_n               (rst_n),
        .ring_rst_n          (ring_rst_n),
        .stop_id             (4'(STOP)),
        .port_id             (2'(PORT)),
        .rx_outer_beat       (rx_outer_beat),
        .rx_inner_beat       (rx_inner_beat),
        .rx_hold             (rx_hold),
        .tx_valid            (tx_valid),
        .tx_ready            (1'b0),
        .tx_beat             (tx_beat),
        .tx_dir              (tx_dir),
        .cresp_outer_valid   (cresp_outer_valid),
        .cresp_outer_tag     (cresp_outer_tag),
        .cresp_outer_code    (cresp_outer_code),
        .cresp_inner_valid   (cresp_inner_valid),
        .cresp_inner_tag     (cresp_inner_tag),
        .cresp_inner_code    (cresp_inner_code),
        .core_egress_valid   (1'b0),
        .core_egress_ready   (core_egress_ready),
        .core_egress_data    (256'd0),
        .core_egress_tag     (16'd0),
        .core_egress_poison  (1'b0),
        .core_ingress_valid  (core_ingress_valid),
        .core_ingress_ready  (1'b1),
        .core_ingress_data   (core_ingress_data),
        .core_ingress_line   (core_ingress_line),
        .core_ingress_beat   (core_ingress_beat),
        .core_ingress_poison (core_ingress_poison),
        .core_tag_valid      (core_tag_valid),
        .core_tag_ready      (core_tag_ready),
        .core_tag_id         (core_tag_id),
        .cfg_valid           (1'b0),
        .cfg_write           (1'b0),
        .cfg_addr            (6'd0),
        .cfg_wdata           (32'd0),
        .cfg_rdata           (cfg_rdata),
        .scan_en             (1'b0),
        .scan_in             (10'd0),
        .scan_out            (scan_out),
        .mbist_mode          (1'b0),
        .mbist_start         (1'b0),
        .mbist_done          (mbist_done),
        .mbist_fail          (mbist_fail)
      );
    end
  endgenerate

  // ==========================================================================
  // Ring slots and responses ahead
  // ==========================================================================

  // slot[channel][edge % SCHEDULE], channel 0 outer, 1 inner
  beat_s        slot [2][SCHEDULE];
  bit           slot_full [2][SCHEDULE];
  bit           response_due [SCHEDULE];
  logic [15:0]  response_tag [SCHEDULE];

  logic [255:0] line_data [LINES][2];
  bit           line_open [LINES];
  bit           line_beat_seen [LINES][2];
  int           line_granted [LINES];

  int edge_count;
  int grants;
  int delivered;
  int beats_taken;
  int beats_held;
  int busy_cycles;
  int failures;

  // A beat that must return after a loop takes its slot back from a new
  // beat booked there, which moves to the next free slot.
  function automatic void book(int channel, int at, beat_s b, bit returning);
    beat_s moved;
    int    index;
    index = at % SCHEDULE;
    if (slot_full[channel][index] && returning) begin
      moved = slot[channel][index];
      slot[channel][index] = b;
      book(channel, at + 1, moved, 1'b0);
      return;
    end
    while (slot_full[channel][at % SCHEDULE]) at++;
    slot[channel][at % SCHEDULE] = b;
    slot_full[channel][at % SCHEDULE] = 1'b1;
  endfunction

  function automatic beat_s supplied_beat(logic [15:0] tag, int index);
    beat_s b;
    b = '0;
    b.valid     = 1'b1;
    b.kind      = 2'(KIND_DATA);
    b.line      = tag[5:0];
    b.dest_port = tag[7:6];
    b.dest_stop = tag[11:8];
    b.gen       = tag[15:12];
    b.beat      = index[0];
    b.src_stop  = 4'((STOP + 1 + urange(0, 10)) % STOPS);
    b.src_port  = 2'(urange(0, 3));
    b.data      = line_data[tag[5:0]][index];
    return with_check(b);
  endfunction

  function automatic void error(string message);
    failures++;
    if (failures <= 10) $display("ERROR edge %0d: %s", edge_count, message);
  endfunction

  // ==========================================================================
  // Stimulus and checks, one step an edge
  // ==========================================================================

  initial begin
    int seed;
    int channel;
    int index;
    beat_s b;
    beat_s current [2];
    bit    measuring;
    real   rate;
    real   delivered_rate;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng_seed(seed);

    rst_n             = 1'b0;
    ring_rst_n        = 1'b0;
    rx_outer_beat     = '0;
    rx_inner_beat     = '0;
    cresp_outer_valid = 1'b0;
    cresp_outer_tag   = '0;
    cresp_outer_code  = '0;
    cresp_inner_valid = 1'b0;
    cresp_inner_tag   = '0;
    cresp_inner_code  = '0;
    core_tag_valid    = 1'b0;
    current[0]        = '0;
    current[1]        = '0;
    foreach (slot_full[c, i]) slot_full[c][i] = 1'b0;
    foreach (response_due[i]) response_due[i] = 1'b0;
    foreach (line_open[i]) line_open[i] = 1'b0;

    repeat (4) @(posedge clk);
    rst_n      <= 1'b1;
    ring_rst_n <= 1'b1;
    core_tag_valid <= 1'b1;

    for (edge_count = 1; edge_count <= WARM_UP + MEASURED; edge_count++) begin
      @(posedge clk);
      measuring = edge_count > WARM_UP;

      // beats of the cycle just ended
      for (channel = 0; channel < 2; channel++) begin
        if (current[channel].valid) begin
          if (rx_hold) begin
            book(channel, edge_count + LOOP_SLOTS - 1, current[channel], 1'b1);
            if (measuring) beats_held++;
          end else if (measuring) begin
            beats_taken++;
          end
        end
      end

      // grant
      if (core_tag_valid && core_tag_ready) begin
        logic [15:0] tag;
        tag = core_tag_id;
        if (tag[11:8] != STOP || tag[7:6] != PORT) error($sformatf("tag %04h names another port", tag));
        if (line_open[tag[5:0]]) error($sformatf("line %0d granted while open", tag[5:0]));
        line_open[tag[5:0]] = 1'b1;
        line_granted[tag[5:0]] = edge_count;
        line_beat_seen[tag[5:0]][0] = 1'b0;
        line_beat_seen[tag[5:0]][1] = 1'b0;
        line_data[tag[5:0]][0] = rnd256();
        line_data[tag[5:0]][1] = rnd256();
        for (index = 0; index < 2; index++) begin
          book(urange(0, 1), edge_count + urange(1, BEAT_DELAY_MAX), supplied_beat(tag, index), 1'b0);
        end
        response_due[(edge_count + RESPONSE_DELAY) % SCHEDULE] = 1'b1;
        response_tag[(edge_count + RESPONSE_DELAY) % SCHEDULE] = tag;
        if (measuring) grants++;
      end else if (measuring) begin
        if (!core_tag_ready) busy_cycles++;
      end

      // delivery
      if (core_ingress_valid) begin
        logic [5:0] ingress_line;
        ingress_line = core_ingress_line;
        if (!line_open[ingress_line]) begin
          error($sformatf("line %0d delivered while not open", ingress_line));
        end else begin
          if (core_ingress_poison) error($sformatf("line %0d beat %0d poisoned", ingress_line, core_ingress_beat));
          if (core_ingress_data !== line_data[ingress_line][core_ingress_beat]) begin
            error($sformatf("line %0d beat %0d data differs", ingress_line, core_ingress_beat));
          end
          line_beat_seen[ingress_line][core_ingress_beat] = 1'b1;
          if (core_ingress_beat) begin
            if (!line_beat_seen[ingress_line][0]) error($sformatf("line %0d beat 1 before beat 0", ingress_line));
            line_open[ingress_line] = 1'b0;
            if (measuring) delivered++;
          end
        end
      end

      // drive the next cycle
      index = edge_count % SCHEDULE;
      for (channel = 0; channel < 2; channel++) begin
        current[channel] = slot_full[channel][index] ? slot[channel][index] : beat_s'('0);
        slot_full[channel][index] = 1'b0;
      end
      rx_outer_beat <= current[0];
      rx_inner_beat <= current[1];

      cresp_outer_valid <= 1'b0;
      cresp_inner_valid <= 1'b0;
      if (response_due[index]) begin
        response_due[index] = 1'b0;
        if (chance(50)) begin
          cresp_outer_valid <= 1'b1;
          cresp_outer_tag   <= response_tag[index];
          cresp_outer_code  <= 2'd3;
        end else begin
          cresp_inner_valid <= 1'b1;
          cresp_inner_tag   <= response_tag[index];
          cresp_inner_code  <= 2'd3;
        end
      end
    end

    // ========================================================================
    // Result
    // ========================================================================

    rate           = real'(grants) / MEASURED;
    delivered_rate = real'(delivered) / MEASURED;
    $display("port rate: TRACKER_ENTRIES %0d STAGE_DEPTH %0s seed %0d", TRACKER_ENTRIES,
             (STAGE_DEPTH > 0) ? $sformatf("%0d", STAGE_DEPTH) : "of the RTL", seed);
    $display("port rate: %0d grants and %0d lines delivered in %0d cycles after %0d of warm-up",
             grants, delivered, MEASURED, WARM_UP);
    $display("port rate: beats taken %0d, left on the ring under rx_hold %0d, cycles without tag_ready %0d",
             beats_taken, beats_held, busy_cycles);
    $display("port rate: lines_per_cycle %.4f delivered_per_cycle %.4f goal %.4f", rate, delivered_rate, GOAL);
    // A line whose beat was lost would hold its entry for good.
    foreach (line_open[line]) begin
      if (line_open[line] && edge_count - line_granted[line] > 1000) begin
        error($sformatf("line %0d granted at edge %0d is not delivered", line, line_granted[line]));
      end
    end
    if (rate < GOAL) error($sformatf("%.4f lines a cycle is below the goal of %.4f", rate, GOAL));
    if (failures == 0) begin
      $display("PORT RATE PASS");
    end else begin
      $display("PORT RATE FAIL: %0d errors", failures);
      $error("port rate failed");
    end
    $finish;
  end

endmodule
