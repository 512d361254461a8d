// Collector readout cases

  // Slot 3 of every lane
  localparam int READOUT_CHANNELS[8] = '{3, 15, 27, 39, 51, 63, 75, 87};

  // E1 channels with one code timing, one epoch a symbol and one pair an interval, hard decisions
  function automatic void plan_readout_channels(int count, int code_len, logic [31:0] code_freq);
    int c;
    plan_globals(1, 0, 1, 1);
    foreach (plan[n]) plan[n].active = 0;
    for (int n = 0; n < count; n++) begin
      c = READOUT_CHANNELS[n];
      plan_channel(c, BAND_E1, code_len, 32'h0);
      plan[c].code_freq = code_freq;
      plan[c].carr_phase = 32'h0;
      plan[c].spacing = 32;
      plan[c].hard = 1;
      plan[c].aiding_rate = 0;
      plan[c].aiding_phase = 0;
    end
  endfunction

  // Wait for the first sum word of a channel's interval to be taken at the port and return its time
  task automatic wait_sum_of_interval(int channel, int interval, int turns, output realtime taken_at);
    int seen;
    int cycles;
    seen = 0;
    cycles = 0;
    taken_at = -1.0;
    while (taken_at < 0.0 && cycles < turns * 12) begin
      @(negedge clk_h);
      cycles++;
      while (seen < received.size()) begin
        if (taken_at < 0.0 && int'(received[seen].data[127:124]) == KIND_SUM
            && int'(received[seen].data[123:117]) == channel && int'(received[seen].data[113:110]) == interval) begin
          taken_at = received[seen].arrival;
        end
        seen++;
      end
    end
    if (taken_at < 0.0) begin
      fail($sformatf("no sum word of channel %0d interval %0d within %0d turns", channel, interval, turns));
    end
  endtask

  // Hold res_ready low from one time to another, both in ns
  task automatic hold_ready_low(realtime low_at, realtime high_at);
    if (low_at > $realtime) #(low_at - $realtime);
    rx_stall_until = high_at;
    if (high_at > $realtime) #(high_at - $realtime);
  endtask

  // Stop the front end, drain the design, and judge its sum words by the readout rule: every
  // word continues the current readout of its channel or begins a later one, and the readouts
  // not sent whole number OVERRUN. Other words are compared as in every run, except the decoded
  // bits, whose queue of four drops words while res_ready is held low.
  task automatic finish_readout_case(string name);
    longint        count;
    longint        again;
    int            lost;
    logic [31:0]   overrun;
    result_queue_t design_sums[int];
    result_queue_t reference_sums[int];
    result_queue_t expected;
    result_queue_t got;
    string         problems[$];
    int            missing;
    int            readouts;
    int            decoded;

    // Let the turns stop, then take every word
    smp_running = 1'b0;
    read_turn_count(count);
    do begin
      repeat (200) @(posedge clk_h);
      again = count;
      read_turn_count(count);
    end while (count != again);
    rx_stall_until = 0;
    rx_ready_percent = 100;
    fork
      repeat (1500) @(posedge clk_h);
      check_slot_counters(lost);
    join
    if (lost != 0) fail($sformatf("%0d dumps lost", lost));
    reg_read(ADDR_OVERRUN, overrun);

    // Take the sum and decoded-bit words out of the in-order matching before the reference replays
    decoded = 0;
    foreach (dut_queue[key]) begin
      if (key / 128 == KIND_SUM) design_sums[key % 128] = dut_queue[key];
      if (key / 128 == KIND_DECODED) decoded += dut_queue[key].size();
    end
    for (int c = 0; c < CHANNELS; c++) begin
      dut_queue.delete(KIND_SUM * 128 + c);
      dut_queue.delete(KIND_DECODED * 128 + c);
    end
    replay_to(count);
    if (ref_turn != count) fail($sformatf("%s: the reference could replay only %0d of %0d turns", name, ref_turn, count));
    foreach (ref_queue[key]) begin
      if (key / 128 == KIND_SUM) reference_sums[key % 128] = ref_queue[key];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      ref_queue.delete(KIND_SUM * 128 + c);
      ref_queue.delete(KIND_DECODED * 128 + c);
    end

    // Judge each channel's sums
    missing = 0;
    readouts = 0;
    foreach (reference_sums[c]) begin
      expected = reference_sums[c];
      got.delete();
      if (design_sums.exists(c)) got = design_sums[c];
      readouts += expected.size() / (TAPS - 1);
      missing += cut_readouts(expected, got, TAPS - 1, problems);
    end
    foreach (design_sums[c]) begin
      if (!reference_sums.exists(c)) problems.push_back($sformatf("%0d sum words of channel %0d, which made no readout",
                                                                  design_sums[c].size(), c));
    end
    foreach (problems[n]) fail($sformatf("%s: %s", name, problems[n]));
    note($sformatf("%0d readouts in the reference, %0d not sent whole, OVERRUN %0d", readouts, missing,
                   overrun[15:0]));
    if (missing != int'(overrun[15:0])) begin
      fail($sformatf("%s: %0d readouts not sent whole, but OVERRUN reads %0d", name, missing, overrun[15:0]));
    end
    if (missing == 0) fail($sformatf("%s: no readout was cut off, so the case missed its purpose", name));

    // Compare the rest
    note($sformatf("%0d decoded-bit words of the design left uncompared", decoded));
    check_leftovers(1'b0);
  endtask

  // A buffer that reopens before its readout ends. In each round res_ready is held low from 1 to 8 turns
  // before an interval ends for about two and a half intervals, and released one cycle later than in the
  // round before. Channel 27 starts almost a chip into its code, so its epochs end three turns ahead of
  // the others' and its buffer reopens alone. In some rounds its readout starts in that very cycle.
  task automatic run_readout_reuse();
    int      rounds;
    int      lead;
    realtime cycle_ns;
    realtime turn_ns;
    realtime interval_ns;
    realtime first_sum;
    realtime close_at;
    if (!$value$plusargs("reuse_rounds=%d", rounds)) rounds = 24;
    if (!$value$plusargs("reuse_lead=%d", lead)) lead = 203;
    plan_readout_channels(8, 8, 32'h4000_0000);
    plan[READOUT_CHANNELS[2]].code_phase = 32'hFF00_0000;
    setup_design(8, 8, 8);
    rx_ready_percent = 100;
    start_phase();

    // An epoch is 32 turns, an interval 64
    cycle_ns = ps(2 * half_h_ps);
    turn_ns = 12 * cycle_ns;
    interval_ns = 64 * turn_ns;
    wait_sum_of_interval(READOUT_CHANNELS[0], 0, 200, first_sum);

    for (int r = 0; r < rounds; r++) begin
      close_at = first_sum + (1 + 4 * r) * interval_ns;
      hold_ready_low(close_at - (1 + (seed + r) % 8) * turn_ns,
                     close_at + 2.5 * interval_ns - (lead - r - 0.5) * cycle_ns);
    end
    note($sformatf("%0d rounds over", rounds));
    finish_readout_case("readout_reuse");
  endtask

  // STATE written between epochs while a readout waits: four channels close interval 1 with
  // res_ready low, and 30 turns later each gets a new interval count. Every word of the readouts
  // must still carry the count of the interval that was closed.
  localparam int LABEL_COUNTS[4] = '{6, 14, 6, 9};

  task automatic run_readout_label();
    int          lost;
    longint      count;
    logic [31:0] value;
    logic [31:0] written;
    realtime     turn_ns;
    realtime     first_sum;
    realtime     close_at;
    plan_readout_channels(4, 32, 32'h4000_0000);
    setup_design(4, 32, 32);
    rx_ready_percent = 100;
    start_phase();

    // An epoch is 128 turns, an interval 256
    turn_ns = 12 * ps(2 * half_h_ps);
    wait_sum_of_interval(READOUT_CHANNELS[0], 0, 600, first_sum);
    close_at = first_sum + 256 * turn_ns;
    if (close_at - 12 * turn_ns > $realtime) #(close_at - 12 * turn_ns - $realtime);
    rx_stall_until = close_at + 10000.0 * turn_ns;
    #(42 * turn_ns);

    // Bring the reference to this turn, then change each channel's interval count alone
    read_turn_count(count);
    replay_to(count);
    for (int n = 0; n < 4; n++) begin
      reg_read(collector_address(READOUT_CHANNELS[n], 12), value);
      written = {value[31:24], 4'(LABEL_COUNTS[n]), value[19:0]};
      configure(collector_address(READOUT_CHANNELS[n], 12), written);
      expect_read(collector_address(READOUT_CHANNELS[n], 12), written);
      note($sformatf("channel %0d: STATE 0x%08h written over 0x%08h", READOUT_CHANNELS[n], written, value));
    end
    rx_stall_until = 0;
    wait_turns(20);
    drain_phase("readout_label", lost);
    if (lost != 0) fail($sformatf("%0d dumps lost", lost));
  endtask
