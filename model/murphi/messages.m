-- Gauge-DRT messages: requests, evictions, writebacks, probes and releases

-- The tracker handles each request in one step, in acceptance order, as the
-- interface describes it; every other agent runs at any speed. An eviction
-- travels from the tracker to the cleaning queue as a message (the S5 push),
-- writebacks go to memory and releases to the home agent. One set of two
-- ways, three regions of two lines, a queue of three entries and a probe
-- buffer of two. Any valid way may be chosen as victim, which covers every
-- choice the socket counters and the pseudo-LRU tree can make, and the
-- queue may take any entry next, which covers the DRAM row rule. A region
-- stands twice in the queue only with three entries: allocating it again
-- evicts another region in between.

const
  WAYS: 2;
  LINES: 2;
  QUEUE_DEPTH: 3;
  PROBE_SLOTS: 2;

  -- Faults for the failing runs (0 is the plan):
  -- 1 queue entry freed when its last line is offered on wb,
  -- 2 probe mask holds one matching entry only,
  -- 3 a read does not see an eviction on its way to the queue,
  -- 4 a held probe is not made ready when its last entry frees
  FAULT: 0;

  -- The drain check costs more than the rest at three entries, so it runs
  -- on a configuration of two
  CHECK_DRAIN: false;

type
  Region: scalarset(3);
  WayIndex: 0..WAYS-1;
  Line: 0..LINES-1;
  EntryIndex: 0..QUEUE_DEPTH-1;
  ProbeIndex: 0..PROBE_SLOTS-1;
  Vector: array [Line] of boolean;
  EntryMask: array [EntryIndex] of boolean;

  Word: record
    valid: boolean;
    region: Region;
    vector: Vector;
  end;

  Eviction: record
    region: Region;
    vector: Vector;
  end;

  EntryState: enum { Free, Cleaning };

  Entry: record
    state: EntryState;
    region: Region;
    remaining: Vector;
  end;

  ProbeState: enum { Idle, Held, Ready, Releasing };

  Probe: record
    state: ProbeState;
    region: Region;
    mask: EntryMask;
    ghost: EntryMask;
  end;

  HomeState: enum { Quiet, Waiting };

var
  -- tracker
  way: array [WayIndex] of Word;
  lru: WayIndex;
  credits: 0..QUEUE_DEPTH;

  -- evictions on their way to the queue, oldest first
  eviction: array [0..QUEUE_DEPTH-1] of Eviction;
  eviction_count: 0..QUEUE_DEPTH;

  -- cleaning queue and the wb port
  entry: array [EntryIndex] of Entry;
  current: EntryIndex;
  wb_valid: boolean;
  wb_entry: EntryIndex;
  wb_line: Line;

  -- probe buffer, release order and the rls port
  probe: array [ProbeIndex] of Probe;
  ready_order: array [ProbeIndex] of ProbeIndex;
  ready_count: 0..PROBE_SLOTS;
  rls_valid: boolean;
  rls_slot: ProbeIndex;

  -- home agent
  home: array [ProbeIndex] of HomeState;

  -- Lines handed to the queue and not yet written back, per entry. Set when
  -- the eviction arrives and cleared when memory takes the writeback.
  pending: array [EntryIndex] of Vector;
  pending_region: array [EntryIndex] of Region;

function empty(v: Vector): boolean;
begin
  return forall l: Line do !v[l] end;
end;

function no_entries(m: EntryMask): boolean;
begin
  return forall e: EntryIndex do !m[e] end;
end;

function other(w: WayIndex): WayIndex;
begin
  return WAYS - 1 - w;
end;

-- Dirty and not written back: in the tracker, on its way to the queue or
-- pending at memory
function dirty(g: Region; l: Line): boolean;
begin
  return (exists w: WayIndex do way[w].valid & way[w].region = g & way[w].vector[l] end)
       | (exists i: 0..QUEUE_DEPTH-1 do i < eviction_count & eviction[i].region = g & eviction[i].vector[l] end)
       | (exists e: EntryIndex do pending[e][l] & pending_region[e] = g end);
