-- Engine read-modify-write pipeline

const
  THREADS: 6;
  NODES: 4;
  CACHE_ENTRIES: 3;
  LAG_MAX: 7;

  -- Variant switches, all true for the design as planned
  EVEN_PHASE: true;
  REPLACE_LEAST_RECENTLY_WRITTEN: true;
  FORWARD_LAST: true;
  ROTATE_ALLOCATION: true;
  TABLE_ALONE: true;

type
  -- Banks and rows are scalarsets, so a state and its copy with the two banks
  -- or the two rows of each bank swapped are explored once
  Bank: scalarset(2);
  Row: scalarset(NODES / 2);
  Node: record
    bank: Bank;
    row: Row;
  end;
  Thread: 0..THREADS - 1;
  Age: 0..7;
  Lag: 0..LAG_MAX;
  Count: 0..7;
  Spacing: 0..4;
  Slot: 0..CACHE_ENTRIES - 1;

  Kind: enum { CANDIDATE, REFRESH, READ_STATE, WRITE_STATE, READ_CONFIG, WRITE_CONFIG };

  Context: record
    busy: boolean;
    kind: Kind;
    node: Node;
    age: Age;
    issued: boolean;
    count: Count;
    expect: Lag;
    bank_lag: Lag;
    cache_hit: boolean;
    cache_lag: Lag;
    result_lag: Lag;
  end;

  Entry: record
    valid: boolean;
    node: Node;
    lag: Lag;
  end;

  WriteBack: record
    valid: boolean;
    config: boolean;
    node: Node;
    lag: Lag;
  end;

var
  contexts: array [Thread] of Context;
  state_bank: array [Bank] of array [Row] of Lag;
  cache: array [Slot] of Entry;
  write_back: WriteBack;

  -- Lowest context above the one allocated last (THREADS for none), context
  -- whose table operation wrote the lane, and contexts allocated since reset
  after_last: 0..THREADS;
  table_lane: Thread;
  used: array [Thread] of boolean;

  phase: 0..1;
  since_op: Spacing;
  since_candidate: Spacing;

function IsStateOp(k: Kind): boolean;
begin
  return k = CANDIDATE | k = REFRESH | k = READ_STATE | k = WRITE_STATE;
end;

function IsUpdate(k: Kind): boolean;
begin
  return k = CANDIDATE | k = REFRESH | k = WRITE_STATE;
end;

function IsTableOp(k: Kind): boolean;
begin
  return k = READ_STATE | k = WRITE_STATE | k = READ_CONFIG | k = WRITE_CONFIG;
end;

function ReadsState(k: Kind): boolean;
begin
  return k = CANDIDATE | k = REFRESH | k = READ_STATE | k = WRITE_STATE;
end;

function ReadsConfig(k: Kind): boolean;
begin
  return k = CANDIDATE | k = REFRESH | k = READ_CONFIG | k = WRITE_CONFIG;
end;

function ReadCount(k: Kind): Count;
begin
  if k = CANDIDATE | k = REFRESH then
    return 2;
  end;
  return 1;
end;

function Increment(x: Lag): Lag;
begin
  assert x < LAG_MAX "copy of a node is stale beyond every operation in flight";
  return x + 1;
end;

function AnyBusy(): boolean;
begin
  return exists t: Thread do contexts[t].busy end;
end;

-- A response leaving E7 in this cycle no longer counts as outstanding
function TableBusy(): boolean;
begin
  return exists t: Thread do
    contexts[t].busy & contexts[t].age < 7 & IsTableOp(contexts[t].kind) end;
end;

function Outstanding(): boolean;
begin
  return exists t: Thread do contexts[t].busy & contexts[t].age < 7 end;
end;

function CacheFind(n: Node): -1..CACHE_ENTRIES - 1;
begin
  for s: Slot do
    if cache[s].valid & cache[s].node = n then
      return s;
    end;
  end;
  return -1;
end;

-- Admission rules kept by the spine
function CanStart(): boolean;
begin
  return (phase = 0 | !EVEN_PHASE) & since_op >= 2 & (!TableBusy() | !TABLE_ALONE);
