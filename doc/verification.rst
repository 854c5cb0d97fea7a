Verification
============

The reference model in ``model/`` defines every selection vector. It writes
stimulus and expected results for the top-level testbench, which drives the
four RGMII ports through PHY models and compares every result it receives.

Each unit testbench in ``tb/unit`` drives random data on the streams that it
feeds in every cycle in which their valid is low, so that a unit that acts on
idle data fails there, and ``+poison=0`` turns this off (run record "Idle
stream data").

Stimulus files
--------------

The model writes one directory per test case. For port n it holds
``port<n>_host.txt`` (what the host does) and ``port<n>_expect.txt`` (what
the port must return). Lines are text, fields are separated by one space and
hex bytes are written without separators, two digits per byte.

Host file lines, executed in order:

=========================================  =====================================
Line                                       Action
=========================================  =====================================
``F <gap> <fcs> <hex>``                    Send a frame after at least ``gap``
                                           idle byte times. ``hex`` runs from the
                                           destination address to the last
                                           payload byte. The PHY model adds
                                           preamble and FCS. ``fcs`` is 1 for a
                                           good FCS and 0 for a corrupted one.
``D <hex>``                                A frame that the host sent but the
                                           link lost. Nothing is driven.
``S <epoch>``                              Wait until a return frame with the
                                           synchronized flag and this epoch has
                                           arrived.
``C <chunk>``                              Wait until the credit limit allows
                                           ``chunk``.
``W <ns>``                                 Wait ``ns`` nanoseconds.
``R``                                      Set the port's lane reset bit over
                                           SPI, then clear it.
``L <ns>``                                 Stop RXC for ``ns`` nanoseconds.
``Q``                                      Wait until every expected chunk has
                                           been answered.
``K``                                      Start an ``R`` lane reset and go on.
``J``                                      Wait until the lane reset of ``K``
                                           ends.
``U <0|1>``                                Set the PHY's in-band link status.
``A <event> <argument>``                   Meet the other ports at a board
                                           event and go on.
``B``                                      Wait until the board event is over.
``P``                                      Wait until the board event's core
                                           reset ends.
``N <epoch> <ns>``                         Fail if the port synchronizes in
                                           ``epoch`` within ``ns``.
``V <offset> <mask> <value>``              Check a register of the port.
``H <offset> <mask> <value>``              Check a register of the port in the
                                           first cycle after its next lane
                                           reset ends, and go on.
``Z``                                      End the reset window of a transmit
                                           reset.
``G <chunk> <index>``                      Stall the lane's data stream in
                                           cut-through frame ``index`` (from 0)
                                           of ``chunk``, from the frame's
                                           chunk field on the wire to its end,
                                           and go on.
=========================================  =====================================

Expect file lines, one per chunk, in chunk order:

=========================================================  =====================
Line                                                       Meaning
=========================================================  =====================
``X <epoch> <chunk> <status> <rows> <qualifying> <hex>``   The chunk's result
                                                           stream, trailer
                                                           included.
``M <epoch> <chunk>``                                      The chunk may be
                                                           lost, for example to
                                                           a lane reset. If it
                                                           arrives with status
                                                           0 its result must
                                                           still be right.
=========================================================  =====================

A chunk's result stream is the concatenation of the page bytes of its result
frames, from the frame with the chunk start flag to the frame with the chunk
end flag. The testbench also checks every return frame's header: version,
type, consecutive sequence numbers, the epoch, a credit limit that never falls
within an epoch, and page byte counts of at most 1,484.

Reference model
---------------

The reference model defines every selection vector that the filter returns.
It is a Python package (``model/dpf_model``) that uses the standard library
only. It builds host frames from chunks, applies the port's parser, credit and
epoch rules of the Filter framing document frame by frame, evaluates every
predicate over its dictionary and returns each chunk's result stream bit for
bit. Its stimulus writer produces the files that the top-level testbench reads
(Verification, Stimulus files), and its tests run under pytest.

The model has no clock. It sees the host's actions in order and treats a wait
of the host (a credit wait, a wait for every answer) as the only point where
chunks retire. Every expected result that it writes is therefore independent
of the filter's timing, and the few cases that rely on timing say so below.

Running the model
~~~~~~~~~~~~~~~~~

Run every command from the repository root with ``PYTHONPATH=model``, or from
``model/`` itself. No command needs a home directory.

=====================================================================  ==========================================
Command                                                                Result
=====================================================================  ==========================================
``python3 -m dpf_model.stimulus --list``                               Prints the case names, one a line.
``python3 -m dpf_model.stimulus --case NAME --seed S --out DIR``       Writes ``port<n>_host.txt`` and
                                                                       ``port<n>_expect.txt`` for ports 0 to 3
                                                                       into DIR, and prints one summary line
                                                                       per port.
``python3 -m dpf_model.stimulus --all --seed S --out DIR``             Writes every case whose name does not end
                                                                       in ``_full`` into DIR/NAME.
``python3 scripts/framing_examples.py``                                Rewrites the Framing examples page.
``python3 scripts/framing_examples.py --check``                        Fails when that page differs from what
                                                                       the model makes.
``python3 -m pytest -v tests/model``                                   Runs the model's tests.
=====================================================================  ==========================================

The same case name and seed always give the same files. The seed defaults
to 1.

Package contents
~~~~~~~~~~~~~~~~

==============  ==============================================================
Module          Contents
==============  ==============================================================
constants       Frame, page, kind, term and status codes, limits, and the
                station addresses of the stimulus.
varint          Unsigned LEB128 coding with the 5-byte and 3-byte limits.
values          Value encoding per kind and the filter's order.
like            LIKE pattern parsing (escape, ``%`` merging) and matching.
predicate       Range, LIKE and IN terms, the truth table, and the predicate
                decoder that raises the first fault in stream order.
pages           Page and result page encoders, bit packing and the trailer.
chunk           The parser's page-header checks, dictionary decoding, the
                gather for bit-packed and run pages, and the chunk result with
                the status precedence.
frames          Frame building with padding, header parsing and the FCS.
port            The port: frame filter, sequence check, chunk starts and
                skips, credit, flush, epochs, resets and answers.
returns         Result frames cut at 1,484 page bytes and credit frames.
host            The host end of one port: writes host lines and predicts
                expect lines, also across board events, lane resets, link
                losses and transmit resets.
generator       Random dictionaries, predicates, data pages and frame cuts.
stimulus        The cases and the command line.
cases_reset     The reset cases, added to the cases of ``stimulus``.
replay          Reads stimulus files back, replays the host lines through a
                fresh port model and compares the expect lines. Frames inside
                a reset window and probe frames are not replayed.
==============  ==============================================================

How a chunk is decided
~~~~~~~~~~~~~~~~~~~~~~

The model splits the checks between the units that the specification's Aborts
section names, because the trailer takes its status from the parser first,
then from the evaluator, then from the gather. Within one unit the first fault
in stream order wins.

=========  ==========================================================  ======
Unit       Check                                                       Status
=========  ==========================================================  ======
parser     Sequence gap inside the chunk, a chunk start while the      1
           chunk is open, or a chunk frame with fewer bytes than its
           page byte count
parser     Reserved header bytes 0, page order (one predicate, one     3
           dictionary, then data pages), valid kind, predicate
           count 0, dictionary kind equal to the predicate's, N
           from 1 to 65,536, width 1 to 16, rows at least 1,
           bit-packed body length exactly ceil(rows x w / 8), run
           page parameter 0
parser     Stream ends inside a page, or before the dictionary         3
           page header, in the frame with the chunk end flag
parser     Chunk number of a frame without the start flag              3
           differs from the open chunk
parser     Flush frame arrives while the chunk is open                 8
evaluator  Predicate body: term count 1 to 4, term kind, bound         3
           mode 0 to 2, LIKE only on strings, at most one LIKE
           and one IN, pattern 0 to 32 bytes, no unpaired
           escape, K of 1 to 512 integers or 1 to 64 strings,
           strings of at most 64 bytes, no bytes after the last
           term
evaluator  IN values not strictly ascending, duplicates included       5
evaluator  Dictionary body not exactly N values                        3
evaluator  Dictionary values not strictly ascending                    4
gather     Run record: code varint over 3 bytes, length varint         3
           over 5 bytes, length 0, lengths above or below the
           row count, record cut by the page end
gather     Code at or above N (checked after the whole run             6
           record is decoded)
=========  ==========================================================  ======

A chunk with a nonzero status returns its trailer only. The counts in that
trailer are the rows and qualifying rows of the data pages that the gather
finished before the fault. They are 0 when the evaluator found the fault, and
for skipped chunks and credit violations.

A good chunk returns one result page per data page and then the trailer. A
bits page sets bit i for row i, least significant bit first, and clears the
spare bits of its last byte. A runs page merges neighbouring runs of equal bit
within the page only.

Port rules
~~~~~~~~~~

The port model takes frames in arrival order. A frame with a bad FCS and a
lost frame never reach it.

========================================  ====================================================
Event                                     Action
========================================  ====================================================
Frame with another destination, another   Dropped and counted. The expected sequence number
EtherType, version or type, or a page     does not move.
byte count above 1,468
Chunk frame with fewer bytes than its     Dropped and counted, after its header and bytes
page byte count                           have acted as below. It then closes its chunk
                                          (status 1) and leaves no cut-through line.
Frame other than a start frame while      Dropped and counted.
unsynchronized
Start frame while unsynchronized          Adopted: epoch, first chunk C0, expected sequence
                                          number, host address. The credit limit becomes
                                          C0 + 1.
Chunk or flush frame of another epoch     Dropped and counted.
Any other frame while synchronized        Sequence check first. A gap aborts the open chunk
                                          (status 1). The expected number becomes the frame's
                                          number plus 1 in either case.
Start frame with the epoch in force       Ignored after the sequence check.
Start frame with another epoch            Adopted only when no chunk is open and every answered
                                          chunk has been retired. Otherwise ignored.
Chunk frame with the start flag, n        Ends the open chunk (status 1). If n is not ahead of
                                          the last chunk seen, within the window of 32,768,
                                          the frame is then dropped. Otherwise every number
                                          between is answered as skipped, n becomes the last
                                          chunk seen, and n is checked against the credit
                                          limit. Above the limit it is answered with status 7
                                          and its frames are dropped.
Chunk frame without the start flag        Dropped while no chunk is open. Feeds the open chunk
                                          otherwise. The end flag closes the chunk.
Flush frame naming f                      Aborts the open chunk (status 8), then answers every
                                          number after the last chunk seen up to f as skipped
                                          while the number is at or below the credit limit
                                          held when the flush arrived. A number above it stops
                                          the answers and counts a credit violation.
Lane reset or link loss                   The port becomes unsynchronized. The open chunk and
                                          every unretired answer are lost to the host.
========================================  ====================================================

The credit check of a chunk start sees the skipped answers of that same frame
as not yet retired. A host that leaves numbers out therefore meets a credit
violation as well, which matches the framing's rule that you send chunk
numbers in order with none left out.

Credit and timing
~~~~~~~~~~~~~~~~~

The credit limit of the model is the first chunk number plus 1 plus the
number of retired chunks, which is the lowest unretired chunk plus 1. Chunks
retire only where the host waits:

* ``C n`` retires the fewest answered chunks that bring the limit to n. The
  writer refuses a wait that could never end.
* ``Q`` retires every answered chunk.

The model's limit is therefore never above the limit that the port shows at
the same point, and a chunk start that the model accepts is accepted by the
port too. The one case whose result depends on the port being slower than the
host is ``credit_violation``. Its first chunk ends with a full frame that
holds 1,436 string dictionary bytes, and the violating chunk starts two frames
of under 100 bytes later. The parser needs 3.7 us to pass that full frame on
at 4 bytes per cycle, so it checks the violating start about 4 us after the
full frame was committed. The evaluator needs at least 7.2 us for the
dictionary bytes at 2 bytes per cycle, so the first chunk cannot have retired
by then.

Stimulus files
~~~~~~~~~~~~~~

The writer follows Verification, Stimulus files, exactly. Every case writes
all four ports, and a port without traffic gets two empty files.

The host lines follow these rules:

* A port synchronizes with ``F`` start, ``W 5000``, the same start frame
  again with the next sequence number, then ``S epoch``. The port ignores the
  repeat once it has adopted the first, so both outcomes give the same state.
* Every chunk is preceded by ``C n``, except the violating chunk of
  ``credit_violation``. A ``G`` line for the chunk follows the ``C n``.
* Frames are sent with a gap of 12 byte times and are cut at 1,468 page bytes
  or at random byte boundaries.
* The host frame sequence runs on across epochs. Every epoch is new on its
  port.
* After ``R`` or ``L 20000`` the host waits ``W 20000`` before it starts
  again, so that the lane has left reset and the receive side has seen its
  1,000 clock cycles.
* Every port with traffic ends with ``Q``. A port whose last chunk could stay
  open or unanswered sends a flush naming it before the ``Q``.

Expect lines are written one per chunk, in the order in which the port
answers:

* ``X`` lines carry the whole result stream of a good chunk, trailer included.
* For a chunk with a ``G`` line the ``X`` line carries status 11 and the
  whole stream that the port makes, which is the good chunk's stream with 11
  in the trailer's status byte and the good chunk's counts. The stalled
  frame's ``T`` line keeps its offset and length, and the testbench passes
  over those bytes of the stream, because the host drops the frame. The
  writer refuses a stall of the chunk's first cut-through frame, of a frame
  that the chunk does not have and of a frame of fewer than 1,000 page
  bytes, which could end before the stall empties the TX FIFO.
* For any other chunk whose status is nonzero the ``X`` line carries the
  16-byte trailer only, and the testbench compares only the trailer's status.
  Its rows and qualifying fields hold the model's counts, which the testbench
  must not compare, because how far the gather got before the abort depends
  on timing.
* A chunk that was in flight at a lane reset or a link loss is written as
  ``M``. Any chunk answered after the last ``Q`` before the reset is in flight,
  and so is a chunk that was open or never answered.

The stimulus uses these station addresses, so the testbench must give each
port its address before traffic starts.

=====  ===================  ===================
Port   Port address         Host address
=====  ===================  ===================
n      02:44:50:46:00:0n    02:48:53:54:00:0n
=====  ===================  ===================

Cases
~~~~~

The frame counts are those of seed 1, per port 0 to 3.

======================  ================================================================  ================
Case                    Contents                                                          Frames per port
======================  ================================================================  ================
smoke                   One int32 chunk with a bit-packed and a run page on port 0         3, 0, 0, 0
all_ports               Six random chunks on every port at once, port 2 numbering          20, 19, 43, 12
                        across 65,535 to 0
widths                  Every width 1 to 16 with N = 2^(w-1) + 1, a run page, and pages    8, 8, 18, 131
                        of a random width at or below w and at or above w
strings                 String dictionaries of 20 to 1,500 entries with LIKE and IN        36, 31, 15, 46
long_runs               Runs of 2^20 rows and more, up to 2^32 - 1 rows in a page          7, 6, 21, 121
early_dictionary        A draining chunk, a second chunk and a third that waits on         36, 35, 36, 38
                        credit, twice
lost_frame              A lost middle frame and a lost last frame (status 1), a lost       34, 44, 50, 37
                        first frame (status 2)
fcs_error               The same losses as bad-FCS frames                                  29, 39, 33, 38
skipped_chunk           Every frame of one chunk lost (status 2)                           24, 18, 16, 17
flush_two_lost          Both credited chunks lost and flushed (status 2), on ports 1       43, 38, 24, 23
                        and 3 also an open chunk abandoned by a flush (status 8)
credit_violation        A chunk started above the limit on ports 0 and 1 (status 7)        12, 9, 19, 7
malformed_chunks        Unsorted dictionary (4), unsorted IN-list (5), unpaired LIKE       36, 26, 19, 22
                        escape, width 0, short runs, cut last page (3)
r3_predicate_order      64 IN strings whose 16 windows all step in the chunk's last        10, 13, 11, 11
                        frame, then a chunk with another predicate back to back
r4_in_integers          512 IN integers between two int64 entries, the upper entry in      21, 10, 14, 10
                        the last frame
r9_late_abort           Last code out of range in a bit-packed and in a run page           24, 20, 23, 28
                        (status 6), each followed at once by a good chunk
r10_layouts             Back-to-back chunks with N = 9,000 then 2, 65,536 then 2,          40, 194, 97, 31
                        40,000 then 5,000, and 2 then 9,000
lane_reset              Lane reset on port 0 inside a chunk, then a new epoch, while       35, 12, 31, 13
                        the other ports run
link_loss               RXC stopped for 20 us on port 1 with two chunks in flight,         17, 26, 13, 38
                        then a new epoch
restart_epoch           New epoch after a lane reset, an ignored start with the epoch      22, 0, 0, 0
                        in force, and a restart after quiet with numbering from 65,535
board_reset_in_traffic  Board reset with two chunks in flight and three frames sent into    21, 20, 19, 34
                        the reset on every port, a start frame in the first RXC cycle
                        after the release, then a new epoch
pll_loss_in_traffic     The same around a PLL lock loss                                   36, 27, 28, 33
core_reset_alone        Core reset alone while every port returns 1-bit pages in long     14, 34, 18, 18
                        frames, then a new epoch
lane_reset_mid_frame    Lane reset of port 0 while the second of two frames arrives,      43, 26, 18, 18
                        the other ports running
lane_reset_first_frame  Lane reset of port 3, then a start frame in the first RXC         20, 26, 41, 23
                        cycle after LANE_IN_RESET falls
spi_cs_cut              Traffic on every port while the board cuts SPI transfers          11, 33, 9, 17
rxc_stop_one_port       RXC of port 1 stopped for 20 us with two chunks in flight, a      21, 20, 25, 19
                        start frame on the restarted RXC, register checks
inband_link_loss        In-band link of port 2 down and up, with register checks          19, 34, 28, 25
tx_reset_mid_frame      Transmit reset while every port returns 1-bit pages in long       19, 45, 35, 29
                        frames, then strict checks again
======================  ================================================================  ================

The full-length cases are for release runs. ``string_dictionary_full`` takes
about four minutes to write, the others up to a minute.

======================  ==================================================================  ===============
Case                    Contents                                                            Frames per port
======================  ==================================================================  ===============
line_rate_1bit_full     Eight chunks of about 750,000 1-bit codes each in full frames,       698
                        against N = 2, 3, 1,000 and 65,536
string_dictionary_full  Three chunks with 65,536-entry string dictionaries of strings up     about 6,690
                        to 64 bytes, 32-byte LIKE patterns and 64-string IN-lists, and
                        16-bit, 1-bit and run pages (Full-length and throughput cases)
narrow_pages_full       N = 65,536 with 1, 6, 7 and 16-bit pages of 16 full frames           about 490
======================  ==================================================================  ===============

Framing readings
~~~~~~~~~~~~~~~~

Where the Filter framing document leaves a choice open, the model takes the
reading that is simplest in hardware. The RTL must follow the same readings.

#. Reserved fields, undefined flag bits and the credit limit field of host
   frames are never checked, in the filter header, the page header, the
   predicate flags or the LIKE flags. The spare bits after the last code of
   a bit-packed page are not checked either.
#. Bytes of a frame after its page bytes are padding and are ignored.
#. Every frame that passes the filter while synchronized is sequence checked,
   start and flush frames included. The expected number follows the frame's
   own number after a gap.
#. The frame that shows a gap is still acted on. A chunk start opens its
   chunk, a flush acts and a middle frame is dropped.
#. The last chunk seen moves only at a chunk start or a flush answer. A chunk
   whose first frame is lost is answered as skipped, not as a lost frame.
#. Any frame with the chunk start flag ends the open chunk, even one whose
   number is stale. A stale start is then dropped.
#. A frame without the start flag whose chunk number differs from the open
   chunk aborts it as malformed.
#. A flush whose own frame shows a gap reports the open chunk as a lost frame
   (status 1), not as flushed.
#. Skipped answers count as retired only once they have passed the gather,
   so the credit check of the start frame that caused them does not count
   them.
#. A start frame with a new epoch needs no open chunk and no unretired
   answer.
#. Credit frames carry chunk number 0. An unsynchronized port's credit frame
   carries epoch 0, and the broadcast destination while no host address is
   known.
#. The escape byte is taken before the wildcards, so an escape byte of ``%``
   or ``_`` removes that wildcard. The pattern length P counts escape bytes.
#. Varints may carry redundant zero groups within their byte limit.
#. A chunk may have no data pages, and a chunk frame may carry no page
   bytes.
#. The status precedence is parser, evaluator, gather, as listed above, so
   for example a malformed page header after an out-of-range code reports 3.

Lost return frames cannot be written in the stimulus format, so the model
covers them in its own tests only: a host that learns the limit from return
frames that are lost at random never violates credit, and sees a limit that
never falls.

Tests
~~~~~

Run ``python3 -m pytest -v tests/model``. The tests need pytest and nothing
else, and they pass with an empty HOME.

=====================  =======================================================================
Test file              What it checks
=====================  =======================================================================
test_hand_cases        The hand-worked chunks in ``tests/cases`` (int8 range with a 3-bit
                       page, merging runs, LIKE with escape and IN, unsorted dictionary) and
                       a start frame, byte for byte, and that the encoders rebuild them
test_primitives        Varints, value encoding, string and integer order, bit packing for
                       every width, CRC-32, frame padding, frame cuts, the chunk window
test_like              LIKE tables, escapes, merged ``%``, malformed patterns, and 4,000
                       random patterns against a regular-expression reference
test_predicate         Bounds, truth tables, terms past T, the NULL result flag, IN, round
                       trips, every malformed predicate and the IN-list order
test_chunk             Every abort that a chunk can carry, the status precedence, 5-byte
                       varints in long runs, spare bits
test_port              Every parser rule of the table above, epochs, resets, wrap-around
test_credit            The credit rule, minimal retirement, waits that never end, return
                       frame cutting, and random loss of return frames
test_properties        No result page longer than its input page and no result stream
                       longer than its chunk stream, over random chunks and worst-case runs
test_stimulus          Every case: line format, frame headers, consecutive sequence numbers,
                       under the wire time of 300 full frames per port, a replay that matches
                       every ``X`` line and its ``T`` lines, and the property each case exists
                       for
test_examples          The Framing examples page is current, and the check fails on a
                       changed page
test_resets            The host across each reset: frames in a reset window not given to the
                       model, chunks in flight turned into ``M`` lines, probes to the right
                       address, a new epoch after a core reset, the port kept across a
                       transmit reset, and in every reset case the same board events on all
                       four ports and the other lanes' chunks all expected
=====================  =======================================================================

Nullable columns and cut-through frames
---------------------------------------

Release 1.1 adds nullable data pages, the IS NULL term, the NULL-result rules,
cut-through result frames and the 4,096-frame chunk limit to the model, as the
Filter framing document defines them. The module ``cut_through`` finds the
host frame that owns each cut-through result byte, and ``cases_nullable`` holds
the nullable cases, while ``cases_full`` holds the others below. The model
writes one more kind of expect line, so that the testbench can check where
every return frame ends.

Cut-through lines
~~~~~~~~~~~~~~~~~

Every ``X`` line of a chunk that has 1 or 2-bit bit-packed pages is followed by
one line per cut-through frame (0x83) of that chunk, in the order in which the
frames go out. A line gives the run that ends the frame. Held runs, whose
bytes join the open result frame, have no line.

=========================================================  ================================
Line                                                       Meaning
=========================================================  ================================
``T <epoch> <chunk> <frame> <offset> <length>``            A cut-through frame of the chunk
                                                           on the ``X`` line above it.
                                                           ``frame`` is the owning host
                                                           frame, counted from 0 at the
                                                           frame with the chunk start
                                                           flag. ``offset`` is the stream
                                                           offset of the run's first
                                                           page byte, -1 in an aborted
                                                           chunk. ``length`` is the
                                                           run's byte count L_k.
=========================================================  ================================

Every field is a decimal number, so ``$fscanf(fd, "T %d %d %d %d %d\n", ...)``
reads a whole line. With these lines you can check the end of every return
frame of a good chunk:

* A 0x83 frame ends at ``offset`` + ``length`` of the chunk's next unused ``T``
  line and carries at most 1,484 page bytes, the run last and any earlier
  result bytes in front of it. It never has the chunk end flag. In an aborted
  chunk it must carry at least ``length`` page bytes.
* A 0x81 frame carries at most 1,484 page bytes and ends before the last byte
  of the run of the next unused ``T`` line. It may carry held runs and the
  first bytes of that run.
* The first frame of the chunk, of either type, has the chunk start flag. The
  chunk end flag is on the 0x81 frame that ends with the trailer, and on no
  other frame. Every ``T`` line of the chunk has been used by then.

A host frame has a run for each group of consecutive cut-through pages that own
bytes in it, as the framing document defines. Every run of a host frame but
its last is held, and so is every run of the host frame in which the parser
closes the chunk. A host frame that holds a 1 or 2-bit page, then another
page, then another 1 or 2-bit page therefore has one ``T`` line, for the
second run, and its frame may carry the first run and the middle page's result
in front of it. The testbench counts such frames in its summary line
``N cut-through frames, M with earlier result bytes``.

For a chunk with a nonzero status the ``T`` lines list the frames that the
parser walked whole before it found the fault (every frame of the chunk when
the gather found it), and the runs of the frame in which it found the fault
that a data page decision ended before the fault. The port may send any
leading part of them, each at least its ``length`` long, and the last one it sends may
be cut short with an inverted FCS. An ``M`` line has no ``T`` lines, and any
cut-through frame of that chunk is allowed.

Where the framing document's rules meet, the model reads them as follows.

#. In the frame in which the parser closes a chunk, no run owns a cut-through
   frame. A run that a data page decision ended before the close is held, as
   the specification's Cut-through lengths section describes, and the run
   still open at the close is dropped.
#. The 4,097th frame of a chunk is not walked. It closes the chunk with status
   3, and the chunk's later frames are dropped until the next chunk start.

Nullable pages in the model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parser reads the 16-byte header of 0x05 and 0x06 pages and checks the
width (1 to 16 on 0x05, 0 on 0x06) and a row count of at least 1. The gather
checks the rest in stream order, and the first fault wins.

=========  ===========================================================  ======
Unit       Check                                                        Status
=========  ===========================================================  ======
evaluator  NULL result 1 with no IS NULL term, or with a truth table    3
           bit 0 at an index below 2^T whose IS NULL bits are all set,
           checked after the last term (an unsorted IN-list reports
           5 first)
gather     Level record: varint over 5 bytes, group of 0 or over 64     3
           rows, level bytes past the body, run of 0 rows
gather     The records' rows above the row count, or their non-null     3
           rows above the non-null count, checked as each level
           record ends
gather     Codes past the body (0x05), code run records as on a run     3
           page, with lengths that add up past the record's non-null
           rows
gather     Code at or above N, in the record's order                    6
gather     Rows or non-null rows short of the header's counts at the    3
           body end
=========  ===========================================================  ======

A level group returns a bits record whatever its levels, even one with no
value. Result runs merge with the result run before them within one page, also
across level records, and never across pages. The model raises an error, and
writes no case, if any result page is longer than its input page or a good
chunk's result stream is longer than its input stream. The host refuses a
chunk of more than 4,096 frames unless the case asks for one.

Changes to the files of existing cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No ``X`` or ``M`` line changed. Every case with 1 or 2-bit bit-packed pages
gains ``T`` lines, which the release 1.0 testbench rejects as unknown lines.
``smoke``, ``strings``, ``skipped_chunk``, ``r3_predicate_order`` and
``r4_in_integers`` have none, so their expect files are unchanged. The random
predicates now carry NULL result 0, as the rules require without an IS NULL
term, so one byte of the predicate page (0x01 to 0x00) changed in 311 host
frames over all short cases at seed 1. Seeds draw the same chunks as before.

Cases
~~~~~

The frame counts are those of seed 1, per port 0 to 3. The clock offsets are
what each case is written for. The latency cases use R1, as the design
review's finding V1 asks.

=============================================  ==============================================================  ==================  ========
Case                                           Contents                                                        Frames per port     Clocks
=============================================  ==============================================================  ==================  ========
nullable_widths                                0x05 and 0x06 pages at widths 1 to 16 with N = 2^(w-1) + 1,     7, 7, 13, 125       spread
                                               mixed level groups and runs, IS NULL predicates
nullable_all_null                              All-NULL pages as one run, several runs and groups, under IS    5, 5, 5, 5          spread
                                               NULL, IS NOT NULL, IS NULL OR, IS NULL AND and an always-true
                                               comparison
nullable_no_null                               Nullable pages whose every level is 1, as runs and groups       7, 6, 15, 15        spread
nullable_alternating_runs                      64-row groups of alternating levels whose 32 codes are one      65, 27, 100, 14     0
                                               code run, at N up to 65,536, in full frames
nullable_boundaries                            NULL runs and groups at page ends and starts, frames cut every  28, 30, 30, 29      spread
                                               1 to 200 bytes inside headers and records
is_null_predicates                             IS NULL, IS NOT NULL, IS NULL OR, IS NULL AND and an            12, 14, 12, 14      0
                                               always-true comparison (NULL must not qualify)
null_flag_violations                           Six NULL-result violations (status 3), each followed by a good  36, 23, 37, 23      0
                                               chunk
nullable_alternating_chunks                    Nullable chunks with NULL result 1 and 0 and non-nullable       34, 42, 52, 29      0
                                               chunks alternating back to back across the buffer swap
nullable_code_range                            A code at or above N in the last record of a 0x05 and a 0x06    18, 20, 18, 23      0
                                               page (status 6), each followed at once by a good chunk
nullable_malformed                             Every malformed nullable form (status 3): counts, body fill,    14, 14, 17, 18      0
                                               groups of 0 and 65 rows, runs of 0 rows, code runs that miss
                                               the non-null rows, bad parameters
nullable_lane_reset                            Lane reset of port 0 inside the second of two nullable chunks   12, 8, 11, 8        spread
                                               in flight, then a new epoch
latency_after_long_line_rate_2bit              A 73-byte chunk behind 12, 24, 40 and 80 line-rate frames of    15, 27, 43, 83      R1
                                               2-bit codes
latency_after_long_line_rate_nullable          A 73-byte chunk behind 12, 24, 40 and 80 line-rate frames of    15, 27, 43, 83      R1
                                               one nullable 1-bit page of value runs and NULL groups, whose
                                               results are as long as the page
latency_after_long_line_rate_nullable_groups   As above, with 64-row level groups at about half NULL           15, 27, 43, 83      R1
mixed_pages_line_rate                          1-bit, 2-bit, 16-bit and run pages meeting inside full host     127, 145, 147, 144  R1
                                               frames, N = 40,000, port 0 with a 4,000-row 1-bit page before
                                               a 16-bit page, then a 73-byte chunk
cut_through_split_frame                        Host frames holding a 1 or 2-bit page, a 9-bit or run page and  8, 10, 11, 7        0
                                               another 1 or 2-bit page, so that one host frame makes several
                                               cut-through frames
chunk_frame_limit                              Chunks of 4,096 minimum-size frames (good) and of 4,097 or      4,099 to 4,101      0
                                               4,098 (status 3), each followed by a good chunk
tx_underrun                                    A 1-bit chunk of four full frames, a 2-bit chunk of two sent    23, 42, 14, 33      spread
                                               back to back and random chunks, the data stream of port 1
                                               stalled in the 1-bit chunk's second cut-through frame (status
                                               11), then TX_CUT_SHORT, CHUNKS_ABORTED and ABORT read
