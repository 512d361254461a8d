// Cluj-CORR top-level testbench

`timescale 1ns / 1ps

module corr_top_tb;

  import corr_ref_lane_pkg::*;
  import corr_ref_top_pkg::*;

  // Run selection
  string       test_name;
  int unsigned seed;
  real         period_ns;
  int          errors;
  int          reported;

  // Clock periods in ps, all derived from clk_h so that the rates match
  int          half_h_ps;
  int          half_l_ps;
  int          clk_l_offset_ps;
  int          clk_l_step_ps;
  int          clk_l_shift_ps;
  int          half_smp_h_ps;
  int          half_hclk_ps;
  int          half_scan_ps;
  int          smp_trim_ps;
  bit          aligned;
  bit          bus_grid;
  int          hclk_ratio;

  // Ports
  logic         clk_h;
  logic         clk_l;
  logic         scan_clk;
  // The resets start low: a two-state simulator gives an undriven variable a random value at time 0, and a
  // gate-level netlist's flops hold their initial values until the first clock edge under reset
  logic         core_rst_n = 1'b0;
  logic         rate_sel;
  logic         scan_mode;
  logic         scan_en;
  logic [19:0]  scan_in;
  logic [19:0]  scan_out;
  logic         smp_clk;
  logic         smp_rst_n = 1'b0;
  logic [31:0]  smp_data;
  logic         smp_rate;
  logic         hclk;
  logic         ahb_hresetn = 1'b0;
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

  // The bus has this one slave
  assign ahb_hready = ahb_hreadyout;

  // ------------------------------------------------------------------
  // Checks and messages

  // Print the first 200 errors; result mismatches have their own, smaller allowance
  function automatic void fail(string message);
    errors++;
    if (reported < 200) begin
      $display("[%0t] ERROR %s", $time, message);
    end
    if (reported == 200) begin
      $display("[%0t] ERROR further errors not printed", $time);
    end
    reported++;
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  realtime last_rise_h;
  realtime last_rise_l;
  realtime last_rise_hclk;
  realtime last_rise_smp;
  bit      smp_running;
  bit      smp_rate_slow;

  function automatic realtime ps(int value);
    return value / 1000.0;
  endfunction

  initial begin
    clk_h = 1'b0;
    clk_l = 1'b0;
    smp_clk = 1'b0;
    hclk = 1'b0;
    scan_clk = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8146;
    end
    half_h_ps = int'(period_ns * 500.0);
    half_hclk_ps = 1250;
    half_scan_ps = 5000;
    smp_trim_ps = 0;
    aligned = $test$plusargs("aligned");

    // On the bus grid hclk keeps its own period and clk_h runs at a third of it, 2.4% slow, so that every
    // clock, scan_clk too, changes only on clk_h edges and the run costs no extra evaluations
    bus_grid = $test$plusargs("bus_grid");
    if (bus_grid) begin
      half_h_ps = (half_hclk_ps + 1) / 3;
      half_scan_ps = 12 * half_h_ps;
      aligned = 1;
    end
    half_l_ps = 2 * half_h_ps;
    half_smp_h_ps = 12 * half_h_ps;

    // clk_l leaves the clk_h grid for the mode switches, at an offset that +seed draws from the first fifth of
    // a clk_h half period, so no clk_l edge meets a clk_h edge there or after the later phase steps
    clk_l_offset_ps = 1 + (seed * 29) % (half_h_ps / 5 - 1);
    clk_l_step_ps = 4 * half_h_ps / 5;
    clk_l_shift_ps = 0;
    // An aligned run puts hclk on the clk_h grid, three clk_h cycles a bus cycle unless +hclk_ratio names more;
    // the power run takes four, so that hclk is no faster than the 2.5 ns at which func_h signs it off
    if (aligned) begin
      if (!$value$plusargs("hclk_ratio=%d", hclk_ratio) || hclk_ratio < 3) begin
        hclk_ratio = 3;
      end
      half_hclk_ps = hclk_ratio * half_h_ps;
    end
    $display("%s: seed %0d, clk_h %0d ps, clk_l %0d ps (%0d ps off the grid at switches), smp_clk %0d ps, hclk %0d ps",
             test_name, seed, 2 * half_h_ps, 2 * half_l_ps, clk_l_offset_ps, 2 * half_smp_h_ps, 2 * half_hclk_ps);
    fork
      forever begin
        #(ps(half_h_ps));
        last_rise_h = $realtime;
        clk_h = 1'b1;
        #(ps(half_h_ps));
        clk_h = 1'b0;
      end
      begin
        // Keep clk_l on the clk_h grid until a shift moves it; an edge of its own costs a whole evaluation of
        // the design. A low phase takes any pending shift, so clk_l moves without a short phase.
        int shift_ps;
        #(ps(half_h_ps));
        forever begin
          last_rise_l = $realtime;
          clk_l = 1'b1;
          #(ps(half_l_ps));
          clk_l = 1'b0;
          shift_ps = clk_l_shift_ps;
          clk_l_shift_ps = 0;
          #(ps(half_l_ps + shift_ps));
        end
      end
      begin
        #(ps(aligned ? half_h_ps : 611 + (seed * 131) % (2 * half_hclk_ps)));
        forever begin
          last_rise_hclk = $realtime;
          hclk = 1'b1;
          #(ps(half_hclk_ps));
          hclk = 1'b0;
          #(ps(half_hclk_ps));
        end
      end
      while (!aligned || bus_grid) begin
        #(ps(half_scan_ps));
        scan_clk = ~scan_clk;
      end
      begin
        // The front end's clock stops only while low and takes a new period at a falling edge
        #(ps(aligned ? half_h_ps : 2311 + (seed * 53) % half_smp_h_ps));
        forever begin
          if (!smp_running) begin
            wait (smp_running);
            if (aligned) @(posedge clk_h);
          end
          last_rise_smp = $realtime;
          smp_clk = 1'b1;
          #(ps(smp_half_ps()));
          smp_clk = 1'b0;
          #(ps(smp_half_ps()));
        end
      end
    join_none
  end

  function automatic int smp_half_ps();
    if (smp_rate_slow) begin
      return 2 * half_smp_h_ps - smp_trim_ps;
    end
    return half_smp_h_ps - smp_trim_ps;
  endfunction

  // ------------------------------------------------------------------
  // Clock phase monitor
  //
  // Measure every high and low phase of the clocks that the bench can see, including the
  // receiver's switched clock. A phase shorter than the clock's half period is a runt.

  logic rx_clk;

  typedef struct {
    realtime last_edge;
    realtime shortest_high;
    realtime shortest_low;
    int      edges;
  } phase_record_t;

  phase_record_t phase_h;
  phase_record_t phase_l;
  phase_record_t phase_smp;
  phase_record_t phase_hclk;
  phase_record_t phase_rx;

  // Measure only phases that begin at or after the first rising edge
  function automatic void phase_edge(ref phase_record_t record, input logic level);
    realtime width;
    width = $realtime - record.last_edge;
    if (record.edges > 0) begin
      if (level) begin
        if (record.edges == 2 || width < record.shortest_low) begin
          record.shortest_low = width;
        end
      end else begin
        if (record.edges == 1 || width < record.shortest_high) begin
          record.shortest_high = width;
        end
      end
    end
    if (record.edges > 0 || level) begin
      record.last_edge = $realtime;
      record.edges++;
    end
  endfunction

  always @(clk_h) phase_edge(phase_h, clk_h);
  always @(clk_l) phase_edge(phase_l, clk_l);
  always @(smp_clk) phase_edge(phase_smp, smp_clk);
  always @(hclk) phase_edge(phase_hclk, hclk);
  always @(rx_clk) phase_edge(phase_rx, rx_clk);

  function automatic void phase_check(string name, phase_record_t record, int half_ps);
    realtime limit;
    limit = ps(half_ps - 1);
    if (record.edges < 3) begin
      fail($sformatf("clock %s: too few edges (%0d) to measure", name, record.edges));
      return;
    end
    if (record.shortest_high < limit || record.shortest_low < limit) begin
      fail($sformatf("clock %s: runt phase, high %0.3f ns, low %0.3f ns, half period %0.3f ns", name,
                     record.shortest_high, record.shortest_low, ps(half_ps)));
    end else begin
      note($sformatf("clock %s: shortest high %0.3f ns, low %0.3f ns over %0d edges", name,
                     record.shortest_high, record.shortest_low, record.edges));
    end
  endfunction

  // ------------------------------------------------------------------
  // Output timing monitor
  //
  // A register output can only change at a rising edge of its own clock. A change at any
  // other time means that a flop saw an edge that no source clock made.

  always @(res_valid or res_data or res_mode) begin
    if (core_rst_n === 1'b1 && $realtime != last_rise_h && $realtime != last_rise_l) begin
      fail($sformatf("result output changed away from a core clock edge (valid %0b mode %0b)", res_valid,
                     res_mode));
    end
  end

  always @(ahb_hrdata or ahb_hreadyout or ahb_hresp) begin
    if (ahb_hresetn === 1'b1 && $realtime != last_rise_hclk) begin
      fail("AHB output changed away from an hclk edge");
    end
  end

  // ------------------------------------------------------------------
  // AHB-Lite master
  //
  // The master drives and samples at the falling edge of hclk, half a cycle clear of the
  // slave's rising edge, so the bench never races the design in a zero-delay simulation.

  semaphore ahb_lock;
  realtime  ahb_free_at;
  int       ahb_accesses;
  int       ahb_errors;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  typedef enum int {
    AHB_OKAY,
    AHB_ERROR,
    AHB_ABORTED
  } ahb_result_t;

  initial begin
    ahb_lock = new(1);
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
  end

  // Run one single transfer. The address phase is driven at the next falling edge, or at
  // once when the caller is already on a falling edge and says so.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output ahb_result_t result,
                              input bit on_edge = 1'b0);
    bit error_first;
    ahb_lock.get(1);
    // Overlap the address phase with the last cycle of the previous data phase when there is one
    if (!on_edge && $realtime != ahb_free_at) begin
      @(negedge hclk);
    end
    ahb_accesses++;
    read_data = '0;

    // Address phase
    ahb_hsel <= 1'b1;
    ahb_htrans <= HTRANS_NONSEQ;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'b010;
    #0;
    while (ahb_hreadyout !== 1'b1 && ahb_hresetn === 1'b1) begin
      @(negedge hclk);
    end
    if (ahb_hresetn !== 1'b1) begin
      ahb_idle();
      result = AHB_ABORTED;
      ahb_lock.put(1);
      return;
    end
    @(negedge hclk);

    // Data phase
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwrite <= 1'b0;
    if (write) begin
      ahb_hwdata <= write_data;
    end
    error_first = 1'b0;
    while (ahb_hreadyout !== 1'b1 && ahb_hresetn === 1'b1) begin
      if (ahb_hresp === 1'b1) begin
        error_first = 1'b1;
      end else if (error_first) begin
        fail($sformatf("AHB ERROR response at 0x%04h dropped HRESP before HREADYOUT", address));
      end
      @(negedge hclk);
    end
    if (ahb_hresetn !== 1'b1) begin
      result = AHB_ABORTED;
    end else if (ahb_hresp === 1'b1) begin
      if (!error_first) begin
        fail($sformatf("AHB ERROR response at 0x%04h was not two cycles long", address));
      end
      result = AHB_ERROR;
      ahb_errors++;
    end else begin
      if (error_first) begin
        fail($sformatf("AHB response at 0x%04h started as ERROR and ended as OKAY", address));
      end
      result = AHB_OKAY;
      read_data = ahb_hrdata;
    end
    ahb_free_at = $realtime;
    ahb_lock.put(1);
  endtask

  task automatic ahb_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwrite <= 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Front end
  //
  // Every rising edge of smp_clk is a sample. The driver changes smp_data and smp_rate at the
  // falling edge, so the design takes them at the rising edge that follows. The sample at the
  // third rising edge after smp_rst_n is released is the first one written into the FIFO.

  sample_t     sent_samples[$];
  int unsigned front_time;
  int          front_rate_change_at;
  bit          front_rate_target;
  int          front_switches;
  int          edges_since_release;
  int          first_written;
  int          written_in_core_reset;

  initial begin
    smp_running = 1'b0;
    smp_rate_slow = 1'b0;
    smp_data = '0;
    smp_rate = 1'b0;
    front_time = 0;
    front_rate_change_at = -1;
    edges_since_release = 0;
    first_written = -1;
  end

  always @(negedge smp_clk) begin
    sample_t sample;

    // Change rate on the sample chosen by the test
    if (front_rate_change_at >= 0 && sent_samples.size() >= front_rate_change_at) begin
      front_rate_change_at = -1;
      if (smp_rate_slow != front_rate_target) begin
        smp_rate_slow = front_rate_target;
        front_switches++;
        note($sformatf("front end now at %s Msps from sample %0d", smp_rate_slow ? "51.15" : "102.3",
                       sent_samples.size()));
      end
    end

    sample.data = front_sample(front_time);
    sample.rate = smp_rate_slow;
    front_time += smp_rate_slow ? 2 : 1;
    smp_data <= sample.data;
    smp_rate <= sample.rate;
    sent_samples.push_back(sample);
  end

  // Find the first sample written after a release of smp_rst_n
  always @(posedge smp_clk) begin
    if (smp_rst_n !== 1'b1) begin
      edges_since_release = 0;
    end else begin
      edges_since_release++;
      if (edges_since_release == 3) begin
        first_written = sent_samples.size() - 1;
      end
      if (core_rst_n !== 1'b1) begin
        written_in_core_reset++;
      end
    end
  end

  // ------------------------------------------------------------------
  // Result receiver
  //
  // The receiver runs on its own copy of the core clock. It synchronises res_mode with two
  // flops and then moves its clock with a glitch-free switch: the old clock is stopped while
  // low, the new one is let through after two of its own cycles. It therefore follows the
  // design several cycles late. Like the AHB master it works on the falling edge.

  logic    rx_gate_h;
  logic    rx_gate_l;
  logic    rx_select;
  logic    rx_mode_sync0;
  logic    rx_mode_sync1;
  int      rx_switches;
  bit      rx_waiting;
  logic [127:0] rx_held_data;
  int      rx_ready_percent;
  realtime rx_stall_until;
  bit      rx_stall_seen_valid;
  word_t   received[$];
  int      switch_index;
  realtime stalled_taken_at;
  logic [127:0] stalled_word;
  bit      stalled_pending;
  bit      stall_armed;
  realtime stall_started_at;

  assign rx_clk = (clk_h & rx_gate_h) | (clk_l & rx_gate_l);

  initial begin
    rx_gate_h = 1'b1;
    rx_gate_l = 1'b0;
    rx_select = 1'b0;
    rx_mode_sync0 = 1'b0;
    rx_mode_sync1 = 1'b0;
    rx_ready_percent = 100;
    rx_stall_until = 0;
    res_ready = 1'b0;
  end

  // Under core reset res_mode is cleared to H at the clock edges; before the first of them a netlist's flop
  // shows its initial value, which the receiver must not follow
  always @(negedge rx_clk) begin
    rx_mode_sync1 <= rx_mode_sync0;
    rx_mode_sync0 <= (core_rst_n === 1'b1) ? res_mode : 1'b0;
  end

  initial begin
    forever begin
      wait (rx_mode_sync1 !== rx_select);
      if (rx_select == 1'b0) begin
        @(negedge clk_h);
        rx_gate_h = 1'b0;
        repeat (2) @(posedge clk_l);
        @(negedge clk_l);
        rx_gate_l = 1'b1;
      end else begin
        @(negedge clk_l);
        rx_gate_l = 1'b0;
        repeat (2) @(posedge clk_h);
        @(negedge clk_h);
        rx_gate_h = 1'b1;
      end
      rx_select = ~rx_select;
      rx_switches++;
      note($sformatf("receiver clock now %s", rx_select ? "clk_l" : "clk_h"));
    end
  end

  always @(negedge rx_clk) begin
    word_t word;
    bit    ready;

    // The port is judged out of core reset only: under reset the flops behind it are cleared at the clock
    // edges, and before the first of those edges a netlist's flops show their initial values
    if (core_rst_n !== 1'b1) rx_waiting = 0;

    // A word offered and not taken must stay as it was
    if (rx_waiting) begin
      if (res_valid !== 1'b1) begin
        fail("result word withdrawn while res_ready was low");
      end else if (res_data !== rx_held_data) begin
        fail("result word changed while res_ready was low");
      end
    end

    // Hold the next offered sum for 200 ns when a switch asks for it
    if (stall_armed && res_valid === 1'b1 && int'(res_data[127:124]) == KIND_SUM) begin
      stall_armed = 0;
      rx_stall_until = $realtime + 200.0;
      stall_started_at = $realtime;
      stalled_word = res_data;
      stalled_pending = 1;
      stalled_taken_at = 0;
    end

    // Pick res_ready for the coming edge
    if ($realtime < rx_stall_until) begin
      ready = 1'b0;
    end else begin
      ready = ($urandom % 100) < rx_ready_percent;
    end
    res_ready = ready;

    if (core_rst_n === 1'b1 && res_valid === 1'b1 && rx_select !== res_mode) begin
      fail("res_valid high while res_mode differs from the receiver's clock");
    end
    rx_waiting = (core_rst_n === 1'b1) && (res_valid === 1'b1) && !ready;
    rx_held_data = res_data;
    if (core_rst_n === 1'b1 && res_valid === 1'b1 && ready) begin
      word.data = res_data;
      word.mode = res_mode;
      word.arrival = $realtime;
      word.segment = switch_index;
      received.push_back(word);
      if (stalled_pending && word.data === stalled_word) begin
        stalled_taken_at = $realtime;
        stalled_pending = 0;
      end
      receive_word(word);
    end
  end

  // ------------------------------------------------------------------
  // Result stream quiet time
  //
  // After res_mode changes, res_valid must stay low for quiet_cycles cycles of the new clock.
  // It is sampled at the falling edges, so the n-th falling edge shows the value after the n-th
  // rising edge that follows the change.

  int  quiet_cycles;
  int  quiet_count;
  bit  quiet_active;
  bit  quiet_mode;
  int  quiet_gaps[$];
  realtime mode_changed_at;

  always @(res_mode) begin
    if (core_rst_n === 1'b1 && (res_mode === 1'b0 || res_mode === 1'b1)) begin
      quiet_active = 1;
      quiet_count = 0;
      quiet_mode = res_mode;
      mode_changed_at = $realtime;
    end
  end

  function automatic void quiet_step();
    if (res_valid === 1'b1) begin
      if (quiet_count < quiet_cycles) begin
        fail($sformatf("res_valid high %0d cycles of the new clock after res_mode changed, under %0d", quiet_count,
                       quiet_cycles));
      end
      quiet_gaps.push_back(quiet_count);
      quiet_active = 0;
      return;
    end
    quiet_count++;
  endfunction

  always @(negedge clk_h) if (quiet_active && quiet_mode == 1'b0) quiet_step();
  always @(negedge clk_l) if (quiet_active && quiet_mode == 1'b1) quiet_step();

  // ------------------------------------------------------------------
  // Register map

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_SYNC_TURN = 16'h000C;
  localparam logic [15:0] ADDR_TURN_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_START_LEVEL = 16'h0014;
  localparam logic [15:0] ADDR_SKIP_LEVEL = 16'h0018;
  localparam logic [15:0] ADDR_DROPPED = 16'h001C;
  localparam logic [15:0] ADDR_SKIP_COUNT = 16'h0020;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0024;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0028;
  localparam logic [15:0] ADDR_MEMCODE_ROW = 16'h0040;
  localparam logic [15:0] ADDR_MEMCODE_DATA0 = 16'h0044;
  localparam logic [15:0] ADDR_SEC_E1_PILOT = 16'h0080;
  localparam logic [15:0] ADDR_SEC_E5A_DATA = 16'h0084;
  localparam logic [15:0] ADDR_SEC_E5B_DATA = 16'h0088;
  localparam logic [15:0] ADDR_SEC_E5A_PILOT = 16'h0090;
  localparam logic [15:0] ADDR_SEC_E5B_PILOT = 16'h00A0;
  localparam logic [15:0] ADDR_BAND = 16'h00C0;
  localparam logic [15:0] ADDR_OVERRUN = 16'h00D0;
  localparam logic [15:0] ADDR_VIT_CONTROL = 16'h0100;
  localparam logic [15:0] ADDR_VIT_STATUS = 16'h0104;
  localparam logic [15:0] ADDR_SYNC_CONTROL = 16'h0180;
  localparam logic [15:0] ADDR_SYNC_STATUS = 16'h0184;
  localparam logic [15:0] ADDR_SYNC_DROPPED = 16'h0188;
  localparam logic [15:0] ADDR_SYNC_CONTEXT = 16'h01C0;
  localparam int ID_VALUE = 32'h434C_4A43;

  localparam int EVENT_SKIP = 1;
  localparam int EVENT_MODE = 2;
  localparam int EVENT_OVERFLOW = 3;

  function automatic logic [15:0] slot_address(int channel, int register);
    return 16'(32'h1000 + 64 * channel + 4 * register);
  endfunction

  function automatic logic [15:0] collector_address(int channel, int offset);
    return 16'(32'h3000 + 32 * channel + offset);
  endfunction

  // ------------------------------------------------------------------
  // Channel plan

  typedef struct {
    bit          active;
    int          band;
    int          stream;
    int          satellite;
    logic [31:0] carr_freq;
    logic [31:0] carr_phase;
    logic [31:0] code_freq;
    logic [31:0] code_phase;
    int          code_len;
    logic [31:0] gold[3];
    int          spacing;
    bit          hard;
    bit          acquisition;
    logic [23:0] aiding_rate;
    logic [23:0] aiding_phase;
  } channel_plan_t;

  channel_plan_t plan[CHANNELS];
  logic [63:0]   memory_data[16];
  logic [63:0]   memory_pilot[16];
  logic [31:0]   band_word[3];
  logic [31:0]   vit_control;
  logic [31:0]   sync_control;
  logic [31:0]   secondary[12];
  int            sync_contexts[$];

  // Gold settings of the lane's own cases: register-1 taps and start, register-2 taps
  localparam logic [13:0] E5A_R1_TAPS = 14'h2015;
  localparam logic [13:0] E5A_R2_TAPS = 14'h2221;
  localparam logic [13:0] E5B_R1_TAPS = 14'h2A01;
  localparam logic [13:0] E5B_R2_TAPS = 14'h2015;

  function automatic logic [31:0] band_value(int symbol_epochs, int quarter, int shift, int pairs);
    return 32'((symbol_epochs - 1) | (quarter << 8) | (shift << 16) | ((pairs - 1) << 24));
  endfunction

  function automatic logic [13:0] nonzero14();
    logic [13:0] value;
    do begin
      value = 14'($urandom);
    end while (value == 0);
    return value;
  endfunction

  // Fill one channel with a short code of its band at about 0.1 chip a step
  function automatic void plan_channel(int c, int band, int code_len, logic [31:0] code_phase);
    channel_plan_t p;
    p.active = 1;
    p.band = band;
    p.stream = band;
    p.satellite = c % 16;
    p.carr_freq = 32'($urandom_range(0, 32'h0600_0000)) - 32'h0300_0000;
    p.carr_phase = (c % 6 == 0) ? $urandom : 32'h0;
    p.code_freq = 32'h1999_999A + 32'($urandom_range(0, 32'h0040_0000));
    p.code_phase = code_phase;
    p.code_len = code_len;
    p.spacing = $urandom_range(16, 96);
    p.hard = 0;
    p.acquisition = 0;
    p.aiding_rate = (c % 8 == 0) ? 24'($urandom_range(0, 24'h00_4000)) - 24'h00_2000 : 24'h0;
    p.aiding_phase = (c % 8 == 0) ? 24'($urandom) : 24'h0;
    if (band == BAND_E5A) begin
      p.gold[0] = {2'b00, 14'h3FFF, 2'b00, E5A_R1_TAPS};
      p.gold[1] = {2'b00, nonzero14(), 2'b00, E5A_R2_TAPS};
      p.gold[2] = {2'b00, nonzero14(), 2'b00, E5A_R2_TAPS};
    end else if (band == BAND_E5B) begin
      p.gold[0] = {2'b00, 14'h3FFF, 2'b00, E5B_R1_TAPS};
      p.gold[1] = {2'b00, nonzero14(), 2'b00, E5B_R2_TAPS};
      p.gold[2] = {2'b00, nonzero14(), 2'b00, E5B_R2_TAPS};
    end else begin
      p.gold[0] = '0;
      p.gold[1] = '0;
      p.gold[2] = '0;
    end
    plan[c] = p;
  endfunction

  // Slot s of lanes 2k and 2k+1 share their code timing, so their dumps meet at sum macro k
  function automatic void plan_all(int channels, int e1_len, int e5_len);
    int band;
    foreach (plan[c]) plan[c].active = 0;
    for (int c = 0; c < channels; c++) begin
      band = c % 3;
      plan_channel(c, band, (band == BAND_E1) ? e1_len : e5_len, $urandom);
      if ((c / SLOTS) % 2 == 1) begin
        plan[c].code_freq = plan[c - SLOTS].code_freq;
        plan[c].code_phase = plan[c - SLOTS].code_phase;
        plan[c].code_len = plan[c - SLOTS].code_len;
      end
    end
  endfunction

  function automatic void plan_globals(int shift_e1, int shift_e5a, int shift_e5b, int e5a_symbol);
    foreach (memory_data[n]) begin
      memory_data[n] = {$urandom, $urandom};
      memory_pilot[n] = {$urandom, $urandom};
    end
    band_word[BAND_E1] = band_value(1, 2, shift_e1, 1);
    band_word[BAND_E5A] = band_value(e5a_symbol, 1, shift_e5a, 1);
    band_word[BAND_E5B] = band_value(4, 1, shift_e5b, 1);
    vit_control = 32'h0000_0A06;
    sync_control = 32'h0000_0800;
    foreach (secondary[k]) secondary[k] = $urandom;
    sync_contexts.delete();
  endfunction

  // ------------------------------------------------------------------
  // Configuration through the bus, mirrored into the reference

  corr_ref_top reference;

  task automatic configure(input logic [15:0] address, input logic [31:0] value);
    reg_write(address, value);
    reference.write(address, value);
  endtask

  // Load the code SRAM rows of the satellites that memory-code channels use; after a core reset only
  // the reference needs them again
  task automatic load_memory_codes(bit to_design);
    logic [31:0] row_words[7][2];
    bit          used[16];
    foreach (plan[c]) begin
      if (plan[c].active && plan[c].band == BAND_E1) used[plan[c].satellite] = 1;
    end
    for (int n = 0; n < 16; n++) begin
      if (!used[n]) continue;
      row_words[0] = '{ADDR_MEMCODE_ROW, 32'(n) << 8};
      row_words[1] = '{ADDR_MEMCODE_DATA0, memory_data[n][31:0]};
      row_words[2] = '{ADDR_MEMCODE_DATA0 + 4, memory_data[n][63:32]};
      row_words[3] = '{ADDR_MEMCODE_DATA0 + 12, 32'h0};
      row_words[4] = '{ADDR_MEMCODE_ROW, (32'(n) << 8) | 32'h1_0000};
      row_words[5] = '{ADDR_MEMCODE_DATA0 + 8, memory_pilot[n][31:0]};
      row_words[6] = '{ADDR_MEMCODE_DATA0 + 12, memory_pilot[n][63:32]};
      foreach (row_words[k]) begin
        if (to_design) configure(16'(row_words[k][0]), row_words[k][1]);
        else reference.write(16'(row_words[k][0]), row_words[k][1]);
      end
    end
  endtask

  task automatic configure_globals();
    configure(ADDR_SEC_E1_PILOT, secondary[0] & 32'h01FF_FFFF);
    configure(ADDR_SEC_E5A_DATA, secondary[1] & 32'h000F_FFFF);
    configure(ADDR_SEC_E5B_DATA, secondary[2] & 32'h0000_000F);
    for (int w = 0; w < 4; w++) begin
      configure(ADDR_SEC_E5A_PILOT + 16'(4 * w), secondary[3 + w] & ((w == 3) ? 32'hF : 32'hFFFF_FFFF));
      configure(ADDR_SEC_E5B_PILOT + 16'(4 * w), secondary[7 + w] & ((w == 3) ? 32'hF : 32'hFFFF_FFFF));
    end
    for (int b = 0; b < 3; b++) begin
      configure(ADDR_BAND + 16'(4 * b), band_word[b]);
    end
    configure(ADDR_VIT_CONTROL, vit_control);
    configure(ADDR_SYNC_CONTROL, sync_control);
  endtask

  // Program the active channels and arm them; registers that stay at their reset value are not written
  task automatic configure_channels();
    channel_plan_t p;
    logic [31:0]   control;
    int            context_number;
    context_number = 0;
    foreach (plan[c]) begin
      p = plan[c];
      if (!p.active) continue;
      configure(slot_address(c, 1), p.carr_freq);
      if (p.carr_phase != 0) configure(slot_address(c, 2), p.carr_phase);
      configure(slot_address(c, 3), p.code_freq);
      if (p.code_phase != 0) configure(slot_address(c, 4), p.code_phase);
      configure(slot_address(c, 5), 32'(p.code_len));
      if (p.band != BAND_E1) begin
        for (int k = 0; k < 3; k++) configure(slot_address(c, 6 + k), p.gold[k]);
      end
      configure(slot_address(c, 9), 32'(p.spacing));
      control = 32'(p.band) | (32'(p.hard) << 4) | (32'(p.acquisition) << 8);
      if (control != 0) configure(collector_address(c, 0), control);
      if (p.aiding_rate != 0) configure(collector_address(c, 4), 32'(p.aiding_rate));
      if (p.aiding_phase != 0) configure(collector_address(c, 8), 32'(p.aiding_phase));
      if (p.acquisition) begin
        configure(ADDR_SYNC_CONTEXT + 16'(4 * context_number),
                  32'(c) | (32'(p.band) << 8) | 32'h1_0000);
        context_number++;
      end
    end

    // Arm last, so that every slot starts on the sync turn with its full configuration
    foreach (plan[c]) begin
      p = plan[c];
      if (!p.active) continue;
      control = 32'h1 | (32'(p.band == BAND_E1) << 1) | (32'(p.stream) << 2) | (32'(p.band == BAND_E1) << 4)
                | (32'(p.satellite) << 8);
      configure(slot_address(c, 0), control);
    end
  endtask

  // ------------------------------------------------------------------
  // Result words: events, the design's queues and the reference's queues

  typedef logic [127:0] word_queue_t[$];

  typedef struct {
    int discarded;
    int steps;
    bit resume;
  } skip_event_t;

  typedef struct {
    int turn;
    int first_sample;
  } segment_t;

  word_queue_t dut_queue[int];
  word_queue_t ref_queue[int];
  skip_event_t skip_events[int];
  int          mode_events[int];
  int          overflow_events;
  longint      event_frontier;
  int          matched[5];
  int          sums_of_channel[int];
  int          matched_in_segment[int];
  int          mismatches;
  bit          reference_lost;
  int          not_compared;
  int          show_channel;
  int          words_by_kind[5];
  int          old_phase_words;
  logic [127:0] decoded_words[$];

  // Reference replay state
  segment_t    segments[$];
  longint      ref_turn;
  int          sample_position;
  longint      sync_turn;
  bit          sync_armed;
  bit          sync_deferred;
  longint      sync_turn_seen;
  int          skips_replayed;
  int          resume_skips;

  function automatic int word_key(logic [127:0] word);
    return int'(word[127:124]) * 128 + int'(word[123:117]);
  endfunction

  function automatic string describe(logic [127:0] word);
    case (int'(word[127:124]))
      KIND_SUM: return $sformatf("sum ch %0d k %0d interval %0d I %0d Q %0d", word[123:117], word[116:114],
                                 word[113:110], $signed(word[63:32]), $signed(word[31:0]));
      KIND_DECODED: return $sformatf("bits ch %0d warm %0b align %0b step %0d bits %04b", word[123:117], word[116],
                                     word[115], word[114:108], word[3:0]);
      KIND_SYNC: return $sformatf("sync ch %0d phase %0d hypothesis %0d context %0d metric %0d", word[123:117],
                                  word[116:110], word[109:103], word[99:96], $signed(word[15:0]));
      KIND_EVENT: return $sformatf("event code %0d turn %0d payload 0x%04h", word[111:108], word[95:64],
                                   word[15:0]);
      default: return $sformatf("word of kind %0d: %032h", word[127:124], word);
    endcase
  endfunction

  function automatic void match_key(int key);
    logic [127:0] got;
    logic [127:0] expected;
    while (dut_queue.exists(key) && ref_queue.exists(key) && dut_queue[key].size() != 0
           && ref_queue[key].size() != 0) begin
      got = dut_queue[key].pop_front();
      expected = ref_queue[key].pop_front();
      if (reference_lost) begin
        not_compared++;
      end else if (got !== expected) begin
        mismatches++;
        if (mismatches <= 30) begin
          fail($sformatf("result mismatch: got %s, expected %s", describe(got), describe(expected)));
        end else begin
          errors++;
        end
      end else begin
        matched[key / 128]++;
        if (key / 128 == KIND_SUM) sums_of_channel[key % 128]++;
        matched_in_segment[switch_index]++;
      end
    end
  endfunction

  function automatic void check_event(logic [127:0] word);
    int          code;
    longint      turn;
    skip_event_t skip;
    string       cause;
    code = int'(word[111:108]);
    turn = longint'(word[95:64]);
    if (word[123:112] != 0 || word[107:96] != 0 || word[63:16] != 0) begin
      fail($sformatf("event word with bits set outside its fields: %032h", word));
    end
    if (turn > event_frontier) event_frontier = turn;
    case (code)
      EVENT_SKIP: begin
        skip.discarded = int'(word[6:4]);
        skip.steps = int'(word[3:0]);
        skip.resume = word[8];
        if (skip.discarded < 1 || skip.discarded > 4) begin
          fail($sformatf("skip turn %0d discards %0d samples", turn, skip.discarded));
        end
        if (skip_events.exists(turn)) fail($sformatf("second skip event for turn %0d", turn));
        skip_events[turn] = skip;
        cause = skip.resume ? "after a mode switch" : "at the skip level";
        note($sformatf("skip turn %0d: %0d samples, %0d steps, %s", turn, skip.discarded, skip.steps, cause));
      end
      EVENT_MODE: begin
        mode_events[turn] = int'(word[0]);
        note($sformatf("mode change to %s before turn %0d", word[0] ? "L" : "H", turn));
      end
      EVENT_OVERFLOW: begin
        overflow_events++;
        fail($sformatf("FIFO overflow at turn %0d: %0d samples dropped", turn, word[15:0]));
        if (!reference_lost) note("the reference cannot know the dropped samples, so results are no longer compared");
        reference_lost = 1;
      end
      default: fail($sformatf("unknown event code %0d", code));
    endcase
  endfunction

  function automatic void receive_word(word_t word);
    int kind;
    int key;
    kind = int'(word.data[127:124]);
    if (kind < 1 || kind > 4) begin
      fail($sformatf("result word of unknown kind %0d", kind));
      return;
    end
    words_by_kind[kind]++;
    if (kind == KIND_EVENT) begin
      check_event(word.data);
      return;
    end
    key = word_key(word.data);
    if (int'(word.data[123:117]) == show_channel) note($sformatf("received %s", describe(word.data)));
    if (kind == KIND_DECODED) decoded_words.push_back(word.data);
    dut_queue[key].push_back(word.data);
    match_key(key);
  endfunction

  // Take the reference's new words into its queues
  function automatic void collect_reference();
    logic [127:0] words[$];
    int           key;
    reference.take_results(words);
    foreach (words[n]) begin
      key = word_key(words[n]);
      ref_queue[key].push_back(words[n]);
      match_key(key);
    end
  endfunction

  // Start a fresh reference, for the first phase and after a core reset
  task automatic new_reference();
    reference = new(TAPS);
    reference.collector.debug_channel = show_channel;
    segments.delete();
    ref_turn = 0;
    sample_position = 0;
    sync_armed = 0;
    sync_deferred = 0;
    sync_turn_seen = -1;
    skip_events.delete();
    mode_events.delete();
    event_frontier = -1;
  endtask

  // Replay the design's turns in the reference up to, not including, turn_limit
  function automatic void replay_to(longint turn_limit);
    skip_event_t skip;
    sample_t     sample;
    int          steps;
    bit          sync;
    while (ref_turn < turn_limit) begin
      if (segments.size() != 0 && segments[0].turn == ref_turn) begin
        sample_position = segments[0].first_sample;
        void'(segments.pop_front());
      end
      if (skip_events.exists(ref_turn)) begin
        skip = skip_events[ref_turn];
        if (sample_position + skip.discarded > sent_samples.size()) break;
        steps = 0;
        for (int k = 0; k < skip.discarded; k++) begin
          steps += sent_samples[sample_position + k].rate ? 2 : 1;
        end
        if (steps != skip.steps) begin
          fail($sformatf("skip turn %0d reports %0d steps, its %0d samples have %0d", ref_turn, skip.steps,
                         skip.discarded, steps));
        end
        if (skip.resume) begin
          resume_skips++;
          if (!mode_events.exists(ref_turn)) begin
            fail($sformatf("skip turn %0d after a mode switch has no mode event", ref_turn));
          end
        end
        if (sync_armed && ref_turn == sync_turn) sync_deferred = 1;
        sample_position += skip.discarded;
        reference.turn(32'h0, 1'b0, skip.steps, 1'b0);
        skips_replayed++;
      end else begin
        if (sample_position >= sent_samples.size()) break;
        sample = sent_samples[sample_position];
        sample_position++;
        sync = sync_armed && (sync_deferred || ref_turn == sync_turn);
        if (sync) begin
          sync_armed = 0;
          sync_deferred = 0;
          sync_turn_seen = ref_turn;
        end
        reference.turn(sample.data, sample.rate, 0, sync);
      end
      ref_turn++;
      collect_reference();
    end
  endfunction

  // Report what is left unmatched; at the end of a phase every word must have its partner
  function automatic void check_leftovers(bit design_only);
    int left_dut;
    int left_ref;
    left_dut = 0;
    left_ref = 0;
    if (reference_lost) begin
      foreach (dut_queue[key]) left_dut += dut_queue[key].size();
      foreach (ref_queue[key]) left_ref += ref_queue[key].size();
      note($sformatf("%0d design and %0d reference words not compared after the reference lost the samples",
                     left_dut + not_compared, left_ref));
      dut_queue.delete();
      ref_queue.delete();
      return;
    end
    foreach (dut_queue[key]) begin
      foreach (dut_queue[key][n]) begin
        if (left_dut < 5) fail($sformatf("design word without a reference word: %s", describe(dut_queue[key][n])));
        left_dut++;
      end
    end
    foreach (ref_queue[key]) begin
      foreach (ref_queue[key][n]) begin
        if (!design_only && left_ref < 5) begin
          fail($sformatf("reference word not sent by the design: %s", describe(ref_queue[key][n])));
        end
        left_ref++;
      end
    end
    if (left_dut != 0) fail($sformatf("%0d design words left unmatched", left_dut));
    if (left_ref != 0) begin
      if (design_only) begin
        note($sformatf("%0d reference words of turns cut short by the reset are not compared", left_ref));
        old_phase_words += left_ref;
      end else begin
        fail($sformatf("%0d reference words never sent by the design", left_ref));
      end
    end
    dut_queue.delete();
    ref_queue.delete();
  endfunction

  // ------------------------------------------------------------------
  // Front-end signal
  //
  // A stream carries noise unless a clean signal is placed on it. A clean signal is the replica
  // of one channel, produced by a copy of that channel's slot in a lane model that starts on the
  // sample of the sync turn, with the data symbols of a convolutionally encoded bit sequence.

  typedef struct {
    bit  active;
    int  channel;
    int  amplitude;
    bit  data_only;
    int  start_sample;
    bit  started;
    int  symbol_epochs;
    int  pilot_length;
    logic [127:0] bits;
    int  epochs_seen;
  } source_t;

  source_t      sources[4];
  corr_ref_lane signal_lane;

  // Code symbols of bit b for the encoder state before it, 1 meaning -1
  function automatic void encoder_symbols(int source, int pair, output bit c1, output bit c2);
    int state;
    state = 0;
    for (int k = 0; k < pair; k++) state = (int'(sources[source].bits[k % 128]) << 5) | (state >> 1);
    vit_encode(int'(sources[source].bits[pair % 128]), state, vit_control[4], c1, c2);
  endfunction

  function automatic logic [7:0] source_sample(int source, int index);
    dump_word_t words[$];
    int         e;
    int         band;
    bit         pilot_value;
    bit         data_value;
    int         symbol;
    bit         c1;
    bit         c2;
    int         pilot_sign;
    int         data_sign;
    int         a;
    int         b;
    int         si;
    int         sq;
    logic [7:0] epoch_before;
    logic [2:0] k;
    band = plan[sources[source].channel].band;
    if (index == sources[source].start_sample) begin
      signal_lane.start(source);
      sources[source].started = 1;
    end
    if (!sources[source].started) return 8'h00;

    // Take the replica's chips before this sample's advance, with the secondary chips of the epoch
    e = sources[source].epochs_seen;
    symbol = e / sources[source].symbol_epochs;
    encoder_symbols(source, symbol / 2, c1, c2);
    pilot_value = signal_lane.prompt_sign(source)
                  ^ reference.collector.pilot_chip(band, e % sources[source].pilot_length);
    data_value = signal_lane.slots[source].data_chip[0]
                 ^ (signal_lane.slots[source].boc & signal_lane.slots[source].code_phase[31])
                 ^ reference.collector.data_chip(band, e % sources[source].symbol_epochs)
                 ^ ((symbol % 2 == 0) ? c1 : c2);
    pilot_sign = pilot_value ? -1 : 1;
    data_sign = data_value ? -1 : 1;
    k = signal_lane.slots[source].carr_phase[31:29];

    // Place the data a quarter or half turn behind the pilot, as the band's quarter turn undoes
    if (sources[source].data_only) begin
      // Full scale: every sample at the 4-bit limit on the data's axis
      if (band == BAND_E1) begin
        si = -data_sign * 7 * ((cos_table(k) > 0) ? 1 : -1);
        sq = -data_sign * 7 * ((sin_table(k) > 0) ? 1 : -1);
      end else begin
        si = data_sign * 7 * ((sin_table(k) > 0) ? 1 : -1);
        sq = -data_sign * 7 * ((cos_table(k) > 0) ? 1 : -1);
      end
    end else begin
      if (band == BAND_E1) begin
        a = pilot_sign - data_sign;
        b = 0;
      end else begin
        a = pilot_sign;
        b = -data_sign;
      end
      si = sources[source].amplitude * (a * cos_table(k) - b * sin_table(k));
      sq = sources[source].amplitude * (a * sin_table(k) + b * cos_table(k));
    end
    if (si > 7) si = 7;
    if (si < -8) si = -8;
    if (sq > 7) sq = 7;
    if (sq < -8) sq = -8;

    // Advance the copy by this sample's steps and count its epochs
    epoch_before = signal_lane.slots[source].epoch;
    signal_lane.step(source, 32'h0, smp_rate_slow ? 2 : 1, 1'b1, words);
    if (signal_lane.slots[source].epoch != epoch_before) sources[source].epochs_seen++;
    return {4'(sq), 4'(si)};
  endfunction

  function automatic logic [31:0] front_sample(int unsigned time_index);
    logic [31:0] value;
    int          index;
    index = sent_samples.size();
    value = sample_value(time_index, seed);
    for (int s = 0; s < 4; s++) begin
      if (sources[s].active) value[8*s +: 8] = source_sample(s, index);
    end
    return value;
  endfunction

  // Copy a channel's slot registers into the signal model
  function automatic void place_source(int s, int channel, int amplitude, bit data_only);
    channel_plan_t p;
    p = plan[channel];
    sources[s].active = 1;
    sources[s].channel = channel;
    sources[s].amplitude = amplitude;
    sources[s].data_only = data_only;
    sources[s].start_sample = -1;
    sources[s].started = 0;
    sources[s].symbol_epochs = int'(band_word[p.band][4:0]) + 1;
    sources[s].pilot_length = (p.band == BAND_E1) ? 25 : 100;
    sources[s].bits = {$urandom, $urandom, $urandom, $urandom};
    sources[s].epochs_seen = 0;
    signal_lane.write(s, 1, p.carr_freq);
    signal_lane.write(s, 2, p.carr_phase);
    signal_lane.write(s, 3, p.code_freq);
    signal_lane.write(s, 4, p.code_phase);
    signal_lane.write(s, 5, 32'(p.code_len));
    for (int k = 0; k < 3; k++) signal_lane.write(s, 6 + k, p.gold[k]);
    signal_lane.write(s, 9, 32'(p.spacing));
    signal_lane.write(s, 0, 32'h1 | 32'(p.band == BAND_E1) << 1 | (32'(p.stream) << 2) | (32'(p.band == BAND_E1) << 4)
                            | (32'(p.satellite) << 8));
    plan[channel].stream = s;
  endfunction

  // ------------------------------------------------------------------
  // Phases

  int        core_cycles;
  longint    phase_start_turn;
  int        sync_offset;
  bit        counting_cycles;

  always @(posedge clk_h) begin
    if (counting_cycles) core_cycles++;
  end

  task automatic read_status(output int level, output bit mode, output bit switching);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    level = int'(value[12:8]);
    mode = value[0];
    switching = value[1];
  endtask

  // Read the FIFO level three times over a turn or two and keep the lowest, as it moves by one within a turn
  task automatic fifo_level(output int level);
    int sample_level;
    bit mode;
    bit switching;
    level = 99;
    repeat (3) begin
      read_status(sample_level, mode, switching);
      if (sample_level < level) level = sample_level;
    end
  endtask

  task automatic read_turn_count(output longint count);
    logic [31:0] value;
    reg_read(ADDR_TURN_COUNT, value);
    count = longint'(value);
  endtask

  // Set run, arm the sync turn and release smp_rst_n; turns start once START_LEVEL samples are in
  task automatic start_phase();
    longint count;
    read_turn_count(count);
    configure(ADDR_CTRL, 32'h1);
    sync_turn = count + sync_offset;
    sync_armed = 1;
    sync_deferred = 0;
    configure(ADDR_SYNC_TURN, 32'(sync_turn));
    release_sample_reset(count);
    foreach (sources[s]) begin
      if (sources[s].active) sources[s].start_sample = first_written + sync_offset;
    end
    phase_start_turn = count;
    note($sformatf("turns start at %0d with sample %0d, sync turn %0d", count, first_written, sync_turn));
  endtask

  // Release smp_rst_n between two edges; the reference takes turn `turn` from the first sample written
  task automatic release_sample_reset(longint turn);
    segment_t segment;
    first_written = -1;
    @(posedge smp_clk);
    #(ps(1733));
    smp_rst_n = 1'b1;
    wait (first_written >= 0);
    segment.turn = int'(turn);
    segment.first_sample = first_written;
    segments.push_back(segment);
  endtask

  // Wait for a number of turns of the design, counted in clk_h cycles of mode H
  task automatic wait_turns(int turns);
    repeat (turns * 12) @(posedge clk_h);
  endtask

  // Stop the front end, let the design finish its work, and compare everything it sent. Once the turns
  // have stopped no dump can be lost, so the slot counters are read while the last words come out.
  task automatic drain_phase(string name, output int lost);
    longint      count;
    longint      again;
    smp_running = 1'b0;
    read_turn_count(count);
    do begin
      repeat (200) @(posedge clk_h);
      again = count;
      read_turn_count(count);
    end while (count != again);
    rx_ready_percent = 100;
    fork
      repeat (1500) @(posedge clk_h);
      check_slot_counters(lost);
    join
    check_counters();
    expect_read(ADDR_STATUS, 32'h0, 32'h0000_0008);
    read_turn_count(count);
    replay_to(count);
    if (ref_turn != count) begin
      fail($sformatf("%s: the reference could replay only %0d of %0d turns", name, ref_turn, count));
    end
    check_leftovers(1'b0);
    note($sformatf("%s: %0d turns replayed (%0d skip turns), sync on turn %0d, %0d sums, %0d bit words, %0d sync words matched",
                   name, ref_turn, skips_replayed, sync_turn_seen, matched[KIND_SUM], matched[KIND_DECODED],
                   matched[KIND_SYNC]));
  endtask

  // Return the lost dumps of the active channels and check their underrun flags
  task automatic check_slot_counters(output int lost);
    logic [31:0] value;
    lost = 0;
    foreach (plan[c]) begin
      if (!plan[c].active) continue;
      reg_read(slot_address(c, 10), value);
      lost += int'(value[23:16]);
      if (value[23:16] != 0) note($sformatf("channel %0d: %0d dumps lost", c, value[23:16]));
      if (value[4]) fail($sformatf("channel %0d: code underrun", c));
    end
  endtask

  // Check the block's counters that must stay at zero
  task automatic check_counters();
    logic [31:0] value;
    reg_read(ADDR_OVERRUN, value);
    if (value[15:0] != 0) fail($sformatf("OVERRUN is %0d", value[15:0]));
    // The overrun pair and dropped word counts sit above bit 7; the low bits are the decoder's state
    reg_read(ADDR_VIT_STATUS, value);
    if (value[31:8] != 0) fail($sformatf("VIT_STATUS is 0x%08h: symbol pairs overrun or words dropped", value));
    reg_read(ADDR_SYNC_STATUS, value);
    if (value[31:16] != 0) fail($sformatf("SYNC_STATUS overrun bits 0x%04h", value[31:16]));
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[4]) fail("IRQ_STATUS reports a lost event");
    if (value[3]) fail("IRQ_STATUS reports a FIFO overflow");
  endtask

  // The FIFO levels are written with their specified reset values, so that a run does not depend on them
  task automatic setup_design(int channels, int e1_len, int e5_len);
    new_reference();
    if ($test$plusargs("hard")) begin
      foreach (plan[c]) plan[c].hard = 1;
    end
    load_memory_codes(1'b1);
    configure_globals();
    configure_channels();
    check_aiding_rates();
    configure(ADDR_START_LEVEL, 32'd4);
    configure(ADDR_SKIP_LEVEL, 32'd8);
  endtask

  // ------------------------------------------------------------------
  // Runs

  // The sustained window gives the figures, and the mode switches follow under the same load
  task automatic run_workload();
    longint      turns_before;
    longint      turns_after;
    realtime     time_before;
    realtime     time_after;
    int          lost;
    real         cycles_per_sample;

    plan_workload();
    setup_design(CHANNELS, 32, 16);
    note($sformatf("96 channels configured with %0d bus accesses", ahb_accesses));
    rx_ready_percent = 70;
    start_phase();

    // Measure from just after the sync turn up to the first interval ends, where the switches begin
    wait_turns(sync_offset + 8);
    read_turn_count(turns_before);
    time_before = $realtime;
    wait_turns(workload_turns);
    read_turn_count(turns_after);
    time_after = $realtime;
    cycles_per_sample = (time_after - time_before) / ps(2 * half_h_ps) / real'(turns_after - turns_before);
    note($sformatf("%0d turns in %0.1f ns", turns_after - turns_before, time_after - time_before));
    $display("FIGURE cycles_per_sample %0.2f", cycles_per_sample);
    $display("FIGURE workload_start_ns %0d", longint'(time_before));
    $display("FIGURE workload_end_ns %0d", longint'(time_after));
    if (cycles_per_sample > 12.005) fail($sformatf("%0.4f cycles a sample, over 12", cycles_per_sample));
    replay_to(turns_after);

    if (!$test$plusargs("no_switch")) switch_sequence();
    // The lost counts run from each slot's start, so one reading covers the window and the switches
    drain_phase("workload", lost);
    check_decoder_status();
    check_switches();
    check_meetings();
    $display("FIGURE dumps_lost %0d", lost);
    if (lost != 0) fail($sformatf("%0d dumps lost", lost));
  endtask

  int workload_turns;

  // Every channel sends its symbol pairs to the decoder, hard decisions or not, so each pair must be
  // answered before the channel's next pair or it overruns. With all 96 channels pending an answer
  // can take 3,552 cycles (296 turns), and a turn of mode L takes two steps. E1 codes of 32 chips
  // and E5 codes of 16 chips at about 0.1 chip a step send a pair every 317 turns or more in mode L.
  // The four channels that wait for the decoder's signs have E1 codes of 64 chips, so even their
  // epochs last 317 turns in mode L.
  localparam int DECODED_CHANNELS[4] = '{24, 36, 48, 60};

  // The other memory codes of 32 chips fit the two buffer halves, so only a longer code changes segments. Slot 2
  // of lanes 2 and 3 takes an E1 memory code of 48 chips, three segments, whose interval ends within the run.
  localparam int SEGMENT_CHANNELS[2] = '{26, 38};

  // An E1 symbol is one epoch, so its hold is read only at the join, a few cycles after the write. Slot 9 of
  // lanes 2 and 3 runs E5a instead, whose symbols of two epochs add into a hold that the other channels of
  // the group have written over the bus in between.
  localparam int HOLD_CHANNELS[2] = '{33, 45};

  // Change a planned channel's band and code length without drawing again, so the other channels keep their plan
  function automatic void replan_channel(int c, int band, int code_len);
    plan[c].band = band;
    plan[c].stream = band;
    plan[c].code_len = code_len;
    plan[c].gold[0] = (band == BAND_E5A) ? {2'b00, 14'h3FFF, 2'b00, E5A_R1_TAPS} : 32'h0;
    plan[c].gold[1] = (band == BAND_E5A) ? {2'b00, 14'(32'h0A53 + c), 2'b00, E5A_R2_TAPS} : 32'h0;
    plan[c].gold[2] = (band == BAND_E5A) ? {2'b00, 14'(32'h1C69 + c), 2'b00, E5A_R2_TAPS} : 32'h0;
  endfunction

  function automatic void plan_workload();
    plan_globals(2, 15, 2, 2);
    plan_all(CHANNELS, 32, 16);
    foreach (plan[c]) plan[c].hard = 1;
    for (int n = 0; n < 4; n++) begin
      plan[DECODED_CHANNELS[n]].hard = 0;
      plan[DECODED_CHANNELS[n]].code_len = 64;
    end
    foreach (SEGMENT_CHANNELS[n]) replan_channel(SEGMENT_CHANNELS[n], BAND_E1, 48);
    foreach (HOLD_CHANNELS[n]) replan_channel(HOLD_CHANNELS[n], BAND_E5A, 16);
    plan[5].acquisition = 1;
    plan[40].acquisition = 1;
    plan[79].acquisition = 1;
  endfunction

  // Every channel's AIDING_RATE register takes a nonzero write and is read back: a channel without a planned rate
  // gets a pattern of its own (bit 23 and the channel number in both bytes), which is read back and then written
  // back to 0, and a channel with a rate reads its written value. A rate register that misses its write, its
  // clock or its reset is seen in any channel, not only in the one in eight that the plan aids.
  task automatic check_aiding_rates();
    int          errors_before;
    logic [23:0] pattern[CHANNELS];
    errors_before = errors;
    foreach (plan[c]) begin
      pattern[c] = (plan[c].active && plan[c].aiding_rate != 0) ? plan[c].aiding_rate
                                                                : {1'b1, 7'(c), 8'(c), 8'(~c)};
      if (pattern[c] != plan[c].aiding_rate || !plan[c].active) configure(collector_address(c, 4), 32'(pattern[c]));
    end
    foreach (plan[c]) expect_read(collector_address(c, 4), 32'(pattern[c]), 32'h00FF_FFFF);
    foreach (plan[c]) begin
      if (!(plan[c].active && plan[c].aiding_rate != 0)) configure(collector_address(c, 4), 32'h0);
    end
    note($sformatf("AIDING_RATE written and read back in all %0d channels: %0d errors", CHANNELS,
                   errors - errors_before));
  endtask

  // Read back the frequency shadows of every active slot, which pass through the slot's read terms
  task automatic check_shadows();
    int errors_before;
    errors_before = errors;
    foreach (plan[c]) begin
      if (!plan[c].active) continue;
      expect_read(slot_address(c, 1), reference.read(slot_address(c, 1)));
      expect_read(slot_address(c, 3), reference.read(slot_address(c, 3)));
    end
    note($sformatf("frequency shadows read back from every active slot: %0d errors", errors - errors_before));
  endtask

  // Compare the decoder's channel status with the reference once every pair is answered
  task automatic check_decoder_status();
    int errors_before;
    errors_before = errors;
    foreach (plan[c]) begin
      if (plan[c].active) expect_read(16'h4000 + 16'(32 * c), reference.read(16'h4000 + 16'(32 * c)));
    end
    note($sformatf("decoder status of every active channel: %0d errors", errors - errors_before));
  endtask

  // Lanes 2k and 2k + 1 meet at one sum bank on every epoch of an aligned slot pair. A lost or
  // doubled dump would change the sums, and the two channels of a pair must send the same number
  // of them.
  function automatic void check_meetings();
    int partner;
    int pairs;
    note($sformatf("%0d epochs of lanes 2k and 2k + 1 met at one sum bank", reference.meetings));
    if (reference.meetings == 0) fail("no two dumps met at one sum bank");
    pairs = 0;
    foreach (plan[c]) begin
      partner = c + SLOTS;
      if ((c / SLOTS) % 2 != 0 || !plan[c].active || !plan[partner].active) continue;
      if (plan[c].acquisition || plan[partner].acquisition) continue;
      if (!sums_of_channel.exists(c) || !sums_of_channel.exists(partner)
          || sums_of_channel[c] != sums_of_channel[partner]) begin
        fail($sformatf("aligned channels %0d and %0d sent %0d and %0d sums", c, partner,
                       sums_of_channel.exists(c) ? sums_of_channel[c] : 0,
                       sums_of_channel.exists(partner) ? sums_of_channel[partner] : 0));
      end else begin
        pairs++;
      end
    end
    note($sformatf("%0d aligned channel pairs sent equal numbers of bit-exact sums", pairs));
  endfunction

  task automatic wait_core_turns(int turns);
    repeat (turns * 12) begin
      if (res_mode === 1'b1) @(posedge clk_l);
      else @(posedge clk_h);
    end
  endtask

  // Wait until the design offers a word of one kind, or give up after a number of turns
  task automatic wait_for_offer(int kind, int turns);
    int cycles;
    cycles = 0;
    while (!(res_valid === 1'b1 && int'(res_data[127:124]) == kind) && cycles < turns * 12) begin
      @(negedge rx_clk);
      cycles++;
    end
  endtask



  function automatic int clk_l_phase_ps();
    int period_ps;
    period_ps = 2 * half_h_ps;
    return ((int'((last_rise_l - last_rise_h) * 1000.0) % period_ps) + period_ps) % period_ps;
  endfunction

  // One mode switch with a readout in flight; the front end moves on another sample. At a stalled
  // switch the receiver holds the next offered sum for 200 ns, and rate_sel changes inside that time.
  task automatic mode_switch(int number, bit to_low, int front_offset, bit stall);
    int          level_before;
    int          level_after;
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    realtime     started;
    int          cycles;

    // Move clk_l off the grid before the first H to L switch and on by a fifth of its period before each later
    // one, while no mux selects it
    if (to_low) begin
      clk_l_shift_ps = (number == 0) ? clk_l_offset_ps : clk_l_step_ps;
      wait (clk_l_shift_ps == 0);
      @(posedge clk_l);
    end

    level_before = 0;
    fifo_level(level_before);
    reg_read(ADDR_DROPPED, dropped_before);
    if (stall) begin
      stall_armed = 1;
      cycles = 0;
      while (stall_armed && cycles < 24000) begin
        @(negedge rx_clk);
        cycles++;
      end
      if (stall_armed) begin
        stall_armed = 0;
        fail($sformatf("switch %0d: no sum was offered to stall", number));
      end
    end else begin
      wait_for_offer(KIND_SUM, 4);
      if (res_valid !== 1'b1) note("no readout was in flight at the switch");
    end

    // The front end moves to 51.15 Msps a few samples before rate_sel rises
    if (to_low) begin
      note($sformatf("switch %0d: clk_l rises %0d ps after a clk_h rising edge", number, clk_l_phase_ps()));
      front_rate_target = 1'b1;
      front_rate_change_at = sent_samples.size();
      wait (smp_rate_slow === 1'b1);
      repeat (front_offset) @(posedge smp_clk);
    end
    started = $realtime;
    if (stall && !stalled_pending) fail($sformatf("switch %0d: the stalled word was taken before rate_sel changed",
                                                  number));
    rate_sel = to_low;
    note($sformatf("switch %0d to mode %s, readout word %s", number, to_low ? "L" : "H",
                   stall ? "stalled" : res_valid ? "offered" : "not offered"));

    // The front end returns to 102.3 Msps some samples after the block reports mode H
    wait (res_mode === to_low);
    note($sformatf("switch %0d: res_mode changed %0.1f ns after rate_sel", number, $realtime - started));
    if (!to_low) begin
      front_rate_target = 1'b0;
      front_rate_change_at = sent_samples.size() + front_offset;
    end
    wait (rx_select === to_low);
    if (stall) begin
      if (stalled_pending) begin
        fail($sformatf("switch %0d: the stalled word was never taken", number));
      end else if (stalled_taken_at == 0 || stalled_taken_at > mode_changed_at) begin
        fail($sformatf("switch %0d: res_mode changed at %0.3f ns, the stalled word was taken at %0.3f ns", number,
                       mode_changed_at, stalled_taken_at));
      end else begin
        note($sformatf("switch %0d: word stalled %0.1f ns before rate_sel, taken %0.1f ns after it, res_mode %0.1f ns after it",
                       number, started - stall_started_at, stalled_taken_at - started, mode_changed_at - started));
      end
    end
    switch_index++;
    wait_core_turns(16);
    fifo_level(level_after);
    // The front end's own rate change moves the level down by the samples of the mismatch, so the
    // check is that a switch never leaves the FIFO fuller than it found it
    note($sformatf("switch %0d done: FIFO level %0d before, %0d after", number, level_before, level_after));
    if (level_after > level_before + 1) begin
      fail($sformatf("switch %0d: FIFO level %0d after the switch, %0d before", number, level_after,
                     level_before));
    end
    reg_read(ADDR_DROPPED, dropped_after);
    if (dropped_after[15:0] != dropped_before[15:0]) begin
      fail($sformatf("switch %0d: DROPPED moved from %0d to %0d", number, dropped_before[15:0], dropped_after[15:0]));
    end
    replay_to(event_frontier);
    note($sformatf("switch %0d: %0d words matched the reference since the switch", number,
                   matched_in_segment[switch_index]));
  endtask

  // Five H to L and five L to H switches, alternating. The first two stall a word of the first sum
  // readout, one in each direction. The run then goes on to the next readout, which has the first sums
  // of the E5b channels and of the channels that wait for the decoder.
  task automatic switch_sequence();
    rx_ready_percent = 60;
    for (int n = 0; n < 10; n++) begin
      mode_switch(n, n % 2 == 0, 1 + n % 3, n < 2);
      wait_core_turns(4);
    end
    wait_for_offer(KIND_SUM, 1000);
    if (res_valid !== 1'b1) fail("no sum was offered after the last switch");

    // Let the intervals of that readout end in every channel, as their frequencies differ by up to 1%
    wait_core_turns(40);
    switches_done = 1;
  endtask

  // Once the run has drained, every switch must have left one skip turn and one mode event
  function automatic void check_switches();
    int shortest[$];
    int longest[$];
    if (!switches_done) return;
    if (resume_skips != 10) fail($sformatf("%0d skip turns after switches, expected 10", resume_skips));
    if (mode_events.size() != 10) fail($sformatf("%0d mode events, expected 10", mode_events.size()));
    if (rx_switches != 10) fail($sformatf("the receiver moved its clock %0d times", rx_switches));
    if (!matched_in_segment.exists(10)) fail("no result word matched the reference after the last switch");
    else note($sformatf("%0d result words matched the reference after the last switch", matched_in_segment[10]));
    if (quiet_gaps.size() < 10) begin
      fail($sformatf("only %0d of 10 quiet times after res_mode were measured", quiet_gaps.size()));
    end else begin
      shortest = quiet_gaps.min();
      longest = quiet_gaps.max();
      note($sformatf("res_valid rose %0d to %0d cycles of the new clock after res_mode changed", shortest[0],
                     longest[0]));
    end
  endfunction

  bit switches_done;

  task automatic run_mode_switch();
    int lost;
    plan_workload();
    setup_design(CHANNELS, 32, 16);
    start_phase();
    wait_core_turns(sync_offset + 200);
    switch_sequence();
    drain_phase("mode_switch", lost);
    check_switches();
    if (lost != 0) fail($sformatf("%0d dumps lost", lost));
  endtask

  // An access that is pending when a reset is asserted, while HREADYOUT is low. core_rst_n is
  // asserted between edges; ahb_hresetn is synchronous to hclk and changes with the other bus inputs.
  task automatic access_across_reset(input bit is_core, input logic [15:0] address,
                                     output ahb_result_t result);
    logic [31:0] value;
    fork
      ahb_transfer(1'b0, address, '0, value, result);
      begin
        @(negedge hclk);
        while (!(ahb_htrans === HTRANS_IDLE && ahb_hreadyout === 1'b0)) @(negedge hclk);
        if (is_core) begin
          #(ps(311));
          core_rst_n = 1'b0;
        end else begin
          ahb_hresetn = 1'b0;
        end
      end
    join
  endtask

  // Make an access on the first falling edge of hclk after a release
  task automatic access_after_release(input bit write, input logic [15:0] address, input logic [31:0] value,
                                      output logic [31:0] read_value, output ahb_result_t result);
    @(negedge hclk);
    ahb_transfer(write, address, value, read_value, result, 1'b1);
  endtask

  // Two E1 channels that are alone in their lanes and in the decoder's second and third metric macros.
  // Each sends two epochs and one symbol pair before the core reset, so a dump register that stays full
  // loses the second dump, and a decoder row that the reset sweep misses keeps its status.
  localparam int LONE_CHANNELS[2] = '{41, 85};

  // Plan a short-code load for the reset runs: few channels, so that the bus time goes to the resets
  task automatic setup_reset_load(int channels);
    plan_globals(2, 2, 2, 2);
    plan_all(channels, 17, 8);
    foreach (LONE_CHANNELS[n]) plan_channel(LONE_CHANNELS[n], BAND_E1, 17, $urandom);
    foreach (plan[c]) plan[c].code_freq = 32'h1FC0_0000 - 32'(c) * 32'h0001_0000;
    setup_design(channels, 17, 8);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    rx_ready_percent = 70;
  endtask

  // Read a register and compare it with the reference, under a mask
  task automatic expect_read(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, value, expected, mask));
    end
  endtask

  task automatic expect_error(bit write, logic [15:0] address);
    logic [31:0] value;
    ahb_result_t result;
    ahb_transfer(write, address, 32'h0000_0001, value, result);
    if (result != AHB_ERROR) fail($sformatf("%s of 0x%04h ended with %s, not ERROR", write ? "write" : "read",
                                            address, result.name()));
  endtask

  // Registers that the runs do not otherwise reach, read and written while the slots are armed and the
  // turns have not started, so that the reference holds the same state
  task automatic check_register_map();
    logic [31:0] value;
    int          errors_before;
    errors_before = errors;

    // Global registers and the holes around them; no sync turn is armed yet
    expect_read(ADDR_STATUS, 32'h0, 32'h0000_0008);
    expect_read(ADDR_SYNC_TURN, 32'h0);
    expect_read(ADDR_SKIP_COUNT, 32'h0);
    reg_write(ADDR_IRQ_STATUS, 32'h1F);
    expect_read(ADDR_IRQ_STATUS, 32'h0);
    expect_error(1'b0, 16'h002C);
    expect_error(1'b1, 16'h003C);

    // Code load registers: the row register reads back, a data word too, and the words after them fail
    configure(ADDR_MEMCODE_ROW, 32'h0001_0A05);
    expect_read(ADDR_MEMCODE_ROW, 32'h0001_0A05);
    configure(ADDR_MEMCODE_DATA0 + 4, 32'hA5C3_0F96);
    expect_read(ADDR_MEMCODE_DATA0 + 4, 32'hA5C3_0F96);
    expect_error(1'b0, 16'h0054);

    // Slot and collector ranges beyond channel 95
    expect_error(1'b0, slot_address(96, 0));
    expect_read(collector_address(4, 0), reference.read(collector_address(4, 0)));
    expect_read(collector_address(4, 12), reference.read(collector_address(4, 12)));
    configure(ADDR_OVERRUN, 32'h0);
    expect_read(ADDR_OVERRUN, 32'h0, 32'h0000_FFFF);

    // Decoder: a channel restart and status reads, and the counts cleared by a write
    expect_read(16'h4000 + 16'h20 * 16'd2, reference.read(16'h4000 + 16'h20 * 16'd2));
    configure(16'h4000 + 16'h20 * 16'd2, 32'h1);
    expect_read(16'h4000 + 16'h20 * 16'd2, reference.read(16'h4000 + 16'h20 * 16'd2));
    configure(16'h4000 + 16'h20 * 16'd5, 32'h0);
    expect_error(1'b0, 16'h4004);
    configure(ADDR_VIT_STATUS, 32'h0);
    expect_read(ADDR_VIT_STATUS, 32'h0, 32'hFFFF_FF00);
    expect_read(ADDR_VIT_CONTROL, reference.read(ADDR_VIT_CONTROL));

    // Sync unit: dropped count, a context and the status, and a hole
    expect_read(ADDR_SYNC_DROPPED, 32'h0);
    reg_write(ADDR_SYNC_DROPPED, 32'h0);
    expect_read(ADDR_SYNC_CONTEXT + 4, reference.read(ADDR_SYNC_CONTEXT + 4), 32'h0001_0000);
    configure(ADDR_SYNC_STATUS, 32'hFFFF_0000);
    expect_read(ADDR_SYNC_STATUS, reference.read(ADDR_SYNC_STATUS));
    expect_read(ADDR_SYNC_CONTROL, reference.read(ADDR_SYNC_CONTROL));
    expect_error(1'b0, 16'h018C);
    note($sformatf("register map: %0d errors", errors - errors_before));
  endtask

  // Core reset in mid-traffic: a pending slot read and an access during the reset end with ERROR, and so
  // does an access in the first cycle after the release. The slots are then set up again, and the
  // codes are still in the SRAMs.
  task automatic reset_core_in_traffic(int channels_after);
    ahb_result_t result;
    logic [31:0] value;
    int          lost;
    logic [31:0] dropped_before;
    longint      count;
    int          expected_drops;

    // Check the lost dumps before the reset clears the counters, and that the lone channels reached the decoder
    check_slot_counters(lost);
    if (lost != 0) fail($sformatf("%0d dumps lost before the core reset", lost));
    foreach (LONE_CHANNELS[n]) begin
      reg_read(16'h4000 + 16'(32 * LONE_CHANNELS[n]), value);
      if (value[4:0] == 0) fail($sformatf("channel %0d sent no symbol pair before the core reset", LONE_CHANNELS[n]));
    end
    reg_read(ADDR_DROPPED, dropped_before);
    read_turn_count(count);

    // Pending slot read across the reset, then one access during it
    access_across_reset(1'b1, slot_address(4, 10), result);
    if (result != AHB_ERROR) fail($sformatf("access pending across core_rst_n ended with %s", result.name()));
    written_in_core_reset = 0;
    ahb_transfer(1'b0, ADDR_ID, '0, value, result);
    if (result != AHB_ERROR) fail($sformatf("access during core_rst_n ended with %s", result.name()));
    repeat (20) @(posedge clk_h);
    if (res_valid !== 1'b0 || res_mode !== 1'b0) fail("result port active during core_rst_n");

    // Compare the words sent before the reset with the reference's
    replay_to(count + 60);
    check_leftovers(1'b1);
    foreach (LONE_CHANNELS[n]) begin
      if (!sums_of_channel.exists(LONE_CHANNELS[n])) begin
        fail($sformatf("channel %0d sent no sum before the core reset", LONE_CHANNELS[n]));
      end
    end

    // Release; an access in the first cycle after it still meets the bridge in reset
    #(ps(1291));
    core_rst_n = 1'b1;
    access_after_release(1'b0, ADDR_ID, '0, value, result);
    if (result != AHB_ERROR) fail($sformatf("access in the first cycle after core_rst_n ended with %s", result.name()));
    reg_read(ADDR_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h after the core reset", value));
    reg_read(ADDR_DROPPED, value);
    expected_drops = int'(dropped_before[15:0]) + written_in_core_reset;
    note($sformatf("DROPPED %0d before, %0d after, %0d samples in the reset", dropped_before[15:0], value[15:0],
                   written_in_core_reset));
    if (int'(value[15:0]) > expected_drops + 3 || int'(value[15:0]) + 3 < expected_drops) begin
      fail($sformatf("DROPPED is %0d, expected about %0d", value[15:0], expected_drops));
    end
    check_reset_values();

    // Restart part of the load with the codes still in the SRAMs
    smp_rst_n = 1'b0;
    foreach (plan[c]) begin
      if (c >= channels_after) plan[c].active = 0;
    end
    new_reference();
    load_memory_codes(1'b0);
    configure_globals();
    configure_channels();
    start_phase();
  endtask

  // Registers behind the core reset read as after a fresh reset
  task automatic check_reset_values();
    logic [31:0]  value;
    corr_ref_top  fresh;
    logic [15:0]  addresses[$];
    fresh = new(TAPS);
    addresses = '{ADDR_BAND, ADDR_BAND + 4, ADDR_BAND + 8, ADDR_VIT_CONTROL, ADDR_SYNC_CONTROL, slot_address(30, 0),
                  slot_address(30, 10), collector_address(30, 0), collector_address(30, 12), ADDR_SEC_E1_PILOT};
    foreach (LONE_CHANNELS[n]) addresses.push_back(16'h4000 + 16'(32 * LONE_CHANNELS[n]));
    foreach (addresses[n]) begin
      reg_read(addresses[n], value);
      if (value !== fresh.read(addresses[n])) begin
        fail($sformatf("0x%04h reads 0x%08h after the core reset, reset value 0x%08h", addresses[n], value,
                       fresh.read(addresses[n])));
      end
    end
    reg_read(ADDR_CTRL, value);
    if (value !== 0) fail($sformatf("CTRL reads 0x%08h after the core reset", value));
    reg_read(ADDR_TURN_COUNT, value);
    if (value !== 0) fail($sformatf("TURN_COUNT reads %0d after the core reset", value));
    reg_read(ADDR_START_LEVEL, value);
    if (value !== 4) fail($sformatf("START_LEVEL reads %0d after the core reset", value));
    reg_read(ADDR_SKIP_LEVEL, value);
    if (value !== 8) fail($sformatf("SKIP_LEVEL reads %0d after the core reset", value));
  endtask

  // Sample reset in mid-traffic: a pending slot read completes, the turns stop, and the bus answers in the
  // first cycle after the release
  task automatic reset_smp_in_traffic();
    ahb_result_t result;
    logic [31:0] value;
    longint      count;
    longint      again;

    // A slot read is pending while smp_rst_n is asserted; the bus is not in that domain
    fork
      ahb_transfer(1'b0, slot_address(4, 10), '0, value, result);
      begin
        @(negedge hclk);
        while (!(ahb_htrans === HTRANS_IDLE && ahb_hreadyout === 1'b0)) @(negedge hclk);
        #(ps(211));
        smp_rst_n = 1'b0;
      end
    join
    if (result != AHB_OKAY) fail($sformatf("access across smp_rst_n ended with %s", result.name()));

    // The turns stop; their count is where the new samples take over
    read_turn_count(count);
    do begin
      repeat (100) @(posedge clk_h);
      again = count;
      read_turn_count(count);
    end while (count != again);
    replay_to(count);
    note($sformatf("turns stopped at %0d in the sample reset", count));
    reg_read(ADDR_DROPPED, value);
    if (value[15:0] != 0) fail($sformatf("DROPPED reads %0d in the sample reset", value[15:0]));

    // Release and access the bus in the first cycle after it
    fork
      release_sample_reset(count);
      begin
        @(posedge smp_rst_n);
        access_after_release(1'b0, ADDR_ID, '0, value, result);
        if (result != AHB_OKAY || value !== ID_VALUE) fail("ID read after the smp_rst_n release failed");
      end
    join
  endtask

  // Bus reset in mid-traffic: the pending access is abandoned, the slave outputs are idle, and a write in
  // the first cycle after the release is accepted. IRQ_ENABLE bit 0 is set before the sync turn.
  task automatic reset_ahb_in_traffic();
    ahb_result_t result;
    logic [31:0] value;

    if (ahb_irq !== 1'b1) fail("ahb_irq is low after the sync turn with its enable set");
    access_across_reset(1'b0, slot_address(4, 10), result);
    if (result != AHB_ABORTED) fail($sformatf("access across ahb_hresetn ended with %s", result.name()));
    repeat (4) @(negedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_irq !== 1'b0) begin
      fail("AHB slave outputs are not idle in ahb_hresetn");
    end
    @(negedge hclk);
    ahb_hresetn = 1'b1;

    // A write in the first cycle after the release is accepted and takes effect
    access_after_release(1'b1, ADDR_IRQ_ENABLE, 32'h15, value, result);
    if (result != AHB_OKAY) fail($sformatf("write in the first cycle after ahb_hresetn ended with %s", result.name()));
    reg_read(ADDR_IRQ_ENABLE, value);
    if (value !== 32'h15) fail($sformatf("write in the first cycle after ahb_hresetn had no effect (0x%08h)", value));
  endtask

  task automatic finish_reset_run(string name);
    int lost;
    drain_phase(name, lost);
    if (lost != 0) fail($sformatf("%0d dumps lost", lost));
  endtask

  // Each reset alone in the same run, bus first, then samples, then core, with traffic between them
  task automatic run_resets();
    setup_reset_load(6);
    check_register_map();
    start_phase();
    wait_core_turns(sync_offset + 200);
    reset_ahb_in_traffic();
    wait_core_turns(40);
    reset_smp_in_traffic();
    wait_core_turns(120);
    reset_core_in_traffic(3);
    wait_core_turns(sync_offset + 300);
    finish_reset_run("resets");
  endtask

  task automatic run_reset_core();
    setup_reset_load(12);
    start_phase();
    wait_core_turns(sync_offset + 300);
    reset_core_in_traffic(12);
    wait_core_turns(sync_offset + 300);
    finish_reset_run("after core reset");
  endtask

  task automatic run_reset_smp();
    setup_reset_load(12);
    start_phase();
    wait_core_turns(sync_offset + 300);
    reset_smp_in_traffic();
    wait_core_turns(300);
    finish_reset_run("sample reset");
  endtask

  task automatic run_reset_ahb();
    setup_reset_load(12);
    start_phase();
    wait_core_turns(sync_offset + 300);
    reset_ahb_in_traffic();
    wait_core_turns(300);
    finish_reset_run("bus reset");
  endtask

  int review_e1_chips;
  int review_e5a_chips;
  localparam int NOISY_CHANNELS[3] = '{4, 17, 18};

  // Clean signals for the join: E1, E5a and E5b channels, each with a twin that uses hard decisions,
  // and a full-scale E5a data signal with the hold shift at 0. The E1 code of 3 chips brings the
  // decoder's third checked bit word within 1,950 turns, and the E5a code of 4 chips ends the first
  // interval of the E5a twin within them.
  task automatic run_review();
    int lost;
    if (!$value$plusargs("e1_chips=%d", review_e1_chips)) review_e1_chips = 3;
    if (!$value$plusargs("e5a_chips=%d", review_e5a_chips)) review_e5a_chips = 4;
    plan_globals(1, 0, 1, 20);
    band_word[BAND_E1] = band_value(1, 2, 1, 2);
    foreach (plan[c]) plan[c].active = 0;
    plan_channel(0, BAND_E1, review_e1_chips, 32'h0);
    plan_channel(1, BAND_E5A, review_e5a_chips, 32'h0);
    plan_channel(2, BAND_E5B, 8, 32'h0);
    plan_channel(3, BAND_E5A, 8, 32'h0);
    foreach (plan[c]) begin
      if (plan[c].active) begin
        plan[c].code_freq = 32'h1FC0_0000;
        plan[c].aiding_rate = 0;
        plan[c].aiding_phase = 0;
        plan[c].carr_freq = 32'h0123_4567;
      end
    end
    for (int c = 0; c < 3; c++) begin
      plan[c + 12] = plan[c];
      plan[c + 12].hard = 1;
    end

    // Add three E1 channels at other code phases and carrier frequencies, whose soft symbols vary from pair
    // to pair. They use hard decisions, so their short epochs never wait for the decoder's signs. Their
    // decoded bit words are compared with the model's, so each of their decoder entries must be written.
    foreach (NOISY_CHANNELS[n]) begin
      plan_channel(NOISY_CHANNELS[n], BAND_E1, review_e1_chips, $urandom);
      plan[NOISY_CHANNELS[n]].satellite = 0;
      plan[NOISY_CHANNELS[n]].hard = 1;
      plan[NOISY_CHANNELS[n]].code_freq = plan[0].code_freq;
      plan[NOISY_CHANNELS[n]].aiding_rate = 0;
      plan[NOISY_CHANNELS[n]].aiding_phase = 0;
    end
    plan[NOISY_CHANNELS[0]].carr_freq = 32'h0133_4567;
    plan[NOISY_CHANNELS[1]].carr_freq = 32'hFEDC_BA99;
    plan[NOISY_CHANNELS[2]].carr_freq = 32'h0097_2B31;
    load_signal_codes();
    place_source(0, 0, 1, 1'b0);
    place_source(1, 1, 1, 1'b0);
    place_source(2, 2, 1, 1'b0);
    place_source(3, 3, 0, 1'b1);
    for (int c = 0; c < 3; c++) plan[c + 12].stream = plan[c].stream;
    plan[NOISY_CHANNELS[0]].stream = 0;
    plan[NOISY_CHANNELS[1]].stream = 2;
    plan[NOISY_CHANNELS[2]].stream = 1;
    setup_design(16, 8, 8);

    // The front end runs 1.5% fast, so the FIFO reaches the programmed skip level again and again
    configure(ADDR_SKIP_LEVEL, 32'd10);
    smp_trim_ps = half_smp_h_ps * 15 / 1000;
    rx_ready_percent = 80;
    start_phase();
    wait_core_turns(workload_turns);
    drain_phase("review", lost);
    check_decoder_status();
    check_shadows();
    if (skips_replayed < 3) fail($sformatf("only %0d skip turns at the skip level", skips_replayed));
    check_joins();
    if (lost != 0) fail($sformatf("%0d dumps lost", lost));
  endtask

  // Give the signal model the same memory codes as the design
  function automatic void load_signal_codes();
    logic [31:0] table_words[SATELLITES * SEGMENTS];
    foreach (table_words[k]) table_words[k] = '0;
    for (int n = 0; n < 16; n++) begin
      for (int k = 0; k < 64; k++) begin
        table_words[n * SEGMENTS + k / 16][k % 16] = memory_data[n][k];
        table_words[n * SEGMENTS + k / 16][16 + k % 16] = memory_pilot[n][k];
      end
    end
    signal_lane.load_code_table(table_words);
  endfunction

  // R2: the joined prompt of a clean channel is about twice the pilot's own prompt, at the pilot's phase.
  // A decoder channel is judged once its decisions have settled, after its first two intervals.
  task automatic check_joins();
    prompt_record_t record;
    real            ratio;
    real            angle;
    int             judged[CHANNELS];
    foreach (reference.collector.prompt_records[n]) begin
      record = reference.collector.prompt_records[n];
      if (!(record.channel inside {0, 1, 2, 12, 13, 14})) continue;
      if (record.channel < 12 && record.interval < 1) continue;
      ratio = $sqrt(real'(record.sum_i) ** 2 + real'(record.sum_q) ** 2)
              / $sqrt(real'(record.pilot_i) ** 2 + real'(record.pilot_q) ** 2 + 1.0);
      angle = ($atan2(real'(record.sum_q), real'(record.sum_i))
               - $atan2(real'(record.pilot_q), real'(record.pilot_i))) * 180.0 / 3.141592653589793;
      if (angle > 180.0) angle -= 360.0;
      if (angle < -180.0) angle += 360.0;
      note($sformatf("channel %0d interval %0d: joined prompt %0.3f |P| at %0.2f deg from the pilot", record.channel,
                     record.interval, ratio, angle));
      if (ratio < 1.8 || ratio > 2.2 || angle > 10.0 || angle < -10.0) begin
        fail($sformatf("channel %0d interval %0d: joined prompt %0.3f |P| at %0.2f deg", record.channel,
                       record.interval, ratio, angle));
      end
      judged[record.channel]++;
    end
    foreach (judged[c]) begin
      if (c inside {12, 13, 14} && judged[c] == 0) fail($sformatf("channel %0d: no joined prompt judged", c));
      if (c inside {0, 1, 2} && judged[c] == 0) note($sformatf("channel %0d: no interval after its first to judge", c));
    end

    // R3: the full-scale E5a symbols reached the limit of the holds
    note($sformatf("%0d hold updates were limited to 16 bits", reference.collector.saturated_holds));
    if (reference.collector.saturated_holds == 0) fail("the full-scale E5a symbol never reached the hold limit");
    check_decoded_bits();
  endtask

  // The decoder's bits of a clean channel are the bits that the signal carries
  task automatic check_decoded_bits();
    int words_seen[4];
    int step;
    int errors_in_bits;
    int checked;
    errors_in_bits = 0;
    checked = 0;
    foreach (decoded_words[n]) begin
      for (int s = 0; s < 3; s++) begin
        if (int'(decoded_words[n][123:117]) != sources[s].channel) continue;
        step = 4 * words_seen[s] + 3;
        words_seen[s]++;
        if (words_seen[s] <= 7) continue;
        for (int k = 0; k < 4; k++) begin
          checked++;
          if (decoded_words[n][k] != sources[s].bits[(step - 31 + k) % 128]) errors_in_bits++;
        end
      end
    end
    note($sformatf("%0d decoded bits of clean channels checked, %0d wrong", checked, errors_in_bits));
    if (checked == 0) fail("no decoded bits of a clean channel were checked");
    if (errors_in_bits != 0) fail($sformatf("%0d decoded bits differ from the bits sent", errors_in_bits));
  endtask

  // Add the port-level cases of make bench-cases, which the sign-off bench leaves out to keep its build short
`ifdef CORR_TOP_CASES
  `include "cases/corr_top_case_decoder.svh"
  `include "cases/corr_top_case_events.svh"
