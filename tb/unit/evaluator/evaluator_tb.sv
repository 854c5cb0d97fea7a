// Evaluator unit testbench

`timescale 1ns / 1ps

module evaluator_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [35:0] entry_word = '0;
  logic        entry_valid = 1'b0;
  logic        entry_ready;
  logic        layout_valid, layout_buffer, layout_null;
  logic [16:0] layout_n;
  logic        write_valid, write_buffer, write_bit;
  logic [15:0] write_code;
  logic        done_valid, done_buffer;
  logic [3:0]  done_status;

  evaluator dut (.*);

  always #5 clk = ~clk;

  // Stimulus and expected events
  localparam int WORDS_MAX = 1 << 18;

  logic [35:0] words [WORDS_MAX];
  int          word_count;
  int          reset_at [64];
  int          reset_count;
  int          resets_done;
  byte         event_kind [$];
  int          event_a [$], event_b [$], event_c [$], event_ideal [$], event_limit [$], event_steps [$];
  string       event_name [$];

  int    gap_percent;
  int    word_index = 0;
  int    expect_index;
  int    cycle;
  int    errors;
  int    chunk_errors;
  int    chunks_passed, chunks_failed;
  int    layout_cycle;
  bit    ignore_writes;
  bit    after_done;
  int    rate_checked;

  // Read the case files
  task automatic load(input string words_file, input string expect_file);
    int    fd, count;
    logic [35:0] word;
    string line, name;
    byte   kind;
    int    a, b, c, ideal, limit, steps;

    fd = $fopen(words_file, "r");
    if (fd == 0) $fatal(1, "cannot open %s", words_file);
    while ($fgets(line, fd) != 0) begin
      if (line[0] == "R") begin
        reset_at[reset_count] = word_count;
        reset_count++;
      end else begin
        count = $sscanf(line, "%h", word);
        if (count == 1 && word_count < WORDS_MAX) begin
          words[word_count] = word;
          word_count++;
        end
      end
    end
    $fclose(fd);

    fd = $fopen(expect_file, "r");
    if (fd == 0) $fatal(1, "cannot open %s", expect_file);
    while ($fgets(line, fd) != 0) begin
      kind = line[0];
      a = 0; b = 0; c = 0; ideal = 0; limit = 0; steps = 0; name = "";
      case (kind)
        "L":      count = $sscanf(line, "%c %d %d %d", kind, a, b, c);
        "W":      count = $sscanf(line, "%c %d %d", kind, a, b);
        "D":      count = $sscanf(line, "%c %d %d %d %d %d %s", kind, a, b, ideal, limit, steps, name);
        "A":      count = 1;
        "R":      count = $sscanf(line, "%c %s", kind, name);
        default:  $fatal(1, "bad expect line: %s", line);
      endcase
      event_kind.push_back(kind);
      event_a.push_back(a);
      event_b.push_back(b);
      event_c.push_back(c);
      event_ideal.push_back(ideal);
      event_limit.push_back(limit);
      event_steps.push_back(steps);
      event_name.push_back(name);
    end
    $fclose(fd);
    $display("evaluator_tb: %0d words, %0d expected events", word_count, event_kind.size());
  endtask

  function automatic void fail(input string message);
    errors++;
    chunk_errors++;
    if (errors <= 20) $display("evaluator_tb: ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Match one observed event against the next expected one
  function automatic void observe(input byte kind, input int a, input int b, input int c);
    // Ignore a chunk that a reset will cut off
    if (expect_index < event_kind.size() && event_kind[expect_index] == "R") return;
    while (expect_index < event_kind.size() && event_kind[expect_index] == "A") begin
      ignore_writes = 1'b1;
      expect_index++;
    end
    if (kind == "W" && ignore_writes) return;
    if (expect_index >= event_kind.size()) begin
      fail($sformatf("unexpected event %c %0d %0d %0d", kind, a, b, c));
      return;
    end
    if (event_kind[expect_index] != kind || event_a[expect_index] != a || event_b[expect_index] != b
        || event_c[expect_index] != c) begin
      fail($sformatf("got %c %0d %0d %0d, expected %c %0d %0d %0d before chunk %s", kind, a, b, c,
                     event_kind[expect_index], event_a[expect_index], event_b[expect_index],
                     event_c[expect_index], next_chunk_name()));
      // Resynchronize at the chunk end
      if (kind == "D") begin
        while (expect_index < event_kind.size() && event_kind[expect_index] != "D") expect_index++;
      end else begin
        return;
      end
    end
    if (kind == "D") begin
      check_rate();
      if (chunk_errors == 0) chunks_passed++;
      else begin
        chunks_failed++;
        $display("evaluator_tb: chunk %s failed", event_name[expect_index]);
      end
      chunk_errors  = 0;
      ignore_writes = 1'b0;
    end
    expect_index++;
  endfunction

  function automatic string next_chunk_name();
    for (int i = expect_index; i < event_kind.size(); i++) begin
      if (event_kind[i] == "D") return event_name[i];
    end
    return "(none)";
  endfunction

  // Compare a line-rate chunk with its cycle budget
  function automatic void check_rate();
    int measured, entries;
    if (event_limit[expect_index] == 0) return;
    measured = cycle - layout_cycle;
    entries  = 0;
    for (int i = expect_index - 1; i >= 0 && event_kind[i] == "W"; i--) entries++;
    rate_checked++;
    $display("evaluator_tb: rate %-28s %6d entries, ideal %7d cycles, measured %7d (%.3f of ideal), window steps %0d, limit %0d",
             event_name[expect_index], entries, event_ideal[expect_index], measured,
             real'(measured) / real'(event_ideal[expect_index]), event_steps[expect_index],
             event_limit[expect_index]);
    if (measured > event_limit[expect_index]) fail($sformatf("chunk %s took %0d cycles, limit %0d",
                                                   event_name[expect_index], measured, event_limit[expect_index]));
  endfunction

  // Tell when the entry FIFO has taken in the cut chunk. A netlist has no level to look at, so
  // wait long enough for a full FIFO to drain instead.
  int idle_cycles;

  always @(posedge clk) idle_cycles <= entry_valid ? 0 : idle_cycles + 1;

  function automatic bit fifo_drained();
`ifdef GATE
    return idle_cycles > 3000;
