// ============================================================================
// slice_config.v  Slice configuration registers and counters
// ============================================================================

module slice_config #(
  parameter integer TRACKER_ENTRIES = 48
) (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        reset_n,
  input  wire [1:0]  port_id,

  // register access
  input  wire        cfg_valid,
  input  wire        cfg_write,
  input  wire [5:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire [31:0] cfg_rdata,

  // status and events
  input  wire [3:0]  generation,
  input  wire [6:0]  entries_in_use,
  input  wire [6:0]  lines_in_use,
  input  wire [2:0]  drop_count,
  input  wire        corrected_event,
  input  wire        uncorrectable_event,
  input  wire        egress_error_event,

  output wire [6:0]  tag_limit
);

  localparam [5:0] PORT_INFO         = 6'h00;
  localparam [5:0] TAG_LIMIT         = 6'h01;
  localparam [5:0] OCCUPANCY         = 6'h02;
  localparam [5:0] DROPS             = 6'h03;
  localparam [5:0] ECC_CORRECTED     = 6'h04;
  localparam [5:0] ECC_UNCORRECTABLE = 6'h05;
  localparam [5:0] EGRESS_ERRORS     = 6'h06;

  localparam [6:0] LIMIT_RESET = TRACKER_ENTRIES[6:0];
  localparam [7:0] ENTRY_COUNT = TRACKER_ENTRIES[7:0];

  wire access;
  wire write;

  // the reset needs no place here, since it wins at every register
  assign access = cfg_valid;
  assign write  = cfg_valid & cfg_write;

  // ==========================================================================
  // Registers
  // ==========================================================================

  reg  [6:0]  tag_limit_q;
  reg  [15:0] drops_q;
  reg  [15:0] corrected_q;
  reg  [15:0] uncorrectable_q;
  reg  [15:0] egress_errors_q;

  wire [16:0] drops_sum;
  wire [15:0] drops_next;
  wire [15:0] corrected_next;
  wire [15:0] uncorrectable_next;
  wire [15:0] egress_errors_next;

  // saturating counts
  assign drops_sum          = {1'b0, drops_q} + {14'd0, drop_count};
  assign drops_next         = drops_sum[16] ? 16'hffff : drops_sum[15:0];
  assign corrected_next     = corrected_q + {15'd0, corrected_event & (corrected_q != 16'hffff)};
  assign uncorrectable_next = uncorrectable_q + {15'd0, uncorrectable_event & (uncorrectable_q != 16'hffff)};
  assign egress_errors_next = egress_errors_q + {15'd0, egress_error_event & (egress_errors_q != 16'hffff)};

  always @(posedge clk) begin
    if (!reset_n) begin
      tag_limit_q     <= LIMIT_RESET;
      drops_q         <= 16'd0;
      corrected_q     <= 16'd0;
      uncorrectable_q <= 16'd0;
      egress_errors_q <= 16'd0;
    end else begin
      if (write && (cfg_addr == TAG_LIMIT)) begin
        tag_limit_q <= cfg_wdata[6:0];
      end

      if (write && (cfg_addr == DROPS)) begin
        drops_q <= 16'd0;
      end else begin
        drops_q <= drops_next;
      end

      if (write && (cfg_addr == ECC_CORRECTED)) begin
        corrected_q <= 16'd0;
      end else begin
        corrected_q <= corrected_next;
      end

      if (write && (cfg_addr == ECC_UNCORRECTABLE)) begin
        uncorrectable_q <= 16'd0;
      end else begin
        uncorrectable_q <= uncorrectable_next;
      end

      if (write && (cfg_addr == EGRESS_ERRORS)) begin
        egress_errors_q <= 16'd0;
      end else begin
        egress_errors_q <= egress_errors_next;
      end
    end
  end

  // ==========================================================================
  // Read data, the value after the access
  // ==========================================================================

  reg  [31:0] value;
  reg  [31:0] rdata_q;
  wire        rdata_clk;

  always @(*) begin
    case (cfg_addr)
      PORT_INFO:         value = {12'd0, generation, ENTRY_COUNT, 6'd0, port_id};
      TAG_LIMIT:         value = {25'd0, cfg_write ? cfg_wdata[6:0] : tag_limit_q};
      OCCUPANCY:         value = {9'd0, lines_in_use, 9'd0, entries_in_use};
      DROPS:             value = {16'd0, cfg_write ? 16'd0 : drops_q};
      ECC_CORRECTED:     value = {16'd0, cfg_write ? 16'd0 : corrected_q};
      ECC_UNCORRECTABLE: value = {16'd0, cfg_write ? 16'd0 : uncorrectable_q};
      EGRESS_ERRORS:     value = {16'd0, cfg_write ? 16'd0 : egress_errors_q};
      default:           value = 32'd0;
    endcase
  end

  clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always @(posedge rdata_clk) begin
    rdata_q <= value;
  end

  assign cfg_rdata = rdata_q;
  assign tag_limit = tag_limit_q;

endmodule
