// ECP5 cell models for the gate-level testbench

`timescale 1ns / 1ps

// Only the CLKOP feedback path is modelled. Output edges are placed at
// absolute times from the averaged reference period, so that a drift far
// below 1 ps per cycle still reaches the outputs.
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  localparam int AVERAGE = 16;

  realtime reference_edges [AVERAGE];
  int      reference_count = 0;
  real     reference_period = 0.0;

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // Leave LOCK unknown for the first picosecond, so that every reset synchronizer on it
  // sees an edge on its asynchronous input and starts in reset, as the device's flops do
  // after configuration. The outputs do not run in reset, so no clock edge would set them.
  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'bx;
    #0.001 LOCK = 1'b0;
  end

  // Average the reference period over the last edges
  always @(posedge CLKI) begin
    reference_edges[reference_count % AVERAGE] = $realtime;
    if (reference_count >= AVERAGE)
      reference_period = ($realtime - reference_edges[(reference_count + 1) % AVERAGE]) / (AVERAGE - 1);
    reference_count++;
    if (RST === 1'b1) LOCK = 1'b0;
    else if (reference_count > 2 * AVERAGE) LOCK = 1'b1;
  end

  always @(posedge RST) begin
    LOCK = 1'b0;
    reference_count = 0;
  end

  // Run one output at its divider from the VCO
  task automatic run_output(input int divider, input int which);
    realtime next;
    real half;
    wait (LOCK === 1'b1);
    next = $realtime;
    forever begin
      half = reference_period * CLKI_DIV * divider / (CLKFB_DIV * CLKOP_DIV) / 2.0;
      next = next + half;
      #(next - $realtime);
      case (which)
        0: CLKOP = LOCK ? !CLKOP : 1'b0;
        1: CLKOS = LOCK ? !CLKOS : 1'b0;
        2: CLKOS2 = LOCK ? !CLKOS2 : 1'b0;
        default: CLKOS3 = LOCK ? !CLKOS3 : 1'b0;
      endcase
      if (!LOCK) begin
        wait (LOCK === 1'b1);
        next = $realtime;
      end
    end
  endtask

  initial run_output(CLKOP_DIV, 0);
  initial if (CLKOS_ENABLE == "ENABLED") run_output(CLKOS_DIV, 1);
  initial if (CLKOS2_ENABLE == "ENABLED") run_output(CLKOS2_DIV, 2);
  initial if (CLKOS3_ENABLE == "ENABLED") run_output(CLKOS3_DIV, 3);

endmodule

// Select the other edge order for every DDR cell whose instance path holds
// the text of +ddr_other_order, as well as for EDGE_ORDER 1
package ecp5_cells_order;

  function automatic bit other_order(input integer edge_order, input string path);
    string pattern;
    other_order = edge_order != 0;
    if ($value$plusargs("ddr_other_order=%s", pattern) && pattern.len() > 0) begin
      for (int i = 0; i + pattern.len() <= path.len(); i++)
        if (path.substr(i, i + pattern.len() - 1) == pattern) other_order = 1'b1;
    end
  endfunction

endpackage

// The factory delay of each mode in taps of an assumed 25 ps, as nextpnr sets them
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);

  localparam integer TAPS = DEL_MODE == "SCLK_CENTERED" ? 39 :
                            DEL_MODE == "SCLK_ALIGNED"  ? 50 :
                            DEL_MODE == "SCLK_ZEROHOLD" ? 59 :
                            DEL_MODE == "ECLK_CENTERED" ? 11 :
                            DEL_MODE == "ECLK_ALIGNED"  ? 21 : DEL_VALUE;

  assign #(TAPS * 0.025) Z = A;

endmodule

// Q0 and Q1 hold the rising sample and the falling sample after it. In the
// other order Q0 holds the falling sample and Q1 the rising sample after it.
// other_order may also be set by hierarchical reference.
module IDDRX1F #(
  parameter GSR = "ENABLED",
  parameter EDGE_ORDER = 0
) (
  input  D,
  input  SCLK,
  input  RST,
  output reg Q0,
  output reg Q1
);

  reg other_order;
  reg rise_sample;
  reg fall_sample;

  initial other_order = ecp5_cells_order::other_order(EDGE_ORDER, $sformatf("%m"));

  always @(negedge SCLK) fall_sample <= D;

  always @(posedge SCLK) begin
    rise_sample <= D;
    if (other_order) begin
      Q0 <= fall_sample;
      Q1 <= D;
    end else begin
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end
  end

endmodule

// D0 drives the high phase of SCLK and D1 the low phase, or the other way
// round in the other order
module ODDRX1F #(
  parameter GSR = "ENABLED",
  parameter EDGE_ORDER = 0
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg other_order;
  reg first;
  reg second;

  initial other_order = ecp5_cells_order::other_order(EDGE_ORDER, $sformatf("%m"));

  always @(posedge SCLK) begin
    first <= D0;
    second <= D1;
  end

  assign Q = (SCLK ^ other_order) ? first : second;

endmodule

// Block RAM with the bit layout of the 18-bit word: widths of 4 bits and
// less use the 16 data bits, 9 and 18 the parity bits too, and a 36-bit word
// is a pair of 18-bit words with port B's pins as the upper half.
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0,
  parameter INIT_DATA = "STATIC"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
  input  ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
  input  ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  reg [17:0] memory [0:1023];
  reg [17:0] out_a = 18'd0;
  reg [17:0] out_b = 18'd0;

  wire [17:0] in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                           ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                           ADB3, ADB2, ADB1, ADB0};
  wire clock_a = (CLKAMUX == "INV") ? !CLKA : CLKA;
  wire clock_b = (CLKBMUX == "INV") ? !CLKB : CLKB;
  wire select_a = ({CSA2, CSA1, CSA0} == chip_select(CSDECODE_A));
  wire select_b = ({CSB2, CSB1, CSB0} == chip_select(CSDECODE_B));

  // Take the chip select value from a "0bXYZ" string
  function automatic [2:0] chip_select(input [39:0] text);
    chip_select = {text[16], text[8], text[0]};
  endfunction

  // Refuse the output register, which this model lacks
  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD %m: output register mode %s/%s is not modelled", REGMODE_A, REGMODE_B);
  end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  function automatic [319:0] initval(input integer index);
    case (index)
      0: initval = INITVAL_00;
      1: initval = INITVAL_01;
      2: initval = INITVAL_02;
      3: initval = INITVAL_03;
      4: initval = INITVAL_04;
      5: initval = INITVAL_05;
      6: initval = INITVAL_06;
      7: initval = INITVAL_07;
      8: initval = INITVAL_08;
      9: initval = INITVAL_09;
      10: initval = INITVAL_0A;
      11: initval = INITVAL_0B;
      12: initval = INITVAL_0C;
      13: initval = INITVAL_0D;
      14: initval = INITVAL_0E;
      15: initval = INITVAL_0F;
      16: initval = INITVAL_10;
      17: initval = INITVAL_11;
      18: initval = INITVAL_12;
      19: initval = INITVAL_13;
      20: initval = INITVAL_14;
      21: initval = INITVAL_15;
      22: initval = INITVAL_16;
      23: initval = INITVAL_17;
      24: initval = INITVAL_18;
      25: initval = INITVAL_19;
      26: initval = INITVAL_1A;
      27: initval = INITVAL_1B;
      28: initval = INITVAL_1C;
      29: initval = INITVAL_1D;
      30: initval = INITVAL_1E;
      31: initval = INITVAL_1F;
      32: initval = INITVAL_20;
      33: initval = INITVAL_21;
      34: initval = INITVAL_22;
      35: initval = INITVAL_23;
      36: initval = INITVAL_24;
      37: initval = INITVAL_25;
      38: initval = INITVAL_26;
      39: initval = INITVAL_27;
      40: initval = INITVAL_28;
      41: initval = INITVAL_29;
      42: initval = INITVAL_2A;
      43: initval = INITVAL_2B;
      44: initval = INITVAL_2C;
      45: initval = INITVAL_2D;
      46: initval = INITVAL_2E;
      47: initval = INITVAL_2F;
      48: initval = INITVAL_30;
      49: initval = INITVAL_31;
      50: initval = INITVAL_32;
      51: initval = INITVAL_33;
      52: initval = INITVAL_34;
      53: initval = INITVAL_35;
      54: initval = INITVAL_36;
      55: initval = INITVAL_37;
      56: initval = INITVAL_38;
      57: initval = INITVAL_39;
      58: initval = INITVAL_3A;
      59: initval = INITVAL_3B;
      60: initval = INITVAL_3C;
      61: initval = INITVAL_3D;
      62: initval = INITVAL_3E;
      63: initval = INITVAL_3F;
      default: initval = 320'h0;
    endcase
  endfunction

  // Load the initial contents
  initial begin : load
    reg [319:0] slice;
    for (int row = 0; row < 64; row++) begin
      slice = initval(row);
      for (int i = 0; i < 16; i++) memory[row * 16 + i] = slice[i * 20 +: 18];
    end
  end

  // Map a data bit of the narrow modes onto the 18-bit word
  function automatic integer data_bit(input integer index);
    data_bit = index < 8 ? index : index + 1;
  endfunction

  // Read the word at an address for a width, lower 18 bits of the pair for 36
  function automatic [35:0] read_word(input integer width, input [13:0] address);
    reg [17:0] word;
    integer base;
    read_word = 36'd0;
    case (width)
      36: read_word = {memory[{address[13:5], 1'b1}], memory[{address[13:5], 1'b0}]};
      18: read_word = {18'd0, memory[address[13:4]]};
      9: begin
        word = memory[address[13:4]];
        read_word = address[3] ? word[17:9] : word[8:0];
      end
      default: begin
        word = memory[address[13:4]];
        base = (address[3:0] / width) * width;
        for (int i = 0; i < width; i++) read_word[i] = word[data_bit(base + i)];
      end
    endcase
  endfunction

  // Write with byte enables in the low address bits for 18 and 36. The
  // memory is written after the edge, so a read on the other port in the
  // same time step returns the old word, as the RTL memory model does.
  task automatic write_word(input integer width, input [13:0] address, input [35:0] data);
    reg [17:0] word;
    integer base;
    case (width)
      36: begin
        word = memory[{address[13:5], 1'b0}];
        if (address[0]) word[8:0] = data[8:0];
        if (address[1]) word[17:9] = data[17:9];
        memory[{address[13:5], 1'b0}] <= word;
        word = memory[{address[13:5], 1'b1}];
        if (address[2]) word[8:0] = data[26:18];
        if (address[3]) word[17:9] = data[35:27];
        memory[{address[13:5], 1'b1}] <= word;
      end
      18: begin
        word = memory[address[13:4]];
        if (address[0]) word[8:0] = data[8:0];
        if (address[1]) word[17:9] = data[17:9];
        memory[address[13:4]] <= word;
      end
      9: begin
        word = memory[address[13:4]];
        if (address[3]) word[17:9] = data[8:0];
        else word[8:0] = data[8:0];
        memory[address[13:4]] <= word;
      end
      default: begin
        word = memory[address[13:4]];
        base = (address[3:0] / width) * width;
        for (int i = 0; i < width; i++) word[data_bit(base + i)] = data[i];
        memory[address[13:4]] <= word;
      end
    endcase
  endtask

  // Port A, and the write half of a 36-bit pair
  always @(posedge clock_a) begin
    if (CEA && select_a) begin
      if (WEA) begin
        if (WRITEMODE_A == "READBEFOREWRITE") out_a <= read_word(DATA_WIDTH_A, address_a);
        write_word(DATA_WIDTH_A, address_a, {in_b, in_a});
        if (WRITEMODE_A == "WRITETHROUGH") out_a <= in_a;
      end else if (DATA_WIDTH_A != 36) begin
        out_a <= read_word(DATA_WIDTH_A, address_a);
      end
    end
    if (RSTA && DATA_WIDTH_B != 36) out_a <= 18'd0;
  end

  // Port B, and the read half of a 36-bit pair
  always @(posedge clock_b) begin
    if (CEB && select_b) begin
      if (WEB && DATA_WIDTH_B != 36) begin
        if (WRITEMODE_B == "READBEFOREWRITE") out_b <= read_word(DATA_WIDTH_B, address_b);
        write_word(DATA_WIDTH_B, address_b, {18'd0, in_b});
        if (WRITEMODE_B == "WRITETHROUGH") out_b <= in_b;
      end else if (DATA_WIDTH_B == 36) begin
        {out_b, out_a} <= read_word(36, address_b);
      end else begin
        out_b <= read_word(DATA_WIDTH_B, address_b);
      end
    end
    if (RSTB) begin
      out_b <= 18'd0;
      if (DATA_WIDTH_B == 36) out_a <= 18'd0;
    end
  end

  // Clear the outputs at once in asynchronous reset mode
  always @(posedge RSTA) if (RESETMODE == "ASYNC" && DATA_WIDTH_B != 36) out_a <= 18'd0;

  always @(posedge RSTB) begin
    if (RESETMODE == "ASYNC") begin
      out_b <= 18'd0;
      if (DATA_WIDTH_B == 36) out_a <= 18'd0;
    end
  end

endmodule

// Flip-flop of the yosys library without its generate blocks, which make
// Icarus take 19 minutes instead of about one to elaborate the netlist's
// 27,000 flip-flops.
// The runner reads the library without its own TRELLIS_FF, and the cell check
// compares the two under random inputs with unknown values.
module TRELLIS_FF (
  input      CLK,
  input      LSR,
  input      CE,
  input      DI,
  input      M,
  output reg Q
);

  parameter GSR = "ENABLED";
  parameter [127:0] CEMUX = "1";
  parameter CLKMUX = "CLK";
  parameter LSRMUX = "LSR";
  parameter SRMODE = "LSR_OVER_CE";
  parameter REGSET = "RESET";
  parameter [127:0] LSRMODE = "LSR";

  localparam [0:0] SET_VALUE = (REGSET == "SET") ? 1'b1 : 1'b0;

  wire muxce = (CEMUX == "1") ? 1'b1 : (CEMUX == "0") ? 1'b0 : (CEMUX == "INV") ? ~CE : CE;
  wire muxlsr = (LSRMUX == "INV") ? ~LSR : LSR;
  wire muxclk = (CLKMUX == "INV") ? ~CLK : CLK;
  wire srval = (LSRMODE == "PRLD") ? M : SET_VALUE;
  wire async_lsr = (SRMODE == "ASYNC") ? muxlsr : 1'b0;

  initial Q = (LSRMODE == "PRLD") ? M : SET_VALUE;

  // Set or reset wins over the clock enable in both modes
  always @(posedge muxclk, posedge async_lsr)
    if (muxlsr)
      Q <= srval;
    else if (muxce)
      Q <= DI;

endmodule

module USRMCLK (
  input USRMCLKI,
  input USRMCLKTS
);
endmodule

// Tristate buffer that synth_ecp5 leaves for the bidirectional pins
module \$_TBUF_ (
  input  A,
  input  E,
  output Y
);

  assign Y = E ? A : 1'bz;

endmodule

`ifdef ECP5_CELLS_CHECK

