// Carrier wipe-off

module corr_lane_wipe (
  input  logic             clk,

  input  logic             start_q,
  input  logic [31:0]      data_q,
  input  logic [11:0][1:0] stream,
  input  logic [11:0][2:0] carr_index,
  input  logic [3:0]       s0_slot,

  output logic [6:0]       s1_wipe_i,
  output logic [6:0]       s1_wipe_q,
  output logic             s1_wipe_negate
);

  logic [15:0][6:0] product_i;
  logic [15:0][6:0] product_q;
  logic [1:0]       slot_stream;
  logic [2:0]       slot_index;

  // Form the products of every stream for carrier phases 0 to 3 once a turn
  for (genvar n = 0; n < 4; n++) begin : g_stream
    logic signed [6:0] si;
    logic signed [6:0] sq;
    logic signed [6:0] si3;
    logic signed [6:0] sq3;

    assign si  = 7'(signed'(data_q[8 * n +: 4]));
    assign sq  = 7'(signed'(data_q[8 * n + 4 +: 4]));
    assign si3 = si + (si <<< 1);
    assign sq3 = sq + (sq <<< 1);

    always_ff @(posedge clk) begin
      if (start_q) begin
        product_i[4 * n + 0] <= si3 + sq;
        product_q[4 * n + 0] <= sq3 - si;
        product_i[4 * n + 1] <= si + sq3;
        product_q[4 * n + 1] <= sq - si3;
        product_i[4 * n + 2] <= sq3 - si;
        product_q[4 * n + 2] <= -sq - si3;
        product_i[4 * n + 3] <= sq - si3;
        product_q[4 * n + 3] <= -sq3 - si;
      end
    end
  end

  // Pick the slot's stream and phase; phases 4 to 7 are the negated 0 to 3
  assign slot_stream = stream[s0_slot];
  assign slot_index  = carr_index[s0_slot];

  always_ff @(posedge clk) begin
    s1_wipe_i      <= product_i[{slot_stream, slot_index[1:0]}];
    s1_wipe_q      <= product_q[{slot_stream, slot_index[1:0]}];
    s1_wipe_negate <= slot_index[2];
  end

endmodule
