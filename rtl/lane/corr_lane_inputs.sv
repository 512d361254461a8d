// Lane input registers

module corr_lane_inputs (
  input  logic        clk,
  input  logic        rst_n,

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

  output logic        start_q,
  output logic [31:0] data_q,
  output logic        rate_q,
  output logic [3:0]  skip_q,
  output logic        sync_q,
  output logic        cfg_valid_q,
  output logic        cfg_write_q,
  output logic [3:0]  cfg_slot_q,
  output logic [3:0]  cfg_addr_q,
  output logic [31:0] cfg_wdata_q,
  output logic        rsp_valid_q,
  output logic [3:0]  rsp_slot_q,
  output logic [31:0] rsp_chips_q,
  output logic        accept_q
);

  // Strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q     <= 1'b0;
      cfg_valid_q <= 1'b0;
      rsp_valid_q <= 1'b0;
      accept_q    <= 1'b0;
    end else begin
      start_q     <= sample_start;
      cfg_valid_q <= cfg_valid;
      rsp_valid_q <= code_rsp_valid;
      accept_q    <= dump_accept;
    end
  end

  // Payloads
  always_ff @(posedge clk) begin
    data_q      <= sample_data;
    rate_q      <= sample_rate;
    skip_q      <= sample_skip;
    sync_q      <= sample_sync;
    cfg_write_q <= cfg_write;
    cfg_slot_q  <= cfg_slot;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    rsp_slot_q  <= code_rsp_slot;
    rsp_chips_q <= code_rsp_chips;
  end

endmodule
