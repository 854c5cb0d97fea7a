// Filter top-level testbench

`timescale 1ns / 1ps

module dpf_tb
  import tb_pkg::*;
#(
  // Shorten the power-on delay, which would take 10 ms at its full count
  parameter int POWER_ON_CYCLES = 64
);

  logic        osc_clk;
  logic        board_rst_n;
  wire  [3:0]  rgmii_rxc;
  wire  [3:0]  rgmii_rx_ctl;
  wire  [15:0] rgmii_rxd;
  wire  [3:0]  rgmii_txc;
  wire  [3:0]  rgmii_tx_ctl;
  wire  [15:0] rgmii_txd;
  wire  [3:0]  phy_rst_n;
  logic [3:0]  phy_int_n;
  wire         mdc;
  wire         mdio;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  wire         spi_miso;
  wire         irq_n;
  wire  [3:0]  led_link;
  wire         flash_cs_n;
  wire  [3:0]  flash_dq;

  // Board pull-ups
  pullup (mdio);

  // PHY management registers
  int mdio_frames;
  int mdio_errors;

  tb_mdio_phy phys (
    .mdc    (mdc),
    .mdio   (mdio),
    .frames (mdio_frames),
    .errors (mdio_errors)
  );
  pullup (flash_dq[0]);
  pullup (flash_dq[1]);
  pullup (flash_dq[2]);
  pullup (flash_dq[3]);

  // The netlist has its power-on count fixed at synthesis
`ifdef GATE_LEVEL
  dpf_top dut (
`else
  dpf_top #(
    .POWER_ON_CYCLES (POWER_ON_CYCLES)
  ) dut (
`endif
    .osc_clk      (osc_clk),
    .board_rst_n  (board_rst_n),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .phy_rst_n    (phy_rst_n),
    .phy_int_n    (phy_int_n),
    .mdc          (mdc),
    .mdio         (mdio),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .irq_n        (irq_n),
    .led_link     (led_link),
    .flash_cs_n   (flash_cs_n),
    .flash_dq     (flash_dq)
  );

  // Run control
  logic        start;
  logic        finalize;
  wire  [3:0]  host_done;
  wire  [3:0]  finished;
  int          port_errors [4];
  int          errors;
  bit          x_armed;
  real         timeout_us;
  real         drain_ns;
  real         osc_ppm;
  realtime     txc_first;
  realtime     txc_last;
  longint      txc_edges = 0;

  // Counter check settings: values added to what the counters must read,
  // which only a planted fault sets
  int          counter_offset = 0;
  int          expect_cut_short = 0;

  // Port whose DDR cell models run in the other edge order (+ddr_other_order), or -1
  int          edge_order_port = -1;

  // SPI master settings
  real         spi_half_ns;
  real         spi_setup_ns;
  bit          spi_busy;
  localparam int SPI_ATTEMPTS = 20;
  logic [31:0] lane_reset_shadow;

  // Longest data stream stall, past which the stalled frame must have run dry
  localparam real  STALL_LIMIT_NS = 30000.0;

  // Reset events
  localparam real  FIRST_CYCLE_NS = 5.0;
  localparam real  EVENT_DELAY_NS = 3000.0;
  logic [3:0]      event_done;
  int              core_releases = 0;
  realtime         core_release_time = 0.0;
  int              lane_releases [4];
  realtime         lane_release_time [4];
  int              spi_hold_edge = 0;
  int              spi_hold_port = -1;
  int              spi_hold_count;
  realtime         spi_launch_time;
  real             osc_stop_ns = 0.0;

  // Port models
  for (genvar p = 0; p < 4; p++) begin : port_gen
    wire        reset_request;
    logic       reset_done;
    wire [47:0] address;
    wire        address_valid;
    wire        data_stall;

    wire        event_request;
    int         event_code;
    int         event_argument;
    wire        check_request;
    wire        check_held;
    wire        check_write;
    wire [7:0]  check_offset;
    wire [31:0] check_mask;
    wire [31:0] check_value;
    logic       check_done;

    tb_port #(.PORT(p)) port (
      .rxc           (rgmii_rxc[p]),
      .rx_ctl        (rgmii_rx_ctl[p]),
      .rxd           (rgmii_rxd[4 * p +: 4]),
      .txc           (rgmii_txc[p]),
      .tx_ctl        (rgmii_tx_ctl[p]),
      .txd           (rgmii_txd[4 * p +: 4]),
      .start         (start),
      .finalize      (finalize),
      .reset_request (reset_request),
      .reset_done    (reset_done),
      .event_request (event_request),
      .event_code    (event_code),
      .event_argument (event_argument),
      .event_done    (event_done[p]),
      .core_releases (core_releases),
      .check_request (check_request),
      .check_held    (check_held),
      .check_write   (check_write),
      .check_offset  (check_offset),
      .check_mask    (check_mask),
      .check_value   (check_value),
      .check_done    (check_done),
      .host_done     (host_done[p]),
      .finished      (finished[p]),
      .errors        (port_errors[p]),
      .address       (address),
      .address_valid (address_valid),
      .data_stall    (data_stall)
    );

    // Pulse the lane reset bit for the port, and let the host go on in the
    // first cycle after LANE_IN_RESET falls
    initial reset_done = 1'b0;
    always @(reset_request) begin
      logic [31:0] abort_before, value;
      logic [31:0] rx_frames, dropped, tx_frames;
      int releases;
      if (reset_request !== reset_done) begin
        spi_acquire();
        spi_read(port_page(p) | REG_PORT_ABORT, abort_before);
        releases = lane_releases[p];
        lane_reset_shadow[p] = 1'b1;
        spi_write(REG_LANE_RESET, lane_reset_shadow);
        lane_reset_shadow[p] = 1'b0;
