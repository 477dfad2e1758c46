// Insertion stage

module cl_ins
  import tiq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  slot_t [1:0]                      slot,
  input  logic                             fl_valid,
  input  logic [ROB_W-1:0]                 fl_rob,
  input  logic                             cancel,
  input  logic [WAKEUPS-1:0]               wake_valid,
  input  logic [WAKEUPS*TAG_W-1:0]         wake_tag,
  input  logic [WAKEUPS-1:0]               wake_exposed,
  input  logic [WAKEUPS*SHADOW_CYCLES-1:0] wake_shadow,
  output logic [4*TAG_W-1:0]               lookup_tag,
  input  logic [3:0]                       lookup_ready,
  input  logic [4*SHADOW_CYCLES-1:0]       lookup_shadow,
  output logic [1:0]                       write_valid,
  output logic [1:0]                       write_report,
  output logic [2*PAYLOAD_W-1:0]           write_payload,
  output logic [2*TAG_W-1:0]               write_dst,
  output logic [1:0]                       write_dst_v,
  output logic [1:0]                       write_load,
  output logic [3:0]                       write_lat,
  output logic [1:0]                       write_copy,
  output logic [3:0]                       write_copy_tgt,
  output logic [4*TAG_W-1:0]               write_src_tag,
  output logic [3:0]                       write_src_ready,
  output logic [4*SHADOW_CYCLES-1:0]       write_src_shadow,
  output logic [1:0]                       write_held,
  output logic [1:0]                       write_busy,
  output logic [3:0]                       dropped,
  output logic                             report_busy
);

  // first insertion cycle
  logic [1:0]           first_valid_q;
  logic [1:0]           first_report_q;
  logic [PAYLOAD_W-1:0] first_payload_q [2];
  logic [TAG_W-1:0]     first_dst_q [2];
  logic [1:0]           first_dst_v_q;
  logic [1:0]           first_load_q;
  logic [1:0]           first_lat_q [2];
  logic [1:0]           first_copy_q;
  logic [1:0]           first_copy_tgt_q [2];
  logic [TAG_W-1:0]     first_src_tag_q [4];
  logic [3:0]           first_src_used_q;
  logic [3:0]           first_src_pend_q;

  // second insertion cycle
  logic [1:0]               second_valid_q;
  logic [1:0]               second_report_q;
  logic [PAYLOAD_W-1:0]     second_payload_q [2];
  logic [TAG_W-1:0]         second_dst_q [2];
  logic [1:0]               second_dst_v_q;
  logic [1:0]               second_load_q;
  logic [1:0]               second_lat_q [2];
  logic [1:0]               second_copy_q;
  logic [1:0]               second_copy_tgt_q [2];
  logic [TAG_W-1:0]         second_src_tag_q [4];
  logic [3:0]               second_src_ready_q;
  logic [SHADOW_CYCLES-1:0] second_src_shadow_q [4];

  logic [1:0] flush_slot;
  logic [1:0] flush_first;
  logic [1:0] flush_second;
  logic [1:0] first_valid_next;
  logic [1:0] first_report_next;
  logic [1:0] second_valid_next;
  logic [1:0] second_report_next;

  logic [3:0]               first_ready_next;
  logic [SHADOW_CYCLES-1:0] first_shadow_next [4];
  logic [3:0]               second_ready_next;
  logic [SHADOW_CYCLES-1:0] second_shadow_next [4];

  // compare every stage with the flush
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      flush_slot[s] = fl_valid & younger(slot[s].payload[ROB_W-1:0], fl_rob);
      flush_first[s] = fl_valid & younger(first_payload_q[s][ROB_W-1:0], fl_rob);
      flush_second[s] = fl_valid & younger(second_payload_q[s][ROB_W-1:0], fl_rob);
    end
  end

  // A flushed copy goes on down the stages as a report, so that its register
  // and target reach the entry array and the flushed-copy report from there.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      first_valid_next[s] = slot[s].valid & ~flush_slot[s];
      first_report_next[s] = slot[s].valid & flush_slot[s] & slot[s].copy;
      second_valid_next[s] = first_valid_q[s] & ~flush_first[s];
      second_report_next[s] = first_report_q[s] | (first_valid_q[s] & flush_first[s] & first_copy_q[s]);
      write_valid[s] = second_valid_q[s] & ~flush_second[s];
      write_report[s] = second_report_q[s] | (second_valid_q[s] & flush_second[s] & second_copy_q[s]);
    end
  end

  // count slots dropped by the flush
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      dropped[2*s +: 2] = 2'(slot[s].valid & flush_slot[s]) + 2'(first_valid_q[s] & flush_first[s]) + 2'(second_valid_q[s] & flush_second[s]);
    end
  end

  // Busy takes the flush without its compare, so it counts every copy in
  // the flush cycle. Dispatch holds in the cycle that sees it anyway.
  assign report_busy = (|first_report_q) | (fl_valid & (|{slot[1].valid & slot[1].copy, slot[0].valid & slot[0].copy, first_valid_q & first_copy_q}));
  assign write_held = second_valid_q;
  assign write_busy = second_report_q | ({2{fl_valid}} & second_valid_q & second_copy_q);

  // capture the slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid_q <= '0;
      first_report_q <= '0;
      second_valid_q <= '0;
      second_report_q <= '0;
    end else begin
      first_valid_q <= first_valid_next;
      first_report_q <= first_report_next;
      second_valid_q <= second_valid_next;
      second_report_q <= second_report_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      first_payload_q[s] <= slot[s].payload;
      first_dst_q[s] <= slot[s].dst;
      first_dst_v_q[s] <= slot[s].dst_v;
      first_load_q[s] <= slot[s].load;
      first_lat_q[s] <= slot[s].lat;
      first_copy_q[s] <= slot[s].copy;
      first_copy_tgt_q[s] <= slot[s].copy_tgt;
    end
  end

  // zero unused source tags, which the issue port shows as 0
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      first_src_tag_q[2*s] <= slot[s].src0 & {TAG_W{slot[s].src0_v}};
      first_src_used_q[2*s] <= slot[s].src0_v;
      first_src_pend_q[2*s] <= slot[s].src0_v & slot[s].src0_pend;
      first_src_tag_q[2*s+1] <= slot[s].src1 & {TAG_W{slot[s].src1_v}};
      first_src_used_q[2*s+1] <= slot[s].src1_v;
      first_src_pend_q[2*s+1] <= slot[s].src1_v & slot[s].src1_pend;
    end
  end

  // look up the first-cycle sources
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      lookup_tag[q*TAG_W +: TAG_W] = first_src_tag_q[q];
    end
  end

  // A pending source skips the lookup and the wake-ups of its first cycle,
  // because the value it finds there may belong to the register's last writer.
  for (genvar q = 0; q < 4; q++) begin : g_first
    logic                     ready_next;
    logic [SHADOW_CYCLES-1:0] shadow_next;

    cl_source u_source (
      .tag(first_src_tag_q[q]),
      .ready(~first_src_used_q[q] | lookup_ready[q]),
      .shadow(lookup_shadow[q*SHADOW_CYCLES +: SHADOW_CYCLES] & {SHADOW_CYCLES{first_src_used_q[q]}}),
      .cancel(cancel),
      .wake_valid(wake_valid),
      .wake_tag(wake_tag),
      .wake_exposed(wake_exposed),
      .wake_shadow(wake_shadow),
      .ready_next(ready_next),
      .shadow_next(shadow_next)
    );

    assign first_ready_next[q] = ready_next & ~first_src_pend_q[q];
    assign first_shadow_next[q] = shadow_next & {SHADOW_CYCLES{~first_src_pend_q[q]}};
  end

  // advance to the second cycle
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      second_payload_q[s] <= first_payload_q[s];
      second_dst_q[s] <= first_dst_q[s];
      second_dst_v_q[s] <= first_dst_v_q[s];
      second_load_q[s] <= first_load_q[s];
      second_lat_q[s] <= first_lat_q[s];
      second_copy_q[s] <= first_copy_q[s];
      second_copy_tgt_q[s] <= first_copy_tgt_q[s];
    end
    for (int q = 0; q < 4; q++) begin
      second_src_tag_q[q] <= first_src_tag_q[q];
      second_src_ready_q[q] <= first_ready_next[q];
      second_src_shadow_q[q] <= first_shadow_next[q];
    end
  end

  // wake the second-cycle sources
  for (genvar q = 0; q < 4; q++) begin : g_second
    cl_source u_source (
      .tag(second_src_tag_q[q]),
      .ready(second_src_ready_q[q]),
      .shadow(second_src_shadow_q[q]),
      .cancel(cancel),
      .wake_valid(wake_valid),
      .wake_tag(wake_tag),
      .wake_exposed(wake_exposed),
      .wake_shadow(wake_shadow),
      .ready_next(second_ready_next[q]),
      .shadow_next(second_shadow_next[q])
    );
  end

  // hand the entry to its sub-queue
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      write_payload[s*PAYLOAD_W +: PAYLOAD_W] = second_payload_q[s];
      write_dst[s*TAG_W +: TAG_W] = second_dst_q[s];
      write_dst_v[s] = second_dst_v_q[s];
      write_load[s] = second_load_q[s];
      write_lat[2*s +: 2] = second_lat_q[s];
      write_copy[s] = second_copy_q[s];
      write_copy_tgt[2*s +: 2] = second_copy_tgt_q[s];
    end
    for (int q = 0; q < 4; q++) begin
      write_src_tag[q*TAG_W +: TAG_W] = second_src_tag_q[q];
      write_src_ready[q] = second_ready_next[q];
      write_src_shadow[q*SHADOW_CYCLES +: SHADOW_CYCLES] = second_shadow_next[q];
    end
  end

endmodule
