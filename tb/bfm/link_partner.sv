// Far-end link partner
module link_partner
  import partner_pkg::*;
#(
  parameter string NAME = "partner",
  parameter int PEER = PEER_BRIDGE_REQUESTER,
  parameter int FABRIC_GRANTS = 0
) (
  output logic       tx_clock_p,
  output logic       tx_clock_n,
  output logic [3:0] tx_lane_p,
  output logic [3:0] tx_lane_n,
  input  logic       rx_clock_p,
  input  logic [3:0] rx_lane_p
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam real NOMINAL_HALF_PS  = 1666.6667;
  localparam int  SAMPLE_DELAY_PS  = 833;
  localparam real LINK_CYCLE_NS    = 6.6667;
  localparam int  MAX_LANE_SKEW_PS = 60000;
  localparam int  GRANT_POOLS      = FABRIC_GRANTS != 0 ? 2 : 1;

  // Settings, written by the testbench before enable is set
  bit  enable = 0;
  real ppm_offset = 0.0;
  real wander_ppm = 0.0;
  real wander_period_ns = 40000.0;
  int  jitter_ps = 0;
  int  clock_offset_ps = 0;
  int  lane_offset_ps[4] = '{0, 0, 0, 0};
  int  lane_skew_bits[4] = '{0, 0, 0, 0};
  int  grant_size[2] = '{16, 16};
  int  credit_hold_ns = 0;
  bit  external_grants = 0;
  bit  credit_gate = 1;
  bit  epoch_resets_credit = (PEER == PEER_BRIDGE_REQUESTER);
  int  align_every = 128;
  int  credit_refresh_columns = 512;
  int  frame_error_every = 0;
  int  control_error_every = 0;
  int  rx_error_interval_ns = 0;
  int  replay_timeout_cycles = 8192;
  int  nak_interval_cycles = 1024;
  int  max_queued_messages = 4;
  bit  stamp_frames = 0;
  bit  hold_frames = 0;             // start no frame, new or replayed, while set
  bit  hold_acks = 0;               // send no ACK or NAK while set, so that committed frames stay unacknowledged
  int  replay_delay_ns = 0;         // start no frame for this long after a NAK is taken
  bit  ignore_acks = 0;             // take no ACK while set, so that sent frames stay unacknowledged
  bit  frame_next = 0;              // start a frame in the next column, ahead of control words
  int  extra_acks = 0;              // ACKs of extra_ack_sequence to send in a row, ahead of other control words
  int  extra_ack_sequence = 0;
  int  credit_cap = -1;             // grant only while unused credit and held frames stay below this, -1 for no cap
  int  refuse_sequence = -1;        // drop the good frame of this sequence once as bad and NAK it, -1 for none
  bit  verbose = 0;
  int unsigned seed = 1;

  // Status for the testbench
  bit  link_up = 0;
  bit  tx_active = 0;
  bit  rx_aligned = 0;
  int  bridge_total[16];
  bit  bridge_total_seen[16];
  int  consumed[16];

  int  count_frames_sent = 0;
  int  count_frames_replayed = 0;
  int  count_frames_committed = 0;
  int  count_duplicates = 0;
  int  count_frame_errors = 0;
  int  count_code_errors = 0;
  int  count_bad_controls = 0;
  int  count_stale_acks = 0;
  int  count_naks_sent = 0;
  int  count_naks_received = 0;
  int  count_acks_received = 0;
  int  count_replay_timeouts = 0;
  int  count_delayed_replays = 0;
  int  count_credit_words = 0;
  int  count_misalignments = 0;
  int  count_comma_realigns = 0;
  int  count_credit_overruns = 0;
  int  count_refused_frames = 0;
  int  count_protocol_errors = 0;
  int  count_injected_frame = 0;
  int  count_injected_control = 0;
  int  count_injected_rx = 0;
  int  count_pauses = 0;
  int  count_restarts = 0;
  int  count_syncs_received = 0;
  int  count_epochs = 0;
  int  longest_align_gap = 0;
  string first_protocol_error = "";

  // Restart answers, EPOCH totals, credit limits and injected ACKs
  int  count_answers = 0;
  int  answer_stale_updates = 0;
  int  answer_charges[16];
  int  epoch_totals[16];
  bit  epoch_totals_seen[16];
  int  credit_limit[16];
  int  count_credit_excess = 0;
  string first_credit_excess = "";
  int  count_align_symbols[4] = '{0, 0, 0, 0};
  int  injected_acks[$];
  int  held_ack_first = 0;
  int  refused_in_hold = 0;

  // Messages to send and messages received
  header_t  send_headers[$];
  payload_t send_payloads[$];
  header_t  received_headers[$];
  payload_t received_payloads[$];
  int       credit_updates[$];

  // Pin time stamps, kept while stamp_frames is set. A sent frame is stamped when the last bit of
  // its final symbol ends on the lane that carries it last, a received frame and a credit word at
  // the forwarded clock edge that launches the first bit of their lane 0 symbol.
  header_t  sent_stamp_headers[$];
  real      sent_stamp_times[$];
  header_t  received_stamp_headers[$];
  real      received_stamp_times[$];
  int       credit_stamp_words[$];
  real      credit_stamp_times[$];

  function automatic void send_message(input header_t header, input payload_t payload);
    send_headers.push_back(header);
    send_payloads.push_back(payload);
  endfunction

  function automatic int queued_messages();
    return send_headers.size();
  endfunction

  function automatic bit can_queue();
    return send_headers.size() < max_queued_messages;
  endfunction

  function automatic bit pop_message(output header_t header, output payload_t payload);
    int pool;
    if (received_headers.size() == 0) return 0;
    header = received_headers.pop_front();
    payload = received_payloads.pop_front();
    pool = receive_pool(message_type(header));
    if (pool >= 0) popped[pool]++;
    if (pool >= 0 && !external_grants)
      release_times[pool].push_back($realtime + real'(random_range(0, credit_hold_ns)) * 1000.0);
    return 1;
  endfunction

  // Grant the running total given by the testbench instead of returning credit on each pop.
  function automatic void set_grant(input int pool, input int total);
    external_grants = 1;
    if (pool < 0 || pool >= GRANT_POOLS) return;
    if (grant_size[pool] != total % CREDIT_MODULUS) begin
      grant_size[pool] = total % CREDIT_MODULUS;
      if (tx_active && credit_cap < 0) begin
        granted_total[pool] = grant_size[pool];
        credit_dirty[pool] = 1;
      end
    end
    if (tx_active && credit_cap >= 0) raise_grant(pool);
  endfunction

  // Each credit update is pool * 4096 + total.
  function automatic bit pop_credit(output int pool, output int total);
    int word;
    if (credit_updates.size() == 0) return 0;
    word = credit_updates.pop_front();
    pool = word / CREDIT_MODULUS;
    total = word % CREDIT_MODULUS;
    return 1;
  endfunction

  // Drop the credit words taken before the last ANSWER, which predate the restart
  function automatic void drop_answer_stale_credits();
    repeat (answer_stale_updates) void'(credit_updates.pop_front());
  endfunction

  function automatic bit pop_sent_stamp(output header_t header, output real time_ps);
    if (sent_stamp_headers.size() == 0) return 0;
    header = sent_stamp_headers.pop_front();
    time_ps = sent_stamp_times.pop_front();
    return 1;
  endfunction

  function automatic bit pop_received_stamp(output header_t header, output real time_ps);
    if (received_stamp_headers.size() == 0) return 0;
    header = received_stamp_headers.pop_front();
    time_ps = received_stamp_times.pop_front();
    return 1;
  endfunction

  // Each credit stamp word is pool * 4096 + total, as for pop_credit.
  function automatic bit pop_credit_stamp(output int word, output real time_ps);
    if (credit_stamp_words.size() == 0) return 0;
    word = credit_stamp_words.pop_front();
    time_ps = credit_stamp_times.pop_front();
    return 1;
  endfunction

  function automatic int unacknowledged();
    return sequence_distance(next_sequence, oldest_unacked);
  endfunction

  function automatic bit idle();
    return send_headers.size() == 0 && unacknowledged() == 0 && frame_bytes.size() == 0;
  endfunction

  bit pause_request = 0;
  int pause_ns = 0;

  task automatic pause_clock(input int duration_ns);
    pause_ns = duration_ns;
    pause_request = 1;
    wait (pause_request == 0);
  endtask

  // Restart the consumed counts of the bridge's grants (a core reset on a link without EPOCH).
  function automatic void restart_credit();
    foreach (consumed[i]) consumed[i] = 0;
  endfunction

  // Reset this end of the link alone, as its own reset would. The expected and next sequences,
  // the replay buffer and the queues toward and from the upper layer are kept, the credit and
  // control state is lost, and a SYNC handshake brings the bridge back into step. With cleared
  // set the node powers up instead: its sequences, replay buffer, frames not yet handed on and
  // messages not yet sent are lost. The grants restart at what the upper layer can still take.
  function automatic void reset_link(input bit cleared = 0);
    count_restarts++;
    if (!cleared) $display("[%0t] %s: link end reset, expecting %0d", $time, NAME, expected_sequence);
    else          $display("[%0t] %s: powered up", $time, NAME);
    if (cleared) begin
      next_sequence = 0;
      oldest_unacked = 0;
      expected_sequence = 0;
      send_headers.delete();
      send_payloads.delete();
      received_headers.delete();
      received_payloads.delete();
      for (int p = 0; p < 2; p++) granted_committed[p] = popped[p];
    end
    resend_sequence = next_sequence;
    nak_outstanding = 0;
    ack_request = 0;
    nak_request = 0;
    replay_held_until = 0.0;
    frame_bytes.delete();
    frame_stamped = 0;
    ending_headers.delete();
    rx_frame.delete();
    for (int p = 0; p < 2; p++) begin
      grant_offset[p] = granted_committed[p];
      credit_dirty[p] = 1;
    end
    foreach (consumed[i]) consumed[i] = 0;
    foreach (bridge_total[i]) begin
      bridge_total[i] = 0;
      bridge_total_seen[i] = 0;
    end
    foreach (recharge[i]) recharge[i] = 0;
    restarting = 1;
    restart_cleared = cleared;
    restart_columns = 0;
    sync_answer = 0;
    answer_given = 0;
    link_up = 0;
  endfunction

  // Send ACKs of one sequence in consecutive control columns, ahead of every other control word.
  function automatic void send_acks(input int sequence_number, input int count);
    repeat (count) injected_acks.push_back(sequence_number % 256);
  endfunction

  // Credit that the bridge has been granted and not yet used, over every pool
  function automatic int unused_credit();
    int unused;
    unused = 0;
    for (int p = 0; p < GRANT_POOLS; p++)
      unused += (granted_total[p] - granted_committed[p] + CREDIT_MODULUS) % CREDIT_MODULUS;
    return unused;
  endfunction

  function automatic int held_frames();
    return hold_acks ? sequence_distance(expected_sequence, held_ack_first) : 0;
  endfunction

  // Raise a pool's grant toward the testbench's total only as far as the credit cap allows
  function automatic void raise_grant(input int pool);
    int owed;
    int room;
    owed = (grant_size[pool] - granted_total[pool] + CREDIT_MODULUS) % CREDIT_MODULUS;
    room = credit_cap - unused_credit() - held_frames();
    if (room > owed) room = owed;
    if (room <= 0) return;
    granted_total[pool] = (granted_total[pool] + room) % CREDIT_MODULUS;
    credit_dirty[pool] = 1;
  endfunction

  function automatic void lift_credit_cap();
    credit_cap = -1;
    if (!tx_active) return;
    for (int p = 0; p < GRANT_POOLS; p++)
      if (granted_total[p] != grant_size[p]) begin
        granted_total[p] = grant_size[p];
        credit_dirty[p] = 1;
      end
  endfunction

  // Hold ACKs while the bridge sends a run of exactly run_frames frames, which the credit cap
  // allows and no more, then send one ACK for each of them, oldest first, in consecutive control
  // columns. The cap first waits for the bridge to use up its credit beyond the run, and no
  // credit is granted for idle_ns afterwards, so that only those ACKs can acknowledge the run.
  // Frames is the run that was held, duplicates those received from the hold to the end.
  task automatic acknowledge_run(input int run_frames, input int limit_ns, input int idle_ns, output int frames,
                                 output real held_ns, output int idle_commits, output int duplicates);
    realtime limit;
    realtime start;
    credit_cap = run_frames;
    limit = $realtime + real'(limit_ns) * 1000.0;

    // start the hold once every committed frame is acknowledged
    while ((unused_credit() > run_frames || ack_request || nak_request) && $realtime < limit) #(1000);
    held_ack_first = expected_sequence;
    hold_acks = 1;
    start = $realtime;
    duplicates = count_duplicates;
    $display("[%0t] %s: ACKs held for a run of %0d frames from %0d, %0d credits unused", $time, NAME, run_frames,
             held_ack_first, unused_credit());

    // send one ACK for each frame of the run
    while (held_frames() < run_frames && $realtime < limit) #(1000);
    held_ns = ($realtime - start) / 1000.0;
    frames = held_frames();
    for (int k = 0; k < frames; k++) injected_acks.push_back((held_ack_first + k) % 256);
    ack_request = 0;
    hold_acks = 0;
    $display("[%0t] %s: %0d ACKs of %0d to %0d sent in order after %0.1f us", $time, NAME, frames, held_ack_first,
             (held_ack_first + frames + 255) % 256, held_ns / 1000.0);

    // grant nothing while the bridge would time the run out
    idle_run(idle_ns, idle_commits);
    duplicates = count_duplicates - duplicates;
  endtask

  // Hold ACKs from the next frame until the bridge has sent and this end committed a run of
  // run_frames frames. The credit cap lets the bridge send no more than the run, and never a frame
  // ceiling or more after the run's first.
  task automatic hold_run(input int run_frames, input int ceiling, input int stall_ns, input realtime limit,
                          output int frames, output real held_ns);
    realtime start;
    credit_cap = run_frames;
    while ((unused_credit() > run_frames || ack_request || nak_request) && $realtime < limit) #(1000);
    held_ack_first = expected_sequence;
    refused_in_hold = count_refused_frames;
    hold_acks = 1;
    start = $realtime;
    $display("[%0t] %s: ACKs held for a run of %0d frames from %0d, %0d credits unused", $time, NAME, run_frames,
             held_ack_first, unused_credit());
    feed_run(run_frames, ceiling, stall_ns, limit);
    held_ns = ($realtime - start) / 1000.0;
    frames = held_frames();
  endtask

  // Wait until goal frames after the run's first have arrived, committed or refused. The cap spans
  // the pools, so the bridge can stop with its credit in a pool that it has nothing for. Whenever
  // no frame arrives for stall_ns, grant one more credit in each pool left without any, as long as
  // the cap stays below ceiling.
  task automatic feed_run(input int goal, input int ceiling, input int stall_ns, input realtime limit);
    realtime last_frame;
    int      arrived;
    last_frame = $realtime;
    arrived = count_frames_committed + count_refused_frames;
    while (held_frames() + count_refused_frames - refused_in_hold < goal && $realtime < limit) begin
      #(1000);
      if (count_frames_committed + count_refused_frames != arrived) begin
        arrived = count_frames_committed + count_refused_frames;
        last_frame = $realtime;
      end else if ($realtime - last_frame >= real'(stall_ns) * 1000.0) begin
        for (int p = 0; p < GRANT_POOLS && credit_cap < ceiling; p++)
          if (granted_total[p] == granted_committed[p] && granted_total[p] != grant_size[p]) begin
            granted_total[p] = (granted_total[p] + 1) % CREDIT_MODULUS;
            credit_dirty[p] = 1;
            credit_cap++;
            $display("[%0t] %s: no frame for %0.1f us after %0d, one credit granted in pool %0d", $time, NAME,
                     stall_ns / 1000.0, held_frames(), p);
          end
        last_frame = $realtime;
      end
    end
  endtask

  // Grant nothing for idle_ns, long enough for the bridge to time out a frame left unacknowledged,
  // and count the frames committed meanwhile.
  task automatic idle_run(input int idle_ns, output int idle_commits);
    int committed;
    credit_cap = 0;
    committed = count_frames_committed;
    #(real'(idle_ns) * 1000.0);
    idle_commits = count_frames_committed - committed;
    lift_credit_cap();
  endtask

  // Hold ACKs through a run, then send one ACK of a sequence that the bridge has not sent, unsent_offset
  // after the run's first, and one ACK for each frame of the run, oldest first, in consecutive
  // control columns.
  task automatic acknowledge_unsent(input int run_frames, input int unsent_offset, input int limit_ns,
                                    input int stall_ns, input int idle_ns, output int frames, output real held_ns,
                                    output int idle_commits, output int duplicates);
    duplicates = count_duplicates;
    hold_run(run_frames, unsent_offset, stall_ns, $realtime + real'(limit_ns) * 1000.0, frames, held_ns);

    // send the unsent ACK, then the run's
    injected_acks.push_back((held_ack_first + unsent_offset) % 256);
    for (int k = 0; k < frames; k++) injected_acks.push_back((held_ack_first + k) % 256);
    ack_request = 0;
    hold_acks = 0;
    $display("[%0t] %s: ACK of unsent %0d, then %0d ACKs of %0d to %0d sent in order after %0.1f us", $time, NAME,
             (held_ack_first + unsent_offset) % 256, frames, held_ack_first, (held_ack_first + frames + 255) % 256,
             held_ns / 1000.0);

    idle_run(idle_ns, idle_commits);
    duplicates = count_duplicates - duplicates;
  endtask

  // Hold ACKs through a run, refuse the next frame as bad and NAK it, which acknowledges the run.
  // Once the resent frame is committed, wait gap_ns and send one ACK for each frame of the run,
  // oldest first, in consecutive control columns, and then the ACK of the resent frame. Every ACK
  // of the run is stale.
  task automatic acknowledge_after_nak(input int run_frames, input int gap_ns, input int limit_ns, input int stall_ns,
                                       input int idle_ns, output int frames, output real held_ns, output int refused,
                                       output int naks_sent, output int idle_commits, output int duplicates);
    realtime limit;
    int      committed;
    limit = $realtime + real'(limit_ns) * 1000.0;
    duplicates = count_duplicates;
    naks_sent = count_naks_sent;
    refused = count_refused_frames;
    hold_run(run_frames, REPLAY_DEPTH - 2, stall_ns, limit, frames, held_ns);

    // grant one more frame and refuse it
    refuse_sequence = expected_sequence;
    credit_cap++;
    feed_run(frames + 1, REPLAY_DEPTH - 1, stall_ns, limit);
    refused = count_refused_frames - refused;
    refuse_sequence = -1;
    committed = count_frames_committed;
    credit_cap = 0;

    // Let the NAK out alone and hold the ACKs again before the resent frame can arrive.
    ack_request = 0;
    hold_acks = 0;
    while (count_naks_sent == naks_sent && $realtime < limit) #(1000);
    hold_acks = 1;
    $display("[%0t] %s: frame %0d refused, NAK of it sent", $time, NAME, expected_sequence);

    // send the stale ACKs once the resent frame is in, then its own ACK
    while (count_frames_committed == committed && $realtime < limit) #(1000);
    #(real'(gap_ns) * 1000.0);
    for (int k = 0; k < frames; k++) injected_acks.push_back((held_ack_first + k) % 256);
    hold_acks = 0;
    $display("[%0t] %s: %0d ACKs of %0d to %0d sent in order, all before the NAK's %0d", $time, NAME, frames,
             held_ack_first, (held_ack_first + frames + 255) % 256, (held_ack_first + frames) % 256);

    idle_run(idle_ns, idle_commits);
    naks_sent = count_naks_sent - naks_sent;
    duplicates = count_duplicates - duplicates;
  endtask

  // Count the frames that the ANSWER left to be charged to the new totals, by pool: the replayed
  // frames and the messages still queued.
  function automatic void count_answer_charges();
    header_t header;
    int unsigned mask;
    foreach (answer_charges[i]) answer_charges[i] = 0;
    for (int k = 0; k < unacknowledged(); k++) begin
      if (!recharge[(oldest_unacked + k) % REPLAY_DEPTH]) continue;
      for (int m = 0; m < 12; m++) header[8*m +: 8] = replay_frames[(oldest_unacked + k) % REPLAY_DEPTH][2 + m];
      mask = pools_of(PEER, header);
      for (int p = 0; p < 16; p++) answer_charges[p] += mask[p];
    end
    foreach (send_headers[i]) begin
      mask = pools_of(PEER, send_headers[i]);
      for (int p = 0; p < 16; p++) answer_charges[p] += mask[p];
    end
  endfunction

  // Drop every request not yet sent that carries another epoch mark. The bridge would drop it
  // without returning its credit, and it has taken none here yet. The testbench can pop the
  // dropped headers to return their credit to the host.
  header_t withdrawn_headers[$];
  int      count_epoch_drops = 0;

  function automatic void drop_old_epoch(input logic [1:0] epoch);
    header_t  kept_headers[$];
    payload_t kept_payloads[$];
    for (int i = 0; i < send_headers.size(); i++) begin
      if (send_headers[i][5:4] == epoch) begin
        kept_headers.push_back(send_headers[i]);
        kept_payloads.push_back(send_payloads[i]);
      end else begin
        withdrawn_headers.push_back(send_headers[i]);
        count_epoch_drops++;
      end
    end
    if (kept_headers.size() != send_headers.size())
      $display("[%0t] %s: %0d unsent requests of an old epoch dropped", $time, NAME,
               send_headers.size() - kept_headers.size());
    send_headers  = kept_headers;
    send_payloads = kept_payloads;
  endfunction

  function automatic bit pop_withdrawn(output header_t header);
    if (withdrawn_headers.size() == 0) return 0;
    header = withdrawn_headers.pop_front();
    return 1;
  endfunction

  function automatic void protocol_error(input string text);
    count_protocol_errors++;
    if (first_protocol_error == "") first_protocol_error = text;
    $display("[%0t] %s: protocol error: %s", $time, NAME, text);
  endfunction

  // xorshift generator, so that a seed gives the same run on any simulator
  int unsigned random_state = 32'h1234_5678;

  function automatic int random_range(input int low, input int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    if (high <= low) return low;
    return low + int'(random_state % (high - low + 1));
  endfunction

  function automatic int receive_pool(input int kind);
    if (FABRIC_GRANTS == 0) return 0;
    if (kind == TYPE_READ || kind == TYPE_FLUSH) return 0;
    if (kind == TYPE_WRITE) return 1;
    return -1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Transmit link layer
  // ---------------------------------------------------------------------------------------------

  byte_queue_t replay_frames[REPLAY_DEPTH];
  int  next_sequence = 0;
  int  oldest_unacked = 0;
  int  resend_sequence = 0;
  real last_ack_progress = 0.0;
  real replay_held_until = 0.0;

  byte_queue_t frame_bytes;
  header_t frame_header;
  bit  frame_stamped = 0;
  bit  column_ends_frame = 0;
  header_t ending_headers[$];
  int  frame_position = 0;
  int  frame_flip_byte = -1;
  int  frame_flip_bit = 0;
  int  frames_until_error = 0;
  int  controls_until_error = 0;

  bit  ack_request = 0;
  int  ack_sequence = 0;
  bit  nak_request = 0;
  int  nak_sequence = 0;

  int  granted_total[2];
  int  granted_committed[2];
  int  grant_offset[2];
  int  popped[2];

  // Link restart: RESTART words until the bridge answers, an ANSWER after each of its RESTARTs
  bit  restarting = 1;
  bit  restart_cleared = 1;
  int  restart_columns = 0;
  bit  sync_answer = 0;
  bit  answer_given = 0;
  int  last_sync_sequence = 0;
  bit  recharge[REPLAY_DEPTH];
  bit  credit_dirty[2];
  int  credit_round_robin = 0;
  int  columns_since_align = 0;
  int  columns_since_refresh = 0;
  int  training_columns = 0;
  real release_times[2][$];

  initial begin
    for (int p = 0; p < 2; p++) begin
      granted_total[p] = 0;
      granted_committed[p] = 0;
      grant_offset[p] = 0;
      popped[p] = 0;
      credit_dirty[p] = 0;
    end
    foreach (bridge_total[i]) begin
      bridge_total[i] = 0;
      bridge_total_seen[i] = 0;
      consumed[i] = 0;
      answer_charges[i] = 0;
      epoch_totals[i] = 0;
      epoch_totals_seen[i] = 0;
      credit_limit[i] = 0;
    end
  end

  function automatic bit credit_allows(input header_t header);
    int unsigned mask;
    if (!credit_gate) return 1;
    mask = pools_of(PEER, header);
    for (int p = 0; p < 16; p++)
      if (mask[p] && credit_available(bridge_total[p], consumed[p]) == 0) return 0;
    return 1;
  endfunction

  function automatic void consume_credit(input header_t header);
    int unsigned mask;
    mask = pools_of(PEER, header);
    for (int p = 0; p < 16; p++)
      if (mask[p]) consumed[p] = (consumed[p] + 1) % CREDIT_MODULUS;
  endfunction

  function automatic void start_frame(input byte_queue_t frame);
    frame_bytes = frame;
    frame_position = 0;
    frame_flip_byte = -1;
    if (frame_error_every > 0) begin
      if (frames_until_error <= 0) frames_until_error = frame_error_every;
      frames_until_error--;
      if (frames_until_error == 0) begin
        frame_flip_byte = random_range(1, frame.size() - 1);
        frame_flip_bit = random_range(0, 9);
        count_injected_frame++;
      end
    end
  endfunction

  function automatic void control_column(input logic [7:0] symbol, input logic [7:0] code,
                                         input logic [7:0] lane1, input logic [7:0] lane2,
                                         output logic [7:0] column[4], output logic control[4],
                                         output logic [9:0] flip[4]);
    column[0] = symbol;
    column[1] = lane1;
    column[2] = lane2;
    column[3] = control_check(code, lane1, lane2);
    control = '{1'b1, 1'b0, 1'b0, 1'b0};
    flip = '{default: '0};
    if (control_error_every > 0) begin
      if (controls_until_error <= 0) controls_until_error = control_error_every;
      controls_until_error--;
      if (controls_until_error == 0) begin
        flip[random_range(0, 3)][random_range(0, 9)] = 1'b1;
        count_injected_control++;
      end
    end
  endfunction

  function automatic void frame_column(output logic [7:0] column[4], output logic control[4],
                                      output logic [9:0] flip[4]);
    flip = '{default: '0};
    for (int lane = 0; lane < 4; lane++) begin
      column[lane] = frame_bytes[frame_position + lane];
      control[lane] = (frame_position + lane == 0);
      if (frame_position + lane == frame_flip_byte) flip[lane][frame_flip_bit] = 1'b1;
    end
    frame_position += 4;
    if (frame_position >= frame_bytes.size()) begin
      frame_bytes.delete();
      if (frame_stamped) begin
        column_ends_frame = 1;
        ending_headers.push_back(frame_header);
      end
    end
  endfunction

  // Choose the next column to send.
  // Start a replayed frame, or else a new one that has its credit
  function automatic bit start_next_frame(input real now);
    // Start no frame until the restart is answered, not even one that a NAK or a replay timeout asks
    // for. The ANSWER tells where to resend from.
    if (restarting || now < replay_held_until) return 0;

    // resend after a NAK or a timeout
    if (resend_sequence != next_sequence) begin
      frame_stamped = 0;
      if (recharge[resend_sequence % REPLAY_DEPTH]) begin
        header_t replayed;
        for (int m = 0; m < 12; m++) replayed[8*m +: 8] = replay_frames[resend_sequence % REPLAY_DEPTH][2 + m];
        consume_credit(replayed);
        recharge[resend_sequence % REPLAY_DEPTH] = 0;
      end
      start_frame(replay_frames[resend_sequence % REPLAY_DEPTH]);
      resend_sequence = (resend_sequence + 1) % 256;
      count_frames_replayed++;
      return 1;
    end

    // send a new frame
    if (!restarting && send_headers.size() != 0 && unacknowledged() < REPLAY_DEPTH && credit_allows(send_headers[0])) begin
      header_t header;
      payload_t payload;
      header = send_headers.pop_front();
      payload = send_payloads.pop_front();
      consume_credit(header);
      if (unacknowledged() == 0) last_ack_progress = now;
      replay_frames[next_sequence % REPLAY_DEPTH] = build_frame(8'(next_sequence), header, payload);
      recharge[next_sequence % REPLAY_DEPTH] = 0;
      frame_header = header;
      frame_stamped = stamp_frames;
      start_frame(replay_frames[next_sequence % REPLAY_DEPTH]);
      if (verbose) $display("[%0t] %s: send %s seq %0d", $time, NAME, type_name(message_type(header)),
                            next_sequence);
      next_sequence = (next_sequence + 1) % 256;
      resend_sequence = next_sequence;
      count_frames_sent++;
      return 1;
    end

    return 0;
  endfunction

  function automatic void next_column(output logic [7:0] column[4], output logic control[4],
                                      output logic [9:0] flip[4]);
    real now;
    now = $realtime;
    flip = '{default: '0};
    column = '{SYM_K28_5, SYM_K28_5, SYM_K28_5, SYM_K28_5};
    control = '{1'b1, 1'b1, 1'b1, 1'b1};

    // continue a frame
    if (frame_bytes.size() != 0) begin
      columns_since_align++;
      columns_since_refresh++;
      frame_column(column, control, flip);
      return;
    end

    // start a frame at once when the testbench asks for one
    if (frame_next && !hold_frames && tx_active) begin
      frame_next = 0;
      if (start_next_frame(now)) begin
        columns_since_align++;
        columns_since_refresh++;
        frame_column(column, control, flip);
        return;
      end
    end

    // return credits whose hold time is over
    for (int p = 0; p < GRANT_POOLS; p++)
      while (release_times[p].size() != 0 && release_times[p][0] <= now) begin
        void'(release_times[p].pop_front());
        granted_total[p] = (granted_total[p] + 1) % CREDIT_MODULUS;
        credit_dirty[p] = 1;
      end

    // replay on timeout
    if (unacknowledged() != 0 &&
        now - last_ack_progress > real'(replay_timeout_cycles) * LINK_CYCLE_NS * 1000.0) begin
      resend_sequence = oldest_unacked;
      last_ack_progress = now;
      count_replay_timeouts++;
      if (verbose) $display("[%0t] %s: replay timeout, resend from %0d", $time, NAME, oldest_unacked);
    end

    // train until the receive side is aligned
    if (!tx_active) begin
      training_columns++;
      if (rx_aligned && training_columns >= 32) begin
        tx_active = 1;
        for (int p = 0; p < GRANT_POOLS; p++) begin
          granted_total[p] = grant_size[p] % CREDIT_MODULUS;
          credit_dirty[p] = 1;
        end
        $display("[%0t] %s: link active", $time, NAME);
      end
      columns_since_align = 0;
      return;
    end

    // send injected ACKs back to back
    if (injected_acks.size() != 0) begin
      columns_since_align++;
      columns_since_refresh++;
      control_column(SYM_K28_1, 8'h01, 8'(injected_acks.pop_front()), 8'h00, column, control, flip);
      return;
    end

    if (columns_since_align >= align_every) begin
      columns_since_align = 0;
      return;
    end
    columns_since_align++;
    columns_since_refresh++;

    if (restarting && restart_columns > 0) restart_columns--;
    if (sync_answer || (restarting && restart_columns == 0)) begin
      control_column(SYM_K28_4, 8'h04, 8'(expected_sequence),
                     {5'd0, restarting && restart_cleared, sync_answer, restarting}, column, control, flip);
      if (verbose) $display("[%0t] %s: SYNC%s%s expecting %0d", $time, NAME, restarting ? " RESTART" : "",
                            sync_answer ? " ANSWER" : "", expected_sequence);
      sync_answer = 0;
      restart_columns = 64;
      return;
    end

    if (extra_acks != 0) begin
      extra_acks--;
      control_column(SYM_K28_1, 8'h01, 8'(extra_ack_sequence), 8'h00, column, control, flip);
      return;
    end

    // Hold NAKs with the ACKs, because a NAK also acknowledges every frame before its sequence.
    if (nak_request && !hold_acks) begin
      nak_request = 0;
      count_naks_sent++;
      control_column(SYM_K28_2, 8'h02, 8'(nak_sequence), 8'h00, column, control, flip);
      return;
    end

    if (ack_request && !hold_acks) begin
      ack_request = 0;
      control_column(SYM_K28_1, 8'h01, 8'(ack_sequence), 8'h00, column, control, flip);
      return;
    end

    if (columns_since_refresh >= credit_refresh_columns) begin
      columns_since_refresh = 0;
      for (int p = 0; p < GRANT_POOLS; p++) credit_dirty[p] = 1;
    end
    for (int i = 0; i < GRANT_POOLS; i++) begin
      int p;
      p = (credit_round_robin + i) % GRANT_POOLS;
      if (credit_dirty[p]) begin
        credit_dirty[p] = 0;
        credit_round_robin = (p + 1) % GRANT_POOLS;
        control_column(SYM_K28_3, 8'h03, {4'(p), 4'((granted_total[p] - grant_offset[p]) >> 8)},
                       8'(granted_total[p] - grant_offset[p]), column, control, flip);
        return;
      end
    end

    // hold frames back, so that the testbench can start one at a column of its choice
    if (hold_frames) begin
      columns_since_align = 0;
      return;
    end

    if (start_next_frame(now)) begin
      frame_column(column, control, flip);
      return;
    end

    // idle
    columns_since_align = 0;
  endfunction

  // Stamp a frame once the bit after its last one has started on every lane.
  function automatic void stamp_frame_end(input int lane, input logic ending);
    if (lane_ending[lane]) begin
      lane_ending[lane] = 0;
      lane_ended[lane] = 1;
      if ($realtime > frame_end_time) frame_end_time = $realtime;
      if (lane_ended[0] && lane_ended[1] && lane_ended[2] && lane_ended[3]) begin
        lane_ended = '{default: 1'b0};
        if (ending_headers.size() != 0) begin
          sent_stamp_headers.push_back(ending_headers.pop_front());
          sent_stamp_times.push_back(frame_end_time);
        end
        frame_end_time = 0.0;
      end
    end
    if (ending) lane_ending[lane] = 1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Serializer: drifting clock, edge-aligned data, lane skew
  // ---------------------------------------------------------------------------------------------

  logic [9:0] lane_symbol[4];
  logic       lane_disparity[4];
  logic [63:0] lane_history[4];
  logic [63:0] lane_end_history[4];
  logic       lane_ending[4];
  logic       lane_ended[4];
  real        frame_end_time;

  initial begin
    tx_clock_p = 1'b0;
    tx_lane_p = '0;
    lane_disparity = '{default: 1'b0};
    lane_history = '{default: '0};
    lane_end_history = '{default: '0};
    lane_ending = '{default: 1'b0};
    lane_ended = '{default: 1'b0};
    frame_end_time = 0.0;
  end
  assign tx_clock_n = ~tx_clock_p;
  assign tx_lane_n = ~tx_lane_p;

  initial begin : serializer
    real edge_time;
    real half;
    real wander;
    int order[5];
    int offset[5];
    int bit_index;
    logic [7:0] column[4];
    logic control[4];
    logic [9:0] flip[4];
    logic next_bit[4];
    logic next_end[4];
    logic final_column;

    wait (enable);
    random_state = seed == 0 ? 32'h1234_5678 : seed;

    // sort the clock and the four lanes by their output offsets
    offset[4] = clock_offset_ps;
    for (int lane = 0; lane < 4; lane++) offset[lane] = lane_offset_ps[lane];
    for (int i = 0; i < 5; i++) order[i] = i;
    for (int i = 0; i < 5; i++)
      for (int j = i + 1; j < 5; j++)
        if (offset[order[j]] < offset[order[i]]) begin
          int swap;
          swap = order[i];
          order[i] = order[j];
          order[j] = swap;
        end

    edge_time = $realtime + 1000.0 + real'(offset[order[0]] < 0 ? -offset[order[0]] : 0);
    bit_index = 0;
    forever begin
      // load a column every ten bits
      if (bit_index == 0) begin
        column_ends_frame = 0;
        next_column(column, control, flip);
        final_column = column_ends_frame;
        for (int lane = 0; lane < 4; lane++)
          lane_symbol[lane] = encode_symbol(column[lane], control[lane], lane_disparity[lane]) ^ flip[lane];
      end
      for (int lane = 0; lane < 4; lane++) begin
        lane_history[lane] = {lane_history[lane][62:0], lane_symbol[lane][9 - bit_index]};
        next_bit[lane] = lane_history[lane][lane_skew_bits[lane]];
        lane_end_history[lane] = {lane_end_history[lane][62:0], final_column && bit_index == 9};
        next_end[lane] = lane_end_history[lane][lane_skew_bits[lane]];
      end
      bit_index = (bit_index + 1) % 10;

      // hold everything for a paused clock
      if (pause_request) begin
        count_pauses++;
        $display("[%0t] %s: forwarded clock paused for %0d ns", $time, NAME, pause_ns);
        edge_time += real'(pause_ns) * 1000.0;
        pause_request = 0;
      end

      wander = wander_ppm * $sin(6.283185307 * $realtime / (wander_period_ns * 1000.0));
      half = NOMINAL_HALF_PS * (1.0 + (ppm_offset + wander) * 1.0e-6);
      edge_time += half;

      for (int i = 0; i < 5; i++) begin
        longint target;
        int jitter;
        jitter = jitter_ps > 0 ? random_range(-jitter_ps, jitter_ps) : 0;
        target = longint'(edge_time + real'(offset[order[i]] + jitter));
        if (target > longint'($time)) #(target - longint'($time));
        if (order[i] == 4) tx_clock_p = ~tx_clock_p;
        else begin
          tx_lane_p[order[i]] = next_bit[order[i]];
          stamp_frame_end(order[i], next_end[order[i]]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Receiver: sampling, symbol lock, lane deskew
  // ---------------------------------------------------------------------------------------------

  typedef struct {
    logic [7:0] value;
    logic       control;
    logic       error;
    real        arrival;
    real        start;
  } symbol_t;

  logic [9:0] rx_window[4];
  real rx_bit_edges[4][10];
  int  rx_bit_count[4];
  bit  rx_locked[4];
  logic rx_disparity[4];
  symbol_t rx_symbols[4][$];
  localparam int LANE_SEEK_RUN = 0;
  localparam int LANE_IN_RUN   = 1;
  localparam int LANE_READY    = 2;
  int  lane_state[4];
  bit  columns_aligned = 0;
  int  columns_without_align = 0;
  real next_rx_error = 0.0;
  int  rx_disturbances = 0;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      rx_window[lane] = '0;
      rx_bit_count[lane] = 0;
      rx_locked[lane] = 0;
      rx_disparity[lane] = 0;
      lane_state[lane] = LANE_SEEK_RUN;
    end
  end

  function automatic bit is_align_symbol(input symbol_t symbol);
    return symbol.control && symbol.value == SYM_K28_5 && !symbol.error;
  endfunction

  function automatic void receive_bit(input int lane, input logic value, input real clock_edge);
    symbol_t symbol;
    for (int k = 9; k > 0; k--) rx_bit_edges[lane][k] = rx_bit_edges[lane][k - 1];
    rx_bit_edges[lane][0] = clock_edge;
    rx_window[lane] = {rx_window[lane][8:0], value};
    rx_bit_count[lane]++;
    if (is_comma(rx_window[lane]) && !(rx_locked[lane] && rx_bit_count[lane] == 10)) begin
      if (rx_locked[lane]) begin
        count_comma_realigns++;
        rx_disturbances++;
      end
      rx_locked[lane] = 1;
      rx_bit_count[lane] = 10;
    end
    if (rx_bit_count[lane] == 10) begin
      rx_bit_count[lane] = 0;
      if (rx_locked[lane]) begin
        decode_symbol(rx_window[lane], rx_disparity[lane], symbol.value, symbol.control, symbol.error);
        if (symbol.control && symbol.value == SYM_K28_5 && !symbol.error) count_align_symbols[lane]++;
        symbol.arrival = $realtime;
        symbol.start = rx_bit_edges[lane][9];
        rx_symbols[lane].push_back(symbol);
      end
    end
  endfunction

  function automatic void lose_alignment(input string reason);
    if (columns_aligned) begin
      count_misalignments++;
      rx_disturbances++;
      if (verbose) $display("[%0t] %s: lane alignment lost (%s)", $time, NAME, reason);
    end
    columns_aligned = 0;
    rx_aligned = 0;
    for (int lane = 0; lane < 4; lane++) lane_state[lane] = LANE_SEEK_RUN;
    abandon_frame();
  endfunction

  // Lanes are deskewed on the first symbol after a run of alignment symbols. A lane first looks
  // for the run, drops the rest of it and then waits for the other lanes.
  function automatic void deskew();
    real earliest;
    real latest;
    int first_lane;
    for (int lane = 0; lane < 4; lane++)
      while (lane_state[lane] != LANE_READY && rx_symbols[lane].size() != 0) begin
        if (is_align_symbol(rx_symbols[lane][0])) begin
          lane_state[lane] = LANE_IN_RUN;
          void'(rx_symbols[lane].pop_front());
        end else if (lane_state[lane] == LANE_IN_RUN) begin
          lane_state[lane] = LANE_READY;
        end else begin
          if (rx_symbols[lane][0].error) begin
            count_code_errors++;
            rx_disturbances++;
          end
          void'(rx_symbols[lane].pop_front());
        end
      end
    rx_aligned = lane_state[0] != LANE_SEEK_RUN && lane_state[1] != LANE_SEEK_RUN &&
                 lane_state[2] != LANE_SEEK_RUN && lane_state[3] != LANE_SEEK_RUN;
    for (int lane = 0; lane < 4; lane++)
      if (lane_state[lane] != LANE_READY) return;
    earliest = rx_symbols[0][0].arrival;
    latest = earliest;
    first_lane = 0;
    for (int lane = 1; lane < 4; lane++) begin
      if (rx_symbols[lane][0].arrival < earliest) begin
        earliest = rx_symbols[lane][0].arrival;
        first_lane = lane;
      end
      if (rx_symbols[lane][0].arrival > latest) latest = rx_symbols[lane][0].arrival;
    end
    if (latest - earliest > real'(MAX_LANE_SKEW_PS)) begin
      lane_state[first_lane] = LANE_SEEK_RUN;
      return;
    end
    if (!columns_aligned && verbose)
      $display("[%0t] %s: lanes aligned, skew %0.0f ps", $time, NAME, latest - earliest);

    // Count the gap from the run just taken. The columns before a loss of alignment are not added
    // to it, because the realignment itself needs an alignment column of the bridge.
    columns_aligned = 1;
    columns_without_align = 0;
  endfunction

  initial begin : receiver
    logic sample[4];
    real clock_edge;
    forever begin
      @(rx_clock_p);
      clock_edge = $realtime;
      #(SAMPLE_DELAY_PS);
      for (int lane = 0; lane < 4; lane++) sample[lane] = rx_lane_p[lane];
      if (rx_error_interval_ns > 0 && link_up) begin
        if (next_rx_error == 0.0)
          next_rx_error = $realtime + real'(random_range(0, rx_error_interval_ns)) * 1000.0;
        else if ($realtime >= next_rx_error && rx_frame.size() != 0) begin
          int lane;
          lane = random_range(0, 3);
          sample[lane] = ~sample[lane];
          count_injected_rx++;
          rx_disturbances++;
          next_rx_error = $realtime + real'(random_range(rx_error_interval_ns / 2,
                                                      rx_error_interval_ns * 3 / 2)) * 1000.0;
        end
      end
      for (int lane = 0; lane < 4; lane++) receive_bit(lane, sample[lane], clock_edge);
      forever begin
        if (!columns_aligned) deskew();
        if (!columns_aligned || rx_symbols[0].size() == 0 || rx_symbols[1].size() == 0 ||
            rx_symbols[2].size() == 0 || rx_symbols[3].size() == 0) break;
        begin
          symbol_t column[4];
          for (int lane = 0; lane < 4; lane++) column[lane] = rx_symbols[lane].pop_front();
          receive_column(column);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Receive framing and link layer
  // ---------------------------------------------------------------------------------------------

  byte_queue_t rx_frame;
  real rx_frame_start = 0.0;
  bit  rx_frame_bad = 0;
  int  rx_frame_length = 0;
  int  expected_sequence = 0;
  bit  nak_outstanding = 0;
  real last_nak_time = -1.0e18;
  int  disturbances_at_commit = 0;

  function automatic void abandon_frame();
    if (rx_frame.size() != 0) begin
      count_frame_errors++;
      request_nak();
    end
    rx_frame.delete();
  endfunction

  function automatic void request_nak();
    if (restarting) return;
    if (nak_outstanding &&
        $realtime - last_nak_time < real'(nak_interval_cycles) * LINK_CYCLE_NS * 1000.0) return;
    nak_outstanding = 1;
    last_nak_time = $realtime;
    nak_request = 1;
    nak_sequence = expected_sequence;
  endfunction

  function automatic void receive_column(input symbol_t column[4]);
    bit all_align;
    bit any_align;
    all_align = 1;
    any_align = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (is_align_symbol(column[lane])) any_align = 1;
      else all_align = 0;
      if (column[lane].error) begin
        count_code_errors++;
        rx_disturbances++;
      end
    end

    if (any_align && !all_align) begin
      lose_alignment("partial alignment column");
      return;
    end
    if (all_align) begin
      columns_without_align = 0;
      if (rx_frame.size() != 0) begin
        if (verbose) $display("[%0t] %s: alignment column inside a frame", $time, NAME);
        abandon_frame();
      end
      columns_aligned = 0;
      for (int lane = 0; lane < 4; lane++) lane_state[lane] = LANE_IN_RUN;
      return;
    end

    columns_without_align++;
    if (columns_without_align > longest_align_gap) longest_align_gap = columns_without_align;
    if (columns_without_align == 257)
      protocol_error("more than 256 columns without an alignment column");

    // frame in progress
    if (rx_frame.size() != 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        rx_frame.push_back(column[lane].value);
        if (column[lane].control || column[lane].error) rx_frame_bad = 1;
      end
      if (rx_frame.size() >= rx_frame_length) finish_frame();
      return;
    end

    // frame start
    if (column[0].control && column[0].value == SYM_K27_7 && !column[0].error) begin
      rx_frame_bad = 0;
      rx_frame_start = column[0].start;
      for (int lane = 0; lane < 4; lane++) begin
        rx_frame.push_back(column[lane].value);
        if ((lane != 0 && column[lane].control) || column[lane].error) rx_frame_bad = 1;
      end
      rx_frame_length = is_long_type(int'(rx_frame[2][3:0])) ? LONG_FRAME_BYTES : SHORT_FRAME_BYTES;
      return;
    end

    // control word
    if (column[0].control && !column[0].error &&
        (column[0].value == SYM_K28_1 || column[0].value == SYM_K28_2 || column[0].value == SYM_K28_3 ||
         column[0].value == SYM_K28_4)) begin
      receive_control(column);
      return;
    end

    count_bad_controls++;
    rx_disturbances++;
    if (verbose) $display("[%0t] %s: unexpected column %02h/%0d %02h %02h %02h", $time, NAME,
                          column[0].value, column[0].control, column[1].value, column[2].value,
                          column[3].value);
  endfunction

  // Take every frame before the far end's expected sequence as acknowledged and resend from it,
  // charging each resent frame again. A far end whose sequences were cleared, or an end that
  // kept none, numbers its next new frame with that sequence instead.
  function automatic void take_sync_sequence(input int sequence_number, input bit cleared);
    if (cleared || sequence_distance(sequence_number, oldest_unacked) > unacknowledged()) begin
      if (unacknowledged() != 0 && !cleared)
        protocol_error($sformatf("SYNC sequence %0d outside the unacknowledged frames %0d to %0d", sequence_number,
                                 oldest_unacked, next_sequence));
      next_sequence = sequence_number;
    end
    oldest_unacked = sequence_number;
    resend_sequence = sequence_number;
    foreach (recharge[i]) recharge[i] = 0;
    for (int k = 0; k < unacknowledged(); k++) recharge[(oldest_unacked + k) % REPLAY_DEPTH] = 1;
    last_ack_progress = $realtime;
  endfunction

  function automatic void receive_control(input symbol_t column[4]);
    logic [7:0] code;
    int value;
    code = column[0].value == SYM_K28_1 ? 8'h01 : column[0].value == SYM_K28_2 ? 8'h02 :
           column[0].value == SYM_K28_4 ? 8'h04 : 8'h03;
    for (int lane = 1; lane < 4; lane++)
      if (column[lane].control || column[lane].error) begin
        if (verbose) $display("[%0t] %s: control word with a code error", $time, NAME);
        count_bad_controls++;
        rx_disturbances++;
        return;
      end
    if (control_check(code, column[1].value, column[2].value) != column[3].value ||
        (code inside {8'h01, 8'h02} && column[2].value != 8'h00) ||
        (code == 8'h04 && column[2].value[7:3] != 5'd0)) begin
      if (verbose) $display("[%0t] %s: bad control word %02h %02h %02h %02h", $time, NAME, column[0].value,
                            column[1].value, column[2].value, column[3].value);
      count_bad_controls++;
      rx_disturbances++;
      return;
    end

    value = int'(column[1].value);
    if (code inside {8'h01, 8'h02}) answer_given = 0;
    case (code)
      8'h01: begin
        count_acks_received++;
        if (ignore_acks) begin
          count_stale_acks++;
        end else if (sequence_distance(value, oldest_unacked) < unacknowledged()) begin
          oldest_unacked = (value + 1) % 256;
          if (sequence_distance(resend_sequence, oldest_unacked) > unacknowledged())
            resend_sequence = oldest_unacked;
          last_ack_progress = $realtime;
        end else begin
          count_stale_acks++;
        end
      end
      8'h02: begin
        count_naks_received++;
        if (sequence_distance(value, oldest_unacked) <= unacknowledged()) begin
          last_ack_progress = $realtime;
          oldest_unacked = value;
          resend_sequence = value;
          if (replay_delay_ns > 0) begin
            replay_held_until = $realtime + real'(replay_delay_ns) * 1000.0;
            count_delayed_replays++;
          end
          if (verbose) $display("[%0t] %s: NAK, resend from %0d", $time, NAME, value);
        end else begin
          count_stale_acks++;
        end
      end
      8'h04: begin
        count_syncs_received++;
        if (verbose) $display("[%0t] %s: SYNC flags %0d sequence %0d", $time, NAME, column[2].value, value);
        // RESTART: continue from the sequence the bridge expects and lower the grants. A repeat,
        // with the same sequence before any frame, ACK or NAK of the bridge's new start, is only
        // answered again and rewound. CLEARED drops the replay buffer.
        if (column[2].value[0]) begin
          if (!answer_given || value != last_sync_sequence) begin
            take_sync_sequence(value, column[2].value[2]);
            foreach (consumed[i]) consumed[i] = 0;
            for (int p = 0; p < 2; p++) begin
              grant_offset[p] = granted_committed[p];
              credit_dirty[p] = 1;
            end
          end
          resend_sequence = oldest_unacked;
          last_ack_progress = $realtime;
          last_sync_sequence = value;
          answer_given = 1;
          sync_answer = 1;
        end
        // ANSWER to this end's restart: continue from the sequence the bridge expects
        if (column[2].value[1] && restarting) begin
          take_sync_sequence(value, restart_cleared);
          last_sync_sequence = value;
          restarting = 0;
          foreach (bridge_total[i]) begin
            bridge_total[i] = 0;
            bridge_total_seen[i] = 0;
          end
          count_answer_charges();
          answer_stale_updates = credit_updates.size();
          count_answers++;
          $display("[%0t] %s: link restart answered, sending from %0d, expecting %0d", $time, NAME, value,
                   expected_sequence);
        end
      end
      default: begin
        int pool;
        int total;
        pool = int'(column[1].value[7:4]);
        total = int'({column[1].value[3:0], column[2].value});
        count_credit_words++;
        if (!bridge_total_seen[pool] || bridge_total[pool] != total)
          credit_updates.push_back(pool * CREDIT_MODULUS + total);
        if (stamp_frames) begin
          credit_stamp_words.push_back(pool * CREDIT_MODULUS + total);
          credit_stamp_times.push_back(column[0].start);
        end
        if (credit_limit[pool] != 0 && !restarting && credit_available(total, consumed[pool]) > credit_limit[pool]) begin
          count_credit_excess++;
          if (first_credit_excess == "")
            first_credit_excess = $sformatf("pool %0d total %0d grants %0d with %0d consumed, limit %0d", pool, total,
                                            credit_available(total, consumed[pool]), consumed[pool],
                                            credit_limit[pool]);
        end
        bridge_total[pool] = total;
        bridge_total_seen[pool] = 1;
        if (tx_active && !restarting && !link_up) begin
          link_up = 1;
          $display("[%0t] %s: link up", $time, NAME);
        end
      end
    endcase
  endfunction

  function automatic void finish_frame();
    logic [15:0] crc;
    int sequence_number;
    int distance;
    header_t header;
    payload_t payload;
    int kind;
    int pool;

    crc = 16'hFFFF;
    for (int n = 1; n < rx_frame_length - 2; n++) crc = crc16_next(crc, rx_frame[n]);
    if (rx_frame_bad || crc != {rx_frame[rx_frame_length - 2], rx_frame[rx_frame_length - 1]}) begin
      count_frame_errors++;
      if (verbose) $display("[%0t] %s: frame error, expected %0d", $time, NAME, expected_sequence);
      rx_frame.delete();
      request_nak();
      return;
    end

    // frames before the answer to a restart are dropped unanswered
    if (restarting) begin
      rx_frame.delete();
      return;
    end

    sequence_number = int'(rx_frame[1]);
    distance = sequence_distance(sequence_number, expected_sequence);
    if (distance != 0) begin
      if (distance >= 256 - REPLAY_DEPTH) begin
        count_duplicates++;
        ack_request = 1;
        ack_sequence = (expected_sequence + 255) % 256;
      end else begin
        if (!nak_outstanding && rx_disturbances == disturbances_at_commit)
          protocol_error($sformatf("frame sequence %0d received, %0d expected", sequence_number,
                                   expected_sequence));
        request_nak();
      end
      rx_frame.delete();
      return;
    end

    // refuse a good frame as bad
    if (sequence_number == refuse_sequence) begin
      refuse_sequence = -1;
      count_refused_frames++;
      if (verbose) $display("[%0t] %s: frame %0d refused", $time, NAME, sequence_number);
      rx_frame.delete();
      request_nak();
      return;
    end

    // commit
    header = '0;
    payload = '0;
    for (int m = 0; m < 12; m++) header[8*m +: 8] = rx_frame[2 + m];
    if (rx_frame_length == LONG_FRAME_BYTES)
      for (int k = 0; k < 64; k++) payload[8*k +: 8] = rx_frame[14 + k];
    rx_frame.delete();
    kind = message_type(header);
    pool = receive_pool(kind);
    if (pool < 0) begin
      protocol_error($sformatf("%s received on a fabric link", type_name(kind)));
    end else begin
      if (granted_committed[pool] == granted_total[pool])
        begin
          count_credit_overruns++;
          protocol_error($sformatf("frame beyond the granted credit of pool %0d (%0d)", pool,
                                   granted_total[pool]));
        end
      granted_committed[pool] = (granted_committed[pool] + 1) % CREDIT_MODULUS;
    end
    if (kind == TYPE_EPOCH && epoch_resets_credit) begin
      $display("[%0t] %s: EPOCH %0d received, consumed credits restart", $time, NAME, header[33:32]);
      epoch_totals = bridge_total;
      epoch_totals_seen = bridge_total_seen;
      count_epochs++;
      foreach (consumed[i]) consumed[i] = 0;
      drop_old_epoch(header[33:32]);
    end
    received_headers.push_back(header);
    received_payloads.push_back(payload);
    if (stamp_frames) begin
      received_stamp_headers.push_back(header);
      received_stamp_times.push_back(rx_frame_start);
    end
    count_frames_committed++;
    answer_given = 0;
    expected_sequence = (expected_sequence + 1) % 256;
    nak_outstanding = 0;
    nak_request = 0;
    disturbances_at_commit = rx_disturbances;
    ack_request = 1;
    ack_sequence = sequence_number;
    if (verbose) $display("[%0t] %s: commit %s seq %0d", $time, NAME, type_name(kind), sequence_number);
  endfunction

  function automatic void summary();
    $display("%s: sent %0d replayed %0d committed %0d dup %0d frame-err %0d code-err %0d bad-ctl %0d",
             NAME, count_frames_sent, count_frames_replayed, count_frames_committed, count_duplicates,
             count_frame_errors, count_code_errors, count_bad_controls);
    $display("%s: nak-sent %0d nak-recv %0d ack-recv %0d stale %0d timeouts %0d misalign %0d realign %0d",
             NAME, count_naks_sent, count_naks_received, count_acks_received, count_stale_acks,
             count_replay_timeouts, count_misalignments, count_comma_realigns);
    $display("%s: injected frame %0d control %0d rx %0d pauses %0d, longest alignment gap %0d columns",
             NAME, count_injected_frame, count_injected_control, count_injected_rx, count_pauses,
             longest_align_gap);
  endfunction

endmodule
