Dictionary predicate filter specification
=========================================

The filter has four lanes, one per gigabit RGMII port, and a management block
that the board controller reaches over SPI. A lane receives column chunks in
the framing of the Filter framing document, evaluates the chunk's predicate
over its sorted dictionary into one of two bitmap buffers, looks every row's
code up in that bitmap and returns a selection vector and the qualifying-row
count on the same port. The lanes share only the clocks, the transmit clock
domain and the management block.

Rates and margins
-----------------

A host frame carries the 16-byte filter header and at most 1,468 page bytes,
so its payload is 1,484 bytes and it occupies 1,522 byte times on the wire
with its Ethernet header, FCS, preamble and gap. A port therefore delivers at
most 1,468 / 1,522 x 125 MB/s = 120.6 MB/s of page bytes. The architecture's
figure of 119.3 MB/s divides by the 1,538 byte times of a 1,500-byte payload,
which a host frame never has, so this specification uses 120.6 MB/s. The core
clock is 100 MHz, and every unit behind the parser must run faster than the
input, with no unit below a margin of 1.45.

=========================================  ============  =================  ======
Load on one lane at line rate              Need          Capacity           Margin
=========================================  ============  =================  ======
Page bytes into the parser                 120.6 MB/s    4 bytes per cycle  3.32
Lookups, 1-bit codes, low-code register    965 M/s       16 per cycle       1.66
Lookups, 4-bit codes                       241 M/s       8 per cycle        3.32
Lookups, 7-bit codes, N over 32,768        138 M/s       2 per cycle        1.45
Lookups, 16-bit codes, N = 65,536          60 M/s        2 per cycle        3.32
Run records of 2 bytes                     60 M/s        1 per cycle        1.66
Dictionary bytes into the evaluator        120.6 MB/s    2 bytes per cycle  1.66
Level groups of 64 rows, half NULL, 1-bit  551 M rows/s  914 M rows/s       1.66
Level groups of 64 NULL rows               772 M rows/s  1,280 M rows/s     1.66
Level walk, groups of 64 rows, 1-bit       120.6 MB/s    170.5 MB/s         1.41
Level walk, groups of 1 to 64 rows, 1-bit  120.6 MB/s    125.0 MB/s         1.04
Level walk, NULL runs                      120.6 MB/s    138.6 MB/s         1.15
Level walk, records of 1 or 2 bytes        120.6 MB/s    78.5 MB/s          0.65
Result bytes of 1 and 2-bit pages          125 MB/s      180 MB/s           1.44
Return page bytes                          as input      1,484 per frame    0.9997
=========================================  ============  =================  ======

The level groups rows are the encoder's expansion (Level groups) and the
level walk rows the unpacker's walk of nullable pages of 1-bit codes, measured
in the lookup unit testbench (Rates). Every mix of level records stays below the
margin of 1.45, and records of 1 or 2 bytes stay below line rate, because
they give more than the one selection item a cycle that the stream carries.
The result bytes row is the lookup path's slowest page shape at full input
rate, 2-bit pages of 5 to 8 rows whose body spans two frame words, against the
wire that a cut-through frame fills (Lookup path, Rates). It is 0.01 below the
margin of 1.45, because such a page's four words and the cycle its last word
spends in the input register leave no cycle to save.

The unpacker reads at most 32 input bits per cycle, so codes of w bits give
min(16, floor(32 / w)) lookups per cycle before the bitmap layout limits them
to R. Pages of 6 bits or fewer are gathered from the 64-bit low-code register,
16 per cycle for any N, so only widths of 7 bits and more can see R = 2.

The evaluator starts every entry on a fresh cycle and spends max(1, ceil(b /
2)) cycles on an entry of b bytes, a string's length byte included. Strings of
one or more bytes therefore run at 1.5 bytes per cycle or better (150 MB/s,
a margin of 1.24 for 2-byte strings, and 1.66 from 3-byte entries on). An int8
dictionary runs at one byte per cycle, below line rate, but it holds at most
256 entries, which the 4 KB entry FIFO absorbs.

The return side carries up to 1,484 page bytes in a frame of 1,538 byte
times, against 1,468 page bytes in 1,522 byte times on the host side. A
chunk's result stream is never longer than its input stream (Filter framing,
Result stream), and for 1-bit codes it is as long, less 4 bytes per result
page header and the predicate and dictionary pages. The return side then needs
1,538 / 1,484 = 1.03639 byte times per page byte against the input's
1,522 / 1,468 = 1.03678, so it has 400 ppm in hand, not the 1.1% that the plan
derived from the payload sizes alone. That covers the 200 ppm of drift with
the host at +100 ppm and tx_clk at -100 ppm, which the full-length 1-bit run
measures. Until commit cd476c2 MAC TX left a gap of 13 byte times, which made
the return side 270 ppm slower than a single page of 1-bit codes (the run
record "Return latency"). The MAC unit testbench now checks that back-to-back
frames leave exactly 12.

Cut-through frames
~~~~~~~~~~~~~~~~~~

The results of bit-packed pages of 1 and 2-bit codes leave in cut-through
frames (type 0x83), each ending with the result bytes that one run of one host
frame owns (Filter framing, Cut-through pages). In a host frame of such pages
alone, a cut-through frame carries no more result bytes than its host frame
carries page bytes, and its filter header is 4 bytes shorter, so it is shorter
on the wire by at least 4 byte times. The one exception is a host frame that
begins with a page header's last byte, which owns all 8 result header bytes and
so up to 7 bytes more than it carries. The header's first 11 bytes then own
nothing in the frame before, so over consecutive host frames the cut-through
frames still save at least 4 byte times each, and the wire is never more than 3
byte times (24 ns) behind:

=================  ==================================================  ========================
Frame              Overhead in byte times                              Wire time, n page bytes
=================  ==================================================  ========================
Host frame         8 preamble, 14 Ethernet, 16 filter, 4 FCS, 12 gap   n + 54, at least 84
Cut-through frame  8 preamble, 14 Ethernet, 12 filter, 4 FCS, 12 gap   m + 50 with m <= n,
                                                                       at least 84
=================  ==================================================  ========================

A full host frame of 1,468 page bytes takes 1,522 byte times, and its
cut-through frame at most 1,518, or 1,525 when it owns the 7 bytes of the
header before it. The 4 byte times are 2,628 ppm of the host
frame, against 200 ppm of drift (0.3 byte times a frame), so a line-rate chunk
of 1 and 2-bit pages builds no queue. The margin holds from 34 page bytes up.
Below that both frames are padded to the 84 byte times of a minimum frame:
from 30 to 33 page bytes the margin is n - 30 byte times, and below 30 it is
0. A host that sends frames of fewer than 34 page bytes at line rate can
therefore build a queue at the drift rate, 0.55 us over the 4,096 frames of
one chunk. Hosts fill their frames, as the 1,468-byte limit intends.

Host frames with pages of both kinds
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host frame may hold cut-through pages and other data pages in any order.
If each of its runs left in a frame of its own, with the other page's results
in a result frame between them, one split would cost a padded result frame
and a second cut-through frame, 134 byte times or more, against the 4 in hand.
One split in every host frame would then need about 1,627 byte times per host
frame of 1,522. The parser therefore marks every run of a host frame but its
last as held (Parser, Cut-through lengths). The framer takes a held run into
the open result frame as ordinary page bytes, and the frame's last run turns
the open result frame into its cut-through frame when both fit in 1,476 page
bytes (Selection encoder and return framer, Cut-through frames). The open
result frame is otherwise closed only when it is full, at the chunk end, and
early, when the wire is about to run dry. An early close does not start while
the frame holds cut-through bytes, and the cut-through bytes taken while one is
pending leave in the early frame.

Take two host frames h0 < h1 whose last runs end cut-through frames, with k =
h1 - h0 and no such run in the host frames between them. The result bytes
between those two runs in the stream, R of them, come from the pages that
follow h0's run, so R is at most the page bytes of the k host frames plus the
header bytes, at most 11, of a page that starts in h0 after its run, less 4
for every page header, because no result page is longer than its input page
(Filter framing, Result stream). They leave in f result frames closed full and
then either the cut-through frame alone or, when the open frame and the run do
not fit, one result frame and the cut-through frame. The framer judges the
room a cycle ahead with 4 bytes spare, so the second form needs
1,472 x (f + 1) < R < 1,468 x k + 8, so f + 1 < k, and the k host frames give
at most k frames on the wire in either form. Each frame carries no more
overhead than a host frame, 54 byte times, and the cut-through frame 4 fewer.
Summed over consecutive stretches every page byte is counted once, so the
return needs at least 4 byte times less than the input for every cut-through
frame, as in the table above. Because 1,472 is more than 1,468 + 7 - 4, one
host frame's results always fit in front of its last run. The limit stays 8
bytes short of the 1,484-byte page limit, so that turning the open frame never
meets a close at the page limit.

Early closes add a frame only when the wire would otherwise run dry, and the
wire wins its overhead back at 4 byte times per cut-through frame. Host frames with no cut-through byte between two runs
return their results in full result frames while the wire is busy, at the
400 ppm margin of the table. Nullable pages are outside this argument,
because the level walk of records of 1 or 2 bytes is slower than the input
(the level walk rows above), and a host frame that holds one sends its
cut-through frame only when the walk has made the nullable page's results.

Chunk frame limit
~~~~~~~~~~~~~~~~~

Nullable pages are store-and-forward in this release, because the parser
cannot tell their result length before the unpacker has walked their level
records. Their results can be as long as their input (Filter framing, Result
stream), and a line-rate chunk of nullable 1-bit pages keeps the wire as busy
as release 1.0's 1-bit chunks did. Early frames spend the 400 ppm in hand
above, so with the host 200 ppm fast the queue of such results grows at up to
200 ppm of the chunk's length. A chunk spans at most 4,096 host frames,
which caps that growth at 4,096 x 12.176 us x 200 ppm = 10.0 us per chunk.
The limit is no lower because a chunk must hold a dictionary of 65,536
strings of 64 bytes, 4.3 MB or about 2,900 frames, and its data pages. The
limit does not stop a host from sending such chunks back to back, and a short
chunk behind a long line-rate chunk of nullable 1-bit pages waits as in
release 1.0 (Latency).

Latency
-------

A selection vector must begin to leave within 20 us of the end of its chunk's
last frame. The worst case is a chunk whose whole string dictionary and its
only data page arrive in that last frame, with the IN-list's 16 refills in its
last entries.

==================================================  =========
Step                                                Worst case
==================================================  =========
RX FIFO commit, crossing and parser backlog         1.6 us
Evaluation of 1,468 dictionary bytes                7.3 us
16 string refills of 19 cycles and the probe lag    3.3 us
Gather, encoder and frame close                     0.5 us
Start of the result frame in the TX FIFO            0.1 us
Credit frame already on the wire                    0.7 us
Total                                               13.5 us
==================================================  =========

