Hand-off
========

The filter ships as one bitstream for the LFE5U-85F, speed grade 8, in the
CABGA381 package, built from a tagged commit by ``make release``. This page
gives the board-facing plans that go with it: the pin and bank plan, the clock
and reset plan and the floorplan. Everything you see at the ports and in the
registers is specified in the Filter interface document, and the units behind
them in the Dictionary predicate filter specification.

Pin and bank plan
-----------------

The design uses 74 of the package's 205 user pins, plus the dedicated MCLK
pin of the configuration flash. ``scripts/pinplan.py`` takes every site from
the Trellis database and writes ``constraints/dpf.lpf``, and
``scripts/check_lpf.py`` checks that every port has its site and I/O standard
(the Filter interface document, section Pins, lists each pin).

====  =====  ==========  ====  =====================================================
Bank  VCCIO  Standard    Pins  Groups
====  =====  ==========  ====  =====================================================
0     3.3 V  LVCMOS33    6     Oscillator (PLL input pin), management SPI, IRQ_N
1     3.3 V  LVCMOS33    5     Board reset, four link LEDs
2     2.5 V  LVCMOS25    14    Port 2 RGMII, PHY 2 reset and interrupt
3     2.5 V  LVCMOS25    14    Port 3 RGMII, PHY 3 reset and interrupt
6     2.5 V  LVCMOS25    16    Port 1 RGMII, PHY 1 reset and interrupt, MDC, MDIO
7     2.5 V  LVCMOS25    14    Port 0 RGMII, PHY 0 reset and interrupt
8     3.3 V  LVCMOS33    5     Configuration flash chip select and data
====  =====  ==========  ====  =====================================================

Each port's RXC enters on the PCLKT pin of its bank, and its RXD, RX_CTL,
TXD, TX_CTL and TXC share that bank. Banks 4 and 5 are unused. Set the PHYs
to RGMII internal delay in both directions before the lanes are enabled.

Every RXD and RX_CTL input passes a DELAYG in ``SCLK_CENTERED`` mode before
its IDDRX1F, 20 delay cells in all, which is the vendor's generic DDR X1
receive interface with the clock centred. After every place and route
``scripts/check_delay_cells.py`` reads the routed configuration and fails
unless all 20 inputs carry the delay code of that mode. You can run it on a
bitstream too.

Bringing up a port
------------------

The edge order of the DDR cells is not confirmed, so the ports handle either
order (Filter interface, Edge order). IDENTITY reads 0x44504602 in this
release. After the first frames have arrived on a port, its RGMII_STATUS
(offset 0x06) reads 1 for order 0 or 3 for order 1. RGMII_CONTROL (offset
0x05) bit 0 sets the transmit order and resets to 0, the order assumed in
release 1.0. If the PHY receives no good frame from a port, set the bit to 1.
Counter 9 (TX_CUT_SHORT, offset 0x11) counts frames ended with an inverted
FCS, and counter 10 (TX_RESET_DROPS, offset 0x12) counts result frames lost to
a transmit-side reset. Neither counts in normal operation, only on resets,
aborts and TX FIFO underruns.

Clock plan
----------

==========  ==========================  =========  =========================================
Clock       Source                      Frequency  Network and constraint
==========  ==========================  =========  =========================================
osc_clk     Oscillator, pin A6          25 MHz     PLL reference, power-on counter;
                                                   FREQUENCY PORT 25 MHz in the LPF
tx_clk      EHXPLLL CLKOP               125 MHz    Primary clock, derived by nextpnr
core_clk    EHXPLLL CLKOS               100 MHz    Primary clock, derived by nextpnr
rx_clk n    rgmii_rxc[n], PCLKT pin     125 MHz    Primary clock; FREQUENCY PORT 125 MHz
spi_clk     spi_sclk, PCLKT0_0          25 MHz     Primary clock, only during a transfer;
                                                   FREQUENCY PORT 25 MHz
==========  ==========================  =========  =========================================

No clock is made in logic. MDC and the flash SCK are register outputs toggled
on clock enables from core_clk. The specification's section Clocks gives the
PLL settings, and its Clock crossings tables list every crossing with its
synchronizer. The release checks each crossing's routed delay against one
period of the faster clock.

Reset plan
----------

=====================  ==========================  ================================  ==============================
Reset                  Source                      Asserts                           Releases
=====================  ==========================  ================================  ==============================
Power-on and board     Configuration, board_rst_n  PLL held in reset by a counter     After 262,144 osc_clk cycles
                                                   on osc_clk
core_rst, tx_rst       PLL lock                    At once when lock falls            Three cycles of each clock
                                                                                      after lock, by reset_sync
phy_rst_n, irq_n,      core_rst                    At once, without a core_clk edge   With core_rst. SPI ready four
led_link, MDC, MDIO,                               (the PLL stops core_clk in reset)  core_clk cycles later
SPI ready
Lane reset             LANE_RESET bit, link loss   That lane's core units, and its    When every domain of the
                                                   port's MAC and FIFO ends through   port has acknowledged
                                                   reset synchronizers
RX domain of a port    RXC monitor                 RXC without a toggle for 1 us     After 1,000 RXC cycles
SPI shift logic        spi_cs_n high               At once                            At once on CS_N low
=====================  ==========================  ================================  ==============================

The specification's Resets tables say, for each reset alone, what it clears,
what it keeps and what the other domains see.

Floorplan
---------

The Floorplan document gives the lane regions, how ``flow/floorplan.py`` sets
them before placement, and the routed-design checks that the release runs on
every seed, the free share of each region among them.
