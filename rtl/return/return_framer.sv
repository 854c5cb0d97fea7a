// Return framer

module return_framer
  import dpf_pkg::*;
#(
  parameter int CREDIT_INTERVAL = 10_000
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] in_bytes,
  input  logic [2:0]  in_count,
  input  logic        in_last,
  input  logic [15:0] in_chunk,
  input  logic        in_cut,
  input  logic        in_valid,
  output logic        in_ready,

  input  logic        cut_valid,
  output logic        cut_ready,
  input  logic [15:0] cut_chunk,
  input  logic [10:0] cut_length,
  input  logic        cut_held,
  input  logic        abort_open,
  input  logic [15:0] abort_open_chunk,

  input  logic [47:0] port_mac,
  input  logic [47:0] host_mac,
  input  logic [15:0] credit_limit,
  input  logic [7:0]  epoch,
  input  logic        synchronized,
  input  logic        credit_now,

  output logic [35:0] tx_word,
  output logic        tx_valid,
  input  logic        tx_ready,
  input  logic        tx_underrun,

  output logic        chunk_done,
  output logic        chunk_aborted,
  output logic [3:0]  abort_reason,
  output logic [15:0] abort_chunk
);

  // The buffer holds page byte j at byte j + 2, so that buffer words line up
  // with frame words from offset 28 on and the page bytes need no shifter.
  localparam int          PAGE_LIMIT  = 1484;
  // Largest frame that an open result frame may become by taking a run's bytes
  localparam logic [12:0] MERGE_LIMIT = 13'd1476;
  localparam logic [8:0]  SPLIT_WORD  = 9'((PAGE_LIMIT + 2) / 4);
  localparam logic [15:0] ETHERTYPE   = 16'h88B5;
  localparam logic [7:0]  VERSION     = 8'h01;
  localparam logic [7:0]  TYPE_RESULT = 8'h81;
  localparam logic [7:0]  TYPE_CREDIT = 8'h82;
  localparam logic [7:0]  TYPE_CUT    = 8'h83;
  localparam int          ENTRY_DEPTH = 16;
  // Cycles after a cut-through frame's last word in which an underrun may still be
  // reported, covering the TX FIFO pointer and event synchronizers
  localparam logic [5:0]  SETTLE_CYCLES = 6'd40;
  localparam int          IDLE_WIDTH  = $clog2(CREDIT_INTERVAL + 1);

  // Frame buffers
  logic [1:0]  buffer_full;
  logic        fill_select;
  logic        copy_select;
  logic        write_en;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic        read_en;
  logic [8:0]  read_addr;
  logic [31:0] read_data;

  // Keep both buffers in one 1,024-word memory. It maps to two blocks split by width, so
  // the read data needs no buffer select after the block RAM.
  ram_sdp #(.WIDTH(32), .DEPTH(1024)) frame_buffer (
    .clk        (clk),
    .write_en   (write_en),
    .write_addr ({fill_select, write_addr}),
    .write_data (write_data),
    .read_en    (read_en),
    .read_addr  ({copy_select, read_addr}),
    .read_data  (read_data)
  );

  // Frame descriptors, written at the close or, for a cut-through frame, at the open
  logic [10:0] frame_count [2];
  logic [1:0]  frame_start;
  logic [1:0]  frame_end;
  logic [15:0] frame_chunk [2];
  logic [3:0]  frame_status [2];
  logic [1:0]  frame_cut;
  logic [1:0]  frame_failed;
  logic [8:0]  failed_words;
  logic        fail_pending;

  // Cut-through lengths from the parser, one entry per run of a host frame's bytes. The
  // head entry sits in registers with its owed count, off the LUT RAM's read path.
  logic [27:0] entry_memory [ENTRY_DEPTH];
  logic [3:0]  entry_write, entry_read;
  logic [4:0]  entry_stored;   // entries in the memory, the head excluded
  logic        entry_valid;
  logic        entry_pop;
  logic        entry_load;
  logic [15:0] entry_chunk;
  logic [10:0] entry_length;   // bytes that the run still owes
  logic        entry_drop;      // length 0, the chunk was closed inside a host frame
  logic        entry_taken;     // every byte of the run was taken before the entry came
  logic        entry_held;      // the run ends at a page of another kind in its host frame
  logic        entry_started;   // some of the run's bytes were taken before the entry came
  logic [10:0] spec_count;      // bytes of the run at the input taken before its entry came
  logic        spec_some;
  logic        stored_held;
  logic [15:0] stored_chunk;
  logic [10:0] stored_length;

  assign {stored_chunk, stored_length, stored_held} = entry_memory[entry_read];
  // Load the next entry a cycle after a pop, which keeps the pop decisions off the
  // head registers' enables at the cost of one idle cycle an entry
  assign entry_load = entry_stored != 5'd0 && !entry_valid;

  always_ff @(posedge clk) begin
    if (cut_valid) entry_memory[entry_write] <= {cut_chunk, cut_length, cut_held};
  end

  always_ff @(posedge clk) begin
    // Count only the bytes that the run still owes, since those taken early are in the
    // open frame already. No byte is taken early in the cycle of a load.
    if (entry_load) begin
      entry_chunk     <= stored_chunk;
      entry_length    <= stored_length - spec_count;
      entry_drop      <= stored_length == 11'd0;
      entry_taken     <= stored_length == spec_count;
      entry_held      <= stored_held && stored_length != 11'd0;
      entry_started   <= spec_some;
    end
  end

  // Count both ways ahead of the late load decision
  logic [4:0] stored_more;
  logic [4:0] stored_less;

  assign stored_more = entry_stored + {4'd0, cut_valid};
  assign stored_less = entry_stored + {4'd0, cut_valid} - 5'd1;

  // Leave room for an entry already on its way when ready falls
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_write  <= '0;
      entry_read   <= '0;
      entry_stored <= '0;
      entry_valid  <= 1'b0;
      cut_ready    <= 1'b0;
    end else begin
      if (cut_valid) entry_write <= entry_write + 4'd1;
      if (entry_load) entry_read <= entry_read + 4'd1;
      entry_stored <= entry_load ? stored_less : stored_more;
      if (entry_load) entry_valid <= 1'b1;
      else if (entry_pop) entry_valid <= 1'b0;
      cut_ready <= stored_more < 5'(ENTRY_DEPTH - 3);
    end
  end

  // Byte queue in front of the fill buffer
  logic [63:0] queue;
  logic [3:0]  queue_count;
  logic        end_pending;
  logic [8:0]  word_index;
  logic        word_first;     // word_index is 0
  logic        word_split;     // word_index is SPLIT_WORD - 1
  logic        word_flush;     // word_index allows an early close
  logic        at_split;
  logic        chunk_first;
  logic [15:0] fill_chunk;

  // Open cut-through frame
  logic        fill_cut;       // the fill buffer holds a cut-through frame
  logic        fill_held;      // the open result frame takes a held run's bytes
  logic        merge_ok;       // the open result frame has room for the head entry's run
  logic        merge_known;    // merge_ok is up to date with the open frame and the head entry
  logic        frame_held;     // the open result frame holds bytes of a held run
  logic [10:0] owed;           // encoder bytes that the frame still takes
  logic [10:0] owed_after;
  logic        owed_large;     // owed is 8 or more
  logic [3:0]  cap_after [5];  // owed_cap after a piece of each size
  logic [4:0]  some_after;
  logic        owed_some;      // owed is not 0, registered with it
  logic        cut_owing;      // fill_cut and owed_some, in a flop of its own
  logic [1:0]  head_offset;    // bytes of the encoder's group already taken
  logic        dropping;       // drop every cut-through byte up to the trailer
  logic        drop_pop;
  logic        purging;
  logic        purge_check;    // every second cycle of a purge, from a registered match
  logic        head_match;
  logic        purge_may_end;
  logic        purge_pop;
  logic        fill_aborted;   // the open frame's chunk is aborted in the lookup path
  logic        head_aborted;   // the head entry's chunk is aborted in the lookup path
  logic        abort_skip;
  logic        abort_start;
  logic        abort_purge;    // the purge is of the aborted chunk
  logic [15:0] match_chunk;
  logic [15:0] purge_chunk;
  logic [11:0] status_history;
  logic [3:0]  trailer_status;

  // Write a word when it is complete, at the page limit or at the chunk end
  logic       writable;
  logic       ready_next_cycle;
  logic       write_full;
  logic       close;
  logic       close_end;
  logic       close_before_cut;
  logic       close_cut;
  logic       sf_close;
  logic       flush_pending;
  logic       split_now;
  logic [2:0] word_bytes;
  logic       count_some;
  logic       count_pair;
  logic       count_word;
  logic       write_split;

  function automatic logic [3:0] cap_lanes(input logic [10:0] count);
    if (count[10:2] != 9'd0) return 4'b1111;
    case (count[1:0])
      2'd0:    return 4'b0000;
      2'd1:    return 4'b0001;
      2'd2:    return 4'b0011;
      default: return 4'b0111;
    endcase
  endfunction

  // Cut-through actions, at most one a cycle
  logic [3:0] group_lanes;     // bytes of the group left, thermometer coded
  logic [3:0] owed_cap;        // owed bytes up to 4, thermometer coded
  logic [3:0] piece_lanes;
  logic       group_fits;
  logic [2:0] cut_piece;
  logic       frame_empty;
  logic       frame_fail;
  logic       cut_take;
  logic       held_begin;
  logic       held_take;
  logic       held_abort;
  logic       piece_take;
  logic       cut_merge;
  logic       cut_started;
  logic       spec_take;
  logic       spec_mode;
  logic       spec_hold;
  logic       rollback;
  logic [10:0] page_bytes;
  logic       cut_drop;
  logic       cut_open;
  logic       cut_wanted;
  logic       run_start;
  logic       group_done;

  // Take the least of the group's bytes and the owed bytes as a bitwise AND of two
  // thermometers, as the parser does, so no compare sits before the queue count
  assign group_lanes     = {in_count[2], in_count[1] & in_count[0] | in_count[2], in_count[1] | in_count[2], 1'b1}
                           >> head_offset;
  assign piece_lanes     = group_lanes & (owed_cap | {4{spec_mode}});
  assign group_fits      = piece_lanes == group_lanes;
  assign cut_piece       = {piece_lanes[3], piece_lanes[1] & !piece_lanes[3],
                            (piece_lanes[0] & !piece_lanes[1]) | (piece_lanes[2] & !piece_lanes[3])};
  assign frame_empty     = word_first && queue_count == 4'd2 && !end_pending;

  // Cut a frame short at a group that is not cut-through, or for an aborted chunk as
  // soon as it waits for bytes, because the lookup path sends no more of the chunk
  assign frame_fail = cut_owing && (in_valid ? !in_cut : fill_aborted);
  assign cut_take   = fill_cut && owed_some && in_valid && in_cut;
  // A held run's bytes enter the open result frame as whole groups do, paced by its queue
  assign held_take  = fill_held && owed_some && in_valid && in_cut && ready_next_cycle;
  // Take the bytes of a run whose entry has not come into the open frame at once, so that
  // the lookup path goes on while the parser walks to the run's end. Other groups wait
  // until the entry tells what the run is.
  assign spec_mode  = !fill_cut && !fill_held;
  assign spec_hold  = spec_some || (entry_valid && entry_started);
  assign spec_take  = spec_mode && !purging && !dropping && !entry_valid
                      && entry_stored == 5'd0 && !end_pending && in_valid && in_cut && ready_next_cycle;
  assign piece_take = cut_take || held_take || spec_take;
  // Stop owing a held run's bytes when the lookup path aborts its chunk, as a cut-through
  // frame is cut, so that the chunk's later entries can be dropped and the parser goes on
  assign held_abort = fill_held && owed_some && fill_aborted && !in_valid;
  assign cut_drop   = !fill_cut && dropping && in_valid && in_cut;
  // Bytes of the next cut-through frame are ready: its length is known and its first byte
  // is at the input
  assign run_start  = in_valid && in_cut;
  assign cut_wanted = !fill_cut && !fill_held && !purging && !dropping && entry_valid && !entry_drop
                      && !entry_held && !head_aborted && (run_start || entry_started);
  assign cut_open   = cut_wanted && frame_empty && !buffer_full[fill_select] && !fail_pending;
  // Turn the open result frame into the cut-through frame when the run fits behind its bytes,
  // so that a host frame split by a page of another kind still costs one frame on the wire
  // A run taken whole before its entry came ends the frame wherever its bytes reach. One
  // that does not fit once started closes the frame and opens its own for the rest.
  assign cut_merge  = cut_wanted && !frame_empty && (merge_ok || entry_started && entry_taken)
                      && !end_pending && !flush_pending && !split_now && !buffer_full[fill_select]
                      && !fail_pending;
  assign cut_started = cut_open || cut_merge;
  assign page_bytes  = 11'({word_index, 2'b00} + {7'd0, queue_count} - 11'd2);

  assign held_begin = !fill_cut && !fill_held && !purging && !dropping && entry_valid && entry_held
                      && !head_aborted && !end_pending && (run_start || entry_started);
  // Start dropping only at the run's first byte, which comes after any earlier trailer
  assign drop_pop   = !fill_cut && !fill_held && !purging && !dropping && entry_valid && entry_drop
                      && (run_start || entry_started);
  // Drop the bytes and entries of an aborted chunk whose next frame has not opened
  assign abort_skip = !fill_cut && !fill_held && !purging && !dropping && head_aborted;
  // Empty the frame again when the bytes taken early are dropped
  assign rollback   = entry_started && (drop_pop || abort_skip);
  assign group_done = (piece_take && group_fits) || cut_drop;

  assign writable   = !buffer_full[fill_select] || fill_cut;
  assign count_some = queue_count != 4'd0;
  assign count_pair = queue_count >= 4'd2;
  assign count_word = queue_count >= 4'd4;

  // An early close ends the frame as the page limit does, with a 2-byte last word, so the
  // queued bytes behind it are already in place for the next frame. split_now is registered
  // from split_next below. A store-and-forward frame also closes before the bytes of a
  // cut-through frame, and a cut-through frame closes at its length.
  assign write_full  = writable && !split_now && count_word;
  assign write_split = writable && split_now && count_pair;
  assign close_end   = writable && end_pending && count_some
                       && (split_now ? queue_count <= 4'd2 : queue_count <= 4'd4);
  assign close_before_cut = writable && !fill_cut && cut_wanted && !frame_empty && !end_pending
                            && queue_count <= 4'd4 && !(split_now && count_pair)
                            && merge_known && !(entry_started && entry_taken)
                            && !(merge_ok && !flush_pending && !split_now && !fail_pending);
  assign close_cut   = fill_cut && !owed_some && queue_count <= 4'd4;
  assign sf_close    = close_end || write_split || close_before_cut;
  assign close       = sf_close || close_cut;
  assign write_en    = write_full || close;

  // A close before cut-through bytes takes what is queued, which may be nothing even
  // while an early close waits for its 2-byte word
  always_comb begin
    if (close_before_cut) word_bytes = queue_count[2:0];
    else if (split_now)   word_bytes = count_pair ? 3'd2 : 3'd1;
    else if (count_word)  word_bytes = 3'd4;
    else                  word_bytes = queue_count[2:0];
  end

  assign write_addr = word_index;
  // Write the two pad bytes that start a frame as zeros here rather than clearing them in
  // the queue at the close, which keeps the close decision off the queue's flops
  assign write_data = {queue[31:16], word_first ? 16'h0 : queue[15:0]};
  assign in_ready   = !rst && (in_cut ? group_done : (!fill_cut && ready_next_cycle && !spec_hold));

  // Build both possible next queues from registers alone, then pick one late.
  // Bytes at and above the count are left as they fall and never read.
  logic        accept;
  logic        accept_whole;
  logic [31:0] piece_bytes;
  logic [1:0]  rotation;
  logic [63:0] queue_kept;
  logic [63:0] queue_shifted;
  logic [63:0] queue_next;
  logic [3:0]  queue_next_count;
  logic [3:0]  added;
  logic [2:0]  added_whole;
  logic [3:0]  ready_base;
  logic [7:0]  ready_fits;     // ready_base plus each added count is at most 4
  logic [3:0]  shifted_count;

  assign accept       = in_valid && in_ready;
  assign accept_whole = accept && !in_cut;
  assign rotation     = queue_count[1:0] - head_offset;
  assign piece_bytes  = in_bytes;
  assign added        = accept_whole ? {1'b0, in_count}
                        : piece_take ? {1'b0, cut_piece} : 4'd0;
  assign added_whole   = (in_valid && !in_cut && !fill_cut && ready_next_cycle && !spec_hold) ? in_count
                         : (held_take || spec_take) ? cut_piece : 3'd0;
  assign shifted_count = queue_count - 4'd4;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (4'(i) < queue_count) queue_kept[8*i +: 8] = queue[8*i +: 8];
      else                     queue_kept[8*i +: 8] = piece_bytes[8*((i - int'(rotation)) & 3) +: 8];
      if (i < 4 && 4'(i) < shifted_count) queue_shifted[8*i +: 8] = queue[8*(i + 4) +: 8];
      else queue_shifted[8*i +: 8] = piece_bytes[8*((i - int'(rotation)) & 3) +: 8];
    end
    queue_next = write_full ? queue_shifted : queue_kept;

    if (close_end || close_before_cut || close_cut || frame_fail || rollback) queue_next_count = 4'd2;
    else if (write_full) queue_next_count = shifted_count + added;
    else                 queue_next_count = queue_count + added;

    // The input ready matters only to groups that are not cut-through, which are taken
    // only outside a cut-through frame, so it leaves the cut-through pieces out. Compare
    // the count for every added size before the size is known.
    if (close_end || close_before_cut || close_cut || frame_fail || rollback) ready_base = 4'd2;
    else if (write_full) ready_base = shifted_count;
    else                 ready_base = queue_count;
    for (int a = 0; a < 8; a++) ready_fits[a] = a <= 4 && ready_base <= 4'(4 - a);
  end

  // Fill side
  logic        copy_free;
  logic        flush_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue       <= '0;
      queue_count <= 4'd2;
      end_pending <= 1'b0;
      word_index  <= '0;
      word_first  <= 1'b1;
      word_split  <= 1'b0;
      at_split    <= 1'b0;
      fill_select <= 1'b0;
      chunk_first <= 1'b1;
      fill_chunk  <= '0;
      flush_pending <= 1'b0;
      fill_cut    <= 1'b0;
      fill_held   <= 1'b0;
      frame_held  <= 1'b0;
      owed        <= '0;
      owed_cap    <= '0;
      owed_some   <= 1'b0;
      head_offset <= '0;
      spec_count  <= '0;
      spec_some   <= 1'b0;
      dropping    <= 1'b0;
      purging     <= 1'b0;
      purge_check <= 1'b0;
    end else begin
      queue       <= queue_next;
      queue_count <= queue_next_count;
      if (close_end) end_pending <= 1'b0;
      if (close || cut_merge) flush_pending <= 1'b0;
      else if (flush_set) flush_pending <= 1'b1;

      if (accept_whole) begin
        end_pending <= in_last;
        fill_chunk  <= in_chunk;
      end

      // Take the encoder's group in pieces at cut-through frame boundaries
      if (group_done) head_offset <= 2'd0;
      else if (piece_take) head_offset <= head_offset + cut_piece[1:0];
      // Keep the owed count's cap of 4 and its zero flag in registers of their own
      if (cut_take || held_take) begin
        owed      <= owed_after;
        owed_cap  <= cap_after[cut_piece];
        owed_some <= some_after[cut_piece];
      end

      // Take a held run into the open result frame, until its bytes are in or a trailer ends
      // the chunk early
      if (held_begin || fill_held || spec_take || spec_some) frame_held <= 1'b1;
      else if (close || frame_fail || cut_merge || rollback) frame_held <= 1'b0;

      if (spec_take) begin
        spec_count <= spec_count + {8'd0, cut_piece};
        spec_some  <= 1'b1;
        fill_chunk <= in_chunk;
      end else if ((entry_stored != 5'd0 && !entry_valid) || rollback) begin
        // An entry loads here, because bytes are taken early only with none stored
        spec_count <= '0;
        spec_some  <= 1'b0;
      end

      // Follow the head entry's length while no run is owed, so that a frame's open and a
      // held run's start leave the owed count's enables alone
      if (!fill_cut && !fill_held) begin
        owed      <= entry_length;
        owed_cap  <= cap_lanes(entry_length);
        owed_some <= entry_length != 11'd0;
      end

      if (held_begin) begin
        fill_held  <= entry_length != 11'd0;
        fill_chunk <= entry_chunk;
      end else if (held_take && !some_after[cut_piece]) begin
        fill_held <= 1'b0;
      end else if (held_abort || (fill_held && accept_whole)) begin
        fill_held <= 1'b0;
        owed      <= '0;
        owed_cap  <= '0;
        owed_some <= 1'b0;
      end

      if (cut_open || cut_merge) begin
        fill_cut    <= 1'b1;
        chunk_first <= 1'b0;
        fill_chunk  <= entry_chunk;
      end

      // Drop the bytes of a run that has no frame, which come from its chunk alone
      if (drop_pop || (abort_start && !purging)) dropping <= 1'b1;

      // Forget the cut-through state of a chunk once its trailer has passed
      if (accept_whole && in_last) begin
        purging     <= 1'b1;
        purge_check <= 1'b0;
        purge_chunk <= in_chunk;
        dropping    <= 1'b0;
      end else if (purging) begin
        purge_check <= !purge_check;
        if (purge_check && purge_may_end) purging <= 1'b0;
      end else if (abort_start) begin
        purging <= 1'b1;
      end

      if (rollback) begin
        word_index <= '0;
        word_first <= 1'b1;
        word_split <= 1'b0;
        at_split   <= 1'b0;
      end
      if (close || frame_fail) begin
        fill_select <= !fill_select;
        word_index  <= '0;
        word_first  <= 1'b1;
        word_split  <= 1'b0;
        at_split    <= 1'b0;
        fill_cut    <= 1'b0;
        if (sf_close) chunk_first <= close_end;
      end else if (write_en) begin
        word_index <= word_index + 9'd1;
        word_first <= 1'b0;
        word_split <= word_index == SPLIT_WORD - 9'd2;
        at_split   <= word_split;
      end
      if (frame_fail) begin
        owed      <= '0;
        owed_cap  <= '0;
        owed_some <= 1'b0;
      end
    end
  end

  // Subtract every piece size from the owed count ahead of the piece, and pick one late
  logic [10:0] owed_less [5];

  always_comb begin
    for (int p = 0; p < 5; p++) owed_less[p] = owed - 11'(p);
  end

  assign owed_after = owed_less[cut_piece];

  // Work out the cap and zero flag for every piece size from the owed count alone, and
  // pick one by the piece late, so that the count's subtraction stays off their path.
  // A piece never exceeds the owed count, and a count of 8 or more leaves at least 4.
  assign owed_large = owed[10:3] != 8'd0;

  always_comb begin
    for (int p = 0; p < 5; p++) begin
      cap_after[p]  = owed_large ? 4'b1111 : cap_lanes({8'd0, 3'(owed[2:0] - 3'(p))});
      some_after[p] = owed_large || owed[2:0] != 3'(p);
    end
  end

  // Hold the purge of a chunk that the lookup path aborted until the lookup path reaches
  // the chunk's end, because the parser pushes the entries of its later host frames up to then
  assign match_chunk = abort_purge ? abort_open_chunk : purge_chunk;

  always_ff @(posedge clk) begin
    head_match    <= entry_valid && entry_chunk == match_chunk;
    purge_may_end <= (entry_valid || entry_stored == 5'd0) && !(entry_valid && entry_chunk == match_chunk)
                     && !(abort_open && abort_open_chunk == match_chunk);
  end

  // Compare the chunks of the open frame and the head entry with an aborted one a cycle
  // late. Leave each low in the cycle after its chunk changes, which only delays the cut.
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_aborted <= 1'b0;
      head_aborted <= 1'b0;
    end else begin
      fill_aborted <= abort_open && fill_chunk == abort_open_chunk && !cut_started && !held_begin;
      head_aborted <= abort_open && entry_valid && entry_chunk == abort_open_chunk
                      && !entry_load && !entry_pop;
    end
  end

  // Start the drop and purge of an aborted chunk a cycle after its cut or skip, off the
  // input's accept path. The purge then matches the aborted chunk, and never starts while
  // another runs, because a skip waits for it and a cut frame opens only outside one.
  always_ff @(posedge clk) begin
    if (rst) begin
      abort_start <= 1'b0;
      abort_purge <= 1'b0;
    end else begin
      abort_start <= (frame_fail && !in_valid) || held_abort || abort_skip;
      // A trailer in the same cycle starts a purge of its own chunk instead
      if (abort_start && !purging && !(accept_whole && in_last)) abort_purge <= 1'b1;
      else if (!purging) abort_purge <= 1'b0;
    end
  end

  // Keep the open frame's owed flag apart, so the cut decision stays one LUT
  always_ff @(posedge clk) begin
    if (rst || close || frame_fail) cut_owing <= 1'b0;
    else if (cut_open || cut_merge) cut_owing <= entry_length != 11'd0;
    else if (cut_take)              cut_owing <= some_after[cut_piece];
  end

  // Check the copy only after a reset, because flops start at random in simulation
`ifndef SYNTHESIS
  logic reset_seen;
  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
    else if (reset_seen && cut_owing != (fill_cut && owed_some))
      $error("return_framer: cut_owing differs from fill_cut and owed_some");
  end
`endif

  assign purge_pop = purging && purge_check && head_match;
  assign entry_pop = cut_open || cut_merge || held_begin || purge_pop || drop_pop;

  // Keep the status byte of each trailer, which arrives three groups before its last
  always_ff @(posedge clk) begin
    if (accept_whole) status_history <= {status_history[7:0], in_bytes[11:8]};
    if (accept_whole && in_last) trailer_status <= status_history[11:8];
  end

  // Describe a closed store-and-forward frame a cycle later, off the write decision path
  logic        closed;
  logic        closed_select;
  logic        closed_start;
  logic        closed_end;
  logic [8:0]  closed_index;
  logic [2:0]  closed_bytes;
  logic [15:0] closed_chunk;

  always_ff @(posedge clk) begin
    if (rst) closed <= 1'b0;
    else     closed <= sf_close;
    if (sf_close) begin
      closed_select <= fill_select;
      closed_start  <= chunk_first;
      closed_end    <= close_end;
      closed_index  <= word_index;
      closed_bytes  <= word_bytes;
      closed_chunk  <= fill_chunk;
    end
  end

  always_ff @(posedge clk) begin
    if (closed) begin
      frame_count[closed_select]  <= 11'({closed_index, 2'b00} + {8'h0, closed_bytes} - 11'd2);
      frame_start[closed_select]  <= closed_start;
      frame_end[closed_select]    <= closed_end;
      frame_chunk[closed_select]  <= closed_chunk;
      frame_status[closed_select] <= trailer_status;
    end
    if (cut_open || cut_merge) begin
      frame_count[fill_select] <= page_bytes + entry_length;
      frame_start[fill_select] <= chunk_first;
      frame_end[fill_select]   <= 1'b0;
      frame_chunk[fill_select] <= entry_chunk;
    end
  end

  // Register the input ready from the next state, so that it does not reach back into the
  // encoder through the write decision. A buffer freed this cycle counts one cycle late. The
  // buffer closed a cycle ago is never the next fill buffer with more than four bytes queued,
  // because a close right after a close is a chunk end, which leaves two.
  logic       end_next;
  logic       flush_next;
  logic       at_split_next;
  logic       split_next;
  logic       select_next;
  logic       writable_next;

  assign end_next      = (accept_whole ? in_last : end_pending) && !close_end;
  assign flush_next    = (flush_set || flush_pending) && !close && !cut_merge;
  assign split_next    = at_split_next || (flush_next && !end_next);
  assign at_split_next = close ? 1'b0 : write_en ? word_split : at_split;
  assign select_next   = (close || frame_fail) ? !fill_select : fill_select;
  assign writable_next = !buffer_full[select_next];

  always_ff @(posedge clk) begin
    if (rst) split_now <= 1'b0;
    else     split_now <= split_next;
  end

  always_ff @(posedge clk) begin
    if (rst) ready_next_cycle <= 1'b1;
    else ready_next_cycle <= !end_next
                             && (ready_fits[added_whole] || (writable_next && !split_next));
  end

  // Hand buffers between the fill and copy sides. A cut-through frame holds its buffer
  // from the open on, so the copy side can send it while it is written.
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full  <= '0;
      frame_cut    <= '0;
      frame_failed <= '0;
      fail_pending <= 1'b0;
      failed_words <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if ((closed && closed_select == 1'(b)) || (cut_started && fill_select == 1'(b))) begin
          buffer_full[b] <= 1'b1;
          frame_cut[b]   <= cut_started && fill_select == 1'(b);
        end else if (copy_free && copy_select == 1'(b)) begin
          buffer_full[b]  <= 1'b0;
          frame_failed[b] <= 1'b0;
        end
        if (frame_fail && fill_select == 1'(b)) frame_failed[b] <= 1'b1;
      end
      if (frame_fail) begin
        fail_pending <= 1'b1;
        failed_words <= word_index;
      end else if (copy_free && frame_failed[copy_select]) begin
        fail_pending <= 1'b0;
      end
    end
  end

  // Copy side state
  logic        issuing;
  logic        frame_credit;
  logic [8:0]  issue_index;
  logic [8:0]  last_index;
  logic [1:0]  end_bytes;
  logic [8:0]  data_end_word;
  logic [1:0]  data_end_bytes;
  logic [7:0]  header_flags;
  logic [15:0] header_chunk;
  logic [10:0] header_count;
  logic [47:0] destination;
  logic [15:0] sequence_number;
  logic        credit_pending;
  logic        last_was_result;
  logic        copy_cut;
  logic [3:0]  header_words;
  logic        status_override;
  logic [8:0]  status_word;
  logic [3:0]  status_lane;
  logic [5:0]  settle_count;
  logic        underrun_seen;
  logic [15:0] underrun_chunk;
  logic [15:0] sent_cut_chunk;

  // Stage 1 and the two output slots
  logic        stage_valid;
  logic [3:0]  stage_header;
  logic [31:0] stage_header_word;
  logic [1:0]  stage_stamp;
  logic [2:0]  stage_type;
  logic [3:0]  stage_keep;
  logic [35:0] slot_word [2];
  logic [1:0]  slot_stamp [2];
  logic [1:0]  slot_count;
  logic        slot_write;
  logic        slot_read;
  logic        pop;
  logic [1:0]  held;

  assign pop  = slot_count != 2'd0 && tx_ready;
  assign held = {1'b0, stage_valid} + slot_count;

  // Pick the next frame, a waiting credit frame after at most one result frame
  logic        result_ready;
  logic        take_credit;
  logic        take_result;
  logic [10:0] next_count;
  logic [10:0] next_length_less_one;
  logic [10:0] next_data_end;
  logic [10:0] next_status_byte;
  logic        next_cut;
  logic        next_override;
  logic        settle_busy;
  logic        cut_sent;

  // Work out each buffer's frame length and trailer status position a cycle after its
  // descriptor is written, and let the copy side take the buffer only from then on
  logic [1:0]  descriptor_ready;
  logic [10:0] frame_length_less_one [2];
  logic [10:0] frame_data_end [2];
  logic [10:0] frame_status_byte [2];
  logic [10:0] frame_wire_bytes [2];
  logic [1:0]  frame_override;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      descriptor_ready[b] <= !rst && buffer_full[b] && !(closed && closed_select == 1'(b))
                             && !(cut_started && fill_select == 1'(b));
      frame_length_less_one[b] <= frame_cut[b]
                                  ? ((frame_count[b] < 11'd34) ? 11'd59 : frame_count[b] + 11'd25)
                                  : ((frame_count[b] < 11'd30) ? 11'd59 : frame_count[b] + 11'd29);
      frame_data_end[b]    <= frame_count[b] + 11'd2;
      frame_wire_bytes[b]  <= frame_cut[b]
                              ? ((frame_count[b] < 11'd34) ? 11'd85 : frame_count[b] + 11'd51)
                              : ((frame_count[b] < 11'd30) ? 11'd85 : frame_count[b] + 11'd55);
      frame_status_byte[b] <= frame_count[b] - 11'd13;
      frame_override[b]    <= frame_end[b] && underrun_seen && frame_chunk[b] == underrun_chunk
                              && frame_status[b] == STATUS_OK;
    end
  end

  // Hold a trailer frame until no underrun of the chunk's last cut-through frame can
  // still be reported, so that its status can tell
  assign result_ready = buffer_full[copy_select] && descriptor_ready[copy_select]
                        && !(frame_end[copy_select] && (settle_busy || cut_sent));
  assign take_credit  = !rst && !issuing && credit_pending && (!result_ready || last_was_result);
  assign take_result  = !rst && !issuing && result_ready && !take_credit;
  assign next_cut     = !take_credit && frame_cut[copy_select];
  assign next_count   = take_credit ? 11'd0 : frame_count[copy_select];
  assign next_length_less_one = take_credit ? 11'd59 : frame_length_less_one[copy_select];
  assign next_data_end    = take_credit ? 11'd2 : frame_data_end[copy_select];
  assign next_status_byte = frame_status_byte[copy_select];
  assign next_override    = frame_override[copy_select];

  // Issue one frame word a cycle while the output slots have room. A cut-through frame's
  // words wait for the fill side, and a failed one ends at its last written word.
  logic issue;
  logic issue_last;
  logic issue_data;    // the next word comes from the buffer, at read_addr
  logic issue_error;
  logic issue_at_last; // issue_index is at last_index, registered
  logic data_waits;

  assign data_waits  = copy_cut && fill_cut && fill_select == copy_select && issue_data
                       && read_addr >= word_index;
  assign issue_error = frame_failed[copy_select] && !frame_credit && issue_data
                       && read_addr >= failed_words;
  assign issue       = issuing && (held - {1'b0, pop}) < 2'd2 && !data_waits;
  assign issue_last  = issue_at_last || issue_error;
  assign read_en     = issue;
  assign copy_free   = issue && issue_last && !frame_credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing         <= 1'b0;
      frame_credit    <= 1'b0;
      issue_index     <= '0;
      last_index      <= '0;
      end_bytes       <= '0;
      data_end_word   <= '0;
      data_end_bytes  <= '0;
      header_flags    <= '0;
      header_chunk    <= '0;
      header_count    <= '0;
      destination     <= '0;
      copy_select     <= 1'b0;
      sequence_number <= '0;
      last_was_result <= 1'b0;
      copy_cut        <= 1'b0;
      header_words    <= 4'd7;
      status_override <= 1'b0;
      issue_data      <= 1'b0;
      issue_at_last   <= 1'b0;
      read_addr       <= '0;
    end else if (take_credit || take_result) begin
      issuing         <= 1'b1;
      frame_credit    <= take_credit;
      issue_index     <= '0;
      last_index      <= next_length_less_one[10:2];
      end_bytes       <= next_length_less_one[1:0];
      data_end_word   <= next_data_end[10:2];
      data_end_bytes  <= next_data_end[1:0];
      header_flags    <= take_credit ? 8'h00
                         : {6'h0, frame_end[copy_select], frame_start[copy_select]};
      header_chunk    <= take_credit ? 16'h0 : frame_chunk[copy_select];
      header_count    <= next_count;
      destination     <= (host_mac == 48'h0) ? {48{1'b1}} : host_mac;
      copy_cut        <= next_cut;
      header_words    <= next_cut ? 4'd6 : 4'd7;
      status_override <= take_result && next_override;
      status_word     <= next_status_byte[10:2];
      status_lane     <= 4'b0001 << next_status_byte[1:0];
      last_was_result <= take_result;
      issue_data      <= 1'b0;
      issue_at_last   <= 1'b0;
      read_addr       <= '0;
    end else if (issue) begin
      issue_index <= issue_index + 9'd1;
      // Compare ahead, so the last word is known from a flop. Every frame has 15 words
      // or more, so the first word is never the last.
      issue_at_last <= issue_index + 9'd1 == last_index;
      if (issue_data) read_addr <= read_addr + 9'd1;
      if (issue_index == {5'd0, header_words} - 9'd1) issue_data <= 1'b1;
      if (issue_last) begin
        issuing         <= 1'b0;
        sequence_number <= sequence_number + 16'd1;
        if (!frame_credit) copy_select <= !copy_select;
      end
    end
  end

  // Classify the issued word and build the header word ahead of the RAM data
  logic [2:0]  issue_type;
  logic [3:0]  issue_keep;
  logic [3:0]  issue_header_lanes;
  logic [31:0] issue_header_word;

  always_comb begin
    if (issue_index == '0)  issue_type = WORD_START;
    else if (issue_error)   issue_type = WORD_ERROR;
    else if (issue_last)    issue_type = {1'b1, end_bytes};
    else                    issue_type = WORD_MIDDLE;
    for (int k = 0; k < 4; k++)
      issue_keep[k] = !frame_credit && !issue_error
                      && (read_addr < data_end_word
                          || (read_addr == data_end_word && 2'(k) < data_end_bytes));
    if (!issue_data)                                     issue_header_lanes = 4'b1111;
    else if (copy_cut && issue_index == 9'd6)            issue_header_lanes = 4'b0011;
    else if (status_override && read_addr == status_word) issue_header_lanes = status_lane;
    else                                                 issue_header_lanes = 4'b0000;
    // Data words take the header word only for a trailer's underrun status
    case (issue_index)
      9'd0:    issue_header_word = {destination[23:16], destination[31:24],
                                    destination[39:32], destination[47:40]};
      9'd1:    issue_header_word = {port_mac[39:32], port_mac[47:40],
                                    destination[7:0], destination[15:8]};
      9'd2:    issue_header_word = {port_mac[7:0], port_mac[15:8],
                                    port_mac[23:16], port_mac[31:24]};
      9'd3:    issue_header_word = {copy_cut ? TYPE_CUT : frame_credit ? TYPE_CREDIT : TYPE_RESULT,
                                    VERSION, ETHERTYPE[7:0], ETHERTYPE[15:8]};
      9'd4:    issue_header_word = {sequence_number[7:0], sequence_number[15:8], 8'h00,
                                    header_flags};
      9'd5:    issue_header_word = {16'h0, header_chunk[7:0], header_chunk[15:8]};
      9'd6:    issue_header_word = {16'h0, header_count[7:0], 5'h0, header_count[10:8]};
      default: issue_header_word = {4{4'h0, ABORT_TX_UNDERRUN}};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid       <= 1'b0;
      stage_header      <= '0;
      stage_header_word <= '0;
      stage_stamp       <= '0;
      stage_type        <= '0;
      stage_keep        <= '0;
    end else begin
      stage_valid <= issue;
      if (issue) begin
        stage_header      <= issue_header_lanes;
        stage_header_word <= issue_header_word;
        stage_stamp       <= (issue_index == 9'd4) ? 2'd1 : (issue_index == 9'd5) ? 2'd2 : 2'd0;
        stage_type        <= issue_type;
        stage_keep        <= issue_keep;
      end
    end
  end

  // Form the frame word in one LUT level after the block RAM
  logic [31:0] stage_bytes;

  always_comb begin
    for (int k = 0; k < 4; k++)
      stage_bytes[8*k +: 8] = stage_header[k] ? stage_header_word[8*k +: 8]
                              : stage_keep[k] ? read_data[8*k +: 8] : 8'h00;
  end

  // Queue words in two fixed slots, so the RAM data needs no slot select
  always_ff @(posedge clk) begin
    if (stage_valid) begin
      slot_word[slot_write]  <= {stage_type, 1'b0, stage_bytes};
      slot_stamp[slot_write] <= stage_stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= 2'd0;
      slot_write <= 1'b0;
      slot_read  <= 1'b0;
    end else begin
      slot_count <= slot_count + {1'b0, stage_valid} - {1'b0, pop};
      if (stage_valid) slot_write <= !slot_write;
      if (pop) slot_read <= !slot_read;
    end
  end

  // Stamp epoch, synchronized and credit as the header word enters the TX FIFO
  logic [35:0] out_word;
  logic [1:0]  out_stamp;
  logic [15:0] credit_live;
  logic [15:0] credit_stamp;
  logic        stamp_frozen;

  assign out_word    = slot_word[slot_read];
  assign out_stamp   = slot_stamp[slot_read];
  assign credit_live = synchronized ? credit_limit : 16'h0;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_stamp <= '0;
      stamp_frozen <= 1'b0;
    end else begin
      if (!stamp_frozen) credit_stamp <= credit_live;
      if (pop && out_stamp == 2'd1) stamp_frozen <= 1'b1;
      else if (pop && (out_word[35] || out_word[35:33] == WORD_ERROR)) stamp_frozen <= 1'b0;
    end
  end

  always_comb begin
    tx_word = out_word;
    if (out_stamp == 2'd1) begin
      tx_word[7]    = synchronized;
      tx_word[15:8] = epoch;
    end else if (out_stamp == 2'd2) begin
      tx_word[23:16] = credit_stamp[15:8];
      tx_word[31:24] = credit_stamp[7:0];
    end
  end

  assign tx_valid = slot_count != 2'd0 && !rst;

  // Request a credit frame on credit_now and after CREDIT_INTERVAL idle cycles
  logic [IDLE_WIDTH-1:0] idle_count;
  logic                  busy;

  assign busy = issuing || stage_valid || slot_count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_count     <= '0;
      credit_pending <= 1'b0;
    end else begin
      if (take_credit) credit_pending <= 1'b0;
      if (busy || credit_pending) idle_count <= '0;
      else if (idle_count == IDLE_WIDTH'(CREDIT_INTERVAL - 1)) begin
        idle_count     <= '0;
        credit_pending <= 1'b1;
      end else idle_count <= idle_count + 1'b1;
      if (credit_now) credit_pending <= 1'b1;
    end
  end

  // Close frames early on a draining wire
  // The count below is the wire time, in core cycles, that MAC TX still owes the frames
  // already written. An open frame is closed when the copy side is idle and the wire will
  // be free by the time the frame is copied, so a busy wire still gets full frames.
  localparam int          BACKLOG_WIDTH = 12;
  localparam logic [8:0]  FLUSH_WORDS   = 9'd8;
  localparam logic [BACKLOG_WIDTH-1:0] START_CYCLES = BACKLOG_WIDTH'(6);
  localparam logic [BACKLOG_WIDTH-1:0] COPY_LEAD    = BACKLOG_WIDTH'(18);

  logic [BACKLOG_WIDTH-1:0] wire_backlog;
  logic [BACKLOG_WIDTH-1:0] wire_cycles;
  logic                     wire_near_free;
  logic                     copy_idle;

  assign copy_idle = !busy && buffer_full == 2'b00 && !closed;
  // A frame that holds a held run waits for the run that ends its host frame, which comes
  // within that host frame's lookup, so that the host frame costs one frame on the wire
  assign flush_set = copy_idle && wire_near_free && !flush_pending && !end_pending && !close
                     && word_flush && !frame_held;

  // Judge the room a cycle ahead, with 4 bytes spare for the group taken meanwhile, against
  // a bound worked out from the head entry as it loads. Skip the cycles in which the bound
  // or the byte count is older than the head entry or the open frame, from flops of the
  // load and the close, which keeps those decisions off the compare's registers.
  logic [12:0] merge_room;
  logic        merge_fits;
  logic        entry_recent;
  logic        entry_older;
  logic        closed_recent;

  always_ff @(posedge clk) begin
    merge_room    <= MERGE_LIMIT + 13'd2 - 13'd4 - 13'(entry_length);
    merge_fits    <= 13'({word_index, 2'b00}) + 13'(queue_count) <= merge_room;
    entry_recent  <= entry_load;
    entry_older   <= entry_recent;
    closed_recent <= close || frame_fail;
  end

  assign merge_known = !entry_recent && !entry_older && !closed_recent;
  assign merge_ok    = merge_known && merge_fits;

  // Compare the next word index with the early close range ahead, from the index alone
  always_ff @(posedge clk) begin
    if (rst || close || frame_fail) word_flush <= FLUSH_WORDS == 9'd0;
    else if (write_en)            word_flush <= word_index + 9'd1 >= FLUSH_WORDS
                                                && word_index + 9'd1 < SPLIT_WORD - 9'd1;
  end

  // Convert the frame's byte times to cycles ahead of its last word. tx_clk and core_clk
  // come from one PLL, so a byte time is exactly 0.8 cycles, here 0.8008.
  logic [10:0] wire_bytes;

  always_ff @(posedge clk) begin
    if (take_credit) wire_bytes <= 11'd85;
    else if (take_result) wire_bytes <= frame_wire_bytes[copy_select];
  end

  always_ff @(posedge clk)
    wire_cycles <= BACKLOG_WIDTH'(wire_bytes) - BACKLOG_WIDTH'(wire_bytes[10:3])
                   - BACKLOG_WIDTH'(wire_bytes[10:4]) - BACKLOG_WIDTH'(wire_bytes[10:7])
                   - BACKLOG_WIDTH'(wire_bytes[10:8]);

  // Count the wire time down, and add each frame as its last word is issued, or a
  // cut-through frame as it starts, since MAC TX sends it while it is written. The add
  // skips that cycle's decrement and saturates, so the count errs towards a busy wire.
  // An underrun lowers the count to 20 cycles, the cut frame's inverted FCS and gap, and
  // wins over an add. Its pulse comes a few cycles after the cut, so it can also drop a
  // cut-through frame started since, which only makes the next early frame smaller. The
  // test for a count above 20 is written in bits to avoid a carry chain.
  logic [BACKLOG_WIDTH:0] wire_sum;

  assign wire_sum = {1'b0, wire_backlog} + {1'b0, wire_cycles}
                    + ((wire_backlog == '0) ? {1'b0, START_CYCLES} : '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      wire_backlog   <= '0;
      wire_near_free <= 1'b0;
    end else begin
      if (tx_underrun && (wire_backlog[11:5] != '0
                          || (wire_backlog[4] && (wire_backlog[3] || (wire_backlog[2] && wire_backlog[1:0] != '0)))))
        wire_backlog <= BACKLOG_WIDTH'(20);
      else if (issue && (copy_cut ? issue_index == 9'd2 : issue_last))
        wire_backlog <= wire_sum[BACKLOG_WIDTH] ? '1 : wire_sum[BACKLOG_WIDTH-1:0];
      else if (wire_backlog != '0) wire_backlog <= wire_backlog - BACKLOG_WIDTH'(1);
      wire_near_free <= wire_backlog <= BACKLOG_WIDTH'(word_index) + COPY_LEAD;
    end
  end

  // Blame an underrun on the chunk of the last cut-through frame sent
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count   <= '0;
      settle_busy    <= 1'b0;
      cut_sent       <= 1'b0;
      underrun_seen  <= 1'b0;
      underrun_chunk <= '0;
      sent_cut_chunk <= '0;
    end else begin
      cut_sent <= copy_free && copy_cut;
      if (cut_sent) settle_count <= SETTLE_CYCLES;
      else if (settle_count != 6'd0) settle_count <= settle_count - 6'd1;
      settle_busy <= cut_sent || settle_count > 6'd1;
      if (take_result && next_cut) sent_cut_chunk <= frame_chunk[copy_select];
      if (tx_underrun) begin
        underrun_seen  <= 1'b1;
        underrun_chunk <= sent_cut_chunk;
      end else if (take_result && next_override) begin
        underrun_seen <= 1'b0;
      end
    end
  end

  // Report each chunk as its trailer frame leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_done    <= 1'b0;
      chunk_aborted <= 1'b0;
      abort_reason  <= '0;
      abort_chunk   <= '0;
    end else begin
      chunk_done    <= take_result && frame_end[copy_select] && !next_override
                       && frame_status[copy_select] == STATUS_OK;
      chunk_aborted <= take_result && frame_end[copy_select]
                       && (next_override || frame_status[copy_select] != STATUS_OK);
      if (take_result && frame_end[copy_select]) begin
        abort_reason <= next_override ? ABORT_TX_UNDERRUN : frame_status[copy_select];
        abort_chunk  <= frame_chunk[copy_select];
      end
    end
  end

endmodule
