-- Tracker slice issue pipeline, cycle by cycle

-- Model size
--
-- One bucket of two line nodes, two lines, two nodes, REQUESTS reads and
-- writes from the hosts, a side queue of SIDE_DEPTH, two walk contexts that
-- own alternate cycles of the link read port, a commit stage of
-- COMMIT_CYCLES, at most CORRECTIONS corrected link words in a run, the
-- stall output queue and the stall queue's lists, and the release engine,
-- which may be busy elsewhere when a node wakes. The directed runs use a
-- bucket of three nodes with three or four lines. As in the slice, a word
-- names a node with that node's line, a walk takes the count with the bucket
-- word at issue and evaluates one word in each cycle of its context, and a
-- freed node keeps its link word until it is reused. The reuse delay and the
-- engine's step are scaled to the model's walks. Left out, with the reason:
--   entry table, entry pool, generations and reclaim: the issue rules do not
--     touch them, and the earlier run of this model checked the entry pool
--   other buckets: a write to another bucket only holds a context, because
--     it never meets these operations at issue or in the tables
--   full bucket and overflow list: a bucket has as many nodes as lines,
--     except in the second and third scripts, whose fourth line waits for
--     another line's node to be freed
--   the read and write forward queues and the crossings: the message model
--     covers the order after the slice
--   an acknowledgment names its entries: here it completes every write of
--     its line that had left when the fabric sent it
--   an acknowledgment waiting while the engine examines another line of its
--     bucket: leaving the wait out only adds orders
--   flushes: ordered exactly as reads
--   core reset and epochs: the message model covers them

const
  LINES: 2;
  NODES: 2;
  BUCKET_NODES: 2;
  REQUESTS: 4;
  SIDE_DEPTH: 2;
  COMMIT_CYCLES: 2;
  CORRECTIONS: 1;
  ENGINE_STEP: 3;
  AGE_LIMIT: 8;
  DEADLOCK_CYCLES: 32;

  -- A write to another bucket holds its context for OTHER_WORDS words, longer
  -- than any read walk here, and a read that may issue must find a context
  -- within READ_ISSUE_LIMIT cycles.
  OTHER_WORDS: 6;
  READ_ISSUE_LIMIT: 8;

  -- A read walk here evaluates at most three words, one in each cycle of its
  -- context, and with one word corrected 8 cycles cover it. The first and
  -- third directed scripts correct up to five words and use 20.
  REUSE_DELAY: 8;

  -- With SCRIPT 1, 2 or 3 the hosts send the requests of that script in
  -- order, and only the timing is searched.
  SCRIPT: 0;

  -- Rules of the read path, each turned off by one planted fault
  READ_WAITS_FOR_OWN_LINE: true;
  WRITE_WAITS_FOR_OWN_READ: true;
  WRITERS_IN_ORDER: true;
  ONE_WRITER_CONTEXT: true;
  SIDE_QUEUE_JOIN: true;
  LINK_BEFORE_HEAD: true;
  ENGINE_SNAPSHOT: true;
  ENGINE_HOLDS_LINE: true;
  ENGINE_WAITS_FOR_COMMIT: true;
  ENGINE_OWN_UNLINK: true;
  MIDDLE_FREE_HOLDS_BUCKET: true;

type
  line_t: 0..LINES-1;
  node_t: 0..NODES-1;
  pointer_t: 0..NODES;
  id_t: 0..REQUESTS-1;
  count_t: 0..REQUESTS;
  side_t: 0..SIDE_DEPTH;
  context_t: 0..1;
  age_t: 0..AGE_LIMIT;

  op_kind_t: enum { READ, WRITE, OTHER, ACK, UNLINK };
  ghost_t: enum { G_NONE, G_WAITING, G_STALLED, G_LEFT, G_DONE };
  engine_phase_t: enum { E_IDLE, E_START, E_WAIT, E_STEP, E_UNLINK };

  op_t: record
    kind: op_kind_t;
    line: line_t;
    id: id_t;
    acks: count_t;
  end;

  -- A bucket or link word names a node and holds that node's line.
  word_t: record
    node: node_t;
    key: line_t;
  end;

  node_word_t: record
    live: count_t;
    records: count_t;
  end;

  context_rec_t: record
    busy: boolean;
    op: op_t;
    word: word_t;
    position: 0..BUCKET_NODES;
    count: 0..BUCKET_NODES;
    predecessor: pointer_t;
    target: pointer_t;
    age: 0..15;
  end;

  commit_rec_t: record
    busy: boolean;
    op: op_t;
    found: pointer_t;
    predecessor: pointer_t;
    last: boolean;
    own: word_t;
    head: word_t;
    count: 0..BUCKET_NODES;
    left: 0..COMMIT_CYCLES;
  end;

  list_t: record
    count: count_t;
    id: array[0..REQUESTS-1] of id_t;
  end;

