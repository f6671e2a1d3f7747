// ----------------------------------------------------------------------------
// mra_pkg.sv : sizes and field layouts of the receive and apply engine
// ----------------------------------------------------------------------------

package mra_pkg;

  // Sizing
  localparam int OUTSTANDING  = 36;
  localparam int TAG_LOOP     = 4;
  localparam int TAGS         = OUTSTANDING + TAG_LOOP;
  localparam int TAG_BITS     = 7;
  localparam int SLOTS        = 128;
  localparam int SLOT_BITS    = 7;
  localparam int POINTER_BITS = 8;
  localparam int TABLE_DEPTH  = 8;
  localparam int COUNT_BITS   = 4;
  localparam int SCAN_CHAINS  = 40;

  // Line and flit widths
  localparam int FLIT_BITS     = 256;
  localparam int SEQ_BITS      = 32;
  localparam int ADDR_BITS     = 40;
  localparam int EPOCH_BITS    = 16;
  localparam int DATA_BITS     = 512;
  localparam int CHECK_BITS    = 64;
  localparam int CODEWORD_BITS = DATA_BITS + CHECK_BITS;
  localparam int WORD_BITS     = 64;
  localparam int DATA_MACROS   = 9;

  // Read enable copies: macros 0 to 3, macro 4, macros 5 to 8, header macro
  localparam int READ_GROUPS   = 4;

  // Line header fields in a header flit
  localparam int HDR_SEQ_LSB     = 0;
  localparam int HDR_ADDR_LSB    = 32;
  localparam int HDR_EPOCH_LSB   = 72;
  localparam int HDR_PRESENT_BIT = 88;
  localparam int HDR_BARRIER_BIT = 89;
  localparam int HDR_CRC_LSB     = 96;
  localparam int HDR_BITS        = 128;
  localparam int HDR_CRC_COVER   = 96;

  // Stored header word
  localparam int STORED_EPOCH_LSB   = 40;
  localparam int STORED_BARRIER_BIT = 56;
  localparam int STORED_CHECK_LSB   = 57;

  // Link restart
  localparam int STOP_CYCLES = 32;

  // Configuration word
  localparam int CONFIG_BITS = 16;
  localparam logic [CONFIG_BITS-1:0] CONFIG_DEFAULT = 16'h8003;
  localparam int                     CONFIG_CLEAR   = 2;

endpackage
