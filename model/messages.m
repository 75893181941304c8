const

  -- fixes under test
  tag_fetch_record : true;
  clean_block : true;
  victim_block : true;
  bypass_hold : true;
  line_write_order : true;

  -- sizes
  line_count : 2;
  slot_count : 2;
  mshr_count : 2;
  credit_count : 2;
  max_version : 2;
  dram_depth : 3;

type

  Line : scalarset(line_count);
  Slot : scalarset(slot_count);
  Mshr : scalarset(mshr_count);
  BufferLine : scalarset(credit_count);
  Version : 0..max_version;
  Count : 0..slot_count + mshr_count + 1;

  Way : record
    valid : boolean;
    line : Line;
    dirty : boolean;
  end;

  RequestState : enum { request_idle, request_lookup, request_tag_wait,
                        request_dram_wait, request_mshr };

  -- version is a write's value, or the oldest value that a read may return
  Request : record
    state : RequestState;
    write : boolean;
    line : Line;
    version : Version;
    value : Version;
    mshr : Mshr;
  end;

  MshrKind : enum { read_fill, read_bypass, write_fill, write_bypass };
  MshrState : enum { mshr_free, mshr_fetch, mshr_install, mshr_send };

  MshrEntry : record
    state : MshrState;
    kind : MshrKind;
    line : Line;
    owner : Slot;
    value : Version;
    tag_wait : boolean;
  end;

  HolderState : enum { holder_free, holder_pending, holder_tag_wait,
                       holder_read, holder_hold };

  Holder : record
    state : HolderState;
    line : Line;
    value : Version;
  end;

  ResponseKind : enum { tag_word, hit_data, victim_data, clean_data };

  DramResponse : record
    kind : ResponseKind;
    slot : Slot;
    word : Way;
  end;

  ReadState : enum { read_idle, read_buffer, read_memory, read_held };

  ReadEntry : record
    state : ReadState;
    line : Line;
    value : Version;
  end;

  BufferEntry : record
    busy : boolean;
    line : Line;
    value : Version;
    partial : boolean;
    behind : boolean;
  end;

  CleanState : enum { clean_idle, clean_asked };

var

  -- upstream
  request : array [Slot] of Request;
  committed : array [Line] of Version;

  -- slice
  mshr : array [Mshr] of MshrEntry;
  tag_valid : boolean;
  tag_way : Way;
  tag_modified : boolean;
  fetches : Count;
  cleaner : Holder;
  victim : Holder;
  credits : 0..credit_count;

  -- DRAM cache, one set of one way; a command takes effect when it is
  -- accepted, which the slice cannot tell from in-order execution
  dram_way : Way;
  dram_data : Version;
  dram_queue : array [0..dram_depth - 1] of DramResponse;
  dram_count : 0..dram_depth;

  -- writeback partition
  read_table : array [Mshr] of ReadEntry;
  buffer : array [BufferLine] of BufferEntry;
  marked : array [Line] of boolean;
  clean_state : CleanState;
  clean_line : Line;

  -- far memory
  memory : array [Line] of Version;


-- common functions

function write_outstanding(l : Line) : boolean;
begin
  return exists s : Slot do
    request[s].state != request_idle & request[s].write & request[s].line = l
  end;
end;

function holder_value(h : Holder; l : Line; v : Version) : Version;
begin
  if (h.state = holder_read | h.state = holder_hold) & h.line = l & h.value > v then
    return h.value;
  end;
  return v;
end;

-- newest copy of a line outside the DRAM cache
function below(l : Line) : Version;
var v : Version;
begin
  v := memory[l];
  v := holder_value(cleaner, l, v);
  v := holder_value(victim, l, v);
  for b : BufferLine do
    if buffer[b].busy & buffer[b].line = l & buffer[b].value > v then
      v := buffer[b].value;
    end;
  end;
  return v;
end;

