package brx_pkg;

  // Matched-filter span in bits, chosen at the first synthesis (accepted 3 to 6)
  parameter int MF_SPAN_BITS = 3;

  // Replay line
  parameter int REPLAY_DEPTH = 2048;
  parameter int REPLAY_DELAY = 2024;

  // Preamble
  parameter logic [15:0] PREAMBLE_PATTERN = 16'hCD98;
  parameter int PREAMBLE_PERIOD = 32;
  parameter int PREAMBLE_PERIODS = 8;

  // Register reset values
  parameter logic [31:0] ID_VALUE = 32'h4252_5802;
  parameter logic [31:0] CONTROL_RESET = 32'h0000_0002;
  parameter logic [15:0] DETECT_THRESHOLD_RESET = 16'h0F00;
  parameter logic [63:0] SYNC_WORD_RESET = 64'h0347_76C7_2728_95B0;
  parameter logic [5:0] SYNC_ERRORS_RESET = 6'd4;
  parameter logic [11:0] SYNC_LIMIT_RESET = 12'd320;
  parameter logic [11:0] FRAME_WORDS_RESET = 12'd16;

  // Sequencer states
  typedef enum logic [1:0] {
    STATE_IDLE = 2'd0,
    STATE_ACQUIRE = 2'd1,
    STATE_ESTIMATE = 2'd2,
    STATE_DETECT = 2'd3
  } state_t;

endpackage
