// Dump collector

module corr_collector
  import corr_collector_pkg::*;
#(
  parameter int TAPS = corr_config_pkg::TAPS
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 hold,

  // Lane dumps after the staging flops
  input  logic [7:0]           dump_valid,
  input  logic [7:0][3:0]      dump_slot,
  input  logic [7:0][2:0]      dump_tap,
  input  logic [7:0][7:0]      dump_epoch,
  input  logic [7:0][25:0]     dump_i,
  input  logic [7:0][25:0]     dump_q,
  output logic [7:0]           dump_accept,

  // Register bus
  input  logic                 reg_request,
  input  logic                 reg_write,
  input  logic [15:0]          reg_address,
  input  logic [31:0]          reg_write_data,
  output logic                 reg_ack,
  output logic [31:0]          reg_read_data,
  output logic                 reg_error,

  // Decoder
  output logic                 symbol_valid,
  output logic [6:0]           symbol_channel,
  output logic [15:0]          symbol_soft0,
  output logic [15:0]          symbol_soft1,
  input  logic                 decision_valid,
  input  logic [6:0]           decision_channel,
  input  logic                 decision_sign0,
  input  logic                 decision_sign1,

  // Secondary-code sync
  output logic                 acq_valid,
  output logic [6:0]           acq_channel,
  output logic [31:0]          acq_prompt_i,
  input  logic                 acq_done_valid,
  input  logic [6:0]           acq_done_channel,
  input  logic [6:0]           acq_done_phase,

  // Result source
  output logic                 result_valid,
  output logic [127:0]         result_data,
  input  logic                 result_ready,

  // Pilot secondary codes for the sync unit
  output logic [24:0]          code_e1_pilot,
  output logic [99:0]          code_e5a_pilot,
  output logic [99:0]          code_e5b_pilot
);

  localparam int LANES = 8;
  localparam int SUMS = TAPS - 1;
  localparam int PROMPT = (TAPS - 2) / 2;
  localparam int BANKS = (TAPS <= 6) ? 4 : 6;
  localparam int BANK_CHANNELS = 96 / BANKS;
  localparam int BUFFER_ROWS = BANK_CHANNELS * SUMS;

  localparam logic [2:0] KIND_PILOT = 3'd0;
  localparam logic [2:0] KIND_DATA = 3'd1;
  localparam logic [2:0] KIND_JOIN = 3'd2;
  localparam logic [2:0] KIND_READOUT = 3'd3;
  localparam logic [2:0] KIND_REGISTER = 3'd4;

  localparam logic [1:0] BAND_E1 = 2'd0;
  localparam logic [1:0] BAND_E5A = 2'd1;
  localparam logic [1:0] BAND_E5B = 2'd2;

  // The epoch count rides along for the testbench and is not used here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][7:0] unused_epoch;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_epoch = dump_epoch;

  // ---------------------------------------------------------------
  // Registers and per-channel state

  logic         channel_pending;
  logic         channel_write;
  logic [6:0]   channel_number;
  logic [2:0]   channel_lane;
  logic [3:0]   channel_slot;
  logic [1:0]   channel_offset;
  logic [29:0]  channel_data;
  logic         channel_taken;
  logic         channel_ack;
  logic [31:0]  channel_read_data;
  logic [24:0]  e1_pilot;
  logic [19:0]  e5a_data;
  logic [3:0]   e5b_data;
  logic [99:0]  e5a_pilot;
  logic [99:0]  e5b_pilot;
  logic [2:0][16:0] band_config;
  logic         overrun;

  corr_collector_registers u_registers (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_ack           (reg_ack),
    .reg_read_data     (reg_read_data),
    .reg_error         (reg_error),
    .channel_pending   (channel_pending),
    .channel_write     (channel_write),
    .channel_number    (channel_number),
    .channel_lane      (channel_lane),
    .channel_slot      (channel_slot),
    .channel_offset    (channel_offset),
    .channel_data      (channel_data),
    .channel_taken     (channel_taken),
    .channel_ack       (channel_ack),
    .channel_read_data (channel_read_data),
    .e1_pilot          (e1_pilot),
    .e5a_data          (e5a_data),
    .e5b_data          (e5b_data),
    .e5a_pilot         (e5a_pilot),
    .e5b_pilot         (e5b_pilot),
    .band_config       (band_config),
    .overrun           (overrun)
  );

  logic [95:0]  take_select;
  logic [6:0]   s1_channel;
  logic [2:0]   s1_lane;
  logic [2:0]   s1_bank;
  logic [95:0]  s1_select;
  logic [95:0]  s2_select;
  logic [29:0]  s1_write_data;
  logic [1:0]   read_band;
  logic         read_hard;
  logic         read_acquisition;
  logic         read_found;
  logic [23:0]  read_rate;
  logic [23:0]  read_phase;
  logic [6:0]   read_pilot;
  logic [4:0]   read_symbol;
  logic         read_pair;
  logic [5:0]   read_pairs;
  logic [3:0]   read_interval;
  logic [1:0][15:0] read_hold_i;
  logic [1:0][15:0] read_hold_q;
  logic [1:0]   read_sign;
  logic [6:0]   s4_channel;
  logic         s4_buffer;
  logic [1:0]   state_band;
  logic         state_hard;
  logic         state_acquisition;
  logic         state_found;
  logic [23:0]  state_phase;
  logic [6:0]   state_pilot;
  logic [4:0]   state_symbol;
  logic         state_pair;
  logic [5:0]   state_pairs;
  logic [3:0]   state_interval;

  logic         acq_busy;
  logic         write_channel_valid;
  logic         write_ctrl;
  logic         write_rate;
  logic         write_state;
  logic         write_epoch;
  logic [6:0]   s2_channel;
  logic [6:0]   s2_pilot;
  logic [4:0]   s2_symbol;
  logic         s2_half;
  logic [5:0]   s2_pairs;
  logic [3:0]   s2_next_interval;
  logic         s2_acquisition;
  logic         s2_found;
  logic [29:0]  s2_write_data;
  logic         s2_buffer;
  logic [1:0]   s2_band_field;
  logic         s2_hard;

  logic         s5_data;
  logic         s5_phase_valid;
  logic [6:0]   s5_channel;
  logic         s5_half;
  logic         s5_pair_end;
  logic [15:0]  s5_soft0;
  logic [23:0]  s5_phase;
  logic         phase_valid;
  logic [23:0]  phase_value;
  logic         update_valid;
  logic [6:0]   update_channel;
  logic         update_half;
  logic [15:0]  update_hold_i;
  logic [15:0]  update_hold_q;
  logic         update_wait;
  logic         update_ready;

  logic         join_take;
  logic         join_valid;
  logic [6:0]   join_channel;
  logic [2:0]   join_lane;
  logic [3:0]   join_slot;

  corr_collector_channels u_channels (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .select0             (take_select),
    .read_band           (read_band),
    .read_hard           (read_hard),
    .read_acquisition    (read_acquisition),
    .read_found          (read_found),
    .read_phase          (read_phase),
    .read_pilot          (read_pilot),
    .read_symbol         (read_symbol),
    .read_pair           (read_pair),
    .read_pairs          (read_pairs),
    .read_interval       (read_interval),
    .select1             (s1_select),
    .read_rate           (read_rate),
    .select2             (s2_select),
    .read_hold_i         (read_hold_i),
    .read_hold_q         (read_hold_q),
    .read_sign           (read_sign),
    .write_valid         (write_channel_valid),
    .write_ctrl          (write_ctrl),
    .write_rate          (write_rate),
    .write_state         (write_state),
    .write_data          (s2_write_data),
    .write_epoch         (write_epoch),
    .epoch_band          (s2_band_field),
    .epoch_hard          (s2_hard),
    .epoch_pilot         (s2_pilot),
    .epoch_symbol        (s2_symbol),
    .epoch_pair          (s2_half),
    .epoch_pairs         (s2_pairs),
    .epoch_interval      (s2_next_interval),
    .epoch_acquisition   (s2_acquisition),
    .epoch_found         (s2_found),
    .phase_valid         (phase_valid),
    .phase_channel       (s5_channel),
    .phase_value         (phase_value),
    .update_valid        (update_valid),
    .update_channel      (update_channel),
    .update_half         (update_half),
    .update_hold_i       (update_hold_i),
    .update_hold_q       (update_hold_q),
    .update_wait         (update_wait),
    .update_ready        (update_ready),
    .decision_valid      (decision_valid),
    .decision_channel    (decision_channel),
    .decision_sign0      (decision_sign0),
    .decision_sign1      (decision_sign1),
    .acq_done_valid      (acq_done_valid),
    .acq_done_channel    (acq_done_channel),
    .acq_done_phase      (acq_done_phase),
    .acq_busy            (acq_busy),
    .join_take           (join_take),
    .join_valid          (join_valid),
    .join_channel        (join_channel),
    .join_lane           (join_lane),
    .join_slot           (join_slot)
  );

  logic         close_valid;
  logic [3:1]   close_interval;
  logic         reuse_valid;
  logic         read_valid;
  logic [6:0]   read_channel;
  logic [2:0]   read_lane;
  logic [3:0]   read_slot;
  logic         read_buffer;
  logic [3:0]   readout_interval;
  logic [2:0]   read_index;
  logic         read_taken;
  logic         load_valid;
  logic [127:0] load_data;

  corr_collector_readout #(
    .SUMS (SUMS)
  ) u_readout (
    .clk           (clk),
    .rst_n         (rst_n),
    .close_valid   (close_valid),
    .close_channel (s4_channel),
    .close_buffer  (s4_buffer),
    .close_interval (close_interval),
    .reuse_valid   (reuse_valid),
    .reuse_channel (s2_channel),
    .reuse_buffer  (s2_buffer),
    .overrun       (overrun),
    .read_valid    (read_valid),
    .read_channel  (read_channel),
    .read_lane     (read_lane),
    .read_slot     (read_slot),
    .read_buffer   (read_buffer),
    .read_interval (readout_interval),
    .read_index    (read_index),
    .read_taken    (read_taken),
    .load_valid    (load_valid),
    .load_data     (load_data),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_ready  (result_ready)
  );

  // ---------------------------------------------------------------
  // Capture registers and selection

  logic [LANES-1:0]       capture_full;
  logic [LANES-1:0][3:0]  capture_slot;
  logic [LANES-1:0][2:0]  capture_tap;
  logic [LANES-1:0][25:0] capture_i;
  logic [LANES-1:0][25:0] capture_q;
  logic [LANES-1:0]       grant;
  logic [LANES-1:0]       grant_next;
  logic [LANES-1:0]       request_next;
  logic [2:0]             pointer;
  logic [2:0]             pointer_next;
  logic [LANES-1:0][6:0]  lane_channel;
  logic [LANES-1:0][2:0]  lane_bank;
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0]       lane_blocked;
  logic [LANES-1:0]       lane_taken;
  logic [LANES-1:0]       accept_owed;
  logic [2:0]             lane_grant;
  logic [6:0]             grant_channel;
  logic [2:0]             grant_tap;
  logic [25:0]            grant_i;
  logic [25:0]            grant_q;
  logic                   bank_busy_valid;
  logic [2:0]             bank_busy;
  logic                   channel_eligible;
  logic                   join_eligible;
  logic                   read_eligible;
  logic                   lane_turn;
  logic                   decide_allowed;
  logic [2:0]             grant_hit;
  logic                   bank_next_valid;
  logic [2:0]             decide_kind;
  logic [6:0]             decide_channel;
  logic [2:0]             decide_lane;
  logic [2:0]             decide_index;
  logic [7:0]             decide_row;
  logic [95:0]            decide_select;
  logic                   operation_valid;
  logic [2:0]             operation_kind;
  logic [6:0]             operation_channel;
  logic [2:0]             operation_lane;
  logic [2:0]             operation_index;
  logic                   operation_buffer;
  logic [3:0]             operation_interval;
  logic [2:0]             operation_bank;
  logic [7:0]             operation_row;
  logic [95:0]            operation_select;
  logic [2:0]             grant_bank;
  logic [2:0]             take_kind;
  logic [6:0]             take_channel;
  logic [2:0]             take_lane;
  logic [2:0]             take_index;
  logic [2:0]             take_bank;
  logic [7:0]             take_row;
  logic                   take_phase_hit;

  logic                   s1_valid;
  logic [2:0]             s1_kind;
  logic [2:0]             s1_index;
  logic [25:0]            s1_i;
  logic [25:0]            s1_q;
  logic                   s1_buffer;
  logic [3:0]             s1_readout_interval;
  logic                   s1_write;
  logic [1:0]             s1_offset;
  logic [7:0]             s1_row_a;
  logic [7:0]             s1_row_b;

  logic                   s2_valid;
  logic [2:0]             s2_kind;
  logic [2:0]             s2_lane;
  logic [2:0]             s2_bank;
  logic                   s3_valid;
  logic [2:0]             s3_kind;
  logic [6:0]             s3_channel;
  logic [2:0]             s3_lane;
  logic [2:0]             s3_bank;
  logic                   s4_valid;
  logic [2:0]             s4_kind;
  logic [2:0]             s4_lane;

  // Capture each lane's word beside the collector. A lane sends again only after its
  // accept, so the register is always free when a word arrives.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        capture_full[lane] <= 1'b0;
      end else begin
        capture_full[lane] <= dump_valid[lane] || (capture_full[lane] && !lane_taken[lane]);
      end
      if (dump_valid[lane]) begin
        capture_slot[lane] <= dump_slot[lane];
        capture_tap[lane] <= dump_tap[lane];
        capture_i[lane] <= dump_i[lane];
        capture_q[lane] <= dump_q[lane];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_channel[lane] = 7'(SLOTS * lane) + 7'(capture_slot[lane]);
      lane_bank[lane] = bank_of_lane(lane, capture_slot[lane]);
    end
  end

  // Round robin over the lanes, registered as a one-hot grant from the valid bits alone.
  // A ready lane wins unless another one lies closer behind the pointer. A granted lane
  // that is not ready when its turn comes keeps the grant, so nothing is lost.
  assign request_next = dump_valid | (capture_full & ~lane_taken);
  assign pointer_next = (|lane_taken) ? lane_grant + 3'd1 : pointer;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      grant_next[lane] = request_next[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && request_next[other]
            && 3'(3'(other) - pointer_next) < 3'(3'(lane) - pointer_next)) begin
          grant_next[lane] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      grant <= '0;
    end else begin
      pointer <= pointer_next;
      grant <= grant_next;
    end
  end

  // An operation between its state read and its last state write
  function automatic logic in_flight(input logic [6:0] channel, input logic valid1,
                                     input logic [6:0] channel1, input logic valid2,
                                     input logic [6:0] channel2, input logic valid3,
                                     input logic [6:0] channel3, input logic valid4,
                                     input logic [6:0] channel4);
    in_flight = (valid1 && channel1 == channel) || (valid2 && channel2 == channel)
                || (valid3 && channel3 == channel) || (valid4 && channel4 == channel);
  endfunction

  // Lanes behind a join, readout or register access of one of their channels
  always_comb begin
    lane_blocked = '0;
    if (s1_valid && s1_kind >= KIND_JOIN) begin
      lane_blocked[s1_lane] = 1'b1;
    end
    if (s2_valid && s2_kind >= KIND_JOIN) begin
      lane_blocked[s2_lane] = 1'b1;
    end
    if (s3_valid && s3_kind >= KIND_JOIN) begin
      lane_blocked[s3_lane] = 1'b1;
    end
    if (s4_valid && s4_kind >= KIND_JOIN) begin
      lane_blocked[s4_lane] = 1'b1;
    end
  end

  // The bank that stage two's operation will write when a new one reads
  assign bank_busy_valid = s2_valid && (s2_kind == KIND_PILOT || s2_kind == KIND_JOIN);
  assign bank_busy = s2_bank;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_ready[lane] = capture_full[lane] && !lane_blocked[lane]
                         && !(capture_tap[lane] != 3'(TAPS - 1) && bank_busy_valid
                              && lane_bank[lane] == bank_busy);
    end
  end

  // Decide a register access, join or readout one cycle before its state read, which keeps
  // the channel compares out of the read tree's cycle. It waits for the channels that will
  // be in stages one to four at its read: the operation register, the granted lane (ready
  // or not, compared by lane and slot) and stages one to three. It also waits while stage
  // one's operation will write the bank that it reads.
  always_comb begin
    grant_hit = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane] && !operation_valid) begin
        grant_hit[0] = grant_hit[0] || (channel_lane == 3'(lane)
                                        && channel_slot == capture_slot[lane]);
        grant_hit[1] = grant_hit[1] || (join_lane == 3'(lane) && join_slot == capture_slot[lane]);
        grant_hit[2] = grant_hit[2] || (read_lane == 3'(lane) && read_slot == capture_slot[lane]);
      end
    end
  end

  assign bank_next_valid = s1_valid && (s1_kind == KIND_PILOT || s1_kind == KIND_JOIN);

  // Nothing is decided while an acq_done waits for stage two's write slot, or when one
  // arrives, because the decided operation is read in the next cycle
  assign decide_allowed = !acq_busy && !acq_done_valid;

  assign channel_eligible = channel_pending && decide_allowed && !grant_hit[0]
                            && !in_flight(channel_number, operation_valid, operation_channel,
                                          s1_valid, s1_channel, s2_valid, s2_channel,
                                          s3_valid, s3_channel);
  assign join_eligible = join_valid && decide_allowed && !grant_hit[1]
                         && !in_flight(join_channel, operation_valid, operation_channel,
                                       s1_valid, s1_channel, s2_valid, s2_channel,
                                       s3_valid, s3_channel)
                         && !(bank_next_valid && bank_of(join_channel) == s1_bank);
  assign read_eligible = read_valid && decide_allowed && !grant_hit[2]
                         && !in_flight(read_channel, operation_valid, operation_channel,
                                       s1_valid, s1_channel, s2_valid, s2_channel,
                                       s3_valid, s3_channel)
                         && !(bank_next_valid && bank_of(read_channel) == s1_bank);

  // Register access first, then joins and readouts
  assign channel_taken = channel_eligible;
  assign join_take = join_eligible && !channel_eligible;
  assign read_taken = read_eligible && !channel_eligible && !join_eligible;

  // Decided operation and its one-hot channel select
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        decide_select[SLOTS * lane + slot] = (channel_taken && channel_lane == 3'(lane)
                                              && channel_slot == 4'(slot))
                                             || (join_take && join_lane == 3'(lane)
                                                 && join_slot == 4'(slot))
                                             || (read_taken && read_lane == 3'(lane)
                                                 && read_slot == 4'(slot));
      end
    end
  end

  always_comb begin
    if (channel_taken) begin
      decide_kind = KIND_REGISTER;
      decide_channel = channel_number;
      decide_lane = channel_lane;
      decide_index = '0;
      decide_row = row_of(channel_number, 3'd0);
    end else if (join_take) begin
      decide_kind = KIND_JOIN;
      decide_channel = join_channel;
      decide_lane = join_lane;
      decide_index = 3'(PROMPT);
      decide_row = row_of(join_channel, 3'(PROMPT));
    end else begin
      decide_kind = KIND_READOUT;
      decide_channel = read_channel;
      decide_lane = read_lane;
      decide_index = read_index;
      decide_row = row_of(read_channel, read_index);
    end
  end

  // Operation register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_valid <= 1'b0;
    end else begin
      operation_valid <= channel_taken || join_take || read_taken;
    end
  end

  always_ff @(posedge clk) begin
    operation_kind <= decide_kind;
    operation_channel <= decide_channel;
    operation_lane <= decide_lane;
    operation_index <= decide_index;
    operation_buffer <= read_buffer;
    operation_interval <= readout_interval;
    operation_bank <= bank_of(decide_channel);
    operation_row <= decide_row;
    operation_select <= decide_select;
  end

  // A decided operation goes first, then the granted lane
  assign lane_turn = !acq_busy && !operation_valid;
  assign lane_taken = grant & lane_ready & {LANES{lane_turn}};

  // Word of the granted lane, an AND-OR on the registered grant
  always_comb begin
    lane_grant = '0;
    grant_channel = '0;
    grant_bank = '0;
    grant_tap = '0;
    grant_i = '0;
    grant_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        lane_grant = lane_grant | 3'(lane);
        grant_channel = grant_channel | lane_channel[lane];
        grant_bank = grant_bank | lane_bank[lane];
        grant_tap = grant_tap | capture_tap[lane];
        grant_i = grant_i | capture_i[lane];
        grant_q = grant_q | capture_q[lane];
      end
    end
  end

  // Accept a taken word, later if the mode controller holds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_accept <= '0;
      accept_owed <= '0;
    end else begin
      dump_accept <= (accept_owed | lane_taken) & {LANES{!hold}};
      accept_owed <= (accept_owed | lane_taken) & {LANES{hold}};
    end
  end

  // One-hot select of the state read, from registers only. A granted lane reads its
  // channel whether or not it is taken, because only the valid bit of stage one depends
  // on that.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        take_select[SLOTS * lane + slot] = operation_select[SLOTS * lane + slot]
                                           || (!operation_valid && grant[lane]
                                               && capture_slot[lane] == 4'(slot));
      end
    end
  end

  always_comb begin
    if (operation_valid) begin
      take_kind = operation_kind;
      take_channel = operation_channel;
      take_lane = operation_lane;
      take_index = operation_index;
      take_bank = operation_bank;
      take_row = operation_row;
      take_phase_hit = s5_channel == operation_channel;
    end else begin
      take_kind = (grant_tap == 3'(TAPS - 1)) ? KIND_DATA : KIND_PILOT;
      take_channel = grant_channel;
      take_lane = lane_grant;
      take_index = grant_tap;
      take_bank = grant_bank;
      take_row = row_of(grant_channel, grant_tap);
      take_phase_hit = s5_channel == grant_channel;
    end
  end

  // Stage one: the operation with its channel's state. A decided operation never meets an
  // acq_done here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= operation_valid || |lane_taken;
    end
  end

  always_ff @(posedge clk) begin
    s1_kind <= take_kind;
    s1_channel <= take_channel;
    s1_lane <= take_lane;
    s1_bank <= take_bank;
    s1_index <= take_index;
    s1_i <= grant_i;
    s1_q <= grant_q;
    s1_buffer <= operation_buffer;
    s1_readout_interval <= operation_interval;
    s1_write <= channel_write;
    s1_offset <= channel_offset;
    s1_write_data <= channel_data;
    s1_row_a <= take_row;
    s1_row_b <= 8'(BUFFER_ROWS) + take_row;
    s1_select <= take_select;
    state_band <= read_band;
    state_hard <= read_hard;
    state_acquisition <= read_acquisition;
    state_found <= read_found;
    // A phase in write-back is not yet in the channel's flops
    state_phase <= (phase_valid && take_phase_hit) ? phase_value : read_phase;
    state_pilot <= read_pilot;
    state_symbol <= read_symbol;
    state_pair <= read_pair;
    state_pairs <= read_pairs;
    state_interval <= read_interval;
  end
  // ---------------------------------------------------------------
  // Stage one: channel state, epoch advance, table and row

  logic [1:0]  band;
  logic [16:0] band_word;
  logic [4:0]  symbol_last;
  logic [1:0]  band_turn;
  logic [3:0]  band_shift;
  logic [5:0]  pairs_last;
  logic [6:0]  pilot_last;
  logic        symbol_end;
  logic        pair_end;
  logic        interval_end;
  logic        advance;
  logic [6:0]  epoch_pilot;
  logic [4:0]  epoch_symbol;
  logic        epoch_pair;
  logic [5:0]  epoch_pairs;
  logic [3:0]  epoch_interval;
  logic        epoch_acquisition;
  logic        epoch_found;
  logic [6:0]  e_pilot;
  logic [4:0]  e_symbol;
  logic        e_pair;
  logic [5:0]  e_pairs;
  logic        e_buffer;
  logic        e_acquisition;
  logic        first;
  logic        row_buffer;
  logic [7:0]  row;
  logic [31:0] channel_read;

  assign band = (state_band == 2'd3) ? BAND_E1 : state_band;
  assign band_word = band_config[band];
  assign {pairs_last, band_shift, band_turn, symbol_last} = band_word;
  assign pilot_last = (band == BAND_E1) ? 7'd24 : 7'd99;

  // Position of the epoch just ended
  assign symbol_end = state_symbol >= symbol_last
                      || (!state_acquisition && state_pilot >= pilot_last);
  assign pair_end = symbol_end && state_pair;
  assign interval_end = pair_end && state_pairs >= pairs_last;

  // Tap 0 opens the next epoch
  assign advance = s1_valid && s1_kind == KIND_PILOT && s1_index == 3'd0;
  assign epoch_pilot = (state_pilot >= pilot_last) ? 7'd0 : state_pilot + 7'd1;
  assign epoch_symbol = symbol_end ? 5'd0 : state_symbol + 5'd1;
  assign epoch_pair = state_pair ^ symbol_end;
  assign epoch_pairs = !pair_end ? state_pairs : interval_end ? 6'd0 : state_pairs + 6'd1;
  assign epoch_interval = state_interval + 4'(interval_end);
  assign epoch_acquisition = state_acquisition && !state_found;
  assign epoch_found = state_found && !state_acquisition;

  assign e_pilot = advance ? epoch_pilot : state_pilot;
  assign e_symbol = advance ? epoch_symbol : state_symbol;
  assign e_pair = advance ? epoch_pair : state_pair;
  assign e_pairs = advance ? epoch_pairs : state_pairs;
  assign e_buffer = advance ? epoch_interval[0] : state_interval[0];
  assign e_acquisition = advance ? epoch_acquisition : state_acquisition;
  assign first = e_pairs == 6'd0 && !e_pair && e_symbol == 5'd0;


  always_comb begin
    case (s1_offset)
      2'd0: channel_read = {22'd0, state_found, state_acquisition, 3'd0, state_hard, 2'd0,
                            state_band};
      2'd1: channel_read = {8'd0, read_rate};
      2'd2: channel_read = {8'd0, state_phase};
      default: channel_read = {2'd0, state_pairs, state_interval, 3'd0, state_pair, 3'd0,
                               state_symbol, 1'b0, state_pilot};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_ack <= 1'b0;
      channel_read_data <= '0;
    end else begin
      channel_ack <= s1_valid && s1_kind == KIND_REGISTER;
      channel_read_data <= (s1_valid && s1_kind == KIND_REGISTER && !s1_write) ? channel_read
                                                                                : '0;
    end
  end

  // Sum row of the operation
  assign row_buffer = (s1_kind == KIND_READOUT) ? s1_buffer : e_buffer;
  assign row = row_buffer ? s1_row_b : s1_row_a;

  // Stage two registers
  logic [7:0]        s2_row;
  logic              s2_first;
  logic [2:0]        s2_index;
  logic [1:0]        s2_band;
  logic [1:0]        s2_turn;
  logic [3:0]        s2_shift;
  logic              s2_pair_end;
  logic              s2_interval_end;
  logic              s2_advance;
  logic              s2_write;
  logic [1:0]        s2_offset;
  logic [3:0]        s2_interval;
  logic [23:0]       s2_rate;
  logic [23:0]       s2_phase;
  logic              s2_phase_write;
  logic [BANKS-1:0]  s2_read_bank;
  logic [1:0][15:0]  s2_hold_i;
  logic [1:0][15:0]  s2_hold_q;
  logic [1:0]        s2_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_read_bank <= '0;
    end else begin
      s2_valid <= s1_valid;
      for (int k = 0; k < BANKS; k++) begin
        s2_read_bank[k] <= s1_valid && s1_bank == 3'(k)
                           && (s1_kind == KIND_PILOT || s1_kind == KIND_JOIN
                               || s1_kind == KIND_READOUT);
      end
    end
  end

  always_ff @(posedge clk) begin
    s2_kind <= s1_kind;
    s2_channel <= s1_channel;
    s2_lane <= s1_lane;
    s2_bank <= s1_bank;
    s2_row <= row;
    s2_first <= first;
    s2_index <= s1_index;
    s2_band <= band;
    s2_pilot <= e_pilot;
    s2_symbol <= e_symbol;
    s2_acquisition <= e_acquisition;
    s2_turn <= band_turn;
    s2_shift <= band_shift;
    s2_hard <= state_hard;
    s2_half <= e_pair;
    s2_pair_end <= pair_end;
    s2_interval_end <= interval_end;
    s2_buffer <= row_buffer;
    s2_pairs <= e_pairs;
    s2_next_interval <= epoch_interval;
    s2_found <= epoch_found;
    s2_advance <= advance;
    s2_write <= s1_write;
    s2_offset <= s1_offset;
    s2_write_data <= s1_write_data;
    s2_interval <= (s1_kind == KIND_READOUT) ? s1_readout_interval : state_interval;
    s2_select <= s1_select;
    s2_band_field <= state_band;
    s2_rate <= read_rate;
    s2_phase <= (s1_kind == KIND_REGISTER) ? s1_write_data[23:0] : state_phase;
    s2_phase_write <= s1_kind == KIND_REGISTER && s1_write && s1_offset == 2'd2;
    s2_hold_i <= read_hold_i;
    s2_hold_q <= read_hold_q;
    s2_sign <= read_sign;
  end

  // Write the new position and register values from stage two, which still precedes
  // every later read of the channel
  assign write_epoch = s2_valid && s2_advance;
  assign write_channel_valid = write_epoch
                               || (s2_valid && s2_kind == KIND_REGISTER && s2_write);
  assign write_ctrl = !s2_advance && s2_offset == 2'd0;
  assign write_rate = !s2_advance && s2_offset == 2'd1;
  assign write_state = !s2_advance && s2_offset == 2'd3;
  assign reuse_valid = write_epoch && s2_first;

  // ---------------------------------------------------------------
  // Rotator, stages one to three

  logic signed [27:0] rotated_i;
  logic signed [27:0] rotated_q;

  corr_aiding_rotator u_rotator (
    .clk       (clk),
    .dump_i    (s1_i),
    .dump_q    (s1_q),
    .angle     (state_phase[23:16]),
    .rotated_i (rotated_i),
    .rotated_q (rotated_q)
  );

  // ---------------------------------------------------------------
  // Stage two: sum read, chips, join, aiding step

  logic [BANKS-1:0]        bank_enable;
  logic [BANKS-1:0]        bank_write;
  logic [BANKS-1:0][7:0]   bank_address;
  logic [BANKS-1:0][63:0]  bank_write_data;
  logic [BANKS-1:0][63:0]  bank_read_data;
  logic                    pilot_chip;
  logic                    data_chip;
  logic                    sign0;
  logic                    sign1;
  logic [17:0]             join_i;
  logic [17:0]             join_q;
  logic [39:0]             rate_wide;
  logic [7:0][39:0]        step_terms;
  logic [3:0][39:0]        step_level1;
  logic [3:0][39:0]        step_level2;
  logic [1:0][39:0]        step_level3;
  logic [39:0]             step_sum;
  logic [39:0]             step_carry;

  always_comb begin
    case (s2_band)
      BAND_E5A: pilot_chip = s2_pilot < 7'd100 && e5a_pilot[s2_pilot];
      BAND_E5B: pilot_chip = s2_pilot < 7'd100 && e5b_pilot[s2_pilot];
      default: pilot_chip = s2_pilot < 7'd25 && e1_pilot[5'(s2_pilot)];
    endcase
    case (s2_band)
      BAND_E5A: data_chip = s2_symbol < 5'd20 && e5a_data[s2_symbol];
      BAND_E5B: data_chip = s2_symbol < 5'd4 && e5b_data[2'(s2_symbol)];
      default: data_chip = 1'b0;
    endcase
  end

  // Join both holds with their signs; a hard decision takes each symbol's own sign. A
  // negated hold enters inverted, and its +1 goes into the third word.
  assign sign0 = s2_hard ? s2_hold_i[0][15] : s2_sign[0];
  assign sign1 = s2_hard ? s2_hold_i[1][15] : s2_sign[1];
  assign join_i = join_terms(s2_hold_i[0], s2_hold_i[1], sign0, sign1);
  assign join_q = join_terms(s2_hold_q[0], s2_hold_q[1], sign0, sign1);

  // Phase plus rate times the band ratio, as signed power-of-two terms reduced to a sum
  // and a carry word. Bits 39:16 of the total are the next phase, because the phase enters
  // shifted up by 16 and the step is the product shifted down by 16:
  // E1 65536 = 2^16, E5a 48940 = 2^16 - 2^14 - 2^8 + 2^5 + 2^3 + 2^2,
  // E5b 50216 = 2^15 + 2^14 + 2^10 + 2^5 + 2^3.
  // A subtracted term enters inverted, and its +1 is collected in term 6. Operations other
  // than the data prompt keep their phase.
  assign rate_wide = 40'($signed(s2_rate));

  always_comb begin
    step_terms = '0;
    step_terms[7] = {s2_phase, 16'd0};
    if (s2_kind == KIND_DATA) begin
      case (s2_band)
        BAND_E5A: begin
          step_terms[0] = rate_wide << 16;
          step_terms[1] = ~(rate_wide << 14);
          step_terms[2] = ~(rate_wide << 8);
          step_terms[3] = rate_wide << 5;
          step_terms[4] = rate_wide << 3;
          step_terms[5] = rate_wide << 2;
          step_terms[6] = 40'd2;
        end
        BAND_E5B: begin
          step_terms[0] = rate_wide << 15;
          step_terms[1] = rate_wide << 14;
          step_terms[2] = rate_wide << 10;
          step_terms[3] = rate_wide << 5;
          step_terms[4] = rate_wide << 3;
        end
        default: begin
          step_terms[0] = rate_wide << 16;
        end
      endcase
    end
  end

  // Reduce eight words to six, four, three and two
  assign step_level1 = {carry_save(step_terms[0], step_terms[1], step_terms[2]),
                        carry_save(step_terms[3], step_terms[4], step_terms[5])};
  assign step_level2 = {carry_save(step_level1[3], step_level1[2], step_level1[1]),
                        carry_save(step_level1[0], step_terms[6], step_terms[7])};
  assign step_level3 = carry_save(step_level2[3], step_level2[2], step_level2[1]);
  assign {step_sum, step_carry} = carry_save(step_level3[1], step_level3[0], step_level2[0]);

  // Stage three registers
  logic [7:0]        s3_row;
  logic              s3_first;
  logic [2:0]        s3_index;
  logic              s3_negate;
  logic              s3_acquisition;
  logic [1:0]        s3_turn;
  logic [3:0]        s3_shift;
  logic              s3_hard;
  logic              s3_half;
  logic              s3_restart;
  logic              s3_pair_end;
  logic              s3_interval_end;
  logic              s3_buffer;
  logic [3:0]        s3_interval;
  logic [15:0]       s3_hold_i;
  logic [15:0]       s3_hold_q;
  logic [15:0]       s3_soft0;
  logic [17:0]       s3_join_i;
  logic [17:0]       s3_join_q;
  logic [39:0]       s3_step_sum;
  logic [39:0]       s3_step_carry;
  logic              s3_phase_write;
  logic              s3_join;
  logic              s3_data;
  logic              s3_pilot;
  logic [BANKS-1:0]  s3_write_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_join <= 1'b0;
      s3_data <= 1'b0;
      s3_pilot <= 1'b0;
      s3_write_bank <= '0;
    end else begin
      s3_valid <= s2_valid;
      s3_join <= s2_valid && s2_kind == KIND_JOIN;
      s3_data <= s2_valid && s2_kind == KIND_DATA;
      s3_pilot <= s2_valid && s2_kind == KIND_PILOT;
      for (int k = 0; k < BANKS; k++) begin
        s3_write_bank[k] <= s2_valid && s2_bank == 3'(k)
                            && (s2_kind == KIND_PILOT || s2_kind == KIND_JOIN);
      end
    end
  end

  always_ff @(posedge clk) begin
    s3_kind <= s2_kind;
    s3_channel <= s2_channel;
    s3_lane <= s2_lane;
    s3_bank <= s2_bank;
    s3_row <= s2_row;
    s3_first <= s2_first;
    s3_index <= s2_index;
    s3_negate <= s2_kind == KIND_PILOT && pilot_chip && !s2_acquisition;
    s3_acquisition <= s2_acquisition;
    s3_turn <= s2_turn ^ {data_chip, 1'b0};
    s3_shift <= s2_shift;
    s3_hard <= s2_hard;
    s3_half <= s2_half;
    s3_restart <= s2_symbol == 5'd0;
    s3_pair_end <= s2_pair_end;
    s3_interval_end <= s2_interval_end;
    s3_buffer <= s2_buffer;
    s3_interval <= s2_interval;
    s3_hold_i <= s2_hold_i[s2_half];
    s3_hold_q <= s2_hold_q[s2_half];
    s3_soft0 <= s2_hold_i[0];
    s3_join_i <= join_i;
    s3_join_q <= join_q;
    s3_step_sum <= step_sum;
    s3_step_carry <= step_carry;
    s3_phase_write <= s2_phase_write;
  end

  // ---------------------------------------------------------------
  // Stage three: sum capture, add term, low half of the phase add

  logic [63:0]       sum_read;
  logic [31:0]       join_scaled_i;
  logic [31:0]       join_scaled_q;
  logic [31:0]       term_i;
  logic [31:0]       term_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0]       step_low;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum_read = bank_read_data[s3_bank];

  // The join, or the rotated tap, inverted for a wiped pilot tap
  assign join_scaled_i = 32'($signed(s3_join_i)) << s3_shift;
  assign join_scaled_q = 32'($signed(s3_join_q)) << s3_shift;
  assign term_i = s3_join ? join_scaled_i : 32'(rotated_i) ^ {32{s3_negate}};
  assign term_q = s3_join ? join_scaled_q : 32'(rotated_q) ^ {32{s3_negate}};

  // Add the low 20 bits, of which bits 19:16 and the carry reach the phase
  assign step_low = {1'b0, s3_step_sum[19:0]} + {1'b0, s3_step_carry[19:0]};

  // Add-stage registers
  logic              s4_join;
  logic              s4_data;
  logic              s4_pilot;
  logic [BANKS-1:0]  s4_write_bank;
  logic [7:0]        s4_row;
  logic [BANKS-1:0]  s4_negate;
  logic [2:0]        s4_index;
  logic              s4_acquisition;
  logic [1:0]        s4_turn;
  logic [3:0]        s4_shift;
  logic              s4_hard;
  logic              s4_half;
  logic              s4_restart;
  logic              s4_pair_end;
  logic              s4_interval_end;
  logic [3:0]        s4_interval;
  logic [15:0]       s4_hold_i;
  logic [15:0]       s4_hold_q;
  logic [15:0]       s4_soft0;
  logic [31:0]       s4_term_i;
  logic [31:0]       s4_term_q;
  logic [19:0]       s4_step_sum;
  logic [19:0]       s4_step_carry;
  logic              s4_step_low;
  logic [3:0]        s4_step_bits;
  logic              s4_phase_write;
  logic [63:0]       s4_sum;
  logic [BANKS-1:0][63:0] s4_base;
  logic [BANKS-1:0][63:0] s4_addend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_join <= 1'b0;
      s4_data <= 1'b0;
      s4_pilot <= 1'b0;
      s4_write_bank <= '0;
    end else begin
      s4_valid <= s3_valid;
      s4_join <= s3_join;
      s4_data <= s3_data;
      s4_pilot <= s3_pilot;
      s4_write_bank <= s3_write_bank;
    end
  end

  always_ff @(posedge clk) begin
    s4_kind <= s3_kind;
    s4_channel <= s3_channel;
    s4_lane <= s3_lane;
    s4_row <= s3_row;
    // One copy a bank, each gated by its bank's write so that it stays a flop of its own
    // beside its SRAM
    for (int k = 0; k < BANKS; k++) begin
      s4_negate[k] <= s3_write_bank[k] && s3_negate;
    end
    s4_index <= s3_index;
    s4_acquisition <= s3_acquisition;
    s4_turn <= s3_turn;
    s4_shift <= s3_shift;
    s4_hard <= s3_hard;
    s4_half <= s3_half;
    s4_restart <= s3_restart;
    s4_pair_end <= s3_pair_end;
    s4_interval_end <= s3_interval_end;
    s4_buffer <= s3_buffer;
    s4_interval <= s3_interval;
    s4_hold_i <= s3_hold_i;
    s4_hold_q <= s3_hold_q;
    s4_soft0 <= s3_soft0;
    s4_term_i <= term_i;
    s4_term_q <= term_q;
    s4_step_sum <= s3_step_sum[39:20];
    s4_step_carry <= s3_step_carry[39:20];
    s4_step_low <= step_low[20];
    s4_step_bits <= step_low[19:16];
    s4_phase_write <= s3_phase_write;
    s4_sum <= sum_read;
  end

  // Capture each bank's read data beside its SRAM, cleared for the first tap of a pilot
  // sum, so that the add stage starts from a flop with no select in front of its adder.
  // Only the bank that the operation writes holds a sum that is used.
  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (s3_write_bank[k] && s3_pilot && s3_first) begin
        s4_base[k] <= '0;
      end else begin
        s4_base[k] <= bank_read_data[k];
      end
    end
  end

  // Copy the term once for each bank, as 0 unless that bank is written, so that synthesis
  // keeps the copies apart and each is placed beside its adder
  always_ff @(posedge clk) begin
    for (int k = 0; k < BANKS; k++) begin
      if (s3_write_bank[k]) begin
        s4_addend[k] <= {term_i, term_q};
      end else begin
        s4_addend[k] <= '0;
      end
    end
  end

  // ---------------------------------------------------------------
  // Add stage: sums, data prompt scale, high half of the phase add

  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0] phase_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] scaled_i;
  logic [16:0] scaled_q;

  // Sum banks: reads from stage two, writes from the add stage. Each bank adds the term
  // to the sum, or writes it in place of the sum, with its own adder.
  for (genvar k = 0; k < BANKS; k++) begin : g_bank
    assign bank_enable[k] = s4_write_bank[k] || s2_read_bank[k];
    assign bank_write[k] = s4_write_bank[k];
    assign bank_address[k] = s4_write_bank[k] ? s4_row : s2_row;

    corr_prefix_adder #(
      .WIDTH (32)
    ) u_add_i (
      .a        (s4_base[k][63:32]),
      .b        (s4_addend[k][63:32]),
      .carry_in (s4_negate[k]),
      .sum      (bank_write_data[k][63:32])
    );

    corr_prefix_adder #(
      .WIDTH (32)
    ) u_add_q (
      .a        (s4_base[k][31:0]),
      .b        (s4_addend[k][31:0]),
      .carry_in (s4_negate[k]),
      .sum      (bank_write_data[k][31:0])
    );

    corr_sram_256x64 u_sums (
      .clk        (clk),
      .enable     (bank_enable[k]),
      .write      (bank_write[k]),
      .address    (bank_address[k]),
      .write_data (bank_write_data[k]),
      .read_data  (bank_read_data[k])
    );
  end

  // Scale the data prompt for its hold
  assign scaled_i = clamp(s4_term_i, s4_shift);
  assign scaled_q = clamp(s4_term_q, s4_shift);

  assign phase_high = {s4_step_sum, 1'b1} + {s4_step_carry, s4_step_low};

  // Hold-add registers
  logic              s5_hard;
  logic [1:0]        s5_turn;
  logic              s5_restart;
  logic [15:0]       s5_hold_i;
  logic [15:0]       s5_hold_q;
  logic [16:0]       s5_scaled_i;
  logic [16:0]       s5_scaled_q;
  logic [18:0]       next_hold_i;
  logic [18:0]       next_hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_data <= 1'b0;
      s5_phase_valid <= 1'b0;
    end else begin
      s5_data <= s4_data;
      s5_phase_valid <= s4_data || (s4_valid && s4_kind == KIND_REGISTER && s4_phase_write);
    end
  end

  always_ff @(posedge clk) begin
    s5_channel <= s4_channel;
    s5_half <= s4_half;
    s5_pair_end <= s4_pair_end;
    s5_hard <= s4_hard;
    s5_turn <= s4_turn;
    s5_restart <= s4_restart;
    s5_hold_i <= s4_hold_i;
    s5_hold_q <= s4_hold_q;
    s5_scaled_i <= scaled_i;
    s5_scaled_q <= scaled_q;
    s5_soft0 <= s4_soft0;
    s5_phase <= {phase_high[20:1], s4_step_bits};
  end

  // AIDING_PHASE writes land here too, so the phase has one writer
  assign phase_valid = s5_phase_valid;
  assign phase_value = s5_phase;

  // ---------------------------------------------------------------
  // Data prompt into its hold, limited in the next stage

  corr_data_hold u_hold (
    .data_i  (s5_scaled_i),
    .data_q  (s5_scaled_q),
    .turn    (s5_turn),
    .restart (s5_restart),
    .hold_i  (s5_hold_i),
    .hold_q  (s5_hold_q),
    .sum_i   (next_hold_i),
    .sum_q   (next_hold_q)
  );

  // Limit registers. The channel state registers the limited holds once more before it
  // writes them, because the write buses reach 192 entries.
  logic              s6_data;
  logic [6:0]        s6_channel;
  logic              s6_half;
  logic              s6_pair_end;
  logic              s6_hard;
  logic [18:0]       s6_hold_i;
  logic [18:0]       s6_hold_q;
  logic [15:0]       s6_soft0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_data <= 1'b0;
    end else begin
      s6_data <= s5_data;
    end
  end

  always_ff @(posedge clk) begin
    s6_channel <= s5_channel;
    s6_half <= s5_half;
    s6_pair_end <= s5_pair_end;
    s6_hard <= s5_hard;
    s6_hold_i <= next_hold_i;
    s6_hold_q <= next_hold_q;
    s6_soft0 <= s5_soft0;
  end

  assign update_valid = s6_data;
  assign update_channel = s6_channel;
  assign update_half = s6_half;
  assign update_hold_i = saturate(s6_hold_i);
  assign update_hold_q = saturate(s6_hold_q);
  assign update_wait = s6_pair_end && !s6_hard;
  assign update_ready = s6_pair_end && s6_hard;

  // Close the buffer after the interval's last join
  assign close_valid = s4_join && s4_interval_end;
  assign close_interval = s4_interval[3:1];

  // Readout word: kind 1, channel, sum index, interval count, I, Q
  assign load_valid = s4_valid && s4_kind == KIND_READOUT;
  assign load_data = {4'd1, s4_channel, s4_index, s4_interval, 46'd0, s4_sum};

  // Symbol pairs to the decoder, prompts to the sync unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      acq_valid <= 1'b0;
    end else begin
      symbol_valid <= s6_data && s6_pair_end;
      acq_valid <= s4_pilot && s4_acquisition && s4_index == 3'(PROMPT);
    end
  end

  always_ff @(posedge clk) begin
    symbol_channel <= s6_channel;
    symbol_soft0 <= s6_soft0;
    symbol_soft1 <= update_hold_i;
    acq_channel <= s4_channel;
    acq_prompt_i <= s4_term_i;
  end

  assign code_e1_pilot = e1_pilot;
  assign code_e5a_pilot = e5a_pilot;
  assign code_e5b_pilot = e5b_pilot;

  // ---------------------------------------------------------------
  // Channel to bank and row

  function automatic logic [2:0] bank_of(input logic [6:0] channel);
    bank_of = 3'd0;
    for (int k = 1; k < BANKS; k++) begin
      if (channel >= 7'(BANK_CHANNELS * k)) begin
        bank_of = 3'(k);
      end
    end
  endfunction

  // A lane sends slots 0 to 11 only, so with four banks its bank is fixed
  function automatic logic [2:0] bank_of_lane(input int lane, input logic [3:0] slot);
    if (BANKS == 4) begin
      bank_of_lane = 3'(lane / 2);
    end else begin
      bank_of_lane = bank_of(7'(SLOTS * lane) + 7'(slot));
    end
  endfunction

  function automatic logic [4:0] local_of(input logic [6:0] channel);
    local_of = 5'(channel - 7'(BANK_CHANNELS * int'(bank_of(channel))));
  endfunction

  // Row in buffer A
  function automatic logic [7:0] row_of(input logic [6:0] channel, input logic [2:0] index);
    row_of = 8'(local_of(channel) * SUMS) + 8'(index);
  endfunction

  // Full adders across three words: the sum word, then the carry word moved up one bit
  function automatic logic [79:0] carry_save(input logic [39:0] a, input logic [39:0] b,
                                            input logic [39:0] c);
    carry_save = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic [15:0] saturate(input logic [18:0] value);
    if ($signed(value) > 19'sd32767) begin
      saturate = 16'h7FFF;
    end else if ($signed(value) < -19'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // Sum of two holds, each negated on its sign, as one carry-save level and an add
  function automatic logic [17:0] join_terms(input logic [15:0] value0, input logic [15:0] value1,
                                             input logic negate0, input logic negate1);
    logic [17:0] a;
    logic [17:0] b;
    logic [17:0] c;
    a = 18'($signed(value0)) ^ {18{negate0}};
    b = 18'($signed(value1)) ^ {18{negate1}};
    c = {16'd0, negate0 && negate1, negate0 ^ negate1};
    join_terms = (a ^ b ^ c) + (((a & b) | (a & c) | (b & c)) << 1);
  endfunction

  // Data prompt shifted by the band's shift and limited to 17 bits
  function automatic logic [16:0] clamp(input logic [31:0] value, input logic [3:0] shift);
    logic signed [31:0] shifted;
    shifted = $signed(value) >>> shift;
    if (shifted > 32'sd65535) begin
      clamp = 17'h0FFFF;
    end else if (shifted < -32'sd65536) begin
      clamp = 17'h10000;
    end else begin
      clamp = shifted[16:0];
    end
  endfunction

endmodule
