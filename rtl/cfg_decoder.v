// ============================================================================
// cfg_decoder.v  Configuration request decoder and stop registers
// ============================================================================

`include "rdr_defs.vh"

module cfg_decoder (
  input  wire         clk,
  input  wire         stop_run,
  input  wire         ring_reset_n,
  input  wire         scan_en,
  input  wire [3:0]   stop_id,

  // requests at R2 of each direction
  input  wire         cw_request,
  input  wire [319:0] cw_beat,
  input  wire         ccw_request,
  input  wire [319:0] ccw_beat,
  output wire         cw_take,
  output wire         ccw_take,

  // slice register bus
  output wire [3:0]   slice_cfg_valid,
  output wire         slice_cfg_write,
  output wire [5:0]   slice_cfg_addr,
  output wire [31:0]  slice_cfg_wdata,
  input  wire [127:0] slice_cfg_rdata,

  // stop status and settings
  input  wire [6:0]   cw_queued,
  input  wire [6:0]   ccw_queued,
  output wire [5:0]   reserve_wait,

  // response to the injection queues
  output wire         response_valid,
  output wire         response_dir,
  output wire [319:0] response_beat,
  input  wire         response_ready
);

  localparam FIELD_W = 21;

  // ==========================================================================
  // Request capture
  // ==========================================================================

  reg  busy;
  reg  response_full;

  wire               take;
  wire [FIELD_W-1:0] cw_fields;
  wire [FIELD_W-1:0] ccw_fields;
  wire [273:0]       take_word;
  wire [FIELD_W-1:0] take_fields;

  assign cw_take  = cw_request & stop_run & ~busy & ~response_full;
  assign ccw_take = ccw_request & ~cw_request & stop_run & ~busy & ~response_full;
  assign take     = cw_take | ccw_take;

  // write flag, dest_port, src_stop, src_port, cfg_addr, cfg_seq
  assign cw_fields  = {cw_beat[`RDR_KIND] == `RDR_KIND_CFG_WR,
                       cw_beat[`RDR_DEST_PORT],
                       cw_beat[`RDR_SRC_STOP],
                       cw_beat[`RDR_SRC_PORT],
                       cw_beat[`RDR_CFG_ADDR],
                       cw_beat[`RDR_CFG_SEQ]};
  assign ccw_fields = {ccw_beat[`RDR_KIND] == `RDR_KIND_CFG_WR,
                       ccw_beat[`RDR_DEST_PORT],
                       ccw_beat[`RDR_SRC_STOP],
                       ccw_beat[`RDR_SRC_PORT],
                       ccw_beat[`RDR_CFG_ADDR],
                       ccw_beat[`RDR_CFG_SEQ]};

  assign take_word   = cw_request ? cw_beat[273:0] : ccw_beat[273:0];
  assign take_fields = cw_request ? cw_fields : ccw_fields;

  reg                request_valid;
  reg  [273:0]       request_word;
  reg  [FIELD_W-1:0] request_fields;

  wire request_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always @(posedge request_clk) begin
    request_word   <= take_word;
    request_fields <= take_fields;
  end

  // ==========================================================================
  // Check and correction
  // ==========================================================================

  wire [127:0] corrected_low;
  wire         uncorrectable_low;
  wire         uncorrectable_high;

  // only the low word is returned, the high half is checked alone
  ecc_correct_128 u_correct_low (
    .data           (request_word[127:0]),
    .check          (request_word[264:256]),
    .corrected_data (corrected_low),
    .single_error   (),
    .uncorrectable  (uncorrectable_low)
  );

  ecc_correct_128 u_correct_high (
    .data           (request_word[255:128]),
    .check          (request_word[273:265]),
    .corrected_data (),
    .single_error   (),
    .uncorrectable  (uncorrectable_high)
  );

  reg                checked_valid;
  reg  [31:0]        checked_data;
  reg                checked_error;
  reg  [FIELD_W-1:0] checked_fields;

  wire checked_clk;

  clock_gate u_checked_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (checked_clk)
  );

  always @(posedge checked_clk) begin
    checked_data   <= corrected_low[31:0];
    checked_error  <= uncorrectable_low | uncorrectable_high;
    checked_fields <= request_fields;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  wire       access_write;
  wire [1:0] access_port;
  wire [7:0] access_addr;
  wire       stop_space;
  wire       slice_space;
  wire       refused;
  wire       stop_access;
  wire       slice_access;

  assign access_write    = checked_fields[20];
  assign access_port     = checked_fields[19:18];
  assign access_addr     = checked_fields[11:4];

  assign stop_space   = (access_addr[7:6] == 2'd0) & (access_addr[5:0] <= 6'h04);
  assign slice_space  = (access_addr[7:6] == 2'd1) & (access_addr[5:0] <= 6'h06);
  assign refused      = checked_error | ~(stop_space | slice_space);
  assign stop_access  = checked_valid & ~refused & stop_space;
  assign slice_access = checked_valid & ~refused & slice_space;

  // stop registers
  reg  [5:0]  reserve_wait_q;
  reg  [31:0] scratch_q;
  reg  [15:0] cfg_errors_q;
  reg  [31:0] stop_value;

  wire       stop_write;
  wire       registers_clk;
  wire [5:0] reserve_wait_written;

  assign stop_write = stop_access & access_write;

  // RESERVE_WAIT is held to 1..32, which bounds how long a queued beat waits
  assign reserve_wait_written = (checked_data[7:0] == 8'd0) ? 6'd1
                              : (checked_data[7:0] > 8'd32) ? 6'd32
                              : checked_data[5:0];

  clock_gate u_registers_gate (
    .clk         (clk),
    .enable      (checked_valid | ~stop_run),
    .test_enable (scan_en),
    .gated_clk   (registers_clk)
  );

  always @(posedge registers_clk) begin
    if (!stop_run) begin
      reserve_wait_q <= 6'd32;
      scratch_q      <= 32'd0;
      cfg_errors_q   <= 16'd0;
    end else begin
      if (stop_write && (access_addr[5:0] == 6'h01)) begin
        reserve_wait_q <= reserve_wait_written;
      end
      if (stop_write && (access_addr[5:0] == 6'h04)) begin
        scratch_q <= checked_data;
      end
      if (checked_valid && refused) begin
        if (cfg_errors_q != 16'hffff) begin
          cfg_errors_q <= cfg_errors_q + 16'd1;
        end
      end else if (stop_write && (access_addr[5:0] == 6'h03)) begin
        cfg_errors_q <= 16'd0;
      end
    end
  end

  // value after the access
  always @(*) begin
    case (access_addr[2:0])
      3'd0:    stop_value = {28'd0, stop_id};
      3'd1:    stop_value = {26'd0, access_write ? reserve_wait_written : reserve_wait_q};
      3'd2:    stop_value = {9'd0, ccw_queued, 9'd0, cw_queued};
      3'd3:    stop_value = access_write ? 32'd0 : {16'd0, cfg_errors_q};
      default: stop_value = access_write ? checked_data : scratch_q;
    endcase
  end

  // Slice bus. A slice takes the access one cycle after cfg_valid, from
  // its own register of cfg_valid and the fields held here, so rdata is
  // valid two cycles after cfg_valid. The fields change only at the next
  // slice access, which waits for this one's response.
  reg  [3:0]  slice_valid_q;
  reg         slice_sent_q;
  reg         slice_wait;
  reg         slice_write_q;
  reg  [5:0]  slice_addr_q;
  reg  [31:0] slice_wdata_q;
  reg  [1:0]  slice_port_q;

  wire slice_bus_clk;

  clock_gate u_slice_bus_gate (
    .clk         (clk),
    .enable      (slice_access),
    .test_enable (scan_en),
    .gated_clk   (slice_bus_clk)
  );

  always @(posedge slice_bus_clk) begin
    slice_write_q <= access_write;
    slice_addr_q  <= access_addr[5:0];
    slice_wdata_q <= checked_data;
    slice_port_q  <= access_port;
  end

  assign slice_cfg_valid = slice_valid_q;
  assign slice_cfg_write = slice_write_q;
  assign slice_cfg_addr  = slice_addr_q;
  assign slice_cfg_wdata = slice_wdata_q;

  wire [31:0] slice_value;

  assign slice_value = slice_cfg_rdata[slice_port_q*32 +: 32];

  // pipeline control
  wire response_load;
  wire response_from_slice;
  wire response_taken;

  assign response_from_slice = slice_wait;
  assign response_load       = (checked_valid & ~slice_access) | slice_wait;
  assign response_taken      = response_full & response_ready;

  // A request taken before the edge that samples rst_n low is completed
  // through the reset and answered. One taken at that edge is dropped.
  wire request_dropped;

  assign request_dropped = request_valid & ~stop_run;

  always @(posedge clk) begin
    if (!ring_reset_n) begin
      busy          <= 1'b0;
      request_valid <= 1'b0;
      checked_valid <= 1'b0;
      slice_valid_q <= 4'd0;
      slice_sent_q  <= 1'b0;
      slice_wait    <= 1'b0;
    end else begin
      if (take) begin
        busy <= 1'b1;
      end else if (response_load || request_dropped) begin
        busy <= 1'b0;
      end
      request_valid <= take;
      checked_valid <= request_valid & stop_run;
      slice_valid_q <= {4{slice_access}} & (4'd1 << access_port);
      slice_sent_q  <= |slice_valid_q;
      slice_wait    <= slice_sent_q;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  // Held through a stop reset, because the queue may already have granted
  // it. The checked request stays in place until the response is loaded.
  reg         response_dir_q;
  reg  [31:0] response_value;
  reg         response_poison;
  reg  [3:0]  response_dest_stop;
  reg  [1:0]  response_dest_port;
  reg  [1:0]  response_src_port;
  reg  [7:0]  response_addr;
  reg  [3:0]  response_seq;

  wire [4:0]         hop_raw;
  wire [3:0]         hop;
  wire [31:0]        load_value;

  assign load_value  = response_from_slice ? slice_value
                     : refused             ? 32'd0
                     :                       stop_value;
  assign hop_raw     = {1'b0, checked_fields[17:14]} - {1'b0, stop_id};
  assign hop         = hop_raw[4] ? hop_raw[3:0] + 4'd12 : hop_raw[3:0];

  always @(posedge clk) begin
    if (!ring_reset_n) begin
      response_full <= 1'b0;
    end else if (response_load) begin
      response_full <= 1'b1;
    end else if (response_taken) begin
      response_full <= 1'b0;
    end
  end

  wire response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    response_dir_q     <= (hop >= 4'd7);
    response_value     <= load_value;
    response_poison    <= ~response_from_slice & refused;
    response_dest_stop <= checked_fields[17:14];
    response_dest_port <= checked_fields[13:12];
    response_src_port  <= checked_fields[19:18];
    response_addr      <= checked_fields[11:4];
    response_seq       <= checked_fields[3:0];
  end

  wire [8:0] response_check;

  ecc_encode_128 u_encode (
    .data  ({96'd0, response_value}),
    .check (response_check)
  );

  assign response_valid = response_full;
  assign response_dir   = response_dir_q;

  assign response_beat[255:0]          = {224'd0, response_value};
  assign response_beat[`RDR_CHECK_LO]  = response_check;
  assign response_beat[`RDR_CHECK_HI]  = 9'd0;
  assign response_beat[`RDR_VALID]     = 1'b1;
  assign response_beat[`RDR_KIND]      = `RDR_KIND_CFG_RSP;
  assign response_beat[`RDR_DEST_STOP] = response_dest_stop;
  assign response_beat[`RDR_DEST_PORT] = response_dest_port;
  assign response_beat[`RDR_LINE]      = 6'd0;
  assign response_beat[`RDR_GEN]       = 4'd0;
  assign response_beat[`RDR_BEAT]      = 1'b0;
  assign response_beat[`RDR_SRC_STOP]  = stop_id;
  assign response_beat[`RDR_SRC_PORT]  = response_src_port;
  assign response_beat[`RDR_POISON]    = response_poison;
  assign response_beat[`RDR_RES_FLAG]  = 1'b0;
  assign response_beat[`RDR_RES_STOP]  = 4'd0;
  assign response_beat[`RDR_CFG_ADDR]  = response_addr;
  assign response_beat[`RDR_CFG_SEQ]   = response_seq;
  assign response_beat[`RDR_RESERVED]  = 2'b00;

  assign reserve_wait = reserve_wait_q;

endmodule
