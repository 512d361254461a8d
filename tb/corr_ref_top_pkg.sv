// Cluj-CORR top reference

package corr_ref_top_pkg;

  import corr_ref_lane_pkg::*;

  localparam int LANES = 8;
  localparam int CHANNELS = 96;
  localparam int TAPS = corr_config_pkg::TAPS;

  localparam int BAND_E1 = 0;
  localparam int BAND_E5A = 1;
  localparam int BAND_E5B = 2;

  localparam int KIND_SUM = 1;
  localparam int KIND_DECODED = 2;
  localparam int KIND_SYNC = 3;
  localparam int KIND_EVENT = 4;

  typedef struct {
    logic [127:0] data;
    logic         mode;
    realtime      arrival;
    int           segment;
  } word_t;

  typedef logic [127:0] result_queue_t[$];

  typedef struct packed {
    logic [31:0] data;
    logic        rate;
  } sample_t;

  // Mix a sample index into four 4-bit streams of noise
  function automatic logic [31:0] sample_value(int unsigned index, int unsigned seed);
    logic [31:0] x;
    x = index * 32'h9E37_79B9 ^ seed * 32'h85EB_CA6B;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint sign_extend(logic [63:0] value, int bits);
    logic [63:0] shifted;
    shifted = value << (64 - bits);
    return $signed(shifted) >>> (64 - bits);
  endfunction

  // ------------------------------------------------------------------
  // Dump collector

  localparam logic [15:0] COLL_SEC_E1_PILOT = 16'h0080;
  localparam logic [15:0] COLL_SEC_E5A_DATA = 16'h0084;
  localparam logic [15:0] COLL_SEC_E5B_DATA = 16'h0088;
  localparam logic [15:0] COLL_SEC_E5A_PILOT = 16'h0090;
  localparam logic [15:0] COLL_SEC_E5B_PILOT = 16'h00A0;
  localparam logic [15:0] COLL_BAND_E1 = 16'h00C0;
  localparam logic [15:0] COLL_BAND_E5B = 16'h00C8;
  localparam logic [15:0] COLL_OVERRUN = 16'h00D0;
  localparam logic [15:0] COLL_CHANNEL_BASE = 16'h3000;

  localparam logic [31:0] COLL_STATE_RESET = 32'h3FF1_1F7F;

  class corr_ref_channel;
    int          band;
    bit          hard;
    bit          acquisition;
    bit          found;
    logic [23:0] rate;
    logic [23:0] phase;
    int          pilot;
    int          symbol;
    int          pair;
    int          interval;
    int          pairs;
    longint      hold_i[2];
    longint      hold_q[2];
    bit          waiting;

    function new();
      band = BAND_E1;
      hard = 0;
      acquisition = 0;
      found = 0;
      rate = '0;
      phase = '0;
      set_state(COLL_STATE_RESET);
      hold_i[0] = 0;
      hold_i[1] = 0;
      hold_q[0] = 0;
      hold_q[1] = 0;
      waiting = 0;
    endfunction

    function void set_state(logic [31:0] value);
      pilot = int'(value[6:0]);
      symbol = int'(value[12:8]);
      pair = int'(value[16]);
      interval = int'(value[23:20]);
      pairs = int'(value[29:24]);
    endfunction

    function logic [31:0] state();
      logic [31:0] value;
      value = '0;
      value[6:0] = 7'(pilot);
      value[12:8] = 5'(symbol);
      value[16] = pair[0];
      value[23:20] = 4'(interval);
      value[29:24] = 6'(pairs);
      return value;
    endfunction

    function bit first();
      return pairs == 0 && pair == 0 && symbol == 0;
    endfunction
  endclass

  typedef struct {
    int          channel;
    logic [15:0] soft0;
    logic [15:0] soft1;
  } symbol_pair_t;

  typedef struct {
    int          channel;
    logic [31:0] prompt_i;
  } acquisition_t;

  typedef struct {
    int     channel;
    int     interval;
    longint pilot_i;
    longint pilot_q;
    longint sum_i;
    longint sum_q;
  } prompt_record_t;

  class corr_ref_collector;
    int               taps;
    int               sums_per_channel;
    int               prompt;
    int               banks;
    int               bank_channels;
    int               buffer_rows;
    corr_ref_channel  channels[CHANNELS];
    logic [63:0]      sums[int];
    logic [31:0]      e1_pilot;
    logic [31:0]      e5a_data;
    logic [31:0]      e5b_data;
    logic [31:0]      e5a_pilot[4];
    logic [31:0]      e5b_pilot[4];
    logic [31:0]      band_config[3];
    int               quarter_sine[65];
    symbol_pair_t     symbols[$];
    acquisition_t     acquisitions[$];
    logic [127:0]     results[$];
    longint           pilot_prompt_i[int];
    longint           pilot_prompt_q[int];
    prompt_record_t   prompt_records[$];
    int               saturated_holds;
    int               debug_channel = -1;

    function new(int taps = TAPS);
      this.taps = taps;
      saturated_holds = 0;
      sums_per_channel = taps - 1;
      prompt = (taps - 2) / 2;
      banks = (taps <= 6) ? 4 : 6;
      bank_channels = CHANNELS / banks;
      buffer_rows = bank_channels * sums_per_channel;
      foreach (channels[c]) channels[c] = new();
      e1_pilot = '0;
      e5a_data = '0;
      e5b_data = '0;
      foreach (e5a_pilot[k]) begin
        e5a_pilot[k] = '0;
        e5b_pilot[k] = '0;
      end
      band_config[0] = 32'h0000_0200;
      band_config[1] = 32'h0000_0113;
      band_config[2] = 32'h0000_0103;

      // Build the quarter-wave table as the model does, 128 sin(2 pi k / 256) rounded half up
      foreach (quarter_sine[k]) begin
        quarter_sine[k] = int'($floor(128.0 * $sin(2.0 * 3.141592653589793 * k / 256.0) + 0.5));
      end
    endfunction

    function bit maps(logic [15:0] address);
      if (address >= COLL_CHANNEL_BASE && address < COLL_CHANNEL_BASE + 16'h20 * CHANNELS) begin
        return (address[4:2] <= 3'd3);
      end
      case ({address[15:2], 2'b00})
        COLL_SEC_E1_PILOT, COLL_SEC_E5A_DATA, COLL_SEC_E5B_DATA, COLL_OVERRUN: return 1;
        default: begin
          if (address >= COLL_SEC_E5A_PILOT && address < COLL_SEC_E5A_PILOT + 16) return 1;
          if (address >= COLL_SEC_E5B_PILOT && address < COLL_SEC_E5B_PILOT + 16) return 1;
          if (address >= COLL_BAND_E1 && address <= COLL_BAND_E5B + 3) return 1;
          return 0;
        end
      endcase
    endfunction

    function void write(logic [15:0] address, logic [31:0] value);
      int word;
      if (address >= COLL_CHANNEL_BASE && address < COLL_CHANNEL_BASE + 16'h20 * CHANNELS) begin
        write_channel(channels[(address - COLL_CHANNEL_BASE) / 32], int'(address[4:2]) * 4, value);
        return;
      end
      address[1:0] = 2'b00;
      if (address == COLL_SEC_E1_PILOT) e1_pilot = value & 32'h01FF_FFFF;
      else if (address == COLL_SEC_E5A_DATA) e5a_data = value & 32'h000F_FFFF;
      else if (address == COLL_SEC_E5B_DATA) e5b_data = value & 32'h0000_000F;
      else if (address >= COLL_SEC_E5A_PILOT && address < COLL_SEC_E5A_PILOT + 16) begin
        word = int'(address - COLL_SEC_E5A_PILOT) >> 2;
        e5a_pilot[word] = value & ((word == 3) ? 32'hF : 32'hFFFF_FFFF);
      end else if (address >= COLL_SEC_E5B_PILOT && address < COLL_SEC_E5B_PILOT + 16) begin
        word = int'(address - COLL_SEC_E5B_PILOT) >> 2;
        e5b_pilot[word] = value & ((word == 3) ? 32'hF : 32'hFFFF_FFFF);
      end else if (address >= COLL_BAND_E1 && address <= COLL_BAND_E5B) begin
        band_config[int'(address - COLL_BAND_E1) >> 2] = value & 32'h3F0F_031F;
      end
    endfunction

    function logic [31:0] read(logic [15:0] address);
      corr_ref_channel ch;
      if (address >= COLL_CHANNEL_BASE && address < COLL_CHANNEL_BASE + 16'h20 * CHANNELS) begin
        ch = channels[(address - COLL_CHANNEL_BASE) / 32];
        case (address[4:2])
          3'd0: return 32'(ch.band) | (32'(ch.hard) << 4) | (32'(ch.acquisition) << 8) | (32'(ch.found) << 9);
          3'd1: return 32'(ch.rate);
          3'd2: return 32'(ch.phase);
          3'd3: return ch.state();
          default: return '0;
        endcase
      end
      address[1:0] = 2'b00;
      if (address == COLL_SEC_E1_PILOT) return e1_pilot;
      if (address == COLL_SEC_E5A_DATA) return e5a_data;
      if (address == COLL_SEC_E5B_DATA) return e5b_data;
      if (address >= COLL_SEC_E5A_PILOT && address < COLL_SEC_E5A_PILOT + 16) begin
        return e5a_pilot[int'(address - COLL_SEC_E5A_PILOT) >> 2];
      end
      if (address >= COLL_SEC_E5B_PILOT && address < COLL_SEC_E5B_PILOT + 16) begin
        return e5b_pilot[int'(address - COLL_SEC_E5B_PILOT) >> 2];
      end
      if (address >= COLL_BAND_E1 && address <= COLL_BAND_E5B) begin
        return band_config[int'(address - COLL_BAND_E1) >> 2];
      end
      return '0;
    endfunction

    function void write_channel(corr_ref_channel ch, int offset, logic [31:0] value);
      case (offset)
        0: begin
          ch.band = int'(value[1:0]);
          ch.hard = value[4];
          ch.acquisition = value[8];
          ch.found = 0;
        end
        4: ch.rate = value[23:0];
        8: ch.phase = value[23:0];
        12: ch.set_state(value);
        default: ;
      endcase
    endfunction

    // Band parameters

    function int band_of(corr_ref_channel ch);
      return (ch.band < 3) ? ch.band : BAND_E1;
    endfunction

    function int symbol_epochs(int band);
      return int'(band_config[band][4:0]) + 1;
    endfunction

    function int quarter(int band);
      return int'(band_config[band][9:8]);
    endfunction

    function int shift_of(int band);
      return int'(band_config[band][19:16]);
    endfunction

    function int interval_pairs(int band);
      return int'(band_config[band][29:24]) + 1;
    endfunction

    function int pilot_length(int band);
      return (band == BAND_E1) ? 25 : 100;
    endfunction

    function bit pilot_chip(int band, int index);
      if (band == BAND_E1) return (index < 25) ? e1_pilot[index] : 1'b0;
      if (index >= 100) return 0;
      if (band == BAND_E5A) return e5a_pilot[index >> 5][index & 31];
      return e5b_pilot[index >> 5][index & 31];
    endfunction

    function bit data_chip(int band, int index);
      if (band == BAND_E5A) return (index < 20) ? e5a_data[index] : 1'b0;
      if (band == BAND_E5B) return (index < 4) ? e5b_data[index] : 1'b0;
      return 0;
    endfunction

    // Epoch bookkeeping

    function bit symbol_end(corr_ref_channel ch, int band);
      bit pilot_end;
      pilot_end = !ch.acquisition && ch.pilot >= pilot_length(band) - 1;
      return ch.symbol >= symbol_epochs(band) - 1 || pilot_end;
    endfunction

    function bit pair_end(corr_ref_channel ch, int band);
      return symbol_end(ch, band) && ch.pair == 1;
    endfunction

    function bit interval_end(corr_ref_channel ch, int band);
      return pair_end(ch, band) && ch.pairs >= interval_pairs(band) - 1;
    endfunction

    function void advance(corr_ref_channel ch, int band);
      bit at_symbol_end;
      bit at_pair_end;
      bit at_interval_end;
      at_symbol_end = symbol_end(ch, band);
      at_pair_end = at_symbol_end && ch.pair == 1;
      at_interval_end = at_pair_end && ch.pairs >= interval_pairs(band) - 1;
      ch.pilot = (ch.pilot >= pilot_length(band) - 1) ? 0 : ch.pilot + 1;
      ch.symbol = at_symbol_end ? 0 : (ch.symbol + 1) & 31;
      ch.pair = ch.pair ^ int'(at_symbol_end);
      if (at_pair_end) ch.pairs = at_interval_end ? 0 : (ch.pairs + 1) & 63;
      if (at_interval_end) ch.interval = (ch.interval + 1) & 15;
      if (ch.acquisition && ch.found) begin
        ch.acquisition = 0;
        ch.found = 0;
      end
    endfunction

    // Rotation

    function int sine(int angle);
      int quadrant;
      int index;
      int value;
      quadrant = (angle >> 6) & 3;
      index = angle & 63;
      if (quadrant & 1) index = 64 - index;
      value = quarter_sine[index];
      return (quadrant & 2) ? -value : value;
    endfunction

    function void rotate(longint i, longint q, logic [23:0] phase, output longint ri, output longint rq);
      int angle;
      longint c;
      longint s;
      angle = int'(phase[23:16]);
      c = sine((angle + 64) & 255);
      s = sine(angle);
      ri = (i * c + q * s + 64) >>> 7;
      rq = (q * c - i * s + 64) >>> 7;
    endfunction

    function void quarter_turn(ref longint i, ref longint q, input int turn);
      longint t;
      case (turn & 3)
        1: begin
          t = i;
          i = -q;
          q = t;
        end
        2: begin
          i = -i;
          q = -q;
        end
        3: begin
          t = i;
          i = q;
          q = -t;
        end
        default: ;
      endcase
    endfunction

    function logic [23:0] increment(logic [23:0] rate, int band);
      longint ratio;
      case (band)
        BAND_E5A: ratio = 48940;
        BAND_E5B: ratio = 50216;
        default: ratio = 65536;
      endcase
      return 24'((sign_extend(64'(rate), 24) * ratio) >>> 16);
    endfunction

    // Sum rows

    function int row_key(int c, int buffer, int index);
      int bank;
      int local_channel;
      bank = c / bank_channels;
      local_channel = c % bank_channels;
      return bank * 256 + buffer * buffer_rows + local_channel * sums_per_channel + index;
    endfunction

    function void accumulate(int c, int buffer, int index, longint i, longint q, bit first);
      int key;
      logic [31:0] old_i;
      logic [31:0] old_q;
      key = row_key(c, buffer, index);
      old_i = '0;
      old_q = '0;
      if (!first && sums.exists(key)) begin
        old_i = sums[key][63:32];
        old_q = sums[key][31:0];
      end
      sums[key] = {old_i + 32'(i), old_q + 32'(q)};
    endfunction

    // Ports

    function void dump(int lane, dump_word_t word);
      int c;
      corr_ref_channel ch;
      int band;
      longint i;
      longint q;
      longint ri;
      longint rq;
      c = SLOTS * lane + int'(word.slot);
      ch = channels[c];
      band = band_of(ch);
      i = sign_extend(64'(word.i), 26);
      q = sign_extend(64'(word.q), 26);
      if (word.tap == 0) advance(ch, band);
      rotate(i, q, ch.phase, ri, rq);
      if (c == debug_channel) begin
        $display("reference: channel %0d tap %0d epoch %0d state 0x%08h I %0d Q %0d", c, word.tap, word.epoch,
                 ch.state(), ri, rq);
      end
      if (int'(word.tap) == taps - 1) begin
        data_prompt(c, ch, band, ri, rq);
        return;
      end
      if (int'(word.tap) == prompt && ch.acquisition) begin
        acquisitions.push_back('{channel: c, prompt_i: 32'(ri)});
      end
      if (!ch.acquisition && pilot_chip(band, ch.pilot)) begin
        ri = -ri;
        rq = -rq;
      end
      accumulate(c, ch.interval & 1, int'(word.tap), ri, rq, ch.first());

      // Keep the pilot's own prompt, before any join, for the checks of the joined prompt
      if (int'(word.tap) == prompt) begin
        if (ch.first()) begin
          pilot_prompt_i[c * 2 + (ch.interval & 1)] = 0;
          pilot_prompt_q[c * 2 + (ch.interval & 1)] = 0;
        end
        pilot_prompt_i[c * 2 + (ch.interval & 1)] += ri;
        pilot_prompt_q[c * 2 + (ch.interval & 1)] += rq;
      end
    endfunction

    function void data_prompt(int c, corr_ref_channel ch, int band, longint ri, longint rq);
      int shift;
      int turn;
      int half;
      longint di;
      longint dq;
      longint base_i;
      longint base_q;
      shift = shift_of(band);
      turn = quarter(band) ^ (int'(data_chip(band, ch.symbol)) << 1);
      di = clamp(ri >>> shift, -65536, 65535);
      dq = clamp(rq >>> shift, -65536, 65535);
      quarter_turn(di, dq, turn);
      half = ch.pair;
      base_i = (ch.symbol == 0) ? 0 : ch.hold_i[half];
      base_q = (ch.symbol == 0) ? 0 : ch.hold_q[half];
      ch.hold_i[half] = clamp(base_i + di, -32768, 32767);
      ch.hold_q[half] = clamp(base_q + dq, -32768, 32767);
      if (ch.hold_i[half] != base_i + di || ch.hold_q[half] != base_q + dq) saturated_holds++;
      ch.phase = ch.phase + increment(ch.rate, band);
      if (!pair_end(ch, band)) return;
      symbols.push_back('{channel: c, soft0: 16'(ch.hold_i[0]), soft1: 16'(ch.hold_i[1])});
      if (ch.hard) begin
        join_pair(c, ch, band, ch.hold_i[0] < 0, ch.hold_i[1] < 0);
      end else begin
        ch.waiting = 1;
      end
    endfunction

    function void decision(int channel, bit sign0, bit sign1);
      corr_ref_channel ch;
      ch = channels[channel];
      if (!ch.waiting) return;
      ch.waiting = 0;
      join_pair(channel, ch, band_of(ch), sign0, sign1);
    endfunction

    function void acq_done(int channel, int phase);
      corr_ref_channel ch;
      ch = channels[channel];
      if (ch.acquisition) begin
        phase = phase & 127;
        ch.pilot = (phase == 0) ? pilot_length(band_of(ch)) - 1 : phase - 1;
        ch.found = 1;
      end
    endfunction

    function void join_pair(int c, corr_ref_channel ch, int band, bit sign0, bit sign1);
      int shift;
      longint ji;
      longint jq;
      int buffer;
      shift = shift_of(band);
      ji = (sign0 ? -ch.hold_i[0] : ch.hold_i[0]) + (sign1 ? -ch.hold_i[1] : ch.hold_i[1]);
      jq = (sign0 ? -ch.hold_q[0] : ch.hold_q[0]) + (sign1 ? -ch.hold_q[1] : ch.hold_q[1]);
      buffer = ch.interval & 1;
      accumulate(c, buffer, prompt, ji <<< shift, jq <<< shift, 0);
      if (interval_end(ch, band)) readout(c, buffer, ch.interval);
    endfunction

    function void readout(int c, int buffer, int interval);
      int key;
      logic [63:0] value;
      prompt_record_t record;
      key = row_key(c, buffer, prompt);
      value = sums.exists(key) ? sums[key] : 64'd0;
      record.channel = c;
      record.interval = interval;
      record.pilot_i = pilot_prompt_i.exists(c * 2 + buffer) ? pilot_prompt_i[c * 2 + buffer] : 0;
      record.pilot_q = pilot_prompt_q.exists(c * 2 + buffer) ? pilot_prompt_q[c * 2 + buffer] : 0;
      record.sum_i = longint'($signed(value[63:32]));
      record.sum_q = longint'($signed(value[31:0]));
      prompt_records.push_back(record);
      for (int index = 0; index < sums_per_channel; index++) begin
        key = row_key(c, buffer, index);
        value = sums.exists(key) ? sums[key] : 64'd0;
        results.push_back(sum_word(c, index, interval, value[63:32], value[31:0]));
      end
    endfunction
  endclass

  function automatic logic [127:0] sum_word(int channel, int index, int interval, logic [31:0] i,
                                            logic [31:0] q);
    logic [127:0] word;
    word = '0;
    word[127:124] = 4'(KIND_SUM);
    word[123:117] = 7'(channel);
    word[116:114] = 3'(index);
    word[113:110] = 4'(interval);
    word[63:32] = i;
    word[31:0] = q;
    return word;
  endfunction

  // Match one channel's sum words from the design against the reference's readouts of that
  // channel, both in order. A readout whose buffer reopened is cut off: the design sends a
  // first part of it, possibly nothing, and counts it in OVERRUN. Returns the readouts not
  // sent whole; a word that neither continues the current readout nor begins a later one is
  // reported in problems.
  function automatic int cut_readouts(const ref result_queue_t expected, const ref result_queue_t got,
                                      input int sums, ref string problems[$]);
    int readouts;
    int current;
    int index;
    int missing;
    int later;
    readouts = expected.size() / sums;
    current = 0;
    index = 0;
    missing = 0;
    foreach (got[n]) begin
      if (current < readouts && got[n] === expected[current * sums + index]) begin
        index++;
        if (index == sums) begin
          current++;
          index = 0;
        end
        continue;
      end

      // Skip the cut-off readouts up to the one that this word begins
      later = -1;
      for (int r = current + 1; r < readouts && later < 0; r++) begin
        if (got[n] === expected[r * sums]) later = r;
      end
      if (later < 0) begin
        problems.push_back($sformatf("sum word %0d (ch %0d k %0d interval %0d) begins no later readout", n,
                                     got[n][123:117], got[n][116:114], got[n][113:110]));
        continue;
      end
      missing += later - current;
      current = later;
      index = 1;
    end

    // A readout left part-way and those never begun are cut off too
    if (index != 0) begin
      missing++;
      current++;
    end
    return missing + readouts - current;
  endfunction

  // ------------------------------------------------------------------
  // Viterbi decoder

  localparam int VIT_STATES = 64;
  localparam int VIT_SURVIVOR_STEPS = 32;
  localparam int VIT_WINDOW = 16;
  localparam logic [6:0] VIT_G1 = 7'o171;
  localparam logic [6:0] VIT_G2 = 7'o133;
  localparam logic [15:0] VIT_CONTROL = 16'h0100;
  localparam logic [15:0] VIT_STATUS = 16'h0104;
  localparam logic [15:0] VIT_CHANNEL_BASE = 16'h4000;

  typedef struct {
    int channel;
    bit sign0;
    bit sign1;
  } decision_t;

  class corr_ref_decoder_channel;
    logic [6:0] metrics[VIT_STATES];
    bit         survivors[VIT_SURVIVOR_STEPS][VIT_STATES];
    int         step;
    int         held;
    bit         align;
    logic [6:0] start;
    bit [1:0]   phases;

    function new();
      restart();
    endfunction

    function void restart();
      foreach (metrics[s]) metrics[s] = '0;
      foreach (survivors[k, s]) survivors[k][s] = 0;
      step = 0;
      held = 0;
      align = 0;
      start = '0;
      phases = '0;
    endfunction

    function logic [31:0] status();
      logic [31:0] value;
      value = '0;
      value[4:0] = 5'(step);
      value[7:5] = 3'(held);
      value[14:8] = start;
      value[15] = align;
      return value;
    endfunction
  endclass

  function automatic void vit_encode(int bit_in, int state, bit invert, output bit c1, output bit c2);
    logic [6:0] register;
    register = 7'((bit_in << 6) | state);
    c1 = ^(register & VIT_G1);
    c2 = (^(register & VIT_G2)) ^ invert;
  endfunction

  function automatic int vit_cost(bit code, int symbol);
    if (code) return (symbol > 0) ? symbol : 0;
    return (symbol < 0) ? -symbol : 0;
  endfunction

  function automatic bit vit_before(logic [6:0] a, logic [6:0] b);
    logic [6:0] difference;
    difference = a - b;
    return difference[6];
  endfunction

  class corr_ref_decoder;
    int                      shift;
    bit                      invert;
    int                      threshold;
    int                      dropped;
    corr_ref_decoder_channel channels[CHANNELS];
    logic [127:0]            results[$];

    function new();
      shift = 0;
      invert = 0;
      threshold = 10;
      dropped = 0;
      foreach (channels[c]) channels[c] = new();
    endfunction

    function bit maps(logic [15:0] address);
      int offset;
      if (address == VIT_CONTROL || address == VIT_STATUS) return 1;
      offset = int'(address) - int'(VIT_CHANNEL_BASE);
      return offset >= 0 && offset < CHANNELS * 32 && offset % 32 == 0;
    endfunction

    function void write(logic [15:0] address, logic [31:0] value);
      if (address == VIT_CONTROL) begin
        shift = int'(value[3:0]);
        invert = value[4];
        threshold = int'(value[14:8]);
      end else if (address == VIT_STATUS) begin
        dropped = 0;
      end else if (maps(address)) begin
        if (value[0]) channels[(int'(address) - int'(VIT_CHANNEL_BASE)) / 32].restart();
      end
    endfunction

    function logic [31:0] read(logic [15:0] address);
      if (address == VIT_CONTROL) return 32'(shift) | (32'(invert) << 4) | (32'(threshold) << 8);
      if (address == VIT_STATUS) return 32'(dropped) << 8;
      return channels[(int'(address) - int'(VIT_CHANNEL_BASE)) / 32].status();
    endfunction

    function int quantise(logic [15:0] symbol);
      int value;
      value = int'($signed(symbol)) >>> shift;
      if (value < -3) return -3;
      if (value > 3) return 3;
      return value;
    endfunction

    virtual function decision_t pair(int channel, logic [15:0] soft0, logic [15:0] soft1);
      corr_ref_decoder_channel state;
      int q0;
      int q1;
      int x0;
      int x1;
      bit align;
      logic [6:0] fresh[VIT_STATES];
      bit choices[VIT_STATES];
      int low;
      int bit_in;
      bit c1;
      bit c2;
      logic [6:0] even;
      logic [6:0] odd;
      logic [6:0] growth;
      bit settling;
      int best;
      int previous;
      int step;
      decision_t result;

      state = channels[channel];
      q0 = quantise(soft0);
      q1 = quantise(soft1);

      // Choose the pair phase
      if (state.align) begin
        x0 = state.held;
        x1 = q0;
      end else begin
        x0 = q0;
        x1 = q1;
      end
      align = state.align;
      state.held = q1;

      // Add, compare and select
      for (int target = 0; target < VIT_STATES; target++) begin
        bit_in = target >> 5;
        low = (target & 31) << 1;
        vit_encode(bit_in, low, invert, c1, c2);
        even = state.metrics[low] + 7'(vit_cost(c1, x0) + vit_cost(c2, x1));
        vit_encode(bit_in, low | 1, invert, c1, c2);
        odd = state.metrics[low | 1] + 7'(vit_cost(c1, x0) + vit_cost(c2, x1));
        if (vit_before(odd, even)) begin
          fresh[target] = odd;
          choices[target] = 1;
        end else begin
          fresh[target] = even;
          choices[target] = 0;
        end
      end
      foreach (fresh[s]) state.metrics[s] = fresh[s];

      // Find the best state, the lowest number among equal metrics
      best = 0;
      for (int target = 1; target < VIT_STATES; target++) begin
        if (vit_before(fresh[target], fresh[best])) best = target;
      end

      // Re-encode the branch into the best state
      bit_in = best >> 5;
      previous = ((best & 31) << 1) | int'(choices[best]);
      vit_encode(bit_in, previous, invert, c1, c2);
      result.channel = channel;
      if (align) begin
        result.sign0 = c2;
        result.sign1 = q1 < 0;
      end else begin
        result.sign0 = c1;
        result.sign1 = c2;
      end

      // Judge the pair phase by the metric growth of each window, except in the two windows after a move
      step = state.step;
      if (step % VIT_WINDOW == VIT_WINDOW - 1) begin
        settling = state.align != state.phases[0] || state.phases[0] != state.phases[1];
        state.phases = {state.phases[0], state.align};
        growth = fresh[best] - state.start;
        if (int'(growth) > threshold && !settling) state.align = ~state.align;
        state.start = fresh[best];
      end

      // Store the survivors and trace back after every fourth step
      foreach (choices[s]) state.survivors[step][s] = choices[s];
      state.step = (step + 1) % VIT_SURVIVOR_STEPS;
      if (step % 4 == 3) results.push_back(traceback(channel, state, best, step, align));
      return result;
    endfunction

    function logic [127:0] traceback(int channel, corr_ref_decoder_channel state, int best, int pointer, bit align);
      logic [127:0] word;
      int current;
      int index;
      word = '0;
      current = best;
      for (int depth = 0; depth < VIT_SURVIVOR_STEPS; depth++) begin
        index = (pointer - depth + VIT_SURVIVOR_STEPS) % VIT_SURVIVOR_STEPS;
        if (depth >= VIT_SURVIVOR_STEPS - 4) word[VIT_SURVIVOR_STEPS - 1 - depth] = current[5];
        current = ((current & 31) << 1) | int'(state.survivors[index][current]);
      end
      word[127:124] = 4'(KIND_DECODED);
      word[123:117] = 7'(channel);
      word[116] = align;
      word[115:111] = 5'(pointer);
      return word;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Secondary-code sync

  localparam int SYNC_CONTEXTS = 16;
  localparam int SYNC_LIMIT = 32767;
  localparam logic [15:0] SYNC_CONTROL = 16'h0180;
  localparam logic [15:0] SYNC_STATUS = 16'h0184;
  localparam logic [15:0] SYNC_CONTEXT_BASE = 16'h01C0;

  typedef struct {
    bit found;
    int channel;
    int phase;
  } sync_done_t;

  class corr_ref_sync_context;
    int channel;
    int code;
    bit enable;
    bit fresh;
    int metrics[128];
    int epochs;
    int position;

    function new();
      channel = 0;
      code = 0;
      enable = 0;
      fresh = 0;
      foreach (metrics[h]) metrics[h] = 0;
      epochs = 0;
      position = 0;
    endfunction
  endclass

  function automatic int sync_saturate(longint value);
    return int'(clamp(value, -SYNC_LIMIT, SYNC_LIMIT));
  endfunction

  class corr_ref_sync;
    corr_ref_collector    collector;
    int                   shift;
    int                   epochs;
    int                   overrun;
    corr_ref_sync_context contexts[SYNC_CONTEXTS];
    logic [127:0]         results[$];

    // The codes are the collector's pilot secondary codes
    function new(corr_ref_collector collector);
      this.collector = collector;
      shift = 0;
      epochs = 32;
      overrun = 0;
      foreach (contexts[k]) contexts[k] = new();
    endfunction

    function bit maps(logic [15:0] address);
      int offset;
      if (address == SYNC_CONTROL || address == SYNC_STATUS) return 1;
      offset = int'(address) - int'(SYNC_CONTEXT_BASE);
      return offset >= 0 && offset < 4 * SYNC_CONTEXTS && offset % 4 == 0;
    endfunction

    function void write(logic [15:0] address, logic [31:0] value);
      corr_ref_sync_context context_entry;
      if (address == SYNC_CONTROL) begin
        shift = int'(value[4:0]);
        epochs = int'(value[15:8]);
      end else if (address == SYNC_STATUS) begin
        overrun = overrun & ~int'(value[31:16]) & 16'hFFFF;
      end else if (maps(address)) begin
        context_entry = contexts[(int'(address) - int'(SYNC_CONTEXT_BASE)) / 4];
        context_entry.channel = int'(value[6:0]);
        context_entry.code = int'(value[9:8]);
        context_entry.enable = value[16];
        context_entry.fresh = value[16];
      end
    endfunction

    function logic [31:0] read(logic [15:0] address);
      corr_ref_sync_context context_entry;
      logic [31:0] value;
      if (address == SYNC_CONTROL) return 32'(shift) | (32'(epochs) << 8);
      if (address == SYNC_STATUS) begin
        value = 32'(overrun) << 16;
        foreach (contexts[k]) value[k] = contexts[k].enable;
        return value;
      end
      context_entry = contexts[(int'(address) - int'(SYNC_CONTEXT_BASE)) / 4];
      return 32'(context_entry.channel) | (32'(context_entry.code) << 8) | (32'(context_entry.enable) << 16);
    endfunction

    function int code_length(int code);
      return (code == 0) ? 25 : 100;
    endfunction

    function bit code_chip(int code, int index);
      if (code == 0) return collector.pilot_chip(BAND_E1, index);
      if (code == 1) return collector.pilot_chip(BAND_E5A, index);
      return collector.pilot_chip(BAND_E5B, index);
    endfunction

    function sync_done_t prompt(int channel, logic [31:0] value);
      sync_done_t none;
      none.found = 0;
      foreach (contexts[k]) begin
        if (contexts[k].enable && contexts[k].channel == channel) return update(k, contexts[k], value);
      end
      return none;
    endfunction

    function sync_done_t update(int number, corr_ref_sync_context context_entry, logic [31:0] value);
      sync_done_t done;
      int code;
      int length;
      int scaled;
      int rows;
      int best;
      int best_magnitude;
      int old;
      int metric;
      int magnitude;
      int phase;
      logic [127:0] word;
      code = (context_entry.code < 2) ? context_entry.code : 2;
      length = code_length(code);
      if (context_entry.fresh) begin
        context_entry.epochs = 0;
        context_entry.position = 0;
      end
      scaled = sync_saturate(longint'($signed(value)) >>> shift);
      rows = (length + 7) / 8;
      best = 0;
      best_magnitude = -1;
      for (int h = 0; h < 8 * rows; h++) begin
        old = context_entry.fresh ? 0 : context_entry.metrics[h];
        if (code_chip(code, (context_entry.position + h) % length)) metric = sync_saturate(old - scaled);
        else metric = sync_saturate(old + scaled);
        context_entry.metrics[h] = metric;
        magnitude = (metric < 0) ? -metric : metric;
        if (h < length && magnitude > best_magnitude) begin
          best = h;
          best_magnitude = magnitude;
        end
      end
      context_entry.fresh = 0;
      context_entry.epochs = (context_entry.epochs + 1) & 255;
      context_entry.position = (context_entry.position + 1) % length;
      done.found = 0;
      if (context_entry.epochs != epochs) return done;

      // Report the phase of the next epoch
      context_entry.enable = 0;
      phase = (best + context_entry.position) % length;
      word = '0;
      word[127:124] = 4'(KIND_SYNC);
      word[123:117] = 7'(context_entry.channel);
      word[116:110] = 7'(phase);
      word[109:103] = 7'(best);
      word[99:96] = 4'(number);
      word[15:0] = 16'(context_entry.metrics[best]);
      results.push_back(word);
      done.found = 1;
      done.channel = context_entry.channel;
      done.phase = phase;
      return done;
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Top: lanes, collector, decoder and sync unit in the order of the model

  class corr_ref_top;
    int                taps;
    corr_ref_lane      lanes[LANES];
    corr_ref_collector collector;
    corr_ref_decoder   decoder;
    corr_ref_sync      sync_unit;
    logic [31:0]       code_table[SATELLITES * SEGMENTS];
    longint            turns;
    int                dumps;
    int                meetings;
    logic [31:0]       memcode_row;
    logic [31:0]       memcode_data[4];

    function new(int taps = TAPS);
      this.taps = taps;
      foreach (lanes[k]) lanes[k] = new(taps);
      collector = new(taps);
      decoder = new();
      sync_unit = new(collector);
      foreach (code_table[k]) code_table[k] = '0;
      turns = 0;
      dumps = 0;
      meetings = 0;
      memcode_row = '0;
      foreach (memcode_data[k]) memcode_data[k] = '0;
    endfunction

    // Memory codes as the streamer answers a request: data chips low, pilot chips high
    function void set_code_chips(int satellite, int chip, bit data, bit pilot);
      int entry;
      entry = satellite * SEGMENTS + chip / 16;
      code_table[entry][chip % 16] = data;
      code_table[entry][16 + chip % 16] = pilot;
    endfunction

    function void load_codes();
      foreach (lanes[k]) lanes[k].load_code_table(code_table);
    endfunction

    // A write of MEMCODE_DATA3 replaces one half of a row: 64 chips, four segments
    function void memcode_commit();
      int satellite;
      int row;
      bit pilot_half;
      logic [63:0] chips;
      satellite = int'(memcode_row[11:8]);
      row = int'(memcode_row[5:0]);
      pilot_half = memcode_row[16];
      chips = pilot_half ? {memcode_data[3], memcode_data[2]} : {memcode_data[1], memcode_data[0]};
      for (int j = 0; j < 64; j++) begin
        if (pilot_half) code_table[satellite * SEGMENTS + row * 4 + j / 16][16 + j % 16] = chips[j];
        else code_table[satellite * SEGMENTS + row * 4 + j / 16][j % 16] = chips[j];
      end
      for (int q = 0; q < 4; q++) begin
        foreach (lanes[k]) begin
          lanes[k].code_table[satellite * SEGMENTS + row * 4 + q] = code_table[satellite * SEGMENTS + row * 4 + q];
          lanes[k].code_table_loaded = 1;
        end
      end
    endfunction

    function void write(logic [15:0] address, logic [31:0] value);
      int c;
      if (address == 16'h0040) begin
        memcode_row = value & 32'h0001_0F3F;
      end else if (address >= 16'h0044 && address <= 16'h0050) begin
        memcode_data[(int'(address) - 16'h0044) / 4] = value;
        if (address == 16'h0050) memcode_commit();
      end else if (address >= 16'h1000 && address < 16'h2800) begin
        c = (int'(address) - 16'h1000) / 64;
        lanes[c / SLOTS].write(c % SLOTS, int'(address[5:2]), value);
      end else if (collector.maps(address)) begin
        collector.write(address, value);
      end else if (decoder.maps(address)) begin
        decoder.write(address, value);
      end else if (sync_unit.maps(address)) begin
        sync_unit.write(address, value);
      end
    endfunction

    function logic [31:0] read(logic [15:0] address);
      int c;
      if (address >= 16'h1000 && address < 16'h2800) begin
        c = (int'(address) - 16'h1000) / 64;
        return lanes[c / SLOTS].read(c % SLOTS, int'(address[5:2]));
      end
      if (collector.maps(address)) return collector.read(address);
      if (decoder.maps(address)) return decoder.read(address);
      if (sync_unit.maps(address)) return sync_unit.read(address);
      return '0;
    endfunction

    // One wheel turn of all lanes, with the collector's work that follows it
    function void turn(logic [31:0] data, bit rate, int skip, bit sync);
      dump_word_t  words[$];
      logic [15:0] epochs[LANES];
      foreach (lanes[k]) begin
        words.delete();
        epochs[k] = '0;
        lanes[k].turn(data, rate, skip, sync, words);
        foreach (words[n]) begin
          if (words[n].tap == 0) epochs[k][words[n].slot] = 1'b1;
          collector.dump(k, words[n]);
          dumps++;
          settle();
        end
      end

      // Count the epochs that lanes 2k and 2k + 1 dump on one turn into sum bank k
      for (int k = 0; k < LANES; k += 2) meetings += $countones(epochs[k] & epochs[k + 1]);
      turns++;
    endfunction

    // Pass symbol pairs to the decoder and prompts to the sync unit, and return their answers
    function void settle();
      symbol_pair_t symbol;
      acquisition_t acquisition;
      decision_t    decision;
      sync_done_t   done;
      while (collector.symbols.size() != 0 || collector.acquisitions.size() != 0) begin
        if (collector.symbols.size() != 0) begin
          symbol = collector.symbols.pop_front();
          decision = decoder.pair(symbol.channel, symbol.soft0, symbol.soft1);
          collector.decision(decision.channel, decision.sign0, decision.sign1);
        end
        if (collector.acquisitions.size() != 0) begin
          acquisition = collector.acquisitions.pop_front();
          done = sync_unit.prompt(acquisition.channel, acquisition.prompt_i);
          if (done.found) collector.acq_done(done.channel, done.phase);
        end
      end
    endfunction

    // Take every result word made so far, sums first
    function void take_results(ref logic [127:0] words[$]);
      foreach (collector.results[k]) words.push_back(collector.results[k]);
      foreach (decoder.results[k]) words.push_back(decoder.results[k]);
      foreach (sync_unit.results[k]) words.push_back(sync_unit.results[k]);
      collector.results.delete();
      decoder.results.delete();
      sync_unit.results.delete();
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Replay of a model script, to check this package against model/top.py

  typedef struct {
    int    turns;
    int    compared;
    int    wrong;
    string messages[$];
  } script_check_t;

  function automatic int result_key(logic [127:0] word);
    return int'(word[127:124]) * 128 + int'(word[123:117]);
  endfunction

  function automatic script_check_t check_script(string script_file, string result_file);
    script_check_t     check;
    corr_ref_top       model;
    logic [95:0]       script_lines[8192];
    logic [127:0]      model_words[4096];
    logic [127:0]      words[$];
    result_queue_t     expected[int];
    int                key;
    check.turns = 0;
    check.compared = 0;
    check.wrong = 0;
    foreach (script_lines[n]) script_lines[n] = '0;
    foreach (model_words[n]) model_words[n] = '1;
    $readmemh(script_file, script_lines);
    $readmemh(result_file, model_words);
    model = new(TAPS);
    foreach (script_lines[n]) begin
      case (int'(script_lines[n][95:92]))
        1: model.write(script_lines[n][47:32], script_lines[n][31:0]);
        2: begin
          model.turn(script_lines[n][31:0], script_lines[n][32], 0, script_lines[n][33]);
          check.turns++;
        end
        3: begin
          model.turn(32'h0, 1'b0, int'(script_lines[n][3:0]), 1'b0);
          check.turns++;
        end
        default: break;
      endcase
    end
    foreach (model_words[n]) begin
      if (model_words[n] === '1) break;
      expected[result_key(model_words[n])].push_back(model_words[n]);
    end
    model.take_results(words);
    foreach (words[n]) begin
      key = result_key(words[n]);
      if (!expected.exists(key) || expected[key].size() == 0) begin
        check.wrong++;
        if (check.messages.size() < 4) check.messages.push_back($sformatf("extra word %032h", words[n]));
        continue;
      end
      if (expected[key][0] !== words[n]) begin
        check.wrong++;
        if (check.messages.size() < 4) begin
          check.messages.push_back($sformatf("word %032h, the model has %032h", words[n], expected[key][0]));
        end
      end
      void'(expected[key].pop_front());
      check.compared++;
    end
    foreach (expected[k]) begin
      if (expected[k].size() != 0) begin
        check.wrong += expected[k].size();
        check.messages.push_back($sformatf("%0d model words not made, first %032h", expected[k].size(),
                                           expected[k][0]));
      end
    end
    return check;
  endfunction

endpackage
