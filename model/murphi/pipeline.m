-- Tracker slice pipeline

-- Pipeline, one operation a stage, one step a cycle
--   read    An operation enters when the read stage frees and reads the
--           bucket word of its line, which includes a commit to that bucket
--           in the same cycle. Requests and acknowledgments enter in any
--           cycle, release, reinsert, reclaim and unlink only in a cycle
--           without them.
--   walk    A probe or insert walks the bucket chain one node a cycle from
--           the head it read, looking for its line. An unlink walks to the
--           node ahead of its own. Other operations pass in one cycle, and the
--           read stage holds while a walk goes on.
--   commit  The operation decides from the node, entry, overflow and stall
--           state, which include every earlier commit, and writes every table
--           in this one cycle.
-- When a commit gives a line a node or takes its node away, every later
-- operation of that line takes the commit's result in place of its own walk
-- (same-line bypass). A head already read is not updated by later commits,
-- because a freed node keeps its word until a commit reuses it.
-- A new line whose bucket is full takes a node on the overflow list, outside
-- the bucket, and its write is forwarded at once. A reinsert links that node
-- into its bucket when a place frees. An acknowledgment detaches its entry and
-- every older one of its line by moving the line's oldest position past it,
-- and reclaim frees detached entries oldest first. A node that holds nothing
-- is unlinked by an unlink, which commits only if the link ahead still names
-- its node. A request enters only while the free entries, nodes and overflow
-- places can take every insert in flight, and one unlink at most is in flight.
--
-- Model size
--
-- Tables at their smallest, set by the constants, and at most REQUESTS reads
-- and writes in a run. A write's acknowledgment returns in any order, once or
-- twice. Left out: resends, epochs, the frontier and the transmit queues (the
-- ordering model covers them), flushes (ordered as reads) and SECDED.

const
  LINES: 2;
  BUCKETS: 1;
  BUCKET_NODES: 2;
  NODES: 3;
  ENTRIES: 3;
  PLACES: 1;
  STALL_DEPTH: 4;
  READS: 1;
  REQUESTS: 5;
  DUPLICATES: 1;
  CHECK_LIVENESS: false;
  GENERATIONS: 3;
  POSITIONS: 8;
  INDICES: 8;

type
  line_t: 0..LINES-1;
  bucket_t: 0..BUCKETS-1;
  node_t: scalarset(NODES);
  entry_t: scalarset(ENTRIES);
  place_t: 0..PLACES-1;
  position_t: 0..POSITIONS-1;
  generation_t: 0..GENERATIONS-1;
  index_t: 0..INDICES-1;

  op_kind_t: enum { NONE, PROBE, INSERT, DELETE, RELEASE, REINSERT, RECLAIM, UNLINK };
  item_kind_t: enum { READ, WRITE };
  entry_state_t: enum { FREE, STALLED, LISTED };

  -- Bucket word, its chain ends where head or next is undefined
  bucket_rec_t: record
    head: node_t;
    count: 0..BUCKET_NODES;
  end;

  node_rec_t: record
    line: line_t;
    next: node_t;
    first: entry_t;
    youngest: entry_t;
    oldest_position: position_t;
    next_position: position_t;
    detached: 0..ENTRIES;
  end;

  -- Line and index are the model's record of the write
  entry_rec_t: record
    state: entry_state_t;
    node: node_t;
    position: position_t;
    younger: entry_t;
    line: line_t;
    index: index_t;
  end;

  item_t: record
    kind: item_kind_t;
    entry: entry_t;
    before: index_t;
  end;

  stall_queue_t: record
    count: 0..STALL_DEPTH;
    item: array[0..STALL_DEPTH-1] of item_t;
  end;

  place_rec_t: record
    valid: boolean;
    node: node_t;
  end;

  op_t: record
    kind: op_kind_t;
    line: line_t;
    node: node_t;
    entry: entry_t;
    generation: generation_t;
    place: place_t;
    head: node_t;
    cursor: node_t;
    walking: boolean;
    found: node_t;
    resolved: boolean;
    listed: boolean;
    ahead_is_head: boolean;
    ahead: node_t;
    index: index_t;
  end;

  token_t: record
    count: 0..2;
    line: line_t;
    index: index_t;
  end;

