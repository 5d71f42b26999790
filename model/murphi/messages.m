-- Page tracker and slab allocator of quartzsite-cpe, modelled at the level of messages

const
  LANES: 2;
  OPEN: 2;                  -- tracker slots of lane 0; lane 1 has one
  MAP_ENTRIES: 1;
  TAGS: 2;                  -- tags from MAP_ENTRIES up are out of range
  CLASSES: 1;
  SLOT_COUNT: 3;
  SEGMENTS: 2;
  CACHE: 2;
  RESETS: 0;                -- core resets in one run
  ERRORS: 1;                -- AXI error responses in one run

  -- switches for the broken variants
  DISCARD_WAITS: true;
  CLEAR_AFTER_RESET: true;

type
  lane_t: 0..LANES-1;
  entry_t: 0..OPEN;
  tag_t: 0..TAGS-1;
  map_t: 0..MAP_ENTRIES-1;
  class_t: 0..CLASSES-1;
  slot_t: 0..CLASSES*SLOT_COUNT-1;
  index_t: 0..SLOT_COUNT-1;
  count_t: 0..SLOT_COUNT;
  cache_t: 0..CACHE;
  asked_t: 0..SEGMENTS;
  seg_t: 0..SEGMENTS-1;

  op_t: enum { EVICT, FAULT, DISCARD };
  status_t: enum { OK, NOT_PRESENT, TAG_RANGE, EXHAUSTED, WRITE_ERROR, READ_ERROR, MALFORMED };
  state_t: enum { IDLE, WAIT, READ_ENTRY, WRITE_ENTRY, READ_SLOTS, FREE_SLOTS, DELIVER };
  phase_t: enum { NONE, ASKED, REFUSED, WRITING, WRITTEN, FAILED, RETURNED, READING, READ };
  kind_t: enum { SEG_WRITE, SEG_READ, MAP_READ, MAP_WRITE, FILL, SPILL };
  xfer_t: enum { XFER_NONE, XFER_FILL, XFER_SPILL };
  engine_t: enum { CLEARING, READY };
  spec_t: enum { ABSENT, PRESENT, UNKNOWN };
  bytes_t: enum { STAGED, CURRENT, STALE };
  -- memory response: 0 OKAY, 1 error and not applied, 2 error but applied
  response_t: 0..2;

  map_r: record
    present: boolean;
    slot: array [seg_t] of slot_t;
  end;

  seg_r: record
    phase: phase_t;
    class: class_t;
    slot: slot_t;
    good: boolean;
  end;

  entry_r: record
    state: state_t;
    op: op_t;
    tag: tag_t;
    status: status_t;
    asked: asked_t;
    aborted: boolean;
    seg: array [seg_t] of seg_r;
    old: map_r;
    pending: array [seg_t] of boolean;
    wait: array [entry_t] of boolean;
  end;

  msg_r: record
    kind: kind_t;
    tag: map_t;
    slot: slot_t;
    addr: index_t;
    map: map_r;
  end;

  class_r: record
    bump: count_t;
    count: cache_t;
    cache: array [0..CACHE-1] of slot_t;
    depth: count_t;
    xfer: xfer_t;
    spill: slot_t;
    fill_error: boolean;
  end;

  -- Slot contents: staged by an EVICT in flight, the page that the map names for
  -- its tag, or a page that has since been replaced.
  bytes_r: record
    kind: bytes_t;
    owner: entry_t;
    tag: map_t;
  end;

var
  engine: engine_t;
  clear_next: map_t;
  resets_left: 0..RESETS;
  errors_left: 0..ERRORS;
  tracker: array [entry_t] of entry_r;
  alloc: array [class_t] of class_r;

  -- memory behind the AXI port
  map_table: array [map_t] of map_r;
  data: array [slot_t] of bytes_r;
  stack: array [class_t] of array [index_t] of slot_t;

  -- one channel per transaction, so a late response outlives its entry
  seg_bus: array [entry_t] of array [seg_t] of msg_r;
  map_bus: array [entry_t] of msg_r;
  stack_bus: array [class_t] of msg_r;

  -- checker state
  older: array [entry_t] of array [entry_t] of boolean;
  spec: array [map_t] of spec_t;
  lost: array [slot_t] of boolean;
  draining: boolean;


