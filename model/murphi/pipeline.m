-- Tracker and allocation pipeline of quartzsite-cpe, cycle by cycle

const
  OPEN: 2;                  -- tracker slots of lane 0; lane 1 has one
  TAGS: 2;                  -- lane l sends on tag l
  SLOT_COUNT: 3;
  CACHE: 2;
  LATENCY: 7;               -- lane request register to lane grant register
  DRAIN_LIMIT: 40;          -- cycles from the sender's stop to rest

  -- switches for the broken variants
  WAKE_MASK: true;          -- a new wait vector drops entries that finish in the same cycle
  POP_STALL: true;          -- a class whose head is being popped is not arbitrated

type
  lane_t: 0..1;
  entry_t: 0..OPEN;
  tag_t: 0..TAGS-1;
  slot_t: 0..SLOT_COUNT-1;
  count_t: 0..SLOT_COUNT;
  cache_t: 0..CACHE;
  age_t: 0..15;
  fifo_t: 0..OPEN;

  op_t: enum { EVICT, FAULT, DISCARD };
  status_t: enum { OK, NOT_PRESENT, EXHAUSTED };
  -- MAP_ACCESS stands for READ_ENTRY and WRITE_ENTRY, taken here as one memory step
  state_t: enum { IDLE, PENDING, WAIT, MAP_ACCESS, READ_SLOTS, FREE_SLOTS, DONE, DELIVER };
  segment_t: enum { NONE, GRANTED, WRITTEN, REFUSED };
  xfer_t: enum { XFER_NONE, XFER_FILL, XFER_SPILL };
  spec_t: enum { ABSENT, PRESENT };
  bytes_t: enum { STAGED, CURRENT, STALE };

  header_r: record
    valid: boolean;
    entry: entry_t;
    op: op_t;
    tag: tag_t;
  end;

  -- allocation request or answer on its way; age and uncontended are checker fields
  request_r: record
    valid: boolean;
    lane: lane_t;
    entry: entry_t;
    grant: boolean;
    slot: slot_t;
    age: age_t;
    uncontended: boolean;
  end;

  response_r: record
    valid: boolean;
    entry: entry_t;
  end;

  entry_r: record
    state: state_t;
    op: op_t;
    tag: tag_t;
    status: status_t;
    segment: segment_t;
    slot: slot_t;
    old: slot_t;
    good: boolean;
    busy: boolean;
    wait: array [entry_t] of boolean;
  end;

  sent_r: record
    open: boolean;
    asked: boolean;
  end;

  map_r: record
    present: boolean;
    slot: slot_t;
  end;

  bytes_r: record
    kind: bytes_t;
    owner: entry_t;
    tag: tag_t;
  end;

  head_r: record
    valid: boolean;
    slot: slot_t;
  end;

var
  -- lane side
  sent: array [entry_t] of sent_r;
  hdr_out: array [lane_t] of header_r;
  req: array [lane_t] of request_r;
  req_out: array [lane_t] of request_r;
  gnt_in: array [lane_t] of request_r;
  rsp_in: array [lane_t] of response_r;
  asking: array [lane_t] of boolean;

  -- top: header path and tracker
  hdr_in: array [lane_t] of header_r;
  fifo: array [lane_t] of array [0..OPEN-1] of entry_t;
  fifo_count: array [lane_t] of fifo_t;
  batch: array [lane_t] of boolean;
  tracker: array [entry_t] of entry_r;
  rsp_out: array [lane_t] of response_r;

  -- top: allocation path
  req_in: array [lane_t] of request_r;
  arb: request_r;
  pop: request_r;
  grant: request_r;
  gnt_out: array [lane_t] of request_r;
  priority: lane_t;

  -- top: the class's slots
  head: head_r;
  refill: head_r;
  cache: array [0..CACHE-1] of slot_t;
  count: cache_t;
  bump: count_t;
  depth: count_t;
  xfer: xfer_t;
  spill: slot_t;

  -- memory
  map_table: array [tag_t] of map_r;
  data: array [slot_t] of bytes_r;
  stack: array [0..SLOT_COUNT-1] of slot_t;

  -- inputs for the next clock edge, set by the environment
  in_hdr: array [lane_t] of header_r;
  in_req: array [lane_t] of request_r;
  in_mem: array [entry_t] of boolean;
  in_xfer: boolean;
  in_page: array [entry_t] of boolean;

  -- checker state
  older: array [entry_t] of array [entry_t] of boolean;
  spec: array [tag_t] of spec_t;
  draining: boolean;
  drain_cycles: 0..DRAIN_LIMIT;


