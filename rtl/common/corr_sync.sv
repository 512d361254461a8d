// Multi-bit level synchroniser

module corr_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage0;
  logic [WIDTH-1:0] sync_stage1;

  always_ff @(posedge clk) begin
    sync_stage0 <= d;
    sync_stage1 <= sync_stage0;
  end

  // Add stages beyond the second on request
  if (STAGES > 2) begin : g_extra
    logic [WIDTH-1:0] sync_extra [STAGES-2];

    always_ff @(posedge clk) begin
      sync_extra[0] <= sync_stage1;
      for (int i = 1; i < STAGES - 2; i++) begin
        sync_extra[i] <= sync_extra[i-1];
      end
    end

    assign q = sync_extra[STAGES-3];
  end else begin : g_two
    assign q = sync_stage1;
  end

endmodule
