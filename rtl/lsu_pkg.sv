// Sizing constants shared by the top level and the slice.
package lsu_pkg;

  localparam int STAGE_DEPTH      = 5;  // staging entries per slice, misses in flight (2 to 6)
  localparam int LINE_OUT_CREDITS = 8;  // request buffer depth of the L1

endpackage
