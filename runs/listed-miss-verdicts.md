# Listed miss verdicts

`scripts/run_tb.py` counts a case of `LISTED_MISSES` as a miss only when it
reaches its own `TESTBENCH FAIL` verdict and every failure line that it shows,
as many as it counts, is the line that its entry allows (Verification,
Top-level testbench, Running it). Before commit ee513e3 any failing verdict
of a listed case was a miss, so the three nullable latency cases were run
again under the new verdict, to show that each fails on the 20 us latency
line and on nothing else.

## Runs

Commit ee513e3 (the RTL of 2dfefc1), Verilator, model seed 1, R1 clocks,
`python3 scripts/run_tb.py CASE` with `--wall-limit 2700` for the first two
and `--wall-limit 9000` for the 4,096-frame case, on a machine shared with
other simulations and place-and-route runs (load 15 to 37 on 15 cores). The
4,096-frame case ran at `nice -5` from its 18 ms of simulated time on, to keep
it inside its wall limit. Under that load it took 6,862 s, against 5,035 s in
the record "Nullable latency".

| Case | Verdict | Failure lines | Latency of the 73-byte chunk, ports 0 to 3 | Wall time |
|---|---|---|---|---|
| `latency_after_long_line_rate_nullable` | MISS, `FAIL with 3 failures at 1312.170 us` | 3, all the latency line (ports 1 to 3) | 19.004, 20.736, 24.102, 23.414 us | 136 s |
| `latency_after_long_nullable_full` | MISS, `FAIL with 4 failures at 5209.170 us` | 4, all the latency line | 24.635, 24.133, 24.159, 24.289 us | 575 s |
| `latency_after_longest_nullable_full` | MISS, `FAIL with 4 failures at 50207.170 us` | 4, all the latency line | 24.117, 24.115, 24.250, 24.265 us | 6,862 s |

The latency figures are those of the run record "Nullable latency", to the
nanosecond. No case showed a result mismatch, a framing error, a time-out or
a hidden failure.

    MISS latency_after_long_nullable_full (verilator, 575 s): listed miss, nullable pages are store-and-forward: FAIL with 4 failures at 5209.170 us
        [  1461.286 us] port 0 FAIL: chunk 16856 result leaves 24.635 us after its last frame, above 20 us
        [  2678.264 us] port 1 FAIL: chunk 34627 result leaves 24.133 us after its last frame, above 20 us
        [  3895.770 us] port 2 FAIL: chunk 57457 result leaves 24.159 us after its last frame, above 20 us
        [  5113.379 us] port 3 FAIL: chunk 62418 result leaves 24.289 us after its last frame, above 20 us
        TESTBENCH FAIL with 4 failures at 5209.170 us

## Suite

`python3 scripts/run_tb.py --suite ci --parallel 2` on commit fac74c0, whose
script and RTL are those of ee513e3, took 6,070 s beside the 4,096-frame case
and ended with `64 passed, 0 failed, 1 listed misses`. Its listed miss,
`latency_after_long_line_rate_nullable`, gave the same three latency lines and
verdict as above in 164 s, and all nine planted testbench faults were
reported.
