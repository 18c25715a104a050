// ============================================================================
// tag_tracker.v  Tag entries, line map, responses and deliveries
// ============================================================================

`include "rdr_defs.vh"

module tag_tracker #(
  parameter integer TRACKER_ENTRIES = 48
) (
  input  wire        clk,
  input  wire        free_clk,
  input  wire        scan_en,
  input  wire        stop_reset_n,
  input  wire        logic_reset_n,
  input  wire        ring_reset_n,
  input  wire [3:0]  stop_id,
  input  wire [1:0]  port_id,

  // combined responses
  input  wire        cresp_outer_valid,
  input  wire [15:0] cresp_outer_tag,
  input  wire [1:0]  cresp_outer_code,
  input  wire        cresp_inner_valid,
  input  wire [15:0] cresp_inner_tag,
  input  wire [1:0]  cresp_inner_code,

  // tag port
  input  wire        tag_valid,
  output wire        tag_ready,
  output wire [15:0] tag_id,

  // beats in the rx input registers, channel 0 is the outer one
  input  wire [1:0]  beat_valid,
  input  wire [11:0] beat_line,
  input  wire [7:0]  beat_gen,
  input  wire [1:0]  beat_index,
  output wire [1:0]  beat_accept,
  output wire [11:0] beat_entry,

  // staged writes committed this cycle, one per bank
  input  wire [1:0]  write_valid,
  input  wire [11:0] write_line,
  input  wire [11:0] write_entry,

  // delivery queue head
  output wire        deliver_valid,
  output wire [5:0]  deliver_line,
  input  wire        deliver_pop,

  // line release once the core has taken beat 1
  input  wire        release_valid,
  input  wire [5:0]  release_line,

  // registers and status
  input  wire [6:0]  tag_limit,
  output wire [3:0]  generation,
  output wire [6:0]  entries_in_use,
  output wire [6:0]  lines_in_use,
  output wire [2:0]  drop_count,
  input  wire        awake_next,
  output wire        response_pending,
  output wire        busy
);

  localparam       ENTRIES     = TRACKER_ENTRIES;
  localparam [6:0] ENTRY_LIMIT = TRACKER_ENTRIES[6:0];

  // ==========================================================================
  // Response input registers
  // ==========================================================================

  // The response registers run on the clock ahead of the slice's root
  // gate, so that a response is captured without waking the slice first.
  // The root gate then opens on response_pending, a register output,
  // because a wake path from the response pins missed the gate's early
  // clock.
  wire       outer_match;
  wire       inner_match;
  wire       response_clk;
  reg  [1:0] resp_valid_q;
  reg  [5:0] resp_line_q [0:1];
  reg  [3:0] resp_gen_q  [0:1];
  reg  [1:0] resp_code_q [0:1];

  assign outer_match = cresp_outer_valid
                     & (cresp_outer_tag[`RDR_TAG_STOP] == stop_id)
                     & (cresp_outer_tag[`RDR_TAG_PORT] == port_id);
  assign inner_match = cresp_inner_valid
                     & (cresp_inner_tag[`RDR_TAG_STOP] == stop_id)
                     & (cresp_inner_tag[`RDR_TAG_PORT] == port_id);

  // Responses are still taken in reset, for the held entries.
  always @(posedge free_clk) begin
    if (!ring_reset_n & !stop_reset_n) begin
      resp_valid_q <= 2'b00;
    end else begin
      resp_valid_q <= {inner_match, outer_match};
    end
  end

  assign response_pending = |resp_valid_q;

  clock_gate u_response_gate (
    .clk         (free_clk),
    .enable      (cresp_outer_valid | cresp_inner_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    resp_line_q[0] <= cresp_outer_tag[`RDR_TAG_LINE];
    resp_gen_q[0]  <= cresp_outer_tag[`RDR_TAG_GEN];
    resp_code_q[0] <= cresp_outer_code;
    resp_line_q[1] <= cresp_inner_tag[`RDR_TAG_LINE];
    resp_gen_q[1]  <= cresp_inner_tag[`RDR_TAG_GEN];
    resp_code_q[1] <= cresp_inner_code;
  end

  // ==========================================================================
  // Generation and drain window
  // ==========================================================================

  reg  [3:0]  gen_q;
  reg         was_reset_q;
  reg  [8:0]  drain_count_q;
  reg         drain_prev_q;
  reg         unsettled_q;
  wire        advance;
  wire        full_reset;
  wire        holding;
  wire        all_settled;
  wire        clear_held;
  wire        draining;
  wire        draining_next;

  // advanced at every end of rst_n, memory test included
  always @(posedge clk) begin
    was_reset_q <= !stop_reset_n;
  end

  assign advance = stop_reset_n & was_reset_q;

  // both resets together, allowed only at power-up
  assign full_reset = !ring_reset_n & !stop_reset_n;

  always @(posedge clk) begin
    if (full_reset) begin
      gen_q <= 4'd0;
    end else if (advance) begin
      gen_q <= gen_q + 4'd1;
    end
  end

  // Entries that wait at rst_n are held through the reset and the window,
  // take their own messages by line whatever the generation, and are
  // released together once all are settled. The window stays open until
  // then, so no line is granted while a message of its last tag can arrive.
  assign holding    = !logic_reset_n | drain_prev_q;
  assign clear_held = holding & all_settled;

  always @(posedge clk) begin
    if (full_reset) begin
      unsettled_q <= 1'b0;
    end else begin
      unsettled_q <= holding & !all_settled;
    end
  end

  // Arrivals are registered once before the tracker sees them, so the
  // window is applied one cycle late to match the slice pins. The count
  // register holds the previous cycle's count, hence the extra one.
  assign draining      = !drain_count_q[8] | unsettled_q;
  assign draining_next = (!drain_count_q[8] && (drain_count_q[7:0] != 8'hff)) | unsettled_q;

  always @(posedge clk) begin
    if (!logic_reset_n) begin
      drain_count_q <= 9'd0;
      drain_prev_q  <= 1'b1;
    end else begin
      if (!drain_count_q[8]) begin
        drain_count_q <= drain_count_q + 9'd1;
      end
      drain_prev_q <= draining;
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  reg  [63:0]        busy_q;
  reg  [63:0]        map_has_q;
  wire [383:0]       map_entries;
  wire [ENTRIES-1:0]   entry_valid;
  wire [ENTRIES-1:0]   entry_resp;
  wire [2*ENTRIES-1:0] entry_codes;
  wire [2*ENTRIES-1:0] entry_accepted;
  wire [2*ENTRIES-1:0] entry_written;
  wire [ENTRIES-1:0]   entry_settled;
  wire [63:0]          entry_valid_all;
  wire [63:0]          entry_resp_all;
  wire [127:0]         entry_codes_all;
  wire [127:0]         entry_accepted_all;
  wire [127:0]         entry_written_all;
  reg  [6:0]           entries_q;
  reg  [6:0]           lines_q;
  reg                  tag_ready_q;
  reg  [5:0]           tag_line_q;
  reg  [15:0]          tag_id_q;
  reg  [2:0]           drop_count_q;

  // ==========================================================================
  // Grant
  // ==========================================================================

  // The transfer at the core port is only registered here, and the state
  // takes it one cycle later. No beat or response can name a tag in the
  // cycle after its grant, and the offer counts the pending grant.
  wire               transfer;
  reg                grant_q;
  reg  [5:0]         grant_line_q;
  reg  [5:0]         grant_entry_q;
  wire [63:0]        grant_line_onehot;
  wire [ENTRIES-1:0] grant_entry_onehot;
  wire [ENTRIES-1:0] entry_taken;
  reg  [5:0]         free_entry;

  // The offer leaves the slice registered, and the top closes the port
  // with its own reset register. Inside, the same mask keeps a tag from
  // being granted in a cycle of the reset, the first one included.
  wire tag_open;

  assign tag_open = tag_ready_q & stop_reset_n;
  assign transfer = tag_valid & tag_open;

  genvar position;
  generate
    for (position = 0; position < 64; position = position + 1) begin : g_line_decode
      assign grant_line_onehot[position] = grant_q & (grant_line_q == position);
    end
    for (position = 0; position < ENTRIES; position = position + 1) begin : g_entry_decode
      assign grant_entry_onehot[position] = grant_q & (grant_entry_q == position);
    end
  endgenerate

  assign entry_taken = entry_valid | grant_entry_onehot;

  // Entry numbers are six bits wide whatever TRACKER_ENTRIES is, so the
  // entry vectors are read through copies padded to 64 entries. An index
  // past the last entry then reads zero rather than an unknown.
  assign entry_valid_all    = {{(64 - ENTRIES){1'b0}}, entry_valid};
  assign entry_resp_all     = {{(64 - ENTRIES){1'b0}}, entry_resp};
  assign entry_codes_all    = {{(128 - 2 * ENTRIES){1'b0}}, entry_codes};
  assign entry_accepted_all = {{(128 - 2 * ENTRIES){1'b0}}, entry_accepted};
  assign entry_written_all  = {{(128 - 2 * ENTRIES){1'b0}}, entry_written};

  // lowest free entry
  integer scan_entry;
  always @(*) begin
    free_entry = 6'd0;
    for (scan_entry = ENTRIES - 1; scan_entry >= 0; scan_entry = scan_entry - 1) begin
      if (!entry_taken[scan_entry]) begin
        free_entry = scan_entry[5:0];
      end
    end
  end

  always @(posedge clk) begin
    if (!logic_reset_n) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= transfer;
    end
  end

  always @(posedge clk) begin
    if (transfer) begin
      grant_line_q  <= tag_line_q;
      grant_entry_q <= free_entry;
    end
  end

  // ==========================================================================
  // Responses
  // ==========================================================================

  wire [5:0] resp_entry    [0:1];
  wire [1:0] resp_has;
  wire [1:0] resp_written  [0:1];
  wire [1:0] resp_accepted [0:1];
  wire [1:0] resp_take;
  wire [1:0] resp_drop;
  wire [1:0] resp_done;
  wire [1:0] resp_deliver;
  wire [1:0] resp_line_free;

  // ==========================================================================
  // Beats
  // ==========================================================================

  wire [5:0] query_line  [0:1];
  wire [3:0] query_gen   [0:1];
  wire [5:0] query_entry [0:1];
  wire [1:0] query_has;
  wire [1:0] query_take;
  wire [1:0] query_drop;
  wire [1:0] stage_take;

  // ==========================================================================
  // Writes
  // ==========================================================================

  wire [5:0] commit_entry [0:1];
  wire [5:0] commit_line  [0:1];
  wire [1:0] commit_written  [0:1];
  wire [1:0] commit_accepted [0:1];
  wire [1:0] commit_done;
  wire [1:0] commit_deliver;
  wire [1:0] commit_line_free;

  assign query_line[0]   = beat_line[5:0];
  assign query_line[1]   = beat_line[11:6];
  assign query_gen[0]    = beat_gen[3:0];
  assign query_gen[1]    = beat_gen[7:4];
  assign commit_entry[0] = write_entry[5:0];
  assign commit_entry[1] = write_entry[11:6];
  assign commit_line[0]  = write_line[5:0];
  assign commit_line[1]  = write_line[11:6];

  // beats written to an entry this cycle, write before response
  function [1:0] written_now;
    input [5:0] entry;
    begin
      written_now = {write_valid[1] & (commit_entry[1] == entry),
                     write_valid[0] & (commit_entry[0] == entry)};
    end
  endfunction

  // beats accepted into staging for an entry this cycle
  function [1:0] accepted_now;
    input [5:0] entry;
    begin
      accepted_now = {(query_take[0] & beat_index[0] & (query_entry[0] == entry))
                    | (query_take[1] & beat_index[1] & (query_entry[1] == entry)),
                      (query_take[0] & !beat_index[0] & (query_entry[0] == entry))
                    | (query_take[1] & !beat_index[1] & (query_entry[1] == entry))};
    end
  endfunction

  // beat lookups
  genvar channel;
  generate
    for (channel = 0; channel < 2; channel = channel + 1) begin : g_query
      wire       has_entry;
      wire [5:0] entry;
      wire       waiting;
      wire       duplicate;

      assign has_entry = map_has_q[query_line[channel]];
      assign entry     = map_entries[query_line[channel] * 6 +: 6];

      // An entry stops waiting for beats after a retry with no line.
      assign waiting = !entry_accepted_all[entry * 2 + beat_index[channel]]
                     & !(entry_resp_all[entry] & (entry_codes_all[entry * 2 +: 2] == `RDR_CODE_RETRY));

      if (channel == 0) begin : g_first
        assign duplicate = 1'b0;
      end else begin : g_second
        assign duplicate = beat_valid[0] & (query_line[0] == query_line[1]) & (beat_index[0] == beat_index[1]);
      end

      assign query_entry[channel] = entry;
      assign query_has[channel]   = has_entry;
      assign query_take[channel]  = beat_valid[channel] & (holding | (query_gen[channel] == gen_q))
                                  & has_entry & waiting & !(duplicate & query_take[0]);
      assign query_drop[channel]  = beat_valid[channel] & !query_take[channel];
      assign stage_take[channel]  = beat_valid[channel] & (query_gen[channel] == gen_q)
                                  & has_entry & waiting & !(duplicate & stage_take[0]);
    end
  endgenerate

  // response lookups
  genvar edge_index;
  generate
    for (edge_index = 0; edge_index < 2; edge_index = edge_index + 1) begin : g_response
      wire       has_entry;
      wire [5:0] entry;
      wire       duplicate;
      wire       complete;

      assign has_entry = map_has_q[resp_line_q[edge_index]];
      assign entry     = map_entries[resp_line_q[edge_index] * 6 +: 6];

      if (edge_index == 0) begin : g_outer
        assign duplicate = 1'b0;
      end else begin : g_inner
        assign duplicate = resp_take[0] & (resp_line_q[0] == resp_line_q[1]);
      end

      assign resp_entry[edge_index]    = entry;
      assign resp_has[edge_index]      = has_entry;
      assign resp_written[edge_index]  = entry_written_all[entry * 2 +: 2] | written_now(entry);
      assign resp_accepted[edge_index] = entry_accepted_all[entry * 2 +: 2] | accepted_now(entry);

      assign resp_take[edge_index] = resp_valid_q[edge_index] & (holding | (resp_gen_q[edge_index] == gen_q))
                                   & has_entry & !entry_resp_all[entry] & !duplicate;
      assign resp_drop[edge_index] = resp_valid_q[edge_index] & !resp_take[edge_index];

      // a retry with no line waits only for beats already accepted
      assign complete = (resp_code_q[edge_index] == `RDR_CODE_RETRY)
                      ? (resp_written[edge_index] == resp_accepted[edge_index])
                      : (resp_written[edge_index] == 2'b11);

      assign resp_done[edge_index]      = resp_take[edge_index] & complete & !holding;
      assign resp_deliver[edge_index]   = resp_done[edge_index] & resp_code_q[edge_index][1];
      assign resp_line_free[edge_index] = resp_done[edge_index] & !resp_code_q[edge_index][1];
    end
  endgenerate

  // write completions of entries whose response is already in
  genvar bank;
  generate
    for (bank = 0; bank < 2; bank = bank + 1) begin : g_commit
      wire [5:0] entry;
      wire [1:0] code;
      wire       duplicate;
      wire       complete;

      assign entry = commit_entry[bank];
      assign code  = entry_codes_all[entry * 2 +: 2];

      if (bank == 0) begin : g_first
        assign duplicate = 1'b0;
      end else begin : g_second
        assign duplicate = write_valid[0] & (commit_entry[0] == commit_entry[1]);
      end

      // An entry with a retry and no line accepts no more beats, so its
      // registered accepted bits are complete.
      assign commit_written[bank]  = entry_written_all[entry * 2 +: 2] | written_now(entry);
      assign commit_accepted[bank] = entry_accepted_all[entry * 2 +: 2];

      assign complete = (code == `RDR_CODE_RETRY)
                      ? (commit_written[bank] == commit_accepted[bank])
                      : (commit_written[bank] == 2'b11);

      assign commit_done[bank]      = write_valid[bank] & entry_valid_all[entry] & entry_resp_all[entry]
                                    & complete & !duplicate & !holding;
      assign commit_deliver[bank]   = commit_done[bank] & code[1];
      assign commit_line_free[bank] = commit_done[bank] & !code[1];
    end
  endgenerate

  // ==========================================================================
  // Entry table
  // ==========================================================================

  // Rows are gated in groups of eight on any lookup, write or grant that
  // may touch them, and on the reset. Lookups count only for lines that
  // have an entry, so an unwritten map field never reaches a gate.
  localparam ROW_GROUPS = (ENTRIES + 7) / 8;

  wire [ROW_GROUPS-1:0] row_clk;

  genvar row_group;
  generate
    for (row_group = 0; row_group < ROW_GROUPS; row_group = row_group + 1) begin : g_row_gate
      wire touched;

      assign touched = full_reset
                     | (clear_held & (|entry_valid_all[row_group * 8 +: 8]))
                     | (grant_q & (grant_entry_q[5:3] == row_group))
                     | (resp_valid_q[0] & resp_has[0] & (resp_entry[0][5:3] == row_group))
                     | (resp_valid_q[1] & resp_has[1] & (resp_entry[1][5:3] == row_group))
                     | (beat_valid[0] & query_has[0] & (query_entry[0][5:3] == row_group))
                     | (beat_valid[1] & query_has[1] & (query_entry[1][5:3] == row_group))
                     | (write_valid[0] & (commit_entry[0][5:3] == row_group))
                     | (write_valid[1] & (commit_entry[1][5:3] == row_group));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (touched),
        .test_enable (scan_en),
        .gated_clk   (row_clk[row_group])
      );
    end
  endgenerate

  genvar row;
  generate
    for (row = 0; row < ENTRIES; row = row + 1) begin : g_entry
      wire       granted;
      wire       released;
      wire       response_outer;
      wire       response_inner;
      wire [1:0] accepted_set;
      wire [1:0] written_set;

      assign granted  = grant_entry_onehot[row];
      assign released = (resp_done[0] & (resp_entry[0] == row))
                      | (resp_done[1] & (resp_entry[1] == row))
                      | (commit_done[0] & (commit_entry[0] == row))
                      | (commit_done[1] & (commit_entry[1] == row));

      assign response_outer = resp_take[0] & (resp_entry[0] == row);
      assign response_inner = resp_take[1] & (resp_entry[1] == row);
      assign accepted_set   = accepted_now(row);
      assign written_set    = written_now(row);

      reg       valid_q;
      reg       resp_q;
      reg [1:0] code_q;
      reg [1:0] accepted_q;
      reg [1:0] written_q;

      always @(posedge row_clk[row / 8]) begin
        if (full_reset) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= granted | (valid_q & !released & !clear_held);
        end
      end

      always @(posedge row_clk[row / 8]) begin
        resp_q     <= !granted & (resp_q | response_outer | response_inner);
        accepted_q <= {2{!granted}} & (accepted_q | accepted_set);
        written_q  <= {2{!granted}} & (written_q | written_set);
      end

      // a granted entry is free, so no response can meet it
      always @(posedge row_clk[row / 8]) begin
        if (response_outer) begin
          code_q <= resp_code_q[0];
        end else if (response_inner) begin
          code_q <= resp_code_q[1];
        end
      end

      assign entry_valid[row]            = valid_q;
      assign entry_resp[row]             = resp_q;
      assign entry_codes[row * 2 +: 2]    = code_q;
      assign entry_accepted[row * 2 +: 2] = accepted_q;
      assign entry_written[row * 2 +: 2]  = written_q;

      // a held entry needs its response and the beats its code promises
      assign entry_settled[row] = !valid_q | (resp_q & ((code_q == `RDR_CODE_RETRY) | (accepted_q == 2'b11)));
    end
  endgenerate

  // ==========================================================================
  // Line map and busy lines
  // ==========================================================================

  genvar line;
  generate
    for (line = 0; line < 64; line = line + 1) begin : g_line
      wire granted;
      wire entry_released;
      wire line_released;

      assign granted        = grant_line_onehot[line];
      assign entry_released = (resp_done[0] & (resp_line_q[0] == line))
                            | (resp_done[1] & (resp_line_q[1] == line))
                            | (commit_done[0] & (commit_line[0] == line))
                            | (commit_done[1] & (commit_line[1] == line));
      assign line_released  = (resp_line_free[0] & (resp_line_q[0] == line))
                            | (resp_line_free[1] & (resp_line_q[1] == line))
                            | (commit_line_free[0] & (commit_line[0] == line))
                            | (commit_line_free[1] & (commit_line[1] == line))
                            | (release_valid & (release_line == line));

      // A line held only for its delivery is freed by rst_n, because the
      // core has forgotten the tag.
      always @(posedge clk) begin
        if (full_reset) begin
          map_has_q[line] <= 1'b0;
          busy_q[line]    <= 1'b0;
        end else begin
          map_has_q[line] <= granted | (map_has_q[line] & !entry_released & !clear_held);
          busy_q[line]    <= granted | (busy_q[line] & !line_released & !clear_held
                                        & (logic_reset_n | map_has_q[line]));
        end
      end
    end
  endgenerate

  // map entry fields, gated by eight lines at the grant
  genvar map_group;
  generate
    for (map_group = 0; map_group < 8; map_group = map_group + 1) begin : g_map
      wire map_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (grant_q & (grant_line_q[5:3] == map_group)),
        .test_enable (scan_en),
        .gated_clk   (map_clk)
      );

      for (line = 0; line < 8; line = line + 1) begin : g_field
        reg [5:0] entry_q;

        always @(posedge map_clk) begin
          if (grant_line_q[2:0] == line) begin
            entry_q <= grant_entry_q;
          end
        end

        assign map_entries[(map_group * 8 + line) * 6 +: 6] = entry_q;
      end
    end
  endgenerate

  // ==========================================================================
  // Delivery queue
  // ==========================================================================

  delivery_queue u_delivery_queue (
    .clk        (clk),
    .scan_en    (scan_en),
    .reset_n    (logic_reset_n),
    .push_valid ({commit_deliver[1], commit_deliver[0], resp_deliver[1], resp_deliver[0]}),
    .push_line  ({commit_line[1], commit_line[0], resp_line_q[1], resp_line_q[0]}),
    .head_valid (deliver_valid),
    .head_line  (deliver_line),
    .pop        (deliver_pop)
  );

  // ==========================================================================
  // Counts
  // ==========================================================================

  wire [2:0] entries_released;
  wire [2:0] lines_released;
  wire [6:0] entries_kept;
  wire [6:0] lines_kept;

  assign entries_released = {2'd0, resp_done[0]} + {2'd0, resp_done[1]}
                          + {2'd0, commit_done[0]} + {2'd0, commit_done[1]};
  assign lines_released   = {2'd0, resp_line_free[0]} + {2'd0, resp_line_free[1]}
                          + {2'd0, commit_line_free[0]} + {2'd0, commit_line_free[1]}
                          + {2'd0, release_valid};
  assign entries_kept     = entries_q - {4'd0, entries_released};
  assign lines_kept       = lines_q - {4'd0, lines_released};

  always @(posedge clk) begin
    if (!logic_reset_n) begin
      entries_q    <= 7'd0;
      lines_q      <= 7'd0;
      drop_count_q <= 3'd0;
    end else begin
      entries_q    <= entries_kept + {6'd0, grant_q};
      lines_q      <= lines_kept + {6'd0, grant_q};
      drop_count_q <= {2'd0, resp_drop[0]} + {2'd0, resp_drop[1]}
                    + {2'd0, query_drop[0]} + {2'd0, query_drop[1]};
    end
  end

  // ==========================================================================
  // Tag offer
  // ==========================================================================

  // An entry released at this edge counts at once, but only as one, which
  // keeps the full count off the tag register's path. Lines released at
  // this edge become grantable one cycle later.
  reg  [5:0]  free_line_now;
  reg         free_any_now;
  reg  [5:0]  free_line_after;
  reg         free_any_after;
  wire [63:0] line_taken;
  wire [6:0]  limit;
  wire [7:0]  entries_held;
  wire        room_now;
  wire        room_after;
  wire        room_released;
  wire        released_any;
  wire        ready_next;
  wire [5:0]  line_next;

  assign line_taken = busy_q | grant_line_onehot;

  integer scan_line;
  always @(*) begin
    free_line_now   = 6'd0;
    free_any_now    = 1'b0;
    free_line_after = 6'd0;
    free_any_after  = 1'b0;
    for (scan_line = 63; scan_line >= 0; scan_line = scan_line - 1) begin
      if (!line_taken[scan_line]) begin
        free_line_now = scan_line[5:0];
        free_any_now  = 1'b1;
      end
      if (!line_taken[scan_line] && (tag_line_q != scan_line[5:0])) begin
        free_line_after = scan_line[5:0];
        free_any_after  = 1'b1;
      end
    end
  end

  assign limit        = (tag_limit < ENTRY_LIMIT) ? tag_limit : ENTRY_LIMIT;
  assign entries_held = {1'b0, entries_q} + {7'd0, grant_q};
  assign released_any  = (|resp_done) | (|commit_done);
  assign room_released = (entries_held <= {1'b0, limit});
  assign room_now      = (entries_held < {1'b0, limit});
  assign room_after    = (entries_held + 8'd1 < {1'b0, limit});
  assign line_next     = transfer ? free_line_after : free_line_now;
  assign ready_next    = !draining_next
                       & (transfer ? (free_any_after & (released_any ? room_now : room_after))
                                   : (free_any_now & (released_any ? room_released : room_now)));

  always @(posedge clk) begin
    if (!logic_reset_n) begin
      tag_line_q <= 6'd0;
    end else begin
      tag_line_q <= line_next;
    end
  end

  // The offer runs on the clock ahead of the slice's root gate and is high
  // only in a cycle in which the gate is open. While the gate is closed
  // nothing is granted, so the state it reads stays as it is.
  always @(posedge free_clk) begin
    if (!logic_reset_n) begin
      tag_ready_q <= 1'b0;
    end else begin
      tag_ready_q <= ready_next & awake_next;
    end
  end

  always @(posedge clk) begin
    tag_id_q <= {gen_q, stop_id, port_id, line_next};
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign tag_ready      = tag_ready_q;
  assign tag_id         = tag_id_q;
  assign all_settled    = &entry_settled;
  // Staging follows the window's register alone, which keeps rst_n off the
  // staging places' clock gates. In the first cycle of a reset it is still
  // low, and a beat staged then is cleared by the staging's own reset.
  assign beat_accept    = stage_take & {2{!drain_prev_q}};
  assign beat_entry     = {query_entry[1], query_entry[0]};
  assign generation     = gen_q;
  assign entries_in_use = entries_q;
  assign lines_in_use   = lines_q;
  assign drop_count     = drop_count_q;
  assign busy           = (lines_q != 7'd0) | draining | (|resp_valid_q) | (drop_count_q != 3'd0);

endmodule