end;

function CanPresent(k: Kind): boolean;
begin
  if !CanStart() then
    return false;
  end;
  if k = CANDIDATE then
    return since_candidate >= 4;
  end;
  if IsTableOp(k) then
    return !Outstanding() | !TABLE_ALONE;
  end;
  return true;
end;

-- Write one entry through the cache
procedure CacheWrite(n: Node; lag: Lag);
var
  hit: -1..CACHE_ENTRIES - 1;
  top: Slot;
begin
  hit := CacheFind(n);
  if hit >= 0 & !REPLACE_LEAST_RECENTLY_WRITTEN then
    cache[hit].lag := lag;
    return;
  end;

  -- Entries are kept newest first, so a miss drops the last slot
  if hit >= 0 then
    top := hit;
  else
    top := CACHE_ENTRIES - 1;
  end;
  if top > 0 then
    for s := top to 1 by -1 do
      cache[s] := cache[s - 1];
    end;
  end;
  cache[0].valid := true;
  cache[0].node := n;
  cache[0].lag := lag;
end;

-- Count a new update on a node in every copy of its state
-- Each copy of a state word holds its lag, the number of arrived updates on the
-- node that it does not include yet. An operation expects its operand to lag by
-- exactly its own expect count, so a lost or doubled charge or a stale last shows
-- as a mismatch at the stage that reads it.
procedure Arrive(n: Node);
var
  s: -1..CACHE_ENTRIES - 1;
begin
  state_bank[n.bank][n.row] := Increment(state_bank[n.bank][n.row]);

  s := CacheFind(n);
  if s >= 0 then
    cache[s].lag := Increment(cache[s].lag);
  end;

  if write_back.valid & !write_back.config & write_back.node = n then
    write_back.lag := Increment(write_back.lag);
  end;

  for t: Thread do
    if contexts[t].busy & IsStateOp(contexts[t].kind) & contexts[t].node = n then
      contexts[t].expect := Increment(contexts[t].expect);
      if !isundefined(contexts[t].bank_lag) then
        contexts[t].bank_lag := Increment(contexts[t].bank_lag);
      end;
      if !isundefined(contexts[t].cache_lag) then
        contexts[t].cache_lag := Increment(contexts[t].cache_lag);
      end;
      if !isundefined(contexts[t].result_lag) then
        contexts[t].result_lag := Increment(contexts[t].result_lag);
      end;
    end;
  end;
end;

procedure FreeContext(t: Thread);
begin
  undefine contexts[t];
  contexts[t].busy := false;
  if !isundefined(table_lane) then
    if table_lane = t then
      undefine table_lane;
    end;
  end;
end;

-- One clock edge of the stages behind E0
procedure Edge();
var
  reading: boolean;
  chosen: Thread;
  newest: Thread;
  found: boolean;
  forward: boolean;
  s: -1..CACHE_ENTRIES - 1;
  source_lag: Lag;
  operand: Lag;
