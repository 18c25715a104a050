// ============================================================================
// delivery_queue.v  Lines ready for delivery, four pushes a cycle
// ============================================================================

module delivery_queue (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        reset_n,

  // pushes in delivery order, push 0 first
  input  wire [3:0]  push_valid,
  input  wire [23:0] push_line,

  // head
  output wire        head_valid,
  output wire [5:0]  head_line,
  input  wire        pop
);

  // ==========================================================================
  // Push register
  // ==========================================================================

  // Pushes are registered as they come and written into the slots a cycle
  // later, which keeps the slot logic off the tracker's path. The head reads
  // the push register while the slots are empty, so no cycle is lost.
  reg  [3:0] staged_q;
  reg  [5:0] staged_line_q [0:3];

  always @(posedge clk) begin
    if (!reset_n) begin
      staged_q <= 4'd0;
    end else begin
      staged_q <= push_valid;
    end
  end

  always @(posedge clk) begin
    staged_line_q[0] <= push_line[5:0];
    staged_line_q[1] <= push_line[11:6];
    staged_line_q[2] <= push_line[17:12];
    staged_line_q[3] <= push_line[23:18];
  end

  // ==========================================================================
  // Slots
  // ==========================================================================

  wire [383:0] slots;
  reg  [5:0]   head_q;
  reg  [5:0]   tail_q;
  reg  [6:0]   count_q;
  wire         slots_empty;
  wire         take_staged;
  reg  [3:0]   first_staged;
  wire [3:0]   write_valid;

  assign slots_empty = (count_q == 7'd0);
  assign take_staged = pop & slots_empty;

  // oldest staged push
  always @(*) begin
    casez (staged_q)
      4'b???1: first_staged = 4'b0001;
      4'b??10: first_staged = 4'b0010;
      4'b?100: first_staged = 4'b0100;
      4'b1000: first_staged = 4'b1000;
      default: first_staged = 4'b0000;
    endcase
  end

  // a staged line read straight from the push register is not written
  assign write_valid = staged_q & ~(first_staged & {4{take_staged}});

  // compaction of the lines to write
  wire [5:0] line0;
  wire [5:0] line1;
  wire [5:0] line2;
  wire [5:0] line3;
  reg  [5:0] packed0;
  reg  [5:0] packed1;
  reg  [5:0] packed2;
  wire [5:0] packed3;
  wire [2:0] write_count;
  wire [63:0] tail_onehot;
  wire [63:0] write0;
  wire [63:0] write1;
  wire [63:0] write2;
  wire [63:0] write3;
  wire [2:0] ahead_group;

  assign line0 = staged_line_q[0];
  assign line1 = staged_line_q[1];
  assign line2 = staged_line_q[2];
  assign line3 = staged_line_q[3];

  assign write_count = {2'd0, write_valid[0]} + {2'd0, write_valid[1]}
                     + {2'd0, write_valid[2]} + {2'd0, write_valid[3]};

  assign packed3 = line3;

  always @(*) begin
    casez (write_valid)
      4'b???1: packed0 = line0;
      4'b??10: packed0 = line1;
      4'b?100: packed0 = line2;
      default: packed0 = line3;
    endcase
    casez (write_valid)
      4'b??11: packed1 = line1;
      4'b?101: packed1 = line2;
      4'b?110: packed1 = line2;
      default: packed1 = line3;
    endcase
    casez (write_valid)
      4'b?111: packed2 = line2;
      default: packed2 = line3;
    endcase
  end

  // the last of four writes may fall into the next group
  assign ahead_group = tail_q[5:3] + {2'd0, (tail_q[2:0] > 3'd4)};

  // slot k places after the tail takes packed line k
  genvar slot;
  generate
    for (slot = 0; slot < 64; slot = slot + 1) begin : g_decode
      assign tail_onehot[slot] = (tail_q == slot);
      assign write0[slot] = (write_count > 3'd0) & tail_onehot[slot];
      assign write1[slot] = (write_count > 3'd1) & tail_onehot[(slot + 63) % 64];
      assign write2[slot] = (write_count > 3'd2) & tail_onehot[(slot + 62) % 64];
      assign write3[slot] = (write_count > 3'd3) & tail_onehot[(slot + 61) % 64];
    end
  endgenerate

  // slots, gated in groups of eight near the tail
  genvar group;
  genvar place;
  generate
    for (group = 0; group < 8; group = group + 1) begin : g_group
      wire       group_clk;
      wire       group_enable;
      reg  [5:0] slot_q [0:7];
      integer    index;

      assign group_enable = (|staged_q) & ((tail_q[5:3] == group) | (ahead_group == group));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (group_enable),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
      );

      always @(posedge group_clk) begin
        for (index = 0; index < 8; index = index + 1) begin
          if (write0[group * 8 + index]) begin
            slot_q[index] <= packed0;
          end else if (write1[group * 8 + index]) begin
            slot_q[index] <= packed1;
          end else if (write2[group * 8 + index]) begin
            slot_q[index] <= packed2;
          end else if (write3[group * 8 + index]) begin
            slot_q[index] <= packed3;
          end
        end
      end

      for (place = 0; place < 8; place = place + 1) begin : g_slot
        assign slots[(group * 8 + place) * 6 +: 6] = slot_q[place];
      end
    end
  endgenerate

  // pointers
  always @(posedge clk) begin
    if (!reset_n) begin
      head_q  <= 6'd0;
      tail_q  <= 6'd0;
      count_q <= 7'd0;
    end else begin
      tail_q  <= tail_q + {3'd0, write_count};
      head_q  <= head_q + {5'd0, pop & !slots_empty};
      count_q <= count_q + {4'd0, write_count} - {6'd0, pop & !slots_empty};
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  reg [5:0] staged_head;

  always @(*) begin
    casez (staged_q)
      4'b???1: staged_head = line0;
      4'b??10: staged_head = line1;
      4'b?100: staged_head = line2;
      default: staged_head = line3;
    endcase
  end

  assign head_valid = !slots_empty | (|staged_q);
  assign head_line  = slots_empty ? staged_head : slots[head_q * 6 +: 6];

endmodule
