# Cut-through underrun

Seven top-level cases (all_ports, fcs_error, edge_order_port1,
latency_after_long_line_rate_2bit, mixed_pages_line_rate, flash_protection
and flash_board_reset) were listed misses, because a cut-through frame ran
dry on the wire. MAC TX ended it with an inverted FCS, and the chunk ended
with trailer status 11.

## Cause

A per-cycle trace of lane 1 in fcs_error (Verilator, seed 1, chunk 21709,
the 253 result bytes of a 2-bit page in the chunk's second cut-through
frame) shows the framer taking the encoder's
bytes as fast as they come, the gather queue empty, the encoder and the
data FIFO ready, and the unpacker taking one group of 16 codes every third
cycle. The page body started 3 bytes into a frame word, so every group
started 24 bits into a window word:

```
time (ns)  fill  pointer  avail  append  take
319415     9     24       48     0       1
319425     9     56       16     0       0
319435     5     24       16     1       0
319445     9     24       48     0       1
```

The window held 12 bytes and took a word only while its fill after the
cycle was 8 bytes or less. A group starting inside a word needs 11 bytes,
because the word that the pointer has passed leaves the window a cycle
later. The frame's owed count fell from 229 to 167 bytes in 93 cycles, 0.67
bytes a cycle against the wire's 1.25, and MAC TX reported the underrun at
320.285 us. The unit testbench's rate cases send whole words from the page
start, so every group started on a word and the rate case passed at 15.99
codes a cycle. The parser's length entries were right, and the trace shows
no stall in the framer, the encoder, the gather or the data FIFO while the
next chunk's dictionary was evaluated.

## Fix

The window grows to 15 bytes and takes a word while its fill after the cycle
is 11 bytes or less, or when the cycle takes a full group that runs past the
first window word, which then leaves as the word arrives. That take is known
from flops (`bit_full` and the pointer plus the stride), so the ready path
gains one term and no late decision. The funnel still reads the lower 96
bits. A cycle model of the window over every start state gave a worst rate
of 1 group a cycle for strides of 16 to 32 bits with both changes, against
0.33 before, 0.5 with the take term alone and 0.66 with the larger window
alone.

The lookup unit testbench gains four rate cases whose body starts with a
word of 1, 2 or 3 bytes (`rate_w1_lead1`, `rate_w2_lead1` to `rate_w2_lead3`).

## Results

Lookup unit testbench (`tb/unit/lookup/run_tests.py`), new rate cases, lookups a cycle:

| Case | Main at 23018e7 | This change |
|---|---|---|
| rate_w1_lead1 | 15.988 | 15.988 |
| rate_w2_lead1 | 10.663, fails | 15.988 |
| rate_w2_lead2 | 10.663, fails | 15.988 |
| rate_w2_lead3 | 10.663, fails | 15.988 |

Every other check of the unit testbench gives the same result as before,
and the four nullable rate cases stay listed misses.

Top-level testbench (Verilator, seed 1):

| Case | Before | After |
|---|---|---|
| fcs_error | listed miss, bad FCS on port 1, status 11 | pass |
| all_ports | listed miss | pass |
| edge_order_port1 | listed miss | pass, max latency 7.050 us |
| latency_after_long_line_rate_2bit | listed miss, every frame | pass, max latency 10.019 us |
| mixed_pages_line_rate | listed miss | pass, max latency 15.843 us |
| flash_protection | listed miss | pass |
| flash_board_reset | listed miss, and a cut-through frame of 339 page bytes where the model gives 110 | pass |

The before column for fcs_error is this run's own, on 23018e7, and the others
are the listed misses of the clean-clone CI run of 5037a7c. The 339-byte
frame of flash_board_reset was not traced. It followed an underrun, and no
underrun happens now in any case.

Unpacker alone, `synth_ecp5 -nowidelut`, nextpnr `--out-of-context --placer
static --freq 133`, seeds 1 to 3, on a machine shared with other runs:

| Unpacker | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|
| Main at 23018e7, a copy in /tmp | 2,347 | 159 | 693 | 118.46 | 128.63 | 128.17 |
| Main at 23018e7, run record "Return path and unpacker after the release 1.1 change" | 2,332 | 159 | 693 | 134.79 | 131.25 | 133.69 |
| This change, in its worktree | 2,397 | 159 | 717 | 133.58 | 124.30 | 125.75 |

On all three seeds the slowest path of this change runs from the decode
stage (`x1_field`, `head_group`) through the slice count to `group_codes`,
which the change does not touch. Main's slowest paths ran through the
varint flags (`head_stop`, `head_more`) to `avail`, `head_stop` and `state`.
The unpacker missed 133 MHz before and still does (README, known issues).
The same RTL of 23018e7 gave 15 LUT4 more and up to 16 MHz less when it was
synthesized from another folder, so these figures move by several MHz with
the synthesis alone, and the change's own cost is within that spread.

The whole CI suite of the top-level testbench (`scripts/run_tb.py --suite ci
--parallel 3`) ended with `59 passed, 0 failed, 2 listed misses` on the
change before it was rebased onto main at 0657398, the two misses being the
nullable row-loss cases that main has since fixed. On the rebased change
(commit 806a1fa) it ended with `61 passed, 0 failed, 0 listed misses` in 24
minutes. The lookup unit testbench ended with `87 passed, 0 failed, 4 listed
misses`, and main's rebase changed no file that it reads. The return path
unit testbench ended with `21 passed, 0 failed` before and after the rebase.

The first run of the suite on this change failed lane_reset_first_frame. The
faster unpacker moved port 3's traffic, so the lane reset cut a return frame
after 44 wire bytes, which MAC TX ended with the inverted FCS and counted in
TX_CUT_SHORT. The PHY model dropped the frame as too short before it checked
the FCS, so its upper bound for TX_CUT_SHORT was 0. The model now counts a
frame cut below the minimum length with the inverted FCS, and the case
passes.

Not run: place and route of the whole device, the full-length runs, the
planted-bug check and the gate-level smoke test.
