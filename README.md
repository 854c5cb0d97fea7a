# coarising-dpf

A four-port dictionary predicate filter for a columnar database scan
appliance, on a Lattice ECP5 LFE5U-85F, speed grade 8, in the CABGA381
package. Each gigabit RGMII port has its own lane. A storage node sends a
column chunk as a predicate page, a sorted dictionary page and data pages. The
lane evaluates the predicate over the dictionary into one of two bitmap
buffers, looks every row's code up in that bitmap, and returns a selection
vector and the qualifying-row count on the same port. A management SPI slave
gives the board controller the registers, the PHYs' MDIO and the
configuration flash, into which it writes updates beside a golden image.

Release 1.0 is commit e70a76b, built and checked by `make release` from a
clean checkout (the run record "Release 1.0"). The tree now also holds the
function of release 1.1: nullable columns with the IS NULL term, cut-through
result frames for 1 and 2-bit pages, DELAYG receive cells, either DDR edge
order, and the new port registers. Release 1.1 is not built or released yet,
and the status below says what of it works.

| Document | Contents |
| --- | --- |
| doc/spec.rst | Specification: rates, latency, throughput limit, streams, buffers, aborts, every unit, clocks and resets, the flash controller, flash update and dual boot |
| doc/framing.rst | Wire format for the host end, with worked examples in doc/framing_examples.rst |
| doc/interface.rst | Pins and banks, SPI transfer, register map, flash registers and map, same-cycle outcomes, timing budgets of every external interface |
| doc/handoff.rst | Hand-off: pin and bank plan, clock plan, reset plan |
| doc/floorplan.rst | Lane regions, room for the nullable-column change, and the routed-design checks |
| doc/design_review.rst | Review findings and the test or run that covers each |
| doc/verification.rst | Reference model, stimulus, testbench cases and checks |
| runs/ | Records of the runs that decided something |

## Build and test

The test command, which `.ci/run` calls after installing what it needs:

    make test

It runs lint (Verilator, Icarus, slang), the pin and flow-setting checks, the
reference model's tests, the tests of the flow scripts, the top-level
testbench on the CI cases, every unit testbench, synthesis of the whole
design, packing for the device, and the planted-bug check, and it ends with
`N passed, N failed`.

| Target | What it runs |
| --- | --- |
| `make lint` | Verilator -Wall, Icarus and slang on the whole RTL |
| `make tb` | the top-level testbench on the CI cases (`scripts/run_tb.py --list` shows every case) |
| `make synth` | yosys `read_slang`, `synth_ecp5 -nowidelut`, per-unit utilization |
| `make pack` | nextpnr-ecp5 `--pack-only` with the committed LPF |
| `make pnr SEED=n` | nextpnr-ecp5 `--placer static` with the floorplan, then the setup, hold, crossing, region and I/O budget checks |
| `make bitstream` | ecppack of the committed seed |
| `make flash-image` | the two-image flash file (primary and golden with the jump table) by ecpmulti, with its layout check |
| `make ooc` | every unit alone at 133 MHz on three seeds (outside CI) |
| `make model` | the two Murphi protocol models and their planted bugs (outside CI) |
| `make release` | every full-size stage from a clean checkout: CI suite, four seeds side by side, bitstream, flash image, I/O budgets, full-length runs, line coverage, gate-level smoke, four-state run, unit timing |

Stages rerun only when the content of their inputs changes. `build/` may be a
link to a cache folder. yosys, nextpnr-ecp5, ecppack, ecpmulti, Verilator and
Icarus are the machine's own installations and are checked for, not
installed, by `.ci/run`.

## Status