begin
  -- Check the single port of each bank
  for b: Bank do
    reading := exists t: Thread do
      contexts[t].busy & contexts[t].age = 1 & contexts[t].node.bank = b
      & ReadsState(contexts[t].kind) end;
    if reading & write_back.valid & !write_back.config & write_back.node.bank = b then
      error "state bank read in E1 and written in E8 in one cycle";
    end;
    reading := exists t: Thread do
      contexts[t].busy & contexts[t].age = 1 & contexts[t].node.bank = b
      & ReadsConfig(contexts[t].kind) end;
    if reading & write_back.valid & write_back.config & write_back.node.bank = b then
      error "configuration bank read in E1 and written in E8 in one cycle";
    end;
  end;

  -- E1 bank reads
  for t: Thread do
    if contexts[t].busy & contexts[t].age = 1 then
      if ReadsState(contexts[t].kind) then
        contexts[t].bank_lag := state_bank[contexts[t].node.bank][contexts[t].node.row];
      end;
      if ReadsConfig(contexts[t].kind) then
        assert !(exists u: Thread do u != t & contexts[u].busy & contexts[u].kind = WRITE_CONFIG
                 & contexts[u].node = contexts[t].node end)
          & !(write_back.valid & write_back.config & write_back.node = contexts[t].node)
          "configuration read while a write to it is in flight";
      end;
    end;
  end;

  -- E8 write-back
  if write_back.valid then
    if !write_back.config then
      state_bank[write_back.node.bank][write_back.node.row] := write_back.lag;
    end;
    undefine write_back;
    write_back.valid := false;
  end;

  -- E2 read data arrives
  for t: Thread do
    if contexts[t].busy & contexts[t].age = 2 then
      contexts[t].count := contexts[t].count - ReadCount(contexts[t].kind);
    end;
  end;

  -- E3 thread select, oldest ready context first
  found := false;
  for t: Thread do
    if contexts[t].busy & !contexts[t].issued & contexts[t].count = 0 then
      if !found then
        chosen := t;
        found := true;
      elsif contexts[t].age > contexts[chosen].age then
        chosen := t;
      end;
    end;
  end;

  if found then
    contexts[chosen].issued := true;

    if IsTableOp(contexts[chosen].kind) then
      assert !isundefined(table_lane) & table_lane = chosen
        "E3 took the lane of another table operation";
    end;

    -- Take last from the newest issued operation, else cache, else bank
    if IsUpdate(contexts[chosen].kind) & contexts[chosen].kind != WRITE_STATE then
      forward := false;
      if FORWARD_LAST then
        for t: Thread do
          if t != chosen & contexts[t].busy & contexts[t].issued
             & IsUpdate(contexts[t].kind) & contexts[t].node = contexts[chosen].node then
            if !forward then
              newest := t;
              forward := true;
            elsif contexts[t].age < contexts[newest].age then
              newest := t;
            end;
          end;
        end;
      end;
      s := CacheFind(contexts[chosen].node);
      if forward then
        source_lag := contexts[newest].expect - 1;
      elsif s >= 0 then
        source_lag := cache[s].lag;
      else
        source_lag := contexts[chosen].bank_lag;
      end;
      assert source_lag = contexts[chosen].expect "E3 took a stale or future last";
    end;

    -- Release younger contexts that waited on this node
    for t: Thread do
      if contexts[t].busy & !contexts[t].issued & contexts[t].node = contexts[chosen].node
         & IsStateOp(contexts[t].kind) = IsStateOp(contexts[chosen].kind)
         & contexts[t].age < contexts[chosen].age then
        contexts[t].count := contexts[t].count - 1;
      end;
    end;
  end;

  -- Response time is fixed, so no context may wait past E3
  for t: Thread do
    assert !(contexts[t].busy & !contexts[t].issued & contexts[t].age >= 3)
      "thread select missed E3";
  end;

  -- E5 cache lookup
  for t: Thread do
    if contexts[t].busy & contexts[t].age = 5 & IsStateOp(contexts[t].kind) then
      s := CacheFind(contexts[t].node);
      contexts[t].cache_hit := s >= 0;
      if s >= 0 then
        contexts[t].cache_lag := cache[s].lag;
      end;
    end;
  end;

  -- E6 update and cache write
  for t: Thread do
    if contexts[t].busy & contexts[t].age = 6 & IsStateOp(contexts[t].kind) then
      if contexts[t].kind != WRITE_STATE then
        if contexts[t].cache_hit then
          operand := contexts[t].cache_lag;
        else
          operand := contexts[t].bank_lag;
        end;
        assert operand = contexts[t].expect "E6 operand lost or repeated an update";
      end;
      if IsUpdate(contexts[t].kind) then
        contexts[t].result_lag := contexts[t].expect - 1;
        CacheWrite(contexts[t].node, contexts[t].result_lag);
      end;

      undefine contexts[t].bank_lag;
      undefine contexts[t].cache_hit;
      undefine contexts[t].cache_lag;
    end;
  end;

  -- E7 response, write data and context release
  for t: Thread do
    if contexts[t].busy & contexts[t].age = 7 then
      if IsUpdate(contexts[t].kind) then
        write_back.valid := true;
        write_back.config := false;
        write_back.node := contexts[t].node;
        write_back.lag := contexts[t].result_lag;
      elsif contexts[t].kind = WRITE_CONFIG then
        write_back.valid := true;
        write_back.config := true;
        write_back.node := contexts[t].node;
      end;
      FreeContext(t);
    end;
  end;

  -- Advance the pipeline
  for t: Thread do
    if contexts[t].busy then
      contexts[t].age := contexts[t].age + 1;
    end;
  end;

  phase := 1 - phase;
