// Board reset testbench on the device PLL model

`timescale 1ns / 1ps

module board_reset_tb;

  localparam int  POWER_ON_CYCLES = 64;
  localparam real OSC_HALF_NS = 20.0;
  localparam real RXC_HALF_NS = 4.0;
  localparam real SPI_HALF_NS = 20.0;
  localparam real BOARD_RESET_NS = 8000.0;
  localparam real PHY_RESET_DELAY_NS = 500.0;
  localparam real SPI_START_NS = 200.0;
  localparam real LIMIT_NS = 200000.0;

  localparam logic [7:0]  SPI_WRITE = 8'h02;
  localparam logic [7:0]  SPI_READ = 8'h03;
  localparam logic [7:0]  SPI_STATUS = 8'h05;
  localparam logic [7:0]  SPI_READY = 8'hA5;
  localparam logic [15:0] REG_SCRATCH = 16'h000A;

  logic        osc_clk = 1'b0;
  logic        board_rst_n = 1'b0;
  logic [3:0]  rgmii_rxc = 4'h0;
  wire  [3:0]  rgmii_txc;
  wire  [3:0]  rgmii_tx_ctl;
  wire  [15:0] rgmii_txd;
  wire  [3:0]  phy_rst_n;
  wire         mdc;
  wire         mdio;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  wire         irq_n;
  wire  [3:0]  led_link;
  wire         flash_cs_n;
  wire  [3:0]  flash_dq;

  pullup (mdio);
  pullup (flash_dq[0]);
  pullup (flash_dq[1]);
  pullup (flash_dq[2]);
  pullup (flash_dq[3]);

  dpf_top #(
    .POWER_ON_CYCLES (POWER_ON_CYCLES)
  ) dut (
    .osc_clk      (osc_clk),
    .board_rst_n  (board_rst_n),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (4'h0),
    .rgmii_rxd    ({4{4'hD}}),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .phy_rst_n    (phy_rst_n),
    .phy_int_n    (4'hF),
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

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit condition);
    if (condition) passed++;
    else begin
      failed++;
      $display("[%10.3f us] FAIL %s", $realtime / 1000.0, name);
    end
  endtask

  // Run the oscillator and every port's RXC, idle with in-band link up
  always #(OSC_HALF_NS) osc_clk = !osc_clk;
  always #(RXC_HALF_NS) rgmii_rxc = ~rgmii_rxc;

  // Mode 0 transfer, MSB first, MISO sampled on the rising edge
  task automatic transfer(input logic [7:0] command, input logic [15:0] address,
                          input logic [31:0] write_data, output logic [7:0] answer,
                          output logic [31:0] read_data);
    logic [63:0] sent, taken;
    int clocks;
    clocks = command == SPI_WRITE ? 56 : 64;
    sent = command == SPI_WRITE ? {command, address, write_data, 8'd0} : {command, address, 40'd0};
    taken = '0;
    spi_cs_n = 1'b0;
    #10;
    repeat (clocks) begin
      spi_mosi = sent[63];
      sent = sent << 1;
      #(SPI_HALF_NS);
      spi_sclk = 1'b1;
      taken = {taken[62:0], spi_miso};
      #(SPI_HALF_NS);
      spi_sclk = 1'b0;
    end
    answer = taken[39:32];
    read_data = taken[31:0];
    #(SPI_HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #80;
  endtask

  task automatic status(output logic [7:0] answer, output logic [31:0] word);
    transfer(SPI_STATUS, 16'h0000, 32'd0, answer, word);
  endtask

  task automatic wait_ready(input string label);
    logic [7:0] answer;
    logic [31:0] word;
    word = '0;
    for (int attempt = 0; attempt < 200 && word !== 32'h1; attempt++) begin
      #1000;
      status(answer, word);
    end
    check($sformatf("core ready %s, status 0x%08h", label, word), word === 32'h1);
  endtask

  // Watch the PHY reset from the board reset until core_clk leaves reset
  realtime low_at;
  realtime phy_fall = 0.0;
  realtime phy_rise = 0.0;
  realtime core_release = 0.0;
  bit      watching = 0;

  always @(phy_rst_n) begin
    if (watching && phy_rst_n === 4'h0 && phy_fall == 0.0) phy_fall = $realtime;
    if (watching && phy_rst_n !== 4'h0 && phy_fall > 0.0 && phy_rise == 0.0) phy_rise = $realtime;
  end

  always @(negedge dut.core_rst) if (watching && core_release == 0.0) core_release = $realtime;

  initial begin
    logic [7:0] answer;
    logic [31:0] word, data;
    realtime pulse;

    // Power up and use the scratch register
    #1000;
    board_rst_n = 1'b1;
    wait_ready("after power-up");
    transfer(SPI_WRITE, REG_SCRATCH, 32'h1234_5678, answer, data);
    status(answer, word);
    check($sformatf("write after power-up accepted, status 0x%08h", word), word === 32'h1);
    transfer(SPI_READ, REG_SCRATCH, 32'd0, answer, data);
    check($sformatf("SCRATCH read back after power-up, answer 0x%02h, data 0x%08h", answer, data),
          answer === SPI_READY && data === 32'h1234_5678);

    // Reset the board with the clocks running
    board_rst_n = 1'b0;
    low_at = $realtime;
    watching = 1;
    $display("[%10.3f us] board_rst_n low", $realtime / 1000.0);
    fork
      begin
        #(PHY_RESET_DELAY_NS);
        check($sformatf("phy_rst_n %b %0.0f ns into the board reset, expected 0000", phy_rst_n,
                        PHY_RESET_DELAY_NS), phy_rst_n === 4'h0);
      end
    join_none

    // Poll the status, write SCRATCH and poll again in the reset. The three transfers
    // take 7.7 us, so the first starts once the reset has reached the PLL.
    #(SPI_START_NS);
    status(answer, word);
    check($sformatf("first status in the reset answered 0x%02h with 0x%08h, expected 0xa5 with 0x00000000",
                    answer, word), answer === SPI_READY && word === 32'h0);
    transfer(SPI_WRITE, REG_SCRATCH, 32'hCAFE_0001, answer, data);
    status(answer, word);
    check($sformatf("second status in the reset answered 0x%02h with 0x%08h, expected 0xa5 with 0x00000002",
                    answer, word), answer === SPI_READY && word === 32'h2);
    check("accesses fit in the board reset", $realtime - low_at < BOARD_RESET_NS);
    if ($realtime < low_at + BOARD_RESET_NS) #(low_at + BOARD_RESET_NS - $realtime);
    board_rst_n = 1'b1;
    $display("[%10.3f us] board_rst_n high", $realtime / 1000.0);

    // Judge the PHY reset pulse and the refused write once the core is back
    wait_ready("after the board reset");
    pulse = phy_rise - phy_fall;
    $display("[%10.3f us] phy_rst_n low from %0.3f to %0.3f us, core_rst fell at %0.3f us",
             $realtime / 1000.0, phy_fall / 1000.0, phy_rise / 1000.0, core_release / 1000.0);
    check("phy_rst_n falls within 500 ns of the board reset",
          phy_fall > 0.0 && phy_fall - low_at <= PHY_RESET_DELAY_NS);
    check("phy_rst_n stays low until core_clk leaves reset",
          core_release > 0.0 && phy_rise >= core_release);
    check($sformatf("phy_rst_n low for %0.3f us, at least %0d oscillator cycles", pulse / 1000.0,
                    POWER_ON_CYCLES), pulse >= POWER_ON_CYCLES * 2.0 * OSC_HALF_NS);
    check($sformatf("phy_rst_n high after the reset, %b", phy_rst_n), phy_rst_n === 4'hF);
    transfer(SPI_READ, REG_SCRATCH, 32'd0, answer, data);
    check($sformatf("SCRATCH after the board reset answered 0x%02h with 0x%08h, expected its reset value 0",
                    answer, data), answer === SPI_READY && data === 32'h0);

    $display("board_reset_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(LIMIT_NS);
    $display("board_reset_tb: time-out after %0.0f us", LIMIT_NS / 1000.0);
    $display("board_reset_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
