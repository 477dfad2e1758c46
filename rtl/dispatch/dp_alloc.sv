// Sub-queue free-entry accounting

module dp_alloc
  import tiq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [2*CLUSTERS-1:0]    insert,
  input  logic [SQ_IDX_W:0]        returned [2*CLUSTERS],

  output logic [2*CLUSTERS-1:0]    has_room,
  output logic [CLUSTERS-1:0]      prefer1,
  output logic [5:0]               roomier
);

  localparam int COUNT_W = SQ_IDX_W + 1;
  localparam int SUM_W = COUNT_W + 1;
  localparam int TOTAL_W = SUM_W + 1;

  // Sub-queue s of cluster c is index 2c + s
  logic [COUNT_W-1:0] free [2*CLUSTERS];
  logic [SUM_W-1:0]   sum [2*CLUSTERS];
  logic [COUNT_W-1:0] free_kept [2*CLUSTERS];
  logic [COUNT_W-1:0] free_taken [2*CLUSTERS];
  logic [TOTAL_W-1:0] total [CLUSTERS];
  logic [2:0]         inserted [CLUSTERS];

  logic [2*CLUSTERS-1:0] has_room_next;
  logic [CLUSTERS-1:0]   prefer1_next;
  logic [5:0]            roomier_next;

  // Add the returns first, so that only the insertions come late
  // Both next counts and both room flags are formed ahead of the insertion, which selects.
  always_comb begin
    for (int q = 0; q < 2 * CLUSTERS; q++) begin
      sum[q] = SUM_W'(free[q]) + SUM_W'(returned[q]);
      free_kept[q] = COUNT_W'(sum[q]);
      free_taken[q] = COUNT_W'(sum[q] - SUM_W'(1));
      has_room_next[q] = insert[q] ? sum[q] > SUM_W'(1) : sum[q] != '0;
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      total[c] = TOTAL_W'(sum[2 * c]) + TOTAL_W'(sum[2 * c + 1]);
    end
  end

  // Decode the insertions of each cluster as none, one or two
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      inserted[c][0] = !insert[2 * c] && !insert[2 * c + 1];
      inserted[c][1] = insert[2 * c] != insert[2 * c + 1];
      inserted[c][2] = insert[2 * c] && insert[2 * c + 1];
    end
  end

  // Prefer sub-queue 1 only when it has strictly more free entries
  // The gap is compared with each possible insertion difference ahead of the insertions.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      logic signed [SUM_W:0] gap;
      logic [2:0]            at_least;
      gap = $signed({1'b0, sum[2 * c + 1]}) - $signed({1'b0, sum[2 * c]});
      for (int n = 0; n < 3; n++) begin
        at_least[n] = gap >= (SUM_W + 1)'(n);
      end
      case ({insert[2 * c + 1], insert[2 * c]})
        2'b01: prefer1_next[c] = at_least[0];
        2'b10: prefer1_next[c] = at_least[2];
        default: prefer1_next[c] = at_least[1];
      endcase
    end
  end

  // Rank each pair of clusters by free entries, the lower number winning a tie
  // Each pair of insertion counts selects its comparison in one AND-OR level.
  always_comb begin
    int pair;
    pair = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int d = c + 1; d < CLUSTERS; d++) begin
        logic signed [TOTAL_W:0] gap;
        logic [4:0]              at_least;
        gap = $signed({1'b0, total[c]}) - $signed({1'b0, total[d]});
        for (int n = 0; n < 5; n++) begin
          at_least[n] = gap >= $signed((TOTAL_W + 1)'(n - 2));
        end
        roomier_next[pair] = 1'b0;
        for (int a = 0; a < 3; a++) begin
          for (int b = 0; b < 3; b++) begin
            roomier_next[pair] |= inserted[c][a] && inserted[d][b] && at_least[2 + a - b];
          end
        end
        pair++;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 2 * CLUSTERS; q++) begin
        free[q] <= COUNT_W'(SQ_ENTRIES);
      end
      has_room <= '1;
      prefer1 <= '0;
      roomier <= '1;
    end else begin
      for (int q = 0; q < 2 * CLUSTERS; q++) begin
        free[q] <= insert[q] ? free_taken[q] : free_kept[q];
      end
      has_room <= has_room_next;
      prefer1 <= prefer1_next;
      roomier <= roomier_next;
    end
  end

endmodule
