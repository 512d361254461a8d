// Sample router and turn sequencer

module corr_router #(
  parameter int TURN_CYCLES  = 12,
  parameter int DRAIN_CYCLES = 28
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_reset_n,

  // Settings
  input  logic        run,
  input  logic [4:0]  start_level,
  input  logic [4:0]  skip_level,
  input  logic [31:0] sync_turn,
  input  logic        sync_arm,

  // FIFO read side
  input  logic [4:0]  level,
  input  logic [32:0] head,
  output logic        pop,

  // Mode controller
  input  logic        halt,
  input  logic        resume,
  output logic        idle,

  // Top sample register
  output logic        sample_start,
  output logic [31:0] sample_data,
  output logic        sample_rate,
  output logic [3:0]  sample_skip,
  output logic        sample_sync,

  // Status
  output logic [31:0] turn_count,
  output logic [15:0] skip_count,
  output logic        sync_armed,
  output logic        running,
  output logic        sync_issued,

  // Skip report
  output logic        skip_event,
  output logic [31:0] skip_event_turn,
  output logic [2:0]  skip_event_discarded,
  output logic [3:0]  skip_event_steps,
  output logic        skip_event_resume
);

  typedef enum logic [1:0] {
    WAIT_LEVEL,
    TURNING,
    DISCARDING,
    SKIPPING
  } state_t;

  state_t      state;
  logic [5:0]  timer;
  logic        turn_due;
  logic        resume_pending;
  logic [4:0]  level_after;
  logic [4:0]  arrivals;
  logic [5:0]  excess;
  logic [2:0]  resume_take;
  logic [2:0]  level_take;
  logic [2:0]  discard_left;
  logic [2:0]  discard_total;
  logic [3:0]  steps;
  logic        discard_resume;
  logic        sync_match;
  logic        sync_deferred;
  logic        sync_fire;
  logic        start_normal;
  logic        start_discard;
  logic        resume_empty;
  logic [2:0]  take;

  assign turn_due = (timer >= 6'(TURN_CYCLES));
  assign idle = (state != DISCARDING) && (state != SKIPPING) && (timer >= 6'(DRAIN_CYCLES));
  assign running = (state != WAIT_LEVEL);

  // Count the samples that came in since the last pop
  assign arrivals = (level > level_after) ? (level - level_after) : 5'd0;
  assign resume_take = (arrivals > 5'd4) ? 3'd4 : arrivals[2:0];

  // Bring the level back to one below the start level
  assign excess = {1'b0, level} + 6'd1 - {1'b0, start_level};

  always_comb begin
    if (excess[5] || (excess == 6'd0)) begin
      level_take = 3'd1;
    end else if (excess > 6'd4) begin
      level_take = 3'd4;
    end else begin
      level_take = excess[2:0];
    end
    if ({2'd0, level_take} > level) begin
      level_take = level[2:0];
    end
  end

  // Pick the next turn
  always_comb begin
    start_normal = 1'b0;
    start_discard = 1'b0;
    resume_empty = 1'b0;
    take = level_take;
    if (run && turn_due && !halt) begin
      if (state == WAIT_LEVEL) begin
        start_normal = (level >= start_level) && (level != 5'd0);
      end else if (state == TURNING) begin
        if (resume_pending || resume) begin
          take = resume_take;
          start_discard = (resume_take != 3'd0);
          resume_empty = (resume_take == 3'd0);
        end else if (level > skip_level) begin
          start_discard = (level_take != 3'd0);
        end else begin
          start_normal = (level != 5'd0);
        end
      end
    end
  end

  assign sync_fire = sync_armed && (sync_match || sync_deferred);

  // Pop on a normal start, while discarding, and to flush while stopped
  always_comb begin
    if (state == DISCARDING) begin
      pop = 1'b1;
    end else if (start_normal) begin
      pop = 1'b1;
    end else if (!run && (state == WAIT_LEVEL) && fifo_reset_n) begin
      pop = (level != 5'd0);
    end else begin
      pop = 1'b0;
    end
  end

  // Sequence the turns
  always_ff @(posedge clk) begin
    if (!rst_n || !fifo_reset_n) begin
      state <= WAIT_LEVEL;
      resume_pending <= 1'b0;
      discard_left <= 3'd0;
      discard_total <= 3'd0;
      discard_resume <= 1'b0;
      steps <= 4'd0;
      level_after <= 5'd0;
    end else begin
      if (resume && (state != WAIT_LEVEL)) begin
        resume_pending <= 1'b1;
      end

      case (state)
        WAIT_LEVEL: begin
          if (start_normal) begin
            state <= TURNING;
            level_after <= level - 5'd1;
          end
        end

        TURNING: begin
          if (!run) begin
            state <= WAIT_LEVEL;
            resume_pending <= 1'b0;
          end else if (start_normal) begin
            level_after <= level - 5'd1;
          end else if (resume_empty) begin
            resume_pending <= 1'b0;
          end else if (start_discard) begin
            state <= DISCARDING;
            discard_left <= take;
            discard_total <= take;
            discard_resume <= resume_pending || resume;
            resume_pending <= 1'b0;
            steps <= 4'd0;
          end
        end

        DISCARDING: begin
          steps <= steps + 4'd1 + {3'd0, head[32]};
          discard_left <= discard_left - 3'd1;
          if (discard_left == 3'd1) begin
            state <= SKIPPING;
          end
        end

        SKIPPING: begin
          state <= TURNING;
          level_after <= level;
        end

        default: begin
          state <= WAIT_LEVEL;
        end
      endcase
    end
  end

  // Space the turns
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= 6'h3F;
    end else if (start_normal || (state == SKIPPING)) begin
      timer <= 6'd1;
    end else if (timer != 6'h3F) begin
      timer <= timer + 6'd1;
    end
  end

  // Load the top sample register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_start <= 1'b0;
      sample_sync <= 1'b0;
      sample_skip <= 4'd0;
    end else begin
      sample_start <= start_normal || (state == SKIPPING);
      sample_sync <= start_normal && sync_fire;
      if (start_normal) begin
        sample_skip <= 4'd0;
      end else if (state == SKIPPING) begin
        sample_skip <= steps;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_normal) begin
      sample_data <= head[31:0];
      sample_rate <= head[32];
    end else if (state == SKIPPING) begin
      sample_data <= 32'd0;
      sample_rate <= 1'b0;
    end
  end

  // Count turns and skips
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_count <= 32'd0;
      skip_count <= 16'd0;
    end else begin
      if (start_normal || (state == SKIPPING)) begin
        turn_count <= turn_count + 32'd1;
      end
      if (state == SKIPPING) begin
        skip_count <= skip_count + 16'd1;
      end
    end
  end

  // Arm and fire the sync turn
  always_ff @(posedge clk) begin
    sync_match <= (turn_count == sync_turn);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_armed <= 1'b0;
      sync_deferred <= 1'b0;
      sync_issued <= 1'b0;
    end else begin
      sync_issued <= start_normal && sync_fire;
      if (sync_arm) begin
        sync_armed <= 1'b1;
        sync_deferred <= 1'b0;
      end else if (start_normal && sync_fire) begin
        sync_armed <= 1'b0;
        sync_deferred <= 1'b0;
      end else if ((state == SKIPPING) && sync_armed && sync_match) begin
        sync_deferred <= 1'b1;
      end
    end
  end

  // Report each skip turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_event <= 1'b0;
    end else begin
      skip_event <= (state == SKIPPING);
    end
  end

  always_ff @(posedge clk) begin
    if (state == SKIPPING) begin
      skip_event_turn <= turn_count;
      skip_event_discarded <= discard_total;
      skip_event_steps <= steps;
      skip_event_resume <= discard_resume;
    end
  end

endmodule
