// Collector per-channel state

module corr_collector_channels
  import corr_collector_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Position, control and phase, read by the selected operation's channel
  input  logic [95:0]  select0,
  output logic [1:0]   read_band,
  output logic         read_hard,
  output logic         read_acquisition,
  output logic         read_found,
  output logic [23:0]  read_phase,
  output logic [6:0]   read_pilot,
  output logic [4:0]   read_symbol,
  output logic         read_pair,
  output logic [5:0]   read_pairs,
  output logic [3:0]   read_interval,

  // Aiding rate, holds and decision signs, read by stage one's channel
  input  logic [95:0]  select1,
  output logic [23:0]  read_rate,
  output logic [1:0][15:0] read_hold_i,
  output logic [1:0][15:0] read_hold_q,
  output logic [1:0]   read_sign,

  // Stage two's channel, for its writes
  input  logic [95:0]  select2,

  // Stage-two writes to the channel of select2
  input  logic         write_valid,
  input  logic         write_ctrl,
  input  logic         write_rate,
  input  logic         write_state,
  input  logic [29:0]  write_data,
  input  logic         write_epoch,
  input  logic [1:0]   epoch_band,
  input  logic         epoch_hard,
  input  logic [6:0]   epoch_pilot,
  input  logic [4:0]   epoch_symbol,
  input  logic         epoch_pair,
  input  logic [5:0]   epoch_pairs,
  input  logic [3:0]   epoch_interval,
  input  logic         epoch_acquisition,
  input  logic         epoch_found,

  // Write-back writes; the holds are registered here first
  input  logic         phase_valid,
  input  logic [6:0]   phase_channel,
  input  logic [23:0]  phase_value,
  input  logic         update_valid,
  input  logic [6:0]   update_channel,
  input  logic         update_half,
  input  logic [15:0]  update_hold_i,
  input  logic [15:0]  update_hold_q,
  input  logic         update_wait,
  input  logic         update_ready,

  // Decoder and sync answers
  input  logic         decision_valid,
  input  logic [6:0]   decision_channel,
  input  logic         decision_sign0,
  input  logic         decision_sign1,
  input  logic         acq_done_valid,
  input  logic [6:0]   acq_done_channel,
  input  logic [6:0]   acq_done_phase,
  output logic         acq_busy,

  // Join requests
  input  logic         join_take,
  output logic         join_valid,
  output logic [6:0]   join_channel,
  output logic [2:0]   join_lane,
  output logic [3:0]   join_slot
);

  localparam int CHANNELS = 96;
  localparam int GROUPS = 4;
  localparam int GROUP_CHANNELS = CHANNELS / GROUPS;

  localparam logic [4:0]  CONTROL_RESET = 5'd0;
  localparam logic [6:0]  PILOT_RESET = 7'h7F;
  localparam logic [15:0] POSITION_RESET = {5'h1F, 1'b1, 6'h3F, 4'hF};

  logic [CHANNELS-1:0][4:0]  control;
  logic [CHANNELS-1:0][6:0]  pilot;
  logic [CHANNELS-1:0][15:0] position;
  logic [CHANNELS-1:0][23:0] rate;
  logic [CHANNELS-1:0][23:0] phase;
  logic [CHANNELS-1:0][31:0] hold0;
  logic [CHANNELS-1:0][31:0] hold1;
  logic [CHANNELS-1:0][1:0]  sign;
  logic [CHANNELS-1:0]       waiting;
  logic [CHANNELS-1:0]       ready;
  logic [CHANNELS-1:0]       ready_next;

  logic [4:0]  control_bus;
  logic [6:0]  pilot_bus;
  logic [15:0] position_bus;
  logic [23:0] rate_bus;
  logic [23:0] phase_bus;
  logic [2*GROUPS-1:0][31:0] hold_copy;
  logic [2*GROUPS-1:0][31:0] hold_bus;
  logic [1:0]  update_group;
  logic        write_valid_hold;
  logic [6:0]  write_channel_hold;
  logic        write_half;
  logic        write_wait;
  logic        write_ready;
  logic [1:0]  sign_bus;

  logic        control_write;
  logic        position_write;
  logic        rate_write;
  logic        decision_write;

  logic        found1_valid;
  logic [6:0]  found1_channel;
  logic [6:0]  found1_phase;
  logic        found2_valid;
  logic [6:0]  found2_channel;
  logic [6:0]  found2_phase;
  logic        found3_valid;
  logic [6:0]  found3_channel;
  logic [6:0]  found3_phase;
  logic        found4_valid;
  logic        found4_apply;
  logic [6:0]  found4_channel;
  logic [1:0]  found4_band;
  logic        found4_hard;
  logic [6:0]  found4_pilot;
  logic [CHANNELS-1:0]       found_hit;
  logic [CHANNELS-1:0][3:0]  found_term;
  logic [3:0]  found_control;
  logic [1:0]  found_band;
  logic        found_hard;
  logic        found_acquisition;
  logic [6:0]  found_pilot;

  logic [4:0]  control_read;
  logic [6:0]  pilot_read;
  logic [15:0] position_read;
  logic [23:0] phase_read;
  logic [23:0] rate_read;
  logic [31:0] hold0_read;
  logic [31:0] hold1_read;
  logic [1:0]  sign_read;
  logic [6:0]  pick;
  logic        pick_valid;

  // Read the three groups, each through an AND-OR tree on its own one-hot select
  always_comb begin
    control_read = '0;
    pilot_read = '0;
    position_read = '0;
    phase_read = '0;
    rate_read = '0;
    hold0_read = '0;
    hold1_read = '0;
    sign_read = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      control_read = control_read | (control[c] & {5{select0[c]}});
      pilot_read = pilot_read | (pilot[c] & {7{select0[c]}});
      position_read = position_read | (position[c] & {16{select0[c]}});
      phase_read = phase_read | (phase[c] & {24{select0[c]}});
      rate_read = rate_read | (rate[c] & {24{select1[c]}});
      hold0_read = hold0_read | (hold0[c] & {32{select1[c]}});
      hold1_read = hold1_read | (hold1[c] & {32{select1[c]}});
      sign_read = sign_read | (sign[c] & {2{select1[c]}});
    end
    {read_band, read_hard, read_acquisition, read_found} = control_read;
    read_pilot = pilot_read;
    {read_symbol, read_pair, read_pairs, read_interval} = position_read;
    read_phase = phase_read;
    read_rate = rate_read;
    {read_hold_i[0], read_hold_q[0]} = hold0_read;
    {read_hold_i[1], read_hold_q[1]} = hold1_read;
    read_sign = sign_read;
  end

  // Delay each acq_done by four cycles, reading the channel's control in the third and
  // writing in the fourth. Selection reads the state in the cycle it takes an operation,
  // and it takes nothing while one is in any of the four, so the read sees every earlier
  // write, the write lands in stage two's free slot, and no operation of the channel is
  // between its read and its write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found1_valid <= 1'b0;
      found2_valid <= 1'b0;
      found3_valid <= 1'b0;
      found4_valid <= 1'b0;
      found4_apply <= 1'b0;
    end else begin
      found1_valid <= acq_done_valid;
      found2_valid <= found1_valid;
      found3_valid <= found2_valid;
      found4_valid <= found3_valid;
      found4_apply <= found3_valid && found_acquisition;
    end
  end

  always_ff @(posedge clk) begin
    found1_channel <= acq_done_channel;
    found1_phase <= acq_done_phase;
    found2_channel <= found1_channel;
    found2_phase <= found1_phase;
    found3_channel <= found2_channel;
    found3_phase <= found2_phase;
  end

  assign acq_busy = found1_valid || found2_valid || found3_valid || found4_valid;

  // Band, hard and acquisition bits of the answered channel
  always_comb begin
    found_control = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      found_control = found_control | found_term[c];
    end
  end

  assign {found_band, found_hard, found_acquisition} = found_control;

  // The sync unit gives the next epoch's chip; keep the one before, as tap 0 advances it
  always_comb begin
    if (found3_phase != 7'd0) begin
      found_pilot = found3_phase - 7'd1;
    end else if (found_band == 2'd1 || found_band == 2'd2) begin
      found_pilot = 7'd99;
    end else begin
      found_pilot = 7'd24;
    end
  end

  always_ff @(posedge clk) begin
    found4_channel <= found3_channel;
    found4_band <= found_band;
    found4_hard <= found_hard;
    found4_pilot <= found_pilot;
  end

  // Shared write buses: reset values, then the found chip, then stage two
  always_comb begin
    if (!rst_n) begin
      control_bus = CONTROL_RESET;
      pilot_bus = PILOT_RESET;
      position_bus = POSITION_RESET;
      rate_bus = '0;
      phase_bus = '0;
      sign_bus = '0;
    end else begin
      if (found4_valid) begin
        control_bus = {found4_band, found4_hard, 2'b11};
        pilot_bus = found4_pilot;
      end else if (write_epoch) begin
        control_bus = {epoch_band, epoch_hard, epoch_acquisition, epoch_found};
        pilot_bus = epoch_pilot;
      end else begin
        control_bus = {write_data[1:0], write_data[4], write_data[8], 1'b0};
        pilot_bus = write_data[6:0];
      end
      position_bus = write_epoch ? {epoch_symbol, epoch_pair, epoch_pairs, epoch_interval}
                                 : {write_data[12:8], write_data[16], write_data[29:24],
                                    write_data[23:20]};
      rate_bus = write_data[23:0];
      phase_bus = phase_value;
      sign_bus = {decision_sign1, decision_sign0};
    end
  end

  // Register each hold write into one bus per group of 24 channels and per hold, to
  // split the fanout of 192 entries. Only the copy of the written entry's group loads.
  always_comb begin
    update_group = '0;
    for (int g = 1; g < GROUPS; g++) begin
      if (update_channel >= 7'(GROUP_CHANNELS * g)) begin
        update_group = 2'(g);
      end
    end
  end

  for (genvar g = 0; g < 2 * GROUPS; g++) begin : g_copy
    logic copy_clk;

    corr_clock_gate u_gate_copy (
      .clk         (clk),
      .enable      (update_valid && update_group == 2'(g / 2) && update_half == 1'(g % 2)),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      hold_copy[g] <= {update_hold_i, update_hold_q};
    end

    // A hold that a symbol has not yet written joins as 0
    assign hold_bus[g] = rst_n ? hold_copy[g] : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_hold <= 1'b0;
    end else begin
      write_valid_hold <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_channel_hold <= update_channel;
    write_half <= update_half;
    write_wait <= update_wait;
    write_ready <= update_ready;
  end

  assign control_write = write_valid && (write_epoch || write_ctrl);
  assign position_write = write_valid && (write_epoch || write_state);
  assign rate_write = write_valid && write_rate;
  assign decision_write = decision_valid && waiting[decision_channel];

  // One clock-gated entry per channel and field group. Each entry stores the complement of
  // its value, because the library's only flop has an inverted output, and this way the
  // inverters sit once on the write buses instead of on every flop.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic control_clk;
    logic [4:0] control_stored;
    logic pilot_clk;
    logic [6:0] pilot_stored;
    logic position_clk;
    logic [15:0] position_stored;
    logic rate_clk;
    logic [23:0] rate_stored;
    logic phase_clk;
    logic [23:0] phase_stored;
    logic hold0_clk;
    logic [31:0] hold0_stored;
    logic hold1_clk;
    logic [31:0] hold1_stored;
    logic sign_clk;
    logic [1:0] sign_stored;
    logic update_hit;

    assign update_hit = write_valid_hold && write_channel_hold == 7'(c);

    // Answers for a channel not in acquisition are ignored
    assign found_hit[c] = found4_apply && found4_channel == 7'(c);
    assign found_term[c] = ~control_stored[4:1] & {4{found3_channel == 7'(c)}};

    corr_clock_gate u_gate_control (
      .clk         (clk),
      .enable      (!rst_n || (control_write && select2[c]) || found_hit[c]),
      .test_enable (scan_en),
      .gated_clk   (control_clk)
    );

    corr_clock_gate u_gate_pilot (
      .clk         (clk),
      .enable      (!rst_n || (position_write && select2[c]) || found_hit[c]),
      .test_enable (scan_en),
      .gated_clk   (pilot_clk)
    );

    corr_clock_gate u_gate_position (
      .clk         (clk),
      .enable      (!rst_n || (position_write && select2[c])),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    corr_clock_gate u_gate_rate (
      .clk         (clk),
      .enable      (!rst_n || (rate_write && select2[c])),
      .test_enable (scan_en),
      .gated_clk   (rate_clk)
    );

    corr_clock_gate u_gate_phase (
      .clk         (clk),
      .enable      (!rst_n || (phase_valid && phase_channel == 7'(c))),
      .test_enable (scan_en),
      .gated_clk   (phase_clk)
    );

    corr_clock_gate u_gate_hold0 (
      .clk         (clk),
      .enable      (!rst_n || (update_hit && !write_half)),
      .test_enable (scan_en),
      .gated_clk   (hold0_clk)
    );

    corr_clock_gate u_gate_hold1 (
      .clk         (clk),
      .enable      (!rst_n || (update_hit && write_half)),
      .test_enable (scan_en),
      .gated_clk   (hold1_clk)
    );

    corr_clock_gate u_gate_sign (
      .clk         (clk),
      .enable      (!rst_n || (decision_write && decision_channel == 7'(c))),
      .test_enable (scan_en),
      .gated_clk   (sign_clk)
    );

    always_ff @(posedge control_clk) begin
      control_stored <= ~control_bus;
    end

    assign control[c] = ~control_stored;

    always_ff @(posedge pilot_clk) begin
      pilot_stored <= ~pilot_bus;
    end

    assign pilot[c] = ~pilot_stored;

    always_ff @(posedge position_clk) begin
      position_stored <= ~position_bus;
    end

    assign position[c] = ~position_stored;

    always_ff @(posedge rate_clk) begin
      rate_stored <= ~rate_bus;
    end

    assign rate[c] = ~rate_stored;

    always_ff @(posedge phase_clk) begin
      phase_stored <= ~phase_bus;
    end

    assign phase[c] = ~phase_stored;

    always_ff @(posedge hold0_clk) begin
      hold0_stored <= ~hold_bus[2 * (c / GROUP_CHANNELS)];
    end

    assign hold0[c] = ~hold0_stored;

    always_ff @(posedge hold1_clk) begin
      hold1_stored <= ~hold_bus[2 * (c / GROUP_CHANNELS) + 1];
    end

    assign hold1[c] = ~hold1_stored;

    always_ff @(posedge sign_clk) begin
      sign_stored <= ~sign_bus;
    end

    assign sign[c] = ~sign_stored;
  end

  // Join flags
  always_comb begin
    ready_next = ready;
    if (join_take) begin
      ready_next[join_channel] = 1'b0;
    end
    if (write_valid_hold && write_ready) begin
      ready_next[write_channel_hold] = 1'b1;
    end
    if (decision_write) begin
      ready_next[decision_channel] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
      waiting <= '0;
    end else begin
      ready <= ready_next;
      if (write_valid_hold && write_wait) begin
        waiting[write_channel_hold] <= 1'b1;
      end
      if (decision_write) begin
        waiting[decision_channel] <= 1'b0;
      end
    end
  end

  // Pick the lowest channel ready to join. The pick rests for a cycle after a join is
  // taken, so it never depends on this cycle's selection
  corr_first_set #(
    .WIDTH (CHANNELS)
  ) u_pick (
    .request (ready),
    .found   (pick_valid),
    .index   (pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      join_valid <= 1'b0;
      join_channel <= '0;
      join_lane <= '0;
      join_slot <= '0;
    end else begin
      join_valid <= pick_valid && !join_take;
      join_channel <= pick;
      join_lane <= lane_of(pick);
      join_slot <= slot_of(pick);
    end
  end


endmodule