var
  parity: context_t;

  -- Tables, and the line that each node was taken for
  bucket: word_t;
  count: 0..BUCKET_NODES;
  link: array[node_t] of word_t;
  node: array[node_t] of node_word_t;
  free: array[node_t] of boolean;
  age: array[node_t] of age_t;
  owner: array[node_t] of line_t;
  late_link: boolean;
  late_link_node: node_t;
  late_link_word: word_t;

  -- Router output register, side queue and acknowledgment queue
  incoming: boolean;
  incoming_op: op_t;
  incoming_wait: 0..READ_ISSUE_LIMIT;
  side: array[0..SIDE_DEPTH-1] of op_t;
  side_count: side_t;
  ack_waiting: array[line_t] of count_t;

  -- Walk contexts and commit stage
  context: array[context_t] of context_rec_t;
  commit: array[0..1] of commit_rec_t;

  -- Stall output queue and the stall queue's lists
  output: list_t;
  output_line: array[0..REQUESTS-1] of line_t;
  stall: array[line_t] of list_t;

  -- Release engine
  engine: engine_phase_t;
  engine_line: line_t;
  engine_node: node_t;
  engine_ahead: count_t;
  engine_wait: 0..ENGINE_STEP;
  wake: array[node_t] of boolean;

  -- Hosts, fabric and reference
  sent: count_t;
  kind: array[id_t] of op_kind_t;
  line: array[id_t] of line_t;
  ghost: array[id_t] of ghost_t;
  corrections: 0..CORRECTIONS;
  idle: 0..DEADLOCK_CYCLES;
  progress: boolean;

-- Reference checks

procedure Leave(i: id_t);
begin
  if kind[i] = OTHER then
    ghost[i] := G_LEFT;
    progress := true;
    return;
  end;
  for j: id_t do
    if j < i & line[j] = line[i] then
      if kind[j] = WRITE & ghost[j] != G_LEFT & ghost[j] != G_DONE then
        error "request left ahead of an older write of its line";
      end;
      if kind[i] = READ & kind[j] = WRITE & ghost[j] != G_DONE then
        error "read left while an older write of its line is outstanding";
      end;
      if kind[i] = WRITE & kind[j] = READ & ghost[j] != G_LEFT then
        error "write left ahead of an older read of its line";
      end;
    end;
    if j > i & j < sent & kind[i] = READ then
      if line[j] = line[i] & kind[j] = WRITE then
      if ghost[j] = G_LEFT | ghost[j] = G_DONE then
        error "read left after a younger write of its line";
      end;
      end;
    end;
  end;
  ghost[i] := G_LEFT;
  progress := true;
end;

-- Ownership of the table

function InChain(n: node_t): boolean;
var w: word_t;
begin
  w := bucket;
  for i: 0..BUCKET_NODES-1 do
    if i < count then
      if w.node = n then
        return true;
      end;
      w := link[w.node];
    end;
  end;
  return false;
end;

-- The first count words name live nodes with their lines, and every live
-- node is among them.
function ChainSound(): boolean;
var w: word_t; live: 0..NODES;
begin
  w := bucket;
  for i: 0..BUCKET_NODES-1 do
    if i < count then
      if free[w.node] | owner[w.node] != w.key then
        return false;
      end;
      w := link[w.node];
    end;
  end;
  live := 0;
  for n: node_t do
    if !free[n] then
      if !InChain(n) then
        return false;
      end;
      live := live + 1;
    end;
  end;
  return live = count;
end;

-- Operations in flight

