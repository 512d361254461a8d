// Fixed-latency measurement of the sample and dump paths

`timescale 1ns / 1ps

module corr_top_latency_tb;

  localparam int TAPS = corr_config_pkg::TAPS;
  localparam int BANKS = (TAPS <= 6) ? 4 : 6;
  localparam int LANES = 8;
  localparam int EPOCHS = 2;

  // Ports
  logic         clk_h;
  logic         clk_l;
  logic         scan_clk;
  logic         core_rst_n;
  logic         rate_sel;
  logic         scan_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic         smp_clk;
  logic         smp_rst_n;
  logic [31:0]  smp_data;
  logic         smp_rate;
  logic         hclk;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;
  logic [127:0] res_data;
  logic         res_valid;
  logic         res_mode;
  logic         res_ready;

  corr_top dut (
    .clk_h         (clk_h),
    .clk_l         (clk_l),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .rate_sel      (rate_sel),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp_clk       (smp_clk),
    .smp_rst_n     (smp_rst_n),
    .smp_data      (smp_data),
    .smp_rate      (smp_rate),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_mode      (res_mode),
    .res_ready     (res_ready)
  );

  assign ahb_hready = ahb_hreadyout;

  // Mode H clocks; the front end runs at exactly one sample per 12 core cycles
  initial begin
    clk_h = 1'b0;
    forever #0.4073 clk_h = ~clk_h;
  end

  initial begin
    clk_l = 1'b0;
    #0.2;
    forever #0.8146 clk_l = ~clk_l;
  end

  initial begin
    smp_clk = 1'b0;
    #1.3;
    forever #4.8876 smp_clk = ~smp_clk;
  end

  initial begin
    hclk = 1'b0;
    #0.7;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    scan_clk = 1'b0;
    rate_sel = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp_rate = 1'b0;
    smp_data = '0;
    res_ready = 1'b1;
  end

  always @(negedge smp_clk) smp_data <= $urandom;

  // Core cycle count, read half a cycle after each edge
  int unsigned cycle;
  initial cycle = 0;
  always @(posedge clk_h) cycle <= cycle + 1;

  // Sum SRAM ports of every bank
  logic [BANKS-1:0]      bank_enable;
  logic [BANKS-1:0]      bank_write;
  logic [BANKS-1:0][7:0] bank_address;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_enable[bank] = dut.u_collector.g_bank[bank].u_sums.enable;
    assign bank_write[bank] = dut.u_collector.g_bank[bank].u_sums.write;
    assign bank_address[bank] = dut.u_collector.g_bank[bank].u_sums.address;
  end

  // One probe a lane
  int samples_measured[LANES];
  int dumps_measured[LANES];
  int errors[LANES];

`define LATENCY_PROBE(k) \
  corr_latency_probe #(.LANE(k), .TAPS(TAPS), .BANKS(BANKS)) u_probe_``k ( \
    .clk              (clk_h), \
    .cycle            (cycle), \
    .top_start        (dut.u_router.sample_start), \
    .top_skip         (dut.u_router.sample_skip), \
    .top_data         (dut.u_router.sample_data), \
    .stage_start      (dut.g_lane[k].u_stage.lane_sample_start), \
    .stage_data       (dut.g_lane[k].u_stage.lane_sample_data), \
    .input_start      (dut.u_lane_``k.u_inputs.start_q), \
    .input_data       (dut.u_lane_``k.u_inputs.data_q), \
    .product_i        (dut.u_lane_``k.u_wipe.product_i), \
    .product_q        (dut.u_lane_``k.u_wipe.product_q), \
    .dump_valid       (dut.u_lane_``k.dump_valid), \
    .dump_slot        (dut.u_lane_``k.dump_slot), \
    .dump_tap         (dut.u_lane_``k.dump_tap), \
    .dump_epoch       (dut.u_lane_``k.dump_epoch), \
    .bank_enable      (bank_enable), \
    .bank_write       (bank_write), \
    .bank_address     (bank_address), \
    .samples_measured (samples_measured[k]), \
    .dumps_measured   (dumps_measured[k]), \
    .errors           (errors[k]) \
  );

  `LATENCY_PROBE(0)
  `LATENCY_PROBE(1)
  `LATENCY_PROBE(2)
  `LATENCY_PROBE(3)
  `LATENCY_PROBE(4)
  `LATENCY_PROBE(5)
  `LATENCY_PROBE(6)
  `LATENCY_PROBE(7)

  // AHB-Lite master, one transfer at a time, driven at the falling edge
  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write_data;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    if (ahb_hresp) begin
      $display("latency: ERROR bus access to 0x%04h ended with ERROR", address);
      errors[0]++;
    end
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_access(1'b1, address, value, unused);
  endtask

  // Slot register of channel 12 * lane + slot
  function automatic logic [15:0] slot_register(input int lane, input int slot, input int register);
    return 16'(32'h1000 + 32'h40 * (12 * lane + slot) + 4 * register);
  endfunction

  int total_errors;
  int min_dumps;

  initial begin : sequence_main
    logic [31:0] turn_count;

    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;

    // Reset
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    #40;
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    smp_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #40;

    // Slot k of lane k runs a 4-chip Gold code at 1/64 chip a step, so it dumps every 256 turns. Each lane
    // starts 1/8 chip further on, so the lanes' epochs come 8 turns apart and their words never meet.
    $display("latency: configuring slot k of every lane k, TAPS = %0d, %0d sum banks", TAPS, BANKS);
    for (int lane = 0; lane < LANES; lane++) begin
      ahb_write(slot_register(lane, lane, 3), 32'h0400_0000);
      ahb_write(slot_register(lane, lane, 4), 32'(lane) * 32'h2000_0000);
      ahb_write(slot_register(lane, lane, 5), 32'd4);
      ahb_write(slot_register(lane, lane, 0), 32'h0000_0001);
    end

    // Start turns, then the armed slots on a sync turn
    ahb_write(16'h0004, 32'd1);
    ahb_access(1'b0, 16'h0010, '0, turn_count);
    ahb_write(16'h000c, turn_count + 32'd12);
    $display("latency: sync turn %0d armed at turn %0d", turn_count + 12, turn_count);

    // Wait for every lane's pilot taps of the first epochs
    forever begin
      #100;
      min_dumps = dumps_measured[0];
      foreach (dumps_measured[k]) min_dumps = (dumps_measured[k] < min_dumps) ? dumps_measured[k] : min_dumps;
      if (min_dumps >= EPOCHS * (TAPS - 1)) break;
    end
    #100;

    total_errors = 0;
    foreach (errors[k]) begin
      total_errors += errors[k];
      $display("latency: lane %0d: %0d samples and %0d dump words measured", k, samples_measured[k],
               dumps_measured[k]);
    end
    if (total_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("latency: ERROR watchdog at %0t, not every lane dumped %0d epochs", $time, EPOCHS);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