var
  -- Tables
  bucket: array[bucket_t] of bucket_rec_t;
  node: array[node_t] of node_rec_t;
  entry: array[entry_t] of entry_rec_t;
  generation: array[entry_t] of generation_t;

  -- Free pools, first out first
  free_entries: record
    count: 0..ENTRIES;
    entry: array[0..ENTRIES-1] of entry_t;
  end;
  free_nodes: record
    count: 0..NODES;
    node: array[0..NODES-1] of node_t;
  end;

  -- Stall queue unit and overflow list
  queue: array[node_t] of stall_queue_t;
  overflow: array[place_t] of place_rec_t;
  wake: array[node_t] of boolean;
  unlink: array[node_t] of boolean;

  -- Pipeline registers
  read_stage: op_t;
  walk_stage: op_t;
  commit_stage: op_t;

  -- Bypass from this cycle's commit
  bypass_valid: boolean;
  bypass_line: line_t;
  bypass_node: node_t;

  -- Acknowledgments in flight, any order
  tokens: array[entry_t] of array[generation_t] of token_t;
  duplicates: 0..DUPLICATES;
  issued: 0..REQUESTS;

  -- Reference: writes of each line that arrived, were forwarded, completed
  arrived: array[line_t] of index_t;
  forwarded: array[line_t] of index_t;
  completed: array[line_t] of index_t;

-- Arithmetic

function BucketOf(l: line_t): bucket_t;
begin
  return l * BUCKETS / LINES;
end;

function PositionSub(a: position_t; b: position_t): position_t;
begin
  return (a + POSITIONS - b) % POSITIONS;
end;

function NextGeneration(g: generation_t): generation_t;
begin
  return (g + 1) % GENERATIONS;
end;

-- Stall queues

procedure Push(var q: stall_queue_t; it: item_t);
begin
  if q.count = STALL_DEPTH then
    error "model limit: stall queue full";
  end;
  q.item[q.count] := it;
  q.count := q.count + 1;
end;

procedure Pop(var q: stall_queue_t);
var i: 0..STALL_DEPTH;
begin
  i := 0;
  while i + 1 < STALL_DEPTH do
    q.item[i] := q.item[i + 1];
    i := i + 1;
  end;
  undefine q.item[STALL_DEPTH - 1];
  q.count := q.count - 1;
end;

-- Node state

function InUse(n: node_t): boolean;
begin
  return !exists i: 0..NODES-1 do i < free_nodes.count & free_nodes.node[i] = n end;
end;

function Listed(n: node_t): boolean;
begin
  return exists k: place_t do overflow[k].valid & overflow[k].node = n end;
end;

function Outstanding(n: node_t): boolean;
begin
  return node[n].oldest_position != node[n].next_position;
end;

function Empty(n: node_t): boolean;
begin
  return !Outstanding(n) & node[n].detached = 0 & queue[n].count = 0;
end;

function PlaceOf(l: line_t): 0..PLACES;
begin
  for k: place_t do
    if overflow[k].valid then
      if node[overflow[k].node].line = l then
        return k;
      end;
    end;
  end;
  return PLACES;
end;

function FreePlaces(): 0..PLACES;
var n: 0..PLACES;
begin
  n := 0;
  for k: place_t do
    if !overflow[k].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Operations in flight

function InFlight(k: op_kind_t): 0..3;
var n: 0..3;
begin
  n := 0;
  if read_stage.kind = k then n := n + 1; end;
  if walk_stage.kind = k then n := n + 1; end;
  if commit_stage.kind = k then n := n + 1; end;
  return n;
end;

function NodeInFlight(k: op_kind_t; n: node_t): boolean;
begin
  return (read_stage.kind = k & read_stage.node = n)
       | (walk_stage.kind = k & walk_stage.node = n)
       | (commit_stage.kind = k & commit_stage.node = n);
end;

function ReadsInSlice(): 0..READS+3;
var n: 0..READS+3;
begin
  n := InFlight(PROBE);
  for m: node_t do
    for i := 0 to STALL_DEPTH - 1 do
      if i < queue[m].count then
        if queue[m].item[i].kind = READ then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function ReadWaiting(l: line_t; before: index_t): boolean;
begin
  return (exists m: node_t do exists i: 0..STALL_DEPTH-1 do
            InUse(m) & i < queue[m].count & queue[m].item[i].kind = READ
            & node[m].line = l & queue[m].item[i].before <= before
          end end)
       | (read_stage.kind = PROBE & read_stage.line = l & read_stage.index <= before)
       | (walk_stage.kind = PROBE & walk_stage.line = l & walk_stage.index <= before);
end;

-- Slice output, checked against the reference

procedure ForwardWrite(x: entry_t);
var l: line_t;
begin
  l := entry[x].line;
  if entry[x].index != forwarded[l] then
    error "writes of a line forwarded out of arrival order";
  end;
  if ReadWaiting(l, entry[x].index) then
    error "write forwarded ahead of an earlier read of its line";
  end;
  forwarded[l] := forwarded[l] + 1;
  if tokens[x][generation[x]].count != 0 then
    error "model limit: tag still in flight";
  end;
  tokens[x][generation[x]].count := 1;
  tokens[x][generation[x]].line := l;
  tokens[x][generation[x]].index := entry[x].index;
end;