function cached(l : Line) : boolean;
begin
  if tag_valid then
    return tag_way.valid & tag_way.line = l;
  end;
  return dram_way.valid & dram_way.line = l;
end;

function cached_clean() : boolean;
begin
  if tag_valid then
    return tag_way.valid & !tag_way.dirty;
  end;
  return dram_way.valid & !dram_way.dirty;
end;

function cached_line() : Line;
begin
  if tag_valid then
    return tag_way.line;
  end;
  return dram_way.line;
end;

-- set-index match of a lookup in set S
function set_recorded() : boolean;
begin
  if tag_fetch_record & fetches > 0 then
    return true;
  end;
  if clean_block & (cleaner.state = holder_read | cleaner.state = holder_hold) then
    return true;
  end;
  return victim_block & victim.state != holder_free;
end;

function fill_pending(m : Mshr) : boolean;
begin
  return mshr[m].state != mshr_free
         & (mshr[m].kind = read_fill | mshr[m].kind = write_fill);
end;

function set_busy() : boolean;
begin
  return set_recorded() | exists m : Mshr do fill_pending(m) end;
end;

function set_busy_except(self : Mshr) : boolean;
begin
  return set_recorded() | exists m : Mshr do m != self & fill_pending(m) end;
end;

function free_mshr_exists() : boolean;
begin
  return exists m : Mshr do mshr[m].state = mshr_free end;
end;

function free_buffer_exists() : boolean;
begin
  return exists b : BufferLine do !buffer[b].busy end;
end;

function partial_pending(l : Line) : boolean;
begin
  return exists b : BufferLine do
    buffer[b].busy & buffer[b].line = l & buffer[b].partial
  end;
end;

procedure dram_push(kind : ResponseKind);
begin
  assert dram_count < dram_depth "DRAM-cache response queue overflow";
  undefine dram_queue[dram_count];
  dram_queue[dram_count].kind := kind;
  dram_count := dram_count + 1;
end;

procedure send_tag_read();
begin
  dram_push(tag_word);
  dram_queue[dram_count - 1].word := dram_way;
  fetches := fetches + 1;
end;

procedure answer_read(s : Slot; v : Version);
begin
  assert request[s].state != request_idle & !request[s].write "unexpected read data";
  assert v >= request[s].version "read returned data older than a completed write";
  assert v <= committed[request[s].line] "read returned data of an uncompleted write";
  undefine request[s];
  request[s].state := request_idle;
end;

procedure complete_write(s : Slot);
begin
  assert request[s].state != request_idle & request[s].write "unexpected write response";
  committed[request[s].line] := request[s].version;
  undefine request[s];
  request[s].state := request_idle;
end;

procedure free_mshr(m : Mshr);
begin
  undefine mshr[m];
  mshr[m].state := mshr_free;
end;

-- partition side of a far-memory read
procedure far_read(m : Mshr; l : Line);
var newest : boolean;
begin
  undefine read_table[m];
  read_table[m].line := l;
  read_table[m].state := read_memory;
  for b : BufferLine do
    if buffer[b].busy & buffer[b].line = l then
      newest := !(exists c : BufferLine do
                    c != b & buffer[c].busy & buffer[c].line = l & buffer[c].behind
                  end);
      if newest then
        if buffer[b].partial then
          read_table[m].state := read_held;
        else
          read_table[m].state := read_buffer;
          read_table[m].value := buffer[b].value;
        end;
      end;
    end;
  end;
end;

-- partition side of a writeback message
procedure buffer_put(l : Line; v : Version; partial : boolean);
var placed : boolean;
begin
  assert credits > 0 "writeback sent without a credit";
  assert free_buffer_exists() "writeback without a buffer line";
  credits := credits - 1;
  placed := false;
  for b : BufferLine do
    if !placed & !buffer[b].busy then
      buffer[b].busy := true;
      buffer[b].line := l;
      buffer[b].value := v;
      buffer[b].partial := partial;
      buffer[b].behind := exists c : BufferLine do
                            c != b & buffer[c].busy & buffer[c].line = l
                          end;
      placed := true;
    end;
  end;
