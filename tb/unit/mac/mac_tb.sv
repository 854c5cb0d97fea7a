// MAC unit testbench

`timescale 1ns / 1fs

module mac_tb;
  import dpf_pkg::*;

  // ------------------------------------------------------------------
  // Clocks

  real rx_ppm = 100.0;
  real tx_ppm = -100.0;
  real rx_quarter;
  real tx_half;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic core_rst = 1'b1;
  logic tx_rst = 1'b1;

  always #5 core_clk = !core_clk;

  always begin
    #(tx_half);
    tx_clk = !tx_clk;
  end

  // ------------------------------------------------------------------
  // Device under test

  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = 4'd0;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        lane_reset = 1'b0;
  logic        lane_reset_ack;
  logic        inband_status_enable = 1'b1;
  logic [35:0] rx_word;
  logic        rx_valid;
  logic        rx_ready = 1'b0;
  logic [35:0] tx_word = '0;
  logic        tx_valid = 1'b0;
  logic        tx_ready;
  logic        rx_clock_alive, link_up;
  logic        rx_frame, rx_fcs_error, rx_length_error, rx_overflow, tx_frame;
  logic        tx_order = 1'b0;
  logic        rx_order_found, rx_order;
  logic        tx_underrun, tx_cut_short, tx_reset_drop;
  bit          other_order = 1'b0;

  mac_port dut (.*);

  // ------------------------------------------------------------------
  // Bookkeeping

  int checks = 0;
  int errors = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0.3f us: FAIL %s", $realtime / 1000.0, what);
    end
  endtask

  function automatic logic [31:0] crc_of(input logic [7:0] bytes[], input int length);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      logic [7:0] value;
      value = bytes[i];
      for (int b = 0; b < 8; b++) begin
        if ((crc[0] ^ value[b]) == 1'b1) crc = {1'b0, crc[31:1]} ^ 32'hEDB8_8320;
        else crc = {1'b0, crc[31:1]};
      end
    end
    return ~crc;
  endfunction

  int count_rx_frame = 0, count_fcs = 0, count_length = 0, count_overflow = 0, count_tx_frame = 0;
  int count_underrun = 0, count_cut = 0, count_drop = 0;

  always @(posedge core_clk) begin
    if (tx_underrun) count_underrun++;
    if (tx_cut_short) count_cut++;
    if (tx_reset_drop) count_drop++;
    if (rx_frame) count_rx_frame++;
    if (rx_fcs_error) count_fcs++;
    if (rx_length_error) count_length++;
    if (rx_overflow) count_overflow++;
    if (tx_frame) count_tx_frame++;
  end

  // No port takes a transfer while the logic behind it is in reset
  bit alive_last = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst && (lane_reset || lane_reset_ack)) begin
      if (rx_valid) check(1'b0, "rx_valid while in lane reset");
      if (tx_ready) check(1'b0, "tx_ready while in lane reset");
    end
    if (!core_rst && lane_reset_ack && rx_order_found) check(1'b0, "RGMII status 0 while the receive domain is in reset");
    if (!core_rst && !rx_clock_alive && !alive_last && rx_order_found)
      check(1'b0, "RGMII status 0 while RXC is dead");
    alive_last = rx_clock_alive;
  end

  // ------------------------------------------------------------------
  // PHY receive model: RXC with the PHY's internal delay, data centred between edges

  logic [9:0] rx_symbols[$];
  bit         rxc_run = 1'b1;
  bit         phy_link = 1'b1;

  `include "idle_poison.svh"

  // Idle data is random unless +poison=0: tx_word while tx_valid is low, and the in-band
  // speed and duplex bits of RXD between frames. The link bit stays, on both edges, as RGMII
  // repeats it.
  function automatic logic [9:0] idle_symbol();
    logic [63:0] draw;
    if (poison == 0) return {2'b00, 4'b1101, 3'b110, phy_link};
    draw = poison_draw();
    return {2'b00, draw[5:3], phy_link, draw[2:0], phy_link};
  endfunction

  always begin
    logic [9:0] symbol;
    if (!rxc_run) begin
      rgmii_rxc = 1'b0;
      wait (rxc_run);
    end
    if (rx_symbols.size() > 0) symbol = rx_symbols.pop_front();
    else symbol = idle_symbol();
    rgmii_rxd    = symbol[3:0];
    rgmii_rx_ctl = symbol[9];
    #(rx_quarter) rgmii_rxc = 1'b1;
    #(rx_quarter);
    rgmii_rxd    = symbol[7:4];
    rgmii_rx_ctl = symbol[9] ^ symbol[8];
    #(rx_quarter) rgmii_rxc = 1'b0;
    #(rx_quarter);
  end

  // Expected frames, flat bytes plus lengths
  logic [7:0] rx_expect_bytes[$];
  int         rx_expect_lengths[$];

  // Queue one frame on the wire; length counts the FCS
  task automatic phy_send(input int length, input bit good_fcs, input bit expect_frame,
                          input int error_at = -1, input int preamble = 7, input bit sfd_like_data = 1'b0);
    logic [7:0] bytes[];
    logic [31:0] fcs;
    bytes = new[length];
    for (int i = 0; i < length - 4; i++) bytes[i] = 8'($urandom);
    if (sfd_like_data) begin
      bytes[0] = 8'h55;
      bytes[1] = 8'hD5;
      bytes[2] = 8'h5D;
      bytes[3] = 8'hD5;
    end
    fcs = crc_of(bytes, length - 4);
    if (!good_fcs) fcs = fcs ^ 32'h0000_0100;
    for (int i = 0; i < 4; i++) bytes[length - 4 + i] = fcs[8 * i +: 8];
    for (int i = 0; i < 12; i++) rx_symbols.push_back(idle_symbol());
    for (int i = 0; i < preamble; i++) rx_symbols.push_back({2'b10, 8'h55});
    rx_symbols.push_back({2'b10, 8'hD5});
    for (int i = 0; i < length; i++) rx_symbols.push_back({1'b1, i == error_at, bytes[i]});
    if (expect_frame) begin
      for (int i = 0; i < length - 4; i++) rx_expect_bytes.push_back(bytes[i]);
      rx_expect_lengths.push_back(length - 4);
    end
  endtask

  task automatic phy_wait_idle();
    while (!(rx_symbols.size() == 0)) @(posedge core_clk);
    repeat (4) @(posedge rgmii_rxc);
  endtask

  // ------------------------------------------------------------------
  // Consumer of the RX stream, with random stalls

  int         rx_stall_percent = 30;
  bit         rx_hold = 1'b0;
  logic [7:0] rx_current[$];
  int         rx_received = 0;
  bit         rx_in_frame = 1'b0;
  bit         rx_drop_rest = 1'b0;

  always @(negedge core_clk) begin
    rx_ready <= !rx_hold && ($urandom_range(99) >= rx_stall_percent);
  end

  always @(posedge core_clk) begin
    if (rx_valid && rx_ready) begin
      logic [2:0] word_type;
      int count;
      word_type = rx_word[35:33];
      check(rx_word[32] == 1'b0, "RX word bit 32 is 0");
      if (!rx_in_frame) check(word_type == WORD_START, "RX frame begins with a start word");
      else check(word_type != WORD_START && word_type != WORD_ERROR, "RX word type inside a frame");
      count = word_type[2] ? 32'(word_type[1:0]) + 1 : 4;
      for (int i = 0; i < count; i++) rx_current.push_back(rx_word[8 * i +: 8]);
      for (int i = count; i < 4; i++) check(rx_word[8 * i +: 8] == 8'd0, "RX end word lanes above the last byte are 0");
      rx_in_frame = !word_type[2];
      if (word_type[2]) rx_frame_done();
    end
  end

  task automatic rx_frame_done();
    int length;
    bit same;
    if (rx_expect_lengths.size() == 0) begin
      check(1'b0, $sformatf("RX frame of %0d bytes arrived unexpected", rx_current.size()));
    end else begin
      length = rx_expect_lengths.pop_front();
      check(length == rx_current.size(),
            $sformatf("RX frame length %0d, expected %0d", rx_current.size(), length));
      same = 1'b1;
      for (int i = 0; i < length; i++) begin
        logic [7:0] expected;
        expected = (rx_expect_bytes.size() > 0) ? rx_expect_bytes.pop_front() : 8'h00;
        if (i >= rx_current.size() || expected !== rx_current[i]) same = 1'b0;
      end
      check(same, $sformatf("RX frame bytes, length %0d", length));
    end
    rx_current.delete();
    rx_received++;
    if (rx_drop_rest) begin
      rx_expect_bytes.delete();
      rx_expect_lengths.delete();
      rx_drop_rest = 1'b0;
    end
  endtask

  task automatic rx_forget();
    rx_current.delete();
    rx_in_frame = 1'b0;
    rx_expect_bytes.delete();
    rx_expect_lengths.delete();
  endtask

  task automatic wait_rx_drained();
    while (!(rx_expect_lengths.size() == 0)) @(posedge core_clk);
    repeat (20) @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // Producer of the TX stream, as the framer writes it

  logic [7:0] tx_expect_bytes[$];
  int         tx_expect_lengths[$];
  int         tx_gap_percent = 20;

  int tx_sends_done = 0;
  int tx_ready_falls = 0;
  bit tx_ready_last = 1'b0;

  // Count the falls of tx_ready, so a phase can wait for a reset of the write side it may have missed
  always @(posedge core_clk) begin
    if (tx_ready_last && !tx_ready) tx_ready_falls++;
    tx_ready_last = tx_ready;
  end

  // Fail a TX FIFO write that finds every word in use, and record the fullest the
  // FIFO gets, which the end of the run checks to show that the test reached it
  int tx_used_most = 0;
  always @(posedge core_clk) begin
    if (!dut.tx_write_rst) begin
      if (int'(dut.tx_writer.used) > tx_used_most) tx_used_most = int'(dut.tx_writer.used);
      if (dut.tx_writer.write_en && int'(dut.tx_writer.used) >= dut.TX_DEPTH)
        check(1'b0, $sformatf("TX FIFO written with %0d of %0d words in use", dut.tx_writer.used, dut.TX_DEPTH));
    end
  end

  // Write one frame. With cut_word set, either end it with an error word in
  // place of that word, or pause for pause_ns before writing that word.
  task automatic framer_send(input int length, input bit expect_frame = 1'b1, input int cut_word = -1,
                             input bit error_end = 1'b0, input int pause_ns = 0);
    logic [7:0] bytes[];
    int words;
    bytes = new[length];
    for (int i = 0; i < length; i++) bytes[i] = 8'($urandom);
    words = (length + 3) / 4;
    if (error_end) words = cut_word + 1;
    if (expect_frame) begin
      int shown;
      shown = error_end ? 4 * cut_word : length;
      for (int i = 0; i < shown; i++) tx_expect_bytes.push_back(bytes[i]);
      tx_expect_lengths.push_back(shown);
    end
    for (int w = 0; w < words; w++) begin
      logic [35:0] word;
      int count;
      count = (w == words - 1) ? length - 4 * w : 4;
      word = '0;
      for (int i = 0; i < count && i < 4; i++) word[8 * i +: 8] = bytes[4 * w + i];
      if (w == 0) word[35:33] = WORD_START;
      else if (error_end && w == cut_word) word = {WORD_ERROR, 33'd0};
      else if (w == words - 1) word[35:33] = {1'b1, 2'(count - 1)};
      else word[35:33] = WORD_MIDDLE;
      if (w == cut_word && pause_ns > 0) begin
        @(negedge core_clk);
        tx_valid = 1'b0;
        #(pause_ns);
      end
      while ($urandom_range(99) < tx_gap_percent) begin
        @(negedge core_clk);
        tx_valid = 1'b0;
      end
      @(negedge core_clk);
      tx_word  = word;
      tx_valid = 1'b1;
      @(posedge core_clk);
      while (!tx_ready) @(posedge core_clk);
    end
    @(negedge core_clk);
    tx_valid = 1'b0;
    tx_sends_done++;
  endtask

  // Poison tx_word once every driver has set this cycle's tx_valid
  always @(negedge core_clk) begin
    #2;
    if (!tx_valid && poison != 0) begin
      tx_word = 36'(poison_draw());
      poisoned++;
    end
  end

  // ------------------------------------------------------------------
  // PHY transmit model: samples each TXC edge after the PHY's internal delay

  logic [7:0] tx_line[$];
  int         tx_idle_bytes = 100;
  int         tx_gap_least = 100;
  int         tx_seen = 0, tx_aborted = 0, tx_truncated = 0;
  bit         tx_allow_truncated = 1'b0;

  // A frame sent in the edge order that the cells do not use reaches the PHY with each low
  // nibble paired with the high nibble sampled on the falling edge before it. While
  // tx_either_pairing is set, such frames are decoded in that pairing and counted apart.
  logic [7:0] tx_line_other[$];
  bit         tx_error_seen = 1'b0, tx_error_other_seen = 1'b0;
  bit         tx_either_pairing = 1'b0;
  int         tx_other_pairing = 0;
  logic [3:0] tx_fall_data;
  logic       tx_fall_ctl;

  // Measure the gap before the first frame that MAC TX sends after each change of its order
  int         tx_order_changes = 0;
  bit         tx_order_changed = 1'b0;
  int         tx_gap_after_change_least = 100;
  int         tx_gap_after_change_most = 0;

  always @(dut.transmit.order) begin
    if (!tx_rst && !core_rst) begin
      tx_order_changes++;
      tx_order_changed = 1'b1;
    end
  end

  always @(negedge rgmii_txc) begin
    #1.5;
    tx_fall_data = rgmii_txd;
    tx_fall_ctl  = rgmii_tx_ctl;
  end

  always @(posedge rgmii_txc) begin
    logic [3:0] low, high_before;
    logic       enable, error, error_other;
    #1.5;
    low         = rgmii_txd;
    enable      = rgmii_tx_ctl;
    high_before = tx_fall_data;
    error_other = tx_fall_ctl ^ enable;
    @(negedge rgmii_txc);
    #1.5;
    error = rgmii_tx_ctl ^ enable;
    if (enable) begin
      if (tx_line.size() == 0) begin
        check(tx_idle_bytes >= 12, $sformatf("TX gap of %0d bytes", tx_idle_bytes));
        if (tx_idle_bytes < tx_gap_least) tx_gap_least = tx_idle_bytes;
        if (tx_order_changed) begin
          if (tx_idle_bytes < tx_gap_after_change_least) tx_gap_after_change_least = tx_idle_bytes;
          if (tx_idle_bytes > tx_gap_after_change_most) tx_gap_after_change_most = tx_idle_bytes;
          tx_order_changed = 1'b0;
        end
      end
      tx_error_seen |= error;
      tx_error_other_seen |= error_other;
      tx_line.push_back({rgmii_txd, low});
      tx_line_other.push_back({high_before, low});
      tx_idle_bytes = 0;
    end else begin
      if (tx_line.size() > 0) tx_line_done();
      tx_idle_bytes++;
    end
  end

  // Tell whether the line, or the line in the other pairing, is the expected frame with a good FCS
  function automatic bit tx_line_decodes(input bit other);
    logic [7:0] line[];
    logic [7:0] data[];
    logic [31:0] fcs, crc;
    int length, expected;
    line = new[tx_line.size()];
    for (int i = 0; i < tx_line.size(); i++) line[i] = other ? tx_line_other[i] : tx_line[i];
    if (line.size() < 12 || tx_expect_lengths.size() == 0) return 1'b0;
    for (int i = 0; i < 7; i++) if (line[i] != 8'h55) return 1'b0;
    if (line[7] != 8'hD5) return 1'b0;
    length = line.size() - 12;
    expected = tx_expect_lengths[0];
    data = new[length];
    for (int i = 0; i < length; i++) data[i] = line[8 + i];
    for (int i = 0; i < length; i++) begin
      if (i < expected && data[i] != tx_expect_bytes[i]) return 1'b0;
      if (i >= expected && data[i] != 8'h00) return 1'b0;
    end
    fcs = {line[8 + length + 3], line[8 + length + 2], line[8 + length + 1], line[8 + length]};
    crc = crc_of(data, length);
    return fcs == crc && length == (expected < 60 ? 60 : expected);
  endfunction

  task automatic tx_line_done();
    logic [7:0] data[];
    logic [31:0] fcs, crc;
    int length, expected, padded;
    bit prefix_ok, bytes_ok;
    if (tx_either_pairing && !tx_line_decodes(1'b0) && tx_line_decodes(1'b1)) begin
      for (int i = 0; i < tx_line.size(); i++) tx_line[i] = tx_line_other[i];
      tx_error_seen = tx_error_other_seen;
      tx_other_pairing++;
    end
    check(!tx_error_seen, "TX_ER stays low");
    tx_error_seen = 1'b0;
    tx_error_other_seen = 1'b0;
    tx_line_other.delete();
    length = tx_line.size() - 12;
    prefix_ok = tx_line.size() >= 12;
    for (int i = 0; i < 7 && i < tx_line.size(); i++) prefix_ok &= tx_line[i] == 8'h55;
    if (tx_line.size() >= 8) prefix_ok &= tx_line[7] == 8'hD5;
    check(prefix_ok, "TX preamble and SFD");
    if (length < 0) length = 0;
    data = new[length];
    for (int i = 0; i < length; i++) data[i] = tx_line[8 + i];
    fcs = 32'd0;
    for (int i = 0; i < 4 && tx_line.size() >= 12; i++) fcs[8 * i +: 8] = tx_line[8 + length + i];
    crc = crc_of(data, length);
    expected = tx_expect_lengths.size() > 0 ? tx_expect_lengths[0] : -1;
    padded = expected < 60 ? 60 : expected;
    bytes_ok = expected >= 0;
    for (int i = 0; i < length && bytes_ok; i++) begin
      if (i < expected) bytes_ok = data[i] == tx_expect_bytes[i];
      else bytes_ok = data[i] == 8'h00;
    end
    if (fcs == crc) begin
      check(length == padded, $sformatf("TX frame length %0d, expected %0d", length, padded));
      check(bytes_ok, "TX frame bytes");
      tx_seen++;
    end else if (fcs == ~crc) begin
      check(bytes_ok, "TX bytes before an inverted FCS");
      tx_aborted++;
    end else begin
      check(tx_allow_truncated, $sformatf("TX frame of %0d bytes with a bad FCS", length));
      tx_truncated++;
    end
    if (expected >= 0) begin
      tx_expect_lengths.delete(0);
      for (int i = 0; i < expected; i++) tx_expect_bytes.delete(0);
    end else begin
      check(1'b0, "TX frame arrived unexpected");
    end
    tx_line.delete();
  endtask

  task automatic wait_tx_drained();
    while (!(tx_expect_lengths.size() == 0)) @(posedge core_clk);
    repeat (40) @(posedge core_clk);
  endtask

  // ------------------------------------------------------------------
  // Stop request timing

  // Many tx_clk flops sample MAC TX's stop input in the same cycle, so it must change only as
  // a tx_clk register does, in the time step of a tx_clk rising edge
  realtime tx_edge_time = 0.0;
  realtime stop_request_offset = 0.0;
  realtime lane_reset_time = 0.0;
  realtime lane_reset_ack_delay = 0.0;

  always @(posedge tx_clk) tx_edge_time = $realtime;

  always @(dut.transmit.stop) begin
    if (!core_rst && $realtime != tx_edge_time)
      check(1'b0, $sformatf("MAC TX stop input changed %0.3f ns after a tx_clk edge", $realtime - tx_edge_time));
  end

  always @(posedge dut.tx_reset_request) stop_request_offset = $realtime - tx_edge_time;
  always @(posedge lane_reset) lane_reset_time = $realtime;
  always @(posedge lane_reset_ack) lane_reset_ack_delay = $realtime - lane_reset_time;

  // ------------------------------------------------------------------
  // Lane reset as the lane's reset control drives it

  task automatic do_lane_reset();
    @(negedge core_clk);
    lane_reset = 1'b1;
    wait (lane_reset_ack);
    repeat (5) @(posedge core_clk);
    check(!rx_valid && !tx_ready, "ports closed while the lane reset is acknowledged");
    @(negedge core_clk);
    lane_reset = 1'b0;
  endtask

  // Set the receive cell models' order through their hierarchical knob
  task automatic set_rx_cells_order(input bit order);
    dut.rx_cells.input_cells[0].sample_cell.other_order = order;
    dut.rx_cells.input_cells[1].sample_cell.other_order = order;
    dut.rx_cells.input_cells[2].sample_cell.other_order = order;
    dut.rx_cells.input_cells[3].sample_cell.other_order = order;
    dut.rx_cells.input_cells[4].sample_cell.other_order = order;
  endtask

  // ------------------------------------------------------------------
  // Test sequence

  int base_frame, base_fcs, base_length, base_overflow;

  task automatic snapshot();
    base_frame    = count_rx_frame;
    base_fcs      = count_fcs;
    base_length   = count_length;
    base_overflow = count_overflow;
  endtask

  task automatic expect_events(input int frames, input int fcs, input int lengths, input int overflows,
                               input string what);
    repeat (20) @(posedge core_clk);
    check(count_rx_frame - base_frame == frames,
          $sformatf("%s: %0d rx_frame, expected %0d", what, count_rx_frame - base_frame, frames));
    check(count_fcs - base_fcs == fcs,
          $sformatf("%s: %0d rx_fcs_error, expected %0d", what, count_fcs - base_fcs, fcs));
    check(count_length - base_length == lengths,
          $sformatf("%s: %0d rx_length_error, expected %0d", what, count_length - base_length, lengths));
    check(count_overflow - base_overflow == overflows,
          $sformatf("%s: %0d rx_overflow, expected %0d", what, count_overflow - base_overflow, overflows));
  endtask

  initial begin
    int lengths[$];
    int sent;
    int tx_base;
    int fall_base;
    int to_wrap;

    if ($value$plusargs("rx_ppm=%f", rx_ppm)) ;
    if ($value$plusargs("tx_ppm=%f", tx_ppm)) ;
    other_order = $test$plusargs("other_order");
    tx_order = other_order;
    rx_quarter = 2.0 / (1.0 + rx_ppm * 1.0e-6);
    tx_half    = 4.0 / (1.0 + tx_ppm * 1.0e-6);
    $display("mac_tb: RXC %0.1f ppm, tx_clk %0.1f ppm against core_clk, cells in order %0d", rx_ppm, tx_ppm,
             other_order);

    // Check the testbench CRC against the standard check value
    begin
      logic [7:0] text[];
      text = new[9];
      for (int i = 0; i < 9; i++) text[i] = 8'h31 + 8'(i);
      check(crc_of(text, 9) == 32'hCBF4_3926, "testbench CRC-32 check value");
    end

    // Reset, then wait for the RXC monitor
    repeat (20) @(posedge core_clk);
    core_rst = 1'b0;
    @(posedge tx_clk);
    tx_rst = 1'b0;
    check(!rx_clock_alive, "rx_clock_alive low after reset");
    wait (rx_clock_alive);
    $display("%0.3f us: RXC declared alive", $realtime / 1000.0);
    check($realtime > 8000.0, "RXC alive only after 1,000 cycles");
    repeat (10) @(posedge core_clk);
    check(link_up, "link_up with in-band link status 1");

    // Frames that end on the last FIFO pointer before it wraps, with nothing behind them.
    // 32 receive frames of 64 words fill the 11-bit pointer exactly, and 16 transmit frames
    // fill the 10-bit one, so the last frame of each is held back if the wrap loses a word.
    $display("%0.3f us: phase 0, frame end at the pointer wrap", $realtime / 1000.0);
    snapshot();
    for (int i = 0; i < 32; i++) phy_send(260, 1'b1, 1'b1);
    phy_wait_idle();
    for (int i = 0; i < 400 && rx_expect_lengths.size() != 0; i++) @(posedge core_clk);
    check(rx_expect_lengths.size() == 0,
          $sformatf("phase 0: %0d RX frames delivered of 32, the last within 4 us", rx_received));
    tx_base = count_tx_frame;
    for (int i = 0; i < 16; i++) framer_send(256);
    for (int i = 0; i < 4000 && tx_expect_lengths.size() != 0; i++) @(posedge core_clk);
    check(tx_expect_lengths.size() == 0,
          $sformatf("phase 0: %0d TX frames sent of 16, the last within 40 us", tx_seen));
    repeat (400) @(posedge core_clk);
    $display("%0.3f us: phase 0, %0d RX frames, %0d TX frames sent, %0d aborted, %0d cut", $realtime / 1000.0,
             rx_received, tx_seen, tx_aborted, tx_truncated);
    check(rx_received == 32 && tx_seen == 16 && tx_aborted == 0 && tx_truncated == 0,
          "phase 0: every frame delivered once and whole");
    check(rx_order_found && rx_order == other_order,
          $sformatf("phase 0: RGMII status found %0d, order %0d", rx_order_found, rx_order));
    check(count_underrun == 0 && count_cut == 0 && count_drop == 0, "phase 0: no underrun, cut or drop");

    // Stop here after a miss, because the held frames would shift every later phase
    if (errors != 0) begin
      $display("mac_tb: %0d checks, %0d failed, phases 1 to 17 not run", checks, errors);
      $display("mac_tb: FAIL");
      $finish;
    end
    rx_received = 0;
    tx_seen = 0;

    // Frames of 64 to 1,518 bytes in both directions
    $display("%0.3f us: phase 1, frame lengths", $realtime / 1000.0);
    snapshot();
    lengths = '{64, 65, 66, 67, 68, 69, 70, 71, 100, 255, 1000, 1515, 1516, 1517, 1518};
    for (int i = 0; i < 15; i++) lengths.push_back(64 + $urandom_range(1454));
    foreach (lengths[i]) phy_send(lengths[i], 1'b1, 1'b1);
    tx_base = count_tx_frame;
    fork
      begin
        int tx_lengths[$];
        tx_lengths = '{30, 57, 58, 59, 60, 61, 62, 63, 64, 100, 1000, 1511, 1512, 1513, 1514};
        for (int i = 0; i < 15; i++) tx_lengths.push_back(30 + $urandom_range(1484));
        foreach (tx_lengths[i]) framer_send(tx_lengths[i]);
      end
    join_none
    phy_wait_idle();
    wait_rx_drained();
    wait_tx_drained();
    expect_events(30, 0, 0, 0, "phase 1");
    check(rx_received == 30, $sformatf("phase 1: %0d RX frames delivered", rx_received));
    check(tx_seen == 30, $sformatf("phase 1: %0d TX frames seen", tx_seen));
    check(count_tx_frame - tx_base == 30, $sformatf("phase 1: %0d tx_frame events", count_tx_frame - tx_base));

    // Bad FCS, RX_ER, runt and oversize frames, each between good ones
    $display("%0.3f us: phase 2, bad frames", $realtime / 1000.0);
    snapshot();
    phy_send(200, 1'b0, 1'b0);
    phy_send(64, 1'b1, 1'b1);
    phy_send(300, 1'b1, 1'b0, 150);
    phy_send(65, 1'b1, 1'b1);
    phy_send(63, 1'b1, 1'b0);
    phy_send(40, 1'b1, 1'b0);
    phy_send(66, 1'b1, 1'b1);
    phy_send(1519, 1'b1, 1'b0);
    phy_send(2000, 1'b1, 1'b0);
    phy_send(1518, 1'b1, 1'b1);
    phy_send(63, 1'b0, 1'b0);
    phy_send(64, 1'b0, 1'b0);
    phy_wait_idle();
    wait_rx_drained();
    expect_events(4, 3, 5, 0, "phase 2");

    // Overflow: the consumer stalls, so the third and fourth long frames find no room
    $display("%0.3f us: phase 3, overflow", $realtime / 1000.0);
    snapshot();
    rx_hold = 1'b1;
    phy_send(1518, 1'b1, 1'b1);
    phy_send(1518, 1'b1, 1'b1);
    phy_send(1518, 1'b1, 1'b0);
    phy_send(1518, 1'b1, 1'b0);
    phy_send(300, 1'b1, 1'b1);
    phy_wait_idle();
    expect_events(3, 0, 0, 2, "phase 3 stalled");
    rx_hold = 1'b0;
    wait_rx_drained();
    phy_send(1518, 1'b1, 1'b1);
    phy_send(64, 1'b1, 1'b1);
    phy_wait_idle();
    wait_rx_drained();
    expect_events(5, 0, 0, 2, "phase 3 after the stall");

    // In-band link status
    $display("%0.3f us: phase 4, in-band status", $realtime / 1000.0);
    phy_link = 1'b0;
    repeat (30) @(posedge core_clk);
    check(!link_up, "link_up follows in-band status 0");
    inband_status_enable = 1'b0;
    repeat (5) @(posedge core_clk);
    check(link_up, "link_up ignores in-band status when disabled");
    inband_status_enable = 1'b1;
    phy_link = 1'b1;
    repeat (30) @(posedge core_clk);
    check(link_up, "link_up follows in-band status 1");

    // RXC stops in mid-frame while the consumer holds part of an earlier frame
    $display("%0.3f us: phase 5, RXC stop and restart", $realtime / 1000.0);
    snapshot();
    rx_hold = 1'b1;
    phy_send(1000, 1'b1, 1'b1);
    phy_send(600, 1'b1, 1'b0);
    phy_wait_idle();
    rx_hold = 1'b0;
    wait (rx_in_frame);
    rx_hold = 1'b1;
    rx_drop_rest = 1'b1;
    phy_send(1200, 1'b1, 1'b0);
    while (!(rx_symbols.size() < 900)) @(posedge core_clk);
    rxc_run = 1'b0;
    wait (!rx_clock_alive);
    $display("%0.3f us: RXC declared dead", $realtime / 1000.0);
    repeat (2) @(posedge core_clk);
    check(!link_up, "link_up low while RXC is dead");
    repeat (50) @(posedge core_clk);
    rx_hold = 1'b0;
    wait (!rx_in_frame);
    repeat (50) @(posedge core_clk);
    check(rx_received > 0 && rx_expect_lengths.size() == 0, "partly read frame delivered whole");
    check(!rx_valid, "nothing offered while RXC is dead");
    #2000;
    rxc_run = 1'b1;
    wait (rx_clock_alive);
    #200;
    $display("%0.3f us: RXC alive again", $realtime / 1000.0);
    phy_wait_idle();
    phy_send(64, 1'b1, 1'b1);
    phy_send(1518, 1'b1, 1'b1);
    phy_wait_idle();
    wait_rx_drained();
    expect_events(4, 0, 0, 0, "phase 5");
    check(rx_expect_lengths.size() == 0, "phase 5: every expected frame arrived");

    // Lane reset in mid-frame on receive, then the first frame after release
    $display("%0.3f us: phase 6, lane reset in a receive frame", $realtime / 1000.0);
    snapshot();
    phy_send(1500, 1'b1, 1'b0);
    while (!(rx_symbols.size() < 800)) @(posedge core_clk);
    do_lane_reset();
    rx_forget();
    phy_send(64, 1'b1, 1'b1);
    phy_send(500, 1'b1, 1'b1);
    phy_wait_idle();
    wait_rx_drained();
    expect_events(2, 0, 0, 0, "phase 6");

    // Lane reset in mid-frame on transmit, then a frame written in the first ready cycle
    $display("%0.3f us: phase 7, lane reset in a transmit frame", $realtime / 1000.0);
    tx_base = count_tx_frame;
    sent = tx_seen;
    tx_gap_percent = 0;
    framer_send(1514);
    while (!(tx_line.size() > 400)) @(posedge core_clk);
    do_lane_reset();
    wait (tx_ready);
    framer_send(100);
    wait_tx_drained();
    check(tx_aborted == 1, $sformatf("phase 7: %0d frames ended with an inverted FCS", tx_aborted));
    check(tx_seen - sent == 1, "phase 7: first frame after release sent");
    check(count_tx_frame - tx_base == 1, "phase 7: tx_frame counts only the good frame");
    check(count_cut == 1 && count_drop == 0 && count_underrun == 0,
          $sformatf("phase 7: %0d cut, %0d reset drops, %0d underruns, expected 1, 0, 0", count_cut, count_drop,
                    count_underrun));

    // Lane reset with both directions busy
    $display("%0.3f us: phase 8, lane reset in mid-traffic", $realtime / 1000.0);
    tx_gap_percent = 20;
    sent = tx_seen;
    rx_hold = 1'b1;
    phy_send(1200, 1'b1, 1'b0);
    fork
      framer_send(1400);
    join_none
    while (!(tx_line.size() > 100 && rx_symbols.size() < 1500)) @(posedge core_clk);
    do_lane_reset();
    rx_forget();
    rx_hold = 1'b0;
    while (!(tx_expect_lengths.size() == 0)) @(posedge core_clk);
    phy_wait_idle();
    snapshot();
    phy_send(70, 1'b1, 1'b1);
    framer_send(70);
    phy_wait_idle();
    wait_rx_drained();
    wait_tx_drained();
    expect_events(1, 0, 0, 0, "phase 8");
    check(tx_aborted == 2, "phase 8: transmit frame cut with an inverted FCS");
    check(tx_seen - sent == 1, "phase 8: transmit frame after release");
    check(count_cut == 2 && count_drop == 0, $sformatf("phase 8: %0d cut, %0d reset drops, expected 2, 0",
                                                       count_cut, count_drop));

    // Transmit reset alone: the cut frame ends early and its tail is dropped up to the next start
    $display("%0.3f us: phase 9, tx_rst alone", $realtime / 1000.0);
    sent = tx_seen;
    tx_allow_truncated = 1'b1;
    tx_base = tx_sends_done;
    fork
      framer_send(1400);
    join_none
    while (!(tx_line.size() > 200)) @(posedge core_clk);
    fall_base = tx_ready_falls;
    @(posedge tx_clk);
    tx_rst = 1'b1;
    repeat (3) @(posedge tx_clk);
    tx_rst = 1'b0;
    while (!(tx_expect_lengths.size() == 0)) @(posedge core_clk);

    // MAC TX starts on the first words, so the frame's last words are still being written
    // here. The write side drops them as words outside a frame.
    while (tx_sends_done == tx_base) @(posedge core_clk);

    // Write the next frame in the first ready cycle after the write side has been through the
    // reset. A frame started before tx_ready falls is dropped with the write side (phase 10).
    while (tx_ready_falls == fall_base) @(posedge core_clk);
    tx_gap_percent = 0;
    wait (tx_ready);
    framer_send(80);
    wait_tx_drained();
    tx_allow_truncated = 1'b0;
    check(tx_truncated == 1, "phase 9: cut frame ends with a bad FCS");
    check(tx_seen - sent == 1, "phase 9: next frame sent whole");
    check(count_drop == 1 && count_cut == 2,
          $sformatf("phase 9: %0d reset drops, %0d cut, expected 1 for the truncated frame and 2", count_drop,
                    count_cut));

    // A start word taken in the cycles before tx_ready falls is lost with the write side, and
    // the rest of that frame is dropped as words outside a frame
    $display("%0.3f us: phase 10, frame started as tx_rst rises", $realtime / 1000.0);
    sent = tx_seen;
    tx_base = tx_sends_done;
    @(posedge tx_clk);
    tx_rst = 1'b1;
    fork
      framer_send(80, 1'b0);
    join_none
    repeat (3) @(posedge tx_clk);
    tx_rst = 1'b0;
    while (tx_sends_done == tx_base) @(posedge core_clk);
    wait (tx_ready);
    framer_send(90);
    wait_tx_drained();
    check(tx_seen - sent == 1, "phase 10: only the frame after release is sent");
    check(count_drop == 2 && count_cut == 2,
          $sformatf("phase 10: %0d reset drops, %0d cut, expected the frame taken as tx_rst rose counted", count_drop,
                    count_cut));

    // Underrun: the FIFO runs empty inside a frame, which ends with an inverted FCS, and its
    // remaining words are dropped. A pause inside the held-back first words costs nothing.
    $display("%0.3f us: phase 11, underrun", $realtime / 1000.0);
    tx_gap_percent = 0;
    sent = tx_seen;
    tx_base = tx_aborted;
    framer_send(1000, 1'b1, 40, 1'b0, 3000);
    framer_send(200);
    wait_tx_drained();
    framer_send(300, 1'b1, 2, 1'b0, 2000);
    framer_send(64);
    wait_tx_drained();
    check(tx_aborted - tx_base == 1, $sformatf("phase 11: %0d frames with an inverted FCS, expected 1",
                                               tx_aborted - tx_base));
    check(tx_seen - sent == 3, $sformatf("phase 11: %0d frames sent whole, expected 3", tx_seen - sent));
    check(count_underrun == 1 && count_cut == 3 && count_drop == 2,
          $sformatf("phase 11: %0d underruns, %0d cut, %0d drops, expected 1, 3, 2", count_underrun, count_cut,
                    count_drop));

    // Error word: the frame ends with an inverted FCS at once, also right after its start word
    $display("%0.3f us: phase 12, error word", $realtime / 1000.0);
    sent = tx_seen;
    tx_base = tx_aborted;
    framer_send(600, 1'b1, 50, 1'b1);
    framer_send(100);
    framer_send(100, 1'b1, 1, 1'b1);
    tx_gap_percent = 20;
    framer_send(1514);
    wait_tx_drained();
    check(tx_aborted - tx_base == 2, $sformatf("phase 12: %0d frames with an inverted FCS, expected 2",
                                               tx_aborted - tx_base));
    check(tx_seen - sent == 2, $sformatf("phase 12: %0d frames sent whole, expected 2", tx_seen - sent));
    check(count_underrun == 1 && count_cut == 5 && count_drop == 2,
          $sformatf("phase 12: %0d underruns, %0d cut, %0d drops, expected 1, 5, 2", count_underrun, count_cut,
                    count_drop));

    // SFD alignment with short preambles and data that looks like a preamble, and RX_ER on the
    // last byte and on the first, each beside good frames
    $display("%0.3f us: phase 13, SFD alignment and RX_ER pairing", $realtime / 1000.0);
    snapshot();
    phy_send(64, 1'b1, 1'b1, -1, 1);
    phy_send(65, 1'b1, 1'b1, -1, 2);
    phy_send(100, 1'b1, 1'b1, -1, 3, 1'b1);
    phy_send(200, 1'b1, 1'b0, 199);
    phy_send(66, 1'b1, 1'b1, -1, 7, 1'b1);
    phy_send(300, 1'b1, 1'b0, 0);
    phy_send(64, 1'b1, 1'b1);
    phy_wait_idle();
    wait_rx_drained();
    expect_events(5, 2, 0, 0, "phase 13");
    check(rx_order_found && rx_order == other_order, "phase 13: RGMII status after short preambles");

    // Flip the receive cells' order between frames: the next SFD finds it again. Then change
    // the transmit order bit inside a frame and back: the frame keeps the order of its start.
    $display("%0.3f us: phase 14, order changes", $realtime / 1000.0);
    snapshot();
    for (int flip = 0; flip < 2; flip++) begin
      set_rx_cells_order(!other_order ^ flip[0]);
      phy_send(70, 1'b1, 1'b1);
      phy_send(1518, 1'b1, 1'b1, -1, 5);
      phy_wait_idle();
      wait_rx_drained();
      check(rx_order_found && rx_order == (!other_order ^ flip[0]),
            $sformatf("phase 14: RGMII status order %0d after the cells changed", rx_order));
    end
    expect_events(4, 0, 0, 0, "phase 14");
    sent = tx_seen;
    fork
      framer_send(1200);
    join_none
    while (!(tx_line.size() > 300)) @(posedge core_clk);
    tx_order = !other_order;
    while (!(tx_line.size() > 900)) @(posedge core_clk);
    tx_order = other_order;
    wait_tx_drained();
    check(tx_seen - sent == 1, "phase 14: frame sent whole across a change of the order bit");

    // Bring the finished-frame count exactly to its 10-bit wrap, then reset the transmit side
    // with nothing in flight: no frame may be reported lost
    $display("%0.3f us: phase 15, finished-frame count wrap", $realtime / 1000.0);
    tx_gap_percent = 0;
    sent = tx_seen;
    to_wrap = 1024 - int'(dut.frames_done);
    for (int i = 0; i < to_wrap; i++) framer_send(30);
    wait_tx_drained();
    check(tx_seen - sent == to_wrap && dut.frames_done == 0,
          $sformatf("phase 15: %0d of %0d short frames sent, count %0d", tx_seen - sent, to_wrap, dut.frames_done));
    fall_base = tx_ready_falls;
    @(posedge tx_clk);
    tx_rst = 1'b1;
    repeat (3) @(posedge tx_clk);
    tx_rst = 1'b0;
    while (tx_ready_falls == fall_base) @(posedge core_clk);
    wait (tx_ready);
    repeat (20) @(posedge core_clk);
    check(count_drop == 2, $sformatf("phase 15: %0d reset drops after the wrap, expected still 2", count_drop));
    framer_send(100);
    wait_tx_drained();

    // Lane reset with a frame in flight, with the stop request raised on a core_clk edge in each
    // of the four phases that core_clk takes against tx_clk, 0, 2, 4 and 6 ns after a tx_clk edge
    $display("%0.3f us: phase 16, lane reset in each clock phase", $realtime / 1000.0);
    tx_gap_percent = 0;
    for (int phase = 0; phase < 4; phase++) begin
      int      seen_base, aborted_base, cut_base, drop_base, frame_base;
      realtime offset, distance;
      seen_base    = tx_seen;
      aborted_base = tx_aborted;
      cut_base     = count_cut;
      drop_base    = count_drop;
      frame_base   = count_tx_frame;
      framer_send(1514);
      while (!(tx_line.size() > 100 + 300 * phase)) @(posedge core_clk);

      // Find the core_clk edge one cycle ahead whose offset from the tx_clk edge before it lies
      // within 1 ns of this phase, and raise lane_reset in the cycle before it
      do begin
        @(posedge core_clk);
        offset   = $realtime + 10.0 - tx_edge_time;
        offset   = offset - 2.0 * tx_half * $floor(offset / (2.0 * tx_half));
        distance = offset - 2.0 * phase;
        if (distance > tx_half) distance = distance - 2.0 * tx_half;
      end while (!(distance > -1.0 && distance < 1.0));
      do_lane_reset();
      $display("%0.3f us: phase 16.%0d, stop request %0.3f ns after a tx_clk edge, ack after %0.1f tx_clk cycles",
               $realtime / 1000.0, phase, stop_request_offset, lane_reset_ack_delay / (2.0 * tx_half));
      wait (tx_ready);
      framer_send(100);
      wait_tx_drained();
      check(tx_aborted - aborted_base == 1 && tx_seen - seen_base == 1,
            $sformatf("phase 16.%0d: %0d frames with an inverted FCS and %0d whole, expected 1 and 1", phase,
                      tx_aborted - aborted_base, tx_seen - seen_base));
      check(count_cut - cut_base == 1 && count_drop == drop_base && count_tx_frame - frame_base == 1,
            $sformatf("phase 16.%0d: %0d cut, %0d reset drops, %0d tx_frame, expected 1, 0, 1", phase,
                      count_cut - cut_base, count_drop - drop_base, count_tx_frame - frame_base));
    end
    check(count_underrun == 1, $sformatf("phase 16: %0d underruns, expected still 1", count_underrun));

    // Change the transmit order bit eight times while frames stream back to back, each change a
    // frame or more after the one before. The first frame in each new order must follow the
    // frame before it by 12 or 13 byte times on the TXC edges on which the PHY samples. Frames
    // in the order that the cells do not use arrive with their nibbles paired across byte times.
    $display("%0.3f us: phase 17, order changes while frames stream", $realtime / 1000.0);
    begin
      int changes_base, other_base, cut_base, drop_base, sends_base;
      tx_gap_percent = 0;
      sent         = tx_seen;
      tx_base      = count_tx_frame;
      changes_base = tx_order_changes;
      other_base   = tx_other_pairing;
      cut_base     = count_cut;
      drop_base    = count_drop;
      sends_base   = tx_sends_done;
      tx_gap_after_change_least = 100;
      tx_gap_after_change_most  = 0;
      tx_either_pairing = 1'b1;
      fork
        for (int i = 0; i < 48; i++) framer_send(60 + $urandom_range(240));
      join_none
      for (int i = 0; i < 8; i++) begin
        repeat (300 + $urandom_range(300)) @(posedge core_clk);
        tx_order = !tx_order;
      end
      while (tx_sends_done - sends_base < 48) @(posedge core_clk);
      wait_tx_drained();
      tx_either_pairing = 1'b0;
      $display("%0.3f us: phase 17, %0d order changes taken, gaps after them %0d to %0d bytes, %0d frames in the other pairing",
               $realtime / 1000.0, tx_order_changes - changes_base, tx_gap_after_change_least,
               tx_gap_after_change_most, tx_other_pairing - other_base);
      check(tx_order == other_order, "phase 17: order bit back at the cells' order");
      check(tx_order_changes - changes_base == 8,
            $sformatf("phase 17: %0d order changes taken by MAC TX, expected 8", tx_order_changes - changes_base));
      check(tx_gap_after_change_least >= 12 && tx_gap_after_change_most <= 13,
            $sformatf("phase 17: gaps of %0d to %0d bytes after an order change, expected 12 or 13",
                      tx_gap_after_change_least, tx_gap_after_change_most));
      check(tx_seen - sent == 48 && count_tx_frame - tx_base == 48,
            $sformatf("phase 17: %0d frames seen and %0d tx_frame of 48", tx_seen - sent, count_tx_frame - tx_base));
      check(tx_other_pairing - other_base > 0, "phase 17: frames sent in the order that the cells do not use");
      check(count_cut == cut_base && count_drop == drop_base,
            $sformatf("phase 17: %0d cut, %0d reset drops, expected none", count_cut - cut_base,
                      count_drop - drop_base));
    end

    repeat (100) @(posedge core_clk);
    check(rx_symbols.size() == 0 && rx_expect_lengths.size() == 0 && tx_expect_lengths.size() == 0,
          "every queue empty at the end");
    // Check that back-to-back frames leave exactly the 12-byte gap, since one more byte
    // costs the return side more than its margin over the input
    check(tx_gap_least == 12, $sformatf("shortest TX gap between frames is %0d bytes", tx_gap_least));
    check(tx_used_most >= dut.TX_DEPTH - 1,
          $sformatf("TX FIFO held at most %0d of %0d words, so it never filled", tx_used_most, dut.TX_DEPTH));
    $display("mac_tb: TX FIFO held at most %0d of %0d words", tx_used_most, dut.TX_DEPTH);
    $display("mac_tb: %0d idle cycles with a random tx_word, %0d checks, %0d failed", poisoned, checks, errors);
    if (errors == 0) $display("mac_tb: PASS");
    else $display("mac_tb: FAIL");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20ms;
    $display("mac_tb: FAIL time-out, %0d checks, %0d failed", checks, errors + 1);
    $finish;
  end

endmodule
