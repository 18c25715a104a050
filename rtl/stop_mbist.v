// ============================================================================
// stop_mbist.v  Memory test of the injection queues
// ============================================================================

module stop_mbist (
  input  wire         clk,
  input  wire         stop_rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire         test_start,
  input  wire         path_empty,

  // slice controllers
  output wire         slice_start,
  input  wire [3:0]   slice_done,
  input  wire [3:0]   slice_fail,

  // clockwise queue banks
  output wire         cw_select,
  output wire         cw_enable,
  output wire         cw_write,
  output wire [5:0]   cw_address,
  output wire [276:0] cw_write_data,
  input  wire [553:0] cw_read_data,

  // counter-clockwise queue banks
  output wire         ccw_select,
  output wire         ccw_enable,
  output wire         ccw_write,
  output wire [5:0]   ccw_address,
  output wire [276:0] ccw_write_data,
  input  wire [553:0] ccw_read_data,

  output wire         done,
  output wire         fail
);

  reg start_seen;
  reg start_pulse;
  reg done_q;
  reg fail_q;

  wire test_clk;
  wire cw_done;
  wire cw_fail;
  wire ccw_done;
  wire ccw_fail;

  // The controllers run only in reset and in memory test mode
  clock_gate u_test_gate (
    .clk         (clk),
    .enable      (~stop_rst_n | test_mode),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  // start on a rising edge in test mode
  always @(posedge test_clk) begin
    if (!stop_rst_n) begin
      start_seen  <= 1'b0;
      start_pulse <= 1'b0;
      done_q      <= 1'b0;
      fail_q      <= 1'b0;
    end else begin
      start_seen  <= test_start;
      start_pulse <= test_start & ~start_seen & test_mode;
      done_q      <= cw_done & ccw_done & (&slice_done);
      fail_q      <= cw_fail | ccw_fail | (|slice_fail);
    end
  end

  assign slice_start = start_pulse;

  // the queue banks wait for the injection path to drain
  mbist_march u_cw_march (
    .clk             (test_clk),
    .rst_n           (stop_rst_n),
    .start           (start_pulse),
    .allowed         (path_empty),
    .bist_select     (cw_select),
    .bist_enable     (cw_enable),
    .bist_write      (cw_write),
    .bist_address    (cw_address),
    .bist_write_data (cw_write_data),
    .read_data       (cw_read_data),
    .done            (cw_done),
    .fail            (cw_fail)
  );

  mbist_march u_ccw_march (
    .clk             (test_clk),
    .rst_n           (stop_rst_n),
    .start           (start_pulse),
    .allowed         (path_empty),
    .bist_select     (ccw_select),
    .bist_enable     (ccw_enable),
    .bist_write      (ccw_write),
    .bist_address    (ccw_address),
    .bist_write_data (ccw_write_data),
    .read_data       (ccw_read_data),
    .done            (ccw_done),
    .fail            (ccw_fail)
  );

  assign done = done_q;
  assign fail = fail_q;

endmodule
