// Load cancel check

module top_cancel
  import tiq_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst,
  input  logic [CLUSTERS-1:0]             ld_grant,
  input  logic [CLUSTERS-1:0][TAG_W-1:0]  ld_grant_tag,
  input  logic [CLUSTERS-1:0]             ld_cancel,
  input  logic [CLUSTERS-1:0][TAG_W-1:0]  ld_cancel_tag,
  output logic [CLUSTERS-1:0]             lc_cancel,
  output logic                            cancel_bad
);

  // A grant leaves the cluster one cycle after the pick.
  localparam int DEPTH = LOAD_CANCEL - 1;

  logic [DEPTH-1:0][CLUSTERS-1:0]            grant_history;
  logic [DEPTH-1:0][CLUSTERS-1:0][TAG_W-1:0] tag_history;

  // shift grant history
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      grant_history <= '0;
    end else begin
      grant_history <= {grant_history[DEPTH-2:0], ld_grant};
    end
  end

  always_ff @(posedge core_clk) begin
    tag_history <= {tag_history[DEPTH-2:0], ld_grant_tag};
  end

  // qualify each cancel
  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      lc_cancel[k] = ld_cancel[k] & grant_history[DEPTH-1][k] & (tag_history[DEPTH-1][k] == ld_cancel_tag[k]);
    end
  end

  assign cancel_bad = |(ld_cancel & ~lc_cancel);

endmodule
