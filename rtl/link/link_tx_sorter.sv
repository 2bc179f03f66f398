// Fabric transmit queues in strict priority
module link_tx_sorter (
  input  logic        clk,
  input  logic        reset,

  input  logic [9:0]  read_frames,
  output logic [8:0]  read_addr,
  input  logic [35:0] read_data,
  output logic [9:0]  read_free_count,

  output logic        source_ready,
  output logic        source_pool,
  input  logic        source_active,
  input  logic [4:0]  source_word,
  output logic [31:0] source_data,
  input  logic        source_done,

  output logic [1:0]  queue_nonempty
);

  import bridge_pkg::*;
  import link_base_pkg::*;

  // Queue 0 released reads and flushes, 1 writes and resends; 512 words in one RAM. New reads
  // and flushes take the read crossing, and any that still come this way join queue 0.
  localparam logic [4:0] SHORT_SLOTS = 5'd16;
  localparam logic [4:0] LONG_SLOTS  = 5'd12;

  function automatic logic [8:0] slot_addr(input logic queue, input logic [3:0] slot,
                                           input logic [4:0] word);
    if (queue) return {slot + 4'd4, word};
    return {3'b000, slot, word[1:0]};
  endfunction

  logic [1:0][3:0] head, tail;
  logic [1:0][4:0] count;
  logic [11:0]     long_pool;

  // Sorting: look at word 0, wait for room, then copy the frame
  typedef enum logic [1:0] {IDLE, PEEK, DECIDE, COPY} sort_state_t;
  sort_state_t state;
  logic [8:0]  base;
  logic [9:0]  taken;
  logic [1:0]  peek_wait;
  logic [4:0]  copy_index, copy_last;
  logic        target;
  logic        target_pool;
  logic        room, frames_waiting, frames_parity, waiting, copy_end;
  logic        queue_of_frame, target_next, finished;
  logic [1:0][4:0] count_next;
  logic [1:0]      room_next;
  logic [9:0]  taken_next;

  assign queue_of_frame = is_long(read_data[3:0]) || read_data[35];
  assign read_addr = base + 9'(copy_index);

  // Decide the next state from flags registered a cycle ahead, so the state loop stays local.
  // The waiting flag alone sees a new frame a cycle late, which changes the order in which
  // reads leave, so a change of the count's lowest bit covers that cycle. The count steps at
  // most once a cycle, because a frame takes three core cycles or more to write.
  assign finished    = state == COPY && copy_end;
  assign taken_next  = taken + 10'(finished);
  assign target_next = state == PEEK && peek_wait == 2'd1 ? queue_of_frame : target;

  assign waiting = frames_waiting || read_frames[0] != frames_parity;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      frames_waiting <= 1'b0;
      frames_parity  <= 1'b0;
      room           <= 1'b0;
    end else begin
      frames_waiting <= read_frames != taken_next;
      frames_parity  <= read_frames[0];
      room           <= target_next ? room_next[1] : room_next[0];
    end
  end

  logic            selected, active;
  logic [3:0]      active_slot;
  logic [8:0]      source_addr;
  logic [1:0]      emptied;
  logic [1:0]      arrive_valid, arrive_last;
  logic [1:0][8:0] arrive_addr;
  logic [1:0]      arrive_queue;
  logic [1:0]      arrive_pool;
  logic [1:0]      filled;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state       <= IDLE;
      base        <= '0;
      taken       <= '0;
      peek_wait   <= '0;
      copy_index  <= '0;
      copy_last   <= '0;
      target      <= 1'b0;
      target_pool <= 1'b0;
      copy_end    <= 1'b0;
    end else begin
      copy_end <= 1'b0;
      case (state)
        IDLE: begin
          copy_index <= '0;
          if (waiting) begin
            state     <= PEEK;
            peek_wait <= '0;
          end
        end
        PEEK: begin
          peek_wait <= peek_wait + 1'b1;
          if (peek_wait == 2'd1) begin
            state       <= DECIDE;
            target      <= queue_of_frame;
            target_pool <= read_data[3:0] == MSG_WRITE;
            copy_last   <= is_long(read_data[3:0]) ? 5'(LONG_WORDS - 1) : 5'(SHORT_WORDS - 1);
          end
        end
        DECIDE: begin
          if (room) state <= COPY;
        end
        default: begin
          copy_index <= copy_index + 1'b1;
          copy_end   <= copy_index + 1'b1 == copy_last;
          if (copy_end) begin
            state      <= IDLE;
            base       <= base + 9'(copy_last) + 1'b1;
            taken      <= taken + 1'b1;
            copy_index <= '0;
            copy_end   <= 1'b0;
          end
        end
      endcase
    end
  end

  // Copied words land two cycles after their read
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      arrive_valid <= '0;
      arrive_last  <= '0;
      arrive_addr  <= '0;
      arrive_queue <= '0;
      arrive_pool  <= '0;
    end else begin
      arrive_valid[0] <= state == COPY;
      arrive_last[0]  <= copy_end;
      arrive_addr[0]  <= slot_addr(target, tail[target], copy_index);
      arrive_queue[0] <= target;
      arrive_pool[0]  <= target_pool;
      arrive_valid[1] <= arrive_valid[0];
      arrive_last[1]  <= arrive_last[0];
      arrive_addr[1]  <= arrive_addr[0];
      arrive_queue[1] <= arrive_queue[0];
      arrive_pool[1]  <= arrive_pool[0];
    end
  end

  assign read_free_count = 10'(arrive_valid[1]);

  always_comb begin
    filled = '0;
    if (arrive_valid[1] && arrive_last[1]) filled[arrive_queue[1]] = 1'b1;
  end

  ram_registered #(.WIDTH(32), .ADDR_WIDTH(9)) queues (
    .write_clk(clk), .write_enable(arrive_valid[1]), .write_addr(arrive_addr[1]),
    .write_data(read_data[31:0]),
    .read_clk(clk), .read_addr(source_addr), .read_data(source_data)
  );

  // Sending: released reads and flushes go first, writes and resends only when none waits
  // The offer (ready, pool, queue, slot) is one registered snapshot. It lags the counts by a
  // cycle, and the sender holds its pick for two cycles after each frame it takes.
  logic [3:0] selected_head;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      selected      <= 1'b1;
      selected_head <= '0;
      source_ready  <= 1'b0;
      source_pool   <= 1'b0;
    end else begin
      source_ready <= count != '0;
      if (count[0] != '0) begin
        selected      <= 1'b0;
        selected_head <= head[0];
        source_pool   <= 1'b0;
      end else begin
        selected      <= 1'b1;
        selected_head <= head[1];
        source_pool   <= long_pool[head[1]];
      end
    end
  end

  assign source_addr  = source_active ? slot_addr(active, active_slot, source_word)
                                      : slot_addr(selected, selected_head, source_word);

  // Free the sent frame's slot. source_done comes from a register in the sender, so the
  // count still changes two cycles after the last column.
  always_comb begin
    emptied = '0;
    if (source_done) emptied[active] = 1'b1;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      head        <= '0;
      tail        <= '0;
      count       <= '0;
      long_pool   <= '0;
      active      <= '0;
      active_slot <= '0;
    end else begin
      // Follow the offer while the sender is idle, so that a frame starts on the one it took
      if (!source_active) begin
        active      <= selected;
        active_slot <= selected_head;
      end
      for (int q = 0; q < 2; q++) begin
        count[q] <= count_next[q];
        if (filled[q]) begin
          tail[q] <= (q == 1 && tail[q] == 4'(LONG_SLOTS - 1)) ? '0 : tail[q] + 1'b1;
        end
        if (emptied[q]) begin
          head[q] <= (q == 1 && head[q] == 4'(LONG_SLOTS - 1)) ? '0 : head[q] + 1'b1;
        end
      end
      if (filled[1]) long_pool[tail[1]] <= arrive_pool[1];
    end
  end

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      count_next[q]     = count[q] + 5'(filled[q]) - 5'(emptied[q]);
      queue_nonempty[q] = count[q] != '0;
    end
  end

  // Compare the count with the slot limit before the step, so that the sent frame's free
  // reaches the room flag through a select rather than the adder
  logic [1:0][4:0] slots;

  assign slots = {LONG_SLOTS, SHORT_SLOTS};

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      if (filled[q] && !emptied[q])      room_next[q] = count[q] < slots[q] - 5'd1;
      else if (emptied[q] && !filled[q]) room_next[q] = count[q] <= slots[q];
      else                               room_next[q] = count[q] < slots[q];
    end
  end

endmodule
