// Sub-queue free-entry accounting

module dp_alloc
  import tiq_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [2*CLUSTERS-1:0]    insert,
  input  logic [2*CLUSTERS-1:0]    removed,
  input  logic [SQ_IDX_W:0]        returned [2*CLUSTERS],
  input  logic [CLUSTERS-1:0]      enable,

  output logic [2*CLUSTERS-1:0]    room_kept,
  output logic [2*CLUSTERS-1:0]    room_taken,
  output logic [CLUSTERS-1:0]      prefer1,
  output logic [5:0]               ranking [GROUP]
);

  localparam int COUNT_W = SQ_IDX_W + 1;
  localparam int SUM_W = COUNT_W + 1;

  // Sub-queue s of cluster c is index 2c + s
  logic [COUNT_W-1:0]    held [2*CLUSTERS];
  logic [2*CLUSTERS-1:0] inserted;
  logic [COUNT_W-1:0]    free [2*CLUSTERS];
  logic [SUM_W-1:0]      sum [2*CLUSTERS];
  logic [SUM_W-1:0]      total [CLUSTERS];

  logic [CLUSTERS-1:0]   prefer1_next;
  logic [CLUSTERS-1:0]   ahead [CLUSTERS];
  logic [1:0]            position [CLUSTERS];
  logic [2:0]            enabled;
  logic [5:0]            ranking_next [GROUP];

  // Rotate the reset order by k
  function automatic logic [5:0] reset_order(input int k);
    logic [5:0] pairs;
    int         pair;
    pair = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int d = c + 1; d < CLUSTERS; d++) begin
        pairs[pair] = (c - k + CLUSTERS) % CLUSTERS < (d - k + CLUSTERS) % CLUSTERS;
        pair++;
      end
    end
    return pairs;
  endfunction

  // Count the free entries
  // The insertion is registered beside the count and taken off in the next cycle, and the
  // steer stage selects between the two room flags. Synthesis would otherwise merge a select
  // behind the late insertion into the adder.
  always_comb begin
    for (int q = 0; q < 2 * CLUSTERS; q++) begin
      free[q] = held[q] - COUNT_W'(inserted[q]);
      sum[q] = SUM_W'(free[q]) + SUM_W'(returned[q]);
      room_kept[q] = sum[q] != '0;
      room_taken[q] = sum[q] > SUM_W'(1);
    end
  end

  // Order the clusters
  // Enabled clusters come first, the roomier first and the lower number on a tie.
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      total[c] = SUM_W'(free[2 * c]) + SUM_W'(free[2 * c + 1]);
      prefer1_next[c] = free[2 * c + 1] > free[2 * c];
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int d = 0; d < CLUSTERS; d++) begin
        if (d == c) begin
          ahead[c][d] = 1'b0;
        end else if (enable[c] != enable[d]) begin
          ahead[c][d] = enable[c];
        end else if (total[c] != total[d]) begin
          ahead[c][d] = total[c] > total[d];
        end else begin
          ahead[c][d] = c < d;
        end
      end
    end
    enabled = '0;
    for (int c = 0; c < CLUSTERS; c++) begin
      enabled += 3'(enable[c]);
      position[c] = '0;
      for (int d = 0; d < CLUSTERS; d++) begin
        position[c] += 2'(ahead[d][c]);
      end
    end
  end

  // Rotate the enabled clusters by k mod E
  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      logic [1:0] shift;
      logic [1:0] rotated [CLUSTERS];
      int         pair;
      case (enabled)
        3'd2: shift = 2'(k % 2);
        3'd3: shift = 2'(k % 3);
        3'd4: shift = 2'(k);
        default: shift = '0;
      endcase
      for (int c = 0; c < CLUSTERS; c++) begin
        if (!enable[c]) begin
          rotated[c] = position[c];
        end else if (position[c] >= shift) begin
          rotated[c] = position[c] - shift;
        end else begin
          rotated[c] = position[c] - shift + 2'(enabled);
        end
      end
      pair = 0;
      for (int c = 0; c < CLUSTERS; c++) begin
        for (int d = c + 1; d < CLUSTERS; d++) begin
          ranking_next[k][pair] = rotated[c] < rotated[d];
          pair++;
        end
      end
    end
  end

  // Give back the slots that a flush removes from the output stage
  // They are added to the count alone, so the late flush compare stays off the room flags
  // and the ranking. Those lag the count by the flush cycle, which the flush hold covers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 2 * CLUSTERS; q++) begin
        held[q] <= COUNT_W'(SQ_ENTRIES);
      end
      inserted <= '0;
      prefer1 <= '0;
      for (int k = 0; k < GROUP; k++) begin
        ranking[k] <= reset_order(k);
      end
    end else begin
      for (int q = 0; q < 2 * CLUSTERS; q++) begin
        held[q] <= COUNT_W'(sum[q]) + COUNT_W'(removed[q]);
      end
      inserted <= insert;
      prefer1 <= prefer1_next;
      ranking <= ranking_next;
    end
  end

endmodule
