// Collector per-channel state

module corr_collector_channels
  import corr_collector_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Read port
  input  logic [2:0]   read_lane,
  input  logic [3:0]   read_slot,
  output logic [1:0]   read_band,
  output logic         read_hard,
  output logic         read_acquisition,
  output logic         read_found,
  output logic [23:0]  read_rate,
  output logic [23:0]  read_phase,
  output logic [6:0]   read_pilot,
  output logic [4:0]   read_symbol,
  output logic         read_pair,
  output logic [5:0]   read_pairs,
  output logic [3:0]   read_interval,
  output logic [1:0][15:0] read_hold_i,
  output logic [1:0][15:0] read_hold_q,
  output logic [1:0]   read_sign,

  // Stage-one writes
  input  logic         write_channel_valid,
  input  logic [6:0]   write_channel,
  input  logic         write_ctrl,
  input  logic         write_rate,
  input  logic         write_state,
  input  logic [29:0]  write_data,
  input  logic         write_epoch,
  input  logic [6:0]   epoch_pilot,
  input  logic [4:0]   epoch_symbol,
  input  logic         epoch_pair,
  input  logic [5:0]   epoch_pairs,
  input  logic [3:0]   epoch_interval,
  input  logic         epoch_acquisition,
  input  logic         epoch_found,

  // Add-stage writes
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

  // Join requests
  input  logic         join_take,
  output logic         join_valid,
  output logic [6:0]   join_channel,
  output logic [2:0]   join_lane,
  output logic [3:0]   join_slot,
  output logic         busy
);

  localparam int CHANNELS = 96;
  localparam int LANES = 8;
  localparam int ENTRY = 142;

  logic [CHANNELS-1:0][1:0]  band;
  logic [CHANNELS-1:0]       hard;
  logic [CHANNELS-1:0]       acquisition;
  logic [CHANNELS-1:0]       found;
  logic [CHANNELS-1:0][23:0] rate;
  logic [CHANNELS-1:0][23:0] phase;
  logic [CHANNELS-1:0][6:0]  pilot;
  logic [CHANNELS-1:0][4:0]  symbol;
  logic [CHANNELS-1:0]       pair;
  logic [CHANNELS-1:0][5:0]  pairs;
  logic [CHANNELS-1:0][3:0]  interval;
  logic [CHANNELS-1:0][15:0] hold_i0;
  logic [CHANNELS-1:0][15:0] hold_i1;
  logic [CHANNELS-1:0][15:0] hold_q0;
  logic [CHANNELS-1:0][15:0] hold_q1;
  logic [CHANNELS-1:0]       waiting;
  logic [CHANNELS-1:0]       ready;
  logic [CHANNELS-1:0]       sign0;
  logic [CHANNELS-1:0]       sign1;
  logic [CHANNELS-1:0]       ready_next;
  logic [6:0]                pick;
  logic [CHANNELS-1:0][ENTRY-1:0] entry;
  logic [LANES-1:0][ENTRY-1:0] lane_entry;
  logic [ENTRY-1:0]          selected;
  logic                      pick_valid;
  logic [1:0]                found_band;
  logic [22:0]               position;
  logic [1:0]                flags;
  logic [6:0]                found_pilot;

  // Read port: slot within each lane, then the lane
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      entry[c] = {band[c], hard[c], acquisition[c], found[c], rate[c], phase[c], pilot[c],
                  symbol[c], pair[c], pairs[c], interval[c], hold_i1[c], hold_i0[c],
                  hold_q1[c], hold_q0[c], sign1[c], sign0[c]};
    end
  end

  // Slots 12 to 15 never occur; they repeat slots 4 to 7 so the top level of the tree folds
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15:0][ENTRY-1:0] slot_entry;

    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      assign slot_entry[slot] = entry[SLOTS * lane + ((slot < SLOTS) ? slot : slot - 8)];
    end

    assign lane_entry[lane] = slot_entry[read_slot];
  end

  assign selected = lane_entry[read_lane];
  assign {read_band, read_hard, read_acquisition, read_found, read_rate, read_phase, read_pilot,
          read_symbol, read_pair, read_pairs, read_interval, read_hold_i, read_hold_q,
          read_sign} = selected;

  // The sync unit gives the next epoch's chip; keep the one before, as tap 0 advances it
  assign found_band = band[acq_done_channel];
  always_comb begin
    if (acq_done_phase != 7'd0) begin
      found_pilot = acq_done_phase - 7'd1;
    end else if (found_band == 2'd1 || found_band == 2'd2) begin
      found_pilot = 7'd99;
    end else begin
      found_pilot = 7'd24;
    end
  end

  // One data source for the position and flags, shared by all channels
  assign position = write_epoch ? {epoch_pilot, epoch_symbol, epoch_pair, epoch_pairs,
                                   epoch_interval}
                                : {write_data[6:0], write_data[12:8], write_data[16],
                                   write_data[29:24], write_data[23:20]};
  assign flags = write_epoch ? {epoch_acquisition, epoch_found} : {write_data[8], 1'b0};

  // Control and epoch state
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        band[c] <= 2'd0;
        hard[c] <= 1'b0;
        acquisition[c] <= 1'b0;
        found[c] <= 1'b0;
        rate[c] <= '0;
        pilot[c] <= 7'h7F;
        symbol[c] <= 5'h1F;
        pair[c] <= 1'b1;
        pairs[c] <= 6'h3F;
        interval[c] <= 4'hF;
      end else begin
        if (write_channel_valid && write_channel == 7'(c)) begin
          if (write_ctrl) begin
            band[c] <= write_data[1:0];
            hard[c] <= write_data[4];
          end
          if (write_ctrl || write_epoch) begin
            {acquisition[c], found[c]} <= flags;
          end
          if (write_rate) begin
            rate[c] <= write_data[23:0];
          end
          if (write_state || write_epoch) begin
            {pilot[c], symbol[c], pair[c], pairs[c], interval[c]} <= position;
          end
        end
        if (acq_done_valid && acq_done_channel == 7'(c) && acquisition[c]) begin
          pilot[c] <= found_pilot;
          found[c] <= 1'b1;
        end
      end
    end
  end

  // Aiding phase
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        phase[c] <= '0;
      end else if (phase_valid && phase_channel == 7'(c)) begin
        phase[c] <= phase_value;
      end
    end
  end

  // Data-prompt holds, written whole at the first epoch of a symbol, so no reset
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (update_valid && update_channel == 7'(c)) begin
        if (update_half) begin
          hold_i1[c] <= update_hold_i;
          hold_q1[c] <= update_hold_q;
        end else begin
          hold_i0[c] <= update_hold_i;
          hold_q0[c] <= update_hold_q;
        end
      end
    end
  end

  // Join flags
  always_comb begin
    ready_next = ready;
    if (join_take) begin
      ready_next[join_channel] = 1'b0;
    end
    if (update_valid && update_ready) begin
      ready_next[update_channel] = 1'b1;
    end
    if (decision_valid && waiting[decision_channel]) begin
      ready_next[decision_channel] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= '0;
      waiting <= '0;
      sign0 <= '0;
      sign1 <= '0;
    end else begin
      ready <= ready_next;
      if (update_valid && update_wait) begin
        waiting[update_channel] <= 1'b1;
      end
      if (decision_valid && waiting[decision_channel]) begin
        waiting[decision_channel] <= 1'b0;
        sign0[decision_channel] <= decision_sign0;
        sign1[decision_channel] <= decision_sign1;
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

  assign busy = |waiting || |ready;

endmodule
