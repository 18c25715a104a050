// ============================================================================
// sram_activity_pkg.sv  SRAM access counters for the bench
// ============================================================================
`timescale 1ns / 1ps

package sram_activity_pkg;

  // 64x256 macros
  int unsigned writes_64x256;
  int unsigned reads_64x256;
  int unsigned enables_64x256;

  // 64x21 macros
  int unsigned writes_64x21;
  int unsigned reads_64x21;
  int unsigned enables_64x21;

  function automatic void clear_counts();
    writes_64x256 = 0;
    reads_64x256 = 0;
    enables_64x256 = 0;
    writes_64x21 = 0;
    reads_64x21 = 0;
    enables_64x21 = 0;
  endfunction

endpackage