procedure ForwardRead(l: line_t; before: index_t);
begin
  if completed[l] < before then
    error "read forwarded before an earlier write was acknowledged";
  end;
  if forwarded[l] != before then
    error "read forwarded after a later write";
  end;
end;

-- Table updates

procedure ListEntry(n: node_t; x: entry_t);
begin
  if isundefined(node[n].first) then
    node[n].first := x;
  else
    entry[node[n].youngest].younger := x;
  end;
  entry[x].state := LISTED;
  entry[x].node := n;
  entry[x].position := node[n].next_position;
  undefine entry[x].younger;
  node[n].youngest := x;
  node[n].next_position := (node[n].next_position + 1) % POSITIONS;
end;

function HeadReleasable(n: node_t): boolean;
begin
  if queue[n].count = 0 then
    return false;
  end;
  return queue[n].item[0].kind = WRITE | !Outstanding(n);
end;

-- Release the head of a line's queue; the stall queue unit wakes the line
-- again while its new head can go.
procedure ReleaseHead(n: node_t);
var it: item_t;
begin
  if HeadReleasable(n) then
    it := queue[n].item[0];
    Pop(queue[n]);
    if it.kind = WRITE then
      if entry[it.entry].state != STALLED then
        error "released write does not own a stalled entry";
      end;
      ListEntry(n, it.entry);
      ForwardWrite(it.entry);
      cover "stalled write released" true;
    else
      ForwardRead(node[n].line, it.before);
      cover "stalled read released" true;
    end;
  end;
  if HeadReleasable(n) then
    wake[n] := true;
  end;
end;

procedure MarkIfEmpty(n: node_t);
begin
  if Empty(n) then
    unlink[n] := true;
  end;
end;

procedure Bypass(l: line_t; n: node_t);
begin
  bypass_valid := true;
  bypass_line := l;
  bypass_node := n;
end;

procedure BypassRemoval(l: line_t);
begin
  bypass_valid := true;
  bypass_line := l;
  undefine bypass_node;
end;

procedure TakeEntry(var x: entry_t);
var i: 0..ENTRIES;
begin
  if free_entries.count = 0 then
    error "write credit without a free entry";
  end;
  x := free_entries.entry[0];
  i := 0;
  while i + 1 < free_entries.count do
    free_entries.entry[i] := free_entries.entry[i + 1];
    i := i + 1;
  end;
  undefine free_entries.entry[free_entries.count - 1];
  free_entries.count := free_entries.count - 1;
end;

procedure TakeNode(var m: node_t);
var i: 0..NODES;
begin
  m := free_nodes.node[0];
  i := 0;
  while i + 1 < free_nodes.count do
    free_nodes.node[i] := free_nodes.node[i + 1];
    i := i + 1;
  end;
  undefine free_nodes.node[free_nodes.count - 1];
  free_nodes.count := free_nodes.count - 1;
end;

procedure InitNode(m: node_t; l: line_t);
begin
  undefine node[m];
  node[m].line := l;
  node[m].oldest_position := 0;
  node[m].next_position := 0;
  node[m].detached := 0;
  unlink[m] := false;
  wake[m] := false;
end;

-- Link a node at the head of its line's bucket
procedure LinkNode(m: node_t);
var b: bucket_t;
begin
  b := BucketOf(node[m].line);
  undefine node[m].next;
  if !isundefined(bucket[b].head) then
    node[m].next := bucket[b].head;
  end;
  bucket[b].head := m;
  bucket[b].count := bucket[b].count + 1;
  Bypass(node[m].line, m);
end;

procedure NewNode(l: line_t; var m: node_t);
begin
  TakeNode(m);
  InitNode(m, l);
  LinkNode(m);
end;

-- The hardware's 256 generations keep a new tag apart from every tag in
-- flight, and the model assumes the same of its few.
function TagInFlight(x: entry_t; g: generation_t): boolean;
begin
  return tokens[x][g].count > 0
       | (read_stage.kind = DELETE & read_stage.entry = x & read_stage.generation = g)
       | (walk_stage.kind = DELETE & walk_stage.entry = x & walk_stage.generation = g);
end;

-- Commit stage

procedure CommitRequest(op: op_t);
var
  x: entry_t;
  n: node_t;
  k: 0..PLACES;
  it: item_t;
