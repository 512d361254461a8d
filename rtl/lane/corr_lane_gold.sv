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

  logic [41:0] taps;
  logic [41:0] start_state;
  logic [41:0] first;
  logic [41:0] second;
  logic [41:0] advanced;

  // Registers: 0 shared, 1 data, 2 pilot. Each setting is {start, taps}.
  for (genvar r = 0; r < 3; r++) begin : g_register
    assign taps[14 * r +: 14]        = gold_cfg[28 * r +: 14];
    assign start_state[14 * r +: 14] = gold_cfg[28 * r + 14 +: 14];

    // Step twice from the start state to reach chip 2
    corr_lane_gold_shift u_first (
      .state (start_state[14 * r +: 14]),
      .taps  (taps[14 * r +: 14]),
      .next  (first[14 * r +: 14])
    );

    corr_lane_gold_shift u_second (
      .state (first[14 * r +: 14]),
      .taps  (taps[14 * r +: 14]),
      .next  (second[14 * r +: 14])
    );

    corr_lane_gold_shift u_advance (
      .state (gold_now[14 * r +: 14]),
      .taps  (taps[14 * r +: 14]),
      .next  (advanced[14 * r +: 14])
    );
  end

  assign gold_now  = start ? second : gold;
  assign gold_next = restart ? start_state : advanced;

  // Chips are register 1 XOR register 2, stage 14 of each: {pilot, data}
  assign chips       = {gold_now[13] ^ gold_now[41], gold_now[13] ^ gold_now[27]};
  assign start_chips = {first[13] ^ first[41], start_state[13] ^ start_state[41],
                        first[13] ^ first[27], start_state[13] ^ start_state[27]};

endmodule
