// Decoder symbol queue

module corr_viterbi_queue #(
  parameter int DEPTH = 6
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

  output logic        refused_valid,
  output logic [6:0]  refused_channel,
  output logic        refused_sign0,
  output logic        refused_sign1,
  output logic        empty
);

  localparam int POINTER = $clog2(DEPTH);

  logic [2:0]            symbol0;
  logic [2:0]            symbol1;
  logic [12:0]           entry [DEPTH];
  logic [POINTER-1:0]    write_pointer;
  logic [POINTER-1:0]    read_pointer;
  logic [POINTER:0]      count;
  logic                  accept;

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

  // Store the pair unless the queue is full
  assign accept = symbol_valid && ((count != DEPTH[POINTER:0]) || pop);

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [12:0] stored;

    corr_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && (write_pointer == POINTER'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {symbol_channel, symbol0, symbol1};
    end

    assign entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + (POINTER+1)'(accept) - (POINTER+1)'(pop);
    end
  end

  assign head_valid = (count != '0);
  assign head_channel = entry[read_pointer][12:6];
  assign head_symbol0 = entry[read_pointer][5:3];
  assign head_symbol1 = entry[read_pointer][2:0];
  assign empty = (count == '0);

  // Answer a refused pair with its own hard decisions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_valid <= 1'b0;
    end else begin
      refused_valid <= symbol_valid && !accept;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_valid && !accept) begin
      refused_channel <= symbol_channel;
      refused_sign0 <= symbol_soft0[15];
      refused_sign1 <= symbol_soft1[15];
    end
  end

endmodule