-- Helpers

function lane_of(e: entry_t): lane_t;
begin
  return e < OPEN ? 0 : 1;
end;

function class_of(s: slot_t): class_t;
begin
  return s / SLOT_COUNT;
end;

function in_table(t: tag_t): boolean;
begin
  return t < MAP_ENTRIES;
end;

function empty(b: msg_r): boolean;
begin
  return isundefined(b.kind);
end;

function ordering(e: entry_t): boolean;
begin
  return tracker[e].state != IDLE & tracker[e].state != DELIVER;
end;

function waiting(e: entry_t): boolean;
begin
  for f: entry_t do
    if tracker[e].wait[f] then
      return true;
    endif;
  endfor;
  return false;
end;

function free_count(c: class_t): 0..4*SLOT_COUNT;
begin
  return (SLOT_COUNT - alloc[c].bump) + alloc[c].count + alloc[c].depth
         + (alloc[c].xfer = XFER_SPILL ? 1 : 0);
end;

-- A fill has room kept for it, so a returned slot may not take the last place.
function room(c: class_t): boolean;
begin
  return alloc[c].count + (alloc[c].xfer = XFER_FILL ? 1 : 0) < CACHE;
end;

-- Free slots of a class, wherever they are held
function free_slots(c: class_t): 0..SLOT_COUNT * 4;
var n: 0..SLOT_COUNT * 4;
begin
  n := SLOT_COUNT - alloc[c].bump + alloc[c].count;
  for i: index_t do
    if i < alloc[c].depth then
      n := n + 1;
    endif;
  endfor;
  if alloc[c].xfer = XFER_SPILL then
    n := n + 1;
  endif;
  return n;
end;

-- Owners of a slot: free (bump range, cache, free stack, spill in flight),
-- granted to an EVICT, being returned, named by the map, or lost on an error.
-- With exact set, every slot must have one owner, else at most one.
function owners_ok(exact: boolean): boolean;
var n: array [slot_t] of 0..16;
begin
  for s: slot_t do
    n[s] := lost[s] ? 1 : 0;
  endfor;
  for c: class_t do
    for i: index_t do
      if i >= alloc[c].bump then
        n[c * SLOT_COUNT + i] := n[c * SLOT_COUNT + i] + 1;
      endif;
      if i < alloc[c].depth then
        n[stack[c][i]] := n[stack[c][i]] + 1;
      endif;
    endfor;
    for i: 0..CACHE-1 do
      if i < alloc[c].count then
        n[alloc[c].cache[i]] := n[alloc[c].cache[i]] + 1;
      endif;
    endfor;
    if alloc[c].xfer = XFER_SPILL then
      n[alloc[c].spill] := n[alloc[c].spill] + 1;
    endif;
  endfor;
  for e: entry_t do
    if tracker[e].state = WAIT | tracker[e].state = READ_ENTRY then
      if tracker[e].op = EVICT then
        for k: seg_t do
          if tracker[e].seg[k].phase = WRITING | tracker[e].seg[k].phase = WRITTEN
             | tracker[e].seg[k].phase = FAILED then
            n[tracker[e].seg[k].slot] := n[tracker[e].seg[k].slot] + 1;
          endif;
        endfor;
      endif;
    endif;
    if tracker[e].state = FREE_SLOTS then
      for k: seg_t do
        if tracker[e].pending[k] then
          n[tracker[e].old.slot[k]] := n[tracker[e].old.slot[k]] + 1;
        endif;
      endfor;
    endif;
  endfor;
  if engine = READY then
    for t: map_t do
      if map_table[t].present then
        for k: seg_t do
          n[map_table[t].slot[k]] := n[map_table[t].slot[k]] + 1;
        endfor;
      endif;
    endfor;
  endif;
  for s: slot_t do
    if n[s] > 1 | exact & n[s] = 0 then
      return false;
    endif;
  endfor;
  return true;
end;

function quiet(): boolean;
begin
  if engine != READY then return false; endif;
  for e: entry_t do
    if tracker[e].state != IDLE then return false; endif;
    if !empty(map_bus[e]) then return false; endif;
    for k: seg_t do
      if !empty(seg_bus[e][k]) then return false; endif;
    endfor;
  endfor;
  for c: class_t do
    if alloc[c].xfer != XFER_NONE then return false; endif;
  endfor;
  return true;
