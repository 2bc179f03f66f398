-- Tracker slice pipeline, cycle by cycle

-- Model size
--
-- One bucket cut to two line nodes, one overflow slot, three lines of that
-- bucket, three entries, three nodes, a 1-bit generation, a 3-bit ordinal and
-- REQUESTS requests from the hosts in one run. The entry ready queue is cut to
-- one place and the slice queues to two or three. Left out, with the reason:
--   SECDED: no error is injected, so every word is clean and a walk never
--     evaluates a corrected copy again
--   other buckets: an operation on another bucket never meets these at issue
--   node free list in the link table: freed nodes reach the ready queue in
--     order through the free queue, and the node pool hands out at most three
--   resend and the resend-waiting flag: not built in the slice, and the
--     message model covers them
--   core reset and epochs: the message model covers them
--   flushes: ordered exactly as reads
--   forward and done back-pressure: both outputs are always ready
--   counters, and the clearing sweep after reset (the tables start cleared)

const
  LINES: 3;
  BUCKET_NODES: 2;
  OVERFLOW_SLOTS: 1;
  ENTRIES: 3;
  NODES: 3;
  GENERATIONS: 2;
  ORDINALS: 8;
  REQUESTS: 4;
  READY_DEPTH: 1;
  FORWARD_DEPTH: 2;
  STALL_DEPTH: 3;
  SEGMENT_DEPTH: 2;
  FREE_DEPTH: 2;
  STALL_PLACES: 3;
  ROOM_MARGIN: 2;
  OUT_DEPTH: 6;
  DEADLOCK_CYCLES: 64;

  -- the planted faults of the tests are made by turning one of these off
  SAME_LINE_BYPASS: true;
  HAZARD_CHECK: true;
  ADVANCE_GENERATION: true;
  FIFO_POOL: true;

type
  line_t: 0..LINES-1;
  entry_t: 0..ENTRIES-1;
  node_t: 0..NODES-1;
  gen_t: 0..GENERATIONS-1;
  ord_t: 0..ORDINALS-1;
  id_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  bcount_t: 0..BUCKET_NODES;
  live_t: 0..ENTRIES;
  slot_t: 0..OVERFLOW_SLOTS-1;
  context_t: 0..1;

  kind_t: enum { READ, WRITE };
  opkind_t: enum { OP_PROBE, OP_ACK, OP_REINSERT };
  mode_t: enum { MODE_KEY, MODE_NODE, MODE_NONE };
  walk_state_t: enum { W_IDLE, W_EVAL, W_CHECK, W_DONE };
  ack_state_t: enum { ACK_IDLE, ACK_ENTRY_READ, ACK_ENTRY_WAIT, ACK_ENTRY_CHECK,
                      ACK_NODE_READ, ACK_NODE_WAIT, ACK_NODE_CHECK, ACK_HOLD };
  reader_t: enum { READER_NONE, READER_RECLAIM, READER_ACK };
  reclaim_state_t: enum { RECLAIM_IDLE, RECLAIM_READ, RECLAIM_WAIT, RECLAIM_FREE };
  ghost_t: enum { G_NONE, G_SENT, G_STALLED, G_FORWARDED, G_LEFT, G_DETACHED, G_FREED };

  bucket_word_t: record key: line_t; count: bcount_t; head: node_t; end;
  link_word_t: record key: line_t; next: node_t; end;
  node_word_t: record line: line_t; stalled: boolean; live: live_t; head: ord_t; tail: entry_t; end;
  entry_word_t: record listed: boolean; ordinal: ord_t; link: entry_t; node: node_t;
                       generation: gen_t; id: id_t; end;

  op_t: record
    kind: opkind_t;
    writer: boolean;
    id: id_t;
    entry: entry_t;
    node: node_t;
    ordinal: ord_t;
    line: line_t;
    overflow_hit: boolean;
    overflow_node: node_t;
    ack_id: id_t;
  end;

  walk_t: record
    state: walk_state_t;
    op: op_t;
    mode: mode_t;
    key: line_t;
    target: node_t;
    from_bucket: boolean;
    position: bcount_t;
    own_phase: boolean;
    current_node: node_t;
    bucket: bucket_word_t;
    link: link_word_t;
    match_q: boolean;
    last_q: boolean;
    candidate_q: boolean;
    pointer_q: node_t;
    key_q: line_t;
    head: node_t;
    count: bcount_t;
    head_key: line_t;
    predecessor: node_t;
    predecessor_is_bucket: boolean;
  end;

  id_list_t: record count: count_t; ids: array [id_t] of id_t; end;

  commit_t: record
    op: op_t;
    line_hit: boolean;
    node: node_t;
    found: boolean;
    predecessor: node_t;
    predecessor_is_bucket: boolean;
    bucket_word: bucket_word_t;
    own_word: link_word_t;
    new_entry: entry_t;
    new_generation: gen_t;
    new_node: node_t;
    new_base: ord_t;
    overflow_add: boolean;
    node_read: boolean;
    node_word: node_word_t;
    distance: ord_t;
    verify_hit: boolean;
  end;

  stall_item_t: record id: id_t; node: node_t; end;
  segment_item_t: record entry: entry_t; count: live_t; ack_id: id_t; end;
  entry_item_t: record entry: entry_t; generation: gen_t; end;
  node_item_t: record node: node_t; base: ord_t; end;

  overflow_slot_t: record
    valid: boolean;
    pending: boolean;
    line: line_t;
    node: node_t;
  end;

  state_t: record
    parity: boolean;

    -- tables
    bucket: bucket_word_t;
    link: array [node_t] of link_word_t;
    node: array [node_t] of node_word_t;
    entry: array [entry_t] of entry_word_t;

    -- table write registers, written into the arrays at the end of the cycle
    bucket_store: boolean;
    bucket_store_word: bucket_word_t;
    link_store: boolean;
    link_store_index: node_t;
    link_store_word: link_word_t;
    node_store: boolean;
    node_store_index: node_t;
    node_store_word: node_word_t;
    entry_store: boolean;
    entry_store_index: entry_t;
    entry_store_word: entry_word_t;
    entry_other_store: boolean;
    entry_other_index: entry_t;
    entry_other_word: entry_word_t;
    release_store: id_list_t;

    -- issue
    held_valid: boolean;
    held_pending: boolean;
    held_fresh: boolean;
    held_parity: boolean;
    held_id: id_t;
    reinsert_valid: boolean;
    reinsert_pending: boolean;
    reinsert_parity: boolean;
    reinsert_node: node_t;
    reinsert_line: line_t;
    turn_request: boolean;
    new_hazard: boolean;
    held_hazard: boolean;
    ack_hazard: boolean;
    reinsert_hazard: boolean;
    new_meets: boolean;
    held_meets: boolean;
    ack_meets: boolean;
    reinsert_meets: boolean;
    last_go: boolean;
    bucket_read: bucket_word_t;
    overflow_pressure: boolean;
    forward_read_room: boolean;
    forward_write_room: boolean;
    stall_room: boolean;
    segment_room: boolean;
    free_room: boolean;

    walk: array [context_t] of walk_t;
    walk_older: boolean;

    -- commit pipeline C1 to C8
    commit_valid: array [1..8] of boolean;
    commit_writer_late: array [7..8] of boolean;
    commit: array [1..6] of commit_t;

    -- C6 registers
    store_node_write: boolean;
    store_node_index: node_t;
    store_node_word: node_word_t;
    store_entry_write: boolean;
    store_entry_word: entry_word_t;
    store_bucket_write: boolean;
    store_bucket_word: bucket_word_t;
    store_link_write: boolean;
    store_link_index: node_t;
    store_link_word: link_word_t;
    store_forward: boolean;
    store_stall: boolean;
    store_segment: boolean;
    store_segment_count: live_t;
    store_free: boolean;
    store_overflow_add: boolean;
    store_overflow_remove: boolean;
    store_overflow_mark: boolean;
    store_released: id_list_t;

    -- overflow list
    overflow: array [slot_t] of overflow_slot_t;
    overflow_count: 0..OVERFLOW_SLOTS;
    line_found: array [slot_t] of boolean;
    node_found: array [slot_t] of boolean;
    remove_slots: array [slot_t] of boolean;
    oldest: array [slot_t] of boolean;

    -- acknowledgment check
    ack_state: ack_state_t;
    ack_tag_entry: entry_t;
    ack_tag_generation: gen_t;
    ack_id: id_t;
    ack_entry_good: boolean;
    ack_hold_node: node_t;
    ack_hold_ordinal: ord_t;
    ack_node_head: ord_t;
    ack_node_live: live_t;
    ack_hold_pending: boolean;
    ack_hold_parity: boolean;

    -- entry and node read ports, three cycles to the corrected word
    entry_reader: array [1..3] of reader_t;
    entry_read_word: array [1..3] of entry_word_t;
    node_reader: array [1..3] of boolean;
    node_read_word: array [1..3] of node_word_t;

    -- reclaim walk
    reclaim_state: reclaim_state_t;
    reclaim_entry: entry_t;
    reclaim_remaining: live_t;
    reclaim_word: entry_word_t;

    -- entry pool, a queue in its own table. The RTL's head and tail pointers
    -- carry a wrap bit. The model keeps the head, the fill (their difference)
    -- and whether the tail moved in the previous cycle, which is where the
    -- RTL's stored tail lags the tail.
    pool: array [entry_t] of entry_item_t;
    pool_store: boolean;
    pool_store_index: entry_t;
    pool_store_word: entry_item_t;
    pool_head: entry_t;
    pool_fill: 0..ENTRIES;
    pool_appended: boolean;
    pool_reserved: 0..READY_DEPTH;
    pool_stage: array [1..4] of boolean;
    pool_read_word: array [1..4] of entry_item_t;
    entry_ready_count: 0..READY_DEPTH;
    entry_ready: array [0..READY_DEPTH-1] of entry_item_t;

    -- node pool
    node_ready_count: 0..NODES;
    node_ready: array [0..NODES-1] of node_item_t;
    node_free_count: 0..FREE_DEPTH;
    node_free: array [0..FREE_DEPTH-1] of node_item_t;

    -- queues
    forward_read_count: 0..OUT_DEPTH;
    forward_read: array [0..OUT_DEPTH-1] of id_t;
    forward_write_count: 0..OUT_DEPTH;
    forward_write: array [0..OUT_DEPTH-1] of id_t;
    stall_count: 0..STALL_DEPTH;
    stall: array [0..STALL_DEPTH-1] of stall_item_t;
    segment_count: 0..SEGMENT_DEPTH;
    segment: array [0..SEGMENT_DEPTH-1] of segment_item_t;
  end;

