// Tracker slice
module tracker_slice
  import bridge_pkg::*;
#(
  parameter int PORT            = 0,
  parameter int QUARANTINE_TICK = 5760
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        counter_reset,
  input  logic [1:0]  epoch,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [1:0]  req_kind,
  input  logic [5:0]  req_requester,
  input  logic [15:0] req_seq,
  input  logic [39:0] req_line,
  input  logic [5:0]  req_slot,

  input  logic        ack_valid,
  output logic        ack_ready,
  input  logic [21:0] ack_tag,

  output logic        fwd_valid,
  input  logic        fwd_ready,
  output logic [1:0]  fwd_kind,
  output logic [5:0]  fwd_requester,
  output logic [15:0] fwd_seq,
  output logic [39:0] fwd_line,
  output logic [5:0]  fwd_slot,
  output logic [21:0] fwd_tag,
  output logic [1:0]  fwd_class,
  output logic        fwd_released,
  output logic [6:0]  fwd_stall_index,
  output logic        fwd_supersede_valid,
  output logic [11:0] fwd_supersede_entry,

  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [1:0]  rd_kind,
  output logic [5:0]  rd_requester,
  output logic [15:0] rd_seq,
  output logic [39:0] rd_line,
  output logic        rd_decide,

  output logic        stall_valid,
  input  logic        stall_ready,
  output logic [1:0]  stall_kind,
  output logic [5:0]  stall_requester,
  output logic [15:0] stall_seq,
  output logic [39:0] stall_line,
  output logic [5:0]  stall_slot,
  output logic [21:0] stall_tag,
  output logic [11:0] stall_node,
  input  logic [7:0]  stall_free_count,
  input  logic        stall_idle,

  output logic        examine_start,
  output logic [11:0] examine_node,
  output logic        examine_end,
  input  logic        head_ready,
  input  logic        head_empty,
  input  logic        head_last,
  input  logic [1:0]  head_kind,
  input  logic [5:0]  head_requester,
  input  logic [15:0] head_seq,
  input  logic [39:0] head_line,
  input  logic [21:0] head_tag,
  input  logic [6:0]  head_index,
  output logic        head_pop,

  output logic        done_valid,
  input  logic        done_ready,
  output logic [5:0]  done_requester,
  output logic [15:0] done_seq,
  output logic [11:0] done_entry,

  output logic        delete_valid,
  output logic [11:0] delete_entry,

  output logic [31:0] count_lookups,
  output logic [31:0] count_inserts,
  output logic [31:0] count_deletes,
  output logic [31:0] count_stale_acks,
  output logic [31:0] count_overflow_waits,
  output logic [31:0] count_ecc_corrected,
  output logic [31:0] count_ecc_uncorrectable,
  output logic [31:0] count_long_probes,
  output logic [12:0] entries_in_use,
  output logic        overflow_list_full,
  output logic        tables_ready
);

  // table words
  typedef struct packed {
    logic [28:0] key;
    logic [3:0]  count;
    logic [11:0] head;
  } bucket_word_t;

  typedef struct packed {
    logic [28:0] key;
    logic [11:0] next;
  } link_word_t;

  typedef struct packed {
    logic [10:0] bucket;
    logic        resend;
    logic        stalled;
    logic [12:0] live;
    logic [11:0] head;
    logic [11:0] tail;
  } node_word_t;

  // A free entry keeps its place in the entry pool in ordinal and link[0].
  typedef struct packed {
    logic        free;
    logic        listed;
    logic [11:0] ordinal;
    logic [11:0] link;
    logic [11:0] node;
    logic [15:0] seq;
    logic [5:0]  requester;
    logic [7:0]  generation;
  } entry_word_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  requester;
    logic [15:0] seq;
    logic [39:0] line;
    logic [5:0]  slot;
  } request_t;

  typedef enum logic [1:0] { OP_PROBE, OP_ACK, OP_REINSERT, OP_RELEASE } op_kind_t;

  typedef struct packed {
    op_kind_t    kind;
    logic        unlink;
    logic        writer;
    logic [10:0] bucket;
    request_t    request;
    logic [11:0] entry;
    logic [11:0] node;
    logic [11:0] ordinal;
    logic        overflow_hit;
    logic [11:0] overflow_node;
    logic [9:0]  fold;
    logic        known;
  } operation_t;

  typedef struct packed {
    operation_t   operation;
    logic         line_hit;
    logic [11:0]  node;
    logic         found;
    logic [11:0]  predecessor;
    logic         predecessor_is_bucket;
    logic         found_last;
    bucket_word_t bucket_word;
    link_word_t   own_word;
    logic [11:0]  new_entry;
    logic [7:0]   new_generation;
    logic [11:0]  new_node;
    logic [11:0]  new_base;
    logic         overflow_add;
    logic         node_read;
    logic [6:0]   stall_index;
    logic         head_empty;
    logic         head_last;
    logic [1:0]   head_epoch;
  } commit_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  requester;
    logic [15:0] seq;
    logic [39:0] line;
    logic [5:0]  slot;
    logic [21:0] tag;
    logic        released;
    logic [6:0]  stall_index;
    logic        supersede_valid;
    logic [11:0] supersede_entry;
  } forward_t;

  // A write forward queue entry leaves out the class, which follows from the kind and
  // the released flag, and keeps the slot of a new write or the stall record of a
  // released request in one field.
  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  requester;
    logic [15:0] seq;
    logic [39:0] line;
    logic [6:0]  source;
    logic [21:0] tag;
    logic        released;
    logic        supersede_valid;
    logic [11:0] supersede_entry;
  } forward_store_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  requester;
    logic [15:0] seq;
    logic [39:0] line;
  } read_forward_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  requester;
    logic [15:0] seq;
    logic [39:0] line;
    logic [5:0]  slot;
    logic [21:0] tag;
    logic [11:0] node;
  } stall_t;

  localparam int BUCKET_DATA = 45;
  localparam int LINK_DATA   = 41;
  localparam int NODE_DATA   = 50;
  localparam int ENTRY_DATA  = 68;

  localparam int READ_DEPTH    = 16;
  localparam int FORWARD_DEPTH = 512;
  localparam int STALL_DEPTH   = 16;
  localparam int DONE_DEPTH    = 4;
  localparam int SEGMENT_DEPTH = 16;
  localparam int FREE_DEPTH    = 16;
  localparam int READY_DEPTH   = 4;

  localparam int REINSERT_PATIENCE = 32;

  localparam logic [1:0] MODE_KEY  = 2'd0;
  localparam logic [1:0] MODE_NODE = 2'd1;
  localparam logic [1:0] MODE_NONE = 2'd2;

  // A line key leaves out the bits that its bucket already fixes.
  function automatic logic [28:0] key_of(input logic [27:0] upper, input logic low);
    return {upper, low};
  endfunction

  // Lines of one bucket are compared at issue by a 10-bit fold of their keys. A false
  // match only makes an operation wait for another line, and it keeps the many compares
  // of the issue check small.
  function automatic logic [9:0] tag_of(input logic [28:0] key);
    return key[9:0] ^ key[19:10] ^ {1'b0, key[28:20]};
  endfunction

  // The line of a key in its bucket, the inverse of the bucket hash
  function automatic logic [39:0] line_of_key(input logic [28:0] key, input logic [10:0] bucket);
    logic [39:0] line;
    line[39:12] = key[28:1];
    line[0]     = key[0];
    line[11:1]  = bucket ^ line[22:12] ^ line[33:23] ^ {5'b0, line[39:34]};
    return line;
  endfunction

  // ---------------------------------------------------------------------------
  // Table clearing after reset

  // The sweep writes every word once and stays active one more cycle, while its last
  // write is still in the table write registers.
  logic        init_active;
  logic        init_writing;
  logic [12:0] init_count;
  logic [11:0] init_index;
  logic [11:0] init_successor;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active    <= 1'b1;
      init_count     <= '0;
      init_successor <= 12'd1;
    end else if (init_active) begin
      init_count     <= init_count + 13'd1;
      init_successor <= init_successor + 12'd1;
      if (init_count == 13'd4096) init_active <= 1'b0;
    end
  end

  assign init_writing = init_active && !init_count[12];
  assign tables_ready = !init_active;
  assign init_index   = init_count[11:0];

  // Walk context 0 owns the even cycles of the link read port, context 1 the odd ones.
  logic parity;

  always_ff @(posedge clk) begin
    if (reset) parity <= 1'b0;
    else       parity <= !parity;
  end

  // ---------------------------------------------------------------------------
  // Tables. The word of a node in the link table names its successor in the chain
  // and holds the successor's key, and the word of a free node holds the free list
  // link and the node's next ordinal.

  logic         bucket_commit_write;
  logic [10:0]  bucket_commit_index;
  bucket_word_t bucket_commit_word;
  logic [10:0]  bucket_read_index;
  bucket_word_t bucket_raw_word;
  logic         bucket_clean;
  bucket_word_t bucket_fixed;
  logic         unused_bucket_corrected;
  logic         bucket_fixed_uncorrectable;

  logic         link_commit_write;
  logic [11:0]  link_commit_index;
  link_word_t   link_commit_word;
  logic         link_other_write;
  logic [11:0]  link_other_index;
  link_word_t   link_other_word;
  logic [11:0]  link_read_index;
  link_word_t   link_raw_word;
  logic         link_clean;
  link_word_t   link_fixed;
  logic         link_fixed_corrected;
  logic         link_fixed_uncorrectable;

  logic         node_commit_write;
  logic [11:0]  node_commit_index;
  node_word_t   node_commit_word;
  logic [11:0]  node_read_index;
  node_word_t   unused_node_raw_word;
  logic         unused_node_clean;
  node_word_t   node_fixed;
  logic         node_fixed_corrected;
  logic         node_fixed_uncorrectable;

  logic         entry_commit_write;
  logic [11:0]  entry_commit_index;
  entry_word_t  entry_commit_word;
  logic         entry_other_write;
  logic [11:0]  entry_other_index;
  entry_word_t  entry_other_word;
  logic [11:0]  entry_read_index;
  entry_word_t  unused_entry_raw_word;
  logic         unused_entry_clean;
  entry_word_t  entry_fixed;
  logic         entry_fixed_corrected;
  logic         entry_fixed_uncorrectable;

  tracker_table #(.DATA(BUCKET_DATA), .DEPTH(2048)) u_bucket_table (
    .clk           (clk),
    .reset         (reset),
    .commit_write  (bucket_commit_write),
    .commit_index  (bucket_commit_index),
    .commit_word   (bucket_commit_word),
    .other_write   (init_writing),
    .other_index   (init_index[10:0]),
    .other_word    ('0),
    .read_index    (bucket_read_index),
    .raw_word      (bucket_raw_word),
    .clean         (bucket_clean),
    .fixed_word    (bucket_fixed),
    .corrected     (unused_bucket_corrected),
    .uncorrectable (bucket_fixed_uncorrectable)
  );

  tracker_table #(.DATA(LINK_DATA), .DEPTH(4096)) u_link_table (
    .clk           (clk),
    .reset         (reset),
    .commit_write  (link_commit_write),
    .commit_index  (link_commit_index),
    .commit_word   (link_commit_word),
    .other_write   (link_other_write),
    .other_index   (link_other_index),
    .other_word    (link_other_word),
    .read_index    (link_read_index),
    .raw_word      (link_raw_word),
    .clean         (link_clean),
    .fixed_word    (link_fixed),
    .corrected     (link_fixed_corrected),
    .uncorrectable (link_fixed_uncorrectable)
  );

  tracker_table #(.DATA(NODE_DATA), .DEPTH(4096)) u_node_table (
    .clk           (clk),
    .reset         (reset),
    .commit_write  (node_commit_write),
    .commit_index  (node_commit_index),
    .commit_word   (node_commit_word),
    .other_write   (init_writing),
    .other_index   (init_index),
    .other_word    ('0),
    .read_index    (node_read_index),
    .raw_word      (unused_node_raw_word),
    .clean         (unused_node_clean),
    .fixed_word    (node_fixed),
    .corrected     (node_fixed_corrected),
    .uncorrectable (node_fixed_uncorrectable)
  );

  tracker_table #(.DATA(ENTRY_DATA), .DEPTH(4096)) u_entry_table (
    .clk           (clk),
    .reset         (reset),
    .commit_write  (entry_commit_write),
    .commit_index  (entry_commit_index),
    .commit_word   (entry_commit_word),
    .other_write   (entry_other_write),
    .other_index   (entry_other_index),
    .other_word    (entry_other_word),
    .read_index    (entry_read_index),
    .raw_word      (unused_entry_raw_word),
    .clean         (unused_entry_clean),
    .fixed_word    (entry_fixed),
    .corrected     (entry_fixed_corrected),
    .uncorrectable (entry_fixed_uncorrectable)
  );

  // ---------------------------------------------------------------------------
  // Forward declarations of the commit pipeline seen by earlier stages

  logic        commit_valid [1:7];
  commit_t     [6:1] commit;
  logic [10:0] commit_bucket_late;
  logic        commit_writer_late;
  logic [9:0]  commit_key_late;
  logic        commit_known_late;

  logic       walk_busy       [2];
  logic       walk_busy_next  [2];
  logic       walk_evaluating [2];
  operation_t [1:0] walk_operation;

  // result registers of the walk contexts, waiting for the commit stage
  logic         finished_valid [2];
  operation_t   [1:0] finished_operation;
  logic         finished_hit [2];
  logic [11:0]  finished_hit_node [2];
  logic [11:0]  finished_predecessor [2];
  logic         finished_predecessor_is_bucket [2];
  logic         finished_found_last [2];
  bucket_word_t [1:0] finished_bucket_word;
  link_word_t   [1:0] finished_own_word;
  logic         finished_older;
  logic [3:0]   finished_class [2];
  logic         finished_line_hit [2];
  logic         finished_new_line [2];
  logic         finished_node_read [2];
  logic         finished_overflow_add [2];
  logic       read_reserve;

  // release engine, which holds the line it examines
  logic        engine_active;
  logic [10:0] engine_bucket;
  logic [39:0] engine_line;
  logic [9:0]  engine_key;
  logic        engine_urgent;
  logic        engine_start;
  commit_t     engine_record;
  commit_t     engine_commit;
  node_word_t  engine_node;
  logic        engine_live_zero;

  // ---------------------------------------------------------------------------
  // Overflow list

  logic [39:0] overflow_search_line;
  logic        overflow_line_hit;
  logic [11:0] overflow_line_node;
  logic        overflow_held_hit;
  logic [11:0] overflow_held_node;
  logic [11:0] overflow_search_node;
  logic        overflow_node_hit;
  logic [39:0] overflow_node_line;
  logic        overflow_verify_hit;
  logic        overflow_add;
  logic        overflow_remove;
  logic        overflow_mark;
  logic        overflow_candidate_valid;
  logic [11:0] overflow_candidate_node;
  logic [39:0] overflow_candidate_line;
  logic [10:0] overflow_candidate_bucket;
  logic        overflow_candidate_take;
  logic        overflow_candidate_free;
  logic [$clog2(OVERFLOW_LINES + 1)-1:0] overflow_count;

  // ---------------------------------------------------------------------------
  // Issue: a bucket word is read in one cycle (I0) for the request, side queue entry,
  // acknowledgment or reinsertion chosen there, and in the next cycle (I1) the
  // operation enters the walk context of the read's cycle parity unless an operation in
  // flight forbids it. A refused request moves into the side queue, and a refused
  // acknowledgment or reinsertion stays in its register; either reads its bucket word
  // again later.

  localparam int SIDE_DEPTH = 4;

  request_t    held_request;
  logic [9:0]  held_fold;
  logic        held_pending;
  logic        held_fresh;
  logic        held_parity;
  logic [10:0] held_bucket;
  logic [1:0]  held_side;
  logic        held_refused;
  logic        held_go;

  logic        ack_hold_valid;
  logic        ack_hold_pending;
  logic        ack_hold_parity;
  logic [11:0] ack_hold_entry;
  logic [11:0] ack_hold_node;
  logic [11:0] ack_hold_ordinal;
  logic [10:0] ack_hold_bucket;

  logic        reinsert_valid;
  logic        reinsert_pending;
  logic        reinsert_parity;
  logic [11:0] reinsert_node;
  logic [39:0] reinsert_line;
  logic [10:0] reinsert_bucket;

  logic        turn_request;
  logic        reinsert_urgent;

  // unlink of a node that the release engine emptied
  logic        unlink_valid;
  logic        unlink_pending;
  logic        unlink_parity;

  // side queue of requests that wait at issue, with the age of every pair of slots
  logic [SIDE_DEPTH-1:0] side_valid;
  request_t              side_request [SIDE_DEPTH];
  logic [9:0]            side_fold    [SIDE_DEPTH];
  logic [10:0]           side_bucket  [SIDE_DEPTH];
  logic [SIDE_DEPTH-1:0] side_behind  [SIDE_DEPTH];
  logic [SIDE_DEPTH-1:0] side_older   [SIDE_DEPTH];
  logic [2:0]            side_count;
  logic                  side_pick_valid;
  logic [1:0]            side_pick;

  // operation checked in this cycle
  logic        issue_pending;
  logic        issue_parity;
  logic        issue_hazard;
  logic        issue_go;
  operation_t  issue_operation;
  logic [1:0]  issue_mode;
  logic [28:0] issue_key;
  logic [11:0] issue_target;
  logic        issue_ends_on_miss;

  always_comb begin
    issue_pending = held_pending || ack_hold_pending || unlink_pending || reinsert_pending;
    if (held_pending)          issue_parity = held_parity;
    else if (ack_hold_pending) issue_parity = ack_hold_parity;
    else if (unlink_pending)   issue_parity = unlink_parity;
    else                       issue_parity = reinsert_parity;
  end

  // Writers are the operations that can write a bucket or link word: writes, since only
  // their walk tells whether they insert a line, acknowledgments and reinsertions. A
  // writer waits for every older writer of its bucket until the cycle after the older
  // one's table writes. A read or flush waits only for an older operation that changes
  // its own line. An acknowledgment or the engine's unlink counts as one on every line
  // of its bucket until its walk has found its node, unless the node is on the overflow
  // list, because only the word that points to the node gives its line and its place in
  // the chain. If the node has a predecessor node and a successor, it goes on counting
  // so until its table writes. A writer likewise waits for an older read or flush of its
  // line, whose node word write it would otherwise miss.
  function automatic logic blocks(input logic [10:0] older_bucket, input logic [9:0] older_key,
                                  input logic older_known, input logic older_writer, input logic [10:0] bucket,
                                  input logic [9:0] key, input logic known, input logic writer);
    logic same_line;
    same_line = !older_known || !known || older_key == key;
    return older_bucket == bucket && ((older_writer && writer) || ((older_writer || writer) && same_line));
  endfunction

  // operations in flight: the walk contexts, their results, C1 to C6 and C7
  localparam int FLIGHT = 11;

  logic [FLIGHT-1:0] flight_valid;
  logic [10:0]       flight_bucket [FLIGHT];
  logic [9:0]        flight_key    [FLIGHT];
  logic [FLIGHT-1:0] flight_known;
  logic [FLIGHT-1:0] flight_writer;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      flight_bucket[i]     = walk_operation[i].bucket;
      flight_key[i]        = walk_operation[i].fold;
      flight_known[i]      = walk_operation[i].known;
      flight_writer[i]     = walk_operation[i].writer;
      flight_bucket[i + 2] = finished_operation[i].bucket;
      flight_key[i + 2]    = finished_operation[i].fold;
      flight_known[i + 2]  = finished_operation[i].known;
      flight_writer[i + 2] = finished_operation[i].writer;
    end
    for (int s = 1; s <= 6; s++) begin
      flight_bucket[s + 3] = commit[s].operation.bucket;
      flight_key[s + 3]    = commit[s].operation.fold;
      flight_known[s + 3]  = commit[s].operation.known;
      flight_writer[s + 3] = commit[s].operation.writer;
    end
    flight_bucket[10] = commit_bucket_late;
    flight_key[10]    = commit_key_late;
    flight_known[10]  = commit_known_late;
    flight_writer[10] = commit_writer_late;
    flight_valid      = {commit_valid[7], commit_valid[6], commit_valid[5], commit_valid[4], commit_valid[3],
                         commit_valid[2], commit_valid[1], finished_valid[1], finished_valid[0], walk_busy[1],
                         walk_busy[0]};
  end

  // The check is made at I0, in the cycle of the bucket read, against the operations in
  // flight, and registered. A bucket word written in the cycle of its read is never
  // relied upon, so every operation on the bucket of a writer at C7 waits. The rule of
  // blocks() is split here into a bucket match that blocks any line and a bucket and
  // fold match that blocks the same line, so that each compare meets only flags from
  // registers ahead of the OR of all entries.
  function automatic logic flight_conflicts(input logic [10:0] bucket, input logic [9:0] key, input logic known,
                                            input logic writer);
    logic [FLIGHT-1:0] bucket_equal;
    logic [FLIGHT-1:0] line_equal;
    logic [FLIGHT-1:0] any_line;
    logic [FLIGHT-1:0] same_line;
    for (int k = 0; k < FLIGHT; k++) begin
      bucket_equal[k] = flight_bucket[k] == bucket;
      line_equal[k]   = {flight_bucket[k], flight_key[k]} == {bucket, key};
      any_line[k]     = flight_valid[k] && ((flight_writer[k] && writer)
                                            || ((flight_writer[k] || writer) && (!flight_known[k] || !known)));
      same_line[k]    = flight_valid[k] && (flight_writer[k] || writer);
    end
    any_line[10] = any_line[10] || (flight_valid[10] && flight_writer[10]);
    return (bucket_equal & any_line) != '0 || (line_equal & same_line) != '0;
  endfunction

  // The release engine holds the line that it examines, and an acknowledgment, whose
  // line is not known at issue, its whole bucket.
  function automatic logic table_conflicts(input logic [10:0] bucket, input logic [9:0] key, input logic known,
                                           input logic writer);
    return flight_conflicts(bucket, key, known, writer)
           || (engine_active && engine_bucket == bucket && (!known || key == engine_key));
  endfunction

  // Only one walk context may hold a writer, so that a read never waits behind two long
  // walks.
  logic writer_walking;

  assign writer_walking = (walk_busy[0] && walk_operation[0].writer) || (walk_busy[1] && walk_operation[1].writer);

  function automatic logic conflicts(input logic [10:0] bucket, input logic [9:0] key, input logic known,
                                     input logic writer);
    return table_conflicts(bucket, key, known, writer) || (writer && writer_walking);
  endfunction

  // The operation checked in the same cycle is compared apart and counts at I1 only if it
  // went, because counting it anyway lets two operations refuse each other for ever.
  // The bucket, fold, kind and writer flag of the operation at I1 are registered at its
  // choice in I0, so that the compares do not wait for the choice among the sources.
  logic [9:0]  reinsert_key;
  logic [10:0] checked_bucket;
  logic [9:0]  checked_fold;
  logic        checked_known;
  logic        checked_writer;

  function automatic logic meets_checked(input logic [10:0] bucket, input logic [9:0] key, input logic known,
                                         input logic writer);
    return issue_pending && (blocks(checked_bucket, checked_fold, checked_known, checked_writer, bucket, key, known,
                                    writer)
                             || (checked_writer && writer));
  endfunction

  // A new request joins the side queue behind an entry of its line, and a write behind
  // a write of its bucket, so that both keep their order.
  function automatic logic joins(input logic [39:0] entry_line, input logic [1:0] entry_kind,
                                 input logic [10:0] entry_bucket, input logic [39:0] line, input logic [10:0] bucket,
                                 input logic writer);
    return entry_line == line || (writer && entry_kind == KIND_WRITE && entry_bucket == bucket);
  endfunction

  logic [SIDE_DEPTH-1:0] side_conflict;
  logic [SIDE_DEPTH-1:0] side_conflict_next;
  request_t              side_chosen;
  logic [9:0]            side_chosen_fold;
  logic [10:0]           side_chosen_bucket;
  logic                  new_hazard;
  logic                  new_meets;
  logic                  new_joins;
  logic                  new_meets_side;
  logic                  held_meets;
  logic                  ack_hazard;
  logic                  reinsert_hazard;
  logic                  ack_meets;
  logic                  reinsert_meets;
  logic                  side_writer_waits;
  logic                  unlink_hazard;
  logic                  unlink_meets;
  logic                  fresh_refused;
  logic                  fresh_joined;
  logic                  retry_refused;
  logic                  ack_refused;
  logic                  unlink_refused;
  logic                  reinsert_refused;

  logic [9:0]  new_key;

  assign new_key            = tag_of(key_of(req_line[39:12], req_line[0]));

`ifndef SYNTHESIS
  // the split rule against blocks() for every source
  function automatic logic flight_conflicts_by_entry(input logic [10:0] bucket, input logic [9:0] key,
                                                     input logic known, input logic writer);
    logic found;
    found = 1'b0;
    for (int k = 0; k < FLIGHT; k++)
      if (flight_valid[k] && blocks(flight_bucket[k], flight_key[k], flight_known[k], flight_writer[k], bucket, key,
                                    known, writer))
        found = 1'b1;
    if (flight_valid[10] && flight_writer[10] && flight_bucket[10] == bucket) found = 1'b1;
    return found;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (flight_conflicts(bucket_of(req_line), new_key, 1'b1, req_kind == KIND_WRITE)
              == flight_conflicts_by_entry(bucket_of(req_line), new_key, 1'b1, req_kind == KIND_WRITE));
      assert (flight_conflicts(ack_hold_bucket, 10'd0, 1'b0, 1'b1)
              == flight_conflicts_by_entry(ack_hold_bucket, 10'd0, 1'b0, 1'b1));
      for (int i = 0; i < SIDE_DEPTH; i++)
        assert (flight_conflicts(side_bucket[i], side_fold[i], 1'b1, side_request[i].kind == KIND_WRITE)
                == flight_conflicts_by_entry(side_bucket[i], side_fold[i], 1'b1, side_request[i].kind == KIND_WRITE));
    end
  end
`endif

  // checks at I0 of every source
  always_comb begin
    new_hazard      = conflicts(bucket_of(req_line), new_key, 1'b1, req_kind == KIND_WRITE);
    ack_hazard      = conflicts(ack_hold_bucket, 10'd0, 1'b0, 1'b1);
    reinsert_hazard = conflicts(reinsert_bucket, reinsert_key, 1'b1, 1'b1);
    unlink_hazard   = flight_conflicts(engine_bucket, 10'd0, 1'b0, 1'b1) || writer_walking;
    unlink_meets    = meets_checked(engine_bucket, 10'd0, 1'b0, 1'b1);
    for (int i = 0; i < SIDE_DEPTH; i++)
      side_conflict_next[i] = table_conflicts(side_bucket[i], side_fold[i], 1'b1, side_request[i].kind == KIND_WRITE);
    side_writer_waits = side_chosen.kind == KIND_WRITE && writer_walking;
    new_meets       = meets_checked(bucket_of(req_line), new_key, 1'b1, req_kind == KIND_WRITE);
    held_meets      = meets_checked(side_chosen_bucket, side_chosen_fold,
                                    1'b1, side_chosen.kind == KIND_WRITE);
    ack_meets       = meets_checked(ack_hold_bucket, 10'd0, 1'b0, 1'b1);
    reinsert_meets  = meets_checked(reinsert_bucket, reinsert_key, 1'b1, 1'b1);
    new_joins       = 1'b0;
    for (int i = 0; i < SIDE_DEPTH; i++)
      if (side_valid[i] && joins(side_request[i].line, side_request[i].kind, side_bucket[i], req_line,
                                 bucket_of(req_line), req_kind == KIND_WRITE))
        new_joins = 1'b1;
    new_meets_side  = held_pending && joins(held_request.line, held_request.kind, held_bucket, req_line,
                                            bucket_of(req_line), req_kind == KIND_WRITE);
  end

  // Fold the checks of each source into one refusal flag at I0, and the side queue order
  // of a new request into a second one, to keep that wide OR apart. An operation checked
  // in the same cycle counts only if it goes, and a request that stays at I1 in the
  // side queue's place holds back one of its line that follows it. A retry adds the
  // registered check of its slot at I1.
  always_ff @(posedge clk) begin
    side_conflict    <= side_conflict_next;
    fresh_refused    <= new_hazard || (new_meets && issue_go);
    fresh_joined     <= new_joins || (new_meets_side && held_pending && !held_go);
    retry_refused    <= side_writer_waits || (held_meets && issue_go);
    ack_refused      <= ack_hazard || (ack_meets && issue_go);
    unlink_refused   <= unlink_hazard || (unlink_meets && issue_go);
    reinsert_refused <= reinsert_hazard || (reinsert_meets && issue_go);
  end

  // decision at I1

  assign held_refused = held_fresh ? fresh_refused || fresh_joined : side_conflict[held_side] || retry_refused;
  assign held_go      = held_pending && !held_refused;

  always_comb begin
    if (held_pending)          issue_hazard = held_refused;
    else if (ack_hold_pending) issue_hazard = ack_refused;
    else if (unlink_pending)   issue_hazard = unlink_refused;
    else                       issue_hazard = reinsert_refused;
  end

  assign issue_go = issue_pending && !issue_hazard;

  // The overflow list is searched at I0 as well and answers at I1.
  logic        line_on_overflow;
  logic [11:0] line_overflow_node;
  logic        node_on_overflow;

  assign overflow_search_line = req_line;
  assign overflow_search_node = unlink_valid ? engine_record.node : ack_hold_node;
  assign line_on_overflow     = held_fresh ? overflow_line_hit : overflow_held_hit;
  assign line_overflow_node   = held_fresh ? overflow_line_node : overflow_held_node;
  assign node_on_overflow     = overflow_node_hit;

  always_comb begin
    issue_operation = '0;
    issue_mode      = MODE_NONE;
    issue_key       = key_of(held_request.line[39:12], held_request.line[0]);
    issue_target       = unlink_pending ? engine_record.node : ack_hold_node;
    issue_ends_on_miss = held_pending && held_request.kind != KIND_WRITE && !line_on_overflow;
    if (held_pending) begin
      issue_operation.kind          = OP_PROBE;
      issue_operation.writer        = held_request.kind == KIND_WRITE;
      issue_operation.bucket        = held_bucket;
      issue_operation.request       = held_request;
      issue_operation.overflow_hit  = line_on_overflow;
      issue_operation.overflow_node = line_overflow_node;
      issue_operation.fold          = held_fold;
      issue_operation.known         = 1'b1;
      issue_mode                    = line_on_overflow ? MODE_NONE : MODE_KEY;
    end else if (ack_hold_pending) begin
      issue_operation.kind          = OP_ACK;
      issue_operation.writer        = 1'b1;
      issue_operation.bucket        = ack_hold_bucket;
      issue_operation.entry         = ack_hold_entry;
      issue_operation.node          = ack_hold_node;
      issue_operation.ordinal       = ack_hold_ordinal;
      issue_operation.overflow_hit  = node_on_overflow;
      issue_operation.overflow_node = ack_hold_node;
      issue_operation.request.line  = overflow_node_line;
      issue_operation.fold          = tag_of(key_of(overflow_node_line[39:12], overflow_node_line[0]));
      issue_operation.known         = node_on_overflow;
      issue_mode                    = node_on_overflow ? MODE_NONE : MODE_NODE;
    end else if (unlink_pending) begin
      issue_operation.kind          = OP_ACK;
      issue_operation.unlink        = 1'b1;
      issue_operation.writer        = 1'b1;
      issue_operation.bucket        = engine_bucket;
      issue_operation.node          = engine_record.node;
      issue_operation.overflow_hit  = node_on_overflow;
      issue_operation.overflow_node = engine_record.node;
      issue_operation.request.line  = engine_line;
      issue_operation.fold          = engine_key;
      issue_operation.known         = node_on_overflow;
      issue_mode                    = node_on_overflow ? MODE_NONE : MODE_NODE;
    end else begin
      issue_operation.kind         = OP_REINSERT;
      issue_operation.writer       = 1'b1;
      issue_operation.bucket       = reinsert_bucket;
      issue_operation.request.line = reinsert_line;
      issue_operation.node         = reinsert_node;
      issue_operation.fold         = reinsert_key;
      issue_operation.known        = 1'b1;
    end
  end

  // Choose the source of this cycle's bucket read.
  logic       context_idle;
  logic       ack_want;
  logic       reinsert_want;
  logic       overflow_pressure;
  logic       take_pressure;
  logic       entry_pressure;
  logic       request_held_back;
  logic       side_room;
  logic       choose_retry;
  logic       choose_ack;
  logic       choose_reinsert;
  logic       take_request;

  // An acknowledgment or reinsertion is not chosen while the other context holds a
  // writer, because it would only be refused. An acknowledgment also waits while another
  // is on its way to C5 or the release engine is busy, so that every acknowledgment that
  // finds its node stalled finds the engine free. The engine's unlink takes the
  // acknowledgments' turn, also from an urgent reinsertion, which may be waiting for the
  // engine to let go of its line.
  // The candidates are registered from the previous cycle, which can only delay them.
  logic other_writer;
  logic ack_flying;
  logic unlink_want;
  logic ack_candidate;
  logic unlink_candidate;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_candidate    <= 1'b0;
      unlink_candidate <= 1'b0;
    end else begin
      ack_candidate    <= ack_hold_valid && !ack_hold_pending && !(choose_ack && !unlink_want) && !ack_flying
                          && !engine_active && !engine_start;
      unlink_candidate <= unlink_valid && !unlink_pending && !(choose_ack && unlink_want);
    end
  end

  // Register the state of both contexts as the next cycle sees them, to keep the walk
  // state off the request port's ready. The context of the next cycle's parity can be
  // loaded in this cycle, the other one cannot.
  always_ff @(posedge clk) begin
    if (reset) begin
      context_idle <= 1'b1;
      other_writer <= 1'b0;
    end else begin
      context_idle <= parity ? !walk_busy_next[0] : !walk_busy_next[1];
      other_writer <= parity ? walk_busy_next[1] && walk_operation[1].writer
                             : walk_busy_next[0] && walk_operation[0].writer;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (context_idle == (parity ? !walk_busy[1] : !walk_busy[0]));
      assert (other_writer == (parity ? walk_busy[0] && walk_operation[0].writer
                                      : walk_busy[1] && walk_operation[1].writer));
    end
  end
`endif

  logic reinsert_first;

  assign unlink_want    = unlink_candidate && !other_writer;
  assign ack_want       = (ack_candidate && !other_writer) || unlink_want;
  assign reinsert_want  = reinsert_valid && !reinsert_pending && (!other_writer || reinsert_urgent);
  assign reinsert_first = reinsert_urgent && !unlink_want;

  logic [2:0] side_fill;

  assign side_fill = 3'(side_count) + 3'(held_pending && held_fresh);

  // Take a request only while the side queue keeps a slot for it beside the request at
  // I1, which may join the queue at the end of this cycle. The room is registered from
  // the previous cycle's count, its request at I1 and its take, which can only
  // overstate the fill.
  always_ff @(posedge clk) begin
    if (reset) side_room <= 1'b0;
    else       side_room <= side_fill < 3'(SIDE_DEPTH - 1) || (!take_request && side_fill < 3'(SIDE_DEPTH));
  end

  // The source is chosen from registered state and the request valid alone, so that
  // the hazard compare of the operation checked in this cycle stays off the address
  // path. A new request goes ahead of the side queue, whose entries take the cycles that
  // no new request wants, except that a waiting write goes first while the writer
  // context is free; without that exception writes queued behind a stream of reads, and
  // the mixed stream fell 3 % below its 30 M lookups a second. The address follows the
  // same choice, made without the context state: a read in a cycle that issues nothing
  // is simply not used.
  logic request_turn;
  logic new_wanted;
  logic read_new;
  logic read_side;
  logic side_first_pick;
  logic side_can_go;
  logic side_pick_writer;
  logic side_pick_stale;

  logic read_ack;


  assign request_held_back = take_pressure || (req_kind == KIND_WRITE && entry_pressure);

  assign request_turn    = (!ack_want || turn_request) && !reinsert_urgent && read_reserve;
  assign new_wanted      = req_valid && !request_held_back && side_room;
  assign side_can_go     = side_pick_valid && !side_pick_stale && !(side_pick_writer && other_writer);
  assign read_new        = new_wanted && request_turn && !side_first_pick;
  assign read_side       = (!new_wanted || side_first_pick) && side_can_go && request_turn;
  assign read_ack        = ack_want && !read_new && !read_side && !reinsert_first;

  assign side_first_pick = side_can_go && side_pick_writer;
  assign req_ready       = context_idle && !init_active && !request_held_back && side_room && request_turn
                           && !side_first_pick;
  assign take_request    = req_valid && req_ready;
  assign choose_retry    = context_idle && !init_active && read_side;
  assign choose_ack      = context_idle && !init_active && read_ack;
  assign choose_reinsert = context_idle && !init_active && reinsert_want
                           && (reinsert_first || (!new_wanted && !side_can_go && !ack_want));

  // The other sources' address is chosen beside the new request's, so that only the
  // new request's choice reaches the block RAM address last.
  logic [10:0] other_read_bucket;

  assign other_read_bucket = side_can_go && request_turn ? side_chosen_bucket
                           : ack_want && !reinsert_first ? (unlink_want ? engine_bucket : ack_hold_bucket)
                           : reinsert_bucket;
  assign bucket_read_index = read_new ? bucket_of(req_line) : other_read_bucket;

  // register what the check at I1 compares, for whichever source is chosen; an
  // acknowledgment's line is not known, an unlink's is not compared
  always_ff @(posedge clk) begin
    checked_bucket <= bucket_read_index;
    checked_fold   <= read_new ? new_key : read_side ? side_chosen_fold : reinsert_key;
    checked_known  <= read_new || read_side || !(ack_want && !reinsert_first);
    checked_writer <= read_new ? req_kind == KIND_WRITE : read_side ? side_chosen.kind == KIND_WRITE : 1'b1;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!reset) assert ($onehot0({take_request, choose_retry, choose_ack, choose_reinsert}));
    if (!reset && issue_pending) begin
      assert (checked_bucket == issue_operation.bucket && checked_writer == issue_operation.writer
              && checked_known == (issue_operation.kind != OP_ACK));
      assert (!checked_known || checked_fold == (held_pending ? held_fold : reinsert_key));
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (reset) begin
      held_pending <= 1'b0;
      held_fresh   <= 1'b0;
      turn_request <= 1'b1;
    end else begin
      held_pending <= take_request || choose_retry;
      held_fresh   <= !choose_retry;

      if (choose_retry || take_request) turn_request <= 1'b0;
      else if (choose_ack)              turn_request <= 1'b1;
    end
  end

  // Capture the request port in every cycle without a retry, so that the take fans out
  // only to the pending flag. The held fields are used only while it is set.
  always_ff @(posedge clk) begin
    held_request <= choose_retry ? side_chosen : {req_kind, req_requester, req_seq, req_line, req_slot};
    held_bucket  <= choose_retry ? side_chosen_bucket : bucket_of(req_line);
    held_fold    <= choose_retry ? side_chosen_fold : new_key;
    held_side    <= side_pick;
    held_parity  <= parity;
  end

  // Side queue: a refused new request takes the lowest free slot and waits behind every
  // entry that it joined, and an entry that goes leaves its slot.
  logic       side_enter;
  logic       side_leave;
  logic [1:0] side_free_slot;

  assign side_enter = held_pending && held_fresh && !held_go;
  assign side_leave = held_pending && !held_fresh && held_go;

  always_comb begin
    side_free_slot = '0;
    for (int i = SIDE_DEPTH - 1; i >= 0; i--)
      if (!side_valid[i]) side_free_slot = 2'(i);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      side_valid <= '0;
      side_count <= '0;
    end else begin
      side_count <= side_count + 3'(side_enter) - 3'(side_leave);
      if (side_enter) side_valid[side_free_slot] <= 1'b1;
      if (side_leave) side_valid[held_side] <= 1'b0;
    end
  end

  // Fill the lowest free slot in every cycle, so that only the valid flags wait for the
  // decision at I1. A free slot's fields and order bits are never read.
  always_ff @(posedge clk) begin
    if (side_valid != '1) begin
      side_request[side_free_slot] <= held_request;
      side_bucket[side_free_slot]  <= held_bucket;
      side_fold[side_free_slot]    <= held_fold;
      for (int j = 0; j < SIDE_DEPTH; j++) begin
        side_behind[side_free_slot][j] <= side_valid[j]
                                          && joins(side_request[j].line, side_request[j].kind, side_bucket[j],
                                                   held_request.line, held_bucket, held_request.kind == KIND_WRITE);
        side_older[j][side_free_slot]  <= side_valid[j];
        side_older[side_free_slot][j]  <= 1'b0;
      end
    end
    if (side_leave)
      for (int i = 0; i < SIDE_DEPTH; i++) side_behind[i][held_side] <= 1'b0;
  end

  // Pick for the next cycle the oldest entry that no older entry holds back and whose
  // last check found nothing in flight to wait for. The entry at I1 is left out, and the
  // one chosen in this cycle is marked stale for the next, when it is at I1. The
  // pick keeps a copy of its entry, whose slot cannot be written while the entry waits.
  logic [SIDE_DEPTH-1:0] side_ready;
  logic [SIDE_DEPTH-1:0] side_first;
  logic [SIDE_DEPTH-1:0] side_at_check;

  // the slot of the retry at I1, registered at its choice
  always_ff @(posedge clk) begin
    if (reset) side_at_check <= '0;
    else for (int i = 0; i < SIDE_DEPTH; i++) side_at_check[i] <= choose_retry && side_pick == 2'(i);
  end

  always_comb begin
    for (int i = 0; i < SIDE_DEPTH; i++)
      side_ready[i] = side_valid[i] && !side_conflict[i] && side_behind[i] == '0 && !side_at_check[i];
    for (int i = 0; i < SIDE_DEPTH; i++) begin
      side_first[i] = side_ready[i];
      for (int j = 0; j < SIDE_DEPTH; j++)
        if (side_ready[j] && side_older[j][i]) side_first[i] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      side_pick_valid <= 1'b0;
      side_pick_stale <= 1'b0;
    end else begin
      side_pick_valid <= side_ready != '0;
      side_pick_stale <= choose_retry && side_first[side_pick];
    end
  end

  // The copy is loaded in every cycle, empty when nothing is picked, because every use
  // waits for the pick's valid flag. An enable would put the OR of the first flags in
  // front of every bit.
  always_ff @(posedge clk) begin
    side_pick          <= '0;
    side_pick_writer   <= 1'b0;
    side_chosen        <= '0;
    side_chosen_bucket <= '0;
    side_chosen_fold   <= '0;
    for (int i = 0; i < SIDE_DEPTH; i++)
      if (side_first[i]) begin
        side_pick          <= 2'(i);
        side_pick_writer   <= side_request[i].kind == KIND_WRITE;
        side_chosen        <= side_request[i];
        side_chosen_bucket <= side_bucket[i];
        side_chosen_fold   <= side_fold[i];
      end
  end

  // Reinsertion of the oldest line whose bucket lost a node.
  assign overflow_candidate_take = !reinsert_valid && overflow_candidate_valid && overflow_candidate_free
                                   && !init_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      reinsert_valid   <= 1'b0;
      reinsert_pending <= 1'b0;
    end else begin
      if (overflow_candidate_take) begin
        reinsert_valid  <= 1'b1;
        reinsert_node   <= overflow_candidate_node;
        reinsert_line   <= overflow_candidate_line;
        reinsert_bucket <= overflow_candidate_bucket;
        reinsert_key    <= tag_of(key_of(overflow_candidate_line[39:12], overflow_candidate_line[0]));
      end
      if (choose_reinsert) begin
        reinsert_pending <= 1'b1;
        reinsert_parity  <= parity;
      end else if (reinsert_pending) begin
        reinsert_pending <= 1'b0;
        if (issue_go) reinsert_valid <= 1'b0;
      end
    end
  end

  // A reinsertion normally takes a cycle that no request or acknowledgment wants. Once it
  // has waited REINSERT_PATIENCE cycles it takes the next issue slot of its parity, so
  // that an overflow line returns to its bucket under any load.
  logic [5:0] reinsert_waited;

  always_ff @(posedge clk) begin
    if (reset || !reinsert_valid || (reinsert_pending && issue_go)) begin
      reinsert_waited <= '0;
      reinsert_urgent <= 1'b0;
    end else if (!reinsert_urgent) begin
      reinsert_waited <= reinsert_waited + 6'd1;
      if (reinsert_waited == 6'(REINSERT_PATIENCE - 1)) reinsert_urgent <= 1'b1;
    end
  end

  // Stop taking requests while the writes in flight could fill the overflow list. A
  // write reserves a place from its take until C1 shows that it needs none, or until
  // its place is on the list after C6. The count keeps the write in C1 one cycle too
  // long, which only holds requests back a cycle early. It adds a write a cycle after
  // its take, to keep the carry chain off the take, so the write taken in the last
  // cycle is added to it wherever it is read.
  logic [4:0] overflow_reserved;
  logic       write_taken;
  logic       overflow_release_c1;
  logic       overflow_release_c6;

  assign overflow_release_c1 = commit_valid[1] && commit[1].operation.kind == OP_PROBE
                               && commit[1].operation.request.kind == KIND_WRITE && !commit[1].overflow_add;
  assign overflow_release_c6 = commit_valid[6] && commit[6].overflow_add;

  always_ff @(posedge clk) begin
    if (reset) overflow_reserved <= '0;
    else       overflow_reserved <= overflow_reserved + 5'(write_taken)
                                    - 5'(overflow_release_c1) - 5'(overflow_release_c6);
  end

  // Places taken or reserved only grow by the write taken in a cycle, so the sum of
  // the previous cycle and that write decide. The compares are registered apart from
  // the write taken and combined after the registers, which keeps the take off their
  // carry chains.
  logic overflow_full;
  logic overflow_last_place;
  logic take_write;
  logic stall_space_next;
  logic overflow_full_now;
  logic overflow_full_on_write;
  logic stall_short;

  assign take_write          = take_request && req_kind == KIND_WRITE;
  assign overflow_full       = 6'(overflow_count) + 6'(overflow_reserved) + 6'(write_taken) >= 6'(OVERFLOW_LINES);
  assign overflow_last_place = 6'(overflow_count) + 6'(overflow_reserved) + 6'(write_taken) == 6'(OVERFLOW_LINES - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_full_now      <= 1'b1;
      overflow_full_on_write <= 1'b1;
      stall_short            <= 1'b1;
      write_taken            <= 1'b0;
    end else begin
      overflow_full_now      <= overflow_full;
      overflow_full_on_write <= overflow_full || overflow_last_place;
      stall_short            <= !stall_space_next;
      write_taken            <= take_write;
    end
  end

  assign overflow_pressure = write_taken ? overflow_full_on_write : overflow_full_now;
  assign take_pressure     = overflow_pressure || stall_short;

  // Report the list as full while it takes no request, with the places that writes in flight hold
  assign overflow_list_full = overflow_pressure;


  // ---------------------------------------------------------------------------
  // Walk contexts

  logic        walk_load      [2];
  logic [11:0] walk_address   [2];
  logic        walk_pushed    [2];
  logic        walk_finished  [2];
  logic        walk_found_last [2];
  logic        walk_hit       [2];
  logic [11:0] walk_hit_node  [2];
  logic [28:0] walk_hit_key   [2];
  logic [11:0] walk_predecessor [2];
  logic        walk_predecessor_is_bucket [2];
  logic [11:0] walk_head      [2];
  logic [3:0]  walk_count     [2];
  logic [28:0] walk_head_key  [2];
  logic [11:0] walk_own_next  [2];
  logic [28:0] walk_own_key   [2];
  logic        walk_corrected [2];
  logic        walk_uncorrectable [2];
  logic        walk_take      [2];
  logic        walk_older;

  for (genvar i = 0; i < 2; i++) begin : g_walk
    assign walk_load[i] = issue_go && issue_parity == 1'(i);

    tracker_walk u_walk (
      .clk                        (clk),
      .reset                      (reset),
      .load                       (walk_load[i]),
      .load_mode                  (issue_mode),
      .load_key                   (issue_key),
      .load_target                (issue_target),
      .load_ends_on_miss          (issue_ends_on_miss),
      .bucket_head                (bucket_raw_word.head),
      .bucket_count               (bucket_raw_word.count),
      .bucket_key                 (bucket_raw_word.key),
      .bucket_clean               (bucket_clean),
      .link_next                  (link_raw_word.next),
      .link_key                   (link_raw_word.key),
      .link_clean                 (link_clean),
      .fixed_bucket_head          (bucket_fixed.head),
      .fixed_bucket_count         (bucket_fixed.count),
      .fixed_bucket_key           (bucket_fixed.key),
      .fixed_bucket_uncorrectable (bucket_fixed_uncorrectable),
      .fixed_link_next            (link_fixed.next),
      .fixed_link_key             (link_fixed.key),
      .fixed_link_uncorrectable   (link_fixed_uncorrectable),
      .take                       (walk_take[i]),
      .busy                       (walk_busy[i]),
      .busy_next                  (walk_busy_next[i]),
      .evaluating                 (walk_evaluating[i]),
      .read_address               (walk_address[i]),
      .pushed                     (walk_pushed[i]),
      .finished                   (walk_finished[i]),
      .hit                        (walk_hit[i]),
      .hit_node                   (walk_hit_node[i]),
      .hit_key                    (walk_hit_key[i]),
      .predecessor                (walk_predecessor[i]),
      .predecessor_is_bucket      (walk_predecessor_is_bucket[i]),
      .found_last                 (walk_found_last[i]),
      .head                       (walk_head[i]),
      .count                      (walk_count[i]),
      .head_key                   (walk_head_key[i]),
      .own_next                   (walk_own_next[i]),
      .own_key                    (walk_own_key[i]),
      .ecc_corrected              (walk_corrected[i]),
      .ecc_uncorrectable          (walk_uncorrectable[i])
    );

    always_ff @(posedge clk) begin
      if (!walk_busy[i]) walk_operation[i] <= issue_operation;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)             walk_older <= 1'b0;
    else if (walk_load[0]) walk_older <= walk_busy[1] ? 1'b1 : 1'b0;
    else if (walk_load[1]) walk_older <= walk_busy[0] ? 1'b0 : 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Link read port: the context evaluating in this cycle reads the next word of its
  // chain, and the node pool uses the port when no context does.

  logic        node_refill_busy;
  logic        node_refill_issue;
  logic [11:0] node_list_head;
  logic [12:0] node_list_count;
  logic        node_refill_stage [1:4];
  logic [11:0] node_refill_link;
  logic [11:0] node_refill_base;
  logic        node_refill_bad;

  always_comb begin
    if (walk_evaluating[0])      link_read_index = walk_address[0];
    else if (walk_evaluating[1]) link_read_index = walk_address[1];
    else                         link_read_index = node_list_head;
  end

  // ---------------------------------------------------------------------------
  // Forward of a read or flush that found no node: its context hands it to the read
  // forward queue in the cycle its walk ends. Requests are taken only while the queue
  // keeps a place for each context, so the push never waits, and the two contexts end
  // their walks in cycles of opposite parity, so they never push together.

  logic        read_push [2];
  logic          forward_now;
  read_forward_t forward_now_data;

  assign read_push[0] = walk_pushed[0];
  assign read_push[1] = walk_pushed[1];

  assign forward_now = read_push[0] || read_push[1];

  // the context in its check cycle is the one whose slot is the other parity
  assign forward_now_data = parity ? walk_operation[0].request[$bits(request_t)-1:6]
                                    : walk_operation[1].request[$bits(request_t)-1:6];

  // ---------------------------------------------------------------------------
  // Commit stage C0: take the finished walk of every other operation, from registers
  // only, and start its read-modify-write.

  logic [4:0]  forward_read_count;
  logic [2:0]  entry_ready_count;
  logic [2:0]  node_ready_count;
  logic        entry_ready_push;
  logic        node_ready_push;
  logic        unused_entry_ready_valid;
  logic        unused_node_ready_valid;
  logic [19:0] entry_ready_head;
  logic [23:0] node_ready_head;
  logic [19:0] entry_ready_first;
  logic [19:0] entry_ready_second;
  logic [23:0] node_ready_first;
  logic [23:0] node_ready_second;
  logic        entry_pop_late;
  logic        node_pop_late;

  // Every output queue of the commit stage has a registered reservation: its entries
  // and the operations in C2 to C6 that may push into it. An operation adds one as it
  // enters C2 and gives it back when it leaves C6 without pushing, and a pop gives
  // one back. The operation in C1 is added to the registered count.
  function automatic logic is_write(input op_kind_t kind, input logic [1:0] request_kind);
    return kind == OP_PROBE && request_kind == KIND_WRITE;
  endfunction

  logic       store_forward;
  logic       store_stall;
  logic       store_segment;
  logic       store_free;
  logic       c1_write;
  logic       c1_probe;
  logic       c1_ack;
  logic       c6_write;
  logic       c6_probe;
  logic       c6_ack;
  logic       c6_release;
  logic       engine_inject;
  logic       forward_write_pop;
  logic       segment_pop;
  logic       node_free_pop;
  logic [9:0] forward_write_reserved;
  logic [4:0] stall_reserved;
  logic [4:0] segment_reserved;
  logic [4:0] free_reserved;

  assign c1_write = commit_valid[1] && is_write(commit[1].operation.kind, commit[1].operation.request.kind);
  assign c1_probe = commit_valid[1] && commit[1].operation.kind == OP_PROBE;
  assign c1_ack   = commit_valid[1] && commit[1].operation.kind == OP_ACK;
  assign c6_write = commit_valid[6] && is_write(commit[6].operation.kind, commit[6].operation.request.kind);
  assign c6_probe = commit_valid[6] && commit[6].operation.kind == OP_PROBE;
  assign c6_ack   = commit_valid[6] && commit[6].operation.kind == OP_ACK;

  assign c6_release = commit_valid[6] && commit[6].operation.kind == OP_RELEASE;

  always_ff @(posedge clk) begin
    if (reset) begin
      forward_write_reserved <= '0;
      stall_reserved         <= '0;
      segment_reserved       <= '0;
      free_reserved          <= '0;
    end else begin
      forward_write_reserved <= forward_write_reserved + 10'(c1_write) + 10'(engine_inject)
                                - 10'((c6_write || c6_release) && !store_forward) - 10'(forward_write_pop);
      stall_reserved         <= stall_reserved + 5'(c1_probe) - 5'(c6_probe && !store_stall)
                                - 5'(stall_valid && stall_ready);
      segment_reserved       <= segment_reserved + 5'(c1_ack) - 5'(c6_ack && !store_segment) - 5'(segment_pop);
      free_reserved          <= free_reserved + 5'(c1_ack) + 5'(engine_inject)
                                - 5'((c6_ack || c6_release) && !store_free) - 5'(node_free_pop);
    end
  end

  // Stop taking requests while the probes in flight and the records on their way
  // could fill the stall queue, so that it never holds back the stall output. A probe
  // counts from its take until its walk pushes a read miss, it leaves C6 without a
  // stall record or its record leaves the stall output queue. Every event reaches the
  // count one cycle late, to keep the take, the walk check and the stall pop off its
  // carry chain, so the count is that of the cycle before and the compare adds the
  // events of that cycle back.
  logic [7:0] stall_probes;
  logic       request_taken;
  logic       read_missed;
  logic       probe_left;
  logic       stall_popped_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      stall_probes      <= '0;
      request_taken     <= 1'b0;
      read_missed       <= 1'b0;
      probe_left        <= 1'b0;
      stall_popped_late <= 1'b0;
    end else begin
      stall_probes      <= stall_probes + 8'(request_taken) - 8'(read_missed) - 8'(probe_left)
                           - 8'(stall_popped_late);
      request_taken     <= take_request;
      read_missed       <= read_push[0] || read_push[1];
      probe_left        <= c6_probe && !store_stall;
      stall_popped_late <= stall_valid && stall_ready;
    end
  end

  assign stall_space_next = 9'(stall_free_count) + 9'(read_missed) + 9'(probe_left) + 9'(stall_popped_late)
                            >= 9'(stall_probes) + 9'(request_taken) + 9'd3;

`ifndef SYNTHESIS
  // the count against the probes found in every stage
  logic [7:0] stall_probes_found;

  always_comb begin
    stall_probes_found = 8'(side_count) + 8'(held_pending && held_fresh) + 8'(stall_reserved)
                         + 8'(commit_valid[1] && commit[1].operation.kind == OP_PROBE);
    for (int i = 0; i < 2; i++) begin
      stall_probes_found += 8'(walk_busy[i] && walk_operation[i].kind == OP_PROBE);
      stall_probes_found += 8'(finished_valid[i] && finished_operation[i].kind == OP_PROBE);
    end
  end

  always_ff @(posedge clk)
    if (!reset) assert (stall_probes_found == stall_probes + 8'(request_taken) - 8'(read_missed) - 8'(probe_left)
                                              - 8'(stall_popped_late));
`endif

  logic write_room;
  logic hit_room;
  logic ack_room;
  logic release_room;

  // Room in the queues is registered one cycle early. Their fill and the commits that
  // will push into them grow by at most one a cycle, so a margin of two is enough.
  // The flags are also combined for each kind of operation the commit stage takes.
  logic forward_write_room_next;
  logic stall_room_next;
  logic segment_room_next;
  logic free_room_next;
  logic entry_available_next;
  logic node_available_next;

  // an entry and a node stay ready after the pop now due and one more taken in this cycle
  assign forward_write_room_next = 11'(forward_write_reserved) + 11'(c1_write) + 11'd2 <= 11'(FORWARD_DEPTH);
  assign stall_room_next         = 6'(stall_reserved) + 6'(c1_probe) + 6'd2 <= 6'(STALL_DEPTH);
  assign segment_room_next       = 6'(segment_reserved) + 6'(c1_ack) + 6'd2 <= 6'(SEGMENT_DEPTH);
  assign free_room_next          = 6'(free_reserved) + 6'(c1_ack) + 6'd2 <= 6'(FREE_DEPTH);
  assign entry_available_next    = entry_ready_count + 3'(entry_ready_push) - 3'(entry_pop_late) >= 3'd2;
  assign node_available_next     = node_ready_count + 3'(node_ready_push) - 3'(node_pop_late) >= 3'd2;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_reserve       <= 1'b0;
      write_room         <= 1'b0;
      hit_room           <= 1'b0;
      ack_room           <= 1'b0;
      release_room       <= 1'b0;
    end else begin
      read_reserve       <= 6'(forward_read_count) + 6'd4 <= 6'(READ_DEPTH);
      write_room         <= entry_available_next && node_available_next && forward_write_room_next
                            && stall_room_next;
      hit_room           <= stall_room_next;
      ack_room           <= segment_room_next && free_room_next;
      release_room       <= forward_write_room_next && free_room_next;
    end
  end

  // A finished walk other than a read miss hands its result to the context's result
  // register as soon as that is free, and the context is free for the next operation.
  // Results are handed over in issue order, so a walk waits while the other context
  // holds an older operation.
  for (genvar i = 0; i < 2; i++) begin : g_finished
    assign walk_take[i] = walk_finished[i] && !finished_valid[i] && !(walk_busy[1-i] && walk_older == 1'(1 - i));

    logic line_hit;
    logic write;

    assign line_hit = walk_operation[i].kind == OP_PROBE && (walk_hit[i] || walk_operation[i].overflow_hit);

    // Freeing a node between two others rewrites its predecessor's link, and a read that
    // took the bucket count before that write would walk one node past the new end and
    // could match a stale key there. Such an acknowledgment or unlink keeps its whole
    // bucket until its table writes.
    logic middle;

    assign middle = !walk_found_last[i] && !walk_predecessor_is_bucket[i];
    assign write    = walk_operation[i].kind == OP_PROBE && walk_operation[i].request.kind == KIND_WRITE;

    // The result register follows its walk in every cycle while it is empty, so that the
    // take drives only the valid flag.
    always_ff @(posedge clk) begin
      if (!finished_valid[i]) begin
        finished_operation[i]             <= walk_operation[i];
        // an acknowledgment learns its line from the word that points to its node
        if (walk_operation[i].kind == OP_ACK && !walk_operation[i].overflow_hit) begin
          finished_operation[i].request.line <= line_of_key(walk_hit_key[i], walk_operation[i].bucket);
          finished_operation[i].fold         <= tag_of(walk_hit_key[i]);
        end
        finished_operation[i].known       <= walk_operation[i].kind != OP_ACK || walk_operation[i].overflow_hit
                                             || (walk_hit[i] && !middle);
        finished_hit[i]                   <= walk_hit[i];
        finished_hit_node[i]              <= walk_hit_node[i];
        finished_predecessor[i]           <= walk_predecessor[i];
        finished_predecessor_is_bucket[i] <= walk_predecessor_is_bucket[i];
        finished_found_last[i]            <= walk_found_last[i];
        finished_bucket_word[i]           <= {walk_head_key[i], walk_count[i], walk_head[i]};
        finished_own_word[i]              <= {walk_own_key[i], walk_own_next[i]};
        // write, read or flush with a node, acknowledgment, reinsertion
        finished_class[i] <= {walk_operation[i].kind == OP_REINSERT, walk_operation[i].kind == OP_ACK,
                              walk_operation[i].kind == OP_PROBE && walk_operation[i].request.kind != KIND_WRITE,
                              walk_operation[i].kind == OP_PROBE && walk_operation[i].request.kind == KIND_WRITE};
        // decode what C0 needs here, to keep it off the choice between the contexts
        finished_line_hit[i]     <= line_hit;
        finished_new_line[i]     <= write && !line_hit;
        finished_node_read[i]    <= line_hit || walk_operation[i].kind == OP_ACK;
        finished_overflow_add[i] <= write && !line_hit && walk_count[i] >= 4'd8;
      end
    end
  end

  logic commit_take;
  logic commit_select;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (reset)                                              finished_valid[i] <= 1'b0;
      else if (walk_take[i])                                  finished_valid[i] <= 1'b1;
      else if (commit_take && commit_select == 1'(i))         finished_valid[i] <= 1'b0;
    end
    if (reset)             finished_older <= 1'b0;
    else if (walk_take[0]) finished_older <= finished_valid[1] ? 1'b1 : 1'b0;
    else if (walk_take[1]) finished_older <= finished_valid[0] ? 1'b0 : 1'b1;
  end

  logic        context_allowed [2];
  logic        context_line_hit [2];
  logic [11:0] context_node [2];
  logic        ack_in_commit;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic probe;
      probe = finished_operation[i].kind == OP_PROBE;
      context_line_hit[i] = finished_line_hit[i];
      if (probe) context_node[i] = finished_operation[i].overflow_hit ? finished_operation[i].overflow_node
                                                                       : finished_hit_node[i];
      else       context_node[i] = finished_operation[i].node;
      // A write waits for a ready node even when its line has one, to keep the hit off
      // this path. A write bound for the overflow list had its place reserved when it
      // was taken.
      context_allowed[i] = (finished_class[i] & {1'b1, ack_room && !ack_in_commit, hit_room, write_room}) != '0;
    end
  end

  operation_t selected;
  logic       selected_write;
  logic       selected_node_read;
  commit_t    commit_entry;

  always_comb begin
    logic take0;
    logic take1;
    take0 = finished_valid[0] && context_allowed[0];
    take1 = finished_valid[1] && context_allowed[1];
    commit_take   = (take0 || take1) && !engine_urgent;
    commit_select = finished_older ? take1 : !take0;
  end

  assign selected           = finished_operation[commit_select];
  assign selected_write     = finished_class[commit_select][0];
  assign selected_node_read = finished_node_read[commit_select];

  // Only one acknowledgment is between C1 and C5 at a time, so that the release engine
  // is free whenever one reaches C5. The flag is registered from the take and C1 to C4.
  logic ack_entering;

  always_comb begin
    ack_entering = commit_take && finished_class[commit_select][2];
    for (int s = 1; s <= 4; s++)
      if (commit_valid[s] && commit[s].operation.kind == OP_ACK) ack_entering = 1'b1;
  end

  // acknowledgments and unlinks from I1 to C5
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_flying <= 1'b0;
    end else begin
      ack_flying <= ack_hold_pending || unlink_pending;
      for (int i = 0; i < 2; i++) begin
        if (walk_busy[i] && walk_operation[i].kind == OP_ACK) ack_flying <= 1'b1;
        if (finished_valid[i] && finished_operation[i].kind == OP_ACK) ack_flying <= 1'b1;
      end
      for (int s = 1; s <= 5; s++)
        if (commit_valid[s] && commit[s].operation.kind == OP_ACK) ack_flying <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) ack_in_commit <= 1'b0;
    else       ack_in_commit <= ack_entering;
  end

  always_comb begin
    commit_entry.operation             = selected;
    commit_entry.line_hit              = context_line_hit[commit_select];
    commit_entry.node                  = context_node[commit_select];
    commit_entry.found                 = finished_hit[commit_select];
    commit_entry.predecessor           = finished_predecessor[commit_select];
    commit_entry.predecessor_is_bucket = finished_predecessor_is_bucket[commit_select];
    commit_entry.found_last            = finished_found_last[commit_select];
    commit_entry.bucket_word           = finished_bucket_word[commit_select];
    commit_entry.own_word              = finished_own_word[commit_select];
    commit_entry.new_entry             = entry_ready_head[19:8];
    commit_entry.new_generation        = entry_ready_head[7:0] + 8'd1;
    commit_entry.new_node              = node_ready_head[23:12];
    commit_entry.new_base              = node_ready_head[11:0];
    commit_entry.overflow_add          = finished_overflow_add[commit_select];
    commit_entry.node_read             = selected_node_read;
    commit_entry.stall_index           = '0;
    commit_entry.head_empty            = 1'b0;
    commit_entry.head_last             = 1'b0;
    commit_entry.head_epoch            = '0;
  end

  logic entry_pop;
  logic node_pop;

  assign entry_pop = commit_take && selected_write;
  assign node_pop  = commit_take && finished_new_line[commit_select];

  // The ready queues are popped one cycle after the take, so a take in that cycle
  // uses the entry behind the one leaving.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_pop_late <= 1'b0;
      node_pop_late  <= 1'b0;
    end else begin
      entry_pop_late <= entry_pop;
      node_pop_late  <= node_pop;
    end
  end

  assign entry_ready_head = entry_pop_late ? entry_ready_second : entry_ready_first;
  assign node_ready_head  = node_pop_late ? node_ready_second : node_ready_first;

  // Stages C1 to C6. The node word read at C1 is corrected at C4, the new words are
  // computed at C5 and handed to the table write registers at C6, so they reach the
  // tables at the end of C7. C7 keeps only the bucket for the hazard check.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 1; s <= 7; s++) commit_valid[s] <= 1'b0;
    end else begin
      commit_valid[1] <= commit_take;
      for (int s = 2; s <= 7; s++) commit_valid[s] <= commit_valid[s-1];
      if (engine_inject) commit_valid[5] <= 1'b1;
    end
    commit[1] <= commit_entry;
    for (int s = 2; s <= 6; s++) commit[s] <= commit[s-1];
    if (engine_inject) commit[5] <= engine_commit;
    commit_bucket_late <= commit[6].operation.bucket;
    commit_writer_late <= commit[6].operation.writer;
    commit_key_late    <= commit[6].operation.fold;
    commit_known_late  <= commit[6].operation.known;
  end

  // C4: corrected node word, and the distance of the acknowledged entry from the
  // oldest live entry of its node
  node_word_t  node_current;
  logic        node_current_bad;
  logic        node_current_empty;
  logic        node_current_writes;
  logic [12:0] node_current_last;
  logic [11:0] ack_distance;

  always_ff @(posedge clk) begin
    node_current        <= engine_inject ? engine_node : node_fixed;
    node_current_bad    <= engine_inject ? 1'b0 : node_fixed_uncorrectable;
    node_current_empty  <= engine_live_zero;
    node_current_writes <= engine_inject ? engine_node.live != '0 : node_fixed.live != '0;
    node_current_last   <= (engine_inject ? engine_node.live : node_fixed.live) - 13'd1;
    ack_distance        <= commit[4].operation.ordinal - node_fixed.head;
  end

  // C5: new words and outputs
  logic         result_node_write;
  node_word_t   result_node_word;
  logic         result_entry_write;
  entry_word_t  result_entry_word;
  logic         result_bucket_write;
  bucket_word_t result_bucket_word;
  logic         result_link_write;
  logic [11:0]  result_link_index;
  link_word_t   result_link_word;
  logic         result_forward;
  forward_t     result_forward_data;
  logic         result_stall;
  stall_t       result_stall_data;
  logic         result_segment;
  logic [12:0]  result_segment_count;
  logic         result_free;
  logic [11:0]  result_free_base;
  logic         result_overflow_add;
  logic         result_overflow_remove;
  logic         result_overflow_mark;
  logic         result_stale;
  logic         result_delete;

  // Live entries minus the detached ones, less one: its sign says whether the entry
  // is still live and its value whether any live entry is left.
  logic [13:0] ack_balance;
  logic        ack_live;
  logic        ack_empty;
  logic        line_busy;
  logic        probe_write;
  logic [21:0] new_tag;

  // A release step takes the head of the line's list: a write always, a read or flush
  // only while the line has no outstanding write.
  logic        op_release;
  logic        release_write;
  logic        release_now;
  logic        release_emptied;
  logic        release_continue;
  logic [12:0] release_live;

  assign op_release       = commit_valid[5] && commit[5].operation.kind == OP_RELEASE;
  assign release_write    = commit[5].operation.request.kind == KIND_WRITE;
  // The engine keeps a flag for a node word with no live write, to keep the compare off
  // the commit decisions.
  assign release_now      = op_release && !commit[5].head_empty && (release_write || node_current_empty);
  assign release_emptied  = commit[5].head_empty || (release_now && commit[5].head_last);
  assign release_continue = release_now && !commit[5].head_last;
  assign release_live     = node_current.live + 13'(release_now && release_write);

  assign ack_balance = {1'b0, node_current.live} + ~{2'b00, ack_distance};
  assign ack_live    = !node_current_bad && !ack_balance[13];
  // An acknowledgment of the youngest live entry empties the node. The compare with the
  // live count less one, taken at C4, keeps the sum off the node free flag.
  assign ack_empty   = {1'b0, ack_distance} == node_current_last && !node_current.stalled && !node_current.resend;
  assign line_busy   = node_current_bad || node_current.stalled || node_current.resend;
  assign probe_write = commit[5].operation.request.kind == KIND_WRITE;
  assign new_tag     = {epoch, commit[5].new_generation, commit[5].new_entry};

  // new words, chosen by the operation alone
  always_comb begin
    result_forward_data = {commit[5].operation.request.kind, commit[5].operation.request.requester,
                           commit[5].operation.request.seq, commit[5].operation.request.line,
                           commit[5].operation.request.slot, new_tag, 1'b0, 7'd0, 1'b0, 12'd0};

    // A forwarded write names the youngest live write of its line, which it supersedes.
    if (probe_write && commit[5].line_hit && node_current_writes) begin
      result_forward_data.supersede_valid = 1'b1;
      result_forward_data.supersede_entry = node_current.tail;
    end
    if (commit[5].operation.kind == OP_RELEASE) begin
      result_forward_data.tag         = release_write ? {commit[5].head_epoch, new_tag[19:0]} : 22'd0;
      result_forward_data.released    = 1'b1;
      result_forward_data.stall_index = commit[5].stall_index;
    end
    result_stall_data   = {commit[5].operation.request.kind, commit[5].operation.request.requester,
                           commit[5].operation.request.seq, commit[5].operation.request.line,
                           commit[5].operation.request.slot, probe_write ? new_tag : 22'd0, commit[5].node};

    result_entry_word            = '0;
    result_entry_word.generation = commit[5].new_generation;
    result_entry_word.requester  = commit[5].operation.request.requester;
    result_entry_word.seq        = commit[5].operation.request.seq;
    if (commit[5].line_hit) begin
      result_entry_word.node    = commit[5].node;
      result_entry_word.listed  = !line_busy;
      result_entry_word.ordinal = node_current.head + node_current.live[11:0];
      result_entry_word.link    = node_current.tail;
    end else begin
      result_entry_word.node    = commit[5].new_node;
      result_entry_word.listed  = 1'b1;
      result_entry_word.ordinal = commit[5].new_base;
    end
    if (commit[5].operation.kind == OP_RELEASE) result_entry_word.listed = 1'b1;

    result_node_word = node_current;
    unique case (commit[5].operation.kind)
      OP_PROBE: begin
        if (!probe_write || (commit[5].line_hit && line_busy)) begin
          result_node_word.stalled = 1'b1;
        end else if (commit[5].line_hit) begin
          result_node_word.tail = commit[5].new_entry;
          result_node_word.live = node_current.live + 13'd1;
        end else begin
          result_node_word = {commit[5].operation.bucket, 1'b0, 1'b0, 13'd1, commit[5].new_base,
                              commit[5].new_entry};
        end
      end
      OP_RELEASE: begin
        result_node_word.stalled = !release_emptied;
        result_node_word.live    = release_live;
        if (release_now && release_write) result_node_word.tail = commit[5].new_entry;
      end
      default: begin
        result_node_word.head = commit[5].operation.ordinal + 12'd1;
        result_node_word.live = ack_balance[12:0];
      end
    endcase
    result_free_base     = commit[5].operation.kind == OP_RELEASE || commit[5].operation.unlink ? node_current.head
                           : commit[5].operation.ordinal + 12'd1;
    result_segment_count = {1'b0, ack_distance} + 13'd1;

    // A new line goes to the head of its chain, and so does an overflow line that
    // returns. A node that is freed leaves its bucket one node shorter, and the node's
    // successor takes its place in the predecessor or in the bucket word. A freed last
    // node leaves the predecessor as the last, whose link is then never followed.
    result_bucket_word = commit[5].bucket_word;
    result_link_word   = {commit[5].bucket_word.key, commit[5].bucket_word.head};
    result_link_index  = commit[5].operation.kind inside {OP_ACK, OP_RELEASE} ? commit[5].predecessor
                         : commit[5].operation.kind == OP_REINSERT ? commit[5].operation.node : commit[5].new_node;
    if (commit[5].operation.kind inside {OP_ACK, OP_RELEASE}) begin
      result_bucket_word.count = commit[5].bucket_word.count - 4'd1;
      result_link_word         = commit[5].own_word;
      if (commit[5].predecessor_is_bucket && !commit[5].found_last) begin
        result_bucket_word.head = commit[5].own_word.next;
        result_bucket_word.key  = commit[5].own_word.key;
      end
    end else begin
      result_bucket_word.count = commit[5].bucket_word.count + 4'd1;
      result_bucket_word.key   = key_of(commit[5].operation.request.line[39:12], commit[5].operation.request.line[0]);
      result_bucket_word.head  = commit[5].operation.kind == OP_REINSERT ? commit[5].operation.node
                                 : commit[5].new_node;
    end
  end

  // decisions
  logic op_probe;
  logic op_ack;
  logic op_reinsert;
  logic release_empties;
  logic reinsert_fits;

  assign op_probe        = commit_valid[5] && commit[5].operation.kind == OP_PROBE;
  assign op_ack          = commit_valid[5] && commit[5].operation.kind == OP_ACK && !commit[5].operation.unlink;
  assign op_reinsert     = commit_valid[5] && commit[5].operation.kind == OP_REINSERT;
  assign reinsert_fits   = op_reinsert && overflow_verify_hit && commit[5].bucket_word.count < 4'd8;
  assign release_empties = op_release && node_current_empty
                           && (commit[5].head_empty || (commit[5].head_last && !release_write));

  // Decode at C4 which table writes each outcome at C5 would make, so that only the
  // liveness and emptiness of the node are left for C5. An injected release step finds
  // C4 empty and every flag clear.
  logic c5_insert;
  logic c5_ack_chained;
  logic c5_ack_listed;
  logic c5_unlink_chained;
  logic c5_unlink_listed;
  logic c5_link_unlinks;
  logic ack_drops;
  logic unlink_drops;
  logic chained_frees;
  logic listed_frees;

  always_ff @(posedge clk) begin
    if (reset) begin
      c5_insert         <= 1'b0;
      c5_ack_chained    <= 1'b0;
      c5_ack_listed     <= 1'b0;
      c5_unlink_chained <= 1'b0;
      c5_unlink_listed  <= 1'b0;
    end else begin
      c5_insert         <= commit_valid[4] && is_write(commit[4].operation.kind, commit[4].operation.request.kind)
                           && !commit[4].line_hit && !commit[4].overflow_add;
      c5_ack_chained    <= commit_valid[4] && commit[4].operation.kind == OP_ACK && !commit[4].operation.unlink
                           && commit[4].found && !commit[4].operation.overflow_hit;
      c5_ack_listed     <= commit_valid[4] && commit[4].operation.kind == OP_ACK && !commit[4].operation.unlink
                           && commit[4].operation.overflow_hit;
      c5_unlink_chained <= commit_valid[4] && commit[4].operation.kind == OP_ACK && commit[4].operation.unlink
                           && commit[4].found && !commit[4].operation.overflow_hit;
      c5_unlink_listed  <= commit_valid[4] && commit[4].operation.kind == OP_ACK && commit[4].operation.unlink
                           && commit[4].operation.overflow_hit;
    end
    c5_link_unlinks <= !commit[4].predecessor_is_bucket && !commit[4].found_last;
  end

  // The engine's unlink frees its node only if the node is still found empty and idle.
  assign ack_drops     = ack_live && ack_empty;
  assign unlink_drops  = !node_current_bad && !node_current_writes && !node_current.stalled && !node_current.resend;
  assign chained_frees = (c5_ack_chained && ack_drops) || (c5_unlink_chained && unlink_drops);
  assign listed_frees  = (c5_ack_listed && ack_drops) || (c5_unlink_listed && unlink_drops);

  always_comb begin
    result_stall           = op_probe && (!probe_write || (commit[5].line_hit && line_busy));
    result_forward         = (op_probe && probe_write && !(commit[5].line_hit && line_busy)) || release_now;
    result_entry_write     = (op_probe && probe_write) || (release_now && release_write);
    result_node_write      = (op_probe && (!node_current_bad || !commit[5].line_hit)) || (op_ack && ack_live)
                             || op_release;
    result_segment         = op_ack && ack_live;
    result_delete          = op_ack && ack_live;
    result_stale           = op_ack && !ack_live;
    result_free            = chained_frees || listed_frees;
    result_overflow_add    = op_probe && probe_write && !commit[5].line_hit && commit[5].overflow_add;
    result_overflow_remove = listed_frees || reinsert_fits;
    result_overflow_mark   = chained_frees;
    result_bucket_write    = c5_insert || chained_frees || reinsert_fits;
    result_link_write      = c5_insert || (chained_frees && c5_link_unlinks) || reinsert_fits;
  end

`ifndef SYNTHESIS
  // the flags decoded at C4 against the outcome at C5
  logic op_unlink;
  logic node_frees;

  assign op_unlink  = commit_valid[5] && commit[5].operation.kind == OP_ACK && commit[5].operation.unlink;
  assign node_frees = (op_ack && ack_live && ack_empty && (commit[5].operation.overflow_hit || commit[5].found))
                      || (op_unlink && !node_current_bad && !node_current_writes && !node_current.stalled
                          && !node_current.resend && (commit[5].operation.overflow_hit || commit[5].found));

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (node_frees == (chained_frees || listed_frees));
      assert (result_overflow_remove == ((node_frees && commit[5].operation.overflow_hit) || reinsert_fits));
      assert (result_bucket_write == ((op_probe && probe_write && !commit[5].line_hit && !commit[5].overflow_add)
                                      || (node_frees && !commit[5].operation.overflow_hit) || reinsert_fits));
      assert (result_link_write == ((op_probe && probe_write && !commit[5].line_hit && !commit[5].overflow_add)
                                    || (node_frees && !commit[5].operation.overflow_hit
                                        && !commit[5].predecessor_is_bucket && !commit[5].found_last)
                                    || reinsert_fits));
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Release engine. An acknowledgment that finds its node stalled hands the node word
  // it writes to the engine, which examines the line's list one record at a time. The
  // engine holds the line from the acknowledgment's C5 until its examination ends or
  // its unlink issues, so no request of the line is taken meanwhile. It waits only for
  // the records that were on their way to the stall queue when it started, holding
  // back later ones, and injects each step into C5 in a cycle that C4 leaves free.

  typedef enum logic [2:0] { ENGINE_IDLE, ENGINE_DRAIN, ENGINE_LOAD, ENGINE_STEP, ENGINE_UNLINK } engine_state_t;

  engine_state_t engine_state;
  logic          engine_drained;
  logic [4:0]    stall_pushed;
  logic [4:0]    stall_popped;
  logic [4:0]    engine_snapshot;
  logic          stall_hold;

  assign engine_start   = op_ack && ack_live && node_current.stalled;
  assign engine_bucket  = engine_record.operation.bucket;
  assign engine_line    = engine_record.operation.request.line;
  assign engine_key     = engine_record.operation.fold;

  // The busy flag has a register of its own, because the hazard compares of every source
  // wait for it.
`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!reset) assert (engine_active == (engine_state != ENGINE_IDLE));
`endif

  // count the records pushed into the stall output queue and those the stall queue took
  always_ff @(posedge clk) begin
    if (reset) begin
      stall_pushed <= '0;
      stall_popped <= '0;
    end else begin
      stall_pushed <= stall_pushed + 5'(store_stall);
      stall_popped <= stall_popped + 5'(stall_valid && stall_ready);
    end
  end

  // Records after the snapshot stay in the stall output queue until the examination
  // ends, and the examination starts once the stall queue has appended the last one
  // before it. The unlink lets them go, because it needs an idle walk context, and
  // probes that wait for room in a held queue could take both.
  assign stall_hold     = engine_active && engine_state != ENGINE_UNLINK && stall_popped == engine_snapshot;
  assign engine_drained = stall_popped == engine_snapshot && stall_idle;

  // A step that has waited eight cycles for C4 to be free stops the commit stage from
  // taking new operations until it is in.
  logic [2:0] engine_waited;

  always_ff @(posedge clk) begin
    if (reset || engine_state != ENGINE_LOAD || engine_inject) engine_waited <= '0;
    else if (head_ready && release_room && !engine_urgent)    engine_waited <= engine_waited + 3'd1;
  end

  assign engine_urgent  = engine_waited == '1;
  assign examine_start  = engine_state == ENGINE_DRAIN && engine_drained;
  assign examine_node   = engine_record.node;
  assign engine_inject  = engine_state == ENGINE_LOAD && head_ready && release_room && !commit_valid[4];
  assign head_pop       = release_now;
  assign examine_end    = engine_state == ENGINE_STEP && !release_continue;

  always_comb begin
    engine_commit                   = engine_record;
    engine_commit.line_hit          = 1'b1;
    engine_commit.operation.request = {head_kind, head_requester, head_seq, head_line, 6'd0};
    engine_commit.new_entry         = head_tag[11:0];
    engine_commit.new_generation    = head_tag[19:12];
    engine_commit.stall_index       = head_index;
    engine_commit.head_empty        = head_empty;
    engine_commit.head_last         = head_last;
    engine_commit.head_epoch        = head_tag[21:20];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_state   <= ENGINE_IDLE;
      engine_active  <= 1'b0;
      unlink_valid   <= 1'b0;
      unlink_pending <= 1'b0;
    end else begin
      unique case (engine_state)
        // The idle engine follows C5 in every cycle, so that the start drives only the
        // state. Nothing reads the copy until the engine is active.
        ENGINE_IDLE: begin
          engine_record                 <= commit[5];
          engine_record.operation.kind  <= OP_RELEASE;
          engine_record.operation.known <= 1'b1;
          engine_node                   <= result_node_word;
          engine_live_zero              <= ack_balance[12:0] == '0;
          engine_snapshot               <= stall_pushed + 5'(store_stall);
          if (engine_start) begin
            engine_active <= 1'b1;
            engine_state  <= ENGINE_DRAIN;
          end
        end
        ENGINE_DRAIN: if (engine_drained) engine_state <= ENGINE_LOAD;
        ENGINE_LOAD:  if (engine_inject) engine_state <= ENGINE_STEP;
        ENGINE_STEP: begin
          if (release_continue) begin
            engine_node      <= result_node_word;
            engine_live_zero <= node_current_empty && !release_write;
            engine_state     <= ENGINE_LOAD;
          end else if (release_empties) begin
            unlink_valid <= 1'b1;
            engine_state <= ENGINE_UNLINK;
          end else begin
            engine_active <= 1'b0;
            engine_state  <= ENGINE_IDLE;
          end
        end
        ENGINE_UNLINK: begin
          if (unlink_pending && issue_go) begin
            unlink_valid  <= 1'b0;
            engine_active <= 1'b0;
            engine_state  <= ENGINE_IDLE;
          end
        end
        default: begin
          engine_active <= 1'b0;
          engine_state  <= ENGINE_IDLE;
        end
      endcase

      // issue of the unlink in the acknowledgments' turn
      if (choose_ack && unlink_want) begin
        unlink_pending <= 1'b1;
        unlink_parity  <= parity;
      end else begin
        unlink_pending <= 1'b0;
      end
    end
  end

  // C6 registers
  logic         store_node_write;
  node_word_t   store_node_word;
  logic         store_entry_write;
  entry_word_t  store_entry_word;
  logic         store_bucket_write;
  bucket_word_t store_bucket_word;
  logic         store_link_write;
  logic [11:0]  store_link_index;
  link_word_t   store_link_word;
  forward_t     store_forward_data;
  stall_t       store_stall_data;
  logic [12:0]  store_segment_count;
  logic [11:0]  store_free_base;
  logic         store_overflow_add;
  logic         store_overflow_remove;
  logic         store_overflow_mark;
  logic         store_stale;
  logic         store_delete;
  logic [11:0]  store_delete_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      store_node_write      <= 1'b0;
      store_entry_write     <= 1'b0;
      store_bucket_write    <= 1'b0;
      store_link_write      <= 1'b0;
      store_forward         <= 1'b0;
      store_stall           <= 1'b0;
      store_segment         <= 1'b0;
      store_free            <= 1'b0;
      store_overflow_add    <= 1'b0;
      store_overflow_remove <= 1'b0;
      store_overflow_mark   <= 1'b0;
      store_stale           <= 1'b0;
      store_delete          <= 1'b0;
    end else begin
      store_node_write      <= result_node_write;
      store_entry_write     <= result_entry_write;
      store_bucket_write    <= result_bucket_write;
      store_link_write      <= result_link_write;
      store_forward         <= result_forward;
      store_stall           <= result_stall;
      store_segment         <= result_segment;
      store_free            <= result_free;
      store_overflow_add    <= result_overflow_add;
      store_overflow_remove <= result_overflow_remove;
      store_overflow_mark   <= result_overflow_mark;
      store_stale           <= result_stale;
      store_delete          <= result_delete;
    end
    store_node_word     <= result_node_word;
    store_entry_word    <= result_entry_word;
    store_bucket_word   <= result_bucket_word;
    store_link_index    <= result_link_index;
    store_link_word     <= result_link_word;
    store_forward_data  <= result_forward_data;
    store_stall_data    <= result_stall_data;
    store_segment_count <= result_segment_count;
    store_delete_entry  <= commit[5].operation.entry;
    store_free_base     <= result_free_base;
  end

  // ---------------------------------------------------------------------------
  // Table write ports

  logic        node_free_drain_list;
  logic [23:0] node_free_head;
  logic        reclaim_write;
  logic        reclaim_freeing;
  entry_word_t reclaim_write_word;
  logic [11:0] reclaim_entry;
  logic [12:0] pool_tail;
  logic        recover_now;
  logic [11:0] recover_entry;
  logic [7:0]  recover_generation;
  logic        scrub_active;
  logic        scrub_found;
  logic        scrub_grant;
  logic [11:0] scrub_read_index;

  // commit writes, and the other writers of the link and entry tables
  assign bucket_commit_write = store_bucket_write;
  assign bucket_commit_index = commit[6].operation.bucket;
  assign bucket_commit_word  = store_bucket_word;

  assign link_commit_write   = store_link_write;
  assign link_commit_index   = store_link_index;
  assign link_commit_word    = store_link_word;

  assign node_commit_write   = store_node_write;
  assign node_commit_index   = commit[6].operation.kind == OP_PROBE && commit[6].operation.request.kind == KIND_WRITE
                               && !commit[6].line_hit ? commit[6].new_node : commit[6].node;
  assign node_commit_word    = store_node_word;

  assign entry_commit_write  = store_entry_write;
  assign entry_commit_index  = commit[6].new_entry;
  assign entry_commit_word   = store_entry_word;

  always_comb begin
    entry_other_word = '0;
    if (init_writing) begin
      link_other_write         = 1'b1;
      link_other_index         = init_index;
      link_other_word          = {29'd0, init_successor};
      entry_other_write        = 1'b1;
      entry_other_index        = init_index;
      entry_other_word.free    = 1'b1;
      entry_other_word.ordinal = init_index;
    end else begin
      link_other_write  = node_free_drain_list;
      link_other_index  = node_free_head[23:12];
      link_other_word   = {17'd0, node_free_head[11:0], node_list_head};
      entry_other_write = reclaim_write || recover_now;
      entry_other_index = reclaim_freeing ? reclaim_entry : recover_entry;
      if (reclaim_freeing) begin
        entry_other_word = reclaim_write_word;
      end else begin
        entry_other_word.free       = 1'b1;
        entry_other_word.ordinal    = pool_tail[11:0];
        entry_other_word.link       = {11'd0, pool_tail[12]};
        entry_other_word.generation = recover_generation;
      end
    end
  end

  // overflow list updates
  assign overflow_add         = store_overflow_add;
  assign overflow_remove      = store_overflow_remove;
  assign overflow_mark        = store_overflow_mark;

  tracker_overflow #(.SLOTS(OVERFLOW_LINES)) u_overflow (
    .clk              (clk),
    .reset            (reset),
    .search_line      (overflow_search_line),
    .line_hit         (overflow_line_hit),
    .line_node        (overflow_line_node),
    .held_line        (side_chosen.line),
    .held_hit         (overflow_held_hit),
    .held_node        (overflow_held_node),
    .search_node      (overflow_search_node),
    .node_hit         (overflow_node_hit),
    .node_line        (overflow_node_line),
    .taken_held       (overflow_verify_hit),
    .taken_done       (op_reinsert),
    .commit_node      (commit[5].node),
    .commit_bucket    (commit[5].operation.bucket),
    .add              (overflow_add),
    .add_line         (commit[6].operation.request.line),
    .add_node         (commit[6].new_node),
    .add_bucket       (commit[6].operation.bucket),
    .remove           (overflow_remove),
    .mark             (overflow_mark),
    .candidate_valid  (overflow_candidate_valid),
    .candidate_free   (overflow_candidate_free),
    .candidate_node   (overflow_candidate_node),
    .candidate_line   (overflow_candidate_line),
    .candidate_bucket (overflow_candidate_bucket),
    .candidate_take   (overflow_candidate_take),
    .count            (overflow_count)
  );

  // ---------------------------------------------------------------------------
  // Acknowledgment check: the entry and its node are read ahead of the ordered
  // pipeline to drop stale acknowledgments and to learn the bucket of the node. A
  // checked acknowledgment waits in the hold register for issue while the next one
  // is checked.

  typedef enum logic [2:0] {
    ACK_IDLE, ACK_ENTRY_READ, ACK_ENTRY_WAIT, ACK_NODE_READ, ACK_NODE_WAIT, ACK_NODE_CHECK
  } ack_state_t;

  logic        ack_entry_good;
  logic [11:0] ack_node;
  logic [11:0] ack_ordinal;
  logic [11:0] ack_node_head;
  logic [12:0] ack_node_live;
  logic [10:0] ack_node_bucket;
  logic        ack_node_bad;

  ack_state_t  ack_state;
  logic [19:0] ack_tag_held;
  logic        ack_stale;
  logic        ack_entry_grant;
  logic        ack_node_grant;
  logic [1:0]  entry_reader [0:3];
  logic        node_reader  [1:3];
  logic        node_commit_reader [1:3];

  localparam logic [1:0] READER_NONE    = 2'd0;
  localparam logic [1:0] READER_RECLAIM = 2'd1;
  localparam logic [1:0] READER_ACK     = 2'd2;
  localparam logic [1:0] READER_SCRUB   = 2'd3;

  assign ack_ready      = ack_state == ACK_IDLE && !init_active;
  assign ack_node_grant = ack_state == ACK_NODE_READ && ack_entry_good && !(commit_valid[1] && commit[1].node_read);

  always_ff @(posedge clk) begin
    ack_stale <= 1'b0;
    if (reset) begin
      ack_state        <= ACK_IDLE;
      ack_hold_valid   <= 1'b0;
      ack_hold_pending <= 1'b0;
    end else begin
      unique case (ack_state)
        ACK_IDLE: begin
          if (ack_valid && ack_ready) begin
            ack_tag_held <= ack_tag[19:0];
            if (ack_tag[21:20] != epoch) ack_stale <= 1'b1;
            else                         ack_state <= ACK_ENTRY_READ;
          end
        end
        ACK_ENTRY_READ: if (ack_entry_grant) ack_state <= ACK_ENTRY_WAIT;
        ACK_ENTRY_WAIT: begin
          if (entry_reader[3] == READER_ACK) begin
            ack_entry_good <= !entry_fixed_uncorrectable && entry_fixed.listed
                              && entry_fixed.generation == ack_tag_held[19:12];
            ack_node       <= entry_fixed.node;
            ack_ordinal    <= entry_fixed.ordinal;
            ack_state      <= ACK_NODE_READ;
          end
        end
        ACK_NODE_READ: begin
          if (!ack_entry_good) begin
            ack_stale <= 1'b1;
            ack_state <= ACK_IDLE;
          end else if (ack_node_grant) begin
            ack_state <= ACK_NODE_WAIT;
          end
        end
        ACK_NODE_WAIT: begin
          if (node_reader[3]) begin
            ack_node_head   <= node_fixed.head;
            ack_node_live   <= node_fixed.live;
            ack_node_bucket <= node_fixed.bucket;
            ack_node_bad    <= node_fixed_uncorrectable;
            ack_state       <= ACK_NODE_CHECK;
          end
        end
        ACK_NODE_CHECK: begin
          if (ack_node_bad || {1'b0, ack_ordinal - ack_node_head} >= ack_node_live) begin
            ack_stale <= 1'b1;
            ack_state <= ACK_IDLE;
          end else if (!ack_hold_valid) begin
            ack_hold_valid   <= 1'b1;
            ack_hold_node    <= ack_node;
            ack_hold_ordinal <= ack_ordinal;
            ack_hold_bucket  <= ack_node_bucket;
            ack_hold_entry   <= ack_tag_held[11:0];
            ack_state        <= ACK_IDLE;
          end
        end
        default: ack_state <= ACK_IDLE;
      endcase

      // issue of the held acknowledgment
      if (choose_ack && !unlink_want) begin
        ack_hold_pending <= 1'b1;
        ack_hold_parity  <= parity;
      end else if (ack_hold_pending) begin
        ack_hold_pending <= 1'b0;
        if (issue_go) ack_hold_valid <= 1'b0;
      end
    end
  end

  // node read port: the commit stage first
  always_comb begin
    if (commit_valid[1] && commit[1].node_read) node_read_index = commit[1].node;
    else                                        node_read_index = ack_node;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 1; s <= 3; s++) begin
        node_reader[s]        <= 1'b0;
        node_commit_reader[s] <= 1'b0;
      end
    end else begin
      node_reader[1]        <= ack_node_grant;
      node_commit_reader[1] <= commit_valid[1] && commit[1].node_read;
      for (int s = 2; s <= 3; s++) begin
        node_reader[s]        <= node_reader[s-1];
        node_commit_reader[s] <= node_commit_reader[s-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reclaim walk: frees the detached entries of each segment, the acknowledged entry
  // first and then every older one through the entry links.

  typedef enum logic [1:0] { RECLAIM_IDLE, RECLAIM_READ, RECLAIM_WAIT, RECLAIM_FREE } reclaim_state_t;

  reclaim_state_t reclaim_state;
  logic [12:0]    reclaim_remaining;
  entry_word_t    reclaim_word;
  logic           reclaim_bad;
  logic           reclaim_grant;
  logic           reclaim_free_now;
  logic           segment_valid;
  logic [24:0]    segment_head;
  logic [2:0]     done_count;
  logic           done_push;

  logic        node_head_written;

  assign segment_pop = reclaim_state == RECLAIM_IDLE && segment_valid;

  // free the entry once the write port is free
  assign reclaim_free_now = reclaim_state == RECLAIM_FREE && !store_entry_write && !init_active;
  assign reclaim_write    = reclaim_free_now;

  // The write words are chosen by the reclaim state alone, without the port check. A
  // recovery never writes while the reclaim walk waits only for the port, because the
  // same check holds it back.
  assign reclaim_freeing  = reclaim_state == RECLAIM_FREE;
  assign done_push        = reclaim_free_now && !reclaim_bad;

  always_comb begin
    reclaim_write_word         = reclaim_word;
    reclaim_write_word.listed  = 1'b0;
    reclaim_write_word.free    = 1'b1;
    reclaim_write_word.ordinal = pool_tail[11:0];
    reclaim_write_word.link    = {11'd0, pool_tail[12]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reclaim_state <= RECLAIM_IDLE;
    end else begin
      unique case (reclaim_state)
        RECLAIM_IDLE: begin
          if (segment_valid) begin
            reclaim_entry     <= segment_head[24:13];
            reclaim_remaining <= segment_head[12:0];
            reclaim_state     <= RECLAIM_READ;
          end
        end
        RECLAIM_READ: if (reclaim_grant) reclaim_state <= RECLAIM_WAIT;
        RECLAIM_WAIT: begin
          if (entry_reader[3] == READER_RECLAIM) begin
            reclaim_word  <= entry_fixed;
            reclaim_bad   <= entry_fixed_uncorrectable;
            reclaim_state <= RECLAIM_FREE;
          end
        end
        RECLAIM_FREE: begin
          if (reclaim_free_now) begin
            // a word that cannot be corrected ends the segment, its link being unknown
            if (reclaim_remaining == 13'd1 || reclaim_bad) begin
              reclaim_state <= RECLAIM_IDLE;
            end else begin
              reclaim_entry     <= reclaim_word.link;
              reclaim_remaining <= reclaim_remaining - 13'd1;
              reclaim_state     <= RECLAIM_READ;
            end
          end
        end
        default: reclaim_state <= RECLAIM_IDLE;
      endcase
    end
  end

  // entry read port: reclaim, then acknowledgments
  assign reclaim_grant   = reclaim_state == RECLAIM_READ && 3'(done_count) < 3'(DONE_DEPTH) && !init_active;
  assign ack_entry_grant = !reclaim_grant && ack_state == ACK_ENTRY_READ;

  assign scrub_grant     = !reclaim_grant && !ack_entry_grant && scrub_active && !scrub_found && !init_active;

  assign entry_read_index = reclaim_grant ? reclaim_entry : ack_entry_grant ? ack_tag_held[11:0] : scrub_read_index;

  always_comb begin
    if (reclaim_grant)        entry_reader[0] = READER_RECLAIM;
    else if (ack_entry_grant) entry_reader[0] = READER_ACK;
    else if (scrub_grant)     entry_reader[0] = READER_SCRUB;
    else                      entry_reader[0] = READER_NONE;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int s = 1; s <= 3; s++) entry_reader[s] <= READER_NONE;
    end else begin
      for (int s = 1; s <= 3; s++) entry_reader[s] <= entry_reader[s-1];
    end
  end

  // A node added at the head of the free list is written one cycle later, so the list
  // is not read in the cycle after an addition.
  always_ff @(posedge clk) node_head_written <= node_free_drain_list;

  // ---------------------------------------------------------------------------
  // Entry pool: a first-in, first-out queue of free entries with their generations,
  // in its own table. The sweep after reset fills it in index order, every freed
  // entry is appended at its tail, and the ready queue is refilled from its head.

  localparam int POOL_DATA = 20;

  logic [12:0] pool_stored_tail;
  logic [12:0] pool_head;
  logic [2:0]  pool_reserved;
  logic        pool_write;
  logic [19:0] pool_write_word;
  logic        pool_issue;
  logic        pool_stage [1:4];
  logic [19:0] unused_pool_raw_word;
  logic        unused_pool_clean;
  logic [19:0] pool_fixed;
  logic        pool_fixed_corrected;
  logic        pool_fixed_uncorrectable;
  logic [19:0] pool_refill_word;
  logic        pool_refill_bad;
  logic [12:0] pool_position [1:4];
  logic [12:0] pool_limit;

  assign pool_write      = init_writing || reclaim_free_now || recover_now;
  assign pool_write_word = init_writing    ? {init_index, 8'd0}
                         : reclaim_freeing ? {reclaim_entry, reclaim_word.generation}
                         :                   {recover_entry, recover_generation};

  tracker_table #(.DATA(POOL_DATA), .DEPTH(4096)) u_pool_table (
    .clk           (clk),
    .reset         (reset),
    .commit_write  (pool_write),
    .commit_index  (pool_tail[11:0]),
    .commit_word   (pool_write_word),
    .other_write   (1'b0),
    .other_index   (12'd0),
    .other_word    (20'd0),
    .read_index    (pool_head[11:0]),
    .raw_word      (unused_pool_raw_word),
    .clean         (unused_pool_clean),
    .fixed_word    (pool_fixed),
    .corrected     (pool_fixed_corrected),
    .uncorrectable (pool_fixed_uncorrectable)
  );

  // An appended word reaches the table at the end of the next cycle, so the head is
  // read only up to the tail of the previous cycle. A refill is issued only while the
  // ready queue keeps a place for it beside the refills in flight.
  assign pool_issue = !init_active && pool_head != pool_stored_tail && pool_head != pool_limit
                      && pool_reserved < 3'(READY_DEPTH);

  // Hold every freed entry in the pool for at least QUARANTINE_TICKS ticks. The tail is
  // sampled at each tick and the head stops at the sample taken that many ticks
  // earlier. The sweep's entries are free at once, because the samples start at the
  // end of the sweep.
  localparam int QUARANTINE_TICKS = 8;
  localparam int TICK_BITS        = $clog2(QUARANTINE_TICK);

  logic [TICK_BITS-1:0] tick_count;
  logic                 tick;
  logic [12:0]          tail_sample [QUARANTINE_TICKS + 1];

  always_ff @(posedge clk) begin
    if (reset || init_active) begin
      tick_count <= '0;
      tick       <= 1'b0;
      for (int i = 0; i <= QUARANTINE_TICKS; i++) tail_sample[i] <= 13'd4096;
    end else begin
      tick_count <= tick ? '0 : tick_count + TICK_BITS'(1);
      tick       <= tick_count == TICK_BITS'(QUARANTINE_TICK - 2);
      if (tick) begin
        tail_sample[0] <= pool_tail;
        for (int i = 1; i <= QUARANTINE_TICKS; i++) tail_sample[i] <= tail_sample[i-1];
      end
    end
  end

  assign pool_limit = tail_sample[QUARANTINE_TICKS];

  // Hold a write back at the request port while the entries out of quarantine, less
  // those promised to the writes in flight, could fall below the two that a write
  // needs. A write that waited for an entry in the commit stage would hold up the
  // acknowledgments behind it, and with them the frees that end its wait.
  logic [2:0]  writes_pending;
  logic [12:0] pool_aged_next;
  logic [3:0]  pool_aged;
  logic [4:0]  entry_supply;
  logic        entry_short;
  logic        entry_last;

  // Count the words out of quarantine in the pool, up to 15. The count is a cycle old,
  // so the refill issued in the last cycle is taken off again.
  assign pool_aged_next = pool_limit - pool_head;

  always_ff @(posedge clk) begin
    if (reset) pool_aged <= '0;
    else       pool_aged <= pool_aged_next > 13'd15 ? 4'd15 : pool_aged_next[3:0];
  end

  // writes taken that have not yet left the entry ready queue, which leaves it one cycle
  // after the take at C0 as the pool's reservation drops, counted from the cycle after
  // the take like the overflow reservation
  always_ff @(posedge clk) begin
    if (reset) writes_pending <= '0;
    else       writes_pending <= writes_pending + 3'(write_taken) - 3'(entry_pop_late);
  end

  assign entry_supply = 5'(pool_aged) + 5'(pool_reserved) - 5'(pool_stage[1]);

  // as for the overflow list, the write taken in the last cycle is not yet counted
  assign entry_short = entry_supply < 5'(writes_pending) + 5'(write_taken) + 5'd2;
  assign entry_last  = entry_supply == 5'(writes_pending) + 5'(write_taken) + 5'd2;

  logic entry_short_now;
  logic entry_short_on_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_short_now      <= 1'b1;
      entry_short_on_write <= 1'b1;
    end else begin
      entry_short_now      <= entry_short;
      entry_short_on_write <= entry_short || entry_last;
    end
  end

  assign entry_pressure = write_taken ? entry_short_on_write : entry_short_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      pool_tail        <= '0;
      pool_stored_tail <= '0;
      pool_head        <= '0;
      pool_reserved    <= '0;
      for (int s = 1; s <= 4; s++) pool_stage[s] <= 1'b0;
    end else begin
      if (pool_write) pool_tail <= pool_tail + 13'd1;
      pool_stored_tail <= pool_tail;
      if (pool_issue) pool_head <= pool_head + 13'd1;
      pool_reserved    <= pool_reserved + 3'(pool_issue) - 3'(entry_pop_late) - 3'(pool_stage[4] && pool_refill_bad);
      pool_stage[1]    <= pool_issue;
      for (int s = 2; s <= 4; s++) pool_stage[s] <= pool_stage[s-1];
    end
    pool_position[1] <= pool_head;
    for (int s = 2; s <= 4; s++) pool_position[s] <= pool_position[s-1];
  end

  // register the corrected word once more before the ready queue
  always_ff @(posedge clk) begin
    pool_refill_word <= pool_fixed;
    pool_refill_bad  <= pool_fixed_uncorrectable;
  end

  assign entry_ready_push = pool_stage[4] && !pool_refill_bad;

  // Recovery of an entry whose pool word cannot be corrected. A free entry's word in the
  // entry table names its place in the pool, so a scrub of the entry table in spare read
  // cycles finds the entry of the lost place and appends it to the pool again. One place
  // is recovered at a time, and the entry of a second bad word meanwhile stays lost
  // until the next core reset.
  logic [12:0] lost_position;
  logic [12:0] scrub_returned;
  logic [11:0] scrub_index [1:3];
  logic        scrub_check;
  logic        scrub_free;
  logic [12:0] scrub_place;
  logic [7:0]  scrub_generation;
  logic [11:0] scrub_entry;

  // register each word read before the compare with the lost place
  always_ff @(posedge clk) begin
    scrub_check      <= !reset && entry_reader[3] == READER_SCRUB;
    scrub_free       <= entry_fixed.free && !entry_fixed_uncorrectable;
    scrub_place      <= {entry_fixed.link[0], entry_fixed.ordinal};
    scrub_generation <= entry_fixed.generation;
    scrub_entry      <= scrub_index[3];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scrub_active     <= 1'b0;
      scrub_found      <= 1'b0;
      scrub_read_index <= '0;
    end else begin
      if (!scrub_active && pool_stage[4] && pool_refill_bad) begin
        scrub_active     <= 1'b1;
        lost_position    <= pool_position[4];
        scrub_read_index <= '0;
        scrub_returned   <= '0;
      end else if (scrub_active && !scrub_found) begin
        if (scrub_grant) scrub_read_index <= scrub_read_index + 12'd1;
        if (scrub_check) begin
          scrub_returned <= scrub_returned + 13'd1;
          if (scrub_free && scrub_place == lost_position) begin
            scrub_found        <= 1'b1;
            recover_entry      <= scrub_entry;
            recover_generation <= scrub_generation;
          end else if (scrub_returned == 13'd4095) begin
            scrub_active <= 1'b0;
          end
        end
      end else if (recover_now) begin
        scrub_active <= 1'b0;
        scrub_found  <= 1'b0;
      end
    end
    scrub_index[1] <= scrub_read_index;
    for (int s = 2; s <= 3; s++) scrub_index[s] <= scrub_index[s-1];
  end

  // append in a cycle that the reclaim walk leaves free
  assign recover_now = scrub_found && !reclaim_free_now && !store_entry_write && !init_active;

  tracker_fifo #(.WIDTH(20), .DEPTH(READY_DEPTH)) u_entry_ready (
    .clk              (clk),
    .reset            (reset),
    .push             (entry_ready_push),
    .push_data        (pool_refill_word),
    .pop              (entry_pop_late),
    .out_valid        (unused_entry_ready_valid),
    .out_data         (entry_ready_first),
    .next_data        (entry_ready_second),
    .count            (entry_ready_count)
  );

  tracker_fifo #(.WIDTH(25), .DEPTH(SEGMENT_DEPTH)) u_segment (
    .clk              (clk),
    .reset            (reset),
    .push             (store_segment),
    .push_data        ({commit[6].operation.entry, store_segment_count}),
    .pop              (segment_pop),
    .out_valid        (segment_valid),
    .out_data         (segment_head),
    .next_data        (),
    .count            ()
  );

  tracker_fifo #(.WIDTH(34), .DEPTH(DONE_DEPTH)) u_done (
    .clk              (clk),
    .reset            (reset),
    .push             (done_push),
    .push_data        ({reclaim_word.requester, reclaim_word.seq, reclaim_entry}),
    .pop              (done_valid && done_ready),
    .out_valid        (done_valid),
    .out_data         ({done_requester, done_seq, done_entry}),
    .next_data        (),
    .count            (done_count)
  );

  // ---------------------------------------------------------------------------
  // Node pool: freed nodes go to the ready queue when it has room, otherwise to the
  // free list threaded through the link table.

  // Reads walk past nodes that an older operation unlinks, so a freed node keeps its
  // link word for REUSE_DELAY cycles, well beyond the longest read walk of 34 cycles,
  // before the free list or an insert may write it. The age is taken modulo 256 and
  // registered, and it is taken again after every pop; each can only make a node wait
  // longer.
  localparam int REUSE_DELAY = 64;

  logic        node_free_valid;
  logic        node_free_aged;
  logic        node_free_old;
  logic [7:0]  node_free_stamp;
  logic [7:0]  node_clock;
  logic [23:0] node_ready_data;
  logic        node_refill_done;

  always_ff @(posedge clk) begin
    if (reset) node_clock <= '0;
    else       node_clock <= node_clock + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) node_free_old <= 1'b0;
    else       node_free_old <= node_free_valid && node_clock - node_free_stamp >= 8'(REUSE_DELAY) && !node_free_pop;
  end

  // The age flag implies a head, since only the pop below takes one.
  assign node_free_aged       = node_free_old;
  assign node_refill_done     = node_refill_stage[4];
  assign node_free_pop        = node_free_aged && !node_refill_busy && !init_active
                                && (node_ready_count < 3'(READY_DEPTH) || !store_link_write);
  assign node_free_drain_list = node_free_pop && node_ready_count == 3'(READY_DEPTH);
  assign node_refill_issue    = !init_active && !node_refill_busy && !node_free_aged && !node_head_written
                                && node_list_count != '0
                                && node_ready_count < 3'(READY_DEPTH) && !walk_evaluating[0] && !walk_evaluating[1];

  always_comb begin
    node_ready_push = 1'b0;
    node_ready_data = node_free_head;
    if (node_refill_done && !node_refill_bad) begin
      node_ready_push = 1'b1;
      node_ready_data = {node_list_head, node_refill_base};
    end else if (node_free_pop && !node_free_drain_list) begin
      node_ready_push = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    node_refill_link <= link_fixed.next;
    node_refill_base <= link_fixed.key[11:0];
    node_refill_bad  <= link_fixed_uncorrectable;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      node_list_head   <= '0;
      node_list_count  <= 13'd4096;
      node_refill_busy <= 1'b0;
      for (int s = 1; s <= 4; s++) node_refill_stage[s] <= 1'b0;
    end else begin
      node_refill_stage[1] <= node_refill_issue;
      for (int s = 2; s <= 4; s++) node_refill_stage[s] <= node_refill_stage[s-1];
      if (node_refill_issue) node_refill_busy <= 1'b1;
      if (node_refill_done) begin
        node_refill_busy <= 1'b0;
        if (node_refill_bad) begin
          node_list_count <= '0;
        end else begin
          node_list_head  <= node_refill_link;
          node_list_count <= node_list_count - 13'd1;
        end
      end else if (node_free_drain_list) begin
        node_list_head  <= node_free_head[23:12];
        node_list_count <= node_list_count + 13'd1;
      end
    end
  end

  tracker_fifo #(.WIDTH(32), .DEPTH(FREE_DEPTH)) u_node_free (
    .clk              (clk),
    .reset            (reset),
    .push             (store_free),
    .push_data        ({node_clock, commit[6].node, store_free_base}),
    .pop              (node_free_pop),
    .out_valid        (node_free_valid),
    .out_data         ({node_free_stamp, node_free_head}),
    .next_data        (),
    .count            ()
  );

  tracker_fifo #(.WIDTH(24), .DEPTH(READY_DEPTH)) u_node_ready (
    .clk              (clk),
    .reset            (reset),
    .push             (node_ready_push),
    .push_data        (node_ready_data),
    .pop              (node_pop_late),
    .out_valid        (unused_node_ready_valid),
    .out_data         (node_ready_first),
    .next_data        (node_ready_second),
    .count            (node_ready_count)
  );

  // ---------------------------------------------------------------------------
  // Outputs

  read_forward_t  read_head;
  forward_store_t forward_store;
  forward_store_t forward_head;
  stall_t         stall_head;

  // Reads and flushes that found no node leave on rd_*, and the link endpoint counts
  // each one at its decide pulse.
  tracker_fifo #(.WIDTH($bits(read_forward_t)), .DEPTH(READ_DEPTH)) u_forward_read (
    .clk              (clk),
    .reset            (reset),
    .push             (forward_now),
    .push_data        (forward_now_data),
    .pop              (rd_valid && rd_ready),
    .out_valid        (rd_valid),
    .out_data         (read_head),
    .next_data        (),
    .count            (forward_read_count)
  );

  // The decide pulse crosses the die to the link endpoint, so it leaves from a register,
  // a cycle after the push. The read cannot reach the endpoint's crossing before it.
  always_ff @(posedge clk) begin
    if (reset) rd_decide <= 1'b0;
    else       rd_decide <= forward_now;
  end

  assign rd_kind      = read_head.kind;
  assign rd_requester = read_head.requester;
  assign rd_seq       = read_head.seq;
  assign rd_line      = read_head.line;

  // pack writes and released requests for the block RAM queue
  always_comb begin
    forward_store.kind            = store_forward_data.kind;
    forward_store.requester       = store_forward_data.requester;
    forward_store.seq             = store_forward_data.seq;
    forward_store.line            = store_forward_data.line;
    forward_store.source          = store_forward_data.released ? store_forward_data.stall_index
                                                                : {1'b0, store_forward_data.slot};
    forward_store.tag             = store_forward_data.tag;
    forward_store.released        = store_forward_data.released;
    forward_store.supersede_valid = store_forward_data.supersede_valid;
    forward_store.supersede_entry = store_forward_data.supersede_entry;
  end

  tracker_block_fifo #(.WIDTH($bits(forward_store_t)), .DEPTH(FORWARD_DEPTH)) u_forward_write (
    .clk       (clk),
    .reset     (reset),
    .push      (store_forward),
    .push_data (forward_store),
    .pop       (forward_write_pop),
    .out_valid (fwd_valid),
    .out_data  (forward_head),
    .count     ()
  );

  assign forward_write_pop = fwd_valid && fwd_ready;

  logic stall_queued;

  assign stall_valid = stall_queued && !stall_hold;

  tracker_fifo #(.WIDTH($bits(stall_t)), .DEPTH(STALL_DEPTH)) u_stall (
    .clk              (clk),
    .reset            (reset),
    .push             (store_stall),
    .push_data        (store_stall_data),
    .pop              (stall_valid && stall_ready),
    .out_valid        (stall_queued),
    .out_data         (stall_head),
    .next_data        (),
    .count            ()
  );

  assign fwd_kind        = forward_head.kind;
  assign fwd_requester   = forward_head.requester;
  assign fwd_seq         = forward_head.seq;
  assign fwd_line        = forward_head.line;
  assign fwd_slot        = forward_head.released ? 6'd0 : forward_head.source[5:0];
  assign fwd_tag         = forward_head.tag;
  assign fwd_class       = forward_head.released && forward_head.kind != KIND_WRITE ? CLASS_RELEASED : CLASS_WRITE;
  assign fwd_released    = forward_head.released;
  assign fwd_stall_index = forward_head.released ? forward_head.source : 7'd0;

  assign fwd_supersede_valid = forward_head.supersede_valid;
  assign fwd_supersede_entry = forward_head.supersede_entry;

  assign stall_kind      = stall_head.kind;
  assign stall_requester = stall_head.requester;
  assign stall_seq       = stall_head.seq;
  assign stall_line      = stall_head.line;
  assign stall_slot      = stall_head.slot;
  assign stall_tag       = stall_head.tag;
  assign stall_node      = stall_head.node;

  // ---------------------------------------------------------------------------
  // Counters

  // Error events are registered one by one, then summed, then counted.
  logic [5:0] corrected_flags;
  logic [5:0] uncorrectable_flags;
  logic [2:0] corrected_events;
  logic [2:0] uncorrectable_events;

  always_ff @(posedge clk) begin
    if (reset) begin
      corrected_flags      <= '0;
      uncorrectable_flags  <= '0;
      corrected_events     <= '0;
      uncorrectable_events <= '0;
    end else begin
      corrected_flags      <= {walk_corrected[0], walk_corrected[1], node_refill_stage[3] && link_fixed_corrected,
                               (node_reader[3] || node_commit_reader[3]) && node_fixed_corrected,
                               entry_reader[3] != READER_NONE && entry_fixed_corrected,
                               pool_stage[3] && pool_fixed_corrected};
      uncorrectable_flags  <= {walk_uncorrectable[0], walk_uncorrectable[1],
                               node_refill_stage[3] && link_fixed_uncorrectable,
                               (node_reader[3] || node_commit_reader[3]) && node_fixed_uncorrectable,
                               entry_reader[3] != READER_NONE && entry_fixed_uncorrectable,
                               pool_stage[3] && pool_fixed_uncorrectable};
      corrected_events     <= 3'(corrected_flags[0]) + 3'(corrected_flags[1]) + 3'(corrected_flags[2])
                              + 3'(corrected_flags[3]) + 3'(corrected_flags[4]) + 3'(corrected_flags[5]);
      uncorrectable_events <= 3'(uncorrectable_flags[0]) + 3'(uncorrectable_flags[1]) + 3'(uncorrectable_flags[2])
                              + 3'(uncorrectable_flags[3]) + 3'(uncorrectable_flags[4])
                              + 3'(uncorrectable_flags[5]);
    end
  end

  // Time every read and flush walk from its load to its end, saturating at 31 cycles.
  // The count leaves out the bucket read and the issue cycle, so a probe of k nodes
  // counts 2k cycles against the 2k + 2 of its context time.
  localparam int LONG_PROBE = 15;

  logic [4:0] walk_cycles [2];
  logic       walk_ended_before [2];
  logic [1:0] long_probe_flags;
  logic [1:0] long_probe_event;

  for (genvar i = 0; i < 2; i++) begin : g_probe_time
    logic ended;

    assign ended = walk_pushed[i] || (walk_finished[i] && !walk_ended_before[i]);

    always_ff @(posedge clk) begin
      if (reset) begin
        walk_cycles[i]       <= '0;
        walk_ended_before[i] <= 1'b0;
        long_probe_flags[i]  <= 1'b0;
      end else begin
        if (walk_load[i])                           walk_cycles[i] <= 5'd1;
        else if (walk_busy[i] && walk_cycles[i] != '1) walk_cycles[i] <= walk_cycles[i] + 5'd1;
        walk_ended_before[i] <= walk_finished[i] && !walk_take[i];
        long_probe_flags[i]  <= ended && 6'(walk_cycles[i]) + 6'd2 > 6'(LONG_PROBE) && walk_operation[i].kind == OP_PROBE
                                && walk_operation[i].request.kind != KIND_WRITE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) long_probe_event <= '0;
    else       long_probe_event <= 2'(long_probe_flags[0]) + 2'(long_probe_flags[1]);
  end

  // count from registered events
  logic [1:0] lookup_event;
  logic       insert_event;
  logic       free_event;
  logic [1:0] read_pushed;

  always_ff @(posedge clk) begin
    if (reset) begin
      insert_event <= 1'b0;
      free_event   <= 1'b0;
    end else begin
      insert_event <= commit_valid[1] && commit[1].operation.kind == OP_PROBE
                      && commit[1].operation.request.kind == KIND_WRITE;
      free_event   <= reclaim_free_now;
    end
  end

  // Count every lookup registered before a core reset and take none during it. A read pushed
  // just before the reset can already be in the fabric link's read crossing, which is kept and sent.
  always_ff @(posedge clk) begin
    if (counter_reset) begin
      read_pushed   <= '0;
      lookup_event  <= '0;
      count_lookups <= '0;
    end else begin
      read_pushed   <= reset ? '0 : {read_push[1], read_push[0]};
      // a read miss leaving its walk and a read with a node at C1 can meet in one cycle
      lookup_event  <= 2'(read_pushed != '0)
                       + 2'(!reset && commit_valid[1] && commit[1].operation.kind == OP_PROBE
                            && commit[1].operation.request.kind != KIND_WRITE);
      count_lookups <= count_lookups + 32'(lookup_event);
    end
  end

  // Only the whole-bridge reset clears the counters, so a core reset keeps the counts
  always_ff @(posedge clk) begin
    if (counter_reset) begin
      count_inserts           <= '0;
      count_deletes           <= '0;
      count_stale_acks        <= '0;
      count_overflow_waits    <= '0;
      count_ecc_corrected     <= '0;
      count_ecc_uncorrectable <= '0;
      count_long_probes       <= '0;
    end else if (!reset) begin
      count_inserts           <= count_inserts + 32'(insert_event);
      count_deletes           <= count_deletes + 32'(store_delete);
      count_stale_acks        <= count_stale_acks + 32'(ack_stale) + 32'(store_stale);
      count_ecc_corrected     <= count_ecc_corrected + 32'(corrected_events);
      count_ecc_uncorrectable <= count_ecc_uncorrectable + 32'(uncorrectable_events);
      count_long_probes       <= count_long_probes + 32'(long_probe_event);
      count_overflow_waits    <= count_overflow_waits + 32'(store_overflow_add);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) entries_in_use <= '0;
    else       entries_in_use <= entries_in_use + 13'(insert_event) - 13'(free_event);
  end

  // the port router sends only lines of this port
  always_ff @(posedge clk) begin
    if (!reset && take_request) assert (port_of(req_line) == 1'(PORT));
  end

  // Report each delete to the retention unit, which ends the entry there at once
  assign delete_valid = store_delete;
  assign delete_entry = store_delete_entry;

endmodule
