// Secondary-code hypothesis update engine

module corr_secondary_sync_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [15:0]  pending,
  input  logic         start_hold,
  input  logic [15:0]  fresh,
  input  logic [4:0]   shift,
  input  logic [7:0]   epochs,
  input  logic [1:0]   context_code [16],
  input  logic [24:0]  code_e1_pilot,
  input  logic [99:0]  code_e5a_pilot,
  input  logic [99:0]  code_e5b_pilot,

  output logic         memory_enable,
  output logic         memory_write,
  output logic [7:0]   memory_address,
  output logic [127:0] memory_write_data,
  input  logic [127:0] memory_read_data,
  input  logic         grant,

  output logic         busy,
  output logic [3:0]   active_context,
  output logic         finish,
  output logic [6:0]   finish_phase,
  output logic [6:0]   finish_hypothesis,
  output logic [15:0]  finish_metric
);

  localparam logic [3:0] IDLE         = 4'd0;
  localparam logic [3:0] READ_STATE   = 4'd1;
  localparam logic [3:0] READ_PROMPT  = 4'd2;
  localparam logic [3:0] TAKE_PROMPT  = 4'd3;
  localparam logic [3:0] PREPARE      = 4'd4;
  localparam logic [3:0] ROW_READ     = 4'd5;
  localparam logic [3:0] ROW_TAKE     = 4'd6;
  localparam logic [3:0] ROW_UPDATE   = 4'd7;
  localparam logic [3:0] ROW_WRITE    = 4'd8;
  localparam logic [3:0] STATE_WRITE  = 4'd9;
  localparam logic [3:0] REPORT_WAIT  = 4'd10;
  localparam logic [3:0] REPORT_PHASE = 4'd11;
  localparam logic [3:0] REPORT       = 4'd12;


  logic [3:0]          state;
  logic [3:0]          pick;
  logic                first_epoch;
  logic                long_code;
  logic [6:0]          length;
  logic [3:0]          rows;
  logic [6:0]          position;
  logic [7:0]          count;
  logic                state_taken;
  logic                prompt_clk;
  logic                row_clk;
  logic [31:0]         prompt;
  logic [4:0]          shift_left;
  logic [15:0]         scaled;
  logic [6:0]          chip_index;
  logic                chip;
  logic [15:0]         scaled_negative;
  logic [15:0]         addend;
  logic                update_valid;
  logic [6:0]          update_hypothesis;
  logic                chip_e1;
  logic                chip_e5a;
  logic                chip_e5b;
  logic [1:0]          code_select;
  logic [3:0]          row;
  logic [2:0]          column;
  logic [127:0]        row_data;
  logic [15:0]         old_metric;
  logic [8:0]          low_sum;
  logic [8:0]          high_sum;
  logic [16:0]         sum;
  logic                half;
  logic                insert;
  logic [15:0]         new_metric;
  logic                track_valid;
  logic [6:0]          track_hypothesis;
  logic [15:0]         track_metric;
  logic [14:0]         track_magnitude;
  logic                take_valid;
  logic                take_better;
  logic                best_valid;
  logic [14:0]         best_magnitude;
  logic [6:0]          best_hypothesis;
  logic [15:0]         best_metric;
  logic [6:0]          position_next;
  logic [7:0]          phase_sum;

  // Serve the lowest pending context
  always_comb begin
    pick = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (pending[k]) begin
        pick = 4'(k);
      end
    end
  end

  assign length = long_code ? 7'd100 : 7'd25;
  assign rows = long_code ? 4'd13 : 4'd4;
  assign position_next = (position == length - 7'd1) ? 7'd0 : position + 7'd1;

  // Sequence one prompt
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if ((pending != 16'd0) && !start_hold) begin
            state <= READ_STATE;
          end
        end
        READ_STATE: begin
          if (grant) begin
            state <= READ_PROMPT;
          end
        end
        READ_PROMPT: begin
          if (grant) begin
            state <= TAKE_PROMPT;
          end
        end
        TAKE_PROMPT: begin
          state <= PREPARE;
        end
        PREPARE: begin
          if (shift_left == 5'd0) begin
            state <= ROW_READ;
          end
        end
        ROW_READ: begin
          if (grant) begin
            state <= ROW_TAKE;
          end
        end
        ROW_TAKE: begin
          state <= ROW_UPDATE;
        end
        ROW_UPDATE: begin
          if ((column == 3'd7) && insert) begin
            state <= ROW_WRITE;
          end
        end
        ROW_WRITE: begin
          if (grant) begin
            state <= (row == rows - 4'd1) ? STATE_WRITE : ROW_READ;
          end
        end
        STATE_WRITE: begin
          if (grant) begin
            state <= (count + 8'd1 == epochs) ? REPORT_WAIT : IDLE;
          end
        end
        REPORT_WAIT: begin
          state <= REPORT_PHASE;
        end
        REPORT_PHASE: begin
          state <= REPORT;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Latch the context
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      active_context <= pick;
      first_epoch <= fresh[pick];
      long_code <= (context_code[pick] != 2'd0);
      code_select <= context_code[pick];
    end
  end

  // Take the epoch count and code position from row 14
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_taken <= 1'b0;
    end else begin
      state_taken <= (state == READ_STATE) && grant;
    end
  end

  always_ff @(posedge clk) begin
    if (state_taken) begin
      position <= first_epoch ? 7'd0 : memory_read_data[6:0];
      count <= first_epoch ? 8'd0 : memory_read_data[15:8];
    end else if ((state == STATE_WRITE) && grant) begin
      position <= position_next;
      count <= count + 8'd1;
    end
  end

  // Scale the prompt by shifting one place a cycle
  corr_clock_gate u_gate_prompt (
    .clk         (clk),
    .enable      ((state == TAKE_PROMPT) || ((state == PREPARE) && (shift_left != 5'd0))),
    .test_enable (scan_en),
    .gated_clk   (prompt_clk)
  );

  always_ff @(posedge prompt_clk) begin
    if (state == TAKE_PROMPT) begin
      prompt <= memory_read_data[31:0];
      shift_left <= shift;
    end else begin
      prompt <= {prompt[31], prompt[31:1]};
      shift_left <= shift_left - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ($signed(prompt) > 32'sd32767) begin
      scaled <= 16'sd32767;
      scaled_negative <= -16'sd32767;
    end else if ($signed(prompt) < -32'sd32767) begin
      scaled <= -16'sd32767;
      scaled_negative <= 16'sd32767;
    end else begin
      scaled <= prompt[15:0];
      scaled_negative <= 16'd0 - prompt[15:0];
    end
  end

  // Look up the chip of the next metric, starting at the code position, and
  // sign the scaled prompt by it
  assign chip_e1 = (chip_index < 7'd25) ? code_e1_pilot[chip_index[4:0]] : 1'b0;
  assign chip_e5a = code_e5a_pilot[chip_index];
  assign chip_e5b = code_e5b_pilot[chip_index];

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      chip_index <= position;
    end else if ((state == ROW_TAKE) || (insert && (column != 3'd7))) begin
      chip_index <= (chip_index == length - 7'd1) ? 7'd0 : chip_index + 7'd1;
      addend <= chip ? scaled_negative : scaled;
    end
  end

  always_comb begin
    case (code_select)
      2'd0: chip = chip_e1;
      2'd1: chip = chip_e5a;
      default: chip = chip_e5b;
    endcase
  end

  // Update eight metrics of a row, two cycles each: add the low byte, then
  // add the high byte, clamp and shift the row through
  assign old_metric = first_epoch ? 16'd0 : row_data[15:0];
  assign insert = (state == ROW_UPDATE) && half;

  always_ff @(posedge clk) begin
    if (state != ROW_UPDATE) begin
      half <= 1'b0;
    end else begin
      half <= !half;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == ROW_UPDATE) && !half) begin
      low_sum <= {1'b0, old_metric[7:0]} + {1'b0, addend[7:0]};
    end
  end

  assign high_sum = {old_metric[15], old_metric[15:8]} + {addend[15], addend[15:8]} + {8'd0, low_sum[8]};
  assign sum = {high_sum, low_sum[7:0]};

  // Clamp to -32767..32767 by the top two bits of the sum
  always_comb begin
    if (sum[16:15] == 2'b01) begin
      new_metric = 16'sd32767;
    end else if ((sum[16:15] == 2'b10) || (sum[15:0] == 16'h8000)) begin
      new_metric = -16'sd32767;
    end else begin
      new_metric = sum[15:0];
    end
  end

  corr_clock_gate u_gate_row (
    .clk         (clk),
    .enable      ((state == ROW_TAKE) || insert),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (state == ROW_TAKE) begin
      row_data <= memory_read_data;
    end else begin
      row_data <= {new_metric, row_data[127:16]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      row <= 4'd0;
      column <= 3'd0;
    end else if (insert) begin
      column <= column + 3'd1;
    end else if ((state == ROW_WRITE) && grant) begin
      row <= row + 4'd1;
    end
  end

  // Track the largest magnitude over the code length: the magnitude one
  // cycle after the update, the comparison one cycle later and the new best
  // one cycle after that. Updates come at most every other cycle, so the
  // comparison always sees the best of all earlier updates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      track_valid <= 1'b0;
      take_valid <= 1'b0;
    end else begin
      update_valid <= insert && ({row, column} < length);
      track_valid <= update_valid;
      take_valid <= track_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      update_hypothesis <= {row, column};
    end
    if (update_valid) begin
      track_hypothesis <= update_hypothesis;
      track_metric <= row_data[127:112];
      track_magnitude <= row_data[127] ? 15'(16'd0 - row_data[127:112]) : row_data[126:112];
    end
  end

  always_ff @(posedge clk) begin
    take_better <= !best_valid || (track_magnitude > best_magnitude);
  end

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      best_valid <= 1'b0;
    end else if (take_valid && take_better) begin
      best_valid <= 1'b1;
    end
  end

  // A take never falls in PREPARE, so the best registers see only the take
  always_ff @(posedge clk) begin
    if (take_valid && take_better) begin
      best_magnitude <= track_magnitude;
      best_hypothesis <= track_hypothesis;
      best_metric <= track_metric;
    end
  end

  // Drive the memory port
  always_comb begin
    memory_enable = 1'b0;
    memory_write = 1'b0;
    memory_address = {active_context, row};
    memory_write_data = row_data;
    case (state)
      READ_STATE: begin
        memory_enable = 1'b1;
        memory_address = {active_context, 4'hE};
      end
      READ_PROMPT: begin
        memory_enable = 1'b1;
        memory_address = {active_context, 4'hF};
      end
      ROW_READ: begin
        memory_enable = 1'b1;
      end
      ROW_WRITE: begin
        memory_enable = 1'b1;
        memory_write = 1'b1;
      end
      STATE_WRITE: begin
        memory_enable = 1'b1;
        memory_write = 1'b1;
        memory_address = {active_context, 4'hE};
        memory_write_data = {row_data[127:16], count + 8'd1, 1'b0, position_next};
      end
      default: begin
      end
    endcase
  end

  // Report the phase of the next epoch from registers, after the last best
  // has been taken
  assign phase_sum = {1'b0, best_hypothesis} + {1'b0, position};

  always_ff @(posedge clk) begin
    if (state == REPORT_PHASE) begin
      finish_phase <= (phase_sum >= {1'b0, length}) ? 7'(phase_sum - {1'b0, length}) : phase_sum[6:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= (state == REPORT_PHASE);
    end
  end

  assign busy = (state != IDLE);
  assign finish_hypothesis = best_hypothesis;
  assign finish_metric = best_metric;

endmodule
