// Lane configuration bridge

module corr_cfg_bridge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hold,

  // Register bus, lane slot range
  input  logic             reg_request,
  input  logic             reg_write,
  input  logic [15:0]      reg_address,
  input  logic [31:0]      reg_write_data,
  output logic             reg_ack,
  output logic [31:0]      reg_read_data,
  output logic             reg_error,

  // Lanes
  output logic [7:0]       cfg_valid,
  output logic             cfg_write,
  output logic [3:0]       cfg_slot,
  output logic [3:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [7:0]       cfg_ack,
  input  logic [7:0][31:0] cfg_rdata,

  output logic             idle
);

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_DECODE,
    CFG_ISSUE,
    CFG_WAIT
  } cfg_state_t;

  cfg_state_t  state;
  logic [15:0] address;
  logic [9:0]  channel;
  logic        legal;
  logic [2:0]  lane;
  logic [3:0]  slot;
  logic [7:0]  lane_select;
  logic [7:0]  capture_ack;
  logic [7:0][31:0] capture_rdata;
  logic        answer;
  logic [31:0] answer_data;

  // Split the channel into lane and slot
  assign channel = address[15:6] - 10'h040;
  assign legal = (channel < 10'd96) && (address[1:0] == 2'd0);

  always_comb begin
    lane = 3'd0;
    for (int index = 1; index < 8; index++) begin
      if (channel >= 10'(12 * index)) begin
        lane = 3'(index);
      end
    end
    slot = 4'(channel - 10'(12 * int'(lane)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CFG_IDLE;
      cfg_valid <= 8'd0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_read_data <= 32'd0;
    end else begin
      cfg_valid <= 8'd0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      case (state)
        CFG_IDLE: begin
          reg_read_data <= 32'd0;
          if (reg_request) begin
            state <= CFG_DECODE;
          end
        end

        CFG_DECODE: begin
          if (!legal) begin
            reg_ack <= 1'b1;
            reg_error <= 1'b1;
            state <= CFG_IDLE;
          end else begin
            state <= CFG_ISSUE;
          end
        end

        // Start the transfer unless the mode controller holds it
        CFG_ISSUE: begin
          if (!hold) begin
            cfg_valid <= lane_select;
            state <= CFG_WAIT;
          end
        end

        CFG_WAIT: begin
          if (answer) begin
            reg_ack <= 1'b1;
            reg_read_data <= answer_data;
            state <= CFG_IDLE;
          end
        end

        default: begin
          state <= CFG_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == CFG_IDLE) && reg_request) begin
      address <= reg_address;
      cfg_write <= reg_write;
      cfg_wdata <= reg_write_data;
    end
    if (state == CFG_DECODE) begin
      cfg_slot <= slot;
      cfg_addr <= address[5:2];
      lane_select <= 8'(1) << lane;
    end
  end

  // The lanes' answers come from staging flops across the die. They are
  // captured here as they are and selected by lane one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_ack <= 8'd0;
    end else begin
      capture_ack <= cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    capture_rdata <= cfg_rdata;
  end

  // Select the addressed lane
  assign answer = (capture_ack & lane_select) != 8'd0;

  always_comb begin
    answer_data = 32'd0;
    for (int index = 0; index < 8; index++) begin
      if (lane_select[index]) begin
        answer_data = answer_data | capture_rdata[index];
      end
    end
  end

  assign idle = (state != CFG_WAIT);

endmodule
