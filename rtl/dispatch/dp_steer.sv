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
  input  logic [TAG_W-1:0]        head_src [2*GROUP],
  input  logic [CLUSTERS-1:0]     lookup_pres [2*GROUP],
  input  logic [1:0]              lookup_home [2*GROUP],

  input  logic [CLUSTERS-1:0]     report_valid,
  input  logic [TAG_W-1:0]        report_tag [CLUSTERS],
  input  logic [1:0]              report_tgt [CLUSTERS],

  input  logic [2*CLUSTERS-1:0]   room_kept,
  input  logic [2*CLUSTERS-1:0]   room_taken,
  input  logic [CLUSTERS-1:0]     prefer1,
  input  logic [5:0]              ranking [GROUP],

  input  logic [CLUSTERS-1:0]     cs_enable,
  input  logic                    cs_mode,
  input  logic                    fl_valid,
  input  logic [ROB_W-1:0]        fl_rob,
  input  logic [CLUSTERS-1:0]     fc_valid,
  input  logic [CLUSTERS-1:0]     fc_busy,

  output logic [CLUSTERS-1:0]     enable,
  output logic                    advance,
  output logic                    go,
  output logic [GROUP-1:0]        write_dst,
  output logic [TAG_W-1:0]        write_dst_reg [GROUP],
  output logic [2*GROUP-1:0]      write_copy,
  output logic [TAG_W-1:0]        write_copy_reg [2*GROUP],
  output logic [CLUSTERS-1:0]     cluster [GROUP],
  output logic [2*GROUP-1:0]      pending,
  output logic [2*CLUSTERS-1:0]   insert,

  output logic [GROUP-1:0]        grant_first,
  output logic [GROUP-1:0]        grant_second,
  output logic [2*CLUSTERS-1:0]   first [GROUP],
  output logic [2*CLUSTERS-1:0]   second [GROUP],
  output logic [2*CLUSTERS-1:0]   first_copy_slot [2*GROUP],
  output logic [2*CLUSTERS-1:0]   second_copy_slot [2*GROUP],
  output logic [CLUSTERS-1:0]     chosen [GROUP],
  output logic [CLUSTERS-1:0]     second_cluster [GROUP],

  output logic                    pe_stall
);

  // Slot 2c + s is sub-queue s of cluster c, and an option is named by its own slot.
  localparam int SLOTS = 2 * CLUSTERS;

  logic [2*GROUP-1:0]    head_src_v;
  logic [TAG_W-1:0]      head_dst [GROUP];
  logic [GROUP-1:0]      head_dst_v;
  logic [TAG_W-1:0]      group_src [2*GROUP];
  logic [2*GROUP-1:0]    group_src_v;

  logic                  balance;

  logic [1:0]            l_allow [GROUP];
  logic [GROUP-1:0]      l_writer [2*GROUP];
  logic [GROUP-1:0]      l_same;

  logic [GROUP-1:0]      s_valid;
  logic [1:0]            s_allow [GROUP];
  logic [GROUP-1:0]      s_writer [2*GROUP];
  logic [GROUP-1:0]      s_same;
  logic [CLUSTERS-1:0]   held_pres [2*GROUP];
  logic [CLUSTERS-1:0]   held_home [2*GROUP];
  logic [CLUSTERS-1:0]   keep_pres [2*GROUP];
  logic [CLUSTERS-1:0]   add_pres [2*GROUP];
  logic [2*GROUP-1:0]    keep_home;
  logic [CLUSTERS-1:0]   add_home [2*GROUP];
  logic [2*GROUP-1:0]    live;
  logic [CLUSTERS-1:0]   fresh_pres [2*GROUP];
  logic [CLUSTERS-1:0]   fresh_home [2*GROUP];
  logic [CLUSTERS-1:0]   need [2*GROUP];
  logic [2*CLUSTERS-1:0] has_room;

  logic                  clear;
  logic [GROUP-1:0]      group_dst_v;
  logic [2*GROUP-1:0]    report_copy;
  logic [TAG_W-1:0]      report_addr [2*GROUP];
  logic [CLUSTERS-1:0]   report_cluster [GROUP];
  logic [2*GROUP-1:0]    entering_keep_home [2];
  logic [CLUSTERS-1:0]   entering_add_home [2][2*GROUP];
  logic [CLUSTERS-1:0]   entering_keep [2][2*GROUP];
  logic [CLUSTERS-1:0]   entering_add [2][2*GROUP];
  logic [2*GROUP-1:0]    waiting_keep_home [2];
  logic [CLUSTERS-1:0]   waiting_add_home [2][2*GROUP];
  logic [CLUSTERS-1:0]   waiting_keep [2][2*GROUP];
  logic [CLUSTERS-1:0]   waiting_add [2][2*GROUP];
  logic [2*GROUP-1:0]    entering_live;
  logic [2*GROUP-1:0]    waiting_live [2];
  logic [GROUP-1:0]      stays [2];
  logic [2*CLUSTERS-1:0] used;

  logic [GROUP-1:0]      writer [2*GROUP];
  logic [2*GROUP-1:0]    produced;
  logic [GROUP-1:0]      follows [GROUP];
  logic [GROUP-1:0]      follower;
  logic [GROUP-1:0]      leaders [GROUP];

  logic [CLUSTERS-1:0]   room [2];
  logic [CLUSTERS-1:0]   copy_room;
  logic [CLUSTERS-1:0]   copy_upper;
  logic [SLOTS-1:0]      home_slot [2*GROUP];
  logic [SLOTS-1:0]      pair_slot [GROUP];
  logic [GROUP-1:0]      same_home;
  logic [CLUSTERS-1:0]   copy_homes [GROUP][CLUSTERS];
  logic [SLOTS-1:0]      copy_slots [GROUP][CLUSTERS];
  logic [CLUSTERS-1:0]   no_copy [GROUP];
  logic [CLUSTERS-1:0]   two_copies [GROUP];
  logic [CLUSTERS-1:0]   paired [GROUP];
  logic [SLOTS-1:0]      option [GROUP];
  logic [SLOTS-1:0]      in_cluster [GROUP];
  logic [CLUSTERS-1:0]   take1 [GROUP];
  logic [CLUSTERS-1:0]   usable [GROUP];

  logic [5:0]            order [GROUP];
  logic [CLUSTERS-1:0]   beats [GROUP][CLUSTERS];
  logic [CLUSTERS-1:0]   leading [GROUP];
  logic [SLOTS-1:0]      first_in [GROUP][CLUSTERS];
  logic [SLOTS-1:0]      second_in [GROUP][CLUSTERS];
  logic [CLUSTERS-1:0]   second_home [GROUP][CLUSTERS];
  logic [SLOTS-1:0]      first_slots [GROUP][CLUSTERS];
  logic [SLOTS-1:0]      second_slots [GROUP][CLUSTERS];
  logic [CLUSTERS-1:0]   second_copies [2*GROUP];
  logic [CLUSTERS-1:0]   duplicate [GROUP][GROUP];

  logic [SLOTS-1:0]      first_all [GROUP];
  logic [SLOTS-1:0]      second_all [GROUP];
  logic [GROUP-1:0]      has_first;
  logic [GROUP-1:0]      has_second;
  logic [SLOTS-1:0]      first_pair_slot [GROUP];
  logic [SLOTS-1:0]      second_pair_slot [GROUP];
  logic [2*GROUP-1:0]    first_need;
  logic [2*GROUP-1:0]    second_need;
  logic [GROUP-1:0]      clash_ff [GROUP];
  logic [GROUP-1:0]      clash_fs [GROUP];
  logic [GROUP-1:0]      clash_sf [GROUP];
  logic [GROUP-1:0]      clash_ss [GROUP];

  localparam int WAYS = 1 << (GROUP - 1);

  logic [WAYS-1:0]       free_first [GROUP];
  logic [WAYS-1:0]       free_second [GROUP];
  logic [GROUP-1:0]      granted;
  logic [GROUP-1:0]      dispatched;
  logic                  all_granted;
  logic [2*GROUP-1:0]    made;

  logic [2:0]            hold_count;
  logic                  report_seen;
  logic [GROUP-1:0]      flushed;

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

  // Find the older writers of each source
  always_comb begin
    for (int k = 0; k < 2 * GROUP; k++) begin
      l_writer[k] = '0;
      for (int j = 0; j < k / 2; j++) begin
        l_writer[k][j] = head_src_v[k] && head_dst_v[j] && head_dst[j] == head_src[k];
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
      s_same <= l_same;
    end
  end

  // Correct a lookup with this cycle's writes
  // The result is a pair of masks on the old presence and home, so that the late table read
  // goes straight to its register and the masks apply in the next cycle.
  function automatic logic [3*CLUSTERS:0] correction(
    input logic [TAG_W-1:0]    register,
    input logic [GROUP-1:0]    dst_write,
    input logic [TAG_W-1:0]    dst_reg [GROUP],
    input logic [2*GROUP-1:0]  copy_write,
    input logic [TAG_W-1:0]    copy_reg [2*GROUP],
    input logic [CLUSTERS-1:0] written_cluster [GROUP],
    input logic                clearing
  );
    logic                hit;
    logic [CLUSTERS-1:0] written;
    logic [CLUSTERS-1:0] copies;
    logic [CLUSTERS-1:0] keep;
    logic [CLUSTERS-1:0] add;
    hit = 1'b0;
    written = '0;
    copies = '0;
    for (int d = 0; d < GROUP; d++) begin
      hit |= dst_reg[d] == register && dst_write[d];
      written |= {CLUSTERS{dst_reg[d] == register && dst_write[d]}} & written_cluster[d];
    end
    for (int m = 0; m < 2 * GROUP; m++) begin
      copies |= {CLUSTERS{copy_reg[m] == register && copy_write[m]}} & written_cluster[m / 2];
    end
    if (clearing) begin
      keep = hit ? '0 : ~copies;
      add = written & ~copies;
    end else begin
      keep = hit ? '0 : '1;
      add = written | copies;
    end
    return {!hit, written, keep, add};
  endfunction

  // Correct a lookup with the grant's writes
  // The writes of each micro-op are formed for both of its options ahead of the grant, so
  // its two grant bits select them in the last gates.
  function automatic logic [2*CLUSTERS:0] granted_correction(
    input logic [TAG_W-1:0]    register,
    input logic [GROUP-1:0]    dst_valid,
    input logic [TAG_W-1:0]    dst_reg [GROUP],
    input logic [TAG_W-1:0]    src_reg [2*GROUP],
    input logic [2*GROUP-1:0]  first_copy,
    input logic [2*GROUP-1:0]  second_copy,
    input logic [CLUSTERS-1:0] first_cluster [GROUP],
    input logic [CLUSTERS-1:0] other_cluster [GROUP],
    input logic [GROUP-1:0]    first_grant,
    input logic [GROUP-1:0]    second_grant
  );
    logic                hit;
    logic [CLUSTERS-1:0] written;
    logic [CLUSTERS-1:0] add;
    hit = 1'b0;
    written = '0;
    add = '0;
    for (int d = 0; d < GROUP; d++) begin
      logic own;
      logic by_first;
      logic by_second;
      own = dst_valid[d] && dst_reg[d] == register;
      by_first = own;
      by_second = own;
      for (int s = 0; s < 2; s++) begin
        by_first |= first_copy[2 * d + s] && src_reg[2 * d + s] == register;
        by_second |= second_copy[2 * d + s] && src_reg[2 * d + s] == register;
      end
      hit |= own && (first_grant[d] || second_grant[d]);
      written |= ({CLUSTERS{own && first_grant[d]}} & first_cluster[d])
                 | ({CLUSTERS{own && second_grant[d]}} & other_cluster[d]);
      add |= ({CLUSTERS{by_first && first_grant[d]}} & first_cluster[d])
             | ({CLUSTERS{by_second && second_grant[d]}} & other_cluster[d]);
    end
    return {!hit, written, add};
  endfunction

  // Form the corrections for both outcomes of go
  // Reports reach the table only in the hold, when nothing is granted, so the corrections are
  // formed for the grant's writes and for the reports apart, and the late go selects at the
  // registers. The clears of copies that a flush removes from the output stage are left out:
  // their micro-ops are older than the group in S, so such a flush empties S.
  always_comb begin
    clear = report_valid != '0;
    for (int i = 0; i < GROUP; i++) begin
      group_dst_v[i] = group_uop[i][U_DST_V];
      report_cluster[i] = CLUSTERS'(1) << report_tgt[i];
      for (int s = 0; s < 2; s++) begin
        report_copy[2 * i + s] = s == 0 && report_valid[i];
        report_addr[2 * i + s] = report_tag[i];
      end
    end
    for (int k = 0; k < 2 * GROUP; k++) begin
      {entering_keep_home[1][k], entering_add_home[1][k], entering_add[1][k]}
        = granted_correction(head_src[k], group_dst_v, write_dst_reg, group_src, first_need, second_need,
                             chosen, second_cluster, grant_first, grant_second);
      entering_keep[1][k] = {CLUSTERS{entering_keep_home[1][k]}};
      {entering_keep_home[0][k], entering_add_home[0][k], entering_keep[0][k], entering_add[0][k]}
        = correction(head_src[k], '0, write_dst_reg, report_copy, report_addr, report_cluster, clear);
      {waiting_keep_home[1][k], waiting_add_home[1][k], waiting_add[1][k]}
        = granted_correction(group_src[k], group_dst_v, write_dst_reg, group_src, first_need, second_need,
                             chosen, second_cluster, grant_first, grant_second);
      waiting_keep[1][k] = {CLUSTERS{waiting_keep_home[1][k]}};
      {waiting_keep_home[0][k], waiting_add_home[0][k], waiting_keep[0][k], waiting_add[0][k]}
        = correction(group_src[k], '0, write_dst_reg, report_copy, report_addr, report_cluster, clear);
    end
  end

  // Find the staying slots and live sources
  // A source written by an older waiting micro-op needs no copy, and a second source naming
  // the first one's register shares its copy.
  always_comb begin
    stays[1] = s_valid & ~granted;
    stays[0] = s_valid & ~flushed;
    for (int g = 0; g < 2; g++) begin
      for (int k = 0; k < 2 * GROUP; k++) begin
        waiting_live[g][k] = group_src_v[k] && (s_writer[k] & stays[g]) == '0 && !(k % 2 == 1 && s_same[k / 2]);
      end
    end
    for (int k = 0; k < 2 * GROUP; k++) begin
      entering_live[k] = head_src_v[k] && (l_writer[k] & head_valid) == '0 && !(k % 2 == 1 && l_same[k / 2]);
    end
  end

  // Keep the lookups current while the group waits
  // A staying slot writes back its corrected lookups, and every other slot loads the
  // entering group's. Each slot selects by its own grant, which comes earlier than advance.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2 * GROUP; k++) begin
      if (!stays[go][k / 2]) begin
        held_pres[k] <= lookup_pres[k];
        held_home[k] <= CLUSTERS'(1) << lookup_home[k];
        keep_pres[k] <= entering_keep[go][k];
        add_pres[k] <= entering_add[go][k];
        keep_home[k] <= entering_keep_home[go][k];
        add_home[k] <= entering_add_home[go][k];
        live[k] <= entering_live[k];
      end else begin
        held_pres[k] <= (fresh_pres[k] & waiting_keep[go][k]) | waiting_add[go][k];
        held_home[k] <= waiting_keep_home[go][k] ? fresh_home[k] : waiting_add_home[go][k];
        keep_pres[k] <= '1;
        add_pres[k] <= '0;
        keep_home[k] <= 1'b1;
        add_home[k] <= '0;
        live[k] <= waiting_live[go][k];
      end
    end
  end

  // Apply the entering masks
  always_comb begin
    for (int k = 0; k < 2 * GROUP; k++) begin
      fresh_pres[k] = (held_pres[k] & keep_pres[k]) | add_pres[k];
      fresh_home[k] = keep_home[k] ? held_home[k] : add_home[k];
      need[k] = {CLUSTERS{live[k]}} & ~fresh_pres[k];
    end
  end

  // Register the room flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_room <= '1;
    end else begin
      for (int n = 0; n < SLOTS; n++) begin
        has_room[n] <= go && used[n] ? room_taken[n] : room_kept[n];
      end
    end
  end

  // Find what each micro-op follows
  always_comb begin
    for (int k = 0; k < 2 * GROUP; k++) begin
      writer[k] = s_writer[k] & s_valid;
      produced[k] = writer[k] != '0;
    end
    for (int i = 0; i < GROUP; i++) begin
      follows[i] = writer[2 * i] | writer[2 * i + 1];
      follower[i] = follows[i] != '0;
    end
  end

  // Trace the leaders
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      leaders[i] = '0;
      for (int q = 0; q < i; q++) begin
        if (follows[i][q]) begin
          leaders[i] |= follower[q] ? leaders[q] : GROUP'(1) << q;
        end
      end
    end
  end

  // Place copies in sub-queue 1 first
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      room[0][c] = has_room[2 * c];
      room[1][c] = has_room[2 * c + 1];
    end
    copy_room = room[0] | room[1];
    copy_upper = room[1];
    for (int k = 0; k < 2 * GROUP; k++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        home_slot[k][2 * c] = fresh_home[k][c] && !copy_upper[c];
        home_slot[k][2 * c + 1] = fresh_home[k][c] && copy_upper[c];
      end
    end
    for (int i = 0; i < GROUP; i++) begin
      same_home[i] = (fresh_home[2 * i] & fresh_home[2 * i + 1]) != '0;
      for (int c = 0; c < CLUSTERS; c++) begin
        pair_slot[i][2 * c] = fresh_home[2 * i + 1][c] && copy_upper[c];
        pair_slot[i][2 * c + 1] = fresh_home[2 * i + 1][c] && !copy_upper[c];
      end
    end
  end

  // Form the options
  // The second of two copies from one home takes the home's other sub-queue, so that home
  // needs room in both.
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        logic fits;
        copy_homes[i][c] = ({CLUSTERS{need[2 * i][c]}} & fresh_home[2 * i])
                           | ({CLUSTERS{need[2 * i + 1][c]}} & fresh_home[2 * i + 1]);
        no_copy[i][c] = !need[2 * i][c] && !need[2 * i + 1][c];
        two_copies[i][c] = need[2 * i][c] && need[2 * i + 1][c];
        paired[i][c] = two_copies[i][c] && same_home[i];
        copy_slots[i][c] = ({SLOTS{need[2 * i][c]}} & home_slot[2 * i])
                           | ({SLOTS{need[2 * i + 1][c] && !paired[i][c]}} & home_slot[2 * i + 1])
                           | ({SLOTS{paired[i][c]}} & pair_slot[i]);
        fits = (!need[2 * i][c] || (fresh_home[2 * i] & copy_room) != '0)
               && (!need[2 * i + 1][c] || (fresh_home[2 * i + 1] & copy_room) != '0)
               && !(paired[i][c] && (fresh_home[2 * i] & room[0] & room[1]) == '0);
        for (int s = 0; s < 2; s++) begin
          option[i][2 * c + s] = enable[c] && s_allow[i][s] && room[s][c] && fits;
        end
        take1[i][c] = option[i][2 * c + 1] && !(option[i][2 * c] && !prefer1[c]);
        in_cluster[i][2 * c] = option[i][2 * c] && !take1[i][c];
        in_cluster[i][2 * c + 1] = take1[i][c];
        usable[i][c] = option[i][2 * c] || option[i][2 * c + 1];
      end
    end
  end

  // Rotate the ranking by k
  // The count of older waiting micro-ops is decoded first, so the ranking passes one AND-OR.
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      logic [GROUP-1:0] older;
      older = '0;
      for (int v = 0; v < (1 << i); v++) begin
        int  count;
        logic match;
        count = 0;
        match = 1'b1;
        for (int q = 0; q < i; q++) begin
          count += (v >> q) & 1;
          match &= s_valid[q] == 1'((v >> q) & 1);
        end
        older[count] |= match;
      end
      order[i] = '0;
      for (int k = 0; k <= i; k++) begin
        order[i] |= {6{older[k]}} & ranking[k];
      end
    end
  end

  // Rank the clusters
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      logic [CLUSTERS-1:0] ranked [CLUSTERS];
      int pair;
      pair = 0;
      ranked = '{default: '0};
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int d = c + 1; d < CLUSTERS; d++) begin
          ranked[c][d] = order[i][pair];
          ranked[d][c] = !order[i][pair];
          pair++;
        end
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        beats[i][c] = '0;
        for (int d = 0; d < CLUSTERS; d++) begin
          if (d != c) begin
            logic fewer;
            logic level;
            fewer = (no_copy[i][c] && !no_copy[i][d]) || (!two_copies[i][c] && two_copies[i][d]);
            level = no_copy[i][c] == no_copy[i][d] && two_copies[i][c] == two_copies[i][d];
            beats[i][c][d] = balance ? ranked[c][d] : fewer || (level && ranked[c][d]);
          end
        end
      end
    end
  end

  // Pick the first cluster
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        leading[i][c] = usable[i][c];
        for (int d = 0; d < CLUSTERS; d++) begin
          if (d != c) begin
            leading[i][c] &= !usable[i][d] || beats[i][c][d];
          end
        end
      end
    end
  end

  // Form both options for each possible first cluster
  // The other sub-queue of the first option's cluster ranks above every other cluster, so it
  // is the second option whenever the first needs no copy. Otherwise a leader takes the best
  // option elsewhere that shares no slot with the first, and a follower has none. All four
  // cases are formed beside the choice of cluster, which then selects.
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      for (int a = 0; a < CLUSTERS; a++) begin
        logic [SLOTS-1:0]    spare;
        logic [CLUSTERS-1:0] spare_usable;
        logic [SLOTS-1:0]    elsewhere;
        logic [CLUSTERS-1:0] elsewhere_cluster;
        logic                first_upper;
        first_upper = take1[i][a];
        first_in[i][a] = '0;
        first_in[i][a][2 * a] = in_cluster[i][2 * a];
        first_in[i][a][2 * a + 1] = in_cluster[i][2 * a + 1];
        for (int c = 0; c < CLUSTERS; c++) begin
          for (int s = 0; s < 2; s++) begin
            spare[2 * c + s] = c != a
                               && option[i][2 * c + s]
                               && (copy_homes[i][a] & copy_homes[i][c]) == '0
                               && !(copy_homes[i][a][c] && ((s == 1) == copy_upper[c] || paired[i][a]))
                               && !(copy_homes[i][c][a] && (first_upper == copy_upper[a] || paired[i][c]));
          end
          spare_usable[c] = spare[2 * c] || spare[2 * c + 1];
        end
        for (int c = 0; c < CLUSTERS; c++) begin
          logic upper;
          elsewhere_cluster[c] = spare_usable[c];
          for (int d = 0; d < CLUSTERS; d++) begin
            if (d != c) begin
              elsewhere_cluster[c] &= !spare_usable[d] || beats[i][c][d];
            end
          end
          upper = spare[2 * c + 1] && !(spare[2 * c] && !prefer1[c]);
          elsewhere[2 * c] = elsewhere_cluster[c] && !upper;
          elsewhere[2 * c + 1] = elsewhere_cluster[c] && upper;
        end
        second_in[i][a] = follower[i] ? '0 : elsewhere;
        second_home[i][a] = follower[i] ? '0 : elsewhere_cluster;
        if (no_copy[i][a] && option[i][2 * a] && option[i][2 * a + 1]) begin
          second_in[i][a] = '0;
          second_in[i][a][2 * a + (first_upper ? 0 : 1)] = 1'b1;
          second_home[i][a] = CLUSTERS'(1) << a;
        end
      end
    end
  end

  // Gather the slots of each case
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      for (int a = 0; a < CLUSTERS; a++) begin
        first_slots[i][a] = first_in[i][a] | copy_slots[i][a];
        second_slots[i][a] = second_in[i][a];
        for (int c = 0; c < CLUSTERS; c++) begin
          second_slots[i][a] |= {SLOTS{second_home[i][a][c]}} & copy_slots[i][c];
        end
        for (int s = 0; s < 2; s++) begin
          second_copies[2 * i + s][a] = (second_home[i][a] & need[2 * i + s]) != '0;
        end
      end
    end
  end

  // Choose the cluster
  // A follower takes its leaders' cluster, and has none when they differ.
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      logic [CLUSTERS-1:0] lead_cluster;
      lead_cluster = '1;
      for (int q = 0; q < i; q++) begin
        if (leaders[i][q]) begin
          lead_cluster &= leading[q];
        end
      end
      chosen[i] = follower[i] ? lead_cluster & usable[i] : leading[i];
      first[i] = '0;
      second[i] = '0;
      for (int a = 0; a < CLUSTERS; a++) begin
        first[i] |= {SLOTS{chosen[i][a]}} & first_in[i][a];
        second[i] |= {SLOTS{chosen[i][a]}} & second_in[i][a];
      end
      has_first[i] = chosen[i] != '0;
      has_second[i] = second[i] != '0;
      first_all[i] = '0;
      second_all[i] = '0;
      second_pair_slot[i] = home_slot[2 * i + 1];
      for (int a = 0; a < CLUSTERS; a++) begin
        first_all[i] |= {SLOTS{chosen[i][a]}} & first_slots[i][a];
        second_all[i] |= {SLOTS{chosen[i][a]}} & second_slots[i][a];
        if (chosen[i][a] && (second_home[i][a] & paired[i]) != '0) begin
          second_pair_slot[i] = pair_slot[i];
        end
      end
      first_pair_slot[i] = (chosen[i] & paired[i]) != '0 ? pair_slot[i] : home_slot[2 * i + 1];
      for (int c = 0; c < CLUSTERS; c++) begin
        second_cluster[i][c] = second[i][2 * c] || second[i][2 * c + 1];
      end
      for (int s = 0; s < 2; s++) begin
        first_need[2 * i + s] = (chosen[i] & need[2 * i + s]) != '0;
        second_need[2 * i + s] = (chosen[i] & second_copies[2 * i + s]) != '0;
      end
    end
  end

  // Find copies of one register to one cluster
  // The second of two copies from one home leaves the register's usual slot, so the slots
  // alone do not keep a register from going to one target twice in a cycle.
  always_comb begin
    for (int p = 0; p < GROUP; p++) begin
      for (int q = 0; q < GROUP; q++) begin
        duplicate[p][q] = '0;
        if (q < p) begin
          for (int s = 0; s < 2; s++) begin
            for (int t = 0; t < 2; t++) begin
              if (group_src[2 * p + s] == group_src[2 * q + t]) begin
                duplicate[p][q] |= need[2 * p + s] & need[2 * q + t];
              end
            end
          end
        end
      end
    end
  end

  // Compare options with older ones
  // First options are compared for each pair of possible clusters ahead of the choice. A
  // second option comes later, so each of its eight possible own slots is compared instead.
  always_comb begin
    for (int p = 0; p < GROUP; p++) begin
      clash_ff[p] = '0;
      clash_fs[p] = '0;
      clash_sf[p] = '0;
      clash_ss[p] = '0;
      for (int q = 0; q < p; q++) begin
        for (int a = 0; a < CLUSTERS; a++) begin
          for (int b = 0; b < CLUSTERS; b++) begin
            clash_ff[p][q] |= chosen[p][a] && chosen[q][b] && (first_slots[p][a] & first_slots[q][b]) != '0;
          end
          clash_ff[p][q] |= chosen[p][a] && chosen[q][a] && duplicate[p][q][a];
        end
        for (int n = 0; n < SLOTS; n++) begin
          logic [SLOTS-1:0] own;
          logic             again;
          own = (SLOTS'(1) << n) | copy_slots[p][n / 2];
          again = duplicate[p][q][n / 2];
          clash_fs[p][q] |= first[p][n] && ((own & second_all[q]) != '0 || (again && second_cluster[q][n / 2]));
          clash_sf[p][q] |= second[p][n] && ((own & first_all[q]) != '0 || (again && chosen[q][n / 2]));
          clash_ss[p][q] |= second[p][n] && ((own & second_all[q]) != '0 || (again && second_cluster[q][n / 2]));
        end
      end
    end
  end

  // Test each option against every way the older micro-ops can go
  // Bit q of way v is set when older micro-op q took its second option. Slot 0 never needs
  // its second option.
  always_comb begin
    for (int p = 0; p < GROUP; p++) begin
      free_first[p] = '0;
      free_second[p] = '0;
      for (int v = 0; v < (1 << p); v++) begin
        logic first_free;
        logic second_free;
        first_free = has_first[p];
        second_free = p != 0 && has_second[p];
        for (int q = 0; q < p; q++) begin
          if (((v >> q) & 1) == 1) begin
            first_free &= !s_valid[q] || (!clash_fs[p][q] && !follows[p][q]);
            second_free &= !s_valid[q] || (!clash_ss[p][q] && !follows[p][q]);
          end else begin
            first_free &= !s_valid[q] || !clash_ff[p][q];
            second_free &= !s_valid[q] || !clash_sf[p][q];
          end
        end
        free_first[p][v] = first_free;
        free_second[p][v] = !first_free && second_free;
      end
    end
  end

  // Grant in age order
  // A way holds when every older micro-op was free for the option that the way gives it, or
  // was empty where the way gives it its first. Ways exclude each other, so each grant is a sum
  // of products of the tests and waits for no other grant.
  always_comb begin
    grant_first = '0;
    grant_second = '0;
    for (int p = 0; p < GROUP; p++) begin
      for (int v = 0; v < (1 << p); v++) begin
        logic way;
        way = s_valid[p];
        for (int q = 0; q < p; q++) begin
          logic [GROUP-2:0] older;
          older = (GROUP - 1)'(v & ((1 << q) - 1));
          if (((v >> q) & 1) == 1) begin
            way &= s_valid[q] && free_second[q][older];
          end else begin
            way &= !s_valid[q] || free_first[q][older];
          end
        end
        grant_first[p] |= way && free_first[p][v];
        grant_second[p] |= way && free_second[p][v];
      end
    end
  end

  // Test the whole group for a grant
  // The whole group goes exactly when one way of all its micro-ops holds, so the test is formed
  // from the free bits beside the grant rather than from the grant bits and their reduction.
  always_comb begin
    all_granted = 1'b0;
    for (int v = 0; v < (1 << GROUP); v++) begin
      logic way;
      way = 1'b1;
      for (int q = 0; q < GROUP; q++) begin
        logic [GROUP-2:0] older;
        older = (GROUP - 1)'(v & ((1 << q) - 1));
        if (((v >> q) & 1) == 1) begin
          way &= s_valid[q] && free_second[q][older];
        end else begin
          way &= !s_valid[q] || free_first[q][older];
        end
      end
      all_granted |= way;
    end
  end

  // Hold through flushes and reports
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

  // Take the reports from the flop alone. A cluster raises qc_fc_busy from the cycle after the
  // flush, inside the hold, and keeps it or a report up until its last report, so a report or
  // busy seen now was also seen the cycle before or falls inside the hold. This keeps the
  // partition inputs off go, which loads the lookup stage.
  assign go = !fl_valid && hold_count == '0 && !report_seen;

  // Place the copies of both options
  // The output stage registers these beside the grant bits and selects by them there, so
  // the grant drives only a few flops and no slot multiplexer.
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      first_copy_slot[2 * i] = {SLOTS{first_need[2 * i]}} & home_slot[2 * i];
      first_copy_slot[2 * i + 1] = {SLOTS{first_need[2 * i + 1]}} & first_pair_slot[i];
      second_copy_slot[2 * i] = {SLOTS{second_need[2 * i]}} & home_slot[2 * i];
      second_copy_slot[2 * i + 1] = {SLOTS{second_need[2 * i + 1]}} & second_pair_slot[i];
    end
  end

  // Take the granted slots
  always_comb begin
    used = '0;
    for (int i = 0; i < GROUP; i++) begin
      granted[i] = grant_first[i] || grant_second[i];
      cluster[i] = ({CLUSTERS{grant_first[i]}} & chosen[i]) | ({CLUSTERS{grant_second[i]}} & second_cluster[i]);
      used |= ({SLOTS{grant_first[i]}} & first_all[i]) | ({SLOTS{grant_second[i]}} & second_all[i]);
      for (int s = 0; s < 2; s++) begin
        made[2 * i + s] = (grant_first[i] && first_need[2 * i + s]) || (grant_second[i] && second_need[2 * i + s]);
      end
    end
    for (int n = 0; n < SLOTS; n++) begin
      insert[n] = go && used[n];
    end
  end

  // Write the table
  // A source is pending exactly when it follows, since a follower goes only with its producers.
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      dispatched[i] = go && granted[i];
      write_dst[i] = dispatched[i] && group_uop[i][U_DST_V];
      write_dst_reg[i] = group_uop[i][U_DST +: TAG_W];
      for (int s = 0; s < 2; s++) begin
        pending[2 * i + s] = produced[2 * i + s];
        write_copy[2 * i + s] = dispatched[i] && made[2 * i + s];
        write_copy_reg[2 * i + s] = group_src[2 * i + s];
      end
    end
    advance = !fl_valid && (s_valid == '0 || (go && all_granted));
  end

  // Update the waiting slots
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
      s_valid <= go ? stays[1] : stays[0];
    end
  end

  // Count the stalls
  // The grant goes in age order, so the oldest waiting micro-op misses it exactly when the
  // whole group does.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_stall <= 1'b0;
    end else begin
      pe_stall <= go && s_valid != '0 && dispatched == '0;
    end
  end

endmodule
