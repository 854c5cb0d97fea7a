# Release 1.1

`make release` ran from a clean clone of commit 9437c08 into an empty build
folder, with an empty HOME, on a machine of 15 cores, from 20:59 to 22:39. It
ran the CI suite through its entry point at a lower priority beside the
implementation, the five full-length runs at a time, the coverage build and
the unit timing. The outcome of every stage:

| Stage | Outcome | Figures |
|---|---|---|
| lint | passed | Verilator -Wall, Icarus and slang clean |
| test (CI suite) | FAILED | 15 of 16 checks passed; the flow-script tests failed on the release-limit test (below). The top-level testbench passed 61 cases with no listed miss |
| synth | passed | 70,686 LUTs (LUT4 plus two per CCU2C), 36,705 flip-flops, 122 EBRs, 7 minutes |
| pack | passed | |
| pnr-seed2 (committed) | passed | core_clk 107.69 MHz, tx_clk 164.26 MHz, RXC 147.10 to 172.95 MHz, hold met, 13 crossings and 20 delay cells pass, 1,705 s |
| pnr-seed1 | passed | core_clk 110.73 MHz, tx_clk 152.49 MHz, RXC 143.88 to 171.70 MHz, hold met, 13 crossings and 20 delay cells pass, 1,624 s |
| pnr-seed3 | passed | core_clk 109.21 MHz, tx_clk 163.40 MHz, RXC 142.11 to 160.41 MHz, hold met, 13 crossings and 20 delay cells pass, 1,565 s |
| pnr-seed4 | passed | core_clk 111.01 MHz, tx_clk 160.93 MHz, RXC 145.77 to 175.25 MHz, hold met, 13 crossings and 20 delay cells pass, 1,603 s |
| bitstream | passed | 1,695,125 bytes |
| flash-image | passed | primary at 0x00011d, golden at 0x40011d, jump table to 0x400000, CRCs good |
| io-budget-seed1 to seed4 | FAILED | 27 passed, 11 failed each; the three missing figures are named (below) |
| full-line_rate_1bit_full | passed | 120.56 to 120.57 MB/s a port, no credit wait, TX FIFO peak 203 to 253 words |
| full-narrow_pages_full | passed | 120.55 to 120.56 MB/s a port, no credit wait, TX FIFO peak 148 to 200 words |
| full-latency_after_longest_chunk_full | passed | 4,097 cut-through frames a port at 120.58 MB/s, short chunk within 15.88 us, TX FIFO peak 84 to 156 words |
| full-nullable_1bit_full | FAILED | 9 host frames a port lost to RX FIFO overflows, so 8 chunks end with status 1 (lost frame) |
| full-nullable_strings_full | passed | 64K-entry string dictionaries with NULL runs, 120.56 MB/s a port, no failure, short chunks within 1.8 us, 4,256 s |
| full-string_dictionary_full | passed | 120.56 MB/s a port, no credit wait, TX FIFO peak 148 words, 5,710 s of its 7,500 s limit |
| four-state | passed | Icarus smoke case, no unknown control output after reset, 71 s |
| coverage | passed | 98.1% of the RTL's lines (run record "Line coverage of the RTL") |
| gate-smoke | passed | Icarus on the synthesized netlist, `TESTBENCH PASS at 267.360 us`, 2,073 s |
| ooc | FAILED | MAC, parser, evaluator and return path meet their targets on three seeds; the unpacker reaches 133.58, 124.30 and 125.75 MHz, and the management block's spi_sclk was judged at 133 MHz (below) |

17 stages passed and 7 failed. The four I/O budget stages fail by the figures that no tool gives, nullable_1bit_full and the unpacker's timing are misses of the design, and the CI stage and the management block's timing failed on faults of the checks, since corrected.

## Timing

