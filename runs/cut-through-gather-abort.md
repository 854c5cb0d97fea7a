# Lookup-path aborts in cut-through frames

Two top-level cases were added for chunks that end with an abort while their
cut-through bytes are in flight, on the RTL of commit eba9450 (Verilator,
seed 1, nominal clocks).

## Closes after a decided run

`cut_through_close_after_run` closes a chunk inside a host frame after a run
page, an 8-bit page or a 3-bit page with a wrong body length has ended a run
of 1 or 2-bit bytes. The parser pushes that run's entry at the decision on
the page (specification, Cut-through lengths), and the design sends the run's
cut-through frame before the abort trailer. The model wrote no `T` line for
the frame in which a chunk closes, so the case failed against it:

```
[   221.036 us] port 0 FAIL: chunk 100 has cut-through frame 1 of 58 page bytes, but the model expects 0
[   247.716 us] port 2 FAIL: chunk 100 has cut-through frame 2 of 200 page bytes, but the model expects 1
```

Ports 1 and 3 failed in the same way. The design's frames are legal for an
aborted chunk, whose results the host discards (Filter framing, Result
stream), so the model now gives the closing frame's decided runs their `T`
lines and drops only the run open at the close. The case then passes (30 s).
The expect files of every other ci and flash case are unchanged by the model
change.

## Aborts in the lookup path

`cut_through_gather_abort` puts a code at N into a 1 or 2-bit page, so that
the gather aborts the chunk (status 6) inside a cut-through frame, and a
malformed nullable page behind a 1-bit page (status 3, port 3).

The failed frame is cut short with the inverted FCS, but by a transmit
underrun and not by the error word of the specification's Cut-through frames
section. From the RTL: the framer ends a failed frame only when a group that
is not cut-through (the trailer) reaches it, the gather sends the trailer
only when the unpacker has dropped the chunk's words up to CHUNK_END, and
that comes after the chunk's last host frame. MAC TX runs out of words first.
The framer purges the chunk's queued length entries only once the trailer has
passed, and the parser waits at a frame end while the queue has no room for
two more entries. A chunk with enough host frames behind the failed one
therefore stops the lane. The threshold was measured by moving port 2's chunk
length, with the code fault in its second frame:

| Host frames in the chunk | Frames behind the failed one | Chunk 100 | Chunk 101 |
|---|---|---|---|
| 3, 12, 14, 15, 16 | 1 to 14 | status 6 after the underrun | answered |
| 17, 18, 20 | 15 to 18 | never ends | never answered |

Failure lines of the committed case (20 frames on port 2), 51 s in
Verilator. Icarus gives the same eight lines in 466 s:

```
[   237.365 us] port 1 FAIL: MAC TX reported a transmit underrun that no expected stall explains
[   239.355 us] port 0 FAIL: MAC TX reported a transmit underrun that no expected stall explains
[   250.925 us] port 2 FAIL: MAC TX reported a transmit underrun that no expected stall explains
[   600.001 us] board FAIL: time-out after 600.0 us of simulated time
[   653.401 us] board FAIL: port 2 RX_FRAMES reads 22 at the end of the run, expected 23 to 23
[   674.761 us] port 2 FAIL: chunk 100 of epoch 10 never ended, 1427 result bytes received
[   674.761 us] port 2 FAIL: chunk 100 of epoch 10 never returned
[   674.761 us] port 2 FAIL: chunk 101 of epoch 10 never returned
TESTBENCH FAIL with 8 failures at 674.761 us
```

Ports 0 and 1 end chunk 100 with status 6 and answer chunk 101. Their ABORT
registers read 0x80060064 and TX_CUT_SHORT reads 1. Port 3's cut-through
frame leaves whole before its abort, and the port passes.

Before the testbench change that came with the case, ports 0 and 1 also failed with
"result frame of chunk 100 without a chunk start" and "chunk 100 never
returned". Their failed frame was the chunk's first and carried the start
flag, so the trailer frame came without it. The Filter framing allows the
cut, and its Cut-through pages section now tells the host that the chunk's
frames then come without the start flag. The testbench opens the chunk at
such a frame.

## Mend

