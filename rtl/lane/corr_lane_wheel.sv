// Slot wheel and stage tokens

module corr_lane_wheel (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_q,
  input  logic        sync_q,
  input  logic        rate_q,
  input  logic [3:0]  skip_q,
  input  logic [11:0] armed,
  input  logic [11:0] running,

  output logic [11:0] load,
  output logic [3:0]  load_slot,
  output logic [3:0]  s0_slot,
  output logic        s1_start,
  output logic [3:0]  s1_steps,
  output logic        s2_valid,
  output logic        s2_start,
  output logic        s2_skip,
  output logic        s3_valid,
  output logic [3:0]  s3_slot
);

  logic       active;
  logic [3:0] count;
  logic       turn_sync;
  logic       turn_rate;
  logic [3:0] turn_skip;
  logic       load_valid;
  logic       load_sync;
  logic       load_rate;
  logic [3:0] load_skip;
  logic       load_start;
  logic       load_run;
  logic [3:0] load_steps;
  logic       s0_valid;
  logic       s0_start;
  logic       s0_skip;
  logic [3:0] s0_steps;
  logic       s1_valid;
  logic [3:0] s1_slot;
  logic       s1_skip;
  logic [3:0] s2_slot;

  // Count the twelve load cycles of a turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count  <= 4'd0;
    end else if (start_q) begin
      active <= 1'b1;
      count  <= 4'd1;
    end else if (active) begin
      if (count == 4'd11) begin
        active <= 1'b0;
        count  <= 4'd0;
      end else begin
        count <= count + 4'd1;
      end
    end
  end

  // Hold the turn's controls for slots 1 to 11
  always_ff @(posedge clk) begin
    if (start_q) begin
      turn_sync <= sync_q;
      turn_rate <= rate_q;
      turn_skip <= skip_q;
    end
  end

  // Load stage: slot 0 in the start cycle, then one slot a cycle
  assign load_valid = start_q | active;
  assign load_slot  = start_q ? 4'd0 : count;
  assign load_sync  = start_q ? sync_q : turn_sync;
  assign load_rate  = start_q ? rate_q : turn_rate;
  assign load_skip  = start_q ? skip_q : turn_skip;
  assign load_start = load_valid & load_sync & armed[load_slot];
  assign load_run   = running[load_slot] | load_start;

  // Steps: the skip count on a skip turn, else one or two by the rate tag
  assign load_steps = (load_skip != 4'd0) ? load_skip : {2'b00, load_rate, ~load_rate};

  always_comb begin
    load = '0;
    load[load_slot] = load_start;
  end

  // Stage tokens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s0_valid <= load_valid & load_run;
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_slot  <= load_slot;
    s0_start <= load_start;
    s0_skip  <= load_skip != 4'd0;
    s0_steps <= load_steps;
    s1_slot  <= s0_slot;
    s1_start <= s0_start;
    s1_skip  <= s0_skip;
    s1_steps <= s0_steps;
    s2_slot  <= s1_slot;
    s2_start <= s1_start;
    s2_skip  <= s1_skip;
    s3_slot  <= s2_slot;
  end

endmodule
