// Management registers

module mgmt_regs
  import dpf_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  // Register bus
  input  logic                      bus_valid,
  input  logic                      bus_write,
  input  logic [15:0]               bus_address,
  input  logic [31:0]               bus_write_data,
  output logic [31:0]               bus_read_data,
  output logic                      bus_done,

  // Clocks
  input  logic                      pll_lock,
  input  logic                      pll_lock_lost,

  // Lanes
  output logic [LANES-1:0]          lane_reset_request,
  output logic [LANES-1:0]          inband_status_enable,
  output logic [LANES-1:0][47:0]    port_mac,
  input  logic [LANES-1:0]          lane_in_reset,
  input  logic [LANES-1:0]          rx_clock_alive,
  input  logic [LANES-1:0]          link_up,
  output logic [LANES-1:0]          tx_order,
  input  logic [LANES-1:0]          rx_order_found,
  input  logic [LANES-1:0]          rx_order,
  input  lane_status_t [LANES-1:0]  status,
  input  lane_events_t [LANES-1:0]  events,
  input  logic [LANES-1:0]          abort_valid,
  input  logic [LANES-1:0][3:0]     abort_reason,
  input  logic [LANES-1:0][15:0]    abort_chunk,

  // MDIO master
  output logic                      mdio_start,
  output logic                      mdio_read,
  output logic [4:0]                mdio_phy,
  output logic [4:0]                mdio_register,
  output logic [15:0]               mdio_write_data,
  input  logic                      mdio_busy,
  input  logic [15:0]               mdio_read_data,

  // Flash controller
  output logic                      flash_address_write,
  output logic                      flash_command_write,
  output logic                      flash_status_write,
  output logic                      flash_buffer_write,
  output logic                      flash_buffer_read,
  output logic [5:0]                flash_buffer_index,
  input  logic [23:0]               flash_address,
  input  logic [31:0]               flash_status,
  input  logic [23:0]               flash_id,
  input  logic [31:0]               flash_buffer_data,
  input  logic                      flash_busy,

  // Board
  input  logic [LANES-1:0]          phy_int_n,
  output logic [LANES-1:0]          phy_rst_n,
  output logic                      irq_n,
  output logic [LANES-1:0]          led_link
);

  localparam logic [31:0] IDENTITY = 32'h4450_4602;
  localparam int COUNTERS = 11;

  // Global register addresses
  localparam logic [15:0] ADDRESS_IDENTITY      = 16'h0000;
  localparam logic [15:0] ADDRESS_CLOCK_STATUS  = 16'h0001;
  localparam logic [15:0] ADDRESS_LANE_RESET    = 16'h0002;
  localparam logic [15:0] ADDRESS_LANE_IN_RESET = 16'h0003;
  localparam logic [15:0] ADDRESS_INBAND_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_PHY_RESET     = 16'h0005;
  localparam logic [15:0] ADDRESS_IRQ_STATUS    = 16'h0006;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE    = 16'h0007;
  localparam logic [15:0] ADDRESS_MDIO_COMMAND  = 16'h0008;
  localparam logic [15:0] ADDRESS_MDIO_STATUS   = 16'h0009;
  localparam logic [15:0] ADDRESS_SCRATCH       = 16'h000A;
  localparam logic [15:0] ADDRESS_PHY_INTERRUPT = 16'h000B;
  localparam logic [15:0] ADDRESS_FLASH_ADDRESS = 16'h0020;
  localparam logic [15:0] ADDRESS_FLASH_COMMAND = 16'h0021;
  localparam logic [15:0] ADDRESS_FLASH_STATUS  = 16'h0022;
  localparam logic [15:0] ADDRESS_FLASH_ID      = 16'h0023;
  localparam logic [9:0]  PAGE_FLASH_BUFFER     = 10'h001;

  // Port register offsets, port n at 0x0100 * (n + 1)
  localparam logic [7:0] OFFSET_MAC_HIGH      = 8'h00;
  localparam logic [7:0] OFFSET_MAC_LOW       = 8'h01;
  localparam logic [7:0] OFFSET_STATUS        = 8'h02;
  localparam logic [7:0] OFFSET_ABORT         = 8'h03;
  localparam logic [7:0] OFFSET_COUNTER_CLEAR = 8'h04;
  localparam logic [7:0] OFFSET_RGMII_CONTROL = 8'h05;
  localparam logic [7:0] OFFSET_RGMII_STATUS  = 8'h06;
  localparam logic [7:0] OFFSET_COUNTER_FIRST = 8'h08;
  localparam logic [7:0] OFFSET_COUNTER_LAST  = 8'h12;

  logic [LANES-1:0]                     phy_reset;
  logic [2*LANES-1:0]                   irq_status;
  logic [2*LANES-1:0]                   irq_enable;
  logic [2*LANES-1:0]                   irq_set;
  logic [31:0]                          mdio_command;
  logic [31:0]                          scratch;
  logic [LANES-1:0]                     link_previous;
  logic [LANES-1:0]                     abort_seen;
  logic [LANES-1:0][3:0]                abort_last_reason;
  logic [LANES-1:0][15:0]               abort_last_chunk;
  logic [31:0]                          counter_value;
  logic                                 counter_read;
  logic                                 read_is_counter;
  logic                                 read_is_buffer;
  logic [31:0]                          buffer_word;
  logic [31:0]                          read_early;
  logic [4:0]                           access_stage;
  logic [31:0]                          port_read_value [LANES];
  logic [1:0]                           clock_status;
  logic [LANES-1:0]                     phy_interrupt_n;
  wire  [LANES-1:0]                     phy_interrupt = ~phy_interrupt_n;
  logic [31:0]                          read_value;

  // Lane inputs, registered at the edge of the block because they come from every lane
  logic [LANES-1:0]         lane_in_reset_q, rx_clock_alive_q, link_up_q, abort_valid_q;
  logic [LANES-1:0]         rx_order_found_q, rx_order_q;
  lane_status_t [LANES-1:0] status_q;
  lane_events_t [LANES-1:0] events_q;
  logic [LANES-1:0][3:0]    abort_reason_q;
  logic [LANES-1:0][15:0]   abort_chunk_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      events_q      <= '0;
      abort_valid_q <= '0;
    end else begin
      events_q      <= events;
      abort_valid_q <= abort_valid;
    end
    lane_in_reset_q  <= lane_in_reset;
    rx_clock_alive_q <= rx_clock_alive;
    link_up_q        <= link_up;
    rx_order_found_q <= rx_order_found;
    rx_order_q       <= rx_order;
    status_q         <= status;
    abort_reason_q   <= abort_reason;
    abort_chunk_q    <= abort_chunk;
  end

  // Decode the held address into registered selects, so that an access acts one
  // cycle after its request and no decode sits between the SPI slave's address
  // register and the registers it reaches. The events are registered above by
  // the same one cycle, so every same-cycle outcome is kept.
  logic        access_valid, access_write;
  logic        port_space, counter_space;
  logic [1:0]  port_select;
  logic [3:0]  counter_index;
  logic [LANES-1:0] port_hit;
  logic        hit_identity, hit_clock_status, hit_lane_reset, hit_lane_in_reset;
  logic        hit_inband_status, hit_phy_reset, hit_irq_status, hit_irq_enable;
  logic        hit_mdio_command, hit_mdio_status, hit_scratch, hit_phy_interrupt;
  logic        hit_mac_high, hit_mac_low, hit_status, hit_abort, hit_counter_clear;
  logic        hit_rgmii_control, hit_rgmii_status;
  logic        hit_flash_address, hit_flash_command, hit_flash_status, hit_flash_id;
  logic        hit_flash_buffer;

  wire [7:0] page = bus_address[15:8];
  wire [7:0] offset = bus_address[7:0];

  always_ff @(posedge clk) begin
    if (rst) access_valid <= 1'b0;
    else access_valid <= bus_valid;
    access_write      <= bus_write;
    port_space        <= (page >= 8'd1) && (page <= 8'(LANES));
    port_select       <= 2'(page - 8'd1);
    for (int n = 0; n < LANES; n++) port_hit[n] <= page == 8'(n + 1);

    // Counters at offsets 0x08 to 0x12
    counter_space     <= (offset >= OFFSET_COUNTER_FIRST) && (offset <= OFFSET_COUNTER_LAST);
    counter_index     <= 4'(offset - OFFSET_COUNTER_FIRST);

    hit_identity      <= bus_address == ADDRESS_IDENTITY;
    hit_clock_status  <= bus_address == ADDRESS_CLOCK_STATUS;
    hit_lane_reset    <= bus_address == ADDRESS_LANE_RESET;
    hit_lane_in_reset <= bus_address == ADDRESS_LANE_IN_RESET;
    hit_inband_status <= bus_address == ADDRESS_INBAND_STATUS;
    hit_phy_reset     <= bus_address == ADDRESS_PHY_RESET;
    hit_irq_status    <= bus_address == ADDRESS_IRQ_STATUS;
    hit_irq_enable    <= bus_address == ADDRESS_IRQ_ENABLE;
    hit_mdio_command  <= bus_address == ADDRESS_MDIO_COMMAND;
    hit_mdio_status   <= bus_address == ADDRESS_MDIO_STATUS;
    hit_scratch       <= bus_address == ADDRESS_SCRATCH;
    hit_phy_interrupt <= bus_address == ADDRESS_PHY_INTERRUPT;

    // Flash registers and the 64-word page buffer at 0x0040 to 0x007F
    hit_flash_address  <= bus_address == ADDRESS_FLASH_ADDRESS;
    hit_flash_command  <= bus_address == ADDRESS_FLASH_COMMAND;
    hit_flash_status   <= bus_address == ADDRESS_FLASH_STATUS;
    hit_flash_id       <= bus_address == ADDRESS_FLASH_ID;
    hit_flash_buffer   <= bus_address[15:6] == PAGE_FLASH_BUFFER;
    flash_buffer_index <= bus_address[5:0];

    hit_mac_high      <= offset == OFFSET_MAC_HIGH;
    hit_mac_low       <= offset == OFFSET_MAC_LOW;
    hit_status        <= offset == OFFSET_STATUS;
    hit_abort         <= offset == OFFSET_ABORT;
    hit_counter_clear <= offset == OFFSET_COUNTER_CLEAR;
    hit_rgmii_control <= offset == OFFSET_RGMII_CONTROL;
    hit_rgmii_status  <= offset == OFFSET_RGMII_STATUS;
  end

  wire write_strobe = access_valid && access_write;

  // Bring the lock flags to core_clk
  sync2 #(.WIDTH(2)) lock_sync (
    .clk (clk),
    .in  ({pll_lock_lost, pll_lock}),
    .out (clock_status)
  );

  // Bring the PHY interrupt lines to core_clk
  sync2 #(.WIDTH(LANES)) interrupt_sync (
    .clk (clk),
    .in  (phy_int_n),
    .out (phy_interrupt_n)
  );

  // Software registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_reset_request   <= '0;
      inband_status_enable <= '0;
      phy_reset            <= '0;
      irq_enable           <= '0;
      mdio_command         <= '0;
      scratch              <= '0;
    end else if (write_strobe) begin
      if (hit_lane_reset)    lane_reset_request   <= bus_write_data[LANES-1:0];
      if (hit_inband_status) inband_status_enable <= bus_write_data[LANES-1:0];
      if (hit_phy_reset)     phy_reset            <= bus_write_data[LANES-1:0];
      if (hit_irq_enable)    irq_enable           <= bus_write_data[2*LANES-1:0];
      if (hit_scratch)       scratch              <= bus_write_data;
      if (hit_mdio_command && !mdio_busy) mdio_command <= bus_write_data;
    end
  end

  // Start an MDIO transaction only when the master is idle in the write's cycle
  always_ff @(posedge clk) begin
    if (rst) mdio_start <= 1'b0;
    else mdio_start <= write_strobe && hit_mdio_command && !mdio_busy;
  end

  assign mdio_read       = mdio_command[29:28] == 2'b10;
  assign mdio_phy        = mdio_command[25:21];
  assign mdio_register   = mdio_command[20:16];
  assign mdio_write_data = mdio_command[15:0];

  // Pass flash accesses to the controller, which owns its registers
  assign flash_address_write = write_strobe && hit_flash_address;
  assign flash_command_write = write_strobe && hit_flash_command;
  assign flash_status_write  = write_strobe && hit_flash_status;
  assign flash_buffer_write  = write_strobe && hit_flash_buffer;
  assign flash_buffer_read   = access_valid && !access_write && hit_flash_buffer;

  // Interrupt sources
  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      irq_set[n]         = abort_valid_q[n];
      irq_set[LANES + n] = link_up_q[n] != link_previous[n];
    end
  end

  // Clear status bits on a write of ones. A source that fires in the same
  // cycle keeps its bit set.
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status    <= '0;
      link_previous <= '0;
    end else begin
      link_previous <= link_up_q;
      if (write_strobe && hit_irq_status)
        irq_status <= (irq_status & ~bus_write_data[2*LANES-1:0]) | irq_set;
      else
        irq_status <= irq_status | irq_set;
    end
  end

  for (genvar n = 0; n < LANES; n++) begin : port
    wire port_write = write_strobe && port_hit[n];

    // Port address, 02:00:00:00:00:0n after reset, and the transmit edge order
    always_ff @(posedge clk) begin
      if (rst) begin
        port_mac[n] <= {40'h02_0000_0000, 8'(n)};
        tx_order[n] <= 1'b0;
      end else if (port_write) begin
        if (hit_mac_high)      port_mac[n][47:32] <= bus_write_data[15:0];
        if (hit_mac_low)       port_mac[n][31:0]  <= bus_write_data;
        if (hit_rgmii_control) tx_order[n]        <= bus_write_data[0];
      end
    end

    // Keep the last abort. Only a core reset clears it.
    always_ff @(posedge clk) begin
      if (rst) begin
        abort_seen[n]        <= 1'b0;
        abort_last_reason[n] <= '0;
        abort_last_chunk[n]  <= '0;
      end else if (abort_valid_q[n]) begin
        abort_seen[n]        <= 1'b1;
        abort_last_reason[n] <= abort_reason_q[n];
        abort_last_chunk[n]  <= abort_chunk_q[n];
      end
    end

    // Select the port's read value, zero unless the port is addressed
    always_comb begin
      port_read_value[n] = 32'h0;
      if (hit_mac_high) port_read_value[n] = {16'h0, port_mac[n][47:32]};
      if (hit_mac_low)  port_read_value[n] = port_mac[n][31:0];
      if (hit_status)   port_read_value[n] = {status_q[n].credit_limit, status_q[n].epoch, 2'b00,
                                              status_q[n].buffers_free, lane_in_reset_q[n],
                                              link_up_q[n], rx_clock_alive_q[n],
                                              status_q[n].synchronized};
      if (hit_abort)    port_read_value[n] = {abort_seen[n], 11'h0, abort_last_reason[n],
                                              abort_last_chunk[n]};
      if (hit_rgmii_control) port_read_value[n] = {31'h0, tx_order[n]};
      if (hit_rgmii_status)  port_read_value[n] = {30'h0, rx_order_q[n], rx_order_found_q[n]};
      if (!port_hit[n]) port_read_value[n] = 32'h0;
    end

  end

  // Select the read value as an OR of the selected terms, every select being one-hot
  always_comb begin
    read_value = 32'h0;
    if (hit_identity)      read_value |= IDENTITY;
    if (hit_clock_status)  read_value |= {30'h0, clock_status};
    if (hit_lane_reset)    read_value |= 32'(lane_reset_request);
    if (hit_lane_in_reset) read_value |= 32'(lane_in_reset_q);
    if (hit_inband_status) read_value |= 32'(inband_status_enable);
    if (hit_phy_reset)     read_value |= 32'(phy_reset);
    if (hit_irq_status)    read_value |= 32'(irq_status);
    if (hit_irq_enable)    read_value |= 32'(irq_enable);
    if (hit_mdio_command)  read_value |= mdio_command;
    if (hit_mdio_status)   read_value |= {mdio_busy, 15'h0, mdio_read_data};
    if (hit_scratch)       read_value |= scratch;
    if (hit_phy_interrupt) read_value |= 32'(phy_interrupt);
    if (hit_flash_address) read_value |= {8'h00, flash_address};
    if (hit_flash_status)  read_value |= flash_status;
    if (hit_flash_id)      read_value |= {8'h00, flash_id};
    for (int n = 0; n < LANES; n++) read_value |= port_read_value[n];
  end

  // Count lane events. A clear in the same cycle as an event leaves 1.
  assign counter_read = access_valid && !access_write && port_space && counter_space;

  mgmt_counters counters (
    .clk          (clk),
    .rst          (rst),
    .events       (events_q),
    .clear_valid  (write_strobe && port_space && hit_counter_clear),
    .clear_lane   (port_select),
    .clear_mask   (bus_write_data[COUNTERS-1:0]),
    .read_valid   (counter_read),
    .read_lane    (port_select),
    .read_counter (counter_index),
    .read_value   (counter_value)
  );

  // Sample the read value once per access. A buffer word comes out of its
  // block RAM one cycle later, and a counter's value five cycles later. A
  // buffer read while the controller is busy returns the 0 sampled here.
  always_ff @(posedge clk) begin
    if (access_valid && !access_write) begin
      read_early      <= read_value;
      read_is_counter <= counter_read;
      read_is_buffer  <= flash_buffer_read && !flash_busy;
    end
    if (access_stage[0]) buffer_word <= flash_buffer_data;
    if (access_stage[4]) begin
      if (read_is_counter)     bus_read_data <= counter_value;
      else if (read_is_buffer) bus_read_data <= buffer_word;
      else                     bus_read_data <= read_early;
    end
  end

  // Report every access done seven cycles after it was presented
  always_ff @(posedge clk) begin
    if (rst) begin
      access_stage <= '0;
      bus_done     <= 1'b0;
    end else begin
      access_stage <= {access_stage[3:0], access_valid};
      bus_done     <= access_stage[4];
    end
  end

  // Drive the board outputs. They take the reset asynchronously, because
  // core_clk stops while the PLL is in reset, and the PHYs must stay in reset
  // while the core is.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phy_rst_n <= '0;
      led_link  <= '0;
      irq_n     <= 1'b1;
    end else begin
      phy_rst_n <= ~phy_reset;
      led_link  <= link_up_q;
      irq_n     <= !(|(irq_status & irq_enable));
    end
  end

endmodule
