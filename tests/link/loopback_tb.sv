// Link endpoint loopback testbench
module loopback_tb;

  import bridge_pkg::*;
  import link_base_pkg::*;

  parameter int KIND = 0;

  // Clocks: the two transmit clocks drift against each other, the core clocks differ
  localparam int TX_HALF_A   = 3333;
  localparam int TX_HALF_B   = 3325;
  localparam int CORE_HALF_A = 5556;
  localparam int CORE_HALF_B = 4167;

  logic [1:0] tx_clk, core_clk, rx_clk, forward;

  initial begin
    tx_clk   = '0;
    core_clk = '0;
    forward  = '1;
  end

  always #(TX_HALF_A)   tx_clk[0]   = ~tx_clk[0];
  always #(TX_HALF_B)   tx_clk[1]   = ~tx_clk[1];
  always #(CORE_HALF_A) core_clk[0] = ~core_clk[0];
  always #(CORE_HALF_B) core_clk[1] = ~core_clk[1];

  // The forwarded clock of side s is the far side's transmit clock, gated to model a lost clock
  assign rx_clk[0] = tx_clk[1] & forward[1];
  assign rx_clk[1] = tx_clk[0] & forward[0];

  // Resets: both ends together, one end alone, and each domain alone
  logic       bridge_reset;
  logic [1:0] side_reset, tx_only_reset, core_only_reset;
  logic [1:0] rx_reset, tx_reset, core_reset;
  wire  [1:0] whole_reset = {2{bridge_reset}} | side_reset;

  for (genvar s = 0; s < 2; s++) begin : reset_release
    always @(posedge rx_clk[s] or posedge whole_reset[s]) begin
      if (whole_reset[s]) rx_reset[s] <= 1'b1;
      else                rx_reset[s] <= 1'b0;
    end
    always @(posedge tx_clk[s] or posedge whole_reset[s]) begin
      if (whole_reset[s]) tx_reset[s] <= 1'b1;
      else                tx_reset[s] <= tx_only_reset[s];
    end
    always @(posedge core_clk[s] or posedge whole_reset[s]) begin
      if (whole_reset[s]) core_reset[s] <= 1'b1;
      else                core_reset[s] <= core_only_reset[s];
    end
  end

  // Endpoints
  logic [1:0][15:0]                      rx_bits, tx_bits;
  logic [1:0][2:0]                       rxq_valid, rxq_ready, rxq_last;
  logic [1:0][2:0][31:0]                 rxq_data;
  logic [1:0]                            txq_valid, txq_ready, txq_last;
  logic [1:0][31:0]                      txq_data;
  logic [1:0][1:0]                       txq_class;
  logic [1:0][8:0][11:0]                 grant_total_core;
  logic [1:0][1:0]                       epoch;
  logic [1:0]                            link_up, rx_retrain, rx_aligned;
  logic [1:0][3:0]                       rx_lanes_locked;
  logic [1:0][2:0]                       tx_queues_nonempty;
  logic [1:0][RX_COUNTERS-1:0][15:0]     rx_counters;
  logic [1:0][TX_COUNTERS-1:0][15:0]     tx_counters;
  logic [1:0][CORE_COUNTERS-1:0][15:0]   core_counters;
  logic [1:0][2:0]                       lane_valid, lane_ready, lane_long;
  logic [1:0][2:0][95:0]                 lane_header;
  logic [1:0][1:0]                       payload_valid, payload_ready, payload_last;
  logic [1:0][1:0][63:0]                 payload_data;
  logic [1:0]                            read_valid, read_ready, read_decide;
  logic [1:0][95:0]                      read_header;
  logic [1:0]                            rx_nak_wait, tx_replaying, tx_credit_wait;
  logic [1:0][8:0]                       credit_return;

  for (genvar s = 0; s < 2; s++) begin : side
    link_endpoint #(.KIND(KIND), .LINK(1'(s))) endpoint (
      .rx_clk(rx_clk[s]), .rx_reset(rx_reset[s]), .rx_retrain_request(1'b0), .rx_bits(rx_bits[s]),
      .tx_clk(tx_clk[s]), .tx_reset(tx_reset[s]), .tx_bits(tx_bits[s]),
      .core_clk(core_clk[s]), .core_reset(core_reset[s]),
      .rxq_valid(rxq_valid[s]), .rxq_ready(rxq_ready[s]), .rxq_data(rxq_data[s]), .rxq_last(rxq_last[s]),
      .lane_valid(lane_valid[s]), .lane_ready(lane_ready[s]), .lane_header(lane_header[s]),
      .lane_long(lane_long[s]), .payload_valid(payload_valid[s]), .payload_ready(payload_ready[s]),
      .payload_data(payload_data[s]), .payload_last(payload_last[s]),
      .txq_valid(txq_valid[s]), .txq_ready(txq_ready[s]), .txq_data(txq_data[s]), .txq_last(txq_last[s]),
      .txq_class(txq_class[s]),
      .read_valid(read_valid[s]), .read_ready(read_ready[s]), .read_header(read_header[s]),
      .read_decide(read_decide[s]),
      .grant_total_core(grant_total_core[s]), .epoch(epoch[s]), .link_up(link_up[s]),
      .rx_retrain(rx_retrain[s]), .rx_lanes_locked(rx_lanes_locked[s]), .rx_aligned(rx_aligned[s]),
      .rx_nak_wait(rx_nak_wait[s]), .tx_replaying(tx_replaying[s]), .tx_credit_wait(tx_credit_wait[s]),
      .credit_return(credit_return[s]),
      .tx_queues_nonempty(tx_queues_nonempty[s]),
      .rx_counters(rx_counters[s]), .tx_counters(tx_counters[s]), .core_counters(core_counters[s])
    );
  end

  // Channel of side s to side 1-s: fixed bit delay per lane (skew), bit errors on request
  int unsigned error_ppm [2];
  int          error_lane [2];
  bit          garble [2];
  int          lane_delay [4] = '{3, 11, 17, 0};

  for (genvar s = 0; s < 2; s++) begin : channel
    logic [3:0][63:0] history;
    logic [3:0][63:0] shifted;

    always_comb begin
      for (int l = 0; l < 4; l++) begin
        shifted[l] = {history[l][59:0], tx_bits[s][4*l], tx_bits[s][4*l+1], tx_bits[s][4*l+2], tx_bits[s][4*l+3]};
      end
    end

    always @(posedge tx_clk[s]) begin
      logic [15:0] out;
      for (int l = 0; l < 4; l++) begin
        history[l] <= shifted[l];
        for (int b = 0; b < 4; b++) begin
          out[4*l+b] = shifted[l][lane_delay[l] + 3 - b];
          if (l == error_lane[s] && error_ppm[s] != 0 && $urandom_range(999999) < error_ppm[s]) out[4*l+b] = ~out[4*l+b];
          if (l == error_lane[s] && garble[s]) out[4*l+b] = 1'($urandom_range(1));
        end
      end
      rx_bits[1-s] <= out;
    end
  end

  // Messages
  typedef struct packed {
    logic [18:0][31:0] words;
    logic [4:0]        length;
  } message_t;

  // Expected messages by receiving side and queue (KIND 0) or by class of WRITE_ACK and then
  // READ_RESP (KIND 1), as ring buffers
  localparam int RING  = 1024;
  localparam int SLOTS = 4;
  message_t expected [2][SLOTS][RING];
  int       expected_head [2][SLOTS];
  int       expected_tail [2][SLOTS];
  int       lossy_limit [2][SLOTS];      // entries below this index may have been lost by a reset
  int       passed, failed;
  int       received [2];
  int       skipped [2];
  int       lossy [2];
  bit       send_enable [2];
  int       sent [2];
  int unsigned next_id;
  int       malformed_sent [2];      // by receiving side
  int       unknown_sent [2];
  int       drop_credit_sent [2][9]; // credits of requests for the other link, by receiving side and pool

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 30) $display("%0t ps FAIL: %s", $time, what);
    end
  endtask

  // A fabric endpoint drops READ, FLUSH and WRITE as foreign types. The testbench returns the
  // credit of a dropped READ or FLUSH, and each side sends fewer WRITEs than the far pool holds (24).
  // A READ_RESP leaves on pool 0 and returns pool 1, so each side sends at most 12 of them.
  int foreign_writes [2];
  int responses [2];
  int responses_received;
  bit single_read [2];
  bit burst;
  bit malformed_phase;
  int burst_count [2];

  // Pools 3 and 4 as a host keeps them: side s sends a READ or FLUSH to port p only with a rate
  // credit of the far side, while rate_gate is set, and marks it with the far side's epoch
  bit         rate_gate;
  bit         reads_only;
  int         rate_total_seen [2][2];
  int         rate_sent [2][2];
  logic [1:0] host_mark [2];

  function automatic bit rate_credit(input int s, input int port);
    return !rate_gate || ((rate_total_seen[s][port] - rate_sent[s][port]) & 12'hFFF) inside {[1:2048]};
  endfunction

  function automatic message_t make_message(input int s, input int kind_of_link, output int far_queue,
                                           output logic [1:0] class_out);
    message_t    m;
    logic [3:0]  msg_type;
    logic [39:0] line;
    logic [5:0]  requester;
    int          pick;
    logic [1:0]  cls;
    bit          wrong_owner;

    line      = {$urandom, $urandom};
    requester = 6'($urandom);
    pick      = $urandom_range(99);
    cls       = 2'($urandom_range(2));
    if (single_read[s]) begin
      msg_type = (kind_of_link == 0) ? MSG_READ : MSG_WRITE_ACK;
      cls      = CLASS_NEW;
      single_read[s] = 1'b0;
    end else if (reads_only && kind_of_link == 0) begin
      msg_type = (pick < 70) ? MSG_READ : MSG_FLUSH;
      for (int tries = 0; tries < 16 && !rate_credit(s, int'(port_of(line))); tries++) line = {$urandom, $urandom};
    end else if (burst && kind_of_link == 1) begin
      // A READ_RESP then three WRITE_ACKs, within the READ_RESP budget
      msg_type = (burst_count[s] % 4 == 0 && responses[s] < 12) ? MSG_READ_RESP : MSG_WRITE_ACK;
      burst_count[s]++;
    end else if (burst && kind_of_link == 0) begin
      // One long frame then three short ones, the hardest case for the two receive buffers
      msg_type = (burst_count[s] % 4 == 0) ? MSG_WRITE : MSG_READ;
      burst_count[s]++;
    end else if (kind_of_link == 0) begin
      if (pick < 30)      msg_type = MSG_READ;
      else if (pick < 45) msg_type = MSG_FLUSH;
      else if (pick < 80) msg_type = MSG_WRITE;
      else if (pick < 90) msg_type = MSG_FENCE;
      else if (pick < 97) msg_type = MSG_FRONTIER_SET;
      else                msg_type = 4'd7;
    end else begin
      // New reads and flushes take the read crossing, released ones this queue
      if (pick < 94)                               msg_type = MSG_WRITE_ACK;
      else if (pick < 98)                          msg_type = (pick < 96) ? MSG_READ : MSG_FLUSH;
      else if (pick == 98 && responses[s] < 12)    msg_type = MSG_READ_RESP;
      else if (foreign_writes[s] < 10)             msg_type = MSG_WRITE;
      else                                         msg_type = MSG_WRITE_ACK;
      if (msg_type == MSG_WRITE) foreign_writes[s]++;
    end
    if (kind_of_link == 1) begin
      if (msg_type == MSG_READ_RESP) responses[s]++;
      if (msg_type == MSG_WRITE || msg_type == MSG_READ_RESP) cls = CLASS_WRITE;
      else if (msg_type != MSG_WRITE_ACK) cls = CLASS_RELEASED;
    end
    if (kind_of_link == 1 && msg_type == MSG_WRITE_ACK) requester[1:0] = cls;
    if (kind_of_link == 1 && msg_type == MSG_READ_RESP) requester[1:0] = 2'd3;

    // A requester of the far link, now and then one of this link, which the far end must drop
    wrong_owner = kind_of_link == 0 && !burst && pick < 97 && $urandom_range(99) < (malformed_phase ? 10 : 3);
    if (kind_of_link == 0) requester[5] = wrong_owner ? 1'(s) : 1'(1 - s);
    // Send a short frame of the fence queue instead of a read without rate credit
    if (kind_of_link == 0 && (msg_type == MSG_READ || msg_type == MSG_FLUSH)) begin
      if (rate_credit(s, int'(port_of(line)))) rate_sent[s][port_of(line)]++;
      else msg_type = MSG_FENCE;
    end
    next_id++;
    m.words    = '0;
    m.words[0] = {16'(next_id), 2'b00, requester, 2'b00, kind_of_link == 0 ? host_mark[s] : 2'b00, msg_type};
    m.words[1] = line[31:0];
    m.words[2] = {2'b00, 22'($urandom), line[39:32]};
    m.length   = is_long(msg_type) ? 5'(LONG_WORDS) : 5'(SHORT_WORDS);
    for (int w = 3; w < 19; w++) m.words[w] = is_long(msg_type) ? $urandom : 32'h0;

    far_queue  = -1;
    if (kind_of_link == 0 && !wrong_owner) begin
      if (msg_type == MSG_READ || msg_type == MSG_FLUSH || msg_type == MSG_WRITE) far_queue = int'(port_of(line));
      else if (msg_type == MSG_FENCE || msg_type == MSG_FRONTIER_SET) far_queue = 2;
    end else if (msg_type == MSG_READ_RESP) begin
      far_queue = 3;
    end else if (msg_type == MSG_WRITE_ACK) begin
      far_queue = int'(cls);
    end
    class_out = cls;
    return m;
  endfunction

  // Pools that a request for the other link took, as a host charges them. A type that a
  // requester link does not carry takes none.
  function automatic void count_drop_credit(input int side_index, input message_t m);
    int port;
    port = int'(port_of({m.words[2][7:0], m.words[1]}));
    case (m.words[0][3:0])
      MSG_READ, MSG_FLUSH: begin
        drop_credit_sent[side_index][port]++;
        drop_credit_sent[side_index][7]++;
      end
      MSG_WRITE: begin
        drop_credit_sent[side_index][port]++;
        drop_credit_sent[side_index][5 + port]++;
      end
      MSG_FENCE: begin
        drop_credit_sent[side_index][2]++;
        drop_credit_sent[side_index][8]++;
      end
      MSG_FRONTIER_SET: drop_credit_sent[side_index][2]++;
      default: ;
    endcase
  endfunction

  // Credits returned for dropped requests: pools 0, 1, 2, 5, 6 and 8 on the core side, pool 7 in
  // the transmit domain
  int drop_credit_returned [2][9];

  for (genvar s = 0; s < 2; s++) begin : drop_returns
    always @(posedge core_clk[s])
      for (int p = 0; p < 9; p++) if (!core_reset[s] && credit_return[s][p]) drop_credit_returned[s][p]++;
    if (KIND == 0) begin : pool7
      always @(posedge tx_clk[s])
        if (!tx_reset[s] && side[s].endpoint.requester_grants.pool7_return) drop_credit_returned[s][7]++;
    end
  end

  // Cycles in which each side's status levels were seen high, by phase
  int nak_wait_cycles [2];
  int replaying_cycles [2];
  int credit_wait_cycles [2];

  for (genvar s = 0; s < 2; s++) begin : status_levels
    always @(posedge rx_clk[s]) if (!rx_reset[s] && rx_nak_wait[s]) nak_wait_cycles[s]++;
    always @(posedge tx_clk[s]) begin
      if (!tx_reset[s] && tx_replaying[s]) replaying_cycles[s]++;
      if (!tx_reset[s] && tx_credit_wait[s]) credit_wait_cycles[s]++;
    end
  end

  // New reads and flushes of a fabric link by sending side: decide order, each read's number in it,
  // and the reads decided before each message of the write crossing, all by message number
  int reads_decided [2];
  int reads_left [2];
  int read_order [2][$];
  int read_number [2][int];
  int reads_before [2][int];
  int read_order_checks, hold_checks;

  task automatic forget_read(input int s, input int id);
    int index [$];
    index = read_order[s].find_first_index(x) with (x == id);
    if (index.size() != 0) read_order[s].delete(index[0]);
    read_number[s].delete(id);
  endtask

  // Traffic generator of side s, one message word a cycle with random gaps
  for (genvar s = 0; s < 2; s++) begin : generator
    message_t    current;
    int          index;
    bit          active;
    int          far_queue;
    logic [1:0]  current_class;
    bit          after_reset;
    int          forward_ids [$];
    logic [95:0] forward_headers [$];
    int          read_burst, read_stall;

    // The first cycle after a core reset always offers a word. A core reset drops the reads that
    // the slice decided and had not yet pushed into the read crossing, and a whole reset the
    // crossing as well.
    always @(posedge core_clk[s]) begin
      if (core_reset[s]) begin
        txq_valid[s] <= 1'b0;
        active       <= 1'b0;
        after_reset  <= 1'b1;
        read_valid[s]  <= 1'b0;
        read_decide[s] <= 1'b0;
        foreach (forward_ids[i]) forget_read(s, forward_ids[i]);
        forward_ids.delete();
        forward_headers.delete();
        if (whole_reset[s]) begin
          read_order[s].delete();
          read_number[s].delete();
          reads_before[s].delete();
        end
      end else begin
        after_reset <= 1'b0;
        if (txq_valid[s] && txq_ready[s]) begin
          if (index == int'(current.length) - 1) begin
            active <= 1'b0;
            txq_valid[s] <= 1'b0;
            if (far_queue >= 0) push_expected(1 - s, far_queue, current);
            else if (KIND == 0 && host_pools(current.words[0][3:0], 1'b0) == '0) begin
              unknown_sent[1 - s]++;
            end else if (KIND == 0) begin
              malformed_sent[1 - s]++;
              count_drop_credit(1 - s, current);
            end
            sent[s]++;
          end else begin
            index <= index + 1;
            txq_data[s] <= current.words[index + 1];
            txq_last[s] <= index + 1 == int'(current.length) - 1;
            txq_valid[s] <= burst || $urandom_range(9) != 0;
          end
        end else if (active) begin
          txq_valid[s] <= txq_valid[s] || burst || $urandom_range(9) != 0;
        end
        if (!active || (txq_valid[s] && txq_ready[s] && index == int'(current.length) - 1)) begin
          if (single_read[s] || (send_enable[s] && (!reads_only || rate_credit(s, 0) || rate_credit(s, 1)) &&
                                 (after_reset || burst || $urandom_range(3) != 0))) begin
            current      = make_message(s, KIND, far_queue, current_class);
            active       <= 1'b1;
            index        <= 0;
            txq_data[s]  <= current.words[0];
            txq_last[s]  <= 1'b0;
            txq_class[s] <= current_class;
            txq_valid[s] <= 1'b1;
            reads_before[s][int'(current.words[0][31:16])] = reads_decided[s];
          end
        end

        // Push the head of the slice's forward queue into the read crossing, with random gaps and
        // now and then a long stall, which lets messages of the write crossing catch up with the
        // reads decided before them
        read_decide[s] <= 1'b0;
        if (read_valid[s] && read_ready[s]) begin
          void'(forward_ids.pop_front());
          void'(forward_headers.pop_front());
        end
        if (read_stall > 0) read_stall--;
        else if (KIND == 1 && $urandom_range(3999) == 0) read_stall = $urandom_range(1500, 300);
        if (!read_valid[s] || read_ready[s]) begin
          read_valid[s] <= forward_ids.size() != 0 && read_stall == 0 && (KIND == 0 || $urandom_range(3) != 0);
          if (forward_ids.size() != 0) read_header[s] <= forward_headers[0];
        end

        // Decide a read or flush now and then, sometimes several in a row, after the message above
        if (KIND == 1 && send_enable[s] && forward_ids.size() < 16 && (read_burst > 0 || $urandom_range(99) < 3)) begin
          logic [95:0] header;
          if (read_burst > 0) read_burst--;
          else if ($urandom_range(9) == 0) read_burst = $urandom_range(8, 2);
          next_id++;
          header         = '0;
          header[3:0]    = $urandom_range(2) == 0 ? MSG_FLUSH : MSG_READ;
          header[13:8]   = 6'($urandom);
          header[31:16]  = 16'(next_id);
          header[71:32]  = {$urandom, $urandom};
          read_decide[s] <= 1'b1;
          forward_ids.push_back(int'(header[31:16]));
          forward_headers.push_back(header);
          read_number[s][int'(header[31:16])] = reads_decided[s];
          read_order[s].push_back(int'(header[31:16]));
          reads_decided[s]++;
        end
      end
    end

    // New frames at the sender: reads leave in decide order, and a message of the write crossing
    // only after every read decided before it reached the crossing writer. The sender runs through
    // a transmit reset and can start a frame before the lanes' reset flag reaches it, so only a
    // whole reset of the side stops the check.
    always @(posedge tx_clk[s]) begin
      if (KIND == 1 && !whole_reset[s] && side[s].endpoint.sender.stage2.valid && side[s].endpoint.sender.stage2.kind == 2'd2 &&
          side[s].endpoint.sender.stage2.first && !side[s].endpoint.sender.stage2.replay) begin
        int id;
        id = int'(side[s].endpoint.sender.word[31:16]);
        if (read_number[s].exists(id)) begin
          read_order_checks++;
          check(read_order[s].size() != 0 && read_order[s][0] == id,
                $sformatf("side %0d read %0d leaves in decide order (oldest waiting %0d)", s, id,
                          read_order[s].size() != 0 ? read_order[s][0] : -1));
          forget_read(s, id);
          reads_left[s]++;
        end else if (reads_before[s].exists(id)) begin
          hold_checks++;
          check(read_order[s].size() == 0 || read_number[s][read_order[s][0]] >= reads_before[s][id],
                $sformatf("side %0d message %0d leaves before read %0d, which was decided before it", s, id,
                          read_order[s].size() != 0 ? read_order[s][0] : -1));
          reads_before[s].delete(id);
        end
      end
    end
  end

  // The far end of a fabric link is a memory node, which returns the credit of every READ and
  // FLUSH. The far fabric endpoint here drops them as foreign types, so the testbench adds each
  // one to its committed and popped counts of pool 0, as a WRITE_ACK would be.
  if (KIND == 1) begin : read_credit_return
    for (genvar f = 0; f < 2; f++) begin : far
      int dropped_reads, popped_reads;
      bit drop_seen;

      always @(posedge rx_clk[f]) begin
        drop_seen = side[f].endpoint.commit.drop_now && side[f].endpoint.commit.frame_type inside {MSG_READ, MSG_FLUSH};
      end

      always @(negedge rx_clk[f] or posedge whole_reset[f]) begin
        if (whole_reset[f]) begin
          dropped_reads = 0;
        end else if (drop_seen) begin
          side[f].endpoint.committed_credit[0] = side[f].endpoint.committed_credit[0] + 12'd1;
          dropped_reads++;
          drop_seen = 1'b0;
        end
      end

      always @(negedge core_clk[f] or posedge whole_reset[f]) begin
        if (whole_reset[f]) begin
          popped_reads = 0;
        end else if (popped_reads != dropped_reads && !side[f].endpoint.core_link_reset) begin
          side[f].endpoint.fabric_grants.popped_total[0] = side[f].endpoint.fabric_grants.popped_total[0] + 12'd1;
          popped_reads++;
        end
      end
    end
  end

  // Receive checker of side s: the receive queues of a fabric link
  if (KIND == 1) begin : queue_receiver
    for (genvar s = 0; s < 2; s++) begin : receiver
      for (genvar q = 0; q < 3; q++) begin : queue
        logic [18:0][31:0] words;
        int                count;
        logic              ready_draw;
        message_t          unused_message;

        // No word is taken while the core is in reset
        assign rxq_ready[s][q] = ready_draw && !core_reset[s];

        always @(posedge core_clk[s]) begin
          ready_draw <= burst || $urandom_range(4) != 0;
          if (core_reset[s]) begin
            count = 0;
          end else if (rxq_valid[s][q] && rxq_ready[s][q]) begin
            words[count] = rxq_data[s][q];
            if (rxq_last[s][q]) begin
              if (q == 1) responses_received++;
              check_message(s, q, words, count + 1, unused_message);
              count = 0;
            end else begin
              count = count + 1;
            end
          end
        end
      end
    end
    assign lane_ready    = '0;
    assign payload_ready = '0;
  end

  // Receive checker of side s: header lanes and payload queues of a requester link. A WRITE's
  // payload words are expected in its port's payload queue from the moment its header is popped.
  localparam int PAYLOAD_RING = 4096;
  logic [63:0] payload_expected [2][2][PAYLOAD_RING];
  int          payload_head [2][2];
  int          payload_tail [2][2];
  int          payloads_cut [2];
  int          payload_words_checked;
  bit          lane_blocked [2][3];
  bit          payload_blocked [2][2];
  logic [95:0] cut_header;
  int          cut_header_seen;
  int          reads_popped [2][2];
  int          marks_popped [2][2];
  int          reads_published [2][2];
  int          marks_published [2][2];

  if (KIND == 0) begin : lane_receiver
    for (genvar s = 0; s < 2; s++) begin : receiver
      bit in_reset;

      // Count the publications of reads and flushes and their epoch marks for the rate grants
      always @(posedge rx_clk[s]) begin
        for (int p = 0; p < 2; p++) begin
          if (side[s].endpoint.read_published[p]) begin
            reads_published[s][p]++;
            marks_published[s][p] += int'(side[s].endpoint.read_published_mark[p]);
          end
        end
      end

      // Drop the payloads owed to headers popped before a core reset, as the endpoint does
      always @(posedge core_clk[s]) begin
        in_reset <= core_reset[s];
        if (core_reset[s] && !in_reset) begin
          for (int p = 0; p < 2; p++) begin
            payloads_cut[s] += (payload_tail[s][p] - payload_head[s][p] + 7) / 8;
            payload_head[s][p] = payload_tail[s][p];
          end
        end
      end

      for (genvar q = 0; q < 3; q++) begin : lane
        logic ready_draw;

        assign lane_ready[s][q] = ready_draw && !core_reset[s] && !lane_blocked[s][q];

        always @(posedge core_clk[s]) begin
          ready_draw <= burst || $urandom_range(4) != 0;
          if (!core_reset[s] && lane_valid[s][q] && lane_ready[s][q]) begin
            logic [18:0][31:0] words;
            words = '0;
            for (int w = 0; w < 3; w++) words[w] = lane_header[s][q][32*w +: 32];
            if (lane_header[s][q] == cut_header) cut_header_seen++;
            check_header(s, q, words, lane_long[s][q]);
            if (q < 2 && (lane_header[s][q][3:0] == MSG_READ || lane_header[s][q][3:0] == MSG_FLUSH)) begin
              reads_popped[s][q]++;
              marks_popped[s][q] += int'(lane_header[s][q][5:4]);
            end
          end
        end
      end

      for (genvar p = 0; p < 2; p++) begin : payload
        logic ready_draw;

        // Pop payload only for a WRITE header already popped, as the core does
        assign payload_ready[s][p] = ready_draw && !core_reset[s] && !payload_blocked[s][p] &&
                                     payload_head[s][p] != payload_tail[s][p];

        always @(posedge core_clk[s]) begin
          ready_draw <= burst || $urandom_range(4) != 0;
          if (!core_reset[s] && payload_valid[s][p] && payload_ready[s][p]) begin
            int index;
            index = payload_head[s][p];
            check(payload_data[s][p] == payload_expected[s][p][index % PAYLOAD_RING] &&
                  payload_last[s][p] == (index % 8 == 7),
                  $sformatf("side %0d payload queue %0d word %0d: %h last %0d, expected %h", s, p, index % 8,
                            payload_data[s][p], payload_last[s][p], payload_expected[s][p][index % PAYLOAD_RING]));
            payload_head[s][p]++;
            payload_words_checked++;
          end
        end
      end
    end
    assign rxq_ready = '0;
  end

  // Match a header popped from lane q and expect the payload of a WRITE
  task automatic check_header(input int s, input int q, input logic [18:0][31:0] words, input logic long_frame);
    message_t m;
    int       index;
    check_message(s, q, words, long_frame ? LONG_WORDS : SHORT_WORDS, m);
    if (int'(m.length) == (long_frame ? LONG_WORDS : SHORT_WORDS) && m.words[2:0] == words[2:0] && long_frame) begin
      for (int k = 0; k < 8; k++) begin
        index = payload_tail[s][q % 2];
        payload_expected[s][q % 2][index % PAYLOAD_RING] = {m.words[4 + 2*k], m.words[3 + 2*k]};
        payload_tail[s][q % 2]++;
      end
    end
  endtask

  task automatic push_expected(input int s, input int slot, input message_t m);
    if (expected_tail[s][slot] - expected_head[s][slot] == RING) $fatal(1, "expected ring overflow");
    expected[s][slot][expected_tail[s][slot] % RING] = m;
    expected_tail[s][slot]++;
  endtask

  task automatic check_message(input int s, input int q, input logic [18:0][31:0] words, input int length,
                               output message_t m);
    int       slot;
    int       compared;
    bit       found;
    slot = (KIND == 0) ? q : int'(words[0][9:8]);
    compared = (KIND == 0) ? SHORT_WORDS : length;
    received[s]++;
    found = 1'b0;

    while (expected_tail[s][slot] != expected_head[s][slot]) begin
      m = expected[s][slot][expected_head[s][slot] % RING];
      expected_head[s][slot]++;
      if (int'(m.length) == length) begin
        found = 1'b1;
        for (int w = 0; w < compared; w++) if (m.words[w] != words[w]) found = 1'b0;
        if (found) break;
      end
      if (lossy[s] == 0 && expected_head[s][slot] > lossy_limit[s][slot]) break;
      skipped[s]++;
    end
    check(found, $sformatf("side %0d queue %0d message %h (length %0d) not the next expected", s, q,
                           words[0], length));
    if (!found && failed < 3) begin
      for (int w = 0; w < compared; w++) $display("    word %0d received %h expected %h", w, words[w], m.words[w]);
    end
  endtask

  // Grants: pool 0 is one shared credit over all queues, 24 frames deep on a fabric link so that
  // the credit round trip does not throttle a burst, and 16 on a requester link, the depth of a
  // header lane, so that no lane fills. After a far-end restart the endpoint lowers pool 0 by the
  // port 0 requests it has committed, as a host's pool 0 counts them, so the other frames are
  // taken off here, where pool 0 counts every frame. A requester link returns the credit of a
  // frame as its header is popped, as it is dropped as malformed, or as it is counted as a type
  // that the link does not carry.
  int pool_size [2];

  for (genvar s = 0; s < 2; s++) begin : grants
    int popped;
    int frames_taken;
    int restart_fix;

    always @(posedge rx_clk[s]) begin
      if (rx_reset[s]) begin
        frames_taken = 0;
        restart_fix  = 0;
      end else begin
        if (side[s].endpoint.restart_waiting && side[s].endpoint.restart_delay == '0)
          restart_fix = int'(side[s].endpoint.committed_credit[0]) - frames_taken;
        if (side[s].endpoint.copy_q || (KIND == 1 && side[s].endpoint.count_unknown)) frames_taken++;
      end
    end

    always @(posedge core_clk[s]) begin
      if (core_reset[s] && rx_reset[s]) popped <= 0;
      else if (KIND == 1) popped <= popped + $countones(rxq_valid[s] & rxq_ready[s] & rxq_last[s]);
      else                popped <= popped + $countones(lane_valid[s] & lane_ready[s]);
      if (KIND == 1)
        grant_total_core[s][0] <= 12'(pool_size[s] + popped + int'(core_counters[s][CORE_FLUSHED]) +
                                      int'(rx_counters[s][RX_UNKNOWN_TYPES]));
      else
        grant_total_core[s][0] <= 12'(pool_size[s] + popped + int'(core_counters[s][CORE_MALFORMED]) +
                                      int'(rx_counters[s][RX_UNKNOWN_TYPES]) + restart_fix);
      for (int p = 1; p < 9; p++) grant_total_core[s][p] <= 12'(p);
    end
  end

  // Frames that a side drops from its replay buffer when the far side restarts CLEARED
  int dropped_frames [2];

  for (genvar s = 0; s < 2; s++) begin : drops
    always @(posedge tx_clk[s])
      if (!tx_reset[s] && side[s].endpoint.sender.restart_event && side[s].endpoint.sender.far_sync_cleared)
        dropped_frames[s] += int'(side[s].endpoint.sender.outstanding);
  end

  // Frames committed into each side's receive queues and not yet read out
  int waiting_frames [2][3];

  for (genvar s = 0; s < 2; s++) begin : waiting
    for (genvar q = 0; q < (KIND == 0 ? 3 : 2); q++) begin : queue
      if (KIND == 0) begin : lane
        always @(posedge core_clk[s])
          waiting_frames[s][q] = int'(5'(side[s].endpoint.requester_lanes.lanes[q].lane.published -
                                         side[s].endpoint.requester_lanes.lanes[q].lane.taken)) +
                                 int'(side[s].endpoint.requester_lanes.lanes[q].lane.loaded);
      end else begin : queue
        always @(posedge core_clk[s])
          waiting_frames[s][q] = int'(10'(side[s].endpoint.fabric_queues.receive_queues[q].crossing.frames -
                                          side[s].endpoint.fabric_queues.receive_queues[q].reader.taken));
      end
    end
  end

  // Rate credits that side s receives from the far side
  for (genvar s = 0; s < 2; s++) begin : rate_credits
    always @(posedge rx_clk[s]) begin
      if (side[s].endpoint.framer.credit_event && side[s].endpoint.framer.credit_pool inside {4'd3, 4'd4})
        rate_total_seen[s][side[s].endpoint.framer.credit_pool - 4'd3] = int'(side[s].endpoint.framer.credit_total);
    end
  end

  // Checks of the transmit side, for either kind of link
  int rate_checks, priority_checks, control_checks, control_read_checks, align_checks, ack_checks, ack_steps_most;
  int epoch_counted [2][2];
  int epoch_published [2][2];
  int epoch_dropped [2][2];
  int received_now [2][2];

  for (genvar s = 0; s < 2; s++) begin : transmit_checks
    // Grant spacing and granted credits not yet received (requester links)
    if (KIND == 0) begin : rate
      realtime grant_times [2][$];
      logic [1:0][11:0] granted_before;

      always @(posedge tx_clk[s]) begin
        logic [1:0][11:0] granted;
        logic [1:0][3:0]  unreceived, received_gray, received;
        granted       = side[s].endpoint.requester_grants.rate_grant.granted;
        received_gray = side[s].endpoint.requester_grants.rate_grant.received_gray_tx;
        for (int p = 0; p < 2; p++) begin
          for (int b = 0; b < 4; b++) received[p][b] = ^(received_gray[p] >> b);
          unreceived[p] = granted[p][3:0] - received[p];
        end
        for (int p = 0; p < 2; p++) begin
          if (rate_gate && unreceived[p] > 4'd2 && !unreceived[p][3])
            check(1'b0, $sformatf("side %0d pool %0d: %0d granted credits not received", s, 3 + p, unreceived[p]));
          if (granted[p] == granted_before[p] + 12'd1) begin
            grant_times[p].push_back($realtime);
            if (grant_times[p].size() > 8) void'(grant_times[p].pop_front());

            // Grants in any time t are at most t over 50 cycles of this side's transmit clock
            for (int i = 0; i + 1 < grant_times[p].size(); i++) begin
              int  grants_in_window;
              real window;
              grants_in_window = grant_times[p].size() - 1 - i;
              window = grant_times[p][grant_times[p].size() - 1] - grant_times[p][i];
              rate_checks++;
              check(real'(grants_in_window) <= window / (50.0 * 2.0 * real'(s == 0 ? TX_HALF_A : TX_HALF_B)) + 1.0e-6,
                    $sformatf("side %0d pool %0d: %0d grants in %0.1f ns", s, 3 + p, grants_in_window, window / 1000.0));
            end
          end
        end
        granted_before <= granted;
      end

      // Published reads with the current epoch mark, and reads of the other link's requesters
      // dropped at the commit, as the rate grant should count them. Both are counted a cycle
      // late, so that a check between two edges never sees a publication that the sampled count
      // has not taken yet.
      logic [1:0] published_late, dropped_late;

      always @(posedge rx_clk[s]) begin
        logic [95:0] header;
        header = side[s].endpoint.commit.buffer_header[side[s].endpoint.commit.frame_buffer];
        for (int p = 0; p < 2; p++) received_now[s][p] = int'(side[s].endpoint.requester_grants.rate_grant.received[p]);
        for (int p = 0; p < 2; p++) begin
          if (core_reset[s]) epoch_published[s][p] = 0;
          else epoch_published[s][p] += int'(published_late[p]) + int'(dropped_late[p]);
          published_late[p] = side[s].endpoint.read_published[p] && side[s].endpoint.read_published_mark[p] == epoch[s];
          dropped_late[p] = side[s].endpoint.commit.drop_now && header[3:0] inside {MSG_READ, MSG_FLUSH} &&
                            header[13] != 1'(s) && int'(port_of(header[71:32])) == p && header[5:4] == epoch[s];
          if (dropped_late[p]) epoch_dropped[s][p]++;
        end
      end
    end

    // Every commit that no ACK has covered keeps an ACK requested, even after eight of them
    logic [2:0] ack_count_before;
    int         ack_steps, ack_uncovered_cycles, since_reset;

    // Start again after a reset of the sender, once its crossed count has settled
    always @(posedge tx_clk[s]) begin
      logic [2:0] ack_count_now;
      ack_count_now = side[s].endpoint.sender.ack_count;
      since_reset = side[s].endpoint.tx_link_reset ? 0 : since_reset + 1;
      ack_steps += int'(3'(ack_count_now - ack_count_before));
      ack_count_before = ack_count_now;
      if (side[s].endpoint.sender.pick_ack_q || since_reset < 32) ack_steps = 0;
      if (ack_steps > ack_steps_most) ack_steps_most = ack_steps;
      ack_uncovered_cycles = ack_steps == 0 ? 0 : ack_uncovered_cycles + 1;
      if (ack_uncovered_cycles >= 2) begin
        ack_checks++;
        check(side[s].endpoint.sender.ack_pending,
              $sformatf("side %0d has no ACK requested after %0d commits without one", s, ack_steps));
      end
    end

    // A changed pool 3 or 4 is reported ahead of every other pool
    int rate_dirty_age [2];

    always @(posedge tx_clk[s]) begin
      if (KIND == 0) begin
        for (int p = 0; p < 2; p++)
          rate_dirty_age[p] = side[s].endpoint.sender.dirty[3 + p] ? rate_dirty_age[p] + 1 : 0;
        if (side[s].endpoint.sender.pick_credit_q && !(side[s].endpoint.sender.credit_pool_q inside {3, 4})) begin
          priority_checks++;
          check(rate_dirty_age[0] <= 3 && rate_dirty_age[1] <= 3,
                $sformatf("side %0d reported pool %0d while pool 3 or 4 waited (%0d and %0d cycles)", s,
                          side[s].endpoint.sender.credit_pool_q, rate_dirty_age[0], rate_dirty_age[1]));
        end
      end
    end

    // Control columns while the waiting frame can be sent: one for every 8 frame columns since the
    // last, at most two in a row, and one after 16 while a new read or flush can be sent
    bit  can_send_at_pick, read_at_pick;
    int  frame_columns, run, columns_before_run, columns_since_align;

    always @(posedge tx_clk[s]) begin
      bit control, frame;
      if (side[s].endpoint.sender.pick_next != 0) begin
        can_send_at_pick = (side[s].endpoint.sender.replay_ready || side[s].endpoint.sender.new_ready) &&
                           !side[s].endpoint.sender.frames_held;
        read_at_pick     = side[s].endpoint.sender.read_frame_waiting && side[s].endpoint.sender.new_ready &&
                           !side[s].endpoint.sender.replay_ready && !side[s].endpoint.sender.frames_held;
      end
      control = side[s].endpoint.sender.control_issued;
      frame   = side[s].endpoint.sender.issue_now.valid && side[s].endpoint.sender.issue_now.kind == 2'd2;
      if (control && can_send_at_pick) begin
        control_checks++;
        if (read_at_pick) control_read_checks++;
        if (read_at_pick)
          check(run == 0 && frame_columns >= 16,
                $sformatf("side %0d control column with a read waiting after %0d frame columns, %0d in a row", s,
                          frame_columns, run));
        else
          check((run == 0 && frame_columns >= 8) || (run == 1 && columns_before_run >= 16),
                $sformatf("side %0d control column after %0d frame columns, %0d in a row", s,
                          run == 0 ? frame_columns : columns_before_run, run));
      end
      if (frame) begin
        frame_columns++;
        run = 0;
      end else if (control) begin
        if (run == 0) columns_before_run = frame_columns;
        frame_columns = 0;
        run++;
      end

      // Alignment columns are due every 224 columns, never twice in a row
      if (side[s].endpoint.sender.issue) columns_since_align++;
      if (side[s].endpoint.sender.pick_align_q) begin
        align_checks++;
        check(columns_since_align >= 224, $sformatf("side %0d alignment column after %0d columns", s,
                                                    columns_since_align));
        columns_since_align = 0;
      end
    end
  end

  // Phases
  task automatic wait_ns(input int ns);
    #(ns * 1000);
  endtask

  task automatic wait_link_up(input string what);
    int waited;
    waited = 0;
    while (!(link_up[0] && link_up[1]) && waited < 200000) begin
      wait_ns(100);
      waited += 100;
    end
    check(link_up[0] && link_up[1], {"link up after ", what});
    $display("%0t ps: link up after %s (%0d ns)", $time, what, waited);
  endtask

  // Stop sending and wait until both transmit sides are empty and every frame is acknowledged
  task automatic wait_quiet();
    int waited;
    send_enable = '{0, 0};
    waited = 0;
    do begin
      wait_ns(500);
      waited += 500;
    end while ((tx_queues_nonempty[0] != 0 || tx_queues_nonempty[1] != 0 ||
                side[0].endpoint.sender.outstanding != 0 || side[1].endpoint.sender.outstanding != 0) && waited < 100000);
    wait_ns(2000);
    check(waited < 100000, "transmit sides empty after sending stopped");
  endtask

  task automatic drain(input string what);
    int waited;
    int left;
    waited = 0;
    do begin
      wait_ns(500);
      waited += 500;
      left = 0;
      for (int s = 0; s < 2; s++) for (int q = 0; q < SLOTS; q++) left += expected_tail[s][q] - expected_head[s][q];

      // Wait for the payload of the last WRITE headers too
      for (int s = 0; s < 2; s++) for (int p = 0; p < 2; p++) left += payload_tail[s][p] != payload_head[s][p];

      // and for every read of the read crossings to leave
      for (int s = 0; s < 2; s++) left += read_order[s].size();
    end while (left != 0 && waited < 400000);
    check(left == 0, $sformatf("%0d messages still expected after %s", left, what));
    $display("%0t ps: drained after %s: sent %0d/%0d, received %0d/%0d, skipped %0d/%0d", $time, what,
             sent[0], sent[1], received[0], received[1], skipped[0], skipped[1]);
  endtask

  task automatic report(input int s);
    $display("  side %0d rx: committed %0d crc %0d naks %0d dup %0d gap %0d full %0d unknown %0d badctl %0d code %0d disp %0d retrain %0d overrun %0d stray %0d deskew %0d",
             s, rx_counters[s][RX_COMMITTED], rx_counters[s][RX_CRC_ERRORS], rx_counters[s][RX_NAKS_REQUESTED],
             rx_counters[s][RX_DUPLICATES], rx_counters[s][RX_SEQUENCE_GAPS], rx_counters[s][RX_QUEUE_FULL],
             rx_counters[s][RX_UNKNOWN_TYPES], rx_counters[s][RX_BAD_CONTROL], rx_counters[s][RX_CODE_ERRORS],
             rx_counters[s][RX_DISPARITY_ERRS], rx_counters[s][RX_RETRAINS], rx_counters[s][RX_OVERRUNS],
             rx_counters[s][RX_STRAY_COLUMNS], rx_counters[s][RX_DESKEW_FAULTS]);
    $display("  side %0d tx: frames %0d replayed %0d naks-in %0d timeouts %0d stale %0d acks %0d naks %0d credits %0d underflow %0d lostclk %0d",
             s, tx_counters[s][TX_FRAMES], tx_counters[s][TX_REPLAYED], tx_counters[s][TX_NAKS_RECEIVED],
             tx_counters[s][TX_TIMEOUTS], tx_counters[s][TX_STALE_ACKS], tx_counters[s][TX_ACKS_SENT],
             tx_counters[s][TX_NAKS_SENT], tx_counters[s][TX_CREDITS_SENT], tx_counters[s][TX_UNDERFLOWS],
             tx_counters[s][TX_LOST_CLOCKS]);
  endtask

  int baseline_retrains, baseline_lost, baseline_timeouts, baseline_committed, baseline_code;
  int malformed_before [2];
  int counted_before [2];
  int unknown_before [2];
  int unknown_counted_before [2];
  int flushed_before, cut_before, queue_full_clean, full_before, naks_before;
  int published_before [2][2];
  int drop_sent_before [2][9];
  int drop_returned_before [2][9];

  // The rate grants count exactly the published reads and flushes that carry the current epoch
  task automatic check_received_counts(input string what);
    if (KIND != 0) return;
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 2; p++)
        check(received_now[s][p] == epoch_published[s][p] % 16,
              $sformatf("side %0d pool %0d received count %0d after %s, %0d reads of the current epoch published or dropped",
                        s, 3 + p, received_now[s][p], what, epoch_published[s][p]));
  endtask

  function automatic int published_total(input int s, input int p);
    return epoch_published[s][p];
  endfunction

  // Latency of one short frame on an idle link, from side 0's core to side 1's core
  realtime accepted_at, picked_at, started_at, ended_at, delivered_at;

  always @(posedge core_clk[0]) begin
    if (txq_valid[0] && txq_ready[0] && txq_last[0]) accepted_at = $realtime;
  end
  always @(posedge tx_clk[0]) begin
    if (side[0].endpoint.sender.new_taken) picked_at = $realtime;
  end
  always @(posedge rx_clk[1]) begin
    if (side[1].endpoint.framer.valid && side[1].endpoint.framer.start) started_at = $realtime;
    if (side[1].endpoint.framer.frame_end) ended_at = $realtime;
  end
  always @(posedge core_clk[1]) begin
    if ((rxq_valid[1] != 3'b000 || lane_valid[1] != 3'b000) && delivered_at < started_at) delivered_at = $realtime;
  end

  task automatic measure_latency();
    delivered_at = 0;
    started_at   = 0;
    single_read[0] = 1'b1;
    wait_ns(3000);
    $display("%0t ps: latency of one short frame on an idle link (ns): crossing to pick %0.1f, pick to far start column %0.1f, frame %0.1f, end column to far core %0.1f, total %0.1f",
             $time, (picked_at - accepted_at) / 1000.0, (started_at - picked_at) / 1000.0,
             (ended_at - started_at) / 1000.0, (delivered_at - ended_at) / 1000.0,
             (delivered_at - accepted_at) / 1000.0);
    check(delivered_at > accepted_at && delivered_at - accepted_at < 1000000.0, "one short frame delivered within 1 us");
  endtask

  // A lost forwarded clock cuts a payload copy of side 1: nothing of the frame may become
  // visible, and side 0 must send it again after the retrain
  int lane_phase_request, lane_phase_done;

  if (KIND == 0) begin : requester_phases
    logic [2:0][4:0] lane_counts;
    logic [1:0][9:0] payload_counts;

    function automatic logic [2:0][4:0] published_entries();
      return {side[1].endpoint.requester_lanes.lanes[2].lane.published,
              side[1].endpoint.requester_lanes.lanes[1].lane.published,
              side[1].endpoint.requester_lanes.lanes[0].lane.published};
    endfunction

    function automatic logic [1:0][9:0] published_words();
      return {side[1].endpoint.requester_lanes.payloads[1].payload.published,
              side[1].endpoint.requester_lanes.payloads[0].payload.published};
    endfunction

    function automatic logic [1:0][9:0] written_words();
      return {side[1].endpoint.requester_lanes.payloads[1].payload.working,
              side[1].endpoint.requester_lanes.payloads[0].payload.working};
    endfunction

    initial begin
      int waited;
      bit cut;
      wait (lane_phase_request == 1);
      $display("%0t ps: phase 10, lost forwarded clock in the middle of a payload copy", $time);
      waited = 0;
      cut    = 1'b0;
      while (!cut && waited < 100000) begin
        @(posedge rx_clk[1]);
        waited++;
        if (side[1].endpoint.commit.publication.copying && side[1].endpoint.commit.publication.copy_index == 3'd1) begin
          cut_header      = side[1].endpoint.commit.lane_data[95:0];
          cut_header_seen = 0;
          lane_counts     = published_entries();
          payload_counts  = published_words();
          @(negedge tx_clk[0]);
          forward[0] = 1'b0;
          cut        = 1'b1;
        end
      end
      check(cut, "a payload copy in progress to cut");
      if (cut) begin
        $display("%0t ps: clock stopped in the copy of %h", $time, cut_header);
        wait_ns(2000);
        @(negedge tx_clk[0]);
        forward[0] = 1'b1;
        waited = 0;
        while (!side[1].endpoint.retrain && waited < 1000) begin
          @(posedge rx_clk[1]);
          waited++;
        end
        @(posedge rx_clk[1]);
        check(published_entries() == lane_counts && published_words() == payload_counts &&
              written_words() == payload_counts,
              $sformatf("nothing of the cut frame visible after the retrain (lanes %h of %h, payload %h and %h of %h)",
                        published_entries(), lane_counts, published_words(), written_words(), payload_counts));
        wait_link_up("lost clock in a copy");
        wait_ns(20000);
        check(cut_header_seen == 1, $sformatf("the cut frame sent again and received once (%0d times)", cut_header_seen));
      end
      lane_phase_done = 1;
    end
  end else begin : no_requester_phases
    initial lane_phase_done = 1;
  end

  initial begin
    bridge_reset    = 1'b1;
    side_reset      = '0;
    tx_only_reset   = '0;
    core_only_reset = '0;
    error_ppm       = '{0, 0};
    error_lane      = '{2, 1};
    garble          = '{0, 0};
    send_enable     = '{0, 0};
    lossy           = '{0, 0};
    next_id         = 0;
    pool_size       = KIND == 0 ? '{16, 16} : '{24, 24};
    cut_header      = '1;
    read_header     = '0;
    epoch           = '0;
    host_mark       = '{2'd0, 2'd0};
    rate_gate       = KIND == 0;
    reads_only      = 1'b0;
    $display("loopback: two endpoints of kind %0d", KIND);

    wait_ns(200);
    bridge_reset = 1'b0;
    wait_link_up("bridge reset");
    wait_ns(2000);
    measure_latency();

    // Clean traffic both ways
    $display("%0t ps: phase 1, clean traffic", $time);
    send_enable = '{1, 1};
    wait_ns(40000);
    check(rx_counters[1][RX_CRC_ERRORS] == 0 && rx_counters[0][RX_CRC_ERRORS] == 0, "no CRC errors on clean lanes");
    check(rx_counters[1][RX_OVERRUNS] == 0 && rx_counters[0][RX_OVERRUNS] == 0, "no buffer overruns");

    // A fabric link's commit copies a READ_RESP for 19 cycles while short frames queue behind it
    if (KIND == 1) begin
      $display("%0t ps: phase 1b, READ_RESP and short frames back to back", $time);
      baseline_committed = int'(rx_counters[1][RX_COMMITTED]);
      burst = 1'b1;
      wait_ns(6000);
      burst = 1'b0;
      $display("%0t ps: %0d frames committed in 6 us, %0d READ_RESP frames sent so far", $time,
               int'(rx_counters[1][RX_COMMITTED]) - baseline_committed, responses[0] + responses[1]);
      // A READ_RESP and three short frames take 32 columns, 533 ns, so 6 us carry 45 frames
      check(int'(rx_counters[1][RX_COMMITTED]) - baseline_committed > 30, "burst ran at two thirds of the line rate or more");
      check(rx_counters[1][RX_OVERRUNS] == 0 && rx_counters[0][RX_OVERRUNS] == 0,
            "no buffer overruns with READ_RESP and short frames back to back");
    end

    // Back-to-back long and short frames at the full line rate
    if (KIND == 0) begin
      $display("%0t ps: phase 1b, long and short frames back to back", $time);
      baseline_committed = int'(rx_counters[1][RX_COMMITTED]);
      burst = 1'b1;
      wait_ns(20000);
      burst = 1'b0;
      $display("%0t ps: %0d frames committed in 20 us, line rate 150", $time,
               int'(rx_counters[1][RX_COMMITTED]) - baseline_committed);
      check(int'(rx_counters[1][RX_COMMITTED]) - baseline_committed > 100, "burst ran at two thirds of the line rate or more");
      check(rx_counters[1][RX_OVERRUNS] == 0 && rx_counters[0][RX_OVERRUNS] == 0, "no buffer overruns with long and short frames back to back");

      // Frames of a type not carried or of a requester of the other link are committed, dropped and counted
      $display("%0t ps: phase 1c, malformed frames", $time);
      wait_quiet();
      for (int s = 0; s < 2; s++) begin
        malformed_before[s] = malformed_sent[s];
        counted_before[s]   = int'(core_counters[s][CORE_MALFORMED]);
        unknown_before[s]   = unknown_sent[s];
        unknown_counted_before[s] = int'(rx_counters[s][RX_UNKNOWN_TYPES]);
      end
      drop_sent_before     = drop_credit_sent;
      drop_returned_before = drop_credit_returned;
      reads_popped    = '{'{0, 0}, '{0, 0}};
      marks_popped    = '{'{0, 0}, '{0, 0}};
      reads_published = '{'{0, 0}, '{0, 0}};
      marks_published = '{'{0, 0}, '{0, 0}};
      send_enable     = '{1, 1};
      malformed_phase = 1'b1;
      wait_ns(30000);
      malformed_phase = 1'b0;
      wait_quiet();
      for (int s = 0; s < 2; s++) begin
        $display("%0t ps: side %0d: %0d malformed frames sent to it, %0d counted", $time, s,
                 malformed_sent[s] - malformed_before[s], int'(core_counters[s][CORE_MALFORMED]) - counted_before[s]);
        check(malformed_sent[s] > malformed_before[s] &&
              int'(core_counters[s][CORE_MALFORMED]) - counted_before[s] == malformed_sent[s] - malformed_before[s],
              $sformatf("side %0d counted every malformed frame", s));
        if (KIND == 0) begin
          $display("%0t ps: side %0d: %0d frames of types not carried sent to it, %0d counted", $time, s,
                   unknown_sent[s] - unknown_before[s], int'(rx_counters[s][RX_UNKNOWN_TYPES]) - unknown_counted_before[s]);
          check(unknown_sent[s] > unknown_before[s] &&
                int'(rx_counters[s][RX_UNKNOWN_TYPES]) - unknown_counted_before[s] == unknown_sent[s] - unknown_before[s],
                $sformatf("side %0d counted every frame of a type not carried once, as a receive count", s));
        end
        for (int p = 0; p < 2; p++) begin
          $display("%0t ps: side %0d port %0d: %0d reads and flushes published (marks %0d), %0d popped (marks %0d)",
                   $time, s, p, reads_published[s][p], marks_published[s][p], reads_popped[s][p], marks_popped[s][p]);
          check(reads_published[s][p] > 0 && reads_published[s][p] == reads_popped[s][p] &&
                marks_published[s][p] == marks_popped[s][p],
                $sformatf("side %0d signalled every read and flush published to port %0d with its mark", s, p));
        end
      end
      $display("%0t ps: reads and flushes of the other link's requesters dropped: %0d and %0d on side 0, %0d and %0d on side 1",
               $time, epoch_dropped[0][0], epoch_dropped[0][1], epoch_dropped[1][0], epoch_dropped[1][1]);
      check(epoch_dropped[0][0] + epoch_dropped[0][1] + epoch_dropped[1][0] + epoch_dropped[1][1] > 0,
            "reads of the other link's requesters dropped");
      check_received_counts("malformed frames");
      for (int s = 0; s < 2; s++) begin
        int wrong;
        wrong = 0;
        for (int p = 0; p < 9; p++) begin
          if (p == 3 || p == 4) continue;
          if (drop_credit_returned[s][p] - drop_returned_before[s][p] != drop_credit_sent[s][p] - drop_sent_before[s][p]) begin
            wrong++;
            $display("%0t ps: side %0d pool %0d: %0d credits of dropped requests returned, %0d taken", $time, s, p,
                     drop_credit_returned[s][p] - drop_returned_before[s][p], drop_credit_sent[s][p] - drop_sent_before[s][p]);
          end
        end
        $display("%0t ps: side %0d returned %0d, %0d, %0d, %0d, %0d, %0d and %0d credits of pools 0, 1, 2, 5, 6, 7 and 8 for dropped requests",
                 $time, s, drop_credit_returned[s][0] - drop_returned_before[s][0],
                 drop_credit_returned[s][1] - drop_returned_before[s][1], drop_credit_returned[s][2] - drop_returned_before[s][2],
                 drop_credit_returned[s][5] - drop_returned_before[s][5], drop_credit_returned[s][6] - drop_returned_before[s][6],
                 drop_credit_returned[s][7] - drop_returned_before[s][7], drop_credit_returned[s][8] - drop_returned_before[s][8]);
        check(wrong == 0, $sformatf("side %0d returned the credit of every pool that its dropped requests took", s));
      end

      // Require dropped requests of pools 7 and 8 on either side. Which side drops a READ_RESP
      // depends on the credit order, so one side alone can see none.
      check(drop_credit_sent[0][7] + drop_credit_sent[1][7] > drop_sent_before[0][7] + drop_sent_before[1][7] &&
            drop_credit_sent[0][8] + drop_credit_sent[1][8] > drop_sent_before[0][8] + drop_sent_before[1][8],
            "dropped requests took credit of pools 7 and 8");
      send_enable = '{1, 1};

      // Reads and flushes alone, as fast as the rate grants allow, once the burst has drained
      $display("%0t ps: phase 1d, reads and flushes at the rate grant", $time);
      send_enable = '{0, 0};
      wait_ns(10000);
      send_enable = '{1, 1};
      published_before = epoch_published;
      burst      = 1'b1;
      reads_only = 1'b1;
      wait_ns(20000);
      burst      = 1'b0;
      reads_only = 1'b0;
      for (int s = 0; s < 2; s++)
        $display("%0t ps: side %0d received %0d and %0d reads in 20 us (%0.2f and %0.2f M a second, at most 3.0 each)",
                 $time, s, epoch_published[s][0] - published_before[s][0], epoch_published[s][1] - published_before[s][1],
                 real'(epoch_published[s][0] - published_before[s][0]) / 20.0,
                 real'(epoch_published[s][1] - published_before[s][1]) / 20.0);
      for (int s = 0; s < 2; s++)
        for (int p = 0; p < 2; p++)
          check(epoch_published[s][p] - published_before[s][p] >= 48,
                $sformatf("side %0d pool %0d granted reads at 2.4 M a second or more", s, 3 + p));
      // Let the last published read reach the grant's count, which steps a cycle after the pulse
      wait_ns(1000);
      check_received_counts("reads alone");
    end
    check(tx_counters[0][TX_TIMEOUTS] == 0 && tx_counters[1][TX_TIMEOUTS] == 0,
          "no replay timeout in clean traffic, so no ACK was lost");

    // Random bit errors on one lane each way
    $display("%0t ps: phase 2, bit errors", $time);
    for (int s = 0; s < 2; s++) begin
      check(nak_wait_cycles[s] == 0 && replaying_cycles[s] == 0,
            $sformatf("side %0d neither replayed nor waited after a NAK in clean traffic (%0d and %0d cycles)", s,
                      replaying_cycles[s], nak_wait_cycles[s]));
    end
    error_ppm = '{300, 100};
    wait_ns(60000);
    error_ppm = '{0, 0};
    wait_ns(20000);
    check(rx_counters[1][RX_CRC_ERRORS] != 0, "CRC errors seen with bit errors");
    check(tx_counters[0][TX_REPLAYED] != 0, "frames replayed after bit errors");
    $display("%0t ps: with bit errors side 0 replayed for %0d cycles and side 1 waited after a NAK for %0d", $time,
             replaying_cycles[0], nak_wait_cycles[1]);
    check(replaying_cycles[0] > 0 && nak_wait_cycles[1] > 0,
          "the replay and the wait after a NAK shown while bit errors are corrected");

    // A garbled lane loses lock and forces a retrain
    $display("%0t ps: phase 3, garbled lane", $time);
    baseline_retrains = int'(rx_counters[1][RX_RETRAINS]);
    garble[0] = 1'b1;
    wait_ns(3000);
    garble[0] = 1'b0;
    wait_link_up("garbled lane");
    wait_ns(20000);
    check(int'(rx_counters[1][RX_RETRAINS]) > baseline_retrains, "retrain after a garbled lane");

    // The forwarded clock into side 1 stops for 2 us
    $display("%0t ps: phase 4, lost forwarded clock", $time);
    baseline_lost = int'(tx_counters[1][TX_LOST_CLOCKS]);
    @(negedge tx_clk[0]);
    forward[0] = 1'b0;
    wait_ns(2000);
    @(negedge tx_clk[0]);
    forward[0] = 1'b1;
    wait_ns(2000);
    wait_link_up("lost clock");
    wait_ns(20000);
    check(int'(tx_counters[1][TX_LOST_CLOCKS]) > baseline_lost, "lost clock detected");

    // Side 0's frames are all lost for 70 us, longer than the replay timeout
    $display("%0t ps: phase 5, replay timeout", $time);
    baseline_timeouts = int'(tx_counters[0][TX_TIMEOUTS]);
    garble[0] = 1'b1;
    wait_ns(70000);
    garble[0] = 1'b0;
    wait_link_up("long garbled lane");
    wait_ns(20000);
    check(int'(tx_counters[0][TX_TIMEOUTS]) > baseline_timeouts, "replay timeout while the far end receives nothing");

    // Transmit domain reset of side 0 alone
    // The lanes send alignment columns through the reset, so side 1 keeps its alignment
    $display("%0t ps: phase 6, transmit reset of side 0", $time);
    baseline_retrains = int'(rx_counters[1][RX_RETRAINS]);
    baseline_code     = int'(rx_counters[1][RX_CODE_ERRORS]) + int'(rx_counters[1][RX_DISPARITY_ERRS]);
    tx_only_reset[0] = 1'b1;
    wait_ns(500);
    tx_only_reset[0] = 1'b0;
    wait_link_up("transmit reset");
    $display("%0t ps: side 1 counted %0d retrains and %0d code and disparity errors in side 0's transmit reset", $time,
             int'(rx_counters[1][RX_RETRAINS]) - baseline_retrains,
             int'(rx_counters[1][RX_CODE_ERRORS]) + int'(rx_counters[1][RX_DISPARITY_ERRS]) - baseline_code);
    check(int'(rx_counters[1][RX_RETRAINS]) == baseline_retrains &&
          int'(rx_counters[1][RX_CODE_ERRORS]) + int'(rx_counters[1][RX_DISPARITY_ERRS]) == baseline_code,
          "side 1 kept its alignment and decoded every symbol through side 0's transmit reset");
    wait_ns(20000);

    // The rate grants survived the retrains, the lost clock and the transmit reset
    check_received_counts("retrains, a lost clock and a transmit reset");
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 2; p++)
        check(KIND != 0 || epoch_published[s][p] > published_before[s][p] + 20,
              $sformatf("side %0d pool %0d granted reads after the link disturbances", s, 3 + p));

    // Core reset of side 1 alone: messages to it may be lost only around the reset. Its epoch
    // advances, and side 0 keeps the old mark for 3 us more, as a host does until it sees EPOCH.
    $display("%0t ps: phase 7, core reset of side 1", $time);
    lossy[1] = 1;
    if (KIND == 0) begin
      // Hold the payload queues so that popped WRITE headers still owe payload at the reset
      flushed_before  = int'(core_counters[1][CORE_FLUSHED]);
      cut_before      = payloads_cut[1];
      payload_blocked = '{'{0, 0}, '{1, 1}};
      wait_ns(3000);
    end
    rate_gate = 1'b0;
    core_only_reset[1] = 1'b1;
    epoch[1] = epoch[1] + 2'd1;
    wait_ns(1000);
    core_only_reset[1] = 1'b0;
    payload_blocked = '{'{0, 0}, '{0, 0}};
    wait_ns(5000);
    if (KIND == 0) begin
      $display("%0t ps: core reset cut %0d payloads, %0d counted", $time, payloads_cut[1] - cut_before,
               int'(core_counters[1][CORE_FLUSHED]) - flushed_before);
      check(payloads_cut[1] > cut_before &&
            int'(core_counters[1][CORE_FLUSHED]) - flushed_before == payloads_cut[1] - cut_before,
            "the payloads owed at a core reset dropped and counted");
    end
    wait_ns(3000);
    check_received_counts("a core reset, with reads of the old epoch");
    host_mark[0] = epoch[1];
    wait_ns(2000);
    for (int q = 0; q < SLOTS; q++) lossy_limit[1][q] = expected_tail[1][q];
    lossy[1] = 0;
    wait_ns(20000);
    check_received_counts("a core reset, with reads of the new epoch");

    // Each side alone gets its whole reset in mid-traffic. What the far side had committed from
    // it stays in order with nothing twice, and only messages still on their way from the reset
    // side may be lost. The reset side restarts CLEARED, so the far side drops its unacknowledged
    // frames, and nothing the reset side had taken before its reset reaches it again.
    for (int r = 1; r >= 0; r--) begin
      int received_before [2];
      int skipped_before;
      int lost_limit;
      int dropped_before;
      $display("%0t ps: phase %0d, reset of side %0d alone", $time, 9 - r, r);
      received_before = received;
      skipped_before  = skipped[r];
      lossy = '{1, 1};
      @(posedge core_clk[r]);
      lost_limit     = waiting_frames[r][0] + waiting_frames[r][1] + waiting_frames[r][2] + 3;
      dropped_before = dropped_frames[1 - r];
      side_reset[r] = 1'b1;
      wait_ns(500);
      side_reset[r] = 1'b0;
      wait_link_up($sformatf("reset of side %0d", r));
      wait_ns(10000);
      for (int s = 0; s < 2; s++) for (int q = 0; q < SLOTS; q++) lossy_limit[s][q] = expected_tail[s][q];
      lossy = '{0, 0};
      wait_ns(20000);
      check(side[0].endpoint.synced && side[1].endpoint.synced, $sformatf("both ends in step after the reset of side %0d", r));
      lost_limit += dropped_frames[1 - r] - dropped_before;
      check(skipped[r] - skipped_before <= lost_limit,
            $sformatf("side %0d lost %0d messages, no more than it had committed and not read out and side %0d dropped (%0d)",
                      r, skipped[r] - skipped_before, 1 - r, lost_limit));
      $display("%0t ps: side %0d lost %0d of at most %0d, side %0d dropped %0d frames from its replay buffer", $time, r,
               skipped[r] - skipped_before, lost_limit, 1 - r, dropped_frames[1 - r] - dropped_before);
      check(received[0] > received_before[0] + 50 && received[1] > received_before[1] + 50,
            $sformatf("traffic both ways after the reset of side %0d (%0d and %0d messages)", r,
                      received[0] - received_before[0], received[1] - received_before[1]));
    end

    if (KIND == 0) begin
      queue_full_clean = int'(rx_counters[0][RX_QUEUE_FULL]) + int'(rx_counters[1][RX_QUEUE_FULL]);
      lane_phase_request = 1;
      wait (lane_phase_done == 1);

      // Side 0 gets more credit than lane 0 of side 1 holds while nothing is popped from it
      $display("%0t ps: phase 11, a full header lane refuses frames", $time);
      full_before  = int'(rx_counters[1][RX_QUEUE_FULL]);
      naks_before  = int'(rx_counters[1][RX_NAKS_REQUESTED]);
      lane_blocked[1][0] = 1'b1;
      pool_size[1] = 48;
      wait_ns(15000);
      check(side[1].endpoint.lane_used[0] == 5'd16,
            $sformatf("lane 0 of side 1 filled to its 16 entries (%0d)", side[1].endpoint.lane_used[0]));
      lane_blocked[1][0] = 1'b0;
      wait_ns(20000);
      $display("%0t ps: %0d frames refused for a full lane, %0d NAKs requested", $time,
               int'(rx_counters[1][RX_QUEUE_FULL]) - full_before, int'(rx_counters[1][RX_NAKS_REQUESTED]) - naks_before);
      check(int'(rx_counters[1][RX_QUEUE_FULL]) > full_before && int'(rx_counters[1][RX_NAKS_REQUESTED]) > naks_before,
            "a frame for a full lane refused with a NAK");
    end

    // Stop and drain
    $display("%0t ps: draining", $time);
    send_enable = '{0, 0};
    drain("all phases");
    report(0);
    report(1);
    check(received[0] + received[1] > 1000, "enough messages exchanged");
    for (int s = 0; s < 2; s++)
      check(!tx_replaying[s] && !tx_credit_wait[s] && !rx_nak_wait[s],
            $sformatf("side %0d shows no replay, credit wait or NAK wait once drained", s));
    $display("%0t ps: frames waited for credit for %0d and %0d cycles", $time, credit_wait_cycles[0], credit_wait_cycles[1]);
    check(credit_wait_cycles[0] > 0 && credit_wait_cycles[1] > 0, "each side showed a frame waiting for credit");
    check(rx_counters[1][RX_OVERRUNS] == 0 && rx_counters[0][RX_OVERRUNS] == 0, "no buffer overruns at the end");
    check(tx_counters[0][TX_UNDERFLOWS] == 0 && tx_counters[1][TX_UNDERFLOWS] == 0, "no frame cut by a transmit underflow");
    if (KIND == 1)
      check(rx_counters[0][RX_QUEUE_FULL] == 0 && rx_counters[1][RX_QUEUE_FULL] == 0, "credits kept the receive queues from filling");
    if (KIND == 0) begin
      check(queue_full_clean == 0, "credits kept the header lanes from filling until the full-lane phase");
      for (int s = 0; s < 2; s++)
        for (int p = 0; p < 2; p++)
          check(payload_head[s][p] == payload_tail[s][p],
                $sformatf("side %0d payload queue %0d delivered every word owed (%0d missing)", s, p,
                          payload_tail[s][p] - payload_head[s][p]));
      $display("%0t ps: %0d payload words checked", $time, payload_words_checked);
      check(payload_words_checked > 1000, "enough payload words checked");
      wait_ns(20000);
      check(int'(side[0].endpoint.sender.available[0]) == pool_size[1] &&
            int'(side[1].endpoint.sender.available[0]) == pool_size[0],
            $sformatf("every credit back after the restarts (%0d of %0d and %0d of %0d)",
                      side[0].endpoint.sender.available[0], pool_size[1],
                      side[1].endpoint.sender.available[0], pool_size[0]));
    end

    $display("%0d grant windows, %0d credit words after pools 3 and 4, %0d control columns (%0d with a read waiting) and %0d alignment columns checked",
             rate_checks, priority_checks, control_checks, control_read_checks, align_checks);
    $display("%0d cycles with an ACK owed checked, at most %0d commits between two ACKs", ack_checks, ack_steps_most);
    check(ack_steps_most >= 8, "eight commits or more came between two ACKs at least once");
    check(KIND != 0 || (rate_checks > 100 && priority_checks > 100), "grant and priority checks ran");
    check(control_checks > 100 && align_checks > 10, "control column checks ran");
    check(KIND == 0 || control_read_checks > 100, "control column checks with a read waiting ran");
    if (KIND == 1) begin
      $display("%0d READ_RESP frames sent, %0d received", responses[0] + responses[1], responses_received);
      check(responses_received > 12, "long frames received on a fabric link");
      $display("%0d and %0d reads and flushes left through the read crossings, %0d in order and %0d messages of the write crossings after them checked",
               reads_left[0], reads_left[1], read_order_checks, hold_checks);
      check(reads_left[0] > 200 && reads_left[1] > 200 && hold_checks > 1000, "read order checks ran");
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "loopback testbench failed");
    $finish;
  end

endmodule
