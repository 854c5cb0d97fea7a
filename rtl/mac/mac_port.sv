// Per-port RGMII MAC

module mac_port
  import mac_pkg::*;
(
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        lane_reset,
  output logic        lane_reset_ack,
  input  logic        inband_status_enable,
  input  logic        tx_order,
  output logic        rx_order_found,
  output logic        rx_order,

  output logic [35:0] rx_word,
  output logic        rx_valid,
  input  logic        rx_ready,
  input  logic [35:0] tx_word,
  input  logic        tx_valid,
  output logic        tx_ready,

  output logic        rx_clock_alive,
  output logic        link_up,
  output logic        rx_frame,
  output logic        rx_fcs_error,
  output logic        rx_length_error,
  output logic        rx_overflow,
  output logic        tx_frame,
  output logic        tx_underrun,
  output logic        tx_cut_short,
  output logic        tx_reset_drop
);

  localparam int RX_DEPTH = 1024;
  localparam int RX_AW = $clog2(RX_DEPTH);
  localparam int TX_DEPTH = 512;
  localparam int TX_AW = $clog2(TX_DEPTH);

  logic rx_clk;
  assign rx_clk = rgmii_rxc;

  // ------------------------------------------------------------------
  // Reset control in core_clk

  logic       rx_reset_request, tx_reset_request;
  logic       rx_read_rst;
  logic       rx_domain_ack, tx_domain_ack;

  // These resets are also sampled as status by the other domain, which is intended
  /* verilator lint_off SYNCASYNCNET */
  logic       tx_write_rst;
  logic       rx_rst, tx_domain_rst;
  logic       rx_monitor_rst;
  /* verilator lint_on SYNCASYNCNET */
  logic       rx_in_frame;
  logic       rx_fault;
  logic       rx_drain;
  logic [3:0] core_rst_stretch;

  assign rx_fault = !rx_clock_alive;

  sync2 rx_ack_sync (.clk(core_clk), .in(rx_rst), .out(rx_domain_ack));
  sync2 tx_ack_sync (.clk(core_clk), .in(tx_domain_rst), .out(tx_domain_ack));

  // Let the parser finish a frame it has begun before the RX FIFO is reset under it
  assign rx_drain = rx_fault || rx_domain_ack;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      rx_reset_request <= 1'b1;
      tx_reset_request <= 1'b1;
      rx_read_rst      <= 1'b1;
      tx_write_rst     <= 1'b1;
      core_rst_stretch <= '1;
    end else begin
      rx_reset_request <= lane_reset || rx_fault || (rx_drain && rx_in_frame);
      tx_reset_request <= lane_reset;
      rx_read_rst      <= lane_reset || (rx_drain && !rx_in_frame);
      tx_write_rst     <= lane_reset || tx_domain_ack;
      core_rst_stretch <= {core_rst_stretch[2:0], 1'b0};
    end
  end

  assign lane_reset_ack = rx_domain_ack && rx_read_rst && tx_domain_ack && tx_write_rst;

  // ------------------------------------------------------------------
  // Receive domain

  logic [7:0] rx_data;
  logic       rx_dv, rx_er;
  logic [2:0] activity_count;
  logic       inband_link;

  reset_sync rx_monitor_reset (.clk(rx_clk), .async_rst(core_rst), .rst(rx_monitor_rst));
  reset_sync rx_reset (.clk(rx_clk), .async_rst(rx_reset_request), .rst(rx_rst));

  logic       rx_cells_order_found, rx_cells_order;

  rgmii_rx rx_cells (
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rst          (rx_rst),
    .rx_data      (rx_data),
    .rx_dv        (rx_dv),
    .rx_er        (rx_er),
    .order_found  (rx_cells_order_found),
    .order        (rx_cells_order)
  );

  // Count RXC for the activity monitor and keep the PHY's in-band link status
  always_ff @(posedge rx_clk or posedge rx_monitor_rst) begin
    if (rx_monitor_rst) begin
      activity_count <= '0;
      inband_link    <= 1'b0;
    end else begin
      activity_count <= activity_count + 1'b1;
      if (!rx_dv && !rx_er) inband_link <= rx_data[0];
    end
  end

  logic              rx_write_en;
  logic [RX_AW-1:0]  rx_write_addr;
  logic [35:0]       rx_write_data;
  logic [RX_AW:0]    rx_commit_gray, rx_read_gray;
  logic              rx_read_en;
  logic [RX_AW-1:0]  rx_read_addr;
  logic [35:0]       rx_read_data;
  logic              rx_event_good, rx_event_fcs, rx_event_length, rx_event_overflow;

  mac_rx #(.DEPTH(RX_DEPTH)) receive (
    .clk          (rx_clk),
    .rst          (rx_rst),
    .rx_data      (rx_data),
    .rx_dv        (rx_dv),
    .rx_er        (rx_er),
    .write_en     (rx_write_en),
    .write_addr   (rx_write_addr),
    .write_data   (rx_write_data),
    .commit_gray  (rx_commit_gray),
    .read_gray    (rx_read_gray),
    .frame_good   (rx_event_good),
    .fcs_error    (rx_event_fcs),
    .length_error (rx_event_length),
    .overflow     (rx_event_overflow)
  );

  mac_ram #(.WIDTH(36), .DEPTH(RX_DEPTH)) rx_ram (
    .write_clk  (rx_clk),
    .write_en   (rx_write_en),
    .write_addr (rx_write_addr),
    .write_data (rx_write_data),
    .read_clk   (core_clk),
    .read_en    (rx_read_en),
    .read_addr  (rx_read_addr),
    .read_data  (rx_read_data)
  );

  logic rx_reader_valid;

  mac_rx_reader #(.DEPTH(RX_DEPTH)) rx_reader (
    .clk         (core_clk),
    .rst         (rx_read_rst),
    .drain       (rx_drain),
    .commit_gray (rx_commit_gray),
    .read_gray   (rx_read_gray),
    .read_en     (rx_read_en),
    .read_addr   (rx_read_addr),
    .read_data   (rx_read_data),
    .word        (rx_word),
    .valid       (rx_reader_valid),
    .ready       (rx_ready),
    .in_frame    (rx_in_frame)
  );

  // Offer no new frame once the receive side is going down
  assign rx_valid = rx_reader_valid && !rx_read_rst && !lane_reset && (!rx_drain || rx_in_frame);

  // Cross the monitor toggle, the link status and the events to core_clk
  rxc_monitor monitor (
    .clk      (core_clk),
    .rst      (core_rst),
    .activity (activity_count[2]),
    .alive    (rx_clock_alive)
  );

  logic inband_link_core;
  sync2 link_sync (.clk(core_clk), .in(inband_link), .out(inband_link_core));

  // Report the receive order, and 0 from the causes of a receive reset until the domain is out of it
  logic [1:0] rx_order_core;
  logic       rx_order_hidden;
  assign rx_order_hidden = lane_reset || rx_fault || rx_domain_ack;
  sync2 #(.WIDTH(2)) order_sync (.clk(core_clk), .in({rx_cells_order, rx_cells_order_found}), .out(rx_order_core));

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      rx_order_found <= 1'b0;
      rx_order       <= 1'b0;
    end else begin
      rx_order_found <= rx_order_core[0] && !rx_order_hidden;
      rx_order       <= rx_order_core[1] && !rx_order_hidden;
    end
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) link_up <= 1'b0;
    else link_up <= rx_clock_alive && (!inband_status_enable || inband_link_core);
  end

  mac_event_sync rx_frame_sync (
    .source_clk (rx_clk), .source_rst (rx_monitor_rst), .source_pulse (rx_event_good),
    .dest_clk (core_clk), .dest_mask (core_rst_stretch[3]), .dest_pulse (rx_frame)
  );
  mac_event_sync rx_fcs_sync (
    .source_clk (rx_clk), .source_rst (rx_monitor_rst), .source_pulse (rx_event_fcs),
    .dest_clk (core_clk), .dest_mask (core_rst_stretch[3]), .dest_pulse (rx_fcs_error)
  );
  mac_event_sync rx_length_sync (
    .source_clk (rx_clk), .source_rst (rx_monitor_rst), .source_pulse (rx_event_length),
    .dest_clk (core_clk), .dest_mask (core_rst_stretch[3]), .dest_pulse (rx_length_error)
  );
  mac_event_sync rx_overflow_sync (
    .source_clk (rx_clk), .source_rst (rx_monitor_rst), .source_pulse (rx_event_overflow),
    .dest_clk (core_clk), .dest_mask (core_rst_stretch[3]), .dest_pulse (rx_overflow)
  );

  // ------------------------------------------------------------------
  // Transmit domain

  logic tx_stop;
  logic tx_hold;
  logic tx_idle;
  logic tx_write_rst_seen;
  logic tx_event_rst;

  // Bring the stop request over as a level. MAC TX samples it in many flops in the same
  // cycle, so it must change only on a tx_clk edge, never in between as a reset would.
  sync2 tx_stop_sync (.clk(tx_clk), .in(tx_reset_request), .out(tx_stop));

  reset_sync tx_event_reset (.clk(tx_clk), .async_rst(core_rst), .rst(tx_event_rst));
  sync2 tx_write_rst_sync (.clk(tx_clk), .in(tx_write_rst), .out(tx_write_rst_seen));

  // Enter reset once MAC TX has closed its frame, and leave it only after the write side has reset too
  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) tx_hold <= 1'b1;
    else tx_hold <= (tx_stop && tx_idle) || (tx_hold && !tx_write_rst_seen);
  end

  logic tx_domain_request;
  assign tx_domain_request = tx_rst || tx_hold;
  reset_sync tx_reset (.clk(tx_clk), .async_rst(tx_domain_request), .rst(tx_domain_rst));

  logic              tx_write_en;
  logic [TX_AW-1:0]  tx_write_addr;
  logic [35:0]       tx_write_data;
  logic [TX_AW:0]    tx_commit_gray, tx_read_gray;
  logic [TX_AW-1:0]  tx_read_addr;
  logic [35:0]       tx_read_data;
  logic              tx_space;
  logic [7:0]        tx_data;
  logic              tx_en;
  logic              tx_event_sent, tx_event_cut, tx_event_underrun;
  logic              tx_frame_taken;
  logic              tx_order_request, tx_cells_order;

  assign tx_ready = tx_space && !tx_write_rst && !lane_reset;

  mac_tx_writer #(.DEPTH(TX_DEPTH)) tx_writer (
    .clk         (core_clk),
    .rst         (tx_write_rst),
    .word        (tx_word),
    .push        (tx_valid && tx_ready),
    .space       (tx_space),
    .frame_taken (tx_frame_taken),
    .write_en    (tx_write_en),
    .write_addr  (tx_write_addr),
    .write_data  (tx_write_data),
    .commit_gray (tx_commit_gray),
    .read_gray   (tx_read_gray)
  );

  mac_ram #(.WIDTH(36), .DEPTH(TX_DEPTH)) tx_ram (
    .write_clk  (core_clk),
    .write_en   (tx_write_en),
    .write_addr (tx_write_addr),
    .write_data (tx_write_data),
    .read_clk   (tx_clk),
    .read_en    (1'b1),
    .read_addr  (tx_read_addr),
    .read_data  (tx_read_data)
  );

  // Bring the quasi-static edge order to tx_clk; MAC TX takes it at frame start
  sync2 order_request_sync (.clk(tx_clk), .in(tx_order), .out(tx_order_request));

  mac_tx #(.DEPTH(TX_DEPTH)) transmit (
    .clk           (tx_clk),
    .rst           (tx_domain_rst),
    .stop          (tx_stop),
    .order_request (tx_order_request),
    .commit_gray (tx_commit_gray),
    .read_gray   (tx_read_gray),
    .read_addr   (tx_read_addr),
    .read_data   (tx_read_data),
    .tx_data     (tx_data),
    .tx_en       (tx_en),
    .order       (tx_cells_order),
    .idle        (tx_idle),
    .frame_sent  (tx_event_sent),
    .frame_cut   (tx_event_cut),
    .underrun    (tx_event_underrun)
  );

  rgmii_tx tx_cells (
    .tx_clk       (tx_clk),
    .tx_data      (tx_data),
    .tx_en        (tx_en),
    .tx_er        (1'b0),
    .order        (tx_cells_order),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  mac_event_sync tx_frame_sync (
    .source_clk (tx_clk), .source_rst (tx_event_rst), .source_pulse (tx_event_sent),
    .dest_clk (core_clk), .dest_mask (core_rst_stretch[3]), .dest_pulse (tx_frame)
  );
  mac_event_sync tx_cut_sync (
    .source_clk (tx_clk), .source_rst (tx_event_rst), .source_pulse (tx_event_cut),
    .dest_clk (core_clk), .dest_mask (core_rst_stretch[3]), .dest_pulse (tx_cut_short)
  );
  mac_event_sync tx_underrun_sync (
    .source_clk (tx_clk), .source_rst (tx_event_rst), .source_pulse (tx_event_underrun),
    .dest_clk (core_clk), .dest_mask (core_rst_stretch[3]), .dest_pulse (tx_underrun)
  );

  // ------------------------------------------------------------------
  // Frames lost to a transmit-side reset

  // Count frames that MAC TX finished on the wire, good or cut, in a counter
  // that only a core reset clears, and bring it to core_clk in Gray code
  localparam int FRAME_BITS = 10;
  logic [FRAME_BITS-1:0] frames_done, frames_done_gray, frames_done_core;
  logic [FRAME_BITS-1:0] frames_taken;
  logic [FRAME_BITS-1:0] drops_owed;
  logic [3:0]            tx_settle;

  always_ff @(posedge tx_clk or posedge tx_event_rst) begin
    if (tx_event_rst) begin
      frames_done      <= '0;
      frames_done_gray <= '0;
    end else if (tx_event_sent || tx_event_cut) begin
      frames_done      <= frames_done + 1'b1;
      frames_done_gray <= FRAME_BITS'(binary_to_gray(12'(FRAME_BITS'(frames_done + 1'b1))));
    end
  end

  mac_gray_sync #(.WIDTH(FRAME_BITS)) frames_done_sync (
    .clk    (core_clk),
    .rst    (core_rst),
    .gray   (frames_done_gray),
    .binary (frames_done_core)
  );

  // Once both FIFO ends have been in reset for three cycles, MAC TX can finish
  // no more frames and its count has crossed, so every start word taken and
  // not finished was lost, including one taken in the cycles before tx_ready
  // fell. Report them one per cycle.
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      frames_taken  <= '0;
      drops_owed    <= '0;
      tx_settle     <= '0;
      tx_reset_drop <= 1'b0;
    end else begin
      tx_settle     <= {tx_settle[2:0], tx_write_rst && tx_domain_ack};
      tx_reset_drop <= drops_owed != '0;
      if (tx_settle[2] && !tx_settle[3]) begin
        frames_taken <= frames_done_core;
        drops_owed   <= drops_owed - FRAME_BITS'(drops_owed != '0) + (frames_taken - frames_done_core);
      end else begin
        if (tx_frame_taken) frames_taken <= frames_taken + 1'b1;
        if (drops_owed != '0) drops_owed <= drops_owed - 1'b1;
      end
    end
  end

endmodule
