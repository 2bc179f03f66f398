// Receive framer and alternating frame buffers
module link_rx_framer (
  input  logic            clk,
  input  logic            reset,
  input  logic            retrain,

  input  logic            column_valid,
  input  logic [3:0][7:0] column_value,
  input  logic [3:0]      column_k,
  input  logic [3:0]      column_error,

  // oldest frame not yet taken; checked and good follow two cycles after the others
  output logic            frame_ready,
  output logic            frame_buffer,
  output logic [7:0]      frame_seq,
  output logic [3:0]      frame_type,
  output logic            frame_port,
  output logic            frame_checked,
  output logic            frame_good,
  input  logic            frame_take,
  output logic            frame_lost,

  // buffer entry e holds message word 2e - 1 in [31:0] and word 2e in [63:32], a cycle after
  // its address
  input  logic [4:0]      buffer_read_addr,
  output logic [63:0]     buffer_read_data,
  output logic [1:0][95:0] buffer_header,

  // checked control words
  output logic            ack_event,
  output logic            nak_event,
  output logic            credit_event,
  output logic            sync_event,
  output logic [1:0]      sync_flags,
  output logic [7:0]      control_seq,
  output logic [3:0]      credit_pool,
  output logic [11:0]     credit_total,

  output logic            bad_control,
  output logic            stray_column,
  output logic            overrun
);

  import bridge_pkg::*;
  import link_base_pkg::*;

  // Classify each column as it comes in
  logic            valid, start, alignment, control, any_k, any_error, lanes_k, value_k0, continuing;
  logic [3:0][7:0] value;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      valid     <= 1'b0;
      value     <= '0;
      start     <= 1'b0;
      alignment <= 1'b0;
      control   <= 1'b0;
      any_k     <= 1'b0;
      any_error <= 1'b0;
      lanes_k   <= 1'b0;
      value_k0  <= 1'b0;
    end else if (retrain) begin
      valid <= 1'b0;
    end else begin
      valid     <= column_valid;
      value     <= column_value;
      start     <= column_k[0] && column_value[0] == K27_7;
      alignment <= column_k == 4'hF && column_value == {4{K28_5}};
      control   <= column_k[0] && (column_value[0] == K28_1 || column_value[0] == K28_2 ||
                                   column_value[0] == K28_3 || column_value[0] == K28_4);
      any_k     <= column_k != 4'h0;
      any_error <= column_error != 4'h0;
      lanes_k   <= column_k[3:1] != 3'b000;
      value_k0  <= column_k[0];
    end
  end

  // Frame state. A frame claims its buffer at column 2 and writes word 0 then, word 1 in the
  // cycle after, and every later word with its column.
  logic        in_frame, claimed, write_buffer, frame_error, port, final_column;
  logic        at_first, at_second, past_second;   // column is 1, 2, or 3 and later
  logic        at_third;                           // column 3 of a claimed frame
  logic [2:0]  header_enable;
  logic [4:0]  column, last_column;
  logic [7:0]  seq, byte2, byte3;
  logic [3:0]  msg_type;
  logic [1:0]  occupied;
  logic        take_buffer;
  logic        target_free, claim, second_pending;
  logic        frame_end, frame_abort;
  logic [31:0] word, first_word, second_word;
  logic        write_enable, write_odd;
  logic [4:0]  write_entry;
  logic [31:0] write_data;

  assign continuing  = in_frame && !any_k;
  assign word        = {value[1], value[0], byte3, byte2};
  assign claim       = valid && continuing && at_second && target_free;
  assign frame_end   = valid && continuing && final_column;
  assign frame_abort = valid && in_frame && any_k;

  // Store odd and even message words in two halves of distributed RAM, so the payload copy reads
  // a pair of words a cycle. Word w goes to entry (w + 1) / 2, and data pair k of a WRITE is
  // entry k + 2. The read is registered once, a cycle after its address. Word w is written
  // with column w + 1 from column 3 on, so its entry is the column halved and needs no adder.
  // The write port is registered, so a word lands a cycle after its column. The descriptor of a
  // frame is handed out a cycle after its last column and read two cycles later at the earliest.
  logic [31:0] odd_words [32];
  logic [31:0] even_words [32];
  logic        stored_enable, stored_odd;
  logic [4:0]  stored_entry;
  logic [31:0] stored_data;

  always_comb begin
    write_enable = 1'b0;
    write_entry  = {write_buffer, column[4:1]};
    write_odd    = !column[0];
    write_data   = word;
    if (claim) begin
      write_enable = 1'b1;
      write_entry  = {write_buffer, 4'd0};
      write_odd    = 1'b0;
      write_data   = first_word;
    end else if (second_pending) begin
      write_enable = 1'b1;
      write_entry  = {write_buffer, 4'd1};
      write_odd    = 1'b1;
      write_data   = second_word;
    end else if (valid && continuing && past_second && claimed) begin
      write_enable = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      stored_enable <= 1'b0;
      stored_odd    <= 1'b0;
      stored_entry  <= '0;
      stored_data   <= '0;
    end else begin
      stored_enable <= write_enable;
      stored_odd    <= write_odd;
      stored_entry  <= write_entry;
      stored_data   <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (stored_enable && stored_odd)  odd_words[stored_entry]  <= stored_data;
    if (stored_enable && !stored_odd) even_words[stored_entry] <= stored_data;
    buffer_read_data <= {even_words[buffer_read_addr], odd_words[buffer_read_addr]};
  end

  // Keep each buffer's header words in registers as well. The word enables come from the
  // column flags, registered a column ahead, and not from the write address, to keep the
  // column count's carry chain out of the 192 enables.
  // A header word is also the RAM's write data of its cycle, so it is taken from the registered
  // write port, with its enables registered beside it.
  logic [2:0] header_stored;

  assign header_enable[0] = claim;
  assign header_enable[1] = second_pending;
  assign header_enable[2] = valid && continuing && at_third && !second_pending;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      header_stored <= '0;
      buffer_header <= '0;
    end else begin
      header_stored <= header_enable;
      if (header_stored[0]) buffer_header[stored_entry[4]][31:0]  <= stored_data;
      if (header_stored[1]) buffer_header[stored_entry[4]][63:32] <= stored_data;
      if (header_stored[2]) buffer_header[stored_entry[4]][95:64] <= stored_data;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      in_frame       <= 1'b0;
      claimed        <= 1'b0;
      write_buffer   <= 1'b0;
      final_column   <= 1'b0;
      at_first       <= 1'b0;
      at_second      <= 1'b0;
      past_second    <= 1'b0;
      at_third       <= 1'b0;
      frame_error    <= 1'b0;
      port           <= 1'b0;
      column         <= '0;
      last_column    <= '0;
      seq            <= '0;
      byte2          <= '0;
      byte3          <= '0;
      msg_type       <= '0;
      occupied       <= '0;
      target_free    <= 1'b0;
      second_pending <= 1'b0;
      first_word     <= '0;
      second_word    <= '0;
      overrun        <= 1'b0;
    end else if (retrain) begin
      in_frame       <= 1'b0;
      claimed        <= 1'b0;
      write_buffer   <= 1'b0;
      occupied       <= '0;
      target_free    <= 1'b0;
      second_pending <= 1'b0;
      overrun        <= 1'b0;
    end else begin
      // A buffer whose copy has started may take the next frame, because the copy reads a word
      // a cycle and stays ahead of the writes. The flag lags a cycle, which only delays a claim.
      target_free    <= !occupied[write_buffer];
      overrun        <= valid && continuing && at_second && !target_free;
      second_pending <= claim;
      if (frame_take) occupied[take_buffer] <= 1'b0;

      if (valid) begin
        if (continuing) begin
          // Words are put together across columns: lanes 2, 3 of one and lanes 0, 1 of the next
          if (at_first) first_word <= word;
          if (at_second) begin
            second_word <= word;
            claimed     <= target_free;
            if (target_free) occupied[write_buffer] <= 1'b1;
            // The line address is message bytes 4 to 8, in lanes 2, 3 of column 1 and 0, 1, 2 of column 2
            port <= value[2][0] ^ value[1][0] ^ value[0][0] ^ byte3[0] ^ byte2[0];
          end
          frame_error <= frame_error || any_error;
          byte2       <= value[2];
          byte3       <= value[3];
          column       <= column + 1'b1;
          final_column <= column + 1'b1 == last_column;
          at_first     <= 1'b0;
          at_second    <= at_first;
          past_second  <= past_second || at_second;
          at_third     <= at_second && target_free;
          if (final_column) begin
            in_frame <= 1'b0;
            if (claimed) write_buffer <= !write_buffer;
          end
        end else begin
          // Ends a frame cut by a control symbol, then reads the column afresh
          if (in_frame && claimed) write_buffer <= !write_buffer;
          in_frame <= start;
          if (start) begin
            claimed     <= 1'b0;
            seq         <= value[1];
            msg_type    <= value[2][3:0];
            last_column <= is_long(value[2][3:0]) ? 5'(LONG_WORDS) : 5'(SHORT_WORDS);
            frame_error <= any_error || lanes_k;
            byte2       <= value[2];
            byte3       <= value[3];
            column       <= 5'd1;
            final_column <= 1'b0;
            at_first     <= 1'b1;
            at_second    <= 1'b0;
            past_second  <= 1'b0;
            at_third     <= 1'b0;
          end
        end
      end
    end
  end

  // CRC-16 over every column of the frame, trailer included, must leave zero
  logic        crc_step, crc_first, crc_zero;
  logic [15:0] crc_data_term, crc;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      crc_step      <= 1'b0;
      crc_first     <= 1'b0;
      crc_data_term <= '0;
      crc           <= '0;
      crc_zero      <= 1'b1;
    end else begin
      crc_step      <= valid && (continuing || start);
      crc_first     <= !continuing && start;
      crc_data_term <= crc16_column_data({value[0], value[1], value[2], value[3]});
      crc_zero      <= crc == '0;
      if (crc_step) begin
        crc <= (crc_first ? crc16_column_state(CRC_COLUMN_SEED) : crc16_column_state(crc)) ^ crc_data_term;
      end
    end
  end

  // Descriptors, one per buffer: handed out the cycle after the last column, checked two cycles
  // later, after the CRC's zero test is registered. The commit decides a head frame in two
  // cycles, so a check that lands a cycle after the head still delays no frame. The outputs are
  // registers holding the next head, so the commit stage sees no multiplexer.
  logic [1:0]      descriptor_valid, descriptor_checked, descriptor_port, descriptor_good;
  logic [1:0][7:0] descriptor_seq;
  logic [1:0][3:0] descriptor_type;
  logic [1:0]      valid_next, checked_next, port_next, good_next;
  logic [1:0][7:0] seq_next;
  logic [1:0][3:0] type_next;
  logic            take_next;
  logic            check_q, check_buffer_q, check_error_q;
  logic            check_q2, check_buffer_q2, check_error_q2;
  logic            check_q3, check_buffer_q3, check_error_q3;
  logic            ended_q, ended_abort_q, ended_buffer_q, ended_port_q;
  logic [7:0]      ended_seq_q;
  logic [3:0]      ended_type_q;

  always_comb begin
    valid_next   = descriptor_valid;
    checked_next = descriptor_checked;
    port_next    = descriptor_port;
    good_next    = descriptor_good;
    seq_next     = descriptor_seq;
    type_next    = descriptor_type;
    take_next    = take_buffer;
    if (frame_take) begin
      valid_next[take_buffer] = 1'b0;
      take_next = !take_buffer;
    end
    if (ended_q) begin
      valid_next[ended_buffer_q]   = 1'b1;
      checked_next[ended_buffer_q] = ended_abort_q;
      good_next[ended_buffer_q]    = 1'b0;
      seq_next[ended_buffer_q]     = ended_seq_q;
      type_next[ended_buffer_q]    = ended_type_q;
      port_next[ended_buffer_q]    = ended_port_q;
    end
    if (check_q3) begin
      checked_next[check_buffer_q3] = 1'b1;
      good_next[check_buffer_q3]    = !check_error_q3 && crc_zero;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      descriptor_valid   <= '0;
      descriptor_checked <= '0;
      descriptor_seq     <= '0;
      descriptor_type    <= '0;
      descriptor_port    <= '0;
      descriptor_good    <= '0;
      take_buffer        <= 1'b0;
      frame_lost         <= 1'b0;
      check_q            <= 1'b0;
      check_buffer_q     <= 1'b0;
      check_error_q      <= 1'b0;
      check_q2           <= 1'b0;
      check_buffer_q2    <= 1'b0;
      check_error_q2     <= 1'b0;
      check_q3           <= 1'b0;
      check_buffer_q3    <= 1'b0;
      check_error_q3     <= 1'b0;
      ended_q            <= 1'b0;
      ended_abort_q      <= 1'b0;
      ended_buffer_q     <= 1'b0;
      ended_port_q       <= 1'b0;
      ended_seq_q        <= '0;
      ended_type_q       <= '0;
      frame_ready        <= 1'b0;
      frame_buffer       <= 1'b0;
      frame_seq          <= '0;
      frame_type         <= '0;
      frame_port         <= 1'b0;
      frame_checked      <= 1'b0;
      frame_good         <= 1'b0;
    end else if (retrain) begin
      descriptor_valid <= '0;
      take_buffer      <= 1'b0;
      frame_lost       <= 1'b0;
      check_q          <= 1'b0;
      check_q2         <= 1'b0;
      check_q3         <= 1'b0;
      ended_q          <= 1'b0;
      frame_ready      <= 1'b0;
      frame_buffer     <= 1'b0;
    end else begin
      frame_lost      <= (frame_end || frame_abort) && !claimed;
      check_q         <= frame_end && claimed;
      check_buffer_q  <= write_buffer;
      check_error_q   <= frame_error || any_error;
      check_q2        <= check_q;
      check_buffer_q2 <= check_buffer_q;
      check_error_q2  <= check_error_q;
      check_q3        <= check_q2;
      check_buffer_q3 <= check_buffer_q2;
      check_error_q3  <= check_error_q2;
      ended_q         <= (frame_end || frame_abort) && claimed;
      ended_abort_q   <= frame_abort;
      ended_buffer_q  <= write_buffer;
      ended_port_q    <= port;
      ended_seq_q     <= seq;
      ended_type_q    <= msg_type;

      descriptor_valid   <= valid_next;
      descriptor_checked <= checked_next;
      descriptor_port    <= port_next;
      descriptor_good    <= good_next;
      descriptor_seq     <= seq_next;
      descriptor_type    <= type_next;
      take_buffer        <= take_next;

      frame_ready   <= valid_next[take_next];
      frame_buffer  <= take_next;
      frame_seq     <= seq_next[take_next];
      frame_type    <= type_next[take_next];
      frame_port    <= port_next[take_next];
      frame_checked <= checked_next[take_next];
      frame_good    <= good_next[take_next];
    end
  end

  // Control words: compute the CRC-8, compare it, then report, a cycle each
  logic       control_q, control_ok_q, checked_q, checked_ok_q, matched_q, match_ok_q;
  logic [7:0] matched_code_q, matched_lane1_q, matched_lane2_q;
  logic [7:0] control_code_q, lane1_q, lane2_q, lane3_q, code_term_q, lane_term_q;
  logic [7:0] checked_code_q, checked_lane1_q, checked_lane2_q, checked_lane3_q, checked_crc_q;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      control_q       <= 1'b0;
      control_ok_q    <= 1'b0;
      control_code_q  <= '0;
      code_term_q     <= '0;
      lane_term_q     <= '0;
      lane1_q         <= '0;
      lane2_q         <= '0;
      lane3_q         <= '0;
      checked_q       <= 1'b0;
      checked_ok_q    <= 1'b0;
      checked_code_q  <= '0;
      checked_lane1_q <= '0;
      checked_lane2_q <= '0;
      checked_lane3_q <= '0;
      checked_crc_q   <= '0;
      matched_q       <= 1'b0;
      match_ok_q      <= 1'b0;
      matched_code_q  <= '0;
      matched_lane1_q <= '0;
      matched_lane2_q <= '0;
      ack_event       <= 1'b0;
      nak_event       <= 1'b0;
      credit_event    <= 1'b0;
      sync_event      <= 1'b0;
      sync_flags      <= '0;
      control_seq     <= '0;
      credit_pool     <= '0;
      credit_total    <= '0;
      bad_control     <= 1'b0;
      stray_column    <= 1'b0;
    end else if (retrain) begin
      control_q    <= 1'b0;
      checked_q    <= 1'b0;
      matched_q    <= 1'b0;
      ack_event    <= 1'b0;
      nak_event    <= 1'b0;
      credit_event <= 1'b0;
      sync_event   <= 1'b0;
      bad_control  <= 1'b0;
      stray_column <= 1'b0;
    end else begin
      control_q       <= valid && !continuing && !start && control;
      control_ok_q    <= !lanes_k && !any_error;
      control_code_q  <= control_code(value[0]);

      // The CRC-8 starts from zero and is linear, so the code's part and the lanes' part are
      // formed apart and joined a cycle later
      code_term_q     <= control_crc(control_code(value[0]), 8'h00, 8'h00);
      lane_term_q     <= control_crc(8'h00, value[1], value[2]);
      lane1_q         <= value[1];
      lane2_q         <= value[2];
      lane3_q         <= value[3];
      checked_q       <= control_q;
      checked_ok_q    <= control_ok_q;
      checked_code_q  <= control_code_q;
      checked_lane1_q <= lane1_q;
      checked_lane2_q <= lane2_q;
      checked_lane3_q <= lane3_q;
      checked_crc_q   <= code_term_q ^ lane_term_q;
      stray_column    <= valid && !continuing && !start && !alignment && !control && !value_k0;

      ack_event    <= 1'b0;
      nak_event    <= 1'b0;
      credit_event <= 1'b0;
      sync_event   <= 1'b0;
      bad_control  <= valid && !continuing && !start && !alignment && !control && value_k0;
      matched_q       <= checked_q;
      match_ok_q      <= checked_ok_q && checked_crc_q == checked_lane3_q;
      matched_code_q  <= checked_code_q;
      matched_lane1_q <= checked_lane1_q;
      matched_lane2_q <= checked_lane2_q;
      if (matched_q) begin
        if (match_ok_q) begin
          ack_event    <= matched_code_q == CTRL_CODE_ACK;
          nak_event    <= matched_code_q == CTRL_CODE_NAK;
          credit_event <= matched_code_q == CTRL_CODE_CREDIT;
          sync_event   <= matched_code_q == CTRL_CODE_SYNC;
          sync_flags   <= matched_lane2_q[1:0];
          control_seq  <= matched_lane1_q;
          credit_pool  <= matched_lane1_q[7:4];
          credit_total <= {matched_lane1_q[3:0], matched_lane2_q};
        end else begin
          bad_control <= 1'b1;
        end
      end
    end
  end

endmodule
