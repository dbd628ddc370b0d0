-- one rule is one clock cycle

const
  BUCKETS: 2;
  SLOTS: 2;
  STASH_DEPTH: 2;
  KEYS: 8;

type
  way_t: 0..1;
  bucket_t: 0..BUCKETS-1;
  slot_t: 0..SLOTS-1;
  stash_index_t: 0..STASH_DEPTH-1;
  key_t: 0..KEYS-1;
  load_t: 0..SLOTS;
  hits_t: 0..2*BUCKETS*SLOTS+STASH_DEPTH;

  entry_t: record
    valid: boolean;
    key: key_t;
  end;

  word_t: array [slot_t] of entry_t;
  stash_t: array [stash_index_t] of entry_t;

  phase_t: enum { PHASE_READ, PHASE_WRITE };
  kind_t: enum { OP_NONE, OP_INSERT, OP_COMPLETE, OP_LOOKUP, OP_DISPLACE };

  pending_t: record
    valid: boolean;
    bucket: bucket_t;
    word: word_t;
  end;

  operation_t: record
    kind: kind_t;
    key: key_t;
    entry: stash_index_t;
  end;

var
  phase: phase_t;
  table: array [way_t] of array [bucket_t] of word_t;
  pending: array [way_t] of pending_t;
  stash: stash_t;
  operation: operation_t;
  present: array [key_t] of boolean;
  full_load: boolean;

-- keys 0..3 on buckets (0, 0), keys 4..6 on (0, 1), key 7 on (1, 1)
function home(k: key_t; w: way_t): bucket_t;
begin
  if k = 7 then
    return 1;
  elsif k >= 4 & w = 1 then
    return 1;
  else
    return 0;
  end;
end;

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  undefine e.key;
end;

function holds(e: entry_t; k: key_t): boolean;
begin
  if e.valid then
    return e.key = k;
  else
    return false;
  end;
end;

function word_hits(word: word_t; k: key_t): load_t;
var n: load_t;
begin
  n := 0;
  for s: slot_t do
    if holds(word[s], k) then
      n := n + 1;
    end;
  end;
  return n;
end;

function stash_hits(s: stash_t; k: key_t): 0..STASH_DEPTH;
var n: 0..STASH_DEPTH;
begin
  n := 0;
  for e: stash_index_t do
    if holds(s[e], k) then
      n := n + 1;
    end;
  end;
  return n;
end;