var
  S: state_t;
  O: state_t;

  -- request source
  source_valid: boolean;
  source_id: id_t;
  sent: count_t;

  -- stall queue, specified but not built: one list a node in arrival order
  stall_places: 0..STALL_PLACES;
  stall_list: array [node_t] of record count: 0..STALL_PLACES; ids: array [0..STALL_PLACES-1] of id_t; end;

  -- hosts, link and memory node
  kind: array [id_t] of kind_t;
  line: array [id_t] of line_t;
  state: array [id_t] of ghost_t;
  tag_entry: array [id_t] of entry_t;
  tag_generation: array [id_t] of gen_t;
  ack_in_flight: array [id_t] of boolean;
  reported: array [id_t] of boolean;
  memory: array [line_t] of count_t;
  node_owned: array [node_t] of boolean;
  freed_order: array [0..ENTRIES-1] of entry_t;
  freed_count: 0..ENTRIES;

  -- cycles in which neither the hosts nor the fabric can act and nothing moves
  idle_cycles: 0..DEADLOCK_CYCLES;
  progress: boolean;

-- Ghost checks

function done_write(w: id_t): boolean;
begin
  return state[w] = G_DETACHED | state[w] = G_FREED;
end;

function earlier_write_waiting(i: id_t): boolean;
begin
  return exists w: id_t do
    w < i & kind[w] = WRITE & line[w] = line[i] & state[w] != G_NONE & !done_write(w)
  end;
end;

function earlier_not_left(i: id_t): boolean;
begin
  return exists w: id_t do
    w < i & line[w] = line[i] & (state[w] = G_SENT | state[w] = G_STALLED | state[w] = G_FORWARDED)
  end;
end;

-- Queue operations

procedure push_forward_read(i: id_t);
begin
  assert !earlier_write_waiting(i) "read forwarded while an earlier write of its line is outstanding or queued";
  assert S.forward_read_count < OUT_DEPTH "forward read queue overflow";
  S.forward_read[S.forward_read_count] := i;
  S.forward_read_count := S.forward_read_count + 1;
  state[i] := G_FORWARDED;
  progress := true;
end;

procedure push_forward_write(i: id_t);
begin
  assert S.forward_write_count < OUT_DEPTH "forward write queue overflow";
  S.forward_write[S.forward_write_count] := i;
  S.forward_write_count := S.forward_write_count + 1;
  state[i] := G_FORWARDED;
  progress := true;
end;

procedure push_entry_ready(e: entry_t; g: gen_t);
begin
  assert S.entry_ready_count < READY_DEPTH "entry ready queue overflow";
  S.entry_ready[S.entry_ready_count].entry := e;
  S.entry_ready[S.entry_ready_count].generation := g;
  S.entry_ready_count := S.entry_ready_count + 1;
end;

-- Perform the request that leaves on the fabric link.
procedure depart(i: id_t);
begin
  assert !earlier_not_left(i) "requests of one line left out of arrival order";
  progress := true;
  if kind[i] = WRITE then
    memory[line[i]] := i;
    ack_in_flight[i] := true;
    state[i] := G_LEFT;
  else
    assert !earlier_write_waiting(i) "read performed before an earlier write of its line was acknowledged";
    state[i] := G_LEFT;
  end;
end;

-- Operations in flight on the bucket. Every line is in the one bucket, so the
-- bucket compare of the hazard check always matches.
function conflicts(writer: boolean): boolean;
begin
  if !HAZARD_CHECK then return false; end;
  for i: context_t do
    if O.walk[i].state != W_IDLE then
      if O.walk[i].op.writer | writer then return true; end;
    end;
  end;
  for s := 1 to 6 do
    if O.commit_valid[s] then
      if O.commit[s].op.writer | writer then return true; end;
    end;
  end;
  for s := 7 to 8 do
    if O.commit_valid[s] then
      if O.commit_writer_late[s] | writer then return true; end;
    end;
  end;
  return false;
end;

function issue_pending(): boolean;
begin
  return O.held_pending | O.ack_hold_pending | O.reinsert_pending;
end;

function issue_writer(): boolean;
begin
  if O.held_pending then return kind[O.held_id] = WRITE; end;
  return true;
end;

function meets_checked(writer: boolean): boolean;
begin
  if !HAZARD_CHECK then return false; end;
  return issue_pending() & (issue_writer() | writer);
end;

function walk_finish(i: context_t): boolean;
begin
  if O.walk[i].own_phase | O.walk[i].mode = MODE_NONE then return true; end;
  if O.walk[i].mode = MODE_KEY then
    return O.walk[i].match_q | !O.walk[i].candidate_q | O.walk[i].last_q;
  end;
  return !O.walk[i].match_q & (!O.walk[i].candidate_q | O.walk[i].last_q);
end;

function walk_ready(i: context_t): boolean;
begin
  return O.walk[i].state = W_DONE | (O.walk[i].state = W_CHECK & walk_finish(i));
end;

function walk_hit(i: context_t): boolean;
begin
  if O.walk[i].mode = MODE_KEY then return O.walk[i].match_q; end;
  return O.walk[i].own_phase;
end;

function read_miss(i: context_t): boolean;
begin
  if O.walk[i].state = W_IDLE then return false; end;
  if O.walk[i].op.kind != OP_PROBE then return false; end;
  return kind[O.walk[i].op.id] = READ & !walk_hit(i) & !O.walk[i].op.overflow_hit;
end;

function line_hit_of(i: context_t): boolean;
begin
  return O.walk[i].op.kind = OP_PROBE & (walk_hit(i) | O.walk[i].op.overflow_hit);
end;

