// Slot configuration port

module corr_lane_cfg (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              cfg_valid_q,
  input  logic              cfg_write_q,
  input  logic [3:0]        cfg_slot_q,
  input  logic [3:0]        cfg_addr_q,
  input  logic [31:0]       cfg_wdata_q,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,

  // Frequency shadows
  output logic [11:0][31:0] carr_freq,
  output logic [11:0][31:0] code_freq,

  // Writes to the live settings of stopped slots
  output logic [11:0][9:0]  setting_write,
  output logic [31:0]       write_value,

  // CTRL writes
  output logic [11:0]       arm_write,
  output logic [11:0]       stop_write,
  output logic [11:0]       arm_request,

  // Live settings
  input  logic [11:0][31:0] carr_phase,
  input  logic [11:0][31:0] code_phase,
  input  logic [11:0][13:0] code_len,
  input  logic [11:0][83:0] gold,
  input  logic [11:0][7:0]  spacing,
  input  logic [11:0]       source,
  input  logic [11:0][1:0]  stream,
  input  logic [11:0]       boc,
  input  logic [11:0][3:0]  sat,

  // STATUS
  input  logic [11:0]       armed,
  input  logic [11:0]       running,
  input  logic [11:0]       stopping,
  input  logic [11:0]       dump_full,
  input  logic [11:0]       underrun,
  input  logic [11:0][7:0]  epoch_count,
  input  logic [11:0][7:0]  lost_count
);

  logic                    write;
  logic [11:0][10:0][31:0] fields;
  logic [11:0][10:0][31:0] terms;
  logic [11:0][31:0]       slot_words;
  logic                    read;
  logic [11:0][10:0]       choice;
  logic [11:0][10:0]       choice_q;
  logic [2:0][31:0]        group_q;
  logic [1:0]              valid_q;
  logic [1:0]              read_q;

  assign write = cfg_valid_q & cfg_write_q;

  // Registers clear during reset: every gate opens and the write value is zero
  assign write_value = rst_n ? cfg_wdata_q : 32'd0;

  for (genvar s = 0; s < 12; s++) begin : g_slot
    logic [9:0]  write_register;
    logic        carr_freq_clk;
    logic        code_freq_clk;
    logic [31:0] carr_freq_q;
    logic [31:0] code_freq_q;
    logic [27:0] gold_r1;
    logic [27:0] gold_r2_data;
    logic [27:0] gold_r2_pilot;
    logic        arm;

    for (genvar r = 0; r < 10; r++) begin : g_register
      assign write_register[r] = write & (cfg_slot_q == 4'(s)) & (cfg_addr_q == 4'(r));
    end

    // A running slot keeps its settings and phases; the frequencies go to shadows
    assign setting_write[s] = write_register & {10{~running[s]}} & 10'b11_1111_0101;

    corr_clock_gate u_gate_carr_freq (
      .clk         (clk),
      .enable      (write_register[1] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (carr_freq_clk)
    );

    corr_clock_gate u_gate_code_freq (
      .clk         (clk),
      .enable      (write_register[3] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (code_freq_clk)
    );

    always_ff @(posedge carr_freq_clk) begin
      carr_freq_q <= write_value;
    end

    always_ff @(posedge code_freq_clk) begin
      code_freq_q <= write_value;
    end

    assign carr_freq[s] = carr_freq_q;
    assign code_freq[s] = code_freq_q;

    // An arm of a memory-code slot fetches segments for the source it will run with
    assign arm_write[s]   = write_register[0] & cfg_wdata_q[0];
    assign stop_write[s]  = write_register[0] & ~cfg_wdata_q[0];
    assign arm_request[s] = arm_write[s] & (running[s] ? source[s] : cfg_wdata_q[1]);

    // CTRL bit 0 reads as the arm bit of the last CTRL write
    assign arm = armed[s] | (running[s] & ~stopping[s]);

    assign gold_r1       = gold[s][27:0];
    assign gold_r2_data  = gold[s][55:28];
    assign gold_r2_pilot = gold[s][83:56];

    assign fields[s][0]  = {20'd0, sat[s], 3'd0, boc[s], stream[s], source[s], arm};
    assign fields[s][1]  = carr_freq[s];
    assign fields[s][2]  = carr_phase[s];
    assign fields[s][3]  = code_freq[s];
    assign fields[s][4]  = code_phase[s];
    assign fields[s][5]  = {18'd0, code_len[s]};
    assign fields[s][6]  = {2'd0, gold_r1[27:14], 2'd0, gold_r1[13:0]};
    assign fields[s][7]  = {2'd0, gold_r2_data[27:14], 2'd0, gold_r2_data[13:0]};
    assign fields[s][8]  = {2'd0, gold_r2_pilot[27:14], 2'd0, gold_r2_pilot[13:0]};
    assign fields[s][9]  = {24'd0, spacing[s]};
    assign fields[s][10] = {8'd0, lost_count[s], epoch_count[s], 3'd0, underrun[s], dump_full[s],
                            stopping[s], running[s], armed[s]};

    // Decode one read select a register in stage 1, each driving at most 32 bits in stage 2
    for (genvar r = 0; r < 11; r++) begin : g_term
      assign choice[s][r] = read & (cfg_slot_q == 4'(s)) & (cfg_addr_q == 4'(r));
      assign terms[s][r]  = fields[s][r] & {32{choice_q[s][r]}};
    end

    always_comb begin
      slot_words[s] = 32'd0;
      for (int r = 0; r < 11; r++) begin
        slot_words[s] = slot_words[s] | terms[s][r];
      end
    end
  end

  assign read = cfg_valid_q & ~cfg_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choice_q <= '0;
      valid_q  <= 2'd0;
      read_q   <= 2'd0;
    end else begin
      choice_q <= choice;
      valid_q  <= {valid_q[0], cfg_valid_q};
      read_q   <= {read_q[0], read};
    end
  end

  // Read stage 2: AND-OR over groups of four slots
  for (genvar g = 0; g < 3; g++) begin : g_group
    logic [31:0] word;

    always_comb begin
      word = 32'd0;
      for (int s = 4 * g; s < 4 * g + 4; s++) begin
        word = word | slot_words[s];
      end
    end

    always_ff @(posedge clk) begin
      group_q[g] <= word;
    end
  end

  // Read stage 3: join the groups, four cycles after cfg_valid at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack   <= valid_q[1];
      cfg_rdata <= read_q[1] ? (group_q[0] | group_q[1] | group_q[2]) : 32'd0;
    end
  end

endmodule