underrun_early_close                           A chunk of a 1-bit page that fills two host frames, then a      12, 26, 21, 16      spread
                                               3-bit page from a short third frame over 1.4 more frames,
                                               between random chunks. Port 1's data stream is stalled in the
                                               second cut-through frame (1,468 page bytes, status 11), then
                                               TX_CUT_SHORT, CHUNKS_ABORTED and ABORT read
cut_through_short_frame                        Chunk 100 of a 1-bit page over three line-rate host frames,     6, 6, 4, 4          0
                                               the first (port 0) or second (port 1) frame 100 page bytes
                                               short of its count (status 1), and a 1 or 2-bit page of 20
                                               rows followed in the same frame by a run page with reserved
                                               byte 1 (ports 2 and 3, status 3). Each is followed by a
                                               73-byte chunk 101
cut_through_closes                             As above with the last frame short (port 0), the second frame   6, 6, 5, 5          0
                                               lost (port 1), a flush (port 2, status 8) and a start frame
                                               with a new epoch, which is not adopted (port 3), after the
                                               first frame of a 1 or 2-bit chunk
cut_through_close_after_run                    Chunk 100 closed in a frame after a non-cut-through page has    4, 4, 5, 4          0
                                               ended a 1 or 2-bit run: a malformed run page behind an 8-bit
                                               page (port 0), a short frame with a second 1-bit run open
                                               (port 1), the same close in the second frame with a 2-bit run
                                               open (port 2), and a 3-bit page of the wrong length (port 3).
                                               Each is followed by a 73-byte chunk 101
