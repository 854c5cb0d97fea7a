# Registered TX FIFO space

In the release run of c3f8ab4 (run record "Release 1.1, run of c3f8ab4")
seeds 1 and 2 missed core_clk at 98.43 and 95.88 MHz on the path from the TX
FIFO's write pointer through the pointer subtraction that made `tx_ready`,
into the framer's pop, issue and buffer release logic, to `fail_pending`.

## Change

Commit 52ad55b makes the TX FIFO write side's space flag a register. It is
set when at most 510 of the 512 words were in use the cycle before. With at
most one word written since, a write that it allows always finds a free word,
and the FIFO still fills to all 512 words. `tx_ready` is that register gated
by the two reset signals, so the framer's pop starts at a flip-flop. The
specification (MAC, TX FIFO) says so.

The MAC unit testbench now fails any write into the TX FIFO with all 512
words in use, and fails a run in which the FIFO never holds at least 511
words, so the check is seen to be reached. In every run it held 512 words.
With the flag set from a count of at most 511 instead (a flag that lets a
write through one word too late), the check fails:

    91.175 us: FAIL TX FIFO written with 512 of 512 words in use

and `tb/unit/mac/run.sh` gives 3 passed, 5 failed. On the change it gives 8
passed, 0 failed, in Verilator and Icarus. `make lint` is clean.

## Place and route

`make synth` and `make pnr` for seeds 1 to 4 side by side on commit 52ad55b,
in 2,364 to 2,513 s a seed:

| Seed | core_clk (MHz) | tx_clk (MHz) | Slowest RXC (MHz) | Worst core_clk path |
|---|---|---|---|---|
| 1 | 113.24 | 162.18 | 155.71 | unpacker, x1_valid to the lane register reset, 8.831 ns |
| 2 (committed) | 112.12 | 157.23 | 142.03 | selection stage to the encoder's slot_bytes, 8.919 ns |
| 3 | 114.93 | 156.03 | 151.77 | unpacker, head_more to bit_pos, 8.701 ns |
| 4 | 112.02 | 162.65 | 153.28 | core reset to the flash pins, 9.349 ns (an output path) |

Every clock meets setup and hold on all four seeds (worst hold slack 0.327 ns
at an EBR address input), 13 crossings pass and the delay-cell check finds the
SCLK_CENTERED delay on all 20 receive inputs on every seed. The lane regions
keep 25.2% to 31.4% of their LUTs free, and the device holds 80,452 of its
83,640 LUT sites. The framer's `fail_pending` path is no longer among the
worst. Against c3f8ab4, core_clk moved from 95.88 to 104.42 MHz to 112.02 to
114.93 MHz, and against a7b7ea0 from 104.57 to 112.18 MHz.

`make bitstream SEED=2` gave a bitstream of 1,690,272 bytes, and `make
flash-image SEED=2` passed its layout check (primary at 0x00011d, golden at
0x40011d, jump table to 0x400000, CRCs good). The placement of seed 2 is in
runs/placement-seed2.png.

The MAC alone (`tb/unit/mac/synth.sh`, seeds 1 to 3) gives core_clk 179.12,
167.67 and 180.05 MHz against 133.3, rgmii_rxc 181.98, 186.92 and 184.03 MHz
and tx_clk 196.35, 196.97 and 183.92 MHz against 166.7.

## Simulation

`scripts/run_tb.py --suite ci` on the change: 64 passed, 0 failed, 1 listed
miss (latency_after_long_line_rate_nullable, README known issues).

Two full-length runs, beside a CI run on the same machine:

| Case | Outcome | Figures |
|---|---|---|
| line_rate_1bit_full | passed, 1,089 s | RX_FRAMES 698 and DROPPED 0 on every port, 120.56 to 120.57 MB/s a port, no credit wait, TX FIFO peak 203 to 253 words, short chunks within 11.685 us |
| narrow_pages_full | passed, 779 s | 120.55 to 120.56 MB/s a port, no credit wait, TX FIFO peak 148 to 200 words, within 11.980 us |

The release run of c3f8ab4 had stopped line_rate_1bit_full at its wall limit
of 900 s. Its limit is now 1,800 s and that of narrow_pages_full 1,300 s, at
least 1.6 times these times.

## Not run

The release was not run again on this commit. Coverage, the gate-level smoke,
the four-state run and the full-length runs other than those named in the
README come from the release run of c3f8ab4, whose RTL differs only in this
flag.