end;

-- Oldest unanswered allocation request of a lane: requests are answered in order.
function oldest_request(e: entry_t; k: seg_t): boolean;
begin
  if tracker[e].state != WAIT | tracker[e].op != EVICT then return false; endif;
  if tracker[e].seg[k].phase != ASKED then return false; endif;
  for j: seg_t do
    if j < k & tracker[e].seg[j].phase = ASKED then return false; endif;
  endfor;
  for f: entry_t do
    if older[e][f] & lane_of(f) = lane_of(e) & tracker[f].op = EVICT
       & tracker[f].state = WAIT then
      for j: seg_t do
        if tracker[f].seg[j].phase = ASKED then return false; endif;
      endfor;
    endif;
  endfor;
  return true;
end;

-- The lane compresses its EVICTs one page at a time, in order.
function compressing(e: entry_t): boolean;
begin
  if tracker[e].state != WAIT | tracker[e].op != EVICT then return false; endif;
  if tracker[e].asked = SEGMENTS then return false; endif;
  for f: entry_t do
    if older[e][f] & lane_of(f) = lane_of(e) & tracker[f].op = EVICT
       & tracker[f].state = WAIT then
      if tracker[f].asked < SEGMENTS then return false; endif;
    endif;
  endfor;
  return true;
end;

procedure push(s: slot_t);
var c: class_t;
begin
  c := class_of(s);
  assert room(c) "cache overflow";
  alloc[c].cache[alloc[c].count] := s;
  alloc[c].count := alloc[c].count + 1;
  -- A free slot's bytes are of no interest, and forgetting them keeps the state space small.
  undefine data[s];
end;

procedure read_segment(e: entry_t; k: seg_t);
begin
  tracker[e].seg[k].phase := READING;
  assert empty(seg_bus[e][k]) "segment read issued on a busy channel";
  seg_bus[e][k].kind := SEG_READ;
  seg_bus[e][k].slot := tracker[e].old.slot[k];
end;

-- End of an operation for ordering: younger entries on the tag wake, whatever the status.
procedure finish(e: entry_t; status: status_t);
var t: tag_t;
begin
  t := tracker[e].tag;
  for f: entry_t do
    if older[e][f] & tracker[f].tag = t then
      assert !ordering(f) "order: completion overtook an older operation on its tag";
    endif;
  endfor;

  if tracker[e].op = FAULT & in_table(t) then
    if status = OK then
      assert spec[t] != ABSENT "data: page returned for a tag that is not present";
      if spec[t] = PRESENT then
        for k: seg_t do
          assert tracker[e].seg[k].good "data: FAULT returned other bytes than the latest EVICT";
        endfor;
      endif;
    elsif status = NOT_PRESENT then
      assert spec[t] != PRESENT "data: NOT_PRESENT for a page that is present";
    endif;
  endif;

  for f: entry_t do
    tracker[f].wait[e] := false;
  endfor;
  tracker[e].status := status;
  if tracker[e].op = FAULT & tracker[e].state = READ_SLOTS then
    -- Only the lane's slot is still held, while the page goes out.
    undefine tracker[e].seg;
    undefine tracker[e].old;
    undefine tracker[e].status;
    undefine tracker[e].wait;
    for f: entry_t do
      tracker[e].wait[f] := false;
    endfor;
    tracker[e].state := DELIVER;
  else
    tracker[e].state := IDLE;
  endif;
end;

procedure release(e: entry_t);
begin
  undefine tracker[e];
  tracker[e].state := IDLE;
  for f: entry_t do
    tracker[e].wait[f] := false;
    older[e][f] := false;
    older[f][e] := false;
  endfor;
end;

-- The map entry of tag t changed: its old page is stale, and the bytes that entry e
-- staged become the current page when e wrote the entry, else stale too.
procedure retire(t: map_t; e: entry_t; stored: boolean);
begin
  for s: slot_t do
    if !isundefined(data[s].kind) then
      if data[s].kind = CURRENT & data[s].tag = t then
        undefine data[s];
        data[s].kind := STALE;
      elsif data[s].kind = STAGED & data[s].owner = e then
        undefine data[s];
        data[s].kind := stored ? CURRENT : STALE;
        if stored then
          data[s].tag := t;
        endif;
      endif;
    endif;
  endfor;
