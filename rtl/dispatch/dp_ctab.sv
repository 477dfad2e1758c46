// Copy table

module dp_ctab
  import tiq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [TAG_W-1:0]       lookup_reg [2*GROUP],
  output logic [CLUSTERS-1:0]    lookup_pres [2*GROUP],
  output logic [1:0]             lookup_home [2*GROUP],

  input  logic [GROUP-1:0]       write_dst,
  input  logic [TAG_W-1:0]       write_dst_reg [GROUP],
  input  logic [2*GROUP-1:0]     write_copy,
  input  logic [TAG_W-1:0]       write_copy_reg [2*GROUP],
  input  logic [CLUSTERS-1:0]    write_cluster [GROUP],

  input  logic [2*GROUP-1:0]     remove_copy,
  input  logic [TAG_W-1:0]       remove_copy_reg [2*GROUP],
  input  logic [CLUSTERS-1:0]    remove_cluster [GROUP],

  input  logic [CLUSTERS-1:0]    fc_valid,
  input  logic [TAG_W-1:0]       fc_tag [CLUSTERS],
  input  logic [1:0]             fc_tgt [CLUSTERS],

  output logic [CLUSTERS-1:0]    report_valid,
  output logic [TAG_W-1:0]       report_tag [CLUSTERS],
  output logic [1:0]             report_tgt [CLUSTERS]
);

  localparam int REGS = 1 << TAG_W;
  localparam int HALF_W = TAG_W / 2;
  localparam int LINES = 1 << HALF_W;

  logic [CLUSTERS-1:0]  presence [REGS];
  logic [1:0]           home [REGS];

  logic                 reporting;
  logic                 removing;
  logic                 clear;
  logic [GROUP-1:0]     port_dst;
  logic [2*GROUP-1:0]   port_copy;
  logic [CLUSTERS-1:0]  port_cluster [GROUP];
  logic [TAG_W-1:0]     port_dst_reg [GROUP];
  logic [TAG_W-1:0]     port_copy_reg [2*GROUP];

  logic [GROUP-1:0]     last_dst;
  logic [2*GROUP-1:0]   last_copy;
  logic [CLUSTERS-1:0]  last_cluster [GROUP];
  logic                 last_clear;
  logic [TAG_W-1:0]     last_dst_reg [GROUP];
  logic [TAG_W-1:0]     last_copy_reg [2*GROUP];
  logic [1:0]           last_home [GROUP];
  logic [LINES-1:0]     dst_row [GROUP];
  logic [LINES-1:0]     dst_col [GROUP];
  logic [LINES-1:0]     copy_row [2*GROUP];
  logic [LINES-1:0]     copy_col [2*GROUP];

  logic [CLUSTERS-1:0]  presence_next [REGS];
  logic [1:0]           home_next [REGS];

  logic [CLUSTERS-1:0]  read_pres [2*GROUP];
  logic [1:0]           read_home [2*GROUP];

  // Hold each flushed-copy report for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= '0;
    end else begin
      report_valid <= fc_valid;
    end
  end

  always_ff @(posedge clk) begin
    report_tag <= fc_tag;
    report_tgt <= fc_tgt;
  end

  // Choose the write ports
  // Reports reach the table only while dispatch is held, so they borrow the copy ports and
  // turn them into clears. Report K uses the first copy port of group position K. The copies
  // that a flush removes from the output stage clear their bits through the same ports, since
  // S grants nothing in a flush cycle. A removal never meets a report: the output stage holds
  // a group only when go was high in the cycle before, and go waits for the reports.
  always_comb begin
    reporting = report_valid != '0;
    removing = remove_copy != '0;
    clear = reporting || removing;
    for (int i = 0; i < GROUP; i++) begin
      port_dst[i] = write_dst[i];
      port_dst_reg[i] = write_dst_reg[i];
      if (reporting) begin
        port_cluster[i] = CLUSTERS'(1) << report_tgt[i];
      end else if (removing) begin
        port_cluster[i] = remove_cluster[i];
      end else begin
        port_cluster[i] = write_cluster[i];
      end
      for (int s = 0; s < 2; s++) begin
        if (reporting) begin
          port_copy[2 * i + s] = (s == 0) && report_valid[i];
          port_copy_reg[2 * i + s] = report_tag[i];
        end else if (removing) begin
          port_copy[2 * i + s] = remove_copy[2 * i + s];
          port_copy_reg[2 * i + s] = remove_copy_reg[2 * i + s];
        end else begin
          port_copy[2 * i + s] = write_copy[2 * i + s];
          port_copy_reg[2 * i + s] = write_copy_reg[2 * i + s];
        end
      end
    end
  end

  // Register the writes, so that the steer stage drives only these flops
  // The table takes them one cycle later. The lookups merge them in, so they still see every
  // write made up to the end of the previous cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_dst <= '0;
      last_copy <= '0;
      last_clear <= 1'b0;
    end else begin
      last_dst <= port_dst;
      last_copy <= port_copy;
      last_clear <= clear;
    end
  end

  always_ff @(posedge clk) begin
    last_dst_reg <= port_dst_reg;
    last_copy_reg <= port_copy_reg;
    last_cluster <= port_cluster;
  end

  // Decode each write address once into row and column lines
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      last_home[i] = {last_cluster[i][3] | last_cluster[i][2], last_cluster[i][3] | last_cluster[i][1]};
      for (int n = 0; n < LINES; n++) begin
        dst_row[i][n] = last_dst[i] && last_dst_reg[i][TAG_W-1:HALF_W] == HALF_W'(n);
        dst_col[i][n] = last_dst_reg[i][HALF_W-1:0] == HALF_W'(n);
      end
    end
    for (int k = 0; k < 2 * GROUP; k++) begin
      for (int n = 0; n < LINES; n++) begin
        copy_row[k][n] = last_copy[k] && last_copy_reg[k][TAG_W-1:HALF_W] == HALF_W'(n);
        copy_col[k][n] = last_copy_reg[k][HALF_W-1:0] == HALF_W'(n);
      end
    end
  end

  // Update every register
  always_comb begin
    for (int r = 0; r < REGS; r++) begin
      logic                dst_hit;
      logic                hit;
      logic [1:0]          new_home;
      logic [CLUSTERS-1:0] touched;
      dst_hit = 1'b0;
      new_home = '0;
      touched = '0;
      for (int i = 0; i < GROUP; i++) begin
        logic dst_match;
        dst_match = dst_row[i][r / LINES] && dst_col[i][r % LINES];
        hit = dst_match;
        for (int s = 0; s < 2; s++) begin
          hit |= copy_row[2 * i + s][r / LINES] && copy_col[2 * i + s][r % LINES];
        end
        dst_hit |= dst_match;
        if (dst_match) begin
          new_home |= last_home[i];
        end
        if (hit) begin
          touched |= last_cluster[i];
        end
      end
      if (last_clear) begin
        presence_next[r] = presence[r] & ~touched;
      end else if (dst_hit) begin
        presence_next[r] = touched;
      end else begin
        presence_next[r] = presence[r] | touched;
      end
      home_next[r] = dst_hit ? new_home : home[r];
    end
  end

  // Start with every register present only in its home, cluster r mod 4
  always_ff @(posedge clk) begin
    for (int r = 0; r < REGS; r++) begin
      if (!rst_n) begin
        presence[r] <= CLUSTERS'(1) << (r % CLUSTERS);
        home[r] <= 2'(r % CLUSTERS);
      end else begin
        presence[r] <= presence_next[r];
        home[r] <= home_next[r];
      end
    end
  end

  // Read the eight lookup ports from the table, AND-OR over decoded rows and columns
  always_comb begin
    for (int k = 0; k < 2 * GROUP; k++) begin
      logic [LINES-1:0] row;
      logic [LINES-1:0] col;
      for (int n = 0; n < LINES; n++) begin
        row[n] = lookup_reg[k][TAG_W-1:HALF_W] == HALF_W'(n);
        col[n] = lookup_reg[k][HALF_W-1:0] == HALF_W'(n);
      end
      read_pres[k] = '0;
      read_home[k] = '0;
      for (int r = 0; r < REGS; r++) begin
        if (row[r / LINES] && col[r % LINES]) begin
          read_pres[k] |= presence[r];
          read_home[k] |= home[r];
        end
      end
    end
  end

  // Merge the registered writes into each read
  // The table takes the last_* writes only at the next edge, so each lookup compares its
  // register with them and applies the same rule as the table update. This keeps the write
  // decode out of the 256-to-1 read.
  always_comb begin
    for (int k = 0; k < 2 * GROUP; k++) begin
      logic                dst_hit;
      logic                hit;
      logic [1:0]          new_home;
      logic [CLUSTERS-1:0] touched;
      dst_hit = 1'b0;
      new_home = '0;
      touched = '0;
      for (int i = 0; i < GROUP; i++) begin
        logic dst_match;
        dst_match = last_dst[i] && last_dst_reg[i] == lookup_reg[k];
        hit = dst_match;
        for (int s = 0; s < 2; s++) begin
          hit |= last_copy[2 * i + s] && last_copy_reg[2 * i + s] == lookup_reg[k];
        end
        dst_hit |= dst_match;
        if (dst_match) begin
          new_home |= last_home[i];
        end
        if (hit) begin
          touched |= last_cluster[i];
        end
      end
      if (last_clear) begin
        lookup_pres[k] = read_pres[k] & ~touched;
      end else if (dst_hit) begin
        lookup_pres[k] = touched;
      end else begin
        lookup_pres[k] = read_pres[k] | touched;
      end
      lookup_home[k] = dst_hit ? new_home : read_home[k];
    end
  end

endmodule
