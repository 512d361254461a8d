// Closed-buffer readout and result register

module corr_collector_readout
  import corr_collector_pkg::*;
#(
  parameter int SUMS = 5
) (
  input  logic         clk,
  input  logic         rst_n,

  // Buffer closed after its last join
  input  logic         close_valid,
  input  logic [6:0]   close_channel,
  input  logic         close_buffer,
  input  logic [3:1]   close_interval,

  // First epoch of an interval in a buffer
  input  logic         reuse_valid,
  input  logic [6:0]   reuse_channel,
  input  logic         reuse_buffer,
  output logic         overrun,

  // Readout operations into the pipeline
  output logic         read_valid,
  output logic [6:0]   read_channel,
  output logic [2:0]   read_lane,
  output logic [3:0]   read_slot,
  output logic         read_buffer,
  output logic [3:0]   read_interval,
  output logic [2:0]   read_index,
  input  logic         read_taken,

  // Sum word from the add stage
  input  logic         load_valid,
  input  logic [127:0] load_data,

  output logic         result_valid,
  output logic [127:0] result_data,
  input  logic         result_ready
);

  localparam int CHANNELS = 96;

  logic [2*CHANNELS-1:0]    pending;
  logic [2*CHANNELS-1:0]    pending_next;
  logic [CHANNELS-1:0]      newer;
  logic [CHANNELS-1:0]      closed;
  logic                     active;
  logic                     in_flight;
  logic [6:0]               pick;
  logic                     pick_valid;
  logic [6:0]               chosen;
  logic [CHANNELS-1:0]      chosen_select;
  logic [CHANNELS-1:0]      pending_a;
  logic [CHANNELS-1:0]      pending_b;
  logic                     chosen_a;
  logic                     chosen_b;
  logic                     chosen_newer;
  logic                     chosen_buffer;
  logic [2*CHANNELS-1:0][3:1] closed_count;
  logic [3:1]               chosen_count_a;
  logic [3:1]               chosen_count_b;
  logic                     reuse_pending;
  logic                     reuse_active;
  logic                     reuse_start;
  logic                     dropped;
  logic                     chosen_valid;
  logic                     start;

  // Pick the lowest channel with a closed buffer, its older buffer first
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      closed[c] = pending[2 * c] || pending[2 * c + 1];
    end
  end

  corr_first_set #(
    .WIDTH (CHANNELS)
  ) u_pick (
    .request (closed),
    .found   (pick_valid),
    .index   (pick)
  );


  // Remember which buffer of each channel closed last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      newer <= '0;
    end else if (close_valid) begin
      newer[close_channel] <= close_buffer;
    end
  end

  // Keep the interval count of each closed buffer. Bit 0 of a count is its buffer, so only
  // bits 3:1 come in and are stored.
  always_ff @(posedge clk) begin
    if (close_valid) begin
      closed_count[{close_channel, close_buffer}] <= close_interval;
    end
  end

  // Register the pick, then choose its buffer. The pick rests for a cycle after a start,
  // and a buffer dropped in the meantime is no longer pending.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen_valid <= 1'b0;
    end else begin
      chosen_valid <= pick_valid && !start;
    end
  end

  // Keep the pick also as a one-hot select, so that its flags are read by an AND-OR tree
  // and cleared without a decoder behind the read
  always_ff @(posedge clk) begin
    chosen <= pick;
    for (int c = 0; c < CHANNELS; c++) begin
      chosen_select[c] <= pick == 7'(c);
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      pending_a[c] = pending[2 * c];
      pending_b[c] = pending[2 * c + 1];
    end
  end

  assign chosen_a = |(chosen_select & pending_a);
  assign chosen_b = |(chosen_select & pending_b);
  assign chosen_newer = |(chosen_select & newer);
  assign chosen_buffer = (chosen_a && chosen_b) ? !chosen_newer : chosen_b;
  assign start = !active && chosen_valid && (chosen_a || chosen_b);

  // Closed counts of the chosen channel
  always_comb begin
    chosen_count_a = '0;
    chosen_count_b = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      chosen_count_a = chosen_count_a | ({3{chosen_select[c]}} & closed_count[2 * c]);
      chosen_count_b = chosen_count_b | ({3{chosen_select[c]}} & closed_count[2 * c + 1]);
    end
  end

  // A buffer that reopens takes back its readout, whether pending, starting in this cycle or
  // under way. The reuse comes from stage two, where no readout word of its channel can be
  // decided, so the words already decided read the closed interval's rows.
  assign reuse_pending = reuse_valid && pending[{reuse_channel, reuse_buffer}];
  assign reuse_active = reuse_valid && active && reuse_channel == read_channel
                        && reuse_buffer == read_buffer;
  assign reuse_start = reuse_valid && reuse_channel == chosen && reuse_buffer == chosen_buffer;

  // Pending flags
  always_comb begin
    pending_next = pending;
    for (int c = 0; c < CHANNELS; c++) begin
      if (start && chosen_select[c] && !chosen_buffer) begin
        pending_next[2 * c] = 1'b0;
      end
      if (start && chosen_select[c] && chosen_buffer) begin
        pending_next[2 * c + 1] = 1'b0;
      end
    end
    if (reuse_pending) begin
      pending_next[{reuse_channel, reuse_buffer}] = 1'b0;
    end
    if (close_valid) begin
      pending_next[{close_channel, close_buffer}] = 1'b1;
    end
  end

  assign dropped = reuse_pending || reuse_active;

  // Count a dropped readout one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      overrun <= 1'b0;
    end else begin
      pending <= pending_next;
      overrun <= dropped;
    end
  end

  // Step through the sums of one buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      read_channel <= '0;
      read_lane <= '0;
      read_slot <= '0;
      read_buffer <= 1'b0;
      read_interval <= '0;
      read_index <= '0;
    end else if (start) begin
      active <= !reuse_start;
      read_channel <= chosen;
      read_lane <= lane_of(chosen);
      read_slot <= slot_of(chosen);
      read_buffer <= chosen_buffer;
      read_interval <= {chosen_buffer ? chosen_count_b : chosen_count_a, chosen_buffer};
      read_index <= '0;
    end else if (reuse_active) begin
      active <= 1'b0;
    end else if (read_taken) begin
      if (read_index == 3'(SUMS - 1)) begin
        active <= 1'b0;
      end
      read_index <= read_index + 3'd1;
    end
  end

  // Issue one sum at a time, only into a free result register
  assign read_valid = active && !in_flight && !result_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else if (read_taken) begin
      in_flight <= 1'b1;
    end else if (load_valid) begin
      in_flight <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_data <= '0;
    end else if (load_valid) begin
      result_valid <= 1'b1;
      result_data <= load_data;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

endmodule