function load(word: word_t): load_t;
var n: load_t;
begin
  n := 0;
  for s: slot_t do
    if word[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function free_slot(word: word_t): slot_t;
var f: slot_t;
begin
  f := 0;
  for s: slot_t do
    if !word[SLOTS-1-s].valid then
      f := SLOTS-1-s;
    end;
  end;
  return f;
end;

-- bucket as the compare sees it: the pending write replaces the array word
function forwarded(w: way_t; b: bucket_t): boolean;
begin
  return pending[w].valid & pending[w].bucket = b;
end;

function visible_load(w: way_t; b: bucket_t): load_t;
begin
  if forwarded(w, b) then
    return load(pending[w].word);
  else
    return load(table[w][b]);
  end;
end;

-- every key once when present, and only in its own buckets
function placed_once(): boolean;
var
  count: array [key_t] of hits_t;
begin
  for k: key_t do
    count[k] := 0;
  end;
  for e: stash_index_t do
    if stash[e].valid then
      count[stash[e].key] := count[stash[e].key] + 1;
    end;
  end;
  for w: way_t do
    for b: bucket_t do
      for s: slot_t do
        if forwarded(w, b) then
          if pending[w].word[s].valid then
            if home(pending[w].word[s].key, w) != b then
              return false;
            end;
            count[pending[w].word[s].key] := count[pending[w].word[s].key] + 1;
          end;
        else
          if table[w][b][s].valid then
            if home(table[w][b][s].key, w) != b then
              return false;
            end;
            count[table[w][b][s].key] := count[table[w][b][s].key] + 1;
          end;
        end;
      end;
    end;
  end;
  for k: key_t do
    if count[k] != (present[k] ? 1 : 0) then
      return false;
    end;
  end;
  return true;
end;

function settled(): boolean;
begin
  for e: stash_index_t do
    if stash[e].valid then
      for w: way_t do
        if visible_load(w, home(stash[e].key, w)) < SLOTS then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- compare and decide in the write phase; the stash and the pending
-- registers load together at the end of it, the array takes the
-- previous operation's pending write during it
procedure execute(victim_way: way_t; victim_slot: slot_t);
var
  subject: key_t;
  bucket: array [way_t] of bucket_t;
  word: array [way_t] of word_t;
  written: array [way_t] of boolean;
  next: stash_t;
  hits: hits_t;
  target: way_t;
  slot: slot_t;
  found: boolean;
  moved: key_t;
begin
  if operation.kind = OP_DISPLACE then
    assert stash[operation.entry].valid "displacement entry left the stash";
    subject := stash[operation.entry].key;
  else
    subject := operation.key;
  end;

  -- read data with forwarding
  for w: way_t do
    bucket[w] := home(subject, w);
    if forwarded(w, bucket[w]) then
      word[w] := pending[w].word;
    else
      word[w] := table[w][bucket[w]];
    end;
    written[w] := false;
  end;
  next := stash;

  -- hit across both ways and the stash
  if operation.kind != OP_DISPLACE then
    hits := word_hits(word[0], subject) + word_hits(word[1], subject) + stash_hits(stash, subject);
    if present[subject] then
      assert hits = 1 "lookup misses a present key or finds it twice";
    else
      assert hits = 0 "lookup finds an absent key";
    end;
  end;

  switch operation.kind
    case OP_COMPLETE:
      if present[subject] then
        for w: way_t do
          for s: slot_t do
            if holds(word[w][s], subject) then
              clear_entry(word[w][s]);
              written[w] := true;
            end;
          end;
        end;
        for e: stash_index_t do
          if holds(next[e], subject) then
            clear_entry(next[e]);
          end;
        end;
        present[subject] := false;
      end;

    case OP_INSERT:
      -- duplicates change nothing
      if !present[subject] then
        if load(word[0]) < SLOTS | load(word[1]) < SLOTS then
          if load(word[0]) <= load(word[1]) then
            target := 0;
          else
            target := 1;
          end;
          slot := free_slot(word[target]);
          word[target][slot].valid := true;
          word[target][slot].key := subject;
          written[target] := true;
          present[subject] := true;
        else
          found := false;
          for e: stash_index_t do
            if !found & !next[e].valid then
              next[e].valid := true;
              next[e].key := subject;
              found := true;
            end;
          end;
          -- table full otherwise
          present[subject] := found;
        end;
      end;

    case OP_DISPLACE:
      -- swap with the victim only when neither bucket has room
      if load(word[0]) = SLOTS & load(word[1]) = SLOTS then
        moved := word[victim_way][victim_slot].key;
        word[victim_way][victim_slot].key := subject;
        next[operation.entry].key := moved;
        written[victim_way] := true;
      end;

    case OP_LOOKUP:
  end;

  -- stash merge, way 0 first, one entry per way, lowest stash entry first
  for w: way_t do
    found := false;
    for e: stash_index_t do
      if !found & next[e].valid & load(word[w]) < SLOTS then
        if home(next[e].key, w) = bucket[w] then
          slot := free_slot(word[w]);
          word[w][slot] := next[e];
          clear_entry(next[e]);
          written[w] := true;
          found := true;
        end;
      end;
    end;
  end;

  -- previous pending write reaches the array
  for w: way_t do
    if pending[w].valid then
      table[w][pending[w].bucket] := pending[w].word;
    end;
  end;

  -- same edge: pending registers and stash
  for w: way_t do
    if written[w] then
      pending[w].valid := true;
      pending[w].bucket := bucket[w];
      pending[w].word := word[w];
    else
      pending[w].valid := false;
      undefine pending[w].bucket;
      undefine pending[w].word;
    end;
  end;
  stash := next;
end;

procedure retire();
begin
  operation.kind := OP_NONE;
  undefine operation.key;
  undefine operation.entry;
  phase := PHASE_READ;
end;

ruleset mode: boolean do
  startstate
  begin
    phase := PHASE_READ;
    for w: way_t do
      for b: bucket_t do
        for s: slot_t do
          clear_entry(table[w][b][s]);
        end;
      end;
      pending[w].valid := false;
      undefine pending[w].bucket;
      undefine pending[w].word;
    end;
    for e: stash_index_t do
      clear_entry(stash[e]);
    end;
    for k: key_t do
      present[k] := false;
    end;
    operation.kind := OP_NONE;
    undefine operation.key;
    undefine operation.entry;
    full_load := mode;
  end;
end;

-- read phase: a request, or else an idle read or a displacement
ruleset kind: kind_t; k: key_t do
  rule "request reads"
    phase = PHASE_READ &
    (kind = OP_INSERT | kind = OP_LOOKUP | (kind = OP_COMPLETE & !full_load))
  ==>
  begin
    operation.kind := kind;
    operation.key := k;
    undefine operation.entry;
    phase := PHASE_WRITE;
  end;
end;

rule "idle read phase"
  phase = PHASE_READ & !full_load
==>
begin
  operation.kind := OP_NONE;
  phase := PHASE_WRITE;
end;

ruleset e: stash_index_t do
  rule "displacement reads"
    phase = PHASE_READ & !full_load & stash[e].valid
  ==>
  begin
    operation.kind := OP_DISPLACE;
    undefine operation.key;
    operation.entry := e;
    phase := PHASE_WRITE;
  end;
end;

-- write phase
rule "idle write phase"
  phase = PHASE_WRITE & operation.kind = OP_NONE
==>
begin
  for w: way_t do
    if pending[w].valid then
      table[w][pending[w].bucket] := pending[w].word;
    end;
    pending[w].valid := false;
    undefine pending[w].bucket;
    undefine pending[w].word;
  end;
  retire();
end;

rule "operation writes"
  phase = PHASE_WRITE & operation.kind != OP_NONE & operation.kind != OP_DISPLACE
==>
begin
  execute(0, 0);
  retire();
end;

ruleset victim_way: way_t; victim_slot: slot_t do
  rule "displacement writes"
    phase = PHASE_WRITE & operation.kind = OP_DISPLACE &
    ((visible_load(0, home(stash[operation.entry].key, 0)) = SLOTS &
      visible_load(1, home(stash[operation.entry].key, 1)) = SLOTS)
     | (victim_way = 0 & victim_slot = 0))
  ==>
  begin
    execute(victim_way, victim_slot);
    retire();
  end;
end;

invariant "a key is in exactly one place when present"
  placed_once();

-- at full load only lookups and inserts arrive, one every read phase
liveness "stash settles at full load"
  !full_load | (phase = PHASE_READ & settled());
