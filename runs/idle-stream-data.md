# Idle stream data

The selection encoder once gave up a level group because it acted on
`sel_item` while `sel_valid` was low, where the idle gather shows a stale
queue slot (run record "Nullable group loss"). This run read every other
consumer of a stream between units for the same fault, and made the unit
testbenches drive random data on the streams they feed while valid is low. No
other consumer acts on idle data, so no RTL changed. The testbenches are those
of commit 560b6b6, run with Verilator 5.046 and Icarus 13.0 on a shared
machine.

## Streams and findings

"No effect" means that no state follows the data while valid is low, and no
output but the data of an idle stream or a ready that its producer reads only
with its own valid.

| Stream | Producer | Consumer | Finding | Checked by |
|---|---|---|---|---|
| `rx_word`, `rx_valid`, `rx_ready` | MAC RX FIFO reader | parser | The head register loads `rx_word` whenever it is free, with `head_valid` from `rx_valid`. Every use of the head word (type, header fields, page bytes, frame end, cut frame) requires `head_valid`. No effect. | poisoning, `tb_parser` |
| `entry_word`, `entry_valid`, `entry_ready` | parser, entry skid buffer | evaluator | Pushed into the entry FIFO only with `entry_valid`. No effect. | poisoning, `evaluator_tb` |
| `data_word`, `data_valid`, `data_ready` | parser data FIFO | lookup path, skid buffer and unpacker | Consume, body intake, flush, page constants, row count and chunk number require `data_valid`. A bits, page end or abort token carries the idle word in its value, which the gather never reads for those kinds. No effect. | poisoning, `lookup_tb` |
| `alloc_valid`, `alloc_buffer` | parser | bitmap | Buffer state moves only with `alloc_valid`. No effect. | poisoning, `lookup_tb` |
| `layout_valid`, `layout_buffer`, `layout_n`, `layout_null` | evaluator | bitmap | Taken only with `layout_valid`. No effect. | poisoning, `lookup_tb` |
| `write_valid`, `write_buffer`, `write_code`, `write_bit` | evaluator, IN probe | bitmap | The write stage copies idle fields, but the block write enables and the low-code register require the staged valid. No effect. | poisoning, `lookup_tb` |
| `done_valid`, `done_buffer`, `done_status` | evaluator | bitmap | The state change requires the valid of the second stage. No effect. | poisoning, `lookup_tb` |
| `sel_item`, `sel_valid`, `sel_ready` | gather queue, through the lane's skid buffer | selection encoder | Fixed in fe71fc4. Every state change requires `sel_valid`, and a group is pushed out only with `sel_valid`, a finished window or a held tail byte. `sel_ready` and the output byte choice follow the idle item, but the skid buffer reads `sel_ready` only with its own valid. No effect. | poisoning, `return_path_tb` |
| `cut_valid`, `cut_chunk`, `cut_length`, `cut_header_*` | parser | return framer | Entry memory, pointer and count move only with `cut_valid`. No effect. | poisoning, `return_path_tb` and `framer_tb` |
| encoder groups (`in_bytes` to `in_cut`, `in_valid`, `in_ready`) | selection encoder | return framer | Accept, cut-through take, drop and open, the trailer status history and the purge require `in_valid`. Queue lanes at and above the count take the idle bytes, but the copy side masks every byte past the frame's count, so none is sent. `in_ready` follows the idle `in_cut`. No effect. | poisoning, `framer_tb` |
| `tx_word`, `tx_valid`, `tx_ready` | return framer | MAC TX FIFO writer | Written only on `tx_valid` and `tx_ready`. No effect. | poisoning, `mac_tb` |
| RXD and RX_CTL between frames | PHY | RGMII cells, MAC RX | The byte is acted on only with RX_DV, and the SFD hunt restarts while RX_DV is low. The MAC takes RXD bit 0 between frames as the PHY's in-band link status, which RGMII puts there. | poisoning of the speed and duplex bits, `mac_tb` |
| `abort_valid`, `abort_reason`, `abort_chunk` | lane (framer, link loss) | management registers | Registered at the block's edge. The abort register and interrupt bit take them only with the registered valid. No effect. | poisoning, `tb_mgmt` |
| register bus (`bus_valid`, `bus_write`, `bus_address`, `bus_write_data`) | SPI slave | management registers, counters, flash controller | The access acts one cycle after `bus_valid`, with `bus_valid` low, on `bus_write_data`. The specification (Management register bus) requires the fields stable from `bus_valid` until `bus_done`, and the SPI slave holds them from one launch to the next, so this is the bus's contract, not a fault. | poisoning outside the access cycle and the cycle after, `tb_counters` |
| flash register strobes, `write_data`, `buffer_index` | management registers | flash controller | Every register takes `write_data` only with its strobe. The buffer's read port follows `buffer_index` in every cycle, so `buffer_data` changes with no read asked, and the management registers sample it exactly one cycle after the read. Output data only. | poisoning, `tb_flash_controller` |
| `events`, `credit_now`, `retire` | lanes, parser, gather | counters, framer, parser | Pulses that carry no data. | none needed |