begin
  -- Take the node of the walk, or of the overflow list
  if !isundefined(op.found) then
    n := op.found;
    if !InUse(n) | node[n].line != op.line then
      error "walk result names a node of another line";
    end;
  else
    k := PlaceOf(op.line);
    if k < PLACES then
      n := overflow[k].node;
      cover "line found on the overflow list" true;
    end;
  end;
  undefine it;

  if op.kind = PROBE then
    it.kind := READ;
    it.before := op.index;
    if isundefined(n) then
      ForwardRead(op.line, op.index);
    elsif Outstanding(n) | queue[n].count > 0 then
      Push(queue[n], it);
      cover "read stalled behind its line" true;
    else
      ForwardRead(op.line, op.index);
    end;

  else
    -- Give the write its entry
    TakeEntry(x);
    generation[x] := NextGeneration(generation[x]);
    assume "tag not in flight" !TagInFlight(x, generation[x]);
    entry[x].line := op.line;
    entry[x].index := op.index;
    entry[x].state := STALLED;
    it.kind := WRITE;
    it.entry := x;

    -- A new line takes a node in its bucket, or on the overflow list
    if isundefined(n) then
      if bucket[BucketOf(op.line)].count < BUCKET_NODES then
        NewNode(op.line, n);
      else
        TakeNode(n);
        InitNode(n, op.line);
        k := 0;
        while overflow[k].valid do
          k := k + 1;
        end;
        overflow[k].valid := true;
        overflow[k].node := n;
        Bypass(op.line, n);
        cover "new line put on the overflow list" true;
      end;
    end;

    if queue[n].count > 0 then
      Push(queue[n], it);
      cover "write stalled behind its line" true;
    else
      ListEntry(n, x);
      ForwardWrite(x);
    end;
  end;
end;

procedure CommitDelete(op: op_t);
var
  n: node_t;
  l: line_t;
begin
  if entry[op.entry].state = LISTED & generation[op.entry] = op.generation then
    n := entry[op.entry].node;
    if PositionSub(entry[op.entry].position, node[n].oldest_position)
       < PositionSub(node[n].next_position, node[n].oldest_position) then

      -- Detach the entry and every older one of its line
      l := node[n].line;
      if entry[op.entry].index != op.index | entry[op.entry].line != op.line then
        error "acknowledgment matched another write";
      end;
      if completed[l] > op.index then
        error "acknowledgment completed an already completed write";
      end;
      completed[l] := op.index + 1;
      node[n].detached := node[n].detached
        + PositionSub(entry[op.entry].position, node[n].oldest_position) + 1;
      node[n].oldest_position := (entry[op.entry].position + 1) % POSITIONS;

      -- Examine the line's queue and release
      ReleaseHead(n);
      MarkIfEmpty(n);
    else
      cover "acknowledgment of a detached entry dropped" true;
    end;
  elsif entry[op.entry].state = STALLED & generation[op.entry] = op.generation then
    error "acknowledgment of a write that was never sent";
  else
    cover "acknowledgment of a free entry dropped" true;
  end;
end;

procedure CommitReclaim(op: op_t);
var
  n: node_t;
  x: entry_t;
begin
  n := op.node;
  if InUse(n) & node[n].detached > 0 then
    x := node[n].first;
    if entry[x].state != LISTED | entry[x].node != n
       | PositionSub(node[n].oldest_position, entry[x].position) != node[n].detached then
      error "reclaim found a live entry";
    end;

    -- Free the oldest detached entry
    if isundefined(entry[x].younger) then
      undefine node[n].first;
    else
      node[n].first := entry[x].younger;
    end;
    node[n].detached := node[n].detached - 1;
    undefine entry[x];
    entry[x].state := FREE;
    free_entries.entry[free_entries.count] := x;
    free_entries.count := free_entries.count + 1;
    MarkIfEmpty(n);
  end;
end;

procedure CommitRelease(op: op_t);
begin
  wake[op.node] := false;
  if InUse(op.node) then
    ReleaseHead(op.node);
    MarkIfEmpty(op.node);
  end;
end;

procedure CommitReinsert(op: op_t);
var m: node_t;
begin
  if overflow[op.place].valid then
    m := overflow[op.place].node;
    if bucket[BucketOf(node[m].line)].count < BUCKET_NODES then
      undefine overflow[op.place];
      overflow[op.place].valid := false;
      LinkNode(m);
      cover "overflow line moved into its bucket" true;
    end;
  end;
end;

procedure CommitUnlink(op: op_t);
var
  n: node_t;
  b: bucket_t;
  k: 0..PLACES;
  holds: boolean;
