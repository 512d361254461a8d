// Bus reset under a waiting access

  // Channels 0 to 23 run E1 codes in step, so their symbol pairs reach the decoder together every second
  // epoch and keep it busy for several hundred core cycles. The idle slots above them hold known values.
  localparam int STEP_CHANNELS = 24;
  localparam int BURST_ACCESSES = 160;

  logic [31:0] idle_shadow[CHANNELS];
  int          burst_channel;

  task automatic setup_step_load();
    plan_globals(2, 2, 2, 2);
    foreach (plan[c]) plan[c].active = 0;
    for (int c = 0; c < STEP_CHANNELS; c++) begin
      plan_channel(c, BAND_E1, 32, 32'h0);
      plan[c].code_freq = 32'h1FC0_0000;
      plan[c].hard = 1;
    end
    setup_design(STEP_CHANNELS, 32, 16);

    // Give each idle slot's CARR_FREQ a value of its own
    for (int c = STEP_CHANNELS; c < CHANNELS; c++) begin
      idle_shadow[c] = {8'(c), 24'($urandom)};
      configure(slot_address(c, 1), idle_shadow[c]);
    end
    burst_channel = STEP_CHANNELS;
    rx_ready_percent = 70;
  endtask

  // Post an access and assert ahb_hresetn `delay` cycles into its data phase, provided that it still waits
  // then, hold the reset for `hold` cycles and release it on an hclk edge
  task automatic abandon_access(input bit write, input logic [15:0] address, input int delay, input int hold,
                                output bit abandoned);
    logic [31:0] value;
    ahb_result_t result;
    abandoned = 0;
    fork
      ahb_transfer(write, address, 32'h0000_0001, value, result);
      begin
        @(negedge hclk);
        while (!(ahb_htrans === HTRANS_IDLE && ahb_hreadyout === 1'b0)) @(negedge hclk);
        repeat (delay - 1) @(negedge hclk);
        if (ahb_hreadyout === 1'b0) begin
          ahb_hresetn = 1'b0;
          abandoned = 1;
          repeat (hold) @(negedge hclk);
          ahb_hresetn = 1'b1;
        end
      end
    join
    if (!abandoned) begin
      note($sformatf("access to 0x%04h ended with %s before cycle %0d of its data phase", address, result.name(),
                     delay));
      return;
    end
    if (result != AHB_ABORTED) fail($sformatf("access to 0x%04h across ahb_hresetn ended with %s", address,
                                              result.name()));
    note($sformatf("ahb_hresetn asserted %0d cycles into the data phase of 0x%04h, held %0d cycles", delay, address,
                   hold));
  endtask

  // Run back-to-back accesses to idle slots' CARR_FREQ from the first cycle after the release, every fourth
  // a write, and check that each read returns its own register
  task automatic burst_after_release(string name);
    logic [31:0] value;
    logic [31:0] unused;
    logic [15:0] address;
    ahb_result_t result;
    int          wrong;
    int          channel;
    realtime     started;
    realtime     first_done;
    wrong = 0;
    @(negedge hclk);
    started = $realtime;
    for (int n = 0; n < BURST_ACCESSES; n++) begin
      channel = burst_channel;
      burst_channel = STEP_CHANNELS + (burst_channel - STEP_CHANNELS + 5) % (CHANNELS - STEP_CHANNELS);
      address = slot_address(channel, 1);
      if (n % 4 == 3) begin
        value = {8'(channel), 8'(n), 16'($urandom)};
        ahb_transfer(1'b1, address, value, unused, result, n == 0);
        idle_shadow[channel] = value;
        reference.write(address, value);
        if (result != AHB_OKAY) begin
          wrong++;
          fail($sformatf("%s: write %0d to 0x%04h ended with %s", name, n, address, result.name()));
        end
      end else begin
        ahb_transfer(1'b0, address, '0, value, result, n == 0);
        if (result != AHB_OKAY || value !== idle_shadow[channel]) begin
          wrong++;
          fail($sformatf("%s: read %0d of 0x%04h returned 0x%08h with %s, expected 0x%08h", name, n, address,
                         value, result.name(), idle_shadow[channel]));
        end
      end
      if (n == 0) first_done = $realtime;
    end
    note($sformatf("%s: first access after the release took %0.1f ns, %0d accesses, %0d wrong", name,
                   first_done - started, BURST_ACCESSES, wrong));
  endtask

  // Draw the reset's place in the data phase and its length from the seed, so that each seed gives other values
  function automatic int reset_delay(int episode);
    return 2 + int'((seed * 7 + 6 * episode) % 19);
  endfunction

  function automatic int reset_hold(int episode);
    return 2 + int'((seed + episode) % 5);
  endfunction

  // Poll VIT_STATUS until the decoder is busy with the pairs of the channels in step
  task automatic wait_decoder_busy(output bit busy);
    logic [31:0] value;
    int          polls;
    busy = 0;
    polls = 0;
    while (!busy && polls < 4000) begin
      reg_read(ADDR_VIT_STATUS, value);
      busy = !value[1];
      polls++;
    end
  endtask

  // Poll STATUS until a mode switch holds the slot registers
  task automatic wait_switching(output bit switching);
    logic [31:0] value;
    int          polls;
    switching = 0;
    polls = 0;
    while (!switching && polls < 400) begin
      reg_read(ADDR_STATUS, value);
      switching = value[1];
      polls++;
    end
  endtask

  // Abandon a VIT_CHANNEL read that waits for the decoder, trying again at the next pairs if it was answered
  task automatic decoder_episode(int episode);
    bit busy;
    bit abandoned;
    abandoned = 0;
    for (int attempt = 0; attempt < 3 && !abandoned; attempt++) begin
      wait_decoder_busy(busy);
      if (!busy) break;
      abandon_access(1'b0, 16'h4000 + 16'(32 * episode), reset_delay(episode), reset_hold(episode), abandoned);
    end
    if (!abandoned) begin
      fail("no VIT_CHANNEL read could be abandoned while it waited for the decoder");
      return;
    end
    burst_after_release($sformatf("decoder wait %0d", episode));
  endtask

  // Abandon a slot STATUS read that a mode switch holds, while the switch runs
  task automatic switch_episode(int number, bit to_low);
    bit switching;
    bit abandoned;
    fork
      mode_switch(number, to_low, 1 + number, 1'b0);
      begin
        wait (rate_sel === to_low);
        wait_switching(switching);
        if (!switching) begin
          fail($sformatf("switch %0d: STATUS never showed the switch", number));
        end else begin
          abandon_access(1'b0, slot_address(number, 10), reset_delay(3 + number), reset_hold(3 + number),
                         abandoned);
          if (!abandoned) fail($sformatf("switch %0d: the slot STATUS read was not held by the switch", number));
          else burst_after_release($sformatf("switch %0d hold", number));
        end
      end
    join
  endtask

  task automatic run_bus_reset_late_answer();
    int lost;
    setup_step_load();
    start_phase();

    // Abandon three reads in turn while the decoder is busy, because a late answer that comes between two
    // accesses' waits does no harm
    for (int episode = 0; episode < 3; episode++) decoder_episode(episode);
    wait_core_turns(20);
    switch_episode(0, 1'b1);
    wait_core_turns(20);
    switch_episode(1, 1'b0);
    wait_core_turns(40);
    drain_phase("bus reset late answer", lost);
    if (lost != 0) fail($sformatf("%0d dumps lost", lost));
  endtask
