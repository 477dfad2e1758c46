// Cluster partition

module tiq_cluster
  import tiq_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out,
  input  logic [1:0]             cl_id,
  input  logic                   dq_s0_valid,
  input  logic [PAYLOAD_W-1:0]   dq_s0_payload,
  input  logic [TAG_W-1:0]       dq_s0_dst,
  input  logic                   dq_s0_dst_v,
  input  logic [TAG_W-1:0]       dq_s0_src0,
  input  logic                   dq_s0_src0_v,
  input  logic                   dq_s0_src0_pend,
  input  logic [TAG_W-1:0]       dq_s0_src1,
  input  logic                   dq_s0_src1_v,
  input  logic                   dq_s0_src1_pend,
  input  logic                   dq_s0_load,
  input  logic [1:0]             dq_s0_lat,
  input  logic                   dq_s0_copy,
  input  logic [1:0]             dq_s0_copy_tgt,
  input  logic                   dq_s1_valid,
  input  logic [PAYLOAD_W-1:0]   dq_s1_payload,
  input  logic [TAG_W-1:0]       dq_s1_dst,
  input  logic                   dq_s1_dst_v,
  input  logic [TAG_W-1:0]       dq_s1_src0,
  input  logic                   dq_s1_src0_v,
  input  logic                   dq_s1_src0_pend,
  input  logic [TAG_W-1:0]       dq_s1_src1,
  input  logic                   dq_s1_src1_v,
  input  logic                   dq_s1_src1_pend,
  input  logic                   dq_s1_load,
  input  logic [1:0]             dq_s1_lat,
  input  logic                   dq_s1_copy,
  input  logic [1:0]             dq_s1_copy_tgt,
  input  logic [GROUP-1:0]       da_valid,
  input  logic [GROUP*TAG_W-1:0] da_tag,
  output logic [SQ_IDX_W:0]      qc_free0,
  output logic [SQ_IDX_W:0]      qc_free1,
  output logic                   qc_fc_valid,
  output logic [TAG_W-1:0]       qc_fc_tag,
  output logic [1:0]             qc_fc_tgt,
  output logic                   qc_fc_busy,
  input  logic                   fl_valid,
  input  logic [ROB_W-1:0]       fl_rob,
  input  logic                   lc_cancel,
  output logic                   iss_p0_valid,
  output logic [PAYLOAD_W-1:0]   iss_p0_payload,
  output logic [TAG_W-1:0]       iss_p0_dst,
  output logic [TAG_W-1:0]       iss_p0_src0,
  output logic [TAG_W-1:0]       iss_p0_src1,
  output logic                   iss_p0_copy,
  output logic [1:0]             iss_p0_copy_tgt,
  output logic                   iss_p1_valid,
  output logic [PAYLOAD_W-1:0]   iss_p1_payload,
  output logic [TAG_W-1:0]       iss_p1_dst,
  output logic [TAG_W-1:0]       iss_p1_src0,
  output logic [TAG_W-1:0]       iss_p1_src1,
  output logic                   iss_p1_copy,
  output logic [1:0]             iss_p1_copy_tgt,
  input  logic [1:0]             res_valid,
  input  logic [2*TAG_W-1:0]     res_tag,
  output logic                   ld_grant,
  output logic [TAG_W-1:0]       ld_grant_tag,
  output logic [1:0]             rg_out_valid,
  output logic [2*TAG_W-1:0]     rg_out_tag,
  output logic [3:0]             rg_out_tgt,
  output logic [3:0]             rg_out_shadow,
  input  logic [5:0]             rg_in_valid,
  input  logic [6*TAG_W-1:0]     rg_in_tag,
  input  logic [11:0]            rg_in_tgt,
  output logic [1:0]             pe_issue
);

  slot_t [1:0] slot;

  logic                             cancel;
  logic [1:0]                       pick_kill;
  logic [WAKEUPS-1:0]               wake_valid;
  logic [WAKEUPS*TAG_W-1:0]         wake_tag;
  logic [WAKEUPS-1:0]               wake_exposed;
  logic [WAKEUPS*SHADOW_CYCLES-1:0] wake_shadow;

  logic [4*TAG_W-1:0]               lookup_tag;
  logic [3:0]                       lookup_ready;
  logic [4*SHADOW_CYCLES-1:0]       lookup_shadow;
  logic [(1<<TAG_W)-1:0]            clear_mask;

  logic [1:0]                       write_valid;
  logic [1:0]                       write_report;
  logic [2*PAYLOAD_W-1:0]           write_payload;
  logic [2*TAG_W-1:0]               write_dst;
  logic [1:0]                       write_dst_v;
  logic [1:0]                       write_load;
  logic [3:0]                       write_lat;
  logic [1:0]                       write_copy;
  logic [3:0]                       write_copy_tgt;
  logic [4*TAG_W-1:0]               write_src_tag;
  logic [3:0]                       write_src_ready;
  logic [4*SHADOW_CYCLES-1:0]       write_src_shadow;
  logic [3:0]                       dropped;
  logic [1:0]                       write_held;
  logic [1:0]                       write_busy;
  logic                             report_busy;

  logic [1:0]                       pick_valid;
  logic [1:0]                       pick_broadcast;
  logic [1:0]                       pick_delayed;
  logic                             pick_load;
  logic                             unused_pick_load;
  logic [1:0]                       pick_copy;
  logic [2*TAG_W-1:0]               pick_dst;
  logic [2*SHADOW_CYCLES-1:0]       pick_shadow;
  logic [3:0]                       pick_copy_tgt;
  logic [2*TAG_W-1:0]               pick_src0;
  logic [2*TAG_W-1:0]               pick_src1;

  logic [1:0]                       report_valid;
  logic [2*TAG_W-1:0]               report_tag;
  logic [3:0]                       report_tgt;
  logic [1:0]                       report_take;
  logic [1:0]                       flush_busy;

  logic [5:0]                       lane_valid;
  logic [6*TAG_W-1:0]               lane_tag;
  logic [1:0]                       delayed_valid;
  logic [2*TAG_W-1:0]               delayed_tag;
  logic                             delayed_load;
  logic                             delayed_shadow;

  logic [1:0]                       iss_valid;
  logic [2*TAG_W-1:0]               iss_dst;
  logic [2*TAG_W-1:0]               iss_src0;
  logic [2*TAG_W-1:0]               iss_src1;
  logic [1:0]                       iss_copy;
  logic [3:0]                       iss_copy_tgt;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // gather the insertion slots
  assign slot[0].valid = dq_s0_valid;
  assign slot[0].payload = dq_s0_payload;
  assign slot[0].dst = dq_s0_dst;
  assign slot[0].dst_v = dq_s0_dst_v;
  assign slot[0].src0 = dq_s0_src0;
  assign slot[0].src0_v = dq_s0_src0_v;
  assign slot[0].src0_pend = dq_s0_src0_pend;
  assign slot[0].src1 = dq_s0_src1;
  assign slot[0].src1_v = dq_s0_src1_v;
  assign slot[0].src1_pend = dq_s0_src1_pend;
  assign slot[0].load = dq_s0_load;
  assign slot[0].lat = dq_s0_lat;
  assign slot[0].copy = dq_s0_copy;
  assign slot[0].copy_tgt = dq_s0_copy_tgt;

  assign slot[1].valid = dq_s1_valid;
  assign slot[1].payload = dq_s1_payload;
  assign slot[1].dst = dq_s1_dst;
  assign slot[1].dst_v = dq_s1_dst_v;
  assign slot[1].src0 = dq_s1_src0;
  assign slot[1].src0_v = dq_s1_src0_v;
  assign slot[1].src0_pend = dq_s1_src0_pend;
  assign slot[1].src1 = dq_s1_src1;
  assign slot[1].src1_v = dq_s1_src1_v;
  assign slot[1].src1_pend = dq_s1_src1_pend;
  assign slot[1].load = dq_s1_load;
  assign slot[1].lat = dq_s1_lat;
  assign slot[1].copy = dq_s1_copy;
  assign slot[1].copy_tgt = dq_s1_copy_tgt;

  // wake-up bus
  cl_cancel u_cancel (
    .lc_cancel(lc_cancel),
    .broadcast_valid(pick_broadcast),
    .pick_dst(pick_dst),
    .pick_shadow(pick_shadow),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .delayed_valid(delayed_valid),
    .delayed_tag(delayed_tag),
    .delayed_load(delayed_load),
    .delayed_shadow(delayed_shadow),
    .cancel(cancel),
    .pick_kill(pick_kill),
    .wake_valid(wake_valid),
    .wake_tag(wake_tag),
    .wake_exposed(wake_exposed),
    .wake_shadow(wake_shadow)
  );

  // insertion
  cl_ins u_ins (
    .clk(core_clk),
    .rst_n(rst_n),
    .slot(slot),
    .fl_valid(fl_valid),
    .fl_rob(fl_rob),
    .cancel(cancel),
    .wake_valid(wake_valid),
    .wake_tag(wake_tag),
    .wake_exposed(wake_exposed),
    .wake_shadow(wake_shadow),
    .lookup_tag(lookup_tag),
    .lookup_ready(lookup_ready),
    .lookup_shadow(lookup_shadow),
    .write_valid(write_valid),
    .write_report(write_report),
    .write_payload(write_payload),
    .write_dst(write_dst),
    .write_dst_v(write_dst_v),
    .write_load(write_load),
    .write_lat(write_lat),
    .write_copy(write_copy),
    .write_copy_tgt(write_copy_tgt),
    .write_src_tag(write_src_tag),
    .write_src_ready(write_src_ready),
    .write_src_shadow(write_src_shadow),
    .write_held(write_held),
    .write_busy(write_busy),
    .dropped(dropped),
    .report_busy(report_busy)
  );

  // ready vector
  cl_rdy u_rdy (
    .clk(core_clk),
    .rst_n(rst_n),
    .cl_id(cl_id),
    .cancel(cancel),
    .wake_valid(wake_valid),
    .wake_tag(wake_tag),
    .wake_exposed(wake_exposed),
    .wake_shadow(wake_shadow),
    .da_valid(da_valid),
    .da_tag(da_tag),
    .lookup_tag(lookup_tag),
    .lookup_ready(lookup_ready),
    .lookup_shadow(lookup_shadow),
    .clear_mask(clear_mask)
  );

  // sub-queue 0
  cl_sq #(
    .PORT(0)
  ) u_sq0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fl_valid(fl_valid),
    .fl_rob(fl_rob),
    .cancel(cancel),
    .wake_valid(wake_valid),
    .wake_tag(wake_tag),
    .wake_exposed(wake_exposed),
    .wake_shadow(wake_shadow),
    .write_valid(write_valid[0]),
    .write_report(write_report[0]),
    .write_payload(write_payload[0*PAYLOAD_W +: PAYLOAD_W]),
    .write_dst(write_dst[0*TAG_W +: TAG_W]),
    .write_dst_v(write_dst_v[0]),
    .write_load(write_load[0]),
    .write_lat(write_lat[2*0 +: 2]),
    .write_copy(write_copy[0]),
    .write_copy_tgt(write_copy_tgt[2*0 +: 2]),
    .write_src_tag(write_src_tag[2*0*TAG_W +: 2*TAG_W]),
    .write_src_ready(write_src_ready[2*0 +: 2]),
    .write_src_shadow(write_src_shadow[2*0*SHADOW_CYCLES +: 2*SHADOW_CYCLES]),
    .write_held(write_held[0]),
    .write_busy(write_busy[0]),
    .dropped(dropped[2*0 +: 2]),
    .report_take(report_take[0]),
    .pick_valid(pick_valid[0]),
    .pick_broadcast(pick_broadcast[0]),
    .pick_delayed(pick_delayed[0]),
    .pick_dst(pick_dst[0*TAG_W +: TAG_W]),
    .pick_shadow(pick_shadow[0*SHADOW_CYCLES +: SHADOW_CYCLES]),
    .pick_load(pick_load),
    .pick_copy(pick_copy[0]),
    .pick_copy_tgt(pick_copy_tgt[2*0 +: 2]),
    .pick_src0(pick_src0[0*TAG_W +: TAG_W]),
    .pick_src1(pick_src1[0*TAG_W +: TAG_W]),
    .issue_payload(iss_p0_payload),
    .free_count(qc_free0),
    .report_valid(report_valid[0]),
    .report_tag(report_tag[0*TAG_W +: TAG_W]),
    .report_tgt(report_tgt[2*0 +: 2]),
    .flush_busy(flush_busy[0])
  );

  // sub-queue 1
  cl_sq #(
    .PORT(1)
  ) u_sq1 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .fl_valid(fl_valid),
    .fl_rob(fl_rob),
    .cancel(cancel),
    .wake_valid(wake_valid),
    .wake_tag(wake_tag),
    .wake_exposed(wake_exposed),
    .wake_shadow(wake_shadow),
    .write_valid(write_valid[1]),
    .write_report(write_report[1]),
    .write_payload(write_payload[1*PAYLOAD_W +: PAYLOAD_W]),
    .write_dst(write_dst[1*TAG_W +: TAG_W]),
    .write_dst_v(write_dst_v[1]),
    .write_load(write_load[1]),
    .write_lat(write_lat[2*1 +: 2]),
    .write_copy(write_copy[1]),
    .write_copy_tgt(write_copy_tgt[2*1 +: 2]),
    .write_src_tag(write_src_tag[2*1*TAG_W +: 2*TAG_W]),
    .write_src_ready(write_src_ready[2*1 +: 2]),
    .write_src_shadow(write_src_shadow[2*1*SHADOW_CYCLES +: 2*SHADOW_CYCLES]),
    .write_held(write_held[1]),
    .write_busy(write_busy[1]),
    .dropped(dropped[2*1 +: 2]),
    .report_take(report_take[1]),
    .pick_valid(pick_valid[1]),
    .pick_broadcast(pick_broadcast[1]),
    .pick_delayed(pick_delayed[1]),
    .pick_dst(pick_dst[1*TAG_W +: TAG_W]),
    .pick_shadow(pick_shadow[1*SHADOW_CYCLES +: SHADOW_CYCLES]),
    .pick_load(unused_pick_load),
    .pick_copy(pick_copy[1]),
    .pick_copy_tgt(pick_copy_tgt[2*1 +: 2]),
    .pick_src0(pick_src0[1*TAG_W +: TAG_W]),
    .pick_src1(pick_src1[1*TAG_W +: TAG_W]),
    .issue_payload(iss_p1_payload),
    .free_count(qc_free1),
    .report_valid(report_valid[1]),
    .report_tag(report_tag[1*TAG_W +: TAG_W]),
    .report_tgt(report_tgt[2*1 +: 2]),
    .flush_busy(flush_busy[1])
  );

  // delayed wake-ups
  cl_delay u_delay (
    .clk(core_clk),
    .rst_n(rst_n),
    .cancel(cancel),
    .pick_delayed(pick_delayed),
    .pick_dst(pick_dst),
    .pick_shadow(pick_shadow),
    .lane_valid(lane_valid),
    .lane_tag(lane_tag),
    .clear_mask(clear_mask),
    .delayed_valid(delayed_valid),
    .delayed_tag(delayed_tag),
    .delayed_load(delayed_load),
    .delayed_shadow(delayed_shadow)
  );

  // ring lanes
  cl_ring u_ring (
    .clk(core_clk),
    .rst_n(rst_n),
    .cl_id(cl_id),
    .pick_valid(pick_valid),
    .pick_copy(pick_copy),
    .pick_kill(pick_kill),
    .pick_dst(pick_dst),
    .pick_copy_tgt(pick_copy_tgt),
    .pick_shadow(pick_shadow),
    .rg_out_valid(rg_out_valid),
    .rg_out_tag(rg_out_tag),
    .rg_out_tgt(rg_out_tgt),
    .rg_out_shadow(rg_out_shadow),
    .rg_in_valid(rg_in_valid),
    .rg_in_tag(rg_in_tag),
    .rg_in_tgt(rg_in_tgt),
    .lane_valid(lane_valid),
    .lane_tag(lane_tag)
  );

  // issue ports
  cl_issue u_issue (
    .clk(core_clk),
    .rst_n(rst_n),
    .pick_valid(pick_valid),
    .pick_load(pick_load),
    .pick_dst(pick_dst),
    .pick_src0(pick_src0),
    .pick_src1(pick_src1),
    .pick_copy(pick_copy),
    .pick_copy_tgt(pick_copy_tgt),
    .iss_valid(iss_valid),
    .iss_dst(iss_dst),
    .iss_src0(iss_src0),
    .iss_src1(iss_src1),
    .iss_copy(iss_copy),
    .iss_copy_tgt(iss_copy_tgt),
    .ld_grant(ld_grant),
    .ld_grant_tag(ld_grant_tag),
    .pe_issue(pe_issue)
  );

  assign iss_p0_valid = iss_valid[0];
  assign iss_p0_dst = iss_dst[TAG_W-1:0];
  assign iss_p0_src0 = iss_src0[TAG_W-1:0];
  assign iss_p0_src1 = iss_src1[TAG_W-1:0];
  assign iss_p0_copy = iss_copy[0];
  assign iss_p0_copy_tgt = iss_copy_tgt[1:0];

  assign iss_p1_valid = iss_valid[1];
  assign iss_p1_dst = iss_dst[TAG_W +: TAG_W];
  assign iss_p1_src0 = iss_src0[TAG_W +: TAG_W];
  assign iss_p1_src1 = iss_src1[TAG_W +: TAG_W];
  assign iss_p1_copy = iss_copy[1];
  assign iss_p1_copy_tgt = iss_copy_tgt[3:2];

  // flushed-copy report
  cl_report u_report (
    .clk(core_clk),
    .rst_n(rst_n),
    .report_valid(report_valid),
    .report_tag(report_tag),
    .report_tgt(report_tgt),
    .flush_busy(flush_busy),
    .report_busy(report_busy),
    .report_take(report_take),
    .qc_fc_valid(qc_fc_valid),
    .qc_fc_tag(qc_fc_tag),
    .qc_fc_tgt(qc_fc_tgt),
    .qc_fc_busy(qc_fc_busy)
  );

endmodule
