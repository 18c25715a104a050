// ============================================================================
// sram_beat_bank.v  One beat bank: data and check macros, BIST mux
// ============================================================================

module sram_beat_bank (
  input  wire         clk,
  input  wire         scan_en,

  // functional port
  input  wire         enable,
  input  wire         write,
  input  wire [5:0]   address,
  input  wire [276:0] write_data,

  // memory test port
  input  wire         bist_select,
  input  wire         bist_enable,
  input  wire         bist_write,
  input  wire [5:0]   bist_address,
  input  wire [276:0] bist_write_data,

  output wire [276:0] read_data
);

  wire         ram_enable;
  wire         ram_write;
  wire [5:0]   ram_address;
  wire [276:0] ram_write_data;

  // Scan shift fills the registers that drive the macros with chain data,
  // so both enables are held low while scan_en is high. Memory test runs
  // with scan_en low.
  assign ram_enable     = !scan_en & (bist_select ? bist_enable : enable);
  assign ram_write      = !scan_en & (bist_select ? bist_write  : write);

  // test mux
  assign ram_address    = bist_select ? bist_address    : address;
  assign ram_write_data = bist_select ? bist_write_data : write_data;

  fakeram7_64x256 u_data (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data[255:0]),
    .rd_out  (read_data[255:0])
  );

  fakeram7_64x21 u_check (
    .clk     (clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data[276:256]),
    .rd_out  (read_data[276:256])
  );

endmodule
