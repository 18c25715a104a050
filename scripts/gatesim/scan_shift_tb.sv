// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of a netlist
// ============================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

  // Shift mode runs fab_clk at 100 MHz
  localparam real PERIOD     = 10.0;
  localparam int  MAX_LENGTH = 1000;

  `include "scan_chains.svh"

  logic              clock;
  logic              scan_enable;
  logic [CHAINS-1:0] scan_input;
  wire  [CHAINS-1:0] scan_output;

  `include "scan_dut.svh"

  // A pattern longer than the longest chain, so that every chain is filled
  // from scan_in and then shows at least 100 of its own bits at scan_out.
  localparam int SHIFTS = LONGEST + 100;

  bit   pattern [CHAINS][SHIFTS];
  logic seen    [CHAINS][SHIFTS];
  int   errors;
  int   flop_errors;
  int   last_edge;

  initial clock = 1'b0;
  always #(PERIOD / 2) clock = ~clock;

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  // SDFH has only QN, so each flop inverts: after edge e, flop k of a chain
  // holds the bit shifted in at edge e-k+1, inverted when k is odd.
  function automatic logic expected_bit(int chain, int position, int edge_index);
    return pattern[chain][edge_index - position + 1] ^ position[0];
  endfunction

  function automatic void check_flop(int chain, int position, string name, logic value);
    logic expected;
    expected = expected_bit(chain, position, last_edge);
    if (value !== expected) begin
      flop_errors++;
      if (flop_errors <= 20)
        $display("scan shift: chain %0d flop %0d (%s) holds %b, expected %b", chain, position, name, value, expected);
    end
  endfunction

  // The delay and polarity under which a chain's output follows its input,
  // for the report of a chain that failed.
  function automatic string measured(int chain);
    for (int length = 1; length <= SHIFTS - 32; length++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match;
        match = 1'b1;
        for (int edge_index = length - 1; edge_index < SHIFTS && match; edge_index++)
          if (seen[chain][edge_index] !== (pattern[chain][edge_index - length + 1] ^ polarity[0]))
            match = 1'b0;
        if (match)
          return $sformatf("behaves as %0d flops, %0s", length, polarity ? "inverting" : "not inverting");
      end
    end
    return "follows no delayed copy of its input";
  endfunction

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  initial begin
    int seed;
    int longest_seen;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int edge_index = 0; edge_index < SHIFTS; edge_index++)
        pattern[chain][edge_index] = $urandom_range(0, 1);

    $display("scan shift: %s, %0d chains, %0d shifts at %0.1f ns, seed %0d", MODULE, CHAINS, SHIFTS, PERIOD, seed);
    scan_enable = 1'b1;
    scan_input  = '0;

    // inputs change at the falling edge, outputs are read before the next rise
    for (int edge_index = 0; edge_index < SHIFTS; edge_index++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_input[chain] = pattern[chain][edge_index];
      @(posedge clock);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][edge_index] = scan_output[chain];
    end
    last_edge = SHIFTS - 1;

    // scan_out after edge e is flop LENGTH's QN
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      mismatches = 0;
      for (int edge_index = LENGTH[chain] - 1; edge_index < SHIFTS; edge_index++)
        if (seen[chain][edge_index] !== expected_bit(chain, LENGTH[chain], edge_index))
          mismatches++;
      if (mismatches) begin
        errors++;
        $display("scan shift: chain %2d length %4d (%s): FAIL, %0d of %0d bits differ, the chain %s",
                 chain, LENGTH[chain], chain_description(chain), mismatches, SHIFTS - LENGTH[chain] + 1, measured(chain));
      end else begin
        $display("scan shift: chain %2d length %4d (%s): pass, %0d bits",
                 chain, LENGTH[chain], chain_description(chain), SHIFTS - LENGTH[chain] + 1);
      end
    end

    // every flop of the order file at its place
    flop_errors = 0;
    check_flops();
    if (flop_errors)
      $display("scan shift: %0d flops do not hold the value of their place in the order file", flop_errors);

    longest_seen = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest_seen = (LENGTH[chain] > longest_seen) ? LENGTH[chain] : longest_seen;
    if (longest_seen > MAX_LENGTH) begin
      errors++;
      $display("scan shift: the longest chain holds %0d flops, over %0d", longest_seen, MAX_LENGTH);
    end

    // no SRAM may be enabled or written while scan_en is high
    if (sram_shift_pkg::macros == 0) begin
      errors++;
      $display("scan shift: no SRAM stand-in in the netlist, the enables were not watched");
    end else if (sram_shift_pkg::rises > 0) begin
      errors++;
      $display("scan shift: %0d SRAM enable events during shift in %0d macros, first %s",
               sram_shift_pkg::rises, sram_shift_pkg::macros, sram_shift_pkg::first_rise);
    end else begin
      $display("scan shift: %0d SRAM macros, ce_in and we_in low throughout", sram_shift_pkg::macros);
    end

    if (errors == 0 && flop_errors == 0) begin
      $display("SCAN SHIFT PASS: %s, %0d chains, longest %0d flops, %0d SRAM macros disabled",
               MODULE, CHAINS, longest_seen, sram_shift_pkg::macros);
    end else begin
      $display("SCAN SHIFT FAIL: %s, %0d chain errors in %0d chains, %0d flops out of place, %0d SRAM enable events",
               MODULE, errors, CHAINS, flop_errors, sram_shift_pkg::rises);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
