// Bowsaw-RTU shared definitions

package rtu_pkg;

  // box-test units per lane
  localparam int BOX_UNITS = 1;

  // sizes
  localparam int LANES = 4;
  localparam int RAYS = 512;
  localparam int RAY_ID_W = 9;
  localparam int TREELETS = 128;
  localparam int TREELET_W = 7;
  localparam int NODES = 64;
  localparam int NODE_W = 6;
  localparam int SLOTS = 64;
  localparam int SLOT_COUNT_W = 7;
  localparam int SEQ_W = 16;
  localparam int LOCAL_STACK_DEPTH = 10;
  localparam int AXI_ADDR_W = 40;
  localparam int AXI_ID_W = 4;

  // scan chains per level
  localparam int LANE_CHAINS = 12;
  localparam int QUEUE_CHAINS = 6;
  localparam int TOP_CHAINS = 12;
  localparam int TOP_CSR_CHAINS = 1;
  localparam int CHIP_CHAINS = TOP_CHAINS + TOP_CSR_CHAINS + QUEUE_CHAINS + LANES * LANE_CHAINS;

  // macros per level, in BIST fail-bit order
  localparam int LANE_MACROS = 7;
  localparam int QUEUE_MACROS = 3;
  localparam int TOP_MACROS = 4;
  localparam int ALL_MACROS = TOP_MACROS + QUEUE_MACROS + LANES * LANE_MACROS;

  // reduced-precision formats
  localparam int ORIGIN_FIX_W = 20;
  localparam int INV_RP_W = 18;
  localparam int T_RP_W = 21;

  // launch record, 256 bits
  localparam int LAUNCH_W = 256;
  localparam int LAUNCH_ORIGIN_LSB = 0;
  localparam int LAUNCH_DIR_LSB = 96;
  localparam int LAUNCH_TMIN_LSB = 192;
  localparam int LAUNCH_TMAX_LSB = 224;

  // finish record, 96 bits
  localparam int FINISH_W = 96;
  localparam int FINISH_RAY_LSB = 0;
  localparam int FINISH_HIT_BIT = 14;
  localparam int FINISH_ERROR_BIT = 15;
  localparam int FINISH_SEQ_LSB = 16;
  localparam int FINISH_T_LSB = 32;
  localparam int FINISH_PRIM_LSB = 64;

  // leaf record to the triangle unit, 320 bits
  localparam int LEAF_W = 320;
  localparam int LEAF_ORIGIN_LSB = 0;
  localparam int LEAF_INV_LSB = 96;
  localparam int LEAF_TMIN_LSB = 192;
  localparam int LEAF_TMAX_LSB = 224;
  localparam int LEAF_REF_LSB = 256;
  localparam int LEAF_RAY_LSB = 288;

  // hit response from the triangle unit, 80 bits
  localparam int HIT_W = 80;
  localparam int HIT_RAY_LSB = 0;
  localparam int HIT_FLAG_BIT = 9;
  localparam int HIT_T_LSB = 16;
  localparam int HIT_PRIM_LSB = 48;

  // ray store origin word, 256 bits
  localparam int ORIGIN_WORD_W = 256;
  localparam int OWORD_ORIGIN_LSB = 0;
  localparam int OWORD_INV_LSB = 96;
  localparam int OWORD_TMIN_LSB = 192;
  localparam int OWORD_SEQ_LSB = 224;

  // ray state word, 128 bits
  localparam int STATE_W = 128;
  localparam int STATE_TMAX_LSB = 0;
  localparam int STATE_PRIM_LSB = 32;
  localparam int STATE_HIT_BIT = 64;
  localparam int STATE_SS0_LSB = 65;
  localparam int STATE_SS1_LSB = 79;
  localparam int SS_ENTRY_W = 14;
  localparam int STATE_KEY_LSB = 93;
  localparam int STATE_END_LSB = 100;
  localparam int STATE_RESTART_BIT = 107;
  localparam int STATE_DESCENT_BIT = 108;
  localparam int STATE_CAND_VALID_BIT = 109;
  localparam int STATE_CAND_TARGET_LSB = 110;
  localparam int STATE_CAND_END_LSB = 117;

  // short-stack entry: {valid, treelet, node}
  typedef struct packed {
    logic valid;
    logic [TREELET_W-1:0] treelet;
    logic [NODE_W-1:0] node;
  } ss_entry_t;

  // dispatch record, top to lane
  typedef struct packed {
    logic [STATE_W-1:0] state;
    logic [3*INV_RP_W-1:0] inv;
    logic [3*ORIGIN_FIX_W-1:0] origin;
    logic [NODE_W-1:0] node;
    logic [RAY_ID_W-1:0] ray;
  } ray_record_t;

  // exit record, lane to top
  typedef struct packed {
    logic [STATE_W-1:0] state;
    logic [NODE_W-1:0] node;
    logic [TREELET_W-1:0] treelet;
    logic [RAY_ID_W-1:0] ray;
  } exit_record_t;

  // leaf request, lane to top
  typedef struct packed {
    logic [31:0] t_max;
    logic [TREELET_W-1:0] treelet;
    logic [NODE_W-1:0] node;
    logic [1:0] child;
    logic [RAY_ID_W-1:0] ray;
  } leaf_request_t;

  // done report, lane to top
  typedef struct packed {
    logic [TREELET_W-1:0] treelet;
    logic error;
    logic [RAY_ID_W-1:0] ray;
  } done_record_t;

  // queue entry and dispatch stream
  typedef struct packed {
    logic [NODE_W-1:0] node;
    logic [TREELET_W-1:0] treelet;
    logic [RAY_ID_W-1:0] ray;
  } append_t;

  typedef struct packed {
    logic [1:0] lane;
    logic [NODE_W-1:0] node;
    logic [RAY_ID_W-1:0] ray;
  } dispatch_t;

  // node format, 256 bits
  localparam int NODE_BITS = 256;
  localparam int NODE_P_LSB = 0;
  localparam int NODE_SHIFT_LSB = 48;
  localparam int NODE_BOUNDS_LSB = 60;
  localparam int NODE_BOUND_W = 5;
  localparam int NODE_KIND_LSB = 180;
  localparam int NODE_REF_LSB = 188;
  localparam int NODE_REF_W = 14;

  typedef enum logic [1:0] {
    CHILD_EMPTY = 2'd0,
    CHILD_INNER = 2'd1,
    CHILD_LINK = 2'd2,
    CHILD_LEAF = 2'd3
  } child_kind_e;

endpackage
