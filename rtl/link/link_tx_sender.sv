// Transmit scheduling, replay and framing
module link_tx_sender #(
  parameter int GRANT_POOLS = 9
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         lanes_in_reset,

  // new frames from the queues and from the read crossing
  input  logic                         queue_ready,
  input  logic                         queue_pool,
  output logic                         queue_active,
  output logic [4:0]                   queue_word,
  input  logic [31:0]                  queue_data,
  output logic                         queue_done,
  output logic                         queue_done_long,
  input  logic                         read_waiting,
  output logic [4:0]                   read_word,
  input  logic [31:0]                  read_data,
  output logic                         read_done,

  // receive side state, crossed from rx_clk
  input  logic [7:0]                   ack_seq,
  input  logic [2:0]                   ack_count,
  input  logic [7:0]                   nak_seq,
  input  logic [2:0]                   nak_count,
  input  logic                         control_waiting,
  input  logic                         control_nak,
  input  logic [7:0]                   control_seq,
  output logic                         control_take,
  input  logic [1:0][11:0]             far_total,
  input  logic                         synced,
  input  logic [2:0]                   far_restart_count,
  input  logic [2:0]                   far_repeat_count,
  input  logic [7:0]                   far_sync_seq,
  input  logic                         far_sync_cleared,

  input  logic [GRANT_POOLS-1:0][11:0] grant_total,

  input  logic [4:0]                   column_count,
  input  logic [4:0]                   busy_count,
  output logic                         column_push,
  output logic [3:0][9:0]              column_minus,
  output logic [3:0][9:0]              column_plus,
  output logic [3:0]                   column_flips,
  output logic                         column_idle,
  output logic                         column_continues,

  output logic                         departed,
  output logic [3:0]                   departed_type,
  output logic                         replaying,
  output logic                         credit_waiting,

  output logic                         count_frame,
  output logic                         count_replayed,
  output logic                         count_nak_received,
  output logic                         count_timeout,
  output logic                         count_stale,
  output logic                         count_ack_sent,
  output logic                         count_nak_sent,
  output logic                         count_credit_sent
);

  import bridge_pkg::*;
  import link_base_pkg::*;

  localparam int          IN_FLIGHT_LIMIT = 9;
  localparam logic [12:0] REPLAY_TIMEOUT  = 13'd8191;
  localparam logic [7:0]  ALIGN_INTERVAL  = 8'd224;
  localparam logic [5:0]  RESTART_INTERVAL = 6'd63;
  localparam int          POOL_BITS       = (GRANT_POOLS > 1) ? $clog2(GRANT_POOLS) : 1;

  // New frames: the read crossing first, then the queues
  logic        source_ready, source_pool, source_active, source_done, source_done_long;
  logic        read_frame_waiting;
  logic [4:0]  source_word;
  logic [31:0] source_data;

  link_tx_source_select source_select (
    .clk(clk), .reset(reset),
    .source_ready(source_ready), .source_pool(source_pool), .source_active(source_active),
    .source_word(source_word), .source_data(source_data), .source_done(source_done),
    .source_done_long(source_done_long),
    .read_waiting(read_waiting), .read_word(read_word), .read_data(read_data), .read_done(read_done),
    .queue_ready(queue_ready), .queue_pool(queue_pool), .queue_active(queue_active),
    .queue_word(queue_word), .queue_data(queue_data), .queue_done(queue_done),
    .queue_done_long(queue_done_long),
    .read_frame_waiting(read_frame_waiting)
  );

  typedef enum logic [1:0] {KIND_ALIGN, KIND_CONTROL, KIND_FRAME} column_kind_t;

  typedef struct packed {
    logic         valid;
    column_kind_t kind;
    logic         idle;
    logic [7:0]   control_k;
    logic [7:0]   control_extra;    // code at issue, check byte from stage 2 on
    logic [7:0]   byte1;
    logic [7:0]   byte2;
    logic         first;
    logic         last;
    logic         replay;
    logic         has_word;
    logic [7:0]   seq;
    logic [4:0]   column;
  } issue_t;

  // Link sequence state
  logic [7:0]       next_seq, unacked, send_pointer, outstanding;
  logic [7:0]       outstanding_q;
  logic             rewind_pending;
  logic [12:0]      replay_timer;
  logic [1:0][11:0] consumed;

  assign outstanding = next_seq - unacked;

  // Scheduler state
  logic        busy, frame_replay, frame_long, long_known, frame_pool;
  logic [1:0]  hold;
  logic        hold_clear;
  logic        new_ready_q, new_pool_checked;
  logic [7:0]  frame_seq;
  logic [4:0]  column;
  logic [3:0]  in_flight;
  logic        column_sent;
  logic [7:0]  align_count;
  logic [2:0]  ack_seen_count, nak_sent_count;
  logic        ack_wanted;
  logic [3:0]  frame_type;
  logic        issue;
  issue_t      issue_now, stage1, stage2;
  logic [31:0] replay_data, word;

  // Credit state
  logic [GRANT_POOLS-1:0][11:0] sent_total;
  logic [GRANT_POOLS-1:0]       dirty;
  logic [POOL_BITS-1:0]         credit_pick, refresh_pool;
  logic                         credit_any;
  logic [5:0]                   refresh_count;
  logic [1:0]                   credit_cooldown, ack_cooldown;
  logic [1:0]                   credit_ok;
  logic                         window_ok;

  // Local copies of the lane reset flag, one for the pick and one for the column push.
  // keep stops synthesis from merging them with each other and with the copies in the
  // other endpoints, which would bring back one flag net across the die.
  logic lanes_in_reset_pick, lanes_in_reset_push;

  (* keep *)
  always_ff @(posedge clk or posedge reset)
    if (reset) lanes_in_reset_pick <= 1'b1;
    else       lanes_in_reset_pick <= lanes_in_reset;

  (* keep *)
  always_ff @(posedge clk or posedge reset)
    if (reset) lanes_in_reset_push <= 1'b1;
    else       lanes_in_reset_push <= lanes_in_reset;

  // Registered inputs of the pick. Some lag up to three cycles behind a commit, a repoint or the
  // source's own registers, so those hold the pick for three cycles; any other change only
  // makes a column wait. The space flags allow for a column issued in the cycle they are computed.
  logic space, idle_space, new_ready, replay_ready, behind, align_due, credit_pending;
  logic restarting, sync_pending, restart_pending, frames_held;
  logic ack_pending, nak_pending, new_ready_next, replay_ready_next;
  logic [1:0][11:0] available;
  logic [POOL_BITS-1:0] credit_pick_q, credit_pool_q;
  logic pick_repoint_q, pick_align_q, pick_sync_q, pick_nak_q, pick_ack_q, pick_credit_q;
  logic pick_replay_q, pick_new_q, pick_idle_q, pick_control_q, pick_issue_q;

  assign available[0]      = far_total[0] - consumed[0];
  assign available[1]      = far_total[1] - consumed[1];
  assign new_ready         = new_ready_q;
  assign ack_pending       = ack_wanted;
  assign nak_pending       = nak_count != nak_sent_count;
  assign new_ready_next    = source_ready && credit_ok[source_pool] && window_ok && !restarting;
  assign replay_ready_next = send_pointer != next_seq;
  assign replaying         = replay_ready;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      space          <= 1'b0;
      idle_space     <= 1'b0;
      credit_ok      <= '0;
      window_ok      <= 1'b0;
      new_ready_q    <= 1'b0;
      new_pool_checked <= 1'b0;
      replay_ready   <= 1'b0;
      behind         <= 1'b0;
      align_due      <= 1'b0;
      credit_pending <= 1'b0;
      restarting     <= 1'b1;
      credit_waiting <= 1'b0;
    end else begin
      space          <= 5'(in_flight) + busy_count < 5'(IN_FLIGHT_LIMIT - 1) && !lanes_in_reset_pick;
      idle_space     <= 5'(in_flight) + column_count < 5'(IN_FLIGHT_LIMIT - 1) && !lanes_in_reset_pick;
      credit_ok[0]   <= available[0] != '0 && !available[0][11];
      credit_ok[1]   <= available[1] != '0 && !available[1][11];
      window_ok      <= outstanding < 8'(REPLAY_FRAMES);
      new_ready_q    <= new_ready_next;
      credit_waiting <= source_ready && !credit_ok[source_pool] && !restarting;
      restarting     <= !synced;
      new_pool_checked <= source_pool;
      replay_ready   <= replay_ready_next;
      behind         <= (unacked - send_pointer) != 8'd0 && (unacked - send_pointer) <= 8'(REPLAY_FRAMES);
      align_due      <= align_count >= ALIGN_INTERVAL && !pick_align_q;

      // Hold off the request while a credit goes out, because the choice still names its pool
      credit_pending <= credit_any && credit_cooldown == '0 && dirty[credit_pick_q] && !pick_credit_q;
    end
  end

  // Choice of the next pool to report: a changed pool 3 or 4 first, the two in turn. Pool 7
  // alternates with the rest, which are the ACK and the other pools round-robin: the lowest changed
  // pool above the last one reported, else the lowest changed pool, which is a wrap of the turn.
  // The ACK takes its turn at the wrap.
  logic [GRANT_POOLS-1:0] above_last, dirty_above, dirty_rate, dirty_response, dirty_other;
  logic [POOL_BITS-1:0]   lowest_above, lowest_dirty, rate_pick;
  logic                   last_rate_pool, rate_dirty, credit_wrap, response_turn, response_first;

  always_comb begin
    dirty_rate     = '0;
    dirty_response = '0;
    if (GRANT_POOLS > 7) begin
      dirty_rate[3 % GRANT_POOLS]     = dirty[3 % GRANT_POOLS];
      dirty_rate[4 % GRANT_POOLS]     = dirty[4 % GRANT_POOLS];
      dirty_response[7 % GRANT_POOLS] = dirty[7 % GRANT_POOLS];
    end
  end

  // Report pool 0 or 1 right after the rate pools once half of it waits unreported. A host that
  // reads one port at the full rate spends the 8 credits of its port in 3 us, which is less than
  // the turn can take to come round.
  logic [1:0][11:0] unreported;
  logic [1:0]       port_urgent, dirty_urgent;
  logic             urgent_dirty;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      unreported[p]   = grant_total[p % GRANT_POOLS] - sent_total[p % GRANT_POOLS];
      dirty_urgent[p] = dirty[p % GRANT_POOLS] && port_urgent[p];
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) port_urgent <= '0;
    else
      for (int p = 0; p < 2; p++)
        port_urgent[p] <= GRANT_POOLS > 7 && !unreported[p][11] && unreported[p] >= 12'd4;
  end

  assign urgent_dirty   = dirty_urgent != '0;
  assign dirty_other    = dirty & ~dirty_rate & ~dirty_response;
  assign dirty_above    = dirty_other & above_last;
  assign rate_dirty     = dirty_rate != '0;
  assign response_first = dirty_response != '0 && (response_turn || (dirty_other == '0 && !ack_wanted));
  assign rate_pick      = POOL_BITS'((dirty_rate[4 % GRANT_POOLS] && (!dirty_rate[3 % GRANT_POOLS] || !last_rate_pool)) ?
                                     4 : 3);
  assign credit_any     = dirty != '0;
  assign credit_wrap    = !rate_dirty && !urgent_dirty && !response_first && dirty_above == '0;
  assign credit_pick    = rate_dirty ? rate_pick :
                          urgent_dirty ? POOL_BITS'(dirty_urgent[0] ? 0 : 1 % GRANT_POOLS) :
                          response_first ? POOL_BITS'(7 % GRANT_POOLS) :
                          (dirty_above != '0 ? lowest_above : lowest_dirty);

  always_comb begin
    lowest_above = '0;
    lowest_dirty = '0;
    for (int i = GRANT_POOLS - 1; i >= 0; i--) begin
      if (dirty_above[i]) lowest_above = POOL_BITS'(i);
      if (dirty_other[i]) lowest_dirty = POOL_BITS'(i);
    end
  end

  // The pool is registered before its total is looked up; both are a cycle behind the choice
  logic [11:0]          credit_total_q;
  logic                 credit_rate_q, credit_wrap_q;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      credit_pick_q  <= '0;
      credit_pool_q  <= '0;
      credit_total_q <= '0;
      credit_rate_q  <= 1'b0;
      credit_wrap_q  <= 1'b0;
    end else begin
      credit_pick_q  <= credit_pick;
      credit_rate_q  <= rate_dirty || urgent_dirty || response_first;
      credit_wrap_q  <= credit_wrap;
      credit_pool_q  <= credit_pick_q;
      credit_total_q <= grant_total[credit_pick_q];
    end
  end

  // Choose the next column: alignment when due, NAK, a changed pool 3 or 4, pool 7 in its turn,
  // the ACK and the other credits in turn, replayed frames, new frames, then the rest, idling on
  // alignment. Control columns wait for the control column limit while a frame could be sent. The
  // choice is registered and carried out the next cycle, and no choice is made meanwhile.
  typedef enum logic [3:0] {
    PICK_NONE, PICK_REPOINT, PICK_ALIGN, PICK_SYNC, PICK_NAK, PICK_ACK, PICK_CREDIT, PICK_REPLAY, PICK_NEW,
    PICK_IDLE
  } pick_t;
  pick_t pick_next;
  logic  pick_pending, control_allowed, control_issued, ack_turn;
  logic  frames_held_next, replay_can_send_next;
  logic [2:0] credit_hold;
  logic  credit_hold_clear, ack_cooldown_clear;

  assign replay_can_send_next = replay_ready_next && !frames_held_next;

  // Keep the ACK out of the frame hold after a credit word. The cooldown hides the waiting pool for
  // those cycles, and an ACK taken then filled the second column of every gap while reads kept an
  // ACK wanted, so pools 0 and 7 waited for a gap without one. An ACK that has waited 512 cycles
  // (3.4 us) on a requester link goes ahead of the turn, because reads that keep pools 0 and 7
  // changing could otherwise hold it for 9 us, most of the host's replay window.
  logic [9:0] ack_wait;
  logic       ack_due;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)                         ack_wait <= '0;
    else if (!ack_wanted || pick_ack_q) ack_wait <= '0;
    else if (!ack_wait[9])             ack_wait <= ack_wait + 1'b1;
  end

  assign ack_due        = GRANT_POOLS > 7 && ack_wait[9];
  assign ack_turn       = ack_due || (!credit_pending && credit_hold_clear) ||
                          (credit_pending && credit_wrap_q && ack_cooldown_clear);

  link_tx_control_limit control_limit (
    .clk(clk), .reset(reset),
    .replay_can_send_next(replay_can_send_next), .frames_held_next(frames_held_next),
    .new_ready(new_ready), .read_waiting(read_frame_waiting),
    .frame_column(issue_now.valid && issue_now.kind == KIND_FRAME), .control_column(control_issued),
    .control_allowed(control_allowed)
  );

  always_comb begin
    pick_next = PICK_NONE;
    if (!pick_pending && !busy && hold_clear && space) begin
      if (rewind_pending || behind)                                  pick_next = PICK_REPOINT;
      else if (align_due && control_allowed)                         pick_next = PICK_ALIGN;
      else if (sync_pending && control_allowed)                      pick_next = PICK_SYNC;
      else if (nak_pending && control_allowed)                       pick_next = PICK_NAK;
      else if (credit_pending && credit_rate_q && control_allowed)   pick_next = PICK_CREDIT;
      else if (ack_pending && ack_turn && control_allowed)           pick_next = PICK_ACK;
      else if (credit_pending && control_allowed)                    pick_next = PICK_CREDIT;
      else if (!credit_hold_clear && control_allowed)                pick_next = PICK_NONE;
      else if (replay_ready && !frames_held)                         pick_next = PICK_REPLAY;
      else if (new_ready && !frames_held)                            pick_next = PICK_NEW;
      else if (idle_space)                                           pick_next = PICK_IDLE;
    end
  end

  // The pick is registered one-hot, so that carrying it out never waits for its decode

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      pick_pending   <= 1'b0;
      pick_repoint_q <= 1'b0;
      pick_align_q   <= 1'b0;
      pick_sync_q    <= 1'b0;
      pick_nak_q     <= 1'b0;
      pick_ack_q     <= 1'b0;
      pick_credit_q  <= 1'b0;
      pick_replay_q  <= 1'b0;
      pick_new_q     <= 1'b0;
      pick_idle_q    <= 1'b0;
      pick_control_q <= 1'b0;
      pick_issue_q   <= 1'b0;
    end else begin
      pick_pending   <= pick_next != PICK_NONE;
      pick_repoint_q <= pick_next == PICK_REPOINT;
      pick_align_q   <= pick_next == PICK_ALIGN;
      pick_sync_q    <= pick_next == PICK_SYNC;
      pick_nak_q     <= pick_next == PICK_NAK;
      pick_ack_q     <= pick_next == PICK_ACK;
      pick_credit_q  <= pick_next == PICK_CREDIT;
      pick_replay_q  <= pick_next == PICK_REPLAY;
      pick_new_q     <= pick_next == PICK_NEW;
      pick_idle_q    <= pick_next == PICK_IDLE;
      pick_control_q <= pick_next inside {PICK_SYNC, PICK_NAK, PICK_ACK, PICK_CREDIT};
      pick_issue_q   <= pick_next != PICK_NONE && pick_next != PICK_REPOINT;
    end
  end

  // Link restart: RESTART every 64 columns while this end restarts, one ANSWER after each
  // restart of the far end and each repeat, both with the sequence expected next. This end
  // restarts only after a whole-bridge reset, so its RESTART is always CLEARED. The answer
  // waits three cycles for the lowered grant totals, so that every credit word after it
  // carries them.
  logic [2:0] far_restart_seen, far_repeat_seen;
  logic       restart_event, repeat_event, answer_event, answer_pending, restart_waiting;
  logic [1:0] answer_wait;
  logic [5:0] restart_timer;
  logic [7:0] sync_seq_q;
  logic [2:0] sync_flags_q;

  assign restart_pending = far_restart_count != far_restart_seen;

  // Register the restart for the pick and for taking it, because the count comes straight from
  // the crossing. A frame picked in the cycle of the lag is taken as under way.
  always_ff @(posedge clk or posedge reset)
    if (reset) restart_waiting <= 1'b0;
    else       restart_waiting <= restart_pending && !restart_event;

  // Hold frames until the answer has gone, because the far end drops every frame before it. The
  // flag is registered from the next restart and answer state.
  assign frames_held_next = restart_pending || restart_event || repeat_event || (answer_pending && !pick_sync_q);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) frames_held <= 1'b0;
    else begin
      frames_held <= frames_held_next;
