// ============================================================================
// egress_path.v  Core egress port, check bits and ring beat
// ============================================================================

`include "rdr_defs.vh"

module egress_path (
  input  wire         clk,
  input  wire         free_clk,
  input  wire         scan_en,
  input  wire         ring_reset_n,
  input  wire         stop_reset_n,
  input  wire         logic_reset_n,
  input  wire [3:0]   stop_id,
  input  wire [1:0]   port_id,

  // core egress port
  input  wire         egress_valid,
  output wire         egress_ready,
  input  wire [255:0] egress_data,
  input  wire [15:0]  egress_tag,
  input  wire         egress_poison,

  // ring side
  output wire         tx_valid,
  input  wire         tx_ready,
  output wire [319:0] tx_beat,
  output wire         tx_dir,

  input  wire         awake_next,
  output wire         error_event,
  output wire         busy
);

  localparam ENTRY_W = 274;

  // ==========================================================================
  // Beat numbering and poisoned completion
  // ==========================================================================

  reg         ready_q;
  reg         beat_q;
  reg         complete_pending_q;
  reg  [15:0] last_tag_q;
  reg  [1:0]  count_q;
  reg         head_q;
  reg         tail_q;
  reg         tx_valid_q;
  reg         error_q;

  wire        accept;
  wire        complete_request;
  wire        complete;
  wire        pop;
  wire        room;
  wire        push;
  wire        push_dir;
  wire [15:0] push_tag;
  wire [3:0]  push_stop;
  wire        push_bad;
  wire [ENTRY_W-1:0] push_entry;
  wire        last_tag_clk;

  // The port leaves the slice registered, and the top closes it with its
  // own reset registers next to the core port. Inside, the same mask keeps
  // any beat from being taken in a cycle of either reset, the first one
  // included. Memory test mode changes only under rst_n.
  wire ready_open;

  assign ready_open   = ready_q & stop_reset_n & ring_reset_n;
  assign egress_ready = ready_q;
  assign accept       = egress_valid & ready_open;

  // A line cut by rst_n after beat 0 is finished with a poisoned, zero
  // beat 1 so that the top never holds half a line.
  assign complete_request = beat_q & (complete_pending_q | (!logic_reset_n & !accept));
  assign room             = (count_q != 2'd2) | pop;
  assign complete         = complete_request & room;

  assign push_tag   = accept ? egress_tag : last_tag_q;
  assign push_stop  = push_tag[`RDR_TAG_STOP];
  assign push_bad   = (push_stop >= `RDR_STOPS);
  assign push       = (accept | complete) & !push_bad;
  assign push_entry = accept ? {egress_poison, beat_q, egress_tag, egress_data}
                             : {1'b1, 1'b1, last_tag_q, 256'd0};

  always @(posedge clk) begin
    if (!ring_reset_n) begin
      beat_q             <= 1'b0;
      complete_pending_q <= 1'b0;
    end else begin
      if (accept) begin
        beat_q <= !beat_q;
      end else if (complete) begin
        beat_q <= 1'b0;
      end
      complete_pending_q <= complete_request & !complete;
    end
  end

  clock_gate u_last_tag_gate (
    .clk         (clk),
    .enable      (accept & !beat_q),
    .test_enable (scan_en),
    .gated_clk   (last_tag_clk)
  );

  always @(posedge last_tag_clk) begin
    last_tag_q <= egress_tag;
  end

  // dropped beats are counted, in function only
  always @(posedge clk) begin
    if (!logic_reset_n) begin
      error_q <= 1'b0;
    end else begin
      error_q <= accept & push_bad;
    end
  end

  // hops clockwise to the destination
  wire [4:0] distance_raw;
  wire [3:0] distance;

  assign distance_raw = {1'b0, push_stop} - {1'b0, stop_id};
  assign distance     = distance_raw[4] ? distance_raw[3:0] + 4'd12 : distance_raw[3:0];
  assign push_dir     = (distance > 4'd6) | ((distance == 4'd6) & push_tag[0]);

  // ==========================================================================
  // Two-place queue
  // ==========================================================================

  wire [2*ENTRY_W-1:0] places;
  wire [ENTRY_W-1:0]   head;
  wire [1:0]           place_dir;

  genvar place;
  generate
    for (place = 0; place < 2; place = place + 1) begin : g_place
      wire               place_clk;
      reg  [ENTRY_W-1:0] entry_q;
      reg                dir_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (push & (tail_q == place)),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always @(posedge place_clk) begin
        entry_q <= push_entry;
        dir_q   <= push_dir;
      end

      assign places[place * ENTRY_W +: ENTRY_W] = entry_q;
      assign place_dir[place]                   = dir_q;
    end
  endgenerate

  assign head       = head_q ? places[ENTRY_W +: ENTRY_W] : places[0 +: ENTRY_W];
  assign pop        = (count_q != 2'd0) & (!tx_valid_q | tx_ready);

  always @(posedge clk) begin
    if (!ring_reset_n) begin
      count_q <= 2'd0;
      head_q  <= 1'b0;
      tail_q  <= 1'b0;
    end else begin
      count_q <= count_q + {1'b0, push} - {1'b0, pop};
      if (pop) begin
        head_q <= !head_q;
      end
      if (push) begin
        tail_q <= !tail_q;
      end
    end
  end

  // Ready allows for one more beat with no pop, so it can be registered.
  // While ready is high the queue holds at most one beat and nothing waits
  // for completion, so an accepted beat only needs the queue's room.
  wire [1:0] count_idle;
  wire       ready_accept;
  wire       ready_idle;

  assign count_idle   = count_q + {1'b0, complete & !push_bad} - {1'b0, pop};
  assign ready_accept = push_bad | !((count_q == 2'd1) & !pop);
  assign ready_idle   = (count_idle != 2'd2) & !(complete_request & !complete);

  // Ready runs on the clock ahead of the slice's root gate and is high only
  // in a cycle in which the gate is open. While the gate is closed it takes
  // nothing, so the queue it reads stays as it is.
  always @(posedge free_clk) begin
    if (!ring_reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= logic_reset_n & awake_next & (accept ? ready_accept : ready_idle);
    end
  end

  // ==========================================================================
  // Beat assembly
  // ==========================================================================

  wire [255:0] head_data;
  wire [15:0]  head_tag;
  wire         head_beat;
  wire         head_poison;
  wire [17:0]  check;
  wire [45:0]  header;

  assign head_data   = head[255:0];
  assign head_tag    = head[271:256];
  assign head_beat   = head[272];
  assign head_poison = head[273];

  ecc_encode_128 u_encode_low (
    .data  (head_data[127:0]),
    .check (check[8:0])
  );

  ecc_encode_128 u_encode_high (
    .data  (head_data[255:128]),
    .check (check[17:9])
  );

  assign header = {2'b00,
                   4'd0,
                   8'd0,
                   4'd0,
                   1'b0,
                   head_poison,
                   port_id,
                   stop_id,
                   head_beat,
                   head_tag[`RDR_TAG_GEN],
                   head_tag[`RDR_TAG_LINE],
                   head_tag[`RDR_TAG_PORT],
                   head_tag[`RDR_TAG_STOP],
                   `RDR_KIND_DATA,
                   1'b1};

  // ==========================================================================
  // Ring output register
  // ==========================================================================

  reg  [319:0] tx_beat_q;
  reg          tx_dir_q;
  wire         tx_clk;

  always @(posedge clk) begin
    if (!ring_reset_n) begin
      tx_valid_q <= 1'b0;
      tx_dir_q   <= 1'b0;
    end else begin
      if (!tx_valid_q | tx_ready) begin
        tx_valid_q <= (count_q != 2'd0);
      end
      if (pop) begin
        tx_dir_q <= place_dir[head_q];
      end
    end
  end

  // The beat at the head of the queue is named to the top with its
  // direction a cycle before it can reach the ring register, so that the
  // queue of that direction can hold room for it.
  reg  next_ready_q;
  reg  next_dir_q;
  wire next_queued;
  wire next_ready;
  wire next_dir;

  assign next_queued = (count_q == 2'd2) | ((count_q == 2'd1) & !pop);
  assign next_ready  = next_queued | push;
  assign next_dir    = next_queued ? place_dir[head_q ^ pop] : push_dir;

  always @(posedge clk) begin
    if (!ring_reset_n) begin
      next_ready_q <= 1'b0;
      next_dir_q   <= 1'b0;
    end else begin
      next_ready_q <= next_ready;
      next_dir_q   <= next_dir;
    end
  end

  clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always @(posedge tx_clk) begin
    tx_beat_q <= {header, check, head_data};
  end

  assign tx_valid     = tx_valid_q;
  assign tx_beat      = {tx_beat_q[319:308], next_dir_q, next_ready_q, tx_beat_q[305:0]};
  assign tx_dir       = tx_dir_q;
  assign error_event  = error_q;
  assign busy         = (count_q != 2'd0) | tx_valid_q | error_q | complete_pending_q;

endmodule
