// Glitch-free core clock mux

module corr_clock_mux (
  input  logic clk_h,
  input  logic clk_l,
  input  logic scan_clk,
  input  logic clk_sel,
  input  logic scan_mode,
  input  logic rst_n,
  output logic clk_out
);

  logic enable_h_stage0;
  logic enable_h_stage1;
  logic enable_l_stage0;
  logic enable_l_stage1;
  logic request_h;
  logic request_l;
  logic gated_h;
  logic gated_l;
  logic clk_func;
  logic gated_func;
  logic gated_scan;
  logic func_enable;

  // Request each side only once the other side has let go
  assign request_h = (~clk_sel | ~rst_n) & ~enable_l_stage1;
  assign request_l = clk_sel & ~enable_h_stage1;

  // A reset must leave clk_h running, so that the synchronous resets behind the mux take effect and clk_sel
  // is known before the release. The H chain therefore takes reset as a request through its own
  // synchroniser rather than as an asynchronous set, which would start clk_h during a clk_l pulse.
  always_ff @(posedge clk_h) begin
    enable_h_stage0 <= request_h;
    enable_h_stage1 <= enable_h_stage0;
  end

  always_ff @(posedge clk_l or negedge rst_n) begin
    if (!rst_n) begin
      enable_l_stage0 <= 1'b0;
      enable_l_stage1 <= 1'b0;
    end else begin
      enable_l_stage0 <= request_l;
      enable_l_stage1 <= enable_l_stage0;
    end
  end

  // Gate both clocks and merge them
  ICGx1_ASAP7_75t_R u_gate_h (
    .CLK  (clk_h),
    .ENA  (enable_h_stage1),
    .SE   (1'b0),
    .GCLK (gated_h)
  );

  ICGx1_ASAP7_75t_R u_gate_l (
    .CLK  (clk_l),
    .ENA  (enable_l_stage1),
    .SE   (1'b0),
    .GCLK (gated_l)
  );

  OR2x2_ASAP7_75t_R u_or_func (
    .A (gated_h),
    .B (gated_l),
    .Y (clk_func)
  );

  // Select scan_clk in test
  assign func_enable = ~scan_mode;

  ICGx1_ASAP7_75t_R u_gate_func (
    .CLK  (clk_func),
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
