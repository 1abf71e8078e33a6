-- Gauge-DRT pipeline, one clock edge per rule

-- One set of two ways, three regions of two lines, two sockets, a cleaning
-- queue of two entries and a probe buffer of two. Regions and sockets are
-- scalarsets: with one set and a queue of two, neither the hash nor the DRAM
-- row grouping tells regions apart. The socket counter is two bits here
-- (reset 1, top bit at 2) instead of three, which keeps its bypass and its
-- use in the victim choice but quarters its states. At these sizes a run
-- takes far over five minutes, so make model runs two reduced
-- configurations, set in mk/model.mk.

const
  WAYS: 2;
  LINES: 2;
  QUEUE_DEPTH: 2;
  PROBE_SLOTS: 2;
  COUNT_MAX: 3;
  COUNT_RESET: 1;
  COUNT_TOP: 2;
  SOCKETS: 2;
  PROBES_ON: true;
  RELEASE_STALLS: true;
  PROBE_WITH_REQUEST: true;
  WRITE_BUDGET: 6;
  READ_LINE_ANY: true;
  READS_ON: true;

  -- Faults for the failing runs (0 is the plan):
  -- 1 no write-slot rule, 2 forwarding from the previous request only,
  -- 3 victim words corrected from the previous request only,
  -- 4 queue entry freed when its last line is loaded into the wb flops,
  -- 5 probe search misses the entry pushed in its cycle
  FAULT: 0;

type
  Region: scalarset(3);
  Socket: scalarset(SOCKETS);
  WayIndex: 0..WAYS-1;
  Line: 0..LINES-1;
  EntryIndex: 0..QUEUE_DEPTH-1;
  ProbeIndex: 0..PROBE_SLOTS-1;
  ProbeCount: 0..PROBE_SLOTS;
  Count: 0..COUNT_MAX;
  Credit: 0..QUEUE_DEPTH;
  Vector: array [Line] of boolean;
  EntryMask: array [EntryIndex] of boolean;
  Opcode: enum { Read, Write };

  Word: record
    valid: boolean;
    region: Region;
    owner: Socket;
    vector: Vector;
  end;

  SetWords: array [WayIndex] of Word;

  Request: record
    valid: boolean;
    op: Opcode;
    region: Region;
    line: Line;
    socket: Socket;
  end;

  -- S3 and S4: the request with what it read at the end of S2
  ReadStage: record
    request: Request;
    words: SetWords;
    lookup_hit: boolean;
    lru: WayIndex;
    count: Count;
  end;

  -- S5 and the cycle after it: what S4 decided, kept as the write history
  Result: record
    valid: boolean;
    write: boolean;
    way: WayIndex;
    word: Word;
    push: boolean;
    push_region: Region;
    push_vector: Vector;
    lru_update: boolean;
    lru: WayIndex;
    count_update: boolean;
    socket: Socket;
    count: Count;
  end;

  Entry: record
    valid: boolean;
    region: Region;
    remaining: Vector;
  end;

  Writeback: record
    valid: boolean;
    entry: EntryIndex;
    line: Line;
  end;

  ProbeState: enum { Search, Held, Ready, Releasing };

  Probe: record
    state: ProbeState;
    region: Region;
    mask: EntryMask;
    ghost: EntryMask;
    rank: ProbeIndex;
  end;

var
  -- ports and pipeline
  req_ready: boolean;
  prb_ready: boolean;
  s1: Request;
  s2: Request;
  s3: ReadStage;
  s4: ReadStage;
  s5: Result;
  history: Result;
  credits: Credit;
  writes_left: 0..WRITE_BUDGET;

  -- tables
  sram: SetWords;
  lru: WayIndex;
  counter: array [Socket] of Count;

  -- cleaning queue
  entry: array [EntryIndex] of Entry;
  older: EntryIndex;
  wb: Writeback;

  -- probes, oldest accepted first
  probe: array [ProbeIndex] of Probe;
  probe_count: ProbeCount;
  rls_valid: boolean;

  -- Lines of each entry not yet written back, and the entry's region.
  -- Set at the push and cleared at the wb transfer, never from the
  -- queue's own state.
  pending: array [EntryIndex] of Vector;
  pending_region: array [EntryIndex] of Region;