function IsWriter(o: op_t): boolean;
begin
  return o.kind != READ;
end;

-- An acknowledgment counts on every line of its bucket until its walk has
-- found its node, and so does the engine's unlink. One that frees a node
-- between two others goes on counting so until its table writes, because it
-- rewrites the predecessor's link word and the count that a read walks by.
function KnownAtIssue(o: op_t): boolean;
begin
  return o.kind != ACK & (o.kind != UNLINK | !MIDDLE_FREE_HOLDS_BUCKET);
end;

function FreesMiddle(k: 0..1): boolean;
begin
  return (commit[k].op.kind = ACK | commit[k].op.kind = UNLINK)
         & commit[k].predecessor != NODES & !commit[k].last;
end;

-- Writers of this bucket in a context or in the commit stage
function WriterInFlight(l: line_t; any_line: boolean): boolean;
begin
  return (exists c: context_t do
            context[c].busy & IsWriter(context[c].op) & context[c].op.kind != OTHER
            & (any_line | context[c].op.line = l | !KnownAtIssue(context[c].op))
          end)
       | (exists k: 0..1 do
            commit[k].busy
            & (any_line | commit[k].op.line = l | (MIDDLE_FREE_HOLDS_BUCKET & FreesMiddle(k)))
          end);
end;

function Examined(o: op_t): boolean;
begin
  return ENGINE_HOLDS_LINE & engine != E_IDLE & engine_line = o.line & o.kind != UNLINK;
end;

-- Context the operation may take, or 2 if it must wait for one
function FreeContext(o: op_t): 0..2;
begin
  if IsWriter(o) & ONE_WRITER_CONTEXT then
    if context[1].busy then
      return 2;
    end;
    return 1;
  end;
  for c: context_t do
    if !context[c].busy then
      return c;
    end;
  end;
  return 2;
end;

-- Conditions that send an operation to the side queue
function MustWait(o: op_t): boolean;
begin
  if Examined(o) then
    return true;
  end;
  if IsWriter(o) then
    if WRITERS_IN_ORDER & o.kind != OTHER & WriterInFlight(o.line, true) then
      return true;
    end;
    if ONE_WRITER_CONTEXT & context[1].busy then
      return true;
    end;
    if WRITE_WAITS_FOR_OWN_READ & o.kind != OTHER
       & exists c: context_t do
           context[c].busy & context[c].op.kind = READ
           & (context[c].op.line = o.line | !KnownAtIssue(o))
         end then
      return true;
    end;
  elsif READ_WAITS_FOR_OWN_LINE & WriterInFlight(o.line, false) then
    return true;
  end;
  return false;
end;

-- A write to another bucket matches nothing, because each is to its own.
function Matches(a: op_t; b: op_t): boolean;
begin
  if a.kind = OTHER | b.kind = OTHER then
    return false;
  end;
  return a.line = b.line | (IsWriter(a) & IsWriter(b));
end;

function SideMatch(o: op_t; before: side_t): boolean;
begin
  return SIDE_QUEUE_JOIN
       & exists i: 0..SIDE_DEPTH-1 do i < before & Matches(side[i], o) end;
end;

procedure PushOutput(i: id_t; l: line_t);
begin
  output.id[output.count] := i;
  output_line[output.count] := l;
  output.count := output.count + 1;
end;

procedure Stall(i: id_t; n: node_t);
begin
  if free[n] then
    error "request stalled on a freed node";
  end;
  if owner[n] != line[i] then
    error "request stalled on a node of another line";
  end;
  node[n].records := node[n].records + 1;
  PushOutput(i, line[i]);
  ghost[i] := G_STALLED;
  progress := true;
end;

-- Find the place of a node in the chain as the tables hold it now
procedure Locate(n: node_t; var predecessor: pointer_t; var last: boolean);
var w: word_t; p: pointer_t;
begin
  w := bucket;
  p := NODES;
  predecessor := NODES;
  last := true;
  for i: 0..BUCKET_NODES-1 do
    if i < count & p != n then
      if w.node = n then
        predecessor := p;
        last := i + 1 >= count;
      end;
      p := w.node;
      w := link[p];
    end;
  end;
end;

