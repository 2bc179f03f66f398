// SRAM controller testbench
`timescale 1ps/1ps

module tb_sram_dev #(
  parameter bit IDLE  = 1'b1,
  parameter int BURST = 10
);

  localparam int TAG_WIDTH  = 8;
  localparam int WORD_WIDTH = $clog2(BURST);

  // 120 MHz, and sram_cap_clk 285 degrees behind sram_clk unless +cap_shift_ps moves it
  localparam int SRAM_HALF = 4167;

  int cap_shift = 6597;

  // A command waiting this long before the previous burst ended must follow it without dead cycles
  localparam longint WAITING = 200000;

  typedef struct packed {
    logic                   write;
    logic                   port;
    logic [11:0]            entry;
    logic [BURST-1:0][63:0] data;
  } command_t;

  typedef struct packed {
    logic [TAG_WIDTH-1:0]   tag;
    logic [BURST-1:0][63:0] data;
    logic                   bad;
  } response_t;

  // Clocks. The core clock wanders against the SRAM clock.
  logic core_clk     = 1'b0;
  logic sram_clk     = 1'b0;
  logic sram_cap_clk = 1'b0;

  initial forever #(SRAM_HALF) sram_clk = !sram_clk;

  initial begin
    void'($value$plusargs("cap_shift_ps=%d", cap_shift));
    #(cap_shift);
    forever #(SRAM_HALF) sram_cap_clk = !sram_cap_clk;
  end

  initial begin
    #($urandom_range(11000, 1));
    forever #(5555 + $urandom_range(4, 0)) core_clk = !core_clk;
  end

  // Resets, released synchronously
  logic core_bridge_reset = 1'b1;
  logic core_reset        = 1'b1;
  logic sram_bridge_reset = 1'b1;
  logic sram_reset        = 1'b1;

  // Controller
  logic                 command_valid = 1'b0;
  logic                 command_ready;
  logic                 command_write = 1'b0;
  logic                 command_port  = 1'b0;
  logic [11:0]          command_entry = '0;
  logic [TAG_WIDTH-1:0] command_tag   = '0;
  logic [63:0]          command_data  = '0;
  logic                 response_valid;
  logic                 response_ready = 1'b0;
  logic [TAG_WIDTH-1:0] response_tag;
  logic [63:0]          response_data;
  logic                 response_last;
  logic                 response_bad;
  logic                 sram_in_reset;
  logic [19:0]          sram_addr;
  logic [7:0]           sram_bw_n;
  logic                 sram_ce_n;
  logic                 sram_we_n;
  logic                 sram_adv_ld_n;
  logic                 sram_oe_n;
  logic                 sram_cke_n;
  logic                 sram_zz;
  logic [71:0]          sram_dq_out;
  logic [8:0]           sram_dq_oe;
  logic [71:0]          sram_dq_in;
  logic [3:0][31:0]     counters;
  logic                 corrected_event;
  logic                 uncorrectable_event;

  sram_controller #(
    .BURST              (BURST),
    .TAG_WIDTH          (TAG_WIDTH),
    .WRITE_TO_READ_IDLE (IDLE),
    .READ_TO_WRITE_IDLE (IDLE)
  ) dut (.*);

  sram_board board (
    .sram_clk     (sram_clk),
    .sram_cap_clk (sram_cap_clk),
    .bridge_reset (sram_bridge_reset),
    .sram_reset   (sram_reset),
    .sram_addr    (sram_addr),
    .sram_bw_n    (sram_bw_n),
    .sram_ce_n    (sram_ce_n),
    .sram_we_n    (sram_we_n),
    .sram_adv_ld_n(sram_adv_ld_n),
    .sram_oe_n    (sram_oe_n),
    .sram_cke_n   (sram_cke_n),
    .sram_zz      (sram_zz),
    .sram_dq_out  (sram_dq_out),
    .sram_dq_oe   (sram_dq_oe),
    .sram_dq_in   (sram_dq_in)
  );

  // Checks
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("sram-dev: %0t ps: %s", $time, message);
  endtask

  // Scoreboard
  logic [BURST-1:0][63:0] reference [int];
  bit               poisoned [int];
  command_t         pending [$];
  response_t        expected [$];
  int               writes_accepted = 0;
  int               reads_accepted  = 0;
  int               responses       = 0;
  int               cut_writes      = 0;
  int               gap_percent     = 0;
  int               stall_percent   = 0;

  function automatic int key(input logic port, input logic [11:0] entry);
    return {port, entry};
  endfunction

  // Driver and response checker. Every input of the controller changes on a falling edge, away
  // from the rising edge where the transfers take place.
  command_t             current;
  bit                   current_valid = 0;
  int                   beat          = 0;
  int                   response_beat = 0;
  logic [TAG_WIDTH-1:0] tag_next      = '0;
  bit                   command_fire  = 0;
  bit                   response_fire = 0;
  logic [TAG_WIDTH-1:0] sample_tag;
  logic [63:0]          sample_data;
  logic                 sample_last;
  logic                 sample_bad;
  logic                 sample_in_reset   = 1'b1;
  logic                 sample_core_reset = 1'b1;

  // First cycle after a reset
  bit first_after_sram = 0;
  bit first_after_core = 0;
  int first_checks     = 0;

  // Push times of commands, for the dead-cycle monitor
  bit     monitor_on = 0;
  longint push_times [$];

  always @(negedge core_clk) begin
    response_t found;

    // Transfers at the rising edge just passed
    if (command_fire) begin
      if (current.write) begin
        if (beat == BURST - 1) begin
          reference[key(current.port, current.entry)] = current.data;
          poisoned.delete(key(current.port, current.entry));
          writes_accepted++;
          current_valid = 0;
          beat          = 0;
          if (monitor_on) push_times.push_back($time);
        end else begin
          beat++;
        end
      end else begin
        found.tag  = tag_next;
        found.data = reference.exists(key(current.port, current.entry)) ?
                     reference[key(current.port, current.entry)] : '0;
        found.bad  = poisoned.exists(key(current.port, current.entry));
        expected.push_back(found);
        tag_next++;
        reads_accepted++;
        current_valid = 0;
        if (monitor_on) push_times.push_back($time);
      end
      command_valid = 1'b0;
    end

    if (response_fire) begin
      if (expected.size() == 0) begin
        fail($sformatf("response with tag %0d that no read asked for", sample_tag));
      end else begin
        found = expected[0];
        if (sample_tag != found.tag)
          fail($sformatf("response tag %0d, expected %0d", sample_tag, found.tag));
        if (sample_bad != found.bad)
          fail($sformatf("response tag %0d: error flag %0d, expected %0d", sample_tag, sample_bad, found.bad));
        if (!found.bad && sample_data != found.data[response_beat])
          fail($sformatf("response tag %0d word %0d: %h, expected %h", sample_tag, response_beat,
                         sample_data, found.data[response_beat]));
        if (sample_last != (response_beat == BURST - 1))
          fail($sformatf("response tag %0d: last flag on word %0d", sample_tag, response_beat));
        response_beat++;
        if (response_beat == BURST) begin
          response_beat = 0;
          void'(expected.pop_front());
          responses++;
        end
      end
    end

    // A write cut by a core reset is lost, and the reads before the reset are not answered
    if (core_reset) begin
      if (current_valid && current.write && beat != 0) begin
        current_valid = 0;
        beat          = 0;
        command_valid = 1'b0;
        cut_writes++;
      end
      expected.delete();
      response_beat = 0;
    end

    // Present the next beat, also while the core is in reset. A beat on offer stays until it is taken.
    if (!command_valid) begin
      if (!current_valid && pending.size() != 0) begin
        current       = pending.pop_front();
        current_valid = 1;
        beat          = 0;
      end
      if (current_valid && $urandom_range(99) >= gap_percent) begin
        command_valid = 1'b1;
        command_write = current.write;
        command_port  = current.port;
        command_entry = current.entry;
        command_data  = current.data[beat];
        command_tag   = tag_next;
      end
    end
    response_ready = $urandom_range(99) >= stall_percent;

    // Checks of this cycle, and the transfers at the next rising edge
    if (sram_in_reset && command_ready) fail("command ready while the SRAM domain is in reset");
    if (core_reset && (command_ready || response_valid)) fail("transfer offered while the core is in reset");

    if (first_after_sram && sample_in_reset && !sram_in_reset) begin
      first_after_sram = 0;
      first_checks++;
      if (!command_valid) fail("no command waiting at the end of the SRAM reset");
      else if (!command_ready) fail("command refused in the first cycle after the SRAM reset");
    end
    if (first_after_core && sample_core_reset && !core_reset) begin
      first_after_core = 0;
      first_checks++;
      if (!command_valid) fail("no command waiting at the end of the core reset");
      else if (!command_ready) fail("command refused in the first cycle after the core reset");
    end
    sample_in_reset   = sram_in_reset;
    sample_core_reset = core_reset;

    command_fire  = command_valid && command_ready;
    response_fire = response_valid && response_ready;
    sample_tag    = response_tag;
    sample_data   = response_data;
    sample_last   = response_last;
    sample_bad    = response_bad;
  end

  // Load measurement at the pins, in sram_clk cycles
  bit     measuring     = 0;
  longint load_cycles   = 0;
  longint load_busy     = 0;
  longint load_writes   = 0;
  longint load_reads    = 0;
  longint load_switches = 0;

  // SRAM pin monitor: whole bursts, and no dead cycles before a waiting command
  int     sram_cycle     = 0;
  bit     in_burst       = 0;
  bit     burst_write    = 0;
  logic [16:0] burst_line;
  int     burst_word     = 0;
  bit     have_last      = 0;
  bit     last_write     = 0;
  int     last_end       = 0;
  longint last_end_time  = 0;
  int     gaps_checked   = 0;
  int     switches       = 0;

  always @(negedge sram_clk) begin
    longint pushed;
    int     gap;
    int     wanted;

    sram_cycle++;
    if (measuring && !sram_reset) begin
      load_cycles++;
      if (!sram_ce_n) load_busy++;
    end
    if (sram_reset) begin
      in_burst  = 0;
      have_last = 0;
    end else if (!sram_ce_n) begin
      if (sram_addr[19:13 + WORD_WIDTH] != '0) fail("address above the retained lines");
      if (sram_addr[WORD_WIDTH-1:0] == '0) begin
        if (in_burst) fail("burst cut short");
        in_burst    = 1;
        burst_write = !sram_we_n;
        burst_line  = 17'(sram_addr[19:WORD_WIDTH]);
        burst_word  = 0;
        if (measuring) begin
          if (burst_write) load_writes++;
          else             load_reads++;
          if (have_last && burst_write != last_write) load_switches++;
        end
        if (monitor_on && push_times.size() != 0) begin
          pushed = push_times.pop_front();
          if (have_last && pushed + WAITING < last_end_time) begin
            gap    = sram_cycle - last_end - 1;
            wanted = (burst_write != last_write) ? int'(IDLE) : 0;
            gaps_checked++;
            if (burst_write != last_write) switches++;
            if (gap != wanted)
              fail($sformatf("%0d dead cycles before a waiting %s burst, expected %0d", gap,
                             burst_write ? "write" : "read", wanted));
          end
        end
      end else begin
        burst_word++;
        if (!in_burst || sram_addr[WORD_WIDTH-1:0] != WORD_WIDTH'(burst_word) ||
            17'(sram_addr[19:WORD_WIDTH]) != burst_line ||
            burst_write != !sram_we_n)
          fail("burst words out of order");
      end
      if (burst_write && sram_bw_n != 8'h00) fail("write without every byte");
      if (sram_addr[WORD_WIDTH-1:0] == WORD_WIDTH'(BURST - 1)) begin
        in_burst      = 0;
        have_last     = 1;
        last_write    = burst_write;
        last_end      = sram_cycle;
        last_end_time = $time;
      end
    end else if (in_burst) begin
      fail("burst interrupted");
      in_burst = 0;
    end
  end

  // Traffic
  int lines [$];

  function automatic logic [BURST-1:0][63:0] random_line();
    logic [BURST-1:0][63:0] data;
    for (int w = 0; w < BURST; w++) data[w] = {$urandom, $urandom};
    return data;
  endfunction

  task automatic push_write(input int line);
    command_t command;
    command.write = 1'b1;
    command.port  = line[12];
    command.entry = line[11:0];
    command.data  = random_line();
    pending.push_back(command);
  endtask

  task automatic push_read(input int line);
    command_t command;
    command.write = 1'b0;
    command.port  = line[12];
    command.entry = line[11:0];
    command.data  = '0;
    pending.push_back(command);
  endtask

  // Wait until every command is taken and answered, and the parts have finished
  task automatic wait_idle(input string phase);
    int waited = 0;
    while ((pending.size() != 0 || current_valid || expected.size() != 0) && waited < 200000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 200000) begin
      fail($sformatf("%s: traffic did not drain (%0d commands, %0d responses left)", phase,
                     pending.size(), expected.size()));
      pending.delete();
      current_valid = 0;
    end
    repeat (100) @(posedge sram_clk);
  endtask

  // Domain resets are asserted and released just after a rising edge, as from a register
  task automatic reset_sram(input int cycles);
    @(posedge sram_clk);
    #500 sram_reset = 1'b1;
    repeat (cycles) @(posedge sram_clk);
    #500 sram_reset = 1'b0;
  endtask

  task automatic reset_core(input int cycles);
    @(posedge core_clk);
    #500 core_reset = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #500 core_reset = 1'b0;
  endtask

  // Flip bits of word w of a line in the parts. Pin bit n is bit n of part A below 36, and bit
  // n - 36 of part B above.
  task automatic inject(input int line, input int word, input int pin_a, input int pin_b);
    logic [19:0] address;
    address = 20'({line[12:0], WORD_WIDTH'(word)});
    for (int pin = 0; pin < 72; pin++) begin
      if (pin == pin_a || pin == pin_b) begin
        if (pin < 36) board.part_a.flip(address, 36'd1 << pin);
        else          board.part_b.flip(address, 36'd1 << (pin - 36));
      end
    end
  endtask

  // Phases
  int passed = 0;
  int failed = 0;

  task automatic finish_phase(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("sram-dev: %s: ok", name);
    end else begin
      failed++;
      $display("sram-dev: %s: FAILED (%0d errors)", name, errors - errors_before);
    end
  endtask

  // Offered load: a new command with this chance in each core_clk cycle, and a resend read with
  // the chance read_percent, else a write of a random line
  int     arrival_per_million = 0;
  int     read_percent        = 0;
  int     queued_max          = 0;
  longint offered             = 0;

  always @(posedge core_clk) begin
    if (arrival_per_million != 0 && $urandom_range(999_999) < arrival_per_million) begin
      if ($urandom_range(99) < read_percent) push_read(lines[$urandom_range(lines.size() - 1)]);
      else                                   push_write($urandom_range(8191, 0));
      offered++;
      if (pending.size() > queued_max) queued_max = pending.size();
    end
  end

  function automatic void clear_load();
    load_cycles   = 0;
    load_busy     = 0;
    load_writes   = 0;
    load_reads    = 0;
    load_switches = 0;
    offered       = 0;
    queued_max    = 0;
  endfunction

  // Print the figures of one measured phase, and return the share of busy cycles
  function automatic real report_load(input string name);
    real seconds;
    real lines_per_second;
    real busy;

    seconds          = real'(load_cycles) * 2.0e-12 * real'(SRAM_HALF);
    lines_per_second = real'(load_writes + load_reads) / seconds;
    busy             = real'(load_busy) / real'(load_cycles);
    $display("sram-dev: %s: %0d cycles, %0d write and %0d read bursts, %0d changes of direction", name,
             load_cycles, load_writes, load_reads, load_switches);
    $display("sram-dev: %s: %0.2f M lines/s, %0.1f MB/s of payload, %0.1f MB/s on the bus, busy %0.1f %%", name,
             lines_per_second / 1.0e6, lines_per_second * 64.0 / 1.0e6,
             real'(load_busy) * 8.0 / seconds / 1.0e6, 100.0 * busy);
    return busy;
  endfunction

  // Offer commands at a rate for a time and check that the controller carries them
  task automatic rated_load(input int per_million, input int reads, input int micros);
    int  start_errors;
    real offered_rate;
    real carried_rate;
    real busy;
    string name;

    start_errors = errors;
    name         = $sformatf("%0d %% resend reads at %0.2f M lines/s offered", reads,
                             real'(per_million) * 90.0 / 1.0e6);
    gap_percent  = 0;
    stall_percent = 0;
    clear_load();
    read_percent        = reads;
    arrival_per_million = per_million;
    measuring           = 1;
    #(longint'(micros) * 1_000_000);
    measuring           = 0;
    arrival_per_million = 0;
    offered_rate = real'(offered) / (real'(micros) * 1.0e-6);
    carried_rate = real'(load_writes + load_reads) / (real'(load_cycles) * 2.0e-12 * real'(SRAM_HALF));
    busy = report_load(name);
    $display("sram-dev: %s: %0d commands offered (%0.2f M/s), at most %0d waiting", name, offered,
             offered_rate / 1.0e6, queued_max);
    wait_idle(name);
    if (carried_rate < 0.98 * offered_rate)
      fail($sformatf("%0.2f M lines/s carried of %0.2f M offered", carried_rate / 1.0e6, offered_rate / 1.0e6));
    finish_phase($sformatf("%s carried, busy %0.1f %%", name, 100.0 * busy), start_errors);
  endtask

  // Keep the command queue full and measure the share of busy cycles, which must reach 70 %
  task automatic saturated_load(input int reads, input bit alternate, input int commands);
    int    start_errors;
    real   busy;
    string name;

    start_errors = errors;
    name = alternate ? "writes and resend reads alternating, queue full" :
                       $sformatf("%0d %% resend reads, queue full", reads);
    gap_percent   = 0;
    stall_percent = 0;
    clear_load();
    for (int i = 0; i < commands; i++) begin
      if (alternate ? (i % 2 == 1) : ($urandom_range(99) < reads)) push_read(lines[$urandom_range(lines.size() - 1)]);
      else                                                          push_write($urandom_range(8191, 0));
    end
    repeat (200) @(posedge sram_clk);
    measuring = 1;
    wait (pending.size() < 50);
    measuring = 0;
    busy = report_load(name);
    wait_idle(name);
    if (busy < 0.70) fail($sformatf("busy %0.1f %% of the cycles, below 70 %%", 100.0 * busy));
    finish_phase($sformatf("%s, busy %0.1f %%", name, 100.0 * busy), start_errors);
  endtask

  int unsigned corner_delay  = 3000;
  int unsigned corner_flight = 750;

  initial begin
    int    start_errors;
    int    line;
    int    count;
    string corner;

    if (!$value$plusargs("corner=%s", corner)) corner = "typical";
    if (corner == "fast") begin
      corner_delay  = 2000;
      corner_flight = 500;
    end else if (corner == "slow") begin
      corner_delay  = 4000;
      corner_flight = 1000;
    end else if (corner != "typical") begin
      $display("sram-dev: unknown corner %s", corner);
      $finish;
    end
    board.set_delays(corner_delay, corner_flight);
    if (!IDLE) board.allow_contention();
    $display("sram-dev: turnaround idle %0d, %s board (output %0d ps, flight %0d ps)", IDLE, corner,
             corner_delay, corner_flight);

    repeat (20) @(posedge sram_clk);
    #500;
    sram_bridge_reset = 1'b0;
    sram_reset        = 1'b0;
    repeat (8) @(posedge core_clk);
    #500;
    core_bridge_reset = 1'b0;
    core_reset        = 1'b0;
    repeat (20) @(posedge core_clk);

    // Load measurement instead of the functional phases: 6 M lines a second, the two fabric links'
    // long frames, as writes with a share of resend reads, then a full queue. +offered_percent
    // and +saturated_reads change the load, to show that the checks fail.
    if ($test$plusargs("load")) begin
      int offered_percent = 100;
      int saturated_reads = 20;

      void'($value$plusargs("offered_percent=%d", offered_percent));
      void'($value$plusargs("saturated_reads=%d", saturated_reads));
      start_errors = errors;
      while (lines.size() < 1024) begin
        line = $urandom_range(8191, 0);
        if (!reference.exists(line)) begin
          push_write(line);
          reference[line] = '0;
          lines.push_back(line);
        end
      end
      wait_idle("lines written");
      finish_phase("1024 lines written for the resend reads", start_errors);
      rated_load(66_667 * offered_percent / 100, 20, 2000);
      rated_load(66_667 * offered_percent / 100, 50, 2000);
      saturated_load(saturated_reads, 1'b0, 4000);
      saturated_load(50, 1'b1, 4000);
      start_errors = errors;
      if (board.errors() != 0) fail($sformatf("%0d setup, hold or protocol errors at the parts", board.errors()));
      if (board.overlaps() != 0) fail("bus contention");
      finish_phase("setup and hold at the parts, bus contention", start_errors);
      $display("sram-dev: %0d passed, %0d failed", passed, failed);
      if (failed != 0) $fatal(1, "sram-dev: failed");
      $finish;
    end

    // Many lines written, then read in another order
    start_errors = errors;
    while (lines.size() < 300) begin
      line = $urandom_range(8191, 0);
      if (!reference.exists(line)) begin
        push_write(line);
        reference[line] = '0;
        lines.push_back(line);
      end
    end
    gap_percent   = 10;
    stall_percent = 10;
    wait_idle("write lines");
    lines.shuffle();
    foreach (lines[i]) push_read(lines[i]);
    wait_idle("read lines");
    finish_phase($sformatf("300 lines written and read back in random order, %0d responses", responses), start_errors);

    // Random reads and writes on a few lines
    start_errors = errors;
    gap_percent   = 20;
    stall_percent = 30;
    for (int i = 0; i < 1500; i++) begin
      line = lines[$urandom_range(23, 0)];
      if ($urandom_range(1)) push_write(line);
      else                   push_read(line);
    end
    wait_idle("random traffic");
    finish_phase("1500 random reads and writes on 24 lines", start_errors);

    // Back-to-back turnarounds with the command FIFO full
    start_errors = errors;
    gap_percent   = 0;
    stall_percent = 0;
    push_times.delete();
    monitor_on = 1;
    for (int i = 0; i < 600; i++) begin
      line = lines[$urandom_range(47, 0)];
      case ((i / 200) % 3)
        0:       if (i % 2 == 0) push_write(line); else push_read(line);
        1:       if (i % 4 < 2) push_read(line); else push_write(line);
        default: if ($urandom_range(1)) push_write(line); else push_read(line);
      endcase
    end
    wait_idle("turnarounds");
    monitor_on = 0;
    $display("sram-dev: %0d bursts checked behind a waiting command, %0d of them turnarounds", gaps_checked, switches);
    if (switches < 200) fail("too few turnarounds behind a waiting command");
    finish_phase($sformatf("back-to-back turnarounds, %0d dead cycles allowed at each", IDLE), start_errors);

    // Single-bit errors in data and check bits of both parts, then the lines are written again
    start_errors = errors;
    inject(lines[0], 0, 5, -1);
    inject(lines[1], 3, 56, -1);
    inject(lines[2], BURST - 1, 33, -1);
    inject(lines[3], 4, 70, -1);
    for (int i = 0; i < 4; i++) push_read(lines[i]);
    wait_idle("single errors");
    if (counters[2] != 32'd4) fail($sformatf("%0d words corrected, expected 4", counters[2]));
    for (int i = 0; i < 4; i++) push_write(lines[i]);
    wait_idle("single errors");
    finish_phase("single-bit errors corrected and counted", start_errors);

    // Double-bit errors flag the burst, and a new write clears them
    start_errors = errors;
    inject(lines[4], BURST - 1, 1, 2);
    inject(lines[5], 0, 7, 45);
    poisoned[lines[4]] = 1;
    poisoned[lines[5]] = 1;
    push_read(lines[4]);
    push_read(lines[5]);
    wait_idle("double errors");
    if (counters[3] != 32'd2) fail($sformatf("%0d words uncorrectable, expected 2", counters[3]));
    push_write(lines[4]);
    push_write(lines[5]);
    push_read(lines[4]);
    push_read(lines[5]);
    wait_idle("double errors");
    finish_phase("double-bit errors flagged and counted", start_errors);

    // SRAM domain resets in mid-traffic
    start_errors = errors;
    gap_percent   = 10;
    stall_percent = 20;
    for (int i = 0; i < 1200; i++) begin
      line = lines[$urandom_range(63, 0)];
      if ($urandom_range(1)) push_write(line);
      else                   push_read(line);
    end
    count = 0;
    while (pending.size() > 100 && count < 8) begin
      repeat ($urandom_range(400, 50)) @(posedge sram_clk);
      reset_sram($urandom_range(80, 10));
      count++;
    end
    wait_idle("SRAM resets");
    finish_phase($sformatf("%0d SRAM domain resets in mid-traffic", count), start_errors);

    // A command in the first cycle after an SRAM domain reset
    start_errors = errors;
    count  = first_checks;
    fork
      reset_sram(60);
    join_none
    wait (sram_in_reset);
    first_after_sram = 1;
    push_read(lines[6]);
    push_write(lines[7]);
    push_read(lines[7]);
    wait_idle("first cycle after an SRAM reset");
    if (first_checks != count + 1) fail("the first cycle after the SRAM reset was not checked");
    finish_phase("command taken in the first cycle after an SRAM domain reset", start_errors);

    // Core resets in mid-traffic drop the answers owed to the reads before them
    start_errors = errors;
    for (int i = 0; i < 800; i++) begin
      line = lines[$urandom_range(63, 0)];
      if ($urandom_range(1)) push_write(line);
      else                   push_read(line);
    end
    count = 0;
    while (pending.size() > 100 && count < 4) begin
      repeat ($urandom_range(300, 50)) @(posedge core_clk);
      reset_core($urandom_range(40, 5));
      count++;
    end
    wait_idle("core resets");
    finish_phase($sformatf("%0d core resets in mid-traffic, %0d writes cut", count, cut_writes), start_errors);

    // A command in the first cycle after a core reset
    start_errors = errors;
    count  = first_checks;
    first_after_core = 1;
    fork
      reset_core(30);
    join_none
    wait (core_reset);
    push_read(lines[8]);
    wait_idle("first cycle after a core reset");
    if (first_checks != count + 1) fail("the first cycle after the core reset was not checked");
    finish_phase("command taken in the first cycle after a core reset", start_errors);

    // Counters and electrical checks
    start_errors = errors;
    if (counters[0] != 32'(writes_accepted))
      fail($sformatf("%0d bursts written counted, %0d writes taken", counters[0], writes_accepted));
    if (counters[1] != 32'(reads_accepted))
      fail($sformatf("%0d bursts read counted, %0d reads taken", counters[1], reads_accepted));
    if (counters[2] != 32'd4) fail($sformatf("%0d words corrected, expected 4", counters[2]));
    if (counters[3] != 32'd2) fail($sformatf("%0d words uncorrectable, expected 2", counters[3]));
    if (board.errors() != 0) fail($sformatf("%0d setup, hold or protocol errors at the parts", board.errors()));
    $display("sram-dev: %0d writes, %0d reads, bus contention %0d times, longest %0d ps", writes_accepted,
             reads_accepted, board.overlaps(), board.overlap_max());
    if (IDLE && board.overlaps() != 0) fail("bus contention");
    finish_phase("counters, setup and hold at the parts, bus contention", start_errors);

    $display("sram-dev: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sram-dev: failed");
    $finish;
  end

  // Give up on a hung run
  initial begin
    #(64'd20_000_000_000);
    $display("sram-dev: time-out");
    $display("sram-dev: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "sram-dev: time-out");
  end

endmodule