Release 1.0's figures (timing on four seeds, coverage, full-length runs, unit
timing) come from its release run on commit e70a76b and hold for that commit
only. The release 1.1 figures below come from the run records "Full-device
place and route" run 7 (commit c2e3c98, before the last unpacker, encoder and
framer changes), "Unpacker: cut-through hold-up, level record rate and
timing", "Selection encoder: level group rate and timing", "Parser and return
framer for cut-through frames" and "MAC and management for release 1.1", and
from a top-level testbench run of the CI cases on commit 140c8a2 (the
merged tree before the framer's last change and the listed misses).

Met in release 1.1's function so far:
- Nullable data pages (level runs and groups, codes bit-packed or as runs),
  nullable result pages, the IS NULL term and the NULL-result flag rules, in
  the model (453 tests) and at the top level: the cases nullable_widths,
  nullable_all_null, nullable_boundaries, nullable_alternating_runs (V4),
  nullable_alternating_chunks, nullable_code_range, nullable_malformed,
  is_null_predicates and null_flag_violations pass against the model, and
  nullable_no_null and nullable_lane_reset pass since the encoder fix of
  known issue 2 (run record "Nullable group loss").
- Cut-through result frames: a short chunk behind 12, 24, 40 and 80
  line-rate frames of 1-bit codes now leaves within 15.9 us
  (latency_after_long_line_rate passes and has left the listed misses),
  against 20.3 to 26.5 us in release 1.0. cut_through_split_frame and
  chunk_frame_limit (4,096 host frames) pass.
- Cut-through frames no longer run dry. The unpacker gives 16 codes a cycle
  wherever a 1 or 2-bit page body starts in a word, against the 10 a cycle
  that a cut-through frame takes from the wire (review row U11), and
  all_ports, fcs_error, edge_order_port1, latency_after_long_line_rate_2bit
  (short chunk within 10.02 us), mixed_pages_line_rate, flash_protection and
  flash_board_reset pass and have left the listed misses (run record
  "Cut-through underrun").
- Every return frame's end is checked against the framing rules, and every
  case reads TX_CUT_SHORT and the counters after each reset.
- DELAYG cells in SCLK_CENTERED mode before all 20 receive inputs, shown in
  the routed configuration by the delay-cell check. MAC RX finds the byte
  boundary at the SFD in either edge order and reports it in RGMII_STATUS,
  and MAC TX takes its order from RGMII_CONTROL (MAC unit testbench in both
  orders, with a mutant that pairs RX_DV and RX_ER across periods).
- A frame taken by the TX FIFO as tx_rst rises is counted in TX_RESET_DROPS.
  The flow-settings check requires each device flag once, with its value,
  in the nextpnr command.
- Run 7 (seed 2 only) meets every clock, setup and hold: core_clk 103.50 MHz,
  tx_clk 159.11 MHz, RXC 143.70 to 172.50 MHz, worst hold slack 0.327 ns,
  13 crossings and 20 delay cells pass, and every lane region keeps 25.1% or
  more of its LUTs free with the nullable logic placed.
- Growth against release 1.0 by the same synthesis flow: the parser 2,740
  against 2,522 LUTs (108.6%), the unpacker and gather 4,025 against 3,698
  (108.8%, before the last unpacker change), the evaluator 5,275 against
  5,224 (101.0%), and none gains an EBR.

Not met, each with its reason in the known issues:
- What the framer sends after a transmit underrun is not confirmed (known
  issue 1).
- Nullable pages below line rate, and nullable pages are store-and-forward
  (known issues 3 and 4).
- The unpacker misses 133 MHz out of context on seed 2 (known issue 5).
- The RGMII receive, flash and SPI budgets need three figures that no tool
  gives, and the data-sheet figures are assumed (known issue 6).
- Release 1.1's closure and release run have not been made (known issue 7).

## Known issues

1. **Frames after a transmit underrun.** Before the unpacker change of
   review row U11, a 2-bit page whose body started 1 to 3 bytes into a word
   was unpacked at 10.7 or 5.3 codes a cycle, below the 10 a cycle that a
   cut-through frame takes from the wire, and cut-through frames ran dry in
   seven CI cases (run record "Cut-through underrun"). No case has an
   underrun now. In flash_board_reset a cut-through frame after such an
   underrun carried 339 page bytes where the model gives 110. This was not
   traced, and no case causes an underrun on purpose, so what the framer
   sends after an underrun, which the rate argument excludes, is not known
   to be right.
2. **Nullable row loss is fixed.** nullable_no_null and nullable_lane_reset
   lost one 64-row level group in one chunk each, because the selection
   encoder gave up a group that waited for its codes whenever `sel_item`
   showed an aborted chunk end, even with `sel_valid` low. An idle gather
   shows its queue's next slot there, which after a reset holds any value
   and after an aborted chunk may hold its end item. The encoder now acts
   only on a valid chunk end, both cases pass and have left the listed
   misses, and the return path unit testbench has a case for it (run record
   "Nullable group loss"). Units other than the encoder were not searched
   for the same use of an idle stream's data.
3. **Nullable pages below line rate.** The unpacker walks level records one
   step at a time, at 1.016 body bytes a cycle for 64-row groups and 0.25 to
   0.69 for records of 1 to 3 bytes, against the 1.206 of line rate
   (specification, Unpacker), so line-rate nullable chunks back up into the
   data FIFO. The four nullable rate cases of the lookup unit testbench are
   listed misses, and nullable_1bit_full has not been run. Level groups of 8
   rows or fewer also need more than the one item a cycle that the selection
   stream carries (specification, Level groups).
4. **Nullable pages are store-and-forward**, so a short chunk behind a long
   line-rate chunk of nullable 1-bit pages can wait up to 23.7 us
   (specification, Latency), and their results build a queue at the 200 ppm
   of drift over a chunk of up to 4,096 frames. A host frame whose
   cut-through pages are split by a small page of another kind makes extra
   frames whose overhead the rate argument does not cover.
5. **Unit timing.** Out of context at 133 MHz the return path reaches
   135.19, 134.95 and 141.12 MHz on seeds 1 to 3, which meets the aim with
   only 1.5% in hand on two seeds, its worst paths from the bits count
   through the last-row test into the encoder's output count. The unpacker
   reached 134.79, 131.25 and 133.69 MHz at 23018e7, its worst paths the body
   decision into the drop flag's enable and the level slice count into
   group_codes. None of four restructurings of those paths met 133 MHz on
   all three seeds (run record "Return path and unpacker after the release
   1.1 change"). With the larger window of review row U11 it reaches 133.58,
   124.30 and 125.75 MHz, its worst path on every seed the level slice count
   into group_codes. The same script on an unchanged copy of 23018e7 in
   another folder gave 118.46, 128.63 and 128.17 MHz, so the figures move by
   several MHz with the synthesis alone (run record "Cut-through underrun"). The framer holds the encoder two cycles at every cut-through
   frame boundary, a listed miss of the return unit testbench. The whole
   design still met 100 MHz on seed 2 in run 7.
6. **I/O budgets need figures that no tool gives.** The receive and transmit
   budgets use the family data sheet's generic DDR X1 figures (setup and hold
   0.52 ns centred, 0.3 ns aligned), which could not be read in the stored
   copies and are assumed, with the PHY's delay. The receive hold margin is
   0.08 ns. The flash, SPI and MISO budgets need the spi_sclk and core_clk
   clock insertion and the USRMCLK to MCLK delay, so the I/O budget fails 11
   of its 38 checks and names those three figures. The bitstream carries only
   the delay code of a DELAYG, so the delay-cell check cannot tell
   SCLK_CENTERED from a user delay of 39.
7. **Release 1.1 is not closed.** Only seed 2 of an earlier merge was placed
   and routed, line coverage, the full-length runs (nullable_1bit_full,
   nullable_strings_full, latency_after_longest_chunk_full), the gate-level
   smoke, the four-state run and the out-of-context runs on the final tree
   have not been made. A clean clone of commit 5037a7c with an empty HOME
   passed CI with 16 passed and 0 failed in 1,589 s (26.5 minutes), the nine
   top-level cases of known issues 1 and 2 as listed misses (run record
   "CI on a clean clone").
8. **Resources.** The design is 70,801 LUTs (LUT4 plus two per CCU2C) and 122
   EBRs against the estimates' 53,400 and 118, and fills 96% of the device's
   slices, because the encoder and framer grew from about 1,240 to 3,385 LUTs
   per lane. Routing took 2,130 s for one seed.
9. **Edge order.** The MAC handles the two orders in which IDDRX1F gives its
   samples in time order. An IDDRX1F that gave the later sample first would
   not be found by the SFD, and no stored document says which holds.
10. **Hold figures** take the global clock network as 0 ns, as nextpnr
    models it. nextpnr 0.11.1 applies the delay between related clocks with
    the wrong sign, so flow/timing_check.py fails any clock that passes
    through logic. The design has none.
11. **Dual boot is partly assumed.** The vendor note on ECP5 dual and multiple
    boot gives the fallback to the golden image, but the text of the sysCONFIG
    guide's dual-boot section was not read, so which failures trigger the
    fallback is assumed. The boot model checks synthetic images with real
    headers and CRC16s, not full bitstreams, and the flash part (128 Mbit,
    4 KB sectors) and its times are assumed.
12. **Flash reset cases.** A reset between two data bytes of a page program
    leaves a partly programmed page, because the flash programs what it
    received, so the update redoes a cut sector from its erase. A power loss
    before the first erase has changed a bit boots the old primary, which is
    whole.
13. **Gate-level runs** cover the smoke case only. The reset and flash cases
    reach RTL hierarchy, so they run on the RTL.
14. **Host rules the port relies on**: start frames must carry a new epoch
    after any unsynchronized frame, and a trailer for chunk n ends every
    earlier chunk without one (Filter framing). A host that breaks them is
    detected only as credit violations or stale frames.
15. **Floorplan**: nextpnr's static placer leaves a few held cells at a
    region's border (three on seed 2), which the check reports without
    failing. In run 7 every lane region keeps 25.1% or more of its LUTs
    free, but the device as a whole is 96% full in slices.
16. **Duplicated code** reported by `duplicates`: the banked FIFO repeats
    the pointer and slot logic of the common FIFO, the per-unit
    out-of-context scripts share their structure, the Gray pointer publisher
    is written twice in the MAC, and several testbenches repeat the lane's
    port lists. Release 1.1 adds repeated blocks in the parser unit
    testbench's cases and in the framer and return-path testbench set-ups.