begin
  n := op.node;
  b := BucketOf(node[n].line);
  if !Empty(n) then
    unlink[n] := false;
    cover "unlink cancelled by a new request" true;
  elsif Listed(n) & op.listed then
    -- Free a node of the overflow list without a walk
    k := PlaceOf(node[n].line);
    undefine overflow[k];
    overflow[k].valid := false;
    unlink[n] := false;
    free_nodes.node[free_nodes.count] := n;
    free_nodes.count := free_nodes.count + 1;
    BypassRemoval(node[n].line);
    cover "overflow line freed" true;
  elsif op.listed then
    cover "unlink walks again after its node left the overflow list" true;
  else
    -- Check the link ahead still names the node
    if op.ahead_is_head then
      holds := !isundefined(bucket[b].head);
      if holds then
        holds := bucket[b].head = n;
      end;
    else
      holds := !isundefined(node[op.ahead].next);
      if holds then
        holds := node[op.ahead].next = n;
      end;
    end;

    if !holds then
      cover "unlink walks again after an insert at the head" true;
    else
      if op.ahead_is_head then
        if isundefined(node[n].next) then
          undefine bucket[b].head;
        else
          bucket[b].head := node[n].next;
        end;
      else
        if isundefined(node[n].next) then
          undefine node[op.ahead].next;
        else
          node[op.ahead].next := node[n].next;
        end;
      end;
      bucket[b].count := bucket[b].count - 1;
      unlink[n] := false;
      free_nodes.node[free_nodes.count] := n;
      free_nodes.count := free_nodes.count + 1;
      BypassRemoval(node[n].line);
      cover "node unlinked" true;
    end;
  end;
end;

procedure Commit(op: op_t);
begin
  switch op.kind
    case PROBE, INSERT: CommitRequest(op);
    case DELETE: CommitDelete(op);
    case RECLAIM: CommitReclaim(op);
    case RELEASE: CommitRelease(op);
    case REINSERT: CommitReinsert(op);
    case UNLINK: CommitUnlink(op);
  end;
end;

-- Walk stage, one node a cycle

procedure WalkStep(var op: op_t);
var n: node_t;
begin
  if op.kind = UNLINK then
    n := op.cursor;
    if isundefined(node[n].next) then
      error "unlink walk missed its node";
    elsif node[n].next = op.node then
      op.ahead := n;
      op.walking := false;
      undefine op.cursor;
    else
      op.cursor := node[n].next;
    end;
  elsif op.resolved | isundefined(op.cursor) then
    op.walking := false;
    undefine op.cursor;
  else
    n := op.cursor;
    if node[n].line = op.line then
      op.found := n;
      op.walking := false;
      undefine op.cursor;
    elsif isundefined(node[n].next) then
      op.walking := false;
      undefine op.cursor;
    else
      op.cursor := node[n].next;
    end;
  end;
end;

procedure StartWalk(var op: op_t);
begin
  op.walking := false;
  if op.kind = PROBE | op.kind = INSERT then
    op.walking := true;
    if !isundefined(op.head) then
      op.cursor := op.head;
    end;
  elsif op.kind = UNLINK & !op.listed then
    if isundefined(op.head) then
      error "unlink of a node in an empty bucket";
    end;
    if op.head = op.node then
      op.ahead_is_head := true;
    else
      op.ahead_is_head := false;
      op.walking := true;
      op.cursor := op.head;
    end;
  end;
  undefine op.head;
end;

function WalkEnds(): boolean;
var op: op_t;
begin
  if walk_stage.kind = NONE then
    return true;
  end;
  if !walk_stage.walking then
    return true;
  end;
  op := walk_stage;
  WalkStep(op);
  return !op.walking;
end;

-- Bypass into the operations behind the commit

procedure TakeBypass(var op: op_t);
begin
  if (op.kind = PROBE | op.kind = INSERT) & bypass_valid then
    if op.line = bypass_line then
      undefine op.found;
      if !isundefined(bypass_node) then
        op.found := bypass_node;
      end;
      op.resolved := true;
      op.walking := false;
      undefine op.cursor;
      cover "same-line bypass taken" true;
    end;
  end;
end;

procedure ReadBucket(var op: op_t);
begin
  if op.kind = PROBE | op.kind = INSERT | op.kind = UNLINK then
    undefine op.head;
    if !isundefined(bucket[BucketOf(op.line)].head) then
      op.head := bucket[BucketOf(op.line)].head;
    end;
  end;
end;

procedure Vacate(var op: op_t);
begin
  undefine op;
  op.kind := NONE;
end;

-- Canonical state

function Reachable(start: node_t; m: node_t): boolean;
var
  n: node_t;
  steps: 0..NODES+1;
begin
  if isundefined(start) then
    return false;
  end;
  n := start;
  steps := 0;
  while steps <= NODES do
    steps := steps + 1;
    if n = m then
      return true;
    end;
    if isundefined(node[n].line) | isundefined(node[n].next) then
      return false;
    end;
    n := node[n].next;
  end;
  return false;
end;

procedure Canonicalize();
var
  base: index_t;
  pbase: position_t;
  gbase: generation_t;
  moved: array[generation_t] of token_t;
