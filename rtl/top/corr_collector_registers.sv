// Collector global registers and bus decode

module corr_collector_registers
  import corr_collector_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Register bus
  input  logic         reg_request,
  input  logic         reg_write,
  input  logic [15:0]  reg_address,
  input  logic [31:0]  reg_write_data,
  output logic         reg_ack,
  output logic [31:0]  reg_read_data,
  output logic         reg_error,

  // Channel register access, served by the pipeline
  output logic         channel_pending,
  output logic         channel_write,
  output logic [6:0]   channel_number,
  output logic [2:0]   channel_lane,
  output logic [3:0]   channel_slot,
  output logic [1:0]   channel_offset,
  output logic [29:0]  channel_data,
  input  logic         channel_taken,
  input  logic         channel_ack,
  input  logic [31:0]  channel_read_data,

  // Secondary codes and band parameters
  output logic [24:0]  e1_pilot,
  output logic [19:0]  e5a_data,
  output logic [3:0]   e5b_data,
  output logic [99:0]  e5a_pilot,
  output logic [99:0]  e5b_pilot,
  output logic [2:0][16:0] band_config,

  input  logic         overrun
);

  // Band fields: interval pairs - 1, shift, turn, symbol epochs - 1
  localparam logic [16:0] BAND_E1_RESET = {6'd0, 4'd0, 2'd2, 5'd0};
  localparam logic [16:0] BAND_E5A_RESET = {6'd0, 4'd0, 2'd1, 5'd19};
  localparam logic [16:0] BAND_E5B_RESET = {6'd0, 4'd0, 2'd1, 5'd3};

  logic        global_range;
  logic        channel_range;
  logic [5:0]  word;
  logic        mapped;
  logic [31:0] global_data;
  logic [15:0] overruns;
  logic        global_ack;
  logic        error_ack;
  logic [31:0] global_read;
  logic [16:0] band_write;

  // Accesses are whole words, so the byte offset is not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] unused_byte;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_byte = reg_address[1:0];

  assign band_write = {reg_write_data[29:24], reg_write_data[19:16], reg_write_data[9:8],
                       reg_write_data[4:0]};

  // Decode the two ranges
  assign global_range = reg_address[15:7] == 9'h001;
  assign channel_range = reg_address[15:12] == 4'h3 && reg_address[11:10] != 2'b11;
  assign word = reg_address[7:2];

  always_comb begin
    mapped = 1'b1;
    global_data = '0;
    case (word)
      6'h20: global_data = {7'd0, e1_pilot};
      6'h21: global_data = {12'd0, e5a_data};
      6'h22: global_data = {28'd0, e5b_data};
      6'h24: global_data = e5a_pilot[31:0];
      6'h25: global_data = e5a_pilot[63:32];
      6'h26: global_data = e5a_pilot[95:64];
      6'h27: global_data = {28'd0, e5a_pilot[99:96]};
      6'h28: global_data = e5b_pilot[31:0];
      6'h29: global_data = e5b_pilot[63:32];
      6'h2A: global_data = e5b_pilot[95:64];
      6'h2B: global_data = {28'd0, e5b_pilot[99:96]};
      6'h30: global_data = band_register(band_config[0]);
      6'h31: global_data = band_register(band_config[1]);
      6'h32: global_data = band_register(band_config[2]);
      6'h34: global_data = {16'd0, overruns};
      default: mapped = 1'b0;
    endcase
  end

  // Write the global registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_pilot <= '0;
      e5a_data <= '0;
      e5b_data <= '0;
      e5a_pilot <= '0;
      e5b_pilot <= '0;
      band_config[0] <= BAND_E1_RESET;
      band_config[1] <= BAND_E5A_RESET;
      band_config[2] <= BAND_E5B_RESET;
    end else if (reg_request && reg_write && global_range) begin
      case (word)
        6'h20: e1_pilot <= reg_write_data[24:0];
        6'h21: e5a_data <= reg_write_data[19:0];
        6'h22: e5b_data <= reg_write_data[3:0];
        6'h24: e5a_pilot[31:0] <= reg_write_data;
        6'h25: e5a_pilot[63:32] <= reg_write_data;
        6'h26: e5a_pilot[95:64] <= reg_write_data;
        6'h27: e5a_pilot[99:96] <= reg_write_data[3:0];
        6'h28: e5b_pilot[31:0] <= reg_write_data;
        6'h29: e5b_pilot[63:32] <= reg_write_data;
        6'h2A: e5b_pilot[95:64] <= reg_write_data;
        6'h2B: e5b_pilot[99:96] <= reg_write_data[3:0];
        6'h30: band_config[0] <= band_write;
        6'h31: band_config[1] <= band_write;
        6'h32: band_config[2] <= band_write;
        default: ;
      endcase
    end
  end

  // Count lost readouts; any write clears
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overruns <= '0;
    end else if (reg_request && reg_write && global_range && word == 6'h34) begin
      overruns <= '0;
    end else if (overrun && overruns != 16'hFFFF) begin
      overruns <= overruns + 16'd1;
    end
  end

  // Answer global accesses and unmapped words in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      global_ack <= 1'b0;
      error_ack <= 1'b0;
      global_read <= '0;
    end else begin
      global_ack <= reg_request && global_range && mapped;
      error_ack <= reg_request && ((global_range && !mapped)
                                   || (channel_range && reg_address[4]));
      global_read <= (reg_request && global_range && !reg_write) ? global_data : '0;
    end
  end

  // Hold a channel access until the pipeline takes it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_pending <= 1'b0;
      channel_write <= 1'b0;
      channel_number <= '0;
      channel_lane <= '0;
      channel_slot <= '0;
      channel_offset <= '0;
      channel_data <= '0;
    end else if (reg_request && channel_range && !reg_address[4]) begin
      channel_pending <= 1'b1;
      channel_write <= reg_write;
      channel_number <= reg_address[11:5];
      channel_lane <= lane_of(reg_address[11:5]);
      channel_slot <= slot_of(reg_address[11:5]);
      channel_offset <= reg_address[3:2];
      channel_data <= reg_write_data[29:0];
    end else if (channel_taken) begin
      channel_pending <= 1'b0;
    end
  end

  function automatic logic [31:0] band_register(input logic [16:0] fields);
    band_register = {2'd0, fields[16:11], 4'd0, fields[10:7], 6'd0, fields[6:5], 3'd0,
                     fields[4:0]};
  endfunction

  assign reg_ack = global_ack || error_ack || channel_ack;
  assign reg_error = error_ack;
  assign reg_read_data = global_read | channel_read_data;

endmodule