-- Helpers

function lane_of(e: entry_t): lane_t;
begin
  return e < OPEN ? 0 : 1;
end;

function ordering(e: entry_t): boolean;
begin
  return tracker[e].state = WAIT | tracker[e].state = MAP_ACCESS | tracker[e].state = READ_SLOTS
         | tracker[e].state = FREE_SLOTS;
end;

function busy(e: entry_t): boolean;
begin
  return (tracker[e].state = WAIT | tracker[e].state = MAP_ACCESS | tracker[e].state = READ_SLOTS)
         & tracker[e].busy;
end;

function free_count(): 0..4 * SLOT_COUNT;
begin
  return (head.valid ? 1 : 0) + (refill.valid ? 1 : 0) + count + (SLOT_COUNT - bump) + depth
         + (xfer = XFER_SPILL ? 1 : 0);
end;

function quiet(): boolean;
begin
  for e: entry_t do
    if tracker[e].state != IDLE | sent[e].open then return false; endif;
  endfor;
  for l: lane_t do
    if hdr_out[l].valid | hdr_in[l].valid | req[l].valid | req_out[l].valid | req_in[l].valid
       | gnt_out[l].valid | gnt_in[l].valid | rsp_out[l].valid | rsp_in[l].valid | asking[l] then
      return false;
    endif;
  endfor;
  return !arb.valid & !pop.valid & !grant.valid & xfer = XFER_NONE;
end;

-- Every slot is in exactly one place: bump range, head register, refill read, cache,
-- free stack, spill, pop or grant register, an EVICT's descriptor, an entry that returns
-- it, or the map.
function owners_ok(): boolean;
var n: array [slot_t] of 0..16;
begin
  for s: slot_t do
    n[s] := s >= bump ? 1 : 0;
  endfor;
  if head.valid then n[head.slot] := n[head.slot] + 1; endif;
  if refill.valid then n[refill.slot] := n[refill.slot] + 1; endif;
  for i: 0..CACHE-1 do
    if i < count then n[cache[i]] := n[cache[i]] + 1; endif;
  endfor;
  for i: 0..SLOT_COUNT-1 do
    if i < depth then n[stack[i]] := n[stack[i]] + 1; endif;
  endfor;
  if xfer = XFER_SPILL then n[spill] := n[spill] + 1; endif;
  if pop.valid & pop.grant then n[pop.slot] := n[pop.slot] + 1; endif;
  if grant.valid & grant.grant then n[grant.slot] := n[grant.slot] + 1; endif;
  for e: entry_t do
    if (tracker[e].state = WAIT | tracker[e].state = MAP_ACCESS) & tracker[e].op = EVICT then
      if tracker[e].segment = GRANTED | tracker[e].segment = WRITTEN then
        n[tracker[e].slot] := n[tracker[e].slot] + 1;
      endif;
    endif;
    if tracker[e].state = FREE_SLOTS then
      n[tracker[e].old] := n[tracker[e].old] + 1;
    endif;
  endfor;
  for t: tag_t do
    if map_table[t].present then n[map_table[t].slot] := n[map_table[t].slot] + 1; endif;
  endfor;
  for s: slot_t do
    if n[s] != 1 then return false; endif;
  endfor;
  return true;
end;

