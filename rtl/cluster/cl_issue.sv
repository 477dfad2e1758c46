// Issue stage

module cl_issue
  import tiq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         pick_valid,
  input  logic               pick_load,
  input  logic [2*TAG_W-1:0] pick_dst,
  input  logic [2*TAG_W-1:0] pick_src0,
  input  logic [2*TAG_W-1:0] pick_src1,
  input  logic [1:0]         pick_copy,
  input  logic [3:0]         pick_copy_tgt,
  output logic [1:0]         iss_valid,
  output logic [2*TAG_W-1:0] iss_dst,
  output logic [2*TAG_W-1:0] iss_src0,
  output logic [2*TAG_W-1:0] iss_src1,
  output logic [1:0]         iss_copy,
  output logic [3:0]         iss_copy_tgt,
  output logic               ld_grant,
  output logic [TAG_W-1:0]   ld_grant_tag,
  output logic [1:0]         pe_issue
);

  // register the picks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= '0;
      ld_grant <= 1'b0;
      pe_issue <= '0;
    end else begin
      iss_valid <= pick_valid;
      ld_grant <= pick_valid[0] & pick_load;
      pe_issue <= {pick_valid[0] & pick_valid[1], pick_valid[0] ^ pick_valid[1]};
    end
  end

  always_ff @(posedge clk) begin
    iss_dst <= pick_dst;
    iss_src0 <= pick_src0;
    iss_src1 <= pick_src1;
    iss_copy <= pick_copy;
    iss_copy_tgt <= pick_copy_tgt;
    ld_grant_tag <= pick_dst[TAG_W-1:0];
  end

endmodule