end;

procedure notice(l : Line);
begin
  marked[l] := true;
end;

procedure clean_answer(l : Line);
begin
  if clean_state != clean_asked | clean_line != l then
    error "unexpected clean answer";
  end;
  clean_state := clean_idle;
  undefine clean_line;
end;

procedure tag_evict();
begin
  if tag_modified then
    dram_way := tag_way;
  end;
  tag_valid := false;
  tag_modified := false;
  undefine tag_way;
end;


-- lookups

procedure lookup_request(s : Slot; fill : boolean);
var l : Line;
var chosen : boolean;
begin
  l := request[s].line;

  -- line match
  for m : Mshr do
    if mshr[m].state != mshr_free & mshr[m].line = l then
      if !request[s].write & (mshr[m].kind = read_fill | mshr[m].kind = read_bypass) then
        request[s].state := request_mshr;
        request[s].mshr := m;
        return;
      end;
      if mshr[m].kind != write_bypass | bypass_hold then
        return;
      end;
    end;
  end;

  if set_busy() then
    return;
  end;

  -- tag-cache miss
  if !tag_valid then
    if dram_count < dram_depth then
      send_tag_read();
      request[s].state := request_tag_wait;
    end;
    return;
  end;

  -- hit
  if tag_way.valid & tag_way.line = l then
    if request[s].write then
      dram_data := request[s].version;
      if !tag_way.dirty then
        notice(l);
      end;
      tag_way.dirty := true;
      tag_modified := true;
      complete_write(s);
    elsif dram_count < dram_depth then
      dram_push(hit_data);
      dram_queue[dram_count - 1].slot := s;
      request[s].value := dram_data;
      request[s].state := request_dram_wait;
    end;
    return;
  end;

  -- miss
  chosen := false;
  for m : Mshr do
    if !chosen & mshr[m].state = mshr_free then
      chosen := true;
      mshr[m].line := l;
      mshr[m].tag_wait := false;
      request[s].mshr := m;
      request[s].state := request_mshr;
      if request[s].write then
        mshr[m].owner := s;
        if fill then
          mshr[m].kind := write_fill;
          mshr[m].state := mshr_fetch;
          far_read(m, l);
        else
          mshr[m].kind := write_bypass;
          mshr[m].state := mshr_send;
          mshr[m].value := request[s].version;
        end;
      else
        mshr[m].kind := fill ? read_fill : read_bypass;
        mshr[m].state := mshr_fetch;
        far_read(m, l);
      end;
    end;
  end;
end;

procedure lookup_install(m : Mshr);
var l : Line;
begin
  l := mshr[m].line;

  if set_busy_except(m) then
    return;
  end;

  if !tag_valid then
    if dram_count < dram_depth then
      send_tag_read();
      mshr[m].tag_wait := true;
    end;
    return;
  end;

  assert !(tag_way.valid & tag_way.line = l) "fill of a line already cached";

  -- dirty victim
  if tag_way.valid & tag_way.dirty then
    if victim.state != holder_free | dram_count = dram_depth then
      return;
    end;
    dram_push(victim_data);
    victim.state := holder_read;
    victim.line := tag_way.line;
    victim.value := dram_data;
  end;

  dram_data := mshr[m].value;
  tag_way.valid := true;
  tag_way.line := l;
  tag_way.dirty := mshr[m].kind = write_fill;
  tag_modified := true;

  if mshr[m].kind = write_fill then
    notice(l);
    complete_write(mshr[m].owner);
  else
    for s : Slot do
      if request[s].state = request_mshr & request[s].mshr = m then
        answer_read(s, mshr[m].value);
      end;
    end;
  end;
  free_mshr(m);
end;

