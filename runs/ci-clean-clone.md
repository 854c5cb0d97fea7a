# CI on a clean clone

## Commit 4b324ef

`.ci/run` ran twice on clean clones of commit 4b324ef with an empty HOME, one
run after the other on an otherwise idle machine of 15 cores. The first ran
with PATH at the system folders, so python3 was Debian's Python 3.13, which
refuses pip installs (PEP 668). `.ci/run` fell back to apt-get for
python3-pytest 8.3.5 and python3-hypothesis 6.130.5. The second ran with the
machine's Python 3.11.7 from pyenv, where pip installed pytest 9.2.0 and
hypothesis 6.177.3.

| Python | Result | Time | top | planted-bugs | synth | unit-return |
|---|---|---|---|---|---|---|
| Debian 3.13.5, apt-get | 18 passed, 0 failed | 2,025 s | 2,014 s | 1,405 s | 1,623 s | 1,128 s |
| pyenv 3.11.7, pip | 18 passed, 0 failed | 1,938 s | 1,934 s | 1,266 s | 1,512 s | 1,045 s |

Both top-level runs passed 78 cases with 2 listed misses, and both
planted-bug checks caught all 8 faults. Before commit 7f66d7e the run with
Debian's Python stopped at once with `ci: pip failed`. Before commit 4b324ef
it ended `17 passed, 1 failed`, because five floorplan flow tests failed
under Python 3.12 and later in the test's own model device. Two earlier runs
of 7f66d7e, side by side at a load of about 29, also failed synth and
unit-return on their wall-clock limits and one flow test on the order of
its stand-in cases. Commit c4fef7c gives that test more time, and the runs
above were made one at a time.

## Commit 9f923a9

`.ci/run` ran on a clean clone of commit 9f923a9 with an empty HOME, from
00:51, beside the release run of 798f8f4 and two full-length reruns, at a load
of 3 to 40. It took 2,082 s and ended with `18 passed, 0 failed`. The
top-level testbench passed 74 cases with 4 listed misses
(latency_after_run_pages, latency_after_long_line_rate_nullable,
mixed_host_frames and the new mixed_host_frames_cut_header), and the
planted-bug check caught all 8 faults. unit-return passed with its
cut-through stall step and framer seed 2 as listed misses. The longest checks
were top (2,079 s),
synth (1,609 s), planted-bugs (1,274 s) and unit-return (1,097 s), which ran
side by side.

## Commit d370032

`.ci/run` ran on a clean clone of commit d370032 with an empty HOME, beside
the release run of 67a0bcf at a load of 15 to 30. It took 2,484 s and ended
with `18 passed, 0 failed`. The top-level testbench passed 74 cases with 3
listed misses (latency_after_run_pages, latency_after_long_line_rate_nullable
and the new mixed_host_frames), and the planted-bug check caught all 8
faults. unit-return passed with its cut-through stall step and framer seed 2
as listed misses. The longest checks were top (2,481 s), synth (2,000 s),
planted-bugs (1,500 s) and unit-return (1,408 s), which ran side by side.

## Commit 1ef0926

`.ci/run` ran on a clean clone of commit 1ef0926, which adds to the RTL of
eba9450 the lookup-path abort mend, with an empty HOME, beside the release run
of eba9450 (its CI stage, gate-level smoke and longest full-length runs) and
a place and route of 1ef0926, at a load of 36 to 44 on 15 cores. It took
2,357 s and ended with `18 passed, 0 failed`.

| Check | Outcome | Time |
|---|---|---|
| top | 72 passed, 0 failed, 2 listed misses (latency_after_run_pages, latency_after_long_line_rate_nullable), each on the latency line alone | 2,353 s |
| planted-bugs | 8 caught, 0 missed | 1,686 s |
| synth | passed | 1,911 s |
| unit-return | passed | 1,060 s |
| unit-lookup | passed | 842 s |
| board-reset, reset-uses, lint with the dead-module check | passed | 39, 7 and 33 s |

## Commit 9f3d587

`.ci/run` ran on a clean clone of commit 9f3d587, which holds the mends of
chunk closes next to cut-through bytes, short pages, 5-byte level varints,
the board outputs and SPI in a core reset, the transmit stop request and the
edge-order gap, with an empty HOME, beside other simulations and a release
run on most of the machine's cores. It took 2,084 s and ended with
`17 passed, 1 failed`. The top-level testbench ran 68 cases that passed and
the listed miss latency_after_long_line_rate_nullable, and failed
latency_after_run_pages on the latency line alone (23.2 us, port 0). The
next commit lists that case and latency_after_run_pages_full as misses (run
record "Run-page latency"). Every other check passed, among them
board-reset, reset-uses (11 s) and the planted-bug check (1,268 s). The
planted-bug check of this commit is not evidence, because the failing case
fails on every mutant too.

