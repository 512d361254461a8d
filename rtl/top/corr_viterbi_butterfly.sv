// Add-compare-select butterfly

module corr_viterbi_butterfly (
  input  logic [6:0] metric_even,
  input  logic [6:0] metric_odd,
  input  logic [2:0] cost_match,
  input  logic [2:0] cost_cross,
  output logic [6:0] low_metric,
  output logic       low_decision,
  output logic [6:0] high_metric,
  output logic       high_decision
);

  logic [6:0] low_even;
  logic [6:0] low_odd;
  logic [6:0] high_even;
  logic [6:0] high_odd;

  // Add the branch costs
  assign low_even = metric_even + {4'd0, cost_match};
  assign low_odd = metric_odd + {4'd0, cost_cross};
  assign high_even = metric_even + {4'd0, cost_cross};
  assign high_odd = metric_odd + {4'd0, cost_match};

  // Compare modulo 128 and keep the even path on a tie
  function automatic logic less(input logic [6:0] left, input logic [6:0] right);
    return 7'(left - right) >= 7'd64;
  endfunction

  assign low_decision = less(low_odd, low_even);
  assign high_decision = less(high_odd, high_even);

  assign low_metric = low_decision ? low_odd : low_even;
  assign high_metric = high_decision ? high_odd : high_even;

endmodule
