package vdv_pkg;

  // sizing
  localparam int H_OFFSETS = 7;
  localparam int H_SIDE = (H_OFFSETS - 1) / 2;
  localparam int V_STREAMS = 5;
  localparam int ACC_BITS = 20;

  // line and ring geometry
  localparam int LINE_PIXELS = 4096;
  localparam int LINE_BEATS = 2048;
  localparam int LINE_WORDS = 512;
  localparam int SLOTS = 8;
  localparam int TILES = 128;
  localparam int MIN_LINE_GAP = 86;

  // reference fetch
  localparam int MAX_RUNS = 1536;
  localparam int RUN_FIFO_BEATS = 48;
  localparam int BURST_BEATS = 8;
  localparam int MAX_BURSTS = 5;

  // records and test
  localparam int REC_FIFO_DEPTH = 16;
  localparam int SCAN_CHAINS = 8;

  // ring read: rd_en in cycle t gives stream_word in cycle t + RING_READ_LATENCY
  localparam int RING_READ_LATENCY = 3;

  typedef enum logic [1:0] {
    SLOT_FREE = 2'd0,
    SLOT_FILLING = 2'd1,
    SLOT_READY = 2'd2
  } slot_state_t;

  // configuration as held by the registers and copied to the core
  typedef struct packed {
    logic enable;
    logic track;
    logic [7:0] missing;
    logic [7:0] extra;
    logic [9:0] tile;
    logic [7:0] v0;
    logic [7:0] h0;
    logic [6:0] v_limit;
    logic [6:0] h_limit;
    logic [127:0] tone;
    logic [31:3] next_base;
    logic [7:0] next_page;
    logic next_arm;
  } config_t;

  // core state copied to the registers by the status snapshot
  typedef struct packed {
    logic [7:0] v;
    logic [7:0] h;
    logic [15:0] line;
    logic [15:0] underruns;
    logic [15:0] line_errors;
    logic [15:0] rec_sent;
    logic [15:0] rec_dropped;
    logic [15:0] pages;
    logic [15:0] axi_errors;
    logic [31:3] cur_base;
    logic [1:0] taken_count;
    logic [1:0] discard_count;
    logic configured;
    logic page_active;
    logic next_valid;
  } status_t;

endpackage
