// ============================================================================
// mbist_march.v  March C- memory test controller
// ============================================================================

module mbist_march #(
  parameter WIDTH = 277,
  parameter BANKS = 2
) (
  input  wire                   clk,
  input  wire                   rst_n,
  input  wire                   start,
  input  wire                   allowed,
  output wire                   bist_select,
  output wire                   bist_enable,
  output wire                   bist_write,
  output wire [5:0]             bist_address,
  output wire [WIDTH-1:0]       bist_write_data,
  input  wire [BANKS*WIDTH-1:0] read_data,
  output wire                   done,
  output wire                   fail
);

  localparam GROUP_W = 16;
  localparam GROUPS  = (WIDTH + GROUP_W - 1) / GROUP_W;

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0). Writes store element[0] and reads expect its
  // complement, so one register gives both backgrounds.
  reg         requested;
  reg         active;
  reg         running;
  reg [2:0]   element;
  reg [5:0]   address;
  reg         phase;
  reg         write_op;
  reg         check_read;
  reg         expect_one;
  reg         check_compare;
  reg         done_q;
  reg         fail_q;

  reg [BANKS*GROUPS-1:0] mismatch;

  wire single_op;
  wire last_op;
  wire down;
  wire end_address;
  wire hold_address;
  wire begin_test;
  wire write_next;

  assign single_op    = (element == 3'd0) | (element == 3'd5);
  assign last_op      = single_op | phase;
  assign down         = (element == 3'd3) | (element == 3'd4);
  assign end_address  = down ? (address == 6'd0) : (address == 6'd63);
  assign hold_address = (element == 3'd2) | (element == 3'd4);
  assign begin_test   = requested & allowed & ~active;

  // op sequence
  always @(posedge clk) begin
    if (!rst_n) begin
      requested <= 1'b0;
      active    <= 1'b0;
      running   <= 1'b0;
      element   <= 3'd0;
      address   <= 6'd0;
      phase     <= 1'b0;
    end else begin
      if (start) begin
        requested <= 1'b1;
      end

      if (begin_test) begin
        active  <= 1'b1;
        running <= 1'b1;
        element <= 3'd0;
        address <= 6'd0;
        phase   <= 1'b0;
      end else if (running) begin
        if (!last_op) begin
          phase <= 1'b1;
        end else begin
          phase <= 1'b0;
          if (end_address) begin
            if (element == 3'd5) begin
              running <= 1'b0;
            end else begin
              element <= element + 3'd1;
            end
            if (!hold_address) begin
              address <= down ? address - 6'd1 : address + 6'd1;
            end
          end else if (down) begin
            address <= address - 6'd1;
          end else begin
            address <= address + 6'd1;
          end
        end
      end
    end
  end

  // The first op of each element other than 0 is a read, so the op after
  // a last op is a write only when the test moves on inside element 0.
  assign write_next = begin_test
                    | (running & ~last_op)
                    | (running & last_op & (element == 3'd0) & ~end_address);

  always @(posedge clk) begin
    if (!rst_n) begin
      write_op <= 1'b0;
    end else begin
      write_op <= write_next;
    end
  end

  assign bist_select     = active;
  assign bist_enable     = running;
  assign bist_write      = write_op;
  assign bist_address    = address;
  assign bist_write_data = {WIDTH{element[0]}};

  // read compare, one cycle after the read
  always @(posedge clk) begin
    if (!rst_n) begin
      check_read    <= 1'b0;
      check_compare <= 1'b0;
    end else begin
      check_read    <= running & ~write_op;
      check_compare <= check_read;
    end
  end

  always @(posedge clk) begin
    expect_one <= ~element[0];
  end

  genvar bank;
  genvar group;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
      wire [WIDTH-1:0] difference;

      assign difference = read_data[bank*WIDTH +: WIDTH] ^ {WIDTH{expect_one}};

      for (group = 0; group < GROUPS; group = group + 1) begin : g_group
        localparam LOW  = group * GROUP_W;
        localparam SPAN = (LOW + GROUP_W > WIDTH) ? WIDTH - LOW : GROUP_W;

        always @(posedge clk) begin
          mismatch[bank*GROUPS + group] <= |difference[LOW +: SPAN];
        end
      end
    end
  endgenerate

  // sticky result
  always @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else begin
      if (active & ~running & ~check_read & ~check_compare) begin
        done_q <= 1'b1;
      end
      if (check_compare & (|mismatch)) begin
        fail_q <= 1'b1;
      end
    end
  end

  assign done = done_q;
  assign fail = fail_q;

endmodule