The MDIO command (from a held register, taken on `mdio_start`), the SPI
request fields (taken when the request toggle differs, held until the answer
toggle) and the status levels that the parser gives the framer are not
valid-qualified streams. They were read and have no idle data. The lane and
the top level only wire the units together, with the skid buffer on the
selection stream and a multiplexer that puts the link-loss reason on the abort
stream whenever its valid comes from a link loss.

Streams inside a unit were covered by reading only, because no unit testbench
drives them: the parser's data and entry slots into the data FIFO and the entry
skid buffer, the evaluator's entry FIFO head and spare, beat stages, IN probe
descriptors, window and pair stages and LIKE step, the unpacker's decode stage
and the gather's token, lookup and queue stages, MAC RX into the RX FIFO and
its reader's slots, the TX FIFO into MAC TX's prefetch, and the flash byte
engine's streams. Each of them updates state only with its own valid. The skid
buffer copies idle input data to its idle output, on which its consumer never
acts without the valid.

## Poisoning

Each testbench draws idle data from an xorshift generator of its own, so the
traffic's random draws are those of the old testbench, and `+poison=0` drives
the old held data. With poisoning, the log of every Verilator run that the old
testbench also made equals the old log line for line, cycle counts, rates and
phase times included, but for the new count line. So does every such Icarus
log but the framer's, whose draws come in another process order since the
change (49,740 checks against 48,735, the same with `+poison=0`).

| Testbench | Data made random while valid is low | Runs | Result | Idle cycles made random |
|---|---|---|---|---|
| `tb_parser` | `rx_word` | Verilator, Icarus | 229,618 and 229,585 checks, 0 errors | 25,571 and 25,601 |
| `evaluator_tb` | `entry_word` | seeds 1 to 3, and seed 1 with 30% gaps, in Verilator and Icarus | 471, 471, 471 and 465 chunks passed in each | 4,683 to 4,823 a seed, 46,138 and 46,066 with gaps |
| `lookup_tb` | `data_word`, and the alloc, layout, write and done fields | 77 Verilator and 10 Icarus runs | 87 passed, 0 failed, 4 listed misses | 102,491 data cycles |
| `return_path_tb` | `sel_item`, the cut entry fields | Verilator, Icarus, seed 1 | 20 passed and the listed miss in each | 64,922 and 63,803 |
| `framer_tb` | the group fields, the cut entry fields | Verilator seeds 1 to 3, Icarus seed 1 | 48,763 to 49,740 checks, 0 errors | 36,014 to 36,263 |
| `mac_tb` | `tx_word`, and RXD bits 3 to 1 and 7 to 5 between frames | 3 Verilator and 2 Icarus settings | 119,797 to 123,407 checks, 0 failed | 49,838 to 51,647 |
| `tb_mgmt` | abort reason and chunk, MOSI while CS_N is high and in the bits a transfer leaves undefined | Verilator, Icarus | 66 passed | 243,163 |
| `tb_counters` | `bus_write`, `bus_address`, `bus_write_data` but in the access cycle and the cycle after | Verilator, Icarus | 2 passed, 5,355 and 26,860 reads | 28,578 and 142,708 |
| `tb_flash_controller` | `write_data`, `buffer_index` without a strobe | Verilator (Icarus compiles only) | 347 passed | 1,628,075 |

With no gaps the evaluator's input is idle inside a chunk only around the
mid-traffic resets, so `tb/unit/evaluator/run.sh` now also runs seed 1 with
30% gaps and without the line-rate chunks, which gaps would slow.

