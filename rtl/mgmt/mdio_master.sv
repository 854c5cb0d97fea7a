// Clause 22 MDIO master

module mdio_master (
  input  logic        clk,
  input  logic        rst,
  input  logic        tick,
  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in
);

  // Bits 0 to 45 are driven on a read; the PHY drives the rest
  localparam int ADDRESS_BITS = 46;
  localparam int DATA_START   = 48;

  logic [63:0] frame;
  logic [5:0]  bit_index;
  logic        reading;
  logic        sample;
  logic        mdio_sync;

  sync2 input_sync (
    .clk (clk),
    .in  (mdio_in),
    .out (mdio_sync)
  );

  // Reset asynchronously, so that MDC falls and MDIO is released even while
  // core_clk is stopped
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      frame       <= '1;
      busy        <= 1'b0;
      mdc         <= 1'b0;
      mdio_out    <= 1'b1;
      mdio_enable <= 1'b0;
      sample      <= 1'b0;
      bit_index   <= '0;
      reading     <= 1'b0;
      read_data   <= '0;
    end else if (!busy) begin
      // Release the line one tick after the last rising edge
      if (tick) begin
        mdc         <= 1'b0;
        mdio_enable <= 1'b0;
      end

      // Load preamble, start, opcode, addresses, turnaround and data
      if (start) begin
        busy      <= 1'b1;
        reading   <= read;
        bit_index <= '0;
        sample    <= 1'b0;
        frame     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy_address,
                      register_address, 2'b10, read ? 16'hFFFF : write_data};
      end
    end else if (tick) begin
      if (!sample) begin
        // Drive the next bit while MDC is low
        mdc         <= 1'b0;
        mdio_out    <= frame[63];
        mdio_enable <= !reading || (bit_index < 6'(ADDRESS_BITS));
        sample      <= 1'b1;
      end else begin
        // Raise MDC and take the PHY's bit, launched on the previous rise
        mdc    <= 1'b1;
        sample <= 1'b0;
        frame  <= {frame[62:0], 1'b1};
        if (reading && bit_index >= 6'(DATA_START)) read_data <= {read_data[14:0], mdio_sync};
        bit_index <= bit_index + 1'b1;
        if (bit_index == 6'd63) busy <= 1'b0;
      end
    end
  end

endmodule
