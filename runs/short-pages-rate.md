# Short pages at full input rate

A host frame of small bit-packed pages of 1 or 2-bit codes ran its
cut-through frame dry: the frame was cut on the wire with an inverted FCS,
TX_CUT_SHORT counted it and the chunk ended with status 11. The frame opens
once its host frame has been walked, so the lookup path then works from a
data FIFO that holds the whole frame and must make its result bytes faster
than the 1.25 bytes a cycle that the wire takes.

## Cause

On the unpacker of 2dfefc1 a 13-byte page (PAGE_BEGIN, the param word and
one body word) took 8 cycles whatever its rows. A trace of 2-bit pages of 4
rows in the lookup unit testbench (`+trace`) shows the steps:

| Cycle | Step |
|---|---|
| 0 | PAGE_BEGIN in the idle state |
| 1 | param word, page start |
| 2 | body word into the input register |
| 3 | body word appended to the window, next PAGE_BEGIN seen |
| 4 | wait: the short group's size and fill check came from the fill before the append |
| 5 | the group taken |
| 6 | wait: the close waited for settled, because the whole-byte check was registered before the take |
| 7 | page closed, back to idle |

A page of 9 result bytes in 8 cycles gives 1.125 bytes a cycle. Pages whose
body spans two frame words took 10 cycles (2-bit pages of 5 to 8 rows, 1-bit
pages of 9 to 16 rows).

## Change

- A page of 1 or 2-bit codes sizes its last group from the row count, at
  the page start for fewer than 16 rows and at the last stride otherwise,
  and holds that size until the bytes are in the window. The fill check of
  a held group uses the fill with this cycle's refill, which is exact
  because nothing else is taken meanwhile. A starved input returns the
  group to the sizes taken from the fill, so the hold check still sees
  every arrived code leave.
- Flags registered a cycle ahead show that the last take (the held group
  or a last stride) leaves no whole byte. With the body ended the page
  closes in the cycle of that take, and the next PAGE_BEGIN is taken in the
  same cycle, so the unpacker goes straight to the param state.
- Every bit-packed page closes from the window fill itself, without the
  wait for settled.

A page now takes at most 4 + ceil(r / 16) cycles, and 4 when its body is one
word.

## Results

Lookup unit testbench, `tb/unit/lookup/run.sh`. The 2dfefc1 column is the
RTL of 2dfefc1 with the testbench of a6fc048 (79 passed, 11 failed, 1 listed
miss, without Icarus). The change column is the RTL of this commit (102
passed, 0 failed, 1 listed miss). Result bytes a cycle, lowest chunk:

| Case | 2dfefc1 | This change | Wire |
|---|---|---|---|
| rate_small_w1_r8, 1-bit pages of 8 rows | 1.125 | 2.250 | 1.25 |
| rate_small_w2_r4, 2-bit pages of 4 rows | 1.125 | 2.250 | 1.25 |
| rate_small_w2_r8, 2-bit pages of 8 rows | 0.999 | 1.998 | 1.25 |
| rate_small_w2_r12, 2-bit pages of 12 rows | 1.110 | 2.220 | 1.25 |
| rate_small_w2_r24, 2-bit pages of 24 rows | 1.157 | 1.833 | 1.25 |
| rate_small_13byte, 13-byte pages of random shape | 1.125 | 2.250 | 1.25 |
| rate_small_sweep, every shape of 1 to 120 rows | 0.900 | 1.800 | 1.25 |

In the sweep every shape of both widths meets (8 + ceil(r / 8)) / (4 +
ceil(r / 16)) exactly at its worst word phase, and pages whose body is one
word give 2.25. The lowest shapes on 2dfefc1 were 2-bit pages of 5 to 8
rows (0.900) and 1-bit pages of 9 to 15 rows (1.000). Every other rate case
of the unit is unchanged to the last digit.

Out of context, the unpacker alone with the commands of
`tb/unit/lookup/time_units.sh` (`synth_ecp5 -nowidelut`, nextpnr `--placer
static --freq 133`), seeds run one after another:

| RTL | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF |
|---|---|---|---|---|---|
| 2dfefc1 | 134.25 | 133.51 | 140.96 | 2,299 | 743 |
| This change | 134.23 | 136.44 | 134.93 | 2,472 | 782 |

The worst paths of the unpacker are the varint flag loop (flags, the run and
level decode, the byte take, the flag lookahead), the window funnel into the
group size, and the body decision into drop's enable, with 1.84 ns of logic
and 5.7 to 6.3 ns of routing. Equivalent rewrites of the same logic moved the
worst seed between 123.5 and 134.2 MHz. Taking the page start decision out
of the group sizing (the first version failed at 120.12 MHz on seed 2) and
registering the close checks (the second failed at 128.60 MHz) were needed.
Writing the rounding of the rest rows as a shift instead of a slice, which
changes no function, gave 126.66 MHz on seed 1. Five restructurings of the
paths then reported (the fifth byte's take folded into the head's, the held
group's clear from flops, the check of a 5-byte head split off, the page's
first sizing moved to its first body cycle, and the tail flags registered as
one) each passed the unit cases and left the worst seed at 123.5 to 131.1
MHz, so none was kept. The figures above are for the committed RTL, from
which yosys writes the same netlist, and they leave the unit less than 1%
above 133 MHz on its worst seed.

## Top level

`python3 scripts/run_tb.py --suite ci --parallel 2` on the RTL of c6ce730
with the rest rows written as a shift (the same function, before the change
of its form that synthesis needed) gave 64 passed, 0 failed and the listed
miss latency_after_long_line_rate_nullable, in 83 minutes on a shared
machine. With the edge cases merged (86dbaf1), cut_through_small_pages
passes with TX_CUT_SHORT 0 and DROPPED 0 on every port, and
nullable_long_level_varints passes. The run record "Closes next to
cut-through bytes, small pages, long level varints" gives 42 and 8 failures
for them on 2dfefc1.

## Not run

The bitmap with the gather was not placed again, as its RTL is unchanged.
The full device was not placed and routed, and no release stage ran. The
CI suite was not run again after the merge, and the merged branch's other
new top-level cases, which cover other faults, were not run.
