# Closes next to cut-through bytes, small pages, long level varints

Six top-level cases were added for legal inputs that the lane of commit
2dfefc1 mishandles (Verification, Closes next to cut-through bytes). This
record gives their results on the RTL of 2dfefc1 and the CI run that shows
every earlier case still passing beside them.

## Model

Two model rules were brought in line with the specification before the cases
were written. A chunk frame that holds fewer page bytes than its count now
acts on its header and bytes and then closes its chunk with status 1
(specification, Frame acceptance). The model dropped it whole before, so a
short start frame gave status 2 instead of 1. Nonzero reserved bytes in a page
header now give status 3 (specification, Pages). The new model tests fail on
the model of 2dfefc1 and pass on the new one:

    FAILED tests/model/test_cases_edges.py::test_reserved_page_byte_is_malformed
    FAILED tests/model/test_cases_edges.py::test_short_frame_aborts_the_chunk_with_status_1[0]
    FAILED tests/model/test_cases_edges.py::test_abort_cases_answer_the_next_chunk
    FAILED tests/model/test_port.py::test_short_chunk_frame_starts_and_aborts_its_chunk

The model already decodes level varints of 5 bytes, because its varint limit
is 5 bytes for every length. `test_cases_edges` checks the NULL runs of
2^26, 2^27 and 2^32 - 1 rows and the 1-row run written in 5 bytes.

## Results on 2dfefc1

Verilator, model seed 1, nominal clocks, RTL of 2dfefc1 with the testbench and
model of commit 7cb5207, `scripts/run_tb.py --suite ci --parallel 3` on a
machine with a load of 20 to 36 on 15 cores.

| Case | Verdict | First failure lines |
|---|---|---|
| cut_through_short_frame | FAIL, 21 failures | `port 0 FAIL: chunk 100 of epoch 192 never returned`, `port 1 FAIL: result frame of chunk 101 inside chunk 100`, `port 2 FAIL: return frame of 48 wire bytes has a bad preamble, SFD or length` (port 3 the same), `board FAIL: port 2 TX_CUT_SHORT reads 1 at the end of the run, expected 0 to 0` |
| cut_through_closes | FAIL, 5 failures | `port 0 FAIL: result frame of chunk 101 inside chunk 100`, `port 0 FAIL: chunk 100 of epoch 7 never ended, 2425 result bytes received`. Ports 1 to 3 (lost frame, flush, new epoch) pass |
| cut_through_small_pages | FAIL, 42 failures | `port 2 FAIL: MAC TX reported a transmit underrun that no expected stall explains`, `port 2 FAIL: return frame with bad FCS`, the same on every port |
| nullable_long_level_varints | FAIL, 8 failures | `port 0 FAIL: chunk 7880 of epoch 124 ends with status 3, expected 0`, the same on ports 1 to 3. The 4-byte run of 2^26 - 1 rows on port 3 passes |
| latency_after_run_pages | FAIL, 1 failure | `port 0 FAIL: chunk 26941 result leaves 23.209 us after its last frame, above 20 us` |
| latency_after_run_pages_full | FAIL, 4 failures | 20.297, 23.752, 23.238 and 22.573 us behind 12, 24, 40 and 60 frames |

The short-frame ports and port 0 of `cut_through_closes` run to the time-out,
which is 600 us of simulated time for these cases, so that a failing run stays
short. Every case but the latency ones ends near 260 us when it passes.

## CI

The `ci` suite ended with `64 passed, 5 failed, 1 listed misses`. The five
failures are the new CI cases above, and the listed miss is
`latency_after_long_line_rate_nullable`. The cases took 9,324 s of wall time
summed over the run, of which the new cases took 504 s (116, 102, 108, 53 and
125 s), so the suite grows by about 5%. `latency_after_run_pages_full` took
108 s beside one other case and is in the full suite.

## Not run

The new cases were not run in Icarus, at gate level or with other clock
offsets. A start or error word inside a frame has no top-level case, because
MAC RX never delivers one (specification, MAC RX). The 4,097th frame is
checked by `chunk_frame_limit`, which passed. The running time of the mended
lane on a NULL run of 2^32 - 1 rows is not known, because 2dfefc1 aborts it at
once. The specification's NULL run step takes one cycle whatever its length.
