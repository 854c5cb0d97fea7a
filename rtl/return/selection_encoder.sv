// Selection encoder

module selection_encoder
  import dpf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  sel_item_t   sel_item,
  input  logic        sel_valid,
  output logic        sel_ready,

  output logic [31:0] out_bytes,
  output logic [2:0]  out_count,
  output logic        out_last,
  output logic        out_cut,
  output logic [15:0] out_chunk,
  output logic        out_valid,
  input  logic        out_ready,

  output logic        chunk_done,
  output logic        chunk_aborted,
  output logic [3:0]  abort_reason,
  output logic [15:0] abort_chunk
);

  localparam logic [7:0] PAGE_BITS     = 8'h83;
  localparam logic [7:0] PAGE_RUNS     = 8'h84;
  localparam logic [7:0] TRAILER_TYPE  = 8'h85;
  localparam logic [7:0] PAGE_NULLABLE = 8'h86;

  logic [15:0] chunk;
  logic [6:0]  bit_hold;
  logic [2:0]  bit_fill;
  logic        run_valid;
  logic        run_bit;
  logic [33:0] run_length;
  logic        tail_valid;
  logic [7:0]  tail_byte;
  logic [1:0]  step;

  // Page state
  logic        page_nullable;
  logic        page_nullable_runs;
  logic        page_null;
  logic        page_cut;
  logic        bits_open;
  logic [31:0] bits_left;
  logic        bits_few;       // bits_left[31:5] is 0

  // Group expansion state. Heads and level slices queue as operations, codes queue as
  // items, and one operation a cycle is expanded, so a group is taken while the one
  // before it still waits for codes.
  localparam int QUEUE_DEPTH = 16;

  logic [92:0]      operation_memory [QUEUE_DEPTH];
  logic [4:0]       operation_write;
  logic [4:0]       operation_read;
  logic             operation_any;
  logic [23:0]      code_memory [QUEUE_DEPTH];
  logic [4:0]       code_write;
  logic [4:0]       code_read;
  logic             in_group;

  logic             op_valid;
  logic             op_header;
  logic [6:0]       op_rows;
  logic [15:0]      op_levels;
  logic [15:0][3:0] op_rank;
  logic [4:0]       space;
  logic [15:0]      gathered;
  logic [4:0]       gathered_count;
  logic [15:0]      code_bits;
  logic [6:0]       code_count;
  logic             code_run;

  logic             expand_valid;
  logic             expand_header;
  logic [15:0]      expand_gathered;
  logic [15:0]      expand_levels;
  logic [15:0][3:0] expand_rank;
  logic [6:0]       expand_rows;
  logic [15:0]      expand_mask;
  logic             window_pending;
  logic             pending_header;
  logic [6:0]       pending_group_rows;
  logic [15:0]      window_bits;
  logic [4:0]       window_count;

  // Output register and the skid slot behind it
  logic             skid_valid;
  logic [1:0][31:0] slot_bytes;
  logic [1:0][2:0]  slot_count;
  logic [1:0]       slot_last;
  logic [1:0]       slot_cut;
  logic [1:0][15:0] slot_chunk;

  // Row counts, added in 16-bit slices
  logic        pending_valid;
  logic        pending_pack;
  logic [31:0] pending_rows;
  logic [31:0] pending_qualifying;
  logic [15:0] rows_low, rows_mid, rows_high;
  logic [15:0] qualifying_low, qualifying_mid, qualifying_high;
  logic [15:0] rows_upper_add, qualifying_upper_add;
  logic        rows_carry_low, rows_carry_mid, qualifying_carry_low, qualifying_carry_mid;
  logic [1:0]  carry_busy;
  wire  [47:0] rows       = {rows_high, rows_mid, rows_low};
  wire  [47:0] qualifying = {qualifying_high, qualifying_mid, qualifying_low};

  // Put the most significant byte of a field first on the wire
  function automatic logic [31:0] wire_order(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // Classify the item
  wire item_level_run  = sel_item.kind == SEL_LEVEL && sel_item.runs;
  wire item_null_run   = item_level_run && !sel_item.run_bit;
  wire item_head       = sel_item.kind == SEL_LEVEL && !sel_item.runs && sel_item.count == 5'd0;
  wire item_slice      = sel_item.kind == SEL_LEVEL && !sel_item.runs && sel_item.count != 5'd0;
  wire item_value_run  = item_level_run && sel_item.run_bit;
  wire item_record     = item_value_run && !page_nullable_runs;
  wire item_run        = sel_item.kind == SEL_RUN || item_null_run;
  wire item_run_bit    = (sel_item.kind == SEL_LEVEL) ? page_null : sel_item.run_bit;
  wire item_code       = sel_item.kind == SEL_BITS || sel_item.kind == SEL_RUN;
  wire item_cut        = sel_item.bits[0] == 1'b0 && !sel_item.runs && sel_item.count <= 5'd2;

  // Queue a group's head after the open result run is written, its slices and its codes
  wire item_group      = (item_head && !run_valid) || item_slice || (item_code && in_group);
  wire operation_empty = operation_write == operation_read;
  wire operation_full  = operation_write == {!operation_read[4], operation_read[3:0]};
  wire code_empty      = code_write == code_read;
  wire code_full       = code_write == {!code_read[4], code_read[3:0]};
  wire group_room      = (item_code && in_group) ? !code_full : !operation_full;
  wire group_busy      = operation_any || op_valid || expand_valid || window_pending;

  // Pack a record as an LEB128 varint: a bits record header, or a result run or a run.
  // Both are packed side by side and chosen last, so the choice waits for no byte count.
  logic [39:0] record_bytes;
  logic [2:0]  record_count;
  logic [42:0] header_varint;
  logic [42:0] run_varint;
  wire         emit_header = !tail_valid && !group_busy && item_record && !run_valid;
  wire         header_record = item_record && !run_valid;

  // Size a varint from its value's bits 34 to 7
  function automatic logic [2:0] varint_count(input logic [27:0] high);
    if (|high[27:21])      return 3'd5;
    else if (|high[20:14]) return 3'd4;
    else if (|high[13:7])  return 3'd3;
    else if (|high[6:0])   return 3'd2;
    else                   return 3'd1;
  endfunction

  function automatic logic [42:0] varint_sized(input logic [34:0] value, input logic [2:0] count);
    logic [39:0] bytes;
    for (int k = 0; k < 5; k++)
      bytes[8*k +: 8] = {(3'(k) < count - 3'd1), value[7*k +: 7]};
    return {count, bytes};
  endfunction

  // Size the open run's varint for both page forms as its length is loaded, so the
  // record's byte count comes from flops
  logic [2:0] run_count_plain;
  logic [2:0] run_count_nullable;

  // Find the last step of a page header from flops alone, for the state it loads
  wire page_header_last = sel_item.kind == SEL_PAGE && bit_fill == 3'd0 && !run_valid && step == 2'd1;

  assign header_varint = varint_sized({2'b0, sel_item.value, 1'b1}, varint_count({2'b0, sel_item.value[31:6]}));
  assign run_varint    = page_nullable ? varint_sized({run_length[32:0], run_bit, 1'b0}, run_count_nullable)
                                       : varint_sized({run_length, run_bit}, run_count_plain);
  // Pick the header without the busy flags, which matter only where no record is sent
  assign {record_count, record_bytes} = header_record ? header_varint : run_varint;

  // Rank every row of a window among its non-null rows, and count them
  function automatic logic [68:0] rank_of(input logic [15:0] value);
    logic [2:0] nibble [4];
    logic [4:0] base;
    logic [2:0] local_rank;
    for (int n = 0; n < 4; n++)
      nibble[n] = {2'd0, value[4*n]} + {2'd0, value[4*n+1]} + {2'd0, value[4*n+2]} + {2'd0, value[4*n+3]};
    rank_of = '0;
    for (int n = 0; n < 4; n++) begin
      case (n)
        0:       base = 5'd0;
        1:       base = {2'd0, nibble[0]};
        2:       base = {2'd0, nibble[0]} + {2'd0, nibble[1]};
        default: base = ({2'd0, nibble[0]} + {2'd0, nibble[1]}) + {2'd0, nibble[2]};
      endcase
      local_rank = '0;
      for (int k = 0; k < 4; k++) begin
        rank_of[4 * (4 * n + k) +: 4] = 4'(base + {2'd0, local_rank});
        local_rank = local_rank + {2'd0, value[4 * n + k]};
      end
    end
    rank_of[68:64] = ({2'd0, nibble[0]} + {2'd0, nibble[1]}) + ({2'd0, nibble[2]} + {2'd0, nibble[3]});
  endfunction

  // Mark the first count bits, as a table rather than a compare chain
  function automatic logic [15:0] first_of(input logic [6:0] count);
    logic [15:0] table_bits;
    case (count[3:0])
      4'd0:    table_bits = 16'h0000;
      4'd1:    table_bits = 16'h0001;
      4'd2:    table_bits = 16'h0003;
      4'd3:    table_bits = 16'h0007;
      4'd4:    table_bits = 16'h000F;
      4'd5:    table_bits = 16'h001F;
      4'd6:    table_bits = 16'h003F;
      4'd7:    table_bits = 16'h007F;
      4'd8:    table_bits = 16'h00FF;
      4'd9:    table_bits = 16'h01FF;
      4'd10:   table_bits = 16'h03FF;
      4'd11:   table_bits = 16'h07FF;
      4'd12:   table_bits = 16'h0FFF;
      4'd13:   table_bits = 16'h1FFF;
      4'd14:   table_bits = 16'h3FFF;
      default: table_bits = 16'h7FFF;
    endcase
    return (count[6:4] != 3'd0) ? 16'hFFFF : table_bits;
  endfunction

  // Gather the codes of the window in order. The window is complete once the code item
  // in use covers the rest of its need, and what the item holds beyond that stays for
  // the next window. An item's bits past its count land above the gathered codes, where
  // the next item overwrites them or the window never reads them, so they need no mask.
  wire        window_op    = op_valid && !op_header;
  wire        window_done  = window_op && code_count >= {2'd0, space};
  wire [15:0] gathered_now = (gathered & first_of({2'd0, gathered_count}))
                             | ((code_bits << gathered_count) & ~first_of({2'd0, gathered_count}));
  wire [6:0]  code_left    = code_count - {2'd0, space};
  wire        code_spent   = window_op ? code_count <= {2'd0, space} : code_count == 7'd0;

  // Give up a group only where it waits for codes, since an aborted chunk sends none
  wire group_stuck = window_op && !window_done && code_empty && !expand_valid && !window_pending;

  // Join held bits with the new rows, from an item or an expanded window
  logic [4:0]  pack_count;
  logic [15:0] row_bits;
  logic [22:0] joined;
  logic [4:0]  joined_fill;
  logic        pack_last;

  // Mask an item's bits beside the choice, since a window's bits past its rows are 0
  assign pack_count  = window_pending ? window_count : sel_item.count;
  assign row_bits    = window_pending ? window_bits : sel_item.bits & first_of({2'b0, sel_item.count});
  assign joined      = {16'h0, bit_hold} | ({7'h0, row_bits} << bit_fill);
  // Work out the fill and the last row for both sources, then choose
  wire [4:0] window_fill = {2'b0, bit_fill} + window_count;
  wire [4:0] item_fill   = {2'b0, bit_fill} + sel_item.count;
  wire       bits_small  = bits_open && bits_few;
  assign joined_fill = window_pending ? window_fill : item_fill;
  assign pack_last   = bits_small && (window_pending ? bits_left[4:0] == window_count
                                                     : bits_left[4:0] == sel_item.count);

  // Count the ones of a 16-bit group as four nibble counts and a small adder tree
  function automatic logic [4:0] ones_of(input logic [15:0] value);
    logic [2:0] nibble [4];
    for (int n = 0; n < 4; n++)
      nibble[n] = {2'd0, value[4*n]} + {2'd0, value[4*n+1]} + {2'd0, value[4*n+2]} + {2'd0, value[4*n+3]};
    return ({2'd0, nibble[0]} + {2'd0, nibble[1]}) + ({2'd0, nibble[2]} + {2'd0, nibble[3]});
  endfunction

  // Merge a run with the held run unless the bit changes or the length would not fit
  logic [34:0] merged_length;
  // Keep the break and both push terms as nets, so that synthesis leaves the late break
  // for the last LUT before the output flags
  (* keep *) logic run_breaks;

  assign merged_length = {1'b0, run_length} + {3'b0, sel_item.value};
  assign run_breaks    = run_valid && (run_bit != item_run_bit
                                       || (page_nullable ? merged_length[33] : merged_length[34]));

  // Choose this cycle's output group
  logic        room;
  logic        act;
  logic        complete;
  logic        emit;
  logic [31:0] emit_bytes;
  logic [2:0]  emit_count;
  logic        emit_last;
  logic        emit_cut;
  logic        emit_record;
  logic        run_record;
  logic        emit_pack;
  logic        flush_run;
  logic        flush_allowed;
  logic        abandon;
  logic        counts_busy;

  // Decide from the skid slot alone, so the framer's ready stops at the output slots
  assign room          = !skid_valid;
  assign act           = !rst && room;
  assign flush_allowed = sel_item.kind == SEL_PAGE || sel_item.status == STATUS_OK;

  always_comb begin
    complete    = 1'b0;
    emit        = 1'b0;
    emit_record = 1'b0;
    run_record  = 1'b0;
    emit_pack   = 1'b0;
    flush_run   = 1'b0;
    abandon     = 1'b0;

    if (tail_valid) begin
      emit = 1'b1;
    end else if (item_group) begin
      // Queue group items while the windows before them are sent
      complete  = group_room;
      emit_pack = window_pending && !pending_header;
    end else if (group_busy) begin
      // Send a finished window, or give up the group of an aborted chunk. Require sel_valid,
      // because an idle gather shows its next queue slot, which may still hold the end item
      // of an earlier aborted chunk.
      emit_pack = window_pending && !pending_header;
      abandon   = group_stuck && sel_valid && sel_item.kind == SEL_CHUNK_END
                  && sel_item.status != STATUS_OK;
    end else begin
      case (sel_item.kind)
        SEL_CHUNK_BEGIN: complete = 1'b1;

        SEL_BITS: begin
          complete  = 1'b1;
          emit_pack = 1'b1;
        end

        SEL_RUN: begin
          complete   = 1'b1;
          run_record = 1'b1;
        end

        SEL_LEVEL: begin
          if (item_null_run) begin
            complete   = 1'b1;
            run_record = 1'b1;
          end else if ((item_record || item_head) && run_valid) begin
            flush_run   = 1'b1;
            emit_record = 1'b1;
          end else if (item_record) begin
            complete    = 1'b1;
            emit_record = 1'b1;
          end else begin
            complete = 1'b1;
          end
        end

        SEL_PAGE, SEL_CHUNK_END: begin
          if (flush_allowed && bit_fill != 3'd0) begin
            emit = 1'b1;
          end else if (flush_allowed && run_valid) begin
            flush_run   = 1'b1;
            emit_record = 1'b1;
          end else if (sel_item.kind == SEL_PAGE) begin
            emit     = 1'b1;
            complete = step == 2'd1;
          end else if (!counts_busy) begin
            emit     = 1'b1;
            complete = step == 2'd3;
          end
        end

        default: complete = 1'b1;
      endcase
    end

    // Write a group's bits record header when its turn comes
    if (!tail_valid && window_pending && pending_header) emit = 1'b1;

    // Close a bits page or record at its last row, so its last byte never waits
    if (emit_pack) emit = pack_last ? joined_fill != 5'd0 : joined_fill >= 5'd8;

    if (emit_record) emit = 1'b1;
  end

  // Choose the output group's bytes apart from the decision to send it, from the item kind
  // and a few flags, since the bytes are unused while out_valid is low
  always_comb begin
    emit_bytes = '0;
    emit_count = 3'd0;
    emit_last  = 1'b0;
    emit_cut   = page_cut;

    if (tail_valid) begin
      emit_bytes = {24'h0, tail_byte};
      emit_count = 3'd1;
    end else if (window_pending && pending_header) begin
      emit_bytes = {16'h0, 7'h0, pending_group_rows[6], pending_group_rows[6], pending_group_rows[5:0], 1'b1};
      emit_count = pending_group_rows[6] ? 3'd2 : 3'd1;
    end else if (window_pending || sel_item.kind == SEL_BITS) begin
      emit_bytes = {9'h0, joined};
      emit_count = {1'b0, joined_fill[4:3]} + {2'b0, pack_last && joined_fill[2:0] != 3'd0};
    end else if (sel_item.kind == SEL_RUN || sel_item.kind == SEL_LEVEL
                 || (flush_allowed && bit_fill == 3'd0 && run_valid)) begin
      emit_bytes = record_bytes[31:0];
      emit_count = (record_count == 3'd5) ? 3'd4 : record_count;
    end else if (flush_allowed && bit_fill != 3'd0) begin
      emit_bytes = {25'h0, bit_hold};
      emit_count = 3'd1;
    end else if (sel_item.kind == SEL_PAGE) begin
      emit_count = 3'd4;
      emit_cut   = item_cut;
      if (step == 2'd0)
        emit_bytes = {24'h0, sel_item.bits[0] ? PAGE_NULLABLE : sel_item.runs ? PAGE_RUNS : PAGE_BITS};
      else
        emit_bytes = wire_order(sel_item.value);
    end else begin
      emit_count = 3'd4;
      emit_cut   = 1'b0;
      emit_last  = step == 2'd3;
      case (step)
        2'd0:    emit_bytes = {16'h0, 4'h0, sel_item.status, TRAILER_TYPE};
        2'd1:    emit_bytes = wire_order(rows[47:16]);
        2'd2:    emit_bytes = wire_order({rows[15:0], qualifying[47:32]});
        default: emit_bytes = wire_order(qualifying[31:0]);
      endcase
    end
  end

  // Let a run's break decide only whether its record is sent, because the merged length's
  // carry comes late
  wire record_sent = emit_record || (run_record && run_breaks);

  assign sel_ready = act && !tail_valid && complete;

  // Register the output group. A group made while the framer holds the register waits
  // in the skid slot, so the framer's ready reaches no state but the two slots.
  wire out_free = !out_valid || out_ready;
  (* keep *) wire push_base = act && emit && (tail_valid || window_pending || sel_valid);
  (* keep *) wire push_run  = act && run_record && sel_valid;
  wire push     = push_base || (push_run && run_breaks);

  assign out_bytes = slot_bytes[0];
  assign out_count = slot_count[0];
  assign out_last  = slot_last[0];
  assign out_cut   = slot_cut[0];
  assign out_chunk = slot_chunk[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid  <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
    if (out_free) begin
      slot_bytes[0] <= skid_valid ? slot_bytes[1] : emit_bytes;
      slot_count[0] <= skid_valid ? slot_count[1] : emit_count;
      slot_last[0]  <= skid_valid ? slot_last[1]  : emit_last;
      slot_cut[0]   <= skid_valid ? slot_cut[1]   : emit_cut;
      slot_chunk[0] <= skid_valid ? slot_chunk[1] : chunk;
    end
    if (!skid_valid) begin
      slot_bytes[1] <= emit_bytes;
      slot_count[1] <= emit_count;
      slot_last[1]  <= emit_last;
      slot_cut[1]   <= emit_cut;
      slot_chunk[1] <= chunk;
    end
  end

  // Hold the fifth byte of a long record. Load the byte whenever none is held, so only
  // the valid flag waits for the record decision.
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid <= 1'b0;
    end else if (act) begin
      if (tail_valid) tail_valid <= 1'b0;
      else if (sel_valid && record_sent && record_count == 3'd5) tail_valid <= 1'b1;
    end
    if (!tail_valid) tail_byte <= record_bytes[39:32];
  end

  // Update the wide state on the item kind alone, off the flush and step decode
  logic item_go;
  logic item_direct;
  logic item_boundary;
  logic pack_go;
  logic run_go;

  assign item_go       = act && !tail_valid && sel_valid;
  assign item_direct   = item_go && !group_busy && !item_group;
  assign item_boundary = sel_item.kind == SEL_CHUNK_BEGIN || sel_item.kind == SEL_PAGE
                         || sel_item.kind == SEL_CHUNK_END;
  assign pack_go       = act && !tail_valid
                         && (window_pending ? !pending_header
                                            : sel_valid && !group_busy && !item_group
                                              && sel_item.kind == SEL_BITS);
  assign run_go        = item_direct && item_run;

  // Find a header or trailer step apart from the output choice
  wire header_step = !(flush_allowed && (bit_fill != 3'd0 || run_valid))
                     && (sel_item.kind == SEL_PAGE || (sel_item.kind == SEL_CHUNK_END && !counts_busy));

  // Register the rows and bits of each step, count the bits in the next stage, then
  // add the counts in three 16-bit slices, one slice a cycle, so that no carry chain
  // is longer than 16 bits. The trailer waits until every slice has taken its carry.
  logic        count_valid;
  logic [31:0] count_rows;
  logic [31:0] count_qualifying;

  assign counts_busy = pending_valid || count_valid || carry_busy != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
      count_valid   <= 1'b0;
      carry_busy    <= 2'd0;
    end else begin
      pending_valid <= pack_go || run_go;
      count_valid   <= pending_valid;
      carry_busy    <= {carry_busy[0], count_valid};
    end
    pending_pack       <= pack_go;
    pending_rows       <= pack_go ? {27'h0, pack_count} : sel_item.value;
    pending_qualifying <= pack_go ? {16'h0, row_bits} : item_run_bit ? sel_item.value : 32'h0;
    count_rows         <= pending_rows;
    count_qualifying   <= pending_pack ? {27'h0, ones_of(pending_qualifying[15:0])} : pending_qualifying;
  end

  // Count rows and qualifying rows
  logic [16:0] rows_low_sum, rows_mid_sum, qualifying_low_sum, qualifying_mid_sum;
  assign rows_low_sum       = {1'b0, rows_low} + {1'b0, count_rows[15:0]};
  assign qualifying_low_sum = {1'b0, qualifying_low} + {1'b0, count_qualifying[15:0]};
  assign rows_mid_sum       = {1'b0, rows_mid} + {1'b0, rows_upper_add} + {16'h0, rows_carry_low};
  assign qualifying_mid_sum = {1'b0, qualifying_mid} + {1'b0, qualifying_upper_add}
                              + {16'h0, qualifying_carry_low};

  always_ff @(posedge clk) begin
    if (rst || (item_go && sel_item.kind == SEL_CHUNK_BEGIN)) begin
      rows_low             <= '0;
      rows_mid             <= '0;
      rows_high            <= '0;
      qualifying_low       <= '0;
      qualifying_mid       <= '0;
      qualifying_high      <= '0;
      rows_upper_add       <= '0;
      qualifying_upper_add <= '0;
      rows_carry_low       <= 1'b0;
      rows_carry_mid       <= 1'b0;
      qualifying_carry_low <= 1'b0;
      qualifying_carry_mid <= 1'b0;
    end else begin
      if (count_valid) begin
        rows_low       <= rows_low_sum[15:0];
        qualifying_low <= qualifying_low_sum[15:0];
      end
      rows_carry_low       <= count_valid && rows_low_sum[16];
      qualifying_carry_low <= count_valid && qualifying_low_sum[16];
      rows_upper_add       <= count_valid ? count_rows[31:16] : 16'h0;
      qualifying_upper_add <= count_valid ? count_qualifying[31:16] : 16'h0;
      rows_mid             <= rows_mid_sum[15:0];
      qualifying_mid       <= qualifying_mid_sum[15:0];
      rows_carry_mid       <= rows_mid_sum[16];
      qualifying_carry_mid <= qualifying_mid_sum[16];
      rows_high            <= rows_high + {15'h0, rows_carry_mid};
      qualifying_high      <= qualifying_high + {15'h0, qualifying_carry_mid};
    end
  end

  always_ff @(posedge clk) begin
    if (item_go && sel_item.kind == SEL_CHUNK_BEGIN) chunk <= sel_item.value[15:0];
  end

  // Hold the bits of a partial byte, dropped at any boundary after the flush
  always_ff @(posedge clk) begin
    if (rst) begin
      bit_hold <= '0;
      bit_fill <= 3'd0;
    end else if (pack_go) begin
      bit_fill <= pack_last ? 3'd0 : joined_fill[2:0];
      if (pack_last) bit_hold <= '0;
      else begin
        case (joined_fill[4:3])
          2'd0:    bit_hold <= joined[6:0];
          2'd1:    bit_hold <= joined[14:8];
          default: bit_hold <= joined[22:16];
        endcase
      end
    end else if (item_direct && item_boundary) begin
      bit_hold <= '0;
      bit_fill <= 3'd0;
    end
  end

  // Count down the rows of a bits page or bits record, a group's from its header. Keep
  // the test of the upper bits in a flop beside the count, off the last-row decision.
  wire [31:0] bits_after = bits_left - {27'h0, pack_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      bits_open <= 1'b0;
      bits_left <= '0;
      bits_few  <= 1'b1;
    end else if (act && !tail_valid && window_pending && pending_header) begin
      bits_open <= 1'b1;
      bits_left <= {25'h0, pending_group_rows};
      bits_few  <= pending_group_rows[6:5] == 2'd0;
    end else if (item_direct && page_header_last) begin
      bits_open <= !sel_item.runs && !sel_item.bits[0];
      bits_left <= sel_item.value;
      bits_few  <= sel_item.value[31:5] == 27'd0;
    end else if (item_go && emit_header) begin
      bits_open <= 1'b1;
      bits_left <= sel_item.value;
      bits_few  <= sel_item.value[31:5] == 27'd0;
    end else if (pack_go) begin
      if (pack_last) bits_open <= 1'b0;
      bits_left <= bits_after;
      bits_few  <= bits_after[31:5] == 27'd0;
    end
  end

  // Keep the page's form, its NULL result and whether its bytes are cut-through
  always_ff @(posedge clk) begin
    if (rst) begin
      page_nullable      <= 1'b0;
      page_nullable_runs <= 1'b0;
      page_null          <= 1'b0;
      page_cut           <= 1'b0;
    end else if (item_direct && sel_item.kind == SEL_PAGE && header_step) begin
      page_nullable      <= sel_item.bits[0];
      page_nullable_runs <= sel_item.bits[0] && sel_item.runs;
      page_null          <= sel_item.run_bit;
      page_cut           <= item_cut;
    end
  end

  // Merge runs, and drop the open run at a boundary once it is flushed or not wanted
  // Size the merged run's varint from the carry into each threshold bit, which the sum
  // gives well before its top bits. A sum that reaches 2^k has a high bit set in either
  // operand or a carry into bit k, and an overflowing sum breaks the run anyway.
  function automatic logic reaches(input logic [33:0] held, input logic [31:0] added,
                                   input logic [34:0] sum, input int unsigned position);
    return |(held >> position) || |(added >> position)
           || (sum[position] ^ held[position] ^ (position < 32 && added[position % 32]));
  endfunction

  wire [2:0] merged_count_plain =
      reaches(run_length, sel_item.value, merged_length, 27) ? 3'd5
    : reaches(run_length, sel_item.value, merged_length, 20) ? 3'd4
    : reaches(run_length, sel_item.value, merged_length, 13) ? 3'd3
    : reaches(run_length, sel_item.value, merged_length, 6)  ? 3'd2 : 3'd1;
  wire [2:0] merged_count_nullable =
      reaches(run_length, sel_item.value, merged_length, 26) ? 3'd5
    : reaches(run_length, sel_item.value, merged_length, 19) ? 3'd4
    : reaches(run_length, sel_item.value, merged_length, 12) ? 3'd3
    : reaches(run_length, sel_item.value, merged_length, 5)  ? 3'd2 : 3'd1;
  wire [2:0] item_count_plain      = varint_count({2'b0, sel_item.value[31:6]});
  wire [2:0] item_count_nullable   = varint_count({1'b0, sel_item.value[31:5]});

  always_ff @(posedge clk) begin
    if (rst) begin
      run_valid          <= 1'b0;
      run_bit            <= 1'b0;
      run_length         <= '0;
      run_count_plain    <= 3'd1;
      run_count_nullable <= 3'd1;
    end else if (item_direct) begin
      if (item_run) begin
        if (run_valid && !run_breaks) begin
          run_length         <= merged_length[33:0];
          run_count_plain    <= merged_count_plain;
          run_count_nullable <= merged_count_nullable;
        end else begin
          run_valid          <= 1'b1;
          run_bit            <= item_run_bit;
          run_length         <= {2'b0, sel_item.value};
          run_count_plain    <= item_count_plain;
          run_count_nullable <= item_count_nullable;
        end
      end else if (sel_item.kind == SEL_CHUNK_BEGIN || flush_run
                   || (item_boundary && !(flush_allowed && bit_fill != 3'd0))) begin
        run_valid <= 1'b0;
      end
    end
  end

  // Queue group items: heads and slices as operations, codes as items
  wire operation_push = item_go && item_group && !(item_code && in_group) && group_room;
  wire code_push      = item_go && item_code && in_group && !code_full;
  wire [15:0] slice_levels = sel_item.bits & first_of({2'd0, sel_item.count});
  // Rank the levels on the way in, so the queue's read feeds the window directly
  wire [68:0] slice_rank   = rank_of(slice_levels);
  wire [6:0]  code_items   = (sel_item.kind == SEL_RUN) ? sel_item.value[6:0] : {2'd0, sel_item.count};

  always_ff @(posedge clk) begin
    if (operation_push)
      operation_memory[operation_write[3:0]] <= {item_head, item_head ? sel_item.value[6:0] : {2'd0, sel_item.count},
                                            item_head ? 16'h0 : slice_levels, slice_rank};
    if (code_push)
      code_memory[code_write[3:0]] <= {sel_item.kind == SEL_RUN, code_items,
                                  (sel_item.kind == SEL_RUN) ? {16{sel_item.run_bit}} : sel_item.bits};
  end

  // Expand one operation a cycle while the two stages behind it have room
  wire pending_go   = !window_pending || (act && !tail_valid);
  wire engine_go    = !expand_valid || pending_go;
  wire op_next      = !op_valid || (engine_go && (op_header || window_done));
  wire op_load      = op_next && !operation_empty;
  wire code_take    = engine_go && code_spent && !code_empty;

  wire [92:0] operation_head = operation_memory[operation_read[3:0]];
  wire [23:0] code_head      = code_memory[code_read[3:0]];

  // Drop the codes left over when a record of another kind starts, since a well-formed
  // group uses every code it is sent. Both clears act a cycle late, off the item decode,
  // while the group waits and the chunk end is still held.
  logic group_clear;
  logic codes_clear;

  always_ff @(posedge clk) begin
    group_clear <= !rst && act && abandon;
    codes_clear <= !rst && ((act && abandon) || item_direct);
  end

  always_ff @(posedge clk) begin
    if (rst || group_clear) begin
      operation_write <= '0;
      operation_read  <= '0;
      operation_any   <= 1'b0;
      op_valid        <= 1'b0;
      expand_valid    <= 1'b0;
      window_pending  <= 1'b0;
      gathered        <= '0;
      gathered_count  <= '0;
    end else begin
      if (operation_push) operation_write <= operation_write + 5'd1;
      if (op_load)        operation_read  <= operation_read + 5'd1;
      // Stay busy a cycle past the last take, which costs only that cycle
      operation_any <= !operation_empty || operation_push;

      // Take the next operation and rank its levels
      if (op_next) op_valid <= !operation_empty;
      if (op_load) begin
        op_header <= operation_head[92];
        op_rows   <= operation_head[91:85];
        op_levels <= operation_head[84:69];
        op_rank   <= operation_head[63:0];
        space     <= operation_head[68:64];
      end

      // Move the finished window to expansion, then to the packer
      if (pending_go) begin
        window_pending <= expand_valid;
        expand_valid   <= 1'b0;
      end
      if (pending_go && expand_valid) begin
        for (int j = 0; j < 16; j++)
          window_bits[j] <= (expand_levels[j] ? expand_gathered[expand_rank[j]] : page_null) && expand_mask[j];
        window_count       <= expand_rows[4:0];
        pending_header     <= expand_header;
        pending_group_rows <= expand_rows;
      end

      if (engine_go && op_valid && op_header) begin
        expand_valid  <= 1'b1;
        expand_header <= 1'b1;
        expand_rows   <= op_rows;
      end
      if (engine_go && window_op) begin
        if (window_done) begin
          expand_valid    <= 1'b1;
          expand_header   <= 1'b0;
          expand_gathered <= gathered_now;
          expand_levels   <= op_levels;
          expand_rank     <= op_rank;
          expand_rows     <= op_rows;
          expand_mask     <= first_of(op_rows);
          gathered        <= '0;
          gathered_count  <= '0;
        end else begin
          gathered       <= gathered_now;
          gathered_count <= gathered_count + code_count[4:0];
          space          <= space - code_count[4:0];
        end
      end
    end
  end

  // Keep what the code item holds past this window, or take the next item
  always_ff @(posedge clk) begin
    if (rst || codes_clear) begin
      code_write  <= '0;
      code_read   <= '0;
      code_count  <= '0;
    end else begin
      if (code_push) code_write <= code_write + 5'd1;
      if (code_take) code_read  <= code_read + 5'd1;

      if (engine_go && !code_spent) begin
        if (window_done) begin
          code_bits  <= code_run ? code_bits : code_bits >> space;
          code_count <= code_left;
        end
      end else if (engine_go) begin
        code_bits  <= code_head[15:0];
        code_count <= code_empty ? 7'd0 : code_head[22:16];
        code_run   <= code_head[23];
      end
    end
  end

  // Follow whether code items belong to a group
  always_ff @(posedge clk) begin
    if (rst) in_group <= 1'b0;
    else if (item_go && item_head && !run_valid) in_group <= 1'b1;
    else if (item_go && sel_item.kind != SEL_BITS && sel_item.kind != SEL_RUN && !item_slice && complete)
      in_group <= 1'b0;
  end

  // Step through page headers and trailers
  always_ff @(posedge clk) begin
    if (rst) step <= 2'd0;
    else if (item_direct) begin
      if (complete) step <= 2'd0;
      else if (header_step) step <= step + 2'd1;
    end
  end

  // Report the chunk end
  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_done    <= 1'b0;
      chunk_aborted <= 1'b0;
      abort_reason  <= '0;
      abort_chunk   <= '0;
    end else begin
      chunk_done    <= 1'b0;
      chunk_aborted <= 1'b0;
      if (sel_ready && sel_valid && sel_item.kind == SEL_CHUNK_END) begin
        if (sel_item.status == STATUS_OK) chunk_done <= 1'b1;
        else begin
          chunk_aborted <= 1'b1;
          abort_reason  <= sel_item.status;
          abort_chunk   <= sel_item.value[15:0];
        end
      end
    end
  end

endmodule