function is_write_probe(o: op_t): boolean;
begin
  if o.kind != OP_PROBE then return false; end;
  return kind[o.id] = WRITE;
end;

-- Tag of an allocation must not be carried by an acknowledgment still on its way.
procedure check_allocation(e: entry_t; g: gen_t);
begin
  for w: id_t do
    if ack_in_flight[w] then
      assert !(tag_entry[w] = e & tag_generation[w] = g) "generation wraps onto a tag still in flight";
    end;
  end;
  if O.ack_state != ACK_IDLE then
    assert !(O.ack_tag_entry = e & O.ack_tag_generation = g) "generation wraps onto a tag still in flight";
  end;
  assert freed_count = 0 | freed_order[0] = e "free pool hands out an entry ahead of one freed earlier";
  if freed_count > 0 & freed_order[0] = e then
    for k := 1 to ENTRIES-1 do
      if k < freed_count then freed_order[k-1] := freed_order[k]; end;
    end;
    freed_count := freed_count - 1;
    undefine freed_order[freed_count];
  end;
end;

-- The hosts and the fabric can do nothing more until the slice moves.
function environment_waits(): boolean;
begin
  return (source_valid | sent = REQUESTS) & (forall i: id_t do !ack_in_flight[i] end);
end;

function stall_can_accept(): boolean;
begin
  return S.stall_count > 0 & stall_places < STALL_PLACES;
end;

-- One clock cycle. Every register is computed from O, the state at the start
-- of the cycle, and written into S.
procedure cycle(offer: boolean; ack_valid: boolean; ack_choice: id_t; stall_accept: boolean);
var
  context_idle, retry_want, ack_want, reinsert_want, request_wants: boolean;
  choose_request, choose_retry, req_ready, take_request, choose_ack, choose_reinsert: boolean;
  issue_hazard, issue_go, issue_parity: boolean;
  op: op_t;
  mode: mode_t;
  read_push: array [context_t] of boolean;
  take: array [context_t] of boolean;
  allowed: array [context_t] of boolean;
  commit_take: boolean;
  sel: context_t;
  c: commit_t;
  r: commit_t;
  entry_pop, node_pop: boolean;
  n: node_word_t;
  ack_live, ack_empty, line_busy, probe_write, op_probe, op_ack, op_reinsert: boolean;
  ack_frees, reinsert_fits: boolean;
  reclaim_grant, ack_entry_grant, ack_node_grant, reclaim_free_now, pool_issue: boolean;
  pool_index: entry_t;
  reserved: 0..12;
  forward_pending, stall_pending, ack_pending: 0..12;
  released: id_list_t;
  outstanding, seen_write, stop: boolean;
  kept_count: 0..STALL_DEPTH;
  list_count: 0..STALL_PLACES;
  word_pointer: node_t;
  word_key: line_t;
  word_count: bcount_t;
  word_candidate, word_last, word_match, finish: boolean;
  w: walk_t;
  detached: 0..REQUESTS;
  i_id: id_t;
  new_node_word: node_word_t;
  b: bucket_word_t;