cut_through_gather_abort                       A code at N in the first host frame of a 1-bit (port 0) and a   6, 6, 23, 4         0
                                               2-bit chunk (port 1) of three frames, and in the second frame
                                               of a 20-frame 1-bit chunk (port 2), all status 6, and a
                                               malformed nullable page behind a 1-bit page in one frame
                                               (port 3, status 3). Each is followed by a 73-byte chunk 101
cut_through_small_pages                        Chunks of one full host frame of 13 to 18-byte pages: 2-bit     4, 4, 4, 4          0
                                               pages of 4 rows, 1-bit of 8, 2-bit of 8 and 12, 2-bit of 24
                                               and 4, two chunks a port, then TX_CUT_SHORT read
nullable_long_level_varints                    A nullable page of one NULL level run whose varint takes 5      4, 4, 4, 6          0
                                               bytes: 2^27 rows (0x05), 2^32 - 1 rows (0x06), and 1 row
                                               written in 5 bytes (0x05 and 0x06), then a 4-byte run of
                                               2^26 - 1 rows on port 3, each followed by a good chunk
latency_after_run_pages                        A 73-byte chunk behind 40 line-rate frames of run pages of      43, 0, 0, 0         0
                                               2-byte records, codes 0 and 1 alternating with lengths of 64
                                               to 127, code 0 qualifying, so the results are as long as the
                                               input (port 0 only)
tx_order_change_gap                            Eight chunks of six line-rate frames of the same run pages on   50, 50, 0, 0        0
                                               ports 0 and 1, with RGMII_CONTROL[0] written behind each
                                               chunk's last frame, 1 and 0 in turn
mixed_host_frames                              A 73-byte chunk behind 6, 12, 24 and 40 line-rate frames of     16, 28, 52, 84      0
                                               1-bit pages and run pages in turn, twice, then OVERFLOWS and
                                               DROPPED read
mixed_host_frames_small_pages                  Six chunks of four line-rate frames of 13-byte 1 and 2-bit      27, 27, 27, 27      0
                                               pages with a one-row 3-bit page after about one in seven,
                                               then a 73-byte chunk
mixed_host_frames_boundaries                   As mixed_host_frames behind 24 frames, with the run page at     52, 52, 52, 52      0
                                               the end of every frame or across it
mixed_host_frames_cut_header                   As mixed_host_frames behind 24 frames, every frame ending in    52, 52, 52, 52      0
                                               the first 4, 5, 8 or 11 header bytes of a 1-bit page right
                                               after a run page
mixed_host_frames_cut_tail                     A 73-byte chunk behind 8, 8, 12 and 12 line-rate frames of      20, 20, 28, 28      0
                                               1-bit pages, each followed by a run page (ports 0 and 2) or
                                               a one-row 3-bit page (ports 1 and 3), every frame but the
                                               last ending in the first 11 header bytes of a 1-bit page,
                                               twice, then OVERFLOWS and DROPPED read
mixed_host_frames_long                         As mixed_host_frames behind 40, 48, 64 and 64 frames            84, 100, 132, 132   0
latency_after_longest_chunk_full               A 73-byte chunk behind a 4,096-frame chunk of 1-bit or 2-bit    4,099               R1
                                               codes in 1 to 16 pages
latency_after_long_nullable_full               As latency_after_long_line_rate_nullable, behind 100, 200,      103, 203, 303, 403  R1
                                               300 and 400 frames
latency_after_longest_nullable_full            As latency_after_long_line_rate_nullable, behind 4,096 frames   4,099               R1
nullable_1bit_full                             Eight chunks of about 96 frames of 1-bit nullable pages, level  770                 R1
                                               groups at half NULL, N = 2, 3, 1,000 and 65,536
nullable_strings_full                          Two chunks of 65,536 strings of up to 64 bytes (51% at 64),     about 4,460         0
                                               with LIKE, IN and IS NULL terms and long NULL runs in 16-bit,
                                               1-bit and run pages
latency_after_run_pages_full                   As latency_after_run_pages, behind 12, 24, 40 and 60 frames     15, 27, 43, 63      0
mixed_host_frames_full                         As mixed_host_frames, behind 200 frames on every port           404, 404, 404, 404  0
=============================================  ==============================================================  ==================  ========

``nullable_1bit_full`` takes about four minutes to write,
``nullable_strings_full`` about two and a half and
``latency_after_longest_chunk_full`` one. At 1 Gb/s the host frames of seed 1
take 2.8 ms of wire time in ``chunk_frame_limit``, which is short enough for
the ``ci`` suite, 9.3 ms in ``nullable_1bit_full``, 50 ms in
``latency_after_longest_chunk_full`` and 54 ms in ``nullable_strings_full``.

The model's tests for this release are ``test_nullable`` (hand-worked pages
and result pages, the NULL-result rules, every malformed form, the order of
faults, and 30 random pages against a row-by-row reading), ``test_cut_through``
(ownership at 1 and 2 bits, split frames, frame layout, return frames of a
line-rate chunk, aborted chunks, the chunk limit, the ``T`` lines and the
expect line of a stalled chunk) and
``test_cases_nullable`` (the property that each new case exists for, and that
every ``T`` line fits its host frame).

Closes next to cut-through bytes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A chunk can close inside a host frame whose cut-through bytes the parser has
already passed on. Every such byte must then either leave in a cut-through
frame or be dropped with its chunk, and the trailer must follow.
``cut_through_short_frame`` and ``cut_through_closes`` check this for a short
frame, a malformed page, a lost frame, a flush and a start frame with a new
epoch, each followed by a chunk that must be answered. The host file sends a
short frame as an ``F`` line whose page byte count is 100 above the bytes
that follow, with a good FCS. The model acts on its header and bytes and then
closes the chunk with status 1, as the specification's Frame acceptance
section does. MAC RX rewinds a bad frame and delivers a committed frame
whole, so the parser never meets a start or error word inside a frame at the
top level, and no case makes one. The 4,097th frame closes its chunk before any of its bytes
are passed on and is checked by ``chunk_frame_limit``.

