// Register port driver

`timescale 1ns / 1ps

module tiq_cfg (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        rst_n,
  input  int          cycle,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  // core cycles at the last request and acknowledge, for bounds on counters
  int request_cycle;
  int ack_cycle;
  int errors;
  bit ack_seen;
  int start_edges;

  initial begin
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    errors = 0;
    ack_seen = 1'b0;
    start_edges = 0;
    request_cycle = 0;
    ack_cycle = 0;
  end

  function automatic void fail(string reason);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, reason);
  endfunction

  // The start-up reset has reached the cfg_clk flops after two cfg_clk edges with cfg_rst_n
  // low: a start from random state has no falling edge for the asynchronous assertion, so the
  // synchronizer clears on the first edge and the port's flops on the second.
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n && start_edges < 2) start_edges++;
  end

  // exact: the handshake rules at the pins, once the start-up reset has acted
  always @(negedge cfg_clk) begin
    if (start_edges >= 2) begin
      if (cfg_ack && !ack_seen && !cfg_req) fail("cfg_ack rose without a request");
      if (cfg_ack && !ack_seen && !rst_n) fail("cfg_ack rose while the core domain was in reset");
      if (cfg_ack && !cfg_rst_n) fail("cfg_ack high during the register-port reset");
    end
    ack_seen = cfg_ack;
  end

  // one four-phase transfer; completed is 0 when a register-port reset cut it off
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit completed);
    int waited;
    completed = 1'b0;
    read_data = '0;
    @(posedge cfg_clk);
    #1;
    if (!cfg_rst_n) return;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    request_cycle = cycle;

    // wait for the acknowledge; a core reset only delays it
    waited = 0;
    while (!cfg_ack) begin
      @(negedge cfg_clk);
      if (!cfg_rst_n) begin
        @(posedge cfg_clk);
        #1;
        cfg_req = 1'b0;
        return;
      end
      if (rst_n) waited++;
      if (waited > 60) begin
        fail($sformatf("no cfg_ack within 60 cfg_clk cycles for address %h", address));
        cfg_req = 1'b0;
        return;
      end
    end
    ack_cycle = cycle;
    read_data = cfg_rdata;

    // exact: a write reads back 0 on the port
    if (write && cfg_rdata != '0) fail($sformatf("cfg_rdata is %h after a write", cfg_rdata));

    // drop the request and wait for the acknowledge to fall
    @(posedge cfg_clk);
    #1;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > 60) begin
        fail("cfg_ack stayed high after the request dropped");
        return;
      end
    end
    completed = 1'b1;
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    access(1'b1, address, data, unused, completed);
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    access(1'b0, address, 32'd0, data, completed);
  endtask

endmodule
