# Release 1.1, run of c99ef87

`make release` ran from a clean clone of commit c99ef87 into an empty build
folder, with an empty HOME, on the Debian 13 machine of 15 cores, from 04:47
to 07:55, and ran to its end. The RTL of c99ef87 is that of 1fef78b (page
result headers owned by the host frame of the header's last byte, and the
return path and parser timing, run record "Mixed host frames"). Nothing else
ran beside it but short checks of documents and one top-level case.

| Stage | Outcome | Figures |
|---|---|---|
| lint | passed | |
| synth | passed | 71,883 LUTs (LUT4 plus two per CCU2C), 122 EBRs |
| pack | passed | |
| pnr-seed2 (committed) | passed | core_clk 110.83 MHz, tx_clk 164.93 MHz, slowest RXC 156.18 MHz |
| pnr-seed1 | passed | core_clk 110.57 MHz, tx_clk 163.77 MHz, slowest RXC 154.54 MHz |
| pnr-seed3 | passed | core_clk 108.50 MHz, tx_clk 158.86 MHz, slowest RXC 138.06 MHz |
| pnr-seed4 | passed | core_clk 113.28 MHz, tx_clk 160.51 MHz, slowest RXC 143.60 MHz |
| bitstream | passed | |
| flash-image | passed | |
| io-budget-seed1 to seed4 | FAILED | 27 passed, 11 failed each, on the three figures that no tool gives (README, known issue 6) |
| coverage | passed | 98.3% of the RTL's lines (4,111 of 4,180) |
| test (CI stage, .ci/run) | passed | 18 passed, 0 failed |
| gate-smoke | passed | smoke on the synth_ecp5 netlist in Icarus, 3,259 s |
| four-state | passed | Icarus smoke case, no unknown control output after reset |
| full-string_dictionary_full | passed | 81.7 ms simulated, 120.56 MB/s a port, RX_FRAMES 6,684 to 6,689, DROPPED 0, latency at most 1.568 us, 9,785 s |
| full-latency_after_longest_chunk_full | passed | RX_FRAMES 4,099, DROPPED 0, latency at most 15.891 us, 6,835 s |
| full-nullable_strings_full | passed | 120.56 MB/s a port, RX_FRAMES 4,456 to 4,468, DROPPED 0, latency at most 1.728 us, 7,077 s |
| full-line_rate_1bit_full | passed | 120.56 to 120.57 MB/s a port, latency at most 11.702 us, 1,299 s |
| full-mixed_host_frames_full | passed | 200 frames a chunk, status 0, latency at most 17.465 us, throughput check passes, 815 s |
| full-nullable_1bit_full | passed | RX_FRAMES 770, DROPPED 0, latency at most 2.250 us, 1,286 s |
| full-narrow_pages_full | passed | latency at most 11.996 us, 739 s |
| full-latency_after_long_nullable_full | passed as a listed miss | 24.141 to 24.643 us, the latency line alone |
| full-latency_after_longest_nullable_full | passed as a listed miss | 24.123 to 24.281 us, the latency line alone, 6,612 s |
| full-latency_after_run_pages_full | passed as a listed miss | 20.305 to 23.760 us, the latency line alone |
| ooc | passed | every unit on seeds 1 to 3: return path 136.84, 134.72, 136.43 MHz, parser 134.68, 147.69, 139.74 MHz, unpacker 134.23, 136.44, 134.93 MHz |

The stages end with `24 passed, 4 failed`.

All four seeds meet setup and hold on every clock, with 0 hold violations
listed by nextpnr, and pass the timing check (16 checks), the crossing check
(13 crossings), the delay-cell check and the region check. The device holds
82,254 of 83,640 LUT sites (98.3%). runs/placement-seed2.png is the seed 2
placement of this run.

Every full-length case now has a verdict on the same RTL. The two cases that
reached their 7,200 s limits in the run of 798f8f4 took 6,835 and 7,077 s
against their 13,300 and 14,000 s limits, on a lighter load.

Not run: the four I/O budgets cannot pass without the three figures (known
issue 6). The top-level testbench of c99ef87 held cut-through frames to 1,476
page bytes; commit 3bfa328 holds them to the framing's 1,484 and changes
nothing else, so no case of this run would have ended otherwise.
