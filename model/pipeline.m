const

  -- fixes under test
  forward_depth : 3;
  retire_broadcast : true;
  allocate_broadcast : true;
  tag_fetch_record : true;
  writeback_block : true;

  -- sizes
  line_count : 2;
  request_count : 2;
  mshr_count : 2;
  queue_depth : 2;

type

  Line : scalarset(line_count);
  Req : scalarset(request_count);
  Mshr : scalarset(mshr_count);
  Stage : 0..2;
  Age : 1..3;

  Way : record
    valid : boolean;
    line : Line;
    dirty : boolean;
  end;

  Holds : enum { holds_none, holds_s, holds_other };

  Entry : record
    holds : Holds;
    way : Way;
    modified : boolean;
  end;

  TagWrite : record
    valid : boolean;
    entry : Entry;
  end;

  Bits : array [Mshr] of boolean;

  LookupKind : enum { lookup_request, lookup_clean, lookup_fill, lookup_tag, lookup_other };

  Lookup : record
    valid : boolean;
    kind : LookupKind;
    req : Req;
    line : Line;
    mshr : Mshr;
    word : Entry;
    set_bits : Bits;
    line_bits : Bits;
    retired : boolean;
  end;

  MshrKind : enum { read_fill, read_bypass, write_fill, write_bypass, tag_fetch, writeback };
  Phase : enum { phase_free, phase_wait, phase_ready, phase_blocked, phase_pipe };

  MshrEntry : record
    phase : Phase;
    kind : MshrKind;
    line : Line;
    owner : Req;
    word : Way;
    wait_bits : Bits;
  end;

  RequestState : enum { request_idle, request_input, request_pipe, request_queued, request_mshr };

  Request : record
    state : RequestState;
    write : boolean;
    line : Line;
    fill : boolean;
    mshr : Mshr;
    wait_bits : Bits;
  end;

  AgentState : enum { agent_idle, agent_ready, agent_blocked, agent_pipe };

  Cleaner : record
    state : AgentState;
    line : Line;
    wait_bits : Bits;
  end;

var

  request : array [Req] of Request;
  input_valid : boolean;
  input_req : Req;

  -- pipeline: 0 SRAM address, 1 SRAM output, 2 compare register
  stage : array [Stage] of Lookup;
  incoming : Lookup;
  history : array [Age] of TagWrite;
  decided : TagWrite;

  -- tag SRAM position of the tag-cache set, and set S in the DRAM cache
  sram : Entry;
  dram_word : Way;

  mshr : array [Mshr] of MshrEntry;
  cleaner : Cleaner;
  other_set : AgentState;

  -- reference: the entry as every decision so far has left it
  ideal : Entry;
  ideal_ways : Way;
  written : array [Line] of boolean;


-- comparisons

function way_equal(a : Way; b : Way) : boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  return !a.valid | (a.line = b.line & a.dirty = b.dirty);
end;

function entry_equal(a : Entry; b : Entry) : boolean;
begin
  if a.holds != b.holds then
    return false;
  end;
  return a.holds != holds_s | (way_equal(a.way, b.way) & a.modified = b.modified);
end;


-- MSHR match

function blocks_set(m : Mshr) : boolean;
begin
  if mshr[m].phase = phase_free then
    return false;
  end;
  switch mshr[m].kind
  case read_fill, write_fill:
    return true;
  case tag_fetch:
    return tag_fetch_record;
  case writeback:
    return writeback_block;
  else
    return false;
  end;
end;

function line_match(m : Mshr; l : Line) : boolean;
begin
  if mshr[m].phase = phase_free | mshr[m].kind = tag_fetch then
    return false;
  end;
  if mshr[m].kind = writeback & !writeback_block then
    return false;
  end;
  return mshr[m].line = l;
end;

function truth_set(k : Lookup; m : Mshr) : boolean;
begin
  if k.kind = lookup_fill & k.mshr = m then
    return false;
  end;
  return blocks_set(m);
end;

function truth_line(k : Lookup; m : Mshr) : boolean;
begin
  return k.kind = lookup_request & line_match(m, k.line);
end;

function match_current(k : Lookup) : boolean;
begin
  return forall m : Mshr do
    k.set_bits[m] = truth_set(k, m) & k.line_bits[m] = truth_line(k, m)
  end;
end;

function uses_match(k : Lookup) : boolean;
begin
  return k.valid & (k.kind = lookup_request | k.kind = lookup_clean | k.kind = lookup_fill);
