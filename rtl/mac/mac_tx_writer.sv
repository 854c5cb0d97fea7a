// TX FIFO write side

module mac_tx_writer
  import dpf_pkg::*;
  import mac_pkg::*;
#(
  parameter int DEPTH = 512,
  parameter int START_WORDS = 4,
  localparam int AW = $clog2(DEPTH)
) (
  input  logic          clk,
  input  logic          rst,

  input  logic [35:0]   word,
  input  logic          push,
  output logic          space,
  output logic          frame_taken,

  output logic          write_en,
  output logic [AW-1:0] write_addr,
  output logic [35:0]   write_data,
  output logic [AW:0]   commit_gray,
  input  logic [AW:0]   read_gray
);

  logic [AW:0] write_ptr;
  logic [AW:0] frame_ptr;
  logic [AW:0] publish_ptr;
  logic [AW:0] read_ptr;
  logic        in_frame;

  mac_gray_sync #(.WIDTH(AW + 1)) read_sync (
    .clk    (clk),
    .rst    (rst),
    .gray   (read_gray),
    .binary (read_ptr)
  );

  // Registered space flag, so that the framer's pop does not wait for the pointer
  // subtraction. It is a cycle old, so it is set only where the count was at most
  // DEPTH - 2 a cycle earlier, and with at most one push since, the count is at most
  // DEPTH - 1 when the push that it allows comes.
  logic [AW:0] used;
  assign used = write_ptr - read_ptr;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) space <= 1'b0;
    else     space <= used < (AW + 1)'(DEPTH - 1);
  end

  // Classify the word
  logic is_start, is_end, is_error;
  assign is_start = word[35:33] == WORD_START;
  assign is_end   = word[35];
  assign is_error = word[35:33] == WORD_ERROR;

  // Write every word of a frame, its error word too, and drop words outside a frame
  assign write_en    = push && (is_start || in_frame);
  assign write_addr  = write_ptr[AW-1:0];
  assign write_data  = word;
  assign frame_taken = push && is_start;

  // Hold a frame's first words back until START_WORDS of it are written or it
  // has ended, so that MAC TX, which starts on the first word it sees, has
  // words in hand behind the start word
  localparam int COUNT_BITS = $clog2(START_WORDS + 1);
  logic [COUNT_BITS-1:0] frame_words;
  logic                  hold;
  logic [AW:0]           limit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_ptr   <= '0;
      frame_ptr   <= '0;
      in_frame    <= 1'b0;
      frame_words <= '0;
      hold        <= 1'b0;
    end else if (write_en) begin
      write_ptr <= write_ptr + 1'b1;
      in_frame  <= !is_end && !is_error;
      if (is_start) begin
        frame_ptr   <= write_ptr;
        frame_words <= COUNT_BITS'(1);
        hold        <= !is_end && START_WORDS > 1;
      end else begin
        if (frame_words != COUNT_BITS'(START_WORDS)) frame_words <= frame_words + 1'b1;
        hold <= hold && !is_end && !is_error && frame_words < COUNT_BITS'(START_WORDS - 1);
      end
    end
  end

  assign limit = hold ? frame_ptr : write_ptr;

  // Publish words one per cycle so the Gray pointer changes one bit at a time
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      publish_ptr <= '0;
      commit_gray <= '0;
    end else if (publish_ptr != limit) begin
      publish_ptr <= publish_ptr + 1'b1;
      commit_gray <= (AW + 1)'(binary_to_gray(12'((AW + 1)'(publish_ptr + 1'b1))));
    end
  end

endmodule