// DP16KD with its pins gathered into vectors
module ecp5_cells_bram #(
  parameter WIDTH_A = 1,
  parameter WIDTH_B = 1,
  parameter WRITEMODE = "NORMAL"
) (
  input         clock,
  input  [13:0] address_a,
  input  [17:0] data_a,
  input         enable_a,
  input         write_a,
  input  [13:0] address_b,
  input  [17:0] data_b,
  input         enable_b,
  output [17:0] out_a,
  output [17:0] out_b
);

  DP16KD #(
    .DATA_WIDTH_A(WIDTH_A), .DATA_WIDTH_B(WIDTH_B), .WRITEMODE_A(WRITEMODE),
    .WRITEMODE_B(WRITEMODE), .RESETMODE("ASYNC")
  ) ram (
    .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
    .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]),
    .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
    .ADA1(address_a[1]), .ADA0(address_a[0]),
    .DIA17(data_a[17]), .DIA16(data_a[16]), .DIA15(data_a[15]), .DIA14(data_a[14]),
    .DIA13(data_a[13]), .DIA12(data_a[12]), .DIA11(data_a[11]), .DIA10(data_a[10]),
    .DIA9(data_a[9]), .DIA8(data_a[8]), .DIA7(data_a[7]), .DIA6(data_a[6]), .DIA5(data_a[5]),
    .DIA4(data_a[4]), .DIA3(data_a[3]), .DIA2(data_a[2]), .DIA1(data_a[1]), .DIA0(data_a[0]),
    .CEA(enable_a), .OCEA(1'b1), .CLKA(clock), .WEA(write_a), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(out_a[17]), .DOA16(out_a[16]), .DOA15(out_a[15]), .DOA14(out_a[14]),
    .DOA13(out_a[13]), .DOA12(out_a[12]), .DOA11(out_a[11]), .DOA10(out_a[10]),
    .DOA9(out_a[9]), .DOA8(out_a[8]), .DOA7(out_a[7]), .DOA6(out_a[6]), .DOA5(out_a[5]),
    .DOA4(out_a[4]), .DOA3(out_a[3]), .DOA2(out_a[2]), .DOA1(out_a[1]), .DOA0(out_a[0]),
    .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
    .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]),
    .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
    .ADB1(address_b[1]), .ADB0(address_b[0]),
    .DIB17(data_b[17]), .DIB16(data_b[16]), .DIB15(data_b[15]), .DIB14(data_b[14]),
    .DIB13(data_b[13]), .DIB12(data_b[12]), .DIB11(data_b[11]), .DIB10(data_b[10]),
    .DIB9(data_b[9]), .DIB8(data_b[8]), .DIB7(data_b[7]), .DIB6(data_b[6]), .DIB5(data_b[5]),
    .DIB4(data_b[4]), .DIB3(data_b[3]), .DIB2(data_b[2]), .DIB1(data_b[1]), .DIB0(data_b[0]),
    .CEB(enable_b), .OCEB(1'b1), .CLKB(clock), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(out_b[17]), .DOB16(out_b[16]), .DOB15(out_b[15]), .DOB14(out_b[14]),
    .DOB13(out_b[13]), .DOB12(out_b[12]), .DOB11(out_b[11]), .DOB10(out_b[10]),
    .DOB9(out_b[9]), .DOB8(out_b[8]), .DOB7(out_b[7]), .DOB6(out_b[6]), .DOB5(out_b[5]),
    .DOB4(out_b[4]), .DOB3(out_b[3]), .DOB2(out_b[2]), .DOB1(out_b[1]), .DOB0(out_b[0])
  );

