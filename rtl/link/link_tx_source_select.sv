// New-frame source of the sender
module link_tx_source_select (
  input  logic        clk,
  input  logic        reset,

  output logic        source_ready,
  output logic        source_pool,
  input  logic        source_active,
  input  logic [4:0]  source_word,
  output logic [31:0] source_data,
  input  logic        source_done,
  input  logic        source_done_long,

  input  logic        read_waiting,
  output logic [4:0]  read_word,
  input  logic [31:0] read_data,
  output logic        read_done,

  input  logic        queue_ready,
  input  logic        queue_pool,
  output logic        queue_active,
  output logic [4:0]  queue_word,
  input  logic [31:0] queue_data,
  output logic        queue_done,
  output logic        queue_done_long,

  output logic        read_frame_waiting
);

  // Offer the read crossing's head ahead of the queues. Reads and flushes go on pool 0.
  assign source_ready       = read_waiting || queue_ready;
  assign source_pool        = !read_waiting && queue_pool;
  assign read_frame_waiting = read_waiting;

  // Keep the source of a frame while the sender reads it. The choice follows the offer while
  // the sender is idle, so a frame starts on the source it was offered, and it still names
  // that source in the cycle of source_done.
  logic       from_read, word_from_read;
  logic [1:0] data_from_read;

  assign word_from_read = source_active ? from_read : read_waiting;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      from_read      <= 1'b0;
      data_from_read <= '0;
    end else begin
      if (!source_active) from_read <= read_waiting;
      data_from_read <= {data_from_read[0], word_from_read};
    end
  end

  // Both sources answer a word two cycles after its address
  assign read_word    = source_word;
  assign queue_word   = source_word;
  assign queue_active = source_active;
  assign source_data  = data_from_read[1] ? read_data : queue_data;

  // Free the frame in its own source
  assign read_done       = source_done && from_read;
  assign queue_done      = source_done && !from_read;
  assign queue_done_long = source_done_long;

endmodule
