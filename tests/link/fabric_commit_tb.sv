// Fabric link receive commit
module fabric_commit_tb;
  import bridge_pkg::*;
  import link_base_pkg::*;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int FRAMES = 3000;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #3333 clk = ~clk;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 10) $display("[%0t] FAIL: %s", $time, text);
    end
  endfunction

  // Framer model: two buffers filled one after the other at the line rate, a short frame in 10
  // cycles and a long one in 50, each word written as it would arrive
  typedef struct {
    logic [3:0]        msg_type;
    logic [7:0]        seq;
    int                length;
    logic [18:0][31:0] words;
  } frame_t;

  frame_t      sent [$];
  frame_t      in_buffer [2];
  logic [31:0] odd_words [2][16];
  logic [31:0] even_words [2][16];
  bit          occupied [2];
  bit          filling;
  int          fill_buffer, fill_cycle, fill_length, take_buffer;
  int          frames_started;
  logic [7:0]  next_seq;

  logic             frame_ready, frame_buffer, frame_port, frame_checked, frame_good, frame_take;
  logic [7:0]       frame_seq;
  logic [3:0]       frame_type;
  logic [4:0]       buffer_read_addr;
  logic [63:0]      buffer_read_data;
  logic [1:0][95:0] buffer_header;

  function automatic frame_t make_frame(input logic [7:0] seq);
    frame_t frame;
    int pick;
    pick = $urandom_range(9);
    frame.msg_type = pick < 6 ? MSG_READ_RESP : (pick < 8 ? MSG_FLUSH_DONE : MSG_WRITE_ACK);
    frame.seq      = seq;
    frame.length   = is_long(frame.msg_type) ? LONG_WORDS : SHORT_WORDS;
    frame.words    = '0;
    frame.words[0] = {16'($urandom), 2'b00, 6'($urandom), 4'h0, frame.msg_type};
    frame.words[1] = $urandom;
    frame.words[2] = {8'h00, 24'($urandom)};
    for (int w = 3; w < frame.length; w++) frame.words[w] = $urandom;
    return frame;
  endfunction

  always_ff @(posedge clk) begin
    bit next_occupied [2];
    int next_take;
    next_occupied = occupied;
    next_take     = take_buffer;
    if (reset) begin
      filling        <= 1'b0;
      fill_buffer    <= 0;
      frames_started <= 0;
      next_seq       <= '0;
      next_occupied  = '{0, 0};
      next_take      = 0;
    end else begin
      // Free the taken buffer
      if (frame_take) begin
        next_occupied[take_buffer] = 1'b0;
        next_take                  = 1 - take_buffer;
      end

      // Start the next frame in its buffer once that is free
      if (!filling && !occupied[fill_buffer] && frames_started < FRAMES) begin
        frame_t frame;
        frame = make_frame(next_seq);
        in_buffer[fill_buffer] <= frame;
        sent.push_back(frame);
        filling        <= 1'b1;
        fill_cycle     <= 0;
        fill_length    <= frame.length == LONG_WORDS ? 50 + $urandom_range(3) : 10 + $urandom_range(3);
        frames_started <= frames_started + 1;
        next_seq       <= next_seq + 1'b1;
      end else if (filling) begin
        // Write word w in cycle 2 + 2.5 w of its frame
        fill_cycle <= fill_cycle + 1;
        for (int w = 0; w < in_buffer[fill_buffer].length; w++) begin
          if (fill_cycle == 2 + (5 * w + 1) / 2) begin
            if (w % 2 == 0) even_words[fill_buffer][w / 2] <= in_buffer[fill_buffer].words[w];
            else            odd_words[fill_buffer][(w + 1) / 2] <= in_buffer[fill_buffer].words[w];
          end
        end
        if (fill_cycle + 1 == fill_length) begin
          filling                    <= 1'b0;
          next_occupied[fill_buffer] = 1'b1;
          fill_buffer                <= 1 - fill_buffer;
        end
      end
    end
    occupied    <= next_occupied;
    take_buffer <= next_take;

    // Offer the head buffer, checked and good, from registers as the framer does
    frame_ready   <= !reset && next_occupied[next_take];
    frame_buffer  <= 1'(next_take);
    frame_type    <= in_buffer[next_take].msg_type;
    frame_seq     <= in_buffer[next_take].seq;
    frame_port    <= 1'b0;
    frame_checked <= 1'b1;
    frame_good    <= 1'b1;
  end

  always_ff @(posedge clk) begin
    buffer_read_data <= {even_words[buffer_read_addr[4]][buffer_read_addr[3:0]],
                         odd_words[buffer_read_addr[4]][buffer_read_addr[3:0]]};
  end

  always_comb begin
    for (int b = 0; b < 2; b++) buffer_header[b] = in_buffer[b].words[2:0];
  end

  // Commit
  logic [1:0][9:0] queue_free;
  logic [1:0]      queue_write;
  logic [35:0]     queue_data;
  logic            queue_last;
  logic [7:0]      ack_seq, nak_seq;
  logic [2:0]      ack_count, nak_count;
  logic            count_committed;

  assign queue_free = '{10'd500, 10'd500};

  link_rx_commit #(.KIND(1), .QUEUES(2), .LINK(1'b0)) commit (
    .clk(clk), .reset(reset), .gate(1'b0),
    .hold_frames(1'b0),
    .frame_ready(frame_ready), .frame_buffer(frame_buffer), .frame_seq(frame_seq),
    .frame_type(frame_type), .frame_port(frame_port), .frame_checked(frame_checked),
    .frame_good(frame_good), .frame_take(frame_take), .frame_lost(1'b0), .nak_now(1'b0),
    .buffer_read_addr(buffer_read_addr), .buffer_read_data(buffer_read_data),
    .buffer_header(buffer_header),
    .queue_free(queue_free), .queue_write(queue_write), .queue_data(queue_data),
    .queue_last(queue_last),
    .lane_used('0), .lane_write(), .lane_data(), .lane_publish(),
    .payload_used('0), .payload_write(), .payload_data(), .payload_publish(), .payload_rewind(),
    .read_published(), .read_published_mark(),
    .ack_seq(ack_seq), .ack_count(ack_count), .nak_seq(nak_seq), .nak_count(nak_count),
    .copy_start(), .copy_type(), .copy_port(), .copy_mark(),
    .count_committed(count_committed), .count_crc_error(), .count_nak(), .count_duplicate(),
    .count_gap(), .count_queue_full(), .count_unknown(), .count_malformed()
  );

  // Compare each queue's messages with the frames in the order they were sent
  frame_t expected [2][$];
  logic [31:0] received [2][$];
  int   messages_checked = 0;
  int   frames_queued = 0;

  always @(posedge clk) begin
    while (frames_queued < sent.size()) begin
      frame_t frame;
      frame = sent[frames_queued];
      expected[frame.msg_type == MSG_WRITE_ACK ? 0 : 1].push_back(frame);
      frames_queued++;
    end
    for (int q = 0; q < 2; q++) begin
      if (queue_write[q]) begin
        received[q].push_back(queue_data[31:0]);
        if (queue_data[32]) begin
          frame_t frame;
          bit same;
          if (expected[q].size() == 0) begin
            check(0, $sformatf("queue %0d: message of %0d words with nothing expected", q, received[q].size()));
          end else begin
            frame = expected[q].pop_front();
            same  = received[q].size() == frame.length;
            for (int w = 0; w < received[q].size() && w < frame.length; w++) same &= received[q][w] == frame.words[w];
            check(same, $sformatf("queue %0d: message %0d has %0d words, header %08h, expected %0d words, header %08h",
                                  q, messages_checked, received[q].size(), received[q][0], frame.length,
                                  frame.words[0]));
          end
          received[q].delete();
          messages_checked++;
          if (messages_checked % 1000 == 0) $display("[%0t] %0d messages checked", $time, messages_checked);
        end
      end
    end
  end

  initial begin
    $display("fabric commit: %0d frames at the line rate, long and short mixed", FRAMES);
    repeat (5) @(posedge clk);
    reset = 1'b0;
    fork
      wait (messages_checked == FRAMES);
      repeat (FRAMES * 60) @(posedge clk);
    join_any
    repeat (50) @(posedge clk);
    check(messages_checked == FRAMES, $sformatf("every frame reached its queue (%0d of %0d)", messages_checked,
                                                FRAMES));
    check(expected[0].size() == 0 && expected[1].size() == 0 && received[0].size() == 0 &&
          received[1].size() == 0, "no message left over");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "fabric commit test failed");
    $finish;
  end

endmodule
