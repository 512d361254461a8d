// Dump engine

module corr_lane_dump_engine #(
  parameter int TAPS = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       copy,
  input  logic [3:0]                 copy_slot,
  input  logic [11:0][TAPS*52+7:0]   bank,
  input  logic                       accept_q,
  output logic                       release_valid,
  output logic [3:0]                 release_slot,

  output logic                       dump_valid,
  output logic [3:0]                 dump_slot,
  output logic [2:0]                 dump_tap,
  output logic [7:0]                 dump_epoch,
  output logic [25:0]                dump_i,
  output logic [25:0]                dump_q
);

  logic [11:0][3:0]    queue;
  logic [3:0]          write_pointer;
  logic [3:0]          read_pointer;
  logic [3:0]          queued;
  logic                current_valid;
  logic [3:0]          current_slot;
  logic [2:0]          tap;
  logic                outstanding;
  logic                take;
  logic                send;
  logic                last;
  logic [TAPS*52+7:0]  entry;
  logic [51:0]         word;

  // Queue slots in epoch order
  always_ff @(posedge clk) begin
    if (copy) begin
      queue[write_pointer] <= copy_slot;
    end
  end

  assign take = ~current_valid & (queued != 4'd0);
  assign send = current_valid & ~outstanding;
  assign last = tap == 3'(TAPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      queued        <= 4'd0;
    end else begin
      if (copy) begin
        write_pointer <= (write_pointer == 4'd11) ? 4'd0 : write_pointer + 4'd1;
      end
      if (take) begin
        read_pointer <= (read_pointer == 4'd11) ? 4'd0 : read_pointer + 4'd1;
      end
      queued <= queued + {3'd0, copy} - {3'd0, take};
    end
  end

  // Hold one slot while its taps go out, one word in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      tap           <= 3'd0;
      outstanding   <= 1'b0;
      dump_valid    <= 1'b0;
    end else begin
      dump_valid <= send;
      if (take) begin
        current_valid <= 1'b1;
      end else if (send && last) begin
        current_valid <= 1'b0;
      end
      if (send) begin
        tap <= last ? 3'd0 : tap + 3'd1;
      end
      if (send) begin
        outstanding <= 1'b1;
      end else if (accept_q) begin
        outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      current_slot <= queue[read_pointer];
    end
  end

  // The slot's registers are free once its last tap is in the output register
  assign release_valid = send & last;
  assign release_slot  = current_slot;

  assign entry = bank[current_slot];
  assign word  = entry[52 * tap +: 52];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dump_slot  <= 4'd0;
      dump_tap   <= 3'd0;
      dump_epoch <= 8'd0;
      dump_i     <= 26'd0;
      dump_q     <= 26'd0;
    end else if (send) begin
      dump_slot  <= current_slot;
      dump_tap   <= tap;
      dump_epoch <= entry[TAPS*52 +: 8];
      dump_i     <= word[25:0];
      dump_q     <= word[51:26];
    end
  end

endmodule
