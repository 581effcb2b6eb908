// Select by a one-hot code that synthesis keeps as a module of its own.
(* keep_hierarchy *)
module lsu_one_hot_select #(
  parameter int WAYS  = 2,
  parameter int WIDTH = 1
) (
  input  logic [WAYS-1:0]       select,
  input  logic [WAYS*WIDTH-1:0] choices,
  output logic [WIDTH-1:0]      result
);

  always_comb begin
    result = '0;
    for (int w = 0; w < WAYS; w++) begin
      result = result | (choices[w*WIDTH +: WIDTH] & {WIDTH{select[w]}});
    end
  end

endmodule
