# Early close after an underrun

The specification (Selection encoder and return framer, Return frames) has the
framer lower its count of owed wire time to 20 cycles on a `tx_underrun`
pulse, so that the next early close is not held back by the part of a cut
frame that never went out. The run record "Transmit underrun" found from the
framer's code that it still counts the whole frame, and nothing measured it.
The case underrun_early_close now does (Verification, Early close after an
underrun).

## Case

Each port returns a chunk whose 1-bit page fills its first host frame and all
but 132 bytes of the second, followed by a 3-bit page that starts in the
second frame and runs for 1.4 more. On port 1 a `G` line stalls the data
stream in the second cut-through frame (1,336 page bytes). The 3-bit page's
first 48 result bytes follow the cut frame in a result frame that can only
close early. Port 1 times that frame from the cut frame's end on the wire
against B = 0.816 us + (m - s) x 5 ns, where m - s are the page bytes that
the cut frame never sent.

## Result on the framer of main

Verilator, model seed 1, spread clocks, testbench and model of commit
bba5ca3, RTL unchanged since ceaeee7:

    [   383.627 us] port 1: data stream stalled in cut-through frame 2 of chunk 53923
    [   384.698 us] port 1: transmit underrun in the stalled frame of chunk 53923
    [   384.707 us] port 1: cut-through frame 2 of chunk 53923 cut after 126 of 1336 page bytes, inverted FCS, dropped
    [   396.292 us] port 1 FAIL: result frame of chunk 53923 starts 9.195 us after the stalled frame's end, above the bound of 6.866 us for 1210 unsent page bytes
    [   401.236 us] port 1: chunk 53923 of epoch 109 ends with status 11 after its underrun, every other byte and both counts as expected

That failure is the only one. Every other byte of every port matches the
model, and TX_CUT_SHORT, CHUNKS_ABORTED and ABORT read as expected. The case
is listed as a miss in `scripts/run_tb.py` until the framer lowers its count.

## Cause

The framer adds 0.8 x (1,336 + 51) = 1,110 cycles for the cut-through frame
as its third word is issued. `tx_underrun` only marks the chunk for status 11
and leaves the count alone. The frame began on the wire about 383.39 us (the
stall starts 30 byte times in, at its chunk field), and the result frame
started at 393.902 us, 10.5 us later. That is close to the whole frame's 11.1
us, which the early close shortens by its lead of the words written plus 18
cycles.

## With the count lowered

One line was added to a copy of `return_framer.sv` kept outside the repository
(`if (tx_underrun && wire_backlog > 20) wire_backlog <= 20;` after the
count's update), and the case was run on it with `scripts/run_tb.py --extra`.
This is not the design's fix and is not committed.

| Port 1 | Framer of main | Copy with the count lowered |
|---|---|---|
| Stalled frame cut after | 126 of 1,336 page bytes | 126 of 1,336 page bytes |
| Bound B | 6.866 us | 6.866 us |
| Next result frame after the cut frame's end | 9.195 us | 6.594 us |
| Verdict | FAIL | PASS |
| Return frames (result, credit) | 29 (25, 3) | 34 (30, 3) |
| Bytes compared | 2,929 | 2,929 |

The copy uses 0.544 us of the bound's fixed 0.816 us, and the rest of the cut
frame takes 6.05 us at 2 bytes a cycle. The lowered count closes more frames
early, five more on port 1. The case takes 25 to 31 s of wall time.
tx_underrun still passes with the new testbench (42 s).

## On the design's fixed framer

The framer of commit f87ca8d lowers the count on the pulse (run record "Owed
wire time after an underrun"). `scripts/run_tb.py underrun_early_close` on the
merged tree of c3f8ab4's parent, Verilator, model seed 1:

    port 1: early close 6.594 us after the stalled frame's end, bound 6.866 us

The runner reported "listed miss now passes", and the case was then taken off
the listed misses in c3f8ab4. Every byte of every port matched the model. The
run took 123 s beside four other simulations.

## Not checked
- One seed and one cut point. The fixed term of B reuses the worst-case steps
  of the specification's Latency table and was not measured for this page.
- The specification's hazard of a frame cut at its last word and followed at
  once by a cut-through frame, whose time can then be lost from the count, is
  not caused by any case.
- As for tx_underrun, the stall runs in Verilator only.
