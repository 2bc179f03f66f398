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

  // payload buffers of the classifiers of requester links 0 and 1
  output logic [8:0]       payload_read_address,
  input  logic [1:0][31:0] payload_read_data,
  output logic             slot_free_valid,
  output logic [5:0]       slot_free_slot,
  output logic             payload_reading,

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

  output logic [31:0]      count_reads,
  output logic [31:0]      count_flushes,
  output logic [31:0]      count_writes,
  output logic [31:0]      count_released,
  output logic [31:0]      count_stall_cycles
);

  localparam int DEPTH = 2;

  // Descriptor of the message being issued
  logic        busy;
  logic [4:0]  word_index;
  logic        is_write;
  logic [5:0]  slot;
  logic        released;
  logic [6:0]  stall_index;
  logic [1:0]  msg_class;
  logic [95:0] header;

  // Output queue, two words deep so that a payload read in flight always has room
  logic [31:0] queue_data  [DEPTH];
  logic        queue_last  [DEPTH];
  logic [1:0]  queue_class [DEPTH];
  logic        queue_write_ptr;
  logic        queue_read_ptr;
  logic [1:0]  queue_count;

  // Issue stage result, one cycle behind the payload read address
  logic        stage_valid;
  logic        stage_header;
  logic        stage_link;
  logic [31:0] stage_word;
  logic        stage_last;
  logic [1:0]  stage_class;
  logic        stage_free;
  logic [5:0]  stage_slot;
  logic        stage_released;
  logic [6:0]  stage_stall_index;

  logic pop;
  logic issue;
  logic last_word;

  assign pop       = txq_valid && txq_ready;
  assign last_word = word_index == (is_write ? 5'd18 : 5'd2);
  assign issue     = busy && (2'(queue_count) + 2'(stage_valid) - 2'(pop) < 2'(DEPTH));
  assign fwd_ready = !rst && !busy;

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

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid       <= issue;
      stage_header      <= word_index < 5'd3;
      stage_link        <= slot[5];
      stage_last        <= last_word;
      stage_class       <= msg_class;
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

  // Queue words for the link
  logic [31:0] stage_data;

  assign stage_data = stage_header ? stage_word : stage_released ? stall_read_data : payload_read_data[stage_link];

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      queue_data[queue_write_ptr]  <= stage_data;
      queue_last[queue_write_ptr]  <= stage_last;
      queue_class[queue_write_ptr] <= stage_class;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_ptr <= 1'b0;
      queue_read_ptr  <= 1'b0;
      queue_count     <= '0;
    end else begin
      if (stage_valid) queue_write_ptr <= !queue_write_ptr;
      if (pop) queue_read_ptr <= !queue_read_ptr;
      queue_count <= queue_count + 2'(stage_valid) - 2'(pop);
    end
  end

  assign txq_valid = queue_count != 2'd0;
  assign txq_data  = queue_data[queue_read_ptr];
  assign txq_last  = queue_last[queue_read_ptr];
  assign txq_class = queue_class[queue_read_ptr];

  // Counters, one cycle behind their events
  logic accept;
  logic event_read;
  logic event_flush;
  logic event_write;
  logic event_released;
  logic event_stall;

  assign accept = fwd_valid && fwd_ready;

  always_ff @(posedge clk) begin
    event_read     <= accept && fwd_kind == KIND_READ;
    event_flush    <= accept && fwd_kind == KIND_FLUSH;
    event_write    <= accept && fwd_kind == KIND_WRITE;
    event_released <= accept && fwd_class == CLASS_RELEASED;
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
