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

## Not run

No waveform was taken, so the cause of the stop is read from the RTL and
the threshold table, not observed. Recovery of the stopped lane by a flush,
a start frame with a new epoch or a lane reset was not run. Faults in other
frame positions, other seeds and the full suite were not run.
