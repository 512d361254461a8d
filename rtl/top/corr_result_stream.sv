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
  logic                  take;
  logic                  word_valid;
  logic                  taken;
  logic                  load;
  logic                  load_empty;
  logic                  load_taken;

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

  // Take a word while the stage is free.
  // The stage is judged from its own flop, so res_ready never reaches a source.
  assign take = grant_valid & ~staged_valid;

  always_comb begin
    source_ready = '0;
    if (take && rst_n) begin
      source_ready[grant] = 1'b1;
    end
  end

  // Offer a word until it is taken
  assign taken = res_valid & res_ready;
  assign empty = ~res_valid;

  // Load the output register from the stage, or from the taken word when the stage is free.
  // res_ready arrives late, so it joins the load through one gate.
  assign word_valid = staged_valid | take;
  assign load_empty = word_valid & ~res_valid & ~hold;
  assign load_taken = word_valid & res_valid & ~hold;
  assign load = load_empty | (load_taken & res_ready);

  // Keep a taken word that the output register cannot load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      pointer <= '0;
    end else begin
      if (take) begin
        pointer <= grant + 1'b1;
      end
      if (load) begin
        staged_valid <= 1'b0;
      end else if (take) begin
        staged_valid <= 1'b1;
      end
    end
  end

  // Capture every taken word, so that the enable stays clear of res_ready
  always_ff @(posedge clk) begin
    if (take) begin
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
      res_data <= staged_valid ? staged_data : source_data[grant];
    end
  end

endmodule
