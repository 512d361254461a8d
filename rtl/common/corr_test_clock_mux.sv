// Static test clock mux

module corr_test_clock_mux (
  input  logic clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_enable;
  logic gated_func;
  logic gated_scan;

  assign func_enable = ~scan_mode;

  ICGx1_ASAP7_75t_R u_gate_func (
    .CLK  (clk),
    .ENA  (func_enable),
    .SE   (1'b0),
    .GCLK (gated_func)
  );

  ICGx1_ASAP7_75t_R u_gate_scan (
    .CLK  (scan_clk),
    .ENA  (scan_mode),
    .SE   (1'b0),
    .GCLK (gated_scan)
  );

  OR2x2_ASAP7_75t_R u_or_out (
    .A (gated_func),
    .B (gated_scan),
    .Y (clk_out)
  );

endmodule