`ifndef SYNTHESIS
      assert (frames_held == (restart_waiting || answer_pending))
        else $error("link_tx_sender: frame hold flag %0b", frames_held);
`endif
    end
  end
  assign repeat_event    = far_repeat_count != far_repeat_seen;
  assign answer_event    = restarting && synced;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      far_restart_seen <= '0;
      far_repeat_seen  <= '0;
      answer_pending   <= 1'b0;
      answer_wait      <= '0;
      restart_timer    <= '0;
      sync_pending     <= 1'b0;
      sync_seq_q       <= '0;
      sync_flags_q     <= '0;
    end else begin
      if (restart_event || repeat_event) begin
        if (restart_event) far_restart_seen <= far_restart_count;
        far_repeat_seen  <= far_repeat_count;
        answer_pending   <= 1'b1;
        answer_wait      <= 2'd3;
      end else begin
        if (pick_sync_q) answer_pending <= 1'b0;
        if (answer_wait != '0) answer_wait <= answer_wait - 1'b1;
      end

      if (pick_sync_q)                        restart_timer <= RESTART_INTERVAL;
      else if (issue && restart_timer != '0) restart_timer <= restart_timer - 1'b1;

      // No pick follows a pick at once, so clearing the flag after the pick is soon enough
      sync_pending <= ((answer_pending && answer_wait == '0) || (restarting && restart_timer == '0)) &&
                      !pick_sync_q;
      sync_seq_q   <= ack_seq + 1'b1;
      sync_flags_q <= {restarting, answer_pending, restarting};
    end
  end

  // A new frame goes only if the source still offers the pool whose credit was checked
  logic new_taken, frame_start, pick_idle, pick_control;

  assign new_taken    = pick_new_q && source_ready && source_pool == new_pool_checked;
  assign frame_start  = new_taken || pick_replay_q;
  assign pick_idle    = pick_idle_q || (pick_new_q && !new_taken);
  assign pick_control   = pick_control_q;
  assign control_issued = pick_control_q || pick_align_q;

  // Column 2 waits for the frame length, so the next column's last flag can be registered. The
  // wait is registered from the next column and length flag.
  logic frame_column, last_column, column_ready, column_ready_next, length_seen;
  assign frame_column = busy && space && column_ready;
  assign issue        = frame_column || pick_issue_q;
  assign length_seen  = stage2.valid && stage2.kind == KIND_FRAME && stage2.first;

  assign column_ready_next = !busy || length_seen || long_known || (frame_column ? column == 5'd0 : column < 5'd2);

  always_ff @(posedge clk or posedge reset) begin
    if (reset) column_ready <= 1'b1;
    else begin
      column_ready <= column_ready_next;
`ifndef SYNTHESIS
      assert (column_ready == (column < 5'd2 || long_known))
        else $error("link_tx_sender: column wait flag %0b for column %0d", column_ready, column);
`endif
    end
  end

  // Build the issued column from the one-hot pick with AND-OR terms
  always_comb begin
    issue_now = '0;
    issue_now.valid         = issue;
    issue_now.kind          = pick_control ? KIND_CONTROL : (frame_start ? KIND_FRAME : KIND_ALIGN);
    issue_now.idle          = pick_idle;
    issue_now.control_k     = ({8{pick_nak_q}} & K28_2) | ({8{pick_ack_q}} & K28_1) | ({8{pick_credit_q}} & K28_3) |
                              ({8{pick_sync_q}} & K28_4);
    issue_now.control_extra = ({8{pick_nak_q}} & CTRL_CODE_NAK) | ({8{pick_ack_q}} & CTRL_CODE_ACK) |
                              ({8{pick_credit_q}} & CTRL_CODE_CREDIT) | ({8{pick_sync_q}} & CTRL_CODE_SYNC);
    issue_now.byte1         = ({8{pick_nak_q}} & nak_seq) | ({8{pick_ack_q}} & ack_seq) |
                              ({8{pick_credit_q}} & {4'(credit_pool_q), credit_total_q[11:8]}) |
                              ({8{pick_sync_q}} & sync_seq_q);
    issue_now.byte2         = ({8{pick_credit_q}} & credit_total_q[7:0]) | ({8{pick_sync_q}} & {5'd0, sync_flags_q});
    issue_now.first         = frame_start;
    issue_now.replay        = pick_replay_q;
    issue_now.has_word      = frame_start;
    issue_now.seq           = pick_replay_q ? send_pointer : next_seq;
    if (frame_column) begin
      issue_now.kind     = KIND_FRAME;
      issue_now.first    = 1'b0;
      issue_now.last     = last_column;
      issue_now.replay   = frame_replay;
      issue_now.has_word = !last_column;
      issue_now.seq      = frame_seq;
      issue_now.column   = column;
    end
  end

  logic commit_frame;
  assign commit_frame = frame_column && last_column;

  // Word addresses come from registers only: column 0 of the next frame while idle
  assign source_active    = busy;
  assign source_word      = busy ? column : 5'd0;

  // Register the commit toward the source, which frees its words a cycle later. The next new
  // frame is picked no earlier than the fourth cycle after the commit, and the source's ready
  // flag is by then up to date.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      source_done      <= 1'b0;
      source_done_long <= 1'b0;
    end else begin
      source_done      <= commit_frame && !frame_replay;
      source_done_long <= frame_long;
    end
  end

  // Far-end ACK and NAK: take one, then check it against the frames outstanding and move unacked.
  // A take waits for the check before it, so that its offset starts from the unacked that the check
  // leaves. One taken in the cycle of a restart or an answer is checked against the range before
  // it and leaves unacked as the restart set it.
  logic             far_pending, far_apply, far_in_range, far_nak_good, far_ack_good;
  logic             far_is_nak;
  logic signed [8:0] far_offset;
  logic [7:0]        far_unacked;

  assign control_take = control_waiting && !far_pending;

  // A NAK names the first frame to resend, so it may also name the next new frame. Its offset is
  // taken one lower, so that a single compare serves both.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      far_pending <= 1'b0;
      far_apply   <= 1'b0;
      far_is_nak  <= 1'b0;
      far_offset  <= '0;
      far_unacked <= '0;
    end else begin
      far_pending <= control_take;
      far_apply   <= control_take && !restart_event && !answer_event;
      if (control_take) begin
        far_is_nak  <= control_nak;
        far_offset  <= $signed({1'b0, 8'(control_seq - unacked)}) - 9'(control_nak);
        far_unacked <= control_nak ? control_seq : control_seq + 1'b1;
      end
    end
  end

  // The count of outstanding frames may lag: a frame committed that late cannot be acknowledged yet
  assign far_in_range = far_offset < $signed({1'b0, outstanding_q});

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      outstanding_q <= '0;
      far_nak_good  <= 1'b0;
      far_ack_good  <= 1'b0;
      count_stale   <= 1'b0;
    end else begin
      outstanding_q <= outstanding;
      far_nak_good  <= far_pending && far_is_nak && far_in_range;
      far_ack_good  <= far_pending && !far_is_nak && far_in_range;
      count_stale   <= far_pending && !far_in_range;
    end
  end

  // After a far-end restart every frame that is resent from the far end's sequence up to the
  // last one sent is charged again, once, to the pool it was sent on. Resends go in sequence
  // order, so a pointer walks the range. The restart is taken with no frame picked or under way
  // and no charge, ACK or NAK in progress, and no frame starts while it waits.
  logic [31:0] slot_pool;
  logic [7:0]  charge_next, charge_end;
  logic        charge_done, charge_pool, charge_match;

  assign restart_event = restart_waiting && !pick_pending && !busy && !source_done && !charge_done && !far_pending;

  // The sequence of a frame is fixed from its start, so the match is registered
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      slot_pool    <= '0;
      charge_next  <= '0;
      charge_end   <= '0;
      charge_match <= 1'b0;
      charge_done  <= 1'b0;
      charge_pool  <= 1'b0;
    end else begin
      charge_match <= frame_seq == charge_next && charge_next != charge_end;
      charge_done  <= commit_frame && frame_replay && charge_match;
      charge_pool  <= slot_pool[frame_seq[4:0]];
      if (commit_frame && frame_replay && charge_match) charge_next <= charge_next + 1'b1;
      if (commit_frame && !frame_replay) slot_pool[frame_seq[4:0]] <= frame_pool;
      if (restart_event) begin
        charge_next <= far_sync_seq;
        charge_end  <= far_sync_cleared ? far_sync_seq : next_seq;
      end
    end
  end

  // Sequence, replay and frame progress
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      next_seq             <= '0;
      unacked              <= '0;
      send_pointer         <= '0;
      rewind_pending       <= 1'b0;
      replay_timer         <= '0;
      consumed             <= '0;
      busy                 <= 1'b0;
      hold                 <= '0;
      hold_clear           <= 1'b1;
      frame_replay         <= 1'b0;
      frame_pool           <= 1'b0;
      frame_long           <= 1'b0;
      long_known           <= 1'b0;
      last_column          <= 1'b0;
      frame_seq            <= '0;
      column               <= '0;
      align_count          <= '0;
      ack_seen_count       <= '0;
      ack_wanted           <= 1'b0;
      nak_sent_count       <= '0;
      count_nak_received   <= 1'b0;
      count_timeout        <= 1'b0;
    end else begin
      hold               <= (commit_frame || pick_repoint_q) ? 2'd3 : (hold != '0 ? hold - 1'b1 : hold);
      hold_clear         <= !commit_frame && !pick_repoint_q && hold <= 2'd1;
      count_nak_received <= far_nak_good;
      count_timeout      <= 1'b0;

      // A NAK also acknowledges every frame before it
      if (far_apply && far_in_range) unacked <= far_unacked;
      if (far_nak_good) rewind_pending <= 1'b1;

      // Continue from where the far end expects. It has committed every frame before that, and
      // one whose sequences were cleared, or this end after its own restart, takes new frames
      // from there.
      if (restart_event || answer_event) unacked <= far_sync_seq;

      // Go back to the oldest frame after a quiet spell or a transmit reset
      if (outstanding_q == '0 || far_nak_good || far_ack_good) begin
        replay_timer <= '0;
      end else if (replay_timer == REPLAY_TIMEOUT) begin
        replay_timer   <= '0;
        rewind_pending <= 1'b1;
        count_timeout  <= 1'b1;
      end else begin
        replay_timer <= replay_timer + 1'b1;
      end
      if (lanes_in_reset_pick || restart_event || repeat_event || answer_event) rewind_pending <= 1'b1;

      if (pick_repoint_q) begin
        send_pointer   <= unacked;
        rewind_pending <= 1'b0;
      end

      // Column accounting: idle columns may be dropped on the way, so only due ones count. Count at
      // issue, so that the due flag falls before the next pick.
      if (issue) align_count <= pick_align_q ? '0 : (align_count != '1 ? align_count + 1'b1 : align_count);
      if (pick_nak_q) nak_sent_count <= nak_count;

      // Keep the ACK request until an ACK goes. Comparing the count with the one last sent lost
      // the request when eight commits passed between two ACKs.
      ack_seen_count <= ack_count;
      if (ack_count != ack_seen_count) ack_wanted <= 1'b1;
      else if (pick_ack_q)             ack_wanted <= 1'b0;

      // Frame progress; a new frame is committed for replay when its last column issues. The
      // frame's registers load in every idle cycle, so that only busy waits for the source's
      // check; nothing reads them while idle.
      if (frame_start) busy <= 1'b1;
      if (!busy) begin
        frame_replay         <= pick_replay_q;
        frame_pool           <= source_pool;
        frame_seq            <= pick_replay_q ? send_pointer : next_seq;
        column               <= 5'd1;
        long_known           <= 1'b0;
        last_column          <= 1'b0;
      end else if (frame_column) begin
        column      <= column + 1'b1;
        last_column <= column >= 5'd2 && (frame_long ? column == 5'(LONG_WORDS - 1) : column == 5'(SHORT_WORDS - 1));
        if (last_column) begin
          busy         <= 1'b0;
          send_pointer <= send_pointer + 1'b1;
          if (!frame_replay) next_seq <= next_seq + 1'b1;
        end
      end
      if ((restart_event && far_sync_cleared) || answer_event) next_seq <= far_sync_seq;

      // Charge the credit a cycle after the commit, from the registered commit toward the source.
      // A far-end restart starts the far end's pools again from 0.
      if (restart_event)    consumed <= '0;
      else if (source_done) consumed[frame_pool] <= consumed[frame_pool] + 1'b1;
      else if (charge_done) consumed[charge_pool] <= consumed[charge_pool] + 1'b1;

      if (length_seen) begin
        long_known <= 1'b1;
        frame_long <= is_long(word[3:0]);
      end
    end
  end

  // Credits: report each pool when it changes, and refresh one pool every 64 columns. Every
  // pool follows an ANSWER, also the answer to a repeat, because the far end drops the totals
  // that it received before the answer.
  logic answer_sent, credit_hold_set;

  assign answer_sent     = pick_sync_q && sync_flags_q[1];
  assign credit_hold_set = GRANT_POOLS > 7 && pick_credit_q && (dirty & ~(GRANT_POOLS'(1) << credit_pool_q)) != '0;

  // The sent credit is booked a cycle after its pick, so that the pick and the credit state,
  // which sits next to the grant totals, meet only at registers. The cooldown covers the lag.
  logic                 credit_sent;
  logic [POOL_BITS-1:0] credit_sent_pool;
  logic [11:0]          credit_sent_total;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      credit_sent       <= 1'b0;
      credit_sent_pool  <= '0;
      credit_sent_total <= '0;
    end else begin
      credit_sent       <= pick_credit_q;
      credit_sent_pool  <= credit_pool_q;
      credit_sent_total <= credit_total_q;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      sent_total      <= '0;
      dirty           <= '1;
      above_last      <= {{(GRANT_POOLS - 1){1'b1}}, 1'b0};
      last_rate_pool  <= 1'b0;
      response_turn   <= 1'b1;
      refresh_pool    <= '0;
      refresh_count   <= '0;
      credit_cooldown <= '0;
      credit_hold     <= '0;
      ack_cooldown    <= '0;
      credit_hold_clear  <= 1'b1;
      ack_cooldown_clear <= 1'b1;
    end else begin
      if (stage1.valid) refresh_count <= refresh_count + 1'b1;
      if (stage1.valid && refresh_count == '1) begin
        refresh_pool <= (refresh_pool == POOL_BITS'(GRANT_POOLS - 1)) ? '0 : refresh_pool + 1'b1;
      end
      credit_cooldown <= pick_credit_q ? 2'd3 : (credit_cooldown != '0 ? credit_cooldown - 1'b1 : '0);

      // Hold the next frame of a requester link until the credit choice has caught up, while another
      // pool waits and the control column limit allows a second column. Without this the cooldown hid
      // the waiting pool and most gaps between long frames carried one credit word instead of two.
      credit_hold     <= credit_hold_set ? 3'd4 : (credit_hold != '0 ? credit_hold - 1'b1 : '0);
      ack_cooldown    <= pick_ack_q ? 2'd3 : (ack_cooldown != '0 ? ack_cooldown - 1'b1 : '0);

      // Register the zero flags of both from their next values, for the pick
      credit_hold_clear  <= !credit_hold_set && credit_hold <= 3'd1;
      ack_cooldown_clear <= !pick_ack_q && ack_cooldown <= 2'd1;
      for (int p = 0; p < GRANT_POOLS; p++) begin
        if (credit_sent && credit_sent_pool == POOL_BITS'(p)) begin
          dirty[p]      <= answer_sent;
          sent_total[p] <= credit_sent_total;
        end else begin
          dirty[p] <= dirty[p] || grant_total[p] != sent_total[p] || answer_sent ||
                      (stage1.valid && refresh_count == '1 && refresh_pool == POOL_BITS'(p));
        end
      end
      // A pool 3, 4 or 7 word leaves the turn of the others where it was, and an ACK starts it again
      if (credit_sent && GRANT_POOLS > 7 && (credit_sent_pool == POOL_BITS'(3) || credit_sent_pool == POOL_BITS'(4))) begin
        last_rate_pool <= credit_sent_pool == POOL_BITS'(4);
      end else if (credit_sent && GRANT_POOLS > 7 && credit_sent_pool == POOL_BITS'(7 % GRANT_POOLS)) begin
        response_turn <= 1'b0;
      end else if (credit_sent) begin
        for (int p = 0; p < GRANT_POOLS; p++) above_last[p] <= POOL_BITS'(p) > credit_sent_pool;
        response_turn <= 1'b1;
      end else if (pick_ack_q) begin
        above_last    <= '1;
        response_turn <= 1'b1;
      end
    end
  end

  // Pipeline: issue, RAM read, column build, CRC terms, CRC and trailer, 8b/10b in three steps
  logic [15:0] previous_half;
  logic [9:0]  replay_read_addr, replay_write_addr;
  logic        replay_write;

  assign replay_read_addr = busy ? {frame_seq[4:0], column} : {send_pointer[4:0], 5'd0};

  ram_registered #(.WIDTH(32), .ADDR_WIDTH(10)) replay_buffer (
    .write_clk(clk), .write_enable(replay_write), .write_addr(replay_write_addr), .write_data(source_data),
    .read_clk(clk), .read_addr(replay_read_addr), .read_data(replay_data)
  );

  assign word              = stage2.replay ? replay_data : source_data;
  assign replay_write      = stage2.valid && stage2.kind == KIND_FRAME && !stage2.replay && stage2.has_word;
  assign replay_write_addr = {stage2.seq[4:0], stage2.column};

  typedef struct packed {
    logic            valid;
    logic            frame;
    logic            first;
    logic            last;
    logic [3:0][7:0] value;
    logic [3:0]      k;
  } built_t;

  built_t      stage3, stage4;
  logic        stage3_idle, stage4_idle, encode_idle, encode_continues;
  logic [15:0] term_column, term_pair;
  logic [15:0] crc;
  logic [15:0] trailer;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      stage1               <= '0;
      stage2               <= '0;
      stage3_idle          <= 1'b0;
      stage4_idle          <= 1'b0;
      stage3               <= '0;
      stage4               <= '0;
      term_column          <= '0;
      term_pair            <= '0;
      crc                  <= '0;
      previous_half        <= '0;
      in_flight            <= '0;
      frame_type           <= '0;
    end else begin
      stage1               <= issue_now;
      stage2               <= stage1;
      stage2.control_extra <= control_crc(stage1.control_extra, stage1.byte1, stage1.byte2);
      in_flight            <= in_flight + 4'(issue) - 4'(column_sent);

      // Build the column
      stage3.valid <= stage2.valid;
      stage3_idle  <= stage2.idle;
      stage4_idle  <= stage3_idle;
      stage3.frame <= stage2.kind == KIND_FRAME;
      stage3.first <= stage2.first;
      stage3.last  <= stage2.last;
      case (stage2.kind)
        KIND_CONTROL: begin
          stage3.value <= {stage2.control_extra, stage2.byte2, stage2.byte1, stage2.control_k};
          stage3.k     <= 4'b0001;
        end
        KIND_FRAME: begin
          if (stage2.first) stage3.value <= {word[15:8], word[7:0], stage2.seq, K27_7};
          else              stage3.value <= {word[15:8], word[7:0], previous_half[15:8], previous_half[7:0]};
          stage3.k <= {3'b000, stage2.first};
        end
        default: begin
          stage3.value <= {4{K28_5}};
          stage3.k     <= 4'b1111;
        end
      endcase
      if (stage2.valid && stage2.kind == KIND_FRAME && stage2.has_word) previous_half <= word[31:16];
      if (stage2.valid && stage2.kind == KIND_FRAME && stage2.first) frame_type <= word[3:0];

      // CRC terms of the data, so the running CRC sees only its own state
      stage4      <= stage3;
      term_column <= crc16_column_data({stage3.value[0], stage3.value[1], stage3.value[2], stage3.value[3]});
      term_pair   <= crc16_pair_data({stage3.value[0], stage3.value[1]});

      if (stage4.valid && stage4.frame && !stage4.last) begin
        crc <= (stage4.first ? crc16_column_state(CRC_COLUMN_SEED) : crc16_column_state(crc)) ^ term_column;
      end
    end
  end

  logic [3:0][7:0]      finished, finished_q;
  logic [3:0]           finished_k;
  logic                 finished_valid, finished_idle, finished_continues;
  encode_fields_t [3:0] field_lanes;
  logic                 field_valid, field_idle, field_continues;
  logic                 encode_valid;
  encode_parts_t [3:0]  encode_lanes;

  assign trailer = crc16_pair_state(crc) ^ term_pair;

  always_comb begin
    finished = stage4.value;
    if (stage4.frame && stage4.last) begin
      finished[2] = trailer[15:8];
      finished[3] = trailer[7:0];
    end
  end

  // Register the finished column, then encode in three steps to both codes of every lane
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      finished_valid     <= 1'b0;
      finished_idle      <= 1'b0;
      finished_continues <= 1'b0;
      finished_q         <= '0;
      finished_k         <= '0;
      field_lanes        <= '0;
      field_valid        <= 1'b0;
      field_idle         <= 1'b0;
      field_continues    <= 1'b0;
      encode_valid <= 1'b0;
      encode_idle  <= 1'b0;
      encode_continues <= 1'b0;
      encode_lanes <= '0;
      column_sent  <= 1'b0;
      column_push  <= 1'b0;
      column_idle  <= 1'b0;
      column_continues <= 1'b0;
      column_minus <= '0;
      column_plus  <= '0;
      column_flips <= '0;
    end else begin
      finished_valid     <= stage4.valid;
      finished_idle      <= stage4_idle;
      finished_continues <= stage4.frame && !stage4.last;
      finished_q         <= finished;
      finished_k         <= stage4.k;
      field_valid     <= finished_valid;
      field_idle      <= finished_idle;
      field_continues <= finished_continues;
      for (int l = 0; l < 4; l++) field_lanes[l] <= encode_fields(finished_q[l], finished_k[l]);
      encode_valid <= field_valid;
      encode_idle  <= field_idle;
      encode_continues <= field_continues;
      column_idle  <= encode_idle;
      column_continues <= encode_continues;
      for (int l = 0; l < 4; l++) encode_lanes[l] <= encode_parts_of(field_lanes[l]);

      // Drop columns while the lanes are in reset. in_flight counts every column that
      // leaves, dropped ones too.
      column_sent <= encode_valid;
      column_push <= encode_valid && !lanes_in_reset_push;

      // Register the disparity flips with the codes, to keep a count of ones off the path
      // into the lane FIFO. A code is unbalanced when exactly one of its blocks is. The 6b
      // block is unbalanced when mid_minus is set, the 4b block for y = 0, 4 and 7.
      for (int l = 0; l < 4; l++) begin
        column_minus[l] <= encode_join(encode_lanes[l], 1'b0);
        column_plus[l]  <= encode_join(encode_lanes[l], 1'b1);
        column_flips[l] <= encode_lanes[l].mid_minus ^
                           (encode_lanes[l].y == 3'd0 || encode_lanes[l].y == 3'd4 || encode_lanes[l].y == 3'd7);
      end
    end
  end

  // Departures and counts
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      departed                <= 1'b0;
      departed_type           <= '0;
      count_frame             <= 1'b0;
      count_replayed          <= 1'b0;
      count_ack_sent          <= 1'b0;
      count_nak_sent          <= 1'b0;
      count_credit_sent       <= 1'b0;
    end else begin
      departed                <= commit_frame && !frame_replay;
      departed_type           <= frame_type;
      count_frame             <= commit_frame && !frame_replay;
      count_replayed          <= commit_frame && frame_replay;
      count_ack_sent          <= pick_ack_q;
      count_nak_sent          <= pick_nak_q;
      count_credit_sent       <= pick_credit_q;
    end
  end

endmodule
