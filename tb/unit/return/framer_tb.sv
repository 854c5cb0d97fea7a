// Return framer unit testbench

`timescale 1ns / 1ps

module framer_tb;
  import dpf_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [31:0] in_bytes;
  logic [2:0]  in_count;
  logic        in_last;
  logic [15:0] in_chunk;
  logic        in_cut;
  logic        in_valid;
  logic        in_ready;
  logic        cut_valid;
  logic        cut_ready;
  logic [15:0] cut_chunk;
  logic [10:0] cut_length;
  logic        cut_held;
  logic [47:0] port_mac = 48'h02_00_5E_10_20_30;
  logic [47:0] host_mac = 48'h02_AA_BB_CC_DD_EE;
  logic [35:0] tx_word;
  logic        tx_valid;
  logic        tx_ready;
  logic        tx_underrun = 1'b0;
  logic        chunk_done;
  logic        chunk_aborted;
  logic [3:0]  abort_reason;
  logic [15:0] abort_chunk;

  bit          abort_open = 1'b0;
  logic [15:0] abort_open_chunk = 16'd0;

  return_framer #(.CREDIT_INTERVAL(1_000_000)) dut (
    .clk              (clk),
    .rst              (rst),
    .in_bytes         (in_bytes),
    .in_count         (in_count),
    .in_last          (in_last),
    .in_chunk         (in_chunk),
    .in_cut           (in_cut),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .cut_valid        (cut_valid),
    .cut_ready        (cut_ready),
    .cut_chunk        (cut_chunk),
    .cut_length       (cut_length),
    .cut_held         (cut_held),
    .abort_open       (abort_open),
    .abort_open_chunk (abort_open_chunk),
    .port_mac         (port_mac),
    .host_mac         (host_mac),
    .credit_limit     (16'd7),
    .epoch            (8'h42),
    .synchronized     (1'b1),
    .credit_now       (1'b0),
    .tx_word          (tx_word),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .tx_underrun      (tx_underrun),
    .chunk_done       (chunk_done),
    .chunk_aborted    (chunk_aborted),
    .abort_reason     (abort_reason),
    .abort_chunk      (abort_chunk)
  );

  always #5 clk = !clk;

  longint cycle = 0;
  int     errors = 0;
  int     checks = 0;
  string  test_name = "";

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("FAIL %s: %s at cycle %0d", test_name, message, cycle);
  endtask

  task automatic expect_equal(input string what, input longint got, input longint want);
    checks++;
    if (got != want) fail($sformatf("%s is %0d, expected %0d", what, got, want));
  endtask

  // Encoder side: groups of 1 to 4 bytes, {pause, cut, last, chunk, count, bytes}. A pause
  // entry holds the input until the test resumes it.
  logic [53:0] group_queue [$];
  int          valid_percent = 100;
  bit          input_hold = 1'b0;
  bit          paused = 1'b0;
  bit          resume = 1'b0;
  int          groups_taken = 0;
  int          bytes_taken = 0;

  `include "idle_poison.svh"

  // Draw idle groups and entries unless +poison=0
  always @(posedge clk) begin
    logic offered;
    offered = in_valid && !in_ready;
    if (rst) begin
      in_valid <= 1'b0;
      offered = 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        groups_taken++;
        bytes_taken += int'(in_count);
      end
      if (resume) paused <= 1'b0;
      if ((!in_valid || in_ready) && group_queue.size() != 0 && group_queue[0] >= 54'h20_0000_0000_0000) begin
        void'(group_queue.pop_front());
        paused   <= 1'b1;
        in_valid <= 1'b0;
      end else if ((!in_valid || in_ready) && group_queue.size() != 0 && !input_hold && !paused
                   && $urandom_range(99) < valid_percent) begin
        logic [52:0] group;
        group = 53'(group_queue.pop_front());
        {in_cut, in_last, in_chunk, in_count, in_bytes} <= group;
        in_valid <= 1'b1;
        offered = 1'b1;
      end else if (in_valid && in_ready) begin
        in_valid <= 1'b0;
      end
    end
    if (!offered && poison != 0) begin
      {in_cut, in_last, in_chunk, in_count, in_bytes} <= 53'(poison_draw());
      poisoned++;
    end
  end

  // Parser side: cut-through entries in order, pushed whenever ready allows, held flag on top
  logic [27:0] entry_queue [$];
  int          entry_percent = 100;

  always @(posedge clk) begin
    cut_valid <= 1'b0;
    if (!rst && cut_ready && entry_queue.size() != 0 && $urandom_range(99) < entry_percent) begin
      {cut_held, cut_chunk, cut_length} <= entry_queue.pop_front();
      cut_valid <= 1'b1;
    end else if (poison != 0) begin
      {cut_held, cut_chunk, cut_length} <= 28'(poison_draw());
    end
  end

  // MAC side
  int ready_percent = 100;
  always @(posedge clk) tx_ready <= $urandom_range(99) < ready_percent;

  // References
  // Stream bytes are kept as chunk x 256 + byte, statuses by chunk number with -1 for none
  localparam int CHUNKS = 160;
  int           expect_stream [$];
  int           got_stream [$];
  int           expect_cut_length [$];
  int           expect_cut_end [$];
  int           expect_cut_count [$];
  int           expect_count [CHUNKS];
  int           got_count [CHUNKS];
  int           chunk_cut_frames [CHUNKS];
  int           expect_chunk_cut_frames [CHUNKS];
  bit           keep_aborted [CHUNKS];
  int           expect_status [CHUNKS];
  int           report_status [CHUNKS];
  int           cut_frames = 0;
  int           error_frames = 0;
  int           error_chunk [$];
  int           frames = 0;
  longint       cut_start_cycle [$];

  // Build frames from the TX words and check every header field
  byte unsigned frame [$];
  bit           in_frame = 1'b0;
  int           next_sequence = 0;
  bit           chunk_started [CHUNKS];
  bit           chunk_ended [CHUNKS];

  // A cut-through frame carries its run's bytes at its end, behind any result bytes that
  // were in the open result frame, 1,476 page bytes at most
  localparam int CUT_FRAME_LIMIT = 1476;

  task automatic check_frame(input bit errored);
    int type_code, chunk, count, offset, length;
    int run_length, cut_end, cut_count;
    logic [7:0] flags;
    frames++;
    type_code = frame[15];
    flags = frame[16];
    chunk = {frame[20], frame[21]};
    count = {frame[24], frame[25]};
    checks++;
    if ({frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]} != host_mac
        || {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]} != port_mac
        || {frame[12], frame[13]} != 16'h88B5 || frame[14] != 8'h01 || frame[17] != 8'h42
        || {frame[22], frame[23]} != 16'd7 || flags[7] != 1'b1 || flags[6:2] != 5'd0)
      fail("header field wrong");
    expect_equal("frame sequence", {frame[18], frame[19]}, next_sequence);
    next_sequence = (next_sequence + 1) % 65536;
    cut_end = -1;
    if (type_code == 8'h83) begin
      cut_frames++;
      chunk_cut_frames[chunk]++;
      offset = 26;
      expect_equal("cut-through frame end flag", flags[1], 0);
      checks++;
      if (expect_cut_length.size() == 0) fail("cut-through frame not expected");
      else begin
        run_length = expect_cut_length.pop_front();
        cut_end = expect_cut_end.pop_front();
        cut_count = expect_cut_count.pop_front();
        if (!errored) begin
          if (cut_count >= 0) expect_equal("cut-through frame length", count, cut_count);
          else begin
            checks++;
            if (count < run_length || count > ((run_length > CUT_FRAME_LIMIT) ? run_length : CUT_FRAME_LIMIT))
              fail($sformatf("cut-through frame length is %0d, expected %0d and at most %0d result bytes before it",
                             count, run_length, CUT_FRAME_LIMIT - run_length));
          end
        end
      end
    end else begin
      expect_equal("frame type", type_code, 8'h81);
      offset = 30;
      expect_equal("reserved field", {frame[26], frame[27], frame[28], frame[29]}, 0);
    end
    expect_equal("start flag", flags[0], !chunk_started[chunk]);
    chunk_started[chunk] = 1'b1;
    if (flags[1]) chunk_ended[chunk] = 1'b1;
    if (errored) begin
      error_frames++;
      error_chunk.push_back(chunk);
      return;
    end
    expect_equal("page byte count within the limit", count <= 1484, 1);
    length = (offset + count < 60) ? 60 : offset + count;
    expect_equal("frame length", frame.size(), length);
    for (int i = offset + count; i < frame.size(); i++) begin
      checks++;
      if (frame[i] != 8'h00) fail("padding is not 0");
    end
    for (int i = 0; i < count; i++) got_stream.push_back(256 * chunk + frame[offset + i]);
    got_count[chunk] += count;
    if (cut_end >= 0) expect_equal("cut-through frame end in the chunk stream", got_count[chunk], cut_end);
  endtask

  always @(posedge clk) begin
    if (!rst && tx_valid && tx_ready) begin
      logic [2:0] word_type;
      word_type = tx_word[35:33];
      if (word_type == WORD_START) begin
        if (in_frame) fail("start word inside a frame");
        frame.delete();
        in_frame = 1'b1;
      end else if (!in_frame) begin
        fail("word outside a frame");
      end
      if (word_type == WORD_ERROR) begin
        // An error word may take the place of the word with the page byte count
        while (frame.size() < 26) frame.push_back(8'h00);
        if (frame[15] == 8'h83 && {frame[24], frame[25]} == 16'd0 && expect_cut_length.size() != 0)
          {frame[24], frame[25]} = 16'(expect_cut_length[0]);
        check_frame(1'b1);
        in_frame = 1'b0;
      end else begin
        int lanes;
        lanes = word_type[2] ? int'(word_type[1:0]) + 1 : 4;
        for (int k = 0; k < lanes; k++) frame.push_back(tx_word[8*k +: 8]);
        if (frame.size() == 16 && frame[15] == 8'h83) cut_start_cycle.push_back(cycle);
        if (word_type[2]) begin
          check_frame(1'b0);
          in_frame = 1'b0;
        end
      end
    end
  end

  // Chunk reports, the framer names the chunk of a good one too
  always @(posedge clk) begin
    if (!rst && chunk_done) report_status[int'(abort_chunk)] = 0;
    if (!rst && chunk_aborted) report_status[int'(abort_chunk)] = int'(abort_reason);
  end

  // Chunk building
  int current_chunk;

  task automatic push_group(input bit cut, input bit last, input logic [2:0] count,
                          input logic [31:0] bytes);
    group_queue.push_back({1'b0, cut, last, 16'(current_chunk), count, bytes});
  endtask

  // Cut the staged bytes into groups of random sizes
  byte unsigned staged [$];

  task automatic push_staged(input bit cut);
    while (staged.size() != 0) begin
      logic [31:0] bytes;
      int size;
      size = $urandom_range(4, 1);
      if (size > staged.size()) size = staged.size();
      bytes = '0;
      for (int i = 0; i < size; i++) bytes[8*i +: 8] = staged.pop_front();
      push_group(cut, 1'b0, 3'(size), bytes);
    end
  endtask

  task automatic stage_random(input int count, input bit expected);
    for (int i = 0; i < count; i++) begin
      byte unsigned value;
      value = 8'($urandom);
      staged.push_back(value);
      if (expected) begin
        expect_stream.push_back(256 * current_chunk + value);
        expect_count[current_chunk]++;
      end
    end
  endtask

  task automatic stage_value(input byte unsigned value);
    staged.push_back(value);
    expect_stream.push_back(256 * current_chunk + value);
    expect_count[current_chunk]++;
  endtask

  // A cut-through frame of an entry of the given length that ends where the expected
  // stream of the chunk ends now, with count page bytes or -1 for any bytes before the run
  task automatic expect_cut_frame(input int length, input int count);
    expect_cut_length.push_back(length);
    expect_cut_end.push_back(expect_count[current_chunk]);
    expect_cut_count.push_back(count);
  endtask

  // One that never ends normally
  task automatic expect_cut_frame_cut(input int length);
    expect_cut_length.push_back(length);
    expect_cut_end.push_back(-1);
    expect_cut_count.push_back(-1);
  endtask

  task automatic unexpect_cut_frame();
    void'(expect_cut_length.pop_back());
    void'(expect_cut_end.pop_back());
    void'(expect_cut_count.pop_back());
  endtask

  task automatic begin_chunk(input int chunk);
    current_chunk = chunk;
  endtask

  // Store-and-forward bytes
  task automatic add_plain(input int count);
    stage_random(count, 1'b1);
    push_staged(1'b0);
  endtask

  // Cut-through bytes of up to four consecutive host frames, one entry each
  task automatic add_cut(input int first, input int second = 0, input int third = 0,
                         input int fourth = 0);
    int lengths [4];
    lengths[0] = first;
    lengths[1] = second;
    lengths[2] = third;
    lengths[3] = fourth;
    for (int k = 0; k < 4; k++) begin
      if (lengths[k] == 0) continue;
      entry_queue.push_back({16'(current_chunk), 11'(lengths[k])});
      stage_random(lengths[k], 1'b1);
      expect_cut_frame(lengths[k], -1);
    end
    push_staged(1'b1);
  endtask

  // The run of a host frame's end, in a cut-through frame of count page bytes
  task automatic add_cut_exact(input int length, input int count);
    entry_queue.push_back({16'(current_chunk), 11'(length)});
    stage_random(length, 1'b1);
    expect_cut_frame(length, count);
    push_staged(1'b1);
  endtask

  // A held run, ended inside its host frame by a page that is not cut-through: its bytes
  // go into the open result frame
  task automatic add_held(input int length);
    entry_queue.push_back({1'b1, 16'(current_chunk), 11'(length)});
    stage_random(length, 1'b1);
    push_staged(1'b1);
  endtask

  // A held run whose encoder bytes stop short, as an abort leaves it
  task automatic add_held_short(input logic [10:0] length, input int given);
    entry_queue.push_back({1'b1, 16'(current_chunk), length});
    stage_random(given, 1'b1);
    push_staged(1'b1);
  endtask

  // A cut-through frame whose encoder bytes stop short, as an abort leaves it
  task automatic add_cut_short(input int length, input int given);
    entry_queue.push_back({16'(current_chunk), 11'(length)});
    expect_cut_frame_cut(length);
    stage_random(given, 1'b0);
    push_staged(1'b1);
  endtask

  // Cut-through bytes of a run whose chunk closed inside its host frame: the parser
  // pushes an entry of length 0, and the framer drops them
  task automatic add_cut_dropped(input int given);
    entry_queue.push_back({16'(current_chunk), 11'd0});
    stage_random(given, 1'b0);
    push_staged(1'b1);
  endtask

  task automatic end_chunk(input int status);
    logic [127:0] trailer;
    trailer = {8'h85, 8'(status), 8'h00, 8'h00, 48'h0000_0000_0123, 48'h0000_0000_0045};
    if (status == 0 || keep_aborted[current_chunk])
      for (int i = 0; i < 16; i++) expect_stream.push_back(256 * current_chunk + trailer[127 - 8 * i -: 8]);
    expect_status[current_chunk] = status;
    for (int g = 0; g < 4; g++) begin
      logic [31:0] bytes;
      for (int i = 0; i < 4; i++) bytes[8*i +: 8] = trailer[127 - 8 * (4 * g + i) -: 8];
      push_group(1'b0, g == 3, 3'd4, bytes);
    end
  endtask

  // Wait until everything has left and check the streams
  int want [$];
  int got [$];

  task automatic finish_test();
    int quiet;
    quiet = 0;
    while (quiet < 400) begin
      @(posedge clk);
      if (group_queue.size() == 0 && entry_queue.size() == 0 && !in_valid && !tx_valid) quiet++;
      else quiet = 0;
    end
    expect_equal("cut-through frames outstanding", expect_cut_length.size(), 0);
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      int status;
      if (expect_status[chunk] < 0) continue;
      want.delete();
      got.delete();
      status = expect_status[chunk];
      foreach (expect_stream[i]) if (expect_stream[i] / 256 == chunk) want.push_back(expect_stream[i] % 256);
      foreach (got_stream[i]) if (got_stream[i] / 256 == chunk) got.push_back(got_stream[i] % 256);
      if (expect_chunk_cut_frames[chunk] >= 0)
        expect_equal($sformatf("chunk %0d cut-through frames", chunk), chunk_cut_frames[chunk],
                     expect_chunk_cut_frames[chunk]);
      checks++;
      if (report_status[chunk] < 0) fail($sformatf("chunk %0d not reported", chunk));
      else expect_equal($sformatf("chunk %0d reported status", chunk), report_status[chunk], status);
      expect_equal($sformatf("chunk %0d end flag", chunk), chunk_ended[chunk], 1);
      if (status == 0 || keep_aborted[chunk]) begin
        expect_equal($sformatf("chunk %0d stream length", chunk), got.size(), want.size());
        for (int i = 0; i < want.size() && i < got.size(); i++) begin
          checks++;
          if (got[i] != want[i]) begin
            fail($sformatf("chunk %0d byte %0d is %02h, expected %02h", chunk, i, got[i], want[i]));
            break;
          end
        end
      end else begin
        // The abort trailer closes the stream with its status
        checks++;
        if (got.size() < 16 || got[got.size() - 16] != 8'h85) fail("abort trailer missing");
        else expect_equal("trailer status", got[got.size() - 15], status);
      end
    end
    clear_chunks();
  endtask

  task automatic clear_chunks();
    expect_stream.delete();
    got_stream.delete();
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      expect_status[chunk] = -1;
      report_status[chunk] = -1;
      chunk_started[chunk] = 1'b0;
      chunk_ended[chunk] = 1'b0;
      expect_count[chunk] = 0;
      got_count[chunk] = 0;
      chunk_cut_frames[chunk] = 0;
      expect_chunk_cut_frames[chunk] = -1;
      keep_aborted[chunk] = 1'b0;
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    $display("test %s", name);
    cut_frames = 0;
    error_frames = 0;
    error_chunk.delete();
    cut_start_cycle.delete();
  endtask

  // Hold the encoder side once the given number of bytes more has been taken
  task automatic hold_after_bytes(input int count);
    int base;
    base = bytes_taken;
    wait (bytes_taken >= base + count);
    input_hold = 1'b1;
  endtask

  // Fill the wire with another chunk's result frames, so that no early close comes for
  // the next few hundred cycles
  task automatic busy_wire(input int chunk);
    begin_chunk(chunk);
    add_plain(2900);
    end_chunk(0);
  endtask

  // Give a run's entry only once its bytes and those before it are taken, and check that
  // the framer keeps the groups behind them back until then
  task automatic entry_after_bytes(input int base, input int count,
                                   input logic [27:0] entry);
    int taken;
    for (int wait_cycles = 0; wait_cycles < 20000 && bytes_taken < base + count; wait_cycles++)
      @(posedge clk);
    repeat (300) @(posedge clk);
    taken = bytes_taken - base;
    expect_equal("bytes taken before the entry", taken, count);
    expect_equal("frames of the chunk sent before the entry", chunk_started[current_chunk], 0);
    @(negedge clk);
    entry_queue.push_back(entry);
  endtask

  // Hold the encoder side once the given number of groups more has been taken
  task automatic hold_after_groups(input int count);
    int base;
    base = groups_taken;
    wait (groups_taken > base + count);
    input_hold = 1'b1;
  endtask

  int seed;
  int first_byte;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("framer unit testbench, seed %0d", seed);
    in_valid = 1'b0;
    clear_chunks();
    repeat (4) @(negedge clk);
    rst = 1'b0;

    begin_test("store-and-forward chunk as in release 1.0");
    begin_chunk(0);
    add_plain(3000);
    end_chunk(0);
    finish_test();
    expect_equal("cut-through frames", cut_frames, 0);

    begin_test("cut-through frame layout and length at every small size");
    for (int length = 1; length <= 40; length++) begin
      begin_chunk(length);
      add_cut(length);
      end_chunk(0);
    end
    finish_test();
    expect_equal("cut-through frames", cut_frames, 40);

    begin_test("cut-through frames of full host frames");
    begin_chunk(41);
    add_cut(1464, 1464, 1000, 1468);
    end_chunk(0);
    finish_test();
    expect_equal("cut-through frames", cut_frames, 4);

    begin_test("cut-through and other bytes mixed in one host frame");
    begin_chunk(42);
    add_cut(20);
    add_plain(33);
    add_cut(9, 15);
    add_plain(2);
    add_cut(1);
    add_plain(700);
    add_cut(300);
    end_chunk(0);
    begin_chunk(43);
    add_plain(5);
    add_cut(4, 4, 4);
    end_chunk(0);
    finish_test();
    expect_equal("cut-through frames", cut_frames, 8);

    // The early close is pending on an empty queue when the cut-through bytes arrive
    begin_test("cut-through bytes behind an early close with nothing queued");
    for (int count = 38; count <= 45; count++) begin
      // Keep the wire busy while the bytes arrive, so the early close comes after them
      begin_chunk(100 + count - 38);
      add_plain(2900);
      end_chunk(0);
      begin_chunk(90 + count - 38);
      add_plain(count);
      group_queue.push_back({1'b1, 53'd0});
      add_cut(20);
      end_chunk(0);
      wait (paused);
      repeat (3000) @(posedge clk);
      @(negedge clk);
      resume = 1'b1;
      @(negedge clk);
      resume = 1'b0;
      finish_test();
    end
    expect_equal("cut-through frames", cut_frames, 8);

    begin_test("entries late and early, stalls on both sides");
    valid_percent = 60;
    ready_percent = 50;
    entry_percent = 5;
    for (int chunk = 44; chunk < 60; chunk++) begin
      int frames_in;
      begin_chunk(chunk);
      if (chunk % 3 == 0) add_plain($urandom_range(200, 1));
      frames_in = $urandom_range(4, 1);
      add_cut($urandom_range(300, 1), frames_in > 1 ? $urandom_range(300, 1) : 0,
              frames_in > 2 ? $urandom_range(300, 1) : 0, frames_in > 3 ? $urandom_range(300, 1) : 0);
      if (chunk % 2 == 0) add_plain($urandom_range(50, 1));
      if (chunk % 4 == 1) add_cut($urandom_range(20, 1));
      end_chunk(0);
    end
    finish_test();
    valid_percent = 100;
    ready_percent = 100;
    entry_percent = 100;

    begin_test("cut-through frame starts before its bytes are all written");
    begin_chunk(70);
    add_cut(1000);
    end_chunk(0);
    hold_after_groups(10);
    repeat (200) @(posedge clk);
    expect_equal("cut-through frame started while written", cut_start_cycle.size(), 1);
    input_hold = 1'b0;
    finish_test();

    begin_test("abort in a cut-through frame ends it with an error word");
    begin_chunk(71);
    add_cut(30);
    add_plain(10);
    add_cut_short(500, 77);
    end_chunk(ABORT_CODE_RANGE);
    // Entries of the aborted chunk that never got their bytes are dropped
    entry_queue.push_back({16'd71, 11'd40});
    begin_chunk(72);
    add_cut(25);
    end_chunk(0);
    finish_test();
    expect_equal("error frames", error_frames, 1);
    if (error_chunk.size() != 0) expect_equal("error frame chunk", error_chunk[0], 71);

    begin_test("abort before the cut-through frame opens");
    begin_chunk(73);
    add_cut(8);
    add_cut_short(64, 0);
    end_chunk(ABORT_LOST_FRAME);
    begin_chunk(74);
    add_cut(6, 7);
    end_chunk(0);
    // The short frame opens only when a byte of it arrives, so it never opens here
    begin
      int end6, end7;
      end6 = expect_cut_end[expect_cut_end.size() - 2];
      end7 = expect_cut_end[expect_cut_end.size() - 1];
      repeat (3) unexpect_cut_frame();
      expect_cut_length.push_back(6);
      expect_cut_end.push_back(end6);
      expect_cut_count.push_back(-1);
      expect_cut_length.push_back(7);
      expect_cut_end.push_back(end7);
      expect_cut_count.push_back(-1);
    end
    finish_test();
    expect_equal("error frames", error_frames, 0);

    begin_test("transmit underrun makes the trailer status 11");
    begin_chunk(75);
    add_cut(400);
    add_plain(40);
    end_chunk(0);
    hold_after_groups(20);
    while (cut_start_cycle.size() != 1) @(posedge clk);
    repeat (30) @(posedge clk);
    @(negedge clk);
    tx_underrun = 1'b1;
    @(negedge clk);
    tx_underrun = 1'b0;
    input_hold = 1'b0;
    expect_status[75] = ABORT_TX_UNDERRUN;
    begin_chunk(76);
    add_cut(50);
    end_chunk(0);
    finish_test();

    begin_test("underrun reported after the cut-through frame's last word");
    begin_chunk(77);
    add_plain(12);
    add_cut(90);
    end_chunk(0);
    while (cut_start_cycle.size() != 1) @(posedge clk);
    while (expect_cut_length.size() != 0) @(posedge clk);
    repeat (6) @(posedge clk);
    @(negedge clk);
    tx_underrun = 1'b1;
    @(negedge clk);
    tx_underrun = 1'b0;
    expect_status[77] = ABORT_TX_UNDERRUN;
    finish_test();

    begin_test("cut-through bytes of a chunk closed inside a host frame are dropped");
    begin_chunk(80);
    add_cut(30);
    add_plain(10);
    add_cut_dropped(57);
    end_chunk(ABORT_LOST_FRAME);
    begin_chunk(81);
    add_cut(25);
    end_chunk(0);
    // A close in the chunk's first host frame leaves it no cut-through frame, so the
    // trailer frame carries the start flag
    begin_chunk(82);
    add_cut_dropped(40);
    end_chunk(ABORT_MALFORMED);
    begin_chunk(83);
    add_cut(8);
    add_cut_dropped(28);
    end_chunk(ABORT_LOST_FRAME);
    // No byte of the closed run reaches the framer
    begin_chunk(84);
    add_cut(9);
    add_cut_dropped(0);
    end_chunk(ABORT_MALFORMED);
    begin_chunk(85);
    add_cut(7, 8);
    end_chunk(0);
    finish_test();
    expect_equal("cut-through frames", cut_frames, 6);
    expect_equal("error frames", error_frames, 0);

    begin_test("dropped cut-through bytes with late entries and stalls on both sides");
    valid_percent = 60;
    ready_percent = 50;
    entry_percent = 5;
    for (int chunk = 86; chunk < 110; chunk += 2) begin
      begin_chunk(chunk);
      if (chunk % 3 == 0) add_plain($urandom_range(100, 1));
      if (chunk % 4 == 0) add_cut($urandom_range(300, 1));
      add_cut_dropped($urandom_range(300, 0));
      end_chunk(ABORT_LOST_FRAME);
      begin_chunk(chunk + 1);
      add_cut($urandom_range(200, 1));
      end_chunk(0);
    end
    finish_test();
    valid_percent = 100;
    ready_percent = 100;
    entry_percent = 100;
    expect_equal("error frames", error_frames, 0);

    // The lookup path reports the abort while the trailer is still far off, behind
    // more host frames of the chunk than the entry queue holds
    begin_test("lookup-path abort cuts the waiting frame and drops the chunk's entries");
    for (int round = 0; round < 2; round++) begin
      int chunk;
      chunk = 112 + 2 * round;
      begin_chunk(chunk);
      add_cut(30);
      if (round == 0) add_cut_short(500, 77);
      for (int k = 0; k < 20; k++) entry_queue.push_back({16'(chunk), 11'd40});
      group_queue.push_back({1'b1, 53'd0});
      end_chunk(ABORT_CODE_RANGE);
      begin_chunk(chunk + 1);
      add_cut(25);
      end_chunk(0);
      wait (paused);
      repeat (20) @(posedge clk);
      @(negedge clk);
      abort_open = 1'b1;
      abort_open_chunk = 16'(chunk);
      for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles++) begin
        if (error_frames == 1 && entry_queue.size() == 0) break;
        @(posedge clk);
      end
      checks++;
      if (error_frames != 1) fail("frame of the aborted chunk not cut before its trailer");
      checks++;
      if (entry_queue.size() != 0) fail($sformatf("%0d entries not taken before the trailer", entry_queue.size()));
      @(negedge clk);
      abort_open = 1'b0;
      resume = 1'b1;
      @(negedge clk);
      resume = 1'b0;
      finish_test();
    end
    expect_equal("error frames", error_frames, 1);

    begin_test("held runs go into the open result frame");
    begin_chunk(120);
    add_plain(10);
    add_held(50);
    add_plain(10);
    end_chunk(0);
    // A held run that opens the chunk's first frame, and a run of one byte
    begin_chunk(121);
    add_held(30);
    add_plain(12);
    add_held(1);
    add_plain(8);
    end_chunk(0);
    // The page limit falls inside a held run
    begin_chunk(122);
    add_plain(200);
    add_held(1400);
    add_plain(12);
    add_held(700);
    add_plain(9);
    end_chunk(0);
    finish_test();
    expect_equal("cut-through frames", cut_frames, 0);
    expect_equal("error frames", error_frames, 0);

    begin_test("run of a host frame's end joins the open result frame");
    begin_chunk(123);
    add_plain(12);
    add_cut_exact(600, 612);
    add_plain(20);
    end_chunk(0);
    begin_chunk(124);
    add_held(10);
    add_plain(12);
    add_cut_exact(600, 622);
    add_plain(20);
    end_chunk(0);
    // At 1,472 page bytes, the most that always joins
    begin_chunk(125);
    add_held(8);
    add_plain(12);
    add_cut_exact(1452, 1472);
    add_plain(20);
    end_chunk(0);
    for (int chunk = 123; chunk <= 125; chunk++) expect_chunk_cut_frames[chunk] = 1;
    finish_test();
    expect_equal("cut-through frames", cut_frames, 3);
    expect_equal("error frames", error_frames, 0);

    // A busy wire keeps the open frame from closing early while 712 bytes arrive
    begin_test("run of a host frame's end joins 712 bytes behind a busy wire");
    busy_wire(126);
    begin_chunk(127);
    add_held(700);
    add_plain(12);
    add_cut_exact(740, 1452);
    add_plain(20);
    end_chunk(0);
    finish_test();
    expect_equal("cut-through frames", cut_frames, 1);
    expect_equal("error frames", error_frames, 0);

    begin_test("joined cut-through frame starts before its run is all written");
    first_byte = bytes_taken;
    begin_chunk(128);
    add_held(10);
    add_plain(12);
    add_cut_exact(1000, 1022);
    end_chunk(0);
    hold_after_bytes(22 + 200);
    repeat (200) @(posedge clk);
    expect_equal("cut-through frame started while its run is written", cut_start_cycle.size(), 1);
    checks++;
    if (bytes_taken - first_byte >= 22 + 1000) fail("the run was written whole before the hold");
    input_hold = 1'b0;
    finish_test();
    expect_equal("cut-through frames", cut_frames, 1);

    begin_test("run too long for the open result frame gets its own cut-through frame");
    begin_chunk(129);
    add_held(8);
    add_plain(12);
    add_cut_exact(1457, 1457);
    add_plain(20);
    end_chunk(0);
    finish_test();
    expect_equal("cut-through frames", cut_frames, 1);
    busy_wire(130);
    begin_chunk(131);
    add_held(700);
    add_plain(12);
    add_cut_exact(765, 765);
    add_plain(20);
    end_chunk(0);
    finish_test();
    expect_equal("cut-through frames", cut_frames, 2);
    expect_equal("error frames", error_frames, 0);

    // The trailer of an abort ends the owed held bytes, and the chunk's later entries are
    // dropped, so the next chunk's run still gets its own frame
    begin_test("abort trailer while held bytes are owed");
    begin_chunk(132);
    keep_aborted[132] = 1'b1;
    add_plain(10);
    add_held_short(100, 40);
    end_chunk(ABORT_CODE_RANGE);
    entry_queue.push_back({1'b0, 16'd132, 11'd30});
    entry_queue.push_back({1'b1, 16'd132, 11'd20});
    begin_chunk(133);
    add_cut_exact(25, 25);
    end_chunk(0);
    finish_test();
    expect_equal("cut-through frames", cut_frames, 1);
    expect_equal("error frames", error_frames, 0);

    // The lookup path's abort arrives while the held bytes wait with no group at the input
    begin_test("lookup-path abort while held bytes are owed");
    // More entries of the chunk follow than the queue holds, as the parser keeps pushing
    // them until the gather takes the chunk's end
    begin_chunk(134);
    add_plain(10);
    add_held_short(100, 40);
    for (int k = 0; k < 20; k++) entry_queue.push_back({1'b0, 16'd134, 11'd40});
    group_queue.push_back({1'b1, 53'd0});
    end_chunk(ABORT_CODE_RANGE);
    begin_chunk(135);
    add_cut_exact(25, 25);
    end_chunk(0);
    wait (paused);
    repeat (20) @(posedge clk);
    @(negedge clk);
    abort_open = 1'b1;
    abort_open_chunk = 16'd134;
    for (int wait_cycles = 0; wait_cycles < 2000; wait_cycles++) begin
      if (entry_queue.size() == 0) break;
      @(posedge clk);
    end
    checks++;
    if (entry_queue.size() != 0) fail($sformatf("%0d entries not taken before the trailer", entry_queue.size()));
    @(negedge clk);
    abort_open = 1'b0;
    resume = 1'b1;
    @(negedge clk);
    resume = 1'b0;
    finish_test();
    expect_equal("cut-through frames", cut_frames, 1);
    expect_equal("error frames", error_frames, 0);

    begin_test("held and end runs with late entries and stalls on all three sides");
    valid_percent = 60;
    ready_percent = 50;
    entry_percent = 5;
    begin
      int ends, hosts;
      ends = 0;
      for (int chunk = 136; chunk < 152; chunk++) begin
        begin_chunk(chunk);
        hosts = $urandom_range(4, 1);
        for (int host = 0; host < hosts; host++) begin
          if (chunk % 2 == 0 || host != 0) add_plain($urandom_range(40, 8));
          add_held($urandom_range(300, 1));
          add_plain($urandom_range(40, 8));
          if ($urandom_range(3, 0) != 0) begin
            add_cut($urandom_range(300, 1));
            ends++;
          end
        end
        end_chunk(0);
      end
      finish_test();
      expect_equal("cut-through frames", cut_frames, ends);
    end
    valid_percent = 100;
    ready_percent = 100;
    entry_percent = 100;
    expect_equal("error frames", error_frames, 0);

    // The bytes of a run that ends its host frame arrive before its entry, which the
    // framer waits for with the bytes in the open result frame
    begin_test("run taken before its entry comes");
    first_byte = bytes_taken;
    begin_chunk(152);
    stage_random(300, 1'b1);
    expect_cut_frame(300, 300);
    push_staged(1'b1);
    end_chunk(0);
    entry_after_bytes(first_byte, 300, {1'b0, 16'd152, 11'd300});
    expect_chunk_cut_frames[152] = 1;
    finish_test();
    expect_equal("cut-through frames", cut_frames, 1);

    // Result bytes in the open frame go into the run's cut-through frame
    begin_test("run taken before its entry comes, behind result bytes");
    first_byte = bytes_taken;
    busy_wire(153);
    begin_chunk(154);
    add_plain(40);
    stage_random(300, 1'b1);
    expect_cut_frame(300, 340);
    push_staged(1'b1);
    end_chunk(0);
    entry_after_bytes(first_byte, 2916 + 340, {1'b0, 16'd154, 11'd300});
    expect_chunk_cut_frames[154] = 1;
    finish_test();
    expect_equal("cut-through frames", cut_frames, 1);

    // An entry of length 0 empties the frame again, so no byte of the run is sent
    begin_test("entry of length 0 behind bytes taken before it");
    first_byte = bytes_taken;
    begin_chunk(155);
    keep_aborted[155] = 1'b1;
    stage_random(57, 1'b0);
    push_staged(1'b1);
    end_chunk(ABORT_LOST_FRAME);
    entry_after_bytes(first_byte, 57, {1'b0, 16'd155, 11'd0});
    begin_chunk(156);
    add_cut_exact(25, 25);
    end_chunk(0);
    expect_chunk_cut_frames[155] = 0;
    expect_chunk_cut_frames[156] = 1;
    finish_test();
    expect_equal("cut-through frames", cut_frames, 1);
    expect_equal("error frames", error_frames, 0);

    $display("%0d idle cycles with a random group", poisoned);
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0) $display("PASS framer unit testbench");
    else $display("FAIL framer unit testbench");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL framer unit testbench: time-out in %s", test_name);
    $finish;
  end

endmodule
