// tikopia-iq top-level testbench

`timescale 1ns / 1ps

module tiq_tb;
  import tiq_tb_pkg::*;

  // clocks and resets
  logic core_clk;
  logic cfg_clk;
  logic rst_n;
  logic cfg_rst_n;
  real core_half;
  real cfg_phase;
  int cycle;

  // pins
  logic [3:0]           rn_valid;
  logic [359:0]         rn_uop;
  logic [2:0]           rn_credit;
  logic                 fl_valid;
  logic [8:0]           fl_rob;
  logic [7:0]           iss_valid;
  logic [7:0][45:0]     iss_payload;
  logic [7:0][7:0]      iss_dst;
  logic [7:0][7:0]      iss_src0;
  logic [7:0][7:0]      iss_src1;
  logic [7:0]           iss_copy;
  logic [7:0][1:0]      iss_copy_tgt;
  logic [3:0][1:0]      res_valid;
  logic [3:0][1:0][7:0] res_tag;
  logic [3:0]           ld_grant;
  logic [3:0][7:0]      ld_grant_tag;
  logic [3:0]           ld_cancel;
  logic [3:0][7:0]      ld_cancel_tag;
  logic                 cfg_req;
  logic                 cfg_we;
  logic [7:0]           cfg_addr;
  logic [31:0]          cfg_wdata;
  logic                 cfg_ack;
  logic [31:0]          cfg_rdata;
  logic                 scan_en;
  logic [8:0]           scan_in;
  logic [8:0]           scan_out;

  // run state
  string test_name;
  int seed;
  int miss_percent;
  int errors;
  int watchdog_limit;
  int drops;
  int credit_log[int];
  int steer_mismatches;
  int result_seen[CLUSTERS][int];

  tiq_top dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .rn_valid(rn_valid),
    .rn_uop(rn_uop),
    .rn_credit(rn_credit),
    .fl_valid(fl_valid),
    .fl_rob(fl_rob),
    .iss_c0_p0_valid(iss_valid[0]),
    .iss_c0_p0_payload(iss_payload[0]),
    .iss_c0_p0_dst(iss_dst[0]),
    .iss_c0_p0_src0(iss_src0[0]),
    .iss_c0_p0_src1(iss_src1[0]),
    .iss_c0_p0_copy(iss_copy[0]),
    .iss_c0_p0_copy_tgt(iss_copy_tgt[0]),
    .iss_c0_p1_valid(iss_valid[1]),
    .iss_c0_p1_payload(iss_payload[1]),
    .iss_c0_p1_dst(iss_dst[1]),
    .iss_c0_p1_src0(iss_src0[1]),
    .iss_c0_p1_src1(iss_src1[1]),
    .iss_c0_p1_copy(iss_copy[1]),
    .iss_c0_p1_copy_tgt(iss_copy_tgt[1]),
    .iss_c1_p0_valid(iss_valid[2]),
    .iss_c1_p0_payload(iss_payload[2]),
    .iss_c1_p0_dst(iss_dst[2]),
    .iss_c1_p0_src0(iss_src0[2]),
    .iss_c1_p0_src1(iss_src1[2]),
    .iss_c1_p0_copy(iss_copy[2]),
    .iss_c1_p0_copy_tgt(iss_copy_tgt[2]),
    .iss_c1_p1_valid(iss_valid[3]),
    .iss_c1_p1_payload(iss_payload[3]),
    .iss_c1_p1_dst(iss_dst[3]),
    .iss_c1_p1_src0(iss_src0[3]),
    .iss_c1_p1_src1(iss_src1[3]),
    .iss_c1_p1_copy(iss_copy[3]),
    .iss_c1_p1_copy_tgt(iss_copy_tgt[3]),
    .iss_c2_p0_valid(iss_valid[4]),
    .iss_c2_p0_payload(iss_payload[4]),
    .iss_c2_p0_dst(iss_dst[4]),
    .iss_c2_p0_src0(iss_src0[4]),
    .iss_c2_p0_src1(iss_src1[4]),
    .iss_c2_p0_copy(iss_copy[4]),
    .iss_c2_p0_copy_tgt(iss_copy_tgt[4]),
    .iss_c2_p1_valid(iss_valid[5]),
    .iss_c2_p1_payload(iss_payload[5]),
    .iss_c2_p1_dst(iss_dst[5]),
    .iss_c2_p1_src0(iss_src0[5]),
    .iss_c2_p1_src1(iss_src1[5]),
    .iss_c2_p1_copy(iss_copy[5]),
    .iss_c2_p1_copy_tgt(iss_copy_tgt[5]),
    .iss_c3_p0_valid(iss_valid[6]),
    .iss_c3_p0_payload(iss_payload[6]),
    .iss_c3_p0_dst(iss_dst[6]),
    .iss_c3_p0_src0(iss_src0[6]),
    .iss_c3_p0_src1(iss_src1[6]),
    .iss_c3_p0_copy(iss_copy[6]),
    .iss_c3_p0_copy_tgt(iss_copy_tgt[6]),
    .iss_c3_p1_valid(iss_valid[7]),
    .iss_c3_p1_payload(iss_payload[7]),
    .iss_c3_p1_dst(iss_dst[7]),
    .iss_c3_p1_src0(iss_src0[7]),
    .iss_c3_p1_src1(iss_src1[7]),
    .iss_c3_p1_copy(iss_copy[7]),
    .iss_c3_p1_copy_tgt(iss_copy_tgt[7]),
    .res_c0_valid(res_valid[0]),
    .res_c0_tag(res_tag[0]),
    .res_c1_valid(res_valid[1]),
    .res_c1_tag(res_tag[1]),
    .res_c2_valid(res_valid[2]),
    .res_c2_tag(res_tag[2]),
    .res_c3_valid(res_valid[3]),
    .res_c3_tag(res_tag[3]),
    .ld_c0_grant(ld_grant[0]),
    .ld_c0_grant_tag(ld_grant_tag[0]),
    .ld_c0_cancel(ld_cancel[0]),
    .ld_c0_cancel_tag(ld_cancel_tag[0]),
    .ld_c1_grant(ld_grant[1]),
    .ld_c1_grant_tag(ld_grant_tag[1]),
    .ld_c1_cancel(ld_cancel[1]),
    .ld_c1_cancel_tag(ld_cancel_tag[1]),
    .ld_c2_grant(ld_grant[2]),
    .ld_c2_grant_tag(ld_grant_tag[2]),
    .ld_c2_cancel(ld_cancel[2]),
    .ld_c2_cancel_tag(ld_cancel_tag[2]),
    .ld_c3_grant(ld_grant[3]),
    .ld_c3_grant_tag(ld_grant_tag[3]),
    .ld_c3_cancel(ld_cancel[3]),
    .ld_c3_cancel_tag(ld_cancel_tag[3]),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  tiq_ref u_ref (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .rn_valid(rn_valid),
    .rn_uop(rn_uop),
    .rn_credit(rn_credit),
    .fl_valid(fl_valid),
    .fl_rob(fl_rob),
    .iss_valid(iss_valid),
    .iss_payload(iss_payload),
    .iss_dst(iss_dst),
    .iss_src0(iss_src0),
    .iss_src1(iss_src1),
    .iss_copy(iss_copy),
    .iss_copy_tgt(iss_copy_tgt),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .ld_grant(ld_grant),
    .ld_grant_tag(ld_grant_tag),
    .ld_cancel(ld_cancel),
    .ld_cancel_tag(ld_cancel_tag)
  );

  tiq_neighbor u_neighbor (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .ld_cancel(ld_cancel),
    .ld_cancel_tag(ld_cancel_tag)
  );

  tiq_rename u_rename (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .cycle(cycle),
    .rn_credit(rn_credit),
    .rn_valid(rn_valid),
    .rn_uop(rn_uop),
    .fl_valid(fl_valid),
    .fl_rob(fl_rob)
  );

  tiq_cfg u_cfg (
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .rst_n(rst_n),
    .cycle(cycle),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // core clock at the period given to the run
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) period = 1.111;
    core_half = period / 2.0;
    core_clk = 1'b0;
    forever #(core_half) core_clk = ~core_clk;
  end

  // register-port clock, 10 ns, started at a phase that is no multiple of the core period
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    cfg_phase = 0.37 + 0.613 * real'(phase_seed % 7) / 7.0;
    cfg_clk = 1'b0;
    #(cfg_phase);
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  always @(posedge core_clk) cycle++;

  // credits per cycle, for the exact sequences
  always @(negedge core_clk) credit_log[cycle] = int'(rn_credit);

  // cycle of the last result tag on each cluster
  always @(negedge core_clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (res_valid[c][lane]) result_seen[c][int'(res_tag[c][lane])] = cycle;
      end
    end
  end

  // watchdog
  always @(posedge core_clk) begin
    if (cycle > watchdog_limit) begin
      $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // step to just after the drivers of the next cycle
  task automatic tick(int count = 1);
    repeat (count) @(posedge core_clk);
    #0.2;
  endtask

  function automatic void check(bit condition, string reason);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // queue a group, wait until it leaves, give its first id and send cycle
  task automatic send(uop_t ops[$], output int first, output int at);
    int waited;
    first = u_rename.push_group(ops);
    waited = 0;
    while (!u_rename.sent_cycle.exists(first) && waited < 600) begin
      tick();
      waited++;
    end
    if (!u_rename.sent_cycle.exists(first)) begin
      check(1'b0, $sformatf("group of micro-op %0d not sent within 600 cycles", first));
      u_rename.discard_queue();
      at = cycle;
      return;
    end
    at = u_rename.sent_cycle[first];
  endtask

  task automatic send_one(uop_t op, output int id, output int at);
    uop_t ops[$];
    ops.push_back(op);
    send(ops, id, at);
  endtask

  // exact: the n-th issue of a micro-op, or its last with n = -1
  function automatic void expect_issue(int id, int at, int cluster, int port, string what, int n = -1);
    int got;
    got = u_ref.issue_cycle(id, n);
    check(got == at, $sformatf("%s: issued at %0d, expected %0d", what, got, at));
    if (cluster >= 0) check(u_ref.cluster_of(id) == cluster, $sformatf("%s: in C%0d, expected C%0d", what, u_ref.cluster_of(id), cluster));
    if (port >= 0) check(u_ref.port_of(id) == port, $sformatf("%s: on port %0d, expected %0d", what, u_ref.port_of(id), port));
  endfunction

  // exact: the n-th issue of the copy of a register made for a micro-op, and its port if given
  function automatic void expect_copy(int causer, int register_number, int at, int cluster, int target, string what, int n = 0,
                                      int port = -1);
    issue_record copy;
    copy = u_ref.copy_issue(causer, register_number, n);
    if (copy == null) begin
      check(1'b0, $sformatf("%s: no copy of r%0d", what, register_number));
      return;
    end
    check(copy.cycle == at, $sformatf("%s: copy issued at %0d, expected %0d", what, copy.cycle, at));
    check(copy.cluster == cluster, $sformatf("%s: copy in C%0d, expected C%0d", what, copy.cluster, cluster));
    check(copy.target == target, $sformatf("%s: copy to C%0d, expected C%0d", what, copy.target, target));
    if (port >= 0) check(copy.port == port, $sformatf("%s: copy on port %0d, expected %0d", what, copy.port, port));
  endfunction

  // steering checks are counted apart, so that a design on another rule shows as one summary
  function automatic void steer_check(bit condition, string reason);
    if (condition) return;
    errors++;
    steer_mismatches++;
    if (steer_mismatches <= 30) $display("BENCH FAIL cycle %0d: steering: %s", cycle, reason);
  endfunction

  // the bench's steering model must agree with the directed cases worked out by hand
  function automatic void expect_rule(steer_result plan[$], int p, int step, int cluster, int sub_queue, int copies, string what);
    check(plan[p].cycle == step && plan[p].cluster == cluster && plan[p].sub_queue == sub_queue && plan[p].copy_register.size() == copies,
          $sformatf("%s: the bench's steering model gives S cycle %0d, C%0d sub-queue %0d, %0d copies", what, plan[p].cycle, plan[p].cluster, plan[p].sub_queue, plan[p].copy_register.size()));
  endfunction

  // plan a group against the rule from the present table and counts, then send it
  task automatic send_planned(uop_t ops[$], int enable, bit balance, output int first, output int at, ref steer_result plan[$]);
    u_ref.steer_sync();
    u_ref.steer_group(ops, enable, balance, plan);
    send(ops, first, at);
  endtask

  // true when the rule dispatches the whole group
  function automatic bit plan_complete(steer_result plan[$]);
    foreach (plan[p]) if (plan[p].cycle < 0) return 1'b0;
    return 1'b1;
  endfunction

  // pick-to-pick latency of a producer with a fixed one, -1 otherwise
  function automatic int fixed_latency(uop_t op);
    if (op.load) return LOAD_USE;
    if (op.lat == LAT_ONE) return ONE_CYCLE_USE;
    if (op.lat == LAT_THREE) return THREE_CYCLE_USE;
    return -1;
  endfunction

  // exact: placement, copies and dispatch cycle of a group against the steering rule
  function automatic void check_steering(uop_t ops[$], steer_result plan[$], int first, int at, string what);
    int entry_key[$];
    int entry_cycle[$];
    bit entry_ready[$];
    int entry_owner[$];
    int entry_copy[$];
    int exact_issue[STEER_SLOTS];
    bit uop_blocked[STEER_SLOTS];

    // cluster, sub-queue and copies
    foreach (plan[p]) begin
      string name;
      name = $sformatf("%s, micro-op %0d", what, p);
      exact_issue[p] = -1;
      uop_blocked[p] = 1'b1;
      if (plan[p].cycle < 0) begin
        steer_check(u_ref.times_issued(first + p) == 0, $sformatf("%s issued, but the rule never dispatches it", name));
        continue;
      end
      steer_check(u_ref.cluster_of(first + p) == plan[p].cluster && u_ref.port_of(first + p) == plan[p].sub_queue,
                  $sformatf("%s went to C%0d sub-queue %0d, the rule gives C%0d sub-queue %0d", name, u_ref.cluster_of(first + p),
                            u_ref.port_of(first + p), plan[p].cluster, plan[p].sub_queue));
      steer_check(u_ref.copy_count(first + p) == plan[p].copy_register.size(),
                  $sformatf("%s made %0d copies, the rule gives %0d", name, u_ref.copy_count(first + p), plan[p].copy_register.size()));
      foreach (plan[p].copy_register[i]) begin
        issue_record copy;
        copy = u_ref.copy_issue(first + p, plan[p].copy_register[i]);
        if (copy == null) begin
          steer_check(1'b0, $sformatf("%s has no copy of r%0d", name, plan[p].copy_register[i]));
          continue;
        end
        steer_check(copy.cluster == plan[p].copy_home[i] && copy.port == plan[p].copy_queue[i] && copy.target == plan[p].cluster,
                    $sformatf("%s: copy of r%0d in C%0d sub-queue %0d to C%0d, the rule gives C%0d sub-queue %0d to C%0d", name,
                              plan[p].copy_register[i], copy.cluster, copy.port, copy.target, plan[p].copy_home[i], plan[p].copy_queue[i], plan[p].cluster));
      end
    end

    // insertions in age order, each ready at insertion or not
    foreach (plan[p]) begin
      bit ready;
      if (plan[p].cycle < 0) continue;
      ready = plan[p].copy_register.size() == 0;
      if (ops[p].src0_v && !plan[p].ready[0]) ready = 1'b0;
      if (ops[p].src1_v && !plan[p].ready[1]) ready = 1'b0;
      entry_key.push_back(2 * plan[p].cluster + plan[p].sub_queue);
      entry_cycle.push_back(plan[p].cycle);
      entry_ready.push_back(ready);
      entry_owner.push_back(p);
      entry_copy.push_back(-1);
      foreach (plan[p].copy_register[i]) begin
        entry_key.push_back(2 * plan[p].copy_home[i] + plan[p].copy_queue[i]);
        entry_cycle.push_back(plan[p].cycle);
        entry_ready.push_back(plan[p].copy_ready[i]);
        entry_owner.push_back(p);
        entry_copy.push_back(i);
      end
    end

    // a ready entry issues four cycles after its S cycle unless an older waiting one shares its sub-queue
    foreach (entry_key[e]) begin
      bit blocked;
      int got;
      int expected;
      string name;
      blocked = 1'b0;
      foreach (entry_key[f]) if (entry_key[f] == entry_key[e] && entry_cycle[f] < entry_cycle[e] && !entry_ready[f]) blocked = 1'b1;
      if (entry_copy[e] < 0) uop_blocked[entry_owner[e]] = blocked;
      if (entry_copy[e] < 0) begin
        got = u_ref.issue_cycle(first + entry_owner[e], 0);
        name = $sformatf("%s, micro-op %0d", what, entry_owner[e]);
      end else begin
        issue_record copy;
        copy = u_ref.copy_issue(first + entry_owner[e], plan[entry_owner[e]].copy_register[entry_copy[e]]);
        got = copy == null ? -1 : copy.cycle;
        name = $sformatf("%s, copy of r%0d for micro-op %0d", what, plan[entry_owner[e]].copy_register[entry_copy[e]], entry_owner[e]);
      end
      if (got < 0) continue;
      expected = at + SEND_TO_ISSUE + entry_cycle[e];
      if (entry_ready[e] && !blocked) begin
        steer_check(got == expected, $sformatf("%s issued at %0d; dispatched in S cycle %0d by the rule, it issues at %0d", name, got, entry_cycle[e], expected));
        if (entry_copy[e] < 0) exact_issue[entry_owner[e]] = got;
      end else begin
        steer_check(got >= expected, $sformatf("%s issued at %0d, before its S cycle %0d allows (%0d)", name, got, entry_cycle[e], expected));
      end
    end

    // a follower has pend set and wakes on the producer that left with it
    foreach (plan[p]) begin
      int producer;
      bit plain;
      int latency;
      if (plan[p].cycle < 0 || !(plan[p].pend[0] || plan[p].pend[1]) || plan[p].copy_register.size() != 0 || uop_blocked[p]) continue;
      producer = -1;
      plain = 1'b1;
      for (int s = 0; s < 2; s++) begin
        bit valid;
        int register_number;
        valid = s == 0 ? ops[p].src0_v : ops[p].src1_v;
        register_number = s == 0 ? int'(ops[p].src0) : int'(ops[p].src1);
        if (!valid) continue;
        if (!plan[p].pend[s]) begin
          if (!plan[p].ready[s]) plain = 1'b0;
          continue;
        end
        for (int q = p - 1; q >= 0; q--) begin
          if (ops[q].dst_v && int'(ops[q].dst) == register_number) begin
            if (producer >= 0 && producer != q) plain = 1'b0;
            producer = q;
            break;
          end
        end
      end
      if (!plain || producer < 0 || exact_issue[producer] < 0) continue;
      latency = fixed_latency(ops[producer]);
      if (latency < 0) continue;
      steer_check(u_ref.issue_cycle(first + p, 0) == exact_issue[producer] + latency,
                  $sformatf("%s, micro-op %0d: follower issued at %0d, %0d cycles after its producer, which left dispatch with it", what, p,
                            u_ref.issue_cycle(first + p, 0), u_ref.issue_cycle(first + p, 0) - exact_issue[producer]));
    end
  endfunction

  // wait until every micro-op of a group is done and its entries have come back
  task automatic wait_done(int first, int count, string what, int limit = 400);
    int waited;
    bit all_done;
    waited = 0;
    all_done = 1'b0;
    while (!all_done && waited < limit) begin
      all_done = 1'b1;
      for (int i = 0; i < count; i++) all_done &= u_ref.uop_done(first + i);
      tick();
      waited++;
    end
    check(all_done, $sformatf("%s: group of micro-op %0d not done within %0d cycles", what, first, limit));
    tick(12);
  endtask

  // A group that the design never dispatches would hold S for good, so it is flushed after its
  // failed checks and the run goes on with the next case.
  task automatic flush_if_stuck(int first, int count, string what);
    bit stuck;
    int point;
    stuck = 1'b0;
    for (int i = 0; i < count; i++) stuck |= !u_ref.uop_settled(first + i);
    if (!stuck) return;
    check(1'b0, $sformatf("%s: group of micro-op %0d still in dispatch; flushed to go on", what, first));
    point = (int'(u_rename.pushed_rob[first]) + ROB_TAGS - 1) % ROB_TAGS;
    u_rename.flush(point);
    settle("group flushed out of dispatch");
  endtask

  // wait until rename has sent everything queued
  task automatic drain_queue(int limit = 600);
    int waited;
    waited = 0;
    while (!u_rename.queue_empty() && waited < limit) begin
      tick();
      waited++;
    end
    if (!u_rename.queue_empty()) begin
      check(1'b0, $sformatf("rename could not send its queue within %0d cycles; rename holds %0d credits", limit, u_rename.credits));
      u_rename.discard_queue();
    end
  endtask

  // wait until every micro-op is done and the credits are home
  task automatic settle(string what, int limit = 1500);
    int waited;

    // let the model see the last sends first
    tick(2);
    waited = 0;
    while (waited < limit && !(u_rename.queue_empty() && u_ref.report_unsettled(1'b0) == 0 &&
                               u_ref.unresolved_count() == 0 && u_neighbor.idle())) begin
      tick();
      waited++;
    end
    tick(12);
    if (waited >= limit) begin
      check(1'b0, $sformatf("%s: micro-ops still not done after %0d cycles", what, limit));
      void'(u_ref.report_unsettled(1'b1));
    end

    // exact: every slot comes back to rename
    check(u_rename.credits == INBUF_SLOTS - drops, $sformatf("%s: rename holds %0d credits at rest, expected %0d", what, u_rename.credits, INBUF_SLOTS - drops));
    note($sformatf("%s: settled", what));
  endtask

  // register port tasks
  task automatic read_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    u_cfg.read(address, value);
    check(value == expected, $sformatf("%s: read %h from %h, expected %h", what, value, address, expected));
  endtask

  // a new ENABLE may steer from the request on, and steers alone from the acknowledge on
  task automatic set_ctrl(logic [31:0] value);
    u_ref.set_enable(u_ref.enable_now() | int'(value[3:0]));
    u_cfg.write(ADDR_CTRL, value);
    u_ref.set_enable(int'(value[3:0]));
  endtask

  task automatic core_reset(int length);
    rst_n = 1'b0;
    tick(length);
    rst_n = 1'b1;
    drops = 0;
  endtask

  // sustained dispatch and a full-width issue burst
  task automatic test_workload();
    int window_start;
    int window_credits;
    int window_issues;
    int burst_start;
    int burst_issues;
    int first;
    int at;
    uop_t ops[$];

    note("workload: independent micro-ops, rename always offering");
    u_rename.generate_independent = 1'b1;
    u_rename.live_target = 0;
    u_rename.generate_on = 1'b1;
    tick(200);

    // steady window of 512 cycles
    window_start = cycle;
    window_credits = 0;
    window_issues = 0;
    for (int i = 0; i < 512; i++) begin
      tick();
      window_credits += credit_log[cycle - 1];
    end
    window_issues = u_ref.issue_history[cycle - 1] - u_ref.issue_history[window_start - 1];
    $display("FIGURE dispatch_per_cycle %0.2f", real'(window_credits) / 512.0);
    note($sformatf("workload: %0d slots returned and %0d issues in %0d cycles", window_credits, window_issues, cycle - window_start));
    check(window_credits == 4 * 512, $sformatf("dispatch sustained %0d slots in 512 cycles, expected 2048", window_credits));

    // independent micro-ops of a group take four different clusters, one each a cycle
    for (int c = 0; c < CLUSTERS; c++) begin
      int taken;
      taken = u_ref.cluster_issues(c, window_start, cycle - 1);
      note($sformatf("workload: %0d issues in C%0d", taken, c));
      steer_check(taken >= 508 && taken <= 516, $sformatf("C%0d issued %0d of the stream's micro-ops in 512 cycles, expected one a cycle", c, taken));
    end
    u_rename.generate_on = 1'b0;
    u_rename.generate_independent = 1'b0;
    settle("workload stream");

    // fill all eight sub-queues behind four held results
    note("workload: issue burst");
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      u_neighbor.hold(120 + cluster);
      ops.delete();
      ops.push_back(slow(120 + cluster, cluster));
      send(ops, first, at);
    end
    tick(10);
    for (int i = 0; i < 16; i++) begin
      for (int pair = 0; pair < 2; pair++) begin
        ops.delete();
        ops.push_back(alu(-1, 120 + 2 * pair, -1, PORT_ZERO));
        ops.push_back(alu(-1, 120 + 2 * pair, -1, PORT_ONE));
        ops.push_back(alu(-1, 121 + 2 * pair, -1, PORT_ZERO));
        ops.push_back(alu(-1, 121 + 2 * pair, -1, PORT_ONE));
        void'(u_rename.push_group(ops));
      end
    end
    drain_queue();
    tick(20);
    burst_start = cycle + 2;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) u_neighbor.release_at(120 + cluster, burst_start);
    tick(25);
    burst_issues = u_ref.issue_history[burst_start + 17] - u_ref.issue_history[burst_start + 1];
    for (int c = burst_start; c < burst_start + 20; c++) begin
      $display("  cycle %0d: %0d issues", c, u_ref.issue_history[c] - u_ref.issue_history[c - 1]);
    end
    $display("FIGURE issue_per_cycle %0.2f", real'(burst_issues) / 16.0);
    check(burst_issues == 128, $sformatf("burst issued %0d in 16 cycles, expected 128", burst_issues));
    settle("issue burst");

    // with E clusters enabled, micro-op p starts at rank p mod E, so two clusters still take four
    note("workload: independent micro-ops with C0 and C2 enabled");
    set_ctrl(32'h5);
    send('{alu(-1), alu(-1), alu(-1), alu(-1)}, first, at);
    settle("two clusters");
    for (int i = 0; i < 4; i++) expect_issue(first + i, at + 8, 2 * (i % 2), i / 2, $sformatf("micro-op %0d over two clusters", i));
    u_rename.generate_independent = 1'b1;
    u_rename.generate_on = 1'b1;
    tick(100);
    window_start = cycle;
    window_credits = 0;
    for (int i = 0; i < 128; i++) begin
      tick();
      window_credits += credit_log[cycle - 1];
    end
    note($sformatf("workload: %0d slots returned in 128 cycles with two clusters", window_credits));
    steer_check(window_credits == 4 * 128, $sformatf("dispatch sustained %0d slots in 128 cycles with two clusters enabled, expected 512", window_credits));
    u_rename.generate_on = 1'b0;
    u_rename.generate_independent = 1'b0;
    settle("two-cluster stream");
    set_ctrl(32'hF);
  endtask

  // pipeline timing, groups, and groups that cannot all fit
  task automatic test_basic();
    int first;
    int id;
    int at;
    int second;
    uop_t ops[$];
    steer_result plan[$];

    note("basic: lone independent micro-op");
    send('{alu(64)}, id, at);
    settle("lone micro-op");
    expect_issue(id, at + 8, 0, 0, "lone micro-op");

    // micro-op p of a group takes the cluster of rank p first, so equal clusters take one each
    note("basic: independent group over four clusters");
    send_planned('{alu(65), alu(66), alu(67), alu(68)}, 4'hF, 1'b0, first, at, plan);
    settle("independent group");
    for (int i = 0; i < 4; i++) begin
      expect_rule(plan, i, 0, i, 0, 0, $sformatf("independent %0d", i));
      expect_issue(first + i, at + 8, i, 0, $sformatf("independent %0d", i));
    end

    note("basic: follower of the micro-op in slot 1, between independent ones");
    ops = '{alu(208), alu(209), alu(210, 209), alu(211)};
    send_planned(ops, 4'hF, 1'b0, first, at, plan);
    settle("spread with a follower");
    expect_rule(plan, 0, 0, 0, 0, 0, "spread 0");
    expect_rule(plan, 1, 0, 1, 0, 0, "spread 1");
    expect_rule(plan, 2, 0, 1, 1, 0, "follower of spread 1");
    expect_rule(plan, 3, 0, 3, 0, 0, "spread 3");
    check(plan[2].pend[0] && plan[2].second, "follower of spread 1: the bench's steering model gives no pend or no second option");
    expect_issue(first, at + 8, 0, 0, "spread 0");
    expect_issue(first + 1, at + 8, 1, 0, "spread 1");
    expect_issue(first + 2, at + 9, 1, 1, "follower, second option, pend over the old ready r209");
    expect_issue(first + 3, at + 8, 3, 0, "spread 3");
    check_steering(ops, plan, first, at, "spread with a follower");

    // r212 holds a ready value in C0, so a follower without pend would take it and issue early
    note("basic: follower in its producer's cluster after a collision");
    ops = '{alu(212), alu(-1, 212)};
    send_planned(ops, 4'hF, 1'b0, first, at, plan);
    settle("follower after a collision");
    expect_rule(plan, 0, 0, 0, 0, 0, "producer");
    expect_rule(plan, 1, 0, 0, 1, 0, "follower");
    expect_issue(first, at + 8, 0, 0, "producer");
    expect_issue(first + 1, at + 9, 0, 1, "follower on its second option with pend");

    // A second option in another cluster needs a copy. In the next cycle reader 2 is the oldest
    // waiting one and starts at rank 0 again, and reader 3 finds the copy's target.
    note("basic: four port 0 readers of a register held only in C0");
    ops = '{alu(-1, 16, -1, PORT_ZERO), alu(-1, 16, -1, PORT_ZERO), alu(-1, 16, -1, PORT_ZERO), alu(-1, 16, -1, PORT_ZERO)};
    send_planned(ops, 4'hF, 1'b0, first, at, plan);
    settle("four port 0 readers");
    expect_rule(plan, 0, 0, 0, 0, 0, "reader 0");
    expect_rule(plan, 1, 0, 1, 0, 1, "reader 1");
    expect_rule(plan, 2, 1, 0, 0, 0, "reader 2");
    expect_rule(plan, 3, 1, 1, 0, 0, "reader 3");
    expect_issue(first, at + 8, 0, 0, "reader 0");
    expect_copy(first + 1, 16, at + 8, 0, 1, "copy for reader 1, its second option");
    expect_issue(first + 1, at + 16, 1, 0, "reader 1 in C1");
    expect_issue(first + 2, at + 9, 0, 0, "reader 2 back in C0");
    expect_issue(first + 3, at + 17, 1, 0, "reader 3 behind reader 1 on the same copy");
    check(u_ref.copy_count(first + 2) == 0 && u_ref.copy_count(first + 3) == 0, "readers 2 and 3 made copies");
    check_steering(ops, plan, first, at, "four port 0 readers");

    note("basic: dependent group");
    send('{alu(70), alu(71, 70), alu(72, 71), alu(73, 72)}, first, at);
    settle("dependent group");
    for (int i = 0; i < 4; i++) expect_issue(first + i, at + 8 + i, 0, i % 2, $sformatf("dependent %0d", i));

    note("basic: back to back in one sub-queue");
    first = u_rename.push(alu(74, -1, -1, PORT_ZERO));
    second = u_rename.push(alu(75, 74, -1, PORT_ZERO));
    settle("back to back");
    at = u_rename.sent_cycle[first];
    check(u_rename.sent_cycle[second] == at + 1, "back to back: consumer not sent in the next cycle");
    expect_issue(first, at + 8, 0, 0, "one-cycle producer");
    expect_issue(second, at + 9, 0, 0, "consumer in the same sub-queue");

    note("basic: back to back across sub-queues");
    send('{alu(76, -1, -1, PORT_ZERO), alu(77, 76, -1, PORT_ONE)}, first, at);
    settle("across sub-queues");
    expect_issue(first, at + 8, 0, 0, "producer on port 0");
    expect_issue(first + 1, at + 9, 0, 1, "consumer on port 1");

    note("basic: three-cycle producer");
    send('{mul(78), alu(79, 78)}, first, at);
    settle("three-cycle");
    expect_issue(first, at + 8, 0, 1, "three-cycle producer");
    expect_issue(first + 1, at + 11, 0, 0, "three-cycle consumer");

    note("basic: load hit");
    send('{load(80), alu(81, 80)}, first, at);
    settle("load hit");
    expect_issue(first, at + 8, 0, 0, "load");
    expect_issue(first + 1, at + 12, 0, 1, "load consumer");

    note("basic: result-tag wake-up");
    u_neighbor.hold(82);
    send('{slow(82), alu(83, 82)}, first, at);
    u_neighbor.release_at(82, at + 12);
    settle("result tag");
    expect_issue(first, at + 8, 0, 0, "variable-latency producer");
    expect_issue(first + 1, at + 14, 0, 1, "result-tag consumer");

    // micro-op 1 collides with micro-op 0 and takes its second option, the other sub-queue
    note("basic: four sources held only in C0");
    ops = '{alu(84, 0), alu(85, 4), alu(86, 8), alu(87, 12)};
    send_planned(ops, 4'hF, 1'b0, first, at, plan);
    settle("four sources in C0");
    for (int i = 0; i < 4; i++) expect_rule(plan, i, i / 2, 0, i % 2, 0, $sformatf("C0 group %0d", i));
    expect_issue(first, at + 8, 0, 0, "C0 group 0");
    expect_issue(first + 1, at + 8, 0, 1, "C0 group 1");
    expect_issue(first + 2, at + 9, 0, 0, "C0 group 2");
    expect_issue(first + 3, at + 9, 0, 1, "C0 group 3");

    // load 1 collides in C1 and takes C2, the next cluster in its order, with a copy from C1;
    // in the next cycle load 2 takes C1 and load 3 collides there and takes C2
    note("basic: four loads off one base held only in C1");
    ops = '{load(88, 1), load(89, 1), load(90, 1), load(91, 1)};
    send_planned(ops, 4'hF, 1'b0, first, at, plan);
    settle("four loads off C1");
    expect_rule(plan, 0, 0, 1, 0, 0, "load 0");
    expect_rule(plan, 1, 0, 2, 0, 1, "load 1");
    expect_rule(plan, 2, 1, 1, 0, 0, "load 2");
    expect_rule(plan, 3, 1, 2, 0, 0, "load 3");
    expect_issue(first, at + 8, 1, 0, "load 0");
    expect_copy(first + 1, 1, at + 8, 1, 2, "copy of the base for load 1");
    expect_issue(first + 1, at + 16, 2, 0, "load 1");
    expect_issue(first + 2, at + 9, 1, 0, "load 2");
    expect_issue(first + 3, at + 17, 2, 0, "load 3 behind load 1 on the same copy");
    check(u_ref.copy_count(first + 2) == 0 && u_ref.copy_count(first + 3) == 0, "loads 2 and 3 made copies of a base already present");
    check_steering(ops, plan, first, at, "four loads off C1");

    // producer woken in each cycle 0 to 4 after its consumer leaves dispatch
    for (int k = 0; k < 5; k++) begin
      int slow_register;
      int x;
      slow_register = 100 + 3 * k;
      note($sformatf("basic: producer picked %0d cycles after its consumer leaves dispatch", k));
      u_neighbor.hold(slow_register);
      send('{slow(slow_register), alu(slow_register + 1, slow_register)}, first, at);
      tick(12);
      send('{alu(slow_register + 2, slow_register + 1)}, id, at);
      x = at + 4;
      u_neighbor.release_at(slow_register, x + k - 1);
      settle("late producer");
      expect_issue(first + 1, x + k + 1, 0, 1, $sformatf("producer %0d", k));
      expect_issue(id, (x + 4 > x + k + 2 ? x + 4 : x + k + 2), 0, 0, $sformatf("consumer of producer %0d", k));
    end

    // the same with a load as producer
    for (int k = 0; k < 5; k++) begin
      int slow_register;
      int x;
      int load_id;
      slow_register = 130 + 3 * k;
      note($sformatf("basic: load picked %0d cycles after its consumer leaves dispatch", k));
      u_neighbor.hold(slow_register);
      send('{slow(slow_register)}, first, at);
      send('{load(slow_register + 1, slow_register)}, load_id, at);
      tick(12);
      send('{alu(slow_register + 2, slow_register + 1)}, id, at);
      x = at + 4;
      u_neighbor.release_at(slow_register, x + k - 1);
      settle("late load");
      expect_issue(load_id, x + k + 1, 0, 0, $sformatf("load %0d", k));
      expect_issue(id, (x + 4 > x + k + 5 ? x + 4 : x + k + 5), 0, -1, $sformatf("consumer of load %0d", k));
    end

    note("basic: load and consumer a few micro-ops apart");
    send('{load(150), alu(151), alu(152), alu(153)}, first, at);
    send('{alu(154, 150)}, id, second);
    settle("load and distant consumer");
    expect_issue(id, u_ref.issue_cycle(first) + 4, 0, -1, "distant load consumer");

    split_consumer();
  endtask

  // A consumer that waits in S while its producer leaves must read cl_rdy: with C1 alone enabled
  // and its sub-queue 1 full, the consumer leaves only when a filler's entry comes back, before,
  // around or after the producer's pick.
  task automatic split_consumer();
    int fillers[$];
    int filler_values[$];
    int delays[6] = '{0, 2, 4, 5, 6, 8};
    int next_value;
    int first;
    int at;

    note("basic: consumer split from its producer's group, C1 sub-queue 1 full");
    set_ctrl(32'h2);
    for (int i = 0; i < SQ_ENTRIES + 6; i++) begin
      u_neighbor.hold(160 + i);
      void'(u_rename.push(slow(160 + i)));
    end
    drain_queue();
    tick(12);
    next_value = 0;
    for (int i = 0; i < SQ_ENTRIES; i++) begin
      fillers.push_back(u_rename.push(alu(-1, 160 + next_value, -1, PORT_ONE)));
      filler_values.push_back(160 + next_value);
      next_value++;
    end
    drain_queue();
    tick(SQ_ENTRIES + 10);

    foreach (delays[k]) begin
      int release_time;
      int producer_issue;
      int consumer_issue;
      note($sformatf("basic: producer picked %0d cycles after the filler that makes room", delays[k]));
      u_neighbor.hold(194 + k);
      send('{slow(194 + k)}, first, at);
      tick(10);
      send('{alu(200 + k, 194 + k, -1, PORT_ZERO), alu(-1, 200 + k, -1, PORT_ONE)}, first, at);
      tick(10);
      check(u_ref.times_issued(first + 1) == 0, "split consumer issued while C1 sub-queue 1 was full");
      release_time = cycle + 2;
      u_neighbor.release_at(filler_values[k], release_time);
      u_neighbor.release_at(194 + k, release_time + delays[k]);
      tick(delays[k] + 30);
      producer_issue = u_ref.issue_cycle(first);
      consumer_issue = u_ref.issue_cycle(first + 1);
      check(producer_issue == release_time + delays[k] + 2, $sformatf("producer issued at %0d, expected %0d", producer_issue, release_time + delays[k] + 2));
      check(consumer_issue >= 0, "split consumer never woke; it was marked pending on a producer that had left");
      check(u_ref.cluster_of(first + 1) == 1 && u_ref.port_of(first + 1) == 1, "split consumer left C1 sub-queue 1");
      if (consumer_issue >= 0) begin
        int bound;
        bound = release_time + 9 > producer_issue + 1 ? release_time + 9 : producer_issue + 1;
        check(consumer_issue <= bound + 2, $sformatf("split consumer issued at %0d, later than %0d", consumer_issue, bound + 2));
      end

      // refill the entry that the consumer leaves
      fillers.push_back(u_rename.push(alu(-1, 160 + next_value, -1, PORT_ONE)));
      filler_values.push_back(160 + next_value);
      next_value++;
      drain_queue();
      tick(10);
    end

    for (int i = $size(delays); i < filler_values.size(); i++) u_neighbor.release_at(filler_values[i], cycle + 2);
    settle("split consumers");
    foreach (fillers[i]) check(u_ref.cluster_of(fillers[i]) == 1 && u_ref.port_of(fillers[i]) == 1, "filler left C1 sub-queue 1");
    set_ctrl(32'hF);
  endtask

  // entries held in each cluster by readers of a held value, to set the cluster ranking
  task automatic hold_entries(int counts[CLUSTERS]);
    int first;
    int at;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (counts[c] == 0) continue;
      u_neighbor.hold(250 + c);
      send('{slow(250 + c, c)}, first, at);
      for (int k = 0; k < counts[c]; k++) void'(u_rename.push(alu(-1, 250 + c)));
    end
    drain_queue();
    tick(16);
  endtask

  task automatic release_entries();
    for (int c = 0; c < CLUSTERS; c++) u_neighbor.release_at(250 + c, cycle + 1);
    settle("held entries");
  endtask

  // copies, ring distances and register reuse
  task automatic test_ring();
    int first;
    int id;
    int at;
    int second;

    // every origin and distance, the origin made fuller so that steering picks the target
    for (int i = 0; i < 12; i++) begin
      int origin;
      int target;
      int producer;
      origin = i / 3;
      target = (origin + i % 3 + 1) % CLUSTERS;
      note($sformatf("ring: copy from C%0d to C%0d", origin, target));
      u_neighbor.hold(140 + i);
      send('{slow(140 + i, origin)}, first, at);
      send('{alu(-1, 140 + i, -1, PORT_ZERO), alu(-1, 140 + i, -1, PORT_ONE)}, first, at);
      send('{alu(152 + i, 4 + origin)}, producer, at);
      tick(10);
      send('{alu(164 + i, 152 + i, 8 + target)}, id, at);
      u_neighbor.release_at(140 + i, at + 30);
      settle("ring distance");
      expect_issue(producer, u_ref.issue_cycle(producer), origin, -1, "ring producer");
      expect_copy(id, 152 + i, at + 8, origin, target, $sformatf("copy C%0d to C%0d", origin, target));
      expect_issue(id, at + 16, target, 0, $sformatf("consumer in C%0d of a value from C%0d", target, origin));
    end

    // Held entries order the clusters C1, C0, C3, C2, so the first reader takes C0 and the
    // second, a cycle later, C1.
    note("ring: two copies of one register to two clusters a cycle apart");
    send('{alu(180, 3)}, first, at);
    tick(10);
    hold_entries('{1, 0, 3, 2});
    first = u_rename.push(alu(181, 180, 8));
    second = u_rename.push(alu(182, 180, 9));
    while (!u_rename.sent_cycle.exists(second)) tick();
    at = u_rename.sent_cycle[first];
    while (cycle < at + 20) tick();
    release_entries();
    check(u_rename.sent_cycle[second] == at + 1, "two copies: consumers not sent in consecutive cycles");
    expect_copy(first, 180, at + 8, 3, 0, "copy to C0");
    expect_copy(second, 180, at + 9, 3, 1, "copy to C1");
    expect_issue(first, at + 16, 0, -1, "consumer in C0");
    expect_issue(second, at + 17, 1, -1, "consumer in C1");

    // now C0, C1, C3, C2
    note("ring: the farther copy first, its lane passing the nearer target a cycle early");
    send('{alu(183, 3)}, first, at);
    tick(10);
    hold_entries('{0, 1, 3, 2});
    first = u_rename.push(alu(-1, 183, 9));
    second = u_rename.push(alu(-1, 183, 8));
    while (!u_rename.sent_cycle.exists(second)) tick();
    at = u_rename.sent_cycle[first];
    while (cycle < at + 20) tick();
    release_entries();
    check(u_rename.sent_cycle[second] == at + 1, "farther copy first: consumers not sent in consecutive cycles");
    expect_copy(first, 183, at + 8, 3, 1, "copy to C1");
    expect_copy(second, 183, at + 9, 3, 0, "copy to C0");
    expect_issue(first, at + 16, 1, -1, "consumer in C1");
    expect_issue(second, at + 17, 0, -1, "consumer in C0, on the path of the copy to C1");

    // a second consumer steered to the target while the copy is on its way or has landed
    for (int m = 0; m < 6; m++) begin
      int offsets[6] = '{2, 5, 7, 8, 9, 10};
      int base;
      int late;
      base = 184 + 3 * m;
      note($sformatf("ring: remote consumer sent %0d cycles after the copy's consumer", offsets[m]));
      send('{alu(base, 3)}, first, at);
      tick(10);
      send('{alu(base + 1, base, 8, PORT_ZERO)}, first, at);
      tick(offsets[m] - 1);
      send('{alu(base + 2, base, 12, PORT_ONE)}, late, second);
      settle("late remote consumer");
      expect_copy(first, base, at + 8, 3, 0, "copy");
      expect_issue(first, at + 16, 0, 0, "first remote consumer");
      expect_issue(late, (at + 16 > second + 8 ? at + 16 : second + 8), 0, 1, "late remote consumer");
      check(u_ref.copy_count(late) == 0, "late remote consumer made a second copy");
    end

    note("ring: reuse of a register that had a copy");
    send('{alu(210, 3)}, first, at);
    tick(10);
    send('{alu(211, 210, 8)}, first, at);
    settle("old copy landed");
    u_neighbor.hold(210);
    send('{slow(210, 1)}, first, at);
    tick(10);
    send('{alu(212, 210, 8)}, id, at);
    u_neighbor.release_at(210, at + 20);
    settle("register reuse");
    expect_issue(first, u_ref.issue_cycle(first), 1, -1, "new producer");
    expect_copy(id, 210, at + 22, 1, 0, "copy of the new value");
    expect_issue(id, at + 30, 0, -1, "consumer of the reused register");

    // With C1 alone enabled the loads of the second group go one a cycle, so its last micro-op
    // waits three cycles in S. It reads the destination of the group ahead and the register that
    // group copied to C1; lookups that lost those writes would send it to C3 for a value that never
    // comes, or insert a second copy of r240 to C1.
    note("ring: a group waiting three cycles in S keeps the table writes of the group ahead");
    set_ctrl(32'h2);
    first = u_rename.push_group('{alu(-1, 240, -1, PORT_ONE), alu(243)});
    second = u_rename.push_group('{load(244, 245), load(246, 245), load(247, 245), alu(-1, 240, 243, PORT_ZERO)});
    settle("group behind a group with a copy");
    at = u_rename.sent_cycle[first];
    check(u_rename.sent_cycle[second] == at + 1, "group behind: not sent in the next cycle");
    expect_issue(first + 1, at + 8, 1, 0, "producer of r243 in C1");
    expect_copy(first, 240, at + 8, 0, 1, "copy of r240 for the group ahead");
    expect_issue(first, at + 16, 1, 1, "reader of r240 in the group ahead");
    for (int i = 0; i < 3; i++) expect_issue(second + i, at + 9 + i, 1, 0, $sformatf("load %0d, one a cycle", i));
    expect_issue(second + 3, at + 16, 1, 0, "reader of both writes of the group ahead");
    check(u_ref.copy_count(second + 3) == 0, "reader of the group ahead's writes made a copy");
    set_ctrl(32'hF);
  endtask

  // load cancels: local and remote consumers, copies on the ring, second-level dependents
  task automatic test_cancel();
    int first;
    int id;
    int at;
    int second;
    int q;
    logic [31:0] value;

    u_neighbor.miss_latency_min = 6;
    u_neighbor.miss_latency_max = 6;

    note("cancel: load hit with a local consumer");
    send('{load(64, 3), alu(65, 64)}, first, at);
    settle("hit");
    expect_issue(first, at + 8, 3, 0, "load");
    expect_issue(first + 1, at + 12, 3, 1, "consumer of a hit");
    check(u_ref.times_issued(first + 1) == 1, "consumer of a hit issued twice");

    note("cancel: load miss with a local consumer");
    u_neighbor.force_miss(66);
    send('{load(66, 3), alu(67, 66)}, first, at);
    settle("miss");
    q = at + 19;
    expect_issue(first, at + 8, 3, 0, "missed load");
    check(u_ref.times_issued(first) == 1, "missed load issued again");
    expect_issue(first + 1, at + 12, 3, 1, "shadow issue", 0);
    expect_issue(first + 1, q + 2, 3, 1, "reissue after the result");
    read_expect(ADDR_STATUS, 32'h0, "STATUS after a legal cancel");
    read_expect(ADDR_CNT_CANCEL, 32'h1, "CNT_CANCEL after one miss");

    // remote consumer whose copy is picked in each cycle of the shadow, or inserted after it
    for (int m = 0; m < 4; m++) begin
      int offsets[4] = '{1, 5, 6, 7};
      int targets[4] = '{0, 1, 2, 0};
      issue_record copy;
      note($sformatf("cancel: remote consumer sent %0d cycles after a missed load", offsets[m]));
      u_neighbor.force_miss(70 + m);
      send('{load(70 + m, 3)}, first, at);
      tick(offsets[m] - 1);
      send('{alu(80 + m, 70 + m, 8 + targets[m])}, id, second);
      check(second == at + offsets[m], "remote consumer not sent at its offset");
      settle("copy in the shadow");
      q = at + 19;
      expect_issue(first, at + 8, 3, 0, "missed load");
      copy = u_ref.copy_issue(id, 70 + m, 0);
      if (offsets[m] < 7 && copy != null) begin
        check(copy.cycle == at + 11 + (offsets[m] == 1 ? 1 : offsets[m] - 3), $sformatf("copy in the shadow issued at %0d", copy.cycle));
        expect_copy(id, 70 + m, q + 2, 3, targets[m], "copy after the result", 1);
      end else begin
        expect_copy(id, 70 + m, q + 2, 3, targets[m], "copy after the result", 0);
      end
      expect_issue(id, q + 10, targets[m], -1, "remote consumer");
    end

    // local consumer inserted after the speculative wake-up
    for (int offset = 6; offset <= 7; offset++) begin
      note($sformatf("cancel: local consumer sent %0d cycles after a missed load", offset));
      u_neighbor.force_miss(90);
      send('{load(90, 3)}, first, at);
      tick(offset - 1);
      send('{alu(91, 90)}, id, second);
      settle("consumer after the wake-up");
      q = at + 19;
      expect_issue(id, q + 2, 3, -1, "late local consumer");
      check(u_ref.times_issued(id) == (offset == 6 ? 2 : 1), $sformatf("late local consumer issued %0d times", u_ref.times_issued(id)));
    end

    // the same with the load's value in the second source
    for (int m = 0; m < 4; m++) begin
      int offsets[4] = '{1, 5, 6, 7};
      int targets[4] = '{0, 1, 2, 0};
      issue_record copy;
      note($sformatf("cancel: remote consumer reading the load in src1, sent %0d cycles after a missed load", offsets[m]));
      u_neighbor.force_miss(190 + m);
      send('{load(190 + m, 3)}, first, at);
      tick(offsets[m] - 1);
      send('{alu(195 + m, 8 + targets[m], 190 + m)}, id, second);
      check(second == at + offsets[m], "remote consumer not sent at its offset");
      settle("copy in the shadow, second source");
      q = at + 19;
      expect_issue(first, at + 8, 3, 0, "missed load");
      copy = u_ref.copy_issue(id, 190 + m, 0);
      if (offsets[m] < 7 && copy != null) begin
        check(copy.cycle == at + 11 + (offsets[m] == 1 ? 1 : offsets[m] - 3), $sformatf("copy in the shadow issued at %0d", copy.cycle));
        expect_copy(id, 190 + m, q + 2, 3, targets[m], "copy after the result", 1);
      end else begin
        expect_copy(id, 190 + m, q + 2, 3, targets[m], "copy after the result", 0);
      end
      expect_issue(id, q + 10, targets[m], -1, "remote consumer");
    end

    // A local consumer in each insertion cycle and entry state at the cancel, in every cluster and
    // sub-queue, reads the load in either source. Register 12 + c holds its reset value in
    // cluster c.
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      for (int offset = 3; offset <= 9; offset++) begin
        for (int position = 0; position < 2; position++) begin
          for (int sub_queue = 0; sub_queue < PORTS; sub_queue++) begin
            int load_register;
            logic [1:0] port;
            load_register = 160 + 4 * (offset - 3) + 2 * position;
            port = sub_queue == 0 ? PORT_ZERO : PORT_ONE;
            note($sformatf("cancel: local consumer in C%0d sub-queue %0d reading the load in src%0d, sent %0d cycles after a missed load",
                           cluster, sub_queue, position, offset));
            u_neighbor.force_miss(load_register);
            send('{load(load_register, cluster)}, first, at);
            tick(offset - 1);
            if (position == 0) send('{alu(load_register + 1, load_register, 12 + cluster, port)}, id, second);
            else send('{alu(load_register + 1, 12 + cluster, load_register, port)}, id, second);
            check(second == at + offset, "local consumer not sent at its offset");
            settle("local consumer at an insertion offset");
            q = at + 19;
            expect_issue(first, at + 8, cluster, 0, "missed load");
            expect_issue(id, q + 2, cluster, sub_queue, "local consumer after the result");
            check(u_ref.times_issued(id) == (offset <= 6 ? 2 : 1), $sformatf("local consumer issued %0d times", u_ref.times_issued(id)));
          end
        end
      end
    end

    // first-level consumers of each wake-up kind and source position, with a second level behind
    for (int kind = 0; kind < 4; kind++) begin
      for (int position = 0; position < 4; position++) begin
        string kinds[4] = '{"port 0 ALU", "port 1 ALU", "three-cycle", "load"};
        int load_register;
        int level_one;
        int level_two;
        uop_t first_level;
        uop_t second_level;
        load_register = 110 + 3 * (4 * kind + position);
        level_one = load_register + 1;
        level_two = load_register + 2;
        case (kind)
          0: first_level = position[0] ? alu(level_one, 7, load_register, PORT_ZERO) : alu(level_one, load_register, 7, PORT_ZERO);
          1: first_level = position[0] ? alu(level_one, 7, load_register, PORT_ONE) : alu(level_one, load_register, 7, PORT_ONE);
          2: first_level = position[0] ? mul(level_one, 7, load_register) : mul(level_one, load_register, 7);
          default: first_level = position[0] ? make_op(level_one, 1'b1, 7, 1'b1, load_register, 1'b1, PORT_ANY, 1'b1, LAT_ONE)
                                             : make_op(level_one, 1'b1, load_register, 1'b1, 7, 1'b1, PORT_ANY, 1'b1, LAT_ONE);
        endcase
        second_level = position[1] ? alu(level_two, 11, level_one) : alu(level_two, level_one, 11);
        note($sformatf("cancel: %s reading the missed load in src%0d, its consumer reading it in src%0d", kinds[kind], position[0], position[1]));
        u_neighbor.force_miss(load_register);
        first = u_rename.push(load(load_register, 3));
        void'(u_rename.push(first_level));
        void'(u_rename.push(second_level));
        settle("two levels behind a missed load");
        at = u_rename.sent_cycle[first];
        check(u_rename.sent_cycle[first + 1] == at + 1 && u_rename.sent_cycle[first + 2] == at + 2, "two levels: not sent in consecutive cycles");
        q = at + 19;
        expect_issue(first, at + 8, 3, 0, "missed load");
        expect_issue(first + 1, at + 12, 3, kind == 0 || kind == 3 ? 0 : 1, "first level in the shadow", 0);
        expect_issue(first + 1, q + 2, 3, kind == 0 || kind == 3 ? 0 : 1, "first level after the result", 1);
        check(u_ref.times_issued(first + 1) == 2, $sformatf("first level issued %0d times", u_ref.times_issued(first + 1)));
        case (kind)
          0, 1: begin
            expect_issue(first + 2, at + 13, 3, -1, "second level in the shadow", 0);
            expect_issue(first + 2, q + 3, 3, -1, "second level after the result", 1);
            check(u_ref.times_issued(first + 2) == 2, $sformatf("second level issued %0d times", u_ref.times_issued(first + 2)));
          end
          2: begin
            expect_issue(first + 2, q + 5, 3, -1, "consumer of the three-cycle result");
            check(u_ref.times_issued(first + 2) == 1, "consumer of a cancelled three-cycle wake-up issued early");
          end
          default: begin
            expect_issue(first + 2, q + 6, 3, -1, "consumer of the dependent load");
            check(u_ref.times_issued(first + 2) == 1, "consumer of a cancelled load wake-up issued early");
          end
        endcase
      end
    end

    note("cancel: second-level dependents");
    u_neighbor.force_miss(92);
    first = u_rename.push_group('{load(92, 3), alu(93, 92)});
    second = u_rename.push(alu(94, 93));
    settle("second level");
    at = u_rename.sent_cycle[first];
    q = at + 19;
    expect_issue(first + 1, q + 2, 3, -1, "first-level dependent");
    expect_issue(second, q + 3, 3, -1, "second-level dependent");
    check(u_ref.times_issued(second) == 2, "second-level dependent was not issued in the shadow and again");

    note("cancel: three-cycle dependent of a missed load");
    u_neighbor.force_miss(95);
    first = u_rename.push_group('{load(95, 3), mul(96, 95)});
    second = u_rename.push(alu(97, 96));
    settle("three-cycle second level");
    at = u_rename.sent_cycle[first];
    q = at + 19;
    expect_issue(first + 1, q + 2, 3, 1, "three-cycle dependent");
    expect_issue(second, q + 5, 3, -1, "its consumer");
    check(u_ref.times_issued(second) == 1, "consumer of a cancelled three-cycle result issued early");

    note("cancel: a micro-op reading two loads of which one misses");
    u_neighbor.force_miss(99);
    first = u_rename.push(load(98, 3));
    second = u_rename.push(load(99, 3));
    id = u_rename.push(alu(100, 98, 99));
    settle("two loads");
    at = u_rename.sent_cycle[first];
    expect_issue(second, at + 9, 3, 0, "missed load");
    expect_issue(id, at + 22, 3, -1, "reader of two loads");

    note("cancel: cancels with a wrong cycle and a wrong tag are ignored");
    send('{load(101, 3), alu(102, 101)}, first, at);
    u_neighbor.inject_bad_cancel(3, at + 13, at + 13, 101 ^ 1);
    settle("wrong tag");
    check(u_ref.times_issued(first + 1) == 1, "a cancel with the wrong tag voided a consumer");
    send('{load(103, 3), alu(104, 103)}, first, at);
    u_neighbor.inject_bad_cancel(3, at + 12, at + 12, 103);
    settle("wrong cycle");
    check(u_ref.times_issued(first + 1) == 1, "a cancel in the wrong cycle voided a consumer");
    read_expect(ADDR_STATUS, 32'h2, "BADCANCEL set");
    u_cfg.write(ADDR_STATUS, 32'h0);
    read_expect(ADDR_STATUS, 32'h2, "STATUS kept by a write of 0");
    u_cfg.write(ADDR_STATUS, 32'h2);
    read_expect(ADDR_STATUS, 32'h0, "BADCANCEL cleared");
    read_expect(ADDR_CNT_CANCEL, u_ref.total_cancel, "CNT_CANCEL");

    note("cancel: flush and cancel in one cycle");
    u_neighbor.force_miss(105);
    first = u_rename.push_group('{load(105, 3), alu(106, 105)});
    second = u_rename.push(alu(107, 105));
    while (!u_rename.sent_cycle.exists(second)) tick();
    at = u_rename.sent_cycle[first];
    while (cycle < at + 11) tick();
    u_rename.flush(int'(u_rename.pushed_rob[first + 1]));
    settle("flush with cancel");
    q = at + 19;
    expect_issue(first + 1, q + 2, 3, -1, "older consumer");
    check(u_ref.issue_cycle(second) <= at + 14, "flushed consumer issued after the flush window");

    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      for (int sub_queue = 0; sub_queue < PORTS; sub_queue++) cancel_in_every_entry(cluster, sub_queue);
    end

    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      for (int sub_queue = 0; sub_queue < PORTS; sub_queue++) copy_in_cancel_cycle(cluster, sub_queue);
      two_cancels(cluster, SQ_ENTRIES - 2, 3);
      two_cancels(cluster, SQ_ENTRIES / 2 + 2, 2);
      load_in_last_entry(cluster);
    end
    cancels_back_to_back(0);
  endtask

  // A copy that reads a missed load and is picked in the cancel cycle loads no ring lane, so its
  // reader waits for the copy picked again after the result. Readers of a held value fill
  // sub-queue 1 of the home first, all of it for a copy in sub-queue 0, else eight entries. With
  // no flush the open shadow of the copy holds nothing in dispatch, so single micro-ops sent
  // meanwhile to a third cluster issue eight cycles after rename.
  task automatic copy_in_cancel_cycle(int cluster, int sub_queue);
    int first;
    int at;
    int id;
    int second;
    int q;
    int target;
    int bystander_cluster;
    int load_register;
    int held_register;
    int bystanders[$];
    issue_record copy;

    target = (cluster + 1) % CLUSTERS;
    bystander_cluster = (cluster + 2) % CLUSTERS;
    load_register = 200 + 2 * cluster + sub_queue;
    held_register = 210 + cluster;
    note($sformatf("cancel: copy from C%0d sub-queue %0d picked in the cancel cycle of the load it reads", cluster, sub_queue));
    set_ctrl(32'(1 << cluster));
    u_neighbor.hold(held_register);
    send('{slow(held_register, -1, -1, PORT_ZERO)}, first, at);
    tick(8);
    for (int i = 0; i < (sub_queue == 0 ? SQ_ENTRIES : 8); i++) void'(u_rename.push(alu(-1, held_register, -1, PORT_ONE)));
    drain_queue();
    tick(12);
    set_ctrl(32'hF);

    // The register port returns at any time in the cycle, so the timed sends start on a clock edge.
    tick(2);
    u_neighbor.force_miss(load_register);
    send('{load(load_register, cluster)}, first, at);
    tick(5);
    send('{alu(-1, load_register, 8 + target)}, id, second);
    check(second == at + 6, "copy in the cancel cycle: reader not sent six cycles after the load");
    for (int i = 0; i < 8; i++) bystanders.push_back(u_rename.push(alu(-1, 8 + bystander_cluster)));
    while (cycle < at + 40) tick();
    u_neighbor.release_at(held_register, cycle + 1);
    settle("copy in the cancel cycle");
    q = at + 19;
    expect_issue(first, at + 8, cluster, 0, "missed load");
    copy = u_ref.copy_issue(id, load_register, 0);
    check(copy != null && copy.cycle == at + 14, "copy not picked in the cancel cycle");
    expect_copy(id, load_register, at + 14, cluster, target, "copy picked in the cancel cycle", 0, sub_queue);
    expect_copy(id, load_register, q + 2, cluster, target, "copy picked again after the result", 1, sub_queue);
    expect_issue(id, q + 10, target, -1, "reader of the copy picked in the cancel cycle");
    foreach (bystanders[i]) begin
      expect_issue(bystanders[i], u_rename.sent_cycle[bystanders[i]] + SEND_TO_ISSUE, bystander_cluster, -1,
                   $sformatf("micro-op %0d sent while the copy waits", i));
    end
  endtask

  // Two missed loads of one cluster picked some cycles apart, behind readers in both sub-queues
  // that hold a ready first source with an empty vector and wait on their second. Neither cancel
  // touches those sources. Each load has a reader in sub-queue 1 that waits there when the load is
  // picked. Two cycles apart and with room behind the loads in sub-queue 0, a producer reads the
  // second load and is picked in the first cancel cycle, and its reader, woken by that broadcast,
  // takes the second load's shadow and is cancelled with it.
  task automatic two_cancels(int cluster, int readers_ahead, int spacing);
    int fillers[$];
    int first;
    int at;
    int second;
    int producer;
    int ignored;
    int held_register;
    int ready_register;
    int loads[2];

    note($sformatf("cancel: two missed loads of C%0d picked %0d cycles apart, behind %0d waiting readers", cluster, spacing, readers_ahead));
    held_register = 214 + cluster;
    ready_register = 218;
    loads = '{220, 221};
    set_ctrl(32'(1 << cluster));
    u_neighbor.hold(held_register);
    send('{slow(held_register)}, first, at);
    send('{alu(ready_register)}, first, at);
    tick(8);
    for (int i = 0; i < readers_ahead; i++) fillers.push_back(u_rename.push(alu(-1, ready_register, held_register, PORT_ZERO)));
    for (int i = 0; i + 4 < SQ_ENTRIES; i++) fillers.push_back(u_rename.push(alu(-1, ready_register, held_register, PORT_ONE)));
    drain_queue();
    tick(12);

    u_neighbor.force_miss(loads[0]);
    u_neighbor.force_miss(loads[1]);
    send('{load(loads[0], cluster)}, first, at);
    tick(spacing - 1);
    send('{load(loads[1], cluster), alu(-1, loads[0], -1, PORT_ONE), alu(-1, loads[1], -1, PORT_ONE)}, second, ignored);
    producer = -1;
    if (spacing == 2 && readers_ahead + 4 <= SQ_ENTRIES) begin
      producer = u_rename.push_group('{alu(222, loads[1], -1, PORT_ZERO), alu(-1, 222, -1, PORT_ZERO)});
    end
    while (cycle < at + 40) tick();
    u_neighbor.release_at(held_register, cycle + 1);
    settle("two cancels");
    set_ctrl(32'hF);
    expect_issue(first, at + 8, cluster, 0, "first missed load");
    expect_issue(second, at + 8 + spacing, cluster, 0, "second missed load");
    check(u_ref.times_issued(second + 1) == 2 && u_ref.times_issued(second + 2) == 2,
          $sformatf("readers of the two loads issued %0d and %0d times", u_ref.times_issued(second + 1), u_ref.times_issued(second + 2)));
    expect_issue(second + 2, at + 12 + spacing, cluster, 1, "reader of the second load in its shadow", 0);
    if (producer >= 0) begin
      expect_issue(producer, at + 14, cluster, 0, "producer picked in the first cancel cycle", 0);
      expect_issue(producer + 1, at + 15, cluster, 0, "its reader, woken in the first cancel cycle", 0);
      check(u_ref.times_issued(producer) == 2 && u_ref.times_issued(producer + 1) == 2,
            $sformatf("producer and reader in the second load's shadow issued %0d and %0d times", u_ref.times_issued(producer),
                      u_ref.times_issued(producer + 1)));
    end
    foreach (fillers[i]) check(u_ref.times_issued(fillers[i]) == 1 && u_ref.cluster_of(fillers[i]) == cluster,
                               $sformatf("reader %0d with a ready source issued %0d times in C%0d", i, u_ref.times_issued(fillers[i]),
                                         u_ref.cluster_of(fillers[i])));
  endtask

  // A load in the last entry of sub-queue 0 wakes its reader in sub-queue 1 through its delayed
  // wake-up only, never through the grant broadcast.
  task automatic load_in_last_entry(int cluster);
    int fillers[$];
    int first;
    int at;
    int held_register;

    note($sformatf("cancel: load in the last entry of C%0d sub-queue 0", cluster));
    held_register = 219;
    set_ctrl(32'(1 << cluster));
    u_neighbor.hold(held_register);
    send('{slow(held_register)}, first, at);
    tick(8);
    for (int i = 0; i + 1 < SQ_ENTRIES; i++) fillers.push_back(u_rename.push(alu(-1, held_register, -1, PORT_ZERO)));
    drain_queue();
    tick(12);
    send('{load(223, cluster), alu(-1, 223, -1, PORT_ONE)}, first, at);
    while (cycle < at + 20) tick();
    u_neighbor.release_at(held_register, cycle + 1);
    settle("load in the last entry");
    set_ctrl(32'hF);
    expect_issue(first, at + 8, cluster, 0, "load in the last entry");
    expect_issue(first + 1, at + 8 + LOAD_USE, cluster, 1, "reader of the load in the last entry");
    foreach (fillers[i]) check(u_ref.times_issued(fillers[i]) == 1, "reader of a held value ahead of the load not issued once");
  endtask

  // Two missed loads of one cluster are picked in consecutive cycles. An older reader of the
  // second load holds its producer back to the first cancel cycle, where the producer's broadcast
  // is safe but carries the second load's bit at j = 0. Both readers of the producer take that
  // bit and are voided by the second cancel, the one in src0 after its pick. Above k fillers
  // that wait for a held value, the loads leave entries k and k + 1 at their picks to the older
  // reader and the producer, so the readers of the producer take entries k + 2 and k + 3. A
  // filler is added in each round, and src0 meets the cancel in entries 2 to 20.
  task automatic cancels_back_to_back(int cluster);
    int fillers[$];
    int first;
    int readers;
    int producer;
    int at;
    int held_register;
    int loads[2];
    int producer_register;

    note($sformatf("cancel: readers woken in the first of two back-to-back cancel cycles, in every entry of C%0d sub-queue 0", cluster));
    held_register = 248;
    loads = '{249, 250};
    producer_register = 251;
    set_ctrl(32'(1 << cluster));
    u_neighbor.hold(held_register);
    send('{slow(held_register, -1, -1, PORT_ONE)}, first, at);
    tick(8);

    for (int k = 0; k + 6 <= SQ_ENTRIES; k++) begin
      string where;
      where = $sformatf("entry %0d", k + 2);
      u_neighbor.force_miss(loads[0]);
      u_neighbor.force_miss(loads[1]);
      first = u_rename.push_group('{load(loads[0]), load(loads[1]), alu(-1, loads[1], -1, PORT_ZERO),
                                     alu(producer_register, loads[1], -1, PORT_ZERO)});
      readers = u_rename.push_group('{alu(-1, producer_register, -1, PORT_ZERO), alu(-1, -1, producer_register, PORT_ZERO)});
      producer = first + 3;
      while (!u_rename.sent_cycle.exists(first)) tick();
      at = u_rename.sent_cycle[first];
      wait_done(first, readers - first + 2, "readers woken in the first of two back-to-back cancel cycles", 80);

      // check the cancelled loads, the producer and its readers
      expect_issue(first, at + 8, cluster, 0, "first missed load");
      expect_issue(first + 1, at + 9, cluster, 0, "second missed load");
      expect_issue(producer, at + 14, cluster, 0, "producer picked in the first cancel cycle", 0);
      expect_issue(readers, at + 15, cluster, 0, $sformatf("reader in src0, %s, picked in the second cancel cycle", where), 0);
      check(u_ref.times_issued(producer) == 2 && u_ref.times_issued(readers) == 2 && u_ref.times_issued(readers + 1) == 1,
            $sformatf("producer and its readers in src0 (%s) and src1 issued %0d, %0d and %0d times, expected 2, 2 and 1", where,
                      u_ref.times_issued(producer), u_ref.times_issued(readers), u_ref.times_issued(readers + 1)));
      check(u_ref.issue_cycle(readers) == u_ref.issue_cycle(producer) + ONE_CYCLE_USE && u_ref.issue_cycle(readers + 1) > u_ref.issue_cycle(readers),
            $sformatf("readers in src0 (%s) and src1 issued again at %0d and %0d, after the producer at %0d", where,
                      u_ref.issue_cycle(readers), u_ref.issue_cycle(readers + 1), u_ref.issue_cycle(producer)));

      // add a filler below the next round
      fillers.push_back(u_rename.push(alu(-1, held_register, -1, PORT_ZERO)));
      drain_queue();
      tick(4);
    end

    u_neighbor.release_at(held_register, cycle + 1);
    settle("back-to-back cancels");
    foreach (fillers[i]) check(u_ref.cluster_of(fillers[i]) == cluster && u_ref.port_of(fillers[i]) == 0, "filler left its sub-queue");
    set_ctrl(32'hF);
  endtask

  // Consumers of a missed load in every entry of a sub-queue, behind fillers that wait for a
  // held value. One reads the load and issues in its shadow. One reads a producer that two older
  // readers of the load hold back to the cancel cycle, so its wake-up is voided and it issues only
  // after the producer issues again. One reads a producer in the other sub-queue that a result
  // tag makes ready for the cancel cycle, which wakes it all the same. With the consumers in
  // sub-queue 1 the two producers are a three-cycle micro-op and a load, whose wake-ups come
  // from the delay lines. One more reader of the load, sent four cycles after it with the
  // independent producer, is woken in its second insertion cycle and enters its entry with the
  // load's shadow already set. The first round, without fillers, and the last, whose fillers
  // leave no spare entry, run without it, so that the readers behind it still reach every entry.
  task automatic cancel_in_every_entry(int cluster, int sub_queue);
    int fillers[$];
    int first;
    int at;
    int load_register;
    int late_register;
    int held_register;
    int result_register;
    int late_producer;
    int direct;
    int behind;
    int independent;
    int independent_reader;
    int entering_reader;
    logic [1:0] port;
    logic [1:0] other_port;

    note($sformatf("cancel: consumers of a missed load in every entry of C%0d sub-queue %0d", cluster, sub_queue));
    port = sub_queue == 0 ? PORT_ZERO : PORT_ONE;
    other_port = sub_queue == 0 ? PORT_ONE : PORT_ZERO;
    load_register = 230;
    late_register = 233;
    held_register = 234;
    result_register = 236;
    set_ctrl(32'(1 << cluster));
    u_neighbor.hold(held_register);
    send('{slow(held_register)}, first, at);
    tick(10);

    for (int step = 0; step < SQ_ENTRIES - 4; step++) begin
      int k;
      uop_t independent_op;
      k = step == 0 ? 0 : step - 1;
      u_neighbor.hold(result_register);
      send('{slow(result_register)}, first, at);
      tick(8);
      u_neighbor.force_miss(load_register);
      first = u_rename.push(load(load_register));
      direct = u_rename.push(alu(-1, load_register, -1, port));
      void'(u_rename.push(alu(231, load_register, -1, port)));
      if (sub_queue == 0) begin
        late_producer = u_rename.push(alu(late_register, load_register, -1, port));
      end else begin
        late_producer = u_rename.push(mul(late_register, load_register));
      end
      independent_op = sub_queue == 0 ? alu(235, result_register, -1, other_port) : load(235, result_register);
      if (step > 0 && k + 7 <= SQ_ENTRIES) begin
        independent = u_rename.push_group('{independent_op, alu(-1, load_register, -1, port)});
        entering_reader = independent + 1;
      end else begin
        independent = u_rename.push(independent_op);
        entering_reader = -1;
      end
      behind = u_rename.push(alu(-1, late_register, -1, port));
      independent_reader = u_rename.push(alu(-1, 235, -1, port));
      while (!u_rename.sent_cycle.exists(first)) tick();
      at = u_rename.sent_cycle[first];
      u_neighbor.release_at(result_register, at + 12);
      wait_done(first, independent_reader - first + 1, "consumers of a missed load behind fillers", 80);
      if (entering_reader >= 0) check(u_rename.sent_cycle[entering_reader] == at + 4, "reader woken in its second insertion cycle: not sent at the load plus four");
      expect_issue(first, at + 8, cluster, 0, "missed load");
      expect_issue(late_producer, at + 14, cluster, sub_queue, "producer picked in the cancel cycle", 0);
      check(u_ref.times_issued(late_producer) == 2, $sformatf("producer picked in the cancel cycle issued %0d times", u_ref.times_issued(late_producer)));
      check(u_ref.times_issued(direct) == 2 && u_ref.cluster_of(direct) == cluster && u_ref.port_of(direct) == sub_queue,
            $sformatf("reader of the missed load behind %0d fillers issued %0d times in C%0d port %0d", k, u_ref.times_issued(direct),
                      u_ref.cluster_of(direct), u_ref.port_of(direct)));

      // In sub-queue 0 the reader that entered in the wake-up is older than the producer's
      // reader and takes the cycle after the producer, which delays that reader by one.
      check(u_ref.times_issued(behind) == 1 &&
            u_ref.issue_cycle(behind) == u_ref.issue_cycle(late_producer) + (sub_queue == 0 ? 1 + (entering_reader >= 0) : THREE_CYCLE_USE),
            $sformatf("reader of the producer picked in the cancel cycle, behind %0d fillers, issued %0d times, at %0d", k,
                      u_ref.times_issued(behind), u_ref.issue_cycle(behind)));
      if (entering_reader >= 0) begin
        check(u_ref.times_issued(entering_reader) == 1 && u_ref.issue_cycle(entering_reader) == u_ref.issue_cycle(late_producer) + 1,
              $sformatf("reader of the missed load woken in its second insertion cycle, entry %0d, issued %0d times, at %0d, expected once at %0d",
                        k + 3, u_ref.times_issued(entering_reader), u_ref.issue_cycle(entering_reader), u_ref.issue_cycle(late_producer) + 1));
      end
      expect_issue(independent, at + 14, cluster, 1 - sub_queue, "producer made ready for the cancel cycle");
      expect_issue(independent_reader, at + 14 + (sub_queue == 0 ? 1 : LOAD_USE), cluster, sub_queue,
                   "reader of the producer made ready for the cancel cycle");
      if (step > 0) fillers.push_back(u_rename.push(alu(-1, held_register, -1, port)));
      drain_queue();
      tick(4);
    end

    u_neighbor.release_at(held_register, cycle + 1);
    settle("fillers released");
    foreach (fillers[i]) check(u_ref.cluster_of(fillers[i]) == cluster && u_ref.port_of(fillers[i]) == sub_queue, "filler left its sub-queue");
    set_ctrl(32'hF);
  endtask

  // flushes at every insertion offset, across the tag wrap, of the whole window, and with reuse
  task automatic test_flush();
    int first;
    int id;
    int at;
    int second;
    int later_reader;
    int flush_at;
    int rob;
    int ids[$];
    uop_t ops[$];

    // a blocked consumer flushed from two cycles before its insertion to one cycle after
    for (int k = -2; k <= 4; k++) begin
      note($sformatf("flush: %0d cycles after the consumer leaves dispatch", k));
      u_neighbor.hold(64);
      send('{slow(64, 0)}, first, at);
      tick(8);
      rob = u_rename.next_rob;
      if (k == -2) begin
        id = u_rename.push(alu(65, 64));
        u_rename.flush((rob + ROB_TAGS - 1) % ROB_TAGS);
        tick();
        at = u_rename.sent_cycle[id];
        flush_at = cycle;
      end else begin
        send('{alu(65, 64)}, id, at);
        while (cycle < at + 2 + k) tick();
        u_rename.flush((rob + ROB_TAGS - 1) % ROB_TAGS);
        tick();
        flush_at = cycle;
      end
      check(flush_at == (k == -2 ? at : at + 3 + k), $sformatf("flush driven at %0d, wanted %0d", flush_at, k == -2 ? at : at + 3 + k));
      send('{alu(65, 64)}, second, at);
      u_neighbor.release_at(64, cycle + 10);
      settle("flush at an insertion offset");
      check(u_ref.times_issued(id) == 0, $sformatf("flushed consumer issued at offset %0d", k));
      check(u_ref.issue_cycle(second) >= flush_at + FLUSH_TO_ISSUE, "micro-op sent after the flush issued inside the hold");
    end

    note("flush: live tags on both sides of the wrap");
    u_rename.next_rob = 505;
    u_neighbor.hold(66);
    send('{slow(66, 0)}, first, at);
    ids.delete();
    for (int i = 0; i < 17; i++) ids.push_back(u_rename.push(alu(-1, 66)));
    drain_queue();
    u_rename.flush(509);
    tick(3);
    for (int i = 0; i < 6; i++) ids.push_back(u_rename.push(alu(-1, 66)));
    drain_queue();
    u_rename.flush(1);
    tick(3);
    u_neighbor.release_at(66, cycle + 5);
    settle("wrap");
    foreach (ids[i]) begin
      int tag;
      bit live;
      tag = int'(u_rename.pushed_rob[ids[i]]);
      live = i < 4 || (i >= 17 && i < 21);
      check(u_ref.times_issued(ids[i]) == (live ? 1 : 0), $sformatf("tag %0d issued %0d times across the wrap", tag, u_ref.times_issued(ids[i])));
    end

    note("flush: the whole window of 256 tags");
    u_rename.next_rob = 400;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      u_neighbor.hold(70 + cluster);
      void'(u_rename.push(slow(70 + cluster, cluster)));
    end
    tick(12);

    // Issued micro-ops stay in the window behind the held ones, since the sub-queues hold only 192.
    for (int i = 0; i < 17; i++) begin
      void'(u_rename.push_group('{alu(-1), alu(-1), alu(-1), alu(-1)}));
    end
    for (int i = 0; i < 46; i++) begin
      void'(u_rename.push_group('{alu(-1, 70), alu(-1, 71), alu(-1, 72), alu(-1, 73)}));
    end
    drain_queue();
    tick(30);
    check(u_rename.in_flight() == WINDOW, $sformatf("window holds %0d tags, expected 256", u_rename.in_flight()));
    u_rename.flush(399);
    for (int cluster = 0; cluster < CLUSTERS; cluster++) u_neighbor.held[70 + cluster] = 1'b0;
    tick(20);
    settle("whole window");
    send('{alu(-1, 0), alu(-1, 4), alu(-1, 8), alu(-1, 12)}, first, at);
    settle("group after the flush");
    expect_issue(first, at + 8, 0, 0, "C0 group 0 after the flush");
    expect_issue(first + 3, at + 9, 0, 1, "C0 group 3 after the flush");
    for (int i = 0; i < 64; i++) void'(u_rename.push_group('{alu(160 + i, i % 4), alu(-1, 160 + i), alu(-1), alu(-1)}));
    settle("refill after the whole window");

    note("flush: a result inside the allowed window, then reuse of its register");
    u_neighbor.hold(80);
    send('{slow(80, 0)}, first, at);
    tick(10);
    u_rename.flush(int'(u_rename.pushed_rob[first]) - 1 < 0 ? ROB_TAGS - 1 : int'(u_rename.pushed_rob[first]) - 1);
    tick();
    flush_at = cycle;
    u_neighbor.release_at(80, flush_at + FLUSH_RES_SLACK);
    first = u_rename.push(slow(80, 0));
    id = u_rename.push(alu(81, 80));
    while (cycle <= flush_at + FLUSH_RES_SLACK) tick();
    u_neighbor.hold(80);
    u_neighbor.release_at(80, flush_at + 40);
    settle("late result of a flushed micro-op");
    expect_issue(id, flush_at + 42, 0, -1, "consumer of the reused register");

    note("flush: flush and result in one cycle");
    u_neighbor.hold(82);
    send('{slow(82, 0)}, first, at);
    tick(8);
    send('{alu(-1, 82), alu(-1, 82)}, id, at);
    tick(6);
    u_rename.flush(int'(u_rename.pushed_rob[id]));
    tick();
    flush_at = cycle;
    u_neighbor.release_at(82, flush_at + 1);
    settle("flush with result");
    expect_issue(id, flush_at + 3, 0, -1, "older consumer woken in the flush cycle");
    check(u_ref.times_issued(id + 1) == 0, "flushed consumer issued");

    note("flush: a copy on the ring, then reuse of its register");
    send('{alu(84, 3)}, first, at);
    tick(10);
    send('{alu(-1, 84, 8)}, id, at);
    while (cycle < at + 5) tick();
    u_rename.flush(int'(u_rename.pushed_rob[first]) == 0 ? ROB_TAGS - 1 : int'(u_rename.pushed_rob[first]) - 1);
    tick();
    flush_at = cycle;
    u_neighbor.hold(84);
    send('{slow(84, 0)}, first, at);
    send('{alu(-1, 84, 0)}, id, at);
    u_neighbor.release_at(84, flush_at + 40);
    settle("copy on the ring");
    expect_issue(id, flush_at + 42, 0, -1, "consumer of the reallocated register");

    note("flush: many remote wake-ups to C0, then reuse of a register with a pending copy");
    ids.delete();
    for (int i = 0; i < 12; i++) ids.push_back(u_rename.push(alu(100 + 2 * i, i % 2 == 0 ? 1 : 3)));
    tick(15);
    set_ctrl(32'h1);

    // the consumer of the last register goes first, so its wake-up waits behind the others
    send('{alu(-1, 122, 8)}, first, at);
    for (int i = 0; i < 11; i += 2) begin
      if (i + 1 < 11) void'(u_rename.push_group('{alu(-1, 100 + 2 * i, 8), alu(-1, 102 + 2 * i, 8)}));
      else void'(u_rename.push(alu(-1, 100 + 2 * i, 8)));
    end
    while (cycle < at + 12) tick();
    u_rename.flush(int'(u_rename.pushed_rob[ids[11]]) == 0 ? ROB_TAGS - 1 : int'(u_rename.pushed_rob[ids[11]]) - 1);
    tick();
    flush_at = cycle;
    u_neighbor.hold(122);
    first = u_rename.push(slow(122, 0));
    id = u_rename.push(alu(-1, 122));
    u_neighbor.release_at(122, flush_at + 50);
    settle("wake-up storm");
    expect_issue(id, flush_at + 52, 0, -1, "consumer of the reallocated register");
    set_ctrl(32'hF);

    // A copy picked in the flush cycle counts as issued and lands, so the table keeps its target;
    // one removed a cycle earlier is reported and its target cleared.
    for (int k = -1; k <= 1; k++) begin
      int value;
      int later;
      value = 225 + k;
      note($sformatf("flush: copy picked %0d cycles from the flush cycle that removes its consumer", k));
      send('{alu(value, 3)}, first, at);
      tick(10);
      send('{alu(-1, value, 8)}, id, at);
      while (cycle < at + 5 + k) tick();
      u_rename.flush(int'(u_rename.pushed_rob[id]) == 0 ? ROB_TAGS - 1 : int'(u_rename.pushed_rob[id]) - 1);
      tick();
      flush_at = cycle;
      check(flush_at == at + 6 + k, $sformatf("flush driven at %0d, wanted %0d", flush_at, at + 6 + k));
      while (cycle < flush_at + 14) tick();
      send('{alu(-1, value, 12)}, later, second);
      settle("copy around the flush cycle");
      check(u_ref.times_issued(id) == 0, "flushed consumer of the copy issued");
      if (k < 0) begin
        check(u_ref.copy_issue(id, value) == null, "copy removed before its pick still issued");
        expect_copy(later, value, second + 8, 3, 0, "new copy after the reported one");
        expect_issue(later, second + 16, 0, 0, "reader after the reported copy");
      end else begin
        expect_copy(id, value, at + 8, 3, 0, "copy picked before or in the flush cycle");
        expect_issue(later, second + 8, 0, 0, "reader of the landed copy");
        check(u_ref.copy_count(later) == 0, "reader of a landed copy made another copy");
      end
    end

    // The copy is picked in a load's shadow, cancelled, woken by the result and picked again in
    // the flush cycle, which removes its consumer.
    note("flush: a cancelled copy picked again in the flush cycle");
    u_neighbor.miss_latency_min = 6;
    u_neighbor.miss_latency_max = 6;
    u_neighbor.force_miss(236);
    send('{load(236, 16)}, first, at);
    tick();
    send('{alu(-1, 236, 13)}, id, second);
    check(second == at + 2, "cancelled copy: consumer not sent two cycles after the load");
    while (cycle < at + 18) tick();
    u_rename.flush(int'(u_rename.pushed_rob[first]));
    tick();
    flush_at = cycle;
    while (cycle < flush_at + 14) tick();
    send('{alu(-1, 236, 17)}, later_reader, second);
    settle("cancelled copy in the flush cycle");
    expect_issue(first, at + 8, 0, 0, "missed load");
    expect_copy(id, 236, at + 12, 0, 1, "copy in the load's shadow", 0);
    expect_copy(id, 236, at + 21, 0, 1, "copy picked again in the flush cycle", 1);
    check(u_ref.times_issued(id) == 0, "flushed consumer issued");
    expect_issue(later_reader, second + 8, 1, 0, "reader of the copy picked in the flush cycle");
    check(u_ref.copy_count(later_reader) == 0, "reader of a copy picked in the flush cycle made another copy");
    u_neighbor.miss_latency_min = 1;
    u_neighbor.miss_latency_max = 12;

    // With C1 alone enabled the loads leave one a cycle; the flush removes the two youngest while
    // they wait in S, and the group leaves S once the older one left is dispatched after the hold.
    note("flush: the younger end of a waiting group flushed in S");
    set_ctrl(32'h2);
    send('{load(228, 5), load(229, 5), load(230, 5), load(231, 5)}, first, at);
    while (cycle < at + 1) tick();
    u_rename.flush(int'(u_rename.pushed_rob[first + 1]));
    tick();
    flush_at = cycle;
    send('{alu(-1)}, id, second);
    settle("group flushed in S");
    expect_issue(first, at + 8, 1, 0, "load dispatched before the flush");
    expect_issue(first + 1, flush_at + FLUSH_TO_ISSUE, 1, 0, "older load dispatched when the hold ends");
    check(u_ref.times_issued(first + 2) == 0 && u_ref.times_issued(first + 3) == 0, "flushed loads issued");
    expect_issue(id, flush_at + FLUSH_TO_ISSUE + 1, 1, -1, "next group after the flushed one");
    set_ctrl(32'hF);

    output_stage_copy(3, 1);
    flushed_copies_both_queues(3, 1);
    flushed_copies_both_queues(0, 1);
    queued_reports(0, 1);
    reports_in_every_entry(0);
    reports_in_every_entry(1);

    note("flush: random flushes in mid-traffic");
    u_neighbor.miss_percent = miss_percent;
    u_rename.generate_on = 1'b1;
    for (int i = 0; i < 8; i++) begin
      tick(40 + u_rename.pick_between(0, 40));
      if (u_rename.window_robs.size() > 0) begin
        u_rename.flush(u_rename.window_robs[u_rename.pick_between(0, u_rename.window_robs.size() - 1)]);
      end
    end
    u_rename.generate_on = 1'b0;
    u_neighbor.miss_percent = 0;
    settle("mid-traffic flushes");
  endtask

  // A flush in the cycle after a group is granted meets the group in O: a reader with its copy
  // from the home, and an independent micro-op that takes the target's other sub-queue in the
  // same cycle. Both are removed, and the copy's target bit with them. A later reader in the same
  // target must therefore take a copy of its own, and the removed copy must never issue beside it.
  // The reader goes first. Behind another micro-op for the same cluster its first option would
  // collide, and it would have no second option, since every other option needs the same copy
  // slot, so it would wait a cycle in S.
  task automatic output_stage_copy(int home, int target);
    int value;
    int first;
    int at;
    int group;
    int flush_at;
    int later;
    int second;

    note($sformatf("flush: a reader and its copy from C%0d removed from the output stage", home));
    value = 232;
    set_ctrl(32'(1 << home));
    send('{alu(value)}, first, at);
    settle("value in the home");
    set_ctrl(32'(1 << target));
    send('{alu(-1, value), alu(-1)}, group, at);
    while (cycle < at + 1) tick();
    u_rename.flush((int'(u_rename.pushed_rob[group]) + ROB_TAGS - 1) % ROB_TAGS);
    tick();
    flush_at = cycle;
    check(flush_at == at + 2, $sformatf("flush driven at %0d, wanted %0d", flush_at, at + 2));
    while (cycle < flush_at + 14) tick();
    send('{alu(-1, value)}, later, second);
    settle("reader after the copy removed from O");

    // nothing of the group leaves O
    check(u_ref.times_issued(group) == 0 && u_ref.times_issued(group + 1) == 0, "micro-op removed from O issued");
    check(u_ref.copy_issue(group, value) == null, $sformatf("copy of r%0d removed from O issued", value));

    // one new copy for the later reader
    check(u_ref.copy_count(later) == 1, $sformatf("reader after the copy removed from O made %0d copies, expected 1", u_ref.copy_count(later)));
    expect_copy(later, value, second + SEND_TO_ISSUE, home, target, $sformatf("new copy of r%0d after the one removed from O", value));
    expect_issue(later, second + SEND_TO_ISSUE + COPY_USE, target, -1, $sformatf("reader of r%0d after the copy removed from O", value));
    set_ctrl(32'hF);
  endtask

  // Two copies of held values wait in their home for readers in the target, one in each
  // sub-queue since sub-queue 1 has one free entry, when a flush removes the readers: in the
  // insertion stages and in the entries. Every removed copy is reported and its target cleared,
  // so new readers in the target take new copies.
  task automatic flushed_copies_both_queues(int home, int target);
    int offsets[6] = '{2, 3, 4, 5, 6, 10};
    int fillers[$];
    int first;
    int at;
    int readers;
    int later;
    int second;

    note($sformatf("flush: waiting copies in both sub-queues of C%0d removed by a flush", home));
    set_ctrl(32'(1 << home));
    for (int r = 240; r < 243; r++) u_neighbor.hold(r);
    send('{slow(240), slow(241), slow(242)}, first, at);
    tick(10);
    for (int i = 0; i + 1 < SQ_ENTRIES; i++) fillers.push_back(u_rename.push(alu(-1, 240, -1, PORT_ONE)));
    drain_queue();
    tick(12);
    set_ctrl(32'(1 << target));
    foreach (offsets[k]) begin
      send('{alu(-1, 241), alu(-1, 242)}, readers, at);
      while (cycle < at + 1 + offsets[k]) tick();
      u_rename.flush((int'(u_rename.pushed_rob[readers]) + ROB_TAGS - 1) % ROB_TAGS);
      tick(30);
      check(u_ref.times_issued(readers) == 0 && u_ref.times_issued(readers + 1) == 0, "flushed readers of held values issued");
    end
    for (int r = 240; r < 243; r++) u_neighbor.release_at(r, cycle + 1);
    settle("copies flushed in both sub-queues");
    foreach (fillers[i]) check(u_ref.cluster_of(fillers[i]) == home && u_ref.port_of(fillers[i]) == 1, $sformatf("filler left C%0d sub-queue 1", home));

    // the reports cleared both targets, so each new reader takes a copy again
    send('{alu(-1, 241), alu(-1, 242)}, later, second);
    settle("readers after the reported copies");
    expect_copy(later, 241, second + 8, home, target, "new copy of r241 after the reports");
    expect_copy(later + 1, 242, second + 9, home, target, "new copy of r242 after the reports");
    expect_issue(later, second + 16, target, -1, "reader of r241 after the reports");
    set_ctrl(32'hF);
  endtask

  // Four copies wait in the middle of both sub-queues of their home, behind readers of a held
  // value, when a flush removes the two readers that caused them. Each reader takes its second
  // copy into sub-queue 0, so the reports queue up in both sub-queues and leave one a cycle.
  // Readers sent right after the flush wait in S through the hold and the reports, and each of
  // them must take new copies, since dispatch steers only once the last report has cleared its
  // target bit.
  task automatic queued_reports(int home, int target);
    int values[4] = '{244, 245, 246, 247};
    int fillers[$];
    int first;
    int at;
    int readers;
    int waiting;
    int later;

    note($sformatf("flush: four waiting copies in C%0d, reported one a cycle", home));
    set_ctrl(32'(1 << home));
    foreach (values[k]) begin
      u_neighbor.hold(values[k]);
      void'(u_rename.push(slow(values[k], -1, -1, PORT_ZERO)));
    end
    for (int i = 0; i < SQ_ENTRIES / 2 + 4; i++) fillers.push_back(u_rename.push(alu(-1, values[0], -1, PORT_ZERO)));
    for (int i = 0; i < SQ_ENTRIES / 2 - 3; i++) fillers.push_back(u_rename.push(alu(-1, values[0], -1, PORT_ONE)));
    drain_queue();
    tick(12);

    set_ctrl(32'(1 << target));
    send('{alu(-1, values[0], values[1]), alu(-1, values[2], values[3])}, readers, at);
    while (cycle < at + 14) tick();
    check(u_ref.copy_count(readers) == 0 && u_ref.copy_count(readers + 1) == 0, "queued reports: a copy of a held value issued");
    u_rename.flush((int'(u_rename.pushed_rob[readers]) + ROB_TAGS - 1) % ROB_TAGS);
    tick();
    waiting = u_rename.push_group('{alu(-1, values[0], values[1]), alu(-1, values[2], values[3])});
    tick(30);
    foreach (values[k]) u_neighbor.release_at(values[k], cycle + 1);
    settle("queued reports");
    check(u_ref.times_issued(readers) == 0 && u_ref.times_issued(readers + 1) == 0, "queued reports: flushed readers issued");
    foreach (fillers[i]) check(u_ref.times_issued(fillers[i]) == 1 && u_ref.cluster_of(fillers[i]) == home, "queued reports: filler left its home");

    // readers sent in the hold steer only once every report has cleared its target bit
    check(u_ref.copy_count(waiting) == 2 && u_ref.copy_count(waiting + 1) == 2,
          $sformatf("readers waiting in S through the queued reports made %0d and %0d copies, expected 2 each",
                    u_ref.copy_count(waiting), u_ref.copy_count(waiting + 1)));
    for (int i = 0; i < 2; i++) begin
      check(u_ref.times_issued(waiting + i) == 1 && u_ref.cluster_of(waiting + i) == target,
            $sformatf("reader %0d waiting in S through the queued reports issued %0d times in C%0d", i, u_ref.times_issued(waiting + i), u_ref.cluster_of(waiting + i)));
    end

    // their copies have landed, so later readers take none
    foreach (values[k]) begin
      send('{alu(-1, values[k])}, later, at);
      settle("reader after the queued reports");
      check(u_ref.copy_count(later) == 0, $sformatf("reader of r%0d after the queued reports made a copy of a landed value", values[k]));
      expect_issue(later, at + SEND_TO_ISSUE, target, -1, $sformatf("reader of r%0d after the queued reports", values[k]));
    end
    set_ctrl(32'hF);
  endtask

  // Readers in C1 of a held value of C0 take their copy into C0 sub-queue s, whose entries below
  // e wait for values of their own, for every e from the top down. Sub-queue 1 is kept full for
  // s = 0, since a copy takes sub-queue 0 only then. A flush removes each reader while its copy
  // is in the first insertion cycle and again in the second, and the copy is reported from
  // entry e.
  // Each report clears the target bit, so every reader takes a copy of its own.
  task automatic reports_in_every_entry(int sub_queue);
    int offsets[2] = '{2, 3};
    int value;
    int fillers[$];
    int first;
    int at;
    int reader;
    int later;
    logic [31:0] copies_before;
    logic [31:0] copies_after;
    logic [1:0] port;

    note($sformatf("flush: copies reported from every entry of C0 sub-queue %0d", sub_queue));
    value = 184;
    port = sub_queue == 0 ? PORT_ZERO : PORT_ONE;
    set_ctrl(32'h1);
    u_neighbor.hold(value);
    for (int e = 0; e < SQ_ENTRIES; e++) u_neighbor.hold(160 + e);
    send('{slow(value)}, first, at);
    for (int e = 0; e < SQ_ENTRIES; e += 4) void'(u_rename.push_group('{slow(160 + e), slow(161 + e), slow(162 + e), slow(163 + e)}));
    drain_queue();
    tick(12);

    // fill the sub-queue, each entry waiting for a value of its own
    if (sub_queue == 0) begin
      for (int i = 0; i < SQ_ENTRIES; i++) fillers.push_back(u_rename.push(alu(-1, value, -1, PORT_ONE)));
    end
    for (int e = 0; e < SQ_ENTRIES; e++) fillers.push_back(u_rename.push(alu(-1, 160 + e, -1, port)));
    drain_queue();
    tick(12);
    u_cfg.read(ADDR_CNT_COPY, copies_before);
    set_ctrl(32'h2);

    // free entry e and flush a reader at each offset
    for (int e = SQ_ENTRIES - 1; e >= 0; e--) begin
      u_neighbor.release_at(160 + e, cycle + 1);
      tick(8);
      foreach (offsets[k]) begin
        send('{alu(-1, value)}, reader, at);
        while (cycle < at + 1 + offsets[k]) tick();
        u_rename.flush((int'(u_rename.pushed_rob[reader]) + ROB_TAGS - 1) % ROB_TAGS);
        tick(14);
      end
    end
    u_neighbor.release_at(value, cycle + 1);
    settle("copies reported from every entry");
    u_cfg.read(ADDR_CNT_COPY, copies_after);
    check(copies_after - copies_before == 32'(2 * SQ_ENTRIES),
          $sformatf("copies reported from every entry of C0 sub-queue %0d: %0d readers took %0d copies, expected one each",
                    sub_queue, 2 * SQ_ENTRIES, copies_after - copies_before));
    foreach (fillers[i]) check(u_ref.cluster_of(fillers[i]) == 0 && u_ref.times_issued(fillers[i]) == 1, "filler left C0 or issued twice");

    // read the value again after the last report
    send('{alu(-1, value)}, later, at);
    settle("reader after the reports from every entry");
    expect_copy(later, value, at + 8, 0, 1, $sformatf("new copy of r%0d after the reports from C0 sub-queue %0d", value, sub_queue));
    expect_issue(later, at + 16, 1, -1, $sformatf("reader of r%0d after the reports from C0 sub-queue %0d", value, sub_queue));
    set_ctrl(32'hF);
  endtask

  // credits, full buffer and sub-queues, disabled clusters
  task automatic test_credits();
    int held;
    int first;
    int id;
    int at;
    int flush_at;
    int returned;
    int ids[$];
    logic [31:0] value;

    note("credits: full input buffer with no cluster enabled");
    set_ctrl(32'h0);
    held = u_rename.sent_total;
    for (int i = 0; i < 8; i++) void'(u_rename.push_group('{alu(-1), alu(-1), alu(-1), alu(-1)}));
    tick(60);
    held = u_rename.sent_total - held;
    note($sformatf("credits: dispatch holds %0d micro-ops with no cluster enabled", held));
    check(held == INBUF_SLOTS + STEER_SLOTS, $sformatf("dispatch took %0d micro-ops with no cluster enabled, expected 16 in the buffer and 4 in S", held));
    check(u_rename.credits == 0, $sformatf("rename holds %0d credits with a full buffer", u_rename.credits));
    check(u_ref.issue_history[cycle - 1] == u_ref.issue_history[cycle - 50], "issue with no cluster enabled");
    u_rename.discard_queue();

    note("credits: a send without a free slot is dropped");
    u_rename.force_send = 1'b1;
    id = u_rename.push(alu(-1));
    tick(3);
    u_ref.confirm_drop(id);
    drops = 1;
    read_expect(ADDR_STATUS, 32'h1, "OVERFLOW set");

    note("credits: flush of the full buffer");
    u_rename.flush((u_rename.oldest_tag() + ROB_TAGS - 1) % ROB_TAGS);
    tick();
    flush_at = cycle;
    tick(10);
    returned = 0;
    for (int c = flush_at; c < flush_at + 10; c++) returned += credit_log[c];
    check(returned == INBUF_SLOTS, $sformatf("flush of a full buffer returned %0d credits", returned));
    check(credit_log[flush_at + 2] == 7 && credit_log[flush_at + 3] == 7 && credit_log[flush_at + 4] == 2,
          $sformatf("credits after the flush were %0d, %0d, %0d", credit_log[flush_at + 2], credit_log[flush_at + 3], credit_log[flush_at + 4]));
    set_ctrl(32'hF);
    u_cfg.write(ADDR_STATUS, 32'h1);
    read_expect(ADDR_STATUS, 32'h0, "OVERFLOW cleared");
    settle("full buffer");

    note("credits: full sub-queues stall dispatch");
    u_neighbor.hold(64);
    send('{slow(64, 0)}, first, at);
    ids.delete();
    for (int i = 0; i < 25; i++) ids.push_back(u_rename.push_group('{alu(-1, 64), alu(-1, 64), alu(-1, 64), alu(-1, 64)}));
    tick(80);
    check(u_rename.credits < 4 && !u_rename.queue_empty(), "rename still has credits for a group behind two full sub-queues");
    u_neighbor.release_at(64, cycle + 1);
    settle("full sub-queues");
    foreach (ids[i]) begin
      for (int j = 0; j < 4; j++) check(u_ref.cluster_of(ids[i] + j) == 0, "consumer of a C0 value left C0");
    end
    u_cfg.read(ADDR_CNT_STALL, value);
    check(value > 0, "CNT_STALL did not count the stall");

    note("credits: no cluster enabled holds dispatch until one is");
    set_ctrl(32'h0);
    send('{alu(-1), alu(-1), alu(-1), alu(-1)}, first, at);
    tick(40);
    check(u_ref.times_issued(first) == 0, "micro-op issued with no cluster enabled");
    set_ctrl(32'h4);
    settle("enable one cluster");
    for (int j = 0; j < 4; j++) check(u_ref.cluster_of(first + j) == 2, "micro-op issued outside the only enabled cluster");

    note("credits: a disabled cluster issues what it holds and takes copies");
    set_ctrl(32'hF);
    u_neighbor.hold(66);
    send('{slow(66, 1)}, first, at);
    send('{alu(67, 66)}, id, at);
    set_ctrl(32'hD);
    u_neighbor.release_at(66, cycle + 2);
    settle("held in a disabled cluster");
    check(u_ref.cluster_of(id) == 1, "held micro-op did not issue in its disabled cluster");
    send('{alu(-1, 67, 8)}, first, at);
    settle("copy from a disabled cluster");
    expect_copy(first, 67, at + 8, 1, 0, "copy from the disabled home");
    set_ctrl(32'hF);
  endtask

  // register port: reset values, decoding, counters and the cases where requests meet
  task automatic test_regs();
    int first;
    int at;
    int issues_before;
    int cancels_before;
    int flushes_before;
    int write_request;
    int write_ack;
    int end_cycle;
    int low;
    int high;
    logic [31:0] value;

    note("regs: reset values");
    read_expect(ADDR_CTRL, 32'hF, "CTRL");
    read_expect(ADDR_STATUS, 32'h0, "STATUS");
    read_expect(ADDR_CNT_DISPATCH, 32'h0, "CNT_DISPATCH");
    read_expect(ADDR_CNT_COPY, 32'h0, "CNT_COPY");
    read_expect(ADDR_CNT_ISSUE, 32'h0, "CNT_ISSUE");
    read_expect(ADDR_CNT_CANCEL, 32'h0, "CNT_CANCEL");
    read_expect(ADDR_CNT_FLUSH, 32'h0, "CNT_FLUSH");
    read_expect(ADDR_CNT_STALL, 32'h0, "CNT_STALL");
    u_cfg.read(ADDR_CNT_CYCLE, value);
    check(int'(value) <= u_cfg.ack_cycle - u_ref.release_cycle + 2 && int'(value) + 8 >= u_cfg.request_cycle - u_ref.release_cycle,
          $sformatf("CNT_CYCLE %0d outside %0d to %0d", value, u_cfg.request_cycle - u_ref.release_cycle, u_cfg.ack_cycle - u_ref.release_cycle));

    note("regs: unlisted and misaligned addresses");
    for (int i = 0; i < 8; i++) begin
      logic [7:0] addresses[8] = '{8'h01, 8'h02, 8'h08, 8'h0C, 8'h13, 8'h2C, 8'h30, 8'hFC};
      u_cfg.write(addresses[i], 32'hFFFF_FFFF);
      read_expect(addresses[i], 32'h0, "unlisted address");
    end
    read_expect(ADDR_CTRL, 32'hF, "CTRL after writes elsewhere");

    note("regs: CTRL keeps only its fields");
    u_cfg.write(ADDR_CTRL, 32'hFFFF_FFFF);
    read_expect(ADDR_CTRL, 32'h1F, "CTRL all ones");
    set_ctrl(32'hF);

    note("regs: counters count on from a written value");
    u_cfg.write(ADDR_CNT_ISSUE, 32'h100);
    u_cfg.write(ADDR_CNT_DISPATCH, 32'h200);
    u_cfg.write(ADDR_CNT_COPY, 32'h300);
    u_cfg.write(ADDR_CNT_CANCEL, 32'h5);
    u_cfg.write(ADDR_CNT_FLUSH, 32'h7);
    issues_before = u_ref.total_issue;
    send('{alu(64), alu(65), alu(66), alu(67)}, first, at);
    settle("counted group");
    send('{alu(68, 64, 9)}, first, at);
    u_neighbor.force_miss(69);
    send('{load(69, 3)}, first, at);
    settle("counted copy and miss");
    u_rename.flush((u_rename.next_rob + ROB_TAGS - 1) % ROB_TAGS);
    tick(2);
    u_rename.flush((u_rename.next_rob + ROB_TAGS - 1) % ROB_TAGS);
    settle("counted flushes");
    read_expect(ADDR_CNT_ISSUE, 32'h100 + u_ref.total_issue - issues_before, "CNT_ISSUE");
    read_expect(ADDR_CNT_DISPATCH, 32'h200 + 6, "CNT_DISPATCH");
    read_expect(ADDR_CNT_COPY, 32'h300 + 1, "CNT_COPY");
    read_expect(ADDR_CNT_CANCEL, 32'h5 + 1, "CNT_CANCEL");
    read_expect(ADDR_CNT_FLUSH, 32'h7 + 2, "CNT_FLUSH");

    output_stage_counters();

    note("regs: a counter wraps");
    u_cfg.write(ADDR_CNT_CYCLE, 32'hFFFF_FFF0);
    tick(100);
    u_cfg.read(ADDR_CNT_CYCLE, value);
    check(value < 32'h400, $sformatf("CNT_CYCLE reads %h after wrapping", value));

    counter_bits();

    note("regs: STATUS bits clear by writing one");
    u_neighbor.inject_bad_cancel(0, cycle + 2, cycle + 2, 0);
    tick(5);
    read_expect(ADDR_STATUS, 32'h2, "BADCANCEL");
    u_cfg.write(ADDR_STATUS, 32'h1);
    read_expect(ADDR_STATUS, 32'h2, "BADCANCEL after clearing the other bit");
    u_cfg.write(ADDR_STATUS, 32'h2);
    read_expect(ADDR_STATUS, 32'h0, "BADCANCEL cleared");

    note("regs: a counter written while its events happen");
    u_rename.generate_independent = 1'b1;
    u_rename.live_target = 0;
    u_rename.generate_on = 1'b1;
    tick(100);
    u_cfg.write(ADDR_CNT_ISSUE, 32'h0);
    write_request = u_cfg.request_cycle;
    write_ack = u_cfg.ack_cycle;
    tick(100);
    u_rename.generate_on = 1'b0;
    settle("counter written in traffic");
    end_cycle = cycle;
    low = u_ref.total_issue - u_ref.issue_history[write_ack];
    high = u_ref.total_issue - u_ref.issue_history[write_request - 3];
    u_cfg.read(ADDR_CNT_ISSUE, value);
    check(int'(value) >= low && int'(value) <= high, $sformatf("CNT_ISSUE %0d after a write in traffic, expected %0d to %0d", value, low, high));

    note("regs: STATUS cleared while its bit keeps being set");
    u_neighbor.inject_bad_cancel(1, cycle + 1, cycle + 400, 0);
    tick(20);
    u_cfg.write(ADDR_STATUS, 32'h2);
    read_expect(ADDR_STATUS, 32'h2, "BADCANCEL set again by later events");
    tick(400);
    u_cfg.write(ADDR_STATUS, 32'h2);
    read_expect(ADDR_STATUS, 32'h0, "BADCANCEL after the events stopped");

    note("regs: balance mode steers without regard to copies");
    set_ctrl(32'h1F);
    send('{alu(70, 2)}, first, at);
    settle("balance mode");
    expect_issue(first, at + 16, 0, 0, "balance mode takes the lowest cluster despite a copy");
    check(u_ref.copy_count(first) == 1, "balance mode: no copy of the C2 source");
    set_ctrl(32'hF);
    send('{alu(71, 6)}, first, at);
    settle("affinity mode");
    expect_issue(first, at + 8, 2, 0, "affinity mode stays with the source");
  endtask

  // A group of a reader that needs a copy from C3 and an independent micro-op goes to C1 in one
  // S cycle. A flush that removes the group one cycle after the grant meets it in O, so neither
  // micro-op nor the copy leaves dispatch, and none counts. A flush one cycle later meets the
  // group on dq_: it has left and counts, although the cluster drops all of it. Neither group
  // waits in S, and neither the cycle in O nor the hold is a stall.
  task automatic output_stage_counters();
    int first;
    int at;
    int flush_at;

    note("regs: CNT_DISPATCH, CNT_COPY and CNT_STALL across flushes with a group in O and on dq_");
    set_ctrl(32'h8);
    send('{alu(250)}, first, at);
    settle("value for the counted copies");
    set_ctrl(32'h2);
    u_cfg.write(ADDR_CNT_DISPATCH, 32'h0);
    u_cfg.write(ADDR_CNT_COPY, 32'h0);
    u_cfg.write(ADDR_CNT_STALL, 32'h0);
    for (int k = 0; k < 2; k++) begin
      send('{alu(-1, 250), alu(-1)}, first, at);
      while (cycle < at + 1 + k) tick();
      u_rename.flush((int'(u_rename.pushed_rob[first]) + ROB_TAGS - 1) % ROB_TAGS);
      tick();
      flush_at = cycle;
      check(flush_at == at + 2 + k, $sformatf("flush driven at %0d, wanted %0d", flush_at, at + 2 + k));
      settle(k == 0 ? "group flushed in O" : "group flushed on dq_");
      check(u_ref.times_issued(first) == 0 && u_ref.times_issued(first + 1) == 0 && u_ref.copy_count(first) == 0,
            $sformatf("group flushed %0d cycles after its grant: issued %0d and %0d times with %0d copies, expected none",
                      k + 1, u_ref.times_issued(first), u_ref.times_issued(first + 1), u_ref.copy_count(first)));
    end

    // nothing from O, two micro-ops and a copy from dq_
    read_expect(ADDR_CNT_DISPATCH, 32'd2, "CNT_DISPATCH after a flush with a group in O and one with a group on dq_");
    read_expect(ADDR_CNT_COPY, 32'd1, "CNT_COPY after a flush with a group in O and one with a group on dq_");
    read_expect(ADDR_CNT_STALL, 32'd0, "CNT_STALL after a flush with a group in O and one with a group on dq_");
    set_ctrl(32'hF);
  endtask

  // CNT_CYCLE after a write: the cycles between the write and the read, within the handshakes
  task automatic expect_cycle_count(logic [31:0] written, string what);
    int write_request;
    int write_ack;
    logic [31:0] value;
    logic [31:0] elapsed;
    write_request = u_cfg.request_cycle;
    write_ack = u_cfg.ack_cycle;
    u_cfg.read(ADDR_CNT_CYCLE, value);
    elapsed = value - written;
    check(int'(elapsed) >= u_cfg.request_cycle - write_ack - 4 && int'(elapsed) <= u_cfg.ack_cycle - write_request + 4,
          $sformatf("%s: CNT_CYCLE %h after writing %h, %0d cycles on; expected %0d to %0d", what, value, written, elapsed,
                    u_cfg.request_cycle - write_ack - 4, u_cfg.ack_cycle - write_request + 4));
  endtask

  // every bit of every register, and carries from the low bits into the high ones
  task automatic counter_bits();
    logic [7:0] counters[6] = '{ADDR_CNT_DISPATCH, ADDR_CNT_COPY, ADDR_CNT_ISSUE, ADDR_CNT_CANCEL, ADDR_CNT_FLUSH, ADDR_CNT_STALL};
    logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0000_0000};
    logic [31:0] cycle_values[6] = '{32'h0000_FFF0, 32'h00FF_FFF0, 32'h7FFF_FFF0, 32'hFFFF_FFF0, 32'hAAAA_AAAA, 32'h5555_5555};
    logic [31:0] carries[4] = '{32'hFFFF_FFF0, 32'h7FFF_FFF8, 32'h0000_FFF8, 32'h00FF_FFF8};
    logic [31:0] short_carries[2] = '{32'hFFFF_FFF8, 32'h7FFF_FFF8};
    logic [31:0] value;
    int issues_before;
    int first;
    int at;
    int sent_at;
    int release_time;
    int pair;

    note("regs: every bit of every counter written and read back");
    settle("before the bit patterns");
    foreach (counters[i]) begin
      foreach (patterns[j]) begin
        u_cfg.write(counters[i], patterns[j]);
        read_expect(counters[i], patterns[j], $sformatf("counter at %h written with %h", counters[i], patterns[j]));
      end
    end
    set_ctrl(32'h15);
    read_expect(ADDR_CTRL, 32'h15, "CTRL written with 15");
    set_ctrl(32'h0A);
    read_expect(ADDR_CTRL, 32'h0A, "CTRL written with 0A");
    set_ctrl(32'hF);

    note("regs: CNT_CYCLE across every carry");
    foreach (cycle_values[i]) begin
      u_cfg.write(ADDR_CNT_CYCLE, cycle_values[i]);
      tick(40);
      expect_cycle_count(cycle_values[i], $sformatf("from %h", cycle_values[i]));
    end

    note("regs: CNT_ISSUE and CNT_DISPATCH across the wrap and into bits 16, 24 and 31");
    foreach (carries[i]) begin
      u_cfg.write(ADDR_CNT_ISSUE, carries[i]);
      u_cfg.write(ADDR_CNT_DISPATCH, carries[i]);
      issues_before = u_ref.total_issue;
      for (int g = 0; g < 8; g++) void'(u_rename.push_group('{alu(-1), alu(-1), alu(-1), alu(-1)}));
      settle("counted stream");
      read_expect(ADDR_CNT_ISSUE, carries[i] + 32'(u_ref.total_issue - issues_before), $sformatf("CNT_ISSUE from %h", carries[i]));
      read_expect(ADDR_CNT_DISPATCH, carries[i] + 32, $sformatf("CNT_DISPATCH from %h", carries[i]));
    end

    // each reader needs exactly one copy: its two registers live in two clusters
    note("regs: CNT_COPY across the wrap and into bit 31");
    pair = 0;
    foreach (short_carries[i]) begin
      u_cfg.write(ADDR_CNT_COPY, short_carries[i]);
      for (int k = 0; k < 16; k++) begin
        send('{alu(-1, 128 + 4 * pair, 129 + 4 * pair)}, first, at);
        pair++;
      end
      settle("counted copies");
      read_expect(ADDR_CNT_COPY, short_carries[i] + 16, $sformatf("CNT_COPY from %h", short_carries[i]));
    end

    note("regs: CNT_CANCEL and CNT_FLUSH across the wrap and into bits 16 and 31");
    u_cfg.write(ADDR_CNT_CANCEL, 32'hFFFF_FFF8);
    u_cfg.write(ADDR_CNT_FLUSH, 32'hFFFF_FFF8);
    for (int k = 0; k < 8; k++) begin
      u_neighbor.force_miss(192 + k);
      void'(u_rename.push(load(192 + k, 3)));
    end
    settle("counted cancels");
    for (int k = 0; k < 8; k++) begin
      u_rename.flush((u_rename.next_rob + ROB_TAGS - 1) % ROB_TAGS);
      tick(3);
    end
    settle("counted flushes");
    read_expect(ADDR_CNT_CANCEL, 32'h0, "CNT_CANCEL wrapped by 8 cancels");
    read_expect(ADDR_CNT_FLUSH, 32'h0, "CNT_FLUSH wrapped by 8 flushes");
    u_cfg.write(ADDR_CNT_CANCEL, 32'h0000_FFF8);
    u_cfg.write(ADDR_CNT_FLUSH, 32'h7FFF_FFF8);
    for (int k = 0; k < 8; k++) begin
      u_neighbor.force_miss(200 + k);
      void'(u_rename.push(load(200 + k, 3)));
    end
    settle("counted cancels");
    for (int k = 0; k < 8; k++) begin
      u_rename.flush((u_rename.next_rob + ROB_TAGS - 1) % ROB_TAGS);
      tick(3);
    end
    settle("counted flushes");
    read_expect(ADDR_CNT_CANCEL, 32'h0001_0000, "CNT_CANCEL carried into bit 16");
    read_expect(ADDR_CNT_FLUSH, 32'h8000_0000, "CNT_FLUSH carried into bit 31");

    // the extra micro-op finds C0 sub-queue 0 full from its first S cycle until a filler leaves
    note("regs: CNT_STALL carried into bit 16");
    set_ctrl(32'h1);
    u_neighbor.hold(210);
    send('{slow(210)}, first, at);
    tick(10);
    for (int k = 0; k < SQ_ENTRIES; k++) void'(u_rename.push(alu(-1, 210, -1, PORT_ZERO)));
    drain_queue();
    tick(SQ_ENTRIES + 10);
    u_cfg.write(ADDR_CNT_STALL, 32'h0000_FFF0);
    send('{alu(-1, 210, -1, PORT_ZERO)}, first, sent_at);
    tick(40);
    release_time = cycle;
    u_neighbor.release_at(210, release_time);
    settle("counted stall");
    u_cfg.read(ADDR_CNT_STALL, value);
    check(int'(value - 32'h0000_FFF0) >= release_time - sent_at - 4 && int'(value - 32'h0000_FFF0) <= release_time - sent_at + 4,
          $sformatf("CNT_STALL %h after a stall of about %0d cycles from FFF0", value, release_time - sent_at));
    set_ctrl(32'hF);
  endtask

  // each reset alone in mid-traffic, and accesses around them
  task automatic test_reset();
    logic [31:0] value;
    bit completed;
    bit finished;
    int first;
    int at;

    u_neighbor.miss_percent = miss_percent;

    note("reset: core reset during a register write");
    u_rename.generate_on = 1'b1;
    tick(200);
    finished = 1'b0;
    fork
      begin
        u_cfg.write(ADDR_CTRL, 32'h13);
        finished = 1'b1;
      end
    join_none
    @(posedge cfg_req);
    #12;
    core_reset(20);
    while (!finished) tick();
    read_expect(ADDR_CTRL, 32'h13, "write in flight across a core reset");
    set_ctrl(32'hF);
    tick(200);

    note("reset: core reset during a register read, after the access");
    set_ctrl(32'h17);
    finished = 1'b0;
    fork
      begin
        u_cfg.read(ADDR_CTRL, value);
        finished = 1'b1;
      end
    join_none
    @(posedge cfg_req);
    #12;
    core_reset(20);
    while (!finished) tick();
    check(value == 32'hF, $sformatf("read across a core reset returned %h, expected the value after the reset", value));
    tick(200);

    note("reset: core reset during a register read, before the access");
    set_ctrl(32'h1B);
    finished = 1'b0;
    fork
      begin
        u_cfg.read(ADDR_CTRL, value);
        finished = 1'b1;
      end
    join_none
    @(posedge cfg_req);
    #0.5;
    core_reset(20);
    while (!finished) tick();
    check(value == 32'hF, $sformatf("read raised just before a core reset returned %h", value));
    tick(200);

    note("reset: request raised during a core reset");
    rst_n = 1'b0;
    finished = 1'b0;
    fork
      begin
        u_cfg.read(ADDR_CTRL, value);
        finished = 1'b1;
      end
    join_none

    // Hold the reset for twice the port's round trip of about 45 ns, so that an acknowledge
    // raised in reset is seen by the register-port checks while rst_n is still low.
    tick(80);
    check(!cfg_ack, "request acknowledged during a core reset");
    rst_n = 1'b1;
    while (!finished) tick();
    check(value == 32'hF, $sformatf("request raised in reset read %h", value));
    tick(100);

    note("reset: access in the first cycle after a core reset");
    u_rename.generate_on = 1'b0;
    settle("before the reset");
    core_reset(10);
    u_cfg.read(ADDR_STATUS, value);
    check(value == 32'h0, $sformatf("STATUS read in the first cycle after reset is %h", value));
    read_expect(ADDR_CNT_DISPATCH, 32'h0, "CNT_DISPATCH after reset");

    // the ranking register starts at C0 to C3 with sub-queue 0 preferred
    note("reset: first group after a core reset");
    send('{alu(-1), alu(-1), alu(-1), alu(-1)}, first, at);
    settle("first group after reset");
    for (int i = 0; i < 4; i++) expect_issue(first + i, at + 8, i, 0, $sformatf("micro-op %0d of the first group", i));
    u_rename.generate_on = 1'b1;
    tick(200);

    note("reset: register-port reset during a read");
    finished = 1'b0;
    fork
      begin
        u_cfg.access(1'b0, ADDR_CNT_ISSUE, 32'h0, value, completed);
        finished = 1'b1;
      end
    join_none
    @(posedge cfg_req);
    #13.7;
    cfg_rst_n = 1'b0;
    #30;
    cfg_rst_n = 1'b1;
    while (!finished) tick();
    u_cfg.read(ADDR_CTRL, value);
    check(value == 32'hF, $sformatf("CTRL read in the first cycle after the register-port reset is %h", value));
    tick(300);
    u_rename.generate_on = 1'b0;
    settle("traffic across the register-port reset");

    // exact: counters that the register-port reset did not touch
    read_expect(ADDR_CNT_ISSUE, u_ref.total_issue, "CNT_ISSUE after both resets");
    read_expect(ADDR_CNT_CANCEL, u_ref.total_cancel, "CNT_CANCEL after both resets");
    read_expect(ADDR_CNT_FLUSH, u_ref.total_flush, "CNT_FLUSH after both resets");

    for (int length = 1; length <= 2; length++) begin
      short_core_reset(length);
      short_port_reset(10.0 * length);
    end
    u_neighbor.miss_percent = 0;
    reset_after_flush();
    lookups_while_waiting();
    table_sweep();
    homes_after_reset();
  endtask

  // After a core reset in mid-traffic every register lives only in cluster r mod 4 again, so a
  // reader goes to that home without a copy, and with the home disabled it takes a copy from it.
  // Random traffic can write a register back into its reset home, so every register is written
  // outside it just before the reset, and the reset lands among writes that keep it outside.
  task automatic homes_after_reset();
    int first;
    int at;
    int readers[$];

    note("reset: every register in its reset home after a core reset in mid-traffic");
    u_rename.generate_on = 1'b1;
    tick(200);
    u_rename.generate_on = 1'b0;
    settle("random traffic before the homes move");

    // residues 0 and 3 into C1 and C2, residues 1 and 2 into C0 and C3
    for (int pass = 0; pass < 3; pass++) begin
      int residues[2];
      residues = pass == 0 ? '{0, 3} : '{1, 2};
      if (pass < 2) set_ctrl(pass == 0 ? 32'h6 : 32'h9);
      for (int r = 0; r < REGISTERS; r += 4) begin
        if (pass == 2 && r >= 64) break;
        void'(u_rename.push_group('{alu(r + residues[0]), alu(r + residues[1])}));
      end
      if (pass < 2) settle("every register written outside its reset home");
    end
    tick(6);
    core_reset(4);
    tick(10);
    set_ctrl(32'hF);
    for (int r = 0; r < REGISTERS; r += 4) readers.push_back(u_rename.push_group('{alu(-1, r), alu(-1, r + 1), alu(-1, r + 2), alu(-1, r + 3)}));
    settle("readers of every register");
    foreach (readers[g]) begin
      for (int i = 0; i < CLUSTERS; i++) begin
        check(u_ref.cluster_of(readers[g] + i) == i && u_ref.copy_count(readers[g] + i) == 0,
              $sformatf("reader of r%0d after a core reset issued in C%0d with %0d copies, expected its home C%0d without one",
                        4 * g + i, u_ref.cluster_of(readers[g] + i), u_ref.copy_count(readers[g] + i), i));
      end
    end

    // the copies come from the disabled home, whatever cluster held the value before the reset
    core_reset(4);
    tick(10);
    for (int home = 0; home < CLUSTERS; home++) begin
      readers.delete();
      set_ctrl(32'hF & ~(32'(1) << home));
      for (int r = home; r < REGISTERS; r += 4) readers.push_back(u_rename.push(alu(-1, r)));
      settle("readers of a disabled home");
      foreach (readers[i]) begin
        issue_record copy;
        copy = u_ref.copy_issue(readers[i], home + 4 * i);
        check(copy != null && copy.cluster == home && u_ref.copy_count(readers[i]) == 1,
              $sformatf("reader of r%0d, home C%0d disabled, made %0d copies, the first from C%0d", home + 4 * i, home,
                        u_ref.copy_count(readers[i]), copy == null ? -1 : copy.cluster));
      end
    end
    set_ctrl(32'hF);
  endtask

  // A group of four port-0 micro-ops sent in cycle n with only C0 enabled enters C0 sub-queue 0
  // one a cycle, on dq_ from n+4 to n+7. A flush of micro-ops 1 to 3 at the pins in n+6 drops
  // one slot from dq_ and one from each insertion stage in the flush cycle n+7. The cluster holds
  // that count for a cycle before it adds it to qc_free, and rst_n falls in n+8, so the reset
  // lands on the held count. A reset one cycle earlier or later never meets it. Readers of a held
  // value, one group more than the sub-queue holds, then fill it, and each must issue once the
  // value arrives.
  task automatic reset_after_flush();
    uop_t op;
    uop_t reader;
    int first;
    int id;
    int at;
    int flush_at;
    int readers;
    int issued;

    note("reset: core reset in the cycle after a flush that drops slots of C0 sub-queue 0");
    set_ctrl(32'h1);

    // drop three slots in the flush cycle
    op = alu(-1, -1, -1, PORT_ZERO);
    send('{op, op, op, op}, first, at);
    while (cycle < at + 5) tick();
    u_rename.flush(int'(u_rename.pushed_rob[first]));
    tick();
    flush_at = cycle;
    check(flush_at == at + 6, $sformatf("flush driven at %0d, wanted %0d", flush_at, at + 6));

    // reset in the cycle after the flush cycle, as micro-op 0 issues
    tick(2);
    check(iss_valid[0] && int'(iss_payload[0][45:9]) == first,
          $sformatf("micro-op 0 of the flushed group not on C0 P0 at %0d, %0d cycles after its send", cycle, cycle - at));
    core_reset(4);
    tick(10);

    // fill C0 sub-queue 0 with readers of a held value
    set_ctrl(32'h1);
    u_neighbor.hold(100);
    send('{slow(100, -1, -1, PORT_ONE)}, id, at);
    reader = alu(-1, 100, -1, PORT_ZERO);
    readers = 4 * (SQ_ENTRIES / 4 + 1);
    first = u_rename.push_group('{reader, reader, reader, reader});
    for (int g = 1; g < readers / 4; g++) void'(u_rename.push_group('{reader, reader, reader, reader}));
    drain_queue();
    tick(SQ_ENTRIES + 8);

    // release the value
    u_neighbor.release_at(100, cycle + 1);
    wait_done(first, readers, "readers filling C0 sub-queue 0", 100);

    // check that no reader was lost
    issued = 0;
    for (int i = 0; i < readers; i++) issued += u_ref.times_issued(first + i) == 1 ? 1 : 0;
    check(issued == readers, $sformatf("readers filling C0 sub-queue 0 after the reset: %0d of %0d issued once, expected all",
                                       issued, readers));
    flush_if_stuck(first, readers, "readers filling C0 sub-queue 0");
    set_ctrl(32'hF);
    settle("reset after a flush");
  endtask

  // A group that waits in the buffer behind a group still in S is looked up again from the
  // buffer in every cycle. Groups of four readers whose sources all live in one home take two S
  // cycles each, so every later group enters S after a cycle of waiting. A single micro-op ahead
  // of each sweep moves the head by one entry, so that the groups start at all 16 entries.
  task automatic lookups_while_waiting();
    int id;
    int at;

    note("reset: lookups of groups that waited behind a group in S, from every buffer entry");
    core_reset(4);
    tick(10);
    for (int shift = 0; shift < 4; shift++) begin
      int home;
      int groups[$];
      home = 1 + shift % 3;
      if (shift > 0) begin
        send_one(alu(-1), id, at);
        settle("head moved by one entry");
      end
      for (int g = 0; g < 5; g++) begin
        uop_t ops[$];
        for (int i = 0; i < 4; i++) ops.push_back(alu(-1, 4 * (8 * g + 2 * i) + home, 4 * (8 * g + 2 * i + 1) + home));
        groups.push_back(u_rename.push_group(ops));
      end
      settle("readers behind waiting groups");
      foreach (groups[g]) begin
        for (int i = 0; i < 4; i++) begin
          int reader;
          reader = groups[g] + i;
          check(u_ref.cluster_of(reader) == home && u_ref.copy_count(reader) == 0,
                $sformatf("waiting group %0d, reader %0d of r%0d and r%0d held in C%0d: issued in C%0d with %0d copies, expected its home without one",
                          g, i, 4 * (8 * g + 2 * i) + home, 4 * (8 * g + 2 * i + 1) + home, home, u_ref.cluster_of(reader), u_ref.copy_count(reader)));
        end
      end
    end
  endtask

  // Every register is written outside its reset home, in cluster p with both bits of the home
  // inverted, and read in cluster d with a copy from p. Eight rounds pass each register through
  // each copy port, source s of group slot i, once. A second reader in d then finds every value
  // there.
  task automatic table_sweep();
    note("reset: every register written outside its reset home and copied through every copy port");
    for (int h = 0; h < CLUSTERS; h++) begin
      int producer_cluster;
      int reader_cluster;
      producer_cluster = h ^ 3;
      reader_cluster = h ^ 1;
      for (int round = 0; round < 8; round++) begin
        int ports[8][$];
        int firsts[$];
        int seconds[$];

        // write every register of residue h in cluster p
        set_ctrl(32'(1) << producer_cluster);
        for (int r = h; r < REGISTERS; r += 4 * CLUSTERS) begin
          void'(u_rename.push_group('{alu(r), alu(r + 4), alu(r + 8), alu(r + 12)}));
        end
        settle("registers written outside their reset home");

        // give each register a copy port, one further on every round
        for (int n = 0; n < REGISTERS / 16; n++) begin
          for (int m = 0; m < 4; m++) ports[(2 * m + n + round) % 8].push_back(16 * n + h + 4 * m);
        end

        // read them in cluster d, eight registers a group
        set_ctrl(32'(1) << reader_cluster);
        for (int g = 0; g < 8; g++) begin
          uop_t ops[$];
          for (int i = 0; i < 4; i++) ops.push_back(alu(-1, ports[2 * i][g], ports[2 * i + 1][g]));
          firsts.push_back(u_rename.push_group(ops));
        end
        settle("first readers with copies");
        for (int g = 0; g < 8; g++) begin
          uop_t ops[$];
          for (int i = 0; i < 4; i++) ops.push_back(alu(-1, ports[2 * i][g], ports[2 * i + 1][g]));
          seconds.push_back(u_rename.push_group(ops));
        end
        settle("second readers");

        // the copies came from the writer, and the second readers made none
        for (int g = 0; g < 8; g++) begin
          for (int i = 0; i < 4; i++) begin
            int first_reader;
            int second_reader;
            int sources[2];
            first_reader = firsts[g] + i;
            second_reader = seconds[g] + i;
            sources = '{ports[2 * i][g], ports[2 * i + 1][g]};
            check(u_ref.cluster_of(first_reader) == reader_cluster && u_ref.copy_count(first_reader) == 2,
                  $sformatf("round %0d, first reader of r%0d and r%0d issued in C%0d with %0d copies, expected C%0d with two", round,
                            sources[0], sources[1], u_ref.cluster_of(first_reader), u_ref.copy_count(first_reader), reader_cluster));
            for (int s = 0; s < 2; s++) begin
              issue_record copy;
              copy = u_ref.copy_issue(first_reader, sources[s]);
              check(copy != null && copy.cluster == producer_cluster,
                    $sformatf("round %0d, copy of r%0d, written in C%0d, came from C%0d", round, sources[s], producer_cluster,
                              copy == null ? -1 : copy.cluster));
            end
            check(u_ref.cluster_of(second_reader) == reader_cluster && u_ref.copy_count(second_reader) == 0,
                  $sformatf("round %0d, second reader of r%0d and r%0d, copied to C%0d through ports %0d and %0d, issued in C%0d with %0d copies, expected none",
                            round, sources[0], sources[1], reader_cluster, 2 * i, 2 * i + 1, u_ref.cluster_of(second_reader),
                            u_ref.copy_count(second_reader)));
          end
        end
      end
    end
    set_ctrl(32'hF);
    settle("register sweep");
  endtask

  // A pulse of one or two cycles still resets everything, and the partitions leave reset two
  // cycles after the pin, through both synchronizer stages; the model checks the release_time timing.
  task automatic short_core_reset(int length);
    logic [31:0] value;
    note($sformatf("reset: core reset of exactly %0d cycles in mid-traffic", length));
    set_ctrl(32'h13);
    u_cfg.write(ADDR_CNT_DISPATCH, 32'h1234_5678);
    u_cfg.write(ADDR_CNT_STALL, 32'h0F0F_0F0F);
    u_neighbor.inject_bad_cancel(2, cycle + 2, cycle + 2, 0);
    u_rename.generate_on = 1'b1;
    tick(150);
    check(u_ref.log_size() > 0, "no traffic before the short reset");
    rst_n = 1'b0;
    tick(length);
    rst_n = 1'b1;
    drops = 0;
    tick(120);
    u_rename.generate_on = 1'b0;
    settle("traffic after a short core reset");
    read_expect(ADDR_CTRL, 32'hF, "CTRL after a short core reset");
    read_expect(ADDR_STATUS, 32'h0, "STATUS after a short core reset");
    read_expect(ADDR_CNT_DISPATCH, u_ref.total_accepted, "CNT_DISPATCH after a short core reset");
    read_expect(ADDR_CNT_ISSUE, u_ref.total_issue, "CNT_ISSUE after a short core reset");
    read_expect(ADDR_CNT_CANCEL, u_ref.total_cancel, "CNT_CANCEL after a short core reset");
    read_expect(ADDR_CNT_FLUSH, u_ref.total_flush, "CNT_FLUSH after a short core reset");
    u_cfg.read(ADDR_CNT_STALL, value);
    check(value < 32'h1000, $sformatf("CNT_STALL reads %h after a short core reset", value));
    u_cfg.read(ADDR_CNT_CYCLE, value);
    check(int'(value) <= u_cfg.ack_cycle - u_ref.rise_cycle && int'(value) + 8 >= u_cfg.request_cycle - u_ref.rise_cycle - RESET_TO_CREDIT,
          $sformatf("CNT_CYCLE %0d after a short core reset, %0d to %0d cycles after the pin", value, u_cfg.request_cycle - u_ref.rise_cycle, u_cfg.ack_cycle - u_ref.rise_cycle));
  endtask

  // a register-port reset of one or two cfg_clk edges, once idle and once during a read
  task automatic short_port_reset(real length);
    logic [31:0] value;
    bit completed;
    bit finished;
    note($sformatf("reset: register-port reset of %0.0f ns", length));
    @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b0;
    #(length);
    cfg_rst_n = 1'b1;
    check(!cfg_ack, "cfg_ack high after a short register-port reset");
    read_expect(ADDR_CTRL, 32'hF, "CTRL read after a short register-port reset");
    finished = 1'b0;
    fork
      begin
        u_cfg.access(1'b0, ADDR_STATUS, 32'h0, value, completed);
        finished = 1'b1;
      end
    join_none
    @(posedge cfg_req);
    #13.7;
    cfg_rst_n = 1'b0;
    #(length);
    cfg_rst_n = 1'b1;
    while (!finished) tick();
    read_expect(ADDR_CTRL, 32'hF, "CTRL read after a short register-port reset during a read");
    u_cfg.write(ADDR_CNT_FLUSH, 32'h55);
    read_expect(ADDR_CNT_FLUSH, 32'h55, "write and read after a short register-port reset");
  endtask

  // constrained random traffic with misses, flushes and steering changes
  task automatic test_random();
    int flushes;
    int dispatched;
    int issued_uops;
    logic [31:0] value;

    u_rename.seed(seed);
    u_neighbor.seed(seed);
    u_neighbor.miss_percent = miss_percent;
    u_neighbor.latency_min = 2;
    u_neighbor.latency_max = 14;
    if (seed % 2 == 0) set_ctrl(32'h1F);
    note($sformatf("random: seed %0d", seed));
    u_rename.generate_on = 1'b1;

    fork
      // steering changes on the register port
      begin
        for (int i = 0; i < 8; i++) begin
          int mask;
          tick(500);
          mask = u_rename.pick_between(1, 15);
          set_ctrl({27'd0, 1'(u_rename.pick_between(0, 1)), 4'(mask)});
        end
      end

      // flushes at random points of the window
      begin
        for (int i = 0; i < 32; i++) begin
          tick(100 + u_rename.pick_between(0, 80));
          if (u_rename.window_robs.size() > 0) begin
            if (u_rename.pick_between(0, 5) == 0) u_rename.flush((u_rename.oldest_tag() + ROB_TAGS - 1) % ROB_TAGS);
            else u_rename.flush(u_rename.window_robs[u_rename.pick_between(0, u_rename.window_robs.size() - 1)]);
          end
        end
      end
    join
    u_rename.generate_on = 1'b0;
    settle("random traffic", 3000);
    note($sformatf("random: %0d micro-ops sent, %0d issues, %0d cancels, %0d flushes",
                   u_rename.sent_total, u_ref.total_issue, u_ref.total_cancel, u_ref.total_flush));

    read_expect(ADDR_CNT_ISSUE, u_ref.total_issue, "CNT_ISSUE");
    read_expect(ADDR_CNT_CANCEL, u_ref.total_cancel, "CNT_CANCEL");
    read_expect(ADDR_CNT_FLUSH, u_ref.total_flush, "CNT_FLUSH");

    // bound: dispatched micro-ops lie between those that issued and those accepted
    issued_uops = 0;
    foreach (u_ref.uops[id]) if (u_ref.uops[id].appearance_ids.size() > 0 && !u_ref.uops[id].flushed) issued_uops++;
    u_cfg.read(ADDR_CNT_DISPATCH, value);
    check(int'(value) >= issued_uops && int'(value) <= u_ref.total_accepted,
          $sformatf("CNT_DISPATCH %0d outside %0d to %0d", value, issued_uops, u_ref.total_accepted));
    u_cfg.read(ADDR_CNT_COPY, value);
    check(int'(value) >= 0 && int'(value) <= u_ref.total_copies + u_ref.total_accepted, "CNT_COPY out of range");
    set_ctrl(32'hF);
  endtask

  // pick-to-pick latency of a fill micro-op with the neighbor's fixed result latency
  function automatic int fill_latency(uop_t op, int result_latency);
    if (op.load) return LOAD_USE;
    if (op.lat == LAT_ONE) return ONE_CYCLE_USE;
    if (op.lat == LAT_THREE) return THREE_CYCLE_USE;
    return result_latency + 2;
  endfunction

  // Every sub-queue is filled with mixed micro-ops that wait behind one held result a cluster,
  // and every entry is read back through issue. Each cluster's micro-ops form a chain through
  // their destinations, with leaves that read earlier links, so that the bench can work out
  // every pick from the latencies: the oldest ready entry of each sub-queue goes first.
  task automatic fill_round(bit flush_middle);
    uop_t lane_op[CLUSTERS][$];
    int lane_queue[CLUSTERS][$];
    int lane_from0[CLUSTERS][$];
    int lane_from1[CLUSTERS][$];
    int lane_id[CLUSTERS][$];
    int heads[CLUSTERS];
    int release_time[CLUSTERS];
    uop_t ops[$];
    int next_register;
    int result_latency;
    int first;
    int at;
    int extra;
    int flush_at;
    int earliest;

    result_latency = 3;
    u_neighbor.latency_min = result_latency;
    u_neighbor.latency_max = result_latency;
    u_neighbor.miss_percent = 0;
    next_register = 32;

    // one held result in each cluster heads its chain
    ops.delete();
    for (int c = 0; c < CLUSTERS; c++) begin
      heads[c] = next_register++;
      u_neighbor.hold(heads[c]);
      ops.push_back(slow(heads[c], c));
    end
    send(ops, first, at);
    tick(15);

    // two sub-queues' worth of micro-ops a cluster, each reading only values of its cluster
    for (int c = 0; c < CLUSTERS; c++) begin
      int order[$];
      int links[$];
      int link_registers[$];
      int chain_register;
      int chain_index;
      for (int i = 0; i < 2 * SQ_ENTRIES; i++) order.push_back(i % 2);
      for (int i = order.size() - 1; i > 0; i--) begin
        int j;
        int swap;
        j = u_rename.pick_between(0, i);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      links.push_back(-1);
      link_registers.push_back(heads[c]);
      chain_index = -1;
      chain_register = heads[c];
      foreach (order[i]) begin
        int sub_queue;
        int choice;
        bit is_load;
        bit leaf;
        int producer;
        int producer_register;
        int other;
        int dst;
        int sources[2];
        int from[2];
        logic [1:0] port;
        logic [1:0] lat;
        uop_t op;
        sub_queue = order[i];
        choice = u_rename.pick_between(0, 99);
        is_load = sub_queue == 0 && choice < 30;
        leaf = !is_load && u_rename.pick_between(0, 99) < 30;
        if (next_register >= REGISTERS) begin
          leaf = 1'b1;
          is_load = 1'b0;
        end
        if (leaf) begin
          int pick;
          pick = u_rename.pick_between(0, links.size() - 1);
          producer = links[pick];
          producer_register = link_registers[pick];
        end else begin
          producer = chain_index;
          producer_register = chain_register;
        end

        // the chain value in either source, the other one ready, absent or the same
        other = u_rename.pick_between(0, 99) < 50 ? c + 4 * u_rename.pick_between(0, 7) : -1;
        if (u_rename.pick_between(0, 99) < 10) other = producer_register;
        if (u_rename.pick_between(0, 1) == 0) begin
          sources[0] = producer_register;
          sources[1] = other;
          from[0] = producer;
          from[1] = other < 0 ? -2 : (other == producer_register ? producer : -2);
        end else begin
          sources[0] = other;
          sources[1] = producer_register;
          from[0] = other < 0 ? -2 : (other == producer_register ? producer : -2);
          from[1] = producer;
        end

        // kinds by sub-queue; loads ignore their port and latency fields, three-cycle ones their port
        if (is_load) begin
          port = 2'(u_rename.pick_between(0, 3));
          lat = 2'(u_rename.pick_between(0, 3));
        end else if (choice < 30) begin
          port = 2'(u_rename.pick_between(0, 3));
          lat = LAT_THREE;
        end else if (choice < 70) begin
          port = sub_queue == 0 ? PORT_ZERO : PORT_ONE;
          lat = LAT_ONE;
        end else begin
          port = sub_queue == 0 ? PORT_ZERO : PORT_ONE;
          lat = 2'(2 + u_rename.pick_between(0, 1));
        end
        if (sub_queue == 0 && !is_load && lat == LAT_THREE) begin
          port = PORT_ZERO;
          lat = LAT_ONE;
        end
        dst = leaf ? u_rename.pick_between(32, REGISTERS - 1) : next_register;
        op = make_op(dst, !leaf, sources[0], sources[0] >= 0, sources[1], sources[1] >= 0, port, is_load, lat);
        if (!leaf) begin
          next_register++;
          chain_index = i;
          chain_register = dst;
          links.push_back(i);
          link_registers.push_back(dst);
        end
        lane_op[c].push_back(op);
        lane_queue[c].push_back(sub_queue);
        lane_from0[c].push_back(from[0]);
        lane_from1[c].push_back(from[1]);
      end
    end

    // one micro-op of each cluster a group, so that every group leaves in one cycle
    for (int k = 0; k < 2 * SQ_ENTRIES; k++) begin
      ops.delete();
      for (int c = 0; c < CLUSTERS; c++) ops.push_back(lane_op[c][k]);
      first = u_rename.push_group(ops);
      for (int c = 0; c < CLUSTERS; c++) lane_id[c].push_back(first + c);
    end
    drain_queue();
    tick(30);
    for (int c = 0; c < CLUSTERS; c++) begin
      foreach (lane_id[c][k]) check(u_ref.times_issued(lane_id[c][k]) == 0, "fill micro-op issued before its chain's head");
    end

    if (!flush_middle) begin
      note("fill: every sub-queue full, one more micro-op waits");
      extra = u_rename.push(alu(-1));
      tick(20);
      check(u_ref.times_issued(extra) == 0, "a micro-op issued while every sub-queue was full");
    end else begin
      // the younger groups leave by a flush across the tag wrap, and their entries come back
      note("fill: flush of the younger groups, across the tag wrap");
      u_rename.flush(int'(u_rename.pushed_rob[lane_id[CLUSTERS - 1][29]]));
      tick();
      flush_at = cycle;
      while (cycle < flush_at + 14) tick();
      send('{alu(-1), alu(-1), alu(-1), alu(-1)}, first, at);
      tick(12);
      for (int i = 0; i < 4; i++) expect_issue(first + i, at + 8, -1, -1, $sformatf("micro-op %0d in an entry that the flush freed", i));
    end

    // release_time the heads a few cycles apart and work out every pick
    for (int c = 0; c < CLUSTERS; c++) begin
      release_time[c] = cycle + 3 + 2 * c;
      u_neighbor.release_at(heads[c], release_time[c]);
    end
    settle("filled sub-queues");
    if (!flush_middle) check(u_ref.issue_cycle(extra) >= release_time[0] + 7, $sformatf("extra micro-op issued at %0d, before an entry could come back", u_ref.issue_cycle(extra)));

    for (int c = 0; c < CLUSTERS; c++) begin
      int pick[$];
      bit alive[$];
      int remaining;
      remaining = 0;
      foreach (lane_op[c][i]) begin
        pick.push_back(-1);
        alive.push_back(u_ref.uop_flush_cycle(lane_id[c][i]) < 0);
        if (alive[i]) remaining++;
      end
      for (int t = release_time[c] + 1; t < release_time[c] + 2000 && remaining > 0; t++) begin
        for (int sub_queue = 0; sub_queue < PORTS; sub_queue++) begin
          foreach (lane_op[c][i]) begin
            bit ready;
            if (!alive[i] || pick[i] >= 0 || lane_queue[c][i] != sub_queue) continue;
            ready = 1'b1;
            for (int s = 0; s < 2; s++) begin
              int from;
              from = s == 0 ? lane_from0[c][i] : lane_from1[c][i];
              if (from == -1) ready &= t >= release_time[c] + 1;
              else if (from >= 0) ready &= pick[from] >= 0 && t >= pick[from] + fill_latency(lane_op[c][from], result_latency);
            end
            if (ready) begin
              pick[i] = t;
              remaining--;
              break;
            end
          end
        end
      end
      foreach (lane_op[c][i]) begin
        int id;
        id = lane_id[c][i];
        if (!alive[i]) begin
          check(u_ref.times_issued(id) == 0, $sformatf("flushed fill micro-op %0d of C%0d issued", i, c));
          continue;
        end
        check(u_ref.cluster_of(id) == c && u_ref.port_of(id) == lane_queue[c][i],
              $sformatf("fill micro-op %0d of C%0d issued in C%0d port %0d, expected sub-queue %0d", i, c, u_ref.cluster_of(id), u_ref.port_of(id), lane_queue[c][i]));
        check(u_ref.times_issued(id) == 1 && u_ref.issue_cycle(id, 0) == pick[i] + 1,
              $sformatf("fill micro-op %0d of C%0d issued at %0d (%0d times), expected %0d", i, c, u_ref.issue_cycle(id, 0), u_ref.times_issued(id), pick[i] + 1));
      end
    end
    u_neighbor.latency_min = 2;
    u_neighbor.latency_max = 8;
  endtask

  // Copies of one parity fill the origin's two sub-queues and their consumers the target's. The
  // results come back two a cycle, so the copies land two a cycle on one wake-up lane of the
  // target and dozens of remote wake-ups wait at once, served one a cycle in rotating order.
  task automatic storm(int origin, int target, int parity, int base, bit descending);
    int values[$];
    int consumers[$];
    int copy_issue_at[$];
    int locals[$];
    uop_t ops[$];
    int release_time;
    int first;
    int at;
    int pointer_register;
    int pointer_reader;
    issue_record pointer_copy;

    note($sformatf("fill: copies of registers %0d to %0d of parity %0d from C%0d fill it, their consumers fill C%0d",
                   base + parity, base + 4 * SQ_ENTRIES - 2 + parity, parity, origin, target));

    set_ctrl(32'(1 << origin));
    ops.delete();
    for (int i = 0; i < 2 * SQ_ENTRIES; i++) begin
      values.push_back(base + 2 * i + parity);
      u_neighbor.hold(values[i]);
      ops.push_back(slow(values[i]));
      if (ops.size() == 4) begin
        void'(u_rename.push_group(ops));
        ops.delete();
      end
    end
    pointer_register = (base + 4 * SQ_ENTRIES) % REGISTERS + 1 - parity;
    void'(u_rename.push(alu(pointer_register)));
    drain_queue();
    tick(30);

    // A lone copy of the other parity, just past the range, leaves that lane's rotation pointer
    // on one side of every copied register.
    set_ctrl(32'(1 << target));
    pointer_reader = u_rename.push(alu(-1, pointer_register));
    for (int k = 0; k < 8; k++) locals.push_back((base >= 128 ? 8 : 248) + k);
    for (int k = 0; k < 8; k += 4) void'(u_rename.push_group('{alu(locals[k]), alu(locals[k + 1]), alu(locals[k + 2]), alu(locals[k + 3])}));
    foreach (values[i]) begin
      int local_register;
      logic [1:0] port;
      local_register = locals[i % 8];
      port = i % 2 == 0 ? PORT_ZERO : PORT_ONE;
      if (i % 3 == 0) consumers.push_back(u_rename.push(alu(-1, local_register, values[i], port)));
      else consumers.push_back(u_rename.push(alu(-1, values[i], local_register, port)));
    end
    drain_queue();
    tick(2 * SQ_ENTRIES + 20);
    foreach (consumers[i]) check(u_ref.times_issued(consumers[i]) == 0, "storm consumer issued before its value");

    // Results come two a cycle, one for the copies in each sub-queue of the origin, so that both
    // streams of copies land together and the lower ones meet higher ones in every cycle. The
    // middle range comes from the highest register down instead.
    release_time = cycle + 2;
    foreach (values[i]) u_neighbor.release_at(values[i], descending ? release_time + (values.size() - 1 - i) / 2 : release_time + i % SQ_ENTRIES);
    settle("wake-up storm");
    pointer_copy = u_ref.copy_issue(pointer_reader, pointer_register);
    check(pointer_copy != null && u_ref.issue_cycle(pointer_reader) == pointer_copy.cycle + COPY_USE,
          $sformatf("reader of r%0d from C%0d ahead of the storm issued at %0d, expected its copy plus %0d", pointer_register, origin,
                    u_ref.issue_cycle(pointer_reader), COPY_USE));

    // copies: sub-queue 1 of the origin until it is full, then sub-queue 0; oldest ready first
    begin
      int pick[$];
      int left;
      foreach (values[i]) pick.push_back(-1);
      left = values.size();
      for (int t = release_time + 1; t < release_time + 400 && left > 0; t++) begin
        for (int sub_queue = 0; sub_queue < PORTS; sub_queue++) begin
          foreach (values[i]) begin
            int copy_queue;
            copy_queue = i < SQ_ENTRIES ? 1 : 0;
            if (pick[i] >= 0 || copy_queue != sub_queue || !result_seen[origin].exists(values[i])) continue;
            if (t < result_seen[origin][values[i]] + 1) continue;
            pick[i] = t;
            left--;
            break;
          end
        end
      end
      foreach (values[i]) begin
        issue_record copy;
        copy = u_ref.copy_issue(consumers[i], values[i]);
        if (copy == null) begin
          check(1'b0, $sformatf("storm consumer %0d has no copy of r%0d", i, values[i]));
          copy_issue_at.push_back(-1);
          continue;
        end
        copy_issue_at.push_back(copy.cycle);
        check(copy.cluster == origin && copy.target == target && copy.port == (i < SQ_ENTRIES ? 1 : 0),
              $sformatf("copy of r%0d in C%0d port %0d to C%0d", values[i], copy.cluster, copy.port, copy.target));
        check(copy.cycle == pick[i] + 1, $sformatf("copy of r%0d issued at %0d, expected %0d", values[i], copy.cycle, pick[i] + 1));
        check(u_ref.cluster_of(consumers[i]) == target && u_ref.copy_count(consumers[i]) == 1, $sformatf("storm consumer %0d left C%0d or made %0d copies", i, target, u_ref.copy_count(consumers[i])));
      end
    end

    check_rotation(values, consumers, copy_issue_at);
  endtask

  // exact: the remote wake-ups of one lane leave one a cycle from the cycle after their copies
  // land, the next pending register after the last one served first
  function automatic void check_rotation(int values[$], int consumers[$], int copy_issue_at[$]);
    int arrival[$];
    int served[$];
    int last;
    int remaining;
    int start;

    start = 1 << 30;
    foreach (values[i]) begin
      arrival.push_back(copy_issue_at[i] < 0 ? 1 << 30 : copy_issue_at[i] + COPY_USE - 2);
      served.push_back(-1);
      if (arrival[i] < start) start = arrival[i];
    end
    last = -1;
    remaining = values.size();
    for (int t = start; t < start + 600 && remaining > 0; t++) begin
      int chosen;
      int best;
      chosen = -1;
      best = 1 << 30;
      foreach (values[i]) begin
        int rank;
        if (served[i] >= 0 || arrival[i] > t) continue;
        if (last < 0) rank = u_ref.issue_cycle(consumers[i]);
        else rank = (values[i] - last - 1 + REGISTERS) % REGISTERS;
        if (rank < best) begin
          best = rank;
          chosen = i;
        end
      end
      if (chosen < 0) continue;
      served[chosen] = t;
      last = values[chosen];
      remaining--;
    end
    foreach (values[i]) begin
      check(u_ref.issue_cycle(consumers[i]) == served[i] + 2,
            $sformatf("consumer of r%0d issued at %0d; its copy pending from %0d, served in rotating order at %0d, issues at %0d",
                      values[i], u_ref.issue_cycle(consumers[i]), arrival[i], served[i], served[i] + 2));
    end
  endfunction

  // Every register is written in two clusters and read once in each of the other two, two
  // readers a group from the highest register down. Each copy then lands alone on its lane
  // after the lane served the register above it, so the full search of the lane, not the one
  // past the rotation, finds every register on its own.
  task automatic lone_wakeups(int writers);
    note($sformatf("fill: lone remote wake-ups of every register, written in the clusters of mask %0h", writers));
    set_ctrl(32'(writers));
    for (int r = 0; r < REGISTERS; r += 4) void'(u_rename.push_group('{alu(r), alu(r + 1), alu(r + 2), alu(r + 3)}));
    settle("every register written");

    for (int target = 0; target < CLUSTERS; target++) begin
      int readers[$];
      int values[2][$];
      int consumers[2][$];
      int copy_issue_at[2][$];
      if (writers[target]) continue;
      set_ctrl(32'(1) << target);
      for (int r = REGISTERS - 1; r > 0; r -= 2) readers.push_back(u_rename.push_group('{alu(-1, r, -1, PORT_ONE), alu(-1, r - 1, -1, PORT_ZERO)}));
      settle("lone remote wake-ups");
      foreach (readers[g]) begin
        for (int i = 0; i < 2; i++) begin
          int register_number;
          int parity;
          issue_record copy;
          register_number = REGISTERS - 1 - 2 * g - i;
          parity = register_number % 2;
          copy = u_ref.copy_issue(readers[g] + i, register_number);
          check(copy != null && copy.target == target && u_ref.cluster_of(readers[g] + i) == target && u_ref.copy_count(readers[g] + i) == 1,
                $sformatf("reader of r%0d in C%0d issued in C%0d with %0d copies, the first to C%0d", register_number, target,
                          u_ref.cluster_of(readers[g] + i), u_ref.copy_count(readers[g] + i), copy == null ? -1 : copy.target));
          values[parity].push_back(register_number);
          consumers[parity].push_back(readers[g] + i);
          copy_issue_at[parity].push_back(copy == null ? -1 : copy.cycle);
        end
      end
      for (int parity = 0; parity < 2; parity++) check_rotation(values[parity], consumers[parity], copy_issue_at[parity]);
    end
  endtask

  // sub-queues full of mixed micro-ops, twice, then full of copies and remote consumers
  task automatic test_fill();
    u_rename.seed(seed);
    u_neighbor.seed(seed);
    for (int round = 0; round < 2; round++) begin
      if (round == 0) begin
        note("fill: every sub-queue full of chained micro-ops");
      end else begin
        note("fill: every sub-queue full again, with tags across the wrap");
        u_rename.next_rob = ROB_TAGS - 100;
      end
      fill_round(round == 1);
    end
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      for (int sub_queue = 0; sub_queue < PORTS; sub_queue++) age_order(cluster, sub_queue);
    end

    // In C0 the early readers also take the places with one index bit clear, for each bit, so
    // that every place is once older than each place below it.
    for (int sub_queue = 0; sub_queue < PORTS; sub_queue++) begin
      for (int stride = 1; stride < SQ_ENTRIES; stride *= 2) age_order(0, sub_queue, stride);
    end

    // Storms reach every target in both parities, with copied registers over the whole register
    // file, from origins at every distance and through both ports of each origin. The middle range
    // of each lands from the highest register down, so that the rotation wraps while copies arrive.
    for (int target = 0; target < CLUSTERS; target++) begin
      for (int parity = 0; parity < 2; parity++) begin
        int bases[3] = '{0, 96, 160};
        foreach (bases[k]) storm((target + 1 + (parity + k) % 3) % CLUSTERS, target, parity, bases[k], k == 1);
      end
    end
    lone_wakeups(4'h3);
    lone_wakeups(4'hC);
    set_ctrl(32'hF);
  endtask

  // The picker takes the oldest ready entry. The second wave of readers takes the entries that
  // the first wave's early readers left, so that age order differs from entry order, and the
  // release of both waves' values makes every entry ready in one cycle. The early readers take
  // the even places in half of the sub-queues and the odd ones in the other half, or with a
  // stride the places whose index has that bit clear.
  task automatic age_order(int cluster, int sub_queue, int stride = 0);
    int early[$];
    int late[$];
    int fresh[$];
    int order[$];
    int first;
    int at;
    int release_time;
    logic [1:0] port;

    note($sformatf("fill: age order of C%0d sub-queue %0d with entries taken out of order", cluster, sub_queue));
    port = sub_queue == 0 ? PORT_ZERO : PORT_ONE;
    set_ctrl(32'(1 << cluster));
    for (int r = 20; r < 23; r++) u_neighbor.hold(r);
    send('{slow(20), slow(21), slow(22)}, first, at);
    tick(10);
    for (int i = 0; i < SQ_ENTRIES; i++) begin
      if (stride == 0 ? i % 2 == (cluster + sub_queue) % 2 : (i / stride) % 2 == 0) early.push_back(u_rename.push(alu(-1, 20, -1, port)));
      else late.push_back(u_rename.push(alu(-1, 21, -1, port)));
    end
    drain_queue();
    tick(12);

    // the early readers leave in insertion order, one a cycle
    release_time = cycle + 1;
    u_neighbor.release_at(20, release_time);
    tick(early.size() + 6);
    foreach (early[i]) expect_issue(early[i], release_time + 2 + i, cluster, sub_queue, $sformatf("early reader %0d", i));

    for (int i = 0; i < early.size(); i++) fresh.push_back(u_rename.push(alu(-1, 22, -1, port)));
    drain_queue();
    tick(12);

    // every entry ready at once: the older wave first, each wave in insertion order
    release_time = cycle + 1;
    u_neighbor.release_at(21, release_time);
    u_neighbor.release_at(22, release_time);
    settle("age order");
    foreach (late[i]) order.push_back(late[i]);
    foreach (fresh[i]) order.push_back(fresh[i]);
    foreach (order[i]) expect_issue(order[i], release_time + 2 + i, cluster, sub_queue, $sformatf("reader %0d in age order", i));
    set_ctrl(32'hF);
  endtask

  // Random groups into an idle S stage against the steering rule: some blocks start with entries
  // held by waiting micro-ops, so that the cluster ranking and the sub-queue preference vary.
  task automatic test_steer();
    int enables[8] = '{4'hF, 4'hF, 4'hF, 4'h0, 4'hF, 4'h0, 4'hF, 4'h0};
    bit modes[8] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
    int groups[8] = '{30, 30, 24, 24, 30, 30, 30, 24};
    int fills[8] = '{0, 8, 8, 6, 0, 4, 0, 8};
    int masks[4] = '{4'hB, 4'h6, 4'hD, 4'h7};
    int pool[$];
    int free_list[$];
    int checked;
    int seconds;
    int followers;
    int copies;
    int late;

    u_rename.seed(seed);
    u_neighbor.seed(seed);
    u_neighbor.latency_min = 2;
    u_neighbor.latency_max = 8;
    steer_mismatches = 0;
    checked = 0;
    seconds = 0;
    followers = 0;
    copies = 0;
    late = 0;
    for (int r = 0; r < 32; r++) pool.push_back(r);
    for (int r = 64; r < REGISTERS; r++) free_list.push_back(r);

    for (int block = 0; block < 8; block++) begin
      int enable;
      bit balance;
      string mode_name;
      int held_values[CLUSTERS];
      int held_first[$];
      uop_t held_ops[$];
      steer_result held_plans[$];
      int held_at[$];

      enable = enables[block] != 0 ? enables[block] : masks[u_rename.pick_between(0, 3)];
      balance = enables[block] == 0 ? 1'(u_rename.pick_between(0, 1)) : modes[block];
      mode_name = balance ? "balance" : "affinity";
      note($sformatf("steer: block %0d, ENABLE %0h, %s mode, %0d entries held", block, enable, mode_name, fills[block]));
      set_ctrl({27'd0, balance, 4'(enable)});
      settle("before the block");
      u_ref.steer_release();

      // held values, one a cluster, and consumers waiting for them in random sub-queues
      if (fills[block] > 0) begin
        int first;
        int at;
        steer_result plan[$];
        uop_t ops[$];
        ops.delete();
        for (int c = 0; c < CLUSTERS; c++) begin
          held_values[c] = 40 + 2 * c;
          u_neighbor.hold(held_values[c]);
          ops.push_back(slow(held_values[c]));
        end
        send_planned(ops, enable, balance, first, at, plan);
        tick(12);

        // later plans keep the copies that earlier held consumers wait for
        u_ref.steer_sync();
        for (int c = 0; c < CLUSTERS; c++) u_ref.steer_unready(held_values[c]);
        for (int k = 0; k < fills[block]; k++) begin
          logic [1:0] port_class;
          uop_t held_op[$];
          steer_result held_plan[$];
          int held_id;
          int held_sent;
          port_class = 2'(u_rename.pick_between(0, 2));
          held_op.push_back(alu(-1, held_values[u_rename.pick_between(0, CLUSTERS - 1)], -1, port_class));
          u_ref.steer_counts();
          u_ref.steer_group(held_op, enable, balance, held_plan);
          if (!plan_complete(held_plan)) continue;
          send(held_op, held_id, held_sent);
          u_ref.steer_hold(held_plan);
          held_first.push_back(held_id);
          held_ops.push_back(held_op[0]);
          held_plans.push_back(held_plan[0]);
          held_at.push_back(held_sent);
          while (cycle < held_sent + 4 + (held_plan[0].cycle > 0 ? held_plan[0].cycle : 0)) tick();
        end
        tick(10);
      end

      for (int g = 0; g < groups[block]; g++) begin
        uop_t ops[$];
        steer_result plan[$];
        int size;
        int first;
        int at;
        int new_registers[$];
        size = u_rename.pick_between(0, 3) == 0 ? u_rename.pick_between(1, 3) : 4;
        ops.delete();
        for (int p = 0; p < size; p++) begin
          int kind;
          int dst;
          int sources[2];
          uop_t op;
          kind = u_rename.pick_between(0, 99);
          dst = -1;
          if ((kind >= 45 && kind < 80) || u_rename.pick_between(0, 99) < 85) begin
            int index;
            index = u_rename.pick_between(0, free_list.size() - 1);
            dst = free_list[index];
            free_list.delete(index);
            new_registers.push_back(dst);
          end
          for (int k = 0; k < 2; k++) begin
            int older[$];
            sources[k] = -1;
            if (u_rename.pick_between(0, 99) >= (k == 0 ? 75 : 45)) continue;
            for (int q = 0; q < p; q++) if (ops[q].dst_v) older.push_back(int'(ops[q].dst));
            if (older.size() > 0 && u_rename.pick_between(0, 99) < 35) sources[k] = older[u_rename.pick_between(0, older.size() - 1)];
            else sources[k] = pool[u_rename.pick_between(0, pool.size() - 1)];
          end
          if (kind < 20) op = alu(dst, sources[0], sources[1], PORT_ANY);
          else if (kind < 30) op = alu(dst, sources[0], sources[1], 2'd3);
          else if (kind < 38) op = alu(dst, sources[0], sources[1], PORT_ZERO);
          else if (kind < 45) op = alu(dst, sources[0], sources[1], PORT_ONE);
          else if (kind < 60) op = mul(dst, sources[0], sources[1]);
          else if (kind < 80) op = make_op(dst, 1'b1, sources[0], sources[0] >= 0, sources[1], sources[1] >= 0, 2'(u_rename.pick_between(0, 3)), 1'b1, 2'(u_rename.pick_between(0, 3)));
          else op = slow(dst, sources[0], sources[1], 2'(u_rename.pick_between(0, 3)));
          ops.push_back(op);
        end

        // a group that the rule would hold for ever is not sent
        u_ref.steer_sync();
        for (int c = 0; c < CLUSTERS; c++) if (fills[block] > 0) u_ref.steer_unready(held_values[c]);
        u_ref.steer_group(ops, enable, balance, plan);
        if (!plan_complete(plan)) begin
          note($sformatf("steer: block %0d group %0d has a micro-op with no option under ENABLE %h; not sent", block, g, enable));
          foreach (new_registers[i]) free_list.push_back(new_registers[i]);
          continue;
        end
        send(ops, first, at);
        wait_done(first, size, "steered group");
        check_steering(ops, plan, first, at, $sformatf("block %0d group %0d", block, g));
        flush_if_stuck(first, size, "steered group");
        checked += size;
        foreach (plan[p]) begin
          seconds += plan[p].second;
          followers += plan[p].pend[0] || plan[p].pend[1];
          copies += plan[p].copy_register.size();
          late += plan[p].cycle > 0;
        end

        // the new values join the sources, and old ones are given back
        foreach (new_registers[i]) pool.push_back(new_registers[i]);
        while (pool.size() > 40) begin
          int index;
          index = u_rename.pick_between(0, pool.size() - 1);
          free_list.push_back(pool[index]);
          pool.delete(index);
        end
      end

      // the held consumers went where the rule sent them
      if (fills[block] > 0) begin
        for (int c = 0; c < CLUSTERS; c++) u_neighbor.release_at(held_values[c], cycle + 1);
        settle("held consumers");
        foreach (held_first[k]) begin
          uop_t one[$];
          steer_result one_plan[$];
          one.push_back(held_ops[k]);
          one_plan.push_back(held_plans[k]);
          check_steering(one, one_plan, held_first[k], held_at[k], $sformatf("block %0d held consumer %0d", block, k));
          checked++;
        end
      end
    end
    set_ctrl(32'hF);
    settle("steering sweep");
    note($sformatf("steer: %0d micro-ops checked against the steering rule, %0d checks failed", checked, steer_mismatches));
    note($sformatf("steer: %0d second options, %0d followers with pend, %0d copies, %0d micro-ops left after their group's first S cycle",
                   seconds, followers, copies, late));
    disabled_home();
    second_option_copies();
    follower_left_behind();
  endtask

  // send a group planned against the rule, wait for it, and check it against the plan
  task automatic steer_case(uop_t ops[$], int enable, bit balance, string what, output int first, output int at,
                            ref steer_result plan[$]);
    send_planned(ops, enable, balance, first, at, plan);
    wait_done(first, ops.size(), what, 80);
    check_steering(ops, plan, first, at, what);
    flush_if_stuck(first, ops.size(), what);
    settle(what);
  endtask

  // Copies from a home that CTRL.ENABLE leaves out, and two copies from one home. The registers
  // 4k + 1 from 33 to 61 are read or written by no earlier case of this run (the sweep's held
  // values are even), so each still lives in C1 alone, and the clusters are empty, so the
  // ranking is C0 to C3 with sub-queue 0 preferred.
  task automatic disabled_home();
    int first;
    int at;
    steer_result plan[$];

    note("steer: reader of a register held only in a disabled cluster");
    set_ctrl(32'hD);
    settle("C1 disabled");
    u_ref.steer_release();
    steer_case('{alu(-1, 33)}, 4'hD, 1'b0, "reader of a disabled home", first, at, plan);
    expect_rule(plan, 0, 0, 0, 0, 1, "reader of a disabled home");
    expect_copy(first, 33, at + 8, 1, 0, "copy from the disabled home", 0, 1);
    expect_issue(first, at + 16, 0, 0, "reader of a disabled home");

    // Reader 1 collides on the copy's slot and waits; a cycle later the copy's target is in the
    // table, so readers 1 to 3 stay in C0 without copies, two a cycle.
    note("steer: four readers of a register held only in a disabled cluster");
    steer_case('{alu(-1, 37), alu(-1, 37), alu(-1, 37), alu(-1, 37)}, 4'hD, 1'b0, "four readers of a disabled home", first, at, plan);
    expect_rule(plan, 0, 0, 0, 0, 1, "reader 0 of a disabled home");
    expect_rule(plan, 1, 1, 0, 0, 0, "reader 1 of a disabled home");
    expect_rule(plan, 2, 1, 0, 1, 0, "reader 2 of a disabled home");
    expect_rule(plan, 3, 2, 0, 1, 0, "reader 3 of a disabled home");
    expect_copy(first, 37, at + 8, 1, 0, "copy for reader 0", 0, 1);
    check(u_ref.copy_count(first + 1) + u_ref.copy_count(first + 2) + u_ref.copy_count(first + 3) == 0,
          "readers 1 to 3 of a disabled home made copies");

    // Both sources live only in the disabled C1, so the copy of src1 takes C1's sub-queue 0.
    // Registers of C1 are odd and share delayed wake-up 1, so the second copy wakes the reader
    // a cycle after the first.
    note("steer: both sources held only in a disabled cluster");
    steer_case('{alu(-1, 41, 45)}, 4'hD, 1'b0, "two sources in a disabled home", first, at, plan);
    expect_rule(plan, 0, 0, 0, 0, 2, "two sources in a disabled home");
    expect_copy(first, 41, at + 8, 1, 0, "copy of src0 from the disabled home", 0, 1);
    expect_copy(first, 45, at + 8, 1, 0, "copy of src1 from the disabled home", 0, 0);
    expect_issue(first, at + 17, 0, 0, "reader of two values in a disabled home");

    // in balance mode C0 ranks first however many copies it needs, and C1 is only its home
    note("steer: both sources in one enabled home, balance mode");
    set_ctrl(32'h1F);
    settle("balance mode");
    steer_case('{alu(-1, 49, 53)}, 4'hF, 1'b1, "two sources in one home, balance mode", first, at, plan);
    expect_rule(plan, 0, 0, 0, 0, 2, "two sources in one home, balance mode");
    expect_copy(first, 49, at + 8, 1, 0, "copy of src0 in balance mode", 0, 1);
    expect_copy(first, 53, at + 8, 1, 0, "copy of src1 in balance mode", 0, 0);
    expect_issue(first, at + 17, 0, 0, "reader of two values in one home, balance mode");
    full_home_queue();
    set_ctrl(32'hF);
    settle("disabled homes");
  endtask

  // With sub-queue 0 of the disabled home full, the copy of src1 has no other sub-queue to
  // take, so the reader waits in S until an entry there comes back.
  task automatic full_home_queue();
    int fillers[$];
    int first;
    int at;
    int release_time;
    issue_record copy;

    note("steer: both sources in a disabled home whose sub-queue 0 is full");
    set_ctrl(32'h2);
    u_neighbor.hold(200);
    send('{slow(200)}, first, at);
    tick(10);
    for (int i = 0; i < SQ_ENTRIES; i++) fillers.push_back(u_rename.push(alu(-1, 200, -1, PORT_ZERO)));
    drain_queue();
    tick(12);
    set_ctrl(32'hD);
    send('{alu(-1, 57, 61)}, first, at);
    tick(30);
    check(u_ref.times_issued(first) == 0 && u_ref.copy_count(first) == 0,
          "reader of two values in a disabled home left dispatch while the home's sub-queue 0 was full");
    release_time = cycle + 1;
    u_neighbor.release_at(200, release_time);
    wait_done(first, 1, "reader of two values in a disabled home", 200);
    flush_if_stuck(first, 1, "reader of two values in a disabled home");
    settle("full home sub-queue");
    foreach (fillers[i]) check(u_ref.cluster_of(fillers[i]) == 1 && u_ref.port_of(fillers[i]) == 0, "filler left C1 sub-queue 0");
    copy = u_ref.copy_issue(first, 57);
    expect_copy(first, 57, copy == null ? -1 : copy.cycle, 1, 0, "copy of src0 once the home has room", 0, 1);
    copy = u_ref.copy_issue(first, 61);
    expect_copy(first, 61, copy == null ? -1 : copy.cycle, 1, 0, "copy of src1 once the home has room", 0, 0);

    // bound: the first filler's entry is free at the end of its pick, counted in dispatch three
    // cycles later, and a copy steered then issues four cycles after its S cycle
    if (copy != null) begin
      int room;
      room = 1 << 30;
      foreach (fillers[i]) if (u_ref.issue_cycle(fillers[i], 0) >= 0 && u_ref.issue_cycle(fillers[i], 0) < room) room = u_ref.issue_cycle(fillers[i], 0);
      check(copy.cycle >= room + 7, $sformatf("copy of src1 issued at %0d, before C1 sub-queue 0 had room (first filler issued at %0d)", copy.cycle, room));
    end
    check(u_ref.cluster_of(first) == 0, $sformatf("reader of two values in a disabled home issued in C%0d, expected C0", u_ref.cluster_of(first)));
  endtask

  // Micro-op 1 of a group collides with micro-op 0 in the cluster that holds both its sources,
  // and its second option takes both from the home C0, one into each sub-queue. Both copies
  // take an entry, so C0 sub-queue 0 afterwards holds exactly SQ_ENTRIES fillers, and the next
  // micro-op for it waits in S until one leaves. Registers 48 to 60 still hold their reset
  // values in C0 alone.
  task automatic second_option_copies();
    int sources[2][2] = '{'{48, 52}, '{56, 60}};
    int holders[2] = '{3, 1};
    int fillers[$];
    int first;
    int at;
    int id;
    steer_result plan[$];

    for (int n = 0; n < 2; n++) begin
      string what;
      int enable;
      what = $sformatf("second option beside C%0d", holders[n]);
      note($sformatf("steer: %s, two copies from C0", what));
      set_ctrl(32'(1) << holders[n]);
      send('{alu(-1, sources[n][0], sources[n][1])}, first, at);
      settle("values copied beside their home");
      enable = (1 << holders[n]) | 4'h4;
      set_ctrl(32'(enable));
      steer_case('{alu(-1, sources[n][0], -1, PORT_ZERO), alu(-1, sources[n][0], sources[n][1], PORT_ZERO)}, enable, 1'b0, what, first, at, plan);
      expect_rule(plan, 0, 0, holders[n], 0, 0, $sformatf("%s, micro-op 0", what));
      expect_rule(plan, 1, 0, 2, 0, 2, $sformatf("%s, micro-op 1", what));
      expect_issue(first, at + SEND_TO_ISSUE, holders[n], 0, $sformatf("%s, micro-op 0", what));
      expect_copy(first + 1, sources[n][0], at + SEND_TO_ISSUE, 0, 2, $sformatf("%s, copy of src0", what), 0, 1);
      expect_copy(first + 1, sources[n][1], at + SEND_TO_ISSUE, 0, 2, $sformatf("%s, copy of src1", what), 0, 0);
    end

    // fill C0 sub-queue 0 behind a held value
    note("steer: C0 sub-queue 0 filled after the second options' copies");
    set_ctrl(32'h1);
    u_neighbor.hold(36);
    send('{slow(36)}, first, at);
    tick(10);
    for (int i = 0; i < SQ_ENTRIES; i++) fillers.push_back(u_rename.push(alu(-1, 36, -1, PORT_ZERO)));
    drain_queue();
    tick(12);
    send_one(alu(-1, -1, -1, PORT_ZERO), id, at);
    tick(30);
    check(u_ref.times_issued(id) == 0, $sformatf("micro-op for the full C0 sub-queue 0 issued at %0d, before a filler left", u_ref.issue_cycle(id, 0)));
    u_neighbor.release_at(36, cycle + 1);
    wait_done(id, 1, "micro-op behind the fillers after the second options' copies", 200);
    settle("C0 sub-queue 0 drained");
    foreach (fillers[i]) check(u_ref.cluster_of(fillers[i]) == 0 && u_ref.port_of(fillers[i]) == 0, "filler left C0 sub-queue 0");
    set_ctrl(32'hF);
    settle("second options");
  endtask

  // A follower that collides with its producer waits in S, and in the next cycle its source is
  // an ordinary value of the producer's cluster C1. With the only entry of C1 sub-queue 0 taken
  // by the producer, the follower must go elsewhere with a copy from C1. It waits in each slot
  // from 1 to 3 and reads the value in either source; older slots hold independent port 1
  // micro-ops that leave with the producer.
  task automatic follower_left_behind();
    int fillers[$];
    int first;
    int at;

    note("steer: followers left behind by a producer that took the last entry of C1 sub-queue 0");
    set_ctrl(32'h2);
    u_neighbor.hold(38);
    send('{slow(38), alu(34)}, first, at);
    tick(10);
    for (int i = 0; i < SQ_ENTRIES - 1; i++) fillers.push_back(u_rename.push(alu(-1, 38, -1, PORT_ZERO)));
    drain_queue();
    tick(12);
    set_ctrl(32'hF);
    for (int slot = 1; slot < STEER_SLOTS; slot++) begin
      for (int s = 0; s < 2; s++) begin
        uop_t ops[$];
        issue_record copy;
        int value;
        int follower;
        string what;
        value = 120 + 2 * (slot - 1) + s;
        what = $sformatf("follower in slot %0d reading the producer's value in src%0d", slot, s);
        ops.push_back(alu(value, 34, -1, PORT_ZERO));
        for (int q = 1; q < slot; q++) ops.push_back(alu(-1, -1, -1, PORT_ONE));
        ops.push_back(s == 0 ? alu(-1, value, -1, PORT_ZERO) : alu(-1, -1, value, PORT_ZERO));
        send(ops, first, at);
        wait_done(first, ops.size(), what, 80);
        follower = first + slot;
        expect_issue(first, at + SEND_TO_ISSUE, 1, 0, $sformatf("producer of the %s", what));
        copy = u_ref.copy_issue(follower, value);
        check(u_ref.cluster_of(follower) != 1 && u_ref.copy_count(follower) == 1 && copy != null && copy.cluster == 1,
              $sformatf("%s issued in C%0d with %0d copies, expected another cluster and a copy from C1", what,
                        u_ref.cluster_of(follower), u_ref.copy_count(follower)));
      end
    end
    u_neighbor.release_at(38, cycle + 1);
    settle("followers left behind");
    foreach (fillers[i]) check(u_ref.cluster_of(fillers[i]) == 1 && u_ref.port_of(fillers[i]) == 0, "filler left C1 sub-queue 0");
    set_ctrl(32'hF);
  endtask

  // run the test named on the command line
  initial begin
    int total;
    errors = 0;
    drops = 0;
    cycle = 0;
    watchdog_limit = 40000;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("miss_percent=%d", miss_percent)) miss_percent = 15;
    steer_mismatches = 0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    u_neighbor.seed(seed);
    u_rename.seed(seed);

    // Both resets, released apart. The register-port reset spans three cfg_clk edges, so that
    // the port is judged in reset once its flops have cleared.
    tick(21);
    cfg_rst_n = 1'b1;
    tick(3);
    rst_n = 1'b1;
    tick(10);
    note($sformatf("test %s", test_name));

    // Each test runs in a process of its own, so that Verilator compiles it into a function of
    // its own; inlined into one block they made a function that took the C++ compiler minutes.
    case (test_name)
      "workload": fork test_workload(); join
      "basic": fork test_basic(); join
      "ring": fork test_ring(); join
      "cancel": fork test_cancel(); join
      "flush": fork test_flush(); join
      "credits": fork test_credits(); join
      "regs": fork test_regs(); join
      "reset": fork test_reset(); join
      "random": fork test_random(); join
      "steer": fork test_steer(); join
      "fill": fork test_fill(); join
      default: check(1'b0, $sformatf("unknown test %s", test_name));
    endcase

    // final verdict
    tick(20);
    total = errors + u_ref.errors + u_cfg.errors;
    if (steer_mismatches > 0) note($sformatf("%0d of the failed checks are steering decisions", steer_mismatches));
    note($sformatf("%0d checks failed in the bench, %0d in the model, %0d on the register port", errors, u_ref.errors, u_cfg.errors));
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
