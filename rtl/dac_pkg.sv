package dac_pkg;

  // sizing parameter of the skew delay, 4 to 16 sub-lane samples
  localparam int DELAY_DEPTH = 6;

  localparam int OFFSET_WIDTH = 4;
  localparam int SAMPLE_WIDTH = 16;
  localparam int CODE_WIDTH = 8;
  localparam int SUBLANES = 4;
  localparam int WORD_SAMPLES = 31;
  localparam int WORD_WIDTH = SUBLANES * WORD_SAMPLES * CODE_WIDTH;
  localparam int ROW_SAMPLES = 32;
  localparam int BLOCK_ROWS = 64;

  localparam int CHANNELS = 4;
  localparam int CHANNEL_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + CHANNELS * CHANNEL_SCAN_CHAINS;

endpackage