-- The map entry of tag t changed: its old page is stale, and the bytes that entry e
-- staged become the current page when e wrote the entry.
procedure retire(t: tag_t; e: entry_t; stored: boolean);
begin
  for s: slot_t do
    if !isundefined(data[s].kind) then
      if data[s].kind = CURRENT & data[s].tag = t then
        undefine data[s];
        data[s].kind := STALE;
      elsif data[s].kind = STAGED & data[s].owner = e then
        undefine data[s];
        data[s].kind := stored ? CURRENT : STALE;
        if stored then data[s].tag := t; endif;
      endif;
    endif;
  endfor;
end;

-- Checks at the end of an operation for ordering
procedure check_finish(e: entry_t; status: status_t);
var t: tag_t;
begin
  t := tracker[e].tag;
  for f: entry_t do
    if older[e][f] & tracker[f].state != IDLE then
      if tracker[f].tag = t then
        assert !ordering(f) "order: completion overtook an older operation on its tag";
      endif;
    endif;
  endfor;
  if tracker[e].op = FAULT then
    if status = OK then
      assert spec[t] = PRESENT "data: page returned for a tag that is not present";
      assert tracker[e].good "data: FAULT returned other bytes than the latest EVICT";
    else
      assert spec[t] = ABSENT "data: NOT_PRESENT for a page that is present";
    endif;
  endif;
end;

procedure clear_request(var r: request_r);
begin
  undefine r;
  r.valid := false;
end;


startstate
begin
  undefine sent;
  undefine tracker;
  for e: entry_t do
    sent[e].open := false;
    tracker[e].state := IDLE;
    for f: entry_t do
      tracker[e].wait[f] := false;
      older[e][f] := false;
    endfor;
    in_mem[e] := false;
    in_page[e] := false;
  endfor;
  for l: lane_t do
    undefine hdr_out[l];
    hdr_out[l].valid := false;
    undefine hdr_in[l];
    hdr_in[l].valid := false;
    undefine in_hdr[l];
    in_hdr[l].valid := false;
    clear_request(req[l]);
    clear_request(req_out[l]);
    clear_request(req_in[l]);
    clear_request(gnt_out[l]);
    clear_request(gnt_in[l]);
    undefine rsp_out[l];
    rsp_out[l].valid := false;
    undefine rsp_in[l];
    rsp_in[l].valid := false;
    asking[l] := false;
    clear_request(in_req[l]);
    undefine fifo[l];
    fifo_count[l] := 0;
    batch[l] := false;
  endfor;
  clear_request(arb);
  clear_request(pop);
  clear_request(grant);
  priority := 0;

  undefine head;
  head.valid := false;
  undefine refill;
  refill.valid := false;
  undefine cache;
  count := 0;
  bump := 0;
  depth := 0;
  xfer := XFER_NONE;
  undefine spill;
  in_xfer := false;

  for t: tag_t do
    undefine map_table[t];
    map_table[t].present := false;
    spec[t] := ABSENT;
  endfor;
  undefine data;
  undefine stack;
  draining := false;
  drain_cycles := 0;
end;


-- Environment: the sender, the lane's packer and the memory. Lane 0 sends any operation
-- on tag 0, and lane 1 sends EVICTs on tag 1 to compete for slots and cycles. The choices
-- for a cycle are parameters of the clock rule.

function can_send(l: lane_t): boolean;
begin
  return !hdr_out[l].valid & exists e: entry_t do lane_of(e) = l & !sent[e].open endexists;
end;

-- The packer asks for a slot once the page's segment is packed, hundreds of cycles after
-- the header, so the header has been compared by then. One request is open per lane.
function next_ask(e: entry_t): boolean;
begin
  if !sent[e].open | sent[e].asked | asking[lane_of(e)] then
    return false;
  endif;
  if tracker[e].state != WAIT then return false; endif;
  for f: entry_t do
    if older[e][f] & lane_of(f) = lane_of(e) & sent[f].open & !sent[f].asked then
      return false;
    endif;
  endfor;
  return true;
end;

function can_ask(l: lane_t): boolean;
begin
  return exists e: entry_t do lane_of(e) = l & next_ask(e) endexists;
end;