Every clock meets setup and hold on all four seeds, with no allow-fail or
allow-unconstrained option. The worst core_clk path on the committed seed runs
inside the unpacker:

    9.286 ns (1.62 logic, 7.27 routing, 9 cells) posedge core_clk -> posedge core_clk
          lane[0].filter.lookup.unpack.head_more -> lane[0].filter.lookup.unpack.bit_pos

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 100 | 110.73 | 107.69 | 109.21 | 111.01 |
| tx_clk | 125 | 152.49 | 164.26 | 163.40 | 160.93 |
| rgmii_rxc, slowest port | 125 | 143.88 | 147.10 | 142.11 | 145.77 |
| spi_sclk | 25 | 95.47 | 91.46 | 94.07 | 95.26 |

Hold is judged from the routed delays and the Trellis hold times
(flow/timing_check.py). On seed 2 the worst hold slack is 0.368 ns, at the
RX_CTL input cells. The crossing check lists 13 clock pairs on every seed,
each with its synchronizer, and bounds them by the routed delays; the largest
routed crossing on seed 2 is 3.877 ns from core_clk to rgmii_rxc[1]. The
transmit edge order bit crosses from core_clk to tx_clk through a two-flop
synchronizer in each port. The receive edge order and its found flag cross from
each rgmii_rxc to core_clk through two-flop synchronizers, also listed. A
cut-through frame's header with its length crosses as TX FIFO words, guarded
by the published pointer, as every return frame does (specification, table
of crossings).

## Same pins, clocks and floorplan

`git diff e70a76b 9437c08 -- constraints/` is empty, so the pins and clock
constraints are those of release 1.0. In flow/floorplan.py the region
rectangles are unchanged. The one change sets the reserve for the nullable
growth to 0, because that logic is now in the netlist:

    -# The nullable-column change grows these units by a tenth at most
    -NULLABLE_GROWTH = 0.10
    +NULLABLE_GROWTH = 0.0

Every lane region keeps more than 15% of its LUTs free on every seed:

    placement: region            LUTs    used   free
    placement: lane0            19712   14395  27.0%
    placement: lane1            20664   14436  30.1%
    placement: lane2            19008   14385  24.3%
    placement: lane3            19680   14462  26.5%

The device as a whole holds 81,229 of 83,640 LUT sites (97.1%). The placement
of seed 2 is in runs/placement-seed2.png.

## I/O budgets

The RGMII receive budget, with the DELAYG cells in SCLK_CENTERED mode, fits
with 0.480 ns of setup and 0.080 ns of hold margin at the pins for a PHY
delay between 1.120 and 2.480 ns, on every seed. It rests on assumed
figures: the data sheet's tSU and tHO for the generic DDR X1 centred receive
interface (ECP5 and ECP5-5G Family Data Sheet, External Switching
Characteristics), which could not be read in the stored copies, and the
PHY's internal delay. The transmit budget uses the aligned interface's
figures, also assumed.

The flash budget now takes the SCK register to USRMCLK delay from the routed
net into the cell's PADDO input. Each path gives the range of USRMCLK to
MCLK delay within which it fits:

| Seed | SCK register to USRMCLK (ns) | Every flash path fits with USRMCLK to MCLK between |
|---|---|---|
| 1 | 5.225 to 6.009 | -12.479 and 9.050 ns |
| 2 | 4.914 to 5.642 | -12.163 and 9.210 ns |
| 3 | 4.929 to 5.701 | -12.595 and 9.388 ns |
| 4 | 4.936 to 5.693 | -12.659 and 9.050 ns |

So the largest delay that every path tolerates on every seed is 9.050 ns,
with no core_clk skew. Each I/O budget stage fails 11 of its 38 checks,
because three figures are given by no tool: the spi_sclk and core_clk
primary clock insertion, which nextpnr models as 0 ns, and the USRMCLK to
MCLK pin delay.

## Growth of the changed units

The parser, the lookup path and the evaluator were synthesized alone by the
same scripts on both commits (`synth_ecp5 -nowidelut`, then nextpnr
out of context); release 1.0's figures come from a copy of e70a76b with
today's scripts. LUTs are the placed TRELLIS_COMB count, seed 1.

