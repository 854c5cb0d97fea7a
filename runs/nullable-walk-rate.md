# Nullable walk at line rate

The unpacker walked the level records of a nullable page below line rate,
1.016 body bytes a cycle for 64-row groups against the 1.206 of line rate.
In the release run of 9437c08, nullable_1bit_full (all four ports at line
rate, 1-bit codes, bit-packed level groups about half NULL) lost 8 or 9 of
770 host frames a port to RX FIFO overflows (run record "Release 1.1").

## Cause

Every step of the walk waited on the step before it. A per-cycle trace of
the unpacker of 13b660b (the RTL of 9437c08) in the lookup unit testbench,
on a 64-row group with alternating levels and 32 codes, shows 12 cycles for
its 14 bytes and 7 items:

| Cycles | Step | What it waited for |
|---|---|---|
| 108 | size the varint from the flags | nothing |
| 109 | take the varint | the size, registered a cycle earlier |
| 110 | read the kind in the decode stage | the head in the decode stage |
| 111 to 114 | take the level bytes, two a cycle | nothing |
| 115, 116 | wait | the last slice's count in group_codes |
| 117, 118 | take the codes, 16 a cycle | nothing |
| 119 | see the record complete | page_complete |

A group whose codes end inside a byte spent one more cycle skipping the pad
bits, and a short last group of 1 or 2-bit codes waited one idle cycle after
the stride before it, because its size was registered from the rows left
before that stride. The random 64-row groups of the rate case averaged 14.2
cycles. Two earlier changes (commits f6ae522 and 4e37cce) took out wait
cycles one at a time, but every decision still came from the decode stage,
so 5 to 7 of a group's cycles carried no item.

## Change

The walk now decides from the window at the take (commits f860bbc, 065e681):

- The head step sizes the varint from the registered flags and takes it in
  the same cycle. The record's kind and a group's row count come from the
  bytes under the pointer, which the funnel now selects whole bytes first.
  A NULL run takes the next head in the next cycle.
- Each level slice is counted as it is taken, from its two bytes held a
  cycle earlier, and the count goes to the decode stage, which only adds it.
  The codes start while the last slice is in the decode stage, with
  group_codes plus that count.
- The short group of 1 or 2-bit codes is sized as the stride before it is
  taken, or as its record starts, and follows at once.
- The last take of a record of 1 or 2-bit codes ends on a byte: a last
  stride keeps the byte boundary, and a short group sized fresh is rounded up
  to its last byte. The varint flags follow that take as they follow a byte
  take, so the next head is taken in the next cycle. Other records skip the
  pad bits in the cycle that sees them complete.
- A bad group head is aborted from the decode stage a cycle after the levels
  step begins. The gather passes nothing of the chunk after the abort but
  its SEL_CHUNK_END, so the level bytes taken in that cycle are never sent.
  A bad head now stays marked until the page ends.

A trace of f995952 on the same group shows 8 cycles for its 7 items:

```
cycle  step     take
95     head     2-byte varint, group of 64 rows
96-99  levels   two level bytes each
100    start    none (last slice in the decode stage)
101    codes    16 codes
102    codes    16 codes, the record's last take
103    head     next varint
```

Commits 20bf48e and f995952 then shortened the paths that the change had
lengthened or that stood between it and 133 MHz: the stride is a table of
the width instead of a product, the decode stage's varint sizes and abort
status are registered whatever the step, the last stride is found from the
low row bits of a record marked small as it starts, and the next slice's
bytes are selected by flops alone.

## Results

Lookup unit testbench (`python3 tb/unit/lookup/run_tests.py`), nullable rate
cases, body bytes a cycle, 1-bit codes:

| Case | 9437c08 | f860bbc | 065e681 and later | Line rate |
|---|---|---|---|---|
| rate_nullable_g64, groups of 64 rows | 1.016 | 1.525 | 1.705 | 1.206 |
| rate_nullable_w1, groups of 1 to 64 rows | 0.600 | 1.056 | 1.250 | 1.206 |
| rate_null_runs, NULL runs | 0.693 | 1.386 | 1.386 | 1.206 |
| rate_nullable_short, records of 1 or 2 bytes | 0.373 | 0.655 | 0.785 | 1.206 |

