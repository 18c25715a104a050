// ============================================================================
// sram_models_tb.sv  Self-checking bench for the SRAM models
// ============================================================================
`timescale 1ns / 1ps

module sram_models_tb;

  reg          clk;
  reg  [5:0]   addr = 6'd0;
  reg          we = 1'b0;
  reg          ce_wide = 1'b0;
  reg          ce_narrow = 1'b0;
  reg  [255:0] wd_wide = 256'd0;
  reg  [20:0]  wd_narrow = 21'd0;
  wire [255:0] rd_wide;
  wire [255:0] rd_wide_b;
  wire [20:0]  rd_narrow;
  integer      failures = 0;

  initial clk = 1'b0;

  always #0.5 clk = ~clk;

  fakeram7_64x256 u_wide (
    .rd_out  (rd_wide),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd_wide),
    .clk     (clk),
    .ce_in   (ce_wide)
  );

  // second instance to check shared counters
  fakeram7_64x256 u_wide_b (
    .rd_out  (rd_wide_b),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (~wd_wide),
    .clk     (clk),
    .ce_in   (ce_wide)
  );

  fakeram7_64x21 u_narrow (
    .rd_out  (rd_narrow),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd_narrow),
    .clk     (clk),
    .ce_in   (ce_narrow)
  );

  task automatic cycle(input bit ce, input bit write, input [5:0] address,
                       input [255:0] data);
    @(negedge clk);
    ce_wide = ce;
    ce_narrow = ce;
    we = write;
    addr = address;
    wd_wide = data;
    wd_narrow = data[20:0];
    @(posedge clk);
    #0.1;
    ce_wide = 1'b0;
    ce_narrow = 1'b0;
  endtask

  task automatic expect_read(input [255:0] data, input string label);
    if (rd_wide !== data || rd_wide_b !== ~data || rd_narrow !== data[20:0]) begin
      $display("FAIL %s: rd_wide=%h rd_narrow=%h expected %h", label, rd_wide, rd_narrow, data);
      failures = failures + 1;
    end
  endtask

  task automatic expect_count(input int unsigned actual, input int unsigned expected,
                              input string label);
    if (actual != expected) begin
      $display("FAIL %s: %0d, expected %0d", label, actual, expected);
      failures = failures + 1;
    end
  endtask

  localparam [255:0] PATTERN_A = {8{32'hA5C3_0F96}};
  localparam [255:0] PATTERN_B = {8{32'h1234_5678}};

  initial begin
    // plain write, then overwrite with fewer ones
    cycle(1'b1, 1'b1, 6'd5, PATTERN_A);
    cycle(1'b1, 1'b1, 6'd9, PATTERN_B);
    cycle(1'b1, 1'b1, 6'd5, PATTERN_A & PATTERN_B);
    cycle(1'b1, 1'b0, 6'd5, 256'd0);
    expect_read(PATTERN_A & PATTERN_B, "overwrite");

    // write leaves read data unchanged
    cycle(1'b1, 1'b1, 6'd7, PATTERN_B);
    expect_read(PATTERN_A & PATTERN_B, "write keeps rd_out");

    // idle cycles hold read data
    cycle(1'b0, 1'b1, 6'd5, 256'd0);
    cycle(1'b0, 1'b0, 6'd9, 256'd0);
    expect_read(PATTERN_A & PATTERN_B, "idle holds rd_out");

    cycle(1'b1, 1'b0, 6'd9, 256'd0);
    expect_read(PATTERN_B, "read address 9");

    expect_count(sram_activity_pkg::writes_64x256, 8, "writes_64x256");
    expect_count(sram_activity_pkg::reads_64x256, 4, "reads_64x256");
    expect_count(sram_activity_pkg::enables_64x256, 12, "enables_64x256");
    expect_count(sram_activity_pkg::writes_64x21, 4, "writes_64x21");
    expect_count(sram_activity_pkg::reads_64x21, 2, "reads_64x21");
    expect_count(sram_activity_pkg::enables_64x21, 6, "enables_64x21");

    if (failures == 0)
      $display("PASS sram models");
    else
      $fatal(1, "sram models: %0d failures", failures);
    $finish;
  end

endmodule