-- Unlink a node whose last write was acknowledged and whose list is empty.
-- Its successor's word takes its place in the predecessor or the bucket word,
-- a last node leaves its predecessor's link word as it was, and the freed
-- node keeps its own link word.
procedure Unlink(n: node_t; predecessor: pointer_t; last: boolean; own: word_t; old_count: count_t);
begin
  if node[n].live != 0 | node[n].records != 0 then
    error "node unlinked with a live write or a stalled request";
  end;
  if last then
    cover "last node unlinked" true;
  elsif predecessor = NODES then
    bucket := own;
  else
    link[predecessor] := own;
    cover "node between two others unlinked" true;
  end;
  count := old_count - 1;
  free[n] := true;
  age[n] := 0;
  cover "node unlinked" true;
end;

-- Start

startstate
begin
  parity := 0;
  bucket.node := 0;
  bucket.key := 0;
  count := 0;
  for n: node_t do
    link[n].node := 0;
    link[n].key := 0;
    owner[n] := 0;
    node[n].live := 0;
    node[n].records := 0;
    free[n] := true;
    age[n] := AGE_LIMIT;
    wake[n] := false;
  end;
  late_link := false;
  undefine late_link_node;
  undefine late_link_word;
  incoming := false;
  undefine incoming_op;
  incoming_wait := 0;
  undefine side;
  side_count := 0;
  for l: line_t do
    ack_waiting[l] := 0;
    undefine stall[l];
    stall[l].count := 0;
  end;
  for c: context_t do
    undefine context[c];
    context[c].busy := false;
  end;
  for k: 0..1 do
    undefine commit[k];
    commit[k].busy := false;
  end;
  undefine output;
  output.count := 0;
  undefine output_line;
  engine := E_IDLE;
  undefine engine_line;
  undefine engine_node;
  undefine engine_ahead;
  undefine engine_wait;
  sent := 0;
  for i: id_t do
    undefine kind[i];
    undefine line[i];
    ghost[i] := G_NONE;
  end;
  corrections := 0;
  idle := 0;
  progress := false;
end;

-- One clock cycle

procedure CommitStage();
var n: pointer_t; o: op_t; i: id_t; m: count_t;
begin
  for k: 0..1 do
    if commit[k].busy then
      if commit[k].left > 1 then
        commit[k].left := commit[k].left - 1;
      else
        o := commit[k].op;
        n := commit[k].found;
        if o.kind = WRITE then
          i := o.id;
          if n != NODES then
            -- Join the line's node
            if node[n].records > 0 then
              Stall(i, n);
            else
              node[n].live := node[n].live + 1;
              Leave(i);
            end;
            commit[k].busy := false;
          else
            -- Insert a node at the head, taking the most recently freed one
            -- that has waited out the reuse delay
            n := NODES;
            for m: node_t do
              if free[m] & age[m] >= REUSE_DELAY then
                if n = NODES then
                  n := m;
                elsif age[m] < age[n] then
                  n := m;
                end;
              end;
            end;
            if n != NODES then
              if commit[k].count >= BUCKET_NODES then
                error "bucket holds more nodes than it may";
              end;
              free[n] := false;
              owner[n] := o.line;
              node[n].live := 1;
              node[n].records := 0;
              if LINK_BEFORE_HEAD then
                link[n] := commit[k].head;
              else
                late_link := true;
                late_link_node := n;
                late_link_word := commit[k].head;
              end;
              bucket.node := n;
              bucket.key := o.line;
              count := commit[k].count + 1;
              Leave(i);
              commit[k].busy := false;
            end;
          end;
        elsif o.kind = ACK then
          if n = NODES then
            error "acknowledgment found no node";
          end;
          -- Complete the writes that had left when the fabric acknowledged
          m := o.acks;
          for j: id_t do
            if m > 0 & j < sent then
              if line[j] = o.line & kind[j] = WRITE & ghost[j] = G_LEFT then
                ghost[j] := G_DONE;
                m := m - 1;
              end;
            end;
          end;
          node[n].live := node[n].live - o.acks;
          if node[n].live = 0 then
            if node[n].records > 0 then
              wake[n] := true;
            else
              Unlink(n, commit[k].predecessor, commit[k].last, commit[k].own, commit[k].count);
            end;
          end;
          progress := true;
          commit[k].busy := false;
        else
          if n != engine_node then
            error "engine's unlink found another node";
          end;
          Unlink(n, commit[k].predecessor, commit[k].last, commit[k].own, commit[k].count);
          engine := E_IDLE;
          undefine engine_line;
          undefine engine_node;
          undefine engine_ahead;
          progress := true;
          commit[k].busy := false;
        end;
        if !commit[k].busy then
          undefine commit[k];
          commit[k].busy := false;
        end;
      end;
    end;
  end;
