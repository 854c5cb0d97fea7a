// Return path unit testbench

module return_path_tb;
  import dpf_pkg::*;

  localparam int CREDIT_INTERVAL = 10_000;
  localparam int PAGE_LIMIT      = 1484;
  localparam longint unsigned MAX32 = 64'hFFFF_FFFF;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  sel_item_t   sel_item;
  logic        sel_valid;
  logic        sel_ready;
  logic [47:0] port_mac = 48'h02_00_5E_10_20_30;
  logic [47:0] host_mac = 48'h0;
  logic [15:0] credit_limit = 16'd0;
  logic [7:0]  epoch = 8'd0;
  logic        synchronized = 1'b0;
  logic        credit_now = 1'b0;
  logic [35:0] tx_word;
  logic        tx_valid;
  logic        tx_ready;
  logic        chunk_done;
  logic        chunk_aborted;
  logic [3:0]  abort_reason;
  logic [15:0] abort_chunk;
  logic        cut_ready;
  logic        cut_valid = 1'b0;
  logic [15:0] cut_chunk = 16'd0;
  logic [10:0] cut_length = 11'd0;
  logic        cut_held = 1'b0;
  logic        tx_underrun = 1'b0;
  logic        abort_open = 1'b0;
  logic [15:0] abort_open_chunk = 16'd0;

  return_path #(.CREDIT_INTERVAL(CREDIT_INTERVAL)) dut (
    .clk           (clk),
    .rst           (rst),
    .sel_item      (sel_item),
    .sel_valid     (sel_valid),
    .sel_ready     (sel_ready),
    .abort_open    (abort_open),
    .abort_open_chunk (abort_open_chunk),
    .port_mac      (port_mac),
    .host_mac      (host_mac),
    .credit_limit  (credit_limit),
    .epoch         (epoch),
    .synchronized  (synchronized),
    .credit_now    (credit_now),
    .cut_valid     (cut_valid),
    .cut_ready     (cut_ready),
    .cut_chunk     (cut_chunk),
    .cut_length    (cut_length),
    .cut_held         (cut_held),
    .tx_word       (tx_word),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_underrun   (tx_underrun),
    .chunk_done    (chunk_done),
    .chunk_aborted (chunk_aborted),
    .abort_reason  (abort_reason),
    .abort_chunk   (abort_chunk)
  );

  always #5 clk = !clk;

  // Bookkeeping
  longint cycle = 0;
  int     errors = 0;
  int     phase_errors = 0;
  int     passed = 0;
  int     failed = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Model MAC TX behind the FIFO at 1.25 byte times a cycle, with its 8-byte start delay
  localparam int WIRE_TOLERANCE = 40;
  real          wire_free = 0.0;
  real          wire_left_at_end = 0.0;
  int           wire_limit = 1;

  task automatic wire_commit(input int count, input longint start_cycle);
    real now;
    now = real'(start_cycle) * 1.25;
    if (wire_limit == 0) wire_free = now;
    wire_left_at_end = (wire_free > now) ? wire_free - now : 0.0;
    wire_free = ((wire_free > now) ? wire_free : now + 8.0) + ((count < 30) ? 85.0 : real'(count + 55));
  endtask
  int word_number = 0;

  task automatic fail(input string message);
    errors++;
    if (errors - phase_errors <= 6) $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Stimulus and reference queues
  logic [61:0]  item_queue [$];
  byte unsigned expect_bytes [$];
  int           expect_length [$];
  int           expect_chunk [$];
  int           expect_status [$];
  int           expect_pages [$];
  int           event_status [$];
  int           event_chunk [$];
  int           page_kind [$];
  longint       page_rows [$];
  longint       page_input [$];
  int           page_checked [$];
  byte unsigned tail_bytes [$];
  bit           tail_cut [$];
  bit           cut_stream [$];
  bit           current_cut = 1'b0;
  int           page_null_result = 0;
  int           row_bits [$];
  longint       run_length [$];
  int           run_bit [$];

  int           valid_percent = 100;
  int           ready_percent = 100;
  longint       chunk_rows;
  longint       chunk_qualifying;
  int           chunk_start_index;
  int           chunk_number;
  int           chunk_page_count;
  int           next_chunk = 0;

  function automatic logic [61:0] make_item(input logic [2:0] kind, input logic [4:0] count,
                                            input logic [15:0] bits, input logic run_bit_in,
                                            input logic runs, input logic [3:0] status,
                                            input logic [31:0] value);
    sel_item_t item;
    item.kind    = kind;
    item.count   = count;
    item.bits    = bits;
    item.run_bit = run_bit_in;
    item.runs    = runs;
    item.status  = status;
    item.value   = value;
    return item;
  endfunction

  function automatic int varint_size(input longint unsigned value);
    int size = 1;
    while (value >= 128) begin
      value = value >> 7;
      size++;
    end
    return size;
  endfunction

  // Stand in for the parser: every run of cut-through bytes, cut at the host frame's
  // page limit, becomes one length entry for the framer, as at a host frame's end. A
  // test that lays out host frames itself sets manual_entries and pushes its own.
  localparam int HOST_PAGE_LIMIT = 1468;
  localparam int CUT_FRAME_LIMIT = 1476;
  int           entry_length [$];
  int           entry_chunk [$];
  bit           entry_held [$];
  bit           expect_cut [$];
  int           cut_run = 0;
  bit           manual_entries = 1'b0;

  task automatic close_cut_run();
    if (cut_run != 0 && !manual_entries) begin
      entry_length.push_back(cut_run);
      entry_chunk.push_back(chunk_number);
      entry_held.push_back(1'b0);
    end
    cut_run = 0;
  endtask

  task automatic push_entry(input int length, input bit held);
    entry_length.push_back(length);
    entry_chunk.push_back(chunk_number);
    entry_held.push_back(held);
  endtask

  task automatic account_byte(input bit cut);
    expect_cut.push_back(cut);
    if (!cut) close_cut_run();
    else begin
      cut_run++;
      if (cut_run == HOST_PAGE_LIMIT) close_cut_run();
    end
  endtask

  // Expect a byte, with the cut-through flag of the page it belongs to
  task automatic put_byte(input byte unsigned value);
    expect_bytes.push_back(value);
    cut_stream.push_back(current_cut);
    account_byte(current_cut);
  endtask

  task automatic put_tail(input byte unsigned value);
    tail_bytes.push_back(value);
    tail_cut.push_back(current_cut);
  endtask

  task automatic push_varint(input longint unsigned value);
    while (value >= 128) begin
      put_tail(8'(value[6:0]) | 8'h80);
      value = value >> 7;
    end
    put_tail(8'(value[6:0]));
  endtask

  // Move the finished part of the page into the expected stream
  task automatic commit_tail();
    while (tail_bytes.size() != 0) begin
      expect_bytes.push_back(tail_bytes.pop_front());
      cut_stream.push_back(tail_cut[0]);
      account_byte(tail_cut.pop_front());
    end
  endtask

  task automatic drop_tail();
    tail_bytes.delete();
    tail_cut.delete();
  endtask

  task automatic push_be(input longint unsigned value, input int size);
    for (int k = size - 1; k >= 0; k--) put_byte(8'(value >> (8 * k)));
  endtask

  task automatic begin_chunk();
    chunk_number = next_chunk;
    next_chunk = (next_chunk + 1) % 65536;
    item_queue.push_back(make_item(SEL_CHUNK_BEGIN, 0, 16'h0, 1'b0, 1'b0, 4'h0, 32'(chunk_number)));
    chunk_rows = 0;
    chunk_qualifying = 0;
    chunk_start_index = expect_bytes.size();
    chunk_page_count = 0;
    drop_tail();
  endtask

  task automatic end_chunk(input int status);
    if (status == 0) commit_tail();
    drop_tail();
    item_queue.push_back(make_item(SEL_CHUNK_END, 0, 16'h0, 1'b0, 1'b0, 4'(status),
                                   32'(chunk_number)));
    current_cut = 1'b0;
    put_byte(8'h85);
    put_byte(8'(status));
    put_byte(8'h00);
    put_byte(8'h00);
    push_be(longint'(chunk_rows), 6);
    push_be(longint'(chunk_qualifying), 6);
    expect_length.push_back(expect_bytes.size() - chunk_start_index);
    expect_chunk.push_back(chunk_number);
    expect_status.push_back(status);
    expect_pages.push_back(chunk_page_count);
    event_status.push_back(status);
    event_chunk.push_back(chunk_number);
  endtask

  task automatic skip_chunk(input int status);
    begin_chunk();
    end_chunk(status);
  endtask

  // Kinds of page: 0 bits, 1 runs, 2 nullable
  task automatic page_header(input int runs, input longint rows, input longint input_size,
                             input int checked, input int width = 0, input int nullable = 0);
    commit_tail();
    item_queue.push_back(make_item(SEL_PAGE, 5'(width), 16'(nullable), 1'(page_null_result), 1'(runs),
                                   4'h0, 32'(rows)));
    current_cut = nullable == 0 && runs == 0 && width <= 2;
    put_byte(nullable != 0 ? 8'h86 : runs != 0 ? 8'h84 : 8'h83);
    put_byte(8'h00);
    put_byte(8'h00);
    put_byte(8'h00);
    push_be(longint'(rows) & MAX32, 4);
    page_kind.push_back(nullable != 0 ? 2 : runs);
    page_rows.push_back(rows);
    page_input.push_back(input_size);
    page_checked.push_back(checked);
    chunk_page_count++;
  endtask

  // Describe a bit-packed input page of w-bit codes and send its first rows
  task automatic bits_page(input int rows, input int width, input int density,
                           input int sent, input int fixed_count);
    int row;
    int count;
    logic [15:0] bits;
    logic [7:0] packed_byte;
    page_header(0, rows, 12 + (rows * width + 7) / 8, sent == rows, width);
    row_bits.delete();
    for (int k = 0; k < rows; k++) row_bits.push_back(($urandom % 100) < density ? 1 : 0);

    // Reference: whole bytes go out, the last partial byte waits for the page end
    for (int k = 0; k + 8 <= sent; k += 8) begin
      packed_byte = 8'h00;
      for (int b = 0; b < 8; b++) packed_byte[b] = 1'(row_bits[k + b]);
      put_byte(packed_byte);
    end
    // The last byte of a page leaves with its last row, a partial byte of a page cut off waits
    if (sent % 8 != 0) begin
      packed_byte = 8'h00;
      for (int b = 0; b < sent % 8; b++) packed_byte[b] = 1'(row_bits[sent - sent % 8 + b]);
      if (sent == rows) put_byte(packed_byte);
      else put_tail(packed_byte);
    end

    // Items of random sizes, with junk above the count
    row = 0;
    while (row < sent) begin
      count = (fixed_count != 0) ? fixed_count : 1 + $urandom % 16;
      if (count > sent - row) count = sent - row;
      bits = 16'($urandom);
      for (int b = 0; b < count; b++) begin
        bits[b] = 1'(row_bits[row + b]);
        chunk_qualifying += row_bits[row + b];
      end
      item_queue.push_back(make_item(SEL_BITS, count, bits, 1'b0, 1'b0, 4'h0, 32'h0));
      row += count;
    end
    chunk_rows += sent;
  endtask

  // Send the runs in run_length/run_bit as a run page, the first sent of them
  task automatic runs_page(input int sent, input int code_bytes, input int checked);
    longint rows = 0;
    longint input_size = 12;
    longint unsigned merged;
    int merged_bit;
    int open;
    for (int k = 0; k < run_length.size(); k++) begin
      rows += run_length[k];
      input_size += code_bytes + varint_size(longint'(run_length[k]));
    end
    page_header(1, rows, input_size, checked);

    // Reference: merge equal neighbours below 2^34, the open record waits
    open = 0;
    merged = 0;
    merged_bit = 0;
    for (int k = 0; k < sent; k++) begin
      if (open != 0 && merged_bit == run_bit[k] && merged + longint'(run_length[k]) < (64'd1 << 34))
        merged += longint'(run_length[k]);
      else begin
        if (open != 0) begin
          push_varint((merged << 1) | longint'(merged_bit));
          commit_tail();
        end
        open = 1;
        merged = longint'(run_length[k]);
        merged_bit = run_bit[k];
      end
      item_queue.push_back(make_item(SEL_RUN, 0, 16'h0, 1'(run_bit[k]), 1'b0, 4'h0,
                                     32'(run_length[k])));
      chunk_rows += run_length[k];
      if (run_bit[k] != 0) chunk_qualifying += run_length[k];
    end
    if (open != 0) push_varint((merged << 1) | longint'(merged_bit));
  endtask

  // Fill run_length and run_bit
  task automatic make_runs(input int count, input int style, input int change_percent);
    int bit_value = $urandom % 2;
    longint length;
    run_length.delete();
    run_bit.delete();
    for (int k = 0; k < count; k++) begin
      if (k != 0 && ($urandom % 100) < change_percent) bit_value = 1 - bit_value;
      case (style)
        0: length = 1 + $urandom % 70;
        1: case ($urandom % 5)
             0: length = 1 + $urandom % 63;
             1: length = 64 + $urandom % 8192;
             2: length = 8192 + $urandom % (1 << 20);
             3: length = (64'd1 << 20) + $urandom % (1 << 27);
             default: length = (64'd1 << 27) + longint'($urandom % (1 << 30));
           endcase
        2: length = MAX32 - ($urandom % 4);
        default: length = (64'd1 << 20) + $urandom % (1 << 26);
      endcase
      run_length.push_back(length);
      run_bit.push_back(bit_value);
    end
  endtask

  // Send a nullable page of random level records. Style 0 mixes every record kind, 1 is
  // NULL runs only, 2 groups with no NULL, 3 groups of NULL only, 4 alternating groups
  // whose codes come as one run each.
  int           level_kind [$];
  longint       level_rows [$];
  longint       level_bits [$];
  longint       null_open_length;
  int           null_open_bit;
  int           null_open;

  task automatic null_run_close();
    if (null_open != 0) push_varint((null_open_length << 2) | (longint'(null_open_bit) << 1));
    null_open = 0;
  endtask

  task automatic null_run_add(input longint length, input int value);
    if (null_open != 0 && (value != null_open_bit || null_open_length + length >= (64'd1 << 33))) begin
      null_run_close();
      commit_tail();
    end
    if (null_open != 0) null_open_length += length;
    else begin
      null_open = 1;
      null_open_length = length;
      null_open_bit = value;
    end
    chunk_rows += length;
    if (value != 0) chunk_qualifying += length;
  endtask

  // Send compacted qualify bits as BITS items of random sizes, or of code_item_size
  int bits_queue [$];
  int code_item_size = 0;
  int group_rows_fixed = 0;

  task automatic send_codes(input int codes_as_runs);
    int count;
    int first;
    logic [15:0] bits;
    if (codes_as_runs != 0) begin
      first = 0;
      while (first < bits_queue.size()) begin
        count = 1;
        while (first + count < bits_queue.size() && bits_queue[first + count] == bits_queue[first]
               && ($urandom % 8) != 0) count++;
        item_queue.push_back(make_item(SEL_RUN, 0, 16'h0, 1'(bits_queue[first]), 1'b0, 4'h0, 32'(count)));
        first += count;
      end
    end else begin
      first = 0;
      while (first < bits_queue.size()) begin
        count = (code_item_size != 0) ? code_item_size : 1 + $urandom % 16;
        if (count > bits_queue.size() - first) count = bits_queue.size() - first;
        bits = 16'($urandom);
        for (int b = 0; b < count; b++) bits[b] = 1'(bits_queue[first + b]);
        item_queue.push_back(make_item(SEL_BITS, 5'(count), bits, 1'b0, 1'b0, 4'h0, 32'h0));
        first += count;
      end
    end
  endtask

  // Expect a bits record of the rows in bits_queue, after the open result run
  task automatic bits_record();
    logic [7:0] packed_byte;
    null_run_close();
    push_varint((longint'(bits_queue.size()) << 1) | 1);
    commit_tail();
    for (int k = 0; k < bits_queue.size(); k += 8) begin
      packed_byte = 8'h00;
      for (int b = 0; b < 8 && k + b < bits_queue.size(); b++) packed_byte[b] = 1'(bits_queue[k + b]);
      put_byte(packed_byte);
    end
    chunk_rows += bits_queue.size();
    foreach (bits_queue[k]) chunk_qualifying += bits_queue[k];
  endtask

  task automatic nullable_page(input int records, input int runs, input int width, input int style,
                               input int density);
    longint rows = 0;
    longint input_size = 16;
    longint length;
    int kind;
    int codes [$];
    int row_results [$];
    longint value_length [$];
    int value_bit [$];
    int value_count [$];
    logic [63:0] levels;
    int index;
    int next_run;

    // Draw the records first, since the header carries the row count
    level_kind.delete();
    level_rows.delete();
    level_bits.delete();
    for (int r = 0; r < records; r++) begin
      kind = (style == 0) ? $urandom % 4 : (style == 1) ? 0 : 2;
      levels = '0;
      value_count.push_back(0);
      case (kind)
        0: length = ($urandom % 4 == 0) ? 1 + longint'($urandom % (1 << 24)) : 1 + $urandom % 100;
        1: begin
          if (runs != 0) begin
            make_runs(1 + $urandom % 8, 0, 50);
            length = 0;
            for (int k = 0; k < run_length.size(); k++) begin
              value_length.push_back(run_length[k]);
              value_bit.push_back(run_bit[k]);
              length += run_length[k];
            end
            value_count[r] = run_length.size();
          end else length = 1 + $urandom % 300;
        end
        default: begin
          length = (group_rows_fixed != 0) ? group_rows_fixed : ($urandom % 3 == 0) ? 64 : 1 + $urandom % 64;
          case (style)
            2: levels = '1;
            3: levels = '0;
            4: for (int j = 0; j < 64; j++) levels[j] = 1'((j + r) % 2);
            default: levels = {$urandom, $urandom};
          endcase
          if (length < 64) levels = levels & ((64'd1 << length) - 1);
        end
      endcase
      level_kind.push_back(kind);
      level_rows.push_back(length);
      level_bits.push_back(longint'(levels));
      rows += length;
      input_size += 3 + ((kind >= 2) ? 8 + 2 * length : (kind == 1 ? length * 2 : 0));
    end
    page_header(runs, rows, input_size, 1, width, 1);
    null_open = 0;
    next_run = 0;

    for (int r = 0; r < records; r++) begin
      length = level_rows[r];
      if (level_kind[r] == 0) begin
        // NULL run
        item_queue.push_back(make_item(SEL_LEVEL, 0, 16'h0, 1'b0, 1'b1, 4'h0, 32'(length)));
        null_run_add(length, page_null_result);
      end else if (level_kind[r] == 1) begin
        // Run of values: result runs on a run page, a bits record on a bit-packed page
        item_queue.push_back(make_item(SEL_LEVEL, 0, 16'h0, 1'b1, 1'b1, 4'h0, 32'(length)));
        if (runs != 0) begin
          for (int k = 0; k < value_count[r]; k++) begin
            item_queue.push_back(make_item(SEL_RUN, 0, 16'h0, 1'(value_bit[next_run]), 1'b0, 4'h0,
                                           32'(value_length[next_run])));
            null_run_add(value_length[next_run], value_bit[next_run]);
            next_run++;
          end
        end else begin
          codes.delete();
          for (int k = 0; k < length; k++) codes.push_back(($urandom % 100) < density ? 1 : 0);
          bits_queue = codes;
          send_codes(0);
          bits_record();
        end
      end else begin
        // Group: a head, its levels 16 rows an item, then its codes
        levels = 64'(level_bits[r]);
        item_queue.push_back(make_item(SEL_LEVEL, 0, 16'h0, 1'b0, 1'b0, 4'h0, 32'(length)));
        for (int first = 0; first < length; first += 16)
          item_queue.push_back(make_item(SEL_LEVEL, 5'((length - first > 16) ? 16 : length - first),
                                         levels[first +: 16], 1'b0, 1'b0, 4'h0, 32'($urandom % 17)));
        codes.delete();
        row_results.delete();
        for (int j = 0; j < length; j++)
          if (levels[j]) codes.push_back((style == 4) ? 1 - (r % 2) : (($urandom % 100) < density ? 1 : 0));
        bits_queue = codes;
        send_codes(runs);
        index = 0;
        for (int j = 0; j < length; j++) begin
          if (levels[j]) row_results.push_back(codes[index++]);
          else row_results.push_back(page_null_result);
        end
        bits_queue = row_results;
        bits_record();
      end
    end
    null_run_close();
  endtask

  `include "idle_poison.svh"

  // Draw idle items and length entries unless +poison=0
  function automatic sel_item_t poison_item();
    logic [$bits(sel_item_t)-1:0] draw;
    draw = $bits(sel_item_t)'(poison_draw());
    return draw;
  endfunction

  // Input driver. With show_stale set, an idle cycle shows stale_item, as the gather shows
  // its next queue slot while it has no item.
  logic      release_now = 1'b0;
  logic      show_stale = 1'b0;
  sel_item_t stale_item = '0;

  always @(posedge clk) begin
    if (rst && !release_now) begin
      sel_valid <= 1'b0;
      if (poison != 0) sel_item <= poison_item();
    end else if (!sel_valid || sel_ready || release_now) begin
      if (item_queue.size() != 0 && ($urandom % 100) < valid_percent) begin
        sel_item  <= item_queue.pop_front();
        sel_valid <= 1'b1;
      end else begin
        sel_valid <= 1'b0;
        if (show_stale) sel_item <= stale_item;
        else if (poison != 0) begin
          sel_item <= poison_item();
          poisoned++;
        end
      end
    end
  end

  // Parser side: length entries in order, pushed whenever the framer has room
  always @(posedge clk) begin
    cut_valid <= 1'b0;
    if (!rst && cut_ready && entry_length.size() != 0) begin
      cut_length <= 11'(entry_length.pop_front());
      cut_chunk  <= 16'(entry_chunk.pop_front());
      cut_held   <= entry_held.pop_front();
      cut_valid  <= 1'b1;
    end else if (poison != 0) begin
      {cut_held, cut_chunk, cut_length} <= 28'(poison_draw());
    end
  end

  // TX FIFO model
  // Hold tx_ready low while the modelled 2 KB TX FIFO is full, unless the wire is switched off
  always @(posedge clk)
    tx_ready <= ($urandom % 100) < ready_percent
                && (wire_limit == 0
                    || wire_free - real'(cycle) * 1.25 + 4.0 * real'(word_number) < 2000.0);

  // Header fields move on their own, so the late stamp can be checked
  int stamp_drift = 0;

  always @(posedge clk) begin
    if (stamp_drift != 0 && ($urandom % 3) == 0) credit_limit <= credit_limit + 16'd1;
    if (stamp_drift != 0 && ($urandom % 997) == 0) epoch <= epoch + 8'd1;
    if (stamp_drift != 0 && ($urandom % 1499) == 0) synchronized <= !synchronized;
  end

  // Frame capture and checks
  byte unsigned frame [$];
  byte unsigned stream [$];
  int           expect_sequence = 0;
  int           frames_result = 0;
  int           frames_credit = 0;
  int           chunks_checked = 0;
  int           pages_checked = 0;
  int           stream_frames = 0;
  logic [7:0]   stamp_epoch;
  int           stamp_sync;
  int           stamp_credit;
  longint       last_word_cycle = 0;
  longint       credit_start_cycle = 0;
  longint       frame_start_cycle = 0;
  longint       end_frame_cycle = 0;
  longint       cut_end_cycle = 0;
  localparam int SETTLE_CYCLES = 40;
  int           chunk_open = 0;
  int           chunk_in_flight = -1;
  int           frames_early = 0;
  int           frames_cut = 0;
  int           cut_stream_end [$];
  int           cut_count [$];
  real          cut_wire_end [$];
  int           frames_full = 0;

  // Cut one cut-through frame when armed. MAC TX cuts it at the first data word that is not
  // in its FIFO when the wire needs it, then owes only the inverted FCS and the gap, and
  // reports the underrun on core_clk after its event synchronizer.
  localparam int UNDERRUN_DELAY = 5;
  localparam int CROSSING_CYCLES = 3;
  // A frame of 32 page bytes behind a cut frame closes early at once, since 20 cycles of
  // count is below its 8 words plus 18. Its bytes take 16 cycles (page header and 12 items
  // of 16 rows, two cycles held at the frame boundary), and the close and start take no
  // more than the 24 cycles of the chunk end latency case.
  localparam int UNDERRUN_CLOSE_BOUND = 16 + 24;
  int           underrun_armed = 0;
  int           underruns = 0;
  bit           frame_dropped = 1'b0;
  real          frame_wire_start = 0.0;
  longint       underrun_pulse_cycle = -1;

  always @(posedge clk) tx_underrun <= !rst && cycle == underrun_pulse_cycle;

  task automatic check_pages(input int chunk_index_pages);
    int position;
    longint rows;
    longint seen;
    longint unsigned value;
    int shift;
    int size;
    position = 0;
    for (int p = 0; p < chunk_index_pages; p++) begin
      if (page_kind.size() == 0) begin
        fail("page list ran out");
        return;
      end
      rows = page_rows.pop_front();
      begin
        size = 8;
        if (page_kind[0] == 0) size += int'((rows + 7) / 8);
        else begin
          // Walk the records: runs of a run page, bits records and result runs of a nullable page
          seen = 0;
          while (seen < rows && position + size < stream.size()) begin
            value = 0;
            shift = 0;
            do begin
              value |= longint'(stream[position + size] & 8'h7F) << shift;
              shift += 7;
              size++;
            end while ((stream[position + size - 1] & 8'h80) != 0);
            if (page_kind[0] == 1) seen += longint'(value >> 1);
            else if (value[0]) begin
              seen += longint'(value >> 1);
              size += int'(((value >> 1) + 7) / 8);
            end else seen += longint'(value >> 2);
          end
        end
        if (longint'(size) > page_input[0])
          fail($sformatf("result page of %0d bytes is larger than its input page of %0d",
                         size, page_input[0]));
        pages_checked++;
        position += size;
      end
      void'(page_kind.pop_front());
      void'(page_input.pop_front());
      void'(page_checked.pop_front());
    end
  endtask

  task automatic check_frame();
    int length;
    int count;
    int flags;
    int chunk_field;
    int credit_field;
    int offset;
    bit closed_before_cut;
    longint unsigned destination;
    longint unsigned source;
    length = frame.size();
    if (length < 60) begin
      fail($sformatf("frame of %0d bytes is shorter than 60", length));
      return;
    end
    destination = 0;
    source = 0;
    for (int k = 0; k < 6; k++) begin
      destination = (destination << 8) | frame[k];
      source = (source << 8) | frame[6 + k];
    end
    if (destination != ((host_mac == 48'h0) ? 64'hFFFF_FFFF_FFFF : longint'(host_mac)))
      fail($sformatf("destination %012x", destination));
    if (source != longint'(port_mac)) fail($sformatf("source %012x", source));
    if (frame[12] != 8'h88 || frame[13] != 8'hB5) fail("EtherType");
    if (frame[14] != 8'h01) fail("version");
    flags = frame[16];
    if (frame[17] != 8'(stamp_epoch)) fail("epoch is not the one at the header write");
    if ((flags >> 7) != stamp_sync) fail("synchronized is not the one at the header write");
    if ({frame[18], frame[19]} != 16'(expect_sequence))
      fail($sformatf("sequence %0d, expected %0d", {frame[18], frame[19]}, expect_sequence));
    expect_sequence = (expect_sequence + 1) % 65536;
    chunk_field = {frame[20], frame[21]};
    credit_field = {frame[22], frame[23]};
    if (credit_field != (stamp_sync != 0 ? stamp_credit : 0))
      fail($sformatf("credit %0d, expected %0d", credit_field, stamp_sync != 0 ? stamp_credit : 0));
    count = {frame[24], frame[25]};
    // A cut-through frame has no reserved field, so its page bytes start at 26
    offset = (frame[15] == 8'h83) ? 26 : 30;
    if (offset == 30 && (frame[26] != 0 || frame[27] != 0 || frame[28] != 0 || frame[29] != 0))
      fail("reserved");
    if (length != ((count + offset < 60) ? 60 : count + offset))
      fail($sformatf("frame length %0d for %0d page bytes", length, count));
    if (offset == 30) wire_commit((frame[15] == 8'h82) ? 0 : count, cycle);
    for (int k = offset + count; k < length; k++)
      if (frame[k] != 0) fail("padding is not zero");

    if (frame[15] == 8'h82) begin
      frames_credit++;
      if (count != 0 || chunk_field != 0 || (flags & 8'h7F) != 0) fail("credit frame fields");
      return;
    end
    if (frame[15] != 8'h81 && frame[15] != 8'h83) begin
      fail($sformatf("frame type %02x", frame[15]));
      return;
    end

    frames_result++;
    if (frame[15] == 8'h83) begin
      frames_cut++;
      cut_end_cycle = cycle;
      cut_stream_end.push_back(stream.size() + count);
      cut_count.push_back(count);
    end
    if (count == 0 || count > ((offset == 26) ? CUT_FRAME_LIMIT : PAGE_LIMIT))
      fail($sformatf("page byte count %0d", count));
    if (offset == 26 && (flags & 2) != 0) fail("chunk end flag on a cut-through frame");
    // A cut-through frame may leave before its chunk's end is queued, so its bytes wait
    // in the stream for the chunk's check
    if (expect_length.size() == 0 && offset == 26) begin
      if (((flags & 1) != 0) == (chunk_open != 0)) fail("chunk start flag");
      chunk_open = 1;
      for (int k = 0; k < count; k++) stream.push_back(frame[offset + k]);
      return;
    end
    // So may a result frame of a chunk whose items are still being queued
    if (expect_length.size() == 0
        && !(chunk_field == chunk_in_flight && (flags & 2) == 0)) begin
      fail("result frame with no chunk expected");
      return;
    end
    if (expect_length.size() != 0 && chunk_field != expect_chunk[0])
      fail($sformatf("chunk %0d, expected %0d", chunk_field, expect_chunk[0]));
    if (((flags & 1) != 0) == (chunk_open != 0)) fail("chunk start flag");
    // Check that a frame closed early left when the wire was about to run dry. A result
    // frame closed before cut-through bytes is not early.
    closed_before_cut = stream.size() + count < expect_cut.size() && expect_cut[stream.size() + count];
    if (count == PAGE_LIMIT) frames_full++;
    else if ((flags & 2) == 0 && offset == 30 && !closed_before_cut) begin
      frames_early++;
      if (count < 32) fail($sformatf("frame closed early with %0d page bytes", count));
      if (wire_left_at_end > WIRE_TOLERANCE)
        fail($sformatf("frame closed early with the wire busy for %0.1f more byte times",
                       wire_left_at_end));
    end
    chunk_open = 1;
    for (int k = 0; k < count; k++) stream.push_back(frame[offset + k]);
    stream_frames++;
    if ((flags & 2) != 0) begin
      end_frame_cycle = frame_start_cycle;
      chunk_open = 0;
      if (stream.size() != expect_length[0])
        fail($sformatf("chunk %0d returned %0d bytes, expected %0d", expect_chunk[0],
                       stream.size(), expect_length[0]));
      for (int k = 0; k < expect_length[0]; k++) begin
        if (k < stream.size() && stream[k] != expect_bytes[k]) begin
          fail($sformatf("chunk %0d byte %0d is %02x, expected %02x", expect_chunk[0], k,
                         stream[k], expect_bytes[k]));
          break;
        end
      end
      if (expect_status[0] == 0) check_pages(expect_pages[0]);
      else
        for (int p = 0; p < expect_pages[0]; p++) begin
          void'(page_kind.pop_front());
          void'(page_rows.pop_front());
          void'(page_input.pop_front());
          void'(page_checked.pop_front());
        end
      for (int k = 0; k < expect_length[0]; k++) begin
        void'(expect_bytes.pop_front());
        void'(expect_cut.pop_front());
      end
      void'(expect_length.pop_front());
      void'(expect_chunk.pop_front());
      void'(expect_status.pop_front());
      void'(expect_pages.pop_front());
      stream.delete();
      stream_frames = 0;
      chunks_checked++;
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      word_number <= 0;
      frame.delete();
      frame_dropped = 1'b0;
    end else if (underrun_armed != 0 && !frame_dropped && word_number >= 7 && frame[15] == 8'h83
                 && !(tx_valid && tx_ready)
                 && real'(cycle) > (frame_wire_start + 4.0 * word_number) / 1.25 - CROSSING_CYCLES) begin
      $display("  MAC TX model cuts the cut-through frame at word %0d, cycle %0d", word_number, cycle);
      frame_dropped = 1'b1;
      underrun_armed = 0;
      underruns++;
      wire_free = real'(cycle) * 1.25 + 17.0;
      underrun_pulse_cycle = cycle + UNDERRUN_DELAY;
    end else if (tx_valid && tx_ready) begin
      if (tx_word[35:33] == WORD_ERROR) fail("error end written");
      if (tx_word[32] != 1'b0) fail("bit 32 set");
      if ((word_number == 0) != (tx_word[35:33] == WORD_START)) fail("start word misplaced");
      if (word_number == 0) begin
        frame_start_cycle = cycle;
        credit_start_cycle = cycle;
        frame_wire_start = (wire_free > real'(cycle) * 1.25) ? wire_free : real'(cycle) * 1.25 + 8.0;
      end
      if (word_number == 4) begin
        stamp_epoch  = epoch;
        stamp_sync   = synchronized;
        stamp_credit = credit_limit;
      end
      last_word_cycle = cycle;
      // Put a cut-through frame on the wire from its start word, as MAC TX sends it while
      // it is written. Its page byte count leads word 6.
      if (word_number == 6 && frame[15] == 8'h83) begin
        wire_commit(int'({tx_word[7:0], tx_word[15:8]}) - 4, frame_start_cycle);
        cut_wire_end.push_back(wire_free / 1.25);
      end
      if (tx_word[35]) begin
        for (int k = 0; k <= int'(tx_word[34:33]); k++) frame.push_back(tx_word[8 * k +: 8]);
        check_frame();
        frame.delete();
        frame_dropped = 1'b0;
        word_number <= 0;
      end else begin
        for (int k = 0; k < 4; k++) frame.push_back(tx_word[8 * k +: 8]);
        word_number <= word_number + 1;
      end
    end
  end

  // Check the cut-through flag of every byte the encoder hands to the framer. A plusarg
  // plants a wrong expectation on the first cut-through byte, to show that the check fails.
  int cut_bytes = 0;
  int plant_cut = 0;
  initial if (!$value$plusargs("plant_cut=%d", plant_cut)) plant_cut = 0;

  always @(posedge clk) begin
    if (!rst && dut.group_valid && dut.group_ready) begin
      for (int k = 0; k < int'(dut.group_count); k++) begin
        if (cut_stream.size() == 0) begin
          fail("encoder byte with no expected cut-through flag");
          break;
        end
        if (plant_cut != 0 && cut_stream[0] == 1'b1) begin
          cut_stream[0] = 1'b0;
          plant_cut = 0;
        end
        if (dut.group_cut != cut_stream[0])
          fail($sformatf("out_cut %0d, expected %0d", dut.group_cut, cut_stream[0]));
        if (dut.group_cut) cut_bytes++;
        void'(cut_stream.pop_front());
      end
    end
  end

  // Byte queue bound that the registered ready must keep
  always @(posedge clk) begin
    if (!rst && dut.framer.queue_count > 4'd8) fail("framer byte queue overflow");
  end

  // Chunk events
  always @(posedge clk) begin
    if (!rst && (chunk_done || chunk_aborted)) begin
      if (chunk_done && chunk_aborted) fail("done and aborted together");
      if (event_status.size() == 0) fail("chunk event with none expected");
      else begin
        if (chunk_done != (event_status[0] == 0)) fail("chunk event kind");
        if (chunk_aborted && (abort_reason != 4'(event_status[0]) || abort_chunk != 16'(event_chunk[0])))
          fail($sformatf("abort reports reason %0d chunk %0d, expected %0d chunk %0d",
                         abort_reason, abort_chunk, event_status[0], event_chunk[0]));
        void'(event_status.pop_front());
        void'(event_chunk.pop_front());
      end
    end
  end

  // Throughput probes
  int     measure = 0;
  longint measure_cycles = 0;
  longint measure_items = 0;
  longint measure_stalls = 0;
  longint measure_bytes = 0;

  always @(posedge clk) begin
    if (measure != 0 && sel_valid && (sel_item.kind == SEL_BITS || sel_item.kind == SEL_RUN)) begin
      measure_cycles++;
      if (sel_ready) measure_items++;
      else measure_stalls++;
    end
    if (measure != 0 && dut.group_valid && dut.group_ready) measure_bytes += dut.group_count;
  end

  // Every item kind, for the group rates
  int     measure_all = 0;
  longint all_cycles = 0;
  longint all_stalls = 0;

  always @(posedge clk) begin
    if (measure_all != 0 && sel_valid) begin
      all_cycles++;
      if (!sel_ready && (sel_item.kind == SEL_LEVEL || sel_item.kind == SEL_BITS || sel_item.kind == SEL_RUN))
        all_stalls++;
    end
  end

  // Rows of a page of 64-row groups at 1-bit codes, every item offered back to back
  task automatic group_rate(input string name, input int style, input real needed);
    real rate;
    valid_percent = 100;
    ready_percent = 100;
    wire_limit = 0;
    code_item_size = 16;
    group_rows_fixed = 64;
    all_cycles = 0;
    all_stalls = 0;
    begin_chunk();
    page_null_result = 1;
    nullable_page(300, 0, 1, style, 50);
    end_chunk(0);
    measure_all = 1;
    drain(name);
    measure_all = 0;
    code_item_size = 0;
    group_rows_fixed = 0;
    wire_limit = 1;
    rate = real'(chunk_rows) / real'(all_cycles);
    $display("  %s: %0d rows in %0d item cycles, %0.2f rows a cycle, %0d stalls, line rate needs %0.2f",
             name, chunk_rows, all_cycles, rate, all_stalls, needed);
    if (all_stalls != 0) fail($sformatf("%s: the encoder held back %0d items", name, all_stalls));
    if (rate < needed * 1.45) fail($sformatf("%s: %0.2f rows a cycle is below 1.45 times the need", name, rate));
  endtask

  // Stop the input after a cut-through page and count its bytes out of the encoder
  task automatic no_wait_page(input int width);
    int rows;
    int bytes_before;
    int expected;
    valid_percent = 100;
    ready_percent = 100;
    rows = 1 + $urandom % 400;
    begin_chunk();
    bits_page(rows, width, 50, rows, 0);
    close_cut_run();
    expected = 8 + (rows + 7) / 8;
    bytes_before = cut_bytes;
    for (int k = 0; k < 20_000 && (item_queue.size() != 0 || sel_valid); k++) @(negedge clk);
    wait_cycles(12);
    $display("  %0d-bit page of %0d rows: %0d of %0d result bytes out with the input stopped", width, rows,
             cut_bytes - bytes_before, expected);
    if (cut_bytes - bytes_before != expected)
      fail($sformatf("%0d-bit page: %0d result bytes wait for later input", width, expected - (cut_bytes - bytes_before)));
    end_chunk(0);
    drain("no wait");
  endtask

  // Phase control
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(input string name);
    longint start = cycle;
    while (item_queue.size() != 0 || sel_valid || expect_length.size() != 0
           || dut.framer.busy || dut.framer.buffer_full != 2'b00) begin
      @(negedge clk);
      if (cycle - start > 2_000_000) begin
        fail($sformatf("%s did not drain: %0d items, %0d chunks left", name, item_queue.size(),
                       expect_length.size()));
        break;
      end
    end
    wait_cycles(4);
  endtask

  task automatic finish_phase(input string name);
    if (event_status.size() != 0) fail($sformatf("%0d chunk events missing", event_status.size()));
    if (errors == phase_errors) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - phase_errors);
    end
    phase_errors = errors;
  endtask

  task automatic do_reset(input int cycles);
    @(negedge clk);
    rst = 1'b1;
    item_queue.delete();
    expect_bytes.delete();
    cut_stream.delete();
    expect_cut.delete();
    entry_length.delete();
    entry_chunk.delete();
    entry_held.delete();
    cut_run = 0;
    drop_tail();
    expect_length.delete();
    expect_chunk.delete();
    expect_status.delete();
    expect_pages.delete();
    event_status.delete();
    event_chunk.delete();
    page_kind.delete();
    page_rows.delete();
    page_input.delete();
    page_checked.delete();
    stream.delete();
    chunk_open = 0;
    expect_sequence = 0;
    wire_free = 0.0;
    repeat (cycles) begin
      @(negedge clk);
      if (sel_ready) fail("sel_ready asserted in reset");
      if (tx_valid) fail("tx_valid asserted in reset");
    end
  endtask

  // Tests
  int     seed;
  int     width;
  int     drawn;
  longint gap;
  int     frames_before;
  int     credit_before;
  int     result_before;
  longint pulse_cycle;
  int     first_accept;
  longint release_cycle;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("return_path unit testbench, seed %0d", seed);
    sel_valid = 1'b0;
    sel_item  = '0;
    tx_ready  = 1'b1;
    do_reset(8);
    rst = 1'b0;
    release_cycle = cycle;

    // Idle credit frame after reset
    wait_cycles(2);
    while (frames_credit == 0 && cycle < CREDIT_INTERVAL + 200) @(negedge clk);
    if (frames_credit != 1) fail("no credit frame after the idle interval");
    gap = credit_start_cycle - release_cycle;
    $display("  first credit frame starts %0d cycles after reset", gap);
    if (gap < CREDIT_INTERVAL || gap > CREDIT_INTERVAL + 8) fail("idle credit frame timing");
    finish_phase("idle credit frame after reset");

    // Bits pages of 1 to 40 rows
    host_mac = 48'h00_1B_21_AA_BB_CC;
    synchronized = 1'b1;
    epoch = 8'h5A;
    credit_limit = 16'd1;
    stamp_drift = 1;
    valid_percent = 70;
    ready_percent = 60;
    for (int c = 0; c < 8; c++) begin
      begin_chunk();
      for (int rows = 1 + c * 5; rows <= 5 + c * 5; rows++)
        bits_page(rows, 1 + $urandom % 16, $urandom % 101, rows, 0);
      end_chunk(0);
    end
    drain("bits pages");
    $display("  %0d chunks, %0d pages checked, %0d result frames", chunks_checked, pages_checked, frames_result);
    finish_phase("bits pages of 1 to 40 rows");

    // Runs with merges
    for (int c = 0; c < 12; c++) begin
      begin_chunk();
      for (int p = 0; p < 3; p++) begin
        make_runs(1 + $urandom % 60, c % 2, 10 + 20 * (c % 4));
        runs_page(run_length.size(), 1, 1);
      end
      end_chunk(0);
    end
    drain("run pages");
    finish_phase("run pages with merges");

    // Lengths near 2^32 and five-byte records
    begin_chunk();
    for (int p = 0; p < 6; p++) begin
      make_runs(1, 2, 0);
      runs_page(1, 1, 1);
    end
    make_runs(2, 2, 100);
    run_length[0] = 64'd1 << 31;
    run_length[1] = (64'd1 << 31) - 1;
    run_bit[1] = run_bit[0];
    runs_page(2, 1, 1);
    end_chunk(0);
    begin_chunk();
    make_runs(5, 2, 0);
    runs_page(5, 1, 1);
    make_runs(3, 2, 0);
    runs_page(3, 1, 1);
    end_chunk(0);
    drain("long runs");
    finish_phase("runs near 2^32, merges past 2^32 and 2^34");

    // Chunks larger than one frame
    for (int c = 0; c < 4; c++) begin
      begin_chunk();
      width = 20_000 + $urandom % 30_000;
      bits_page(width, 1, 50, width, 0);
      for (int p = 0; p < 3; p++) begin
        make_runs(400 + $urandom % 400, 0, 60);
        runs_page(run_length.size(), 1 + $urandom % 3, 1);
      end
      end_chunk(0);
    end
    drain("large chunks");
    finish_phase("chunks larger than one frame");

    // Skipped and aborted chunks
    for (int c = 0; c < 6; c++) skip_chunk(ABORT_SKIPPED);
    for (int c = 0; c < 10; c++) begin
      begin_chunk();
      width = 1 + $urandom % 40;
      bits_page(width, 4, 50, width, 0);
      if (c % 2 == 0) begin
        width = 5 + $urandom % 3000;
        bits_page(width + 10, 2, 50, width, 0);
      end else begin
        make_runs(50 + $urandom % 500, 1, 50);
        runs_page($urandom % run_length.size(), 1, 0);
      end
      end_chunk(1 + $urandom % 10);
      skip_chunk(ABORT_CREDIT);
      begin_chunk();
      bits_page(17, 3, 50, 17, 0);
      end_chunk(0);
    end
    drain("aborts");
    finish_phase("skipped and aborted chunks");

    // Nullable pages of every record kind, mixed with other pages, both NULL results
    valid_percent = 70;
    ready_percent = 60;
    for (int c = 0; c < 16; c++) begin
      begin_chunk();
      page_null_result = c % 2;
      for (int p = 0; p < 5; p++) begin
        width = 1 + $urandom % 16;
        case ($urandom % 4)
          0: begin
            drawn = 1 + $urandom % 200;
            bits_page(drawn, width, 50, drawn, 0);
          end
          1: begin
            make_runs(1 + $urandom % 20, 0, 50);
            runs_page(run_length.size(), 1, 1);
          end
          default: nullable_page(1 + $urandom % 30, $urandom % 2, width, (c + p) % 5, $urandom % 101);
        endcase
      end
      end_chunk(0);
    end
    drain("nullable pages");
    $display("  %0d chunks, %0d pages checked, %0d cut-through bytes seen", chunks_checked, pages_checked,
             cut_bytes);
    finish_phase("nullable pages, both NULL results");

    // A group cut off by an abort: its first window leaves, the rest is dropped
    begin_chunk();
    page_null_result = 1;
    page_header(0, 32, 64, 0, 7, 1);
    item_queue.push_back(make_item(SEL_LEVEL, 0, 16'h0, 1'b0, 1'b0, 4'h0, 32'd32));
    item_queue.push_back(make_item(SEL_LEVEL, 5'd16, 16'hFFFF, 1'b0, 1'b0, 4'h0, 32'd16));
    item_queue.push_back(make_item(SEL_LEVEL, 5'd16, 16'h00FF, 1'b0, 1'b0, 4'h0, 32'd8));
    item_queue.push_back(make_item(SEL_BITS, 5'd16, 16'hA5C3, 1'b0, 1'b0, 4'h0, 32'd0));
    put_byte(8'h41);
    put_byte(8'hC3);
    put_byte(8'hA5);
    chunk_rows += 16;
    chunk_qualifying += 8;
    end_chunk(ABORT_MALFORMED);
    begin_chunk();
    nullable_page(10, 0, 3, 0, 50);
    end_chunk(0);
    drain("group abort");
    finish_phase("group cut off by an abort");

    // A 64-row group whose codes come late, while the idle input shows the end item of an
    // aborted chunk, as the gather's queue does from a slot written before a reset
    valid_percent = 100;
    ready_percent = 100;
    stale_item = sel_item_t'(make_item(SEL_CHUNK_END, 5'd10, 16'hFAD0, 1'b0, 1'b1, ABORT_MALFORMED, 32'd7));
    show_stale = 1'b1;
    for (int c = 0; c < 2; c++) begin
      begin_chunk();
      page_null_result = c;
      page_header(0, 64, 34, 1, 1, 1);
      item_queue.push_back(make_item(SEL_LEVEL, 0, 16'h0, 1'b0, 1'b0, 4'h0, 32'd64));
      for (int first = 0; first < 64; first += 16)
        item_queue.push_back(make_item(SEL_LEVEL, 5'd16, 16'hFFFF, 1'b0, 1'b0, 4'h0, 32'd16));
      bits_queue.delete();
      for (int j = 0; j < 64; j++) bits_queue.push_back($urandom % 2);
      bits_record();
      while (item_queue.size() != 0 || sel_valid) @(negedge clk);
      wait_cycles(6);
      send_codes(0);
      end_chunk(0);
      drain("late codes");
    end
    show_stale = 1'b0;
    finish_phase("group whose codes come late beside a stale aborted chunk end");

    // Bits pages of 1 and 2-bit codes are cut-through, wider ones and every trailer are not
    valid_percent = 100;
    ready_percent = 100;
    cut_bytes = 0;
    for (int c = 0; c < 4; c++) begin
      begin_chunk();
      for (int w = 1; w <= 4; w++) begin
        drawn = 1 + $urandom % 300;
        bits_page(drawn, w, 50, drawn, 0);
      end
      nullable_page(5, 0, 1, 0, 50);
      end_chunk(0);
    end
    drain("cut-through flags");
    $display("  %0d cut-through bytes seen", cut_bytes);
    if (cut_bytes == 0) fail("no cut-through byte seen");
    finish_phase("cut-through flag on pages of 1 and 2-bit codes");

    // Expansion rate of 64-row groups, for the record
    wire_limit = 0;
    measure_cycles = 0;
    measure_items = 0;
    measure_stalls = 0;
    measure_bytes = 0;
    begin_chunk();
    page_null_result = 0;
    nullable_page(200, 0, 1, 2, 50);
    end_chunk(0);
    measure = 1;
    pulse_cycle = cycle;
    drain("group rate");
    measure = 0;
    wire_limit = 1;
    $display("  groups: %0d rows in %0d cycles, %0.2f rows a cycle, %0d code items, %0d stalls",
             chunk_rows, cycle - pulse_cycle, real'(chunk_rows) / real'(cycle - pulse_cycle), measure_items,
             measure_stalls);
    measure_cycles = 0;
    measure_items = 0;
    measure_stalls = 0;
    measure_bytes = 0;
    finish_phase("expansion rate of full groups, measured only");

    // Line-rate groups: 64 rows in 14 bytes at half NULL, 64 NULL rows in 10 bytes, at
    // 120.6 MB/s into a 100 MHz core (1.206 bytes a cycle)
    group_rate("half NULL groups", 5, 64.0 * 1.206 / 14.0);
    group_rate("NULL groups", 3, 64.0 * 1.206 / 10.0);
    finish_phase("groups at line rate with margin");

    // Every complete byte of a cut-through page leaves without later input
    for (int k = 0; k < 6; k++) no_wait_page(1 + k % 2);
    finish_phase("cut-through page bytes leave without later input");

    // Credit frames on credit_now, idle and in traffic
    valid_percent = 100;
    ready_percent = 100;
    stamp_drift = 0;
    wait_cycles(50);
    credit_before = frames_credit;
    @(negedge clk);
    credit_now = 1'b1;
    pulse_cycle = cycle;
    @(negedge clk);
    credit_now = 1'b0;
    while (frames_credit == credit_before && cycle - pulse_cycle < 200) @(negedge clk);
    $display("  credit frame starts %0d cycles after credit_now", credit_start_cycle - pulse_cycle);
    if (frames_credit != credit_before + 1 || credit_start_cycle - pulse_cycle > 8)
      fail("credit frame after credit_now");
    // Slow the TX FIFO so that both buffers wait, then ask for credit
    ready_percent = 30;
    begin_chunk();
    bits_page(100_000, 1, 50, 100_000, 16);
    end_chunk(0);
    while (dut.framer.buffer_full != 2'b11) @(negedge clk);
    result_before = frames_result;
    credit_before = frames_credit;
    @(negedge clk);
    credit_now = 1'b1;
    @(negedge clk);
    credit_now = 1'b0;
    while (frames_credit == credit_before && expect_length.size() != 0) @(negedge clk);
    $display("  credit frame after %0d result frames in traffic", frames_result - result_before);
    if (frames_credit != credit_before + 1 || frames_result - result_before > 1)
      fail("credit frame waited for more than one result frame");
    drain("credit in traffic");
    ready_percent = 100;
    credit_before = frames_credit;
    wait_cycles(4);
    frames_before = frames_result;
    while (frames_credit < credit_before + 1 && cycle - last_word_cycle < 3 * CREDIT_INTERVAL)
      @(negedge clk);
    pulse_cycle = credit_start_cycle;
    while (frames_credit < credit_before + 2 && cycle - last_word_cycle < 3 * CREDIT_INTERVAL)
      @(negedge clk);
    if (frames_credit != credit_before + 2) fail("idle credit frames do not repeat");
    $display("  idle credit frames start %0d cycles apart", credit_start_cycle - pulse_cycle);
    if (credit_start_cycle - pulse_cycle != CREDIT_INTERVAL + 18) fail("idle credit frame period");
    if (frames_result != frames_before) fail("result frame while idle");
    finish_phase("credit frames on credit_now and idle");

    // Backpressure
    valid_percent = 90;
    ready_percent = 25;
    stamp_drift = 1;
    for (int c = 0; c < 6; c++) begin
      begin_chunk();
      width = 5_000 + $urandom % 5_000;
      bits_page(width, 1 + $urandom % 16, 30, width, 0);
      make_runs(200, 1, 50);
      runs_page(200, 1, 1);
      end_chunk(0);
    end
    drain("backpressure");
    finish_phase("backpressure on tx_ready");

    // Throughput of two bytes a cycle, into a TX FIFO that always has room, first in result
    // frames from 4-bit codes, then in cut-through frames from 1-bit codes
    wire_limit = 0;
    valid_percent = 100;
    ready_percent = 100;
    stamp_drift = 0;
    for (int cut = 0; cut < 2; cut++) begin
      measure_cycles = 0;
      measure_items = 0;
      measure_stalls = 0;
      measure_bytes = 0;
      begin_chunk();
      bits_page(16 * 12_000, (cut != 0) ? 1 : 4, 50, 16 * 12_000, 16);
      end_chunk(0);
      measure = 1;
      drain("throughput");
      measure = 0;
      $display("  %0d-bit page: %0d items in %0d cycles, %0d stalls, %0.3f bytes a cycle into the framer",
               (cut != 0) ? 1 : 4, measure_items, measure_cycles, measure_stalls,
               real'(measure_bytes) / real'(measure_cycles));
      if (measure_stalls != 0) fail("the framer held back two bytes a cycle");
      finish_phase((cut != 0) ? "sustained two bytes a cycle in cut-through frames"
                              : "sustained two bytes a cycle in result frames");
    end

    // Four-byte run records, for the record
    measure_cycles = 0;
    measure_items = 0;
    measure_stalls = 0;
    measure_bytes = 0;
    begin_chunk();
    make_runs(6_000, 3, 100);
    runs_page(6_000, 1, 1);
    end_chunk(0);
    measure = 1;
    drain("four-byte records");
    measure = 0;
    $display("  runs: %0d records in %0d cycles, %0d stalls, %0.3f bytes a cycle into the framer",
             measure_items, measure_cycles, measure_stalls,
             real'(measure_bytes) / real'(measure_cycles));
    wire_limit = 1;
    finish_phase("four bytes a cycle, measured only");

    // Early frames on an idle wire, full frames on a busy one. An early close is made only
    // in result frames, so the pages have 4-bit codes, which are not cut-through.
    wait_cycles(4_000);
    frames_before = frames_early;
    result_before = frames_full;
    begin_chunk();
    bits_page(16 * 20_000, 4, 50, 16 * 20_000, 16);
    end_chunk(0);
    drain("busy wire");
    $display("  busy wire: %0d frames closed early, %0d full", frames_early - frames_before,
             frames_full - result_before);
    if (frames_early - frames_before > 8) fail("a busy wire did not get full frames");
    if (frames_early == frames_before) fail("no frame left early on the idle wire");
    valid_percent = 2;
    pulse_cycle = cycle;
    frames_before = frames_result;
    begin_chunk();
    bits_page(16 * 200, 4, 50, 16 * 200, 16);
    end_chunk(0);
    while (frames_result == frames_before && cycle - pulse_cycle < 20_000) @(negedge clk);
    $display("  slow chunk: first frame %0d cycles after its first item", last_word_cycle - pulse_cycle);
    if (expect_length.size() == 0 || last_word_cycle - pulse_cycle > 2_000)
      fail("a slow chunk held its first frame to the chunk end");
    drain("slow chunk");
    valid_percent = 100;
    finish_phase("early close on an idle wire, full frames on a busy one");

    // Latency from chunk end to the frame start, on a page of 4-bit codes, which is not
    // cut-through
    wait_cycles(20);
    begin_chunk();
    bits_page(16, 4, 50, 16, 16);
    end_chunk(0);
    pulse_cycle = cycle;
    drain("latency");
    $display("  chunk end frame starts %0d cycles after the first item was offered", end_frame_cycle - pulse_cycle);
    if (end_frame_cycle - pulse_cycle > 24) fail("frame close at chunk end is slow");

    // Behind a cut-through frame the trailer frame waits out the underrun report
    wait_cycles(20);
    begin_chunk();
    bits_page(16, 2, 50, 16, 16);
    end_chunk(0);
    drain("latency behind a cut-through frame");
    $display("  chunk end frame starts %0d cycles after the cut-through frame's last word",
             end_frame_cycle - cut_end_cycle);
    if (end_frame_cycle - cut_end_cycle > longint'(SETTLE_CYCLES + 4))
      fail("chunk end frame is slow behind a cut-through frame");
    finish_phase("latency of the chunk end frame");

    // Run a cut-through frame of 1,408 page bytes dry on the wire, then time the early
    // close of the result frame behind it
    valid_percent = 100;
    ready_percent = 100;
    wait_cycles(2_000);
    begin_chunk();
    bits_page(16 * 700, 1, 50, 16 * 700, 16);
    bits_page(16 * 2_000, 4, 50, 16 * 2_000, 16);
    end_chunk(0);

    // Expect the trailer with status 11 and the chunk reported as aborted
    expect_bytes[expect_bytes.size() - 15] = 8'(ABORT_TX_UNDERRUN);
    event_status[event_status.size() - 1] = ABORT_TX_UNDERRUN;

    // Stall the input once the frame has 12 words out
    underrun_armed = 1;
    frames_before = frames_cut;
    result_before = frames_early;
    pulse_cycle = cycle;
    while (!(word_number >= 12 && frame[15] == 8'h83) && cycle - pulse_cycle < 20_000) @(negedge clk);
    valid_percent = 0;
    wait_cycles(150);
    valid_percent = 100;

    // Measure from the cut frame's last word to the next frame's start word
    while (frames_cut == frames_before && cycle - pulse_cycle < 20_000) @(negedge clk);
    pulse_cycle = cut_end_cycle;
    while (frame_start_cycle <= pulse_cycle && cycle - pulse_cycle < 20_000) @(negedge clk);
    gap = frame_start_cycle - pulse_cycle;
    $display("  first frame starts %0d cycles after the cut frame's last word, bound %0d", gap,
             UNDERRUN_CLOSE_BOUND);
    if (underruns != 1) fail("the MAC TX model cut no frame");
    if (gap > UNDERRUN_CLOSE_BOUND) fail("early close held back after a transmit underrun");
    drain("underrun");
    if (frames_early == result_before) fail("no frame closed early after the underrun");
    finish_phase("early close after a transmit underrun");

    // Host frames at line rate, each a held run of 700 result bytes (a 1-bit page of 5,536
    // rows), a run page of 12 and a run of 740 at the frame end (5,856 rows), every item
    // offered at once at the start of its host frame's 1,522 byte times. Each host frame
    // must leave as one cut-through frame of at most 1,452 page bytes, and the wire's
    // backlog must settle. Three frames per host frame would take about 1,624 byte times,
    // which grows it by about 84 cycles every host frame.
    valid_percent = 100;
    ready_percent = 100;
    stamp_drift = 0;
    wait_cycles(4_000);
    cut_stream_end.delete();
    cut_count.delete();
    cut_wire_end.delete();
    frames_before = frames_cut;
    result_before = underruns;
    underrun_armed = 1;
    manual_entries = 1'b1;
    begin
      localparam int HOST_FRAMES = 20;
      localparam real HOST_FRAME_CYCLES = 1522.0 / 1.25;
      real slot_start [HOST_FRAMES];
      real latency [HOST_FRAMES];
      real growth;
      real first_worst;
      real second_worst;
      int  backlog_items;
      real first_slot;
      int  ended;
      begin_chunk();
      chunk_in_flight = chunk_number;
      first_slot = real'(cycle);
      backlog_items = 0;
      for (int host = 0; host < HOST_FRAMES; host++) begin
        while (real'(cycle) < first_slot + HOST_FRAME_CYCLES * host) @(negedge clk);
        slot_start[host] = real'(cycle);
        if (item_queue.size() > backlog_items) backlog_items = item_queue.size();
        bits_page(5_536, 1, 50, 5_536, 16);
        push_entry(700, 1'b1);
        run_length.delete();
        run_bit.delete();
        for (int k = 0; k < 4; k++) begin
          run_length.push_back(3 + 7 * k);
          run_bit.push_back(k % 2);
        end
        runs_page(4, 1, 1);
        bits_page(5_856, 1, 50, 5_856, 16);
        push_entry(740, 1'b0);
      end
      end_chunk(0);
      drain("host frames at line rate");
      chunk_in_flight = -1;
      manual_entries = 1'b0;
      underrun_armed = 0;
      if (underruns != result_before) fail("a cut-through frame ran dry on the wire");
      if (frames_cut - frames_before != HOST_FRAMES)
        fail($sformatf("%0d cut-through frames for %0d host frames", frames_cut - frames_before, HOST_FRAMES));
      for (int host = 0; host < HOST_FRAMES && host < cut_stream_end.size(); host++) begin
        if (cut_stream_end[host] != 1452 * (host + 1))
          fail($sformatf("cut-through frame %0d ends at byte %0d of the chunk, not at the end of host frame %0d's run (%0d)",
                         host, cut_stream_end[host], host, 1452 * (host + 1)));
        if (cut_count[host] < 740 || cut_count[host] > 1452)
          fail($sformatf("cut-through frame %0d holds %0d page bytes, not 740 to 1,452", host, cut_count[host]));
      end
      // Time each host frame to the end on the wire of the cut-through frame that ends its run
      ended = 0;
      for (int frame_index = 0; frame_index < cut_stream_end.size() && frame_index < cut_wire_end.size();
           frame_index++) begin
        if (ended < HOST_FRAMES && cut_stream_end[frame_index] == 1452 * (ended + 1)) begin
          latency[ended] = cut_wire_end[frame_index] - slot_start[ended];
          $display("  host frame %0d: cut-through frame of %0d page bytes, off the wire %0.1f cycles after the host frame's start",
                   ended, cut_count[frame_index], latency[ended]);
          ended++;
        end
      end
      if (ended != HOST_FRAMES) fail($sformatf("%0d host frames end with a cut-through frame", ended));
      else begin
        // The backlog builds from an idle wire while early closes split host frames, then
        // settles. Compare the worst of the second ten host frames with the worst of the
        // first ten, allowing one small early frame (85 byte times, 68 cycles) and a word.
        first_worst = 0.0;
        second_worst = 0.0;
        for (int host = 0; host < HOST_FRAMES; host++) begin
          if (host < HOST_FRAMES / 2 && latency[host] > first_worst) first_worst = latency[host];
          if (host >= HOST_FRAMES / 2 && latency[host] > second_worst) second_worst = latency[host];
        end
        growth = second_worst - first_worst;
        $display("  worst latency %0.1f cycles in host frames 0 to 9, %0.1f in 10 to 19, %0d items waiting at most at a host frame's start",
                 first_worst, second_worst, backlog_items);
        if (growth > 72.0)
          fail($sformatf("the wire's backlog grew by %0.1f cycles from the first ten host frames to the next ten", growth));
      end
    end
    finish_phase("host frames of held and frame-end runs at line rate, one cut-through frame each");

    // Reset in mid-traffic, then an item in the first cycle after it
    valid_percent = 80;
    ready_percent = 50;
    begin_chunk();
    bits_page(30_000, 1, 50, 30_000, 0);
    end_chunk(0);
    wait_cycles(3_000);
    do_reset(5);
    next_chunk = 100;
    begin_chunk();
    bits_page(9, 1, 50, 9, 0);
    end_chunk(0);
    valid_percent = 100;
    release_now = 1'b1;
    @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    release_now = 1'b0;
    #1 first_accept = sel_valid && sel_ready;
    @(negedge clk);
    if (!first_accept) fail("item in the first cycle after reset was not taken");
    drain("after reset");
    finish_phase("reset in mid-traffic and first cycle after it");

    $display("%0d result frames, %0d credit frames, %0d chunks, %0d pages size-checked",
             frames_result, frames_credit, chunks_checked, pages_checked);
    $display("%0d idle cycles with a random selection item", poisoned);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
