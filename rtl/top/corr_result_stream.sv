// Result stream arbiter and output register

module corr_result_stream #(
  parameter int SOURCES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      hold,

  // Sources
  input  logic [SOURCES-1:0]        source_valid,
  input  logic [SOURCES-1:0][127:0] source_data,
  output logic [SOURCES-1:0]        source_ready,

  // Output port
  output logic [127:0]              res_data,
  output logic                      res_valid,
  input  logic                      res_ready,
  output logic                      empty
);

  localparam int INDEX_BITS = $clog2(SOURCES);

  logic                  staged_valid;
  logic [127:0]          staged_data;
  logic [INDEX_BITS-1:0] pointer;
  logic [INDEX_BITS-1:0] grant;
  logic                  grant_valid;
  logic [SOURCES-1:0]    rotated;
  logic [INDEX_BITS-1:0] grant_offset;
  logic                  taken;
  logic                  load;
  logic                  load_empty;
  logic                  load_taken;
  logic                  refill;

  // Pick the first valid source at or after the pointer
  assign rotated = SOURCES'({source_valid, source_valid} >> pointer);

  always_comb begin
    grant_offset = '0;
    grant_valid = 1'b0;
    for (int k = SOURCES - 1; k >= 0; k--) begin
      if (rotated[k]) begin
        grant_offset = INDEX_BITS'(k);
        grant_valid = 1'b1;
      end
    end
  end

  assign grant = pointer + grant_offset;

  always_comb begin
    source_ready = '0;
    if (refill && rst_n) begin
      source_ready[grant] = 1'b1;
    end
  end

  // Offer a word until it is taken
  assign taken = res_valid & res_ready;
  assign empty = ~res_valid;

  // Refill the stage in the cycle that it loads the output register.
  // res_ready arrives late, so it joins each term through one gate.
  assign load_empty = staged_valid & ~res_valid & ~hold;
  assign load_taken = staged_valid & res_valid & ~hold;
  assign load = load_empty | (load_taken & res_ready);
  assign refill = grant_valid & (~staged_valid | load_empty | (load_taken & res_ready));

  // Stage the granted word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      pointer <= '0;
    end else if (refill) begin
      staged_valid <= 1'b1;
      pointer <= grant + 1'b1;
    end else if (load) begin
      staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      staged_data <= source_data[grant];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= 1'b1;
    end else if (taken) begin
      res_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      res_data <= staged_data;
    end
  end

endmodule
