// tikopia-iq shared definitions

package tiq_pkg;

  // sizes
  localparam int SQ_ENTRIES = 24;
  localparam int SQ_IDX_W = $clog2(SQ_ENTRIES);
  localparam int CLUSTERS = 4;
  localparam int GROUP = 4;
  localparam int TAG_W = 8;
  localparam int ROB_W = 9;
  localparam int PAYLOAD_W = 46;
  localparam int UOP_W = 90;
  localparam int INBUF_DEPTH = 16;

  // shadow: one bit for each of the three cycles before a cancel
  localparam int SHADOW_CYCLES = 3;

  // cluster wake-up bus: two grant broadcasts, two result tags, two delayed wake-ups
  localparam int WAKEUPS = 6;
  localparam int WAKE_GRANT = 0;
  localparam int WAKE_RESULT = 2;
  localparam int WAKE_DELAYED = 4;

  // load timing, in cycles after the pick
  localparam int LOAD_WAKE = 3;
  localparam int LOAD_CANCEL = 6;
  localparam int MUL_WAKE = 2;

  // ring timing: a copy picked in cycle t is broadcast at its target in t + COPY_WAKE
  localparam int COPY_WAKE = 7;

  // dispatch holds for this many cycles from the flush cycle
  localparam int FLUSH_HOLD = 6;

  // micro-op fields from rename
  localparam int U_PAYLOAD = 0;
  localparam int U_DST = 46;
  localparam int U_DST_V = 54;
  localparam int U_SRC0 = 55;
  localparam int U_SRC0_V = 63;
  localparam int U_SRC1 = 64;
  localparam int U_SRC1_V = 72;
  localparam int U_PORT = 73;
  localparam int U_LOAD = 75;
  localparam int U_LAT = 76;

  // micro-op bits kept by dispatch; 89:78 are reserved
  localparam int UOP_KEPT = U_LAT + 2;

  // latency classes
  localparam logic [1:0] LAT_ONE = 2'd0;
  localparam logic [1:0] LAT_THREE = 2'd1;

  // insertion slot from dispatch to a sub-queue
  typedef struct packed {
    logic                 valid;
    logic [PAYLOAD_W-1:0] payload;
    logic [TAG_W-1:0]     dst;
    logic                 dst_v;
    logic [TAG_W-1:0]     src0;
    logic                 src0_v;
    logic                 src0_pend;
    logic [TAG_W-1:0]     src1;
    logic                 src1_v;
    logic                 src1_pend;
    logic                 load;
    logic [1:0]           lat;
    logic                 copy;
    logic [1:0]           copy_tgt;
  } slot_t;

  // issue port
  typedef struct packed {
    logic                 valid;
    logic [PAYLOAD_W-1:0] payload;
    logic [TAG_W-1:0]     dst;
    logic [TAG_W-1:0]     src0;
    logic [TAG_W-1:0]     src1;
    logic                 copy;
    logic [1:0]           copy_tgt;
  } issue_t;

  // reorder-buffer age: tag is younger than the flush point when the distance is 1 to 256
  function automatic logic younger(input logic [ROB_W-1:0] tag, input logic [ROB_W-1:0] flush_point);
    logic [ROB_W-1:0] distance;
    distance = tag - flush_point;
    return (distance != '0) && (distance <= ROB_W'(256));
  endfunction

endpackage
