// tikopia-iq testbench definitions

`timescale 1ns / 1ps

package tiq_tb_pkg;

  // sizes
  localparam int CLUSTERS = 4;
  localparam int PORTS = 2;
  localparam int ISSUE_PORTS = CLUSTERS * PORTS;
  localparam int REGISTERS = 256;
  localparam int ROB_TAGS = 512;
  localparam int WINDOW = 256;
  localparam int INBUF_SLOTS = 16;
  localparam int STEER_SLOTS = 4;
  localparam int SQ_ENTRIES = tiq_pkg::SQ_ENTRIES;

  // latencies in core cycles, from the specification's timing figures
  localparam int SEND_TO_ISSUE = 8;
  localparam int ONE_CYCLE_USE = 1;
  localparam int THREE_CYCLE_USE = 3;
  localparam int LOAD_USE = 4;
  localparam int LOAD_CANCEL = 6;
  localparam int COPY_USE = 8;
  localparam int FLUSH_ISSUE_SLACK = 2;
  localparam int FLUSH_RES_SLACK = 5;
  localparam int FLUSH_TO_ISSUE = 13;
  localparam int RESET_TO_CREDIT = 3;

  // register addresses
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_CNT_DISPATCH = 8'h10;
  localparam logic [7:0] ADDR_CNT_COPY = 8'h14;
  localparam logic [7:0] ADDR_CNT_ISSUE = 8'h18;
  localparam logic [7:0] ADDR_CNT_CANCEL = 8'h1C;
  localparam logic [7:0] ADDR_CNT_FLUSH = 8'h20;
  localparam logic [7:0] ADDR_CNT_STALL = 8'h24;
  localparam logic [7:0] ADDR_CNT_CYCLE = 8'h28;

  // micro-op from rename, bit 89 down to bit 0
  typedef struct packed {
    logic [11:0] reserved;
    logic [1:0]  lat;
    logic        load;
    logic [1:0]  port;
    logic        src1_v;
    logic [7:0]  src1;
    logic        src0_v;
    logic [7:0]  src0;
    logic        dst_v;
    logic [7:0]  dst;
    logic [45:0] payload;
  } uop_t;

  // latency classes as the bench uses them
  localparam logic [1:0] LAT_ONE = 2'd0;
  localparam logic [1:0] LAT_THREE = 2'd1;
  localparam logic [1:0] LAT_VARIABLE = 2'd2;

  // port classes
  localparam logic [1:0] PORT_ANY = 2'd0;
  localparam logic [1:0] PORT_ZERO = 2'd1;
  localparam logic [1:0] PORT_ONE = 2'd2;

  // The functions below carry a pragma that keeps them out of line. Inlined at each of their
  // many calls, they made the bench's largest C++ function several times slower to compile.

  // reorder-buffer age against a flush point
  function automatic bit younger(int tag, int flush_point);
    /* verilator no_inline_task */
    int distance;
    distance = (tag - flush_point) & (ROB_TAGS - 1);
    return distance >= 1 && distance <= WINDOW;
  endfunction

  // issue port of a micro-op, -1 for either
  function automatic int effective_port(uop_t op);
    /* verilator no_inline_task */
    if (op.load) return 0;
    if (op.lat == LAT_THREE) return 1;
    if (op.port == PORT_ZERO) return 0;
    if (op.port == PORT_ONE) return 1;
    return -1;
  endfunction

  // build a micro-op; payload and tag are filled in by the rename driver
  function automatic uop_t make_op(int dst, bit dst_v, int src0, bit src0_v, int src1, bit src1_v,
                                   logic [1:0] port, bit load, logic [1:0] lat);
    /* verilator no_inline_task */
    uop_t op;
    op = '0;
    op.dst = 8'(dst);
    op.dst_v = dst_v;
    op.src0 = src0_v ? 8'(src0) : 8'd0;
    op.src0_v = src0_v;
    op.src1 = src1_v ? 8'(src1) : 8'd0;
    op.src1_v = src1_v;
    op.port = port;
    op.load = load;
    op.lat = lat;
    return op;
  endfunction

  // shorthands for the usual kinds
  function automatic uop_t alu(int dst, int src0 = -1, int src1 = -1, logic [1:0] port = PORT_ANY);
    /* verilator no_inline_task */
    return make_op(dst, dst >= 0, src0, src0 >= 0, src1, src1 >= 0, port, 1'b0, LAT_ONE);
  endfunction

  function automatic uop_t mul(int dst, int src0 = -1, int src1 = -1);
    /* verilator no_inline_task */
    return make_op(dst, dst >= 0, src0, src0 >= 0, src1, src1 >= 0, PORT_ANY, 1'b0, LAT_THREE);
  endfunction

  function automatic uop_t slow(int dst, int src0 = -1, int src1 = -1, logic [1:0] port = PORT_ANY);
    /* verilator no_inline_task */
    return make_op(dst, dst >= 0, src0, src0 >= 0, src1, src1 >= 0, port, 1'b0, LAT_VARIABLE);
  endfunction

  function automatic uop_t load(int dst, int base = -1);
    /* verilator no_inline_task */
    return make_op(dst, 1'b1, base, base >= 0, 0, 1'b0, PORT_ANY, 1'b1, LAT_ONE);
  endfunction

  // true when the effective port rule lets a micro-op into this sub-queue
  function automatic bit queue_allowed(uop_t op, int sub_queue);
    /* verilator no_inline_task */
    int wanted;
    wanted = effective_port(op);
    return wanted < 0 || wanted == sub_queue;
  endfunction

  // one option of the steering rule: a cluster, a sub-queue and the copies it needs
  typedef struct packed {
    logic            valid;
    logic [1:0]      cluster;
    logic            sub_queue;
    logic [7:0]      slots;
    logic [15:0]     rank;
    logic [1:0]      copies;
    logic [1:0][7:0] copy_register;
    logic [1:0][1:0] copy_home;
    logic [1:0]      copy_queue;
  } steer_option_t;

  // where the steering rule sends one micro-op of a group, and in which S cycle
  class steer_result;
    int cycle = -1;
    int cluster = -1;
    int sub_queue = -1;
    bit second;
    bit pend[2];
    bit ready[2];
    int copy_register[$];
    int copy_home[$];
    int copy_queue[$];
    bit copy_ready[$];
  endclass

  // micro-op seen by the model
  class uop_record;
    uop_t op;
    int id;
    int rob;
    int sent;
    int version[2];
    int previous_version;
    bit flushed;
    int flush_cycle = -1;
    int hold_floor;
    bit drop_expected;
    bit done;
    int done_cycle = -1;
    int cluster = -1;
    int port = -1;
    int appearance_ids[$];
    int copy_keys[$];
  endclass

  // one appearance on an issue port
  class issue_record;
    int id;
    int cycle;
    int pick;
    int cluster;
    int port;
    bit copy;
    bit load;
    logic [1:0] lat;
    int dst;
    bit dst_v;
    int uop_id;
    longint entry_key;
    int version;
    int target;
    int shadow[$];
    int shadow_close;
    bit resolved;
    bit is_void;
    bit cancelled;
    int res_cycle = -1;
  endclass

  // a copy entry inside a cluster, across its reissues
  class copy_record;
    int causer;
    int register_number;
    int target;
    int version;
    int cluster;
    int appearance_ids[$];
  endclass

  // a value of a register: its producer and the copies made of it
  class version_record;
    int home = -1;
    int copy_ids[$];
    int last_copy_pick = -100;
  endclass

endpackage
