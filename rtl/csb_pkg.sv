// Pembina-CSB constants

package csb_pkg;

  // Slot geometry
  localparam int SYMBOLS = 14;
  localparam int RBS = 273;
  localparam int SUBCARRIERS_PER_RB = 12;
  localparam int ROW_WORDS = 216;

  // Memories
  localparam int GROUP_BANKS = 6;
  localparam int BANK_ADDR_BITS = 8;
  localparam int WORD_BITS = 256;
  localparam int INDEX_MACROS = 10;
  localparam int INDEX_ADDR_BITS = 7;
  localparam int INDEX_WORD_BITS = 64;
  localparam int INDEX_WORDS_PER_SYMBOL = 91;

  // Records and entries
  localparam int RECORD_BITS = 196;
  localparam int ENTRY_BITS = 18;
  localparam int OFFSET_BITS = 16;

  // Ports
  localparam int DESC_BITS = 26;
  localparam int RB_DATA_BITS = 384;
  localparam int GTH_USER_BITS = 18;
  localparam int ING_USER_BITS = 16;

endpackage