end;

procedure ToCommit(c: context_t; found: pointer_t; last: boolean; own: word_t);
var k: 0..2;
begin
  k := 2;
  for j: 0..1 do
    if !commit[j].busy & k = 2 then
      k := j;
    end;
  end;
  if k = 2 then
    error "model limit: commit stage full";
  end;
  commit[k].busy := true;
  commit[k].op := context[c].op;
  commit[k].found := found;
  commit[k].predecessor := context[c].predecessor;
  commit[k].last := last;
  commit[k].own := own;
  commit[k].head := bucket;
  commit[k].count := count;
  commit[k].left := COMMIT_CYCLES;
end;

-- A walk evaluates its next word in each cycle of its context, as far as the
-- count that it took with the bucket word at issue, and reads the link word
-- of the node that the word names in the same cycle. A read or write matches
-- the line, an acknowledgment or unlink its node, which also gives the node's
-- own link word unless the node is the last.
procedure Walks(correct: boolean);
var c: context_t; word: word_t; own: word_t; position: 0..BUCKET_NODES; candidate: boolean;
    match: boolean; last: boolean; found: pointer_t; done: boolean; o: op_t;
begin
  c := parity;
  if context[c].busy then
    if context[c].age < 15 then
      context[c].age := context[c].age + 1;
    end;
    word := context[c].word;
    position := context[c].position;
    o := context[c].op;
    done := false;
    found := NODES;
    last := false;
    own.node := 0;
    own.key := 0;
    if o.kind = OTHER then
      done := context[c].age >= OTHER_WORDS;
    elsif correct then
      -- A corrected word is evaluated again in the context's next cycle
      corrections := corrections + 1;
      cover "link word corrected" true;
    else
      candidate := position < context[c].count;
      last := position + 1 >= context[c].count;
      if o.kind = READ | o.kind = WRITE then
        match := candidate & word.key = o.line;
      else
        match := candidate & word.node = context[c].target;
      end;
      if match then
        done := true;
        found := word.node;
        if !last & o.kind != READ & o.kind != WRITE then
          own := link[word.node];
        end;
      elsif !candidate | last then
        done := true;
      else
        context[c].predecessor := word.node;
        context[c].word := link[word.node];
        context[c].position := position + 1;
      end;
    end;

    if done then
      if o.kind = OTHER then
        Leave(o.id);
      elsif o.kind = READ then
        if found = NODES then
          Leave(o.id);
        else
          Stall(o.id, found);
        end;
      else
        ToCommit(c, found, last, own);
      end;
      undefine context[c];
      context[c].busy := false;
    end;
  end;
end;

-- Take a node that an earlier cycle woke
procedure EngineTake(engine_free: boolean);
begin
  if engine = E_IDLE & engine_free then
    for n: node_t do
      if engine = E_IDLE & wake[n] then
        wake[n] := false;
        engine := E_START;
        engine_node := n;
        engine_line := owner[n];
      end;
    end;
  end;
end;