Every unit script passed at 560b6b6: `evaluator/run.sh` in Verilator and in
Icarus, `return/run.sh` 21 passed, 0 failed, `lookup/run.sh` 87 passed,
0 failed, 4 listed misses, `parser/run.sh` 11 passed, 0 failed, `mac/run.sh`
8 passed, 0 failed, `mgmt/run.sh` 0 of 8 runs failed and `flash/run.sh` 0 of
4 runs failed. The top-level CI group (`scripts/run_tb.py --suite ci`, three
cases at a time) passed on the same tree, 61 passed, 0 failed, 0 listed
misses, in 1,446 s.

## Broken consumers

Each copy below breaks one consumer, in a scratch folder, so that it acts on
idle data, and runs against the new testbench poisoned and with `+poison=0`.
Copies that pick a field value that real traffic never shows (a tag, a count
or a length out of range) stand for a consumer that acts on the kind of an
idle item, as the encoder did. The lookup copies ran 8 function cases with
stalls, gaps and evaluator gaps (seed 7). These runs used the working tree of
560b6b6 before two progress lines were renamed.

| Copy | Broken consumer | `+poison=0` | Poisoned |
|---|---|---|---|
| P1 | parser cuts a frame on a start or error word without `head_valid` | passes, 229,618 checks | fails, 220 errors |
| E1 | evaluator FIFO takes a word tagged 011 without `entry_valid` | passes, 471 and 465 chunks | fails 441 of 465 chunks with gaps, passes without |
| L1 | unpacker flushes on a non-byte word without `data_valid` | fails 6 of 8 cases | fails 8 of 8 |
| L2 | bitmap allocates without `alloc_valid` | fails 8 of 8 | fails 8 of 8 |
| L3 | bitmap takes the layout without `layout_valid` | fails 2 of 8 | fails 7 of 8 |
| L4 | bitmap writes the low-code register without the write valid | passes 8 of 8 | fails 3 of 8 |
| L5 | bitmap marks a buffer ready without the done valid | fails 8 of 8 | fails 8 of 8 |
| R1 | encoder gives up a group on a chunk end without `sel_valid` (the old fault) | 13 passed, 8 failed, from the stale-item case on | fails from the nullable pages case on, then hangs |
| R2 | framer takes a cut entry of length 1,536 or more without `cut_valid` | passes both testbenches | `return_path_tb` 1 passed, 20 failed, `framer_tb` time-out |
| F1 | framer accepts a group of count 7 without `in_valid` | passes, 48,763 checks | time-out |
| M1 | TX FIFO writer ends a frame on an error word without a push | passes | fails 2 checks, phases 1 to 10 not run |
| M2 | MAC RX starts a frame on a 0xD5 byte without RX_DV | passes | fails, 2,760 checks |
| G1 | abort register takes a reason of 15 without its valid | passes, 66 | fails 2 of 66 |
| G2 | counters clear when write data bit 31 is set, with no access | passes | fails the counter comparison |
| FL1 | REFUSED cleared by write data bit 2 without the status strobe | passes, 347 | fails 2 of 347 |

```
P1  FAIL chunk cut at every byte count with stalls: data word 470000001, expected 460000003 at 36105000
R1  FAIL nullable pages, both NULL results (38 errors)
G1  FAIL abort reason and chunk
FL1 FAIL [31855] program of the golden image refused (status 0x00000200)
```

## Not checked

The streams inside a unit were read, not driven with random data. The
top-level testbench still drives only pins, so idle data between units is
random there only where the RTL makes it so. RXD bit 0 stays the in-band link
status between frames, because RGMII defines it. The register bus poisoning
keeps the fields for two cycles, less than the contract's hold until
`bus_done`, so it checks the registers' sampling but not the contract. CI runs
the evaluator and flash controller testbenches in Verilator only, as before,
and the Icarus evaluator runs above were run by hand. `return_path_tb` has no
time limit of its own, so the R1 copy hung until it was stopped. Its script
tb/unit/return/run.sh now stops and fails every testbench run after 600 s
(`RUN_LIMIT`); with a limit of 1 s it failed the two Icarus runs, 19 passed,
2 failed. Random draws find a consumer that
acts on idle data only as often as the idle value that triggers it comes up,
which for the copies above is one draw in 4 to 64.
