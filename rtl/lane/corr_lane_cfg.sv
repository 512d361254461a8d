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

  // Register contents
  output logic [11:0][31:0] carr_freq,
  output logic [11:0][31:0] carr_phase,
  output logic [11:0][31:0] code_freq,
  output logic [11:0][31:0] code_phase,
  output logic [11:0][13:0] code_len,
  output logic [11:0][83:0] gold,
  output logic [11:0][7:0]  spacing,
  output logic [11:0]       source,
  output logic [11:0][1:0]  stream,
  output logic [11:0]       boc,

  // CTRL writes
  output logic [11:0]       arm_write,
  output logic [11:0]       stop_write,
  output logic              arm_source,
  output logic [3:0]        arm_sat,

  // STATUS
  input  logic [11:0]       armed,
  input  logic [11:0]       running,
  input  logic [11:0]       stopping,
  input  logic [11:0]       dump_full,
  input  logic [11:0]       underrun,
  input  logic [11:0][7:0]  epoch_count,
  input  logic [11:0][7:0]  lost_count
);

  localparam int WIDTH = 267;

  logic [11:0][8:0]       ctrl;
  logic [11:0][WIDTH-1:0] readable;
  logic [WIDTH-1:0]       slot_word;
  logic [8:0]             rd_ctrl;
  logic [31:0]            rd_carr_freq;
  logic [31:0]            rd_carr_phase;
  logic [31:0]            rd_code_freq;
  logic [31:0]            rd_code_phase;
  logic [13:0]            rd_code_len;
  logic [83:0]            rd_gold;
  logic [7:0]             rd_spacing;
  logic [23:0]            rd_status;
  logic [31:0]            read_data;
  logic                   write;
  logic [31:0]            write_value;

  assign write = cfg_valid_q & cfg_write_q;

  // Registers clear during reset: every gate opens and the write value is zero
  assign write_value = rst_n ? cfg_wdata_q : 32'd0;

  for (genvar s = 0; s < 12; s++) begin : g_slot
    logic [9:0]  write_register;
    logic [8:0]  ctrl_q;
    logic [31:0] carr_freq_q;
    logic [31:0] carr_phase_q;
    logic [31:0] code_freq_q;
    logic [31:0] code_phase_q;
    logic [13:0] code_len_q;
    logic [27:0] gold_r1_q;
    logic [27:0] gold_r2_data_q;
    logic [27:0] gold_r2_pilot_q;
    logic [7:0]  spacing_q;

    // One clock gate a register
    for (genvar r = 0; r < 10; r++) begin : g_register
      logic register_clk;

      assign write_register[r] = write & (cfg_slot_q == 4'(s)) & (cfg_addr_q == 4'(r));

      corr_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_register[r] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (register_clk)
      );

      if (r == 0) begin : g_ctrl
        always_ff @(posedge register_clk) begin
          ctrl_q <= {write_value[11:8], write_value[4:0]};
        end
      end else if (r == 1) begin : g_carr_freq
        always_ff @(posedge register_clk) begin
          carr_freq_q <= write_value;
        end
      end else if (r == 2) begin : g_carr_phase
        always_ff @(posedge register_clk) begin
          carr_phase_q <= write_value;
        end
      end else if (r == 3) begin : g_code_freq
        always_ff @(posedge register_clk) begin
          code_freq_q <= write_value;
        end
      end else if (r == 4) begin : g_code_phase
        always_ff @(posedge register_clk) begin
          code_phase_q <= write_value;
        end
      end else if (r == 5) begin : g_code_len
        always_ff @(posedge register_clk) begin
          code_len_q <= write_value[13:0];
        end
      end else if (r == 9) begin : g_spacing
        always_ff @(posedge register_clk) begin
          spacing_q <= write_value[7:0];
        end
      end else if (r == 6) begin : g_gold_r1
        always_ff @(posedge register_clk) begin
          gold_r1_q <= {write_value[29:16], write_value[13:0]};
        end
      end else if (r == 7) begin : g_gold_r2_data
        always_ff @(posedge register_clk) begin
          gold_r2_data_q <= {write_value[29:16], write_value[13:0]};
        end
      end else begin : g_gold_r2_pilot
        always_ff @(posedge register_clk) begin
          gold_r2_pilot_q <= {write_value[29:16], write_value[13:0]};
        end
      end
    end

    assign ctrl[s]       = ctrl_q;
    assign carr_freq[s]  = carr_freq_q;
    assign carr_phase[s] = carr_phase_q;
    assign code_freq[s]  = code_freq_q;
    assign code_phase[s] = code_phase_q;
    assign code_len[s]   = code_len_q;
    assign gold[s]       = {gold_r2_pilot_q, gold_r2_data_q, gold_r1_q};
    assign spacing[s]    = spacing_q;
    assign arm_write[s]  = write_register[0] & cfg_wdata_q[0];
    assign stop_write[s] = write_register[0] & ~cfg_wdata_q[0];
    assign source[s]     = ctrl[s][1];
    assign stream[s]     = ctrl[s][3:2];
    assign boc[s]        = ctrl[s][4];

    assign readable[s] = {ctrl[s], carr_freq[s], carr_phase[s], code_freq[s], code_phase[s],
                          code_len[s], gold[s], spacing[s], lost_count[s], epoch_count[s],
                          3'd0, underrun[s], dump_full[s], stopping[s], running[s], armed[s]};
  end

  assign arm_source = cfg_wdata_q[1];
  assign arm_sat    = cfg_wdata_q[11:8];

  // Read: slot first, then register
  always_comb begin
    slot_word = '0;
    for (int s = 0; s < 12; s++) begin
      if (cfg_slot_q == 4'(s)) begin
        slot_word = readable[s];
      end
    end
  end

  assign {rd_ctrl, rd_carr_freq, rd_carr_phase, rd_code_freq, rd_code_phase,
          rd_code_len, rd_gold, rd_spacing, rd_status} = slot_word;

  always_comb begin
    case (cfg_addr_q)
      4'd0:    read_data = {20'd0, rd_ctrl[8:5], 3'd0, rd_ctrl[4:0]};
      4'd1:    read_data = rd_carr_freq;
      4'd2:    read_data = rd_carr_phase;
      4'd3:    read_data = rd_code_freq;
      4'd4:    read_data = rd_code_phase;
      4'd5:    read_data = {18'd0, rd_code_len};
      4'd6:    read_data = {2'd0, rd_gold[27:14], 2'd0, rd_gold[13:0]};
      4'd7:    read_data = {2'd0, rd_gold[55:42], 2'd0, rd_gold[41:28]};
      4'd8:    read_data = {2'd0, rd_gold[83:70], 2'd0, rd_gold[69:56]};
      4'd9:    read_data = {24'd0, rd_spacing};
      4'd10:   read_data = {8'd0, rd_status};
      default: read_data = 32'd0;
    endcase
  end

  // Answer every access one cycle after its input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack   <= cfg_valid_q;
      cfg_rdata <= (cfg_valid_q && !cfg_write_q) ? read_data : 32'd0;
    end
  end

endmodule