procedure EngineStep();
var l: line_t; i: id_t; predecessor: pointer_t; last: boolean;
begin
  switch engine
  case E_START:
    if !(exists c: context_t do context[c].busy & context[c].op.line = engine_line end)
       & (!ENGINE_WAITS_FOR_COMMIT
          | !(exists k: 0..1 do commit[k].busy & commit[k].op.line = engine_line end)) then
      engine_ahead := output.count;
      engine := E_WAIT;
    end;
  case E_WAIT:
    if engine_ahead = 0 | !ENGINE_SNAPSHOT then
      engine := E_STEP;
      engine_wait := ENGINE_STEP;
    end;
  case E_STEP:
    if engine_wait > 1 then
      engine_wait := engine_wait - 1;
    else
      engine_wait := ENGINE_STEP;
      l := engine_line;
      if stall[l].count = 0 then
        undefine engine_wait;
        if node[engine_node].live = 0 & ENGINE_OWN_UNLINK then
          engine := E_UNLINK;
        elsif node[engine_node].live = 0 then
          Locate(engine_node, predecessor, last);
          Unlink(engine_node, predecessor, last, link[engine_node], count);
          engine := E_IDLE;
          undefine engine_line;
          undefine engine_node;
          undefine engine_ahead;
        else
          engine := E_IDLE;
          undefine engine_line;
          undefine engine_node;
          undefine engine_ahead;
        end;
      else
        i := stall[l].id[0];
        if kind[i] = WRITE | node[engine_node].live = 0 then
          for j := 0 to REQUESTS - 2 do
            if j + 1 < stall[l].count then
              stall[l].id[j] := stall[l].id[j + 1];
            end;
          end;
          undefine stall[l].id[stall[l].count - 1];
          stall[l].count := stall[l].count - 1;
          node[engine_node].records := node[engine_node].records - 1;
          if kind[i] = WRITE then
            node[engine_node].live := node[engine_node].live + 1;
            cover "stalled write released" true;
          else
            cover "stalled read released" true;
          end;
          Leave(i);
        else
          undefine engine_wait;
          engine := E_IDLE;
          undefine engine_line;
          undefine engine_node;
          undefine engine_ahead;
        end;
      end;
    end;
  else
  end;
end;

procedure StallQueueTakes();
var i: id_t; l: line_t;
begin
  if output.count > 0 then
    i := output.id[0];
    l := output_line[0];
    for j := 0 to REQUESTS - 2 do
      if j + 1 < output.count then
        output.id[j] := output.id[j + 1];
        output_line[j] := output_line[j + 1];
      end;
    end;
    undefine output.id[output.count - 1];
    undefine output_line[output.count - 1];
    output.count := output.count - 1;
    stall[l].id[stall[l].count] := i;
    stall[l].count := stall[l].count + 1;
    if engine = E_WAIT | engine = E_STEP then
      if engine_ahead > 0 then
        engine_ahead := engine_ahead - 1;
      end;
    end;
    progress := true;
  end;
end;

procedure Start(o: op_t; c: context_t);
begin
  context[c].busy := true;
  context[c].op := o;
  context[c].word := bucket;
  context[c].position := 0;
  context[c].count := count;
  context[c].predecessor := NODES;
  context[c].target := NODES;
  if o.kind = UNLINK then
    context[c].target := engine_node;
  elsif o.kind = ACK then
    for n: node_t do
      if !free[n] & owner[n] = o.line then
        context[c].target := n;
      end;
    end;
  end;
  context[c].age := 0;
  if o.kind = READ | o.kind = WRITE | o.kind = OTHER then
    ghost[o.id] := G_WAITING;
  end;
  progress := true;
end;

procedure RemoveSide(i: side_t);
begin
  for j := 0 to SIDE_DEPTH - 2 do
    if j >= i & j + 1 < side_count then
      side[j] := side[j + 1];
    end;
  end;
  undefine side[side_count - 1];
  side_count := side_count - 1;
end;

function EngineUnlinkInFlight(): boolean;
begin
  return (exists c: context_t do context[c].busy & context[c].op.kind = UNLINK end)
       | (exists k: 0..1 do commit[k].busy & commit[k].op.kind = UNLINK end);
end;

