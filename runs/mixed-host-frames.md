# Mixed host frames

Four top-level cases were added for host frames whose 1 or 2-bit bytes are
split by a page of another kind (Verification, Mixed host frames). This
record gives their results on the RTL of commit 85d0b28, which returns each
run in its own cut-through frame and the page between them in a padded result
frame, and on the merge of the held-entry mend of b3bfa88 with the cases.

Every run is Verilator, model seed 1, nominal clocks,
`scripts/run_tb.py NAME --parallel 3` (`--parallel 1` for the full case), on
a machine with a load of 25 to 41 on 15 cores. Wall times are those of these
runs.

## Results on 85d0b28

Testbench and model of commit ba09a6a, RTL of 85d0b28.

| Case | Verdict | Failure lines |
|---|---|---|
| mixed_host_frames | FAIL, 8 failures, 149 s | Latency alone, on both rounds: `port 0 FAIL: chunk 301 result leaves 20.793 us after its last frame, above 20 us`, and 26.072 us (port 1, 12 frames), 36.630 us (port 2, 24 frames), 52.005 and 52.013 us (port 3, 40 frames). OVERFLOWS and DROPPED read 0, every chunk ends with status 0 |
| mixed_host_frames_boundaries | FAIL, 8 failures, 110 s | Latency alone, 26.981 to 27.038 us on every port in both rounds, for example `port 0 FAIL: chunk 301 result leaves 27.025 us after its last frame, above 20 us` |
| mixed_host_frames_small_pages | FAIL, 64 failures, 76 s | `board FAIL: port 0 register 0x0b reads 0x00000004, expected 0x00000000 under mask 0xffffffff` on every port, `port 0 FAIL: chunk 301 of epoch 255 ends with status 1, expected 0` and 11 more chunks with status 1 or 2, latency up to 78.110 us, `board FAIL: port 0 RX_FRAMES reads 23 at the end of the run, expected 27 to 27` on every port |
| mixed_host_frames_full | FAIL, 40 failures, 815 s | `port 0 FAIL: chunk 300 of epoch 127 ends with status 1, expected 0` at 1,568.444 us, the same for chunk 302 and on every port, `board FAIL: port 0 register 0x0b reads 0x00000002, expected 0x00000000 under mask 0xffffffff` on every port, `RX_FRAMES reads 402 at the end of the run, expected 404 to 404` |

The aborted chunks of the small-page and full cases also fail the
cut-through frame match, because their streams end at the abort, for example
`port 1 FAIL: chunk 300 result frame runs to byte 148875, past the start of
cut-through frame 206 at 148859` and `chunk 300 of epoch 193 came with 205
cut-through frames, expected 403`. No chunk of the two other cases fails it.

The runner checks throughput only on a passing log, so
`scripts/throughput_check.py` was run by hand on these logs.

| Case | R of the mixed chunks (us) | Throughput check |
|---|---|---|
| mixed_host_frames | 21.719 (6 frames), 26.998 (12), 37.556 (24), 52.259 (40) | FAIL on port 3 alone: `port 3 chunk 300: credit round trip 52.931 us above 39.3 us` |
| mixed_host_frames_boundaries | 27.907 to 27.964 | PASS |
| mixed_host_frames_small_pages | 51.971 to 115.179 on ports 2 and 3 | FAIL, 42 problems, credit round trips above 39.3 us and waits behind chunks of 48.7 us or more |

## Results with held entries

Merge commit 0d7e03a: the cases above with the RTL, model cut-through rule
and port testbench of b3bfa88.

| Case | Verdict | Figures |
|---|---|---|
| mixed_host_frames_small_pages | PASS, 97 s | Throughput check passes, R 13.847 to 16.803 us, latency at most 14.472 us, no chunk waits for credit, 120.565 MB/s on every port, TX FIFO peak 107 words |
| mixed_host_frames | FAIL, 8 failures, 174 s | Latency alone: 20.001 and 20.009 us (6 frames), 21.584 and 21.592 us (12), 20.430 and 20.438 us (24), 24.213 us in both rounds (40). OVERFLOWS and DROPPED read 0, every chunk has status 0 and every cut-through frame matches the model |
| mixed_host_frames_boundaries | FAIL, 8 failures, 150 s | Latency alone: 23.585 and 23.617 us (port 0, run page at the frame end), 27.368 us (port 1, header alone inside), 26.046 us (port 2, header but its last byte inside), 23.357 us (port 3, header and 2 body bytes inside) |
| mixed_host_frames_full | FAIL, 8 failures, 791 s | Latency alone: 28.896 to 28.905 us on every port in both rounds. OVERFLOWS and DROPPED read 0, RX_FRAMES 404 as expected, every chunk has status 0. The TX FIFO reaches its 512 words |

The throughput check, run by hand on the three failing logs, passes on
each. R of the mixed chunks is 20.927, 22.510, 21.356 and 25.139 us in
`mixed_host_frames`, 24.283 to 28.294 us in `mixed_host_frames_boundaries`
and 29.822 to 29.828 us in `mixed_host_frames_full`.

In `mixed_host_frames` port 3 returned 142 frames for its 84 host frames,
78 of them cut-through frames, of which 54 carried earlier result bytes, and
its wire ran back to back for 446 us (63 frames). Not every host frame is
sent in one frame, so the queue still grows over a long chunk. In
`mixed_host_frames_boundaries` port 2, whose run page decision falls in the
next host frame, returned a cut-through frame and a result frame for every
host frame, and none of its cut-through frames took the result bytes before
it. Ports 0, 1 and 3, whose runs are all held, returned their 1-bit results
in result frames, 72 to 98 frames for 52 host frames. Behind 200 frames
every port returned 556 frames for its 404 host frames, 398 of them
cut-through frames of which 280 carried earlier result bytes, and its wire
ran back to back for 2,003 us.

## CI budget

`mixed_host_frames_full` took 815 s alone on 85d0b28, longer than any CI case
but the flash cases, while the CI run of 1ef0926 already took 2,357 s against
the 20 minutes that CI aims at. It is therefore in the `full` suite. The three
CI cases took 76 to 174 s each.

## Not run

The cases were not run in Icarus, at gate level, with other clock offsets or
with other seeds, and the whole CI suite was not run on the merge. On the
merge `tests/model` fails as it does on b3bfa88 alone (3 failed, 87 errors
there), because the model case `underrun_early_close` stops with `chunk 53923
has no cut-through frame 1 after its first`. `test_cases_mixed` passes on
both.
