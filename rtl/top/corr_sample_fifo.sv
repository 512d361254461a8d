// Sample crossing FIFO

module corr_sample_fifo (
  // Sample side
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic [31:0] smp_data,
  input  logic        smp_rate,

  // Core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rst_n,
  input  logic        pop,
  output logic [32:0] head,
  output logic [4:0]  level,
  output logic        read_reset_n,
  output logic        overflow,
  output logic [15:0] dropped
);

  logic        smp_reset_n;
  logic        write_reset_n;
  logic        unit_rst_n;
  logic        read_unit_rst_n;
  logic [32:0] input_word;
  logic        input_valid;
  logic [32:0] storage [16];
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_smp;
  logic        full;
  logic        write_enable;
  logic        drop;
  logic        overflow_toggle;
  logic [15:0] dropped_count;
  logic [15:0] dropped_count_next;
  logic [15:0] dropped_gray;
  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_core;
  logic [4:0]  write_pointer_core;
  logic        overflow_toggle_core;
  logic        overflow_toggle_seen;
  logic [15:0] dropped_gray_core;
  logic [15:0] dropped_core;

  // Reset the crossing as a unit
  assign unit_rst_n = smp_rst_n & core_rst_n;

  corr_reset_sync u_smp_reset (
    .clk        (smp_clk),
    .rst_n      (smp_rst_n),
    .rst_n_sync (smp_reset_n)
  );

  corr_reset_sync u_write_reset (
    .clk        (smp_clk),
    .rst_n      (unit_rst_n),
    .rst_n_sync (write_reset_n)
  );

  // The read side leaves reset only after the write side, so the read side never sees a stale write pointer
  assign read_unit_rst_n = core_rst_n & write_reset_n;

  corr_reset_sync u_read_reset (
    .clk        (clk),
    .rst_n      (read_unit_rst_n),
    .rst_n_sync (read_reset_n)
  );

  // Register every sample
  always_ff @(posedge smp_clk) begin
    input_word <= {smp_rate, smp_data};
  end

  always_ff @(posedge smp_clk) begin
    if (!smp_reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= 1'b1;
    end
  end

  // Compare Gray pointers for full
  corr_sync #(
    .WIDTH (5)
  ) u_read_gray_sync (
    .clk (smp_clk),
    .d   (read_gray),
    .q   (read_gray_smp)
  );

  assign full = (write_gray == {~read_gray_smp[4:3], read_gray_smp[2:0]});

  // Write or drop
  assign write_enable = input_valid & write_reset_n & ~full;
  assign drop = input_valid & ~write_enable;
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge smp_clk) begin
    if (write_enable) begin
      storage[write_pointer[3:0]] <= input_word;
    end
  end

  always_ff @(posedge smp_clk) begin
    if (!write_reset_n) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Count drops for the core side
  assign dropped_count_next = dropped_count + 16'd1;

  always_ff @(posedge smp_clk) begin
    if (!smp_reset_n) begin
      dropped_count <= 16'd0;
      dropped_gray <= 16'd0;
      overflow_toggle <= 1'b0;
    end else if (drop) begin
      dropped_count <= dropped_count_next;
      dropped_gray <= dropped_count_next ^ (dropped_count_next >> 1);
      overflow_toggle <= overflow_toggle ^ write_reset_n;
    end
  end

  // Read side
  assign head = storage[read_pointer[3:0]];
  assign read_pointer_next = read_pointer + {4'd0, pop};

  always_ff @(posedge clk) begin
    if (!read_reset_n) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Take the level after this cycle's pop
  corr_sync #(
    .WIDTH (5)
  ) u_write_gray_sync (
    .clk (clk),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      write_pointer_core[i] = ^(write_gray_core >> i);
    end
  end

  always_ff @(posedge clk) begin
    if (!read_reset_n) begin
      level <= 5'd0;
    end else begin
      level <= write_pointer_core - read_pointer_next;
    end
  end

  // Report overflow drops as pulses
  corr_sync #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk (clk),
    .d   (overflow_toggle),
    .q   (overflow_toggle_core)
  );

  always_ff @(posedge clk) begin
    overflow_toggle_seen <= overflow_toggle_core;
  end

  // The toggle's reset to 0 by smp_rst_n, or its first clock after power-up, is not a drop: it reaches the core
  // while the read side is still in reset, as the write side's reset holds the read side's until it ends
  always_ff @(posedge clk) begin
    if (!rst_n || !read_reset_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= overflow_toggle_core ^ overflow_toggle_seen;
    end
  end

  // Bring the drop count over in Gray code
  corr_sync #(
    .WIDTH (16)
  ) u_dropped_sync (
    .clk (clk),
    .d   (dropped_gray),
    .q   (dropped_gray_core)
  );

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      dropped_core[i] = ^(dropped_gray_core >> i);
    end
  end

  always_ff @(posedge clk) begin
    dropped <= dropped_core;
  end

endmodule
