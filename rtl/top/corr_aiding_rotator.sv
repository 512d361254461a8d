// Aiding rotator, three stages

module corr_aiding_rotator (
  input  logic               clk,

  // Stage one
  input  logic signed [25:0] dump_i,
  input  logic signed [25:0] dump_q,
  input  logic [7:0]         angle,

  // Stage three
  input  logic [3:0]         shift,

  // Add stage
  output logic signed [27:0] rotated_i,
  output logic signed [27:0] rotated_q,
  output logic signed [16:0] scaled_i,
  output logic signed [16:0] scaled_q
);

  logic [8:0]         sine;
  logic [8:0]         cosine;
  logic signed [25:0] stage2_i;
  logic signed [25:0] stage2_q;
  logic signed [8:0]  stage2_sine;
  logic signed [8:0]  stage2_cosine;
  logic signed [4:0]  cosine_high;
  logic signed [4:0]  sine_high;
  logic signed [4:0]  cosine_low;
  logic signed [4:0]  sine_low;
  logic signed [32:0] stage3_i_high;
  logic signed [32:0] stage3_i_low;
  logic signed [32:0] stage3_q_high;
  logic signed [32:0] stage3_q_low;
  logic signed [36:0] sum_i;
  logic signed [36:0] sum_q;
  logic signed [36:0] shifted_i;
  logic signed [36:0] shifted_q;

  // Look up sine and cosine
  corr_sine_table u_table (
    .angle  (angle),
    .sine   (sine),
    .cosine (cosine)
  );

  always_ff @(posedge clk) begin
    stage2_i <= dump_i;
    stage2_q <= dump_q;
    stage2_sine <= sine;
    stage2_cosine <= cosine;
  end

  // Split each factor into a signed high and an unsigned low nibble
  assign cosine_high = stage2_cosine[8:4];
  assign sine_high = stage2_sine[8:4];
  assign cosine_low = {1'b0, stage2_cosine[3:0]};
  assign sine_low = {1'b0, stage2_sine[3:0]};

  // Form the partial sums of both products, the rounding constant in the low one
  always_ff @(posedge clk) begin
    stage3_i_high <= 33'(stage2_i * cosine_high) + 33'(stage2_q * sine_high);
    stage3_i_low <= 33'(stage2_i * cosine_low) + 33'(stage2_q * sine_low) + 33'sd64;
    stage3_q_high <= 33'(stage2_q * cosine_high) - 33'(stage2_i * sine_high);
    stage3_q_low <= 33'(stage2_q * cosine_low) - 33'(stage2_i * sine_low) + 33'sd64;
  end

  // Combine, and scale the data prompt for its hold
  assign sum_i = (37'(stage3_i_high) <<< 4) + 37'(stage3_i_low);
  assign sum_q = (37'(stage3_q_high) <<< 4) + 37'(stage3_q_low);
  assign shifted_i = sum_i >>> (7 + shift);
  assign shifted_q = sum_q >>> (7 + shift);

  always_ff @(posedge clk) begin
    rotated_i <= 28'(sum_i >>> 7);
    rotated_q <= 28'(sum_q >>> 7);
    scaled_i <= clamp(shifted_i);
    scaled_q <= clamp(shifted_q);
  end

  function automatic logic [16:0] clamp(input logic signed [36:0] value);
    if (value > 37'sd65535) begin
      clamp = 17'h0FFFF;
    end else if (value < -37'sd65536) begin
      clamp = 17'h10000;
    end else begin
      clamp = value[16:0];
    end
  endfunction

endmodule