-- Candidates in order: the engine's unlink, an acknowledgment, the new
-- request, and the oldest side queue entry that may go.
procedure Issue();
var o: op_t; c: 0..2; issued: boolean; chosen: side_t;
begin
  issued := false;

  -- Issue the engine's unlink
  if engine = E_UNLINK & !EngineUnlinkInFlight() then
    o.kind := UNLINK;
    o.line := engine_line;
    undefine o.id;
    undefine o.acks;
    c := FreeContext(o);
    if c != 2 & !MustWait(o) then
      Start(o, c);
      issued := true;
    end;
  end;

  -- Issue an acknowledgment
  for l: line_t do
    if !issued & ack_waiting[l] > 0 then
      o.kind := ACK;
      o.line := l;
      undefine o.id;
      o.acks := ack_waiting[l];
      c := FreeContext(o);
      if c != 2 & !MustWait(o) then
        Start(o, c);
        ack_waiting[l] := 0;
        issued := true;
      end;
    end;
  end;

  -- Take the new request, into a context or the side queue
  if incoming then
    o := incoming_op;
    if MustWait(o) | SideMatch(o, side_count) then
      if side_count < SIDE_DEPTH then
        side[side_count] := o;
        side_count := side_count + 1;
        incoming := false;
        undefine incoming_op;
        incoming_wait := 0;
        progress := true;
        cover "request joined the side queue" true;
      end;
    elsif !issued then
      c := FreeContext(o);
      if c != 2 then
        Start(o, c);
        incoming := false;
        undefine incoming_op;
        incoming_wait := 0;
        issued := true;
      end;
    end;
  end;

  -- Count the cycles a read that may issue waits for a context
  if incoming then
    if incoming_op.kind = READ & !MustWait(incoming_op) & !SideMatch(incoming_op, side_count) then
      if incoming_wait = READ_ISSUE_LIMIT then
        error "read waited for a walk context longer than a read walk";
      end;
      incoming_wait := incoming_wait + 1;
    end;
  end;

  -- Issue from the side queue when no new request issues
  if !issued then
    chosen := SIDE_DEPTH;
    for i: 0..SIDE_DEPTH-1 do
      if chosen = SIDE_DEPTH & i < side_count then
        if !MustWait(side[i]) & !SideMatch(side[i], i) & FreeContext(side[i]) != 2 then
          chosen := i;
        end;
      end;
    end;
    if chosen != SIDE_DEPTH then
      o := side[chosen];
      Start(o, FreeContext(o));
      RemoveSide(chosen);
      cover "side queue entry issued" true;
    end;
  end;
end;

-- The hosts have sent every request and the fabric has acknowledged every
-- write that left.
function EnvironmentWaits(): boolean;
begin
  return sent = REQUESTS
       & forall l: line_t do
           ack_waiting[l] > 0
           | !(exists i: id_t do i < sent & kind[i] = WRITE & line[i] = l & ghost[i] = G_LEFT end)
           | (exists k: 0..1 do commit[k].busy & commit[k].op.kind = ACK & commit[k].op.line = l end)
           | (exists c: context_t do context[c].busy & context[c].op.kind = ACK & context[c].op.line = l end)
         end;
end;

procedure Cycle(accept: boolean; correct: boolean; engine_free: boolean);
begin
  progress := false;

  -- Walk in this cycle's context, before the commit's table writes land
  EngineTake(engine_free);
  Walks(correct);

  -- Land the late link word of the planted insert order
  if late_link then
    link[late_link_node] := late_link_word;
    late_link := false;
    undefine late_link_node;
    undefine late_link_word;
  end;
  CommitStage();
  if engine != E_UNLINK | !EngineUnlinkInFlight() then
    EngineStep();
  end;
  if accept then
    StallQueueTakes();
  end;
  Issue();

  -- Age the free nodes
  for n: node_t do
    if free[n] & age[n] < AGE_LIMIT then
      age[n] := age[n] + 1;
    end;
  end;
  parity := 1 - parity;

  if progress | !EnvironmentWaits() then
    idle := 0;
  elsif idle = DEADLOCK_CYCLES - 1 then
    error "deadlock: the slice holds requests and nothing moves";
  else
    idle := idle + 1;
  end;
  progress := false;
end;

function Quiescent(): boolean;
begin
  return sent = REQUESTS & !incoming & side_count = 0
       & (forall i: id_t do ghost[i] = G_DONE | (ghost[i] = G_LEFT & kind[i] != WRITE) end)
       & (forall l: line_t do ack_waiting[l] = 0 end)
       & (forall c: context_t do !context[c].busy end)
       & (forall k: 0..1 do !commit[k].busy end)
       & engine = E_IDLE & output.count = 0
       & (forall n: node_t do !wake[n] end);
end;

-- Hosts and fabric