end;

procedure make_ready(p: ProbeIndex);
begin
  probe[p].state := Ready;
  undefine probe[p].mask;
  ready_order[ready_count] := p;
  ready_count := ready_count + 1;
end;

procedure free_entry(e: EntryIndex);
begin
  entry[e].state := Free;
  undefine entry[e].region;
  undefine entry[e].remaining;
  credits := credits + 1;
  for p: ProbeIndex do
    if probe[p].state = Held then
      probe[p].mask[e] := false;
      if FAULT != 4 & no_entries(probe[p].mask) then
        make_ready(p);
      end;
    end;
  end;
end;

-- requests

ruleset g: Region; l: Line do

  rule "read"
    true
  ==>
  var
    hit: boolean;
    hit_way: WayIndex;
    in_queue: boolean;
    on_the_way: boolean;
  begin
    hit := false;
    for w: WayIndex do
      if way[w].valid & way[w].region = g then
        hit := true;
        hit_way := w;
      end;
    end;
    in_queue := exists e: EntryIndex do entry[e].state = Cleaning & entry[e].region = g end;
    on_the_way := FAULT != 3
                & (exists i: 0..QUEUE_DEPTH-1 do i < eviction_count & eviction[i].region = g end);
    if !(hit & way[hit_way].vector[l]) & !in_queue & !on_the_way then
      assert !dirty(g, l) "read predicted clean while its line is dirty and not written back";
    end;
    if hit then
      lru := other(hit_way);
    end;
  end;

  rule "write hit"
    credits > 0 & (exists w: WayIndex do way[w].valid & way[w].region = g end)
  ==>
  begin
    for w: WayIndex do
      if way[w].valid & way[w].region = g then
        way[w].vector[l] := true;
        lru := other(w);
      end;
    end;
  end;

  ruleset v: WayIndex do
    rule "write miss"
      credits > 0
      & !(exists w: WayIndex do way[w].valid & way[w].region = g end)
      & (forall w: WayIndex do w < v -> way[w].valid end)
      & (way[v].valid -> forall w: WayIndex do way[w].valid end)
    ==>
    begin
      credits := credits - 1;
      if way[v].valid then
        if eviction_count = QUEUE_DEPTH then
          error "eviction with no cleaning-queue credit";
        end;
        eviction[eviction_count].region := way[v].region;
        eviction[eviction_count].vector := way[v].vector;
        eviction_count := eviction_count + 1;
      else
        credits := credits + 1;
      end;
      way[v].valid := true;
      way[v].region := g;
      for i: Line do
        way[v].vector[i] := (i = l);
      end;
      lru := other(v);
    end;
  end;

end;

-- cleaning queue

rule "eviction arrives at the queue"
  eviction_count > 0
==>
var
  slot: EntryIndex;
  found: boolean;
begin
  found := false;
  for e: EntryIndex do
    if !found & entry[e].state = Free then
      found := true;
      slot := e;
    end;
  end;
  if !found then
    error "eviction arrived at a full cleaning queue";
  end;
  if !empty(pending[slot]) then
    error "entry reused before its lines were written back";
  end;
  entry[slot].state := Cleaning;
  entry[slot].region := eviction[0].region;
  entry[slot].remaining := eviction[0].vector;
  pending[slot] := eviction[0].vector;
  pending_region[slot] := eviction[0].region;
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < eviction_count then
      eviction[i] := eviction[i + 1];
    end;
  end;
  eviction_count := eviction_count - 1;
  undefine eviction[eviction_count];
end;

-- one entry at a time, lowest line first
ruleset e: EntryIndex do
  rule "line offered on wb"
    !wb_valid
    & entry[e].state = Cleaning & !empty(entry[e].remaining)
    & (isundefined(current) | current = e)
  ==>
  var
    found: boolean;
  begin
    found := false;
    for l: Line do
      if !found & entry[e].remaining[l] then
        found := true;
        wb_valid := true;
        wb_entry := e;
        wb_line := l;
        entry[e].remaining[l] := false;
      end;
    end;
    current := e;
    if empty(entry[e].remaining) then
      undefine current;
      if FAULT = 1 then
        free_entry(e);
      end;
    end;
  end;
