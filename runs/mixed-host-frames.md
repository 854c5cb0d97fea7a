# Mixed host frames

A host frame whose 1 or 2-bit bytes another data page splits used to return as
a cut-through frame for each run and a result frame, padded to 84 byte times,
for the page between them. With one run page in every line-rate host frame
that is about 1,627 byte times of return for 1,522 of input, so the return
queue grew by about 0.9 us a host frame. The four mixed host frame cases
(Verification, Mixed host frames) show it on commit 85d0b28.

## Cause and mend

The parser ended a run at every data page that is not cut-through, and the
framer closed the open result frame before every cut-through byte
(specification, Cut-through lengths and Return frames). The mend makes a host
frame cost one frame on the wire (specification, Rates and margins, Host
frames with pages of both kinds):

- Every run of a host frame but its last is held (`cut_held`). The parser
  keeps a run that a decision ended back until the next cut-through byte or
  the frame end shows which it is.
- The framer takes held bytes into the open result frame, and the host
  frame's last run turns the open frame into its cut-through frame when both
  fit (joins up to 1,472 page bytes).
- Bytes that reach the framer before their entry are taken into the open
  frame at once. Without this, a held run waited at the framer for the
  parser's walk to the next run, and the frame of a host frame's last run
  opened up to 11.1 us after its host frame (port 0 of `mixed_host_frames`,
  commit 98a480f, from the frame trace: the held entry loaded 3.85 us after
  the host frame, its 1,408 bytes then took 7 us).
- Early closes wait while the open frame holds cut-through bytes.

Three steps were needed. On b3bfa88 a run was held whenever a decision
ended it, so a host frame that ended with a run page returned its 1-bit bytes
store-and-forward (`mixed_host_frames_boundaries` 23.4 to 27.4 us), and a
frame-end entry that came after its run's first byte never joined the open
frame. 0b8c8e0 held only runs that another run follows and waited for the
join decision. 67a0bcf added the early take.

## Results

Verilator, model seed 1, nominal clocks, `scripts/run_tb.py NAME`, beside other
runs on 15 cores. Latency is that of the 73-byte chunk behind the mixed chunk.

| Case | 85d0b28 | 67a0bcf |
|---|---|---|
| mixed_host_frames, N = 6, 12, 24, 40 | 20.793, 26.072, 36.630, 52.013 us | 19.009, 18.432, 17.278, 23.981 us |
| mixed_host_frames_boundaries | 26.981 to 27.038 us | 15.901 to 15.942 us, passes |
| mixed_host_frames_small_pages | RX FIFO overflow, status 1 and 2, up to 78.110 us | at most 19.966 us, R 13.8 to 16.8 us, passes |
| mixed_host_frames_full, N = 200 | RX FIFO overflow, chunk 300 status 1 | see below |

On 67a0bcf every chunk ends with status 0, OVERFLOWS and DROPPED read 0, and
the throughput check passes on each passing log. In `mixed_host_frames` each
host frame gives one cut-through frame (port 0: 14 cut-through frames for 12
host frames and two 73-byte chunks).

Port 3 of `mixed_host_frames` still misses 20 us behind 40 frames. Its last
four cut-through frames open 12.4 to 12.7 us after their host frames, the first
of them after an idle wire. The case is a listed miss on its latency line
(README, known issues). The cause is below.

## Cause of the miss behind 40 frames