end;

procedure compute_match(var k : Lookup);
begin
  k.retired := false;
  for m : Mshr do
    k.set_bits[m] := uses_match(k) & truth_set(k, m);
    k.line_bits[m] := uses_match(k) & truth_line(k, m);
  end;
end;

procedure tell_allocate(var k : Lookup; m : Mshr);
begin
  if allocate_broadcast & uses_match(k) then
    k.set_bits[m] := truth_set(k, m);
    k.line_bits[m] := truth_line(k, m);
  end;
end;

procedure tell_retire(var k : Lookup; m : Mshr);
begin
  if retire_broadcast & uses_match(k) & (k.set_bits[m] | k.line_bits[m]) then
    k.set_bits[m] := false;
    k.line_bits[m] := false;
    k.retired := true;
  end;
end;

procedure broadcast_allocate(m : Mshr);
begin
  for i : Stage do
    tell_allocate(stage[i], m);
  end;
  tell_allocate(incoming, m);
end;

procedure broadcast_retire(m : Mshr);
begin
  for i : Stage do
    tell_retire(stage[i], m);
  end;
  tell_retire(incoming, m);
end;


-- MSHR file

function free_exists() : boolean;
begin
  return exists m : Mshr do mshr[m].phase = phase_free end;
end;

function writeback_pending(l : Line) : boolean;
begin
  return exists m : Mshr do
    mshr[m].phase != phase_free
    & (mshr[m].kind = writeback | mshr[m].kind = write_bypass)
    & mshr[m].line = l
  end;
end;

procedure complete(r : Req);
begin
  undefine request[r];
  request[r].state := request_idle;
end;

procedure retire(m : Mshr);
begin
  undefine mshr[m];
  mshr[m].phase := phase_free;
  broadcast_retire(m);

  -- wake the waiters
  for r : Req do
    if request[r].state = request_queued & request[r].wait_bits[m] then
      clear request[r].wait_bits;
    end;
  end;
  if cleaner.state = agent_blocked & cleaner.wait_bits[m] then
    cleaner.state := agent_ready;
    undefine cleaner.wait_bits;
  end;
  for n : Mshr do
    if mshr[n].phase = phase_blocked & mshr[n].wait_bits[m] then
      mshr[n].phase := phase_ready;
      undefine mshr[n].wait_bits;
    end;
  end;
end;

-- allocate the first free entry, which is any free entry up to symmetry
procedure allocate(kind : MshrKind; l : Line; var chosen : Mshr);
var done : boolean;
begin
  done := false;
  for m : Mshr do
    if !done & mshr[m].phase = phase_free then
      done := true;
      chosen := m;
      mshr[m].phase := phase_wait;
      mshr[m].kind := kind;
      if kind = tag_fetch then
        mshr[m].word := dram_word;
      else
        mshr[m].line := l;
      end;
    end;
  end;
  assert done "allocation without a free MSHR";
  broadcast_allocate(chosen);
end;

procedure all_bits(var bits : Bits);
begin
  for m : Mshr do
    bits[m] := true;
  end;
end;

procedure merge_bits(var bits : Bits; k : Lookup);
begin
  for m : Mshr do
    bits[m] := k.set_bits[m] | k.line_bits[m];
  end;
end;

function any_bit(bits : Bits) : boolean;
begin
  return exists m : Mshr do bits[m] end;
end;

procedure queue_request(r : Req; bits : Bits);
begin
  request[r].state := request_queued;
  request[r].wait_bits := bits;
  assert (forall m : Mshr do !bits[m] | mshr[m].phase != phase_free end)
         "replay waits for a retired MSHR";
end;

procedure block_cleaner(bits : Bits);
begin
  cleaner.state := agent_blocked;
  cleaner.wait_bits := bits;
  assert (forall m : Mshr do !bits[m] | mshr[m].phase != phase_free end)
         "replay waits for a retired MSHR";
end;

procedure block_fill(n : Mshr; bits : Bits);
begin
  mshr[n].phase := phase_blocked;
  mshr[n].wait_bits := bits;
  assert (forall m : Mshr do !bits[m] | mshr[m].phase != phase_free end)
         "replay waits for a retired MSHR";
end;

function queued() : 0..request_count;
var n : 0..request_count;
begin
  n := 0;
  for r : Req do
    if request[r].state = request_queued then
      n := n + 1;
    end;
  end;
  return n;
end;


-- tag entry

