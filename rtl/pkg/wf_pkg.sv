// ============================================================================
// wf_pkg.sv : shared types, sizes and record formats
// ============================================================================

// Not every unit uses every constant of the package.
/* verilator lint_off UNUSEDPARAM */
package wf_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SENSORS      = 8;
  localparam int LANES        = 16;
  localparam int BOARD_TIME_W = 48;   // board time, ts ticks of 25 ns
  localparam int TIME_W       = 52;   // hit time, fine units of 1.5625 ns
  localparam int BANK_DEPTH   = 1024; // hits per slice bank
  localparam int CARRY_DEPTH  = 1024; // carried border hits per engine
  localparam int FIFO_DEPTH   = 512;  // hit FIFO entries per receiver
  localparam int EDGE_HITS    = 16;   // edge hits sent per edge before the span rule
  localparam int SIZE_W       = 12;   // exact cluster size inside an engine
  localparam int CHARGE_W     = 22;   // sum of 10-bit charges
  localparam int SUM_X_W      = 32;   // sum of charge times global X
  localparam int SUM_Y_W      = 31;   // sum of charge times global Y

  typedef logic [BOARD_TIME_W-1:0] board_time_t;
  typedef logic [TIME_W-1:0]       hit_time_t;

  // ==========================================================================
  // Register bus inside one clock domain
  // ==========================================================================

  // One-cycle strobe; rdata is registered and valid the cycle after stb.
  // Every unit returns zero on an address it does not own.
  typedef struct packed {
    logic        stb;
    logic        we;
    logic [11:0] addr;
    logic [31:0] wdata;
  } reg_req_t;

  // Register map, address bits 15:12
  localparam logic [3:0] DOMAIN_HOST       = 4'h0;
  localparam logic [3:0] DOMAIN_OSC        = 4'h1;
  localparam logic [3:0] DOMAIN_TS         = 4'h2;
  localparam logic [3:0] DOMAIN_WORD_LEFT  = 4'h3;
  localparam logic [3:0] DOMAIN_WORD_RIGHT = 4'h4;
  localparam logic [3:0] DOMAIN_CLUSTER    = 4'h5;
  localparam logic [3:0] DOMAIN_SDRAM      = 4'h6;

  // ==========================================================================
  // Sensor link word
  // ==========================================================================

  localparam logic [1:0] WORD_HIT = 2'd0;

  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  column;
    logic [7:0]  row;
    logic [15:0] coarse;
    logic [3:0]  fine;
    logic [9:0]  tot;
  } link_word_t;

  // ==========================================================================
  // Hit after the receiver, cluster-domain side of the hit FIFO
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  column;
    logic [7:0]  row;
    logic [9:0]  tot;
    hit_time_t   time_fine;  // extended board time and fine time
    board_time_t arrival;    // board time when the hit was decoded
  } hit_t;

  // ==========================================================================
  // Engine and merger streams
  // ==========================================================================

  // Sorted hit from the slicer and sorter to the sweep
  typedef struct packed {
    logic [7:0]  column;
    logic [7:0]  row;
    logic [9:0]  tot;
    hit_time_t   time_fine;
    logic        late;
  } sorted_hit_t;

  // End-of-slice marker that follows the last sorted hit of a slice
  typedef struct packed {
    hit_time_t   watermark;  // M = A*16 - L_max - D_rx, fine units
    board_time_t close_time; // A, ts ticks
    logic [10:0] new_hits;   // hits in this slice
  } slice_end_t;

  localparam int EDGE_COLUMN_0   = 0;
  localparam int EDGE_COLUMN_255 = 1;
  localparam int EDGE_ROW_255    = 2;

  localparam int FLAG_REF_LOST  = 4;
  localparam int FLAG_LATE      = 3;
  localparam int FLAG_TRUNCATED = 2;
  localparam int FLAG_MERGED    = 1;
  localparam int FLAG_UNMERGED  = 0;

  // Closed cluster with its moments, global coordinates
  typedef struct packed {
    logic [2:0]          sensor;      // sensor of the earliest cluster time
    logic [4:0]          flags;       // FLAG_* bit positions
    logic [SIZE_W-1:0]   size;
    logic [CHARGE_W-1:0] charge;
    logic [SUM_X_W-1:0]  sum_x;
    logic [SUM_Y_W-1:0]  sum_y;
    hit_time_t           time_fine;   // earliest walk-corrected hit time
    hit_time_t           first_raw;   // earliest raw hit time
    hit_time_t           last_raw;    // latest raw hit time
    logic [2:0]          edges;       // inner edges touched, EDGE_* bits
  } cluster_t;

  // Edge hit or edge span that follows an edge cluster to the merger
  typedef struct packed {
    logic        span;       // 1: an edge with more than EDGE_HITS hits
    logic [1:0]  edge_index;
    logic [7:0]  position;   // local row on a column edge, local column on the row edge
    logic [7:0]  position_max;
    hit_time_t   time_fine;
    hit_time_t   time_max;
  } edge_item_t;

  localparam int CLUSTER_W = $bits(cluster_t);
  localparam int EDGE_W    = $bits(edge_item_t);
  localparam int BEAT_W    = (CLUSTER_W > EDGE_W) ? CLUSTER_W : EDGE_W;

  // One beat of the engine-to-merger stream: a head, then its edge items
  typedef struct packed {
    logic              head;  // 1: payload is a cluster_t
    logic              last;  // last beat of this cluster
    logic [BEAT_W-1:0] payload;
  } edge_beat_t;

  // ==========================================================================
  // Records
  // ==========================================================================

  localparam logic [1:0] RECORD_CLUSTER = 2'd0;
  localparam logic [1:0] RECORD_MARKER  = 2'd1;
  localparam logic [1:0] RECORD_STATUS  = 2'd2;
  localparam logic [1:0] RECORD_EPOCH   = 2'd3;

  typedef logic [95:0] record_t;  // word 0 in bits 95:64, word 2 in 31:0

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  sensor;
    logic [4:0]  flags;
    logic [13:0] x_centroid;  // 10.4 fixed point
    logic [7:0]  size;
    logic [13:0] y_centroid;  // 9.5 fixed point
    logic [17:0] charge;
    logic [31:0] time_low;
  } cluster_record_t;

  localparam logic [13:0] CENTROID_NONE = 14'h3FFF;

  // ==========================================================================
  // Global coordinates
  // ==========================================================================

  function automatic logic [9:0] global_x(input logic [2:0] sensor, input logic [7:0] column);
    if (!sensor[2]) global_x = {sensor[1:0], column};
    else            global_x = {sensor[1:0], ~column};
  endfunction

  function automatic logic [8:0] global_y(input logic lower_row, input logic [7:0] row);
    if (!lower_row) global_y = {1'b0, row};
    else            global_y = {1'b1, ~row};
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
