# Chunk closes next to cut-through bytes

On commit 2dfefc1 a chunk that closed inside a host frame stopped its lane
when the frame's run of cut-through bytes held any byte. The parser pushed a
run's length entry only at the decision on a good data page or at the end of
a frame that held its whole page byte count. A short frame, a malformed page,
a wrong bit-packed length, or a start or error word inside a frame or its
padding closed the chunk after the run's bytes had been passed on. The
encoder wrote their results as cut-through groups, the framer opens a
cut-through frame only on an entry, and the abort trailer behind the groups
never left. Only a lane reset freed the lane.

## Fix

The bytes of such a run reach the framer whatever the parser does next, so
they are dropped there. At every close with a run open the parser now pushes
an entry of length 0, one cycle after it writes CHUNK_END (commits 3d76a55
and 234f62a). When that entry is at the head of the framer's queue and the
run's first cut-through byte is at the input, the framer pops it and drops
every cut-through group up to the chunk's trailer (commit 501ddc9). A first
form popped the entry at once. In the framer unit testbench the trailer of
the chunk before, still ahead of the run, then ended the drop, and the next
chunk's entry took the run's bytes. The closes at a frame header (a sequence
gap, the 4,097th frame) and at the end of a start or flush frame find no run
open and push nothing.

A parser-only form was considered and not taken: an entry one byte longer
than the run, so that the abort trailer ends the frame with the error word.
It sends a frame with the inverted FCS for every such close, counts it in
TX_CUT_SHORT, and when the close is in the chunk's first host frame that
frame takes the chunk start flag, so the trailer frame comes without it.

## Unit testbenches

| Check | 2dfefc1 | After |
|---|---|---|
| Parser, 22 cases of 11 close paths inside a frame, with and without stalls | fail, no entry for the run | pass |
| Parser, sequence gap and 4,097th frame (3 cases) | pass | pass |
| Framer, closes in a first and a later host frame, behind a header written from its entry, a run with no byte | fail, empty cut-through frames, then a time-out | pass |
| Framer, 12 closed chunks with late entries and stalls | not reached | pass |
| `tb/unit/parser/run.sh` on 234f62a | | 11 passed, 0 failed |
| `tb/unit/return/run.sh` on 3d76a55 | | 21 passed, 0 failed, the listed miss unchanged |

## Parser out of context

`tb/unit/parser/ooc.sh` (heap placer, 133 MHz), seeds 1 to 3 side by side,
on a machine shared with other runs:

| RTL | Seed 1 | Seed 2 | Seed 3 | LUTs |
|---|---|---|---|---|
| 2dfefc1 | 143.99 | 139.12 | 137.01 | 2,719 |
| 3d76a55, entry and segment from the close decision | 131.60 | 145.39 | 130.65 | 2,721 |
| entry fields loaded in every cycle | 134.84 | 134.59 | 135.59 | 2,752 |
| 234f62a, entry from a flop, fields loaded by state | 141.58 | 143.99 | 143.60 | 2,736 |

The misses of 3d76a55 were on the byte loop, from the output slot flags
through the take to the head word's enables (7.60 ns, 1.65 ns of it logic):

```
Info:   clk-to-q  0.40  0.40 Source data_room_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.60 Source head_word_TRELLIS_FF_Q_33.CE
ERROR: Max frequency for clock 'clk': 131.60 MHz (FAIL at 133.00 MHz)
```

The close had put the slot flags on the segment and entry registers, and the
push decisions, which hold them, were already the enable of the 57 entry
field flops. No EBR was added.

## Return path out of context

`tb/unit/return/timing.sh` (static placer, 133 MHz), seeds 1 to 3:

| RTL | Seed 1 | Seed 2 | Seed 3 | LUT4 |
|---|---|---|---|---|
| 2dfefc1 | 139.72 | 141.34 | 138.87 | 2,602 |
| 501ddc9, drop flag in the input ready | 137.36 | 132.78 | 130.70 | 2,578 |
| drop as a held count of 7, input ready as in 2dfefc1 | 131.30 | 136.43 | 130.12 | 2,572 |

The return path misses 133 MHz on two seeds with the framer of 501ddc9. Its
slowest paths on seeds 2 and 3 run inside the selection encoder, from
`bits_left` through `bits_few` to `slot_count` (7.54 and 7.66 ns, about
2 ns of it logic), which the change does not touch. The second form, which
kept the input ready's logic as it was, missed on two seeds as well and was
not kept. The unit's sensitivity to placement is the one that known issue 5
describes. The whole design was not placed.

## Top level

`python3 scripts/run_tb.py --suite ci --parallel 3` on 234f62a: 64 passed,
0 failed, 1 listed miss (latency_after_long_line_rate_nullable), in 3,048 s
on the shared machine.

The top-level cases cut_through_short_frame and cut_through_closes, written
beside this change and not in this tree, were run on a copy of 234f62a that
holds them: both pass. Every port aborts chunk 100 with its expected
status (1, 3 or 8), answers chunk 101, and reads TX_CUT_SHORT 0:

```
[   240.308 us] port 0: chunk 100 of epoch 192 aborted with status 1 as expected
[   247.508 us] port 0: chunk 101 of epoch 192 good, 36 bytes, 72 of 96 rows qualify
[   220.188 us] port 2: chunk 100 of epoch 114 aborted with status 3 as expected
[   221.740 us] port 2: chunk 101 of epoch 114 good, 36 bytes, 75 of 96 rows qualify
[   306.450 us] board: port 0 at the end of the run: RX_FRAMES 6, DROPPED 1, TX_FRAMES 6, TX_CUT_SHORT 0
```

## Not run

The full-length cases, the release flow and the placement of the whole
design were not run on this change.
