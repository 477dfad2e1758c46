// Dispatch partition

module tiq_dispatch
  import tiq_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    rst_n,

  // Scan is stitched after synthesis, so the RTL leaves these inputs open.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                    scan_en,
  input  logic [7:0]              scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]              scan_out,

  input  logic [GROUP-1:0]        rn_valid,
  input  logic [GROUP*UOP_W-1:0]  rn_uop,
  output logic [2:0]              rn_credit,

  input  logic                    fl_valid,
  input  logic [ROB_W-1:0]        fl_rob,

  input  logic [CLUSTERS-1:0]     cs_enable,
  input  logic                    cs_mode,

  output logic                    dq_c0_s0_valid,
  output logic [PAYLOAD_W-1:0]    dq_c0_s0_payload,
  output logic [TAG_W-1:0]        dq_c0_s0_dst,
  output logic                    dq_c0_s0_dst_v,
  output logic [TAG_W-1:0]        dq_c0_s0_src0,
  output logic                    dq_c0_s0_src0_v,
  output logic                    dq_c0_s0_src0_pend,
  output logic [TAG_W-1:0]        dq_c0_s0_src1,
  output logic                    dq_c0_s0_src1_v,
  output logic                    dq_c0_s0_src1_pend,
  output logic                    dq_c0_s0_load,
  output logic [1:0]              dq_c0_s0_lat,
  output logic                    dq_c0_s0_copy,
  output logic [1:0]              dq_c0_s0_copy_tgt,

  output logic                    dq_c0_s1_valid,
  output logic [PAYLOAD_W-1:0]    dq_c0_s1_payload,
  output logic [TAG_W-1:0]        dq_c0_s1_dst,
  output logic                    dq_c0_s1_dst_v,
  output logic [TAG_W-1:0]        dq_c0_s1_src0,
  output logic                    dq_c0_s1_src0_v,
  output logic                    dq_c0_s1_src0_pend,
  output logic [TAG_W-1:0]        dq_c0_s1_src1,
  output logic                    dq_c0_s1_src1_v,
  output logic                    dq_c0_s1_src1_pend,
  output logic                    dq_c0_s1_load,
  output logic [1:0]              dq_c0_s1_lat,
  output logic                    dq_c0_s1_copy,
  output logic [1:0]              dq_c0_s1_copy_tgt,

  output logic                    dq_c1_s0_valid,
  output logic [PAYLOAD_W-1:0]    dq_c1_s0_payload,
  output logic [TAG_W-1:0]        dq_c1_s0_dst,
  output logic                    dq_c1_s0_dst_v,
  output logic [TAG_W-1:0]        dq_c1_s0_src0,
  output logic                    dq_c1_s0_src0_v,
  output logic                    dq_c1_s0_src0_pend,
  output logic [TAG_W-1:0]        dq_c1_s0_src1,
  output logic                    dq_c1_s0_src1_v,
  output logic                    dq_c1_s0_src1_pend,
  output logic                    dq_c1_s0_load,
  output logic [1:0]              dq_c1_s0_lat,
  output logic                    dq_c1_s0_copy,
  output logic [1:0]              dq_c1_s0_copy_tgt,

  output logic                    dq_c1_s1_valid,
  output logic [PAYLOAD_W-1:0]    dq_c1_s1_payload,
  output logic [TAG_W-1:0]        dq_c1_s1_dst,
  output logic                    dq_c1_s1_dst_v,
  output logic [TAG_W-1:0]        dq_c1_s1_src0,
  output logic                    dq_c1_s1_src0_v,
  output logic                    dq_c1_s1_src0_pend,
  output logic [TAG_W-1:0]        dq_c1_s1_src1,
  output logic                    dq_c1_s1_src1_v,
  output logic                    dq_c1_s1_src1_pend,
  output logic                    dq_c1_s1_load,
  output logic [1:0]              dq_c1_s1_lat,
  output logic                    dq_c1_s1_copy,
  output logic [1:0]              dq_c1_s1_copy_tgt,

  output logic                    dq_c2_s0_valid,
  output logic [PAYLOAD_W-1:0]    dq_c2_s0_payload,
  output logic [TAG_W-1:0]        dq_c2_s0_dst,
  output logic                    dq_c2_s0_dst_v,
  output logic [TAG_W-1:0]        dq_c2_s0_src0,
  output logic                    dq_c2_s0_src0_v,
  output logic                    dq_c2_s0_src0_pend,
  output logic [TAG_W-1:0]        dq_c2_s0_src1,
  output logic                    dq_c2_s0_src1_v,
  output logic                    dq_c2_s0_src1_pend,
  output logic                    dq_c2_s0_load,
  output logic [1:0]              dq_c2_s0_lat,
  output logic                    dq_c2_s0_copy,
  output logic [1:0]              dq_c2_s0_copy_tgt,

  output logic                    dq_c2_s1_valid,
  output logic [PAYLOAD_W-1:0]    dq_c2_s1_payload,
  output logic [TAG_W-1:0]        dq_c2_s1_dst,
  output logic                    dq_c2_s1_dst_v,
  output logic [TAG_W-1:0]        dq_c2_s1_src0,
  output logic                    dq_c2_s1_src0_v,
  output logic                    dq_c2_s1_src0_pend,
  output logic [TAG_W-1:0]        dq_c2_s1_src1,
  output logic                    dq_c2_s1_src1_v,
  output logic                    dq_c2_s1_src1_pend,
  output logic                    dq_c2_s1_load,
  output logic [1:0]              dq_c2_s1_lat,
  output logic                    dq_c2_s1_copy,
  output logic [1:0]              dq_c2_s1_copy_tgt,

  output logic                    dq_c3_s0_valid,
  output logic [PAYLOAD_W-1:0]    dq_c3_s0_payload,
  output logic [TAG_W-1:0]        dq_c3_s0_dst,
  output logic                    dq_c3_s0_dst_v,
  output logic [TAG_W-1:0]        dq_c3_s0_src0,
  output logic                    dq_c3_s0_src0_v,
  output logic                    dq_c3_s0_src0_pend,
  output logic [TAG_W-1:0]        dq_c3_s0_src1,
  output logic                    dq_c3_s0_src1_v,
  output logic                    dq_c3_s0_src1_pend,
  output logic                    dq_c3_s0_load,
  output logic [1:0]              dq_c3_s0_lat,
  output logic                    dq_c3_s0_copy,
  output logic [1:0]              dq_c3_s0_copy_tgt,

  output logic                    dq_c3_s1_valid,
  output logic [PAYLOAD_W-1:0]    dq_c3_s1_payload,
  output logic [TAG_W-1:0]        dq_c3_s1_dst,
  output logic                    dq_c3_s1_dst_v,
  output logic [TAG_W-1:0]        dq_c3_s1_src0,
  output logic                    dq_c3_s1_src0_v,
  output logic                    dq_c3_s1_src0_pend,
  output logic [TAG_W-1:0]        dq_c3_s1_src1,
  output logic                    dq_c3_s1_src1_v,
  output logic                    dq_c3_s1_src1_pend,
  output logic                    dq_c3_s1_load,
  output logic [1:0]              dq_c3_s1_lat,
  output logic                    dq_c3_s1_copy,
  output logic [1:0]              dq_c3_s1_copy_tgt,

  output logic [GROUP-1:0]        da_valid,
  output logic [GROUP*TAG_W-1:0]  da_tag,

  input  logic [SQ_IDX_W:0]       qc_c0_free0,
  input  logic [SQ_IDX_W:0]       qc_c0_free1,
  input  logic                    qc_c0_fc_valid,
  input  logic [TAG_W-1:0]        qc_c0_fc_tag,
  input  logic [1:0]              qc_c0_fc_tgt,
  input  logic                    qc_c0_fc_busy,

  input  logic [SQ_IDX_W:0]       qc_c1_free0,
  input  logic [SQ_IDX_W:0]       qc_c1_free1,
  input  logic                    qc_c1_fc_valid,
  input  logic [TAG_W-1:0]        qc_c1_fc_tag,
  input  logic [1:0]              qc_c1_fc_tgt,
  input  logic                    qc_c1_fc_busy,

  input  logic [SQ_IDX_W:0]       qc_c2_free0,
  input  logic [SQ_IDX_W:0]       qc_c2_free1,
  input  logic                    qc_c2_fc_valid,
  input  logic [TAG_W-1:0]        qc_c2_fc_tag,
  input  logic [1:0]              qc_c2_fc_tgt,
  input  logic                    qc_c2_fc_busy,

  input  logic [SQ_IDX_W:0]       qc_c3_free0,
  input  logic [SQ_IDX_W:0]       qc_c3_free1,
  input  logic                    qc_c3_fc_valid,
  input  logic [TAG_W-1:0]        qc_c3_fc_tag,
  input  logic [1:0]              qc_c3_fc_tgt,
  input  logic                    qc_c3_fc_busy,

  output logic [2:0]              pe_dispatch,
  output logic [2:0]              pe_copy,
  output logic                    pe_stall,
  output logic                    pe_overflow
);

  logic [GROUP-1:0]       head_valid;
  logic [UOP_KEPT-1:0]    head_uop [GROUP];
  logic [UOP_KEPT-1:0]    group_uop [GROUP];
  logic                   advance;

  logic [TAG_W-1:0]       head_src [2*GROUP];
  logic [CLUSTERS-1:0]    lookup_pres [2*GROUP];
  logic [1:0]             lookup_home [2*GROUP];

  logic [GROUP-1:0]       write_dst;
  logic [TAG_W-1:0]       write_dst_reg [GROUP];
  logic [2*GROUP-1:0]     write_copy;
  logic [TAG_W-1:0]       write_copy_reg [2*GROUP];
  logic [CLUSTERS-1:0]    cluster [GROUP];

  logic [CLUSTERS-1:0]    report_valid;
  logic [TAG_W-1:0]       report_tag [CLUSTERS];
  logic [1:0]             report_tgt [CLUSTERS];

  logic [CLUSTERS-1:0]    fc_valid;
  logic [CLUSTERS-1:0]    fc_busy;
  logic [TAG_W-1:0]       fc_tag [CLUSTERS];
  logic [1:0]             fc_tgt [CLUSTERS];
  logic [SQ_IDX_W:0]      returned [2*CLUSTERS];

  logic [2*CLUSTERS-1:0]  room_kept;
  logic [2*CLUSTERS-1:0]  room_taken;
  logic [CLUSTERS-1:0]    prefer1;
  logic [5:0]             ranking [GROUP];
  logic [CLUSTERS-1:0]    enable;
  logic [2*CLUSTERS-1:0]  insert;

  logic                   go;
  logic [2*GROUP-1:0]     pending;
  logic [GROUP-1:0]       grant_first;
  logic [GROUP-1:0]       grant_second;
  logic [2*CLUSTERS-1:0]  first [GROUP];
  logic [2*CLUSTERS-1:0]  second [GROUP];
  logic [2*CLUSTERS-1:0]  first_copy_slot [2*GROUP];
  logic [2*CLUSTERS-1:0]  second_copy_slot [2*GROUP];
  logic [CLUSTERS-1:0]    first_cluster [GROUP];
  logic [CLUSTERS-1:0]    second_cluster [GROUP];

  logic [2*CLUSTERS-1:0]  removed;
  logic [2*GROUP-1:0]     remove_copy;
  logic [TAG_W-1:0]       remove_copy_reg [2*GROUP];
  logic [CLUSTERS-1:0]    remove_cluster [GROUP];
  slot_t                  slot [2*CLUSTERS];

  assign scan_out = '0;

  // Gather the cluster returns
  assign fc_valid = {qc_c3_fc_valid, qc_c2_fc_valid, qc_c1_fc_valid, qc_c0_fc_valid};
  assign fc_busy = {qc_c3_fc_busy, qc_c2_fc_busy, qc_c1_fc_busy, qc_c0_fc_busy};
  assign fc_tag = '{qc_c0_fc_tag, qc_c1_fc_tag, qc_c2_fc_tag, qc_c3_fc_tag};
  assign fc_tgt = '{qc_c0_fc_tgt, qc_c1_fc_tgt, qc_c2_fc_tgt, qc_c3_fc_tgt};
  assign returned = '{qc_c0_free0, qc_c0_free1, qc_c1_free0, qc_c1_free1,
                      qc_c2_free0, qc_c2_free1, qc_c3_free0, qc_c3_free1};

  dp_inbuf u_inbuf (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .rn_valid   (rn_valid),
    .rn_uop     (rn_uop),
    .rn_credit  (rn_credit),
    .overflow   (pe_overflow),
    .fl_valid   (fl_valid),
    .fl_rob     (fl_rob),
    .advance    (advance),
    .head_valid (head_valid),
    .head_uop   (head_uop),
    .head_src   (head_src),
    .group_uop  (group_uop)
  );

  dp_ctab u_ctab (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .lookup_reg      (head_src),
    .lookup_pres     (lookup_pres),
    .lookup_home     (lookup_home),
    .write_dst       (write_dst),
    .write_dst_reg   (write_dst_reg),
    .write_copy      (write_copy),
    .write_copy_reg  (write_copy_reg),
    .write_cluster   (cluster),
    .remove_copy     (remove_copy),
    .remove_copy_reg (remove_copy_reg),
    .remove_cluster  (remove_cluster),
    .fc_valid        (fc_valid),
    .fc_tag          (fc_tag),
    .fc_tgt          (fc_tgt),
    .report_valid    (report_valid),
    .report_tag      (report_tag),
    .report_tgt      (report_tgt)
  );

  dp_steer u_steer (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_uop         (head_uop),
    .group_uop        (group_uop),
    .head_src         (head_src),
    .lookup_pres      (lookup_pres),
    .lookup_home      (lookup_home),
    .report_valid     (report_valid),
    .report_tag       (report_tag),
    .report_tgt       (report_tgt),
    .room_kept        (room_kept),
    .room_taken       (room_taken),
    .prefer1          (prefer1),
    .ranking          (ranking),
    .cs_enable        (cs_enable),
    .cs_mode          (cs_mode),
    .fl_valid         (fl_valid),
    .fl_rob           (fl_rob),
    .fc_valid         (fc_valid),
    .fc_busy          (fc_busy),
    .enable           (enable),
    .advance          (advance),
    .go               (go),
    .write_dst        (write_dst),
    .write_dst_reg    (write_dst_reg),
    .write_copy       (write_copy),
    .write_copy_reg   (write_copy_reg),
    .cluster          (cluster),
    .pending          (pending),
    .insert           (insert),
    .grant_first      (grant_first),
    .grant_second     (grant_second),
    .first            (first),
    .second           (second),
    .first_copy_slot  (first_copy_slot),
    .second_copy_slot (second_copy_slot),
    .chosen           (first_cluster),
    .second_cluster   (second_cluster),
    .pe_stall         (pe_stall)
  );

  dp_alloc u_alloc (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .insert     (insert),
    .removed    (removed),
    .returned   (returned),
    .enable     (enable),
    .room_kept  (room_kept),
    .room_taken (room_taken),
    .prefer1    (prefer1),
    .ranking    (ranking)
  );

  dp_out u_out (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .group_uop        (group_uop),
    .pending          (pending),
    .go               (go),
    .grant_first      (grant_first),
    .grant_second     (grant_second),
    .first            (first),
    .second           (second),
    .first_copy_slot  (first_copy_slot),
    .second_copy_slot (second_copy_slot),
    .first_cluster    (first_cluster),
    .second_cluster   (second_cluster),
    .fl_valid         (fl_valid),
    .fl_rob           (fl_rob),
    .removed          (removed),
    .remove_copy      (remove_copy),
    .remove_copy_reg  (remove_copy_reg),
    .remove_cluster   (remove_cluster),
    .slot             (slot),
    .da_valid         (da_valid),
    .da_tag           (da_tag),
    .pe_dispatch      (pe_dispatch),
    .pe_copy          (pe_copy)
  );

  // Drive the slot pins, slot 2K + S for slot S of cluster K
  assign dq_c0_s0_valid = slot[0].valid;
  assign dq_c0_s0_payload = slot[0].payload;
  assign dq_c0_s0_dst = slot[0].dst;
  assign dq_c0_s0_dst_v = slot[0].dst_v;
  assign dq_c0_s0_src0 = slot[0].src0;
  assign dq_c0_s0_src0_v = slot[0].src0_v;
  assign dq_c0_s0_src0_pend = slot[0].src0_pend;
  assign dq_c0_s0_src1 = slot[0].src1;
  assign dq_c0_s0_src1_v = slot[0].src1_v;
  assign dq_c0_s0_src1_pend = slot[0].src1_pend;
  assign dq_c0_s0_load = slot[0].load;
  assign dq_c0_s0_lat = slot[0].lat;
  assign dq_c0_s0_copy = slot[0].copy;
  assign dq_c0_s0_copy_tgt = slot[0].copy_tgt;

  assign dq_c0_s1_valid = slot[1].valid;
  assign dq_c0_s1_payload = slot[1].payload;
  assign dq_c0_s1_dst = slot[1].dst;
  assign dq_c0_s1_dst_v = slot[1].dst_v;
  assign dq_c0_s1_src0 = slot[1].src0;
  assign dq_c0_s1_src0_v = slot[1].src0_v;
  assign dq_c0_s1_src0_pend = slot[1].src0_pend;
  assign dq_c0_s1_src1 = slot[1].src1;
  assign dq_c0_s1_src1_v = slot[1].src1_v;
  assign dq_c0_s1_src1_pend = slot[1].src1_pend;
  assign dq_c0_s1_load = slot[1].load;
  assign dq_c0_s1_lat = slot[1].lat;
  assign dq_c0_s1_copy = slot[1].copy;
  assign dq_c0_s1_copy_tgt = slot[1].copy_tgt;

  assign dq_c1_s0_valid = slot[2].valid;
  assign dq_c1_s0_payload = slot[2].payload;
  assign dq_c1_s0_dst = slot[2].dst;
  assign dq_c1_s0_dst_v = slot[2].dst_v;
  assign dq_c1_s0_src0 = slot[2].src0;
  assign dq_c1_s0_src0_v = slot[2].src0_v;
  assign dq_c1_s0_src0_pend = slot[2].src0_pend;
  assign dq_c1_s0_src1 = slot[2].src1;
  assign dq_c1_s0_src1_v = slot[2].src1_v;
  assign dq_c1_s0_src1_pend = slot[2].src1_pend;
  assign dq_c1_s0_load = slot[2].load;
  assign dq_c1_s0_lat = slot[2].lat;
  assign dq_c1_s0_copy = slot[2].copy;
  assign dq_c1_s0_copy_tgt = slot[2].copy_tgt;

  assign dq_c1_s1_valid = slot[3].valid;
  assign dq_c1_s1_payload = slot[3].payload;
  assign dq_c1_s1_dst = slot[3].dst;
  assign dq_c1_s1_dst_v = slot[3].dst_v;
  assign dq_c1_s1_src0 = slot[3].src0;
  assign dq_c1_s1_src0_v = slot[3].src0_v;
  assign dq_c1_s1_src0_pend = slot[3].src0_pend;
  assign dq_c1_s1_src1 = slot[3].src1;
  assign dq_c1_s1_src1_v = slot[3].src1_v;
  assign dq_c1_s1_src1_pend = slot[3].src1_pend;
  assign dq_c1_s1_load = slot[3].load;
  assign dq_c1_s1_lat = slot[3].lat;
  assign dq_c1_s1_copy = slot[3].copy;
  assign dq_c1_s1_copy_tgt = slot[3].copy_tgt;

  assign dq_c2_s0_valid = slot[4].valid;
  assign dq_c2_s0_payload = slot[4].payload;
  assign dq_c2_s0_dst = slot[4].dst;
  assign dq_c2_s0_dst_v = slot[4].dst_v;
  assign dq_c2_s0_src0 = slot[4].src0;
  assign dq_c2_s0_src0_v = slot[4].src0_v;
  assign dq_c2_s0_src0_pend = slot[4].src0_pend;
  assign dq_c2_s0_src1 = slot[4].src1;
  assign dq_c2_s0_src1_v = slot[4].src1_v;
  assign dq_c2_s0_src1_pend = slot[4].src1_pend;
  assign dq_c2_s0_load = slot[4].load;
  assign dq_c2_s0_lat = slot[4].lat;
  assign dq_c2_s0_copy = slot[4].copy;
  assign dq_c2_s0_copy_tgt = slot[4].copy_tgt;

  assign dq_c2_s1_valid = slot[5].valid;
  assign dq_c2_s1_payload = slot[5].payload;
  assign dq_c2_s1_dst = slot[5].dst;
  assign dq_c2_s1_dst_v = slot[5].dst_v;
  assign dq_c2_s1_src0 = slot[5].src0;
  assign dq_c2_s1_src0_v = slot[5].src0_v;
  assign dq_c2_s1_src0_pend = slot[5].src0_pend;
  assign dq_c2_s1_src1 = slot[5].src1;
  assign dq_c2_s1_src1_v = slot[5].src1_v;
  assign dq_c2_s1_src1_pend = slot[5].src1_pend;
  assign dq_c2_s1_load = slot[5].load;
  assign dq_c2_s1_lat = slot[5].lat;
  assign dq_c2_s1_copy = slot[5].copy;
  assign dq_c2_s1_copy_tgt = slot[5].copy_tgt;

  assign dq_c3_s0_valid = slot[6].valid;
  assign dq_c3_s0_payload = slot[6].payload;
  assign dq_c3_s0_dst = slot[6].dst;
  assign dq_c3_s0_dst_v = slot[6].dst_v;
  assign dq_c3_s0_src0 = slot[6].src0;
  assign dq_c3_s0_src0_v = slot[6].src0_v;
  assign dq_c3_s0_src0_pend = slot[6].src0_pend;
  assign dq_c3_s0_src1 = slot[6].src1;
  assign dq_c3_s0_src1_v = slot[6].src1_v;
  assign dq_c3_s0_src1_pend = slot[6].src1_pend;
  assign dq_c3_s0_load = slot[6].load;
  assign dq_c3_s0_lat = slot[6].lat;
  assign dq_c3_s0_copy = slot[6].copy;
  assign dq_c3_s0_copy_tgt = slot[6].copy_tgt;

  assign dq_c3_s1_valid = slot[7].valid;
  assign dq_c3_s1_payload = slot[7].payload;
  assign dq_c3_s1_dst = slot[7].dst;
  assign dq_c3_s1_dst_v = slot[7].dst_v;
  assign dq_c3_s1_src0 = slot[7].src0;
  assign dq_c3_s1_src0_v = slot[7].src0_v;
  assign dq_c3_s1_src0_pend = slot[7].src0_pend;
  assign dq_c3_s1_src1 = slot[7].src1;
  assign dq_c3_s1_src1_v = slot[7].src1_v;
  assign dq_c3_s1_src1_pend = slot[7].src1_pend;
  assign dq_c3_s1_load = slot[7].load;
  assign dq_c3_s1_lat = slot[7].lat;
  assign dq_c3_s1_copy = slot[7].copy;
  assign dq_c3_s1_copy_tgt = slot[7].copy_tgt;

endmodule
