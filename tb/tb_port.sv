// Port model: PHY, host and result checker

`timescale 1ns / 1ps

module tb_port
  import tb_pkg::*;
#(
  parameter int PORT = 0
) (
  // RGMII at the PHY pins
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd,

  // Testbench control
  input  logic       start,
  input  logic       finalize,
  output logic       reset_request,
  input  logic       reset_done,
  output logic       event_request,
  output int         event_code,
  output int         event_argument,
  input  logic       event_done,
  input  int         core_releases,
  output logic       check_request,
  output logic       check_held,
  output logic       check_write,
  output logic [7:0] check_offset,
  output logic [31:0] check_mask,
  output logic [31:0] check_value,
  input  logic       check_done,
  output logic       host_done,
  output logic       finished,
  output int         errors,
  output logic [47:0] address,
  output logic       address_valid,
  output logic       data_stall
);

  localparam real    TX_DELAY_NS     = 2.0;
  localparam real    LATENCY_LIMIT   = 20000.0;
  localparam int     CUT_MERGE_LIMIT = 1484;
  localparam int     WIRE_BYTES_MAX  = 2100;
  localparam int     ERRORS_SHOWN    = 25;
  localparam int     MIN_GAP         = 12;
  localparam int     MIN_TX_GAP      = 12;
  localparam int     HOST_CHANNEL    = 0;
  localparam int     EXPECT_CHANNEL  = 1;
  localparam int     CHUNK_FRAMES_MAX = 4096;
  localparam int     CUT_ENTRIES     = 32768;

  // Run settings
  string  case_dir;
  real    rx_ppm;
  real    rx_half;
  bit     quiet;
  bit     frame_trace;
  real    start_repeat_ns;
  real    wait_timeout_ns;

  // Host frame handed to the RX driver
  logic [7:0] host_frame [WIRE_BYTES_MAX];
  int         host_frame_length;
  int         host_frame_gap;
  bit         host_frame_pending;
  realtime    host_frame_end;
  logic [7:0] start_frame [WIRE_BYTES_MAX];
  int         start_frame_length;
  bit         link_status;
  bit         rxc_stop_request;
  real        rxc_stop_ns;

  // Host bookkeeping
  realtime    last_frame_end [65536];
  bit         last_frame_valid [65536];
  bit         epoch_proposed [256];
  logic [47:0] host_mac;
  logic [47:0] port_mac;
  bit         host_mac_known;
  bit         port_mac_known;

  // Return side state
  logic [7:0] wire_bytes [WIRE_BYTES_MAX];
  int         wire_length;
  bit         wire_active = 0;
  bit         wire_error;
  bit         wire_overflow;
  realtime    wire_start;
  int         tx_gap = 0;
  bit         wire_back_to_back;
  longint     busy_bytes = 0;
  int         busy_frames = 0;
  realtime    busy_start;
  longint     backlog_bytes = 0;
  int         backlog_frames = 0;
  real        backlog_ns = 0.0;
  bit         tx_seen_frame = 0;
  bit         tx_armed = 0;
  logic [3:0] rise_nibble;
  logic       rise_ctl = 1'b0;
  realtime    rise_time;
  bit         txc_level = 0;
  bit         txc_started = 0;
  logic [3:0] fall_nibble;
  logic       fall_ctl = 1'b0;
  realtime    fall_time;

  // Transmit edge order as the PHY sees it. In a shifted frame TXC rises half a period
  // late, so each byte's TXD[7:4] comes on the falling edge ahead of its rising edge.
  localparam real ORDER_SETTLE_NS = 100.0;
  int         cells_other_order = -1;
  bit         tx_shifted = 0;
  bit         shift_expected = 0;
  int         order_writes_open = 0;
  int         order_writes = 0;
  int         order_changes = 0;
  int         tight_changes [2] = '{0, 0};
  int         rise_gap = 0;
  bit         rise_seen_frame = 0;

  bit          allowance;
  bit          allowance_closing;
  int          cut_at_event_end = 0;
  bit          allowance_synced;
  logic [7:0]  allowance_epoch;
  bit          have_sequence;
  logic [15:0] last_sequence;
  bit          synced;
  logic [7:0]  current_epoch;
  bit          limit_valid;
  logic [15:0] credit_limit;

  // Chunk reassembly
  bit          chunk_open;
  logic [15:0] open_chunk;
  logic [7:0]  open_epoch;
  bit          open_matched;
  bit          open_compare;
  bit          open_latency_done;
  longint      stream_count;
  logic [7:0]  stream_ring [16];
  longint      mismatch_count;
  longint      first_mismatch;
  logic [7:0]  first_expected;
  logic [7:0]  first_received;
  bit          expect_overrun;
  bit          length_mismatch;

  // Expect file line
  bit          line_loaded;
  bit          line_eof;
  byte         line_kind;
  int          line_epoch;
  int          line_chunk;
  int          line_status;
  longint      line_rows;
  longint      line_qualifying;
  bit          line_has_hex;
  bit          line_hex_done;
  bit          line_cuts_known;
  int          line_cut_count;
  int          line_cut_base;
  int          line_cut_first [65536];
  int          line_cut_total [65536];
  int          cut_index;

  // Cut-through frames of the expect file's T lines
  int          cut_entries;
  int          cut_epoch [CUT_ENTRIES];
  int          cut_chunk [CUT_ENTRIES];
  int          cut_frame [CUT_ENTRIES];
  longint      cut_offset [CUT_ENTRIES];
  int          cut_length [CUT_ENTRIES];
  int          lines_total;
  int          lines_consumed;
  bit          line_is_x [65536];
  int          chunks_sent = 0;
  logic [23:0] last_sent_chunk;

  // Statistics
  int          frames_sent = 0;
  int          frames_dropped_by_host = 0;
  int          start_repeats = 0;
  int          frames_received = 0;
  int          result_frames = 0;
  int          credit_frames = 0;
  int          cut_frames = 0;
  int          merged_frames = 0;
  int          cut_off_frames = 0;
  int          inverted_fcs_frames = 0;
  int          chunks_good = 0;
  int          chunks_aborted = 0;
  int          chunks_lost = 0;
  int          chunks_judged = 0;
  longint      bytes_compared = 0;
  int          latency_count = 0;
  longint      page_bytes_sent = 0;
  realtime     first_frame_start;
  realtime     last_frame_stop;
  real         credit_wait = 0.0;
  real         latency_max;
  real         latency_sum;
  real         latency_max_abort;

  // Data stream stall of a G line: armed for one cut-through frame of a chunk,
  // applied by the board from the frame's chunk field to its end on the wire
  bit          stall_armed = 0;
  logic [15:0] stall_chunk;
  int          stall_index;
  int          stall_seen;
  bit          stall_frame = 0;
  bit          underrun_due = 0;
  int          underrun_frames = 0;
  int          open_underruns;

  // Early close after the stalled frame (+underrun_close): the next result frame must
  // start within the bound of Verification, Early close after an underrun
  localparam real CLOSE_FIXED_NS = 816.0;
  localparam real CLOSE_BYTE_NS  = 5.0;
  bit          close_check = 0;
  bit          close_pending = 0;
  realtime     close_cut_end;
  real         close_bound;
  int          close_rest;
  real         close_waited = -1.0;

  // Host frame end times of the last chunks, for the cut-through frames
  localparam int CHUNK_SLOTS = 4;
  bit          slot_valid [CHUNK_SLOTS];
  logic [15:0] slot_chunk [CHUNK_SLOTS];
  int          slot_frames [CHUNK_SLOTS];
  realtime     slot_frame_end [CHUNK_SLOTS * CHUNK_FRAMES_MAX];
  real         cut_delay_max = 0.0;

  // Wire counts since the last core reset, which the board compares with the port counters
  int          rx_sure = 0;
  int          rx_any = 0;
  realtime     rx_last_end = 0.0;
  int          tx_good = 0;
  int          tx_any = 0;
  int          tx_inverted = 0;
  int          tx_inverted_cut = 0;
  realtime     tx_last_end = 0.0;
  int          resets_since_core = 0;
  int          counted_releases = 0;
  bit          raw_active = 0;
  int          raw_releases = 0;

  // File channels with one character of push-back
  int          channel_fd [2];
  int          channel_back [2];
  bit          parse_ok [2];

  // Report a failure
  task automatic fail(input string message);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("[%10.3f us] port %0d FAIL: %s", $realtime / 1000.0, PORT, message);
    if (errors == ERRORS_SHOWN)
      $display("[%10.3f us] port %0d: further failures are counted, not shown",
               $realtime / 1000.0, PORT);
  endtask

  task automatic note(input string message);
    if (!quiet) $display("[%10.3f us] port %0d: %s", $realtime / 1000.0, PORT, message);
  endtask

  task automatic wait_until(input realtime when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // Character reader
  function automatic int get_char(input int channel);
    int c;
    if (channel_back[channel] >= 0) begin
      c = channel_back[channel];
      channel_back[channel] = -1;
      return c;
    end
    c = $fgetc(channel_fd[channel]);
    return c;
  endfunction

  function automatic void unget_char(input int channel, input int c);
    channel_back[channel] = c;
  endfunction

  function automatic int skip_blanks(input int channel);
    int c;
    do c = get_char(channel); while (c == " " || c == "\t" || c == "\r");
    unget_char(channel, c);
    return c;
  endfunction

  function automatic int hex_value(input int c);
    if (c >= "0" && c <= "9") return c - "0";
    if (c >= "a" && c <= "f") return c - "a" + 10;
    if (c >= "A" && c <= "F") return c - "A" + 10;
    return -1;
  endfunction

  // Read a decimal or 0x-prefixed number, -1 when none is there
  function automatic longint read_number(input int channel);
    int c;
    longint value;
    bit negative;
    int digits;
    value = 0;
    negative = 0;
    digits = 0;
    c = skip_blanks(channel);
    c = get_char(channel);
    if (c == "-") begin
      negative = 1;
      c = get_char(channel);
    end
    if (c == "0") begin
      int d;
      d = get_char(channel);
      if (d == "x" || d == "X") begin
        c = get_char(channel);
        while (hex_value(c) >= 0) begin
          value = value * 16 + hex_value(c);
          digits++;
          c = get_char(channel);
        end
        unget_char(channel, c);
        parse_ok[channel] = digits > 0;
        return negative ? -value : value;
      end
      unget_char(channel, d);
    end
    while (c >= "0" && c <= "9") begin
      value = value * 10 + (c - "0");
      digits++;
      c = get_char(channel);
    end
    unget_char(channel, c);
    parse_ok[channel] = digits > 0;
    return negative ? -value : value;
  endfunction

  // Skip to the start of the next line
  function automatic void skip_line(input int channel);
    int c;
    do c = get_char(channel); while (c != "\n" && c != -1);
  endfunction

  // Read the next line's letter, skipping blank and comment lines
  function automatic int read_letter(input int channel);
    int c;
    forever begin
      c = skip_blanks(channel);
      c = get_char(channel);
      if (c == "\n") continue;
      if (c == "#") begin
        skip_line(channel);
        continue;
      end
      return c;
    end
  endfunction

  // Read the hex field of a host line into host_frame after the preamble
  function automatic int read_host_hex();
    int c, high, low, count;
    count = 0;
    parse_ok[HOST_CHANNEL] = 1;
    c = skip_blanks(HOST_CHANNEL);
    forever begin
      c = get_char(HOST_CHANNEL);
      high = hex_value(c);
      if (high < 0) begin
        unget_char(HOST_CHANNEL, c);
        break;
      end
      c = get_char(HOST_CHANNEL);
      low = hex_value(c);
      if (low < 0) begin
        parse_ok[HOST_CHANNEL] = 0;
        unget_char(HOST_CHANNEL, c);
        break;
      end
      if (count + 12 < WIRE_BYTES_MAX) host_frame[8 + count] = 8'(high * 16 + low);
      else parse_ok[HOST_CHANNEL] = 0;
      count++;
    end
    return count;
  endfunction

  // Read one byte of the current expect line's hex, -1 at its end
  function automatic int read_expect_byte();
    int c, high, low;
    if (line_hex_done) return -1;
    c = get_char(EXPECT_CHANNEL);
    high = hex_value(c);
    if (high < 0) begin
      unget_char(EXPECT_CHANNEL, c);
      line_hex_done = 1;
      return -1;
    end
    c = get_char(EXPECT_CHANNEL);
    low = hex_value(c);
    if (low < 0) begin
      unget_char(EXPECT_CHANNEL, c);
      line_hex_done = 1;
      return -2;
    end
    return high * 16 + low;
  endfunction

  // Tell whether the current expect line's hex has been read to its end, without taking a byte
  function automatic bit expect_hex_ended();
    int c;
    if (line_hex_done) return 1;
    c = get_char(EXPECT_CHANNEL);
    unget_char(EXPECT_CHANNEL, c);
    return hex_value(c) < 0;
  endfunction

  // Load the next expect line header, leaving its hex unread
  task automatic load_line();
    int c;
    bit ok, ok2, ok3;
    if (line_loaded || line_eof) return;
    c = read_letter(EXPECT_CHANNEL);
    while (c == "T") begin
      skip_line(EXPECT_CHANNEL);
      c = read_letter(EXPECT_CHANNEL);
    end
    if (c == -1) begin
      line_eof = 1;
      return;
    end
    line_kind = byte'(c);
    line_epoch = int'(read_number(EXPECT_CHANNEL));
    ok = parse_ok[EXPECT_CHANNEL];
    line_chunk = int'(read_number(EXPECT_CHANNEL));
    ok2 = parse_ok[EXPECT_CHANNEL];
    line_status = 0;
    line_rows = 0;
    line_qualifying = 0;
    line_has_hex = 0;
    line_cuts_known = 0;
    line_cut_count = 0;
    if (c == "X" && lines_consumed < 65536) begin
      line_cuts_known = 1;
      line_cut_base = line_cut_first[lines_consumed];
      line_cut_count = line_cut_total[lines_consumed];
      for (int i = line_cut_base; i < line_cut_base + line_cut_count; i++)
        if (cut_epoch[i] != line_epoch || cut_chunk[i] != line_chunk)
          fail($sformatf("T line of chunk %0d of epoch %0d follows the line of chunk %0d of epoch %0d",
                         cut_chunk[i], cut_epoch[i], line_chunk, line_epoch));
    end
    line_hex_done = 1;
    if (!ok || !ok2 || (c != "X" && c != "M")) begin
      fail($sformatf("expect file line %0d is not understood", lines_consumed + 1));
      skip_line(EXPECT_CHANNEL);
      line_kind = "M";
      line_loaded = 1;
      return;
    end
    c = skip_blanks(EXPECT_CHANNEL);
    if (c != "\n" && c != -1) begin
      line_status = int'(read_number(EXPECT_CHANNEL));
      ok = parse_ok[EXPECT_CHANNEL];
      line_rows = read_number(EXPECT_CHANNEL);
      ok2 = parse_ok[EXPECT_CHANNEL];
      line_qualifying = read_number(EXPECT_CHANNEL);
      ok3 = parse_ok[EXPECT_CHANNEL];
      if (!ok || !ok2 || !ok3)
        fail($sformatf("expect file line %0d has bad fields", lines_consumed + 1));
      c = skip_blanks(EXPECT_CHANNEL);
      line_has_hex = hex_value(c) >= 0;
      line_hex_done = !line_has_hex;
    end else if (line_kind == "X") begin
      fail($sformatf("expect file line %0d has no result", lines_consumed + 1));
    end
    line_loaded = 1;
  endtask

  task automatic consume_line();
    skip_line(EXPECT_CHANNEL);
    line_loaded = 0;
    lines_consumed++;
  endtask

  // Count the expect lines and note which are definite
  task automatic scan_expect(input string path);
    int fd, c, fields, digits;
    longint value, field [5];
    bit at_start, negative;
    fd = $fopen(path, "r");
    lines_total = 0;
    cut_entries = 0;
    if (fd == 0) return;
    at_start = 1;
    forever begin
      c = $fgetc(fd);
      if (c == -1) break;
      if (at_start && (c == "X" || c == "M")) begin
        if (lines_total < 65536) begin
          line_is_x[lines_total] = (c == "X");
          line_cut_first[lines_total] = cut_entries;
          line_cut_total[lines_total] = 0;
        end
        lines_total++;
      end

      // Keep the cut-through frames of a T line with the chunk line before it
      if (at_start && c == "T") begin
        fields = 0;
        value = 0;
        digits = 0;
        negative = 0;
        do begin
          c = $fgetc(fd);
          if (c >= "0" && c <= "9") begin
            value = value * 10 + (c - "0");
            digits++;
          end else if (c == "-" && digits == 0) negative = 1;
          else begin
            if (digits > 0 && fields < 5) field[fields] = negative ? -value : value;
            if (digits > 0) fields++;
            value = 0;
            digits = 0;
            negative = 0;
          end
        end while (c != "\n" && c != -1);
        if (fields != 5 || lines_total == 0 || lines_total > 65536 || !line_is_x[lines_total - 1])
          fail($sformatf("T line after %0d chunk lines of the expect file is not understood", lines_total));
        else if (cut_entries >= CUT_ENTRIES)
          fail($sformatf("expect file holds more than %0d cut-through frames", CUT_ENTRIES));
        else begin
          cut_epoch[cut_entries] = int'(field[0]);
          cut_chunk[cut_entries] = int'(field[1]);
          cut_frame[cut_entries] = int'(field[2]);
          cut_offset[cut_entries] = field[3];
          cut_length[cut_entries] = int'(field[4]);
          cut_entries++;
          line_cut_total[lines_total - 1]++;
        end
        at_start = 1;
        continue;
      end
      at_start = (c == "\n");
    end
    $fclose(fd);
  endtask

  // Count the expect lines that the chunks sent so far must have answered
  function automatic int lines_due();
    int due;
    due = 0;
    for (int i = 0; i < chunks_sent && i < lines_total && i < 65536; i++)
      if (line_is_x[i]) due = i + 1;
    return due;
  endfunction

  // Count a chunk when its first frame is sent or lost
  task automatic count_chunk(input logic [7:0] frame_type, input logic [7:0] epoch,
                             input logic [15:0] chunk);
    if (frame_type == TYPE_CHUNK && (chunks_sent == 0 || {epoch, chunk} != last_sent_chunk)) begin
      chunks_sent++;
      last_sent_chunk = {epoch, chunk};
    end
  endtask

  // Take the port address from the first frame of the host file
  task automatic scan_address(input string path);
    int fd, c, nibbles;
    bit at_start, in_frame;
    fd = $fopen(path, "r");
    address = '0;
    address_valid = 0;
    if (fd == 0) return;
    at_start = 1;
    in_frame = 0;
    nibbles = 0;
    forever begin
      c = $fgetc(fd);
      if (c == -1) break;
      if (at_start && (c == "F" || c == "D")) in_frame = 1;
      at_start = (c == "\n");
      if (at_start) in_frame = 0;
      if (in_frame && c == " ") nibbles = 0;
      else if (in_frame && hex_value(c) >= 0) begin
        address = {address[43:0], 4'(hex_value(c))};
        nibbles++;
        if (nibbles == 12) begin
          address_valid = 1;
          break;
        end
      end
    end
    $fclose(fd);
  endtask

  // RX driver, data centred between the delayed RXC edges
  initial begin : rx_driver
    realtime rise_at;
    logic [7:0] data;
    logic dv;
    int idle_count, send_index;
    bit sending, finishing;

    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'b1101;
    rx_ppm = 0.0;
    case (PORT)
      0: void'($value$plusargs("rx_ppm0=%f", rx_ppm));
      1: void'($value$plusargs("rx_ppm1=%f", rx_ppm));
      2: void'($value$plusargs("rx_ppm2=%f", rx_ppm));
      default: void'($value$plusargs("rx_ppm3=%f", rx_ppm));
    endcase
    rx_half = 4.0 / (1.0 + rx_ppm * 1.0e-6);
    rise_at = 5.0 + 1.37 * PORT;
    idle_count = 1000;
    sending = 0;
    finishing = 0;

    forever begin
      // Stop RXC on request, clock held low
      if (rxc_stop_request) begin
        rxc = 1'b0;
        wait_until($realtime + rxc_stop_ns);
        rise_at = $realtime + rx_half;
        idle_count = 1000;
        rxc_stop_request = 0;
      end

      // Pick the byte for this cycle
      if (!sending && host_frame_pending && idle_count >= host_frame_gap) begin
        sending = 1;
        send_index = 0;
      end
      if (sending) begin
        data = host_frame[send_index];
        dv = 1'b1;
        send_index++;
        if (send_index == host_frame_length) begin
          sending = 0;
          finishing = 1;
          idle_count = 0;
          host_frame_end = rise_at + 2.0 * rx_half;
        end
      end else begin
        data = {2{1'b1, 2'b10, link_status}};
        dv = 1'b0;
        if (idle_count < 1000) idle_count++;
      end

      // Drive both halves of the byte
      wait_until(rise_at - rx_half / 2.0);
      rxd = data[3:0];
      rx_ctl = dv;
      wait_until(rise_at);
      rxc = 1'b1;
      wait_until(rise_at + rx_half / 2.0);
      rxd = data[7:4];
      rx_ctl = dv;
      wait_until(rise_at + rx_half);
      rxc = 1'b0;
      rise_at = rise_at + 2.0 * rx_half;

      if (finishing) begin
        finishing = 0;
        host_frame_pending = 0;
      end
    end
  end

  // Note when each host frame of the last few chunks ended, by its place in its chunk
  task automatic note_chunk_frame(input logic [7:0] frame_type, input logic [7:0] flags,
                                  input logic [15:0] chunk, input realtime ended);
    int slot;
    if (frame_type != TYPE_CHUNK) return;
    slot = int'(chunk) % CHUNK_SLOTS;
    if (flags[FLAG_START] || !slot_valid[slot] || slot_chunk[slot] != chunk) begin
      slot_valid[slot] = 1;
      slot_chunk[slot] = chunk;
      slot_frames[slot] = 0;
    end
    if (slot_frames[slot] < CHUNK_FRAMES_MAX)
      slot_frame_end[slot * CHUNK_FRAMES_MAX + slot_frames[slot]] = ended;
    slot_frames[slot]++;
  endtask

  function automatic bit host_frame_known(input logic [15:0] chunk, input int index);
    int slot;
    slot = int'(chunk) % CHUNK_SLOTS;
    return slot_valid[slot] && slot_chunk[slot] == chunk && index >= 0 && index < slot_frames[slot] &&
           index < CHUNK_FRAMES_MAX && slot_frame_end[slot * CHUNK_FRAMES_MAX + index] > 0.0;
  endfunction

  function automatic realtime host_frame_time(input logic [15:0] chunk, input int index);
    return slot_frame_end[(int'(chunk) % CHUNK_SLOTS) * CHUNK_FRAMES_MAX + index];
  endfunction

  // Count a host frame that has left for the port counter check. A frame
  // that met a reset window may be lost whole.
  task automatic count_host_frame(input bit fcs_good, input bit sure);
    follow_core_reset();
    rx_last_end = host_frame_end;
    if (!fcs_good) return;
    rx_any++;
    if (sure && !allowance) rx_sure++;
  endtask

  // Start the wire counts again once the core reset has ended. Every count
  // and every reader calls this first.
  task automatic follow_core_reset();
    if (core_releases == counted_releases) return;
    counted_releases = core_releases;
    rx_sure = 0;
    rx_any = 0;
    tx_good = 0;
    tx_any = 0;
    tx_inverted = 0;
    tx_inverted_cut = 0;
    resets_since_core = 0;
  endtask

  // Send the frame in host_frame and wait until it has left
  task automatic send_host_frame();
    host_frame_pending = 1;
    wait (host_frame_pending == 0);
    frames_sent++;
  endtask

  // Build the wire image around the payload in host_frame
  task automatic frame_host(input int length, input bit fcs_good);
    logic [31:0] crc;
    for (int i = 0; i < 7; i++) host_frame[i] = 8'h55;
    host_frame[7] = 8'hD5;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < length; i++) crc = crc32_byte(crc, host_frame[8 + i]);
    crc = ~crc;
    if (!fcs_good) crc = crc ^ 32'h0000_0100;
    for (int i = 0; i < 4; i++) host_frame[8 + length + i] = crc[8 * i +: 8];
    host_frame_length = length + 12;
  endtask

  // Read the lane reset and link loss window
  task automatic open_allowance();
    follow_core_reset();
    resets_since_core++;
    allowance = 1;
    allowance_synced = synced;
    allowance_epoch = current_epoch;
  endtask

  // Ask the board to check one of the port's registers
  task automatic check_register(input logic [7:0] offset, input logic [31:0] mask,
                                input logic [31:0] value, input bit held);
    wait (check_done == check_request);
    check_offset = offset;
    check_mask = mask;
    check_value = value;
    check_held = held;
    check_write = 0;
    check_request = ~check_request;
    if (!held) wait (check_done == check_request);
  endtask

  // Have the board write RGMII_CONTROL[0] and go on at once. Until the write is done,
  // and for a few byte times after, a frame may start in either order.
  task automatic write_order(input bit order);
    wait (check_done == check_request);
    order_writes++;
    order_writes_open++;
    check_offset = REG_PORT_RGMII_CONTROL[7:0];
    check_mask = 32'h1;
    check_value = {31'd0, order};
    check_held = 0;
    check_write = 1;
    check_request = ~check_request;
    fork
      begin
        wait (check_done == check_request);
        #(ORDER_SETTLE_NS);
        shift_expected = order ^ (cells_other_order == PORT);
        order_writes_open--;
      end
    join_none
  endtask

  // Map a board event name to its code
  function automatic int event_number(input string name);
    case (name)
      "board_reset": return 1;
      "pll_loss":    return 2;
      "cs_abort":    return 3;
      "tx_reset":    return 4;
      "core_reset":  return 5;
      "board_reset_status": return 6;
      default:       return 0;
    endcase
  endfunction

  // Read a word of the host line
  function automatic string read_word(input int channel);
    string word;
    int c;
    word = "";
    c = skip_blanks(channel);
    forever begin
      c = get_char(channel);

      // Compare character codes, because Icarus takes the string "\r" as the letter r
      if (c == -1 || c == 32 || c == 9 || c == 13 || c == 10) break;
      word = $sformatf("%s%c", word, c);
    end
    unget_char(channel, c);
    return word;
  endfunction

  function automatic logic [47:0] frame_mac(input int offset);
    logic [47:0] mac;
    for (int i = 0; i < 6; i++) mac = {mac[39:0], host_frame[8 + offset + i]};
    return mac;
  endfunction

  // Host process
  initial begin : host
    int c, length;
    longint value;
    bit ok, ok2;
    int gap, fcs_good;
    logic [7:0] frame_type, flags, epoch;
    logic [15:0] chunk;
    string path;
    realtime deadline, repeat_at, wait_start;
    int releases_seen;
    bit sure;
    string word;
    logic [31:0] mask, expected;

    errors = 0;
    host_done = 0;
    finished = 0;
    reset_request = 0;
    event_request = 0;
    event_code = 0;
    event_argument = 0;
    check_request = 0;
    check_held = 0;
    check_write = 0;
    check_offset = 0;
    check_mask = 0;
    check_value = 0;
    releases_seen = 0;
    allowance_closing = 0;
    host_frame_pending = 0;
    data_stall = 0;
    link_status = 1;
    rxc_stop_request = 0;
    start_frame_length = 0;
    allowance = 0;
    have_sequence = 0;
    synced = 0;
    limit_valid = 0;
    chunk_open = 0;
    line_loaded = 0;
    line_eof = 0;
    lines_consumed = 0;
    host_mac_known = 0;
    port_mac_known = 0;
    channel_back[0] = -1;
    channel_back[1] = -1;
    for (int i = 0; i < 65536; i++) last_frame_valid[i] = 0;
    for (int i = 0; i < 256; i++) epoch_proposed[i] = 0;
    latency_max = 0.0;
    latency_sum = 0.0;
    latency_max_abort = 0.0;

    quiet = $test$plusargs("quiet");
    close_check = $test$plusargs("underrun_close");
    frame_trace = $test$plusargs("frame_trace");
    start_repeat_ns = 30000.0;
    void'($value$plusargs("start_repeat_ns=%f", start_repeat_ns));
    wait_timeout_ns = 2000000.0;
    void'($value$plusargs("wait_timeout_ns=%f", wait_timeout_ns));
    if (!$value$plusargs("case=%s", case_dir)) case_dir = ".";
    void'($value$plusargs("edge_order_port=%d", cells_other_order));

    // Open the case files
    path = $sformatf("%s/port%0d_expect.txt", case_dir, PORT);
    scan_expect(path);
    channel_fd[EXPECT_CHANNEL] = $fopen(path, "r");
    if (channel_fd[EXPECT_CHANNEL] == 0) fail($sformatf("cannot open %s", path));
    path = $sformatf("%s/port%0d_host.txt", case_dir, PORT);
    scan_address(path);
    channel_fd[HOST_CHANNEL] = $fopen(path, "r");
    if (channel_fd[HOST_CHANNEL] == 0) fail($sformatf("cannot open %s", path));

    wait (start == 1'b1);
    note($sformatf("host starts, RXC at %0.1f ppm, %0d expected chunks", rx_ppm, lines_total));

    // Execute the host file
    while (channel_fd[HOST_CHANNEL] != 0) begin
      c = read_letter(HOST_CHANNEL);
      if (c == -1) break;
      case (c)
        "F": begin
          gap = int'(read_number(HOST_CHANNEL));
          ok2 = parse_ok[HOST_CHANNEL];
          fcs_good = int'(read_number(HOST_CHANNEL));
          ok2 = ok2 && parse_ok[HOST_CHANNEL];
          length = read_host_hex();
          ok = parse_ok[HOST_CHANNEL];
          skip_line(HOST_CHANNEL);
          if (!ok || !ok2 || length < 30) begin
            fail($sformatf("host frame line after %0d frames is not understood", frames_sent));
            continue;
          end
          frame_type = host_frame[8 + 15];
          flags = host_frame[8 + 16];
          epoch = host_frame[8 + 17];
          chunk = {host_frame[8 + 20], host_frame[8 + 21]};
          if (!port_mac_known) begin
            port_mac = frame_mac(0);
            port_mac_known = 1;
          end
          if (frame_type == TYPE_START) begin
            host_mac = frame_mac(6);
            host_mac_known = 1;
            epoch_proposed[epoch] = 1;
          end
          if (frame_type == TYPE_CHUNK && flags[FLAG_START]) last_frame_valid[chunk] = 0;
          count_chunk(frame_type, epoch, chunk);
          frame_host(length, fcs_good != 0);
          host_frame_gap = gap < MIN_GAP ? MIN_GAP : gap;
          if (frame_type == TYPE_START) begin
            for (int i = 0; i < host_frame_length; i++) start_frame[i] = host_frame[i];
            start_frame_length = host_frame_length;
          end
          if (frame_type == TYPE_CHUNK && page_bytes_sent == 0) first_frame_start = $realtime;
          sure = !allowance;
          send_host_frame();
          count_host_frame(fcs_good != 0, sure);
          note_chunk_frame(frame_type, flags, chunk, fcs_good != 0 ? host_frame_end : 0.0);
          if (frame_type == TYPE_CHUNK) last_frame_stop = host_frame_end;
          if (frame_type == TYPE_CHUNK) page_bytes_sent += {host_frame[8 + 24], host_frame[8 + 25]};
          if (frame_type == TYPE_CHUNK && flags[FLAG_END]) begin
            last_frame_end[chunk] = host_frame_end;
            last_frame_valid[chunk] = 1;
          end
        end

        "D": begin
          length = read_host_hex();
          skip_line(HOST_CHANNEL);
          if (length >= 30) count_chunk(host_frame[8 + 15], host_frame[8 + 17],
                                        {host_frame[8 + 20], host_frame[8 + 21]});
          if (length >= 30) note_chunk_frame(host_frame[8 + 15], host_frame[8 + 16],
                                             {host_frame[8 + 20], host_frame[8 + 21]}, 0.0);
          frames_dropped_by_host++;
        end

        "S": begin
          value = read_number(HOST_CHANNEL);
          skip_line(HOST_CHANNEL);
          deadline = $realtime + wait_timeout_ns;
          repeat_at = $realtime + start_repeat_ns;

          // Repeat the start frame until the port answers in its epoch
          while (!(synced && current_epoch == value[7:0]) && $realtime < deadline) begin
            #20;
            if ($realtime >= repeat_at && start_frame_length > 0 &&
                !(synced && current_epoch == value[7:0])) begin
              for (int i = 0; i < start_frame_length; i++) host_frame[i] = start_frame[i];
              host_frame_length = start_frame_length;
              host_frame_gap = MIN_GAP;
              sure = !allowance;
              send_host_frame();
              count_host_frame(1, sure);
              start_repeats++;
              repeat_at = $realtime + start_repeat_ns;
            end
          end
          if (synced && current_epoch == value[7:0]) note($sformatf("synchronized in epoch %0d", value));
          else fail($sformatf("time-out waiting for synchronization in epoch %0d", value));
        end

        "C": begin
          value = read_number(HOST_CHANNEL);
          skip_line(HOST_CHANNEL);
          deadline = $realtime + wait_timeout_ns;
          wait_start = $realtime;
          while (!(synced && limit_valid && chunk_at_or_below(value[15:0], credit_limit)) &&
                 $realtime < deadline)
            #20;
          credit_wait += $realtime - wait_start;
          if (!(synced && limit_valid && chunk_at_or_below(value[15:0], credit_limit)))
            fail($sformatf("time-out waiting for credit for chunk %0d", value));
        end

        "W": begin
          value = read_number(HOST_CHANNEL);
          skip_line(HOST_CHANNEL);
          #(value * 1.0);
        end

        "R": begin
          skip_line(HOST_CHANNEL);
          note("lane reset");
          open_allowance();
          reset_request = ~reset_request;
          wait (reset_done == reset_request);
        end

        "K": begin
          skip_line(HOST_CHANNEL);
          note("lane reset requested, traffic goes on");
          open_allowance();
          reset_request = ~reset_request;
        end

        "J": begin
          skip_line(HOST_CHANNEL);
          if (reset_done == reset_request)
            fail("the lane reset ended before the host reached its end, so the next frame is late");
          wait (reset_done == reset_request);
          note("lane reset over, next frame queued at once");
        end

        "L": begin
          value = read_number(HOST_CHANNEL);
          skip_line(HOST_CHANNEL);
          note($sformatf("RXC stops for %0d ns", value));
          open_allowance();
          rxc_stop_ns = value * 1.0;
          rxc_stop_request = 1;
          wait (rxc_stop_request == 0);
        end

        "A": begin
          word = read_word(HOST_CHANNEL);
          value = read_number(HOST_CHANNEL);
          ok = parse_ok[HOST_CHANNEL];
          skip_line(HOST_CHANNEL);
          if (event_number(word) == 0 || !ok) begin
            fail($sformatf("board event line '%s' is not understood", word));
            continue;
          end
          note($sformatf("at board event %s %0d", word, value));
          if (word != "cs_abort") open_allowance();
          releases_seen = core_releases;
          event_code = event_number(word);
          event_argument = int'(value);
          event_request = ~event_request;
        end

        "B": begin
          skip_line(HOST_CHANNEL);
          wait (event_done == event_request);
          cut_at_event_end = cut_off_frames;
          note("board event over");
        end

        "P": begin
          skip_line(HOST_CHANNEL);
          if (core_releases != releases_seen)
            fail("the core reset ended before the host reached its end, so the next frame is late");
          wait (core_releases != releases_seen);
          note("core reset over, next frame queued at once");
        end

        "N": begin
          value = read_number(HOST_CHANNEL);
          length = int'(read_number(HOST_CHANNEL));
          skip_line(HOST_CHANNEL);
          deadline = $realtime + length;
          while ($realtime < deadline && !(synced && current_epoch == value[7:0])) #20;
          if (synced && current_epoch == value[7:0])
            fail($sformatf("port adopted epoch %0d from a frame that the reset should have lost", value));
          else note($sformatf("epoch %0d not adopted, as expected", value));

          // Take the probe out of the frames that the port may have counted
          follow_core_reset();
          rx_any--;
        end

        "U": begin
          value = read_number(HOST_CHANNEL);
          skip_line(HOST_CHANNEL);
          note($sformatf("in-band link status %0d", value));
          if (value == 0) open_allowance();
          link_status = value != 0;
        end

        "V", "H": begin
          value = read_number(HOST_CHANNEL);
          mask = 32'(read_number(HOST_CHANNEL));
          expected = 32'(read_number(HOST_CHANNEL));
          ok = parse_ok[HOST_CHANNEL];
          skip_line(HOST_CHANNEL);
          if (!ok) fail("register check line is not understood");
          else check_register(8'(value), mask, expected, c == "H");
        end

        "O": begin
          value = read_number(HOST_CHANNEL);
          ok = parse_ok[HOST_CHANNEL];
          skip_line(HOST_CHANNEL);
          if (!ok || value > 1) fail("edge order line is not understood");
          else begin
            note($sformatf("RGMII_CONTROL[0] set to %0d", value));
            write_order(value[0]);
          end
        end

        "Z": begin
          skip_line(HOST_CHANNEL);
          if (cut_off_frames != cut_at_event_end)
            fail($sformatf("%0d return frames cut after the board event ended",
                           cut_off_frames - cut_at_event_end));
          if (allowance) allowance_closing = 1;
          allowance = 0;
          note("reset window closed");
        end

        "G": begin
          value = read_number(HOST_CHANNEL);
          ok = parse_ok[HOST_CHANNEL];
          length = int'(read_number(HOST_CHANNEL));
          ok = ok && parse_ok[HOST_CHANNEL];
          skip_line(HOST_CHANNEL);
          if (!ok) fail("stall line is not understood");
          else if (stall_armed || stall_frame) fail("stall line while another stall is armed");
          else begin
            stall_chunk = value[15:0];
            stall_index = length;
            stall_seen = 0;
            stall_armed = 1;
            note($sformatf("data stream stall armed for cut-through frame %0d of chunk %0d", length + 1, value));
          end
        end

        "Q": begin
          skip_line(HOST_CHANNEL);
          deadline = $realtime + wait_timeout_ns;
          while (lines_consumed < lines_due() && $realtime < deadline) #100;
          if (lines_consumed < lines_due())
            fail($sformatf("time-out waiting for results, %0d of %0d chunks answered",
                           lines_consumed, lines_due()));
        end

        default: begin
          fail($sformatf("host file holds an unknown line '%c'", c));
          skip_line(HOST_CHANNEL);
        end
      endcase
    end

    note($sformatf("host file done, %0d frames sent, %0d dropped on the link",
                   frames_sent, frames_dropped_by_host));
    host_done = 1;
  end

  // TX receiver, sampled after the PHY's internal delay. A byte is the rising sample and
  // the falling one after it, or in a shifted frame the falling sample and the rising one.
  // Take an edge only if TXC still holds its new level then, because the cell models
  // make a pulse of zero width on TXC when the edge order changes.
  always @(posedge txc) begin
    #(TX_DELAY_NS);
    if (txc === 1'b1 && (!txc_level || !txc_started)) rise_at_phy();
  end

  always @(negedge txc) begin
    #(TX_DELAY_NS);
    if (txc === 1'b0 && (txc_level || !txc_started)) fall_at_phy();
  end

  task automatic rise_at_phy();
    txc_level = 1;
    txc_started = 1;
    if (tx_ctl === 1'b1 && rise_ctl !== 1'b1) start_at_phy();
    if (tx_ctl === 1'b1) rise_gap = 0;
    else if (rise_gap < 1000) rise_gap++;
    rise_nibble = txd;
    rise_ctl = tx_ctl;
    rise_time = $realtime - TX_DELAY_NS;
    if (tx_shifted) receive_byte(rise_ctl, rise_ctl ^ fall_ctl, {fall_nibble, rise_nibble}, fall_time);
  endtask

  task automatic fall_at_phy();
    txc_level = 0;
    txc_started = 1;
    if (!tx_shifted) receive_byte(rise_ctl, rise_ctl ^ tx_ctl, {txd, rise_nibble}, rise_time);
    fall_nibble = txd;
    fall_ctl = tx_ctl;
    fall_time = $realtime - TX_DELAY_NS;
  endtask

  // Judge a frame start on the rising TXC edges, on which the PHY counts byte times, apart
  // from the decoding. TX_CTL high on the falling edge before shows a shifted frame.
  task automatic start_at_phy();
    bit shifted;
    shifted = fall_ctl === 1'b1;
    if (tx_armed && rise_seen_frame) begin
      if (rise_gap < MIN_TX_GAP)
        fail($sformatf("return frames %0d byte times apart on the rising TXC edges, below %0d",
                       rise_gap, MIN_TX_GAP));
      if (shifted != tx_shifted) begin
        order_changes++;
        if (rise_gap <= MIN_TX_GAP + 1) tight_changes[shifted]++;
        note($sformatf("return frame with TXC %0s, %0d byte times after the frame before it on the rising TXC edges",
                       shifted ? "shifted" : "unshifted", rise_gap));
      end
    end
    if (tx_armed && order_writes_open == 0 && shifted != shift_expected)
      fail($sformatf("return frame with TXC %0s, which the port's RGMII_CONTROL[0] does not give",
                     shifted ? "shifted" : "unshifted"));
    tx_shifted = shifted;
    if (tx_armed) rise_seen_frame = 1;
  endtask

  // Start receiving at the first idle cycle after the hosts start
  task automatic receive_byte(input logic enable, input logic error, input logic [7:0] data,
                              input realtime when);
    if (!tx_armed) begin
      // Count the frames sent before the hosts start, which the port counts too
      follow_core_reset();
      // Take only a frame that starts after the last core reset, not a sample of the
      // output cells' power-up state
      if (enable === 1'b1 && !raw_active) raw_releases = core_releases;
      if (enable === 1'b1) raw_active = 1;
      else if (raw_active) begin
        raw_active = 0;
        if (raw_releases == core_releases) begin
          tx_any++;
          tx_good++;
          tx_last_end = $realtime;
        end
      end
      if (start === 1'b1 && enable === 1'b0) tx_armed = 1;
      return;
    end
    if (enable === 1'b1) begin
      if (!wire_active) begin
        wire_active = 1;
        wire_length = 0;
        wire_error = 0;
        wire_overflow = 0;
        wire_start = when;
        wire_back_to_back = tx_seen_frame && tx_gap <= MIN_TX_GAP + 1;
        if (tx_seen_frame && tx_gap < MIN_TX_GAP)
          fail($sformatf("return frames %0d byte times apart, below %0d", tx_gap, MIN_TX_GAP));
      end
      if (error !== 1'b0) wire_error = 1;
      if (wire_length < WIRE_BYTES_MAX) wire_bytes[wire_length] = data;
      else wire_overflow = 1;
      wire_length++;
      if (stall_armed && wire_length == 8 + 22) stall_check();
    end else begin
      if (wire_active) begin
        wire_active = 0;
        tx_seen_frame = 1;
        tx_gap = 0;
        data_stall = 0;
        receive_frame();
        stall_frame = 0;
      end
      if (tx_gap < 1000) tx_gap++;
    end
  endtask

  // Start the armed stall once its cut-through frame's chunk field is on the wire. The
  // underrun that it causes is due only where the model expects the chunk's status 11.
  task automatic stall_check();
    if (wire_bytes[8 + 15] != TYPE_CUT || field16(20) != stall_chunk) return;
    stall_seen++;
    if (stall_seen != stall_index + 1) return;
    stall_armed = 0;
    stall_frame = 1;
    data_stall = 1;
    underrun_due = chunk_open && open_matched && open_chunk == stall_chunk && line_kind == "X" &&
                   line_status == STATUS_UNDERRUN;
    note($sformatf("data stream stalled in cut-through frame %0d of chunk %0d", stall_index + 1, stall_chunk));
  endtask

  // Take a transmit underrun that MAC TX reported, which only a stall or a reset may cause
  task automatic take_underrun();
    if (allowance) note("transmit underrun in a reset window");
    else if (underrun_due) begin
      underrun_due = 0;
      note($sformatf("transmit underrun in the stalled frame of chunk %0d", stall_chunk));
    end else fail("MAC TX reported a transmit underrun that no expected stall explains");
  endtask

  // Check the cut-through frame in which the data stream stalled. It must end with the
  // inverted FCS after a whole header, in a chunk that the model expects to end with status 11.
  task automatic check_stalled_frame();
    logic [31:0] crc, fcs;
    int length;
    length = wire_length - 12;
    for (int i = 0; i < 7; i++) if (wire_bytes[i] !== 8'h55) length = -1;
    if (wire_bytes[7] !== 8'hD5 || wire_overflow) length = -1;
    if (length < CUT_HEADER_BYTES) begin
      fail($sformatf("stalled cut-through frame of chunk %0d is %0d wire bytes long, cut inside its header",
                     stall_chunk, wire_length));
      return;
    end
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < length; i++) crc = crc32_byte(crc, wire_bytes[8 + i]);
    fcs = {wire_bytes[8 + length + 3], wire_bytes[8 + length + 2],
           wire_bytes[8 + length + 1], wire_bytes[8 + length]};
    if (wire_error || fcs !== crc) begin
      fail($sformatf("stalled cut-through frame of chunk %0d ends without the inverted FCS%s", stall_chunk,
                     fcs === ~crc ? ", whole" : ""));
      return;
    end
    tx_inverted++;
    tx_inverted_cut++;
    if (!(chunk_open && open_matched && line_kind == "X" && line_status == STATUS_UNDERRUN))
      fail($sformatf("cut-through frame of chunk %0d ran dry, but the chunk is not expected to end with status %0d",
                     field16(20), STATUS_UNDERRUN));
    close_rest = -1;
    pass_cut_short(length);

    // Time the next result frame from this frame's end
    if (close_check) begin
      if (close_rest < 0)
        fail($sformatf("stalled frame of chunk %0d has no T line, so its early close cannot be timed",
                       stall_chunk));
      else begin
        close_pending = 1;
        close_cut_end = $realtime;
        close_bound = CLOSE_FIXED_NS + close_rest * CLOSE_BYTE_NS;
      end
    end
  endtask

  // Judge the wait from the stalled frame's end to the start of the next frame other
  // than a credit frame, which must be a result frame of the same chunk that closed early
  task automatic close_timing(input logic [7:0] frame_type, input logic [7:0] flags,
                              input logic [15:0] chunk);
    close_pending = 0;
    close_waited = wire_start - close_cut_end;
    if (frame_type != TYPE_RESULT || flags[FLAG_END] || chunk != stall_chunk)
      fail($sformatf("frame after the stalled frame of chunk %0d has type 0x%02h, flags 0x%02h and chunk %0d, not an early close of that chunk",
                     stall_chunk, frame_type, flags, chunk));
    else if (close_waited > close_bound)
      fail($sformatf("result frame of chunk %0d starts %0.3f us after the stalled frame's end, above the bound of %0.3f us for %0d unsent page bytes",
                     chunk, close_waited / 1000.0, close_bound / 1000.0, close_rest));
    else
      note($sformatf("result frame of chunk %0d starts %0.3f us after the stalled frame's end, bound %0.3f us for %0d unsent page bytes",
                     chunk, close_waited / 1000.0, close_bound / 1000.0, close_rest));
  endtask

  // Pass over a cut-through frame of the open chunk that ended with the inverted FCS
  // after its header: check the header against the chunk's next T line, compare the page
  // bytes sent, and let the expected stream pass over the rest, so that the frames after
  // it are compared at their own place
  task automatic pass_cut_short(input int length);
    int entry, sent, differences, frame_bytes;
    underrun_frames++;
    if (wire_bytes[8 + 15] !== TYPE_CUT || field16(20) !== open_chunk || wire_bytes[8 + 17] !== open_epoch ||
        !chunk_open || wire_bytes[8 + 16] != 8'h80)
      fail($sformatf("cut-short frame type 0x%02h, flags 0x%02h, chunk %0d of epoch %0d inside chunk %0d",
                     wire_bytes[8 + 15], wire_bytes[8 + 16], field16(20), wire_bytes[8 + 17], open_chunk));
    follow_sequence(field16(18));
    if (!(chunk_open && open_matched && line_kind == "X" && line_cuts_known)) return;
    if (cut_index >= line_cut_count) begin
      fail($sformatf("cut-short frame of chunk %0d is cut-through frame %0d of %0d", open_chunk, cut_index + 1,
                     line_cut_count));
      return;
    end
    entry = line_cut_base + cut_index;
    frame_bytes = int'(field16(24));
    if (frame_bytes < cut_length[entry] || frame_bytes > CUT_MERGE_LIMIT
        || cut_offset[entry] + cut_length[entry] != stream_count + frame_bytes)
      fail($sformatf("cut-short frame %0d of chunk %0d has %0d page bytes at byte %0d, expected its run of %0d at %0d last",
                     cut_index + 1, open_chunk, frame_bytes, stream_count, cut_length[entry], cut_offset[entry]));

    // Compare the page bytes sent before the cut, and pass over the rest
    sent = length - CUT_HEADER_BYTES;
    close_rest = frame_bytes - sent;
    if (sent >= frame_bytes)
      fail($sformatf("cut-short frame %0d of chunk %0d carries all %0d page bytes", cut_index + 1,
                     open_chunk, frame_bytes));
    differences = 0;
    for (int i = 0; i < frame_bytes && open_compare; i++) begin
      int expected;
      expected = read_expect_byte();
      if (expected < 0) begin
        fail($sformatf("chunk %0d expected stream ends inside its cut-short frame", open_chunk));
        break;
      end
      if (i < sent && wire_bytes[8 + CUT_HEADER_BYTES + i] !== 8'(expected)) begin
        if (differences == 0)
          fail($sformatf("cut-short frame of chunk %0d differs first at page byte %0d: 0x%02h, expected 0x%02h",
                         open_chunk, i, wire_bytes[8 + CUT_HEADER_BYTES + i], 8'(expected)));
        differences++;
      end
      if (i < sent) bytes_compared++;
    end
    stream_count += frame_bytes;
    cut_index++;
    open_underruns++;
    note($sformatf("cut-through frame %0d of chunk %0d cut after %0d of %0d page bytes, inverted FCS, dropped",
                   cut_index, open_chunk, sent, frame_bytes));
  endtask

  // Take the sequence number of a frame that the host drops but whose header is whole
  task automatic follow_sequence(input logic [15:0] sequence_number);
    if (have_sequence && !allowance && !allowance_closing && sequence_number !== last_sequence + 16'd1)
      fail($sformatf("return sequence %0d after %0d", sequence_number, last_sequence));
    have_sequence = 1;
    last_sequence = sequence_number;
    allowance_closing = 0;
  endtask

  // Check preamble, SFD and FCS of a return frame
  task automatic receive_frame();
    logic [31:0] crc;
    logic [31:0] fcs;
    int length;
    bit good, cut_by_abort, short_inverted;
    frames_received++;
    follow_core_reset();
    tx_any++;
    tx_last_end = $realtime;

    // Trace every return frame on the wire, for the latency derivations
    if (frame_trace && wire_length > 8 + 26)
      $display("port %0d: return frame type 0x%02h, %0d page bytes, %0d wire bytes, %0.3f to %0.3f us%s",
               PORT, wire_bytes[8 + 15], {wire_bytes[8 + 24], wire_bytes[8 + 25]}, wire_length,
               wire_start / 1000.0, $realtime / 1000.0, wire_back_to_back ? ", back to back" : "");

    // Measure the longest run of frames sent at the minimum gap, during which the
    // transmit side always had its next frame waiting
    if (wire_back_to_back) begin
      busy_bytes += wire_length + MIN_TX_GAP;
      busy_frames++;
    end else begin
      busy_bytes = wire_length;
      busy_frames = 1;
      busy_start = wire_start;
    end
    if (busy_frames > 1 && busy_bytes > backlog_bytes) begin
      backlog_bytes = busy_bytes;
      backlog_frames = busy_frames;
      backlog_ns = $realtime - busy_start;
    end
    if (stall_frame) begin
      check_stalled_frame();
      return;
    end
    good = 1;
    if (wire_overflow) begin
      fail($sformatf("return frame of %0d bytes is too long", wire_length));
      return;
    end
    for (int i = 0; i < 7; i++) if (wire_bytes[i] !== 8'h55) good = 0;
    if (wire_length < 8 + 64 || wire_bytes[7] !== 8'hD5) good = 0;
    if (!good) begin
      if (allowance) begin
        cut_off_frames++;
        // Count a frame cut below the minimum length with the inverted FCS, as TX_CUT_SHORT does
        short_inverted = 0;
        if (wire_length > 12 && wire_bytes[7] === 8'hD5 && !wire_error) begin
          length = wire_length - 12;
          crc = 32'hFFFFFFFF;
          for (int i = 0; i < length; i++) crc = crc32_byte(crc, wire_bytes[8 + i]);
          fcs = {wire_bytes[8 + length + 3], wire_bytes[8 + length + 2],
                 wire_bytes[8 + length + 1], wire_bytes[8 + length]};
          short_inverted = fcs === crc;
        end
        if (short_inverted) begin
          tx_inverted++;
          if (length > 15 && wire_bytes[8 + 15] == TYPE_CUT) tx_inverted_cut++;
        end
        note($sformatf("return frame of %0d wire bytes cut off by the reset%s, dropped", wire_length,
                       short_inverted ? " with the inverted FCS" : ""));
      end else begin
        fail($sformatf("return frame of %0d wire bytes has a bad preamble, SFD or length", wire_length));
      end
      return;
    end
    length = wire_length - 12;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < length; i++) crc = crc32_byte(crc, wire_bytes[8 + i]);
    crc = ~crc;
    fcs = {wire_bytes[8 + length + 3], wire_bytes[8 + length + 2],
           wire_bytes[8 + length + 1], wire_bytes[8 + length]};
    cut_by_abort = 0;
    if (fcs === ~crc && !wire_error && length > 21 && wire_bytes[8 + 15] == TYPE_CUT)
      aborted_chunk_check(field16(20), cut_by_abort);
    if (fcs === ~crc && !wire_error) begin
      tx_inverted++;
      if (length > 15 && wire_bytes[8 + 15] == TYPE_CUT) tx_inverted_cut++;
    end
    if (fcs !== crc || wire_error) begin
      if (allowance) begin
        cut_off_frames++;
        if (fcs === ~crc && !wire_error) begin
          inverted_fcs_frames++;
          note("return frame cut off by the reset with the inverted FCS, dropped");
        end else begin
          note("return frame cut off by the reset, dropped");
        end
      end else if (cut_by_abort) begin
        // An abort may cut a cut-through frame of its own chunk short. Its header is whole.
        // When it is the chunk's first frame, the frames after it come without the start flag.
        follow_sequence(field16(18));
        if (!chunk_open && wire_bytes[8 + 16][FLAG_START]) begin
          begin_chunk(wire_bytes[8 + 17], field16(20));
          cut_index = 1;
        end
        note($sformatf("cut-through frame of aborted chunk %0d cut short with the inverted FCS, dropped",
                       field16(20)));
      end else if (fcs === ~crc && !wire_error && length >= CUT_HEADER_BYTES && wire_bytes[8 + 15] == TYPE_CUT &&
                   chunk_open && field16(20) == open_chunk) begin
        // Pass over a cut-through frame that ran dry unasked, so that the frames after it
        // are judged at their own place
        fail($sformatf("cut-through frame of chunk %0d ends with the inverted FCS, which no stall, abort or reset explains",
                       open_chunk));
        pass_cut_short(length);
      end else begin
        fail($sformatf("return frame with %s", wire_error ? "TX_ER" : "bad FCS"));
      end
      return;
    end
    tx_good++;
    check_frame(length);
  endtask

  // Tell whether a chunk is the open one, or the next expected, with an abort status
  task automatic aborted_chunk_check(input logic [15:0] chunk, output bit aborted);
    if (!chunk_open) load_line();
    aborted = (chunk_open ? open_matched && chunk == open_chunk : line_loaded && line_chunk == chunk) &&
              line_kind == "X" && line_status != 0;
  endtask

  function automatic logic [15:0] field16(input int offset);
    return {wire_bytes[8 + offset], wire_bytes[8 + offset + 1]};
  endfunction

  function automatic logic [47:0] field48(input int offset);
    logic [47:0] value;
    for (int i = 0; i < 6; i++) value = {value[39:0], wire_bytes[8 + offset + i]};
    return value;
  endfunction

  // Check a return frame header and pass its page bytes on
  task automatic check_frame(input int length);
    logic [7:0]  frame_type, flags, epoch;
    logic [15:0] sequence_number, chunk, limit, count;
    bit sync;
    int header;
    frame_type = wire_bytes[8 + 15];
    flags = wire_bytes[8 + 16];
    epoch = wire_bytes[8 + 17];
    sequence_number = field16(18);
    chunk = field16(20);
    limit = field16(22);
    count = field16(24);
    sync = flags[FLAG_SYNC];

    // Ethernet and filter header
    if (field16(12) !== ETHERTYPE)
      fail($sformatf("return EtherType 0x%04h", field16(12)));
    if (wire_bytes[8 + 14] !== FRAME_VERSION)
      fail($sformatf("return frame version %0d", wire_bytes[8 + 14]));
    if (frame_type !== TYPE_RESULT && frame_type !== TYPE_CREDIT && frame_type !== TYPE_CUT) begin
      fail($sformatf("return frame type 0x%02h", frame_type));
      return;
    end
    if (close_pending && frame_type != TYPE_CREDIT) close_timing(frame_type, flags, chunk);
    if ((flags & 8'h7C) != 0)
      fail($sformatf("return frame flags 0x%02h", flags));
    if (frame_type != TYPE_CUT && (field16(26) !== 16'd0 || field16(28) !== 16'd0))
      fail("return frame reserved field is not 0");
    if (port_mac_known && field48(6) !== port_mac && (sync || !allowance))
      fail($sformatf("return source address %012h, port address is %012h", field48(6), port_mac));
    if (sync && host_mac_known && field48(0) !== host_mac)
      fail($sformatf("return destination %012h, host address is %012h", field48(0), host_mac));

    // Cut-through frames: short header, never the chunk end, never empty
    header = frame_type == TYPE_CUT ? CUT_HEADER_BYTES : HEADER_BYTES;
    if (frame_type == TYPE_CUT) begin
      if (flags[FLAG_END]) fail($sformatf("cut-through frame of chunk %0d carries the chunk end flag", chunk));
      if (count == 16'd0) fail($sformatf("cut-through frame of chunk %0d carries no page bytes", chunk));
    end

    // Length and padding
    if (count > RETURN_PAGE_MAX) begin
      fail($sformatf("return page byte count %0d above %0d", count, RETURN_PAGE_MAX));
      return;
    end
    if (header + count > length) begin
      fail($sformatf("return page byte count %0d does not fit a %0d-byte frame of type 0x%02h",
                     count, length, frame_type));
      return;
    end
    if (header + count >= 60 && length != header + count)
      fail($sformatf("return frame of type 0x%02h has %0d bytes for %0d page bytes", frame_type,
                     length, count));
    if (header + count < 60) begin
      if (length != 60) fail($sformatf("short return frame of %0d bytes is not padded to 60", length));
      for (int i = header + count; i < length; i++)
        if (wire_bytes[8 + i] !== 8'd0) begin
          fail("return frame padding is not 0");
          break;
        end
    end

    // Sequence numbers, with one gap allowed after a reset window closes
    follow_sequence(sequence_number);

    // Synchronization, epoch and credit limit
    if (sync) begin
      if (!epoch_proposed[epoch])
        fail($sformatf("return frame in epoch %0d, which the host never proposed", epoch));
      if (synced && limit_valid && epoch == current_epoch) begin
        if (!chunk_at_or_below(credit_limit, limit))
          fail($sformatf("credit limit fell from %0d to %0d in epoch %0d", credit_limit, limit, epoch));
      end
      if (allowance && (!allowance_synced || epoch != allowance_epoch)) begin
        allowance = 0;
        if (chunk_open) abandon_chunk("cut off by the reset");
      end
      synced = 1;
      current_epoch = epoch;
      credit_limit = limit;
      limit_valid = 1;
    end else begin
      if (limit !== 16'd0)
        fail($sformatf("unsynchronized frame with credit limit %0d", limit));
      if (frame_type != TYPE_CREDIT)
        fail($sformatf("result frame of type 0x%02h without the synchronized flag", frame_type));
      if (synced && !allowance)
        fail("port lost synchronization without a reset or link loss");
      if (synced && allowance && chunk_open) abandon_chunk("cut off by the reset");
      synced = 0;
      limit_valid = 0;
    end

    if (frame_type == TYPE_CREDIT) begin
      credit_frames++;
      if (count != 0) fail($sformatf("credit frame with %0d page bytes", count));
      if (flags[FLAG_START] || flags[FLAG_END]) fail("credit frame with chunk flags");
      return;
    end
    result_frames++;
    if (frame_type == TYPE_CUT) cut_frames++;
    if (!sync) return;
    result_pages(epoch, chunk, frame_type, flags, count, header);
  endtask

  // Drop the open chunk after a reset cut it off
  task automatic abandon_chunk(input string reason);
    if (open_matched && line_kind == "X")
      fail($sformatf("chunk %0d of epoch %0d %s, but a result is expected", open_chunk, open_epoch, reason));
    else note($sformatf("chunk %0d of epoch %0d %s", open_chunk, open_epoch, reason));
    if (open_matched) begin
      if (line_kind == "M") chunks_lost++;
      consume_line();
    end
    chunk_open = 0;
  endtask

  // Find the expect line of a chunk that starts
  task automatic match_line(input logic [7:0] epoch, input logic [15:0] chunk);
    open_matched = 0;
    forever begin
      load_line();
      if (line_eof) begin
        fail($sformatf("chunk %0d of epoch %0d returned, but no more chunks are expected", chunk, epoch));
        return;
      end
      if (line_epoch == epoch && line_chunk == chunk) begin
        open_matched = 1;
        return;
      end
      if (line_kind == "M") begin
        note($sformatf("chunk %0d of epoch %0d lost, which is allowed", line_chunk, line_epoch));
        chunks_lost++;
        consume_line();
        continue;
      end

      // Skip a missing chunk, or ignore a chunk that is not expected here
      if (line_epoch == epoch && chunk_at_or_below(chunk, 16'(line_chunk - 1))) begin
        fail($sformatf("chunk %0d of epoch %0d returned, but chunk %0d of epoch %0d is expected next",
                       chunk, epoch, line_chunk, line_epoch));
        return;
      end
      fail($sformatf("chunk %0d of epoch %0d never returned", line_chunk, line_epoch));
      consume_line();
    end
  endtask

  // Tell whether the expect line's stream is exact: a good chunk, or one whose stalled
  // cut-through frame ran dry, which ends with status 11 and every other byte as in a good one
  function automatic bit exact_status();
    return line_status == 0 || line_status == STATUS_UNDERRUN;
  endfunction

  // Open a chunk at the frame with its start flag
  task automatic begin_chunk(input logic [7:0] epoch, input logic [15:0] chunk);
    if (chunk_open) begin
      if (allowance) abandon_chunk("cut off by the reset");
      else begin
        fail($sformatf("chunk %0d starts while chunk %0d is open", chunk, open_chunk));
        if (open_matched) consume_line();
        chunk_open = 0;
      end
    end
    match_line(epoch, chunk);
    chunk_open = 1;
    open_chunk = chunk;
    open_epoch = epoch;
    open_latency_done = 0;
    stream_count = 0;
    mismatch_count = 0;
    first_mismatch = -1;
    expect_overrun = 0;
    length_mismatch = 0;
    open_compare = open_matched && line_has_hex && (line_kind == "X" ? exact_status() : 1);
    cut_index = 0;
    open_underruns = 0;
  endtask

  // Reassemble a chunk's result stream
  task automatic result_pages(input logic [7:0] epoch, input logic [15:0] chunk,
                              input logic [7:0] frame_type, input logic [7:0] flags,
                              input logic [15:0] count, input int header);
    int expected, entry;
    realtime latency;
    real cut_delay;

    if (flags[FLAG_START]) begin
      begin_chunk(epoch, chunk);
    end else begin
      if (!chunk_open) begin
        if (allowance) note($sformatf("result frame of chunk %0d without its start, dropped", chunk));
        else fail($sformatf("result frame of chunk %0d without a chunk start", chunk));
        return;
      end
      if (chunk !== open_chunk || epoch !== open_epoch) begin
        fail($sformatf("result frame of chunk %0d inside chunk %0d", chunk, open_chunk));
        return;
      end
    end

    // Measure latency from the chunk's last host frame
    if (!open_latency_done && last_frame_valid[chunk] && wire_start > last_frame_end[chunk]) begin
      open_latency_done = 1;
      latency = wire_start - last_frame_end[chunk];
      if (open_matched && line_status == 0 && line_kind == "X") begin
        latency_count++;
        latency_sum += latency;
        if (latency > latency_max) latency_max = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("chunk %0d result leaves %0.3f us after its last frame, above 20 us",
                         chunk, latency / 1000.0));
      end else if (latency > latency_max_abort) latency_max_abort = latency;
    end

    // Match each cut-through frame with the model's runs in order. The frame ends with its
    // run and may carry earlier result bytes in front of it, up to 1,476 page bytes. In a good
    // chunk its end must sit where the run ends. It cannot start before its host frame has ended.
    if (frame_type == TYPE_CUT && open_matched && line_kind == "X" && line_cuts_known) begin
      if (cut_index >= line_cut_count)
        fail($sformatf("chunk %0d has cut-through frame %0d of %0d page bytes, but the model expects %0d",
                       chunk, cut_index + 1, count, line_cut_count));
      else begin
        entry = line_cut_base + cut_index;
        if (count > 16'(CUT_MERGE_LIMIT) || (!exact_status() && count < 16'(cut_length[entry])))
          fail($sformatf("chunk %0d cut-through frame %0d carries %0d page bytes, expected %0d to %0d",
                         chunk, cut_index + 1, count, exact_status() ? 1 : cut_length[entry],
                         CUT_MERGE_LIMIT));
        if (exact_status() && cut_offset[entry] + cut_length[entry] != stream_count + count)
          fail($sformatf("chunk %0d cut-through frame %0d ends at result byte %0d, expected %0d",
                         chunk, cut_index + 1, stream_count + count,
                         cut_offset[entry] + cut_length[entry]));
        if (count != 16'(cut_length[entry])) merged_frames++;
        if (host_frame_known(chunk, cut_frame[entry])) begin
          cut_delay = wire_start - host_frame_time(chunk, cut_frame[entry]);
          if (cut_delay <= 0.0)
            fail($sformatf("chunk %0d cut-through frame %0d starts %0.3f us before its host frame %0d ends",
                           chunk, cut_index + 1, -cut_delay / 1000.0, cut_frame[entry]));
          else if (cut_delay > cut_delay_max) cut_delay_max = cut_delay;
        end
      end
    end
    if (frame_type == TYPE_CUT) cut_index++;

    // A result frame of a good chunk never carries the last byte of the next cut-through
    // frame's run. It may carry the run's first bytes, taken before the run's entry came.
    if (frame_type == TYPE_RESULT && open_compare && exact_status() && line_cuts_known &&
        cut_index < line_cut_count && stream_count + count >=
        cut_offset[line_cut_base + cut_index] + cut_length[line_cut_base + cut_index])
      fail($sformatf("chunk %0d result frame runs to byte %0d, past the end of cut-through frame %0d's run at %0d",
                     chunk, stream_count + count, cut_index + 1,
                     cut_offset[line_cut_base + cut_index] + cut_length[line_cut_base + cut_index]));

    // Compare page bytes
    for (int i = 0; i < count; i++) begin
      logic [7:0] data;
      data = wire_bytes[8 + header + i];
      stream_ring[stream_count % 16] = data;
      if (open_compare) begin
        expected = read_expect_byte();
        if (expected < 0) begin
          if (!expect_overrun) begin
            expect_overrun = 1;
            mismatch_count++;
            if (first_mismatch < 0) begin
              first_mismatch = stream_count;
              length_mismatch = 1;
            end
          end
        end else if (data !== 8'(expected)) begin
          mismatch_count++;
          if (first_mismatch < 0) begin
            first_mismatch = stream_count;
            first_expected = 8'(expected);
            first_received = data;
          end
        end
        bytes_compared++;
      end
      stream_count++;
    end


    // The trailer's last byte must come with the chunk end flag
    if (!flags[FLAG_END] && open_compare && !expect_overrun && expect_hex_ended())
      fail($sformatf("chunk %0d result stream ends in a frame of type 0x%02h without the chunk end flag",
                     chunk, frame_type));

    if (flags[FLAG_END]) finish_chunk();
  endtask

  function automatic logic [47:0] trailer48(input int first);
    logic [47:0] value;
    for (int i = 0; i < 6; i++) value = {value[39:0], stream_ring[(stream_count - 16 + first + i) % 16]};
    return value;
  endfunction

  // Judge a chunk at its end flag
  task automatic finish_chunk();
    logic [7:0] tag, status;
    logic [47:0] rows, qualifying;
    string label;
    chunk_open = 0;
    label = $sformatf("chunk %0d of epoch %0d", open_chunk, open_epoch);
    if (stream_count < TRAILER_BYTES) begin
      fail($sformatf("%s ends after %0d bytes, without a trailer", label, stream_count));
      if (open_matched) consume_line();
      return;
    end
    tag = stream_ring[(stream_count - 16) % 16];
    status = stream_ring[(stream_count - 15) % 16];
    rows = trailer48(4);
    qualifying = trailer48(10);
    if (tag !== TRAILER_TAG) fail($sformatf("%s trailer tag 0x%02h", label, tag));
    if (!open_matched) return;
    chunks_judged++;

    // Expected result
    if (line_kind == "X" && !exact_status()) begin
      if (status != 8'(line_status))
        fail($sformatf("%s ends with status %0d, expected %0d", label, status, line_status));
      else begin
        chunks_aborted++;
        note($sformatf("%s aborted with status %0d as expected", label, status));
      end
      consume_line();
      return;
    end
    if (line_kind == "M" && (status != 0 || !line_has_hex)) begin
      note($sformatf("%s may be lost, arrived with status %0d", label, status));
      chunks_aborted++;
      consume_line();
      return;
    end
    if (read_expect_byte() >= 0) begin
      mismatch_count++;
      if (first_mismatch < 0) begin
        first_mismatch = stream_count;
        length_mismatch = 1;
      end
    end
    if (line_cuts_known && cut_index != line_cut_count)
      fail($sformatf("%s came with %0d cut-through frames, expected %0d", label, cut_index,
                     line_cut_count));
    if (status != 8'(line_status))
      fail($sformatf("%s ends with status %0d, expected %0d", label, status, line_status));
    else if (rows != 48'(line_rows) || qualifying != 48'(line_qualifying))
      fail($sformatf("%s counts %0d rows and %0d qualifying, expected %0d and %0d",
                     label, rows, qualifying, line_rows, line_qualifying));
    if (open_underruns != (line_status == STATUS_UNDERRUN ? 1 : 0))
      fail($sformatf("%s has %0d cut-short cut-through frames, expected %0d", label, open_underruns,
                     line_status == STATUS_UNDERRUN ? 1 : 0));
    if (mismatch_count != 0) begin
      if (length_mismatch)
        fail($sformatf("%s result stream of %0d bytes has the wrong length (first difference at byte %0d)",
                       label, stream_count, first_mismatch));
      else
        fail($sformatf("%s differs in %0d bytes, first at byte %0d: 0x%02h, expected 0x%02h",
                       label, mismatch_count, first_mismatch, first_received, first_expected));
    end else if (status == 0) begin
      chunks_good++;
      note($sformatf("%s good, %0d bytes, %0d of %0d rows qualify", label, stream_count,
                     qualifying, rows));
    end else if (status == 8'(STATUS_UNDERRUN) && open_underruns == 1) begin
      chunks_aborted++;
      note($sformatf("%s ends with status %0d after its underrun, every other byte and both counts as expected",
                     label, status));
    end
    consume_line();
  endtask

  // Judge what is left at the end of the run
  always @(posedge finalize) begin
    if (chunk_open) begin
      if (open_matched && line_kind == "X")
        fail($sformatf("chunk %0d of epoch %0d never ended, %0d result bytes received",
                       open_chunk, open_epoch, stream_count));
      else if (open_matched) begin
        chunks_lost++;
        consume_line();
      end
      chunk_open = 0;
    end
    forever begin
      load_line();
      if (line_eof) break;
      if (line_kind == "X") fail($sformatf("chunk %0d of epoch %0d never returned", line_chunk, line_epoch));
      else chunks_lost++;
      consume_line();
    end
    if (stall_armed)
      fail($sformatf("cut-through frame %0d of chunk %0d never started, so the data stream was not stalled",
                     stall_index + 1, stall_chunk));
    if (underrun_due)
      fail($sformatf("the data stream stall in chunk %0d caused no transmit underrun", stall_chunk));
    if (close_pending)
      fail($sformatf("no result frame followed the stalled frame of chunk %0d", stall_chunk));
    if (close_check && close_waited >= 0.0)
      $display("port %0d: early close %0.3f us after the stalled frame's end, bound %0.3f us",
               PORT, close_waited / 1000.0, close_bound / 1000.0);
    $display("port %0d: %0d frames sent, %0d lost on the link, %0d start repeats, %0d returned (%0d result, %0d of them cut-through, %0d credit, %0d cut off, %0d run dry)",
             PORT, frames_sent, frames_dropped_by_host, start_repeats, frames_received,
             result_frames, cut_frames, credit_frames, cut_off_frames, underrun_frames);
    $display("port %0d: chunks %0d good, %0d aborted as expected, %0d lost as allowed, of %0d expected, %0d bytes compared",
             PORT, chunks_good, chunks_aborted, chunks_lost, lines_total, bytes_compared);
    if (latency_count > 0)
      $display("port %0d: latency over %0d chunks, mean %0.3f us, max %0.3f us (limit 20 us)",
               PORT, latency_count, latency_sum / latency_count / 1000.0, latency_max / 1000.0);
    else
      $display("port %0d: no chunk latency measured", PORT);
    if (page_bytes_sent > 0 && last_frame_stop > first_frame_start)
      $display("port %0d: %0d page bytes in %0.1f us, %0.2f MB/s, %0.1f us waiting for credit",
               PORT, page_bytes_sent, (last_frame_stop - first_frame_start) / 1000.0,
               page_bytes_sent * 1000.0 / (last_frame_stop - first_frame_start), credit_wait / 1000.0);
    $display("port %0d: longest back-to-back run %0d wire bytes in %0d frames over %0.3f us",
             PORT, backlog_bytes, backlog_frames, backlog_ns / 1000.0);
    $display("port %0d: %0d cut-through frames, %0d with earlier result bytes, largest start after the host frame %0.3f us (%0d byte times)",
             PORT, cut_frames, merged_frames, cut_delay_max / 1000.0, int'(cut_delay_max / 8.0));
    if (order_writes > 0) begin
      $display("port %0d: %0d edge order writes, %0d TXC shifts, %0d of them at the minimum gap",
               PORT, order_writes, order_changes, tight_changes[0] + tight_changes[1]);
      for (int shifted = 0; shifted < 2; shifted++)
        if (tight_changes[shifted] == 0)
          fail($sformatf("no frame with TXC %0s followed a frame in the other order at the minimum gap, so the gap after an order change went untested",
                         shifted ? "shifted" : "unshifted"));
    end
    report_chunk_timing();
    $display("port %0d: %0d failures", PORT, errors);
    finished = 1;
  end

  // Chunk timing record
  localparam int RECORD_CHUNKS = 4096;

  int          record_count = 0;
  logic [15:0] record_chunk [RECORD_CHUNKS];
  longint      record_bytes [RECORD_CHUNKS];
  realtime     record_start [RECORD_CHUNKS];
  realtime     record_end [RECORD_CHUNKS];
  real         record_wait [RECORD_CHUNKS];
  bit          record_ended [RECORD_CHUNKS];
  realtime     result_end [65536];
  bit          result_seen [65536];
  realtime     limit_arrival [65536];
  bit          limit_seen [65536];
  real         wait_before = 0.0;
  real         wait_pending = 0.0;
  bit          limit_known = 0;
  logic [15:0] limit_before;
  logic [7:0]  limit_epoch;

  // Take each host frame from host_frame while the RX driver sends its last byte
  always @(host_frame_end) begin
    logic [15:0] chunk, count;
    int index;
    chunk = {host_frame[8 + 20], host_frame[8 + 21]};
    count = {host_frame[8 + 24], host_frame[8 + 25]};
    if (host_frame_length >= 12 + HEADER_BYTES && host_frame[8 + 15] == TYPE_CHUNK) begin
      if (host_frame[8 + 16][FLAG_START] && record_count < RECORD_CHUNKS) begin
        record_chunk[record_count] = chunk;
        record_bytes[record_count] = 0;
        record_start[record_count] = host_frame_end - host_frame_length * 2.0 * rx_half;
        record_wait[record_count] = wait_pending;
        record_ended[record_count] = 0;
        record_count++;
        wait_pending = 0.0;
      end
      index = record_count - 1;
      if (index >= 0 && record_chunk[index] == chunk && !record_ended[index]) begin
        record_bytes[index] += count;
        record_end[index] = host_frame_end;
        record_ended[index] = host_frame[8 + 16][FLAG_END];
      end
    end
  end

  // Charge each credit wait to the chunk that follows it
  always @(credit_wait) begin
    wait_pending += credit_wait - wait_before;
    wait_before = credit_wait;
  end

  // Note when each chunk number first fits under the credit limit
  always @(credit_limit or synced or current_epoch) begin
    logic [15:0] steps;
    if (!synced || current_epoch != limit_epoch) limit_known = 0;
    if (synced) begin
      steps = limit_known ? credit_limit - limit_before : 16'd1;
      if (!limit_known) limit_before = credit_limit - 16'd1;
      if (steps < 16'd32768)
        for (int i = 1; i <= steps; i++) begin
          limit_arrival[16'(limit_before + i)] = $realtime;
          limit_seen[16'(limit_before + i)] = 1;
        end
      limit_before = credit_limit;
      limit_epoch = current_epoch;
      limit_known = 1;
    end
  end

  // Note the end of each chunk's last result frame
  always @(result_frames) begin
    if (wire_bytes[8 + 16][FLAG_END]) begin
      result_end[field16(20)] = $realtime;
      result_seen[field16(20)] = 1;
    end
  end

  // Print one line per chunk and the rate from the end of the first chunk to the end of the last
  task automatic report_chunk_timing();
    longint window_bytes;
    int last;
    string result, credit;
    window_bytes = 0;
    last = record_count - 1;
    for (int k = 0; k < record_count; k++) begin
      logic [15:0] chunk, next;
      chunk = record_chunk[k];
      next = chunk + 16'd2;
      result = "none";
      credit = "none";
      if (result_seen[chunk]) result = $sformatf("%0.3f", result_end[chunk] / 1000.0);
      if (limit_seen[next]) credit = $sformatf("%0.3f", limit_arrival[next] / 1000.0);
      $display("port %0d chunk %0d: %0d page bytes, start %0.3f us, end %0.3f us, credit wait %0.3f us, result end %s us, credit for %0d at %s us",
               PORT, chunk, record_bytes[k], record_start[k] / 1000.0, record_end[k] / 1000.0,
               record_wait[k] / 1000.0, result, next, credit);
      if (k > 0) window_bytes += record_bytes[k];
    end
    if (last > 0 && record_end[last] > record_end[0])
      $display("port %0d: window of chunks 2 to %0d, %0d page bytes in %0.3f us, %0.3f MB/s",
               PORT, record_count, window_bytes, (record_end[last] - record_end[0]) / 1000.0,
               window_bytes * 1000.0 / (record_end[last] - record_end[0]));
  endtask

endmodule