Three of the four leave the listed misses. Records of 1 or 2 bytes stay a
listed miss: a group of 8 rows or fewer, or a value run with its codes,
gives more items at line rate than the one a cycle that the selection
stream carries, so no walk can reach line rate on them. The other rate cases
are unchanged (15.99 lookups a cycle for 1 and 2-bit pages, 7.996, 2.000,
1.999 and 1.000 for the rest). On f995952 the testbench ends with
`90 passed, 0 failed, 1 listed misses`.

Unpacker alone and bitmap with gather alone (`tb/unit/lookup/time_units.sh`:
`synth_ecp5 -nowidelut`, nextpnr `--out-of-context --placer static --freq
133`), LUTs as the placed TRELLIS_COMB count of seed 1:

| Unpacker | LUT4 | CCU2C | FF | LUTs | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| 13b660b (as 9437c08) | 2,397 | 159 | 717 | 2,913 | 133.58 | 124.30 | 125.75 |
| f860bbc | | | | 2,673 | 122.70 | 129.35 | 124.21 |
| 065e681 | | | | 2,724 | 127.80 | 131.94 | 124.84 |
| 20bf48e | | | | 2,751 | 138.12 | 132.52 | 138.14 |
| f995952 | 2,299 | 127 | 743 | 2,707 | 134.25 | 133.51 | 140.96 |

The bitmap with the gather is unchanged at 2,620 LUTs (149.95 to 163.35
MHz), so the lookup path is 2,707 + 2,620 = 5,327 LUTs, 104.7% of release
1.0's 5,090 and below the 5,599 of the growth limit, with no EBR added. Most
of the saving, 113 LUTs in one step, came from the funnel's byte stage. Both
rows 13b660b and f995952 were synthesized in one build folder, and aac0cf8, which
changes only a comment, gives the same figures as f995952;
f995952 gave the same figures from the worktree's own build folder and from
a copy of the sources in another folder. The slowest paths of f995952 run
from the varint flags to the group size (seed 1, 7.45 ns), and from the
window fill through the next window to the varint flags (seeds 2 and 3, 7.49
and 7.09 ns). The figures move by several MHz with small changes of the
source alone: moving one wire declaration of f995952 a few lines gave 131.27,
130.74 and 132.63 MHz and 2,734 LUTs. So 133 MHz is met on the three seeds
with 0.4% in hand on seed 2, and not by a margin that a later edit can be
relied on to keep (README, known issues).

Top-level testbench (`scripts/run_tb.py`, Verilator, seed 1), on 065e681:

| Case | Result |
|---|---|
| nullable_widths, nullable_all_null, nullable_no_null, nullable_alternating_runs, nullable_boundaries, nullable_alternating_chunks, nullable_code_range, nullable_malformed, nullable_lane_reset | pass |
| is_null_predicates, null_flag_violations | pass |
| all_ports, mixed_pages_line_rate | pass |
| nullable_1bit_full | pass: RX_FRAMES 770 and DROPPED 0 on every port, 8 good chunks a port, 120.55 to 120.56 MB/s a port, 558 s |

On f995952 the whole CI suite of the top-level testbench (`scripts/run_tb.py
--suite ci --parallel 3`, from a copy of the commit's tree) ended with `61
passed, 0 failed, 0 listed misses`. The return path unit testbench
(`tb/unit/return/run.sh`), whose sources the change does not touch, ended
with `21 passed, 0 failed` and its one listed miss (sustained two bytes a
cycle in cut-through frames) as before. nullable_1bit_full, run again on
f995952, passed with the same figures in 552 s of simulation:

```
board: port 0 at the end of the run: RX_FRAMES 770, DROPPED 0, TX_FRAMES 3904, TX_CUT_SHORT 0
board: port 1 at the end of the run: RX_FRAMES 770, DROPPED 0, TX_FRAMES 3995, TX_CUT_SHORT 0
board: port 2 at the end of the run: RX_FRAMES 770, DROPPED 0, TX_FRAMES 3979, TX_CUT_SHORT 0
board: port 3 at the end of the run: RX_FRAMES 770, DROPPED 0, TX_FRAMES 4015, TX_CUT_SHORT 0
port 0: 1121042 page bytes in 9299.2 us, 120.55 MB/s, 0.0 us waiting for credit
```

In the release run of 9437c08 the same case gave RX_FRAMES 761 or 762 of
770, and 8 chunks a port ended with status 1.

Not run with this change: place and route of the whole device, the
planted-bug check, the gate-level smoke test, line coverage and the other
full-length runs. The release run of the merge a7b7ea0 runs them (run record
"Release 1.1").
