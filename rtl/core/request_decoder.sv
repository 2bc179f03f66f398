// Header lane request decoder
module request_decoder
  import bridge_pkg::*;
#(
  parameter logic LINK = 1'b0,
  parameter logic PORT = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  epoch,

  input  logic        lane_valid,
  output logic        lane_ready,
  input  logic [95:0] lane_header,
  input  logic        lane_long,

  // window query, granted a cycle ahead by the classifier
  output logic        query_want_next,
  output logic [4:0]  query_requester_next,
  output logic [15:0] query_seq_next,
  input  logic        query_grant_next,
  input  logic        query_grant,
  input  logic        query_window_ok,

  output logic        request_valid,
  input  logic        request_ready,
  output logic [1:0]  request_kind,
  output logic [5:0]  request_requester,
  output logic [15:0] request_seq,
  output logic [39:0] request_line,
  output logic [5:0]  request_slot,

  input  logic        slot_free_valid,
  input  logic [5:0]  slot_free_slot,

  // payload jobs for the copier, in lane order
  output logic        job_push,
  output logic        job_skip,
  output logic        job_credit,
  output logic [4:0]  job_slot,
  input  logic        job_done,

  output logic        header_return,
  output logic        read_taken,
  output logic        flush_taken,
  output logic        write_taken,
  output logic        message_dropped,
  output logic        window_error,
  output logic        slot_wait
);

  localparam int DEPTH   = 4;
  localparam int POINTER = $clog2(DEPTH);
  localparam int JOBS    = 16;

  typedef enum logic [1:0] {
    ACT_FORWARD,
    ACT_WRITE,
    ACT_WINDOW_ERROR,
    ACT_DROP
  } action_t;

  typedef struct packed {
    action_t     action;
    logic        long_frame;
    logic        credit;
    logic [1:0]  kind;
    logic [5:0]  requester;
    logic [15:0] seq;
    logic [39:0] line;
  } entry_t;

  // Decode stage
  logic        decode_valid;
  logic        decode_query;
  logic        decode_long;
  logic [3:0]  decode_type;
  logic [1:0]  decode_mark;
  logic [5:0]  decode_requester;
  logic [15:0] decode_seq;
  logic [39:0] decode_line;
  logic        decode_hold;
  logic        decode_advance;
  logic        lane_pop;

  // Window stage: the head register, which faces the router, and a queue behind it
  entry_t             head;
  logic               head_valid;
  logic               head_pop;
  entry_t             window_entry [DEPTH];
  logic [POINTER-1:0] window_write_ptr;
  logic [POINTER-1:0] window_read_ptr;
  logic [POINTER:0]   window_count;

  // Long frames taken from the lane whose payload the copier has not finished
  logic [4:0]  jobs_open;

  assign lane_pop       = lane_valid && lane_ready;
  assign decode_hold    = decode_valid && decode_query && !query_grant;
  assign decode_advance = decode_valid && !decode_hold;

  // Predict the decode register of the next cycle
  logic lane_query;
  logic decode_valid_next;

  assign lane_query = lane_long && lane_header[3:0] == MSG_WRITE && lane_header[5:4] == epoch;

  assign decode_valid_next    = lane_pop || decode_hold;
  assign query_want_next      = lane_pop ? lane_query : decode_hold;
  assign query_requester_next = lane_pop ? lane_header[12:8] : decode_requester[4:0];
  assign query_seq_next       = lane_pop ? lane_header[31:16] : decode_seq;

  // Open the lane only when the next header can never be held in the decoder and
  // finds room in the window queue and the job queue. The ready is a register, so no
  // handshake of this cycle reaches the lane.
  logic             head_open;
  logic             head_valid_next;
  logic             window_push;
  logic             window_take;
  logic [POINTER:0] window_count_next;
  logic [4:0]       jobs_open_next;
  logic             hold_next;

  assign head_open         = !head_valid || head_pop;
  assign window_take       = head_open && window_count != '0;
  assign window_push       = decode_advance && !(head_open && window_count == '0);
  assign head_valid_next   = head_open ? window_count != '0 || decode_advance : 1'b1;
  assign window_count_next = window_count + (POINTER+1)'(window_push) - (POINTER+1)'(window_take);
  assign jobs_open_next    = jobs_open + 5'(lane_pop && lane_long) - 5'(job_done);
  assign hold_next         = query_want_next && !query_grant_next;

  always_ff @(posedge clk) begin
    if (rst) lane_ready <= 1'b0;
    else     lane_ready <= !hold_next && 32'(head_valid_next) + 32'(window_count_next) + 32'(decode_valid_next) < DEPTH
                           && 32'(jobs_open_next) < JOBS;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
      jobs_open    <= '0;
    end else begin
      decode_valid <= decode_valid_next;
      jobs_open    <= jobs_open_next;
    end
    if (lane_pop) begin
      decode_query     <= lane_query;
      decode_long      <= lane_long;
      decode_type      <= lane_header[3:0];
      decode_mark      <= lane_header[5:4];
      decode_requester <= lane_header[13:8];
      decode_seq       <= lane_header[31:16];
      decode_line      <= lane_header[71:32];
    end
  end

  // Return the queue credit of a short frame as its header is taken
  always_ff @(posedge clk)
    if (rst) header_return <= 1'b0;
    else     header_return <= lane_pop && !lane_long && lane_header[5:4] == epoch;

  logic unused_header;
  assign unused_header = ^{lane_header[95:72], lane_header[15:14], lane_header[7:6]};

  // Judge the header and the window answer
  entry_t decoded;
  logic   decode_stale;
  logic   decode_owned;
  logic   decode_short_request;

  assign decode_stale         = decode_mark != epoch;
  assign decode_owned         = decode_requester[5] == LINK && port_of(decode_line) == PORT;
  assign decode_short_request = !decode_long && (decode_type == MSG_READ || decode_type == MSG_FLUSH);

  always_comb begin
    decoded.long_frame = decode_long;
    decoded.credit     = !decode_stale;
    decoded.kind       = decode_type == MSG_WRITE ? KIND_WRITE : decode_type == MSG_FLUSH ? KIND_FLUSH : KIND_READ;
    decoded.requester  = decode_requester;
    decoded.seq        = decode_seq;
    decoded.line       = decode_line;
    if (decode_stale || !decode_owned)  decoded.action = ACT_DROP;
    else if (decode_query)              decoded.action = query_window_ok ? ACT_WRITE : ACT_WINDOW_ERROR;
    else if (decode_short_request)      decoded.action = ACT_FORWARD;
    else                                decoded.action = ACT_DROP;
  end

  // Move the next header into the head register, from the queue or straight from the decoder
  always_ff @(posedge clk)
    if (window_push) window_entry[window_write_ptr] <= decoded;

  always_ff @(posedge clk) begin
    if (head_open) head <= window_count != '0 ? window_entry[window_read_ptr] : decoded;

    if (rst) begin
      head_valid       <= 1'b0;
      window_write_ptr <= '0;
      window_read_ptr  <= '0;
      window_count     <= '0;
    end else begin
      head_valid <= head_valid_next;
      if (window_push) window_write_ptr <= window_write_ptr + 1'b1;
      if (window_take) window_read_ptr  <= window_read_ptr + 1'b1;
      window_count <= window_count_next;
    end
  end

  // Pass the head to the router, a write only with a payload slot
  logic       slot_available;
  logic [4:0] slot_next;
  logic       head_forward;
  logic       head_taken;
  logic       slot_take;

  assign head_forward  = head_valid && (head.action == ACT_FORWARD || (head.action == ACT_WRITE && slot_available));
  assign request_valid = head_forward;
  assign head_taken    = head_forward && request_ready;
  assign head_pop      = head_taken || (head_valid && (head.action == ACT_DROP || head.action == ACT_WINDOW_ERROR));
  assign slot_take     = head_taken && head.action == ACT_WRITE;

  assign request_kind      = head.kind;
  assign request_requester = head.requester;
  assign request_seq       = head.seq;
  assign request_line      = head.line;
  assign request_slot      = head.action == ACT_WRITE ? {LINK, slot_next} : 6'd0;

  // Hand every long frame to the copier, as a copy or a skip
  assign job_push   = head_pop && head.long_frame;
  assign job_skip   = head.action != ACT_WRITE;
  assign job_credit = head.credit;
  assign job_slot   = slot_next;

  // Event pulses
  logic slot_wait_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_taken      <= 1'b0;
      flush_taken     <= 1'b0;
      write_taken     <= 1'b0;
      message_dropped <= 1'b0;
      window_error    <= 1'b0;
      slot_wait       <= 1'b0;
      slot_wait_seen  <= 1'b0;
    end else begin
      read_taken      <= head_taken && head.kind == KIND_READ;
      flush_taken     <= head_taken && head.kind == KIND_FLUSH;
      write_taken     <= slot_take;
      message_dropped <= head_pop && head.action == ACT_DROP;
      window_error    <= head_pop && head.action == ACT_WINDOW_ERROR;
      slot_wait       <= head_valid && head.action == ACT_WRITE && !slot_available && !slot_wait_seen;
      if (head_pop)
        slot_wait_seen <= 1'b0;
      else if (head_valid && head.action == ACT_WRITE && !slot_available)
        slot_wait_seen <= 1'b1;
    end
  end

  // Free payload slots: those never used since the reset, then a queue of freed ones
  logic [4:0] free_memory [32];
  logic [4:0] free_write_ptr;
  logic [4:0] free_read_ptr;
  logic [5:0] free_count;
  logic [5:0] fresh;
  logic       slot_freed;

  assign slot_freed     = slot_free_valid && slot_free_slot[5] == LINK;
  assign slot_available = !fresh[5] || free_count != 6'd0;
  assign slot_next      = fresh[5] ? free_memory[free_read_ptr] : fresh[4:0];

  always_ff @(posedge clk)
    if (slot_freed) free_memory[free_write_ptr] <= slot_free_slot[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh          <= '0;
      free_write_ptr <= '0;
      free_read_ptr  <= '0;
      free_count     <= '0;
    end else begin
      if (slot_freed) free_write_ptr <= free_write_ptr + 5'd1;
      if (slot_take && !fresh[5]) fresh <= fresh + 6'd1;
      if (slot_take && fresh[5]) free_read_ptr <= free_read_ptr + 5'd1;
      free_count <= free_count + 6'(slot_freed) - 6'(slot_take && fresh[5]);
    end
  end

endmodule
