// ============================================================================
// stop_reset.v  Reset and test mode input registers
// ============================================================================

module stop_reset (
  input  wire clk,
  input  wire rst_n,
  input  wire ring_rst_n,
  input  wire mbist_mode,
  input  wire mbist_start,
  output wire stop_rst_n,
  output wire ring_reset_n,
  output wire stop_run,
  output wire test_mode,
  output wire test_start
);

  reg stop_rst_q;
  reg ring_rst_q;
  reg run_q;
  reg mode_q;
  reg start_q;

  // Every unit and both slice levels take these registers, so the whole
  // stop leaves reset in one cycle. run_q equals stop_rst_q and not mode_q,
  // held in a register of its own to keep the AND off the fanout tree.
  always @(posedge clk) begin
    stop_rst_q <= rst_n;
    ring_rst_q <= ring_rst_n;
    run_q      <= rst_n & ~mbist_mode;
    mode_q     <= mbist_mode;
    start_q    <= mbist_start;
  end

  assign stop_rst_n   = stop_rst_q;
  assign ring_reset_n = ring_rst_q;
  assign stop_run     = run_q;
  assign test_mode    = mode_q;
  assign test_start   = start_q;

endmodule
