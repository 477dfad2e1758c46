// Sub-queue

module cl_sq
  import tiq_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             fl_valid,
  input  logic [ROB_W-1:0]                 fl_rob,
  input  logic                             cancel,
  input  logic [WAKEUPS-1:0]               wake_valid,
  input  logic [WAKEUPS*TAG_W-1:0]         wake_tag,
  input  logic [WAKEUPS-1:0]               wake_exposed,
  input  logic [WAKEUPS*SHADOW_CYCLES-1:0] wake_shadow,
  input  logic                             write_valid,
  input  logic                             write_report,
  input  logic [PAYLOAD_W-1:0]             write_payload,
  input  logic [TAG_W-1:0]                 write_dst,
  input  logic                             write_dst_v,
  input  logic                             write_load,
  input  logic [1:0]                       write_lat,
  input  logic                             write_copy,
  input  logic [1:0]                       write_copy_tgt,
  input  logic [2*TAG_W-1:0]               write_src_tag,
  input  logic [1:0]                       write_src_ready,
  input  logic [2*SHADOW_CYCLES-1:0]       write_src_shadow,
  input  logic                             write_held,
  input  logic                             write_busy,
  input  logic [1:0]                       dropped,
  input  logic                             report_take,
  output logic                             pick_valid,
  output logic                             pick_broadcast,
  output logic                             pick_delayed,
  output logic [TAG_W-1:0]                 pick_dst,
  output logic [SHADOW_CYCLES-1:0]         pick_shadow,
  output logic                             pick_load,
  output logic                             pick_copy,
  output logic [1:0]                       pick_copy_tgt,
  output logic [TAG_W-1:0]                 pick_src0,
  output logic [TAG_W-1:0]                 pick_src1,
  output logic [PAYLOAD_W-1:0]             issue_payload,
  output logic [SQ_IDX_W:0]                free_count,
  output logic                             report_valid,
  output logic [TAG_W-1:0]                 report_tag,
  output logic [1:0]                       report_tgt,
  output logic                             flush_busy
);

  localparam int N = SQ_ENTRIES;
  localparam int AGE_BITS = N * (N - 1) / 2;

  // entries
  logic [N-1:0]             valid_q;
  logic [N-1:0]             issued_q;
  logic [N-1:0]             flushed_q;
  logic [N-1:0]             report_q;
  logic [ROB_W-1:0]         rob_q [N];
  logic [TAG_W-1:0]         dst_q [N];
  logic [N-1:0]             dst_v_q;
  logic [N-1:0]             load_q;
  logic [1:0]               lat_q [N];
  logic [N-1:0]             copy_q;
  logic [1:0]               copy_tgt_q [N];
  logic [TAG_W-1:0]         src_tag_q [N][2];
  logic [1:0]               src_ready_q [N];
  logic [SHADOW_CYCLES-1:0] src_shadow_q [N][2];

  // age matrix, one bit per pair, set when the lower index is older
  logic [AGE_BITS-1:0]      age_q;

  logic [N-1:0]             freed_q;
  logic [1:0]               dropped_q;

  logic [1:0]               src_ready_next [N];
  logic [SHADOW_CYCLES-1:0] src_shadow_next [N][2];

  logic [N-1:0]             request;
  logic [N-1:0]             blocked;
  logic [N-1:0]             grant;
  logic [N-1:0]             broadcast_kind;
  logic [N-1:0]             delayed_kind;
  logic [SQ_IDX_W-1:0]      pick_index;

  logic [N-1:0]             flush_hit;
  logic [N-1:0]             exposed;
  logic [N-1:0]             open;
  logic [N-1:0]             issued_now;
  logic [N-1:0]             flushed_copy;
  logic [N-1:0]             quiet_leave;
  logic [N-1:0]             hit_leave;
  logic [N-1:0]             leave;
  logic [N-1:0]             quiet_lost;
  logic [N-1:0]             hit_lost;
  logic [N-1:0]             waiting;

  logic                     free_found;
  logic [SQ_IDX_W-1:0]      free_index;
  logic [N-1:0]             free_slot;
  logic [N-1:0]             fill;
  logic [N-1:0]             insert;
  logic                     report_found;
  logic [SQ_IDX_W-1:0]      report_index;
  logic [N-1:0]             report_select;
  logic [N-1:0]             take;

  logic [N-1:0]             quiet_valid;
  logic [N-1:0]             hit_valid;
  logic [N-1:0]             quiet_report;
  logic [N-1:0]             hit_report;
  logic [N-1:0]             quiet_issued;
  logic [N-1:0]             hit_issued;
  logic [N-1:0]             valid_next;
  logic [N-1:0]             report_next;
  logic [N-1:0]             issued_next;
  logic [SQ_IDX_W:0]        freed_total;

  function automatic int age_bit(input int older, input int newer);
    return older * N - older * (older + 1) / 2 + newer - older - 1;
  endfunction

  // wake and cancel every source
  for (genvar e = 0; e < N; e++) begin : g_entry
    for (genvar n = 0; n < 2; n++) begin : g_source
      cl_source u_source (
        .tag(src_tag_q[e][n]),
        .ready(src_ready_q[e][n]),
        .shadow(src_shadow_q[e][n]),
        .cancel(cancel),
        .wake_valid(wake_valid),
        .wake_tag(wake_tag),
        .wake_exposed(wake_exposed),
        .wake_shadow(wake_shadow),
        .ready_next(src_ready_next[e][n]),
        .shadow_next(src_shadow_next[e][n])
      );
    end
  end

  // request and sort out the wake-up kind early
  always_comb begin
    for (int e = 0; e < N; e++) begin
      request[e] = valid_q[e] & ~issued_q[e] & (&src_ready_q[e]);
      broadcast_kind[e] = dst_v_q[e] & (lat_q[e] == LAT_ONE) & ~load_q[e] & ~copy_q[e];
      if (PORT == 0) begin
        delayed_kind[e] = dst_v_q[e] & load_q[e];
      end else begin
        delayed_kind[e] = dst_v_q[e] & (lat_q[e] == LAT_THREE) & ~load_q[e] & ~copy_q[e];
      end
    end
  end

  // grant the oldest ready entry
  always_comb begin
    for (int i = 0; i < N; i++) begin
      blocked[i] = 1'b0;
      for (int j = 0; j < N; j++) begin
        if (j < i) begin
          blocked[i] = blocked[i] | (request[j] & age_q[age_bit(j, i)]);
        end else if (j > i) begin
          blocked[i] = blocked[i] | (request[j] & ~age_q[age_bit(i, j)]);
        end
      end
    end
  end

  assign grant = request & ~blocked;

  // The grant is one-hot, so every read is a plain AND-OR with no priority,
  // to close the pick, the tag read and the broadcast in one cycle.
  always_comb begin
    pick_valid = |grant;
    pick_broadcast = |(grant & broadcast_kind);
    pick_delayed = |(grant & delayed_kind);
    pick_load = |(grant & load_q);
    pick_copy = |(grant & copy_q);
    pick_dst = '0;
    pick_shadow = '0;
    pick_copy_tgt = '0;
    pick_src0 = '0;
    pick_src1 = '0;
    pick_index = '0;
    for (int e = 0; e < N; e++) begin
      pick_dst = pick_dst | (dst_q[e] & {TAG_W{grant[e]}});
      pick_shadow = pick_shadow | ((src_shadow_q[e][0] | src_shadow_q[e][1]) & {SHADOW_CYCLES{grant[e]}});
      pick_copy_tgt = pick_copy_tgt | (copy_tgt_q[e] & {2{grant[e]}});
      pick_src0 = pick_src0 | (src_tag_q[e][0] & {TAG_W{grant[e]}});
      pick_src1 = pick_src1 | (src_tag_q[e][1] & {TAG_W{grant[e]}});
      pick_index = pick_index | (SQ_IDX_W'(e) & {SQ_IDX_W{grant[e]}});
    end
  end

  // A flushed copy that has issued stays until its shadow closes, because a
  // cancel can still void it. A copy granted in the flush cycle counts as issued.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      flush_hit[e] = fl_valid & younger(rob_q[e], fl_rob);
      exposed[e] = src_shadow_q[e][0][0] | src_shadow_q[e][1][0];
      open[e] = |src_shadow_q[e][0][SHADOW_CYCLES-1:1] | |src_shadow_q[e][1][SHADOW_CYCLES-1:1];
      issued_now[e] = issued_q[e] | grant[e];
      flushed_copy[e] = issued_now[e] & copy_q[e] & (flushed_q[e] | flush_hit[e]);
    end
  end

  // Work out the departures with and without a cancel. A cancel voids an
  // exposed entry's shadow instead of closing it.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      quiet_leave[e] = valid_q[e] & ((flush_hit[e] & ~flushed_copy[e]) | (issued_now[e] & ~open[e]));
      hit_leave[e] = valid_q[e] & ((flush_hit[e] & ~flushed_copy[e]) | (flushed_copy[e] & exposed[e]) | (issued_now[e] & ~open[e] & ~exposed[e]));
      quiet_lost[e] = valid_q[e] & copy_q[e] & flush_hit[e] & ~flushed_copy[e];
      hit_lost[e] = valid_q[e] & copy_q[e] & ((flush_hit[e] & ~flushed_copy[e]) | (flushed_copy[e] & exposed[e]));
    end
  end

  // allocate the first free entry
  cl_first #(
    .WIDTH(N)
  ) u_free (
    .request(~valid_q & ~report_q),
    .found(free_found),
    .index(free_index)
  );

  always_comb begin
    for (int e = 0; e < N; e++) begin
      free_slot[e] = free_found & (free_index == SQ_IDX_W'(e));
      fill[e] = (write_held | write_busy) & free_slot[e];
      insert[e] = (write_valid | write_report) & free_slot[e];
    end
  end

  // offer the first flushed copy for the report
  cl_first #(
    .WIDTH(N)
  ) u_report (
    .request(report_q),
    .found(report_found),
    .index(report_index)
  );

  // Read through a one-hot select, because the index can point past the last
  // entry when no report is held and SQ_ENTRIES is below 32.
  always_comb begin
    report_tag = '0;
    report_tgt = '0;
    for (int e = 0; e < N; e++) begin
      report_select[e] = report_found & (report_index == SQ_IDX_W'(e));
      report_tag = report_tag | (dst_q[e] & {TAG_W{report_select[e]}});
      report_tgt = report_tgt | (copy_tgt_q[e] & {2{report_select[e]}});
    end
  end

  assign report_valid = report_found;
  assign take = report_select & {N{report_take}};

  // update the entry flags
  always_comb begin
    for (int e = 0; e < N; e++) begin
      if (insert[e]) begin
        quiet_valid[e] = write_valid;
        hit_valid[e] = write_valid;
        quiet_report[e] = write_report;
        hit_report[e] = write_report;
        quiet_issued[e] = 1'b0;
        hit_issued[e] = 1'b0;
      end else begin
        quiet_valid[e] = valid_q[e] & ~quiet_leave[e];
        hit_valid[e] = valid_q[e] & ~hit_leave[e];
        quiet_report[e] = (report_q[e] & ~take[e]) | quiet_lost[e];
        hit_report[e] = (report_q[e] & ~take[e]) | hit_lost[e];
        quiet_issued[e] = issued_now[e];
        hit_issued[e] = issued_now[e] & ~exposed[e];
      end
    end
  end

  // let the late cancel pick the flags
  cl_late #(
    .WIDTH(4 * N)
  ) u_late (
    .cancel(cancel),
    .quiet({quiet_valid, quiet_report, quiet_issued, quiet_leave}),
    .hit({hit_valid, hit_report, hit_issued, hit_leave}),
    .result({valid_next, report_next, issued_next, leave})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      report_q <= '0;
    end else begin
      valid_q <= valid_next;
      report_q <= report_next;
    end
  end

  always_ff @(posedge clk) begin
    issued_q <= issued_next;
  end

  // Busy is taken from registered state and the flush valid only, to keep
  // the cancel and the flush compare off its flop. In the flush cycle every
  // copy counts, which dispatch cannot see, because it holds in the next
  // cycle anyway. A flushed copy counts while any shadow bit is set. A free
  // entry never counts, because its flags have no reset and hold whatever its
  // last occupant or power-up left until an insertion clears them.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      waiting[e] = (report_q[e] & ~take[e]) | (valid_q[e] & copy_q[e] & ((flushed_q[e] & (open[e] | exposed[e])) | fl_valid));
    end
  end

  assign flush_busy = (|waiting) | (write_busy & free_found);

  // Fill the fields that a free entry never uses before the flush check, to
  // keep the flush compare off their enables. The flags, the reorder tag and
  // the sources wait for the checked insertion.
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (fill[e]) begin
        dst_q[e] <= write_dst;
        dst_v_q[e] <= write_dst_v;
        load_q[e] <= write_load;
        lat_q[e] <= write_lat;
        copy_tgt_q[e] <= write_copy_tgt;
        for (int n = 0; n < 2; n++) begin
          src_tag_q[e][n] <= write_src_tag[n*TAG_W +: TAG_W];
        end
      end
    end
  end

  // write or update the entry state
  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (insert[e]) begin
        flushed_q[e] <= 1'b0;
        rob_q[e] <= write_payload[ROB_W-1:0];
        copy_q[e] <= write_copy;
        for (int n = 0; n < 2; n++) begin
          src_ready_q[e][n] <= write_src_ready[n];
          src_shadow_q[e][n] <= write_src_shadow[n*SHADOW_CYCLES +: SHADOW_CYCLES];
        end
      end else begin
        flushed_q[e] <= flushed_copy[e];
        for (int n = 0; n < 2; n++) begin
          src_ready_q[e][n] <= src_ready_next[e][n];
          src_shadow_q[e][n] <= src_shadow_next[e][n];
        end
      end
    end
  end

  // order the new entry after every other
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = i + 1; j < N; j++) begin
        if (fill[j]) begin
          age_q[age_bit(i, j)] <= 1'b1;
        end else if (fill[i]) begin
          age_q[age_bit(i, j)] <= 1'b0;
        end
      end
    end
  end

  // Count freed entries one cycle late, to keep the adder off the pick path.
  always_comb begin
    freed_total = (SQ_IDX_W + 1)'(dropped_q);
    for (int e = 0; e < N; e++) begin
      freed_total = freed_total + (SQ_IDX_W + 1)'(freed_q[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_q <= '0;
      dropped_q <= '0;
      free_count <= '0;
    end else begin
      freed_q <= leave;
      dropped_q <= dropped;
      free_count <= freed_total;
    end
  end

  // payload memory
  tiq_sram_32x46 u_sram (
    .clk(clk),
    .test_enable(scan_en),
    .write_enable(write_held & free_found),
    .write_addr(free_index),
    .write_data(write_payload),
    .read_enable(pick_valid),
    .read_addr(pick_index),
    .read_data(issue_payload)
  );

endmodule
