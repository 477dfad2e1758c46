// Ready vector and broadcast history

module cl_rdy
  import tiq_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [1:0]                       cl_id,
  input  logic                             cancel,
  input  logic [WAKEUPS-1:0]               wake_valid,
  input  logic [WAKEUPS*TAG_W-1:0]         wake_tag,
  input  logic [WAKEUPS-1:0]               wake_exposed,
  input  logic [WAKEUPS*SHADOW_CYCLES-1:0] wake_shadow,
  input  logic [GROUP-1:0]                 da_valid,
  input  logic [GROUP*TAG_W-1:0]           da_tag,
  input  logic [4*TAG_W-1:0]               lookup_tag,
  output logic [3:0]                       lookup_ready,
  output logic [4*SHADOW_CYCLES-1:0]       lookup_shadow,
  output logic [(1<<TAG_W)-1:0]            clear_mask
);

  localparam int REGISTERS = 1 << TAG_W;
  localparam int LOAD_ROWS = SHADOW_CYCLES;

  logic [GROUP-1:0]         da_valid_q;
  logic [GROUP*TAG_W-1:0]   da_tag_q;
  logic [REGISTERS-1:0]     ready_q;
  logic [REGISTERS-1:0]     set_mask;
  logic [REGISTERS-1:0]     exposed_mask;
  logic [REGISTERS-1:0]     ready_next;
  logic [WAKEUPS-1:0]       live;

  logic [1:0]               grant_first_valid_q;
  logic [TAG_W-1:0]         grant_first_tag_q [2];
  logic [1:0]               grant_first_shadow_q [2];
  logic [1:0]               grant_second_valid_q;
  logic [TAG_W-1:0]         grant_second_tag_q [2];
  logic [1:0]               grant_second_shadow_q;
  logic [LOAD_ROWS-1:0]     load_valid_q;
  logic [TAG_W-1:0]         load_tag_q [LOAD_ROWS];

  logic [1:0]               grant_first_valid_next;
  logic [1:0]               grant_second_valid_next;
  logic [LOAD_ROWS-1:0]     load_valid_next;

  function automatic logic cleared(
    input logic [TAG_W-1:0]         tag,
    input logic [GROUP-1:0]         valid,
    input logic [GROUP*TAG_W-1:0]   tags
  );
    logic hit;
    hit = 1'b0;
    for (int k = 0; k < GROUP; k++) begin
      hit = hit | (valid[k] & (tags[k*TAG_W +: TAG_W] == tag));
    end
    return hit;
  endfunction

  // capture the allocation bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      da_valid_q <= '0;
    end else begin
      da_valid_q <= da_valid;
    end
  end

  always_ff @(posedge clk) begin
    da_tag_q <= da_tag;
  end

  // decode the clears of cycle 1
  always_comb begin
    clear_mask = '0;
    for (int k = 0; k < GROUP; k++) begin
      if (da_valid_q[k]) begin
        clear_mask[da_tag_q[k*TAG_W +: TAG_W]] = 1'b1;
      end
    end
  end

  assign live = wake_valid & ~(wake_exposed & {WAKEUPS{cancel}});

  // Every grant broadcast passes through the history for two cycles and sets
  // its bit on leaving it. A lookup finds it in the history meanwhile, and an
  // allocation clear drops it there, so the result is the same as an early set.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      grant_first_valid_next[p] = wake_valid[WAKE_GRANT+p] & ~cleared(wake_tag[(WAKE_GRANT+p)*TAG_W +: TAG_W], da_valid_q, da_tag_q) & ~(wake_exposed[WAKE_GRANT+p] & cancel);
      grant_second_valid_next[p] = grant_first_valid_q[p] & ~cleared(grant_first_tag_q[p], da_valid_q, da_tag_q) & ~(grant_first_shadow_q[p][0] & cancel);
    end
  end

  // age load wake-ups until their shadow closes
  always_comb begin
    load_valid_next[0] = live[WAKE_DELAYED] & wake_shadow[WAKE_DELAYED*SHADOW_CYCLES + SHADOW_CYCLES - 1] & ~cleared(wake_tag[WAKE_DELAYED*TAG_W +: TAG_W], da_valid_q, da_tag_q);
    for (int r = 1; r < LOAD_ROWS; r++) begin
      load_valid_next[r] = load_valid_q[r-1] & ~cleared(load_tag_q[r-1], da_valid_q, da_tag_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_first_valid_q <= '0;
      grant_second_valid_q <= '0;
      load_valid_q <= '0;
    end else begin
      grant_first_valid_q <= grant_first_valid_next;
      grant_second_valid_q <= grant_second_valid_next;
      load_valid_q <= load_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      grant_first_tag_q[p] <= wake_tag[(WAKE_GRANT+p)*TAG_W +: TAG_W];
      grant_first_shadow_q[p] <= wake_shadow[(WAKE_GRANT+p)*SHADOW_CYCLES +: 2];
      grant_second_tag_q[p] <= grant_first_tag_q[p];
      grant_second_shadow_q[p] <= grant_first_shadow_q[p][1];
    end
    load_tag_q[0] <= wake_tag[WAKE_DELAYED*TAG_W +: TAG_W];
    for (int r = 1; r < LOAD_ROWS; r++) begin
      load_tag_q[r] <= load_tag_q[r-1];
    end
  end

  // Collect the sets of this edge in two masks, those that stand and those
  // that this cycle's cancel would void, so that the cancel selects last.
  always_comb begin
    set_mask = '0;
    exposed_mask = '0;
    for (int i = WAKE_RESULT; i < WAKEUPS; i++) begin
      if (wake_valid[i] && wake_shadow[i*SHADOW_CYCLES +: SHADOW_CYCLES] == '0) begin
        if (wake_exposed[i]) begin
          exposed_mask[wake_tag[i*TAG_W +: TAG_W]] = 1'b1;
        end else begin
          set_mask[wake_tag[i*TAG_W +: TAG_W]] = 1'b1;
        end
      end
    end
    for (int p = 0; p < 2; p++) begin
      if (grant_second_valid_q[p]) begin
        if (grant_second_shadow_q[p]) begin
          exposed_mask[grant_second_tag_q[p]] = 1'b1;
        end else begin
          set_mask[grant_second_tag_q[p]] = 1'b1;
        end
      end
    end
    if (load_valid_q[LOAD_ROWS-1]) begin
      exposed_mask[load_tag_q[LOAD_ROWS-1]] = 1'b1;
    end
  end

  // let the late cancel pick the next ready vector
  cl_late #(
    .WIDTH(REGISTERS)
  ) u_late (
    .cancel(cancel),
    .quiet((ready_q | set_mask | exposed_mask) & ~clear_mask),
    .hit((ready_q | set_mask) & ~clear_mask),
    .result(ready_next)
  );

  // Reset leaves exactly the registers homed here, those whose number mod 4 is cl_id.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < REGISTERS; r++) begin
        ready_q[r] <= (2'(r) == cl_id);
      end
    end else begin
      ready_q <= ready_next;
    end
  end

  // look up the insertion sources
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [TAG_W-1:0]         tag;
      logic                     hit;
      logic [SHADOW_CYCLES-1:0] shadow;
      tag = lookup_tag[q*TAG_W +: TAG_W];
      hit = ready_q[tag];
      shadow = '0;
      for (int p = 0; p < 2; p++) begin
        if (grant_first_valid_q[p] && grant_first_tag_q[p] == tag) begin
          hit = 1'b1;
          shadow[1:0] = shadow[1:0] | grant_first_shadow_q[p];
        end
        if (grant_second_valid_q[p] && grant_second_tag_q[p] == tag) begin
          hit = 1'b1;
          shadow[0] = shadow[0] | grant_second_shadow_q[p];
        end
      end
      for (int r = 0; r < LOAD_ROWS; r++) begin
        if (load_valid_q[r] && load_tag_q[r] == tag) begin
          hit = 1'b1;
          shadow[LOAD_ROWS-1-r] = 1'b1;
        end
      end
      lookup_ready[q] = hit;
      lookup_shadow[q*SHADOW_CYCLES +: SHADOW_CYCLES] = shadow;
    end
  end

endmodule