begin
  O := S;
  progress := false;

  -- Write the table words registered in the previous cycle. Every read of
  -- this cycle uses O, so a read in the cycle of a write sees the old word.
  if O.bucket_store then S.bucket := O.bucket_store_word; end;
  if O.link_store then S.link[O.link_store_index] := O.link_store_word; end;
  if O.node_store then S.node[O.node_store_index] := O.node_store_word; end;
  if O.entry_store then S.entry[O.entry_store_index] := O.entry_store_word; end;
  if O.entry_other_store then
    S.entry[O.entry_other_index] := O.entry_other_word;
  end;
  if O.pool_store then S.pool[O.pool_store_index] := O.pool_store_word; end;
  for k: id_t do
    if k < O.release_store.count then
      i_id := O.release_store.ids[k];
      S.entry[tag_entry[i_id]].listed := true;
    end;
  end;
  S.bucket_store := O.store_bucket_write;
  if O.store_bucket_write then S.bucket_store_word := O.store_bucket_word; else undefine S.bucket_store_word; end;
  S.link_store := O.store_link_write;
  if O.store_link_write then
    S.link_store_index := O.store_link_index;
    S.link_store_word := O.store_link_word;
  else
    undefine S.link_store_index; undefine S.link_store_word;
  end;
  S.node_store := O.store_node_write;
  if O.store_node_write then
    S.node_store_index := O.store_node_index;
    S.node_store_word := O.store_node_word;
  else
    undefine S.node_store_index; undefine S.node_store_word;
  end;
  S.entry_store := O.store_entry_write;
  if O.store_entry_write then
    S.entry_store_index := O.commit[6].new_entry;
    S.entry_store_word := O.store_entry_word;
  else
    undefine S.entry_store_index; undefine S.entry_store_word;
  end;
  S.release_store := O.store_released;

  -- Choose the source of this cycle's bucket read.
  if O.parity then context_idle := O.walk[1].state = W_IDLE;
  else context_idle := O.walk[0].state = W_IDLE; end;
  retry_want := O.held_valid & !O.held_pending;
  ack_want := O.ack_state = ACK_HOLD & !O.ack_hold_pending;
  reinsert_want := O.reinsert_valid & !O.reinsert_pending;

  -- Check the operation whose bucket word was read in the previous cycle.
  if O.held_pending & O.held_fresh then
    issue_hazard := O.new_hazard | (O.new_meets & O.last_go);
  elsif O.held_pending then
    issue_hazard := O.held_hazard | (O.held_meets & O.last_go);
  elsif O.ack_hold_pending then
    issue_hazard := O.ack_hazard | (O.ack_meets & O.last_go);
  else
    issue_hazard := O.reinsert_hazard | (O.reinsert_meets & O.last_go);
  end;
  issue_go := issue_pending() & !issue_hazard;

  request_wants := retry_want | (offer & !O.overflow_pressure);
  choose_request := context_idle & request_wants & (!ack_want | O.turn_request);
  choose_retry := choose_request & retry_want;
  req_ready := context_idle & !retry_want & (!O.held_valid | (O.held_pending & issue_go))
               & !O.overflow_pressure & (!ack_want | O.turn_request);
  take_request := offer & req_ready;
  choose_ack := context_idle & ack_want & !choose_request;
  choose_reinsert := context_idle & reinsert_want & !request_wants & !ack_want;

  -- Read the bucket word.
  if choose_request | choose_ack | choose_reinsert | take_request then
    S.bucket_read := O.bucket;
  else
    undefine S.bucket_read;
  end;

  -- Build the operation that enters a walk context in this cycle.
  undefine op;
  mode := MODE_NONE;
  issue_parity := false;
  if O.held_pending then
    op.kind := OP_PROBE;
    op.writer := kind[O.held_id] = WRITE;
    op.id := O.held_id;
    op.overflow_hit := false;
    for s: slot_t do
      if O.line_found[s] then op.overflow_hit := true; op.overflow_node := O.overflow[s].node; end;
    end;
    if !op.overflow_hit then mode := MODE_KEY; end;
    issue_parity := O.held_parity;
  elsif O.ack_hold_pending then
    op.kind := OP_ACK;
    op.writer := true;
    op.entry := O.ack_tag_entry;
    op.node := O.ack_hold_node;
    op.ordinal := O.ack_hold_ordinal;
    op.ack_id := O.ack_id;
    op.overflow_hit := false;
    for s: slot_t do
      if O.node_found[s] then op.overflow_hit := true; end;
    end;
    if op.overflow_hit then op.overflow_node := O.ack_hold_node; else mode := MODE_NODE; end;
    issue_parity := O.ack_hold_parity;
  elsif O.reinsert_pending then
    op.kind := OP_REINSERT;
    op.writer := true;
    op.line := O.reinsert_line;
    op.node := O.reinsert_node;
    op.overflow_hit := false;
    issue_parity := O.reinsert_parity;
  end;

  -- Register the hazard checks of the operation read in this cycle.
  S.new_hazard := false; S.new_meets := false;
  if offer then
    S.new_hazard := conflicts(kind[source_id] = WRITE);
    S.new_meets := meets_checked(kind[source_id] = WRITE);
  end;
  S.held_hazard := false; S.held_meets := false;
  if O.held_valid then
    S.held_hazard := conflicts(kind[O.held_id] = WRITE);
    S.held_meets := meets_checked(kind[O.held_id] = WRITE);
  end;
  S.ack_hazard := conflicts(true);
  S.ack_meets := meets_checked(true);
  S.reinsert_hazard := S.ack_hazard;
  S.reinsert_meets := S.ack_meets;
  S.last_go := issue_go;

  -- Search the overflow list for the line or node checked in the next cycle.
  for s: slot_t do
    S.line_found[s] := false;
    S.node_found[s] := false;
    if O.overflow[s].valid then
      if retry_want then S.line_found[s] := O.overflow[s].line = line[O.held_id];
      elsif offer then S.line_found[s] := O.overflow[s].line = line[source_id]; end;
      if O.ack_state = ACK_HOLD then S.node_found[s] := O.overflow[s].node = O.ack_hold_node; end;
    end;
  end;

  -- held request
  if take_request then
    S.held_id := source_id;
    S.held_valid := true;
    S.held_pending := true;
    S.held_fresh := true;
    S.held_parity := O.parity;
    state[source_id] := G_SENT;
    progress := true;
    source_valid := false;
    undefine source_id;
  elsif choose_retry then
    S.held_pending := true;
    S.held_fresh := false;
    S.held_parity := O.parity;
  elsif O.held_pending then
    S.held_pending := false;
    if issue_go then
      S.held_valid := false;
      S.held_fresh := false;
      S.held_parity := false;
      undefine S.held_id;
    end;
  end;
  if choose_retry | take_request then S.turn_request := false;
  elsif choose_ack then S.turn_request := true; end;

  -- reinsertion of the oldest overflow line whose bucket lost a node
  if !O.reinsert_valid then
    for s: slot_t do
      if O.oldest[s] & O.overflow[s].valid & O.overflow[s].pending then
        S.reinsert_valid := true;
        S.reinsert_node := O.overflow[s].node;
        S.reinsert_line := O.overflow[s].line;
        S.overflow[s].pending := false;
      end;
    end;
  end;
  if choose_reinsert then
    S.reinsert_pending := true;
    S.reinsert_parity := O.parity;
  elsif O.reinsert_pending then
    S.reinsert_pending := false;
    S.reinsert_parity := false;
    if issue_go then S.reinsert_valid := false; undefine S.reinsert_node; undefine S.reinsert_line; end;
  end;

  -- Stop taking requests while the writes in flight could fill the overflow list.
  reserved := O.overflow_count;
  if O.held_valid then if kind[O.held_id] = WRITE then reserved := reserved + 1; end; end;
  for i: context_t do
    if O.walk[i].state != W_IDLE then
      if is_write_probe(O.walk[i].op) then reserved := reserved + 1; end;
    end;
  end;
  for s := 1 to 6 do
    if O.commit_valid[s] then if O.commit[s].overflow_add then reserved := reserved + 1; end; end;
  end;
  if take_request then if kind[S.held_id] = WRITE then reserved := reserved + 1; end; end;
  S.overflow_pressure := reserved >= OVERFLOW_SLOTS;

  -- Hand a read that found no node to the read forward queue as its walk ends.
  -- Only one context can be ending its walk, so the other can only wait in DONE.
  for i: context_t do
    read_push[i] := walk_ready(i) & read_miss(i) & O.forward_read_room;
  end;
  if read_push[0] & O.walk_older then
    if O.walk[1].state = W_DONE & read_miss(1) then read_push[0] := false; end;
  end;
  if read_push[1] & !O.walk_older then
    if O.walk[0].state = W_DONE & read_miss(0) then read_push[1] := false; end;
  end;
  for i: context_t do
    if read_push[i] then push_forward_read(O.walk[i].op.id); end;
  end;

  -- Commit stage C0: take a finished walk whose queues have room.
  forward_pending := 0; stall_pending := 0; ack_pending := 0;
  for s := 1 to 6 do
    if O.commit_valid[s] then
      if O.commit[s].op.kind = OP_PROBE then
        stall_pending := stall_pending + 1;
        if kind[O.commit[s].op.id] = WRITE then forward_pending := forward_pending + 1; end;
      elsif O.commit[s].op.kind = OP_ACK then
        ack_pending := ack_pending + 1;
      end;
    end;
  end;

  for i: context_t do
    allowed[i] := false;
    take[i] := read_push[i];
    if O.walk[i].state = W_DONE & !read_miss(i) then
      if is_write_probe(O.walk[i].op) then
        allowed[i] := O.entry_ready_count > 0 & (line_hit_of(i) | O.node_ready_count > 0)
                      & O.forward_write_room & O.stall_room;
      elsif O.walk[i].op.kind = OP_PROBE then
        allowed[i] := O.stall_room;
      elsif O.walk[i].op.kind = OP_ACK then
        allowed[i] := O.segment_room & O.free_room;
      else
        allowed[i] := true;
      end;
    end;
  end;
  commit_take := allowed[0] | allowed[1];
  if O.walk_older then
    if allowed[1] then sel := 1; else sel := 0; end;
  else
    if allowed[0] then sel := 0; else sel := 1; end;
  end;
  if commit_take then take[sel] := true; end;

  undefine c;
  entry_pop := false;
  node_pop := false;
  if commit_take then
    w := O.walk[sel];
    c.op := w.op;
    c.line_hit := line_hit_of(sel);
    c.found := walk_hit(sel);
    c.overflow_add := false;
    if w.op.kind = OP_PROBE then
      if w.op.overflow_hit then c.node := w.op.overflow_node;
      elsif c.found then c.node := w.pointer_q; end;
      c.node_read := c.line_hit;
    else
      c.node := w.op.node;
      c.node_read := w.op.kind = OP_ACK;
    end;
    if w.op.kind = OP_ACK & c.found then
      c.predecessor_is_bucket := w.predecessor_is_bucket;
      if !w.predecessor_is_bucket then c.predecessor := w.predecessor; end;
      if !isundefined(w.pointer_q) then
        c.own_word.key := w.key_q;
        c.own_word.next := w.pointer_q;
      end;
    end;
    if w.mode != MODE_NONE | w.op.kind = OP_REINSERT then
      c.bucket_word.count := w.count;
      if w.count > 0 then c.bucket_word.key := w.head_key; c.bucket_word.head := w.head; end;
    end;
    if is_write_probe(w.op) then
      c.new_entry := O.entry_ready[0].entry;
      if ADVANCE_GENERATION then
        c.new_generation := (O.entry_ready[0].generation + 1) % GENERATIONS;
      else
        c.new_generation := O.entry_ready[0].generation;
      end;
      entry_pop := true;
      check_allocation(c.new_entry, c.new_generation);
      if !c.line_hit then
        c.new_node := O.node_ready[0].node;
        c.new_base := O.node_ready[0].base;
        node_pop := true;
        c.overflow_add := w.count >= BUCKET_NODES;
      end;
    end;
  end;

  -- walk contexts
  for i: context_t do
    w := O.walk[i];
    if w.state = W_IDLE then
      if issue_go & issue_parity = (i = 1) then
        w.state := W_EVAL;
        w.op := op;
        w.mode := mode;
        if op.kind = OP_PROBE then w.key := line[op.id]; end;
        if op.kind = OP_ACK then w.target := op.node; end;
        w.from_bucket := true;
        w.position := 0;
        w.own_phase := false;
        w.bucket := O.bucket_read;
      end;
    elsif w.state = W_EVAL then
      -- evaluate the word read two cycles ago, and read the word it points to
      undefine word_pointer;
      undefine word_key;
      if w.from_bucket then
        word_count := w.bucket.count;
        if word_count > 0 then word_pointer := w.bucket.head; word_key := w.bucket.key; end;
      else
        word_count := w.count;
        if !isundefined(w.link.next) then word_pointer := w.link.next; word_key := w.link.key; end;
      end;
      word_candidate := w.position < word_count;
      word_last := w.position + 1 >= word_count;
      word_match := false;
      if !w.own_phase & word_candidate then
        if w.mode = MODE_KEY then word_match := word_key = w.key;
        elsif w.mode = MODE_NODE then word_match := word_pointer = w.target; end;
      end;
      w.match_q := word_match;
      w.last_q := word_last;
      w.candidate_q := word_candidate;
      if (word_candidate | w.own_phase) & !isundefined(word_pointer) then
        w.pointer_q := word_pointer;
        w.key_q := word_key;
        w.link := O.link[word_pointer];
      else
        undefine w.pointer_q; undefine w.key_q; undefine w.link;
      end;
      if w.from_bucket then
        w.count := word_count;
        if word_count > 0 then w.head := word_pointer; w.head_key := word_key; end;
        undefine w.bucket;
      end;
      w.state := W_CHECK;
    elsif w.state = W_CHECK then
      finish := walk_finish(i);
      if finish then
        if take[i] then undefine w; w.state := W_IDLE; else w.state := W_DONE; end;
      else
        w.state := W_EVAL;
        if w.mode = MODE_NODE & w.match_q then
          w.own_phase := true;
          w.predecessor_is_bucket := w.position = 0;
          if w.position != 0 then w.predecessor := w.current_node; end;
        else
          w.position := w.position + 1;
          w.current_node := w.pointer_q;
        end;
        w.from_bucket := false;
      end;
    elsif w.state = W_DONE then
      if take[i] then undefine w; w.state := W_IDLE; end;
    end;
    S.walk[i] := w;
  end;
  if issue_go then
    if !issue_parity then S.walk_older := O.walk[1].state != W_IDLE;
    else S.walk_older := O.walk[0].state = W_IDLE; end;
  end;

  -- Stages C1 to C8
  S.commit_valid[1] := commit_take;
  for s := 2 to 8 do S.commit_valid[s] := O.commit_valid[s-1]; end;
  S.commit[1] := c;
  for s := 2 to 6 do S.commit[s] := O.commit[s-1]; end;
  if O.commit_valid[6] then S.commit_writer_late[7] := O.commit[6].op.writer; else undefine S.commit_writer_late[7]; end;
  if O.commit_valid[7] then S.commit_writer_late[8] := O.commit_writer_late[7]; else undefine S.commit_writer_late[8]; end;

  -- C1: read the node word, ahead of the acknowledgment check
  ack_node_grant := O.ack_state = ACK_NODE_READ & !(O.commit_valid[1] & O.commit[1].node_read);
  if O.commit_valid[1] then
    if O.commit[1].node_read then S.commit[2].node_word := O.node[O.commit[1].node]; end;
  end;
  S.node_reader[1] := ack_node_grant;
  if ack_node_grant then S.node_read_word[1] := O.node[O.ack_hold_node]; else undefine S.node_read_word[1]; end;
  for s := 2 to 3 do
    S.node_reader[s] := O.node_reader[s-1];
    S.node_read_word[s] := O.node_read_word[s-1];
  end;

  -- C4: distance of the acknowledged entry from the oldest live entry of its node,
  -- and whether an overflow line about to return is still listed
  if O.commit_valid[4] then
    if O.commit[4].op.kind = OP_ACK then
      S.commit[5].distance := (O.commit[4].op.ordinal + ORDINALS - O.commit[4].node_word.head) % ORDINALS;
    end;
    if O.commit[4].op.kind = OP_REINSERT then
      S.commit[5].verify_hit := exists s: slot_t do
        O.overflow[s].valid & O.overflow[s].node = O.commit[4].op.node & O.overflow[s].line = O.commit[4].op.line end;
    end;
  end;

  -- C5: new words and decisions
  r := O.commit[5];
  op_probe := O.commit_valid[5] & r.op.kind = OP_PROBE;
  op_ack := O.commit_valid[5] & r.op.kind = OP_ACK;
  op_reinsert := O.commit_valid[5] & r.op.kind = OP_REINSERT;
  probe_write := op_probe & is_write_probe(r.op);
  line_busy := false;
  ack_live := false;
  ack_empty := false;
  if (op_probe & r.line_hit) | op_ack then
    n := r.node_word;
    line_busy := n.stalled;
  end;
  if op_ack then
    ack_live := r.distance < n.live;
  end;
  undefine released;
  released.count := 0;
  S.store_node_write := false;
  S.store_entry_write := false;
  S.store_bucket_write := false;
  S.store_link_write := false;
  S.store_forward := false;
  S.store_stall := false;
  S.store_segment := false;
  S.store_free := false;
  S.store_overflow_add := false;
  S.store_overflow_remove := false;
  S.store_overflow_mark := false;
  undefine S.store_node_index; undefine S.store_node_word; undefine S.store_entry_word;
  undefine S.store_bucket_word; undefine S.store_link_index; undefine S.store_link_word;
  undefine S.store_segment_count;

  if op_probe then
    if probe_write then
      tag_entry[r.op.id] := r.new_entry;
      tag_generation[r.op.id] := r.new_generation;
      S.store_entry_write := true;
      S.store_entry_word.generation := r.new_generation;
      S.store_entry_word.id := r.op.id;
      if r.line_hit then
        S.store_entry_word.node := r.node;
        S.store_entry_word.listed := !line_busy;
        S.store_entry_word.ordinal := (n.head + n.live) % ORDINALS;
        S.store_entry_word.link := n.tail;
      else
        S.store_entry_word.node := r.new_node;
        S.store_entry_word.listed := true;
        S.store_entry_word.ordinal := r.new_base;
      end;
    end;
    S.store_node_write := true;
    if !probe_write | (r.line_hit & line_busy) then
      S.store_node_index := r.node;
      S.store_node_word := n;
      S.store_node_word.stalled := true;
      S.store_stall := true;
      state[r.op.id] := G_STALLED;
      progress := true;
      assert S.stall_count + 0 < STALL_DEPTH "stall queue overflow";
      S.stall[O.stall_count].id := r.op.id;
      S.stall[O.stall_count].node := r.node;
      S.stall_count := O.stall_count + 1;
    elsif r.line_hit then
      S.store_node_index := r.node;
      S.store_node_word := n;
      S.store_node_word.tail := r.new_entry;
      S.store_node_word.live := n.live + 1;
      S.store_forward := true;
      push_forward_write(r.op.id);
    else
      S.store_node_index := r.new_node;
      S.store_node_word.line := line[r.op.id];
      S.store_node_word.stalled := false;
      S.store_node_word.live := 1;
      S.store_node_word.head := r.new_base;
      S.store_node_word.tail := r.new_entry;
      S.store_forward := true;
      push_forward_write(r.op.id);
      assert !node_owned[r.new_node] "node allocated while it is still owned";
      node_owned[r.new_node] := true;
      if r.overflow_add then
        S.store_overflow_add := true;
      else
        S.store_bucket_write := true;
        S.store_bucket_word.count := r.bucket_word.count + 1;
        S.store_bucket_word.key := line[r.op.id];
        S.store_bucket_word.head := r.new_node;
        S.store_link_write := true;
        S.store_link_index := r.new_node;
        if r.bucket_word.count > 0 then
          S.store_link_word.key := r.bucket_word.key;
          S.store_link_word.next := r.bucket_word.head;
        end;
      end;
    end;
  end;

  if op_ack & !ack_live then
    -- stale at the commit
    assert done_write(r.op.ack_id) | state[r.op.ack_id] = G_NONE "acknowledgment of an outstanding write dropped";
  end;

  if op_ack & ack_live then
    -- detach the acknowledged entry and every older one of the line
    assert state[r.op.ack_id] = G_LEFT "acknowledgment deleted a write that is not outstanding";
    detached := 0;
    for v: id_t do
      if v <= r.op.ack_id & state[v] = G_LEFT & kind[v] = WRITE & line[v] = n.line then
        state[v] := G_DETACHED;
        progress := true;
        detached := detached + 1;
      end;
    end;
    assert detached = r.distance + 1 "detached entries differ from the writes acknowledged";
    new_node_word := n;
    new_node_word.head := (r.op.ordinal + 1) % ORDINALS;
    new_node_word.live := n.live - r.distance - 1;
    if new_node_word.live = 0 then undefine new_node_word.tail; end;

    -- Examine the line's stall list in the same step: with no outstanding write
    -- release reads, then writes, and stop at the first read after a write.
    if n.stalled then
      outstanding := new_node_word.live > 0;
      seen_write := false;
      stop := false;
      -- requests still on their way from the slice to the stall queue count as
      -- listed behind the list
      list_count := stall_list[r.node].count;
      if SAME_LINE_BYPASS then
        for k := 0 to STALL_DEPTH-1 do
          if k < S.stall_count then
            if S.stall[k].node = r.node then
              stall_list[r.node].ids[list_count] := S.stall[k].id;
              list_count := list_count + 1;
              stall_places := stall_places + 1;
            end;
          end;
        end;
        kept_count := 0;
        for k := 0 to STALL_DEPTH-1 do
          if k < S.stall_count then
            if S.stall[k].node != r.node then
              S.stall[kept_count] := S.stall[k];
              kept_count := kept_count + 1;
            end;
          end;
        end;
        for k := 0 to STALL_DEPTH-1 do
          if k >= kept_count then undefine S.stall[k]; end;
        end;
        S.stall_count := kept_count;
      end;
      stall_list[r.node].count := list_count;
      while !stop & stall_list[r.node].count > 0 do
        i_id := stall_list[r.node].ids[0];
        if kind[i_id] = WRITE then
          seen_write := true;
          outstanding := true;
          released.ids[released.count] := i_id;
          released.count := released.count + 1;
          S.entry[tag_entry[i_id]].ordinal := (new_node_word.head + new_node_word.live) % ORDINALS;
          if new_node_word.live > 0 then S.entry[tag_entry[i_id]].link := new_node_word.tail; end;
          new_node_word.live := new_node_word.live + 1;
          new_node_word.tail := tag_entry[i_id];
          push_forward_write(i_id);
        elsif outstanding | seen_write then
          stop := true;
        else
          push_forward_read(i_id);
        end;
        if !stop then
          for k := 1 to STALL_PLACES-1 do
            if k < stall_list[r.node].count then stall_list[r.node].ids[k-1] := stall_list[r.node].ids[k]; end;
          end;
          stall_list[r.node].count := stall_list[r.node].count - 1;
          undefine stall_list[r.node].ids[stall_list[r.node].count];
          stall_places := stall_places - 1;
        end;
      end;
      new_node_word.stalled := stall_list[r.node].count > 0;
    end;
    ack_empty := new_node_word.live = 0 & !new_node_word.stalled;
    S.store_released := released;

    S.store_node_write := true;
    S.store_node_index := r.node;
    S.store_node_word := new_node_word;
    S.store_segment := true;
    S.store_segment_count := r.distance + 1;
    assert S.segment_count < SEGMENT_DEPTH "segment queue overflow";
    S.segment[O.segment_count].entry := r.op.entry;
    S.segment[O.segment_count].count := r.distance + 1;
    S.segment[O.segment_count].ack_id := r.op.ack_id;
    S.segment_count := O.segment_count + 1;
    ack_frees := ack_empty & (r.op.overflow_hit | r.found);
    if ack_frees then
      S.store_free := true;
      assert O.node_free_count < FREE_DEPTH "node free queue overflow";
      S.node_free[O.node_free_count].node := r.node;
      S.node_free[O.node_free_count].base := (r.op.ordinal + 1) % ORDINALS;
      S.node_free_count := O.node_free_count + 1;
      node_owned[r.node] := false;
      if r.op.overflow_hit then
        S.store_overflow_remove := true;
      else
        -- unlink the node: its successor takes its place
        S.store_overflow_mark := true;
        S.store_bucket_write := true;
        S.store_bucket_word := r.bucket_word;
        S.store_bucket_word.count := r.bucket_word.count - 1;
        if r.predecessor_is_bucket then
          if r.bucket_word.count > 1 then
            S.store_bucket_word.head := r.own_word.next;
            S.store_bucket_word.key := r.own_word.key;
          else
            undefine S.store_bucket_word.head; undefine S.store_bucket_word.key;
          end;
        else
          S.store_link_write := true;
          S.store_link_index := r.predecessor;
          S.store_link_word := r.own_word;
        end;
      end;
    end;
  else
    S.store_released.count := 0;
    for k: id_t do undefine S.store_released.ids[k]; end;
  end;

  reinsert_fits := op_reinsert & r.verify_hit & r.bucket_word.count < BUCKET_NODES;
  if reinsert_fits then
    S.store_overflow_remove := true;
    S.store_bucket_write := true;
    S.store_bucket_word.count := r.bucket_word.count + 1;
    S.store_bucket_word.key := r.op.line;
    S.store_bucket_word.head := r.op.node;
    S.store_link_write := true;
    S.store_link_index := r.op.node;
    if r.bucket_word.count > 0 then
      S.store_link_word.key := r.bucket_word.key;
      S.store_link_word.next := r.bucket_word.head;
    end;
  end;

  -- overflow list: the slots a removal at C6 applies to are found at C5
  for s: slot_t do
    S.remove_slots[s] := false;
    if O.commit_valid[5] & O.overflow[s].valid then S.remove_slots[s] := O.overflow[s].node = r.node; end;
  end;
  if O.store_overflow_add then
    for s: slot_t do
      if !O.overflow[s].valid & (forall t: slot_t do t >= s | O.overflow[t].valid end) then
        S.overflow[s].valid := true;
        S.overflow[s].pending := false;
        S.overflow[s].line := line[O.commit[6].op.id];
        S.overflow[s].node := O.commit[6].new_node;
      end;
    end;
    S.overflow_count := O.overflow_count + 1;
  end;
  if O.store_overflow_mark then
    for s: slot_t do
      if O.overflow[s].valid then S.overflow[s].pending := true; end;
    end;
  end;
  if O.store_overflow_remove then
    for s: slot_t do
      if O.remove_slots[s] then
        undefine S.overflow[s];
        S.overflow[s].valid := false;
        S.overflow[s].pending := false;
        S.overflow_count := O.overflow_count - 1;
      end;
    end;
  end;
  for s: slot_t do
    S.oldest[s] := S.overflow[s].valid & S.overflow[s].pending;
  end;

  -- Room in the queues, registered one cycle early with a margin of two.
  S.forward_read_room := O.forward_read_count + ROOM_MARGIN <= FORWARD_DEPTH;
  S.forward_write_room := O.forward_write_count + forward_pending + ROOM_MARGIN <= FORWARD_DEPTH;
  S.stall_room := O.stall_count + stall_pending + ROOM_MARGIN <= STALL_DEPTH;
  S.segment_room := O.segment_count + ack_pending + ROOM_MARGIN <= SEGMENT_DEPTH + 1;
  S.free_room := O.node_free_count + ack_pending + ROOM_MARGIN <= FREE_DEPTH + 1;

  -- Acknowledgment check: read the entry and its node ahead of the pipeline.
  -- The entry read port serves the reclaim walk first.
  reclaim_free_now := O.reclaim_state = RECLAIM_FREE & !O.store_entry_write;
  reclaim_grant := O.reclaim_state = RECLAIM_READ;
  ack_entry_grant := !reclaim_grant & O.ack_state = ACK_ENTRY_READ;

  S.entry_reader[1] := READER_NONE;
  undefine S.entry_read_word[1];
  if reclaim_grant then
    S.entry_reader[1] := READER_RECLAIM;
    S.entry_read_word[1] := O.entry[O.reclaim_entry];
  elsif ack_entry_grant then
    S.entry_reader[1] := READER_ACK;
    S.entry_read_word[1] := O.entry[O.ack_tag_entry];
  end;
  for s := 2 to 3 do
    S.entry_reader[s] := O.entry_reader[s-1];
    S.entry_read_word[s] := O.entry_read_word[s-1];
  end;

  switch O.ack_state
  case ACK_IDLE:
    if ack_valid then
      S.ack_tag_entry := tag_entry[ack_choice];
      S.ack_tag_generation := tag_generation[ack_choice];
      S.ack_id := ack_choice;
      ack_in_flight[ack_choice] := false;
      S.ack_state := ACK_ENTRY_READ;
    end;
  case ACK_ENTRY_READ:
    if ack_entry_grant then S.ack_state := ACK_ENTRY_WAIT; end;
  case ACK_ENTRY_WAIT:
    if O.entry_reader[3] = READER_ACK then
      S.ack_entry_good := O.entry_read_word[3].listed & O.entry_read_word[3].generation = O.ack_tag_generation;
      if S.ack_entry_good then
        S.ack_hold_node := O.entry_read_word[3].node;
        S.ack_hold_ordinal := O.entry_read_word[3].ordinal;
      end;
      S.ack_state := ACK_ENTRY_CHECK;
    end;
  case ACK_ENTRY_CHECK:
    if !O.ack_entry_good then
      assert done_write(O.ack_id) "acknowledgment of an outstanding write dropped";
      S.ack_state := ACK_IDLE;
      undefine S.ack_tag_entry; undefine S.ack_tag_generation; undefine S.ack_id;
    else
      S.ack_state := ACK_NODE_READ;
    end;
    undefine S.ack_entry_good;
  case ACK_NODE_READ:
    if ack_node_grant then S.ack_state := ACK_NODE_WAIT; end;
  case ACK_NODE_WAIT:
    if O.node_reader[3] then
      S.ack_node_head := O.node_read_word[3].head;
      S.ack_node_live := O.node_read_word[3].live;
      S.ack_state := ACK_NODE_CHECK;
    end;
  case ACK_NODE_CHECK:
    if (O.ack_hold_ordinal + ORDINALS - O.ack_node_head) % ORDINALS >= O.ack_node_live then
      assert done_write(O.ack_id) "acknowledgment of an outstanding write dropped";
      S.ack_state := ACK_IDLE;
      undefine S.ack_tag_entry; undefine S.ack_tag_generation; undefine S.ack_id;
      undefine S.ack_hold_node; undefine S.ack_hold_ordinal;
    else
      S.ack_state := ACK_HOLD;
    end;
    undefine S.ack_node_head; undefine S.ack_node_live;
  case ACK_HOLD:
    if choose_ack then
      S.ack_hold_pending := true;
      S.ack_hold_parity := O.parity;
    elsif O.ack_hold_pending then
      S.ack_hold_pending := false;
      S.ack_hold_parity := false;
      if issue_go then
        S.ack_state := ACK_IDLE;
        undefine S.ack_tag_entry; undefine S.ack_tag_generation; undefine S.ack_id;
        undefine S.ack_hold_node; undefine S.ack_hold_ordinal;
      end;
    end;
  end;

  -- Reclaim: free the detached entries of each segment, the acknowledged entry
  -- first and then every older one through the entry links.
  switch O.reclaim_state
  case RECLAIM_IDLE:
    if O.segment_count > 0 then
      S.reclaim_entry := O.segment[0].entry;
      S.reclaim_remaining := O.segment[0].count;
      S.reclaim_state := RECLAIM_READ;
      for k := 1 to SEGMENT_DEPTH-1 do
        if k < S.segment_count then S.segment[k-1] := S.segment[k]; end;
      end;
      S.segment_count := S.segment_count - 1;
      undefine S.segment[S.segment_count];
    end;
  case RECLAIM_READ:
    if reclaim_grant then S.reclaim_state := RECLAIM_WAIT; end;
  case RECLAIM_WAIT:
    if O.entry_reader[3] = READER_RECLAIM then
      S.reclaim_word := O.entry_read_word[3];
      S.reclaim_state := RECLAIM_FREE;
    end;
  case RECLAIM_FREE:
    if reclaim_free_now then
      i_id := O.reclaim_word.id;
      assert state[i_id] = G_DETACHED "entry freed that is not detached";
      assert !reported[i_id] "write reported twice";
      reported[i_id] := true;
      state[i_id] := G_FREED;
      progress := true;
      assert freed_count < ENTRIES "free pool overflow";
      freed_order[freed_count] := O.reclaim_entry;
      freed_count := freed_count + 1;
      S.entry_other_store := true;
      S.entry_other_index := O.reclaim_entry;
      S.entry_other_word := O.reclaim_word;
      S.entry_other_word.listed := false;
      undefine S.entry_other_word.ordinal; undefine S.entry_other_word.node; undefine S.entry_other_word.id;
      undefine S.entry_other_word.link;
      -- append at the tail of the pool
      S.pool_store := true;
      S.pool_store_index := (O.pool_head + O.pool_fill) % ENTRIES;
      S.pool_store_word.entry := O.reclaim_entry;
      S.pool_store_word.generation := O.reclaim_word.generation;
      if O.reclaim_remaining = 1 then
        S.reclaim_state := RECLAIM_IDLE;
        undefine S.reclaim_entry; undefine S.reclaim_remaining;
      else
        S.reclaim_entry := O.reclaim_word.link;
        S.reclaim_remaining := O.reclaim_remaining - 1;
        S.reclaim_state := RECLAIM_READ;
      end;
      undefine S.reclaim_word;
    end;
  end;
  if !reclaim_free_now then
    S.entry_other_store := false;
    undefine S.entry_other_index; undefine S.entry_other_word;
    S.pool_store := false;
    undefine S.pool_store_index; undefine S.pool_store_word;
  end;

  -- Entry pool: refill the ready queue from the head, reading only words
  -- appended before the previous cycle, while the ready queue keeps a place
  -- for each refill in flight. The word reaches the ready queue four cycles
  -- after the read.
  if FIFO_POOL then
    pool_issue := O.pool_fill > (O.pool_appended ? 1 : 0) & O.pool_reserved < READY_DEPTH;
    pool_index := O.pool_head;
  else
    -- the planted fault: the pool is read at its tail, as a stack
    pool_issue := O.pool_fill > 0 & !O.pool_appended & O.pool_reserved < READY_DEPTH;
    pool_index := (O.pool_head + O.pool_fill + ENTRIES - 1) % ENTRIES;
  end;
  S.pool_appended := reclaim_free_now;
  S.pool_fill := O.pool_fill + (reclaim_free_now ? 1 : 0) - (pool_issue ? 1 : 0);
  S.pool_stage[1] := pool_issue;
  undefine S.pool_read_word[1];
  if pool_issue then
    S.pool_read_word[1] := O.pool[pool_index];
    undefine S.pool[pool_index];
    if FIFO_POOL then S.pool_head := (O.pool_head + 1) % ENTRIES; end;
  end;
  for s := 2 to 4 do
    S.pool_stage[s] := O.pool_stage[s-1];
    S.pool_read_word[s] := O.pool_read_word[s-1];
  end;
  if O.pool_stage[4] then
    push_entry_ready(O.pool_read_word[4].entry, O.pool_read_word[4].generation);
  end;
  S.pool_reserved := O.pool_reserved + (pool_issue ? 1 : 0) - (entry_pop ? 1 : 0);
  if entry_pop then
    for k: 0..READY_DEPTH-1 do
      if k + 1 < S.entry_ready_count then S.entry_ready[k] := S.entry_ready[k+1]; end;
    end;
    S.entry_ready_count := S.entry_ready_count - 1;
    undefine S.entry_ready[S.entry_ready_count];
  end;

  -- node pool
  if node_pop then
    for k := 1 to NODES-1 do
      if k < S.node_ready_count then S.node_ready[k-1] := S.node_ready[k]; end;
    end;
    S.node_ready_count := S.node_ready_count - 1;
    undefine S.node_ready[S.node_ready_count];
  end;
  if O.node_free_count > 0 then
    S.node_ready[S.node_ready_count] := O.node_free[0];
    S.node_ready_count := S.node_ready_count + 1;
    for k := 1 to FREE_DEPTH-1 do
      if k < S.node_free_count then S.node_free[k-1] := S.node_free[k]; end;
    end;
    S.node_free_count := S.node_free_count - 1;
    undefine S.node_free[S.node_free_count];
  end;

  -- Outputs: new reads go first, then writes.
  if O.forward_read_count > 0 then
    depart(O.forward_read[0]);
    for k := 1 to OUT_DEPTH-1 do
      if k < S.forward_read_count then S.forward_read[k-1] := S.forward_read[k]; end;
    end;
    S.forward_read_count := S.forward_read_count - 1;
    undefine S.forward_read[S.forward_read_count];
  elsif O.forward_write_count > 0 then
    depart(O.forward_write[0]);
    for k := 1 to OUT_DEPTH-1 do
      if k < S.forward_write_count then S.forward_write[k-1] := S.forward_write[k]; end;
    end;
    S.forward_write_count := S.forward_write_count - 1;
    undefine S.forward_write[S.forward_write_count];
  end;

  -- The stall queue takes one request a cycle when it accepts.
  if stall_accept & O.stall_count > 0 then
    i_id := O.stall[0].id;
    if exists k: 0..STALL_DEPTH-1 do k < S.stall_count & S.stall[k].id = i_id end then
      stall_list[O.stall[0].node].ids[stall_list[O.stall[0].node].count] := i_id;
      stall_list[O.stall[0].node].count := stall_list[O.stall[0].node].count + 1;
      stall_places := stall_places + 1;
      for k := 1 to STALL_DEPTH-1 do
        if k < S.stall_count then S.stall[k-1] := S.stall[k]; end;
      end;
      S.stall_count := S.stall_count - 1;
      undefine S.stall[S.stall_count];
    end;
  end;

  S.parity := !O.parity;
  undefine O;

  -- Count the cycles in which nothing moves while the hosts and fabric wait on the slice.
  if environment_waits() & !progress then
    assert idle_cycles + 1 < DEADLOCK_CYCLES "deadlock: the slice holds requests and nothing moves";
    idle_cycles := idle_cycles + 1;
  else
    idle_cycles := 0;
  end;
  undefine progress;