-- vector and mask tests, clearing of idle fields

function empty(v: Vector): boolean;
begin
  return forall l: Line do !v[l] end;
end;

function no_entries(m: EntryMask): boolean;
begin
  return forall e: EntryIndex do !m[e] end;
end;

procedure clear_request(var r: Request);
begin
  r.valid := false;
  undefine r.op;
  undefine r.region;
  undefine r.line;
  undefine r.socket;
end;

procedure clear_read_stage(var s: ReadStage);
begin
  clear_request(s.request);
  undefine s.words;
  undefine s.lookup_hit;
  undefine s.lru;
  undefine s.count;
end;

procedure clear_result(var r: Result);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_word(var w: Word);
begin
  undefine w;
  w.valid := false;
end;

function other(w: WayIndex): WayIndex;
begin
  return WAYS - 1 - w;
end;

-- The write history applied to the words read at S2, older first
function forward(words: SetWords; newer: Result; oldest: Result; use_oldest: boolean): SetWords;
var
  w: SetWords;
begin
  w := words;
  if use_oldest & oldest.valid & oldest.write then
    w[oldest.way] := oldest.word;
  end;
  if newer.valid & newer.write then
    w[newer.way] := newer.word;
  end;
  return w;
end;

-- The sequential state: every write decided at S4 so far has landed
function sequential_words(): SetWords;
var
  w: SetWords;
begin
  w := sram;
  if s5.valid & s5.write then
    w[s5.way] := s5.word;
  end;
  return w;
end;

-- Some valid entry, a line in flight or the S5 push still holds region
-- g line l as dirty, by the independent record
function dirty_outside_tracker(g: Region; l: Line): boolean;
begin
  if exists e: EntryIndex do pending[e][l] & pending_region[e] = g end then
    return true;
  end;
  return s5.valid & s5.push & s5.push_region = g & s5.push_vector[l];
end;

-- S4: correct from the history, predict, choose the victim and decide the write
function decide(s: ReadStage): Result;
var
  r: Result;
  words: SetWords;
  victim_words: SetWords;
  truth: SetWords;
  hit: boolean;
  hit_way: WayIndex;
  in_queue: boolean;
  lru_now: WayIndex;
  count_now: Count;
  clean: boolean;
  invalid_found: boolean;
  owned: array [WayIndex] of boolean;
  owned_count: 0..WAYS;
  v: WayIndex;
  g: Region;
  l: Line;
