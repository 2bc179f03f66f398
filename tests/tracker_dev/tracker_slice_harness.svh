// Tracker slice ports, clock and instance
  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        core_reset_only = 1'b0;
  wire         counter_reset = reset && !core_reset_only;
  logic [1:0]  epoch = TEST_EPOCH;

  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [1:0]  req_kind = '0;
  logic [5:0]  req_requester = '0;
  logic [15:0] req_seq = '0;
  logic [39:0] req_line = '0;
  logic [5:0]  req_slot = '0;

  logic        ack_valid = 1'b0;
  logic        ack_ready;
  logic [21:0] ack_tag = '0;

  logic        fwd_valid;
  logic        fwd_ready = 1'b1;
  logic [1:0]  fwd_kind;
  logic [5:0]  fwd_requester;
  logic [15:0] fwd_seq;
  logic [39:0] fwd_line;
  logic [5:0]  fwd_slot;
  logic [21:0] fwd_tag;
  logic [1:0]  fwd_class;

  logic        rd_valid;
  logic        rd_ready = 1'b1;
  logic [1:0]  rd_kind;
  logic [5:0]  rd_requester;
  logic [15:0] rd_seq;
  logic [39:0] rd_line;
  logic        rd_decide;

  logic        stall_valid;
  logic        stall_ready = 1'b1;
  logic [1:0]  stall_kind;
  logic [5:0]  stall_requester;
  logic [15:0] stall_seq;
  logic [39:0] stall_line;
  logic [5:0]  stall_slot;
  logic [21:0] stall_tag;
  logic [11:0] stall_node;
  logic        fwd_released;
  logic [6:0]  fwd_stall_index;
  logic        fwd_supersede_valid;
  logic [11:0] fwd_supersede_entry;

  // Stall queue stand-in: idle and empty unless a test drives it
  logic [7:0]  stall_free_count = 8'd128;
  logic        stall_idle = 1'b1;
  logic        examine_start;
  logic [11:0] examine_node;
  logic        examine_end;
  logic        head_ready = 1'b0;
  logic        head_empty = 1'b1;
  logic        head_last = 1'b0;
  logic [1:0]  head_kind = '0;
  logic [5:0]  head_requester = '0;
  logic [15:0] head_seq = '0;
  logic [39:0] head_line = '0;
  logic [21:0] head_tag = '0;
  logic [6:0]  head_index = '0;
  logic        head_pop;

  logic        done_valid;
  logic        done_ready = 1'b1;
  logic [5:0]  done_requester;
  logic [15:0] done_seq;
  logic [11:0] done_entry;
  logic        delete_valid;
  logic [11:0] delete_entry;

  logic [31:0] count_lookups;
  logic [31:0] count_inserts;
  logic [31:0] count_deletes;
  logic [31:0] count_stale_acks;
  logic [31:0] count_overflow_waits;
  logic [31:0] count_ecc_corrected;
  logic [31:0] count_ecc_uncorrectable;
  logic [31:0] count_long_probes;
  logic [12:0] entries_in_use;
  logic        overflow_list_full;
  logic        tables_ready;

  always #5 clk = !clk;

  tracker_slice #(.PORT(PORT), .QUARANTINE_TICK(QUARANTINE_TICK)) dut (.*);

  // Make a line of this port in the given bucket
  function automatic logic [39:0] line_in_bucket(input logic [10:0] bucket, input logic [27:0] upper);
    logic [39:0] line;
    line[39:12] = upper;
    line[11:1]  = bucket ^ line[22:12] ^ line[33:23] ^ {5'b0, line[39:34]};
    line[0]     = 1'b0;
    line[0]     = port_of(line) ^ 1'(PORT);
    return line;
  endfunction
