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

  // Places alternate between an even and an odd group. Push 1 lands one
  // place after push 0, and with an even depth that place is always of the
  // other group, so each group loads from one input mux: push 0 when push 0
  // lands on that group's write place, push 1 otherwise.
  generate
    if (DEPTH % 2 != 0 || DEPTH < 2) begin : g_depth_must_be_even
      rx_stage_bank_depth_must_be_even u_error ();
    end
  endgenerate

  wire [1:0]   group_take0;
  wire [274:0] group_beat  [0:1];
  wire [5:0]   group_line  [0:1];
  wire [5:0]   group_entry [0:1];

  genvar group;
  generate
    for (group = 0; group < 2; group = group + 1) begin : g_group
      assign group_take0[group] = push0_valid & (write_place_q[0] == group);
      assign group_beat[group]  = group_take0[group] ? push0_beat  : push1_beat;
      assign group_line[group]  = group_take0[group] ? push0_line  : push1_line;
      assign group_entry[group] = group_take0[group] ? push0_entry : push1_entry;
    end
  endgenerate

  // places
  genvar place;
  generate
    for (place = 0; place < DEPTH; place = place + 1) begin : g_place
      wire         place_clk;
      wire         offer;
      reg  [274:0] beat_q;
      reg  [5:0]   line_q;
      reg  [5:0]   entry_q;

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
        beat_q  <= group_beat[place % 2];
        line_q  <= group_line[place % 2];
        entry_q <= group_entry[place % 2];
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
