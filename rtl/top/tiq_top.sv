// Scheduler top level

module tiq_top
  import tiq_pkg::*;
(
  // clock and reset
  input  logic         core_clk,
  input  logic         rst_n,

  // rename link and flush
  input  logic [3:0]   rn_valid,
  input  logic [359:0] rn_uop,
  output logic [2:0]   rn_credit,
  input  logic         fl_valid,
  input  logic [8:0]   fl_rob,

  // cluster 0 issue, results and loads
  output logic         iss_c0_p0_valid,
  output logic [45:0]  iss_c0_p0_payload,
  output logic [7:0]   iss_c0_p0_dst,
  output logic [7:0]   iss_c0_p0_src0,
  output logic [7:0]   iss_c0_p0_src1,
  output logic         iss_c0_p0_copy,
  output logic [1:0]   iss_c0_p0_copy_tgt,
  output logic         iss_c0_p1_valid,
  output logic [45:0]  iss_c0_p1_payload,
  output logic [7:0]   iss_c0_p1_dst,
  output logic [7:0]   iss_c0_p1_src0,
  output logic [7:0]   iss_c0_p1_src1,
  output logic         iss_c0_p1_copy,
  output logic [1:0]   iss_c0_p1_copy_tgt,
  input  logic [1:0]   res_c0_valid,
  input  logic [15:0]  res_c0_tag,
  output logic         ld_c0_grant,
  output logic [7:0]   ld_c0_grant_tag,
  input  logic         ld_c0_cancel,
  input  logic [7:0]   ld_c0_cancel_tag,

  // cluster 1 issue, results and loads
  output logic         iss_c1_p0_valid,
  output logic [45:0]  iss_c1_p0_payload,
  output logic [7:0]   iss_c1_p0_dst,
  output logic [7:0]   iss_c1_p0_src0,
  output logic [7:0]   iss_c1_p0_src1,
  output logic         iss_c1_p0_copy,
  output logic [1:0]   iss_c1_p0_copy_tgt,
  output logic         iss_c1_p1_valid,
  output logic [45:0]  iss_c1_p1_payload,
  output logic [7:0]   iss_c1_p1_dst,
  output logic [7:0]   iss_c1_p1_src0,
  output logic [7:0]   iss_c1_p1_src1,
  output logic         iss_c1_p1_copy,
  output logic [1:0]   iss_c1_p1_copy_tgt,
  input  logic [1:0]   res_c1_valid,
  input  logic [15:0]  res_c1_tag,
  output logic         ld_c1_grant,
  output logic [7:0]   ld_c1_grant_tag,
  input  logic         ld_c1_cancel,
  input  logic [7:0]   ld_c1_cancel_tag,

  // cluster 2 issue, results and loads
  output logic         iss_c2_p0_valid,
  output logic [45:0]  iss_c2_p0_payload,
  output logic [7:0]   iss_c2_p0_dst,
  output logic [7:0]   iss_c2_p0_src0,
  output logic [7:0]   iss_c2_p0_src1,
  output logic         iss_c2_p0_copy,
  output logic [1:0]   iss_c2_p0_copy_tgt,
  output logic         iss_c2_p1_valid,
  output logic [45:0]  iss_c2_p1_payload,
  output logic [7:0]   iss_c2_p1_dst,
  output logic [7:0]   iss_c2_p1_src0,
  output logic [7:0]   iss_c2_p1_src1,
  output logic         iss_c2_p1_copy,
  output logic [1:0]   iss_c2_p1_copy_tgt,
  input  logic [1:0]   res_c2_valid,
  input  logic [15:0]  res_c2_tag,
  output logic         ld_c2_grant,
  output logic [7:0]   ld_c2_grant_tag,
  input  logic         ld_c2_cancel,
  input  logic [7:0]   ld_c2_cancel_tag,

  // cluster 3 issue, results and loads
  output logic         iss_c3_p0_valid,
  output logic [45:0]  iss_c3_p0_payload,
  output logic [7:0]   iss_c3_p0_dst,
  output logic [7:0]   iss_c3_p0_src0,
  output logic [7:0]   iss_c3_p0_src1,
  output logic         iss_c3_p0_copy,
  output logic [1:0]   iss_c3_p0_copy_tgt,
  output logic         iss_c3_p1_valid,
  output logic [45:0]  iss_c3_p1_payload,
  output logic [7:0]   iss_c3_p1_dst,
  output logic [7:0]   iss_c3_p1_src0,
  output logic [7:0]   iss_c3_p1_src1,
  output logic         iss_c3_p1_copy,
  output logic [1:0]   iss_c3_p1_copy_tgt,
  input  logic [1:0]   res_c3_valid,
  input  logic [15:0]  res_c3_tag,
  output logic         ld_c3_grant,
  output logic [7:0]   ld_c3_grant_tag,
  input  logic         ld_c3_cancel,
  input  logic [7:0]   ld_c3_cancel_tag,

  // register port
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // scan
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  logic core_rst;
  logic core_rst_n;
  logic cfg_rst;

  logic             flush_valid;
  logic [ROB_W-1:0] flush_rob;

  logic [CLUSTERS-1:0] lc_cancel;
  logic                cancel_bad;

  logic [CLUSTERS-1:0] cs_enable;
  logic                cs_mode;

  logic [2:0]               pe_dispatch;
  logic [2:0]               pe_copy;
  logic                     pe_stall;
  logic                     pe_overflow;
  logic [CLUSTERS-1:0][1:0] pe_issue;

  // insertion slots by cluster and slot
  logic [CLUSTERS-1:0][1:0]                dq_valid;
  logic [CLUSTERS-1:0][1:0][PAYLOAD_W-1:0] dq_payload;
  logic [CLUSTERS-1:0][1:0][TAG_W-1:0]     dq_dst;
  logic [CLUSTERS-1:0][1:0]                dq_dst_v;
  logic [CLUSTERS-1:0][1:0][TAG_W-1:0]     dq_src0;
  logic [CLUSTERS-1:0][1:0]                dq_src0_v;
  logic [CLUSTERS-1:0][1:0]                dq_src0_pend;
  logic [CLUSTERS-1:0][1:0][TAG_W-1:0]     dq_src1;
  logic [CLUSTERS-1:0][1:0]                dq_src1_v;
  logic [CLUSTERS-1:0][1:0]                dq_src1_pend;
  logic [CLUSTERS-1:0][1:0]                dq_load;
  logic [CLUSTERS-1:0][1:0][1:0]           dq_lat;
  logic [CLUSTERS-1:0][1:0]                dq_copy;
  logic [CLUSTERS-1:0][1:0][1:0]           dq_copy_tgt;

  logic [GROUP-1:0]       da_valid;
  logic [GROUP*TAG_W-1:0] da_tag;

  // queue returns
  logic [CLUSTERS-1:0][SQ_IDX_W:0] qc_free0;
  logic [CLUSTERS-1:0][SQ_IDX_W:0] qc_free1;
  logic [CLUSTERS-1:0]             qc_fc_valid;
  logic [CLUSTERS-1:0][TAG_W-1:0]  qc_fc_tag;
  logic [CLUSTERS-1:0][1:0]        qc_fc_tgt;
  logic [CLUSTERS-1:0]             qc_fc_busy;

  // loads
  logic [CLUSTERS-1:0]            ld_grant;
  logic [CLUSTERS-1:0][TAG_W-1:0] ld_grant_tag;

  // ring lanes
  logic [CLUSTERS-1:0][1:0]            rg_out_valid;
  logic [CLUSTERS-1:0][2*TAG_W-1:0]    rg_out_tag;
  logic [CLUSTERS-1:0][3:0]            rg_out_tgt;
  logic [CLUSTERS-1:0][3:0]            rg_out_shadow;
  logic [CLUSTERS-1:0][5:0]            rg_in_valid;
  logic [CLUSTERS-1:0][6*TAG_W-1:0]    rg_in_tag;
  logic [CLUSTERS-1:0][11:0]           rg_in_tgt;

  // scan links
  logic [7:0] scan_c0;
  logic [7:0] scan_c1;
  logic [7:0] scan_dispatch;
  logic [7:0] scan_c2;
  logic [7:0] scan_c3;

  // synchronize resets
  top_rst u_rst (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .core_rst(core_rst),
    .cfg_rst(cfg_rst)
  );

  assign core_rst_n = ~core_rst;

  // register flush
  top_flush u_flush (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .fl_valid(fl_valid),
    .fl_rob(fl_rob),
    .flush_valid(flush_valid),
    .flush_rob(flush_rob)
  );

  // check cancels
  assign ld_grant = {ld_c3_grant, ld_c2_grant, ld_c1_grant, ld_c0_grant};
  assign ld_grant_tag = {ld_c3_grant_tag, ld_c2_grant_tag, ld_c1_grant_tag, ld_c0_grant_tag};

  top_cancel u_cancel (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .ld_grant(ld_grant),
    .ld_grant_tag(ld_grant_tag),
    .ld_cancel({ld_c3_cancel, ld_c2_cancel, ld_c1_cancel, ld_c0_cancel}),
    .ld_cancel_tag({ld_c3_cancel_tag, ld_c2_cancel_tag, ld_c1_cancel_tag, ld_c0_cancel_tag}),
    .lc_cancel(lc_cancel),
    .cancel_bad(cancel_bad)
  );

  // move copies
  top_ring u_ring (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .lc_cancel(lc_cancel),
    .rg_out_valid(rg_out_valid),
    .rg_out_tag(rg_out_tag),
    .rg_out_tgt(rg_out_tgt),
    .rg_out_shadow(rg_out_shadow),
    .rg_in_valid(rg_in_valid),
    .rg_in_tag(rg_in_tag),
    .rg_in_tgt(rg_in_tgt)
  );

  // serve registers
  top_regs u_regs (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .cfg_clk(cfg_clk),
    .cfg_rst(cfg_rst),
    .scan_en(scan_en),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cs_enable(cs_enable),
    .cs_mode(cs_mode),
    .pe_dispatch(pe_dispatch),
    .pe_copy(pe_copy),
    .pe_stall(pe_stall),
    .pe_overflow(pe_overflow),
    .pe_issue(pe_issue),
    .flush_valid(flush_valid),
    .cancel_accepted(lc_cancel),
    .cancel_bad(cancel_bad)
  );

  // dispatch
  tiq_dispatch u_dispatch (
    .core_clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_c1),
    .scan_out(scan_dispatch),
    .rn_valid(rn_valid),
    .rn_uop(rn_uop),
    .rn_credit(rn_credit),
    .fl_valid(flush_valid),
    .fl_rob(flush_rob),
    .cs_enable(cs_enable),
    .cs_mode(cs_mode),
    .dq_c0_s0_valid(dq_valid[0][0]),
    .dq_c0_s0_payload(dq_payload[0][0]),
    .dq_c0_s0_dst(dq_dst[0][0]),
    .dq_c0_s0_dst_v(dq_dst_v[0][0]),
    .dq_c0_s0_src0(dq_src0[0][0]),
    .dq_c0_s0_src0_v(dq_src0_v[0][0]),
    .dq_c0_s0_src0_pend(dq_src0_pend[0][0]),
    .dq_c0_s0_src1(dq_src1[0][0]),
    .dq_c0_s0_src1_v(dq_src1_v[0][0]),
    .dq_c0_s0_src1_pend(dq_src1_pend[0][0]),
    .dq_c0_s0_load(dq_load[0][0]),
    .dq_c0_s0_lat(dq_lat[0][0]),
    .dq_c0_s0_copy(dq_copy[0][0]),
    .dq_c0_s0_copy_tgt(dq_copy_tgt[0][0]),
    .dq_c0_s1_valid(dq_valid[0][1]),
    .dq_c0_s1_payload(dq_payload[0][1]),
    .dq_c0_s1_dst(dq_dst[0][1]),
    .dq_c0_s1_dst_v(dq_dst_v[0][1]),
    .dq_c0_s1_src0(dq_src0[0][1]),
    .dq_c0_s1_src0_v(dq_src0_v[0][1]),
    .dq_c0_s1_src0_pend(dq_src0_pend[0][1]),
    .dq_c0_s1_src1(dq_src1[0][1]),
    .dq_c0_s1_src1_v(dq_src1_v[0][1]),
    .dq_c0_s1_src1_pend(dq_src1_pend[0][1]),
    .dq_c0_s1_load(dq_load[0][1]),
    .dq_c0_s1_lat(dq_lat[0][1]),
    .dq_c0_s1_copy(dq_copy[0][1]),
    .dq_c0_s1_copy_tgt(dq_copy_tgt[0][1]),
    .dq_c1_s0_valid(dq_valid[1][0]),
    .dq_c1_s0_payload(dq_payload[1][0]),
    .dq_c1_s0_dst(dq_dst[1][0]),
    .dq_c1_s0_dst_v(dq_dst_v[1][0]),
    .dq_c1_s0_src0(dq_src0[1][0]),
    .dq_c1_s0_src0_v(dq_src0_v[1][0]),
    .dq_c1_s0_src0_pend(dq_src0_pend[1][0]),
    .dq_c1_s0_src1(dq_src1[1][0]),
    .dq_c1_s0_src1_v(dq_src1_v[1][0]),
    .dq_c1_s0_src1_pend(dq_src1_pend[1][0]),
    .dq_c1_s0_load(dq_load[1][0]),
    .dq_c1_s0_lat(dq_lat[1][0]),
    .dq_c1_s0_copy(dq_copy[1][0]),
    .dq_c1_s0_copy_tgt(dq_copy_tgt[1][0]),
    .dq_c1_s1_valid(dq_valid[1][1]),
    .dq_c1_s1_payload(dq_payload[1][1]),
    .dq_c1_s1_dst(dq_dst[1][1]),
    .dq_c1_s1_dst_v(dq_dst_v[1][1]),
    .dq_c1_s1_src0(dq_src0[1][1]),
    .dq_c1_s1_src0_v(dq_src0_v[1][1]),
    .dq_c1_s1_src0_pend(dq_src0_pend[1][1]),
    .dq_c1_s1_src1(dq_src1[1][1]),
    .dq_c1_s1_src1_v(dq_src1_v[1][1]),
    .dq_c1_s1_src1_pend(dq_src1_pend[1][1]),
    .dq_c1_s1_load(dq_load[1][1]),
    .dq_c1_s1_lat(dq_lat[1][1]),
    .dq_c1_s1_copy(dq_copy[1][1]),
    .dq_c1_s1_copy_tgt(dq_copy_tgt[1][1]),
    .dq_c2_s0_valid(dq_valid[2][0]),
    .dq_c2_s0_payload(dq_payload[2][0]),
    .dq_c2_s0_dst(dq_dst[2][0]),
    .dq_c2_s0_dst_v(dq_dst_v[2][0]),
    .dq_c2_s0_src0(dq_src0[2][0]),
    .dq_c2_s0_src0_v(dq_src0_v[2][0]),
    .dq_c2_s0_src0_pend(dq_src0_pend[2][0]),
    .dq_c2_s0_src1(dq_src1[2][0]),
    .dq_c2_s0_src1_v(dq_src1_v[2][0]),
    .dq_c2_s0_src1_pend(dq_src1_pend[2][0]),
    .dq_c2_s0_load(dq_load[2][0]),
    .dq_c2_s0_lat(dq_lat[2][0]),
    .dq_c2_s0_copy(dq_copy[2][0]),
    .dq_c2_s0_copy_tgt(dq_copy_tgt[2][0]),
    .dq_c2_s1_valid(dq_valid[2][1]),
    .dq_c2_s1_payload(dq_payload[2][1]),
    .dq_c2_s1_dst(dq_dst[2][1]),
    .dq_c2_s1_dst_v(dq_dst_v[2][1]),
    .dq_c2_s1_src0(dq_src0[2][1]),
    .dq_c2_s1_src0_v(dq_src0_v[2][1]),
    .dq_c2_s1_src0_pend(dq_src0_pend[2][1]),
    .dq_c2_s1_src1(dq_src1[2][1]),
    .dq_c2_s1_src1_v(dq_src1_v[2][1]),
    .dq_c2_s1_src1_pend(dq_src1_pend[2][1]),
    .dq_c2_s1_load(dq_load[2][1]),
    .dq_c2_s1_lat(dq_lat[2][1]),
    .dq_c2_s1_copy(dq_copy[2][1]),
    .dq_c2_s1_copy_tgt(dq_copy_tgt[2][1]),
    .dq_c3_s0_valid(dq_valid[3][0]),
    .dq_c3_s0_payload(dq_payload[3][0]),
    .dq_c3_s0_dst(dq_dst[3][0]),
    .dq_c3_s0_dst_v(dq_dst_v[3][0]),
    .dq_c3_s0_src0(dq_src0[3][0]),
    .dq_c3_s0_src0_v(dq_src0_v[3][0]),
    .dq_c3_s0_src0_pend(dq_src0_pend[3][0]),
    .dq_c3_s0_src1(dq_src1[3][0]),
    .dq_c3_s0_src1_v(dq_src1_v[3][0]),
    .dq_c3_s0_src1_pend(dq_src1_pend[3][0]),
    .dq_c3_s0_load(dq_load[3][0]),
    .dq_c3_s0_lat(dq_lat[3][0]),
    .dq_c3_s0_copy(dq_copy[3][0]),
    .dq_c3_s0_copy_tgt(dq_copy_tgt[3][0]),
    .dq_c3_s1_valid(dq_valid[3][1]),
    .dq_c3_s1_payload(dq_payload[3][1]),
    .dq_c3_s1_dst(dq_dst[3][1]),
    .dq_c3_s1_dst_v(dq_dst_v[3][1]),
    .dq_c3_s1_src0(dq_src0[3][1]),
    .dq_c3_s1_src0_v(dq_src0_v[3][1]),
    .dq_c3_s1_src0_pend(dq_src0_pend[3][1]),
    .dq_c3_s1_src1(dq_src1[3][1]),
    .dq_c3_s1_src1_v(dq_src1_v[3][1]),
    .dq_c3_s1_src1_pend(dq_src1_pend[3][1]),
    .dq_c3_s1_load(dq_load[3][1]),
    .dq_c3_s1_lat(dq_lat[3][1]),
    .dq_c3_s1_copy(dq_copy[3][1]),
    .dq_c3_s1_copy_tgt(dq_copy_tgt[3][1]),
    .da_valid(da_valid),
    .da_tag(da_tag),
    .qc_c0_free0(qc_free0[0]),
    .qc_c0_free1(qc_free1[0]),
    .qc_c0_fc_valid(qc_fc_valid[0]),
    .qc_c0_fc_tag(qc_fc_tag[0]),
    .qc_c0_fc_tgt(qc_fc_tgt[0]),
    .qc_c0_fc_busy(qc_fc_busy[0]),
    .qc_c1_free0(qc_free0[1]),
    .qc_c1_free1(qc_free1[1]),
    .qc_c1_fc_valid(qc_fc_valid[1]),
    .qc_c1_fc_tag(qc_fc_tag[1]),
    .qc_c1_fc_tgt(qc_fc_tgt[1]),
    .qc_c1_fc_busy(qc_fc_busy[1]),
    .qc_c2_free0(qc_free0[2]),
    .qc_c2_free1(qc_free1[2]),
    .qc_c2_fc_valid(qc_fc_valid[2]),
    .qc_c2_fc_tag(qc_fc_tag[2]),
    .qc_c2_fc_tgt(qc_fc_tgt[2]),
    .qc_c2_fc_busy(qc_fc_busy[2]),
    .qc_c3_free0(qc_free0[3]),
    .qc_c3_free1(qc_free1[3]),
    .qc_c3_fc_valid(qc_fc_valid[3]),
    .qc_c3_fc_tag(qc_fc_tag[3]),
    .qc_c3_fc_tgt(qc_fc_tgt[3]),
    .qc_c3_fc_busy(qc_fc_busy[3]),
    .pe_dispatch(pe_dispatch),
    .pe_copy(pe_copy),
    .pe_stall(pe_stall),
    .pe_overflow(pe_overflow)
  );

  // cluster 0
  tiq_cluster u_cluster0 (
    .core_clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_c0),
    .cl_id(2'd0),
    .dq_s0_valid(dq_valid[0][0]),
    .dq_s0_payload(dq_payload[0][0]),
    .dq_s0_dst(dq_dst[0][0]),
    .dq_s0_dst_v(dq_dst_v[0][0]),
    .dq_s0_src0(dq_src0[0][0]),
    .dq_s0_src0_v(dq_src0_v[0][0]),
    .dq_s0_src0_pend(dq_src0_pend[0][0]),
    .dq_s0_src1(dq_src1[0][0]),
    .dq_s0_src1_v(dq_src1_v[0][0]),
    .dq_s0_src1_pend(dq_src1_pend[0][0]),
    .dq_s0_load(dq_load[0][0]),
    .dq_s0_lat(dq_lat[0][0]),
    .dq_s0_copy(dq_copy[0][0]),
    .dq_s0_copy_tgt(dq_copy_tgt[0][0]),
    .dq_s1_valid(dq_valid[0][1]),
    .dq_s1_payload(dq_payload[0][1]),
    .dq_s1_dst(dq_dst[0][1]),
    .dq_s1_dst_v(dq_dst_v[0][1]),
    .dq_s1_src0(dq_src0[0][1]),
    .dq_s1_src0_v(dq_src0_v[0][1]),
    .dq_s1_src0_pend(dq_src0_pend[0][1]),
    .dq_s1_src1(dq_src1[0][1]),
    .dq_s1_src1_v(dq_src1_v[0][1]),
    .dq_s1_src1_pend(dq_src1_pend[0][1]),
    .dq_s1_load(dq_load[0][1]),
    .dq_s1_lat(dq_lat[0][1]),
    .dq_s1_copy(dq_copy[0][1]),
    .dq_s1_copy_tgt(dq_copy_tgt[0][1]),
    .da_valid(da_valid),
    .da_tag(da_tag),
    .qc_free0(qc_free0[0]),
    .qc_free1(qc_free1[0]),
    .qc_fc_valid(qc_fc_valid[0]),
    .qc_fc_tag(qc_fc_tag[0]),
    .qc_fc_tgt(qc_fc_tgt[0]),
    .qc_fc_busy(qc_fc_busy[0]),
    .fl_valid(flush_valid),
    .fl_rob(flush_rob),
    .lc_cancel(lc_cancel[0]),
    .iss_p0_valid(iss_c0_p0_valid),
    .iss_p0_payload(iss_c0_p0_payload),
    .iss_p0_dst(iss_c0_p0_dst),
    .iss_p0_src0(iss_c0_p0_src0),
    .iss_p0_src1(iss_c0_p0_src1),
    .iss_p0_copy(iss_c0_p0_copy),
    .iss_p0_copy_tgt(iss_c0_p0_copy_tgt),
    .iss_p1_valid(iss_c0_p1_valid),
    .iss_p1_payload(iss_c0_p1_payload),
    .iss_p1_dst(iss_c0_p1_dst),
    .iss_p1_src0(iss_c0_p1_src0),
    .iss_p1_src1(iss_c0_p1_src1),
    .iss_p1_copy(iss_c0_p1_copy),
    .iss_p1_copy_tgt(iss_c0_p1_copy_tgt),
    .res_valid(res_c0_valid),
    .res_tag(res_c0_tag),
    .ld_grant(ld_c0_grant),
    .ld_grant_tag(ld_c0_grant_tag),
    .rg_out_valid(rg_out_valid[0]),
    .rg_out_tag(rg_out_tag[0]),
    .rg_out_tgt(rg_out_tgt[0]),
    .rg_out_shadow(rg_out_shadow[0]),
    .rg_in_valid(rg_in_valid[0]),
    .rg_in_tag(rg_in_tag[0]),
    .rg_in_tgt(rg_in_tgt[0]),
    .pe_issue(pe_issue[0])
  );

  // cluster 1
  tiq_cluster u_cluster1 (
    .core_clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_c0),
    .scan_out(scan_c1),
    .cl_id(2'd1),
    .dq_s0_valid(dq_valid[1][0]),
    .dq_s0_payload(dq_payload[1][0]),
    .dq_s0_dst(dq_dst[1][0]),
    .dq_s0_dst_v(dq_dst_v[1][0]),
    .dq_s0_src0(dq_src0[1][0]),
    .dq_s0_src0_v(dq_src0_v[1][0]),
    .dq_s0_src0_pend(dq_src0_pend[1][0]),
    .dq_s0_src1(dq_src1[1][0]),
    .dq_s0_src1_v(dq_src1_v[1][0]),
    .dq_s0_src1_pend(dq_src1_pend[1][0]),
    .dq_s0_load(dq_load[1][0]),
    .dq_s0_lat(dq_lat[1][0]),
    .dq_s0_copy(dq_copy[1][0]),
    .dq_s0_copy_tgt(dq_copy_tgt[1][0]),
    .dq_s1_valid(dq_valid[1][1]),
    .dq_s1_payload(dq_payload[1][1]),
    .dq_s1_dst(dq_dst[1][1]),
    .dq_s1_dst_v(dq_dst_v[1][1]),
    .dq_s1_src0(dq_src0[1][1]),
    .dq_s1_src0_v(dq_src0_v[1][1]),
    .dq_s1_src0_pend(dq_src0_pend[1][1]),
    .dq_s1_src1(dq_src1[1][1]),
    .dq_s1_src1_v(dq_src1_v[1][1]),
    .dq_s1_src1_pend(dq_src1_pend[1][1]),
    .dq_s1_load(dq_load[1][1]),
    .dq_s1_lat(dq_lat[1][1]),
    .dq_s1_copy(dq_copy[1][1]),
    .dq_s1_copy_tgt(dq_copy_tgt[1][1]),
    .da_valid(da_valid),
    .da_tag(da_tag),
    .qc_free0(qc_free0[1]),
    .qc_free1(qc_free1[1]),
    .qc_fc_valid(qc_fc_valid[1]),
    .qc_fc_tag(qc_fc_tag[1]),
    .qc_fc_tgt(qc_fc_tgt[1]),
    .qc_fc_busy(qc_fc_busy[1]),
    .fl_valid(flush_valid),
    .fl_rob(flush_rob),
    .lc_cancel(lc_cancel[1]),
    .iss_p0_valid(iss_c1_p0_valid),
    .iss_p0_payload(iss_c1_p0_payload),
    .iss_p0_dst(iss_c1_p0_dst),
    .iss_p0_src0(iss_c1_p0_src0),
    .iss_p0_src1(iss_c1_p0_src1),
    .iss_p0_copy(iss_c1_p0_copy),
    .iss_p0_copy_tgt(iss_c1_p0_copy_tgt),
    .iss_p1_valid(iss_c1_p1_valid),
    .iss_p1_payload(iss_c1_p1_payload),
    .iss_p1_dst(iss_c1_p1_dst),
    .iss_p1_src0(iss_c1_p1_src0),
    .iss_p1_src1(iss_c1_p1_src1),
    .iss_p1_copy(iss_c1_p1_copy),
    .iss_p1_copy_tgt(iss_c1_p1_copy_tgt),
    .res_valid(res_c1_valid),
    .res_tag(res_c1_tag),
    .ld_grant(ld_c1_grant),
    .ld_grant_tag(ld_c1_grant_tag),
    .rg_out_valid(rg_out_valid[1]),
    .rg_out_tag(rg_out_tag[1]),
    .rg_out_tgt(rg_out_tgt[1]),
    .rg_out_shadow(rg_out_shadow[1]),
    .rg_in_valid(rg_in_valid[1]),
    .rg_in_tag(rg_in_tag[1]),
    .rg_in_tgt(rg_in_tgt[1]),
    .pe_issue(pe_issue[1])
  );

  // cluster 2
  tiq_cluster u_cluster2 (
    .core_clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_dispatch),
    .scan_out(scan_c2),
    .cl_id(2'd2),
    .dq_s0_valid(dq_valid[2][0]),
    .dq_s0_payload(dq_payload[2][0]),
    .dq_s0_dst(dq_dst[2][0]),
    .dq_s0_dst_v(dq_dst_v[2][0]),
    .dq_s0_src0(dq_src0[2][0]),
    .dq_s0_src0_v(dq_src0_v[2][0]),
    .dq_s0_src0_pend(dq_src0_pend[2][0]),
    .dq_s0_src1(dq_src1[2][0]),
    .dq_s0_src1_v(dq_src1_v[2][0]),
    .dq_s0_src1_pend(dq_src1_pend[2][0]),
    .dq_s0_load(dq_load[2][0]),
    .dq_s0_lat(dq_lat[2][0]),
    .dq_s0_copy(dq_copy[2][0]),
    .dq_s0_copy_tgt(dq_copy_tgt[2][0]),
    .dq_s1_valid(dq_valid[2][1]),
    .dq_s1_payload(dq_payload[2][1]),
    .dq_s1_dst(dq_dst[2][1]),
    .dq_s1_dst_v(dq_dst_v[2][1]),
    .dq_s1_src0(dq_src0[2][1]),
    .dq_s1_src0_v(dq_src0_v[2][1]),
    .dq_s1_src0_pend(dq_src0_pend[2][1]),
    .dq_s1_src1(dq_src1[2][1]),
    .dq_s1_src1_v(dq_src1_v[2][1]),
    .dq_s1_src1_pend(dq_src1_pend[2][1]),
    .dq_s1_load(dq_load[2][1]),
    .dq_s1_lat(dq_lat[2][1]),
    .dq_s1_copy(dq_copy[2][1]),
    .dq_s1_copy_tgt(dq_copy_tgt[2][1]),
    .da_valid(da_valid),
    .da_tag(da_tag),
    .qc_free0(qc_free0[2]),
    .qc_free1(qc_free1[2]),
    .qc_fc_valid(qc_fc_valid[2]),
    .qc_fc_tag(qc_fc_tag[2]),
    .qc_fc_tgt(qc_fc_tgt[2]),
    .qc_fc_busy(qc_fc_busy[2]),
    .fl_valid(flush_valid),
    .fl_rob(flush_rob),
    .lc_cancel(lc_cancel[2]),
    .iss_p0_valid(iss_c2_p0_valid),
    .iss_p0_payload(iss_c2_p0_payload),
    .iss_p0_dst(iss_c2_p0_dst),
    .iss_p0_src0(iss_c2_p0_src0),
    .iss_p0_src1(iss_c2_p0_src1),
    .iss_p0_copy(iss_c2_p0_copy),
    .iss_p0_copy_tgt(iss_c2_p0_copy_tgt),
    .iss_p1_valid(iss_c2_p1_valid),
    .iss_p1_payload(iss_c2_p1_payload),
    .iss_p1_dst(iss_c2_p1_dst),
    .iss_p1_src0(iss_c2_p1_src0),
    .iss_p1_src1(iss_c2_p1_src1),
    .iss_p1_copy(iss_c2_p1_copy),
    .iss_p1_copy_tgt(iss_c2_p1_copy_tgt),
    .res_valid(res_c2_valid),
    .res_tag(res_c2_tag),
    .ld_grant(ld_c2_grant),
    .ld_grant_tag(ld_c2_grant_tag),
    .rg_out_valid(rg_out_valid[2]),
    .rg_out_tag(rg_out_tag[2]),
    .rg_out_tgt(rg_out_tgt[2]),
    .rg_out_shadow(rg_out_shadow[2]),
    .rg_in_valid(rg_in_valid[2]),
    .rg_in_tag(rg_in_tag[2]),
    .rg_in_tgt(rg_in_tgt[2]),
    .pe_issue(pe_issue[2])
  );

  // cluster 3
  tiq_cluster u_cluster3 (
    .core_clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_c2),
    .scan_out(scan_c3),
    .cl_id(2'd3),
    .dq_s0_valid(dq_valid[3][0]),
    .dq_s0_payload(dq_payload[3][0]),
    .dq_s0_dst(dq_dst[3][0]),
    .dq_s0_dst_v(dq_dst_v[3][0]),
    .dq_s0_src0(dq_src0[3][0]),
    .dq_s0_src0_v(dq_src0_v[3][0]),
    .dq_s0_src0_pend(dq_src0_pend[3][0]),
    .dq_s0_src1(dq_src1[3][0]),
    .dq_s0_src1_v(dq_src1_v[3][0]),
    .dq_s0_src1_pend(dq_src1_pend[3][0]),
    .dq_s0_load(dq_load[3][0]),
    .dq_s0_lat(dq_lat[3][0]),
    .dq_s0_copy(dq_copy[3][0]),
    .dq_s0_copy_tgt(dq_copy_tgt[3][0]),
    .dq_s1_valid(dq_valid[3][1]),
    .dq_s1_payload(dq_payload[3][1]),
    .dq_s1_dst(dq_dst[3][1]),
    .dq_s1_dst_v(dq_dst_v[3][1]),
    .dq_s1_src0(dq_src0[3][1]),
    .dq_s1_src0_v(dq_src0_v[3][1]),
    .dq_s1_src0_pend(dq_src0_pend[3][1]),
    .dq_s1_src1(dq_src1[3][1]),
    .dq_s1_src1_v(dq_src1_v[3][1]),
    .dq_s1_src1_pend(dq_src1_pend[3][1]),
    .dq_s1_load(dq_load[3][1]),
    .dq_s1_lat(dq_lat[3][1]),
    .dq_s1_copy(dq_copy[3][1]),
    .dq_s1_copy_tgt(dq_copy_tgt[3][1]),
    .da_valid(da_valid),
    .da_tag(da_tag),
    .qc_free0(qc_free0[3]),
    .qc_free1(qc_free1[3]),
    .qc_fc_valid(qc_fc_valid[3]),
    .qc_fc_tag(qc_fc_tag[3]),
    .qc_fc_tgt(qc_fc_tgt[3]),
    .qc_fc_busy(qc_fc_busy[3]),
    .fl_valid(flush_valid),
    .fl_rob(flush_rob),
    .lc_cancel(lc_cancel[3]),
    .iss_p0_valid(iss_c3_p0_valid),
    .iss_p0_payload(iss_c3_p0_payload),
    .iss_p0_dst(iss_c3_p0_dst),
    .iss_p0_src0(iss_c3_p0_src0),
    .iss_p0_src1(iss_c3_p0_src1),
    .iss_p0_copy(iss_c3_p0_copy),
    .iss_p0_copy_tgt(iss_c3_p0_copy_tgt),
    .iss_p1_valid(iss_c3_p1_valid),
    .iss_p1_payload(iss_c3_p1_payload),
    .iss_p1_dst(iss_c3_p1_dst),
    .iss_p1_src0(iss_c3_p1_src0),
    .iss_p1_src1(iss_c3_p1_src1),
    .iss_p1_copy(iss_c3_p1_copy),
    .iss_p1_copy_tgt(iss_c3_p1_copy_tgt),
    .res_valid(res_c3_valid),
    .res_tag(res_c3_tag),
    .ld_grant(ld_c3_grant),
    .ld_grant_tag(ld_c3_grant_tag),
    .rg_out_valid(rg_out_valid[3]),
    .rg_out_tag(rg_out_tag[3]),
    .rg_out_tgt(rg_out_tgt[3]),
    .rg_out_shadow(rg_out_shadow[3]),
    .rg_in_valid(rg_in_valid[3]),
    .rg_in_tag(rg_in_tag[3]),
    .rg_in_tgt(rg_in_tgt[3]),
    .pe_issue(pe_issue[3])
  );

  // Scan insertion adds the top's own segments, chain 8 among them.
  assign scan_out = {1'b0, scan_c3};

endmodule