-- the SRAM word, or the newest write record of the lookups ahead
function effective(k : Lookup) : Entry;
var e : Entry;
var found : boolean;
begin
  e := k.word;
  found := false;
  for a : Age do
    if !found & a <= forward_depth & history[a].valid then
      e := history[a].entry;
      found := true;
    end;
  end;
  return e;
end;

procedure tag_write(e : Entry);
begin
  decided.valid := true;
  decided.entry := e;
  ideal := e;
  if e.holds = holds_s then
    ideal_ways := e.way;
  end;
end;

procedure check_entry(e : Entry);
begin
  assert entry_equal(e, ideal) "lookup acted on a stale tag entry";
end;


-- decisions

procedure decide_request(k : Lookup);
var r : Req;
var l : Line;
var e : Entry;
var bits : Bits;
var m : Mshr;
var kind : MshrKind;
begin
  r := k.req;
  l := k.line;

  if k.retired then
    clear bits;
    queue_request(r, bits);
    return;
  end;

  -- line match, then set-index match
  for n : Mshr do
    if k.line_bits[n] & !request[r].write & mshr[n].phase != phase_free
       & (mshr[n].kind = read_fill | mshr[n].kind = read_bypass) then
      assert line_match(n, l) "merge into a retired MSHR";
      assert match_current(k) "lookup acted on a stale MSHR match";
      request[r].state := request_mshr;
      request[r].mshr := n;
      return;
    end;
  end;
  if any_bit(k.set_bits) | any_bit(k.line_bits) then
    merge_bits(bits, k);
    queue_request(r, bits);
    assert match_current(k) "lookup acted on a stale MSHR match";
    return;
  end;
  assert match_current(k) "lookup acted on a stale MSHR match";

  e := effective(k);
  check_entry(e);

  -- tag-cache miss
  if e.holds != holds_s then
    if free_exists() then
      allocate(tag_fetch, l, m);
      clear bits;
      bits[m] := true;
    else
      all_bits(bits);
    end;
    queue_request(r, bits);
    return;
  end;

  -- hit, with the pLRU or dirty write
  if e.way.valid & e.way.line = l then
    e.modified := true;
    if request[r].write then
      e.way.dirty := true;
      written[l] := true;
    end;
    tag_write(e);
    complete(r);
    return;
  end;

  -- miss
  if !free_exists() then
    all_bits(bits);
    queue_request(r, bits);
    return;
  end;
  if request[r].write then
    kind := request[r].fill ? write_fill : write_bypass;
  else
    kind := request[r].fill ? read_fill : read_bypass;
  end;
  if kind != write_bypass then
    assert !writeback_pending(l) "far-memory read overtook a writeback of its line";
  end;
  allocate(kind, l, m);
  if request[r].write then
    mshr[m].owner := r;
  end;
  request[r].state := request_mshr;
  request[r].mshr := m;
end;

procedure decide_clean(k : Lookup);
var l : Line;
var e : Entry;
var bits : Bits;
var m : Mshr;
begin
  l := k.line;

  if k.retired then
    cleaner.state := agent_ready;
    return;
  end;

  assert match_current(k) "lookup acted on a stale MSHR match";
  if any_bit(k.set_bits) then
    merge_bits(bits, k);
    block_cleaner(bits);
    return;
  end;

  e := effective(k);
  check_entry(e);

  if e.holds != holds_s then
    if free_exists() then
      allocate(tag_fetch, l, m);
      clear bits;
      bits[m] := true;
    else
      all_bits(bits);
    end;
    block_cleaner(bits);
    return;
  end;

  if e.way.valid & e.way.line = l & e.way.dirty then
    if !free_exists() then
      all_bits(bits);
      block_cleaner(bits);
      return;
    end;
    allocate(writeback, l, m);
    e.way.dirty := false;
    e.modified := true;
    written[l] := false;
    tag_write(e);
  else
    assert !written[l] "write lost: clean request found the line clean";
  end;
  undefine cleaner;
  cleaner.state := agent_idle;
end;