end;

-- Allocate a context to an operation entering E0. The search starts above the
-- context allocated last and wraps to the lowest free one, as in the RTL.
procedure Enter(k: Kind; n: Node);
var
  free: Thread;
  found: boolean;
  sharing: Count;
begin
  found := false;
  for t: Thread do
    if !found & !contexts[t].busy & t >= after_last then
      free := t;
      found := true;
    end;
  end;
  for t: Thread do
    if !found & !contexts[t].busy then
      free := t;
      found := true;
    end;
  end;
  assert found "no free context for an operation entering E0";
  if ROTATE_ALLOCATION then
    after_last := free + 1;
  end;
  used[free] := true;
  if IsTableOp(k) then
    table_lane := free;
  end;

  sharing := 0;
  for t: Thread do
    if contexts[t].busy & !contexts[t].issued & contexts[t].node = n
       & IsStateOp(contexts[t].kind) = IsStateOp(k) then
      sharing := sharing + 1;
    end;
  end;

  if IsUpdate(k) then
    Arrive(n);
  end;

  contexts[free].busy := true;
  contexts[free].kind := k;
  contexts[free].node := n;
  contexts[free].age := 0;
  contexts[free].issued := false;
  contexts[free].count := ReadCount(k) + sharing;
  if IsUpdate(k) then
    contexts[free].expect := 1;
  else
    contexts[free].expect := 0;
  end;

  since_op := 1;
  if k = CANDIDATE then
    since_candidate := 1;
  elsif since_candidate < 4 then
    since_candidate := since_candidate + 1;
  end;
end;

-- Count only up to the admission limits to keep idle states merged
procedure EnterNothing();
begin
  if since_op < 2 then
    since_op := since_op + 1;
  end;
  if since_candidate < 4 then
    since_candidate := since_candidate + 1;
  end;
end;

startstate "after reset"
begin
  for t: Thread do
    FreeContext(t);
  end;
  for b: Bank do
    for r: Row do
      state_bank[b][r] := 0;
    end;
  end;
  for t: Thread do
    used[t] := false;
  end;
  for s: Slot do
    undefine cache[s];
    cache[s].valid := false;
  end;
  undefine write_back;
  write_back.valid := false;
  after_last := THREADS;
  undefine table_lane;
  phase := 0;
  since_op := 2;
  since_candidate := 4;
end;

-- Step the odd cycle with the even one, since nothing can enter in it
rule "idle cycle"
  true
==>
begin
  Edge();
  EnterNothing();
  if EVEN_PHASE then
    Edge();
    EnterNothing();
  end;
end;

ruleset k: Kind; b: Bank; r: Row do
  rule "operation presented"
    CanPresent(k)
  ==>
  var
    n: Node;
  begin
    n.bank := b;
    n.row := r;
    Edge();
    Enter(k, n);
    if EVEN_PHASE then
      Edge();
      EnterNothing();
    end;
  end;
end;

-- Sequential reference once the engine is empty
invariant "bank and cache hold every update once the engine is empty"
  (AnyBusy() | write_back.valid)
  | ((forall b: Bank do forall r: Row do state_bank[b][r] = 0 end end)
     & (forall s: Slot do !cache[s].valid | cache[s].lag = 0 end));

liveness "engine drains"
  !AnyBusy() & !write_back.valid;

-- Every context must serve in ordinary traffic, table operations included
cover "every context takes an operation"
  forall t: Thread do used[t] end;

cover "the last context takes a table operation"
  contexts[THREADS - 1].busy & IsTableOp(contexts[THREADS - 1].kind);
