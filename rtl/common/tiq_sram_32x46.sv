// Payload SRAM wrapper

module tiq_sram_32x46 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [4:0]  write_addr,
  input  logic [45:0] write_data,
  input  logic        read_enable,
  input  logic [4:0]  read_addr,
  output logic [45:0] read_data
);

  logic write_clk;
  logic read_clk;

  // gate each port's clock with its access
  tiq_clkgate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  tiq_clkgate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  fakeregfile_32x46 u_macro (
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in({46{1'b1}}),
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(read_data)
  );

endmodule
