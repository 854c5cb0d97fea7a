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
clean checkout (the run record "Release 1.0"). Version 1.1 adds nullable
columns with the IS NULL term, cut-through result frames for 1 and 2-bit
pages, DELAYG receive cells, either DDR edge order and the new port
registers. Its latest release run is of commit c99ef87 (the run record
"Release 1.1, run of c99ef87"), whose RTL is that of 1fef78b. That RTL gives
a page's result header to the host frame that holds the header's last byte,
so a host frame's cut-through frame never waits for the next host frame,
and returns a host frame that another page splits in one frame on the wire
(run record "Mixed host frames"). The commits after c99ef87 change the
release record, documents and one testbench check only. The earlier runs,
of 9437c08, a7b7ea0, c3f8ab4, 4b825a9, eba9450, 67a0bcf and 798f8f4, are
the run records "Release 1.1", "Release 1.1, run of a7b7ea0", "Release 1.1,
run of c3f8ab4", "Release 1.1, run of 4b825a9", "Release 1.1, run of
eba9450", "Release 1.1, run of 67a0bcf" and "Release 1.1, run of 798f8f4".
Not every stage passes, so version 1.1 does not yet
meet the requirements in full. The status below says what is met and what is
not.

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
| `make lint` | Verilator -Wall, Icarus and slang on the whole RTL, and a check that every module is instantiated under dpf_top |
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
installed, by `.ci/run`. It installs pytest and hypothesis with pip, or as
Debian's python3-pytest and python3-hypothesis where the system Python
takes no pip installs.

## Status

The layout, full-length and unit-timing figures below come from the release
run of commit c99ef87, whose RTL is that of 1fef78b (run record "Release 1.1,
run of c99ef87"), and the other figures from the release run of eba9450 (run
record "Release 1.1, run of eba9450"), unless another run or record is
named. The release run of c99ef87 ran to its end: 24 stages passed and the
four I/O budgets failed. Its CI stage ran .ci/run on that clean clone with
an empty HOME and passed 18 checks, 0 failed. The commits after c99ef87
change the release record, documents, one top-level testbench check
(commit 3bfa328), the run record "Return path seeds", the package install
of `.ci/run` and two flow tests, not the RTL.

Met in version 1.1:
- Nullable data pages (level runs and groups, codes bit-packed or as runs),
  nullable result pages, the IS NULL term and the NULL-result flag rules, in
  the model and at the top level, where every nullable case of the CI suite
  passes against the model. nullable_1bit_full (all four ports at line rate,
  1-bit codes, bit-packed level groups about half NULL) passes with
  RX_FRAMES 770 and DROPPED 0 on every port, and nullable_strings_full
  (64K-entry string dictionaries with NULL runs) at 120.56 MB/s a port with
  DROPPED 0, in the release run of c99ef87.
- Every full-length run of the release run of c99ef87 passes or fails only
  as its listed miss, every failure of a listed miss being its latency
  line. string_dictionary_full ran 81.7 ms of string dictionaries
  of about 3.25 MB at 120.56 MB/s a port, DROPPED 0, and line_rate_1bit_full
  ran all four ports at 120.56 to 120.57 MB/s of 1-bit codes.
