// Overflow list of lines from full buckets
module tracker_overflow #(
  parameter  int SLOTS = 8,
  localparam int COUNT = $clog2(SLOTS + 1),
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2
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

  // Keep one order bit for each pair of slots i < j, set when slot i was filled
  // first. The pair (j, i) reads the same bit inverted.
  logic [PAIRS-1:0] order;

  function automatic int pair(input int i, input int j);
    return i * SLOTS - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [SLOTS-1:0] older [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      older[i] = '0;
      for (int j = 0; j < SLOTS; j++) begin
        if (i < j)      older[i][j] = order[pair(i, j)];
        else if (j < i) older[i][j] = !order[pair(j, i)];
      end
    end
  end

  // search every slot
  logic [SLOTS-1:0] line_match;
  logic [SLOTS-1:0] held_match;
  logic [SLOTS-1:0] node_match;
  logic [SLOTS-1:0] commit_node_match;
  logic [SLOTS-1:0] commit_bucket_match;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      line_match[i]          = slot_line[i] == search_line;
      held_match[i]          = slot_line[i] == held_line;
      node_match[i]          = slot_node[i] == search_node;
      commit_node_match[i]   = slot_node[i] == commit_node;
      commit_bucket_match[i] = slot_bucket[i] == commit_bucket;
    end
  end

  // Register the compares and the valid slots apart and combine them after the
  // register. Folding the valid bit into each compare more than doubles its LUTs.
  logic [SLOTS-1:0] searched_valid;
  logic [SLOTS-1:0] line_equal;
  logic [SLOTS-1:0] held_equal;
  logic [SLOTS-1:0] node_equal;
  logic [SLOTS-1:0] commit_node_equal;
  logic [SLOTS-1:0] commit_bucket_equal;

  always_ff @(posedge clk) begin
    searched_valid      <= slot_valid;
    line_equal          <= line_match;
    held_equal          <= held_match;
    node_equal          <= node_match;
    commit_node_equal   <= commit_node_match;
    commit_bucket_equal <= commit_bucket_match;
  end

  // A search at issue is answered one cycle later. Only operations on the bucket
  // searched could change the slots of that bucket in between, and they make the
  // issue stage refuse the operation.
  logic [SLOTS-1:0] line_found;
  logic [SLOTS-1:0] held_found;
  logic [SLOTS-1:0] node_found;

  assign line_found = line_equal & searched_valid;
  assign held_found = held_equal & searched_valid;
  assign node_found = node_equal & searched_valid;

  // Read the answers from copies of the slots in distributed RAM, addressed by the
  // slot found. A one-hot multiplexer from the flip-flops costs several times more.
  // An answer without a hit is not used and can be any slot.
  localparam int INDEX = $clog2(SLOTS);

  function automatic logic [INDEX-1:0] index_of(input logic [SLOTS-1:0] slots);
    logic [INDEX-1:0] index;
    index = '0;
    for (int i = 0; i < SLOTS; i++)
      if (slots[i]) index |= INDEX'(i);
    return index;
  endfunction

  logic [11:0] line_node_copy [SLOTS];
  logic [11:0] held_node_copy [SLOTS];
  logic [39:0] node_line_copy [SLOTS];

  assign line_node = line_node_copy[index_of(line_found)];
  assign held_node = held_node_copy[index_of(held_found)];
  assign node_line = node_line_copy[index_of(node_found)];

  assign line_hit = line_found != '0;
  assign held_hit = held_found != '0;
  assign node_hit = node_found != '0;

  // The searches of a commit at C5 are used at C6. Only operations on the same
  // bucket could change their result in between, and those never overlap in the
  // pipeline.
  logic [SLOTS-1:0] remove_slots;
  logic [SLOTS-1:0] mark_slots;

  assign remove_slots = commit_node_equal & searched_valid;
  assign mark_slots   = commit_bucket_equal & searched_valid;

  // Pick the oldest pending slot. It is registered because reinsertion only uses
  // spare cycles, and the slot chosen is offered only while it is still waiting.
  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] oldest_next;
  logic [SLOTS-1:0] oldest;

  always_comb begin
    waiting = slot_valid & slot_pending;
    for (int i = 0; i < SLOTS; i++) begin
      oldest_next[i] = waiting[i];
      for (int j = 0; j < SLOTS; j++)
        if (j != i && waiting[j] && !older[i][j]) oldest_next[i] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) oldest <= '0;
    else       oldest <= oldest_next;
  end

  logic [INDEX-1:0] oldest_index;
  logic [51:0]      candidate_copy [SLOTS];

  always_ff @(posedge clk) oldest_index <= index_of(oldest_next);

  assign {candidate_node, candidate_line} = candidate_copy[oldest_index];

  // The bucket of a line is its hash, so it is not read out of the slot.
  assign candidate_bucket = bridge_pkg::bucket_of(candidate_line);

  // The offer is registered too, so a slot that stops waiting meanwhile is caught
  // when it is taken, and its reinsertion does nothing.
  always_ff @(posedge clk) begin
    if (reset) candidate_valid <= 1'b0;
    else       candidate_valid <= oldest_next != '0 && !candidate_take;
  end

  // Follow the slot taken for reinsertion until its commit. A removal of that slot
  // in between makes the reinsertion a no-op.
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

  // A freed node of the bucket lets every waiting line of the bucket try again,
  // oldest first.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid   <= '0;
      slot_pending <= '0;
      count        <= '0;
    end else begin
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

  // fill the slot and make it the newest
  logic [INDEX-1:0] free_index;

  assign free_index = index_of(free_slot);

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (add && free_slot[i]) begin
        slot_line[i]   <= add_line;
        slot_node[i]   <= add_node;
        slot_bucket[i] <= add_bucket;
      end
      for (int j = i + 1; j < SLOTS; j++) begin
        if (add && free_slot[i])      order[pair(i, j)] <= 1'b0;
        else if (add && free_slot[j]) order[pair(i, j)] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (add && free_slot != '0) begin
      line_node_copy[free_index] <= add_node;
      held_node_copy[free_index] <= add_node;
      node_line_copy[free_index] <= add_line;
      candidate_copy[free_index] <= {add_node, add_line};
    end
  end

`ifndef SYNTHESIS
  // The reservation keeps a place for every addition, and a candidate's bucket is
  // taken from its line.
  always_ff @(posedge clk)
    if (!reset && add && (free_slot == '0 || add_bucket != bridge_pkg::bucket_of(add_line)))
      $fatal(1, "tracker_overflow: addition to a full list or with a bucket that is not the line's");
`endif

endmodule
