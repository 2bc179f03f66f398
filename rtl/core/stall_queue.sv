// Stall queue
module stall_queue
  import bridge_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // stalled requests from the slice, in commit order
  input  logic             record_valid,
  output logic             record_ready,
  input  logic [1:0]       record_kind,
  input  logic [5:0]       record_requester,
  input  logic [15:0]      record_seq,
  input  logic [39:0]      record_line,
  input  logic [5:0]       record_slot,
  input  logic [21:0]      record_tag,
  input  logic [11:0]      record_node,
  output logic             idle,
  output logic [7:0]       free_count,

  // payload copy out of the classifier slots of the port
  output logic             copy_request,
  output logic [8:0]       copy_address,
  input  logic             copy_grant,
  input  logic [1:0][31:0] copy_data,
  output logic             copy_free_valid,
  output logic [5:0]       copy_free_slot,
  input  logic             copy_free_grant,
  input  logic [63:0]      slot_filled,

  // examination of one line's list by the slice
  input  logic             examine_start,
  input  logic [11:0]      examine_node,
  input  logic             examine_end,
  output logic             head_ready,
  output logic             head_empty,
  output logic             head_last,
  output logic [1:0]       head_kind,
  output logic [5:0]       head_requester,
  output logic [15:0]      head_seq,
  output logic [39:0]      head_line,
  output logic [21:0]      head_tag,
  output logic [6:0]       head_index,
  input  logic             head_pop,

  // payload of released writes for the port transmitter
  input  logic [10:0]      payload_address,
  output logic [31:0]      payload_data,
  input  logic             payload_free_valid,
  input  logic [6:0]       payload_free_index
);

  localparam int RECORDS = 128;

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  requester;
    logic [15:0] seq;
    logic [39:0] line;
    logic [21:0] tag;
  } record_t;

  typedef struct packed {
    logic       valid;
    logic [6:0] index;
  } tail_t;

  // Memories: records, their payloads, the successor of each record in its line's
  // circular list, and the tail of the list of every node
  (* no_rw_check *) record_t record_memory [RECORDS];
  (* no_rw_check *) logic [31:0] payload_memory [RECORDS * 16];
  (* no_rw_check *) tail_t tail_memory [4096];
  logic [6:0]  successor [RECORDS];
  logic [RECORDS-1:0] in_use;

  logic        record_write;
  logic [6:0]  record_write_index;
  record_t     record_write_data;
  logic [6:0]  record_read_index;
  record_t     record_read_data;

  logic        payload_write;
  logic [10:0] payload_write_address;
  logic [31:0] payload_write_data;

  logic        tail_write;
  logic [11:0] tail_write_node;
  tail_t       tail_write_data;
  logic [11:0] tail_read_node;
  tail_t       tail_read_data;

  always_ff @(posedge clk) begin
    if (record_write) record_memory[record_write_index] <= record_write_data;
    record_read_data <= record_memory[record_read_index];
  end

  always_ff @(posedge clk) begin
    if (payload_write) payload_memory[payload_write_address] <= payload_write_data;
    payload_data <= payload_memory[payload_address];
  end

  always_ff @(posedge clk) begin
    if (tail_write) tail_memory[tail_write_node] <= tail_write_data;
    tail_read_data <= tail_memory[tail_read_node];
  end

  // Clear every tail after reset
  logic        sweep_active;
  logic [12:0] sweep_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_count  <= '0;
    end else if (sweep_active) begin
      sweep_count <= sweep_count + 13'd1;
      if (sweep_count == 13'd4095) sweep_active <= 1'b0;
    end
  end

  // Lowest free record, searched in groups of eight and registered. The index is used
  // only in the idle intake state, at least two cycles after the previous take, so the
  // registered search always includes that take; frees only add to it.
  logic       free_found;
  logic [6:0] free_index;
  logic [15:0]     group_free;
  logic [15:0][2:0] group_first;
  logic [3:0]      quad_free;
  logic [3:0][1:0] quad_first;
  logic [1:0]      quad_pick;
  logic [3:0]      group_pick;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_free[g]  = !(&in_use[8*g +: 8]);
      group_first[g] = '0;
      for (int i = 7; i >= 0; i--)
        if (!in_use[8*g + i]) group_first[g] = 3'(i);
    end

    for (int q = 0; q < 4; q++) begin
      quad_free[q]  = |group_free[4*q +: 4];
      quad_first[q] = '0;
      for (int i = 3; i >= 0; i--)
        if (group_free[4*q + i]) quad_first[q] = 2'(i);
    end

    quad_pick = '0;
    for (int q = 3; q >= 0; q--)
      if (quad_free[q]) quad_pick = 2'(q);
    group_pick = {quad_pick, quad_first[quad_pick]};
  end

  always_ff @(posedge clk) begin
    free_found <= |quad_free;
    free_index <= {group_pick, group_first[group_pick]};
  end

`ifndef SYNTHESIS
  // Check that the registered index never names a record in use
  always_ff @(posedge clk)
    if (!reset && record_valid && record_ready && in_use[free_index])
      $fatal(1, "stall queue: record %0d taken while in use", free_index);
`endif

  // ---------------------------------------------------------------------------
  // Intake: a record is stored, a write's payload is copied and its classifier slot
  // freed, and the record is appended to its node's list.

  typedef enum logic [2:0] { IN_IDLE, IN_COPY, IN_FREE, IN_TAIL, IN_LINK, IN_CLOSE } intake_state_t;

  typedef enum logic [2:0] { EX_IDLE, EX_TAIL, EX_HEAD, EX_RECORD, EX_READY } examine_state_t;

  intake_state_t  intake_state;
  examine_state_t examine_state;

  logic        intake_take;
  logic [6:0]  intake_index;
  logic [11:0] intake_node;
  logic [5:0]  intake_slot;
  logic [4:0]  copy_issued;
  logic [4:0]  copy_stored;
  logic        copy_pending;
  logic        copy_issue;
  logic        intake_filled;

  assign record_ready = !reset && !sweep_active && intake_state == IN_IDLE && examine_state == EX_IDLE
                        && free_found;
  assign intake_take  = record_valid && record_ready;
  assign idle         = intake_state == IN_IDLE;

  // A slot is read only once the classifier has written its last word, which can be
  // after the slice has stalled the write.
  assign copy_request = intake_state == IN_COPY && !copy_issued[4] && intake_filled;
  assign copy_address = {intake_slot[4:0], copy_issued[3:0]};
  assign copy_issue   = copy_request && copy_grant;

  assign copy_free_valid = intake_state == IN_FREE;
  assign copy_free_slot  = intake_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      intake_state  <= IN_IDLE;
      copy_pending  <= 1'b0;
      intake_filled <= 1'b0;
    end else begin
      copy_pending  <= copy_issue;
      intake_filled <= intake_state == IN_COPY && slot_filled[intake_slot];
      unique case (intake_state)
        IN_IDLE: begin
          if (intake_take) begin
            intake_index <= free_index;
            intake_node  <= record_node;
            intake_slot  <= record_slot;
            copy_issued  <= '0;
            copy_stored  <= '0;
            intake_state <= record_kind == KIND_WRITE ? IN_COPY : IN_TAIL;
          end
        end
        IN_COPY: begin
          if (copy_issue) copy_issued <= copy_issued + 5'd1;
          if (copy_pending) begin
            copy_stored <= copy_stored + 5'd1;
            if (copy_stored == 5'd15) intake_state <= IN_FREE;
          end
        end
        IN_FREE: if (copy_free_grant) intake_state <= IN_TAIL;
        IN_TAIL:  intake_state <= IN_LINK;
        IN_LINK:  intake_state <= tail_read_data.valid ? IN_CLOSE : IN_IDLE;
        IN_CLOSE: intake_state <= IN_IDLE;
        default: intake_state <= IN_IDLE;
      endcase
    end
  end

  // store the payload word read in the previous cycle
  assign payload_write         = copy_pending;
  assign payload_write_address = {intake_index, copy_stored[3:0]};
  assign payload_write_data    = copy_data[intake_slot[5]];

  assign record_write       = intake_take;
  assign record_write_index = free_index;
  assign record_write_data  = {record_kind, record_requester, record_seq, record_line, record_tag};

  // ---------------------------------------------------------------------------
  // Examination: the head of the node's list is presented, and each pop moves to its
  // successor. The slice holds the line and offers no record meanwhile, and the intake
  // takes none, so the list changes only by these pops.

  logic [11:0] examine_held_node;
  logic [6:0]  examine_tail;
  logic [6:0]  examine_head;
  logic        examine_empty;
  logic        pop_last;

  assign pop_last = examine_head == examine_tail;

  always_ff @(posedge clk) begin
    if (reset) begin
      examine_state <= EX_IDLE;
    end else if (examine_end) begin
      examine_state <= EX_IDLE;
    end else begin
      unique case (examine_state)
        EX_IDLE: begin
          if (examine_start) begin
            examine_held_node <= examine_node;
            examine_state     <= EX_TAIL;
          end
        end
        EX_TAIL: begin
          examine_tail  <= tail_read_data.index;
          examine_empty <= !tail_read_data.valid;
          examine_state <= tail_read_data.valid ? EX_HEAD : EX_READY;
        end
        EX_HEAD: begin
          examine_head  <= successor[examine_tail];
          examine_state <= EX_RECORD;
        end
        EX_RECORD: examine_state <= EX_READY;
        EX_READY: begin
          if (head_pop) begin
            if (pop_last) begin
              examine_empty <= 1'b1;
            end else begin
              examine_head  <= successor[examine_head];
              examine_state <= EX_RECORD;
            end
          end
        end
        default: examine_state <= EX_IDLE;
      endcase
    end
  end

  // The head record is read again every cycle, so its word stays on the outputs. It is
  // read only from the registered head, and the head only from the registered tail,
  // because the block RAM's tail word and the successor lookup in one cycle did not meet
  // core_clk in the full device; EX_RECORD reads the record in time.
  assign record_read_index = examine_head;

  assign head_ready     = examine_state == EX_READY;
  assign head_empty     = examine_empty;
  assign head_last      = pop_last;
  assign head_kind      = record_read_data.kind;
  assign head_requester = record_read_data.requester;
  assign head_seq       = record_read_data.seq;
  assign head_line      = record_read_data.line;
  assign head_tag       = record_read_data.tag;
  assign head_index     = examine_head;

  // ---------------------------------------------------------------------------
  // List updates. An append reads the tail of its node in IN_TAIL, points the old tail
  // at the record in IN_LINK and the record at the old head in IN_CLOSE, so that the
  // successor links have one write port and fit in LUT RAM. A pop of the last record
  // clears the tail, and any other pop links the tail to the popped record's successor.

  logic pop_now;

  assign pop_now        = examine_state == EX_READY && head_pop && !examine_empty;
  assign tail_read_node = examine_state == EX_IDLE && examine_start ? examine_node
                          : intake_state == IN_TAIL ? intake_node : examine_held_node;

  always_comb begin
    tail_write      = 1'b0;
    tail_write_node = intake_node;
    tail_write_data = {1'b1, intake_index};
    if (sweep_active) begin
      tail_write      = 1'b1;
      tail_write_node = sweep_count[11:0];
      tail_write_data = '0;
    end else if (intake_state == IN_LINK) begin
      tail_write = 1'b1;
    end else if (pop_now && pop_last) begin
      tail_write      = 1'b1;
      tail_write_node = examine_held_node;
      tail_write_data = '0;
    end
  end

  logic       successor_write;
  logic [6:0] successor_index;
  logic [6:0] successor_data;
  logic [6:0] intake_head;

  always_comb begin
    successor_write = 1'b1;
    successor_index  = intake_index;
    successor_data   = intake_index;
    if (intake_state == IN_LINK) begin
      if (tail_read_data.valid) successor_index = tail_read_data.index;
    end else if (intake_state == IN_CLOSE) begin
      successor_data = intake_head;
    end else if (pop_now && !pop_last) begin
      successor_index = examine_tail;
      successor_data  = successor[examine_head];
    end else begin
      successor_write = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (successor_write) successor[successor_index] <= successor_data;
    if (intake_state == IN_LINK) intake_head <= successor[tail_read_data.index];
  end

  // Records in use. A read or flush frees its record when it is popped, a write when
  // the port transmitter has read its payload. Register both frees before the count, which
  // keeps the record RAM's unregistered output and the transmitter's flag off its adder. A
  // record then stays in use one cycle longer.
  logic       pop_free, payload_free;
  logic [6:0] pop_free_index, payload_free_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      pop_free     <= 1'b0;
      payload_free <= 1'b0;
    end else begin
      pop_free     <= pop_now && record_read_data.kind != KIND_WRITE;
      payload_free <= payload_free_valid;
    end
    pop_free_index    <= examine_head;
    payload_free_slot <= payload_free_index;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_use     <= '0;
      free_count <= 8'(RECORDS);
    end else begin
      if (intake_take)  in_use[free_index] <= 1'b1;
      if (pop_free)     in_use[pop_free_index] <= 1'b0;
      if (payload_free) in_use[payload_free_slot] <= 1'b0;
      free_count <= free_count - 8'(intake_take) + 8'(pop_free) + 8'(payload_free);
    end
  end

endmodule
