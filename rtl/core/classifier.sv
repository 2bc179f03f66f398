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

  // header lanes and payload queues of the requester link
  input  logic [2:0]       lane_valid,
  output logic [2:0]       lane_ready,
  input  logic [2:0][95:0] lane_header,
  input  logic [2:0]       lane_long,
  input  logic [1:0]       payload_valid,
  output logic [1:0]       payload_ready,
  input  logic [1:0][63:0] payload_data,
  input  logic [1:0]       payload_last,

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
  output logic [1:0][63:0] slot_filled,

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
  output logic [1:0]       payload_return,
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

  // Port lanes
  logic [1:0]       query_want_next;
  logic [1:0][4:0]  query_requester_next;
  logic [1:0][15:0] query_seq_next;
  logic [1:0]       query_grant_next;
  logic [1:0]       query_grant;
  logic             query_window_ok;
  logic [1:0]       job_push;
  logic [1:0]       job_skip;
  logic [1:0]       job_credit;
  logic [1:0][4:0]  job_slot;
  logic [1:0]       job_done;
  logic [1:0]       header_return;
  logic [1:0]       read_taken;
  logic [1:0]       flush_taken;
  logic [1:0]       write_taken;
  logic [1:0]       message_dropped;
  logic [1:0]       window_error;
  logic [1:0]       slot_wait;
  logic [1:0][31:0] filled;

  assign query_window_ok = query_set && query_in_window;

  for (genvar p = 0; p < 2; p++) begin : g_port
    request_decoder #(.LINK(LINK), .PORT(1'(p))) decoder (
      .clk,
      .rst,
      .epoch,
      .lane_valid           (lane_valid[p]),
      .lane_ready           (lane_ready[p]),
      .lane_header          (lane_header[p]),
      .lane_long            (lane_long[p]),
      .query_want_next      (query_want_next[p]),
      .query_requester_next (query_requester_next[p]),
      .query_seq_next       (query_seq_next[p]),
      .query_grant_next     (query_grant_next[p]),
      .query_grant          (query_grant[p]),
      .query_window_ok,
      .request_valid        (request_valid[p]),
      .request_ready        (request_ready[p]),
      .request_kind         (request_kind[p]),
      .request_requester    (request_requester[p]),
      .request_seq          (request_seq[p]),
      .request_line         (request_line[p]),
      .request_slot         (request_slot[p]),
      .slot_free_valid      (slot_free_valid[p]),
      .slot_free_slot       (slot_free_slot[p]),
      .job_push             (job_push[p]),
      .job_skip             (job_skip[p]),
      .job_credit           (job_credit[p]),
      .job_slot             (job_slot[p]),
      .job_done             (job_done[p]),
      .header_return        (header_return[p]),
      .read_taken           (read_taken[p]),
      .flush_taken          (flush_taken[p]),
      .write_taken          (write_taken[p]),
      .message_dropped      (message_dropped[p]),
      .window_error         (window_error[p]),
      .slot_wait            (slot_wait[p])
    );

    payload_copier #(.LINK(LINK)) copier (
      .clk,
      .rst,
      .job_push             (job_push[p]),
      .job_skip             (job_skip[p]),
      .job_credit           (job_credit[p]),
      .job_slot             (job_slot[p]),
      .job_done             (job_done[p]),
      .payload_valid        (payload_valid[p]),
      .payload_ready        (payload_ready[p]),
      .payload_data         (payload_data[p]),
      .payload_last         (payload_last[p]),
      .payload_read_address (payload_read_address[p]),
      .payload_read_data    (payload_read_data[p]),
      .slot_free_valid      (slot_free_valid[p]),
      .slot_free_slot       (slot_free_slot[p]),
      .slot_filled          (filled[p]),
      .payload_return       (payload_return[p])
    );

    assign slot_filled[p] = LINK ? {filled[p], 32'd0} : {32'd0, filled[p]};
  end

  // Share the frontier's query port between the two lanes. The grant is decided a cycle
  // ahead from the headers entering the decoders, and a write that loses is held for
  // one cycle. The loser always wins the next conflict.
  logic query_turn;

  assign query_grant_next[0] = query_want_next[0] && (!query_want_next[1] || !query_turn);
  assign query_grant_next[1] = query_want_next[1] && !query_grant_next[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      query_turn  <= 1'b0;
      query_grant <= '0;
    end else begin
      query_grant <= query_grant_next;
      if (&query_want_next) query_turn <= !query_turn;
    end
    if (query_grant_next[1]) begin
      query_requester <= query_requester_next[1];
      query_seq       <= query_seq_next[1];
    end else begin
      query_requester <= query_requester_next[0];
      query_seq       <= query_seq_next[0];
    end
  end

  // Fence lane
  logic fence_pop;
  logic fence_stale;
  logic fence_kept;
  logic fence_return_now;
  logic fence_accepted;
  logic set_accepted;
  logic fence_dropped;

  logic [3:0] fence_type;

  assign lane_ready[2] = !rst && !fence_valid;
  assign fence_pop     = lane_valid[2] && lane_ready[2];
  assign fence_type    = lane_header[2][3:0];
  assign fence_stale   = lane_header[2][5:4] != epoch;
  assign fence_kept    = !fence_stale && !lane_long[2] && lane_header[2][13] == LINK &&
                         (fence_type == MSG_FENCE || fence_type == MSG_FRONTIER_SET);

  logic unused_fence_bits;
  assign unused_fence_bits = ^{lane_header[2][95:32], lane_header[2][15:14], lane_header[2][7:6]};

  always_ff @(posedge clk) begin
    if (rst) begin
      fence_valid      <= 1'b0;
      fence_return_now <= 1'b0;
      fence_accepted   <= 1'b0;
      set_accepted     <= 1'b0;
      fence_dropped    <= 1'b0;
    end else begin
      if (fence_valid && fence_ready) fence_valid <= 1'b0;
      if (fence_pop && fence_kept) fence_valid <= 1'b1;
      fence_return_now <= fence_pop && !fence_stale;
      fence_accepted   <= fence_pop && fence_kept && fence_type == MSG_FENCE;
      set_accepted     <= fence_pop && fence_kept && fence_type == MSG_FRONTIER_SET;
      fence_dropped    <= fence_pop && !fence_kept;
    end
    if (fence_pop) begin
      fence_set       <= fence_type == MSG_FRONTIER_SET;
      fence_requester <= lane_header[2][12:8];
      fence_seq       <= lane_header[2][31:16];
    end
  end

  assign credit_return = {fence_return_now, header_return};

  // Raise the interrupt for a write outside its window
  always_ff @(posedge clk)
    if (rst) protocol_error <= 1'b0;
    else     protocol_error <= |window_error;

  // Return the write-entry credit of a dropped write
  assign write_dropped = window_error;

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
      count_reads         <= count_reads + 32'(read_taken[0]) + 32'(read_taken[1]);
      count_flushes       <= count_flushes + 32'(flush_taken[0]) + 32'(flush_taken[1]);
      count_writes        <= count_writes + 32'(write_taken[0]) + 32'(write_taken[1]);
      count_fences        <= count_fences + 32'(fence_accepted);
      count_frontier_sets <= count_frontier_sets + 32'(set_accepted);
      count_dropped       <= count_dropped + 32'(message_dropped[0]) + 32'(message_dropped[1]) +
                             32'(fence_dropped);
      count_window_errors <= count_window_errors + 32'(window_error[0]) + 32'(window_error[1]);
      count_slot_waits    <= count_slot_waits + 32'(slot_wait[0]) + 32'(slot_wait[1]);
    end
  end

endmodule
