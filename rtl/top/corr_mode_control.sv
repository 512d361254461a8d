// Mode controller for the H and L switch

module corr_mode_control #(
  parameter int SETTLE_CYCLES = 19,
  parameter int QUIET_CYCLES  = 32,
  parameter int HALT_CYCLES   = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rate_sel,

  // Idle reports
  input  logic result_empty,
  input  logic router_idle,
  input  logic dump_idle,
  input  logic code_idle,
  input  logic cfg_idle,

  // Controls
  output logic clk_sel,
  output logic res_mode,
  output logic result_hold,
  output logic transfer_hold,
  output logic resume,
  output logic switching,
  output logic mode_event
);

  typedef enum logic [2:0] {
    RUNNING,
    FLUSHING,
    HALTING,
    SETTLING,
    QUIET
  } state_t;

  state_t     state;
  logic       rate_sync;
  logic [5:0] count;
  logic       all_idle;

  corr_sync #(
    .WIDTH (1)
  ) u_rate_sync (
    .clk (clk),
    .d   (rate_sel),
    .q   (rate_sync)
  );

  // Wait only for the lane boundary. The collector, decoder and sync unit run on this mux's clock, which
  // stops and restarts cleanly, so their own work is simply carried across the switch.
  always_ff @(posedge clk) begin
    all_idle <= router_idle & dump_idle & code_idle & cfg_idle;
  end

  assign switching = (state != RUNNING);

  // Run the switch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RUNNING;
      count <= 6'd0;
      clk_sel <= 1'b0;
      res_mode <= 1'b0;
      result_hold <= 1'b0;
      transfer_hold <= 1'b0;
      resume <= 1'b0;
      mode_event <= 1'b0;
    end else begin
      resume <= 1'b0;
      mode_event <= 1'b0;
      case (state)
        RUNNING: begin
          if (rate_sync != clk_sel) begin
            state <= FLUSHING;
            result_hold <= 1'b1;
          end
        end

        // Let the offered result word go while samples continue
        FLUSHING: begin
          if (result_empty) begin
            state <= HALTING;
            transfer_hold <= 1'b1;
            count <= 6'd0;
          end
        end

        // Wait out the last turn and the transfers behind it
        HALTING: begin
          if (count != 6'(HALT_CYCLES)) begin
            count <= count + 6'd1;
          end else if (all_idle) begin
            state <= SETTLING;
            clk_sel <= ~clk_sel;
            count <= 6'd0;
          end
        end

        // Count at least 16 cycles of the new clock, since up to three old-clock edges follow the change
        SETTLING: begin
          if (count != 6'(SETTLE_CYCLES - 1)) begin
            count <= count + 6'd1;
          end else begin
            state <= QUIET;
            res_mode <= clk_sel;
            transfer_hold <= 1'b0;
            resume <= 1'b1;
            mode_event <= 1'b1;
            count <= 6'd0;
          end
        end

        // Hold the result port for the receiver to follow res_mode
        QUIET: begin
          if (count != 6'(QUIET_CYCLES - 1)) begin
            count <= count + 6'd1;
          end else begin
            state <= RUNNING;
            result_hold <= 1'b0;
          end
        end

        default: begin
          state <= RUNNING;
        end
      endcase
    end
  end

endmodule
