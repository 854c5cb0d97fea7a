# Release 1.1, run of a7b7ea0

`make release` ran from a clean clone of commit a7b7ea0 into an empty build
folder, with an empty HOME, on a machine of 15 cores, from 02:44 to 04:28.
a7b7ea0 is the merge of the level walk from the window (run record
"Nullable walk at line rate") on top of the tx_underrun case and the idle
data poisoning of the unit testbenches. The run of 9437c08 is the run record
"Release 1.1". The outcome of every stage:

| Stage | Outcome | Figures |
|---|---|---|
| lint | passed | Verilator -Wall, Icarus and slang clean |
| test (CI suite) | passed | 16 passed, 0 failed; the top-level testbench passed 62 cases with no listed miss, the lookup unit testbench 90 with its one listed miss |
| synth | passed | 69,962 LUTs (LUT4 plus two per CCU2C), 36,809 flip-flops, 122 EBRs, 6 minutes |
| pack | passed | |
| pnr-seed2 (committed) | passed | core_clk 106.47 MHz, tx_clk 157.83 MHz, RXC 133.32 to 165.70 MHz, hold met, 13 crossings and 20 delay cells pass, 1,387 s |
| pnr-seed1 | passed | core_clk 106.83 MHz, tx_clk 162.42 MHz, RXC 150.88 to 168.92 MHz, hold met, 13 crossings and 20 delay cells pass, 1,317 s |
| pnr-seed3 | passed | core_clk 104.57 MHz, tx_clk 159.08 MHz, RXC 131.93 to 166.31 MHz, hold met, 13 crossings and 20 delay cells pass, 1,449 s |
| pnr-seed4 | passed | core_clk 112.18 MHz, tx_clk 168.29 MHz, RXC 153.28 to 166.17 MHz, hold met, 13 crossings and 20 delay cells pass, 1,424 s |
| bitstream | passed | 1,684,880 bytes |
| flash-image | passed | primary at 0x00011d, golden at 0x40011d, jump table to 0x400000, CRCs good |
| io-budget-seed1 to seed4 | FAILED | 27 passed, 11 failed each; the three missing figures are named (below) |
| full-nullable_1bit_full | passed | RX_FRAMES 770 and DROPPED 0 on every port, 120.55 to 120.56 MB/s a port, no credit wait, TX FIFO peak 72 to 81 words, 1,314 s |
| full-line_rate_1bit_full | passed | 120.56 to 120.57 MB/s a port, no credit wait, TX FIFO peak 203 to 253 words |
| full-narrow_pages_full | passed | 120.55 to 120.56 MB/s a port, no credit wait, TX FIFO peak 148 to 200 words |
| full-latency_after_longest_chunk_full | passed | 4,097 cut-through frames a port at 120.58 MB/s, short chunk within 15.88 us, TX FIFO peak 84 to 156 words, 4,252 s |
| full-nullable_strings_full | passed | 64K-entry string dictionaries with NULL runs, 120.56 MB/s a port, no failure, short chunks within 1.72 us, TX FIFO peak 27 to 34 words, 4,355 s |
| full-string_dictionary_full | passed | 120.56 MB/s a port, no credit wait, TX FIFO peak 148 words, 5,856 s of its 7,500 s limit |
| coverage | passed | 98.4% of the RTL's lines |
| gate-smoke | passed | Icarus on the synthesized netlist, 2,317 s |
| four-state | passed | Icarus smoke case, no unknown control output after reset, 87 s |
| ooc | passed | every unit meets its target on three seeds (below) |

20 stages passed and 4 failed. The four failures are the I/O budget stages,
which fail by the three figures that no tool gives, as in the run of 9437c08.
Against that run, nullable_1bit_full, the out-of-context stage and the CI
stage now pass: the unpacker walks level records from the window and meets
133 MHz alone, the management block's spi_sclk is judged at its own target,
and the release-limit test matches the limits.

## Timing

Every clock meets setup and hold on all four seeds, with no allow-fail or
allow-unconstrained option. The worst core_clk path on the committed seed now
runs in the framer, and the unpacker is no longer on it:

    9.392 ns (2.02 logic, 6.98 routing, 13 cells) posedge core_clk -> posedge core_clk
          lane[2].filter.transmit.framer.pop -> lane[2].filter.transmit.framer.fail_pending

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 100 | 106.83 | 106.47 | 104.57 | 112.18 |
| tx_clk | 125 | 162.42 | 157.83 | 159.08 | 168.29 |
| rgmii_rxc, slowest port | 125 | 150.88 | 133.32 | 131.93 | 153.28 |
| spi_sclk | 25 | 79.54 | 90.01 | 90.89 | 88.51 |

