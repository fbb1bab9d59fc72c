// Sizes, field layouts and register offsets shared by the slice and the top.
package mmu_pkg;

  // SIZING
  localparam int GROUPS_PER_PORT = 5;           // 4 to 8
  localparam int SLICES = 8;
  localparam int PORTS = 4;                     // ports per slice
  localparam int PRIORITIES = 8;
  localparam int GROUPS = PORTS * GROUPS_PER_PORT;
  localparam int QUEUES = PORTS * PRIORITIES;   // egress queues per slice
  localparam int LANES = 2;                     // enqueue lanes and credit lanes per slice
  localparam int POOLS = 4;                     // service pools
  localparam int POOL_IDS = POOLS + 1;          // service pools and the headroom pool
  localparam int HEADROOM_POOL = POOLS;
  localparam int EVENT_LANES = 2 * LANES;       // slice pipeline lanes: enqueue 0 and 1, credit 2 and 3

  // WIDTHS
  localparam int PORT_W = 2;
  localparam int PRIORITY_W = 3;
  localparam int GROUP_W = 5;
  localparam int CELLS_W = 6;
  localparam int COUNT_W = 20;                  // group counters and broadcast free space
  localparam int POOL_USE_W = 22;
  localparam int DELTA_W = 8;                   // signed pool delta per pool per cycle
  localparam int LIMIT_W = 13;
  localparam int ALPHA_W = 4;
  localparam int THRESHOLD_W = COUNT_W + 3;     // alpha at most 8
  localparam int REFRESH_W = 16;
  localparam int TIMER_W = 22;
  localparam int MAP_W = PRIORITIES * 3;

  // MEMORIES
  localparam int WORDS = 32;
  localparam int WORD_W = 46;
  localparam int ADDRESS_W = 5;
  localparam int MACROS = 5;                    // four config copies and the watchdog store

  // SCAN
  localparam int SLICE_CHAINS = 12;
  localparam int TOP_CLK_CHAINS = 2;
  localparam int TOP_AXI_CHAINS = 1;
  localparam int CHAINS = SLICES * SLICE_CHAINS + TOP_CLK_CHAINS + TOP_AXI_CHAINS;

  // CONFIG WORD
  localparam int MIN_LSB = 0;
  localparam int HEADROOM_LSB = 13;
  localparam int ALPHA_LSB = 26;
  localparam int POOL_LSB = 30;
  localparam int XON_LSB = 32;
  localparam int LOSSLESS_BIT = 45;

  typedef struct packed {
    logic lossless;
    logic [LIMIT_W-1:0] xon_offset;
    logic [1:0] pool;
    logic [ALPHA_W-1:0] alpha;
    logic [LIMIT_W-1:0] headroom_limit;
    logic [LIMIT_W-1:0] min_guarantee;
  } group_config_t;

  // SLICE REGISTER OFFSETS (12-bit byte offsets within a slice window)
  localparam logic [11:0] CFG_LO_BASE = 12'h000;        // + 8 * group
  localparam logic [11:0] CFG_HI_BASE = 12'h004;        // + 8 * group
  localparam logic [11:0] SHARED_USE_BASE = 12'h100;    // + 8 * group
  localparam logic [11:0] HEADROOM_USE_BASE = 12'h104;  // + 8 * group
  localparam logic [11:0] PRIORITY_MAP_BASE = 12'h200;  // + 4 * port
  localparam logic [11:0] GROUP_STATE_BASE = 12'h300;   // + 4 * group
  localparam logic [11:0] PAUSE_REFRESH = 12'h400;
  localparam logic [11:0] WATCHDOG_TIMEOUT = 12'h404;
  localparam logic [11:0] WATCHDOG_RESTORE = 12'h408;
  localparam logic [11:0] SLICE_STATUS = 12'h40C;
  localparam logic [11:0] PAUSE_STATE = 12'h410;
  localparam logic [11:0] STORM_STATE = 12'h414;
  localparam logic [11:0] BIST_START = 12'h420;

  // ACCESS RESPONSES
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  // RESET VALUES
  localparam logic [REFRESH_W-1:0] REFRESH_DEFAULT = 16'h4000;
  localparam logic [TIMER_W-1:0] TIMEOUT_DEFAULT = 22'd3313892;
  localparam logic [TIMER_W-1:0] RESTORE_DEFAULT = 22'd3313892;

endpackage