end;

procedure mark_lost(s: slot_t);
var named: boolean;
begin
  named := false;
  for t: map_t do
    if map_table[t].present then
      for k: seg_t do
        if map_table[t].slot[k] = s then named := true; endif;
      endfor;
    endif;
  endfor;
  if !named then
    lost[s] := true;
  endif;
end;

procedure reset_engine();
begin
  for e: entry_t do
    release(e);
    undefine map_bus[e];
    for k: seg_t do
      undefine seg_bus[e][k];
    endfor;
  endfor;
  for c: class_t do
    undefine alloc[c];
    alloc[c].bump := 0;
    alloc[c].count := 0;
    alloc[c].depth := 0;
    alloc[c].xfer := XFER_NONE;
    alloc[c].fill_error := false;
    undefine stack_bus[c];
  endfor;
  for t: map_t do
    spec[t] := ABSENT;
  endfor;
  for s: slot_t do
    lost[s] := false;
  endfor;
end;


startstate
begin
  reset_engine();
  undefine data;
  undefine stack;
  for t: map_t do
    undefine map_table[t];
    map_table[t].present := false;
  endfor;
  undefine clear_next;
  engine := READY;
  resets_left := RESETS;
  errors_left := ERRORS;
  draining := false;
end;


-- Core reset: every operation in flight is lost, AXI bursts are abandoned and memory keeps its contents

rule "core reset"
  resets_left > 0 & !draining
==>
begin
  reset_engine();
  resets_left := resets_left - 1;
  -- Pages are lost at a reset, so the bytes left in memory are of no interest.
  undefine data;
  undefine stack;
  if CLEAR_AFTER_RESET then
    engine := CLEARING;
    clear_next := 0;
  endif;
end;

rule "clear map entry"
  engine = CLEARING
==>
begin
  undefine map_table[clear_next];
  map_table[clear_next].present := false;
  if clear_next = MAP_ENTRIES - 1 then
    engine := READY;
    undefine clear_next;
  else
    clear_next := clear_next + 1;
  endif;
end;


-- Sender and lane

-- Progress is checked by letting the sender stop at any point. From then on every
-- state short of rest must have an enabled rule.
rule "sender stops"
  !draining
==>
begin
  draining := true;
end;

rule "at rest"
  draining & quiet()
==>
begin
end;

ruleset l: lane_t; o: op_t; t: tag_t do
  rule "header accepted"
    engine = READY & !draining
    & exists f: entry_t do lane_of(f) = l & tracker[f].state = IDLE endexists
    & !exists f: entry_t do
        lane_of(f) != l & tracker[f].state != IDLE & tracker[f].tag = t
      endexists
  ==>
  var e: entry_t;
  var found: boolean;
  begin
    found := false;
    for f: entry_t do
      if !found & lane_of(f) = l & tracker[f].state = IDLE then
        e := f;
        found := true;
      endif;
    endfor;

    undefine tracker[e];
    tracker[e].state := WAIT;
    tracker[e].op := o;
    tracker[e].tag := t;
    tracker[e].status := in_table(t) ? OK : TAG_RANGE;
    for k: seg_t do
      tracker[e].seg[k].phase := NONE;
    endfor;
    if o = EVICT then
      tracker[e].asked := 0;
      tracker[e].aborted := false;
    endif;

    for f: entry_t do
      tracker[e].wait[f] := f != e & ordering(f) & tracker[f].tag = t & (o != DISCARD | DISCARD_WAITS);
      older[e][f] := tracker[f].state != IDLE & f != e
                     & (lane_of(f) = l | tracker[f].tag = t);
      older[f][e] := false;
    endfor;
  end;
end;

ruleset e: entry_t; c: class_t do
  rule "allocation request"
    compressing(e)
  ==>
  var k: seg_t;
  begin
    k := tracker[e].asked;
    tracker[e].seg[k].phase := ASKED;
    tracker[e].seg[k].class := c;
    tracker[e].asked := k + 1;
  end;
end;

