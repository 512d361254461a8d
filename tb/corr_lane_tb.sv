// Lane testbench

module corr_lane_tb;

  import corr_ref_lane_pkg::*;

  localparam int TAPS = corr_config_pkg::TAPS;
  localparam int WHEEL = 12;

  // A write or read this many cycles after sample_start falls between two turns for every slot
  localparam int TURN_SETTLE = 16;

  // Lane cycles from a write on cfg_valid to cfg_ack, and from an epoch turn to the first dump word of slot 0
  localparam int CFG_LATENCY = 4;
  localparam int DUMP_LATENCY = 9;

  localparam int SCRIPT_SIZE = 1024;
  localparam int PYTHON_SIZE = 8192;

  // Clocks and run control
  real period_h;
  real period_l;
  real rise_h;
  real rise_l;
  logic clk_h;
  logic clk_l;
  logic scan_clk;
  bit slow_clocks;
  logic bench_sel;
  logic switching;
  wire bench_clk = bench_sel ? clk_l : clk_h;

  string test_name;
  int seed;
  int errors;
  longint cycle;
  longint watch_cycles;
  longint watch_limit;
  bit checking;
  bit in_reset;
  int reset_count;

  // Lane ports
  logic        clk_sel;
  logic        core_rst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [1:0]  scan_in;
  wire  [1:0]  scan_out;
  logic        sample_start;
  logic [31:0] sample_data;
  logic        sample_rate;
  logic [3:0]  sample_skip;
  logic        sample_sync;
  logic        cfg_valid;
  logic        cfg_write;
  logic [3:0]  cfg_slot;
  logic [3:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire         code_req_valid;
  wire  [3:0]  code_req_slot;
  wire  [3:0]  code_req_sat;
  wire  [7:0]  code_req_segment;
  logic        code_rsp_valid;
  logic [3:0]  code_rsp_slot;
  logic [31:0] code_rsp_chips;
  wire         dump_valid;
  wire  [3:0]  dump_slot;
  wire  [2:0]  dump_tap;
  wire  [7:0]  dump_epoch;
  wire  [25:0] dump_i;
  wire  [25:0] dump_q;
  logic        dump_accept;

  corr_lane dut (
    .clk_h            (clk_h),
    .clk_l            (clk_l),
    .scan_clk         (scan_clk),
    .clk_sel          (clk_sel),
    .core_rst_n       (core_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .sample_start     (sample_start),
    .sample_data      (sample_data),
    .sample_rate      (sample_rate),
    .sample_skip      (sample_skip),
    .sample_sync      (sample_sync),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_slot         (cfg_slot),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .code_req_valid   (code_req_valid),
    .code_req_slot    (code_req_slot),
    .code_req_sat     (code_req_sat),
    .code_req_segment (code_req_segment),
    .code_rsp_valid   (code_rsp_valid),
    .code_rsp_slot    (code_rsp_slot),
    .code_rsp_chips   (code_rsp_chips),
    .dump_valid       (dump_valid),
    .dump_slot        (dump_slot),
    .dump_tap         (dump_tap),
    .dump_epoch       (dump_epoch),
    .dump_i           (dump_i),
    .dump_q           (dump_q),
    .dump_accept      (dump_accept)
  );

  // Reference and expected traffic
  corr_ref_lane ref_lane;
  dump_word_t new_words[$];
  dump_word_t expected_words[$];
  dump_word_t received_words[$];
  code_request_t expected_requests[$];
  logic [31:0] code_table[SATELLITES * SEGMENTS];
  logic [95:0] gold_settings[4];
  logic [63:0] script[SCRIPT_SIZE];
  logic [79:0] python_words[PYTHON_SIZE];
  bit python_check;
  int python_index;
  int words_checked;
  int requests_checked;
  int timed_dumps;
  longint first_word_cycle;
  longint last_accept_cycle;
  longint last_turn_cycle;
  longint turns_issued;
  longint test_start_cycle;
  logic [31:0] sample_state;

  // Transfer state of the dump and code ports
  int accept_delay_max;
  int code_latency_max;
  bit dump_hold;
  bit dump_waiting;
  int accept_wait;
  bit code_outstanding;
  int code_wait;
  logic [3:0] code_slot;
  logic [11:0] code_index;
  int cfg_acks;
  logic [31:0] cfg_ack_data;
  bit reset_offers;

  // Report a failure and stop after a few
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %.3f ns)", message, cycle, $realtime);
    if (errors >= 10) begin
      $display("lane_tb: stopping after %0d failures", errors);
      $finish;
    end
  endfunction

  // Generate the clocks; clk_l and scan_clk run only where a test needs them
  initial begin
    clk_h = 1'b0;
    rise_h = 0.0;
    #0.1;
    forever begin
      #(period_h / 2.0);
      rise_h = $realtime;
      clk_h = 1'b1;
      #(period_h / 2.0);
      clk_h = 1'b0;
    end
  end

  initial begin
    clk_l = 1'b0;
    rise_l = 0.0;
    #0.37;
    if (slow_clocks) begin
      forever begin
        #(period_l / 2.0);
        rise_l = $realtime;
        clk_l = 1'b1;
        #(period_l / 2.0);
        clk_l = 1'b0;
      end
    end
  end

  initial begin
    scan_clk = 1'b0;
    #0.37;
    if (slow_clocks) begin
      forever begin
        #5.0;
        scan_clk = ~scan_clk;
      end
    end
  end

  // Count lane cycles and keep the watchdog
  always @(posedge bench_clk) begin
    cycle = cycle + 1;
  end

  always @(posedge clk_h) begin
    watch_cycles = watch_cycles + 1;
    if (watch_cycles > watch_limit) begin
      $display("BENCH FAIL: watchdog after %0d clk_h cycles in test %s", watch_cycles, test_name);
      $finish;
    end
  end

  // Sample generator shared with the case generator
  function automatic logic [31:0] next_sample();
    logic [31:0] x;
    x = sample_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    sample_state = x;
    return x;
  endfunction

  // Dump words: compare with the reference in port order
  function automatic string word_text(dump_word_t word);
    return $sformatf("slot %0d tap %0d epoch %0d I %0d Q %0d", word.slot, word.tap, word.epoch,
                     $signed(word.i), $signed(word.q));
  endfunction

  function automatic void match_words();
    dump_word_t got;
    dump_word_t want;
    logic [79:0] python_word;
    while (received_words.size() > 0 && expected_words.size() > 0) begin
      got = received_words.pop_front();
      want = expected_words.pop_front();
      if (got !== want) begin
        fail($sformatf("dump %0d: got %s, reference %s", words_checked, word_text(got), word_text(want)));
      end
      if (python_check) begin
        python_word = {want.slot, 1'b0, want.tap, want.epoch, {6{want.i[25]}}, want.i, {6{want.q[25]}}, want.q};
        if (python_words[python_index] !== python_word) begin
          fail($sformatf("dump %0d: reference %s differs from the model vector %h", words_checked,
                         word_text(want), python_words[python_index]));
        end
        python_index++;
      end
      words_checked++;
    end
  endfunction

  function automatic void collect_reference();
    code_request_t entry;
    foreach (new_words[k]) expected_words.push_back(new_words[k]);
    new_words.delete();
    while (ref_lane.requests.size() > 0) begin
      entry = ref_lane.requests.pop_front();
      expected_requests.push_back(entry);
    end
    match_words();
  endfunction

  // A slot's own requests keep their order, while the order among slots is free
  function automatic int find_request(logic [3:0] slot);
    foreach (expected_requests[k]) begin
      if (expected_requests[k].slot == slot) return k;
    end
    return -1;
  endfunction

  function automatic void clear_traffic();
    expected_words.delete();
    received_words.delete();
    new_words.delete();
    expected_requests.delete();
    first_word_cycle = -1;
  endfunction

  // Take each dump word on its rising dump_valid, so a word is counted once across a clock switch
  always @(posedge dump_valid) begin
    dump_word_t word;
    if (checking && !in_reset) begin
      if (dump_waiting || dump_accept) fail("dump_valid before the lane has taken dump_accept");
      if (first_word_cycle >= 0) begin
        if (cycle != first_word_cycle) begin
          fail($sformatf("first dump word in cycle %0d, expected %0d", cycle, first_word_cycle));
        end
        timed_dumps++;
        first_word_cycle = -1;
      end
      word.slot = dump_slot;
      word.tap = dump_tap;
      word.epoch = dump_epoch;
      word.i = dump_i;
      word.q = dump_q;
      received_words.push_back(word);
      match_words();
      dump_waiting = 1'b1;
      accept_wait = (accept_delay_max > 0) ? int'($urandom_range(accept_delay_max, 0)) : 0;
    end
  end

  // Accept dump words after a varying delay
  always @(negedge bench_clk) begin
    dump_accept <= 1'b0;
    if (in_reset) begin
      dump_waiting = 1'b0;
      dump_accept <= reset_offers && $urandom_range(3, 0) == 0;
    end else if (dump_waiting && !dump_hold && !switching) begin
      if (accept_wait == 0) begin
        dump_accept <= 1'b1;
        dump_waiting = 1'b0;
        last_accept_cycle = cycle;
      end else begin
        accept_wait--;
      end
    end
  end

  // Take each code request on its rising code_req_valid
  always @(posedge code_req_valid) begin
    code_request_t want;
    int found;
    if (checking && !in_reset) begin
      if (code_outstanding || code_rsp_valid) fail("code_req_valid before the lane has taken the response");
      found = find_request(code_req_slot);
      if (found < 0) begin
        fail($sformatf("unexpected code request: slot %0d satellite %0d segment %0d", code_req_slot,
                       code_req_sat, code_req_segment));
      end else begin
        want = expected_requests[found];
        expected_requests.delete(found);
        if (want.sat !== code_req_sat || want.segment !== code_req_segment) begin
          fail($sformatf("code request of slot %0d: satellite %0d segment %0d, reference %0d %0d", code_req_slot,
                         code_req_sat, code_req_segment, want.sat, want.segment));
        end
      end
      requests_checked++;
      code_outstanding = 1'b1;
      code_slot = code_req_slot;
      code_index = {code_req_sat, code_req_segment};
      code_wait = (code_latency_max > 0) ? int'($urandom_range(code_latency_max, 0)) : 0;
    end
  end

  // Answer code requests from the table after a varying latency
  always @(negedge bench_clk) begin
    code_rsp_valid <= 1'b0;
    if (in_reset) begin
      code_outstanding = 1'b0;
      code_rsp_valid <= reset_offers && $urandom_range(2, 0) == 0;
      code_rsp_slot <= 4'($urandom);
      code_rsp_chips <= $urandom;
    end else if (code_outstanding && !switching) begin
      if (code_wait == 0) begin
        code_rsp_valid <= 1'b1;
        code_rsp_slot <= code_slot;
        code_rsp_chips <= code_table[code_index];
        code_outstanding = 1'b0;
      end else begin
        code_wait--;
      end
    end
  end

  always @(posedge cfg_ack) begin
    cfg_acks++;
    cfg_ack_data = cfg_rdata;
  end

  // Output timing. Outside a switch every change of a registered output falls on a rising edge
  // of the selected clock, and every one-cycle pulse lasts exactly one period of it. During a
  // switch a change may fall on either clock, but once the new clock has moved an output the old
  // one may not, and a pulse that starts and ends on the same clock lasts exactly its period.
  wire [117:0] lane_outputs = {cfg_ack, cfg_rdata, code_req_valid, code_req_slot, code_req_sat, code_req_segment,
                               dump_valid, dump_slot, dump_tap, dump_epoch, dump_i, dump_q};
  real pulse_start[3];
  int pulse_edge[3];
  int edges_checked;
  int switch_edges;
  int switch_pulses;
  bit switch_from;
  bit new_clock_seen;

  // Edge class: 1 clk_h alone, 2 clk_l alone, 3 both at once, 0 neither
  function automatic int edge_class();
    real now;
    int result;
    now = $realtime;
    result = 0;
    if (now == rise_h && clk_h) result += 1;
    if (now == rise_l && clk_l) result += 2;
    return result;
  endfunction

  function automatic void check_edge();
    int seen;
    int old_edge;
    int new_edge;
    if (!checking) return;
    seen = edge_class();
    old_edge = switch_from ? 2 : 1;
    new_edge = switch_from ? 1 : 2;
    if (switching) begin
      if (seen == 0) fail("lane output changed off every clock edge during a switch");
      if (seen == new_edge) new_clock_seen = 1'b1;
      if (seen == old_edge && new_clock_seen) fail("lane output moved by the old clock after the new one");
      switch_edges++;
    end else if ((seen & (bench_sel ? 2 : 1)) == 0) begin
      fail($sformatf("lane output changed off the rising edge of %s", bench_sel ? "clk_l" : "clk_h"));
    end
    edges_checked++;
  endfunction

  function automatic void check_pulse(int index, bit level, string what);
    real width;
    real period;
    int seen;
    seen = edge_class();
    if (level) begin
      pulse_start[index] = $realtime;
      pulse_edge[index] = seen;
      return;
    end
    if (!checking || pulse_start[index] == 0.0) return;
    width = $realtime - pulse_start[index];
    if (switching) begin
      switch_pulses++;
      if (pulse_edge[index] == seen && seen != 3) begin
        period = (seen == 1) ? period_h : period_l;
        if (width < period - 0.002 || width > period + 0.002) begin
          fail($sformatf("%s pulse of %.3f ns on %s during a switch", what, width, seen == 1 ? "clk_h" : "clk_l"));
        end
      end else if (pulse_edge[index] == (switch_from ? 1 : 2) && seen == (switch_from ? 2 : 1)) begin
        fail($sformatf("%s pulse from the new clock back to the old one during a switch", what));
      end
      return;
    end
    period = bench_sel ? period_l : period_h;
    if (width < period - 0.002 || width > period + 0.002) begin
      fail($sformatf("%s pulse of %.3f ns on a %.3f ns clock", what, width, period));
    end
  endfunction

  always @(lane_outputs) check_edge();
  always @(cfg_ack) check_pulse(0, cfg_ack, "cfg_ack");
  always @(code_req_valid) check_pulse(1, code_req_valid, "code_req_valid");
  always @(dump_valid) check_pulse(2, dump_valid, "dump_valid");

  // No transfer leaves the lane in reset, from the second cycle on
  int reset_cycles;

  always @(negedge clk_h) begin
    if (!in_reset) begin
      reset_cycles <= 0;
    end else begin
      reset_cycles <= reset_cycles + 1;
      if (checking && reset_cycles >= 2 && (cfg_ack || code_req_valid || dump_valid)) begin
        fail("lane output active in reset");
      end
    end
  end

  // Cycle and configuration tasks

  task automatic cycles(int count);
    repeat (count) @(negedge bench_clk);
  endtask

  task automatic settle();
    while (cycle < last_turn_cycle + TURN_SETTLE) @(negedge bench_clk);
  endtask

  task automatic drive_cfg(bit write, int slot, int address, logic [31:0] value);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_slot = 4'(slot);
    cfg_addr = 4'(address);
    cfg_wdata = value;
    @(negedge bench_clk);
    cfg_valid = 1'b0;
    cfg_write = 1'($urandom);
    cfg_slot = 4'($urandom);
    cfg_addr = 4'($urandom);
    cfg_wdata = $urandom;
  endtask

  // One access; cfg_ack must come exactly CFG_LATENCY cycles after cfg_valid
  task automatic cfg_access(bit write, int slot, int address, logic [31:0] value, output logic [31:0] data);
    int resets;
    resets = reset_count;
    data = '0;
    drive_cfg(write, slot, address, value);
    for (int k = 1; k <= CFG_LATENCY + 1; k++) begin
      if (reset_count != resets) return;
      if (k == CFG_LATENCY) begin
        if (!cfg_ack) begin
          fail($sformatf("no cfg_ack %0d cycles after the %s of slot %0d register %0d", CFG_LATENCY,
                         write ? "write" : "read", slot, address));
        end
        data = cfg_rdata;
        if (write && cfg_rdata !== '0) fail($sformatf("cfg_rdata %h with the ack of a write", cfg_rdata));
      end else if (cfg_ack) begin
        fail($sformatf("cfg_ack %0d cycles after cfg_valid", k));
      end
      if (k <= CFG_LATENCY) @(negedge bench_clk);
    end
  endtask

  task automatic cfg_write_slot(int slot, int address, logic [31:0] value);
    logic [31:0] data;
    settle();
    ref_lane.write(slot, address, value);
    collect_reference();
    cfg_access(1'b1, slot, address, value, data);
  endtask

  task automatic check_register(int slot, int address, string where);
    logic [31:0] data;
    logic [31:0] want;
    settle();
    want = ref_lane.read(slot, address);
    cfg_access(1'b0, slot, address, '0, data);
    if (data !== want) begin
      fail($sformatf("%s: slot %0d register %0d reads %h, reference %h", where, slot, address, data, want));
    end
  endtask

  // Turns

  function automatic void expect_first_word(bit idle);
    if (idle && new_words.size() > 0) first_word_cycle = cycle + DUMP_LATENCY + longint'(new_words[0].slot);
  endfunction

  task automatic begin_turn(logic [31:0] data, bit rate, int skip, bit sync);
    bit idle;
    idle = expected_words.size() == 0 && received_words.size() == 0 && !dump_waiting && !dump_hold
           && ref_lane.held.size() == 0 && last_accept_cycle < cycle - 1 && !switching;
    sample_start = 1'b1;
    sample_data = data;
    sample_rate = rate;
    sample_skip = 4'(skip);
    sample_sync = sync;
    scan_in = 2'($urandom);
    ref_lane.turn(data, rate, skip, sync, new_words);
    expect_first_word(idle);
    collect_reference();
    last_turn_cycle = cycle;
    turns_issued++;
    @(negedge bench_clk);

    // Only the start cycle's inputs count
    sample_start = 1'b0;
    sample_sync = 1'($urandom);
    sample_rate = 1'($urandom);
    sample_skip = 4'($urandom);
    sample_data = $urandom;
  endtask

  task automatic issue_turn(logic [31:0] data, bit rate, int skip, bit sync, int spacing = WHEEL);
    int resets;
    resets = reset_count;
    begin_turn(data, rate, skip, sync);
    for (int k = 1; k < spacing && reset_count == resets; k++) @(negedge bench_clk);
  endtask

  task automatic run_turns(int count, int skip_percent = 0, int rate_percent = 50);
    int skip;
    int resets;
    resets = reset_count;
    for (int k = 0; k < count && reset_count == resets; k++) begin
      skip = ($urandom_range(99, 0) < skip_percent) ? int'($urandom_range(8, 1)) : 0;
      issue_turn(next_sample(), $urandom_range(99, 0) < rate_percent, skip, 1'b0);
    end
  endtask

  // Wait until every expected word and request has gone through the ports
  task automatic wait_quiet(string where);
    int waited;
    waited = 0;
    while ((expected_words.size() > 0 || (received_words.size() > 0 && !dump_hold) || (dump_waiting && !dump_hold)
            || expected_requests.size() > 0 || code_outstanding || cycle < last_turn_cycle + TURN_SETTLE)
           && waited < 20000) begin
      @(negedge bench_clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("%s: traffic still open: %0d words expected, %0d received, %0d requests", where,
                     expected_words.size(), received_words.size(), expected_requests.size()));
    end
    cycles(4);
  endtask

  // Slot programming for the testbench's own runs

  function automatic logic [31:0] random_code_freq();
    return 32'($urandom_range(32'h1FFF_FFFF, 32'h0010_0000));
  endfunction

  // Memory-code slots stay below 1/32 chip a step, so eight chips take 32 turns even when all are skip turns
  function automatic logic [31:0] memory_code_freq();
    return 32'($urandom_range(32'h07FF_FFFF, 32'h0010_0000));
  endfunction

  task automatic program_gold(int slot, int length, logic [31:0] code_freq, int sat);
    logic [95:0] setting;
    setting = gold_settings[sat];
    cfg_write_slot(slot, REG_CODE_LEN, 32'(length));
    cfg_write_slot(slot, REG_GOLD_R1, setting[95:64]);
    cfg_write_slot(slot, REG_GOLD_R2_DATA, setting[63:32]);
    cfg_write_slot(slot, REG_GOLD_R2_PILOT, setting[31:0]);
    cfg_write_slot(slot, REG_CODE_FREQ, code_freq);
    cfg_write_slot(slot, REG_CODE_PHASE, $urandom);
    cfg_write_slot(slot, REG_CARR_FREQ, $urandom);
    cfg_write_slot(slot, REG_CARR_PHASE, $urandom);
    cfg_write_slot(slot, REG_SPACING, 32'($urandom_range(255, 0)));
    cfg_write_slot(slot, REG_CTRL, 32'h1 | 32'($urandom_range(3, 0)) << 2 | 32'($urandom_range(1, 0)) << 4);
  endtask

  // Memory-code lengths leave at least eight chips in the last segment, or fill it
  task automatic program_memory(int slot, int length, logic [31:0] code_freq, int sat, bit boc);
    cfg_write_slot(slot, REG_CODE_LEN, 32'(length));
    cfg_write_slot(slot, REG_CODE_FREQ, code_freq);
    cfg_write_slot(slot, REG_CODE_PHASE, $urandom);
    cfg_write_slot(slot, REG_CARR_FREQ, $urandom);
    cfg_write_slot(slot, REG_CARR_PHASE, $urandom);
    cfg_write_slot(slot, REG_SPACING, 32'($urandom_range(255, 0)));
    cfg_write_slot(slot, REG_CTRL, 32'h3 | 32'($urandom_range(3, 0)) << 2 | 32'(boc) << 4 | 32'(sat) << 8);
  endtask

  function automatic int memory_length();
    int lengths[8] = '{4092, 4092, 2046, 1000, 264, 90, 48, 30};
    return lengths[$urandom_range(7, 0)];
  endfunction

  task automatic program_mixed(int gold_length_max);
    for (int s = 0; s < SLOTS; s++) begin
      if (s % 3 == 2) begin
        program_memory(s, memory_length(), memory_code_freq(), int'($urandom_range(15, 0)), s != 11);
      end else begin
        program_gold(s, int'($urandom_range(gold_length_max, 3)), random_code_freq(), s % 4);
      end
    end
  endtask

  // Short codes at high code rates, so every slot reaches an epoch within a few hundred turns
  task automatic program_fast();
    for (int s = 0; s < SLOTS; s++) begin
      if (s % 3 == 2) begin
        program_memory(s, 30, 32'h0600_0000 + 32'($urandom_range(32'h01FF_FFFF, 0)), int'($urandom_range(15, 0)), 1'b1);
      end else begin
        program_gold(s, int'($urandom_range(12, 3)), 32'h1800_0000 + 32'($urandom_range(32'h07FF_FFFF, 0)), s % 4);
      end
    end
  endtask

  function automatic bit all_counting();
    for (int s = 0; s < SLOTS; s++) begin
      if (ref_lane.slots[s].epoch == 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic start_all();
    wait_quiet("before the start");
    issue_turn(next_sample(), 1'b0, 0, 1'b1);
  endtask

  task automatic check_all_status(string where);
    wait_quiet(where);
    for (int s = 0; s < SLOTS; s++) check_register(s, REG_STATUS, where);
  endtask

  // Turns until slot s reaches its next epoch, with one step a turn
  function automatic longint turns_to_epoch(int slot);
    longint chips;
    longint need;
    if (!ref_lane.slots[slot].running || ref_lane.slots[slot].code_freq == 0) return 64'd1 << 40;
    chips = ((2 - longint'(ref_lane.slots[slot].fetch) - 1) % longint'(ref_lane.slots[slot].code_len)
             + longint'(ref_lane.slots[slot].code_len)) % longint'(ref_lane.slots[slot].code_len) + 1;
    need = (chips << 32) - longint'(ref_lane.slots[slot].code_phase);
    return (need + longint'(ref_lane.slots[slot].code_freq) - 1) / longint'(ref_lane.slots[slot].code_freq);
  endfunction

  // Reset

  task automatic assert_reset();
    in_reset = 1'b1;
    reset_count++;
    core_rst_n = 1'b0;
    sample_start = 1'b0;
    cfg_valid = 1'b0;
    clear_traffic();
  endtask

  // Release on a falling clk_h edge; the first access may follow two cycles later
  task automatic release_reset();
    ref_lane = new(TAPS);
    ref_lane.load_code_table(code_table);
    clear_traffic();
    dump_hold = 1'b0;
    core_rst_n = 1'b1;
    in_reset = 1'b0;
    last_turn_cycle = cycle - TURN_SETTLE;
  endtask

  // Scripted runs: model/slot.py vectors and the reference together

  task automatic run_script(string name);
    logic [63:0] op;
    string path;
    logic [31:0] data;
    int turn_count;
    int slot;
    int stream;
    logic [31:0] sample;

    path = {"tests/cases/lane_", name, "_script.hex"};
    $readmemh(path, script);
    path = {"tests/cases/lane_", name, "_dumps.hex"};
    $readmemh(path, python_words);
    if (script[0] === 'x || script[0][63:60] == 4'd0) fail($sformatf("no script in %s", path));
    python_check = 1;
    python_index = 0;
    sample_state = 32'd1;

    for (int pc = 0; pc < SCRIPT_SIZE && script[pc][63:60] != 4'd0; pc++) begin
      op = script[pc];
      case (op[63:60])
        4'd1: cfg_write_slot(int'(op[59:56]), int'(op[51:48]), op[31:0]);
        4'd2: begin
          turn_count = int'(op[31:0]);
          for (int k = 0; k < turn_count; k++) begin
            issue_turn(next_sample(), op[56], int'(op[55:52]), op[48] && k == 0);
            if (turns_issued % 5000 == 0) begin
              $display("lane_tb: %s: %0d turns, %0d dump words, %0d code requests", name, turns_issued,
                       words_checked, requests_checked);
            end
          end
        end
        4'd3: begin
          wait_quiet("script read");
          settle();
          cfg_access(1'b0, int'(op[59:56]), int'(op[51:48]), '0, data);
          if (data !== op[31:0] || data !== ref_lane.read(int'(op[59:56]), int'(op[51:48]))) begin
            fail($sformatf("slot %0d register %0d reads %h, model %h, reference %h", op[59:56], op[51:48], data,
                           op[31:0], ref_lane.read(int'(op[59:56]), int'(op[51:48]))));
          end
        end
        4'd4: begin
          wait_quiet("script hold");
          dump_hold = op[0];
          ref_lane.hold(op[0]);
        end
        4'd5: sample_state = op[31:0];
        4'd6: begin
          slot = int'(op[59:56]);
          stream = int'(op[51:48]);
          turn_count = int'(op[31:0]);
          for (int k = 0; k < turn_count; k++) begin
            sample = next_sample();
            sample[8*stream +: 8] = ref_lane.prompt_sign(slot) ? 8'h77 : 8'h88;
            issue_turn(sample, 1'b0, 0, 1'b0);
            if (turns_issued % 50000 == 0) $display("lane_tb: %s: %0d matched turns", name, turns_issued);
          end
        end
        4'd7: wait_quiet("script codes");
        default: fail($sformatf("unknown script operation %h", op));
      endcase
    end
    wait_quiet("script end");
    if (python_words[python_index] !== {80{1'b1}}) begin
      fail($sformatf("%s: %0d dump words seen, the model vectors go on", name, python_index));
    end
    $display("lane_tb: %s: %0d dump words match model/slot.py and the reference", name, python_index);
    python_check = 0;
  endtask

  // Rate tags and skip turns

  task automatic test_rate_skip();
    accept_delay_max = 6;
    code_latency_max = 16;
    program_mixed(400);
    start_all();
    for (int round = 0; round < 4; round++) begin
      run_turns(1200, 15, 40);
      $display("lane_tb: rate_skip: %0d turns, %0d dump words", turns_issued, words_checked);
    end

    // Skip turns alone, with epochs detected on them
    run_turns(300, 100, 0);
    check_all_status("rate_skip");
  endtask

  // Configuration writes against the wheel's own loads

  // One turn with a cfg write presented offset cycles after sample_start (negative: before it).
  // The reference takes the write before the turn when the lane's load point sees it.
  task automatic turn_with_write(int offset, int slot, int address, logic [31:0] value, bit taken, bit sync = 0);
    int first;
    int last;
    logic [31:0] data;
    data = next_sample();
    first = (offset < 0) ? offset : 0;
    last = (offset + CFG_LATENCY + 1 > WHEEL) ? offset + CFG_LATENCY + 1 : WHEEL;
    settle();
    if (taken) ref_lane.write(slot, address, value);
    for (int k = first; k < last; k++) begin
      if (k == 0) begin
        ref_lane.turn(data, 1'b0, 0, sync, new_words);
        if (!taken) ref_lane.write(slot, address, value);
        collect_reference();
        last_turn_cycle = cycle;
        turns_issued++;
        sample_start = 1'b1;
        sample_data = data;
        sample_sync = sync;
        sample_rate = 1'b0;
        sample_skip = 4'd0;
      end
      if (k == offset) begin
        cfg_valid = 1'b1;
        cfg_write = 1'b1;
        cfg_slot = 4'(slot);
        cfg_addr = 4'(address);
        cfg_wdata = value;
      end
      if (k == offset + CFG_LATENCY && !cfg_ack) fail("no cfg_ack for a write against a load point");
      @(negedge bench_clk);
      if (k == 0) sample_start = 1'b0;
      if (k == offset) cfg_valid = 1'b0;
    end
  endtask

  task automatic test_cfg_collision();
    int slots_used[4] = '{0, 1, 6, 11};
    int slot;
    int epochs;
    longint remaining;
    logic [31:0] frequency;
    accept_delay_max = 2;
    code_latency_max = 4;

    // Short Gold codes, so every slot reaches an epoch every 40 to 60 turns
    for (int s = 0; s < SLOTS; s++) begin
      program_gold(s, 5 + s % 3, 32'h1FFF_FFFF - 32'($urandom_range(1 << 20, 0)), s % 4);
      cfg_write_slot(s, REG_CARR_FREQ, 32'h0);
    end
    start_all();

    // Shadow frequency writes that land before the epoch load at the end of cycle t + 5 + s, or in
    // the window after it (a write lands at the end of cycle c + 1)
    for (int round = 0; round < 16; round++) begin
      slot = slots_used[round % 4];
      remaining = turns_to_epoch(slot);
      while (remaining > 1) begin
        issue_turn(next_sample(), 1'b0, 0, 1'b0);
        remaining = turns_to_epoch(slot);
      end
      frequency = (round % 8 < 4) ? 32'h2000_0000 + $urandom_range(1 << 24, 0) : 32'h1800_0000 + $urandom_range(255, 0);
      if (round % 2 == 0) turn_with_write(3 + slot, slot, (round % 8 < 4) ? REG_CARR_FREQ : REG_CODE_FREQ,
                                          frequency, 1'b1);
      else turn_with_write(5 + slot, slot, (round % 8 < 4) ? REG_CARR_FREQ : REG_CODE_FREQ, frequency, 1'b0);
      run_turns(int'($urandom_range(30, 5)), 0, 0);
    end

    // A stop on either side of the epoch
    for (int round = 0; round < 2; round++) begin
      slot = slots_used[round + 2];
      remaining = turns_to_epoch(slot);
      while (remaining > 1) begin
        issue_turn(next_sample(), 1'b0, 0, 1'b0);
        remaining = turns_to_epoch(slot);
      end
      turn_with_write(3 + slot + 2 * round, slot, REG_CTRL, 32'h0, round == 0);
      run_turns(80, 0, 0);
    end
    check_all_status("collision stop");

    // Arm and phase writes around the start at the end of cycle t + 1 + s. An arm must have
    // landed by the end of cycle t + s, and a phase write to a running slot is ignored.
    for (int round = 0; round < 4; round++) begin
      slot = slots_used[round];
      wait_quiet("collision start");
      for (int s = 0; s < SLOTS; s++) cfg_write_slot(s, REG_CTRL, 32'h0);
      check_all_status("stop pending");
      for (int s = 0; s < SLOTS; s++) check_register(s, REG_CTRL, "stop pending");
      run_turns(120, 0, 0);
      check_all_status("collision stopped");

      // A stop written to a stopped slot leaves no stop pending
      for (int s = 0; s < SLOTS; s++) cfg_write_slot(s, REG_CTRL, 32'h0);
      check_all_status("stop while stopped");
      for (int s = 0; s < SLOTS; s++) begin
        if (s != slot) cfg_write_slot(s, REG_CTRL, 32'h1 | 32'(s % 4) << 2);
      end
      cfg_write_slot(slot, REG_CARR_PHASE, 32'h0);
      case (round)
        0: turn_with_write(slot - 1, slot, REG_CTRL, 32'h11, 1'b1, 1'b1);
        1: turn_with_write(slot, slot, REG_CTRL, 32'h11, 1'b0, 1'b1);
        2: begin
          cfg_write_slot(slot, REG_CTRL, 32'h1);
          turn_with_write(slot - 1, slot, REG_CARR_PHASE, 32'hA000_0000, 1'b1, 1'b1);
        end
        default: begin
          cfg_write_slot(slot, REG_CTRL, 32'h1);
          turn_with_write(slot + 1, slot, REG_CARR_PHASE, 32'hA000_0000, 1'b0, 1'b1);
        end
      endcase
      run_turns(150, 0, 0);
      check_all_status("collision start");
      check_register(slot, REG_CARR_PHASE, "collision start");
      if (!ref_lane.slots[slot].running) begin
        issue_turn(next_sample(), 1'b0, 0, 1'b1);
        run_turns(100, 0, 0);
      end
    end
    check_all_status("collision");
  endtask

  // Core reset in mid-traffic and accesses around its release

  // With wheel_idle set, the reset falls after the last turn's write-back, so no slot's state is
  // cleared on its way through the wheel and each slot must clear its own.
  task automatic reset_in_traffic(int after_cycles, int hold_cycles, bit wheel_idle = 1'b0);
    logic [31:0] data;
    int slot_ignored;
    int slot_first;
    int resets;
    int acks;

    // Assert at an arbitrary point of a clk_h cycle
    if (wheel_idle) begin
      settle();
      cycles(4);
    end
    resets = reset_count;
    fork
      begin
        repeat (after_cycles) @(negedge clk_h);
        #(period_h * $urandom_range(99, 1) / 100.0);
        assert_reset();
      end
    join_none
    while (reset_count == resets) begin
      if (wheel_idle) @(negedge bench_clk);
      else run_turns(1, 0, 30);
      if (reset_count == resets && $urandom_range(3, 0) == 0) begin
        settle();

        // The reset may have come during the wait
        if (reset_count == resets) begin
          cfg_access(1'b0, int'($urandom_range(11, 0)), int'($urandom_range(10, 0)), '0, data);
        end
      end
    end

    // Offer every kind of transfer while the reset is asserted
    @(negedge clk_h);
    reset_offers = 1'b1;
    for (int k = 0; k < hold_cycles; k++) begin
      sample_start = (k % 5 == 1);
      sample_sync = 1'b1;
      sample_data = $urandom;
      cfg_valid = (k % 7 == 2);
      cfg_write = 1'b1;
      cfg_slot = 4'($urandom_range(11, 0));
      cfg_addr = 4'($urandom_range(9, 0));
      cfg_wdata = $urandom;
      @(negedge clk_h);
    end
    reset_offers = 1'b0;
    sample_start = 1'b0;
    cfg_valid = 1'b0;
    repeat (3) @(negedge clk_h);

    // Release in cycle n: a write in cycle n + 1 meets the synchronised reset and is dropped,
    // and one in cycle n + 2, the first cycle after the release, is taken
    slot_ignored = int'($urandom_range(11, 0));
    slot_first = (slot_ignored + 1 + int'($urandom_range(10, 0))) % SLOTS;
    acks = cfg_acks;
    release_reset();
    @(negedge bench_clk);
    drive_cfg(1'b1, slot_ignored, REG_SPACING, 32'hA5);
    cfg_access(1'b1, slot_first, REG_CODE_LEN, 32'h123, data);
    ref_lane.write(slot_first, REG_CODE_LEN, 32'h123);
    cycles(2);
    if (cfg_acks != acks + 1) fail($sformatf("%0d acks for the two writes around the release", cfg_acks - acks));

    // Every register reads its reset value, and slots 12 to 15 take no write
    for (int s = 0; s < SLOTS; s++) begin
      for (int r = 0; r < 16; r++) check_register(s, r, "after reset");
    end
    for (int r = 0; r < 16; r++) begin
      settle();
      cfg_access(1'b1, 12 + r % 4, r, 32'hFFFF_FFFF, data);
      cfg_access(1'b0, 12 + r % 4, r, '0, data);
      if (data !== '0) fail($sformatf("slot %0d register %0d reads %h", 12 + r % 4, r, data));
    end

    // Give every register of every stopped slot its own value, then read them all back
    for (int s = 0; s < SLOTS; s++) begin
      for (int r = 1; r < 10; r++) cfg_write_slot(s, r, {4'(s), 4'(r), 16'($urandom), 4'(s), 4'(r)});
      cfg_write_slot(s, REG_CTRL, {20'd0, 4'(s + 3), 3'd0, 5'((s * 7) % 32) & 5'h1E});
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      for (int r = 0; r < 16; r++) check_register(s, r, "own values after reset");
    end
  endtask

  task automatic test_core_reset();
    accept_delay_max = 4;
    code_latency_max = 12;
    for (int round = 0; round < 4; round++) begin
      if (round == 0) program_fast();
      else program_mixed(200);
      start_all();
      run_turns(400 + int'($urandom_range(200, 0)), 5, 30);

      // The first reset must find an epoch count in every slot, so each slot's own clearing is seen
      for (int k = 0; round == 0 && k < 2000 && !all_counting(); k++) run_turns(1, 5, 30);
      if (round == 0 && !all_counting()) fail("a slot reached no epoch before the reset");
      $display("lane_tb: core_reset %0d: reset after %0d turns, %0d dump words", round, turns_issued,
               words_checked);
      reset_in_traffic(int'($urandom_range(40, 1)), (round == 3) ? 40 : 4 + round, round == 0);
      if (round == 3) begin
        program_mixed(100);
        start_all();
        run_turns(600, 5, 30);
      end
    end
    check_all_status("core_reset");
  endtask

  // Dump back-pressure up to lost dumps

  task automatic test_dump_pressure();
    longint nearest;
    logic [31:0] code_freq;
    code_latency_max = 8;

    // Every slot on one code length and phase, so all epochs fall in the same turn
    code_freq = 32'h1000_0000;
    for (int s = 0; s < SLOTS; s++) begin
      program_gold(s, 6, code_freq, s % 4);
      cfg_write_slot(s, REG_CODE_PHASE, 32'h0);
    end
    start_all();

    // Growing accept delays that still drain a dump before the next epoch
    for (int round = 0; round < 3; round++) begin
      accept_delay_max = 4 + 2 * round;
      run_turns(450, 0, 0);
      $display("lane_tb: dump_pressure: accept delay up to %0d, %0d dump words", accept_delay_max, words_checked);
    end
    check_all_status("pressure");

    // Hold the accepts across two and then five epochs, so one and then four more dumps of every
    // slot are lost and the lost counts pass three
    accept_delay_max = 2;
    for (int round = 0; round < 2; round++) begin
      wait_quiet("before the hold");
      dump_hold = 1'b1;
      ref_lane.hold(1'b1);
      run_turns(int'(turns_to_epoch(0)) + 96 * (3 * round + 1) + 10, 0, 0);
      check_all_status("held");
      for (int s = 0; s < SLOTS; s++) begin
        if (round == 1 && ref_lane.slots[s].lost < 4) begin
          fail($sformatf("slot %0d lost only %0d dumps", s, ref_lane.slots[s].lost));
        end
      end

      // Release only where every slot is at least 40 turns from its next epoch
      nearest = turns_to_epoch(0);
      while (nearest < 40 || nearest > 80) begin
        issue_turn(next_sample(), 1'b0, 0, 1'b0);
        nearest = turns_to_epoch(0);
      end
      dump_hold = 1'b0;
      ref_lane.hold(1'b0);
      $display("lane_tb: dump_pressure: released after hold %0d, next epoch in %0d turns", round, nearest);
      run_turns(200, 0, 0);
      check_all_status("released");
    end

    // A new start clears the lost counts
    wait_quiet("restart");
    for (int s = 0; s < SLOTS; s++) cfg_write_slot(s, REG_CTRL, 32'h1 | 32'(s % 4) << 2);
    issue_turn(next_sample(), 1'b0, 0, 1'b1);
    run_turns(200, 0, 0);
    check_all_status("restarted");
  endtask

  // Sustained load of all twelve slots

  task automatic test_workload();
    longint first;
    longint turns;
    accept_delay_max = 3;
    code_latency_max = 12;
    for (int s = 0; s < SLOTS; s++) begin
      if (s < 6) begin
        program_memory(s, (s < 3) ? 4092 : 90 + 16 * s, 32'd42949673 + 32'($urandom_range(4000, 0)), s + 1, 1'b1);
      end else begin
        program_gold(s, 300 + 7 * s, 32'd429496730 + 32'($urandom_range(40000, 0)), s % 4);
      end
    end
    start_all();
    first = cycle;
    turns = turns_issued;
    for (int round = 0; round < 3; round++) begin
      run_turns(4000, 0, 0);
      $display("lane_tb: workload: %0d turns, %0d dump words", turns_issued - turns, words_checked);
    end
    $display("FIGURE cycles_per_sample %0.3f", real'(cycle - first) / real'(turns_issued - turns));
    check_all_status("workload");
    $display("FIGURE dumps_lost 0");
  endtask

  // Clock switches, idle as the top makes them and with a turn in flight

  task automatic switch_clock(bit to_l);
    real delay;
    delay = period_l * $urandom_range(999, 0) / 1000.0;
    #(delay);
    switch_from = bench_sel;
    new_clock_seen = 1'b0;
    switching = 1'b1;
    first_word_cycle = -1;
    clk_sel = to_l;
    if (to_l) begin
      repeat (4) @(negedge clk_h);
      repeat (16) @(negedge clk_l);
      @(posedge clk_l);
    end else begin
      repeat (4) @(negedge clk_l);
      repeat (16) @(negedge clk_h);
      @(posedge clk_h);
    end

    // Move the testbench's own clock while the new clock is high, so it sees no extra falling edge
    bench_sel = to_l;
    @(negedge bench_clk);
    switching = 1'b0;
    last_turn_cycle = cycle - TURN_SETTLE;
  endtask

  task automatic test_clock_switch();
    int acks;
    logic [31:0] want;
    accept_delay_max = 2;
    code_latency_max = 6;
    program_mixed(24);
    start_all();
    for (int round = 0; round < 8; round++) begin
      // Idle switch, as the top makes it
      run_turns(120, 5, bench_sel ? 80 : 20);
      wait_quiet("switch");
      switch_clock(~bench_sel);

      // Switches with a turn, a read and dump words in flight, each at its own offset
      for (int k = 0; k < 24; k++) begin
        settle();
        acks = cfg_acks;
        want = ref_lane.read(k % SLOTS, REG_CTRL);
        begin_turn(next_sample(), bench_sel, 0, 1'b0);
        drive_cfg(1'b0, k % SLOTS, REG_CTRL, '0);
        cycles(int'($urandom_range(6, 0)));
        switch_clock(~bench_sel);
        cycles(CFG_LATENCY);
        if (cfg_acks != acks + 1) fail($sformatf("%0d cfg_ack for one read across a clock switch", cfg_acks - acks));
        if (cfg_ack_data !== want) fail("read across a clock switch");
      end
      $display("lane_tb: clock_switch: %0d switches, now on %s, %0d output edges and %0d pulses during switches",
               25 * (round + 1), bench_sel ? "clk_l" : "clk_h", switch_edges, switch_pulses);
    end
    check_all_status("clock_switch");

    // A core reset on clk_l with clk_sel held: the lane resets on clk_h, then returns to clk_l
    if (!bench_sel) switch_clock(1'b1);
    wait_quiet("reset on clk_l");
    switching = 1'b1;
    assert_reset();
    repeat (8) @(negedge clk_h);
    release_reset();
    repeat (4) @(negedge clk_h);
    repeat (16) @(negedge clk_l);
    switching = 1'b0;
    for (int s = 0; s < SLOTS; s++) check_register(s, REG_CTRL, "after reset on clk_l");
    program_mixed(60);
    start_all();
    run_turns(300, 5, 80);
    check_all_status("clock_switch end");
  endtask

  // Main sequence

  initial begin
    errors = 0;
    cycle = 0;
    watch_cycles = 0;
    watch_limit = 64'd1_000_000;
    checking = 0;
    in_reset = 1;
    reset_count = 0;
    bench_sel = 0;
    switching = 0;
    slow_clocks = 0;
    python_check = 0;
    python_index = 0;
    words_checked = 0;
    requests_checked = 0;
    timed_dumps = 0;
    edges_checked = 0;
    switch_edges = 0;
    switch_pulses = 0;
    switch_from = 0;
    new_clock_seen = 0;
    turns_issued = 0;
    first_word_cycle = -1;
    last_accept_cycle = 0;
    last_turn_cycle = 0;
    sample_state = 32'd1;
    accept_delay_max = 4;
    code_latency_max = 8;
    dump_hold = 0;
    dump_waiting = 0;
    accept_wait = 0;
    code_outstanding = 0;
    code_wait = 0;
    code_slot = '0;
    code_index = '0;
    cfg_acks = 0;
    cfg_ack_data = '0;
    reset_offers = 0;
    reset_cycles = 0;
    foreach (pulse_start[k]) pulse_start[k] = 0.0;
    foreach (pulse_edge[k]) pulse_edge[k] = 0;

    clk_sel = 1'b0;
    core_rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 2'b00;
    sample_start = 1'b0;
    sample_data = '0;
    sample_rate = 1'b0;
    sample_skip = '0;
    sample_sync = 1'b0;
    cfg_valid = 1'b0;
    cfg_write = 1'b0;
    cfg_slot = '0;
    cfg_addr = '0;
    cfg_wdata = '0;
    code_rsp_valid = 1'b0;
    code_rsp_slot = '0;
    code_rsp_chips = '0;
    dump_accept = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_h)) period_h = 0.8146;
    period_l = 2.002 * period_h;
    slow_clocks = (test_name == "clock_switch");
    void'($urandom(seed));
    $display("lane_tb: test %s, seed %0d, clk_h %.4f ns, clk_l %.4f ns%s", test_name, seed, period_h, period_l,
             slow_clocks ? "" : " (stopped)");

    $readmemh("tests/cases/lane_memory_codes.hex", code_table);
    $readmemh("tests/cases/lane_gold_settings.hex", gold_settings);
    if (code_table[4095] === 'x || gold_settings[3] === 'x) fail("case files missing");
    ref_lane = new(TAPS);
    ref_lane.load_code_table(code_table);

    // Hold reset for the first cycles and judge nothing before it has acted
    repeat (16) @(negedge clk_h);
    assert_reset();
    repeat (4) @(negedge clk_h);
    release_reset();
    cycles(2);
    checking = 1;
    cfg_acks = 0;
    test_start_cycle = cycle;

    case (test_name)
      "e5_gold": begin
        watch_limit = 64'd800_000;
        code_latency_max = 8;
        run_script("e5_gold");
      end
      "e1_memory": begin
        watch_limit = 64'd400_000;
        code_latency_max = 24;
        run_script("e1_memory");
      end
      "e1_full_scale", "e1_crossing": begin
        watch_limit = 64'd6_000_000;
        code_latency_max = 24;
        run_script(test_name);
      end
      "rate_skip": test_rate_skip();
      "cfg_collision": test_cfg_collision();
      "core_reset": test_core_reset();
      "dump_pressure": test_dump_pressure();
      "workload": test_workload();
      "clock_switch": begin
        watch_limit = 64'd400_000;
        test_clock_switch();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_quiet("end of test");
    if (received_words.size() > 0 || expected_words.size() > 0) fail("dump words left unmatched");
    if (words_checked == 0) fail("no dump word checked");
    $display("lane_tb: %s: %0d turns, %0d dump words (%0d timed), %0d code requests, %0d output edges", test_name,
             turns_issued, words_checked, timed_dumps, requests_checked, edges_checked);
    $display("FIGURE cycles %0d", cycle - test_start_cycle);
    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