end;

function quiescent(): boolean;
begin
  return sent = REQUESTS & !source_valid
       & (forall i: id_t do state[i] = G_LEFT & kind[i] = READ | state[i] = G_FREED end)
       & (forall i: id_t do !ack_in_flight[i] end)
       & S.ack_state = ACK_IDLE & S.reclaim_state = RECLAIM_IDLE & S.segment_count = 0
       & !S.held_valid & !S.reinsert_valid
       & S.walk[0].state = W_IDLE & S.walk[1].state = W_IDLE
       & (forall s: 1..8 do !S.commit_valid[s] end)
       & (forall s: 1..4 do !S.pool_stage[s] end) & S.node_free_count = 0;
end;

-- Environment choices of one cycle: a new request offered, an acknowledgment
-- delivered, and whether the stall queue takes a request.

ruleset k: kind_t; l: line_t do
  rule "host sends a request"
    !source_valid & sent < REQUESTS
  ==>
  begin
    source_valid := true;
    source_id := sent;
    kind[sent] := k;
    line[sent] := l;
    sent := sent + 1;
  end;
end;

ruleset a: id_t; accept: boolean do
  rule "clock with an acknowledgment"
    ack_in_flight[a] & S.ack_state = ACK_IDLE & (!accept | stall_can_accept())
  ==>
  begin
    cycle(source_valid, true, a, accept);
  end;
