// Flushed-copy report

module cl_report
  import tiq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         report_valid,
  input  logic [2*TAG_W-1:0] report_tag,
  input  logic [3:0]         report_tgt,
  input  logic [1:0]         flush_busy,
  input  logic               report_busy,
  output logic [1:0]         report_take,
  output logic               qc_fc_valid,
  output logic [TAG_W-1:0]   qc_fc_tag,
  output logic [1:0]         qc_fc_tgt,
  output logic               qc_fc_busy
);

  // take sub-queue 0 first
  assign report_take[0] = report_valid[0];
  assign report_take[1] = report_valid[1] & ~report_valid[0];

  // Busy covers every report still held and every flushed copy still waiting
  // on its shadow, as seen after this edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qc_fc_valid <= 1'b0;
      qc_fc_busy <= 1'b0;
    end else begin
      qc_fc_valid <= |report_valid;
      qc_fc_busy <= |flush_busy | report_busy;
    end
  end

  always_ff @(posedge clk) begin
    qc_fc_tag <= report_valid[0] ? report_tag[TAG_W-1:0] : report_tag[TAG_W +: TAG_W];
    qc_fc_tgt <= report_valid[0] ? report_tgt[1:0] : report_tgt[3:2];
  end

endmodule
