// Copy ring

module top_ring
  import tiq_pkg::*;
(
  input  logic                             core_clk,
  input  logic                             core_rst,
  input  logic [CLUSTERS-1:0]              lc_cancel,
  input  logic [CLUSTERS-1:0][1:0]         rg_out_valid,
  input  logic [CLUSTERS-1:0][2*TAG_W-1:0] rg_out_tag,
  input  logic [CLUSTERS-1:0][3:0]         rg_out_tgt,
  input  logic [CLUSTERS-1:0][3:0]         rg_out_shadow,
  output logic [CLUSTERS-1:0][5:0]         rg_in_valid,
  output logic [CLUSTERS-1:0][6*TAG_W-1:0] rg_in_tag,
  output logic [CLUSTERS-1:0][11:0]        rg_in_tgt
);

  // Distance 0 holds the station's own lanes, distances 1 to 3 the lanes
  // that left the stations one, two and three hops back.
  localparam int DISTANCES = 4;

  logic [CLUSTERS-1:0][DISTANCES-1:0][1:0]            lane_valid;
  logic [CLUSTERS-1:0][DISTANCES-1:0][1:0][TAG_W-1:0] lane_tag;
  logic [CLUSTERS-1:0][DISTANCES-1:0][1:0][1:0]       lane_tgt;
  logic [CLUSTERS-1:0][1:0]                           lane_shadow;

  logic [CLUSTERS-1:0][1:0] take_valid;
  logic [CLUSTERS-1:0][1:0] pass_valid;
  logic [CLUSTERS-1:0][1:0] next_shadow;

  for (genvar station = 0; station < CLUSTERS; station++) begin : g_station
    localparam int PREVIOUS = (station + CLUSTERS - 1) % CLUSTERS;

    // Check a lane against its own cluster's cancel with shadow bit 0 when
    // it is taken from rg_out, and with the old bit 1 on the next hop.
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign take_valid[station][lane] = rg_out_valid[station][lane] & ~(rg_out_shadow[station][2*lane] & lc_cancel[station]);
      assign pass_valid[station][lane] = lane_valid[station][0][lane] & ~(lane_shadow[station][lane] & lc_cancel[station]);
      assign next_shadow[station][lane] = rg_out_shadow[station][2*lane + 1];
    end

    // take one hop
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        lane_valid[station] <= '0;
      end else begin
        lane_valid[station][0] <= take_valid[station];
        lane_valid[station][1] <= pass_valid[PREVIOUS];
        lane_valid[station][2] <= lane_valid[PREVIOUS][1];
        lane_valid[station][3] <= lane_valid[PREVIOUS][2];
      end
    end

    always_ff @(posedge core_clk) begin
      lane_tag[station][0] <= rg_out_tag[station];
      lane_tgt[station][0] <= rg_out_tgt[station];
      lane_shadow[station] <= next_shadow[station];
      lane_tag[station][DISTANCES-1:1] <= lane_tag[PREVIOUS][DISTANCES-2:0];
      lane_tgt[station][DISTANCES-1:1] <= lane_tgt[PREVIOUS][DISTANCES-2:0];
    end

    // deliver foreign lanes
    assign rg_in_valid[station] = lane_valid[station][DISTANCES-1:1];
    assign rg_in_tag[station] = lane_tag[station][DISTANCES-1:1];
    assign rg_in_tgt[station] = lane_tgt[station][DISTANCES-1:1];
  end

endmodule