begin
  clear_result(r);
  r.valid := true;
  r.write := false;
  r.push := false;
  r.lru_update := false;
  r.count_update := false;
  g := s.request.region;
  l := s.request.line;
  r.socket := s.request.socket;

  -- words, PLRU and counter corrected from the two requests before
  words := forward(s.words, s5, history, FAULT != 2);
  truth := sequential_words();
  for w: WayIndex do
    assert words[w].valid = truth[w].valid "forwarded valid bit differs from the sequential one";
    if words[w].valid then
      assert words[w].region = truth[w].region & words[w].owner = truth[w].owner & words[w].vector = truth[w].vector
        "forwarded word differs from the sequential one";
    end;
  end;

  lru_now := s.lru;
  if history.valid & history.lru_update then
    lru_now := history.lru;
  end;
  if s5.valid & s5.lru_update then
    lru_now := s5.lru;
  end;
  assert lru_now = lru "forwarded PLRU differs from the sequential one";

  count_now := s.count;
  if history.valid & history.count_update & history.socket = s.request.socket then
    count_now := history.count;
  end;
  if s5.valid & s5.count_update & s5.socket = s.request.socket then
    count_now := s5.count;
  end;
  assert count_now = counter[s.request.socket] "forwarded counter differs from the sequential one";

  in_queue := s.lookup_hit
            | (s5.valid & s5.push & s5.push_region = g)
            | (history.valid & history.push & history.push_region = g);

  hit := false;
  undefine hit_way;
  for w: WayIndex do
    if words[w].valid & words[w].region = g then
      hit := true;
      hit_way := w;
    end;
  end;

  if s.request.op = Read then

    -- prediction
    clean := !(hit & words[hit_way].vector[l]) & !in_queue;
    if clean then
      assert !(exists w: WayIndex do truth[w].valid & truth[w].region = g & truth[w].vector[l] end)
           & !dirty_outside_tracker(g, l)
        "read predicted clean while its line is dirty and not written back";
    end;
    if hit then
      r.lru_update := true;
      r.lru := other(hit_way);
      r.count_update := true;
      r.count := (count_now < COUNT_MAX) ? count_now + 1 : COUNT_MAX;
    end;

  elsif hit then

    -- write hit: new-bit merge
    r.write := true;
    r.way := hit_way;
    r.word := words[hit_way];
    r.word.vector[l] := true;
    r.lru_update := true;
    r.lru := other(hit_way);
    r.count_update := true;
    r.count := (count_now > 0) ? count_now - 1 : 0;

  else

    -- write miss: victim choice
    invalid_found := false;
    for w: WayIndex do
      if !invalid_found & !words[w].valid then
        invalid_found := true;
        v := w;
      end;
    end;
    if !invalid_found then
      owned_count := 0;
      for w: WayIndex do
        owned[w] := words[w].owner = s.request.socket;
        if owned[w] then
          owned_count := owned_count + 1;
        end;
      end;
      if count_now >= COUNT_TOP & owned_count = 1 then
        v := owned[0] ? 0 : 1;
      else
        v := lru_now;
      end;
    end;

    -- victim words, corrected by matching the history against the victim way
    victim_words := forward(s.words, s5, history, FAULT != 3);
    if victim_words[v].valid then
      r.push := true;
      r.push_region := victim_words[v].region;
      r.push_vector := victim_words[v].vector;
      assert r.push_region = truth[v].region & r.push_vector = truth[v].vector
        "evicted words differ from the sequential ones";
    end;

    -- allocation
    r.write := true;
    r.way := v;
    r.word.valid := true;
    r.word.region := g;
    r.word.owner := s.request.socket;
    for i: Line do
      r.word.vector[i] := (i = l);
    end;
    r.lru_update := true;
    r.lru := other(v);
  end;

  if !r.lru_update then
    undefine r.lru;
  end;
  if !r.count_update then
    undefine r.socket;
    undefine r.count;
  end;
  if !r.write then
    undefine r.way;
    undefine r.word;
  end;

  -- a read that misses leaves nothing for the history
  if !r.write & !r.lru_update & !r.count_update then
    clear_result(r);
  end;
  return r;
end;

-- The cleaning-queue entry the wb flops load from next: the older valid
-- entry with lines left (the DRAM row rule chooses nothing among two)
procedure issuing_entry(var found: boolean; var choice: EntryIndex);
begin
  found := false;
  undefine choice;
  for e: EntryIndex do
    if entry[e].valid & !empty(entry[e].remaining) then
      if !found | (entry[choice].valid & older = e) then
        choice := e;
      end;
      found := true;
    end;
  end;
end;

-- One rising edge of clk with the given port inputs
procedure edge(var request: Request; probe_valid: boolean; var probe_region: Region; wb_ready: boolean; rls_ready: boolean);
var
  decision: Result;
  accept_write: boolean;
  wb_transfer: boolean;
  freeing: EntryMask;
  credit_return: 0..2;
  lookup_hit: boolean;
  next_entry: array [EntryIndex] of Entry;
  next_wb: Writeback;
  next_older: EntryIndex;
  push_slot: EntryIndex;
  load_entry: EntryIndex;
  load_line: Line;
  found: boolean;
  next_probe: array [ProbeIndex] of Probe;
  ready_count: ProbeCount;
  kept: ProbeCount;
  released: boolean;
  next_s3: ReadStage;
  valid_count: 0..QUEUE_DEPTH;