begin
  -- Renumber each line's writes from its last completed one, which keeps
  -- every earlier write at 0 below the completed count of 1
  for l: line_t do
    if completed[l] > 1 then
      base := completed[l] - 1;
      arrived[l] := arrived[l] - base;
      forwarded[l] := forwarded[l] - base;
      completed[l] := 1;
      for x: entry_t do
        if entry[x].state != FREE then
          if entry[x].line = l then
            if entry[x].index < base then
              entry[x].index := 0;
            else
              entry[x].index := entry[x].index - base;
            end;
          end;
        end;
        for g: generation_t do
          if tokens[x][g].count > 0 then
            if tokens[x][g].line = l then
              if tokens[x][g].index < base then
                tokens[x][g].index := 0;
              else
                tokens[x][g].index := tokens[x][g].index - base;
              end;
            end;
          end;
        end;
      end;
      for m: node_t do
        for i := 0 to STALL_DEPTH - 1 do
          if i < queue[m].count then
            if queue[m].item[i].kind = READ & node[m].line = l then
              queue[m].item[i].before := queue[m].item[i].before - base;
            end;
          end;
        end;
      end;
      if read_stage.kind = PROBE | read_stage.kind = INSERT | read_stage.kind = DELETE then
        if read_stage.line = l then
          if read_stage.index < base then
            read_stage.index := 0;
          else
            read_stage.index := read_stage.index - base;
          end;
        end;
      end;
      if walk_stage.kind = PROBE | walk_stage.kind = INSERT | walk_stage.kind = DELETE then
        if walk_stage.line = l then
          if walk_stage.index < base then
            walk_stage.index := 0;
          else
            walk_stage.index := walk_stage.index - base;
          end;
        end;
      end;
      if commit_stage.kind = PROBE | commit_stage.kind = INSERT | commit_stage.kind = DELETE then
        if commit_stage.line = l then
          if commit_stage.index < base then
            commit_stage.index := 0;
          else
            commit_stage.index := commit_stage.index - base;
          end;
        end;
      end;
    end;
  end;

  -- Renumber positions of each node from its oldest entry
  for m: node_t do
    if InUse(m) then
      pbase := PositionSub(node[m].oldest_position, node[m].detached);
      if pbase != 0 then
        node[m].oldest_position := PositionSub(node[m].oldest_position, pbase);
        node[m].next_position := PositionSub(node[m].next_position, pbase);
        for x: entry_t do
          if entry[x].state = LISTED then
            if entry[x].node = m then
              entry[x].position := PositionSub(entry[x].position, pbase);
            end;
          end;
        end;
      end;
    end;
  end;

  -- Renumber generations of each entry from its current one
  for x: entry_t do
    gbase := generation[x];
    if gbase != 0 then
      for g: generation_t do
        moved[(g + GENERATIONS - gbase) % GENERATIONS] := tokens[x][g];
      end;
      for g: generation_t do
        tokens[x][g] := moved[g];
      end;
      if read_stage.kind = DELETE then
        if read_stage.entry = x then
          read_stage.generation := (read_stage.generation + GENERATIONS - gbase) % GENERATIONS;
        end;
      end;
      if walk_stage.kind = DELETE then
        if walk_stage.entry = x then
          walk_stage.generation := (walk_stage.generation + GENERATIONS - gbase) % GENERATIONS;
        end;
      end;
      if commit_stage.kind = DELETE then
        if commit_stage.entry = x then
          commit_stage.generation := (commit_stage.generation + GENERATIONS - gbase) % GENERATIONS;
        end;
      end;
      generation[x] := 0;
    end;
  end;

  -- Forget the words of free nodes that no walk can reach
  for m: node_t do
    if !InUse(m) & !isundefined(node[m].line) then
      if !Reachable(read_stage.head, m) & !Reachable(walk_stage.cursor, m) then
        undefine node[m];
      end;
    end;
  end;
end;

-- One clock cycle

procedure Cycle(incoming: op_t);
var op: op_t;
begin
  op := incoming;
  bypass_valid := false;
  undefine bypass_line;
  undefine bypass_node;

  -- Walk one node
  if walk_stage.kind != NONE & walk_stage.walking then
    WalkStep(walk_stage);
  end;

  -- Commit
  if commit_stage.kind != NONE then
    Commit(commit_stage);
  end;
  Vacate(commit_stage);

  -- Bypass into the operations behind the commit
  TakeBypass(read_stage);
  TakeBypass(walk_stage);

  -- Advance
  if walk_stage.kind != NONE & !walk_stage.walking then
    commit_stage := walk_stage;
    Vacate(walk_stage);
  end;
  if walk_stage.kind = NONE & read_stage.kind != NONE then
    walk_stage := read_stage;
    StartWalk(walk_stage);
    Vacate(read_stage);
  end;

  -- Issue, reading the bucket word as this cycle's commit left it
  ReadBucket(op);
  if op.kind != NONE then
    if read_stage.kind != NONE then
      error "issue into a busy read stage";
    end;
    read_stage := op;
  end;

  Canonicalize();
