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
of them after an idle wire, where the lookup of the bytes before each frame's
last run takes about 7.4 us. The cause was not found in the time of this
work, so the case is a listed miss on its latency line (README, known issues).

## Not run

The cases were not run in Icarus, at gate level, with other clock offsets or
with other seeds. `underrun_early_close` was not run against the framer of
ceaeee7 after its host frames changed.

## Units out of context

`tb/unit/return/timing.sh` and `tb/unit/parser/ooc.sh` on the RTL of 67a0bcf,
three seeds at 133 MHz, beside the release run:

| Unit | Seeds 1, 2, 3 (MHz) | Before the mend (MHz) |
|---|---|---|
| Return path | 124.13, 125.22, 114.06 | 136.65, 130.38, 138.73 (1ef0926) |
| Parser | 139.90, 132.49, 121.60 | 141.58, 143.99, 143.60 |

The return path's slowest paths run from the encoder's output valid and
`bits_left` through the framer's early-take decision. The first form of the
frame turn, with the byte count, entry length and limit compare in one cycle,
gave 118.72 to 124.88 MHz. Neither unit meets the one-third margin over
100 MHz, and the whole design's figure is that of the release run.
