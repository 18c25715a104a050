// ============================================================================
// clock_gate_monitor.sv  Edge counter bound to every clock gate cell
// ============================================================================
`timescale 1ns / 1ps

// The gates are found by cell, so the bench names nothing inside the
// design. A netlist whose gates are other cells is not watched.
module clock_gate_monitor (
  input wire CLK,
  input wire ENA,
  input wire SE,
  input wire GCLK
);

  import clock_gate_activity_pkg::*;

  int index = -1;

  initial index = gate_register($sformatf("%m"));

  always @(posedge GCLK) begin
    if (index >= 0) gate_edges[index] = gate_edges[index] + 1;
  end

endmodule

bind ICGx2_ASAP7_75t_R clock_gate_monitor u_gate_monitor (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
