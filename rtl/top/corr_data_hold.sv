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

  // Add into the hold, or start it at the first epoch of a symbol
  assign base_i = restart ? 19'd0 : {{3{hold_i[15]}}, hold_i};
  assign base_q = restart ? 19'd0 : {{3{hold_q[15]}}, hold_q};
  assign sum_i = negate_i ? base_i - {{2{term_i[16]}}, term_i} : base_i + {{2{term_i[16]}}, term_i};
  assign sum_q = negate_q ? base_q - {{2{term_q[16]}}, term_q} : base_q + {{2{term_q[16]}}, term_q};

endmodule
