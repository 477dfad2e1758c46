// Execution side model

`timescale 1ns / 1ps

module tiq_neighbor
  import tiq_tb_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  int                   cycle,
  output logic [3:0][1:0]      res_valid,
  output logic [3:0][1:0][7:0] res_tag,
  output logic [3:0]           ld_cancel,
  output logic [3:0][7:0]      ld_cancel_tag
);

  // policy, set by the tests
  int miss_percent;
  int latency_min;
  int latency_max;
  int miss_latency_min;
  int miss_latency_max;
  bit held[REGISTERS];
  int release_cycle[REGISTERS];
  bit miss_next[REGISTERS];
  int bad_cancel_cycle;
  int bad_cancel_last;
  int bad_cancel_cluster;
  int bad_cancel_tag;
  int unsigned random_state;

  // results waiting to be announced
  int pending_issue[$];
  int pending_due[$];
  int planned_cancel[CLUSTERS][int];
  bit planned_miss[int];
  int cursor;
  int results_sent;
  int cancels_sent;

  initial begin
    miss_percent = 0;
    latency_min = 2;
    latency_max = 8;
    miss_latency_min = 1;
    miss_latency_max = 12;
    bad_cancel_cycle = -1;
    bad_cancel_last = -1;
    bad_cancel_cluster = 0;
    bad_cancel_tag = 0;
    cursor = 0;
    results_sent = 0;
    cancels_sent = 0;
    random_state = 32'h1234_5678;
    for (int r = 0; r < REGISTERS; r++) begin
      held[r] = 1'b0;
      release_cycle[r] = -1;
      miss_next[r] = 1'b0;
    end
    res_valid = '0;
    res_tag = '0;
    ld_cancel = '0;
    ld_cancel_tag = '0;
  end

  // xorshift, so that runs repeat whatever the scheduling
  function automatic int pick_between(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % unsigned'(high - low + 1));
  endfunction

  function automatic void seed(int value);
    random_state = 32'h9E37_79B9 ^ unsigned'(value * 7919 + 1);
  endfunction

  // hold results with this tag until released
  function automatic void hold(int register_number);
    held[register_number] = 1'b1;
    release_cycle[register_number] = -1;
  endfunction

  function automatic void release_at(int register_number, int at_cycle);
    release_cycle[register_number] = at_cycle;
  endfunction

  // the next load to this register misses
  function automatic void force_miss(int register_number);
    miss_next[register_number] = 1'b1;
  endfunction

  // cancels that match no grant, from one cycle to another
  function automatic void inject_bad_cancel(int cluster, int first_cycle, int last_cycle, int tag);
    bad_cancel_cluster = cluster;
    bad_cancel_cycle = first_cycle;
    bad_cancel_last = last_cycle;
    bad_cancel_tag = tag;
  endfunction

  function automatic bit idle();
    return pending_issue.size() == 0;
  endfunction

  // take new issues: loads get a hit or miss verdict, slow micro-ops a result time
  task automatic absorb_issues();
    while (cursor < tiq_tb.u_ref.log_size()) begin
      issue_record appearance;
      appearance = tiq_tb.u_ref.issue(tiq_tb.u_ref.log_entry(cursor));
      cursor++;
      if (appearance.copy || !appearance.dst_v) continue;
      if (appearance.load) begin
        bit miss;
        miss = miss_next[appearance.dst] || pick_between(0, 99) < miss_percent;
        miss_next[appearance.dst] = 1'b0;
        planned_cancel[appearance.cluster][appearance.cycle + 5] = appearance.id;
        planned_miss[appearance.id] = miss;
      end else if (appearance.lat[1]) begin
        pending_issue.push_back(appearance.id);
        pending_due.push_back(appearance.cycle + pick_between(latency_min, latency_max));
      end
    end
  endtask

  // Cancel every missed load five cycles after its grant, unless the execution side has
  // discarded that issue: one voided by an earlier cancel, or one younger than a flush on the
  // pins by then. A discarded load issue is never cancelled (interface description, section
  // Loads), and then it gets no result on res_ either.
  task automatic drive_cancels();
    ld_cancel = '0;
    ld_cancel_tag = '0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      issue_record appearance;
      int flush_cycle;
      bit discarded;
      if (!planned_cancel[cluster].exists(cycle)) continue;
      appearance = tiq_tb.u_ref.issue(planned_cancel[cluster][cycle]);
      planned_cancel[cluster].delete(cycle);
      if (!appearance.resolved) $display("BENCH FAIL cycle %0d: load shadow still open at its cancel", cycle);
      flush_cycle = tiq_tb.u_ref.uop_flush_cycle(appearance.uop_id);
      discarded = appearance.is_void || (flush_cycle >= 0 && flush_cycle <= cycle);
      if (!discarded && planned_miss[appearance.id]) begin
        ld_cancel[cluster] = 1'b1;
        ld_cancel_tag[cluster] = 8'(appearance.dst);
        cancels_sent++;
        pending_issue.push_back(appearance.id);
        pending_due.push_back(cycle + pick_between(miss_latency_min, miss_latency_max));
      end
    end
    if (cycle >= bad_cancel_cycle && cycle <= bad_cancel_last && !ld_cancel[bad_cancel_cluster]) begin
      ld_cancel[bad_cancel_cluster] = 1'b1;
      ld_cancel_tag[bad_cancel_cluster] = 8'(bad_cancel_tag);
    end
  endtask

  // announce due results, two a cluster a cycle; void issues get none, flushed ones only early
  task automatic drive_results();
    int lanes[CLUSTERS];
    int keep_issue[$];
    int keep_due[$];
    res_valid = '0;
    res_tag = '0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) lanes[cluster] = 0;
    foreach (pending_issue[i]) begin
      issue_record appearance;
      int flush_cycle;
      bit send;
      bit drop;
      appearance = tiq_tb.u_ref.issue(pending_issue[i]);
      flush_cycle = tiq_tb.u_ref.uop_flush_cycle(appearance.uop_id);
      drop = appearance.resolved && appearance.is_void;
      drop |= flush_cycle >= 0 && cycle > flush_cycle + FLUSH_RES_SLACK;
      send = !drop && appearance.resolved && pending_due[i] <= cycle && lanes[appearance.cluster] < 2;
      if (send && held[appearance.dst]) send = release_cycle[appearance.dst] >= 0 && cycle >= release_cycle[appearance.dst];
      if (send) begin
        res_valid[appearance.cluster][lanes[appearance.cluster]] = 1'b1;
        res_tag[appearance.cluster][lanes[appearance.cluster]] = 8'(appearance.dst);
        lanes[appearance.cluster]++;
        held[appearance.dst] = 1'b0;
        results_sent++;
      end else if (!drop) begin
        keep_issue.push_back(pending_issue[i]);
        keep_due.push_back(pending_due[i]);
      end
    end
    pending_issue = keep_issue;
    pending_due = keep_due;
  endtask

  // drive for the cycle that has just begun
  always begin
    @(posedge core_clk);
    #0.1;
    if (!rst_n) begin
      pending_issue.delete();
      pending_due.delete();
      for (int cluster = 0; cluster < CLUSTERS; cluster++) planned_cancel[cluster].delete();
      cursor = 0;
      res_valid = '0;
      res_tag = '0;
      ld_cancel = '0;
      ld_cancel_tag = '0;
    end else begin
      absorb_issues();
      drive_cancels();
      drive_results();
    end
  end

endmodule
