-- Fabric port ordering protocol

-- Model size
--
-- Two requesters on one requester link, one fabric port, two lines, three
-- table entries, two writes in each requester's window, at most REQUESTS
-- reads, writes and fences in a run, RESETS core resets, one lost write or
-- acknowledgment and one resend of each write. The port has the read path's
-- two crossings: new reads go through the read forward queue and the read
-- crossing, and writes, resends and released requests through the write
-- forward queue, the crossing writer and the write crossing. Flushes are
-- ordered exactly as reads and are not modelled apart. With LAZY_FREE an
-- acknowledged entry is detached first and freed by a later step, as the
-- slice reclaims it. Left out, with the reason:
--   full bucket and overflow list: a bucket of eight nodes never fills with
--     two lines (the slice pipeline model covers them)
--   resend timer and scan: a live entry that is not superseded may time out
--     at any step after its copy entered the crossing
--   port receive queue and classifier: they keep a link's reads and writes in
--     order, so a read or write reaches the slice when the host sends it
--   port transmit and retention: in order between the write forward queue and
--     the crossing writer, so they add only delay
--   the transmit sorter: it takes the write crossing in order, so the sender
--     may take any frame that has crossed, released reads and flushes first
--   fabric credits: under absolute strict priority they delay, never reorder
--   link and memory node: both in order, so a frame is performed as it leaves

const
  REQUESTERS: 2;
  LINES: 2;
  ENTRIES: 3;
  -- A window of half the sequence space or more lets a passed fence look
  -- unreached, and the fence never completes.
  WINDOW: 2;
  SEQ_MOD: 8;
  GENERATIONS: 3;
  EPOCHS: 4;
  REQUESTS: 6;
  RESETS: 1;
  LOSSES: 1;
  CHECK_LIVENESS: false;
  LAZY_FREE: false;
  FENCE_DEPTH: 1;
  STALL_DEPTH: 4;
  VERSIONS: 8;
  ACK_MAX: 2;

  -- Queues of the port's two crossings
  READ_FORWARD_DEPTH: 1;
  READ_CROSSING_DEPTH: 1;
  WRITE_FORWARD_DEPTH: 2;
  WRITE_CROSSING_DEPTH: 2;
  MAX_DEPTH: 2;

  -- Decided and freed counts, compared as in the endpoint, which resolves
  -- half the count's range
  COUNT_MOD: 8;

  -- Write crossing classes in priority order
  RELEASED_READ_CLASS: 1;
  WRITE_CLASS: 2;
  RELEASED_WRITE_CLASS: 2;

type
  requester_t: scalarset(REQUESTERS);
  line_t: scalarset(LINES);
  entry_t: scalarset(ENTRIES);
  seq_t: 0..SEQ_MOD-1;
  version_t: 0..VERSIONS-1;
  generation_t: 0..GENERATIONS-1;
  epoch_t: 0..EPOCHS-1;
  class_t: 1..2;
  count_t: 0..COUNT_MOD-1;
  depth_t: 0..MAX_DEPTH;

  request_kind_t: enum { READ, WRITE, FENCE, FRONTIER_SET };
  entry_state_t: enum { FREE, STALLED, OUTSTANDING, DETACHED };
  stage_t: enum { READ_FORWARD, READ_CROSSING, WRITE_FORWARD, WRITER, WRITE_CROSSING };

  -- Fence queue item
  request_t: record
    kind: request_kind_t;
    requester: requester_t;
    seq: seq_t;
  end;

  tag_t: record
    epoch: epoch_t;
    generation: generation_t;
    entry: entry_t;
  end;

  -- Frame towards the fabric, its data kept as a version of the line
  frame_t: record
    kind: request_kind_t;
    line: line_t;
    requester: requester_t;
    tag: tag_t;
    data: version_t;
    expect: version_t;
    stale: boolean;
    sort_class: class_t;
  end;

  stall_item_t: record
    kind: request_kind_t;
    requester: requester_t;
    expect: version_t;
    entry: entry_t;
    data: version_t;
  end;

  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
    requester: requester_t;
    seq: seq_t;
    generation: generation_t;
    superseded: boolean;
    crossed: boolean;
    resent: boolean;
  end;

  fence_queue_t: record
    count: 0..FENCE_DEPTH;
    item: array[0..FENCE_DEPTH-1] of request_t;
  end;

  chain_t: record
    count: 0..ENTRIES;
    entry: array[0..ENTRIES-1] of entry_t;
  end;

  stall_queue_t: record
    count: 0..STALL_DEPTH;
    item: array[0..STALL_DEPTH-1] of stall_item_t;
  end;

  queue_t: record
    count: depth_t;
    frame: array[0..MAX_DEPTH-1] of frame_t;
  end;

  host_t: record
    next: seq_t;
    known: seq_t;
    reading: boolean;
    fencing: boolean;
    needs_set: boolean;
    set_waiting: boolean;
  end;

  frontier_t: record
    valid: boolean;
    value: seq_t;
    done: array[1..WINDOW-1] of boolean;
    fence: seq_t;
  end;

