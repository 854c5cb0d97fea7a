// Filter lane

module dpf_lane
  import dpf_pkg::*;
#(
  parameter int CREDIT_INTERVAL = 10_000
) (
  // RGMII pins
  input  logic         rgmii_rxc,
  input  logic         rgmii_rx_ctl,
  input  logic [3:0]   rgmii_rxd,
  output logic         rgmii_txc,
  output logic         rgmii_tx_ctl,
  output logic [3:0]   rgmii_txd,

  // Clocks and global resets
  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic         core_clk,
  input  logic         core_rst,

  // Management, core_clk
  input  logic         lane_reset_request,
  input  logic         inband_status_enable,
  input  logic         tx_order,
  input  logic [47:0]  port_mac,
  output logic         lane_in_reset,
  output logic         rx_clock_alive,
  output logic         link_up,
  output logic         rx_order_found,
  output logic         rx_order,
  output lane_status_t status,
  output lane_events_t events,
  output logic         abort_valid,
  output logic [3:0]   abort_reason,
  output logic [15:0]  abort_chunk
);

  logic        lane_rst;
  logic        parser_core_rst;
  logic        mac_rst, parser_rst, evaluator_rst, lookup_rst, return_rst;
  logic        mac_reset_ack;

  // The return framer takes the underrun pulse for the trailer status
  /* verilator lint_off UNUSEDSIGNAL */
  logic        tx_underrun;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [35:0] rx_word;
  logic        rx_valid, rx_ready;
  logic [35:0] tx_word;
  logic        tx_valid, tx_ready;

  logic [35:0] entry_word;
  logic        entry_valid, entry_ready;
  logic [35:0] data_word;
  logic        data_valid, data_ready;

  logic        alloc_valid, alloc_buffer;
  logic [1:0]  buffers_free;
  logic        retire;

  logic        layout_valid, layout_buffer, layout_null;
  logic [16:0] layout_n;
  logic        write_valid, write_buffer, write_bit;
  logic [15:0] write_code;
  logic        done_valid, done_buffer;
  logic [3:0]  done_status;

  sel_item_t   sel_item, sel_staged;
  logic        sel_valid, sel_ready;
  logic        staged_valid, staged_ready;
  logic        abort_open;
  logic [15:0] abort_open_chunk;

  logic [15:0] credit_limit;
  logic [7:0]  epoch;
  logic        synchronized;
  logic [47:0] host_mac;
  logic        credit_now;

  logic        cut_valid, cut_ready;
  logic [15:0] cut_chunk;
  logic [10:0] cut_length;
  logic        cut_held;

  logic        link_lost;
  logic        chunk_abort_valid;
  logic [3:0]  chunk_abort_reason;
  logic [15:0] chunk_abort_chunk;

  // Hold the lane in reset until every domain of the port has followed
  lane_reset_control reset_control (
    .clk             (core_clk),
    .core_rst        (core_rst),
    .request         (lane_reset_request),
    .link_up         (link_up),
    .mac_reset_ack   (mac_reset_ack),
    .lane_rst        (lane_rst),
    .link_lost       (link_lost)
  );

  assign lane_in_reset = lane_rst;

  // Give every unit its own registered copy of the lane reset, so that no one net
  // spans the lane. All copies lag lane_rst by exactly one cycle on both edges, the
  // MAC's too, so the whole lane behaves as if the request had come one cycle later.
  // The sequencer holds lane_rst until every domain has acknowledged through its
  // synchronizers, many cycles longer than the lag. Keep stops the copies from merging.
  (* keep *) always_ff @(posedge core_clk) mac_rst       <= lane_rst;
  (* keep *) always_ff @(posedge core_clk) parser_rst    <= lane_rst;
  (* keep *) always_ff @(posedge core_clk) evaluator_rst <= lane_rst;
  (* keep *) always_ff @(posedge core_clk) lookup_rst    <= lane_rst;
  (* keep *) always_ff @(posedge core_clk) return_rst    <= lane_rst;

  // Give the parser a local copy of the core reset too. It only clears the kept
  // epoch, and a core reset also holds lane_rst for far longer than the lag.
  (* keep *) always_ff @(posedge core_clk) parser_core_rst <= core_rst;

  mac_port mac (
    .rgmii_rxc            (rgmii_rxc),
    .rgmii_rx_ctl         (rgmii_rx_ctl),
    .rgmii_rxd            (rgmii_rxd),
    .rgmii_txc            (rgmii_txc),
    .rgmii_tx_ctl         (rgmii_tx_ctl),
    .rgmii_txd            (rgmii_txd),
    .tx_clk               (tx_clk),
    .tx_rst               (tx_rst),
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .lane_reset           (mac_rst),
    .lane_reset_ack       (mac_reset_ack),
    .inband_status_enable (inband_status_enable),
    .tx_order             (tx_order),
    .rx_order_found       (rx_order_found),
    .rx_order             (rx_order),
    .rx_word              (rx_word),
    .rx_valid             (rx_valid),
    .rx_ready             (rx_ready),
    .tx_word              (tx_word),
    .tx_valid             (tx_valid),
    .tx_ready             (tx_ready),
    .rx_clock_alive       (rx_clock_alive),
    .link_up              (link_up),
    .rx_frame             (events.rx_frame),
    .rx_fcs_error         (events.rx_fcs_error),
    .rx_length_error      (events.rx_length_error),
    .rx_overflow          (events.rx_overflow),
    .tx_frame             (events.tx_frame),
    .tx_underrun          (tx_underrun),
    .tx_cut_short         (events.tx_cut_short),
    .tx_reset_drop        (events.tx_reset_drop)
  );

  parser parse (
    .clk                (core_clk),
    .rst                (parser_rst),
    .core_rst           (parser_core_rst),
    .port_mac           (port_mac),
    .rx_word            (rx_word),
    .rx_valid           (rx_valid),
    .rx_ready           (rx_ready),
    .entry_word         (entry_word),
    .entry_valid        (entry_valid),
    .entry_ready        (entry_ready),
    .data_word          (data_word),
    .data_valid         (data_valid),
    .data_ready         (data_ready),
    .alloc_valid        (alloc_valid),
    .alloc_buffer       (alloc_buffer),
    .buffers_free       (buffers_free),
    .retire             (retire),
    .credit_limit       (credit_limit),
    .epoch              (epoch),
    .synchronized       (synchronized),
    .host_mac           (host_mac),
    .credit_now         (credit_now),
    .frame_dropped      (events.rx_dropped),
    .credit_violation   (events.credit_violation),
    .cut_valid          (cut_valid),
    .cut_ready          (cut_ready),
    .cut_chunk          (cut_chunk),
    .cut_length         (cut_length),
    .cut_held           (cut_held)
  );

  evaluator evaluate (
    .clk            (core_clk),
    .rst            (evaluator_rst),
    .entry_word     (entry_word),
    .entry_valid    (entry_valid),
    .entry_ready    (entry_ready),
    .layout_valid   (layout_valid),
    .layout_buffer  (layout_buffer),
    .layout_n       (layout_n),
    .layout_null    (layout_null),
    .write_valid    (write_valid),
    .write_buffer   (write_buffer),
    .write_code     (write_code),
    .write_bit      (write_bit),
    .done_valid     (done_valid),
    .done_buffer    (done_buffer),
    .done_status    (done_status)
  );

  lookup_path lookup (
    .clk            (core_clk),
    .rst            (lookup_rst),
    .alloc_valid    (alloc_valid),
    .alloc_buffer   (alloc_buffer),
    .buffers_free   (buffers_free),
    .layout_valid   (layout_valid),
    .layout_buffer  (layout_buffer),
    .layout_n       (layout_n),
    .layout_null    (layout_null),
    .write_valid    (write_valid),
    .write_buffer   (write_buffer),
    .write_code     (write_code),
    .write_bit      (write_bit),
    .done_valid     (done_valid),
    .done_buffer    (done_buffer),
    .done_status    (done_status),
    .data_word      (data_word),
    .data_valid     (data_valid),
    .data_ready     (data_ready),
    .sel_item       (sel_item),
    .sel_valid      (sel_valid),
    .sel_ready      (sel_ready),
    .retire         (retire),
    .abort_open     (abort_open),
    .abort_chunk    (abort_open_chunk)
  );

  // Register the selection stream, because the gather queue reads combinationally
  skid_buffer #(.WIDTH($bits(sel_item_t))) sel_stage (
    .clk       (core_clk),
    .rst       (return_rst),
    .in_data   (sel_item),
    .in_valid  (sel_valid),
    .in_ready  (sel_ready),
    .out_data  (sel_staged),
    .out_valid (staged_valid),
    .out_ready (staged_ready)
  );

  return_path #(.CREDIT_INTERVAL(CREDIT_INTERVAL)) transmit (
    .clk            (core_clk),
    .rst            (return_rst),
    .sel_item       (sel_staged),
    .sel_valid      (staged_valid),
    .sel_ready      (staged_ready),
    .abort_open     (abort_open),
    .abort_open_chunk (abort_open_chunk),
    .port_mac       (port_mac),
    .host_mac       (host_mac),
    .credit_limit   (credit_limit),
    .epoch          (epoch),
    .synchronized   (synchronized),
    .credit_now     (credit_now),
    .cut_valid      (cut_valid),
    .cut_ready      (cut_ready),
    .cut_chunk      (cut_chunk),
    .cut_length     (cut_length),
    .cut_held       (cut_held),
    .tx_word        (tx_word),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .tx_underrun    (tx_underrun),
    .chunk_done     (events.chunk_done),
    .chunk_aborted  (chunk_abort_valid),
    .abort_reason   (chunk_abort_reason),
    .abort_chunk    (chunk_abort_chunk)
  );

  assign events.chunk_aborted = chunk_abort_valid;

  // Report chunk aborts and link loss
  assign abort_valid  = chunk_abort_valid || link_lost;
  assign abort_reason = link_lost ? ABORT_LINK_LOST : chunk_abort_reason;
  assign abort_chunk  = link_lost ? 16'd0 : chunk_abort_chunk;

  assign status.synchronized = synchronized;
  assign status.epoch        = epoch;
  assign status.credit_limit = credit_limit;
  assign status.abort_reason = 4'd0;
  assign status.abort_chunk  = 16'd0;
  assign status.buffers_free = buffers_free;

endmodule
