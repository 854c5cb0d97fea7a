Filter interface
================

The filter is the top level ``dpf_top`` on an LFE5U-85F, speed grade 8, in the
CABGA381 package. It has four RGMII ports, one per lane, a management SPI slave
for the board controller, an MDIO master for the four PHYs and the
configuration flash pins. This page gives what you see at the pins and in the
registers, so that you can build the board and drive the filter from it.

Pins
----

Every pin, bank and I/O standard below comes from the pin and bank plan in
``scripts/pinplan.py``, which takes the sites from the Trellis database of the
device and writes ``constraints/dpf.lpf``. Banks 2, 3, 6 and 7 run at 2.5 V
(LVCMOS25) and banks 0, 1 and 8 at 3.3 V (LVCMOS33). Pins of a vector are
listed from bit 0 up.

=====================  =========  ====  ====================  =====================================
Port                   Direction  Bank  Pins                  Use
=====================  =========  ====  ====================  =====================================
osc_clk                in         0     A6 (ULC_GPLL1T_IN)    25 MHz oscillator, PLL reference
board_rst_n            in         1     A12                   Board reset, low active, pulled up
rgmii_rxc[0]           in         7     F2 (PCLKT7_0)         Port 0 receive clock, 125 MHz
rgmii_rx_ctl[0]        in         7     G5                    Port 0 receive control
rgmii_rxd[3:0]         in         7     H3 C1 D1 D2           Port 0 receive data
rgmii_txc[0]           out        7     E1                    Port 0 transmit clock
rgmii_tx_ctl[0]        out        7     A2                    Port 0 transmit control
rgmii_txd[3:0]         out        7     B1 C2 F4 E3           Port 0 transmit data
phy_rst_n[0]           out        7     E5                    PHY 0 reset, low active
phy_int_n[0]           in         7     F5                    PHY 0 interrupt, low active, pulled up
rgmii_rxc[1]           in         6     H2 (PCLKT6_0)         Port 1 receive clock
rgmii_rx_ctl[1]        in         6     J5
rgmii_rxd[7:4]         in         6     K3 K2 J1 H1
rgmii_txc[1]           out        6     K1
rgmii_tx_ctl[1]        out        6     K4
rgmii_txd[7:4]         out        6     L4 L5 M5 M4
phy_rst_n[1]           out        6     N5
phy_int_n[1]           in         6     N4
rgmii_rxc[2]           in         2     J20 (PCLKT2_0)        Port 2 receive clock
rgmii_rx_ctl[2]        in         2     H20
rgmii_rxd[11:8]        in         2     K18 E20 F19 F20
rgmii_txc[2]           out        2     G20
rgmii_tx_ctl[2]        out        2     C20
rgmii_txd[11:8]        out        2     D19 E19 K16 K17
phy_rst_n[2]           out        2     H18
phy_int_n[2]           in         2     H17
rgmii_rxc[3]           in         3     L19 (PCLKT3_0)        Port 3 receive clock
rgmii_rx_ctl[3]        in         3     L17
rgmii_rxd[15:12]       in         3     M18 N16 M17 N18
rgmii_txc[3]           out        3     P17
rgmii_tx_ctl[3]        out        3     N17
rgmii_txd[15:12]       out        3     R16 R17 T16 N19
phy_rst_n[3]           out        3     N20
phy_int_n[3]           in         3     P19
mdc                    out        6     P5                    MDIO clock, 2.5 MHz during a frame
mdio                   inout      6     N3                    MDIO data, pulled up
spi_sclk               in         0     B11 (PCLKT0_0)        SPI clock, up to 25 MHz
spi_cs_n               in         0     B9                    SPI chip select, low active
spi_mosi               in         0     C10                   SPI data in
spi_miso               out        0     D10                   SPI data out, high impedance while
                                                              spi_cs_n is high
irq_n                  out        0     E10                   Interrupt, low active, push-pull
led_link[3:0]          out        1     A13 B13 C13 D13       Link LEDs, high when the port's link
                                                              is up
flash_cs_n             out        8     R2 (CSSPIN)           Flash chip select
flash_dq[3:0]          inout      8     W2 V2 Y2 W1 (D0-D3)   Flash data, pulled up
=====================  =========  ====  ====================  =====================================

Port n of a vector uses bit n, or bits [4n+3:4n] of ``rgmii_rxd`` and
``rgmii_txd``. The flash clock has no port of its own, because it is the
dedicated MCLK pin and is reached through the USRMCLK primitive.

Clocks and resets
-----------------

=========  ===========================  =========
Clock      Source                       Frequency
=========  ===========================  =========
osc_clk    oscillator pin               25 MHz
tx_clk     PLL CLKOP, VCO 500 MHz / 4   125 MHz
core_clk   PLL CLKOS, VCO 500 MHz / 5   100 MHz
rx_clk n   rgmii_rxc[n]                 125 MHz
spi_clk    spi_sclk                     25 MHz at most, only during a transfer
=========  ===========================  =========

After configuration, and after every low pulse of ``board_rst_n``, a counter on
``osc_clk`` holds the PLL in reset for ``POWER_ON_CYCLES`` oscillator cycles
(262,144 by default, 10.5 ms). core_clk and tx_clk leave reset three of their
own cycles after the PLL reports lock, and enter it again at once if the lock
is lost. The PLL stops both clocks while it is in reset, so the board outputs
below take the core reset as soon as it asserts, without a core_clk edge, and
keep their reset state until core_clk leaves reset.