var
  -- Hosts
  host: array[requester_t] of host_t;

  -- Fence receive queue of the requester link
  fence_queue: fence_queue_t;

  -- Tracker slice, stall queue and retention
  epoch: epoch_t;
  entries: array[entry_t] of entry_rec_t;
  slot: array[entry_t] of version_t;
  chain: array[line_t] of chain_t;
  stall: array[line_t] of stall_queue_t;

  -- Retention: the one resend in progress of the port
  resend: entry_t;

  -- Frontier
  frontier: array[requester_t] of frontier_t;

  -- Forward queues, crossing writer and crossings of the port
  queue: array[stage_t] of queue_t;
  read_visible: depth_t;

  -- Decided count and read crossing write count in core_clk, freed count,
  -- and the writer's snapshot and flag
  decided: count_t;
  read_written: count_t;
  freed: count_t;
  snapshot: count_t;
  reached: boolean;

  -- Acknowledgments in flight, any order
  acks: array[epoch_t] of array[generation_t] of array[entry_t] of 0..ACK_MAX;

  -- Memory node and reference
  memory: array[line_t] of version_t;
  last_write: array[line_t] of version_t;
  known: array[line_t] of boolean;

  issued: 0..REQUESTS;
  resets: 0..RESETS;
  losses: 0..LOSSES;

-- Sequence arithmetic

function Sub(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_MOD - b) % SEQ_MOD;
end;

function Before(a: seq_t; s: seq_t): boolean;
begin
  return Sub(s, a) > 0 & Sub(s, a) <= SEQ_MOD / 2;
end;

function NextGeneration(g: generation_t): generation_t;
begin
  return (g + 1) % GENERATIONS;
end;

-- Queue operations

procedure PushFence(q: request_t);
begin
  assert fence_queue.count < FENCE_DEPTH "fence queue overflow";
  fence_queue.item[fence_queue.count] := q;
  fence_queue.count := fence_queue.count + 1;
end;

procedure PopFence();
var i: 0..FENCE_DEPTH;
begin
  i := 0;
  while i + 1 < FENCE_DEPTH do
    fence_queue.item[i] := fence_queue.item[i + 1];
    i := i + 1;
  end;
  undefine fence_queue.item[FENCE_DEPTH - 1];
  fence_queue.count := fence_queue.count - 1;
end;

procedure PushStall(l: line_t; s: stall_item_t);
begin
  assert stall[l].count < STALL_DEPTH "stall queue overflow";
  stall[l].item[stall[l].count] := s;
  stall[l].count := stall[l].count + 1;
end;

procedure PopStall(l: line_t);
var i: 0..STALL_DEPTH;
begin
  i := 0;
  while i + 1 < STALL_DEPTH do
    stall[l].item[i] := stall[l].item[i + 1];
    i := i + 1;
  end;
  undefine stall[l].item[STALL_DEPTH - 1];
  stall[l].count := stall[l].count - 1;
end;

function Depth(s: stage_t): depth_t;
begin
  switch s
  case READ_FORWARD: return READ_FORWARD_DEPTH;
  case READ_CROSSING: return READ_CROSSING_DEPTH;
  case WRITE_FORWARD: return WRITE_FORWARD_DEPTH;
  case WRITER: return 1;
  else return WRITE_CROSSING_DEPTH;
  end;
end;

function Room(s: stage_t): boolean;
begin
  return queue[s].count < Depth(s);
end;

procedure Push(s: stage_t; f: frame_t);
begin
  assert Room(s) "forward queue or crossing overflow";
  queue[s].frame[queue[s].count] := f;
  queue[s].count := queue[s].count + 1;
end;

procedure Remove(s: stage_t; n: depth_t);
var i: depth_t;
begin
  i := n;
  while i + 1 < MAX_DEPTH do
    queue[s].frame[i] := queue[s].frame[i + 1];
    i := i + 1;
  end;
  undefine queue[s].frame[MAX_DEPTH - 1];
  queue[s].count := queue[s].count - 1;
end;

function Held(s: stage_t; i: depth_t): boolean;
begin
  return i < queue[s].count;
end;

-- Counts compare as the endpoint compares them, over half their range.
function Reached(c: count_t): boolean;
begin
  return (freed + COUNT_MOD - c) % COUNT_MOD < COUNT_MOD / 2;
end;

function Step(c: count_t): count_t;
begin
  return (c + 1) % COUNT_MOD;
end;

-- Frames

function ReadFrame(l: line_t; r: requester_t): frame_t;
var f: frame_t;
begin
  undefine f;
  f.kind := READ;
  f.line := l;
  f.requester := r;
  f.stale := false;
  return f;
end;

function WriteFrame(e: entry_t; data: version_t): frame_t;
var f: frame_t;
begin
  undefine f;
  f.kind := WRITE;
  f.line := entries[e].line;
  f.tag.epoch := epoch;
  f.tag.generation := entries[e].generation;
  f.tag.entry := e;
  f.data := data;
  return f;
end;

-- A read expects the last write before it, unless a core reset left that open
procedure SetExpected(var v: version_t; l: line_t);
begin
  undefine v;
  if known[l] then
    v := last_write[l];
  end;
end;

-- Line state

function Live(e: entry_t): boolean;
begin
  return entries[e].state != FREE;
end;

function Outstanding(l: line_t): boolean;
begin
  return exists e: entry_t do
    entries[e].state = OUTSTANDING & entries[e].line = l
  end;
end;

function InChain(e: entry_t): boolean;
begin
  return entries[e].state = STALLED | entries[e].state = OUTSTANDING;
