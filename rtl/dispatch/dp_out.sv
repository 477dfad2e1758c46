// Output stage, insertion slots and allocation bus

module dp_out
  import tiq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [UOP_KEPT-1:0]    group_uop [GROUP],
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2*GROUP-1:0]     pending,
  input  logic                   go,
  input  logic [GROUP-1:0]       grant_first,
  input  logic [GROUP-1:0]       grant_second,
  input  logic [2*CLUSTERS-1:0]  first [GROUP],
  input  logic [2*CLUSTERS-1:0]  second [GROUP],
  input  logic [2*CLUSTERS-1:0]  first_copy_slot [2*GROUP],
  input  logic [2*CLUSTERS-1:0]  second_copy_slot [2*GROUP],
  input  logic [CLUSTERS-1:0]    first_cluster [GROUP],
  input  logic [CLUSTERS-1:0]    second_cluster [GROUP],

  input  logic                   fl_valid,
  input  logic [ROB_W-1:0]       fl_rob,

  output logic [2*CLUSTERS-1:0]  removed,
  output logic [2*GROUP-1:0]     remove_copy,
  output logic [TAG_W-1:0]       remove_copy_reg [2*GROUP],
  output logic [CLUSTERS-1:0]    remove_cluster [GROUP],

  output slot_t                  slot [2*CLUSTERS],
  output logic [GROUP-1:0]       da_valid,
  output logic [GROUP*TAG_W-1:0] da_tag,

  output logic [2:0]             pe_dispatch,
  output logic [2:0]             pe_copy
);

  localparam int SLOTS = 2 * CLUSTERS;

  logic [GROUP-1:0]      o_first;
  logic [GROUP-1:0]      o_second;
  // verilator lint_off UNUSEDSIGNAL
  logic [UOP_KEPT-1:0]   o_uop [GROUP];
  // verilator lint_on UNUSEDSIGNAL
  logic [2*GROUP-1:0]    o_pending;
  logic [SLOTS-1:0]      o_first_slot [GROUP];
  logic [SLOTS-1:0]      o_second_slot [GROUP];
  logic [SLOTS-1:0]      o_first_copy [2*GROUP];
  logic [SLOTS-1:0]      o_second_copy [2*GROUP];
  logic [CLUSTERS-1:0]   o_first_cluster [GROUP];
  logic [CLUSTERS-1:0]   o_second_cluster [GROUP];

  logic [GROUP-1:0]      sent;
  logic [SLOTS-1:0]      own [GROUP];
  logic [SLOTS-1:0]      copy_at [2*GROUP];
  logic [CLUSTERS-1:0]   target [GROUP];
  logic [2*GROUP-1:0]    made;
  logic [GROUP-1:0]      flushed;
  logic [GROUP-1:0]      kept;
  logic [2*GROUP-1:0]    copy_kept;
  logic [2:0]            uop_count;
  logic [2:0]            copy_count;

  slot_t slot_next [2*CLUSTERS];

  // Take the granted group
  // Only the grant bits need a reset and wait for go; the selects and payloads load in every
  // cycle and count only under a grant bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_first <= '0;
      o_second <= '0;
    end else begin
      o_first <= {GROUP{go}} & grant_first;
      o_second <= {GROUP{go}} & grant_second;
    end
  end

  always_ff @(posedge clk) begin
    o_uop <= group_uop;
    o_pending <= pending;
    o_first_slot <= first;
    o_second_slot <= second;
    o_first_copy <= first_copy_slot;
    o_second_copy <= second_copy_slot;
    o_first_cluster <= first_cluster;
    o_second_cluster <= second_cluster;
  end

  // Select the granted option of each micro-op
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      sent[i] = o_first[i] || o_second[i];
      own[i] = ({SLOTS{o_first[i]}} & o_first_slot[i]) | ({SLOTS{o_second[i]}} & o_second_slot[i]);
      target[i] = ({CLUSTERS{o_first[i]}} & o_first_cluster[i]) | ({CLUSTERS{o_second[i]}} & o_second_cluster[i]);
      for (int s = 0; s < 2; s++) begin
        copy_at[2 * i + s] = ({SLOTS{o_first[i]}} & o_first_copy[2 * i + s])
                             | ({SLOTS{o_second[i]}} & o_second_copy[2 * i + s]);
        made[2 * i + s] = copy_at[2 * i + s] != '0;
      end
    end
  end

  // Remove what the flush removes
  // A removed slot takes back its insertion and a removed copy clears its presence bit. The
  // flush reaches only the valid bits, so it stays off the wide slot selects.
  always_comb begin
    removed = '0;
    for (int i = 0; i < GROUP; i++) begin
      flushed[i] = fl_valid && younger(o_uop[i][U_PAYLOAD +: ROB_W], fl_rob);
      kept[i] = sent[i] && !flushed[i];
      removed |= {SLOTS{flushed[i]}} & (own[i] | copy_at[2 * i] | copy_at[2 * i + 1]);
      remove_cluster[i] = target[i];
      for (int s = 0; s < 2; s++) begin
        copy_kept[2 * i + s] = made[2 * i + s] && !flushed[i];
        remove_copy[2 * i + s] = made[2 * i + s] && flushed[i];
      end
      remove_copy_reg[2 * i] = o_uop[i][U_SRC0 +: TAG_W];
      remove_copy_reg[2 * i + 1] = o_uop[i][U_SRC1 +: TAG_W];
    end
  end

  // Build each slot from the micro-op that owns it, as itself or as one of its copies
  // The selects are one-hot, so every field is an AND-OR of the four micro-ops.
  always_comb begin
    for (int n = 0; n < SLOTS; n++) begin
      logic [GROUP-1:0] as_uop;
      logic [GROUP-1:0] as_copy0;
      logic [GROUP-1:0] as_copy1;
      logic             is_copy;

      // Split the ownership by kind
      for (int i = 0; i < GROUP; i++) begin
        as_uop[i] = own[i][n];
        as_copy0[i] = copy_at[2 * i][n];
        as_copy1[i] = copy_at[2 * i + 1][n];
      end
      is_copy = (as_copy0 | as_copy1) != '0;

      slot_next[n] = '0;
      slot_next[n].valid = ((as_uop | as_copy0 | as_copy1) & ~flushed) != '0;
      slot_next[n].copy = is_copy;

      // Merge the fields of the owner
      for (int i = 0; i < GROUP; i++) begin
        logic [TAG_W-1:0]    tag;
        logic [CLUSTERS-1:0] owner;
        tag = ({TAG_W{as_copy0[i]}} & o_uop[i][U_SRC0 +: TAG_W])
              | ({TAG_W{as_copy1[i]}} & o_uop[i][U_SRC1 +: TAG_W]);
        owner = {CLUSTERS{as_uop[i] | as_copy0[i] | as_copy1[i]}} & target[i];
        if (as_uop[i]) begin
          slot_next[n].payload |= o_uop[i][U_PAYLOAD +: PAYLOAD_W];
          slot_next[n].dst |= o_uop[i][U_DST +: TAG_W];
          slot_next[n].dst_v |= o_uop[i][U_DST_V];
          slot_next[n].src0 |= o_uop[i][U_SRC0 +: TAG_W];
          slot_next[n].src0_v |= o_uop[i][U_SRC0_V];
          slot_next[n].src0_pend |= o_pending[2 * i];
          slot_next[n].src1 |= o_uop[i][U_SRC1 +: TAG_W];
          slot_next[n].src1_v |= o_uop[i][U_SRC1_V];
          slot_next[n].src1_pend |= o_pending[2 * i + 1];
          slot_next[n].load |= o_uop[i][U_LOAD];
          slot_next[n].lat |= o_uop[i][U_LAT +: 2];
        end
        if (as_copy0[i] || as_copy1[i]) begin
          slot_next[n].payload |= PAYLOAD_W'(o_uop[i][U_PAYLOAD +: ROB_W]);
          slot_next[n].dst |= tag;
          slot_next[n].src0 |= tag;
          slot_next[n].src0_v = 1'b1;
          slot_next[n].src0_pend |= (as_copy0[i] && o_pending[2 * i]) || (as_copy1[i] && o_pending[2 * i + 1]);
        end
        for (int c = 0; c < CLUSTERS; c++) begin
          if (owner[c]) begin
            slot_next[n].copy_tgt |= 2'(c);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < SLOTS; n++) begin
      if (!rst_n) begin
        slot[n].valid <= 1'b0;
      end else begin
        slot[n].valid <= slot_next[n].valid;
      end
      slot[n][$bits(slot_t)-2:0] <= slot_next[n][$bits(slot_t)-2:0];
    end
  end

  // Announce the destinations that leave this cycle
  always_ff @(posedge clk) begin
    for (int i = 0; i < GROUP; i++) begin
      if (!rst_n) begin
        da_valid[i] <= 1'b0;
      end else begin
        da_valid[i] <= kept[i] && o_uop[i][U_DST_V];
      end
      da_tag[i * TAG_W +: TAG_W] <= o_uop[i][U_DST +: TAG_W];
    end
  end

  // Count what leaves
  always_comb begin
    uop_count = '0;
    copy_count = '0;
    for (int i = 0; i < GROUP; i++) begin
      uop_count += 3'(kept[i]);
    end
    for (int m = 0; m < 2 * GROUP; m++) begin
      copy_count += 3'(copy_kept[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pe_dispatch <= '0;
      pe_copy <= '0;
    end else begin
      pe_dispatch <= uop_count;
      pe_copy <= copy_count;
    end
  end

endmodule
