// Best path metric search

module corr_viterbi_best (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        candidate_valid,
  input  logic [27:0] candidate_low,
  input  logic [27:0] candidate_high,
  input  logic [2:0]  candidate_base,

  output logic [6:0]  best_metric,
  output logic [5:0]  best_state
);

  logic [2:0] valid;
  logic [6:0] pair_metric [4];
  logic       pair_position [4];
  logic [2:0] pair_base;
  logic [6:0] group_metric [2];
  logic [1:0] group_position [2];
  logic [2:0] group_base;
  logic [6:0] final_metric;
  logic [5:0] final_state;
  logic       running_valid;
  logic       take;

  // Compare modulo 128; the lower position wins a tie
  function automatic logic less(input logic [6:0] left, input logic [6:0] right);
    return 7'(left - right) >= 7'd64;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 3'd0;
    end else begin
      valid <= {valid[1:0], candidate_valid};
    end
  end

  // Reduce pairs of neighbours
  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      pair_base <= candidate_base;
      for (int k = 0; k < 2; k++) begin
        pair_position[k] <= less(candidate_low[14*k+13 -: 7], candidate_low[14*k+6 -: 7]);
        pair_metric[k] <= less(candidate_low[14*k+13 -: 7], candidate_low[14*k+6 -: 7])
                        ? candidate_low[14*k+13 -: 7] : candidate_low[14*k+6 -: 7];
        pair_position[k+2] <= less(candidate_high[14*k+13 -: 7], candidate_high[14*k+6 -: 7]);
        pair_metric[k+2] <= less(candidate_high[14*k+13 -: 7], candidate_high[14*k+6 -: 7])
                          ? candidate_high[14*k+13 -: 7] : candidate_high[14*k+6 -: 7];
      end
    end
  end

  // Reduce each group of four to one
  always_ff @(posedge clk) begin
    if (valid[0]) begin
      group_base <= pair_base;
      for (int g = 0; g < 2; g++) begin
        if (less(pair_metric[2*g+1], pair_metric[2*g])) begin
          group_metric[g] <= pair_metric[2*g+1];
          group_position[g] <= {1'b1, pair_position[2*g+1]};
        end else begin
          group_metric[g] <= pair_metric[2*g];
          group_position[g] <= {1'b0, pair_position[2*g]};
        end
      end
    end
  end

  // Pick the lower group; states of the low group have the lower numbers
  always_ff @(posedge clk) begin
    if (valid[1]) begin
      if (less(group_metric[1], group_metric[0])) begin
        final_metric <= group_metric[1];
        final_state <= {1'b1, group_base, group_position[1]};
      end else begin
        final_metric <= group_metric[0];
        final_state <= {1'b0, group_base, group_position[0]};
      end
    end
  end

  // Compare with the running best, the lower state winning a tie
  assign take = !running_valid
             || less(final_metric, best_metric)
             || ((final_metric == best_metric) && (final_state < best_state));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_valid <= 1'b0;
    end else if (clear) begin
      running_valid <= 1'b0;
    end else if (valid[2]) begin
      running_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid[2] && take) begin
      best_metric <= final_metric;
      best_state <= final_state;
    end
  end

endmodule
