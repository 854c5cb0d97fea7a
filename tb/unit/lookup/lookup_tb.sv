// Lookup path unit testbench

`timescale 1ns / 1ps

module lookup_tb;
  import dpf_pkg::*;

  localparam int MAX_WORDS = 400000;
  localparam int MAX_ITEMS = 400000;
  localparam int MAX_BITS  = 300000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;

  logic        alloc_valid = 1'b0, alloc_buffer = 1'b0;
  logic [1:0]  buffers_free;
  logic        layout_valid = 1'b0, layout_buffer = 1'b0;
  logic [16:0] layout_n = '0;
  logic        layout_null = 1'b0;
  logic        write_valid = 1'b0, write_buffer = 1'b0, write_bit = 1'b0;
  logic [15:0] write_code = '0;
  logic        done_valid = 1'b0, done_buffer = 1'b0;
  logic [3:0]  done_status = '0;
  logic [35:0] data_word = '0;
  logic        data_valid = 1'b0;
  logic        data_ready;
  sel_item_t   sel_item;
  logic        sel_valid;
  logic        sel_ready = 1'b0;
  logic        retire;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        abort_open;
  logic [15:0] abort_open_chunk;
  /* verilator lint_on UNUSEDSIGNAL */

  lookup_path dut (
    .clk           (clk),
    .rst           (rst),
    .alloc_valid   (alloc_valid),
    .alloc_buffer  (alloc_buffer),
    .buffers_free  (buffers_free),
    .layout_valid  (layout_valid),
    .layout_buffer (layout_buffer),
    .layout_n      (layout_n),
    .layout_null   (layout_null),
    .write_valid   (write_valid),
    .write_buffer  (write_buffer),
    .write_code    (write_code),
    .write_bit     (write_bit),
    .done_valid    (done_valid),
    .done_buffer   (done_buffer),
    .done_status   (done_status),
    .data_word     (data_word),
    .data_valid    (data_valid),
    .data_ready    (data_ready),
    .sel_item      (sel_item),
    .sel_valid     (sel_valid),
    .sel_ready     (sel_ready),
    .retire        (retire),
    .abort_open    (abort_open),
    .abort_chunk   (abort_open_chunk)
  );

  always #5 clk = ~clk;

  // Stimulus and expectations
  logic [35:0] words [MAX_WORDS];
  logic [31:0] bitmap_words [MAX_BITS];
  logic [2:0]  expect_kind [MAX_ITEMS];
  logic [4:0]  expect_count [MAX_ITEMS];
  logic [15:0] expect_bits [MAX_ITEMS];
  logic        expect_run_bit [MAX_ITEMS];
  logic        expect_runs [MAX_ITEMS];
  logic [3:0]  expect_status [MAX_ITEMS];
  logic [31:0] expect_value [MAX_ITEMS];
  int          word_total, item_total, entry_total, chunk_total;
  int          chunk_buffer [1024];
  int          chunk_entries [1024];
  int          chunk_layout [1024];
  int          chunk_status [1024];
  int          chunk_written [1024];
  int          chunk_null [1024];
  int          chunk_first_word [1024];

  string       case_dir;
  int          stall_percent, gap_percent, eval_gap_percent, seed, hold_check;
  int          errors = 0;
  int          reset_at = 0;
  logic        abandon = 1'b0;
  int          received = 0;
  int          retired = 0;
  longint      cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic load_case();
    int fd, count, value, w, k;
    logic [35:0] word;
    logic [31:0] group;
    int kind, cnt, bits, run_bit, runs, status;
    logic [31:0] item_value;
    fd = $fopen({case_dir, "/data.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s/data.txt", case_dir);
      $finish;
    end
    count = $fscanf(fd, "%d\n", word_total);
    for (int i = 0; i < word_total; i++) begin
      count = $fscanf(fd, "%h\n", word);
      words[i] = word;
    end
    $fclose(fd);

    fd = $fopen({case_dir, "/eval.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s/eval.txt", case_dir);
      $finish;
    end
    count = $fscanf(fd, "%d\n", chunk_total);
    w = 0;
    for (int c = 0; c < chunk_total; c++) begin
      count = $fscanf(fd, "%d %h %d %h %h %d\n", chunk_buffer[c], chunk_entries[c], chunk_layout[c],
                      chunk_status[c], chunk_written[c], chunk_null[c]);
      chunk_first_word[c] = w;
      for (k = 0; k < (chunk_written[c] + 31) / 32; k++) begin
        count = $fscanf(fd, "%h\n", group);
        bitmap_words[w] = group;
        w++;
      end
    end
    $fclose(fd);

    fd = $fopen({case_dir, "/expect.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL: cannot open %s/expect.txt", case_dir);
      $finish;
    end
    count = $fscanf(fd, "%d %d\n", item_total, entry_total);
    for (int i = 0; i < item_total; i++) begin
      count = $fscanf(fd, "%h %h %h %h %h %h %h\n", kind, cnt, bits, run_bit, runs, status, item_value);
      expect_kind[i]    = 3'(kind);
      expect_count[i]   = 5'(cnt);
      expect_bits[i]    = 16'(bits);
      expect_run_bit[i] = 1'(run_bit);
      expect_runs[i]    = 1'(runs);
      expect_status[i]  = 4'(status);
      expect_value[i]   = item_value;
    end
    $fclose(fd);
    value = 0;
    $display("case %s: %0d words, %0d chunks with buffers, %0d items expected", case_dir, word_total,
             chunk_total, item_total);
  endtask

  // Act as the evaluator, one chunk after another, as soon as its buffer is free
  task automatic drive_evaluator();
    for (int c = 0; c < chunk_total; c++) begin
      @(negedge clk);
      while (!buffers_free[chunk_buffer[c]] && !abandon) @(negedge clk);
      if (abandon) return;
      alloc_valid  = 1'b1;
      alloc_buffer = 1'(chunk_buffer[c]);
      @(negedge clk);
      alloc_valid = 1'b0;
      repeat ($urandom_range(3, 1)) @(negedge clk);
      if (chunk_layout[c] != 0) begin
        layout_valid  = 1'b1;
        layout_buffer = 1'(chunk_buffer[c]);
        layout_n      = 17'(chunk_entries[c]);
        layout_null   = 1'(chunk_null[c]);
        @(negedge clk);
        layout_valid = 1'b0;
        layout_null  = 1'b0;
      end
      for (int code = 0; code < chunk_written[c]; code++) begin
        while ($urandom_range(99, 0) < eval_gap_percent) begin
          write_valid = 1'b0;
          @(negedge clk);
        end
        if (abandon) return;
        write_valid  = 1'b1;
        write_buffer = 1'(chunk_buffer[c]);
        write_code   = 16'(code);
        write_bit    = bitmap_words[chunk_first_word[c] + code / 32][code % 32];
        @(negedge clk);
      end
      write_valid = 1'b0;
      $display("evaluator done chunk %0d buffer %0d cycle %0d", c, chunk_buffer[c], cycle);
      done_valid  = 1'b1;
      done_buffer = 1'(chunk_buffer[c]);
      done_status = 4'(chunk_status[c]);
      @(negedge clk);
      done_valid = 1'b0;
    end
  endtask

  // Count the rows of the open page as they leave
  longint page_bits_rows = 0;
  int     hold_checks = 0;

  // Stop the input after a word of a 1 or 2-bit page, then expect every code whose bits
  // have arrived to have left
  task automatic check_hold(input longint rows, input longint bytes_in, input int width);
    longint expected;
    data_valid = 1'b0;
    repeat (40) @(negedge clk);
    expected = (bytes_in * 8) / width;
    if (expected > rows) expected = rows;
    if (page_bits_rows != expected) begin
      if (errors < 20) $display("ERROR: cycle %0d %0d rows out after %0d body bytes of a %0d-bit page, expected %0d",
                                cycle, page_bits_rows, bytes_in, width, expected);
      errors++;
    end
    hold_checks++;
  endtask

  // Feed the data stream with random gaps between words, holding each word until it is taken
  task automatic drive_data();
    int     i;
    logic   accepted;
    int     page_width;
    logic   page_narrow;
    logic   want_rows;
    longint rows, bytes_in;
    int     seen;
    i = 0;
    seen = 0;
    accepted = 1'b1;
    page_narrow = 1'b0;
    want_rows = 1'b0;
    rows = 0;
    bytes_in = 0;
    page_width = 1;
    while (i < word_total) begin
      @(negedge clk);
      if (abandon) return;
      if (hold_check != 0 && i > seen) begin
        seen = i;
        if (words[i - 1][35:34] == 2'd1 && words[i - 1][31:28] == 4'h6) begin
          page_width  = int'(words[i - 1][4:0]);
          page_narrow = !words[i - 1][16] && !words[i - 1][17] && page_width <= 2;
          want_rows   = 1'b1;
          bytes_in    = 0;
        end else if (words[i - 1][35:34] == 2'd2 && want_rows) begin
          rows      = longint'(words[i - 1][31:0]);
          want_rows = 1'b0;
        end else if (words[i - 1][35:34] == 2'd0) begin
          bytes_in += longint'(words[i - 1][33:32]) + 1;
          if (page_narrow && (words[i - 1][33:32] != 2'd3 || $urandom_range(99, 0) < 20))
            check_hold(rows, bytes_in, page_width);
        end
      end
      if (accepted && $urandom_range(99, 0) < gap_percent) begin
        data_valid = 1'b0;
      end else begin
        data_valid = 1'b1;
        data_word  = words[i];
        #1;
        accepted = data_ready;
        if (accepted) i++;
      end
    end
    @(negedge clk);
    data_valid = 1'b0;
  endtask

  `include "idle_poison.svh"

  // Idle fields are random unless +poison=0. Draw them after every driver has set this
  // cycle's valids.
  always @(negedge clk) begin
    #2;
    if (poison != 0) begin
      logic [63:0] draw, word_draw;
      draw      = poison_draw();
      word_draw = poison_draw();
      if (!data_valid) begin
        data_word = word_draw[35:0];
        poisoned++;
      end
      if (!alloc_valid) alloc_buffer = draw[0];
      if (!layout_valid) {layout_buffer, layout_null, layout_n} = draw[19:1];
      if (!write_valid) {write_buffer, write_bit, write_code} = draw[37:20];
      if (!done_valid) {done_buffer, done_status} = draw[42:38];
    end
  end

  // Stall the selection stream at random
  always @(negedge clk) begin
    if (rst) sel_ready = 1'b0;
    else     sel_ready = $urandom_range(99, 0) >= stall_percent;
  end

  // Measure each long page from its SEL_PAGE to its last row
  longint page_start_cycle, page_last_cycle, page_rows, page_lookups;
  int     page_open = 0;
  logic   page_nullable = 1'b0;
  int     page_number = 0;

  task automatic close_page();
    longint span;
    if (page_open != 0 && page_rows >= 2000) begin
      span = page_last_cycle - page_start_cycle;
      $display("rate page %0d rows %0d lookups %0d cycles %0d per_cycle %0.3f rows_per_cycle %0.3f", page_number,
               page_rows, page_lookups, span, real'(page_lookups) / real'(span), real'(page_rows) / real'(span));
    end
    page_open = 0;
  endtask

  // Count the result bytes of a chunk of narrow bit-packed pages, 8 header bytes and a bit per
  // row a page, from its first SEL_PAGE to its last, which leaves out the last page
  int     result_rate = 0;
  int     narrow_pages = 0;
  logic   narrow_only = 1'b1;
  longint narrow_first_cycle, narrow_last_cycle, narrow_bytes, narrow_open_bytes;
  int     narrow_width, narrow_rows;
  initial if (!$value$plusargs("result_rate=%d", result_rate)) result_rate = 0;

  task automatic count_narrow_page();
    if (sel_item.runs || sel_item.bits[0] || sel_item.count > 5'd2) narrow_only = 1'b0;
    if (narrow_pages == 0) begin
      narrow_first_cycle = cycle;
      narrow_bytes       = 0;
    end else begin
      narrow_bytes += narrow_open_bytes;
    end
    narrow_last_cycle = cycle;
    narrow_open_bytes = 8 + (longint'(sel_item.value) + 7) / 8;
    narrow_width      = int'(sel_item.count);
    narrow_rows       = int'(sel_item.value);
    narrow_pages++;
  endtask

  task automatic close_narrow_chunk();
    longint span;
    span = narrow_last_cycle - narrow_first_cycle;
    if (result_rate != 0 && narrow_only && narrow_pages >= 8 && span > 0)
      $display("result rate chunk %0d pages %0d width %0d rows %0d bytes %0d cycles %0d result_bytes_per_cycle %0.3f",
               sel_item.value, narrow_pages, narrow_width, narrow_rows, narrow_bytes, span,
               real'(narrow_bytes) / real'(span));
    narrow_pages = 0;
    narrow_only  = 1'b1;
  endtask

  // Trace the unpacker on request
  int trace = 0;
  initial if (!$value$plusargs("trace=%d", trace)) trace = 0;
  always @(negedge clk) begin
    if (trace != 0 && cycle < trace && cycle > trace - 30) begin
      $display("%0d: state %0d valid %0d ready %0d word %09h x1 %0d/%0d token %0d/%0d space %0d avail %0d fill %0d issue %0d/%0d bufready %b wbad %0d",
               cycle, dut.unpack.state, data_valid, data_ready, data_word, dut.unpack.x1_valid,
               dut.unpack.x1_kind, dut.unpack.token_valid, dut.unpack.token.kind, dut.space_ok,
               dut.unpack.avail, dut.unpack.fill, dut.unpack.issue, dut.unpack.issue_kind, dut.unpack.buffer_ready, dut.unpack.width_bad);
    end
  end

  // Check that the flat window steering agrees with the unpacker's decision, except in an abort
  // cycle, whose takes are cleared
  always @(posedge clk) begin
    if (!rst && !dut.unpack.abort_now && dut.unpack.take !== dut.unpack.taking) begin
      if (errors < 20) $display("ERROR: cycle %0d take %b but window steering %b", cycle, dut.unpack.take,
                                dut.unpack.taking);
      errors++;
    end
  end

  // Check that every group taken is in the window
  always @(posedge clk) begin
    if (!rst && dut.unpack.consume_onehot[0] && dut.unpack.avail_in < {1'b0, dut.unpack.stride}) begin
      if (errors < 20) $display("ERROR: cycle %0d stride of %0d bits taken from %0d bits", cycle,
                                dut.unpack.stride, dut.unpack.avail_in);
      errors++;
    end
    if (!rst && dut.unpack.consume_onehot[1] && dut.unpack.avail_in < {1'b0, dut.unpack.last_need[5:0]}) begin
      if (errors < 20) $display("ERROR: cycle %0d short group of %0d bits taken from %0d bits", cycle,
                                dut.unpack.last_need, dut.unpack.avail_in);
      errors++;
    end
  end

  // Compare every item against the reference. SEL_BITS items are compared as a row stream,
  // because the unpacker cuts a group short whenever its input runs dry.
  int expect_offset = 0;

  task automatic compare_bits();
    int          need;
    int          rows;
    logic [15:0] got;
    logic [15:0] want;
    need = int'(sel_item.count);
    got  = sel_item.bits;
    if (need == 0 || (sel_item.bits >> need) != 16'd0 || sel_item.run_bit !== 1'b0 || sel_item.runs !== 1'b0
        || sel_item.status !== 4'd0 || sel_item.value !== 32'd0) begin
      if (errors < 20) $display("ERROR: item %0d got SEL_BITS count %0d bits %04h with stray fields", received,
                                sel_item.count, sel_item.bits);
      errors++;
    end
    while (need > 0) begin
      if (received >= item_total || expect_kind[received] !== SEL_BITS) begin
        if (errors < 20) $display("ERROR: item %0d got %0d SEL_BITS rows where none are expected", received, need);
        errors++;
        return;
      end
      rows = int'(expect_count[received]) - expect_offset;
      if (rows > need) rows = need;
      want = expect_bits[received] >> expect_offset;
      if (((got ^ want) & 16'((17'd1 << rows) - 17'd1)) != 16'd0) begin
        if (errors < 20) begin
          $display("ERROR: item %0d got rows %04h (count %0d) from row %0d", received, got, rows, expect_offset);
          $display("       expected count %0d bits %04h", expect_count[received], expect_bits[received]);
        end
        errors++;
      end
      got            = got >> rows;
      need          -= rows;
      expect_offset += rows;
      if (expect_offset == int'(expect_count[received])) begin
        expect_offset = 0;
        received++;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst && sel_valid && sel_ready) begin
      if (sel_item.kind == SEL_BITS) begin
        compare_bits();
      end else if (received >= item_total) begin
        if (errors < 20) $display("ERROR: extra item kind %0d value %0h", sel_item.kind, sel_item.value);
        errors++;
      end else if (expect_offset != 0 || sel_item.kind !== expect_kind[received] || sel_item.count !== expect_count[received]
                   || sel_item.bits !== expect_bits[received]
                   || sel_item.run_bit !== expect_run_bit[received]
                   || sel_item.runs !== expect_runs[received]
                   || sel_item.status !== expect_status[received]
                   || sel_item.value !== expect_value[received]) begin
        if (errors < 20) begin
          $display("ERROR: item %0d got kind %0d count %0d bits %04h run_bit %0d runs %0d status %0d value %0h",
                   received, sel_item.kind, sel_item.count, sel_item.bits, sel_item.run_bit, sel_item.runs,
                   sel_item.status, sel_item.value);
          $display("       expected kind %0d count %0d bits %04h run_bit %0d runs %0d status %0d value %0h",
                   expect_kind[received], expect_count[received], expect_bits[received],
                   expect_run_bit[received], expect_runs[received], expect_status[received],
                   expect_value[received]);
        end
        errors++;
      end
      if (sel_item.kind == SEL_PAGE || sel_item.kind == SEL_CHUNK_END) close_page();
      if (sel_item.kind == SEL_PAGE) count_narrow_page();
      if (sel_item.kind == SEL_CHUNK_END) close_narrow_chunk();
      if (sel_item.kind == SEL_LEVEL && sel_item.runs) begin
        page_rows       += longint'(sel_item.value);
        page_last_cycle  = cycle;
      end
      if (sel_item.kind == SEL_LEVEL && !sel_item.runs && sel_item.count == 5'd0) begin
        page_rows       += longint'(sel_item.value);
        page_last_cycle  = cycle;
      end
      if (sel_item.kind == SEL_CHUNK_END)
        $display("chunk end %0d status %0d cycle %0d", sel_item.value, sel_item.status, cycle);
      if (sel_item.kind == SEL_PAGE) begin
        page_open        = 1;
        page_number++;
        page_start_cycle = cycle;
        page_last_cycle  = cycle;
        page_rows        = 0;
        page_lookups     = 0;
        page_nullable    = sel_item.bits[0];
      end
      if (sel_item.kind == SEL_PAGE) page_bits_rows = 0;
      if (sel_item.kind == SEL_BITS) begin
        page_bits_rows += longint'(sel_item.count);
        if (!page_nullable) page_rows += longint'(sel_item.count);
        page_lookups    += longint'(sel_item.count);
        page_last_cycle  = cycle;
      end
      if (sel_item.kind == SEL_RUN) begin
        if (!page_nullable) page_rows += longint'(sel_item.value);
        page_lookups    += 1;
        page_last_cycle  = cycle;
      end
      if (sel_item.kind != SEL_BITS) received++;
    end
    if (!rst && retire) retired++;
  end

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "cases/basic";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 0;
    if (!$value$plusargs("evalgap=%d", eval_gap_percent)) eval_gap_percent = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("hold_check=%d", hold_check)) hold_check = 0;
    void'($urandom(seed));
    load_case();
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // Reset the unit in mid-traffic, then run the whole case again from the first cycle after reset
    if (reset_at > 0) begin
      fork
        drive_evaluator();
        drive_data();
      join_none
      repeat (reset_at) @(negedge clk);
      $display("reset at cycle %0d after %0d items", cycle, received);
      abandon = 1'b1;
      rst     = 1'b1;
      repeat (3) @(negedge clk);
      alloc_valid  = 1'b0;
      layout_valid = 1'b0;
      write_valid  = 1'b0;
      done_valid   = 1'b0;
      data_valid   = 1'b1;
      data_word    = words[0];
      #1;
      if (data_ready !== 1'b0 || sel_valid !== 1'b0 || retire !== 1'b0) begin
        $display("ERROR: a port is open during reset (data_ready %b sel_valid %b retire %b)", data_ready,
                 sel_valid, retire);
        errors++;
      end
      repeat (3) @(negedge clk);
      data_valid = 1'b0;
      abandon    = 1'b0;
      received   = 0;
      expect_offset = 0;
      retired    = 0;
      page_open  = 0;
      rst        = 1'b0;
    end
    fork
      drive_evaluator();
      drive_data();
    join_none
    begin : watch
      longint limit;
      limit = 200000 + 40 * longint'(word_total) + 4 * longint'(item_total);
      while ((received < item_total || retired < entry_total) && cycle < limit) @(posedge clk);
      repeat (50) @(posedge clk);
      if (received < item_total) begin
        $display("ERROR: timed out with %0d of %0d items", received, item_total);
        errors++;
      end
    end
    if (retired != entry_total) begin
      $display("ERROR: %0d retire pulses for %0d chunks", retired, entry_total);
      errors++;
    end
    if (buffers_free !== 2'b11) begin
      $display("ERROR: buffers_free is %b at the end", buffers_free);
      errors++;
    end
    if (hold_check != 0) $display("hold checks %0d", hold_checks);
    if (hold_check != 0 && hold_checks == 0) begin
      $display("ERROR: no hold check ran");
      errors++;
    end
    $display("idle cycles with a random data_word %0d", poisoned);
    $display("cycles %0d items %0d errors %0d", cycle, received, errors);
    if (errors == 0) $display("PASS %s", case_dir);
    else             $display("FAIL %s", case_dir);
    $finish;
  end

endmodule
