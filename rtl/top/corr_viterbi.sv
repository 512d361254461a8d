// Viterbi decoder

module corr_viterbi (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         symbol_valid,
  input  logic [6:0]   symbol_channel,
  input  logic [15:0]  symbol_soft0,
  input  logic [15:0]  symbol_soft1,

  output logic         decision_valid,
  output logic [6:0]   decision_channel,
  output logic         decision_sign0,
  output logic         decision_sign1,

  input  logic         reg_request,
  input  logic         reg_write,
  input  logic [15:0]  reg_address,
  input  logic [31:0]  reg_write_data,
  output logic         reg_ack,
  output logic [31:0]  reg_read_data,
  output logic         reg_error,

  output logic         result_valid,
  output logic [127:0] result_data,
  input  logic         result_ready
);

  localparam logic [15:0] VIT_CONTROL = 16'h0100;
  localparam logic [15:0] VIT_STATUS  = 16'h0104;

  logic [3:0]   shift;
  logic         invert;
  logic [6:0]   threshold;
  logic [7:0]   overrun_count;

  logic         head_valid;
  logic [6:0]   head_channel;
  logic [2:0]   head_symbol0;
  logic [2:0]   head_symbol1;
  logic         pop;
  logic         overrun;
  logic         pending_empty;

  logic         command_valid;
  logic         command_status;
  logic [6:0]   command_channel;
  logic         command_done;
  logic [15:0]  command_data;

  logic         trace_busy;
  logic         trace_start;
  logic [6:0]   trace_channel;
  logic [4:0]   trace_step;
  logic [5:0]   trace_state;
  logic         trace_align;
  logic         trace_read;
  logic [1:0]   trace_macro;
  logic [7:0]   trace_address;
  logic         word_load;
  logic [6:0]   word_channel;
  logic [4:0]   word_step;
  logic         word_align;
  logic [3:0]   word_bits;
  logic         word_accept;
  logic [16:0]  word_entry [4];
  logic [1:0]   word_write;
  logic [1:0]   word_read;
  logic [2:0]   word_count;
  logic [7:0]   dropped_count;

  logic [2:0]   engine_metric_enable;
  logic         metric_write;
  logic [7:0]   metric_address;
  logic [63:0]  metric_write_data;
  logic [63:0]  metric_read [3];
  logic [63:0]  metric_read_data;
  logic [2:0]   metric_macro;

  logic [2:0]   engine_survivor_enable;
  logic         engine_survivor_write;
  logic [7:0]   engine_survivor_address;
  logic [2:0]   survivor_enable;
  logic         survivor_write;
  logic [7:0]   survivor_address;
  logic [255:0] survivor_write_data;
  logic [255:0] survivor_read [3];
  logic [255:0] survivor_read_data;
  logic [2:0]   survivor_macro;

  logic         sweeping;
  logic         engine_idle;
  logic         idle;

  logic         request;
  logic         request_write;
  logic [15:0]  request_address;
  logic [11:0]  request_data;
  logic         unused_data;
  logic         channel_hit;
  logic         waiting;
  logic         answer;
  logic [31:0]  answer_data;

  // Hold one pair a channel until the engine takes it
  corr_viterbi_pending u_pending (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .symbol_valid    (symbol_valid),
    .symbol_channel  (symbol_channel),
    .symbol_soft0    (symbol_soft0),
    .symbol_soft1    (symbol_soft1),
    .shift           (shift),
    .pop             (pop),
    .head_valid      (head_valid),
    .head_channel    (head_channel),
    .head_symbol0    (head_symbol0),
    .head_symbol1    (head_symbol1),
    .overrun         (overrun),
    .empty           (pending_empty)
  );

  corr_viterbi_engine u_engine (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_channel        (head_channel),
    .head_symbol0        (head_symbol0),
    .head_symbol1        (head_symbol1),
    .pop                 (pop),
    .invert              (invert),
    .threshold           (threshold),
    .command_valid       (command_valid && pending_empty),
    .command_status      (command_status),
    .command_channel     (command_channel),
    .command_done        (command_done),
    .command_data        (command_data),
    .decision_load       (decision_valid),
    .decision_channel    (decision_channel),
    .decision_sign0      (decision_sign0),
    .decision_sign1      (decision_sign1),
    .trace_busy          (trace_busy),
    .trace_start         (trace_start),
    .trace_channel       (trace_channel),
    .trace_step          (trace_step),
    .trace_state         (trace_state),
    .trace_align         (trace_align),
    .metric_enable       (engine_metric_enable),
    .metric_write        (metric_write),
    .metric_address      (metric_address),
    .metric_write_data   (metric_write_data),
    .metric_read_data    (metric_read_data),
    .survivor_enable     (engine_survivor_enable),
    .survivor_write      (engine_survivor_write),
    .survivor_address    (engine_survivor_address),
    .survivor_write_data (survivor_write_data),
    .survivor_read_data  (survivor_read_data),
    .sweeping            (sweeping),
    .idle                (engine_idle)
  );

  corr_viterbi_traceback u_traceback (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (trace_start),
    .start_channel    (trace_channel),
    .start_step       (trace_step),
    .start_state      (trace_state),
    .start_align      (trace_align),
    .busy             (trace_busy),
    .survivor_read    (trace_read),
    .survivor_macro   (trace_macro),
    .survivor_address (trace_address),
    .survivor_data    (survivor_read_data),
    .word_load        (word_load),
    .word_channel     (word_channel),
    .word_step        (word_step),
    .word_align       (word_align),
    .word_bits        (word_bits)
  );

  // Path metric memories, 32 channels each
  for (genvar m = 0; m < 3; m++) begin : g_metric
    corr_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (engine_metric_enable[m]),
      .write      (metric_write),
      .address    (metric_address),
      .write_data (metric_write_data),
      .read_data  (metric_read[m])
    );
  end

  always_ff @(posedge clk) begin
    if (engine_metric_enable != 3'd0) begin
      metric_macro <= engine_metric_enable;
    end
  end

  assign metric_read_data = ({64{metric_macro[0]}} & metric_read[0])
                          | ({64{metric_macro[1]}} & metric_read[1])
                          | ({64{metric_macro[2]}} & metric_read[2]);

  // Survivor memories, shared by the engine and the traceback
  always_comb begin
    if (trace_busy) begin
      survivor_enable = 3'd0;
      survivor_enable[trace_macro] = trace_read;
      survivor_write = 1'b0;
      survivor_address = trace_address;
    end else begin
      survivor_enable = engine_survivor_enable;
      survivor_write = engine_survivor_write;
      survivor_address = engine_survivor_address;
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_survivor
    corr_sram_256x256 u_sram (
      .clk        (clk),
      .enable     (survivor_enable[m]),
      .write      (survivor_write),
      .address    (survivor_address),
      .write_data (survivor_write_data),
      .read_data  (survivor_read[m])
    );
  end

  always_ff @(posedge clk) begin
    if (survivor_enable != 3'd0) begin
      survivor_macro <= survivor_enable;
    end
  end

  assign survivor_read_data = ({256{survivor_macro[0]}} & survivor_read[0])
                            | ({256{survivor_macro[1]}} & survivor_read[1])
                            | ({256{survivor_macro[2]}} & survivor_read[2]);

  // Queue decoded-bit words for the result stream; a word that finds the
  // queue full is dropped and counted, so decisions never wait for results
  assign word_accept = word_load && (word_count != 3'd4);

  for (genvar e = 0; e < 4; e++) begin : g_word
    logic        word_clk;
    logic [16:0] stored;

    corr_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_accept && (word_write == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= {word_channel, word_align, word_step, word_bits};
    end

    assign word_entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_write <= 2'd0;
      word_read <= 2'd0;
      word_count <= 3'd0;
    end else begin
      if (word_accept) begin
        word_write <= word_write + 2'd1;
      end
      if (result_valid && result_ready) begin
        word_read <= word_read + 2'd1;
      end
      word_count <= word_count + 3'(word_accept) - 3'(result_valid && result_ready);
    end
  end

  assign result_valid = (word_count != 3'd0);
  assign result_data = {4'd2, word_entry[word_read][16:10], word_entry[word_read][9:4],
                        107'd0, word_entry[word_read][3:0]};

  // Register the bus request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_request;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_request) begin
      request_write <= reg_write;
      request_address <= reg_address;
      request_data <= {reg_write_data[14:8], reg_write_data[4:0]};
    end
  end

  assign unused_data = ^{reg_write_data[31:15], reg_write_data[7:5]};

  assign channel_hit = (request_address[15:12] == 4'h4)
                    && (request_address[11:10] != 2'b11)
                    && (request_address[4:0] == 5'd0);

  // Answer the registers; a channel access waits for the engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift <= 4'd0;
      invert <= 1'b0;
      threshold <= 7'd10;
      overrun_count <= 8'd0;
      dropped_count <= 8'd0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      answer <= 1'b0;
      waiting <= 1'b0;
      command_valid <= 1'b0;
      command_status <= 1'b0;
      command_channel <= 7'd0;
    end else begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      answer <= request && !request_write;
      if (overrun && (overrun_count != 8'hFF)) begin
        overrun_count <= overrun_count + 8'd1;
      end
      if (word_load && !word_accept && (dropped_count != 8'hFF)) begin
        dropped_count <= dropped_count + 8'd1;
      end
      if (request) begin
        if (request_address == VIT_CONTROL) begin
          reg_ack <= 1'b1;
          if (request_write) begin
            shift <= request_data[3:0];
            invert <= request_data[4];
            threshold <= request_data[11:5];
          end
        end else if (request_address == VIT_STATUS) begin
          reg_ack <= 1'b1;
          if (request_write) begin
            overrun_count <= 8'd0;
            dropped_count <= 8'd0;
          end
        end else if (channel_hit && (!request_write || request_data[0])) begin
          waiting <= 1'b1;
          command_valid <= 1'b1;
          command_status <= !request_write;
          command_channel <= request_address[11:5];
        end else if (channel_hit) begin
          reg_ack <= 1'b1;
        end else begin
          reg_ack <= 1'b1;
          reg_error <= 1'b1;
        end
      end
      if (waiting && command_done) begin
        waiting <= 1'b0;
        command_valid <= 1'b0;
        reg_ack <= 1'b1;
        answer <= command_status;
      end
    end
  end

  // Return read data with the acknowledge only
  always_comb begin
    if (channel_hit) begin
      answer_data = {16'd0, command_data};
    end else if (request_address == VIT_CONTROL) begin
      answer_data = {17'd0, threshold, 3'd0, invert, shift};
    end else if (request_address == VIT_STATUS) begin
      answer_data = {8'd0, dropped_count, overrun_count, 6'd0, idle, sweeping};
    end else begin
      answer_data = 32'd0;
    end
  end

  assign reg_read_data = (reg_ack && answer) ? answer_data : 32'd0;

  assign idle = engine_idle && pending_empty && !decision_valid && !trace_busy && !command_valid;

endmodule