Against the run of 9437c08, core_clk moved from 107.69 to 111.01 MHz to
104.57 to 112.18 MHz, and the slowest RXC port from 142.11 to 131.93 MHz,
all with margin over their targets. The worst hold slack is 0.327 ns on every
seed, at the address inputs of an EBR (0.413 ns of routing against a hold
time of 0.086 ns). The crossing check lists 13 clock pairs on every seed and
bounds each by the routed delays. The delay-cell check finds the
SCLK_CENTERED delay on all 20 receive inputs of every seed.

The pins, clock constraints and region rectangles are those of 9437c08.
Every lane region keeps more than 15% of its LUTs free:

    floorplan: region            LUTs    used   free
    floorplan: lane0            19712   14187  28.0%
    floorplan: lane1            20664   14190  31.3%
    floorplan: lane2            19008   14169  25.5%
    floorplan: lane3            19680   14214  27.8%

The device holds 80,281 of its 83,640 LUT sites (96.0%), against 81,229 in
the run of 9437c08. The placement of seed 2 is in runs/placement-seed2.png.

## I/O budgets

The receive budget fits as before, with 0.480 ns of setup and 0.080 ns of
hold margin at the pins for a PHY delay between 1.120 and 2.480 ns, on
assumed data-sheet figures. The flash paths fit within these USRMCLK to MCLK
delays:

| Seed | SCK register to USRMCLK (ns) | Every flash path fits with USRMCLK to MCLK between |
|---|---|---|
| 1 | 5.259 to 6.082 | -12.910 and 9.005 ns |
| 2 | 4.929 to 5.825 | -11.624 and 9.074 ns |
| 3 | 4.918 to 5.765 | -12.886 and 9.226 ns |
| 4 | 4.779 to 5.525 | -12.405 and 9.253 ns |

Each I/O budget stage fails 11 of its 38 checks on the three figures that no
tool gives: the spi_sclk and core_clk primary clock insertion, which nextpnr
models as 0 ns, and the USRMCLK to MCLK pin delay.

## Growth of the changed units

LUTs are the placed TRELLIS_COMB count of seed 1 in the out-of-context
scripts, release 1.0's from a copy of e70a76b with the same scripts.

| Unit | Release 1.0, e70a76b | a7b7ea0 | Share | EBR, 1.0 and a7b7ea0 |
|---|---|---|---|---|
| Parser with its data FIFO | 2,522 | 2,719 | 107.8% | 3 and 3 |
| Lookup path: unpacker, and bitmap with gather | 2,325 + 2,765 = 5,090 | 2,707 + 2,620 = 5,327 | 104.7% | 16 and 16 |
| Evaluator | 6,726 | 6,769 | 100.6% | 6 and 6 |

## Line coverage

| Unit | Lines | Covered | Share |
|---|---|---|---|
| MAC | 411 | 409 | 99.5% |
| Parser | 626 | 591 | 94.4% |
| Evaluator | 710 | 708 | 99.7% |
| Lookup path | 836 | 833 | 99.6% |
| Encoder and framer | 823 | 808 | 98.2% |
| Management | 525 | 524 | 99.8% |
| Common | 48 | 48 | 100.0% |
| Top level | 101 | 93 | 92.1% |
| Total | 4,080 | 4,014 | 98.4% |

## Units out of context

Each unit alone, `synth_ecp5 -nowidelut` and nextpnr `--out-of-context
--placer static`, three seeds side by side (flow/ooc.sh):

| Unit | Seed 1 | Seed 2 | Seed 3 | Target |
|---|---|---|---|---|
| MAC core_clk, rgmii_rxc, tx_clk | 171.41, 174.03, 197.24 | 170.94, 188.32, 192.05 | 174.03, 182.85, 185.01 | 133.3, 166.7, 166.7 |
| Parser | 143.99 | 139.12 | 137.01 | 133 |
| Evaluator | 139.31 | 134.92 | 137.57 | 133 |
| Bitmap and gather | 163.35 | 151.91 | 149.95 | 133 |
| Unpacker | 134.25 | 133.51 | 140.96 | 133 |
| Return path | 139.00 | 141.48 | 135.32 | 133 |
| Management clk, spi_sclk | 165.76, 109.72 | 168.18, 99.54 | 163.69, 110.08 | 133.3, 33.3 |

The unpacker meets 133 MHz with 0.4% in hand on seed 2, and small edits of
its source have moved it by several MHz (run record "Nullable walk at line
rate").

## Not run

Hold on the netlist with clock insertion, since nextpnr models the global
network as 0 ns. The full-length cases on the gate-level netlist.