Found on 798f8f4 (RTL of 67a0bcf) with `scripts/run_tb.py mixed_host_frames
--plusarg frame_trace --verbose` and a copy of the framer and parser that
prints the framer's entry, take, join and close events and the parser's frame
ends for 640 to 720 us, given with `--extra` (not committed). Host frame 37 of
port 3 (bytes 52,848 to 54,315 of the chunk's stream, from the model) holds:

| Bytes in the frame | Page | Run |
|---|---|---|
| 0 to 12 | end of a 1-bit page | 13 result bytes, held |
| 13 to 28 | run page | |
| 29 to 1,440 | whole 1-bit page | 1,408 result bytes, held |
| 1,441 to 1,456 | run page | |
| 1,457 to 1,467 | header bytes 0 to 10 of the next 1-bit page | 7 result bytes (result header bytes 0 to 6), the frame's last run |

Events, in us of simulated time:

| Time | Event |
|---|---|
| 660.422 to 672.412 | cut-through frame of host frame 36 on the wire |
| 668.435 | first bytes of host frame 37 reach the framer (its last byte reached the port at about 668.1) |
| 672.155 | parser at the end of host frame 37; the 1,408-byte run is held, 704 of its bytes already in the open frame |
| 672.175 | entry of the last run (7 bytes) loaded |
| 675.675 | last bytes of the held run taken |
| 675.685 to 675.735 | 10 of the run page's 12 result bytes taken |
| 672.412 to 680.806 | wire idle |
| 680.645 | the run page's last 2 result bytes taken, once host frame 38 is received |
| 680.655 | first byte of the last run; the open frame (1,445 page bytes) turns into the cut-through frame |
| 680.806 | that frame starts on the wire, 12.7 us after its host frame |

Two waits add up:

1. The frame's last run starts with result header bytes of a page whose
   header the frame end cuts. The encoder writes them only from the whole
   header, which comes with the next host frame. The parser does name such
   bytes in the entry so that the framer can write them itself, but only where
   the byte before them in the stream is a cut-through byte, since the framer
   cannot otherwise tell whether result bytes of the page before them are still
   on their way (specification, Cut-through lengths). Here a run page comes
   before them, so the framer waits for the encoder.
2. The encoder keeps a run page's last run record open until the next page's
   SEL_PAGE item, since a later run could extend it, and that item too comes
   with the next host frame.

Before the join, that wait delayed only a small cut-through frame of 7 bytes.
Since held runs join the open result frame, the whole frame of 1,445 page
bytes waits with it, about one host frame: 8.4 us more than the frames before
it, on an idle wire. The return then stays behind: at line rate it gains only
8 byte times a host frame, so the 73-byte chunk leaves 23.981 us after its
last frame. The same alignment shows in host frame 2 of every port without the
cut header: its last run (result header and body bytes of the next 1-bit
page) waits for the held 1,408-byte run and the run page result, and the frame
opens about 4 us after the frame before it ended.

`mixed_host_frames_cut_header` (Verification, Mixed host frames) ends every
host frame of a 24-frame chunk that way. On 798f8f4 (RTL of 67a0bcf),
Verilator, seed 1, nominal clocks, `scripts/run_tb.py
mixed_host_frames_cut_header --plusarg frame_trace --verbose`:

| Port | Header bytes ending each frame | Result bytes they own | 73-byte chunk leaves after its last frame |
|---|---|---|---|
| 0 | 0 to 3 | none | 15.977 us, passes |
| 1 | 0 to 4 | 1 | 24.320 and 24.312 us |
| 2 | 0 to 7 | 4 | 24.302 and 24.310 us |
| 3 | 0 to 10 | 7 | 24.293 us, both chunks |

On ports 1 to 3 every cut-through frame opens about one host frame late (port
1: the first at 242.486 us, 12.7 us after its host frame) and the frames are
not back to back. Every chunk has status 0. The only failures are the latency
lines, so the case is a listed miss on them.

### Probe

A copy of the framer that also allows the early close while the open frame
waits for the first byte of a loaded, not held, not started last run (wire
draining, copy side idle) was run with `--extra` on `mixed_host_frames`,
`mixed_host_frames_boundaries` and `mixed_host_frames_small_pages` (Verilator,
seed 1, nominal clocks). All three passed: port 3 of `mixed_host_frames`
reached 19.581 us, but ports 0 to 2 rose by 0.36 us (19.369, 18.792 and
17.638 us), because host frame 2 then splits into a 1,420-byte result frame
and a 47-byte cut-through frame. The margin is 0.4 us, the rest of the suite
was not run with it, and it was not placed and routed, so it was not taken
into the design. A mend that leaves no wait could take one of two ways.
The framer could write the cut header bytes after a page of another kind too,
given an in-order mark through the lookup path that every result byte before
the run has been sent, with the encoder closing a run page's last record at
its last row. Or the framing could give a page's whole result header to the
host frame that holds the header's last byte, so that a frame ending inside a
header owns none of it and its last run is the one before the run page.
Neither was started.

## Header ownership

The mend gives a page's 8 result header bytes to the host frame that holds
the page header's last byte (Filter framing, Cut-through pages). A frame that
ends inside a header owns none of it, so its last run is the one in front of
the run page or 3-bit page, and every byte of that run and in front of it is
made from the frame's own bytes. The parser counts the 8 bytes with header
byte 11, the entry lost its three header fields, and the framer lost the
header bytes it wrote from the entry and the drop of the encoder's copy.
A host frame that begins with a header's last byte can own 1,475 bytes, 7
more than it holds, and the frame before it then owns 11 fewer
(specification, Rates and margins, Cut-through frames). The top-level
testbench took at most 1,468 page bytes in a cut-through frame, which the
frames turned from result frames could already pass, and now takes up to
1,476, the framer's limit.

New cases from the fault report: `mixed_host_frames_cut_tail` (every host
frame ending in the first 11 header bytes of a 1-bit page behind a run page
or a one-row 3-bit page, 8 and 12 frames) and `mixed_host_frames_long`
(`mixed_host_frames` behind 40, 48 and 64 frames). Verilator, model seed 1,
nominal clocks, `scripts/run_tb.py`, the 73-byte chunk's latency, worst port:

| Case | 67a0bcf | Mend |
|---|---|---|
| mixed_host_frames, N = 6, 12, 24, 40 | 19.009, 18.432, 17.278, 23.981 us | 19.017, 18.440, 17.286, 19.709 us |
| mixed_host_frames_cut_header, ports 0 to 3 | 15.977, 24.29 to 24.32 us | 15.977 to 16.029 us |
| mixed_host_frames_cut_tail, ports 0 to 3 | 24.317 to 24.337 us, R 25.25 us | 16.069 to 16.073 us |
| mixed_host_frames_long, N = 40, 48, 64, 64 | 23.977, 23.208, 21.678, 21.677 us | 19.713, 18.944, 17.406, 17.405 us |
| mixed_host_frames_boundaries | 15.901 to 15.942 us | 15.917 to 15.958 us |
| mixed_host_frames_small_pages | at most 19.966 us | at most 19.689 us |

Every case passes with status 0, OVERFLOWS and DROPPED 0 and the throughput
check. Behind 40 frames the chunk leaves 0.29 us inside the limit, because
the run-page results that split a host frame still cost wire time (Rates and
margins, Host frames with pages of both kinds). The 67a0bcf column of the new
cases was run on commit 47f7077, whose RTL is that of 67a0bcf.

## Not run

The cases were not run in Icarus, at gate level, with other clock offsets or
with other seeds. `underrun_early_close` was not run against the framer of
ceaeee7 after its host frames changed.

## Units out of context

`tb/unit/return/timing.sh` and `tb/unit/parser/ooc.sh`, three seeds at
133 MHz side by side:

| Unit | 85d0b28 | 67a0bcf | Final |
|---|---|---|---|
| Return path | 136.65, 130.38, 138.73 MHz | 124.13, 125.22, 114.06 MHz | 136.84, 134.72, 136.43 MHz, 2,778 LUTs |
| Parser | 141.58, 143.99, 143.60 MHz, 2,736 LUTs | 139.90, 132.49, 121.60 MHz, 2,791 LUTs | 134.68, 147.69, 139.74 MHz, 2,754 LUTs |

The return path was taken there in steps, each run on all three seeds:

| Step | Seeds 1, 2, 3 (MHz) | Worst paths after it |
|---|---|---|
| Header ownership alone | 128.70, 122.22, 126.89 | encoder output count through the early take to the owed count |
| Registered stage between encoder and framer, spec count cleared on the load condition | 132.77, 130.96, 136.39 | owed count subtract, input ready compare |
| Owed count minus each piece size and the ready compare worked out ahead | 135.85, 128.07, 126.31 | encoder run merge, framer frame turn |
| Owed count follows the head entry while no run is owed | 132.40, 136.04, 134.05 | frame turn through the head load |
| Head entry loads a cycle after its pop, zero-length test from flops | 138.01, 131.63, 135.32 | encoder run merge's varint sizing |
| Merged run's varint sized from carries into the threshold bits | 136.84, 134.72, 136.43 | framer input ready and owed flag through the close decision |

A step that retimed the frame-turn room flag to its consumers gave 128.82,
122.14 and 131.72 MHz and was taken out. The parser met 133 MHz on every
seed once the close's slot words were loaded whenever their slots are free,
with the close raising only their valid flags. The return path now meets
133 MHz on seeds 1 to 3, and seeds 1 and 2 are faster than on 85d0b28. Seed
3 is 2.3 MHz slower than there, and its worst paths run from the registered
encoder group through the framer's close decision to its input ready. Seeds
4 to 9 and three more changes are in the run record "Return path seeds". The whole design's figure is that of the release run.