`endif

  // ------------------------------------------------------------------
  // Reference check
  //
  // Replay the script of tests/cases/gen_top_cases.py and compare with the words that
  // model/top.py gave for it, before the reference judges the design.

  task automatic check_reference_port();
    script_check_t check;
    check = check_script("tests/cases/top_reference_script.hex", "tests/cases/top_reference_results.hex");
    foreach (check.messages[n]) fail($sformatf("reference check: %s", check.messages[n]));
    if (check.turns == 0 || check.compared == 0) fail("reference check: the script or the model's words are missing");
    note($sformatf("reference check: %0d turns, %0d words equal to model/top.py, %0d differ", check.turns,
                   check.compared, check.wrong));
  endtask

`ifdef CORR_TOP_CASES
  `include "cases/corr_top_case_collector.svh"
  `include "cases/corr_top_case_bridge.svh"
`endif

  // ------------------------------------------------------------------
  // Watchdog

  int watchdog_us;

  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) begin
      watchdog_us = 400;
    end
    #(watchdog_us * 1000.0);
    $display("[%0t] ERROR watchdog: run did not finish within %0d us of simulated time", $time, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  // ------------------------------------------------------------------
  // Register access through the bus

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_result_t result;
    ahb_transfer(1'b1, address, value, unused, result);
    if (result != AHB_OKAY) begin
      fail($sformatf("write 0x%08h to 0x%04h ended with %s", value, address, result.name()));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    ahb_result_t result;
    ahb_transfer(1'b0, address, '0, value, result);
    if (result != AHB_OKAY) begin
      fail($sformatf("read of 0x%04h ended with %s", address, result.name()));
    end
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    smp_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    rate_sel = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #(ps(20000 + (seed * 37) % 1000));
    ahb_hresetn = 1'b1;
    #(ps(3011));
    core_rst_n = 1'b1;
    repeat (8) @(negedge hclk);
  endtask

  initial begin
    logic [31:0] value;
    errors = 0;
    reported = 0;
    sync_offset = 4;
    if (!$value$plusargs("turns=%d", workload_turns)) workload_turns = 1500;
    if (!$value$plusargs("show_channel=%d", show_channel)) show_channel = -1;
    if (!$value$plusargs("result_quiet_cycles=%d", quiet_cycles)) quiet_cycles = 32;
    signal_lane = new(TAPS);
    check_reference_port();
    #0;
    reset_all();
    reg_read(ADDR_ID, value);
    if (value !== ID_VALUE) fail($sformatf("ID reads 0x%08h", value));
    smp_running = 1'b1;
    counting_cycles = 1'b1;
    case (test_name)
      "workload": run_workload();
      "mode_switch": run_mode_switch();
      "reset_core": run_reset_core();
      "reset_smp": run_reset_smp();
      "reset_ahb": run_reset_ahb();
      "resets": run_resets();
      "review": run_review();
`ifdef CORR_TOP_CASES
      "decoder_control": run_decoder_control();
      "decoder_phase": run_decoder_phase();
      "event_loss": run_event_loss();
      "result_rate": run_result_rate();
      "readout_reuse": run_readout_reuse();
      "readout_label": run_readout_label();
      "bus_reset_late_answer": run_bus_reset_late_answer();
`endif
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    counting_cycles = 1'b0;
    phase_check("clk_h", phase_h, half_h_ps);
    phase_check("clk_l", phase_l, half_l_ps);
    phase_check("smp_clk", phase_smp, half_smp_h_ps - smp_trim_ps);
    phase_check("hclk", phase_hclk, half_hclk_ps);
    phase_check("receiver clock", phase_rx, half_h_ps);
    $display("%s: %0d clk_h cycles, %0d AHB accesses (%0d ERROR), %0d result words (%0d sums, %0d bits, %0d sync, %0d events), %0d errors",
             test_name, core_cycles, ahb_accesses, ahb_errors, received.size(), words_by_kind[1], words_by_kind[2],
             words_by_kind[3], words_by_kind[4], errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