begin
  -- single SRAM port
  assert !(s2.valid & s5.valid & s5.write) "SRAM read and write at the same edge";

  accept_write := request.valid & request.op = Write;
  if request.valid then
    assert req_ready "request transferred while req_ready is low";
  end;
  if accept_write then
    assert credits > 0 "write accepted without a cleaning-queue credit";
  end;
  credit_return := 0;

  -- wb port and entry frees at this edge
  wb_transfer := wb.valid & wb_ready;
  for e: EntryIndex do
    freeing[e] := false;
  end;
  if wb_transfer then
    if !pending[wb.entry][wb.line] then
      error "writeback of a line that is not dirty";
    end;
    if FAULT != 4 & empty(entry[wb.entry].remaining) then
      freeing[wb.entry] := true;
    end;
  end;

  -- S2 lookup: valid entries and the entry pushed at this edge
  if s2.valid then
    lookup_hit := (exists e: EntryIndex do entry[e].valid & entry[e].region = s2.region end)
                | (s5.valid & s5.push & s5.push_region = s2.region);
  end;

  -- S4
  if s4.request.valid then
    decision := decide(s4);
    if decision.valid & decision.write & !decision.push & s4.request.op = Write then
      credit_return := credit_return + 1;
    end;
  else
    clear_result(decision);
  end;

  -- queue: frees, push, next writeback line
  next_entry := entry;
  if isundefined(older) then
    undefine next_older;
  else
    next_older := older;
  end;
  for e: EntryIndex do
    if freeing[e] then
      next_entry[e].valid := false;
      undefine next_entry[e].region;
      undefine next_entry[e].remaining;
      credit_return := credit_return + 1;
    end;
  end;

  next_wb := wb;
  if wb_transfer then
    pending[wb.entry][wb.line] := false;
    if empty(pending[wb.entry]) then
      undefine pending_region[wb.entry];
    end;
    next_wb.valid := false;
    undefine next_wb.entry;
    undefine next_wb.line;
  end;
  if !next_wb.valid then
    issuing_entry(found, load_entry);
    if found then
      found := false;
      for l: Line do
        if !found & entry[load_entry].remaining[l] then
          found := true;
          load_line := l;
        end;
      end;
      next_wb.valid := true;
      next_wb.entry := load_entry;
      next_wb.line := load_line;
      next_entry[load_entry].remaining[load_line] := false;
      if FAULT = 4 & empty(next_entry[load_entry].remaining) then
        freeing[load_entry] := true;
        next_entry[load_entry].valid := false;
        undefine next_entry[load_entry].region;
        undefine next_entry[load_entry].remaining;
        credit_return := credit_return + 1;
      end;
    end;
  end;

  if s5.valid & s5.push then
    found := false;
    for e: EntryIndex do
      if !found & !entry[e].valid then
        found := true;
        push_slot := e;
      end;
    end;
    if !found then
      error "eviction pushed into a full cleaning queue";
    end;
    if !empty(pending[push_slot]) then
      error "entry reused before its lines were written back";
    end;
    next_entry[push_slot].valid := true;
    next_entry[push_slot].region := s5.push_region;
    next_entry[push_slot].remaining := s5.push_vector;
    pending[push_slot] := s5.push_vector;
    pending_region[push_slot] := s5.push_region;
    if entry[other(push_slot)].valid & !freeing[other(push_slot)] then
      next_older := other(push_slot);
    end;
  end;

  valid_count := 0;
  for e: EntryIndex do
    if next_entry[e].valid then
      valid_count := valid_count + 1;
    end;
  end;
  if valid_count < 2 then
    undefine next_older;
  end;

  -- probes: release transfer, then the next release from the probes
  -- that were ready before this edge, then this edge's mask updates
  next_probe := probe;
  released := rls_valid & rls_ready;
  kept := 0;
  for p: ProbeIndex do
    if p < probe_count & !(released & probe[p].state = Releasing) then
      next_probe[kept] := probe[p];
      kept := kept + 1;
    end;
  end;
  for p: ProbeIndex do
    if p >= kept then
      undefine next_probe[p];
    end;
  end;
  if released then
    rls_valid := false;
  end;

  if !rls_valid then
    for p: ProbeIndex do
      if p < kept & next_probe[p].state = Ready & next_probe[p].rank = 0 then
        assert no_entries(next_probe[p].ghost) "probe released while a matching entry still holds lines";
        next_probe[p].state := Releasing;
        undefine next_probe[p].rank;
        undefine next_probe[p].ghost;
        rls_valid := true;
      end;
    end;
    if rls_valid then
      for p: ProbeIndex do
        if p < kept & next_probe[p].state = Ready then
          next_probe[p].rank := next_probe[p].rank - 1;
        end;
      end;
    end;
  end;

  ready_count := 0;
  for p: ProbeIndex do
    if p < kept & next_probe[p].state = Ready then
      ready_count := ready_count + 1;
    end;
  end;

  for p: ProbeIndex do
    if p < kept & next_probe[p].state = Held then
      for e: EntryIndex do
        next_probe[p].mask[e] := next_probe[p].mask[e] & !freeing[e];
        next_probe[p].ghost[e] := next_probe[p].ghost[e] & !empty(pending[e]);
      end;
    elsif p < kept & next_probe[p].state = Search then
      -- entries that exist just after this edge
      for e: EntryIndex do
        next_probe[p].mask[e] := next_entry[e].valid & next_entry[e].region = next_probe[p].region;
        next_probe[p].ghost[e] := !empty(pending[e]) & pending_region[e] = next_probe[p].region;
      end;
      if FAULT = 5 & s5.valid & s5.push then
        next_probe[p].mask[push_slot] := false;
      end;
      next_probe[p].state := Held;
    end;
    if p < kept & next_probe[p].state = Held & no_entries(next_probe[p].mask) then
      next_probe[p].state := Ready;
      next_probe[p].rank := ready_count;
      ready_count := ready_count + 1;
      undefine next_probe[p].mask;
    end;
  end;

  if probe_valid then
    assert prb_ready "probe transferred while prb_ready is low";
    next_probe[kept].state := Search;
    next_probe[kept].region := probe_region;
    undefine next_probe[kept].mask;
    undefine next_probe[kept].ghost;
    undefine next_probe[kept].rank;
    kept := kept + 1;
  end;
  probe := next_probe;
  probe_count := kept;
  prb_ready := probe_count < PROBE_SLOTS;

  -- tables written at this edge
  if s5.valid & s5.write then
    sram[s5.way] := s5.word;
  end;
  if decision.valid & decision.lru_update then
    lru := decision.lru;
  end;
  if decision.valid & decision.count_update then
    counter[decision.socket] := decision.count;
  end;

  -- pipeline registers
  if s2.valid then
    next_s3.request := s2;
    next_s3.words := sram;
    next_s3.lookup_hit := lookup_hit;
    next_s3.lru := lru;
    next_s3.count := counter[s2.socket];
  else
    clear_read_stage(next_s3);
  end;
  -- req_ready: write-slot rule and credits; returns at this edge count
  -- from the next one
  req_ready := (credits - (accept_write ? 1 : 0) >= 1)
             & !(FAULT != 1 & s2.valid & s2.op = Write);
  credits := credits - (accept_write ? 1 : 0) + credit_return;
  if accept_write then
    writes_left := writes_left - 1;
  end;

  history := s5;
  s5 := decision;
  s4 := s3;
  s3 := next_s3;
  s2 := s1;
  if request.valid then
    s1 := request;
  else
    clear_request(s1);
  end;

  -- Forget history that no request in S3 or S4 will read, so that states
  -- differing only in dead values are one state
  if !s4.request.valid then
    clear_result(history);
  end;
  if s5.valid & !s4.request.valid & !s3.request.valid then
    s5.lru_update := false;
    undefine s5.lru;
    s5.count_update := false;
    undefine s5.socket;
    undefine s5.count;
    if !s5.write & !s5.push then
      clear_result(s5);
    end;
  end;

  entry := next_entry;
  if isundefined(next_older) then
    undefine older;
  else
    older := next_older;
  end;
  wb := next_wb;
