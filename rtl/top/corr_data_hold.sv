// Data-prompt hold update

module corr_data_hold (
  input  logic [16:0] data_i,
  input  logic [16:0] data_q,
  input  logic [1:0]  turn,
  input  logic        restart,
  input  logic [15:0] hold_i,
  input  logic [15:0] hold_q,
  output logic [18:0] sum_i,
  output logic [18:0] sum_q
);

  logic [16:0] term_i;
  logic [16:0] term_q;
  logic        negate_i;
  logic        negate_q;
  logic [18:0] base_i;
  logic [18:0] base_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] wide_i;
  logic [19:0] wide_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // Turn by j ** turn
  always_comb begin
    case (turn)
      2'd1: begin
        term_i = data_q;
        negate_i = 1'b1;
        term_q = data_i;
        negate_q = 1'b0;
      end
      2'd2: begin
        term_i = data_i;
        negate_i = 1'b1;
        term_q = data_q;
        negate_q = 1'b1;
      end
      2'd3: begin
        term_i = data_q;
        negate_i = 1'b0;
        term_q = data_i;
        negate_q = 1'b1;
      end
      default: begin
        term_i = data_i;
        negate_i = 1'b0;
        term_q = data_q;
        negate_q = 1'b0;
      end
    endcase
  end

  // Add into the hold, or start it at the first epoch of a symbol. A subtracted term
  // enters inverted with a carry in, so each sum is one two-input adder.
  assign base_i = restart ? 19'd0 : {{3{hold_i[15]}}, hold_i};
  assign base_q = restart ? 19'd0 : {{3{hold_q[15]}}, hold_q};
  assign wide_i = {base_i, 1'b1} + {{{2{term_i[16]}}, term_i} ^ {19{negate_i}}, negate_i};
  assign wide_q = {base_q, 1'b1} + {{{2{term_q[16]}}, term_q} ^ {19{negate_q}}, negate_q};
  assign sum_i = wide_i[19:1];
  assign sum_q = wide_q[19:1];

endmodule