ruleset e: entry_t do
  rule "EVICT aborted by the lane"
    compressing(e) & !tracker[e].aborted
  ==>
  begin
    tracker[e].aborted := true;
    if tracker[e].status = OK then
      tracker[e].status := MALFORMED;
    endif;
  end;

  rule "page sent to the lane"
    tracker[e].state = DELIVER
  ==>
  begin
    release(e);
  end;
end;


-- Allocator

ruleset e: entry_t; k: seg_t do
  rule "allocation answer"
    oldest_request(e, k)
    & (tracker[e].status != OK
       | alloc[tracker[e].seg[k].class].count > 0
       | alloc[tracker[e].seg[k].class].bump < SLOT_COUNT
       | alloc[tracker[e].seg[k].class].fill_error
       | free_count(tracker[e].seg[k].class) = 0)
  ==>
  var c: class_t;
  var s: slot_t;
  begin
    c := tracker[e].seg[k].class;
    if tracker[e].status != OK then
      tracker[e].seg[k].phase := REFUSED;
      undefine tracker[e].seg[k].class;
    elsif alloc[c].count > 0 | alloc[c].bump < SLOT_COUNT then
      if alloc[c].count > 0 then
        alloc[c].count := alloc[c].count - 1;
        s := alloc[c].cache[alloc[c].count];
        undefine alloc[c].cache[alloc[c].count];
      else
        s := c * SLOT_COUNT + alloc[c].bump;
        alloc[c].bump := alloc[c].bump + 1;
      endif;
      tracker[e].seg[k].phase := WRITING;
      tracker[e].seg[k].slot := s;
      undefine tracker[e].seg[k].class;
      assert empty(seg_bus[e][k]) "segment write issued on a busy channel";
      seg_bus[e][k].kind := SEG_WRITE;
      seg_bus[e][k].slot := s;
    elsif alloc[c].fill_error then
      tracker[e].seg[k].phase := REFUSED;
      undefine tracker[e].seg[k].class;
      tracker[e].status := READ_ERROR;
    else
      tracker[e].seg[k].phase := REFUSED;
      undefine tracker[e].seg[k].class;
      tracker[e].status := EXHAUSTED;
      assert free_slots(c) = 0 "a class with free slots was reported exhausted";
    endif;
  end;
end;

ruleset c: class_t do
  rule "fill issued"
    engine = READY & alloc[c].xfer = XFER_NONE & alloc[c].count = 0 & alloc[c].depth > 0
    & !alloc[c].fill_error
  ==>
  begin
    alloc[c].xfer := XFER_FILL;
    assert empty(stack_bus[c]) "fill issued on a busy channel";
    stack_bus[c].kind := FILL;
    stack_bus[c].addr := alloc[c].depth - 1;
  end;

  rule "spill issued"
    alloc[c].xfer = XFER_NONE & alloc[c].count = CACHE
  ==>
  var s: slot_t;
  begin
    alloc[c].count := alloc[c].count - 1;
    s := alloc[c].cache[alloc[c].count];
    undefine alloc[c].cache[alloc[c].count];
    alloc[c].xfer := XFER_SPILL;
    alloc[c].spill := s;
    assert empty(stack_bus[c]) "spill issued on a busy channel";
    stack_bus[c].kind := SPILL;
    stack_bus[c].addr := alloc[c].depth;
    stack_bus[c].slot := s;
  end;
end;


-- Memory and responses. A request waits on its channel until the memory takes it,
-- applies it and answers, and the answer is handled in the same step.

-- The sender stops after an error response, which keeps the state space small. The
-- operations in flight must still complete and give every slot back.
procedure error_taken();
begin
  errors_left := errors_left - 1;
  draining := true;
end;

function answer(r: response_t; landed: boolean): boolean;
begin
  return r = 0 | errors_left > 0 & (r = 1 | r = 2 & landed);
end;