===============  ==========================
Output           While core_clk is in reset
===============  ==========================
``phy_rst_n``    Low
``irq_n``        High
``led_link``     Low
``mdc``          Low
``mdio``         Released
``flash_cs_n``   High (see Configuration flash)
===============  ==========================

The PHYs therefore get at least the power-on delay as their reset pulse after
a board reset. After a loss of lock alone the pulse lasts until the PLL locks
again and core_clk leaves reset. A testbench can set ``POWER_ON_CYCLES`` to a
few hundred to shorten the start.

Outside synthesis (``SYNTHESIS`` undefined) the PLL is a behavioural model. It
measures every oscillator period and makes tx_clk and core_clk at 5 and 4
times that rate, so both follow an oscillator that drifts, and it reports lock
after eight oscillator periods. It drops the lock when the oscillator stops
for more than two periods or a period differs from the one before by more than
1%, and locks again eight periods after the oscillator runs steadily. Like
the device's, its outputs are held low in reset and while it is unlocked. A
testbench stops the oscillator to test a loss of lock, after which
CLOCK_STATUS reads 0x3 until the next board reset. The
model declares ``timeunit 1ns``, so run Verilator with ``--timescale 1ns/1ps``
(or give every module a time unit).

Management SPI
--------------

The board controller is the SPI master. The slave uses mode 0: SCLK idles low,
both ends sample on the rising edge and change their output after the falling
edge. Every field is sent MSB first.

=======  ======  ==========================================================
Command  Value   Transfer after the command byte
=======  ======  ==========================================================
Write    0x02    16-bit address, 32 data bits on MOSI
Read     0x03    16-bit address, 8 dummy clocks, 32 data bits on MISO
Status   0x05    16 address bits (ignored), 8 dummy clocks, 32 status bits
=======  ======  ==========================================================

A write takes 56 clocks and a read 64. During the 8 dummy clocks of a read or
status command the slave sends an answer byte: 0xA5 when the read was accepted
and its data follow, and 0x5A (not ready) when it was refused. The data of a
refused read are 0. The status command is never refused. Its answer byte is
0xA5, and it sets no drop flag. Any other command is ignored, and MISO then
stays low.

=====================================  =====
Timing, master side                    Value
=====================================  =====
SCLK period                            40 ns minimum (25 MHz)
CS_N falling to first SCLK rising      10 ns minimum
Last SCLK falling to CS_N rising       20 ns minimum
CS_N high between transfers            20 ns minimum
=====================================  =====

CS_N high clears the slave's shift logic at once and its fall releases it
without waiting for SCLK, so the first rising edge already carries command
bit 7. SCLK edges while CS_N is high, for example for another slave on a shared
clock, have no effect.

