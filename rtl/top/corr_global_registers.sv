// Global registers

module corr_global_registers (
  input  logic        clk,
  input  logic        rst_n,

  // Register bus, 0x0000 to 0x003F
  input  logic        reg_request,
  input  logic        reg_write,
  input  logic [15:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic        reg_ack,
  output logic [31:0] reg_read_data,
  output logic        reg_error,

  // Status
  input  logic        mode,
  input  logic        switching,
  input  logic        running,
  input  logic        sync_armed,
  input  logic [4:0]  level,
  input  logic [31:0] turn_count,
  input  logic [15:0] dropped,
  input  logic [15:0] skip_count,

  // Interrupt sources
  input  logic        sync_issued,
  input  logic        skip_event,
  input  logic        mode_event,
  input  logic        overflow,
  input  logic        event_lost,

  // Settings
  output logic        run,
  output logic [4:0]  start_level,
  output logic [4:0]  skip_level,
  output logic [31:0] sync_turn,
  output logic        sync_arm,
  output logic        irq
);

  localparam logic [31:0] ID = 32'h434C4A43;

  localparam logic [3:0] WORD_ID          = 4'h0;
  localparam logic [3:0] WORD_CTRL        = 4'h1;
  localparam logic [3:0] WORD_STATUS      = 4'h2;
  localparam logic [3:0] WORD_SYNC_TURN   = 4'h3;
  localparam logic [3:0] WORD_TURN_COUNT  = 4'h4;
  localparam logic [3:0] WORD_START_LEVEL = 4'h5;
  localparam logic [3:0] WORD_SKIP_LEVEL  = 4'h6;
  localparam logic [3:0] WORD_DROPPED     = 4'h7;
  localparam logic [3:0] WORD_SKIP_COUNT  = 4'h8;
  localparam logic [3:0] WORD_IRQ_STATUS  = 4'h9;
  localparam logic [3:0] WORD_IRQ_ENABLE  = 4'hA;

  logic [3:0]  word;
  logic        legal;
  logic        write;
  logic [4:0]  irq_status;
  logic [4:0]  irq_enable;
  logic [4:0]  irq_set;

  assign word = reg_address[5:2];
  assign legal = (reg_address[15:6] == 10'd0) && (reg_address[1:0] == 2'd0) && (word <= WORD_IRQ_ENABLE);
  assign write = reg_request && legal && reg_write;

  // Answer every access in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_read_data <= 32'd0;
    end else begin
      reg_ack <= reg_request;
      reg_error <= reg_request && !legal;
      reg_read_data <= 32'd0;
      if (reg_request && legal && !reg_write) begin
        case (word)
          WORD_ID:          reg_read_data <= ID;
          WORD_CTRL:        reg_read_data <= {31'd0, run};
          WORD_STATUS:      reg_read_data <= {19'd0, level, 4'd0, sync_armed, running, switching, mode};
          WORD_SYNC_TURN:   reg_read_data <= sync_turn;
          WORD_TURN_COUNT:  reg_read_data <= turn_count;
          WORD_START_LEVEL: reg_read_data <= {27'd0, start_level};
          WORD_SKIP_LEVEL:  reg_read_data <= {27'd0, skip_level};
          WORD_DROPPED:     reg_read_data <= {16'd0, dropped};
          WORD_SKIP_COUNT:  reg_read_data <= {16'd0, skip_count};
          WORD_IRQ_STATUS:  reg_read_data <= {27'd0, irq_status};
          WORD_IRQ_ENABLE:  reg_read_data <= {27'd0, irq_enable};
          default:          reg_read_data <= 32'd0;
        endcase
      end
    end
  end

  // Write the settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      start_level <= 5'd4;
      skip_level <= 5'd8;
      sync_turn <= 32'd0;
      sync_arm <= 1'b0;
      irq_enable <= 5'd0;
    end else begin
      sync_arm <= write && (word == WORD_SYNC_TURN);
      if (write && (word == WORD_CTRL)) begin
        run <= reg_write_data[0];
      end
      if (write && (word == WORD_SYNC_TURN)) begin
        sync_turn <= reg_write_data;
      end
      if (write && (word == WORD_START_LEVEL)) begin
        start_level <= reg_write_data[4:0];
      end
      if (write && (word == WORD_SKIP_LEVEL)) begin
        skip_level <= reg_write_data[4:0];
      end
      if (write && (word == WORD_IRQ_ENABLE)) begin
        irq_enable <= reg_write_data[4:0];
      end
    end
  end

  // Collect interrupts, write 1 to clear
  assign irq_set = {event_lost, overflow, mode_event, skip_event, sync_issued};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 5'd0;
      irq <= 1'b0;
    end else begin
      if (write && (word == WORD_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~reg_write_data[4:0]) | irq_set;
      end else begin
        irq_status <= irq_status | irq_set;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
