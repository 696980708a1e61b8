package mapper_pkg;

  // sizes
  localparam int LEVEL_BITS = 16;
  localparam int TAG_BITS = 20;
  localparam int SCORE_BITS = 16;
  localparam int POS_BITS = 27;
  localparam int QIDX_BITS = 16;
  localparam int ORDER_BITS = 4;
  localparam int MERGE_ENTRIES = 32;
  localparam int ENTRY_BITS = 5;
  localparam int QUEUE_DEPTH = 32;
  localparam int SORTER_DEPTH = 16;
  localparam int DIAG_GROUP_SHIFT = 8;

  // item kinds in the anchor queue, sorter and chainer
  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_ANCHOR = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // chain parameters copied at a read's first event
  typedef struct packed {
    logic [15:0] weight;
    logic [11:0] coef;
    logic [15:0] max_dist;
    logic [15:0] band;
  } chain_params_t;

  typedef struct packed {
    logic strand;
    logic [POS_BITS-1:0] pos;
    logic [QIDX_BITS-1:0] qidx;
  } anchor_t;

  typedef struct packed {
    logic entry_valid;
    logic [ENTRY_BITS-1:0] entry;
  } end_info_t;

  // one queue, sorter or chainer item; payload holds chain_params_t,
  // anchor_t or end_info_t, right-aligned
  typedef struct packed {
    logic [1:0] kind;
    logic [ORDER_BITS-1:0] order;
    logic [59:0] payload;
  } item_t;

  typedef struct packed {
    logic [TAG_BITS-1:0] tag;
    logic [SCORE_BITS-1:0] score;
    logic strand;
    logic [POS_BITS-1:0] pos;
  } record_t;

endpackage
