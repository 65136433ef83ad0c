// Shared sizes and types of holt-seg
package hs_pkg;

  localparam int NUM_PORTS     = 8;
  localparam int NUM_DESTS     = 32;
  localparam int NUM_CLASSES   = 4;
  localparam int NUM_CONTEXTS  = NUM_DESTS * NUM_CLASSES;
  localparam int NUM_CELLS     = 2048;

  localparam int MIN_FRAME     = 64;
  localparam int MAX_UNTAGGED  = 1518;
  localparam int MAX_TAGGED    = 1522;

  localparam int TS_BITS       = 16;
  localparam int TICK_CYCLES   = 8;

  typedef enum logic [2:0] {
    RX_GOOD     = 3'd0,
    RX_FCS_ERR  = 3'd1,
    RX_RUNT     = 3'd2,
    RX_OVERSIZE = 3'd3,
    RX_CODE_ERR = 3'd4
  } rx_status_e;

  typedef struct packed {
    rx_status_e           status;
    logic [10:0]          length;
    logic                 is_tagged;
    logic [11:0]          vid;
    logic [2:0]           pcp;
    logic [7:0]           lost;
    logic [TS_BITS-1:0]   ts;
  } rx_desc_t;

endpackage
