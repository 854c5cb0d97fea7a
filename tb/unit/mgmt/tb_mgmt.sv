// Management block testbench

`timescale 1ns / 1ps

module tb_mgmt;
  import dpf_pkg::*;

  localparam logic [7:0]  WRITE = 8'h02;
  localparam logic [7:0]  READ = 8'h03;
  localparam logic [7:0]  STATUS = 8'h05;
  localparam logic [7:0]  READY = 8'hA5;
  localparam logic [7:0]  NOT_READY = 8'h5A;
  localparam logic [15:0] IDENTITY = 16'h0000;
  localparam logic [15:0] CLOCK_STATUS = 16'h0001;
  localparam logic [15:0] LANE_RESET = 16'h0002;
  localparam logic [15:0] LANE_IN_RESET = 16'h0003;
  localparam logic [15:0] INBAND_STATUS = 16'h0004;
  localparam logic [15:0] PHY_RESET = 16'h0005;
  localparam logic [15:0] IRQ_STATUS = 16'h0006;
  localparam logic [15:0] IRQ_ENABLE = 16'h0007;
  localparam logic [15:0] MDIO_COMMAND = 16'h0008;
  localparam logic [15:0] MDIO_STATUS = 16'h0009;
  localparam logic [15:0] SCRATCH = 16'h000A;
  localparam logic [15:0] PHY_INTERRUPT = 16'h000B;

  // Minimum CS_N-to-SCLK setup and SCLK half period at 25 MHz
  localparam realtime SETUP_MIN = 10.0;
  localparam realtime HALF = 20.0;

  logic core_clk = 1'b0;
  logic core_rst = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  logic [LANES-1:0]         lane_reset_request;
  logic [LANES-1:0]         inband_status_enable;
  logic [LANES-1:0][47:0]   port_mac;
  logic [LANES-1:0]         lane_in_reset = '0;
  logic [LANES-1:0]         rx_clock_alive = '0;
  logic [LANES-1:0]         link_up = '0;
  logic [LANES-1:0]         tx_order;
  logic [LANES-1:0]         rx_order_found = '0;
  logic [LANES-1:0]         rx_order = '0;
  lane_status_t [LANES-1:0] status = '0;
  lane_events_t [LANES-1:0] events_driven = '0;
  lane_events_t [LANES-1:0] events;
  logic [LANES-1:0]         abort_driven = '0;
  logic [LANES-1:0]         abort_valid;
  logic [LANES-1:0][3:0]    abort_reason = '0;
  logic [LANES-1:0][15:0]   abort_chunk = '0;
  logic [LANES-1:0]         phy_int_n = '1;
  logic [LANES-1:0]         phy_rst_n;
  logic                     irq_n;
  logic [LANES-1:0]         led_link;
  logic                     mdc, mdio_out, mdio_enable;
  wire                      mdio;

  logic        pll_lock = 1'b1;
  logic        pll_lock_lost = 1'b0;

  // Same-cycle hazard injection: fire a source in the cycle a chosen write runs
  logic        inject_abort = 1'b0;
  logic        inject_event = 1'b0;
  logic [15:0] inject_address = '0;
  wire         write_now = dut.bus_valid && dut.bus_write && dut.bus_address == inject_address;

  assign abort_valid = abort_driven | {3'b000, inject_abort && write_now};
  assign events = events_driven | {33'b0, inject_event && write_now, 10'b0};

  int passed = 0;
  int failed = 0;
  int bus_writes = 0;

  // Stop core_clk low while core_clock_run is 0, as the PLL stops it in RST
  logic core_clock_run = 1'b1;

  always #5 core_clk = core_clock_run ? !core_clk : 1'b0;

  dpf_mgmt dut (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .pll_lock             (pll_lock),
    .pll_lock_lost        (pll_lock_lost),
    .spi_sclk             (spi_sclk),
    .spi_cs_n             (spi_cs_n),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso),
    .lane_reset_request   (lane_reset_request),
    .inband_status_enable (inband_status_enable),
    .port_mac             (port_mac),
    .lane_in_reset        (lane_in_reset),
    .rx_clock_alive       (rx_clock_alive),
    .link_up              (link_up),
    .tx_order             (tx_order),
    .rx_order_found       (rx_order_found),
    .rx_order             (rx_order),
    .status               (status),
    .events               (events),
    .abort_valid          (abort_valid),
    .abort_reason         (abort_reason),
    .abort_chunk          (abort_chunk),
    .mdc                  (mdc),
    .mdio_out             (mdio_out),
    .mdio_enable          (mdio_enable),
    .mdio_in              (mdio),
    .phy_int_n            (phy_int_n),
    .phy_rst_n            (phy_rst_n),
    .irq_n                (irq_n),
    .led_link             (led_link)
  );

  // Watch the set that crosses to SCLK: the generation steps only after ready
  // has been low for a cycle, and ready rises two cycles after the last step
  // of the generation or the answer toggle. Each check waits 1 ns, so that
  // steps in the same time step are all recorded whatever the simulator's order.
  realtime ready_fell = 0.0;
  realtime set_changed = -100.0;
  int      set_order_faults = 0;

  always @(dut.spi.ready) begin
    realtime rose;
    rose = $realtime;
    if (!dut.spi.ready) begin
      ready_fell = rose;
    end else begin
      #1;
      if (rose - set_changed < 20.0) set_order_faults++;
    end
  end

  // Skip the power-up value, which a simulator may report at time 0
  always @(dut.spi.generation) begin
    realtime stepped;
    stepped = $realtime;
    set_changed = stepped;
    #1;
    if (stepped > 0.0 && (dut.spi.ready || stepped - ready_fell < 10.0)) set_order_faults++;
  end

  always @(dut.spi.answer_toggle) set_changed = $realtime;

  `include "idle_poison.svh"

  // Idle data is random unless +poison=0: the abort reason and chunk of a lane while its
  // abort_valid is low, and MOSI while CS_N is high or where a transfer sends no bits.
  always @(negedge core_clk) begin
    #2;
    if (poison != 0) begin
      logic [63:0] draw;
      draw = poison_draw();
      for (int n = 0; n < LANES; n++) begin
        if (!abort_valid[n]) {abort_reason[n], abort_chunk[n]} = draw[20 * n +: 20];
      end
      if (spi_cs_n) spi_mosi = draw[63];
      poisoned++;
    end
  end

  // Count writes that reach the registers
  always @(posedge core_clk) begin
    if (dut.bus_valid && dut.bus_write) bus_writes++;
  end

  // PHY model on MDIO, clause 22; reads return {phy, register, 6'h2A}
  logic [0:63] phy_bits = '0;
  int          phy_count = 0;
  logic        phy_reading = 1'b0;
  logic        phy_drive = 1'b0;
  logic        phy_bit = 1'b1;
  logic [15:0] phy_read_value = '0;
  logic [4:0]  write_phy = '0, write_register_number = '0;
  logic [15:0] write_value = '0;
  int          phy_writes = 0;
  realtime     mdc_rise = 0.0, mdc_period = 0.0;

  assign mdio = mdio_enable ? mdio_out : (phy_drive ? phy_bit : 1'b1);

  always @(posedge mdc) begin
    mdc_period = $realtime - mdc_rise;
    mdc_rise = $realtime;
    phy_bits[phy_count] = mdio;
    phy_count++;
    if (phy_count == 46 && phy_bits[32:35] == 4'b0110) begin
      phy_reading = 1'b1;
      phy_read_value = {phy_bits[36:40], phy_bits[41:45], 6'h2A};
    end
    if (phy_count == 64) begin
      if (phy_bits[32:35] == 4'b0101) begin
        write_phy = phy_bits[36:40];
        write_register_number = phy_bits[41:45];
        write_value = phy_bits[48:63];
        phy_writes++;
      end
      phy_count = 0;
      phy_reading = 1'b0;
    end
  end

  // Drive the turnaround zero and the read data 100 ns after each rising MDC
  always @(posedge mdc) begin
    #100;
    phy_drive = phy_reading && phy_count >= 47;
    phy_bit = (phy_count == 47) ? 1'b0 : phy_read_value[15 - (phy_count - 48)];
  end

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // One mode 0 transfer: command, address, dummy byte on reads, 32 data bits
  task automatic transfer(input logic [7:0] command, input logic [15:0] address,
                          input logic [31:0] data_in, input realtime setup,
                          input int bits, output logic [7:0] answer,
                          output logic [31:0] data_out);
    logic [63:0] out_bits;
    logic [63:0] in_bits;
    int count;
    count = (command == WRITE) ? 56 : 64;
    if (bits > 0) count = bits;
    out_bits = (command == WRITE) ? {command, address, data_in, 8'h00} :
                                    {command, address, 8'h00, 32'h0};
    if (poison != 0) begin
      logic [63:0] draw;
      draw = poison_draw();
      if (command == WRITE) out_bits[7:0] = draw[7:0];
      else out_bits[39:0] = draw[39:0];
    end
    in_bits = '0;
    spi_mosi = out_bits[63];
    spi_cs_n = 1'b0;
    #(setup);
    for (int i = 0; i < count; i++) begin
      in_bits = {in_bits[62:0], spi_miso};
      spi_sclk = 1'b1;
      #(HALF);
      spi_sclk = 1'b0;
      out_bits = {out_bits[62:0], 1'b0};
      spi_mosi = out_bits[63];
      #(HALF);
    end
    spi_cs_n = 1'b1;
    #(HALF);
    answer = in_bits[39:32];
    data_out = in_bits[31:0];
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [7:0] answer;
    logic [31:0] ignored;
    transfer(WRITE, address, value, SETUP_MIN, 0, answer, ignored);
    #200;
  endtask

  task automatic read_register(input logic [15:0] address, output logic [7:0] answer,
                               output logic [31:0] value);
    transfer(READ, address, 32'h0, SETUP_MIN, 0, answer, value);
    #100;
  endtask

  task automatic read_status(output logic [31:0] value);
    logic [7:0] answer;
    transfer(STATUS, 16'h0, 32'h0, SETUP_MIN, 0, answer, value);
    #100;
  endtask

  function automatic logic [15:0] port_register(input int port, input logic [7:0] offset);
    return {8'(port + 1), offset};
  endfunction

  task automatic pulse_abort(input int lane, input logic [3:0] reason, input logic [15:0] chunk);
    @(negedge core_clk);
    abort_reason[lane] = reason;
    abort_chunk[lane] = chunk;
    abort_driven[lane] = 1'b1;
    @(negedge core_clk);
    abort_driven[lane] = 1'b0;
  endtask

  logic [7:0]  answer;
  logic [31:0] value;
  logic [31:0] status_word;
  int          writes_before;
  int          accepted_count;
  int          refused_count;
  logic        all_ok;
  logic        phy_reset_released = 1'b0;
  logic        watch_phy_reset = 1'b0;

  // Note any change of the PHY resets while watched
  always @(phy_rst_n) if (watch_phy_reset) phy_reset_released = 1'b1;

  initial begin
    $display("tb_mgmt: start");

    // First transfer after power-on, core already out of reset
    #95 core_rst = 1'b0;
    #200;
    read_register(IDENTITY, answer, value);
    check("first transfer after power-on reads the identity",
          answer == READY && value == 32'h4450_4602);

    // Minimum CS_N-to-SCLK setup, first rising edge carries command bit 7
    transfer(WRITE, SCRATCH, 32'hC0DE_0001, SETUP_MIN, 0, answer, value);
    #200;
    transfer(READ, SCRATCH, 32'h0, SETUP_MIN, 0, answer, value);
    check("write and read at the minimum CS_N-to-SCLK setup", answer == READY && value == 32'hC0DE_0001);
    transfer(READ, IDENTITY, 32'h0, 0.5, 0, answer, value);
    check("read with 0.5 ns setup", answer == READY && value == 32'h4450_4602);

    // Reset values
    read_register(port_register(0, 8'h00), answer, value);
    check("port 0 MAC high reset value", value == 32'h0000_0200);
    all_ok = 1'b1;
    for (int n = 0; n < LANES; n++) begin
      read_register(port_register(n, 8'h01), answer, value);
      all_ok &= (value == 32'(n)) && (port_mac[n] == {40'h02_0000_0000, 8'(n)});
    end
    check("port MAC addresses reset to 02:00:00:00:00:0n", all_ok);
    read_register(LANE_RESET, answer, value);
    check("lane reset bits reset to 0", value == 0 && lane_reset_request == '0);
    read_register(CLOCK_STATUS, answer, value);
    check("clock status shows lock", value == 32'h1);
    check("PHYs released after core reset", phy_rst_n == 4'hF);

    // Lane registers
    write_register(LANE_RESET, 32'h5);
    check("lane reset bits drive the lanes", lane_reset_request == 4'h5);
    lane_in_reset = 4'h5;
    #50;
    read_register(LANE_IN_RESET, answer, value);
    check("lane-in-reset status", value == 32'h5);
    write_register(LANE_RESET, 32'h0);
    lane_in_reset = 4'h0;
    write_register(INBAND_STATUS, 32'hA);
    check("in-band status enable", inband_status_enable == 4'hA);
    write_register(port_register(2, 8'h00), 32'h0000_1234);
    write_register(port_register(2, 8'h01), 32'h5678_9ABC);
    check("port 2 MAC write", port_mac[2] == 48'h1234_5678_9ABC && port_mac[1] == 48'h02_0000_0000_01);
    write_register(PHY_RESET, 32'h2);
    check("PHY reset bit", phy_rst_n == 4'hD);
    write_register(PHY_RESET, 32'h0);
    phy_int_n = 4'b0111;
    #50;
    read_register(PHY_INTERRUPT, answer, value);
    check("PHY interrupt lines", value == 32'h8);
    phy_int_n = 4'hF;

    status[1].synchronized = 1'b1;
    status[1].epoch = 8'h5C;
    status[1].credit_limit = 16'hBEEF;
    status[1].buffers_free = 2'd2;
    rx_clock_alive[1] = 1'b1;
    link_up[1] = 1'b1;
    #50;
    read_register(port_register(1, 8'h02), answer, value);
    check("port 1 status fields", value == 32'hBEEF_5C27);
    check("link LED follows link", led_link == 4'h2);

    // Counters
    for (int k = 0; k < 5; k++) begin
      @(negedge core_clk);
      events_driven[3].rx_fcs_error = 1'b1;
      events_driven[3].credit_violation = 1'b1;
      @(negedge core_clk);
      events_driven[3] = '0;
    end
    read_register(port_register(3, 8'h09), answer, value);
    check("FCS error counter counts 5", value == 5);
    read_register(port_register(3, 8'h10), answer, value);
    check("credit violation counter counts 5", value == 5);
    read_register(port_register(3, 8'h08), answer, value);
    check("other counters stay 0", value == 0);

    // Transmit-side counters 9 and 10
    for (int k = 0; k < 3; k++) begin
      @(negedge core_clk);
      events_driven[2].tx_cut_short = 1'b1;
      events_driven[2].tx_reset_drop = k != 0;
      @(negedge core_clk);
      events_driven[2] = '0;
    end
    read_register(port_register(2, 8'h11), answer, value);
    check("TX_CUT_SHORT counts 3", value == 3);
    read_register(port_register(2, 8'h12), answer, value);
    check("TX_RESET_DROPS counts 2", value == 2);
    read_register(port_register(2, 8'h10), answer, value);
    check("counter 8 stays 0 beside counters 9 and 10", value == 0);
    write_register(port_register(2, 8'h04), 32'h200);
    read_register(port_register(2, 8'h11), answer, value);
    check("COUNTER_CLEAR bit 9 clears TX_CUT_SHORT", value == 0);
    read_register(port_register(2, 8'h12), answer, value);
    check("COUNTER_CLEAR bit 9 leaves TX_RESET_DROPS", value == 2);
    read_register(port_register(2, 8'h13), answer, value);
    check("offset 0x13 reads 0", value == 0);

    // RGMII control and status
    read_register(port_register(1, 8'h05), answer, value);
    check("RGMII_CONTROL resets to 0", value == 0 && tx_order == 4'h0);
    write_register(port_register(1, 8'h05), 32'hFFFF_FFFF);
    read_register(port_register(1, 8'h05), answer, value);
    check("RGMII_CONTROL keeps bit 0 only", value == 1 && tx_order == 4'h2);
    write_register(port_register(3, 8'h05), 32'h1);
    write_register(port_register(1, 8'h05), 32'h0);
    check("RGMII_CONTROL per port", tx_order == 4'h8);
    rx_order_found = 4'b0110;
    rx_order = 4'b0100;
    #50;
    read_register(port_register(1, 8'h06), answer, value);
    check("RGMII_STATUS port 1 found in order 0", value == 32'h1);
    read_register(port_register(2, 8'h06), answer, value);
    check("RGMII_STATUS port 2 found in order 1", value == 32'h3);
    read_register(port_register(0, 8'h06), answer, value);
    check("RGMII_STATUS port 0 not found", value == 32'h0);
    write_register(port_register(2, 8'h06), 32'h0);
    read_register(port_register(2, 8'h06), answer, value);
    check("RGMII_STATUS ignores writes", value == 32'h3);
    read_register(port_register(2, 8'h07), answer, value);
    check("offset 0x07 reads 0", value == 0);

    // Abort register, kept across a lane reset
    pulse_abort(2, ABORT_CODE_RANGE, 16'h0107);
    read_register(port_register(2, 8'h03), answer, value);
    check("abort reason and chunk", value == 32'h8006_0107);
    write_register(LANE_RESET, 32'h4);
    write_register(LANE_RESET, 32'h0);
    read_register(port_register(2, 8'h03), answer, value);
    check("abort kept across a lane reset", value == 32'h8006_0107);

    // Interrupts
    read_register(IRQ_STATUS, answer, value);
    check("abort sets its interrupt bit", value[2] == 1'b1 && value[5] == 1'b1);
    check("interrupt output idle while disabled", irq_n == 1'b1);
    write_register(IRQ_ENABLE, 32'h04);
    check("interrupt output asserted when enabled", irq_n == 1'b0);
    write_register(IRQ_STATUS, 32'hFF);
    read_register(IRQ_STATUS, answer, value);
    check("write of ones clears the interrupt bits", value == 0 && irq_n == 1'b1);
    link_up[0] = 1'b1;
    #50;
    read_register(IRQ_STATUS, answer, value);
    check("link change sets its interrupt bit", value == 32'h10);
    write_register(IRQ_STATUS, 32'h10);
    write_register(IRQ_ENABLE, 32'h0);

    // Write against a hardware update in the same cycle
    pulse_abort(0, ABORT_LOST_FRAME, 16'h0001);
    inject_address = IRQ_STATUS;
    inject_abort = 1'b1;
    write_register(IRQ_STATUS, 32'h01);
    inject_abort = 1'b0;
    read_register(IRQ_STATUS, answer, value);
    check("interrupt set wins over a same-cycle clear", value[0] == 1'b1);
    write_register(IRQ_STATUS, 32'h01);
    read_register(IRQ_STATUS, answer, value);
    check("interrupt clear alone clears", value[0] == 1'b0);

    for (int k = 0; k < 3; k++) begin
      @(negedge core_clk);
      events_driven[0].rx_frame = 1'b1;
      @(negedge core_clk);
      events_driven[0] = '0;
    end
    inject_address = port_register(0, 8'h04);
    inject_event = 1'b1;
    write_register(port_register(0, 8'h04), 32'h1);
    inject_event = 1'b0;
    read_register(port_register(0, 8'h08), answer, value);
    check("counter clear with a same-cycle event leaves 1", value == 1);
    write_register(port_register(0, 8'h04), 32'h1);
    read_register(port_register(0, 8'h08), answer, value);
    check("counter clear alone leaves 0", value == 0);

    // Not ready while the core is in reset; nothing is run afterwards
    @(negedge core_clk) core_rst = 1'b1;
    #300;
    read_register(IDENTITY, answer, value);
    check("read in core reset answers not ready", answer == NOT_READY && value == 0);
    read_status(status_word);
    check("status in core reset: not ready, access dropped", status_word == 32'h2);
    writes_before = bus_writes;
    write_register(SCRATCH, 32'hDEAD_0001);
    @(negedge core_clk) core_rst = 1'b0;
    #300;
    read_status(status_word);
    check("status after reset: ready, write drop flagged", status_word == 32'h3);
    read_status(status_word);
    check("status read clears the drop flag", status_word == 32'h1);
    read_register(SCRATCH, answer, value);
    check("write during reset never runs", answer == READY && value == 0 && bus_writes == writes_before);

    // Core reset after an odd number of writes repeats none of them. Bring
    // the request toggle to 0 first, so that three writes leave it at 1, the
    // case that would replay the last write.
    if (dut.spi.request_toggle == 1'b1) read_register(IDENTITY, answer, value);
    writes_before = bus_writes;
    write_register(SCRATCH, 32'h0000_0011);
    write_register(SCRATCH, 32'h0000_0022);
    write_register(SCRATCH, 32'h0000_0033);
    check("three writes reach the registers", bus_writes == writes_before + 3);
    check("request toggle left at 1", dut.spi.request_toggle == 1'b1);
    @(negedge core_clk) core_rst = 1'b1;
    #100;
    @(negedge core_clk) core_rst = 1'b0;
    #2000;
    check("no write repeated after core reset", bus_writes == writes_before + 3);
    read_register(SCRATCH, answer, value);
    check("scratch is at its reset value", answer == READY && value == 0);
    write_register(SCRATCH, 32'h0000_0044);
    read_register(SCRATCH, answer, value);
    check("first write after the reset runs once", value == 32'h44 && bus_writes == writes_before + 4);

    // Sweep the end of a core reset across a read: either not ready, or the right data
    accepted_count = 0;
    refused_count = 0;
    all_ok = 1'b1;
    for (int offset = 0; offset < 1400; offset += 7) begin
      @(negedge core_clk) core_rst = 1'b1;
      #50;
      fork
        begin
          #(offset);
          @(negedge core_clk) core_rst = 1'b0;
        end
        transfer(READ, IDENTITY, 32'h0, SETUP_MIN, 0, answer, value);
      join
      if (answer == READY && value == 32'h4450_4602) accepted_count++;
      else if (answer == NOT_READY && value == 0) refused_count++;
      else all_ok = 1'b0;
      #100;
    end
    read_status(status_word);
    check("read across the end of a core reset never returns wrong data", all_ok);
    check("sweep saw both outcomes", accepted_count > 0 && refused_count > 0);
    $display("tb_mgmt: sweep %0d accepted, %0d not ready", accepted_count, refused_count);

    // Sweep the end of a core reset across a write: it runs once or is flagged dropped
    all_ok = 1'b1;
    accepted_count = 0;
    refused_count = 0;
    for (int offset = 0; offset < 2600; offset += 13) begin
      @(negedge core_clk) core_rst = 1'b1;
      #50;
      writes_before = bus_writes;
      read_status(status_word);
      fork
        begin
          #(offset);
          @(negedge core_clk) core_rst = 1'b0;
        end
        transfer(WRITE, SCRATCH, 32'(offset), SETUP_MIN, 0, answer, value);
      join
      #300;
      read_status(status_word);
      if (bus_writes == writes_before + 1 && status_word == 32'h1) accepted_count++;
      else if (bus_writes == writes_before && status_word == 32'h3) refused_count++;
      else all_ok = 1'b0;
    end
    check("write across the end of a core reset runs once or is flagged", all_ok);
    check("write sweep saw both outcomes", accepted_count > 0 && refused_count > 0);
    $display("tb_mgmt: write sweep %0d run, %0d dropped", accepted_count, refused_count);

    // Core reset during the dummy clocks of an accepted read
    fork
      transfer(READ, IDENTITY, 32'h0, SETUP_MIN, 0, answer, value);
      begin
        #(SETUP_MIN + 25 * 2 * HALF);
        @(negedge core_clk) core_rst = 1'b1;
        #40;
        @(negedge core_clk) core_rst = 1'b0;
      end
    join
    #300;
    read_status(status_word);
    check("read cut by a core reset returns 0 and flags the drop", value == 0 && status_word == 32'h3);

    // A transfer cut short by CS_N runs nothing
    writes_before = bus_writes;
    transfer(WRITE, SCRATCH, 32'hBAD0_BAD0, SETUP_MIN, 40, answer, value);
    #300;
    check("cut-short write runs nothing", bus_writes == writes_before);
    repeat (9) begin
      spi_sclk = 1'b1;
      #(HALF);
      spi_sclk = 1'b0;
      #(HALF);
    end
    read_register(SCRATCH, answer, value);
    check("SCLK with CS_N high is ignored", answer == READY && value != 32'hBAD0_BAD0 && bus_writes == writes_before);

    // MDIO write and read
    write_register(MDIO_COMMAND, {2'b00, 2'b01, 1'b0, 1'b0, 5'd3, 5'd9, 16'hA55A});
    read_register(MDIO_STATUS, answer, value);
    check("MDIO busy during a transaction", value[31] == 1'b1);
    write_register(MDIO_COMMAND, {2'b00, 2'b01, 1'b0, 1'b0, 5'd1, 5'd2, 16'h1111});
    #30000;
    check("MDIO write frame reaches the PHY", phy_writes == 1 && write_phy == 5'd3 &&
          write_register_number == 5'd9 && write_value == 16'hA55A);
    check("MDC period 400 ns", mdc_period > 399.0 && mdc_period < 401.0);
    write_register(MDIO_COMMAND, {2'b00, 2'b10, 1'b0, 1'b0, 5'd7, 5'd1, 16'h0000});
    #30000;
    read_register(MDIO_STATUS, answer, value);
    check("MDIO read returns the PHY's data", value == {16'h0000, 5'd7, 5'd1, 6'h2A});
    check("command written while busy was ignored", phy_writes == 1 && write_value == 16'hA55A);

    // Core reset while core_clk is stopped, as a board reset or a PLL in RST
    // gives it: the board outputs follow the reset without a clock edge, and
    // no register access is run or accepted
    write_register(IRQ_ENABLE, 32'h01);
    pulse_abort(0, ABORT_LOST_FRAME, 16'h0002);
    #50;
    check("interrupt, link LED and PHYs active before the stopped reset",
          irq_n == 1'b0 && led_link[0] == 1'b1 && phy_rst_n == 4'hF);
    write_register(MDIO_COMMAND, {2'b00, 2'b01, 1'b0, 1'b0, 5'd2, 5'd4, 16'h0F0F});
    wait (mdc == 1'b1 && mdio_enable == 1'b1);
    #20;
    writes_before = bus_writes;
    core_clock_run = 1'b0;
    #43.7;
    core_rst = 1'b1;
    #1;
    check("PHY resets low at once with core_clk stopped", phy_rst_n == 4'h0);
    check("interrupt, link LEDs, MDC and MDIO released at once with core_clk stopped",
          irq_n == 1'b1 && led_link == 4'h0 && mdc == 1'b0 && mdio_enable == 1'b0);
    phy_reset_released = 1'b0;
    watch_phy_reset = 1'b1;
    read_status(status_word);
    read_status(status_word);
    check("status with core_clk stopped in reset: not ready", status_word == 32'h0);
    read_register(IDENTITY, answer, value);
    check("read with core_clk stopped in reset answers not ready", answer == NOT_READY && value == 0);
    read_status(status_word);
    check("refused read sets the drop flag", status_word == 32'h2);
    write_register(SCRATCH, 32'hCAFE_0001);
    read_status(status_word);
    check("write with core_clk stopped in reset is refused with the drop flag", status_word == 32'h2);
    check("PHY resets stay low while core_clk is stopped", phy_rst_n == 4'h0 && !phy_reset_released);

    // Restart core_clk with the reset held for three cycles, as reset_sync releases it
    core_clock_run = 1'b1;
    repeat (3) @(posedge core_clk);
    @(negedge core_clk) core_rst = 1'b0;
    check("PHY resets low until core_clk leaves reset", phy_rst_n == 4'h0 && !phy_reset_released);
    watch_phy_reset = 1'b0;
    #300;
    check("PHY resets released after the stopped reset", phy_rst_n == 4'hF);
    read_status(status_word);
    check("status after the stopped reset: ready, drop flag cleared", status_word == 32'h1);
    read_register(SCRATCH, answer, value);
    check("write refused in the stopped reset never runs",
          answer == READY && value == 0 && bus_writes == writes_before);

    check("answer toggle, ready and generation step in order", set_order_faults == 0);
    $display("tb_mgmt: %0d out-of-order steps of the SPI set", set_order_faults);

    $display("tb_mgmt: %0d cycles with random idle data", poisoned);
    $display("tb_mgmt: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_mgmt: failures");
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $display("tb_mgmt: time-out");
    $fatal(1, "tb_mgmt: time-out");
  end

endmodule