`else
    return dut.fifo_level == 11'd0;
`endif
  endfunction

  // Idle words are random unless +poison=0
  `include "idle_poison.svh"

  // Drive the entry stream, one word a cycle unless a gap is drawn or a reset is due
  wire reset_due = resets_done < reset_count && word_index == reset_at[resets_done];

  always @(posedge clk) begin
    if (!entry_valid || entry_ready) begin
      if (word_index < word_count && !reset_due && $urandom_range(99) >= gap_percent) begin
        entry_word  <= words[word_index];
        entry_valid <= 1'b1;
        word_index  <= word_index + 1;
      end else begin
        entry_valid <= 1'b0;
        if (poison != 0) begin
          entry_word <= 36'(poison_draw());
          poisoned++;
        end
      end
    end
  end

  // Watch the outputs
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst && entry_ready) fail("entry_ready during reset");
    if (!rst) begin
      // Reduce with XOR, because Icarus reports any concatenation as unknown to $isunknown
      if ((^{layout_valid, write_valid, done_valid, entry_ready}) === 1'bx)
        fail($sformatf("unknown control output %b%b%b%b", layout_valid, write_valid, done_valid, entry_ready));
      if (layout_valid) begin
        if ((^{layout_buffer, layout_null}) === 1'bx) fail("unknown layout");
        observe("L", int'(layout_buffer), int'(layout_n), int'(layout_null));
        layout_cycle <= cycle;
        after_done   <= 1'b0;
      end
      if (write_valid) begin
        if (after_done && !layout_valid) fail("write after done");
        if ((^{write_bit, write_code, write_buffer}) === 1'bx) fail("unknown write");
        observe("W", int'(write_code), int'(write_bit), 0);
      end
      if (done_valid) begin
        observe("D", int'(done_buffer), int'(done_status), 0);
        after_done <= 1'b1;
      end
    end
  end

  initial begin
    string words_file, expect_file;
    int    timeout;

    if (!$value$plusargs("words=%s", words_file)) words_file = "words.hex";
    if (!$value$plusargs("expect=%s", expect_file)) expect_file = "expect.txt";
    if (!$value$plusargs("gaps=%d", gap_percent)) gap_percent = 0;
    load(words_file, expect_file);

    cycle = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    timeout = 40 * word_count + 100000;
    while ((word_index < word_count || expect_index < event_kind.size()) && cycle < timeout) begin
      @(posedge clk);
      // Reset in mid-traffic once earlier chunks are answered and the cut chunk is read in
      if (reset_due && !entry_valid && !rst && fifo_drained()
          && expect_index < event_kind.size() && event_kind[expect_index] == "R") begin
        repeat (20) @(posedge clk);
        rst <= 1'b1;
        @(posedge clk);
        // Present the next word during the reset so that it is offered in the first cycle after
        resets_done++;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        if (expect_index < event_kind.size() && event_kind[expect_index] == "R") begin
          $display("evaluator_tb: reset cut chunk %s", event_name[expect_index]);
          if (chunk_errors == 0) chunks_passed++;
          else chunks_failed++;
          chunk_errors  = 0;
          ignore_writes = 1'b0;
          expect_index++;
        end else begin
          fail("reset without a cut chunk in the expectations");
        end
      end
      if (cycle % 100000 == 0) $display("evaluator_tb: cycle %0d, %0d of %0d words, %0d of %0d events",
                                        cycle, word_index, word_count, expect_index, event_kind.size());
    end
    repeat (50) @(posedge clk);

    if (expect_index < event_kind.size()) begin
      fail($sformatf("timed out with %0d events outstanding", event_kind.size() - expect_index));
      chunks_failed++;
    end
    $display("evaluator_tb: %0d idle cycles with a random entry_word", poisoned);
    $display("evaluator_tb: %0d cycles, %0d rate checks, %0d errors", cycle, rate_checked, errors);
    $display("%0d passed, %0d failed", chunks_passed, chunks_failed);
    $finish;
  end

endmodule
