// Read crossing and write hold testbench
module read_crossing_tb;

  import bridge_pkg::*;
  import link_base_pkg::*;

  // Clocks: random core and transmit periods for each run, the partner on its own clocks
  int   core_half, tx_half, partner_tx_half, partner_core_half;
  logic core_clk, tx_clk, partner_tx_clk, partner_core_clk;

  initial begin
    core_half = $urandom_range(9000, 2500);
    core_clk  = 1'b0;
    forever #(core_half) core_clk = ~core_clk;
  end

  initial begin
    tx_half = $urandom_range(3400, 3280);
    tx_clk  = 1'b0;
    forever #(tx_half) tx_clk = ~tx_clk;
  end

  initial begin
    partner_tx_half = $urandom_range(3400, 3280);
    partner_tx_clk  = 1'b0;
    forever #(partner_tx_half) partner_tx_clk = ~partner_tx_clk;
  end

  initial begin
    partner_core_half = 5556;
    partner_core_clk  = 1'b0;
    forever #(partner_core_half) partner_core_clk = ~partner_core_clk;
  end

  // Resets: the whole bridge at the start, then core resets of the fabric end alone
  logic bridge_reset, core_only_reset;
  logic rx_reset, tx_reset, core_reset, partner_rx_reset, partner_tx_reset, partner_core_reset;

  always @(posedge partner_tx_clk or posedge bridge_reset)
    if (bridge_reset) rx_reset <= 1'b1; else rx_reset <= 1'b0;
  always @(posedge tx_clk or posedge bridge_reset)
    if (bridge_reset) tx_reset <= 1'b1; else tx_reset <= 1'b0;
  always @(posedge core_clk or posedge bridge_reset)
    if (bridge_reset) core_reset <= 1'b1; else core_reset <= core_only_reset;
  always @(posedge tx_clk or posedge bridge_reset)
    if (bridge_reset) partner_rx_reset <= 1'b1; else partner_rx_reset <= 1'b0;
  always @(posedge partner_tx_clk or posedge bridge_reset)
    if (bridge_reset) partner_tx_reset <= 1'b1; else partner_tx_reset <= 1'b0;
  always @(posedge partner_core_clk or posedge bridge_reset)
    if (bridge_reset) partner_core_reset <= 1'b1; else partner_core_reset <= 1'b0;

  // Fabric link endpoint under test, and a requester link endpoint as its far end
  logic [15:0]        tx_bits, rx_bits, partner_tx_bits, partner_rx_bits;
  logic               txq_valid, txq_ready, txq_last;
  logic [31:0]        txq_data;
  logic [1:0]         txq_class;
  logic               read_valid, read_ready, read_decide;
  logic [95:0]        read_header;
  logic               link_up, partner_link_up;
  logic [2:0]         partner_lane_valid, partner_lane_ready, partner_lane_long;
  logic [2:0][95:0]   partner_lane_header;
  logic [1:0]         partner_payload_valid, partner_payload_ready, partner_payload_last;
  logic [1:0][63:0]   partner_payload_data;
  logic [8:0][11:0]   partner_grant;

  link_endpoint #(.KIND(1)) dut (
    .rx_clk(partner_tx_clk), .rx_reset(rx_reset), .rx_bits(rx_bits),
    .tx_clk(tx_clk), .tx_reset(tx_reset), .tx_bits(tx_bits),
    .core_clk(core_clk), .core_reset(core_reset),
    .rxq_valid(), .rxq_ready(3'b111), .rxq_data(), .rxq_last(),
    .txq_valid(txq_valid), .txq_ready(txq_ready), .txq_data(txq_data), .txq_last(txq_last),
    .txq_class(txq_class),
    .read_valid(read_valid), .read_ready(read_ready), .read_header(read_header),
    .read_decide(read_decide),
    .grant_total_core('0), .link_up(link_up),
    .rx_retrain(), .rx_lanes_locked(), .rx_aligned(), .tx_queues_nonempty(),
    .rx_counters(), .tx_counters(), .core_counters()
  );

  link_endpoint #(.KIND(0)) partner (
    .rx_clk(tx_clk), .rx_reset(partner_rx_reset), .rx_bits(partner_rx_bits),
    .tx_clk(partner_tx_clk), .tx_reset(partner_tx_reset), .tx_bits(partner_tx_bits),
    .core_clk(partner_core_clk), .core_reset(partner_core_reset),
    .rxq_valid(), .rxq_ready(3'b000), .rxq_data(), .rxq_last(),
    .lane_valid(partner_lane_valid), .lane_ready(partner_lane_ready), .lane_header(partner_lane_header),
    .lane_long(partner_lane_long), .payload_valid(partner_payload_valid), .payload_ready(partner_payload_ready),
    .payload_data(partner_payload_data), .payload_last(partner_payload_last), .epoch(2'b00),
    .txq_valid(1'b0), .txq_ready(), .txq_data('0), .txq_last(1'b0), .txq_class(2'b00),
    .read_valid(1'b0), .read_ready(), .read_header('0), .read_decide(1'b0),
    .grant_total_core(partner_grant), .link_up(partner_link_up),
    .rx_retrain(), .rx_lanes_locked(), .rx_aligned(), .tx_queues_nonempty(),
    .rx_counters(), .tx_counters(), .core_counters()
  );

  always @(posedge tx_clk)         partner_rx_bits <= tx_bits;
  always @(posedge partner_tx_clk) rx_bits         <= partner_tx_bits;

  // Checks
  int passed, failed;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 30) $display("%0t ps FAIL: %s", $time, what);
    end
  endtask

  // Messages, numbered in the order in which the slice decides them
  localparam int NEW_READ = 0, RELEASED = 1, WRITE = 2;

  typedef struct {
    int                kind;
    int                length;
    logic [18:0][31:0] words;
  } message_t;

  message_t messages [int];
  int       decided;
  int       pending_reads [$];
  int       pending_released [$];
  int       pending_writes [$];

  function automatic message_t make_message(input int id, input int kind);
    message_t    m;
    logic [3:0]  msg_type;
    logic [39:0] line;
    m.kind   = kind;
    msg_type = kind == WRITE ? MSG_WRITE : ($urandom_range(1) == 0 ? MSG_READ : MSG_FLUSH);
    m.length = kind == WRITE ? LONG_WORDS : SHORT_WORDS;
    line     = {8'($urandom), 32'(id)};
    m.words  = '0;
    m.words[0] = {16'(id), 3'b000, 5'($urandom), 4'h0, msg_type};
    m.words[1] = line[31:0];
    m.words[2] = {kind == NEW_READ ? 24'h0 : {2'b00, 22'($urandom)}, line[39:32]};
    for (int w = 3; w < m.length; w++) m.words[w] = $urandom;
    return m;
  endfunction

  // Slice model: decides one message at a time, at a rate given in percent of the cycles of a
  // 90 MHz core clock whatever the clock of the run. After every other core reset it decides two
  // reads at once, while the endpoint still holds its synchronized reset. A read enters the read forward queue (16
  // entries) in the cycle after its decide pulse. Writes and released reads reach the writer
  // 4 to 12 cycles after their decide, through a queue of their own.
  bit       slice_enable;
  int       decide_percent;
  int       read_percent;
  int       valid_percent;
  int       cycle;
  int       dropped;
  message_t forward_queue [$];
  int       forward_ids [$];
  int       write_ids [$];
  int       write_due [$];
  int       holding_id;
  bit       holding;
  int       quiet_after_reset;
  int       reads_after_reset;
  int       reads_at_release;
  int       read_stall_percent;
  int       read_stall;
  int       word_index;
  message_t current;
  int       crossing_ids [$];
  int       decided_at_arrival;
  int       hold_faults, first_words_taken;

  task automatic drop(input int id);
    int index [$];
    messages.delete(id);
    index = pending_reads.find_first_index(x) with (x == id);
    if (index.size() != 0) pending_reads.delete(index[0]);
    index = pending_released.find_first_index(x) with (x == id);
    if (index.size() != 0) pending_released.delete(index[0]);
    index = pending_writes.find_first_index(x) with (x == id);
    if (index.size() != 0) pending_writes.delete(index[0]);
    dropped++;
  endtask

  always @(posedge core_clk) begin
    bit taken;
    cycle++;
    read_decide <= 1'b0;

    if (core_reset) begin
      // Drop what the slice had decided and not yet pushed or written whole
      foreach (forward_ids[i]) drop(forward_ids[i]);
      forward_ids.delete();
      forward_queue.delete();
      foreach (write_ids[i]) drop(write_ids[i]);
      write_ids.delete();
      write_due.delete();
      if (holding) drop(holding_id);
      holding           = 1'b0;
      read_valid        <= 1'b0;
      txq_valid         <= 1'b0;
      reads_after_reset = reads_at_release;
      quiet_after_reset = reads_at_release != 0 ? 0 : 4;
    end else begin
      // Read forward queue into the read crossing, with random gaps before each offer and now
      // and then a long stall, which lets the writes catch up with the reads decided before them
      taken = read_valid && read_ready;
      if (taken) begin
        crossing_ids.push_back(forward_ids.pop_front());
        void'(forward_queue.pop_front());
      end
      if (read_stall > 0) read_stall--;
      else if ($urandom_range(9999) < read_stall_percent) read_stall = $urandom_range(150, 20);
      if ((taken || !read_valid) && forward_ids.size() != 0 && read_stall == 0 && $urandom_range(99) < valid_percent) begin
        read_valid  <= 1'b1;
        read_header <= forward_queue[0].words[2:0];
      end else if (taken) begin
        read_valid <= 1'b0;
      end

      // Writer side: one message word a cycle with random gaps, never before its due cycle
      if (txq_valid && txq_ready && word_index == 0) begin
        // Check that every read decided before the first word arrived is freed, or was dropped
        first_words_taken++;
        if ((forward_ids.size() != 0 && forward_ids[0] <= decided_at_arrival) ||
            (crossing_ids.size() != 0 && crossing_ids[0] <= decided_at_arrival)) begin
          hold_faults++;
          if (hold_faults < 5)
            $display("%0t ps FAIL: message %0d passes the writer before read %0d, decided before its first word",
                     $time, holding_id, forward_ids.size() != 0 && forward_ids[0] <= decided_at_arrival ?
                     forward_ids[0] : crossing_ids[0]);
        end
      end
      if (txq_valid && txq_ready) begin
        if (word_index == current.length - 1) begin
          txq_valid <= 1'b0;
          holding   = 1'b0;
        end else begin
          word_index++;
          txq_data  <= current.words[word_index];
          txq_last  <= word_index == current.length - 1;
          txq_valid <= $urandom_range(9) != 0;
        end
      end else if (holding) begin
        txq_valid <= 1'b1;
      end
      if (!holding && write_ids.size() != 0 && write_due[0] <= cycle) begin
        holding_id = write_ids.pop_front();
        void'(write_due.pop_front());
        current    = messages[holding_id];
        holding    = 1'b1;
        word_index = 0;
        txq_data   <= current.words[0];
        txq_last   <= 1'b0;
        txq_class  <= current.kind == WRITE ? CLASS_WRITE : CLASS_RELEASED;
        txq_valid  <= 1'b1;
        // Note the reads decided so far, because a pulse given at this edge shares its cycle
        // with the first word
        decided_at_arrival = decided;
      end

      // Decide
      if (quiet_after_reset > 0) quiet_after_reset--;
      else if (slice_enable && (reads_after_reset > 0 || $urandom_range(99999) < decide_percent * 1000 * core_half / 5556)) begin
        int       kind;
        message_t m;
        kind = $urandom_range(99) < read_percent ? NEW_READ : ($urandom_range(3) == 0 ? RELEASED : WRITE);
        if (reads_after_reset > 0) begin
          kind = NEW_READ;
          reads_after_reset--;
        end
        if (kind != NEW_READ || forward_ids.size() < 16) begin
          decided++;
          m = make_message(decided, kind);
          messages[decided] = m;
          if (kind == NEW_READ) begin
            read_decide <= 1'b1;
            forward_ids.push_back(decided);
            forward_queue.push_back(m);
            pending_reads.push_back(decided);
          end else begin
            write_ids.push_back(decided);
            write_due.push_back(cycle + $urandom_range(12, 4));
            if (kind == RELEASED) pending_released.push_back(decided);
            else                  pending_writes.push_back(decided);
          end
        end
      end
    end
  end

  // Far end credit: pool 0 for reads and flushes, pool 1 for writes. Each pool is granted a
  // window beyond the frames sent, and the window is closed now and then to stall the pool.
  int sent_by_pool [2];
  int window [2];
  bit window_random;

  always @(posedge tx_clk) begin
    if (dut.sender.departed && !tx_reset) begin
      if (dut.sender.departed_type == MSG_WRITE) sent_by_pool[1]++;
      else                                       sent_by_pool[0]++;
    end
  end

  always @(posedge partner_core_clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [11:0] target;
      if (window_random && $urandom_range(199) == 0) window[p] = $urandom_range(3) == 0 ? 0 : $urandom_range(8, 1);
      target = 12'(sent_by_pool[p] + window[p]);
      if (12'(target - partner_grant[p]) != '0 && 12'(target - partner_grant[p]) < 12'd2048) partner_grant[p] <= target;
    end
    for (int p = 2; p < 9; p++) partner_grant[p] <= 12'(p);
    partner_lane_ready <= {$urandom_range(4) != 0, $urandom_range(4) != 0, $urandom_range(4) != 0};
    payload_draw       <= {$urandom_range(4) != 0, $urandom_range(4) != 0};
  end

  // Sender output: every new frame in the order in which it starts on the wire
  int                frame_words;
  bit                frame_open;
  logic [18:0][31:0] frame;
  int                left_reads, left_released, left_writes, order_faults;

  always @(posedge tx_clk) begin
    if (!tx_reset && dut.sender.stage2.valid && dut.sender.stage2.kind == 2'd2 && !dut.sender.stage2.replay &&
        dut.sender.stage2.has_word) begin
      if (dut.sender.stage2.first) frame_words = 0;
      frame[frame_words] = dut.sender.word;
      frame_words++;
      if (frame_words == (is_long(frame[0][3:0]) ? LONG_WORDS : SHORT_WORDS)) frame_left();
    end
  end

  task automatic frame_left();
    int       id;
    message_t m;
    bit       same;
    id = int'(frame[1]);
    if (!messages.exists(id)) begin
      check(1'b0, $sformatf("frame %h %h %h left, and no message of that number is expected", frame[0], frame[1], frame[2]));
      return;
    end
    m = messages[id];
    same = 1'b1;
    for (int w = 0; w < m.length; w++) if (frame[w] != m.words[w]) same = 1'b0;
    check(same, $sformatf("message %0d leaves with the words it was given", id));

    if (m.kind == NEW_READ) begin
      check(pending_reads.size() != 0 && pending_reads[0] == id,
            $sformatf("read %0d leaves in decide order (oldest waiting %0d)", id,
                      pending_reads.size() != 0 ? pending_reads[0] : -1));
      if (pending_reads.size() != 0 && pending_reads[0] == id) void'(pending_reads.pop_front());
      left_reads++;
    end else begin
      // The order between the crossings
      if (pending_reads.size() != 0 && pending_reads[0] < id) begin
        order_faults++;
        check(1'b0, $sformatf("%s %0d leaves before read %0d, which was decided before it",
                              m.kind == WRITE ? "WRITE" : "released read", id, pending_reads[0]));
      end
      if (m.kind == WRITE) begin
        check(pending_writes.size() != 0 && pending_writes[0] == id, $sformatf("write %0d leaves in order", id));
        if (pending_writes.size() != 0 && pending_writes[0] == id) void'(pending_writes.pop_front());
        left_writes++;
      end else begin
        check(pending_released.size() != 0 && pending_released[0] == id,
              $sformatf("released read %0d leaves in order", id));
        if (pending_released.size() != 0 && pending_released[0] == id) void'(pending_released.pop_front());
        left_released++;
      end
    end
    messages.delete(id);

    // Expect the frame at the far end, in the lane of its port
    arriving[port_of({frame[2][7:0], frame[1]})].push_back(frame);
  endtask

  // Far end: every frame that left reaches the header lane of its port once and in order, and a
  // WRITE's payload follows it in the payload queue. Payload is popped only once its header is.
  logic [18:0][31:0] arriving [2][$];
  logic [63:0]       payload_owed [2][$];
  int                payload_owed_count [2];
  logic [1:0]        payload_draw;
  int                arrived, payload_checked;

  for (genvar p = 0; p < 2; p++) begin : partner_payload
    assign partner_payload_ready[p] = payload_draw[p] && payload_owed_count[p] != 0;
  end

  always @(posedge partner_core_clk) begin
    check(!partner_lane_valid[2], "nothing reaches the fence lane");
    for (int q = 0; q < 2; q++) begin
      if (partner_lane_valid[q] && partner_lane_ready[q]) begin
        logic [18:0][31:0] expected;
        expected = '1;
        if (arriving[q].size() != 0) expected = arriving[q].pop_front();
        check(partner_lane_header[q] == expected[2:0] && partner_lane_long[q] == is_long(expected[0][3:0]),
              $sformatf("far end lane %0d header %h long %0d, expected %h", q, partner_lane_header[q],
                        partner_lane_long[q], expected[2:0]));
        if (partner_lane_long[q]) begin
          for (int k = 0; k < 8; k++) payload_owed[q].push_back({expected[4 + 2*k], expected[3 + 2*k]});
          payload_owed_count[q] += 8;
        end
        arrived++;
      end
      if (partner_payload_valid[q] && partner_payload_ready[q]) begin
        logic [63:0] word;
        word = payload_owed[q].pop_front();
        payload_owed_count[q]--;
        check(partner_payload_data[q] == word && partner_payload_last[q] == (payload_owed_count[q] % 8 == 0),
              $sformatf("far end payload queue %0d word %h last %0d, expected %h", q, partner_payload_data[q],
                        partner_payload_last[q], word));
        payload_checked++;
      end
    end
  end

  // Internal rules, checked every cycle and counted once at the end
  int  equivalence_faults, gray_faults, early_count_faults, distance_faults, reload_faults;
  int  held_cycles, reloads;
  logic [4:0] last_write_gray;
  logic [6:0] last_freed_gray;
  bit  hold_seen, reload_watch;
  int  decided_in_hold, reads_in_hold;

  function automatic int ones(input logic [6:0] value);
    return $countones(value);
  endfunction

  function automatic logic [4:0] gray_to_binary5(input logic [4:0] g);
    logic [4:0] b;
    for (int i = 0; i < 5; i++) b[i] = ^(g >> i);
    return b;
  endfunction

  int check_edge;
  int written_edge [16];

  always @(posedge core_clk) begin
    logic [6:0] compare, distance;
    logic       direct;
    check_edge++;
    if (!dut.core_link_reset) begin
      // The registered release equals the compare made on the current counts. A core reset clears
      // the count of unpushed reads at once, and the writer takes nothing until its hold ends.
      compare  = dut.writer.read_hold.snapshot_valid ? dut.writer.read_hold.snapshot
                                                     : dut.fabric_reads.read_crossing.decided_count;
      distance = dut.fabric_reads.read_crossing.freed_count - compare;
      direct   = dut.writer.read_hold.flag || distance < 7'd64;
      if (direct != dut.writer.released && !dut.core_hold) begin
        equivalence_faults++;
        if (equivalence_faults < 5)
          $display("%0t ps FAIL: writer released %0d, compare on the counts gives %0d", $time,
                   dut.writer.released, direct);
      end

      // At most 34 reads lie between the decided and the freed count
      distance = dut.fabric_reads.read_crossing.decided_count - dut.fabric_reads.read_crossing.freed_count;
      if (distance > 7'd34) begin
        distance_faults++;
        if (distance_faults < 5) $display("%0t ps FAIL: %0d reads between the decided and the freed count", $time, distance);
      end

      // The Gray count steps one bit at a time, and no earlier than the edge after its entry's
      // write. A step seen at this edge was made at the edge before.
      if (dut.fabric_reads.read_crossing.write_gray != last_write_gray) begin
        int entry;
        if (ones(7'(dut.fabric_reads.read_crossing.write_gray ^ last_write_gray)) != 1) gray_faults++;
        entry = (int'(gray_to_binary5(dut.fabric_reads.read_crossing.write_gray)) + 15) % 16;
        if (written_edge[entry] > check_edge - 2) begin
          early_count_faults++;
          if (early_count_faults < 5) $display("%0t ps FAIL: entry %0d counted at the edge of its write", $time, entry);
        end
      end
      last_write_gray = dut.fabric_reads.read_crossing.write_gray;
      if (dut.fabric_reads.read_crossing.push) written_edge[dut.fabric_reads.read_crossing.write_count[3:0]] = check_edge;

      // The hold is seen to stop a message that the writer could take
      if (txq_valid && !dut.writer.released && dut.writer.state == 0 && dut.writer.write_ready) held_cycles++;

      // At the end of a core reset the decided count is the write count and the reads decided
      // while the endpoint still held its reset, and the writer is clear. A read decided as the
      // reset begins is dropped with the slice's forward queue.
      if (dut.core_hold) begin
        if (!hold_seen) decided_in_hold = 0;
        hold_seen = reload_watch;
        if (read_decide && !core_reset) begin
          decided_in_hold++;
          reads_in_hold++;
        end
      end else if (hold_seen) begin
        hold_seen = 1'b0;
        reloads++;
        if (dut.fabric_reads.read_crossing.decided_count !=
              7'(dut.fabric_reads.read_crossing.write_count + 7'(decided_in_hold)) ||
            dut.writer.read_hold.snapshot_valid || dut.writer.read_hold.flag) begin
          reload_faults++;
          $display("%0t ps FAIL: after the core reset the decided count is %0d, the write count %0d with %0d decided since, snapshot %0d, flag %0d",
                   $time, dut.fabric_reads.read_crossing.decided_count, dut.fabric_reads.read_crossing.write_count,
                   decided_in_hold, dut.writer.read_hold.snapshot_valid, dut.writer.read_hold.flag);
        end
      end
    end
  end

  always @(posedge tx_clk) begin
    if (!tx_reset && dut.fabric_reads.read_crossing.frame_done) void'(crossing_ids.pop_front());
    if (!tx_reset && dut.fabric_reads.read_crossing.freed_gray != last_freed_gray) begin
      if (ones(dut.fabric_reads.read_crossing.freed_gray ^ last_freed_gray) != 1) gray_faults++;
    end
    last_freed_gray = dut.fabric_reads.read_crossing.freed_gray;
  end

  // Phases
  task automatic wait_ns(input int ns);
    #(ns * 1000);
  endtask

  task automatic progress(input string what);
    $display("%0t ps: %s: decided %0d, left %0d reads, %0d released, %0d writes, dropped %0d, held %0d cycles",
             $time, what, decided, left_reads, left_released, left_writes, dropped, held_cycles);
  endtask

  task automatic drain(input string what);
    int waited;
    waited = 0;
    while ((messages.num() != 0 || arriving[0].size() != 0 || arriving[1].size() != 0 || payload_owed_count[0] != 0 ||
            payload_owed_count[1] != 0) && waited < 200000) begin
      wait_ns(500);
      waited += 500;
    end
    check(messages.num() == 0, $sformatf("%0d messages still expected after %s", messages.num(), what));
    check(arriving[0].size() + arriving[1].size() == 0 && payload_owed_count[0] + payload_owed_count[1] == 0,
          $sformatf("%0d frames and %0d payload words still expected at the far end after %s",
                    arriving[0].size() + arriving[1].size(), payload_owed_count[0] + payload_owed_count[1], what));
    progress({"drained after ", what});
  endtask

  initial begin
    bridge_reset    = 1'b1;
    core_only_reset = 1'b0;
    slice_enable    = 1'b0;
    window_random   = 1'b0;
    reload_watch    = 1'b0;
    window          = '{8, 8};
    decide_percent  = 5;
    read_percent    = 50;
    valid_percent   = 70;
    read_stall_percent = 0;
    read_valid      = 1'b0;
    read_decide     = 1'b0;
    read_header     = '0;
    txq_valid       = 1'b0;
    txq_data        = '0;
    txq_last        = 1'b0;
    txq_class       = '0;
    partner_grant   = '0;
    $display("read crossing: core_clk %0d ps, tx_clk %0d ps, partner tx_clk %0d ps", 2 * core_half, 2 * tx_half,
             2 * partner_tx_half);

    wait_ns(200);
    bridge_reset = 1'b0;
    while (!(link_up && partner_link_up)) wait_ns(100);
    wait_ns(2000);
    progress("link up");

    // Reads and writes with the far end granting freely
    slice_enable = 1'b1;
    wait_ns(40000);
    progress("phase 1, open credit");

    // Stalls of either pool at the far end
    window_random      = 1'b1;
    valid_percent      = 40;
    read_stall_percent = 60;
    wait_ns(60000);
    progress("phase 2, credit and read stalls");

    // Bursts of mostly reads, above the link rate, with quiet spells between them
    for (int b = 0; b < 5; b++) begin
      decide_percent = 40;
      read_percent   = 75;
      wait_ns(2000);
      decide_percent = 3;
      read_percent   = 50;
      wait_ns(6000);
    end
    progress("phase 3, read bursts");

    // Core resets in mid-traffic
    decide_percent = 5;
    reload_watch   = 1'b1;
    for (int r = 0; r < 4; r++) begin
      wait_ns($urandom_range(12000, 4000));
      @(posedge core_clk);
      reads_at_release = r % 2 == 0 ? 2 : 0;
      core_only_reset  = 1'b1;
      repeat ($urandom_range(40, 3)) @(posedge core_clk);
      core_only_reset = 1'b0;
      progress($sformatf("core reset %0d", r + 1));
    end
    wait_ns(20000);
    progress("phase 4, core resets");

    // Stop and drain with open credit
    slice_enable       = 1'b0;
    window_random      = 1'b0;
    read_stall_percent = 0;
    window             = '{8, 8};
    drain("all phases");

    check(left_reads > 200 && left_writes > 100 && left_released > 30,
          $sformatf("traffic of every kind left (%0d reads, %0d writes, %0d released reads)", left_reads, left_writes,
                    left_released));
    check(order_faults == 0, $sformatf("no message of the write crossing left before an earlier read (%0d did)", order_faults));
    $display("%0d frames and %0d payload words checked at the far end", arrived, payload_checked);
    check(arrived > 300 && payload_checked > 800, "the far end received enough frames and payload");
    check(equivalence_faults == 0, $sformatf("release a cycle ahead equals the compare on the counts (%0d cycles differ)",
                                             equivalence_faults));
    check(distance_faults == 0, $sformatf("at most 34 reads between the decided and the freed count (%0d cycles over)",
                                          distance_faults));
    check(gray_faults == 0, $sformatf("both Gray counts step one bit at a time (%0d steps did not)", gray_faults));
    check(early_count_faults == 0, $sformatf("every entry is written a cycle before it is counted (%0d were not)",
                                             early_count_faults));
    check(reloads == 4 && reload_faults == 0, $sformatf("the decided count is reloaded after each core reset (%0d of %0d wrong)",
                                                        reload_faults, reloads));
    check(reads_in_hold > 0, $sformatf("%0d reads were decided while the endpoint held its core reset", reads_in_hold));
    check(hold_faults == 0 && first_words_taken > 100,
          $sformatf("no message passed the writer before a read decided ahead of its first word (%0d of %0d did)",
                    hold_faults, first_words_taken));
    check(held_cycles > 100, $sformatf("the hold stopped messages for %0d cycles", held_cycles));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "read crossing testbench failed");
    $finish;
  end

endmodule
