// ============================================================================
// vbr_pkg.sv  Shared sizes of the visibility-buffer reader
// ============================================================================

package vbr_pkg;

  localparam int BASE_DEPTH = 32;

endpackage