## Commit 069bdf2

`.ci/run` ran on a clean clone of commit 069bdf2, which adds to 4b825a9 the
new CI time-outs, the release's stage order and limits and line-buffered case
logs, with an empty HOME, beside the last full-length run of the release of
4b825a9 (string_dictionary_full, one core). It took 1,292 s and ended with
`16 passed, 0 failed`: the top-level testbench 1,289 s with its 1 listed
miss, the planted-bug check 783 s with 8 caught, synthesis 951 s and the
lookup unit 580 s.

## Commit 3f2be0c

`.ci/run` ran on a clean clone of commit 3f2be0c with an empty HOME, at
`nice -n 10`, beside the last stages of the release run of 4b825a9 (the
gate-level smoke and the four longest full-length runs) and a return path
trial on up to three cores, the load under which the release now runs its
CI stage. It took 1,895 s and ended with `16 passed, 0 failed`. 3f2be0c
differs from 4b825a9 only in the release script.

| Check | Time | Limit before 1f8be0e |
|---|---|---|
| unit-lookup | 991 s | 1,200 s |
| unit-return | 893 s | 1,200 s |
| synth | 1,580 s | 2,400 s |
| top | 1,891 s, flash_board_reset 1,273 s, build 558 s | 5,400 s, 1,800 s a case |
| planted-bugs | 1,422 s, 8 caught | 5,400 s |

## Commit 4b825a9

`.ci/run` ran on a clean clone of commit 4b825a9 with an empty HOME, on the
Debian 13 machine of 15 cores with nothing else running. It took 1,153 s and
ended with `16 passed, 0 failed`.

| Check | Outcome | Time |
|---|---|---|
| flow-settings, pins, lint, flow-scripts, model | passed | 232 s together |
| unit-evaluator, unit-mac, unit-parser, unit-mgmt, unit-flash, unit-lookup, unit-return | passed | 45 to 527 s each (parser 155 s) |
| synth | passed | 883 s |
| pack | passed | 16 s |
| top | passed | 1,151 s, 64 passed and 1 listed miss; testbench build 226 s, flash_board_reset 889 s |
| planted-bugs | passed | 701 s, 8 caught, 0 missed, each testbench mutant in 294 to 381 s |

Against the run of b30929a below, three changes took the time down:

- The boot model was inlined at every call of the flash cases' power-loss
  check into one C++ coroutine of about 161,000 lines. Its compile took
  1,484 of the 1,510 s of the testbench build in the run of 57d6f6b, and the
  build ran once for the suite and once for each of six testbench mutants.
  One process of the testbench now runs the boot model for every caller
  (`boot_server` in `tb/flash_board.svh`), and the build takes 226 to 299 s.
- The longest cases start first (`START_FIRST` in `scripts/run_tb.py`, with
  the seconds of the run of b30929a), where flash_board_reset had started
  55th of 66.
- With `--fail-fast`, which only the planted-bug check uses, a case stops at
  its first failure line instead of running to its end.

The parser unit's nine builds and runs now run side by side (155 to 171 s
against 1,275 to 1,364 s). The listed misses are the same as in the run of
57d6f6b.

## Commit 9b46a47

`.ci/run` ran on a clean clone of commit 9b46a47, which has the first two
changes above but not the stop at a case's first failure, with an empty
HOME on the same machine with nothing else running. It took 2,093 s and
ended with `16 passed, 0 failed`. The top-level testbench took 1,811 s
(build 292 s, flash_board_reset 1,484 s among the other long cases) and the
planted-bug check 2,089 s, whose testbench mutants took 626 to 1,425 s each
because each failing case ran to its end.

## Commit b30929a

`.ci/run` ran on a clean clone of commit b30929a with an empty HOME on the
same machine, beside one build and four cases (smoke and the three flash
cases) of the top-level testbench and one run of the parser unit checks,
which were the trials of the changes above. It was stopped by hand after
3,756 s, with 15 checks passed and the planted-bug check still running its
last mutant (P6). The top-level testbench took 3,243 s, of which 1,554 s
were its build, and flash_board_reset took 958 s after starting 55th of 66
cases. These are the case times that `START_FIRST` holds.

## Commit 57d6f6b

`.ci/run` ran on a clean clone of commit 57d6f6b, which holds the registered
TX FIFO space flag, the nullable latency cases and underrun_early_close, with
an empty HOME, on a Debian 13 machine of 15 cores that was also running the
last stages of the release run of c3f8ab4 (string_dictionary_full, the
four-state run and the out-of-context stage) and two full-length runs. It
took 4,396 s and ended with `16 passed, 0 failed`.

