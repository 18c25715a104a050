// ============================================================================
// cresp_bcast.v  Combined-response edge registers
// ============================================================================

`include "rdr_defs.vh"

module cresp_bcast (
  input  wire        clk,
  input  wire        stop_rst_n,
  input  wire        ring_rst_n,
  input  wire        scan_en,
  input  wire [3:0]  stop_id,

  input  wire        west_valid,
  input  wire [15:0] west_tag,
  input  wire [1:0]  west_code,
  input  wire        east_valid,
  input  wire [15:0] east_tag,
  input  wire [1:0]  east_code,

  output wire [3:0]  west_valid_q,
  output wire [15:0] west_tag_q,
  output wire [1:0]  west_code_q,
  output wire [3:0]  east_valid_q,
  output wire [15:0] east_tag_q,
  output wire [1:0]  east_code_q
);

  reg  [3:0]  west_valid_r;
  reg  [17:0] west_payload;
  reg  [3:0]  east_valid_r;
  reg  [17:0] east_payload;

  wire        west_ours;
  wire        east_ours;
  wire [3:0]  west_port;
  wire [3:0]  east_port;

  wire west_clk;
  wire east_clk;

  // Each slice gets its own valid, set only for a response to one of its
  // tags. Its root clock gate wakes on that pin alone, since a tag compare
  // behind the pin would not fit before the gate's early clock.
  assign west_ours = west_valid & (west_tag[`RDR_TAG_STOP] == stop_id);
  assign east_ours = east_valid & (east_tag[`RDR_TAG_STOP] == stop_id);
  assign west_port = {4{west_ours}} & (4'b0001 << west_tag[`RDR_TAG_PORT]);
  assign east_port = {4{east_ours}} & (4'b0001 << east_tag[`RDR_TAG_PORT]);

  // Responses still pass in reset, because the slices' held entries wait
  // for them.
  always @(posedge clk) begin
    if (!stop_rst_n & !ring_rst_n) begin
      west_valid_r <= 4'b0000;
      east_valid_r <= 4'b0000;
    end else begin
      west_valid_r <= west_port;
      east_valid_r <= east_port;
    end
  end

  // tag and code, loaded with a response
  clock_gate u_west_gate (
    .clk         (clk),
    .enable      (west_valid),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_valid),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always @(posedge west_clk) begin
    west_payload <= {west_code, west_tag};
  end

  always @(posedge east_clk) begin
    east_payload <= {east_code, east_tag};
  end

  assign west_valid_q = west_valid_r;
  assign west_tag_q   = west_payload[15:0];
  assign west_code_q  = west_payload[17:16];
  assign east_valid_q = east_valid_r;
  assign east_tag_q   = east_payload[15:0];
  assign east_code_q  = east_payload[17:16];

endmodule
