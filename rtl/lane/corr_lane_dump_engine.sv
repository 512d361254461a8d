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

  localparam int CHOICES = 12 * TAPS;

  logic [11:0][3:0]                  queue;
  logic [3:0]                        write_pointer;
  logic [3:0]                        read_pointer;
  logic [3:0]                        queued;
  logic                              current_valid;
  logic [3:0]                        current_slot;
  logic [2:0]                        tap;
  logic                              primed;
  logic                              outstanding;
  logic                              take;
  logic                              send;
  logic                              last;
  logic [3:0]                        head;
  logic [CHOICES-1:0]                choice;
  logic [11:0]                       slot_choice;
  logic [11:0][TAPS-1:0][51:0]       sum_terms;
  logic [11:0][7:0]                  epoch_terms;
  logic [11:0][51:0]                 slot_sums;
  logic [1:0][59:0]                  half_q;
  logic [59:0]                       word;

  // Queue slots in epoch order
  always_ff @(posedge clk) begin
    if (copy) begin
      queue[write_pointer] <= copy_slot;
    end
  end

  assign take = ~current_valid & (queued != 4'd0);
  assign send = current_valid & primed & ~outstanding;
  assign last = tap == 3'(TAPS - 1);
  assign head = queue[read_pointer];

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

  // Hold one slot while its taps go out, one word in flight. A word is sent
  // one cycle after its selects change, when the first mux stage holds it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      tap           <= 3'd0;
      primed        <= 1'b0;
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
      primed <= current_valid & ~take & ~send;
      if (send) begin
        outstanding <= 1'b1;
      end else if (accept_q) begin
        outstanding <= 1'b0;
      end
    end
  end

  // One-hot selects: slot and tap for the sums, slot for the epoch tag
  always_ff @(posedge clk) begin
    if (take) begin
      current_slot <= head;
      for (int s = 0; s < 12; s++) begin
        slot_choice[s] <= head == 4'(s);
        for (int t = 0; t < TAPS; t++) begin
          choice[TAPS * s + t] <= (head == 4'(s)) && (t == 0);
        end
      end
    end else if (send) begin
      choice <= {choice[CHOICES-2:0], 1'b0};
    end
  end

  // Mux stage 1: each half of the slots into its own register
  for (genvar s = 0; s < 12; s++) begin : g_slot
    assign epoch_terms[s] = bank[s][TAPS*52 +: 8] & {8{slot_choice[s]}};
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      assign sum_terms[s][t] = bank[s][52 * t +: 52] & {52{choice[TAPS * s + t]}};
    end

    always_comb begin
      slot_sums[s] = 52'd0;
      for (int t = 0; t < TAPS; t++) begin
        slot_sums[s] = slot_sums[s] | sum_terms[s][t];
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [59:0] half;

    always_comb begin
      half = '0;
      for (int s = 6 * h; s < 6 * h + 6; s++) begin
        half[59:52] = half[59:52] | epoch_terms[s];
        half[51:0]  = half[51:0] | slot_sums[s];
      end
    end

    always_ff @(posedge clk) begin
      half_q[h] <= half;
    end
  end

  // The slot's registers are free once its last tap is in the output register
  assign release_valid = send & last;
  assign release_slot  = current_slot;

  // Mux stage 2: join the halves into the output register
  assign word = half_q[0] | half_q[1];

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
      dump_epoch <= word[59:52];
      dump_i     <= word[25:0];
      dump_q     <= word[51:26];
    end
  end

endmodule
