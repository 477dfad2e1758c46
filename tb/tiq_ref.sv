// Scheduler reference model

`timescale 1ns / 1ps

module tiq_ref
  import tiq_tb_pkg::*;
(
  input logic                         core_clk,
  input logic                         rst_n,
  input int                           cycle,
  input logic [3:0]                   rn_valid,
  input logic [359:0]                 rn_uop,
  input logic [2:0]                   rn_credit,
  input logic                         fl_valid,
  input logic [8:0]                   fl_rob,
  input logic [7:0]                   iss_valid,
  input logic [7:0][45:0]             iss_payload,
  input logic [7:0][7:0]              iss_dst,
  input logic [7:0][7:0]              iss_src0,
  input logic [7:0][7:0]              iss_src1,
  input logic [7:0]                   iss_copy,
  input logic [7:0][1:0]              iss_copy_tgt,
  input logic [3:0][1:0]              res_valid,
  input logic [3:0][1:0][7:0]         res_tag,
  input logic [3:0]                   ld_grant,
  input logic [3:0][7:0]              ld_grant_tag,
  input logic [3:0]                   ld_cancel,
  input logic [3:0][7:0]              ld_cancel_tag
);

  // Exact rules are compared cycle by cycle or at quiet points. Where the specification leaves
  // the order free, the model holds the design to bounds instead.

  uop_record     uops[int];
  issue_record   issues[int];
  copy_record    copies[longint];
  version_record versions[int];

  int rob_ids[ROB_TAGS][$];
  int register_version[REGISTERS];
  int load_at_grant[CLUSTERS][int];
  int unresolved[$];
  int open_uops[$];
  int issue_log[$];
  int scratch_shadow[$];

  int errors;
  int next_issue_id;
  bit in_reset;
  int reset_cycles;
  int release_cycle;
  int rise_cycle;
  int last_flush;
  int last_sent_rob;

  // credit link state
  int credits_held;
  int dropped;
  int credit_sequence[$];
  bit credit_sequence_open;

  // event totals for the counters
  int total_issue;
  int total_cancel;
  int total_bad_cancel;
  int total_flush;
  int total_accepted;
  int total_copies;
  int issue_history[int];
  int cancel_history[int];
  int flush_history[int];
  int enable_cycles[$];
  int enable_masks[$];

  // report a broken rule
  function automatic void fail(string reason);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    end
  endfunction

  // drop every micro-op and value, as a core reset does
  function automatic void clear_state();
    uops.delete();
    issues.delete();
    copies.delete();
    versions.delete();
    unresolved.delete();
    open_uops.delete();
    issue_log.delete();
    for (int t = 0; t < ROB_TAGS; t++) rob_ids[t].delete();
    for (int c = 0; c < CLUSTERS; c++) load_at_grant[c].delete();
    for (int r = 0; r < REGISTERS; r++) register_version[r] = -1 - r;
    credits_held = 0;
    dropped = 0;
    total_issue = 0;
    total_cancel = 0;
    total_bad_cancel = 0;
    total_flush = 0;
    total_accepted = 0;
    total_copies = 0;
    enable_cycles.delete();
    enable_masks.delete();
    enable_cycles.push_back(0);
    enable_masks.push_back(4'hF);
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int q = 0; q < PORTS; q++) steer_held[c][q] = 0;
    end
    last_flush = -1000;
    last_sent_rob = 0;
  endfunction

  initial begin
    errors = 0;
    rise_cycle = -100;
    release_cycle = 0;
    reset_cycles = 0;
    credit_sequence_open = 1'b0;
    next_issue_id = 1;
    in_reset = 1'b1;
    clear_state();
  end

  // home cluster of a value: where it is produced, or the reset home
  function automatic int home_of(int version);
    if (version < 0) return (-1 - version) % CLUSTERS;
    if (versions.exists(version)) return versions[version].home;
    return -1;
  endfunction

  // a cancel that is accepted voids everything issued in its shadow
  function automatic bit known_void(issue_record appearance, int pick);
    foreach (appearance.shadow[i]) begin
      issue_record shadow_load;
      shadow_load = issues[appearance.shadow[i]];
      if (shadow_load.pick + LOAD_CANCEL < pick && shadow_load.cancelled) return 1'b1;
    end
    return 1'b0;
  endfunction

  // add the live part of a producer's shadow to the scratch shadow
  function automatic void inherit_shadow(issue_record appearance, int pick);
    foreach (appearance.shadow[i]) begin
      issue_record shadow_load;
      shadow_load = issues[appearance.shadow[i]];
      if (shadow_load.pick + LOAD_CANCEL >= pick) scratch_shadow.push_back(appearance.shadow[i]);
    end
  endfunction

  // bound: a source is usable in a cluster only from the specified cycle on; the shadow that
  // the pick takes on goes to scratch_shadow
  function automatic bit source_usable(int version, int cluster, int pick);
    int best_size;
    int candidate[$];
    bit found;
    found = 1'b0;
    best_size = 1000;
    scratch_shadow.delete();

    // reset value at its home
    if (version < 0 && home_of(version) == cluster) return 1'b1;

    // the producer's own issues in this cluster
    if (version >= 0 && uops.exists(version)) begin
      uop_record producer;
      producer = uops[version];
      foreach (producer.appearance_ids[i]) begin
        issue_record appearance;
        bit usable;
        appearance = issues[producer.appearance_ids[i]];
        if (appearance.cluster != cluster) continue;
        usable = 1'b0;
        scratch_shadow.delete();
        if (appearance.res_cycle >= 0 && pick > appearance.res_cycle) begin
          usable = 1'b1;
        end else if (producer.op.load) begin
          if (pick >= appearance.pick + LOAD_USE && pick <= appearance.pick + LOAD_CANCEL && !known_void(appearance, pick)) begin
            usable = 1'b1;
            scratch_shadow.push_back(appearance.id);
            inherit_shadow(appearance, pick);
          end else if (pick > appearance.pick + LOAD_CANCEL && !appearance.cancelled && !appearance.is_void) begin
            usable = 1'b1;
          end
        end else if (producer.op.lat == LAT_ONE) begin
          if (pick >= appearance.pick + ONE_CYCLE_USE && !known_void(appearance, pick)) begin
            usable = 1'b1;
            inherit_shadow(appearance, pick);
          end
        end else if (producer.op.lat == LAT_THREE) begin
          if (pick >= appearance.pick + THREE_CYCLE_USE && !known_void(appearance, pick)) begin
            usable = 1'b1;
            inherit_shadow(appearance, pick);
          end
        end
        if (usable && scratch_shadow.size() < best_size) begin
          found = 1'b1;
          best_size = scratch_shadow.size();
          candidate = scratch_shadow;
        end
      end
    end

    // copies of the value that have landed in this cluster
    if (versions.exists(version)) begin
      foreach (versions[version].copy_ids[i]) begin
        issue_record appearance;
        appearance = issues[versions[version].copy_ids[i]];
        if (appearance.target != cluster) continue;
        if (pick < appearance.pick + COPY_USE) continue;
        if (appearance.is_void || known_void(appearance, pick)) continue;
        found = 1'b1;
        best_size = 0;
        candidate.delete();
      end
    end

    scratch_shadow = candidate;
    return found;
  endfunction

  // describe where a value and the earlier values of its register were at a failed check
  function automatic string value_history(int version);
    string text;
    int register_number;
    int earlier[$];
    if (version < 0) return {$sformatf("reset value of r%0d, home C%0d", -1 - version, home_of(version)), copies_of(version)};
    text = {one_value(version), $sformatf("; last flush at %0d", last_flush)};
    register_number = int'(uops[version].op.dst);
    foreach (uops[id]) begin
      if (id < version && uops[id].op.dst_v && int'(uops[id].op.dst) == register_number && !uops[id].drop_expected) earlier.push_back(id);
    end
    for (int i = earlier.size() - 1; i >= 0 && i >= earlier.size() - 2; i--) text = {text, "\n    earlier: ", one_value(earlier[i])};
    return text;
  endfunction

  function automatic string one_value(int version);
    string text;
    text = $sformatf("value of micro-op %0d", version);
    if (uops.exists(version)) begin
      text = {text, $sformatf(" (%s, tag %0d, sent %0d%s)", uops[version].op.load ? "load" : $sformatf("latency class %0d", uops[version].op.lat), uops[version].rob, uops[version].sent, uops[version].flushed ? $sformatf(", flushed at %0d", uops[version].flush_cycle) : "")};
      foreach (uops[version].appearance_ids[i]) begin
        issue_record shown;
        shown = issues[uops[version].appearance_ids[i]];
        text = {text, $sformatf("; issued %0d in C%0d%s%s", shown.cycle, shown.cluster, shown.is_void ? " void" : "",
                                shown.res_cycle >= 0 ? $sformatf(" result %0d", shown.res_cycle) : "")};
      end
    end
    return {text, copies_of(version)};
  endfunction

  function automatic string copies_of(int version);
    string text;
    text = "";
    if (versions.exists(version)) begin
      foreach (versions[version].copy_ids[i]) begin
        issue_record shown;
        shown = issues[versions[version].copy_ids[i]];
        text = {text, $sformatf("; copy issued %0d to C%0d%s", shown.cycle, shown.target, shown.is_void ? " void" : "")};
      end
    end
    return text;
  endfunction

  // find the micro-op that owns a reorder-buffer tag at an issue
  function automatic int owner_of(int rob, int issue_cycle);
    for (int i = rob_ids[rob].size() - 1; i >= 0; i--) begin
      if (uops[rob_ids[rob][i]].sent + SEND_TO_ISSUE <= issue_cycle) return rob_ids[rob][i];
    end
    return -1;
  endfunction

  // earlier appearances must all have been voided by a cancel
  function automatic void check_reissue(int appearance_ids[$], string name);
    foreach (appearance_ids[i]) begin
      issue_record earlier;
      earlier = issues[appearance_ids[i]];
      if (!earlier.resolved) begin
        fail($sformatf("%s issued again before its earlier issue at cycle %0d was resolved", name, earlier.cycle));
      end else if (!earlier.is_void) begin
        fail($sformatf("%s issued again after a valid issue at cycle %0d", name, earlier.cycle));
      end
    end
  endfunction

  // record a new appearance and queue its shadow for resolution
  function automatic issue_record new_issue(int slot);
    issue_record appearance;
    appearance = new();
    appearance.id = next_issue_id++;
    appearance.cycle = cycle;
    appearance.pick = cycle - 1;
    appearance.cluster = slot / PORTS;
    appearance.port = slot % PORTS;
    appearance.copy = iss_copy[slot];
    appearance.dst = int'(iss_dst[slot]);
    issues[appearance.id] = appearance;
    issue_log.push_back(appearance.id);
    return appearance;
  endfunction

  // finish a shadow: the issue is void when a load in it was cancelled
  function automatic void set_shadow(issue_record appearance);
    appearance.shadow = scratch_shadow;
    appearance.shadow_close = appearance.pick;
    foreach (appearance.shadow[i]) begin
      int close;
      close = issues[appearance.shadow[i]].pick + LOAD_CANCEL;
      if (close > appearance.shadow_close) appearance.shadow_close = close;
    end
    unresolved.push_back(appearance.id);
  endfunction

  // one copy on an issue port
  function automatic void take_copy(int slot);
    issue_record appearance;
    copy_record entry;
    uop_record causer;
    int rob;
    int causer_id;
    int register_number;
    int version;
    int target;
    longint key;

    rob = int'(iss_payload[slot][8:0]);
    register_number = int'(iss_dst[slot]);
    target = int'(iss_copy_tgt[slot]);
    appearance = new_issue(slot);
    appearance.target = target;

    // exact: copy fields
    if (iss_payload[slot][45:9] != '0) fail($sformatf("copy on C%0d P%0d has a payload beyond its tag", slot / 2, slot % 2));
    if (iss_src0[slot] != iss_dst[slot] || iss_src1[slot] != 8'd0) begin
      fail($sformatf("copy of r%0d on C%0d has sources %0d and %0d", register_number, slot / 2, iss_src0[slot], iss_src1[slot]));
    end
    if (target == appearance.cluster) fail($sformatf("copy of r%0d targets its own cluster C%0d", register_number, target));

    causer_id = owner_of(rob, cycle);
    if (causer_id < 0) begin
      fail($sformatf("copy of r%0d carries tag %0d that no micro-op in flight holds", register_number, rob));
      set_shadow(appearance);
      return;
    end
    causer = uops[causer_id];

    // the copied value is the causer's source
    version = 0;
    if (causer.op.src0_v && int'(causer.op.src0) == register_number) version = causer.version[0];
    else if (causer.op.src1_v && int'(causer.op.src1) == register_number) version = causer.version[1];
    else begin
      fail($sformatf("copy of r%0d for micro-op %0d, which does not read it", register_number, causer_id));
      set_shadow(appearance);
      return;
    end
    appearance.uop_id = causer_id;
    appearance.version = version;
    appearance.dst_v = 1'b0;

    // bound: a flushed copy appears at most two cycles after the flush
    if (causer.flushed && cycle > causer.flush_cycle + FLUSH_ISSUE_SLACK) begin
      fail($sformatf("copy of r%0d for flushed micro-op %0d issued %0d cycles after the flush", register_number, causer_id, cycle - causer.flush_cycle));
    end
    if (appearance.cycle < causer.hold_floor) begin
      fail($sformatf("copy for micro-op %0d issued at %0d, inside the hold after a flush", causer_id, cycle));
    end

    // exact: a copy sits in the home of its value, which never holds it yet
    if (home_of(version) >= 0 && home_of(version) != appearance.cluster) begin
      fail($sformatf("copy of r%0d issued in C%0d, but its value lives in C%0d", register_number, appearance.cluster, home_of(version)));
    end

    // bound: the copy waits for its register like any micro-op
    if (!source_usable(version, appearance.cluster, appearance.pick)) begin
      fail($sformatf("copy of r%0d picked in C%0d at %0d before the value was usable there: %s", register_number, appearance.cluster, appearance.pick, value_history(version)));
      scratch_shadow.delete();
    end
    set_shadow(appearance);

    // the same entry across reissues
    key = longint'(causer_id) * 1024 + register_number * 4 + target;
    appearance.entry_key = key;
    if (copies.exists(key)) begin
      entry = copies[key];
      check_reissue(entry.appearance_ids, $sformatf("copy of r%0d for micro-op %0d", register_number, causer_id));
      if (entry.cluster != appearance.cluster) fail($sformatf("copy of r%0d reissued in another cluster", register_number));
    end else begin
      entry = new();
      entry.causer = causer_id;
      entry.register_number = register_number;
      entry.target = target;
      entry.version = version;
      entry.cluster = appearance.cluster;
      copies[key] = entry;
      causer.copy_keys.push_back(key);
      total_copies++;

      // bound: one live copy of a value to a cluster, unless the earlier one was flushed
      if (versions.exists(version)) begin
        foreach (versions[version].copy_ids[i]) begin
          issue_record earlier;
          earlier = issues[versions[version].copy_ids[i]];
          if (earlier.target == target && !earlier.is_void && !uops[earlier.uop_id].flushed) begin
            fail($sformatf("second copy of r%0d to C%0d; the copy issued at %0d is still valid", register_number, target, earlier.cycle));
          end
        end
      end
    end
    entry.appearance_ids.push_back(appearance.id);
    if (!versions.exists(version)) versions[version] = new();
    versions[version].copy_ids.push_back(appearance.id);
    if (appearance.pick > versions[version].last_copy_pick) versions[version].last_copy_pick = appearance.pick;
  endfunction

  // one micro-op on an issue port
  function automatic void take_uop(int slot);
    issue_record appearance;
    uop_record op_record;
    int id;
    int wanted_port;
    string name;

    id = int'(iss_payload[slot][45:9]);
    appearance = new_issue(slot);
    if (!uops.exists(id)) begin
      fail($sformatf("C%0d P%0d issued payload %h that rename never sent", slot / 2, slot % 2, iss_payload[slot]));
      set_shadow(appearance);
      return;
    end
    op_record = uops[id];
    name = $sformatf("micro-op %0d (tag %0d)", id, op_record.rob);
    appearance.uop_id = id;
    appearance.entry_key = id;
    appearance.load = op_record.op.load;
    appearance.lat = op_record.op.lat;
    appearance.dst_v = op_record.op.dst_v;

    // exact: issue fields
    if (iss_payload[slot] != op_record.op.payload) fail($sformatf("%s has the wrong payload", name));
    if (op_record.op.dst_v && int'(iss_dst[slot]) != int'(op_record.op.dst)) fail($sformatf("%s has dst %0d", name, iss_dst[slot]));
    if (iss_src0[slot] != (op_record.op.src0_v ? op_record.op.src0 : 8'd0)) fail($sformatf("%s has src0 %0d", name, iss_src0[slot]));
    if (iss_src1[slot] != (op_record.op.src1_v ? op_record.op.src1 : 8'd0)) fail($sformatf("%s has src1 %0d", name, iss_src1[slot]));

    // exact: effective port
    wanted_port = effective_port(op_record.op);
    if (wanted_port >= 0 && wanted_port != appearance.port) fail($sformatf("%s issued on port %0d, its class allows only port %0d", name, appearance.port, wanted_port));

    // exact: a load shows its grant with the issue
    if (op_record.op.load && (!ld_grant[appearance.cluster] || int'(ld_grant_tag[appearance.cluster]) != int'(op_record.op.dst))) begin
      fail($sformatf("load %s issued on C%0d without its grant", name, appearance.cluster));
    end

    // exact: dropped micro-ops never issue
    if (op_record.drop_expected) fail($sformatf("%s was sent without a free slot and should have been dropped", name));

    // bound: pipeline depth and the hold after a flush
    if (cycle < op_record.sent + SEND_TO_ISSUE) fail($sformatf("%s issued %0d cycles after rename, under %0d", name, cycle - op_record.sent, SEND_TO_ISSUE));
    if (cycle < op_record.hold_floor) fail($sformatf("%s issued at %0d inside the hold after a flush (floor %0d)", name, cycle, op_record.hold_floor));
    if (op_record.flushed && cycle > op_record.flush_cycle + FLUSH_ISSUE_SLACK) begin
      fail($sformatf("%s issued %0d cycles after the flush that removed it", name, cycle - op_record.flush_cycle));
    end

    // bound: steering keeps to the clusters enabled at some time between rename and issue
    if (!enabled_between(op_record.sent, cycle, appearance.cluster)) fail($sformatf("%s issued in disabled cluster C%0d", name, appearance.cluster));

    // exact: a reissue comes from the same entry
    if (op_record.cluster >= 0 && (op_record.cluster != appearance.cluster || op_record.port != appearance.port)) begin
      fail($sformatf("%s reissued on C%0d P%0d after C%0d P%0d", name, appearance.cluster, appearance.port, op_record.cluster, op_record.port));
    end
    check_reissue(op_record.appearance_ids, name);
    op_record.cluster = appearance.cluster;
    op_record.port = appearance.port;

    // bound: every source usable in this cluster at the pick
    begin
      int shadow[$];
      for (int s = 0; s < 2; s++) begin
        bit valid;
        int register_number;
        valid = s == 0 ? op_record.op.src0_v : op_record.op.src1_v;
        register_number = s == 0 ? int'(op_record.op.src0) : int'(op_record.op.src1);
        if (!valid) continue;
        if (s == 1 && op_record.op.src0_v && op_record.op.src0 == op_record.op.src1) continue;
        if (!source_usable(op_record.version[s], appearance.cluster, appearance.pick)) begin
          fail($sformatf("%s picked in C%0d at %0d before source r%0d was usable there: %s", name, appearance.cluster, appearance.pick, register_number, value_history(op_record.version[s])));
          scratch_shadow.delete();
        end
        foreach (scratch_shadow[i]) shadow.push_back(scratch_shadow[i]);
      end
      scratch_shadow = shadow;
    end
    set_shadow(appearance);

    // exact: copies made for this micro-op went to its cluster
    foreach (op_record.copy_keys[i]) begin
      if (copies[op_record.copy_keys[i]].target != appearance.cluster) begin
        fail($sformatf("%s issued in C%0d, but its copy of r%0d went to C%0d", name, appearance.cluster, copies[op_record.copy_keys[i]].register_number, copies[op_record.copy_keys[i]].target));
      end
    end

    // a producer's home is where it issues
    if (op_record.op.dst_v) begin
      if (!versions.exists(id)) versions[id] = new();
      versions[id].home = appearance.cluster;
    end
    op_record.appearance_ids.push_back(appearance.id);
    if (op_record.op.load) load_at_grant[appearance.cluster][cycle] = appearance.id;
  endfunction

  // a micro-op is done when an issue stands and any awaited result has come
  function automatic void update_done(uop_record op_record);
    issue_record last;
    if (op_record.done || op_record.appearance_ids.size() == 0) return;
    last = issues[op_record.appearance_ids[op_record.appearance_ids.size() - 1]];
    if (!last.resolved || last.is_void) return;
    if (op_record.op.load && last.cancelled && last.res_cycle < 0) return;
    if (op_record.op.lat[1] && !op_record.op.load && op_record.op.dst_v && last.res_cycle < 0) return;
    if (op_record.op.load && !last.cancelled && cycle <= last.pick + LOAD_CANCEL) return;
    op_record.done = 1'b1;
    op_record.done_cycle = cycle;
  endfunction

  // rename sends
  task automatic take_sends();
    for (int slot = 0; slot < 4; slot++) begin
      uop_record op_record;
      uop_t op;
      if (!rn_valid[slot]) continue;
      op = rn_uop[slot * 90 +: 90];
      op_record = new();
      op_record.op = op;
      op_record.id = int'(op.payload[45:9]);
      op_record.rob = int'(op.payload[8:0]);
      op_record.sent = cycle;
      op_record.version[0] = op.src0_v ? register_version[op.src0] : 0;
      op_record.version[1] = op.src1_v ? register_version[op.src1] : 0;
      op_record.hold_floor = cycle >= last_flush - 1 ? last_flush + FLUSH_TO_ISSUE : 0;
      if (op.reserved != '0) fail("rename drove reserved bits");
      if (credits_held <= 0) begin
        op_record.drop_expected = 1'b1;
        dropped++;
      end else begin
        total_accepted++;
      end
      credits_held--;
      if (op.dst_v && !op_record.drop_expected) begin
        op_record.previous_version = register_version[op.dst];
        register_version[op.dst] = op_record.id;
      end
      uops[op_record.id] = op_record;
      open_uops.push_back(op_record.id);
      rob_ids[op_record.rob].push_back(op_record.id);
      last_sent_rob = op_record.rob;
    end
  endtask

  // exact: flush removal, by age against the flush point, among the tags in flight
  task automatic take_flush();
    int flush_point;
    int span;
    int removed[$];
    if (!fl_valid) return;
    flush_point = int'(fl_rob);
    total_flush++;
    last_flush = cycle;
    span = (last_sent_rob - flush_point) & (ROB_TAGS - 1);
    if (span > WINDOW) span = 0;
    for (int distance = 1; distance <= span; distance++) begin
      int tag;
      uop_record op_record;
      tag = (flush_point + distance) & (ROB_TAGS - 1);
      if (rob_ids[tag].size() == 0) continue;
      op_record = uops[rob_ids[tag][rob_ids[tag].size() - 1]];
      if (op_record.flushed || op_record.drop_expected) continue;
      op_record.flushed = 1'b1;
      op_record.flush_cycle = cycle;
      removed.push_back(op_record.id);
    end

    // the hold after the flush also stops older micro-ops that had not left dispatch
    foreach (open_uops[i]) begin
      uop_record op_record;
      op_record = uops[open_uops[i]];
      if (!op_record.flushed && op_record.sent >= cycle - 1) op_record.hold_floor = cycle + FLUSH_TO_ISSUE;
    end

    // roll the register map back, youngest first
    for (int i = removed.size() - 1; i >= 0; i--) begin
      uop_record op_record;
      op_record = uops[removed[i]];
      if (op_record.op.dst_v && register_version[op_record.op.dst] == op_record.id) begin
        register_version[op_record.op.dst] = op_record.previous_version;
      end
    end
  endtask

  // result tags close the wait of the latest issue with that destination
  task automatic take_results();
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      for (int lane = 0; lane < 2; lane++) begin
        int tag;
        bit matched;
        if (!res_valid[cluster][lane]) continue;
        tag = int'(res_tag[cluster][lane]);
        matched = 1'b0;
        for (int i = issue_log.size() - 1; i >= 0 && !matched; i--) begin
          issue_record appearance;
          appearance = issues[issue_log[i]];
          if (appearance.cluster != cluster || appearance.copy || appearance.dst != tag || !appearance.dst_v) continue;
          if (appearance.res_cycle >= 0) continue;
          if (!(appearance.load ? appearance.cancelled : appearance.lat[1])) continue;
          appearance.res_cycle = cycle;
          matched = 1'b1;
        end
        if (!matched) fail($sformatf("res_ tag r%0d on C%0d matches no issue that awaits a result", tag, cluster));
      end
    end
  endtask

  // exact: a cancel is accepted only for the grant five cycles earlier with its tag
  task automatic take_cancels();
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      int grant_cycle;
      if (!ld_cancel[cluster]) continue;
      grant_cycle = cycle - 5;
      if (load_at_grant[cluster].exists(grant_cycle) &&
          issues[load_at_grant[cluster][grant_cycle]].dst == int'(ld_cancel_tag[cluster])) begin
        issues[load_at_grant[cluster][grant_cycle]].cancelled = 1'b1;
        total_cancel++;
      end else begin
        total_bad_cancel++;
      end
    end
  endtask

  // issue ports and grants
  task automatic take_issues();
    bit load_seen[CLUSTERS];
    for (int cluster = 0; cluster < CLUSTERS; cluster++) load_seen[cluster] = 1'b0;
    for (int slot = 0; slot < ISSUE_PORTS; slot++) begin
      if (!iss_valid[slot]) continue;
      total_issue++;
      if (iss_copy[slot]) begin
        take_copy(slot);
      end else begin
        take_uop(slot);
        if (uops.exists(int'(iss_payload[slot][45:9])) && uops[int'(iss_payload[slot][45:9])].op.load) load_seen[slot / 2] = 1'b1;
      end
    end

    // exact: no grant without a load issue
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      if (ld_grant[cluster] && !load_seen[cluster]) fail($sformatf("ld_grant on C%0d without a load on port 0", cluster));
    end
  endtask

  // close shadows whose last cancel has passed
  task automatic resolve_shadows();
    int still_open[$];
    foreach (unresolved[i]) begin
      issue_record appearance;
      appearance = issues[unresolved[i]];
      if (cycle < appearance.shadow_close) begin
        still_open.push_back(unresolved[i]);
        continue;
      end
      appearance.resolved = 1'b1;
      foreach (appearance.shadow[j]) begin
        if (issues[appearance.shadow[j]].cancelled) appearance.is_void = 1'b1;
      end
    end
    unresolved = still_open;

    // retire what is done, flushed or dropped
    still_open.delete();
    foreach (open_uops[i]) begin
      update_done(uops[open_uops[i]]);
      if (!uop_settled(open_uops[i])) still_open.push_back(open_uops[i]);
    end
    open_uops = still_open;
  endtask

  // exact: credits, zero in reset, then 7, 7 and 2, never more than the buffer
  task automatic take_credits();
    credits_held += int'(rn_credit);
    if (credit_sequence_open && rn_credit != 3'd0) begin
      if (credit_sequence.size() == 0 && cycle != rise_cycle + RESET_TO_CREDIT) begin
        fail($sformatf("first credit %0d cycles after rst_n rose, expected %0d through the two-flop synchronizer", cycle - rise_cycle, RESET_TO_CREDIT));
      end
      credit_sequence.push_back(int'(rn_credit));
      if (credit_sequence.size() == 3) begin
        credit_sequence_open = 1'b0;
        if (credit_sequence[0] != 7 || credit_sequence[1] != 7 || credit_sequence[2] != 2) begin
          fail($sformatf("credits after reset were %0d, %0d, %0d instead of 7, 7, 2", credit_sequence[0], credit_sequence[1], credit_sequence[2]));
        end
      end
    end else if (credit_sequence_open && credit_sequence.size() > 0) begin
      fail("credits after reset did not come in three consecutive cycles");
      credit_sequence_open = 1'b0;
    end
    if (credits_held + dropped > INBUF_SLOTS) fail($sformatf("rename holds %0d credits, more than the %0d buffer slots", credits_held + dropped, INBUF_SLOTS));
  endtask

  // cycle in which the core reset pin is released
  always @(posedge rst_n) rise_cycle = cycle;

  // sample the pins in the middle of every cycle
  always @(negedge core_clk) begin
    if (!rst_n) begin
      if (!in_reset) begin
        clear_state();
        in_reset = 1'b1;
        reset_cycles = 0;
      end
      // A falling clock at time 0, from a start with the clock high, closes no cycle.
      if (cycle > 0) reset_cycles++;

      // exact: outputs quiet from the first edge after the asynchronous assertion
      if (reset_cycles >= 2) begin
        if (iss_valid != '0) fail("issue port valid during core reset");
        if (ld_grant != '0) fail("ld_grant during core reset");
        if (rn_credit != '0) fail("credits during core reset");
      end
    end else begin
      if (in_reset) begin
        in_reset = 1'b0;
        release_cycle = cycle;
        credit_sequence.delete();
        credit_sequence_open = 1'b1;
      end

      // exact: the partitions stay in reset until the second synchronizer stage releases them
      if (cycle < rise_cycle + RESET_TO_CREDIT) begin
        if (iss_valid != '0) fail($sformatf("issue port valid %0d cycles after rst_n rose", cycle - rise_cycle));
        if (ld_grant != '0) fail($sformatf("ld_grant %0d cycles after rst_n rose", cycle - rise_cycle));
        if (rn_credit != '0) fail($sformatf("credits %0d cycles after rst_n rose", cycle - rise_cycle));
      end
      take_cancels();
      take_results();
      take_issues();
      take_sends();
      take_flush();
      take_credits();
      resolve_shadows();
    end
    issue_history[cycle] = total_issue;
    cancel_history[cycle] = total_cancel;
    flush_history[cycle] = total_flush;
  end

  // Steering rule, for groups sent into an idle S stage. The tests tell the model which entries
  // stay occupied; the copy table comes from where the model has seen values issue and land.

  int steer_free[CLUSTERS][PORTS];
  int steer_rank_free[CLUSTERS][PORTS];
  int steer_held[CLUSTERS][PORTS];
  int steer_presence[REGISTERS];
  int steer_home[REGISTERS];
  bit steer_written[REGISTERS];
  int steer_arriving[REGISTERS];

  // clusters that hold a value or will receive it
  function automatic int value_presence(int version);
    int bits;
    bits = 0;
    if (home_of(version) >= 0) bits |= 1 << home_of(version);
    if (versions.exists(version)) begin
      foreach (versions[version].copy_ids[i]) bits |= 1 << issues[versions[version].copy_ids[i]].target;
    end
    return bits;
  endfunction

  // free counts alone, keeping the table that earlier plans have written
  function automatic void steer_counts();
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int q = 0; q < PORTS; q++) begin
        steer_free[c][q] = SQ_ENTRIES - steer_held[c][q];
        steer_rank_free[c][q] = steer_free[c][q];
      end
    end
  endfunction

  // load the table and the free counts at a quiet point
  function automatic void steer_sync();
    steer_counts();
    for (int r = 0; r < REGISTERS; r++) begin
      steer_presence[r] = value_presence(register_version[r]);
      steer_home[r] = home_of(register_version[r]);
      steer_written[r] = 1'b0;
      steer_arriving[r] = 0;
    end
  endfunction

  // a value that is not ready anywhere yet, such as a held result
  function automatic void steer_unready(int register_number);
    steer_written[register_number] = 1'b1;
  endfunction

  // entries that a group leaves occupied until the test releases them
  function automatic void steer_hold(steer_result results[$]);
    foreach (results[p]) begin
      if (results[p].cycle < 0) continue;
      steer_held[results[p].cluster][results[p].sub_queue]++;
      foreach (results[p].copy_home[i]) steer_held[results[p].copy_home[i]][results[p].copy_queue[i]]++;
    end
  endfunction

  function automatic void steer_release();
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int q = 0; q < PORTS; q++) steer_held[c][q] = 0;
    end
  endfunction

  // true when an option copies a register to a cluster that a granted option already copies it to
  function automatic bit copy_taken(steer_option_t option, bit granted_copies[int]);
    for (int i = 0; i < int'(option.copies); i++) begin
      if (granted_copies.exists(4 * int'(option.copy_register[i]) + int'(option.cluster))) return 1'b1;
    end
    return 1'b0;
  endfunction

  // S cycle by S cycle: parallel first and second options, then the grant in age order. The
  // counts are the group's first S cycle's; the ranking register uses them a cycle late.
  function automatic void steer_group(uop_t ops[$], int enable, bit balance, ref steer_result results[$]);
    int count;
    int enabled[$];
    bit waiting[STEER_SLOTS];
    count = ops.size();
    results.delete();
    for (int c = 0; c < CLUSTERS; c++) if (enable[c]) enabled.push_back(c);
    for (int p = 0; p < STEER_SLOTS; p++) begin
      steer_result result;
      waiting[p] = p < count;
      if (p < count) begin
        result = new();
        results.push_back(result);
      end
    end

    for (int step = 0; step < 16; step++) begin
      int order[$];
      int preferred[CLUSTERS];
      int start_free[CLUSTERS][PORTS];
      int follows[STEER_SLOTS][2];
      int leader_cluster[STEER_SLOTS];
      bit leader_missing[STEER_SLOTS];
      steer_option_t first[STEER_SLOTS];
      steer_option_t second[STEER_SLOTS];
      bit granted[STEER_SLOTS];
      bit granted_first[STEER_SLOTS];
      logic [7:0] granted_slots;
      bit stopped;
      bit any;
      int older_waiting;
      bit granted_copies[int];

      any = 1'b0;
      for (int p = 0; p < count; p++) any |= waiting[p];
      if (!any) break;

      // ranking register: enabled clusters by free entries, the most first, the lower on a tie
      order = enabled;
      for (int i = 1; i < order.size(); i++) begin
        for (int j = i; j > 0; j--) begin
          int a;
          int b;
          a = order[j - 1];
          b = order[j];
          if (steer_rank_free[b][0] + steer_rank_free[b][1] > steer_rank_free[a][0] + steer_rank_free[a][1]) begin
            order[j - 1] = b;
            order[j] = a;
          end
        end
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        preferred[c] = steer_rank_free[c][1] > steer_rank_free[c][0] ? 1 : 0;
        for (int q = 0; q < PORTS; q++) start_free[c][q] = steer_free[c][q];
      end

      // options of every waiting micro-op, oldest first since a follower needs its leaders'
      older_waiting = 0;
      for (int p = 0; p < count; p++) begin
        steer_option_t options[$];
        bit blocked;
        int restrict_cluster;
        first[p] = '0;
        second[p] = '0;
        follows[p][0] = -1;
        follows[p][1] = -1;
        leader_cluster[p] = -1;
        leader_missing[p] = 1'b0;
        if (!waiting[p]) continue;

        // follow older waiting writers; the leaders are the ones that follow no one
        restrict_cluster = -1;
        blocked = 1'b0;
        for (int s = 0; s < 2; s++) begin
          bit valid;
          int register_number;
          int producer;
          valid = s == 0 ? ops[p].src0_v : ops[p].src1_v;
          register_number = s == 0 ? int'(ops[p].src0) : int'(ops[p].src1);
          if (!valid) continue;
          producer = -1;
          for (int q = p - 1; q >= 0 && producer < 0; q--) begin
            if (ops[q].dst_v && int'(ops[q].dst) == register_number) producer = q;
          end
          if (producer < 0 || !waiting[producer]) continue;
          follows[p][s] = producer;
          if (follows[producer][0] < 0 && follows[producer][1] < 0) begin
            if (!first[producer].valid) blocked = 1'b1;
            else if (restrict_cluster >= 0 && restrict_cluster != int'(first[producer].cluster)) blocked = 1'b1;
            else restrict_cluster = int'(first[producer].cluster);
          end else begin
            if (leader_missing[producer]) blocked = 1'b1;
            else if (restrict_cluster >= 0 && restrict_cluster != leader_cluster[producer]) blocked = 1'b1;
            else restrict_cluster = leader_cluster[producer];
          end
        end
        leader_cluster[p] = restrict_cluster;
        leader_missing[p] = blocked;

        // every enabled cluster and sub-queue with room, with the copies it needs
        if (!blocked) begin
          for (int i = 0; i < order.size(); i++) begin
            int c;
            c = order[(older_waiting + i) % order.size()];
            if (restrict_cluster >= 0 && c != restrict_cluster) continue;
            for (int q = 0; q < PORTS; q++) begin
              steer_option_t option;
              bit fits;
              if (!queue_allowed(ops[p], q) || steer_free[c][q] < 1) continue;
              option = '0;
              option.valid = 1'b1;
              option.cluster = 2'(c);
              option.sub_queue = 1'(q);
              option.slots[2 * c + q] = 1'b1;
              fits = 1'b1;
              for (int s = 0; s < 2; s++) begin
                bit valid;
                int register_number;
                int home;
                int home_queue;
                valid = s == 0 ? ops[p].src0_v : ops[p].src1_v;
                register_number = s == 0 ? int'(ops[p].src0) : int'(ops[p].src1);
                if (!valid || follows[p][s] >= 0) continue;
                if (s == 1 && ops[p].src0_v && ops[p].src0 == ops[p].src1) continue;
                if (steer_presence[register_number][c]) continue;
                home = steer_home[register_number];
                if (home < 0) begin
                  fits = 1'b0;
                  continue;
                end
                home_queue = steer_free[home][1] >= 1 ? 1 : (steer_free[home][0] >= 1 ? 0 : -1);

                // the second of two copies from one home takes the home's other sub-queue
                if (option.copies == 1 && int'(option.copy_home[0]) == home) begin
                  int other;
                  other = 1 - int'(option.copy_queue[0]);
                  if (steer_free[home][other] >= 1) home_queue = other;
                end
                if (home_queue < 0 || option.slots[2 * home + home_queue]) begin
                  fits = 1'b0;
                  continue;
                end
                option.slots[2 * home + home_queue] = 1'b1;
                option.copy_register[option.copies] = 8'(register_number);
                option.copy_home[option.copies] = 2'(home);
                option.copy_queue[option.copies] = 1'(home_queue);
                option.copies++;
              end
              if (!fits) continue;
              option.rank = 16'((balance ? 0 : int'(option.copies)) * 64 + i * 4);
              if (effective_port(ops[p]) < 0 && q != preferred[c]) option.rank += 1;
              options.push_back(option);
            end
          end
        end

        // best option, then the best that uses none of its slots
        foreach (options[i]) if (!first[p].valid || options[i].rank < first[p].rank) first[p] = options[i];
        foreach (options[i]) begin
          if ((options[i].slots & first[p].slots) != '0) continue;
          if (!second[p].valid || options[i].rank < second[p].rank) second[p] = options[i];
        end
        older_waiting++;
      end

      // grant from the oldest, stopping at the first that fits neither way; an option may not
      // take a register to a cluster that a granted option already takes it to
      granted_slots = '0;
      granted_copies.delete();
      stopped = 1'b0;
      for (int p = 0; p < count; p++) begin
        bit allowed;
        steer_option_t taken;
        granted[p] = 1'b0;
        granted_first[p] = 1'b0;
        if (!waiting[p] || stopped) continue;
        allowed = 1'b1;
        for (int s = 0; s < 2; s++) if (follows[p][s] >= 0 && !granted_first[follows[p][s]]) allowed = 1'b0;
        taken = '0;
        if (allowed && first[p].valid && (first[p].slots & granted_slots) == '0 && !copy_taken(first[p], granted_copies)) begin
          taken = first[p];
          granted_first[p] = 1'b1;
        end else if (allowed && second[p].valid && (second[p].slots & granted_slots) == '0 && !copy_taken(second[p], granted_copies)) begin
          taken = second[p];
          results[p].second = 1'b1;
        end
        if (!taken.valid) begin
          stopped = 1'b1;
          continue;
        end
        granted[p] = 1'b1;
        granted_slots |= taken.slots;
        for (int i = 0; i < int'(taken.copies); i++) granted_copies[4 * int'(taken.copy_register[i]) + int'(taken.cluster)] = 1'b1;
        results[p].cycle = step;
        results[p].cluster = int'(taken.cluster);
        results[p].sub_queue = int'(taken.sub_queue);
        for (int s = 0; s < 2; s++) begin
          bit valid;
          int register_number;
          valid = s == 0 ? ops[p].src0_v : ops[p].src1_v;
          register_number = s == 0 ? int'(ops[p].src0) : int'(ops[p].src1);
          results[p].pend[s] = follows[p][s] >= 0;
          results[p].ready[s] = valid && follows[p][s] < 0 && steer_presence[register_number][taken.cluster] &&
                                !steer_written[register_number] && !steer_arriving[register_number][taken.cluster];
        end
        for (int i = 0; i < int'(taken.copies); i++) begin
          results[p].copy_register.push_back(int'(taken.copy_register[i]));
          results[p].copy_home.push_back(int'(taken.copy_home[i]));
          results[p].copy_queue.push_back(int'(taken.copy_queue[i]));
          results[p].copy_ready.push_back(!steer_written[taken.copy_register[i]]);
        end
      end

      // table writes and insertions at the end of the cycle: destinations, then copies
      for (int p = 0; p < count; p++) begin
        if (!granted[p]) continue;
        waiting[p] = 1'b0;
        steer_free[results[p].cluster][results[p].sub_queue]--;
        foreach (results[p].copy_home[i]) steer_free[results[p].copy_home[i]][results[p].copy_queue[i]]--;
        if (ops[p].dst_v) begin
          steer_presence[ops[p].dst] = 1 << results[p].cluster;
          steer_home[ops[p].dst] = results[p].cluster;
          steer_written[ops[p].dst] = 1'b1;
          steer_arriving[ops[p].dst] = 0;
        end
      end
      for (int p = 0; p < count; p++) begin
        if (!granted[p]) continue;
        foreach (results[p].copy_register[i]) begin
          steer_presence[results[p].copy_register[i]] |= 1 << results[p].cluster;
          steer_arriving[results[p].copy_register[i]] |= 1 << results[p].cluster;
        end
      end

      // the ranking register takes this cycle's starting counts
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int q = 0; q < PORTS; q++) steer_rank_free[c][q] = start_free[c][q];
      end
    end
  endfunction

  // issues in one cluster between two cycles
  function automatic int cluster_issues(int cluster, int first, int last);
    int total;
    total = 0;
    foreach (issue_log[i]) begin
      issue_record shown;
      shown = issues[issue_log[i]];
      if (shown.cluster == cluster && shown.cycle >= first && shown.cycle <= last) total++;
    end
    return total;
  endfunction

  // queries for the execution side and the tests

  function automatic int log_size();
    return issue_log.size();
  endfunction

  function automatic int log_entry(int index);
    return issue_log[index];
  endfunction

  function automatic issue_record issue(int id);
    return issues[id];
  endfunction

  function automatic int uop_flush_cycle(int id);
    if (!uops.exists(id)) return -1;
    return uops[id].flushed ? uops[id].flush_cycle : -1;
  endfunction

  function automatic bit uop_done(int id);
    return uops.exists(id) && uops[id].done;
  endfunction

  function automatic bit uop_settled(int id);
    if (!uops.exists(id)) return 1'b1;
    return uops[id].done || uops[id].flushed || uops[id].drop_expected;
  endfunction

  // a value can be given back to rename once every copy of it has landed
  function automatic bit value_quiet(int version);
    if (!versions.exists(version)) return 1'b1;
    return versions[version].last_copy_pick + COPY_USE <= cycle;
  endfunction

  function automatic int times_issued(int id);
    return uops.exists(id) ? uops[id].appearance_ids.size() : 0;
  endfunction

  // cycle of the n-th appearance of a micro-op, -1 when there is none
  function automatic int issue_cycle(int id, int n = -1);
    int count;
    if (!uops.exists(id)) return -1;
    count = uops[id].appearance_ids.size();
    if (count == 0) return -1;
    if (n < 0) n = count - 1;
    if (n >= count) return -1;
    return issues[uops[id].appearance_ids[n]].cycle;
  endfunction

  function automatic int cluster_of(int id);
    return uops.exists(id) ? uops[id].cluster : -1;
  endfunction

  function automatic int port_of(int id);
    return uops.exists(id) ? uops[id].port : -1;
  endfunction

  // the copy of a register made for a micro-op, as its n-th appearance
  function automatic issue_record copy_issue(int causer, int register_number, int n = 0);
    foreach (copies[key]) begin
      if (copies[key].causer == causer && copies[key].register_number == register_number) begin
        if (n < copies[key].appearance_ids.size()) return issues[copies[key].appearance_ids[n]];
      end
    end
    return null;
  endfunction

  function automatic int copy_count(int causer);
    return uops.exists(causer) ? uops[causer].copy_keys.size() : 0;
  endfunction

  // note a change of CTRL.ENABLE as seen from the pins
  function automatic void set_enable(int mask);
    enable_cycles.push_back(cycle);
    enable_masks.push_back(mask);
  endfunction

  function automatic int enable_now();
    return enable_masks[enable_masks.size() - 1];
  endfunction

  function automatic bit enabled_between(int first, int last, int cluster);
    int allowed;
    allowed = 0;
    foreach (enable_cycles[i]) begin
      bit next_after_first;
      next_after_first = i + 1 >= enable_cycles.size() || enable_cycles[i + 1] > first;
      if (enable_cycles[i] <= last && next_after_first) allowed |= enable_masks[i];
    end
    return allowed[cluster];
  endfunction

  // forget the expectation that the last send was dropped
  function automatic void confirm_drop(int id);
    if (uops.exists(id) && !uops[id].drop_expected) fail($sformatf("micro-op %0d was expected to be dropped", id));
  endfunction

  // exact: every micro-op that was not flushed or dropped has issued and completed
  function automatic int report_unsettled(bit print);
    int count;
    count = 0;
    foreach (open_uops[i]) begin
      uop_record op_record;
      op_record = uops[open_uops[i]];
      count++;
      if (print && count <= 10) begin
        $display("  micro-op %0d tag %0d sent at %0d, issued %0d times, not done", op_record.id, op_record.rob, op_record.sent, op_record.appearance_ids.size());
      end
    end
    return count;
  endfunction

  function automatic int unresolved_count();
    return unresolved.size();
  endfunction

endmodule