end;

-- Live as the retention unit sees an entry: past the crossing writer and not
-- yet deleted. The slice reports every delete to it at once, so a detached
-- entry is never resent.
function Retained(e: entry_t): boolean;
begin
  return entries[e].state = OUTSTANDING & entries[e].crossed;
end;

function Busy(l: line_t): boolean;
begin
  return stall[l].count > 0;
end;

-- A copy may enter the crossing only while no newer write of its line has.
function ResendAdmissible(e: entry_t): boolean;
begin
  return Retained(e) & !entries[e].superseded;
end;

-- No younger write of the line has passed the crossing writer.
function IsYoungest(e: entry_t): boolean;
var l: line_t;
begin
  l := entries[e].line;
  for i := 0 to ENTRIES - 1 do
    if i < chain[l].count then
      if entries[chain[l].entry[i]].state = OUTSTANDING & entries[chain[l].entry[i]].crossed
         & chain[l].entry[i] != e then
        if exists j: 0..ENTRIES-1 do j < i & chain[l].entry[j] = e end then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

function HeadReleasable(l: line_t): boolean;
begin
  if stall[l].count = 0 | !Room(WRITE_FORWARD) then
    return false;
  end;
  return stall[l].item[0].kind = WRITE | !Outstanding(l);
end;

-- An allocation must not reuse the tag of a copy or acknowledgment still in
-- flight. The hardware relies on 256 generations for this, the model assumes it.
function AllocationClear(e: entry_t): boolean;
var g: generation_t;
begin
  g := NextGeneration(entries[e].generation);
  return acks[epoch][g][e] = 0
       & !(exists s: stage_t do exists i: 0..MAX_DEPTH-1 do
             Held(s, i) & queue[s].frame[i].kind = WRITE
             & queue[s].frame[i].tag.entry = e & queue[s].frame[i].tag.generation = g
             & queue[s].frame[i].tag.epoch = epoch
           end end);
end;

-- Canonical state

function Newest(l: line_t): version_t;
var v: version_t;
begin
  v := memory[l];
  if last_write[l] > v then
    v := last_write[l];
  end;
  for e: entry_t do
    if Live(e) then
      if entries[e].line = l & slot[e] > v then
        v := slot[e];
      end;
    end;
  end;
  for s: stage_t do
    for i := 0 to MAX_DEPTH - 1 do
      if Held(s, i) then
        if queue[s].frame[i].kind = WRITE & queue[s].frame[i].line = l & queue[s].frame[i].data > v then
          v := queue[s].frame[i].data;
        end;
      end;
    end;
  end;
  return v;
end;

-- Only the order of versions matters, so they are renumbered densely.
procedure CompactVersions();
var
  used: array[version_t] of boolean;
  rank: array[version_t] of 0..VERSIONS;
  n: 0..VERSIONS;
  dense: boolean;
begin
  for l: line_t do
    for v: version_t do
      used[v] := false;
    end;

    -- Mark versions in use
    used[memory[l]] := true;
    used[last_write[l]] := true;
    for e: entry_t do
      if Live(e) then
        if entries[e].line = l then
          used[slot[e]] := true;
        end;
      end;
    end;
    for i := 0 to STALL_DEPTH - 1 do
      if i < stall[l].count then
        if stall[l].item[i].kind = WRITE then
          used[stall[l].item[i].data] := true;
        elsif !isundefined(stall[l].item[i].expect) then
          used[stall[l].item[i].expect] := true;
        end;
      end;
    end;
    for s: stage_t do
      for i := 0 to MAX_DEPTH - 1 do
        if Held(s, i) then
          if queue[s].frame[i].line = l then
            if queue[s].frame[i].kind = WRITE then
              used[queue[s].frame[i].data] := true;
            elsif !isundefined(queue[s].frame[i].expect) then
              used[queue[s].frame[i].expect] := true;
            end;
          end;
        end;
      end;
    end;

    -- Rank them
    n := 0;
    dense := true;
    for v: version_t do
      rank[v] := n;
      if used[v] then
        if n != v then
          dense := false;
        end;
        n := n + 1;
      end;
    end;

    -- Renumber
    if !dense then
      memory[l] := rank[memory[l]];
      last_write[l] := rank[last_write[l]];
      for e: entry_t do
        if Live(e) then
          if entries[e].line = l then
            slot[e] := rank[slot[e]];
          end;
        end;
      end;
      for i := 0 to STALL_DEPTH - 1 do
        if i < stall[l].count then
          if stall[l].item[i].kind = WRITE then
            stall[l].item[i].data := rank[stall[l].item[i].data];
          elsif !isundefined(stall[l].item[i].expect) then
            stall[l].item[i].expect := rank[stall[l].item[i].expect];
          end;
        end;
      end;
      for s: stage_t do
        for i := 0 to MAX_DEPTH - 1 do
          if Held(s, i) then
            if queue[s].frame[i].line = l then
              if queue[s].frame[i].kind = WRITE then
                queue[s].frame[i].data := rank[queue[s].frame[i].data];
              elsif !isundefined(queue[s].frame[i].expect) then
                queue[s].frame[i].expect := rank[queue[s].frame[i].expect];
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

