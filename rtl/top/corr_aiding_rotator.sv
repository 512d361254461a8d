// Aiding rotator, three stages

module corr_aiding_rotator (
  input  logic               clk,

  // Stage one
  input  logic signed [25:0] dump_i,
  input  logic signed [25:0] dump_q,
  input  logic [7:0]         angle,

  // Stage three
  output logic signed [27:0] rotated_i,
  output logic signed [27:0] rotated_q
);

  // Sum width: |I c + Q s + 64| stays below 2^33. Stage two adds the low bits, stage
  // three the high bits from SPLIT up.
  localparam int WIDTH = 34;
  localparam int ROWS = 9;
  localparam int SPLIT = 13;
  localparam int HIGH = WIDTH - SPLIT;

  logic [8:0]                 sine;
  logic [8:0]                 cosine;
  logic [3:0][2:0]            cosine_digits;
  logic [3:0][2:0]            sine_digits;
  logic [ROWS-1:0][WIDTH-1:0] rows_i;
  logic [ROWS-1:0][WIDTH-1:0] rows_q;
  logic [5:0][WIDTH-1:0]      stage2_i;
  logic [5:0][WIDTH-1:0]      stage2_q;
  logic [1:0][WIDTH-1:0]      pair_i;
  logic [1:0][WIDTH-1:0]      pair_q;
  logic [SPLIT:0]             low_i;
  logic [SPLIT:0]             low_q;
  logic [HIGH-1:0]            stage3_sum_i;
  logic [HIGH-1:0]            stage3_carry_i;
  logic [HIGH-1:0]            stage3_sum_q;
  logic [HIGH-1:0]            stage3_carry_q;
  logic [SPLIT:7]             stage3_low_i;
  logic [SPLIT:7]             stage3_low_q;
  logic [HIGH-1:0]            high_i;
  logic [HIGH-1:0]            high_q;

  // Look up sine and cosine
  corr_sine_table u_table (
    .angle  (angle),
    .sine   (sine),
    .cosine (cosine)
  );

  // Form the digit rows of I c + Q s and of Q c - I s, with the rounding constant
  assign cosine_digits = booth(cosine);
  assign sine_digits = booth(sine);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rows_i[k] = row(dump_i, cosine_digits[k], 1'b0, k);
      rows_i[4 + k] = row(dump_q, sine_digits[k], 1'b0, k);
      rows_q[k] = row(dump_q, cosine_digits[k], 1'b0, k);
      rows_q[4 + k] = row(dump_i, sine_digits[k], 1'b1, k);
    end
    rows_i[8] = ones(cosine_digits, sine_digits, 1'b0);
    rows_q[8] = ones(cosine_digits, sine_digits, 1'b1);
  end

  // Reduce nine rows to six in stage one
  always_ff @(posedge clk) begin
    stage2_i <= {carry_save(rows_i[0], rows_i[1], rows_i[2]),
                 carry_save(rows_i[3], rows_i[4], rows_i[5]),
                 carry_save(rows_i[6], rows_i[7], rows_i[8])};
    stage2_q <= {carry_save(rows_q[0], rows_q[1], rows_q[2]),
                 carry_save(rows_q[3], rows_q[4], rows_q[5]),
                 carry_save(rows_q[6], rows_q[7], rows_q[8])};
  end

  // Reduce six words to two in stage two, and add their low bits
  assign pair_i = reduce(stage2_i);
  assign pair_q = reduce(stage2_q);
  assign low_i = {1'b0, pair_i[1][SPLIT-1:0]} + {1'b0, pair_i[0][SPLIT-1:0]};
  assign low_q = {1'b0, pair_q[1][SPLIT-1:0]} + {1'b0, pair_q[0][SPLIT-1:0]};

  always_ff @(posedge clk) begin
    stage3_sum_i <= pair_i[1][WIDTH-1:SPLIT];
    stage3_carry_i <= pair_i[0][WIDTH-1:SPLIT];
    stage3_low_i <= {low_i[SPLIT], low_i[SPLIT-1:7]};
    stage3_sum_q <= pair_q[1][WIDTH-1:SPLIT];
    stage3_carry_q <= pair_q[0][WIDTH-1:SPLIT];
    stage3_low_q <= {low_q[SPLIT], low_q[SPLIT-1:7]};
  end

  // Add the high bits in stage three, with the low carry in
  corr_prefix_adder #(
    .WIDTH (HIGH)
  ) u_high_i (
    .a        (stage3_sum_i),
    .b        (stage3_carry_i),
    .carry_in (stage3_low_i[SPLIT]),
    .sum      (high_i)
  );

  corr_prefix_adder #(
    .WIDTH (HIGH)
  ) u_high_q (
    .a        (stage3_sum_q),
    .b        (stage3_carry_q),
    .carry_in (stage3_low_q[SPLIT]),
    .sum      (high_q)
  );

  assign rotated_i = {high_i[HIGH-1], high_i, stage3_low_i[SPLIT-1:7]};
  assign rotated_q = {high_q[HIGH-1], high_q, stage3_low_q[SPLIT-1:7]};

  // Digits of a value from -128 to 128 as negate, one and two
  function automatic logic [3:0][2:0] booth(input logic [8:0] value);
    logic low;
    logic [2:0] digit;
    for (int k = 0; k < 4; k++) begin
      low = (k == 0) ? 1'b0 : value[2 * k - 1];
      digit[2] = value[2 * k + 1];
      digit[1] = value[2 * k] ^ low;
      digit[0] = (value[2 * k + 1] && !value[2 * k] && !low)
                 || (!value[2 * k + 1] && value[2 * k] && low);
      booth[k] = digit;
    end
    // 128 has no 8-bit form, so its top digit is +2 rather than -2
    if (!value[8] && value[7]) begin
      booth[3][2] = 1'b0;
    end
  endfunction

  // One digit times a dump value, inverted when negative; the +1 goes into the last row
  function automatic logic [WIDTH-1:0] row(input logic signed [25:0] value,
                                           input logic [2:0] digit, input logic flip,
                                           input int k);
    logic [WIDTH-1:0] magnitude;
    if (digit[0]) begin
      magnitude = WIDTH'(value) << 1;
    end else if (digit[1]) begin
      magnitude = WIDTH'(value);
    end else begin
      magnitude = '0;
    end
    row = (magnitude ^ {WIDTH{digit[2] ^ flip}}) << (2 * k);
  endfunction

  // The +1 of every inverted row, two per digit position, and 64 for rounding
  function automatic logic [WIDTH-1:0] ones(input logic [3:0][2:0] first,
                                            input logic [3:0][2:0] second,
                                            input logic flip);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0] first_digit;
    logic [2:0] second_digit;
    /* verilator lint_on UNUSEDSIGNAL */
    ones = '0;
    for (int k = 0; k < 4; k++) begin
      first_digit = first[k];
      second_digit = second[k];
      ones[2 * k +: 2] = 2'(first_digit[2]) + 2'(second_digit[2] ^ flip) + 2'(k == 3);
    end
  endfunction

  function automatic logic [2*WIDTH-1:0] carry_save(input logic [WIDTH-1:0] a,
                                                    input logic [WIDTH-1:0] b,
                                                    input logic [WIDTH-1:0] c);
    carry_save = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic [1:0][WIDTH-1:0] reduce(input logic [5:0][WIDTH-1:0] value);
    logic [3:0][WIDTH-1:0] level2;
    logic [1:0][WIDTH-1:0] level3;
    level2 = {carry_save(value[5], value[4], value[3]), carry_save(value[2], value[1], value[0])};
    level3 = carry_save(level2[3], level2[2], level2[1]);
    reduce = carry_save(level3[1], level3[0], level2[0]);
  endfunction

endmodule
