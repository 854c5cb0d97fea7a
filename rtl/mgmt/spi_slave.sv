// Management SPI slave

module spi_slave (
  // SPI pins, mode 0
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // Register bus, core_clk
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic [31:0] bus_read_data,
  input  logic        bus_done
);

  localparam logic [7:0] COMMAND_WRITE    = 8'h02;
  localparam logic [7:0] COMMAND_READ     = 8'h03;
  localparam logic [7:0] COMMAND_STATUS   = 8'h05;
  localparam logic [7:0] ANSWER_READY     = 8'hA5;
  localparam logic [7:0] ANSWER_NOT_READY = 8'h5A;

  // Transfer state, cleared by CS_N. Its power-up value is the same, as the
  // device's global set/reset loads it before CS_N has ever risen.
  /* verilator lint_off PROCASSINIT */
  logic [6:0]  bit_count = '0;
  logic [30:0] shift_in = '0;
  logic [7:0]  command = '0;
  logic [15:0] address = '0;
  logic        accepted = 1'b0;
  logic        answered = 1'b0;
  logic [1:0]  status_snapshot = '0;
  logic [31:0] shift_out = '0;

  // Request state, kept across transfers. No reset reaches it, so it starts
  // from its power-up value; the core copies the toggle on leaving reset, so
  // that value never matters.
  logic        request_toggle = 1'b0;
  logic        request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic        request_generation = 1'b0;
  logic        dropped = 1'b0;

  // Core state seen from spi_clk
  logic        answer_toggle_sync;
  logic        ready_sync;
  logic        generation_sync;

  // Core side
  logic        request_toggle_core;
  logic        answer_toggle;
  logic        ready;
  logic        generation = 1'b0;
  logic [1:0]  reset_seen = '1;
  logic        reset_held = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic        answer_pending;
  logic [31:0] read_hold;

  wire [31:0] shift_next  = {shift_in[30:0], spi_mosi};
  wire        idle_core   = ready_sync && (answer_toggle_sync == request_toggle);
  wire        last_command = (bit_count == 7'd7);
  wire        last_address = (bit_count == 7'd23);
  wire        last_dummy   = (bit_count == 7'd31);
  wire        last_data    = (bit_count == 7'd55);
  wire        answer_here  = (answer_toggle_sync == request_toggle) && ready_sync &&
                             (generation_sync == request_generation);

  // Shift in on rising SCLK. CS_N both asserts and releases this reset
  // asynchronously, because SCLK runs only inside a transfer and its first
  // rising edge already carries command bit 7.
  always_ff @(posedge spi_sclk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      bit_count       <= '0;
      shift_in        <= '0;
      command         <= '0;
      address         <= '0;
      accepted        <= 1'b0;
      answered        <= 1'b0;
      status_snapshot <= '0;
    end else begin
      if (bit_count != 7'h7F) bit_count <= bit_count + 1'b1;
      shift_in <= shift_next[30:0];

      if (last_command) command <= shift_next[7:0];

      if (last_address) begin
        address         <= shift_next[15:0];
        accepted        <= (command == COMMAND_STATUS) || idle_core;
        status_snapshot <= {dropped, ready_sync};
      end

      if (last_dummy) begin
        answered <= answer_here;
      end
    end
  end

  // Launch requests and keep their fields until the next launch. SCLK
  // edges while CS_N is high find bit_count held at zero and launch nothing.
  always_ff @(posedge spi_sclk) begin
    if (last_address && command == COMMAND_READ) begin
      if (idle_core) begin
        request_toggle     <= !request_toggle;
        request_write      <= 1'b0;
        request_address    <= shift_next[15:0];
        request_generation <= generation_sync;
      end else begin
        dropped <= 1'b1;
      end
    end

    if (last_address && command == COMMAND_STATUS) dropped <= 1'b0;

    if (last_dummy && command == COMMAND_READ && accepted && !answer_here) dropped <= 1'b1;

    if (last_data && command == COMMAND_WRITE) begin
      if (idle_core) begin
        request_toggle     <= !request_toggle;
        request_write      <= 1'b1;
        request_address    <= address;
        request_data       <= shift_next;
        request_generation <= generation_sync;
      end else begin
        dropped <= 1'b1;
      end
    end
  end

  // Shift out on falling SCLK: the answer byte in the dummy clocks, then data
  always_ff @(negedge spi_sclk or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      shift_out <= '0;
    end else if (bit_count == 7'd24 && (command == COMMAND_READ || command == COMMAND_STATUS)) begin
      shift_out <= {accepted ? ANSWER_READY : ANSWER_NOT_READY, 24'h0};
    end else if (bit_count == 7'd32 && command == COMMAND_STATUS) begin
      shift_out <= {30'h0, status_snapshot};
    end else if (bit_count == 7'd32 && command == COMMAND_READ) begin
      shift_out <= (accepted && answered) ? read_hold : 32'h0;
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[31];

  // Bring core state to spi_clk. The generation and the answer toggle step in
  // reset only once ready has been low for a cycle, and ready rises two cycles
  // after their last step. While ready is 1 only the toggle steps, on a served
  // request. With every routed delay below one core cycle, an SCLK edge takes
  // at most one bit mid-change, so it never sees ready 1 with a toggle or
  // generation from a reset.
  sync2 #(.WIDTH(3)) core_to_spi (
    .clk (spi_sclk),
    .in  ({answer_toggle, ready, generation}),
    .out ({answer_toggle_sync, ready_sync, generation_sync})
  );

  // Bring the request toggle to core_clk
  sync2 spi_to_core (
    .clk (core_clk),
    .in  (request_toggle),
    .out (request_toggle_core)
  );

  // Clear ready as soon as core_rst asserts, because core_clk may be stopped
  // for the whole reset. The rest of the core side takes core_rst through two
  // flops, since its assertion is asynchronous.
  always_ff @(posedge core_clk) begin
    reset_seen <= {reset_seen[0], core_rst};
    reset_held <= reset_seen[1];
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) ready <= 1'b0;
    else ready <= !reset_seen[1] && !reset_held;
  end

  // Count core resets, so that a read cut off by one is never answered with
  // data from before it
  always_ff @(posedge core_clk) begin
    if (reset_seen[1] && !reset_held) generation <= !generation;
  end

  // Serve one request at a time. In reset the answer toggle follows the
  // synchronized request toggle, so that no earlier request runs again.
  always_ff @(posedge core_clk) begin
    if (reset_seen[1]) begin
      answer_toggle  <= request_toggle_core;
      answer_pending <= 1'b0;
      bus_valid      <= 1'b0;
    end else begin
      bus_valid <= 1'b0;

      if (!answer_pending && request_toggle_core != answer_toggle) begin
        bus_valid      <= 1'b1;
        bus_write      <= request_write;
        bus_address    <= request_address;
        bus_write_data <= request_data;
        answer_pending <= 1'b1;
      end

      if (answer_pending && bus_done) begin
        read_hold      <= bus_read_data;
        answer_toggle  <= !answer_toggle;
        answer_pending <= 1'b0;
      end
    end
  end

endmodule
