// Core register bus decoder

module corr_register_map (
  input  logic             clk,
  input  logic             rst_n,

  // From the bridge
  input  logic             reg_request,
  input  logic [15:0]      reg_address,
  output logic             reg_ack,
  output logic [31:0]      reg_read_data,
  output logic             reg_error,

  // Targets: global, memory code, collector, decoder, sync, lane slots
  output logic [5:0]       target_request,
  input  logic [5:0]       target_ack,
  input  logic [5:0][31:0] target_read_data,
  input  logic [5:0]       target_error
);

  localparam int GLOBAL    = 0;
  localparam int MEMCODE   = 1;
  localparam int COLLECTOR = 2;
  localparam int DECODER   = 3;
  localparam int SYNC      = 4;
  localparam int LANE      = 5;

  logic [5:0] hit;
  logic       unmapped;

  // Decode the address map
  always_comb begin
    hit = 6'd0;
    hit[GLOBAL] = (reg_address < 16'h0040);
    hit[MEMCODE] = (reg_address >= 16'h0040) && (reg_address < 16'h0060);
    hit[COLLECTOR] = ((reg_address >= 16'h0080) && (reg_address < 16'h0100))
                  || ((reg_address >= 16'h3000) && (reg_address < 16'h3C00));
    hit[DECODER] = ((reg_address >= 16'h0100) && (reg_address < 16'h0180))
                || ((reg_address >= 16'h4000) && (reg_address < 16'h4C00));
    hit[SYNC] = (reg_address >= 16'h0180) && (reg_address < 16'h0200);
    hit[LANE] = (reg_address >= 16'h1000) && (reg_address < 16'h2800);
  end

  assign target_request = reg_request ? hit : 6'd0;

  // End an unmapped access with an error
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unmapped <= 1'b0;
    end else begin
      unmapped <= reg_request && (hit == 6'd0);
    end
  end

  // Merge the answers
  always_comb begin
    reg_ack = unmapped;
    reg_error = unmapped;
    reg_read_data = 32'd0;
    for (int target = 0; target < 6; target++) begin
      if (target_ack[target]) begin
        reg_ack = 1'b1;
        reg_error = reg_error | target_error[target];
        reg_read_data = reg_read_data | target_read_data[target];
      end
    end
  end

endmodule
