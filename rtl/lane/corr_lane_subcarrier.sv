// Tap chips and BOC(1,1) subcarrier

module corr_lane_subcarrier #(
  parameter int TAPS = 6
) (
  input  logic            clk,

  input  logic [7:0]      frac,
  input  logic [7:0]      spacing,
  input  logic            boc,
  input  logic [2:0]      pilot,
  input  logic            data,

  output logic [TAPS-1:0] s2_sign
);

  localparam int CENTRE = (TAPS - 2) / 2;

  logic [TAPS-1:0] sign;

  // Pilot taps: prev below chip 0 of the window, next from 256 up
  for (genvar t = 0; t < TAPS - 1; t++) begin : g_pilot
    localparam int STEP = CENTRE - t;

    logic signed [10:0] offset;
    logic [3:0]         position;
    logic               chip;

    // Offset (CENTRE - t) * spacing, in 1/256 chip
    if (STEP == 0) begin : g_zero
      assign offset = 11'sd0;
    end else if (STEP == 1 || STEP == -1) begin : g_one
      assign offset = (STEP > 0) ? signed'({3'd0, spacing}) : -signed'({3'd0, spacing});
    end else if (STEP == 2 || STEP == -2) begin : g_two
      assign offset = (STEP > 0) ? signed'({2'd0, spacing, 1'b0}) : -signed'({2'd0, spacing, 1'b0});
    end else begin : g_three
      logic [10:0] triple;

      assign triple = {3'd0, spacing} + {2'd0, spacing, 1'b0};
      assign offset = (STEP > 0) ? signed'(triple) : -signed'(triple);
    end

    // Keep bits 10 to 7 of frac + offset: sign, chips ahead, half chip
    assign position = 4'(({3'd0, frac} + offset) >> 7);

    always_comb begin
      if (position[3]) begin
        chip = pilot[0];
      end else if (position[2:1] != 2'd0) begin
        chip = pilot[2];
      end else begin
        chip = pilot[1];
      end
    end

    // BOC sign is bit 7 of the position within the chip
    assign sign[t] = chip ^ (boc & position[0]);
  end

  // Data prompt
  assign sign[TAPS-1] = data ^ (boc & frac[7]);

  always_ff @(posedge clk) begin
    s2_sign <= sign;
  end

endmodule
