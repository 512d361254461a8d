// Behavioural model of ICGx1_ASAP7_75t_R

module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // Follow the enable while CLK is low, hold it while CLK is high
  /* verilator lint_off LATCH */
  always @* begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