procedure decide_fill(k : Lookup);
var n : Mshr;
var l : Line;
var e : Entry;
var bits : Bits;
var m : Mshr;
var victim : Way;
var write : boolean;
begin
  n := k.mshr;
  l := mshr[n].line;

  if k.retired then
    mshr[n].phase := phase_ready;
    return;
  end;

  assert match_current(k) "lookup acted on a stale MSHR match";
  if any_bit(k.set_bits) then
    merge_bits(bits, k);
    block_fill(n, bits);
    return;
  end;

  e := effective(k);
  check_entry(e);

  if e.holds != holds_s then
    if free_exists() then
      allocate(tag_fetch, l, m);
      clear bits;
      bits[m] := true;
    else
      all_bits(bits);
    end;
    block_fill(n, bits);
    return;
  end;

  assert !(e.way.valid & e.way.line = l) "fill of a line already cached";
  victim := e.way;
  write := mshr[n].kind = write_fill;

  -- answer the targets
  if write then
    complete(mshr[n].owner);
  else
    for r : Req do
      if request[r].state = request_mshr & request[r].mshr = n then
        complete(r);
      end;
    end;
  end;

  -- install, and hand the dirty victim to the writeback link
  e.way.valid := true;
  e.way.line := l;
  e.way.dirty := write;
  e.modified := true;
  tag_write(e);
  written[l] := write;

  retire(n);
  if victim.valid & victim.dirty then
    written[victim.line] := false;
    allocate(writeback, victim.line, m);
  elsif victim.valid then
    assert !written[victim.line] "write lost: dirty line evicted as clean";
  end;
end;

procedure decide_tag(k : Lookup);
var e : Entry;
begin
  e := effective(k);
  check_entry(e);
  assert way_equal(mshr[k.mshr].word, ideal_ways) "tag install of a stale word";
  if tag_fetch_record then
    assert e.holds != holds_s "tag install of a set already in the tag cache";
  end;
  e.holds := holds_s;
  e.way := mshr[k.mshr].word;
  e.modified := false;
  tag_write(e);
  retire(k.mshr);
end;

procedure decide_other(k : Lookup);
var e : Entry;
begin
  e := effective(k);
  check_entry(e);
  if e.holds = holds_s & e.modified then
    dram_word := e.way;
  end;
  undefine e;
  e.holds := holds_other;
  tag_write(e);
  other_set := agent_idle;
end;

procedure decide(k : Lookup);
begin
  switch k.kind
  case lookup_request:
    decide_request(k);
  case lookup_clean:
    decide_clean(k);
  case lookup_fill:
    decide_fill(k);
  case lookup_tag:
    decide_tag(k);
  case lookup_other:
    decide_other(k);
  end;
end;


-- arbitration: tag install, fill install, clean, other set, replay, new

function tag_ready(m : Mshr) : boolean;
begin
  return mshr[m].phase = phase_ready & mshr[m].kind = tag_fetch;
end;

function fill_ready(m : Mshr) : boolean;
begin
  return mshr[m].phase = phase_ready & mshr[m].kind != tag_fetch;
end;

function replay_ready(r : Req) : boolean;
begin
  return request[r].state = request_queued & !any_bit(request[r].wait_bits);
end;

function pick_ok(pick_req : Req; pick_mshr : Mshr) : boolean;
begin
  if exists m : Mshr do tag_ready(m) end then
    if !tag_ready(pick_mshr) then
      return false;
    end;
  elsif exists m : Mshr do fill_ready(m) end then
    if !fill_ready(pick_mshr) then
      return false;
    end;
  end;
  if exists r : Req do replay_ready(r) end then
    if !replay_ready(pick_req) then
      return false;
    end;
  end;
  return true;
end;

-- build the next lookup without taking it from its source
procedure select(pick_req : Req; pick_mshr : Mshr);
begin
  undefine incoming;
  incoming.valid := true;
  if tag_ready(pick_mshr) then
    incoming.kind := lookup_tag;
    incoming.mshr := pick_mshr;
  elsif fill_ready(pick_mshr) then
    incoming.kind := lookup_fill;
    incoming.mshr := pick_mshr;
    incoming.line := mshr[pick_mshr].line;
  elsif cleaner.state = agent_ready then
    incoming.kind := lookup_clean;
    incoming.line := cleaner.line;
  elsif other_set = agent_ready then
    incoming.kind := lookup_other;
  elsif replay_ready(pick_req) then
    incoming.kind := lookup_request;
    incoming.req := pick_req;
    incoming.line := request[pick_req].line;
  elsif input_valid then
    incoming.kind := lookup_request;
    incoming.req := input_req;
    incoming.line := request[input_req].line;
  else
    undefine incoming;
    incoming.valid := false;
  end;
  if incoming.valid then
    compute_match(incoming);
  end;
end;

