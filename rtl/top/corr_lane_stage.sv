// Staging flops under one lane

module corr_lane_stage (
  input  logic        clk,
  input  logic        rst_n,

  // Top side, toward the lane
  input  logic        sample_start,
  input  logic [31:0] sample_data,
  input  logic        sample_rate,
  input  logic [3:0]  sample_skip,
  input  logic        sample_sync,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_slot,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        code_rsp_valid,
  input  logic [3:0]  code_rsp_slot,
  input  logic [31:0] code_rsp_chips,
  input  logic        dump_accept,

  // Top side, from the lane
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        code_req_valid,
  output logic [3:0]  code_req_slot,
  output logic [3:0]  code_req_sat,
  output logic [7:0]  code_req_segment,
  output logic        dump_valid,
  output logic [3:0]  dump_slot,
  output logic [2:0]  dump_tap,
  output logic [7:0]  dump_epoch,
  output logic [25:0] dump_i,
  output logic [25:0] dump_q,

  // Lane side
  output logic        lane_sample_start,
  output logic [31:0] lane_sample_data,
  output logic        lane_sample_rate,
  output logic [3:0]  lane_sample_skip,
  output logic        lane_sample_sync,
  output logic        lane_cfg_valid,
  output logic        lane_cfg_write,
  output logic [3:0]  lane_cfg_slot,
  output logic [3:0]  lane_cfg_addr,
  output logic [31:0] lane_cfg_wdata,
  input  logic        lane_cfg_ack,
  input  logic [31:0] lane_cfg_rdata,
  input  logic        lane_code_req_valid,
  input  logic [3:0]  lane_code_req_slot,
  input  logic [3:0]  lane_code_req_sat,
  input  logic [7:0]  lane_code_req_segment,
  output logic        lane_code_rsp_valid,
  output logic [3:0]  lane_code_rsp_slot,
  output logic [31:0] lane_code_rsp_chips,
  input  logic        lane_dump_valid,
  input  logic [3:0]  lane_dump_slot,
  input  logic [2:0]  lane_dump_tap,
  input  logic [7:0]  lane_dump_epoch,
  input  logic [25:0] lane_dump_i,
  input  logic [25:0] lane_dump_q,
  output logic        lane_dump_accept
);

  // Stage pulses toward the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_sample_start <= 1'b0;
      lane_cfg_valid <= 1'b0;
      lane_code_rsp_valid <= 1'b0;
      lane_dump_accept <= 1'b0;
    end else begin
      lane_sample_start <= sample_start;
      lane_cfg_valid <= cfg_valid;
      lane_code_rsp_valid <= code_rsp_valid;
      lane_dump_accept <= dump_accept;
    end
  end

  // Stage fields toward the lane
  always_ff @(posedge clk) begin
    lane_sample_data <= sample_data;
    lane_sample_rate <= sample_rate;
    lane_sample_skip <= sample_skip;
    lane_sample_sync <= sample_sync;
    lane_cfg_write <= cfg_write;
    lane_cfg_slot <= cfg_slot;
    lane_cfg_addr <= cfg_addr;
    lane_cfg_wdata <= cfg_wdata;
    lane_code_rsp_slot <= code_rsp_slot;
    lane_code_rsp_chips <= code_rsp_chips;
  end

  // Stage pulses from the lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      code_req_valid <= 1'b0;
      dump_valid <= 1'b0;
    end else begin
      cfg_ack <= lane_cfg_ack;
      code_req_valid <= lane_code_req_valid;
      dump_valid <= lane_dump_valid;
    end
  end

  // Stage fields from the lane
  always_ff @(posedge clk) begin
    cfg_rdata <= lane_cfg_rdata;
    code_req_slot <= lane_code_req_slot;
    code_req_sat <= lane_code_req_sat;
    code_req_segment <= lane_code_req_segment;
    dump_slot <= lane_dump_slot;
    dump_tap <= lane_dump_tap;
    dump_epoch <= lane_dump_epoch;
    dump_i <= lane_dump_i;
    dump_q <= lane_dump_q;
  end

endmodule
