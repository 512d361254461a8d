// Two-stage slot read multiplexer

module corr_lane_read_mux #(
  parameter int WIDTH = 8
) (
  input  logic                   clk,

  // Slot to read, one cycle ahead of stage 1
  input  logic [3:0]             select,
  input  logic [11:0][WIDTH-1:0] entries,
  output logic [WIDTH-1:0]       data
);

  localparam int GROUP  = 32;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic [5:0] pair;
  logic       odd_q;

  // Decode the slot pair for stage 1
  always_comb begin
    pair = '0;
    for (int k = 0; k < 6; k++) begin
      if (select[3:1] == 3'(k)) begin
        pair[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    odd_q <= select[0];
  end

  // Every group of bits has its own copy of the selects
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW  = g * GROUP;
    localparam int BITS = (WIDTH - LOW < GROUP) ? WIDTH - LOW : GROUP;

    logic [5:0]           pair_q;
    logic                 odd_select_q;
    logic [5:0][BITS-1:0] even_terms;
    logic [5:0][BITS-1:0] odd_terms;
    logic [BITS-1:0]      even;
    logic [BITS-1:0]      odd;
    logic [BITS-1:0]      even_q;
    logic [BITS-1:0]      odd_data_q;

    corr_lane_select_register #(
      .WIDTH (6)
    ) u_pair (
      .clk (clk),
      .d   (pair),
      .q   (pair_q)
    );

    corr_lane_select_register #(
      .WIDTH (1)
    ) u_odd (
      .clk (clk),
      .d   (odd_q),
      .q   (odd_select_q)
    );

    // Stage 1: six even and six odd slots
    for (genvar k = 0; k < 6; k++) begin : g_pair
      assign even_terms[k] = entries[2 * k][LOW +: BITS] & {BITS{pair_q[k]}};
      assign odd_terms[k]  = entries[2 * k + 1][LOW +: BITS] & {BITS{pair_q[k]}};
    end

    always_comb begin
      even = '0;
      odd  = '0;
      for (int k = 0; k < 6; k++) begin
        even = even | even_terms[k];
        odd  = odd | odd_terms[k];
      end
    end

    always_ff @(posedge clk) begin
      even_q     <= even;
      odd_data_q <= odd;
    end

    // Stage 2
    assign data[LOW +: BITS] = odd_select_q ? odd_data_q : even_q;
  end

endmodule
