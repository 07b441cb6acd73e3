// hornshark-fca sizes and record layout
package fca_pkg;

  localparam int SITES = 16;
  localparam int BANKS = 8;

  // ingress FIFO entries per site, 1 to 3; chosen from the first synthesis
  localparam int INGRESS_DEPTH = 2;
  localparam int EPOCHS = SITES * INGRESS_DEPTH;

  localparam int TIME_WIDTH = 32;
  localparam int VECTOR_WIDTH = 24;
  localparam int MASK_WIDTH = 4;
  localparam int SITE_WIDTH = 4;
  localparam int ENTRY_WIDTH = TIME_WIDTH + VECTOR_WIDTH + MASK_WIDTH;
  localparam int RECORD_WIDTH = 64;

  localparam int BANK_WORDS = 256;
  localparam int RING_SLOTS = BANKS * BANK_WORDS;
  localparam int SEQ_WIDTH = 12;

  localparam int DRAIN_DEPTH = 512;
  localparam int LEVEL_WIDTH = 10;
  localparam int DRAIN_LOW_MARK = 32;

  localparam int COUNT_WIDTH = 16;

  localparam logic [31:0] BLOCK_ID = 32'h4643_0001;

endpackage