end;

-- port inputs of one cycle

-- wb_ready and rls_ready change nothing while their valid is low, so only
-- one value is tried then
function inputs_matter(wb_ready: boolean; rls_ready: boolean): boolean;
begin
  return (wb.valid | !wb_ready)
       & (RELEASE_STALLS ? (rls_valid | !rls_ready) : rls_ready);
end;

function request_allowed(op: Opcode; l: Line): boolean;
begin
  if op = Write then
    return writes_left > 0;
  end;
  return READS_ON & (READ_LINE_ANY | l = LINES - 1);
end;

ruleset wb_ready: boolean; rls_ready: boolean do

  rule "idle"
    rls_ready | RELEASE_STALLS
  ==>
  var
    request: Request;
    probe_region: Region;
  begin
    clear_request(request);
    undefine probe_region;
    edge(request, false, probe_region, wb_ready, rls_ready);
  end;

  ruleset probe_region: Region do
    rule "probe"
      PROBES_ON & prb_ready & inputs_matter(wb_ready, rls_ready)
    ==>
    var
      request: Request;
      region: Region;
    begin
      clear_request(request);
      region := probe_region;
      edge(request, true, region, wb_ready, rls_ready);
    end;
  end;

  ruleset op: Opcode; g: Region; l: Line; s: Socket do

    rule "request"
      req_ready & request_allowed(op, l) & inputs_matter(wb_ready, rls_ready)
    ==>
    var
      request: Request;
      probe_region: Region;
    begin
      request.valid := true;
      request.op := op;
      request.region := g;
      request.line := l;
      request.socket := s;
      undefine probe_region;
      edge(request, false, probe_region, wb_ready, rls_ready);
    end;

    ruleset probe_region: Region do
      rule "request and probe"
        PROBES_ON & PROBE_WITH_REQUEST & req_ready & prb_ready & request_allowed(op, l)
        & inputs_matter(wb_ready, rls_ready)
      ==>
      var
        request: Request;
        region: Region;
      begin
        request.valid := true;
        request.op := op;
        request.region := g;
        request.line := l;
        request.socket := s;
        region := probe_region;
        edge(request, true, region, wb_ready, rls_ready);
      end;
    end;

  end;

