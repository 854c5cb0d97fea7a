# Transmit stop request and edge-order gap

These runs decided two changes to the MAC, both on branch commits 034c4c4
(stop request) and d32193f (edge-order gap). The RTL before them is that of
2dfefc1.

## Stop request as data

The transmit stop request came to tx_clk through a reset synchronizer, so
`tx_stop` asserted as soon as `tx_reset_request` rose on a core_clk edge, and
MAC TX and `tx_hold` took it as data on an untimed path. `tx_stop` now comes
from a two-flop synchronizer. Each reset synchronizer output of the RTL was
traced through a flattened yosys netlist of `dpf_top`, and only `tx_stop` was
taken as data in its own domain by the MAC. `core_rst` is also taken as data
by the SPI slave's reset count, which is outside the MAC and was not changed
here.

Zero-delay simulation cannot show the setup violation itself, so the MAC unit
testbench fails any change of MAC TX's stop input outside the time step of a
tx_clk rising edge. Phase 16 raises the stop request on a core_clk edge in
each of the four phases against tx_clk with a 1,514-byte frame in flight. On
the RTL of 2dfefc1 the check fails in every phase, for example:

    1268.235 us: FAIL MAC TX stop input changed 0.189 ns after a tx_clk edge
    1273.765 us: FAIL MAC TX stop input changed 1.636 ns after a tx_clk edge
    1281.225 us: FAIL MAC TX stop input changed 4.891 ns after a tx_clk edge
    1291.075 us: FAIL MAC TX stop input changed 5.906 ns after a tx_clk edge

The frame tails and the counts pass on both RTLs. The lane reset acknowledge
rises 19.4 to 20.6 tx_clk cycles after `lane_reset`, against 18.1 before.

## Gap after an edge-order change

MAC TX took a new RGMII_CONTROL[0] as it left IDLE for the preamble. A change
to the order that puts TXC high first holds TXC high for a whole period in the
gap, so the PHY lost one sampling edge and counted 11 byte times. MAC TX now
takes a new order in IDLE and stays there one more cycle. Phase 17 streams 48
frames back to back and changes the order bit eight times:

    1303.500 us: FAIL TX gap of 11 bytes
    1371.655 us: phase 17, 8 order changes taken, gaps after them 11 to 12 bytes, 12 frames in the other pairing

On the new RTL the gaps after the changes are 12 to 13 bytes and every frame
without a change keeps 12.

## Results

| Run | 2dfefc1 RTL, new testbench | New RTL |
|---|---|---|
| tb/unit/mac/run.sh | 3 passed, 5 failed (every run, 13 failing checks each) | 8 passed, 0 failed, 26,013 to 26,939 checks a run |
| tb/unit/mac/mutants.sh | | 11 caught, 0 missed, with stop_from_reset_sync (8 failing checks) and no_order_change_byte (7) |
| make lint | | clean |
| python3 -m pytest tests/flow -q | | 127 passed |
| python3 scripts/run_tb.py --suite ci --parallel 3 | | 64 passed, 0 failed, 1 listed miss (latency_after_long_line_rate_nullable), 3,558 s beside other work |

On commit 85d8830, which adds the check of reset synchronizer uses, `make
lint` (with the source list check), the MAC unit testbench (8 passed) and the
flow tests (136 passed) pass again. `make synth` took 1,036 s, and
`scripts/crossing_report.py --resets-only` on its netlist finds 16 reset
synchronizers and fails one:

    reset synchronizer clocks.core_reset_sync: 331 asynchronous reset, 1091 synchronous reset, 210 held in reset, 5 output or cell control, 3 data
        FAIL reset synchronizer output used as data by 3 flops in management.spi

Every synchronizer of the MAC passes. The failing use is the SPI slave's
count of core resets, outside the MAC. On the mac_port netlist of 2dfefc1 the
same check fails the stop request, used as data by 114 flops of MAC TX, 16 of
the transmit cells and 4 others, and it passes on the new mac_port.

The check count fell from about 123,000 a run because TX_ER is now checked
once per frame, in the nibble pairing that decodes the frame.

`tb/unit/mac/synth.sh`, seeds 1 to 3 side by side, rx_clk and tx_clk at
166.7 MHz and core_clk at 133.3 MHz:

| Clock | Release run of 4b825a9 | This change |
|---|---|---|
| core_clk (aim 133.3) | 179.12, 167.67, 180.05 | 174.19, 164.85, 175.90 |
| rgmii_rxc (aim 166.7) | 181.98, 186.92, 184.03 | 173.64, 196.43, 172.06 |
| tx_clk (aim 166.7) | 196.35, 196.97, 183.92 | 189.93, 197.08, 179.02 |

mac_port alone is 898 LUT4, 112 CCU2C, 945 flip-flops and 3 EBRs, against 909,
112, 946 and 3 on 2dfefc1. The receive side is unchanged, so its figures move
with placement alone. rgmii_rxc on seed 3 is 3.2% above its aim and core_clk
on seed 2 is 23.7% above 133.3 MHz.

## Not run

The design was not placed and routed with this change, so the crossing report
has not traced the new `tx_stop_sync` flops in a routed netlist, and no
top-level case ran the order change.