end;

function ReadStageFrees(): boolean;
begin
  return read_stage.kind = NONE | WalkEnds();
end;

function NewOp(k: op_kind_t): op_t;
var op: op_t;
begin
  undefine op;
  op.kind := k;
  return op;
end;

-- Start

startstate
begin
  for b: bucket_t do
    undefine bucket[b].head;
    bucket[b].count := 0;
  end;
  undefine free_nodes;
  free_nodes.count := 0;
  for m: node_t do
    undefine node[m];
    undefine queue[m];
    queue[m].count := 0;
    wake[m] := false;
    unlink[m] := false;
    free_nodes.node[free_nodes.count] := m;
    free_nodes.count := free_nodes.count + 1;
  end;
  undefine free_entries;
  free_entries.count := 0;
  for x: entry_t do
    undefine entry[x];
    entry[x].state := FREE;
    generation[x] := 0;
    free_entries.entry[free_entries.count] := x;
    free_entries.count := free_entries.count + 1;
    for g: generation_t do
      undefine tokens[x][g];
      tokens[x][g].count := 0;
    end;
  end;
  for k: place_t do
    undefine overflow[k];
    overflow[k].valid := false;
  end;
  Vacate(read_stage);
  Vacate(walk_stage);
  Vacate(commit_stage);
  bypass_valid := false;
  undefine bypass_line;
  undefine bypass_node;
  duplicates := 0;
  issued := 0;
  for l: line_t do
    arrived[l] := 0;
    forwarded[l] := 0;
    completed[l] := 0;
  end;
end;

-- Cycles

-- A cycle with nothing in the pipeline and nothing issued changes nothing.
rule "cycle without issue"
  read_stage.kind != NONE | walk_stage.kind != NONE | commit_stage.kind != NONE
==>
begin
  Cycle(NewOp(NONE));
end;

ruleset l: line_t do

  rule "cycle issuing a probe"
    issued < REQUESTS & ReadStageFrees() & ReadsInSlice() < READS
  ==>
  var op: op_t;
  begin
    issued := issued + 1;
    op := NewOp(PROBE);
    op.line := l;
    op.resolved := false;
    op.index := arrived[l];
    Cycle(op);
  end;

  rule "cycle issuing an insert"
    issued < REQUESTS & ReadStageFrees()
    & free_entries.count > InFlight(INSERT)
    & free_nodes.count > InFlight(INSERT)
    & FreePlaces() > InFlight(INSERT)
  ==>
  var op: op_t;
  begin
    if arrived[l] = INDICES - 1 then
      error "model limit: too many writes of one line";
    end;
    issued := issued + 1;
    op := NewOp(INSERT);
    op.line := l;
    op.resolved := false;
    op.index := arrived[l];
    arrived[l] := arrived[l] + 1;
    Cycle(op);
  end;

end;

ruleset x: entry_t; g: generation_t; duplicate: boolean do

  rule "cycle issuing an acknowledgment"
    ReadStageFrees() & tokens[x][g].count > 0
    & (!duplicate | duplicates < DUPLICATES)
  ==>
  var op: op_t;
  begin
    op := NewOp(DELETE);
    op.entry := x;
    op.generation := g;
    op.line := tokens[x][g].line;
    op.index := tokens[x][g].index;
    Cycle(op);

    -- Take the token after the commit, which must not reuse its tag
    if duplicate then
      duplicates := duplicates + 1;
    else
      undefine tokens[x][read_stage.generation];
      tokens[x][read_stage.generation].count := 0;
    end;
  end;

end;

ruleset m: node_t do

  rule "spare cycle issuing a release"
    ReadStageFrees() & wake[m] & !NodeInFlight(RELEASE, m)
  ==>
  var op: op_t;
  begin
    op := NewOp(RELEASE);
    op.node := m;
    Cycle(op);
  end;

  rule "spare cycle issuing a reclaim"
    ReadStageFrees() & InUse(m) & node[m].detached > 0 & !NodeInFlight(RECLAIM, m)
  ==>
  var op: op_t;
  begin
    op := NewOp(RECLAIM);
    op.node := m;
    Cycle(op);
  end;

  rule "spare cycle issuing an unlink"
    ReadStageFrees() & unlink[m] & InFlight(UNLINK) = 0
  ==>
  var op: op_t;
  begin
    op := NewOp(UNLINK);
    op.node := m;
    op.line := node[m].line;
    op.listed := Listed(m);
    Cycle(op);
  end;

end;

ruleset k: place_t do

  rule "spare cycle issuing a reinsert"
    ReadStageFrees() & overflow[k].valid & InFlight(REINSERT) = 0
    & bucket[BucketOf(node[overflow[k].node].line)].count < BUCKET_NODES
  ==>
  var op: op_t;
  begin
    op := NewOp(REINSERT);
    op.place := k;
    Cycle(op);
  end;

