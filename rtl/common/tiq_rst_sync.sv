// Reset synchronizer

module tiq_rst_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  logic [1:0] stages;

  // assert at once, release on the second edge
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  assign rst = ~stages[1];

endmodule
