// AHB-Lite slave and register bridge

module corr_ahb_bridge (
  // AHB side
  input  logic        hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // Core side
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        rst_n,
  input  logic        irq,
  output logic        reg_request,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic        reg_ack,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error
);

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_START,
    BUS_WAIT,
    BUS_DONE,
    BUS_ERROR_FIRST,
    BUS_ERROR_SECOND
  } bus_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  logic        core_ready;
  logic        unit_rst_n;
  logic        bus_bridge_reset_n;
  logic        core_unit_rst_n;
  logic        core_bridge_reset_n;
  bus_state_t  bus_state;
  logic        bus_ready;
  logic        address_phase;
  logic        access_legal;
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        ack_bus;
  logic        irq_bus;
  core_state_t core_state;
  logic        request_core;
  logic        issue;
  logic        pending;
  logic        ack;
  logic [31:0] ack_data;
  logic        ack_error;

  // See the core reset on hclk
  corr_reset_sync u_core_seen (
    .clk        (hclk),
    .rst_n      (core_rst_n),
    .rst_n_sync (core_ready)
  );

  // Reset the bridge as a unit
  assign unit_rst_n = ahb_hresetn & core_rst_n;

  corr_reset_sync u_bus_bridge_reset (
    .clk        (hclk),
    .rst_n      (unit_rst_n),
    .rst_n_sync (bus_bridge_reset_n)
  );

  // The core half leaves reset only after the bus half, so it never sees a stale request
  assign core_unit_rst_n = core_rst_n & bus_bridge_reset_n;

  corr_reset_sync u_core_bridge_reset (
    .clk        (clk),
    .rst_n      (core_unit_rst_n),
    .rst_n_sync (core_bridge_reset_n)
  );

  // Accept an address phase when the last data phase ends
  assign bus_ready = (bus_state == BUS_IDLE) || (bus_state == BUS_DONE) || (bus_state == BUS_ERROR_SECOND);
  assign address_phase = bus_ready && ahb_hsel && ((ahb_htrans == 2'b10) || (ahb_htrans == 2'b11)) && ahb_hready;
  assign access_legal = core_ready && (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'd0);

  assign ahb_hreadyout = bus_ready;
  assign ahb_hresp = (bus_state == BUS_ERROR_FIRST) || (bus_state == BUS_ERROR_SECOND);

  corr_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_bus)
  );

  // The bus releases ahb_hresetn on an hclk edge, so the slave takes it as it is and accepts a transfer in
  // the first cycle after the release. Only the bridge halves wait for their synchronisers.
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      bus_state <= BUS_IDLE;
      ahb_hrdata <= 32'd0;
    end else begin
      case (bus_state)
        BUS_IDLE, BUS_DONE, BUS_ERROR_SECOND: begin
          ahb_hrdata <= 32'd0;
          if (address_phase && access_legal) begin
            bus_state <= BUS_START;
          end else if (address_phase) begin
            bus_state <= BUS_ERROR_FIRST;
          end else begin
            bus_state <= BUS_IDLE;
          end
        end

        // Wait for the bridge and the previous handshake before asking
        BUS_START: begin
          if (!core_ready) begin
            bus_state <= BUS_ERROR_FIRST;
          end else if (bus_bridge_reset_n && !ack_bus) begin
            bus_state <= BUS_WAIT;
          end
        end

        BUS_WAIT: begin
          if (!core_ready || !bus_bridge_reset_n) begin
            bus_state <= BUS_ERROR_FIRST;
          end else if (ack_bus) begin
            ahb_hrdata <= ack_data;
            if (ack_error) begin
              bus_state <= BUS_ERROR_FIRST;
            end else begin
              bus_state <= BUS_DONE;
            end
          end
        end

        BUS_ERROR_FIRST: begin
          ahb_hrdata <= 32'd0;
          bus_state <= BUS_ERROR_SECOND;
        end

        default: begin
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // Hold the request fields while the request is up
  always_ff @(posedge hclk) begin
    if (address_phase) begin
      request_write <= ahb_hwrite;
      request_address <= ahb_haddr;
    end
    if (bus_state == BUS_START) begin
      request_data <= ahb_hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (!bus_bridge_reset_n) begin
      request <= 1'b0;
    end else if ((bus_state == BUS_START) && core_ready && !ack_bus) begin
      request <= 1'b1;
    end else if ((bus_state == BUS_WAIT) && ack_bus) begin
      request <= 1'b0;
    end
  end

  // Run the core side
  corr_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  // Track the issued access until its target answers. The flag sees only the core reset, because a
  // bus reset clears the core half while the targets still answer, and a new access must not take
  // that late acknowledge for its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= (pending || reg_request) && !reg_ack;
    end
  end

  assign issue = (core_state == CORE_IDLE) && request_core && !pending;

  always_ff @(posedge clk) begin
    if (!core_bridge_reset_n) begin
      core_state <= CORE_IDLE;
      reg_request <= 1'b0;
      ack <= 1'b0;
    end else begin
      reg_request <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (issue) begin
            reg_request <= 1'b1;
            core_state <= CORE_WAIT;
          end
        end
        CORE_WAIT: begin
          if (reg_ack) begin
            ack <= 1'b1;
            core_state <= CORE_ACK;
          end
        end
        CORE_ACK: begin
          if (!request_core) begin
            ack <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
        default: begin
          core_state <= CORE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      reg_write <= request_write;
      reg_address <= request_address;
      reg_write_data <= request_data;
    end
    if ((core_state == CORE_WAIT) && reg_ack) begin
      ack_data <= reg_read_data;
      ack_error <= reg_error;
    end
  end

  // Bring the interrupt over
  corr_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk (hclk),
    .d   (irq),
    .q   (irq_bus)
  );

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= irq_bus;
    end
  end

endmodule