- Cut-through result frames: no case runs a frame dry unasked. tx_underrun
  stalls port 1's data stream until a cut-through frame runs dry, and the
  frame ends with the inverted FCS, the chunk with status 11, TX_CUT_SHORT
  reads 1 and every other byte of every port is exact (run record "Transmit
  underrun"). A short chunk leaves
  within 15.9 us behind 12 to 80 line-rate frames of 1-bit codes, within
  10.02 us behind 2-bit codes, and within 15.891 us behind the longest chunk
  of 4,096 frames (latency_after_longest_chunk_full, release run of
  c99ef87), against 20.3 to 26.5 us in release 1.0 (run record "Cut-through
  underrun").
- Every return frame's end is checked against the framing rules, every case
  reads TX_CUT_SHORT and the counters after each reset, and the full-length
  runs report the TX FIFO's peak level (72 to 253 words in the run of
  a7b7ea0).
- DELAYG cells in SCLK_CENTERED mode before all 20 receive inputs, shown in
  the configuration of every seed by the delay-cell check. MAC RX finds the
  byte boundary at the SFD in either edge order and reports it in
  RGMII_STATUS, MAC TX takes its order from RGMII_CONTROL, and
  edge_order_port1 passes.
- A frame taken by the TX FIFO as tx_rst rises is counted in TX_RESET_DROPS.
  The flow-settings check requires each device flag once, with its value.
- Timing on the pins, clocks and floorplan of release 1.0, for the RTL of
  1fef78b in the release run of c99ef87: all four seeds meet setup and hold
  on every clock (core_clk 108.50 to 113.28 MHz, tx_clk 158.86 to 164.93
  MHz, slowest RXC 138.06 to 156.18 MHz, 0 hold violations), 13 crossings
  and the delay cells pass, and the lane regions keep 24.0 to 30.1% of their
  LUTs free by assignment. The bitstream of seed 2 (1,713,526 bytes) and the
  two-image flash file pack and pass the layout check.
- Line coverage 98.3% of the RTL's lines (4,111 of 4,180) in the release
  run of c99ef87 (the lines never run are listed by unit in the run record
  "Line coverage of the RTL" for the run of 9437c08), and the gate-level
  smoke and the four-state run pass on that run's netlist and RTL.
- Growth against release 1.0 by the same out-of-context scripts: the parser
  2,754 against 2,522 LUTs (109.2%, run record "Mixed host frames"), the
  lookup path 5,327 against 5,090
  (104.7%, run record "Nullable walk at line rate"), the evaluator 6,769
  against 6,726 (100.6%), and none gains an EBR.
- A chunk that closes inside a host frame next to cut-through bytes (a short
  frame, a malformed page, a lost frame, a flush or a new epoch) ends with
  its trailer, and the next chunk is answered. The parser pushes a
  cut-through entry of length 0 for the open run, and the framer drops the
  run's bytes up to the trailer (run record "Chunk closes next to
  cut-through bytes").
- A host frame whose 1 or 2-bit bytes a run page or a wider page splits
  costs one frame on the wire. Every run of a host frame but its last is
  held in the open result frame, the last run turns that frame into its
  cut-through frame, and the framer takes a run's bytes before its entry
  comes (specification, Host frames with pages of both kinds). A page's
  result header belongs to the host frame that holds the header's last
  byte, so no cut-through frame waits for the next host frame. Behind 6 to
  64 line-rate frames with a run page in each, the 73-byte chunk leaves
  within 19.713 us, where 85d0b28 took 20.793 to 52.013 us and 67a0bcf up
  to 23.981 us, and every host frame that ends in a page header's first 11
  bytes behind a run page or a 3-bit page returns within 16.073 us
  (mixed_host_frames_cut_header and mixed_host_frames_cut_tail, up to
  24.337 us on 67a0bcf). The mixed host frame cases pass with status 0, no
  RX FIFO overflow and R within 39.3 us (run record "Mixed host frames").
- Host frames of the smallest 1 and 2-bit pages feed cut-through frames at
  1.8 result bytes a cycle or more against the wire's 1.25, because a page
  closes with its last take (run record "Short pages at full input rate").
  Level varints of 5 bytes decode.
- With a PLL whose outputs stop in reset, as the device's do, the PHY reset
  outputs, IRQ, LEDs and MDIO follow a core reset at once, the SPI ready bit
  reads 0 and a register access is refused with the drop flag. The
  board-reset check runs the RTL as synthesis reads it in Icarus in CI.
- The transmit stop request crosses to tx_clk through a two-flop
  synchronizer, and the crossing check fails any reset synchronizer output
  that logic takes as data (run record "Transmit stop request and
  edge-order gap"). A frame after a transmit edge-order change leaves at
  least 12 byte times after the one before it on the PHY's sampling edges.
- A listed miss of the top-level testbench counts only when the case ends
  with its own verdict and every failure it shows is its allowed line. Each
  of the five listed cases may fail on the 20 us latency line alone (run
  record "Listed miss verdicts", scripts/run_tb.py).
- CI on a clean clone with an empty HOME passes in 1,938 s with pip and
  Python 3.11, and in 2,025 s with Debian's Python 3.13 and packages, each
  alone on a machine of 15 cores, on 4b324ef (run record "CI on a clean
  clone").
- Out of context on seeds 1 to 3 every unit meets its target, 133 MHz for
  core_clk: the MAC, evaluator, bitmap with gather, unpacker (134.23, 136.44
  and 134.93 MHz), management block, parser (134.68, 147.69 and 139.74 MHz)
  and return path (136.84, 134.72 and 136.43 MHz), in the release run of
  c99ef87. On seeds 4 to 9 the return path misses on three (known issue 5).

Not met, each with its reason in the known issues:
- The return path reaches 136.43 MHz out of context on seed 3, 2.3 MHz
  below its 138.73 MHz on 85d0b28, before the held runs; seeds 1 and 2 are
  faster than there. Over seeds 1 to 9 its mean is 135.55 MHz against
  134.73 MHz there, and three framer and encoder changes left the mean at
  135.56 MHz or below (known issue 5).
- Nullable records of 1 or 2 bytes run below line rate (known issue 3), and
  nullable pages are store-and-forward, so a 73-byte chunk behind 24 to
  4,096 line-rate frames of one nullable 1-bit page whose results are as
  long as its input waits 20.736 to 24.635 us against the 20 us limit. Its
  three cases are listed misses (known issue 4).
- A 73-byte chunk behind 12 to 60 line-rate frames of run pages whose
  results are as long as their input waits 20.297 to 23.752 us against the
  20 us limit. Three framer changes missed it, and its two cases are listed
  misses (known issue 19).
- The RGMII receive, flash and SPI budgets need three figures that no tool
  gives, so every I/O budget stage fails 11 of its 38 checks, and the
  data-sheet figures are assumed (known issue 6).
- The walk of nullable level records runs below the specification's margin
  of 1.45 for every mix of records (known issue 3).

## Known issues

1. **Frames after a transmit underrun are checked.** The 339 page bytes of
   flash_board_reset, where the model gave 110, were right. The frame of 110
   bytes before it had run dry and was dropped, and the testbench compared
   the next cut-through frame with the dropped frame's `T` line (run record
   "Transmit underrun"). The testbench now passes over a cut-short frame's
   `T` line and sequence number, fails every case on a MAC TX underrun
   report that no stall explains, and tx_underrun causes one on purpose. The
   stall runs in Verilator only, and no case stalls a 2-bit page or a
   chunk's first cut-through frame. After an underrun the framer now lowers
   its count of owed wire time to 20 cycles. In the return path unit
   testbench the result frame behind a cut frame of 1,408 page bytes starts
   19 cycles after the cut frame's last word, where the old framer took 212
   (run record "Owed wire time after an underrun"). At the top level,
   underrun_early_close times the first result frame after a cut frame
   against its bound: with a cut frame of 1,336 page bytes it started 6.594
   us after the cut frame's end against 6.866 us, where the old framer took
   9.195 us (run record "Early close after an underrun"). Held runs moved
   the case's 3-bit page into a short host frame of its own, and behind a
   cut frame of 1,468 page bytes it now starts 7.306 us after against
   7.606 us. It was not run against the old framer after that change.
2. **Nullable row loss is fixed.** nullable_no_null and nullable_lane_reset
   lost one 64-row level group in one chunk each, because the selection
   encoder gave up a group that waited for its codes whenever `sel_item`
   showed an aborted chunk end, even with `sel_valid` low. An idle gather
   shows its queue's next slot there, which after a reset holds any value
   and after an aborted chunk may hold its end item. The encoder now acts
   only on a valid chunk end, both cases pass and have left the listed
   misses, and the return path unit testbench has a case for it (run record
   "Nullable group loss"). Every other consumer of a stream between units
   was since read for the same use of an idle stream's data, and none was
   found. Every unit testbench now drives random data on the streams that it
   feeds while their valid is low (run record "Idle stream data"). The
   return path testbench, which has no cycle limit of its own, is stopped
   and failed by its script after 600 s, against under a minute a run.
3. **Nullable records of 1 or 2 bytes below line rate.** The unpacker
   walks a level group of g rows with k codes of 1 or 2 bits in
   2 + ceil(g / 16) + ceil(k / 16) cycles and a NULL run in one, so groups of
   64 rows run at 1.705 body bytes a cycle, groups of 1 to 64 rows at 1.250
   and NULL runs at 1.386, against the 1.206 of line rate, and
   nullable_1bit_full passes (run record "Nullable walk at line rate").
   Records of 1 or 2 bytes run at 0.785: a level group of 8 rows or fewer,
   or a value run with its codes, gives more items at line rate than the one
   item a cycle that the selection stream carries (specification, Unpacker
   and Level groups), so a chunk made only of such records backs up into the
   data FIFO, which then drops frames. Their rate case is a listed miss of
   the lookup unit testbench. A value run waits two cycles for its length
   where a group has one start step, and a record of codes wider than 2 bits
   spends up to three cycles more on its last group and pad bits. The rate
   cases measure neither. The walk's margins over line rate, 1.41 for groups
   of 64 rows, 1.04 for groups of 1 to 64 rows and 1.15 for NULL runs, are
   below the margin of 1.45 that the specification sets for every unit
   behind the parser (specification, Rates and margins). Bit-packed pages of
   2-bit codes with 5 to 8 rows whose body spans two frame words give 1.8
   result bytes a cycle, a margin of 1.44 over the wire, and no cycle is left
   to save without bypassing the unpacker's input register (run record
   "Short pages at full input rate").
4. **Nullable pages are store-and-forward**, where the document "Dictionary
   predicate filter architecture" (section Release 1.1) sends the results of
   1 and 2-bit pages cut-through whether nullable or not. A
   cut-through frame's length must be known when it opens, and the length
   of a nullable result page depends on its level records, which only the
   unpacker walks, and on which neighbouring result runs merge (Filter
   framing, Result pages). Three cases measure the wait under the R1
   clocks (run record "Nullable latency", one model seed each). Behind one
   nullable 1-bit page whose results are as long as its input, a 73-byte
   chunk waits 19.004 us after 12 frames and 20.736 to 24.635 us after 24
   to 400 frames, so latency_after_long_line_rate_nullable and
   latency_after_long_nullable_full are listed misses. Behind level groups
   at half NULL it waits at most 11.789 us and passes. The result frames
   closed early at the chunk's start add frame overhead that results as
   long as their input win back only at the wire's small margin, and at the
   chunk's end one full result frame waits behind another. The figure stops
   growing once the frames are full: behind the 4,096 frames that the
   specification allows, latency_after_longest_nullable_full measures 24.115
   to 24.265 us and is a listed miss too. A result form whose length
   follows from the input alone, such as one result bit in place of each
   code bit and zero bits elsewhere, would fix the length when the frame
   opens. Such a frame can still leave no faster than the level walk makes
   its bytes, and records of 1 or 2 bytes are walked at 0.785 bytes a cycle
   against the wire's 1.25 (known issue 3), so the frame would run dry
   unless it first waited for about 37% of its bytes, up to 7 us. Nullable
   cut-through therefore needs a walk that stays above the wire's rate for
   every kind of record.
5. **Unit timing margins are thin.** Out of context at 133 MHz the unpacker
   reaches 134.23, 136.44 and 134.93 MHz on seeds 1 to 3 (run record "Short
   pages at full input rate"), with 0.9% in hand on seed 1, and its slowest
   paths, mostly the varint flag loop, are about 6 ns of routing against
   1.84 ns of logic. The parser reaches 134.68, 147.69 and 139.74 MHz and
   the return path 136.84, 134.72 and 136.43 MHz (run record "Mixed host
   frames"). Seed 3 of the return path is 2.3 MHz below its 138.73 MHz on
   85d0b28, before the held runs. Over seeds 1 to 9 the return path spans
   126.79 to 143.80 MHz with a mean of 135.55 MHz, against 130.38 to 141.08
   MHz and 134.73 MHz on 85d0b28, and it misses 133 MHz on seeds 4, 7 and 9
   (run record "Return path seeds"). Its critical path ends at a different
   register on most seeds, and most are 8 or 9 LUTs deep, through the
   framer's close and open decisions or the encoder's output slot count.
   Of three changes to those decisions, one left the nine-seed mean where
   it was and two lowered it, so none is in the design. A larger gain would need those decisions spread
   over two cycles, which changes the frame timing that the rate and latency
   arithmetic rely on. Only seeds 1 to 3 are in the unit timing check.
   The framer holds the encoder two cycles at every cut-through frame
   boundary, a listed miss of the return unit testbench. A cut-through frame closes in the cycle after its last
   piece, and the next one opens in the cycle after that, because it needs
   the fill flag clear and an empty frame, and neither cycle takes a group.
   A form that opens the next frame in the closing cycle took the unit case
   from 33 stalls to 1 in a trial, but it was neither run at the top level
   nor placed in the whole design, so it is not in the design.
6. **I/O budgets need figures that no tool gives.** The receive and transmit
   budgets use the family data sheet's generic DDR X1 figures (setup and hold
   0.52 ns centred, 0.3 ns aligned), which could not be read in the stored
   copies and are assumed, with the PHY's delay. The receive hold margin is
   0.08 ns. The flash, SPI and MISO budgets need the spi_sclk and core_clk
   clock insertion and the USRMCLK to MCLK delay, so the I/O budget fails 11
   of its 38 checks and names those three figures. The bitstream carries only
   the delay code of a DELAYG, so the delay-cell check cannot tell
   SCLK_CENTERED from a user delay of 39.
7. **Release runs.** The release run of c99ef87 (RTL of 1fef78b) ran to
   its end from 04:47 to 07:55 on a machine with nothing else running: all
   four seeds, the bitstream, flash image, coverage (98.3%), CI stage,
   gate-level smoke, four-state run, unit timing and every full-length case
   pass, three of those as their listed misses. The longest case,
   string_dictionary_full, took 9,785 s of its 20,900 s limit. Under a
   heavier load, as in the run of 798f8f4, latency_after_longest_chunk_full
   and nullable_strings_full needed more than 7,200 s, so the release's
   limits stay at 1.6 times those loaded times. The device is 98.3% full in
   LUT sites (run record "Release 1.1, run of c99ef87").
8. **Resources.** The design is 71,883 LUTs (LUT4 plus two per CCU2C) and 122
   EBRs against the estimates' 53,400 and 118, and fills 82,254 of the
   device's 83,640 LUT sites (98.3%) on commit c99ef87, because the encoder
   and framer grew from about 1,240 to 3,200 LUTs per lane. Each seed took
   3,400 to 3,850 s to place, route and check, four side by side beside the
   rest of the release run of eba9450, against 2,656 to 2,813 s in the run
   of 4b825a9.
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
    region's border (0, 3, 0 and 9 in lanes 0 to 3 on seed 2 of 52ad55b),
    which the check reports without failing. Every lane region keeps 24.7%
    or more of its LUTs free on eba9450, but the device as a whole is 96.8%
    full in LUT sites.
16. **Duplicated code** reported by `duplicates`: the banked FIFO repeats
    the pointer and slot logic of the common FIFO, the per-unit
    out-of-context scripts share their structure, the Gray pointer publisher
    is written twice in the MAC, and several testbenches repeat the lane's
    port lists. Release 1.1 adds repeated blocks in the parser unit
    testbench's cases and in the framer and return-path testbench set-ups.
    The unpacker and the selection encoder each build the same 16-entry
    thermometer mask in a function of their own. The model cases tx_underrun
    and underrun_early_close repeat the same loop over the ports, which was
    left as it is because a common function could change the order of their
    random draws and with it the measured case. The Icarus board-reset testbench
    repeats the top-level testbench's board set-up and the testbench
    package's SPI constants, and the chunk-close cases of the parser and
    framer unit testbenches repeat their case bodies. The held-run cases of
    the parser and framer unit testbenches and two page builders of the
    mixed host frame cases repeat one another in the same way.
17. **Testbench folder.** `scripts/run_tb.py` and `scripts/full_runs_record.py`
    write and read the top-level testbench's files under the checkout's own
    `build/testbench`, whatever `BUILD` names, so `make release BUILD=DIR`
    leaves those runs in the checkout and not in DIR. The planted-bug check
    runs each mutant in a copy of the tree and relies on each copy having a
    folder of its own, so this was left as it is.
18. **Case start order.** The top-level suite starts the cases named in
    `START_FIRST` in `scripts/run_tb.py` first, longest first, by the
    seconds of one CI run of b30929a. The table is not updated by any run,
    so when cases change it can fall out of date. That would only lengthen
    CI; it changes no verdict.
19. **Run-page latency.** A 73-byte chunk behind 12 to 60 line-rate frames of
    run pages whose 2-byte records give results as long as their input
    leaves 20.297 to 23.752 us after its last frame, so
    latency_after_run_pages and latency_after_run_pages_full are listed
    misses. Run-page results leave in store-and-forward frames. The early
    frames at a chunk's start cost 55 byte times each, which the wire wins
    back only at its 400 ppm margin, and at the chunk's end one full result
    frame waits behind another. Three framer changes were tried (run record
    "Run-page latency"). The closest sends each host frame's results in one
    frame and meets 20 us at nominal clocks by 0.02 us, but that frame is as
    long on the wire as its host frame, so with the host 200 ppm fast it
    queues 2.4 ns a host frame and would reach about 29.9 us at 4,096 frames.
    It was not kept. A fix needs a lookup path that walks two run records a
    cycle or a result form with less overhead per host frame.
20. **Resets with core_clk stopped.** After a loss of lock alone, the PHY
    reset pulse lasts until the PLL locks again plus three core_clk cycles,
    because the power-on counter restarts only on a board reset, so a short
    lock glitch can give a pulse below a PHY's minimum. `core_rst` asserts on
    a board reset only because LOCK falls while the PLL is in reset, as the
    cell model does. The RGMII transmit pins stop with tx_clk in a board
    reset, so a frame in flight is not ended with an inverted FCS, while the
    PHY is held in reset. A request served in the two core_clk cycles after
    `core_rst` asserts can be seen with ready still 1, with valid read data.
    The SPI slave's generation is one bit, so two core resets inside one read
    alias, and a write launched within about two SCLK edges of a reset can be
    lost without the drop flag.
21. **Chunk closes next to cut-through bytes.** A run that a good data page's
    decision ended before a close in the same host frame is pushed as held,
    so its bytes leave in the aborted chunk's result frame and it ends no
    cut-through frame (cut_through_close_after_run). The parser relies on no byte being taken in the cycle of a
    close and on the trailer needing more than two cycles to reach the
    framer, which its comments argue and no assertion checks. No planted
    fault targets the new close logic. MAC RX delivers whole frames, so no
    top-level case puts a start or error word inside a frame, and only the
    parser unit testbench does.
24. **Lookup-path aborts in cut-through frames.** Until 1ef0926 the framer
    learned of a lookup-path abort only from the chunk's trailer, so the
    failed cut-through frame ran dry, and in a chunk of 17 or more host
    frames the length entries of its later frames filled the framer's queue
    and the lane stopped for good (cut_through_gather_abort, run record
    "Lookup-path aborts in cut-through frames"). The lookup path now shows
    its abort flag and chunk number to the framer, which cuts the frame with
    the error word and drops the chunk's bytes and entries up to its
    trailer. The change is placed and routed, and passes the gate-level
    smoke, in the release run of c99ef87, its unit
    case drives the abort by hand, and no 4,096-frame chunk with an abort
    was run. Two consecutive chunks with the same number would be purged as
    one, as the purge after a trailer already does, and the abort makes that
    window longer.
22. **Testbench limits found in this release.** The top-level testbench
    compares the status of an aborted chunk but not its trailer counts. The
    runner checks a case's wall-clock limit only when the simulator prints
    a line, so a simulator whose simulated time stops without output would
    hold the suite until CI's own limit. The model does not close the open
    chunk on a start frame with a new epoch, which the next chunk start
    hides in `cut_through_closes`. The MAC unit testbench's edge-order phase
    accepts a frame that decodes in either nibble pairing.
23. **MAC transmit.** The edge-order register is reset with the transmit
    domain, so on a port set to order 1 the first frame after every lane or
    transmit reset gets the extra byte of gap. The two-flop stop request
    reaches MAC TX about two tx_clk cycles later than the reset synchronizer
    did, so a frame cut by a lane reset carries a few more bytes before its
    inverted FCS, and the lane reset acknowledge rises 19.4 to 20.6 tx_clk
    cycles after the request in the MAC unit testbench.
25. **Mixed host frames.** A page's result header belongs to the host frame
    that holds the header's last byte, so no cut-through frame waits for the
    next host frame (run record "Mixed host frames"). Behind 40 line-rate
    frames of mixed_host_frames the 73-byte chunk leaves 19.709 us after its
    last frame, 0.29 us inside the limit, because the run-page results that
    split a host frame still cost wire time. A host frame that begins with a
    header's last byte can send a cut-through frame of up to 1,475 page bytes,
    7 more than it holds, which can leave the wire 3 byte times behind
    (specification, Rates and margins, Cut-through frames). The framer takes a
    run's bytes before its entry only while the entry queue is empty, which
    relies on the parser pushing a run's entry before it passes on any byte of
    a later run. The framer unit testbench's "entries late and early" breaks
    that order on seed 2, and that seed is a listed miss of the return unit
    run. A run whose bytes were taken early and that then does not fit leaves
    its first bytes in a result frame. Joins are judged a cycle ahead with 4
    bytes spare, so they happen up to 1,472 page bytes. The mixed host frame
    cases ran in Verilator with nominal clocks and one model seed only, and
    not at gate level.
26. **CI limits under load.** Each CI check has a wall-clock limit of at least
    three times its time on an idle machine. Two CI runs side by side, at a
    load of about 29 on 15 cores, stopped synth at its 2,700 s limit and
    unit-return at its 1,800 s limit, so CI needs most of the machine to
    itself (run record "CI on a clean clone"). The flow test of the release's
    full-length order holds its stand-in cases 3 s each and relies on five
    of them starting within that time.
