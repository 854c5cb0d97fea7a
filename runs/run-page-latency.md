# Run-page latency

A 73-byte chunk behind a long line-rate chunk of run pages whose results are
as long as their input waits more than 20 us. Run-page results leave in
store-and-forward result frames. The framer fills them to 1,484 page bytes
while the wire is busy and closes them early when it is about to run dry.
Early frames at a chunk's start cost 55 byte times each, which the wire wins
back only at its 400 ppm margin, and a full frame's close walks 16 bytes a
host frame through the lookup path's burst. When one closes early in the last
host frame's burst, that whole burst waits a full frame behind it.

Three changes of the return framer were tried on a branch of 2dfefc1. None
meets 20 us under the testbench's clock drift, so the framer of 2dfefc1 is
kept, and latency_after_run_pages and latency_after_run_pages_full are listed
misses of the top-level testbench.

## Cases

The long chunk holds an int16 predicate, a 4-entry dictionary and run pages
of 2-byte records, code 0 and code 1 in turn with 64 to 127 rows each, so
every result record is 2 bytes and the results are as long as the input. A
73-byte chunk follows at line rate. The top-level cases are
latency_after_run_pages (40 frames, CI suite) and latency_after_run_pages_full
(12, 24, 40 and 60 frames), nominal clocks, model seed 1. On 2dfefc1 they
measure 23.209 us and 20.297, 23.752, 23.238 and 22.573 us (run record
"Closes next to cut-through bytes, small pages, long level varints"). A
second stimulus, one run page that fills exactly N host frames, was written
by a script kept outside the tree and run with
`scripts/run_tb.py --case-dir`.

## Attempts

| Attempt | Change | Result |
|---|---|---|
| 1 | Unlimited early closes in a chunk's first burst, one per burst after it | 20.24 us for 12 to 60 frames in the return path unit testbench, because the early frames at the chunk's start stay in the wire's queue |
| 2 | Close a frame after 16 idle encoder cycles (pause close), one early close per burst, and skip the pause close while an exact count of owed wire time exceeds 1 us, or 10 us sampled at a burst's start | 20.99 us for 24 to 60 frames with the 1 us limit. With 10 us, 19.82 us at nominal and 23.90 us for 1,000 frames with the host 200 ppm fast, against 22.25 us without the count |
| 3 | Pause close and one early close per burst, so that each host frame's results leave in one frame | Top level, one run page of N frames: 19.976 to 19.982 us at nominal clocks for 12 to 400 frames, against 19.281 to 24.117 us on 2dfefc1. Under R1 (oscillator -100 ppm, RXC +100 ppm) 19.996 us at 12 frames, 20.024 us at 24 and 20.945 us at 400 |

Attempt 3 comes closest, but its result frame takes exactly the 1,522 byte
times of its host frame on the wire, so it has no margin. With the host
200 ppm fast the frames queue by 2.4 ns a host frame, and by that slope
4,096 frames would give about 29.9 us (extrapolated, not run), where the
framer of 2dfefc1 stays near 24 us once its frames are full. It also raised
the wait of a one-frame chunk in the unit testbench from 13.64 to 18.22 us,
and behind half-NULL nullable pages from 11.2 to 11.8 us to 14.1 to 15.0 us.
It was not kept.

## Cause

At line rate the results of 2-byte run records are as long as their input, so
the result frames can leave no faster than the host frames arrive. A result
frame that is shorter on the wire than its host frame needs either a lookup
path that walks two run records a cycle, so that the framer can hold frames
full and still close on time, or a result form with less overhead per host
frame, which is a framing change.

## Not checked

The 4,096-frame chunk of run pages was run on none of the forms. Attempt 3 was
run through 67 of the 70 CI cases and its return path timing met 133 MHz out
of context (141.66, 134.01 and 139.47 MHz), but it was neither placed in the
whole design nor run on the full-length cases.
