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

  logic [INBUF_DEPTH-1:0] filled;
  logic [INBUF_DEPTH-1:0] kept;
  logic [INBUF_DEPTH-1:0] boundary;
  logic [INBUF_DEPTH-1:0] head_onehot;
  logic [INBUF_DEPTH-1:0] tail_onehot;
  logic [GROUP-1:0]       tail_bank;
  logic [GROUP-1:0]       accepted;
  logic [INBUF_DEPTH-1:0] write;
  logic [UOP_KEPT-1:0]    bank_in [GROUP];
  logic [UOP_KEPT-1:0]    bank_out [GROUP];

  logic [PTR_W:0]         taken;
  logic [PTR_W:0]         written;
  logic [PTR_W:0]         kept_count;
  logic [PTR_W:0]         removed;
  logic [PTR_W:0]         returned [2];
  logic [PTR_W:0]         owed_next [2];
  logic [2:0]             credit_next [2];

  // Mark the occupied entries and those that survive a flush
  always_comb begin
    for (int e = 0; e < INBUF_DEPTH; e++) begin
      logic [PTR_W-1:0] offset;
      offset = PTR_W'(e) - head;
      filled[e] = {1'b0, offset} < count;
      kept[e] = filled[e] && !younger(entry[e][U_PAYLOAD +: ROB_W], fl_rob);
      head_onehot[e] = offset == '0;
    end
  end

  // Place the tail, after the surviving entries in a flush cycle
  always_comb begin
    logic [PTR_W-1:0] tail;
    tail = head + count[PTR_W-1:0];
    for (int e = 0; e < INBUF_DEPTH; e++) begin
      boundary[e] = kept[(e + INBUF_DEPTH - 1) % INBUF_DEPTH] && !kept[e];
    end
    if (!fl_valid) begin
      tail_onehot = INBUF_DEPTH'(1) << tail;
    end else if (boundary != '0) begin
      tail_onehot = boundary;
    end else begin
      tail_onehot = head_onehot;
    end
    for (int b = 0; b < GROUP; b++) begin
      tail_bank[b] = 1'b0;
      for (int r = 0; r < INBUF_DEPTH / GROUP; r++) begin
        tail_bank[b] |= tail_onehot[r * GROUP + b];
      end
    end
  end

  // Accept what fits
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      accepted[i] = rn_valid[i] && (count + (PTR_W + 1)'(i) < (PTR_W + 1)'(INBUF_DEPTH));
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
        write[e] |= tail_onehot[(e - i + INBUF_DEPTH) % INBUF_DEPTH] && accepted[i];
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

  // Load the lookup-stage register as the group moves on
  always_ff @(posedge clk) begin
    if (advance) begin
      group_uop <= head_uop;
    end
  end

  // Count the slots that arrive and leave
  // Both outcomes of the late advance are formed first and selected at the flops.
  always_comb begin
    written = '0;
    kept_count = '0;
    for (int i = 0; i < GROUP; i++) begin
      written += (PTR_W + 1)'(accepted[i]);
    end
    for (int e = 0; e < INBUF_DEPTH; e++) begin
      kept_count += (PTR_W + 1)'(kept[e]);
    end
    taken = (count > (PTR_W + 1)'(GROUP)) ? (PTR_W + 1)'(GROUP) : count;
    removed = fl_valid ? count - kept_count : '0;
    returned[0] = owed + removed;
    returned[1] = owed + taken + removed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      count <= '0;
    end else if (advance) begin
      head <= head + taken[PTR_W-1:0];
      count <= count - taken + written;
    end else begin
      count <= (fl_valid ? kept_count : count) + written;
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
