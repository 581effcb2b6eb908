// Two-way select that synthesis keeps as a module of its own.
(* keep_hierarchy *)
module lsu_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] when_low,
  input  logic [WIDTH-1:0] when_high,
  output logic [WIDTH-1:0] result
);

  assign result = select ? when_high : when_low;

endmodule
