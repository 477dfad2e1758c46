// Four-state reset testbench

`timescale 1ns / 1ps

module xsim_tb;

  localparam integer CYCLES = 600;
  localparam real CORE_RELEASE = 20.3;
  localparam real CFG_RELEASE = 43.7;

  reg core_clk = 1'b0;
  reg cfg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg cfg_rst_n = 1'b0;

  // Idle inputs
  reg [3:0]   rn_valid = 4'b0;
  reg [359:0] rn_uop = 360'b0;
  reg         fl_valid = 1'b0;
  reg [8:0]   fl_rob = 9'b0;
  reg [1:0]   res_valid = 2'b0;
  reg [15:0]  res_tag = 16'b0;
  reg         ld_cancel = 1'b0;
  reg [7:0]   ld_cancel_tag = 8'b0;
  reg         cfg_req = 1'b0;
  reg         cfg_we = 1'b0;
  reg [7:0]   cfg_addr = 8'b0;
  reg [31:0]  cfg_wdata = 32'b0;
  reg         scan_en = 1'b0;
  reg [8:0]   scan_in = 9'b0;

  // Control outputs. The payload fields of the issue ports (payload, dst,
  // src0, src1, copy, copy_tgt), ld_cK_grant_tag and cfg_rdata are data
  // qualified by a valid, grant or acknowledge, and scan_out carries shift
  // data, so none of them is checked.
  wire [2:0]  rn_credit;
  wire [7:0]  iss_valid;
  wire [3:0]  ld_grant;
  wire        cfg_ack;

  // Data outputs, reported but not checked
  wire [7:0][45:0] iss_payload;
  wire [7:0][7:0]  iss_dst;
  wire [7:0][7:0]  iss_src0;
  wire [7:0][7:0]  iss_src1;
  wire [7:0]       iss_copy;
  wire [7:0][1:0]  iss_copy_tgt;
  wire [3:0][7:0]  ld_grant_tag;
  wire [31:0]      cfg_rdata;
  wire [8:0]       scan_out;

  tiq_top dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .rn_valid(rn_valid),
    .rn_uop(rn_uop),
    .rn_credit(rn_credit),
    .fl_valid(fl_valid),
    .fl_rob(fl_rob),
    .iss_c0_p0_valid(iss_valid[0]),
    .iss_c0_p0_payload(iss_payload[0]),
    .iss_c0_p0_dst(iss_dst[0]),
    .iss_c0_p0_src0(iss_src0[0]),
    .iss_c0_p0_src1(iss_src1[0]),
    .iss_c0_p0_copy(iss_copy[0]),
    .iss_c0_p0_copy_tgt(iss_copy_tgt[0]),
    .iss_c0_p1_valid(iss_valid[1]),
    .iss_c0_p1_payload(iss_payload[1]),
    .iss_c0_p1_dst(iss_dst[1]),
    .iss_c0_p1_src0(iss_src0[1]),
    .iss_c0_p1_src1(iss_src1[1]),
    .iss_c0_p1_copy(iss_copy[1]),
    .iss_c0_p1_copy_tgt(iss_copy_tgt[1]),
    .res_c0_valid(res_valid),
    .res_c0_tag(res_tag),
    .ld_c0_grant(ld_grant[0]),
    .ld_c0_grant_tag(ld_grant_tag[0]),
    .ld_c0_cancel(ld_cancel),
    .ld_c0_cancel_tag(ld_cancel_tag),
    .iss_c1_p0_valid(iss_valid[2]),
    .iss_c1_p0_payload(iss_payload[2]),
    .iss_c1_p0_dst(iss_dst[2]),
    .iss_c1_p0_src0(iss_src0[2]),
    .iss_c1_p0_src1(iss_src1[2]),
    .iss_c1_p0_copy(iss_copy[2]),
    .iss_c1_p0_copy_tgt(iss_copy_tgt[2]),
    .iss_c1_p1_valid(iss_valid[3]),
    .iss_c1_p1_payload(iss_payload[3]),
    .iss_c1_p1_dst(iss_dst[3]),
    .iss_c1_p1_src0(iss_src0[3]),
    .iss_c1_p1_src1(iss_src1[3]),
    .iss_c1_p1_copy(iss_copy[3]),
    .iss_c1_p1_copy_tgt(iss_copy_tgt[3]),
    .res_c1_valid(res_valid),
    .res_c1_tag(res_tag),
    .ld_c1_grant(ld_grant[1]),
    .ld_c1_grant_tag(ld_grant_tag[1]),
    .ld_c1_cancel(ld_cancel),
    .ld_c1_cancel_tag(ld_cancel_tag),
    .iss_c2_p0_valid(iss_valid[4]),
    .iss_c2_p0_payload(iss_payload[4]),
    .iss_c2_p0_dst(iss_dst[4]),
    .iss_c2_p0_src0(iss_src0[4]),
    .iss_c2_p0_src1(iss_src1[4]),
    .iss_c2_p0_copy(iss_copy[4]),
    .iss_c2_p0_copy_tgt(iss_copy_tgt[4]),
    .iss_c2_p1_valid(iss_valid[5]),
    .iss_c2_p1_payload(iss_payload[5]),
    .iss_c2_p1_dst(iss_dst[5]),
    .iss_c2_p1_src0(iss_src0[5]),
    .iss_c2_p1_src1(iss_src1[5]),
    .iss_c2_p1_copy(iss_copy[5]),
    .iss_c2_p1_copy_tgt(iss_copy_tgt[5]),
    .res_c2_valid(res_valid),
    .res_c2_tag(res_tag),
    .ld_c2_grant(ld_grant[2]),
    .ld_c2_grant_tag(ld_grant_tag[2]),
    .ld_c2_cancel(ld_cancel),
    .ld_c2_cancel_tag(ld_cancel_tag),
    .iss_c3_p0_valid(iss_valid[6]),
    .iss_c3_p0_payload(iss_payload[6]),
    .iss_c3_p0_dst(iss_dst[6]),
    .iss_c3_p0_src0(iss_src0[6]),
    .iss_c3_p0_src1(iss_src1[6]),
    .iss_c3_p0_copy(iss_copy[6]),
    .iss_c3_p0_copy_tgt(iss_copy_tgt[6]),
    .iss_c3_p1_valid(iss_valid[7]),
    .iss_c3_p1_payload(iss_payload[7]),
    .iss_c3_p1_dst(iss_dst[7]),
    .iss_c3_p1_src0(iss_src0[7]),
    .iss_c3_p1_src1(iss_src1[7]),
    .iss_c3_p1_copy(iss_copy[7]),
    .iss_c3_p1_copy_tgt(iss_copy_tgt[7]),
    .res_c3_valid(res_valid),
    .res_c3_tag(res_tag),
    .ld_c3_grant(ld_grant[3]),
    .ld_c3_grant_tag(ld_grant_tag[3]),
    .ld_c3_cancel(ld_cancel),
    .ld_c3_cancel_tag(ld_cancel_tag),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks: core_clk at 1.111 ns, cfg_clk at 10 ns with an unrelated phase
  always begin
    #0.555 core_clk = 1'b1;
    #0.556 core_clk = 1'b0;
  end

  initial begin
    #3.3;
    forever #5 cfg_clk = ~cfg_clk;
  end

  // Assert both resets from time 0 and release each between clock edges
  initial begin
    #(CORE_RELEASE) rst_n = 1'b1;
  end

  initial begin
    #(CFG_RELEASE) cfg_rst_n = 1'b1;
  end

  // Check the core_clk outputs on every falling edge after rst_n rises
  integer core_cycles = 0;
  integer core_errors = 0;
  always @(negedge core_clk) begin
    if (rst_n) begin
      core_cycles = core_cycles + 1;
      if (^{rn_credit, iss_valid, ld_grant} === 1'bx) begin
        core_errors = core_errors + 1;
        if (core_errors <= 20) begin
          $display("xsim: cycle %0d after rst_n: rn_credit %b, iss_valid %b, ld_grant %b",
                   core_cycles, rn_credit, iss_valid, ld_grant);
        end
      end
    end
  end

  // Check cfg_ack on every falling edge of cfg_clk after cfg_rst_n rises
  integer cfg_cycles = 0;
  integer cfg_errors = 0;
  always @(negedge cfg_clk) begin
    if (cfg_rst_n) begin
      cfg_cycles = cfg_cycles + 1;
      if (^cfg_ack === 1'bx) begin
        cfg_errors = cfg_errors + 1;
        if (cfg_errors <= 20) begin
          $display("xsim: cfg_clk cycle %0d after cfg_rst_n: cfg_ack %b", cfg_cycles, cfg_ack);
        end
      end
    end
  end

  // Count the credits returned after reset, 16 in all
  integer credits = 0;
  always @(posedge core_clk) begin
    if (rst_n && ^rn_credit !== 1'bx) begin
      credits = credits + rn_credit;
    end
  end

  // Report unknown data outputs, which are not an error
  task report_data;
    integer i;
    reg [7:0] payload;
    reg [7:0] tags;
    reg [7:0] copy;
    begin
      for (i = 0; i < 8; i = i + 1) begin
        payload[i] = ^iss_payload[i] === 1'bx;
        tags[i] = ^{iss_dst[i], iss_src0[i], iss_src1[i]} === 1'bx;
        copy[i] = ^{iss_copy[i], iss_copy_tgt[i]} === 1'bx;
      end
      if (payload != 0) $display("xsim: note, payload unknown on issue ports %b", payload);
      if (tags != 0) $display("xsim: note, register tags unknown on issue ports %b", tags);
      if (copy != 0) $display("xsim: note, copy fields unknown on issue ports %b", copy);
      if (^ld_grant_tag === 1'bx) $display("xsim: note, ld_cK_grant_tag unknown");
      if (^cfg_rdata === 1'bx) $display("xsim: note, cfg_rdata unknown");
      if (^scan_out === 1'bx) $display("xsim: note, scan_out unknown");
    end
  endtask

  // Read CTRL once at the end, which shows that both domains left reset
  integer read_errors = 0;
  task read_ctrl;
    integer wait_cycles;
    begin
      @(negedge cfg_clk);
      cfg_req = 1'b1;
      wait_cycles = 0;
      while (cfg_ack !== 1'b1 && wait_cycles < 20) begin
        @(negedge cfg_clk);
        wait_cycles = wait_cycles + 1;
      end
      if (cfg_ack !== 1'b1) begin
        $display("xsim: no acknowledge to a read of CTRL in 20 cfg_clk cycles");
        read_errors = read_errors + 1;
      end else if (cfg_rdata !== 32'h0000000f) begin
        $display("xsim: CTRL reads %h, not its reset value 0000000f", cfg_rdata);
        read_errors = read_errors + 1;
      end else begin
        $display("xsim: CTRL reads %h after %0d cfg_clk cycles", cfg_rdata, wait_cycles);
      end
      cfg_req = 1'b0;
      repeat (10) @(negedge cfg_clk);
    end
  endtask

  initial begin
    $display("xsim: resets asserted, all flops start unknown, inputs idle at 0");
    #(CORE_RELEASE);
    $display("xsim: rst_n released at %0.1f ns", CORE_RELEASE);
    #(CFG_RELEASE - CORE_RELEASE);
    $display("xsim: cfg_rst_n released at %0.1f ns", CFG_RELEASE);
    repeat (CYCLES) @(posedge core_clk);
    $display("xsim: %0d core_clk cycles run, %0d credits returned", core_cycles, credits);
    read_ctrl;
    report_data;
    $display("xsim: %0d core_clk cycles checked, %0d with an unknown control output", core_cycles, core_errors);
    $display("xsim: %0d cfg_clk cycles checked, %0d with an unknown cfg_ack", cfg_cycles, cfg_errors);

    // Give every reason for a failure
    if (core_errors + cfg_errors != 0) $display("xsim: FAIL, unknown control outputs after reset");
    if (credits != 16) $display("xsim: FAIL, %0d credits returned after reset instead of 16", credits);
    if (read_errors != 0) $display("xsim: FAIL, the read of CTRL went wrong");
    if (core_errors + cfg_errors + read_errors == 0 && credits == 16) $display("xsim: PASS");
    $finish;
  end

endmodule
