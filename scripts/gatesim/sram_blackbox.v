// ============================================================================
// sram_blackbox.v  SRAM stand-ins for scan shift
// ============================================================================
`timescale 1ns / 1ps

// Shift loads no flop from an SRAM, so the macros are left out. Unknown
// read data also shows any path from a macro into a chain. Each stand-in
// watches its chip and write enables, which must stay low through shift.

package sram_shift_pkg;

  int    macros;
  int    rises;
  string first_rise;

  // each macro reports its first event, and all are counted
  function automatic void note_rise(string name, string pin, logic value, inout bit reported);
    rises++;
    if (rises == 1)
      first_rise = $sformatf("%s %s", name, pin);
    if (!reported)
      $display("scan shift: SRAM %s %s went to %b at %0t", name, pin, value, $time);
    reported = 1'b1;
  endfunction

endpackage

module fakeram7_64x256 (
  output wire [255:0] rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [255:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  import sram_shift_pkg::*;

  assign rd_out = {256{1'bx}};

  bit reported;

  initial macros++;

  // an enable that leaves 0 after time zero, or is not 0 at a clock edge
  always @(ce_in) if ($time > 0 && ce_in !== 1'b0) note_rise($sformatf("%m"), "ce_in", ce_in, reported);
  always @(we_in) if ($time > 0 && we_in !== 1'b0) note_rise($sformatf("%m"), "we_in", we_in, reported);
  always @(posedge clk) if (ce_in !== 1'b0 || we_in !== 1'b0) note_rise($sformatf("%m"), "ce_in or we_in at clk", ce_in | we_in, reported);

endmodule

module fakeram7_64x21 (
  output wire [20:0] rd_out,
  input  wire [5:0]  addr_in,
  input  wire        we_in,
  input  wire [20:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  import sram_shift_pkg::*;

  assign rd_out = {21{1'bx}};

  bit reported;

  initial macros++;

  always @(ce_in) if ($time > 0 && ce_in !== 1'b0) note_rise($sformatf("%m"), "ce_in", ce_in, reported);
  always @(we_in) if ($time > 0 && we_in !== 1'b0) note_rise($sformatf("%m"), "we_in", we_in, reported);
  always @(posedge clk) if (ce_in !== 1'b0 || we_in !== 1'b0) note_rise($sformatf("%m"), "ce_in or we_in at clk", ce_in | we_in, reported);

endmodule
