// Framing, credit and page parser

module parser
  import dpf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic [47:0] port_mac,

  input  logic [35:0] rx_word,
  input  logic        rx_valid,
  output logic        rx_ready,

  output logic [35:0] entry_word,
  output logic        entry_valid,
  input  logic        entry_ready,

  output logic [35:0] data_word,
  output logic        data_valid,
  input  logic        data_ready,

  output logic        alloc_valid,
  output logic        alloc_buffer,
  input  logic [1:0]  buffers_free,
  input  logic        retire,

  output logic [15:0] credit_limit,
  output logic [7:0]  epoch,
  // The lane wiring fixes this name, which C++ also reserves
  /* verilator lint_off SYMRSVDWORD */
  output logic        synchronized,
  /* verilator lint_on SYMRSVDWORD */
  output logic [47:0] host_mac,
  output logic        credit_now,
  output logic        frame_dropped,
  output logic        credit_violation,

  output logic        cut_valid,
  input  logic        cut_ready,
  output logic [15:0] cut_chunk,
  output logic [10:0] cut_length,
  output logic        cut_held
);

  localparam logic [15:0] ETHERTYPE      = 16'h88B5;
  localparam logic [7:0]  VERSION        = 8'h01;
  localparam logic [7:0]  FRAME_CHUNK    = 8'h01;
  localparam logic [7:0]  FRAME_START    = 8'h02;
  localparam logic [7:0]  FRAME_FLUSH    = 8'h03;
  localparam logic [10:0] MAX_PAGE_BYTES = 11'd1468;

  localparam logic [7:0]  PAGE_PREDICATE = 8'h01;
  localparam logic [7:0]  PAGE_DICTIONARY = 8'h02;
  localparam logic [7:0]  PAGE_BITS      = 8'h03;
  localparam logic [7:0]  PAGE_RUNS      = 8'h04;
  localparam logic [7:0]  PAGE_NULL_BITS = 8'h05;
  localparam logic [7:0]  PAGE_NULL_RUNS = 8'h06;
  localparam logic [11:0] LAST_FRAME     = 12'd4095;

  typedef enum logic [3:0] {
    ST_WAIT_START,   // discard words until a frame starts
    ST_HEADER,       // frame header words 0 to 6
    ST_DECIDE,       // filter and act on the header, word 7 at the head
    ST_ACT,          // emit closes, skips and allocations
    ST_PAGES,        // page bytes of an accepted chunk frame
    ST_PAD,          // padding after the page bytes
    ST_FRAME_END,    // end word consumed, close the frame
    ST_SKIP_FRAME,   // discard the rest of the frame
    ST_END_ACTION    // run a start or flush frame once it has ended
  } state_t;

  typedef enum logic [2:0] {
    PG_HEADER,
    PG_CHECK,
    PG_DECIDE,
    PG_PARAM,
    PG_NONNULL,
    PG_BODY,
    PG_DICT_END
  } page_state_t;

  typedef enum logic [1:0] {
    CP_PREDICATE,
    CP_DICTIONARY,
    CP_DATA
  } chunk_phase_t;

  typedef enum logic [1:0] {
    END_NONE,
    END_START,
    END_FLUSH
  } end_action_t;

  state_t       state, act_next;
  page_state_t  page_state;
  chunk_phase_t chunk_phase;
  end_action_t  end_action;

  wire lane_reset = rst || core_rst;

  // Input stage, a head word with a spare behind it
  // Bit 32 of a frame word is always 0
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] head_word, spare_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  head_lanes, spare_lanes;  // bytes left in the word, thermometer coded
  logic [1:0]  lane_low;                 // first byte left in the head word
  logic        head_valid, spare_valid;
  logic        head_pop;
  logic        head_start, head_error;     // head word type, decoded as it loads

  // Head word decode
  wire [2:0] rx_type  = head_word[35:33];
  wire       rx_start = head_start;
  wire       rx_error = head_error;
  wire       rx_end   = rx_type[2];

  // Output slots, the data slot feeds the data FIFO
  logic [35:0] data_slot_word;
  logic        data_slot_valid;
  logic        data_fifo_ready;
  logic [10:0] data_fifo_level;
  logic        data_room;
  logic [35:0] entry_slot_word;
  logic        entry_slot_valid;
  logic        entry_slot_ready;
  wire entry_free = !entry_slot_valid || entry_slot_ready;
  // Judge data FIFO room from the registered level, which keeps in_ready off the byte path.
  // With four words spare the slot always drains on the next edge.
  wire data_free  = !data_slot_valid || data_room;

  always_ff @(posedge clk) begin
    if (lane_reset) data_room <= 1'b0;
    else data_room <= at_most({5'd0, data_fifo_level}, 16'(1536 - 4));
  end

  // Frame header fields
  logic [2:0]  word_index;
  logic        dest_match;
  logic [47:0] frame_source;
  logic        header_ok;        // address, EtherType, version and type known
  logic        type_chunk, type_start, type_flush;
  logic        epoch_equal;
  logic        seq_equal;
  logic        chunk_is_open;
  logic        chunk_ahead;
  logic        count_ok;
  logic        count_zero_frame;
  logic [4:0]  frame_first;
  logic [1:0]  frame_flags;
  logic [7:0]  frame_epoch;
  logic [15:0] frame_seq;
  logic [15:0] frame_chunk;
  logic [10:0] frame_count;
  logic        frame_gap;
  logic        frame_large;

  // Synchronization and credit
  logic [15:0] seq_expect;
  logic [15:0] chunk_expect;
  logic [15:0] limit;       // lowest unretired chunk plus one
  logic [15:0] tokens;       // chunk numbers answered but not yet retired
  logic        tokens_zero;
  logic        epoch_differs;
  logic        next_buffer;

  // Open chunk
  logic        chunk_open;
  logic [15:0] open_chunk;
  logic        dict_end_sent;
  logic [7:0]  predicate_kind;

  // Pending actions
  logic        act_close;
  logic [3:0]  act_reason;
  logic        act_skip;
  logic [15:0] skip_next;
  logic [15:0] skip_target;
  logic        skip_capped;
  logic        skip_phase;
  logic        skip_in_limit;
  logic        skip_at_target;
  logic        chunk_in_limit;
  logic        retire_prev;
  logic        act_take;
  logic        act_flush;

  // Page bytes
  logic [10:0] frame_page_left;
  logic        frame_ended;
  logic [95:0] page_header;
  logic [4:0]  header_count;
  logic        header_extra;   // taking the non-null count of a nullable page
  logic [31:0] nonnull_count;
  logic [11:0] chunk_frames;   // frames of the open chunk, less one
  logic [31:0] body_left;
  logic [3:0]  page_cap;     // page bytes left in the frame, at most 4, thermometer coded
  logic        page_last;    // page_cap holds all of them
  logic [3:0]  need_cap;     // bytes left in the page header or body, likewise
  logic        need_last;
  logic        page_large;   // page bytes were 16 or more a cycle ago, or are now
  logic        body_large;   // the same for body_left
  logic        body_to_data;
  logic        body_is_dictionary;

  // Page kind from the first two header bytes, known before header byte 4
  logic        first_bits;      // type 0x03
  logic        first_nullable;  // type 0x05 or 0x06
  logic        first_narrow;    // parameter 1 or 2
  logic        first_wide2;     // parameter 2
  logic        header_cut;

  // Cut-through result bytes of the frame, counted a cycle behind the take
  logic        page_cut;
  logic        page_wide2;
  logic        body_parity;     // index of the next body byte is odd
  logic        delay_header, delay_body, delay_last, delay_parity;
  logic [2:0]  delay_count;
  logic [3:0]  delay_start;
  logic [3:0]  cut_add;
  logic [2:0]  pair_add;        // result bytes of a 2-bit page's take
  logic [10:0] segment_length;
  logic        segment_some;    // segment_length is not 0, registered with it
  logic        page_data_q;     // the page in PG_DECIDE is a data page
  logic        decide_data, decide_go, segment_break;
  logic        push_decide, push_frame_end, push_close;
  logic [10:0] stash_length;    // the last run that a data page decision ended
  logic [15:0] stash_chunk;
  logic        stash_some;
  logic        stash_push, close_stash;
  logic        close_go;

  // Bit-packed length check, three stages behind the page decision
  logic        page_ok_q;
  logic [2:0]  check_stage;
  logic        length_bad;
  logic        param_blocked;  // length check running or failed, for PG_PARAM
  logic [31:0] check_rows;
  logic [4:0]  check_width;
  logic [31:0] check_body;
  logic [36:0] check_low, check_high;
  logic [33:0] check_bytes;

  // Value at or below a constant, as logic rather than a carry chain
  function automatic logic at_most(input logic [15:0] value, input logic [15:0] bound);
    logic result;
    result = 1'b1;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      result = bound[bit_index] ? (!value[bit_index] || result) : (!value[bit_index] && result);
    end
    return result;
  endfunction

  // Number at or below top, modulo 65,536 over a window of 32,768
  function automatic logic within_limit(input logic [15:0] number, input logic [15:0] top);
    return 16'(top - number) < 16'h8000;
  endfunction

  function automatic logic [35:0] control(input logic [3:0] opcode, input logic [27:0] fields);
    return {TAG_CONTROL, 2'b00, opcode, fields};
  endfunction

  // Page header fields, big-endian
  wire [7:0]  page_type     = page_header[95:88];
  wire [7:0]  page_param    = page_header[87:80];
  wire [15:0] page_reserved = page_header[79:64];
  wire [31:0] page_body     = page_header[63:32];
  wire [31:0] page_count    = page_header[31:0];

  // Dictionary body length for integer kinds, N times 1, 2, 4 or 8
  wire [1:0]  size_shift   = 2'(page_param[2:0] - 3'd1);
  wire [31:0] integer_body = page_count << size_shift;

  wire kind_valid  = (page_param >= KIND_INT8) && (page_param <= KIND_STRING);
  wire count_zero  = (page_count == 32'd0);
  wire entries_ok  = !count_zero && (page_count[31:16] == 16'd0 || page_count == 32'h0001_0000);
  wire dict_body_ok = (page_param == KIND_STRING) ? (page_body >= page_count)
                                                  : (page_body == integer_body);

  wire body_at_least_4 = page_body[31:2] != 30'd0;
  wire body_at_least_2 = page_body[31:1] != 31'd0;
  wire body_at_least_1 = page_body != 32'd0;

  logic page_ok;
  always_comb begin
    page_ok = (page_reserved == 16'd0);
    case (page_type)
      PAGE_PREDICATE:  page_ok = page_ok && chunk_phase == CP_PREDICATE && kind_valid
                                 && count_zero && body_at_least_4;
      PAGE_DICTIONARY: page_ok = page_ok && chunk_phase == CP_DICTIONARY
                                 && page_param == predicate_kind && entries_ok && dict_body_ok;
      PAGE_BITS:       page_ok = page_ok && chunk_phase == CP_DATA && page_param >= 8'd1
                                 && page_param <= 8'd16 && !count_zero;
      PAGE_RUNS:       page_ok = page_ok && chunk_phase == CP_DATA && page_param == 8'd0
                                 && !count_zero && body_at_least_2;
      PAGE_NULL_BITS:  page_ok = page_ok && chunk_phase == CP_DATA && page_param >= 8'd1
                                 && page_param <= 8'd16 && !count_zero && body_at_least_1;
      PAGE_NULL_RUNS:  page_ok = page_ok && chunk_phase == CP_DATA && page_param == 8'd0
                                 && !count_zero && body_at_least_1;
      default:         page_ok = 1'b0;
    endcase
  end

  // Page byte engine: bytes available in the head word
  // Byte counts enter the per-cycle choice only as registered caps of at most 4 in
  // thermometer code, so that a minimum is a bitwise AND and no carry chain sits on the
  // loop from the head word to the next take
  function automatic logic [3:0] thermometer(input logic [2:0] value);
    case (value)
      3'd0:    return 4'b0000;
      3'd1:    return 4'b0001;
      3'd2:    return 4'b0011;
      3'd3:    return 4'b0111;
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic [4:0] cap(input logic [3:0] value);
    return (value <= 4'd4) ? {1'b1, thermometer(value[2:0])} : 5'b01111;
  endfunction

  function automatic logic [3:0] word_lanes(input logic [2:0] word_type);
    if (word_type[2]) return thermometer({1'b0, word_type[1:0]} + 3'd1);
    if (word_type == WORD_ERROR) return 4'b0000;
    return 4'b1111;
  endfunction

  // Caps after taking 1 to 4 bytes, given as a one-hot count. Every candidate
  // comes from registers alone, so only the final choice waits for the take.
  // A set high flag means the count is at least 12 and stays above 4 after any
  // take, and a clear one means the count is below 16 and fits its low four bits.
  function automatic logic [4:0] cap_after(input logic high, input logic [3:0] value,
                                           input logic [3:0] taken);
    logic [4:0] result;
    result = ({5{taken[0]}} & cap(value - 4'd1)) | ({5{taken[1]}} & cap(value - 4'd2))
           | ({5{taken[2]}} & cap(value - 4'd3)) | ({5{taken[3]}} & cap(value - 4'd4));
    return high ? 5'b01111 : result;
  endfunction

  wire [31:0] head_shifted = head_word[31:0] >> {lane_low, 3'b000};

  wire head_ok   = state == ST_PAGES && head_valid && !rx_start && !frame_ended;
  wire body_room = body_to_data ? data_free : entry_free;
  wire go = head_ok && (page_state == PG_HEADER || (page_state == PG_BODY && body_room));
  // Take the least of the three caps, and use it as data and go only as enable
  wire [3:0] take      = head_lanes & page_cap & need_cap;
  wire [3:0] take_one  = take & ~{1'b0, take[3:1]};
  wire       take_any  = go && take[0];
  wire [2:0] available = {take[3], take[1] & !take[3], (take[0] & !take[1]) | (take[2] & !take[3])};

  // Clear the lanes above the bytes taken
  wire [31:0] body_bytes = head_shifted & {{8{take[3]}}, {8{take[2]}}, {8{take[1]}}, {8{take[0]}}};

  // A count is used up when the take reaches it
  wire        page_bytes_done = go && page_last && take == page_cap;
  wire        field_done = go && need_last && take == need_cap;
  wire        lanes_done = take == head_lanes;
  wire        word_used = go && (lanes_done || page_bytes_done);
  wire [10:0] page_left_after = frame_page_left - {8'd0, available};

  // Caps after this cycle's take
  wire [3:0]  lanes_next = ({4{take_one[0]}} & {1'b0, head_lanes[3:1]})
                         | ({4{take_one[1]}} & {2'b0, head_lanes[3:2]})
                         | ({4{take_one[2]}} & {3'b0, head_lanes[3]});
  wire [4:0]  page_next = cap_after(page_large, frame_page_left[3:0], take_one);
  wire [4:0]  body_next = cap_after(body_large, body_left[3:0], take_one);
  wire [4:0]  header_next = cap_after(1'b0, 4'(5'd12 - header_count), take_one);
  wire [4:0]  body_first = (page_body[31:4] != 28'd0) ? 5'b01111 : cap(page_body[3:0]);

  wire consuming = (page_state == PG_HEADER || page_state == PG_BODY);

  // Pop a word whenever a state is done with it
  always_comb begin
    head_pop = 1'b0;
    case (state)
      ST_WAIT_START: head_pop = !rx_start;
      ST_HEADER:     head_pop = !(rx_start && word_index != 3'd0);
      ST_PAGES:      head_pop = take_any && word_used;
      ST_PAD:        head_pop = !rx_start;
      ST_SKIP_FRAME: head_pop = !rx_start;
      default:       head_pop = 1'b0;
    endcase
  end

  wire head_load = !head_valid || head_pop;
  assign rx_ready = !spare_valid && !lane_reset;

  // Load the head from the spare or the input, or move through the head word
  always_ff @(posedge clk) begin
    if (lane_reset) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      lane_low    <= 2'd0;
    end else if (head_load) begin
      lane_low <= 2'd0;
      if (spare_valid) begin
        head_word   <= spare_word;
        head_start  <= spare_word[35:33] == WORD_START;
        head_error  <= spare_word[35:33] == WORD_ERROR;
        head_lanes  <= spare_lanes;
        head_valid  <= 1'b1;
        spare_valid <= 1'b0;
      end else begin
        head_word  <= rx_word;
        head_start <= rx_word[35:33] == WORD_START;
        head_error <= rx_word[35:33] == WORD_ERROR;
        head_lanes <= word_lanes(rx_word[35:33]);
        head_valid <= rx_valid;
      end
    end else begin
      if (rx_valid && !spare_valid) begin
        spare_word  <= rx_word;
        spare_lanes <= word_lanes(rx_word[35:33]);
        spare_valid <= 1'b1;
      end
      // Skip the two header bytes at the start of word 7
      if (state == ST_DECIDE) begin
        lane_low   <= 2'd2;
        head_lanes <= {2'b00, head_lanes[3:2]};
      end else if (take_any) begin
        lane_low   <= lane_low + available[1:0];
        head_lanes <= lanes_next;
      end
    end
  end

  // Bit-packed length check
  always_ff @(posedge clk) begin
    if (lane_reset) begin
      check_stage   <= 3'd0;
      length_bad    <= 1'b0;
      param_blocked <= 1'b0;
    end else begin
      param_blocked <= (state == ST_PAGES && page_state == PG_CHECK && page_type == PAGE_BITS)
                     || check_stage[1:0] != 2'd0
                     || (check_stage[2] ? check_bytes != {2'b00, check_body} : length_bad);
      check_stage <= {check_stage[1:0], 1'b0};
      if (state == ST_PAGES && page_state == PG_CHECK && page_type == PAGE_BITS) begin
        check_stage <= 3'b001;
        check_rows  <= page_count;
        check_width <= page_param[4:0];
        check_body  <= page_body;
      end
      // Put the rounding 7 into the three zero bits under the eight-fold term, and
      // merge the sixteen-fold term into it, because a legal width of 16 has no other
      // bit set. Two adders then do the work of four.
      if (check_stage[0]) begin
        check_low  <= (check_width[0] ? {5'd0, check_rows} : 37'd0)
                    + (check_width[1] ? {4'd0, check_rows, 1'b0} : 37'd0);
        check_high <= (check_width[2] ? {3'd0, check_rows, 2'b0} : 37'd0)
                    + ((check_width[3] ? {2'd0, check_rows, 3'b0} : 37'd0)
                       | (check_width[4] ? {1'd0, check_rows, 4'b0} : 37'd0) | 37'd7);
      end
      if (check_stage[1]) check_bytes <= 34'((check_low + check_high) >> 3);
      if (check_stage[2]) length_bad <= check_bytes != {2'b00, check_body};
      if (state == ST_ACT && act_close) begin
        check_stage   <= 3'd0;
        length_bad    <= 1'b0;
        param_blocked <= 1'b0;
      end
    end
  end

  // Epoch and host address survive a lane reset
  // Adopt an epoch at the end of its start frame
  wire adopt = !lane_reset && state == ST_END_ACTION && end_action == END_START
            && (!synchronized || (epoch_differs && tokens_zero));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      epoch    <= 8'd0;
      host_mac <= 48'hFFFF_FFFF_FFFF;
    end else if (adopt) begin
      epoch    <= frame_epoch;
      host_mac <= frame_source;
    end
  end

  // Words emitted by the action sequencer
  // Limit comparisons are registered and used only when no retire moved the limit
  // in the cycle before, so the skip loop takes two cycles a number
  always_ff @(posedge clk) begin
    retire_prev    <= retire;
    skip_in_limit  <= within_limit(skip_next, limit);
    skip_at_target <= skip_next == skip_target;
    chunk_in_limit <= within_limit(frame_chunk, limit);
  end

  wire take_refused = skip_capped || !chunk_in_limit || !buffers_free[next_buffer];
  wire emit_skip = state == ST_ACT && !act_close && act_skip && skip_phase && !retire_prev
                && !skip_at_target && skip_in_limit && data_free;
  wire emit_take = state == ST_ACT && !act_close && !act_skip && act_take && !retire_prev
                && data_free && (take_refused || entry_free);

  // Catch the page kind as its first bytes pass
  always_ff @(posedge clk) begin
    if (state == ST_PAGES && page_state == PG_HEADER && take_any && !header_extra) begin
      if (header_count == 5'd0) begin
        first_bits     <= head_shifted[7:0] == PAGE_BITS;
        first_nullable <= head_shifted[7:0] == PAGE_NULL_BITS || head_shifted[7:0] == PAGE_NULL_RUNS;
        first_narrow   <= head_shifted[15:8] == 8'd1 || head_shifted[15:8] == 8'd2;
        first_wide2    <= head_shifted[15:8] == 8'd2;
      end
      if (header_count == 5'd1) begin
        first_narrow <= head_shifted[7:0] == 8'd1 || head_shifted[7:0] == 8'd2;
        first_wide2  <= head_shifted[7:0] == 8'd2;
      end
    end
  end

  assign header_cut = first_bits && first_narrow;

  // Split the frame's cut-through result bytes at every other data page
  assign decide_data    = state == ST_PAGES && page_state == PG_DECIDE && page_ok_q && page_data_q;
  assign segment_break  = !header_cut && segment_some;
  assign decide_go      = decide_data && data_free && (!segment_break || cut_ready);
  assign push_decide    = decide_go && segment_break;
  assign push_frame_end = state == ST_FRAME_END && frame_page_left == 11'd0
                          && (segment_some || stash_some);

  // Keep a run that a decision ended until the frame shows whether another run follows.
  // It is held when one does, and pushed at the frame end as the frame's last run when
  // none does. The decision has already waited for the room that its entry needs.
  assign stash_push  = stash_some && cut_add != 4'd0;
  assign close_stash = close_go && stash_some && cut_add == 4'd0;

  // A close inside a host frame ends the run with an entry of length 0, on which the
  // framer drops the chunk's cut-through bytes up to its trailer. The run's bytes have
  // already been passed on. The entry leaves a cycle after the close, from a flop, to keep
  // the slot flags' fan-out low on the byte path. No byte is taken in either cycle, and
  // the trailer needs far longer to reach the framer.
  wire push_state = (state == ST_PAGES && page_state == PG_DECIDE) || state == ST_FRAME_END
                    || push_close;
  assign close_go = state == ST_ACT && act_close && data_free && (dict_end_sent || entry_free)
                    && (!(segment_some || stash_some) || cut_ready);

  // Count the 8 result header bytes with the last header byte, and the body bytes that
  // complete a result byte
  always_comb begin
    pair_add = 3'((delay_count + {2'b0, delay_parity}) >> 1)
             + {2'b0, delay_last && (delay_parity ^ delay_count[0])};
    cut_add = 4'd0;
    if (delay_header && header_cut) begin
      if (delay_start + {1'b0, delay_count} == 4'd12) cut_add = 4'd8;
    end else if (delay_body && !page_wide2) begin
      cut_add = {1'b0, delay_count};
    end else if (delay_body) begin
      cut_add = {1'b0, pair_add};
    end
  end

  always_ff @(posedge clk) begin
    delay_header <= state == ST_PAGES && page_state == PG_HEADER && take_any && !header_extra;
    delay_body   <= state == ST_PAGES && page_state == PG_BODY && take_any && body_to_data && page_cut;
    delay_count  <= available;
    delay_start  <= header_count[3:0];
    delay_last   <= field_done;
    delay_parity <= body_parity;
    if (decide_go) body_parity <= 1'b0;
    else if (state == ST_PAGES && page_state == PG_BODY && take_any) body_parity <= body_parity ^ available[0];
    if (decide_go) begin
      page_cut   <= header_cut;
      page_wide2 <= first_wide2;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_reset) begin
      segment_length    <= 11'd0;
      segment_some      <= 1'b0;
      cut_valid         <= 1'b0;
      cut_held          <= 1'b0;
      push_close        <= 1'b0;
      stash_some        <= 1'b0;
    end else begin
      push_close <= close_go && segment_some;
      // Load the entry fields in every cycle that may push, since they count only with
      // cut_valid, which keeps the slot flags in the push decisions off 57 enables
      cut_valid <= stash_push || close_stash || (push_frame_end && cut_ready) || push_close;
      cut_held  <= stash_push || close_stash;
      if (stash_push || close_stash) begin
        cut_chunk  <= stash_chunk;
        cut_length <= stash_length;
      end else if (push_state) begin
        cut_chunk  <= open_chunk;
        cut_length <= push_close ? 11'd0 : segment_some ? segment_length : stash_length;
      end

      // Hold back the run that a decision ended, one at most, since a run needs cut-through
      // bytes to start and every such byte pushes the stashed run first
      if (push_decide) begin
        stash_length <= segment_length;
        stash_chunk  <= open_chunk;
        stash_some   <= 1'b1;
      end else if (stash_push || close_stash || (push_frame_end && cut_ready && !segment_some)) begin
        stash_some <= 1'b0;
      end

      if (push_decide || (push_frame_end && cut_ready)) begin
        segment_length <= {7'd0, cut_add};
        segment_some   <= cut_add != 4'd0;
      end else begin
        segment_length <= segment_length + {7'd0, cut_add};
        segment_some   <= segment_some || cut_add != 4'd0;
      end

      // Forget the segment of a closed chunk
      if (push_close) begin
        segment_length <= 11'd0;
        segment_some   <= 1'b0;
      end
    end
  end

  // Main sequencer
  always_ff @(posedge clk) begin
    if (lane_reset) begin
      state            <= ST_WAIT_START;
      act_next         <= ST_WAIT_START;
      page_state       <= PG_HEADER;
      chunk_phase      <= CP_PREDICATE;
      end_action       <= END_NONE;
      word_index       <= 3'd0;
      synchronized     <= 1'b0;
      seq_expect       <= 16'd0;
      chunk_expect     <= 16'd0;
      limit            <= 16'd0;
      tokens           <= 16'd0;
      tokens_zero      <= 1'b1;
      next_buffer      <= 1'b0;
      chunk_open       <= 1'b0;
      dict_end_sent    <= 1'b0;
      act_close        <= 1'b0;
      act_skip         <= 1'b0;
      act_take         <= 1'b0;
      act_flush        <= 1'b0;
      skip_capped      <= 1'b0;
      skip_phase       <= 1'b0;
      entry_slot_valid <= 1'b0;
      data_slot_valid  <= 1'b0;
      alloc_valid      <= 1'b0;
      credit_now       <= 1'b0;
      frame_dropped    <= 1'b0;
      credit_violation <= 1'b0;
      header_count     <= 5'd0;
      header_extra     <= 1'b0;
      chunk_frames     <= 12'd0;
      {need_last, need_cap} <= 5'b01111;
      {page_last, page_cap} <= 5'b10000;
      page_large       <= 1'b0;
      body_large       <= 1'b0;
      frame_page_left  <= 11'd0;
      frame_ended      <= 1'b0;
      alloc_buffer     <= 1'b0;
    end else begin
      alloc_valid      <= 1'b0;
      credit_now       <= 1'b0;
      frame_dropped    <= 1'b0;
      credit_violation <= 1'b0;

      // Track the large flags, loads below override
      page_large <= frame_page_left[10:4] != 7'd0;
      body_large <= body_left[31:4] != 28'd0;

      // Drain output slots
      if (entry_slot_valid && entry_slot_ready) entry_slot_valid <= 1'b0;
      if (data_slot_valid && data_fifo_ready) data_slot_valid <= 1'b0;

      // Count retired chunks
      if (retire && synchronized) limit <= limit + 16'd1;
      if ((emit_skip || emit_take) && !(retire && !tokens_zero)) begin
        tokens      <= tokens + 16'd1;
        tokens_zero <= 1'b0;
      end else if (!(emit_skip || emit_take) && retire && !tokens_zero) begin
        tokens      <= tokens - 16'd1;
        tokens_zero <= (tokens == 16'd1);
      end

      case (state)
        ST_WAIT_START: begin
          if (head_valid && rx_start) begin
            word_index <= 3'd0;
            state      <= ST_HEADER;
          end
        end

        // Capture the header, first byte on the wire in bits [7:0]
        ST_HEADER: begin
          if (head_valid) begin
            if (rx_start && word_index != 3'd0) begin
              word_index <= 3'd0;
            end else if (rx_end || rx_error) begin
              frame_dropped <= 1'b1;
              state         <= ST_WAIT_START;
            end else begin
              word_index <= word_index + 3'd1;
              case (word_index)
                3'd0: dest_match <= head_word[31:0] == {port_mac[23:16], port_mac[31:24],
                                                      port_mac[39:32], port_mac[47:40]};
                3'd1: begin
                  dest_match <= dest_match
                             && head_word[15:0] == {port_mac[7:0], port_mac[15:8]};
                  frame_source[47:32] <= {head_word[23:16], head_word[31:24]};
                end
                3'd2: frame_source[31:0] <= {head_word[7:0], head_word[15:8],
                                             head_word[23:16], head_word[31:24]};
                // Judge each field as it arrives, so the decision needs only flags
                3'd3: begin
                  type_chunk <= head_word[31:24] == FRAME_CHUNK;
                  type_start <= head_word[31:24] == FRAME_START;
                  type_flush <= head_word[31:24] == FRAME_FLUSH;
                  header_ok  <= dest_match && {head_word[7:0], head_word[15:8]} == ETHERTYPE
                             && head_word[23:16] == VERSION
                             && (head_word[31:24] == FRAME_CHUNK || head_word[31:24] == FRAME_START
                                 || head_word[31:24] == FRAME_FLUSH);
                end
                3'd4: begin
                  frame_flags <= head_word[1:0];
                  frame_epoch <= head_word[15:8];
                  epoch_equal <= head_word[15:8] == epoch;
                  frame_seq   <= {head_word[23:16], head_word[31:24]};
                  seq_equal   <= {head_word[23:16], head_word[31:24]} == seq_expect;
                end
                3'd5: begin
                  frame_chunk   <= {head_word[7:0], head_word[15:8]};
                  chunk_is_open <= chunk_open && {head_word[7:0], head_word[15:8]} == open_chunk;
                  chunk_ahead   <= within_limit(chunk_expect, {head_word[7:0], head_word[15:8]});
                end
                default: begin
                  frame_count      <= {head_word[2:0], head_word[15:8]};
                  count_ok         <= at_most({head_word[7:0], head_word[15:8]}, {5'd0, MAX_PAGE_BYTES});
                  count_zero_frame <= {head_word[7:0], head_word[15:8]} == 16'd0;
                  frame_large      <= head_word[7:0] != 8'd0 || head_word[15:12] != 4'd0;
                  frame_first      <= (head_word[7:0] != 8'd0 || head_word[15:12] != 4'd0)
                                    ? 5'b01111 : cap(head_word[11:8]);
                  state            <= ST_DECIDE;
                end
              endcase
            end
          end
        end

        // Filter the frame, then act on its header
        ST_DECIDE: begin
          if (head_valid) begin
            frame_gap       <= !seq_equal;
            epoch_differs   <= !epoch_equal;
            frame_page_left <= frame_count;
            page_large      <= frame_large;
            {page_last, page_cap} <= frame_first;
            frame_ended     <= 1'b0;
            end_action      <= END_NONE;
            if (rx_start) begin
              state <= ST_WAIT_START;
              frame_dropped <= 1'b1;
            end else if (!header_ok || !count_ok || (!type_chunk && !count_zero_frame)
                || (!type_start && (!synchronized || !epoch_equal))
                || rx_error || (rx_end && rx_type[1:0] == 2'd0)) begin
              frame_dropped <= 1'b1;
              state         <= ST_SKIP_FRAME;
            end else if (type_start) begin
              end_action <= END_START;
              state      <= ST_SKIP_FRAME;
            end else begin
              seq_expect <= frame_seq + 16'd1;
              if (type_flush) begin
                end_action <= END_FLUSH;
                state      <= ST_SKIP_FRAME;
              end else if (frame_flags[0]) begin
                // A chunk start ends the open chunk and answers the numbers skipped
                act_close  <= chunk_open;
                act_reason <= ABORT_LOST_FRAME;
                if (chunk_ahead) begin
                  act_skip    <= 1'b1;
                  skip_next   <= chunk_expect;
                  skip_target <= frame_chunk;
                  skip_capped <= 1'b0;
                  act_take    <= 1'b1;
                  act_next    <= ST_PAGES;
                end else begin
                  frame_dropped <= 1'b1;
                  act_next      <= ST_SKIP_FRAME;
                end
                state <= ST_ACT;
              end else if (chunk_is_open && seq_equal) begin
                if (chunk_frames == LAST_FRAME) begin
                  // A chunk spans at most 4,096 frames
                  act_close  <= 1'b1;
                  act_reason <= ABORT_MALFORMED;
                  act_next   <= ST_SKIP_FRAME;
                  state      <= ST_ACT;
                end else begin
                  chunk_frames <= chunk_frames + 12'd1;
                  state        <= ST_PAGES;
                end
              end else begin
                act_close  <= chunk_open;
                act_reason <= ABORT_LOST_FRAME;
                act_next   <= ST_SKIP_FRAME;
                state      <= ST_ACT;
              end
            end
          end
        end

        ST_ACT: begin
          if (act_close) begin
            // Load the close words whenever their slots are free and raise them on the
            // close, which keeps the close decision off the word registers' enables
            if (entry_free && !dict_end_sent)
              entry_slot_word <= control(OP_CHUNK_ABORT, {24'd0, act_reason});
            if (data_free) data_slot_word <= control(OP_CHUNK_END, {24'd0, act_reason});
            if (close_go) begin
              if (!dict_end_sent) entry_slot_valid <= 1'b1;
              data_slot_valid <= 1'b1;
              chunk_open      <= 1'b0;
              act_close       <= 1'b0;
            end
          end else if (act_skip) begin
            if (!skip_phase || retire_prev) begin
              skip_phase <= 1'b1;
            end else if (skip_at_target) begin
              act_skip   <= 1'b0;
              skip_phase <= 1'b0;
            end else if (!skip_in_limit) begin
              act_skip    <= 1'b0;
              skip_capped <= 1'b1;
              skip_phase  <= 1'b0;
            end else if (emit_skip) begin
              data_slot_word  <= control(OP_SKIP, {8'd0, ABORT_SKIPPED, skip_next});
              data_slot_valid <= 1'b1;
              skip_next       <= skip_next + 16'd1;
              skip_phase      <= 1'b0;
            end
          end else if (act_take && retire_prev) begin
            // Wait for the limit comparison to catch up with the retire
          end else if (act_take) begin
            if (take_refused) begin
              // Answer a chunk above the limit or without a free buffer, and drop its frames
              if (emit_take) begin
                data_slot_word   <= control(OP_SKIP, {8'd0, ABORT_CREDIT, frame_chunk});
                data_slot_valid  <= 1'b1;
                credit_violation <= 1'b1;
                chunk_expect     <= frame_chunk + 16'd1;
                act_take         <= 1'b0;
                act_next         <= ST_SKIP_FRAME;
              end
            end else if (emit_take) begin
              entry_slot_word  <= control(OP_CHUNK_BEGIN, {11'd0, next_buffer, frame_chunk});
              entry_slot_valid <= 1'b1;
              data_slot_word   <= control(OP_CHUNK_BEGIN, {11'd0, next_buffer, frame_chunk});
              data_slot_valid  <= 1'b1;
              alloc_valid      <= 1'b1;
              alloc_buffer     <= next_buffer;
              next_buffer      <= !next_buffer;
              chunk_open       <= 1'b1;
              open_chunk       <= frame_chunk;
              dict_end_sent    <= 1'b0;
              chunk_phase      <= CP_PREDICATE;
              page_state       <= PG_HEADER;
              header_count     <= 5'd0;
              header_extra     <= 1'b0;
              chunk_frames     <= 12'd0;
              {need_last, need_cap} <= 5'b01111;
              chunk_expect     <= frame_chunk + 16'd1;
              act_take         <= 1'b0;
            end
          end else if (act_flush) begin
            chunk_expect     <= skip_next;
            credit_violation <= skip_capped;
            credit_now       <= 1'b1;
            act_flush        <= 1'b0;
          end else if (act_next == ST_PAGES) begin
            state <= ST_PAGES;
          end else if (act_next == ST_SKIP_FRAME) begin
            state <= ST_SKIP_FRAME;
          end else begin
            state <= ST_WAIT_START;
          end
        end

        // Page states run on when the frame is cut, the close that follows discards them
        ST_PAGES: begin
          case (page_state)
            PG_HEADER: begin
              // Take the non-null count a byte a cycle, which needs no byte select
              if (take_any && header_extra) begin
                nonnull_count <= {nonnull_count[23:0], head_shifted[7:0]};
              end else if (take_any) begin
                // Select on the thermometer take, one level ahead of its binary count
                if (take[3]) begin
                  page_header <= {page_header[63:0], head_shifted[7:0], head_shifted[15:8],
                                  head_shifted[23:16], head_shifted[31:24]};
                end else if (take[2]) begin
                  page_header <= {page_header[71:0], head_shifted[7:0], head_shifted[15:8],
                                  head_shifted[23:16]};
                end else if (take[1]) begin
                  page_header <= {page_header[79:0], head_shifted[7:0], head_shifted[15:8]};
                end else begin
                  page_header <= {page_header[87:0], head_shifted[7:0]};
                end
              end
              if (take_any) begin
                header_count <= header_count + {2'b0, available};
                {need_last, need_cap} <= header_next;
                if (header_extra) {need_last, need_cap} <= {header_count == 5'd14, 4'b0001};
                // Take the four bytes of the non-null count after a nullable page's header
                if (field_done && first_nullable && !header_extra) begin
                  header_extra <= 1'b1;
                  {need_last, need_cap} <= 5'b00001;
                end else if (field_done) begin
                  header_extra <= 1'b0;
                  page_state   <= PG_CHECK;
                end
              end
            end

            // Register the header checks, the length check starts here too
            PG_CHECK: begin
              page_ok_q   <= page_ok;
              page_data_q <= page_type != PAGE_PREDICATE && page_type != PAGE_DICTIONARY;
              page_state <= PG_DECIDE;
            end

            PG_DECIDE: begin
              if (!page_ok_q) begin
                act_close  <= 1'b1;
                act_reason <= ABORT_MALFORMED;
                act_next   <= ST_SKIP_FRAME;
                state      <= ST_ACT;
              end else if (page_type == PAGE_PREDICATE || page_type == PAGE_DICTIONARY) begin
                if (entry_free) begin
                  entry_slot_word  <= (page_type == PAGE_PREDICATE)
                                    ? control(OP_PRED_BEGIN, {20'd0, page_param})
                                    : control(OP_DICT_BEGIN, {3'd0, page_count[16:0], page_param});
                  entry_slot_valid <= 1'b1;
                  if (page_type == PAGE_PREDICATE) predicate_kind <= page_param;
                  if (page_type == PAGE_PREDICATE) chunk_phase <= CP_DICTIONARY;
                  else chunk_phase <= CP_DATA;
                  body_to_data       <= 1'b0;
                  body_is_dictionary <= (page_type == PAGE_DICTIONARY);
                  body_left          <= page_body;
                  body_large         <= page_body[31:4] != 28'd0;
                  {need_last, need_cap} <= body_first;
                  page_state         <= PG_BODY;
                end
              end else if (decide_go) begin
                data_slot_word  <= control(OP_PAGE_BEGIN,
                                           {10'd0, first_nullable,
                                            page_type == PAGE_RUNS || page_type == PAGE_NULL_RUNS,
                                            11'd0, page_param[4:0]});
                data_slot_valid <= 1'b1;
                body_to_data       <= 1'b1;
                body_is_dictionary <= 1'b0;
                body_left          <= page_body;
                body_large         <= page_body[31:4] != 28'd0;
                {need_last, need_cap} <= body_first;
                page_state         <= PG_PARAM;
              end
            end

            // Hold the row count until the bit-packed length check is done
            PG_PARAM: begin
              if (data_free && !param_blocked) begin
                data_slot_word  <= {TAG_PARAM, 2'b00, page_count};
                data_slot_valid <= 1'b1;
                if (first_nullable) page_state <= PG_NONNULL;
                else page_state <= PG_BODY;
              end
            end

            PG_NONNULL: begin
              if (data_free) begin
                data_slot_word  <= {TAG_PARAM, 2'b00, nonnull_count};
                data_slot_valid <= 1'b1;
                page_state      <= PG_BODY;
              end
            end

            // Load a bytes word whenever its slot is free and set only its valid flag on a
            // take, because the take decision is too late to enable 36 flops. A free slot
            // is empty or drains at this edge, so no word waiting in it is lost.
            PG_BODY: begin
              if (body_to_data && data_free) begin
                data_slot_word <= {TAG_BYTES, available[1:0] - 2'd1, body_bytes};
              end
              if (!body_to_data && entry_free) begin
                entry_slot_word <= {TAG_BYTES, available[1:0] - 2'd1, body_bytes};
              end
              if (take_any) begin
                if (body_to_data) data_slot_valid <= 1'b1;
                else entry_slot_valid <= 1'b1;
                body_left <= body_left - {29'd0, available};
                {need_last, need_cap} <= body_next;
                if (field_done) begin
                  {need_last, need_cap} <= 5'b01111;
                  if (body_is_dictionary) page_state <= PG_DICT_END;
                  else page_state <= PG_HEADER;
                  header_count <= 5'd0;
                end
              end
            end

            default: begin
              if (entry_free) begin
                entry_slot_word  <= control(OP_DICT_END, 28'd0);
                entry_slot_valid <= 1'b1;
                dict_end_sent <= 1'b1;
                page_state    <= PG_HEADER;
              end
            end
          endcase

          // Advance through the word, then through padding or to the frame end
          if (take_any) begin
            frame_page_left <= page_left_after;
            {page_last, page_cap} <= page_next;
            if (word_used) frame_ended <= rx_end;
          end else if (consuming && (frame_ended || frame_page_left == 11'd0)) begin
            if (frame_ended) state <= ST_FRAME_END;
            else state <= ST_PAD;
          end

          if (head_valid && (rx_start || rx_error) && !frame_ended) begin
            // Frame cut short by an RX reset
            act_close  <= chunk_open;
            act_reason <= ABORT_LOST_FRAME;
            state      <= ST_ACT;
            if (rx_start) act_next <= ST_WAIT_START;
            else act_next <= ST_SKIP_FRAME;
          end else if (length_bad) begin
            act_close  <= chunk_open;
            act_reason <= ABORT_MALFORMED;
            act_next   <= ST_SKIP_FRAME;
            state      <= ST_ACT;
          end
        end

        // Discard padding up to the end word
        ST_PAD: begin
          if (head_valid) begin
            if (rx_start) begin
              act_close  <= chunk_open;
              act_reason <= ABORT_LOST_FRAME;
              act_next   <= ST_WAIT_START;
              state      <= ST_ACT;
            end else if (rx_error) begin
              act_close  <= chunk_open;
              act_reason <= ABORT_LOST_FRAME;
              act_next   <= ST_WAIT_START;
              state      <= ST_ACT;
            end else if (rx_end) begin
              state <= ST_FRAME_END;
            end
          end
        end

        // Close the chunk at its end frame, or drop a frame shorter than its count
        ST_FRAME_END: begin
          if (push_frame_end && !cut_ready) begin
            // Wait for room in the framer's length queue
          end else if (frame_page_left != 11'd0) begin
            act_next      <= ST_WAIT_START;
            state         <= ST_ACT;
            frame_dropped <= 1'b1;
            act_close     <= chunk_open;
            act_reason    <= ABORT_LOST_FRAME;
          end else begin
            act_next <= ST_WAIT_START;
            state    <= ST_ACT;
            if (frame_flags[1]) begin
              act_close  <= chunk_open;
              act_reason <= (page_state == PG_HEADER && header_count == 5'd0 && dict_end_sent)
                          ? STATUS_OK : ABORT_MALFORMED;
            end
          end
        end

        // Discard the rest of the frame, then run a start or flush frame
        ST_SKIP_FRAME: begin
          if (head_valid) begin
            if (rx_start) begin
              state <= ST_WAIT_START;
            end else if (rx_error) begin
              state <= ST_WAIT_START;
            end else if (rx_end) begin
              if (end_action == END_NONE) state <= ST_WAIT_START;
              else state <= ST_END_ACTION;
            end
          end
        end

        ST_END_ACTION: begin
          state <= ST_WAIT_START;
          if (end_action == END_START) begin
            if (adopt) begin
              synchronized <= 1'b1;
              limit        <= frame_chunk + 16'd1;
              chunk_expect <= frame_chunk;
              seq_expect   <= frame_seq + 16'd1;
              credit_now   <= 1'b1;
            end else if (synchronized && epoch_differs && chunk_open) begin
              // A new epoch ends the open chunk, adopted once every chunk has retired
              act_close  <= 1'b1;
              act_reason <= ABORT_LOST_FRAME;
              act_next   <= ST_WAIT_START;
              state      <= ST_ACT;
            end
          end else begin
            // Abort the open chunk and answer every number up to the flush's
            act_close   <= chunk_open;
            act_reason  <= frame_gap ? ABORT_LOST_FRAME : ABORT_FLUSHED;
            act_skip    <= within_limit(chunk_expect, frame_chunk + 16'd1);
            skip_next   <= chunk_expect;
            skip_target <= frame_chunk + 16'd1;
            skip_capped <= 1'b0;
            act_flush   <= 1'b1;
            act_next    <= ST_WAIT_START;
            state       <= ST_ACT;
          end
        end

        default: state <= ST_WAIT_START;
      endcase
    end
  end

  assign credit_limit = synchronized ? limit : 16'd0;

  // Register the entry stream, so that the evaluator's ready reaches no byte path
  skid_buffer #(.WIDTH(36)) entry_stage (
    .clk       (clk),
    .rst       (lane_reset),
    .in_data   (entry_slot_word),
    .in_valid  (entry_slot_valid),
    .in_ready  (entry_slot_ready),
    .out_data  (entry_word),
    .out_valid (entry_valid),
    .out_ready (entry_ready)
  );

  // Data FIFO
  banked_fifo #(.WIDTH(36), .BANK_DEPTH(512), .BANKS(3)) data_fifo (
    .clk       (clk),
    .rst       (lane_reset),
    .in_data   (data_slot_word),
    .in_valid  (data_slot_valid),
    .in_ready  (data_fifo_ready),
    .out_data  (data_word),
    .out_valid (data_valid),
    .out_ready (data_ready),
    .level     (data_fifo_level)
  );

endmodule