procedure lookup_clean();
var l : Line;
begin
  l := cleaner.line;

  if set_busy() then
    return;
  end;

  if !tag_valid then
    if dram_count < dram_depth then
      send_tag_read();
      cleaner.state := holder_tag_wait;
    end;
    return;
  end;

  if tag_way.valid & tag_way.line = l & tag_way.dirty then
    if dram_count < dram_depth then
      dram_push(clean_data);
      cleaner.state := holder_read;
      cleaner.value := dram_data;
      tag_way.dirty := false;
      tag_modified := true;
    end;
  else
    clean_answer(l);
    undefine cleaner;
    cleaner.state := holder_free;
  end;
end;


startstate "reset"
begin
  for s : Slot do
    undefine request[s];
    request[s].state := request_idle;
  end;
  for l : Line do
    committed[l] := 0;
    memory[l] := 0;
    marked[l] := false;
  end;
  for m : Mshr do
    undefine mshr[m];
    mshr[m].state := mshr_free;
    undefine read_table[m];
    read_table[m].state := read_idle;
  end;
  tag_valid := false;
  undefine tag_way;
  tag_modified := false;
  fetches := 0;
  undefine cleaner;
  cleaner.state := holder_free;
  undefine victim;
  victim.state := holder_free;
  credits := credit_count;
  undefine dram_way;
  dram_way.valid := false;
  undefine dram_data;
  undefine dram_queue;
  dram_count := 0;
  for b : BufferLine do
    undefine buffer[b];
    buffer[b].busy := false;
  end;
  clean_state := clean_idle;
  undefine clean_line;
end;


-- upstream requests

ruleset s : Slot; l : Line do

  rule "read issued"
    request[s].state = request_idle
  ==>
  begin
    request[s].state := request_lookup;
    request[s].write := false;
    request[s].line := l;
    request[s].version := committed[l];
  end;

  rule "write issued"
    request[s].state = request_idle & committed[l] < max_version & !write_outstanding(l)
  ==>
  begin
    request[s].state := request_lookup;
    request[s].write := true;
    request[s].line := l;
    request[s].version := committed[l] + 1;
  end;

end;


-- slice lookups

ruleset s : Slot; fill : boolean do
  rule "request looked up"
    request[s].state = request_lookup
    | (request[s].state = request_tag_wait & (tag_valid | fetches = 0))
  ==>
  begin
    lookup_request(s, fill);
  end;
end;

ruleset m : Mshr do
  rule "fill installed"
    mshr[m].state = mshr_install & (!mshr[m].tag_wait | tag_valid | fetches = 0)
  ==>
  begin
    lookup_install(m);
  end;
end;

rule "clean request looked up"
  cleaner.state = holder_pending
  | (cleaner.state = holder_tag_wait & (tag_valid | fetches = 0))
==>
begin
  lookup_clean();
end;

rule "tag-cache entry evicted"
  tag_valid
==>
begin
  tag_evict();
end;


-- DRAM-cache responses, in order

rule "DRAM-cache response"
  dram_count > 0
==>
var head : DramResponse;
begin
  head := dram_queue[0];
  for i := 0 to dram_depth - 2 do
    dram_queue[i] := dram_queue[i + 1];
  end;
  undefine dram_queue[dram_depth - 1];
  dram_count := dram_count - 1;

  switch head.kind
  case tag_word:
    assert fetches > 0 "unexpected tag word";
    fetches := fetches - 1;
    if tag_fetch_record & tag_valid then
      error "tag word for a set already in the tag cache";
    end;
    tag_valid := true;
    tag_way := head.word;
    tag_modified := false;
  case hit_data:
    if request[head.slot].state != request_dram_wait then
      error "unexpected line data";
    end;
    answer_read(head.slot, request[head.slot].value);
  case victim_data:
    if victim.state != holder_read then
      error "unexpected victim data";
    end;
    victim.state := holder_hold;
  case clean_data:
    if cleaner.state != holder_read then
      error "unexpected clean data";
    end;
    cleaner.state := holder_hold;
  end;
