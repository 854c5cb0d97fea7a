Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each row gives the failing case, its severity, the fix and the test or run
that covers it. Rows R1 to R12 come from the review of the architecture plan,
rows S1 to S4 from a second reading of the plan against the requirements, row
S5 from the line-rate arithmetic redone for the specification, row S6 from
model checking of the chunk and credit protocol, and rows T1 to T18 from the
flash controller, the reset and full-length tests and timing closure, each
found with a failing case in a test or a run. Rows V1 to V5 come from the
review of the release 1.1 change, and rows U1 to U13 from release 1.0's
findings and the release 1.1 work, each with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - 1-bit codes return as many bytes as they arrive with. With the host at
       +100 ppm and tx_clk at -100 ppm the transmit queue grows by 25 KB/s
       and overflows within about 0.5 s.
     - serious
     - Host frames carry at most 1,468 page bytes and result frames up to
       1,484, so the return side has 1.1% in hand.
     - Testbench case r1_drift (CI) and line_rate_1bit_full (release), both
       with RXC at +100 ppm and the oscillator at -100 ppm.
   * - R2
     - A page narrower than its dictionary's width (N = 65,536, 2 lookups per
       cycle, 1-bit page) overflows the data FIFO.
     - serious
     - Per-buffer 64-bit low-code register gathers pages of 6 bits or fewer
       at 16 per cycle for any N.
     - Testbench case narrow_pages_full (release, N = 65,536 with 1, 6, 7 and
       16-bit pages) and the lookup unit testbench's low-code cases.
   * - R3
     - Chunk B's predicate, loaded while chunk A's IN-list replays run,
       decides A's last entries.
     - serious
     - Predicate pages travel through the entry FIFO and take effect in
       stream order.
     - Testbench case r3_predicate_order and the evaluator unit testbench's
       back-to-back predicate case.
   * - R4
     - 512 integers in steps of 5 cycles push a last frame of 64-bit entries
       to 22.3 us.
     - serious
     - The next integer pair is read ahead, so a step costs one cycle.
     - Testbench case r4_in_integers with the 20 us latency check.
   * - R5
     - SPI shift logic released through a synchronizer on spi_clk loses
       command bits 7 and 6.
     - serious
     - CS_N asserts and releases the shift logic asynchronously.
     - Management unit testbench (tb_mgmt): first transfer after power-on
       and after reset, and a transfer at the minimum CS_N-to-SCLK setup.
   * - R6
     - After a core reset alone the request toggle repeats the last write.
     - serious
     - The core loads its copy of the toggle from the synchronizer when it
       leaves reset.
     - Management unit testbench (tb_mgmt): core reset after an odd number of
       writes, no write repeated.
   * - R7
     - A chunk whose frames are all lost never takes a buffer, so its credit
       never returns.
     - serious
     - Per-port chunk numbers, an absolute credit limit, skipped trailers,
       repeated credit frames and epochs.
     - Murphi message model (make model) and testbench cases skipped_chunk and
       lost_frame.
   * - R8
     - A lane reset that clears only the core end of the FIFOs leaves Gray
       pointers inconsistent.
     - serious
     - The lane reset reaches every domain and both FIFO ends, and MAC TX
       ends a cut-off frame with an inverted FCS.
     - MAC unit testbench, lane reset mid-frame in each direction and the
       first frame after release; testbench case lane_reset.
   * - R9
     - An out-of-range code found at the gather while the parser is in the
       next chunk aborts the healthy chunk.
     - serious
     - Every abort names its chunk and buffer. The gather's abort travels
       with the chunk's own CHUNK_END.
     - Testbench case r9_late_abort, the lookup unit testbench and the Murphi
       pipeline model.
   * - R10
     - One layout register serves both ports, so chunk B reads with chunk A's
       replicas.
     - minor
     - N, P, R and the low-code register are kept per buffer.
     - Testbench case r10_layouts and the lookup unit testbench's overlap
       case.
   * - R11
     - 32 data bits, byte enables and three flags need 39 bits.
     - minor
     - A 3-bit word type, 35 bits in all.
     - MAC unit testbench, frame lengths 64 to 1,518.
   * - R12
     - The rate table gave 16 lookups per cycle for 4-bit codes.
     - minor
     - Corrected to 8 per cycle, margin 3.32 at the corrected line rate.
     - Testbench case widths (every width) and line_rate_1bit_full.
   * - S1
     - Credit limit 6, chunks 5 and 6 both lost. The port sees nothing, the
       host may not start chunk 7, and the port hangs.
     - serious
     - A flush frame, which needs no credit, names the last chunk sent. The
       port aborts its open chunk and answers every unseen number with a
       skipped trailer.
     - Murphi message model with two lost host frames (its cover of this
       case is hit) and testbench case flush_two_lost.
   * - S2
     - A cut-through parser completes a chunk, or acts on a corrupted
       header, before the frame's FCS is known.
     - serious
     - The RX FIFO is store-and-forward and drops a bad frame whole, so a
       bad frame acts as a lost one and its header never acts.
     - Testbench case fcs_error and the MAC unit testbench's bad-FCS cases.
   * - S3
     - After a core reset the port announces the same epoch again, so the
       host never renumbers.
     - serious
     - The host proposes the epoch in a start frame, and the port grants no
       credit until one arrives after any reset.
     - Testbench case restart_epoch and the Murphi message model with a core
       reset.
   * - S4
     - A 16-bit truth table cannot tell whether a NULL row qualifies
       (x = 5 OR NOT x = 5 against x IS NULL OR NOT x IS NULL).
     - serious
     - The predicate page carries the result for a NULL row in its flags
       byte, set by the host from the original expression.
     - Model test test_null_result_flag_is_carried_without_effect. The
       nullable-column change itself is not built yet.
   * - S5
     - The return margin of 1.1% was taken from the payload sizes. On the
       wire a host frame of 1,468 page bytes takes 1,522 byte times and a
       result frame of 1,484 takes 1,538, so the return side is only 0.04%
       (400 ppm) faster per page byte.
     - minor
     - No change. 400 ppm still covers the 200 ppm drift, and the
       specification records the arithmetic and the corrected line rate of
       120.6 MB/s.
     - Testbench cases r1_drift and line_rate_1bit_full, which measure the
       transmit queue under the worst drift.
   * - S6
     - A start frame repeated by the host is still on the link when a core
       reset clears the epoch. The port adopts it again and takes a stale
       chunk, and the host's new epoch is then ignored while that chunk is
       open, so neither side can move.
     - serious
     - A start frame with a new epoch ends the open chunk with reason 1, and
       the epoch is adopted once every answered chunk has retired.
     - Murphi message model (its first counterexample) and the parser unit
       testbench's new-epoch cases.
   * - T1
     - MAC TX left a gap of 13 byte times, so a full result frame took 1,539
       byte times and the return side was 270 ppm slower than a host sending
       one page of 1-bit codes per chunk.
     - serious
     - The gap is 12 byte times, which gives the 400 ppm of row S5 back.
     - The MAC unit testbench checks that back-to-back frames leave exactly 12
       bytes (it fails on 13), r1_drift and line_rate_1bit_full.
   * - T2
     - A 73-byte chunk sent right after a five-frame chunk of 1-bit codes got
       its result 27.7 us after its last frame, because the framer waited for
       full frames and the wire never won the 16.7 us back.
     - serious
     - The framer closes a frame early when the copy side is idle and the wire
       will be free by the time the frame is copied. A busy wire still gets
       full frames.
     - Testbench case latency_after_line_rate and the return-path unit
       testbench's early-close phases.
   * - T3
     - A chunk of 12 or more frames of 1-bit codes at line rate, followed at
       once by a short chunk, gives 20.3 to 26.5 us. The last result frame
       closes 7.7 us after the last host frame, is copied in 3.7 us and takes
       12.3 us on the wire.
     - serious
     - Not fixed. Starting MAC TX on a closed frame before all of it is in the
       TX FIFO would overlap the copy with the wire.
     - Testbench case latency_after_long_line_rate, run as a listed miss.
   * - T4
     - An IN-list string refill cost up to 35 cycles, not 33, and the evaluator
       testbench's rate case failed on seed 3.
     - minor
     - The probe reads 4 bytes a cycle, so a refill costs at most 19 cycles and
       the probe catches up between refills.
     - Evaluator unit testbench, seeds 1 to 3 in CI, and its case
       in_string_64_refills_longest.
   * - T5
     - The MAC's pointer-wrap case timed out in Icarus: a start word written
       right after tx_rst was taken and then wiped by the write side's reset.
     - minor
     - The case writes after the write side has been through the reset. A frame
       started in that window is lost without an event, which the specification
       states.
     - MAC unit testbench phases 0, 9 and 10 in Verilator and Icarus, and the
       mutant gray_wrap.
   * - T6
     - The parser's take reached the RX reader's output word, and the
       unpacker's ready reached the data FIFO's slots, in one cycle (10.0 and
       10.2 ns), so core_clk missed on two seeds.
     - serious
     - An input stage with the lane thermometer in the parser, byte caps formed
       in parallel, a register per FIFO bank, and a skid stage ahead of the
       unpacker.
     - make ooc (parser at 133 MHz) and the full-device seeds of the release.
   * - T7
     - The behavioural PLL never lost lock, so a PLL loss could not be tested.
     - minor
     - The model drops lock after two missing oscillator periods or a period
       step over 1%.
     - Testbench case pll_loss_in_traffic.
   * - T8
     - A reset cut the flash transfer with CS# rising while SCK was high, in 38
       of 80 reset points.
     - minor
     - SCK is lowered together with CS# as soon as reset asserts.
     - Flash controller unit testbench, reset sweep.
   * - T9
     - Erasing the primary's first sector last would leave the old header in
       front of a half-written body, which boots.
     - serious
     - The update erases the first sector first, erases and writes the others,
       and writes the first sector last, its header page last of all.
     - Testbench case flash_update, with a boot decision after every step and
       inside both erases and two page programs.
   * - T10
     - A reset between two data bytes of a page program leaves a partly
       programmed page, because the flash programs what it received.
     - minor
     - The interface says so, and the update redoes a cut sector from its
       erase.
     - Flash controller unit testbench and flash_board_reset.
   * - T11
     - ecpmulti with --golden and no --address crashes (std::out_of_range).
     - minor
     - The flow passes a second input at 0x800000 and blanks that area
       afterwards, then checks the layout.
     - tests/flow/test_flash_image.py.
   * - T12
     - With an RXC primary-clock insertion above 0.753 ns the RGMII receive
       data miss the IDDRX1F window, and no tool gives the insertion.
     - serious
     - Not fixed. Turning off the PHY's receive delay fits an insertion of
       0.655 to 3.053 ns, and DELAYG cells on the data would fit any, once the
       figure is known.
     - scripts/io_budget.py in the release's I/O budget stages, which fail
       until the figure is entered.
   * - T13
     - nextpnr 0.11.1 applies the delay between related clocks with the wrong
       sign, so a capture clock through LUTs shows no hold violation.
     - minor
     - flow/timing_check.py fails on such clocks. The design has none.
     - tests/flow test of a capture clock through LUTs.
   * - T14
     - The crossing report took the upper half of a 36-bit block RAM on the
       wrong clock and listed two false crossings per MAC.
     - minor
     - Both halves write on CLKA and read on CLKB, and every traced crossing
       must be in the specification's list.
     - tests/flow crossing tests and the release's crossing check on every
       seed.
   * - T15
     - A second --speed 8 in the place-and-route script hid a wrong speed grade
       from the flow-settings check.
     - minor
     - The script no longer repeats the flag.
     - Planted-bug row P5.
   * - T16
     - With the flash controller and the evaluator's wider probe in, lane 2's
       region kept 14.2% free LUTs, under the 15% that the nullable-column
       change needs.
     - minor
     - The floorplan holds the large units' logic in regions sized for the
       growth (Floorplan).
     - The region check in every place-and-route run.
   * - T17
     - The flash page buffer's block RAM output through the byte select held
       the management block to 123 to 127 MHz out of context.
     - minor
     - The RAM output is registered ahead of the select.
     - make ooc.
   * - T18
     - The top-level testbench never ran an MDIO frame, so the MDIO master's
       shift logic was never run there.
     - minor
     - A clause 22 PHY model, and a write and two reads at the start of every
       case.
     - Every top-level case, and line coverage of mdio_master.
   * - V1
     - A cut-through frame filled to 1,484 page bytes runs ahead of the next
       host frame's commit and runs dry about 0.4 us early (6 us with 2-bit
       pages), so every line-rate chunk longer than one frame would end in an
       inverted FCS.
     - serious
     - A cut-through frame covers exactly the cut-through pages of one
       committed host frame, its length is in the header when it opens, and
       its 12-byte filter header makes it 4 bytes shorter on the wire than
       the host frame.
     - Cases latency_after_long_line_rate and
       latency_after_long_line_rate_2bit (CI, 12 to 80 frames),
       latency_after_longest_chunk_full and line_rate_1bit_full with the R1
       drift (release), and the TX_CUT_SHORT and frame-end checks of every
       case.
   * - V2
     - A cut-through frame filled to the chunk end waits on a 16-bit page of
       a 40,000-entry dictionary after a 1-bit page, and runs dry about 5 us
       in.
     - serious
     - A cut-through frame never runs on into a page that is not cut-through.
       A host frame makes one cut-through frame per group of consecutive cut-
       through pages.
     - Cases mixed_pages_line_rate and cut_through_split_frame (CI).
   * - V3
     - A count field after the page bytes makes a full frame 1,520 bytes, or
       costs 970 ppm of rate.
     - serious
     - Removed by V1: the count stays in the header.
     - The frame-end checks of every case: the header's page byte count
       equals the bytes carried, and 0x83 frames match the model's lengths.
   * - V4
     - A bit-packed level group of 64 alternating rows with its 32 codes as
       one run record would return 64 one-row runs, larger than its input.
     - serious
     - A level group returns one bit per row whatever form its codes took.
       Only level runs return runs.
     - Case nullable_alternating_runs (CI), and the model's size check on
       every result page of every case.
   * - V5
     - With Q0 as the falling-edge sample, SFD alignment fixes the bytes but
       pairs RX_DV and RX_ER across periods, and every frame is dropped.
     - serious
     - MAC RX takes RX_DV and RX_ER from one RXC period, paired in the order
       found at the SFD, and reports the order in RGMII_STATUS. MAC TX takes
       its order from RGMII_CONTROL.
     - Case edge_order_port1 (CI), and the MAC unit testbench in both orders
       with a mutant that pairs across periods.
   * - U1
     - A frame that the TX FIFO takes in the cycles after tx_rst rises is
       lost without an event.
     - minor
     - MAC TX counts every frame that a transmit-side reset discards, that
       one too, in TX_RESET_DROPS.
     - MAC unit testbench case with a frame taken as tx_rst rises, and the
       counter checks of case tx_reset_mid_frame.
   * - U2
     - The flow-settings check accepted a device flag anywhere in the place-
       and-route script, a comment included.
     - minor
     - Each device flag must appear exactly once, with its value, in the
       nextpnr command itself.
     - tests/flow test with the right flag in a comment above a wrong one,
       and planted-bug row P5.
   * - U3
     - The reset cases checked only the return traffic, not the counters that
       the specification states after each reset.
     - minor
     - The testbench reads RX_FRAMES, DROPPED, TX_FRAMES and TX_CUT_SHORT
       after each core, lane and transmit reset and at the end of every case.
     - Every reset case, and the planted counter fault of the testbench.
   * - U4
     - The encoder's qualifying-row count was the worst core_clk path of
       release 1.0, 24 cells with 0.058 ns of slack on seed 4.
     - minor
     - The count is added in 16-bit slices, with a packed group's count in a
       stage of its own.
     - Place and route of every seed, and make ooc.
   * - U5
     - The flash budget looked for the routed arc into USRMCLK on the wrong
       pin and found none. nextpnr names it PADDO.
     - minor
     - The budget traces flash_sck into PADDO and gives each flash path its
       range of USRMCLK-to-MCLK delay.
     - tests/flow flash budget tests, one with the old pin name, and the I/O
       budget stage of every seed.
   * - U6
     - read_slang writes DEL_VALUE 0 on every DELAYG, nextpnr takes the value
       over DEL_MODE, and all 20 receive cells routed with no delay.
     - serious
     - The receive cells set DEL_VALUE to 39, the code of SCLK_CENTERED, and
       a check reads the code of all 20 inputs from the routed configuration
       or bitstream.
     - scripts/check_delay_cells.py after every place and route, and its
       tests/flow test with one cell removed and one in another mode.
   * - U7
     - A chunk limit of 1,024 host frames cannot hold a 65,536-entry
       dictionary of 64-byte strings, which needs about 2,900 frames.
     - serious
     - The limit is 4,096 host frames.
     - Cases chunk_frame_limit (CI) and string_dictionary_full (release).
   * - U8
     - The crossing report failed an SPI read-data crossing whose capturing
       register synthesis named after the spi_mosi net.
     - minor
     - The crossing is matched by its launch register.
     - The crossing check of every seed.
   * - U9
     - The unpacker held the last 1 to 4 bytes of a host frame until the next
       frame's bytes came, so the frame's last cut-through result bytes came
       late and the cut-through frame ran dry.
     - serious
     - The unpacker takes a partial word and a partial stride when no more
       input is waiting.
     - Cases latency_after_long_line_rate_2bit, mixed_pages_line_rate and
       all_ports (CI).
   * - U10
     - The unpacker walked a 64-row level group in about 16 cycles and the
       encoder expanded about 2.8 rows a cycle, below the line rate of
       nullable 1-bit pages at half NULL.
     - serious
     - The level walk and the expansion run at the rates derived in the
       specification.
     - Rate floors of the lookup and return unit testbenches, and case
       nullable_1bit_full (release).
   * - U11
     - A 2-bit page whose body starts 1 to 3 bytes into a word is unpacked at
       10.7 or 5.3 codes a cycle, because a 12-byte window with room for a
       word only up to a fill of 8 bytes cannot hold the 11 bytes such a
       group needs. Its cut-through frame takes 10 a cycle and runs dry.
     - serious
     - The window holds 15 bytes and also takes a word when the cycle's group
       crosses a window word, which leaves the window as the word arrives.
     - The lookup unit testbench's rate cases rate_w2_lead1 to rate_w2_lead3,
       and cases fcs_error, all_ports, latency_after_long_line_rate_2bit and
       mixed_pages_line_rate (CI).
   * - U12
     - The selection encoder gave up a level group that waited for its codes
       on a stale aborted chunk end, which the idle gather shows on
       ``sel_item`` while ``sel_valid`` is low, and 64 rows were lost. The
       unit testbenches held a stream's data steady while its valid was low,
       which hides such a fault, and no other unit had been searched for it.
     - serious
     - The encoder acts on ``sel_item`` only with ``sel_valid``. Every
       consumer of a stream between units was read for state or output that
       follows the data while valid is low, and no other was found.
     - Each unit testbench drives random data on the streams that it feeds
       while their valid is low, and fails on a consumer broken to act on it
       (run record "Idle stream data"). The return path testbench's case of a
       group whose codes come late beside a stale aborted chunk end.
   * - U13
     - After a transmit underrun cut a cut-through frame, the framer still
       counted the frame's whole wire time as owed, up to about 1,200 cycles,
       so the next result frame closed early only once that time had run
       out, 9.195 us after the cut frame's end against a bound of 6.866 us.
     - minor
     - A ``tx_underrun`` pulse lowers the owed wire time to 20 cycles if it
       is higher, the cut frame's inverted FCS and gap.
     - The return path unit testbench's case of an early close after a
       transmit underrun (19 cycles against a bound of 40), and case
       underrun_early_close (CI, 6.594 us against 6.866 us).
