// Code NCO, chip counter and chip window

module corr_lane_code (
  input  logic        clk,

  // Stage 1
  input  logic        s1_start,
  input  logic [3:0]  s1_steps,
  input  logic [31:0] rd_code_phase,
  input  logic [31:0] rd_code_freq,
  input  logic [13:0] rd_fetch,
  input  logic        rd_fetch_half,
  input  logic [7:0]  rd_epoch_count,
  input  logic [41:0] rd_gold,
  input  logic [4:0]  rd_window,
  input  logic [13:0] rd_code_len,
  input  logic [83:0] rd_gold_cfg,
  input  logic        rd_source,
  input  logic [7:0]  rd_memory,
  output logic [2:0]  s1_pilot,
  output logic        s1_data,

  // Stage 3
  input  logic        s3_valid,
  output logic        s3_epoch,
  output logic [7:0]  s3_epoch_count,
  output logic        s3_request,
  output logic        s3_request_half,
  output logic [7:0]  s3_request_segment,
  output logic        s3_underrun,
  output logic [31:0] wb_code_phase,
  output logic [13:0] wb_fetch,
  output logic        wb_fetch_half,
  output logic [7:0]  wb_epoch_count,
  output logic [41:0] wb_gold,
  output logic [4:0]  wb_window
);

  logic [31:0] increment;
  logic [13:0] fetch_plus;
  logic [13:0] fetch_next;
  logic [41:0] gold_now;
  logic [41:0] gold_next;
  logic [3:0]  start_chips;
  logic [1:0]  gold_chips;
  logic [1:0]  fetched;
  logic [4:0]  window_now;
  logic [4:0]  window_next;

  logic [31:0] s2_phase;
  logic [31:0] s2_increment;
  logic [13:0] s2_fetch;
  logic [13:0] s2_fetch_next;
  logic [13:0] s2_code_len;
  logic        s2_fetch_half;
  logic [7:0]  s2_epoch_count;
  logic [41:0] s2_gold_now;
  logic [41:0] s2_gold_next;
  logic [4:0]  s2_window_now;
  logic [4:0]  s2_window_next;
  logic        s2_source;
  logic        s2_start_underrun;
  logic        s2_fetch_underrun;
  logic [32:0] s2_sum;
  logic [10:0] s2_segment;
  logic        s2_segment_wrap;

  logic        s3_carry;
  logic [13:0] s3_fetch;
  logic [13:0] s3_fetch_next;
  logic        s3_fetch_half;
  logic [7:0]  s3_epoch_plus;
  logic [41:0] s3_gold_now;
  logic [41:0] s3_gold_next;
  logic [4:0]  s3_window_now;
  logic [4:0]  s3_window_next;
  logic        s3_source;
  logic        s3_segment_start;
  logic        s3_epoch_point;
  logic        s3_start_underrun;
  logic        s3_fetch_underrun;

  // Stage 1: increment, next fetch index, generator and window
  corr_lane_nco_step u_step (
    .steps     (s1_steps),
    .freq      (rd_code_freq),
    .increment (increment)
  );

  assign fetch_plus = rd_fetch + 14'd1;
  assign fetch_next = (fetch_plus == rd_code_len) ? 14'd0 : fetch_plus;

  corr_lane_gold u_gold (
    .start       (s1_start),
    .restart     (fetch_next == 14'd0),
    .gold_cfg    (rd_gold_cfg),
    .gold        (rd_gold),
    .gold_now    (gold_now),
    .gold_next   (gold_next),
    .start_chips (start_chips),
    .chips       (gold_chips)
  );

  // Window {pilot next, cur, prev, data next, cur}; a start loads chips 0, 0, 1 and 0, 1
  always_comb begin
    if (!s1_start) begin
      window_now = rd_window;
    end else if (rd_source) begin
      window_now = {rd_memory[5], rd_memory[4], rd_memory[4], rd_memory[3], rd_memory[2]};
    end else begin
      window_now = {start_chips[3], start_chips[2], start_chips[2], start_chips[1], start_chips[0]};
    end
  end

  assign s1_pilot    = window_now[4:2];
  assign s1_data     = window_now[0];
  assign fetched     = rd_source ? rd_memory[1:0] : gold_chips;
  assign window_next = {fetched[1], window_now[4], window_now[3], fetched[0], window_now[1]};

  always_ff @(posedge clk) begin
    s2_phase          <= rd_code_phase;
    s2_increment      <= increment;
    s2_fetch          <= rd_fetch;
    s2_fetch_next     <= fetch_next;
    s2_code_len       <= rd_code_len;
    s2_fetch_half     <= rd_fetch_half;
    s2_epoch_count    <= rd_epoch_count;
    s2_gold_now       <= gold_now;
    s2_gold_next      <= gold_next;
    s2_window_now     <= window_now;
    s2_window_next    <= window_next;
    s2_source         <= rd_source;
    s2_start_underrun <= s1_start & ~rd_memory[7];
    s2_fetch_underrun <= ~rd_memory[6];
  end

  // Stage 2: phase add, segment to request after the next chip
  assign s2_sum          = {1'b0, s2_phase} + {1'b0, s2_increment};
  assign s2_segment      = {1'b0, s2_fetch_next[13:4]} + 11'd1;
  assign s2_segment_wrap = {s2_segment, 4'd0} >= {1'b0, s2_code_len};

  always_ff @(posedge clk) begin
    wb_code_phase     <= s2_sum[31:0];
    s3_carry          <= s2_sum[32];
    s3_fetch          <= s2_fetch;
    s3_fetch_next     <= s2_fetch_next;
    s3_fetch_half     <= s2_fetch_half;
    s3_epoch_count    <= s2_epoch_count;
    s3_epoch_plus     <= s2_epoch_count + 8'd1;
    s3_gold_now       <= s2_gold_now;
    s3_gold_next      <= s2_gold_next;
    s3_window_now     <= s2_window_now;
    s3_window_next    <= s2_window_next;
    s3_source         <= s2_source;
    s3_segment_start  <= s2_fetch_next[3:0] == 4'd0;
    s3_request_segment <= s2_segment_wrap ? 8'd0 : s2_segment[7:0];
    s3_epoch_point    <= s2_fetch_next == 14'd2;
    s3_start_underrun <= s2_start_underrun;
    s3_fetch_underrun <= s2_fetch_underrun;
  end

  // Stage 3: a carry moves the chip window; the wrap to chip 0 is the epoch
  assign s3_epoch        = s3_valid & s3_carry & s3_epoch_point;
  assign s3_request      = s3_valid & s3_carry & s3_source & s3_segment_start;
  assign s3_request_half = s3_fetch_half;
  assign s3_underrun     = s3_valid & s3_source & (s3_start_underrun | (s3_carry & s3_fetch_underrun));
  assign wb_fetch        = s3_carry ? s3_fetch_next : s3_fetch;
  assign wb_fetch_half   = s3_request ? ~s3_fetch_half : s3_fetch_half;
  assign wb_epoch_count  = s3_epoch ? s3_epoch_plus : s3_epoch_count;
  assign wb_gold         = s3_carry ? s3_gold_next : s3_gold_now;
  assign wb_window       = s3_carry ? s3_window_next : s3_window_now;

endmodule
