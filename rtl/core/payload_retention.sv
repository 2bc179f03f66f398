// Payload retention and resend
module payload_retention
  import bridge_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        counter_reset,
  input  logic [15:0] resend_timeout,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,
  input  logic [1:0]  in_class,
  input  logic        in_supersede_valid,
  input  logic [11:0] in_supersede_entry,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,
  output logic        out_last,
  output logic [1:0]  out_class,

  input  logic        free_valid,
  input  logic [11:0] free_entry,

  output logic        sram_command_valid,
  input  logic        sram_command_ready,
  output logic        sram_command_write,
  output logic [11:0] sram_command_entry,
  output logic [63:0] sram_command_data,
  input  logic        sram_response_valid,
  output logic        sram_response_ready,
  input  logic [63:0] sram_response_data,
  input  logic        sram_response_last,
  input  logic        sram_response_bad,

  output logic [31:0] count_retained,
  output logic [31:0] count_resends,
  output logic [31:0] count_timeouts,
  output logic [31:0] count_cancelled,
  output logic [31:0] count_bad_payload
);

  localparam int TICK_CYCLES   = 90;
  localparam int COMMAND_DEPTH = 16;
  localparam int PENDING_DEPTH = 4;
  localparam int BURST         = 10;
  localparam int MESSAGE_WORDS = HEADER_WORDS + DATA_WORDS;

  // Microsecond time base
  logic [6:0]  tick_count;
  logic [15:0] now;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= '0;
      now        <= '0;
    end else if (tick_count == 7'(TICK_CYCLES - 1)) begin
      tick_count <= '0;
      now        <= now + 16'd1;
    end else begin
      tick_count <= tick_count + 7'd1;
    end
  end

  // Register the timeout, clipped to half the time base so that an age never wraps past it
  logic [15:0] timeout_limit;
  logic        resend_enabled;

  always_ff @(posedge clk) begin
    timeout_limit  <= resend_timeout[15] ? 16'h7FFF : resend_timeout;
    resend_enabled <= resend_timeout != 16'd0;
  end

  // ---------------------------------------------------------------------------
  // Declarations shared by the stream, the state table and the resend

  typedef enum logic [2:0] {
    RESEND_IDLE,
    RESEND_REQUEST,
    RESEND_COLLECT,
    RESEND_ARMED,
    RESEND_SENDING
  } resend_state_t;

  resend_state_t resend_state;
  logic [11:0]   resend_entry;
  logic [4:0]    resend_index;
  logic          resend_accept;
  logic          resend_start;
  logic          cancel_now;

  logic [4:0]  in_word;
  logic        in_open;
  logic        in_write;
  logic        in_accept;
  logic        gate;
  logic        beat_word;
  logic        event_word;
  logic        sweeping;

  logic        beat_push;
  logic [63:0] beat_data;
  logic        read_push;
  logic        command_push;
  logic        command_room;
  logic        burst_open;

  logic        supersede_event;
  logic        first_copy_event;
  logic [11:0] header_entry;
  logic [11:0] burst_entry;

  logic        pending_push;
  logic        pending_room;

  // ---------------------------------------------------------------------------
  // Input register. Words pass through while it is empty, and the ready that port transmit sees
  // comes from registers, so it carries no path from the fabric link or the SRAM side.
  logic        stream_valid;
  logic        stream_ready;
  logic [31:0] stream_data;
  logic        stream_last;
  logic [1:0]  stream_class;
  logic        stream_supersede_valid;
  logic [11:0] stream_supersede_entry;
  logic        skid_valid;
  logic        reset_held;
  logic [31:0] skid_data;
  logic        skid_last;
  logic [1:0]  skid_class;
  logic        skid_supersede_valid;
  logic [11:0] skid_supersede_entry;

  assign in_ready               = !skid_valid && !reset_held;
  assign stream_valid           = skid_valid || in_valid;
  assign stream_data            = skid_valid ? skid_data : in_data;
  assign stream_last            = skid_valid ? skid_last : in_last;
  assign stream_class           = skid_valid ? skid_class : in_class;
  assign stream_supersede_valid = skid_valid ? skid_supersede_valid : in_supersede_valid;
  assign stream_supersede_entry = skid_valid ? skid_supersede_entry : in_supersede_entry;

  always_ff @(posedge clk) begin
    reset_held <= reset;
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      if (stream_ready) skid_valid <= 1'b0;
    end else if (in_valid && in_ready && !stream_ready) begin
      skid_valid           <= 1'b1;
      skid_data            <= in_data;
      skid_last            <= in_last;
      skid_class           <= in_class;
      skid_supersede_valid <= in_supersede_valid;
      skid_supersede_entry <= in_supersede_entry;
    end
  end

  // Transmit stream

  assign in_write  = stream_class == CLASS_WRITE;
  assign in_accept = stream_valid && stream_ready;

  // Words of a first copy that complete an SRAM beat or make a state-table event
  assign beat_word  = in_write && (in_word == 5'd2 || in_word == 5'd3 || (in_word >= 5'd4 && !in_word[0]));
  assign event_word = in_write && ((in_word == 5'd0 && stream_supersede_valid) || stream_last);

  // Hold a new message at its first word while a resend waits for the boundary
  assign gate = !reset && resend_state != RESEND_SENDING
                && (!beat_word || command_room)
                && (!event_word || pending_room)
                && (!in_write || !sweeping)
                && (in_open || resend_state != RESEND_ARMED);

  assign stream_ready = out_ready && gate;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_word <= '0;
      in_open <= 1'b0;
    end else if (in_accept) begin
      in_word <= stream_last ? 5'd0 : in_word + 5'd1;
      in_open <= !stream_last;
    end
  end

  // Send a resend from its registered word, otherwise pass the stream through
  logic [31:0] resend_word;
  logic        resend_valid;
  logic        resend_abort;

  // A free of the entry before the first word is taken withdraws the resend. The first word
  // also waits for room to record the departure time.
  assign resend_abort = resend_state == RESEND_SENDING && resend_index == 5'd0
                        && free_valid && free_entry == resend_entry;
  assign resend_valid = resend_state == RESEND_SENDING && !resend_abort
                        && (resend_index != 5'd0 || pending_room);

  assign out_valid = resend_state == RESEND_SENDING ? resend_valid : stream_valid && gate;
  assign out_data  = resend_state == RESEND_SENDING ? resend_word : stream_data;
  assign out_last  = resend_state == RESEND_SENDING ? resend_index == 5'(MESSAGE_WORDS - 1) : stream_last;
  assign out_class = resend_state == RESEND_SENDING ? CLASS_WRITE : stream_class;

  assign resend_accept = resend_state == RESEND_SENDING && resend_valid && out_ready;

  // Events of a first copy entering the crossing. The entry index comes in header word 2, and
  // the departure is taken at the last word, because a copy held at its payload (an SRAM reset
  // closes the gate) would otherwise be timed from before the wait.
  assign supersede_event  = in_accept && in_write && in_word == 5'd0 && stream_supersede_valid;
  assign first_copy_event = in_accept && in_write && stream_last;
  assign header_entry     = stream_data[19:8];

  // ---------------------------------------------------------------------------
  // SRAM beats of a first copy: H[63:0], H[95:64], then the data words in pairs

  logic [31:0] hold_low;
  logic [31:0] hold_high;

  assign beat_push = in_accept && beat_word;

  always_comb begin
    unique case (in_word)
      5'd2:    beat_data = {hold_high, hold_low};
      5'd3:    beat_data = {32'h0, hold_low};
      default: beat_data = {stream_data, hold_low};
    endcase
  end

  always_ff @(posedge clk) begin
    if (in_accept && in_write) begin
      if (in_word == 5'd1) hold_high <= stream_data;
      else if (in_word == 5'd0 || in_word == 5'd2 || in_word[0]) hold_low <= stream_data;
      if (in_word == 5'd2) burst_entry <= header_entry;
    end
  end

  // A resend read enters the command queue only between messages, because the controller takes
  // a write as consecutive beats, and because taking a place in the queue under a waiting word
  // would withdraw that word
  always_ff @(posedge clk) begin
    if (reset) burst_open <= 1'b0;
    else if (beat_push) burst_open <= in_word != 5'(MESSAGE_WORDS - 1);
  end

  assign read_push    = resend_state == RESEND_REQUEST && !cancel_now && command_room && !burst_open && !in_open
                        && !beat_push;
  assign command_push = beat_push || read_push;

  // Command queue, in order, so that a resend read never passes the write of its slot. The
  // arbiter sees a command only once it is queued whole, so a write message that waits on its
  // link never holds the other port's SRAM traffic in the middle of a burst.
  logic [77:0] command_queue [COMMAND_DEPTH];
  logic [3:0]  command_head;
  logic [3:0]  command_tail;
  logic [4:0]  command_count;
  logic [4:0]  command_whole;
  logic        command_pop;
  logic        command_ends;
  logic [77:0] command_word;
  logic [77:0] command_head_word;

  assign command_pop  = sram_command_valid && sram_command_ready;
  assign command_ends = command_push && (read_push || in_word == 5'(MESSAGE_WORDS - 1));
  assign command_word = beat_push ? {in_word == 5'(MESSAGE_WORDS - 1), 1'b1,
                                     in_word == 5'd2 ? header_entry : burst_entry, beat_data}
                                  : {1'b1, 1'b0, resend_entry, 64'd0};

  always_ff @(posedge clk) begin
    if (command_push) command_queue[command_tail] <= command_word;
  end

  assign command_head_word = command_queue[command_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      command_head  <= '0;
      command_tail  <= '0;
      command_count <= '0;
      command_whole <= '0;
    end else begin
      if (command_push) command_tail <= command_tail + 4'd1;
      if (command_pop)  command_head <= command_head + 4'd1;
      command_count <= command_count + 5'(command_push) - 5'(command_pop);
      command_whole <= command_whole + 5'(command_ends) - 5'(command_pop && command_head_word[77]);
    end
  end

  // Register the room from the count's change, so that the gate does not wait for a compare of
  // the count
  always_ff @(posedge clk) begin
    if (reset)
      command_room <= 1'b1;
    else if (command_push != command_pop)
      command_room <= command_pop || command_count != 5'(COMMAND_DEPTH - 1);
  end

  assign sram_command_valid = command_whole != 5'd0;
  assign sram_command_write = command_head_word[76];
  assign sram_command_entry = command_head_word[75:64];
  assign sram_command_data  = command_head_word[63:0];

  // ---------------------------------------------------------------------------
  // Pending state-table writes. Every event is registered once and then queued. A free takes
  // the write port at once and kills every registered or queued event of its entry, because it
  // is the later event.

  typedef struct packed {
    logic        valid;
    logic        superseded;
    logic [11:0] entry;
    logic [15:0] departure;
  } pending_t;

  pending_t    pending [PENDING_DEPTH];
  pending_t    event_held;
  logic        event_from_stream;
  logic [1:0]  pending_head;
  logic [1:0]  pending_tail;
  logic [2:0]  pending_count;
  logic        pending_pop;
  logic        resend_departs;

  assign resend_departs = resend_accept && resend_index == 5'd0;
  assign pending_room   = pending_count + 3'(event_held.valid) < 3'(PENDING_DEPTH);
  assign pending_push   = event_held.valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_held.valid <= 1'b0;
    end else begin
      event_held.valid <= (supersede_event || first_copy_event || resend_departs)
                          && !(free_valid && free_entry == (supersede_event ? stream_supersede_entry :
                                                             first_copy_event ? burst_entry : resend_entry));
    end
    event_held.superseded <= supersede_event;
    event_held.entry      <= supersede_event ? stream_supersede_entry : first_copy_event ? burst_entry : resend_entry;
    event_held.departure  <= now;
    event_from_stream     <= supersede_event || first_copy_event;
  end

  assign pending_pop = !sweeping && !free_valid && pending_count != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_head  <= '0;
      pending_tail  <= '0;
      pending_count <= '0;
      for (int i = 0; i < PENDING_DEPTH; i++) pending[i].valid <= 1'b0;
    end else begin
      for (int i = 0; i < PENDING_DEPTH; i++)
        if (free_valid && pending[i].entry == free_entry) pending[i].valid <= 1'b0;
      if (pending_pop) pending[pending_head].valid <= 1'b0;
      if (pending_push) begin
        pending[pending_tail]       <= event_held;
        pending[pending_tail].valid <= !(free_valid && free_entry == event_held.entry);
        pending_tail                <= pending_tail + 2'd1;
      end
      if (pending_pop) pending_head <= pending_head + 2'd1;
      pending_count <= pending_count + 3'(pending_push) - 3'(pending_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // State table, 4,096 x {departure, live, superseded} in four block RAMs

  logic [11:0] sweep_address;
  logic        state_write;
  logic [11:0] state_write_entry;
  logic [17:0] state_write_word;
  logic [11:0] scan_address;
  logic [3:0][17:0] bank_data;

  // Clear the table after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping      <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 12'd1;
      if (sweep_address == 12'hFFF) sweeping <= 1'b0;
    end
  end

  // Select the write: sweep, free, then the pending head
  always_comb begin
    pending_t head;
    head = pending[pending_head];
    if (sweeping) begin
      state_write       = 1'b1;
      state_write_entry = sweep_address;
      state_write_word  = '0;
    end else if (free_valid) begin
      state_write       = 1'b1;
      state_write_entry = free_entry;
      state_write_word  = '0;
    end else begin
      state_write       = pending_pop && head.valid;
      state_write_entry = head.entry;
      state_write_word  = head.superseded ? 18'b01 : {head.departure, 2'b10};
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ram_registered #(
      .WIDTH      (18),
      .ADDR_WIDTH (10)
    ) u_state (
      .write_clk    (clk),
      .write_enable (state_write && state_write_entry[11:10] == 2'(bank)),
      .write_addr   (state_write_entry[9:0]),
      .write_data   (state_write_word),
      .read_clk     (clk),
      .read_addr    (scan_address[9:0]),
      .read_data    (bank_data[bank])
    );
  end

  // ---------------------------------------------------------------------------
  // Timeout scan, one entry every two cycles. A scan result is dropped when its entry was
  // written, or has a write pending, at any time between its read and its decision: each of
  // those writes makes the entry ineligible or restarts its age.

  logic        scan_phase;
  logic        scan_issue;
  logic        rewind;
  logic [3:1]  scan_valid;
  logic [11:0] scan_entry [1:3];
  logic [3:1]  scan_dirty;
  logic        scan_candidate;
  logic [15:0] scan_age;
  logic        scan_eligible;
  logic        pending_match;
  logic [17:0] scan_word;

  function automatic logic written(input logic [11:0] entry);
    return state_write && state_write_entry == entry;
  endfunction

  assign scan_issue = scan_phase && !sweeping && resend_enabled && resend_state == RESEND_IDLE;
  assign scan_word  = bank_data[scan_entry[2][11:10]];

  always_comb begin
    pending_match = event_held.valid && event_held.entry == scan_entry[3];
    for (int i = 0; i < PENDING_DEPTH; i++)
      if (pending[i].valid && pending[i].entry == scan_entry[3]) pending_match = 1'b1;
  end

  assign scan_eligible = scan_valid[3] && !scan_dirty[3] && !written(scan_entry[3]) && !pending_match
                         && scan_candidate && scan_age >= timeout_limit && resend_enabled;
  assign resend_start  = scan_eligible && resend_state == RESEND_IDLE;

  // A found entry that meets a resend in progress is read again once it ends
  assign rewind = scan_eligible && resend_state != RESEND_IDLE;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_phase   <= 1'b0;
      scan_address <= '0;
      scan_valid   <= '0;
    end else begin
      scan_phase <= !scan_phase;
      if (rewind) scan_address <= scan_entry[3];
      else if (scan_issue) scan_address <= scan_address + 12'd1;
      scan_valid <= rewind ? 3'b000 : {scan_valid[2:1], scan_issue};
    end
  end

  always_ff @(posedge clk) begin
    scan_entry[1]  <= scan_address;
    scan_dirty[1]  <= written(scan_address);
    scan_entry[2]  <= scan_entry[1];
    scan_dirty[2]  <= scan_dirty[1] || written(scan_entry[1]);
    scan_entry[3]  <= scan_entry[2];
    scan_dirty[3]  <= scan_dirty[2] || written(scan_entry[2]);
    scan_candidate <= scan_word[1] && !scan_word[0];
    scan_age       <= now - scan_word[17:2];
  end

  // ---------------------------------------------------------------------------
  // Resend: read the ten words, check them, then insert the message at a boundary

  logic [63:0] resend_buffer [BURST];
  logic [3:0]  beats_received;
  logic        collect_bad;
  logic        collect_cancelled;
  logic        response_take;
  logic        collect_done;
  logic [3:0]  next_beat;
  logic        next_high;
  logic [63:0] next_pair;

  // Cancel on a free, or on a supersede or new first copy of the entry one cycle after it
  // entered the crossing. The cycle of delay is safe because both events come from inside a
  // WRITE message, which the resend cannot interrupt.
  assign cancel_now = (free_valid && free_entry == resend_entry)
                      || (event_held.valid && event_from_stream && event_held.entry == resend_entry);

  assign sram_response_ready = !reset;
  assign response_take       = sram_response_valid && resend_state == RESEND_COLLECT;
  assign collect_done        = response_take && (sram_response_last || beats_received == 4'(BURST - 1));

  always_ff @(posedge clk) begin
    if (response_take) resend_buffer[beats_received] <= sram_response_data;
  end

  // Word r of the message is half of beat 0 (r < 2), beat 1 (r = 2) or beat 2 + (r - 3) / 2
  always_comb begin
    logic [4:0] next_word;
    logic [4:0] data_word;
    next_word = resend_state == RESEND_SENDING ? resend_index + 5'd1 : 5'd0;
    data_word = next_word - 5'd3;
    if (next_word < 5'd2) begin
      next_beat = 4'd0;
      next_high = next_word[0];
    end else if (next_word == 5'd2) begin
      next_beat = 4'd1;
      next_high = 1'b0;
    end else begin
      next_beat = 4'd2 + 4'(data_word[4:1]);
      next_high = data_word[0];
    end
  end

  assign next_pair = resend_buffer[next_beat];

  // Check the header as it arrives: a WRITE of this entry on this port
  logic        header_type_good;
  logic [31:0] header_line_low;

  always_ff @(posedge clk) begin
    if (response_take && beats_received == 4'd0) begin
      header_type_good <= sram_response_data[3:0] == MSG_WRITE;
      header_line_low  <= sram_response_data[63:32];
    end
  end

  logic beat1_good;

  assign beat1_good = sram_response_data[19:8] == resend_entry
                      && port_of({sram_response_data[7:0], header_line_low}) == 1'(PORT);

  always_ff @(posedge clk) begin
    if (reset) begin
      resend_state <= RESEND_IDLE;
    end else begin
      unique case (resend_state)
        RESEND_IDLE: begin
          if (resend_start) begin
            resend_entry <= scan_entry[3];
            resend_state <= RESEND_REQUEST;
          end
        end
        RESEND_REQUEST: begin
          beats_received    <= '0;
          collect_bad       <= 1'b0;
          collect_cancelled <= 1'b0;
          if (cancel_now) resend_state <= RESEND_IDLE;
          else if (read_push) resend_state <= RESEND_COLLECT;
        end
        RESEND_COLLECT: begin
          if (cancel_now) collect_cancelled <= 1'b1;
          if (response_take) begin
            beats_received <= beats_received + 4'd1;
            if (sram_response_bad || (beats_received == 4'd1 && !(header_type_good && beat1_good)))
              collect_bad <= 1'b1;
          end
          if (collect_done) resend_state <= resend_outcome();
        end
        RESEND_ARMED: begin
          if (cancel_now) resend_state <= RESEND_IDLE;
          else if (!in_open) resend_state <= RESEND_SENDING;
        end
        RESEND_SENDING: begin
          if (resend_abort) resend_state <= RESEND_IDLE;
          else if (resend_accept && out_last) resend_state <= RESEND_IDLE;
        end
        default: resend_state <= RESEND_IDLE;
      endcase
    end
  end

  // Outcome of a collected burst: every beat present, none bad, header checked, not cancelled
  function automatic resend_state_t resend_outcome();
    if (collect_cancelled || cancel_now) return RESEND_IDLE;
    if (collect_bad || sram_response_bad || !sram_response_last || beats_received != 4'(BURST - 1))
      return RESEND_IDLE;
    return RESEND_ARMED;
  endfunction

  // Step through the message words, the next one registered ahead
  always_ff @(posedge clk) begin
    if (resend_state != RESEND_SENDING) begin
      resend_index <= '0;
      resend_word  <= next_high ? next_pair[63:32] : next_pair[31:0];
    end else if (resend_accept) begin
      resend_index <= resend_index + 5'd1;
      resend_word  <= next_high ? next_pair[63:32] : next_pair[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Counters, one cycle behind their events

  logic event_retained;
  logic event_resend;
  logic event_timeout;
  logic event_cancelled;
  logic event_bad;

  always_ff @(posedge clk) begin
    event_retained  <= beat_push && in_word == 5'(MESSAGE_WORDS - 1);
    event_resend    <= resend_accept && resend_index == 5'd0;
    event_timeout   <= resend_start;
    event_cancelled <= (resend_state inside {RESEND_REQUEST, RESEND_ARMED} && cancel_now)
                       || (collect_done && (collect_cancelled || cancel_now))
                       || resend_abort;
    event_bad       <= collect_done && !collect_cancelled && !cancel_now && resend_outcome() == RESEND_IDLE;

    if (counter_reset) begin
      count_retained    <= '0;
      count_resends     <= '0;
      count_timeouts    <= '0;
      count_cancelled   <= '0;
      count_bad_payload <= '0;
    end else if (!reset) begin
      count_retained    <= count_retained + 32'(event_retained);
      count_resends     <= count_resends + 32'(event_resend);
      count_timeouts    <= count_timeouts + 32'(event_timeout);
      count_cancelled   <= count_cancelled + 32'(event_cancelled);
      count_bad_payload <= count_bad_payload + 32'(event_bad);
    end
  end

endmodule
