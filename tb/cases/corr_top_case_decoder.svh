  // Decoder cases

  // ------------------------------------------------------------------
  // decoder_phase: clean E5b channels whose pairs start one symbol late must move their pair phase once,
  // to 1, and keep it while the stream stays aligned and error-free

  localparam int PHASE_SOURCES[4] = '{2, 27, 39, 51};
  localparam int PHASE_CHANNELS[5] = '{2, 14, 27, 39, 51};

  // Give a channel a short E5b code with a steady carrier, so its soft symbols stay at full scale
  function automatic void plan_decoder_channel(int c);
    plan_channel(c, BAND_E5B, 4, 32'h0);
    plan[c].code_freq = 32'h1FC0_0000;
    plan[c].carr_freq = 32'h0123_4567;
    plan[c].aiding_rate = 0;
    plan[c].aiding_phase = 0;
  endfunction

  task automatic run_decoder_phase();
    int          lost;
    int          pairs[5];
    int          last_step[5];
    bit          phase[5];
    int          moves[5];
    string       history[5];
    logic [31:0] value;

    // Plan one clean source per stream; the fifth channel takes the first source's signal
    plan_globals(1, 0, 0, 20);
    band_word[BAND_E5B] = band_value(1, 1, 0, 1);
    vit_control = 32'h0000_0408;
    foreach (plan[c]) plan[c].active = 0;
    foreach (PHASE_SOURCES[s]) begin
      plan_decoder_channel(PHASE_SOURCES[s]);
      place_source(s, PHASE_SOURCES[s], 0, 1'b1);
    end
    plan[14] = plan[2];
    setup_design(5, 4, 4);

    // Open every channel on the second symbol of a pair, so each pair is one symbol off
    foreach (PHASE_CHANNELS[n]) configure(collector_address(PHASE_CHANNELS[n], 12), 32'h3FF0_1F7F);
    start_phase();

    // Follow each channel's phase until it has decoded at least 66 pairs, past the first window judged after
    // the two that follow a move
    foreach (PHASE_CHANNELS[n]) begin
      last_step[n] = 0;
      history[n] = "";
    end
    for (int poll = 0; poll < 200; poll++) begin
      wait_core_turns(80);
      foreach (PHASE_CHANNELS[n]) begin
        reg_read(16'h4000 + 16'(32 * PHASE_CHANNELS[n]), value);
        pairs[n] += (int'(value[4:0]) - last_step[n] + 32) % 32;
        last_step[n] = int'(value[4:0]);
        if (value[15] != phase[n]) begin
          moves[n]++;
          phase[n] = value[15];
          history[n] = {history[n], $sformatf(" %0d by step %0d", phase[n], pairs[n])};
        end
      end
      if (pairs[0] >= 66 && pairs[4] >= 66) break;
    end
    foreach (PHASE_CHANNELS[n]) begin
      note($sformatf("channel %0d: %0d pairs, phase moves to%s", PHASE_CHANNELS[n], pairs[n], history[n]));
      if (pairs[n] < 66) fail($sformatf("channel %0d decoded only %0d pairs", PHASE_CHANNELS[n], pairs[n]));
      if (moves[n] != 1 || !phase[n]) begin
        fail($sformatf("channel %0d: pair phase %0b after %0d moves, expected one move to 1", PHASE_CHANNELS[n],
                       phase[n], moves[n]));
      end
    end

    drain_phase("decoder_phase", lost);
    check_decoder_status();
    if (lost != 0) fail($sformatf("%0d dumps lost", lost));
  endtask

  // ------------------------------------------------------------------
  // decoder_control: INVERT toggles while the engine works through sixteen pairs, and every joined prompt
  // must be the one that a single INVERT gives for its pair

  // Reference decoder that tries both values of INVERT on pairs near a write and keeps each channel's
  // states whose decision gives the design's joined prompt
  class corr_ref_decoder_either extends corr_ref_decoder;
    corr_ref_top             top;
    corr_ref_decoder_channel pool[CHANNELS][$];
    logic [127:0]            observed[int];
    int                      observed_count[CHANNELS];
    int                      taken[CHANNELS];
    bit                      first_invert;
    longint                  write_start[$];
    longint                  write_end[$];
    bit                      write_value[$];
    int                      checked;
    int                      open_pairs;
    int                      both_fit;
    int                      unexplained;
    string                   messages[$];

    function new(corr_ref_top top);
      super.new();
      this.top = top;
      shift = top.decoder.shift;
      invert = top.decoder.invert;
      threshold = top.decoder.threshold;
      first_invert = invert;
    endfunction

    function void observe(int channel, logic [127:0] word);
      observed[channel * 4096 + observed_count[channel]] = word;
      observed_count[channel]++;
    endfunction

    function void record_write(longint first_turn, longint last_turn, bit value);
      write_start.push_back(first_turn);
      write_end.push_back(last_turn);
      write_value.push_back(value);
    endfunction

    // Mask of the INVERT values the engine may have used for a pair that arrived on this turn
    function logic [1:0] choices(longint turn);
      bit value;
      value = first_invert;
      foreach (write_end[n]) begin
        if (turn >= write_end[n] + 2) begin
          value = write_value[n];
        end else if (turn + 80 >= write_start[n]) begin
          return 2'b11;
        end else begin
          break;
        end
      end
      return value ? 2'b10 : 2'b01;
    endfunction

    function corr_ref_decoder_channel copy(corr_ref_decoder_channel state);
      corr_ref_decoder_channel result;
      result = new();
      result.metrics = state.metrics;
      result.survivors = state.survivors;
      result.step = state.step;
      result.held = state.held;
      result.align = state.align;
      result.start = state.start;
      result.phases = state.phases;
      return result;
    endfunction

    function bit same(corr_ref_decoder_channel a, corr_ref_decoder_channel b);
      foreach (a.metrics[s]) begin
        if (a.metrics[s] !== b.metrics[s]) return 0;
      end
      return a.step == b.step && a.held == b.held && a.align == b.align && a.start == b.start
             && a.phases == b.phases;
    endfunction

    // The prompt sum word that the collector will read out after joining with these signs
    function logic [127:0] prompt_word(int channel, decision_t decision);
      corr_ref_channel ch;
      int              shift_in;
      longint          ji;
      longint          jq;
      int              key;
      logic [63:0]     row;
      ch = top.collector.channels[channel];
      shift_in = top.collector.shift_of(top.collector.band_of(ch));
      ji = (decision.sign0 ? -ch.hold_i[0] : ch.hold_i[0]) + (decision.sign1 ? -ch.hold_i[1] : ch.hold_i[1]);
      jq = (decision.sign0 ? -ch.hold_q[0] : ch.hold_q[0]) + (decision.sign1 ? -ch.hold_q[1] : ch.hold_q[1]);
      key = top.collector.row_key(channel, ch.interval & 1, top.collector.prompt);
      row = top.collector.sums.exists(key) ? top.collector.sums[key] : 64'd0;
      return sum_word(channel, top.collector.prompt, ch.interval, row[63:32] + 32'(ji <<< shift_in),
                      row[31:0] + 32'(jq <<< shift_in));
    endfunction

    virtual function decision_t pair(int channel, logic [15:0] soft0, logic [15:0] soft1);
      corr_ref_decoder_channel kept[$];
      corr_ref_decoder_channel tried[$];
      corr_ref_decoder_channel trial;
      decision_t               decision;
      decision_t               chosen;
      decision_t               first;
      logic [1:0]              allowed;
      logic [127:0]            seen;
      int                      words;
      int                      fits;
      bit                      known;
      bit                      have_seen;
      bit                      value_fits[2];

      allowed = choices(top.turns);
      if (allowed == 2'b11) open_pairs++;
      have_seen = observed.exists(channel * 4096 + taken[channel]);
      seen = have_seen ? observed[channel * 4096 + taken[channel]] : '0;
      taken[channel]++;
      checked++;
      if (pool[channel].size() == 0) pool[channel].push_back(channels[channel]);

      // Decode the pair from every kept state with every allowed INVERT; bit words are not compared here
      fits = 0;
      foreach (pool[channel][k]) begin
        for (int v = 0; v < 2; v++) begin
          if (!allowed[v]) continue;
          trial = copy(pool[channel][k]);
          channels[channel] = trial;
          invert = bit'(v);
          words = results.size();
          decision = super.pair(channel, soft0, soft1);
          while (results.size() > words) void'(results.pop_back());
          if (tried.size() == 0) first = decision;
          tried.push_back(trial);
          if (!have_seen || prompt_word(channel, decision) !== seen) continue;
          if (fits == 0) chosen = decision;
          fits++;
          value_fits[v] = 1;
          known = 0;
          foreach (kept[j]) if (same(kept[j], trial)) known = 1;
          if (!known) kept.push_back(trial);
        end
      end

      // Keep every state when none explains the design, so that later pairs are still judged
      if (fits == 0) begin
        unexplained++;
        if (messages.size() < 8) begin
          messages.push_back($sformatf("channel %0d pair %0d on turn %0d: joined prompt %s explained by no INVERT",
                                       channel, taken[channel] - 1, top.turns,
                                       !have_seen ? "missing" : $sformatf("I %0d Q %0d", $signed(seen[63:32]),
                                                                             $signed(seen[31:0]))));
        end
        foreach (tried[k]) begin
          known = 0;
          foreach (kept[j]) if (same(kept[j], tried[k])) known = 1;
          if (!known) kept.push_back(tried[k]);
        end
        chosen = first;
      end else if (value_fits[0] && value_fits[1]) begin
        both_fit++;
      end
      pool[channel] = kept;
      channels[channel] = kept[0];
      return chosen;
    endfunction
  endclass

  corr_ref_decoder_either either_decoder;

  localparam int CONTROL_SOURCES[4] = '{0, 3, 6, 9};

  task automatic run_decoder_control();
    int          lost;
    int          target;
    longint      turn_start;
    longint      turn_end;
    bit          value_now;
    bit          matched_status;
    logic [31:0] value;

    // Four clean sources, each on four channels in step, all decoded
    plan_globals(1, 0, 0, 20);
    band_word[BAND_E5B] = band_value(1, 1, 0, 1);
    vit_control = 32'h0000_7F08;
    foreach (plan[c]) plan[c].active = 0;
    foreach (CONTROL_SOURCES[s]) begin
      plan_decoder_channel(CONTROL_SOURCES[s]);
      plan[CONTROL_SOURCES[s]].code_len = 8;
      place_source(s, CONTROL_SOURCES[s], 0, 1'b1);
      for (int k = 1; k < 4; k++) plan[CONTROL_SOURCES[s] + 12 * k] = plan[CONTROL_SOURCES[s]];
    end
    setup_design(16, 8, 8);
    either_decoder = new(reference);
    reference.decoder = either_decoder;
    start_phase();

    // Let two pairs pass, then toggle INVERT at a random turn near each of six pair ends
    value_now = vit_control[4];
    target = 4;
    for (int burst = 0; burst < 6; burst++) begin
      while (sources[0].epochs_seen < target) @(posedge clk_h);
      wait_core_turns($urandom_range(0, 60));
      read_turn_count(turn_start);
      value_now = !value_now;
      reg_write(ADDR_VIT_CONTROL, {vit_control[31:5], value_now, vit_control[3:0]});
      read_turn_count(turn_end);
      either_decoder.record_write(turn_start, turn_end, value_now);
      note($sformatf("INVERT %0b written between turns %0d and %0d, pairs of epoch %0d", value_now, turn_start, turn_end,
                     target));
      target += 2;
    end
    while (sources[0].epochs_seen < target + 2) @(posedge clk_h);

    // Hand the design's prompt sums to the reference before it replays the run; bit words are not compared
    smp_running = 1'b0;
    wait_core_turns(300);
    foreach (received[n]) begin
      if (int'(received[n].data[127:124]) == KIND_SUM && int'(received[n].data[116:114]) == reference.collector.prompt) begin
        either_decoder.observe(int'(received[n].data[123:117]), received[n].data);
      end
    end
    foreach (dut_queue[key]) begin
      if (key / 128 == KIND_DECODED) dut_queue[key].delete();
    end
    drain_phase("decoder_control", lost);
    if (lost != 0) fail($sformatf("%0d dumps lost", lost));

    note($sformatf("%0d pairs judged, %0d near a write, %0d of these explained by either INVERT, %0d pairs by neither",
                   either_decoder.checked, either_decoder.open_pairs, either_decoder.both_fit,
                   either_decoder.unexplained));
    foreach (either_decoder.messages[n]) fail(either_decoder.messages[n]);
    if (either_decoder.open_pairs == 0) fail("no pair arrived near a write of VIT_CONTROL");

    // Each channel's status must be that of one of its remaining reference states
    foreach (plan[c]) begin
      if (!plan[c].active) continue;
      reg_read(16'h4000 + 16'(32 * c), value);
      matched_status = either_decoder.pool[c].size() == 0 && either_decoder.channels[c].status() == value;
      foreach (either_decoder.pool[c][k]) begin
        if (either_decoder.pool[c][k].status() == value) matched_status = 1;
      end
      if (!matched_status) fail($sformatf("channel %0d: VIT_CHANNEL 0x%08h matches no reference state", c, value));
    end
  endtask
