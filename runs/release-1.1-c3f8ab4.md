# Release 1.1, run of c3f8ab4

`make release` ran from a clean clone of commit c3f8ab4 into an empty build
folder, with an empty HOME, on a machine of 15 cores, from 07:41. c3f8ab4
holds the framer's lower owed wire time after a transmit underrun (run record
"Owed wire time after an underrun"), the case underrun_early_close and the
nullable latency cases. The machine was also running other simulations for
part of the time (run record "Nullable latency"). The outcome of every stage:

| Stage | Outcome | Figures |
|---|---|---|
| lint | passed | |
| test (CI suite) | FAILED | 15 passed, 1 failed: the planted-bug check was stopped by SIGTERM (status -15) after 279 s, see below; the top-level testbench passed 64 cases with its 1 listed miss in 4,062 s |
| synth | passed | 12 minutes |
| pack | passed | |
| pnr-seed2 (committed) | FAILED | core_clk 95.88 MHz against 100, tx_clk 166.39 MHz, RXC 142.41 MHz or more, hold met, 13 crossings pass, 2,427 s |
| pnr-seed1 | FAILED | core_clk 98.43 MHz, tx_clk 162.13 MHz, RXC 133.98 MHz or more, hold met, 13 crossings pass, 2,385 s |
| pnr-seed3 | passed | core_clk 104.42 MHz, tx_clk 163.35 MHz, RXC 135.52 MHz or more, 2,424 s |
| pnr-seed4 | passed | core_clk 101.82 MHz, tx_clk 167.14 MHz, RXC 140.15 MHz or more, 2,397 s |
| bitstream, flash-image | FAILED | not made, because seed 2 did not pass place and route |
| io-budget-seed1 to seed4 | FAILED | 27 passed, 11 failed each, on the three figures that no tool gives (README, known issues) |
| full-nullable_1bit_full | passed | RX_FRAMES 770 and DROPPED 0 on every port, 120.55 to 120.56 MB/s a port, 963 s |
| full-narrow_pages_full | passed | 120.55 to 120.56 MB/s a port, 677 s |
| full-line_rate_1bit_full | FAILED | wall-clock time-out after 900 s, its release limit; it had taken 498 s in an earlier release run |
| full-latency_after_longest_chunk_full | passed | 4,097 cut-through frames a port at 120.58 MB/s, short chunk within 15.884 us, 5,431 s |
| full-latency_after_long_nullable_full | passed as a listed miss | short chunk 24.133 to 24.635 us behind 100 to 400 nullable frames, 515 s |
| full-nullable_strings_full | passed | 120.56 MB/s a port, short chunks within 1.720 us, 5,550 s |
| full-string_dictionary_full | FAILED | wall-clock time-out after its limit of 7,500 s, with 71.9 of its 81.7 ms simulated, 5,891 frames sent a port and no failure up to then |
| coverage | passed | 98.4% of the RTL's lines (4,016 of 4,082) |
| gate-smoke | passed | Icarus on the synthesized netlist, 3,247 s |
| four-state | passed | Icarus smoke case, no unknown control output after reset |
| ooc | passed | every unit meets its target on three seeds (below) |

Against the run of a7b7ea0, the two place-and-route seeds, the bitstream and
flash image that depend on seed 2, two full-length wall limits and the CI
stage failed; the I/O budget stages fail as before. The machine was slower
than the one of that run: each seed took 2,385 to 2,427 s against 1,317 to
1,449 s, and the full-length cases 1.3 to 2.2 times as long.

## Worst path

Seeds 1 and 2 miss core_clk on one path, from the TX FIFO's write pointer in
MAC TX through the pointer subtraction that makes `tx_ready`, the framer's
pop and issue logic, to the enable of `fail_pending`:

    10.430 ns (2.13 logic, 7.90 routing, 17 cells) posedge core_clk -> posedge core_clk
          lane[1].filter.mac.tx_writer.write_ptr_TRELLIS_FF_Q_1 -> lane[1].filter.transmit.framer.fail_pending_TRELLIS_FF_Q

The subtraction is a chain of 5 CCU2C cells beside the MAC at column 2, and
the route from there to the framer at columns 19 to 56 takes 1.45 ns twice.
The same path was the worst of the committed seed in the run of a7b7ea0
(9.392 ns, 13 cells). The fix, a registered space flag, is in the run record
"Registered TX FIFO space".

## The stopped planted-bug check

The planted-bug check runs each mutant in a folder named /tmp/planted-*.
While this run was starting, the processes of an older CI run on the same
machine were stopped by a match on that name, which also matched the
release's own mutants. Mutant P1 then failed with a build folder removed
under it, and the check was stopped with status -15 after 279 s. The
outcome says nothing about the design. The check passed in the clean-clone
CI run named in the README.

## Units out of context

`flow/ooc.sh`, three seeds a unit at 133 MHz (the MAC's receive and transmit
clocks at 166.7 MHz, the management block's spi_sclk at 33.3 MHz):

| Unit | Seeds 1, 2, 3 (MHz) |
|---|---|
| MAC, core_clk | 171.41, 170.94, 174.03 |
| MAC, rgmii_rxc | 174.03, 188.32, 182.85 |
| MAC, tx_clk | 197.24, 192.05, 185.01 |
| Parser with data FIFO | 143.99, 139.12, 137.01 (2,719 LUTs, 3 EBRs) |
| Evaluator | 139.31, 134.92, 137.57 |
| Bitmap with gather | 163.35, 151.91, 149.95 |
| Unpacker | 134.25, 133.51, 140.96 |
| Return path | 139.72, 141.34, 138.87 |
| Management, clk | 165.76, 168.18, 163.69 |
| Management, spi_sclk | 109.72, 99.54, 110.08 |

The parser's figures are from its log, in a form that the stage's summary
does not print.

## Wall limits

The release limits are now 13,700 s for string_dictionary_full (and any case
without a measured time), 1,800 s for line_rate_1bit_full and 1,300 s for
narrow_pages_full, each at least 1.6 times the longest time seen on this
machine (run record "Registered TX FIFO space" for the other two).

## Not run or not finished

The bitstream and flash image were not made from this run. The release was
not run again on the fix; the run record "Registered TX FIFO space" gives
what was rerun on it.
