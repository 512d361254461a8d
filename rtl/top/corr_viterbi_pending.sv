// Decoder pending pairs

module corr_viterbi_pending #(
  parameter int CHANNELS = 96
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        symbol_valid,
  input  logic [6:0]  symbol_channel,
  input  logic [15:0] symbol_soft0,
  input  logic [15:0] symbol_soft1,
  input  logic [3:0]  shift,

  input  logic        pop,
  output logic        head_valid,
  output logic [6:0]  head_channel,
  output logic [2:0]  head_symbol0,
  output logic [2:0]  head_symbol1,

  output logic        overrun,
  output logic        empty
);

  logic [2:0]          symbol0;
  logic [2:0]          symbol1;
  logic                arrival_valid;
  logic [6:0]          arrival_channel;
  logic [5:0]          arrival_symbols;
  logic [5:0]          entry [CHANNELS];
  logic [CHANNELS-1:0] pending;
  logic [CHANNELS-1:0] after_head;
  logic                after_found;
  logic [6:0]          after_index;
  logic                any_found;
  logic [6:0]          any_index;
  logic                pick_fresh;
  logic                pick_found;
  logic [6:0]          pick_index;

  // Quantise both symbols at the port
  corr_viterbi_quantiser u_quantise0 (
    .value  (symbol_soft0),
    .shift  (shift),
    .symbol (symbol0)
  );

  corr_viterbi_quantiser u_quantise1 (
    .value  (symbol_soft1),
    .shift  (shift),
    .symbol (symbol1)
  );

  // Register the arrival
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= symbol_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_valid) begin
      arrival_channel <= symbol_channel;
      arrival_symbols <= {symbol0, symbol1};
    end
  end

  // Write the channel's own entry from the shared arrival bus
  for (genvar c = 0; c < CHANNELS; c++) begin : g_entry
    logic       entry_clk;
    logic [5:0] stored;

    corr_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrival_valid && (arrival_channel == 7'(c))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= arrival_symbols;
    end

    assign entry[c] = stored;
  end

  // Mark a channel pending from its arrival until the engine takes it. An
  // arrival in the cycle of the pop stays pending, because the engine takes
  // the older entry at that edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (arrival_valid && (arrival_channel == 7'(c))) begin
          pending[c] <= 1'b1;
        end else if (pop && (head_channel == 7'(c))) begin
          pending[c] <= 1'b0;
        end
      end
    end
  end

  assign overrun = arrival_valid
                && pending[arrival_channel]
                && !(pop && (head_channel == arrival_channel));

  assign empty = !arrival_valid && (pending == '0);

  // Search round robin from the channel after the last one taken
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      after_head[c] = pending[c] && (7'(c) > head_channel);
    end
  end

  corr_first_set #(
    .WIDTH (CHANNELS),
    .BITS  (7)
  ) u_after (
    .request (after_head),
    .found   (after_found),
    .index   (after_index)
  );

  corr_first_set #(
    .WIDTH (CHANNELS),
    .BITS  (7)
  ) u_any (
    .request (pending),
    .found   (any_found),
    .index   (any_index)
  );

  // Register the pick. Only a pick made while the head was empty is used,
  // because the head's own channel stays pending until the pop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_fresh <= 1'b0;
      pick_found <= 1'b0;
    end else begin
      pick_fresh <= !head_valid;
      pick_found <= any_found;
    end
  end

  always_ff @(posedge clk) begin
    pick_index <= after_found ? after_index : any_index;
  end

  // Load the head from a fresh pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_channel <= 7'd0;
    end else if (pop) begin
      head_valid <= 1'b0;
    end else if (!head_valid && pick_fresh && pick_found) begin
      head_valid <= 1'b1;
      head_channel <= pick_index;
    end
  end

  assign head_symbol0 = entry[head_channel][5:3];
  assign head_symbol1 = entry[head_channel][2:0];

endmodule
