// ============================================================================
// stop_reset.v  Reset and test mode input registers
// ============================================================================

module stop_reset (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       ring_rst_n,
  input  wire       mbist_mode,
  input  wire       mbist_start,
  input  wire [3:0] stop_id,
  output wire       stop_rst_n,
  output wire       ring_reset_n,
  output wire       stop_run,
  output wire       test_mode,
  output wire       test_start,
  output wire [3:0] stop_id_q
);

  reg       stop_rst_q;
  reg       ring_rst_q;
  reg       run_q;
  reg       mode_q;
  reg       start_q;
  reg [3:0] stop_q;

  // Every unit and both slice levels take these registers, so the whole
  // stop leaves reset in one cycle. run_q equals stop_rst_q and not mode_q,
  // held in a register of its own to keep the AND off the fanout tree.
  // stop_id is constant while rst_n is high, and its register keeps the
  // port's input budget off the ring compares.
  always @(posedge clk) begin
    stop_rst_q <= rst_n;
    ring_rst_q <= ring_rst_n;
    run_q      <= rst_n & ~mbist_mode;
    mode_q     <= mbist_mode;
    start_q    <= mbist_start;
    stop_q     <= stop_id;
  end

  assign stop_rst_n   = stop_rst_q;
  assign ring_reset_n = ring_rst_q;
  assign stop_run     = run_q;
  assign test_mode    = mode_q;
  assign test_start   = start_q;
  assign stop_id_q    = stop_q;

endmodule