| Unit | Release 1.0, e70a76b | Version 1.1, 9437c08 | Share | EBR, 1.0 and 1.1 |
|---|---|---|---|---|
| Parser with its data FIFO (tb/unit/parser/ooc.sh) | 2,522 | 2,719 | 107.8% | 3 and 3 |
| Lookup path: unpacker, and bitmap with gather (tb/unit/lookup/time_units.sh) | 2,325 + 2,765 = 5,090 | 2,913 + 2,620 = 5,533 | 108.7% | 16 and 16 |
| Evaluator (tb/unit/evaluator/ooc.sh) | 6,726 | 6,769 | 100.6% | 6 and 6 |

Each unit stays within 110% of its release 1.0 LUTs and gains no EBR. The
unpacker alone grew by 25%, and the bitmap with the gather shrank.

## Failures and what followed

The CI stage failed in tests/flow/test_release_limits.py, which still
expected the limits of 4,000 s and three cases at a time that commit 05215cb
had changed in flow/release.sh; the test had not been run after that change.
Commit d53670b brings the test to the new limits with six cases, and it
fails again when the release runs three at a time. A clean clone of d53670b then passed CI with `16 passed, 0 failed` in 1,642 s (run record "CI on a clean clone").

nullable_1bit_full fails because the unpacker walks level records below line
rate (README, known issues), so at line rate on all four ports the data FIFO
backs up and the RX FIFO drops 8 or 9 host frames a port (RX_FRAMES 761 or
762 of 770). The chunks that lose a frame end with status 1, as the framing
rules require, and no result byte of another chunk is wrong.

The ooc stage failed on two units. The unpacker, alone at 133 MHz, reaches
133.58, 124.30 and 125.75 MHz on seeds 1 to 3, its worst path on every seed
the level slice count into group_codes. Earlier restructurings of its paths
(run record "Out-of-context timing of the units") did not meet 133 MHz on
all three seeds either. The figures also move by several MHz with the
synthesis folder alone: the unpacker of 23018e7 gave 134.79, 131.25 and
133.69 MHz in one folder and 118.46, 128.63 and 128.17 MHz in another. In
the full device the unpacker's worst path (9.286 ns on seed 2) still meets
100 MHz.

The management block failed because the new verdict judged its spi_sclk at
the script's 133 MHz, where the device clock is 25 MHz. Its clk met 133 MHz
(163.69 to 168.18 MHz). Commit 617554e gives spi_sclk a target of 33.3 MHz, a
third above its clock, as the MAC's clock file does for its clocks; rerun
alone on the same RTL, spi_sclk reaches 109.72, 99.54 and 110.08 MHz and the
block passes on three seeds.

| Unit | Seed 1 | Seed 2 | Seed 3 | Target |
|---|---|---|---|---|
| MAC core_clk, rgmii_rxc, tx_clk | 171.41, 174.03, 197.24 | 170.94, 188.32, 192.05 | 174.03, 182.85, 185.01 | 133.3, 166.7, 166.7 |
| Parser | 143.99 | 139.12 | 137.01 | 133 |
| Evaluator | 139.31 | 134.92 | 137.57 | 133 |
| Bitmap and gather | 163.35 | 151.91 | 149.95 | 133 |
| Unpacker | 133.58 | 124.30 | 125.75 | 133 |
| Return path | 139.00 | 141.48 | 135.32 | 133 |
| Management clk, spi_sclk | 165.76, 109.72 | 168.18, 99.54 | 163.69, 110.08 | 133, 33.3 after 617554e |

Commit 80d4181, made before this run, makes every out-of-context script fail
a seed whose last frequency line misses its target. The release of 23018e7
had reported the lookup unit passed with its unpacker at 118.46 to 128.63 MHz.

## Not run

Hold on the netlist with clock insertion, since nextpnr models the global
network as 0 ns. The full-length cases on the gate-level netlist.
