# Release 1.1, run of 67a0bcf

`make release` ran from a clean clone of commit 67a0bcf into an empty build
folder, with an empty HOME, on the Debian 13 machine of 15 cores, from 17:42.
Against eba9450 the RTL of 67a0bcf holds the lookup-path abort mend of
1ef0926 and the mixed-host-frame mend (run record "Mixed host frames"). A
clean-clone CI of a later commit, unit runs and out-of-context runs shared
the machine for the first two hours, at a load of 15 to 41. The session
ended its record at 19:50 with the run still going, so the table gives each
stage as it stood then.

| Stage | Outcome | Figures |
|---|---|---|
| lint | passed | |
| synth | passed | 72,188 LUTs (LUT4 plus two per CCU2C), 122 EBRs |
| pack | passed | |
| pnr-seed2 (committed) | passed | core_clk 112.88 MHz, tx_clk 162.79 MHz, slowest RXC 152.14 MHz, 5,919 s |
| pnr-seed1 | passed | core_clk 105.63 MHz, tx_clk 150.58 MHz, slowest RXC 137.21 MHz |
| pnr-seed3 | passed | core_clk 108.33 MHz, tx_clk 157.18 MHz, slowest RXC 146.18 MHz |
| pnr-seed4 | passed | core_clk 106.44 MHz, tx_clk 161.26 MHz, slowest RXC 135.72 MHz |
| bitstream | passed | 1,718,461 bytes |
| flash-image | passed | primary, golden and jump table, user area blank |
| io-budget-seed1 to seed4 | FAILED | 27 passed, 11 failed each, on the three figures that no tool gives (README, known issues) |
| coverage | FAILED | 98.2% of the RTL's lines (4,150 of 4,225); mixed_host_frames failed on its latency line, which 67a0bcf does not list yet |
| full-mixed_host_frames_full | passed | 200 frames a chunk, status 0, latency at most 18.840 us, throughput check passes at 119.628 MB/s |
| full-nullable_1bit_full | passed | latency at most 2.242 us |
| full-latency_after_long_nullable_full | passed as a listed miss | 24.133 to 24.289 us, the latency line alone |
| full-line_rate_1bit_full | FAILED | wall-clock time-out at its 1,800 s limit under the load above, no failure line before it |
| others | running | see below |

All four seeds meet setup and hold on every clock, with 0 hold violations
listed by nextpnr, and pass the crossing check (13 crossings), the
delay-cell check and the region check. core_clk falls from 108.13 to
110.66 MHz on eba9450 to 105.63 to 112.88 MHz. The device is 98.9% full in
LUT sites (82,703 of 83,640, against 80,944 on eba9450). By assignment the
lane regions keep 23.9 to 30.1% of their LUTs free, and once the placer has
filled them 0.5 to 1.2%. The seed 2 placement is runs/placement-seed2.png.

## Not finished at the record

The release's CI stage started at 19:44. gate-smoke,
latency_after_longest_nullable_full, nullable_strings_full,
string_dictionary_full, latency_after_longest_chunk_full, narrow_pages_full
and latency_after_run_pages_full were running. The four-state and unit
timing stages come after the full-length runs. None of these has an outcome
here.

## Later commits

The commits after 67a0bcf change the listed misses, unit testbenches,
documents and records, and no RTL. CI of d370032 on a clean clone passed
(run record "CI on a clean clone").