procedure take(k : Lookup);
begin
  switch k.kind
  case lookup_tag, lookup_fill:
    mshr[k.mshr].phase := phase_pipe;
  case lookup_clean:
    cleaner.state := agent_pipe;
  case lookup_other:
    other_set := agent_pipe;
  case lookup_request:
    if input_valid & input_req = k.req then
      input_valid := false;
      undefine input_req;
    end;
    request[k.req].state := request_pipe;
    undefine request[k.req].wait_bits;
  end;
end;


startstate "reset"
begin
  for r : Req do
    undefine request[r];
    request[r].state := request_idle;
  end;
  input_valid := false;
  undefine input_req;
  for i : Stage do
    undefine stage[i];
    stage[i].valid := false;
  end;
  undefine incoming;
  incoming.valid := false;
  for a : Age do
    undefine history[a];
    history[a].valid := false;
  end;
  undefine decided;
  decided.valid := false;
  undefine sram;
  sram.holds := holds_none;
  undefine dram_word;
  dram_word.valid := false;
  for m : Mshr do
    undefine mshr[m];
    mshr[m].phase := phase_free;
  end;
  undefine cleaner;
  cleaner.state := agent_idle;
  other_set := agent_idle;
  ideal := sram;
  ideal_ways := dram_word;
  for l : Line do
    written[l] := false;
  end;
end;


-- one clock cycle

ruleset pick_req : Req; pick_mshr : Mshr do
  rule "clock"
    pick_ok(pick_req, pick_mshr)
  ==>
  var read_word : Entry;
  var k : Lookup;
  begin
    -- tag SRAM port: the read of stage 0, or the write decided last cycle
    read_word := sram;
    if history[1].valid then
      assert !stage[0].valid "tag SRAM read and write in one cycle";
      sram := history[1].entry;
    end;

    select(pick_req, pick_mshr);

    undefine decided;
    decided.valid := false;
    if stage[2].valid then
      k := stage[2];
      decide(k);
    end;

    -- a tag write takes the single bank next cycle, so nothing is issued
    if decided.valid then
      undefine incoming;
      incoming.valid := false;
    elsif incoming.valid then
      take(incoming);
    end;

    stage[2] := stage[1];
    stage[1] := stage[0];
    if stage[1].valid then
      stage[1].word := read_word;
    end;
    stage[0] := incoming;
    undefine incoming;
    incoming.valid := false;

    history[3] := history[2];
    history[2] := history[1];
    history[1] := decided;
    undefine decided;
    decided.valid := false;
  end;
end;


-- environment

ruleset r : Req; write : boolean; l : Line; fill : boolean do
  rule "request arrives"
    request[r].state = request_idle & !input_valid
  ==>
  begin
    request[r].state := request_input;
    request[r].write := write;
    request[r].line := l;
    request[r].fill := fill;
    input_valid := true;
    input_req := r;
  end;
end;

ruleset m : Mshr do

  rule "fill data returns"
    mshr[m].phase = phase_wait
    & (mshr[m].kind = read_fill | mshr[m].kind = write_fill | mshr[m].kind = read_bypass)
  ==>
  begin
    if mshr[m].kind = read_bypass then
      for r : Req do
        if request[r].state = request_mshr & request[r].mshr = m then
          complete(r);
        end;
      end;
      retire(m);
    else
      mshr[m].phase := phase_ready;
    end;
  end;

  rule "writeback transferred"
    mshr[m].phase = phase_wait
    & (mshr[m].kind = writeback | mshr[m].kind = write_bypass)
  ==>
  begin
    if mshr[m].kind = write_bypass then
      complete(mshr[m].owner);
    end;
    retire(m);
  end;

  rule "tag word returns"
    mshr[m].phase = phase_wait & mshr[m].kind = tag_fetch
  ==>
  begin
    mshr[m].phase := phase_ready;
  end;

end;

ruleset l : Line do
  rule "clean request arrives"
    cleaner.state = agent_idle & written[l]
  ==>
  begin
    cleaner.state := agent_ready;
    cleaner.line := l;
  end;
end;

rule "another set installed"
  other_set = agent_idle & ideal.holds = holds_s
==>
begin
  other_set := agent_ready;
end;


invariant "replay queue within its depth"
  queued() <= queue_depth;

liveness "every request completes and the pipeline drains"
  (forall r : Req do request[r].state = request_idle end)
  & (forall m : Mshr do mshr[m].phase = phase_free end)
  & cleaner.state = agent_idle & other_set = agent_idle
  & (forall i : Stage do !stage[i].valid end);
