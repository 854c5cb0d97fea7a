# Transmit edge order changes

The top-level case `tx_order_change_gap` writes RGMII_CONTROL[0] behind the
last frame of each of eight run-page chunks on ports 0 and 1, 1 and 0 in turn,
while the chunk's results wait to leave. The specification's Transmit path
asks for 12 byte times with TX_EN low between frames, and a PHY counts them on
the rising TXC edges. Swapping the ODDRX1F inputs, TXC included, stretches one
TXC phase by half a period in the gap before the first frame in the new order.
On a change back to the order that matches the cells, that costs the PHY one
rising edge.

The port testbench counts the gap on the rising TXC edges apart from the
decoded bytes, and decodes each frame in the pairing that its TXC phase shows
(Verification, Checks). The ODDRX1F model makes a TXC pulse of zero width at an
order change, which the first version of these checks counted as an edge, so
the counts came out one high (12 and 13 on 2dfefc1's MAC TX, 13 and 14 on the
mended one). The PHY model now takes an edge only if TXC still holds its level
2 ns later.

## Runs

Verilator, model seed 1, nominal clocks, `scripts/run_tb.py --parallel 3
tx_order_change_gap` on a machine with a load of 20 to 38 on 15 cores, with the
testbench of the commit that adds this record. The first run replaces the
design's `mac_tx.sv` with that of 2dfefc1 (`--extra` with a folder holding
`git show 2dfefc1:rtl/mac/mac_tx.sv`).

| MAC TX | Verdict | Change to unshifted TXC | Change to shifted TXC | Wall time |
|---|---|---|---|---|
| 2dfefc1 | FAIL, 14 failures | 11 byte times | 12 byte times | 106 s |
| mended | PASS | 12 byte times | 13 byte times | 89 s |

Each run saw 8 writes and 8 TXC shifts per port. On port 0, 7 of the shifts
came at the minimum gap and one after 359 byte times, and on port 1 all 8.
Every chunk was answered right in both runs (8 good per port, 70,048 bytes
compared), so the decoding followed every change. The failure lines on
2dfefc1 come in pairs, one from each count:

    [   342.744 us] port 1 FAIL: return frames 11 byte times apart on the rising TXC edges, below 12
    [   342.748 us] port 1 FAIL: return frames 11 byte times apart, below 12

They repeat for port 0 at 492.464, 637.928 and 784.032 us and for port 1 at
492.528, 638.536 and 784.400 us. TXC of port 0 measured 0.00 ppm over 110,129
cycles in both runs.

## Also run

With the branch's RTL and the testbench of this commit, `smoke`, `all_ports`
and `tx_order_change_gap` passed. With the testbench before its last fix,
`edge_order_port1`, `planted_edge_order` (its planted fault reported, with
`return frame with TXC shifted, which the port's RGMII_CONTROL[0] does not
give` on port 1), `tx_reset_mid_frame`, `core_reset_alone`,
`lane_reset_mid_frame`, `board_reset_in_traffic`, `pll_loss_in_traffic`,
`tx_underrun` and `planted_cut_short` passed. `latency_after_run_pages` failed
at 23.209 us, as on 2dfefc1. `all_ports` failed on that testbench because a
one-byte TX_CTL sample of the output cells' power-up state ended just after
the core reset release and was counted as a frame (TX_FRAMES 49, expected 50).
The port testbench now counts a frame before the hosts start only if it began
after the last core reset release.

## Not run

The case was not run in Icarus, at gate level, with other clock offsets or
other seeds. Whether the device's ODDRX1F makes a TXC glitch at an order
change, as the model does, is not known. The full `ci` suite was not run with
the new checks.
