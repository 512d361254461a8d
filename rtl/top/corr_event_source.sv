// Event words for the result stream

module corr_event_source (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [31:0]  turn_count,

  // Skip turns
  input  logic         skip_event,
  input  logic [31:0]  skip_turn,
  input  logic [2:0]   skip_discarded,
  input  logic [3:0]   skip_steps,
  input  logic         skip_resume,

  // Mode change and overflow
  input  logic         mode_event,
  input  logic         mode,
  input  logic         overflow,

  // Result source
  output logic         result_valid,
  output logic [127:0] result_data,
  input  logic         result_ready,
  output logic         lost
);

  localparam logic [3:0] KIND_EVENT = 4'd4;
  localparam logic [3:0] CODE_SKIP = 4'd1;
  localparam logic [3:0] CODE_MODE = 4'd2;
  localparam logic [3:0] CODE_OVERFLOW = 4'd3;

  logic        skip_pending;
  logic [31:0] skip_pending_turn;
  logic [8:0]  skip_pending_payload;
  logic        mode_pending;
  logic [31:0] mode_pending_turn;
  logic        mode_pending_mode;
  logic [15:0] overflow_count;
  logic        free;
  logic        take_skip;
  logic        take_mode;
  logic        take_overflow;
  logic [3:0]  out_code;
  logic [31:0] out_turn;
  logic [15:0] out_payload;

  assign free = ~result_valid | result_ready;
  assign take_skip = free & skip_pending;
  assign take_mode = free & ~skip_pending & mode_pending;
  assign take_overflow = free & ~skip_pending & ~mode_pending & (overflow_count != 16'd0);

  // Hold one event of each code
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_pending <= 1'b0;
      mode_pending <= 1'b0;
      overflow_count <= 16'd0;
      lost <= 1'b0;
    end else begin
      if (skip_event) begin
        skip_pending <= 1'b1;
      end else if (take_skip) begin
        skip_pending <= 1'b0;
      end

      if (mode_event) begin
        mode_pending <= 1'b1;
      end else if (take_mode) begin
        mode_pending <= 1'b0;
      end

      if (overflow && take_overflow) begin
        overflow_count <= 16'd1;
      end else if (overflow && (overflow_count != 16'hFFFF)) begin
        overflow_count <= overflow_count + 16'd1;
      end else if (take_overflow) begin
        overflow_count <= 16'd0;
      end

      // Flag an event that finds its own code still pending
      lost <= (skip_event && skip_pending && !take_skip) || (mode_event && mode_pending && !take_mode);
    end
  end

  // Keep a pending event until it is taken
  always_ff @(posedge clk) begin
    if (skip_event && (!skip_pending || take_skip)) begin
      skip_pending_turn <= skip_turn;
      skip_pending_payload <= {skip_resume, 1'b0, skip_discarded, skip_steps};
    end
    if (mode_event && (!mode_pending || take_mode)) begin
      mode_pending_turn <= turn_count;
      mode_pending_mode <= mode;
    end
  end

  // Load the output word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (take_skip || take_mode || take_overflow) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_skip) begin
      out_code <= CODE_SKIP;
      out_turn <= skip_pending_turn;
      out_payload <= {7'd0, skip_pending_payload};
    end else if (take_mode) begin
      out_code <= CODE_MODE;
      out_turn <= mode_pending_turn;
      out_payload <= {15'd0, mode_pending_mode};
    end else if (take_overflow) begin
      out_code <= CODE_OVERFLOW;
      out_turn <= turn_count;
      out_payload <= overflow_count;
    end
  end

  assign result_data = {KIND_EVENT, 7'd0, 5'd0, out_code, 12'd0, out_turn, 48'd0, out_payload};

endmodule
