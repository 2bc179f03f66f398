// Port queue request decoder
module request_decoder
  import bridge_pkg::*;
#(
  parameter logic LINK = 1'b0,
  parameter logic PORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  epoch,

  input  logic        rxq_valid,
  output logic        rxq_ready,
  input  logic [31:0] rxq_data,
  input  logic        rxq_last,

  output logic        query_valid,
  input  logic        query_grant,
  output logic [4:0]  query_requester,
  output logic [15:0] query_seq,
  input  logic        query_in_window,
  input  logic        query_set,

  output logic        request_valid,
  input  logic        request_ready,
  output logic [1:0]  request_kind,
  output logic [5:0]  request_requester,
  output logic [15:0] request_seq,
  output logic [39:0] request_line,
  output logic [5:0]  request_slot,

  input  logic [8:0]  payload_read_address,
  output logic [31:0] payload_read_data,

  input  logic        slot_free_valid,
  input  logic [5:0]  slot_free_slot,

  output logic        frame_popped,
  output logic        read_accepted,
  output logic        flush_accepted,
  output logic        write_accepted,
  output logic        message_dropped,
  output logic        window_error,
  output logic        slot_wait
);

  typedef enum logic [2:0] {
    S_HEADER,
    S_CHECK,
    S_JUDGE,
    S_SLOT,
    S_DATA,
    S_DISCARD
  } state_t;

  state_t      state;
  logic [1:0]  word_index;
  logic [3:0]  data_index;
  logic [31:0] header_word0;
  logic [31:0] header_word1;
  logic [5:0]  requester;
  logic [15:0] seq;
  logic [39:0] line;
  logic [4:0]  slot;
  logic [31:0] free_slots;
  logic        window_ok;

  logic [31:0] payload [512];

  // Decode the completed header from the third word on the bus
  logic [3:0]  head_type;
  logic [5:0]  head_requester;
  logic [15:0] head_seq;
  logic [39:0] head_line;
  logic        head_owned;

  assign head_type      = header_word0[3:0];
  assign head_requester = header_word0[13:8];
  assign head_seq       = header_word0[31:16];
  assign head_line      = {rxq_data[7:0], header_word1};
  assign head_owned     = head_requester[5] == LINK && port_of(head_line) == PORT;

  // A request sent before the host saw the last EPOCH carries the old epoch in H[5:4]. Its
  // credits belong to the counts the host discarded at EPOCH, so it is dropped and returns none.
  logic head_stale;
  assign head_stale = header_word0[5:4] != epoch;

  logic unused_reserved;
  assign unused_reserved = ^{header_word0[7:6], header_word0[15:14]};

  // Pick the lowest free payload slot a cycle ahead. Two slots are never taken in
  // consecutive cycles, so the registered choice is still free when it is used.
  logic       slot_available;
  logic [4:0] free_index;
  logic [3:0] group_free;
  logic [2:0] group_index [4];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_free[g]  = |free_slots[8*g +: 8];
      group_index[g] = '0;
      for (int i = 7; i >= 0; i--)
        if (free_slots[8*g + i]) group_index[g] = 3'(i);
    end
  end

  always_ff @(posedge clk) begin
    slot_available <= !rst && |group_free;
    if (group_free[0])      free_index <= {2'd0, group_index[0]};
    else if (group_free[1]) free_index <= {2'd1, group_index[1]};
    else if (group_free[2]) free_index <= {2'd2, group_index[2]};
    else                    free_index <= {2'd3, group_index[3]};
  end

  // Hold the last word of a request until the request register is empty. The register
  // is not refilled in the cycle it is taken, so the router's ready ends at request_valid
  // and never reaches the receive queue. A message has at least three words, so a
  // request taken within two cycles costs no throughput.
  logic pop;

  always_comb begin
    unique case (state)
      S_HEADER:  rxq_ready = word_index != 2'd2 || !request_valid;
      S_DATA:    rxq_ready = data_index != 4'd15 || !request_valid;
      S_DISCARD: rxq_ready = 1'b1;
      default:   rxq_ready = 1'b0;
    endcase
    if (rst) rxq_ready = 1'b0;
  end

  assign pop = rxq_valid && rxq_ready;

  assign query_valid     = state == S_CHECK;
  assign query_requester = requester[4:0];
  assign query_seq       = seq;

  // Write payload words into the slot
  always_ff @(posedge clk)
    if (state == S_DATA && pop) payload[{slot, data_index}] <= rxq_data;

  always_ff @(posedge clk)
    payload_read_data <= payload[payload_read_address];

  // Claim a slot after the window check, give it back on a malformed payload
  logic take_slot;
  logic release_slot;

  assign take_slot = slot_available && ((state == S_JUDGE && window_ok) || state == S_SLOT);
  assign release_slot = state == S_DATA && pop && (rxq_last != (data_index == 4'd15));

  // Parse frames
  logic discard_stale;
  logic pop_stale;

  assign pop_stale = (state == S_HEADER && word_index == 2'd2 && head_stale) ||
                     (state == S_DISCARD && discard_stale);

  always_ff @(posedge clk) begin
    frame_popped    <= pop && rxq_last && !pop_stale;
    read_accepted   <= 1'b0;
    flush_accepted  <= 1'b0;
    write_accepted  <= 1'b0;
    message_dropped <= 1'b0;
    window_error    <= 1'b0;
    slot_wait       <= 1'b0;

    if (rst) begin
      state         <= S_HEADER;
      word_index    <= '0;
      data_index    <= '0;
      request_valid <= 1'b0;
      discard_stale <= 1'b0;
    end else begin
      if (request_valid && request_ready) request_valid <= 1'b0;

      unique case (state)
        S_HEADER: if (pop) begin
          word_index <= word_index + 2'd1;
          if (word_index == 2'd0) header_word0 <= rxq_data;
          if (word_index == 2'd1) header_word1 <= rxq_data;

          if (rxq_last && word_index != 2'd2) begin
            word_index      <= '0;
            message_dropped <= 1'b1;
          end else if (word_index == 2'd2) begin
            word_index <= '0;
            requester  <= head_requester;
            seq        <= head_seq;
            line       <= head_line;
            if (head_stale) begin
              message_dropped <= 1'b1;
              discard_stale   <= !rxq_last;
              if (!rxq_last) state <= S_DISCARD;
            end else if (rxq_last) begin
              if ((head_type == MSG_READ || head_type == MSG_FLUSH) && head_owned) begin
                request_valid     <= 1'b1;
                request_kind      <= head_type == MSG_READ ? KIND_READ : KIND_FLUSH;
                request_requester <= head_requester;
                request_seq       <= head_seq;
                request_line      <= head_line;
                request_slot      <= '0;
                read_accepted     <= head_type == MSG_READ;
                flush_accepted    <= head_type == MSG_FLUSH;
              end else begin
                message_dropped <= 1'b1;
              end
            end else if (head_type == MSG_WRITE && head_owned) begin
              state <= S_CHECK;
            end else begin
              message_dropped <= 1'b1;
              state           <= S_DISCARD;
            end
          end
        end

        // Register the frontier's answer, to keep its path inside one cycle
        S_CHECK: if (query_grant) begin
          window_ok <= query_set && query_in_window;
          state     <= S_JUDGE;
        end

        S_JUDGE: begin
          if (!window_ok) begin
            window_error <= 1'b1;
            state        <= S_DISCARD;
          end else if (slot_available) begin
            data_index <= '0;
            state      <= S_DATA;
          end else begin
            slot_wait <= 1'b1;
            state     <= S_SLOT;
          end
        end

        S_SLOT: if (slot_available) begin
          data_index <= '0;
          state      <= S_DATA;
        end

        S_DATA: if (pop) begin
          data_index <= data_index + 4'd1;
          if (rxq_last && data_index == 4'd15) begin
            request_valid     <= 1'b1;
            request_kind      <= KIND_WRITE;
            request_requester <= requester;
            request_seq       <= seq;
            request_line      <= line;
            request_slot      <= {LINK, slot};
            write_accepted    <= 1'b1;
            state             <= S_HEADER;
          end else if (release_slot) begin
            message_dropped <= 1'b1;
            state           <= rxq_last ? S_HEADER : S_DISCARD;
          end
        end

        S_DISCARD: if (pop && rxq_last) begin
          state         <= S_HEADER;
          discard_stale <= 1'b0;
        end

        default: state <= S_HEADER;
      endcase
    end
  end

  // Track free payload slots
  always_ff @(posedge clk) begin
    if (rst) begin
      free_slots <= '1;
    end else begin
      if (take_slot) begin
        free_slots[free_index] <= 1'b0;
        slot <= free_index;
      end
      if (release_slot) free_slots[slot] <= 1'b1;
      if (slot_free_valid && slot_free_slot[5] == LINK) free_slots[slot_free_slot[4:0]] <= 1'b1;
    end
  end

endmodule
