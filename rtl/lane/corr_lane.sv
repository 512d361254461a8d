// Correlator lane

module corr_lane #(
  parameter int TAPS = corr_config_pkg::TAPS
) (
  input  logic        clk_h,
  input  logic        clk_l,
  input  logic        scan_clk,
  input  logic        clk_sel,
  input  logic        core_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out,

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
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        code_req_valid,
  output logic [3:0]  code_req_slot,
  output logic [3:0]  code_req_sat,
  output logic [7:0]  code_req_segment,
  input  logic        code_rsp_valid,
  input  logic [3:0]  code_rsp_slot,
  input  logic [31:0] code_rsp_chips,

  output logic        dump_valid,
  output logic [3:0]  dump_slot,
  output logic [2:0]  dump_tap,
  output logic [7:0]  dump_epoch,
  output logic [25:0] dump_i,
  output logic [25:0] dump_q,
  input  logic        dump_accept
);

  logic                     clk;
  logic                     rst_n;

  logic                     start_q;
  logic [31:0]              data_q;
  logic                     rate_q;
  logic [3:0]               skip_q;
  logic                     sync_q;
  logic                     cfg_valid_q;
  logic                     cfg_write_q;
  logic [3:0]               cfg_slot_q;
  logic [3:0]               cfg_addr_q;
  logic [31:0]              cfg_wdata_q;
  logic                     rsp_valid_q;
  logic [3:0]               rsp_slot_q;
  logic [31:0]              rsp_chips_q;
  logic                     accept_q;

  logic [11:0][31:0]        cfg_carr_freq;
  logic [11:0][31:0]        cfg_code_freq;
  logic [11:0][9:0]         setting_write;
  logic [31:0]              write_value;
  logic [11:0]              sat_write;
  logic [11:0]              arm_write;
  logic [11:0]              stop_write;
  logic [11:0]              arm_request;

  logic [11:0][31:0]        live_carr_phase;
  logic [11:0][31:0]        live_code_phase;
  logic [11:0][13:0]        live_code_len;
  logic [11:0][83:0]        live_gold;
  logic [11:0][7:0]         live_spacing;
  logic [11:0]              live_source;
  logic [11:0]              live_boc;
  logic [11:0][3:0]         sat;

  logic [11:0]              armed;
  logic [11:0]              running;
  logic [11:0]              stopping;
  logic [11:0]              underrun;
  logic [11:0][7:0]         lost_count;
  logic [11:0]              dump_full;

  logic [11:0]              load;
  logic [3:0]               load_slot;
  logic [3:0]               s0_slot;
  logic                     s1_start;
  logic [3:0]               s1_steps;
  logic                     s2_valid;
  logic                     s2_start;
  logic                     s2_skip;
  logic                     s3_valid;
  logic [3:0]               s3_slot;

  logic [11:0][3:0]         fetch_low;
  logic [11:0]              fetch_half;
  logic [11:0][7:0]         epoch_count;
  logic [11:0][1:0]         stream;
  logic [11:0][2:0]         carr_index;
  logic [11:0][7:0]         memory_bits;

  logic [31:0]              rd_carr_phase;
  logic [31:0]              rd_code_phase;
  logic [13:0]              rd_fetch;
  logic                     rd_fetch_half;
  logic [7:0]               rd_epoch_count;
  logic [41:0]              rd_gold;
  logic [4:0]               rd_window;
  logic [13:0]              rd_code_len;
  logic [83:0]              rd_gold_cfg;
  logic [7:0]               rd_spacing;
  logic                     rd_source;
  logic                     rd_boc;
  logic [31:0]              rd_carr_freq;
  logic [31:0]              rd_code_freq;
  logic [7:0]               rd_memory;

  logic [6:0]               s1_wipe_i;
  logic [6:0]               s1_wipe_q;
  logic                     s1_wipe_negate;
  logic [2:0]               s1_pilot;
  logic                     s1_data;
  logic [TAPS-1:0]          s2_sign;
  logic [TAPS*52-1:0]       s3_sums;

  logic                     s3_epoch;
  logic [7:0]               s3_epoch_count;
  logic                     s3_request;
  logic                     s3_request_half;
  logic [7:0]               s3_request_segment;
  logic                     s3_underrun;
  logic [31:0]              wb_carr_phase;
  logic [31:0]              wb_code_phase;
  logic [13:0]              wb_fetch;
  logic                     wb_fetch_half;
  logic [7:0]               wb_epoch_count;
  logic [41:0]              wb_gold;
  logic [4:0]               wb_window;

  logic                     copy;
  logic                     lost;
  logic [11:0][TAPS*52+7:0] bank;
  logic                     release_valid;
  logic [3:0]               release_slot;

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // Clock and reset
  corr_clock_mux u_clock_mux (
    .clk_h     (clk_h),
    .clk_l     (clk_l),
    .scan_clk  (scan_clk),
    .clk_sel   (clk_sel),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n),
    .clk_out   (clk)
  );

  corr_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (rst_n)
  );

  // Boundary
  corr_lane_inputs u_inputs (
    .clk            (clk),
    .rst_n          (rst_n),
    .sample_start   (sample_start),
    .sample_data    (sample_data),
    .sample_rate    (sample_rate),
    .sample_skip    (sample_skip),
    .sample_sync    (sample_sync),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_slot       (cfg_slot),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .code_rsp_valid (code_rsp_valid),
    .code_rsp_slot  (code_rsp_slot),
    .code_rsp_chips (code_rsp_chips),
    .dump_accept    (dump_accept),
    .start_q        (start_q),
    .data_q         (data_q),
    .rate_q         (rate_q),
    .skip_q         (skip_q),
    .sync_q         (sync_q),
    .cfg_valid_q    (cfg_valid_q),
    .cfg_write_q    (cfg_write_q),
    .cfg_slot_q     (cfg_slot_q),
    .cfg_addr_q     (cfg_addr_q),
    .cfg_wdata_q    (cfg_wdata_q),
    .rsp_valid_q    (rsp_valid_q),
    .rsp_slot_q     (rsp_slot_q),
    .rsp_chips_q    (rsp_chips_q),
    .accept_q       (accept_q)
  );

  // Configuration and run control
  corr_lane_cfg u_cfg (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_valid_q   (cfg_valid_q),
    .cfg_write_q   (cfg_write_q),
    .cfg_slot_q    (cfg_slot_q),
    .cfg_addr_q    (cfg_addr_q),
    .cfg_wdata_q   (cfg_wdata_q),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .carr_freq     (cfg_carr_freq),
    .code_freq     (cfg_code_freq),
    .setting_write (setting_write),
    .write_value   (write_value),
    .arm_write     (arm_write),
    .stop_write    (stop_write),
    .arm_request   (arm_request),
    .carr_phase    (live_carr_phase),
    .code_phase    (live_code_phase),
    .code_len      (live_code_len),
    .gold          (live_gold),
    .spacing       (live_spacing),
    .source        (live_source),
    .stream        (stream),
    .boc           (live_boc),
    .sat           (sat),
    .armed         (armed),
    .running       (running),
    .stopping      (stopping),
    .dump_full     (dump_full),
    .underrun      (underrun),
    .epoch_count   (epoch_count),
    .lost_count    (lost_count)
  );

  // Satellite writes are CTRL writes to stopped slots
  for (genvar s = 0; s < 12; s++) begin : g_sat_write
    assign sat_write[s] = setting_write[s][0];
  end

  corr_lane_control u_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .arm_write   (arm_write),
    .stop_write  (stop_write),
    .load        (load),
    .s3_valid    (s3_valid),
    .s3_slot     (s3_slot),
    .s3_epoch    (s3_epoch),
    .s3_underrun (s3_underrun),
    .lost        (lost),
    .armed       (armed),
    .running     (running),
    .stopping    (stopping),
    .underrun    (underrun),
    .lost_count  (lost_count)
  );

  // Wheel
  corr_lane_wheel u_wheel (
    .clk       (clk),
    .rst_n     (rst_n),
    .start_q   (start_q),
    .sync_q    (sync_q),
    .rate_q    (rate_q),
    .skip_q    (skip_q),
    .armed     (armed),
    .running   (running),
    .load      (load),
    .load_slot (load_slot),
    .s0_slot   (s0_slot),
    .s1_start  (s1_start),
    .s1_steps  (s1_steps),
    .s2_valid  (s2_valid),
    .s2_start  (s2_start),
    .s2_skip   (s2_skip),
    .s3_valid  (s3_valid),
    .s3_slot   (s3_slot)
  );

  // Slot state
  corr_lane_state u_state (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load           (load),
    .s3_valid       (s3_valid),
    .s3_slot        (s3_slot),
    .s3_epoch       (s3_epoch),
    .wb_carr_phase  (wb_carr_phase),
    .wb_code_phase  (wb_code_phase),
    .wb_fetch       (wb_fetch),
    .wb_fetch_half  (wb_fetch_half),
    .wb_epoch_count (wb_epoch_count),
    .wb_gold        (wb_gold),
    .wb_window      (wb_window),
    .setting_write  (setting_write),
    .write_value    (write_value),
    .cfg_carr_freq  (cfg_carr_freq),
    .cfg_code_freq  (cfg_code_freq),
    .memory_bits    (memory_bits),
    .fetch_low      (fetch_low),
    .fetch_half     (fetch_half),
    .epoch_count    (epoch_count),
    .stream         (stream),
    .carr_index     (carr_index),
    .carr_phase     (live_carr_phase),
    .code_phase     (live_code_phase),
    .code_len       (live_code_len),
    .gold_cfg       (live_gold),
    .spacing        (live_spacing),
    .source         (live_source),
    .boc            (live_boc),
    .load_slot      (load_slot),
    .rd_carr_phase  (rd_carr_phase),
    .rd_code_phase  (rd_code_phase),
    .rd_fetch       (rd_fetch),
    .rd_fetch_half  (rd_fetch_half),
    .rd_epoch_count (rd_epoch_count),
    .rd_gold        (rd_gold),
    .rd_window      (rd_window),
    .rd_code_len    (rd_code_len),
    .rd_gold_cfg    (rd_gold_cfg),
    .rd_spacing     (rd_spacing),
    .rd_source      (rd_source),
    .rd_boc         (rd_boc),
    .rd_carr_freq   (rd_carr_freq),
    .rd_code_freq   (rd_code_freq),
    .rd_memory      (rd_memory)
  );

  // Carrier
  corr_lane_wipe u_wipe (
    .clk            (clk),
    .start_q        (start_q),
    .data_q         (data_q),
    .stream         (stream),
    .carr_index     (carr_index),
    .s0_slot        (s0_slot),
    .s1_wipe_i      (s1_wipe_i),
    .s1_wipe_q      (s1_wipe_q),
    .s1_wipe_negate (s1_wipe_negate)
  );

  corr_lane_carrier u_carrier (
    .clk           (clk),
    .s1_steps      (s1_steps),
    .rd_carr_phase (rd_carr_phase),
    .rd_carr_freq  (rd_carr_freq),
    .wb_carr_phase (wb_carr_phase)
  );

  // Code
  corr_lane_code u_code (
    .clk                (clk),
    .s1_start           (s1_start),
    .s1_steps           (s1_steps),
    .rd_code_phase      (rd_code_phase),
    .rd_code_freq       (rd_code_freq),
    .rd_fetch           (rd_fetch),
    .rd_fetch_half      (rd_fetch_half),
    .rd_epoch_count     (rd_epoch_count),
    .rd_gold            (rd_gold),
    .rd_window          (rd_window),
    .rd_code_len        (rd_code_len),
    .rd_gold_cfg        (rd_gold_cfg),
    .rd_source          (rd_source),
    .rd_memory          (rd_memory),
    .s1_pilot           (s1_pilot),
    .s1_data            (s1_data),
    .s3_valid           (s3_valid),
    .s3_epoch           (s3_epoch),
    .s3_epoch_count     (s3_epoch_count),
    .s3_request         (s3_request),
    .s3_request_half    (s3_request_half),
    .s3_request_segment (s3_request_segment),
    .s3_underrun        (s3_underrun),
    .wb_code_phase      (wb_code_phase),
    .wb_fetch           (wb_fetch),
    .wb_fetch_half      (wb_fetch_half),
    .wb_epoch_count     (wb_epoch_count),
    .wb_gold            (wb_gold),
    .wb_window          (wb_window)
  );

  corr_lane_memcode u_memcode (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .arm_request        (arm_request),
    .sat_write          (sat_write),
    .sat_value          (write_value[11:8]),
    .sat                (sat),
    .s3_request         (s3_request),
    .s3_slot            (s3_slot),
    .s3_request_half    (s3_request_half),
    .s3_request_segment (s3_request_segment),
    .fetch_low          (fetch_low),
    .fetch_half         (fetch_half),
    .memory_bits        (memory_bits),
    .rsp_valid_q        (rsp_valid_q),
    .rsp_slot_q         (rsp_slot_q),
    .rsp_chips_q        (rsp_chips_q),
    .code_req_valid     (code_req_valid),
    .code_req_slot      (code_req_slot),
    .code_req_sat       (code_req_sat),
    .code_req_segment   (code_req_segment)
  );

  // Taps
  corr_lane_subcarrier #(
    .TAPS (TAPS)
  ) u_subcarrier (
    .clk     (clk),
    .frac    (rd_code_phase[31:24]),
    .spacing (rd_spacing),
    .boc     (rd_boc),
    .pilot   (s1_pilot),
    .data    (s1_data),
    .s2_sign (s2_sign)
  );

  corr_lane_taps #(
    .TAPS (TAPS)
  ) u_taps (
    .clk            (clk),
    .scan_en        (scan_en),
    .s0_slot        (s0_slot),
    .s1_wipe_i      (s1_wipe_i),
    .s1_wipe_q      (s1_wipe_q),
    .s1_wipe_negate (s1_wipe_negate),
    .s2_start       (s2_start),
    .s2_accumulate  (s2_valid & ~s2_skip),
    .s2_sign        (s2_sign),
    .s3_valid       (s3_valid),
    .s3_slot        (s3_slot),
    .s3_epoch       (s3_epoch),
    .s3_sums        (s3_sums)
  );

  // Dumps
  corr_lane_dump_bank #(
    .TAPS (TAPS)
  ) u_dump_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s3_valid       (s3_valid),
    .s3_slot        (s3_slot),
    .s3_epoch       (s3_epoch),
    .s3_epoch_count (s3_epoch_count),
    .s3_sums        (s3_sums),
    .release_valid  (release_valid),
    .release_slot   (release_slot),
    .copy           (copy),
    .lost           (lost),
    .full           (dump_full),
    .bank           (bank)
  );

  corr_lane_dump_engine #(
    .TAPS (TAPS)
  ) u_dump_engine (
    .clk           (clk),
    .rst_n         (rst_n),
    .copy          (copy),
    .copy_slot     (s3_slot),
    .bank          (bank),
    .accept_q      (accept_q),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .dump_valid    (dump_valid),
    .dump_slot     (dump_slot),
    .dump_tap      (dump_tap),
    .dump_epoch    (dump_epoch),
    .dump_i        (dump_i),
    .dump_q        (dump_q)
  );

endmodule
