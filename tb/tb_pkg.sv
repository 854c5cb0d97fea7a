// Testbench constants and helpers

`timescale 1ns / 1ps

package tb_pkg;

  // Management SPI commands and answers
  localparam logic [7:0] SPI_WRITE     = 8'h02;
  localparam logic [7:0] SPI_READ      = 8'h03;
  localparam logic [7:0] SPI_STATUS    = 8'h05;
  localparam logic [7:0] SPI_READY     = 8'hA5;
  localparam logic [7:0] SPI_NOT_READY = 8'h5A;

  // Register addresses and values, the only place they are written down.
  // Port n's registers sit at (n + 1) x 0x100 plus the port offset.
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CLOCK_STATUS  = 16'h0001;
  localparam logic [15:0] REG_LANE_RESET    = 16'h0002;
  localparam logic [15:0] REG_LANE_IN_RESET = 16'h0003;
  localparam logic [15:0] REG_INBAND_STATUS = 16'h0004;
  localparam logic [15:0] REG_PHY_RESET     = 16'h0005;
  localparam logic [15:0] REG_IRQ_STATUS    = 16'h0006;
  localparam logic [15:0] REG_IRQ_ENABLE    = 16'h0007;
  localparam logic [15:0] REG_MDIO_COMMAND  = 16'h0008;
  localparam logic [15:0] REG_MDIO_STATUS   = 16'h0009;
  localparam logic [15:0] REG_SCRATCH       = 16'h000A;
  localparam logic [15:0] REG_PORT_MAC_HIGH = 16'h0000;
  localparam logic [15:0] REG_PORT_MAC_LOW  = 16'h0001;
  localparam logic [15:0] REG_PORT_STATUS   = 16'h0002;
  localparam logic [15:0] REG_PORT_ABORT    = 16'h0003;
  localparam logic [15:0] REG_PORT_RGMII_CONTROL = 16'h0005;
  localparam logic [15:0] REG_PORT_RGMII_STATUS  = 16'h0006;
  localparam logic [15:0] REG_PORT_COUNTER  = 16'h0008;
  localparam int          PORT_COUNTERS     = 11;
  localparam int          COUNTER_RX_FRAMES = 0;
  localparam int          COUNTER_DROPPED   = 4;
  localparam int          COUNTER_TX_FRAMES = 5;
  localparam int          COUNTER_TX_CUT_SHORT = 9;
  localparam int          COUNTER_TX_RESET_DROPS = 10;
  localparam logic [31:0] IDENTITY          = 32'h4450_4602;
  localparam int          CLOCK_LOCK_BIT    = 0;
  localparam int          STATUS_READY_BIT  = 0;
  localparam int          STATUS_DROPPED_BIT = 1;

  // Flash controller registers and commands
  localparam logic [15:0] REG_FLASH_ADDRESS = 16'h0020;
  localparam logic [15:0] REG_FLASH_COMMAND = 16'h0021;
  localparam logic [15:0] REG_FLASH_STATUS  = 16'h0022;
  localparam logic [15:0] REG_FLASH_ID      = 16'h0023;
  localparam logic [15:0] REG_FLASH_BUFFER  = 16'h0040;
  localparam logic [2:0]  FLASH_READ        = 3'd1;
  localparam logic [2:0]  FLASH_PROGRAM     = 3'd2;
  localparam logic [2:0]  FLASH_ERASE       = 3'd3;
  localparam logic [2:0]  FLASH_READ_ID     = 3'd4;
  localparam int          FLASH_BUSY_BIT    = 0;
  localparam int          FLASH_DONE_BIT    = 1;
  localparam int          FLASH_REFUSED_BIT = 2;
  localparam int          FLASH_REJECTED_BIT = 3;
  localparam int          FLASH_TIME_OUT_BIT = 4;

  // Framing constants
  localparam logic [15:0] ETHERTYPE       = 16'h88B5;
  localparam logic [7:0]  FRAME_VERSION   = 8'd1;
  localparam logic [7:0]  TYPE_CHUNK      = 8'h01;
  localparam logic [7:0]  TYPE_START      = 8'h02;
  localparam logic [7:0]  TYPE_FLUSH      = 8'h03;
  localparam logic [7:0]  TYPE_RESULT     = 8'h81;
  localparam logic [7:0]  TYPE_CREDIT     = 8'h82;
  localparam logic [7:0]  TYPE_CUT        = 8'h83;
  localparam int          FLAG_START      = 0;
  localparam int          FLAG_END        = 1;
  localparam int          FLAG_SYNC       = 7;
  localparam int          RETURN_PAGE_MAX = 1484;
  localparam int          HEADER_BYTES    = 30;
  localparam int          CUT_HEADER_BYTES = 26;
  localparam int          TRAILER_BYTES   = 16;
  localparam logic [7:0]  TRAILER_TAG     = 8'h85;
  localparam int          STATUS_UNDERRUN = 11;

  // Advance the Ethernet CRC-32 by one byte, reflected form
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

  // Turn a Gray-coded pointer into its binary count
  function automatic logic [15:0] gray_to_count(input logic [15:0] gray);
    logic [15:0] count;
    count = gray;
    for (int shift = 1; shift < 16; shift = shift * 2) count = count ^ (count >> shift);
    return count;
  endfunction

  // Compare chunk numbers modulo 65,536 over a window of 32,768
  function automatic bit chunk_at_or_below(input logic [15:0] chunk, input logic [15:0] limit);
    logic [15:0] distance;
    distance = limit - chunk;
    return distance < 16'd32768;
  endfunction

endpackage