``cut_through_small_pages`` sends the smallest 1 and 2-bit pages at line
rate, which give the fewest result bytes per cycle, and the cut-through frames
must not run dry. ``nullable_long_level_varints`` sends level varints of 5
bytes. ``latency_after_run_pages`` and ``latency_after_run_pages_full`` hold
the 20 us latency limit for a short chunk behind run pages whose results are
as long as their input and leave in result frames.

``tx_order_change_gap`` changes the transmit edge order while result frames
wait to leave, so that the first frame in the new order follows the frame
before it at the minimum gap. Its ports must see at least one such change in
each direction (see Checks), and every gap must hold 12 byte times on the
rising TXC edges.

``latency_after_run_pages`` and ``latency_after_run_pages_full`` are listed
misses, because run-page results are store-and-forward and a 73-byte chunk
behind them waits 20.3 to 23.8 us (run record "Run-page latency"). Each of the
other cases fails on the design before the changes that it was written for (run
record "Closes next to cut-through bytes, small pages, long level varints").

``cut_through_close_after_run`` closes chunks after a run page, an 8-bit page
or a 3-bit page of the wrong length has ended a run of cut-through bytes in
the same frame, with and without a second run open at the close. The first
run is held and leaves in a result frame, and the second must be dropped
(rule 1 under Cut-through lines).

``cut_through_gather_abort`` aborts chunks in the lookup path while one of
their cut-through frames is being sent. The abort trailer comes only after
the chunk's last host frame, so the failed frame must be ended with the error
word before then, and a ``tx_underrun`` pulse from a frame that ran dry
counts as a failure (ports 0 to 2). In port 2's chunk the failed frame is
followed by 18 more host frames, whose length entries are more than the
framer's queue holds, and the chunk must still end with status 6 and chunk
101 be answered (run record "Lookup-path aborts in cut-through frames").

Mixed host frames
^^^^^^^^^^^^^^^^^

A host frame whose 1 or 2-bit bytes another page splits must still leave in
no more wire time than the host frame took, or at line rate the return queue
grows with every such frame. The mixed host frame cases send these frames back
to back, and each of their chunks is followed at once by a 73-byte chunk,
which must leave within 20 us. Every chunk must end with status 0, and once
every chunk has returned the host reads OVERFLOWS and DROPPED, which must be
0. The runner passes each passing log to the throughput check, so R must stay
within 39.3 us for every chunk (specification, Throughput limit).

In ``mixed_host_frames`` the chunk holds an int16 predicate of one IN term
with the first of 4 dictionary entries, so code 0 qualifies and code 1 does
not, then 1-bit pages of 11,200 random codes (1,412 bytes) and run pages of
two 100-row records, codes 0 and 1 (16 bytes), in turn. With a period of 1,428
bytes against host frames of 1,468, about one run page falls in every host
frame. The last pair is cut so that the chunk fills its frames. Each port
sends the mixed chunk and the 73-byte chunk twice, so that the second mixed
chunk waits for the credit of the first and the throughput check has a
window. ``mixed_host_frames_full`` does the same behind 200 frames, which is
enough for the queue to overflow the RX FIFO of a lane that returns each run
in a frame of its own. It runs in the ``full`` suite, because it takes 13 to
14 minutes of wall time.

The run page drifts 40 bytes a host frame, so over a long chunk it crosses a
frame boundary in only a few frames (frames 0 and 107 of the 200-frame
chunk). ``mixed_host_frames_boundaries`` places it in every host frame of a
24-frame chunk instead: wholly at the end of the frame (port 0), with
the 12-byte header alone inside the frame (port 1), with all but the header's
last byte inside (port 2), and with the header and 2 body bytes inside
(port 3). The chunks of all three cases end with a whole run page at the end
of their last frame.

``mixed_host_frames_small_pages`` sends chunks of four full frames of 13-byte
1 and 2-bit pages (bit-packed pages of one body byte), 1-bit on port 0, 2-bit
on port 1 and both on ports 2 and 3, with a 3-bit page of one row after about
one page in seven. Six such chunks go back to back at line rate, then a
73-byte chunk.

``mixed_host_frames_cut_header`` ends every host frame of a 24-frame chunk
but the last with a whole run page and then the first header bytes of the
next 1-bit page: bytes 0 to 3 (port 0), 0 to 4, 0 to 7 and 0 to 10 (ports 1
to 3).

These cases fail on the lane of commit 85d0b28, which returns each run in its
own cut-through frame and the page between them in a result frame.
``mixed_host_frames``, ``mixed_host_frames_cut_header`` and the two cases
below also fail on the lane of commit 67a0bcf, where the first header bytes
of a page owned result header bytes and a host frame that ended in them
waited for the next host frame. All of them pass on the current lane (run
record "Mixed host frames").

``mixed_host_frames_cut_tail`` ends every host frame of chunk 300 but the last
with a whole separator page and the first 11 header bytes of the next 1-bit
page. The separator is the 16-byte run page on ports 0 and 2 and a 13-byte
3-bit page of one row on ports 1 and 3. The 11 header bytes own no result
byte, so each host frame's cut-through frame must leave without the next host
frame's bytes (specification, Parser, Cut-through lengths).
Frames 2 to N-1 hold the last header byte and 1,440 body bytes (1,443 behind
3-bit pages) of a 1-bit page, and the last frame holds that byte and 1,400
body bytes, so the chunk ends with a 1-bit page. ``mixed_host_frames_long``
sends the chunk of ``mixed_host_frames`` behind 40, 48 and 64 frames. In both
cases every chunk, the 73-byte one included, must begin to leave within 20 us
of its last frame.

The model's test ``test_cases_mixed`` checks the page layouts, where each run
page sits against the frame boundaries, the 11 header bytes that end every
frame of ``mixed_host_frames_cut_tail``, the share of 3-bit pages and the case
files with their frame counts per chunk and port.

The model's test ``test_cases_edges`` checks the 5-byte level varints, the
reserved byte, the short frames, the runs that a close in the same frame
keeps or drops, that the small pages fill one frame, that the run pages fill
their frames and give results as long as their input, and that the order
case writes 1 and 0 in turn behind the last frame of each chunk.

Top-level testbench
-------------------

The top-level testbench ``dpf_tb`` places ``dpf_top`` on a model board. Four
PHY models drive the RGMII receive pins and take the transmit pins, a board
controller model owns the management SPI, and a 25 MHz oscillator model
clocks the design. Each port runs the reference model's host file on its own
process and checks every return frame against the port's expect file, as the
Verification document defines them under Stimulus files. The run ends with a
summary, a verdict line and a non-zero exit code on any failure.

The same sources run in Verilator (``--binary --timing``) and in Icarus
(``-g2012``). The testbench uses modules, tasks and fixed arrays only, with no
classes, queues or interfaces.

=========================  ==================================================
File                       Contents
=========================  ==================================================
``tb/tb_pkg.sv``           Register addresses, SPI commands, framing
                           constants, CRC-32 and the chunk window compare
``tb/tb_port.sv``          One port: PHY model, host process and checker
``tb/dpf_tb.sv``           Board: oscillator, reset, SPI master, X check,
                           transmit clock check, run control and summary
``tb/ecp5_cells.sv``       EHXPLLL, DELAYG, IDDRX1F, ODDRX1F and USRMCLK
                           models, the DDR and delay cells for the RTL run too
``scripts/run_tb.py``      Stimulus generation, build, run and verdicts
=========================  ==================================================

Running it
~~~~~~~~~~

Run ``python3 scripts/run_tb.py`` from the repository root. It writes each
case's stimulus with ``python3 -m dpf_model.stimulus --case NAME --seed S
--out DIR``, builds the testbench once, runs the cases side by side, the
longest first, and prints one line per case, followed by a closing ``N
passed, N failed`` line. The longest cases are named in ``START_FIRST`` in
the script with the seconds that a named CI run took; they start first so
that the suite does not end with one long case running alone, and so that a
planted bug that only a flash case finds is found sooner. The exit
code is 0 only when every case passed. A missing tool, a model error, a build
error, a missing verdict or a wall-clock time-out fails the case.

==========================  =================================================
Option                      Effect
==========================  =================================================
``NAME ...``                Run these cases instead of the suite.
``--suite ci|full|icarus``  ``ci`` (default) holds every short case, ``full``
                            the full-length runs and ``icarus`` the smoke
                            case.
``--sim verilator|icarus``  Simulator, Verilator by default. With Icarus or
                            ``--gate`` and no case named, only ``smoke``
                            runs.
``--gate``                  Synthesize with ``synth_ecp5 -nowidelut`` and
                            simulate the netlist with the yosys ECP5 cell
                            library and ``tb/ecp5_cells.sv``.
``--design DIR``            Design sources, ``rtl`` by default. A
                            ``files.f`` in the folder fixes the list and
                            order. Otherwise every ``.sv`` file is read,
                            packages first.
``--extra DIR``             Sources that replace design files of the same
                            name, for trying a unit on its own.
``--case-dir DIR``          Run an existing stimulus folder.
``--seed S``                Model seed for every case.
``--parallel N``            Cases run at once.
``--wall-limit S``          Wall-clock limit per case, 2,700 s by default.
``--plusarg X``             Pass ``+X`` to the simulator.
``--verbose``               Copy the testbench output to the console.
``--list``                  Print the case table.
==========================  =================================================

The build is cached in ``build/testbench/verilator-KEY`` (or ``icarus-KEY``
and ``gate-KEY``), where the key is a hash of the content of every source,
the tool version and the flags, so a build is redone exactly when an input
changes. Logs go to ``build/testbench/logs/CASE-LABEL.log`` and stimulus
to ``build/testbench/cases/LABEL/CASE``, where the label names the build
(``verilator``, ``icarus``, ``icarus-gate`` or ``verilator-coverage``), so runs
of several builds can share the folder. ``--coverage DIR`` builds with
Verilator line coverage and writes each case's counts to ``DIR/CASE.dat``,
which ``scripts/coverage_report.py`` sums per unit against the 90% target.

A case in ``LISTED_MISSES`` of the runner fails for a known reason of the
design, which the specification or the README's known issues state, even where
the cause inside the design is not yet found. Each entry gives its reason and
the one failure line that the reason allows. For the nullable and run-page
latency cases that is the port testbench's latency line (``chunk N result
leaves T us after its last frame, above 20 us``). A listed case still runs in its suite and is
reported as ``MISS`` only when it reaches its own ``TESTBENCH FAIL`` verdict,
every failure line it shows is the allowed line, and it shows as many as it
counts. The suite's closing line counts it apart. Any other failure of a
listed case fails the suite: a result mismatch, a framing error, a simulated
or wall-clock time-out, a simulator that does not exit, a run without a
verdict, or failures that the testbench counts but does not show. A listed
miss that passes fails the suite too, until it leaves the list, so the list
never hides a change. ``tests/flow/test_run_tb_listed_miss.py`` runs these
verdicts with stand-in simulators. ``flow/checks.py`` prints every listed miss
after its summary. ``--fail-fast`` stops every running case at the first
failure, which the planted-bug check uses, because a mutant needs only one
failing case to count as caught. With it, a case also stops at its own first
failure line (``board FAIL:`` or ``port N FAIL:``), since every such line
counts as an error and the case can then only fail; a listed miss and a
planted testbench fault still run to their end, because their verdicts need
the whole run. ``tests/flow/test_run_tb_first_failure.py`` runs the stop with
a stand-in simulator.

Verilator builds with ``--x-assign unique --x-initial unique`` and every run
passes ``+verilator+rand+reset+2`` with a seed fixed per case, so a design
that depends on power-up values of unreset flops fails in Verilator too.

Cases
^^^^^

Clock offsets are given in ppm. Spread is -60 on the oscillator and +100,
-100, +37 and -81 on the RXC of ports 0 to 3. R1 is -100 on the oscillator
and +100 on every RXC.

======================  =========================  ================  ==========
Case                    Model case, seed           Clock offsets     Time limit
======================  =========================  ================  ==========
smoke                   smoke, 1                   0 on every clock  2 ms
all_ports               all_ports, 1               spread            5 ms
widths                  widths, 1                  spread            10 ms
strings                 strings, 1                 0 on every clock  10 ms
long_runs               long_runs, 1               spread            10 ms
early_dictionary        early_dictionary, 1        0 on every clock  10 ms
lost_frame              lost_frame, 1              spread            10 ms
fcs_error               fcs_error, 1               0 on every clock  10 ms
skipped_chunk           skipped_chunk, 1           0 on every clock  5 ms
flush_two_lost          flush_two_lost, 1          spread            5 ms
credit_violation        credit_violation, 1        0 on every clock  5 ms
r3_predicate_order      r3_predicate_order, 1      0 on every clock  5 ms
r4_in_integers          r4_in_integers, 1          0 on every clock  5 ms
r9_late_abort           r9_late_abort, 1           0 on every clock  5 ms
r10_layouts             r10_layouts, 1             0 on every clock  10 ms
lane_reset              lane_reset, 1              spread            5 ms
link_loss               link_loss, 1               spread            5 ms
restart_epoch           restart_epoch, 1           0 on every clock  5 ms
r1_drift                all_ports, 2               R1                5 ms
board_reset_in_traffic  board_reset_in_traffic, 1  0 on every clock  5 ms
board_reset_status      board_reset_status, 1      0 on every clock  5 ms
pll_loss_in_traffic     pll_loss_in_traffic, 1     0 on every clock  5 ms
core_reset_alone        core_reset_alone, 1        spread            5 ms
lane_reset_mid_frame    lane_reset_mid_frame, 1    spread            5 ms
lane_reset_first_frame  lane_reset_first_frame, 1  spread            5 ms
spi_cs_cut              spi_cs_cut, 1              spread            5 ms
rxc_stop_one_port       rxc_stop_one_port, 1       spread            5 ms
inband_link_loss        inband_link_loss, 1        spread            5 ms
tx_reset_mid_frame      tx_reset_mid_frame, 1      spread            5 ms
line_rate_1bit_full     line_rate_1bit_full, 1     R1                400 ms
string_dictionary_full  string_dictionary_full, 1  0 on every clock  400 ms
narrow_pages_full       narrow_pages_full, 1       R1                400 ms
edge_order_port1        all_ports, 1               spread            5 ms
======================  =========================  ================  ==========

