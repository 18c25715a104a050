// ============================================================================
// port_slice.v  Ring stop partition serving one core
// ============================================================================

module port_slice #(
  parameter TRACKER_ENTRIES = 32,
  parameter STAGE_DEPTH     = 8
) (
  input  wire         fab_clk,
  input  wire         rst_n,
  input  wire         ring_rst_n,
  input  wire [3:0]   stop_id,
  input  wire [1:0]   port_id,

  // ring
  input  wire [319:0] rx_outer_beat,
  input  wire [319:0] rx_inner_beat,
  output wire         rx_hold,
  output wire         tx_valid,
  input  wire         tx_ready,
  output wire [319:0] tx_beat,
  output wire         tx_dir,

  // combined responses
  input  wire         cresp_outer_valid,
  input  wire [15:0]  cresp_outer_tag,
  input  wire [1:0]   cresp_outer_code,
  input  wire         cresp_inner_valid,
  input  wire [15:0]  cresp_inner_tag,
  input  wire [1:0]   cresp_inner_code,

  // core
  input  wire         core_egress_valid,
  output wire         core_egress_ready,
  input  wire [255:0] core_egress_data,
  input  wire [15:0]  core_egress_tag,
  input  wire         core_egress_poison,
  output wire         core_ingress_valid,
  input  wire         core_ingress_ready,
  output wire [255:0] core_ingress_data,
  output wire [5:0]   core_ingress_line,
  output wire         core_ingress_beat,
  output wire         core_ingress_poison,
  input  wire         core_tag_valid,
  output wire         core_tag_ready,
  output wire [15:0]  core_tag_id,

  // configuration
  input  wire         cfg_valid,
  input  wire         cfg_write,
  input  wire [5:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output wire [31:0]  cfg_rdata,

  // test
  input  wire         scan_en,
  input  wire [9:0]   scan_in,
  output wire [9:0]   scan_out,
  input  wire         mbist_mode,
  input  wire         mbist_start,
  output wire         mbist_done,
  output wire         mbist_fail
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The function is held in reset during memory test, and the egress path
  // answers only to the ring reset.
  wire logic_reset_n;

  assign logic_reset_n = rst_n & !mbist_mode;

  // ==========================================================================
  // Root clock gate
  // ==========================================================================

  wire slice_clk;
  wire woken;
  wire arriving;
  wire busy;
  wire awake_next;
  reg  awake_q;
  reg  request_q;
  reg  cfg_pending_q;

  wire tracker_busy;
  wire receive_busy;
  wire egress_busy;
  wire beat_pending;
  wire response_pending;

  // The gate sees the clock ahead of every register behind it, so no core,
  // configuration or ring pin reaches its enable. Requests, configuration
  // accesses, beats and responses are captured by registers ahead of the
  // gate, which open it in the next cycle. Only the two reset registers of
  // the top reach the enable directly, because the slice must be reset at
  // the first edge of a reset of any length. The slice's own busy flags
  // take effect through awake_q, which is enough because they can only rise
  // at an edge at which the gate was open. So does mbist_mode, which
  // changes only while rst_n holds the gate open.
  always @(posedge fab_clk) begin
    request_q     <= core_egress_valid | core_tag_valid;
    cfg_pending_q <= cfg_valid;
  end

  assign woken    = response_pending | beat_pending | request_q | cfg_pending_q;
  assign arriving = !rst_n | !ring_rst_n | woken;

  assign busy = tracker_busy | receive_busy | egress_busy | mbist_mode;

  clock_gate u_root_gate (
    .clk         (fab_clk),
    .enable      (arriving | awake_q),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  always @(posedge slice_clk) begin
    awake_q <= arriving | busy;
  end

  // The ready registers of the core ports run ahead of the gate and rise
  // only for a cycle in which the gate will be open, so that no transfer is
  // taken at an edge the slice does not see. A valid raised on a stopped
  // slice therefore sees ready from the next cycle.
  assign awake_next = core_egress_valid | core_tag_valid | cfg_valid | woken
                    | (awake_q & busy);

  // ==========================================================================
  // Straps
  // ==========================================================================

  // The straps change only in reset, while the root gate is open. Local
  // copies keep the top's long strap wires out of the compares that wake
  // the slice.
  reg [3:0] stop_id_q;
  reg [1:0] port_id_q;

  always @(posedge slice_clk) begin
    stop_id_q <= stop_id;
    port_id_q <= port_id;
  end

  // ==========================================================================
  // Tag tracker
  // ==========================================================================

  wire [1:0]  beat_valid;
  wire [11:0] beat_line;
  wire [7:0]  beat_gen;
  wire [1:0]  beat_index;
  wire [1:0]  beat_accept;
  wire [11:0] beat_entry;
  wire [1:0]  write_valid;
  wire [11:0] write_line;
  wire [11:0] write_entry;
  wire        deliver_valid;
  wire [5:0]  deliver_line;
  wire        deliver_pop;
  wire        release_valid;
  wire [5:0]  release_line;
  wire [6:0]  tag_limit;
  wire [3:0]  generation;
  wire [6:0]  entries_in_use;
  wire [6:0]  lines_in_use;
  wire [2:0]  drop_count;

  tag_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk               (slice_clk),
    .free_clk          (fab_clk),
    .scan_en           (scan_en),
    .stop_reset_n      (rst_n),
    .logic_reset_n     (logic_reset_n),
    .ring_reset_n      (ring_rst_n),
    .stop_id           (stop_id_q),
    .port_id           (port_id_q),
    .cresp_outer_valid (cresp_outer_valid),
    .cresp_outer_tag   (cresp_outer_tag),
    .cresp_outer_code  (cresp_outer_code),
    .cresp_inner_valid (cresp_inner_valid),
    .cresp_inner_tag   (cresp_inner_tag),
    .cresp_inner_code  (cresp_inner_code),
    .tag_valid         (core_tag_valid),
    .tag_ready         (core_tag_ready),
    .tag_id            (core_tag_id),
    .beat_valid        (beat_valid),
    .beat_line         (beat_line),
    .beat_gen          (beat_gen),
    .beat_index        (beat_index),
    .beat_accept       (beat_accept),
    .beat_entry        (beat_entry),
    .write_valid       (write_valid),
    .write_line        (write_line),
    .write_entry       (write_entry),
    .deliver_valid     (deliver_valid),
    .deliver_line      (deliver_line),
    .deliver_pop       (deliver_pop),
    .release_valid     (release_valid),
    .release_line      (release_line),
    .tag_limit         (tag_limit),
    .generation        (generation),
    .entries_in_use    (entries_in_use),
    .lines_in_use      (lines_in_use),
    .drop_count        (drop_count),
    .awake_next        (awake_next),
    .response_pending  (response_pending),
    .busy              (tracker_busy)
  );

  // ==========================================================================
  // Receive buffer
  // ==========================================================================

  wire         bist_select;
  wire         bist_enable;
  wire         bist_write;
  wire [5:0]   bist_address;
  wire [276:0] bist_write_data;
  wire [553:0] bank_read_data;
  wire         corrected_event;
  wire         uncorrectable_event;

  receive_buffer #(
    .STAGE_DEPTH (STAGE_DEPTH)
  ) u_receive (
    .clk                 (slice_clk),
    .free_clk            (fab_clk),
    .scan_en             (scan_en),
    .ring_reset_n        (ring_rst_n),
    .stop_reset_n        (rst_n),
    .logic_reset_n       (logic_reset_n),
    .stop_id             (stop_id_q),
    .port_id             (port_id_q),
    .rx_outer_beat       (rx_outer_beat),
    .rx_inner_beat       (rx_inner_beat),
    .rx_hold             (rx_hold),
    .beat_valid          (beat_valid),
    .beat_line           (beat_line),
    .beat_gen            (beat_gen),
    .beat_index          (beat_index),
    .beat_accept         (beat_accept),
    .beat_entry          (beat_entry),
    .write_valid         (write_valid),
    .write_line          (write_line),
    .write_entry         (write_entry),
    .deliver_valid       (deliver_valid),
    .deliver_line        (deliver_line),
    .deliver_pop         (deliver_pop),
    .release_valid       (release_valid),
    .release_line        (release_line),
    .ingress_valid       (core_ingress_valid),
    .ingress_ready       (core_ingress_ready),
    .ingress_data        (core_ingress_data),
    .ingress_line        (core_ingress_line),
    .ingress_beat        (core_ingress_beat),
    .ingress_poison      (core_ingress_poison),
    .bist_select         (bist_select),
    .bist_enable         (bist_enable),
    .bist_write          (bist_write),
    .bist_address        (bist_address),
    .bist_write_data     (bist_write_data),
    .bank_read_data      (bank_read_data),
    .corrected_event     (corrected_event),
    .uncorrectable_event (uncorrectable_event),
    .beat_pending        (beat_pending),
    .busy                (receive_busy)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================

  wire egress_error_event;

  egress_path u_egress (
    .clk           (slice_clk),
    .free_clk      (fab_clk),
    .scan_en       (scan_en),
    .ring_reset_n  (ring_rst_n),
    .stop_reset_n  (rst_n),
    .logic_reset_n (logic_reset_n),
    .stop_id       (stop_id_q),
    .port_id       (port_id_q),
    .egress_valid  (core_egress_valid),
    .egress_ready  (core_egress_ready),
    .egress_data   (core_egress_data),
    .egress_tag    (core_egress_tag),
    .egress_poison (core_egress_poison),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_beat       (tx_beat),
    .tx_dir        (tx_dir),
    .awake_next    (awake_next),
    .error_event   (egress_error_event),
    .busy          (egress_busy)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  slice_config #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_config (
    .clk                 (slice_clk),
    .scan_en             (scan_en),
    .reset_n             (logic_reset_n),
    .port_id             (port_id_q),
    .cfg_valid           (cfg_pending_q),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rdata           (cfg_rdata),
    .generation          (generation),
    .entries_in_use      (entries_in_use),
    .lines_in_use        (lines_in_use),
    .drop_count          (drop_count),
    .corrected_event     (corrected_event),
    .uncorrectable_event (uncorrectable_event),
    .egress_error_event  (egress_error_event),
    .tag_limit           (tag_limit)
  );

  // ==========================================================================
  // Memory test
  // ==========================================================================

  mbist_march #(
    .WIDTH (277),
    .BANKS (2)
  ) u_mbist (
    .clk             (slice_clk),
    .rst_n           (rst_n),
    .start           (mbist_start & mbist_mode),
    .allowed         (mbist_mode),
    .bist_select     (bist_select),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data       (bank_read_data),
    .done            (mbist_done),
    .fail            (mbist_fail)
  );

  // ==========================================================================
  // Scan, stitched after placement
  // ==========================================================================

  assign scan_out = 10'd0;

endmodule
