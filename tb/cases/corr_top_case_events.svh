// Event word cases

  typedef struct {
    longint first_turn;
    longint last_turn;
    logic [31:0] irq_status;
  } event_trial_t;

  // Refill the FIFO to 12 behind a sample reset, then let one skip at the level discard three samples. The
  // skips stay off while the FIFO fills, because SKIP_LEVEL must exceed START_LEVEL.
  task automatic event_trial(int number, output event_trial_t trial);
    logic [31:0] skips_before;
    logic [31:0] skips_after;
    int          level;
    reg_write(ADDR_SKIP_LEVEL, 32'd16);
    reg_write(ADDR_START_LEVEL, 32'd12);
    reg_write(ADDR_IRQ_STATUS, 32'h1F);

    // Pulse the sample reset
    @(negedge smp_clk);
    smp_rst_n = 1'b0;
    repeat (3) @(posedge smp_clk);
    #(ps(1733));
    smp_rst_n = 1'b1;
    wait_turns(17);
    fifo_level(level);

    // Skip once at the level
    reg_read(ADDR_SKIP_COUNT, skips_before);
    read_turn_count(trial.first_turn);
    reg_write(ADDR_START_LEVEL, 32'd10);
    reg_write(ADDR_SKIP_LEVEL, 32'd11);
    wait_turns(12);
    read_turn_count(trial.last_turn);
    reg_read(ADDR_SKIP_COUNT, skips_after);
    reg_read(ADDR_IRQ_STATUS, trial.irq_status);
    note($sformatf("trial %0d: FIFO level %0d, turns %0d to %0d, %0d skip turns, IRQ_STATUS 0x%02h", number, level,
                   trial.first_turn, trial.last_turn, skips_after[15:0] - skips_before[15:0], trial.irq_status));
    if (skips_after[15:0] - skips_before[15:0] != 16'd1) begin
      fail($sformatf("trial %0d: %0d skip turns, expected 1", number, skips_after[15:0] - skips_before[15:0]));
    end
  endtask

  // Return the event words taken since a position in the receiver's list
  function automatic void events_since(int position, ref logic [127:0] words[$]);
    words.delete();
    for (int n = position; n < received.size(); n++) begin
      if (int'(received[n].data[127:124]) == KIND_EVENT) words.push_back(received[n].data);
    end
  endfunction

  function automatic bit is_level_skip(logic [127:0] word, event_trial_t trial);
    longint turn;
    turn = longint'(word[95:64]);
    return int'(word[111:108]) == EVENT_SKIP && word[8] == 1'b0 && int'(word[6:4]) == 3
           && turn >= trial.first_turn && turn <= trial.last_turn;
  endfunction

  // Six skip events against a stalled port: the first three fill the result path, the fourth waits in the
  // event source, and the last two are lost. A mode switch follows, whose own skip event must survive a skip
  // at the level that comes before the stream resumes.
  task automatic run_event_loss();
    event_trial_t trials[9];
    logic [127:0] words[$];
    logic [31:0]  value;
    logic [31:0]  skips_before;
    logic [31:0]  skips_after;
    int           position;
    int           found;
    int           polls;

    // Hold res_ready low and run the router
    rx_ready_percent = 0;
    reg_write(ADDR_CTRL, 32'h1);

    // Lose the fifth and sixth events
    for (int n = 0; n < 6; n++) begin
      event_trial(n + 1, trials[n]);
      value = (n < 4) ? 32'h02 : 32'h12;
      if (trials[n].irq_status !== value) begin
        fail($sformatf("trial %0d: IRQ_STATUS 0x%02h, expected 0x%02h", n + 1, trials[n].irq_status, value));
      end
    end

    // Drain and match the events to their trials
    position = received.size();
    rx_ready_percent = 100;
    wait_turns(4);
    events_since(position, words);
    for (int n = 0; n < 6; n++) begin
      found = 0;
      foreach (words[k]) found += is_level_skip(words[k], trials[n]);
      note($sformatf("trial %0d: %0d skip events taken", n + 1, found));
      if (found != ((n < 4) ? 1 : 0)) begin
        fail($sformatf("trial %0d: %0d skip events taken, expected %0d", n + 1, found, (n < 4) ? 1 : 0));
      end
    end
    if (words.size() != 4) fail($sformatf("%0d event words taken after six trials, expected 4", words.size()));

    // Fill the result path again
    rx_ready_percent = 0;
    for (int n = 6; n < 9; n++) begin
      event_trial(n + 1, trials[n]);
      if (trials[n].irq_status !== 32'h02) begin
        fail($sformatf("trial %0d: IRQ_STATUS 0x%02h, expected 0x02", n + 1, trials[n].irq_status));
      end
    end
    reg_write(ADDR_IRQ_STATUS, 32'h1F);
    reg_read(ADDR_SKIP_COUNT, skips_before);

    // Move the front end to 51.15 Msps and request mode L
    front_rate_target = 1'b1;
    front_rate_change_at = sent_samples.size();
    wait (smp_rate_slow === 1'b1);
    repeat (2) @(posedge smp_clk);
    position = received.size();
    rate_sel = 1'b1;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, value);
      polls++;
    end while (value[1] !== 1'b1 && polls < 50);
    if (value[1] !== 1'b1) fail("STATUS never showed the switch");

    // Let the offered word go, so that the switch can halt
    rx_ready_percent = 100;
    wait (received.size() > position);
    rx_ready_percent = 0;

    // Lower the levels during the halt
    reg_write(ADDR_START_LEVEL, 32'd4);
    reg_write(ADDR_SKIP_LEVEL, 32'd5);
    reg_read(ADDR_STATUS, value);
    if (value[1] !== 1'b1) fail("the switch ended before SKIP_LEVEL was lowered");
    wait (res_mode === 1'b1);
    wait (rx_select === 1'b1);
    wait_core_turns(12);
    reg_read(ADDR_SKIP_COUNT, skips_after);
    reg_read(ADDR_IRQ_STATUS, value);
    note($sformatf("switch: %0d skip turns, IRQ_STATUS 0x%02h", skips_after[15:0] - skips_before[15:0], value));
    if (skips_after[15:0] - skips_before[15:0] < 16'd2) begin
      fail($sformatf("%0d skip turns after the switch, expected the switch's own and one at the level",
                     skips_after[15:0] - skips_before[15:0]));
    end
    if (value !== 32'h16) fail($sformatf("IRQ_STATUS 0x%02h after the switch, expected 0x16", value));

    // The path gives trials 8 and 9, then the switch's skip event. Its mode event follows, after any skip
    // at the level that found the skip code free once the stream resumed.
    position = received.size();
    rx_ready_percent = 100;
    wait_core_turns(4);
    events_since(position, words);
    foreach (words[k]) note($sformatf("taken: %s", describe(words[k])));
    if (words.size() < 4) begin
      fail($sformatf("%0d event words taken after the switch, expected at least 4", words.size()));
    end else begin
      if (!is_level_skip(words[0], trials[7]) || !is_level_skip(words[1], trials[8])) begin
        fail("the events of trials 8 and 9 did not come first");
      end
      if (int'(words[2][111:108]) != EVENT_SKIP || words[2][8] !== 1'b1) begin
        fail($sformatf("third event is not the switch's skip event: %s", describe(words[2])));
      end
      found = 0;
      for (int k = 3; k < words.size(); k++) begin
        if (int'(words[k][111:108]) != EVENT_MODE) continue;
        found++;
        if (words[k][0] !== 1'b1 || words[k][95:64] !== words[2][95:64]) begin
          fail($sformatf("mode event %s against the switch's skip turn %0d", describe(words[k]), words[2][95:64]));
        end
      end
      if (found != 1) fail($sformatf("%0d mode events after the switch, expected 1", found));
    end
  endtask

  // Four skip events wait in the result path and the event source, and leave in four consecutive cycles
  // once res_ready rises
  task automatic run_result_rate();
    event_trial_t trials[4];
    int           position;
    int           gap;
    string        pattern;

    rx_ready_percent = 0;
    reg_write(ADDR_CTRL, 32'h1);
    foreach (trials[n]) event_trial(n + 1, trials[n]);

    // Release the port and measure the gaps
    position = received.size();
    rx_ready_percent = 100;
    wait_turns(4);
    if (received.size() - position != 4) begin
      fail($sformatf("%0d words taken, expected 4", received.size() - position));
    end
    pattern = "";
    for (int n = position; n < received.size(); n++) begin
      gap = (n == position) ? 0 : int'((received[n].arrival - received[n - 1].arrival) / ps(2 * half_h_ps));
      pattern = {pattern, $sformatf(" k%0d+%0d", received[n].data[127:124], gap)};
      if (n > position && gap != 1) begin
        fail($sformatf("word %0d taken %0d cycles after the one before", n - position + 1, gap));
      end
    end
    note($sformatf("kinds and cycles since the word before:%s", pattern));
  endtask