The release 1.1 cases of the model run with the clocks that its case table
gives, and their ``_full`` cases form the ``full`` suite. ``scripts/run_tb.py
--list`` prints every case with its clocks and time limit.

The R1 offsets put the host at +100 ppm against tx_clk at -100 ppm, which is
the drift case of the design review's finding R1.

Nine planted-fault cases in the ``ci`` suite show that the checks fail on a
bad input. Each changes the stimulus so that a correct design must fail, and
passes only when the testbench fails with the expected message.

=======================  ===============================================  ============================
Case                     Fault                                            Message that must appear
=======================  ===============================================  ============================
planted_result_byte      One bit of port 0's first expected result        ``differs in 1 bytes``
                         stream inverted (smoke)
planted_extra_chunk      Port 0's last expect line removed (all_ports)    ``no more chunks are
                                                                          expected``
planted_time_out         Simulated time limit of 40 us (smoke)            ``time-out after``
planted_late_probe       Every probe frame sent 3 us late, when the       ``from a frame that the
                         port has left reset and adopts it                reset should have lost``
                         (lane_reset_first_frame)
planted_cut_length       Port 0's first ``T`` line one byte longer        ``cut-through frame 1
                         (latency_after_line_rate)                        carries``
planted_end_flag         Port 0's first result stream cut where its       ``without the chunk end
                         first cut-through frame ends                     flag``
                         (latency_after_line_rate)
planted_edge_order       Port 1's DDR cells in the other edge order with  ``port 1 RGMII_STATUS reads
                         RGMII_CONTROL left at 0 (all_ports)              0x00000003``
planted_cut_short        TX_CUT_SHORT expected at 1 (smoke)               ``TX_CUT_SHORT reads 0 at
                                                                          the end of the run``
planted_counter_offset   RX_FRAMES and TX_FRAMES expected one higher      ``RX_FRAMES reads 0 at the
                         (smoke)                                          end of the run``
=======================  ===============================================  ============================

Return frame checks
~~~~~~~~~~~~~~~~~~~

Every return frame is checked where it ends, not only for its bytes. A result
frame (0x81) holds at most 1,484 page bytes of one chunk, and in a good chunk
it ends at or before the offset of the chunk's next unused ``T`` line. A
cut-through frame (0x83) has the 12-byte filter header, at least one page
byte, never the chunk end flag, and the page byte count and stream offset of
the chunk's next ``T`` line. It must start after its host frame has ended. In
a chunk that ends with an abort status, the cut-through frames must match a
leading part of the ``T`` lines, and one of them may end with the inverted
FCS after a whole header with the next sequence number. The first frame of a
chunk, of either type, has the chunk start flag, and the frame that carries
the last byte of the expected stream has the chunk end flag. When an abort
cuts the first frame short, the chunk opens at that frame, because its other
frames come without the start flag (Filter framing, Cut-through pages). A good chunk has used all its ``T`` lines when it ends. The
page byte count of every frame must equal the bytes it carries, with padding
only up to the 60-byte minimum.

Each port prints the longest run of return frames sent at the minimum gap
(12 byte times, the transmit side never idle), the largest time from the end
of a host frame to the start of its cut-through frame, and the board prints
the largest TX FIFO level of each port in words, read from the FIFO's Gray
pointers. ``scripts/full_runs_record.py`` puts these figures in the run
record beside the rates.

Transmit underrun
~~~~~~~~~~~~~~~~~

The rate argument of the specification excludes an underrun of the TX FIFO
inside a cut-through frame, so no case meets one unless it asks for it.
``tx_underrun`` causes one with a ``G`` line. Once the stalled frame's chunk
field has reached the port's PHY model, the board forces the lane's
``data_valid`` (the data FIFO's output valid, between the parser and the
lookup path) to 0 until the frame ends on the wire, for at most 30 us. That
valid is combinational, so neither the FIFO nor the unpacker sees a transfer,
and the lane behaves as if the data FIFO had run empty. The synthesized logic
is unchanged. Host frames keep arriving during the stall and wait in the data
FIFO.

MAC TX must then end the frame with the inverted FCS, and the chunk must end
with status 11. The testbench checks the following:

* The stalled frame ends with the inverted FCS after a whole header that
  carries the chunk's number and epoch, the next sequence number, and the page
  byte count and offset of its ``T`` line. The page bytes sent before the cut
  match the expected stream.
* Every other frame of the chunk, before and after the stalled one, carries
  the expected bytes at its ``T`` line's offset. The trailer has status 11 and
  the good chunk's row and qualifying counts.
* MAC TX reports exactly one underrun, in the stalled frame.
* TX_CUT_SHORT and CHUNKS_ABORTED of the stalled port read 1 and ABORT reads
  0x800B0000 with the chunk number, while the same registers of the other
  ports read 0.
* Every other chunk of every port, the later chunks of the stalled port
  included, is exact.

In every other case an underrun fails. The board passes each ``tx_underrun``
pulse of MAC TX, which is on core_clk, to its port, and the port fails the
case unless a stall of a chunk that the model expects with status 11 is due
or a reset window is open. A cut-through frame that ends with the inverted
FCS outside a stall, an abort or a reset also fails the case. The port then
passes over that frame's ``T`` line, so that the frames after it are judged
at their own place and the chunk's other failures name real faults. Before
that, such a frame left the next cut-through frame to be compared with the
dropped frame's ``T`` line and the next sequence number to look like a gap
(run record "Transmit underrun").

The stall runs in Verilator only. Icarus refuses a force on a variable that a
port drives, and the netlist names neither ``data_valid`` nor the pulse, so
both builds fail on a ``G`` line. The gate-level build checks an underrun only
through the inverted FCS on the wire and TX_CUT_SHORT. A stall of a chunk's
first cut-through frame is not supported, because the host could not see that
chunk start.

On commit becffa5 the case passes in 39 s. Port 1's stalled frame runs dry
after 110 of its 1,468 page bytes, 0.96 us into the stall, and the four
chunks behind it on that port are exact. The case fails on each of three bad
inputs: TX_CUT_SHORT expected 0, the stalled chunk expected with status 0,
and the ``G`` line removed (run record "Transmit underrun").

Early close after an underrun
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

When a transmit underrun cuts a cut-through frame, the framer lowers its count
of owed wire time to 20 cycles (Selection encoder and return framer, Return
frames). The result frame that follows must then close early once it holds 32
page bytes, and not wait for the wire time of the part of the cut frame that
never went out. ``underrun_early_close`` checks this. Its stalled frame carries
1,468 page bytes of a 1-bit page. The host frame after it is short and holds
the start of a 3-bit page, whose 320 rows give the 8-byte result header and 40
bytes of bits. The page runs on for 1.4 more host frames, so the result frame
can close neither on the chunk end nor at 1,484 bytes before the next host frame
arrives 12.2 us later. The 3-bit page starts in a host frame of its own because
a run that the whole header of another page follows in its host frame is held
and makes no cut-through frame (Rates and margins, Host frames with pages of
both kinds).

The runner passes ``+underrun_close``, and port 1 then measures the time from
the stalled frame's end on the wire, where the board releases the data stream,
to the start of the next frame other than a credit frame. That frame must be a
result frame of the same chunk without the chunk end flag, and it must start
within

   B = 0.816 us + (m - s) x 5 ns

where m is the page byte count of the stalled frame's ``T`` line and s the page
bytes that it sent before the cut. The terms come from the specification:

======================================================  ==============
Step                                                    Time
======================================================  ==============
Rest of the cut frame at 2 bytes a cycle                (m - s) x 5 ns
Owed wire time left after the pulse, at most 20 cycles  0.2 us
Gather, encoder and frame close (Latency)               0.5 us
Start of the result frame in the TX FIFO (Latency)      0.1 us
From MAC TX to the PHY model's pins                     0.016 us
======================================================  ==============

The framer writes the rest of the cut frame, which MAC TX drops, before the
next page's results, and the gather makes 16 rows of 1 or 2 bits a cycle
(Behind cut-through results). The 20 cycles run down while that rest is
written, and B adds them all the same, so that it does not depend on when the
pulse arrives. A framer that still counts the whole cut frame waits instead
until about 0.8 x (m + 51) cycles after the frame started, which for
m = 1,468 and an early cut is more than 2 us past B.

The stalled frame is cut after 110 of its 1,468 page bytes, so B is 7.606 us,
and the result frame starts 7.306 us after the cut frame's end. With the
stalled frame of 1,336 page bytes that the case had before held runs, the
framer of commit ceaeee7, which kept the whole frame in its count, started the
result frame 9.195 us after the cut frame's end and the case failed, and the
framer of commit f87ca8d, which lowers the count, started it 6.594 us after
(run record "Early close after an underrun"). The case has not been run
against the framer of ceaeee7 since its host frames changed. Every other byte of every port is compared as in
``tx_underrun``, and the case takes about 30 s alone.

Nullable latency
^^^^^^^^^^^^^^^^

