// Dump registers

module corr_lane_dump_bank #(
  parameter int TAPS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       s3_valid,
  input  logic [3:0]                 s3_slot,
  input  logic                       s3_epoch,
  input  logic [7:0]                 s3_epoch_count,
  input  logic [TAPS*52-1:0]         s3_sums,
  input  logic                       release_valid,
  input  logic [3:0]                 release_slot,

  output logic                       copy,
  output logic                       lost,
  output logic [11:0]                full,
  output logic [11:0][TAPS*52+7:0]   bank
);

  // Copy at an epoch unless the previous dump is still waiting
  assign copy = s3_valid & s3_epoch & ~full[s3_slot];
  assign lost = s3_valid & s3_epoch & full[s3_slot];

  for (genvar s = 0; s < 12; s++) begin : g_slot
    logic copy_slot;
    logic                 bank_clk;
    logic [TAPS*52+7:0]   bank_q;

    assign copy_slot = copy & (s3_slot == 4'(s));

    corr_clock_gate u_gate (
      .clk         (clk),
      .enable      (copy_slot),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank_q <= {s3_epoch_count, s3_sums};
    end

    assign bank[s] = bank_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        full[s] <= 1'b0;
      end else if (copy_slot) begin
        full[s] <= 1'b1;
      end else if (release_valid && release_slot == 4'(s)) begin
        full[s] <= 1'b0;
      end
    end
  end

endmodule
