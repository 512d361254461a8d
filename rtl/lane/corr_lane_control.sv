// Slot run control and status flags

module corr_lane_control (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [11:0]      arm_write,
  input  logic [11:0]      stop_write,
  input  logic [11:0]      load,
  input  logic             s3_valid,
  input  logic [3:0]       s3_slot,
  input  logic             s3_epoch,
  input  logic             s3_underrun,
  input  logic             lost,

  output logic [11:0]      armed,
  output logic [11:0]      running,
  output logic [11:0]      stopping,
  output logic [11:0]      underrun,
  output logic [11:0][7:0] lost_count
);

  for (genvar s = 0; s < 12; s++) begin : g_slot
    logic here;
    logic halt;

    assign here = s3_valid & (s3_slot == 4'(s));
    assign halt = here & s3_epoch & stopping[s];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        armed[s]      <= 1'b0;
        running[s]    <= 1'b0;
        stopping[s]   <= 1'b0;
        underrun[s]   <= 1'b0;
        lost_count[s] <= 8'd0;
      end else begin
        // A write in the cycle of the load wins for the next start
        if (arm_write[s]) begin
          armed[s] <= 1'b1;
        end else if (stop_write[s] || load[s]) begin
          armed[s] <= 1'b0;
        end

        if (load[s]) begin
          running[s] <= 1'b1;
        end else if (halt) begin
          running[s] <= 1'b0;
        end

        if (arm_write[s]) begin
          stopping[s] <= 1'b0;
        end else if (stop_write[s]) begin
          stopping[s] <= (running[s] & ~halt) | load[s];
        end else if (load[s] || halt) begin
          stopping[s] <= 1'b0;
        end

        if (load[s]) begin
          underrun[s] <= 1'b0;
        end else if (here && s3_underrun) begin
          underrun[s] <= 1'b1;
        end

        if (load[s]) begin
          lost_count[s] <= 8'd0;
        end else if (here && lost && lost_count[s] != 8'hFF) begin
          lost_count[s] <= lost_count[s] + 8'd1;
        end
      end
    end
  end

endmodule