``latency_after_long_line_rate_nullable``,
``latency_after_long_line_rate_nullable_groups``,
``latency_after_long_nullable_full`` and
``latency_after_longest_nullable_full`` put a 73-byte chunk behind one
nullable page of 1-bit codes that fills 12 to 4,096 host frames exactly, sent at line
rate under R1. Each port checks every byte against the model and the 20 us
limit of every chunk, as in every case. The model's test
``test_nullable_latency_chunks_fill_their_frames_at_line_rate`` checks that
each long chunk fills its frames, has no cut-through result and is walked
above line rate record by record, and that its results are exactly as long as
the page in the first case and under 80% of it in the second. Nullable pages
are store-and-forward, and the first, third and fourth cases miss 20 us at
20.736 to 24.635 us from 24 frames on; all three are listed misses. The second passes at
11.151 to 11.789 us (specification, Latency; run record "Nullable
latency"). ``+frame_trace`` prints every return frame's type, page bytes,
wire bytes and wire times, from which the record takes the cause apart.

Full-length and throughput cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The full-length cases show the rates of the Rates and margins section over
millions of page bytes, and the throughput cases show the specification's
Throughput limit. The throughput and latency cases are short and run in the
``ci`` suite.

=========================  =========================================================  =========  ==========
Case                       Contents                                                   Frames     Wall time
                                                                                      per port
=========================  =========================================================  =========  ==========
line_rate_1bit_full        Eight chunks of about 750,000 1-bit codes in full frames   698        1.6 min
                           against N = 2, 3, 1,000 and 65,536, R1 clocks
string_dictionary_full     Three chunks per port with 65,536 distinct strings each    about      15 min
                           (see below), LIKE, IN and range terms, then a 16-bit, a    6,690
                           1-bit and a run page
narrow_pages_full          N = 65,536 with 1, 6, 7 and 16-bit pages of 16 full        490        1.1 min
                           frames, R1 clocks
throughput_early_third     Long chunks of five or eight full frames at line rate,     33 to 51   9 s
                           then a one-frame chunk, then long chunks again
throughput_short_chunks    Chunks of one length per port: 220 page bytes, one, two    22 to 42   5 s
                           and three full frames of 1-bit codes
latency_after_line_rate    A five-frame chunk of 1-bit or 4-bit codes, then a short   8          3 s
                           chunk, whose latency is measured
=========================  =========================================================  =========  ==========

Each dictionary of ``string_dictionary_full`` is drawn with half its strings
at exactly 64 bytes and the rest spread evenly over 0 to 63 bytes, so about
51% end up at 64 bytes once duplicates are dropped and the lengths of 0 to 2
bytes run out of distinct values. Half the strings grow from an earlier one,
so neighbours share prefixes of up to 63 bytes. The new bytes are random in
30% of the strings and text in the rest. The dictionary is sorted as unsigned
bytes with a prefix first.
Every chunk has a 32-byte LIKE pattern (a long literal prefix, a short prefix,
an infix or a suffix, with escapes), a 64-string IN-list with about 37
dictionary strings and the rest near misses, and one or two range terms with
64-byte and 40-byte bounds. A dictionary holds about 3.25 MB, so the case
carries 9.8 MB of page bytes per port and runs 81.6 ms of simulated time. With
the three full-length cases side by side it took 866 s at 95 us of simulated
time per second, and the whole full suite about 20 minutes with the 4 minutes
that the stimulus takes to write (the run record "Full-length runs", commit
c6dce7e). The release gives each full-length case a wall-clock limit of its
own, set in ``flow/release.sh`` from the times that its runs have taken.
The model's tests check the share at 64 bytes, the spread, the order, the LIKE
and IN terms and the case structure, but they do not write the whole case.

Each port also prints one line per chunk after its summary and the rate over
the window from the end of its first chunk to the end of its last:

.. code-block:: text

   port 1 chunk 54530: 1468 page bytes, start 194.062 us, end 206.142 us, credit wait 11.520 us, result end 229.828 us, credit for 54532 at 229.828 us
   port 1: window of chunks 2 to 20, 27892 page bytes in 334.232 us, 83.451 MB/s

The start and end are the first frame's first preamble byte and the last
frame's last FCS byte at the PHY pins. The credit wait is the ``C`` wait
before the chunk. The result end is the end of the chunk's last result frame,
and the credit time is when a return frame first allowed chunk n + 2. The
block that collects them watches the host frame buffer, the credit wait total,
the credit limit and the result frame count, and leaves the host process and
the checker unchanged.

The runner passes ``throughput_early_third`` and ``throughput_short_chunks``
only when their logs also pass ``scripts/throughput_check.py``, with
``--single-stall`` for the first (every port waits exactly once). The
Throughput limit section of the specification gives the prediction and its
tolerance. ``latency_after_line_rate`` fails on ports 0 and 1 with the current
design (Latency section of the specification), and it stays in the suite.

``python3 scripts/full_runs_record.py --commit C --record runs/full-length.md``
rewrites the tables of the run record from ``build/testbench/logs``: per case
the verdict, simulated and wall time, and per port the page bytes, the rate,
the window rate, the credit wait, the chunk count and the largest latency,
then the throughput check's summary. It fails when a case has no log.

Resets
~~~~~~

Each reset of the Resets table in the specification (section "Top level,
clocks, resets and management") has its own case, with traffic on all four
ports compared against the model. Events that reach every port are run by
the board once all four host files have reached their ``A`` line, so every
port has chunks in flight when the reset hits, and the board fails the case
unless a host frame or a return frame is on the wire at that moment. The
first access after each reset
is timed from the design's own reset nets (``core_rst`` and LANE_IN_RESET),
which the RTL build can reach and the netlist cannot, so the reset cases do
not run at gate level.

============  ==========================================================================
Event         What the board does
============  ==========================================================================
board_reset   Waits 3 us, then holds ``board_rst_n`` low for the argument in ns (12 us)
board_reset_  Writes SCRATCH and reads it back, waits 3 us, then holds ``board_rst_n``
status        low for the argument in ns (8 us). From 200 ns into the reset it sends a
              status command, a write of 0xCAFE0001 to SCRATCH and a second status
              command.
pll_loss      Waits 3 us, then stops the oscillator for the argument in ns (15 us), so
              the behavioural PLL loses lock
cs_abort      Cuts SPI transfers with CS_N while the ports run on
tx_reset      Waits until a port has sent 200 bytes of a return frame, then forces the
              three flops of the tx_clk reset synchronizer high for the argument in ns
              (200 ns) and releases them, so ``tx_rst`` rises at once and falls through
              the synchronizer
core_reset    The same with the core_clk reset synchronizer, for 15 us
============  ==========================================================================

Before a core reset the board writes SCRATCH until the SPI request toggle is
1 (an odd number of requests) with a SCRATCH write as the last request. While
core_clk is in reset it checks that ``phy_rst_n`` is low, the status word
reads not ready, a read answers 0x5A with data 0, and a write is refused with
the drop flag. It then starts a transfer and holds SCLK low before the
launching edge until ``core_rst`` falls, and raises that edge 5 ns later,
which is in the first core_clk cycle. Once the core is ready it reads every
register with a reset value, and programs the in-band status enable and the
port addresses again.

======================  ========================  ==================================================
Case                    Reset                     What is checked
======================  ========================  ==================================================
board_reset_in_traffic  ``board_rst_n`` low       Not ready in reset, then a SCRATCH write launched
                                                  in the first cycle is refused and not run.
                                                  Registers at their reset values, CLOCK_STATUS
                                                  0x1, SCRATCH 0 (no replay of the last write, R6).
                                                  A start frame to the reset address in the first
                                                  RXC cycle is lost. Every chunk in flight may be
                                                  lost, and every port resynchronizes in a new
                                                  epoch.
board_reset_status      ``board_rst_n`` low       Both status commands in the reset answer 0xA5,
                                                  the first with 0 and the second with the drop
                                                  flag alone (0x2), because the status command
                                                  is never refused and the write is. SCRATCH
                                                  reads 0 once the core is ready.
pll_loss_in_traffic     PLL lock lost             The same, with a read of SCRATCH in the first
                                                  cycle, refused or answered 0, and CLOCK_STATUS
                                                  0x3. This is the top-level case of finding R6.
core_reset_alone        ``core_rst`` alone        A return frame cut by the reset ends with the
                                                  inverted FCS and is dropped. The rest as for
                                                  the PLL lock loss, with CLOCK_STATUS 0x1.
lane_reset_mid_frame    LANE_RESET of port 0      The reset hits the second of two frames. ABORT
                                                  and LANE_IN_RESET after the release, other
                                                  lanes run on, new epoch on port 0.
lane_reset_first_frame  LANE_RESET of port 3      A start frame in the first RXC cycle after
                                                  LANE_IN_RESET falls is lost, so its epoch is
                                                  not adopted until the host repeats it.
spi_cs_cut              CS_N high mid-transfer    Writes cut after 1 to 55 clocks leave SCRATCH,
                                                  LANE_RESET, a port address and INBAND_STATUS
                                                  alone. Reads cut after 4 to 63 clocks. SCLK
                                                  edges with CS_N high. Each next transfer works
                                                  from its first bit, and the lanes run on.
rxc_stop_one_port       RXC of port 1 stopped     ABORT reads reason 9, chunk 0 in the first cycle
                                                  after the lane reset ends. A start frame on the
                                                  restarted RXC is lost. RXC alive and link up
                                                  return, the other lanes run on.
inband_link_loss        In-band link of port 2    PORT_STATUS reads RXC alive, link down, out of
                                                  reset in the first cycle after the lane reset
                                                  ends, ABORT reason 9, link up again after the
                                                  PHY reports it, the other lanes run on.
tx_reset_mid_frame      ``tx_rst`` alone          The cut return frame is dropped by its host,
                                                  every port keeps its epoch and credit, later
                                                  frames are strict again and no frame is cut
                                                  after the event.
======================  ========================  ==================================================

After every board reset the board checks that ``phy_rst_n`` is low 500 ns
into the reset (the reset passes three oscillator cycles of synchronizer and
the PLL's reset first), stays low until ``core_rst`` falls after the reset
ends, and was low for at least ``POWER_ON_CYCLES`` oscillator cycles.

The board compares RX_FRAMES, DROPPED, TX_FRAMES and TX_CUT_SHORT of every
port with what the port's PHY model saw since the last core reset, because
only a core reset clears them. It reads them once the core is ready after a
core reset, after every lane reset and transmit reset, and at the end of every
case. RX_FRAMES lies between the host frames with a good FCS sent outside a
reset window and all of them, less the probe frames that a reset must lose.
TX_FRAMES lies between the good return frames and all return frames, those
sent before the hosts start included. Each reset since the core reset lowers
the lower bound by one, because an event in flight as a reset hits may be
lost. DROPPED is at most the frames received. TX_CUT_SHORT lies between the
cut-through frames and all frames that ended with the inverted FCS, those
that a reset cut below the minimum frame length included. The count is 0 in
every case without a reset, abort or stall that cuts a frame, so an underrun
fails the case (Transmit underrun). At the end of every case RGMII_STATUS
reads 0x1 on every port that received a frame, 0x3 on the port of
``edge_order_port1``, and 0 on a port that received none.

``edge_order_port1`` runs the DDR cell models of port 1 in the other edge
order (``+ddr_other_order``), receive and transmit, and the board writes
RGMII_CONTROL bit 0 of that port before the hosts start and after every core
reset. Its traffic is compared with the model like any other case.

Clocks and the PHY model
~~~~~~~~~~~~~~~~~~~~~~~~

Every clock edge is placed at an absolute time computed in real arithmetic
and rounded to the 1 ps precision only at that edge, so a drift of a fraction
of a picosecond per cycle is kept exactly over the run.

=====================  ======================================================
Clock                  Model
=====================  ======================================================
osc_clk                25 MHz x (1 + ``osc_ppm`` x 1e-6), first edge at 10 ns
RXC of port n          125 MHz x (1 + ``rx_ppmN`` x 1e-6), first edge at
                       5 + 1.37 n ns, so the ports start out of phase
tx_clk                 Made by the design's PLL model from osc_clk, held
                       low in reset and while unlocked. The testbench
                       measures TXC of port 0 over each stretch of
                       rising edges 6 to 10 ns apart, so that a stop or
                       an edge order change starts a new stretch, and
                       fails the run when TXC is more than 2 ppm from the
                       oscillator's offset, or ran fewer than 1,000
                       cycles.
=====================  ======================================================

The PHY model delays its RXC by the internal delay, so the data it drives
changes halfway between RXC edges, 2 ns before each edge at 125 MHz. The
rising edge carries RXD = data[3:0] and RX_CTL = RX_DV, the falling edge
RXD = data[7:4] and RX_CTL = RX_DV xor RX_ER. RX_ER is never asserted.
Between frames the PHY drives in-band status on both edges: RXD = 4'b1101
(full duplex, 1000 Mb/s, link up).

An ``F`` line is sent as seven 0x55 bytes, 0xD5, the line's bytes and the
FCS, after at least max(gap, 12) idle byte times. A corrupted FCS is the good
FCS with bit 8 inverted. An ``L`` line holds RXC low for the given time, then
restarts it at the model's rate.

The transmit side samples TXD and TX_CTL 2.0 ns after every TXC edge, which
models the PHY's internal delay on an edge-aligned TXC. A frame runs while
the rising-edge TX_CTL is high. TX_ER is the rising-edge TX_CTL xor the
falling-edge TX_CTL.

Board controller
~~~~~~~~~~~~~~~~

The SPI master uses mode 0, MSB first, at 25 MHz (20 ns half period), with a
CS_N-to-SCLK setup of 10 ns, 20 ns from the last SCLK fall to CS_N rising and
80 ns of CS_N high between transfers. Every transfer therefore runs at the
interface's minimum CS_N-to-SCLK setup and shortest SCLK period. MISO is sampled on the rising edge of SCLK. A read sends the
command and the address, then reads the answer byte during the 8 dummy
clocks and 32 data bits. A write sends 32 data bits after the address.

=======  ======  ==========================================================
Command  Value   Use in the testbench
=======  ======  ==========================================================
write    0x02    Register write, followed at once by a status command. A
                 write that the status reports as dropped is repeated, up to
                 20 times.
read     0x03    Register read. An answer byte of 0x5A (not ready) repeats
                 the read after 1 us, up to 20 times. Any other answer than
                 0xA5 or 0x5A fails.
status   0x05    Bit 0 is core ready, bit 1 a dropped request.
=======  ======  ==========================================================

=====================  ==================  ==================================
Address                Register            Use
=====================  ==================  ==================================
0x0000                 identity            Must read 0x44504601.
0x0001                 clock status        Must read 0b01 (locked, no lock
                                           lost), and 0b11 after a PLL lock
                                           loss.
0x0002                 lane reset          Bit n set then cleared for an
                                           ``R`` line.
0x0004                 in-band status      Written to 0xF and read back, again
                                           after every core reset.
0x000A                 scratch             Written before a core reset and by
                                           the SPI cut checks.
(n + 1) x 0x100 + 0    port n address,     Bits [15:0] hold address bits
                       high                [47:32].
(n + 1) x 0x100 + 1    port n address,     Address bits [31:0].
                       low
=====================  ==================  ==================================

These addresses sit only in ``tb/tb_pkg.sv``. The board sequence is: board
reset low for 1 us, a status command every 2 us until the core is ready (at
most 500), the identity and clock status reads, the in-band status write and
read-back, then the port addresses, then 10 us before the hosts start. Each
port's address is taken from the destination of the first frame in its host
file. When the register holds another value, the testbench writes the new
address, reads it back and prints both. The four ports share the SPI
master, and each lane reset holds it from the set to the clear.

The testbench sets ``POWER_ON_CYCLES`` of ``dpf_top`` to 64, because the full
count of 262,144 oscillator cycles would take 10.5 ms of every run. The
gate-level netlist is synthesized with the same override.

Host process
~~~~~~~~~~~~

Each port reads its host file line by line and runs it on its own process.

===========  ==================================================================
Line         What the testbench does
===========  ==================================================================
``F``        Sends the frame and waits until its last byte has left.
``D``        Counts the frame as lost, drives nothing.
``S e``      Waits for a return frame with the synchronized flag and epoch e.
             When 30 us pass without one, it sends the port's last start frame
             again, byte for byte.
``C n``      Waits until the latest synchronized frame's credit limit allows
             chunk n, modulo 65,536 over a window of 32,768.
``W ns``     Waits.
``R``        Pulses the port's lane reset bit over SPI and goes on in the
             first cycle after LANE_IN_RESET falls, so a frame that follows
             starts in the first RXC cycle after the reset.
``L ns``     Stops RXC for the time given.
``Q``        Waits until the expect lines of every chunk sent so far are
             answered, up to the last ``X`` line among them.
``K``        Requests the same lane reset as ``R`` without waiting. ``J``
             fails if the reset has already ended, because the next frame
             would then be late.
``U v``      Drives ``v`` as RXD[0] in every idle byte.
``A e a``    Marks the port as arrived at board event ``e`` with argument
             ``a``. When all four ports have arrived, the board runs the event
             (table below). Every ``A`` except ``cs_abort`` opens the reset
             window, like ``R`` and ``L``.
``B``        Waits until the board has run the event.
``P``        Waits for the end of the event's core reset and goes on in the
             same time step. It fails if the reset ended earlier.
``N e t``    Waits ``t`` ns and fails if a synchronized return frame of epoch
             ``e`` arrived, which means that the frame before was adopted.
``V o m v``  Reads port register ``o`` over SPI, and fails unless the value
             under mask ``m`` is ``v``.
``H o m v``  Starts the same read at once, holding SCLK low before its 24th
             edge until the port's LANE_IN_RESET falls, and raises that edge
             5 ns after. The host does not wait.
``Z``        Ends the reset window, allows one sequence gap in the next frame,
             and fails if a frame was cut after the event ended.
``O v``      Writes ``v`` to the port's RGMII_CONTROL[0] over SPI and reads it
             back, while the host goes on at once.
===========  ==================================================================

A frame that the model marks as sent inside a reset window, between ``A`` and
``B`` of a core reset event or between ``K`` and ``J``, and a frame followed
by ``N`` are driven on the wire but not given to the port model, and every
chunk in flight becomes an ``M`` line.

Every ``S``, ``C`` and ``Q`` wait fails after 2 ms (``+wait_timeout_ns``).
The transmit side is checked from the first idle TXC cycle after the hosts
start, so frames begun before that are not seen.
Blank lines and lines that start with ``#`` are skipped, and any other line
fails.

Checks
~~~~~~

A return frame is checked in this order. A frame that fails an early check is
not passed on.

=================================  ==========================================
Check                              Rule
=================================  ==========================================
Preamble and SFD                   Seven 0x55 bytes, then 0xD5.
Length                             At least 64 bytes from the destination
                                   address to the FCS, at most 2,100 bytes
                                   on the wire.
FCS and TX_ER                      The FCS matches and TX_ER is never
                                   asserted, except inside a reset window.
Inter-frame gap                    At least 12 byte times with TX_EN low,
                                   counted on the decoded bytes and,
                                   apart from them, on the rising TXC
                                   edges on which the PHY samples TX_EN.
Transmit edge order                A frame starts unshifted, with TX_CTL
                                   low on the falling TXC edge before its
                                   first rising edge with TX_EN, when
                                   RGMII_CONTROL[0] matches the port's
                                   output cells, and shifted by half a
                                   period otherwise. From an ``O`` line to
                                   100 ns after its write either is taken.
                                   A port with ``O`` lines must see a frame
                                   follow one in the other order within 13
                                   byte times, both ways.
Ethernet header                    EtherType 0x88B5. Source address equal to
                                   the destination of the port's host
                                   frames. On synchronized frames, the
                                   destination equal to the source of the
                                   last start frame.
Filter header                      Version 1, type 0x81 or 0x82, flags only
                                   in bits 0, 1 and 7, reserved bytes 0.
Page byte count                    At most 1,484 and within the frame. A
                                   frame of 60 bytes or more holds exactly
                                   30 + count bytes. A shorter payload is
                                   padded to 60 bytes with zeros.
Sequence number                    The previous one plus 1, modulo 65,536.
                                   Inside a reset window any value is taken.
Epoch                              A synchronized frame carries an epoch
                                   that the host proposed in a start frame.
Credit limit                       Never falls within an epoch, compared
                                   modulo 65,536 over a window of 32,768.
                                   Unsynchronized frames carry 0.
Synchronization                    The synchronized flag is never lost
                                   outside a reset window. Result frames
                                   always carry it.
Credit frame                       No page bytes and no chunk flags.
Chunk framing                      A chunk starts with the start flag and
                                   ends with the end flag, with the same
                                   chunk number and epoch in between, and
                                   never interleaves with another chunk.
Result stream                      Bit for bit equal to the ``X`` line of a
                                   good chunk, trailer included, with the
                                   trailer's rows and qualifying rows equal
                                   to the line's.
Aborted chunk                      For an ``X`` line with a nonzero status,
                                   only the trailer's status byte is
                                   compared.
Chunk order                        Chunks return in the order of the expect
                                   file. An ``M`` line may be skipped. An
                                   ``X`` line that is passed over fails.
                                   Every ``X`` line must be answered by the
                                   end of the run.
Latency                            At most 20 us, see below.
Unknown outputs                    No X on RGMII TX, PHY reset, MDC, link
                                   LEDs or flash CS_N from the status
                                   command that first reports the core
                                   ready, and no X (Z allowed) on IRQ_N,
                                   MDIO and flash DQ. Each group is
                                   reported once. MISO must be 0 or 1 whenever a
                                   read samples it.
Transmit clock                     TXC within 2 ppm of the oscillator.
=================================  ==========================================

A reset window opens when the port runs an ``R``, ``K``, ``L`` or ``U 0``
line, or an ``A`` line of any event but ``cs_abort``. It closes at the first
synchronized frame of another epoch (or the first synchronized frame at all,
when the port was not synchronized), or at a ``Z`` line. Inside it, a frame
with a bad FCS, TX_ER, a bad preamble or a short length is counted as cut
off, any sequence number is accepted, the synchronized flag may drop, an
unsynchronized frame may come from the address that a core reset restores,
a result frame without its chunk's start is dropped, and an open chunk is
dropped. A dropped chunk whose line is ``X`` fails.

An ``M`` line with a result (the same fields as ``X``) is compared when the
chunk arrives with status 0. An ``M`` line without one accepts any result.

Latency is measured on every chunk whose ``X`` line has status 0. It runs
from the end of the last byte of the host frame that carries the chunk end
flag to the first TX_EN of the chunk's first result frame that starts after
that moment. For a chunk of one host frame this is the first result frame.
For a longer chunk, result frames that answer earlier host frames may leave
before the last one ends, and they are not counted. The limit is 20 us and is
not adjustable.

Each port prints its figures at the end: frames sent, lost and repeated,
frames returned (result, credit, cut off), chunks good, aborted as expected
and lost as allowed, bytes compared, the mean and largest latency, and the
host's input rate. The input rate counts the page bytes of every chunk frame
from the start of the first chunk frame to the end of the last, in MB/s,
with the time spent in ``C`` waits. The
verdict line is ``TESTBENCH PASS at T us`` or ``TESTBENCH FAIL with N
failures at T us``. A run in which no chunk reached its end flag with a
matching expect line fails, so an empty case can never pass. A failing run ends with ``$fatal``, so its exit code is
non-zero. A run that reaches ``+timeout_us`` of simulated time fails.

Plusargs
^^^^^^^^

======================  ==========================================  ========
Plusarg                 Meaning                                     Default
======================  ==========================================  ========
``+case=DIR``           Stimulus folder                             ``.``
``+osc_ppm=F``          Oscillator offset                           0
``+rx_ppmN=F``          RXC offset of port N                        0
``+timeout_us=F``       Simulated time limit of the run             20,000
``+wait_timeout_ns=F``  Limit of every S, C and Q wait              2,000,000
``+start_repeat_ns=F``  Start frame repeat interval in S            30,000
``+drain_ns=F``         Time after the last host line ends          20,000
``+spi_half_ns=F``      SCLK half period                            20
``+spi_setup_ns=F``     CS_N-to-SCLK setup                          10
``+quiet``              Print failures and the summary only
======================  ==========================================  ========

Gate-level smoke test
~~~~~~~~~~~~~~~~~~~~~

The gate-level smoke test runs the top-level testbench's ``smoke`` case on the
netlist that ``synth_ecp5 -nowidelut`` makes of the whole design. You start it
with ``python3 scripts/run_tb.py --gate --sim icarus``. There is no lane-count
parameter in the RTL, so the netlist always holds all four lanes. Icarus gives
the four-state run that the release needs, and Verilator
(``--gate --sim verilator``) gives a two-state run of the same netlist.

Flow
^^^^

The runner takes these steps, and each one that cannot run fails the case:

1. The cell check synthesizes ``ram_sdp`` at 16K x 1 and at 512 x 36 with
   ``synth_ecp5 -nowidelut`` and runs ``ecp5_cells_check`` in Icarus. It must
   print ``CELL CHECK PASS``.
2. The design is synthesized and written with ``write_verilog -noattr``.
3. The netlist is compiled with ``-DGATE_LEVEL -DNO_INCLUDES`` against
   ``tb/ecp5_cells.sv``, the yosys ``ecp5/ccu2c_sim.vh`` and a copy of the
   yosys ``ecp5/common_sim.vh`` that the runner writes into the build folder
   without its ``TRELLIS_FF`` module.
4. The ``smoke`` case runs and passes only on ``TESTBENCH PASS``.

Every step is cached by a hash of its inputs' content, so a rerun with the
same RTL skips the cell check and the synthesis.

=================================  =================  =======================
Step                               Time               Cached by
=================================  =================  =======================
Cell check                         22 s               models, ``ram_sdp``,
                                                      library, tool versions
Synthesis of the whole design      550 to 575 s       RTL content, yosys
Icarus build of the netlist        50 to 80 s         every source
Icarus run of ``smoke``            900 to 1,200 s     not cached
=================================  =================  =======================

Cell models
^^^^^^^^^^^

``tb/ecp5_cells.sv`` models the cells that the yosys library lacks or declares
only as a black box, and it replaces the library's ``TRELLIS_FF``.

==========  ===================================================================
Cell        Model
==========  ===================================================================
DP16KD      1,024 words of 18 bits, loaded from ``INITVAL_00`` to
            ``INITVAL_3F`` as yosys fills them. Widths of 1, 2 and 4 bits use
            AD13 to AD0, AD13 to AD1 and AD13 to AD2 and skip bits 8 and 17 of
            the word. 9 bits use AD13 to AD3. 18 bits use AD13 to AD4 with byte
            enables on AD1 and AD0. 36 bits use AD13 to AD5, with byte enables
            on ADA3 to ADA0, port A's pins as the low half and port B's as the
            high half. A port works only while its CS2 to CS0 equal its
            ``CSDECODE``. Synchronous and asynchronous output reset clear the
            output. ``REGMODE`` other than ``NOREG`` stops the run.
TRELLIS_FF  The library's flip-flop without generate blocks, in every
            ``CEMUX``, ``CLKMUX``, ``LSRMUX``, ``SRMODE``, ``REGSET`` and
            ``LSRMODE``. The library's version makes Icarus take about 19
            minutes to elaborate the netlist.
EHXPLLL     CLKOP feedback path only.
IDDRX1F,    Behavioural, in either edge order (below). The RTL run reads
ODDRX1F     the same models, because ``rgmii_rx`` and ``rgmii_tx``
            instantiate the cells in simulation too.
DELAYG      A transport delay of the mode's code in steps of an assumed 25 ps,
            0.975 ns for ``SCLK_CENTERED``.
==========  ===================================================================

Edge order
^^^^^^^^^^

The IDDRX1F and ODDRX1F models run in order 0 (Q0 the rising sample, D0 the
high phase of SCLK) unless their parameter ``EDGE_ORDER`` is 1, or their
instance path contains the text given by the plusarg ``+ddr_other_order``. In
order 1, Q0 holds the falling sample and Q1 the rising sample after it, and D0
drives the low phase. Give ``+ddr_other_order=lane[1].`` to run port 1 in the
other order in both directions, and write RGMII_CONTROL[0] = 1 for that port,
so that its transmit side matches. Each model also keeps the choice in its
variable ``other_order``, which a testbench may change by hierarchical
reference between frames. The MAC unit testbench runs in both orders.

The port testbench samples TX_CTL and TXD 2 ns after each TXC edge, as the
PHY does with its internal delay. A byte is the rising sample and the falling
sample after it. When RGMII_CONTROL[0] does not match the output cells, TXC
rises half a period late, and a byte is the falling sample and the rising
sample after it. The testbench tells the two apart at each frame start from
TX_CTL on the falling edge before the first rising edge with TX_EN, so it
follows an order change from the frame at which MAC TX takes it.

``TRELLIS_DPR16X4`` comes from the library unchanged. yosys gives a
distributed RAM without an initial value ``INITVAL`` of all x, so it reads
unknown in Icarus until it is written, and 0 in Verilator.

Cell check
^^^^^^^^^^

=====================================  ========================================
Part                                   Pass condition
=====================================  ========================================
16K x 1, pins as yosys maps            Every address written twice with
``ram_sdp``                            different patterns reads back its own
                                       bit.
16K x 1, one address pin at a time     Only the address with that one pin set
                                       reads 1, for each of the 14 pins.
512 x 36, pins as yosys maps           Every word written twice reads back.
``ram_sdp``
512 x 36 byte enables                  Writing one 9-bit byte changes only
                                       that byte, for each of the four.
Synthesized ``ram_sdp`` against its    20,000 cycles of random traffic, half
RTL                                    of it on 16 addresses so that reads
                                       meet writes. A word that the RTL never
                                       wrote (unknown there, 0 in the block
                                       RAM) is not compared.
``TRELLIS_FF`` against the library's   48 modes, 100,000 random input steps
                                       including unknown values, outputs equal
                                       with ``!==``.
=====================================  ========================================

The check fails on a DP16KD model that drops AD13 in the 1-bit mode, takes the
36-bit word address from AD12 to AD4, or swaps byte enables 2 and 3, and on a
``TRELLIS_FF`` whose asynchronous reset acts synchronously. It does not see
the order of bits inside an 18-bit word for the narrow widths, because every
block RAM in the design uses one width on both ports and has no initial
value.

Board reset on the synthesis reading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/board_reset/run.sh`` runs the ``board_reset_status`` sequence in Icarus
on the RTL as synthesis reads it: ``SYNTHESIS`` defined, the EHXPLLL model
and the other cells of ``tb/ecp5_cells.sv``, and ``POWER_ON_CYCLES`` 64. Its
testbench, ``board_reset_tb``, drives the oscillator, every RXC with idle
in-band status, and the SPI master at 25 MHz. It takes about 12 s, so CI runs
it as the check ``board-reset``.

=========================================  ==================================
Step                                       Checked
=========================================  ==================================
Power-up                                   Status 0x1, a SCRATCH write
                                           accepted and read back
``board_rst_n`` low for 8 us               ``phy_rst_n`` 0000 after 500 ns
Status, write of 0xCAFE0001, status        Answers 0xA5, status 0x0, then
(from 200 ns into the reset)               0x2 (drop flag, not ready)
``board_rst_n`` high, core ready           ``phy_rst_n`` fell within 500 ns
                                           of the reset, rose no earlier
                                           than ``core_rst`` fell, was low
                                           for at least 64 oscillator
                                           cycles, and is 1111. SCRATCH
                                           reads 0 with answer 0xA5.
=========================================  ==================================

The EHXPLLL model, like the device, holds its outputs low in reset, so no
clock edge sets a reset synchronizer at power-up. The model therefore leaves
LOCK unknown for the first picosecond, and the behavioural PLL raises its
lock for that picosecond, so that every reset synchronizer sees an edge on
its asynchronous input and starts in reset, as the device's flops do after
configuration.

Source list check
~~~~~~~~~~~~~~~~~

``make lint`` ends with ``scripts/check_hierarchy.py``, which elaborates
``dpf_top`` in Verilator (``--json-only``) once plain and once with
``SYNTHESIS`` defined, and fails on every module declared in the source list
that neither reading keeps under ``dpf_top``, because the requirements allow
no dead code. ``tests/flow/test_check_hierarchy.py`` shows it failing on a
dead module, on a module that only the ``SYNTHESIS`` reading uses when that
reading is left out, on a missing file and on a missing top.

Limits
~~~~~~

* The MDIO line has a pull-up but no PHY register model. The flash pins are
  checked for unknown values in every case, and by the flash model's
  protocol checks in the flash cases.
* The PHY model never asserts RX_ER and never drops link through in-band
  status. Link loss is modelled only by stopping RXC.
* Only port 0's TXC is measured against the oscillator.
* A start frame repeated by the ``S`` wait carries the sequence number it had
  the first time.
* A board reset, a loss of PLL lock and a core reset in mid-traffic run in
  ``board_reset_in_traffic``, ``board_reset_status``, ``pll_loss_in_traffic``
  and ``core_reset_alone``. The review case of a core reset after an odd
  number of writes runs in the management unit testbench only.
* The host's input rate counts page bytes only. A full host frame carries
  1,468 page bytes in 1,522 byte times (with the 12-byte gap), so a port at
  line rate shows 120.6 MB/s at 0 ppm.

Flash
-----

The flash side is checked with a behavioural flash on the configuration
pins, a dual-boot model that decides which image the device would load, and
board controller tasks that drive the flash registers over the management
SPI. The images are synthetic, so no bitstream is needed in simulation.

Flash model
~~~~~~~~~~~

``tb/flash_model.sv`` is a 16 MB SPI NOR flash with 4 KB sectors and
256-byte pages in mode 0. It keeps only the sectors that have been written.

=======  =====================  ==============================================
Command  Name                   Model
=======  =====================  ==============================================
0x03     Read                   Streams from the address on, wrapping at the
                                end of the flash.
0x06     Write enable           Sets WEL when CS# rises after exactly one byte.
0x02     Page program           Needs WEL. Starts only when CS# rises on a byte
                                boundary after at least one data byte. Data
                                wraps inside the page and is ANDed into it.
0x20     Sector erase           Needs WEL. Starts only when CS# rises after
                                the fourth byte.
0x05     Read status register   Streams {WEL, WIP} in bits 1 and 0. The only
                                command taken while WIP is 1.
0x9F     Read JEDEC ID          0xEF, 0x40, 0x18 (assumed part).
=======  =====================  ==============================================

WIP stays 1 for the page program time (0.7 ms) or sector erase time (45 ms),
the assumed data-sheet figures of the Filter interface document. The plusargs
``+flash_program_us=F`` and ``+flash_erase_us=F`` shorten them, and the CI
cases run with 20 us and 200 us. Every rule below that is broken prints a
``flash FAIL`` line and fails the run:

* a command other than 0x05 while WIP is 1, an unknown command, a program or
  erase without WEL, and any program or erase of the golden image or the jump
  table;
* CS# falling or rising while SCK is not low, and an SCK edge within 5 ns of
  CS# falling;
* DQ0 changing within 5 ns before or after a rising SCK edge, or unknown at
  that edge;
* an SCK period below 20 ns (50 MHz), CS# high for less than 40 ns, and WP#
  or HOLD# not high during a command.

The 5 ns, 20 ns and 40 ns figures are assumed and stand for the chosen part's
data sheet. DQ1 changes 6 ns after each falling SCK edge.

The model can copy its array for the dual-boot model at any time. A sector
erase or page program in progress is then left as a power loss would leave
it: the erase has set a random subset of the sector's zero bits, and the
program has cleared a random subset of the bits it clears
(``+flash_seed=N`` picks the draw).

Dual-boot model
~~~~~~~~~~~~~~~

``tb/boot_model.sv`` reads the copied array as the device is assumed to at
power-up: the primary at 0x000000, and when that fails, the jump command in
the last 256 bytes and the golden image it points to. An image passes when
its comment section is followed by the preamble 0xFFFFBDB3, its device ID is
the LFE5U-85F's and every CRC16 matches, up to the DONE command. The rule and
its sources are in the specification, section Flash update and dual boot.
``make_image`` builds the synthetic images: a real comment section, preamble,
the commands of an uncompressed bitstream and frames of 142 bytes with their
CRC16, but only 8 to 29 frames of pseudo-random data instead of 13,294. The
boot model accepts any frame count, which the device would not. One process
of the testbench, ``boot_server`` in ``tb/flash_board.svh``, runs the boot
model for every power-loss point in turn, so that Verilator builds its code
once instead of at every place that asks for a boot.

The same rule is written in Python in ``scripts/check_flash_image.py``, which
the flash image flow runs on real bitstreams.

Board controller tasks
~~~~~~~~~~~~~~~~~~~~~~

``tb/flash_board.svh`` is included in ``dpf_tb``. It places the flash model
on ``flash_cs_n``, ``flash_dq`` and the design's ``flash_sck`` net, and runs
the scenario that ``+flash=NAME`` names once the hosts have started. The
board sequence waits for the scenario before it ends the run. Each register
access takes the SPI bus with ``spi_acquire`` and gives it back, so lane
resets and traffic go on. A page buffer fill sends the 64 writes and then one
status command, and repeats the fill if the drop flag is set.

Before the hosts start, the flash holds the golden image (8 frames) at
0x400000, the jump command at 0xFFFF00 and an old primary (12 frames) at 0.
The new primary has 29 frames (4,314 bytes), so its update has 19 steps: two
sector erases and 17 page programs in the order of the specification. The
run record "Flash verification" gives the wall time of each case.

Flash cases
~~~~~~~~~~~

Each case runs the ``flash_traffic`` or ``flash_late_traffic`` model case,
whose chunks on all four ports are compared with the model as in every other
case, while the scenario writes the flash.

=================  ==================  ==================================================
Case               Scenario            Checks
=================  ==================  ==================================================
flash_update       ``+flash=update``   The full update with traffic on all four ports.
                                       A power loss is modelled before the update, after
                                       each of its steps, inside the erase of the first
                                       and of the second sector, inside the program of
                                       the second sector's page and inside the program
                                       of the header page. Every one boots the golden
                                       image, and the end boots the new primary. The
                                       flash then holds exactly the new image, the golden
                                       image and jump table are unchanged, and a read of
                                       the first page returns it.
flash_board_reset  ``+flash=           A board reset inside the erase of the second
                   board_reset``       sector, after which the update resumes at that
                                       erase while the cut erase still runs in the flash,
                                       and a board reset inside the data bytes of a page
                                       program, which the flash must not start, after
                                       which the update restarts. At each reset CS# is
                                       high within 100 ns, FLASH_STATUS and FLASH_ADDRESS
                                       read 0 afterwards, and a power loss there boots the
                                       golden image. The ports are idle until the update
                                       is done, then carry traffic.
flash_protection   ``+flash=           Program and erase of the first and last page and
                   protection``        sector of the golden image, and of the jump table,
                                       each refused with FLASH_STATUS bit 2 alone, no
                                       CS# activity and no change in the flash. Program
                                       and erase of the last primary and user sectors are
                                       accepted. Reads of the golden image at 0x400123
                                       and across the end of the flash, read ID, command
                                       values 0 and 5 to 7, and during an erase: a
                                       command (rejected, bit 3), a buffer write (ignored,
                                       bit 3), a buffer read (0, bit 3) and an address
                                       write (taken, the erase keeps its address).
=================  ==================  ==================================================

The board resets are placed while SCK is low, because a reset with SCK high
raises CS# before SCK falls, which the unit testbench below reports. The
flash model starts checking the pins once CS# is high after time 0, so the
random power-up values of the design's flops before its reset are not taken
for a command.

These parts of the flash rules are not run at the top level: the 2^27-cycle
time-out (1.34 s of simulated time), a FLASH_STATUS read in the cycle that a
command ends, and a core reset alone. The unit testbench covers the first and
the last. Icarus and the gate-level run compile the flash model but run no
flash case, and the netlist keeps no ``flash_sck`` net, so the gate-level
testbench ties the model's SCK low.

Unit testbench
~~~~~~~~~~~~~~

``tb/unit/flash/run.sh`` runs two testbenches in Verilator and compiles them
in Icarus. ``tb_flash_model`` checks the flash and dual-boot models on their
own, including that each protocol rule above fails once on a bad input and
that a cleared preamble or frame byte, or a page in mid-program, makes the
primary fail. ``tb_flash_controller`` drives the controller's register
strobes directly, with the time-out cut to 2^14 cycles:

* read ID, program, unaligned read and erase, with FLASH_STATUS after each;
* protection at 0x3FFF00, 0x400000, 0x7FFFFF, 0xFF0000 and 0xFEFF00;
* a command, a buffer write and a buffer read while busy, and an address
  write while busy;
* a command in the last busy cycle (rejected) and in the first idle cycle
  (taken), found from two identical runs from reset;
* a time-out, and a write of 1 to bit 4 one cycle before, in and after the
  cycle of the time-out;
* a command after a time-out, which must wait for the flash;
* a core reset at 80 points across a page program: CS# high in the next
  cycle, FLASH_STATUS and FLASH_ADDRESS 0, the page holding 0xFF or its data
  in every byte, and the next command waiting for a program that the flash
  started.

Flash image check
~~~~~~~~~~~~~~~~~

``make flash-image`` runs ``flow/flash_image.sh`` on two bitstreams
(``PRIMARY_BIT`` and ``GOLDEN_BIT``, both the committed seed's bitstream by
default) and writes ``build/flash/dpf_flash.bin``. ecpmulti 1.4 places the
golden image after its first input and stops with ``std::out_of_range``
(``map::at``) when no ``--address`` is given, so a single primary with a
golden image cannot be made directly. The flow gives a second input at
0x800000, then blanks the user area. ``scripts/check_flash_image.py`` then
checks the flash map: a preamble in the first sector of each image region,
every CRC16 of both bitstreams, the device ID, the jump command in the jump
table pointing at 0x400000 and a blank user area.
``tests/flow/test_flash_image.py``, which CI runs with the other flow-script
tests, builds two bitstreams of an empty LFE5U-85F design with ecppack, runs
the flow on them and shows that the check fails on a flipped frame bit, a
removed preamble, a jump to 0x500000, a byte written in the user area and a
file shorter than the flash.
