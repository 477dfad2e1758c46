// Flush stage

module top_flush
  import tiq_pkg::*;
(
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic             fl_valid,
  input  logic [ROB_W-1:0] fl_rob,
  output logic             flush_valid,
  output logic [ROB_W-1:0] flush_rob
);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= fl_valid;
    end
  end

  // The tag needs no reset because every partition reads it only with the valid bit.
  always_ff @(posedge core_clk) begin
    flush_rob <= fl_rob;
  end

endmodule
