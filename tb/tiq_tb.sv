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
    cfg_clk = 1'b0;
    #(cfg_phase);
    forever #5.0 cfg_clk = ~cfg_clk;
  end

  always @(posedge core_clk) cycle++;

  // credits per cycle, for the exact sequences
  always @(negedge core_clk) credit_log[cycle] = int'(rn_credit);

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

  // exact: the n-th issue of the copy of a register made for a micro-op
  function automatic void expect_copy(int causer, int register_number, int at, int cluster, int target, string what, int n = 0);
    issue_record copy;
    copy = u_ref.copy_issue(causer, register_number, n);
    if (copy == null) begin
      check(1'b0, $sformatf("%s: no copy of r%0d", what, register_number));
      return;
    end
    check(copy.cycle == at, $sformatf("%s: copy issued at %0d, expected %0d", what, copy.cycle, at));
    check(copy.cluster == cluster, $sformatf("%s: copy in C%0d, expected C%0d", what, copy.cluster, cluster));
    check(copy.target == target, $sformatf("%s: copy to C%0d, expected C%0d", what, copy.target, target));
  endfunction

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

  // register port helpers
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
  endtask

  // pipeline timing, groups, and groups that cannot all fit
  task automatic test_basic();
    int first;
    int id;
    int at;
    int second;
    uop_t ops[$];

    note("basic: lone independent micro-op");
    send('{alu(64)}, id, at);
    settle("lone micro-op");
    expect_issue(id, at + 7, 0, 0, "lone micro-op");

    note("basic: independent group");
    send('{alu(65), alu(66), alu(67), alu(68)}, first, at);
    settle("independent group");
    expect_issue(first, at + 7, 0, 0, "independent 0");
    expect_issue(first + 1, at + 7, 0, 1, "independent 1");
    expect_issue(first + 2, at + 7, 1, 0, "independent 2");
    expect_issue(first + 3, at + 7, 1, 1, "independent 3");

    note("basic: dependent group");
    send('{alu(70), alu(71, 70), alu(72, 71), alu(73, 72)}, first, at);
    settle("dependent group");
    for (int i = 0; i < 4; i++) expect_issue(first + i, at + 7 + i, 0, i % 2, $sformatf("dependent %0d", i));

    note("basic: back to back in one sub-queue");
    first = u_rename.push(alu(74, -1, -1, PORT_ZERO));
    second = u_rename.push(alu(75, 74, -1, PORT_ZERO));
    settle("back to back");
    at = u_rename.sent_cycle[first];
    check(u_rename.sent_cycle[second] == at + 1, "back to back: consumer not sent in the next cycle");
    expect_issue(first, at + 7, 0, 0, "one-cycle producer");
    expect_issue(second, at + 8, 0, 0, "consumer in the same sub-queue");

    note("basic: back to back across sub-queues");
    send('{alu(76, -1, -1, PORT_ZERO), alu(77, 76, -1, PORT_ONE)}, first, at);
    settle("across sub-queues");
    expect_issue(first, at + 7, 0, 0, "producer on port 0");
    expect_issue(first + 1, at + 8, 0, 1, "consumer on port 1");

    note("basic: three-cycle producer");
    send('{mul(78), alu(79, 78)}, first, at);
    settle("three-cycle");
    expect_issue(first, at + 7, 0, 1, "three-cycle producer");
    expect_issue(first + 1, at + 10, 0, 0, "three-cycle consumer");

    note("basic: load hit");
    send('{load(80), alu(81, 80)}, first, at);
    settle("load hit");
    expect_issue(first, at + 7, 0, 0, "load");
    expect_issue(first + 1, at + 11, 0, 1, "load consumer");

    note("basic: result-tag wake-up");
    u_neighbor.hold(82);
    send('{slow(82), alu(83, 82)}, first, at);
    u_neighbor.release_at(82, at + 12);
    settle("result tag");
    expect_issue(first, at + 7, 0, 0, "variable-latency producer");
    expect_issue(first + 1, at + 14, 0, 1, "result-tag consumer");

    note("basic: four sources held only in C0");
    send('{alu(84, 0), alu(85, 4), alu(86, 8), alu(87, 12)}, first, at);
    settle("four sources in C0");
    expect_issue(first, at + 7, 0, 0, "C0 group 0");
    expect_issue(first + 1, at + 7, 0, 1, "C0 group 1");
    expect_issue(first + 2, at + 8, 0, 0, "C0 group 2");
    expect_issue(first + 3, at + 8, 0, 1, "C0 group 3");

    note("basic: four loads off one base held only in C1");
    send('{load(88, 1), load(89, 1), load(90, 1), load(91, 1)}, first, at);
    settle("four loads off C1");
    expect_issue(first, at + 7, 1, 0, "load 0");
    expect_copy(first + 1, 1, at + 7, 1, 0, "copy of the base for load 1");
    expect_issue(first + 1, at + 15, 0, 0, "load 1");
    expect_issue(first + 2, at + 16, 0, 0, "load 2");
    expect_issue(first + 3, at + 8, 1, 0, "load 3");
    check(u_ref.copy_count(first + 2) == 0 && u_ref.copy_count(first + 3) == 0, "loads 2 and 3 made copies of a base already present");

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
      x = at + 3;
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
      x = at + 3;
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
      expect_copy(id, 152 + i, at + 7, origin, target, $sformatf("copy C%0d to C%0d", origin, target));
      expect_issue(id, at + 15, target, 0, $sformatf("consumer in C%0d of a value from C%0d", target, origin));
    end

    note("ring: two copies of one register to two clusters a cycle apart");
    send('{alu(180, 3)}, first, at);
    tick(10);
    first = u_rename.push(alu(181, 180, 8));
    second = u_rename.push(alu(182, 180, 9));
    settle("two copies");
    at = u_rename.sent_cycle[first];
    check(u_rename.sent_cycle[second] == at + 1, "two copies: consumers not sent in consecutive cycles");
    expect_copy(first, 180, at + 7, 3, 0, "copy to C0");
    expect_copy(second, 180, at + 8, 3, 1, "copy to C1");
    expect_issue(first, at + 15, 0, -1, "consumer in C0");
    expect_issue(second, at + 16, 1, -1, "consumer in C1");

    note("ring: the farther copy first, its lane passing the nearer target a cycle early");
    send('{alu(183, 3)}, first, at);
    tick(10);
    first = u_rename.push(alu(-1, 183, 9));
    second = u_rename.push(alu(-1, 183, 8));
    settle("farther copy first");
    at = u_rename.sent_cycle[first];
    check(u_rename.sent_cycle[second] == at + 1, "farther copy first: consumers not sent in consecutive cycles");
    expect_copy(first, 183, at + 7, 3, 1, "copy to C1");
    expect_copy(second, 183, at + 8, 3, 0, "copy to C0");
    expect_issue(first, at + 15, 1, -1, "consumer in C1");
    expect_issue(second, at + 16, 0, -1, "consumer in C0, on the path of the copy to C1");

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
      expect_copy(first, base, at + 7, 3, 0, "copy");
      expect_issue(first, at + 15, 0, 0, "first remote consumer");
      expect_issue(late, (at + 15 > second + 7 ? at + 15 : second + 7), 0, 1, "late remote consumer");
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
    expect_issue(first, at + 7, 3, 0, "load");
    expect_issue(first + 1, at + 11, 3, 1, "consumer of a hit");
    check(u_ref.times_issued(first + 1) == 1, "consumer of a hit issued twice");

    note("cancel: load miss with a local consumer");
    u_neighbor.force_miss(66);
    send('{load(66, 3), alu(67, 66)}, first, at);
    settle("miss");
    q = at + 18;
    expect_issue(first, at + 7, 3, 0, "missed load");
    check(u_ref.times_issued(first) == 1, "missed load issued again");
    expect_issue(first + 1, at + 11, 3, 1, "shadow issue", 0);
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
      q = at + 18;
      expect_issue(first, at + 7, 3, 0, "missed load");
      copy = u_ref.copy_issue(id, 70 + m, 0);
      if (offsets[m] < 7 && copy != null) begin
        check(copy.cycle == at + 10 + (offsets[m] == 1 ? 1 : offsets[m] - 3), $sformatf("copy in the shadow issued at %0d", copy.cycle));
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
      q = at + 18;
      expect_issue(id, q + 2, 3, -1, "late local consumer");
      check(u_ref.times_issued(id) == (offset == 6 ? 2 : 1), $sformatf("late local consumer issued %0d times", u_ref.times_issued(id)));
    end

    note("cancel: second-level dependents");
    u_neighbor.force_miss(92);
    first = u_rename.push_group('{load(92, 3), alu(93, 92)});
    second = u_rename.push(alu(94, 93));
    settle("second level");
    at = u_rename.sent_cycle[first];
    q = at + 18;
    expect_issue(first + 1, q + 2, 3, -1, "first-level dependent");
    expect_issue(second, q + 3, 3, -1, "second-level dependent");
    check(u_ref.times_issued(second) == 2, "second-level dependent was not issued in the shadow and again");

    note("cancel: three-cycle dependent of a missed load");
    u_neighbor.force_miss(95);
    first = u_rename.push_group('{load(95, 3), mul(96, 95)});
    second = u_rename.push(alu(97, 96));
    settle("three-cycle second level");
    at = u_rename.sent_cycle[first];
    q = at + 18;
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
    expect_issue(second, at + 8, 3, 0, "missed load");
    expect_issue(id, at + 21, 3, -1, "reader of two loads");

    note("cancel: cancels with a wrong cycle and a wrong tag are ignored");
    send('{load(101, 3), alu(102, 101)}, first, at);
    u_neighbor.inject_bad_cancel(3, at + 12, at + 12, 101 ^ 1);
    settle("wrong tag");
    check(u_ref.times_issued(first + 1) == 1, "a cancel with the wrong tag voided a consumer");
    send('{load(103, 3), alu(104, 103)}, first, at);
    u_neighbor.inject_bad_cancel(3, at + 11, at + 11, 103);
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
    while (cycle < at + 10) tick();
    u_rename.flush(int'(u_ref.uops[first + 1].rob));
    settle("flush with cancel");
    q = at + 18;
    expect_issue(first + 1, q + 2, 3, -1, "older consumer");
    check(u_ref.issue_cycle(second) <= at + 13, "flushed consumer issued after the flush window");
  endtask

  // flushes at every insertion offset, across the tag wrap, of the whole window, and with reuse
  task automatic test_flush();
    int first;
    int id;
    int at;
    int second;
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
        while (cycle < at + 1 + k) tick();
        u_rename.flush((rob + ROB_TAGS - 1) % ROB_TAGS);
        tick();
        flush_at = cycle;
      end
      check(flush_at == at + 2 + k, $sformatf("flush driven at %0d, wanted %0d", flush_at, at + 2 + k));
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
      tag = int'(u_ref.uops[ids[i]].rob);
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
    expect_issue(first, at + 7, 0, 0, "C0 group 0 after the flush");
    expect_issue(first + 3, at + 8, 0, 1, "C0 group 3 after the flush");
    for (int i = 0; i < 64; i++) void'(u_rename.push_group('{alu(160 + i, i % 4), alu(-1, 160 + i), alu(-1), alu(-1)}));
    settle("refill after the whole window");

    note("flush: a result inside the allowed window, then reuse of its register");
    u_neighbor.hold(80);
    send('{slow(80, 0)}, first, at);
    tick(10);
    u_rename.flush(int'(u_ref.uops[first].rob) - 1 < 0 ? ROB_TAGS - 1 : int'(u_ref.uops[first].rob) - 1);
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
    u_rename.flush(int'(u_ref.uops[id].rob));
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
    while (cycle < at + 4) tick();
    u_rename.flush(int'(u_ref.uops[first].rob) == 0 ? ROB_TAGS - 1 : int'(u_ref.uops[first].rob) - 1);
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
    while (cycle < at + 11) tick();
    u_rename.flush(int'(u_ref.uops[ids[11]].rob) == 0 ? ROB_TAGS - 1 : int'(u_ref.uops[ids[11]].rob) - 1);
    tick();
    flush_at = cycle;
    u_neighbor.hold(122);
    first = u_rename.push(slow(122, 0));
    id = u_rename.push(alu(-1, 122));
    u_neighbor.release_at(122, flush_at + 50);
    settle("wake-up storm");
    expect_issue(id, flush_at + 52, 0, -1, "consumer of the reallocated register");
    set_ctrl(32'hF);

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
    expect_copy(first, 67, at + 7, 1, 0, "copy from the disabled home");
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

    note("regs: a counter wraps");
    u_cfg.write(ADDR_CNT_CYCLE, 32'hFFFF_FFF0);
    tick(100);
    u_cfg.read(ADDR_CNT_CYCLE, value);
    check(value < 32'h400, $sformatf("CNT_CYCLE reads %h after wrapping", value));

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
    expect_issue(first, at + 15, 0, 0, "balance mode takes the lowest cluster despite a copy");
    check(u_ref.copy_count(first) == 1, "balance mode: no copy of the C2 source");
    set_ctrl(32'hF);
    send('{alu(71, 6)}, first, at);
    settle("affinity mode");
    expect_issue(first, at + 7, 2, 0, "affinity mode stays with the source");
  endtask

  // each reset alone in mid-traffic, and accesses around them
  task automatic test_reset();
    logic [31:0] value;
    bit completed;
    bit finished;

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
    tick(40);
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
    u_neighbor.miss_percent = 0;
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
        for (int i = 0; i < 4; i++) begin
          int mask;
          tick(500);
          mask = u_rename.pick_between(1, 15);
          set_ctrl({27'd0, 1'(u_rename.pick_between(0, 1)), 4'(mask)});
        end
      end

      // flushes at random points of the window
      begin
        for (int i = 0; i < 16; i++) begin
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

  // run the test named on the command line
  initial begin
    int total;
    errors = 0;
    drops = 0;
    cycle = 0;
    watchdog_limit = 15000;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("miss_percent=%d", miss_percent)) miss_percent = 15;
    cfg_phase = 0.37 + 0.613 * real'(seed % 7) / 7.0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    u_neighbor.seed(seed);
    u_rename.seed(seed);

    // both resets, released apart
    tick(10);
    cfg_rst_n = 1'b1;
    tick(3);
    rst_n = 1'b1;
    tick(10);
    note($sformatf("test %s", test_name));

    case (test_name)
      "workload": test_workload();
      "basic": test_basic();
      "ring": test_ring();
      "cancel": test_cancel();
      "flush": test_flush();
      "credits": test_credits();
      "regs": test_regs();
      "reset": test_reset();
      "random": test_random();
      default: check(1'b0, $sformatf("unknown test %s", test_name));
    endcase

    // final verdict
    tick(20);
    total = errors + u_ref.errors + u_cfg.errors;
    note($sformatf("%0d checks failed in the bench, %0d in the model, %0d on the register port", errors, u_ref.errors, u_cfg.errors));
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
