// ============================================================================
// iocb_pkg.sv
// Parameters shared by every level of the bridge
// ============================================================================

package iocb_pkg;

  // Interface widths
  localparam int ADDR_W  = 40;
  localparam int ID_W    = 8;
  localparam int DATA_W  = 128;
  localparam int STRB_W  = 16;

  // Banks and lines
  localparam int NUM_BANKS      = 4;
  localparam int LINES_PER_BANK = 24;
  localparam int NUM_LINES      = NUM_BANKS * LINES_PER_BANK;
  localparam int ENTRY_W        = $clog2(LINES_PER_BANK);
  localparam int TAG_W          = ENTRY_W + 2;
  localparam int LADDR_W        = 32;
  localparam int ROWS_PER_LINE  = 4;

  // Write tracker and completion trackers
  localparam int WNUM_W       = 7;
  localparam int TRK_PER_BANK = 8;
  localparam int TRK_W        = 3;
  localparam int MID_W        = TRK_W + 2;

  // Credits
  localparam int WBUF_DEPTH     = 4;
  localparam int COMMIT_CREDITS = 3;

  // Snoop opcodes
  localparam logic [3:0] AC_CLEAN_INVALID = 4'b1001;
  localparam logic [3:0] AC_MAKE_INVALID  = 4'b1101;

  // Responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_EXOKAY = 2'b01;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

endpackage
