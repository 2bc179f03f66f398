// SRAM burst sequencer
module sram_sequencer #(
  parameter int BURST              = 10,
  parameter int READ_LATENCY       = 5,
  parameter bit WRITE_TO_READ_IDLE = 1'b1,
  parameter bit READ_TO_WRITE_IDLE = 1'b1
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        bridge_reset,

  input  logic [4:0]  command_frames,
  output logic [3:0]  command_read_addr,
  input  logic [13:0] command_read_data,
  output logic [4:0]  command_free_count,

  input  logic [9:0]  data_frames,
  output logic [8:0]  data_read_addr,
  input  logic [71:0] data_read_data,
  output logic [9:0]  data_free_count,

  input  logic [9:0]  read_space,
  input  logic        read_done,

  output logic        capture_valid,
  output logic        capture_last,
  output logic        write_done,

  output logic [19:0] sram_addr,
  output logic [7:0]  sram_bw_n,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld_n,
  output logic        sram_oe_n,
  output logic        sram_cke_n,
  output logic        sram_zz,
  output logic [71:0] dq_code,
  output logic [8:0]  dq_oe
);

  localparam int WORD_WIDTH = $clog2(BURST);

  // A write counts as done once the parts have sampled its last word, even with the largest
  // board delays of the timing budget, so a reset after that point cannot cut it.
  localparam int DONE_DELAY = 7;

  // Positions in the command and write-data FIFOs, in bursts and, for the data, in words. The
  // done counts survive a domain reset, and the fetch counts restart from them, so a burst cut
  // by the reset is issued again.
  logic [4:0]  command_fetched, command_done;
  logic [9:0]  data_issued, data_done;
  logic [8:0]  data_issued_word, data_done_word;
  logic [1:0]  completed;
  logic [4:0]  command_done_next;
  logic [9:0]  data_done_next;
  logic [8:0]  data_done_word_next;

  // Next command
  logic [1:0]  fetch_pending;
  logic        fetch;
  logic        next_valid;
  logic        next_write;
  logic        next_port;
  logic [11:0] next_entry;

  // Burst in progress
  logic                  burst_active;
  logic [WORD_WIDTH-1:0] burst_word;
  logic                  burst_write;
  logic                  burst_port;
  logic [11:0]           burst_entry;
  logic [8:0]            burst_base;
  logic        last_active;
  logic        last_write;
  logic        data_ready;
  logic        read_room;

  logic        turnaround;
  logic        resources;
  logic        start;
  logic        emit;
  logic        emit_write;
  logic        emit_port;
  logic [11:0] emit_entry;
  logic [WORD_WIDTH-1:0] emit_word;
  logic [8:0]  emit_base;
  logic        emit_last;

  logic [1:0]              write_stage;
  logic [19:0]             issue_addr;
  logic [7:0]              issue_bw_n;
  logic                    issue_ce_n;
  logic                    issue_we_n;
  logic                    issue_oe_n;
  logic                    issue_dq_oe;
  logic [71:0]             issue_dq_code;
  logic [DONE_DELAY-1:0]   done_stage;
  logic [READ_LATENCY:0]   capture_stage;
  logic [READ_LATENCY:0]   capture_last_stage;

  // Fetch the next command while a burst runs. The FIFO answers two cycles after the address.
  assign command_read_addr = command_fetched[3:0];
  assign fetch             = !next_valid && fetch_pending == 2'b00 && command_frames != command_fetched;

  // Choose this cycle's word
  assign turnaround = last_active && next_write != last_write &&
                      (next_write ? READ_TO_WRITE_IDLE : WRITE_TO_READ_IDLE);
  assign resources  = next_write ? data_ready : read_room;
  assign start      = !burst_active && next_valid && !turnaround && resources;
  assign emit       = burst_active || start;
  assign emit_write = burst_active ? burst_write : next_write;
  assign emit_port  = burst_active ? burst_port  : next_port;
  assign emit_entry = burst_active ? burst_entry : next_entry;
  assign emit_word  = burst_active ? burst_word  : '0;
  assign emit_base  = burst_active ? burst_base  : data_issued_word;
  assign emit_last  = emit && emit_word == WORD_WIDTH'(BURST - 1);

  // Read the write data so that it reaches dq_code two cycles after the address register. Bursts
  // lie back to back in the FIFO, so a burst's words start anywhere in the 512 words.
  assign data_read_addr = emit_base + 9'(emit_word);

  // Count completions, never in a reset cycle
  assign write_done         = done_stage[DONE_DELAY-1] && !reset;
  assign completed          = 2'(write_done) + 2'(read_done && !reset);
  assign command_done_next  = command_done + 5'(completed);
  assign data_done_next      = data_done + 10'(write_done);
  assign data_done_word_next = data_done_word + (write_done ? 9'(BURST) : 9'd0);
  assign command_free_count  = 5'(completed);
  assign data_free_count     = write_done ? 10'(BURST) : 10'd0;

  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      command_done   <= '0;
      data_done      <= '0;
      data_done_word <= '0;
    end else begin
      command_done   <= command_done_next;
      data_done      <= data_done_next;
      data_done_word <= data_done_word_next;
    end
  end

  // Command fetch
  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      command_fetched <= '0;
      fetch_pending   <= '0;
      next_valid      <= 1'b0;
      next_write      <= 1'b0;
      next_port       <= 1'b0;
      next_entry      <= '0;
    end else if (reset) begin
      command_fetched <= command_done_next;
      fetch_pending   <= '0;
      next_valid      <= 1'b0;
    end else begin
      fetch_pending <= {fetch_pending[0], fetch};
      if (fetch) command_fetched <= command_fetched + 1'b1;
      if (fetch_pending[1]) begin
        next_valid <= 1'b1;
        {next_write, next_port, next_entry} <= command_read_data;
      end else if (start) begin
        next_valid <= 1'b0;
      end
    end
  end

  // Burst engine
  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      data_issued      <= '0;
      data_issued_word <= '0;
      burst_active     <= 1'b0;
      burst_word       <= '0;
      burst_write      <= 1'b0;
      burst_port       <= 1'b0;
      burst_entry      <= '0;
      burst_base       <= '0;
      last_active      <= 1'b0;
      last_write       <= 1'b0;
    end else if (reset) begin
      data_issued      <= data_done_next;
      data_issued_word <= data_done_word_next;
      burst_active     <= 1'b0;
      last_active      <= 1'b0;
    end else begin
      if (start) begin
        burst_active <= 1'b1;
        burst_word   <= WORD_WIDTH'(1);
        burst_write  <= next_write;
        burst_port   <= next_port;
        burst_entry  <= next_entry;
        burst_base   <= data_issued_word;
        if (next_write) begin
          data_issued      <= data_issued + 1'b1;
          data_issued_word <= data_issued_word + 9'(BURST);
        end
      end else if (burst_active) begin
        burst_word <= burst_word + 1'b1;
        if (burst_word == WORD_WIDTH'(BURST - 1)) burst_active <= 1'b0;
      end

      last_active <= emit;
      if (emit) last_write <= emit_write;
    end
  end

  // Resources for the next burst, registered. Bursts start at least BURST cycles apart, so a flag
  // one cycle old is safe. The data count only grows between starts, and five bursts of room
  // cover the two that can still be in the read path, the one starting and the lag of the flag.
  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      data_ready <= 1'b0;
      read_room  <= 1'b0;
    end else begin
      data_ready <= data_frames != data_issued;
      read_room  <= read_space >= 10'(5 * BURST);
    end
  end

  // Address and control registers, idle in reset with the parts deselected
  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      issue_addr <= '0;
      issue_ce_n <= 1'b1;
      issue_we_n <= 1'b1;
      issue_bw_n <= '1;
      issue_oe_n <= 1'b1;
    end else if (reset) begin
      issue_addr <= '0;
      issue_ce_n <= 1'b1;
      issue_we_n <= 1'b1;
      issue_bw_n <= '1;
      issue_oe_n <= 1'b1;
    end else begin
      if (emit) issue_addr <= 20'({emit_port, emit_entry, emit_word});
      issue_ce_n <= !emit;
      issue_we_n <= !(emit && emit_write);
      issue_bw_n <= {8{!(emit && emit_write)}};
      issue_oe_n <= 1'b0;
    end
  end

  // Pin stage. The sequencer is placed by the data pins on the top banks, and part of the
  // address is on bank 4 at the bottom, so every output goes through a free register that
  // the placer can put half way. The data and output enable are delayed with it.
  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      sram_addr <= '0;
      sram_ce_n <= 1'b1;
      sram_we_n <= 1'b1;
      sram_bw_n <= '1;
      sram_oe_n <= 1'b1;
    end else if (reset) begin
      sram_addr <= '0;
      sram_ce_n <= 1'b1;
      sram_we_n <= 1'b1;
      sram_bw_n <= '1;
      sram_oe_n <= 1'b1;
    end else begin
      sram_addr <= issue_addr;
      sram_ce_n <= issue_ce_n;
      sram_we_n <= issue_we_n;
      sram_bw_n <= issue_bw_n;
      sram_oe_n <= issue_oe_n;
    end
  end

  assign sram_adv_ld_n = 1'b0;
  assign sram_cke_n    = 1'b0;
  assign sram_zz       = 1'b0;

  // Write data and output enable, two cycles behind the address
  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      write_stage   <= '0;
      issue_dq_oe   <= 1'b0;
      issue_dq_code <= '0;
    end else if (reset) begin
      write_stage <= '0;
      issue_dq_oe <= 1'b0;
    end else begin
      write_stage <= {write_stage[0], emit && emit_write};
      issue_dq_oe <= write_stage[1];
      if (write_stage[1]) issue_dq_code <= data_read_data;
    end
  end

  // Give each group of eight data pins its own output-enable register, so no single register
  // drives all 72 tristate registers
  (* keep *) logic [8:0] dq_oe_group;

  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset)  dq_oe_group <= '0;
    else if (reset)    dq_oe_group <= '0;
    else               dq_oe_group <= {9{issue_dq_oe}};
  end

  always_ff @(posedge clk) dq_code <= issue_dq_code;

  assign dq_oe = dq_oe_group;

  // Mark read words until they reach the rising-edge retiming register of the read path, and
  // write bursts until they are done
  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      capture_stage      <= '0;
      capture_last_stage <= '0;
      done_stage         <= '0;
    end else if (reset) begin
      capture_stage      <= '0;
      capture_last_stage <= '0;
      done_stage         <= '0;
    end else begin
      capture_stage      <= {capture_stage[READ_LATENCY-1:0], emit && !emit_write};
      capture_last_stage <= {capture_last_stage[READ_LATENCY-1:0], emit_last};
      done_stage         <= {done_stage[DONE_DELAY-2:0], emit_last && emit_write};
    end
  end

  assign capture_valid = capture_stage[READ_LATENCY];
  assign capture_last  = capture_last_stage[READ_LATENCY];

endmodule
