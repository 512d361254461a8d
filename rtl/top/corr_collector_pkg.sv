// Collector channel numbering

package corr_collector_pkg;

  localparam int SLOTS = 12;

  // Lane of channel 12 * lane + slot
  function automatic logic [2:0] lane_of(input logic [6:0] channel);
    lane_of = 3'd0;
    for (int lane = 1; lane < 8; lane++) begin
      if (channel >= 7'(SLOTS * lane)) begin
        lane_of = 3'(lane);
      end
    end
  endfunction

  function automatic logic [3:0] slot_of(input logic [6:0] channel);
    slot_of = 4'(channel - 7'(SLOTS * int'(lane_of(channel))));
  endfunction

endpackage
