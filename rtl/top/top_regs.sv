// Register port

module top_regs
  import tiq_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst,
  input  logic                     cfg_clk,
  input  logic                     cfg_rst,
  input  logic                     scan_en,
  input  logic                     cfg_req,
  input  logic                     cfg_we,
  input  logic [7:0]               cfg_addr,
  input  logic [31:0]              cfg_wdata,
  output logic                     cfg_ack,
  output logic [31:0]              cfg_rdata,
  output logic [CLUSTERS-1:0]      cs_enable,
  output logic                     cs_mode,
  input  logic [2:0]               pe_dispatch,
  input  logic [2:0]               pe_copy,
  input  logic                     pe_stall,
  input  logic                     pe_overflow,
  input  logic [CLUSTERS-1:0][1:0] pe_issue,
  input  logic                     flush_valid,
  input  logic [CLUSTERS-1:0]      cancel_accepted,
  input  logic                     cancel_bad
);

  // register map
  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_COUNTERS = 8'h10;

  // counter order follows the map
  localparam int COUNTERS = 7;
  localparam int CNT_DISPATCH = 0;
  localparam int CNT_COPY = 1;
  localparam int CNT_ISSUE = 2;
  localparam int CNT_CANCEL = 3;
  localparam int CNT_FLUSH = 4;
  localparam int CNT_STALL = 5;
  localparam int CNT_CYCLE = 6;

  logic        request;
  logic        we_in;
  logic [7:0]  addr_in;
  logic [31:0] wdata_in;
  logic        ack_synced;
  logic        rdata_clk;

  logic        req_synced;
  logic        take;
  logic        take_clk;
  logic        access;
  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        ack_core;
  logic        hold_clk;
  logic [31:0] read_value;
  logic [31:0] read_hold;

  logic        status_write;
  logic        ctrl_write;
  logic        overflow;
  logic        badcancel;

  logic [2:0]                dispatch_event;
  logic [2:0]                copy_event;
  logic                      stall_event;
  logic                      overflow_event;
  logic [CLUSTERS-1:0][1:0]  issue_event;
  logic [CLUSTERS-1:0]       cancel_event;
  logic                      badcancel_event;

  logic [3:0]                issue_count;
  logic [3:0]                cancel_count;
  logic [COUNTERS-1:0]       counter_write;
  logic [COUNTERS-1:0][3:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;

  // capture cfg pins
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    we_in <= cfg_we;
    addr_in <= cfg_addr;
    wdata_in <= cfg_wdata;
  end

  // return ack
  tiq_sync u_ack_sync (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .async_in(ack_core),
    .sync_out(ack_synced)
  );

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= ack_synced;
    end
  end

  // load read data
  tiq_clkgate u_rdata_gate (
    .clk(cfg_clk),
    .enable((ack_synced & ~cfg_ack) | cfg_rst),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (cfg_rst) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_hold;
    end
  end

  // The request synchronizer and the acknowledge follow the handshake
  // through a core reset, so that an access performed before the reset is
  // acknowledged once and never repeated.
  tiq_sync u_req_sync (
    .clk(core_clk),
    .rst(1'b0),
    .async_in(request),
    .sync_out(req_synced)
  );

  always_ff @(posedge core_clk) begin
    ack_core <= req_synced & (ack_core | (access & ~core_rst));
  end

  // take the request
  assign take = req_synced & ~ack_core & ~access;

  tiq_clkgate u_take_gate (
    .clk(core_clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(take_clk)
  );

  always_ff @(posedge take_clk) begin
    access_we <= we_in;
    access_addr <= addr_in;
    access_wdata <= wdata_in;
  end

  // perform the access
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      access <= 1'b0;
    end else begin
      access <= take;
    end
  end

  // decode writes
  assign ctrl_write = access & access_we & (access_addr == ADDR_CTRL);
  assign status_write = access & access_we & (access_addr == ADDR_STATUS);

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      counter_write[i] = access & access_we & (access_addr == ADDR_COUNTERS + 8'(4 * i));
    end
  end

  // select read data
  always_comb begin
    read_value = '0;
    if (access_addr == ADDR_CTRL) begin
      read_value = {27'd0, cs_mode, cs_enable};
    end
    if (access_addr == ADDR_STATUS) begin
      read_value = {30'd0, badcancel, overflow};
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (access_addr == ADDR_COUNTERS + 8'(4 * i)) begin
        read_value = counter[i];
      end
    end
  end

  // The holding register has no reset, so that a read performed just before
  // a core reset still returns its data.
  tiq_clkgate u_hold_gate (
    .clk(core_clk),
    .enable(access),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (access_we) begin
      read_hold <= '0;
    end else begin
      read_hold <= read_value;
    end
  end

  // write control
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cs_enable <= '1;
      cs_mode <= 1'b0;
    end else if (ctrl_write) begin
      cs_enable <= access_wdata[CLUSTERS-1:0];
      cs_mode <= access_wdata[CLUSTERS];
    end
  end

  // The partition outputs are zero from the first edge of a core reset, and
  // the reset lasts at least two edges, so these flops need no reset.
  always_ff @(posedge core_clk) begin
    dispatch_event <= pe_dispatch;
    copy_event <= pe_copy;
    stall_event <= pe_stall;
    overflow_event <= pe_overflow;
    issue_event <= pe_issue;
  end

  // Reset the cancel events because they come from pins, which are ignored in reset.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cancel_event <= '0;
      badcancel_event <= 1'b0;
    end else begin
      cancel_event <= cancel_accepted;
      badcancel_event <= cancel_bad;
    end
  end

  // update status, set wins
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      overflow <= 1'b0;
      badcancel <= 1'b0;
    end else begin
      overflow <= overflow_event | (overflow & ~(status_write & access_wdata[0]));
      badcancel <= badcancel_event | (badcancel & ~(status_write & access_wdata[1]));
    end
  end

  // sum events
  always_comb begin
    issue_count = '0;
    cancel_count = '0;
    for (int k = 0; k < CLUSTERS; k++) begin
      issue_count = issue_count + 4'(issue_event[k]);
      cancel_count = cancel_count + 4'(cancel_event[k]);
    end
  end

  always_comb begin
    increment[CNT_DISPATCH] = 4'(dispatch_event);
    increment[CNT_COPY] = 4'(copy_event);
    increment[CNT_ISSUE] = issue_count;
    increment[CNT_CANCEL] = cancel_count;
    increment[CNT_FLUSH] = 4'(flush_valid);
    increment[CNT_STALL] = 4'(stall_event);
    increment[CNT_CYCLE] = 4'd1;
  end

  // count, write wins
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (core_rst) begin
        counter[i] <= '0;
      end else if (counter_write[i]) begin
        counter[i] <= access_wdata;
      end else begin
        counter[i] <= counter[i] + 32'(increment[i]);
      end
    end
  end

endmodule
