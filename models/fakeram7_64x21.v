// ============================================================================
// fakeram7_64x21.v  Simulation model of the 64x21 SRAM
// ============================================================================
`timescale 1ns / 1ps

module fakeram7_64x21 (
  output reg [20:0]  rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [20:0]  wd_in,
  input              clk,
  input              ce_in
);

  import sram_activity_pkg::*;

  reg [20:0] mem [0:63];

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
      rd_out <= {21{1'bx}};
    end else if (ce_in) begin
      enables_64x21 = enables_64x21 + 1;
      if (we_in) begin
        writes_64x21 = writes_64x21 + 1;
        mem[addr_in] <= wd_in;
      end else begin
        reads_64x21 = reads_64x21 + 1;
        rd_out <= mem[addr_in];
      end
    end
  end
  /* verilator lint_on BLKSEQ */

endmodule
