// ============================================================================
// rx_stage_bank.v  Staging places of one receive buffer bank
// ============================================================================

module rx_stage_bank #(
  parameter DEPTH = 8
) (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         reset_n,

  // beats in the input registers for this bank, ahead of the tracker
  input  wire         offer0_valid,
  input  wire         offer1_valid,

  // pushes, push 0 is the older beat
  input  wire         push0_valid,
  input  wire [274:0] push0_beat,
  input  wire [5:0]   push0_line,
  input  wire [5:0]   push0_entry,
  input  wire         push1_valid,
  input  wire [274:0] push1_beat,
  input  wire [5:0]   push1_line,
  input  wire [5:0]   push1_entry,

  // oldest beat not yet committed
  output wire         head_valid,
  output wire [5:0]   head_line,
  output wire [5:0]   head_entry,
  input  wire         commit,

  // committed beat, at the SRAM pins in the cycle after the commit
  output wire [274:0] write_beat,

  output wire [3:0]   occupancy
);

  localparam [3:0] LAST = DEPTH - 1;

  reg  [3:0] write_place_q;
  reg  [3:0] read_place_q;
  reg  [3:0] count_q;
  reg        in_flight_q;
  reg  [3:0] flight_place_q;

  wire [3:0] second_place;
  wire [3:0] next_write_place;
  wire [3:0] next_read_place;

  wire [DEPTH*275-1:0] beats;
  wire [DEPTH*6-1:0]   lines;
  wire [DEPTH*6-1:0]   entries;

  assign second_place     = (write_place_q == LAST) ? 4'd0 : write_place_q + 4'd1;
  assign next_read_place  = (read_place_q == LAST) ? 4'd0 : read_place_q + 4'd1;
  assign next_write_place = (push0_valid && push1_valid) ? ((second_place == LAST) ? 4'd0 : second_place + 4'd1)
                          : (push0_valid || push1_valid) ? second_place
                          : write_place_q;

  // places
  genvar place;
  generate
    for (place = 0; place < DEPTH; place = place + 1) begin : g_place
      wire         place_clk;
      wire         take0;
      wire         take1;
      wire         offer;
      reg  [274:0] beat_q;
      reg  [5:0]   line_q;
      reg  [5:0]   entry_q;

      // push 1 lands one place later when push 0 is present
      assign take0 = push0_valid & (write_place_q == place);
      assign take1 = push1_valid & ((push0_valid ? second_place : write_place_q) == place);

      // The gate opens for each place that a beat in the input registers
      // may take, before the tracker has decided, which keeps the lookup
      // off the gate's early clock. rx_hold leaves those places free, so a
      // beat that is not taken only loads a free place.
      assign offer = (offer0_valid | offer1_valid) & (write_place_q == place)
                   | (offer0_valid & offer1_valid) & (second_place == place);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (offer),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always @(posedge place_clk) begin
        if (take0) begin
          beat_q  <= push0_beat;
          line_q  <= push0_line;
          entry_q <= push0_entry;
        end else begin
          beat_q  <= push1_beat;
          line_q  <= push1_line;
          entry_q <= push1_entry;
        end
      end

      assign beats[place * 275 +: 275] = beat_q;
      assign lines[place * 6 +: 6]     = line_q;
      assign entries[place * 6 +: 6]   = entry_q;
    end
  endgenerate

  // A committed beat keeps its place until the SRAM has sampled it, so the
  // count frees it one cycle after the commit.
  always @(posedge clk) begin
    if (!reset_n) begin
      write_place_q <= 4'd0;
      read_place_q  <= 4'd0;
      count_q       <= 4'd0;
      in_flight_q   <= 1'b0;
    end else begin
      write_place_q <= next_write_place;
      if (commit) begin
        read_place_q <= next_read_place;
      end
      count_q     <= count_q + {3'd0, push0_valid} + {3'd0, push1_valid} - {3'd0, in_flight_q};
      in_flight_q <= commit;
    end
  end

  always @(posedge clk) begin
    if (commit) begin
      flight_place_q <= read_place_q;
    end
  end

  // Place numbers are four bits wide, so the selects are written as muxes
  // over the places that exist. A number past the last place reads zero.
  reg [5:0]   head_line_mux;
  reg [5:0]   head_entry_mux;
  reg [274:0] write_beat_mux;
  integer     select;

  always @(*) begin
    head_line_mux  = 6'd0;
    head_entry_mux = 6'd0;
    write_beat_mux = 275'd0;
    for (select = 0; select < DEPTH; select = select + 1) begin
      if ({28'd0, read_place_q} == select) begin
        head_line_mux  = lines[select * 6 +: 6];
        head_entry_mux = entries[select * 6 +: 6];
      end
      if ({28'd0, flight_place_q} == select) begin
        write_beat_mux = beats[select * 275 +: 275];
      end
    end
  end

  assign head_valid = (count_q > {3'd0, in_flight_q});
  assign head_line  = head_line_mux;
  assign head_entry = head_entry_mux;
  assign write_beat = write_beat_mux;
  assign occupancy  = count_q;

endmodule
