// Dispatch steering

module dp_steer
  import tiq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [GROUP-1:0]        head_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [UOP_KEPT-1:0]     head_uop [GROUP],
  input  logic [UOP_KEPT-1:0]     group_uop [GROUP],
  // verilator lint_on UNUSEDSIGNAL
  output logic [TAG_W-1:0]        lookup_reg [2*GROUP],
  input  logic [CLUSTERS-1:0]     lookup_pres [2*GROUP],
  input  logic [1:0]              lookup_home [2*GROUP],

  input  logic [GROUP-1:0]        last_dst,
  input  logic [2*GROUP-1:0]      last_copy,
  input  logic [CLUSTERS-1:0]     last_cluster [GROUP],
  input  logic                    last_clear,
  input  logic [TAG_W-1:0]        port_dst_reg [GROUP],
  input  logic [TAG_W-1:0]        port_copy_reg [2*GROUP],

  input  logic [2*CLUSTERS-1:0]   has_room,
  input  logic [CLUSTERS-1:0]     prefer1,
  input  logic [5:0]              roomier,

  input  logic [CLUSTERS-1:0]     cs_enable,
  input  logic                    cs_mode,
  input  logic                    fl_valid,
  input  logic [ROB_W-1:0]        fl_rob,
  input  logic [CLUSTERS-1:0]     fc_valid,
  input  logic [CLUSTERS-1:0]     fc_busy,

  output logic                    advance,
  output logic [GROUP-1:0]        dispatched,
  output logic                    go,
  output logic [GROUP-1:0]        write_dst,
  output logic [TAG_W-1:0]        write_dst_reg [GROUP],
  output logic [2*GROUP-1:0]      write_copy,
  output logic [TAG_W-1:0]        write_copy_reg [2*GROUP],
  output logic [CLUSTERS-1:0]     cluster [GROUP],
  output logic [2*GROUP-1:0]      pending,
  output logic [GROUP-1:0]        uop_slot [2*CLUSTERS],
  output logic [2*GROUP-1:0]      copy_slot [2*CLUSTERS],
  output logic [2*CLUSTERS-1:0]   insert,

  output logic [2:0]              pe_dispatch,
  output logic [2:0]              pe_copy,
  output logic                    pe_stall
);

  // Micro-op i is steered once for every choice the older micro-ops of the group can make
  // (4^i versions), and the choices found select the right version from the oldest on.
  localparam int VERSIONS = 1 << (2 * (GROUP - 1));

  typedef struct packed {
    logic                fit;
    logic [CLUSTERS-1:0] chosen;
    logic                own1;
    logic [1:0]          copied;
    logic [1:0]          copy1;
  } choice_t;

  logic [TAG_W-1:0]      head_src [2*GROUP];
  logic [2*GROUP-1:0]    head_src_v;
  logic [TAG_W-1:0]      head_dst [GROUP];
  logic [GROUP-1:0]      head_dst_v;
  logic [TAG_W-1:0]      group_src [2*GROUP];
  logic [2*GROUP-1:0]    group_src_v;

  logic [CLUSTERS-1:0]   enable;
  logic                  balance;

  logic [1:0]            l_allow [GROUP];
  logic [GROUP-1:0]      l_writer [2*GROUP];
  logic [GROUP-1:0]      l_link [2*GROUP];
  logic [GROUP-1:0]      l_same;

  logic [GROUP-1:0]      s_valid;
  logic [1:0]            s_allow [GROUP];
  logic [GROUP-1:0]      s_writer [2*GROUP];
  logic [GROUP-1:0]      s_link [2*GROUP];
  logic [GROUP-1:0]      s_same;
  logic [CLUSTERS-1:0]   entering_pres [2*GROUP];
  logic [CLUSTERS-1:0]   entering_home [2*GROUP];
  logic [CLUSTERS-1:0]   waiting_pres [2*GROUP];
  logic [CLUSTERS-1:0]   waiting_home [2*GROUP];
  logic [CLUSTERS-1:0]   s_pres [2*GROUP];
  logic [CLUSTERS-1:0]   s_home [2*GROUP];
  logic                  advanced;
  logic [GROUP-1:0]      head_match_dst [2*GROUP];
  logic [GROUP-1:0]      group_match_dst [2*GROUP];
  logic [2*GROUP-1:0]    head_match_copy [2*GROUP];
  logic [2*GROUP-1:0]    group_match_copy [2*GROUP];

  logic [CLUSTERS-1:0]   fresh_pres [2*GROUP];
  logic [CLUSTERS-1:0]   fresh_home [2*GROUP];
  logic [CLUSTERS-1:0]   better [CLUSTERS];

  logic [GROUP-1:0]      writer [2*GROUP];
  logic [GROUP-1:0]      link [2*GROUP];
  logic [2*GROUP-1:0]    produced;
  logic [CLUSTERS-1:0]   base_need [2*GROUP];
  logic [CLUSTERS-1:0]   base_home [2*GROUP];
  logic [CLUSTERS-1:0]   open [GROUP][2];

  logic [CLUSTERS-1:0]   version_need [GROUP][VERSIONS][2];
  logic [CLUSTERS-1:0]   version_home [GROUP][VERSIONS][2];
  logic [CLUSTERS-1:0]   version_avail [GROUP][VERSIONS][2];
  logic [CLUSTERS-1:0]   version_count [GROUP][VERSIONS][2];
  logic [CLUSTERS-1:0]   version_first1 [GROUP][VERSIONS];
  logic [CLUSTERS-1:0]   room [2];
  logic [CLUSTERS-1:0]   first_take1 [GROUP];
  choice_t               version_choice [GROUP][VERSIONS];

  choice_t               choice [GROUP];
  logic [CLUSTERS-1:0]   home [2*GROUP];
  logic [GROUP-1:0]      fits;
  logic [CLUSTERS-1:0]   own_slot [GROUP][2];
  logic [CLUSTERS-1:0]   copy_home [2*GROUP][2];
  logic [2*GROUP-1:0]    copied;

  logic [2:0]            hold_count;
  logic                  report_seen;
  logic [GROUP-1:0]      flushed;

  // Steer one micro-op to the best cluster for a given slot state
  function automatic choice_t steer_one(
    input logic [CLUSTERS-1:0] avail0,
    input logic [CLUSTERS-1:0] avail1,
    input logic [CLUSTERS-1:0] open0,
    input logic [CLUSTERS-1:0] open1,
    input logic [1:0]          allow,
    input logic [CLUSTERS-1:0] need0,
    input logic [CLUSTERS-1:0] need1,
    input logic [CLUSTERS-1:0] home0,
    input logic [CLUSTERS-1:0] home1,
    input logic [CLUSTERS-1:0] rank [CLUSTERS],
    input logic                by_room,
    input logic [CLUSTERS-1:0] prefer
  );
    choice_t             result;
    logic [CLUSTERS-1:0] room_any;
    logic [CLUSTERS-1:0] room_both;
    logic [CLUSTERS-1:0] own;
    logic [CLUSTERS-1:0] two_copies;
    logic [CLUSTERS-1:0] no_copy;
    logic [CLUSTERS-1:0] feasible;
    logic [CLUSTERS-1:0] take1;
    logic [1:0]          reachable;
    logic                shared_home;
    logic                pair_ok;

    // Find the clusters where the micro-op and its copies find slots
    room_any = avail0 | avail1;
    room_both = avail0 & avail1;
    own = (open0 & avail0) | (open1 & avail1);
    reachable[0] = (home0 & room_any) != '0;
    reachable[1] = (home1 & room_any) != '0;
    shared_home = (home0 & home1) != '0;
    pair_ok = (home0 & home1 & room_both) != '0;
    two_copies = need0 & need1;
    no_copy = ~need0 & ~need1;
    feasible = own
               & (~need0 | {CLUSTERS{reachable[0]}})
               & (~need1 | {CLUSTERS{reachable[1]}})
               & (~two_copies | {CLUSTERS{!shared_home || pair_ok}});

    // Flag a fit ahead of the pick, which the stop rule needs first
    result.fit = feasible != '0;

    // Pick the fewest copies, then the most free entries, then the lowest number
    for (int c = 0; c < CLUSTERS; c++) begin
      result.chosen[c] = feasible[c];
      for (int d = 0; d < CLUSTERS; d++) begin
        if (d != c) begin
          logic fewer;
          logic level;
          logic beats;
          fewer = (no_copy[c] && !no_copy[d]) || (!two_copies[c] && two_copies[d]);
          level = no_copy[c] == no_copy[d] && two_copies[c] == two_copies[d];
          beats = by_room ? rank[c][d] : fewer || (level && rank[c][d]);
          result.chosen[c] &= !feasible[d] || beats;
        end
      end
    end

    // Take the sub-queue with more free entries when both are open
    take1 = {CLUSTERS{allow[1]}} & avail1 & ~({CLUSTERS{allow[0]}} & avail0 & ~prefer);
    result.own1 = (result.chosen & take1) != '0;

    // Place the copies in their home clusters, sub-queue 1 first
    result.copied[0] = (result.chosen & need0) != '0;
    result.copied[1] = (result.chosen & need1) != '0;
    result.copy1[0] = (home0 & avail1) != '0;
    result.copy1[1] = (home1 & avail1) != '0 && !(shared_home && result.copied[0]);
    return result;
  endfunction

  // Register the control bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '1;
      balance <= 1'b0;
    end else begin
      enable <= cs_enable;
      balance <= cs_mode;
    end
  end

  // Split out the register fields
  // Source k is source k mod 2 of group position k / 2.
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      head_src[2 * i] = head_uop[i][U_SRC0 +: TAG_W];
      head_src[2 * i + 1] = head_uop[i][U_SRC1 +: TAG_W];
      head_src_v[2 * i] = head_uop[i][U_SRC0_V];
      head_src_v[2 * i + 1] = head_uop[i][U_SRC1_V];
      head_dst[i] = head_uop[i][U_DST +: TAG_W];
      head_dst_v[i] = head_uop[i][U_DST_V];
      group_src[2 * i] = group_uop[i][U_SRC0 +: TAG_W];
      group_src[2 * i + 1] = group_uop[i][U_SRC1 +: TAG_W];
      group_src_v[2 * i] = group_uop[i][U_SRC0_V];
      group_src_v[2 * i + 1] = group_uop[i][U_SRC1_V];
    end
  end

  assign lookup_reg = head_src;

  // Apply the effective port rule
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      logic [1:0] port;
      port = head_uop[i][U_PORT +: 2];
      if (head_uop[i][U_LOAD]) begin
        l_allow[i] = 2'b01;
      end else if (head_uop[i][U_LAT +: 2] == LAT_THREE) begin
        l_allow[i] = 2'b10;
      end else if (port == 2'd1) begin
        l_allow[i] = 2'b01;
      end else if (port == 2'd2) begin
        l_allow[i] = 2'b10;
      end else begin
        l_allow[i] = 2'b11;
      end
    end
  end

  // Find, for each source, the nearest earlier writer in the group and the readers after it
  always_comb begin
    for (int k = 0; k < 2 * GROUP; k++) begin
      l_writer[k] = '0;
      l_link[k] = '0;
      for (int j = 0; j < k / 2; j++) begin
        if (head_dst_v[j] && head_dst[j] == head_src[k]) begin
          l_writer[k] = GROUP'(1) << j;
          l_link[k] = GROUP'(1) << j;
        end else if ((head_src_v[2 * j] && head_src[2 * j] == head_src[k])
                     || (head_src_v[2 * j + 1] && head_src[2 * j + 1] == head_src[k])) begin
          l_link[k][j] = 1'b1;
        end
      end
      if (!head_src_v[k]) begin
        l_writer[k] = '0;
        l_link[k] = '0;
      end
    end
    for (int i = 0; i < GROUP; i++) begin
      l_same[i] = head_src_v[2 * i] && head_src_v[2 * i + 1] && head_src[2 * i] == head_src[2 * i + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      s_allow <= l_allow;
      s_writer <= l_writer;
      s_link <= l_link;
      s_same <= l_same;
    end
  end

  // Compare next cycle's sources with this cycle's write addresses
  // The writes of this cycle reach the table a cycle late, and the steer stage corrects its
  // lookups with them. Both candidate groups are compared and registered, and the registered
  // advance picks one, so that neither the late advance nor the late write enables ever
  // meet a comparator.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2 * GROUP; k++) begin
      for (int d = 0; d < GROUP; d++) begin
        head_match_dst[k][d] <= head_src[k] == port_dst_reg[d];
        group_match_dst[k][d] <= group_src[k] == port_dst_reg[d];
      end
      for (int m = 0; m < 2 * GROUP; m++) begin
        head_match_copy[k][m] <= head_src[k] == port_copy_reg[m];
        group_match_copy[k][m] <= group_src[k] == port_copy_reg[m];
      end
    end
    advanced <= advance;
  end

  // Correct the lookups with the table writes of the last cycle
  // The highest matching destination port wins, and the copy ports then add or clear bits.
  always_comb begin
    for (int k = 0; k < 2 * GROUP; k++) begin
      logic [GROUP-1:0]    dst_hit;
      logic [GROUP-1:0]    later;
      logic [CLUSTERS-1:0] written;
      logic [CLUSTERS-1:0] copies;
      logic [CLUSTERS-1:0] pres;
      dst_hit = (advanced ? head_match_dst[k] : group_match_dst[k]) & last_dst;
      written = '0;
      copies = '0;
      for (int d = 0; d < GROUP; d++) begin
        later[d] = (dst_hit >> (d + 1)) != '0;
        written |= {CLUSTERS{dst_hit[d] && !later[d]}} & last_cluster[d];
      end
      for (int m = 0; m < 2 * GROUP; m++) begin
        copies |= {CLUSTERS{(advanced ? head_match_copy[k][m] : group_match_copy[k][m]) && last_copy[m]}}
                  & last_cluster[m / 2];
      end
      pres = dst_hit != '0 ? written : s_pres[k];
      fresh_pres[k] = last_clear ? pres & ~copies : pres | copies;
      fresh_home[k] = dst_hit != '0 ? written : s_home[k];
    end
  end

  // Keep the lookups current while the group waits
  // Both the entering and the waiting lookups are registered, and the registered advance
  // picks one, so that the late advance selects no lookup flop.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2 * GROUP; k++) begin
      entering_pres[k] <= lookup_pres[k];
      entering_home[k] <= CLUSTERS'(1) << lookup_home[k];
      waiting_pres[k] <= fresh_pres[k];
      waiting_home[k] <= fresh_home[k];
    end
  end

  assign s_pres = advanced ? entering_pres : waiting_pres;
  assign s_home = advanced ? entering_home : waiting_home;

  // Expand the pairwise ranking
  always_comb begin
    int pair;
    pair = 0;
    better = '{default: '0};
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int d = c + 1; d < CLUSTERS; d++) begin
        better[c][d] = roomier[pair];
        better[d][c] = !roomier[pair];
        pair++;
      end
    end
  end

  // Form the terms that no older choice changes
  // A source written by a waiting older micro-op takes that micro-op's cluster as its home,
  // and every waiting older reader since the writer adds its cluster to the presence.
  always_comb begin
    for (int k = 0; k < 2 * GROUP; k++) begin
      writer[k] = s_writer[k] & s_valid;
      link[k] = s_link[k] & s_valid;
      produced[k] = writer[k] != '0;
      base_home[k] = produced[k] ? '0 : fresh_home[k];
      base_need[k] = {CLUSTERS{group_src_v[k]}} & ~(base_home[k] | (produced[k] ? '0 : fresh_pres[k]));
    end
    for (int i = 0; i < GROUP; i++) begin
      if (s_same[i]) begin
        base_need[2 * i + 1] = '0;
      end
      open[i][0] = enable & {CLUSTERS{s_valid[i] && s_allow[i][0]}};
      open[i][1] = enable & {CLUSTERS{s_valid[i] && s_allow[i][1]}};
    end
  end

  // Find the sub-queue each micro-op takes when it is the first insertion in a cluster
  always_comb begin
    room[0] = {has_room[6], has_room[4], has_room[2], has_room[0]};
    room[1] = {has_room[7], has_room[5], has_room[3], has_room[1]};
    for (int i = 0; i < GROUP; i++) begin
      first_take1[i] = {CLUSTERS{s_allow[i][1]}} & room[1] & ~({CLUSTERS{s_allow[i][0]}} & room[0] & ~prefer1);
    end
  end

  // Steer every version
  // Version v of micro-op i assumes that older micro-op j chose cluster (v >> 2j) mod 4.
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      for (int v = 0; v < VERSIONS; v++) begin
        version_need[i][v] = '{default: '0};
        version_home[i][v] = '{default: '0};
        version_avail[i][v] = '{default: '0};
        version_count[i][v] = '{default: '0};
        version_first1[i][v] = '0;
        version_choice[i][v] = '0;
      end
    end
    for (int i = 0; i < GROUP; i++) begin
      for (int v = 0; v < (1 << (2 * i)); v++) begin

        // Apply the assumed older choices to both sources
        for (int s = 0; s < 2; s++) begin
          logic [CLUSTERS-1:0] added;
          logic [CLUSTERS-1:0] made;
          added = '0;
          made = '0;
          for (int j = 0; j < i; j++) begin
            added |= {CLUSTERS{link[2 * i + s][j]}} & (CLUSTERS'(1) << ((v >> (2 * j)) % CLUSTERS));
            made |= {CLUSTERS{writer[2 * i + s][j]}} & (CLUSTERS'(1) << ((v >> (2 * j)) % CLUSTERS));
          end
          version_need[i][v][s] = base_need[2 * i + s] & ~added;
          version_home[i][v][s] = base_home[2 * i + s] | made;
        end

        // Count the insertions that the assumed older choices make in each cluster
        // With two slots a cluster, the state after them is none, one or two insertions, and
        // the slot the oldest of them took, which depends only on the free entries. Each
        // older micro-op adds its own terms, so the count does not wait for the older counts.
        begin
          logic [CLUSTERS-1:0] taken;
          logic [CLUSTERS-1:0] many;
          logic [CLUSTERS-1:0] first1;
          taken = '0;
          many = '0;
          first1 = '0;
          for (int j = 0; j < i; j++) begin
            logic [2*GROUP-3:0]  parent;
            logic [CLUSTERS-1:0] target;
            logic [CLUSTERS-1:0] from [2];
            logic [CLUSTERS-1:0] inserts;
            logic [CLUSTERS-1:0] slot1;
            parent = (2 * GROUP - 2)'(v % (1 << (2 * j)));
            target = {CLUSTERS{s_valid[j]}} & (CLUSTERS'(1) << ((v >> (2 * j)) % CLUSTERS));
            from[0] = version_home[j][parent][0] & {CLUSTERS{(target & version_need[j][parent][0]) != '0}};
            from[1] = version_home[j][parent][1] & {CLUSTERS{(target & version_need[j][parent][1]) != '0}};
            inserts = target | from[0] | from[1];
            slot1 = (target & first_take1[j]) | (~target & room[1]);
            many |= (taken & inserts) | (from[0] & from[1]);
            first1 |= ~taken & inserts & slot1;
            taken |= inserts;
          end
          version_count[i][v][0] = ~taken;
          version_count[i][v][1] = taken & ~many;
          version_first1[i][v] = first1;
        end
        version_avail[i][v][0] = room[0] & (version_count[i][v][0] | (version_count[i][v][1] & version_first1[i][v]));
        version_avail[i][v][1] = room[1] & (version_count[i][v][0] | (version_count[i][v][1] & ~version_first1[i][v]));

        version_choice[i][v] = steer_one(version_avail[i][v][0], version_avail[i][v][1],
                                         open[i][0], open[i][1], s_allow[i],
                                         version_need[i][v][0], version_need[i][v][1],
                                         version_home[i][v][0], version_home[i][v][1],
                                         better, balance, prefer1);
      end
    end
  end

  // Select each micro-op's version by the older choices, oldest first
  // A micro-op that left in an earlier cycle takes no slot, so every version is the same for
  // it and cluster 0 selects. One that does not fit selects nothing, which stops the rest.
  // Each older choice narrows the versions by four, so the youngest choice comes last.
  always_comb begin
    choice_t             narrowed [GROUP][VERSIONS];
    for (int i = 0; i < GROUP; i++) begin
      narrowed[i] = version_choice[i];
      for (int j = 0; j < i; j++) begin
        int left;
        left = 1 << (2 * (i - j - 1));
        for (int w = 0; w < left; w++) begin
          choice_t merged;
          merged = '0;
          for (int a = 0; a < CLUSTERS; a++) begin
            if (s_valid[j] ? narrowed[j][0].chosen[a] : a == 0) begin
              merged |= narrowed[i][w * CLUSTERS + a];
            end
          end
          narrowed[i][w] = merged;
        end
      end
      choice[i] = narrowed[i][0];
      fits[i] = choice[i].fit;
    end
  end

  // Place the chosen insertions
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      own_slot[i][1] = choice[i].chosen & {CLUSTERS{choice[i].own1}};
      own_slot[i][0] = choice[i].chosen & {CLUSTERS{!choice[i].own1}};
      for (int s = 0; s < 2; s++) begin
        logic [CLUSTERS-1:0] made;
        made = '0;
        for (int j = 0; j < i; j++) begin
          made |= {CLUSTERS{writer[2 * i + s][j]}} & choice[j].chosen;
        end
        home[2 * i + s] = base_home[2 * i + s] | made;
        copied[2 * i + s] = choice[i].copied[s];
        copy_home[2 * i + s][1] = home[2 * i + s] & {CLUSTERS{choice[i].copied[s] && choice[i].copy1[s]}};
        copy_home[2 * i + s][0] = home[2 * i + s] & {CLUSTERS{choice[i].copied[s] && !choice[i].copy1[s]}};
      end
    end
  end

  // Hold dispatch through the flush and the flushed-copy reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
      report_seen <= 1'b0;
    end else begin
      if (fl_valid) begin
        hold_count <= 3'(FLUSH_HOLD - 1);
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 3'd1;
      end
      report_seen <= (fc_valid | fc_busy) != '0;
    end
  end

  assign go = !fl_valid && hold_count == '0 && !report_seen && (fc_valid | fc_busy) == '0;

  // Commit the steered micro-ops
  // Only the valid bits wait for go, so the late flush and report inputs stay off the wide
  // slot selects.
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      dispatched[i] = go && fits[i];
      write_dst[i] = dispatched[i] && group_uop[i][U_DST_V];
      write_dst_reg[i] = group_uop[i][U_DST +: TAG_W];
      cluster[i] = choice[i].chosen;
      for (int s = 0; s < 2; s++) begin
        pending[2 * i + s] = produced[2 * i + s];
        write_copy[2 * i + s] = dispatched[i] && copied[2 * i + s];
        write_copy_reg[2 * i + s] = group_src[2 * i + s];
      end
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int q = 0; q < 2; q++) begin
        for (int i = 0; i < GROUP; i++) begin
          uop_slot[2 * c + q][i] = own_slot[i][q][c];
          for (int s = 0; s < 2; s++) begin
            copy_slot[2 * c + q][2 * i + s] = copy_home[2 * i + s][q][c];
          end
        end
        insert[2 * c + q] = go && (uop_slot[2 * c + q] != '0 || copy_slot[2 * c + q] != '0);
      end
    end
    advance = !fl_valid && (s_valid == '0 || (go && (s_valid & ~fits) == '0));
  end

  // Remove the flushed micro-ops and those dispatched
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      flushed[i] = fl_valid && younger(group_uop[i][U_PAYLOAD +: ROB_W], fl_rob);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= '0;
    end else if (advance) begin
      s_valid <= head_valid;
    end else begin
      s_valid <= s_valid & ~dispatched & ~flushed;
    end
  end

  // Count the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_dispatch <= '0;
      pe_copy <= '0;
      pe_stall <= 1'b0;
    end else begin
      pe_dispatch <= 3'(dispatched[0]) + 3'(dispatched[1]) + 3'(dispatched[2]) + 3'(dispatched[3]);
      pe_copy <= 3'(write_copy[0]) + 3'(write_copy[1]) + 3'(write_copy[2]) + 3'(write_copy[3])
                 + 3'(write_copy[4]) + 3'(write_copy[5]) + 3'(write_copy[6]) + 3'(write_copy[7]);
      pe_stall <= go && s_valid != '0 && dispatched == '0;
    end
  end

endmodule
