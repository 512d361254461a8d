// Lane reference model

package corr_ref_lane_pkg;

  localparam int SLOTS = 12;
  localparam int SATELLITES = 16;
  localparam int SEGMENTS = 256;

  // Register numbers (cfg_addr)
  localparam int REG_CTRL          = 0;
  localparam int REG_CARR_FREQ     = 1;
  localparam int REG_CARR_PHASE    = 2;
  localparam int REG_CODE_FREQ     = 3;
  localparam int REG_CODE_PHASE    = 4;
  localparam int REG_CODE_LEN      = 5;
  localparam int REG_GOLD_R1       = 6;
  localparam int REG_GOLD_R2_DATA  = 7;
  localparam int REG_GOLD_R2_PILOT = 8;
  localparam int REG_SPACING       = 9;
  localparam int REG_STATUS        = 10;

  typedef struct packed {
    logic [3:0]  slot;
    logic [2:0]  tap;
    logic [7:0]  epoch;
    logic [25:0] i;
    logic [25:0] q;
  } dump_word_t;

  typedef struct packed {
    logic [3:0] slot;
    logic [3:0] sat;
    logic [7:0] segment;
  } code_request_t;

  function automatic int signed_nibble(logic [3:0] value);
    return int'($signed(value));
  endfunction

  function automatic int cos_table(logic [2:0] index);
    case (index)
      3'd0: return 3;
      3'd1: return 1;
      3'd2: return -1;
      3'd3: return -3;
      3'd4: return -3;
      3'd5: return -1;
      3'd6: return 1;
      default: return 3;
    endcase
  endfunction

  function automatic int sin_table(logic [2:0] index);
    case (index)
      3'd0: return 1;
      3'd1: return 3;
      3'd2: return 3;
      3'd3: return 1;
      3'd4: return -1;
      3'd5: return -3;
      3'd6: return -3;
      default: return -1;
    endcase
  endfunction

  // Baseband of one stream at carrier index phase[31:29]
  function automatic void wipe(logic [31:0] sample, logic [1:0] stream, logic [2:0] index,
                               output int i, output int q);
    logic [7:0] pair;
    int si;
    int sq;
    pair = sample[8*stream +: 8];
    si = signed_nibble(pair[3:0]);
    sq = signed_nibble(pair[7:4]);
    i = si * cos_table(index) + sq * sin_table(index);
    q = sq * cos_table(index) - si * sin_table(index);
  endfunction

  // Shift one 14-stage register: parity of the tapped stages enters stage 1
  function automatic logic [13:0] gold_shift(logic [13:0] state, logic [13:0] taps);
    return {state[12:0], ^(state & taps)};
  endfunction

  // State of one slot
  typedef struct {
    logic [31:0] carr_freq_shadow;
    logic [31:0] code_freq_shadow;
    bit armed;
    bit running;
    bit stopping;
    bit dump_full;
    bit underrun;
    int lost;
    logic [7:0] epoch;
    logic [3:0] sat;
    bit valid[2];
    logic [31:0] buffer[2];
    logic [31:0] carr_phase;
    logic [31:0] carr_freq;
    logic [31:0] code_phase;
    logic [31:0] code_freq;
    logic [13:0] code_len;
    logic [13:0] fetch;
    bit fetch_half;
    logic [13:0] r1;
    logic [13:0] r2d;
    logic [13:0] r2p;
    logic [13:0] r1_taps;
    logic [13:0] r1_start;
    logic [13:0] r2d_taps;
    logic [13:0] r2d_start;
    logic [13:0] r2p_taps;
    logic [13:0] r2p_start;
    logic [7:0] spacing;
    bit source;
    logic [1:0] stream;
    bit boc;
    bit data_chip[2];
    bit pilot_chip[3];
    logic [25:0] acc_i[8];
    logic [25:0] acc_q[8];
  } slot_state_t;

  class corr_ref_lane;
    int taps;
    int centre;
    slot_state_t slots[SLOTS];
    code_request_t requests[$];
    dump_word_t held[$];
    bit holding;
    longint turns;

    // Memory-code table as the top's streamer answers it, indexed by satellite * 256 + segment
    logic [31:0] code_table[SATELLITES * SEGMENTS];
    bit code_table_loaded;

    function new(int taps = 6);
      if (taps < 4 || taps > 8) $fatal(1, "corr_ref_lane: taps must be 4 to 8");
      this.taps = taps;
      centre = (taps - 2) / 2;
      holding = 0;
      turns = 0;
      code_table_loaded = 0;
      foreach (code_table[k]) code_table[k] = '0;
      foreach (slots[k]) clear_slot(k);
    endfunction

    function void clear_slot(int index);
      slots[index].carr_freq_shadow = '0;
      slots[index].code_freq_shadow = '0;
      slots[index].armed = 0;
      slots[index].running = 0;
      slots[index].stopping = 0;
      slots[index].dump_full = 0;
      slots[index].underrun = 0;
      slots[index].lost = 0;
      slots[index].epoch = '0;
      slots[index].sat = '0;
      slots[index].valid[0] = 0;
      slots[index].valid[1] = 0;
      slots[index].buffer[0] = '0;
      slots[index].buffer[1] = '0;
      slots[index].carr_phase = '0;
      slots[index].carr_freq = '0;
      slots[index].code_phase = '0;
      slots[index].code_freq = '0;
      slots[index].code_len = '0;
      slots[index].fetch = '0;
      slots[index].fetch_half = 0;
      slots[index].r1 = '0;
      slots[index].r2d = '0;
      slots[index].r2p = '0;
      slots[index].r1_taps = '0;
      slots[index].r1_start = '0;
      slots[index].r2d_taps = '0;
      slots[index].r2d_start = '0;
      slots[index].r2p_taps = '0;
      slots[index].r2p_start = '0;
      slots[index].spacing = '0;
      slots[index].source = 0;
      slots[index].stream = '0;
      slots[index].boc = 0;
      slots[index].data_chip[0] = 0;
      slots[index].data_chip[1] = 0;
      for (int k = 0; k < 3; k++) slots[index].pilot_chip[k] = 0;
      clear_accumulators(index);
    endfunction

    function void clear_accumulators(int index);
      for (int t = 0; t < 8; t++) begin
        slots[index].acc_i[t] = '0;
        slots[index].acc_q[t] = '0;
      end
    endfunction

    function void load_code_table(const ref logic [31:0] table_in[SATELLITES * SEGMENTS]);
      foreach (table_in[k]) code_table[k] = table_in[k];
      code_table_loaded = 1;
    endfunction

    // Configuration port: a write to a setting or phase of a running slot is ignored

    function void write(int slot, int address, logic [31:0] value);
      if (address == REG_CTRL) begin
        if (!slots[slot].running) begin
          slots[slot].source = value[1];
          slots[slot].stream = value[3:2];
          slots[slot].boc = value[4];
          slots[slot].sat = value[11:8];
        end
        if (value[0]) begin
          slots[slot].armed = 1;
          slots[slot].stopping = 0;
          if (slots[slot].source) begin
            request(slot, 0, 0);
            request(slot, 1, 1);
          end
        end else begin
          slots[slot].armed = 0;
          slots[slot].stopping = slots[slot].running;
        end
      end else if (address == REG_CARR_FREQ) begin
        slots[slot].carr_freq_shadow = value;
      end else if (address == REG_CODE_FREQ) begin
        slots[slot].code_freq_shadow = value;
      end else if (!slots[slot].running) begin
        case (address)
          REG_CARR_PHASE: slots[slot].carr_phase = value;
          REG_CODE_PHASE: slots[slot].code_phase = value;
          REG_CODE_LEN: slots[slot].code_len = value[13:0];
          REG_GOLD_R1: begin
            slots[slot].r1_taps = value[13:0];
            slots[slot].r1_start = value[29:16];
          end
          REG_GOLD_R2_DATA: begin
            slots[slot].r2d_taps = value[13:0];
            slots[slot].r2d_start = value[29:16];
          end
          REG_GOLD_R2_PILOT: begin
            slots[slot].r2p_taps = value[13:0];
            slots[slot].r2p_start = value[29:16];
          end
          REG_SPACING: slots[slot].spacing = value[7:0];
          default: ;
        endcase
      end
    endfunction

    function logic [31:0] status(int slot);
      logic [31:0] value;
      value = '0;
      value[0] = slots[slot].armed;
      value[1] = slots[slot].running;
      value[2] = slots[slot].stopping;
      value[3] = slots[slot].dump_full;
      value[4] = slots[slot].underrun;
      value[15:8] = slots[slot].epoch;
      value[23:16] = 8'(slots[slot].lost);
      return value;
    endfunction

    // Settings and phases read their live values, frequencies their shadows
    function logic [31:0] read(int slot, int address);
      logic [31:0] value;
      value = '0;
      case (address)
        REG_CTRL: begin
          value[0] = slots[slot].armed | (slots[slot].running & ~slots[slot].stopping);
          value[1] = slots[slot].source;
          value[3:2] = slots[slot].stream;
          value[4] = slots[slot].boc;
          value[11:8] = slots[slot].sat;
        end
        REG_CARR_FREQ: value = slots[slot].carr_freq_shadow;
        REG_CARR_PHASE: value = slots[slot].carr_phase;
        REG_CODE_FREQ: value = slots[slot].code_freq_shadow;
        REG_CODE_PHASE: value = slots[slot].code_phase;
        REG_CODE_LEN: value[13:0] = slots[slot].code_len;
        REG_GOLD_R1: value = {2'b00, slots[slot].r1_start, 2'b00, slots[slot].r1_taps};
        REG_GOLD_R2_DATA: value = {2'b00, slots[slot].r2d_start, 2'b00, slots[slot].r2d_taps};
        REG_GOLD_R2_PILOT: value = {2'b00, slots[slot].r2p_start, 2'b00, slots[slot].r2p_taps};
        REG_SPACING: value[7:0] = slots[slot].spacing;
        REG_STATUS: value = status(slot);
        default: ;
      endcase
      return value;
    endfunction

    function void hold(bit flag);
      holding = flag;
    endfunction

    // Code segments

    function void request(int slot, int half, int segment);
      code_request_t entry;
      entry.slot = 4'(slot);
      entry.sat = slots[slot].sat;
      entry.segment = 8'(segment);
      requests.push_back(entry);
      slots[slot].valid[half] = 0;
      if (!code_table_loaded) return;
      slots[slot].buffer[half] = code_table[int'(slots[slot].sat) * SEGMENTS + segment];
      slots[slot].valid[half] = 1;
    endfunction

    function void gold_chips(int index, output bit data, output bit pilot);
      data = slots[index].r1[13] ^ slots[index].r2d[13];
      pilot = slots[index].r1[13] ^ slots[index].r2p[13];
    endfunction

    function void gold_step(int index, bit restart);
      if (restart) begin
        slots[index].r1 = slots[index].r1_start;
        slots[index].r2d = slots[index].r2d_start;
        slots[index].r2p = slots[index].r2p_start;
      end else begin
        slots[index].r1 = gold_shift(slots[index].r1, slots[index].r1_taps);
        slots[index].r2d = gold_shift(slots[index].r2d, slots[index].r2d_taps);
        slots[index].r2p = gold_shift(slots[index].r2p, slots[index].r2p_taps);
      end
    endfunction

    function void memory_chips(int index, output bit data, output bit pilot);
      logic [31:0] word;
      logic [3:0] position;
      if (!slots[index].valid[slots[index].fetch_half]) slots[index].underrun = 1;
      word = slots[index].buffer[slots[index].fetch_half];
      position = slots[index].fetch[3:0];
      data = word[position];
      pilot = word[16 + position];
    endfunction

    // Wheel turn: appends the dump words it causes to words, in port order

    function void turn(logic [31:0] data, bit rate, int skip, bit sync, ref dump_word_t words[$]);
      int steps;
      int first;
      steps = (skip != 0) ? skip : 1 + int'(rate);
      first = words.size();
      if (!holding) begin
        foreach (held[k]) words.push_back(held[k]);
        held.delete();
      end
      for (int index = 0; index < SLOTS; index++) begin
        if (sync && slots[index].armed) start(index);
        if (slots[index].running) step(index, data, steps, skip != 0, words);
      end
      turns++;
      if (holding) begin
        for (int k = first; k < words.size(); k++) held.push_back(words[k]);
        while (words.size() > first) void'(words.pop_back());
        return;
      end
      for (int k = first; k < words.size(); k++) slots[words[k].slot].dump_full = 0;
    endfunction

    function void start(int index);
      bit d0;
      bit p0;
      bit d1;
      bit p1;
      slots[index].armed = 0;
      slots[index].running = 1;
      slots[index].stopping = 0;
      slots[index].underrun = 0;
      slots[index].lost = 0;
      slots[index].epoch = '0;
      slots[index].carr_freq = slots[index].carr_freq_shadow;
      slots[index].code_freq = slots[index].code_freq_shadow;
      clear_accumulators(index);

      // Load chips 0 and 1 into the window and leave the fetch at 2
      slots[index].fetch = '0;
      slots[index].fetch_half = 0;
      if (slots[index].source) begin
        memory_chips(index, d0, p0);
        slots[index].fetch = 14'd1;
        memory_chips(index, d1, p1);
      end else begin
        gold_step(index, 1);
        gold_chips(index, d0, p0);
        gold_step(index, 0);
        gold_chips(index, d1, p1);
        gold_step(index, 0);
      end
      slots[index].fetch = 14'd2;
      slots[index].data_chip[0] = d0;
      slots[index].data_chip[1] = d1;
      slots[index].pilot_chip[0] = p0;
      slots[index].pilot_chip[1] = p0;
      slots[index].pilot_chip[2] = p1;
    endfunction

    function void step(int index, logic [31:0] data, int steps, bit skip, ref dump_word_t words[$]);
      logic [32:0] total;

      // Correlate with the phases before the advance
      if (!skip) accumulate(index, data);

      slots[index].carr_phase = slots[index].carr_phase + 32'(steps * slots[index].carr_freq);
      total = {1'b0, slots[index].code_phase} + {1'b0, 32'(steps * slots[index].code_freq)};
      slots[index].code_phase = total[31:0];
      if (total[32]) begin
        if (advance(index)) epoch(index, words);
      end
    endfunction

    function void accumulate(int index, logic [31:0] data);
      int i;
      int q;
      int frac;
      int spacing;
      int position;
      bit boc;
      bit chip;
      bit sign;
      wipe(data, slots[index].stream, slots[index].carr_phase[31:29], i, q);
      frac = int'(slots[index].code_phase[31:24]);
      spacing = int'(slots[index].spacing);
      boc = slots[index].boc;
      for (int t = 0; t < taps - 1; t++) begin
        position = frac + (centre - t) * spacing;
        if (position < 0) chip = slots[index].pilot_chip[0];
        else if (position >= 256) chip = slots[index].pilot_chip[2];
        else chip = slots[index].pilot_chip[1];
        sign = chip ^ (boc & position[7]);
        add(index, t, i, q, sign);
      end
      sign = slots[index].data_chip[0] ^ (boc & frac[7]);
      add(index, taps - 1, i, q, sign);
    endfunction

    function void add(int index, int t, int i, int q, bit sign);
      if (sign) begin
        slots[index].acc_i[t] = slots[index].acc_i[t] - 26'(i);
        slots[index].acc_q[t] = slots[index].acc_q[t] - 26'(q);
      end else begin
        slots[index].acc_i[t] = slots[index].acc_i[t] + 26'(i);
        slots[index].acc_q[t] = slots[index].acc_q[t] + 26'(q);
      end
    endfunction

    // Shift the chip window by one chip and fetch the next one; true at an epoch
    function bit advance(int index);
      bit d;
      bit p;
      int segment;
      bit free;
      if (slots[index].source) memory_chips(index, d, p);
      else gold_chips(index, d, p);
      slots[index].data_chip[0] = slots[index].data_chip[1];
      slots[index].data_chip[1] = d;
      slots[index].pilot_chip[0] = slots[index].pilot_chip[1];
      slots[index].pilot_chip[1] = slots[index].pilot_chip[2];
      slots[index].pilot_chip[2] = p;

      if (int'(slots[index].fetch) + 1 == int'(slots[index].code_len)) slots[index].fetch = '0;
      else slots[index].fetch = slots[index].fetch + 14'd1;
      if (slots[index].source) begin
        if (slots[index].fetch[3:0] == 4'd0) begin
          free = slots[index].fetch_half;
          slots[index].fetch_half = ~slots[index].fetch_half;
          segment = int'(slots[index].fetch >> 4) + 1;
          if ((segment << 4) >= int'(slots[index].code_len)) segment = 0;
          request(index, int'(free), segment & 255);
        end
      end else begin
        gold_step(index, slots[index].fetch == 14'd0);
      end
      return slots[index].fetch == 14'd2;
    endfunction

    function void epoch(int index, ref dump_word_t words[$]);
      dump_word_t word;
      if (slots[index].dump_full) begin
        if (slots[index].lost < 255) slots[index].lost++;
      end else begin
        slots[index].dump_full = 1;
        for (int t = 0; t < taps; t++) begin
          word.slot = 4'(index);
          word.tap = 3'(t);
          word.epoch = slots[index].epoch;
          word.i = slots[index].acc_i[t];
          word.q = slots[index].acc_q[t];
          words.push_back(word);
        end
      end
      slots[index].epoch = slots[index].epoch + 8'd1;
      clear_accumulators(index);
      slots[index].carr_freq = slots[index].carr_freq_shadow;
      slots[index].code_freq = slots[index].code_freq_shadow;
      if (slots[index].stopping) begin
        slots[index].running = 0;
        slots[index].stopping = 0;
      end
    endfunction

    // Replica sign of the pilot prompt for the next sample, as the accumulate step uses it
    function bit prompt_sign(int index);
      return slots[index].pilot_chip[1] ^ (slots[index].boc & slots[index].code_phase[31]);
    endfunction
  endclass

endpackage