end;

-- memory takes the writeback
rule "writeback transfers"
  wb_valid
==>
begin
  if !pending[wb_entry][wb_line] then
    error "writeback of a line that is not dirty";
  end;
  pending[wb_entry][wb_line] := false;
  if empty(pending[wb_entry]) then
    undefine pending_region[wb_entry];
    for p: ProbeIndex do
      if probe[p].state = Held | probe[p].state = Ready then
        probe[p].ghost[wb_entry] := false;
      end;
    end;
  end;
  if FAULT != 1 & empty(entry[wb_entry].remaining) then
    free_entry(wb_entry);
  end;
  wb_valid := false;
  undefine wb_entry;
  undefine wb_line;
end;

-- probes and releases

ruleset p: ProbeIndex; g: Region do
  rule "probe arrives"
    home[p] = Quiet & probe[p].state = Idle
  ==>
  begin
    home[p] := Waiting;
    probe[p].region := g;
    for e: EntryIndex do
      probe[p].mask[e] := entry[e].state = Cleaning & entry[e].region = g;
      probe[p].ghost[e] := !empty(pending[e]) & pending_region[e] = g;
    end;
    if FAULT = 2 then
      for e: EntryIndex do
        if exists f: EntryIndex do f < e & probe[p].mask[f] end then
          probe[p].mask[e] := false;
        end;
      end;
    end;
    probe[p].state := Held;
    if no_entries(probe[p].mask) then
      make_ready(p);
    end;
  end;
end;

rule "release offered on rls"
  !rls_valid & ready_count > 0
==>
var
  p: ProbeIndex;
begin
  p := ready_order[0];
  assert no_entries(probe[p].ghost) "probe released while a matching entry still holds lines";
  probe[p].state := Releasing;
  undefine probe[p].ghost;
  rls_valid := true;
  rls_slot := p;
  for i: ProbeIndex do
    if i + 1 < ready_count then
      ready_order[i] := ready_order[i + 1];
    end;
  end;
  ready_count := ready_count - 1;
  undefine ready_order[ready_count];
end;

-- the home agent takes the release
rule "release transfers"
  rls_valid
==>
begin
  if home[rls_slot] != Waiting then
    error "release of a probe that is not waiting";
  end;
  home[rls_slot] := Quiet;
  probe[rls_slot].state := Idle;
  undefine probe[rls_slot].region;
  undefine probe[rls_slot].mask;
  undefine probe[rls_slot].ghost;
  rls_valid := false;
  undefine rls_slot;
end;

startstate "after the init sweep"
begin
  for w: WayIndex do
    way[w].valid := false;
    undefine way[w].region;
    undefine way[w].vector;
  end;
  lru := 0;
  credits := QUEUE_DEPTH;
  undefine eviction;
  eviction_count := 0;
  for e: EntryIndex do
    entry[e].state := Free;
    undefine entry[e].region;
    undefine entry[e].remaining;
    for l: Line do
      pending[e][l] := false;
    end;
    undefine pending_region[e];
  end;
  undefine current;
  wb_valid := false;
  undefine wb_entry;
  undefine wb_line;
  for p: ProbeIndex do
    probe[p].state := Idle;
    undefine probe[p].region;
    undefine probe[p].mask;
    undefine probe[p].ghost;
    home[p] := Quiet;
  end;
  undefine ready_order;
  ready_count := 0;
  rls_valid := false;
  undefine rls_slot;
end;

function entries_in_use(): 0..QUEUE_DEPTH;
var
  count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for e: EntryIndex do
    if entry[e].state = Cleaning then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "credits are conserved"
  credits + eviction_count + entries_in_use() = QUEUE_DEPTH;

liveness "evictions, writebacks and probes can always drain"
  !CHECK_DRAIN
  | eviction_count = 0 & !wb_valid & !rls_valid
  & (forall e: EntryIndex do entry[e].state = Free end)
  & (forall p: ProbeIndex do probe[p].state = Idle end);
