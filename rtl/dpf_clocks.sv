// Clock and reset generation

module dpf_clocks #(
  parameter int POWER_ON_CYCLES = 262_144
) (
  input  logic osc_clk,
  input  logic board_rst_n,
  output logic tx_clk,
  output logic tx_rst,
  output logic core_clk,
  output logic core_rst,
  output logic pll_lock,
  output logic pll_lock_lost
);

  localparam int COUNT_WIDTH = $clog2(POWER_ON_CYCLES + 1);

  logic osc_rst;
  logic [COUNT_WIDTH-1:0] power_on_count;
  logic power_on_done;
  logic pll_rst;

  // Synchronize the board reset to the oscillator
  reset_sync board_reset_sync (
    .clk       (osc_clk),
    .async_rst (!board_rst_n),
    .rst       (osc_rst)
  );

  // Count the power-on delay
  always_ff @(posedge osc_clk) begin
    if (osc_rst) begin
      power_on_count <= '0;
      power_on_done  <= 1'b0;
    end else if (power_on_count == COUNT_WIDTH'(POWER_ON_CYCLES)) begin
      power_on_done  <= 1'b1;
    end else begin
      power_on_count <= power_on_count + 1'b1;
    end
  end

  assign pll_rst = !power_on_done;

`ifdef SYNTHESIS
  logic clock_feedback;

  // Run the VCO at 500 MHz: 25 MHz x CLKFB_DIV 5 x CLKOP_DIV 4
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA      ("ENABLED"),
    .INTFB_WAKE      ("DISABLED"),
    .STDBY_ENABLE    ("DISABLED"),
    .DPHASE_SOURCE   ("DISABLED"),
    .OUTDIVIDER_MUXA ("DIVA"),
    .OUTDIVIDER_MUXB ("DIVB"),
    .OUTDIVIDER_MUXC ("DIVC"),
    .OUTDIVIDER_MUXD ("DIVD"),
    .CLKI_DIV        (1),
    .CLKFB_DIV       (5),
    .FEEDBK_PATH     ("CLKOP"),
    .CLKOP_ENABLE    ("ENABLED"),
    .CLKOP_DIV       (4),
    .CLKOP_CPHASE    (3),
    .CLKOP_FPHASE    (0),
    .CLKOS_ENABLE    ("ENABLED"),
    .CLKOS_DIV       (5),
    .CLKOS_CPHASE    (4),
    .CLKOS_FPHASE    (0)
  ) pll (
    .CLKI         (osc_clk),
    .CLKFB        (clock_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (pll_rst),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_clk),
    .CLKOS        (core_clk),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  assign clock_feedback = tx_clk;
`else
  pll_model model (
    .reference (osc_clk),
    .rst       (pll_rst),
    .clk_125   (tx_clk),
    .clk_100   (core_clk),
    .lock      (pll_lock)
  );
`endif

  // Remember a loss of lock until the next board reset
  logic lock_osc;
  logic lock_osc_previous;

  sync2 lock_sync (
    .clk (osc_clk),
    .in  (pll_lock),
    .out (lock_osc)
  );

  always_ff @(posedge osc_clk) begin
    if (osc_rst) begin
      lock_osc_previous <= 1'b0;
      pll_lock_lost     <= 1'b0;
    end else begin
      lock_osc_previous <= lock_osc;
      if (lock_osc_previous && !lock_osc) pll_lock_lost <= 1'b1;
    end
  end

  // Leave reset in each PLL domain once the PLL has locked
  reset_sync tx_reset_sync (
    .clk       (tx_clk),
    .async_rst (!pll_lock),
    .rst       (tx_rst)
  );

  reset_sync core_reset_sync (
    .clk       (core_clk),
    .async_rst (!pll_lock),
    .rst       (core_rst)
  );

endmodule

`ifndef SYNTHESIS
// Behavioural PLL, for simulation only
/* verilator lint_off DECLFILENAME */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

module pll_model (
  input  logic reference,
  input  logic rst,
  output logic clk_125,
  output logic clk_100,
  output logic lock
);

  timeunit 1ns;
  timeprecision 1ps;

  realtime last_edge;
  realtime period;
  realtime measured;
  int      edges;

  // Raise the lock for the first picosecond, so that every reset synchronizer on it sees
  // an edge on its asynchronous input and starts in reset, as the device's flops do after
  // configuration. The outputs do not run in reset, so no clock edge would set them.
  initial begin
    clk_125   = 1'b0;
    clk_100   = 1'b0;
    lock      = 1'b1;
    last_edge = 0.0;
    period    = 0.0;
    edges     = 0;
    #0.001 lock = 1'b0;
  end

  // Measure every reference period, so the outputs follow its drift. A
  // period more than 1% off the one before drops the lock and restarts the
  // count of eight.
  always @(posedge reference) begin
    measured = (last_edge > 0.0) ? $realtime - last_edge : 0.0;
    last_edge = $realtime;
    if (measured > 0.0) begin
      if (period > 0.0 && (measured > 1.01 * period || measured < 0.99 * period)) begin
        edges = 0;
        lock  = 1'b0;
      end
      period = measured;
    end
    if (rst) begin
      edges = 0;
      lock  = 1'b0;
    end else if (period > 0.0) begin
      if (edges < 8) edges = edges + 1;
      else lock = 1'b1;
    end
  end

  always @(posedge rst) lock = 1'b0;

  // Drop the lock when the reference stops for more than two periods. The
  // edges stay scheduled at the last rate, and the next reference edge only
  // restarts the period measurement, so a long gap is never taken as a period.
  always @(posedge clk_125) begin
    if (last_edge > 0.0 && period > 0.0 && $realtime - last_edge > 2.0 * period) begin
      edges     = 0;
      lock      = 1'b0;
      last_edge = 0.0;
    end
  end

  // Make 5 and 4 output cycles per reference period. Each edge is scheduled
  // from the exact time of the one before, so rounding to the time precision
  // adds jitter but never shifts the average frequency. Both outputs are held
  // low in reset and while unlocked, as the device's are.
  initial begin
    realtime next_125;
    next_125 = 0.0;
    forever begin
      if (period > 0.0) begin
        if ($realtime - next_125 > period) next_125 = $realtime;
        next_125 = next_125 + period / 10.0;
        #(next_125 - $realtime) clk_125 = lock && !rst ? !clk_125 : 1'b0;
      end else begin
        @(posedge reference);
      end
    end
  end

  initial begin
    realtime next_100;
    next_100 = 0.0;
    forever begin
      if (period > 0.0) begin
        if ($realtime - next_100 > period) next_100 = $realtime;
        next_100 = next_100 + period / 8.0;
        #(next_100 - $realtime) clk_100 = lock && !rst ? !clk_100 : 1'b0;
      end else begin
        @(posedge reference);
      end
    end
  end

endmodule

/* verilator lint_on ZERODLY */
/* verilator lint_on BLKSEQ */
/* verilator lint_on DECLFILENAME */
`endif