| Check | Outcome | Time |
|---|---|---|
| flow-settings, pins, lint, flow-scripts, model | passed | 355 s together |
| unit-evaluator, unit-mac, unit-lookup, unit-return, unit-flash, unit-mgmt | passed | 47 to 498 s each |
| synth | passed | 905 s |
| pack | passed | 19 s |
| unit-parser | passed | 1,275 s |
| top | passed | 2,963 s, 64 passed and 1 listed miss |
| planted-bugs | passed | 4,392 s, 8 caught, 0 missed |

The listed miss is latency_after_long_line_rate_nullable (README, known
issues). The run is longer than the 60 minutes that the work aims at. The
planted-bug check, which runs the top-level suite once per mutant until a
case fails, three mutants at a time, is the longest check. How much of the
time the other load took was not measured: no run on an idle machine of this
kind was made. The commits after 57d6f6b change documents, records, the
release's wall limits and their flow test, which passed alone
(`tests/flow/test_release_limits.py`, 3 passed); CI was not run on them.

`.ci/run` ran on a clean clone of commit 253cc20, which adds to a3f296b the
release records, the README and the wall limit of nullable_1bit_full in
flow/release.sh, with an empty HOME on an otherwise idle machine of 15 cores.
It took 1,462 s and ended with `16 passed, 0 failed`; the top-level testbench
took 1,152 s. The run below, on a3f296b, gives the times of each check.

## Commit a3f296b

`.ci/run` ran on a clean clone of commit a3f296b, which holds the level
walk from the window, the tx_underrun case and the unit testbenches' idle-data
poisoning, with an empty HOME, on a machine of 15 cores that was also running
the release run of a7b7ea0. It took 1,685 s and ended with `16 passed, 0
failed`.

| Check | Outcome | Time |
|---|---|---|
| lint, pins, flow-settings, model, flow-scripts | passed | 97 s together |
| unit-evaluator, unit-mac, unit-lookup, unit-return, unit-mgmt, unit-flash | passed | 25 to 188 s each |
| synth | passed | 560 s |
| pack | passed | 24 s |
| unit-parser | passed | 794 s |
| top | passed | 1,296 s, 62 passed and no listed miss |
| planted-bugs | passed | 1,683 s, 8 caught, 0 missed |

The lookup unit lists one nullable rate case, records of 1 or 2 bytes, and
the return path unit its cut-through stall step (README, known issues).

## Commit 2e941c3

`.ci/run` ran on a clean clone of commit 2e941c3, which adds to d53670b the
management block's out-of-context clock file and the release records, with an
empty HOME on an otherwise idle machine of 15 cores. It took 1,447 s and ended
with `16 passed, 0 failed`; the top-level testbench took 1,138 s. The run
below, on d53670b, gives the times of each check.

## Commit d53670b

`.ci/run` ran on a clean clone of commit d53670b with an empty HOME, on a
machine of 15 cores that was also running the release run of 9437c08 (its
full-length cases and gate-level smoke). It took 1,642 s and ended with
`16 passed, 0 failed`.

| Check | Outcome | Time |
|---|---|---|
| lint, pins, flow-settings, model, flow-scripts | passed | 92 s together |
| unit-evaluator, unit-mac, unit-lookup, unit-return, unit-mgmt, unit-flash | passed | 25 to 167 s each |
| synth | passed | 570 s |
| pack | passed | 22 s |
| unit-parser | passed | 754 s |
| top | passed | 1,286 s, 61 passed and no listed miss |
| planted-bugs | passed | 1,640 s |

The top-level testbench has no listed miss now. The lookup unit still lists
its four nullable rate cases and the return path unit its cut-through stall
step (README, known issues).

## Commit 5037a7c
`.ci/run` ran on a clean clone of commit 5037a7c with an empty HOME, on a
machine of 15 cores that was also running two place-and-route seeds. It took
1,589 s and ended with `16 passed, 0 failed`.

| Check | Outcome | Time |
|---|---|---|
| lint, pins, flow-settings, model, flow-scripts | passed | 113 s together |
| unit-evaluator, unit-mac, unit-lookup, unit-return, unit-mgmt, unit-flash | passed | 40 to 160 s each |
| synth | passed | 467 s |
| pack | passed | 10 s |
| unit-parser | passed | 759 s |
| top | passed | 1,256 s, 52 passed and 9 listed misses |
| planted-bugs | passed | 1,586 s |

The checks run side by side, so the times overlap. The nine listed misses of
the top-level testbench are the seven cut-through underrun cases (all_ports,
fcs_error, edge_order_port1, latency_after_long_line_rate_2bit,
mixed_pages_line_rate, flash_protection, flash_board_reset) and the two
nullable row-loss cases (nullable_no_null, nullable_lane_reset). The lookup
unit lists its four nullable rate cases and the return path unit its
cut-through stall step.

The run before it, on commit f46f330, ended with `15 passed, 1 failed` in
1,451 s, because flash_protection and flash_board_reset had been entered in
the case table instead of the listed misses.
