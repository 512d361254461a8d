// Latency probe of one lane's sample and dump paths

module corr_latency_probe #(
  parameter int LANE = 0,
  parameter int TAPS = 4,
  parameter int BANKS = 4
) (
  input  logic                  clk,
  input  int unsigned           cycle,

  // Top sample register, staging flop, lane input register and product registers
  input  logic                  top_start,
  input  logic [3:0]            top_skip,
  input  logic [31:0]           top_data,
  input  logic                  stage_start,
  input  logic [31:0]           stage_data,
  input  logic                  input_start,
  input  logic [31:0]           input_data,
  input  logic [15:0][6:0]      product_i,
  input  logic [15:0][6:0]      product_q,

  // Lane dump output register and the sum SRAM ports
  input  logic                  dump_valid,
  input  logic [3:0]            dump_slot,
  input  logic [2:0]            dump_tap,
  input  logic [7:0]            dump_epoch,
  input  logic [BANKS-1:0]      bank_enable,
  input  logic [BANKS-1:0]      bank_write,
  input  logic [BANKS-1:0][7:0] bank_address,

  output int                    samples_measured,
  output int                    dumps_measured,
  output int                    errors
);

  localparam int BANK_CHANNELS = 96 / BANKS;
  localparam int SUMS = TAPS - 1;
  localparam int BUFFER_ROWS = BANK_CHANNELS * SUMS;
  localparam int LIMIT_SEARCH = 24;

  typedef struct {
    int unsigned cycle;
    int          bank;
    int          row;
    int          slot;
    int          tap;
    int          epoch;
  } dump_word_t;

  // Carrier tables of the slot algorithm, phase indices 0 to 3
  localparam int COS[4] = '{3, 1, -1, -3};
  localparam int SIN[4] = '{1, 3, 3, 1};

  bit               pending;
  int unsigned      turn_cycle;
  logic [31:0]      turn_data;
  int               stage_at;
  int               input_at;
  logic [15:0][6:0] expect_i;
  logic [15:0][6:0] expect_q;
  logic [15:0][6:0] previous_i;
  logic [15:0][6:0] previous_q;
  dump_word_t       words[$];

  // Products that the wipe-off must hold for a sample
  task automatic expected_products(input logic [31:0] data);
    int si;
    int sq;
    for (int n = 0; n < 4; n++) begin
      si = int'(signed'(data[8 * n +: 4]));
      sq = int'(signed'(data[8 * n + 4 +: 4]));
      for (int k = 0; k < 4; k++) begin
        expect_i[4 * n + k] = 7'(si * COS[k] + sq * SIN[k]);
        expect_q[4 * n + k] = 7'(sq * COS[k] - si * SIN[k]);
      end
    end
  endtask

  // Sum macro and row of a pilot tap in buffer A, as the specification maps them
  function automatic int bank_of(input int slot);
    return (BANKS == 4) ? LANE / 2 : (12 * LANE + slot) / BANK_CHANNELS;
  endfunction

  function automatic int row_of(input int slot, input int tap);
    int local_channel;
    local_channel = (BANKS == 4) ? 12 * (LANE % 2) + slot : (12 * LANE + slot) % BANK_CHANNELS;
    return SUMS * local_channel + tap;
  endfunction

  initial begin
    pending = 1'b0;
    samples_measured = 0;
    dumps_measured = 0;
    errors = 0;
  end

  // Registers are read half a cycle after the edge that loaded them
  always @(negedge clk) begin
    // Sample path: a new turn in the top's sample register
    if (pending) begin
      if (stage_start && stage_data == turn_data && stage_at < 0) begin
        stage_at = int'(cycle - turn_cycle) + 1;
      end
      if (input_start && input_data == turn_data && input_at < 0) begin
        input_at = int'(cycle - turn_cycle) + 1;
      end
      if (product_i == expect_i && product_q == expect_q) begin
        if (previous_i == expect_i && previous_q == expect_q) begin
          pending = 1'b0;
        end else begin
          $display("latency: sample lane=%0d turn_cycle=%0d staging=%0d input=%0d cycles=%0d", LANE, turn_cycle,
                   stage_at, input_at, int'(cycle - turn_cycle) + 1);
          samples_measured++;
          pending = 1'b0;
        end
      end else if (cycle - turn_cycle >= 11) begin
        $display("latency: ERROR lane %0d: the products of the sample at cycle %0d never appeared", LANE, turn_cycle);
        errors++;
        pending = 1'b0;
      end
    end
    if (top_start && top_skip == 4'd0) begin
      pending = 1'b1;
      turn_cycle = cycle;
      turn_data = top_data;
      stage_at = -1;
      input_at = -1;
      expected_products(top_data);
    end
    previous_i = product_i;
    previous_q = product_q;

    // Dump path: pilot taps from the lane's output register to the sum write
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_enable[bank] && bank_write[bank]) begin
        foreach (words[n]) begin
          if (words[n].bank == bank && int'(bank_address[bank]) % BUFFER_ROWS == words[n].row
              && int'(bank_address[bank]) < 2 * BUFFER_ROWS) begin
            $display("latency: dump lane=%0d slot=%0d tap=%0d epoch=%0d bank=%0d row=%0d cycles=%0d", LANE,
                     words[n].slot, words[n].tap, words[n].epoch, bank, bank_address[bank],
                     int'(cycle - words[n].cycle) + 1);
            dumps_measured++;
            words.delete(n);
            break;
          end
        end
      end
    end
    foreach (words[n]) begin
      if (cycle - words[n].cycle > LIMIT_SEARCH) begin
        $display("latency: ERROR lane %0d: no sum write for slot %0d tap %0d within %0d cycles", LANE, words[n].slot,
                 words[n].tap, LIMIT_SEARCH);
        errors++;
        words.delete(n);
        break;
      end
    end
    if (dump_valid && int'(dump_tap) < TAPS - 1) begin
      words.push_back('{cycle: cycle, bank: bank_of(int'(dump_slot)), row: row_of(int'(dump_slot), int'(dump_tap)),
                        slot: int'(dump_slot), tap: int'(dump_tap), epoch: int'(dump_epoch)});
    end
  end

endmodule
