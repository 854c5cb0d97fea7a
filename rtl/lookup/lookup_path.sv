// Bitmap banks, unpacker and gather

module lookup_path
  import dpf_pkg::*;
  import lookup_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        alloc_valid,
  input  logic        alloc_buffer,
  output logic [1:0]  buffers_free,

  input  logic        layout_valid,
  input  logic        layout_buffer,
  input  logic [16:0] layout_n,
  input  logic        layout_null,
  input  logic        write_valid,
  input  logic        write_buffer,
  input  logic [15:0] write_code,
  input  logic        write_bit,
  input  logic        done_valid,
  input  logic        done_buffer,
  input  logic [3:0]  done_status,

  input  logic [35:0] data_word,
  input  logic        data_valid,
  output logic        data_ready,

  output sel_item_t   sel_item,
  output logic        sel_valid,
  input  logic        sel_ready,
  output logic        retire,
  output logic        abort_open,
  output logic [15:0] abort_chunk
);

  logic              take_valid, take_buffer;
  logic              chunk_free;
  logic [1:0]        buffer_ready;
  logic [7:0]        buffer_status;
  logic [16:0]       front_entries;
  logic [3:0]        front_layout;
  logic [63:0]       front_low;
  logic              front_null;
  logic [15:0][12:0] lookup_address;
  logic [15:0]       block_bit;

  token_t            token;
  logic              token_valid;
  logic [1:0]        unpack_inflight;
  logic              space_ok, gather_empty, chunk_aborted;

  logic [35:0]       staged_word;
  logic              staged_valid, staged_ready, stage_ready;

  // Register the data stream, so that the unpacker's ready reaches only this stage
  // and the data FIFO's slots see a flop. No word is taken while rst is high.
  skid_buffer #(.WIDTH(36)) data_stage (
    .clk       (clk),
    .rst       (rst),
    .in_data   (data_word),
    .in_valid  (data_valid),
    .in_ready  (stage_ready),
    .out_data  (staged_word),
    .out_valid (staged_valid),
    .out_ready (staged_ready)
  );

  assign data_ready = stage_ready && !rst;
  assign abort_open = chunk_aborted;

  lookup_bitmap bitmap (
    .clk            (clk),
    .rst            (rst),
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
    .take_valid     (take_valid),
    .take_buffer    (take_buffer),
    .free_valid     (chunk_free),
    .buffer_ready   (buffer_ready),
    .buffer_status  (buffer_status),
    .front_entries  (front_entries),
    .front_layout   (front_layout),
    .front_low      (front_low),
    .front_null     (front_null),
    .lookup_address (lookup_address),
    .block_bit      (block_bit)
  );

  lookup_unpack unpack (
    .clk            (clk),
    .rst            (rst),
    .data_word      (staged_word),
    .data_valid     (staged_valid),
    .data_ready     (staged_ready),
    .buffer_ready   (buffer_ready),
    .buffer_status  (buffer_status),
    .front_layout   (front_layout),
    .take_valid     (take_valid),
    .take_buffer    (take_buffer),
    .gather_empty   (gather_empty),
    .space_ok       (space_ok),
    .chunk_aborted  (chunk_aborted),
    .inflight       (unpack_inflight),
    .token          (token),
    .token_valid    (token_valid)
  );

  lookup_gather gather (
    .clk             (clk),
    .rst             (rst),
    .token           (token),
    .token_valid     (token_valid),
    .unpack_inflight (unpack_inflight),
    .front_entries   (front_entries),
    .front_layout    (front_layout),
    .front_low       (front_low),
    .front_null      (front_null),
    .lookup_address  (lookup_address),
    .block_bit       (block_bit),
    .space_ok        (space_ok),
    .gather_empty    (gather_empty),
    .chunk_aborted   (chunk_aborted),
    .chunk_number    (abort_chunk),
    .chunk_free      (chunk_free),
    .retire          (retire),
    .sel_item        (sel_item),
    .sel_valid       (sel_valid),
    .sel_ready       (sel_ready)
  );

endmodule
