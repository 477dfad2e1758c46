// Insertion slots and allocation bus

module dp_out
  import tiq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [UOP_KEPT-1:0]   group_uop [GROUP],
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  go,
  input  logic [GROUP-1:0]      dispatched,
  input  logic [CLUSTERS-1:0]   cluster [GROUP],
  input  logic [2*GROUP-1:0]    pending,
  input  logic [GROUP-1:0]      uop_slot [2*CLUSTERS],
  input  logic [2*GROUP-1:0]    copy_slot [2*CLUSTERS],

  output slot_t                 slot [2*CLUSTERS],
  output logic [GROUP-1:0]      da_valid,
  output logic [GROUP*TAG_W-1:0] da_tag
);

  slot_t slot_next [2*CLUSTERS];

  // Build each slot from the micro-op that owns it, as itself or as one of its copies
  // The selects are one-hot, so every field is an AND-OR of the four micro-ops.
  always_comb begin
    for (int n = 0; n < 2 * CLUSTERS; n++) begin
      logic [GROUP-1:0] as_uop;
      logic [GROUP-1:0] as_copy0;
      logic [GROUP-1:0] as_copy1;
      logic             is_copy;

      // Split the ownership by kind
      for (int i = 0; i < GROUP; i++) begin
        as_uop[i] = uop_slot[n][i];
        as_copy0[i] = copy_slot[n][2 * i];
        as_copy1[i] = copy_slot[n][2 * i + 1];
      end
      is_copy = (as_copy0 | as_copy1) != '0;

      slot_next[n] = '0;
      slot_next[n].valid = go && (as_uop | as_copy0 | as_copy1) != '0;
      slot_next[n].copy = is_copy;

      // Merge the fields of the owner
      for (int i = 0; i < GROUP; i++) begin
        logic [TAG_W-1:0]    tag;
        logic [CLUSTERS-1:0] target;
        tag = ({TAG_W{as_copy0[i]}} & group_uop[i][U_SRC0 +: TAG_W])
              | ({TAG_W{as_copy1[i]}} & group_uop[i][U_SRC1 +: TAG_W]);
        target = {CLUSTERS{as_uop[i] | as_copy0[i] | as_copy1[i]}} & cluster[i];
        if (as_uop[i]) begin
          slot_next[n].payload |= group_uop[i][U_PAYLOAD +: PAYLOAD_W];
          slot_next[n].dst |= group_uop[i][U_DST +: TAG_W];
          slot_next[n].dst_v |= group_uop[i][U_DST_V];
          slot_next[n].src0 |= group_uop[i][U_SRC0 +: TAG_W];
          slot_next[n].src0_v |= group_uop[i][U_SRC0_V];
          slot_next[n].src0_pend |= pending[2 * i];
          slot_next[n].src1 |= group_uop[i][U_SRC1 +: TAG_W];
          slot_next[n].src1_v |= group_uop[i][U_SRC1_V];
          slot_next[n].src1_pend |= pending[2 * i + 1];
          slot_next[n].load |= group_uop[i][U_LOAD];
          slot_next[n].lat |= group_uop[i][U_LAT +: 2];
        end
        if (as_copy0[i] || as_copy1[i]) begin
          slot_next[n].payload |= PAYLOAD_W'(group_uop[i][U_PAYLOAD +: ROB_W]);
          slot_next[n].dst |= tag;
          slot_next[n].src0 |= tag;
          slot_next[n].src0_v = 1'b1;
          slot_next[n].src0_pend |= (as_copy0[i] && pending[2 * i]) || (as_copy1[i] && pending[2 * i + 1]);
        end
        for (int c = 0; c < CLUSTERS; c++) begin
          if (target[c]) begin
            slot_next[n].copy_tgt |= 2'(c);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 2 * CLUSTERS; n++) begin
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
        da_valid[i] <= dispatched[i] && group_uop[i][U_DST_V];
      end
      da_tag[i * TAG_W +: TAG_W] <= group_uop[i][U_DST +: TAG_W];
    end
  end

endmodule
