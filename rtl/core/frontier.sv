// Requester frontier
module frontier
  import bridge_pkg::*;
#(
  parameter logic LINK = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             counter_reset,
  input  logic [1:0]       epoch,
  input  logic             tables_ready,

  // freed writes from tracker slices 0 and 1
  input  logic [1:0]       done_valid,
  output logic [1:0]       done_ready,
  input  logic [1:0][5:0]  done_requester,
  input  logic [1:0][15:0] done_seq,

  // fences and frontier settings from the classifier
  input  logic             fence_valid,
  output logic             fence_ready,
  input  logic             fence_set,
  input  logic [4:0]       fence_requester,
  input  logic [15:0]      fence_seq,

  // window query from the classifier
  input  logic [4:0]       query_requester,
  input  logic [15:0]      query_seq,
  output logic             query_in_window,
  output logic             query_set,

  // FENCE_DONE and EPOCH messages to the response router
  output logic             msg_valid,
  input  logic             msg_ready,
  output logic [31:0]      msg_data,
  output logic             msg_last,

  output logic [1:0]       write_return,
  output logic             fence_return,

  output logic [31:0]      count_dones,
  output logic [31:0]      count_stale_dones,
  output logic [31:0]      count_fences_done,
  output logic [31:0]      count_frontier_sets
);

  localparam int FENCES = 16;

  typedef enum logic [2:0] {
    S_IDLE,
    S_LATCH,
    S_UPDATE,
    S_STORE,
    S_CLEAR
  } state_t;

  // Per-requester state
  logic [15:0] frontier_value [32];
  logic [31:0] frontier_set;

  // Window bitmaps, bit seq[9:0] of word {requester, seq[9:5]}
  logic [31:0] bitmap [1024];
  logic [9:0]  bitmap_read_address;
  logic [31:0] bitmap_read_data;
  logic        bitmap_write;
  logic [9:0]  bitmap_write_address;
  logic [31:0] bitmap_write_data;

  always_ff @(posedge clk) begin
    if (bitmap_write) bitmap[bitmap_write_address] <= bitmap_write_data;
    bitmap_read_data <= bitmap[bitmap_read_address];
  end

  // Answer window queries
  logic [15:0] query_distance;

  assign query_distance  = query_seq - frontier_value[query_requester];
  assign query_in_window = query_distance < 16'(WINDOW);
  assign query_set       = frontier_set[query_requester];

  // Choose the next operation
  state_t      state;
  logic        idle;
  logic        take_set;
  logic [1:0]  done_owned;
  logic        done_pick;
  logic        done_turn;
  logic        take_done;
  logic [4:0]  pick_requester;
  logic [15:0] pick_seq;
  logic [15:0] pick_frontier;

  assign idle     = !rst && state == S_IDLE;
  assign take_set = idle && fence_valid && fence_set;

  // Hold one freed write of each slice, so that the slice's done queue and the choice
  // below never meet in one cycle across the die. The ready depends only on the held flag
  // and the link bit, which bridge_core already decodes beside the slice. An operation
  // takes at least four cycles, so the register is refilled before the next take.
  logic [1:0]       held_valid;
  logic [1:0][5:0]  held_requester;
  logic [1:0][15:0] held_seq;
  logic [1:0]       held_take;

  for (genvar p = 0; p < 2; p++) begin : g_held
    assign done_ready[p] = !rst && !held_valid[p] && done_requester[p][5] == LINK;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst)                                 held_valid[p] <= 1'b0;
      else if (done_valid[p] && done_ready[p]) held_valid[p] <= 1'b1;
      else if (held_take[p])                   held_valid[p] <= 1'b0;
      if (done_ready[p]) begin
        held_requester[p] <= done_requester[p];
        held_seq[p]       <= done_seq[p];
      end
    end
  end

  assign done_owned[0] = held_valid[0];
  assign done_owned[1] = held_valid[1];
  assign done_pick     = done_owned[1] && (!done_owned[0] || done_turn);
  assign take_done     = idle && !take_set && |done_owned;

  assign held_take[0] = take_done && !done_pick;
  assign held_take[1] = take_done && done_pick;

  assign pick_requester = held_requester[done_pick][4:0];
  assign pick_seq       = held_seq[done_pick];
  assign pick_frontier  = frontier_value[pick_requester];

  // Operation registers
  logic [4:0]  op_requester;
  logic [4:0]  op_word;
  logic [15:0] op_seq;
  logic        op_is_done;
  logic        op_in_window;
  logic        op_at_frontier;
  logic [15:0] op_frontier;
  logic [31:0] word_data;
  logic [31:0] bit_mask;
  logic [31:0] low_mask;

  // Advance over the run of set bits that starts at the frontier
  logic [31:0] marked;
  logic [31:0] covered;
  logic [3:0]  group_full;
  logic [2:0]  group_first [4];
  logic [3:0]  group_open;
  logic [31:0] run;
  logic [31:0] advanced;
  logic [4:0]  run_end;
  logic        continue_run;
  logic [15:0] next_frontier;
  logic [10:0] op_next_word;
  logic        store_frontier;
  logic        store_continue;

  // Search byte groups first and then across them, to keep the logic shallow
  always_comb begin
    marked  = word_data | bit_mask;
    covered = marked | low_mask;

    for (int g = 0; g < 4; g++) begin
      logic prefix;
      group_full[g]  = &covered[8*g +: 8];
      group_first[g] = '0;
      for (int i = 7; i >= 0; i--)
        if (!covered[8*g + i]) group_first[g] = 3'(i);
      group_open[g] = op_at_frontier;
      for (int h = 0; h < g; h++)
        group_open[g] = group_open[g] && group_full[h];
      prefix = 1'b1;
      for (int i = 0; i < 8; i++) begin
        prefix       = prefix && covered[8*g + i];
        run[8*g + i]   = group_open[g] && prefix;
      end
    end

    advanced = run & ~low_mask;

    if (!group_full[0])      run_end = {2'd0, group_first[0]};
    else if (!group_full[1]) run_end = {2'd1, group_first[1]};
    else if (!group_full[2]) run_end = {2'd2, group_first[2]};
    else                     run_end = {2'd3, group_first[3]};

    continue_run  = op_at_frontier && &group_full;
    next_frontier = continue_run ? {op_next_word, 5'd0} : {op_frontier[15:5], run_end};
  end

  // RAM ports
  logic [4:0] clear_index;

  assign bitmap_read_address = state == S_UPDATE ? {op_requester, op_word + 5'd1} :
                               state == S_STORE  ? {op_requester, op_word}
                                                 : {pick_requester, pick_seq[9:5]};
  assign bitmap_write         = (state == S_UPDATE && op_in_window) || state == S_CLEAR;
  assign bitmap_write_address = state == S_CLEAR ? {op_requester, clear_index} : {op_requester, op_word};
  assign bitmap_write_data    = state == S_CLEAR ? 32'd0 : marked & ~advanced;

  // Sequencer
  always_ff @(posedge clk) begin
    write_return <= '0;

    if (rst) begin
      state        <= S_IDLE;
      done_turn    <= 1'b0;
      frontier_set <= '0;
    end else begin
      unique case (state)
        S_IDLE: begin
          if (take_set) begin
            frontier_value[fence_requester] <= fence_seq;
            frontier_set[fence_requester]   <= 1'b1;
            op_requester <= fence_requester;
            clear_index  <= '0;
            state        <= S_CLEAR;
          end else if (take_done) begin
            done_turn    <= !done_pick;
            write_return <= held_take;
            op_requester <= pick_requester;
            op_word      <= pick_seq[9:5];
            op_seq       <= pick_seq;
            op_is_done   <= 1'b1;
            op_frontier  <= pick_frontier;
            state        <= S_LATCH;
          end
        end

        S_LATCH: state <= S_UPDATE;

        S_UPDATE: begin
          store_frontier <= op_in_window && op_at_frontier;
          store_continue <= op_in_window && continue_run;
          op_frontier    <= next_frontier;
          op_word        <= op_word + 5'd1;
          op_is_done     <= 1'b0;
          state          <= S_STORE;
        end

        // Write the new frontier a cycle after it is found, because the search and the
        // distributed RAM are far apart. No operation reads the RAM meanwhile.
        S_STORE: begin
          if (store_frontier) frontier_value[op_requester] <= op_frontier;
          state <= store_continue ? S_LATCH : S_IDLE;
        end

        S_CLEAR: begin
          clear_index <= clear_index + 5'd1;
          if (clear_index == 5'd31) state <= S_IDLE;
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // Register the word, the masks and the window check for the update
  always_ff @(posedge clk) begin
    if (state == S_LATCH) begin
      word_data      <= bitmap_read_data;
      bit_mask       <= op_is_done ? 32'd1 << op_seq[4:0] : 32'd0;
      low_mask       <= (32'd1 << op_frontier[4:0]) - 32'd1;
      op_next_word   <= op_frontier[15:5] + 11'd1;
      op_in_window   <= !op_is_done ||
                        (frontier_set[op_requester] && 16'(op_seq - op_frontier) < 16'(WINDOW));
      op_at_frontier <= !op_is_done || op_seq[9:5] == op_frontier[9:5];
    end
  end

  // Pending fences
  logic [FENCES-1:0] fence_pending;
  logic [4:0]        fence_table_requester [FENCES];
  logic [15:0]       fence_table_seq       [FENCES];
  logic [3:0]        fence_free_index;
  logic              fence_table_full;
  logic              fence_insert;

  always_comb begin
    fence_table_full = &fence_pending;
    fence_free_index = '0;
    for (int i = FENCES - 1; i >= 0; i--)
      if (!fence_pending[i]) fence_free_index = 4'(i);
  end

  assign fence_ready  = fence_set ? take_set : !rst && !fence_table_full;
  assign fence_insert = fence_valid && !fence_set && fence_ready;

  // Scan one pending fence a cycle, check it against its frontier, then answer it
  logic [3:0]  scan_index;
  logic        check_valid;
  logic [3:0]  check_index;
  logic [4:0]  check_requester;
  logic [15:0] check_seq;
  logic [15:0] check_frontier;
  logic [15:0] check_distance;
  logic        check_done;
  logic        answer_valid;
  logic [3:0]  answer_index;
  logic [4:0]  answer_requester;
  logic [15:0] answer_seq;
  logic [15:0] answer_frontier;

  assign check_frontier = frontier_value[check_requester];
  assign check_distance = check_frontier - check_seq;
  assign check_done     = check_valid && frontier_set[check_requester] && check_distance < 16'h8000;

  // Message output
  logic        msg_busy;
  logic [1:0]  msg_word_index;
  logic [31:0] msg_word0;
  logic [31:0] msg_word1;
  logic        msg_is_epoch;
  logic        epoch_pending;
  logic        complete;

  assign complete = answer_valid && !msg_busy && !epoch_pending;

  always_ff @(posedge clk) begin
    fence_return <= 1'b0;

    if (rst) begin
      fence_pending <= '0;
      scan_index    <= '0;
      check_valid   <= 1'b0;
      answer_valid  <= 1'b0;
    end else begin
      scan_index      <= scan_index + 4'd1;
      check_valid     <= fence_pending[scan_index];
      check_index     <= scan_index;
      check_requester <= fence_table_requester[scan_index];
      check_seq       <= fence_table_seq[scan_index];

      answer_valid     <= check_done;
      answer_index     <= check_index;
      answer_requester <= check_requester;
      answer_seq       <= check_seq;
      answer_frontier  <= check_frontier;

      if (fence_insert) begin
        fence_pending[fence_free_index]         <= 1'b1;
        fence_table_requester[fence_free_index] <= fence_requester;
        fence_table_seq[fence_free_index]       <= fence_seq;
      end

      if (complete) begin
        fence_pending[answer_index] <= 1'b0;
        fence_return                <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      msg_busy       <= 1'b0;
      msg_word_index <= '0;
      epoch_pending  <= 1'b1;
    end else if (msg_busy) begin
      if (msg_ready) begin
        msg_word_index <= msg_word_index + 2'd1;
        if (msg_word_index == 2'd2) begin
          msg_busy       <= 1'b0;
          msg_word_index <= '0;
        end
      end
    end else if (epoch_pending && tables_ready) begin
      msg_busy      <= 1'b1;
      msg_is_epoch  <= 1'b1;
      epoch_pending <= 1'b0;
      msg_word0     <= {24'd0, 4'd0, MSG_EPOCH};
    end else if (complete) begin
      msg_busy     <= 1'b1;
      msg_is_epoch <= 1'b0;
      msg_word0    <= {answer_seq, 2'b00, LINK, answer_requester, 4'd0, MSG_FENCE_DONE};
      msg_word1    <= {16'd0, answer_frontier};
    end
  end

  // Read the epoch as its word leaves, two or more cycles after reset ends, because
  // the epoch input advances in the first cycle after a core reset.
  assign msg_valid = msg_busy;
  assign msg_last  = msg_word_index == 2'd2;
  assign msg_data  = msg_word_index == 2'd0 ? msg_word0 :
                     msg_word_index == 2'd2 ? 32'd0 :
                     msg_is_epoch           ? {30'd0, epoch} : msg_word1;

  // Counters, one cycle behind their events
  logic event_done;
  logic event_stale;
  logic event_fence_done;
  logic event_set;

  always_ff @(posedge clk) begin
    event_done       <= state == S_UPDATE && op_is_done && op_in_window;
    event_stale      <= state == S_UPDATE && op_is_done && !op_in_window;
    event_fence_done <= complete;
    event_set        <= take_set;

    if (counter_reset) begin
      count_dones         <= '0;
      count_stale_dones   <= '0;
      count_fences_done   <= '0;
      count_frontier_sets <= '0;
    end else if (!rst) begin
      count_dones         <= count_dones + 32'(event_done);
      count_stale_dones   <= count_stale_dones + 32'(event_stale);
      count_fences_done   <= count_fences_done + 32'(event_fence_done);
      count_frontier_sets <= count_frontier_sets + 32'(event_set);
    end
  end

endmodule