end;

ruleset accept: boolean do
  rule "clock"
    !quiescent() & (accept -> stall_can_accept())
    & (environment_waits() & stall_can_accept() -> accept)
  ==>
  begin
    cycle(source_valid, false, 0, accept);
  end;
end;

startstate
begin
  undefine S;
  undefine O;
  S.parity := false;
  S.bucket.count := 0;
  for n: node_t do
    S.node[n].stalled := false;
    S.node[n].live := 0;
    S.node[n].head := 0;
  end;
  for e: entry_t do
    S.entry[e].listed := false;
    S.entry[e].generation := 0;
    S.pool[e].entry := e;
    S.pool[e].generation := 0;
  end;
  S.bucket_store := false;
  S.link_store := false;
  S.node_store := false;
  S.entry_store := false;
  S.entry_other_store := false;
  S.release_store.count := 0;
  S.held_valid := false;
  S.held_pending := false;
  S.held_fresh := false;
  S.held_parity := false;
  S.reinsert_valid := false;
  S.reinsert_pending := false;
  S.reinsert_parity := false;
  S.turn_request := true;
  S.new_hazard := false;
  S.held_hazard := false;
  S.ack_hazard := false;
  S.reinsert_hazard := false;
  S.new_meets := false;
  S.held_meets := false;
  S.ack_meets := false;
  S.reinsert_meets := false;
  S.last_go := false;
  S.overflow_pressure := true;
  S.forward_read_room := false;
  S.forward_write_room := false;
  S.stall_room := false;
  S.segment_room := false;
  S.free_room := false;
  for i: context_t do S.walk[i].state := W_IDLE; end;
  S.walk_older := false;
  for s := 1 to 8 do S.commit_valid[s] := false; end;
  S.store_node_write := false;
  S.store_entry_write := false;
  S.store_bucket_write := false;
  S.store_link_write := false;
  S.store_forward := false;
  S.store_stall := false;
  S.store_segment := false;
  S.store_free := false;
  S.store_overflow_add := false;
  S.store_overflow_remove := false;
  S.store_overflow_mark := false;
  S.store_released.count := 0;
  for s: slot_t do
    S.overflow[s].valid := false;
    S.overflow[s].pending := false;
    S.line_found[s] := false;
    S.node_found[s] := false;
    S.remove_slots[s] := false;
    S.oldest[s] := false;
  end;
  S.overflow_count := 0;
  S.ack_state := ACK_IDLE;
  S.ack_hold_pending := false;
  S.ack_hold_parity := false;
  for s := 1 to 3 do
    S.entry_reader[s] := READER_NONE;
    S.node_reader[s] := false;
  end;
  S.reclaim_state := RECLAIM_IDLE;
  S.pool_store := false;
  S.pool_head := 0;
  S.pool_fill := ENTRIES;
  S.pool_appended := false;
  S.pool_reserved := 0;
  for s := 1 to 4 do S.pool_stage[s] := false; end;
  S.entry_ready_count := 0;
  S.node_ready_count := NODES;
  for n: node_t do S.node_ready[n].node := n; S.node_ready[n].base := 0; end;
  S.node_free_count := 0;
  S.forward_read_count := 0;
  S.forward_write_count := 0;
  S.stall_count := 0;
  S.segment_count := 0;

  source_valid := false;
  sent := 0;
  stall_places := 0;
  for n: node_t do stall_list[n].count := 0; node_owned[n] := false; end;
  for i: id_t do
    state[i] := G_NONE;
    ack_in_flight[i] := false;
    reported[i] := false;
  end;
  for l: line_t do memory[l] := REQUESTS; end;
  freed_count := 0;
  for e: entry_t do freed_order[e] := e; end;
  freed_count := ENTRIES;
  idle_cycles := 0;
  undefine progress;
