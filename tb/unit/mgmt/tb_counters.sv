// Event counter testbench against a reference count

`timescale 1ns / 1ps

module tb_counters;
  import dpf_pkg::*;

  localparam int COUNTERS = 11;
  parameter int CYCLES = 200_000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic        bus_valid = 1'b0;
  logic        bus_write = 1'b0;
  logic [15:0] bus_address = '0;
  logic [31:0] bus_write_data = '0;
  logic [31:0] bus_read_data;
  logic        bus_done;

  logic [LANES*COUNTERS-1:0] event_bits = '0;
  lane_events_t [LANES-1:0]  events;

  assign events = event_bits;

  logic [LANES-1:0]         lane_reset_request, inband_status_enable, phy_rst_n, led_link;
  logic [LANES-1:0][47:0]   port_mac;
  logic                     mdio_start, mdio_read, irq_n;
  logic [4:0]               mdio_phy, mdio_register;
  logic [15:0]              mdio_write_data;

  int unsigned reference [LANES][COUNTERS];
  int unsigned expected [$];
  int passed = 0;
  int failed = 0;
  int reads = 0;
  int clears = 0;
  int mismatches = 0;
  int events_seen = 0;
  int gap = 0;

  always #5 clk = !clk;

  mgmt_regs dut (
    .clk                  (clk),
    .rst                  (rst),
    .bus_valid            (bus_valid),
    .bus_write            (bus_write),
    .bus_address          (bus_address),
    .bus_write_data       (bus_write_data),
    .bus_read_data        (bus_read_data),
    .bus_done             (bus_done),
    .pll_lock             (1'b1),
    .pll_lock_lost        (1'b0),
    .lane_reset_request   (lane_reset_request),
    .inband_status_enable (inband_status_enable),
    .port_mac             (port_mac),
    .lane_in_reset        ('0),
    .rx_clock_alive       ('0),
    .link_up              ('0),
    .tx_order             (),
    .rx_order_found       ('0),
    .rx_order             ('0),
    .status               ('0),
    .events               (events),
    .abort_valid          ('0),
    .abort_reason         ('0),
    .abort_chunk          ('0),
    .mdio_start           (mdio_start),
    .mdio_read            (mdio_read),
    .mdio_phy             (mdio_phy),
    .mdio_register        (mdio_register),
    .mdio_write_data      (mdio_write_data),
    .mdio_busy            (1'b0),
    .mdio_read_data       (16'h0),
    .phy_int_n            ('1),
    .phy_rst_n            (phy_rst_n),
    .irq_n                (irq_n),
    .led_link             (led_link)
  );

  task automatic check(input string name, input logic condition);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Update the reference at every edge, in the order the hardware defines:
  // a read sees the count before the cycle, a clear keeps the cycle's event
  always @(posedge clk) begin
    if (!rst) begin
      int lane;
      int counter;
      lane = int'(bus_address[15:8]) - 1;
      counter = int'(bus_address[7:0]) - 8;
      if (bus_valid && !bus_write) expected.push_back(reference[lane][counter]);
      for (int n = 0; n < LANES; n++) begin
        for (int c = 0; c < COUNTERS; c++) begin
          logic event_bit;
          event_bit = event_bits[n * COUNTERS + COUNTERS - 1 - c];
          events_seen += int'(event_bit);
          if (bus_valid && bus_write && n == lane && bus_write_data[c])
            reference[n][c] = int'(event_bit);
          else
            reference[n][c] += int'(event_bit);
        end
      end
    end
  end

  // Compare every read as its bus_done arrives
  bit access_is_read [$];
  always @(posedge clk) begin
    if (!rst && bus_valid) access_is_read.push_back(!bus_write);
    if (bus_done === 1'b1 && access_is_read.pop_front()) begin
      int unsigned want;
      want = expected.pop_front();
      reads++;
      if (bus_read_data != want) begin
        mismatches++;
        if (mismatches < 10) $display("tb_counters: read %0d got %0d want %0d at %t", reads, bus_read_data, want, $realtime);
      end
    end
  end

  `include "idle_poison.svh"

  // The bus fields are random unless +poison=0 in every cycle but an access cycle and the
  // cycle after it, in which mgmt_regs takes them.
  logic access_last = 1'b0;

  // Random events, with stretches where one counter fires every cycle
  initial begin
    for (int n = 0; n < LANES; n++) for (int c = 0; c < COUNTERS; c++) reference[n][c] = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int n = 0; n < LANES; n++) begin
        for (int c = 0; c < COUNTERS; c++) begin
          int chance;
          chance = ((cycle / 5000) % 4 == 3 && n == 1 && c == 4) ? 100 : 10;
          event_bits[n * COUNTERS + COUNTERS - 1 - c] = ($urandom_range(99) < chance);
        end
      end

      // One bus access at least every fourth cycle, as the SPI side never comes closer
      bus_valid = 1'b0;
      if (gap > 0) begin
        gap--;
      end else if ($urandom_range(3) == 0) begin
        bus_valid = 1'b1;
        bus_address = {8'($urandom_range(LANES - 1) + 1), 8'h08 + 8'($urandom_range(COUNTERS - 1))};
        bus_write = ($urandom_range(15) == 0);
        if (bus_write) begin
          bus_address[7:0] = 8'h04;
          bus_write_data = 32'($urandom_range(2047));
          clears++;
        end
        gap = 3;
      end
      if (!bus_valid && !access_last && poison != 0) begin
        logic [63:0] draw;
        draw = poison_draw();
        {bus_write, bus_address, bus_write_data} = draw[48:0];
        poisoned++;
      end
      access_last = bus_valid;
    end
    @(negedge clk);
    bus_valid = 1'b0;
    event_bits = '0;
    repeat (100) @(negedge clk);

    $display("tb_counters: %0d reads, %0d clears, %0d events, %0d cycles with random bus fields",
             reads, clears, events_seen, poisoned);
    check("every counter read matches the reference", mismatches == 0 && reads > CYCLES / 20);
    check("every read completed", expected.size() == 0);
    $display("tb_counters: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_counters: failures");
    $finish;
  end

endmodule
