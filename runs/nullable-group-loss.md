# Nullable group loss

The top-level cases nullable_no_null and nullable_lane_reset returned one
level group fewer than the model in one chunk each, on commit 23018e7. In
nullable_no_null port 1 lost a 64-row group with every level set, the first
record of the chunk's first nullable page, and port 3 lost one of the same
size. In nullable_lane_reset port 0 lost a 6-row group.

```
[   231.234 us] port 1 FAIL: chunk 25917 of epoch 98 counts 2319 rows and 2319 qualifying, expected 2383 and 2383
[   231.234 us] port 1 FAIL: chunk 25917 of epoch 98 differs in 215 bytes, first at byte 10: 0x81, expected 0xff
[   242.723 us] port 3 FAIL: chunk 45524 of epoch 225 counts 3598 rows and 918 qualifying, expected 3662 and 935
[   229.322 us] port 0 FAIL: chunk 2808 of epoch 86 counts 985 rows and 0 qualifying, expected 991 and 0
```

## Cause

The unpacker, the gather and the selection encoder were traced at the top
level with `$display` lines in copies of the unpacker and the encoder, passed
to the runner with `--extra`. The unpacker and the gather delivered the
group's head, its four level slices and its four code items in order. The
encoder wrote the group's varint (81 01), and then cleared its operation
queue while the group's first window waited for codes:

```
time (ps)  sel_valid kind  value      op write/read  codes write/read  window  group_clear
223188391  1         5     16         3/2            0/0               header  0
223208392  0         4     474611968  5/2            0/0               waits   0
223218392  0         4     474611968  5/2            0/0               waits   1
223228393  1         0     0          0/0            0/0               -       1
```

Kind 4 is SEL_CHUNK_END. The encoder gives up a group that waits for codes
with none queued when a chunk end with a nonzero status is offered, because
an aborted chunk sends no more codes. That decision did not look at
`sel_valid`. While the gather has no item, `sel_item` shows its queue's next
slot, which here had not been written since power-up and held a random value
under `+verilator+rand+reset+2`. The first chunk that a port sends fills
slots 0 to 6 with the chunk begin, the page, the head and four slices, so a
gap before the codes leaves slot 7 on `sel_item`. The second clear, a cycle
later, also dropped the group's first code item. Port 0 of nullable_no_null
and the lookup unit testbench, which has no encoder, never met such a slot.
In hardware the slot powers up as 0 (SEL_BITS), but a chunk that follows an
aborted chunk by exactly eight items leaves the aborted chunk's end item
there, with the same result.

## Fix

The encoder now gives up a group only on a chunk end with `sel_valid` high
(commit fe71fc4). Every other state update in the encoder already required
`sel_valid`. The specification now says that the encoder must never act on
`sel_item` while `sel_valid` is low. The return path testbench gained the case "group whose
codes come late beside a stale aborted chunk end": two chunks, each with one
64-row group whose codes come six cycles after its slices while the idle
input shows an aborted chunk end.

| Run | Before (23018e7) | After (fe71fc4) |
|---|---|---|
| nullable_no_null | fails, 64 rows lost on ports 1 and 3 | passes |
| nullable_lane_reset | fails, 6 rows lost on port 0 | passes |
| New return path case, Verilator | fails: chunk 80 returned 26 bytes, expected 34 | passes |
| `tb/unit/return/run.sh` | not run | 21 passed, 0 failed |
| `tb/unit/lookup/run.sh` | not run | 83 passed, 0 failed, 4 listed misses |
| `scripts/run_tb.py --suite ci` | 52 passed, 9 listed misses (run record "CI on a clean clone", commit 5037a7c) | 54 passed, 0 failed, 7 listed misses |

On the old encoder the new case fails, and the cut-through flag check of the
later phases then fails as well (13 passed, 8 failed), because the 8 result
bytes that never came leave the expected flags out of step. The return path
testbench's listed miss (sustained two bytes a cycle in cut-through frames)
still fails as before, in Verilator and Icarus. The seven remaining top-level
misses are the cut-through underrun cases, each still ending in a return
frame with a bad FCS.

The return path alone, through `tb/unit/return/timing.sh` (`synth_ecp5
-nowidelut`, then `nextpnr-ecp5 --out-of-context --placer static --freq 133`
on seeds 1 to 3), moves within its seed spread:

| Return path | LUT4 | CCU2C | FF | Fmax by seed (MHz) |
|---|---|---|---|---|
| Before, 23018e7 | 2,468 | 317 | 1,696 | 124.46, 130.45, 129.33 |
| After, fe71fc4 | 2,474 | 317 | 1,696 | 129.55, 135.72, 125.82 |

Not checked: the full `make test` and the planted-bug check were not run,
and no other unit was searched for state that follows a stream's data while
its valid is low.
