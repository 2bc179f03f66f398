// SRAM response reader
module sram_response_reader #(
  parameter int BURST     = 10,
  parameter int TAG_INDEX = 4
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               bridge_reset,

  input  logic [9:0]         frames,
  output logic [8:0]         read_addr,
  input  logic [64:0]        read_data,
  output logic [9:0]         free_count,

  input  logic [TAG_INDEX:0] outstanding,
  output logic               frame_done,

  output logic               response_valid,
  input  logic               response_ready,
  output logic [63:0]        response_data,
  output logic               response_last,
  output logic               response_bad
);

  localparam int DEPTH      = 4;
  localparam int STEP_WIDTH = $clog2(BURST + 1);

  // Bursts answered or dropped, with the word where the next one starts, and bursts still owed to
  // reads accepted before the last core reset. They survive a core reset, like the FIFO pointers.
  logic [9:0]         frames_freed;
  logic [8:0]         freed_word;
  logic [TAG_INDEX:0] stale;

  logic [9:0]  frames_fetched;
  logic [8:0]  fetched_word;
  logic [STEP_WIDTH-1:0] step;
  logic [1:0]  pending;
  logic [1:0]  pending_flag;
  logic [1:0]  pending_last;
  logic        burst_bad;

  logic [63:0] buffer_data [DEPTH];
  logic [DEPTH-1:0] buffer_last;
  logic [DEPTH-1:0] buffer_bad;
  logic [1:0]  buffer_head;
  logic [1:0]  buffer_tail;
  logic [2:0]  buffer_count;
  logic [2:0]  in_flight;

  logic        issue;
  logic        discard;
  logic        push;
  logic        pop;
  logic        delivered;

  // Read the burst's last word first for its error flag, then every word in order
  assign in_flight = 3'(pending[0]) + 3'(pending[1]);
  assign issue     = !reset && stale == '0 && frames != frames_fetched && buffer_count + in_flight < 3'(DEPTH);
  assign read_addr = fetched_word + (step == '0 ? 9'(BURST - 1) : 9'(step - 1'b1));

  // Drop bursts of reads that were accepted before a core reset
  assign discard = !reset && stale != '0 && frames != frames_freed;

  assign push      = pending[1] && !pending_flag[1];
  assign pop       = response_valid && response_ready;
  assign delivered = pop && buffer_last[buffer_head];

  assign frame_done = delivered || discard;
  assign free_count = frame_done ? 10'(BURST) : 10'd0;

  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      frames_freed <= '0;
      freed_word   <= '0;
      stale        <= '0;
    end else if (reset) begin
      stale <= outstanding;
    end else begin
      if (frame_done) begin
        frames_freed <= frames_freed + 1'b1;
        freed_word   <= freed_word + 9'(BURST);
      end
      if (discard) stale <= stale - 1'b1;
    end
  end

  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      frames_fetched <= '0;
      fetched_word   <= '0;
      step           <= '0;
      pending        <= '0;
      pending_flag   <= '0;
      pending_last   <= '0;
      burst_bad      <= 1'b0;
    end else if (reset) begin
      frames_fetched <= frames_freed;
      fetched_word   <= freed_word;
      step           <= '0;
      pending        <= '0;
      burst_bad      <= 1'b0;
    end else begin
      pending      <= {pending[0], issue};
      pending_flag <= {pending_flag[0], step == '0};
      pending_last <= {pending_last[0], step == STEP_WIDTH'(BURST)};

      if (discard) begin
        frames_fetched <= frames_fetched + 1'b1;
        fetched_word   <= fetched_word + 9'(BURST);
      end else if (issue) begin
        if (step == STEP_WIDTH'(BURST)) begin
          step           <= '0;
          frames_fetched <= frames_fetched + 1'b1;
          fetched_word   <= fetched_word + 9'(BURST);
        end else begin
          step <= step + 1'b1;
        end
      end

      if (pending[1] && pending_flag[1]) burst_bad <= read_data[64];
    end
  end

  // Output buffer, sized for the two-cycle read of the FIFO. The flags have a reset, so that they
  // are never unknown while no response is offered.
  always_ff @(posedge clk) begin
    if (push) buffer_data[buffer_tail] <= read_data[63:0];
  end

  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      buffer_last  <= '0;
      buffer_bad   <= '0;
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
    end else if (reset) begin
      buffer_head  <= '0;
      buffer_tail  <= '0;
      buffer_count <= '0;
    end else begin
      if (push) begin
        buffer_last[buffer_tail] <= pending_last[1];
        buffer_bad[buffer_tail]  <= burst_bad;
        buffer_tail              <= buffer_tail + 1'b1;
      end
      if (pop) buffer_head <= buffer_head + 1'b1;
      buffer_count <= buffer_count + 3'(push) - 3'(pop);
    end
  end

  assign response_valid = !reset && buffer_count != '0;
  assign response_data  = buffer_data[buffer_head];
  assign response_last  = buffer_last[buffer_head];
  assign response_bad   = buffer_bad[buffer_head];

endmodule