-- Only differences of sequence numbers matter, so each requester's are
-- renumbered from the frontier its host knows.
procedure RebaseSequences();
var base: seq_t;
begin
  for r: requester_t do
    base := host[r].known;
    if base != 0 then
      host[r].next := Sub(host[r].next, base);
      host[r].known := 0;
      if frontier[r].valid then
        frontier[r].value := Sub(frontier[r].value, base);
      end;
      if !isundefined(frontier[r].fence) then
        frontier[r].fence := Sub(frontier[r].fence, base);
      end;
      for i := 0 to FENCE_DEPTH - 1 do
        if i < fence_queue.count then
          if fence_queue.item[i].requester = r then
            fence_queue.item[i].seq := Sub(fence_queue.item[i].seq, base);
          end;
        end;
      end;
      for e: entry_t do
        if Live(e) then
          if entries[e].requester = r then
            entries[e].seq := Sub(entries[e].seq, base);
          end;
        end;
      end;
    end;
  end;
end;

-- Only equality of generations matters, so each entry's are renumbered from
-- its current one.
procedure RebaseGenerations();
var
  base: generation_t;
  moved: array[epoch_t] of array[generation_t] of 0..ACK_MAX;
begin
  for e: entry_t do
    base := entries[e].generation;
    if base != 0 then
      for ep: epoch_t do
        for g: generation_t do
          moved[ep][(g + GENERATIONS - base) % GENERATIONS] := acks[ep][g][e];
        end;
        for g: generation_t do
          acks[ep][g][e] := moved[ep][g];
        end;
      end;
      for s: stage_t do
        for i := 0 to MAX_DEPTH - 1 do
          if Held(s, i) then
            if queue[s].frame[i].kind = WRITE then
              if queue[s].frame[i].tag.entry = e then
                queue[s].frame[i].tag.generation :=
                  (queue[s].frame[i].tag.generation + GENERATIONS - base) % GENERATIONS;
              end;
            end;
          end;
        end;
      end;
      entries[e].generation := 0;
    end;
  end;
end;

-- Only differences of the counts matter, so they are renumbered from the
-- freed count. The writer keeps a flag once its snapshot
-- is reached and drops the snapshot.
procedure RebaseCounts();
var base: count_t;
begin
  if queue[WRITER].count > 0 then
    if !reached then
      if Reached(snapshot) then
        reached := true;
        undefine snapshot;
      end;
    end;
  end;
  base := freed;
  if base != 0 then
    decided := (decided + COUNT_MOD - base) % COUNT_MOD;
    read_written := (read_written + COUNT_MOD - base) % COUNT_MOD;
    if !isundefined(snapshot) then
      snapshot := (snapshot + COUNT_MOD - base) % COUNT_MOD;
    end;
    freed := 0;
  end;
end;

procedure Canonicalize();
begin
  CompactVersions();
  RebaseSequences();
  RebaseGenerations();
  RebaseCounts();
end;

-- Frontier

procedure CheckFence(r: requester_t);
begin
  if frontier[r].valid & !isundefined(frontier[r].fence) then
    if Sub(frontier[r].value, frontier[r].fence) < SEQ_MOD / 2 then

      -- Check every earlier write is acknowledged
      for e: entry_t do
        if Live(e) then
          if entries[e].requester = r & Before(entries[e].seq, frontier[r].fence) then
            error "fence completed before an earlier write was acknowledged";
          end;
        end;
      end;

      -- Send fence completion
      if !host[r].fencing then
        error "unexpected fence completion";
      end;
      host[r].fencing := false;
      host[r].known := frontier[r].value;
      undefine frontier[r].fence;
      cover "fence completed" true;
    end;
  end;
end;

procedure Done(r: requester_t; s: seq_t);
var
  k: seq_t;
  i: 1..WINDOW;
begin
  if !frontier[r].valid then
    error "freed write of a requester without a frontier";
  end;
  k := Sub(s, frontier[r].value);
  if k >= WINDOW then
    error "freed write outside its requester's window";
  end;

  if k = 0 then
    -- Advance over acknowledged sequences
    frontier[r].value := (frontier[r].value + 1) % SEQ_MOD;
    while frontier[r].done[1] do
      i := 1;
      while i < WINDOW - 1 do
        frontier[r].done[i] := frontier[r].done[i + 1];
        i := i + 1;
      end;
      frontier[r].done[WINDOW - 1] := false;
      frontier[r].value := (frontier[r].value + 1) % SEQ_MOD;
    end;
  else
    if frontier[r].done[k] then
      error "write freed twice";
    end;
    frontier[r].done[k] := true;
  end;
  CheckFence(r);
end;

-- Crossing writer takes a new or released write

-- Every older live write of the line is superseded, because a copy of any of
-- them would now be performed after this write. The slice names only live
-- writes, never detached ones. Writes pass the writer in slice order, so
-- every write that passed it before is older.
procedure Supersede(e: entry_t);
var l: line_t;
begin
  l := entries[e].line;
  entries[e].crossed := true;
  for d: entry_t do
    if d != e & entries[d].state = OUTSTANDING & entries[d].crossed then
      if entries[d].line = l then
        entries[d].superseded := true;
      end;
    end;
  end;
end;

-- Free an entry: the frontier learns its sequence, and a resend of it in
-- progress is cancelled.
procedure Free(d: entry_t);
var
  r: requester_t;
  s: seq_t;
