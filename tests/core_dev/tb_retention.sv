// Payload retention testbench
`timescale 1ns/1ps

module tb_retention;
  import bridge_pkg::*;

  localparam int US_CYCLES   = 90;
  localparam int BURST       = 10;
  localparam int GRACE       = 2;
  localparam logic [1:0] TEST_EPOCH = 2'd1;

  logic        clk;
  logic        reset = 1'b1;
  wire         counter_reset = reset;
  logic [15:0] resend_timeout = '0;

  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic        in_last = 1'b0;
  logic [1:0]  in_class = '0;
  logic        in_supersede_valid = 1'b0;
  logic [11:0] in_supersede_entry = '0;

  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [31:0] out_data;
  logic        out_last;
  logic [1:0]  out_class;

  logic        free_valid = 1'b0;
  logic [11:0] free_entry = '0;

  logic        sram_command_valid;
  logic        sram_command_ready = 1'b1;
  logic        sram_command_write;
  logic [11:0] sram_command_entry;
  logic [63:0] sram_command_data;
  logic        sram_response_valid = 1'b0;
  logic        sram_response_ready;
  logic [63:0] sram_response_data = '0;
  logic        sram_response_last = 1'b0;
  logic        sram_response_bad = 1'b0;

  logic [31:0] count_retained;
  logic [31:0] count_resends;
  logic [31:0] count_timeouts;
  logic [31:0] count_cancelled;
  logic [31:0] count_bad_payload;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  payload_retention #(.PORT(0)) dut (.*);

  // ---------------------------------------------------------------------------
  // Results

  int     passed = 0;
  int     failed = 0;
  longint cycle;

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  // A resend is due within one scan period and one microsecond after its timeout. The
  // scan visits 4,096 entries, one every two core cycles.
  int scan_cycles = 8192;

  // ---------------------------------------------------------------------------
  // Messages

  typedef struct {
    logic [31:0] words [19];
    int          length;
    logic [1:0]  msg_class;
    bit          supersede_valid;
    logic [11:0] supersede_entry;
  } message_t;

  int unique_count = 0;

  function automatic message_t make_request(input logic [3:0] msg_type, input logic [1:0] msg_class,
                                            input logic [39:0] line);
    message_t    m;
    logic [95:0] header;
    header = {24'h0, line, 16'(unique_count), 2'b00, 6'($urandom), 4'h0, msg_type};
    unique_count++;
    m.words[0] = header[31:0];
    m.words[1] = header[63:32];
    m.words[2] = header[95:64];
    for (int w = 3; w < 19; w++) m.words[w] = '0;
    m.length          = 3;
    m.msg_class       = msg_class;
    m.supersede_valid = 1'b0;
    m.supersede_entry = '0;
    return m;
  endfunction

  function automatic message_t make_write(input logic [11:0] entry, input logic [7:0] generation,
                                          input logic [39:0] line, input bit supersede_valid,
                                          input logic [11:0] supersede_entry);
    message_t    m;
    logic [95:0] header;
    header = {2'b00, TEST_EPOCH, generation, entry, line, 16'(unique_count), 2'b00, 6'($urandom), 4'h0, MSG_WRITE};
    m.words[0] = header[31:0];
    m.words[1] = header[63:32];
    m.words[2] = header[95:64];
    m.words[3] = 32'(unique_count);
    for (int w = 4; w < 19; w++) m.words[w] = $urandom;
    unique_count++;
    m.length          = 19;
    m.msg_class       = CLASS_WRITE;
    m.supersede_valid = supersede_valid;
    m.supersede_entry = supersede_valid ? supersede_entry : 12'd0;
    return m;
  endfunction

  // SRAM words of a retained write: the header in two words, then the data two words at a time
  function automatic logic [63:0] burst_word(input message_t m, input int b);
    if (b == 0) return {m.words[1], m.words[0]};
    if (b == 1) return {32'h0, m.words[2]};
    return {m.words[2 * b], m.words[2 * b - 1]};
  endfunction

  // ---------------------------------------------------------------------------
  // Input stream driver

  message_t in_queue [$];
  message_t expected_out [$];
  message_t expected_bursts [$];
  int       in_word = 0;
  bit       in_waiting = 1'b0;
  int       in_gap_percent = 0;
  int       writes_accepted = 0;

  task automatic send(input message_t m);
    in_queue.push_back(m);
  endtask

  initial begin : in_driver
    forever begin
      @(negedge clk);
      if (reset || in_queue.size() == 0) begin
        in_valid   = 1'b0;
        in_waiting = 1'b0;
        in_word    = 0;
      end else if (in_waiting || $urandom_range(0, 99) >= in_gap_percent) begin
        in_valid           = 1'b1;
        in_data            = in_queue[0].words[in_word];
        in_last            = in_word == in_queue[0].length - 1;
        in_class           = in_queue[0].msg_class;
        in_supersede_valid = in_queue[0].supersede_valid;
        in_supersede_entry = in_queue[0].supersede_entry;
        #1;
        in_waiting = !in_ready;
        if (in_ready) begin
          if (in_word == 0) begin
            expected_out.push_back(in_queue[0]);
            if (in_queue[0].msg_class == CLASS_WRITE) begin
              expected_bursts.push_back(in_queue[0]);
              writes_accepted++;
            end
          end
          in_word++;
          if (in_word == in_queue[0].length) begin
            in_word = 0;
            void'(in_queue.pop_front());
          end
        end
      end else begin
        in_valid = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Free port driver, one entry a cycle

  logic [11:0] free_queue [$];

  initial begin : free_driver
    forever begin
      @(negedge clk);
      if (!reset && free_queue.size() != 0) begin
        free_valid = 1'b1;
        free_entry = free_queue.pop_front();
        note_free(int'(free_entry));
      end else begin
        free_valid = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Back-pressure on the outgoing stream and on the SRAM command port

  int out_stall_percent = 0;
  int out_stretch_permille = 0;
  int command_stall_percent = 0;
  int command_stretch_permille = 0;

  initial begin : ready_driver
    int out_hold;
    int command_hold;
    out_hold     = 0;
    command_hold = 0;
    forever begin
      @(negedge clk);
      if (out_hold > 0) begin
        out_hold--;
        out_ready = 1'b0;
      end else if ($urandom_range(0, 999) < out_stretch_permille) begin
        out_hold  = $urandom_range(20, 400);
        out_ready = 1'b0;
      end else begin
        out_ready = $urandom_range(0, 99) >= out_stall_percent;
      end
      if (command_hold > 0) begin
        command_hold--;
        sram_command_ready = 1'b0;
      end else if ($urandom_range(0, 999) < command_stretch_permille) begin
        command_hold       = $urandom_range(20, 300);
        sram_command_ready = 1'b0;
      end else begin
        sram_command_ready = $urandom_range(0, 99) >= command_stall_percent;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Controller model, core side. Commands are performed in order, so a read returns
  // what the last write burst of its entry left. Each read is answered with ten
  // words after read_delay cycles.

  logic [63:0] sram_memory [int];
  logic [63:0] burst_data [$];
  logic [11:0] burst_entry;
  int          bursts_written = 0;
  int          reads_seen = 0;
  int          reads_of [int];
  int          read_delay = 20;
  int          response_gap_percent = 0;
  int          bad_reads = 0;
  int          bad_mode = 1;        // 1 every word of the burst, 2 the last word only
  int          bad_injected = 0;
  int          dead_reads = 0;
  longint      last_command_cycle = 0;

  typedef struct {
    logic [63:0] words [BURST];
    longint      ready_cycle;
    int          bad_mode;
    logic [11:0] entry;
    longint      issue_cycle;
  } response_t;

  response_t responses [$];
  int        response_beat = 0;
  bit        response_waiting = 1'b0;

  initial begin : sram_monitor
    forever begin
      @(negedge clk);
      #2;
      if (reset) begin
        burst_data.delete();
      end else if (sram_command_valid && sram_command_ready) begin
        last_command_cycle = cycle;
        if (sram_command_write) begin
          if (burst_data.size() == 0) burst_entry = sram_command_entry;
          else if (sram_command_entry != burst_entry)
            check(0, $sformatf("entry changes inside a write burst (%0d, then %0d)", burst_entry,
                               sram_command_entry));
          burst_data.push_back(sram_command_data);
          if (burst_data.size() == BURST) begin
            finish_burst();
            burst_data.delete();
          end
        end else begin
          if (burst_data.size() != 0) check(0, "read command inside a write burst");
          start_read(int'(sram_command_entry));
        end
      end
    end
  end

  function automatic void finish_burst();
    bit same;
    if (trace) $display("    cycle %0d: SRAM write burst of entry %0d", cycle, burst_entry);
    bursts_written++;
    if (expected_bursts.size() == 0) begin
      check(0, $sformatf("SRAM write burst of entry %0d with no first copy to retain", burst_entry));
      return;
    end
    same = burst_entry == expected_bursts[0].words[2][19:8];
    for (int b = 0; b < BURST; b++) same &= burst_data[b] == burst_word(expected_bursts[0], b);
    check(same, $sformatf("SRAM write burst of entry %0d holds the retained write in order", burst_entry));
    if (!same)
      for (int b = 0; b < BURST; b++)
        $display("    word %0d: %h, expected %h", b, burst_data[b], burst_word(expected_bursts[0], b));
    for (int b = 0; b < BURST; b++) sram_memory[int'(burst_entry) * 16 + b] = burst_data[b];
    void'(expected_bursts.pop_front());
  endfunction

  function automatic void start_read(input int entry);
    response_t r;
    if (trace) $display("    cycle %0d: SRAM read of entry %0d", cycle, entry);
    reads_seen++;
    reads_of[entry] = reads_of.exists(entry) ? reads_of[entry] + 1 : 1;
    if (!entry_live(entry) || (superseded.exists(entry) && superseded[entry])) dead_reads++;
    for (int b = 0; b < BURST; b++)
      r.words[b] = sram_memory.exists(entry * 16 + b) ? sram_memory[entry * 16 + b] : 64'hDEAD_0000_0000_0000 | 64'(b);
    // one resend in progress at a time, unless the one before was cancelled
    foreach (responses[i])
      if (!ended_cycle.exists(int'(responses[i].entry))
          || ended_cycle[int'(responses[i].entry)] < responses[i].issue_cycle)
        check(0, $sformatf("read of entry %0d while the resend of entry %0d is still in progress", entry,
                           responses[i].entry));
    r.ready_cycle = cycle + longint'(read_delay);
    r.issue_cycle = cycle;
    r.entry       = 12'(entry);
    r.bad_mode    = 0;
    if (bad_reads > 0) begin
      bad_reads--;
      bad_injected++;
      r.bad_mode = bad_mode;
    end
    responses.push_back(r);
  endfunction

  initial begin : response_driver
    forever begin
      @(negedge clk);
      if (reset) begin
        // a core reset discards the answers of reads issued before it
        responses.delete();
        response_beat       = 0;
        response_waiting    = 1'b0;
        sram_response_valid = 1'b0;
      end else if (responses.size() != 0 && responses[0].ready_cycle <= cycle
                   && (response_waiting || $urandom_range(0, 99) >= response_gap_percent)) begin
        sram_response_valid = 1'b1;
        sram_response_data  = responses[0].words[response_beat];
        sram_response_last  = response_beat == BURST - 1;
        sram_response_bad   = responses[0].bad_mode == 1 || (responses[0].bad_mode == 2 && response_beat == BURST - 1);
        #1;
        response_waiting = !sram_response_ready;
        if (sram_response_ready) begin
          response_beat++;
          if (response_beat == BURST) begin
            response_beat = 0;
            void'(responses.pop_front());
          end
        end
      end else begin
        sram_response_valid = 1'b0;
        sram_response_last  = 1'b0;
        sram_response_bad   = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Monitor of the outgoing stream. Every message is either the next input message or
  // a resend, which must repeat the last first copy of a live entry that no newer write
  // of its line has passed.

  logic [31:0] copy_words [int];
  bit          has_copy [int];
  bit          live [int];
  bit          superseded [int];
  longint      depart_first [int];
  longint      depart_last [int];
  longint      freed_cycle [int];
  longint      ended_cycle [int];
  int          resends_of [int];

  logic [31:0] out_words [$];
  logic [1:0]  out_message_class;
  longint      out_presented_cycle = 0;
  longint      out_first_cycle = 0;
  bit          out_presented = 1'b0;
  bit          out_held = 1'b0;
  logic [34:0] out_held_word;
  int          resends_seen = 0;
  int          resends_in_traffic = 0;
  int          passes_seen = 0;
  longint      last_out_cycle = 0;
  bit          timing_checks = 1'b0;
  int          timing_slack = 200;
  longint      earliest_resend = 0;
  longint      latest_resend = 0;

  function automatic bit entry_live(input int entry);
    return live.exists(entry) && live[entry];
  endfunction

  function automatic void note_free(input int entry);
    live[entry]        = 1'b0;
    freed_cycle[entry] = cycle;
    ended_cycle[entry] = cycle;
  endfunction

  initial begin : out_monitor
    forever begin
      @(negedge clk);
      #2;
      if (reset) begin
        out_words.delete();
        out_presented = 1'b0;
        out_held      = 1'b0;
      end else begin
        // Between messages the offer may change, as when a free withdraws a resend, and the
        // time of the offer restarts.
        if (out_words.size() == 0) begin
          if (!out_valid) begin
            out_presented = 1'b0;
          end else if (!out_presented || {out_class, out_last, out_data} != out_held_word) begin
            out_presented       = 1'b1;
            out_presented_cycle = cycle;
          end
        end else if (out_held && !(out_valid && {out_class, out_last, out_data} == out_held_word)) begin
          check(0, "outgoing word withdrawn or changed inside a message");
        end
        out_held      = out_valid && !out_ready;
        out_held_word = {out_class, out_last, out_data};
        if (out_valid && out_ready) begin
          last_out_cycle = cycle;
          if (out_words.size() == 0) out_first_cycle = cycle;
          else if (out_class != out_message_class) check(0, "class changes inside a message");
          out_message_class = out_class;
          out_words.push_back(out_data);
          if (out_last) begin
            finish_out_message();
            out_words.delete();
            out_presented = 1'b0;
          end else if (out_words.size() >= 19) begin
            check(0, "outgoing message longer than 19 words");
            out_words.delete();
            out_presented = 1'b0;
          end
        end
      end
    end
  end

  function automatic bit same_as(input message_t m);
    if (out_words.size() != m.length || out_message_class != m.msg_class) return 0;
    for (int w = 0; w < m.length; w++) if (out_words[w] != m.words[w]) return 0;
    return 1;
  endfunction

  function automatic bit same_as_copy(input int entry);
    if (!has_copy.exists(entry) || out_words.size() != 19) return 0;
    for (int w = 0; w < 19; w++) if (out_words[w] != copy_words[entry * 32 + w]) return 0;
    return 1;
  endfunction

  function automatic void finish_out_message();
    int  entry;
    bit  is_write;
    int  found;
    if (trace) $display("    cycle %0d: out %h %h %h, %0d words, class %0d", cycle, out_words[0],
                        out_words.size() > 1 ? out_words[1] : 32'h0, out_words.size() > 2 ? out_words[2] : 32'h0,
                        out_words.size(), out_message_class);
    is_write = out_words[0][3:0] == MSG_WRITE;
    check(out_words.size() == (is_write ? 19 : 3),
          $sformatf("whole message: type %0d with %0d words", out_words[0][3:0], out_words.size()));
    entry = out_words.size() >= 3 ? int'(out_words[2][19:8]) : 0;

    // pass-through, in order
    found = -1;
    foreach (expected_out[i]) if (found < 0 && same_as(expected_out[i])) found = i;
    if (found == 0) begin
      check(1, "message passed in order");
      passes_seen++;
      if (expected_out[0].msg_class == CLASS_WRITE) first_copy(expected_out[0]);
      void'(expected_out.pop_front());
      return;
    end

    // resend of a retained copy
    if (out_message_class == CLASS_WRITE && is_write && same_as_copy(entry)) begin
      check_resend(entry);
      return;
    end

    if (found > 0) begin
      check(0, $sformatf("%0d input messages lost or reordered ahead of this one", found));
      for (int i = 0; i < found; i++) void'(expected_out.pop_front());
      void'(expected_out.pop_front());
      return;
    end
    check(0, $sformatf("outgoing message %h %h %h (class %0d) is neither the next input message nor a resend",
                       out_words[0], out_words.size() > 1 ? out_words[1] : 32'h0,
                       out_words.size() > 2 ? out_words[2] : 32'h0, out_message_class));
  endfunction

  function automatic void first_copy(input message_t m);
    int entry;
    entry = int'(m.words[2][19:8]);
    if (m.supersede_valid) begin
      superseded[int'(m.supersede_entry)]  = 1'b1;
      ended_cycle[int'(m.supersede_entry)] = cycle;
    end
    for (int w = 0; w < 19; w++) copy_words[entry * 32 + w] = m.words[w];
    ended_cycle[entry]  = cycle;
    has_copy[entry]     = 1'b1;
    live[entry]         = 1'b1;
    superseded[entry]   = 1'b0;
    depart_first[entry] = out_first_cycle;
    depart_last[entry]  = cycle;
    resends_of[entry]   = 0;
  endfunction

  function automatic void check_resend(input int entry);
    longint earliest;
    longint latest;
    resends_seen++;
    resends_of[entry]++;
    if (expected_out.size() != 0 || in_queue.size() != 0) resends_in_traffic++;
    if (!entry_live(entry))
      check(out_presented_cycle <= freed_cycle[entry] + longint'(GRACE),
            $sformatf("resend of entry %0d offered %0d cycles after the entry was freed", entry,
                      out_presented_cycle - freed_cycle[entry]));
    check(!superseded[entry], $sformatf("resend of entry %0d after a newer write of its line entered the crossing",
                                        entry));
    if (resend_timeout != 0) begin
      earliest = out_first_cycle - depart_first[entry];
      check(earliest >= longint'(resend_timeout) * longint'(US_CYCLES) - longint'(US_CYCLES),
            $sformatf("resend of entry %0d %0d cycles after its last copy, timeout %0d us", entry, earliest,
                      resend_timeout));
      if (earliest_resend == 0 || earliest < earliest_resend) earliest_resend = earliest;
    end else begin
      check(0, $sformatf("resend of entry %0d while the timeout is 0", entry));
    end
    if (timing_checks) begin
      latest = out_first_cycle - depart_last[entry];
      check(latest <= longint'(resend_timeout) * longint'(US_CYCLES) + longint'(US_CYCLES) + longint'(scan_cycles)
                      + longint'(timing_slack),
            $sformatf("resend of entry %0d %0d cycles after its last copy, over the timeout and one scan", entry,
                      latest));
      if (latest > latest_resend) latest_resend = latest;
    end
    depart_first[entry] = out_first_cycle;
    depart_last[entry]  = cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // Closed ports in reset

  int reset_cycles = 0;

  initial begin : reset_monitor
    forever begin
      @(negedge clk);
      #2;
      if (reset) begin
        reset_cycles++;
        if (reset_cycles > 1 && (in_ready || out_valid || sram_command_valid))
          check(0, $sformatf("port open in reset (in_ready %b, out_valid %b, sram_command_valid %b)", in_ready,
                             out_valid, sram_command_valid));
      end else begin
        reset_cycles = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Helpers

  int case_passed = 0;
  int case_failed = 0;
  int cancels_expected = 0;

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic begin_case(input string name);
    $display("retention test: %s", name);
    case_passed = passed;
    case_failed = failed;
  endtask

  task automatic end_case(input string name);
    $display("  %s: %0d checks, %0d failed", name, passed - case_passed + failed - case_failed,
             failed - case_failed);
  endtask

  // Reset the unit and the model, with a new timeout
  task automatic restart(input logic [15:0] timeout);
    @(negedge clk);
    #4;
    reset          = 1'b1;
    resend_timeout = timeout;
    in_queue.delete();
    free_queue.delete();
    wait_cycles(4);
    @(negedge clk);
    expected_out.delete();
    expected_bursts.delete();
    sram_memory.delete();
    copy_words.delete();
    has_copy.delete();
    live.delete();
    superseded.delete();
    depart_first.delete();
    depart_last.delete();
    freed_cycle.delete();
    ended_cycle.delete();
    resends_of.delete();
    reads_of.delete();
    writes_accepted      = 0;
    bursts_written       = 0;
    reads_seen           = 0;
    resends_seen         = 0;
    resends_in_traffic   = 0;
    passes_seen          = 0;
    bad_injected         = 0;
    bad_reads            = 0;
    dead_reads           = 0;
    cancels_expected     = 0;
    earliest_resend      = 0;
    latest_resend        = 0;
    read_delay           = 20;
    timing_checks        = 1'b0;
    reset = 1'b0;
  endtask

  // Wait until every input message has left and every read is answered
  task automatic drain(input string what, input int limit);
    int waited;
    waited = 0;
    while ((in_queue.size() != 0 || expected_out.size() != 0 || free_queue.size() != 0 || responses.size() != 0
            || out_words.size() != 0 || burst_data.size() != 0 || expected_bursts.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(waited < limit, $sformatf("%s drains within %0d cycles", what, limit));
    if (waited >= limit)
      $display("    queued %0d, expected out %0d, frees %0d, responses %0d, partial out %0d, bursts owed %0d",
               in_queue.size(), expected_out.size(), free_queue.size(), responses.size(), out_words.size(),
               expected_bursts.size());
  endtask

  // Wait until every input message has left, without waiting for reads
  task automatic wait_sent(input int limit);
    int waited;
    waited = 0;
    while ((in_queue.size() != 0 || expected_out.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(waited < limit, $sformatf("input messages leave within %0d cycles", limit));
  endtask

  task automatic wait_read(input int entry, input int limit, output bit seen);
    int base;
    int waited;
    base   = reads_of.exists(entry) ? reads_of[entry] : 0;
    waited = 0;
    while ((reads_of.exists(entry) ? reads_of[entry] : 0) == base && waited < limit) begin
      @(negedge clk);
      #3;
      waited++;
    end
    seen = waited < limit;
  endtask

  task automatic wait_resends(input int entry, input int count, input int limit);
    int waited;
    waited = 0;
    while ((!resends_of.exists(entry) || resends_of[entry] < count) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(waited < limit, $sformatf("entry %0d resent %0d times within %0d cycles (%0d)", entry, count, limit,
                                    resends_of.exists(entry) ? resends_of[entry] : 0));
  endtask

  // Free every live entry, wait until nothing moves, and compare the counters
  task automatic settle_and_count(input string what);
    foreach (live[e]) if (live[e]) free_queue.push_back(12'(e));
    out_stall_percent        = 0;
    out_stretch_permille     = 0;
    command_stall_percent    = 0;
    command_stretch_permille = 0;
    response_gap_percent     = 0;
    drain(what, 200000);
    for (int waited = 0; cycle - last_out_cycle < 200 || cycle - last_command_cycle < 200 || responses.size() != 0;
         waited++) begin
      if (waited == 100000) begin
        check(0, $sformatf("%s goes quiet after every entry is freed", what));
        break;
      end
      @(posedge clk);
    end
    check(int'(count_retained) == writes_accepted,
          $sformatf("%0d writes retained, counted %0d", writes_accepted, count_retained));
    check(bursts_written == writes_accepted,
          $sformatf("one SRAM write burst for each of %0d first copies (%0d bursts)", writes_accepted, bursts_written));
    check(int'(count_resends) == resends_seen,
          $sformatf("%0d resends seen, counted %0d", resends_seen, count_resends));
    // a timeout can be cancelled before its read is issued, never the other way round
    check(int'(count_timeouts) >= reads_seen && int'(count_timeouts) - reads_seen <= int'(count_cancelled),
          $sformatf("%0d resend reads seen, %0d timeouts and %0d cancels counted", reads_seen, count_timeouts,
                    count_cancelled));
    check(int'(count_bad_payload) == bad_injected,
          $sformatf("%0d bad payloads injected, counted %0d", bad_injected, count_bad_payload));
    check(count_timeouts == count_resends + count_cancelled + count_bad_payload,
          $sformatf("every timeout ends in a resend, a cancel or a bad payload (%0d = %0d + %0d + %0d)",
                    count_timeouts, count_resends, count_cancelled, count_bad_payload));
    $display("  counters: retained %0d, resends %0d, timeouts %0d, cancelled %0d, bad payload %0d",
             count_retained, count_resends, count_timeouts, count_cancelled, count_bad_payload);
  endtask

  // A line of port 0, the port of the unit
  function automatic logic [39:0] random_line();
    logic [39:0] line;
    line    = {8'($urandom), 32'($urandom)};
    line[0] = line[8] ^ line[16] ^ line[24] ^ line[32];
    return line;
  endfunction

  // ---------------------------------------------------------------------------
  // Cases

  task automatic test_pass_through();
    logic [3:0]  msg_type;
    int          writes;
    begin_case("pass-through with the timeout at 0");
    restart(0);
    in_gap_percent    = 30;
    out_stall_percent = 20;
    writes            = 0;
    for (int i = 0; i < 120; i++) begin
      case ($urandom_range(0, 3))
        0: send(make_request(MSG_READ, CLASS_NEW, random_line()));
        1: send(make_request(MSG_FLUSH, CLASS_NEW, random_line()));
        2: begin
          msg_type = $urandom_range(0, 1) != 0 ? MSG_READ : MSG_FLUSH;
          send(make_request(msg_type, CLASS_RELEASED, random_line()));
        end
        default: begin
          send(make_write(12'(writes * 37), 8'(writes), random_line(), 1'b0, '0));
          writes++;
        end
      endcase
    end
    drain("pass-through", 50000);
    check(passes_seen == 120, $sformatf("120 messages passed (%0d)", passes_seen));

    // writes stay live, and three scan periods go by without a resend
    wait_cycles(3 * scan_cycles);
    check(reads_seen == 0 && resends_seen == 0, $sformatf("no resend read (%0d) or resend (%0d) with the timeout at 0",
                                                          reads_seen, resends_seen));
    in_gap_percent    = 0;
    settle_and_count("pass-through");
    check(count_cancelled == 0, "nothing cancelled");
    end_case("pass-through");
  endtask

  task automatic test_retention();
    int entries[$];
    int count;
    begin_case("retention of every first copy");
    restart(0);
    command_stall_percent    = 40;
    command_stretch_permille = 5;
    entries = '{0, 4095, 1, 2048, 2047, 1234};
    for (int i = 0; i < 34; i++) entries.push_back(3 + i * 113);
    count = 0;
    foreach (entries[i]) begin
      // new and released writes look alike here, and some name an older write to supersede
      send(make_write(12'(entries[i]), 8'($urandom), random_line(), i > 0 && $urandom_range(0, 2) == 0,
                      12'(entries[i > 0 ? i - 1 : 0])));
      if ($urandom_range(0, 1) == 0) send(make_request(MSG_READ, CLASS_NEW, random_line()));
      count++;
    end
    drain("retention", 100000);
    check(writes_accepted == count && bursts_written == count,
          $sformatf("%0d writes, %0d bursts of ten words", count, bursts_written));
    settle_and_count("retention");
    end_case("retention");
  endtask

  task automatic test_timeout();
    int entries[4];
    int limit;
    begin_case("resend after each timeout");
    restart(4);
    timing_checks = 1'b1;
    timing_slack  = 4 * (read_delay + 60);
    entries = '{0, 4095, 1234, 2049};
    limit   = 4 * US_CYCLES + US_CYCLES + scan_cycles + timing_slack;
    foreach (entries[i]) begin
      send(make_write(12'(entries[i]), 8'(i + 1), random_line(), 1'b0, '0));
      send(make_request(MSG_FLUSH, CLASS_NEW, random_line()));
      wait_cycles(1500);
    end
    foreach (entries[i]) wait_resends(entries[i], 3, 4 * limit);
    check(bursts_written == 4, $sformatf("a resend writes nothing to SRAM (%0d bursts)", bursts_written));
    check(dead_reads == 0, "no read of a freed or superseded entry");
    $display("  resends came %0d to %0d cycles after the last copy (timeout %0d cycles, scan %0d)",
             earliest_resend, latest_resend, 4 * US_CYCLES, scan_cycles);
    settle_and_count("timeout");

    // a timeout longer than the scan period restarts at every copy
    restart(120);
    timing_checks = 1'b1;
    send(make_write(12'd7, 8'd1, random_line(), 1'b0, '0));
    wait_resends(7, 3, 4 * (120 * US_CYCLES + US_CYCLES + scan_cycles + timing_slack));
    $display("  resends came %0d to %0d cycles after the last copy (timeout %0d cycles, scan %0d)",
             earliest_resend, latest_resend, 120 * US_CYCLES, scan_cycles);
    settle_and_count("long timeout");
    end_case("timeout");
  endtask

  task automatic test_cancel_free();
    bit seen;
    begin_case("cancel by free, before and during the read-back");
    restart(4);

    // freed long before its timeout: never read, never resent
    send(make_write(12'd100, 8'd1, random_line(), 1'b0, '0));
    drain("write to free early", 10000);
    wait_cycles(100);
    free_queue.push_back(12'd100);
    wait_cycles(2 * scan_cycles + 1000);
    check(!reads_of.exists(100), "an entry freed before its timeout is never read");
    check(!resends_of.exists(100) || resends_of[100] == 0, "an entry freed before its timeout is never resent");

    // freed while its payload is read back: the answer is dropped
    read_delay = 600;
    send(make_write(12'd200, 8'd2, random_line(), 1'b0, '0));
    drain("write to free during the read", 10000);
    wait_read(200, 3 * scan_cycles, seen);
    check(seen, "entry 200 read back after its timeout");
    free_queue.push_back(12'd200);
    cancels_expected++;
    drain("read-back of a freed entry", 10000);
    wait_cycles(2 * scan_cycles);
    check(resends_of[200] == 0, "no resend of an entry freed during its read-back");
    check(reads_of[200] == 1, $sformatf("the freed entry is read once (%0d)", reads_of[200]));
    check(int'(count_cancelled) == cancels_expected,
          $sformatf("%0d resend cancelled, counted %0d", cancels_expected, count_cancelled));
    settle_and_count("cancel by free");
    end_case("cancel by free");
  endtask

  task automatic test_supersede();
    logic [39:0] line;
    bit          seen;
    longint      newer_left;
    begin_case("supersede by a newer write of the line");
    restart(4);

    // the older write is never resent, the newer one is
    line = random_line();
    send(make_write(12'd10, 8'd1, line, 1'b0, '0));
    send(make_write(12'd11, 8'd1, line, 1'b1, 12'd10));
    wait_resends(11, 2, 3 * scan_cycles);
    check(resends_of[10] == 0, "a superseded write is never resent");
    check(!reads_of.exists(10), "a superseded write is never read back");
    free_queue.push_back(12'd11);

    // superseded while its payload is read back
    read_delay = 600;
    line = random_line();
    send(make_write(12'd20, 8'd1, line, 1'b0, '0));
    drain("write to supersede during the read", 10000);
    wait_read(20, 3 * scan_cycles, seen);
    check(seen, "entry 20 read back after its timeout");
    send(make_write(12'd21, 8'd1, line, 1'b1, 12'd20));
    cancels_expected++;
    wait_sent(2000);
    newer_left = cycle;
    check(responses.size() != 0 && responses[0].entry == 12'd20 && response_beat == 0,
          "the newer write enters the crossing while the older one is read back");
    drain("read-back of a superseded entry", 10000);
    read_delay = 20;
    wait_resends(21, 1, 3 * scan_cycles);
    check(resends_of[20] == 0, "no resend of an entry superseded during its read-back");
    check(int'(count_cancelled) == cancels_expected,
          $sformatf("%0d resend cancelled, counted %0d", cancels_expected, count_cancelled));
    $display("  newer write left at cycle %0d, superseded read answered after it", newer_left);
    settle_and_count("supersede");
    end_case("supersede");
  endtask

  task automatic test_reallocation();
    bit seen;
    begin_case("re-allocation of a freed entry");
    restart(4);

    // freed, then reused by a new write: only the new write is resent
    send(make_write(12'd30, 8'd1, random_line(), 1'b0, '0));
    wait_resends(30, 1, 3 * scan_cycles);
    free_queue.push_back(12'd30);
    send(make_write(12'd30, 8'd2, random_line(), 1'b0, '0));
    drain("new write of entry 30", 10000);
    check(resends_of[30] == 0, "the reused entry starts with no resend");
    wait_resends(30, 2, 3 * scan_cycles);
    free_queue.push_back(12'd30);

    // freed and reused while the old payload is read back
    read_delay = 600;
    send(make_write(12'd31, 8'd1, random_line(), 1'b0, '0));
    drain("write of entry 31", 10000);
    wait_read(31, 3 * scan_cycles, seen);
    check(seen, "entry 31 read back after its timeout");
    free_queue.push_back(12'd31);
    send(make_write(12'd31, 8'd2, random_line(), 1'b0, '0));
    cancels_expected++;
    wait_sent(2000);
    check(responses.size() != 0 && responses[0].entry == 12'd31,
          "the new write of the entry enters the crossing while the old payload is read back");
    drain("old read-back of entry 31", 10000);
    read_delay = 20;
    wait_resends(31, 1, 3 * scan_cycles);
    check(int'(count_cancelled) == cancels_expected,
          $sformatf("%0d resend cancelled, counted %0d", cancels_expected, count_cancelled));
    settle_and_count("re-allocation");
    end_case("re-allocation");
  endtask

  task automatic test_bad_payload();
    bit seen;
    int base;
    begin_case("bad payload");
    restart(4);
    for (int mode = 1; mode <= 2; mode++) begin
      bad_mode  = mode;
      bad_reads = 1;
      send(make_write(12'(40 + mode), 8'd1, random_line(), 1'b0, '0));
      drain("write with a bad payload", 10000);
      wait_read(40 + mode, 3 * scan_cycles, seen);
      check(seen, "read back after its timeout");
      base = resends_seen;
      drain("bad read-back", 10000);
      wait_cycles(50);
      check(resends_seen == base, $sformatf("bad payload (mode %0d) is not sent", mode));
      check(int'(count_bad_payload) == mode, $sformatf("bad payload counted (%0d)", count_bad_payload));
      // the entry is still live, so a good read-back later resends it
      wait_resends(40 + mode, 1, 4 * scan_cycles);
      free_queue.push_back(12'(40 + mode));
      drain("free of the resent entry", 10000);
    end
    settle_and_count("bad payload");
    end_case("bad payload");
  endtask

  // Random traffic with frees, supersedes and reused entries under long stalls
  task automatic test_back_pressure(input int messages);
    int          pool[$];
    int          live_list[$];
    logic [39:0] line_of [int];
    int          youngest [logic [39:0]];
    logic [39:0] lines[12];
    logic [7:0]  generation [int];
    int          choice;
    begin_case($sformatf("back-pressure, %0d messages", messages));
    restart(3);
    out_stall_percent        = 30;
    out_stretch_permille     = 8;
    command_stall_percent    = 30;
    command_stretch_permille = 4;
    response_gap_percent     = 20;
    in_gap_percent           = 20;
    read_delay               = 40;
    foreach (lines[i]) lines[i] = random_line();
    pool = '{0, 4095};
    for (int i = 0; i < 46; i++) pool.push_back(i * 89 + 1);
    for (int i = 0; i < messages; i++) begin
      choice = $urandom_range(0, 99);
      if (choice < 35) begin
        send(make_request($urandom_range(0, 1) != 0 ? MSG_READ : MSG_FLUSH, 2'($urandom_range(0, 1)),
                          lines[$urandom_range(0, 11)]));
      end else if (choice < 75 && pool.size() != 0) begin
        int          entry;
        logic [39:0] line;
        bit          older;
        entry = pool.pop_front();
        line  = lines[$urandom_range(0, 11)];
        older = youngest.exists(line);
        generation[entry] = generation.exists(entry) ? generation[entry] + 8'd1 : 8'd1;
        send(make_write(12'(entry), generation[entry], line, older, older ? 12'(youngest[line]) : 12'd0));
        youngest[line] = entry;
        line_of[entry] = line;
        live_list.push_back(entry);
      end else if (live_list.size() != 0) begin
        int pick;
        int entry;
        pick  = $urandom_range(0, live_list.size() - 1);
        entry = live_list[pick];
        // only an entry whose first copy has left can be acknowledged
        if (has_copy.exists(entry) && entry_live(entry)) begin
          live_list.delete(pick);
          if (youngest.exists(line_of[entry]) && youngest[line_of[entry]] == entry) youngest.delete(line_of[entry]);
          free_queue.push_back(12'(entry));
          pool.push_back(entry);
        end
      end
      wait_cycles($urandom_range(0, 40));
      while (in_queue.size() > 4) @(posedge clk);
      if (i % 100 == 99)
        $display("  %0d messages, %0d resends, %0d live entries", i + 1, resends_seen, live_list.size());
    end
    drain("back-pressure traffic", 200000);
    wait_cycles(2 * scan_cycles);
    check(resends_seen >= 20, $sformatf("resends under back-pressure (%0d)", resends_seen));
    check(resends_in_traffic != 0, $sformatf("resends placed between waiting messages (%0d)", resends_in_traffic));
    settle_and_count("back-pressure");
    end_case("back-pressure");
  endtask

  task automatic test_reset();
    bit     seen;
    longint start;
    begin_case("core reset in mid-traffic");
    restart(3);
    read_delay = 300;
    for (int i = 0; i < 6; i++) send(make_write(12'(500 + i), 8'd1, random_line(), 1'b0, '0));
    drain("writes before the reset", 10000);
    wait_read(500, 3 * scan_cycles, seen);
    check(seen, "a resend read is in flight");
    for (int i = 0; i < 4; i++) send(make_write(12'(600 + i), 8'd1, random_line(), 1'b0, '0));
    wait_cycles(10);
    restart(3);
    start = cycle;
    send(make_request(MSG_READ, CLASS_NEW, random_line()));
    drain("first message after the reset", 4096 + 200);
    $display("  first message after the reset left after %0d cycles", cycle - start);
    wait_cycles(3 * scan_cycles);
    check(reads_seen == 0 && resends_seen == 0,
          $sformatf("nothing from before the reset is read (%0d) or resent (%0d)", reads_seen, resends_seen));
    check(count_retained == 0 && count_resends == 0 && count_timeouts == 0 && count_cancelled == 0
          && count_bad_payload == 0, "counters cleared by reset");
    send(make_write(12'd500, 8'd2, random_line(), 1'b0, '0));
    wait_resends(500, 1, 3 * scan_cycles);
    settle_and_count("reset");
    end_case("reset");
  endtask

  // ---------------------------------------------------------------------------

  initial begin : watchdog
    #(200_000_000);
    $display("  FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

  string only_case = "";
  bit    trace = 1'b0;

  function automatic bit selected(input string name);
    return only_case == "" || only_case == name;
  endfunction

  initial begin : main
    int seed;
    int messages;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("scan=%d", scan_cycles)) scan_cycles = 8192;
    if (!$value$plusargs("messages=%d", messages)) messages = 600;
    if (!$value$plusargs("case=%s", only_case)) only_case = "";
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("retention test, seed %0d, scan period %0d cycles", seed, scan_cycles);

    if (selected("pass-through"))  test_pass_through();
    if (selected("retention"))     test_retention();
    if (selected("timeout"))       test_timeout();
    if (selected("cancel"))        test_cancel_free();
    if (selected("supersede"))     test_supersede();
    if (selected("re-allocation")) test_reallocation();
    if (selected("bad-payload"))   test_bad_payload();
    if (selected("back-pressure")) test_back_pressure(messages);
    if (selected("reset"))         test_reset();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "retention test failed");
    $finish;
  end

endmodule
