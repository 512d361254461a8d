// Secondary-code sync

module corr_secondary_sync (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         acq_valid,
  input  logic [6:0]   acq_channel,
  input  logic [31:0]  acq_prompt_i,

  output logic         acq_done_valid,
  output logic [6:0]   acq_done_channel,
  output logic [6:0]   acq_done_phase,

  input  logic [24:0]  code_e1_pilot,
  input  logic [99:0]  code_e5a_pilot,
  input  logic [99:0]  code_e5b_pilot,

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

  localparam logic [15:0] SYNC_CONTROL = 16'h0180;
  localparam logic [15:0] SYNC_STATUS  = 16'h0184;
  localparam logic [15:0] SYNC_DROPPED = 16'h0188;

  logic [4:0]   shift;
  logic [7:0]   epochs;
  logic [6:0]   context_channel [16];
  logic [1:0]   context_code [16];
  logic [15:0]  enable;
  logic [15:0]  fresh;
  logic [15:0]  pending;
  logic [15:0]  overrun;
  logic [7:0]   dropped;

  logic         input_valid;
  logic         input_clk;
  logic [31:0]  input_prompt;
  logic [15:0]  match;
  logic         store;
  logic [3:0]   store_context;

  logic         engine_enable;
  logic         engine_write;
  logic [7:0]   engine_address;
  logic [127:0] engine_write_data;
  logic         grant;
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [127:0] memory_write_data;
  logic [127:0] memory_read_data;

  logic         engine_busy;
  logic [3:0]   engine_context;
  logic         finish;
  logic [6:0]   finish_phase;
  logic [6:0]   finish_hypothesis;
  logic [15:0]  finish_metric;
  logic [6:0]   report_channel;

  logic         request;
  logic         request_write;
  logic [15:0]  request_address;
  logic [16:0]  request_data;
  logic [15:0]  request_clear;
  logic         unused_data;
  logic         context_hit;
  logic [3:0]   request_context;
  logic         context_blocked;
  logic         context_write;
  logic         answer;
  logic [31:0]  answer_data;

  // Register the collector transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= acq_valid;
    end
  end

  corr_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (acq_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  // Match the channel against the enabled contexts as the prompt arrives
  always_ff @(posedge input_clk) begin
    input_prompt <= acq_prompt_i;
    for (int k = 0; k < 16; k++) begin
      match[k] <= enable[k] && (context_channel[k] == acq_channel);
    end
  end

  // Take the lowest matching context

  always_comb begin
    store_context = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (match[k]) begin
        store_context = 4'(k);
      end
    end
  end

  // Park the prompt in row 15 of its context; this write has the port first
  assign store = input_valid && (match != 16'd0);
  assign grant = !store;
  assign memory_enable = store || engine_enable;
  assign memory_write = store || engine_write;
  assign memory_address = store ? {store_context, 4'hF} : engine_address;
  assign memory_write_data = {engine_write_data[127:32], store ? input_prompt : engine_write_data[31:0]};

  corr_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  corr_secondary_sync_engine u_engine (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pending            (pending & enable),
    .start_hold         (context_write),
    .fresh              (fresh),
    .shift              (shift),
    .epochs             (epochs),
    .context_code       (context_code),
    .code_e1_pilot      (code_e1_pilot),
    .code_e5a_pilot     (code_e5a_pilot),
    .code_e5b_pilot     (code_e5b_pilot),
    .memory_enable      (engine_enable),
    .memory_write       (engine_write),
    .memory_address     (engine_address),
    .memory_write_data  (engine_write_data),
    .memory_read_data   (memory_read_data),
    .grant              (grant),
    .busy               (engine_busy),
    .active_context     (engine_context),
    .finish             (finish),
    .finish_phase       (finish_phase),
    .finish_hypothesis  (finish_hypothesis),
    .finish_metric      (finish_metric)
  );

  // Report a finished search. The channel is read out while the engine works,
  // so the result registers take only engine registers.
  always_ff @(posedge clk) begin
    report_channel <= context_channel[engine_context];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acq_done_valid <= 1'b0;
      acq_done_channel <= 7'd0;
      acq_done_phase <= 7'd0;
      result_valid <= 1'b0;
    end else begin
      acq_done_valid <= finish;
      if (finish) begin
        acq_done_channel <= report_channel;
        acq_done_phase <= finish_phase;
      end
      if (finish && (!result_valid || result_ready)) begin
        result_valid <= 1'b1;
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

  // A result that finds the register still full is dropped and counted, so
  // the engine never waits for the result stream
  always_ff @(posedge clk) begin
    if (finish && (!result_valid || result_ready)) begin
      result_data <= {4'd3, report_channel, finish_phase, finish_hypothesis,
                      3'd0, engine_context, 80'd0, finish_metric};
    end
  end

  // Register the bus request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (reg_request) begin
      request <= 1'b1;
    end else if (!context_blocked) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_request) begin
      request_write <= reg_write;
      request_address <= reg_address;
      request_data <= reg_write_data[16:0];
      request_clear <= reg_write_data[31:16];
    end
  end

  assign unused_data = request_data[7];
  assign context_hit = (request_address[15:6] == 10'h007) && (request_address[1:0] == 2'd0);
  assign request_context = request_address[5:2];

  // Hold a context write while the engine is updating that context, and
  // keep the engine from starting in the cycle of a context write
  assign context_blocked = request && context_hit && request_write
                        && engine_busy && (engine_context == request_context);
  assign context_write = request && !context_blocked && context_hit && request_write;

  // Track the contexts and answer the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift <= 5'd0;
      epochs <= 8'd32;
      enable <= 16'd0;
      fresh <= 16'd0;
      pending <= 16'd0;
      overrun <= 16'd0;
      dropped <= 8'd0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;

      // Mark parked prompts and clear taken ones
      if (engine_busy && engine_enable && grant && (engine_address[3:0] == 4'hF)) begin
        pending[engine_context] <= 1'b0;
      end
      if (store) begin
        pending[store_context] <= 1'b1;
        if (pending[store_context]) begin
          overrun[store_context] <= 1'b1;
        end
      end
      if (finish) begin
        enable[engine_context] <= 1'b0;
      end
      if (finish && result_valid && !result_ready && (dropped != 8'hFF)) begin
        dropped <= dropped + 8'd1;
      end
      if (engine_busy && (engine_address[3:0] == 4'hE) && engine_write && grant) begin
        fresh[engine_context] <= 1'b0;
      end

      if (request && !context_blocked) begin
        reg_ack <= 1'b1;
        if (request_address == SYNC_CONTROL) begin
          if (request_write) begin
            shift <= request_data[4:0];
            epochs <= request_data[15:8];
          end
        end else if (request_address == SYNC_STATUS) begin
          if (request_write) begin
            overrun <= overrun & ~request_clear;
          end
        end else if (request_address == SYNC_DROPPED) begin
          if (request_write) begin
            dropped <= 8'd0;
          end
        end else if (context_hit) begin
          if (request_write) begin
            enable[request_context] <= request_data[16];
            fresh[request_context] <= request_data[16];
            pending[request_context] <= 1'b0;
          end
        end else begin
          reg_error <= 1'b1;
        end
      end
    end
  end

  // Program each context through its own clock gate
  for (genvar k = 0; k < 16; k++) begin : g_context
    logic       context_clk;
    logic [6:0] channel_stored;
    logic [1:0] code_stored;

    corr_clock_gate u_gate (
      .clk         (clk),
      .enable      (context_write && (request_context == 4'(k))),
      .test_enable (scan_en),
      .gated_clk   (context_clk)
    );

    always_ff @(posedge context_clk) begin
      channel_stored <= request_data[6:0];
      code_stored <= request_data[9:8];
    end

    assign context_channel[k] = channel_stored;
    assign context_code[k] = code_stored;
  end

  // Return read data with the acknowledge only
  always_comb begin
    if (request_address == SYNC_CONTROL) begin
      answer_data = {16'd0, epochs, 3'd0, shift};
    end else if (request_address == SYNC_STATUS) begin
      answer_data = {overrun, enable};
    end else if (request_address == SYNC_DROPPED) begin
      answer_data = {24'd0, dropped};
    end else begin
      answer_data = {15'd0, enable[request_context], 6'd0,
                     context_code[request_context], 1'b0, context_channel[request_context]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer <= 1'b0;
    end else begin
      answer <= request && !context_blocked && !request_write && (context_hit
             || (request_address == SYNC_CONTROL) || (request_address == SYNC_STATUS)
             || (request_address == SYNC_DROPPED));
    end
  end

  assign reg_read_data = (reg_ack && answer) ? answer_data : 32'd0;


endmodule