begin
  if !isundefined(resend) then
    if resend = d then
      undefine resend;
      cover "resend cancelled by a free" true;
    end;
  end;
  r := entries[d].requester;
  s := entries[d].seq;
  undefine entries[d].line;
  undefine entries[d].requester;
  undefine entries[d].seq;
  undefine entries[d].superseded;
  undefine entries[d].crossed;
  undefine entries[d].resent;
  entries[d].state := FREE;
  undefine slot[d];
  Done(r, s);
end;

-- Stall queue release

procedure Release(l: line_t);
var
  item: stall_item_t;
  f: frame_t;
begin
  while HeadReleasable(l) do
    item := stall[l].item[0];
    PopStall(l);
    if item.kind = WRITE then
      if entries[item.entry].state != STALLED then
        error "released write does not own a stalled entry";
      end;
      if slot[item.entry] != item.data then
        error "stalled payload differs from its SRAM slot";
      end;
      entries[item.entry].state := OUTSTANDING;
      entries[item.entry].superseded := false;
      entries[item.entry].crossed := false;
      entries[item.entry].resent := false;
      f := WriteFrame(item.entry, item.data);
      f.sort_class := RELEASED_WRITE_CLASS;
      Push(WRITE_FORWARD, f);
      cover "stalled write released" true;
    else
      f := ReadFrame(l, item.requester);
      if !isundefined(item.expect) then
        f.expect := item.expect;
      end;
      f.sort_class := RELEASED_READ_CLASS;
      Push(WRITE_FORWARD, f);
      cover "stalled read released" true;
    end;
  end;
end;

-- Acknowledgment

procedure Acknowledge(ep: epoch_t; g: generation_t; e: entry_t);
var
  l: line_t;
  n: 0..ENTRIES;
  d: entry_t;
begin
  if ep = epoch & entries[e].state = OUTSTANDING & entries[e].generation = g then
    l := entries[e].line;

    -- Find the acknowledged entry in its line
    n := 0;
    while chain[l].entry[n] != e do
      n := n + 1;
    end;
    n := n + 1;

    -- Detach it and every older entry, and free them oldest first unless
    -- the slice reclaims them later
    for i := 0 to ENTRIES - 1 do
      if i < n then
        d := chain[l].entry[i];
        if entries[d].state != OUTSTANDING then
          error "detached a write that is not outstanding";
        end;
        if LAZY_FREE then
          entries[d].state := DETACHED;
          if !isundefined(resend) then
            if resend = d then
              undefine resend;
              cover "resend cancelled by a delete" true;
            end;
          end;
        else
          Free(d);
        end;
      end;
    end;
    for i := 0 to ENTRIES - 1 do
      if i + n < chain[l].count then
        chain[l].entry[i] := chain[l].entry[i + n];
      else
        undefine chain[l].entry[i];
      end;
    end;
    chain[l].count := chain[l].count - n;
    if n > 1 then
      cover "acknowledgment completed an older write" true;
    end;

    Release(l);
  elsif ep = epoch & entries[e].state = STALLED & entries[e].generation = g then
    error "acknowledgment of a write that was never sent";
  else
    cover "stale acknowledgment dropped" true;
  end;
end;

-- Start

startstate
begin
  for r: requester_t do
    host[r].next := 0;
    host[r].known := 0;
    host[r].reading := false;
    host[r].fencing := false;
    host[r].needs_set := false;
    host[r].set_waiting := false;
    frontier[r].valid := true;
    frontier[r].value := 0;
    for i := 1 to WINDOW - 1 do
      frontier[r].done[i] := false;
    end;
    undefine frontier[r].fence;
  end;

  undefine fence_queue;
  fence_queue.count := 0;

  epoch := 0;
  for e: entry_t do
    undefine entries[e];
    entries[e].state := FREE;
    entries[e].generation := 0;
    undefine slot[e];
  end;
  for l: line_t do
    undefine chain[l];
    chain[l].count := 0;
    undefine stall[l];
    stall[l].count := 0;
    memory[l] := 0;
    last_write[l] := 0;
    known[l] := true;
  end;

  undefine resend;

  for s: stage_t do
    undefine queue[s];
    queue[s].count := 0;
  end;
  read_visible := 0;
  decided := 0;
  read_written := 0;
  freed := 0;
  undefine snapshot;
  undefine reached;

  for ep: epoch_t do
    for g: generation_t do
      for e: entry_t do
        acks[ep][g][e] := 0;
      end;
    end;
  end;

  issued := 0;
  resets := 0;
  losses := 0;
end;

-- Host requests reach the slice

