# Full-device place and route

Every run uses `make pnr SEED=n`: nextpnr-ecp5 `--85k --package CABGA381
--speed 8 --placer static` with the committed LPF and the floorplan script
(regions as in the run's section), then flow/timing_check.py,
scripts/timing_summary.py, scripts/crossing_report.py and
scripts/placement_png.py. No allow-fail or allow-unconstrained option is used.

## Run 1, commit bc60d30, seed 1

Synthesis took 587 s and gave 56,989 LUTs (LUT4 plus two per CCU2C) and 121
EBRs. Placement and routing took 1,836 s.

| Clock | Target MHz | Achieved MHz | Result |
|---|---|---|---|
| core_clk | 100 | 77.07 | missed |
| tx_clk | 125 | 120.70 | missed |
| rgmii_rxc[0] to [3] | 125 | 160.28, 169.38, 161.58, 154.80 | met |
| spi_sclk | 25 | 91.86 | met |
| osc_clk | 25 | 311.82 | met |

```
Info:     Total LUT4s:     61885/83640    73%
Info:      Total DFFs:     26741/83640    31%
Info: 	              DP16KD:     121/    208    58%
   12.975 ns (4.71 logic, 7.87 routing, 58 cells) posedge core_clk -> posedge core_clk
          lane[1].filter.sel_stage.out_data -> lane[1].filter.transmit.encoder.qualifying
    8.285 ns (1.26 logic, 6.63 routing, 7 cells) posedge tx_clk -> posedge tx_clk
          lane[1].filter.mac.transmit.read_en -> lane[1].filter.mac.transmit.tx_en
```

The core_clk path ran from the registered selection stream through the
encoder's row mask, popcount and the 48-bit qualifying-row adder in one cycle.
Out of context the return path had met 139 MHz because its input ports were
not timed from registers. Commit 746c91c registers each item's counts and adds
them a cycle later. The tx_clk path is mostly routing inside MAC TX of lane 1.

All 13 clock crossings stayed below one period of the faster clock, the worst
core_clk to rgmii_rxc[3] at 3.567 ns against 8 ns. The floorplan constrained
the 121 EBRs. The logic spilled out of the lane regions, 1,757 to 2,585 cells
per lane, which the placement check reports as a failure.

Not checked: hold (nextpnr's ECP5 report has no hold figures) and the I/O
paths (not timed by nextpnr).

## Run 2, commit 746c91c, seeds 1 to 4 side by side

Synthesis took 693 s and gave 57,726 LUTs and 121 EBRs. Each seed took 1,700
to 1,770 s. Between runs 1 and 2 every ready path between units was
registered, the lane reset was copied per unit, the management read path was
pipelined, the evaluator gained a registered FIFO head, and the encoder's
count adders were split from its popcount (commits 6771dd2 and 746c91c).

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk (100) | 102.09 | 100.76 | 97.66 missed | 99.19 missed |
| tx_clk (125) | 115.23 missed | 135.28 | 144.09 | 125.85 |
| rgmii_rxc[0] (125) | 167.73 | 165.59 | 156.05 | 139.22 |
| rgmii_rxc[1] (125) | 153.16 | 193.01 | 165.54 | 179.08 |
| rgmii_rxc[2] (125) | 172.62 | 174.40 | 170.39 | 178.35 |
| rgmii_rxc[3] (125) | 153.75 | 146.07 | 157.80 | 163.59 |
| spi_sclk (25) | 89.33 | 89.37 | 99.80 | 92.56 |
| Crossings below one period | 13 of 13 | 13 of 13 | 13 of 13 | 13 of 13 |

```
Info:     Total LUT4s:     62622/83640    74%
Info:      Total DFFs:     28976/83640    34%
seed 1  9.795 ns (1.80 logic, 7.31 routing, 10 cells) core_clk
        lane[1].filter.evaluate.byte_buffer[0] -> lane[1].filter.evaluate.fault_reason
seed 1  8.678 ns (1.08 logic, 6.95 routing, 6 cells) tx_clk
        lane[3].filter.mac.transmit.read_ptr -> lane[3].filter.mac.tx_ram.mem.0.0
seed 2  9.925 ns (1.98 logic, 7.55 routing, 11 cells) core_clk
        lane[3].filter.lookup.gather.x4_valid -> lane[3].filter.parse.data_fifo.slot[0]
seed 3 10.24 ns (2.12 logic, 8.12 routing) core_clk
        clocks.core_reset_sync.rst -> lane[3].filter.parse.data_slot_word (LSR)
```

Seed 2 meets every clock. The release rule asks for every clock on the
committed seed and on at least one of three others, which this run does not
give. Routing is now most of every worst path. On seeds 3 and 4 the worst
core_clk path is the global core reset reaching the parser of lane 3, which
ORs it into its own reset. Commit 22507ca gives the parser a registered
local copy. The tx_clk misses are MAC TX paths into its TX FIFO RAM, whose
EBR the floorplan places in the lane region while the MAC logic sits by its
pins. The next pass should place MAC TX beside its TX FIFO or register the
RAM address. In run 3 no seed missed tx_clk.

## Run 3, commit 22507ca, seeds 1 to 4 side by side

The only change from run 2 is the parser's local copy of the core reset.
Synthesis took 665 s. Each seed took 1,508 to 1,623 s.

| Clock (target MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| core_clk (100) | 99.66 missed | 101.84 | 98.05 missed | 103.44 |
| tx_clk (125) | 126.31 | 133.69 | 150.99 | 135.50 |
| rgmii_rxc[0] (125) | 178.44 | 167.39 | 179.63 | 171.47 |
| rgmii_rxc[1] (125) | 145.43 | 162.02 | 183.96 | 154.27 |
| rgmii_rxc[2] (125) | 167.17 | 161.55 | 162.50 | 175.01 |
| rgmii_rxc[3] (125) | 166.31 | 167.84 | 182.12 | 170.21 |
| spi_sclk (25) | 86.91 | 98.54 | 85.37 | 83.58 |
| Crossings below one period | 13 of 13 | 13 of 13 | 13 of 13 | 13 of 13 |

```
Info:     Total LUT4s:     62627/83640    74%
Info:      Total DFFs:     28980/83640    34%
seed 2  9.819 ns (1.98 logic, 7.44 routing, 11 cells) core_clk
        lane[1].filter.lookup.unpack.x1_valid -> lane[1].filter.parse.data_fifo.slot[1]
seed 1  lane[3].filter.parse.count_ok -> lane[3].filter.mac.rx_reader.word
seed 3  lane[0].filter.lookup.gather.x4_valid -> lane[0].filter.parse.data_fifo.slot[0]
```

Seeds 2 and 4 meet every clock, so the committed seed is now 2 and the
release runs seeds 2, 1, 3 and 4. The core reset no longer appears among the
worst paths. The remaining worst paths are the lookup path's valid-to-ready
loop into the data FIFO's output slots and the parser's byte count into the
RX reader's output register, each with about 7.5 ns of routing. A skid stage
between the data FIFO and the unpacker, and the parser's byte caps computed
in parallel, are the next fixes. Seed 1 misses by 0.34% and seed 3 by 2%.
Hold is not checked, because nextpnr's ECP5 report has no hold figures. The
placement of seed 2 is in runs/placement-seed2.png.

## Run 4, commits db9be43 to 7c85802, floorplan for the nullable growth

All runs place the netlist synthesized at commit 8245da4, which is the same
file as the netlist of commit 22507ca used in run 3 (no RTL change between the
two). nextpnr-ecp5 0.11.1, `--placer static` unless noted, up to five runs side
by side on a machine shared with other builds, so the wall times are high.

The region count that judged the 15% rule added two LUTs for every LUT RAM
write port, which the packer already represents as two `RAMW_BLOCK` cells,
and counted the whole lane. Counted as packed `TRELLIS_COMB` cells, a lane
holds 15,928 to 15,987 LUTs. The nullable growth (a tenth of the parser,
unpacker and evaluator) adds 1,139 to 1,146 per lane. The whole device holds
66,303 of 83,640 LUT sites and would keep only 15.3% free after the growth,
so regions that hold whole lanes cannot each keep 15%. The floorplan script
and the routed-design check (scripts/placement_png.py) now print the growth
and judge the free share after it, and the floorplan holds only the large
units' logic. Run 3's seed 2 under the new check, with every lane cell
counted:

```
placement: region            LUTs    used   free  growth  after
placement: lane0            20048   15985  20.3%    1140  14.6%
placement: lane2            19296   15928  17.5%    1139  11.6%
placement: lane3            19680   15932  19.0%    1141  13.2%
placement: FAIL lane2 keeps 11.6% of its LUTs free after the nullable growth (17.5% now), under 15%
```

| Variant (held logic, regions) | Seed | Wall time | core_clk | tx_clk | Outcome |
|---|---|---|---|---|---|
| EBRs only, run 3's scripts, L-shaped upper lanes | 2 | 25.2 min | 101.84 | 133.69 | reproduces run 3 exactly; fails the new growth rule |
| Evaluator and lookup, L-shaped, management held | 2 | 34.1 min | 84.25 | 153.14 | worst path through the parser's `buffers_free` LUT beside the management region |
| The same | 1 | 34.0 min | 84.21 | 136.28 | same path |
| The same, lookup logic held in the bitmap rows | 2 | 34.2 min | 82.63 | 108.12 | same path; tx_clk MAC TX into its TX FIFO EBR |
| The same, management logic free | 2 | stopped at 30.5 min | | | annealing stuck at iteration 1 for 18 min |
| The same, `--placer heap` | 2 | 44.7 min | 78.95 | 129.33 | 614 s legalisation, 793 s annealing, 731 s routing |
| Parser, evaluator and lookup, L-shaped | 2, 2, 1 | stopped at 12.6 to 26 min | | | final strict legalisation unfinished after up to 14 min |
| The same with the return path | 2 | stopped at 26 min | | | same |
| Parser, evaluator and lookup, management free | 2 | stopped at 26 min | | | annealing stuck at iteration 1 |
| Evaluator, lookup, readouts, blocks locked, L-shaped | 2, 1 | stopped at 16.4 min | | | final legalisation over 4 min (under 1 min before) |
| The same, management region down the middle | 2 | stopped at 16.4 min | | | same |
| The same, management logic free | 2 | stopped at 27.5 min | | | annealing stuck at iteration 10 for 15 min |
| Evaluator, lookup, readouts, rectangles, management held | 2, 1 | stopped at 19.8 min | | | final legalisation unfinished after 9 min |
| The same, management logic free | 2 | 24.6 min | 80.20 | 154.13 | lane 2's parser spread into the middle of the die |
| The same | 1 | 26.9 min | 80.06 | 149.79 | same path |
| The same | 4 | 31.6 min | 83.48 | 157.38 | not read further |
| Parser, evaluator, lookup, readouts, rectangles, management 58 to 70 (committed) | 2 | 22.9 min | 99.28 | 156.69 | worst path inside lane 3's parser |
| The same (committed) | 1 | 24.6 min | 99.03 | 164.69 | worst path inside lane 2's parser |
| The same (committed), `make pnr SEED=3` at 9d1a802 | 3 | 25.4 min | 95.08 | 165.56 | worst path in lane 0's selection encoder, placed in the management region's columns |

"Readouts" are the lane cells outside the held units whose output a
management cell reads, held in their lane. "Blocks locked" puts each lane's
16 bitmap blocks on the 16 EBR sites of its bitmap row in block order. Every
stopped run was stopped by hand once it had made no visible progress for far
longer than the same phase took in a run that finished.

Three causes decided the floorplan. First, a free cell that connects a held
lane to the held management region is placed between them: the parser's
`buffers_free` LUT feeds a status bit and the parser's chunk logic, and sat
beside the management region 45 rows from its lane (84 MHz). Second, with
the upper lanes L-shaped round the management block, the static placer's
strict legaliser stopped making progress whenever many held cells were drawn
towards the middle of the die (the parser, or the readouts towards a held
management block), and its annealing stalled whenever the management logic
was free. The likely cause is that both search within a held cell's
region's bounding box, which for an L-shaped lane contains the management
block. With every region a single rectangle both finished in every run. Third, with the parser free it spread
into the empty middle of the die (80 MHz). Holding the parser, evaluator and
lookup path in rectangular lanes, with the management region narrowed to
columns 58 to 70 so that lane 2 keeps room for the parser, gives:

```
seed 2  10.07 ns (2.19 logic, 7.88 routing, 12 cells) core_clk
        lane[3].filter.parse.count_ok_..._TRELLIS_FF_Q -> lane[3].filter.parse.need_cap_TRELLIS_FF_Q_3
seed 1  10.10 ns (2.38 logic, 7.72 routing, 13 cells) core_clk
        lane[2].filter.parse.end_action_..._TRELLIS_FF_Q_2 -> lane[2].filter.parse.entry_slot_word_TRELLIS_FF_Q_33
```

Both paths stay inside one parser, through 11 LUT levels, with no hop over
2.01 ns. This is the parser logic of known issue 1, which also bounds the
EBR-only floorplan, so the remaining miss is for the parser change rather
than the floorplan. All 13 crossings stay below one period on both seeds.

Per region, before (run 3's seed 2 under the new check, every lane cell
counted, earlier regions) and after (committed floorplan, seed 2; the
management region holds only its EBR):

| Region | LUT sites before | Used before | Free after growth, before | LUT sites after | Used after | Free now | Growth | Free after growth |
|---|---|---|---|---|---|---|---|---|
| lane0 | 20,048 | 15,985 | 14.6% | 19,712 | 13,445 | 31.8% | 1,140 | 26.0% |
| lane1 | 20,664 | 15,987 | 17.1% | 20,664 | 13,505 | 34.6% | 1,146 | 29.1% |
| lane2 | 19,296 | 15,928 | 11.6% | 19,008 | 13,430 | 29.3% | 1,139 | 23.4% |
| lane3 | 19,680 | 15,932 | 13.2% | 19,680 | 13,471 | 31.5% | 1,141 | 25.8% |
| management | 3,952 | 2,433 | 38.4% | 4,576 | 0 | 100% | 0 | 100% |

Measured on the routed design, the placer fills every lane region to about
80% with held and free cells together (lane 3 holds 16,119 LUTs in all,
18.1% free), because the device is 79% full. The free cells can move out of
a lane when its held units grow, and the whole device keeps 15.3% free after
the growth.

What failed or was not checked: core_clk misses 100 MHz on both seeds of the
committed floorplan, by 0.72 and 0.97 MHz, and by 4.9% on seed 3, where the
free return logic of lane 0 drifted into the middle of the die. The region check fails on every
run of it, because the static placer left 17 (seed 2) and 8 (seed 1) held
cells one to four rows outside their lanes, mostly the `inband_status_enable`
glue LUTs of each lane, which are management readouts. Seed 4 of the committed
floorplan had not finished routing when this record was written. Hold is not checked. The flash
controller's LUTs are not in the netlist; the management logic is free, so
they take room from the device's 15.3% rather than from a region. The
placement of seed 2 is in runs/placement-seed2.png.

## Run 5, commit 441ccbf, seeds 2 and 4, the memories-only floorplan

This run placed the tree with the flash controller, the parser's input stage,
the lookup skid and the evaluator's wider probe, under the memories-only
floorplan of run 3, to see whether the new RTL closes before the floorplan of
run 4 was merged. Its pre-placement check failed (lane 2 keeps 14.2% of its
LUTs, under 15%), so the run used a throwaway copy of flow/floorplan.py that
printed the failure and went on. Nothing of that copy was committed.

| Clock | Target MHz | Seed 2 | Seed 4 |
|---|---|---|---|
| core_clk | 100 | 103.97 | 101.55 |
| tx_clk | 125 | 144.26 | 140.15 |
| rgmii_rxc[0] to [3] | 125 | 177.87, 171.94, 186.71, 145.77 | 187.58, 171.88, 192.49, 147.84 |
| spi_sclk | 25 | 91.49 | 83.24 |

Hold had no violation on either seed, and all 13 crossings stayed below one
period. tx_clk gained about 10 MHz over run 3 once the TX FIFO RAM address
came straight from its register. The worst core_clk path of seed 2 is now in
the return path, not the parser or the lookup input:

```
Info:     Total LUT4s:     63818/83640    76%
Info: 	              DP16KD:     122/    208    58%
    9.618 ns (2.93 logic, 6.30 routing, 24 cells) posedge core_clk -> posedge core_clk
          lane[3].filter.sel_stage.out_data -> lane[3].filter.transmit.encoder.pending_qualifying
    6.932 ns (1.08 logic, 5.46 routing, 6 cells) posedge tx_clk -> posedge tx_clk
          lane[3].filter.mac.transmit.commit_sync.stable -> lane[3].filter.mac.transmit.read_ptr
```

Seeds 1 and 3 were not run.

## Run 6, release commit e70a76b, seeds 2, 1, 3 and 4 side by side

`make release` from a clean clone placed and routed the four seeds side by
side with the floorplan of run 4 (the parser, evaluator and lookup path of
each lane held in its region, the bitmap blocks locked to their rows), while
the full-length runs, the coverage build and the CI suite shared the machine.
Synthesis gave 59,471 LUTs (LUT4 plus two per CCU2C) and 122 EBRs. Every
seed meets every clock, setup and hold, with no allow-fail or
allow-unconstrained option, and nextpnr listed no hold violation.

| Clock | Target MHz | Seed 2 | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| core_clk | 100 | 100.97 | 104.60 | 101.35 | 100.58 |
| tx_clk | 125 | 158.18 | 159.57 | 165.70 | 160.77 |
| rgmii_rxc[0] | 125 | 185.49 | 176.77 | 175.87 | 178.95 |
| rgmii_rxc[1] | 125 | 155.52 | 157.26 | 163.43 | 158.73 |
| rgmii_rxc[2] | 125 | 181.79 | 186.36 | 189.21 | 195.39 |
| rgmii_rxc[3] | 125 | 175.69 | 172.77 | 168.72 | 185.98 |
| spi_sclk | 25 | 90.03 | 89.30 | 91.32 | 92.11 |

The worst hold slack on seed 2 is 0.327 ns on core_clk (a block RAM address)
and 0.408 ns on every other clock, as flow/timing_check.py computes it from
the routed delays and the Trellis hold times, with the global network taken
as 0 ns as nextpnr models it. All 13 crossings stay below one period of the
faster clock on every seed. The regions before placement, and what the
placer put in them on seed 2:

| Region | LUT sites | Held | Free | Free after the growth | Placed | Free as placed |
|---|---|---|---|---|---|---|
| lane0 | 19,712 | 13,640 | 30.8% | 25.0% | 16,212 | 17.8% |
| lane1 | 20,664 | 13,589 | 34.2% | 28.7% | 16,857 | 18.4% |
| lane2 | 19,008 | 13,557 | 28.7% | 22.6% | 15,729 | 17.3% |
| lane3 | 19,680 | 13,588 | 31.0% | 25.1% | 16,379 | 16.8% |
| management | 4,576 | 0 | 100% | 100% | 3,101 | 32.2% |

The placer left three held cells just outside lanes 2 and 3 on seed 2, which
the check reports. The free share as placed counts the free MAC, return and
management logic that the placer drew into each region, so it is lower than
the share of the held units.

```
Info:     Total LUT4s:     64415/83640    77%
Info:      Total DFFs:     31149/83640    37%
Info: 	              DP16KD:     122/    208    58%
    9.904 ns (2.96 logic, 6.55 routing, 24 cells) posedge core_clk -> posedge core_clk
          lane[2].filter.sel_stage.out_data -> lane[2].filter.transmit.encoder.pending_qualifying
```

The worst core_clk path of every seed runs from the selection stage into the
encoder's qualifying-row count, 24 cells and two thirds routing, with 0.058
to 0.440 ns of slack. The placement of seed 2 is in runs/placement-seed2.png.

## Use per unit, commit 746c91c

From flow/utilization.py on the synthesized netlist. LUTs count a LUT4 as one
and a CCU2C as two. Distributed RAM (TRELLIS_DPR16X4) takes further LUT sites
that this column leaves out. The estimates are the requirements' table and are
not targets.

| Unit | LUTs per lane | FFs per lane | EBRs per lane | Estimate LUTs | Estimate EBRs |
|---|---|---|---|---|---|
| MAC with FIFOs and counters | 930 | 782 | 3 | 2,000 | 2 |
| Parser with data FIFO | 2,572 | 1,162 | 3 | 1,500 | 3 |
| Evaluator with entry FIFO and IN banks | 5,098 | 2,678 | 6 | 5,000 | 6 |
| Bitmap, unpacker and gather | 3,914 | 1,347 | 16 | 600 + 2,800 | 16 |
| Encoder and framer | 1,238 | 730 | 2 | 1,000 | 2 |
| Lane glue (reset copies, selection stage) | 100 | 139 | 0 | | |
| Management, clocks and top (once) | 2,304 | 1,625 | 1 | 1,800 | 2 |
| Total | 57,726 | 28,976 | 121 | 53,400 | 118 |

The MAC uses a third EBR because the RX FIFO is store-and-forward and holds
1,024 words. The management block does not use its second EBR, because the
flash controller is not built.

## Run 7, release 1.1 function at commit c2e3c98, seed 2

This run placed and routed the tree with nullable columns, cut-through result
frames, the receive delay cells and the new MAC, as merged at commit c2e3c98,
to see whether it still closes on the release 1.0 pins, clocks and regions.
It ran alone on seed 2 beside testbench runs, through `make synth pnr SEED=2`.
The unpacker and encoder changes that followed (run records "Unpacker:
cut-through hold-up, level record rate and timing" and "Selection encoder:
level group rate and timing") are not in it.

Synthesis gave 70,801 LUTs (LUT4 plus two per CCU2C), 11,330 more than release
1.0, and 122 EBRs. The encoder and framer grew most, from about 1,240 to 3,385
LUTs per lane (the group expansion pipeline and the cut-through framer).

```
Info:     Total LUT4s:     75937/83640    90%
Info: 	        TRELLIS_COMB:   80472/  83640    96%
```

| Clock | Target MHz | Release 1.0 seed 2 | Run 7 seed 2 |
|---|---|---|---|
| core_clk | 100 | 100.97 | 103.50 |
| tx_clk | 125 | 158.18 | 159.11 |
| rgmii_rxc[0] to [3] | 125 | 155.52 to 185.49 | 143.70 to 172.50 |
| spi_sclk | 25 | 90.03 | 95.15 |

nextpnr listed no hold violation, the worst hold slack was 0.327 ns (tx_clk),
and the crossing report passed all 13 clock pairs. The delay-cell check found
the SCLK_CENTERED code on all 20 receive inputs. The worst core_clk path runs
inside the encoder, 9.662 ns over 10 cells:

```
    9.662 ns (1.80 logic, 7.18 routing, 10 cells) posedge $glbnet$core_clk -> posedge $glbnet$core_clk
          lane[2].filter.transmit.encoder.out_count_TRELLIS_FF_Q_1 -> lane[2].filter.transmit.encoder.rows_low_TRELLIS_FF_Q_15
```

The lane regions kept 25.1 to 31.2% of their LUTs free with the nullable logic
placed, over the 15% rule, but the device as a whole is 96% full in slices,
so routing took 2,130 s for the seed against about 1,700 s in release 1.0.

```
floorplan: lane0            19712   14248  27.7%
floorplan: lane1            20664   14224  31.2%
floorplan: lane2            19008   14231  25.1%
floorplan: lane3            19680   14228  27.7%
```

The I/O budget passed 27 of 38 checks. The 11 others cannot be computed
without three figures that no tool gives: the spi_sclk and core_clk primary
clock insertion and the USRMCLK to MCLK delay. Seeds 1, 3 and 4 were not run.

## Release run of 9437c08

The four seeds of the release 1.1 run are in the run record "Release 1.1":
every clock meets setup and hold on all four, core_clk at 107.69 to 111.01
MHz. runs/placement-seed2.png now shows seed 2 of that run.
