// Correlator taps

module corr_lane_taps #(
  parameter int TAPS = 6
) (
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic [3:0]           s0_slot,
  input  logic [6:0]           s1_wipe_i,
  input  logic [6:0]           s1_wipe_q,
  input  logic                 s1_wipe_negate,
  input  logic                 s2_start,
  input  logic                 s2_accumulate,
  input  logic [TAPS-1:0]      s2_sign,
  input  logic                 s3_valid,
  input  logic [3:0]           s3_slot,
  input  logic                 s3_epoch,

  output logic [TAPS*52-1:0]   s3_sums
);

  localparam int WIDTH = TAPS * 52;

  logic [11:0][WIDTH-1:0] accumulators;
  logic [WIDTH-1:0]       stored;
  logic [WIDTH-1:0]       sums;
  logic [WIDTH-1:0]       write_data;
  logic [6:0]             s2_wipe_i;
  logic [6:0]             s2_wipe_q;
  logic                   s2_wipe_negate;

  always_ff @(posedge clk) begin
    s2_wipe_i      <= s1_wipe_i;
    s2_wipe_q      <= s1_wipe_q;
    s2_wipe_negate <= s1_wipe_negate;
  end

  corr_lane_read_mux #(
    .WIDTH (WIDTH)
  ) u_read (
    .clk     (clk),
    .select  (s0_slot),
    .entries (accumulators),
    .data    (stored)
  );

  // Add the signed product; a start clears, a skip turn adds nothing
  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    logic        negate;
    logic [6:0]  term_i;
    logic [6:0]  term_q;
    logic [25:0] base_i;
    logic [25:0] base_q;

    assign negate = s2_accumulate & (s2_sign[t] ^ s2_wipe_negate);
    assign term_i = s2_accumulate ? (s2_wipe_i ^ {7{negate}}) : 7'd0;
    assign term_q = s2_accumulate ? (s2_wipe_q ^ {7{negate}}) : 7'd0;
    assign base_i = s2_start ? 26'd0 : stored[52 * t +: 26];
    assign base_q = s2_start ? 26'd0 : stored[52 * t + 26 +: 26];

    assign sums[52 * t +: 26]      = base_i + {{19{term_i[6]}}, term_i} + {25'd0, negate};
    assign sums[52 * t + 26 +: 26] = base_q + {{19{term_q[6]}}, term_q} + {25'd0, negate};
  end

  always_ff @(posedge clk) begin
    s3_sums <= sums;
  end

  // Write back, cleared at an epoch
  assign write_data = s3_epoch ? '0 : s3_sums;

  for (genvar s = 0; s < 12; s++) begin : g_slot
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    corr_clock_gate u_gate (
      .clk         (clk),
      .enable      (s3_valid & (s3_slot == 4'(s))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign accumulators[s] = entry_q;
  end

endmodule
