// Selection encoder and return framer

module return_path
  import dpf_pkg::*;
#(
  parameter int CREDIT_INTERVAL = 10_000
) (
  input  logic        clk,
  input  logic        rst,

  input  sel_item_t   sel_item,
  input  logic        sel_valid,
  output logic        sel_ready,
  input  logic        abort_open,
  input  logic [15:0] abort_open_chunk,

  input  logic [47:0] port_mac,
  input  logic [47:0] host_mac,
  input  logic [15:0] credit_limit,
  input  logic [7:0]  epoch,
  input  logic        synchronized,
  input  logic        credit_now,

  input  logic        cut_valid,
  output logic        cut_ready,
  input  logic [15:0] cut_chunk,
  input  logic [10:0] cut_length,
  input  logic        cut_held,

  output logic [35:0] tx_word,
  output logic        tx_valid,
  input  logic        tx_ready,
  input  logic        tx_underrun,

  output logic        chunk_done,
  output logic        chunk_aborted,
  output logic [3:0]  abort_reason,
  output logic [15:0] abort_chunk
);

  logic [31:0] group_bytes;
  logic [2:0]  group_count;
  logic        group_last;
  logic [15:0] group_chunk;
  logic        group_cut;
  logic        group_valid;
  logic        group_ready;

  logic [31:0] framer_bytes;
  logic [2:0]  framer_count;
  logic        framer_last;
  logic [15:0] framer_chunk;
  logic        framer_cut;
  logic        framer_valid;
  logic        framer_ready;

  // The framer reports each chunk as its trailer leaves, after any transmit underrun
  /* verilator lint_off UNUSEDSIGNAL */
  logic        encoder_done;
  logic        encoder_aborted;
  logic [3:0]  encoder_reason;
  logic [15:0] encoder_chunk;
  /* verilator lint_on UNUSEDSIGNAL */

  selection_encoder encoder (
    .clk           (clk),
    .rst           (rst),
    .sel_item      (sel_item),
    .sel_valid     (sel_valid),
    .sel_ready     (sel_ready),
    .out_bytes     (group_bytes),
    .out_count     (group_count),
    .out_last      (group_last),
    .out_chunk     (group_chunk),
    .out_cut       (group_cut),
    .out_valid     (group_valid),
    .out_ready     (group_ready),
    .chunk_done    (encoder_done),
    .chunk_aborted (encoder_aborted),
    .abort_reason  (encoder_reason),
    .abort_chunk   (encoder_chunk)
  );

  // Register the groups both ways, so that the encoder's output logic and the framer's
  // take decision sit in separate cycles
  skid_buffer #(.WIDTH(53)) group_stage (
    .clk       (clk),
    .rst       (rst),
    .in_data   ({group_bytes, group_count, group_last, group_chunk, group_cut}),
    .in_valid  (group_valid),
    .in_ready  (group_ready),
    .out_data  ({framer_bytes, framer_count, framer_last, framer_chunk, framer_cut}),
    .out_valid (framer_valid),
    .out_ready (framer_ready)
  );

  return_framer #(.CREDIT_INTERVAL(CREDIT_INTERVAL)) framer (
    .clk              (clk),
    .rst              (rst),
    .in_bytes         (framer_bytes),
    .in_count         (framer_count),
    .in_last          (framer_last),
    .in_chunk         (framer_chunk),
    .in_cut           (framer_cut),
    .in_valid         (framer_valid),
    .in_ready         (framer_ready),
    .cut_valid        (cut_valid),
    .cut_ready        (cut_ready),
    .cut_chunk        (cut_chunk),
    .cut_length       (cut_length),
    .cut_held         (cut_held),
    .abort_open       (abort_open),
    .abort_open_chunk (abort_open_chunk),
    .port_mac         (port_mac),
    .host_mac         (host_mac),
    .credit_limit     (credit_limit),
    .epoch            (epoch),
    .synchronized     (synchronized),
    .credit_now       (credit_now),
    .tx_word          (tx_word),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .tx_underrun      (tx_underrun),
    .chunk_done       (chunk_done),
    .chunk_aborted    (chunk_aborted),
    .abort_reason     (abort_reason),
    .abort_chunk      (abort_chunk)
  );

endmodule
