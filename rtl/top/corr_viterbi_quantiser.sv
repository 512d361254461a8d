// Soft symbol quantiser

module corr_viterbi_quantiser (
  input  logic [15:0] value,
  input  logic [3:0]  shift,
  output logic [2:0]  symbol
);

  logic [17:0] extended;
  logic [2:0]  window;
  logic [15:0] above;
  logic        fits;

  // Take the three bits at the shift, sign-extended past bit 15
  assign extended = {{2{value[15]}}, value};
  assign window = extended[{1'b0, shift} +: 3];

  // The result fits when every bit above the window equals the sign
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      above[i] = (i > int'(shift) + 1) && (value[i] != value[15]);
    end
  end

  assign fits = (above == 16'd0) && (window != 3'b100);

  // Clamp to -3..3
  always_comb begin
    if (fits) begin
      symbol = window;
    end else if (value[15]) begin
      symbol = 3'b101;
    end else begin
      symbol = 3'd3;
    end
  end

endmodule