ruleset r: requester_t; l: line_t do

  -- The link's port read credit allows one read or flush between its arrival
  -- and its departure on the fabric link.
  rule "slice takes read"
    issued < REQUESTS
    & (forall k: requester_t do !host[k].reading end) & Room(READ_FORWARD)
  ==>
  var
    s: stall_item_t;
    f: frame_t;
  begin
    issued := issued + 1;
    host[r].reading := true;
    if Outstanding(l) | Busy(l) then
      undefine s;
      s.kind := READ;
      s.requester := r;
      SetExpected(s.expect, l);
      PushStall(l, s);
      cover "read stalled" true;
    else
      f := ReadFrame(l, r);
      SetExpected(f.expect, l);
      decided := Step(decided);
      Push(READ_FORWARD, f);
    end;
    Canonicalize();
  end;

  -- A write credit stands for a free entry.
  ruleset e: entry_t do
    rule "slice takes write"
      issued < REQUESTS
      & Sub(host[r].next, host[r].known) < WINDOW
      & !host[r].needs_set & !host[r].set_waiting
      & entries[e].state = FREE & AllocationClear(e) & Room(WRITE_FORWARD)
    ==>
    var
      s: stall_item_t;
      f: frame_t;
      v: 0..VERSIONS;
    begin
      issued := issued + 1;

      -- Check the window
      if !frontier[r].valid then
        error "write dropped: frontier not set";
      end;
      if Sub(host[r].next, frontier[r].value) >= WINDOW then
        error "write dropped: outside the window";
      end;

      -- Give the write its entry and SRAM slot
      v := Newest(l) + 1;
      if v >= VERSIONS then
        error "model limit: too many versions of one line";
      end;
      last_write[l] := v;
      known[l] := true;
      entries[e].state := STALLED;
      entries[e].line := l;
      entries[e].requester := r;
      entries[e].seq := host[r].next;
      entries[e].generation := NextGeneration(entries[e].generation);
      slot[e] := v;
      chain[l].entry[chain[l].count] := e;
      chain[l].count := chain[l].count + 1;
      host[r].next := (host[r].next + 1) % SEQ_MOD;

      -- Forward it or stall it behind the waiting requests
      if Busy(l) then
        undefine s;
        s.kind := WRITE;
        s.entry := e;
        s.data := v;
        PushStall(l, s);
        cover "write stalled" true;
      else
        entries[e].state := OUTSTANDING;
        entries[e].superseded := false;
        entries[e].crossed := false;
        entries[e].resent := false;
        f := WriteFrame(e, v);
        f.sort_class := WRITE_CLASS;
        Push(WRITE_FORWARD, f);
      end;
      Canonicalize();
    end;
  end;

end;

ruleset r: requester_t do

  rule "host sends fence"
    issued < REQUESTS
    & !host[r].fencing & !host[r].needs_set & fence_queue.count < FENCE_DEPTH
  ==>
  var q: request_t;
  begin
    issued := issued + 1;
    q.kind := FENCE;
    q.requester := r;
    q.seq := host[r].next;
    PushFence(q);
    host[r].fencing := true;
    Canonicalize();
  end;

  -- The host sends writes only after the fence queue returns this frame's
  -- credit, because writes travel in another receive queue and can overtake it.
  rule "host sets frontier"
    host[r].needs_set & fence_queue.count < FENCE_DEPTH
  ==>
  var q: request_t;
  begin
    q.kind := FRONTIER_SET;
    q.requester := r;
    q.seq := host[r].next;
    PushFence(q);
    host[r].known := host[r].next;
    host[r].needs_set := false;
    host[r].set_waiting := true;
    Canonicalize();
  end;

end;

rule "frontier takes fence queue"
  fence_queue.count > 0
==>
var q: request_t;
begin
  q := fence_queue.item[0];
  PopFence();
  if q.kind = FRONTIER_SET then
    if !host[q.requester].set_waiting then
      error "unexpected frontier set";
    end;
    host[q.requester].set_waiting := false;
    frontier[q.requester].valid := true;
    frontier[q.requester].value := q.seq;
    for i := 1 to WINDOW - 1 do
      frontier[q.requester].done[i] := false;
    end;
  else
    if !frontier[q.requester].valid then
      error "fence before frontier set";
    end;
    if !isundefined(frontier[q.requester].fence) then
      error "second pending fence";
    end;
    frontier[q.requester].fence := q.seq;
    CheckFence(q.requester);
  end;
  Canonicalize();
end;

-- Timeout and resend

ruleset e: entry_t do

  -- The timer starts when a copy enters the crossing, so a timeout can come
  -- at any step after that. A write is resent at most once, which bounds the
  -- copies and still lets an acknowledgment arrive late or be lost.
  rule "timeout of retained write"
    Retained(e) & !entries[e].resent
    & !entries[e].superseded
    & isundefined(resend)
  ==>
  begin
    resend := e;
    entries[e].resent := true;
    Canonicalize();
  end;

end;

rule "resend enters crossing writer"
  !isundefined(resend) & Room(WRITER)
  & ResendAdmissible(resend)
==>
var
  e: entry_t;
  f: frame_t;
begin
  e := resend;
  f := WriteFrame(e, slot[e]);
  f.sort_class := WRITE_CLASS;
  Push(WRITER, f);
  snapshot := decided;
  reached := false;
  undefine resend;
  cover "resend crossed" true;
  Canonicalize();
end;

-- The retention unit cancels a resend as the newer write crosses. Dropping
-- it here instead leaves the same outcomes, because this rule can fire at
-- once.
rule "superseded resend dropped"
  !isundefined(resend)
  & !ResendAdmissible(resend)
==>
begin
  undefine resend;
  cover "superseded resend dropped" true;
  Canonicalize();
end;

-- The slice reclaims detached entries one at a time, in any order.
ruleset e: entry_t do

  rule "slice frees detached entry"
    entries[e].state = DETACHED
  ==>
  begin
    Free(e);
    Canonicalize();
  end;

end;

