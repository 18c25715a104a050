// ============================================================================
// inj_queue.v  Injection queue of one ring direction
// ============================================================================

`include "rdr_defs.vh"

module inj_queue (
  input  wire           clk,
  input  wire           ring_reset_n,
  input  wire           scan_en,
  input  wire [3:0]     stop_id,

  // 0 clockwise, 1 counter-clockwise
  input  wire           direction,

  // requesters 0 to 3 are the slices, 4 the configuration decoder
  input  wire [3:0]     slice_valid,
  input  wire [3:0]     slice_dir,
  input  wire [1279:0]  slice_beat,
  output wire [3:0]     slice_ready,
  input  wire [3:0]     slice_served,
  output wire [3:0]     slice_room,
  input  wire           cfg_valid,
  input  wire           cfg_dir,
  input  wire [319:0]   cfg_beat,
  output wire           cfg_ready,
  input  wire           grant_block,

  // head of queue
  output wire           head_valid,
  output wire [319:0]   head_beat,
  input  wire           head_pop,
  output wire [6:0]     queued_lines,

  // memory test port of both banks
  input  wire           bist_select,
  input  wire           bist_enable,
  input  wire           bist_write,
  input  wire [5:0]     bist_address,
  input  wire [276:0]   bist_write_data,
  output wire [553:0]   bist_read_data
);

  // A queued beat is stored as poison, check bits and data
  localparam STORE_W  = 275;
  // Line header row: single-beat flag, field union, src_port, dest_port,
  // dest_stop. The union holds gen and line of a data line, or cfg_seq and
  // cfg_addr of a configuration response.
  localparam HEADER_W = 21;

  genvar i;

  // ==========================================================================
  // Requesters
  // ==========================================================================

  wire [4:0]    request_valid;
  wire [1599:0] request_beat;
  wire [4:0]    transfer;
  wire [3:0]    follow_transfer;
  wire          follow_grant;
  reg  [4:0]    ready_q;

  assign request_valid = {cfg_valid & (cfg_dir == direction),
                          slice_valid & ~(slice_dir ^ {4{direction}})};
  assign request_beat  = {cfg_beat, slice_beat};
  assign transfer      = request_valid & ready_q;
  assign slice_ready   = ready_q[3:0];
  assign cfg_ready     = ready_q[4];

  // While the queue holds room for a slice, its ready stays high for a
  // cycle past the end of a line, and its next beat 0 is granted in the
  // cycle it transfers
  assign follow_transfer = request_valid[3:0] & room_q & ~ready_q[3:0];
  assign follow_grant    = |follow_transfer;

  // ==========================================================================
  // Write buffer entries
  // ==========================================================================

  reg  [1:0]   entry_busy;
  reg  [4:0]   entry_owner    [0:1];
  reg  [5:0]   entry_slot     [0:1];
  reg  [1:0]   entry_single;
  reg  [1:0]   entry_arrived  [0:1];
  reg  [1:0]   entry_left     [0:1];

  wire [STORE_W-1:0] entry_input  [0:1];
  wire [1:0]         entry_arrive;
  wire [1:0]         entry_filling;
  wire [1:0]         entry_last;
  wire [1:0]         entry_frees;
  wire [1:0]         entry_available;

  // places: index 2*entry + beat
  wire [STORE_W-1:0] place_data   [0:3];
  wire [3:0]         place_load;
  wire [3:0]         place_leaving;

  // ==========================================================================
  // Queue pointers and counts
  // ==========================================================================

  reg  [5:0]   alloc_slot;
  reg  [6:0]   alloc_lines;
  reg  [5:0]   fetch_slot;
  reg          fetch_beat;
  reg  [6:0]   queued_q;
  reg  [2:0]   round_robin;

  // ==========================================================================
  // Arbiter
  // ==========================================================================

  wire [4:0] request;
  wire [4:0] request_masked;
  wire [4:0] pick_masked;
  wire [4:0] pick_any;
  wire [4:0] grant_onehot;
  wire       grant;
  wire       arbiter_grant;
  wire       grant_entry;
  wire       slots_available;
  wire [2:0] grant_index;
  reg  [4:0] rotate_mask;
  reg  [3:0] room_q;
  reg        room_entry;

  // A requester that is already being served waits for its line to finish,
  // and a following slice needs no request
  assign request = request_valid & ~ready_q & {1'b1, ~room_q} & {5{~grant_block}};

  always @(*) begin
    case (round_robin)
      3'd0:    rotate_mask = 5'b11111;
      3'd1:    rotate_mask = 5'b11110;
      3'd2:    rotate_mask = 5'b11100;
      3'd3:    rotate_mask = 5'b11000;
      default: rotate_mask = 5'b10000;
    endcase
  end

  assign request_masked  = request & rotate_mask;
  assign pick_masked     = request_masked & ~(request_masked - 5'd1);
  assign pick_any        = request & ~(request - 5'd1);
  assign slots_available = ~alloc_lines[6];
  assign arbiter_grant   = (|request) & (|entry_available) & slots_available & ring_reset_n & ~follow_grant;
  assign grant           = arbiter_grant | follow_grant;
  assign grant_onehot    = follow_grant ? {1'b0, follow_transfer}
                         : {5{arbiter_grant}} & ((|request_masked) ? pick_masked : pick_any);
  assign grant_entry     = follow_grant ? room_entry : ~entry_available[0];
  assign grant_index     = {grant_onehot[4],
                            grant_onehot[3] | grant_onehot[2],
                            grant_onehot[3] | grant_onehot[1]};

  always @(posedge clk) begin
    if (!ring_reset_n) begin
      round_robin <= 3'd0;
    end else if (grant) begin
      round_robin <= (grant_index == 3'd4) ? 3'd0 : grant_index + 3'd1;
    end
  end

  // ==========================================================================
  // Room held for the next line of a lone slice
  // ==========================================================================

  // Room is one entry and one slot that are still free next cycle, held
  // for a slice that names its next beat 0 for this direction, either with
  // the transfer of its beat 1 or while it offers nothing, and only while
  // no other requester of this queue waits. The slot count keeps one line
  // in hand, so that a grant in the same cycle cannot take the last slot.
  wire       room_free;
  wire       room_slot;
  wire       room_open;
  wire [3:0] room_claim;
  wire [3:0] room_next;

  assign room_free = grant ? (&entry_available) : (|entry_available);
  assign room_slot = ~alloc_lines[6] & ~(&alloc_lines[5:0]);
  assign room_open = room_free & room_slot & ~(|request) & ~grant_block & ring_reset_n;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_room
      assign room_claim[i] = slice_beat[i*320 + `RDR_TX_NEXT_READY]
                           & (slice_beat[i*320 + `RDR_TX_NEXT_DIR] == direction)
                           & (slice_valid[i] ? (slice_served[i] & slice_beat[i*320 + `RDR_BEAT])
                                             : ~slice_served[i]);
    end
  endgenerate

  // lowest slice first when two claim the room
  assign room_next = {4{room_open}} & room_claim & ~(room_claim - 4'd1);

  // entry left free next cycle
  always @(posedge clk) begin
    if (!ring_reset_n) begin
      room_q     <= 4'd0;
      room_entry <= 1'b0;
    end else begin
      room_q     <= room_next;
      room_entry <= grant ? ~grant_entry : ~entry_available[0];
    end
  end

  assign slice_room = room_q;

  // tx_ready rises the cycle after the grant and falls after the last beat
  generate
    for (i = 0; i < 5; i = i + 1) begin : g_ready
      wire last_transfer;

      assign last_transfer = transfer[i]
                           & ((entry_filling[0] & entry_owner[0][i] & entry_last[0])
                            | (entry_filling[1] & entry_owner[1][i] & entry_last[1]));

      always @(posedge clk) begin
        if (!ring_reset_n) begin
          ready_q[i] <= 1'b0;
        end else if (grant_onehot[i]) begin
          ready_q[i] <= 1'b1;
        end else if (last_transfer) begin
          ready_q[i] <= 1'b0;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Line header rows
  // ==========================================================================

  wire [HEADER_W-1:0] grant_header;
  wire                grant_single;
  wire [HEADER_W-1:0] request_header [0:4];

  // header row of each requester's beat 0
  generate
    for (i = 0; i < 5; i = i + 1) begin : g_request_header
      wire [319:0] beat;

      assign beat = request_beat[i*320 +: 320];

      if (i == 4) begin : g_response
        assign request_header[i] = {1'b1,
                                    beat[`RDR_CFG_SEQ],
                                    beat[`RDR_CFG_ADDR],
                                    beat[`RDR_SRC_PORT],
                                    beat[`RDR_DEST_PORT],
                                    beat[`RDR_DEST_STOP]};
      end else begin : g_data
        assign request_header[i] = {1'b0,
                                    2'b00,
                                    beat[`RDR_GEN],
                                    beat[`RDR_LINE],
                                    beat[`RDR_SRC_PORT],
                                    beat[`RDR_DEST_PORT],
                                    beat[`RDR_DEST_STOP]};
      end
    end
  endgenerate

  assign grant_single = grant_onehot[4];
  assign grant_header = ({HEADER_W{grant_onehot[0]}} & request_header[0])
                      | ({HEADER_W{grant_onehot[1]}} & request_header[1])
                      | ({HEADER_W{grant_onehot[2]}} & request_header[2])
                      | ({HEADER_W{grant_onehot[3]}} & request_header[3])
                      | ({HEADER_W{grant_onehot[4]}} & request_header[4]);

  // The requester holds beat 0 from its request to its transfer, so the
  // header is taken at the grant. The row is written a cycle later, which is
  // still before the line's first beat can be fetched.
  reg                 header_write;
  reg  [5:0]          header_slot;
  reg  [HEADER_W-1:0] header_bus;

  wire header_bus_clk;

  always @(posedge clk) begin
    if (!ring_reset_n) begin
      header_write <= 1'b0;
    end else begin
      header_write <= grant;
    end
  end

  clock_gate u_header_bus_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_en),
    .gated_clk   (header_bus_clk)
  );

  always @(posedge header_bus_clk) begin
    header_slot <= alloc_slot;
    header_bus  <= grant_header;
  end

  wire [HEADER_W-1:0] header_row [0:63];
  wire [HEADER_W-1:0] fetch_header;

  generate
    for (i = 0; i < 64; i = i + 1) begin : g_row
      wire                row_clk;
      reg  [HEADER_W-1:0] row_q;

      clock_gate u_row_gate (
        .clk         (clk),
        .enable      (header_write & (header_slot == i)),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk) begin
        row_q <= header_bus;
      end

      assign header_row[i] = row_q;
    end
  endgenerate

  assign fetch_header = header_row[fetch_slot];

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  generate
    for (i = 0; i < 2; i = i + 1) begin : g_entry
      wire [4:0] owner;
      wire       follow_load;

      // A free entry selects the following slice, whose beat 0 can arrive
      // with its grant
      assign owner            = entry_filling[i] ? entry_owner[i] : {1'b0, room_q};
      assign follow_load      = follow_grant & (room_entry == i);
      assign entry_filling[i] = entry_busy[i] & ~(&entry_arrived[i]);
      assign entry_arrive[i]  = entry_filling[i] & (|(owner & transfer));
      assign entry_last[i]    = entry_arrived[i][0] | entry_single[i];

      // input mux, one-hot on the owner
      wire [STORE_W-1:0] owned_store [0:4];
      genvar r;

      for (r = 0; r < 5; r = r + 1) begin : g_owned
        assign owned_store[r] = {STORE_W{owner[r]}}
                              & {request_beat[r*320 + 300], request_beat[r*320 +: 274]};
      end

      assign entry_input[i] = owned_store[0]
                            | owned_store[1]
                            | owned_store[2]
                            | owned_store[3]
                            | owned_store[4];

      assign place_load[2*i]   = (entry_arrive[i] & ~entry_arrived[i][0]) | follow_load;
      assign place_load[2*i+1] = entry_arrive[i] & entry_arrived[i][0];

      // The entry is handed to the next line in the cycle its last beat
      // leaves, because a new beat 0 arrives two edges after the grant.
      assign entry_frees[i] = entry_busy[i]
                            & (&entry_arrived[i])
                            & (entry_left[i][0] | place_leaving[2*i])
                            & (entry_left[i][1] | place_leaving[2*i+1]);
      assign entry_available[i] = ~entry_busy[i] | entry_frees[i];

      always @(posedge clk) begin
        if (!ring_reset_n) begin
          entry_busy[i]    <= 1'b0;
          entry_owner[i]   <= 5'd0;
          entry_slot[i]    <= 6'd0;
          entry_single[i]  <= 1'b0;
          entry_arrived[i] <= 2'b00;
          entry_left[i]    <= 2'b00;
        end else if (grant && (grant_entry == i)) begin
          entry_busy[i]    <= 1'b1;
          entry_owner[i]   <= grant_onehot;
          entry_slot[i]    <= alloc_slot;
          entry_single[i]  <= grant_single;
          entry_arrived[i] <= {grant_single, follow_grant};
          entry_left[i]    <= {grant_single, 1'b0};
        end else begin
          if (entry_frees[i]) begin
            entry_busy[i] <= 1'b0;
          end
          if (place_load[2*i]) begin
            entry_arrived[i][0] <= 1'b1;
          end
          if (place_load[2*i+1]) begin
            entry_arrived[i][1] <= 1'b1;
          end
          entry_left[i] <= entry_left[i] | {place_leaving[2*i+1], place_leaving[2*i]};
        end
      end
    end
  endgenerate

  // beat places
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_place
      wire               place_clk;
      reg  [STORE_W-1:0] place_q;

      clock_gate u_place_gate (
        .clk         (clk),
        .enable      (place_load[i]),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always @(posedge place_clk) begin
        place_q <= entry_input[i/2];
      end

      assign place_data[i] = place_q;
    end
  endgenerate

  // ==========================================================================
  // Head fetch
  // ==========================================================================

  // head buffer state
  reg  [1:0] read_pointer;
  reg  [3:0] head_ready_place;
  reg  [1:0] write_pointer;
  reg  [2:0] head_count;
  reg        read_pending;
  reg        read_bank;
  reg  [1:0] read_place;

  wire [1:0] fetch_match;
  wire       fetch_in_entry;
  wire       fetch_entry;
  wire [1:0] fetch_arrived;
  wire [1:0] fetch_left;
  wire       fetch_held;
  wire       fetch_stored;
  wire       fetch;
  wire       bypass;
  wire       read;
  wire       fetch_last;
  reg        header_pending;
  wire [3:0] bypass_place;

  // Each entry keeps a flag for busy and holding the fetch line, so the
  // slot compare stays off the grant path.
  reg  [1:0] entry_at_fetch;
  wire       alloc_at_fetch;
  wire       alloc_at_after;

  // compares ahead of the late fetch decision
  assign alloc_at_fetch = (alloc_slot == fetch_slot);
  assign alloc_at_after = (alloc_slot == fetch_slot_after);

  generate
    for (i = 0; i < 2; i = i + 1) begin : g_at_fetch
      always @(posedge clk) begin
        if (!ring_reset_n) begin
          entry_at_fetch[i] <= 1'b0;
        end else if (grant && (grant_entry == i)) begin
          entry_at_fetch[i] <= (fetch & fetch_last) ? alloc_at_after : alloc_at_fetch;
        end else if (entry_frees[i]) begin
          entry_at_fetch[i] <= 1'b0;
        end else if (fetch && fetch_last) begin
          entry_at_fetch[i] <= entry_busy[i] & (entry_slot[i] == fetch_slot_after);
        end
      end
    end
  endgenerate

  // A line granted as its beat 0 transfers has that beat in the write
  // buffer a cycle before its header row is written, so the fetch waits
  always @(posedge clk) begin
    if (!ring_reset_n) begin
      header_pending <= 1'b0;
    end else begin
      header_pending <= follow_grant & ((fetch & fetch_last) ? alloc_at_after : alloc_at_fetch);
    end
  end

  assign fetch_match = entry_at_fetch;
  assign fetch_in_entry = |fetch_match;
  assign fetch_entry    = fetch_match[1];
  assign fetch_arrived  = entry_arrived[fetch_entry];
  assign fetch_left     = entry_left[fetch_entry];
  assign fetch_held     = fetch_in_entry & fetch_arrived[fetch_beat] & ~fetch_left[fetch_beat];
  assign fetch_stored   = ~fetch_in_entry | fetch_left[fetch_beat];

  // A beat still in the write buffer goes straight to the head buffer,
  // which keeps every beat older than it, so the SRAM holds none of them.
  // The head buffer has one input bus, so a bypass waits for a cycle
  // without SRAM read data.
  assign fetch       = (alloc_lines != 7'd0)
                     & (head_count != 3'd4)
                     & ~header_pending
                     & ((fetch_held & ~read_pending) | fetch_stored)
                     & ~bist_select;
  assign bypass      = fetch & fetch_held;
  assign read        = fetch & ~fetch_held;
  assign fetch_last  = fetch_beat | fetch_single;

  // The single-beat flag of the fetch line is looked up a cycle ahead, for
  // the slot that fetch will hold next, to keep the 64-way read off the
  // grant path. A row written in the same cycle is taken from the bus.
  reg         fetch_single;
  wire [5:0]  fetch_slot_after;
  wire [63:0] row_single;
  wire        single_now;
  wire        single_after;

  generate
    for (i = 0; i < 64; i = i + 1) begin : g_row_single
      assign row_single[i] = header_row[i][HEADER_W-1];
    end
  endgenerate

  assign fetch_slot_after = fetch_slot + 6'd1;

  assign single_now   = (header_write && (header_slot == fetch_slot))
                      ? header_bus[HEADER_W-1] : row_single[fetch_slot];
  assign single_after = (header_write && (header_slot == fetch_slot_after))
                      ? header_bus[HEADER_W-1] : row_single[fetch_slot_after];

  always @(posedge clk) begin
    if (!ring_reset_n) begin
      fetch_single <= 1'b0;
    end else begin
      fetch_single <= (fetch & fetch_last) ? single_after : single_now;
    end
  end

  assign bypass_place[0] = bypass & ~fetch_entry & ~fetch_beat;
  assign bypass_place[1] = bypass & ~fetch_entry & fetch_beat;
  assign bypass_place[2] = bypass & fetch_entry & ~fetch_beat;
  assign bypass_place[3] = bypass & fetch_entry & fetch_beat;

  // ==========================================================================
  // SRAM banks
  // ==========================================================================

  // A held beat is written to the SRAM only while the head buffer is
  // nearly full, and never for the line being fetched, so that lines pass
  // by the SRAM whenever the ring takes them as fast as they arrive.
  wire [1:0] write_allowed;
  wire [3:0] write_candidate;
  wire [1:0] bank_read;
  wire [1:0] bank_write;
  wire [1:0] bank_source;

  assign write_allowed[0] = ~fetch_match[0] & (head_count >= 3'd3);
  assign write_allowed[1] = ~fetch_match[1] & (head_count >= 3'd3);

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_candidate
      assign write_candidate[i] = entry_busy[i/2]
                                & entry_arrived[i/2][i%2]
                                & ~entry_left[i/2][i%2]
                                & ~bypass_place[i]
                                & write_allowed[i/2]
                                & ~bist_select;
    end
  endgenerate

  wire [276:0]       bank_read_data [0:1];
  wire [STORE_W-1:0] bank_data      [0:1];
  wire [1:0]         bank_bypass;

  generate
    for (i = 0; i < 2; i = i + 1) begin : g_bank
      wire         enable;
      wire [5:0]   address;
      wire [276:0] write_data;

      // A bypass borrows the bank's write mux, so the bank skips its write
      assign bank_read[i]   = read & (fetch_beat == i);
      assign bank_bypass[i] = bypass & (fetch_beat == i);
      assign bank_write[i]  = ~bank_read[i] & ~bank_bypass[i] & (write_candidate[i] | write_candidate[2+i]);
      assign bank_source[i] = bank_bypass[i] ? fetch_entry : ~write_candidate[i];

      assign enable     = bank_read[i] | bank_write[i];
      assign address    = bank_read[i] ? fetch_slot : entry_slot[bank_source[i]];
      assign bank_data[i] = place_data[2*bank_source[i] + i];
      assign write_data   = {2'b00, bank_data[i]};

      sram_beat_bank u_bank (
        .clk             (clk),
        .scan_en         (scan_en),
        .enable          (enable),
        .write           (bank_write[i]),
        .address         (address),
        .write_data      (write_data),
        .bist_select     (bist_select),
        .bist_enable     (bist_enable),
        .bist_write      (bist_write),
        .bist_address    (bist_address),
        .bist_write_data (bist_write_data),
        .read_data       (bank_read_data[i])
      );

      assign bist_read_data[i*277 +: 277] = bank_read_data[i];
    end
  endgenerate

  assign place_leaving[0] = bypass_place[0] | (bank_write[0] & ~bank_source[0]);
  assign place_leaving[1] = bypass_place[1] | (bank_write[1] & ~bank_source[1]);
  assign place_leaving[2] = bypass_place[2] | (bank_write[0] & bank_source[0]);
  assign place_leaving[3] = bypass_place[3] | (bank_write[1] & bank_source[1]);

  // ==========================================================================
  // Head buffer
  // ==========================================================================

  wire [STORE_W-1:0] bypass_data;
  wire [STORE_W-1:0] read_data;
  wire [STORE_W-1:0] head_input;
  wire [1:0]         head_read;
  wire               head_last;

  assign bypass_data = bank_data[fetch_beat];
  assign read_data   = bank_read_data[read_bank][STORE_W-1:0];
  assign head_input  = read_pending ? read_data : bypass_data;

  // head places hold the beat and its header
  wire [STORE_W-1:0]  head_store  [0:3];
  wire [HEADER_W:0]   head_header [0:3];

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_head
      wire store_load;
      wire header_load;
      wire store_clk;
      wire header_clk;
      wire from_read;

      reg  [STORE_W-1:0] store_q;
      reg  [HEADER_W:0]  header_q;

      assign from_read   = read_pending & (read_place == i);
      assign store_load  = from_read | (bypass & (write_pointer == i));
      assign header_load = fetch & (write_pointer == i);

      clock_gate u_store_gate (
        .clk         (clk),
        .enable      (store_load),
        .test_enable (scan_en),
        .gated_clk   (store_clk)
      );

      clock_gate u_header_gate (
        .clk         (clk),
        .enable      (header_load),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
      );

      always @(posedge store_clk) begin
        store_q <= head_input;
      end

      always @(posedge header_clk) begin
        header_q <= {fetch_beat, fetch_header};
      end

      assign head_store[i]  = store_q;
      assign head_header[i] = header_q;

      // place state
      always @(posedge clk) begin
        if (!ring_reset_n) begin
          head_ready_place[i] <= 1'b0;
        end else begin
          if (header_load) begin
            head_ready_place[i] <= bypass;
          end else if (head_pop && (head_read == i)) begin
            head_ready_place[i] <= 1'b0;
          end else if (from_read) begin
            head_ready_place[i] <= 1'b1;
          end
        end
      end
    end
  endgenerate

  // pointers
  always @(posedge clk) begin
    if (!ring_reset_n) begin
      write_pointer   <= 2'd0;
      read_pointer   <= 2'd0;
      head_count   <= 3'd0;
      read_pending <= 1'b0;
      read_bank    <= 1'b0;
      read_place   <= 2'd0;
    end else begin
      if (fetch) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      head_count   <= head_count + {2'b00, fetch} - {2'b00, head_pop};
      read_pending <= read;
      read_bank    <= fetch_beat;
      read_place   <= write_pointer;
    end
  end

  assign head_read = read_pointer;

  // head beat
  wire [STORE_W-1:0]  out_store;
  wire [HEADER_W:0]   out_header;
  wire                out_single;
  wire [11:0]         out_union;

  assign out_store  = head_store[head_read];
  assign out_header = head_header[head_read];
  assign out_single = out_header[HEADER_W-1];
  assign out_union  = out_header[19:8];
  assign head_valid = head_ready_place[head_read];
  assign head_last  = out_header[HEADER_W] | out_single;

  assign head_beat[255:0]             = out_store[255:0];
  assign head_beat[`RDR_CHECK]        = out_store[273:256];
  assign head_beat[`RDR_VALID]        = 1'b1;
  assign head_beat[`RDR_KIND]         = out_single ? `RDR_KIND_CFG_RSP : `RDR_KIND_DATA;
  assign head_beat[`RDR_DEST_STOP]    = out_header[3:0];
  assign head_beat[`RDR_DEST_PORT]    = out_header[5:4];
  assign head_beat[`RDR_LINE]         = out_single ? 6'd0 : out_union[5:0];
  assign head_beat[`RDR_GEN]          = out_single ? 4'd0 : out_union[9:6];
  assign head_beat[`RDR_BEAT]         = out_header[HEADER_W];
  assign head_beat[`RDR_SRC_STOP]     = stop_id;
  assign head_beat[`RDR_SRC_PORT]     = out_header[7:6];
  assign head_beat[`RDR_POISON]       = out_store[274];
  assign head_beat[`RDR_RES_FLAG]     = 1'b0;
  assign head_beat[`RDR_RES_STOP]     = 4'd0;
  assign head_beat[`RDR_CFG_ADDR]     = out_single ? out_union[7:0] : 8'd0;
  assign head_beat[`RDR_CFG_SEQ]      = out_single ? out_union[11:8] : 4'd0;
  assign head_beat[`RDR_RESERVED]     = 2'b00;

  // ==========================================================================
  // Line pointers and counts
  // ==========================================================================

  wire [6:0] alloc_lines_up;
  wire [6:0] alloc_lines_down;
  wire [6:0] queued_up;
  wire [6:0] queued_down;

  assign alloc_lines_up   = alloc_lines + 7'd1;
  assign alloc_lines_down = alloc_lines - 7'd1;
  assign queued_up        = queued_q + 7'd1;
  assign queued_down      = queued_q - 7'd1;

  always @(posedge clk) begin
    if (!ring_reset_n) begin
      alloc_slot  <= 6'd0;
      alloc_lines <= 7'd0;
      fetch_slot  <= 6'd0;
      fetch_beat  <= 1'b0;
      queued_q    <= 7'd0;
    end else begin
      if (grant) begin
        alloc_slot <= alloc_slot + 6'd1;
      end
      // grant and release arrive late, so they pick a precomputed count
      case ({grant, fetch & fetch_last})
        2'b10:   alloc_lines <= alloc_lines_up;
        2'b01:   alloc_lines <= alloc_lines_down;
        default: alloc_lines <= alloc_lines;
      endcase

      if (fetch) begin
        if (fetch_last) begin
          fetch_slot <= fetch_slot_after;
          fetch_beat <= 1'b0;
        end else begin
          fetch_beat <= 1'b1;
        end
      end

      case ({grant, head_pop & head_last})
        2'b10:   queued_q <= queued_up;
        2'b01:   queued_q <= queued_down;
        default: queued_q <= queued_q;
      endcase
    end
  end

  assign queued_lines = queued_q;

endmodule
