// Select register copy

// Each copy drives one group of multiplexer bits. The module is kept whole in
// synthesis, because merged copies would bring back the high fanout they split.
(* keep_hierarchy *)
module corr_lane_select_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