function operation(h: 1..3): op_t;
begin
  if h = 1 then return EVICT; endif;
  if h = 2 then return FAULT; endif;
  return DISCARD;
end;

procedure send(l: lane_t; o: op_t);
var found: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & lane_of(e) = l & !sent[e].open then
      found := true;
      sent[e].open := true;
      sent[e].asked := o != EVICT;
      in_hdr[l].valid := true;
      in_hdr[l].entry := e;
      in_hdr[l].op := o;
      in_hdr[l].tag := l;
    endif;
  endfor;
end;

procedure ask(l: lane_t);
var found: boolean;
begin
  found := false;
  for e: entry_t do
    if !found & lane_of(e) = l & next_ask(e) then
      found := true;
      in_req[l].valid := true;
      in_req[l].lane := l;
      in_req[l].entry := e;
      in_req[l].age := 0;
      in_req[l].uncontended := true;
      sent[e].asked := true;
    endif;
  endfor;
end;

-- Progress is checked by letting the sender stop at any point. From then on the memory
-- answers at once, and the engine must come to rest within DRAIN_LIMIT cycles.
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


-- The clock edge. Every register takes its next value from the values before the edge.

-- h0: header sent by lane 0 (0 none, else the operation); h1: EVICT sent by lane 1;
-- ask0, ask1: the lane asks for a slot; hold: the memory holds back its answers, else
-- every access in flight is answered and every page in delivery ends.
ruleset h0: 0..3; h1: boolean; ask0: boolean; ask1: boolean; hold: boolean do
rule "clock"
  !(draining & quiet())
  & (h0 = 0 | !draining & can_send(0))
  & (!h1 | !draining & can_send(1))
  & (!ask0 | !draining & can_ask(0))
  & (!ask1 | !draining & can_ask(1))
  & (!hold | !draining)
