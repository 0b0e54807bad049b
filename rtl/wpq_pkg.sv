// ============================================================================
// wpq_pkg.sv : shared sizes of the write-pending queue
// ============================================================================

// shared sizes, not used by every importer
/* verilator lint_off UNUSEDPARAM */

package wpq_pkg;

  // ports and banks
  localparam int NUM_HOSTS = 4;
  localparam int NUM_BANKS = 4;
  localparam int NUM_MEDIA = 2;

  // host beat and media line
  localparam int BEAT_W = 256;
  localparam int BE_W   = 32;
  localparam int ADDR_W = 32;
  localparam int TAG_W  = 12;
  localparam int LINE_W = 512;
  localparam int MASK_W = 64;

  // bank entries, settable from 8 to 16
  localparam int ENTRIES_PER_SOURCE = 16;
  localparam int BANK_ENTRIES       = NUM_HOSTS * ENTRIES_PER_SOURCE;

  // credit pool depths
  localparam int FE_INPUT_BEATS   = 6;
  localparam int FE_DRAIN_LINES   = 3;
  localparam int MEDIA_STATION_LINES = 4;

  // scan chains per level
  localparam int BANK_SCAN_CHAINS = 2;
  localparam int FE_SCAN_CHAINS   = 2;
  localparam int TOP_SCAN_CHAINS  = 2;
  localparam int SCAN_CHAINS      = NUM_BANKS * BANK_SCAN_CHAINS + FE_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // APB register offsets
  localparam logic [11:0] REG_SRC_EN   = 12'h000;
  localparam logic [11:0] REG_HASH_SEL = 12'h004;
  localparam logic [11:0] REG_FLUSH    = 12'h008;
  localparam logic [11:0] REG_STATUS   = 12'h00C;

endpackage
