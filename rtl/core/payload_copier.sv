// Write payload copier
module payload_copier #(
  parameter logic LINK = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  // jobs from the decoder, one for every long frame of the lane
  input  logic        job_push,
  input  logic        job_skip,
  input  logic        job_credit,
  input  logic [4:0]  job_slot,
  output logic        job_done,

  input  logic        payload_valid,
  output logic        payload_ready,
  input  logic [63:0] payload_data,
  input  logic        payload_last,

  // slot buffer read port and slot state
  input  logic [8:0]  payload_read_address,
  output logic [31:0] payload_read_data,
  input  logic        slot_free_valid,
  input  logic [5:0]  slot_free_slot,
  output logic [31:0] slot_filled,

  output logic        payload_return
);

  localparam int JOBS = 16;

  // Job queue
  logic [6:0] job_memory [JOBS];
  logic [3:0] job_write_ptr;
  logic [3:0] job_read_ptr;
  logic [4:0] job_count;
  logic       job_start;

  always_ff @(posedge clk)
    if (job_push) job_memory[job_write_ptr] <= {job_skip, job_credit, job_slot};

  // Current job
  logic       active;
  logic       skip;
  logic       credit;
  logic [4:0] slot;
  logic [2:0] word_index;
  logic       pop;

  // Word being written, one 32-bit half a cycle
  logic [63:0] word;
  logic [4:0]  word_slot;
  logic [2:0]  word_index_held;
  logic        word_last;
  logic        held;
  logic        upper;

  // Ask for the next word while the register is empty or is writing its upper half
  assign payload_ready = !rst && active && (skip || !held || upper);
  assign pop           = payload_valid && payload_ready;
  assign job_start     = !active && job_count != 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      active        <= 1'b0;
      job_write_ptr <= '0;
      job_read_ptr  <= '0;
      job_count     <= '0;
    end else begin
      if (job_push) job_write_ptr <= job_write_ptr + 4'd1;
      if (job_start) begin
        active       <= 1'b1;
        job_read_ptr <= job_read_ptr + 4'd1;
        {skip, credit, slot} <= job_memory[job_read_ptr];
        word_index   <= '0;
      end
      if (pop) begin
        word_index <= word_index + 3'd1;
        if (payload_last) active <= 1'b0;
      end
      job_count <= job_count + 5'(job_push) - 5'(job_start);
    end
  end

  // Finish the job at its last word, and return its queue credit unless it was stale
  always_ff @(posedge clk) begin
    if (rst) begin
      job_done       <= 1'b0;
      payload_return <= 1'b0;
    end else begin
      job_done       <= pop && payload_last;
      payload_return <= pop && payload_last && credit;
    end
  end

  // Write both halves of each kept word into the slot buffer
  logic [31:0] slot_memory [512];
  logic        write_last;

  always_ff @(posedge clk) begin
    if (pop && !skip) begin
      word            <= payload_data;
      word_slot       <= slot;
      word_index_held <= word_index;
      word_last       <= payload_last;
    end

    if (rst) begin
      held  <= 1'b0;
      upper <= 1'b0;
    end else begin
      if (pop && !skip) begin
        held  <= 1'b1;
        upper <= 1'b0;
      end else if (held) begin
        held  <= !upper;
        upper <= !upper;
      end
    end
  end

  always_ff @(posedge clk)
    if (held) slot_memory[{word_slot, word_index_held, upper}] <= upper ? word[63:32] : word[31:0];

  always_ff @(posedge clk)
    payload_read_data <= slot_memory[payload_read_address];

  // Mark a slot filled after its last half is written, clear it when the slot is freed
  assign write_last = held && upper && word_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_filled <= '0;
    end else begin
      if (write_last) slot_filled[word_slot] <= 1'b1;
      if (slot_free_valid && slot_free_slot[5] == LINK) slot_filled[slot_free_slot[4:0]] <= 1'b0;
    end
  end

endmodule
