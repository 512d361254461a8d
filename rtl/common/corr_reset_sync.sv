// Reset synchroniser

module corr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic sync_stage0;
  logic sync_stage1;

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage0 <= 1'b0;
      sync_stage1 <= 1'b0;
    end else begin
      sync_stage0 <= 1'b1;
      sync_stage1 <= sync_stage0;
    end
  end

  assign rst_n_sync = sync_stage1;

endmodule
