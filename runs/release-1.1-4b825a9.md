# Release 1.1, run of 4b825a9

`make release` ran from a clean clone of commit 4b825a9 into an empty build
folder, with an empty HOME, on the Debian 13 machine of 15 cores, from
16:48. The RTL of 4b825a9 is that of 52ad55b, with the registered TX FIFO
space flag (run record "Registered TX FIFO space"). Against c3f8ab4 it also
builds the top-level testbench's boot model once, starts the longest CI
cases first and stops a failing case early in the planted-bug check (run
record "CI on a clean clone"). A trial of a return path change ran on the
same machine for part of the time, on up to three cores. The outcome of
every stage:

| Stage | Outcome | Figures |
|---|---|---|
| lint | passed | |
| test (CI suite) | FAILED | 11 passed, 5 failed, every failure a wall-clock time-out, see below |
| synth | passed | 12 minutes, 122 EBRs |
| pack | passed | |
| pnr-seed2 (committed) | passed | core_clk 112.12 MHz, tx_clk 157.23 MHz, slowest RXC 142.03 MHz, 2,782 s |
| pnr-seed1 | passed | core_clk 113.24 MHz, tx_clk 162.18 MHz, slowest RXC 155.71 MHz, 2,656 s |
| pnr-seed3 | passed | core_clk 114.93 MHz, tx_clk 156.03 MHz, slowest RXC 151.77 MHz, 2,700 s |
| pnr-seed4 | passed | core_clk 112.02 MHz, tx_clk 162.65 MHz, slowest RXC 153.28 MHz, 2,813 s |
| bitstream | passed | 1,690,272 bytes |
| flash-image | passed | primary, golden and jump table, CRCs good, user area blank |
| io-budget-seed1 to seed4 | FAILED | 27 passed, 11 failed each, on the three figures that no tool gives (README, known issues) |
| full-nullable_1bit_full | passed | RX_FRAMES 770 and DROPPED 0 on every port, 120.55 MB/s a port, 1,211 s |
| full-line_rate_1bit_full | passed | 994 s |
| full-narrow_pages_full | passed | 690 s |
| full-latency_after_longest_chunk_full | passed | 120.58 MB/s a port, short chunk within 15.884 us, 5,761 s |
| full-latency_after_long_nullable_full | passed as a listed miss | short chunk 24.133 to 24.635 us behind 100 to 400 nullable frames, 432 s |
| full-latency_after_longest_nullable_full | passed as a listed miss | short chunk 24.115 to 24.265 us behind 4,096 nullable frames, 5,514 s |
| full-nullable_strings_full | passed | 120.56 MB/s a port, short chunks within 1.720 us, 5,998 s |
| full-string_dictionary_full | passed | 81.7 ms simulated, 120.56 MB/s a port, RX_FRAMES 6,684 to 6,689 and DROPPED 0, short chunks within 2.089 us, 8,763 s of its 13,700 s limit |
| coverage | passed | 98.4% of the RTL's lines (4,019 of 4,085) |
| gate-smoke | passed | Icarus on the synthesized netlist, 3,376 s of its 3,600 s limit |
| four-state | passed | Icarus smoke case, no unknown control output after reset |
| ooc | passed | every unit meets its target on three seeds (below), 374 s |

Every seed meets setup and hold on every clock, with 0 hold violations
listed by nextpnr, 13 crossings and 20 of 20 receive inputs with the
SCLK_CENTERED delay. The timing figures of all four seeds are the same as
those of 52ad55b, whose RTL and flow they share. The design takes 75,853 of
83,640 LUT4s in nextpnr's count and 122 of 208 EBRs.

## Units out of context

`flow/ooc.sh`, three seeds a unit at 133 MHz (the MAC's receive and transmit
clocks at 166.7 MHz, the management block's spi_sclk at 33.3 MHz). Only the
MAC's figures differ from the release run of c3f8ab4, because only its RTL
changed:

| Unit | Seeds 1, 2, 3 (MHz) |
|---|---|
| MAC, core_clk | 179.12, 167.67, 180.05 |
| MAC, rgmii_rxc | 181.98, 186.92, 184.03 |
| MAC, tx_clk | 196.35, 196.97, 183.92 |
| Parser with data FIFO | 143.99, 139.12, 137.01 (2,719 LUTs, 3 EBRs) |
| Evaluator | 139.31, 134.92, 137.57 |
| Bitmap with gather | 163.35, 151.91, 149.95 |
| Unpacker | 134.25, 133.51, 140.96 |
| Return path | 139.72, 141.34, 138.87 |
| Management, clk | 165.76, 168.18, 163.69 |
| Management, spi_sclk | 109.72, 99.54, 110.08 |

The run ended at 19:47 with `21 passed, 5 failed`: the CI stage and the four
I/O budget stages.

## The CI stage

The release started its CI stage at low priority beside the four seeds, the
coverage run, five full-length runs and the gate-level smoke. Every failure
was a wall-clock time-out:

    [11/16] unit-lookup: FAIL (1200 s, timed out after 1200 s)
    [12/16] unit-return: FAIL (1200 s, timed out after 1200 s)
    [14/16] synth: FAIL (2400 s, timed out after 2400 s)
    [15/16] pack: FAIL (0 s, synthesis failed)
    FAIL flash_board_reset (verilator, 1801 s): wall-clock time-out after 1800 s
    FAIL flash_update (verilator, 1805 s): wall-clock time-out after 1800 s

The other 62 top-level cases passed, with the one listed miss, and the
planted-bug check caught all 8 rows in 1,996 s. Idle, the same commit passed
CI in 1,153 s. Two fixes followed. The release now starts its CI stage once
the implementation is done (3f2be0c). Every CI check's time-out is at least
three times its idle time, and the per-case wall limit is 2,700 s (1f8be0e).

CI of 3f2be0c then ran from a clean clone at the same low priority, beside
the rest of this release (the gate-level smoke and the four longest
full-length runs), as the changed release would run it. It took 1,895 s and
ended with `16 passed, 0 failed`. flash_board_reset took 1,273 s, the lookup
unit 991 s and synthesis 1,580 s, all under the new limits.

## Not run or not finished

The CI stage of this run failed, and the passing CI run described above is
a separate run. The release with its CI stage after the implementation has
not been run in full. The I/O budget stages fail as before. The return path trial
beside this run was not part of it, and its RTL is not in 4b825a9.
