# Nullable latency

Nullable pages are store-and-forward in release 1.1 (specification, Rates and
margins), and the specification gave their latency behind a long line-rate
chunk, up to 23.7 us, from the release 1.0 derivation without a case that
measured it. Three cases now measure it (Verification, Cases).

## Cases

Each port sends one chunk of a single nullable page of 1-bit codes that fills
exactly 12, 24, 40 or 80 full host frames (ports 0 to 3), then a 73-byte chunk,
all at line rate under the R1 clocks (oscillator -100 ppm, every RXC
+100 ppm). The model's test `test_nullable_latency_chunks_fill_their_frames_at_line_rate`
checks that each long chunk is exactly its frame count times 1,468 page bytes,
that its one page is a nullable page of 1-bit codes with no cut-through
result, and that every record is walked above the 1.206 bytes a cycle of line
rate by the unpacker's steps (specification, Unpacker). It failed once on a
bad input, half-NULL groups in the case whose results must be as long as their
input (`assert 12318 == 17564`).

- `latency_after_long_line_rate_nullable`: value runs of 64 to 2,048 rows and,
  three times as often, 64-row groups of NULL rows. Each result record is as
  long as its input record, so the results are as long as the page (the test
  checks the body length).
- `latency_after_long_line_rate_nullable_groups`: 64-row level groups at about
  half NULL, whose results are under 80% of the page.
- `latency_after_long_nullable_full`: as the first, behind 100, 200, 300 and
  400 frames. It is in the full suite.
- `latency_after_longest_nullable_full`: as the first, behind 4,096 frames on
  every port, the longest chunk that the specification allows (Chunk frame
  limit). It is in the full suite.

## Results

Commit 8f5abbd's RTL (the merge of the owed wire time fix), Verilator, model
seed 1, `scripts/run_tb.py` on the merged tree of c3f8ab4. The figure is the
time from the 73-byte chunk's last host frame to the start of its first result
frame, against the limit of 20 us.

| Long chunk | Results as long as input | Level groups at half NULL |
|---|---|---|
| 12 frames | 19.004 us | 11.171 us |
| 24 frames | 20.736 us | 11.151 us |
| 40 frames | 24.102 us | 11.789 us |
| 80 frames | 23.414 us | 11.733 us |
| 100 frames | 24.635 us | not run |
| 200 frames | 24.133 us | not run |
| 300 frames | 24.159 us | not run |
| 400 frames | 24.289 us | not run |
| 4,096 frames, ports 0 to 3 | 24.117, 24.115, 24.250, 24.265 us | not run |

Every byte of every port matched the model, and no port ran dry or was cut.
`latency_after_long_line_rate_nullable`, `latency_after_long_nullable_full`
and `latency_after_longest_nullable_full` fail only on the 20 us limit and are
listed misses in `scripts/run_tb.py`; `latency_after_long_line_rate_nullable_groups`
passes. Wall times, beside a CI run, a release run and other simulations:
283 s, 443 s, 5,035 s and 269 s. The 4,096-frame case ran on the RTL of
c3f8ab4 with the model of 57d6f6b, and the release run of c3f8ab4 ran
`latency_after_long_nullable_full` again with the same figures.

## Cause

Read from the `+frame_trace` output of port 2 (40 frames) in the first case:

    0x81,  32 page bytes,   74 wire bytes, 230.877 to 231.475 us
    0x81, 112 page bytes,  154 wire bytes, 231.565 to 232.803 us, back to back
    ... 28 more frames of 220 to 1,264 page bytes, back to back ...
    0x81, 1484 page bytes, 1526 wire bytes, 695.076 to 707.291 us, back to back
    0x81, 1484 page bytes, 1526 wire bytes, 707.381 to 719.596 us, back to back
    0x81, 1196 page bytes, 1238 wire bytes, 719.686 to 729.597 us, back to back
    0x83,   20 page bytes,   72 wire bytes, 729.687 to 730.269 us, back to back

The long chunk's last host frame ends at 704.569 us. At the start of the
chunk the framer closes each result frame early, because the wire is nearly
free whenever a frame can close, so the first 30 frames carry 32 to 1,264 page
bytes each and 54 byte times of frame overhead each. The results are as long
as their input, so the wire wins that overhead back only at its small margin
over the input's rate, as the specification's Latency section describes for
the 1-bit pages of release 1.0. From 437 us on, every frame is full and the wire never idles. When the last host
frame ends, one full result frame is still on the wire and the next one is
queued, and the short chunk's first result frame starts 24.102 us after its
own last frame. The queue stops growing once the frames are full, and the
figure stays between 24.1 and 24.7 us from 40 to 4,096 frames: the 200 ppm of
drift under R1 builds no measurable queue over 50 ms. Half-NULL
groups return less than they take in, so their results catch up and the short
chunk waits 11.2 to 11.8 us.

The model's test puts the walk of these pages at 1.88 bytes a cycle (1.38 for
the slowest record), so the last host frame's 1,468 page bytes take about
7.8 us to walk after it is committed, and the last result frame (1,196 page
bytes) was complete about 7 us before the wire took it. Without the queue it
would still leave only when complete and take up to 12.3 us on the wire as a
full frame, so by the same steps a store-and-forward frame behind such a page
can make the short chunk wait about 8 + 12.3 = 20.3 us. This is derived from
the steps, not measured. A cut-through frame would remove the store-and-forward step and the full
frame waiting behind it, but the length of a nullable result page is known
only after its level records are walked (README, known issues).

## Not checked

- One model seed per case. Level groups at half NULL were run behind 12 to
  80 frames only.
- The frame trace was read for port 2 of the first case only.
