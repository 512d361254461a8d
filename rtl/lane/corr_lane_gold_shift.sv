// One shift of a 14-stage register

module corr_lane_gold_shift (
  input  logic [13:0] state,
  input  logic [13:0] taps,
  output logic [13:0] next
);

  // Feed the parity of the tapped stages into stage 1
  assign next = {state[12:0], ^(state & taps)};

endmodule
