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
| full-narrow_pages_full | passed | 1,128 s |
| full-latency_after_run_pages_full | passed as a listed miss | 20.297 to 23.752 us, every failure the latency line, 207 s |
| full-latency_after_longest_nullable_full | passed as a listed miss | 24.115 to 24.265 us, every failure the latency line, 7,765 s |
| full-latency_after_longest_chunk_full | FAILED | wall-clock time-out at its 7,200 s limit, no failure line before it |
| full-nullable_strings_full | FAILED | wall-clock time-out at its 7,200 s limit, no failure line before it |
| full-string_dictionary_full | not finished | still running at 10:10 within its 13,700 s limit, stopped when the session ended |
| test (CI stage) | FAILED | 11 passed, 7 failed, every failure a wall-clock time-out (below) |
| gate-smoke | passed | Icarus on the synthesized netlist, 4,984 s of its 5,400 s limit |
| four-state | not reached | runs after the last full-length case; run on 1ef0926 instead (below) |
| ooc | not reached | runs after the four-state stage; unit figures below come from runs of each unit alone |

Every seed meets setup and hold on every clock, with 0 hold violations
listed by nextpnr and a worst hold slack of 0.327 ns, and passes the
crossing check (13 crossings), the delay-cell check and the region check.
core_clk falls from 112.02 to 114.93 MHz on 4b825a9 to 108.13 to
110.66 MHz. The lane regions keep 24.7 to 30.7% of their LUTs free, and the
device is 96.8% full in LUT sites (80,944 of 83,640).

## Time-outs

The machine ran this release beside a clean-clone CI of 1ef0926, a place
and route of 1ef0926, and unit and top-level runs of this release's changes,
at a load of 36 to 44 on 15 cores for most of the run. Every failed stage
failed on a wall-clock limit alone. In the CI stage the MAC, parser and
lookup unit checks and synthesis ran past their limits (so reset-uses and
pack did not run), and the top-level testbench passed 65 cases and 2 listed
misses, and timed out on flash_update, flash_protection, chunk_frame_limit and
flash_board_reset at 2,700 s each. The same cases and checks passed in the CI
of 1ef0926 (run record "CI on a clean clone"). latency_after_longest_chunk_full
and nullable_strings_full took 5,761 and 5,998 s in the release of 4b825a9
and reached their 7,200 s limits here with no failure line.

## Commit 1ef0926

1ef0926 adds the lookup-path abort mend (run record "Lookup-path aborts in
cut-through frames"). `python3 scripts/run_tb.py --sim icarus` (the
four-state run) passed on a clean clone of it in 256 s, with no unknown
control output after reset. A place and route of 1ef0926 on seed 2 started at about 09:15 and was
still placing when the session ended, so it gives no figure.

Unit figures out of context, three seeds at 133 MHz, each from the run record
of its change: unpacker 134.23, 136.44 and 134.93 MHz; parser 141.58,
143.99 and 143.60 MHz; return path 136.65, 130.38 and 138.73 MHz on 1ef0926
(seed 2 misses on a selection encoder path); MAC core_clk 174.19, 164.85 and
175.90 MHz; management block 161.24, 157.38 and 164.61 MHz.

## Not run or not finished

string_dictionary_full, the four-state stage and the ooc stage of this
release did not finish before the session ended. The I/O budget stages fail
on the three figures that no tool gives, as in every release run. 1ef0926
was not run on the full-length cases, the gate-level smoke or seeds 1, 3 and
4.
