// Receive commit and publication
module link_rx_commit #(
  parameter int   KIND   = 0,
  parameter int   QUEUES = 3,
  parameter logic LINK   = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             gate,

  // link restart: frames are dropped unanswered until the far end answers
  input  logic             hold_frames,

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

  output logic [4:0]       buffer_read_addr,
  input  logic [63:0]      buffer_read_data,
  input  logic [1:0][95:0] buffer_header,

  // receive queues of a fabric link
  input  logic [QUEUES-1:0][9:0] queue_free,
  output logic [QUEUES-1:0]      queue_write,
  output logic [35:0]      queue_data,
  output logic             queue_last,

  // header lanes and payload queues of a requester link
  input  logic [2:0][4:0]  lane_used,
  output logic [2:0]       lane_write,
  output logic [96:0]      lane_data,
  output logic [2:0]       lane_publish,
  input  logic [1:0][9:0]  payload_used,
  output logic [1:0]       payload_write,
  output logic [64:0]      payload_data,
  output logic [1:0]       payload_publish,
  output logic [1:0]       payload_rewind,
  output logic [1:0]       read_published,
  output logic [1:0][1:0]  read_published_mark,
  output logic [1:0]       read_dropped,
  output logic [1:0]       read_dropped_mark,
  output logic             request_dropped,
  output logic [3:0]       request_dropped_type,
  output logic             request_dropped_port,

  output logic [7:0]       ack_seq,
  output logic [2:0]       ack_count,
  output logic [7:0]       nak_seq,
  output logic [2:0]       nak_count,
  output logic             nak_waiting,

  output logic             copy_start,
  output logic [3:0]       copy_type,
  output logic             copy_port,
  output logic [1:0]       copy_mark,

  output logic             count_committed,
  output logic             count_crc_error,
  output logic             count_nak,
  output logic             count_duplicate,
  output logic             count_gap,
  output logic             count_queue_full,
  output logic             count_unknown,
  output logic             count_malformed
);

  import bridge_pkg::*;
  import link_base_pkg::*;

  localparam int QUEUE_BITS = $clog2(QUEUES);

  logic [7:0] expected;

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

  // A requester link drops at the commit every request whose requester belongs to the other link
  logic owned;
  assign owned = KIND != 0 || buffer_header[frame_buffer][13] == LINK;

  // Decide two cycles ahead: the head frame and its distance behind the expected sequence are
  // registered first, then the action, one flag for each. Each action blocks the next until both
  // registers have seen its effect, and that block is itself registered in ready_q. The CRC
  // result and the restart hold are applied as the frame is taken.
  logic       action_copy, action_drop, action_duplicate, action_gap, action_full, action_advance;
  logic       action_copy_long;
  logic       ready_q, long_q, unknown_q;
  logic [1:0] queue_q;
  logic [7:0] seq_q;
  logic       head_valid, head_known, head_owned, head_long, head_room;
  logic [1:0] head_queue;
  logic [7:0] head_seq, head_behind;
  logic       room;

  logic [QUEUES-1:0] room_short, room_long;

  assign room = is_long(frame_type) ? room_long[QUEUE_BITS'(queue)] : room_short[QUEUE_BITS'(queue)];

  logic       idle_next, act, live, abort;
  logic       copy_now, drop_now, duplicate_now, bad_now, gap_now, full_now, advance_now, copy_long_now;
  logic [1:0] recent;

  assign act           = ready_q && !gate && frame_ready && frame_checked;
  assign live          = act && !hold_frames;
  assign copy_now      = live && frame_good && action_copy;
  assign drop_now      = live && frame_good && action_drop;
  assign advance_now   = live && frame_good && action_advance;
  assign copy_long_now = live && frame_good && action_copy_long;
  assign duplicate_now = live && frame_good && action_duplicate;
  assign gap_now       = live && frame_good && action_gap;
  assign full_now      = live && frame_good && action_full;
  assign bad_now       = live && !frame_good;
  assign frame_take    = act;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      head_valid       <= 1'b0;
      head_known       <= 1'b0;
      head_owned       <= 1'b0;
      head_long        <= 1'b0;
      head_room        <= 1'b0;
      head_queue       <= '0;
      head_seq         <= '0;
      head_behind      <= '0;
      ready_q          <= 1'b0;
      action_copy      <= 1'b0;
      action_drop      <= 1'b0;
      action_duplicate <= 1'b0;
      action_gap       <= 1'b0;
      action_full      <= 1'b0;
      action_advance   <= 1'b0;
      action_copy_long <= 1'b0;
      long_q           <= 1'b0;
      unknown_q        <= 1'b0;
      queue_q          <= '0;
      seq_q            <= '0;
    end else begin
      head_valid  <= frame_ready && !act;
      head_known  <= known;
      head_owned  <= owned;
      head_long   <= is_long(frame_type);
      head_room   <= room;
      head_queue  <= queue;
      head_seq    <= frame_seq;
      head_behind <= expected - frame_seq;

      // Ready next cycle: decided, no recent action and no copy in flight
      ready_q   <= head_valid && !act && !abort && !recent[1] && idle_next;
      long_q    <= head_long;
      unknown_q <= !head_known;
      queue_q   <= head_queue;
      seq_q     <= head_seq;

      action_copy      <= head_behind == 8'd0 && head_known && head_owned && head_room;
      action_copy_long <= head_behind == 8'd0 && head_known && head_owned && head_room && head_long;
      action_drop      <= head_behind == 8'd0 && !(head_known && head_owned);
      action_full      <= head_behind == 8'd0 && head_known && head_owned && !head_room;
      action_duplicate <= head_behind >= 8'd1 && head_behind <= 8'd128;
      action_gap       <= head_behind > 8'd128;
      action_advance   <= head_behind == 8'd0 && !(head_known && head_owned && !head_room);
    end
  end

  // Expected sequence of the decisions. It moves as a frame is taken, and a cut copy moves it back.
  logic [7:0] busy_seq;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      expected <= '0;
      recent   <= '0;
    end else begin
      // A new expected sequence holds the next action until the decision registers have seen it.
      // The advance of a copy or a drop has its own flag, decided with the action. A requester
      // link holds three cycles after every frame it takes, which costs a cycle only after a
      // frame that is not committed.
      if (abort || advance_now) expected <= abort ? busy_seq : expected + 1'b1;

      if (abort || (KIND == 0 && act)) recent <= 2'd3;
      else if (act)                    recent <= 2'd2;
      else if (recent != '0)           recent <= recent - 1'b1;
    end
  end

  logic commit_event, commit_write;
  logic [7:0] commit_seq;

  if (KIND == 0) begin : publication
    // Room in each lane and payload queue, with the entry and payload of the frame in flight
    logic        busy, busy_read;
    logic [3:0]  busy_type;
    logic [1:0]  busy_lane, busy_mark;
    logic        busy_long, busy_port, busy_buffer;

    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        room_short <= '0;
        room_long  <= '0;
      end else begin
        // Select between two compares rather than add the frame in flight. The compares with
        // constants are written out bit by bit, which maps to plain LUTs instead of carry chains:
        // below 16 is bit 4 clear, and at most 504 or 496 is below 512 without the top of the range.
        for (int q = 0; q < 3; q++) begin
          room_short[q] <= !lane_used[q][4] && !(busy && busy_lane == 2'(q) && lane_used[q][3:0] == 4'hF);
          room_long[q]  <= !lane_used[q][4] && !(busy && busy_lane == 2'(q) && lane_used[q][3:0] == 4'hF) && q < 2 &&
                           !payload_used[q % 2][9] &&
                           ((busy && busy_long && busy_port == 1'(q)) ?
                              !(payload_used[q % 2][8:4] == 5'h1F && payload_used[q % 2][3:0] != '0) :
                              !(payload_used[q % 2][8:3] == 6'h3F && payload_used[q % 2][2:0] != '0));
        end
      end
    end

    // Write the header through the registered multiplexer. Copy a WRITE's payload as eight
    // words of 64 bits, one a cycle from the cycle in which the frame is taken, so that its last
    // word is written 9 cycles later; the buffer read takes one cycle. The buffer entry of the
    // next word is kept beside its index, so the read address needs no adder.
    logic       lane_pending, copying, publish_now, read_issue, read_valid, read_last;
    logic [2:0] copy_index, read_index;
    logic [3:0] copy_entry;

    assign read_issue = copy_long_now || copying;
    assign read_index = copying ? copy_index : 3'd0;

    // Capture the head frame's fields in every cycle without a frame in flight, so that the
    // commit enables only the few control registers below. A frame is taken only then, and
    // the fields hold until its publication or abort.
    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        busy_seq    <= '0;
        busy_type   <= '0;
        busy_read   <= 1'b0;
        busy_lane   <= '0;
        busy_mark   <= '0;
        busy_long   <= 1'b0;
        busy_port   <= 1'b0;
        busy_buffer <= 1'b0;
        lane_data   <= '0;
      end else if (!busy) begin
        busy_seq    <= seq_q;
        busy_type   <= frame_type;
        busy_read   <= frame_type == MSG_READ || frame_type == MSG_FLUSH;
        busy_lane   <= queue_q;
        busy_mark   <= buffer_header[frame_buffer][5:4];
        busy_long   <= long_q;
        busy_port   <= frame_port;
        busy_buffer <= frame_buffer;
        lane_data   <= {long_q, buffer_header[frame_buffer]};
      end
    end

    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        busy         <= 1'b0;
        lane_pending <= 1'b0;
        copying      <= 1'b0;
        copy_index   <= '0;
        copy_entry   <= '0;
        read_valid   <= '0;
        read_last    <= '0;
        publish_now  <= 1'b0;
      end else begin
        lane_pending <= 1'b0;
        if (copy_now) begin
          busy         <= 1'b1;
          lane_pending <= 1'b1;
          copying      <= long_q;
          copy_index   <= 3'd1;
          copy_entry   <= 4'd3;
        end else if (abort || publish_now) begin
          busy    <= 1'b0;
          copying <= 1'b0;
        end else if (copying) begin
          copy_index <= copy_index + 1'b1;
          copy_entry <= copy_entry + 1'b1;
          if (copy_index == 3'd7) copying <= 1'b0;
        end

        // Drop the read in flight when a copy is cut
        read_valid <= read_issue && !abort;
        read_last  <= read_index == 3'd7;

        // Publish a short frame a cycle after its lane write, a WRITE a cycle after its last word
        publish_now <= !abort && ((lane_pending && !busy_long) || (read_valid && read_last));
      end
    end

    assign abort            = busy && gate && !publish_now;
    assign idle_next        = !busy || publish_now;
    assign buffer_read_addr = copying ? {busy_buffer, copy_entry} : {frame_buffer, 4'd2};

    always_comb begin
      lane_write      = '0;
      lane_publish    = '0;
      payload_write   = '0;
      payload_publish = '0;
      payload_rewind  = '0;
      read_published  = '0;
      if (lane_pending) lane_write[busy_lane] = 1'b1;
      if (publish_now)  lane_publish[busy_lane] = 1'b1;
      if (read_valid) payload_write[busy_port] = 1'b1;
      if (publish_now && busy_long) payload_publish[busy_port] = 1'b1;
      if (abort) payload_rewind[busy_port] = 1'b1;
      if (publish_now && busy_read) read_published[busy_port] = 1'b1;
    end

    // Mark a read or flush of the other link's requester as dropped, because a dropped request
    // returns its rate credit as well. Its mark is still checked against the epoch.
    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        read_dropped      <= '0;
        read_dropped_mark <= '0;
      end else begin
        read_dropped <= '0;
        if (drop_now && (frame_type == MSG_READ || frame_type == MSG_FLUSH)) read_dropped[frame_port] <= 1'b1;
        read_dropped_mark <= buffer_header[frame_buffer][5:4];
      end
    end

    // Report every request dropped for its requester with its type and port, so that its other
    // credits return too. A type this direction does not carry took no credit.
    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        request_dropped      <= 1'b0;
        request_dropped_type <= '0;
        request_dropped_port <= 1'b0;
      end else begin
        request_dropped      <= drop_now && !unknown_q;
        request_dropped_type <= frame_type;
        request_dropped_port <= frame_port;
      end
    end

    assign payload_data        = {read_last, buffer_read_data};
    assign read_published_mark = {2{busy_mark}};
    assign commit_event        = publish_now || drop_now;
    assign commit_write        = publish_now;
    assign commit_seq          = publish_now ? busy_seq : seq_q;
    assign copy_start          = publish_now || drop_now;
    assign copy_type           = publish_now ? busy_type : frame_type;
    assign copy_port           = publish_now ? busy_port : frame_port;
    assign copy_mark           = publish_now ? busy_mark : buffer_header[frame_buffer][5:4];

    assign queue_write = '0;
    assign queue_data  = '0;
    assign queue_last  = 1'b0;

    logic unused_queue;
    assign unused_queue = ^queue_free;
  end else begin : receive_queues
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

    // Copy one word a cycle. The buffer read gives a pair of words a cycle later, and a register
    // more keeps the two-cycle pipe of the receive queues.
    logic       copying;
    logic [4:0] copy_index, copy_last;
    logic [3:0] copy_entry;
    logic       copy_buffer;
    logic [1:0] copy_queue;
    logic [7:0] copy_seq;
    logic       copy_long;
    logic [1:0] pipe_valid, pipe_last, pipe_write, pipe_long, pipe_odd;
    logic [1:0][1:0] pipe_queue;
    logic [1:0][7:0] pipe_seq;
    logic [63:0]     buffer_word;

    always_ff @(posedge clk) buffer_word <= buffer_read_data;

    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        copying     <= 1'b0;
        copy_index  <= '0;
        copy_entry  <= '0;
        copy_last   <= '0;
        copy_buffer <= 1'b0;
        copy_queue  <= '0;
        copy_seq    <= '0;
        copy_long   <= 1'b0;
        pipe_valid  <= '0;
        pipe_last   <= '0;
        pipe_write  <= '0;
        pipe_long   <= '0;
        pipe_odd    <= '0;
        pipe_queue  <= '0;
        pipe_seq    <= '0;
      end else begin
        if (copy_now) begin
          copying     <= 1'b1;
          copy_index  <= '0;
          copy_entry  <= '0;
          copy_last   <= long_q ? 5'(LONG_WORDS - 1) : 5'(SHORT_WORDS - 1);
          copy_buffer <= frame_buffer;
          copy_queue  <= queue_q;
          copy_seq    <= seq_q;
          copy_long   <= long_q;
        end else if (copying) begin
          copy_index <= copy_index + 1'b1;
          if (!copy_index[0]) copy_entry <= copy_entry + 1'b1;
          if (copy_index == copy_last) copying <= 1'b0;
        end

        // A dropped type goes down the same pipe without a write, so its ACK stays in order
        pipe_valid[0] <= copying || drop_now;
        pipe_write[0] <= copying;
        pipe_last[0]  <= copying ? copy_index == copy_last : 1'b1;
        pipe_long[0]  <= copy_long;
        pipe_odd[0]   <= copy_index[0];
        pipe_queue[0] <= copy_queue;
        pipe_seq[0]   <= copying ? copy_seq : seq_q;
        pipe_valid[1] <= pipe_valid[0];
        pipe_write[1] <= pipe_write[0];
        pipe_last[1]  <= pipe_last[0];
        pipe_long[1]  <= pipe_long[0];
        pipe_odd[1]   <= pipe_odd[0];
        pipe_queue[1] <= pipe_queue[0];
        pipe_seq[1]   <= pipe_seq[0];
      end
    end

    // Word w of the copy is in entry (w + 1) / 2, which steps after every even word
    assign buffer_read_addr = {copy_buffer, copy_entry};

    always_comb begin
      queue_write = '0;
      if (pipe_valid[1] && pipe_write[1]) queue_write[QUEUE_BITS'(pipe_queue[1])] = 1'b1;
    end

    assign queue_data   = {2'b00, pipe_long[1], pipe_last[1],
                           pipe_odd[1] ? buffer_word[31:0] : buffer_word[63:32]};
    assign queue_last   = pipe_last[1];
    assign commit_event = pipe_valid[1] && pipe_last[1];
    assign commit_write = commit_event && pipe_write[1];
    assign commit_seq   = pipe_seq[1];
    assign copy_start   = copy_now;
    assign copy_type    = frame_type;
    assign copy_port    = frame_port;
    assign copy_mark    = '0;

    // Take no frame while one is copied, because a new copy restarts the word index
    assign idle_next    = !copying || copy_index == copy_last;
    assign busy_seq     = '0;
    assign abort        = 1'b0;

    assign lane_write          = '0;
    assign lane_data           = '0;
    assign lane_publish        = '0;
    assign payload_write       = '0;
    assign payload_data        = '0;
    assign payload_publish     = '0;
    assign payload_rewind      = '0;
    assign read_published      = '0;
    assign read_published_mark = '0;
    assign read_dropped        = '0;
    assign read_dropped_mark   = '0;
    assign request_dropped      = 1'b0;
    assign request_dropped_type = '0;
    assign request_dropped_port = 1'b0;

    logic unused_lanes;
    assign unused_lanes = ^{lane_used, payload_used, buffer_header, unknown_q, head_owned, copy_long_now};
  end

  logic reack, nak_request;

  assign reack        = duplicate_now;
  assign nak_request  = bad_now || gap_now || full_now || ((frame_lost || nak_now) && !hold_frames);

  // ACK the last committed frame; NAK once, then at most every 1,024 cycles until it arrives.
  // Each request advances a count of three bits, which the transmit side compares with the count
  // it last served: a toggle would lose two requests that meet between two handshakes.
  // The NAK is handled a cycle after its cause, with the expected sequence of that time. The
  // NAK after a retrain skips the wait, because one sent while the link was down may be lost.
  logic       nak_outstanding;
  logic [9:0] nak_timer;
  logic       nak_timer_zero;
  logic       nak_send, nak_request_q, nak_now_q, advanced_q;

  assign nak_send    = nak_request_q && (!nak_outstanding || nak_timer_zero || nak_now_q);
  assign nak_waiting = nak_outstanding;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      ack_seq         <= 8'hFF;
      ack_count       <= '0;
      nak_seq         <= '0;
      nak_count       <= '0;
      nak_outstanding <= 1'b0;
      nak_timer       <= '0;
      nak_timer_zero  <= 1'b1;
      nak_request_q   <= 1'b0;
      nak_now_q       <= 1'b0;
      advanced_q      <= 1'b0;
    end else begin
      nak_request_q <= nak_request;
      nak_now_q     <= nak_now;
      advanced_q    <= advance_now;
      if (commit_event) ack_seq <= commit_seq;
      if (commit_event || reack) ack_count <= ack_count + 1'b1;

      if (nak_timer != '0) nak_timer <= nak_timer - 1'b1;
      nak_timer_zero <= nak_timer <= 10'd1 && (advanced_q || !nak_send);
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
      count_malformed  <= 1'b0;
    end else begin
      count_committed  <= commit_write;
      count_crc_error  <= bad_now;
      count_nak        <= nak_send && !advanced_q;
      count_duplicate  <= duplicate_now;
      count_gap        <= gap_now;
      count_queue_full <= full_now;
      count_unknown    <= drop_now && unknown_q;
      count_malformed  <= KIND == 0 && drop_now && !unknown_q;
    end
  end

endmodule