end;

-- Properties

function ChainHolds(b: bucket_t; m: node_t): 0..NODES;
var
  n: node_t;
  c: 0..NODES;
  steps: 0..NODES+1;
begin
  c := 0;
  steps := 0;
  if !isundefined(bucket[b].head) then
    n := bucket[b].head;
    while steps <= NODES do
      steps := steps + 1;
      if n = m then
        c := c + 1;
      end;
      if isundefined(node[n].next) then
        return c;
      end;
      n := node[n].next;
    end;
    error "bucket chain has a loop";
  end;
  return c;
end;

invariant "a node is linked once in its line's bucket or free once"
  forall m: node_t do
    (InUse(m) & !Listed(m) ->
       (forall b: bucket_t do
          ChainHolds(b, m) = (BucketOf(node[m].line) = b ? 1 : 0)
        end))
    & (Listed(m) ->
       (InUse(m) & forall b: bucket_t do ChainHolds(b, m) = 0 end
        & forall k: place_t do forall j: place_t do
            (overflow[k].valid & overflow[j].valid & k != j) -> overflow[k].node != overflow[j].node
          end end))
    & (!InUse(m) -> forall b: bucket_t do ChainHolds(b, m) = 0 end)
    & (forall i: 0..NODES-1 do forall j: 0..NODES-1 do
         (i < free_nodes.count & j < free_nodes.count & i != j)
         -> free_nodes.node[i] != free_nodes.node[j]
       end end)
  end;

function ChainLength(b: bucket_t): 0..NODES;
var c: 0..NODES;
begin
  c := 0;
  for m: node_t do
    if ChainHolds(b, m) > 0 then
      c := c + 1;
    end;
  end;
  return c;
end;

invariant "bucket count matches its chain"
  forall b: bucket_t do
    bucket[b].count = ChainLength(b)
  end;

invariant "a line has one node at most"
  forall m: node_t do forall n: node_t do
    (InUse(m) & InUse(n) & m != n) -> node[m].line != node[n].line
  end end;


invariant "a free entry is in the free pool once and nowhere else"
  forall x: entry_t do
    (entry[x].state = FREE) =
      (exists i: 0..ENTRIES-1 do i < free_entries.count & free_entries.entry[i] = x end)
    & forall i: 0..ENTRIES-1 do forall j: 0..ENTRIES-1 do
        (i < free_entries.count & j < free_entries.count & i != j)
        -> free_entries.entry[i] != free_entries.entry[j]
      end end
  end;

function Holders(x: entry_t): 0..NODES*STALL_DEPTH;
var c: 0..NODES*STALL_DEPTH;
begin
  c := 0;
  for m: node_t do
    for i := 0 to STALL_DEPTH - 1 do
      if i < queue[m].count then
        if queue[m].item[i].kind = WRITE then
          if queue[m].item[i].entry = x then
            c := c + 1;
          end;
        end;
      end;
    end;
  end;
  return c;
end;

invariant "a stalled write is in exactly one stall queue"
  forall x: entry_t do
    Holders(x) = (entry[x].state = STALLED ? 1 : 0)
  end;

invariant "a listed entry is in its node's range"
  forall x: entry_t do
    entry[x].state = LISTED ->
      (InUse(entry[x].node)
       & node[entry[x].node].line = entry[x].line
       & PositionSub(node[entry[x].node].next_position, entry[x].position)
         <= PositionSub(node[entry[x].node].next_position, node[entry[x].node].oldest_position)
            + node[entry[x].node].detached
       & PositionSub(node[entry[x].node].next_position, entry[x].position) > 0)
  end;

function Quiescent(): boolean;
begin
  return read_stage.kind = NONE & walk_stage.kind = NONE & commit_stage.kind = NONE
       & (forall x: entry_t do
            entry[x].state = FREE & forall g: generation_t do tokens[x][g].count = 0 end
          end)
       & (forall b: bucket_t do bucket[b].count = 0 end)
       & (forall k: place_t do !overflow[k].valid end);
end;

invariant "every write is forwarded and completed once the slice is quiescent"
  Quiescent() ->
    forall l: line_t do forwarded[l] = arrived[l] & completed[l] = arrived[l] end;

-- Every rule but this one spends a request, an acknowledgment or a flag, or
-- moves an operation along the pipeline, and an unlink walks again only after
-- an insert has changed its bucket, so every path ends. Any end that is not
-- quiescent is reported as a deadlock, which checks that every request
-- completes.
rule "slice idle"
  Quiescent()
==>
begin
end;

liveness "every request completes"
  !CHECK_LIVENESS | Quiescent();