`ifndef GATE_LEVEL
        fork
          begin
            wait (lane_releases[p] != releases);
            reset_done = reset_request;
          end
          spi_write(REG_LANE_RESET, lane_reset_shadow);
        join
`else
        spi_write(REG_LANE_RESET, lane_reset_shadow);
        do spi_read(REG_LANE_IN_RESET, value); while (value[p] !== 1'b0);
        reset_done = reset_request;
`endif

        // Check the first registers that can be read after the release
        spi_read(REG_LANE_IN_RESET, value);
        if (value[p] !== 1'b0) fail($sformatf("LANE_IN_RESET reads 0x%08h after lane %0d left reset", value, p));
        spi_read(port_page(p) | REG_PORT_STATUS, value);
        if (value[3] !== 1'b0)
          fail($sformatf("port %0d status 0x%08h after its lane reset, expected out of reset", p, value));
        spi_read(port_page(p) | REG_PORT_ABORT, value);
        if (value !== abort_before)
          fail($sformatf("port %0d ABORT changed across its lane reset, 0x%08h to 0x%08h", p,
                         abort_before, value));

        // Read the counters, which keep the frames counted before the reset
        check_counters("after its lane reset", rx_frames, dropped, tx_frames);
        spi_release();
      end
    end

    // Check a port register for the host file, or write one. A held check
    // launches its read in the first cycle after the lane's next reset ends.
    initial check_done = 1'b0;
    always @(check_request) begin
      logic [31:0] value;
      if (check_request !== check_done && check_write) begin
        spi_acquire();
        spi_write(port_page(p) | 16'(check_offset), check_value);
        spi_read(port_page(p) | 16'(check_offset), value);
        if ((value & check_mask) !== check_value)
          fail($sformatf("port %0d register 0x%02h reads 0x%08h after writing 0x%08h", p, check_offset,
                         value, check_value));
        spi_release();
        check_done = check_request;
      end else if (check_request !== check_done) begin
        spi_acquire();
`ifndef GATE_LEVEL
        if (check_held) begin
          spi_hold_port = p;
          spi_hold_count = lane_releases[p];
          spi_hold_edge = 24;
        end
`endif
        spi_read(port_page(p) | 16'(check_offset), value);
`ifndef GATE_LEVEL
        if (check_held) begin
          if (spi_launch_time - lane_release_time[p] <= 0.0 || spi_launch_time - lane_release_time[p] > 10.0)
            fail($sformatf("port %0d read launched %0.1f ns after its lane reset ended, not in its first cycle",
                           p, spi_launch_time - lane_release_time[p]));
          else $display("[%10.3f us] board: port %0d read launched %0.1f ns after its lane reset ended",
                        $realtime / 1000.0, p, spi_launch_time - lane_release_time[p]);
        end
`else
        if (check_held) fail("a held check needs the lane reset, which the netlist does not name");
`endif
        if ((value & check_mask) !== check_value)
          fail($sformatf("port %0d register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                         p, check_offset, value, check_value, check_mask));
        else $display("[%10.3f us] board: port %0d register 0x%02h reads 0x%08h as expected",
                      $realtime / 1000.0, p, check_offset, value);
        spi_release();
        check_done = check_request;
      end
    end

    // Compare the port's frame counters with what its PHY model saw since the
    // last core reset. Only a core reset clears them, and an event in flight
    // as any other reset hits may be lost.
    task automatic check_counters(input string label, output logic [31:0] rx_frames,
                                  output logic [31:0] dropped, output logic [31:0] tx_frames);
      logic [31:0] cut_short;
      int rx_low, rx_high, tx_low, tx_high, cut_low, cut_high;
      realtime now;
      port_gen[p].port.follow_core_reset();
      now = $realtime;
      rx_low = port_gen[p].port.rx_sure - port_gen[p].port.resets_since_core - (now - port_gen[p].port.rx_last_end < 1000.0 ? 1 : 0);
      tx_low = port_gen[p].port.tx_good - port_gen[p].port.resets_since_core - (now - port_gen[p].port.tx_last_end < 1000.0 ? 1 : 0);
      cut_low = port_gen[p].port.tx_inverted_cut;
      spi_read(port_page(p) | (REG_PORT_COUNTER + 16'(COUNTER_RX_FRAMES)), rx_frames);
      spi_read(port_page(p) | (REG_PORT_COUNTER + 16'(COUNTER_DROPPED)), dropped);
      spi_read(port_page(p) | (REG_PORT_COUNTER + 16'(COUNTER_TX_FRAMES)), tx_frames);
      spi_read(port_page(p) | (REG_PORT_COUNTER + 16'(COUNTER_TX_CUT_SHORT)), cut_short);
      rx_high = port_gen[p].port.rx_any + (port_gen[p].port.host_frame_pending ? 1 : 0);
      tx_high = port_gen[p].port.tx_any + (port_gen[p].port.wire_active ? 1 : 0);
      cut_high = port_gen[p].port.tx_inverted;
      if (rx_low < 0) rx_low = 0;
      if (tx_low < 0) tx_low = 0;
      rx_low += counter_offset;
      rx_high += counter_offset;
      tx_low += counter_offset;
      tx_high += counter_offset;
      cut_low += expect_cut_short;
      cut_high += expect_cut_short;
      if (rx_frames < 32'(rx_low) || rx_frames > 32'(rx_high))
        fail($sformatf("port %0d RX_FRAMES reads %0d %s, expected %0d to %0d", p, rx_frames, label,
                       rx_low, rx_high));
      if (dropped > 32'(rx_high))
        fail($sformatf("port %0d DROPPED reads %0d %s, more than the %0d frames received", p, dropped,
                       label, rx_high));
      if (tx_frames < 32'(tx_low) || tx_frames > 32'(tx_high))
        fail($sformatf("port %0d TX_FRAMES reads %0d %s, expected %0d to %0d", p, tx_frames, label,
                       tx_low, tx_high));
      if (cut_short < 32'(cut_low) || cut_short > 32'(cut_high))
        fail($sformatf("port %0d TX_CUT_SHORT reads %0d %s, expected %0d to %0d", p, cut_short, label,
                       cut_low, cut_high));
      $display("[%10.3f us] board: port %0d %s: RX_FRAMES %0d, DROPPED %0d, TX_FRAMES %0d, TX_CUT_SHORT %0d",
               $realtime / 1000.0, p, label, rx_frames, dropped, tx_frames, cut_short);
    endtask

    // Check the receive edge order that the port found at the SFDs since the last core reset
    task automatic check_rgmii_status(input string label);
      logic [31:0] value, expected;
      spi_read(port_page(p) | REG_PORT_RGMII_STATUS, value);
      expected = {30'd0, p == edge_order_port, 1'b1};
      if (port_gen[p].port.rx_sure > 0 && value !== expected)
        fail($sformatf("port %0d RGMII_STATUS reads 0x%08h %s, expected 0x%08h", p, value, label, expected));
      else if (port_gen[p].port.rx_any == 0 && value !== 32'd0)
        fail($sformatf("port %0d RGMII_STATUS reads 0x%08h %s with no frame received, expected 0", p,
                       value, label));
      else
        $display("[%10.3f us] board: port %0d RGMII_STATUS 0x%08h %s", $realtime / 1000.0, p, value, label);
    endtask

`ifndef GATE_LEVEL
    // Track the largest TX FIFO level, the words committed and not yet read
    // Take the pointer width of a 512-word TX FIFO, because a parameter cannot be read from the design
    localparam int TX_POINTER_BITS = 10;
    int tx_fifo_peak = 0;
    always @(posedge dut.tx_clk) begin
      logic [15:0] level;
      level = (gray_to_count(16'(dut.lane[p].filter.mac.tx_commit_gray)) -
               gray_to_count(16'(dut.lane[p].filter.mac.tx_read_gray))) & 16'((1 << TX_POINTER_BITS) - 1);
      if (x_armed && int'(level) > tx_fifo_peak) tx_fifo_peak = int'(level);
    end
`endif

`ifndef GATE_LEVEL
`ifdef VERILATOR
    // Stall the lane's data stream while the port asks, by holding the data FIFO's output
    // valid low. That valid is combinational, so the FIFO keeps its words and neither side
    // sees a transfer, as when the FIFO runs empty.
    initial begin
      realtime give_up;
      forever begin
        @(posedge data_stall);
        force dut.lane[p].filter.data_valid = 1'b0;
        $display("[%10.3f us] board: lane %0d data stream stalled", $realtime / 1000.0, p);
        give_up = $realtime + STALL_LIMIT_NS;
        while (data_stall === 1'b1 && $realtime < give_up) #10;
        release dut.lane[p].filter.data_valid;
        $display("[%10.3f us] board: lane %0d data stream released", $realtime / 1000.0, p);
      end
    end
`else
    // Icarus refuses a force on a variable that a port drives, so it cannot stall the stream
    always @(posedge data_stall)
      fail($sformatf("port %0d asks for a data stream stall, which runs in Verilator only", p));
`endif

    // Pass every transmit underrun that MAC TX reports to the port, which must expect it
    always @(posedge dut.core_clk) begin
      if (x_armed && dut.lane[p].filter.tx_underrun === 1'b1) port.take_underrun();
    end
`else
    always @(posedge data_stall)
      fail($sformatf("port %0d asks for a data stream stall, which the netlist cannot force", p));
`endif

`ifndef GATE_LEVEL
    // Count lane reset releases
    initial begin
      lane_releases[p] = 0;
      lane_release_time[p] = 0.0;
    end
    always @(negedge dut.lane_in_reset[p]) begin
      lane_release_time[p] = $realtime;
      lane_releases[p]++;
    end

    // Show what is on the port's wires as its lane enters reset
    always @(posedge dut.lane_in_reset[p]) begin
      if (x_armed)
        $display("[%10.3f us] board: lane %0d enters reset, host frame arriving %b, return frame leaving %b",
                 $realtime / 1000.0, p, rgmii_rx_ctl[p], rgmii_tx_ctl[p]);
    end
`endif
  end

  // Check every port's frame counters
  task automatic check_all_counters(input string label);
    logic [31:0] rx_frames, dropped, tx_frames;
    port_gen[0].check_counters(label, rx_frames, dropped, tx_frames);
    port_gen[1].check_counters(label, rx_frames, dropped, tx_frames);
    port_gen[2].check_counters(label, rx_frames, dropped, tx_frames);
    port_gen[3].check_counters(label, rx_frames, dropped, tx_frames);
  endtask

  function automatic logic [15:0] port_page(input int port);
    return 16'((port + 1) << 8);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 25) $display("[%10.3f us] board FAIL: %s", $realtime / 1000.0, message);
  endtask

  task automatic wait_until(input realtime when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // Oscillator with its own drift
  initial begin : oscillator
    real half;
    realtime rise_at;
    osc_ppm = 0.0;
    void'($value$plusargs("osc_ppm=%f", osc_ppm));
    half = 20.0 / (1.0 + osc_ppm * 1.0e-6);
    $display("oscillator at 25 MHz %0.1f ppm", osc_ppm);
    osc_clk = 1'b0;
    rise_at = 10.0;
    forever begin
      // Stop the oscillator on request, clock held low
      if (osc_stop_ns > 0.0) begin
        $display("[%10.3f us] board: oscillator stops for %0.1f ns", $realtime / 1000.0, osc_stop_ns);
        rise_at = rise_at + osc_stop_ns;
        osc_stop_ns = 0.0;
      end
      wait_until(rise_at);
      osc_clk = 1'b1;
      wait_until(rise_at + half);
      osc_clk = 1'b0;
      rise_at = rise_at + 2.0 * half;
    end
  end

  // SPI bus ownership, shared by the ports' lane resets
  task automatic spi_acquire();
    while (spi_busy) @(spi_busy);
    spi_busy = 1;
  endtask

  task automatic spi_release();
    spi_busy = 0;
  endtask

  // Hand every SPI access to one master process, so that its code exists once. Verilator
  // inlines a timed task at each call, which made the board process too large to compile.
  typedef enum int {ACCESS_TRANSFER, ACCESS_READ, ACCESS_WRITE, ACCESS_STATUS} access_t;
  access_t     access_kind;
  logic [7:0]  transfer_command;
  logic [15:0] transfer_address;
  logic [31:0] transfer_write_data;
  logic [7:0]  transfer_answer;
  logic [31:0] transfer_read_data;
  int          transfers_asked = 0;
  int          transfers_done = 0;

  task automatic spi_access(input access_t kind, input logic [7:0] command,
                            input logic [15:0] address, input logic [31:0] write_data,
                            output logic [7:0] answer, output logic [31:0] read_data);
    int ticket;
    while (transfers_asked != transfers_done) @(transfers_done);
    access_kind = kind;
    transfer_command = command;
    transfer_address = address;
    transfer_write_data = write_data;
    transfers_asked++;
    ticket = transfers_asked;
    wait (transfers_done == ticket);
    answer = transfer_answer;
    read_data = transfer_read_data;
  endtask

  task automatic spi_transfer(input logic [7:0] command, input logic [15:0] address,
                              input logic [31:0] write_data, output logic [7:0] answer,
                              output logic [31:0] read_data);
    spi_access(ACCESS_TRANSFER, command, address, write_data, answer, read_data);
  endtask

  task automatic spi_status(output logic [31:0] status);
    logic [7:0] answer;
    spi_access(ACCESS_STATUS, 8'h00, 16'h0000, 32'd0, answer, status);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] answer;
    spi_access(ACCESS_READ, 8'h00, address, 32'd0, answer, data);
  endtask

  task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] answer;
    logic [31:0] unused;
    spi_access(ACCESS_WRITE, 8'h00, address, data, answer, unused);
  endtask

  // Mode 0 transfer, MSB first, MISO sampled on the rising edge
  task automatic run_transfer(input logic [7:0] command, input logic [15:0] address,
                              input logic [31:0] write_data, output logic [7:0] answer,
                              output logic [31:0] read_data);
    logic [23:0] head;
    bit reading;
    head = {command, address};
    reading = (command != SPI_WRITE);
    answer = '0;
    read_data = '0;
    spi_cs_n = 1'b0;
    #(spi_setup_ns);
    for (int i = 23; i >= 0; i--) begin
      spi_mosi = head[i];
      #(spi_half_ns);
      if (i == 0 && reading) spi_hold(24);
      spi_sclk = 1'b1;
      #(spi_half_ns);
      spi_sclk = 1'b0;
    end

    // Answer byte in the dummy clocks
    if (reading) begin
      spi_mosi = 1'b0;
      for (int i = 7; i >= 0; i--) begin
        #(spi_half_ns);
        spi_sclk = 1'b1;
        if (spi_miso !== 1'b0 && spi_miso !== 1'b1)
          fail($sformatf("MISO is %b in the answer byte of command 0x%02h", spi_miso, command));
        answer[i] = spi_miso;
        #(spi_half_ns);
        spi_sclk = 1'b0;
      end
    end

    for (int i = 31; i >= 0; i--) begin
      spi_mosi = reading ? 1'b0 : write_data[i];
      #(spi_half_ns);
      if (i == 0 && !reading) spi_hold(56);
      spi_sclk = 1'b1;
      if (reading) begin
        if (spi_miso !== 1'b0 && spi_miso !== 1'b1)
          fail($sformatf("MISO is %b in the data of command 0x%02h at 0x%04h", spi_miso,
                         command, address));
        read_data[i] = spi_miso;
      end
      #(spi_half_ns);
      spi_sclk = 1'b0;
    end
    #(spi_half_ns);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4.0 * spi_half_ns);
  endtask


  initial begin : spi_master
    forever begin
      wait (transfers_asked != transfers_done);
      transfer_answer = SPI_READY;
      case (access_kind)
        ACCESS_TRANSFER: run_transfer(transfer_command, transfer_address, transfer_write_data,
                                      transfer_answer, transfer_read_data);
        ACCESS_READ:     run_read(transfer_address, transfer_read_data);
        ACCESS_WRITE:    run_write(transfer_address, transfer_write_data);
        ACCESS_STATUS:   run_status(transfer_read_data);
      endcase
      transfers_done++;
    end
  end

  // Hold SCLK low before the launch edge until the awaited reset ends, then
  // raise it in the first core_clk cycle after. Mode 0 sets no longest
  // SCLK period, so the master may stretch the clock.
  task automatic spi_hold(input int launch_edge);
    if (spi_hold_edge == launch_edge) begin
      if (spi_hold_port < 0) wait (core_releases != spi_hold_count);
      else wait (lane_releases[spi_hold_port] != spi_hold_count);
      #(FIRST_CYCLE_NS);
      spi_hold_edge = 0;
    end
    spi_launch_time = $realtime;
  endtask

  task automatic run_status(output logic [31:0] status);
    logic [7:0] answer;
    run_transfer(SPI_STATUS, 16'h0000, 32'd0, answer, status);
    if (answer !== SPI_READY) fail($sformatf("status command answered 0x%02h", answer));
  endtask

  // Retry a read that finds the core busy or in reset
  task automatic run_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] answer;
    for (int attempt = 0; attempt < SPI_ATTEMPTS; attempt++) begin
      run_transfer(SPI_READ, address, 32'd0, answer, data);
      if (answer === SPI_READY) return;
      if (answer !== SPI_NOT_READY) begin
        fail($sformatf("read of 0x%04h answered 0x%02h", address, answer));
        return;
      end
      #1000;
    end
    fail($sformatf("read of 0x%04h not answered in %0d attempts", address, SPI_ATTEMPTS));
  endtask

  // Write, then check in the status that the write was not dropped
  task automatic run_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] answer;
    logic [31:0] unused;
    logic [31:0] status;
    for (int attempt = 0; attempt < SPI_ATTEMPTS; attempt++) begin
      run_transfer(SPI_WRITE, address, data, answer, unused);
      run_status(status);
      if (!status[STATUS_DROPPED_BIT]) return;
      #1000;
    end
    fail($sformatf("write of 0x%04h dropped %0d times", address, SPI_ATTEMPTS));
  endtask

  // Flag unknown values on the design's outputs once reset is over
  function automatic bit has_x(input logic [15:0] value);
    for (int i = 0; i < 16; i++) if (value[i] === 1'bx) return 1;
    return 0;
  endfunction

  bit x_seen_rgmii = 0;
  bit x_seen_control = 0;
  bit x_seen_shared = 0;

  // Report each group once, at its first unknown value
  always @(rgmii_txc or rgmii_tx_ctl or rgmii_txd or phy_rst_n or mdc or led_link or
           flash_cs_n or irq_n or mdio or flash_dq or x_armed) begin
    if (x_armed) begin
      if (!x_seen_rgmii && ($isunknown(rgmii_txc) || $isunknown(rgmii_tx_ctl) ||
                            $isunknown(rgmii_txd))) begin
        x_seen_rgmii = 1;
        fail($sformatf("RGMII TX outputs unknown: txc %b tx_ctl %b txd %h",
                       rgmii_txc, rgmii_tx_ctl, rgmii_txd));
      end
      if (!x_seen_control && ($isunknown(phy_rst_n) || $isunknown(mdc) ||
                              $isunknown(led_link) || $isunknown(flash_cs_n))) begin
        x_seen_control = 1;
        fail($sformatf("control outputs unknown: phy_rst_n %b mdc %b led_link %b flash_cs_n %b",
                       phy_rst_n, mdc, led_link, flash_cs_n));
      end
      if (!x_seen_shared && (has_x({11'd0, irq_n, flash_dq}) || has_x({15'd0, mdio}))) begin
        x_seen_shared = 1;
        fail($sformatf("open-drain or bidirectional pins unknown: irq_n %b mdio %b flash_dq %b",
                       irq_n, mdio, flash_dq));
      end
    end
  end

  // Count TXC edges to check that tx_clk follows the oscillator. The PLL stops TXC while
  // it is in reset or unlocked, so each stretch of running clock is measured on its own.
  longint  txc_cycles = 0;
  realtime txc_span = 0.0;
  always @(posedge rgmii_txc[0]) begin
    if (x_armed) begin
      if (txc_edges > 0 && ($realtime - txc_last > 10.0 || $realtime - txc_last < 6.0)) begin
        txc_span += txc_last - txc_first;
        txc_cycles += txc_edges - 1;
        txc_edges = 0;
      end
      if (txc_edges == 0) txc_first = $realtime;
      txc_last = $realtime;
      txc_edges++;
    end
  end

  task automatic check_tx_clock();
    real txc_ppm;
    longint cycles;
    cycles = txc_cycles + (txc_edges > 0 ? txc_edges - 1 : 0);
    if (cycles < 1000) begin
      fail($sformatf("TXC ran only %0d cycles, too few to measure", cycles));
      return;
    end
    txc_ppm = (8.0 * cycles / (txc_span + (txc_edges > 0 ? txc_last - txc_first : 0.0)) - 1.0) * 1.0e6;
    $display("board: TXC measured at %0.2f ppm over %0d cycles, oscillator at %0.2f ppm",
             txc_ppm, cycles, osc_ppm);
    if (txc_ppm - osc_ppm > 2.0 || osc_ppm - txc_ppm > 2.0)
      fail("TXC does not follow the oscillator within 2 ppm");
  endtask

  // Give a port the address that its host file sends to
  task automatic program_address(input int port, input bit valid, input logic [47:0] address);
    logic [31:0] high, low;
    logic [15:0] page;
    page = 16'((port + 1) << 8);
    spi_read(page | REG_PORT_MAC_HIGH, high);
    spi_read(page | REG_PORT_MAC_LOW, low);
    if (!valid || {high[15:0], low} === address) return;
    $display("[%10.3f us] port %0d address %012h set to %012h", $realtime / 1000.0, port,
             {high[15:0], low}, address);
    spi_write(page | REG_PORT_MAC_HIGH, {16'd0, address[47:32]});
    spi_write(page | REG_PORT_MAC_LOW, address[31:0]);
    spi_read(page | REG_PORT_MAC_HIGH, high);
    spi_read(page | REG_PORT_MAC_LOW, low);
    if ({high[15:0], low} !== address)
      fail($sformatf("port %0d address reads %012h after writing %012h", port,
                     {high[15:0], low}, address));
  endtask

`include "tb/flash_board.svh"

  // Board sequence
  initial begin : board
    logic [31:0] value;
    bit all_done;

    errors = 0;
    start = 1'b0;
    finalize = 1'b0;
    x_armed = 1'b0;
    spi_busy = 0;
    lane_reset_shadow = '0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    phy_int_n = 4'hF;
    board_rst_n = 1'b0;
    spi_half_ns = 20.0;
    void'($value$plusargs("spi_half_ns=%f", spi_half_ns));
    spi_setup_ns = 10.0;
    void'($value$plusargs("spi_setup_ns=%f", spi_setup_ns));
    timeout_us = 20000.0;
    void'($value$plusargs("timeout_us=%f", timeout_us));
    drain_ns = 20000.0;
    void'($value$plusargs("drain_ns=%f", drain_ns));
    void'($value$plusargs("counter_offset=%d", counter_offset));
    void'($value$plusargs("expect_cut_short=%d", expect_cut_short));
    void'($value$plusargs("edge_order_port=%d", edge_order_port));

    // Release board reset and wait for the core
    #1000;
    board_rst_n = 1'b1;
    $display("[%10.3f us] board reset released", $realtime / 1000.0);
    spi_acquire();
    value = '0;
    for (int attempt = 0; attempt < 500 && !value[STATUS_READY_BIT]; attempt++) begin
      #2000;
      spi_status(value);
    end
    if (!value[STATUS_READY_BIT]) fail("core never left reset");
    $display("[%10.3f us] core ready, outputs checked for unknown values from now on",
             $realtime / 1000.0);
    x_armed = 1'b1;

    // Check identity and clocks, enable in-band status
    spi_read(REG_ID, value);
    if (value !== IDENTITY) fail($sformatf("identity reads 0x%08h, expected 0x%08h", value, IDENTITY));
    spi_read(REG_CLOCK_STATUS, value);
    if (value[1:0] !== 2'b01) fail($sformatf("clock status reads 0x%08h, expected locked", value));
    program_board();
    check_mdio();
    spi_release();
    #10000;

    start = 1'b1;
    $display("[%10.3f us] hosts start", $realtime / 1000.0);

    // Wait for every host, then let the return side drain
    do begin
      #1000;
      all_done = &host_done;
    end while (!all_done);
    $display("[%10.3f us] every host file done, draining for %0.1f us", $realtime / 1000.0,
             drain_ns / 1000.0);
    #(drain_ns);
    wait (flash_done);
    finish_run();
  end

  // Run one MDIO command and wait until the master is idle again
  task automatic mdio_command(input bit read, input logic [4:0] phy, input logic [4:0] register,
                              input logic [15:0] data, output logic [15:0] read_data);
    logic [31:0] status;
    spi_write(REG_MDIO_COMMAND, {2'b00, read ? 2'b10 : 2'b01, 2'b00, phy, register, data});
    for (int attempt = 0; attempt < 100; attempt++) begin
      spi_read(REG_MDIO_STATUS, status);
      if (!status[31]) break;
    end
    if (status[31]) fail($sformatf("MDIO command to PHY %0d still busy", phy));
    read_data = status[15:0];
  endtask

  // Write one PHY register, read it back and read another PHY's register
  task automatic check_mdio();
    logic [15:0] data;
    int frames_before;
    frames_before = mdio_frames;
    mdio_command(1'b0, 5'd1, 5'd16, 16'hA5C3, data);
    mdio_command(1'b1, 5'd1, 5'd16, 16'h0000, data);
    if (data !== 16'hA5C3) fail($sformatf("MDIO read of PHY 1 register 16 gives 0x%04h", data));
    mdio_command(1'b1, 5'd3, 5'd2, 16'h0000, data);
    if (data !== 16'h3025) fail($sformatf("MDIO read of PHY 3 register 2 gives 0x%04h", data));
    if (mdio_frames - frames_before != 3 || mdio_errors != 0)
      fail($sformatf("PHY model saw %0d MDIO frames and %0d errors, expected 3 and 0",
                     mdio_frames - frames_before, mdio_errors));
  endtask

  // Stop a run that hangs
  initial begin : watchdog
    #1;
    #(timeout_us * 1000.0);
    fail($sformatf("time-out after %0.1f us of simulated time", timeout_us));
    finish_run();
  end

  // Report progress
  initial begin : heartbeat
    wait (start == 1'b1);
    forever begin
      #100000;
      $display("[%10.3f us] frames sent %0d %0d %0d %0d, returned %0d %0d %0d %0d, failures %0d",
               $realtime / 1000.0,
               port_gen[0].port.frames_sent, port_gen[1].port.frames_sent,
               port_gen[2].port.frames_sent, port_gen[3].port.frames_sent,
               port_gen[0].port.frames_received, port_gen[1].port.frames_received,
               port_gen[2].port.frames_received, port_gen[3].port.frames_received,
               errors + port_errors[0] + port_errors[1] + port_errors[2] + port_errors[3]);
    end
  end

  // Print each port's status and last abort for the record
  task automatic dump_ports();
    logic [31:0] status, abort;
    for (int port = 0; port < 4; port++) begin
      spi_read(16'((port + 1) << 8) | REG_PORT_STATUS, status);
      spi_read(16'((port + 1) << 8) | REG_PORT_ABORT, abort);
      $display("board: port %0d status register 0x%08h, abort register 0x%08h", port, status, abort);
    end
  endtask

  // ------------------------------------------------------------------
  // Reset events that every port's host file meets

`ifndef GATE_LEVEL
  // Count core reset releases
  always @(negedge dut.core_rst) begin
    core_release_time = $realtime;
    core_releases++;
  end

  // Hold the PHYs in reset from a board reset until core_clk leaves reset, for at least
  // the power-on count. The board reset takes three oscillator cycles to reach the PLL.
  localparam real PHY_RESET_DELAY_NS = 500.0;
  initial begin : phy_reset_check
    realtime low_at, fall_at;
    int releases;
    bit risen;
    forever begin
      @(negedge board_rst_n);
      if (!x_armed) continue;
      low_at = $realtime;
      releases = core_releases;
      #(PHY_RESET_DELAY_NS);
      if (phy_rst_n !== 4'h0) begin
        fail($sformatf("phy_rst_n is %b %0.0f ns into the board reset, expected low", phy_rst_n,
                       PHY_RESET_DELAY_NS));
        continue;
      end

      // Poll until core_rst falls after the board reset ends
      fall_at = $realtime;
      risen = 0;
      while (!risen && (board_rst_n !== 1'b1 || core_releases == releases)) begin
        #10;
        if (phy_rst_n !== 4'h0) begin
          risen = 1;
          fail($sformatf("phy_rst_n rises to %b while core_clk is in reset, %0.3f us after the board reset",
                         phy_rst_n, ($realtime - low_at) / 1000.0));
        end
      end
      if (risen) continue;
      if ($realtime - fall_at < POWER_ON_CYCLES * 40.0)
        fail($sformatf("phy_rst_n low for %0.3f us, less than the %0d oscillator cycles of the power-on count",
                       ($realtime - fall_at) / 1000.0, POWER_ON_CYCLES));
      else
        $display("[%10.3f us] board: phy_rst_n low for at least %0.3f us, until core_clk left reset",
                 $realtime / 1000.0, ($realtime - low_at) / 1000.0);
    end
  end
`endif

  initial begin : board_events
    int code, argument;

    // Take the hosts' request toggles as they stand once they have started
    event_done = '0;
    wait (start === 1'b1);
    event_done = {port_gen[3].event_request, port_gen[2].event_request,
                  port_gen[1].event_request, port_gen[0].event_request};
    forever begin
      wait ((port_gen[0].event_request !== event_done[0]) && (port_gen[1].event_request !== event_done[1]) &&
            (port_gen[2].event_request !== event_done[2]) && (port_gen[3].event_request !== event_done[3]));
      code = port_gen[0].event_code;
      argument = port_gen[0].event_argument;
      if (port_gen[1].event_code != code || port_gen[2].event_code != code ||
          port_gen[3].event_code != code)
        fail("the host files meet different board events");
      $display("[%10.3f us] board: every host at event %0d (%0d)", $realtime / 1000.0, code, argument);
      case (code)
        1: board_reset_event(argument);
        2: pll_loss_event(argument);
        3: cs_abort_event();
        4: tx_reset_event(argument);
        5: core_reset_event(argument);
        6: board_reset_status_event(argument);
        default: fail($sformatf("unknown board event %0d", code));
      endcase
      $display("[%10.3f us] board: event %0d over", $realtime / 1000.0, code);
      event_done = {port_gen[3].event_request, port_gen[2].event_request,
                    port_gen[1].event_request, port_gen[0].event_request};
      #1;
    end
  end

  // Leave the request toggle at 1, an odd count, with a SCRATCH write as the
  // last request, so that a replay after the reset would show in SCRATCH
  task automatic make_toggle_odd();
    logic [31:0] value;
    value = 32'h5CA7_C001;
    spi_write(REG_SCRATCH, value);
`ifndef GATE_LEVEL
    if (dut.management.spi.request_toggle !== 1'b1) begin
      value = 32'h5CA7_C002;
      spi_write(REG_SCRATCH, value);
    end
    if (dut.management.spi.request_toggle !== 1'b1)
      fail("request toggle is not 1 before the core reset");
    else
      $display("[%10.3f us] board: request toggle at 1 after an odd number of accesses, the last a SCRATCH write of 0x%08h",
               $realtime / 1000.0, value);
`endif
  endtask

  // Show which ports have a frame on the wire as a reset hits, and fail when none has
  task automatic check_mid_traffic(input string label);
    if (rgmii_rx_ctl === 4'h0 && rgmii_tx_ctl === 4'h0)
      fail($sformatf("no frame on the wire when the %s hit", label));
    else
      $display("[%10.3f us] board: %s hits with host frames arriving on ports %b and return frames leaving on ports %b",
               $realtime / 1000.0, label, rgmii_rx_ctl, rgmii_tx_ctl);
  endtask

  // Check that the SPI slave refuses accesses while core_clk is in reset
  task automatic check_not_ready(input string label);
    logic [7:0] answer;
    logic [31:0] data, status;
    #500;
    if (phy_rst_n !== 4'h0) fail($sformatf("phy_rst_n is %b in %s, expected low", phy_rst_n, label));
    spi_status(status);
    spi_transfer(SPI_READ, REG_ID, 32'd0, answer, data);
    if (answer !== SPI_NOT_READY || data !== 32'd0)
      fail($sformatf("read in %s answered 0x%02h with 0x%08h, expected 0x5A with 0", label, answer, data));
    spi_transfer(SPI_WRITE, REG_SCRATCH, 32'hDEAD_0001, answer, data);
    spi_status(status);
    if (status[STATUS_READY_BIT] !== 1'b0 || status[STATUS_DROPPED_BIT] !== 1'b1)
      fail($sformatf("status in %s reads 0x%08h, expected not ready with the drop flag", label, status));
    else
      $display("[%10.3f us] board: %s, read answered not ready, write refused, status 0x%08h",
               $realtime / 1000.0, label, status);
  endtask

  // Launch one access in the first core_clk cycle after the core reset ends
  task automatic first_access(input bit write, input logic [31:0] data, output bit accepted);
    logic [7:0] answer;
    logic [31:0] read_data, status;
    real launch_delay;
    string kind, outcome;
`ifndef GATE_LEVEL
    spi_hold_port = -1;
    spi_hold_count = core_releases;
    spi_hold_edge = write ? 56 : 24;
    spi_transfer(write ? SPI_WRITE : SPI_READ, REG_SCRATCH, data, answer, read_data);
    launch_delay = spi_launch_time - core_release_time;
    if (launch_delay <= 0.0 || launch_delay > 10.0)
      fail($sformatf("first access launched %0.1f ns after the core reset ended, not in its first cycle",
                     launch_delay));
    if (write) begin
      spi_status(status);
      accepted = !status[STATUS_DROPPED_BIT];
    end else begin
      accepted = answer === SPI_READY;
      if (!accepted && (answer !== SPI_NOT_READY || read_data !== 32'd0))
        fail($sformatf("first read answered 0x%02h with 0x%08h", answer, read_data));
      if (accepted && read_data !== 32'd0)
        fail($sformatf("first read of SCRATCH returned 0x%08h, expected its reset value 0", read_data));
    end
    if (write) kind = "write";
    else kind = "read";
    if (accepted) outcome = "accepted";
    else outcome = "refused";
    $display("[%10.3f us] board: first %s launched %0.1f ns after the core reset ended, %s",
             $realtime / 1000.0, kind, launch_delay, outcome);
`else
    accepted = 0;
    fail("the first-cycle access needs the core reset, which the netlist does not name");
`endif
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    value = '0;
    for (int attempt = 0; attempt < 500 && !value[STATUS_READY_BIT]; attempt++) spi_status(value);
    if (!value[STATUS_READY_BIT]) fail("core never left reset");
  endtask

  // Compare a register with its reset value
  task automatic expect_register(input logic [15:0] address, input logic [31:0] mask,
                                 input logic [31:0] value);
    logic [31:0] data;
    spi_read(address, data);
    if ((data & mask) !== value)
      fail($sformatf("register 0x%04h reads 0x%08h after the core reset, expected 0x%08h under mask 0x%08h",
                     address, data, value, mask));
  endtask

  // Check every register that has a reset value
  task automatic check_reset_values(input bit lock_lost, input logic [31:0] scratch);
    if (phy_rst_n !== 4'hF) fail($sformatf("phy_rst_n is %b after the core reset, expected high", phy_rst_n));
    expect_register(REG_ID, '1, IDENTITY);
    expect_register(REG_CLOCK_STATUS, '1, lock_lost ? 32'h3 : 32'h1);
    expect_register(REG_LANE_RESET, '1, 32'h0);
    expect_register(REG_INBAND_STATUS, '1, 32'h0);
    expect_register(REG_PHY_RESET, '1, 32'h0);
    expect_register(REG_IRQ_STATUS, 32'h0000_000F, 32'h0);
    expect_register(REG_IRQ_ENABLE, '1, 32'h0);
    expect_register(REG_MDIO_COMMAND, '1, 32'h0);
    expect_register(REG_MDIO_STATUS, '1, 32'h0);
    expect_register(REG_SCRATCH, '1, scratch);
    for (int port = 0; port < 4; port++) begin
      expect_register(port_page(port) | REG_PORT_MAC_HIGH, '1, 32'h0000_0200);
      expect_register(port_page(port) | REG_PORT_MAC_LOW, '1, 32'(port));
      expect_register(port_page(port) | REG_PORT_STATUS, 32'hFFFF_FF01, 32'h0);
      expect_register(port_page(port) | REG_PORT_ABORT, '1, 32'h0);
      expect_register(port_page(port) | REG_PORT_RGMII_CONTROL, '1, 32'h0);
      for (int counter = 0; counter < PORT_COUNTERS; counter++)
        if (counter != COUNTER_RX_FRAMES && counter != COUNTER_DROPPED && counter != COUNTER_TX_FRAMES)
          expect_register(port_page(port) | (REG_PORT_COUNTER + 16'(counter)), '1, 32'h0);
    end

    // Compare the counters that the host's frames step after the release with the frames seen since
    check_all_counters("after the core reset");
    $display("[%10.3f us] board: registers checked against their reset values", $realtime / 1000.0);
  endtask

  // Set the registers that the host files need again
  task automatic program_board();
    logic [31:0] value;
    spi_write(REG_INBAND_STATUS, 32'h0000_000F);
    spi_read(REG_INBAND_STATUS, value);
    if (value[3:0] !== 4'hF) fail($sformatf("in-band status enable reads 0x%08h", value));

    // Match the transmit edge order to the port's output cells
    if (edge_order_port >= 0) begin
      spi_write(port_page(edge_order_port) | REG_PORT_RGMII_CONTROL, 32'h1);
      spi_read(port_page(edge_order_port) | REG_PORT_RGMII_CONTROL, value);
      if (value !== 32'h1)
        fail($sformatf("port %0d RGMII_CONTROL reads 0x%08h after writing 1", edge_order_port, value));
      else
        $display("[%10.3f us] board: port %0d sends in the other edge order", $realtime / 1000.0,
                 edge_order_port);
    end
    program_address(0, port_gen[0].address_valid, port_gen[0].address);
    program_address(1, port_gen[1].address_valid, port_gen[1].address);
    program_address(2, port_gen[2].address_valid, port_gen[2].address);
    program_address(3, port_gen[3].address_valid, port_gen[3].address);
  endtask

  // Reset the board in mid-traffic, with a write in the first cycle after
  task automatic board_reset_event(input int low_ns);
    realtime low_at;
    bit accepted;
    spi_acquire();
    make_toggle_odd();
    #(EVENT_DELAY_NS);
    board_rst_n = 1'b0;
    low_at = $realtime;
    $display("[%10.3f us] board: board_rst_n low", $realtime / 1000.0);
    check_mid_traffic("board reset");
    check_not_ready("board reset");
    fork
      begin
        wait_until(low_at + low_ns);
        board_rst_n = 1'b1;
        $display("[%10.3f us] board: board_rst_n released", $realtime / 1000.0);
      end
      first_access(1, 32'h0F1E_57A1, accepted);
    join
    wait_core_ready();
    check_reset_values(0, accepted ? 32'h0F1E_57A1 : 32'h0);
    program_board();
    spi_release();
  endtask

  // Reset the board while the board controller polls the status and writes SCRATCH. The
  // status command is answered in reset too, so only the write is refused.
  task automatic board_reset_status_event(input int low_ns);
    logic [7:0] answer;
    logic [31:0] data, status;
    realtime low_at;
    spi_acquire();
    spi_write(REG_SCRATCH, 32'h5CA7_C003);
    spi_read(REG_SCRATCH, data);
    if (data !== 32'h5CA7_C003) fail($sformatf("SCRATCH reads 0x%08h before the board reset, expected 0x5ca7c003", data));
    #(EVENT_DELAY_NS);
    board_rst_n = 1'b0;
    low_at = $realtime;
    $display("[%10.3f us] board: board_rst_n low", $realtime / 1000.0);
    check_mid_traffic("board reset");

    // Send a status command, a write and a second status command in the reset. They take
    // 7.7 us, so the first starts as soon as the reset has reached the PLL.
    #200;
    spi_transfer(SPI_STATUS, 16'h0000, 32'd0, answer, status);
    if (answer !== SPI_READY || status !== 32'h0)
      fail($sformatf("first status in the board reset answered 0x%02h with 0x%08h, expected 0xa5 with 0x00000000",
                     answer, status));
    spi_transfer(SPI_WRITE, REG_SCRATCH, 32'hCAFE_0001, answer, data);
    spi_transfer(SPI_STATUS, 16'h0000, 32'd0, answer, status);
    if (answer !== SPI_READY || status !== 32'h2)
      fail($sformatf("status after a write in the board reset answered 0x%02h with 0x%08h, expected 0xa5 with 0x00000002",
                     answer, status));
    else
      $display("[%10.3f us] board: board reset, status not ready, write refused with the drop flag",
               $realtime / 1000.0);
    if ($realtime - low_at > low_ns) fail("the accesses took longer than the board reset");
    wait_until(low_at + low_ns);
    board_rst_n = 1'b1;
    $display("[%10.3f us] board: board_rst_n released", $realtime / 1000.0);

    // Find SCRATCH at its reset value, since the refused write never runs
    wait_core_ready();
    check_reset_values(0, 32'h0);
    program_board();
    spi_release();
  endtask

  // Stop the oscillator so that the PLL loses lock, with a read in the first cycle after
  task automatic pll_loss_event(input int stop_ns);
    bit accepted;
    spi_acquire();
    make_toggle_odd();
    #(EVENT_DELAY_NS);
    osc_stop_ns = stop_ns;
    check_mid_traffic("PLL lock loss");
    check_not_ready("PLL lock loss");
    first_access(0, 32'd0, accepted);
    wait_core_ready();
    check_reset_values(1, 32'h0);
    program_board();
    spi_release();
  endtask

  // Cut a transfer with CS_N after the given number of rising SCLK edges
  task automatic spi_cut(input logic [7:0] command, input logic [15:0] address,
                         input logic [31:0] data, input int edges);
    logic [55:0] bits;
    bits = {command, address, command == SPI_WRITE ? data : 32'd0};
    spi_cs_n = 1'b0;
    #(spi_setup_ns);
    for (int edge_number = 1; edge_number <= edges; edge_number++) begin
      spi_mosi = edge_number <= 56 ? bits[56 - edge_number] : 1'b0;
      #(spi_half_ns);
      spi_sclk = 1'b1;
      #(spi_half_ns);
      spi_sclk = 1'b0;
    end
    #(spi_half_ns);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;

    // Clock SCLK with CS_N high, which must have no effect
    for (int i = 0; i < 3; i++) begin
      #(spi_half_ns);
      spi_sclk = 1'b1;
      #(spi_half_ns);
      spi_sclk = 1'b0;
    end
    #(4.0 * spi_half_ns);
  endtask

  // Cut writes and reads at several bit positions while the lanes run
  task automatic cs_abort_event();
    logic [31:0] value, kept;
    int cuts;
    int write_cuts [9] = '{1, 7, 8, 16, 23, 24, 40, 54, 55};
    int read_cuts [8] = '{4, 8, 23, 24, 28, 32, 40, 63};
    spi_acquire();
    cuts = 0;
    kept = 32'h600D_0000;
    spi_write(REG_SCRATCH, kept);
    foreach (write_cuts[i]) begin
      spi_cut(SPI_WRITE, REG_SCRATCH, 32'hBAD0_0000 | 32'(write_cuts[i]), write_cuts[i]);
      spi_read(REG_SCRATCH, value);
      if (value !== kept)
        fail($sformatf("write cut after %0d clocks changed SCRATCH to 0x%08h", write_cuts[i], value));
      cuts++;
    end

    // Cut writes to lane and port registers, which would stop the host traffic if they took
    spi_cut(SPI_WRITE, REG_LANE_RESET, 32'h0000_000F, 55);
    spi_cut(SPI_WRITE, port_page(0) | REG_PORT_MAC_LOW, 32'hFFFF_FFFF, 55);
    spi_cut(SPI_WRITE, REG_INBAND_STATUS, 32'h0000_0000, 40);
    spi_read(REG_LANE_RESET, value);
    if (value !== 32'd0) fail($sformatf("cut write left LANE_RESET at 0x%08h", value));
    cuts += 3;

    foreach (read_cuts[i]) begin
      spi_cut(SPI_READ, REG_SCRATCH, 32'd0, read_cuts[i]);
      kept = 32'h600D_0000 | 32'(read_cuts[i]);
      spi_write(REG_SCRATCH, kept);
      spi_read(REG_SCRATCH, value);
      if (value !== kept)
        fail($sformatf("after a read cut at %0d clocks SCRATCH reads 0x%08h, expected 0x%08h",
                       read_cuts[i], value, kept));
      cuts++;
    end
    $display("[%10.3f us] board: %0d transfers cut by CS_N, nothing written, every next transfer whole",
             $realtime / 1000.0, cuts);
    spi_release();
  endtask

  // Count the frames that the hosts dropped as cut off
  function automatic int cut_frames();
    return port_gen[0].port.cut_off_frames + port_gen[1].port.cut_off_frames +
           port_gen[2].port.cut_off_frames + port_gen[3].port.cut_off_frames;
  endfunction

  function automatic int inverted_frames();
    return port_gen[0].port.inverted_fcs_frames + port_gen[1].port.inverted_fcs_frames +
           port_gen[2].port.inverted_fcs_frames + port_gen[3].port.inverted_fcs_frames;
  endfunction

  // Name a port that has sent at least 200 bytes of a return frame, or -1
  function automatic int long_frame_port();
    if (rgmii_tx_ctl[0] === 1'b1 && port_gen[0].port.wire_active && port_gen[0].port.wire_length > 200) return 0;
    if (rgmii_tx_ctl[1] === 1'b1 && port_gen[1].port.wire_active && port_gen[1].port.wire_length > 200) return 1;
    if (rgmii_tx_ctl[2] === 1'b1 && port_gen[2].port.wire_active && port_gen[2].port.wire_length > 200) return 2;
    if (rgmii_tx_ctl[3] === 1'b1 && port_gen[3].port.wire_active && port_gen[3].port.wire_length > 200) return 3;
    return -1;
  endfunction

  // Wait up to 500 us for a long return frame, and name its port, or -1
  task automatic wait_long_frame(output int port);
    realtime give_up;
    port = -1;
    give_up = $realtime + 500000.0;
    while (port < 0 && $realtime < give_up) begin
      #100;
      port = long_frame_port();
    end
  endtask

  // Reset the transmit domain alone while a port sends a long return frame.
  // Forcing the synchronizer's flops asserts tx_rst at once, and the release
  // still passes through the synchronizer.
  task automatic tx_reset_event(input int reset_ns);
`ifndef GATE_LEVEL
    int cut_before, port;
    wait_long_frame(port);
    if (port < 0) begin
      fail("no long return frame for the transmit reset");
      return;
    end
    cut_before = cut_frames();
    @(posedge dut.tx_clk);
    #1;
    force dut.clocks.tx_reset_sync.chain = '1;
    $display("[%10.3f us] board: tx_rst forced through its synchronizer for %0d ns in a port %0d return frame",
             $realtime / 1000.0, reset_ns, port);
    check_mid_traffic("transmit reset");
    #(reset_ns * 1.0);
    @(posedge dut.tx_clk);
    #1;
    release dut.clocks.tx_reset_sync.chain;
    #5000;
    if (cut_frames() == cut_before)
      fail($sformatf("the return frame cut by tx_rst reached port %0d's host whole", port));
    else
      $display("[%10.3f us] board: the hosts dropped %0d cut frames", $realtime / 1000.0,
               cut_frames() - cut_before);
    spi_acquire();
    check_all_counters("after the transmit reset");
    spi_release();
`else
    fail("the transmit reset forces tx_rst, which the netlist does not name");
`endif
  endtask


  // Reset core_clk alone while a port sends a long return frame, by forcing
  // the flops of the core_clk reset synchronizer, and read in the first cycle after
  task automatic core_reset_event(input int reset_ns);
`ifndef GATE_LEVEL
    int inverted_before, port;
    bit accepted;
    spi_acquire();
    make_toggle_odd();
    wait_long_frame(port);
    if (port < 0) fail("no long return frame for the core reset");
    inverted_before = inverted_frames();
    @(posedge dut.core_clk);
    #1;
    force dut.clocks.core_reset_sync.chain = '1;
    $display("[%10.3f us] board: core_rst forced through its synchronizer for %0d ns in a port %0d return frame",
             $realtime / 1000.0, reset_ns, port);
    check_mid_traffic("core reset");
    fork
      begin
        #(reset_ns * 1.0);
        @(posedge dut.core_clk);
        #1;
        release dut.clocks.core_reset_sync.chain;
      end
      begin
        check_not_ready("core reset");
        first_access(0, 32'd0, accepted);
      end
    join
    if (inverted_frames() == inverted_before)
      fail("no return frame cut by the core reset ended with the inverted FCS");
    else
      $display("[%10.3f us] board: %0d return frames ended with the inverted FCS", $realtime / 1000.0,
               inverted_frames() - inverted_before);
    wait_core_ready();
    check_reset_values(0, 32'h0);
    program_board();
    spi_release();
`else
    fail("the core reset forces core_rst, which the netlist does not name");
`endif
  endtask

  // Summarize and exit
  task automatic finish_run();
    int total;
    if (x_armed && !spi_busy) begin
      dump_ports();
      check_all_counters("at the end of the run");
      port_gen[0].check_rgmii_status("at the end of the run");
      port_gen[1].check_rgmii_status("at the end of the run");
      port_gen[2].check_rgmii_status("at the end of the run");
      port_gen[3].check_rgmii_status("at the end of the run");
    end else fail("the port counters could not be read at the end of the run");
    finalize = 1'b1;
    check_tx_clock();
    wait (&finished);
    if (port_gen[0].port.chunks_judged + port_gen[1].port.chunks_judged +
        port_gen[2].port.chunks_judged + port_gen[3].port.chunks_judged == 0)
      fail("no chunk was checked");
`ifndef GATE_LEVEL
    $display("board: TX FIFO peak level in words, ports 0 to 3: %0d %0d %0d %0d",
             port_gen[0].tx_fifo_peak, port_gen[1].tx_fifo_peak, port_gen[2].tx_fifo_peak,
             port_gen[3].tx_fifo_peak);
`endif
    total = errors;
    for (int p = 0; p < 4; p++) total += port_errors[p];
    $display("board: %0d failures", errors);
    if (total == 0) begin
      $display("TESTBENCH PASS at %0.3f us", $realtime / 1000.0);
      $finish;
    end else begin
      $display("TESTBENCH FAIL with %0d failures at %0.3f us", total, $realtime / 1000.0);
      $fatal(1, "testbench failed");
    end
  endtask

endmodule
