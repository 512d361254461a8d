// Four-state check of the top's outputs around each reset

`timescale 1ns / 1ps

module corr_top_xcheck_tb;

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

  // Clocks at their mode H periods. The front end runs 5% fast so that, with a low SKIP_LEVEL, skip turns
  // put event words on res_data.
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
    forever #4.643 smp_clk = ~smp_clk;
  end

  initial begin
    hclk = 1'b0;
    #0.7;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    scan_clk = 1'b0;
    #2.1;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // Static and test inputs
  initial begin
    rate_sel = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp_rate = 1'b0;
  end

  // Front end and result receiver
  initial smp_data = '0;
  always @(negedge smp_clk) smp_data <= $urandom;

  initial res_ready = 1'b0;
  always @(negedge clk_h) res_ready <= $urandom_range(0, 3) != 0;

  // Checking is armed once the power-on reset has been released and has passed the synchronisers
  bit          armed;
  int          unknown_count;
  int unsigned control_samples;
  int unsigned result_words;
  int unsigned read_beats;
  bit          read_phase;

  task automatic report_unknown(input string name, input logic [127:0] value);
    unknown_count++;
    if (unknown_count <= 20) begin
      $display("xcheck: %0t ps: %s is unknown (%h)", $time, name, value);
    end
  endtask

  // Result stream on the core clock, sampled half a cycle after its edge
  always @(negedge clk_h) begin
    if (armed) begin
      control_samples++;
      if ($isunknown(res_valid)) report_unknown("res_valid", 128'(res_valid));
      if ($isunknown(res_mode)) report_unknown("res_mode", 128'(res_mode));
      if ($isunknown(scan_out)) report_unknown("scan_out", 128'(scan_out));
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        result_words++;
        if ($isunknown(res_data)) report_unknown("res_data with res_valid", res_data);
      end
    end
  end

  // Bus slave on hclk
  always @(negedge hclk) begin
    if (armed) begin
      control_samples++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", 128'(ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", 128'(ahb_hresp));
      if ($isunknown(ahb_irq)) report_unknown("ahb_irq", 128'(ahb_irq));
      if (read_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
        read_beats++;
        if ($isunknown(ahb_hrdata)) report_unknown("ahb_hrdata in a read data phase", 128'(ahb_hrdata));
      end
    end
  end

  // AHB-Lite master: one transfer at a time, driven at the falling edge
  initial begin
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    read_phase = 1'b0;
  end

  task automatic ahb_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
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
    read_phase = !write;
    do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
    read_data = ahb_hrdata;
    error = ahb_hresp;
    #0.1;
    read_phase = 1'b0;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    ahb_access(1'b1, address, value, unused, error);
    $display("xcheck: %0t ps: write 0x%04h = 0x%08h%s", $time, address, value, error ? " (ERROR)" : "");
  endtask

  task automatic ahb_read(input logic [15:0] address);
    logic [31:0] value;
    logic        error;
    ahb_access(1'b0, address, '0, value, error);
    $display("xcheck: %0t ps: read 0x%04h = 0x%08h%s", $time, address, value, error ? " (ERROR)" : "");
  endtask

  // Outputs sampled at the end of each settle window, for the log
  task automatic show_outputs(input string label);
    $display("xcheck: %0t ps: %s: res_valid %b res_mode %b ahb_hreadyout %b ahb_hresp %b ahb_irq %b scan_out %h",
             $time, label, res_valid, res_mode, ahb_hreadyout, ahb_hresp, ahb_irq, scan_out);
  endtask

  // Run the core clock for a number of cycles
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_h);
  endtask

  // Program the block so that turns, skip turns, event words and the interrupt all occur
  task automatic start_traffic();
    ahb_read(16'h0000);
    ahb_write(16'h0018, 32'd5);
    ahb_write(16'h0028, 32'h1f);
    ahb_write(16'h000c, 32'd6);
    ahb_write(16'h0004, 32'd1);
    ahb_read(16'h0008);
  endtask

  initial begin : sequence_main
    logic [31:0] unused;
    logic        error;

    armed = 1'b0;
    unknown_count = 0;
    control_samples = 0;
    result_words = 0;
    read_beats = 0;

    // Power on with all three resets asserted
    $display("xcheck: power-on reset");
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    #40;
    @(negedge hclk);
    ahb_hresetn = 1'b1;
    #3.1;
    smp_rst_n = 1'b1;
    #2.3;
    core_rst_n = 1'b1;

    // Settle: two synchroniser stages on each clock, then the core side's two cycles
    #30;
    armed = 1'b1;
    show_outputs("after power-on release");
    start_traffic();
    #800;
    ahb_read(16'h0010);
    ahb_read(16'h0024);
    show_outputs("traffic before the resets");

    // Core reset alone, with a bus read in flight
    $display("xcheck: core_rst_n alone");
    fork
      ahb_read(16'h1000);
      begin
        #3.0;
        core_rst_n = 1'b0;
      end
    join
    #12;
    core_rst_n = 1'b1;
    @(negedge hclk);
    ahb_read(16'h0000);
    #30;
    show_outputs("after core_rst_n release");
    start_traffic();
    #600;

    // Sample reset alone
    $display("xcheck: smp_rst_n alone");
    @(negedge smp_clk);
    smp_rst_n = 1'b0;
    #30;
    smp_rst_n = 1'b1;
    ahb_read(16'h0008);
    #60;
    show_outputs("after smp_rst_n release");
    #400;

    // Bus reset alone, taken at an hclk edge, with a slot read in its data phase
    $display("xcheck: ahb_hresetn alone");
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 16'h1004;
    ahb_hwrite = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge hclk);
    ahb_hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    ahb_hresetn = 1'b1;
    ahb_access(1'b1, 16'h0028, 32'h1f, unused, error);
    $display("xcheck: %0t ps: write in the first cycle after the release%s", $time, error ? " (ERROR)" : "");
    #30;
    show_outputs("after ahb_hresetn release");
    ahb_read(16'h0024);
    #400;

    show_outputs("end");
    $display("xcheck: %0d control samples, %0d result words and %0d read beats checked, %0d unknown",
             control_samples, result_words, read_beats, unknown_count);
    if (unknown_count == 0 && control_samples > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("xcheck: watchdog at %0t ps, the sequence did not finish", $time);
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