==>
var o_tracker: array [entry_t] of entry_r;
var o_hdr_out: array [lane_t] of header_r;
var o_hdr_in: array [lane_t] of header_r;
var o_req: array [lane_t] of request_r;
var o_req_out: array [lane_t] of request_r;
var o_req_in: array [lane_t] of request_r;
var o_gnt_out: array [lane_t] of request_r;
var o_rsp_out: array [lane_t] of response_r;
var o_arb: request_r;
var o_pop: request_r;
var o_grant: request_r;
var o_head: head_r;
var o_refill: head_r;
var o_count: cache_t;
var o_fifo_count: array [lane_t] of fifo_t;
var o_free: 0..4 * SLOT_COUNT;
var wake: array [entry_t] of boolean;
var compared: boolean;
var new_entry: entry_t;
var winner: lane_t;
var eligible: array [lane_t] of boolean;
var set: array [lane_t] of boolean;
var port: boolean;
var returned: boolean;
var found: boolean;
var t: tag_t;
var e: entry_t;
begin
  if draining then
    assert drain_cycles < DRAIN_LIMIT "progress: the engine did not come to rest after the sender stopped";
    drain_cycles := drain_cycles + 1;
    for l: lane_t do
      if can_ask(l) then ask(l); endif;
    endfor;
  endif;
  if draining | !hold then
    for f: entry_t do
      in_mem[f] := busy(f);
      in_page[f] := tracker[f].state = DELIVER;
    endfor;
    in_xfer := xfer != XFER_NONE;
  endif;
  if !draining then
    if h0 != 0 then send(0, operation(h0)); endif;
    if h1 then send(1, EVICT); endif;
    if ask0 then ask(0); endif;
    if ask1 then ask(1); endif;
  endif;

  o_tracker := tracker;
  o_hdr_out := hdr_out;
  o_hdr_in := hdr_in;
  o_req := req;
  o_req_out := req_out;
  o_req_in := req_in;
  o_gnt_out := gnt_out;
  o_rsp_out := rsp_out;
  o_arb := arb;
  o_pop := pop;
  o_grant := grant;
  o_head := head;
  o_refill := refill;
  o_count := count;
  o_fifo_count := fifo_count;
  o_free := free_count();
  for f: entry_t do
    wake[f] := false;
  endfor;

  -- Lane registers
  for l: lane_t do
    hdr_out[l] := in_hdr[l];
    undefine in_hdr[l];
    in_hdr[l].valid := false;

    req[l] := in_req[l];
    if in_req[l].valid then
      asking[l] := true;
    endif;
    clear_request(in_req[l]);

    req_out[l] := o_req[l];
    if o_req[l].valid then
      req_out[l].age := o_req[l].age + 1;
    endif;

    gnt_in[l] := o_gnt_out[l];
    if o_gnt_out[l].valid then
      if o_gnt_out[l].uncontended then
        gnt_in[l].age := o_gnt_out[l].age + 1;
        assert gnt_in[l].age = LATENCY "latency: an uncontended allocation took other than seven cycles";
      endif;
      asking[l] := false;
    endif;

    rsp_in[l] := o_rsp_out[l];
    if o_rsp_out[l].valid then
      undefine sent[o_rsp_out[l].entry];
      sent[o_rsp_out[l].entry].open := false;
    endif;
  endfor;

  -- Top input registers. A header goes into its tracker slot and the lane's compare queue.
  for l: lane_t do
    hdr_in[l] := o_hdr_out[l];
    if o_hdr_in[l].valid then
      e := o_hdr_in[l].entry;
      assert o_tracker[e].state = IDLE "header for a tracker slot that is in use";
      tracker[e].state := PENDING;
      tracker[e].op := o_hdr_in[l].op;
      tracker[e].tag := o_hdr_in[l].tag;
      fifo[l][fifo_count[l]] := e;
      fifo_count[l] := fifo_count[l] + 1;
    endif;
  endfor;

  -- Tracker entries
  for f: entry_t do
    switch o_tracker[f].state
    case WAIT:
      if o_tracker[f].op = EVICT & o_tracker[f].segment = GRANTED & in_mem[f] then
        tracker[f].segment := WRITTEN;
        tracker[f].busy := false;
      endif;
      if !exists g: entry_t do o_tracker[f].wait[g] endexists then
        if o_tracker[f].op != EVICT | o_tracker[f].segment = WRITTEN then
          tracker[f].state := MAP_ACCESS;
          tracker[f].busy := true;
        elsif o_tracker[f].segment = REFUSED then
          check_finish(f, EXHAUSTED);
          wake[f] := true;
          tracker[f].state := DONE;
          tracker[f].status := EXHAUSTED;
        endif;
      endif;

    case MAP_ACCESS:
      if in_mem[f] then
        tracker[f].busy := false;
        t := o_tracker[f].tag;
        if o_tracker[f].op = EVICT then
          if map_table[t].present then
            tracker[f].old := map_table[t].slot;
          endif;
          map_table[t].present := true;
          map_table[t].slot := o_tracker[f].slot;
          retire(t, f, true);
          spec[t] := PRESENT;
          undefine tracker[f].slot;
          undefine tracker[f].segment;
        elsif map_table[t].present then
          tracker[f].old := map_table[t].slot;
          if o_tracker[f].op = DISCARD then
            undefine map_table[t];
            map_table[t].present := false;
            retire(t, f, false);
            spec[t] := ABSENT;
          endif;
        endif;

        if map_table[t].present & o_tracker[f].op = FAULT then
          tracker[f].state := READ_SLOTS;
          tracker[f].busy := true;
        elsif !isundefined(tracker[f].old) then
          tracker[f].state := FREE_SLOTS;
        else
          check_finish(f, o_tracker[f].op = EVICT ? OK : NOT_PRESENT);
          wake[f] := true;
          tracker[f].state := DONE;
          tracker[f].status := o_tracker[f].op = EVICT ? OK : NOT_PRESENT;
        endif;
      endif;

    case READ_SLOTS:
      if in_mem[f] then
        tracker[f].busy := false;
        tracker[f].good := !isundefined(data[o_tracker[f].old].kind);
        if tracker[f].good then
          tracker[f].good := data[o_tracker[f].old].kind = CURRENT
                             & data[o_tracker[f].old].tag = o_tracker[f].tag;
        endif;
        check_finish(f, OK);
        wake[f] := true;
        tracker[f].state := DELIVER;
        undefine tracker[f].old;
        undefine tracker[f].good;
      endif;

    case DELIVER:
      if in_page[f] then
        undefine tracker[f];
        tracker[f].state := IDLE;
        for g: entry_t do
          tracker[f].wait[g] := false;
        endfor;
        undefine sent[f];
        sent[f].open := false;
      endif;
    else
    endswitch;
  endfor;

  -- Completions: one response per lane and cycle, lowest slot first
  for l: lane_t do
    undefine rsp_out[l];
    rsp_out[l].valid := false;
    found := false;
    for f: entry_t do
      if !found & lane_of(f) = l & o_tracker[f].state = DONE then
        found := true;
        rsp_out[l].valid := true;
        rsp_out[l].entry := f;
        undefine tracker[f];
        tracker[f].state := IDLE;
        for g: entry_t do
          tracker[f].wait[g] := false;
        endfor;
      endif;
    endfor;
  endfor;

  -- Cache port: fill data first, then the head refill read, then one returned slot, then a spill read
  port := false;
  returned := false;
  if in_xfer & xfer = XFER_FILL then
    assert count < CACHE "fill data found no room";
    depth := depth - 1;
    cache[count] := stack[depth];
    undefine stack[depth];
    count := count + 1;
    xfer := XFER_NONE;
    in_xfer := false;
    port := true;
  endif;

  if o_refill.valid then
    head := o_refill;
    undefine refill;
    refill.valid := false;
  endif;
  if !o_head.valid & !o_refill.valid then
    if o_count > 0 & !port then
      count := count - 1;
      refill.valid := true;
      refill.slot := cache[count];
      undefine cache[count];
      port := true;
    elsif o_count = 0 & bump < SLOT_COUNT then
      head.valid := true;
      head.slot := bump;
      bump := bump + 1;
    endif;
  endif;

  for f: entry_t do
    if !port & !returned & o_tracker[f].state = FREE_SLOTS
       & count + (xfer = XFER_FILL ? 1 : 0) < CACHE then
      cache[count] := o_tracker[f].old;
      count := count + 1;
      port := true;
      returned := true;
      check_finish(f, OK);
      wake[f] := true;
      tracker[f].state := DONE;
      tracker[f].status := OK;
      undefine tracker[f].old;
    endif;
  endfor;

  if !port & xfer = XFER_NONE & count = CACHE then
    count := count - 1;
    spill := cache[count];
    undefine cache[count];
    xfer := XFER_SPILL;
    port := true;
  elsif in_xfer & xfer = XFER_SPILL then
    stack[depth] := spill;
    depth := depth + 1;
    undefine spill;
    xfer := XFER_NONE;
    in_xfer := false;
  elsif xfer = XFER_NONE & count = 0 & depth > 0 then
    xfer := XFER_FILL;
  endif;

  -- Allocation: top output, grant register, pop of the head slot
  for l: lane_t do
    clear_request(gnt_out[l]);
  endfor;
  if o_grant.valid then
    gnt_out[o_grant.lane] := o_grant;
    if o_grant.uncontended then gnt_out[o_grant.lane].age := o_grant.age + 1; endif;
    e := o_grant.entry;
    if o_grant.grant then
      tracker[e].segment := GRANTED;
      tracker[e].slot := o_grant.slot;
      tracker[e].busy := true;
      data[o_grant.slot].kind := STAGED;
      data[o_grant.slot].owner := e;
    else
      tracker[e].segment := REFUSED;
    endif;
  endif;

  grant := o_pop;
  if o_pop.valid then
    if o_pop.uncontended then grant.age := o_pop.age + 1; endif;
  endif;

  pop := o_arb;
  if o_arb.valid then
    if o_arb.uncontended then pop.age := o_arb.age + 1; endif;
    if o_arb.grant then
      assert o_head.valid "pop of an empty head register";
      pop.slot := o_head.slot;
      head.valid := false;
      undefine head.slot;
    endif;
  endif;

  -- Arbitration over the lanes' top input registers, round robin
  for l: lane_t do
    eligible[l] := false;
    if o_req_in[l].valid then
      if o_free = 0 then
        eligible[l] := true;
      elsif o_head.valid & !(POP_STALL & o_arb.valid & o_arb.grant) then
        eligible[l] := true;
      endif;
    endif;
  endfor;
  for l: lane_t do
    req_in[l] := o_req_in[l];
    if o_req_in[l].valid & o_req_in[l].uncontended then
      -- Uncontended: in its first cycle at the arbiter no other lane requests, no pop is
      -- under way and the head register holds a slot.
      if o_req_in[l].age = 2 then
        req_in[l].uncontended := !o_req_in[1 - l].valid & o_head.valid & !(o_arb.valid & o_arb.grant);
      endif;
      if req_in[l].uncontended then
        req_in[l].age := o_req_in[l].age < 15 ? o_req_in[l].age + 1 : 15;
      else
        undefine req_in[l].age;
      endif;
    endif;
  endfor;
  clear_request(arb);
  if eligible[priority] | eligible[1 - priority] then
    winner := eligible[priority] ? priority : 1 - priority;
    arb := req_in[winner];
    arb.grant := o_free != 0;
    clear_request(req_in[winner]);
    priority := 1 - winner;
  endif;
  for l: lane_t do
    if o_req_out[l].valid then
      assert !req_in[l].valid "allocation request overran the top input register";
      req_in[l] := o_req_out[l];
      req_in[l].age := o_req_out[l].age + 1;
    endif;
  endfor;

  -- Header compare: one header per cycle, lanes served in batches in lane order
  compared := false;
  for l: lane_t do
    set[l] := batch[l];
  endfor;
  if !batch[0] & !batch[1] then
    for l: lane_t do
      set[l] := o_fifo_count[l] > 0;
    endfor;
  endif;
  for l: lane_t do
    batch[l] := set[l];
  endfor;
  if set[0] | set[1] then
    winner := set[0] ? 0 : 1;
    batch[winner] := false;
    new_entry := fifo[winner][0];
    compared := true;
    for i: 0..OPEN-2 do
      if i + 1 < fifo_count[winner] then
        fifo[winner][i] := fifo[winner][i + 1];
      endif;
    endfor;
    undefine fifo[winner][fifo_count[winner] - 1];
    fifo_count[winner] := fifo_count[winner] - 1;
  endif;

  -- Wake: every wait vector drops the entries that finished in this cycle
  for f: entry_t do
    for g: entry_t do
      if wake[g] then
        tracker[f].wait[g] := false;
      endif;
    endfor;
  endfor;

  if compared then
    t := tracker[new_entry].tag;
    tracker[new_entry].state := WAIT;
    tracker[new_entry].busy := false;
    if tracker[new_entry].op = EVICT then
      tracker[new_entry].segment := NONE;
    endif;
    for f: entry_t do
      tracker[new_entry].wait[f] := f != new_entry & (o_tracker[f].state = WAIT
        | o_tracker[f].state = MAP_ACCESS | o_tracker[f].state = READ_SLOTS | o_tracker[f].state = FREE_SLOTS)
        & o_tracker[f].tag = t & !(WAKE_MASK & wake[f]);
      older[new_entry][f] := f != new_entry & o_tracker[f].state != IDLE & o_tracker[f].state != PENDING
        & (lane_of(f) = lane_of(new_entry) | o_tracker[f].tag = t);
      older[f][new_entry] := false;
    endfor;
  endif;

  for f: entry_t do
    if tracker[f].state = IDLE then
      for g: entry_t do
        older[f][g] := false;
        older[g][f] := false;
      endfor;
    endif;
    in_mem[f] := false;
    in_page[f] := false;
  endfor;
  in_xfer := false;
end;
end;


-- Properties

invariant "ownership: every slot has exactly one owner"
  owners_ok();
