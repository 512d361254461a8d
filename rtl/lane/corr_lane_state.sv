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

  // Configuration writes and frequency shadows
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0][9:0]   setting_write,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]        write_value,
  input  logic [11:0][31:0]  cfg_carr_freq,
  input  logic [11:0][31:0]  cfg_code_freq,
  input  logic [11:0][7:0]   memory_bits,

  // Per-slot views
  output logic [11:0][3:0]   fetch_low,
  output logic [11:0]        fetch_half,
  output logic [11:0][7:0]   epoch_count,
  output logic [11:0][1:0]   stream,
  output logic [11:0][2:0]   carr_index,
  output logic [11:0][31:0]  carr_phase,
  output logic [11:0][31:0]  code_phase,
  output logic [11:0][13:0]  code_len,
  output logic [11:0][83:0]  gold_cfg,
  output logic [11:0][7:0]   spacing,
  output logic [11:0]        source,
  output logic [11:0]        boc,

  // Slot read: select in the load stage, data in S1
  input  logic [3:0]         load_slot,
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
    logic        position_enable;
    logic        freq_enable;
    logic        carr_phase_clk;
    logic        code_phase_clk;
    logic        position_clk;
    logic        state_clk;
    logic        freq_clk;
    logic        ctrl_clk;
    logic        code_len_clk;
    logic        gold_r1_clk;
    logic        gold_r2_data_clk;
    logic        gold_r2_pilot_clk;
    logic        spacing_clk;
    logic [31:0] carr_phase_q;
    logic [31:0] code_phase_q;
    logic [13:0] fetch_q;
    logic        fetch_half_q;
    logic [7:0]  epoch_q;
    logic [41:0] gold_q;
    logic [4:0]  window_q;
    logic [13:0] code_len_q;
    logic [27:0] gold_r1_q;
    logic [27:0] gold_r2_data_q;
    logic [27:0] gold_r2_pilot_q;
    logic [7:0]  spacing_q;
    logic        source_q;
    logic [1:0]  stream_q;
    logic        boc_q;
    logic [31:0] carr_freq_q;
    logic [31:0] code_freq_q;

    assign write_back      = s3_valid & (s3_slot == 4'(s));
    assign position_enable = write_back | load[s] | ~rst_n;
    assign freq_enable     = (write_back & s3_epoch) | load[s];

    // Gate each group by its own write condition. Write-back and configuration
    // writes never meet, because a slot takes writes only while it is stopped.
    corr_clock_gate u_gate_carr_phase (
      .clk         (clk),
      .enable      (write_back | setting_write[s][2] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (carr_phase_clk)
    );

    corr_clock_gate u_gate_code_phase (
      .clk         (clk),
      .enable      (write_back | setting_write[s][4] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (code_phase_clk)
    );

    corr_clock_gate u_gate_position (
      .clk         (clk),
      .enable      (position_enable),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    corr_clock_gate u_gate_state (
      .clk         (clk),
      .enable      (write_back),
      .test_enable (scan_en),
      .gated_clk   (state_clk)
    );

    corr_clock_gate u_gate_freq (
      .clk         (clk),
      .enable      (freq_enable),
      .test_enable (scan_en),
      .gated_clk   (freq_clk)
    );

    corr_clock_gate u_gate_ctrl (
      .clk         (clk),
      .enable      (setting_write[s][0] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (ctrl_clk)
    );

    corr_clock_gate u_gate_code_len (
      .clk         (clk),
      .enable      (setting_write[s][5] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (code_len_clk)
    );

    corr_clock_gate u_gate_gold_r1 (
      .clk         (clk),
      .enable      (setting_write[s][6] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gold_r1_clk)
    );

    corr_clock_gate u_gate_gold_r2_data (
      .clk         (clk),
      .enable      (setting_write[s][7] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gold_r2_data_clk)
    );

    corr_clock_gate u_gate_gold_r2_pilot (
      .clk         (clk),
      .enable      (setting_write[s][8] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (gold_r2_pilot_clk)
    );

    corr_clock_gate u_gate_spacing (
      .clk         (clk),
      .enable      (setting_write[s][9] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (spacing_clk)
    );

    // Phases: written while stopped, advanced while running
    always_ff @(posedge carr_phase_clk) begin
      carr_phase_q <= write_back ? wb_carr_phase : write_value;
    end

    always_ff @(posedge code_phase_clk) begin
      code_phase_q <= write_back ? wb_code_phase : write_value;
    end

    // Fetch index and epoch count: start values on a load
    always_ff @(posedge position_clk) begin
      if (load[s]) begin
        fetch_q      <= 14'd2;
        fetch_half_q <= 1'b0;
        epoch_q      <= 8'd0;
      end else begin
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

    // Frequencies from their shadows
    always_ff @(posedge freq_clk) begin
      carr_freq_q <= cfg_carr_freq[s];
      code_freq_q <= cfg_code_freq[s];
    end

    // Settings
    always_ff @(posedge ctrl_clk) begin
      source_q <= write_value[1];
      stream_q <= write_value[3:2];
      boc_q    <= write_value[4];
    end

    always_ff @(posedge code_len_clk) begin
      code_len_q <= write_value[13:0];
    end

    always_ff @(posedge gold_r1_clk) begin
      gold_r1_q <= {write_value[29:16], write_value[13:0]};
    end

    always_ff @(posedge gold_r2_data_clk) begin
      gold_r2_data_q <= {write_value[29:16], write_value[13:0]};
    end

    always_ff @(posedge gold_r2_pilot_clk) begin
      gold_r2_pilot_q <= {write_value[29:16], write_value[13:0]};
    end

    always_ff @(posedge spacing_clk) begin
      spacing_q <= write_value[7:0];
    end

    assign fetch_low[s]   = fetch_q[3:0];
    assign fetch_half[s]  = fetch_half_q;
    assign epoch_count[s] = epoch_q;
    assign stream[s]      = stream_q;
    assign carr_index[s]  = carr_phase_q[31:29];
    assign carr_phase[s]  = carr_phase_q;
    assign code_phase[s]  = code_phase_q;
    assign code_len[s]    = code_len_q;
    assign gold_cfg[s]    = {gold_r2_pilot_q, gold_r2_data_q, gold_r1_q};
    assign spacing[s]     = spacing_q;
    assign source[s]      = source_q;
    assign boc[s]         = boc_q;

    assign entries[s] = {carr_phase_q, code_phase_q, fetch_q, fetch_half_q, epoch_q,
                         gold_q, window_q, code_len_q, gold_cfg[s], spacing_q, source_q,
                         boc_q, carr_freq_q, code_freq_q, memory_bits[s]};
  end

  corr_lane_read_mux #(
    .WIDTH (WIDTH)
  ) u_read (
    .clk     (clk),
    .select  (load_slot),
    .entries (entries),
    .data    (word)
  );

  assign {rd_carr_phase, rd_code_phase, rd_fetch, rd_fetch_half, rd_epoch_count,
          rd_gold, rd_window, rd_code_len, rd_gold_cfg, rd_spacing, rd_source,
          rd_boc, rd_carr_freq, rd_code_freq, rd_memory} = word;

endmodule
