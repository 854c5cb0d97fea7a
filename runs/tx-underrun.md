# Transmit underrun

Before the unpacker fix of commit 6824cf9, flash_board_reset showed a
cut-through frame of 339 page bytes where the model gives 110, right after a
frame that ran dry on the wire. No case caused an underrun on purpose, so what
the lane sends after one had never been checked.

## The 339-byte frame

flash_board_reset was run on two older trees in scratch worktrees with a
testbench print that dumps every return frame, and each frame of the chunk
was looked up in the model's result stream. On 5037a7c, where the case was a
listed miss, the underrun hit the third cut-through frame of port 2's chunk
17683 (T lines of 249, 110 and 339 page bytes), so that run shows no 339
against 110. On c26e47b (the framer that opened the next cut-through frame in
the cycle that closed one, which f3d97d5 took back) the same case gives the
recorded message:

    [ 11228.996 us] port 2 FAIL: return frame with bad FCS
    [ 11238.484 us] port 2 FAIL: return sequence 64 after 62
    [ 11238.484 us] port 2 FAIL: chunk 17683 cut-through frame 2 carries 339 page bytes, expected 110
    [ 11239.612 us] port 2 FAIL: chunk 17683 result frame runs to byte 675, past the start of cut-through frame 3 at 359
    [ 11239.612 us] port 2 FAIL: chunk 17683 of epoch 229 came with 2 cut-through frames, expected 3
    [ 11239.612 us] port 2 FAIL: chunk 17683 of epoch 229 ends with status 11, expected 0
    [ 11239.612 us] port 2 FAIL: chunk 17683 of epoch 229 differs in 420 bytes, first at byte 249: 0x9b, expected 0xde

The frames of chunk 17683 on the wire:

| Sequence | Type and flags | Page bytes | FCS | Bytes of the model's stream |
|---|---|---|---|---|
| 62 | 0x83, chunk start | 249 | good | 0 to 248 |
| 63 | 0x83 | 110 in the header, 106 sent | inverted | 249 to 354 |
| 64 | 0x83 | 339 | good | 359 to 697 |
| 65 | 0x81, chunk end | 87 | good | 698 to 784, trailer status 11 |

Every byte that the port sent is the model's byte at the place that the
framing rules give, and the trailer carries status 11 with the good chunk's
counts. The 339 bytes are those that host frame 2 owns, so the frame was
right. The fault was in the testbench. On an inverted FCS it returned before
it used the frame's T line and sequence number, so it compared the next
cut-through frame with the dropped frame's T line, took the next sequence
number for a gap and compared the rest of the stream 110 bytes off. Main
still had this fault, and neither the framer, the encoder nor MAC TX needed a
change.

## Fix

The testbench now passes over a cut-through frame that ends with the inverted
FCS after a whole header. It checks the header against the chunk's next T
line, compares the page bytes sent, lets the expected stream pass over the
rest and takes the frame's sequence number. An abort that cuts a cut-through frame
now also takes its sequence number. Every MAC TX underrun report
(`tx_underrun` on core_clk) goes to its port, which fails the case unless a
stall of a chunk that the model expects with status 11 is due or a reset
window is open.

The fix was tried on this change with the unpacker of 6824cf9's parent, which
runs frames dry (`scripts/run_tb.py fcs_error flash_board_reset --extra DIR`):

| flash_board_reset, unpacker before 6824cf9 | Testbench of 5037a7c, on 5037a7c | This change |
|---|---|---|
| Cut-short frame | third, after 74 of 339 page bytes | third, after 74 of 339 page bytes |
| Failures | 7 | 5 |
| Reported | bad FCS, sequence 65 after 63, two frames past cut-through frame 3, 2 of 3 cut-through frames, status 11, 88 bytes differ | underrun report, inverted FCS, status 11, 1 cut-short frame, 1 byte differs (the status) |

fcs_error gives the same five failures on port 1 (chunk 21709, cut-through
frame 2 cut after 74 of 253 page bytes, byte 380 differs: 0x0b, expected
0x00).

## The case tx_underrun

Every port returns two random chunks, a 1-bit chunk of four full frames, a
2-bit chunk of two frames sent back to back and three random chunks. A `G`
line stalls port 1's data stream in the 1-bit chunk's second cut-through
frame. The board forces `data_valid` of lane 1 to 0 once the frame's chunk
field is on the wire and releases it when the frame ends. Lines of the run
(Verilator, model seed 1, spread clocks, commit becffa5):

    [   411.189 us] port 1: data stream stalled in cut-through frame 2 of chunk 42755
    [   412.130 us] port 1: transmit underrun in the stalled frame of chunk 42755
    [   412.141 us] port 1: cut-through frame 2 of chunk 42755 cut after 110 of 1468 page bytes, inverted FCS, dropped
    [   412.149 us] board: lane 1 data stream released
    [   448.031 us] port 1: chunk 42755 of epoch 204 ends with status 11 after its underrun, every other byte and both counts as expected
    [   598.935 us] board: port 1 register 0x11 reads 0x00000001 as expected
    [   601.605 us] board: port 1 register 0x0f reads 0x00000001 as expected
    [   604.275 us] board: port 1 register 0x03 reads 0x800ba703 as expected

| Port | Chunks good | Status 11 | Bytes compared | TX_CUT_SHORT | Largest latency |
|---|---|---|---|---|---|
| 0 | 7 | 0 | 9,110 | 0 | 9.478 us |
| 1 | 6 | 1 | 7,691 | 1 | 6.321 us |
| 2 | 7 | 0 | 8,980 | 0 | 4.982 us |
| 3 | 7 | 0 | 9,294 | 0 | 4.716 us |

The stall lasted 0.96 us, and the four chunks behind the stalled one on port
1, the 2-bit chunk among them, are exact. The case passes in 39 s.

The case was run on three bad inputs of its own stimulus
(`scripts/run_tb.py tx_underrun --case-dir DIR`), and each fails:

| Bad input | Failures | First message |
|---|---|---|
| TX_CUT_SHORT of port 1 expected 0 | 1 | `port 1 register 0x11 reads 0x00000001, expected 0x00000000 under mask 0xffffffff` |
| Chunk 42755 expected with status 0, stall kept | 5 | `port 1 FAIL: MAC TX reported a transmit underrun that no expected stall explains` |
| `G` line removed, status 11 kept | 6 | `chunk 42755 of epoch 204 ends with status 0, expected 11` |

## CI

The top-level CI suite on becffa5 (`scripts/run_tb.py --suite ci
--parallel 3`) ended with `62 passed, 0 failed, 0 listed misses` in 25 minutes.
The model's tests ended with 458 passed and the flow scripts' tests with 124
passed. The Icarus smoke case passes (67 s). No RTL changed, so the return
path and MAC unit testbenches were not run.

## Not checked

- The stall runs in Verilator only. Icarus refuses a force on a variable that
  a port drives, and the netlist names neither `data_valid` nor the underrun
  pulse, so both fail on a `G` line.
- No case stalls a 2-bit page, a chunk's first cut-through frame or a frame
  at another seed, and no case makes an abort or lane reset hit a
  cut-through frame on the wire on purpose.
- After an underrun the framer still counts the cut frame's full length as
  owed wire time, up to about 1,200 cycles more than the wire takes, so an
  early close in the chunk's next result frame can wait that much longer.
  This follows from the framer's code and was not measured.
- The tree on which the 339 bytes were first seen was not recorded. The
  message was reproduced on c26e47b.
