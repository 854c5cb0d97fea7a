# Line coverage of the RTL

`make release` on commit e70a76b ran `flow/coverage.sh`: the CI suite of the
top-level testbench on a Verilator build with `--coverage-line`, and
`scripts/coverage_report.py` over the 35 cases that wrote counts. The suite
gave 39 passed, 0 failed and 1 listed miss (latency_after_long_line_rate) on
that build. The three planted-fault cases end with a failure, as they must,
and write no counts. Unit testbenches are not counted.

| Unit | Lines | Covered | Share |
|---|---|---|---|
| MAC | 346 | 342 | 98.8% |
| Parser | 511 | 469 | 91.8% |
| Evaluator | 693 | 691 | 99.7% |
| Lookup path | 613 | 613 | 100.0% |
| Encoder and framer | 365 | 365 | 100.0% |
| Management | 517 | 516 | 99.8% |
| Common | 48 | 48 | 100.0% |
| Top level | 101 | 93 | 92.1% |
| Total | 3,194 | 3,137 | 98.2% |

The total meets the 90% target. Verilator counts a line where it places a
statement block, so the line count is that of the statements, not of the
files.

## Lines never run, by unit

| Unit | Lines | What they do | Why no top-level case reaches them |
|---|---|---|---|
| Parser | parser.sv 515-519, 578-580, 605-607, 809-815, 827-836, 861-862, 883-886 | a frame whose start or error word arrives before its end, in each state | The RX FIFO is store-and-forward, so the parser sees only whole, good frames. These paths are kept for an RX reset that cuts a frame the parser is reading. |
| Parser | parser.sv 264-268, 640-643 | lane caps of 0 to 3 bytes for a start word, and a skip run that reaches the credit limit | A start word always carries 4 bytes, and no case skips past the limit. |
| MAC | mac_rx.sv 134, 166-167 | an SFD with no preamble byte, and a word that finds the RX FIFO full | The PHY model always sends a preamble, and no case overflows the RX FIFO at the top level. |
| MAC | mac_tx.sv 163 | padding a frame shorter than 60 bytes | Every return frame carries a header and page of at least 60 bytes. |
| Evaluator, management | evaluator.sv 722, 788; flash_spi.sv 130 | default arms of case statements | unreachable state values |
| Top level | dpf_clocks.sv 179-180, 209-211, 223-225 | parts of the behavioural PLL, which synthesis does not see | model lines only |

The MDIO master, which no top-level case had run before, is now run by the
MDIO frames at the start of every case, and the flash controller by the three
flash cases.

## Release 1.1, commit 9437c08

`make release` on commit 9437c08 ran the same flow over 52 cases of the CI
suite, with the nullable, cut-through, edge-order and flash cases among them
(release run record "Release 1.1"). Every line of the release 1.1 logic is
counted, since the units' files are read whole.

| Unit | Lines | Covered | Share |
|---|---|---|---|
| MAC | 411 | 404 | 98.3% |
| Parser | 626 | 591 | 94.4% |
| Evaluator | 710 | 708 | 99.7% |
| Lookup path | 820 | 812 | 99.0% |
| Encoder and framer | 823 | 807 | 98.1% |
| Management | 525 | 524 | 99.8% |
| Common | 48 | 48 | 100.0% |
| Top level | 101 | 93 | 92.1% |
| Total | 4,064 | 3,987 | 98.1% |

The total meets the 90% target. The lines that no case ran are listed below
with what they do. Where the reason was not traced, the table says so, and
no case was added to reach them.

| Unit | Lines | What they do | Why no top-level case reaches them |
|---|---|---|---|
| Parser | parser.sv 1017-1023, 1035-1044, 1053, 1077-1078 | a start or error word that arrives before a frame's end, in each state | The RX FIFO is store-and-forward, so the parser sees only whole, good frames. These paths are kept for an RX reset that cuts a frame. |
| Parser | parser.sv 750-754, 774-776 | a frame that fails its header checks, and a chunk start that is not ahead of the expected chunk | Not traced. |
| Parser | parser.sv 1097-1100 | a start frame with a new epoch while a chunk is open | Not traced. The Murphi message model covers the rule. |
| Parser, framer, encoder | parser.sv 313-317, return_framer.sv 213-216 and 323-328, selection_encoder.sv 148-152 | case arms inside functions (thermometer, cap_lanes, header_byte, varint_count) | The functions are called every cycle. Verilator counts the arms of an inlined function separately, and why these arms read 0 was not investigated. |
| Framer | return_framer.sv 782 | the lanes of a status word that overrides a queued trailer | Not traced. |
| Lookup path | lookup_unpack.sv 511-512, 531-534, 555 | a bad level record head found at the varint take or while the head waits, and a page that ends inside a group's level bytes | nullable_malformed sends groups of 0 and 65 rows and cut bodies, which abort the chunk by other branches. Which branch each takes was not traced. |
| Lookup path, evaluator, management | lookup_unpack.sv 576, evaluator.sv 737 and 803, flash_spi.sv 130 | default arms of case statements | unreachable state values |
| MAC | mac_tx.sv 199-205, 209 | a frame cut short inside its data, and padding a short frame | No cut-through frame runs dry in these cases, and every return frame is at least 60 bytes. The MAC unit testbench runs an underrun. |
| MAC | mac_rx.sv 134 | an SFD with no preamble byte | The PHY model always sends a preamble. |
| Top level | dpf_clocks.sv 179-180, 209-211, 223-225 | parts of the behavioural PLL, which synthesis does not see | model lines only |