A register access is refused, and the drop flag is set, when core_clk is in
reset (the PLL has not locked, or the board reset is low). A write is refused
at its 56th clock, and a read at its 24th. A read that was accepted but whose
core was reset before its data came back also returns 0 with the drop flag
set, although its answer byte was 0xA5. A write accepted less than about
100 ns before core_clk enters reset can be lost without setting the drop flag,
because the slave learns nothing more of a write after its last clock. After
a core reset (CLOCK_STATUS bit 1, or the status word's ready bit seen low),
read back any register whose last write matters.

=====  ====================================================================
Bit    Status word (command 0x05)
=====  ====================================================================
0      Core ready: core_clk is out of reset and accesses are accepted.
1      Drop flag: an access was refused since the last status command.
       The status command that reads it clears it.
31:2   0
=====  ====================================================================

The ready bit falls as soon as core_clk enters reset, even while the PLL has
stopped core_clk, and rises four core_clk cycles after core_clk leaves reset.
The slave sees it through two flops clocked by SCLK, so an access is accepted
only when at least two of its rising SCLK edges come after ready has risen.
An access launched in the first core_clk cycle after the release is therefore
refused, and the next one is accepted. The status command is never refused
and sets no drop flag. An access refused or lost in a reset is never run
later, and no access is run twice, whatever resets happen between them. CS_N raised before a transfer's last
clock ends it at once. A write cut before its 56th clock writes nothing, and
the next transfer works from its first bit.

Registers
---------

Addresses are register numbers, each register is 32 bits wide, and bits not
listed read 0 and ignore writes. Unlisted addresses read 0 and ignore writes.
Port n's registers sit at 0x0100 x (n + 1) plus the offset. RO is read-only,
RW read-write, W1C cleared by writing 1 and WO write-only (reads 0).

=======  ==================  ======  ===========  ===========================================
Address  Name                Access  Reset        Fields
=======  ==================  ======  ===========  ===========================================
0x0000   IDENTITY            RO      0x44504602   "DPF" and version 2
0x0001   CLOCK_STATUS        RO      0x00000001   [0] PLL locked, [1] lock was lost since the
                                                  last board reset
0x0002   LANE_RESET          RW      0            [n] holds lane n in reset while 1
0x0003   LANE_IN_RESET       RO      --           [n] lane n is in reset
0x0004   INBAND_STATUS       RW      0            [n] lane n takes link state from the RGMII
                                                  in-band status
0x0005   PHY_RESET           RW      0            [n] drives phy_rst_n[n] low while 1
0x0006   IRQ_STATUS          W1C     0            [n] lane n aborted a chunk, [4+n] lane n's
                                                  link changed
0x0007   IRQ_ENABLE          RW      0            Same bits as IRQ_STATUS
0x0008   MDIO_COMMAND        RW      0            [29:28] 01 write, 10 read, [25:21] PHY
                                                  address, [20:16] register, [15:0] write data
0x0009   MDIO_STATUS         RO      0            [31] busy, [15:0] last read data
0x000A   SCRATCH             RW      0            Free for the board controller
0x000B   PHY_INTERRUPT       RO      --           [n] phy_int_n[n] is low
=======  ==================  ======  ===========  ===========================================

After a core reset every lane stays in reset until its port has acknowledged,
so LANE_IN_RESET can read 1 for a lane in the first accesses.

=======  ==================  ======  =================  ======================================
Offset   Name                Access  Reset              Fields
=======  ==================  ======  =================  ======================================
0x00     MAC_HIGH            RW      0x00000200         [15:0] port address bits 47:32
0x01     MAC_LOW             RW      0x0000000n         [31:0] port address bits 31:0
0x02     PORT_STATUS         RO      0                  [0] synchronized, [1] RXC alive,
                                                        [2] link up, [3] lane in reset,
                                                        [5:4] bit 4 + b is 1 while bitmap
                                                        buffer b is free, [15:8] epoch,
                                                        [31:16] credit limit
0x03     ABORT               RO      0                  [31] an abort was seen, [19:16] reason of
                                                        the last abort, [15:0] its chunk number
0x04     COUNTER_CLEAR       WO      --                 [i] clears counter i
0x05     RGMII_CONTROL       RW      0                  [0] transmit edge order: 0 puts TXD[3:0]
                                                        and TX_EN on ODDRX1F input D0, 1 puts
                                                        them on D1
0x06     RGMII_STATUS        RO      0                  [0] receive order found, [1] receive
                                                        order: 0 when the SFD showed RXD[3:0]
                                                        on IDDRX1F output Q0, 1 on Q1
0x08     RX_FRAMES           RO      0                  Counter 0, frames received
0x09     FCS_ERRORS          RO      0                  Counter 1
0x0A     LENGTH_ERRORS       RO      0                  Counter 2
0x0B     OVERFLOWS           RO      0                  Counter 3, RX FIFO overflows
0x0C     DROPPED             RO      0                  Counter 4, frames that fail Frame
                                                        acceptance and chunk starts behind
                                                        the expected number (specification,
                                                        Parser). Frames dropped after a
                                                        chunk closes, up to the next chunk
                                                        start, are not counted.
0x0D     TX_FRAMES           RO      0                  Counter 5
0x0E     CHUNKS_DONE         RO      0                  Counter 6
0x0F     CHUNKS_ABORTED      RO      0                  Counter 7
0x10     CREDIT_VIOLATIONS   RO      0                  Counter 8
0x11     TX_CUT_SHORT        RO      0                  Counter 9, frames ended with an
                                                        inverted FCS
0x12     TX_RESET_DROPS      RO      0                  Counter 10, result frames discarded by
                                                        a transmit-side reset
=======  ==================  ======  =================  ======================================

RGMII_STATUS is found again at every start frame delimiter, reads 0 while the
port's receive domain is in reset, and reaches the core through two-flop
synchronizers. The transmit edge order takes effect at the next frame start.

MAC TX ends a frame with an inverted FCS on an error word, when the TX FIFO
runs empty inside the frame (an underrun), when a lane reset stops it, and
when a start word follows inside a frame. TX_CUT_SHORT counts each of these
frames. TX_RESET_DROPS counts every frame whose start word the TX FIFO took
and that a lane reset or ``tx_rst`` removed before MAC TX finished it,
including a frame taken in the cycles after ``tx_rst`` rose and a frame that
``tx_rst`` cut on the wire. A lost frame counts in one of the two only.

The port address reset value is 02:00:00:00:00:0n for port n. Bits 47:40 hold
the first byte on the wire. The abort reasons are those of the chunk trailer in
the Filter framing document, and a lost link reports reason 9 with chunk 0.
The ABORT register and the counters keep their values across a lane reset, and
only a core reset clears them. Counters are 32 bits and wrap.

Two reads of different registers are not taken in the same core cycle, so two
registers can change between them. Every register is sampled whole in one
core cycle.

Same-cycle outcomes
-------------------

A register access reaches the registers in one core_clk cycle. Where a
hardware event acts on the same register in that cycle, the outcome is fixed:

=======================================  =====================================================
Meeting in one cycle                     Outcome
=======================================  =====================================================
IRQ_STATUS write of 1, and that bit's    The bit stays 1. The event is not lost.
event
COUNTER_CLEAR bit i, and counter i's     Counter i becomes 1. The event is counted after the
event                                    clear.
Read of a register, and its hardware     The read returns the value from before the update.
update
ABORT read, and an abort                 The read returns the previous abort. The next read
                                         returns the new one.
Two aborts of one lane in one cycle      Cannot happen: a lane reports one abort per cycle.
MDIO_COMMAND write while the master is   The write is ignored, MDIO_COMMAND keeps the running
busy, including its last busy cycle      command and no frame starts. Poll MDIO_STATUS bit 31
                                         until it reads 0.
LANE_RESET bit cleared, and the lane's   The lane stays in reset until every domain of its
reset not yet acknowledged               port has acknowledged, then leaves it.
RGMII_CONTROL write while a frame is     The frame keeps the order it started with. The next
on the wire                              frame start that comes at least three tx_clk cycles
                                         after the write takes the new bit.
RGMII_STATUS read, and an SFD in the     The read returns the order from before the SFD.
other order
RGMII_STATUS read while the receive      The read returns 0, from the cycle after LANE_RESET
domain is in reset                       is set or RXC is declared dead until the domain has
                                         left reset and seen an SFD.
TX_RESET_DROPS and a transmit-side       The frames are counted one per cycle, starting three
reset                                    cycles after both ends of the TX FIFO are in reset.
                                         A read in between returns the count without them.
=======================================  =====================================================

Interrupts
----------

``irq_n`` is low while any IRQ_STATUS bit is 1 with its IRQ_ENABLE bit 1. An
abort sets bit n, and any change of lane n's link state, up or down, sets bit
4 + n. Clear a bit by writing 1 to it, after you have read the cause.

MDIO
----

The MDIO master sends clause 22 frames: 32 preamble ones, start 01, the
opcode, the PHY and register addresses, the turnaround and 16 data bits. MDC
runs at 2.5 MHz (400 ns) only during a frame and is low otherwise. The master
changes MDIO 200 ns before each rising MDC and samples the PHY's data at the
rising edge, so a PHY may take up to 300 ns from the rising edge to drive its
bit. A frame takes 25.6 us. Write MDIO_COMMAND to start one, then poll
MDIO_STATUS until bit 31 is 0. A read's data are then in MDIO_STATUS bits 15:0.

Lane reset
----------

Writing 1 to a LANE_RESET bit holds that lane in reset, and writing 0 lets it
go. A lane also resets itself when its link goes down while it runs. In both
cases the lane stays in reset until MAC RX, MAC TX and both ends of both FIFOs
of its port have acknowledged the reset and the LANE_RESET bit is 0, and then
it starts a new epoch. A link loss also sets the lane's abort interrupt with
reason 9. The other lanes keep running.

=============================  ===================================================
Lane reset cause               What you see
=============================  ===================================================
LANE_RESET bit                 LANE_IN_RESET bit n reads 1 until the port has
                               acknowledged and the bit is 0. ABORT and the
                               counters keep their values. A frame arriving as
                               the reset ends is lost whole.
RXC stopped for 1 us           ABORT reads reason 9 with chunk 0 as soon as the
                               lane reset ends. PORT_STATUS bits 1 and 2 read 0
                               until RXC has run 1,000 cycles, and frames before
                               then are lost.
In-band link down, with        PORT_STATUS reads RXC alive, link down and out of
INBAND_STATUS bit n set        reset once the lane reset ends, and ABORT reads
                               reason 9 with chunk 0. Link up returns with the
                               PHY's in-band status.
=============================  ===================================================

Configuration flash
-------------------

The flash controller reads, programs and erases the configuration flash for
the board controller, so that you can write a new primary image while the
lanes run. You reach it through the registers below. The controller runs on
core_clk and drives the flash in SPI mode 0 with one data line in each
direction: ``flash_dq[0]`` is the flash's data input, ``flash_dq[1]`` its data
output, and ``flash_dq[2]`` (WP#) and ``flash_dq[3]`` (HOLD#) are driven high.
SCK is core_clk / 4, 25 MHz, on the dedicated MCLK pin through USRMCLK. In
simulation there is no USRMCLK, and SCK is the net ``flash_sck`` of
``dpf_top``.

======================================  ==========================================
Flash pin timing                        Value
======================================  ==========================================
SCK                                     40 ns period, 20 ns high, low between
                                        transfers
CS# falling to first SCK rising         20 ns
DQ0                                     changes with every falling SCK, so it has
                                        20 ns of setup and 20 ns of hold
DQ1 sampled                             30 ns after the falling SCK that launched
                                        the bit
Last SCK rising to CS# rising           40 ns
CS# high between transfers              100 ns minimum
======================================  ==========================================

While core_clk is in reset, ``flash_cs_n`` is held high, and MCLK,
``flash_dq[0]``, ``flash_dq[2]`` and ``flash_dq[3]`` are released, so the
data pins sit on their pull-ups. CS# rises as soon as the reset asserts,
without waiting for a clock edge. Out of reset, SCK is low, DQ0 is high, and
all pins except ``flash_dq[1]`` are driven.

The flash part is an assumption: a 128 Mbit (16 MB) SPI NOR flash with 4 KB
sectors, 256-byte pages and the common command set (0x03 read, 0x02 page
program, 0x20 sector erase, 0x05 read status register 1, 0x06 write enable,
0x9F read JEDEC ID). Replace the figures marked assumed with those of the
chosen part's data sheet.

=============================  ==================  ========
Flash figure                   Value               Source
=============================  ==================  ========
Capacity                       16 MB               assumed
Sector and page                4 KB and 256 bytes  assumed
SCK for command 0x03           50 MHz maximum      assumed
SCK falling to DQ1 valid       8 ns maximum        assumed
Page program time              0.7 ms typical,     assumed
                               3 ms maximum
Sector erase time              45 ms typical,      assumed
                               400 ms maximum
=============================  ==================  ========

Flash map
~~~~~~~~~

==============  ====================  ======  ==========================================
Region          Addresses             Size    Use
==============  ====================  ======  ==========================================
Primary image   0x000000 - 0x3FFFFF   4 MB    The image that boots first
Golden image    0x400000 - 0x7FFFFF   4 MB    The image that boots when the primary
                                              is not valid. Protected.
User area       0x800000 - 0xFEFFFF   8 MB    Free for the board controller
Jump table      0xFF0000 - 0xFFFFFF   64 KB   Dual-boot jump table. Protected.
==============  ====================  ======  ==========================================

An uncompressed bitstream of this design is 2,208,203 bytes, so either image
region holds it with room for growth.

Protection is fixed in the hardware. A page program or sector erase whose
address falls in the golden image or the jump table is refused: no flash
command is sent, FLASH_STATUS bit 2 is set, and bits 0 and 1 stay 0. No
register writes the flash's status register or its protection bits, so the
board controller cannot lift the protection.

Flash registers
~~~~~~~~~~~~~~~

=============  ================  ======  ======  ============================================
Address        Name              Access  Reset   Fields
=============  ================  ======  ======  ============================================
0x0020         FLASH_ADDRESS     RW      0       [23:0] flash byte address of the next command
0x0021         FLASH_COMMAND     WO      --      [2:0] command: 1 read, 2 page program,
                                                 3 sector erase, 4 read JEDEC ID; other values
                                                 are ignored
0x0022         FLASH_STATUS      RO,     0       [0] busy, [1] done, [2] refused (W1C),
                                 W1C             [3] rejected (W1C), [4] time-out (W1C),
                                                 [10:8] last command, [23:16] last value of
                                                 the flash's status register 1
0x0023         FLASH_ID          RO      0       [23:0] JEDEC ID from the last read ID command
0x0040-0x007F  FLASH_BUFFER      RW      --      Page buffer, 64 words
=============  ================  ======  ======  ============================================

FLASH_BUFFER word i holds page bytes 4i to 4i + 3, with byte 4i in bits [7:0].
The buffer sits in a block RAM and keeps its content across a core reset,
which does not clear it.

=========  ===================================================================
Command    Action
=========  ===================================================================
Read       Reads 256 bytes from FLASH_ADDRESS on into the buffer. The address
           may have any alignment, and the flash wraps at its end.
Page       Programs the buffer into the page at FLASH_ADDRESS[23:8]. Bits
program    [7:0] are ignored. Sends write enable first.
Sector     Erases the 4 KB sector at FLASH_ADDRESS[23:12]. Bits [11:0] are
erase      ignored. Sends write enable first.
Read ID    Reads the 3-byte JEDEC ID into FLASH_ID, the first byte sent by the
           flash (the manufacturer) in bits [23:16]. FLASH_ID changes in the
           cycle that the command ends.
=========  ===================================================================

Each command is a sequence of transfers, each one framed by CS#. Every field
is sent MSB first, and the address bytes are sent from bit 23 down. While
the flash sends, DQ0 is held low.

=============  ==============================================================
Command        Transfers after the status polls
=============  ==============================================================
Read           0x03, FLASH_ADDRESS in 3 bytes, 256 bytes from the flash
Page program   0x06, then 0x02, FLASH_ADDRESS[23:8] and 0x00, 256 bytes from
               buffer byte 0 up, then status polls
Sector erase   0x06, then 0x20, FLASH_ADDRESS[23:12] and 12 zero bits, then
               status polls
Read ID        0x9F, 3 bytes from the flash
Status poll    0x05, 1 byte from the flash (status register 1)
=============  ==============================================================

Every command first reads the flash's status register until its busy bit
(write in progress) is 0, so a command issued after a core reset waits for an
erase or program that the reset cut off inside the flash. A page program and a
sector erase then read it again until busy is 0 once more, so FLASH_STATUS
bit 0 stays 1 for the whole program or erase time. A wait that lasts more than
2^27 core cycles (1.34 s) ends the command with bit 4 set and bit 1 clear.
The wait is counted from its first status poll and judged at the end of each
poll, so a poll that ends after the limit with busy 0 still lets the command
go on, and one that reads busy ends it. Polls repeat every 0.76 us. Bits
[23:16] follow every poll. The limit is 2^N cycles, where N is the
``FLASH_TIMEOUT_BITS`` parameter of ``dpf_top`` (27 by default), which a
testbench can lower.

To run a command, write FLASH_ADDRESS, then FLASH_COMMAND, and poll
FLASH_STATUS until bit 0 is 0. Bit 1 is then 1 if the command completed. A
write of FLASH_COMMAND clears bits 1 and [10:8] takes the new command. To
program a page, write the 64 buffer words first. A write of an unlisted
command value while the controller is idle changes nothing. Bits 2, 3 and 4
stay 1 until you clear them, and a new command does not clear them.

Protection is judged on the FLASH_ADDRESS value at the FLASH_COMMAND write. A
refused command sets bit 2 in the cycle after that write and takes bits
[10:8], and bit 0 never rises. Bit 1 means that every transfer of the
command was sent and, for a program or erase, that the flash then reported
not busy. The controller
reads neither the write-enable latch nor an error flag of the flash, so read
a programmed page back to check it.

Flash accesses and other requests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Register accesses reach the flash registers one at a time, in the order of
the SPI transfers. Where a flash command and another request meet, the
outcome is fixed:

==========================================  =================================================
Meeting                                     Outcome
==========================================  =================================================
FLASH_COMMAND write while busy, including   Ignored, whatever its value. The running
the last busy cycle                         command goes on and FLASH_STATUS bit 3 is set.
FLASH_BUFFER write while busy               Ignored, bit 3 set. The buffer keeps its data.
FLASH_BUFFER read while busy                Returns 0, bit 3 set.
FLASH_ADDRESS write while busy              Taken. The running command keeps the address
                                            it started with.
FLASH_STATUS write of 1 to bit 2, 3 or 4,   The bit stays 1. The event is not lost.
and that bit's event in the same cycle
FLASH_STATUS read in the cycle that a       The read returns the value from before the
command ends                                update, busy still 1.
Core reset, or board reset, during a        The controller stops at once, raises CS# and
command                                     lowers SCK. A read or read ID is lost. The flash starts a
                                            page program only when CS# rises after a whole
                                            number of bytes, so a program cut inside a
                                            byte is dropped, and one cut between two data
                                            bytes programs the bytes sent so far. An erase
                                            starts only when its whole address was sent.
                                            A program or erase that started runs to its
                                            end inside the flash. FLASH_STATUS,
                                            FLASH_ADDRESS and FLASH_ID read 0 after the
                                            reset, and the next command waits for the
                                            flash to finish.
Lane reset, MDIO command, any other         Independent of the flash controller, in any
register access                             order.
==========================================  =================================================

A board reset also resets the flash controller, because it holds the PLL in
reset and so resets core_clk. Neither reset restarts the configuration of the
FPGA: the device reads the flash again only at power-up or when PROGRAMN is
pulsed, which this design does not do.

Timing budgets
--------------

Each budget sets the FPGA side against the other side's figures.
``scripts/io_budget.py`` recomputes every budget after each place and route,
from the routed net delays of nextpnr's report, the arcs of nextpnr's SDF, the
cells of nextpnr's routed netlist and the cell figures of the Trellis timing
database (speed grade 8). The RGMII budgets use the family data sheet's
figures at the pins for the generic DDR X1 interfaces, which include the
clock insertion, so the script checks instead that the routed I/O cells are
those interfaces. Figures marked assumed are not from the device, a run or
the specification, and you must replace them with those of the chosen parts.
The data sheet's table of external switching characteristics cannot be read
in the stored copies of the data sheet, so its four figures below are marked
assumed too, with the rows that they come from.

The routed figures below come from the four seeds of the release 1.0 run (run
6 of the run record "Full-device place and route", commit e70a76b), worst case
over the seeds, recomputed by the script of this release. The method is
described in the run record "Hold, I/O budgets and crossings of run 3".

nextpnr 0.11.1 gives the whole global clock network 0 ns, and the timing
database has no clock network figure, so the primary clock insertion delay
(from the global buffer to a register's clock pin) is missing from the SPI,
MDIO and flash budgets. ``scripts/io_budget.py`` therefore fails, and it gives
for each of these budgets the range of the missing delay within which it
fits. You can enter a vendor figure with ``--clock-insertion MIN:MAX`` or
``--usrmclk MIN:MAX``, which the table then marks assumed.

RGMII receive
~~~~~~~~~~~~~

The receive side is the generic DDR X1 receive interface with the clock
centred (GDDRX1_RX.SCLK.Centered in the technical note "ECP5 and ECP5-5G
High-Speed I/O Interface"). RXC enters on the PCLKT pin of its bank and clocks
the IDDRX1F cells through the primary clock network, and every RXD and RX_CTL
pin passes a DELAYG in its factory-set mode (``DEL_MODE("SCLK_CENTERED")``)
before its IDDRX1F. The PHYs are set to RGMII internal delay, so with an
internal delay t_d the data at the pins are valid for t_d - TskewT before each
RXC edge and for the shortest RXC half period - t_d - TskewT after it, less
the board's mismatch. The budget sets this window against the data sheet's
setup and hold at the pins.

===================================  ======================  ================================================
Figure                               Value                   Source
===================================  ======================  ================================================
PHY internal RXC delay t_d           1.6 to 2.4 ns           assumed (2 ns nominal within 20%)
TskewT                               0.5 ns either way       assumed (RGMII v2.0)
Shortest RXC half period             3.6 ns                  assumed (RGMII v2.0, 45% duty cycle)
Board mismatch of RXC and data       0.1 ns                  assumed
Setup at the pins                    0.52 ns                 assumed (family data sheet, External
                                                             Switching Characteristics,
                                                             tSU_GDDRX1_centered)
Hold at the pins                     0.52 ns                 assumed (same table, tHO_GDDRX1_centered)
===================================  ======================  ================================================

==========================  ===========  ==========================================
Budget                      Margin       Condition
==========================  ===========  ==========================================
Setup at the pins           0.48 ns      1.6 - 0.5 - 0.1 - 0.52 ns
Hold at the pins            0.08 ns      3.6 - 2.4 - 0.5 - 0.1 - 0.52 ns
Range of t_d that fits      1.12 to      every port, any seed, because no routed
                            2.48 ns      delay enters the budget
==========================  ===========  ==========================================

The hold margin is small. A PHY whose internal delay can exceed 2.48 ns, or
whose RXC duty cycle falls below 45%, breaks it, so check both against the
chosen PHY's data sheet.

The figures hold only for the cells that the data sheet describes, so the
script fails a port unless each of its five data cells is an IOLOGIC in
IDDRX1 mode, takes its pin through the input delay, shows the delay value of
``SCLK_CENTERED`` and is clocked from the global buffer of the port's own RXC.
nextpnr 0.11.1 packs the DELAYG into the I/O logic and keeps only its delay
value, 39 for ``SCLK_CENTERED`` (50 for ``SCLK_ALIGNED``), so a
``USER_DEFINED`` delay of 39 would pass the check as well. nextpnr takes a
DELAYG's ``DEL_VALUE`` over its mode, and read_slang writes the default value
of 0 on every instance, so a DELAYG in ``SCLK_CENTERED`` mode must also give
``DEL_VALUE`` as 39. Without it, the check fails on every receive cell with
delay value 0. The routed designs of run 6 have no delay cells, and their
receive cells fail the check on every port.

``scripts/check_delay_cells.py`` reads the routed configuration or the
bitstream after every place and route and fails unless all 20 inputs are in
IDDRX1 mode with the delay code of ``SCLK_CENTERED``.

Edge order
~~~~~~~~~~

The order in which IDDRX1F and ODDRX1F present the two edges of a clock cycle
was not found in the stored copies of the technical note, so every port works
in either order. IDDRX1F gives its samples in time order, Q0 before Q1, but Q0
may hold the rising sample (order 0, the order assumed in release 1.0) or the
falling sample (order 1). MAC RX forms the byte and the RX_DV and RX_ER pair
both ways, {Q1, Q0} of one cycle in order 0 and {Q0, Q1 of the cycle before}
in order 1, so that RX_DV and RX_ER always come from the rising and the
following falling sample of one RXC period. The preamble is a run of nibbles
0x5, so the first nibble 0xD forms the byte 0xD5 only in the true order. MAC
RX takes the order in which that SFD appears, at every SFD, and no byte inside
a frame changes it. RGMII_STATUS reports the order. Until the first SFD after
a receive reset the port reads in order 0, which matters only for the in-band
status of a PHY that drives different nibbles on the two edges.

On transmit, RGMII_CONTROL[0] chooses which ODDRX1F input carries the half
cycle with TXC high, TXD[3:0] and TX_EN: D0 in order 0 and D1 in order 1. TXC
is swapped with the data. MAC TX takes the bit through a two-flop synchronizer
at each frame start, so a change never splits a frame. TXC shifts by half a
period once, in the gap before the first frame after the change, and that gap
is one byte time longer, so that the PHY still counts at least 12 byte times.

RGMII transmit
~~~~~~~~~~~~~~

TXD, TX_CTL and TXC leave through ODDRX1F cells on tx_clk in the same bank,
with TXC edge-aligned to the data, which is the generic DDR X1 aligned transmit
interface (GDDRX1_TX.SCLK.Aligned). The PHY adds about 2 ns to TXC inside
itself. At the pins the data sheet bounds the data's transitions to tDIB
before and tDIA after each TXC edge, and RGMII allows TskewT either way.

===================================  ======================  ================================================
Figure                               Value                   Source
===================================  ======================  ================================================
TskewT                               0.5 ns either way       assumed (RGMII v2.0)
Data invalid before TXC              0.3 ns                  assumed (family data sheet, External
                                                             Switching Characteristics, tDIB_GDDRX1_aligned)
Data invalid after TXC               0.3 ns                  assumed (same table, tDIA_GDDRX1_aligned)
===================================  ======================  ================================================

Both sides keep 0.2 ns of margin. The script fails a port unless its six
cells are IOLOGIC cells in ODDRX1 mode without output delay, each drives its
pad, and all are clocked from one global buffer. Every port passes on the four
seeds of run 6. The transmit pins use ``SLEWRATE=FAST``, and the path from the
fabric registers into the ODDRX1F inputs is timed by nextpnr on tx_clk.

Management SPI
~~~~~~~~~~~~~~

Both ends sample on the rising SCLK edge and change their output after the
falling edge, so MOSI and MISO each have one half period of 20 ns at 25 MHz.
MISO is launched by a falling edge and captured by the master at the next
rising edge within the same 40 ns period. CS_N clears the shift logic
asynchronously, and its fall must reach every reset pin and meet the
register's reset recovery before the first rising SCLK edge reaches the
registers. The SCLK insertion delay only delays capture in the FPGA, so the
budgets for MOSI setup and for CS_N take it as 0, which is the safe bound.

====================================  ======================  =======================================
Figure                                Value                   Source
====================================  ======================  =======================================
Master clock to MOSI                  5 ns maximum            assumed
Master MISO setup                     5 ns                    assumed
Board flight, each way                1 ns                    assumed
CS_N falling to first SCLK rising     10 ns minimum           specified
SCLK, MOSI, CS_N input buffer         0.921 to 0.970 ns       timing database, LVCMOS33
SCLK pad to global buffer             0.25 ns                 nextpnr fixed arc
MOSI pad to registers                 2.822 to 3.695 ns       routed, seeds 1 to 4
CS_N pad to shift-logic resets        2.393 to 4.078 ns       routed, seeds 1 to 4
Register reset recovery (LSR setup)   0.287 ns                timing database
MISO register to pad                  2.908 to 3.253 ns       routed, with clock to output
MISO output buffer                    1.819 to 2.193 ns       timing database, LVCMOS33
====================================  ======================  =======================================

=================================  ==================  ==========================================
Budget                             Result, run 6       Condition
=================================  ==================  ==========================================
MOSI setup at the FPGA             10.506 ns margin    worst of four seeds
MOSI hold at the FPGA              fits                SCLK insertion below 22.292 ns
CS_N release before SCLK           5.836 ns margin     worst of four seeds
MISO setup at the master           fits                SCLK insertion below 6.334 ns
=================================  ==================  ==========================================

MDIO
~~~~

MDC and MDIO leave registers on core_clk, so only the skew between the two
registers counts at the PHY. The PHY's data pass through a two-flop
synchronizer, and the master takes the bit two core cycles (20 ns) after the
synchronizer's first register sampled it, at the rising MDC edge that follows
the PHY's launch by 400 ns.

====================================  ======================  =======================================
Figure                                Value                   Source
====================================  ======================  =======================================
MDIO setup and hold at the PHY        10 ns each              assumed (IEEE 802.3 clause 22)
PHY output delay after MDC rising     0 to 300 ns             assumed (IEEE 802.3 clause 22)
MDC register to pad                   3.963 to 4.234 ns       routed, with clock to output
MDIO register to pad                  3.960 to 4.281 ns       routed, with clock to output
MDIO pad to synchronizer              2.847 to 3.247 ns       routed
Output buffer, LVCMOS25               1.736 to 1.766 ns       timing database
====================================  ======================  =======================================

MDIO setup and hold at the PHY keep about 189 ns, and the PHY's bit reaches
the synchronizer with 67.9 ns in hand on the worst seed, as long as the core_clk
skew between the registers stays below those figures.

Configuration flash
~~~~~~~~~~~~~~~~~~~

The flash controller drives SCK at core_clk / 4 through USRMCLK and changes
CS#, MOSI and the falling SCK on one core_clk edge. The flash samples MOSI
20 ns after it changes, the first rising SCK follows CS# by 20 ns and the last
rising SCK leads CS# rising by 40 ns. The controller samples MISO 30 ns after
the falling SCK that launched it. nextpnr names USRMCLK's routed input PADDO,
and the script follows SCK, CS# and MOSI from their registers
(``sck_q``, ``select_n`` and ``mosi`` of ``flash_spi``) through at most one
LUT, which gates them with the core reset, to USRMCLK and the pins. The delay
from USRMCLK to the MCLK pin is in no tool or stored document, so each path
is given as the range of that delay within which it fits.

=================================  ============  ==========================================
Figure                             Value         Source
=================================  ============  ==========================================
Flash CS# setup and hold           5 ns each     assumed
Flash data in setup                2 ns          assumed
Flash data in hold                 3 ns          assumed
Flash clock low to output valid    8 ns          assumed
Flash output hold                  0 ns          assumed
Flash SCK high and low time        9 ns          assumed
Board flight, each way             1 ns          assumed
SCK register to USRMCLK            4.394 to      routed arcs and timing database,
                                   5.869 ns      seeds 1 to 4
CS# register to pad                3.850 to      routed arcs and timing database
                                   5.732 ns
MOSI register to pad               3.944 to      routed arc and timing database
                                   4.695 ns
MISO pad to sampling register      2.963 to      routed arc
                                   4.234 ns
Output and input buffers           LVCMOS33      timing database
=================================  ============  ==========================================

==========================  ==================================  ======================
Path                        Condition                           USRMCLK to MCLK that
                                                                fits, worst seed
==========================  ==================================  ======================
SCK high and low time       20 ns less the SCK path spread      any (10.064 ns margin)
                            and 9 ns
CS# setup                   20 ns + t_SCK(min) - t_CS(max) -    above -11.469 ns
                            5 ns
CS# hold                    40 ns + t_CS(min) - t_SCK(max) -    below 35.201 ns
                            5 ns
MOSI setup                  20 ns + t_SCK(min) - t_MOSI(max) -  above -15.681 ns
                            2 ns
MOSI hold                   20 ns + t_MOSI(min) - t_SCK(max) -  below 16.912 ns
                            3 ns
MISO setup at the register  30 ns - t_SCK(max) - 2 ns - 8 ns -  below 8.927 ns
                            t_MISO(max) - setup
MISO hold at the register   10 ns + t_SCK(min) + 2 ns +         above -20.447 ns
                            t_MISO(min) - hold
==========================  ==================================  ======================

Here t_SCK runs from the clock edge to USRMCLK, and the USRMCLK to MCLK delay
adds to it. t_CS, t_MOSI and t_MISO include their pin buffers. Every flash path fits for a USRMCLK to MCLK delay
from 0 to 8.927 ns, which the MISO return path sets. The core_clk skew between
the registers shortens every window by its own size, so the script judges the
paths only when both ``--usrmclk`` and ``--clock-insertion`` are given.
