// Truncated Gold generator

module corr_lane_gold (
  input  logic        start,
  input  logic        restart,
  input  logic [83:0] gold_cfg,
  input  logic [41:0] gold,

  output logic [41:0] gold_now,
  output logic [41:0] gold_next,
  output logic [3:0]  start_chips,
  output logic [1:0]  chips
);

  logic [41:0] start_state;
  logic [41:0] second;
  logic [41:0] advanced;

  // Registers: 0 shared, 1 data, 2 pilot. Each setting is {start, taps}.
  for (genvar r = 0; r < 3; r++) begin : g_register
    logic [13:0] taps;
    logic [13:0] state;
    logic        parity0;
    logic        parity1;
    logic        parity2;
    logic        partial1;
    logic        partial2;
    logic [13:0] shifted;

    assign taps  = gold_cfg[28 * r +: 14];
    assign state = gold_cfg[28 * r + 14 +: 14];

    // A start needs three shifts of the start state in one cycle. Each feedback
    // bit is written as parities of the start state, so the three trees work in
    // parallel instead of in a chain.
    assign parity0  = ^(state & taps);
    assign partial1 = ^(state[12:0] & taps[13:1]);
    assign partial2 = ^(state[11:0] & taps[13:2]);
    assign parity1  = partial1 ^ (parity0 & taps[0]);
    assign parity2  = partial2 ^ (partial1 & taps[0]) ^ (parity0 & (taps[1] ^ taps[0]));

    corr_lane_gold_shift u_advance (
      .state (gold[14 * r +: 14]),
      .taps  (taps),
      .next  (shifted)
    );

    assign start_state[14 * r +: 14] = state;
    assign second[14 * r +: 14]      = {state[11:0], parity0, parity1};
    assign advanced[14 * r +: 14]    = start ? {state[10:0], parity0, parity1, parity2} : shifted;
  end

  assign gold_now  = start ? second : gold;
  assign gold_next = restart ? start_state : advanced;

  // Chips are register 1 XOR register 2, stage 14 of each: {pilot, data}.
  // Chip 1 is stage 13 of the start state.
  assign chips       = {gold_now[13] ^ gold_now[41], gold_now[13] ^ gold_now[27]};
  assign start_chips = {start_state[12] ^ start_state[40], start_state[13] ^ start_state[41],
                        start_state[12] ^ start_state[26], start_state[13] ^ start_state[27]};

endmodule