end;

startstate "after the init sweep"
begin
  req_ready := true;
  prb_ready := true;
  clear_request(s1);
  clear_request(s2);
  clear_read_stage(s3);
  clear_read_stage(s4);
  clear_result(s5);
  clear_result(history);
  credits := QUEUE_DEPTH;
  writes_left := WRITE_BUDGET;
  for w: WayIndex do
    clear_word(sram[w]);
  end;
  lru := 0;
  for s: Socket do
    counter[s] := COUNT_RESET;
  end;
  for e: EntryIndex do
    entry[e].valid := false;
    undefine entry[e].region;
    undefine entry[e].remaining;
    for l: Line do
      pending[e][l] := false;
    end;
    undefine pending_region[e];
  end;
  undefine older;
  wb.valid := false;
  undefine wb.entry;
  undefine wb.line;
  undefine probe;
  probe_count := 0;
  rls_valid := false;
end;

-- every credit is either free, held by a write before its S4, held by an
-- eviction on its way to the queue, or held by a queue entry
invariant "credits are conserved"
  credits
  + (s1.valid & s1.op = Write ? 1 : 0)
  + (s2.valid & s2.op = Write ? 1 : 0)
  + (s3.request.valid & s3.request.op = Write ? 1 : 0)
  + (s4.request.valid & s4.request.op = Write ? 1 : 0)
  + (s5.valid & s5.push ? 1 : 0)
  + (entry[0].valid ? 1 : 0)
  + (entry[1].valid ? 1 : 0)
  = QUEUE_DEPTH;
