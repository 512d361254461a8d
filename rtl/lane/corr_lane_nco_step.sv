// NCO increment for one turn

module corr_lane_nco_step (
  input  logic [3:0]  steps,
  input  logic [31:0] freq,
  output logic [31:0] increment
);

  logic [31:0] term0;
  logic [31:0] term1;
  logic [31:0] term2;
  logic [31:0] term3;

  // Sum the shifted frequencies, modulo 2^32
  assign term0 = steps[0] ? freq : 32'd0;
  assign term1 = steps[1] ? {freq[30:0], 1'b0} : 32'd0;
  assign term2 = steps[2] ? {freq[29:0], 2'b0} : 32'd0;
  assign term3 = steps[3] ? {freq[28:0], 3'b0} : 32'd0;
  assign increment = term0 + term1 + term2 + term3;

endmodule
