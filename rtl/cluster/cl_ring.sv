// Ring lanes

module cl_ring
  import tiq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 cl_id,
  input  logic [1:0]                 pick_valid,
  input  logic [1:0]                 pick_copy,
  input  logic [1:0]                 pick_kill,
  input  logic [2*TAG_W-1:0]         pick_dst,
  input  logic [3:0]                 pick_copy_tgt,
  input  logic [2*SHADOW_CYCLES-1:0] pick_shadow,
  output logic [1:0]                 rg_out_valid,
  output logic [2*TAG_W-1:0]         rg_out_tag,
  output logic [3:0]                 rg_out_tgt,
  output logic [3:0]                 rg_out_shadow,
  input  logic [5:0]                 rg_in_valid,
  input  logic [6*TAG_W-1:0]         rg_in_tag,
  input  logic [11:0]                rg_in_tgt,
  output logic [5:0]                 lane_valid,
  output logic [6*TAG_W-1:0]         lane_tag
);

  // send each port's copy unless a cancel hits it in the pick cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rg_out_valid <= '0;
    end else begin
      rg_out_valid <= pick_valid & pick_copy & ~pick_kill;
    end
  end

  // Shift each lane's vector once, so bit 0 meets the cancel of the rg_out cycle.
  always_ff @(posedge clk) begin
    rg_out_tag <= pick_dst;
    rg_out_tgt <= pick_copy_tgt;
    for (int p = 0; p < 2; p++) begin
      rg_out_shadow[2*p +: 2] <= pick_shadow[p*SHADOW_CYCLES + 1 +: 2];
    end
  end

  // take the lanes addressed to this cluster
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      for (int l = 0; l < 6; l++) begin
        lane_valid[l] <= rg_in_valid[l] & (rg_in_tgt[2*l +: 2] == cl_id);
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_tag <= rg_in_tag;
  end

endmodule
