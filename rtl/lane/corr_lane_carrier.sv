// Carrier NCO

module corr_lane_carrier (
  input  logic        clk,

  input  logic [3:0]  s1_steps,
  input  logic [31:0] rd_carr_phase,
  input  logic [31:0] rd_carr_freq,

  output logic [31:0] wb_carr_phase
);

  logic [31:0] increment;
  logic [31:0] s2_phase;
  logic [31:0] s2_increment;

  corr_lane_nco_step u_step (
    .steps     (s1_steps),
    .freq      (rd_carr_freq),
    .increment (increment)
  );

  always_ff @(posedge clk) begin
    s2_phase     <= rd_carr_phase;
    s2_increment <= increment;
    wb_carr_phase <= s2_phase + s2_increment;
  end

endmodule
