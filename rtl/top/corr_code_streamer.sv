// Memory-code streamer

module corr_code_streamer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hold,

  // Lane requests
  input  logic [7:0]           req_valid,
  input  logic [7:0][3:0]      req_slot,
  input  logic [7:0][3:0]      req_sat,
  input  logic [7:0][7:0]      req_segment,

  // Lane responses
  output logic [7:0]           rsp_valid,
  output logic [3:0]           rsp_slot,
  output logic [31:0]          rsp_chips,

  // Register bus, MEMCODE range
  input  logic                 reg_request,
  input  logic                 reg_write,
  input  logic [15:0]          reg_address,
  input  logic [31:0]          reg_write_data,
  output logic                 reg_ack,
  output logic [31:0]          reg_read_data,
  output logic                 reg_error,

  output logic                 idle
);

  typedef enum logic [2:0] {
    LOAD_IDLE,
    LOAD_DRAIN,
    LOAD_READ,
    LOAD_MERGE,
    LOAD_WRITE
  } load_state_t;

  // Captured and pending requests, one a lane
  logic [7:0]       capture_valid;
  logic [7:0][3:0]  capture_slot;
  logic [7:0][3:0]  capture_sat;
  logic [7:0][7:0]  capture_segment;
  logic [7:0]       pending;
  logic [7:0][3:0]  pending_slot;
  logic [7:0][3:0]  pending_sat;
  logic [7:0][7:0]  pending_segment;

  // Arbiter
  logic [2:0]       pointer;
  logic [2:0]       grant;
  logic             grant_valid;
  logic [7:0]       rotated;
  logic [2:0]       grant_offset;
  logic             grant_enable;
  logic             select_valid;
  logic [2:0]       select_lane;
  logic [3:0]       select_slot;
  logic [1:0]       select_bank;
  logic [1:0]       select_quarter;
  logic [3:0]       select_hit;
  logic [1:0][7:0]  select_address;
  logic [3:0]       grant_sat;
  logic [7:0]       grant_segment;

  // Read pipeline
  logic             read_valid;
  logic [2:0]       read_lane;
  logic [3:0]       read_slot;
  logic [1:0]       read_bank;
  logic [1:0]       read_quarter;
  logic             data_valid;
  logic [2:0]       data_lane;
  logic [3:0]       data_slot;
  logic [1:0]       data_bank;
  logic [1:0]       data_quarter;
  logic [127:0]     data_row;

  // Code load
  load_state_t      load_state;
  logic [5:0]       load_row;
  logic [3:0]       load_sat;
  logic             load_half;
  logic [3:0][31:0] load_data;
  logic [1:0][127:0] load_merged;
  logic [127:0]     load_old [2];
  logic [7:0]       load_address;

  // Macros
  logic               load_access;
  logic [3:0]         bank_enable;
  logic [3:0]         bank_write;
  logic [3:0][7:0]    bank_address;
  logic [3:0][127:0]  bank_read_data;

  logic [4:0]       word;
  logic             access;

  // The requests come from staging flops across the die, so they are
  // captured here as they are and taken into the pending registers one cycle
  // later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 8'd0;
    end else begin
      capture_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_slot <= req_slot;
    capture_sat <= req_sat;
    capture_segment <= req_segment;
  end

  // Take lane requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 8'd0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        if (capture_valid[lane]) begin
          pending[lane] <= 1'b1;
        end else if (grant_enable && (grant == 3'(lane))) begin
          pending[lane] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (capture_valid[lane]) begin
        pending_slot[lane] <= capture_slot[lane];
        pending_sat[lane] <= capture_sat[lane];
        pending_segment[lane] <= capture_segment[lane];
      end
    end
  end

  // Grant round-robin from the pointer
  assign rotated = 8'({pending, pending} >> pointer);

  always_comb begin
    grant_offset = 3'd0;
    grant_valid = 1'b0;
    for (int k = 7; k >= 0; k--) begin
      if (rotated[k]) begin
        grant_offset = 3'(k);
        grant_valid = 1'b1;
      end
    end
  end

  assign grant = pointer + grant_offset;

  assign grant_enable = grant_valid && !hold && (load_state == LOAD_IDLE);

  // Arbitrate in one cycle and read the granted request in the next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 3'd0;
      select_valid <= 1'b0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      if (grant_enable) begin
        pointer <= grant + 3'd1;
      end
      select_valid <= grant_enable;
      read_valid <= select_valid;
      data_valid <= read_valid;
    end
  end

  // Register the granted request with its row address once for each macro pair, so that
  // only the load choice lies between these registers and the macro controls
  assign grant_sat = pending_sat[grant];
  assign grant_segment = pending_segment[grant];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_hit <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        select_hit[bank] <= grant_enable && (grant_sat[3:2] == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_enable) begin
      select_lane <= grant;
      select_slot <= pending_slot[grant];
      select_bank <= grant_sat[3:2];
      select_quarter <= grant_segment[1:0];
    end
    for (int side = 0; side < 2; side++) begin
      if (grant_enable && (grant_sat[3] == 1'(side))) begin
        select_address[side] <= {grant_sat[1:0], grant_segment[7:2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      read_lane <= select_lane;
      read_slot <= select_slot;
      read_bank <= select_bank;
      read_quarter <= select_quarter;
    end
    data_lane <= read_lane;
    data_slot <= read_slot;
    data_bank <= read_bank;
    data_quarter <= read_quarter;
  end

  // Register the controls of each macro: a code read at macro sat[3:2], row
  // {sat[1:0], segment[7:2]}, or the read and write of a code load
  assign load_address = {load_sat[1:0], load_row};
  assign load_access = ((load_state == LOAD_DRAIN) && !select_valid && !read_valid) || (load_state == LOAD_MERGE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= 4'd0;
      bank_write <= 4'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (select_valid) begin
          bank_enable[bank] <= select_hit[bank];
          bank_write[bank] <= 1'b0;
        end else if (load_access) begin
          bank_enable[bank] <= (load_sat[3:2] == 2'(bank));
          bank_write[bank] <= (load_sat[3:2] == 2'(bank)) && (load_state == LOAD_MERGE);
        end else begin
          bank_enable[bank] <= 1'b0;
          bank_write[bank] <= 1'b0;
        end
      end
    end
  end

  // Each address copy is loaded only for its own macro, which keeps the
  // copies apart in synthesis
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (select_hit[bank]) begin
        bank_address[bank] <= select_address[bank / 2];
      end else if (load_access && (load_sat[3:2] == 2'(bank))) begin
        bank_address[bank] <= load_address;
      end
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    corr_sram_256x128 u_code_sram (
      .clk        (clk),
      .enable     (bank_enable[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (load_merged[bank / 2]),
      .read_data  (bank_read_data[bank])
    );
  end

  // Cut the segment out of the row
  assign data_row = bank_read_data[data_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 8'd0;
    end else begin
      rsp_valid <= 8'd0;
      if (data_valid) begin
        rsp_valid[data_lane] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      rsp_slot <= data_slot;
      rsp_chips[15:0] <= data_row[16 * data_quarter +: 16];
      rsp_chips[31:16] <= data_row[64 + 16 * data_quarter +: 16];
    end
  end

  // Registers 0x40 to 0x5F
  assign word = reg_address[6:2];
  assign access = reg_request && (reg_address[15:7] == 9'd0) && (reg_address[1:0] == 2'd0) && (word >= 5'h10) && (word <= 5'h14);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
      load_row <= 6'd0;
      load_sat <= 4'd0;
      load_half <= 1'b0;
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_read_data <= 32'd0;
    end else begin
      reg_ack <= 1'b0;
      reg_error <= 1'b0;
      reg_read_data <= 32'd0;
      if (reg_request && !access) begin
        reg_ack <= 1'b1;
        reg_error <= 1'b1;
      end else if (access && !reg_write) begin
        reg_ack <= 1'b1;
        if (word == 5'h10) begin
          reg_read_data <= {15'd0, load_half, 4'd0, load_sat, 2'd0, load_row};
        end else begin
          reg_read_data <= load_data[word[1:0] - 2'd1];
        end
      end else if (access && (word == 5'h10)) begin
        reg_ack <= 1'b1;
        load_row <= reg_write_data[5:0];
        load_sat <= reg_write_data[11:8];
        load_half <= reg_write_data[16];
      end else if (access && (word != 5'h14)) begin
        reg_ack <= 1'b1;
      end

      // Write DATA3, then read, merge and write the row half
      case (load_state)
        LOAD_IDLE: begin
          if (access && reg_write && (word == 5'h14)) begin
            load_state <= LOAD_DRAIN;
          end
        end
        LOAD_DRAIN: begin
          if (!select_valid && !read_valid) begin
            load_state <= LOAD_READ;
          end
        end
        LOAD_READ: begin
          load_state <= LOAD_MERGE;
        end
        LOAD_MERGE: begin
          load_state <= LOAD_WRITE;
        end
        LOAD_WRITE: begin
          load_state <= LOAD_IDLE;
          reg_ack <= 1'b1;
        end
        default: begin
          load_state <= LOAD_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access && reg_write && (word >= 5'h11)) begin
      load_data[word[1:0] - 2'd1] <= reg_write_data;
    end
  end

  // The old row of the written macro, taken from the pair of its own side: the merged copy of a side is loaded
  // only when load_sat[3] names that side, so a mux over all four macros would only add a path across the die
  assign load_old[0] = load_sat[2] ? bank_read_data[1] : bank_read_data[0];
  assign load_old[1] = load_sat[2] ? bank_read_data[3] : bank_read_data[2];

  // Keep one copy of the merged row for macros 0 and 1 and one for macros 2
  // and 3, because the two pairs are placed on either side of the top's pins.
  // Only the copy of the written pair is loaded.
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if ((load_state == LOAD_MERGE) && (load_sat[3] == 1'(side))) begin
        if (load_half) begin
          load_merged[side] <= {load_data[3], load_data[2], load_old[side][63:0]};
        end else begin
          load_merged[side] <= {load_old[side][127:64], load_data[1], load_data[0]};
        end
      end
    end
  end

  assign idle = !select_valid && !read_valid && !data_valid && (load_state == LOAD_IDLE);

endmodule
