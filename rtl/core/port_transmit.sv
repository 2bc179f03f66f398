// Fabric port transmitter
module port_transmit
  import bridge_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // forward descriptors from the tracker slice
  input  logic             fwd_valid,
  output logic             fwd_ready,
  input  logic [1:0]       fwd_kind,
  input  logic [5:0]       fwd_requester,
  input  logic [15:0]      fwd_seq,
  input  logic [39:0]      fwd_line,
  input  logic [5:0]       fwd_slot,
  input  logic [21:0]      fwd_tag,
  input  logic [1:0]       fwd_class,
  input  logic             fwd_released,
  input  logic [6:0]       fwd_stall_index,
  input  logic             fwd_supersede_valid,
  input  logic [11:0]      fwd_supersede_entry,

  // new reads and flushes, which the slice hands straight to the read crossing
  input  logic             read_sent,
  input  logic [1:0]       read_sent_kind,

  // payload buffers of the classifiers of requester links 0 and 1
  output logic [8:0]       payload_read_address,
  input  logic [1:0][31:0] payload_read_data,
  output logic             slot_free_valid,
  output logic [5:0]       slot_free_slot,
  output logic             payload_reading,
  input  logic [63:0]      slot_filled,

  // payload of released writes in the stall queue
  output logic [10:0]      stall_read_address,
  input  logic [31:0]      stall_read_data,
  output logic             stall_free_valid,
  output logic [6:0]       stall_free_index,

  // fabric link transmit stream
  output logic             txq_valid,
  input  logic             txq_ready,
  output logic [31:0]      txq_data,
  output logic             txq_last,
  output logic [1:0]       txq_class,
  output logic             txq_supersede_valid,
  output logic [11:0]      txq_supersede_entry,

  output logic [31:0]      count_reads,
  output logic [31:0]      count_flushes,
  output logic [31:0]      count_writes,
  output logic [31:0]      count_released,
  output logic [31:0]      count_stall_cycles
);

  localparam int DEPTH = 4;

  // Descriptor of the message being issued
  logic        busy;
  logic [4:0]  word_index;
  logic        is_write;
  logic [5:0]  slot;
  logic        released;
  logic [6:0]  stall_index;
  logic [1:0]  msg_class;
  logic [95:0] header;
  logic [12:0] supersede;

  // Output queue. Its room is judged without the pop of the same cycle, which keeps the
  // transmit stream's ready out of the issue logic, so four words keep the stream at full rate
  // with two stages in front.
  logic [31:0] queue_data      [DEPTH];
  logic        queue_last      [DEPTH];
  logic [1:0]  queue_class     [DEPTH];
  logic [12:0] queue_supersede [DEPTH];
  logic [1:0]  queue_write_ptr;
  logic [1:0]  queue_read_ptr;
  logic [2:0]  queue_count;

  // Issue stage result, one cycle behind the payload read address
  logic        stage_valid;
  logic        stage_header;
  logic        stage_link;
  logic [31:0] stage_word;
  logic        stage_last;
  logic [1:0]  stage_class;
  logic [12:0] stage_supersede;
  logic        stage_free;
  logic [5:0]  stage_slot;
  logic        stage_released;
  logic [6:0]  stage_stall_index;

  logic pop;
  logic issue;
  logic last_word;
  logic accept;
  logic payload_filled;

  // Output register between the issue stage and the queue
  logic        output_valid;
  logic [31:0] output_data;
  logic        output_last;
  logic [1:0]  output_class;
  logic [12:0] output_supersede;

  assign pop       = txq_valid && txq_ready;
  assign last_word = word_index == (is_write ? 5'd18 : 5'd2);
  assign issue     = busy && (!is_write || released || payload_filled) &&
                     (queue_count + 3'(stage_valid) + 3'(output_valid) < 3'(DEPTH));
  assign fwd_ready = !rst && !busy;
  assign accept    = fwd_valid && fwd_ready;

  // Hold a new write until the copier has filled its slot. The flag falls only when this
  // unit frees the slot, so it is sampled once a cycle from the slot of the next message.
  always_ff @(posedge clk)
    payload_filled <= slot_filled[accept ? fwd_slot : slot];

  assign payload_read_address = {slot[4:0], 4'(word_index - 5'd3)};
  assign stall_read_address   = {stall_index, payload_read_address[3:0]};

  // The stall queue copies payloads out of the classifier slots in the cycles that this
  // unit leaves free.
  assign payload_reading = issue && is_write && !released && word_index >= 5'd3;

  // Accept a descriptor and step through its words
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (fwd_valid && fwd_ready) begin
      busy        <= 1'b1;
      word_index  <= '0;
      is_write    <= fwd_kind == KIND_WRITE;
      slot        <= fwd_slot;
      released    <= fwd_released;
      stall_index <= fwd_stall_index;
      msg_class   <= fwd_class;
      supersede   <= fwd_kind == KIND_WRITE ? {fwd_supersede_valid, fwd_supersede_entry} : 13'd0;
      header      <= {2'b00,
                      fwd_kind == KIND_WRITE ? fwd_tag : 22'd0,
                      fwd_line,
                      fwd_seq,
                      2'b00, fwd_requester,
                      4'h0,
                      fwd_kind == KIND_WRITE ? MSG_WRITE :
                      fwd_kind == KIND_FLUSH ? MSG_FLUSH : MSG_READ};
    end else if (issue) begin
      word_index <= word_index + 5'd1;
      if (last_word) busy <= 1'b0;
    end
  end

  // Clear the free with the stage. A free held through a core reset would hand back a slot or
  // stall record that the reset has already made free, and two writes would then share it.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_free  <= 1'b0;
    end else begin
      stage_valid       <= issue;
      stage_header      <= word_index < 5'd3;
      stage_link        <= slot[5];
      stage_last        <= last_word;
      stage_class       <= msg_class;
      stage_supersede   <= supersede;
      stage_free        <= issue && last_word && is_write;
      stage_slot        <= slot;
      stage_released    <= released;
      stage_stall_index <= stall_index;
      unique case (word_index)
        5'd0:    stage_word <= header[31:0];
        5'd1:    stage_word <= header[63:32];
        default: stage_word <= header[95:64];
      endcase
    end
  end

  // Free the slot once its last payload word has been read
  assign slot_free_valid  = stage_free && !stage_released;
  assign slot_free_slot   = stage_slot;
  assign stall_free_valid = stage_free && stage_released;
  assign stall_free_index = stage_stall_index;

  // Register the word next to the payload block RAMs, whose outputs are unregistered and
  // far from the transmit stream
  logic [31:0] stage_data;

  assign stage_data = stage_header ? stage_word : stage_released ? stall_read_data : payload_read_data[stage_link];

  always_ff @(posedge clk) begin
    if (rst) output_valid <= 1'b0;
    else     output_valid <= stage_valid;
    output_data      <= stage_data;
    output_last      <= stage_last;
    output_class     <= stage_class;
    output_supersede <= stage_supersede;
  end

  // Queue words for the link
  always_ff @(posedge clk) begin
    if (output_valid) begin
      queue_data[queue_write_ptr]      <= output_data;
      queue_last[queue_write_ptr]      <= output_last;
      queue_class[queue_write_ptr]     <= output_class;
      queue_supersede[queue_write_ptr] <= output_supersede;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_ptr <= '0;
      queue_read_ptr  <= '0;
      queue_count     <= '0;
    end else begin
      if (output_valid) queue_write_ptr <= queue_write_ptr + 2'd1;
      if (pop) queue_read_ptr <= queue_read_ptr + 2'd1;
      queue_count <= queue_count + 3'(output_valid) - 3'(pop);
    end
  end

  assign txq_valid = queue_count != 3'd0;
  assign txq_data  = queue_data[queue_read_ptr];
  assign txq_last  = queue_last[queue_read_ptr];
  assign txq_class = queue_class[queue_read_ptr];

  // The supersede fields stay constant for every word of their message
  assign txq_supersede_valid = queue_supersede[queue_read_ptr][12];
  assign txq_supersede_entry = queue_supersede[queue_read_ptr][11:0];

  // Counters, one cycle behind their events. A released write is sent in the write
  // class, so the released flag marks every released request.
  logic [1:0] event_read;
  logic [1:0] event_flush;
  logic       event_write;
  logic       event_released;
  logic       event_stall;

  always_ff @(posedge clk) begin
    event_read     <= 2'(accept && fwd_kind == KIND_READ) + 2'(read_sent && read_sent_kind == KIND_READ);
    event_flush    <= 2'(accept && fwd_kind == KIND_FLUSH) + 2'(read_sent && read_sent_kind == KIND_FLUSH);
    event_write    <= accept && fwd_kind == KIND_WRITE;
    event_released <= accept && fwd_released;
    event_stall    <= txq_valid && !txq_ready;

    if (rst) begin
      count_reads        <= '0;
      count_flushes      <= '0;
      count_writes       <= '0;
      count_released     <= '0;
      count_stall_cycles <= '0;
    end else begin
      count_reads        <= count_reads + 32'(event_read);
      count_flushes      <= count_flushes + 32'(event_flush);
      count_writes       <= count_writes + 32'(event_write);
      count_released     <= count_released + 32'(event_released);
      count_stall_cycles <= count_stall_cycles + 32'(event_stall);
    end
  end

endmodule