The lookup path told the return path of an abort only through SEL_CHUNK_END,
and the framer learnt of it only from the trailer. The gather now shows its
sticky abort and its chunk number (`abort_open`, `abort_chunk`), and the
framer compares them, a cycle late, with the chunk of its open frame and of
its head entry. A frame of the aborted chunk that finds no group at its input
is cut with the error word at once. From that cut, or from the abort if no
frame of the chunk is open, the framer drops the chunk's cut-through groups
up to its trailer and pops the chunk's entries while `abort_open` names it,
so the parser's entries for later host frames no longer fill the queue. The
trailer keeps its status and its place, so the order of SEL_CHUNK_END's
status sources is unchanged.

The first form added the chunk compare to the cut decision and started the
drop from the input's accept path, and the return path lost timing there.
The committed form keeps `fill_cut` and `owed_some` in a flop of their own, so
the cut stays one LUT, and starts the drop and purge a cycle after the cut.

Return path out of context, `SEEDS="1 2 3" tb/unit/return/timing.sh`
(static placer, 133 MHz), side by side on the shared machine:

| Framer | Seed 1 | Seed 2 | Seed 3 | LUT4 | Slowest path |
|---|---|---|---|---|---|
| 501ddc9 (run record "Chunk closes next to cut-through bytes") | 137.36 | 132.78 | 130.70 | 2,578 | encoder |
| 87ae81f, compare in the cut, drop from the accept path | 130.86 | 125.23 | 129.52 | not read | encoder `slot_count` to framer `purge_check` |
| dbab90e, committed | 136.65 | 130.38 | 138.73 | 2,672 | encoder on all three seeds |

Seed 2 misses 133 MHz on a path from the encoder's `pending_group_rows`
through `bits_few` and `record_bytes` to `slot_count` (7.67 ns), which the
mend does not touch, as seeds 2 and 3 of 501ddc9 did. No framer path is among
the slowest on any seed. The whole design was not placed.

Results on 705d0e9 (dbab90e with the simulation check below), Verilator, seed 1:

| Check | Result |
|---|---|
| `cut_through_gather_abort` | pass, 50 s |
| cut_through_short_frame, cut_through_closes, cut_through_close_after_run, tx_underrun, underrun_early_close, mixed_pages_line_rate, smoke | all 7 pass (`--parallel 3`), mixed_pages_line_rate 242 s |
| `tb/unit/return/run.sh` | on dbab90e: 22 passed, 1 failed (see below), besides the listed miss |
| `make lint` | clean |

The framer keeps a copy of `fill_cut && owed_some` for the cut, and a
simulation-only check compares the two after the lane's first reset. Its
first form checked from time 0 and stopped cut_through_gather_abort and
tx_underrun at 4.05 us, because the flops start at random before that reset.

In the unit run on dbab90e, planted fault 9 (no skip of an aborted chunk's
entries) is reported as "does not build", because its build was stopped by
hand in the run. The same fault was caught on 87ae81f ("6 entries not taken
before the trailer"), and faults 1 to 8 were caught on dbab90e. The unit run
was not repeated on 705d0e9.

The case on 87ae81f passed with no failure line (44 s). Ports 0 to 2 report
"cut-through frame of aborted chunk 100 cut short with the inverted FCS,
dropped" and no underrun, port 2 ends chunk 100 with status 6 at 465.9 us
and answers chunk 101, and every port reads ABORT 0x80060064 (port 3
0x80030064) with TX_CUT_SHORT 1 on ports 0 to 2.

The new framer unit case holds the trailer back behind 20 entries of the
aborted chunk, once with a frame waiting for bytes and once with no frame
open. The framer of 918cf76, given the two new ports, fails it:

```
FAIL lookup-path abort cuts the waiting frame and drops the chunk's entries: frame of the aborted chunk not cut before its trailer at cycle 64964
FAIL lookup-path abort cuts the waiting frame and drops the chunk's entries: 7 entries not taken before the trailer at cycle 64964
FAIL lookup-path abort cuts the waiting frame and drops the chunk's entries: 6 entries not taken before the trailer at cycle 67536
```

## Not run

No waveform was taken, so the cause of the stop is read from the RTL and
the threshold table, not observed. The top-level case has one chunk of 20
frames, not one of 4,096. Faults in other frame positions, other seeds,
Icarus and the full suite were not run on the mend. The lookup path's unit
run (`tb/unit/lookup/run.sh`) was not run for want of time, although the
gather gained an output port. The unit case drives `abort_open` by hand, so the order of
the gather's abort against the encoder's last bytes is covered only by the
top-level case. Two consecutive chunks with the same number would be purged
as one, as the purge after a trailer already does.
