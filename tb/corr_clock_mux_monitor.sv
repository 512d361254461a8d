// Clock mux output monitor

`timescale 1ns / 1ps

// Declare the phase record in a package. Verilator 5.046 emits a struct declared inside the bound module
// once for each bound instance, and the C++ build then fails on the repeated definition.
package corr_clock_mux_monitor_pkg;

  typedef struct {
    int      edges;
    realtime last_edge;
    realtime shortest_high;
    realtime shortest_high_at;
    realtime longest_high;
    realtime longest_high_at;
    realtime shortest_low;
    realtime shortest_low_at;
  } phases_t;

endpackage

module corr_clock_mux_monitor (
  input logic clk_h,
  input logic clk_l,
  input logic clk_out,
  input logic rst_n
);

  import corr_clock_mux_monitor_pkg::*;

  string   name;
  bit      released;
  phases_t source_h;
  phases_t source_l;
  phases_t output_phases;

  initial name = $sformatf("%m");

  // Skip the start-up: from a random or all-ones start both gates can be open until the first clk_l edge under reset
  always @(posedge rst_n) released = 1'b1;

  // Measure every phase that begins at or after the first rising edge after the release
  function automatic void measure(ref phases_t record, input logic level);
    realtime width;
    if (!released || (record.edges == 0 && level !== 1'b1)) return;
    width = $realtime - record.last_edge;
    if (level === 1'b1 && record.edges > 0) begin
      if (record.edges == 2 || width < record.shortest_low) begin
        record.shortest_low = width;
        record.shortest_low_at = record.last_edge;
      end
    end
    if (level !== 1'b1) begin
      if (record.edges == 1 || width < record.shortest_high) begin
        record.shortest_high = width;
        record.shortest_high_at = record.last_edge;
      end
      if (record.edges == 1 || width > record.longest_high) begin
        record.longest_high = width;
        record.longest_high_at = record.last_edge;
      end
    end
    record.last_edge = $realtime;
    record.edges++;
  endfunction

  always @(clk_h) measure(source_h, clk_h);
  always @(clk_l) measure(source_l, clk_l);
  always @(clk_out) measure(output_phases, clk_out);

  // Judge the output against the source clocks: a phase shorter than clk_h's is a runt, and a high phase
  // longer than clk_l's comes from two open gates
  final judge();

  function automatic void judge();
    realtime runt_limit;
    realtime overlap_limit;
    bit      failed;
    failed = 0;
    if (source_h.edges < 3 || source_l.edges < 3 || output_phases.edges < 3) begin
      $display("clock_mux: FAIL %s: too few edges to measure (clk_h %0d, clk_l %0d, output %0d)", name,
               source_h.edges, source_l.edges, output_phases.edges);
      return;
    end
    runt_limit = ((source_h.shortest_high < source_h.shortest_low) ? source_h.shortest_high : source_h.shortest_low)
                 - 0.001;
    overlap_limit = source_l.longest_high + 0.001;
    if (output_phases.shortest_high < runt_limit) begin
      $display("clock_mux: FAIL %s: runt high phase of %0.3f ns from %0.3f ns", name, output_phases.shortest_high,
               output_phases.shortest_high_at);
      failed = 1;
    end
    if (output_phases.shortest_low < runt_limit) begin
      $display("clock_mux: FAIL %s: runt low phase of %0.3f ns from %0.3f ns", name, output_phases.shortest_low,
               output_phases.shortest_low_at);
      failed = 1;
    end
    if (output_phases.longest_high > overlap_limit) begin
      $display("clock_mux: FAIL %s: high phase of %0.3f ns from %0.3f ns, longer than clk_l's", name,
               output_phases.longest_high, output_phases.longest_high_at);
      failed = 1;
    end
    if (!failed) begin
      $display("clock_mux: PASS %s: shortest high %0.3f ns, low %0.3f ns, longest high %0.3f ns over %0d edges", name,
               output_phases.shortest_high, output_phases.shortest_low, output_phases.longest_high,
               output_phases.edges);
    end
  endfunction

endmodule

// Attach a monitor to every corr_clock_mux. The signoff bench may not do this, so only the project's own check
// builds this file; where synthesis flattened the mux the bind attaches nothing.
bind corr_clock_mux corr_clock_mux_monitor u_phase_monitor (
  .clk_h   (clk_h),
  .clk_l   (clk_l),
  .clk_out (clk_out),
  .rst_n   (rst_n)
);