ruleset e: entry_t; k: seg_t; r: response_t do
  rule "segment write answered"
    !empty(seg_bus[e][k]) & seg_bus[e][k].kind = SEG_WRITE & answer(r, false)
  ==>
  var m: msg_r;
  begin
    m := seg_bus[e][k];
    undefine seg_bus[e][k];
    if r != 0 then
      error_taken();
    endif;
    if r = 0 then
      data[m.slot].kind := STAGED;
      data[m.slot].owner := e;
    endif;

    if tracker[e].state != WAIT | tracker[e].op != EVICT then
      error "unexpected segment write response";
    endif;
    if tracker[e].seg[k].phase != WRITING then
      error "unexpected segment write response";
    endif;
    if r = 0 then
      tracker[e].seg[k].phase := WRITTEN;
    else
      tracker[e].seg[k].phase := FAILED;
      if tracker[e].status = OK then
        tracker[e].status := WRITE_ERROR;
      endif;
    endif;
  end;

  rule "segment read answered"
    !empty(seg_bus[e][k]) & seg_bus[e][k].kind = SEG_READ & answer(r, false)
  ==>
  var m: msg_r;
  begin
    m := seg_bus[e][k];
    undefine seg_bus[e][k];
    if r != 0 then
      error_taken();
    endif;

    if tracker[e].state != READ_SLOTS then
      error "unexpected segment read data";
    endif;
    if tracker[e].seg[k].phase != READING then
      error "unexpected segment read data";
    endif;
    if r = 0 then
      tracker[e].seg[k].phase := READ;
      tracker[e].seg[k].good := !isundefined(data[m.slot].kind);
      if tracker[e].seg[k].good then
        tracker[e].seg[k].good := data[m.slot].kind = CURRENT & data[m.slot].tag = tracker[e].tag;
      endif;
      if k < SEGMENTS - 1 then
        read_segment(e, k + 1);
      else
        finish(e, OK);
      endif;
    else
      tracker[e].seg[k].phase := FAILED;
      finish(e, READ_ERROR);
    endif;
  end;
end;

ruleset e: entry_t; r: response_t do
  rule "map read answered"
    !empty(map_bus[e]) & map_bus[e].kind = MAP_READ & answer(r, false)
  ==>
  var m: msg_r;
  var t: tag_t;
  begin
    m := map_bus[e];
    undefine map_bus[e];
    if r != 0 then
      error_taken();
    endif;
    if tracker[e].state != READ_ENTRY then
      error "unexpected map read response";
    endif;
    t := tracker[e].tag;

    if r != 0 then
      if tracker[e].op = EVICT then
        tracker[e].state := WAIT;
        tracker[e].status := READ_ERROR;
      else
        finish(e, READ_ERROR);
        release(e);
      endif;

    elsif tracker[e].op = EVICT then
      tracker[e].old := map_table[t];
      tracker[e].state := WRITE_ENTRY;
      map_bus[e].kind := MAP_WRITE;
      map_bus[e].tag := t;
      map_bus[e].map.present := true;
      for k: seg_t do
        map_bus[e].map.slot[k] := tracker[e].seg[k].slot;
      endfor;

    elsif !map_table[t].present then
      finish(e, NOT_PRESENT);
      release(e);

    elsif tracker[e].op = FAULT then
      tracker[e].old := map_table[t];
      tracker[e].state := READ_SLOTS;
      read_segment(e, 0);

    else
      tracker[e].old := map_table[t];
      tracker[e].state := WRITE_ENTRY;
      map_bus[e].kind := MAP_WRITE;
      map_bus[e].tag := t;
      map_bus[e].map.present := false;
    endif;
  end;

  rule "map write answered"
    !empty(map_bus[e]) & map_bus[e].kind = MAP_WRITE & answer(r, true)
  ==>
  var m: msg_r;
  var t: tag_t;
  begin
    m := map_bus[e];
    undefine map_bus[e];
    if r != 0 then
      error_taken();
    endif;
    if r != 1 then
      map_table[m.tag] := m.map;
    endif;
    if tracker[e].state != WRITE_ENTRY then
      error "unexpected map write response";
    endif;
    t := tracker[e].tag;

    if r = 0 then
      retire(t, e, tracker[e].op = EVICT);
      spec[t] := tracker[e].op = EVICT ? PRESENT : ABSENT;
      undefine tracker[e].seg;
      tracker[e].state := FREE_SLOTS;
      for k: seg_t do
        tracker[e].pending[k] := tracker[e].old.present;
      endfor;
    else
      -- After a failed write the entry is undefined, so the slots that it may still name stay where they are.
      retire(t, e, false);
      spec[t] := UNKNOWN;
      for k: seg_t do
        if tracker[e].old.present then
          mark_lost(tracker[e].old.slot[k]);
        endif;
        if tracker[e].op = EVICT then
          mark_lost(tracker[e].seg[k].slot);
        endif;
      endfor;
      finish(e, WRITE_ERROR);
      release(e);
    endif;
  end;
