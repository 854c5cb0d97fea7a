# Release 1.1, run of 798f8f4

`make release` ran from a clean clone of commit 798f8f4 into an empty build
folder, with an empty HOME, on the Debian 13 machine of 15 cores, from 22:07
to 02:19, and ran to its end. The RTL of 798f8f4 is that of 67a0bcf; the
commits between them change tests, documents, records and the release's
wall-clock limit for line_rate_1bit_full. Frame traces of `mixed_host_frames`
and its new cut-header case ran beside the first hour, a clean-clone CI of
9f923a9 from 00:51 to 01:26, and two reruns of full-length cases from 00:49.
The load reached 40 while the CI stage and that CI run overlapped.

| Stage | Outcome | Figures |
|---|---|---|
| lint | passed | |
| synth | passed | 72,188 LUTs (LUT4 plus two per CCU2C), 122 EBRs |
| pack | passed | |
| pnr-seed2 (committed) | passed | core_clk 112.88 MHz, tx_clk 162.79 MHz, slowest RXC 152.14 MHz |
| pnr-seed1 | passed | core_clk 105.63 MHz, tx_clk 150.58 MHz, slowest RXC 137.21 MHz |
| pnr-seed3 | passed | core_clk 108.33 MHz, tx_clk 157.18 MHz, slowest RXC 146.18 MHz |
| pnr-seed4 | passed | core_clk 106.44 MHz |
| bitstream | passed | 1,718,461 bytes |
| flash-image | passed | |
| io-budget-seed1 to seed4 | FAILED | 27 passed, 11 failed each, on the three figures that no tool gives (README, known issue 6) |
| coverage | passed | 98.2% of the RTL's lines (4,150 of 4,225) |
| test (CI stage) | passed | 18 passed, 0 failed |
| gate-smoke | passed | smoke on the synth_ecp5 netlist in Icarus, 4,148 s |
| four-state | passed | Icarus smoke case, no unknown control output after reset |
| full-string_dictionary_full | passed | 81.7 ms simulated, 120.56 MB/s a port, RX_FRAMES 6,684 to 6,689, DROPPED 0, short chunks within 1.560 us, 13,062 s of its 13,700 s limit |
| full-line_rate_1bit_full | passed | 120.56 to 120.57 MB/s a port, latency at most 11.702 us, 1,552 s |
| full-mixed_host_frames_full | passed | 200 frames a chunk, status 0, latency at most 18.840 us, throughput check passes, 648 s |
| full-nullable_1bit_full | passed | latency at most 2.242 us, 1,439 s |
| full-narrow_pages_full | passed | latency at most 11.996 us, 1,049 s |
| full-latency_after_long_nullable_full | passed as a listed miss | 24.133 to 24.635 us, the latency line alone |
| full-latency_after_longest_nullable_full | passed as a listed miss | 24.115 to 24.265 us, the latency line alone, 7,868 s |
| full-latency_after_run_pages_full | passed as a listed miss | 20.297 to 23.752 us, the latency line alone |
| full-latency_after_longest_chunk_full | FAILED | wall-clock time-out at its 7,200 s limit, 43.6 of about 50.2 ms simulated, no failure line |
| full-nullable_strings_full | FAILED | wall-clock time-out at its 7,200 s limit, 45.1 of about 54.6 ms simulated, no failure line |
| ooc | FAILED | return path 124.13, 125.22, 114.06 MHz and parser 139.90, 132.49, 121.60 MHz against 133 MHz; every other unit passes |

The stages end with `21 passed, 7 failed`.

All four seeds meet setup and hold on every clock, with 0 hold violations
listed by nextpnr, and pass the timing check (16 checks), the crossing check
(13 crossings), the delay-cell check and the region check. Every figure,
the device fill (82,703 of 83,640 LUT sites, 98.9%) and the seed 2 placement
are exactly those of the run of 67a0bcf, as the RTL and tools are the same,
so runs/placement-seed2.png stands.

Out of context (flow/ooc.sh, three seeds at 133 MHz), the MAC, evaluator
(134.92 to 139.31 MHz), bitmap with gather (145.75 to 173.01 MHz), unpacker
(134.23, 136.44 and 134.93 MHz) and management block pass. The return path
and parser miss on the early-take and byte-take paths (README, known issue 5).

## Wall-clock time-outs

latency_after_longest_chunk_full and nullable_strings_full ran beside the
four seeds, the coverage run and the CI stage and stopped at their 7,200 s
limits with no failure line. They were started again from 00:49 on the same
build with the same limits, beside the rest of the release (until 02:19) and
the CI run, at a load of 2 to 40, and stopped at the same limits again, at
44.4 and 45.4 ms simulated, with no failure line. In the release runs of
4b825a9, a7b7ea0 and c3f8ab4 both passed in 4,252 to 5,998 s. From the
figures above, commit fd75955 gives them 13,300 and 14,000 s,
string_dictionary_full 20,900 s and latency_after_longest_nullable_full
12,600 s, each 1.6 times its time under this release's load.
