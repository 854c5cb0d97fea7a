// Parser unit testbench

`timescale 1ns / 1ps

module tb_parser;
  import dpf_pkg::*;

  localparam logic [47:0] PORT_MAC = 48'h02_00_5E_10_20_30;
  localparam logic [47:0] HOST_MAC = 48'h02_AA_BB_CC_DD_EE;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        core_rst = 1'b1;
  logic [35:0] rx_word;
  logic        rx_valid;
  logic        rx_ready;
  logic [35:0] entry_word;
  logic        entry_valid;
  logic        entry_ready;
  logic [35:0] data_word;
  logic        data_valid;
  logic        data_ready;
  logic        alloc_valid;
  logic        alloc_buffer;
  logic [1:0]  buffers_free;
  logic        retire;
  logic [15:0] credit_limit;
  logic [7:0]  epoch;
  logic        synchronized;
  logic [47:0] host_mac;
  logic        credit_now;
  logic        frame_dropped;
  logic        credit_violation;
  logic        cut_valid;
  logic        cut_ready;
  logic [15:0] cut_chunk;
  logic [10:0] cut_length;
  logic        cut_held;

  always #5 clk = ~clk;

  parser dut (
    .clk              (clk),
    .rst              (rst),
    .core_rst         (core_rst),
    .port_mac         (PORT_MAC),
    .rx_word          (rx_word),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .entry_word       (entry_word),
    .entry_valid      (entry_valid),
    .entry_ready      (entry_ready),
    .data_word        (data_word),
    .data_valid       (data_valid),
    .data_ready       (data_ready),
    .alloc_valid      (alloc_valid),
    .alloc_buffer     (alloc_buffer),
    .buffers_free     (buffers_free),
    .retire           (retire),
    .credit_limit     (credit_limit),
    .epoch            (epoch),
    .synchronized     (synchronized),
    .host_mac         (host_mac),
    .credit_now       (credit_now),
    .frame_dropped    (frame_dropped),
    .credit_violation (credit_violation),
    .cut_valid        (cut_valid),
    .cut_ready        (cut_ready),
    .cut_chunk        (cut_chunk),
    .cut_length       (cut_length),
    .cut_held         (cut_held)
  );

  int errors = 0;
  int checks = 0;
  string test_name = "";

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s: %s at %0t", test_name, message, $time);
  endtask

  task automatic expect_equal(input string what, input longint got, input longint want);
    checks++;
    if (got != want) fail($sformatf("%s is %0h, expected %0h", what, got, want));
  endtask

  // RX FIFO model, words presented in order with optional gaps
  logic [35:0] rx_queue[$];
  int rx_gap_percent = 0;
  logic rx_hold;

  // Idle words are random unless +poison=0
  `include "idle_poison.svh"

  // Present the head word between clock edges
  always @(posedge clk) if (rx_valid && rx_ready) void'(rx_queue.pop_front());
  always @(negedge clk) begin
    rx_hold  = ($urandom_range(99) < rx_gap_percent);
    rx_valid = rx_queue.size() != 0 && !rx_hold;
    rx_word  = 36'd0;
    if (rx_queue.size() != 0) rx_word = rx_queue[0];
    if (!rx_valid && poison != 0) begin
      rx_word = 36'(poison_draw());
      poisoned++;
    end
  end

  // Refuse every RX word while either reset is high
  always @(posedge clk) begin
    if (rst || core_rst) begin
      checks++;
      if (rx_ready) fail("rx_ready is 1 during reset");
    end
  end

  // Consumers with random stalls
  int entry_stall_percent = 0;
  int data_stall_percent = 0;
  always @(posedge clk) begin
    entry_ready <= ($urandom_range(99) >= entry_stall_percent);
    data_ready  <= ($urandom_range(99) >= data_stall_percent);
  end

  bit cut_check = 1'b0;

  // Expected streams, bytes flattened to one item each
  logic [35:0] entry_expect[$];
  logic [35:0] data_expect[$];

  function automatic logic [35:0] byte_item(input logic [7:0] value);
    return {TAG_BYTES, 2'b00, 24'd0, value};
  endfunction

  function automatic logic [35:0] control(input logic [3:0] opcode, input logic [27:0] fields);
    return {TAG_CONTROL, 2'b00, opcode, fields};
  endfunction

  function automatic int expected_size(input string name);
    return (name == "entry") ? entry_expect.size() : data_expect.size();
  endfunction

  function automatic logic [35:0] expected_front(input string name);
    return (name == "entry") ? entry_expect[0] : data_expect[0];
  endfunction

  task automatic expected_pop(input string name);
    if (name == "entry") void'(entry_expect.pop_front());
    else void'(data_expect.pop_front());
  endtask

  task automatic check_stream(input string name, input logic [35:0] word);
    int count;
    if (word[35:34] == TAG_BYTES) begin
      count = int'(word[33:32]) + 1;
      for (int i = 0; i < 4; i++) begin
        if (i < count) begin
          checks++;
          if (expected_size(name) == 0) fail($sformatf("%s byte %02h not expected", name, word[8*i +: 8]));
          else if (expected_front(name) != byte_item(word[8*i +: 8]))
            fail($sformatf("%s byte %02h, expected item %09h", name, word[8*i +: 8], expected_front(name)));
          if (expected_size(name) != 0) expected_pop(name);
        end else if (word[8*i +: 8] != 8'd0) begin
          fail($sformatf("%s lane %0d above the byte count is not 0", name, i));
        end
      end
    end else begin
      checks++;
      if (expected_size(name) == 0) fail($sformatf("%s word %09h not expected", name, word));
      else if (expected_front(name) != word) fail($sformatf("%s word %09h, expected %09h", name, word, expected_front(name)));
      if (expected_size(name) != 0) expected_pop(name);
    end
  endtask

  bit check_enable = 1'b1;
  always @(posedge clk) begin
    if (!rst && !core_rst && check_enable) begin
      if (entry_valid && entry_ready) check_stream("entry", entry_word);
      if (data_valid && data_ready) check_stream("data", data_word);
    end
  end

  // Buffer states as the lookup path keeps them
  logic [1:0] busy;
  logic [1:0] busy_force = 2'b00;
  logic       retire_request;
  int         retire_buffer;
  assign buffers_free = ~(busy | busy_force);
  int allocations[$];

  always @(posedge clk) begin
    retire <= 1'b0;
    if (rst || core_rst) begin
      busy <= 2'b00;
    end else begin
      if (alloc_valid) begin
        if (busy[alloc_buffer]) fail("allocation of a busy buffer");
        busy[alloc_buffer] <= 1'b1;
        allocations.push_back(int'(alloc_buffer));
      end
      if (retire_request) begin
        retire <= 1'b1;
        if (retire_buffer >= 0) busy[retire_buffer] <= 1'b0;
      end
    end
  end

  // Event counters
  int dropped = 0, violations = 0, credit_pulses = 0;
  always @(posedge clk) begin
    if (frame_dropped) dropped++;
    if (credit_violation) violations++;
    if (credit_now) credit_pulses++;
  end

  task automatic clear_counts();
    dropped = 0;
    violations = 0;
    credit_pulses = 0;
    allocations.delete();
  endtask

  // Retire a chunk with its buffer, or -1 for a SKIP
  task automatic retire_chunk(input int buffer);
    @(negedge clk);
    retire_request = 1'b1;
    retire_buffer = buffer;
    @(negedge clk);
    retire_request = 1'b0;
  endtask

  // Frame building
  logic [7:0]  frame_bytes[$];
  logic [7:0]  page_bytes[$];
  logic [7:0]  chunk_stream[$];
  logic [47:0] dest_mac = PORT_MAC;
  logic [15:0] ethertype = 16'h88B5;
  logic [7:0]  version = 8'h01;
  int          count_adjust = 0;
  int          host_seq = 0;
  logic [7:0]  host_epoch = 8'h11;

  task automatic fput8(input logic [7:0] value);
    frame_bytes.push_back(value);
  endtask

  task automatic fput16(input logic [15:0] value);
    fput8(value[15:8]);
    fput8(value[7:0]);
  endtask

  task automatic fput32(input logic [31:0] value);
    fput16(value[31:16]);
    fput16(value[15:0]);
  endtask

  task automatic fput48(input logic [47:0] value);
    fput16(value[47:32]);
    fput32(value[31:0]);
  endtask

  task automatic put8(input logic [7:0] value);
    chunk_stream.push_back(value);
  endtask

  task automatic put16(input logic [15:0] value);
    put8(value[15:8]);
    put8(value[7:0]);
  endtask

  task automatic put32(input logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endtask

  // Send a frame carrying count page bytes taken from the front of page_bytes
  task automatic send_frame(input logic [7:0] frame_type, input logic [7:0] flags,
                            input logic [7:0] frame_epoch, input logic [15:0] chunk,
                            input int count);
    int length;
    int words;
    frame_bytes.delete();
    fput48(dest_mac);
    fput48(HOST_MAC);
    fput16(ethertype);
    fput8(version);
    fput8(frame_type);
    fput8(flags);
    fput8(frame_epoch);
    fput16(16'(host_seq));
    fput16(chunk);
    fput16(16'd0);
    fput16(16'(count + count_adjust));
    fput32(32'd0);
    for (int i = 0; i < count; i++) frame_bytes.push_back(page_bytes.pop_front());
    while (frame_bytes.size() < 60) frame_bytes.push_back(8'd0);
    host_seq = (host_seq + 1) % 65536;
    length = frame_bytes.size();
    words = (length + 3) / 4;
    for (int w = 0; w < words; w++) begin
      logic [35:0] word;
      int valid;
      word = '0;
      valid = (w == words - 1) ? length - 4 * w : 4;
      for (int b = 0; b < valid; b++) word[8*b +: 8] = frame_bytes[4*w + b];
      if (w == 0) word[35:33] = WORD_START;
      else if (w == words - 1) word[35:33] = {1'b1, 2'(valid - 1)};
      else word[35:33] = WORD_MIDDLE;
      rx_queue.push_back(word);
    end
  endtask

  task automatic send_start(input logic [7:0] frame_epoch, input logic [15:0] first_chunk);
    send_frame(8'h02, 8'h00, frame_epoch, first_chunk, 0);
  endtask

  task automatic send_flush(input logic [15:0] last_chunk);
    send_frame(8'h03, 8'h00, host_epoch, last_chunk, 0);
  endtask

  // Lose a frame on the link: it only takes a sequence number
  task automatic lose_frame(input int count);
    for (int i = 0; i < count; i++) void'(page_bytes.pop_front());
    host_seq = (host_seq + 1) % 65536;
  endtask

  // Pages, with the words the parser must emit for them

  task automatic page_header(input logic [7:0] page_type, input logic [7:0] param,
                             input logic [31:0] body, input logic [31:0] count);
    put8(page_type);
    put8(param);
    put16(16'd0);
    put32(body);
    put32(count);
  endtask

  // Random body bytes of a data page
  task automatic put_random_body(input int body, input bit expect_out);
    for (int i = 0; i < body; i++) begin
      logic [7:0] value;
      value = 8'($urandom);
      put8(value);
      if (expect_out) data_expect.push_back(byte_item(value));
    end
  endtask

  task automatic add_predicate(input logic [7:0] kind, input int body, input bit expect_out);
    page_header(8'h01, kind, 32'(body), 32'd0);
    if (expect_out) entry_expect.push_back(control(OP_PRED_BEGIN, {20'd0, kind}));
    for (int i = 0; i < body; i++) begin
      logic [7:0] value;
      value = 8'($urandom);
      put8(value);
      if (expect_out) entry_expect.push_back(byte_item(value));
    end
  endtask

  task automatic add_dictionary(input logic [7:0] kind, input int entries, input bit expect_out,
                                input bit expect_end);
    int size;
    int body;
    size = (kind == KIND_INT8) ? 1 : (kind == KIND_INT16) ? 2 : (kind == KIND_INT32) ? 4 : 8;
    body = entries * size;
    page_header(8'h02, kind, 32'(body), 32'(entries));
    if (expect_out) entry_expect.push_back(control(OP_DICT_BEGIN, {3'd0, 17'(entries), kind}));
    for (int i = 0; i < body; i++) begin
      logic [7:0] value;
      value = 8'(i);
      put8(value);
      if (expect_out) entry_expect.push_back(byte_item(value));
    end
    if (expect_out && expect_end) entry_expect.push_back(control(OP_DICT_END, 28'd0));
  endtask

  task automatic add_bits_page(input int width, input int rows, input bit expect_out);
    int body;
    body = (rows * width + 7) / 8;
    page_header(8'h03, 8'(width), 32'(body), 32'(rows));
    if (expect_out) begin
      data_expect.push_back(control(OP_PAGE_BEGIN, {11'd0, 1'b0, 11'd0, 5'(width)}));
      data_expect.push_back({TAG_PARAM, 2'b00, 32'(rows)});
    end
    put_random_body(body, expect_out);
  endtask

  task automatic add_runs_page(input int rows, input int body, input bit expect_out);
    page_header(8'h04, 8'd0, 32'(body), 32'(rows));
    if (expect_out) begin
      data_expect.push_back(control(OP_PAGE_BEGIN, {11'd0, 1'b1, 11'd0, 5'd0}));
      data_expect.push_back({TAG_PARAM, 2'b00, 32'(rows)});
    end
    put_random_body(body, expect_out);
  endtask

  // A chunk's whole stream: predicate, int16 dictionary, one page of each kind
  task automatic add_good_chunk();
    add_predicate(KIND_INT16, 9, 1);
    add_dictionary(KIND_INT16, 5, 1, 1);
    add_bits_page(3, 11, 1);
    add_runs_page(40, 6, 1);
  endtask

  function automatic logic [35:0] chunk_begin(input int buffer, input int chunk);
    return control(OP_CHUNK_BEGIN, {11'd0, 1'(buffer), 16'(chunk)});
  endfunction

  function automatic logic [35:0] chunk_end(input int status);
    return control(OP_CHUNK_END, {24'd0, 4'(status)});
  endfunction

  function automatic logic [35:0] chunk_abort(input int reason);
    return control(OP_CHUNK_ABORT, {24'd0, 4'(reason)});
  endfunction

  function automatic logic [35:0] skip(input int reason, input int chunk);
    return control(OP_SKIP, {8'd0, 4'(reason), 16'(chunk)});
  endfunction

  // Send a chunk's stream cut into frames of the given page byte counts, the rest in the last
  task automatic send_chunk(input int chunk, input int cut, input bit start, input bit finish);
    int left;
    page_bytes = chunk_stream;
    chunk_stream.delete();
    left = page_bytes.size();
    while (left > 0 || start) begin
      int count;
      logic [7:0] flags;
      count = (cut > 0 && left > cut) ? cut : left;
      if (cut < 0) count = (left > 1) ? $urandom_range(left < 40 ? left : 40, 1) : left;
      flags = {6'd0, finish && count == left, start};
      send_frame(8'h01, flags, host_epoch, 16'(chunk), count);
      left -= count;
      start = 0;
    end
  endtask

  // Wait until the parser has read everything and both streams drained
  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (rx_queue.size() == 0 && !entry_valid && !data_valid) quiet++;
      else quiet = 0;
    end
  endtask

  task automatic finish_test();
    settle();
    if (!cut_check) cut_got.delete();
    expect_equal("entry words outstanding", entry_expect.size(), 0);
    expect_equal("data words outstanding", data_expect.size(), 0);
    entry_expect.delete();
    data_expect.delete();
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    $display("test %s", name);
    clear_counts();
  endtask

  // Reset both domains of the parser, or the lane alone
  task automatic apply_reset(input bit core);
    @(negedge clk);
    rst = 1'b1;
    if (core) core_rst = 1'b1;
    rx_queue.delete();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    core_rst = 1'b0;
  endtask

  task automatic synchronize(input logic [7:0] new_epoch, input int first_chunk);
    host_epoch = new_epoch;
    send_start(new_epoch, 16'(first_chunk));
    settle();
    credit_pulses = 0;
  endtask

  // Cut-through length queue with random refusals. The parser may push one entry
  // after ready falls, as the framer allows for.
  int cut_stall_percent = 0;
  logic [27:0] cut_got[$];
  logic [27:0] cut_expect[$];

  always @(posedge clk) cut_ready <= ($urandom_range(99) >= cut_stall_percent);
  always @(posedge clk) begin
    if (!rst && !core_rst && cut_valid)
      cut_got.push_back({cut_held, cut_chunk, cut_length});
  end

  function automatic logic [27:0] cut_item(input int chunk, input int length, input bit held);
    return {held, 16'(chunk), 11'(length)};
  endfunction

  // Reference for the cut-through lengths: walk the stream byte by byte and give every
  // result byte of a 1 or 2-bit page to its host frame, the 8 header bytes to the frame
  // that holds the page header's last byte, splitting a frame's bytes at every other data
  // page. A run split at a page whose whole header lies in the frame is held when another
  // run follows it in the frame. The frame's last run is not held.
  int frame_sizes[$];

  task automatic model_cuts(input int chunk);
    logic [7:0] header[16];
    int header_seen, header_size, body_length, body_index, position;
    bit in_body, page_cut, wide2, candidate, held_open;
    held_open = 0;
    header_seen = 0;
    header_size = 12;
    in_body = 0;
    page_cut = 0;
    wide2 = 0;
    position = 0;
    body_length = 0;
    body_index = 0;
    foreach (frame_sizes[f]) begin
      int segment;
      segment = 0;
      for (int i = 0; i < frame_sizes[f]; i++) begin
        logic [7:0] value;
        int add;
        value = chunk_stream[position];
        position++;
        add = 0;
        if (!in_body) begin
          header[header_seen] = value;
          header_seen++;
          if (header_seen == 1) header_size = (value == 8'h05 || value == 8'h06) ? 16 : 12;
          candidate = header_seen >= 2 && header[0] == 8'h03 && (header[1] == 8'd1 || header[1] == 8'd2);
          if (candidate && header_seen == 12) add = 8;
          if (header_seen == header_size) begin
            if (header[0] >= 8'h03 && header[0] <= 8'h06 && !candidate) begin
              if (segment != 0) begin
                cut_expect.push_back(cut_item(chunk, segment, 1));
                held_open = 1;
              end
              segment = 0;
            end
            page_cut = candidate;
            wide2 = header[1] == 8'd2;
            body_length = int'({header[4], header[5], header[6], header[7]});
            body_index = 0;
            header_seen = 0;
            in_body = body_length != 0;
          end
        end else begin
          if (page_cut && (!wide2 || body_index % 2 == 1 || body_index == body_length - 1)) add = 1;
          body_index++;
          if (body_index == body_length) in_body = 0;
        end
        if (add != 0) begin
          held_open = 0;
          segment += add;
        end
      end
      // Clear the held flag when no run follows in the frame
      if (held_open) begin
        logic [27:0] item;
        item = cut_expect.pop_back();
        item[27] = 1'b0;
        cut_expect.push_back(item);
      end
      held_open = 0;
      if (segment != 0) cut_expect.push_back(cut_item(chunk, segment, 0));
    end
  endtask

  // Send the chunk stream in frames of the given sizes, with the expected lengths
  task automatic send_sized(input int chunk);
    model_cuts(chunk);
    page_bytes = chunk_stream;
    chunk_stream.delete();
    foreach (frame_sizes[f])
      send_frame(8'h01, {6'd0, f == frame_sizes.size() - 1, f == 0}, host_epoch, 16'(chunk),
                 frame_sizes[f]);
  endtask

  task automatic check_cuts();
    expect_equal("cut-through entries", cut_got.size(), cut_expect.size());
    for (int i = 0; i < cut_got.size() && i < cut_expect.size(); i++) begin
      logic [27:0] got, want;
      got = cut_got[i];
      want = cut_expect[i];
      checks++;
      if (got != want)
        fail($sformatf("cut-through entry %0d is chunk %0d length %0d held %0d, expected chunk %0d length %0d held %0d",
                       i, got[26:11], got[10:0], got[27], want[26:11], want[10:0], want[27]));
    end
    cut_got.delete();
    cut_expect.delete();
  endtask

  task automatic add_nullable_page(input bit runs, input int width, input int rows, input int nonnull,
                                   input int body, input bit expect_out);
    page_header(runs ? 8'h06 : 8'h05, runs ? 8'd0 : 8'(width), 32'(body), 32'(rows));
    put32(32'(nonnull));
    if (expect_out) begin
      data_expect.push_back(control(OP_PAGE_BEGIN, {10'd0, 1'b1, runs, 11'd0, runs ? 5'd0 : 5'(width)}));
      data_expect.push_back({TAG_PARAM, 2'b00, 32'(rows)});
      data_expect.push_back({TAG_PARAM, 2'b00, 32'(nonnull)});
    end
    put_random_body(body, expect_out);
  endtask

  // Every data page kind, 1 and 2-bit pages with odd and even bodies
  task automatic add_mixed_chunk();
    add_predicate(KIND_INT8, 4, 1);
    add_dictionary(KIND_INT8, 3, 1, 1);
    add_bits_page(1, 29, 1);
    add_bits_page(2, 9, 1);
    add_runs_page(12, 4, 1);
    add_bits_page(2, 12, 1);
    add_bits_page(2, 1, 1);
    add_nullable_page(0, 2, 20, 13, 9, 1);
    add_bits_page(1, 3, 1);
    add_bits_page(3, 7, 1);
    add_bits_page(1, 70, 1);
    add_nullable_page(1, 0, 30, 30, 5, 1);
    add_bits_page(2, 31, 1);
  endtask

  string malformed_names[17] = '{"dictionary first", "second predicate",
      "data before dictionary", "dictionary kind differs", "predicate kind 6",
      "predicate count 1", "N 0", "N 65537", "int dictionary body length", "width 0",
      "width 17", "bit-packed body length", "rows 0", "run parameter 1", "page type 7",
      "reserved bytes", "predicate body 3"};

  // Chunks closed inside a host frame. The frames walked whole keep their entries, and
  // a run of cut-through bytes taken in the frame of the close ends with an entry of
  // length 0, on which the framer drops them.
  string close_names[12] = '{"short first frame", "short second frame",
      "short frame ending inside a page header", "malformed page behind a 1-bit page",
      "malformed 1-bit page header", "bit-packed length behind a 1-bit page",
      "error word inside a frame", "start word inside a frame", "start word inside the padding",
      "flush frame inside a frame", "start frame with a new epoch inside a frame",
      "sequence gap"};

  task automatic expect_closed_run(input int chunk, input bit run_open);
    model_cuts(chunk);
    if (run_open) cut_expect.push_back(cut_item(chunk, 0, 0));
    page_bytes = chunk_stream;
    chunk_stream.delete();
  endtask

  // Keep the first words of the frame, as a frame cut by an RX reset leaves it
  task automatic send_cut_frame(input logic [7:0] flags, input int chunk, input int count,
                                input int words);
    int queued;
    queued = rx_queue.size();
    send_frame(8'h01, flags, host_epoch, 16'(chunk), count);
    while (rx_queue.size() > queued + words) void'(rx_queue.pop_back());
  endtask

  task automatic drop_expected_bytes(input int count);
    for (int i = 0; i < count; i++) void'(data_expect.pop_back());
  endtask

  // A good chunk of two frames with a 2-bit page, and its entries
  task automatic send_cut_chunk(input int chunk, input int buffer);
    frame_sizes.delete();
    entry_expect.push_back(chunk_begin(buffer, chunk));
    data_expect.push_back(chunk_begin(buffer, chunk));
    add_predicate(KIND_INT8, 4, 1);
    add_dictionary(KIND_INT8, 3, 1, 1);
    add_bits_page(2, 90, 1);
    data_expect.push_back(chunk_end(0));
    frame_sizes.push_back(40);
    frame_sizes.push_back(chunk_stream.size() - 40);
    send_sized(chunk);
  endtask

  // Chunk 0 holds a predicate and a dictionary of 31 bytes and then the pages of the
  // path, chunk 1 follows on buffer 1
  task automatic close_case(input int path);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_predicate(KIND_INT8, 4, 1);
    add_dictionary(KIND_INT8, 3, 1, 1);
    frame_sizes.delete();
    case (path)
      0, 1, 6, 7, 9, 10, 11: add_bits_page(1, 2400, 1);
      2: add_bits_page(1, 80, 1);
      3, 5: add_bits_page(1, 20, 1);
      8: add_bits_page(1, 1200, 1);
      default: ;
    endcase
    case (path)
      // 200 of 300 page bytes, 157 body bytes
      0: begin
        drop_expected_bytes(143);
        data_expect.push_back(chunk_end(ABORT_LOST_FRAME));
        expect_closed_run(0, 1);
        count_adjust = 100;
        send_frame(8'h01, 8'h01, host_epoch, 16'd0, 200);
        count_adjust = 0;
        send_frame(8'h01, 8'h02, host_epoch, 16'd0, page_bytes.size());
      end
      // 150 page bytes, then 100 of 193
      1: begin
        frame_sizes.push_back(150);
        drop_expected_bytes(93);
        data_expect.push_back(chunk_end(ABORT_LOST_FRAME));
        expect_closed_run(0, 1);
        send_frame(8'h01, 8'h01, host_epoch, 16'd0, 150);
        count_adjust = 93;
        send_frame(8'h01, 8'h02, host_epoch, 16'd0, 100);
        count_adjust = 0;
      end
      // Header bytes 0 to 6 of the 1-bit page, which own no result byte
      2: begin
        drop_expected_bytes(12);
        data_expect.push_back(chunk_end(ABORT_LOST_FRAME));
        expect_closed_run(0, 0);
        count_adjust = 10;
        send_frame(8'h01, 8'h01, host_epoch, 16'd0, 38);
        count_adjust = 0;
        send_frame(8'h01, 8'h02, host_epoch, 16'd0, page_bytes.size());
      end
      // A run page whose reserved field is 1
      3: begin
        put8(8'h04);
        put8(8'h00);
        put16(16'h0001);
        put32(32'd4);
        put32(32'd4);
        put_random_body(4, 0);
        data_expect.push_back(chunk_end(ABORT_MALFORMED));
        expect_closed_run(0, 1);
        send_frame(8'h01, 8'h03, host_epoch, 16'd0, page_bytes.size());
      end
      // Rows 0, the header alone owns 8 result bytes that the encoder never writes
      4: begin
        page_header(8'h03, 8'd1, 32'd1, 32'd0);
        put_random_body(8, 0);
        data_expect.push_back(chunk_end(ABORT_MALFORMED));
        expect_closed_run(0, 1);
        send_frame(8'h01, 8'h03, host_epoch, 16'd0, page_bytes.size());
      end
      5: begin
        page_header(8'h03, 8'd1, 32'd5, 32'd20);
        data_expect.push_back(control(OP_PAGE_BEGIN, {11'd0, 1'b0, 11'd0, 5'd1}));
        put_random_body(5, 0);
        data_expect.push_back(chunk_end(ABORT_MALFORMED));
        expect_closed_run(0, 1);
        send_frame(8'h01, 8'h03, host_epoch, 16'd0, page_bytes.size());
      end
      // 40 words keep 130 page bytes, 87 body bytes
      6, 7, 9, 10: begin
        drop_expected_bytes(213);
        data_expect.push_back(chunk_end(ABORT_LOST_FRAME));
        expect_closed_run(0, 1);
        send_cut_frame(8'h03, 0, page_bytes.size(), 40);
        if (path == 6) rx_queue.push_back({WORD_ERROR, 33'd0});
        if (path == 9) send_flush(16'd0);
        if (path == 10) send_start(8'h9A, 16'd5);
      end
      // The last 20 body bytes in a frame of 60 bytes, cut after its page bytes
      8: begin
        frame_sizes.push_back(173);
        data_expect.push_back(chunk_end(ABORT_LOST_FRAME));
        expect_closed_run(0, 1);
        send_frame(8'h01, 8'h01, host_epoch, 16'd0, 173);
        send_cut_frame(8'h02, 0, 20, 13);
      end
      default: begin
        frame_sizes.push_back(150);
        drop_expected_bytes(193);
        data_expect.push_back(chunk_end(ABORT_LOST_FRAME));
        expect_closed_run(0, 0);
        send_frame(8'h01, 8'h01, host_epoch, 16'd0, 150);
        lose_frame(50);
        send_frame(8'h01, 8'h02, host_epoch, 16'd0, page_bytes.size());
      end
    endcase

    // The lane goes on with the next chunk, after a new epoch once chunk 0 has retired
    if (path == 10) begin
      settle();
      expect_equal("epoch kept while chunk 0 is outstanding", epoch, 8'h80);
      retire_chunk(0);
      host_epoch = 8'h9A;
      send_start(8'h9A, 16'd5);
      settle();
      expect_equal("new epoch adopted", epoch, 8'h9A);
      send_cut_chunk(5, 1);
    end else begin
      send_cut_chunk(1, 1);
    end
  endtask

  // Host frames split by pages that are not cut-through. Each shape is one chunk of a
  // 1-bit page A, a page X and a page B, cut into frames at the bytes given, with its
  // entries worked out by hand as {length, held}.
  string held_names[9] = '{"1-bit part, run page, 1-bit part",
      "run page header cut by the frame end after 7 bytes",
      "run page header cut by the frame end one byte short",
      "nullable page header ends in the frame",
      "nullable page header cut by the frame end after 13 bytes",
      "frame ends with the run page", "frame ends with the run page header",
      "frame ends with a 3-bit page", "frame ends with a nullable run page"};

  task automatic set_frames(input int first, input int second, input int third = 0);
    frame_sizes.delete();
    frame_sizes.push_back(first);
    frame_sizes.push_back(second);
    if (third != 0) frame_sizes.push_back(third);
  endtask

  task automatic expect_held(input int chunk, input int length, input bit held);
    cut_expect.push_back(cut_item(chunk, length, held));
  endtask

  logic [27:0] hand[$];

  task automatic held_shape(input int shape, input int chunk);
    frame_sizes.delete();
    entry_expect.push_back(chunk_begin(chunk % 2, chunk));
    data_expect.push_back(chunk_begin(chunk % 2, chunk));
    add_predicate(KIND_INT8, 4, 1);
    add_dictionary(KIND_INT8, 3, 1, 1);
    add_bits_page(1, 80, 1);
    case (shape)
      3, 4: add_nullable_page(0, 2, 20, 13, 9, 1);
      7: add_bits_page(3, 7, 1);
      8: add_nullable_page(1, 0, 30, 30, 5, 1);
      default: add_runs_page(12, 4, 1);
    endcase
    if (shape == 3 || shape == 4) add_bits_page(2, 9, 1);
    else add_bits_page(1, 80, 1);
    data_expect.push_back(chunk_end(0));

    // The predicate and dictionary take 31 bytes, A 22, a run page 16, B 22 or 15
    case (shape)
      0: begin
        set_frames(47, 39, 5);
        expect_held(chunk, 12, 0);
        expect_held(chunk, 6, 1);
        expect_held(chunk, 13, 0);
        expect_held(chunk, 5, 0);
      end
      1: begin
        set_frames(60, 31);
        expect_held(chunk, 18, 0);
        expect_held(chunk, 18, 0);
      end
      2: begin
        set_frames(64, 27);
        expect_held(chunk, 18, 0);
        expect_held(chunk, 18, 0);
      end
      3: begin
        set_frames(91, 2);
        expect_held(chunk, 18, 1);
        expect_held(chunk, 8, 0);
        expect_held(chunk, 2, 0);
      end
      4: begin
        set_frames(66, 27);
        expect_held(chunk, 18, 0);
        expect_held(chunk, 10, 0);
      end
      5: begin
        set_frames(47, 22, 22);
        expect_held(chunk, 12, 0);
        expect_held(chunk, 6, 0);
        expect_held(chunk, 18, 0);
      end
      6: begin
        set_frames(47, 18, 26);
        expect_held(chunk, 12, 0);
        expect_held(chunk, 6, 0);
        expect_held(chunk, 18, 0);
      end
      7: begin
        set_frames(47, 21, 22);
        expect_held(chunk, 12, 0);
        expect_held(chunk, 6, 0);
        expect_held(chunk, 18, 0);
      end
      default: begin
        set_frames(47, 27, 22);
        expect_held(chunk, 12, 0);
        expect_held(chunk, 6, 0);
        expect_held(chunk, 18, 0);
      end
    endcase

    // Check the reference walk against the entries worked out by hand
    hand = cut_expect;
    cut_expect.delete();
    model_cuts(chunk);
    checks++;
    if (hand.size() != cut_expect.size()) fail("reference walk disagrees with the entries worked out by hand");
    else
      foreach (hand[i])
        if (hand[i] != cut_expect[i]) fail("reference walk disagrees with the entries worked out by hand");
    cut_expect = hand;

    page_bytes = chunk_stream;
    chunk_stream.delete();
    foreach (frame_sizes[f])
      send_frame(8'h01, {6'd0, f == frame_sizes.size() - 1, f == 0}, host_epoch, 16'(chunk),
                 frame_sizes[f]);
  endtask

  // A held entry, then a close at the end of the same frame, which is 100 bytes short:
  // the run behind the run page ends with an entry of length 0
  task automatic held_then_closed();
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_predicate(KIND_INT8, 4, 1);
    add_dictionary(KIND_INT8, 3, 1, 1);
    add_bits_page(1, 80, 1);
    add_runs_page(12, 4, 1);
    add_bits_page(1, 2400, 1);
    drop_expected_bytes(250);
    data_expect.push_back(chunk_end(ABORT_LOST_FRAME));
    cut_expect.push_back(cut_item(0, 18, 1));
    cut_expect.push_back(cut_item(0, 0, 0));
    page_bytes = chunk_stream;
    chunk_stream.delete();
    count_adjust = 100;
    send_frame(8'h01, 8'h01, host_epoch, 16'd0, 131);
    count_adjust = 0;
    page_bytes.delete();
    send_cut_chunk(1, 1);
  endtask

  string nullable_names[6] = '{"nullable width 0", "nullable width 17",
      "nullable run parameter 1", "nullable rows 0", "nullable body 0",
      "nullable page before the dictionary"};

  int start_cycle, end_cycle, cycle = 0;
  always @(posedge clk) cycle++;

  initial begin
    retire_request = 1'b0;
    retire_buffer = -1;
    repeat (3) @(negedge clk);

    // First access in the cycle after reset ends
    begin_test("start frame in the first cycle after reset");
    core_rst = 1'b0;
    rst = 1'b0;
    send_start(8'h11, 16'd100);
    settle();
    expect_equal("synchronized", synchronized, 1);
    expect_equal("epoch", epoch, 8'h11);
    expect_equal("credit limit", credit_limit, 101);
    expect_equal("host address", host_mac, HOST_MAC);
    expect_equal("credit pulses", credit_pulses, 1);

    begin_test("unsynchronized port drops chunks and grants no credit");
    apply_reset(1);
    expect_equal("synchronized", synchronized, 0);
    expect_equal("credit limit", credit_limit, 0);
    expect_equal("epoch after core reset", epoch, 0);
    expect_equal("host address after core reset", host_mac, 48'hFFFF_FFFF_FFFF);
    add_good_chunk();
    entry_expect.delete();
    data_expect.delete();
    send_chunk(0, 0, 1, 1);
    finish_test();
    expect_equal("dropped", dropped, 1);
    expect_equal("allocations", allocations.size(), 0);

    begin_test("good chunk in one frame");
    synchronize(8'h21, 0);
    expect_equal("credit limit", credit_limit, 1);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_good_chunk();
    data_expect.push_back(chunk_end(0));
    send_chunk(0, 0, 1, 1);
    finish_test();
    expect_equal("allocations", allocations.size(), 1);
    expect_equal("dropped", dropped, 0);
    retire_chunk(0);
    settle();
    expect_equal("credit limit after retire", credit_limit, 2);

    begin_test("chunk cut at every byte count with stalls");
    entry_stall_percent = 40;
    data_stall_percent = 40;
    rx_gap_percent = 30;
    for (int cut = 1; cut <= 13; cut++) begin
      int n;
      n = cut;
      entry_expect.push_back(chunk_begin(cut % 2, n));
      data_expect.push_back(chunk_begin(cut % 2, n));
      add_good_chunk();
      data_expect.push_back(chunk_end(0));
      send_chunk(n, cut, 1, 1);
      finish_test();
      retire_chunk(cut % 2);
    end
    entry_expect.push_back(chunk_begin(0, 14));
    data_expect.push_back(chunk_begin(0, 14));
    add_good_chunk();
    data_expect.push_back(chunk_end(0));
    send_chunk(14, -1, 1, 1);
    finish_test();
    retire_chunk(0);
    entry_stall_percent = 0;
    data_stall_percent = 0;
    rx_gap_percent = 0;
    settle();
    expect_equal("credit limit", credit_limit, 16);

    begin_test("buffers alternate and the limit counts retires");
    apply_reset(0);
    synchronize(8'h22, 7);
    for (int n = 7; n < 9; n++) begin
      entry_expect.push_back(chunk_begin(n - 7, n));
      data_expect.push_back(chunk_begin(n - 7, n));
      add_good_chunk();
      data_expect.push_back(chunk_end(0));
      send_chunk(n, 30, 1, 1);
    end
    finish_test();
    expect_equal("credit limit, both buffers held", credit_limit, 8);
    retire_chunk(0);
    entry_expect.push_back(chunk_begin(0, 9));
    data_expect.push_back(chunk_begin(0, 9));
    add_good_chunk();
    data_expect.push_back(chunk_end(0));
    send_chunk(9, 0, 1, 1);
    finish_test();
    expect_equal("allocations", allocations.size(), 3);
    retire_chunk(1);
    retire_chunk(0);
    settle();
    expect_equal("credit limit", credit_limit, 11);

    begin_test("sequence gap before DICT_END");
    apply_reset(0);
    synchronize(8'h23, 0);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_predicate(KIND_INT16, 9, 1);
    entry_expect.push_back(control(OP_DICT_BEGIN, {3'd0, 17'd40, KIND_INT16}));
    add_dictionary(KIND_INT16, 40, 0, 0);
    for (int i = 0; i < 4; i++) entry_expect.push_back(byte_item(8'(i)));
    entry_expect.push_back(chunk_abort(ABORT_LOST_FRAME));
    data_expect.push_back(chunk_end(ABORT_LOST_FRAME));
    page_bytes = chunk_stream;
    chunk_stream.delete();
    send_frame(8'h01, 8'h01, host_epoch, 16'd0, 37);
    lose_frame(20);
    send_frame(8'h01, 8'h02, host_epoch, 16'd0, page_bytes.size());
    finish_test();
    expect_equal("allocations", allocations.size(), 1);

    begin_test("sequence gap after DICT_END, then drop until the next start");
    retire_chunk(0);
    entry_expect.push_back(chunk_begin(1, 1));
    data_expect.push_back(chunk_begin(1, 1));
    add_predicate(KIND_INT8, 5, 1);
    add_dictionary(KIND_INT8, 3, 1, 1);
    add_runs_page(10, 4, 1);
    data_expect.push_back(chunk_end(ABORT_LOST_FRAME));
    page_bytes = chunk_stream;
    chunk_stream.delete();
    send_frame(8'h01, 8'h01, host_epoch, 16'd1, page_bytes.size());
    add_runs_page(10, 4, 0);
    add_runs_page(12, 4, 0);
    page_bytes = chunk_stream;
    chunk_stream.delete();
    lose_frame(16);
    send_frame(8'h01, 8'h02, host_epoch, 16'd1, page_bytes.size());
    finish_test();
    retire_chunk(1);
    entry_expect.push_back(chunk_begin(0, 2));
    data_expect.push_back(chunk_begin(0, 2));
    add_good_chunk();
    data_expect.push_back(chunk_end(0));
    send_chunk(2, 0, 1, 1);
    finish_test();
    retire_chunk(0);

    begin_test("next chunk starts before the open one ended");
    entry_expect.push_back(chunk_begin(1, 3));
    data_expect.push_back(chunk_begin(1, 3));
    add_predicate(KIND_INT16, 9, 1);
    entry_expect.push_back(chunk_abort(ABORT_LOST_FRAME));
    data_expect.push_back(chunk_end(ABORT_LOST_FRAME));
    send_chunk(3, 0, 1, 0);
    entry_expect.push_back(chunk_begin(0, 4));
    data_expect.push_back(chunk_begin(0, 4));
    add_good_chunk();
    data_expect.push_back(chunk_end(0));
    send_chunk(4, 0, 1, 1);
    finish_test();
    retire_chunk(1);
    retire_chunk(0);

    begin_test("skipped chunk number is answered with SKIP");
    settle();
    expect_equal("credit limit", credit_limit, 6);
    data_expect.push_back(skip(ABORT_SKIPPED, 5));
    entry_expect.push_back(chunk_begin(1, 6));
    data_expect.push_back(chunk_begin(1, 6));
    add_good_chunk();
    data_expect.push_back(chunk_end(0));
    lose_frame(0);
    send_chunk(6, 0, 1, 1);
    finish_test();
    retire_chunk(-1);
    retire_chunk(1);
    settle();
    expect_equal("credit limit", credit_limit, 8);

    begin_test("chunk above the credit limit");
    add_good_chunk();
    entry_expect.delete();
    data_expect.delete();
    data_expect.push_back(skip(ABORT_SKIPPED, 7));
    data_expect.push_back(skip(ABORT_SKIPPED, 8));
    data_expect.push_back(skip(ABORT_CREDIT, 10));
    send_chunk(10, 20, 1, 1);
    finish_test();
    expect_equal("violations", violations, 1);
    expect_equal("allocations", allocations.size(), 0);

    begin_test("chunk finds its buffer busy");
    apply_reset(0);
    synchronize(8'h24, 0);
    busy_force = 2'b01;
    data_expect.push_back(skip(ABORT_CREDIT, 0));
    add_good_chunk();
    entry_expect.delete();
    data_expect.delete();
    data_expect.push_back(skip(ABORT_CREDIT, 0));
    send_chunk(0, 0, 1, 1);
    finish_test();
    busy_force = 2'b00;
    expect_equal("violations", violations, 1);
    expect_equal("allocations", allocations.size(), 0);

    begin_test("retire and free in one cycle, chunk start on the next");
    apply_reset(0);
    synchronize(8'h25, 0);
    for (int n = 0; n < 2; n++) begin
      entry_expect.push_back(chunk_begin(n, n));
      data_expect.push_back(chunk_begin(n, n));
      add_good_chunk();
      data_expect.push_back(chunk_end(0));
      send_chunk(n, 0, 1, 1);
    end
    finish_test();
    entry_expect.push_back(chunk_begin(0, 2));
    data_expect.push_back(chunk_begin(0, 2));
    add_good_chunk();
    data_expect.push_back(chunk_end(0));
    page_bytes = chunk_stream;
    chunk_stream.delete();
    // Hold the frame at its eighth word until the limit rises, then let it be decided
    begin
      logic [35:0] held[$];
      logic [15:0] limit_before;
      send_frame(8'h01, 8'h03, host_epoch, 16'd2, page_bytes.size());
      while (rx_queue.size() > 7) held.push_front(rx_queue.pop_back());
      settle();
      limit_before = credit_limit;
      @(negedge clk);
      retire_request = 1'b1;
      retire_buffer = 0;
      @(negedge clk);
      retire_request = 1'b0;
      while (credit_limit == limit_before) @(negedge clk);
      while (held.size() != 0) rx_queue.push_back(held.pop_front());
    end
    finish_test();
    expect_equal("violations", violations, 0);

    begin_test("flush aborts the open chunk");
    apply_reset(0);
    synchronize(8'h26, 0);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_predicate(KIND_INT16, 9, 1);
    add_dictionary(KIND_INT16, 5, 1, 1);
    data_expect.push_back(chunk_end(ABORT_FLUSHED));
    send_chunk(0, 0, 1, 0);
    send_flush(16'd0);
    finish_test();
    expect_equal("credit pulses", credit_pulses, 1);
    retire_chunk(0);

    begin_test("flush after a lost frame aborts with reason lost frame");
    entry_expect.push_back(chunk_begin(1, 1));
    data_expect.push_back(chunk_begin(1, 1));
    add_predicate(KIND_INT16, 9, 1);
    entry_expect.push_back(chunk_abort(ABORT_LOST_FRAME));
    data_expect.push_back(chunk_end(ABORT_LOST_FRAME));
    send_chunk(1, 0, 1, 0);
    lose_frame(0);
    send_flush(16'd1);
    finish_test();
    retire_chunk(1);

    begin_test("flush answers a chunk never seen");
    data_expect.push_back(skip(ABORT_SKIPPED, 2));
    lose_frame(0);
    send_flush(16'd2);
    finish_test();
    retire_chunk(-1);

    begin_test("last two credited chunks lost, flush answers both");
    settle();
    expect_equal("credit limit", credit_limit, 4);
    data_expect.push_back(skip(ABORT_SKIPPED, 3));
    data_expect.push_back(skip(ABORT_SKIPPED, 4));
    lose_frame(0);
    lose_frame(0);
    send_flush(16'd4);
    finish_test();
    expect_equal("violations", violations, 0);
    retire_chunk(-1);
    retire_chunk(-1);
    settle();
    expect_equal("credit limit after the skips retire", credit_limit, 6);

    begin_test("repeated flush changes nothing");
    send_flush(16'd4);
    finish_test();
    expect_equal("credit pulses", credit_pulses, 1);
    entry_expect.push_back(chunk_begin(0, 5));
    data_expect.push_back(chunk_begin(0, 5));
    add_good_chunk();
    data_expect.push_back(chunk_end(0));
    send_chunk(5, 0, 1, 1);
    finish_test();
    retire_chunk(0);

    begin_test("flush above the credit limit is answered up to the limit");
    data_expect.push_back(skip(ABORT_SKIPPED, 6));
    data_expect.push_back(skip(ABORT_SKIPPED, 7));
    send_flush(16'd10);
    finish_test();
    expect_equal("violations", violations, 1);
    retire_chunk(-1);
    retire_chunk(-1);

    begin_test("start frame with the epoch in force is ignored");
    settle();
    begin
      logic [15:0] limit_before;
      limit_before = credit_limit;
      send_start(host_epoch, 16'd500);
      settle();
      expect_equal("credit limit", credit_limit, limit_before);
      expect_equal("credit pulses", credit_pulses, 0);
    end

    begin_test("new epoch with a chunk open closes it and waits for the retire");
    apply_reset(1);
    synchronize(8'h30, 0);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_predicate(KIND_INT16, 9, 1);
    entry_expect.push_back(chunk_abort(ABORT_LOST_FRAME));
    data_expect.push_back(chunk_end(ABORT_LOST_FRAME));
    send_chunk(0, 0, 1, 0);
    send_start(8'h31, 16'd40);
    finish_test();
    expect_equal("epoch kept while the chunk is outstanding", epoch, 8'h30);
    send_start(8'h31, 16'd40);
    settle();
    expect_equal("epoch still kept", epoch, 8'h30);
    retire_chunk(0);
    send_start(8'h31, 16'd40);
    settle();
    expect_equal("epoch adopted after the retire", epoch, 8'h31);
    expect_equal("credit limit", credit_limit, 41);

    begin_test("stale start frame adopted after a core reset, then a new epoch");
    // Core reset forgets the epoch, so a start frame still on the link is taken again
    apply_reset(1);
    host_epoch = 8'h40;
    send_start(8'h40, 16'd0);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_predicate(KIND_INT16, 9, 1);
    entry_expect.push_back(chunk_abort(ABORT_LOST_FRAME));
    data_expect.push_back(chunk_end(ABORT_LOST_FRAME));
    send_chunk(0, 0, 1, 0);
    send_start(8'h41, 16'd0);
    finish_test();
    expect_equal("epoch", epoch, 8'h40);
    retire_chunk(0);
    send_start(8'h41, 16'd0);
    settle();
    expect_equal("new epoch adopted", epoch, 8'h41);

    begin_test("lane reset keeps the epoch and adopts the same epoch again");
    apply_reset(0);
    expect_equal("synchronized", synchronized, 0);
    expect_equal("epoch kept", epoch, 8'h41);
    expect_equal("host address kept", host_mac, HOST_MAC);
    expect_equal("credit limit", credit_limit, 0);
    send_start(8'h41, 16'd9);
    settle();
    expect_equal("synchronized", synchronized, 1);
    expect_equal("credit limit", credit_limit, 10);

    begin_test("core reset, then a start frame with epoch 0");
    apply_reset(1);
    send_start(8'h00, 16'd3);
    settle();
    expect_equal("synchronized", synchronized, 1);
    expect_equal("epoch", epoch, 0);
    expect_equal("credit limit", credit_limit, 4);

    begin_test("frame filters");
    apply_reset(0);
    synchronize(8'h50, 0);
    add_good_chunk();
    add_good_chunk();
    entry_expect.delete();
    data_expect.delete();
    page_bytes = chunk_stream;
    chunk_stream.delete();
    dest_mac = 48'h02_00_5E_10_20_31;
    send_frame(8'h01, 8'h03, host_epoch, 16'd0, 20);
    dest_mac = PORT_MAC;
    ethertype = 16'h0800;
    send_frame(8'h01, 8'h03, host_epoch, 16'd0, 20);
    ethertype = 16'h88B5;
    version = 8'h02;
    send_frame(8'h01, 8'h03, host_epoch, 16'd0, 20);
    version = 8'h01;
    send_frame(8'h04, 8'h03, host_epoch, 16'd0, 20);
    send_frame(8'h81, 8'h03, host_epoch, 16'd0, 0);
    send_frame(8'h01, 8'h03, 8'h51, 16'd0, 20);
    count_adjust = 1469 - 20;
    send_frame(8'h01, 8'h03, host_epoch, 16'd0, 20);
    count_adjust = 4;
    send_frame(8'h02, 8'h00, 8'h52, 16'd0, 0);
    send_frame(8'h03, 8'h00, host_epoch, 16'd0, 0);
    count_adjust = 0;
    finish_test();
    expect_equal("dropped", dropped, 9);
    expect_equal("allocations", allocations.size(), 0);
    expect_equal("epoch", epoch, 8'h50);

    begin_test("frame shorter than its page byte count");
    apply_reset(0);
    synchronize(8'h51, 0);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_good_chunk();
    page_bytes = chunk_stream;
    chunk_stream.delete();
    // Claim 8 more bytes than the frame holds, beyond its padding
    begin
      int count;
      count = page_bytes.size();
      count_adjust = 8;
      send_frame(8'h01, 8'h03, host_epoch, 16'd0, count);
      count_adjust = 0;
    end
    data_expect.push_back(chunk_end(ABORT_LOST_FRAME));
    finish_test();
    expect_equal("dropped", dropped, 1);

    // Malformed pages, one per rule
    for (int rule = 0; rule < 17; rule++) begin

      bit before_dict_end;
      begin_test({"malformed page: ", malformed_names[rule]});
      apply_reset(0);
      synchronize(8'h60, 0);
      entry_expect.push_back(chunk_begin(0, 0));
      data_expect.push_back(chunk_begin(0, 0));
      before_dict_end = (rule < 9 || rule == 16);
      case (rule)
        0: page_header(8'h02, KIND_INT8, 32'd2, 32'd2);
        1: begin add_predicate(KIND_INT8, 4, 1); page_header(8'h01, KIND_INT8, 32'd4, 32'd0); end
        2: begin add_predicate(KIND_INT8, 4, 1); page_header(8'h03, 8'd1, 32'd1, 32'd1); end
        3: begin add_predicate(KIND_INT8, 4, 1); page_header(8'h02, KIND_INT16, 32'd4, 32'd2); end
        4: page_header(8'h01, 8'h06, 32'd4, 32'd0);
        5: page_header(8'h01, KIND_INT8, 32'd4, 32'd1);
        6: begin add_predicate(KIND_INT8, 4, 1); page_header(8'h02, KIND_INT8, 32'd0, 32'd0); end
        7: begin add_predicate(KIND_INT8, 4, 1); page_header(8'h02, KIND_INT8, 32'd65537, 32'd65537); end
        8: begin add_predicate(KIND_INT32, 4, 1); page_header(8'h02, KIND_INT32, 32'd7, 32'd2); end
        9: begin add_predicate(KIND_INT8, 4, 1); add_dictionary(KIND_INT8, 3, 1, 1);
                  page_header(8'h03, 8'd0, 32'd1, 32'd1); end
        10: begin add_predicate(KIND_INT8, 4, 1); add_dictionary(KIND_INT8, 3, 1, 1);
                  page_header(8'h03, 8'd17, 32'd3, 32'd1); end
        11: begin add_predicate(KIND_INT8, 4, 1); add_dictionary(KIND_INT8, 3, 1, 1);
                  data_expect.push_back(control(OP_PAGE_BEGIN, {11'd0, 1'b0, 11'd0, 5'd3}));
                  page_header(8'h03, 8'd3, 32'd4, 32'd11); end
        12: begin add_predicate(KIND_INT8, 4, 1); add_dictionary(KIND_INT8, 3, 1, 1);
                  page_header(8'h04, 8'd0, 32'd4, 32'd0); end
        13: begin add_predicate(KIND_INT8, 4, 1); add_dictionary(KIND_INT8, 3, 1, 1);
                  page_header(8'h04, 8'd1, 32'd4, 32'd4); end
        14: begin add_predicate(KIND_INT8, 4, 1); add_dictionary(KIND_INT8, 3, 1, 1);
                  page_header(8'h07, 8'd0, 32'd4, 32'd4); end
        15: begin add_predicate(KIND_INT8, 4, 1); add_dictionary(KIND_INT8, 3, 1, 1);
                  put8(8'h03); put8(8'd8); put16(16'd1);
                  put32(32'd1); put32(32'd1); end
        default: page_header(8'h01, KIND_INT8, 32'd3, 32'd0);
      endcase
      // Bytes after the bad header are dropped with the rest of the chunk
      for (int i = 0; i < 8; i++) put8(8'(i));
      if (before_dict_end) entry_expect.push_back(chunk_abort(ABORT_MALFORMED));
      data_expect.push_back(chunk_end(ABORT_MALFORMED));
      send_chunk(0, 0, 1, 1);
      finish_test();
    end

    begin_test("bit-packed length check, exact bodies at every width");
    apply_reset(0);
    synchronize(8'h61, 0);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_predicate(KIND_INT8, 4, 1);
    add_dictionary(KIND_INT8, 3, 1, 1);
    for (int width = 1; width <= 16; width++) add_bits_page(width, 1 + width * 7, 1);
    add_bits_page(16, 70000, 1);
    data_expect.push_back(chunk_end(0));
    send_chunk(0, 1468, 1, 1);
    finish_test();

    begin_test("chunk end inside a page");
    apply_reset(0);
    synchronize(8'h62, 0);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_predicate(KIND_INT8, 4, 1);
    add_dictionary(KIND_INT8, 3, 1, 1);
    add_bits_page(8, 10, 0);
    data_expect.push_back(control(OP_PAGE_BEGIN, {11'd0, 1'b0, 11'd0, 5'd8}));
    data_expect.push_back({TAG_PARAM, 2'b00, 32'd10});
    for (int i = 0; i < 6; i++) void'(chunk_stream.pop_back());
    for (int i = 0; i < 4; i++) data_expect.push_back(byte_item(chunk_stream[chunk_stream.size() - 4 + i]));
    data_expect.push_back(chunk_end(ABORT_MALFORMED));
    send_chunk(0, 0, 1, 1);
    finish_test();

    begin_test("chunk end before the dictionary ends");
    apply_reset(0);
    synchronize(8'h63, 0);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_predicate(KIND_INT8, 4, 1);
    entry_expect.push_back(chunk_abort(ABORT_MALFORMED));
    data_expect.push_back(chunk_end(ABORT_MALFORMED));
    send_chunk(0, 0, 1, 1);
    finish_test();

    begin_test("chunk without data pages, dictionary ends the last frame");
    apply_reset(0);
    synchronize(8'h64, 0);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_predicate(KIND_STRING, 6, 1);
    page_header(8'h02, KIND_STRING, 32'd5, 32'd3);
    entry_expect.push_back(control(OP_DICT_BEGIN, {3'd0, 17'd3, KIND_STRING}));
    for (int i = 0; i < 5; i++) begin
      put8(8'(i));
      entry_expect.push_back(byte_item(8'(i)));
    end
    entry_expect.push_back(control(OP_DICT_END, 28'd0));
    data_expect.push_back(chunk_end(0));
    send_chunk(0, 0, 1, 1);
    finish_test();

    begin_test("DICT_END leaves before the data frames arrive");
    apply_reset(0);
    synchronize(8'h65, 0);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_predicate(KIND_INT64, 12, 1);
    add_dictionary(KIND_INT64, 4, 1, 1);
    send_chunk(0, 0, 1, 0);
    settle();
    expect_equal("entry words outstanding before the data frames", entry_expect.size(), 0);
    add_bits_page(1, 100, 1);
    data_expect.push_back(chunk_end(0));
    page_bytes = chunk_stream;
    chunk_stream.delete();
    send_frame(8'h01, 8'h02, host_epoch, 16'd0, page_bytes.size());
    finish_test();

    begin_test("frame cut short by an RX reset");
    apply_reset(0);
    synchronize(8'h66, 0);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_predicate(KIND_INT8, 4, 1);
    add_dictionary(KIND_INT8, 3, 1, 1);
    add_bits_page(8, 200, 0);
    data_expect.push_back(control(OP_PAGE_BEGIN, {11'd0, 1'b0, 11'd0, 5'd8}));
    data_expect.push_back({TAG_PARAM, 2'b00, 32'd200});
    // Keep 100 bytes of the frame, 27 of them body bytes, then a flush frame starts
    for (int i = 0; i < 27; i++) data_expect.push_back(byte_item(chunk_stream[43 + i]));
    data_expect.push_back(chunk_end(ABORT_LOST_FRAME));
    page_bytes = chunk_stream;
    chunk_stream.delete();
    send_frame(8'h01, 8'h01, host_epoch, 16'd0, page_bytes.size());
    while (rx_queue.size() > 25) void'(rx_queue.pop_back());
    send_flush(16'd0);
    finish_test();
    expect_equal("credit pulses", credit_pulses, 1);

    begin_test("lane reset in mid-chunk, then a chunk right after");
    apply_reset(0);
    synchronize(8'h67, 0);
    add_good_chunk();
    check_enable = 1'b0;
    send_chunk(0, 16, 1, 1);
    entry_expect.delete();
    data_expect.delete();
    repeat (30) @(posedge clk);
    apply_reset(0);
    check_enable = 1'b1;
    expect_equal("synchronized after lane reset", synchronized, 0);
    synchronize(8'h68, 0);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_good_chunk();
    data_expect.push_back(chunk_end(0));
    send_chunk(0, 0, 1, 1);
    finish_test();

    begin_test("late gather-side abort of the previous chunk");
    apply_reset(0);
    synchronize(8'h69, 0);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_good_chunk();
    data_expect.push_back(chunk_end(0));
    send_chunk(0, 0, 1, 1);
    entry_expect.push_back(chunk_begin(1, 1));
    data_expect.push_back(chunk_begin(1, 1));
    add_good_chunk();
    data_expect.push_back(chunk_end(0));
    page_bytes = chunk_stream;
    chunk_stream.delete();
    send_frame(8'h01, 8'h01, host_epoch, 16'd1, 30);
    settle();
    // Chunk 0 is retired by an abort at the gather while chunk 1 is open
    retire_chunk(0);
    send_frame(8'h01, 8'h02, host_epoch, 16'd1, page_bytes.size());
    finish_test();
    expect_equal("credit limit", credit_limit, 2);

    begin_test("throughput, full frames");
    apply_reset(0);
    synchronize(8'h70, 0);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_predicate(KIND_INT8, 4, 1);
    add_dictionary(KIND_INT8, 3, 1, 1);
    add_bits_page(4, 2 * 20 * 1468, 1);
    data_expect.push_back(chunk_end(0));
    begin
      int total;
      total = chunk_stream.size();
      start_cycle = cycle;
      send_chunk(0, 1468, 1, 1);
      while (rx_queue.size() != 0) @(posedge clk);
      end_cycle = cycle;
      $display("  %0d page bytes in %0d cycles, %0.2f bytes per cycle", total,
               end_cycle - start_cycle, real'(total) / real'(end_cycle - start_cycle));
      checks++;
      if (real'(total) / real'(end_cycle - start_cycle) < 3.0) fail("full frames below 3 bytes per cycle");
    end
    finish_test();

    begin_test("throughput, smallest pages");
    apply_reset(0);
    synchronize(8'h71, 0);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_predicate(KIND_INT8, 4, 1);
    add_dictionary(KIND_INT8, 3, 1, 1);
    for (int i = 0; i < 400; i++) add_bits_page(1, 1, 1);
    data_expect.push_back(chunk_end(0));
    begin
      int total;
      total = chunk_stream.size();
      start_cycle = cycle;
      send_chunk(0, 1468, 1, 1);
      while (rx_queue.size() != 0) @(posedge clk);
      end_cycle = cycle;
      $display("  %0d page bytes in %0d cycles, %0.2f bytes per cycle", total,
               end_cycle - start_cycle, real'(total) / real'(end_cycle - start_cycle));
      checks++;
      if (real'(total) / real'(end_cycle - start_cycle) < 1.193) fail("13-byte pages below line rate");
    end
    finish_test();


    begin_test("nullable page headers cut at every byte count");
    apply_reset(0);
    synchronize(8'h72, 0);
    entry_stall_percent = 30;
    data_stall_percent = 30;
    rx_gap_percent = 20;
    for (int cut = 1; cut <= 18; cut++) begin
      entry_expect.push_back(chunk_begin((cut - 1) % 2, cut - 1));
      data_expect.push_back(chunk_begin((cut - 1) % 2, cut - 1));
      add_predicate(KIND_INT8, 4, 1);
      add_dictionary(KIND_INT8, 3, 1, 1);
      add_nullable_page(0, 5, 40, 21, 17, 1);
      add_nullable_page(1, 0, 9, 0, 1, 1);
      add_bits_page(2, 10, 1);
      add_nullable_page(0, 16, 3, 3, 7, 1);
      data_expect.push_back(chunk_end(0));
      send_chunk(cut - 1, cut, 1, 1);
      finish_test();
      retire_chunk((cut - 1) % 2);
    end
    entry_stall_percent = 0;
    data_stall_percent = 0;
    rx_gap_percent = 0;
    cut_got.delete();

    for (int rule = 0; rule < 6; rule++) begin
      begin_test({"malformed page: ", nullable_names[rule]});
      apply_reset(0);
      synchronize(8'h73, 0);
      entry_expect.push_back(chunk_begin(0, 0));
      data_expect.push_back(chunk_begin(0, 0));
      add_predicate(KIND_INT8, 4, 1);
      if (rule != 5) add_dictionary(KIND_INT8, 3, 1, 1);
      case (rule)
        0: page_header(8'h05, 8'd0, 32'd4, 32'd4);
        1: page_header(8'h05, 8'd17, 32'd4, 32'd4);
        2: page_header(8'h06, 8'd1, 32'd4, 32'd4);
        3: page_header(8'h05, 8'd2, 32'd4, 32'd0);
        4: page_header(8'h06, 8'd0, 32'd0, 32'd4);
        default: page_header(8'h05, 8'd2, 32'd4, 32'd4);
      endcase
      put32(32'd1);
      for (int i = 0; i < 8; i++) put8(8'(i));
      if (rule == 5) entry_expect.push_back(chunk_abort(ABORT_MALFORMED));
      data_expect.push_back(chunk_end(ABORT_MALFORMED));
      send_chunk(0, 0, 1, 1);
      finish_test();
    end

    begin_test("chunk of 4,096 frames");
    apply_reset(0);
    synchronize(8'h74, 0);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_predicate(KIND_INT8, 4, 1);
    add_dictionary(KIND_INT8, 3, 1, 1);
    add_runs_page(1000, 2 * 4096 - 16 - 15 - 12, 1);
    data_expect.push_back(chunk_end(0));
    send_chunk(0, 2, 1, 1);
    finish_test();
    expect_equal("dropped", dropped, 0);
    retire_chunk(0);

    begin_test("4,097th frame aborts the chunk as malformed");
    entry_expect.push_back(chunk_begin(1, 1));
    data_expect.push_back(chunk_begin(1, 1));
    add_predicate(KIND_INT8, 4, 1);
    add_dictionary(KIND_INT8, 3, 1, 1);
    add_runs_page(1000, 2 * 4097 - 16 - 15 - 12, 0);
    data_expect.push_back(control(OP_PAGE_BEGIN, {11'd0, 1'b1, 11'd0, 5'd0}));
    data_expect.push_back({TAG_PARAM, 2'b00, 32'd1000});
    begin
      logic [7:0] saved[$];
      saved = chunk_stream;
      for (int i = 16 + 15 + 12; i < 2 * 4096; i++) data_expect.push_back(byte_item(saved[i]));
    end
    data_expect.push_back(chunk_end(ABORT_MALFORMED));
    send_chunk(1, 2, 1, 1);
    finish_test();
    retire_chunk(1);

    begin_test("frame after the limit's abort is dropped until the next start");
    entry_expect.push_back(chunk_begin(0, 2));
    data_expect.push_back(chunk_begin(0, 2));
    add_good_chunk();
    data_expect.push_back(chunk_end(0));
    send_chunk(2, 0, 1, 1);
    finish_test();
    retire_chunk(0);

    begin_test("cut-through lengths, every frame size from 1 to 48");
    apply_reset(0);
    synchronize(8'h75, 0);
    cut_check = 1;
    for (int size = 1; size <= 48; size++) begin
      int total;
      frame_sizes.delete();
      entry_expect.push_back(chunk_begin((size - 1) % 2, size - 1));
      data_expect.push_back(chunk_begin((size - 1) % 2, size - 1));
      add_mixed_chunk();
      data_expect.push_back(chunk_end(0));
      total = chunk_stream.size();
      while (total > 0) begin
        frame_sizes.push_back(total > size ? size : total);
        total -= (total > size ? size : total);
      end
      send_sized(size - 1);
      finish_test();
      check_cuts();
      retire_chunk((size - 1) % 2);
    end

    begin_test("cut-through lengths, worked examples");
    for (int example = 0; example < 2; example++) begin
      frame_sizes.delete();
      entry_expect.push_back(chunk_begin(example, 48 + example));
      data_expect.push_back(chunk_begin(example, 48 + example));
      add_predicate(KIND_INT8, 4, 1);
      add_dictionary(KIND_INT8, 3, 1, 1);
      add_bits_page(1, 80, 1);
      add_bits_page(2, 9, 1);
      data_expect.push_back(chunk_end(0));
      // Header byte 11 gives the 8 result header bytes, 2-bit body bytes 1 and 2 one each.
      // A frame that ends inside a page header owns none of it.
      if (example == 0) begin
        frame_sizes.push_back(31);
        frame_sizes.push_back(5);
        frame_sizes.push_back(17);
        frame_sizes.push_back(15);
        cut_expect.push_back(cut_item(48, 18, 0));
        cut_expect.push_back(cut_item(48, 10, 0));
      end else begin
        frame_sizes.push_back(31);
        frame_sizes.push_back(29);
        frame_sizes.push_back(8);
        cut_expect.push_back(cut_item(49, 18, 0));
        cut_expect.push_back(cut_item(49, 10, 0));
      end
      page_bytes = chunk_stream;
      chunk_stream.delete();
      foreach (frame_sizes[f])
        send_frame(8'h01, {6'd0, f == frame_sizes.size() - 1, f == 0}, host_epoch,
                   16'(48 + example), frame_sizes[f]);
      finish_test();
      check_cuts();
      retire_chunk(example);
    end

    begin_test("cut-through lengths, random frames with stalls");
    entry_stall_percent = 30;
    data_stall_percent = 30;
    rx_gap_percent = 20;
    cut_stall_percent = 70;
    for (int n = 0; n < 40; n++) begin
      int total;
      frame_sizes.delete();
      entry_expect.push_back(chunk_begin(n % 2, 50 + n));
      data_expect.push_back(chunk_begin(n % 2, 50 + n));
      add_mixed_chunk();
      if (n % 2 == 1) add_bits_page(1, 8 * 1400, 1);
      data_expect.push_back(chunk_end(0));
      total = chunk_stream.size();
      while (total > 0) begin
        int size;
        size = $urandom_range(n % 3 == 0 ? 1468 : 30, 1);
        if (size > total) size = total;
        frame_sizes.push_back(size);
        total -= size;
      end
      send_sized(50 + n);
      finish_test();
      check_cuts();
      retire_chunk(n % 2);
    end
    entry_stall_percent = 0;
    data_stall_percent = 0;
    rx_gap_percent = 0;
    cut_stall_percent = 0;

    begin_test("cut-through entries of a chunk cut off by a lost frame");
    entry_expect.push_back(chunk_begin(0, 90));
    data_expect.push_back(chunk_begin(0, 90));
    add_predicate(KIND_INT8, 4, 1);
    add_dictionary(KIND_INT8, 3, 1, 1);
    add_bits_page(1, 80, 1);
    begin
      frame_sizes.delete();
      frame_sizes.push_back(chunk_stream.size() - 6);
      model_cuts(90);
      for (int i = 0; i < 6; i++) void'(data_expect.pop_back());
      page_bytes = chunk_stream;
      chunk_stream.delete();
      send_frame(8'h01, 8'h01, host_epoch, 16'd90, frame_sizes[0]);
      lose_frame(3);
      send_frame(8'h01, 8'h02, host_epoch, 16'd90, 3);
    end
    data_expect.push_back(chunk_end(ABORT_LOST_FRAME));
    finish_test();
    check_cuts();
    retire_chunk(0);
    cut_check = 0;

    for (int pass = 0; pass < 2; pass++) begin
      begin_test({"held cut-through entries", (pass == 1) ? ", with stalls" : ""});
      apply_reset(0);
      synchronize(8'h76, 0);
      cut_check = 1;
      if (pass == 1) begin
        entry_stall_percent = 30;
        data_stall_percent = 30;
        rx_gap_percent = 20;
        cut_stall_percent = 70;
      end
      for (int shape = 0; shape < 9; shape++) begin
        test_name = {"held cut-through entries: ", held_names[shape], (pass == 1) ? ", with stalls" : ""};
        held_shape(shape, shape);
        finish_test();
        check_cuts();
        retire_chunk(shape % 2);
      end

      test_name = {"held cut-through entries: held entry, then a close in the same frame",
                   (pass == 1) ? ", with stalls" : ""};
      apply_reset(0);
      synchronize(8'h77, 0);
      held_then_closed();
      finish_test();
      check_cuts();
      entry_stall_percent = 0;
      data_stall_percent = 0;
      rx_gap_percent = 0;
      cut_stall_percent = 0;
    end
    cut_check = 0;

    for (int pass = 0; pass < 2; pass++) begin
      for (int path = 0; path < 12; path++) begin
        string suffix;
        suffix = (pass == 1) ? ", with stalls" : "";
        begin_test({"cut-through run of a chunk closed inside a host frame: ", close_names[path], suffix});
        apply_reset(0);
        synchronize(8'h80, 0);
        cut_check = 1;
        if (pass == 1) begin
          entry_stall_percent = 30;
          data_stall_percent = 30;
          rx_gap_percent = 20;
          cut_stall_percent = 70;
        end
        close_case(path);
        finish_test();
        check_cuts();
        if (path == 9) expect_equal("credit pulses", credit_pulses, 1);
        entry_stall_percent = 0;
        data_stall_percent = 0;
        rx_gap_percent = 0;
        cut_stall_percent = 0;
      end
    end

    begin_test("cut-through entries of a chunk closed by its 4,097th frame");
    apply_reset(0);
    synchronize(8'h81, 0);
    entry_expect.push_back(chunk_begin(0, 0));
    data_expect.push_back(chunk_begin(0, 0));
    add_predicate(KIND_INT8, 4, 1);
    add_dictionary(KIND_INT8, 3, 1, 1);
    add_bits_page(1, 8 * (2 * 4097 - 31 - 12), 1);
    drop_expected_bytes(2);
    data_expect.push_back(chunk_end(ABORT_MALFORMED));
    frame_sizes.delete();
    for (int f = 0; f < 4096; f++) frame_sizes.push_back(2);
    model_cuts(0);
    send_chunk(0, 2, 1, 1);
    finish_test();
    check_cuts();
    send_cut_chunk(1, 1);
    finish_test();
    check_cuts();
    cut_check = 0;

    $display("%0d idle cycles with a random rx_word", poisoned);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS parser unit testbench");
    else $display("FAIL parser unit testbench");
    $finish;
  end

  // Guard against a hang
  initial begin
    #20ms;
    $display("FAIL parser unit testbench: time-out in %s", test_name);
    $finish;
  end

endmodule