endmodule

// Directed check of the block RAM and flip-flop models. The 16K x 1 and
// 512 x 36 blocks are wired as yosys maps ram_sdp, and gate_bit and
// gate_word are those two ram_sdp shapes synthesized by synth_ecp5.
module ecp5_cells_check;

  reg clock = 1'b0;
  always #5 clock = !clock;

  integer errors = 0;
  integer checks = 0;

  task automatic check(input [8*48-1:0] what, input integer address, input [35:0] got,
                       input [35:0] expected);
    checks = checks + 1;
    if (got !== expected) begin
      errors = errors + 1;
      if (errors <= 20)
        $display("FAIL %0s at address %0d: read %h, expected %h", what, address, got, expected);
    end
  endtask

  // 16K x 1 with the bit address on AD13..AD0
  reg  [13:0] bit_write_address = 14'd0;
  reg  [13:0] bit_read_address = 14'd0;
  reg         bit_data = 1'b0;
  reg         bit_write = 1'b0;
  reg         bit_read = 1'b0;
  wire [17:0] bit_out;
  wire [17:0] bit_unused;

  ecp5_cells_bram #(.WIDTH_A(1), .WIDTH_B(1), .WRITEMODE("READBEFOREWRITE")) bit_ram (
    .clock(clock), .address_a(bit_write_address), .data_a({17'd0, bit_data}), .enable_a(1'b1),
    .write_a(bit_write), .address_b(bit_read_address), .data_b(18'd0), .enable_b(bit_read),
    .out_a(bit_unused), .out_b(bit_out)
  );

  // 512 x 36 with the word address on AD13..AD5 and byte enables on ADA3..ADA0
  reg  [8:0]  word_write_address = 9'd0;
  reg  [8:0]  word_read_address = 9'd0;
  reg  [3:0]  word_enables = 4'd0;
  reg  [35:0] word_data = 36'd0;
  reg         word_read = 1'b0;
  wire [35:0] word_out;

  ecp5_cells_bram #(.WIDTH_A(36), .WIDTH_B(36)) word_ram (
    .clock(clock), .address_a({word_write_address, 1'b0, word_enables}),
    .data_a(word_data[17:0]), .enable_a(1'b1), .write_a(1'b1),
    .address_b({word_read_address, 5'd0}), .data_b(word_data[35:18]), .enable_b(word_read),
    .out_a(word_out[17:0]), .out_b(word_out[35:18])
  );

  // Synthesized ram_sdp beside the RTL, with reads that meet writes
  reg         write_en = 1'b0;
  reg         read_en = 1'b0;
  reg  [13:0] write_addr = 14'd0;
  reg  [13:0] read_addr = 14'd0;
  reg  [35:0] write_data = 36'd0;
  wire        gate_bit_data;
  wire        rtl_bit_data;
  wire [35:0] gate_word_data;
  wire [35:0] rtl_word_data;

  gate_bit gate_bit_ram (
    .clk(clock), .write_en(write_en), .write_addr(write_addr), .write_data(write_data[0]),
    .read_en(read_en), .read_addr(read_addr), .read_data(gate_bit_data)
  );

  ram_sdp #(.WIDTH(1), .DEPTH(16384)) rtl_bit_ram (
    .clk(clock), .write_en(write_en), .write_addr(write_addr), .write_data(write_data[0]),
    .read_en(read_en), .read_addr(read_addr), .read_data(rtl_bit_data)
  );

  gate_word gate_word_ram (
    .clk(clock), .write_en(write_en), .write_addr(write_addr[8:0]), .write_data(write_data),
    .read_en(read_en), .read_addr(read_addr[8:0]), .read_data(gate_word_data)
  );

  ram_sdp #(.WIDTH(36), .DEPTH(512)) rtl_word_ram (
    .clk(clock), .write_en(write_en), .write_addr(write_addr[8:0]), .write_data(write_data),
    .read_en(read_en), .read_addr(read_addr[8:0]), .read_data(rtl_word_data)
  );

  // Flip-flop model beside the library's, in every mode yosys can emit
  reg ff_clock = 1'b0;
  reg ff_reset = 1'b0;
  reg ff_enable = 1'b0;
  reg ff_data = 1'b0;
  reg ff_preload = 1'b0;
  wire [47:0] ff_model;
  wire [47:0] ff_library;

  for (genvar mode = 0; mode < 48; mode++) begin : flop
    localparam [127:0] CE_MUX = (mode % 3 == 0) ? "1" : (mode % 3 == 1) ? "CE" : "INV";
    localparam CLK_MUX = ((mode / 3) % 2 == 0) ? "CLK" : "INV";
    localparam LSR_MUX = ((mode / 6) % 2 == 0) ? "LSR" : "INV";
    localparam SR_MODE = ((mode / 12) % 2 == 0) ? "LSR_OVER_CE" : "ASYNC";
    localparam REG_SET = ((mode / 24) % 2 == 0) ? "RESET" : "SET";

    TRELLIS_FF #(.CEMUX(CE_MUX), .CLKMUX(CLK_MUX), .LSRMUX(LSR_MUX), .SRMODE(SR_MODE),
                 .REGSET(REG_SET)) model (
      .CLK(ff_clock), .LSR(ff_reset), .CE(ff_enable), .DI(ff_data), .M(ff_preload),
      .Q(ff_model[mode])
    );

    TRELLIS_FF_LIBRARY #(.CEMUX(CE_MUX), .CLKMUX(CLK_MUX), .LSRMUX(LSR_MUX), .SRMODE(SR_MODE),
                         .REGSET(REG_SET)) reference (
      .CLK(ff_clock), .LSR(ff_reset), .CE(ff_enable), .DI(ff_data), .M(ff_preload),
      .Q(ff_library[mode])
    );
  end

  function automatic bit_pattern(input integer address, input integer seed);
    reg [31:0] mixed;
    begin
      mixed = address * 32'h9E3779B1 ^ seed;
      bit_pattern = ^mixed;
    end
  endfunction

  function automatic [35:0] word_pattern(input integer address, input integer seed);
    word_pattern = {address[3:0], address * 32'h85EB_CA6B} ^ {seed[3:0], seed * 32'h9E37_79B1};
  endfunction

  // Write every bit address, then read every one back
  task automatic sweep_bits(input integer seed);
    integer address;
    begin
      for (address = 0; address < 16384; address = address + 1) begin
        @(negedge clock);
        bit_write = 1'b1;
        bit_write_address = address;
        bit_data = bit_pattern(address, seed);
      end
      @(negedge clock);
      bit_write = 1'b0;
      bit_read = 1'b1;
      for (address = 0; address < 16384; address = address + 1) begin
        bit_read_address = address;
        @(negedge clock);
        check("16K x 1", address, {35'd0, bit_out[0]}, {35'd0, bit_pattern(address, seed)});
      end
      bit_read = 1'b0;
    end
  endtask

  // Set the address of one address pin and read every single-pin address
  task automatic walk_bits();
    integer pin;
    integer other;
    begin
      for (pin = 0; pin < 14; pin = pin + 1) begin
        @(negedge clock);
        bit_write = 1'b1;
        bit_write_address = 14'd0;
        bit_data = 1'b0;
        for (other = 0; other < 14; other = other + 1) begin
          @(negedge clock);
          bit_write_address = 14'd1 << other;
          bit_data = (other == pin);
        end
        @(negedge clock);
        bit_write = 1'b0;
        bit_read = 1'b1;
        for (other = -1; other < 14; other = other + 1) begin
          bit_read_address = (other < 0) ? 14'd0 : 14'd1 << other;
          @(negedge clock);
          check("16K x 1 with one address pin set", bit_read_address, {35'd0, bit_out[0]},
                {35'd0, other == pin});
        end
        bit_read = 1'b0;
      end
    end
  endtask

  // Write every word, then read every one back
  task automatic sweep_words(input integer seed);
    integer address;
    begin
      for (address = 0; address < 512; address = address + 1) begin
        @(negedge clock);
        word_enables = 4'hF;
        word_write_address = address;
        word_data = word_pattern(address, seed);
      end
      @(negedge clock);
      word_enables = 4'h0;
      word_read = 1'b1;
      for (address = 0; address < 512; address = address + 1) begin
        word_read_address = address;
        @(negedge clock);
        check("512 x 36", address, word_out, word_pattern(address, seed));
      end
      word_read = 1'b0;
    end
  endtask

  // Invert one 9-bit byte at a time and check that the others hold
  task automatic byte_enables(input integer seed);
    integer address;
    integer lane;
    reg [35:0] expected;
    begin
      for (address = 0; address < 512; address = address + 37) begin
        expected = word_pattern(address, seed);
        for (lane = 0; lane < 4; lane = lane + 1) begin
          @(negedge clock);
          word_enables = 4'd1 << lane;
          word_write_address = address;
          word_data = ~expected;
          expected[9 * lane +: 9] = ~expected[9 * lane +: 9];
          @(negedge clock);
          word_enables = 4'h0;
          word_read = 1'b1;
          word_read_address = address;
          @(negedge clock);
          word_read = 1'b0;
          check("512 x 36 after one byte enable", address, word_out, expected);
        end
      end
    end
  endtask

  // Drive both netlists and the RTL, with half the traffic on 16 addresses.
  // A word the RTL never wrote reads unknown there and zero in the block RAM.
  task automatic random_traffic(input integer cycles);
    integer cycle;
    begin
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        @(negedge clock);
        if (!$isunknown(rtl_bit_data))
          check("synthesized 16K x 1", read_addr, {35'd0, gate_bit_data}, {35'd0, rtl_bit_data});
        if (!$isunknown(rtl_word_data))
          check("synthesized 512 x 36", read_addr, gate_word_data, rtl_word_data);
        write_en = ($urandom % 3) != 0;
        read_en = ($urandom % 4) != 0;
        write_addr = $urandom;
        read_addr = ($urandom % 3 == 0) ? write_addr : $urandom;
        if (cycle % 1000 < 500) begin
          write_addr[13:4] = 10'd0;
          read_addr[13:4] = 10'd0;
        end
        write_data = {$urandom, $urandom};
      end
    end
  endtask

  // Toggle the flip-flop inputs, unknown values included, and compare
  function automatic random_level();
    integer draw;
    begin
      draw = $urandom % 8;
      random_level = (draw == 0) ? 1'bx : draw[0];
    end
  endfunction

  task automatic flop_traffic(input integer steps);
    integer step;
    begin
      for (step = 0; step < steps; step = step + 1) begin
        case ($urandom % 5)
          0: ff_clock = random_level();
          1: ff_reset = random_level();
          2: ff_enable = random_level();
          3: ff_data = random_level();
          default: ff_preload = random_level();
        endcase
        #1;
        check("TRELLIS_FF against the library", step, {12'd0, ff_model[47:24]},
              {12'd0, ff_library[47:24]});
        check("TRELLIS_FF against the library", step, {12'd0, ff_model[23:0]},
              {12'd0, ff_library[23:0]});
      end
    end
  endtask

  initial begin
    $display("cell check: 16K x 1, every address twice");
    sweep_bits(1);
    sweep_bits(2);
    $display("cell check: 16K x 1, one address pin at a time");
    walk_bits();
    $display("cell check: 512 x 36, every word twice");
    sweep_words(1);
    sweep_words(2);
    $display("cell check: 512 x 36, byte enables");
    byte_enables(2);
    $display("cell check: synthesized ram_sdp at 16K x 1 and 512 x 36 against the RTL");
    random_traffic(20000);
    $display("cell check: TRELLIS_FF in 48 modes against the library");
    flop_traffic(100000);
    $display("cell check: %0d checks, %0d failures", checks, errors);
    if (errors == 0) $display("CELL CHECK PASS");
    else $display("CELL CHECK FAIL");
    $finish;
  end

endmodule

`endif
