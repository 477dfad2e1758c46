// First set bit

module cl_first #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0]         request,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int SPAN = 1 << LEVELS;

  logic [SPAN-1:0]   node_found [LEVELS+1];
  logic [LEVELS-1:0] node_index [LEVELS+1][SPAN];

  // merge pairs of nodes level by level, the lower half winning
  always_comb begin
    node_found[0] = SPAN'(request);
    for (int n = 0; n < SPAN; n++) begin
      node_index[0][n] = '0;
    end
    for (int level = 1; level <= LEVELS; level++) begin
      node_found[level] = '0;
      for (int n = 0; n < SPAN; n++) begin
        node_index[level][n] = '0;
      end
      for (int n = 0; n < (SPAN >> level); n++) begin
        node_found[level][n] = node_found[level-1][2*n] | node_found[level-1][2*n+1];
        if (node_found[level-1][2*n]) begin
          node_index[level][n] = node_index[level-1][2*n];
        end else begin
          node_index[level][n] = node_index[level-1][2*n+1];
          node_index[level][n][level-1] = 1'b1;
        end
      end
    end
  end

  assign found = node_found[LEVELS][0];
  assign index = node_index[LEVELS][0];

endmodule
