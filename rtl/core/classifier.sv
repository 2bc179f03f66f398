// Request classifier
module classifier
  import bridge_pkg::*;
#(
  parameter logic LINK = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             counter_reset,
  input  logic [1:0]       epoch,

  // receive queues of the requester link
  input  logic [2:0]       rxq_valid,
  output logic [2:0]       rxq_ready,
  input  logic [2:0][31:0] rxq_data,
  input  logic [2:0]       rxq_last,

  // requests, one stream per fabric port
  output logic [1:0]       request_valid,
  input  logic [1:0]       request_ready,
  output logic [1:0][1:0]  request_kind,
  output logic [1:0][5:0]  request_requester,
  output logic [1:0][15:0] request_seq,
  output logic [1:0][39:0] request_line,
  output logic [1:0][5:0]  request_slot,

  // payload buffer read ports, one per port transmitter
  input  logic [1:0][8:0]  payload_read_address,
  output logic [1:0][31:0] payload_read_data,
  input  logic [1:0]       slot_free_valid,
  input  logic [1:0][5:0]  slot_free_slot,

  // frontier window query
  output logic [4:0]       query_requester,
  output logic [15:0]      query_seq,
  input  logic             query_in_window,
  input  logic             query_set,

  // fences and frontier settings
  output logic             fence_valid,
  input  logic             fence_ready,
  output logic             fence_set,
  output logic [4:0]       fence_requester,
  output logic [15:0]      fence_seq,

  output logic [2:0]       credit_return,
  output logic             protocol_error,
  output logic [1:0]       write_dropped,

  output logic [31:0]      count_reads,
  output logic [31:0]      count_flushes,
  output logic [31:0]      count_writes,
  output logic [31:0]      count_fences,
  output logic [31:0]      count_frontier_sets,
  output logic [31:0]      count_dropped,
  output logic [31:0]      count_window_errors,
  output logic [31:0]      count_slot_waits
);

  // Port queue decoders
  logic [1:0]       query_valid;
  logic [1:0]       query_grant;
  logic [1:0][4:0]  port_query_requester;
  logic [1:0][15:0] port_query_seq;
  logic [1:0]       frame_popped;
  logic [1:0]       read_accepted;
  logic [1:0]       flush_accepted;
  logic [1:0]       write_accepted;
  logic [1:0]       message_dropped;
  logic [1:0]       window_error;
  logic [1:0]       slot_wait;

  for (genvar p = 0; p < 2; p++) begin : g_port
    request_decoder #(.LINK(LINK), .PORT(1'(p))) decoder (
      .clk,
      .rst,
      .epoch,
      .rxq_valid            (rxq_valid[p]),
      .rxq_ready            (rxq_ready[p]),
      .rxq_data             (rxq_data[p]),
      .rxq_last             (rxq_last[p]),
      .query_valid          (query_valid[p]),
      .query_grant          (query_grant[p]),
      .query_requester      (port_query_requester[p]),
      .query_seq            (port_query_seq[p]),
      .query_in_window,
      .query_set,
      .request_valid        (request_valid[p]),
      .request_ready        (request_ready[p]),
      .request_kind         (request_kind[p]),
      .request_requester    (request_requester[p]),
      .request_seq          (request_seq[p]),
      .request_line         (request_line[p]),
      .request_slot         (request_slot[p]),
      .payload_read_address (payload_read_address[p]),
      .payload_read_data    (payload_read_data[p]),
      .slot_free_valid      (slot_free_valid[p]),
      .slot_free_slot       (slot_free_slot[p]),
      .frame_popped         (frame_popped[p]),
      .read_accepted        (read_accepted[p]),
      .flush_accepted       (flush_accepted[p]),
      .write_accepted       (write_accepted[p]),
      .message_dropped      (message_dropped[p]),
      .window_error         (window_error[p]),
      .slot_wait            (slot_wait[p])
    );
  end

  // Share the query port, alternating when both decoders ask. The chosen requester and
  // sequence are registered, so the frontier's answer arrives in the next cycle.
  logic       query_turn;
  logic [1:0] query_pick;

  assign query_pick[0] = query_valid[0] && !query_grant[0] &&
                         (!query_valid[1] || query_grant[1] || !query_turn);
  assign query_pick[1] = query_valid[1] && !query_grant[1] && !query_pick[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      query_turn  <= 1'b0;
      query_grant <= '0;
    end else begin
      query_grant <= query_pick;
      if (|query_pick) query_turn <= query_pick[0];
    end
    if (query_pick[1]) begin
      query_requester <= port_query_requester[1];
      query_seq       <= port_query_seq[1];
    end else if (query_pick[0]) begin
      query_requester <= port_query_requester[0];
      query_seq       <= port_query_seq[0];
    end
  end

  // Fence queue
  logic [1:0]  fence_word_index;
  logic [31:0] fence_word0;
  logic        fence_discard;
  logic        fence_pop;
  logic        fence_popped;
  logic        fence_accepted;
  logic        set_accepted;
  logic        fence_dropped;
  logic        fence_stale;

  logic [3:0]  fence_type;
  logic [5:0]  fence_head_requester;

  assign fence_type           = fence_word0[3:0];
  assign fence_head_requester = fence_word0[13:8];
  assign fence_stale          = fence_word0[5:4] != epoch;

  logic unused_fence_bits;
  assign unused_fence_bits = ^{fence_word0[7:6], fence_word0[15:14]};

  // Take the last word only into an empty fence register, so the frontier's ready does
  // not reach the receive queue
  assign rxq_ready[2] = !rst && (fence_discard || fence_word_index != 2'd2 || !fence_valid);
  assign fence_pop    = rxq_valid[2] && rxq_ready[2];

  // Return no credit for a frame of an old epoch, the same as in the port queues
  logic fence_discard_stale;

  always_ff @(posedge clk) begin
    fence_popped   <= fence_pop && rxq_last[2] &&
                      !(fence_word_index == 2'd2 && !fence_discard && fence_stale) &&
                      !(fence_discard && fence_discard_stale);
    fence_accepted <= 1'b0;
    set_accepted   <= 1'b0;
    fence_dropped  <= 1'b0;

    if (rst) begin
      fence_word_index    <= '0;
      fence_discard       <= 1'b0;
      fence_discard_stale <= 1'b0;
      fence_valid         <= 1'b0;
    end else begin
      if (fence_valid && fence_ready) fence_valid <= 1'b0;

      // Consume the rest of an overlong frame
      if (fence_discard) begin
        if (fence_pop && rxq_last[2]) fence_discard <= 1'b0;
      end else if (fence_pop) begin
        fence_word_index <= fence_word_index + 2'd1;
        if (fence_word_index == 2'd0) fence_word0 <= rxq_data[2];

        if (fence_word_index != 2'd2) begin
          if (rxq_last[2]) begin
            fence_word_index <= '0;
            fence_dropped    <= 1'b1;
          end
        end else begin
          fence_word_index <= '0;
          if (fence_stale) begin
            fence_dropped       <= 1'b1;
            fence_discard       <= !rxq_last[2];
            fence_discard_stale <= 1'b1;
          end else if (rxq_last[2] && fence_head_requester[5] == LINK &&
              (fence_type == MSG_FENCE || fence_type == MSG_FRONTIER_SET)) begin
            fence_valid     <= 1'b1;
            fence_set       <= fence_type == MSG_FRONTIER_SET;
            fence_requester <= fence_head_requester[4:0];
            fence_seq       <= fence_word0[31:16];
            fence_accepted  <= fence_type == MSG_FENCE;
            set_accepted    <= fence_type == MSG_FRONTIER_SET;
          end else begin
            fence_dropped       <= 1'b1;
            fence_discard       <= !rxq_last[2];
            fence_discard_stale <= 1'b0;
          end
        end
      end
    end
  end

  assign credit_return = {fence_popped, frame_popped};

  // Raise the interrupt for a write outside its window
  always_ff @(posedge clk)
    if (rst) protocol_error <= 1'b0;
    else     protocol_error <= |window_error;

  // Return the write-entry credit of a dropped write
  always_ff @(posedge clk)
    if (rst) write_dropped <= '0;
    else     write_dropped <= window_error;

  // Event counters, cleared by the whole-bridge reset only
  always_ff @(posedge clk) begin
    if (counter_reset) begin
      count_reads         <= '0;
      count_flushes       <= '0;
      count_writes        <= '0;
      count_fences        <= '0;
      count_frontier_sets <= '0;
      count_dropped       <= '0;
      count_window_errors <= '0;
      count_slot_waits    <= '0;
    end else if (!rst) begin
      count_reads         <= count_reads + 32'(read_accepted[0]) + 32'(read_accepted[1]);
      count_flushes       <= count_flushes + 32'(flush_accepted[0]) + 32'(flush_accepted[1]);
      count_writes        <= count_writes + 32'(write_accepted[0]) + 32'(write_accepted[1]);
      count_fences        <= count_fences + 32'(fence_accepted);
      count_frontier_sets <= count_frontier_sets + 32'(set_accepted);
      count_dropped       <= count_dropped + 32'(message_dropped[0]) + 32'(message_dropped[1]) +
                             32'(fence_dropped);
      count_window_errors <= count_window_errors + 32'(window_error[0]) + 32'(window_error[1]);
      count_slot_waits    <= count_slot_waits + 32'(slot_wait[0]) + 32'(slot_wait[1]);
    end
  end

endmodule
