// Clock mux output monitor

`timescale 1ns / 1ps

package corr_clock_mux_monitor_pkg;

  typedef struct {
    string   name;
    int      edges;
    realtime shortest_high;
    realtime shortest_high_at;
    realtime longest_high;
    realtime longest_high_at;
    realtime shortest_low;
    realtime shortest_low_at;
  } mux_phases_t;

  mux_phases_t muxes[$];

endpackage

module corr_clock_mux_monitor (
  input logic clk_out,
  input logic rst_n
);

  import corr_clock_mux_monitor_pkg::*;

  int      index;
  bit      released;
  realtime last_edge;
  realtime width;

  // Register this mux
  initial begin
    mux_phases_t record;
    record.name = $sformatf("%m");
    record.edges = 0;
    index = muxes.size();
    muxes.push_back(record);
  end

  // Skip the start-up: from a random or all-ones start both gates can be open until the first clk_l edge under reset
  always @(posedge rst_n) released = 1'b1;

  // Measure every phase that begins at or after the first rising edge after the release
  always @(clk_out) begin
    if (released && (muxes[index].edges > 0 || clk_out === 1'b1)) begin
      width = $realtime - last_edge;
      if (clk_out === 1'b1 && muxes[index].edges > 0) begin
        if (muxes[index].edges == 2 || width < muxes[index].shortest_low) begin
          muxes[index].shortest_low = width;
          muxes[index].shortest_low_at = last_edge;
        end
      end
      if (clk_out !== 1'b1) begin
        if (muxes[index].edges == 1 || width < muxes[index].shortest_high) begin
          muxes[index].shortest_high = width;
          muxes[index].shortest_high_at = last_edge;
        end
        if (muxes[index].edges == 1 || width > muxes[index].longest_high) begin
          muxes[index].longest_high = width;
          muxes[index].longest_high_at = last_edge;
        end
      end
      last_edge = $realtime;
      muxes[index].edges++;
    end
  end

endmodule