end;

ruleset c: class_t; r: response_t do
  rule "fill answered"
    !empty(stack_bus[c]) & stack_bus[c].kind = FILL & answer(r, false)
  ==>
  var m: msg_r;
  begin
    m := stack_bus[c];
    undefine stack_bus[c];
    if r != 0 then
      error_taken();
    endif;
    if alloc[c].xfer != XFER_FILL then
      error "unexpected fill data";
    endif;
    alloc[c].xfer := XFER_NONE;
    if r = 0 then
      assert alloc[c].count < CACHE "fill data found no room";
      alloc[c].cache[alloc[c].count] := stack[c][m.addr];
      alloc[c].count := alloc[c].count + 1;
      alloc[c].depth := alloc[c].depth - 1;
      undefine stack[c][m.addr];
    else
      alloc[c].fill_error := true;
    endif;
  end;

  rule "spill answered"
    !empty(stack_bus[c]) & stack_bus[c].kind = SPILL & answer(r, false)
  ==>
  var m: msg_r;
  begin
    m := stack_bus[c];
    undefine stack_bus[c];
    if r != 0 then
      error_taken();
    endif;
    if r = 0 then
      stack[c][m.addr] := m.slot;
    endif;
    if alloc[c].xfer != XFER_SPILL then
      error "unexpected spill response";
    endif;
    alloc[c].xfer := XFER_NONE;
    if r = 0 then
      alloc[c].depth := alloc[c].depth + 1;
    else
      lost[m.slot] := true;
    endif;
    undefine alloc[c].spill;
  end;
end;


-- Tracker

ruleset e: entry_t; k: seg_t do
  rule "failed EVICT returns a granted slot"
    tracker[e].state = WAIT & tracker[e].op = EVICT & tracker[e].status != OK
    & (tracker[e].seg[k].phase = WRITTEN | tracker[e].seg[k].phase = FAILED)
    & room(class_of(tracker[e].seg[k].slot))
  ==>
  begin
    push(tracker[e].seg[k].slot);
    tracker[e].seg[k].phase := RETURNED;
    undefine tracker[e].seg[k].slot;
  end;

  rule "old slot returned"
    tracker[e].state = FREE_SLOTS & tracker[e].pending[k]
    & room(class_of(tracker[e].old.slot[k]))
  ==>
  begin
    push(tracker[e].old.slot[k]);
    tracker[e].pending[k] := false;
    undefine tracker[e].old.slot[k];
  end;
end;

ruleset e: entry_t do
  rule "operation starts"
    tracker[e].state = WAIT & !waiting(e)
    & (tracker[e].op != EVICT
       | tracker[e].asked = SEGMENTS
         & forall k: seg_t do
             tracker[e].seg[k].phase = REFUSED | tracker[e].seg[k].phase = RETURNED
             | tracker[e].seg[k].phase = WRITTEN & tracker[e].status = OK
           endforall)
  ==>
  begin
    if tracker[e].status != OK then
      finish(e, tracker[e].status);
      if tracker[e].state = IDLE then release(e); endif;
    else
      tracker[e].state := READ_ENTRY;
      assert empty(map_bus[e]) "map read issued on a busy channel";
      map_bus[e].kind := MAP_READ;
      map_bus[e].tag := tracker[e].tag;
    endif;
  end;

  rule "slots returned"
    tracker[e].state = FREE_SLOTS
    & forall k: seg_t do !tracker[e].pending[k] endforall
  ==>
  begin
    finish(e, OK);
    release(e);
  end;
end;


-- Properties

-- At rest every slot has exactly one owner, and at any time at most one.
invariant "ownership"
  owners_ok(quiet());

invariant "the wait mask names only older operations on the tag"
  forall e: entry_t do forall f: entry_t do
    tracker[e].wait[f] -> older[e][f] & tracker[f].tag = tracker[e].tag & ordering(f)
  endforall endforall;
