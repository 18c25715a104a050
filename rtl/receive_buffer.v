// ============================================================================
// receive_buffer.v  Beat extraction, staging, bank schedule and reads
// ============================================================================

`include "rdr_defs.vh"

module receive_buffer #(
  parameter STAGE_DEPTH = 8
) (
  input  wire           clk,
  input  wire           free_clk,
  input  wire           scan_en,
  input  wire           ring_reset_n,
  input  wire           stop_reset_n,
  input  wire           logic_reset_n,
  input  wire [3:0]     stop_id,
  input  wire [1:0]     port_id,

  // ring taps
  input  wire [319:0]   rx_outer_beat,
  input  wire [319:0]   rx_inner_beat,
  output wire           rx_hold,

  // tracker lookups of the input registers
  output wire [1:0]     beat_valid,
  output wire [11:0]    beat_line,
  output wire [7:0]     beat_gen,
  output wire [1:0]     beat_index,
  input  wire [1:0]     beat_accept,
  input  wire [11:0]    beat_entry,

  // staged writes committed this cycle
  output wire [1:0]     write_valid,
  output wire [11:0]    write_line,
  output wire [11:0]    write_entry,

  // deliveries
  input  wire           deliver_valid,
  input  wire [5:0]     deliver_line,
  output wire           deliver_pop,
  output wire           release_valid,
  output wire [5:0]     release_line,

  // core ingress port
  output wire           ingress_valid,
  input  wire           ingress_ready,
  output wire [255:0]   ingress_data,
  output wire [5:0]     ingress_line,
  output wire           ingress_beat,
  output wire           ingress_poison,

  // memory test port
  input  wire           bist_select,
  input  wire           bist_enable,
  input  wire           bist_write,
  input  wire [5:0]     bist_address,
  input  wire [276:0]   bist_write_data,
  output wire [553:0]   bank_read_data,

  output wire           corrected_event,
  output wire           uncorrectable_event,
  output wire           beat_pending,
  output wire           busy
);

  // A staged beat holds its place one cycle after its bank takes it, and
  // each bank is read at most every other cycle, so a threshold of one
  // below the depth still never overflows.
  localparam [4:0] HOLD_LIMIT = STAGE_DEPTH - 1;
  localparam [2:0] READ_SLOTS = 3'd5;

  // ==========================================================================
  // Extraction and input registers
  // ==========================================================================

  wire [319:0] tap [0:1];
  wire [1:0]   addressed;
  wire [1:0]   extract;
  reg          hold_q;
  reg  [1:0]   in_valid_q;
  wire [274:0] in_word [0:1];
  wire [5:0]   in_line [0:1];

  assign tap[0] = rx_outer_beat;
  assign tap[1] = rx_inner_beat;

  // The input registers run on the clock ahead of the slice's root gate,
  // so that a beat is captured while the slice sleeps, and in_valid_q opens
  // the gate for the tracker's lookup in the next cycle. hold_q is low
  // whenever the gate is closed, because it keeps the slice busy.

  genvar channel;
  generate
    for (channel = 0; channel < 2; channel = channel + 1) begin : g_input
      wire         input_clk;
      reg  [274:0] word_q;
      reg  [5:0]   line_q;
      reg  [3:0]   gen_q;
      reg          index_q;

      assign addressed[channel] = tap[channel][`RDR_VALID]
                                & (tap[channel][`RDR_KIND] == `RDR_KIND_DATA)
                                & (tap[channel][`RDR_DEST_STOP] == stop_id)
                                & (tap[channel][`RDR_DEST_PORT] == port_id);
      assign extract[channel]   = addressed[channel] & !hold_q;

      clock_gate u_gate (
        .clk         (free_clk),
        .enable      (extract[channel]),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
      );

      always @(posedge input_clk) begin
        word_q  <= {tap[channel][`RDR_POISON], tap[channel][`RDR_CHECK], tap[channel][255:0]};
        line_q  <= tap[channel][`RDR_LINE];
        gen_q   <= tap[channel][`RDR_GEN];
        index_q <= tap[channel][`RDR_BEAT];
      end

      assign in_word[channel]            = word_q;
      assign in_line[channel]            = line_q;
      assign beat_line[channel * 6 +: 6] = line_q;
      assign beat_gen[channel * 4 +: 4]  = gen_q;
      assign beat_index[channel]         = index_q;
    end
  endgenerate

  // Beats are still extracted while the logic is in reset, because the
  // ring frees their slots. The tracker then settles held entries with
  // them, and nothing is staged.
  always @(posedge free_clk) begin
    if (!ring_reset_n) begin
      in_valid_q <= 2'b00;
    end else begin
      in_valid_q <= extract;
    end
  end

  assign beat_valid   = in_valid_q;
  assign beat_pending = |in_valid_q;

  // ==========================================================================
  // Staging, one queue per bank
  // ==========================================================================

  wire [3:0]   occupancy  [0:1];
  wire [1:0]   head_valid;
  wire [5:0]   head_line  [0:1];
  wire [5:0]   head_entry [0:1];
  wire [274:0] write_beat [0:1];
  wire [1:0]   read_now;
  wire [1:0]   commit;

  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_stage
      rx_stage_bank #(
        .DEPTH        (STAGE_DEPTH)
      ) u_stage (
        .clk          (clk),
        .scan_en      (scan_en),
        .reset_n      (logic_reset_n),
        .offer0_valid (in_valid_q[0] & (beat_index[0] == bank)),
        .offer1_valid (in_valid_q[1] & (beat_index[1] == bank)),
        .push0_valid  (beat_accept[0] & (beat_index[0] == bank)),
        .push0_beat   (in_word[0]),
        .push0_line   (in_line[0]),
        .push0_entry  (beat_entry[5:0]),
        .push1_valid  (beat_accept[1] & (beat_index[1] == bank)),
        .push1_beat   (in_word[1]),
        .push1_line   (in_line[1]),
        .push1_entry  (beat_entry[11:6]),
        .head_valid   (head_valid[bank]),
        .head_line    (head_line[bank]),
        .head_entry   (head_entry[bank]),
        .commit       (commit[bank]),
        .write_beat   (write_beat[bank]),
        .occupancy    (occupancy[bank])
      );

      // a bank that is not read writes its oldest staged beat
      assign commit[bank] = head_valid[bank] & !read_now[bank];

      assign write_valid[bank]            = commit[bank];
      assign write_line[bank * 6 +: 6]    = head_line[bank];
      assign write_entry[bank * 6 +: 6]   = head_entry[bank];
    end
  endgenerate

  // ==========================================================================
  // Hold
  // ==========================================================================

  wire [4:0] bank_total [0:1];
  wire       hold_next;

  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_hold
      assign bank_total[bank] = {1'b0, occupancy[bank]}
                              + {4'd0, in_valid_q[0] & (beat_index[0] == bank)}
                              + {4'd0, in_valid_q[1] & (beat_index[1] == bank)}
                              + {4'd0, extract[0] & (tap[0][`RDR_BEAT] == bank)}
                              + {4'd0, extract[1] & (tap[1][`RDR_BEAT] == bank)};
    end
  endgenerate

  assign hold_next = (bank_total[0] > HOLD_LIMIT) | (bank_total[1] > HOLD_LIMIT);

  always @(posedge clk) begin
    if (!logic_reset_n) begin
      hold_q <= 1'b0;
    end else begin
      hold_q <= hold_next;
    end
  end

  assign rx_hold = hold_q;

  // ==========================================================================
  // Delivery reads, beat 0 then beat 1
  // ==========================================================================

  reg        second_q;
  reg  [5:0] second_line_q;
  reg  [2:0] outstanding_q;
  wire       slot_free;
  wire       issue_first;
  wire       issue_second;
  wire       issue;
  wire [5:0] read_line;
  wire       taken;

  // Every read in flight has a place at the port, so no read is lost
  // while the core holds ready low.
  assign slot_free    = (outstanding_q < READ_SLOTS);
  assign issue_first  = !second_q & deliver_valid & slot_free;
  assign issue_second = second_q & slot_free;
  assign issue        = issue_first | issue_second;
  assign read_line    = second_q ? second_line_q : deliver_line;
  assign read_now     = {issue_second, issue_first};
  assign deliver_pop  = issue_first;

  always @(posedge clk) begin
    if (!logic_reset_n) begin
      second_q      <= 1'b0;
      outstanding_q <= 3'd0;
    end else begin
      if (issue_first) begin
        second_q <= 1'b1;
      end else if (issue_second) begin
        second_q <= 1'b0;
      end
      outstanding_q <= outstanding_q + {2'd0, issue} - {2'd0, taken};
    end
  end

  always @(posedge clk) begin
    if (issue_first) begin
      second_line_q <= deliver_line;
    end
  end

  // ==========================================================================
  // Bank commands
  // ==========================================================================

  reg  [1:0] command_enable_q;
  reg  [1:0] command_write_q;
  wire [276:0] bank_read [0:1];

  always @(posedge clk) begin
    if (!logic_reset_n) begin
      command_enable_q <= 2'b00;
      command_write_q  <= 2'b00;
    end else begin
      command_enable_q <= read_now | commit;
      command_write_q  <= commit;
    end
  end

  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_bank
      reg [5:0] address_q;

      always @(posedge clk) begin
        if (read_now[bank] | commit[bank]) begin
          address_q <= read_now[bank] ? read_line : head_line[bank];
        end
      end

      sram_beat_bank u_bank (
        .clk             (clk),
        .scan_en         (scan_en),
        .enable          (command_enable_q[bank]),
        .write           (command_write_q[bank]),
        .address         (address_q),
        .write_data      ({2'b00, write_beat[bank]}),
        .bist_select     (bist_select),
        .bist_enable     (bist_enable),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_write_data (bist_write_data),
        .read_data       (bank_read[bank])
      );

      assign bank_read_data[bank * 277 +: 277] = bank_read[bank];
    end
  endgenerate

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  reg          command_read_q;
  reg          command_bank_q;
  reg  [5:0]   command_line_q;
  reg          sram_valid_q;
  reg          sram_bank_q;
  reg  [5:0]   sram_line_q;
  reg          word_valid_q;
  reg  [274:0] read_word_q;
  reg  [5:0]   word_line_q;
  reg          word_beat_q;
  wire         word_clk;

  always @(posedge clk) begin
    if (!logic_reset_n) begin
      command_read_q <= 1'b0;
      sram_valid_q   <= 1'b0;
      word_valid_q   <= 1'b0;
    end else begin
      command_read_q <= issue;
      sram_valid_q   <= command_read_q;
      word_valid_q   <= sram_valid_q;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      command_bank_q <= issue_second;
      command_line_q <= read_line;
    end
    if (command_read_q) begin
      sram_bank_q <= command_bank_q;
      sram_line_q <= command_line_q;
    end
  end

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (sram_valid_q),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always @(posedge word_clk) begin
    read_word_q <= sram_bank_q ? bank_read[1][274:0] : bank_read[0][274:0];
    word_line_q <= sram_line_q;
    word_beat_q <= sram_bank_q;
  end

  // ==========================================================================
  // Correction and port
  // ==========================================================================

  wire output_busy;

  ingress_output u_output (
    .clk                 (clk),
    .scan_en             (scan_en),
    .stop_reset_n        (stop_reset_n),
    .reset_n             (logic_reset_n),
    .read_valid          (word_valid_q),
    .read_word           (read_word_q),
    .read_line           (word_line_q),
    .read_beat           (word_beat_q),
    .ingress_valid       (ingress_valid),
    .ingress_ready       (ingress_ready),
    .ingress_data        (ingress_data),
    .ingress_line        (ingress_line),
    .ingress_beat        (ingress_beat),
    .ingress_poison      (ingress_poison),
    .taken               (taken),
    .corrected_event     (corrected_event),
    .uncorrectable_event (uncorrectable_event),
    .busy                (output_busy)
  );

  assign release_valid = taken & ingress_beat;
  assign release_line  = ingress_line;

  assign busy = (|in_valid_q) | (occupancy[0] != 4'd0) | (occupancy[1] != 4'd0) | hold_q
              | (|command_enable_q) | (outstanding_q != 3'd0) | second_q | output_busy;

endmodule
