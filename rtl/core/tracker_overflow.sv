// Overflow list of lines from full buckets
module tracker_overflow #(
  parameter  int SLOTS = 16,
  localparam int COUNT = $clog2(SLOTS + 1)
) (
  input  logic             clk,
  input  logic             reset,

  // probes at issue, answered in the next cycle: the line of a new request, the line
  // of a held request and a node
  input  logic [39:0]      search_line,
  output logic             line_hit,
  output logic [11:0]      line_node,
  input  logic [39:0]      held_line,
  output logic             held_hit,
  output logic [11:0]      held_node,
  input  logic [11:0]      search_node,
  output logic             node_hit,
  output logic [39:0]      node_line,

  // whether the slot taken for reinsertion is still on the list, and the end of
  // that reinsertion at the commit stage
  output logic             taken_held,
  input  logic             taken_done,

  // commit stage C5: the slots that a removal or mark at C6 applies to
  input  logic [11:0]      commit_node,
  input  logic [10:0]      commit_bucket,

  // commit stage C5 updates, at most one of add, remove and mark in a cycle
  input  logic             add,
  input  logic [39:0]      add_line,
  input  logic [11:0]      add_node,
  input  logic [10:0]      add_bucket,
  input  logic             remove,
  input  logic             mark,

  // oldest line waiting to go back into its bucket
  output logic             candidate_valid,
  output logic             candidate_free,
  output logic [11:0]      candidate_node,
  output logic [39:0]      candidate_line,
  output logic [10:0]      candidate_bucket,
  input  logic             candidate_take,

  output logic [COUNT-1:0] count
);

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_pending;
  logic [39:0]      slot_line   [SLOTS];
  logic [11:0]      slot_node   [SLOTS];
  logic [10:0]      slot_bucket [SLOTS];

  // older[i][j] is set when slot i was filled before slot j
  logic [SLOTS-1:0] older [SLOTS];

  // searches
  logic [SLOTS-1:0] line_match;
  logic [SLOTS-1:0] held_match;
  logic [SLOTS-1:0] node_match;
  logic [SLOTS-1:0] line_found;
  logic [SLOTS-1:0] held_found;
  logic [SLOTS-1:0] node_found;
  logic [SLOTS-1:0] commit_node_match;
  logic [SLOTS-1:0] commit_bucket_match;
  logic [SLOTS-1:0] remove_slots;
  logic [SLOTS-1:0] mark_slots;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      line_match[i]          = slot_valid[i] && slot_line[i] == search_line;
      held_match[i]          = slot_valid[i] && slot_line[i] == held_line;
      node_match[i]          = slot_valid[i] && slot_node[i] == search_node;
      commit_node_match[i]   = slot_valid[i] && slot_node[i] == commit_node;
      commit_bucket_match[i] = slot_valid[i] && slot_bucket[i] == commit_bucket;
    end
  end

  // A search at issue is answered one cycle later. Only operations on the bucket
  // searched could change the slots of that bucket in between, and they make the
  // issue stage refuse the operation.
  always_ff @(posedge clk) begin
    line_found <= line_match;
    held_found <= held_match;
    node_found <= node_match;
  end

  always_comb begin
    line_node = '0;
    held_node = '0;
    node_line = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (line_found[i]) line_node |= slot_node[i];
      if (held_found[i]) held_node |= slot_node[i];
      if (node_found[i]) node_line |= slot_line[i];
    end
  end

  assign line_hit   = line_found != '0;
  assign held_hit   = held_found != '0;
  assign node_hit   = node_found != '0;
  // Searches for a commit are registered. Only operations on the same bucket could
  // change their result in between, and those never overlap in the pipeline.
  always_ff @(posedge clk) begin
    remove_slots <= commit_node_match;
    mark_slots   <= commit_bucket_match;
  end


  // Oldest pending slot, registered because reinsertion only uses spare cycles. The
  // slot chosen is offered only while it is still waiting.
  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] oldest_next;
  logic [SLOTS-1:0] oldest;

  always_comb begin
    waiting = slot_valid & slot_pending;
    for (int i = 0; i < SLOTS; i++) oldest_next[i] = waiting[i] && (waiting & ~older[i] & ~(SLOTS'(1) << i)) == '0;
  end

  always_ff @(posedge clk) begin
    if (reset) oldest <= '0;
    else       oldest <= oldest_next;
  end

  always_comb begin
    candidate_node   = '0;
    candidate_line   = '0;
    candidate_bucket = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (oldest[i]) begin
        candidate_node   |= slot_node[i];
        candidate_line   |= slot_line[i];
        candidate_bucket |= slot_bucket[i];
      end
    end
  end

  // The offer is registered too; a slot that stops waiting meanwhile is caught when
  // it is taken, and its reinsertion does nothing.
  always_ff @(posedge clk) begin
    if (reset) candidate_valid <= 1'b0;
    else       candidate_valid <= oldest_next != '0 && !candidate_take;
  end

  // One reinsertion at a time: the slot taken for it is followed until its commit,
  // and a removal of that slot in between makes the reinsertion a no-op.
  logic [SLOTS-1:0] taken_slot;
  logic             taken_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_busy <= 1'b0;
      taken_held <= 1'b0;
    end else if (candidate_take) begin
      taken_slot <= oldest;
      taken_busy <= 1'b1;
      taken_held <= (oldest & waiting & ~(remove ? remove_slots : '0)) != '0;
    end else begin
      if (remove && (remove_slots & taken_slot) != '0) taken_held <= 1'b0;
      if (taken_done)                                  taken_busy <= 1'b0;
    end
  end

  assign candidate_free = !taken_busy;

  // lowest free slot for an addition
  logic [SLOTS-1:0] free_slot;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) free_slot[i] = !slot_valid[i] && (slot_valid & ((SLOTS'(1) << i) - SLOTS'(1))) == ((SLOTS'(1) << i) - SLOTS'(1));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid   <= '0;
      slot_pending <= '0;
      count        <= '0;
    end else begin
      // a freed node of the bucket lets every waiting line of the bucket try again, oldest first
      for (int i = 0; i < SLOTS; i++) begin
        if (candidate_take && oldest[i]) slot_pending[i] <= 1'b0;
        if (mark && mark_slots[i])        slot_pending[i] <= 1'b1;
        if (remove && remove_slots[i])    slot_valid[i]   <= 1'b0;
        if (add && free_slot[i]) begin
          slot_valid[i]   <= 1'b1;
          slot_pending[i] <= 1'b0;
        end
      end
      count <= count + COUNT'(add) - COUNT'(remove && remove_slots != '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (add && free_slot[i]) begin
        slot_line[i]   <= add_line;
        slot_node[i]   <= add_node;
        slot_bucket[i] <= add_bucket;
        older[i]       <= '0;
      end else if (add) begin
        older[i] <= older[i] | free_slot;
      end
    end
  end

endmodule
