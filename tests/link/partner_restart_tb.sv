// Restart of either end of a fabric link
module partner_restart_tb;

  import bridge_pkg::*;
  import link_base_pkg::*;
  import partner_pkg::*;

  localparam int BIT_PS    = 1666;
  localparam int CORE_HALF = 5556;
  localparam int IDS       = 65536;

  // Clocks: the endpoint's transmit clock carries four bits a lane, its receive clock is the
  // memory node's forwarded clock divided by two
  logic tx_clk, core_clk, rx_clk, node_clock, forward_clock;

  initial begin
    tx_clk        = 1'b0;
    core_clk      = 1'b0;
    rx_clk        = 1'b0;
    forward_clock = 1'b0;
  end

  always #(2 * BIT_PS) tx_clk   = ~tx_clk;
  always #(CORE_HALF)  core_clk = ~core_clk;
  always @(posedge node_clock) rx_clk <= ~rx_clk;

  logic bridge_reset, rx_reset, tx_reset, core_reset;

  always @(posedge rx_clk or posedge bridge_reset)
    if (bridge_reset) rx_reset <= 1'b1;
    else              rx_reset <= 1'b0;
  always @(posedge tx_clk or posedge bridge_reset)
    if (bridge_reset) tx_reset <= 1'b1;
    else              tx_reset <= 1'b0;
  always @(posedge core_clk or posedge bridge_reset)
    if (bridge_reset) core_reset <= 1'b1;
    else              core_reset <= 1'b0;

  // Fabric endpoint
  logic [15:0]                      rx_bits, tx_bits;
  logic [2:0]                       rxq_valid, rxq_ready, rxq_last;
  logic [2:0][31:0]                 rxq_data;
  logic                             txq_valid, txq_ready, txq_last;
  logic [31:0]                      txq_data;
  logic [1:0]                       txq_class;
  logic                             link_up;
  logic [2:0]                       tx_queues_nonempty;
  logic [RX_COUNTERS-1:0][15:0]     rx_counters;
  logic [TX_COUNTERS-1:0][15:0]     tx_counters;
  logic [CORE_COUNTERS-1:0][15:0]   core_counters;

  link_endpoint #(.KIND(1), .LINK(1'b0)) endpoint (
    .rx_clk(rx_clk), .rx_reset(rx_reset), .rx_retrain_request(1'b0), .rx_bits(rx_bits),
    .tx_clk(tx_clk), .tx_reset(tx_reset), .tx_bits(tx_bits),
    .core_clk(core_clk), .core_reset(core_reset),
    .rxq_valid(rxq_valid), .rxq_ready(rxq_ready), .rxq_data(rxq_data), .rxq_last(rxq_last),
    .lane_valid(), .lane_ready('0), .lane_header(), .lane_long(),
    .payload_valid(), .payload_ready('0), .payload_data(), .payload_last(), .epoch(2'd0),
    .txq_valid(txq_valid), .txq_ready(txq_ready), .txq_data(txq_data), .txq_last(txq_last),
    .txq_class(txq_class),
    .read_valid(1'b0), .read_ready(), .read_header('0), .read_decide(1'b0),
    .grant_total_core('0), .link_up(link_up),
    .rx_retrain(), .rx_lanes_locked(), .rx_aligned(), .tx_queues_nonempty(tx_queues_nonempty),
    .rx_counters(rx_counters), .tx_counters(tx_counters), .core_counters(core_counters)
  );

  // Memory node
  logic [3:0] node_lanes, node_lanes_n, forward_lanes;
  logic       node_clock_n;

  link_partner #(.NAME("node"), .PEER(PEER_BRIDGE_FABRIC), .FABRIC_GRANTS(1)) node (
    .tx_clock_p(node_clock), .tx_clock_n(node_clock_n), .tx_lane_p(node_lanes), .tx_lane_n(node_lanes_n),
    .rx_clock_p(forward_clock), .rx_lane_p(forward_lanes)
  );

  // Serialize the transmit word, bit 4 * lane first, with an edge-aligned forwarded clock
  initial begin
    forward_lanes = '0;
    forever begin
      logic [15:0] word;
      @(posedge tx_clk);
      word = tx_bits;
      for (int k = 0; k < 4; k++) begin
        for (int l = 0; l < 4; l++) forward_lanes[l] = word[4*l + k];
        forward_clock = ~forward_clock;
        if (k < 3) #(BIT_PS);
      end
    end
  end

  // Sample the node's lanes a quarter period after each clock edge, four bits a lane to each
  // receive clock cycle
  bit node_bits [4][$];

  always @(node_clock) begin
    #(BIT_PS / 2);
    for (int l = 0; l < 4; l++) node_bits[l].push_back(node_lanes[l]);
  end

  always @(posedge rx_clk) begin
    if (node_bits[0].size() >= 4)
      for (int l = 0; l < 4; l++)
        for (int k = 0; k < 4; k++) rx_bits[4*l + k] <= node_bits[l].pop_front();
  end

  // Checks
  int passed, failed;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 30) $display("%0t ps FAIL: %s", $time, what);
    end
  endtask

  // Requests by id: sent into the transmit crossing, performed by the node, answered to the core.
  // A lossy request may be lost with a whole reset of the bridge end, and so may its response.
  int       request_sent [IDS];
  int       performed [IDS];
  int       answered [IDS];
  bit       lossy [IDS];
  int       request_type [IDS];
  int       next_id;
  bit       send_enable;
  int       duplicates_performed, duplicates_answered;
  int       node_types_held;

  // Send a READ, FLUSH or WRITE now and then, short frames as released reads
  initial begin
    txq_valid = 1'b0;
    txq_last  = 1'b0;
    txq_data  = '0;
    txq_class = '0;
  end

  logic [18:0][31:0] words;
  int                length = 0;
  int                index = 0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      txq_valid <= 1'b0;
      length = 0;
    end else begin
      if (txq_valid && txq_ready) begin
        index++;
        if (index == length) begin
          txq_valid <= 1'b0;
          length = 0;
        end else begin
          txq_data <= words[index];
          txq_last <= index == length - 1;
        end
      end
      if (length == 0 && send_enable && $urandom_range(3) == 0) begin
        int          pick;
        logic [3:0]  kind;
        pick = $urandom_range(2);
        kind = pick == 0 ? MSG_READ : (pick == 1 ? MSG_FLUSH : MSG_WRITE);
        next_id++;
        words    = '0;
        words[0] = {16'(next_id), 8'($urandom_range(63)), 4'd0, kind};
        words[1] = $urandom;
        words[2] = {24'd0, 8'($urandom)};
        for (int w = 3; w < 19; w++) words[w] = $urandom;
        length    = kind == MSG_WRITE ? LONG_WORDS : SHORT_WORDS;
        index     = 0;
        request_sent[next_id % IDS]++;
        request_type[next_id % IDS] = int'(kind);
        txq_valid <= 1'b1;
        txq_data  <= words[0];
        txq_last  <= 1'b0;
        txq_class <= kind == MSG_WRITE ? CLASS_WRITE : CLASS_RELEASED;
      end
    end
  end

  // The node performs each request as it takes it from the link and answers it
  header_t  answer_headers[$];
  payload_t answer_payloads[$];

  always @(posedge core_clk) begin : node_core
    header_t  header;
    payload_t payload;
    int       id;
    while (node.pop_message(header, payload)) begin
      id = int'(header[31:16]);
      performed[id]++;
      if (node.hold_acks) node_types_held |= 1 << message_type(header);
      if (performed[id] > 1) begin
        duplicates_performed++;
        check(0, $sformatf("request %0d (%s) performed %0d times", id, type_name(message_type(header)), performed[id]));
      end
      case (message_type(header))
        TYPE_READ:  header[3:0] = 4'(TYPE_READ_RESP);
        TYPE_FLUSH: header[3:0] = 4'(TYPE_FLUSH_DONE);
        default:    header[3:0] = 4'(TYPE_WRITE_ACK);
      endcase
      for (int k = 0; k < 16; k++) payload[32*k +: 32] = $urandom;
      answer_headers.push_back(header);
      answer_payloads.push_back(payload);
    end
    while (answer_headers.size() != 0 && node.can_queue())
      node.send_message(answer_headers.pop_front(), answer_payloads.pop_front());
  end

  // The core takes every answer from the two receive queues
  assign rxq_ready = core_reset ? '0 : 3'b011;

  for (genvar q = 0; q < 2; q++) begin : receiver
    bit first = 1;

    always @(posedge core_clk) begin
      if (core_reset) begin
        first = 1;
      end else if (rxq_valid[q] && rxq_ready[q]) begin
        if (first) begin
          int id;
          id = int'(rxq_data[q][31:16]);
          answered[id]++;
          if (answered[id] > 1) begin
            duplicates_answered++;
            check(0, $sformatf("answer to request %0d taken %0d times", id, answered[id]));
          end
        end
        first = rxq_last[q];
      end
    end
  end

  // Helpers
  task automatic wait_ns(input int ns);
    #(longint'(ns) * 1000);
  endtask

  task automatic wait_link_up(input string what);
    realtime deadline;
    deadline = $realtime + 200.0e6;
    while (!(node.link_up && link_up && endpoint.synced) && $realtime < deadline) wait_ns(100);
    check(node.link_up && link_up && endpoint.synced, $sformatf("link up after %s", what));
  endtask

  // Types of the node's frames that the bridge has committed and the node still holds for replay
  function automatic int types_committed_toward_bridge();
    int mask;
    int expected;
    mask = 0;
    expected = (int'(endpoint.commit.ack_seq) + 1) % 256;
    for (int s = node.oldest_unacked; s != expected && s != node.next_sequence; s = (s + 1) % 256)
      mask |= 1 << int'(node.replay_frames[s % REPLAY_DEPTH][2][3:0]);
    return mask;
  endfunction

  task automatic mark_lossy();
    for (int id = 1; id <= next_id; id++)
      if (performed[id % IDS] == 0 || answered[id % IDS] == 0) lossy[id % IDS] = 1;
  endtask

  task automatic drain(input string what);
    realtime deadline;
    send_enable = 0;
    deadline = $realtime + 200.0e6;
    while (!(node.idle() && answer_headers.size() == 0 && node.received_headers.size() == 0 &&
             endpoint.sender.outstanding == '0 && tx_queues_nonempty == '0 && !txq_valid) && $realtime < deadline)
      wait_ns(500);
    wait_ns(5000);
    check(node.idle(), $sformatf("everything sent and acknowledged after %s", what));
  endtask

  // Credit in step: each end sees the whole pool of the other once everything has drained
  task automatic check_credit(input string what);
    int node_pool [2];
    node_pool[0] = credit_available(node.bridge_total[0], node.consumed[0]);
    node_pool[1] = credit_available(node.bridge_total[1], node.consumed[1]);
    $display("%0t ps: credit after %s: the bridge has %0d and %0d of the node's 16 and 16, the node %0d and %0d of 32 and 24",
             $time, what, endpoint.sender.available[0], endpoint.sender.available[1], node_pool[0], node_pool[1]);
    check(int'(endpoint.sender.available[0]) == node.grant_size[0] && int'(endpoint.sender.available[1]) == node.grant_size[1],
          $sformatf("the bridge holds every credit of the node after %s", what));
    check(node_pool[0] == 32 && node_pool[1] == 24, $sformatf("the node holds every credit of the bridge after %s", what));
  endtask

  task automatic check_complete(input string what);
    int missing_performed, missing_answered;
    missing_performed = 0;
    missing_answered  = 0;
    for (int id = 1; id <= next_id; id++) begin
      if (lossy[id % IDS]) continue;
      if (performed[id % IDS] != 1) missing_performed++;
      if (answered[id % IDS] != 1) missing_answered++;
    end
    $display("%0t ps: %0d requests, %0d not performed once and %0d not answered once after %s", $time, next_id,
             missing_performed, missing_answered, what);
    check(missing_performed == 0 && missing_answered == 0,
          $sformatf("every request performed and answered exactly once after %s", what));
  endtask

  // Credit that the node sees beyond the bridge's pools while credit_watch is set
  bit credit_watch;
  int credit_excess;

  always @(posedge tx_clk) begin
    if (credit_watch && !node.restarting)
      for (int p = 0; p < 2; p++)
        if (node.bridge_total_seen[p] &&
            credit_available(node.bridge_total[p], node.consumed[p]) > (p == 0 ? 32 : 24)) begin
          if (credit_excess == 0)
            $display("%0t ps: the node has %0d credits of the bridge's pool %0d", $time,
                     credit_available(node.bridge_total[p], node.consumed[p]), p);
          credit_excess++;
        end
  end

  // RESTART words that reach the bridge while it waits to take an earlier one
  int repeats_in_wait;

  always @(posedge rx_clk) if (endpoint.restart_word && endpoint.restart_waiting) repeats_in_wait++;

  int restarts_before, repeats_before, replayed_before, stale_before;

  // Send ACKs of a frame 40 before the node's last acknowledged one in consecutive columns
  task automatic send_stale_acks(input string what);
    stale_before = int'(tx_counters[TX_STALE_ACKS]);
    node.extra_ack_sequence = (node.ack_sequence + 256 - 40) % 256;
    node.extra_acks = 4;
    wait (node.extra_acks == 0);
    wait_ns(2000);
    $display("%0t ps: four stale ACKs in a row on %s, %0d counted", $time, what,
             int'(16'(tx_counters[TX_STALE_ACKS] - 16'(stale_before))));
    check(int'(16'(tx_counters[TX_STALE_ACKS] - 16'(stale_before))) == 4,
          $sformatf("every stale ACK in consecutive control columns counted on %s", what));
  endtask

  // Far-end ACKs and NAKs that the transmitter takes from the crossing
  int control_taken;

  always @(posedge tx_clk) if (endpoint.control_take) control_taken++;

  // Hold the node's ACKs while the bridge sends 22 frames or more, then acknowledge up to 24 of
  // them, oldest first, in consecutive control columns. With repeats, an ACK is sent twice every
  // five ACKs, and every five ACKs one goes back three frames. With an unsent frame, the run
  // starts with an ACK of the frame after the next new one. Only these extras are stale.
  typedef enum {EXTRAS_NONE, EXTRAS_REPEATS, EXTRAS_UNSENT} extras_t;

  task automatic send_ack_run(input string what, input extras_t extras);
    realtime deadline;
    int      first, committed, acks, extra, taken;

    stale_before   = int'(tx_counters[TX_STALE_ACKS]);
    node.hold_acks = 1;
    send_enable    = 1;
    deadline = $realtime + 100.0e6;
    while (int'(endpoint.sender.outstanding) < 22 && $realtime < deadline) wait_ns(20);
    send_enable = 0;

    // Wait for the frames under way to commit at the node
    deadline = $realtime + 100.0e6;
    while (!(tx_queues_nonempty == '0 && !txq_valid && !endpoint.sender.busy &&
             node.expected_sequence == int'(endpoint.sender.next_seq)) && $realtime < deadline)
      wait_ns(20);
    wait_ns(200);

    control_taken = 0;
    first     = int'(endpoint.sender.unacked);
    committed = sequence_distance(node.expected_sequence, first);
    acks      = committed < 24 ? committed : 24;
    extra     = 0;
    if (extras == EXTRAS_UNSENT) begin
      check(committed < 31, $sformatf("room for an ACK of a frame not sent within 32 frames (%0d held)", committed));
      node.send_acks(first + committed + 1, 1);
      extra++;
    end
    for (int k = 0; k < acks; k++) begin
      node.send_acks(first + k, 1);
      if (extras == EXTRAS_REPEATS && k % 5 == 2) begin
        node.send_acks(first + k, 1);
        extra++;
      end
      if (extras == EXTRAS_REPEATS && k % 5 == 4) begin
        node.send_acks(first + k - 3, 1);
        extra++;
      end
    end
    if (acks == committed) node.ack_request = 0;
    wait (node.injected_acks.size() == 0);
    wait_ns(200);
    taken = control_taken;
    node.hold_acks = 0;
    wait_ns(3000);

    $display("%0t ps: %0d of %0d held frames acknowledged in a burst with %0d stale ACKs (%s), %0d counted, %0d taken",
             $time, acks, committed, extra, what, int'(16'(tx_counters[TX_STALE_ACKS] - 16'(stale_before))),
             taken);
    check(acks >= 22, $sformatf("22 or more held frames acknowledged in a burst (%s)", what));
    check(taken == acks + extra, $sformatf("every ACK of a burst taken by the transmitter (%s)", what));
    check(int'(16'(tx_counters[TX_STALE_ACKS] - 16'(stale_before))) == extra,
          $sformatf("exactly the stale ACKs of a burst counted (%s)", what));
  endtask

  initial begin
    bridge_reset = 1'b1;
    send_enable  = 0;
    next_id      = 0;
    node_types_held = 0;
    duplicates_performed = 0;
    duplicates_answered  = 0;
    node.seed          = 7;
    node.ppm_offset    = 40.0;
    node.credit_hold_ns = 300;
    node.enable        = 1;
    wait_ns(300);
    bridge_reset = 1'b0;
    wait_link_up("power-up");

    $display("%0t ps: phase 1, traffic", $time);
    send_enable = 1;
    wait_ns(30000);
    check(next_id > 100, $sformatf("traffic runs (%0d requests)", next_id));

    // The node's link end restarts with requests of every type performed and not acknowledged, and
    // with answers of every type that the bridge has committed and the node has not seen acknowledged
    $display("%0t ps: phase 2, reset of the node's link end", $time);
    node.hold_acks   = 1;
    node.ignore_acks = 1;
    wait_ns(4000);
    check(node_types_held == ((1 << TYPE_READ) | (1 << TYPE_FLUSH) | (1 << TYPE_WRITE)),
          $sformatf("the node took READ, FLUSH and WRITE without acknowledging them (types %b)", node_types_held));
    check(types_committed_toward_bridge() == ((1 << TYPE_READ_RESP) | (1 << TYPE_FLUSH_DONE) | (1 << TYPE_WRITE_ACK)),
          $sformatf("the bridge committed WRITE_ACK, READ_RESP and FLUSH_DONE that the node has not seen acknowledged (types %b)",
                    types_committed_toward_bridge()));
    restarts_before = int'(endpoint.far_restart_count);
    replayed_before = int'(tx_counters[TX_REPLAYED]);
    node.reset_link(0);
    node.hold_acks   = 0;
    node.ignore_acks = 0;
    wait_link_up("the node's restart");
    wait_ns(20000);
    check(int'(3'(endpoint.far_restart_count - 3'(restarts_before))) == 1, "the bridge took one restart of the node");
    drain("the node's restart");
    check_complete("the node's restart");
    check_credit("the node's restart");

    // The node's link end is reset twice: after the first answer it takes frames without
    // acknowledging them and sends nothing, then is reset again
    $display("%0t ps: phase 3, two resets of the node's link end", $time);
    send_enable = 1;
    wait_ns(10000);
    restarts_before = int'(endpoint.far_restart_count);
    repeats_before  = int'(endpoint.far_repeat_count);
    node.hold_acks   = 1;
    node.hold_frames = 1;
    node.reset_link(0);
    wait (!node.restarting);
    begin
      int committed_before;
      committed_before = node.count_frames_committed;
      wait (node.count_frames_committed >= committed_before + 3);
      $display("%0t ps: the node took %0d frames after its restart and sent nothing", $time,
               node.count_frames_committed - committed_before);
    end
    node.reset_link(0);
    node.hold_acks   = 0;
    node.hold_frames = 0;
    wait_link_up("the second reset");
    wait_ns(20000);
    check(int'(3'(endpoint.far_restart_count - 3'(restarts_before))) == 2,
          $sformatf("the bridge took the second reset as a new restart (%0d restarts, %0d repeats)",
                    3'(endpoint.far_restart_count - 3'(restarts_before)), 3'(endpoint.far_repeat_count - 3'(repeats_before))));
    drain("two resets of the node");
    check_complete("two resets of the node");
    check_credit("two resets of the node");

    // The node's link end is reset again before the answer, so the second RESTART repeats the
    // first during the bridge's wait. No credit word after the answer may grant more than the pools.
    $display("%0t ps: phase 3b, a RESTART repeated before its answer", $time);
    send_enable = 1;
    wait_ns(10000);
    restarts_before = int'(endpoint.far_restart_count);
    credit_excess   = 0;
    credit_watch    = 1;
    repeats_in_wait = 0;
    node.reset_link(0);
    wait_ns(120);
    node.reset_link(0);
    wait_link_up("a repeated RESTART");
    check(repeats_in_wait > 0, "the repeated RESTART reached the bridge during its wait");
    wait_ns(5000);
    credit_watch = 0;
    check(credit_excess == 0,
          $sformatf("every credit word after the answer to a repeated RESTART carries the lowered totals (%0d samples above)",
                    credit_excess));
    check(int'(3'(endpoint.far_restart_count - 3'(restarts_before))) == 1, "the bridge took the repeat as the same restart");
    drain("a repeated RESTART");
    check_complete("a repeated RESTART");
    check_credit("a repeated RESTART");

    // The node's link end is reset again right after the answer, with nothing committed or sent
    // since, so the bridge takes the second RESTART as a repeat. Every pool's total must follow
    // the repeated answer, well before the refresh of one pool every 64 columns would bring it.
    $display("%0t ps: phase 3d, totals after the answer to a repeat", $time);
    repeats_before = int'(endpoint.far_repeat_count);
    node.reset_link(0);
    wait (!node.restarting);
    node.reset_link(0);
    wait (!node.restarting);
    begin
      realtime answered, deadline;
      answered = $realtime;
      deadline = answered + 600.0e3;
      while (!(node.bridge_total_seen[0] && node.bridge_total_seen[1]) && $realtime < deadline) wait_ns(10);
      $display("%0t ps: pool totals %0d and %0d seen %0.0f ns after the answer to the repeat", $time,
               node.bridge_total_seen[0], node.bridge_total_seen[1], ($realtime - answered) / 1000.0);
      check(node.bridge_total_seen[0] && node.bridge_total_seen[1],
            "every pool's total within 600 ns of the answer to a repeated RESTART");
    end
    check(int'(3'(endpoint.far_repeat_count - 3'(repeats_before))) >= 1, "the bridge took the second RESTART as a repeat");
    wait_link_up("a repeat after the answer");
    check_credit("a repeat after the answer");

    // Stale ACKs in consecutive control columns, with the link idle and with traffic
    $display("%0t ps: phase 3c, stale ACKs", $time);
    send_stale_acks("an idle link");
    send_enable = 1;
    wait_ns(5000);
    send_stale_acks("a busy link");
    drain("stale ACKs");
    check_complete("stale ACKs");

    // A held run of ACKs sent in consecutive control columns, in range, then with stale ones
    $display("%0t ps: phase 3e, held ACKs sent in a burst", $time);
    send_ack_run("every ACK in range", EXTRAS_NONE);
    drain("a burst of ACKs in range");
    send_ack_run("repeated and backward ACKs among them", EXTRAS_REPEATS);
    drain("a burst of ACKs with stale ones");
    send_ack_run("an ACK of a frame not sent ahead of them", EXTRAS_UNSENT);
    drain("a burst of ACKs behind one of a frame not sent");
    check_complete("bursts of ACKs");

    // The bridge end restarts with answers of every type committed and not acknowledged to the
    // node, and with requests that the node performed without acknowledging them. Nothing
    // committed before the reset may be taken again after it.
    $display("%0t ps: phase 4, whole reset of the bridge end", $time);
    send_enable = 1;
    wait_ns(10000);
    node.hold_acks   = 1;
    node.ignore_acks = 1;
    node_types_held  = 0;
    wait_ns(4000);
    check(types_committed_toward_bridge() == ((1 << TYPE_READ_RESP) | (1 << TYPE_FLUSH_DONE) | (1 << TYPE_WRITE_ACK)),
          $sformatf("the bridge committed WRITE_ACK, READ_RESP and FLUSH_DONE that the node has not seen acknowledged (types %b)",
                    types_committed_toward_bridge()));
    check(node_types_held == ((1 << TYPE_READ) | (1 << TYPE_FLUSH) | (1 << TYPE_WRITE)),
          $sformatf("the node took READ, FLUSH and WRITE without acknowledging them (types %b)", node_types_held));
    send_enable  = 0;
    mark_lossy();
    bridge_reset = 1'b1;
    wait_ns(300);
    bridge_reset = 1'b0;
    node.hold_acks   = 0;
    node.ignore_acks = 0;
    wait_link_up("the bridge's reset");
    send_enable = 1;
    wait_ns(20000);
    drain("the bridge's reset");
    check_complete("the bridge's reset");
    check_credit("the bridge's reset");

    $display("%0d requests sent, %0d performed twice, %0d answers taken twice", next_id, duplicates_performed,
             duplicates_answered);
    node.summary();
    check(node.count_protocol_errors == 0, $sformatf("no protocol error at the node (%s)", node.first_protocol_error));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "partner restart testbench failed");
    $finish;
  end

  initial begin
    #(longint'(3000) * 1000 * 1000);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "partner restart testbench timed out");
  end

endmodule
