// Dispatch input buffer

module dp_inbuf
  import tiq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [GROUP-1:0]       rn_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [GROUP*UOP_W-1:0] rn_uop,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]             rn_credit,
  output logic                   overflow,

  input  logic                   fl_valid,
  input  logic [ROB_W-1:0]       fl_rob,

  input  logic                   advance,
  output logic [GROUP-1:0]       head_valid,
  output logic [UOP_KEPT-1:0]    head_uop [GROUP],
  output logic [TAG_W-1:0]       head_src [2*GROUP],
  output logic [UOP_KEPT-1:0]    group_uop [GROUP]
);

  localparam int PTR_W = $clog2(INBUF_DEPTH);
  localparam int BANK_W = $clog2(GROUP);
  localparam int ROW_W = PTR_W - BANK_W;

  // Entry e sits in bank e mod GROUP, so the head group reads one entry from each bank.
  logic [UOP_KEPT-1:0]    entry [INBUF_DEPTH];
  logic [PTR_W-1:0]       head;
  logic [PTR_W:0]         count;
  logic [PTR_W:0]         owed;

  logic [PTR_W-1:0]       offset [INBUF_DEPTH];
  logic [INBUF_DEPTH-1:0] filled;
  logic [INBUF_DEPTH-1:0] flushed;
  logic [INBUF_DEPTH-1:0] cut;
  logic                   cutting;
  logic [INBUF_DEPTH-1:0] vacant;
  logic [PTR_W:0]         left [INBUF_DEPTH];
  logic [INBUF_DEPTH-1:0] tail_onehot;
  logic [GROUP-1:0]       tail_bank;
  logic [GROUP-1:0]       fits;
  logic [GROUP-1:0]       accepted;
  (* keep *)
  logic [INBUF_DEPTH*GROUP-1:0] lane;
  (* keep *)
  logic [4*GROUP*GROUP-1:0] lane_at;
  logic [INBUF_DEPTH-1:0] write;
  logic [UOP_KEPT-1:0]    bank_in [GROUP];
  logic [UOP_KEPT-1:0]    bank_out [GROUP];
  logic [TAG_W-1:0]       src_stay [2*GROUP];
  logic [TAG_W-1:0]       src_move [2*GROUP];
  logic [TAG_W-1:0]       stayed_src [2*GROUP];
  logic [TAG_W-1:0]       moved_src [2*GROUP];
  logic                   moved;

  logic [PTR_W:0]         taken;
  logic [PTR_W:0]         written;
  logic [PTR_W:0]         kept_count;
  logic [PTR_W:0]         returned [2];
  logic [PTR_W:0]         owed_next [2];
  logic [2:0]             credit_next [2];

  // Find the first flushed entry
  // Entries are in program order, so the flushed ones form a suffix that starts at one cut
  // entry, and the count that stays is that entry's offset. The age test uses each entry's
  // tag less one, formed from the flops, so the late flush point meets only a comparator.
  always_comb begin
    for (int e = 0; e < INBUF_DEPTH; e++) begin
      logic [ROB_W-1:0] prior;
      offset[e] = PTR_W'(e) - head;
      filled[e] = {1'b0, offset[e]} < count;
      prior = entry[e][U_PAYLOAD +: ROB_W] - ROB_W'(1);
      flushed[e] = (prior[ROB_W-1] ^ fl_rob[ROB_W-1]) == (prior[ROB_W-2:0] < fl_rob[ROB_W-2:0]);
    end
    for (int e = 0; e < INBUF_DEPTH; e++) begin
      cut[e] = fl_valid && filled[e] && flushed[e]
               && (offset[e] == '0 || !flushed[(e + INBUF_DEPTH - 1) % INBUF_DEPTH]);
    end
    cutting = cut != '0;
  end

  // Place the tail at the first entry that is empty or flushed
  // This is the cut in a flush cycle, without a select behind the late flush. A full buffer
  // that keeps every entry has no tail, and then accepts nothing.
  always_comb begin
    for (int e = 0; e < INBUF_DEPTH; e++) begin
      vacant[e] = !filled[e] || (fl_valid && flushed[e]);
    end
    for (int e = 0; e < INBUF_DEPTH; e++) begin
      tail_onehot[e] = vacant[e] && (offset[e] == '0 || !vacant[(e + INBUF_DEPTH - 1) % INBUF_DEPTH]);
    end
    for (int b = 0; b < GROUP; b++) begin
      tail_bank[b] = 1'b0;
      for (int r = 0; r < INBUF_DEPTH / GROUP; r++) begin
        tail_bank[b] |= tail_onehot[r * GROUP + b];
      end
    end
  end

  // Accept what fits
  // The room test and the tail use flops and the flush only, so each entry's write is formed
  // for every arriving lane ahead of rename's valid. The lanes are kept as nets, so synthesis
  // leaves rn_valid in the last gates of the write enables.
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      fits[i] = count + (PTR_W + 1)'(i) < (PTR_W + 1)'(INBUF_DEPTH);
      accepted[i] = rn_valid[i] && fits[i];
    end
    for (int e = 0; e < INBUF_DEPTH; e++) begin
      for (int i = 0; i < GROUP; i++) begin
        lane[e * GROUP + i] = tail_onehot[(e - i + INBUF_DEPTH) % INBUF_DEPTH] && fits[i];
      end
    end
  end

  // Rotate the arriving micro-ops onto the banks
  always_comb begin
    for (int b = 0; b < GROUP; b++) begin
      bank_in[b] = '0;
      for (int i = 0; i < GROUP; i++) begin
        if (tail_bank[(b - i + GROUP) % GROUP]) begin
          bank_in[b] |= rn_uop[i * UOP_W +: UOP_KEPT];
        end
      end
    end
    for (int e = 0; e < INBUF_DEPTH; e++) begin
      write[e] = 1'b0;
      for (int i = 0; i < GROUP; i++) begin
        write[e] |= lane[e * GROUP + i] && rn_valid[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < INBUF_DEPTH; e++) begin
      if (write[e]) begin
        entry[e] <= bank_in[e % GROUP];
      end
    end
  end

  // Read the head group, one entry a bank
  always_comb begin
    logic [BANK_W-1:0] head_bank;
    logic [ROW_W-1:0]  head_row;
    head_bank = head[BANK_W-1:0];
    head_row = head[PTR_W-1:BANK_W];
    for (int b = 0; b < GROUP; b++) begin
      logic [ROW_W-1:0] row;
      row = head_row + ROW_W'(BANK_W'(b) < head_bank);
      bank_out[b] = entry[{row, BANK_W'(b)}];
    end
    for (int i = 0; i < GROUP; i++) begin
      head_uop[i] = bank_out[head_bank + BANK_W'(i)];
      head_valid[i] = (PTR_W + 1)'(i) < count;
    end
  end

  // Keep the head group's sources in flops
  // The copy table is read with these from the start of the cycle, not through the head
  // select. The sources of both next heads are registered, and only the flop that chooses
  // between them waits for the late advance. Each source is read from the flops and from the
  // pins apart, and rename's valid picks between them last.
  always_comb begin
    for (int k = 0; k < 2 * GROUP; k++) begin
      logic [PTR_W-1:0] at [2];
      at[0] = (rst_n ? head : '0) + PTR_W'(k / 2);
      at[1] = head + taken[PTR_W-1:0] + PTR_W'(k / 2);
      for (int w = 0; w < 2; w++) begin
        logic [TAG_W-1:0] held;
        logic [TAG_W-1:0] arriving;
        logic             landed;

        // Read the entry and its arriving lane
        held = '0;
        for (int i = 0; i < GROUP; i++) begin
          lane_at[(w * 2 * GROUP + k) * GROUP + i] = 1'b0;
        end
        for (int e = 0; e < INBUF_DEPTH; e++) begin
          held |= {TAG_W{at[w] == PTR_W'(e)}} & entry[e][(k % 2 == 0 ? U_SRC0 : U_SRC1) +: TAG_W];
          for (int i = 0; i < GROUP; i++) begin
            lane_at[(w * 2 * GROUP + k) * GROUP + i] |= at[w] == PTR_W'(e) && lane[e * GROUP + i];
          end
        end

        // Take the pins when the entry is written now
        arriving = '0;
        landed = 1'b0;
        for (int i = 0; i < GROUP; i++) begin
          if (lane_at[(w * 2 * GROUP + k) * GROUP + i]) begin
            arriving |= rn_uop[i * UOP_W + (k % 2 == 0 ? U_SRC0 : U_SRC1) +: TAG_W];
          end
          landed |= lane_at[(w * 2 * GROUP + k) * GROUP + i] && rn_valid[i];
        end
        if (w == 0) begin
          src_stay[k] = landed ? arriving : held;
        end else begin
          src_move[k] = landed ? arriving : held;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    stayed_src <= src_stay;
    moved_src <= src_move;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved <= 1'b0;
    end else begin
      moved <= advance;
    end
  end

  always_comb begin
    for (int k = 0; k < 2 * GROUP; k++) begin
      head_src[k] = moved ? moved_src[k] : stayed_src[k];
    end
  end

  // Load the lookup-stage register as the group moves on
  always_ff @(posedge clk) begin
    if (advance) begin
      group_uop <= head_uop;
    end
  end

  // Count the slots that arrive and leave
  // The credit sum for each possible cut is formed from the flops, so the late flush only
  // selects one. A flush cycle never advances, so only the sum without advance holds freed
  // slots.
  always_comb begin
    written = '0;
    for (int i = 0; i < GROUP; i++) begin
      written += (PTR_W + 1)'(accepted[i]);
    end
    taken = (count > (PTR_W + 1)'(GROUP)) ? (PTR_W + 1)'(GROUP) : count;
    kept_count = cutting ? '0 : count;
    returned[0] = cutting ? '0 : owed;
    for (int e = 0; e < INBUF_DEPTH; e++) begin
      left[e] = owed + count - (PTR_W + 1)'(offset[e]);
      kept_count |= {(PTR_W + 1){cut[e]}} & (PTR_W + 1)'(offset[e]);
      returned[0] |= {(PTR_W + 1){cut[e]}} & left[e];
    end
    returned[1] = owed + taken;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
    end else if (advance) begin
      head <= head + taken[PTR_W-1:0];
      count <= count - taken + written;
    end else begin
      count <= kept_count + written;
    end
  end

  // Return credits, at most seven a cycle
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      if (returned[a] > (PTR_W + 1)'(7)) begin
        owed_next[a] = returned[a] - (PTR_W + 1)'(7);
        credit_next[a] = 3'd7;
      end else begin
        owed_next[a] = '0;
        credit_next[a] = returned[a][2:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= (PTR_W + 1)'(INBUF_DEPTH);
      rn_credit <= '0;
    end else begin
      owed <= owed_next[advance];
      rn_credit <= credit_next[advance];
    end
  end

  // Flag a micro-op sent without room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= (rn_valid & ~accepted) != '0;
    end
  end

endmodule
