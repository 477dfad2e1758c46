// Reset synchronizers

module top_rst (
  input  logic core_clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  output logic core_rst,
  output logic cfg_rst
);

  // core domain
  tiq_rst_sync u_core_sync (
    .clk(core_clk),
    .arst_n(rst_n),
    .rst(core_rst)
  );

  // register-port domain
  tiq_rst_sync u_cfg_sync (
    .clk(cfg_clk),
    .arst_n(cfg_rst_n),
    .rst(cfg_rst)
  );

endmodule