end;

-- Ownership

invariant "a node is owned by one line and found in one place"
  forall n: node_t do
    ((exists k: 0..NODES-1 do k < S.node_ready_count & S.node_ready[k].node = n end) ? 1 : 0) +
    ((exists k: 0..FREE_DEPTH-1 do k < S.node_free_count & S.node_free[k].node = n end) ? 1 : 0) +
    (node_owned[n] ? 1 : 0) <= 1
  end;

invariant "an entry is owned by one write"
  forall v: id_t do forall u: id_t do
    (u != v & state[u] != G_NONE & state[u] != G_FREED & state[v] != G_NONE & state[v] != G_FREED
     & kind[u] = WRITE & kind[v] = WRITE
     & !isundefined(tag_entry[u]) & !isundefined(tag_entry[v]))
    -> tag_entry[u] != tag_entry[v]
  end end;

-- Data and order at quiescence

invariant "every line ends with its last write"
  quiescent() ->
    forall l: line_t do
      forall v: id_t do
        (kind[v] = WRITE & line[v] = l) ->
          (memory[l] != REQUESTS & memory[l] >= v)
      end
    end;

invariant "no entry or node is lost"
  quiescent() -> (S.node_ready_count = NODES & S.entry_ready_count + S.pool_fill = ENTRIES
                  & stall_places = 0 & S.stall_count = 0);

invariant "every freed write is reported"
  quiescent() -> forall v: id_t do kind[v] = WRITE -> reported[v] end;

