// ============================================================================
// fakeram7_64x256.v  Simulation model of the 64x256 SRAM
// ============================================================================
`timescale 1ns / 1ps

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  import sram_activity_pkg::*;

  reg [255:0] mem [0:63];

  // Counters use blocking updates because several instances add to one
  // package variable in the same cycle, and nonblocking updates would lose counts.
  /* verilator lint_off BLKSEQ */
  // Unknown control before the enable has first been seen low is the
  // power-up state ahead of reset: it corrupts the read data only.
  reg control_known;

  initial
    control_known = 1'b0;

  always @(posedge clk) begin
    if (ce_in === 1'b0)
      control_known = 1'b1;

    if (ce_in !== 1'b0 && (^{ce_in, we_in, addr_in} === 1'bx)) begin
      if (control_known)
        $error("%m: access with unknown control (ce_in=%b we_in=%b addr_in=%b)", ce_in, we_in, addr_in);
      rd_out <= {256{1'bx}};
    end else if (ce_in) begin
      enables_64x256 = enables_64x256 + 1;
      if (we_in) begin
        writes_64x256 = writes_64x256 + 1;
        mem[addr_in] <= wd_in;
      end else begin
        reads_64x256 = reads_64x256 + 1;
        rd_out <= mem[addr_in];
      end
    end
  end
  /* verilator lint_on BLKSEQ */

endmodule
