// Memory-code buffer and segment requests

module corr_lane_memcode (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Arm requests and satellite writes
  input  logic [11:0]      arm_request,
  input  logic [11:0]      sat_write,
  input  logic [3:0]       sat_value,
  output logic [11:0][3:0] sat,

  // Segment changes from stage 3
  input  logic             s3_request,
  input  logic [3:0]       s3_slot,
  input  logic             s3_request_half,
  input  logic [7:0]       s3_request_segment,

  // Fetch positions
  input  logic [11:0][3:0] fetch_low,
  input  logic [11:0]      fetch_half,
  output logic [11:0][7:0] memory_bits,

  // Code port
  input  logic             rsp_valid_q,
  input  logic [3:0]       rsp_slot_q,
  input  logic [31:0]      rsp_chips_q,
  output logic             code_req_valid,
  output logic [3:0]       code_req_slot,
  output logic [3:0]       code_req_sat,
  output logic [7:0]       code_req_segment
);

  logic [11:0]       pending0;
  logic [11:0]       pending1;
  logic [11:0]       valid0;
  logic [11:0]       valid1;
  logic [11:0][7:0]  segment;
  logic              outstanding;
  logic              outstanding_half;
  logic              issue;
  logic [3:0]        issue_slot;
  logic              issue_half;
  logic [11:0]       waiting;

  // Lowest slot with a segment to fetch; the order among slots is free
  assign waiting = pending0 | pending1;

  always_comb begin
    issue_slot = 4'd0;
    for (int s = 11; s >= 0; s--) begin
      if (waiting[s]) begin
        issue_slot = 4'(s);
      end
    end
  end

  assign issue      = ~outstanding & (waiting != 12'd0);
  assign issue_half = ~pending0[issue_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding      <= 1'b0;
      outstanding_half <= 1'b0;
      code_req_valid   <= 1'b0;
      code_req_slot    <= 4'd0;
      code_req_sat     <= 4'd0;
      code_req_segment <= 8'd0;
    end else begin
      code_req_valid <= issue;
      if (issue) begin
        outstanding      <= 1'b1;
        outstanding_half <= issue_half;
        code_req_slot    <= issue_slot;
        code_req_sat     <= sat[issue_slot];
        code_req_segment <= segment[issue_slot];
      end else if (rsp_valid_q) begin
        outstanding <= 1'b0;
      end
    end
  end

  for (genvar s = 0; s < 12; s++) begin : g_slot
    logic        issue_slot_here;
    logic        change_here;
    logic [1:0]  fill;
    logic [31:0] fetch_word;

    assign issue_slot_here = issue & (issue_slot == 4'(s));
    assign change_here     = s3_request & (s3_slot == 4'(s));

    // An arm asks for segments 0 and 1; a segment change asks for the freed half
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending0[s] <= 1'b0;
        pending1[s] <= 1'b0;
        valid0[s]   <= 1'b0;
        valid1[s]   <= 1'b0;
      end else if (arm_request[s]) begin
        pending0[s] <= 1'b1;
        pending1[s] <= 1'b1;
        valid0[s]   <= 1'b0;
        valid1[s]   <= 1'b0;
      end else begin
        if (change_here && !s3_request_half) begin
          pending0[s] <= 1'b1;
          valid0[s]   <= 1'b0;
        end else begin
          if (issue_slot_here && !issue_half) begin
            pending0[s] <= 1'b0;
          end
          if (fill[0]) begin
            valid0[s] <= 1'b1;
          end
        end
        if (change_here && s3_request_half) begin
          pending1[s] <= 1'b1;
          valid1[s]   <= 1'b0;
        end else begin
          if (issue_slot_here && issue_half) begin
            pending1[s] <= 1'b0;
          end
          if (fill[1]) begin
            valid1[s] <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (arm_request[s]) begin
        segment[s] <= 8'd0;
      end else if (change_here) begin
        segment[s] <= s3_request_segment;
      end else if (issue_slot_here) begin
        segment[s] <= segment[s] + 8'd1;
      end
    end

    // Satellite, a CTRL field written while the slot is stopped
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sat[s] <= 4'd0;
      end else if (sat_write[s]) begin
        sat[s] <= sat_value;
      end
    end

    // Buffer halves, each written by its own response
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic        half_clk;
      logic [31:0] chips;

      assign fill[h] = rsp_valid_q & (rsp_slot_q == 4'(s)) & (outstanding_half == 1'(h));

      corr_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill[h]),
        .test_enable (scan_en),
        .gated_clk   (half_clk)
      );

      always_ff @(posedge half_clk) begin
        chips <= rsp_chips_q;
      end

      if (h == 0) begin : g_start
        assign memory_bits[s][7]   = valid0[s];
        assign memory_bits[s][5:2] = {chips[17], chips[16], chips[1], chips[0]};
      end
    end

    // Chip pair at the fetch index: {valid, pilot, data}
    assign fetch_word          = fetch_half[s] ? g_half[1].chips : g_half[0].chips;
    assign memory_bits[s][6]   = fetch_half[s] ? valid1[s] : valid0[s];
    assign memory_bits[s][1:0] = {fetch_word[{1'b1, fetch_low[s]}], fetch_word[{1'b0, fetch_low[s]}]};
  end

endmodule