end;


-- writeback link, slice to partition

rule "dirty victim sent"
  victim.state = holder_hold & credits > 0
==>
begin
  buffer_put(victim.line, victim.value, false);
  undefine victim;
  victim.state := holder_free;
end;

rule "clean data sent"
  cleaner.state = holder_hold & credits > 0
==>
begin
  buffer_put(cleaner.line, cleaner.value, false);
  clean_answer(cleaner.line);
  undefine cleaner;
  cleaner.state := holder_free;
end;

ruleset m : Mshr do
  rule "bypass write sent"
    mshr[m].state = mshr_send & credits > 0
  ==>
  begin
    buffer_put(mshr[m].line, mshr[m].value, true);
    complete_write(mshr[m].owner);
    free_mshr(m);
  end;
end;


-- writeback partition

ruleset l : Line do
  rule "clean request sent"
    marked[l] & clean_state = clean_idle & cleaner.state = holder_free
  ==>
  begin
    marked[l] := false;
    clean_state := clean_asked;
    clean_line := l;
    cleaner.state := holder_pending;
    cleaner.line := l;
  end;
end;

ruleset m : Mshr do

  rule "held far-memory read released"
    read_table[m].state = read_held & !partial_pending(read_table[m].line)
  ==>
  begin
    far_read(m, read_table[m].line);
  end;

  rule "fill data sent"
    read_table[m].state = read_buffer | read_table[m].state = read_memory
  ==>
  var v : Version;
  begin
    v := read_table[m].state = read_buffer ? read_table[m].value : memory[read_table[m].line];
    undefine read_table[m];
    read_table[m].state := read_idle;

    if mshr[m].state != mshr_fetch then
      error "unexpected fill data";
    end;
    switch mshr[m].kind
    case read_bypass:
      for s : Slot do
        if request[s].state = request_mshr & request[s].mshr = m then
          answer_read(s, v);
        end;
      end;
      free_mshr(m);
    case read_fill:
      mshr[m].value := v;
      mshr[m].state := mshr_install;
    case write_fill:
      assert v = committed[mshr[m].line] "write merged into stale fill data";
      mshr[m].value := request[mshr[m].owner].version;
      mshr[m].state := mshr_install;
    else
      error "fill data for a bypass write";
    end;
  end;

end;

-- write and write response in one step, because a far-memory read of a line
-- in the buffer is answered from the buffer until the response
ruleset b : BufferLine do
  rule "line written to far memory"
    buffer[b].busy & !(line_write_order & buffer[b].behind)
  ==>
  var l : Line;
  begin
    l := buffer[b].line;
    if buffer[b].partial then
      assert memory[l] + 1 = buffer[b].value "bypass write merged into stale far memory";
    else
      assert buffer[b].value > memory[l] "far memory written out of order";
    end;
    memory[l] := buffer[b].value;
    undefine buffer[b];
    buffer[b].busy := false;
    for c : BufferLine do
      if buffer[c].busy & buffer[c].line = l then
        buffer[c].behind := false;
      end;
    end;
    assert credits < credit_count "unexpected credit";
    credits := credits + 1;
  end;
end;


-- ownership and data

invariant "clean cached line equals the copy below"
  cached_clean() -> dram_data = below(cached_line());

invariant "no write lost"
  forall l : Line do
    (cached(l) ? dram_data : below(l)) = committed[l]
  end;

invariant "one fetch per set"
  tag_fetch_record -> fetches <= 1;

liveness "every request completes and the controller drains"
  (forall s : Slot do request[s].state = request_idle end)
  & (forall m : Mshr do mshr[m].state = mshr_free end)
  & cleaner.state = holder_free & victim.state = holder_free
  & credits = credit_count & dram_count = 0;
