// MAC transmit and TX FIFO read side

module mac_tx
  import dpf_pkg::*;
  import mac_pkg::*;
#(
  parameter int DEPTH = 512,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          stop,
  input  logic          order_request,

  input  logic [AW:0]   commit_gray,
  output logic [AW:0]   read_gray,
  output logic [AW-1:0] read_addr,
  input  logic [35:0]   read_data,

  output logic [7:0]    tx_data,
  output logic          tx_en,
  output logic          order,
  output logic          idle,
  output logic          frame_sent,
  output logic          frame_cut,
  output logic          underrun
);

  localparam int MIN_DATA = 60;
  localparam int GAP = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP_WAIT, DISCARD} state_t;

  state_t      state;
  logic [AW:0] commit_ptr;
  logic [AW:0] read_ptr;
  logic        fetch_pending;
  logic [35:0] next_word;
  logic        next_valid;
  logic        unused_bit;
  logic [31:0] current;
  logic [1:0]  last_index;
  logic        current_end;
  logic [1:0]  index;
  logic [3:0]  count;
  logic [5:0]  data_bytes;
  logic [31:0] crc;
  logic        invert;
  logic        discard_after;

  mac_gray_sync #(.WIDTH(AW + 1)) commit_sync (
    .clk    (clk),
    .rst    (rst),
    .gray   (commit_gray),
    .binary (commit_ptr)
  );

  assign unused_bit = next_word[32];

  // Classify the word waiting in the prefetch register
  logic next_start, next_error, next_data;
  assign next_start = next_valid && next_word[35:33] == WORD_START;
  assign next_error = next_valid && next_word[35:33] == WORD_ERROR;
  assign next_data  = next_valid && (next_word[35] || next_word[35:33] == WORD_MIDDLE);

  logic available;
  assign available = commit_ptr != read_ptr;
  assign idle      = state == IDLE;

  // Decide at the last byte of a word what follows it: the next data word, an
  // inverted FCS on an error word or a new start word, or an underrun
  logic word_done, load, cut, cut_underrun;
  assign word_done    = state == DATA && !stop && index == last_index && !current_end;
  assign load         = (state == PREAMBLE && count == 4'd7 && !stop) || (word_done && next_data);
  assign cut          = word_done && !next_data;
  assign cut_underrun = word_done && !next_valid;

  // Keep one word ready. A stray word outside a frame, an error word and the
  // words discarded after an underrun are taken here as well.
  logic consume, read_en;
  assign consume = load
                || (word_done && next_error)
                || (state == IDLE && next_valid && !next_start)
                || (state == DISCARD && !stop && next_valid && !next_start);
  assign read_en = available && !stop && !fetch_pending && (!next_valid || consume);

  // Read the RAM every cycle at the pointer register, so the path to the block RAM in the lane
  // region has a flop at each end and no logic. Only a read that read_en asks for is taken.
  assign read_addr = read_ptr[AW-1:0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_ptr      <= '0;
      read_gray     <= '0;
      fetch_pending <= 1'b0;
      next_word     <= '0;
      next_valid    <= 1'b0;
    end else begin
      fetch_pending <= read_en;
      if (read_en) begin
        read_ptr  <= read_ptr + 1'b1;
        read_gray <= (AW + 1)'(binary_to_gray(12'((AW + 1)'(read_ptr + 1'b1))));
      end
      if (fetch_pending) begin
        next_word  <= read_data;
        next_valid <= 1'b1;
      end else if (consume) begin
        next_valid <= 1'b0;
      end
    end
  end

  logic [7:0]  data_byte;
  logic [7:0]  fcs_byte;
  logic [31:0] crc_next;
  assign data_byte = current[index * 8 +: 8];
  assign fcs_byte  = crc[count[1:0] * 8 +: 8] ^ {8{!invert}};

  always_comb begin
    crc_next = crc;
    if (state == DATA) crc_next = crc32_byte(crc, data_byte);
    else if (state == PAD) crc_next = crc32_byte(crc, 8'h00);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= IDLE;
      current       <= '0;
      last_index    <= '0;
      current_end   <= 1'b0;
      index         <= '0;
      count         <= '0;
      data_bytes    <= '0;
      crc           <= '1;
      invert        <= 1'b0;
      discard_after <= 1'b0;
      order         <= 1'b0;
      tx_data       <= '0;
      tx_en         <= 1'b0;
      frame_sent    <= 1'b0;
      frame_cut     <= 1'b0;
      underrun      <= 1'b0;
    end else begin
      frame_sent <= 1'b0;
      frame_cut  <= 1'b0;
      underrun   <= cut_underrun;

      // Take the next word into the byte shifter
      if (load) begin
        current     <= next_word[31:0];
        current_end <= next_word[35];
        last_index  <= next_word[35] ? next_word[34:33] : 2'd3;
        index       <= '0;
      end

      case (state)
        // Take the edge order at frame start, since the register may change at any time. A
        // new order swaps TXC's halves and so stretches one TXC phase, which can cost the PHY
        // one sampling edge of the gap, so a frame in a new order waits one more byte time.
        IDLE: begin
          tx_en         <= 1'b0;
          count         <= '0;
          invert        <= 1'b0;
          discard_after <= 1'b0;
          if (next_start && !stop) begin
            order <= order_request;
            if (order_request == order) state <= PREAMBLE;
          end
        end

        // Send seven preamble bytes and the SFD, or give up quietly when stopped
        PREAMBLE: begin
          crc        <= '1;
          data_bytes <= '0;
          if (stop) begin
            tx_en <= 1'b0;
            count <= '0;
            state <= GAP_WAIT;
          end else begin
            tx_en   <= 1'b1;
            tx_data <= (count == 4'd7) ? 8'hD5 : 8'h55;
            count   <= count + 1'b1;
            if (count == 4'd7) state <= DATA;
          end
        end

        DATA, PAD: begin
          if (stop) begin
            // End a frame cut off by a reset with the inverted FCS so the receiver drops it
            tx_en   <= 1'b1;
            tx_data <= crc[7:0];
            invert  <= 1'b1;
            count   <= 4'd1;
            state   <= FCS;
          end else begin
            tx_en   <= 1'b1;
            tx_data <= (state == DATA) ? data_byte : 8'h00;
            crc     <= crc_next;
            if (data_bytes != 6'(MIN_DATA)) data_bytes <= data_bytes + 1'b1;
            if (state == DATA && index != last_index) index <= index + 1'b1;
            if (cut) begin
              // End the frame after this byte with the inverted FCS, and after an
              // underrun drop the rest of its words as they arrive
              invert        <= 1'b1;
              discard_after <= cut_underrun;
              count         <= '0;
              state         <= FCS;
            end else if (state == PAD || (index == last_index && current_end)) begin
              count <= '0;
              if (data_bytes >= 6'(MIN_DATA - 1)) state <= FCS;
              else state <= PAD;
            end
          end
        end

        FCS: begin
          tx_en   <= 1'b1;
          tx_data <= fcs_byte;
          count   <= count + 1'b1;
          if (count == 4'd3) begin
            frame_sent <= !invert;
            frame_cut  <= invert;
            count      <= '0;
            if (discard_after) state <= DISCARD;
            else state <= GAP_WAIT;
          end
        end

        // Drop words up to the cut frame's end word, and keep a start word for the next frame
        DISCARD: begin
          tx_en <= 1'b0;
          count <= '0;
          if (stop || next_start || (next_valid && (next_word[35] || next_error))) state <= GAP_WAIT;
        end

        // Leave the gap one byte short here, because IDLE takes the last byte time of it
        GAP_WAIT: begin
          tx_en <= 1'b0;
          count <= count + 1'b1;
          if (count == 4'(GAP - 2)) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