ruleset l: line_t do

  rule "release continues"
    HeadReleasable(l)
  ==>
  begin
    Release(l);
    Canonicalize();
  end;

end;

-- Fabric acknowledgments, any order

ruleset ep: epoch_t; g: generation_t; e: entry_t; lose: boolean do

  rule "fabric acknowledgment arrives"
    acks[ep][g][e] > 0 & (!lose | losses < LOSSES)
  ==>
  begin
    acks[ep][g][e] := acks[ep][g][e] - 1;
    if lose then
      losses := losses + 1;
      cover "acknowledgment lost" true;
    else
      Acknowledge(ep, g, e);
    end;
    Canonicalize();
  end;

end;

-- Read path to the read crossing

rule "read forward queue pops into read crossing"
  queue[READ_FORWARD].count > 0 & Room(READ_CROSSING)
==>
begin
  Push(READ_CROSSING, queue[READ_FORWARD].frame[0]);
  Remove(READ_FORWARD, 0);
  read_written := Step(read_written);
  Canonicalize();
end;

-- Crossing writer

-- The writer takes the decided count with the first word of the message.
rule "message reaches crossing writer"
  queue[WRITE_FORWARD].count > 0 & Room(WRITER)
==>
var f: frame_t;
begin
  f := queue[WRITE_FORWARD].frame[0];
  Remove(WRITE_FORWARD, 0);
  if f.kind = WRITE then
    if entries[f.tag.entry].state != OUTSTANDING then
      error "forwarded write does not own an outstanding entry";
    end;
    Supersede(f.tag.entry);
  end;
  Push(WRITER, f);
  snapshot := decided;
  reached := false;
  Canonicalize();
end;

-- The writer holds its message until every read decided before it is freed.
rule "crossing writer pushes into write crossing"
  queue[WRITER].count > 0 & Room(WRITE_CROSSING)
  & reached
==>
begin
  Push(WRITE_CROSSING, queue[WRITER].frame[0]);
  Remove(WRITER, 0);
  undefine snapshot;
  undefine reached;
  Canonicalize();
end;

-- Clock crossings

-- The read crossing's Gray count steps one entry at a time, some time after
-- the write. The write crossing's count and the freed count only delay writes,
-- so the model lets them cross at once.
rule "read crossing count crosses"
  read_visible < queue[READ_CROSSING].count
==>
begin
  read_visible := read_visible + 1;
  Canonicalize();
end;

-- Transmit side

-- The sorter takes the write crossing in order, so its frames can leave in
-- class order, released reads and flushes first.
function WritePick(): depth_t;
begin
  for c: class_t do
    for i := 0 to MAX_DEPTH - 1 do
      if i < queue[WRITE_CROSSING].count then
        if queue[WRITE_CROSSING].frame[i].sort_class = c then
          return i;
        end;
      end;
    end;
  end;
  return MAX_DEPTH;
end;

function NextFrame(): frame_t;
begin
  if read_visible > 0 then
    return queue[READ_CROSSING].frame[0];
  end;
  return queue[WRITE_CROSSING].frame[WritePick()];
end;

function NextIsWrite(): boolean;
var f: frame_t;
begin
  f := NextFrame();
  return f.kind = WRITE;
end;

-- Strict priority is absolute. The read crossing goes first, and only the
-- head of the highest non-empty class of the write crossing can follow it.
ruleset lose: boolean do

  rule "fabric link sends frame"
    (read_visible > 0 | queue[WRITE_CROSSING].count > 0)
    & (!lose | (losses < LOSSES & NextIsWrite()))
  ==>
  var f: frame_t;
  begin
    f := NextFrame();
    if read_visible > 0 then
      Remove(READ_CROSSING, 0);
      read_visible := read_visible - 1;
      freed := Step(freed);
    else
      Remove(WRITE_CROSSING, WritePick());
    end;
    if f.kind = WRITE then
      if lose then
        losses := losses + 1;
        cover "write lost" true;
      else
        if f.data < memory[f.line] then
          error "older write performed after a newer one";
        end;
        memory[f.line] := f.data;
        if acks[f.tag.epoch][f.tag.generation][f.tag.entry] = ACK_MAX then
          error "model limit: acknowledgments in flight";
        end;
        acks[f.tag.epoch][f.tag.generation][f.tag.entry] :=
          acks[f.tag.epoch][f.tag.generation][f.tag.entry] + 1;
      end;
    else
      if !isundefined(f.expect) then
        if memory[f.line] != f.expect then
          error "read returned other data than the last write before it";
        end;
      end;
      if f.stale then
        cover "response from before a core reset dropped" true;
      else
        if !host[f.requester].reading then
          error "unexpected read response";
        end;
        host[f.requester].reading := false;
      end;
    end;
    Canonicalize();
  end;

end;

-- Core reset

rule "core reset"
  resets < RESETS
