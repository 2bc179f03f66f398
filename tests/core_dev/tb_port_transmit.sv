// Port transmitter development test
`timescale 1ns/1ps

module tb_port_transmit;
  import bridge_pkg::*;
  `include "tb_common.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic             fwd_valid;
  logic             fwd_ready;
  logic [1:0]       fwd_kind;
  logic [5:0]       fwd_requester;
  logic [15:0]      fwd_seq;
  logic [39:0]      fwd_line;
  logic [5:0]       fwd_slot;
  logic [21:0]      fwd_tag;
  logic [1:0]       fwd_class;
  logic             fwd_released;
  logic [6:0]       fwd_stall_index;
  logic             fwd_supersede_valid;
  logic [11:0]      fwd_supersede_entry;
  logic             read_sent = 1'b0;
  logic [1:0]       read_sent_kind = '0;
  logic [8:0]       payload_read_address;
  logic [1:0][31:0] payload_read_data;
  logic             slot_free_valid;
  logic [5:0]       slot_free_slot;
  logic             payload_reading;
  logic [63:0]      slot_filled;
  logic [10:0]      stall_read_address;
  logic [31:0]      stall_read_data;
  logic             stall_free_valid;
  logic [6:0]       stall_free_index;
  logic             txq_valid;
  logic             txq_ready;
  logic [31:0]      txq_data;
  logic             txq_last;
  logic [1:0]       txq_class;
  logic             txq_supersede_valid;
  logic [11:0]      txq_supersede_entry;
  logic [31:0]      count_reads, count_flushes, count_writes, count_released, count_stall_cycles;

  port_transmit dut (.*);

  tb_source #(.W(115)) fwd_source (.clk, .valid(fwd_valid), .ready(fwd_ready),
                                   .payload({fwd_kind, fwd_requester, fwd_seq, fwd_line, fwd_slot, fwd_tag,
                                             fwd_class, fwd_released, fwd_stall_index, fwd_supersede_valid,
                                             fwd_supersede_entry}));
  tb_sink #(.W(48)) tx_sink (.clk, .valid(txq_valid), .ready(txq_ready),
                             .payload({txq_supersede_valid, txq_supersede_entry, txq_class, txq_last, txq_data}));

  // Payload buffers of both classifiers and of the stall queue
  logic [31:0] buffer [2][512];
  logic [31:0] stall_buffer [2048];

  always_ff @(posedge clk) begin
    payload_read_data[0] <= buffer[0][payload_read_address];
    payload_read_data[1] <= buffer[1][payload_read_address];
    stall_read_data      <= stall_buffer[stall_read_address];
  end

  logic [5:0] freed [$];
  logic [6:0] stall_freed [$];
  int         classifier_reads;

  always @(posedge clk) if (slot_free_valid) freed.push_back(slot_free_slot);
  always @(posedge clk) if (stall_free_valid) stall_freed.push_back(stall_free_index);
  always @(posedge clk) if (!rst && payload_reading) classifier_reads++;

  // Frees that a unit out of reset would take once a reset has started
  bit watch_frees = 1'b0;
  int late_frees;

  always @(posedge clk) if (watch_frees && !rst && (slot_free_valid || stall_free_valid)) late_frees++;

  // Filled flags of the classifier slots: cleared by a free, set again some cycles later
  // as a copier would
  logic auto_fill = 1'b1;
  int   unfilled_reads;

  always @(negedge clk) begin
    if (slot_free_valid) slot_filled[slot_free_slot] = 1'b0;
    if (auto_fill)
      for (int i = 0; i < 64; i++) if (!slot_filled[i] && $urandom_range(99) < 5) slot_filled[i] = 1'b1;
  end

  always @(posedge clk) if (!rst && payload_reading && !slot_filled[dut.slot]) unfilled_reads++;

  // Count the cycles in which the link holds off a waiting word
  int stall_cycles;

  always @(posedge clk) if (!rst && txq_valid && !txq_ready) stall_cycles++;

  typedef struct {
    logic [1:0]  kind;
    logic [5:0]  requester;
    logic [15:0] seq;
    logic [39:0] line;
    logic [5:0]  slot;
    logic [21:0] tag;
    logic [1:0]  msg_class;
    logic        released;
    logic [6:0]  stall_index;
    logic        supersede_valid;
    logic [11:0] supersede_entry;
  } descriptor_t;

  descriptor_t sent [$];

  // counts that the counters must reach
  int expected_reads    = 0;
  int expected_flushes  = 0;
  int expected_writes   = 0;
  int expected_released = 0;

  task automatic forward(input descriptor_t d);
    sent.push_back(d);
    expected_reads    += int'(d.kind == KIND_READ);
    expected_flushes  += int'(d.kind == KIND_FLUSH);
    expected_writes   += int'(d.kind == KIND_WRITE);
    expected_released += int'(d.released);
    fwd_source.items.push_back({d.kind, d.requester, d.seq, d.line, d.slot, d.tag, d.msg_class, d.released,
                                d.stall_index, d.supersede_valid, d.supersede_entry});
  endtask

  function automatic descriptor_t random_descriptor(input int index);
    descriptor_t d;
    d.kind      = 2'($urandom_range(2));
    d.requester = 6'($urandom);
    d.seq       = 16'($urandom);
    d.line      = {8'($urandom), 32'($urandom)};
    d.slot      = 6'(index % 64);
    d.tag       = 22'($urandom);
    d.msg_class = d.kind == KIND_WRITE ? CLASS_WRITE : 2'($urandom_range(1));
    d.released  = d.msg_class != CLASS_NEW && $urandom_range(1) == 1;
    d.stall_index = 7'($urandom);
    d.supersede_valid = $urandom_range(1) == 1;
    d.supersede_entry = 12'($urandom);
    return d;
  endfunction

  // Compare the transmit stream with the descriptors sent so far
  task automatic check_stream(input string what);
    int position;
    int errors;
    int frees;
    int stall_frees;
    int reads;
    position    = 0;
    errors      = 0;
    frees       = 0;
    stall_frees = 0;
    reads       = 0;
    foreach (sent[m]) begin
      descriptor_t d;
      word_queue_t words;
      logic [3:0]  msg_type;
      logic [12:0] expected_supersede;
      d = sent[m];
      expected_supersede = d.kind == KIND_WRITE ? {d.supersede_valid, d.supersede_entry} : 13'd0;
      msg_type = d.kind == KIND_WRITE ? MSG_WRITE : d.kind == KIND_FLUSH ? MSG_FLUSH : MSG_READ;
      words = make_message(msg_type, d.requester, d.seq, d.line, d.kind == KIND_WRITE ? d.tag : 22'd0, 0, '0);
      if (d.kind == KIND_WRITE) begin
        words[2][32] = 1'b0;
        if (d.released) begin
          for (int w = 0; w < 16; w++) words.push_back({w == 15, stall_buffer[{d.stall_index, 4'(w)}]});
          if (stall_frees >= stall_freed.size() || stall_freed[stall_frees] != d.stall_index) errors++;
          stall_frees++;
        end else begin
          for (int w = 0; w < 16; w++) words.push_back({w == 15, buffer[d.slot[5]][{d.slot[4:0], 4'(w)}]});
          if (frees >= freed.size() || freed[frees] != d.slot) errors++;
          frees++;
          reads += 16;
        end
      end
      foreach (words[w]) begin
        if (position >= tx_sink.items.size()
            || tx_sink.items[position] != {expected_supersede, d.msg_class, words[w]}) errors++;
        position++;
      end
    end
    `CHECK(errors == 0 && position == tx_sink.items.size() && frees == freed.size()
           && stall_frees == stall_freed.size() && reads == classifier_reads,
           $sformatf("%s (%0d errors, %0d of %0d words, %0d classifier reads of %0d)", what, errors, position,
                     tx_sink.items.size(), classifier_reads, reads))
  endtask

  // New reads and flushes that pass the slice's read crossing beside this unit, in
  // random cycles while the test sends them
  bit send_reads = 0;

  always @(negedge clk) begin
    read_sent      <= 1'b0;
    read_sent_kind <= 2'($urandom_range(2));
    if (send_reads && !rst && $urandom_range(4) == 0) begin
      logic [1:0] kind;
      kind           = $urandom_range(1) == 1 ? KIND_FLUSH : KIND_READ;
      read_sent      <= 1'b1;
      read_sent_kind <= kind;
      expected_reads   += int'(kind == KIND_READ);
      expected_flushes += int'(kind == KIND_FLUSH);
    end
  end

  initial begin
    for (int c = 0; c < 2; c++)
      for (int a = 0; a < 512; a++) buffer[c][a] = $urandom;
    for (int a = 0; a < 2048; a++) stall_buffer[a] = $urandom;
    slot_filled = '1;

    $display("port_transmit: reset holds the forward port");
    forward(random_descriptor(0));
    repeat (4) @(negedge clk);
    `CHECK(fwd_ready == 1'b0 && txq_valid == 1'b0, "no handshake in reset")
    rst = 1'b0;

    $display("port_transmit: read, flush and write messages");
    begin
      descriptor_t d;
      d = random_descriptor(1);
      d.kind = KIND_WRITE;
      d.msg_class = CLASS_WRITE;
      d.slot = 6'd37;
      d.released = 1'b0;
      forward(d);
      d = random_descriptor(3);
      d.kind = KIND_WRITE;
      d.msg_class = CLASS_WRITE;
      d.released = 1'b1;
      forward(d);
      d = random_descriptor(2);
      d.kind = KIND_FLUSH;
      d.msg_class = CLASS_RELEASED;
      forward(d);
    end
    `WAIT_UNTIL(fwd_source.items.size() == 0, 100)
    repeat (30) @(negedge clk);
    check_stream("four messages, one a released write");

    $display("port_transmit: random messages under a stalled link");
    tx_sink.stall_percent = 50;
    fwd_source.gap_percent = 30;
    send_reads = 1;
    for (int i = 0; i < 200; i++) forward(random_descriptor(i));
    `WAIT_UNTIL(fwd_source.items.size() == 0, 20000)
    send_reads = 0;
    repeat (100) @(negedge clk);
    check_stream("200 messages with stalls");

    $display("port_transmit: supersede fields of a write and of a read behind it");
    begin
      descriptor_t d;
      d = random_descriptor(7);
      d.kind            = KIND_WRITE;
      d.msg_class       = CLASS_WRITE;
      d.released        = 1'b0;
      d.supersede_valid = 1'b1;
      d.supersede_entry = 12'hA5C;
      forward(d);
      d = random_descriptor(8);
      d.kind            = KIND_READ;
      d.msg_class       = CLASS_NEW;
      d.released        = 1'b0;
      d.supersede_valid = 1'b1;
      d.supersede_entry = 12'h3C3;
      forward(d);
    end
    `WAIT_UNTIL(fwd_source.items.size() == 0, 400)
    repeat (60) @(negedge clk);
    check_stream("supersede held for the write, zero for the read");

    $display("port_transmit: write payload streams at one word a cycle");
    slot_filled = '1;
    tx_sink.stall_percent = 0;
    tx_sink.items.delete();
    sent.delete();
    freed.delete();
    stall_freed.delete();
    classifier_reads = 0;
    begin
      descriptor_t d;
      int cycles;
      d = random_descriptor(5);
      d.kind = KIND_WRITE;
      d.msg_class = CLASS_WRITE;
      d.released = 1'b0;
      forward(d);
      cycles = 0;
      `WAIT_UNTIL(txq_valid, 10)
      while (tx_sink.items.size() < 19 && cycles < 40) begin
        @(negedge clk);
        cycles++;
      end
      `CHECK(cycles <= 20, $sformatf("19 words in %0d cycles", cycles))
    end
    check_stream("single write");

    $display("port_transmit: a write waits for its slot to be filled");
    auto_fill = 1'b0;
    slot_filled = ~((64'(1) << 37) | (64'(1) << 9));
    tx_sink.items.delete();
    sent.delete();
    freed.delete();
    stall_freed.delete();
    classifier_reads = 0;
    begin
      descriptor_t d;
      d = random_descriptor(37);
      d.kind      = KIND_WRITE;
      d.msg_class = CLASS_WRITE;
      d.released  = 1'b0;
      forward(d);
      repeat (40) @(negedge clk);
      `CHECK(tx_sink.items.size() == 0 && classifier_reads == 0 && !fwd_ready,
             "nothing of the write leaves before its slot is filled")
      d = random_descriptor(9);
      slot_filled[37] = 1'b1;
      `WAIT_UNTIL(tx_sink.items.size() == 19, 40)
      d.kind      = KIND_WRITE;
      d.msg_class = CLASS_WRITE;
      d.released  = 1'b1;
      forward(d);
      d = random_descriptor(10);
      d.kind      = KIND_FLUSH;
      d.msg_class = CLASS_RELEASED;
      forward(d);
      `WAIT_UNTIL(tx_sink.items.size() == 41, 60)
      `CHECK(tx_sink.items.size() == 41, "released messages never wait for a filled flag")
    end
    check_stream("write after its flag, then released messages");
    `CHECK(unfilled_reads == 0, $sformatf("no classifier slot read while its flag is clear (%0d)", unfilled_reads))

    `CHECK(count_reads == 32'(expected_reads) && count_flushes == 32'(expected_flushes)
           && count_writes == 32'(expected_writes) && count_released == 32'(expected_released),
           $sformatf("message counters %0d, %0d, %0d and %0d released, expected %0d, %0d, %0d and %0d", count_reads,
                     count_flushes, count_writes, count_released, expected_reads, expected_flushes, expected_writes,
                     expected_released))
    `CHECK(count_stall_cycles > 0 && count_stall_cycles == 32'(stall_cycles),
           $sformatf("stall counter %0d, %0d cycles seen", count_stall_cycles, stall_cycles))

    // The reset falls in the cycle in which the free of the write's slot or stall record is
    // offered, and no free may follow it
    for (int released = 0; released < 2; released++) begin
      descriptor_t d;
      string       kind_name;
      kind_name = released != 0 ? "released" : "new";
      $display("port_transmit: a reset that cuts the free of a %s write", kind_name);
      auto_fill   = 1'b1;
      slot_filled = '1;
      d = random_descriptor(21);
      d.kind      = KIND_WRITE;
      d.msg_class = CLASS_WRITE;
      d.released  = 1'(released);
      forward(d);
      `WAIT_UNTIL(dut.stage_free, 100)
      `CHECK(dut.stage_free, "write reaches its free")
      rst = 1'b1;
      late_frees = 0;
      watch_frees = 1'b1;
      repeat (4) @(negedge clk);
      rst = 1'b0;
      repeat (10) @(negedge clk);
      watch_frees = 1'b0;
      `CHECK(late_frees == 0, $sformatf("no free after the reset (%0d)", late_frees))
    end

    report_result("port_transmit");
  end

  initial begin
    #2ms;
    $fatal(1, "port_transmit: time-out");
  end

endmodule
