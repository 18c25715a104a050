// ============================================================================
// ingress_output.v  Ingress ECC correction, skid places and port
// ============================================================================

module ingress_output (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         stop_reset_n,
  input  wire         reset_n,

  // registered read data
  input  wire         read_valid,
  input  wire [274:0] read_word,
  input  wire [5:0]   read_line,
  input  wire         read_beat,

  // core port
  output wire         ingress_valid,
  input  wire         ingress_ready,
  output wire [255:0] ingress_data,
  output wire [5:0]   ingress_line,
  output wire         ingress_beat,
  output wire         ingress_poison,

  output wire         taken,
  output wire         corrected_event,
  output wire         uncorrectable_event,
  output wire         busy
);

  // four skid places and the port register hold five beats, the reads
  // that can be in flight when the core stops taking them
  localparam SKID_DEPTH = 4;
  localparam ENTRY_W    = 264;

  // ==========================================================================
  // Correction
  // ==========================================================================

  wire [255:0] corrected;
  wire [1:0]   single_error;
  wire [1:0]   uncorrectable;
  wire         bad;
  wire [ENTRY_W-1:0] incoming;

  ecc_correct_128 u_correct_low (
    .data           (read_word[127:0]),
    .check          (read_word[264:256]),
    .corrected_data (corrected[127:0]),
    .single_error   (single_error[0]),
    .uncorrectable  (uncorrectable[0])
  );

  ecc_correct_128 u_correct_high (
    .data           (read_word[255:128]),
    .check          (read_word[273:265]),
    .corrected_data (corrected[255:128]),
    .single_error   (single_error[1]),
    .uncorrectable  (uncorrectable[1])
  );

  // stored poison or an error left in either half
  assign bad      = read_word[274] | (|uncorrectable);
  assign incoming = {bad, read_beat, read_line, corrected};

  reg corrected_q;
  reg uncorrectable_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      corrected_q     <= 1'b0;
      uncorrectable_q <= 1'b0;
    end else begin
      corrected_q     <= read_valid & (|single_error) & !(|uncorrectable);
      uncorrectable_q <= read_valid & (|uncorrectable);
    end
  end

  // ==========================================================================
  // Skid places and port register
  // ==========================================================================

  reg        out_valid_q;
  reg  [1:0] skid_head_q;
  reg  [1:0] skid_tail_q;
  reg  [2:0] skid_count_q;

  wire       out_free;
  wire       skid_empty;
  wire       skid_pop;
  wire       skid_push;
  wire       out_load;
  wire       out_clk;
  wire [SKID_DEPTH*ENTRY_W-1:0] skid;
  wire [ENTRY_W-1:0] skid_head;
  reg  [ENTRY_W-1:0] out_q;

  // The valid leaves the slice registered, and the top closes the port with
  // its own reset register. Inside, the same mask keeps a beat from being
  // counted as taken in a cycle of the reset, the first one included.
  wire valid_open;

  assign valid_open    = out_valid_q & stop_reset_n;
  assign ingress_valid = out_valid_q;
  assign taken         = valid_open & ingress_ready;

  assign out_free   = !out_valid_q | taken;
  assign skid_empty = (skid_count_q == 3'd0);
  assign skid_pop   = out_free & !skid_empty;
  assign skid_push  = read_valid & !(out_free & skid_empty);
  assign out_load   = out_free & (!skid_empty | read_valid);
  assign skid_head  = skid[skid_head_q * ENTRY_W +: ENTRY_W];

  genvar place;
  generate
    for (place = 0; place < SKID_DEPTH; place = place + 1) begin : g_skid
      wire               place_clk;
      reg  [ENTRY_W-1:0] entry_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (skid_push & (skid_tail_q == place)),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always @(posedge place_clk) begin
        entry_q <= incoming;
      end

      assign skid[place * ENTRY_W +: ENTRY_W] = entry_q;
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q  <= 1'b0;
      skid_head_q  <= 2'd0;
      skid_tail_q  <= 2'd0;
      skid_count_q <= 3'd0;
    end else begin
      if (out_free) begin
        out_valid_q <= !skid_empty | read_valid;
      end
      if (skid_pop) begin
        skid_head_q <= skid_head_q + 2'd1;
      end
      if (skid_push) begin
        skid_tail_q <= skid_tail_q + 2'd1;
      end
      skid_count_q <= skid_count_q + {2'd0, skid_push} - {2'd0, skid_pop};
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_q <= skid_empty ? incoming : skid_head;
  end

  assign ingress_data        = out_q[255:0];
  assign ingress_line        = out_q[261:256];
  assign ingress_beat        = out_q[262];
  assign ingress_poison      = out_q[263];
  assign corrected_event     = corrected_q;
  assign uncorrectable_event = uncorrectable_q;
  assign busy                = out_valid_q | !skid_empty | corrected_q | uncorrectable_q;

endmodule
