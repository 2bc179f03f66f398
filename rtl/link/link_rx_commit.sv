// Receive commit: sequence check, copy into the receive queues, ACK and NAK requests
module link_rx_commit #(
  parameter int KIND   = 0,
  parameter int QUEUES = 3
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             gate,

  // link restart: frames are dropped unanswered until the far end answers, and a SYNC word
  // sets the expected sequence
  input  logic             hold_frames,
  input  logic             resync,
  input  logic [7:0]       resync_seq,

  input  logic             frame_ready,
  input  logic             frame_buffer,
  input  logic [7:0]       frame_seq,
  input  logic [3:0]       frame_type,
  input  logic             frame_port,
  input  logic             frame_checked,
  input  logic             frame_good,
  output logic             frame_take,
  input  logic             frame_lost,
  input  logic             nak_now,

  output logic [5:0]       buffer_read_addr,
  input  logic [31:0]      buffer_read_data,

  input  logic [QUEUES-1:0][9:0] queue_free,
  output logic [QUEUES-1:0]      queue_write,
  output logic [35:0]      queue_data,
  output logic             queue_last,

  output logic [7:0]       ack_seq,
  output logic [2:0]       ack_count,
  output logic [7:0]       nak_seq,
  output logic [2:0]       nak_count,

  output logic             copy_start,
  output logic [3:0]       copy_type,
  output logic             copy_port,

  output logic             count_committed,
  output logic             count_crc_error,
  output logic             count_nak,
  output logic             count_duplicate,
  output logic             count_gap,
  output logic             count_queue_full,
  output logic             count_unknown
);

  import bridge_pkg::*;
  import link_base_pkg::*;

  localparam int QUEUE_BITS = $clog2(QUEUES);

  typedef enum logic [2:0] {COPY, DROP_UNKNOWN, DUPLICATE, BAD, GAP, FULL, QUIET} action_t;

  logic [7:0] expected;
  logic [7:0] last_committed;

  // Queue of a message type on this kind of link
  logic       known;
  logic [1:0] queue;

  always_comb begin
    known = 1'b1;
    queue = 2'd0;
    if (KIND == 0) begin
      case (frame_type)
        MSG_READ, MSG_FLUSH, MSG_WRITE: queue = {1'b0, frame_port};
        MSG_FENCE, MSG_FRONTIER_SET:    queue = 2'd2;
        default:                        known = 1'b0;
      endcase
    end else begin
      case (frame_type)
        MSG_WRITE_ACK:                  queue = 2'd0;
        MSG_READ_RESP, MSG_FLUSH_DONE:  queue = 2'd1;
        default:                        known = 1'b0;
      endcase
    end
  end

  // Decide two cycles ahead: the head frame and its distance behind the expected sequence are
  // registered first, then the action. Each action blocks the next for two cycles, so neither
  // register is stale when used. The CRC result arrives last and is applied as the frame is taken.
  action_t    action_q, action;
  logic       decided_q, long_q;
  logic [1:0] queue_q;
  logic [7:0] seq_q;
  logic       head_valid, head_known, head_long, head_room;
  logic [1:0] head_queue;
  logic [7:0] head_seq, head_behind;
  logic       room;

  logic [QUEUES-1:0] room_short, room_long;

  assign room = is_long(frame_type) ? room_long[QUEUE_BITS'(queue)] : room_short[QUEUE_BITS'(queue)];

  // Room in each queue, with eight words of margin for the copy still in flight
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      room_short <= '0;
      room_long  <= '0;
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        room_short[q] <= queue_free[q] >= 10'(SHORT_WORDS + 8);
        room_long[q]  <= queue_free[q] >= 10'(LONG_WORDS + 8);
      end
    end
  end

  // Copy one word a cycle; the buffer read takes two cycles
  logic       copying;
  logic [1:0] recent;
  logic [4:0] copy_index, copy_last;
  logic       copy_buffer;
  logic [1:0] copy_queue;
  logic [7:0] copy_seq;
  logic       copy_long;
  logic       act;

  assign act        = decided_q && recent == '0 && !copying && !gate && frame_ready && frame_checked;
  assign action     = hold_frames ? QUIET : (frame_good ? action_q : BAD);
  assign frame_take = act;

  logic [1:0] pipe_valid, pipe_last, pipe_write, pipe_long;
  logic [1:0][1:0] pipe_queue;
  logic [1:0][7:0] pipe_seq;
  logic       commit_event, reack, nak_request;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      head_valid  <= 1'b0;
      head_known  <= 1'b0;
      head_long   <= 1'b0;
      head_room   <= 1'b0;
      head_queue  <= '0;
      head_seq    <= '0;
      head_behind <= '0;
      decided_q   <= 1'b0;
      action_q    <= BAD;
      long_q      <= 1'b0;
      queue_q     <= '0;
      seq_q       <= '0;
    end else begin
      head_valid  <= frame_ready && !act;
      head_known  <= known;
      head_long   <= is_long(frame_type);
      head_room   <= room;
      head_queue  <= queue;
      head_seq    <= frame_seq;
      head_behind <= expected - frame_seq;

      decided_q <= head_valid && !act;
      long_q    <= head_long;
      queue_q   <= head_queue;
      seq_q     <= head_seq;
      if (head_behind == 8'd0)                             action_q <= !head_known ? DROP_UNKNOWN : (head_room ? COPY : FULL);
      else if (head_behind >= 8'd1 && head_behind <= 8'd128) action_q <= DUPLICATE;
      else                                                 action_q <= GAP;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      expected    <= '0;
      recent      <= '0;
      copying     <= 1'b0;
      copy_index  <= '0;
      copy_last   <= '0;
      copy_buffer <= 1'b0;
      copy_queue  <= '0;
      copy_seq    <= '0;
      copy_long   <= 1'b0;
      pipe_valid  <= '0;
      pipe_last   <= '0;
      pipe_write  <= '0;
      pipe_long   <= '0;
      pipe_queue  <= '0;
      pipe_seq    <= '0;
    end else begin
      recent <= act ? 2'd2 : (recent != '0 ? recent - 1'b1 : recent);

      // A new expected sequence holds the next action until the decision registers have seen it
      if (resync) begin
        expected <= resync_seq;
        recent   <= 2'd3;
      end else if (act && (action == COPY || action == DROP_UNKNOWN)) begin
        expected <= expected + 1'b1;
      end

      if (act && action == COPY) begin
        copying     <= 1'b1;
        copy_index  <= '0;
        copy_last   <= long_q ? 5'(LONG_WORDS - 1) : 5'(SHORT_WORDS - 1);
        copy_buffer <= frame_buffer;
        copy_queue  <= queue_q;
        copy_seq    <= seq_q;
        copy_long   <= long_q;
      end else if (copying) begin
        copy_index <= copy_index + 1'b1;
        if (copy_index == copy_last) copying <= 1'b0;
      end

      // An unknown type goes down the same pipe without a write, so its ACK stays in order
      pipe_valid[0] <= copying || (act && action == DROP_UNKNOWN);
      pipe_write[0] <= copying;
      pipe_last[0]  <= copying ? copy_index == copy_last : 1'b1;
      pipe_long[0]  <= copy_long;
      pipe_queue[0] <= copy_queue;
      pipe_seq[0]   <= copying ? copy_seq : seq_q;
      pipe_valid[1] <= pipe_valid[0];
      pipe_write[1] <= pipe_write[0];
      pipe_last[1]  <= pipe_last[0];
      pipe_long[1]  <= pipe_long[0];
      pipe_queue[1] <= pipe_queue[0];
      pipe_seq[1]   <= pipe_seq[0];
    end
  end

  assign buffer_read_addr = {copy_buffer, copy_index};

  always_comb begin
    queue_write = '0;
    if (pipe_valid[1] && pipe_write[1]) queue_write[QUEUE_BITS'(pipe_queue[1])] = 1'b1;
  end

  assign queue_data   = {2'b00, pipe_long[1], pipe_last[1], buffer_read_data};
  assign queue_last   = pipe_last[1];
  assign commit_event = pipe_valid[1] && pipe_last[1];
  assign reack        = act && action == DUPLICATE;
  assign nak_request  = ((act && (action == BAD || action == GAP || action == FULL)) || frame_lost || nak_now) &&
                        !hold_frames;
  assign copy_start   = act && action == COPY;
  assign copy_type    = frame_type;
  assign copy_port    = frame_port;

  // ACK the last committed frame; NAK once, then at most every 1,024 cycles until it arrives.
  // Each request advances a count of three bits, which the transmit side compares with the count
  // it last served: a toggle would lose two requests that meet between two handshakes.
  // The NAK is handled a cycle after its cause, with the expected sequence of that time.
  logic       nak_outstanding;
  logic [9:0] nak_timer;
  logic       nak_send, nak_request_q, advanced_q;

  assign nak_send = nak_request_q && (!nak_outstanding || nak_timer == '0);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      last_committed  <= 8'hFF;
      ack_seq         <= 8'hFF;
      ack_count       <= '0;
      nak_seq         <= '0;
      nak_count       <= '0;
      nak_outstanding <= 1'b0;
      nak_timer       <= '0;
      nak_request_q   <= 1'b0;
      advanced_q      <= 1'b0;
    end else begin
      nak_request_q <= nak_request;
      advanced_q    <= act && (action == COPY || action == DROP_UNKNOWN);
      if (resync) begin
        last_committed <= resync_seq - 8'd1;
      end else if (commit_event) begin
        last_committed <= pipe_seq[1];
        ack_seq        <= pipe_seq[1];
      end else if (reack) begin
        ack_seq <= last_committed;
      end
      if (commit_event || reack) ack_count <= ack_count + 1'b1;

      if (nak_timer != '0) nak_timer <= nak_timer - 1'b1;
      if (advanced_q) begin
        nak_outstanding <= 1'b0;
      end else if (nak_send) begin
        nak_seq         <= expected;
        nak_count       <= nak_count + 1'b1;
        nak_outstanding <= 1'b1;
        nak_timer       <= '1;
      end
    end
  end

  // Event counts
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      count_committed  <= 1'b0;
      count_crc_error  <= 1'b0;
      count_nak        <= 1'b0;
      count_duplicate  <= 1'b0;
      count_gap        <= 1'b0;
      count_queue_full <= 1'b0;
      count_unknown    <= 1'b0;
    end else begin
      count_committed  <= commit_event && pipe_write[1];
      count_crc_error  <= act && action == BAD;
      count_nak        <= nak_send && !advanced_q;
      count_duplicate  <= act && action == DUPLICATE;
      count_gap        <= act && action == GAP;
      count_queue_full <= act && action == FULL;
      count_unknown    <= act && action == DROP_UNKNOWN;
    end
  end

endmodule
