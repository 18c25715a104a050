// ============================================================================
// ring_lane.v  Ring registers, extraction and insertion, one direction
// ============================================================================

`include "rdr_defs.vh"

module ring_lane (
  input  wire         clk,
  input  wire         ring_reset_n,
  input  wire         stop_run,
  input  wire         scan_en,
  input  wire [3:0]   stop_id,

  // low bit of the port numbers that take beats from R1
  input  wire         outer_side,

  input  wire [319:0] in_beat,
  output wire [319:0] out_beat,

  // slice taps, holds indexed by port bit 1
  output wire [319:0] r1_beat,
  output wire [319:0] r2_beat,
  input  wire [1:0]   hold_outer,
  input  wire [1:0]   hold_inner,

  // configuration request at R2
  output wire         cfg_request,
  input  wire         cfg_take,

  // injection queue head
  input  wire         head_valid,
  input  wire [319:0] head_beat,
  output wire         head_pop,

  input  wire [5:0]   reserve_wait
);

  // ==========================================================================
  // R1
  // ==========================================================================

  reg         r1_valid;
  reg         r1_res_flag;
  reg [3:0]   r1_res_stop;
  reg [319:0] r1_payload;

  wire r1_clk;

  always @(posedge clk) begin
    if (!ring_reset_n) begin
      r1_valid    <= 1'b0;
      r1_res_flag <= 1'b0;
    end else begin
      r1_valid    <= in_beat[`RDR_VALID];
      r1_res_flag <= in_beat[`RDR_RES_FLAG];
    end
    r1_res_stop <= in_beat[`RDR_RES_STOP];
  end

  clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (in_beat[`RDR_VALID]),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always @(posedge r1_clk) begin
    r1_payload <= in_beat;
  end

  assign r1_beat = {r1_payload[319:306], r1_res_stop, r1_res_flag,
                    r1_payload[300:275], r1_valid, r1_payload[273:0]};

  // extraction at R1 and discard of beats for this stop
  wire [3:0] r1_dest_stop;
  wire [1:0] r1_dest_port;
  wire [1:0] r1_kind;
  wire       r1_here;
  wire       r1_taken;
  wire       r1_discard;

  assign r1_dest_stop = r1_payload[`RDR_DEST_STOP];
  assign r1_dest_port = r1_payload[`RDR_DEST_PORT];
  assign r1_kind      = r1_payload[`RDR_KIND];
  assign r1_here      = r1_valid & (r1_dest_stop == stop_id);
  assign r1_taken     = (r1_kind == `RDR_KIND_DATA)
                      & (r1_dest_port[0] == outer_side)
                      & ~hold_outer[r1_dest_port[1]];

  // Data beats are extracted in reset and memory test too, so that no beat
  // for this stop keeps its slot. The slice settles held entries with them
  // and drops the rest. Configuration beats are dropped in reset, and a
  // configuration response for this stop has no consumer.
  assign r1_discard = r1_here & ((~stop_run & (r1_kind != `RDR_KIND_DATA))
                               | (r1_kind == `RDR_KIND_CFG_RSP) | r1_taken);

  // ==========================================================================
  // R2
  // ==========================================================================

  reg         r2_valid;
  reg         r2_res_flag;
  reg [3:0]   r2_res_stop;
  reg [319:0] r2_payload;

  wire r2_clk;

  always @(posedge clk) begin
    if (!ring_reset_n) begin
      r2_valid    <= 1'b0;
      r2_res_flag <= 1'b0;
    end else begin
      r2_valid    <= r1_valid & ~r1_discard;
      r2_res_flag <= r1_res_flag;
    end
    r2_res_stop <= r1_res_stop;
  end

  clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (r1_valid),
    .test_enable (scan_en),
    .gated_clk   (r2_clk)
  );

  always @(posedge r2_clk) begin
    r2_payload <= r1_payload;
  end

  assign r2_beat = {r2_payload[319:306], r2_res_stop, r2_res_flag,
                    r2_payload[300:275], r2_valid, r2_payload[273:0]};

  // extraction at R2
  wire [3:0] r2_dest_stop;
  wire [1:0] r2_dest_port;
  wire [1:0] r2_kind;
  wire       r2_here;
  wire       r2_data_taken;
  wire       r2_taken;
  wire       r2_own_reservation;
  wire       r2_other_reservation;
  wire       slot_free;
  wire       insert;

  assign r2_dest_stop  = r2_payload[`RDR_DEST_STOP];
  assign r2_dest_port  = r2_payload[`RDR_DEST_PORT];
  assign r2_kind       = r2_payload[`RDR_KIND];
  assign r2_here       = r2_valid & (r2_dest_stop == stop_id);
  assign r2_data_taken = r2_here
                       & (r2_kind == `RDR_KIND_DATA)
                       & (r2_dest_port[0] != outer_side)
                       & ~hold_inner[r2_dest_port[1]];
  assign cfg_request   = r2_here & stop_run
                       & ((r2_kind == `RDR_KIND_CFG_WR) | (r2_kind == `RDR_KIND_CFG_RD));
  assign r2_taken      = r2_data_taken | cfg_take;

  // insertion into a free slot
  assign r2_own_reservation   = r2_res_flag & (r2_res_stop == stop_id);
  assign r2_other_reservation = r2_res_flag & (r2_res_stop != stop_id);
  assign slot_free            = (~r2_valid | r2_taken) & ~r2_other_reservation;
  assign insert               = slot_free & head_valid & ring_reset_n;
  assign head_pop             = insert;

  // ==========================================================================
  // Slot reservation
  // ==========================================================================

  reg [5:0] wait_count;
  reg       holding;

  wire reserve_due;
  wire reserve_mark;
  wire reserve_release;

  assign reserve_due     = wait_count >= reserve_wait;
  assign reserve_mark    = reserve_due & ~holding & r2_valid & ~r2_taken & ~r2_res_flag;
  assign reserve_release = r2_own_reservation & slot_free;

  always @(posedge clk) begin
    if (!ring_reset_n) begin
      wait_count <= 6'd0;
      holding    <= 1'b0;
    end else begin
      if (!head_valid || insert) begin
        wait_count <= 6'd0;
      end else if (wait_count != 6'h3f) begin
        wait_count <= wait_count + 6'd1;
      end

      if (reserve_mark) begin
        holding <= 1'b1;
      end else if (reserve_release) begin
        holding <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // R3
  // ==========================================================================

  reg         r3_valid;
  reg         r3_res_flag;
  reg [3:0]   r3_res_stop;
  reg [319:0] r3_payload;

  wire r3_clk;

  always @(posedge clk) begin
    if (!ring_reset_n) begin
      r3_valid    <= 1'b0;
      r3_res_flag <= 1'b0;
    end else begin
      r3_valid    <= insert | (r2_valid & ~r2_taken);
      r3_res_flag <= ~insert & ~reserve_release & (r2_res_flag | reserve_mark);
    end

    if (insert) begin
      r3_res_stop <= 4'd0;
    end else if (reserve_mark) begin
      r3_res_stop <= stop_id;
    end else begin
      r3_res_stop <= r2_res_stop;
    end
  end

  clock_gate u_r3_gate (
    .clk         (clk),
    .enable      (r2_valid | head_valid),
    .test_enable (scan_en),
    .gated_clk   (r3_clk)
  );

  always @(posedge r3_clk) begin
    r3_payload <= insert ? head_beat : r2_payload;
  end

  assign out_beat = {r3_payload[319:306], r3_res_stop, r3_res_flag,
                     r3_payload[300:275], r3_valid, r3_payload[273:0]};

endmodule