==>
var g: generation_t;
begin
  resets := resets + 1;
  epoch := (epoch + 1) % EPOCHS;

  -- Clear the tables, queues and frontiers. The generations restart, so the
  -- next allocation of an entry repeats the tag of its last one before the
  -- reset, and only the epoch tells the two apart.
  for e: entry_t do
    g := (entries[e].generation + GENERATIONS - 1) % GENERATIONS;
    undefine entries[e];
    entries[e].state := FREE;
    entries[e].generation := g;
    undefine slot[e];
  end;
  for l: line_t do
    undefine chain[l];
    chain[l].count := 0;
    undefine stall[l];
    stall[l].count := 0;
  end;
  undefine resend;
  undefine fence_queue;
  fence_queue.count := 0;
  for r: requester_t do
    frontier[r].valid := false;
    undefine frontier[r].value;
    for i := 1 to WINDOW - 1 do
      frontier[r].done[i] := false;
    end;
    undefine frontier[r].fence;
  end;

  -- Empty the forward queues and the crossing writer
  for s: stage_t do
    if s = READ_FORWARD | s = WRITE_FORWARD | s = WRITER then
      undefine queue[s];
      queue[s].count := 0;
    end;
  end;
  undefine snapshot;
  undefine reached;

  -- Reload the decided count, because the reads it counted in the read
  -- forward queue are never pushed
  decided := read_written;

  -- Mark responses to earlier reads stale
  for s: stage_t do
    for i := 0 to MAX_DEPTH - 1 do
      if Held(s, i) then
        if queue[s].frame[i].kind = READ then
          queue[s].frame[i].stale := true;
        end;
      end;
    end;
  end;

  -- Hosts see EPOCH
  for r: requester_t do
    host[r].reading := false;
    host[r].fencing := false;
    host[r].needs_set := true;
    host[r].set_waiting := false;
  end;

  -- Writes still in the write crossing may or may not be performed
  for l: line_t do
    last_write[l] := memory[l];
    for s: stage_t do
      for i := 0 to MAX_DEPTH - 1 do
        if Held(s, i) then
          if queue[s].frame[i].kind = WRITE & queue[s].frame[i].line = l then
            known[l] := false;
          end;
        end;
      end;
    end;
  end;
  cover "core reset" true;
  Canonicalize();
end;

-- Properties

function Quiescent(): boolean;
begin
  return fence_queue.count = 0
       & (forall s: stage_t do queue[s].count = 0 end)

       & (forall e: entry_t do entries[e].state = FREE end)
       & (forall l: line_t do stall[l].count = 0 end)
       & isundefined(resend)
       & (forall ep: epoch_t do forall g: generation_t do forall e: entry_t do
            acks[ep][g][e] = 0
          end end end)
       & (forall r: requester_t do
            !host[r].reading & !host[r].fencing & !host[r].needs_set & !host[r].set_waiting
          end);
end;

invariant "every line ends with its last write"
  Quiescent() ->
    forall l: line_t do known[l] -> memory[l] = last_write[l] end;

invariant "a stalled or outstanding entry is in its own line exactly once"
  forall e: entry_t do
    forall l: line_t do
      (exists i: 0..ENTRIES-1 do i < chain[l].count & chain[l].entry[i] = e end)
      = (InChain(e) & entries[e].line = l)
    end
    & forall l: line_t do forall i: 0..ENTRIES-1 do forall j: 0..ENTRIES-1 do
        (i < chain[l].count & j < chain[l].count & i != j)
        -> chain[l].entry[i] != chain[l].entry[j]
      end end end
  end;

invariant "outstanding writes precede stalled writes in a line"
  forall l: line_t do forall i: 0..ENTRIES-2 do
    (i + 1 < chain[l].count & entries[chain[l].entry[i]].state = STALLED)
    -> entries[chain[l].entry[i + 1]].state = STALLED
  end end;

invariant "a stalled write is owned by exactly one stall queue place"
  forall e: entry_t do
    forall l: line_t do forall i: 0..STALL_DEPTH-1 do
      (i < stall[l].count & stall[l].item[i].kind = WRITE & stall[l].item[i].entry = e)
      -> (entries[e].state = STALLED & entries[e].line = l & slot[e] = stall[l].item[i].data
          & forall m: line_t do forall j: 0..STALL_DEPTH-1 do
              (j < stall[m].count & stall[m].item[j].kind = WRITE & stall[m].item[j].entry = e)
              -> (m = l & j = i)
            end end)
    end end
    & (entries[e].state = STALLED ->
        exists i: 0..STALL_DEPTH-1 do
          i < stall[entries[e].line].count
          & stall[entries[e].line].item[i].kind = WRITE
          & stall[entries[e].line].item[i].entry = e
        end)
  end;

invariant "the decided count leads the freed count by less than half its range"
  (decided + COUNT_MOD - freed) % COUNT_MOD < COUNT_MOD / 2;

invariant "a resend in progress names a retained write"
  !isundefined(resend) -> Retained(resend);

invariant "an outstanding write is superseded exactly when a younger one of its line has passed the crossing writer"
  forall e: entry_t do
    entries[e].state = OUTSTANDING -> (entries[e].superseded = !IsYoungest(e))
  end;

invariant "the frontier never passes an unacknowledged write"
  forall e: entry_t do
    Live(e) -> (frontier[entries[e].requester].valid
                & Sub(entries[e].seq, frontier[entries[e].requester].value) < WINDOW)
  end;

-- Every rule but this one spends a request, a queue item, an acknowledgment,
-- a resend or a reset, so every path ends. Any end that is not quiescent is
-- reported as a deadlock, which checks that every request completes.
rule "hosts idle"
  Quiescent()
==>
begin
end;

liveness "every request completes"
  !CHECK_LIVENESS | Quiescent();
