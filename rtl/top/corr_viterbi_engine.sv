// Viterbi pair engine

module corr_viterbi_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [6:0]   head_channel,
  input  logic [2:0]   head_symbol0,
  input  logic [2:0]   head_symbol1,
  output logic         pop,

  input  logic         invert,
  input  logic [6:0]   threshold,

  input  logic         command_valid,
  input  logic         command_status,
  input  logic [6:0]   command_channel,
  output logic         command_done,
  output logic [15:0]  command_data,

  output logic         decision_load,
  output logic [6:0]   decision_channel,
  output logic         decision_sign0,
  output logic         decision_sign1,

  input  logic         trace_busy,
  output logic         trace_start,
  output logic [6:0]   trace_channel,
  output logic [4:0]   trace_step,
  output logic [5:0]   trace_state,
  output logic         trace_align,

  output logic [2:0]   metric_enable,
  output logic         metric_write,
  output logic [7:0]   metric_address,
  output logic [63:0]  metric_write_data,
  input  logic [63:0]  metric_read_data,

  output logic [2:0]   survivor_enable,
  output logic         survivor_write,
  output logic [7:0]   survivor_address,
  output logic [255:0] survivor_write_data,
  input  logic [255:0] survivor_read_data,

  output logic         sweeping,
  output logic         idle
);

  localparam logic [2:0] SWEEP  = 3'd0;
  localparam logic [2:0] IDLE   = 3'd1;
  localparam logic [2:0] PAIR   = 3'd2;
  localparam logic [2:0] CLEAR  = 3'd3;
  localparam logic [2:0] STATUS = 3'd4;

  // Pair schedule
  localparam logic [4:0] FETCH_FIRST  = 5'd0;
  localparam logic [4:0] FETCH_LAST   = 5'd1;
  localparam logic [4:0] LOOP_FIRST   = 5'd2;
  localparam logic [4:0] DECIDE       = 5'd23;
  localparam logic [4:0] WRITE_LAST   = 5'd24;
  localparam logic [4:0] SURVIVOR_GET = 5'd25;
  localparam logic [4:0] SURVIVOR_PUT = 5'd26;
  localparam logic [4:0] FINISH       = 5'd27;

  // Generator polynomials, bit 6 is the current input
  localparam logic [6:0] G1 = 7'o171;
  localparam logic [6:0] G2 = 7'o133;

  logic [2:0]   mode;
  logic [4:0]   count;
  logic [7:0]   sweep_row;
  logic         looping;
  logic [1:0]   beat;
  logic [2:0]   pass;
  logic [1:0]   index;
  logic [1:0]   done_index;
  logic         reading;
  logic         writing;
  logic [6:0]   channel;
  logic [2:0]   symbol0;
  logic [2:0]   symbol1;
  logic [4:0]   step;
  logic [2:0]   held;
  logic         align;
  logic [6:0]   start;
  logic [1:0]   phases;
  logic [1:0]   next_phases;
  logic [7:0]   low_spare;
  logic         settling;
  logic         pair_invert;
  logic [6:0]   pair_threshold;
  logic         read_issued;
  logic [63:0]  old_row;
  logic [27:0]  low_first;
  logic [27:0]  high_first;
  logic [27:0]  low_second;
  logic [27:0]  high_second;
  logic [27:0]  high_held;
  logic [27:0]  low_new;
  logic [27:0]  high_new;
  logic [3:0]   low_decisions;
  logic [3:0]   high_decisions;
  logic [2:0]   nibble;
  logic [63:0]  decisions;
  logic [7:0]   last_spare;
  logic [6:0]   best_metric;
  logic [5:0]   best_state;
  logic [2:0]   first_symbol;
  logic [2:0]   second_symbol;
  logic         best_decision;
  logic [6:0]   best_register;
  logic         sign1;
  logic         sign2;
  logic [6:0]   growth;
  logic [1:0]   rotation;
  logic [2:0]   read_row;
  logic [2:0]   write_row;
  logic [3:0]   slot_match;
  logic         pair_start;
  logic         command_start;
  logic         stall;
  logic         row_clk;
  logic         first_clk;
  logic         second_clk;

  // Physical row of a logical metric row; the map advances once a step
  function automatic logic [2:0] physical(input logic [1:0] turn, input logic [2:0] row);
    logic [2:0] result;
    case ({turn, row})
      5'b01_001: result = 3'd3;
      5'b01_010: result = 3'd5;
      5'b01_011: result = 3'd6;
      5'b01_100: result = 3'd1;
      5'b01_101: result = 3'd2;
      5'b01_110: result = 3'd4;
      5'b10_001: result = 3'd6;
      5'b10_011: result = 3'd4;
      5'b10_100: result = 3'd3;
      5'b10_110: result = 3'd1;
      5'b11_001: result = 3'd4;
      5'b11_010: result = 3'd5;
      5'b11_011: result = 3'd1;
      5'b11_100: result = 3'd6;
      5'b11_101: result = 3'd2;
      5'b11_110: result = 3'd3;
      default:   result = row;
    endcase
    return result;
  endfunction

  // Branch cost of one symbol: its magnitude when the sign disagrees
  function automatic logic [2:0] symbol_cost(input logic bit_value, input logic [2:0] symbol);
    logic [2:0] magnitude;
    magnitude = symbol[2] ? (3'd0 - symbol) : symbol;
    if (bit_value != symbol[2]) begin
      return magnitude;
    end
    return 3'd0;
  endfunction

  assign pair_start = (mode == IDLE) && head_valid;
  assign command_start = (mode == IDLE) && !head_valid && command_valid && !trace_busy;
  assign pop = pair_start;

  // Hold the survivor read while a traceback owns the macros
  assign stall = (mode == PAIR) && (count == SURVIVOR_GET) && trace_busy;

  // Sequence the modes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= SWEEP;
      count <= 5'd0;
      sweep_row <= 8'd0;
    end else begin
      case (mode)
        SWEEP: begin
          sweep_row <= sweep_row + 8'd1;
          if (sweep_row == 8'd255) begin
            mode <= IDLE;
          end
        end
        IDLE: begin
          count <= 5'd0;
          if (pair_start) begin
            mode <= PAIR;
          end else if (command_start) begin
            mode <= command_status ? STATUS : CLEAR;
          end
        end
        PAIR: begin
          if (!stall) begin
            count <= count + 5'd1;
          end
          if (count == FINISH) begin
            mode <= IDLE;
          end
        end
        CLEAR: begin
          count <= count + 5'd1;
          if (count == 5'd7) begin
            mode <= IDLE;
          end
        end
        default: begin
          count <= count + 5'd1;
          if (count == 5'd4) begin
            mode <= IDLE;
          end
        end
      endcase
    end
  end

  // Step through the four row pairs, four beats each: two reads, then the
  // two writes of the previous row pair from registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      looping <= 1'b0;
      beat <= 2'd0;
      pass <= 3'd0;
    end else if ((mode == PAIR) && (count == LOOP_FIRST)) begin
      looping <= 1'b1;
      beat <= 2'd0;
      pass <= 3'd0;
    end else if (looping) begin
      beat <= beat + 2'd1;
      if (beat == 2'd3) begin
        pass <= pass + 3'd1;
      end
      if ((pass == 3'd4) && (beat == 2'd2)) begin
        looping <= 1'b0;
      end
    end
  end

  assign index = pass[1:0];
  assign done_index = 2'(pass - 3'd1);
  assign reading = looping && !pass[2];
  assign writing = looping && (pass != 3'd0);

  // Latch the pair or the command
  always_ff @(posedge clk) begin
    if (pair_start) begin
      channel <= head_channel;
      symbol0 <= head_symbol0;
      symbol1 <= head_symbol1;
    end else if (command_start) begin
      channel <= command_channel;
    end
  end

  // Hold INVERT and THRESHOLD from the cycle that takes the pair. Loading in
  // every idle cycle keeps the pending search's pair_start off these enables.
  always_ff @(posedge clk) begin
    if (mode == IDLE) begin
      pair_invert <= invert;
      pair_threshold <= threshold;
    end
  end

  // Register every metric row read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= (metric_enable != 3'd0) && !metric_write;
    end
  end

  corr_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    old_row <= metric_read_data;
  end

  // Take the channel state from the spare bytes of rows 0 and 7
  always_ff @(posedge clk) begin
    if (mode == PAIR) begin
      if (count == 5'd2) begin
        step <= old_row[60:56];
        held <= old_row[63:61];
      end
      if (count == 5'd3) begin
        align <= old_row[63];
        start <= old_row[62:56];
      end
      if (count == 5'd6) begin
        phases <= old_row[57:56];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mode == STATUS) begin
      if (count == 5'd2) begin
        command_data[7:0] <= old_row[63:56];
      end
      if (count == 5'd3) begin
        command_data[15:8] <= old_row[63:56];
      end
    end
  end

  assign command_done = ((mode == STATUS) && (count == 5'd4)) || ((mode == CLEAR) && (count == 5'd7));

  // Choose the symbols of the step
  assign first_symbol = align ? held : symbol0;
  assign second_symbol = align ? symbol0 : symbol1;

  // Add, compare and select four butterflies of the held row
  for (genvar b = 0; b < 4; b++) begin : g_butterfly
    logic [4:0] group;
    logic [1:0] branch;
    logic [2:0] cost_match;
    logic [2:0] cost_cross;

    // Cost the even state's zero branch and its complement a beat ahead
    assign group = {index, beat == 2'd2, 2'(b)};
    assign branch[1] = ^({1'b0, group, 1'b0} & G1);
    assign branch[0] = (^({1'b0, group, 1'b0} & G2)) ^ pair_invert;

    always_ff @(posedge clk) begin
      if (reading && ((beat == 2'd1) || (beat == 2'd2))) begin
        cost_match <= symbol_cost(branch[1], first_symbol) + symbol_cost(branch[0], second_symbol);
        cost_cross <= symbol_cost(!branch[1], first_symbol) + symbol_cost(!branch[0], second_symbol);
      end
    end

    corr_viterbi_butterfly u_butterfly (
      .metric_even   (old_row[14*b+6 -: 7]),
      .metric_odd    (old_row[14*b+13 -: 7]),
      .cost_match    (cost_match),
      .cost_cross    (cost_cross),
      .low_metric    (low_new[7*b+6 -: 7]),
      .low_decision  (low_decisions[b]),
      .high_metric   (high_new[7*b+6 -: 7]),
      .high_decision (high_decisions[b])
    );
  end

  corr_clock_gate u_gate_first (
    .clk         (clk),
    .enable      (reading && (beat == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  corr_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (reading && (beat == 2'd3)),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge first_clk) begin
    low_first <= low_new;
    high_first <= high_new;
  end

  always_ff @(posedge second_clk) begin
    low_second <= low_new;
    high_second <= high_new;
    high_held <= high_first;
  end

  // Collect the decisions by state number. Each nibble has its own decoded
  // enable in place of a variable part-select, because Yosys writes that
  // select out as a read at a negative offset, which Verilator 5.046 wraps.
  assign nibble = {index, beat[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decisions <= 64'd0;
    end else if (command_start) begin
      decisions <= 64'd0;
    end else if (reading && beat[1]) begin
      for (int n = 0; n < 8; n++) begin
        if (nibble == 3'(n)) begin
          decisions[4*n +: 4] <= low_decisions;
          decisions[32+4*n +: 4] <= high_decisions;
        end
      end
    end
  end

  // Search the new metrics as they are produced
  corr_viterbi_best u_best (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (pair_start),
    .candidate_valid ((reading && (beat == 2'd3)) || (writing && (beat == 2'd0))),
    .candidate_low   ((beat == 2'd3) ? low_first : low_second),
    .candidate_high  ((beat == 2'd3) ? high_first : high_second),
    .candidate_base  ((beat == 2'd3) ? {index, 1'b0} : {done_index, 1'b1}),
    .best_metric     (best_metric),
    .best_state      (best_state)
  );

  // Re-encode the branch into the best state
  assign best_decision = decisions[best_state];
  assign best_register = {best_state, best_decision};
  assign sign1 = ^(best_register & G1);
  assign sign2 = (^(best_register & G2)) ^ pair_invert;
  assign growth = best_metric - start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_load <= 1'b0;
    end else begin
      decision_load <= (mode == PAIR) && (count == DECIDE);
    end
  end

  always_ff @(posedge clk) begin
    if ((mode == PAIR) && (count == DECIDE)) begin
      decision_channel <= channel;
      decision_sign0 <= align ? sign2 : sign1;
      decision_sign1 <= align ? symbol1[2] : sign2;
    end
  end

  // Judge the pair phase at the end of every window of 16 steps, except in
  // the two windows after a move, while the survivors re-converge
  assign settling = (align != phases[0]) || (phases[0] != phases[1]);
  assign next_phases = (step[3:0] == 4'd15) ? {phases[0], align} : phases;

  always_ff @(posedge clk) begin
    if ((mode == PAIR) && (count == DECIDE)) begin
      if (step[3:0] == 4'd15) begin
        last_spare <= {align ^ (!settling && (growth > pair_threshold)), best_metric};
      end else begin
        last_spare <= {align, start};
      end
    end
  end

  // Drive the path metric port
  assign rotation = step[1:0];
  assign read_row = physical(rotation, {index, beat[0]});

  always_comb begin
    case (done_index)
      2'd0: write_row = physical(rotation, (beat == 2'd2) ? 3'd0 : 3'd1);
      2'd1: write_row = physical(rotation, (beat == 2'd2) ? 3'd3 : 3'd2);
      2'd2: write_row = physical(rotation, (beat == 2'd2) ? 3'd5 : 3'd4);
      default: write_row = physical(rotation, 3'd6);
    endcase
  end

  // Fill the spare byte of a low row: the state in row 0, the phases in row 1
  always_comb begin
    case (done_index)
      2'd0: low_spare = {symbol1, step + 5'd1};
      2'd1: low_spare = {6'd0, next_phases};
      default: low_spare = 8'd0;
    endcase
  end

  always_comb begin
    metric_enable = 3'd0;
    metric_write = 1'b0;
    metric_address = {channel[4:0], 3'd0};
    metric_write_data = 64'd0;
    case (mode)
      SWEEP: begin
        metric_enable = 3'b111;
        metric_write = 1'b1;
        metric_address = sweep_row;
      end
      CLEAR: begin
        metric_enable[channel[6:5]] = 1'b1;
        metric_write = 1'b1;
        metric_address = {channel[4:0], count[2:0]};
      end
      STATUS: begin
        if (count == 5'd0) begin
          metric_enable[channel[6:5]] = 1'b1;
        end
        if (count == 5'd1) begin
          metric_enable[channel[6:5]] = 1'b1;
          metric_address = {channel[4:0], 3'd7};
        end
      end
      PAIR: begin
        if (count == FETCH_FIRST) begin
          metric_enable[channel[6:5]] = 1'b1;
        end
        if (count == FETCH_LAST) begin
          metric_enable[channel[6:5]] = 1'b1;
          metric_address = {channel[4:0], 3'd7};
        end
        if (reading && !beat[1]) begin
          metric_enable[channel[6:5]] = 1'b1;
          metric_address = {channel[4:0], read_row};
        end
        if (writing && (beat == 2'd2)) begin
          metric_enable[channel[6:5]] = 1'b1;
          metric_write = 1'b1;
          metric_address = {channel[4:0], write_row};
          metric_write_data = {low_spare, low_second, low_first};
        end
        if (writing && (beat == 2'd3) && (done_index != 2'd3)) begin
          metric_enable[channel[6:5]] = 1'b1;
          metric_write = 1'b1;
          metric_address = {channel[4:0], write_row};
          metric_write_data = {8'd0, high_second, high_held};
        end
        if (count == WRITE_LAST) begin
          metric_enable[channel[6:5]] = 1'b1;
          metric_write = 1'b1;
          metric_address = {channel[4:0], 3'd7};
          metric_write_data = {last_spare, high_second, high_held};
        end
      end
      default: begin
      end
    endcase
  end

  // Drive the survivor port: merge the step into its row, or clear rows
  always_comb begin
    slot_match = 4'd0;
    slot_match[step[1:0]] = 1'b1;
    if (mode != PAIR) begin
      slot_match = 4'hF;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_merge
    assign survivor_write_data[64*k +: 64] = slot_match[k] ? decisions : survivor_read_data[64*k +: 64];
  end

  always_comb begin
    survivor_enable = 3'd0;
    survivor_write = 1'b0;
    survivor_address = {channel[4:0], step[4:2]};
    case (mode)
      SWEEP: begin
        survivor_enable = 3'b111;
        survivor_write = 1'b1;
        survivor_address = sweep_row;
      end
      CLEAR: begin
        survivor_enable[channel[6:5]] = 1'b1;
        survivor_write = 1'b1;
        survivor_address = {channel[4:0], count[2:0]};
      end
      PAIR: begin
        if ((count == SURVIVOR_GET) && !trace_busy) begin
          survivor_enable[channel[6:5]] = 1'b1;
        end
        if (count == SURVIVOR_PUT) begin
          survivor_enable[channel[6:5]] = 1'b1;
          survivor_write = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // Start a traceback after the fourth step of a survivor row
  assign trace_start = (mode == PAIR) && (count == FINISH) && (step[1:0] == 2'd3);
  assign trace_channel = channel;
  assign trace_step = step;
  assign trace_state = best_state;
  assign trace_align = align;

  assign sweeping = (mode == SWEEP);
  assign idle = (mode == IDLE);

endmodule
