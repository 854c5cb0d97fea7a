# Release 1.1, run of eba9450

`make release` ran from a clean clone of commit eba9450 into an empty build
folder, with an empty HOME, on the Debian 13 machine of 15 cores, from
07:14. Against 2dfefc1 the RTL of eba9450 pushes a cut-through entry of
length 0 when a chunk closes inside a host frame and drops that run in the
framer, closes a page of 1 or 2-bit codes with its last take, decodes level
varints of 5 bytes, follows a core reset with core_clk stopped in the board
outputs, MDIO and the SPI slave, crosses the transmit stop request through a
two-flop synchronizer, leaves one more byte of gap after a transmit
edge-order change, and drops the unused pulse synchronizer. The simulation
PLL now stops its outputs in reset, as the device's do. Other simulations
and out-of-context runs shared the machine for the whole run, at a load of
15 to 37.

| Stage | Outcome | Figures |
|---|---|---|
| lint | passed | with the dead-module check |
| synth | passed | 21 minutes, 70,557 LUTs (LUT4 plus two per CCU2C), 122 EBRs |
| pack | passed | |
| pnr-seed2 (committed) | passed | core_clk 108.15 MHz, tx_clk 158.13 MHz, slowest RXC 145.22 MHz |
| pnr-seed1 | passed | core_clk 109.35 MHz, tx_clk 163.16 MHz, slowest RXC 146.01 MHz |
| pnr-seed3 | passed | core_clk 110.66 MHz, tx_clk 162.92 MHz, slowest RXC 139.06 MHz |
| pnr-seed4 | passed | core_clk 108.13 MHz, tx_clk 154.46 MHz, slowest RXC 147.15 MHz |
| bitstream | passed | 1,695,032 bytes |
| flash-image | passed | primary, golden and jump table |
| io-budget-seed1 to seed4 | FAILED | 27 passed, 11 failed each, on the three figures that no tool gives (README, known issues) |
| coverage | passed | 98.0% of the RTL's lines (4,060 of 4,141) |
| full-nullable_1bit_full | passed | 1,339 s |
| full-line_rate_1bit_full | passed | 1,192 s |
| full-latency_after_long_nullable_full | passed as a listed miss | 24.133 to 24.635 us, every failure the latency line, 527 s |

Every seed meets setup and hold on every clock, with 0 hold violations
listed by nextpnr and a worst hold slack of 0.327 ns, and passes the
crossing check (13 crossings), the delay-cell check and the region check.
core_clk falls from 112.02 to 114.93 MHz on 4b825a9 to 108.13 to
110.66 MHz. The lane regions keep 24.7 to 30.7% of their LUTs free, and the
device is 96.8% full in LUT sites (80,944 of 83,640).
