// Two-stage slot read multiplexer

module corr_lane_read_mux #(
  parameter int WIDTH = 8
) (
  input  logic                   clk,
  input  logic [3:0]             select,
  input  logic [11:0][WIDTH-1:0] entries,
  output logic [WIDTH-1:0]       data
);

  logic [WIDTH-1:0] even;
  logic [WIDTH-1:0] odd;
  logic [WIDTH-1:0] even_q;
  logic [WIDTH-1:0] odd_q;
  logic             odd_select_q;

  // Stage 1: six even and six odd slots
  always_comb begin
    even = '0;
    odd  = '0;
    for (int k = 0; k < 6; k++) begin
      if (select[3:1] == 3'(k)) begin
        even = entries[2 * k];
        odd  = entries[2 * k + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    even_q       <= even;
    odd_q        <= odd;
    odd_select_q <= select[0];
  end

  // Stage 2
  assign data = odd_select_q ? odd_q : even_q;

endmodule
