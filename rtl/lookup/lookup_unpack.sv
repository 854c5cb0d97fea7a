// Code unpacker

module lookup_unpack
  import dpf_pkg::*;
  import lookup_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [35:0] data_word,
  input  logic        data_valid,
  output logic        data_ready,

  input  logic [1:0]  buffer_ready,
  input  logic [7:0]  buffer_status,
  input  logic [3:0]  front_layout,
  output logic        take_valid,
  output logic        take_buffer,

  input  logic        gather_empty,
  input  logic        space_ok,
  input  logic        chunk_aborted,
  output logic [1:0]  inflight,
  output token_t      token,
  output logic        token_valid
);

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_PARAM = 2'd1;
  localparam logic [1:0] STATE_BODY  = 2'd2;
  localparam logic [1:0] STATE_SKIP  = 2'd3;

  // Consumption choices, one-hot
  localparam int CONSUME_STRIDE = 0;
  localparam int CONSUME_LAST   = 1;
  localparam int CONSUME_WIDTH  = 2;
  localparam int CONSUME_BYTES  = 3;

  localparam logic [1:0] RUN_CODE   = 2'd0;
  localparam logic [1:0] RUN_LENGTH = 2'd1;
  localparam logic [1:0] RUN_FIFTH  = 2'd2;

  // Pieces between the decode stage and the field select
  localparam logic [3:0] PIECE_BEGIN      = 4'd0;
  localparam logic [3:0] PIECE_PAGE       = 4'd1;
  localparam logic [3:0] PIECE_BITS       = 4'd2;
  localparam logic [3:0] PIECE_ABORT      = 4'd3;
  localparam logic [3:0] PIECE_PAGE_END   = 4'd4;
  localparam logic [3:0] PIECE_END        = 4'd5;
  localparam logic [3:0] PIECE_RUN_FULL   = 4'd6;
  localparam logic [3:0] PIECE_RUN_CODE   = 4'd7;
  localparam logic [3:0] PIECE_RUN_LENGTH = 4'd8;
  localparam logic [3:0] PIECE_RUN_PART   = 4'd9;
  localparam logic [3:0] PIECE_RUN_FIFTH  = 4'd10;
  localparam logic [3:0] PIECE_COUNT      = 4'd11;
  localparam logic [3:0] PIECE_LEVEL      = 4'd12;
  localparam logic [3:0] PIECE_LEVELS     = 4'd13;

  // Level record steps of a nullable page, one-hot. Other pages stay in the codes step.
  localparam int HEAD      = 0;
  localparam int WAIT_HEAD = 1;
  localparam int LEVELS    = 2;
  localparam int START     = 3;
  localparam int CODES     = 4;
  localparam int FIFTH     = 5;
  localparam logic [5:0] RECORD_HEAD      = 6'(1 << HEAD);
  localparam logic [5:0] RECORD_WAIT_HEAD = 6'(1 << WAIT_HEAD);
  localparam logic [5:0] RECORD_LEVELS    = 6'(1 << LEVELS);
  localparam logic [5:0] RECORD_START     = 6'(1 << START);
  localparam logic [5:0] RECORD_CODES     = 6'(1 << CODES);
  localparam logic [5:0] RECORD_FIFTH     = 6'(1 << FIFTH);

  // Lookups per cycle for a width and a front layout
  function automatic logic [4:0] lanes_for(input logic [4:0] width, input logic [3:0] layout);
    logic [4:0] by_bits;
    logic [4:0] limit;
    case (width)
      5'd1, 5'd2:   by_bits = 5'd16;
      5'd3:         by_bits = 5'd10;
      5'd4:         by_bits = 5'd8;
      5'd5:         by_bits = 5'd6;
      5'd6:         by_bits = 5'd5;
      5'd7, 5'd8:   by_bits = 5'd4;
      5'd9, 5'd10:  by_bits = 5'd3;
      default:      by_bits = 5'd2;
    endcase
    if (width <= 5'd6 || layout[LAYOUT_R16]) limit = 5'd16;
    else if (layout[LAYOUT_R8])              limit = 5'd8;
    else if (layout[LAYOUT_R4])              limit = 5'd4;
    else                                     limit = 5'd2;
    lanes_for = (by_bits < limit) ? by_bits : limit;
  endfunction

  // Multiply by shifts and adds, keeping the small products out of the DSP blocks
  function automatic logic [5:0] product(input logic [3:0] count, input logic [4:0] width);
    logic [8:0] sum;
    sum = 9'd0;
    for (int i = 0; i < 4; i++) if (count[i]) sum = sum + (9'(width) << i);
    product = sum[5:0];
  endfunction

  // Bits of a full group for a width, from a table, as the product is deep
  function automatic logic [5:0] stride_for(input logic [4:0] width, input logic two_lanes);
    case (width)
      5'd1:         stride_for = 6'd16;
      5'd2, 5'd4:   stride_for = 6'd32;
      5'd3, 5'd5,
      5'd6:         stride_for = 6'd30;
      5'd7:         stride_for = two_lanes ? 6'd14 : 6'd28;
      5'd8:         stride_for = two_lanes ? 6'd16 : 6'd32;
      5'd9:         stride_for = two_lanes ? 6'd18 : 6'd27;
      5'd10:        stride_for = two_lanes ? 6'd20 : 6'd30;
      default:      stride_for = {width, 1'b0};
    endcase
  endfunction

  // Value of a little-endian group of varint bytes
  function automatic logic [27:0] varint_value(input logic [31:0] field, input logic [1:0] first,
                                               input logic [1:0] last);
    logic [31:0] aligned;
    logic [1:0]  span;
    aligned = field >> {first, 3'b000};
    span = last - first;
    varint_value = '0;
    for (int k = 0; k < 4; k++) begin
      if (k <= int'(span)) varint_value[7*k +: 7] = aligned[8*k +: 7];
    end
  endfunction

  logic [1:0]  state;
  logic        in_chunk;
  logic        drop;
  logic [15:0] chunk_number;
  logic [3:0]  chunk_buffer_status;

  // Page constants
  logic        runs;
  logic        nullable;
  logic        second_param;
  logic [4:0]  width;
  logic [15:0] width_onehot;
  logic        width_bad;
  logic        low_mode;
  logic        narrow;
  logic [4:0]  lanes;
  logic [5:0]  stride;

  // Row accounting of a bit-packed page
  logic [31:0] rows_left;
  logic        rows_ge_lanes;
  logic        page_complete;
  logic        settled;
  logic        settled_twice;
  logic [7:0]  last_need;
  logic [4:0]  short_rows;
  logic        short_some;
  logic        short_fresh;
  logic        short_closes;
  logic        rows_small;
  logic        close_take;
  logic        recount;
  logic        opening;

  // Window fill compared against the next consumption, registered
  logic        fits_stride;
  logic        fits_last;
  logic        fits_width;

  // Input word register
  logic [31:0] out_word;
  logic [2:0]  out_count;
  logic        out_valid;
  logic        flushing;

  // Window
  logic [119:0] window;
  logic [3:0]  fill;
  logic [5:0]  bit_pos;
  logic [6:0]  avail;
  logic [1:0]  run_state;
  logic [6:0]  avail_in;

  // Decode stage output
  logic        x1_valid;
  logic [3:0]  x1_kind;
  logic [31:0] x1_field;
  logic [4:0]  x1_count;
  logic [1:0]  x1_code_bytes;
  logic [1:0]  x1_last_byte;
  logic [31:0] x1_value;
  logic [3:0]  x1_status;
  logic [3:0]  x1_buffer_status;
  logic        x1_has_buffer;
  logic        x1_runs;
  logic        x1_low;
  logic [15:0] x1_width_onehot;

  logic [20:0] held_code;
  logic [27:0] held_length;
  logic [27:0] held_level;
  logic        x1_fifth;

  // Level record state
  // Start the level record steps one-hot, because the step list below is a unique case
  /* verilator lint_off PROCASSINIT */
  logic [5:0]  record = RECORD_CODES;
  /* verilator lint_on PROCASSINIT */
  logic [5:0]  record_next;
  logic        record_start;
  logic        record_bad;
  logic [31:0] record_rows;
  logic [6:0]  group_left;
  logic [6:0]  group_codes;
  logic        level_ok;
  logic [15:0] level_next;
  logic        rows_over;
  logic        x1_nullable;
  logic [4:0]  x1_ones;
  logic [4:0]  x1_slice_rows;
  logic [15:0] x1_mask;

  // Head word fields
  wire [1:0] head_tag    = data_word[35:34];
  wire [3:0] head_op     = data_word[31:28];
  wire       head_bytes  = head_tag == TAG_BYTES;
  wire       head_param  = head_tag == TAG_PARAM;
  wire       head_ctrl   = head_tag == TAG_CONTROL;
  wire       head_buffer = data_word[16];
  wire [2:0] head_count  = {1'b0, data_word[33:32]} + 3'd1;

  wire pipe_empty = !x1_valid && !token_valid && gather_empty;

  wire abort_now = chunk_aborted && in_chunk && !drop;
  wire ended     = flushing && !out_valid;

  // Drop a consumed word one cycle late, so the window mux is steered by a flop
  wire word_done = bit_pos[5];

  logic       append;
  logic [2:0] append_bytes;

  logic       out_free;

  assign inflight = {1'b0, x1_valid} + {1'b0, token_valid};

  // Funnel the next 32 window bits to the field select, whole bytes first. Level records
  // start on a byte, so their steps read the bytes under the pointer from the first stage.
  wire [38:0] bytes_at = 39'(window[95:0] >> {bit_pos[5:3], 3'b000});
  wire [31:0] field    = 32'(bytes_at >> bit_pos[2:0]);

  // Varint stop and continuation flags of the four bytes under the pointer
  logic [3:0] head_stop;
  logic [3:0] head_more;
  wire  [3:0] stop = head_stop;
  wire  [3:0] more = head_more;

  // Take the codes of 1 and 2 bits already in the window once no more bytes are on the way
  wire starved    = !out_valid && !(data_valid && head_bytes && state == STATE_BODY && !flushing);
  wire short_take = narrow && starved && short_some;

  // Find the body's end at a record boundary, with no byte left under the pointer
  wire body_end = !stop[0] && !more[0] && ended;

  // Decode a run record, or the part of it under the pointer, from the flags alone
  logic [3:0] run_bytes;
  logic [3:0] run_piece;
  logic [1:0] run_code_bytes;
  logic [1:0] run_last_byte;
  logic [1:0] run_state_after;
  logic       run_bad;
  logic       run_stall;

  always_comb begin
    run_bytes       = 4'd0;
    run_piece       = PIECE_RUN_FULL;
    run_code_bytes  = 2'd1;
    run_last_byte   = 2'd0;
    run_state_after = RUN_CODE;
    run_bad         = 1'b0;
    run_stall       = 1'b0;
    case (run_state)
      RUN_CODE: begin
        if (stop[0]) begin
          run_code_bytes = 2'd1;
          if (stop[1] || (more[1] && stop[2]) || (more[1] && more[2] && stop[3])) begin
            run_last_byte = stop[1] ? 2'd1 : stop[2] ? 2'd2 : 2'd3;
            run_bytes     = stop[1] ? 4'b0010 : stop[2] ? 4'b0100 : 4'b1000;
          end else if (more[1] && more[2] && more[3]) begin
            run_piece       = PIECE_RUN_CODE;
            run_bytes       = 4'b0001;
            run_state_after = RUN_LENGTH;
          end else begin
            run_stall = 1'b1;
          end
        end else if (more[0] && stop[1]) begin
          run_code_bytes = 2'd2;
          if (stop[2] || (more[2] && stop[3])) begin
            run_last_byte = stop[2] ? 2'd2 : 2'd3;
            run_bytes     = stop[2] ? 4'b0100 : 4'b1000;
          end else if (more[2] && more[3]) begin
            run_piece       = PIECE_RUN_CODE;
            run_bytes       = 4'b0010;
            run_state_after = RUN_LENGTH;
          end else begin
            run_stall = 1'b1;
          end
        end else if (more[0] && more[1] && stop[2]) begin
          run_code_bytes = 2'd3;
          if (stop[3]) begin
            run_last_byte = 2'd3;
            run_bytes     = 4'b1000;
          end else if (more[3]) begin
            run_piece       = PIECE_RUN_CODE;
            run_bytes       = 4'b0100;
            run_state_after = RUN_LENGTH;
          end else begin
            run_stall = 1'b1;
          end
        end else if (more[0] && more[1] && more[2]) begin
          run_bad = 1'b1;
        end else begin
          run_stall = 1'b1;
        end
      end

      RUN_LENGTH: begin
        run_piece = PIECE_RUN_LENGTH;
        if (stop[0] || (more[0] && stop[1]) || (more[0] && more[1] && stop[2])
            || (more[0] && more[1] && more[2] && stop[3])) begin
          run_last_byte = stop[0] ? 2'd0 : stop[1] ? 2'd1 : stop[2] ? 2'd2 : 2'd3;
          run_bytes     = stop[0] ? 4'b0001 : stop[1] ? 4'b0010 : stop[2] ? 4'b0100 : 4'b1000;
        end else if (&more) begin
          run_piece       = PIECE_RUN_PART;
          run_last_byte   = 2'd3;
          run_bytes       = 4'b1000;
          run_state_after = RUN_FIFTH;
        end else begin
          run_stall = 1'b1;
        end
      end

      // Fifth length byte
      default: begin
        run_piece = PIECE_RUN_FIFTH;
        if (stop[0])      run_bytes = 4'b0001;
        else if (more[0]) run_bad   = 1'b1;
        else              run_stall = 1'b1;
      end
    endcase
  end

  // Decode a level varint from the flags alone. A varint of 5 bytes is taken as its first
  // four bytes and then its fifth.
  logic [3:0] level_bytes;
  logic [1:0] level_last;
  logic       level_part;
  logic       level_stall;

  always_comb begin
    level_bytes = 4'd0;
    level_last  = 2'd0;
    level_part  = 1'b0;
    level_stall = 1'b0;
    if (stop[0]) begin
      level_bytes = 4'b0001;
    end else if (more[0] && stop[1]) begin
      level_bytes = 4'b0010;
      level_last  = 2'd1;
    end else if (more[0] && more[1] && stop[2]) begin
      level_bytes = 4'b0100;
      level_last  = 2'd2;
    end else if (more[0] && more[1] && more[2] && stop[3]) begin
      level_bytes = 4'b1000;
      level_last  = 2'd3;
    end else if (&more) begin
      level_bytes = 4'b1000;
      level_part  = 1'b1;
    end else begin
      level_stall = 1'b1;
    end
  end

  // Take a group's levels two bytes at a time, the last slice one byte when it has 8 rows or fewer
  wire [3:0] byte_present = stop | more;
  wire       one_byte     = group_left[6:4] == 3'd0 && (!group_left[3] || group_left[2:0] == 3'd0);
  wire       last_slice   = group_left[6:5] == 2'd0 && (!group_left[4] || group_left[3:0] == 4'd0);
  wire       levels_fit   = one_byte ? byte_present[0] : byte_present[1];

  // Close a page of 1 or 2-bit codes with the take of its last group or last stride, once its
  // body has ended and that take leaves no whole byte, and take the next page's PAGE_BEGIN in
  // the same cycle. Both checks come from flops.
  logic close_exact;
  logic stride_last;
  logic stride_exact;
  wire  close_last        = opening && fits_last && close_exact;
  wire  close_last_stride = narrow && !nullable && rows_ge_lanes && fits_stride && stride_last && stride_exact;
  wire  close_now         = space_ok && ended && (close_last || close_last_stride);
  wire  page_begin_next   = state == STATE_BODY && !abort_now && record[CODES] && !runs && !nullable
                          && !page_complete && close_now && data_valid && head_ctrl && head_op == OP_PAGE_BEGIN;

  // Decide this cycle's step
  logic        consume;
  logic        gear_accept;
  logic        issue;
  logic [3:0]  issue_kind;
  logic [4:0]  issue_count;
  logic [31:0] issue_value;
  logic [3:0]  issue_buffer_status;
  logic        issue_has_buffer;
  logic [1:0]  next_state;
  logic        enter_drop;
  logic        page_start;
  logic        page_done;
  logic        take;
  logic        malformed;

  always_comb begin
    consume             = 1'b0;
    issue               = 1'b0;
    issue_kind          = PIECE_BITS;
    issue_count         = 5'd0;
    issue_value         = data_word[31:0];
    issue_buffer_status = 4'd0;
    issue_has_buffer    = 1'b0;
    next_state          = state;
    enter_drop          = 1'b0;
    page_start          = 1'b0;
    page_done           = 1'b0;
    take                = 1'b0;
    malformed           = 1'b0;
    take_valid          = 1'b0;
    record_next         = record;
    record_start        = 1'b0;

    if (!abort_now) begin
      case (state)
        STATE_IDLE: begin
          if (data_valid) begin
            if (head_ctrl) begin
              case (head_op)
                OP_CHUNK_BEGIN: begin
                  if (buffer_ready[head_buffer] && pipe_empty && space_ok) begin
                    consume     = 1'b1;
                    take_valid  = 1'b1;
                    issue       = 1'b1;
                    issue_kind  = PIECE_BEGIN;
                    issue_value = {16'd0, data_word[15:0]};
                  end
                end
                OP_PAGE_BEGIN: begin
                  consume = 1'b1;
                  if (!drop) next_state = STATE_PARAM;
                end
                OP_CHUNK_END: begin
                  if (space_ok) begin
                    consume             = 1'b1;
                    issue               = 1'b1;
                    issue_kind          = PIECE_END;
                    issue_value         = {16'd0, chunk_number};
                    issue_buffer_status = chunk_buffer_status;
                    issue_has_buffer    = in_chunk;
                  end
                end
                OP_SKIP: begin
                  if (space_ok) begin
                    issue       = 1'b1;
                    issue_kind  = PIECE_BEGIN;
                    issue_value = {16'd0, data_word[15:0]};
                    next_state  = STATE_SKIP;
                  end
                end
                default: consume = 1'b1;
              endcase
            end else begin
              consume = 1'b1;
            end
          end
        end

        STATE_SKIP: begin
          if (data_valid && space_ok) begin
            consume     = 1'b1;
            issue       = 1'b1;
            issue_kind  = PIECE_END;
            issue_value = {16'd0, data_word[15:0]};
            next_state  = STATE_IDLE;
          end
        end

        STATE_PARAM: begin
          if (data_valid && space_ok) begin
            issue = 1'b1;
            if (head_param && (runs || !width_bad)) begin
              consume    = 1'b1;
              issue_kind = second_param ? PIECE_COUNT : PIECE_PAGE;
              if (!nullable || second_param) begin
                page_start = 1'b1;
                next_state = STATE_BODY;
              end
            end else begin
              consume    = head_param;
              issue_kind = PIECE_ABORT;
              enter_drop = 1'b1;
            end
          end
        end

        default: begin

          if (!record[CODES]) begin
            unique case (1'b1)
              // Close the page, stop on a broken level varint, or take it whole. The flags
              // are fresh in this step, and the record's kind is read from the window.
              record[HEAD]: begin
                if (record_bad) begin
                  malformed = 1'b1;
                end else if (body_end) begin
                  page_done = space_ok;
                end else if (level_stall && ended) begin
                  malformed = 1'b1;
                end else if (level_part) begin
                  take = space_ok;
                  if (space_ok) record_next = RECORD_FIFTH;
                end else if (level_bytes != 4'd0 && space_ok) begin
                  take       = 1'b1;
                  issue      = 1'b1;
                  issue_kind = PIECE_LEVEL;
                  if (bytes_at[0])      record_next = RECORD_LEVELS;
                  else if (bytes_at[1]) record_next = RECORD_WAIT_HEAD;
                end
              end

              // Take the fifth byte of a level varint, the last one allowed
              record[FIFTH]: begin
                if (record_bad || more[0] || (!stop[0] && ended)) begin
                  malformed = 1'b1;
                end else if (stop[0] && space_ok) begin
                  take       = 1'b1;
                  issue      = 1'b1;
                  issue_kind = PIECE_LEVEL;
                  if (held_level[0])      record_next = RECORD_LEVELS;
                  else if (held_level[1]) record_next = RECORD_WAIT_HEAD;
                  else                    record_next = RECORD_HEAD;
                end
              end

              // Start the codes of a value run once its length is out of the decode stage
              record[WAIT_HEAD]: begin
                if (!x1_valid) begin
                  if (record_bad) begin
                    malformed = 1'b1;
                  end else begin
                    record_start = 1'b1;
                    record_next  = RECORD_CODES;
                  end
                end
              end

              // Take a group's level slices. A bad head stops the group here a cycle late,
              // and the gather passes nothing of the chunk after its abort.
              record[LEVELS]: begin
                if (record_bad) begin
                  malformed = 1'b1;
                end else if (level_ok) begin
                  if (space_ok) begin
                    take       = 1'b1;
                    issue      = 1'b1;
                    issue_kind = PIECE_LEVELS;
                    if (last_slice) record_next = RECORD_START;
                  end
                end else if (ended && !levels_fit) begin
                  malformed = 1'b1;
                end
              end

              // Start the codes while the last slice is in the decode stage
              record[START]: begin
                if (record_bad) begin
                  malformed = 1'b1;
                end else if (group_codes == 7'd0 && x1_ones == 5'd0) begin
                  record_next = RECORD_HEAD;
                end else begin
                  record_start = 1'b1;
                  record_next  = RECORD_CODES;
                end
              end

              default: record_next = RECORD_HEAD;
            endcase
          end else if (runs) begin
            // Close the page, stop on a broken record, or take the decoded piece. On a
            // nullable page wait for each record's length to leave the decode stage.
            if (nullable && (x1_valid || token_valid)) begin
              take = 1'b0;
            end else if (nullable && rows_over) begin
              malformed = 1'b1;
            end else if (nullable && page_complete) begin
              record_next = RECORD_HEAD;
            end else if (!nullable && run_state == RUN_CODE && body_end) begin
              page_done = space_ok;
            end else if (run_bad || (run_stall && ended)) begin
              malformed = 1'b1;
            end else if (space_ok && run_bytes != 4'd0) begin
              take       = 1'b1;
              issue      = 1'b1;
              issue_kind = run_piece;
            end
          end else begin
            // Take the next group of codes
            if (page_complete) begin
              if (nullable) record_next = RECORD_HEAD;
              else if (out_valid || avail[6:3] != 4'd0) malformed = 1'b1;
              else if (ended) page_done = 1'b1;
            end else if (rows_ge_lanes && fits_stride) begin
              take        = space_ok;
              issue_count = lanes;
              page_done   = space_ok && ended && close_last_stride;
            end else if (!rows_ge_lanes && (narrow ? settled || short_fresh || opening : settled_twice) && fits_last) begin
              take        = space_ok;
              issue_count = short_rows;
              page_done   = space_ok && ended && close_last;
            end else if (settled_twice && short_take) begin
              take        = space_ok;
              issue_count = short_rows;
            end else if (ended && settled_twice) begin
              // Leave 1 and 2-bit codes to the short group, whose size lags the fill by a cycle
              if (fits_width) begin
                take        = space_ok && !narrow;
                issue_count = 5'd1;
              end else begin
                malformed = 1'b1;
              end
            end
            issue      = take;
            issue_kind = PIECE_BITS;
            if (page_done) next_state = STATE_IDLE;

            // Take the next page's PAGE_BEGIN as the page closes
            if (page_begin_next) begin
              consume    = 1'b1;
              next_state = STATE_PARAM;
            end
            if (close_take) record_next = RECORD_HEAD;

            // Skip the pad bits of a record's last code byte as the record closes
            if (page_complete && nullable) take = bit_pos[2:0] != 3'd0;
          end

          // Close a run or nullable page with its end token
          if (page_done && (runs || nullable)) begin
            issue      = 1'b1;
            issue_kind = PIECE_PAGE_END;
            next_state = STATE_IDLE;
          end

          // Note that no branch that finds a malformed body also takes bits
          if (malformed) begin
            page_done  = 1'b0;
            issue      = space_ok;
            issue_kind = PIECE_ABORT;
            enter_drop = space_ok;
          end
        end
      endcase
    end
  end

  // Take body bytes whenever the gearbox has room, even in the cycle an abort arrives, because
  // the gearbox is cleared with the rest of the chunk
  assign gear_accept = state == STATE_BODY && data_valid && head_bytes && !flushing && out_free;
  assign data_ready  = !rst && (consume || gear_accept);
  assign take_buffer = head_buffer;

  // Clear the gearbox and window a cycle after the page ends, while the state is idle
  wire  clear_page = abort_now || enter_drop || page_done;
  logic clear_pending;
  always_ff @(posedge clk) clear_pending <= clear_page;

  // Steer the window from flops and the run decode only, in step with the decision above. An
  // abort is left out to keep it off these paths, since the window is cleared the next cycle.
  wire       body_go    = state == STATE_BODY && space_ok;
  wire       codes_go   = record[CODES];
  wire       bit_go     = body_go && codes_go && !runs && !page_complete;
  wire       bit_full   = bit_go && rows_ge_lanes && fits_stride;
  wire       bit_end    = bit_go && settled_twice && !(rows_ge_lanes && fits_stride)
                          && ((!rows_ge_lanes && fits_last) || short_take);
  wire       bit_tail   = bit_go && !rows_ge_lanes && (settled || short_fresh || opening) && narrow && fits_last;
  wire       bit_last   = bit_end || bit_tail;
  wire       bit_single = bit_go && ended && settled_twice && !(rows_ge_lanes ? fits_stride : fits_last)
                          && !short_take && !narrow && fits_width;
  wire       run_open   = codes_go && !(nullable && (x1_valid || token_valid || rows_over || page_complete));
  wire [3:0] run_go     = {4{body_go && runs && run_open}} & run_bytes;
  wire [3:0] head_go    = {4{body_go && record[HEAD] && !record_bad}} & level_bytes;
  wire       fifth_go   = body_go && record[FIFTH] && !record_bad && stop[0];
  wire [3:0] levels_go  = {4{body_go && record[LEVELS] && !record_bad && level_ok}} & {2'b00, !one_byte, one_byte};
  wire       align_go   = state == STATE_BODY && codes_go && nullable && !runs && page_complete
                          && bit_pos[2:0] != 3'd0;
  wire [6:0] consume_onehot = {run_go | head_go | levels_go | {3'b000, fifth_go}, bit_single || align_go, bit_last,
                               bit_full};
  wire       taking     = consume_onehot != 7'd0;

  // Close a record of 1 or 2-bit codes with its last take where that take ends on a byte.
  // Its codes start on a byte and strides keep it there, so a last stride ends on one, and a
  // short group sized fresh is taken with its pad bits. The flags then follow as after a byte take.
  wire       close_stride = nullable && narrow && rows_small && bit_pos[2:0] == 3'd0 && rows_left[6:0] == 7'd16;
  assign     close_take   = (bit_full && close_stride) || (bit_last && short_closes);
  wire [3:0] close_bytes  = bit_full ? (width[0] ? 4'b0010 : 4'b1000)
                                     : {last_need[5:3] == 3'd4, last_need[5:3] == 3'd3,
                                        last_need[5:3] == 3'd2, last_need[5:3] == 3'd1};
  wire       group_taken = head_go != 4'd0 && bytes_at[0];

  // Skip a record's pad bits through the single-code candidate, which a nullable page never
  // uses then. Register the pad bits after every code take, since the record closes in the
  // next cycle, and the width otherwise. A single code is taken only after two idle cycles.
  function automatic logic [5:0] pad_after(input logic [2:0] position, input logic [2:0] amount);
    return {3'd0, 3'd0 - (position + amount)};
  endfunction

  logic [5:0] align_width;
  always_ff @(posedge clk) begin
    if (consume_onehot[CONSUME_STRIDE])     align_width <= pad_after(bit_pos[2:0], stride[2:0]);
    else if (consume_onehot[CONSUME_LAST])  align_width <= pad_after(bit_pos[2:0], last_need[2:0]);
    else if (consume_onehot[CONSUME_WIDTH]) align_width <= pad_after(bit_pos[2:0], align_width[2:0]);
    else                                    align_width <= {1'b0, width};
  end

  // Recognize the chunk end apart from the body decode, which is deep
  wire chunk_end_issue = !abort_now && space_ok && state == STATE_IDLE && data_valid && head_ctrl
                         && head_op == OP_CHUNK_END;

  // Track the chunk and the page
  always_ff @(posedge clk) begin
    if (rst) begin
      state    <= STATE_IDLE;
      in_chunk <= 1'b0;
      drop     <= 1'b0;
    end else begin
      state <= (abort_now || enter_drop) ? STATE_IDLE : next_state;
      if (abort_now || enter_drop) drop <= 1'b1;
      if (take_valid) begin
        in_chunk <= 1'b1;
        drop     <= (head_buffer ? buffer_status[7:4] : buffer_status[3:0]) != 4'd0;
      end
      if (chunk_end_issue) begin
        in_chunk <= 1'b0;
        drop     <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      chunk_number        <= data_word[15:0];
      chunk_buffer_status <= head_buffer ? buffer_status[7:4] : buffer_status[3:0];
    end
  end

  // Step through the level records
  always_ff @(posedge clk) begin
    if (rst)                     record <= RECORD_CODES;
    else if (page_start)         record <= nullable ? RECORD_HEAD : RECORD_CODES;
    else if (state == STATE_BODY) record <= record_next;
  end

  // Latch the page constants
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE || page_begin_next) second_param <= 1'b0;
    else if (state == STATE_PARAM && consume) second_param <= 1'b1;
    if ((state == STATE_IDLE || page_begin_next) && data_valid && head_ctrl && head_op == OP_PAGE_BEGIN) begin
      runs      <= data_word[16];
      nullable  <= data_word[17];
      width     <= data_word[4:0];
      width_bad <= data_word[4:0] == 5'd0 || data_word[4:0] > 5'd16;
      low_mode  <= data_word[4:0] <= 5'd6;
      narrow    <= !data_word[16] && data_word[4:0] <= 5'd2;
      lanes     <= lanes_for(data_word[4:0], front_layout);
      for (int w = 1; w <= 16; w++) width_onehot[w - 1] <= data_word[4:0] == 5'(w);
    end
    if (state == STATE_PARAM) stride <= stride_for(width, lanes == 5'd2);
  end

  // Count a nullable page's code runs off the record from the token register, and share
  // one subtractor between the stride and the run length. A run past the record is
  // marked here and aborted by the next decision.
  wire        token_run  = token_valid && token.nullable && token.kind == TOKEN_RUN;
  wire [31:0] rows_taken = runs ? token.value
                         : (rows_ge_lanes && fits_stride) ? {27'd0, lanes} : {27'd0, short_rows};
  wire [32:0] rows_after = {1'b0, rows_left} - {1'b0, rows_taken};

  // Size a short group of 1 or 2-bit codes from the window fill, capped at the rows left. The fill
  // without this cycle's refill keeps the adder off the path, and can only make the group smaller.
  wire [6:0] codes_in    = width[0] ? avail : {1'b0, avail[6:1]};
  wire [6:0] codes_after = width[0] ? avail_in : {1'b0, avail_in[6:1]};
  wire [4:0] rows_cap    = rows_ge_lanes ? lanes : rows_left[4:0];
  wire [4:0] short_codes = (codes_in >= {2'b0, rows_cap}) ? rows_cap : codes_in[4:0];
  wire [5:0] short_bits  = width[0] ? {1'b0, short_codes} : {short_codes, 1'b0};

  // Round a record's last group up to its last byte, so the take skips the pad bits
  wire record_starting = record[START] || record[WAIT_HEAD];
  wire short_closing   = nullable && narrow && (record_starting
                       || (consume_onehot[CONSUME_STRIDE] && bit_pos[2:0] == 3'd0));

  function automatic logic [7:0] whole_bytes(input logic [6:0] bits, input logic round);
    return {1'b0, round ? {bits[6:3] + {3'd0, bits[2:0] != 3'd0}, 3'b000} : bits};
  endfunction

  // Count the rows of a bit-packed page, or the codes of a level record
  // Compare both row sources before the late choice between them
  wire [6:0]  group_total = group_codes + {2'd0, x1_ones};
  wire [31:0] start_rows  = record[START] ? {25'd0, group_total} : record_rows;
  wire        start_ge    = record[START] ? group_total >= {2'd0, lanes}
                                          : (record_rows[31:5] != 27'd0 || record_rows[4:0] >= lanes);
  wire        page_ge    = data_word[31:5] != 27'd0 || data_word[4:0] >= lanes;

  // Size the short group behind a stride of 1 or 2-bit codes as that stride is taken. Its
  // fill check (the rows left against the codes before the stride) holds then too. Size a
  // record's first group as its codes start, checked against a full stride then, and a
  // page's first group from the param word in every cycle of the param state, which keeps
  // the page start decision off this path.
  wire       sizing     = state == STATE_PARAM;
  wire       fresh      = consume_onehot[CONSUME_STRIDE] || record_starting || sizing;
  wire [4:0] fresh_rows = sizing ? data_word[4:0]
                        : consume_onehot[CONSUME_STRIDE] ? {1'b0, rows_left[3:0]} : start_rows[4:0];
  wire       fresh_pad  = short_closing || (!nullable && (sizing || bit_pos[2:0] == 3'd0));
  wire [7:0] fresh_need = whole_bytes(width[0] ? {2'b0, fresh_rows} : {1'b0, fresh_rows, 1'b0}, fresh_pad);

  // Hold the last group of a bit-packed page of 1 or 2-bit codes, sized from the row count at
  // the page start or at the last stride, until its bytes are in. The input running dry
  // returns it to the groups sized from the fill, which take what has arrived. Settled stays
  // low while the group is held, so a group sized from the fill never takes the held size.
  wire rows_ge_next    = rows_left[31:6] != 26'd0 || rows_left[5:0] >= {lanes, 1'b0};
  wire opening_stride  = consume_onehot[CONSUME_STRIDE] && narrow && !nullable && bit_pos[2:0] == 3'd0
                         && !rows_ge_next && rows_left[3:0] != 4'd0;

  always_ff @(posedge clk) begin
    if (rst)                 opening <= 1'b0;
    else if (page_start)     opening <= narrow && !nullable && !page_ge && data_word[4:0] != 5'd0;
    else if (opening_stride) opening <= 1'b1;
    else if (taking || starved || clear_pending) opening <= 1'b0;
  end

  // Check a cycle ahead that the take closing the page leaves no whole byte. Nothing is taken
  // while a group is held, and only a stride can be taken before a last stride.
  // Round the rest up to whole bytes, of which only the byte count is used
  /* verilator lint_off UNUSEDSIGNAL */
  wire [4:0] rest_bits  = width[0] ? {1'b0, rows_left[3:0]} + 5'd7 : {1'b0, rows_left[3:0]} + 5'd3;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [2:0] rest_bytes = width[0] ? {1'b0, rest_bits[4:3]} : rest_bits[4:2];

  always_ff @(posedge clk) begin
    if (sizing)       close_exact <= 1'b0;
    else if (opening) close_exact <= avail_in[6:3] == last_need[6:3];
    else              close_exact <= avail_in[6:3] == {1'b0, stride[5:3]} + {1'b0, rest_bytes};
    if (sizing)                              stride_last <= data_word[31:0] == 32'd16;
    else if (consume_onehot[CONSUME_STRIDE]) stride_last <= rows_left == 32'd32;
    else if (consume_onehot[CONSUME_LAST])   stride_last <= 1'b0;
    stride_exact <= avail_in[6:3] == (consume_onehot[CONSUME_STRIDE] ? {stride[5:3], 1'b0} : {1'b0, stride[5:3]});
  end

  always_ff @(posedge clk) begin
    settled       <= !taking && !opening;
    settled_twice <= !taking && settled;
    recount       <= consume_onehot[CONSUME_LAST];
    short_some    <= short_codes != 5'd0;
    short_fresh   <= narrow && fresh;
    short_closes  <= short_closing;
    if (!opening || starved || sizing) begin
      short_rows <= narrow ? (fresh ? fresh_rows : short_codes) : rows_left[4:0];
      last_need  <= narrow ? (fresh ? fresh_need : {2'b0, short_bits}) : {2'b0, product(rows_left[3:0], width)};
    end
    if (record_start) rows_small <= record[START] || record_rows[31:7] == 25'd0;
    if (page_start || record_start) rows_over <= 1'b0;
    else if (token_run && rows_after[32]) rows_over <= 1'b1;
    if (page_start || record_start) begin
      rows_left     <= record_start ? start_rows : data_word[31:0];
      rows_ge_lanes <= record_start ? start_ge : page_ge;
      page_complete <= nullable ? 1'b0 : data_word[31:0] == 32'd0;
      settled       <= 1'b0;
      settled_twice <= 1'b0;
    end else if (consume_onehot[CONSUME_STRIDE] || token_run) begin
      rows_left     <= rows_after[31:0];
      rows_ge_lanes <= rows_ge_next;
      page_complete <= rows_left == rows_taken;
    end else if (consume_onehot[CONSUME_LAST]) begin
      rows_left     <= rows_after[31:0];
      rows_ge_lanes <= 1'b0;
      page_complete <= rows_left == rows_taken;
    end else if (recount) begin
      rows_ge_lanes <= rows_left[31:5] != 27'd0 || rows_left[4:0] >= lanes;
    end
  end

  // Pass every body word on as it comes, so that no byte waits for the next word
  wire [31:0] in_bytes = data_word[31:0] & ~(32'hffff_ffff << {head_count, 3'b000});
  assign out_free = !out_valid || append;

  always_ff @(posedge clk) begin
    if (rst || clear_pending) begin
      out_valid <= 1'b0;
      flushing  <= 1'b0;
    end else begin
      if (state == STATE_BODY && data_valid && !head_bytes) flushing <= 1'b1;
      if (gear_accept) begin
        out_word  <= in_bytes;
        out_count <= head_count;
        out_valid <= 1'b1;
      end else if (append) begin
        out_valid <= 1'b0;
      end
    end
  end

  // Register the next cycle's refill, since both its inputs are known a cycle ahead
  wire [2:0] out_count_next = gear_accept ? head_count : out_count;
  wire [3:0] fill_next      = fill - {word_done, 2'b00} + {1'b0, append_bytes};

  // Append only into room for a whole word, which keeps the word sizes off this path. A
  // stride that crosses a word drops that word next cycle, so the append then has room up
  // to 15 bytes. Only the stride take is known from flops early enough to count.
  wire       word_next      = bit_full && {1'b0, bit_pos[4:0]} + stride >= 6'd32;
  wire       room           = fill_next <= 4'd11 || word_next;
  wire       append_next    = !(rst || clear_pending) && room && (gear_accept || (out_valid && !append));

  always_ff @(posedge clk) begin
    append       <= append_next;
    append_bytes <= append_next ? out_count_next : 3'd0;
  end

  // Consume from the window and refill it
  // Refill whole bytes, so only the upper four bits of the fill take a carry
  assign avail_in = {avail[6:3] + {1'b0, append_bytes}, avail[2:0]};
  logic [5:0] pointer_sum;
  logic [6:0] avail_next;

  // Add the refill and subtract a candidate in one carry chain, through a carry-save stage
  function automatic logic [6:0] refill_less(input logic [6:0] held, input logic [2:0] bytes,
                                             input logic [5:0] amount);
    logic [6:0] refill;
    logic [6:0] inverse;
    logic [6:0] sum;
    logic [6:0] carry;
    refill  = {1'b0, bytes, 3'b000};
    inverse = ~{1'b0, amount};
    sum     = held ^ refill ^ inverse;
    carry   = {(held[5:0] & refill[5:0]) | (held[5:0] & inverse[5:0]) | (refill[5:0] & inverse[5:0]), 1'b1};
    refill_less = sum + carry;
  endfunction

  // Form every candidate in parallel and select by the decision
  always_comb begin
    logic [5:0] amount [7];
    amount[CONSUME_STRIDE] = stride;
    amount[CONSUME_LAST]   = last_need[5:0];
    amount[CONSUME_WIDTH]  = align_width;
    for (int k = 0; k < 4; k++) amount[CONSUME_BYTES + k] = 6'(8 * (k + 1));
    pointer_sum = {6{consume_onehot == 7'd0}} & {1'b0, bit_pos[4:0]};
    avail_next  = {7{consume_onehot == 7'd0}} & avail_in;
    for (int k = 0; k < 7; k++) begin
      pointer_sum = pointer_sum | ({6{consume_onehot[k]}} & ({1'b0, bit_pos[4:0]} + amount[k]));
      avail_next  = avail_next | ({7{consume_onehot[k]}} & refill_less(avail, append_bytes, amount[k]));
    end
  end

  // Compare the fill after every code candidate with a full group, so the decision starts from flops.
  // Byte takes are left out to keep the varint decode off this compare, so the flag is wrong
  // for one cycle after a byte take. Every step that takes bytes is followed by a wait step
  // before codes are taken, and the testbench checks every stride against the fill.
  logic stride_after;
  always_comb begin
    logic [5:0] amount [3];
    amount[CONSUME_STRIDE] = stride;
    amount[CONSUME_LAST]   = last_need[5:0];
    amount[CONSUME_WIDTH]  = {1'b0, width};
    stride_after = (consume_onehot[2:0] == 3'd0) && avail_in >= {1'b0, stride};
    for (int k = 0; k < 3; k++) begin
      stride_after = stride_after | (consume_onehot[k] && avail_in >= {1'b0, amount[k]} + {1'b0, stride});
    end
  end

  // Keep the slower checks one cycle behind, used only after the window has settled
  always_ff @(posedge clk) begin
    if (rst || clear_pending || page_start) fits_stride <= 1'b0;
    else                                 fits_stride <= stride_after;
    if (sizing)
      fits_last <= 1'b0;
    else if (!narrow || opening)
      fits_last <= {1'b0, avail_in} >= last_need;
    else if (record_starting)
      fits_last <= avail >= {1'b0, stride};
    else if (opening_stride)
      fits_last <= codes_after >= {2'b0, rows_left[4:0]};
    else
      fits_last <= codes_in >= {2'b0, rows_left[4:0]};
    fits_width <= avail_in >= {2'b0, width};
  end

  // Append each word at the byte fill, so a short word leaves no gap
  wire [119:0] window_keep  = window | (append ? (120'(out_word) << {fill, 3'b000}) : 120'd0);
  wire [119:0] window_shift = {32'd0, window[119:32]}
                            | (append ? (120'(out_word) << {fill - 4'd4, 3'b000}) : 120'd0);
  wire [119:0] window_next  = word_done ? window_shift : window_keep;

  // Look ahead at the varint flags for every byte count that can be consumed
  logic [3:0] head_stop_next;
  logic [3:0] head_more_next;
  always_comb begin
    logic [4:0] bytes_in;
    int         position;
    logic       terminal;
    logic       present;
    bytes_in       = {1'b0, avail_in[6:3]};
    head_stop_next = '0;
    head_more_next = '0;
    for (int d = 0; d <= 4; d++) begin
      for (int k = 0; k < 4; k++) begin
        position = int'(bit_pos[4:3]) + d + k;
        terminal = !window_next[8 * position + 7];
        present  = int'(bytes_in) >= d + k + 1;
        if (d == 0 ? !(|consume_onehot[6:CONSUME_BYTES]) && !align_go && !close_take
                   : consume_onehot[CONSUME_BYTES + d - 1] || (close_take && close_bytes[d - 1])) begin
          head_stop_next[k] = head_stop_next[k] | (terminal & present);
          head_more_next[k] = head_more_next[k] | (!terminal & present);
        end
        // Skip the part byte of an alignment, whose pad bits leave the same whole bytes
        if (d == 1 && align_go) begin
          present           = int'(bytes_in) >= k + 1;
          head_stop_next[k] = head_stop_next[k] | (terminal & present);
          head_more_next[k] = head_more_next[k] | (!terminal & present);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear_pending) begin
      window    <= '0;
      fill      <= 4'd0;
      bit_pos   <= 6'd0;
      avail     <= 7'd0;
      run_state <= RUN_CODE;
      head_stop <= 4'd0;
      head_more <= 4'd0;
    end else begin
      head_stop <= head_stop_next;
      head_more <= head_more_next;
      window    <= window_next;
      fill      <= fill_next;
      bit_pos   <= pointer_sum;
      avail     <= avail_next;
      if (run_go != 4'd0) run_state <= run_state_after;
    end
  end

  // Register the decode stage. Register the varint sizes and the status whatever the step,
  // since only the pieces that use them read them. A chunk end takes the status word's
  // field, and every abort of this unit is a malformed body.
  always_ff @(posedge clk) begin
    if (rst) x1_valid <= 1'b0;
    else     x1_valid <= issue;
    x1_kind          <= issue_kind;
    x1_field         <= field;
    x1_count         <= issue_count;
    x1_code_bytes    <= run_code_bytes;
    x1_last_byte     <= record[HEAD] ? level_last : run_last_byte;
    x1_value         <= issue_value;
    x1_status        <= (state == STATE_SKIP) ? data_word[19:16]
                      : (state == STATE_IDLE) ? data_word[3:0] : ABORT_MALFORMED;
    x1_buffer_status <= issue_buffer_status;
    x1_has_buffer    <= issue_has_buffer;
    x1_runs          <= runs;
    x1_low           <= low_mode && !runs;
    x1_width_onehot  <= width_onehot;
    x1_nullable      <= nullable;
    x1_fifth         <= record[FIFTH];
    if (record[HEAD]) held_level <= {bytes_at[30:24], bytes_at[22:16], bytes_at[14:8], bytes_at[6:0]};
  end

  // Size each level record in the decode stage
  wire [34:0] level_value = x1_fifth ? {x1_field[6:0], held_level} : {7'd0, varint_value(x1_field, 2'd0, x1_last_byte)};
  wire [6:0]  head_rows   = level_value[7:1];
  wire        head_group  = level_value[0];
  wire [15:0] slice_bits  = x1_field[15:0] & x1_mask;
  wire        head_bad    = head_group ? (level_value[34:8] != 27'd0 || level_value[7:1] == 7'd0
                                          || (level_value[7] && level_value[6:1] != 6'd0))
                                       : level_value[33:2] == 32'd0 || level_value[34];

  // Keep a bad head sticky until the page ends, so a later head cannot hide it
  always_ff @(posedge clk) begin
    if (page_start) record_bad <= 1'b0;
    else if (x1_valid && x1_kind == PIECE_LEVEL && head_bad) record_bad <= 1'b1;
    if (x1_valid && x1_kind == PIECE_LEVEL) begin
      record_rows <= level_value[33:2];
      group_codes <= 7'd0;
    end
    if (x1_valid && x1_kind == PIECE_LEVELS) group_codes <= group_total;
  end

  // Size a group from its head in the window as the head is taken. A head of two bytes
  // or more sets bit 7, and a longer or bad head is aborted from the decode stage.
  wire [6:0] window_rows = {bytes_at[7] & bytes_at[8], bytes_at[6:1]};
  wire [6:0] group_rest  = (group_left[6:4] != 3'd0) ? group_left - 7'd16 : 7'd0;

  always_ff @(posedge clk) begin
    if (group_taken)            group_left <= window_rows;
    else if (levels_go != 4'd0) group_left <= group_rest;
  end

  // Hold the next slice's bytes: behind the head (of two bytes when its first byte goes on),
  // two bytes on after a slice, or under the pointer after a wait. Mark them present only
  // when the window held them. Select the bytes from flops alone, so a slice that was ready
  // but not taken is marked absent and held again from under the pointer.
  always_ff @(posedge clk) begin
    if (record[HEAD] || record[FIFTH]) begin
      level_next <= (record[HEAD] && more[0]) ? bytes_at[31:16] : bytes_at[23:8];
      level_ok   <= (record[HEAD] && more[0]) ? byte_present[3] && !more[1] : byte_present[2];
    end else if (level_ok) begin
      level_next <= bytes_at[31:16];
      level_ok   <= levels_go != 4'd0 && byte_present[2]
                    && (group_rest[6:4] == 3'd0 && (!group_rest[3] || group_rest[2:0] == 3'd0) || byte_present[3]);
    end else begin
      level_next <= bytes_at[15:0];
      level_ok   <= levels_fit;
    end
  end

  // Mark the rows of a slice as a thermometer, from a table of the low four bits
  function automatic logic [15:0] mask_of(input logic [6:0] rows);
    logic [15:0] low;
    case (rows[3:0])
      4'd0:  low = 16'h0000;
      4'd1:  low = 16'h0001;
      4'd2:  low = 16'h0003;
      4'd3:  low = 16'h0007;
      4'd4:  low = 16'h000f;
      4'd5:  low = 16'h001f;
      4'd6:  low = 16'h003f;
      4'd7:  low = 16'h007f;
      4'd8:  low = 16'h00ff;
      4'd9:  low = 16'h01ff;
      4'd10: low = 16'h03ff;
      4'd11: low = 16'h07ff;
      4'd12: low = 16'h0fff;
      4'd13: low = 16'h1fff;
      4'd14: low = 16'h3fff;
      default: low = 16'h7fff;
    endcase
    return (rows[6:4] != 3'd0) ? 16'hffff : low;
  endfunction

  // Count each slice's levels as it is taken, from flops, as four nibble counts and a small adder tree
  wire [15:0] slice_mask = mask_of(group_left);
  wire [15:0] level_bits = level_next & slice_mask;
  logic [4:0] level_ones;
  always_comb begin
    logic [2:0] nibble [4];
    for (int n = 0; n < 4; n++)
      nibble[n] = {2'd0, level_bits[4*n]} + {2'd0, level_bits[4*n+1]} + {2'd0, level_bits[4*n+2]}
                + {2'd0, level_bits[4*n+3]};
    level_ones = ({2'd0, nibble[0]} + {2'd0, nibble[1]}) + ({2'd0, nibble[2]} + {2'd0, nibble[3]});
  end

  always_ff @(posedge clk) begin
    x1_ones       <= level_ones;
    x1_slice_rows <= last_slice ? group_left[4:0] : 5'd16;
    x1_mask       <= slice_mask;
  end

  // Select the code fields of every slot
  logic [255:0] slot_code;
  always_comb begin
    slot_code = '0;
    for (int s = 0; s < 16; s++) begin
      for (int w = 1; w <= 16; w++) begin
        if ((s + 1) * w <= 32) begin
          slot_code[16 * s +: 16] = slot_code[16 * s +: 16]
                                  | ({16{x1_width_onehot[w - 1]}} & 16'(x1_field >> (s * w)) & 16'((17'd1 << w) - 17'd1));
        end
      end
    end
  end

  // Mark the slots that hold a code
  logic [15:0] slot_mask;
  always_comb begin
    for (int s = 0; s < 16; s++) slot_mask[s] = s < int'(x1_count);
  end

  // Assemble run records
  wire [20:0] full_code     = 21'(varint_value(x1_field, 2'd0, x1_code_bytes - 2'd1));
  wire [27:0] tail_length   = varint_value(x1_field, 2'd0, x1_last_byte);
  wire        fifth_too_big = x1_field[6:4] != 3'd0;

  always_ff @(posedge clk) begin
    if (x1_valid && x1_kind == PIECE_RUN_CODE) held_code <= full_code;
    if (x1_valid && x1_kind == PIECE_RUN_PART) held_length <= tail_length;
  end

  // Pick the run length of the record under decode
  logic [31:0] x1_run_length;
  always_comb begin
    case (x1_kind)
      PIECE_RUN_FULL:   x1_run_length = {4'd0, varint_value(x1_field, x1_code_bytes, x1_last_byte)};
      PIECE_RUN_LENGTH: x1_run_length = {4'd0, varint_value(x1_field, 2'd0, x1_last_byte)};
      default:          x1_run_length = {x1_field[3:0], held_length};
    endcase
  end

  // Hand the token to the gather
  always_ff @(posedge clk) begin
    if (rst) token_valid <= 1'b0;
    else     token_valid <= x1_valid && x1_kind != PIECE_RUN_CODE && x1_kind != PIECE_RUN_PART;

    token.mask          <= '0;
    token.code          <= slot_code;
    token.code_high     <= '0;
    token.value         <= x1_value;
    token.status        <= x1_status;
    token.buffer_status <= x1_buffer_status;
    token.runs          <= x1_runs;
    token.low           <= x1_low;
    token.has_buffer    <= x1_has_buffer;
    token.nullable      <= x1_nullable;
    case (x1_kind)
      PIECE_BEGIN:    token.kind <= TOKEN_BEGIN;
      PIECE_PAGE: begin
        token.kind      <= TOKEN_PAGE;
        token.code_high <= width;
      end
      PIECE_COUNT:    token.kind <= TOKEN_COUNT;
      PIECE_ABORT:    token.kind <= TOKEN_ABORT;
      PIECE_PAGE_END: token.kind <= TOKEN_PAGE_END;
      PIECE_END:      token.kind <= TOKEN_END;
      PIECE_BITS: begin
        token.kind <= TOKEN_BITS;
        token.mask <= slot_mask;
      end

      // Size a level record for the gather's counts and the encoder
      PIECE_LEVEL: begin
        token.kind      <= head_bad ? TOKEN_ABORT : TOKEN_LEVEL;
        token.status    <= ABORT_MALFORMED;
        token.runs      <= !head_group;
        token.low       <= !head_group && level_value[1] && !x1_runs;
        token.code_high <= {4'd0, level_value[1] && !head_group};
        token.value     <= head_group ? {25'd0, head_rows} : level_value[33:2];
      end
      PIECE_LEVELS: begin
        token.kind      <= TOKEN_LEVEL;
        token.runs      <= 1'b0;
        token.low       <= !x1_runs;
        token.mask      <= slice_bits;
        token.code_high <= x1_slice_rows;
        token.value     <= {27'd0, x1_ones};
      end
      default: begin
        token.kind      <= TOKEN_RUN;
        token.mask      <= 16'h0001;
        token.code      <= '0;
        token.value <= x1_run_length;
        if (x1_kind == PIECE_RUN_FULL) begin
          token.code[0]   <= full_code[15:0];
          token.code_high <= full_code[20:16];
        end else begin
          token.code[0]   <= held_code[15:0];
          token.code_high <= held_code[20:16];
        end
        if (x1_kind == PIECE_RUN_FIFTH && fifth_too_big) begin
          token.kind   <= TOKEN_ABORT;
          token.status <= ABORT_MALFORMED;
        end
      end
    endcase
  end

endmodule