The RX FIFO is store-and-forward, so the parser starts on the last frame only
when it has arrived whole. MAC TX starts every frame once its first words are
in the TX FIFO, and the copy runs at 4 bytes a cycle against the wire's 1.25,
so the copy overlaps the wire. Release 1.0 waited for the whole frame, 3.7 us
for 1,484 bytes, which gave 17.1 us. A credit frame is
sent only after 100 us of transmit idleness, so at most one (84 byte times) can
stand in the way. The probe lag is at most 20 cycles (IN-list probe). With 512
IN integers the steps take 2.6 us instead of 3.3 us. The evaluator unit
testbench measures 367 cycles from ``layout_valid`` to ``done_valid`` for a
chunk whose 64-byte last entry takes all 16 refills and is decided by its last
byte, 304 of them in the refills (the run record "Evaluator IN-string refills
over their latency budget", commit 22bd632). The input stages of the parser
and of the lookup path add one cycle each, 20 ns in all, which is below the
rounding of the table.

A chunk whose last frame holds 1,468 bytes of 7-bit codes against a
dictionary of over 32,768 entries spends 8.4 us in the gather instead, 10.6 us
in all. The testbench measures the latency of every chunk.

Results of the previous chunk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table leaves out the previous chunk's result frames. Chunks never
interleave on the return side, so chunk n + 1's first frame leaves only after
chunk n's last one. This matters when chunk n carries 1-bit codes at line rate,
because its results are then as large as its input and the wire is busy for
almost all of the chunk. Let T be the end of chunk n's last host frame and T'
that of chunk n + 1 (T' - T is 1.016 us for a 73-byte chunk).

Result frames close early whenever the wire is about to run dry (Selection
encoder and return framer, Return frames), so the wire starts on chunk n's
results 1.177 us after its first host frame ends and then stays busy until
its last result frame is sent. A chunk of k frames of 1-bit codes returns
about 1,463.4 page bytes per host frame in f frames, and a frame of n page
bytes takes n + 55 byte times with its gap, so chunk n + 1's frame starts at

   T - 12.176 x (k - 1) + 1.177 + 0.008 x (1,463.4 x k + 55 x f) + idle
   = T + 13.353 - 0.469 x k + 0.44 x f + idle    (in us)

where idle is the time in which the wire waits for a copy. Its latency is that
less T', and the testbench sees the frame 16 ns later at the pins. With one
frame per 1,463 page bytes the latency would be 13.2 us less T' - T for k = 5,
and every frame that the early close adds costs 0.44 us. The table below holds
the terms and the result of the case ``latency_after_line_rate`` on commit
70ec892 (run record "Return latency").

=====  ===============  ===========  ===========  =========  =========  =========  ==========
Port   First chunk      Second       f, frames    idle       T' - T     Derived    Measured
                        chunk        of chunk n   (us)       (us)       (us)       (us)
=====  ===============  ===========  ===========  =========  =========  =========  ==========
0      1-bit, 5 frames  73 bytes     15           0.488      1.016      17.097     17.097
1      1-bit, 5 frames  293 bytes    15           0.480      2.776      15.329     15.320
2      4-bit, 5 frames  73 bytes     23           not busy   1.016                 5.270
3      1-bit, 5 frames  1,468 bytes  15           0.528      12.176                5.981
=====  ===============  ===========  ===========  =========  =========  =========  ==========

The frame counts and idle terms come from the frame close and MAC TX start
times of the same run. On the release commit e70a76b, whose MAC TX leaves the
12-byte gap, the case measures 17.585, 15.832, 5.278 and 6.013 us (the run
record "Full-length runs"), and the formula was not refitted to it. The derived figures include the 16 ns to the pins. The
wire carries results of 4-bit codes in a quarter of their input time, so port
2's results of chunk n are sent before chunk n + 1 is ready, and port 3's full
last frame takes longer to gather than chunk n's results take to leave.

In release 1.0 the bound did not hold for longer chunks of 1-bit codes. Each
pause between host frames let the wire catch up and started a run of early
frames, whose overhead the wire won back only at its 400 ppm margin, and the
last frame of chunk n closed 7.7 us after T (the gather), was copied in 3.7 us
and took 12.3 us on the wire, so chunk n + 1 waited until 23.7 us after T. The
same run record measures the sequence with longer first chunks (one 73-byte
second chunk on every port).

=======================  ==============  ==============
First chunk, 1-bit       Commit f18b461  Commit 70ec892
=======================  ==============  ==============
5 frames                 27.705 us       17.097 us
12 frames                27.761 us       20.305 us
24 frames                27.856 us       22.856 us
40 frames                27.982 us       24.318 us
80 frames                28.301 us       26.477 us
=======================  ==============  ==============

Behind cut-through results
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 sends the results of 1 and 2-bit pages in cut-through frames
(Selection encoder and return framer, Cut-through frames), so a host frame's
results leave while they are made. Let chunk n be any number of line-rate
host frames of 1-bit pages, its last frame ending at T. Its cut-through frame
opens when the parser has walked that frame and the first result byte is
there, and the short chunk's first result frame follows the long chunk's
trailer:

==============================================================  ==============
Step                                                            After T
==============================================================  ==============
RX FIFO commit and crossing                                     0.1 us
Parser walk of 1,468 page bytes at 3.85 bytes a cycle           3.8 us
Entry into the framer, open, header words, MAC TX start         0.1 us
Cut-through frame on the wire, at most 1,475 + 50 byte times    12.2 us
Trailer frame of chunk n, 84 byte times                         0.7 us
Total, start of chunk n + 1's first result frame                16.9 us
==============================================================  ==============

The walk rate is the parser unit testbench's figure for full frames, frame
headers included. Three
facts keep every other wait out of the sum:

* The wire is free when the frame opens. The previous cut-through frame
  opened 12.176 us earlier after the same walk and, over consecutive frames,
  is at least 4 byte times (32 ns) shorter than that spacing, against 2.4 ns
  of drift a frame, so no queue builds, whatever the number of frames (Rates
  and margins, Cut-through frames). One frame can be up to 3 byte times
  longer than the spacing, which the table's 1,475 bytes cover.
* The frame never runs dry. The encoder waits at the framer until the frame
  opens, and the lookup path then works from a data FIFO that already holds
  the whole host frame. It makes at least 1.8 result bytes a cycle for every
  page shape, 2-bit pages of 5 to 8 rows being the slowest, and 2 bytes a
  cycle on long pages (Lookup path, Rates), against the wire's 1.25. A full
  host frame of long pages is written in 7.3 us. This also needs the lookup
  path to make the host frame's last result bytes without waiting for the
  next host frame's bytes, also when the frame ends inside a group of 16
  codes.
* The trailer frame waits 40 cycles after the cut-through frame's last word,
  which is written 4.8 us before the wire is done with the frame, and the
  short chunk's own frame closes long before, unless its own steps (table
  above) take longer.

The latency of chunk n + 1 is 16.9 us less its own time on the wire: 16.2 us
behind a minimum-size host frame (0.672 us), 15.9 us for a 73-byte chunk
(1.016 us). With 2-bit pages the cut-through frame takes 6.3 us on the wire,
so chunk n + 1's frame starts 11.0 us after T, and 1-bit pages are the worst
case. The bound
covers host frames of 1 and 2-bit pages. A host frame that also holds other
pages sends their results in result frames between its cut-through frames, and
those wait as in release 1.0.

Nullable pages are store-and-forward in this release (Rates and margins,
Chunk frame limit), and the bound above does not cover them. Their wait
depends on how long their results are. A 73-byte chunk behind one nullable
page of 1-bit codes at line rate, under the R1 clocks, measures (run record
"Nullable latency", one model seed a case):

==============  =========================  ==========================
Long chunk      Results as long as input   Level groups at half NULL
==============  =========================  ==========================
12 frames       19.004 us                  11.171 us
24 frames       20.736 us                  11.151 us
40 frames       24.102 us                  11.789 us
80 frames       23.414 us                  11.733 us
100-400 frames  24.133 to 24.635 us        not measured
4,096 frames    24.115 to 24.265 us        not measured
==============  =========================  ==========================

Results as long as their input, which value runs and 64-row NULL groups of
1-bit codes give, miss 20 us from 24 frames on. The result frames closed
early at the chunk's start carry 54 byte times of overhead each, which the
wire wins back only at its margin over the input's rate, and at the chunk's
end one full result frame is on the wire and another waits for it. The
figure stops growing once the result frames are full, up to the 4,096
frames of the chunk frame limit. Level groups at half
NULL return less than they take in, and their results catch up.

Throughput limit
----------------

A port holds two chunks, one per bitmap buffer. The host may start chunk n + 2
only when chunk n has been retired and a return frame has carried the new
limit back. Chunk n retires at most 14.7 us after its last frame, the limit
waits for at most one return frame already on the wire (12.3 us) and travels
in the next one (12.3 us), and the host then takes its own turnaround time
T_host. The input never waits on credit when the host's chunk n + 1 lasts on
the wire at least

   T_retire + 2 x T_frame + T_host = 14.7 + 24.6 us + T_host = 39.3 us + T_host,

which is four full frames (about 5.9 KB of page bytes) plus the host's
turnaround. Shorter chunks are limited to two chunks per credit round trip.

The framer stamps the credit limit into each header as the header enters the
TX FIFO, so chunk n's own last result frame carries the limit for chunk n + 2
at the latest. A frame of chunk n that closed early and entered the TX FIFO
after the chunk retired carries it sooner. Call R the time from the end of
chunk n's last host frame to the end of the first frame that carries the
limit. It is the round trip above
for the chunk at hand and is at most 39.3 us. For chunks of B page bytes that
each last T_w on the wire, sent 12 byte times (g = 0.096 us) apart, chunk
n + 2 waits for credit when R + T_host > T_w + 2g. It then waits
R + T_host - T_w - g, the chunk after it does not, and the host sends two
chunks in every T_w + R + T_host:

   rate = 2 x B / (T_w + R + T_host), or B / (T_w + g) when chunks do not wait.

The testbench host sees a return frame one byte time after its last byte,
polls the limit every 20 ns and starts its next frame on the next 8 ns byte
slot, so T_host lies between 0 and 28 ns. ``scripts/throughput_check.py``
reads each chunk's wire times, credit wait, result end and credit arrival from
a run's log. It predicts every wait from the credit arrival of the chunk two
before and the end of the chunk before, and for the rate it chains the
predicted chunk ends over the run with T_host = 14 ns. A wait passes when
it is 0 to 20 ns above its prediction (plus 1.5 ns for the 1 ns rounding of
the log's figures), and the rate over the window from the end of the second
chunk to the end of the last passes when it is within 14 ns per waiting chunk
and 1.5 ns per chunk of the chained prediction, relative to the window's
length. It also fails when a limit arrives after the chunk's last result frame,
when R exceeds 39.3 us plus 28 ns, and when a chunk waits although the chunk
before it lasted 39.3 us or more.

Two testbench cases show the limit with chunks of several shapes on the four
ports. In ``throughput_early_third`` long chunks of five or eight full frames
run at line rate, then a one-frame chunk lets the next dictionary arrive while
both buffers are held. Every port waits once, for R of the long chunk before
the short one, less the time from the end of the long chunk to the end of the
short one, plus the 4 ns by which the host's wait starts early.

=====  ==================  ========  ==============  ============  ============
Port   Long chunks         R (us)    Short chunk,    Stall, pre-   Stall,
                                     end to end      dicted (us)   measured (us)
                                     (us)
=====  ==================  ========  ==============  ============  ============
0      1-bit codes, N = 2  28.623    12.176          16.451        16.460
1      10-bit, N = 1,000   12.150    2.776           9.378         9.380
2      strings, 7-bit      11.588    2.776           8.816         8.820
3      4-bit, N = 16       19.995    2.776           17.223        17.240
=====  ==================  ========  ==============  ============  ============

In ``throughput_short_chunks`` every port sends chunks of one length below the
39.3 us bound. The formula's rate is computed with T_host = 14 ns.

=====  ======================  ========  ========  ==========  ==========  ==========
Port   Chunks                  T_w (us)  R (us)    Formula     Measured    Waits
                                                   (MB/s)      (MB/s)
=====  ======================  ========  ========  ==========  ==========  ==========
0      40 of 220 page bytes    2.096     3.007     85.981      85.923      38 of 40
1      20 of 1,468, 1-bit      12.080    23.691    82.046      82.048      18 of 20
2      12 of 2,936, 1-bit      24.256    28.596    111.073     111.044     10 of 12
3      9 of 4,404, 1-bit       36.432    28.604    120.565     120.565     0 of 9
=====  ======================  ========  ========  ==========  ==========  ==========

Port 3's chunks are shorter than the 39.3 us bound but longer than their own
R, so they never wait and run at line rate. Results of 1-bit codes are as large
as their input, so the last result frame of such a chunk ends 23.7 us (one
frame) to 28.6 us (two or more) after the chunk's last host frame, the
largest R seen. Every figure in this section comes from the run record
"Full-length runs" (commit c6dce7e).

Lane datapath
-------------

.. code-block:: text

   RGMII RX -> MAC RX -> RX FIFO -> parser -+-> entry FIFO -> evaluator -> bitmap write port
                          (CDC)             |
                                            +-> data FIFO -> unpacker -> gather -> encoder -> framer -> TX FIFO -> MAC TX -> RGMII TX
                                                                       bitmap read ports                  (CDC)

Frame words
~~~~~~~~~~~

The RX FIFO and the TX FIFO carry 36-bit words. Bits [31:0] hold up to four
frame bytes, the first on the wire in bits [7:0]. Bits [35:33] give the word
type and bit 32 is 0.

=====  ===========  ============================================================
Type   Name         Meaning
=====  ===========  ============================================================
000    middle       Four bytes.
001    start        First word of a frame, four bytes.
010    error end    The frame ends here and must be discarded. No valid bytes.
1nn    end          Last word of a frame with nn + 1 valid bytes in the low
                    byte lanes.
=====  ===========  ============================================================

A frame in these FIFOs runs from the destination address to the last payload
or padding byte. MAC RX strips the preamble and the frame check sequence, and
MAC TX adds them.

The RX FIFO is store-and-forward. MAC RX writes a frame speculatively and
commits it at its end only when the length and the frame check sequence are
good. It rewinds the write pointer otherwise, so the parser never sees a bad
frame and never acts on a corrupted header. Only the committed write pointer
crosses to core_clk. The RX FIFO holds 1,024 words (two EBRs), so a whole
1,518-byte frame (380 words) fits beside most of the frame before it. A frame
that does not fit is dropped whole and counted as an overflow.

The TX FIFO is also committed per frame. The framer writes a whole frame and
MAC TX starts only when a committed end word is present, so it never runs
dry inside a frame.

Parser output streams
~~~~~~~~~~~~~~~~~~~~~

The parser writes two streams of 36-bit words: the entry stream to the
evaluator and the data stream to the unpacker. Bits [35:34] are the tag.

=====  ========  ===============================================================
Tag    Name      Meaning
=====  ========  ===============================================================
00     bytes     Page body bytes. Bits [33:32] hold the byte count minus 1,
                 and the bytes sit in the low lanes, first byte in [7:0].
01     control   Bits [31:28] hold the opcode.
10     param     A 32-bit parameter that belongs to the control word before it.
=====  ========  ===============================================================

Entry stream, in order for every chunk that holds a buffer:

============  ======  ==========================================================
Opcode        Value   Fields
============  ======  ==========================================================
CHUNK_BEGIN   0x1     [16] buffer, [15:0] chunk number
PRED_BEGIN    0x2     [7:0] value kind. Predicate body bytes follow.
DICT_BEGIN    0x3     [7:0] value kind, [24:8] N. Dictionary body bytes follow.
DICT_END      0x4     The dictionary body is complete.
CHUNK_ABORT   0x5     [3:0] abort reason. Ends the chunk at any point after
                      CHUNK_BEGIN, in place of DICT_END.
============  ======  ==========================================================

Data stream, in order for every chunk:

============  ======  ==========================================================
Opcode        Value   Fields
============  ======  ==========================================================
CHUNK_BEGIN   0x1     [16] buffer, [15:0] chunk number
PAGE_BEGIN    0x6     [17] 1 for a nullable page, [16] 1 for a run page, [4:0]
                      code width w for a bit-packed page. A param word with the
                      row count follows, on a nullable page a second one with
                      the non-null count, then the page body bytes.
CHUNK_END     0x7     [3:0] status, 0 when the parser saw the chunk end well.
SKIP          0x8     [19:16] abort reason, [15:0] chunk number. A chunk that
                      holds no buffer (skipped or credit violation). It is
                      retired and answered with a trailer only.
============  ======  ==========================================================

The parser sends DICT_END as soon as the dictionary body ends, not at the
chunk end, so the buffer becomes ready while the chunk's data pages are still
arriving. A page body ends at the next control word.

Selection stream
~~~~~~~~~~~~~~~~

The gather hands the encoder one ``sel_item_t`` (``dpf_pkg``) per cycle with
valid and ready.

===============  ===============================================================
Kind             Fields
===============  ===============================================================
SEL_CHUNK_BEGIN  ``value`` chunk number
SEL_PAGE         ``runs`` 1 for a run page, ``value`` row count
SEL_BITS         ``count`` rows (1 to 16), ``bits`` their qualify bits, row 0
                 in bit 0
SEL_RUN          ``run_bit`` qualify bit, ``value`` run length
SEL_CHUNK_END    ``status`` (0 or the abort reason), ``value`` chunk number
===============  ===============================================================

A skipped chunk arrives as SEL_CHUNK_BEGIN followed by SEL_CHUNK_END. Once an
abort is known the gather sends no further pages of that chunk.

Bitmap buffers
~~~~~~~~~~~~~~

Each buffer has a state, its own N, P and R, its own 64-bit low-code register
and an abort status.

===========  =========================================  ==========================
State        Entered when                               Left when
===========  =========================================  ==========================
free         reset, or the gather retires the chunk     the parser allocates it
evaluating   the parser allocates it at chunk start     the evaluator sees
                                                        DICT_END or CHUNK_ABORT
ready        the evaluator finishes                     the gather reaches the
                                                        chunk's CHUNK_BEGIN
active       the gather takes it as the front buffer    the gather passes
                                                        CHUNK_END
===========  =========================================  ==========================

The parser allocates the buffers alternately, because they are freed in the
order in which they were taken. The credit rule guarantees that the buffer is
free. The parser still checks it, and a chunk that finds its buffer busy is
aborted as a credit violation. The gather retires a chunk at its CHUNK_END or
SKIP and pulses ``retire``. The parser counts retired chunks to form the
credit limit.

Aborts
~~~~~~

Every abort names its chunk, and the first reason found is kept.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Reason
     - Found by
     - Action
   * - lost frame, malformed page header, flushed
     - parser
     - CHUNK_ABORT on the entry stream if DICT_END was not yet sent, CHUNK_END
       with the reason on the data stream, then drop frames until the next
       chunk start.
   * - skipped, credit violation
     - parser
     - SKIP on the data stream. No buffer.
   * - malformed predicate or dictionary, unsorted dictionary or IN-list
     - evaluator
     - Marks the buffer's abort status and finishes it at once. Later entry
       words of the chunk are discarded up to DICT_END or CHUNK_ABORT.
   * - malformed data page, code out of range
     - unpacker and gather
     - Drops the chunk's remaining data pages and sends SEL_CHUNK_END with the
       reason.

The encoder writes the chunk trailer with the status from SEL_CHUNK_END. The
gather takes the status in this order: the parser's CHUNK_END status, the
buffer's abort status, then its own.

Per-port MAC
------------

``mac_port`` connects one RGMII PHY to its lane. It holds the RGMII input and
output cells, MAC RX and the RX FIFO, MAC TX and the TX FIFO, the RXC activity
monitor and the reset synchronizers of the port. It works in three clock
domains: the PHY's receive clock (``rgmii_rxc``, called rx_clk below), the
125 MHz transmit clock ``tx_clk`` and ``core_clk``. The lane sees only
``core_clk`` signals, and every port of ``mac_port`` other than the RGMII pins
and the clocks is in ``core_clk``.

Both FIFOs carry the 36-bit frame words of the specification (section "Frame
words"). A frame in the FIFOs runs from the destination address to the last
payload or padding byte. MAC RX strips the preamble, the SFD and the FCS, and
MAC TX adds them.

Ports
~~~~~

========================  =========  ========  =================================================
Port                      Direction  Clock     Function
========================  =========  ========  =================================================
``rgmii_rxc``             in         own       PHY receive clock, on the PCLKT pin of the bank
``rgmii_rx_ctl``          in         rx_clk    RX_DV on the rising edge, RX_DV xor RX_ER on the
                                               falling edge
``rgmii_rxd[3:0]``        in         rx_clk    Data bits 3:0 on the rising edge, 7:4 on the
                                               falling edge
``rgmii_txc``             out        tx_clk    Forwarded clock, edge-aligned with the data
``rgmii_tx_ctl``          out        tx_clk    TX_EN on the rising edge, TX_EN xor TX_ER on the
                                               falling edge
``rgmii_txd[3:0]``        out        tx_clk    Data bits 3:0 on the rising edge, 7:4 on the
                                               falling edge
``tx_clk``, ``tx_rst``    in                   125 MHz from the PLL and its reset, which releases
                                               synchronously to ``tx_clk``
``core_clk``,             in                   Core clock and its reset, which releases
``core_rst``                                   synchronously to ``core_clk``
``lane_reset``            in         core      Lane reset, a level
``lane_reset_ack``        out        core      1 while every domain of the port is in reset
``inband_status_enable``  in         core      1 makes ``link_up`` follow the PHY's in-band status
``tx_order``              in         core      Transmit edge order, RGMII_CONTROL[0]
``rx_order_found``,       out        core      Receive edge order found at an SFD, and the order
``rx_order``                                   (RGMII_STATUS)
``rx_word[35:0]``,        out        core      Received frame words, show-ahead, taken when
``rx_valid``                                   ``rx_valid`` and ``rx_ready`` are both 1
``rx_ready``              in         core
``tx_word[35:0]``,        in         core      Frame words to send, taken when ``tx_valid`` and
``tx_valid``                                   ``tx_ready`` are both 1
``tx_ready``              out        core
``rx_clock_alive``        out        core      RXC is running (see "RXC monitor")
``link_up``               out        core      Link is up
``rx_frame``              out        core      One-cycle pulse per frame committed to the RX FIFO
``rx_fcs_error``          out        core      One-cycle pulse per frame dropped for its FCS or
                                               for RX_ER
``rx_length_error``       out        core      One-cycle pulse per frame dropped for its length
``rx_overflow``           out        core      One-cycle pulse per frame dropped because it did
                                               not fit in the RX FIFO
``tx_frame``              out        core      One-cycle pulse per frame sent with a good FCS
``tx_cut_short``          out        core      One-cycle pulse per frame ended with an inverted
                                               FCS
``tx_underrun``           out        core      One-cycle pulse per frame cut by a TX FIFO underrun
``tx_reset_drop``         out        core      One-cycle pulse per frame lost to a transmit-side
                                               reset
========================  =========  ========  =================================================

Receive path
~~~~~~~~~~~~

Each RGMII input goes through a DELAYG in ``SCLK_CENTERED`` mode and an
IDDRX1F clocked by ``rgmii_rxc``. The PHY adds the RGMII internal delay. In
edge order 0, Q0 holds the sample of the rising edge and Q1 the sample of the
following falling edge, so a byte is ``{Q1 of RXD, Q0 of RXD}``, RX_DV is Q0
of RX_CTL and RX_ER is the exclusive or of Q0 and Q1 of RX_CTL. In edge order
1, Q0 holds the falling sample and the rising sample of the same RXC period is
Q1 of the cycle before. ``rgmii_rx`` forms both, takes the order in which an
SFD appears after the preamble and reports it (Filter interface, Edge order).
Its order registers are cleared by the receive domain reset.

MAC RX handles one byte per rx_clk cycle. A frame begins when RX_DV rises on a
preamble byte (0x55) or on the SFD (0xD5). Any number of preamble bytes may
come before the SFD, and any other byte before the SFD discards the frame
without an event. The frame ends when RX_DV falls. The bytes between the SFD
and the fall of RX_DV are the frame, FCS included. Its length L must be 64 to
1,518 bytes, and the CRC-32 over all L bytes must give the residue of a good
FCS. RX_ER at any byte of the frame counts as an FCS error. A byte whose low
nibble is 0xD forms an SFD in the other edge order after a preamble byte
(Filter interface, Edge order), so its frame is taken in that order. The frame
is then two bytes longer with RX_ER on its last byte, and it ends as an FCS
error, or as a length error if it had 1,517 or 1,518 bytes.

Every frame that ends produces exactly one event, in this order of precedence:

=====================  =====================================================
Event                  Condition
=====================  =====================================================
``rx_length_error``    L below 64 or above 1,518, whatever the FCS
``rx_fcs_error``       Bad FCS, or RX_ER during the frame
``rx_overflow``        Length and FCS good, but the frame did not fit
``rx_frame``           The frame is committed
=====================  =====================================================

MAC RX holds the last four bytes back, so the FCS never reaches the FIFO. It
writes the first word of a frame as start (001), then middle words (000). At
the end it either rewrites the last full word in place as an end word with 4
bytes (111), or writes the remaining 1 to 3 bytes as an end word (100 to 110).
Byte lanes above the last valid byte of an end word are 0. MAC RX never writes
an error end word (010), because a bad frame is rewound instead.

The RX FIFO holds 1,024 words in two EBRs and is store-and-forward. MAC RX
writes a frame at a speculative write pointer. In the second cycle after
RX_DV falls it commits the frame, or rewinds the speculative pointer to the
committed one. Only the committed pointer crosses to ``core_clk``, so the
parser never sees a word of a bad frame. A frame needs room for all its words
at once. The full flag is registered one word early, so 1,023 words are
usable, and a frame of 1,518 bytes (379 words) always fits beside 644 words of
earlier frames. When a word finds the FIFO full, MAC RX drops the rest of that
frame and reports ``rx_overflow`` at its end. The next frame is taken again if
it fits.

The committed pointer is published through a Gray counter that follows the
committed binary pointer one word per rx_clk cycle, so every sample taken in
``core_clk`` is a whole old or new pointer. A frame of 379 words is published
in 379 rx_clk cycles (3 us), which is faster than ``core_clk`` can read it.
The first word of a frame can be read about 6 ``core_clk`` cycles after the
commit.

The read side is a show-ahead stage with an output register and a skid
register. It reads one word per ``core_clk`` cycle while ``rx_ready`` is 1.

In-band status
^^^^^^^^^^^^^^

While RX_CTL is 0 on both edges, RXD[0] carries the PHY's link status and is
kept in an rx_clk register. ``link_up`` is registered in ``core_clk``:

.. code-block:: text

   link_up = rx_clock_alive and (not inband_status_enable or in-band link status)

The in-band register is cleared only by ``core_rst``, not by a lane reset, so a
lane reset does not drop ``link_up``.

RXC monitor
^^^^^^^^^^^

A free-running 3-bit counter in rx_clk makes a toggle that changes every
fourth RXC cycle. ``core_clk`` synchronizes it and counts toggles.

=====================  ==========================================================
Event                  Rule
=====================  ==========================================================
RXC declared dead      100 ``core_clk`` cycles (1 us) pass without a toggle.
                       ``rx_clock_alive`` falls and the toggle count is cleared.
RXC declared alive     250 toggles (1,000 RXC cycles) have been seen since the
                       last dead period or since ``core_rst``.
=====================  ==========================================================

``rx_clock_alive`` is 0 after ``core_rst`` until RXC has run 1,000 cycles.

Transmit path
~~~~~~~~~~~~~

The framer writes frames into the TX FIFO (512 words, one EBR), and MAC TX
may send a frame while it is being written. The write side accepts a word
whenever ``tx_ready`` is 1 and handles it by type. ``tx_ready`` comes from a
register set when at most 510 words were in use the cycle before, so that
the framer's pop starts at a flip-flop and not at the pointer subtraction;
with at most one word written since, a write that it allows always finds a
free word, and the FIFO still fills to all 512:

=========  ===================================================================
Word type  Action
=========  ===================================================================
start      Written, and opens a frame.
middle     Written if a frame is open, otherwise dropped.
end        Written and the frame closed, if a frame is open. Otherwise
           dropped.
error end  Written and the frame closed, if a frame is open. MAC TX ends the
           frame with an inverted FCS.
=========  ===================================================================

The write pointer crosses to tx_clk as soon as a word is written, except that
the first words of a frame are held back until four of them are written or
the frame has ended, so that MAC TX has words in hand behind the start word.

Dropping words outside a frame lets the port recover when a reset of the
transmit side cuts a frame that the framer keeps writing. ``tx_ready`` falls
when the FIFO is full. The published pointer crosses to ``tx_clk`` through a
Gray counter that follows it one word per ``core_clk`` cycle.

MAC TX starts a frame on its start word and keeps the next word in a prefetch
register. If that register is empty when the last byte of a word goes out,
the TX FIFO has run empty inside the frame. MAC TX then ends the frame at once
with the inverted FCS, pulses ``tx_underrun`` and drops the frame's remaining
words as they arrive, up to its end or error word. An error word, or a start
word inside a frame, also ends the frame with the inverted FCS at once. Each
such frame pulses ``tx_cut_short``. Otherwise MAC TX sends, one byte per
``tx_clk`` cycle:

#. seven preamble bytes (0x55) and the SFD (0xD5),
#. the frame bytes, first byte first, from bits [7:0] of each word,
#. zero bytes until the frame has 60 bytes,
#. the FCS, least significant byte first,
#. a gap of 12 byte times with TX_EN low, the last of them in IDLE.

TX_ER is never asserted. ``tx_frame`` pulses for each frame sent with a good
FCS.

Each output goes through an ODDRX1F on ``tx_clk``. In edge order 0, D0 drives
the first half of the cycle (data bits 3:0 and TX_EN) and D1 the second half
(bits 7:4 and TX_EN xor TX_ER). ``rgmii_txc`` comes from an ODDRX1F with
D0 = 1 and D1 = 0, so its rising edge is aligned with the data, and the PHY
adds the internal delay. In order 1 every cell, TXC included, gets the two
halves the other way round. MAC TX takes ``tx_order`` through a two-flop
synchronizer at each frame start. A new order swaps the halves of TXC, so one
TXC phase in the gap lasts a whole period, and the PHY can miss one of its
sampling edges there. MAC TX therefore waits one more byte time in IDLE before
the preamble of a frame that starts in a new order. That frame follows the
one before it by 13 byte times on the cycles of ``tx_clk`` and by at least 12
on the rising TXC edges on which the PHY samples.

Resets
~~~~~~

Every reset asserts asynchronously and releases synchronously in its own
domain. The rx_clk and tx_clk domains use asynchronous resets from reset
synchronizers. In the port, the output of a reset synchronizer drives only
reset inputs and the acknowledge synchronizers to ``core_clk``. A request that
logic samples, such as the transmit stop request, crosses as a level through
a two-flop synchronizer. The ``core_clk`` ends of the FIFOs use asynchronous
resets from registered ``core_clk`` signals.

=====================  ===========================================================  =================================================
Reset                  Clears                                                        Seen by the other domains
=====================  ===========================================================  =================================================
``core_rst``           Everything in the port, including the RXC monitor, the        The RX and TX domains are reset too. MAC TX first
                       in-band register and the event toggles                        ends a frame in flight with an inverted FCS.
``tx_rst``             MAC TX and the TX FIFO read side at once. A frame in flight   The TX FIFO write side resets when it sees the
                       is cut without an FCS.                                        transmit domain in reset, and ``tx_ready`` is 0
                                                                                     until both have left reset. Words of the cut
                                                                                     frame are dropped up to the next start word.
``lane_reset``         MAC RX, both ends of the RX FIFO, MAC TX and both ends of     ``rx_valid`` and ``tx_ready`` are 0 from the
                       the TX FIFO. Committed but unread frames are lost.            first cycle of ``lane_reset``. The RXC
                                                                                     monitor, the in-band register and the event
                                                                                     toggles are kept.
RXC dead               MAC RX and both ends of the RX FIFO                           See below.
=====================  ===========================================================  =================================================

A lane reset reaches the transmit domain as the transmit stop request, through
a two-flop synchronizer, so every flop of MAC TX sees the stop in the same
``tx_clk`` cycle. A frame in flight is ended at once with the inverted FCS, that
is the four FCS bytes of the bytes sent so far, each complemented, so the
host drops it. A frame still in its preamble is ended without an SFD. After
the gap, the transmit domain enters reset. ``lane_reset_ack`` is 1 when the
receive domain, the RX FIFO read side, the transmit domain and the TX FIFO
write side are all in reset. A receive domain held in reset by a dead RXC
counts as being in reset. You must hold ``lane_reset`` until
``lane_reset_ack`` is 1. The ack rises within about 30 ``tx_clk`` cycles of
``lane_reset`` and falls within about 10 cycles of the slowest domain after
``lane_reset`` falls.

After any reset the receive domain waits for RX_DV to fall before it takes a
frame, so it never picks up the tail of a frame. A frame whose RX_DV rose
before the receive domain left reset (one ``core_clk`` cycle and three rx_clk
cycles after ``lane_reset`` falls) is lost whole without an event. The
testbench queues the first frame after a lane reset in the cycle after
``lane_reset`` falls, behind the tail of the cut frame and a 12-byte gap, and
that frame arrives.

When RXC is declared dead, the receive domain is reset. If the parser has
already taken the start word of a frame, the RX FIFO read side keeps
delivering that frame from the RAM to its end word, which is whole because it
was committed, and holds the receive domain in reset until then. It offers
no further frame. Then the read side is reset as a whole, so the parser is
never left with part of a frame, and frames committed behind it are lost.
The frame that was arriving when RXC stopped is lost without an event. The
receive domain leaves reset when RXC has run 1,000 cycles.

The write side sees ``tx_rst`` through a two-flop synchronizer and a
register, so ``tx_ready`` can stay 1 for up to four ``core_clk`` cycles after
``tx_rst`` rises. A frame whose start word is taken in those cycles is lost
with the write side's reset, and its later words are dropped as words outside
a frame. The next frame written after ``tx_ready`` has fallen and risen again
is sent whole.

Every frame lost to a transmit-side reset is counted. The write side counts
the start words it takes, and MAC TX counts the frames it finishes, good or
cut, in a counter that only ``core_rst`` clears and that crosses to
``core_clk`` as a Gray code. Three cycles after both ends of the TX FIFO are
in reset, the difference is the number of frames lost, and ``tx_reset_drop``
pulses once per frame, one per cycle. A frame cut on the wire by ``tx_rst``
is one of them, and a frame that a lane reset ends with the inverted FCS is
counted by ``tx_cut_short`` instead.

Events that are in flight across a domain boundary when a reset hits can be
lost, so the event counts may be short by one per reset. An event is never
made up by a reset.

Clock crossings
~~~~~~~~~~~~~~~

=============================================  ===================  ===============================================
Crossing                                       Direction            Method
=============================================  ===================  ===============================================
RX FIFO words                                  rx_clk to core       Dual-clock EBR, guarded by the committed
                                                                    pointer
RX FIFO committed pointer (11 bits)            rx_clk to core       Gray counter stepping one word per rx_clk
                                                                    cycle, two-flop synchronizer, binary register
RX FIFO read pointer (11 bits)                 core to rx_clk       Gray register, two-flop synchronizer
TX FIFO words                                  core to tx_clk       Dual-clock EBR, guarded by the published
                                                                    pointer
TX FIFO published pointer (10 bits)            core to tx_clk       Gray counter stepping one word per core cycle,
                                                                    two-flop synchronizer, binary register
TX FIFO read pointer (10 bits)                 tx_clk to core       Gray register, two-flop synchronizer
RXC activity toggle                            rx_clk to core       Two-flop synchronizer and edge detector
In-band link status                            rx_clk to core       Two-flop synchronizer (level)
``rx_frame``, ``rx_fcs_error``,                rx_clk to core       Toggle, two-flop synchronizer, edge detector
``rx_length_error``, ``rx_overflow``
``tx_frame``, ``tx_cut_short``,                tx_clk to core       Toggle, two-flop synchronizer, edge detector
``tx_underrun``
Frames finished by MAC TX (10 bits)            tx_clk to core       Gray counter stepping at most once per frame,
                                                                    two-flop synchronizer, binary register
Receive edge order and its found flag          rx_clk to core       Two-flop synchronizers (levels), masked while
                                                                    the receive domain is reset
Transmit edge order (RGMII_CONTROL[0])         core to tx_clk       Two-flop synchronizer, quasi-static, taken at
                                                                    frame start
Receive domain reset request                   core to rx_clk       Reset synchronizer, three stages
``core_rst`` for the monitor and events        core to rx_clk,      Reset synchronizers, three stages
                                               core to tx_clk
Transmit stop request                          core to tx_clk       Two-flop synchronizer (level)
Receive domain in reset                        rx_clk to core       Two-flop synchronizer (acknowledge)
Transmit domain in reset                       tx_clk to core       Two-flop synchronizer (acknowledge)
TX FIFO write side in reset                    core to tx_clk       Two-flop synchronizer (release handshake)
=============================================  ===================  ===============================================

A Gray pointer is safe because its source changes by one step per source
cycle and every FIFO word is written to the RAM before the pointer that
covers it is published. A pointer jumps only when its domain is reset, and
the other end is then in reset or draining and ignores it. Events closer than
three ``core_clk`` cycles merge, and no port produces them that close.

nextpnr ignores ``set_false_path``, so it times every crossing path as routed,
and the routed delay of each must stay below one period of the faster clock
(8 ns here). ``scripts/crossing_report.py`` holds the crossings of this table
and of the section "Management SPI crossing", traces the routed netlist, and
fails when a traced crossing is not listed, when a listed one is not found or
when a routed delay reaches the limit. The synthesis of the four ports may
share one reset synchronizer of ``core_rst`` on tx_clk between them, which the
list allows. On run 3 (commit 22507ca, the run record "Hold, I/O budgets and
crossings of run 3") every crossing is found on all four seeds, the worst at
4.507 ns from ``core_clk`` to rx_clk of port 3 against 8 ns.

=====================  =======  ======================  ======================
Pair                   Limit    Worst of seeds 1 to 4   Best of seeds 1 to 4
=====================  =======  ======================  ======================
core_clk to rx_clk     8 ns     4.507 ns                2.076 ns
rx_clk to core_clk     8 ns     1.445 ns                0.943 ns
core_clk to tx_clk     8 ns     2.709 ns                1.646 ns
tx_clk to core_clk     8 ns     1.404 ns                1.195 ns
=====================  =======  ======================  ======================

Resources and timing
~~~~~~~~~~~~~~~~~~~~

Synthesis of ``mac_port`` alone (yosys synth_ecp5 -nowidelut) and
out-of-context placement and routing (nextpnr-ecp5 --85k --package CABGA381
--speed 8 --out-of-context --placer static, ``tb/unit/mac/synth.sh``, three
seeds side by side) give, at commit 3793e29 (the run record "Out-of-context
timing of the units"):

=================  ========================================  ===========
Figure             Result                                    Estimate
=================  ========================================  ===========
LUT4               785, plus 87 CCU2C carry cells (959 LUT4  2,000
                   equivalents, 1,027 TRELLIS_COMB placed)
Flip-flops         835
EBR (DP16KD)       3 (RX FIFO 2, TX FIFO 1)                  2
DDR I/O cells      5 IDDRX1F, 6 ODDRX1F
=================  ========================================  ===========

The store-and-forward RX FIFO needs two EBRs, so the port uses three.

=========  ============  ==========  ==========  ==========
Clock      Aim (4/3)     Seed 1      Seed 2      Seed 3
=========  ============  ==========  ==========  ==========
rx_clk     166.7 MHz     183.4 MHz   183.3 MHz   208.9 MHz
tx_clk     166.7 MHz     197.1 MHz   195.1 MHz   195.4 MHz
core_clk   133.3 MHz     180.1 MHz   180.0 MHz   179.9 MHz
=========  ============  ==========  ==========  ==========

The run constrains each clock at its aim. Every clock meets it on every seed.
The worst rx_clk path on seeds 1 and 2 is the append and rewind decision of
MAC RX into the speculative write pointer, through the pointer's carry chain
(5.45 ns, 1.42 ns of it logic), and on seed 3 the received byte through the
CRC update into the match flag (4.79 ns). Routing is two thirds of both. The
worst tx_clk path is the TX FIFO EBR's read data into MAC TX's next-word
register, a flop at each end with 4.26 ns of EBR clock-to-output and one
route.

MAC TX reads the TX FIFO RAM in every cycle at its read pointer register and
takes the data only when it asked for the read. The RAM's address comes
straight from that register and its clock enable is tied high, so the paths
between MAC TX and the EBR, which the floorplan places in the lane region
away from the MAC's pins, hold no logic. Out of context there
are no pads, so the timing run replaces each IDDRX1F and ODDRX1F with a
fabric flip-flop on the same edge. The pin-to-cell paths belong to the RGMII
timing budget, with the PHY's internal delay as its assumed figure.

Synthesis must read the ECP5 cell library before the sources, because the
primitives are instantiated under ``SYNTHESIS``:

.. code-block:: text

   read_verilog -lib +/ecp5/cells_bb.v
   read_slang -D SYNTHESIS <sources> --top mac_port

Without ``SYNTHESIS`` the cells are behavioural models for Verilator and
Icarus. The sources, in order, are listed in the unit's ``sources.txt``.

Verification
~~~~~~~~~~~~

The unit testbench drives a PHY model whose RXC runs with the internal delay,
data centred between the edges, and a PHY model that samples TXD and TX_CTL
1.5 ns after each TXC edge. RXC and ``tx_clk`` run at +100 ppm and -100 ppm
against ``core_clk``, in both pairings. The consumer of the RX stream stalls
30% of the cycles at random, and the framer model leaves 20% of its cycles
idle. It checks every frame byte, word type, unused lane, event count, gap and
FCS.

=====  ===================================================================
Phase  Content
=====  ===================================================================
0      From reset, 32 receive frames of 64 words and 16 transmit frames of
       64 words, so that each FIFO's last frame ends on the last pointer
       value before the wrap with nothing behind it
1      30 frames each way, 64 to 1,518 bytes on receive and 30 to 1,514
       bytes on transmit, with every short length around the padding limit
2      Bad FCS, RX_ER, runts of 40 and 63 bytes, oversize frames of 1,519
       and 2,000 bytes, a short frame with a bad FCS, each between good frames
3      Overflow with a stalled consumer, then recovery
4      In-band link status, enabled and disabled
5      RXC stopped in mid-frame while the consumer holds part of an
       earlier frame, which must arrive whole; restart in the tail of the
       frame, then new frames
6      Lane reset in a receive frame, then the first frame after release
7      Lane reset in a transmit frame (inverted FCS), then a frame written
       in the first cycle that ``tx_ready`` is 1
8      Lane reset with both directions busy
9      ``tx_rst`` alone in a transmit frame, then the next frame in the
       first cycle that ``tx_ready`` is 1 after the write side's reset
10     ``tx_rst`` while the framer starts a frame, which is dropped, then
       the next frame
=====  ===================================================================

A monitor checks in every cycle that ``rx_valid`` and ``tx_ready`` are 0 while
``lane_reset`` or ``lane_reset_ack`` is 1. A separate script plants four
faults in copies of the RTL (no rewind of a bad frame, a good FCS on a cut
frame, padding to 59 bytes, a commit Gray pointer widened before it wraps)
and checks that the testbench fails on each. The unit's ``run.sh`` runs both
drift pairings in Verilator and one in Icarus.

Parser
------

The parser reads committed frames from the RX FIFO, keeps the port's epoch, sequence
and chunk numbering and its credit limit, and splits each chunk's byte stream into pages.
Predicate and dictionary pages go to the entry stream, which the evaluator reads
directly. Data pages, chunk ends and SKIP tokens go to the data stream through the data
FIFO (``banked_fifo``, three banks of 512 x 36, one EBR each), which sits inside the
parser. The top module is ``parser`` and it runs on ``core_clk``.

Ports
~~~~~

==========================  ===  =======================================================================
Port                        Dir  Use
==========================  ===  =======================================================================
``clk``                     in   core_clk
``rst``                     in   lane reset, synchronous, active high
``core_rst``                in   core reset, synchronous, active high
``port_mac[47:0]``          in   port address, bits [47:40] first on the wire
``rx_word[35:0]``           in   RX FIFO word, as in "Frame words"
``rx_valid``                in   RX FIFO word present
``rx_ready``                out  word taken at this clock edge, formed from registers only
``entry_word[35:0]``        out  entry stream word, registered
``entry_valid``             out  entry stream word present
``entry_ready``             in   evaluator takes the word
``data_word[35:0]``         out  data stream word from the data FIFO
``data_valid``              out  data stream word present
``data_ready``              in   unpacker takes the word
``alloc_valid``             out  one-cycle pulse, a chunk takes a buffer
``alloc_buffer``            out  the buffer taken, valid with ``alloc_valid``
``buffers_free[1:0]``       in   bit b set while buffer b is free
``retire``                  in   one pulse per chunk retired by the gather
``credit_limit[15:0]``      out  highest chunk the host may start, 0 while unsynchronized
``epoch[7:0]``              out  last adopted epoch, 0 after a core reset
``synchronized``            out  an epoch is in force
``host_mac[47:0]``          out  source address of the adopted start frame, broadcast after a core reset
``credit_now``              out  one-cycle pulse, an epoch adopted or a flush handled
``frame_dropped``           out  one-cycle pulse per frame dropped by the filters
``credit_violation``        out  one-cycle pulse per chunk or flush above the limit, or busy buffer
``cut_valid``               out  one-cycle pulse, a cut-through length entry (Cut-through lengths)
``cut_ready``               in   the framer has room for two more entries
``cut_chunk[15:0]``         out  chunk number of the entry
``cut_length[10:0]``        out  cut-through result bytes of the entry, 1 to 1,475, or 0 to drop a run
``cut_held``                out  the run ends at a data page decision in its host frame
==========================  ===  =======================================================================

``entry_ready`` and ``data_ready`` reach only the output registers of the entry stage and
of the data FIFO, and ``rx_ready`` comes from the input stage's spare register, so no
ready crosses between the parser and its neighbours through logic. The data FIFO's room is
judged from its registered level with four words spare, so the last four words of the FIFO
are never filled.

Frame acceptance
~~~~~~~~~~~~~~~~

The parser drops a frame, and pulses ``frame_dropped``, when any of these holds:

* the destination address differs from ``port_mac``,
* the EtherType is not 0x88B5 or the version is not 1,
* the frame type is not 0x01, 0x02 or 0x03,
* the page byte count is above 1,468, or not 0 on a start or flush frame,
* a chunk or flush frame arrives while the port is unsynchronized or carries another
  epoch,
* the frame ends before its header does, or holds fewer bytes than its page byte count.

A frame that holds fewer page bytes than it claims is found only at its end. Its bytes
have been passed on by then, so the open chunk is aborted with reason 1, as for a lost
frame, and the frame's cut-through result bytes are dropped (Cut-through lengths). A
short frame whose own bytes have already closed its chunk does not pulse
``frame_dropped``. Reserved header bytes, the host's credit field and flag bits 2 to 7
are not checked.

Start frames and flush frames act when their end word has been read. Chunk frames act on
their header and stream their page bytes at once.

Epoch and credit
~~~~~~~~~~~~~~~~

After ``rst`` or ``core_rst`` the port is unsynchronized. It adopts the epoch of any
start frame while unsynchronized, including the epoch that it adopted last. While
synchronized it ignores a start frame with its own epoch. A start frame with another
epoch is adopted only when no chunk number is outstanding, which means that every
allocated or skipped chunk has been retired. If that start frame finds a chunk open, it
closes the chunk with reason 1 and is not adopted, and the host's next repeat finds the
port ready once the chunk has retired. On adoption the limit becomes C0 + 1, the next
chunk number C0, the expected sequence number that of the start frame plus 1, ``host_mac``
the frame's source address, and ``credit_now`` pulses.

Each ``retire`` pulse raises the limit by one, one cycle later. A chunk number n is within
the limit when (limit - n) modulo 65,536 is below 32,768. Buffers are allocated
alternately, starting with buffer 0 after a reset. A chunk start that finds the next
buffer busy is answered as a credit violation.

``epoch`` and ``host_mac`` keep their values across ``rst`` and are cleared only by
``core_rst``, so the unsynchronized credit frames that follow a lane reset still reach the
host with the last epoch.

Sequence and chunk numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every accepted chunk or flush frame is checked against the expected sequence number, which
then becomes the frame's number plus 1. Ignored start frames leave it alone, so a repeated
start frame shows up as a gap before the first chunk frame, which is harmless because no
chunk is open then.

==========================================  =================================================
Event                                       Action
==========================================  =================================================
chunk start n, n at or after the expected   close the open chunk (reason 1), SKIP (reason 2)
number                                      every number from the expected one up to n - 1
                                            that is within the limit, then allocate n
chunk start n above the limit, or a number  SKIP n (reason 7), ``credit_violation``, drop the
in between above the limit                  chunk's frames
chunk start n with a busy buffer            SKIP n (reason 7), ``credit_violation``
chunk start n behind the expected number    close the open chunk (reason 1), drop the frame
                                            and count it
chunk frame without the start flag, in      stream its page bytes
sequence and of the open chunk
the 4,097th frame of the open chunk         close the chunk (reason 3), drop frames until
                                            the next chunk start
any other chunk frame                       close the open chunk (reason 1), drop frames
                                            until the next chunk start
chunk end flag, stream at a page boundary   CHUNK_END with status 0
and the dictionary complete
chunk end flag otherwise                    close the chunk (reason 3)
frame cut short (a start word or an error   close the open chunk (reason 1)
end word inside a frame)
flush naming F                              close the open chunk (reason 1 after a sequence
                                            gap, 8 otherwise), SKIP (reason 2) every unseen
                                            number up to F that is within the limit, the
                                            next chunk number becomes F + 1, or the first
                                            number above the limit, ``credit_now``
flush naming F above the limit              as above, answered up to the limit, and
                                            ``credit_violation``
flush naming a number already answered      close the open chunk as above, ``credit_now``
==========================================  =================================================

Closing a chunk writes CHUNK_ABORT with the reason to the entry stream if DICT_END has not
been sent, and CHUNK_END with the reason to the data stream. The first reason found is the
one written. Each SKIP or allocation counts as an outstanding chunk until its ``retire``.

Pages
~~~~~

The page header is read up to four bytes a cycle from wherever it starts in the frame.
A page is malformed, and closes the chunk with reason 3, when it breaks one of these rules.

==========================  ================================================================
Page                        Rule
==========================  ================================================================
every page                  reserved bytes 0, type 0x01 to 0x06, order predicate,
                            dictionary, then data pages
predicate (0x01)            value kind 1 to 5, count 0, body at least 4 bytes
dictionary (0x02)           kind equal to the predicate's, N from 1 to 65,536, body exactly
                            N x 1, 2, 4 or 8 bytes for integers, at least N for strings
bit-packed (0x03)           width 1 to 16, rows at least 1, body exactly ceil(rows x w / 8)
runs (0x04)                 parameter 0, rows at least 1, body at least 2 bytes
nullable bit-packed (0x05)  width 1 to 16, rows at least 1, body at least 1 byte
nullable runs (0x06)        parameter 0, rows at least 1, body at least 1 byte
==========================  ================================================================

A nullable page's header is 16 bytes. The parser reads the non-null count
after the first 12, a byte a cycle, and checks the page when all 16 are in. The row and
non-null counts are checked against the level records by the unpacker, not
here.

The bit-packed length is checked in three pipeline stages after the header. The parser
writes PAGE_BEGIN at once and holds the row count word until the check is done, so a page
with a wrong length is followed by CHUNK_END (3) without its row count or body. Sorting,
term records, run lengths and code ranges are left to the evaluator, unpacker and gather.

Output streams
~~~~~~~~~~~~~~

For a chunk that holds buffer b the entry stream carries CHUNK_BEGIN (b, n), PRED_BEGIN,
the predicate body, DICT_BEGIN with the kind and N, the dictionary body and DICT_END, or
CHUNK_ABORT in place of any part after CHUNK_BEGIN. DICT_END is written in the cycle after
the last dictionary byte, before any data page of the chunk. The data stream carries
CHUNK_BEGIN (b, n), then for each data page PAGE_BEGIN, a param word with the row count and
the body, and finally CHUNK_END with the status. A chunk without a buffer appears on the
data stream as one SKIP word only. CHUNK_BEGIN is written to both streams in the same
cycle as ``alloc_valid``.

A bytes word holds the bytes of one input word that belong to one page body, 1 to 4 of
them in the low lanes. Lanes above the count are 0. Bytes words are not repacked, so a
page body that starts two bytes into a word gives a 2-byte word first. No bytes word
spans two host frames, because the take is capped by the frame's page bytes left, so
the last bytes of a host frame leave the parser with that frame and nothing of frame k
waits for frame k + 1.

Chunk frame limit
~~~~~~~~~~~~~~~~~

A chunk spans at most 4,096 host frames, counting its start frame. The parser counts the
frames of the open chunk and closes it with reason 3 when the 4,097th arrives, before any
of its page bytes are passed on. The frames after it are dropped until the next chunk
start, as after any close. The reason for the limit is given in Rates and margins.

Cut-through lengths
~~~~~~~~~~~~~~~~~~~

The parser gives the framer the length of every cut-through frame (Selection encoder
and return framer, Cut-through frames). It walks each host frame and counts the result
bytes that the frame owns on bit-packed pages of 1 and 2-bit codes (Filter framing,
Cut-through pages):

=====================================  ==============================================
Input byte of a 0x03 page, w 1 or 2    Result bytes owned by its host frame
=====================================  ==============================================
header bytes 0 to 10                   none
header byte 11                         eight (result header bytes 0 to 7)
body byte j, w = 1                     one (result body byte j)
body byte j, w = 2                     one when j is odd or j is the last body byte
=====================================  ==============================================

The page kind is known from header bytes 0 and 1, which always come before byte 11, and
the count is made one cycle behind the take. The bytes of one host frame are cut into
runs at every data page that is not cut-through, because that page's result comes between
them in the stream. The parser pushes one entry per non-empty run, at the decision on the
next data page or at the frame end, with the open chunk's number. The run that a decision
ends is kept back until the frame shows whether another run follows. The first
cut-through result byte counted after it pushes it as held (``cut_held``), and the framer
takes its bytes into the open result frame (Rates and margins, Host frames with pages of
both kinds). If none follows, the frame end pushes it as the frame's last run, which is
never held. One run at most is kept back, because a new run starts only with a counted
byte, which pushes the kept-back run first. The decision has already waited for the room
that the entry needs. An entry of length 0 is never held.

A chunk can also close inside a host frame: at a frame shorter than its page byte count,
a malformed page, a wrong bit-packed length, or a start or error word inside the frame or
its padding, which is how an RX reset, the next chunk, a flush frame or a start frame
with a new epoch can cut it. The bytes of the open run have been passed on by then, and
the encoder writes their results. A run kept back at the close is pushed as held in the
cycle of the close. If the open run holds bytes, the parser pushes an entry of
length 0 one cycle after it writes CHUNK_END, long before the chunk's trailer can reach
the framer, and the framer drops the run's bytes up to the trailer (Selection encoder and
return framer, Cut-through frames). The trailer then follows. A held entry pushed earlier in that frame
stays valid. The closes at a frame header (a sequence gap, the 4,097th frame, a chunk
start) and at the end of a start or flush frame find no run open and push nothing.

While ``cut_ready`` is low the parser waits at the frame end, at a data page decision
that ends a run, and at a close with a run open.

Every result byte that a host frame owns is made from that frame's bytes and those before
it, so the frame's cut-through frame never waits for the next host frame. A page header
cut by the frame end owns nothing in the frame that holds its first bytes, because the
encoder writes the result header only once the header is whole. The results of a page of
another kind in front of that header follow the frame's last run in the stream, so the
run page record that the encoder closes only at the next page waits in a result frame,
never in the cut-through frame. A host frame that begins with a header's last byte owns up to 7 result bytes more than
it holds, 1,475 at most, and the frame before it then owns at least 11 fewer.

Throughput
~~~~~~~~~~

One input word is read per cycle while page bytes stream. Each word passes the input stage
first, which adds one cycle of latency and no cycle per word. Each frame costs its 8 header
words, one decision cycle and a few action cycles. Each page costs one cycle to register
its header checks and one to write its first control word, and a bit-packed page waits
three more for its length check. The unit testbench measured:

===============================================  ================  ====================
Stream                                           Parser rate       Line rate needs
===============================================  ================  ====================
1,468-byte frames of one large bit-packed page   3.85 bytes/cycle  1.193 bytes/cycle
1,468-byte frames of 13-byte bit-packed pages    1.32 bytes/cycle  1.193 bytes/cycle
===============================================  ================  ====================

The 13-byte page (one 1-bit row) is the smallest legal data page and the worst case. The
margin there is 1.11, and 3.2 for page sizes above about 100 bytes.

Resets
~~~~~~

``rst`` and ``core_rst`` each clear the state machine, the input stage, the output slots,
the data FIFO, the credit and sequence state and ``synchronized``, and ``rx_ready`` is 0
while either is high. ``core_rst`` also clears ``epoch`` to 0 and sets ``host_mac`` to the
broadcast address. The words of a partial frame still in the RX
FIFO after the reset are discarded up to the next start word. The parser accepts a word in
the first cycle after either reset ends.

Model check
~~~~~~~~~~~

Both protocol models run with ``make model``, which calls ``scripts/model_check.sh``. The
run record in ``runs/`` gives their sizes and times. The models decided the following, and
the RTL follows each point:

* An unsynchronized port adopts any start frame. Refusing the last epoch deadlocks the
  port after a core reset when the host's next epoch equals the reset value 0, and after a
  lane reset when the host's first synchronizing reply was lost.
* A start frame with a new epoch closes an open chunk and waits for every outstanding
  chunk to retire. Without the close, a start frame repeated on the link and adopted again
  after a core reset leaves a stale chunk open for ever.
* A flush must answer the numbers that it skips, because the last two credited chunks can
  be lost whole and nothing else returns their credit.
* The credit limit rises no earlier than the buffer is freed. The lookup path must clear
  the buffer's busy state no later than the cycle in which it pulses ``retire``.
* The parser has no abort input. A late gather-side abort retires its own chunk through
  ``retire`` and leaves the open chunk alone.
* A host must treat a trailer for chunk n as the end of every earlier chunk without one,
  because a trailer can be lost on the return link.

Implementation
~~~~~~~~~~~~~~

The parser reads the RX FIFO through an input stage, a head register with a spare register
behind it. The head carries the word and a 4-bit thermometer of the bytes left in it,
decoded from the word type on entry, and ``lane_low``, the first byte left. The bytes taken
in a cycle are the bitwise AND of three thermometers of at most 4: the bytes left in the
word, in the frame's page bytes and in the current header or body field. Each count keeps
its own registered cap, and the caps after a take of 1, 2, 3 or 4 bytes are all formed
from registers in the same cycle, so the take only chooses among them. A flag registered
from each count (16 or more a cycle earlier) tells that the count still fits its low four
bits, which keeps the wide counts off the loop. The bytes words mask each byte lane with
its own bit of the take. A bytes word is loaded into its output slot whenever the slot is
free, and only the slot's valid flag waits for the take.

The data FIFO writes every bank's read port into a register of its own and selects the
bank in front of the output slots, because a DP16KD read port without its output register
takes 4.26 ns from clock to data. The FIFO keeps the read latency of ``sync_fifo``.

Out of context (``tb/unit/parser/ooc.sh``: synth_ecp5 -nowidelut, nextpnr-ecp5 --85k
--package CABGA381 --speed 8 --out-of-context --freq 133, heap placer, seeds side by side)
the release 1.0 parser with its data FIFO met 133 MHz on every seed (run record
"Out-of-context timing of the units"). The release 1.1 parser meets 133 MHz on seeds 1 to
3 in the same script, at 134.68, 147.69 and 139.74 MHz with 2,754 LUTs, 9.2% above
release 1.0, and no EBR more (run record "Mixed host frames").

Verification
~~~~~~~~~~~~

The unit testbench (``tb/unit/parser``) runs in Verilator and Icarus with the same
results, and ``run.sh`` there also lints the parser, reads it with slang and checks that
seven planted faults are caught. It covers every filter, start frame and epoch rule, the
sequence gap before and after DICT_END, chunks cut at every byte count from 1 to 13 and at
random with stalls on all three interfaces, alternating buffers, the credit limit, skipped
numbers, chunks above the limit and with a busy buffer, every flush case, 17 malformed
page rules, exact bit-packed bodies at every width, a chunk end inside a page or before
the dictionary ends, a chunk without data pages, DICT_END ahead of the data frames, a frame
cut short, a frame shorter than its count, a lane reset in mid-chunk, both resets followed
by an access in the first cycle, and both throughput cases. For release 1.1 it adds
nullable page headers cut at every byte count from 1 to 18, six malformed nullable
pages, a chunk of exactly 4,096 frames, a 4,097th frame and the start after it, and
the cut-through lengths, and the entries of a chunk closed inside a host frame on every
path above, with and without stalls, each followed by a good chunk. The lengths are
compared entry by entry with a byte-level reference
in the testbench that applies the ownership rules of Filter framing, Cut-through pages,
over chunks that mix every page kind, 1 and 2-bit pages with odd and even bodies, at
every frame size from 1 to 48 and at random sizes with stalls on all interfaces, and
with two worked examples computed by hand (a page header cut at byte 5, and one cut at
byte 7 behind a whole page, both owned by the frame that holds byte 11). The model's counterexamples
are cases of their own: a stale start frame after a core reset followed by a new epoch,
the same epoch after a lane reset, epoch 0 after a core reset, the last two credited
chunks lost and answered by a flush, a chunk start in the first cycle that the limit
allows after a retire, and a retire of the previous chunk while the next chunk is open.

Dictionary evaluator
--------------------

The evaluator reads a lane's entry stream, loads each chunk's predicate, and
writes one qualify bit per dictionary code into the back buffer of the bitmap.
It is built as a front end and a back end joined by a descriptor queue.

The front end takes words from the entry FIFO through a head register,
realigns their bytes and parses the chunk. Predicate values and dictionary
entries leave it as beats of two bytes, and every value starts on a fresh
beat. Four beat stages follow. The first registers the beat and computes the
LIKE match vectors, the second compares the beat with the eight range bounds
and with the previous value of the stream and steps the LIKE automaton, the
third resolves the range and LIKE terms and checks the ascending order, and
the fourth registers the entry and queues it. The back end probes the IN-list,
indexes the truth table and writes the bit.

The head register holds the word that the front end looks at, with one spare
word behind it. The FIFO is popped whenever the spare is empty, so the FIFO's
``out_ready`` comes straight from a flop, and a word moves from the FIFO to the
head in one cycle without a bubble. Each word is decoded as it enters the head
register (tag, opcode, kind and size checks, and for every byte the flags that
a string length byte needs), and each byte keeps its flags in the byte buffer.
A malformed predicate field is taken like a good one and stops the chunk
through the fault register a cycle later, as the other faults do.

Ports
~~~~~

All ports are in ``core_clk``. ``rst`` is synchronous and active high.

===================  =====  =========  ============================================================
Port                 Width  Direction  Meaning
===================  =====  =========  ============================================================
``entry_word``       36     in         Entry stream word from the parser.
``entry_valid``      1      in         Word valid.
``entry_ready``      1      out        Word taken. Low while ``rst`` is high.
``layout_valid``     1      out        One-cycle pulse, the cycle after an accepted DICT_BEGIN leaves the head register.
``layout_buffer``    1      out        Buffer of the chunk.
``layout_n``         17     out        Dictionary size N, 1 to 65,536.
``layout_null``      1      out        NULL result of the chunk's predicate.
``write_valid``      1      out        One qualify bit, one per cycle at most.
``write_buffer``     1      out        Buffer of the chunk.
``write_code``       16     out        Code, 0, 1, 2 and so on in order.
``write_bit``        1      out        Qualify bit.
``done_valid``       1      out        One-cycle pulse, once per chunk.
``done_buffer``      1      out        Buffer of the chunk.
``done_status``      4      out        0, or the abort reason.
===================  =====  =========  ============================================================

For every chunk that reaches DICT_BEGIN in good order you see exactly one
``layout_valid``, then one ``write_valid`` for every code from 0 to N - 1 in
order, then one ``done_valid`` with status 0. No ``write_valid`` of a chunk
ever follows its ``done_valid``. A chunk aborted before DICT_BEGIN gives a
``done_valid`` alone. A chunk aborted after DICT_BEGIN gives ``layout_valid``,
writes for some leading codes, and ``done_valid`` with the reason. Those writes
carry no meaning.

Memories
~~~~~~~~

=======================  =================  ==================================
Memory                   Kind               Contents
=======================  =================  ==================================
Entry FIFO               2 EBRs             1,024 words of 36 bits.
IN-list banks            4 EBRs             512 x 36 each. IN string i sits
                                            in bank i mod 4 at slot i / 4,
                                            four bytes a word, length byte
                                            first. Integer pair j sits at
                                            address j, the even member in
                                            banks 0 and 1, the odd member in
                                            banks 2 and 3, 64 bits each.
Range bounds             distributed RAM    8 bounds of 33 halfwords.
Previous value           distributed RAM    33 halfwords.
IN string sizes          distributed RAM    4 x 16 x 7 bits.
Entry replay buffer      distributed RAM    128 halfwords, even and odd
                                            halfwords in two RAMs.
Descriptor queue         distributed RAM    16 entries of 82 bits.
=======================  =================  ==================================

Value comparison
~~~~~~~~~~~~~~~~

Every comparison is byte-serial at two bytes per cycle and uses one comparator
design. The first byte of an integer has its sign bit inverted as it leaves
the byte buffer, in predicate values and dictionary entries alike, so signed
integers compare as unsigned bytes. A string is streamed with its length byte
in position 0, which takes part in no comparison. A position beyond the end of
the other value counts as greater, and a value that ends first with all bytes
equal is the smaller. An entry qualifies for a range term when it is at or
above (inclusive) or above (exclusive) the lower bound and at or below or
below the upper bound. An absent bound always holds.

The LIKE matcher is a shift-and automaton over up to 32 pattern positions. On
loading, a byte equal to the enabled escape byte makes the next byte a
literal, even when the escape byte is ``%`` or ``_``, and consecutive ``%`` are
merged, so the epsilon step crosses at most one position. The per-byte match
vectors are registered a stage ahead, so the feedback loop holds two steps of
shift, AND and OR per cycle. An empty pattern matches only the empty string.

The truth table is the predicate's 16-bit field, big-endian. Term k gives bit
k of the index, and terms past T give 0.

An IS NULL term takes a term slot and counts in T like any other term, but it
has no comparator, and its bit of the index is 0 for every entry. The NULL
result leaves on ``layout_null`` with the layout, so the lookup path keeps it
with the other per-buffer values in stream order. Once the last term is read,
the evaluator checks the NULL result against the two rules of the Filter
framing document, section "Predicate page". Only indices below 2^T are
checked, because no entry reaches the others, so IS NULL alone with truth
table 0x0002 and NULL result 1 is accepted. A NULL result that breaks a rule
stops the chunk through the fault register at the predicate end, as a
malformed field does, so the chunk gives no ``layout_valid``.

IN-list probe
~~~~~~~~~~~~~

The probe is a merge with the sorted dictionary. For strings, each entry is
compared with a window of four consecutive IN strings, one from each bank, as
the back end streams it again from the entry replay buffer. The back end
reads an even and an odd halfword of the entry per cycle and compares them
with a whole bank word, so it takes four bytes a cycle, twice the front end's
rate. When the entry is above all four and the fourth is present, the window
moves on by four and the entry is replayed. The refill is decided two cycles
after the entry's last step, because that step's compare is registered and
then merged into the window flags. For integers, the back end compares the
whole entry with the current pair of IN values, and steps to the next pair,
which was read ahead, when the entry is above both.

=====================================  =======================================
Event                                  Cost
=====================================  =======================================
Window refill (strings)                Half the entry's beats, rounded up,
                                       plus 2 cycles. At most 16 per chunk,
                                       each at most 19 cycles.
Pair step (integers)                   1 cycle. At most 256 per chunk.
Window probe lag behind the front end  One entry, at most 17 cycles plus 3,
                                       once per chunk in latency.
=====================================  =======================================

Throughput
~~~~~~~~~~

An entry of b bytes, a string's length byte included, takes max(1, ceil(b/2))
cycles in the front end, and each entry starts on a fresh cycle. With full
byte words arriving at least one every two cycles there is no other bubble.
Refills and steps stall only the back end. The front end runs ahead of it
while at most 16 entries and 95 halfwords are outstanding, and the entry FIFO
absorbs the rest. Because the string probe runs at twice the front end's rate
on entries of 3 bytes or more, it makes up a refill's delay while the front
end keeps streaming. A chunk's dictionary of N entries therefore takes at most
the sum of its entry cycles, plus the refill and step costs and the probe lag,
plus 12 cycles from ``layout_valid`` to ``done_valid`` when the entry FIFO runs
ahead. The unit testbench measures, at commit 22bd632 (the run record
"Evaluator IN-string refills over their latency budget"):

==========================================  ============  ============
Chunk                                       Entry cycles  Measured
==========================================  ============  ============
256 int8 entries                            256           268
2,000 int64 entries                         8,000         8,012
1,500 strings, seed 1                       20,040        20,052
1,500 strings, 64 IN strings, seed 1        20,040        20,063
1,500 strings, 64 IN strings, seed 2        18,805        18,835
1,500 strings, 64 IN strings, seed 3        19,121        19,142
1,200 int16, 512 IN integers (256 steps)    1,200         1,468
==========================================  ============  ============

Out of context the evaluator closes at 133 MHz, a third above the 100 MHz
core clock. ``tb/unit/evaluator/ooc.sh`` (synth_ecp5 -nowidelut, nextpnr-ecp5
--out-of-context --placer static --freq 133) gives 135.9, 143.3 and 140.4 MHz
on seeds 1 to 3 at commit c178a5a, with 4,200 LUT4, 512 CCU2C, 174
TRELLIS_DPR16X4 and 2,786 flip-flops (the run record "Out-of-context timing of
the units", section Evaluator and MAC rerun). The worst paths are in the
front end: the byte buffer through the string length decode into the
remaining-beat flags, and into the reset of the fault register.

Predicate values are streamed at two bytes per cycle as well. The other
predicate fields and the pattern bytes take one cycle each.

Order of chunks
~~~~~~~~~~~~~~~

The predicate takes effect in stream order. The front end issues a chunk's
``done_valid`` only after the back end has written the chunk's last bit, and
it starts to load the next chunk's predicate only after that. A later chunk's
predicate can therefore never change the terms or the IN-list of an earlier
chunk's entry.

Aborts
~~~~~~

The evaluator checks the following and aborts the chunk with the reason shown.

=========================================================  ======
Condition                                                  Reason
=========================================================  ======
PRED_BEGIN kind outside 1 to 5, PRED_BEGIN missing         3
Term count 0 or above 4                                    3
Unknown term kind, bound mode above 2                      3
Second LIKE term, second IN term, LIKE on an integer kind  3
String value length above 64                               3
Pattern length above 32, pattern ending in an unpaired     3
escape byte
IN count 0, above 512 (integers) or above 64 (strings)     3
NULL result 1 without an IS NULL term, or while an index   3
below 2^T with every IS NULL bit set gives 0
Predicate body too short or too long                       3
DICT_BEGIN kind differs from the predicate kind            3
N outside 1 to 65,536                                      3
Dictionary string length above 64                          3
More than N entries, fewer than N entries at DICT_END,     3
body not ending on an entry boundary
A control word other than DICT_END inside the dictionary   3
IN values not strictly ascending                           5
Dictionary values not strictly ascending                   4
=========================================================  ======

The first fault in stream order decides the reason. When the parser's
CHUNK_ABORT ends the body, its reason is reported, unless a fault earlier in
the stream was found first. On a fault the evaluator drops the chunk's queued
entries, issues ``done_valid`` with the reason, and discards entry words up to
and including the chunk's DICT_END or CHUNK_ABORT. Bits 1 to 7 of the
predicate's flags byte are not checked.

Where the contract is silent, the evaluator makes these choices:

* A CHUNK_BEGIN inside a chunk aborts the open chunk with reason 3 and then
  opens the new one.
* Parameter words on the entry stream are dropped wherever they appear.
* A malformed DICT_BEGIN gives no ``layout_valid``.

Reset
~~~~~

``rst`` clears the FIFO, every pending chunk and the queued entries. No
``done_valid`` is issued for a chunk cut off by the reset. ``entry_ready`` is
low while ``rst`` is high, and a word offered in the first cycle after the
reset is taken as the start of a new stream, which must open with
CHUNK_BEGIN.

Lookup path
-----------

The lookup path holds the lane's two qualify bitmap buffers, unpacks the
codes of every data page and looks each row's code up in the front buffer.
It takes the evaluator's bitmap writes and the parser's data stream, and it
hands the encoder one selection item per cycle. The top module is
``lookup_path`` (``rtl/lookup``). It contains three units:

* ``lookup_bitmap``: the 16 bitmap blocks, the buffer states, the per-buffer
  layout and low-code register, and the copies of the front select beside
  every block.
* ``lookup_unpack``: the control-word handling, the input word register, the
  120-bit window with its funnel shifter, the run and level record decoder
  and the per-slot field select.
* ``lookup_gather``: the range check, the abort logic, the block and
  low-code reads, the replica select and an 8-entry selection queue.

The data stream enters through a registered stage (Lookup path input, in
the timing structure of the lane), so ``data_ready`` is formed from registers only.

Ports
~~~~~

All ports are in ``core_clk``. ``rst`` is the lane reset, synchronous and
active high.

===============  =====  =====  ==================================================
Port             Dir    Bits   Use
===============  =====  =====  ==================================================
alloc_valid      in     1      The parser takes ``alloc_buffer`` for a new chunk.
alloc_buffer     in     1      Buffer taken. It must be free, or it is ignored.
buffers_free     out    2      Bit b is 1 while buffer b is free.
layout_valid     in     1      Dictionary size ``layout_n`` of ``layout_buffer``.
layout_buffer    in     1
layout_n         in     17     N, 1 to 65,536.
write_valid      in     1      Qualify bit ``write_bit`` of ``write_code`` in
write_buffer     in     1      ``write_buffer``. At most one write per cycle.
write_code       in     16
write_bit        in     1
done_valid       in     1      The evaluator has finished ``done_buffer``.
done_buffer      in     1
done_status      in     4      0, or the buffer's abort reason.
data_word        in     36     Data stream word (Parser output streams).
data_valid       in     1      Hold the word until ``data_ready``.
data_ready       out    1      The word is taken at this clock edge.
sel_item         out    62     ``sel_item_t`` (Selection stream).
sel_valid        out    1      An item is waiting.
sel_ready        in     1      The item is taken at this clock edge.
retire           out    1      One-cycle pulse per chunk retired.
abort_open       out    1      The gather has aborted the chunk and not yet
                               taken its end.
abort_chunk      out    16     Chunk number of the gather's chunk.
===============  =====  =====  ==================================================

Bitmap buffers
~~~~~~~~~~~~~~

Each of the 16 blocks is one DP16KD in 16K x 1 mode, inferred from
``ram_sdp``. Address bit 13 selects the buffer. The write port writes the
evaluating buffer and the read port reads the front buffer. The layout
follows N.

==================  ==============  ============  ==================
N                   Partitions P    Replicas R    Blocks of code c
==================  ==============  ============  ==================
1 to 8,192          1               16            0 to 15
8,193 to 16,384     2               8             8p to 8p + 7
16,385 to 32,768    4               4             4p to 4p + 3
32,769 to 65,536    8               2             2p to 2p + 1
==================  ==============  ============  ==================

Here p is ``c >> 13`` and the address inside the block is ``c[12:0]``. A
write goes to all R replicas of its partition in one cycle, using the layout
that ``layout_valid`` gave for that buffer. A write of a code below 64 also
sets that bit of the buffer's 64-bit low-code register. N, the layout, the
low-code register and the abort status are kept per buffer, so a chunk that
still drains keeps its own layout while the next dictionary is written.

The writes are registered twice before they reach the blocks, and
``done_valid`` is delayed by the same two cycles, so a buffer never turns
ready before its last write has landed. ``alloc_valid`` clears the
buffer's N, abort status and low-code register. A buffer that never
receives ``layout_valid`` keeps N = 0, so any code in it is out of range.

=============  ======================================  =============================
State          Entered when                            Left when
=============  ======================================  =============================
free           reset, or its chunk's CHUNK_END leaves  ``alloc_valid`` names it
               the abort stage
evaluating     ``alloc_valid``                         ``done_valid``, two cycles
                                                       later
ready          ``done_valid``; a nonzero               the unpacker takes it at
               ``done_status`` becomes the abort       CHUNK_BEGIN
               status
active         CHUNK_BEGIN with the pipeline empty     CHUNK_END leaves the abort
                                                       stage
=============  ======================================  =============================

At CHUNK_BEGIN the unpacker waits until the named buffer is ready, every
pipeline stage is empty and the queue has room. It then copies the buffer's
N, layout and low-code register to the front, and it writes the front
select and layout into 16 registers, one beside each block. These copies
are marked ``keep``, because synthesis would otherwise merge them. The front
changes at no other time.

Data stream
~~~~~~~~~~~

==============  =================================================================
Word            Action
==============  =================================================================
CHUNK_BEGIN     Wait as above, then send SEL_CHUNK_BEGIN. If the buffer's abort
                status is set, drop every word of the chunk up to CHUNK_END.
PAGE_BEGIN      Latch the run flag and the width w. The next word must be a
                param word with the row count. Then send SEL_PAGE.
bytes           Page body. A word holds 1 to 4 bytes, and partial words may
                appear anywhere. The body ends at the next word that is not a
                bytes word.
CHUNK_END       Send SEL_CHUNK_END with the chunk's status and free the buffer.
SKIP            Send SEL_CHUNK_BEGIN and SEL_CHUNK_END with the word's reason.
                No buffer is touched.
==============  =================================================================

``retire`` pulses once for every CHUNK_END and every SKIP, in the same cycle
as ``buffers_free`` shows the freed buffer. Bytes and param words outside a
page are dropped without an abort.

Unpacker
~~~~~~~~

Every body word (1 to 4 bytes) is registered once and appended to the
window at its byte fill, so a short word leaves no gap and no byte waits for
a later word. The window holds 15 bytes (120 bits) and a pointer. A funnel
shifter takes 32 bits at the pointer from the lower 96, whole bytes first
and then bits, and a field select cuts them into up to 16 slots of w bits.
A consumed 32-bit word leaves the window one cycle after the pointer passes
it, so the window multiplexer is steered by a flop. Codes are LSB first.

The window takes a word while its fill after this cycle's take is 11 bytes or
less, or when this cycle takes a full group whose bits run past the first
window word, which then leaves the window as the word arrives. The parser
starts a page body wherever the page header ends in a frame word, so the
groups of a 2-bit page often start 1 to 3 bytes into a window word. Such a
group needs 11 bytes in the window. When words were taken only up to a fill
of 8 bytes, such pages gave 10.7 or 5.3 codes a cycle, below the 10 a cycle
that a cut-through frame takes from the wire (run record "Cut-through
underrun").

The lookups per cycle (the group size K) are limited to 32 input bits and to
the lookups that the front layout allows. Pages of 6 bits or fewer are
gathered from the front buffer's low-code register, for any N.

=========  =========  =========  =========  =========
Width      R = 16     R = 8      R = 4      R = 2
=========  =========  =========  =========  =========
1, 2       16         16         16         16
3          10         10         10         10
4          8          8          8          8
5          6          6          6          6
6          5          5          5          5
7, 8       4          4          4          2
9, 10      3          3          3          2
11 to 16   2          2          2          2
=========  =========  =========  =========  =========

A page of r rows gives SEL_BITS items of K rows, and a last item of the
remaining rows. For 1 and 2-bit codes the last item is sized from the row
count, at the page start on a page of fewer than 16 rows and otherwise as
the last full item is taken, and it is held until its bytes are in the
window. It is taken with the pad bits of its last byte. Wider codes wait two
idle cycles before the last item, so such a page costs two cycles beyond its
groups. Exactly r codes are taken and the pad bits of the last byte are
ignored.

A page closes when its codes are taken, its body has ended (the data stream
offers a word that is not a bytes word and the input register is empty) and
no whole byte is left in the window. A page of 1 or 2-bit codes closes with
the take of its last item, or of its last full item when r is a multiple of
16. Flags registered a cycle earlier show that this take leaves no whole
byte, and the next page's PAGE_BEGIN is taken in the same cycle, so the
page close costs no cycle of its own. Other pages, and a page of 1 or 2-bit
codes whose last take finds the body not yet ended, close in the cycle after
their last take and take the next PAGE_BEGIN in the idle state.

Codes of 1 and 2 bits are never held for later input, because their results
leave in cut-through frames (Cut-through frames). When the window holds
fewer than K codes, no word is in the input register and the data stream
offers no bytes word, the unpacker waits two idle cycles and then sends the
codes already in the window as a short SEL_BITS item. A last item sized from
the row count gives way to this as soon as the input runs dry. The results of
a host frame's last bytes therefore leave without the next host frame's
bytes, also when the frame ends inside a group of 16 codes. The parser ends
every host frame with a word of 1 to 4 bytes, and such a word may fall
anywhere in a page. Wider codes wait for a full group or the page end, which only delays
store-and-forward results.

Level records of a nullable page start on a byte, so the walk reads the
bytes under the pointer from the funnel's first stage. The varint flags of
the four bytes under the pointer are registered in every cycle for the
pointer that the cycle's take leaves, so they are fresh after any take of
whole bytes. The walk has four steps of its own besides the codes step.

==========  ==============  ==================================================
Step        Cycles          Action
==========  ==============  ==================================================
Head        1               Takes the level varint once it is whole in the
                            window, sized from the flags. The record's kind
                            and a group's row count are read from the bytes
                            under the pointer. A NULL run stays in this step,
                            a value run waits two cycles for its length from
                            the decode stage, and a group goes on. A varint
                            whose first four bytes all have bit 7 set is
                            taken as those four bytes, and the record goes
                            to the fifth step.
Fifth       1               Takes the fifth byte of a level varint, and goes
                            on as the head step does. A fifth byte with bit 7
                            set aborts the chunk.
Levels      ceil(g / 16)    Takes a group's levels two bytes a cycle, one for
                            a last slice of 8 rows or fewer, as SEL_LEVEL
                            items of up to 16 levels. Each slice's set levels
                            are counted as it is taken, from its bytes held a
                            cycle earlier.
Start       1               Starts the codes while the last slice is in the
                            decode stage, or goes back to the head step when
                            no level is set.
Codes       ceil(k / 16)    Takes the k codes as on a bit-packed or run page.
==========  ==============  ==================================================

A level varint may be written in more bytes than its value needs, up to
five. The level bytes behind a group head of three bytes or more are read
from under the pointer in the levels step's first cycle, which then takes no
slice. A level run holds up to 2^32 - 1 rows, and a run of 2^32 rows or more
aborts the chunk, since no row count holds it.

A bad group head is found in the decode stage, a cycle after the levels step
has begun, and that step then stops the page. The gather passes nothing of
the chunk after the abort but its SEL_CHUNK_END, so the level bytes taken in
that cycle never reach the selection stream.

With codes of 1 and 2 bits the last take of a record ends on a byte. The
codes start on a byte, a stride of 16 codes keeps them there, and a short
group that is sized as its record starts or as the stride before it is taken
is taken with the pad bits of its last byte. The varint flags then follow
that take as they follow a byte take, so the next head is taken in the next
cycle. Wider codes, and a short group cut by a short input, skip the pad
bits in a cycle of their own that sees the record complete.

=========================================  =========  =========  ==============
Record, 1-bit codes                        Bytes      Cycles     Bytes a cycle
=========================================  =========  =========  ==============
NULL run of up to 31 rows                  1          1          1.00
Value run of 1 row and its code byte       2          4          0.50
Group of 1 row with one code               3          4          0.75
Group of 64 rows, 32 codes (2-byte head)   14         8          1.75
Group of 64 NULL rows (2-byte head)        10         6          1.67
=========================================  =========  =========  ==============

The cycles in the table were counted in a trace of the unit testbench. A
group of g rows with k codes takes 2 + ceil(g / 16) + ceil(k / 16) cycles
for 1 + ceil(g / 16) + ceil(k / 16) items, so the start step is its only
cycle without an item. Line rate needs 1.206 bytes a cycle. NULL runs, groups
of 64 rows and pages of groups of 1 to 64 rows are above it (Rates). Records
of 1 or 2 bytes are below it, because a group of 8 rows or fewer, or a
value run with its codes, gives more items at line rate than the one a
cycle that the selection stream carries (Level groups). A chunk made only of
such records backs up into the data FIFO, which then drops frames.

A run page is a list of records, varint(code) varint(length), in unsigned
LEB128. The decoder looks at four bytes per cycle. A record of 2 to 4 bytes
takes one cycle. A longer record takes one cycle for its code and one or two
for its length. Each record gives one SEL_RUN item.

Gather
~~~~~~

Slot s reads block p x R + s at ``{front, c[12:0]}``, or bit ``c[5:0]`` of
the front low-code register when w is 6 or less. A run record uses slot 0.
Every code is compared with the front N before its bit is used. The blocks
are read every cycle and need no read enable.

Selection stream
~~~~~~~~~~~~~~~~

The items follow the stream order of the data stream. ``sel_item`` fields
that a kind does not use are 0.

===============  =============================================================
Kind             Fields
===============  =============================================================
SEL_CHUNK_BEGIN  ``value`` chunk number.
SEL_PAGE         ``runs``, ``value`` row count as given by the param word.
SEL_BITS         ``count`` (1 to 16), ``bits`` with row 0 in bit 0 and zeros
                 above ``count``.
SEL_RUN          ``run_bit``, ``value`` run length.
SEL_CHUNK_END    ``status``, ``value`` chunk number.
===============  =============================================================

The output is an 8-entry queue. The unpacker issues a new item only while
the queue and the four stages in flight leave room, so ``sel_ready`` never
stalls a pipeline stage. Any pattern of ``sel_ready`` is allowed. While
``sel_valid`` is low, ``sel_item`` shows the queue's next slot, which holds an
item of an earlier chunk or, after a reset, any value, so the encoder must
never act on it.

Aborts
~~~~~~

The unpacker and gather find the following faults in a chunk. The checks of
a run record run in the order listed, and the first fault in stream order
is kept.

===========================================================  ==========
Fault                                                        Reason
===========================================================  ==========
Bit-packed width 0 or above 16 (no SEL_PAGE is sent)         3
Bit-packed body shorter than r x w bits                      3
Bit-packed body with a whole byte past the last code         3
Run code varint longer than 3 bytes                          3
Run length varint longer than 5 bytes, or 2^32 or more       3
Body ending inside a run record                              3
Run length 0, or more than the rows left in the page         3
Run code at or above N                                       6
Run lengths adding up to less than the row count             3
Bit-packed code at or above N                                6
Level varint longer than 5 bytes, or 2^32 rows or more       3
===========================================================  ==========

Before an abort every complete code ahead of the fault is looked up and
sent, so the page that holds the fault ends early. A SEL_BITS item is cut
just before its first code at or above N, and a short body gives its last
complete codes as items of one row. After the fault the gather sends no
item of the chunk but its SEL_CHUNK_END, and the unpacker drops the rest of
the chunk's words. An abort therefore reaches only its own chunk, even when
the parser is already in the next one.

SEL_CHUNK_END takes, in this order, the parser's CHUNK_END status, the
buffer's abort status, then the lookup path's own reason. A chunk whose
buffer carries an abort status sends SEL_CHUNK_BEGIN and SEL_CHUNK_END only.

Reset
~~~~~

``rst`` returns both buffers to free, clears the pipeline, the queue and the
sticky abort, and drops any partial page. While ``rst`` is high
``data_ready``, ``sel_valid`` and ``retire`` are 0. Block contents are kept
but are never read before a buffer is evaluated again.

Rates
~~~~~

The testbench measures each long page from its SEL_PAGE to its last item,
with no stalls. The needed figures are the line-rate loads of one lane
divided by the 100 MHz core clock. Long pages of 1 and 2-bit codes need 10
rows a cycle instead, the 1.25 result bytes a cycle that a cut-through frame
takes from the wire. Four of the cases start the body with a short word, so
that every group starts inside a window word. The nullable figures come from
the run record "Nullable walk at line rate".

======================================  =================  ==========
Page                                    Needed per cycle   Measured
======================================  =================  ==========
1-bit codes, N = 65,536                 10.0               15.99
2-bit codes, N = 5,000                  10.0               15.99
1-bit codes, body after a 1-byte word   10.0               15.99
2-bit codes, body after a 1-byte word   10.0               15.99
2-bit codes, body after a 2-byte word   10.0               15.99
2-bit codes, body after a 3-byte word   10.0               15.99
4-bit codes, N = 65,536                 2.39               7.996
7-bit codes, N = 40,000                 1.36               2.000
16-bit codes, N = 65,536                0.60               1.999
Runs of 2-byte records                  0.60 records       1.000
Nullable, groups of 1 to 64 rows        1.206 bytes        1.250
Nullable, groups of 64 rows             1.206 bytes        1.705
Nullable, records of 1 or 2 bytes       1.206 bytes        0.785
Nullable, NULL runs                     1.206 bytes        1.386
======================================  =================  ==========

The row of records of 1 or 2 bytes is a miss, for the reason given in the
walk above, and the testbench lists it as one. The nullable cases have 1-bit
codes and are measured in body bytes, from the page's SEL_PAGE to its last
item.

Short pages of 1 and 2-bit codes are bound by their words rather than their
codes, so they are measured in result bytes, the 8 header bytes and ceil(r /
8) bytes of bits of a page of r rows. A page arrives as PAGE_BEGIN, its param
word and ceil(r x w / 8) body bytes, which the parser cuts where the host
frame's words end. The unpacker takes a page in at most 4 + ceil(r / 16)
cycles: two for the control words, one while the body's first word passes
the input register, one more when that word holds less than the first
group, and one take a cycle, the last of which takes the next PAGE_BEGIN
(Unpacker). A body of one word takes 4 cycles. A page therefore gives at
least (8 + ceil(r / 8)) / (4 + ceil(r / 16)) result bytes a cycle, which is
2.25 for a 13-byte page (1-bit codes of up to 8 rows, or 2-bit codes of up
to 4), 1.8 for 2-bit pages of 5 to 8 rows, and between 1.8 and 2 for every
other r, since each further 16 rows add 2 bytes and one cycle. The encoder
takes such a page in at most 3 + ceil(r / 16) cycles (Item timing), so the
unpacker sets the rate. Run pages and nullable pages are
never cut-through, and their rates above are against line rate only.

The case rate_small_sweep runs every page of 1 to 120 rows of either width,
24 pages a chunk, each chunk with all its pages at one of the four frame word
phases. Each page shape meets the bound exactly at its worst phase (run
record "Short pages at full input rate"):

==============================  ============  ======  =============
Pages, worst word phase         Result bytes  Cycles  Bytes a cycle
==============================  ============  ======  =============
13-byte pages                   9             4       2.25
2-bit, 5 to 8 rows              9             5       1.80
1 or 2-bit, 9 to 16 rows        10            5       2.00
1 or 2-bit, 17 to 24 rows       11            6       1.83
1 or 2-bit, 25 to 32 rows       12            6       2.00
1 or 2-bit, 33 to 40 rows       13            7       1.86
1 or 2-bit, 113 to 120 rows     23            12      1.92
==============================  ============  ======  =============

The other small-page cases cut their pages as a host frame does, one shape
to a chunk of 120 pages, with the four chunks starting at the four phases.
They measure from the chunk's first SEL_PAGE to its last:

==================================  =============================
Pages                               Result bytes a cycle, lowest
==================================  =============================
1-bit, 8 rows                       2.250
2-bit, 4 rows                       2.250
2-bit, 8 rows                       1.998
2-bit, 12 rows                      2.220
2-bit, 24 rows                      1.833
13-byte pages of random shape       2.250
==================================  =============================

Verification
~~~~~~~~~~~~

Run ``python3 tb/unit/lookup/run_tests.py``. It writes the cases with
``gen_cases.py`` and the reference in ``lookup_ref.py``, lints the RTL with
``verilator -Wall``, elaborates it with ``yosys read_slang``, runs every case in Verilator with no stalls, with two
random stall patterns on ``data_valid``, ``sel_ready`` and the evaluator,
and with ``sel_ready`` low 80% of the time, runs three cases with a reset in
mid-traffic, checks the rates above, runs eleven cases in Icarus, and confirms
that a wrong expected bit fails. The short-page cases must give more than
the 1.25 result bytes a cycle of the wire in every chunk. It ends with an ``N passed, N failed``
line.

SEL_BITS items are compared as a row stream, because a short item may end
a group anywhere. The hold check runs three cases with the data stream
stopped for 40 cycles after every short word and after one full word in
five of each 1 and 2-bit page. At each stop it expects every code whose bits
have arrived to have left as SEL_BITS rows. Against the unpacker of commit
c2e3c98 it fails at its first stop, with no row out after 2 body bytes of a
16-row page. A monitor checks that no group is taken beyond the window fill.

=============  ===============================================================
Case           Covers
=============  ===============================================================
widths_r16     Every width 1 to 16 with N = 5,000 and 8,192
widths_r8      Every width with N = 8,193 and 16,384
widths_r4      Every width with N = 16,385 and 32,768
widths_r2      Every width with N = 32,769 and 65,536
low_codes      Widths 1 to 6 from the low-code register with N = 65,536
runs           Runs on every layout, lengths of 2^20 and more, 2^32 - 1
narrow_pages   1 and 2-bit pages of 1 to 2,000 rows with N = 2 to 40,000
layout_swap    N = 2 written while a chunk with N = 9,000 drains
late_abort     An out-of-range last code followed by a good chunk
malformed      Every malformed page above, each followed by a good chunk
status         Evaluator and parser status, SKIP words, a chunk with no page
level_varints  Level varints of 5 bytes (runs of 2^27 and 2^32 - 1 rows, a
               run of 2^26 values, runs and group heads of few rows written
               in 5 bytes), a group head of 3 bytes, and varints of 6 bytes,
               of 2^32 rows and cut by the body end, which abort
=============  ===============================================================

To time the units alone, run ``tb/unit/lookup/time_units.sh``. It
synthesizes the bitmap with the gather (``lookup_timing_top``) and the
unpacker with ``synth_ecp5 -nowidelut``, and places and routes each on seeds
1 to 3 with ``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--out-of-context --placer static --freq 133``.

Selection encoder and return framer
-----------------------------------

The return path (``return_path``) turns the gather's selection stream into
return frames for MAC TX. The selection encoder writes each chunk's result
stream, that is its result pages and its chunk trailer, as groups of one to
four bytes, each group flagged when it belongs to a cut-through page
(``out_cut``). The return framer packs those bytes into two frame buffers, fills
one while it copies the other into the TX FIFO, and adds the Ethernet and
filter headers on the way out. Cut-through bytes go into cut-through frames,
which the framer copies while it writes them (Cut-through frames). It also
sends credit frames on request and when the transmit side has been idle.
Everything runs on core_clk, and ``rst`` is the lane reset.

Ports
~~~~~

=================  =====  =========  ===================================================
Port               Width  Direction  Meaning
=================  =====  =========  ===================================================
clk                1      in         core_clk
rst                1      in         Lane reset, synchronous, active high
sel_item           62     in         ``sel_item_t`` from the gather
sel_valid          1      in         Selection stream valid
sel_ready          1      out        Selection stream ready, low while ``rst`` is high
abort_open         1      in         The lookup path has aborted chunk ``abort_open_chunk``
abort_open_chunk   16     in         Chunk number of the lookup path's chunk
port_mac           48     in         The port's own address, source of every frame
host_mac           48     in         Destination of every frame, broadcast when 0
credit_limit       16     in         Credit limit, stamped into every frame
epoch              8      in         Epoch, stamped into every frame
synchronized       1      in         Synchronized flag, stamped into every frame
credit_now         1      in         One-cycle request for a credit frame
cut_valid          1      in         Cut-through length entry from the parser
cut_ready          1      out        Room for two more entries
cut_chunk          16     in         Chunk number of the entry
cut_length         11     in         Result bytes of the cut-through frame, 0 to drop a run
cut_held           1      in         The run's bytes go into the open result frame
tx_word            36     out        Frame word for the TX FIFO
tx_valid           1      out        Frame word valid, low while ``rst`` is high
tx_ready           1      in         TX FIFO can take a word
tx_underrun        1      in         One-cycle pulse per transmit underrun, from MAC TX
chunk_done         1      out        One-cycle pulse per trailer frame with status 0
chunk_aborted      1      out        One-cycle pulse per trailer frame with a nonzero status
abort_reason       4      out        Status of the last reported chunk, held
abort_chunk        16     out        Chunk number of the last reported chunk, held
=================  =====  =========  ===================================================

The parameter ``CREDIT_INTERVAL`` (default 10,000) is the idle time in core
cycles after which a credit frame is sent, 100 us at 100 MHz.

A MAC address is sent with bits [47:40] first on the wire, so
02:00:5e:10:20:30 is ``48'h02005E102030``.

Result stream
~~~~~~~~~~~~~

The encoder starts a chunk at SEL_CHUNK_BEGIN, whose ``value[15:0]`` is the
chunk number carried in every result frame of the chunk. Each SEL_PAGE writes
an 8-byte result page header: 0x83 for a bit-packed page or 0x84 for a run page
(``runs``), three zero bytes and ``value`` as the row count, big-endian.

In a bits page every SEL_BITS item adds ``count`` rows (1 to 16), row 0 in
bit 0 of ``bits``. Bits above ``count`` are ignored. The rows are packed one
bit per row, least significant bit first, and every complete byte is written
as soon as its eighth row arrives, at up to two bytes per item.

In a run page every SEL_RUN item adds a run of ``value`` rows with the qualify
bit ``run_bit``. The encoder merges it with the open run when the bits are
equal, and otherwise writes the open run as the LEB128 varint of
(length << 1) | bit and opens the new one. The merged length is carried in
34 bits, so merges past 2^32 are exact. A merge that would reach 2^34 writes
the open run first, which gives two neighbouring records with the same bit.
That needs more rows than a page's 32-bit row count allows, so it never happens
on a well-formed page.

A bits page's last partial byte is written with its last row. The open run
of a run page is written when the next SEL_PAGE arrives or when the chunk ends
with status 0.

Chunk trailer
^^^^^^^^^^^^^

SEL_CHUNK_END writes the 16-byte trailer: 0x85, ``status``, two zero bytes,
the chunk's rows as 6 bytes and its qualifying rows as 6 bytes, both
big-endian. The counts are 48 bits wide and include every row of every
SEL_BITS and SEL_RUN item since SEL_CHUNK_BEGIN.

When ``status`` is not 0 the encoder drops the open run of the last page, or
the partial byte of a bits page that has not reached its row count, and writes
the trailer at once. The bytes already written stay in
the stream, so the last page of an aborted chunk may be cut short, and its
counts are those made before the abort. A skipped chunk (SEL_CHUNK_BEGIN then
SEL_CHUNK_END) returns the trailer alone.

The framer reports each chunk when the copy side starts the frame that holds
its trailer: ``chunk_done`` for status 0, ``chunk_aborted`` for any other, with
the status on ``abort_reason`` and the chunk number on ``abort_chunk``, held
until the next report. It reads the status from the trailer's second byte as
the trailer passes, and reports 11 instead of 0 after a transmit underrun of
the chunk (Cut-through frames), so the counters and the abort register see
that chunk as aborted.

Item timing
^^^^^^^^^^^

========================  =========================================================
Item                      Cycles at the encoder
========================  =========================================================
SEL_CHUNK_BEGIN           1
SEL_BITS                  1
SEL_RUN                   1, and 1 more when it closes a record of 5 bytes
SEL_PAGE                  2, plus 1 to flush a partial byte or a record of up to
                          4 bytes (2 for 5 bytes)
SEL_CHUNK_END             4, plus the flush as for SEL_PAGE when the status is 0
========================  =========================================================

These hold while the framer takes every group. The framer takes a group of up
to four bytes every cycle while a frame buffer is free, so a stream of SEL_BITS
items with 16 rows each, two bytes a cycle, is never held back.

Every complete result byte leaves the encoder without waiting for later input.
A bits page closes its last byte with its last row. The unit testbench stops
the input after a 1 or 2-bit page and requires every result byte of the page
to have passed to the framer 12 cycles later.

Level groups
^^^^^^^^^^^^

On a nullable page the encoder queues a level group's head and its slices of
up to 16 levels as operations in a 16-entry queue, and the group's code items
in a second 16-entry queue. It takes each of these items in the cycle it is
offered, even while the groups before it still wait for their codes. An
expansion stage takes one operation a cycle. A head writes the bits record's
varint. A slice waits until the code items in hand cover its non-null rows,
then places the qualify bits at the non-null rows and the NULL result at the
others, 16 rows a cycle. A slice whose codes span two code items takes one
cycle more, and that item took its own cycle at the input. A level run, a
bits record of a non-null run, a page header and a chunk end wait until the
queued groups are written, because their bytes follow. An aborted chunk sends
no more codes, so a group that waits for codes with none queued is dropped
when a chunk end with a nonzero status is offered, and the trailer follows.

A group of g rows takes one varint byte (two for 64 rows), ceil(g / 8) level
bytes and its codes, and arrives as 1 + ceil(g / 16) items and its code
items. At 120.6 MB/s (1.206 bytes a cycle) the heaviest loads are the
following:

==========================================  ============  ==============  =====================  ======
Page of 64-row groups                       Input bytes   Need per cycle  Items, rows per cycle  Margin
==========================================  ============  ==============  =====================  ======
Half NULL, 32 codes of 1 bit                14            5.51 rows       7, 9.14 rows           1.66
All NULL                                    10            7.72 rows       5, 12.8 rows           1.66
==========================================  ============  ==============  =====================  ======

The plan's 9.6 rows a cycle is the bound of one level bit per row without the
varint, which no group reaches. Groups of 8 rows or fewer are the exception.
A group of up to 8 NULL rows is 2 bytes and 2 items, so at line rate it
needs 1.21 items a cycle, more than the one item a cycle that the selection
stream carries. The data FIFO absorbs such a run of small groups, and a page
made only of them runs at 0.83 of line rate.

Pages that are not nullable take the same one item a cycle as before, that is
16 rows of bits or one run a cycle.

Return frames
~~~~~~~~~~~~~

A result frame carries the bytes of one chunk only and at most 1,484 page
bytes. The framer closes a frame in four cases:

* it holds 1,484 page bytes,
* the chunk's last trailer byte is in it,
* the next group starts a cut-through frame that the open frame cannot become
  (Cut-through frames), because the frame's bytes must leave before it,
* it holds at least 32 page bytes, the copy side is idle, and MAC TX will have
  sent every frame already written by the time this one is copied (early
  close).

A frame that reaches 1,484 bytes with the trailer's last byte is closed once,
with the chunk end flag, so no frame is ever empty. An early close ends the
frame on a word boundary, so an early frame holds a multiple of 4 page bytes,
from 32 to 1,476.

The early close lets results leave as they are made while the wire would
otherwise be idle. While the wire is busy the open frame keeps filling, so a
line-rate stream gets full frames, which carry the most page bytes per byte time
(Rates and margins). To know when the wire runs dry, the framer keeps a count of the wire
time that MAC TX still owes the frames it has written. It adds 0.8 x max(85,
n + 55) cycles for a frame of n page bytes (preamble, header, FCS and the 13-byte
gap), 6 cycles more when the wire was idle, as the frame's last word is issued,
and subtracts one every cycle. A cut-through frame of m bytes adds 0.8 x max(85,
m + 51) cycles as its third word is issued, because MAC TX sends it while it is
still being written, so the count includes a cut-through frame still being
written. Both clocks come from the one PLL, so a byte
time is exactly 0.8 core cycles and the count never drifts. The open frame is
closed early when the count is at most the number of page words written plus
18 cycles, so its last word reaches the TX FIFO about when the wire runs dry.

A ``tx_underrun`` pulse means that MAC TX has cut the frame on the wire and
owes it only the inverted FCS and the gap, about 14 cycles, while it drops the
frame's remaining words as the framer writes them. The framer then lowers its
count to 20 cycles if it is higher, so that the next early close is not
held back by the part of the cut frame that never went out. The pulse arrives
a few cycles after the cut, so when a frame cut at its last word is followed at
once by a cut-through frame, that frame's time can be lost from the count. The
next early close then comes too soon by at most that frame's time, which costs
a smaller frame and no data.

Each frame is written to the TX FIFO as whole words, from the destination
address to the last padding byte:

======  =====  ===============================================================
Offset  Bytes  Value
======  =====  ===============================================================
0       6      ``host_mac``, or ff:ff:ff:ff:ff:ff when ``host_mac`` is 0
6       6      ``port_mac``
12      2      0x88B5
14      1      1
15      1      0x81 result frame, 0x82 credit frame, 0x83 cut-through frame
16      1      bit 0 chunk start, bit 1 chunk end, bit 7 ``synchronized``
17      1      ``epoch``
18      2      sequence number
20      2      chunk number, 0 in a credit frame
22      2      ``credit_limit``, or 0 while ``synchronized`` is low
24      2      page byte count, 0 in a credit frame
26      4      0, absent in a cut-through frame
30      n      page bytes, from offset 26 in a cut-through frame
30 + n         zero padding up to 60 bytes
======  =====  ===============================================================

The chunk start flag is set on the first frame of a chunk and the chunk end
flag on its last, so a chunk of one frame has both. The sequence number is 0
in the first frame after reset and rises by one with every frame of either
type, modulo 65,536. ``host_mac`` is sampled when the framer starts the frame.

The epoch, the synchronized flag and the credit limit are stamped late. All
three are sampled in the cycle in which word 4 (offsets 16 to 19) is accepted
by the TX FIFO, and the credit limit sampled then is held for word 5. A frame
therefore carries the newest values, and the three always belong together.

Frame words
^^^^^^^^^^^

``tx_word`` follows the Frame words section of the specification: bytes in
[31:0] with the first byte in [7:0], bit 32 at 0 and the type in [35:33]. The
first word of a frame is a start word, the last an end word with 1 to 4 bytes
(a frame of L bytes ends with type ``3'b100 + (L - 1) % 4``), and every other
word a middle word. A frame of L bytes takes ceil(L / 4) words, 15 for a frame
of 60 bytes and 379 for a full one of 1,514. Byte lanes above the end word's
count are 0. The only frame that ends with an error word (no bytes) in place of
its end word is a cut-through frame cut short by an abort (Cut-through frames).

``tx_valid`` may drop between the words of a frame only when the framer is
waiting, and stays high while ``tx_ready`` is high and words are queued. With
``tx_ready`` held high the framer writes one word every cycle, with one idle
cycle between frames.

Cut-through frames
~~~~~~~~~~~~~~~~~~

The parser pushes one entry per run of a host frame's cut-through bytes (Parser,
Cut-through lengths) into a 16-entry queue in LUT RAM. The framer opens a
cut-through frame when the queue's head entry is there, the open result frame
is empty, the other frame buffer is free, and the frame's first byte is at its
input. The frame's length is then
known, so the framer writes the descriptor at once and the copy side starts the
frame while the fill side writes it: every data word is issued once the fill
side has written it. MAC TX starts the frame on its first words.

When the open result frame holds P page bytes, the run's entry is not held,
no early close is pending and P plus the entry's length is at most 1,476, the
framer turns the open frame into the cut-through frame instead of closing it.
The room is judged a cycle ahead with 4 bytes spare, so the frame becomes a
cut-through frame when P plus the length is at most 1,472.
The descriptor gets P plus the entry's length and the cut-through type, the
copy side starts the frame at once with the words already written, and the
run follows as in a frame that opened empty. The room is judged a cycle ahead
with 4 bytes spare, and never in the cycle after a new head entry loads, so
the decision stays off the length adder. When the run does not fit, the open
frame closes first, as a result frame, and the run opens its own frame.

A held entry opens no frame. At the run's first byte the framer pops the
entry and takes exactly its length of cut-through bytes into the open result
frame, paced by the same queue room as any other group, where they follow
every rule of result frames (Return frames). A group that is not cut-through
while held bytes are still owed can only be an abort trailer, which the
framer then takes as usual after it stops owing. A lookup-path abort of the
run's chunk also ends the owing, as it cuts a cut-through frame.

The parser pushes a run's entry only at the run's end, while the lookup path
makes the run's bytes from its start, so cut-through bytes can reach the framer
before their entry. When the entry queue is empty, the framer takes such bytes
into the open result frame at once and counts them, and it holds back every
other group until the entry arrives. The entry then counts only the bytes still
owed. A held run goes on as above. A run that ends its host frame turns the
open frame into its cut-through frame as above, and when it no longer fits,
the open frame closes with the run's first bytes and the rest leaves in a
cut-through frame of its own. A run taken whole before its entry came turns
the frame as it stands, up to the page limit. An entry of length 0, or an
aborted chunk, empties the frame again, so none of the run's bytes leave.
An early close does not start while the open frame holds cut-through bytes, which
the host frame's last run will take with it. Cut-through bytes that the framer
takes while an early close is already pending leave in the early frame.

The frame takes exactly the entry's length from the encoder's cut-through groups,
splitting a group at the frame's end when it holds bytes of the next frame. A
frame whose length is written closes with its last word, at any byte count, and
the next frame starts on a fresh buffer.

The frame has type 0x83, no reserved field, so its page bytes begin at offset
26, never the chunk end flag, and the chunk start flag when it is the chunk's
first frame. The trailer always follows in a result frame.

Before a run that is not held the framer closes the open result frame, whatever
it holds, unless the frame becomes the run's cut-through frame, so the stream
stays in order. A held run's bytes before it are already in the frame buffer
when it opens. A cut-through frame never waits on input
that has not arrived: its entry is pushed only once its host frame has been
walked, and its bytes and those in front of them are complete as soon as that
frame's bytes are looked up (Parser, Cut-through lengths). The lookup path
then makes at least 1.8 of its bytes a cycle for any mix of page shapes,
against the 1.25 that the wire takes (Lookup path, Rates). It never runs
into a page that is not cut-through, because every such page ends the parser's
run, and a run that ends at such a page in the same host frame is held.

A group that is not cut-through while the open cut-through frame still expects
bytes can only be an abort trailer, because a good stream never holds one
inside a run. The trailer of a lookup-path abort comes only after the chunk's
last host frame, so the lookup path also raises ``abort_open`` with the chunk
number from the fault until the gather takes the chunk's end. An open frame of
that chunk that finds no group at its input is then ended at once, because no
more of its bytes will come. Either way the framer ends the frame: the copy
side sends every word already written and then an error word, on which MAC TX
sends an inverted FCS, so the host drops the frame. No new cut-through frame
opens until that frame has left.

From the cut on, or from the abort if no frame of the chunk is open, the framer
drops every cut-through group up to the chunk's trailer and pops the chunk's
entries as they reach the head of the queue. The parser keeps pushing entries
for the chunk's later host frames until the gather takes the chunk's end, so
this goes on while ``abort_open`` names the chunk, and the queue never stops
the parser for a chunk of any length. When a trailer has passed, the framer
drops the queue's remaining entries of its chunk, which belong to frames that
never got their bytes.

An entry of length 0 ends a chunk that the parser closed inside a host frame,
after it had passed on the bytes of a run (Parser, Cut-through lengths). When
that entry is at the head of the queue and the run's first cut-through byte
is at the input, the framer pops the entry and drops every cut-through group
until the chunk's trailer has passed. No frame opens meanwhile, so the run's
bytes never leave, and the trailer follows in a result frame. Waiting for the
run's first byte keeps the trailer of an earlier chunk, which may still be
ahead of the run, from ending the drop. If no byte of the run reaches the
framer, the entry is dropped with the chunk's other entries when the trailer
passes.

A ``tx_underrun`` pulse is charged to the chunk of the last cut-through frame
that the copy side started. The copy side holds a frame with the chunk end
flag for 40 cycles after the last word of a cut-through frame, which covers
the TX FIFO's pointer crossing and the pulse's synchronizer, so an underrun is
always known before the chunk's trailer leaves. A trailer of that chunk with
status 0 is then sent with status 11 (transmit underrun), and the chunk is
reported as aborted with reason 11. A lane reset or a link loss, which
resets the lane, cuts the frame at MAC TX, which sends the inverted FCS.

Credit frames
~~~~~~~~~~~~~

A pulse on ``credit_now`` requests one credit frame, and so does an idle
transmit side. The framer counts idle cycles while it holds no frame word at
all, and requests a credit frame when the count reaches ``CREDIT_INTERVAL``.
After reset, with nothing to send, the first credit frame starts
``CREDIT_INTERVAL`` + 3 cycles after ``rst`` falls, and credit frames then
follow every ``CREDIT_INTERVAL`` + 18 cycles while the framer stays idle
(the 15 words, the start cycle and two pipeline stages).

Requests that arrive while one is waiting merge into it. A request that
arrives once the credit frame has started asks for another. A waiting credit
frame goes out ahead of the next result frame unless the frame just sent was
also a credit frame, so it waits for at most the one result frame in progress.
With the framer idle, a credit frame starts 4 cycles after ``credit_now``.

Rates and latency
~~~~~~~~~~~~~~~~~

The framer takes up to four bytes a cycle and writes one word a cycle to the
TX FIFO. The encoder writes two bytes a cycle from SEL_BITS items of 16 rows
and up to four from run records. Filling a full frame at two bytes a cycle
takes 743 cycles and copying it takes 380, so the framer never holds back the
encoder at two bytes a cycle, and the wire at 125 MB/s is the only limit
behind it.

A frame closes a few cycles after the chunk's last trailer byte. With the
framer idle, a chunk of one bits page of 16 rows starts its frame 16 cycles
after the first item is offered in the return path testbench, one cycle more
than in release 1.0, in which the framer works out the frame's length from its
descriptor. A frame that the TX FIFO cannot take yet
waits in its buffer, and the encoder keeps filling the other one.

An early close costs the encoder no more than the page limit does, because the
frame ends on the queue's next 2-byte word in the same way. At two bytes a
cycle the encoder is never held back, and at four it can lose one cycle. Each early frame costs the wire 55 byte
times of header, FCS, preamble and gap, which it spends only when it would
otherwise run dry. A busy wire gets full frames again once the open frame fills
before the count runs out. Chunks of 1-bit codes at line rate keep the wire busy
almost all the time, so the early frames come mostly at the start of a chunk
and in the pauses between host frames, and the count of early frames grows with
the chunk (Latency).

Reset
~~~~~

``rst`` clears the encoder, both frame buffers' states, the sequence number,
the pending credit request, the idle count, the wire count, the entry queue and
the underrun state. A chunk in progress is lost, a
frame partly written to the TX FIFO is cut off, and the TX FIFO, which the
lane reset also clears, drops it. ``sel_ready`` and ``tx_valid`` are low while
``rst`` is high. In the first cycle after ``rst`` falls the encoder takes an
item, and the idle count restarts, so the first frame after reset is a credit
frame with sequence number 0 unless a chunk is returned first.

Implementation
~~~~~~~~~~~~~~

Both frame buffers sit in one 1,024 x 32 memory, buffer select in address
bit 9. It maps to two DP16KD blocks split by width, so that the read data
needs no buffer select, and each block holds half of every word of both
buffers. A buffer stores page byte j at byte j + 2, with the first two bytes 0,
so that its words line up with frame words 7 onwards (offsets 28 to 31 hold
the last two reserved bytes and the first two page bytes). The header words
come from registers. A cut-through frame's page bytes start at offset 26,
which falls in the same lane, so its buffer words are frame words 6 onwards,
and word 6 takes its first two lanes (the page byte count) from the header.

The encoder's operation queue (16 x 93 bits, levels with their ranks) and
code queue (16 x 24 bits) are LUT RAM. The encoder's output group sits in a
register with a skid slot behind it. The encoder decides each cycle from
whether the skid slot is free, so the framer's ready drives only the two
slots and no encoder state. A second registered stage with a skid slot sits
between the encoder and the framer, so that the encoder's output select and the
framer's take decision fall in separate cycles. It adds one cycle to the
path and takes a group every cycle.

The entry queue is 16 x 28 bits of LUT RAM, with the head entry and its owed
byte count in registers. The next entry loads in the cycle after the head is
popped, so no pop decision reaches the head registers, at the cost of one idle
cycle an entry. The framer raises ``cut_ready`` while at least three
places are free, so an entry pushed in the cycle that ready falls still fits.

Verification
~~~~~~~~~~~~

``tb/unit/return/run.sh`` lints the return path and runs its testbench, which
drives the selection stream and checks every frame against a reference, in
Verilator and Icarus. The testbench stands in for the parser with one length
entry for every run of cut-through bytes, cut at 1,468 bytes, and reads both
frame types. Its group cases offer pages of 300 groups of 64 rows, at half
NULL and all NULL, one item a cycle, and fail if the encoder holds back a
group item or runs below 1.45 times the need in Level groups. One case sends a
64-row group's codes a few cycles after its slices, while the idle input shows
the end item of an aborted chunk, as the gather's queue does from a slot
written before a reset. It also lints the framer alone and runs the framer
testbench (``framer_tb``) on three seeds in Verilator and one in Icarus, and
checks that seven planted faults in the framer are caught. The framer testbench
drives encoder groups of random sizes that cross cut-through frame
boundaries, parser entries early and late, and random stalls on the TX FIFO,
rebuilds every frame from the TX words and checks the header fields, the
sequence numbers, the frame length and padding, the chunk flags, each
cut-through frame's length against its entry, the joined stream of every chunk,
and each chunk's report. Its cases are:

==========================================  ==================================================
Case                                        Covers
==========================================  ==================================================
store-and-forward chunk                     release 1.0 framing with no entry
layout at every small size                  cut-through frames of 1 to 40 bytes, padding
full host frames                            four cut-through frames up to 1,468 bytes
mixed in one host frame                     result frames closed before every run
behind an early close                       a close before a run while an early close waits
                                            with nothing queued
entries late and early                      16 chunks with stalls on all three sides
frame starts while written                  the start word leaves with 10 groups in
abort in a cut-through frame                error word, status 6 trailer, entries discarded
abort before the frame opens                no frame opens without a byte
closed inside a host frame                  entries of length 0: no frame for the run, the
                                            start flag on the trailer frame of a close in
                                            the first host frame, a run dropped behind a
                                            cut-through frame, a run with no byte
dropped bytes with late entries             12 closed chunks, each followed by a good one,
                                            with stalls on all three sides
transmit underrun                           trailer status 11, report with reason 11
underrun after the frame's last word        the trailer waits, status 11
held runs                                   bytes in result frames, a chunk's first bytes,
                                            across the page limit
frame-end run joins the open frame          0x83 frames of 612, 622 and 1,472 bytes, 712
                                            bytes behind a busy wire, copy while written
run too long for the open frame             1,477 bytes: result frame, then its own frame
abort while held bytes are owed             trailer abort, and lookup-path abort with 20
                                            later entries
held and end runs, late entries             random mix with stalls on all three sides
                                            (seed 2 orders an entry after the next run's
                                            bytes, a listed miss)
run taken before its entry                  into an empty frame, behind 40 result bytes,
                                            and a length-0 entry that empties the frame
==========================================  ==================================================

Top level, clocks, resets and management
----------------------------------------

``dpf_top`` holds the four lanes (``dpf_lane``), the clock and reset block
(``dpf_clocks``) and the management block (``dpf_mgmt``). Each lane's own
``lane_reset_control`` sequences its lane reset. The pins, the SPI transfer
and the register map are given in the Filter interface document, and this
section covers how the blocks behind them work and what you need to verify
them.

Clocks
~~~~~~

``dpf_clocks`` runs one EHXPLLL from the 25 MHz oscillator. The VCO runs at
500 MHz, within the device's 400 to 800 MHz range, and the phase detector at
25 MHz.

==============  ========  ============================================
Parameter       Value     Reason
==============  ========  ============================================
CLKI_DIV        1         25 MHz at the phase detector
CLKFB_DIV       5         Feedback from CLKOP: 25 MHz x 5 = 125 MHz
FEEDBK_PATH     CLKOP
CLKOP_DIV       4         500 / 4 = 125 MHz, tx_clk
CLKOS_DIV       5         500 / 5 = 100 MHz, core_clk
CLKOP_CPHASE    3         Divider minus one, no phase shift
CLKOS_CPHASE    4         Divider minus one, no phase shift
PLLRST_ENA      ENABLED   The power-on counter holds RST
==============  ========  ============================================

nextpnr derives the 125 MHz and 100 MHz constraints of tx_clk and core_clk
from the 25 MHz constraint on ``osc_clk``. The packer places the PLL at
EHXPLL_UL, which the oscillator pin A6 (ULC_GPLL1T_IN) reaches directly.

No clock is made in logic. MDC is a register output toggled on a clock enable
that ``dpf_mgmt`` makes every 20 core_clk cycles and hands to ``mdio_master``
as its ``tick`` port.

Resets
~~~~~~

Every reset asserts at once and releases through ``reset_sync`` (three flops)
in its own domain, except the SPI shift logic, which CS_N both asserts and
releases. The management registers take ``core_rst`` synchronously. The PLL
stops core_clk while it is in reset, so every register whose output must
follow ``core_rst`` without a clock takes it asynchronously: ``phy_rst_n``,
``irq_n``, ``led_link``, the MDIO master (MDC and the MDIO enable) and the SPI
slave's ready flag. The flash controller gates CS# and SCK with ``core_rst``
instead (see "Flash controller").

==================  ================================  ================================  ================================
Reset               Clears                            Keeps                             Other domains see
==================  ================================  ================================  ================================
board_rst_n low     Power-on counter, PLL (held in    SPI request toggle and drop       PLL lock falls, so core_clk and
                    RST), then everything below       flag                              tx_clk reset too
PLL lock lost       core_clk and tx_clk domains:      Power-on counter, lock-lost       SPI: not ready, accesses
                    every register, lane and PHY      flag in osc_clk (CLOCK_STATUS     refused and flagged
                    reset output (phy_rst_n low)      bit 1)
core_rst alone      Registers, counters, ABORT,       SPI request toggle; the answer    SPI: not ready. Lanes: held in
(testbench only)    IRQ, MDIO master; every lane's    toggle follows it while in        lane reset until their ports
                    lane_rst is held                  reset                             acknowledge again
Lane reset          That lane's core units, MAC RX,   Management registers, counters,   Other lanes run on. Host: a new
                    MAC TX and both FIFO ends         ABORT, MAC address                epoch
CS_N high           SPI shift logic: bit count,       Request toggle, held request,     Nothing. A write cut before its
                    command, address, output shift    drop flag                         56th clock writes nothing, and
                                                                                        the next transfer works from
                                                                                        its first bit
tx_rst alone        MAC TX and the TX FIFO of every   Everything in core_clk: epochs,   Host: the frame on the wire is
(testbench only)    port. A frame on the wire is cut  credit limits, open chunks,       cut and is dropped, frames
                    without an FCS                    return sequence numbers           waiting in the TX FIFO are
                                                                                        lost and the return sequence
                                                                                        skips them. The lanes run on
RXC stops           That port's MAC RX and RX FIFO    Registers, counters, MAC TX,      ABORT reason 9, chunk 0. Other
(one port)          when RXC is declared dead, and    the other lanes                   lanes run on. Host: a new
                    its lane through the link fall                                      epoch once RXC has run 1,000
                                                                                        cycles
In-band link down   That lane, through the link fall  MAC RX, the in-band register,     PORT_STATUS bit 2 reads 0,
(one port, enabled                                    registers, counters, the other    ABORT reason 9, chunk 0. Host:
in INBAND_STATUS)                                     lanes                             a new epoch once the link is up
==================  ================================  ================================  ================================

A chunk whose result frames were lost to a transmit reset is lost to the
host, as the Filter framing document says for a lost result frame, and its
credit comes back as usual.

The first access after a reset ends has a fixed outcome:

====================  ========================================  ==========================================
Reset that ends       First access                              Outcome
====================  ========================================  ==========================================
core_clk reset        SPI access launched in the first          Refused: a read answers 0x5A with data 0,
(board reset, PLL     core_clk cycle after ``core_rst`` falls   a write is not run, and the drop flag is
lock lost or                                                    set. The next access is accepted.
``core_rst`` alone)
core_clk reset        Host frame whose preamble starts in the   Lost whole without an event, so a start
                      first RXC cycle after ``core_rst`` falls  frame in it is not adopted
Lane reset            Host frame whose preamble starts in the   Lost whole without an event
                      first RXC cycle after LANE_IN_RESET
                      falls
Lane reset from a     Register read launched in the first       Answered. ABORT already holds reason 9.
link fall             core_clk cycle after LANE_IN_RESET falls
RXC dead              Host frame at the first edges of the      Lost whole, because the receive domain
                      restarted RXC                             stays in reset for 1,000 RXC cycles
====================  ========================================  ==========================================

The SPI access is refused because the core's ready flag reaches the SCLK
domain through two flops clocked by SCLK. An access is accepted only when at
least two rising SCLK edges of the master come after ready has risen, four
core_clk cycles after ``core_rst`` falls. A lane reset that LANE_RESET ends
cannot be followed by a register access in its first cycle, because the write
that ends it holds the bus. The first register read after it is the next
transfer, about 1 us later.

The power-on counter holds the PLL in reset for ``POWER_ON_CYCLES`` osc_clk
cycles (default 262,144, that is 10.5 ms) after configuration and after every
board reset. ``phy_rst_n`` falls as soon as ``core_rst`` asserts and stays low
until core_clk leaves reset, so each PHY gets at least that long a reset
pulse. After a loss of lock alone the pulse lasts until the PLL locks again,
plus three core_clk cycles.

Lane reset control
~~~~~~~~~~~~~~~~~~

``lane_reset_control`` runs on core_clk and has three states.

==========  ==========  ===========================================================
State       lane_rst    Leaves when
==========  ==========  ===========================================================
RUNNING     0           ``request`` is 1 or ``link_up`` falls: to HOLDING.
                        ``link_lost`` pulses for one cycle if the link fell.
HOLDING     1           ``mac_reset_ack`` is 1 and ``request`` is 0: to SETTLING.
SETTLING    0           ``mac_reset_ack`` is 0: to HOLDING if ``request`` is 1,
                        else to RUNNING.
==========  ==========  ===========================================================

``core_rst`` puts the controller in HOLDING with ``lane_rst`` at 1, so every
lane reset after a core reset also waits for its port's acknowledge.
``lane_rst`` is a register, asserted in the cycle after the request or the
link fall and released in the cycle after the condition of HOLDING is met. A
link fall counts only in RUNNING, so the link going down inside a lane reset,
which the reset itself causes, starts no second reset. SETTLING makes every
reset wait for a fresh acknowledge, so a stale acknowledge from the previous
reset cannot end the next one early. One link loss gives exactly one
``link_lost`` pulse. If the MAC never acknowledges, for example with no RXC,
the lane stays in reset, and the MAC must acknowledge when its RX domain is
held in reset for a stopped clock.

Management SPI crossing
~~~~~~~~~~~~~~~~~~~~~~~

``spi_slave`` has three parts. The shift logic runs on SCLK and is cleared by
CS_N. The request state (toggle, write flag, address, data, the generation it
was launched in, and the drop flag) runs on SCLK with no reset, from its
power-up value. The core side runs on core_clk.

A request is launched at rising SCLK edge 24 for a read and 56 for a write,
and only when the core is ready and has answered the previous request, both
seen through a two-flop synchronizer on SCLK. Launching flips the toggle and
loads the held fields, which stay until the next launch. The core sees the
toggle through ``sync2`` and presents the request on its register bus. The
register block samples ordinary registers in that cycle and reports
``bus_done`` six cycles after the request, when a counter's value has come out
of its memory too. The core then copies the read data into a holding register
and flips its answer toggle.

=========================================  ==========================
Step                                        Worst case
=========================================  ==========================
Request toggle to the core (sync2)          3 core cycles, 30 ns
Register bus to answer toggle               8 core cycles, 80 ns
Answer toggle to SCLK (sync2)               2 SCLK periods, 80 ns
Available from edge 24 to falling edge 32   7.5 SCLK periods, 300 ns
=========================================  ==========================

The read therefore has 110 ns in hand at 25 MHz. The held request fields cross
without a synchronizer, because they are stable for at least the sync2 delay
before the core samples them, and the read holding register likewise before
SCLK samples it.

=====================================  ==============================================
Crossing                               Method
=====================================  ==============================================
SCLK to core_clk, request toggle       sync2
SCLK to core_clk, request fields       held from launch to the next launch, sampled
                                       after the toggle
core_clk to SCLK, answer toggle,       sync2 (one three-bit instance),
ready, generation                      steps spaced as below
core_clk to SCLK, read data            held from the answer to the next request
osc_clk to core_clk, lock and lock     sync2
lost
PLL lock to core_clk and tx_clk        reset_sync
board_rst_n to osc_clk                 reset_sync
phy_int_n, mdio to core_clk            sync2
=====================================  ==============================================

The same check covers these crossings. On run 3 the worst routed delay is
2.482 ns from ``core_clk`` to SCLK and 1.251 ns from SCLK to ``core_clk``,
against 10 ns, and 0.941 ns from osc_clk to ``core_clk``. The PLL lock, the
board reset and the ``phy_int_n`` and MDIO pins are asynchronous inputs, not
launched by a clock of the design, so the check does not list them. The flash
controller runs on ``core_clk`` alone. Its SCK is a register output to
USRMCLK and its MISO an asynchronous input taken by one ``core_clk`` register,
so it adds no crossing, and the flash budget in the Filter interface document
covers that input.

The ready flag takes ``core_rst`` asynchronously, so it is 0 as soon as the
reset asserts, even while the PLL holds core_clk stopped. The rest of the core
side sees ``core_rst`` through two flops on core_clk (``reset_seen``), because
its assertion is asynchronous. While that copy is 1 the core loads its answer
toggle from the synchronized request toggle every cycle, so no request
launched before the reset is run after it, however many requests came before
(an odd count leaves the toggle at 1). A generation bit flips in the first of
those cycles. A read whose generation has changed by rising edge 32 returns 0
and sets the drop flag, so a read cut off by a core reset never returns data
from before it. A write has no such check, because its transfer ends at its
launch: a write launched in the 80 ns or so before a core reset is lost
without the drop flag.

The three bits cross in one ``sync2``, and an SCLK edge that samples two bits
in mid-change could pair ready 1 with a toggle or generation from a reset,
which would answer a read with stale data. Their steps are therefore spaced:

* The generation and the answer toggle step in reset only once ready has
  been 0 for two core_clk cycles, since ``reset_seen`` lags ``core_rst`` by
  two edges.
* Ready rises two core_clk cycles after the last edge at which the toggle can
  load in reset.
* While ready is 1 only the answer toggle steps, when a request is served,
  together with the read holding register.

Every routed delay of the crossing stays below one core_clk period, so the
arrivals of two steps at the synchronizer are at least one period apart, and
one SCLK edge can take only one of them mid-change. A serve that ends in the
two cycles after ``core_rst`` asserts can be seen with ready still 1, and its
read data are then valid. The unit testbench checks the spacing in every reset
that it runs.

==========  =====  ======================
Answer      Byte   Meaning
==========  =====  ======================
Ready       0xA5   Read accepted
Not ready   0x5A   Read refused, data 0
==========  =====  ======================

SPI timing budget
~~~~~~~~~~~~~~~~~

The Filter interface document gives the budget of every SPI path in its
section "Management SPI" under "Timing budgets", with both sides and the
assumed figures marked. On run 3 (commit 22507ca, the run record "Hold, I/O
budgets and crossings of run 3") MOSI keeps 11.8 ns of setup and the release
of CS_N reaches every shift-logic reset 7.1 ns before the first rising SCLK
edge could, with the 10 ns CS_N-to-SCLK minimum and the register's reset
recovery. Both figures take the SCLK insertion delay as 0, which can only make
them smaller. MISO is launched by the falling SCLK edge and must reach the
master within the same half period, which holds if the SCLK insertion delay is
below 7.085 ns. nextpnr and the timing database give no figure for that delay,
so the MISO budget stays open.

Event counters
~~~~~~~~~~~~~~

The 36 counters (nine per lane) sit in one block RAM of 64 words by 32 bits,
counter c of lane n at address 16n + c. Each counter also has an eight-bit
pending count and a cleared flag in flops. Events add to the pending count. A
scan visits one counter per cycle: it reads the word and takes the pending
count, carries the word through a register, and writes back the sum two
cycles after the read, so the block RAM's output delay never meets the adder.

A bus read samples the counter's pending count and flag in its own cycle
(as zero and clear if the scan takes the same counter in that cycle), stops
the scan for three cycles so that the scan's last write has landed, reads the
word and adds the sampled pending count. The value is ready five cycles after
the request. A clear sets the flag and loads the pending count with the event
of its own cycle, and the scan's next visit writes the pending count alone. A
core reset sets every flag, so the memory needs no clearing.

A counter is visited at least every 36 cycles of scan. With a bus access
every fourth cycle, the fastest the register block accepts, the scan runs one
cycle in four and visits each counter within 144 cycles, so eight bits hold an
event in every cycle. The SPI side issues an access at most every 80 or so
core cycles, and a lane raises each event at most once per frame.

Same-cycle rules
~~~~~~~~~~~~~~~~

The Filter interface document lists the outcome of every same-cycle meeting.
The register block implements them as follows: IRQ_STATUS takes
``(status & ~written) | set``, a counter clear loads the cycle's event (0 or
1), and reads sample the register's value before the clock edge.

Flash controller
~~~~~~~~~~~~~~~~

``flash_controller`` sits in ``dpf_mgmt`` beside the register block and runs
on core_clk. It holds FLASH_ADDRESS, FLASH_STATUS, FLASH_ID and the page
buffer, and it drives the flash through ``flash_spi``, a byte engine that
sends one transfer of a given length between a fall and a rise of CS#. The
registers, the flash map and the outcome of every request that meets a
command are given in the Filter interface document, section Configuration
flash, together with the pin timing.

No clock is made in logic. The controller makes an enable that is high in
every other core_clk cycle and hands it to ``flash_spi`` as its ``tick``
port. The engine acts only on ticks. During a transfer each tick toggles the
SCK register, so SCK runs at core_clk / 4 (25 MHz), and the tick that lowers
SCK also drives the next bit on DQ0. A register samples DQ1 on every core_clk edge, and the engine shifts in
the sample taken one cycle before each falling tick. The flash's data are
launched by SCK, which comes from core_clk, so DQ1 needs no synchronizer but
has to arrive within the budget below.

A command passes through these states, one transfer in each visit:

============  =======================================  =======================================
State         Transfer                                 Next
============  =======================================  =======================================
IDLE          none                                     POLL_BEFORE on an accepted command
POLL_BEFORE   0x05 and one status byte                 itself while the flash is busy, then
                                                       WRITE_ENABLE for a program or erase and
                                                       MAIN otherwise
WRITE_ENABLE  0x06                                     MAIN
MAIN          the command with its address and data    POLL_AFTER for a program or erase, else
                                                       IDLE with the done bit
POLL_AFTER    0x05 and one status byte                 itself while the flash is busy, then
                                                       IDLE with the done bit
============  =======================================  =======================================

A 28-bit counter starts at 0 on entry to either poll state. A status read
that ends with the flash still busy after the counter has reached 2^27 ends
the command with the time-out bit instead. The controller loads the opcode
and length of the next transfer when the previous one ends. While a byte is
shifted, it prepares the next one within five cycles. For a page program it
reads the buffer word and registers it before the byte select, so the block
RAM's output delay stays off the select logic. Received bytes are packed into
a word, and every fourth data byte writes it to the buffer.

================================  ===============  ============================
Item                              core_clk cycles  At 100 MHz, SCK 25 MHz
================================  ===============  ============================
One byte on the wire              32               1.28 us
Transfer of n bytes, CS# low      32 n + 2
CS# high between transfers        10               100 ns
Status poll, repeated             76               0.76 us
Command write to CS# falling      1 or 2
Last CS# rising to busy clear     9
Read (1 poll, 260 bytes)          8,408            84.1 us
Read ID (1 poll, 4 bytes)         216              2.2 us
Page program (2 polls, 1 + 260    8,528            85.3 us, plus 0.7 ms typical
bytes)                                             and 3 ms at most
Sector erase (2 polls, 1 + 4      336              3.4 us, plus 45 ms typical
bytes)                                             and 400 ms at most
================================  ===============  ============================

The read, program and erase rows assume a flash that is idle when the command
starts. A page program or sector erase also waits for the flash's own program
or erase time, rounded up to a whole poll, so a page takes about 0.8 ms
(3.1 ms at most) and a 4 MB image about 13 s of programming after 46 s of
erasing (16,384 pages and 1,024 sectors, typical figures), not counting the
register writes that fill the buffer. Each count in
the table is the sum of the rows above it with the one-cycle start, for
example 1 + 76 + 8,322 + 9 = 8,408 for a read.

The page buffer is one block RAM of 64 words of 32 bits with one write port
and one registered read port. While FLASH_STATUS bit 0 (busy) is 0 the
register bus owns both ports. While it is 1 the controller owns them, and
the register block refuses buffer accesses, so the two never meet on a
port. A bus read of FLASH_BUFFER reads the block RAM in the access cycle,
and the register block takes the word into a holding register one cycle
later and into ``bus_read_data`` with every other read, so its ``bus_done``
comes seven cycles after ``bus_valid`` as for every other register. A buffer
read refused while busy returns the 0 sampled in the access cycle.

DQ1 is sampled 30 ns after the falling SCK that launches a bit. nextpnr does
not time the I/O paths, so the budget below uses assumed figures.

=========================================  ========  ===========================
Path, falling SCK to the DQ1 register      Figure    Source
=========================================  ========  ===========================
SCK register to MCLK pin through USRMCLK   8 ns      assumed
SCK falling to DQ1 valid at the flash      8 ns      assumed (Filter interface)
Board flight, both ways                    2 ns      assumed
DQ1 pin to the register, less clock        4 ns      assumed
insertion
Total against 30 ns                        22 ns
=========================================  ========  ===========================

The flash holds DQ1 until after the next falling SCK, which the fabric
launches 10 ns after the sample, so hold is met by at least that margin.

The control registers of the controller and the engine reset synchronously
with ``core_rst``. The shift registers, the next byte and the packed word
have no reset, because each is loaded before it is used. CS# is the engine's register ORed with ``core_rst``, so it
rises when the reset asserts, even while core_clk is stopped. ``dpf_top``
releases MCLK (USRMCLKTS is 1), DQ0, DQ2 and DQ3 while ``core_rst`` is 1.
MCLK is released because CS# is high then, so the flash ignores its clock,
and the pin behaves as it did before the design started. The data pins sit
on their pull-ups. Out of reset CS# is high, SCK and the enable are 0, DQ0 is
1, and DQ2 and DQ3 are driven high. The page buffer is not cleared. The
controller has no other reset and no crossing, because everything in it
runs on core_clk.

Flash update and dual boot
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flash holds a primary image at 0x000000, a golden image at 0x400000 and
the dual-boot jump table in the last 64 KB, as the Filter interface document
gives in its section Flash map. The board controller writes a new primary
image through the flash registers while the lanes run. The flash controller
refuses every program or erase of the golden image and the jump table, so the
update touches only the primary region.

Dual-boot rule
^^^^^^^^^^^^^^

The vendor's technical note "LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual
Boot and Multiple Boot Feature" states in its introduction that the device
loads the second, golden pattern when the first pattern is corrupted, for
example by a power loss during a field update. The "ECP5 and ECP5-5G sysCONFIG
Usage Guide" describes the dual-boot and multi-boot modes in its section on
dual boot. That section was not available to read, so the detailed rule below
is assembled from the sources in the table and marked where it is assumed.

==================================================  ==========================================
Part of the rule                                    Source
==================================================  ==========================================
A bitstream starts with a comment section (0xFF     Project Trellis documentation, page
0x00, strings, 0x00 0xFF) that the device           Bitstream format, section Basic Structure
ignores, then the preamble 0xFFFFBDB3
Commands and frames carry a CRC16 (polynomial       Project Trellis documentation, page
0x8005, not reflected), reset by command 0x3B and   Bitstream format. The accumulation below
checked after every frame and after commands with   matches every CRC16 of an ecppack
bit 23 of their information field set               bitstream of the LFE5U-85F (the flash
                                                    image check's flow-script test)
ecpmulti puts 256 bytes of 0xFF before each image   ecpmulti output of Project Trellis 1.4
and a jump bitstream in the flash's last 256        (Verification, section Flash image check)
bytes: preamble, then command 0x7E with the SPI
read opcode 0x03 and the golden image's address
The device reads the primary at address 0 first,    The dual-boot technical note,
and loads the golden image when the primary is      introduction
corrupted
The primary counts as corrupted when no preamble    assumed
follows the padding and comment, when a CRC16 or
the device ID check fails, or when a command is
not recognised, and the device then follows the
jump command at the end of the flash
==================================================  ==========================================

The CRC16 runs over every byte after the 0x3B command, including the dummy
byte after each frame, and restarts after each check. The 0xFF bytes read
where a command is expected are not counted.

Update order
^^^^^^^^^^^^

A valid primary needs its header, which sits in the first page of the first
sector, and a body whose CRC16 checks pass. The update therefore removes the
header first and writes it back last, so that from the first erase on the
primary has no valid header until every other byte is in place:

==========  ==============================================================
Step        Action
==========  ==============================================================
1           Erase the first sector of the primary region (0x000000).
2           For every further sector of the new image, in address order:
            erase it, then program each of its pages that is not all 0xFF.
3           Program the pages of the first sector from the second page on.
4           Program the first page, which holds the comment, preamble and
            first commands.
5           Read the image back and compare it.
==========  ==============================================================

Each program starts with the 64 FLASH_BUFFER writes and each command ends
when FLASH_STATUS bit 0 reads 0 with bit 1 set. Pages that are all 0xFF are
skipped, because the erase has already left them so. This order reads the
architecture's rule (the first sector last) as erasing that sector first
and writing it last. Erasing it last would leave the old header in front of
a half-written body for the whole update, and the golden image would then
boot only because a CRC16 fails.

============================================  ============================================
Interruption                                  Why the golden image boots
============================================  ============================================
Inside the erase of the first sector          The erase has set an unknown subset of the
                                              sector's bits. The old header's preamble or
                                              the CRC16 of its first frame no longer
                                              matches, unless the power failed before any
                                              bit changed, in which case the old primary is
                                              still complete and boots.
After the first erase, up to the program of   The first sector is erased, so the device
the first page                                finds only 0xFF where the header must be.
Inside any erase or program of steps 2 and 3  The first sector is still erased.
Inside the program of the first page          The page holds an unknown subset of its
                                              zero bits. A preamble that survives is
                                              followed by a CRC16 that fails.
After step 4                                  The primary is complete and boots.
============================================  ============================================

A board reset or core reset during the update stops the flash controller at
once. An erase whose address was sent and a page program whose last byte was
sent run to their end inside the flash, and the next command waits for them.
A page program cut inside a byte is not started. One cut on a byte boundary
after at least one data byte is started by the flash with the bytes sent so
far, as any SPI NOR flash does when CS# rises there, so the page then holds
part of its data. To resume after such a reset, redo the interrupted sector
from its erase, or restart the whole update from step 1. Both leave the
first sector erased until step 4, so every interruption above still holds.

==========================================  ==============  ==========================
Update of a 2,208,203-byte image            Typical         Source
==========================================  ==============  ==========================
540 sector erases                           24.3 s          45 ms each, assumed
8,626 page programs                         6.0 s           0.7 ms each, assumed
Page buffer and command transfers at        1.4 s           about 165 us a page:
25 MHz SCLK                                                 64 buffer writes of
                                                            2.35 us, the command
                                                            writes and polls
Total                                       about 32 s      about 243 s at the
                                                            assumed maxima
==========================================  ==============  ==========================

Verification
~~~~~~~~~~~~

The unit testbench ``tb/unit/mgmt`` drives ``dpf_mgmt`` with a mode 0 master
at 25 MHz and a clause 22 PHY model, in Verilator and in Icarus. It checks:

- the first transfer after power-on, and reads and writes at the minimum
  CS_N-to-SCLK setup (10 ns) and at 0.5 ns;
- every reset value, the lane, PHY, MAC, status, counter, abort and interrupt
  registers;
- not-ready answers and the drop flag while core_clk is in reset, and that a
  write refused in reset never runs;
- a core reset that asserts while core_clk is stopped: ``phy_rst_n`` low,
  ``irq_n`` high, the link LEDs off, MDC low and MDIO released at once, the
  ready bit 0, a read and a write refused with the drop flag, and
  ``phy_rst_n`` low until core_clk leaves reset;
- in every reset, that the generation steps only after ready has been low
  for a cycle and that ready rises at least two cycles after the last step
  of the generation or the answer toggle;
- a core reset after an odd number of writes, with the toggle at 1: no write
  runs again, and the first write after the reset runs once;
- a core reset ending at 200 offsets (7 ns apart) across a read: the answer is
  either 0xA5 with the right data or 0x5A with 0;
- a core reset ending at 200 offsets (13 ns apart) across a write: the write
  runs exactly once, or not at all with the drop flag set;
- a core reset inside the dummy clocks of an accepted read;
- an IRQ_STATUS clear and a counter clear in the same cycle as their events,
  and each clear alone;
- a transfer cut short by CS_N, and SCLK edges with CS_N high;
- MDIO write and read frames, the 400 ns MDC period and a command written
  while busy.

``tb_counters`` drives the register bus directly for 200,000 cycles (40,000
in Icarus) with random events on all 36 counters, stretches where one counter
fires every cycle, a read or clear at random every fourth cycle or later, and
compares every read against a reference count. ``tb_lane_reset`` checks the
lane reset sequence against a MAC model that acknowledges 6 and then 15
cycles late, including a request just after a release, link loss pulses and a
link fall inside a reset. ``tb_clocks`` checks the power-on delay, lock,
reset release and that tx_clk and core_clk follow an oscillator at +100 and
-100 ppm to within 10 ppm.

Planted faults were run once against these testbenches: an answer toggle
reset to 0 (the replay of R6), a CS_N reset released through two SCLK flops
(the lost command bits of R5), a lane reset that skips the wait for the
acknowledge to fall, a counter read that ignores a take by the scan in its
own cycle, a scan stop one cycle too short, a read that drops the sampled
pending count and a write-back that ignores the cleared flag. Each was caught.

Timing structure of the lane and the management block
------------------------------------------------------

The lane and the management block are built so that no ready signal, lane
reset or register address crosses a unit boundary and then passes through
deep logic in the same cycle. Every stage named below keeps its stream's
valid-ready contract. Only latency changes, and each change is given here.

MAC RX read side
~~~~~~~~~~~~~~~~

The read side of the RX FIFO (``mac_rx_reader``) fetches into three output
slots and hands the head slot to an output register with a spare register
behind it. A word is fetched while the slots and the word in flight number
fewer than three. That test does not use the consumer's ``rx_ready``, so
``rx_ready`` never reaches the block RAM's read enable or address. The
consumer's ``rx_ready`` drives only the output and spare registers, and the
slots see the spare register's state instead.

======================================  ================================
Property                                Value
======================================  ================================
Words per ``core_clk`` cycle            1, while ``rx_ready`` is 1
Output slots                            3, plus output and spare register
Fetch rule                              slots + word in flight < 3
First word after the commit is seen     about 7 ``core_clk`` cycles
Drain (write side in reset)             one word at a time to the frame end
``word`` and ``valid`` after reset      0
======================================  ================================

``in_frame`` is tracked at the output handshake (``valid`` and ``ready``), so
the drain and the reset of the read side behave as before.

Gray pointers are converted to binary with one exclusive-OR reduction per bit,
which maps to at most two LUT levels for an 11-bit pointer.

Show-ahead FIFO
~~~~~~~~~~~~~~~

``sync_fifo`` registers the block RAM output after the bank select and fetches
into four output slots. A read is issued while the slots and the two words in
flight number fewer than four, so ``out_ready`` never reaches the read enable.
It still delivers one word per cycle. ``level`` counts every word held, at most
``DEPTH + 4``, and ``LW`` is ``$clog2(DEPTH + 5)`` bits (11 bits for 1,024 and
1,536 words).

Parser input
~~~~~~~~~~~~

The parser takes each RX word into a head register, with a spare register
behind it, as in ``skid_buffer``. ``rx_ready`` is the spare register's empty
state, and it is 0 while either of the parser's resets is high. The byte path
reads only the head and spare registers, so its take decision no longer
reaches the RX reader's output and spare registers. Every word reaches the
parser one cycle later than before, and a word is still taken every cycle.

Parser outputs
~~~~~~~~~~~~~~

The parser's entry slot feeds ``entry_word`` through a ``skid_buffer``. The
byte path uses that stage's registered ``in_ready``, and the evaluator's
``entry_ready`` reaches only the stage's two registers. Entry words leave one
cycle later than before, in the same order. The data stream still leaves
through the data FIFO, whose room is judged from its registered level with
four words spare.

The data FIFO (``banked_fifo``) works as ``sync_fifo`` (Show-ahead FIFO),
with the same latency, but it registers every bank's read port before the
bank select, so no logic follows a block RAM read port in the same cycle.

Lookup path input
~~~~~~~~~~~~~~~~~

``lookup_path`` takes the data stream through a ``skid_buffer`` in front of
the unpacker. The unpacker's ready, which depends on its window and on the
gather's room, reaches only that stage's registers, and the data FIFO's
output slots see the stage's registered ``in_ready``. ``data_ready`` is 0
while ``rst`` is high. Data words reach the unpacker one cycle later, and one
word can still be taken every cycle.

Lane reset
~~~~~~~~~~

``lane_reset_control`` drives ``lane_rst``. ``dpf_lane`` gives every unit its
own registered copy (``mac_rst``, ``parser_rst``, ``evaluator_rst``,
``lookup_rst``, ``return_rst``), kept apart in synthesis. Each copy follows
``lane_rst`` one cycle late on both edges, the MAC's copy too, so the whole lane
behaves as it did with a request made one cycle later. The sequencer holds
``lane_rst`` until the MAC acknowledges through its synchronizers, and it waits
for the acknowledge to fall before it runs again, so the lag shortens no reset.
``lane_in_reset`` still shows ``lane_rst``.

Management register bus
~~~~~~~~~~~~~~~~~~~~~~~

``mgmt_regs`` registers the address decode, so an access acts one cycle after
``bus_valid``. ``bus_address``, ``bus_write`` and ``bus_write_data`` must stay
stable from ``bus_valid`` until ``bus_done``. ``spi_slave`` holds them from one
launch to the next, which satisfies this. The lane inputs (``lane_in_reset``,
``rx_clock_alive``, ``link_up``, ``status``, ``events``, ``abort_valid``,
``abort_reason`` and ``abort_chunk``) are registered where they enter the
block. Because the events are delayed by the same cycle as the access, every
same-cycle outcome of the register map still holds.

====================================  ==========================================
Step                                  Value
====================================  ==========================================
Access acts                           1 cycle after ``bus_valid``
Ordinary register sampled             in the access cycle
Counter value ready                   5 cycles after the access
``bus_done`` and ``bus_read_data``    7 cycles after ``bus_valid``
Register bus to answer toggle         9 core cycles, 90 ns at 100 MHz
Read margin at 25 MHz SCLK            100 ns (30 + 90 + 80 of 300 ns used)
====================================  ==========================================

Verification
~~~~~~~~~~~~

``tb_counters`` compares each read when its ``bus_done`` arrives instead of at
a fixed cycle. It still fails when a counter read drops its pending count. The
MAC, parser and management testbenches and the top-level suite exercise
the stages above. Timing is measured out of context at 133 MHz, with the DDR
cells of the MAC replaced by fabric flip-flops.
