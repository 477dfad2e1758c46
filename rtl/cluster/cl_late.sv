// Late cancel select

module cl_late #(
  parameter int WIDTH = 1
) (
  input  logic             cancel,
  input  logic [WIDTH-1:0] quiet,
  input  logic [WIDTH-1:0] hit,
  output logic [WIDTH-1:0] result
);

  // A module of its own keeps synthesis from moving the select back into the
  // logic before it, where the late cancel would meet more levels.
  assign result = cancel ? hit : quiet;

endmodule
