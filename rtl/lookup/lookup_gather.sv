// Bitmap gather

module lookup_gather
  import dpf_pkg::*;
  import lookup_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst,

  input  token_t            token,
  input  logic              token_valid,
  input  logic [1:0]        unpack_inflight,

  input  logic [16:0]       front_entries,
  input  logic [3:0]        front_layout,
  input  logic [63:0]       front_low,
  input  logic              front_null,
  output logic [15:0][12:0] lookup_address,
  input  logic [15:0]       block_bit,

  output logic              space_ok,
  output logic              gather_empty,
  output logic              chunk_aborted,
  output logic [15:0]       chunk_number,
  output logic              chunk_free,
  output logic              retire,

  output sel_item_t         sel_item,
  output logic              sel_valid,
  input  logic              sel_ready
);

  localparam int CW = $clog2(DEPTH + 1);
  localparam int PW = $clog2(DEPTH);

  logic        sticky;
  logic [3:0]  sticky_reason;
  logic [31:0] run_rows_left;
  logic [31:0] level_rows_left;

  // The high run code bits are only needed for the range check before this stage
  logic              x3_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  token_t            x3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]       x3_above;
  logic              x3_zero;

  logic              x4_valid;
  logic [2:0]        x4_kind;
  logic [15:0]       x4_mask;
  logic [4:0]        x4_count;
  logic              x4_nullable;
  logic [31:0]       x4_value;
  logic [3:0]        x4_status;
  logic              x4_runs;
  logic              x4_low;
  logic [15:0][2:0]  x4_partition;
  logic [15:0]       x4_block;
  logic [15:0]       x4_low_bit;

  // Address the bitmap with the low code bits of every slot
  for (genvar s = 0; s < 16; s++) begin : address
    assign lookup_address[s] = token.code[s][12:0];
  end

  // Check every slot against the front dictionary size. Slot s holds codes of at most
  // 32 / (s + 1) bits, so slots 2 and up compare only that many bits.
  logic [15:0] above;
  assign above[0] = {token.code_high, token.code[0]} >= {4'd0, front_entries};
  assign above[1] = {5'd0, token.code[1]} >= {4'd0, front_entries};
  for (genvar s = 2; s < 16; s++) begin : range
    localparam int BITS = (32 / (s + 1) < 16) ? 32 / (s + 1) : 16;
    assign above[s] = front_entries[16:BITS] == '0 && token.code[s][BITS-1:0] >= front_entries[BITS-1:0];
  end

  // Register the lookup stage while the blocks read
  always_ff @(posedge clk) begin
    if (rst) x3_valid <= 1'b0;
    else     x3_valid <= token_valid;
    x3       <= token;
    x3_above <= above;
    x3_zero  <= token.value == 32'd0;
  end

  // Trim a group at its first code out of range
  logic [15:0] bad;
  logic [15:0] bad_before;
  always_comb begin
    logic smear;
    bad   = x3.mask & x3_above;
    smear = 1'b0;
    for (int s = 0; s < 16; s++) begin
      smear = smear | bad[s];
      bad_before[s] = smear;
    end
  end

  // Take rows off the page's counts, one subtractor each, the borrow marking an overrun
  // A level token takes its value off the non-null count where it counts non-null rows
  // (low set), and off the row count unless it is a group's next levels.
  wire        level_rows = x3.runs || x3.code_high == 5'd0;
  wire [32:0] run_after  = {1'b0, run_rows_left} - {1'b0, x3.value};
  wire [32:0] rows_after = {1'b0, level_rows_left} - {1'b0, x3.value};
  wire        run_over   = run_after[32];

  // Decide what the token does to the chunk
  logic        pass;
  logic [2:0]  pass_kind;
  logic [15:0] pass_mask;
  logic [3:0]  pass_status;
  logic        set_abort;
  logic [3:0]  abort_reason;

  always_comb begin
    pass         = 1'b0;
    pass_kind    = SEL_BITS;
    pass_mask    = x3.mask;
    pass_status  = 4'd0;
    set_abort    = 1'b0;
    abort_reason = ABORT_MALFORMED;
    if (x3_valid) begin
      case (x3.kind)
        TOKEN_BEGIN: begin
          pass      = 1'b1;
          pass_kind = SEL_CHUNK_BEGIN;
        end
        TOKEN_PAGE: begin
          pass      = !sticky;
          pass_kind = SEL_PAGE;
        end
        TOKEN_BITS: begin
          pass_mask    = x3.mask & ~bad_before;
          pass         = !sticky && pass_mask[0];
          pass_kind    = SEL_BITS;
          set_abort    = |bad;
          abort_reason = ABORT_CODE_RANGE;
        end
        TOKEN_RUN: begin
          pass_kind = SEL_RUN;
          if (x3_zero || run_over) begin
            set_abort    = 1'b1;
            abort_reason = ABORT_MALFORMED;
          end else if (x3_above[0]) begin
            set_abort    = 1'b1;
            abort_reason = ABORT_CODE_RANGE;
          end else begin
            pass = !sticky;
          end
        end
        TOKEN_ABORT: begin
          set_abort    = 1'b1;
          abort_reason = x3.status;
        end
        TOKEN_PAGE_END: begin
          set_abort    = run_rows_left != 32'd0 || (x3.nullable && level_rows_left != 32'd0);
          abort_reason = ABORT_MALFORMED;
        end
        TOKEN_LEVEL: begin
          pass_kind    = SEL_LEVEL;
          set_abort    = (x3.low && run_over) || (level_rows && rows_after[32]);
          abort_reason = ABORT_MALFORMED;
          pass         = !sticky && !set_abort;
        end
        TOKEN_COUNT: begin
          pass = 1'b0;
        end
        default: begin
          pass      = 1'b1;
          pass_kind = SEL_CHUNK_END;
          if (x3.status != 4'd0)             pass_status = x3.status;
          else if (x3.buffer_status != 4'd0) pass_status = x3.buffer_status;
          else if (sticky)                   pass_status = sticky_reason;
        end
      endcase
    end
  end

  wire chunk_end = x3_valid && x3.kind == TOKEN_END;
  assign chunk_free    = chunk_end && x3.has_buffer;
  assign chunk_aborted = sticky;

  // Keep the first abort reason of the chunk
  always_ff @(posedge clk) begin
    if (rst || chunk_end) begin
      sticky        <= 1'b0;
      sticky_reason <= 4'd0;
    end else if (set_abort && !sticky) begin
      sticky        <= 1'b1;
      sticky_reason <= abort_reason;
    end
  end

  always_ff @(posedge clk) begin
    if (x3_valid && (x3.kind == TOKEN_PAGE || x3.kind == TOKEN_COUNT)) run_rows_left <= x3.value;
    else if (x3_valid && (x3.kind == TOKEN_RUN || (x3.kind == TOKEN_LEVEL && x3.low))) run_rows_left <= run_after[31:0];
    if (x3_valid && x3.kind == TOKEN_PAGE) level_rows_left <= x3.value;
    else if (x3_valid && x3.kind == TOKEN_LEVEL && level_rows) level_rows_left <= rows_after[31:0];
  end

  always_ff @(posedge clk) begin
    if (x3_valid && x3.kind == TOKEN_BEGIN) chunk_number <= x3.value[15:0];
  end

  always_ff @(posedge clk) begin
    if (rst) retire <= 1'b0;
    else     retire <= chunk_end;
  end

  // Capture the block outputs and read the low-code register
  always_ff @(posedge clk) begin
    if (rst) x4_valid <= 1'b0;
    else     x4_valid <= pass;
    x4_kind   <= pass_kind;
    x4_mask   <= pass_mask;
    x4_count  <= x3.code_high;
    x4_nullable <= x3.nullable;
    x4_value  <= x3.value;
    x4_status <= pass_status;
    x4_runs   <= x3.runs;
    x4_low    <= x3.low;
    x4_block  <= block_bit;
  end

  for (genvar s = 0; s < 16; s++) begin : slot
    always_ff @(posedge clk) begin
      x4_partition[s] <= x3.code[s][15:13];
      x4_low_bit[s]   <= front_low[x3.code[s][5:0]];
    end
  end

  // Pick each slot's replica from its partition
  logic [15:0] slot_bit;
  for (genvar s = 0; s < 16; s++) begin : replica
    wire [2:0] part = x4_partition[s];
    always_comb begin
      slot_bit[s] = 1'b0;
      if (x4_low) begin
        slot_bit[s] = x4_low_bit[s];
      end else if (front_layout[LAYOUT_R16]) begin
        slot_bit[s] = x4_block[s];
      end else if (front_layout[LAYOUT_R8]) begin
        if (s < 8) slot_bit[s] = x4_block[(int'(part[0]) * 8 + s) % 16];
      end else if (front_layout[LAYOUT_R4]) begin
        if (s < 4) slot_bit[s] = x4_block[(int'(part[1:0]) * 4 + s) % 16];
      end else begin
        if (s < 2) slot_bit[s] = x4_block[(int'(part) * 2 + s) % 16];
      end
    end
  end

  logic [4:0] slot_count;
  always_comb begin
    slot_count = 5'd0;
    for (int s = 0; s < 16; s++) if (x4_mask[s]) slot_count = 5'(s + 1);
  end

  // Form the selection item
  sel_item_t item;
  always_comb begin
    item         = '0;
    item.kind    = x4_kind;
    item.runs    = x4_runs;
    item.status  = x4_status;
    item.value   = x4_value;
    if (x4_kind == SEL_BITS) begin
      item.count = slot_count;
      item.bits  = slot_bit & x4_mask;
      item.value = 32'd0;
    end
    if (x4_kind == SEL_RUN) item.run_bit = slot_bit[0];
    if (x4_kind == SEL_PAGE) begin
      item.count   = x4_count;
      item.bits    = {15'd0, x4_nullable};
      item.run_bit = front_null;
    end
    if (x4_kind == SEL_LEVEL) begin
      item.count   = x4_runs ? 5'd0 : x4_count;
      item.bits    = x4_mask;
      item.run_bit = x4_runs && x4_count[0];
    end
    if (x4_kind != SEL_PAGE && x4_kind != SEL_LEVEL) item.runs = 1'b0;
  end

  // Queue items for the encoder
  sel_item_t        queue [DEPTH];
  logic [PW-1:0]    write_ptr, read_ptr;
  logic [CW-1:0]    queued;
  wire              pop = sel_valid && sel_ready;

  always_ff @(posedge clk) begin
    if (x4_valid) queue[write_ptr] <= item;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      queued    <= '0;
    end else begin
      if (x4_valid) write_ptr <= write_ptr + 1'b1;
      if (pop) read_ptr <= read_ptr + 1'b1;
      queued <= queued + CW'(x4_valid) - CW'(pop);
    end
  end

  assign sel_valid = queued != '0;
  assign sel_item  = queue[read_ptr];

  // Reserve room for every token in flight before the unpacker issues another
  wire [CW+1:0] committed = (CW + 2)'(queued) + (CW + 2)'(unpack_inflight)
                          + (CW + 2)'(x3_valid) + (CW + 2)'(x4_valid);
  always_ff @(posedge clk) begin
    if (rst) space_ok <= 1'b0;
    else     space_ok <= committed <= (CW + 2)'(DEPTH - 2);
  end

  assign gather_empty = !x3_valid && !x4_valid;

endmodule
