// Correlator top level

module corr_top (
  // Front end
  input  logic         smp_clk,
  input  logic         smp_rst_n,
  input  logic [31:0]  smp_data,
  input  logic         smp_rate,

  // Core clocks, reset and mode
  input  logic         clk_h,
  input  logic         clk_l,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         rate_sel,

  // Test
  input  logic         scan_mode,
  input  logic         scan_en,
  // Chains 16 to 19 have no load in RTL because the flow stitches them
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out,

  // AHB-Lite slave
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic         ahb_irq,

  // Result stream
  output logic [127:0] res_data,
  output logic         res_valid,
  output logic         res_mode,
  input  logic         res_ready
);

  localparam int LANES = 8;
  localparam int TAPS = corr_config_pkg::TAPS;

  // Clocks and resets
  logic clk;
  logic rst_n;
  logic smp_clock;
  logic ahb_clock;
  logic clk_sel;

  // Sample path
  logic        fifo_pop;
  logic [32:0] fifo_head;
  logic [4:0]  fifo_level;
  logic        fifo_reset_n;
  logic        fifo_overflow;
  logic [15:0] dropped;
  logic        sample_start;
  logic [31:0] sample_data;
  logic        sample_rate;
  logic [3:0]  sample_skip;
  logic        sample_sync;

  // Router status
  logic        router_idle;
  logic [31:0] turn_count;
  logic [15:0] skip_count;
  logic        sync_armed;
  logic        running;
  logic        sync_issued;
  logic        skip_event;
  logic [31:0] skip_event_turn;
  logic [2:0]  skip_event_discarded;
  logic [3:0]  skip_event_steps;
  logic        skip_event_resume;

  // Settings
  logic        run;
  logic [4:0]  start_level;
  logic [4:0]  skip_level;
  logic [31:0] sync_turn;
  logic        sync_arm;
  logic        irq;

  // Mode controller
  logic        result_empty;
  logic        result_hold;
  logic        transfer_hold;
  logic        resume;
  logic        switching;
  logic        mode_event;
  logic        dump_idle;
  logic        code_idle;
  logic        cfg_idle;

  // Register bus
  logic             reg_request;
  logic             reg_write;
  logic [15:0]      reg_address;
  logic [31:0]      reg_write_data;
  logic             reg_ack;
  logic [31:0]      reg_read_data;
  logic             reg_error;
  logic [5:0]       target_request;
  logic [5:0]       target_ack;
  logic [5:0][31:0] target_read_data;
  logic [5:0]       target_error;

  // Result sources: collector, decoder, sync, events
  logic [3:0]        source_valid;
  logic [3:0][127:0] source_data;
  logic [3:0]        source_ready;
  logic              event_lost;

  // Collector, decoder and sync links
  logic        symbol_valid;
  logic [6:0]  symbol_channel;
  logic [15:0] symbol_soft0;
  logic [15:0] symbol_soft1;
  logic        decision_valid;
  logic [6:0]  decision_channel;
  logic        decision_sign0;
  logic        decision_sign1;
  logic        acq_valid;
  logic [6:0]  acq_channel;
  logic [31:0] acq_prompt_i;
  logic        acq_done_valid;
  logic [6:0]  acq_done_channel;
  logic [6:0]  acq_done_phase;
  logic [24:0] code_e1_pilot;
  logic [99:0] code_e5a_pilot;
  logic [99:0] code_e5b_pilot;

  // Configuration and code streams, top side
  logic [7:0]        cfg_valid;
  logic              cfg_write;
  logic [3:0]        cfg_slot;
  logic [3:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [7:0]        cfg_ack;
  logic [7:0][31:0]  cfg_rdata;
  logic [7:0]        code_req_valid;
  logic [7:0][3:0]   code_req_slot;
  logic [7:0][3:0]   code_req_sat;
  logic [7:0][7:0]   code_req_segment;
  logic [7:0]        code_rsp_valid;
  logic [3:0]        code_rsp_slot;
  logic [31:0]       code_rsp_chips;

  // Dumps, top side
  logic [7:0]        dump_valid;
  logic [7:0][3:0]   dump_slot;
  logic [7:0][2:0]   dump_tap;
  logic [7:0][7:0]   dump_epoch;
  logic [7:0][25:0]  dump_i;
  logic [7:0][25:0]  dump_q;
  logic [7:0]        dump_accept;

  // Lane ports
  logic [7:0]        lane_sample_start;
  logic [7:0][31:0]  lane_sample_data;
  logic [7:0]        lane_sample_rate;
  logic [7:0][3:0]   lane_sample_skip;
  logic [7:0]        lane_sample_sync;
  logic [7:0]        lane_cfg_valid;
  logic [7:0]        lane_cfg_write;
  logic [7:0][3:0]   lane_cfg_slot;
  logic [7:0][3:0]   lane_cfg_addr;
  logic [7:0][31:0]  lane_cfg_wdata;
  logic [7:0]        lane_cfg_ack;
  logic [7:0][31:0]  lane_cfg_rdata;
  logic [7:0]        lane_code_req_valid;
  logic [7:0][3:0]   lane_code_req_slot;
  logic [7:0][3:0]   lane_code_req_sat;
  logic [7:0][7:0]   lane_code_req_segment;
  logic [7:0]        lane_code_rsp_valid;
  logic [7:0][3:0]   lane_code_rsp_slot;
  logic [7:0][31:0]  lane_code_rsp_chips;
  logic [7:0]        lane_dump_valid;
  logic [7:0][3:0]   lane_dump_slot;
  logic [7:0][2:0]   lane_dump_tap;
  logic [7:0][7:0]   lane_dump_epoch;
  logic [7:0][25:0]  lane_dump_i;
  logic [7:0][25:0]  lane_dump_q;
  logic [7:0]        lane_dump_accept;
  logic [7:0][1:0]   lane_scan_out;

  // Select the core clock
  corr_clock_mux u_clock_mux (
    .clk_h     (clk_h),
    .clk_l     (clk_l),
    .scan_clk  (scan_clk),
    .clk_sel   (clk_sel),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n),
    .clk_out   (clk)
  );

  corr_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .rst_n_sync (rst_n)
  );

  // Pass scan_clk to the sample and bus domains in test
  corr_test_clock_mux u_smp_clock_mux (
    .clk       (smp_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (smp_clock)
  );

  corr_test_clock_mux u_ahb_clock_mux (
    .clk       (hclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (ahb_clock)
  );

  // Sample crossing and router
  corr_sample_fifo u_sample_fifo (
    .smp_clk      (smp_clock),
    .smp_rst_n    (smp_rst_n),
    .smp_data     (smp_data),
    .smp_rate     (smp_rate),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .rst_n        (rst_n),
    .pop          (fifo_pop),
    .head         (fifo_head),
    .level        (fifo_level),
    .read_reset_n (fifo_reset_n),
    .overflow     (fifo_overflow),
    .dropped      (dropped)
  );

  corr_router u_router (
    .clk                  (clk),
    .rst_n                (rst_n),
    .fifo_reset_n         (fifo_reset_n),
    .run                  (run),
    .start_level          (start_level),
    .skip_level           (skip_level),
    .sync_turn            (sync_turn),
    .sync_arm             (sync_arm),
    .level                (fifo_level),
    .head                 (fifo_head),
    .pop                  (fifo_pop),
    .halt                 (transfer_hold),
    .resume               (resume),
    .idle                 (router_idle),
    .sample_start         (sample_start),
    .sample_data          (sample_data),
    .sample_rate          (sample_rate),
    .sample_skip          (sample_skip),
    .sample_sync          (sample_sync),
    .turn_count           (turn_count),
    .skip_count           (skip_count),
    .sync_armed           (sync_armed),
    .running              (running),
    .sync_issued          (sync_issued),
    .skip_event           (skip_event),
    .skip_event_turn      (skip_event_turn),
    .skip_event_discarded (skip_event_discarded),
    .skip_event_steps     (skip_event_steps),
    .skip_event_resume    (skip_event_resume)
  );

  // Mode switch
  assign dump_idle = !(|lane_dump_valid) && !(|dump_valid);

  corr_mode_control u_mode_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .rate_sel       (rate_sel),
    .result_empty   (result_empty),
    .router_idle    (router_idle),
    .dump_idle      (dump_idle),
    .code_idle      (code_idle),
    .cfg_idle       (cfg_idle),
    .clk_sel        (clk_sel),
    .res_mode       (res_mode),
    .result_hold    (result_hold),
    .transfer_hold  (transfer_hold),
    .resume         (resume),
    .switching      (switching),
    .mode_event     (mode_event)
  );

  // Bus slave and register map
  corr_ahb_bridge u_ahb_bridge (
    .hclk           (ahb_clock),
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_irq        (ahb_irq),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .rst_n          (rst_n),
    .irq            (irq),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_ack        (reg_ack),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

  corr_register_map u_register_map (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_request      (reg_request),
    .reg_address      (reg_address),
    .reg_ack          (reg_ack),
    .reg_read_data    (reg_read_data),
    .reg_error        (reg_error),
    .target_request   (target_request),
    .target_ack       (target_ack),
    .target_read_data (target_read_data),
    .target_error     (target_error)
  );

  corr_global_registers u_global_registers (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_request    (target_request[0]),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_ack        (target_ack[0]),
    .reg_read_data  (target_read_data[0]),
    .reg_error      (target_error[0]),
    .mode           (res_mode),
    .switching      (switching),
    .running        (running),
    .sync_armed     (sync_armed),
    .level          (fifo_level),
    .turn_count     (turn_count),
    .dropped        (dropped),
    .skip_count     (skip_count),
    .sync_issued    (sync_issued),
    .skip_event     (skip_event),
    .mode_event     (mode_event),
    .overflow       (fifo_overflow),
    .event_lost     (event_lost),
    .run            (run),
    .start_level    (start_level),
    .skip_level     (skip_level),
    .sync_turn      (sync_turn),
    .sync_arm       (sync_arm),
    .irq            (irq)
  );

  // Memory codes
  corr_code_streamer u_code_streamer (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (transfer_hold),
    .req_valid      (code_req_valid),
    .req_slot       (code_req_slot),
    .req_sat        (code_req_sat),
    .req_segment    (code_req_segment),
    .rsp_valid      (code_rsp_valid),
    .rsp_slot       (code_rsp_slot),
    .rsp_chips      (code_rsp_chips),
    .reg_request    (target_request[1]),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_ack        (target_ack[1]),
    .reg_read_data  (target_read_data[1]),
    .reg_error      (target_error[1]),
    .idle           (code_idle)
  );

  // Lane configuration
  corr_cfg_bridge u_cfg_bridge (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (transfer_hold),
    .reg_request    (target_request[5]),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_ack        (target_ack[5]),
    .reg_read_data  (target_read_data[5]),
    .reg_error      (target_error[5]),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_slot       (cfg_slot),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .idle           (cfg_idle)
  );

  // Dump collector
  corr_collector #(
    .TAPS (TAPS)
  ) u_collector (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .hold             (transfer_hold),
    .dump_valid       (dump_valid),
    .dump_slot        (dump_slot),
    .dump_tap         (dump_tap),
    .dump_epoch       (dump_epoch),
    .dump_i           (dump_i),
    .dump_q           (dump_q),
    .dump_accept      (dump_accept),
    .symbol_valid     (symbol_valid),
    .symbol_channel   (symbol_channel),
    .symbol_soft0     (symbol_soft0),
    .symbol_soft1     (symbol_soft1),
    .decision_valid   (decision_valid),
    .decision_channel (decision_channel),
    .decision_sign0   (decision_sign0),
    .decision_sign1   (decision_sign1),
    .acq_valid        (acq_valid),
    .acq_channel      (acq_channel),
    .acq_prompt_i     (acq_prompt_i),
    .acq_done_valid   (acq_done_valid),
    .acq_done_channel (acq_done_channel),
    .acq_done_phase   (acq_done_phase),
    .reg_request      (target_request[2]),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_ack          (target_ack[2]),
    .reg_read_data    (target_read_data[2]),
    .reg_error        (target_error[2]),
    .result_valid     (source_valid[0]),
    .result_data      (source_data[0]),
    .result_ready     (source_ready[0]),
    .code_e1_pilot    (code_e1_pilot),
    .code_e5a_pilot   (code_e5a_pilot),
    .code_e5b_pilot   (code_e5b_pilot)
  );

  // Decoder and secondary-code sync
  corr_viterbi u_viterbi (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .symbol_valid     (symbol_valid),
    .symbol_channel   (symbol_channel),
    .symbol_soft0     (symbol_soft0),
    .symbol_soft1     (symbol_soft1),
    .decision_valid   (decision_valid),
    .decision_channel (decision_channel),
    .decision_sign0   (decision_sign0),
    .decision_sign1   (decision_sign1),
    .reg_request      (target_request[3]),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_ack          (target_ack[3]),
    .reg_read_data    (target_read_data[3]),
    .reg_error        (target_error[3]),
    .result_valid     (source_valid[1]),
    .result_data      (source_data[1]),
    .result_ready     (source_ready[1])
  );

  corr_secondary_sync u_secondary_sync (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .acq_valid        (acq_valid),
    .acq_channel      (acq_channel),
    .acq_prompt_i     (acq_prompt_i),
    .acq_done_valid   (acq_done_valid),
    .acq_done_channel (acq_done_channel),
    .acq_done_phase   (acq_done_phase),
    .code_e1_pilot    (code_e1_pilot),
    .code_e5a_pilot   (code_e5a_pilot),
    .code_e5b_pilot   (code_e5b_pilot),
    .reg_request      (target_request[4]),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_ack          (target_ack[4]),
    .reg_read_data    (target_read_data[4]),
    .reg_error        (target_error[4]),
    .result_valid     (source_valid[2]),
    .result_data      (source_data[2]),
    .result_ready     (source_ready[2])
  );

  // Result stream
  corr_event_source u_event_source (
    .clk            (clk),
    .rst_n          (rst_n),
    .turn_count     (turn_count),
    .skip_event     (skip_event),
    .skip_turn      (skip_event_turn),
    .skip_discarded (skip_event_discarded),
    .skip_steps     (skip_event_steps),
    .skip_resume    (skip_event_resume),
    .mode_event     (mode_event),
    .mode           (clk_sel),
    .overflow       (fifo_overflow),
    .result_valid   (source_valid[3]),
    .result_data    (source_data[3]),
    .result_ready   (source_ready[3]),
    .lost           (event_lost)
  );

  corr_result_stream u_result_stream (
    .clk          (clk),
    .rst_n        (rst_n),
    .hold         (result_hold),
    .source_valid (source_valid),
    .source_data  (source_data),
    .source_ready (source_ready),
    .res_data     (res_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .empty        (result_empty)
  );

  // Lanes and their staging flops
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    corr_lane_stage u_stage (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .sample_start          (sample_start),
      .sample_data           (sample_data),
      .sample_rate           (sample_rate),
      .sample_skip           (sample_skip),
      .sample_sync           (sample_sync),
      .cfg_valid             (cfg_valid[lane]),
      .cfg_write             (cfg_write),
      .cfg_slot              (cfg_slot),
      .cfg_addr              (cfg_addr),
      .cfg_wdata             (cfg_wdata),
      .code_rsp_valid        (code_rsp_valid[lane]),
      .code_rsp_slot         (code_rsp_slot),
      .code_rsp_chips        (code_rsp_chips),
      .dump_accept           (dump_accept[lane]),
      .cfg_ack               (cfg_ack[lane]),
      .cfg_rdata             (cfg_rdata[lane]),
      .code_req_valid        (code_req_valid[lane]),
      .code_req_slot         (code_req_slot[lane]),
      .code_req_sat          (code_req_sat[lane]),
      .code_req_segment      (code_req_segment[lane]),
      .dump_valid            (dump_valid[lane]),
      .dump_slot             (dump_slot[lane]),
      .dump_tap              (dump_tap[lane]),
      .dump_epoch            (dump_epoch[lane]),
      .dump_i                (dump_i[lane]),
      .dump_q                (dump_q[lane]),
      .lane_sample_start     (lane_sample_start[lane]),
      .lane_sample_data      (lane_sample_data[lane]),
      .lane_sample_rate      (lane_sample_rate[lane]),
      .lane_sample_skip      (lane_sample_skip[lane]),
      .lane_sample_sync      (lane_sample_sync[lane]),
      .lane_cfg_valid        (lane_cfg_valid[lane]),
      .lane_cfg_write        (lane_cfg_write[lane]),
      .lane_cfg_slot         (lane_cfg_slot[lane]),
      .lane_cfg_addr         (lane_cfg_addr[lane]),
      .lane_cfg_wdata        (lane_cfg_wdata[lane]),
      .lane_cfg_ack          (lane_cfg_ack[lane]),
      .lane_cfg_rdata        (lane_cfg_rdata[lane]),
      .lane_code_req_valid   (lane_code_req_valid[lane]),
      .lane_code_req_slot    (lane_code_req_slot[lane]),
      .lane_code_req_sat     (lane_code_req_sat[lane]),
      .lane_code_req_segment (lane_code_req_segment[lane]),
      .lane_code_rsp_valid   (lane_code_rsp_valid[lane]),
      .lane_code_rsp_slot    (lane_code_rsp_slot[lane]),
      .lane_code_rsp_chips   (lane_code_rsp_chips[lane]),
      .lane_dump_valid       (lane_dump_valid[lane]),
      .lane_dump_slot        (lane_dump_slot[lane]),
      .lane_dump_tap         (lane_dump_tap[lane]),
      .lane_dump_epoch       (lane_dump_epoch[lane]),
      .lane_dump_i           (lane_dump_i[lane]),
      .lane_dump_q           (lane_dump_q[lane]),
      .lane_dump_accept      (lane_dump_accept[lane])
    );
  end

  corr_lane u_lane_0 (
    .clk_h            (clk_h),
    .clk_l            (clk_l),
    .scan_clk         (scan_clk),
    .clk_sel          (clk_sel),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[1:0]),
    .scan_out         (lane_scan_out[0]),
    .sample_start     (lane_sample_start[0]),
    .sample_data      (lane_sample_data[0]),
    .sample_rate      (lane_sample_rate[0]),
    .sample_skip      (lane_sample_skip[0]),
    .sample_sync      (lane_sample_sync[0]),
    .cfg_valid        (lane_cfg_valid[0]),
    .cfg_write        (lane_cfg_write[0]),
    .cfg_slot         (lane_cfg_slot[0]),
    .cfg_addr         (lane_cfg_addr[0]),
    .cfg_wdata        (lane_cfg_wdata[0]),
    .cfg_ack          (lane_cfg_ack[0]),
    .cfg_rdata        (lane_cfg_rdata[0]),
    .code_req_valid   (lane_code_req_valid[0]),
    .code_req_slot    (lane_code_req_slot[0]),
    .code_req_sat     (lane_code_req_sat[0]),
    .code_req_segment (lane_code_req_segment[0]),
    .code_rsp_valid   (lane_code_rsp_valid[0]),
    .code_rsp_slot    (lane_code_rsp_slot[0]),
    .code_rsp_chips   (lane_code_rsp_chips[0]),
    .dump_valid       (lane_dump_valid[0]),
    .dump_slot        (lane_dump_slot[0]),
    .dump_tap         (lane_dump_tap[0]),
    .dump_epoch       (lane_dump_epoch[0]),
    .dump_i           (lane_dump_i[0]),
    .dump_q           (lane_dump_q[0]),
    .dump_accept      (lane_dump_accept[0])
  );

  corr_lane u_lane_1 (
    .clk_h            (clk_h),
    .clk_l            (clk_l),
    .scan_clk         (scan_clk),
    .clk_sel          (clk_sel),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (lane_scan_out[1]),
    .sample_start     (lane_sample_start[1]),
    .sample_data      (lane_sample_data[1]),
    .sample_rate      (lane_sample_rate[1]),
    .sample_skip      (lane_sample_skip[1]),
    .sample_sync      (lane_sample_sync[1]),
    .cfg_valid        (lane_cfg_valid[1]),
    .cfg_write        (lane_cfg_write[1]),
    .cfg_slot         (lane_cfg_slot[1]),
    .cfg_addr         (lane_cfg_addr[1]),
    .cfg_wdata        (lane_cfg_wdata[1]),
    .cfg_ack          (lane_cfg_ack[1]),
    .cfg_rdata        (lane_cfg_rdata[1]),
    .code_req_valid   (lane_code_req_valid[1]),
    .code_req_slot    (lane_code_req_slot[1]),
    .code_req_sat     (lane_code_req_sat[1]),
    .code_req_segment (lane_code_req_segment[1]),
    .code_rsp_valid   (lane_code_rsp_valid[1]),
    .code_rsp_slot    (lane_code_rsp_slot[1]),
    .code_rsp_chips   (lane_code_rsp_chips[1]),
    .dump_valid       (lane_dump_valid[1]),
    .dump_slot        (lane_dump_slot[1]),
    .dump_tap         (lane_dump_tap[1]),
    .dump_epoch       (lane_dump_epoch[1]),
    .dump_i           (lane_dump_i[1]),
    .dump_q           (lane_dump_q[1]),
    .dump_accept      (lane_dump_accept[1])
  );

  corr_lane u_lane_2 (
    .clk_h            (clk_h),
    .clk_l            (clk_l),
    .scan_clk         (scan_clk),
    .clk_sel          (clk_sel),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (lane_scan_out[2]),
    .sample_start     (lane_sample_start[2]),
    .sample_data      (lane_sample_data[2]),
    .sample_rate      (lane_sample_rate[2]),
    .sample_skip      (lane_sample_skip[2]),
    .sample_sync      (lane_sample_sync[2]),
    .cfg_valid        (lane_cfg_valid[2]),
    .cfg_write        (lane_cfg_write[2]),
    .cfg_slot         (lane_cfg_slot[2]),
    .cfg_addr         (lane_cfg_addr[2]),
    .cfg_wdata        (lane_cfg_wdata[2]),
    .cfg_ack          (lane_cfg_ack[2]),
    .cfg_rdata        (lane_cfg_rdata[2]),
    .code_req_valid   (lane_code_req_valid[2]),
    .code_req_slot    (lane_code_req_slot[2]),
    .code_req_sat     (lane_code_req_sat[2]),
    .code_req_segment (lane_code_req_segment[2]),
    .code_rsp_valid   (lane_code_rsp_valid[2]),
    .code_rsp_slot    (lane_code_rsp_slot[2]),
    .code_rsp_chips   (lane_code_rsp_chips[2]),
    .dump_valid       (lane_dump_valid[2]),
    .dump_slot        (lane_dump_slot[2]),
    .dump_tap         (lane_dump_tap[2]),
    .dump_epoch       (lane_dump_epoch[2]),
    .dump_i           (lane_dump_i[2]),
    .dump_q           (lane_dump_q[2]),
    .dump_accept      (lane_dump_accept[2])
  );

  corr_lane u_lane_3 (
    .clk_h            (clk_h),
    .clk_l            (clk_l),
    .scan_clk         (scan_clk),
    .clk_sel          (clk_sel),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (lane_scan_out[3]),
    .sample_start     (lane_sample_start[3]),
    .sample_data      (lane_sample_data[3]),
    .sample_rate      (lane_sample_rate[3]),
    .sample_skip      (lane_sample_skip[3]),
    .sample_sync      (lane_sample_sync[3]),
    .cfg_valid        (lane_cfg_valid[3]),
    .cfg_write        (lane_cfg_write[3]),
    .cfg_slot         (lane_cfg_slot[3]),
    .cfg_addr         (lane_cfg_addr[3]),
    .cfg_wdata        (lane_cfg_wdata[3]),
    .cfg_ack          (lane_cfg_ack[3]),
    .cfg_rdata        (lane_cfg_rdata[3]),
    .code_req_valid   (lane_code_req_valid[3]),
    .code_req_slot    (lane_code_req_slot[3]),
    .code_req_sat     (lane_code_req_sat[3]),
    .code_req_segment (lane_code_req_segment[3]),
    .code_rsp_valid   (lane_code_rsp_valid[3]),
    .code_rsp_slot    (lane_code_rsp_slot[3]),
    .code_rsp_chips   (lane_code_rsp_chips[3]),
    .dump_valid       (lane_dump_valid[3]),
    .dump_slot        (lane_dump_slot[3]),
    .dump_tap         (lane_dump_tap[3]),
    .dump_epoch       (lane_dump_epoch[3]),
    .dump_i           (lane_dump_i[3]),
    .dump_q           (lane_dump_q[3]),
    .dump_accept      (lane_dump_accept[3])
  );

  corr_lane u_lane_4 (
    .clk_h            (clk_h),
    .clk_l            (clk_l),
    .scan_clk         (scan_clk),
    .clk_sel          (clk_sel),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (lane_scan_out[4]),
    .sample_start     (lane_sample_start[4]),
    .sample_data      (lane_sample_data[4]),
    .sample_rate      (lane_sample_rate[4]),
    .sample_skip      (lane_sample_skip[4]),
    .sample_sync      (lane_sample_sync[4]),
    .cfg_valid        (lane_cfg_valid[4]),
    .cfg_write        (lane_cfg_write[4]),
    .cfg_slot         (lane_cfg_slot[4]),
    .cfg_addr         (lane_cfg_addr[4]),
    .cfg_wdata        (lane_cfg_wdata[4]),
    .cfg_ack          (lane_cfg_ack[4]),
    .cfg_rdata        (lane_cfg_rdata[4]),
    .code_req_valid   (lane_code_req_valid[4]),
    .code_req_slot    (lane_code_req_slot[4]),
    .code_req_sat     (lane_code_req_sat[4]),
    .code_req_segment (lane_code_req_segment[4]),
    .code_rsp_valid   (lane_code_rsp_valid[4]),
    .code_rsp_slot    (lane_code_rsp_slot[4]),
    .code_rsp_chips   (lane_code_rsp_chips[4]),
    .dump_valid       (lane_dump_valid[4]),
    .dump_slot        (lane_dump_slot[4]),
    .dump_tap         (lane_dump_tap[4]),
    .dump_epoch       (lane_dump_epoch[4]),
    .dump_i           (lane_dump_i[4]),
    .dump_q           (lane_dump_q[4]),
    .dump_accept      (lane_dump_accept[4])
  );

  corr_lane u_lane_5 (
    .clk_h            (clk_h),
    .clk_l            (clk_l),
    .scan_clk         (scan_clk),
    .clk_sel          (clk_sel),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:10]),
    .scan_out         (lane_scan_out[5]),
    .sample_start     (lane_sample_start[5]),
    .sample_data      (lane_sample_data[5]),
    .sample_rate      (lane_sample_rate[5]),
    .sample_skip      (lane_sample_skip[5]),
    .sample_sync      (lane_sample_sync[5]),
    .cfg_valid        (lane_cfg_valid[5]),
    .cfg_write        (lane_cfg_write[5]),
    .cfg_slot         (lane_cfg_slot[5]),
    .cfg_addr         (lane_cfg_addr[5]),
    .cfg_wdata        (lane_cfg_wdata[5]),
    .cfg_ack          (lane_cfg_ack[5]),
    .cfg_rdata        (lane_cfg_rdata[5]),
    .code_req_valid   (lane_code_req_valid[5]),
    .code_req_slot    (lane_code_req_slot[5]),
    .code_req_sat     (lane_code_req_sat[5]),
    .code_req_segment (lane_code_req_segment[5]),
    .code_rsp_valid   (lane_code_rsp_valid[5]),
    .code_rsp_slot    (lane_code_rsp_slot[5]),
    .code_rsp_chips   (lane_code_rsp_chips[5]),
    .dump_valid       (lane_dump_valid[5]),
    .dump_slot        (lane_dump_slot[5]),
    .dump_tap         (lane_dump_tap[5]),
    .dump_epoch       (lane_dump_epoch[5]),
    .dump_i           (lane_dump_i[5]),
    .dump_q           (lane_dump_q[5]),
    .dump_accept      (lane_dump_accept[5])
  );

  corr_lane u_lane_6 (
    .clk_h            (clk_h),
    .clk_l            (clk_l),
    .scan_clk         (scan_clk),
    .clk_sel          (clk_sel),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[13:12]),
    .scan_out         (lane_scan_out[6]),
    .sample_start     (lane_sample_start[6]),
    .sample_data      (lane_sample_data[6]),
    .sample_rate      (lane_sample_rate[6]),
    .sample_skip      (lane_sample_skip[6]),
    .sample_sync      (lane_sample_sync[6]),
    .cfg_valid        (lane_cfg_valid[6]),
    .cfg_write        (lane_cfg_write[6]),
    .cfg_slot         (lane_cfg_slot[6]),
    .cfg_addr         (lane_cfg_addr[6]),
    .cfg_wdata        (lane_cfg_wdata[6]),
    .cfg_ack          (lane_cfg_ack[6]),
    .cfg_rdata        (lane_cfg_rdata[6]),
    .code_req_valid   (lane_code_req_valid[6]),
    .code_req_slot    (lane_code_req_slot[6]),
    .code_req_sat     (lane_code_req_sat[6]),
    .code_req_segment (lane_code_req_segment[6]),
    .code_rsp_valid   (lane_code_rsp_valid[6]),
    .code_rsp_slot    (lane_code_rsp_slot[6]),
    .code_rsp_chips   (lane_code_rsp_chips[6]),
    .dump_valid       (lane_dump_valid[6]),
    .dump_slot        (lane_dump_slot[6]),
    .dump_tap         (lane_dump_tap[6]),
    .dump_epoch       (lane_dump_epoch[6]),
    .dump_i           (lane_dump_i[6]),
    .dump_q           (lane_dump_q[6]),
    .dump_accept      (lane_dump_accept[6])
  );

  corr_lane u_lane_7 (
    .clk_h            (clk_h),
    .clk_l            (clk_l),
    .scan_clk         (scan_clk),
    .clk_sel          (clk_sel),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:14]),
    .scan_out         (lane_scan_out[7]),
    .sample_start     (lane_sample_start[7]),
    .sample_data      (lane_sample_data[7]),
    .sample_rate      (lane_sample_rate[7]),
    .sample_skip      (lane_sample_skip[7]),
    .sample_sync      (lane_sample_sync[7]),
    .cfg_valid        (lane_cfg_valid[7]),
    .cfg_write        (lane_cfg_write[7]),
    .cfg_slot         (lane_cfg_slot[7]),
    .cfg_addr         (lane_cfg_addr[7]),
    .cfg_wdata        (lane_cfg_wdata[7]),
    .cfg_ack          (lane_cfg_ack[7]),
    .cfg_rdata        (lane_cfg_rdata[7]),
    .code_req_valid   (lane_code_req_valid[7]),
    .code_req_slot    (lane_code_req_slot[7]),
    .code_req_sat     (lane_code_req_sat[7]),
    .code_req_segment (lane_code_req_segment[7]),
    .code_rsp_valid   (lane_code_rsp_valid[7]),
    .code_rsp_slot    (lane_code_rsp_slot[7]),
    .code_rsp_chips   (lane_code_rsp_chips[7]),
    .dump_valid       (lane_dump_valid[7]),
    .dump_slot        (lane_dump_slot[7]),
    .dump_tap         (lane_dump_tap[7]),
    .dump_epoch       (lane_dump_epoch[7]),
    .dump_i           (lane_dump_i[7]),
    .dump_q           (lane_dump_q[7]),
    .dump_accept      (lane_dump_accept[7])
  );

  // Pass the lane chains out and tie the top's own chains low until the flow stitches them
  assign scan_out = {4'd0, lane_scan_out[7], lane_scan_out[6], lane_scan_out[5], lane_scan_out[4],
                     lane_scan_out[3], lane_scan_out[2], lane_scan_out[1], lane_scan_out[0]};

endmodule