-- In the first script a read of line 0 walks while three lines are written
-- and corrected words delay the walks. In the second a node between two others is freed while a read
-- of a line that has no node walks. The first node of line 3 is freed and
-- reused for line 0, so the link word of line 2's node, the last, still
-- names it with line 3. In the third the head node of line 1 is freed while
-- a read of line 0 waits on corrected words with the bucket word in hand, and
-- is reused for line 3 after line 2 was inserted, so that its link word names
-- line 2's node. The write of the fourth line waits until the write whose
-- node it reuses is acknowledged, because it would fill the bucket and the
-- model has no overflow list.
function Script(i: id_t; k: op_kind_t; l: line_t): boolean;
begin
  if SCRIPT = 1 then
    switch i
    case 0: return k = WRITE & l = 0;
    case 1: return k = WRITE & l = 1;
    case 2: return k = WRITE & l = 2;
    case 3: return k = READ & l = 0;
    else return k = WRITE & l = 1;
    end;
  end;
  if SCRIPT = 3 then
    switch i
    case 0: return k = WRITE & l = 0;
    case 1: return k = WRITE & l = 1;
    case 2: return k = READ & l = 0;
    case 3: return k = WRITE & l = 2;
    else return k = WRITE & l = 3 & ghost[1] = G_DONE;
    end;
  end;
  switch i
  case 0: return k = WRITE & l = 3;
  case 1: return k = WRITE & l = 2;
  case 2: return k = WRITE & l = 1;
  case 3: return k = WRITE & l = 0 & ghost[0] = G_DONE;
  case 4: return k = READ & l = 1;
  else return k = READ & l = 3;
  end;
end;

ruleset k: op_kind_t; l: line_t do
  rule "host sends a request"
    (k = READ | k = WRITE | (k = OTHER & l = 0)) & !incoming & sent < REQUESTS
    & (SCRIPT = 0 | Script(sent, k, l))
  ==>
  begin
    incoming := true;
    incoming_op.kind := k;
    incoming_op.line := l;
    incoming_op.id := sent;
    incoming_wait := 0;
    undefine incoming_op.acks;
    kind[sent] := k;
    line[sent] := l;
    sent := sent + 1;
  end;
end;

-- The fabric acknowledges the writes of a line that have left.
ruleset l: line_t do
  rule "fabric acknowledges"
    ack_waiting[l] = 0
    & (exists i: id_t do i < sent & kind[i] = WRITE & line[i] = l & ghost[i] = G_LEFT end)
    & !(exists k: 0..1 do commit[k].busy & commit[k].op.kind = ACK & commit[k].op.line = l end)
    & !(exists c: context_t do context[c].busy & context[c].op.kind = ACK & context[c].op.line = l end)
  ==>
  var n: count_t;
  begin
    n := 0;
    for i: id_t do
      if i < sent & kind[i] = WRITE & line[i] = l & ghost[i] = G_LEFT then
        n := n + 1;
      end;
    end;
    ack_waiting[l] := n;
  end;
end;

-- The stall queue takes a record in any cycle it chooses, but must take one
-- when nothing else can move.
-- The engine may be busy with a line of another bucket when a node here
-- wakes, so it takes the node in any cycle it chooses.
ruleset accept: boolean; correct: boolean; engine_free: boolean do
  rule "clock"
    !Quiescent()
    & (!engine_free -> (engine = E_IDLE & exists n: node_t do wake[n] end & !EnvironmentWaits()))
    & (!correct | (corrections < CORRECTIONS & context[parity].busy & context[parity].op.kind != OTHER
                   & context[parity].position < context[parity].count))
    & (!accept | output.count > 0)
    & (EnvironmentWaits() & output.count > 0 -> accept)
  ==>
  begin
    Cycle(accept, correct, engine_free);
  end;
end;

-- Properties

rule "hosts idle"
  Quiescent()
==>
begin
end;

invariant "bucket count matches its chain"
  late_link | ChainSound();

invariant "a line has one node at most"
  forall m: node_t do forall n: node_t do
    (m != n & !free[m] & !free[n]) -> owner[m] != owner[n]
  end end;

invariant "every line ends with its writes acknowledged and its nodes free"
  Quiescent() -> forall n: node_t do free[n] end & count = 0;
