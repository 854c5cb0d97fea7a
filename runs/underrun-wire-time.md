# Owed wire time after an underrun

The return framer adds a cut-through frame's whole wire time to its count of
owed wire time when the frame starts. When MAC TX cuts that frame on an
underrun, it sends only the inverted FCS and the gap and drops the rest, but
the count kept the unsent part, up to about 1,200 cycles. An early close of
the next result frame was held back for that long. The run record "Transmit
underrun" named this from the framer's code without measuring it.

## Fix

The specification (Selection encoder and return framer, Return frames) now
says that a `tx_underrun` pulse lowers the count to 20 cycles if it is
higher. The framer does this ahead of any add in the same cycle (commit
f87ca8d). The test for a count above 20 is written out in bits, which gives
LUTs where the compare operator gives a carry chain of five more CCU2C cells.

The return path unit testbench now has a MAC TX underrun model. When armed,
it cuts a cut-through frame at the first data word that is not accepted by
the time the wire needs it (8 preamble byte times plus 4 per word at 1.25
byte times a cycle, less 3 cycles for the TX FIFO's crossing), frees the wire
17 byte times later and pulses `tx_underrun` 5 cycles after the cut. The case
"early close after a transmit underrun" sends a chunk with a 1-bit page of
11,200 rows (one cut-through frame of 1,408 page bytes) and a 4-bit page of
32,000 rows, stalls the input for 150 cycles once the frame has 12 words out,
and times the next frame's start word from the cut frame's last word (commit
fbecbca). The bound is 40 cycles. A count of at most 20 is below the 26 (8
words plus 18) at which a frame of 32 page bytes closes early, so the frame
closes once it has its 32 bytes. These take 16 cycles (the page header, 12
items of 16 rows and the two cycles that the framer holds the encoder at a
cut-through frame's end), and the close and start fit in the 24 cycles that
the chunk end latency case allows from a first item to a frame start. The
case also expects the trailer with status 11 and the chunk reported as
aborted with reason 11.

## Results

`tb/unit/return/run.sh 1`, with the new case on the framer of ceaeee7 and on
the fixed one:

    MAC TX model cuts the cut-through frame at word 16, cycle 190172
    first frame starts 212 cycles after the cut frame's last word, bound 40
    ERROR at cycle 191181: early close held back after a transmit underrun
    FAIL early close after a transmit underrun (1 errors)

    MAC TX model cuts the cut-through frame at word 16, cycle 190172
    first frame starts 19 cycles after the cut frame's last word, bound 40
    PASS early close after a transmit underrun

| Run | Framer of ceaeee7 | Framer of f87ca8d |
|---|---|---|
| New case, Verilator, seed 1 | fails, 212 cycles | passes, 19 cycles |
| New case, Icarus, seed 1 | fails, 212 cycles | passes, 19 cycles |
| New case, Verilator, seeds 2 to 6 | not run | passes, 19 cycles each |
| Return path testbench | 20 passed, 2 failed (the new case and the listed miss) | 21 passed, 1 failed (the listed miss) |
| `tb/unit/return/run.sh` | 19 passed, 2 failed | 21 passed, 0 failed |
| `make lint` | not run | clean |
| Top-level case tx_underrun (`scripts/run_tb.py tx_underrun`, Verilator, model seed 1) | not run | passes in 39 s |

The listed miss, sustained two bytes a cycle in cut-through frames, fails as
before in both simulators. In tx_underrun the largest latency of port 1, the
port with the cut frame, is 6.321 us, the same as in the run record
"Transmit underrun".

## Timing

The return path alone, through `tb/unit/return/timing.sh` (`synth_ecp5
-nowidelut`, then `nextpnr-ecp5 --out-of-context --placer static --freq
133`), and the same commands on seeds 4 to 15:

| Return path | LUT4 | CCU2C | FF | Seeds 1, 2, 3 (MHz) | Seeds under 133 MHz of 1 to 15 |
|---|---|---|---|---|---|
| ceaeee7 | 2,578 | 317 | 1,715 | 139.00, 141.48, 135.32 | 4, 5, 14 (130.80, 125.52, 132.66) |
| f87ca8d | 2,602 | 317 | 1,715 | 139.72, 141.34, 138.87 | 6, 9 (130.75, 131.91) |

Other forms of the same test were timed on the way and dropped:

| Form of the test | CCU2C | Seeds 1, 2, 3 (MHz) |
|---|---|---|
| `wire_backlog > 20` | 322 | 130.34, 136.02, 138.58 |
| Bits 11 to 5, then `wire_backlog[4:0] > 20` | 317 | 133.33, 132.33, 127.75, and 9 of 15 seeds under 133 |
| Bits 11 to 5, then bit 4 and `wire_backlog[3:0] > 4` | 317 | 141.76, 133.00 (a miss), 137.95 |

All misses but one are on paths that the change does not touch. Most are in
the selection encoder, from `window_pending`, `pending_group_rows`,
`skid_valid`, `run_length` or `bits_left` to `bits_few`, `bits_open`,
`expand_mask`, `run_count_plain` or the output slot count. The others end at
the framer's `fail_pending` enable or `drop_count` reset. The exception is
seed 12 of the second form, 132.93 MHz on the count itself. The unit's figure
therefore follows placement more than its logic. The committed form was kept because it meets 133 MHz on
seeds 1 to 3 and misses on fewer of the 15 seeds than ceaeee7.

An attempt to shorten the encoder's `bits_few` path, by following the borrow
out of the low five bits of the row count instead of testing the whole
difference, took `bits_few` off the list of slowest endpoints but left the
output slot count path from `bits_left` through the last-row test. It missed
133 MHz on 7 of the 15 seeds (128.09 MHz at worst) and was not kept.

## Not run

The CI suite and the release run were not rerun. The underrun model of the unit testbench cuts only a frame that it was armed for,
and no case covers a frame cut at its last word and followed at once by a
cut-through frame, which the specification allows to lose that frame's time
from the count.
