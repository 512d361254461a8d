// Parallel-prefix adder

module corr_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0]             half_sum;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVELS:0][WIDTH-1:0]   generate_span;
  logic [LEVELS:0][WIDTH-1:0]   propagate_span;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-1:0]             carry;

  // Form bit generate and propagate, with the carry in taken into bit 0
  assign half_sum = a ^ b;
  assign generate_span[0] = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
  assign propagate_span[0] = half_sum;

  // Combine spans of 1, 2, 4 and more bits (Kogge-Stone)
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i < DISTANCE) begin : g_pass
        assign generate_span[level + 1][i] = generate_span[level][i];
        assign propagate_span[level + 1][i] = propagate_span[level][i];
      end else begin : g_combine
        assign generate_span[level + 1][i] = generate_span[level][i]
                                             | (propagate_span[level][i] & generate_span[level][i - DISTANCE]);
        assign propagate_span[level + 1][i] = propagate_span[level][i] & propagate_span[level][i - DISTANCE];
      end
    end
  end

  // Add the carry into each bit
  assign carry = {generate_span[LEVELS][WIDTH-2:0], carry_in};
  assign sum = half_sum ^ carry;

endmodule
