// Per-slot live state

module corr_lane_state (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Loads and write-back
  input  logic [11:0]        load,
  input  logic               s3_valid,
  input  logic [3:0]         s3_slot,
  input  logic               s3_epoch,
  input  logic [31:0]        wb_carr_phase,
  input  logic [31:0]        wb_code_phase,
  input  logic [13:0]        wb_fetch,
  input  logic               wb_fetch_half,
  input  logic [7:0]         wb_epoch_count,
  input  logic [41:0]        wb_gold,
  input  logic [4:0]         wb_window,

  // Configuration
  input  logic [11:0][31:0]  cfg_carr_freq,
  input  logic [11:0][31:0]  cfg_carr_phase,
  input  logic [11:0][31:0]  cfg_code_freq,
  input  logic [11:0][31:0]  cfg_code_phase,
  input  logic [11:0][13:0]  cfg_code_len,
  input  logic [11:0][83:0]  cfg_gold,
  input  logic [11:0][7:0]   cfg_spacing,
  input  logic [11:0]        cfg_source,
  input  logic [11:0][1:0]   cfg_stream,
  input  logic [11:0]        cfg_boc,
  input  logic [11:0][7:0]   memory_bits,

  // Per-slot views
  output logic [11:0][3:0]   fetch_low,
  output logic [11:0]        fetch_half,
  output logic [11:0][7:0]   epoch_count,
  output logic [11:0][1:0]   stream,
  output logic [11:0][2:0]   carr_index,

  // Slot read: select in S0, data in S1
  input  logic [3:0]         s0_slot,
  output logic [31:0]        rd_carr_phase,
  output logic [31:0]        rd_code_phase,
  output logic [13:0]        rd_fetch,
  output logic               rd_fetch_half,
  output logic [7:0]         rd_epoch_count,
  output logic [41:0]        rd_gold,
  output logic [4:0]         rd_window,
  output logic [13:0]        rd_code_len,
  output logic [83:0]        rd_gold_cfg,
  output logic [7:0]         rd_spacing,
  output logic               rd_source,
  output logic               rd_boc,
  output logic [31:0]        rd_carr_freq,
  output logic [31:0]        rd_code_freq,
  output logic [7:0]         rd_memory
);

  localparam int WIDTH = 314;

  logic [11:0][WIDTH-1:0] entries;
  logic [WIDTH-1:0]       word;
  logic [7:0]             epoch_write;

  // Epoch counts read in STATUS clear during reset
  assign epoch_write = rst_n ? wb_epoch_count : 8'd0;

  for (genvar s = 0; s < 12; s++) begin : g_slot
    logic        write_back;
    logic        phase_enable;
    logic        freq_enable;
    logic        phase_clk;
    logic        state_clk;
    logic        config_clk;
    logic        freq_clk;
    logic [31:0] carr_phase_q;
    logic [31:0] code_phase_q;
    logic [13:0] fetch_q;
    logic        fetch_half_q;
    logic [7:0]  epoch_q;
    logic [41:0] gold_q;
    logic [4:0]  window_q;
    logic [13:0] code_len_q;
    logic [83:0] gold_cfg_q;
    logic [7:0]  spacing_q;
    logic        source_q;
    logic [1:0]  stream_q;
    logic        boc_q;
    logic [31:0] carr_freq_q;
    logic [31:0] code_freq_q;

    assign write_back   = s3_valid & (s3_slot == 4'(s));
    assign phase_enable = write_back | load[s] | ~rst_n;
    assign freq_enable  = (write_back & s3_epoch) | load[s];

    // Gate each group by its own write condition
    corr_clock_gate u_gate_phase (
      .clk         (clk),
      .enable      (phase_enable),
      .test_enable (scan_en),
      .gated_clk   (phase_clk)
    );

    corr_clock_gate u_gate_state (
      .clk         (clk),
      .enable      (write_back),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    corr_clock_gate u_gate_config (
      .clk         (clk),
      .enable      (load[s]),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    corr_clock_gate u_gate_freq (
      .clk         (clk),
      .enable      (freq_enable),
      .test_enable (scan_en),
      .gated_clk   (freq_clk)
    );

    // Phases, fetch index and epoch count: start values on a load
    always_ff @(posedge phase_clk) begin
      if (load[s]) begin
        carr_phase_q <= cfg_carr_phase[s];
        code_phase_q <= cfg_code_phase[s];
        fetch_q      <= 14'd2;
        fetch_half_q <= 1'b0;
        epoch_q      <= 8'd0;
      end else begin
        carr_phase_q <= wb_carr_phase;
        code_phase_q <= wb_code_phase;
        fetch_q      <= wb_fetch;
        fetch_half_q <= wb_fetch_half;
        epoch_q      <= epoch_write;
      end
    end

    // Generator registers and chip window
    always_ff @(posedge state_clk) begin
      gold_q   <= wb_gold;
      window_q <= wb_window;
    end

    // Settings held for the run
    always_ff @(posedge config_clk) begin
      code_len_q <= cfg_code_len[s];
      gold_cfg_q <= cfg_gold[s];
      spacing_q  <= cfg_spacing[s];
      source_q   <= cfg_source[s];
      stream_q   <= cfg_stream[s];
      boc_q      <= cfg_boc[s];
    end

    // Frequencies from their shadows
    always_ff @(posedge freq_clk) begin
      carr_freq_q <= cfg_carr_freq[s];
      code_freq_q <= cfg_code_freq[s];
    end

    assign fetch_low[s]   = fetch_q[3:0];
    assign fetch_half[s]  = fetch_half_q;
    assign epoch_count[s] = epoch_q;
    assign stream[s]      = stream_q;
    assign carr_index[s]  = carr_phase_q[31:29];

    assign entries[s] = {carr_phase_q, code_phase_q, fetch_q, fetch_half_q, epoch_q,
                         gold_q, window_q, code_len_q, gold_cfg_q, spacing_q, source_q,
                         boc_q, carr_freq_q, code_freq_q, memory_bits[s]};
  end

  corr_lane_read_mux #(
    .WIDTH (WIDTH)
  ) u_read (
    .clk     (clk),
    .select  (s0_slot),
    .entries (entries),
    .data    (word)
  );

  assign {rd_carr_phase, rd_code_phase, rd_fetch, rd_fetch_half, rd_epoch_count,
          rd_gold, rd_window, rd_code_len, rd_gold_cfg, rd_spacing, rd_source,
          rd_boc, rd_carr_freq, rd_code_freq, rd_memory} = word;

endmodule
