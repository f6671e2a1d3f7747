// ----------------------------------------------------------------------------
// mra_fault_pkg.sv : read error injection into the line buffer model
// ----------------------------------------------------------------------------

package mra_fault_pkg;

  // Bits inverted on every read of a slot
  // Data macro m takes bits 64m+63:64m, the header macro bits 639:576. The
  // array is two-state so that it starts at zero in every simulator.
  bit [639:0] read_flip [128];

endpackage
