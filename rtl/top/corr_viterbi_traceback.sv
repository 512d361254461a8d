// Survivor traceback

module corr_viterbi_traceback (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [6:0]   start_channel,
  input  logic [4:0]   start_step,
  input  logic [5:0]   start_state,
  input  logic         start_align,
  output logic         busy,

  output logic         survivor_read,
  output logic [1:0]   survivor_macro,
  output logic [7:0]   survivor_address,
  input  logic [255:0] survivor_data,

  output logic         word_load,
  output logic [6:0]   word_channel,
  output logic [4:0]   word_step,
  output logic         word_align,
  output logic [3:0]   word_bits
);

  logic [2:0] row;
  logic [2:0] rows_done;
  logic [2:0] phase;
  logic [5:0] state;
  logic [1:0] slot;
  logic       decision;
  logic       finish;

  // Walk the newest row first: one read, then four steps from the held output
  assign slot = 2'd0 - phase[1:0];
  assign decision = survivor_data[{slot, state}];
  assign finish = (phase == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= 3'd0;
    end else if (start) begin
      busy <= 1'b1;
      phase <= 3'd0;
    end else if (busy) begin
      if (phase == 3'd4) begin
        phase <= (rows_done == 3'd7) ? 3'd5 : 3'd1;
      end else if (finish) begin
        busy <= 1'b0;
      end else begin
        phase <= phase + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      word_channel <= start_channel;
      word_step <= start_step;
      word_align <= start_align;
      row <= start_step[4:2];
      rows_done <= 3'd0;
      state <= start_state;
    end else if (busy && (phase != 3'd0) && !finish) begin
      state <= {state[4:0], decision};
      if (rows_done == 3'd7) begin
        word_bits[slot] <= state[5];
      end
      if (phase == 3'd4) begin
        row <= row - 3'd1;
        rows_done <= rows_done + 3'd1;
      end
    end
  end

  // Read a row at the start and with the last step of the previous row
  assign survivor_read = busy && ((phase == 3'd0) || ((phase == 3'd4) && (rows_done != 3'd7)));
  assign survivor_macro = word_channel[6:5];
  assign survivor_address = {word_channel[4:0], (phase == 3'd0) ? row : row - 3'd1};

  assign word_load = busy && finish;

endmodule
