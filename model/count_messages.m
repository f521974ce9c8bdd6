const
  PARTS: 2;
  INDICES: 2;
  MAX_COPIES: 2;
  MAX_AMOUNT: 2;
  POINTERS: 3;
  GRANT_DEPTH: 1;
  COPY_DEPTH: 1;
  DEC_DEPTH: 1;
  SET_DEPTH: 1;
  OP_DEPTH: 1;
  FREE_DEPTH: 1;
  TOP_FREE_DEPTH: 1;

type
  part_t: 0..PARTS-1;
  index_t: 0..INDICES-1;
  pointer_t: 0..POINTERS-1;
  copies_t: 0..MAX_COPIES;
  amount_t: 1..MAX_AMOUNT;
  count_t: -MAX_COPIES..MAX_COPIES;

  handle_t: record
    home: part_t;
    index: index_t;
  end;

  op_kind_t: enum { OP_SET, OP_DEC };

  -- operation on co_, as the home sees it
  op_t: record
    kind: op_kind_t;
    index: index_t;
    amount: amount_t;
    pointer: pointer_t;
  end;

  -- decrement or SET waiting at the top
  request_t: record
    kind: op_kind_t;
    handle: handle_t;
    amount: amount_t;
    pointer: pointer_t;
  end;

  copy_t: record
    handle: handle_t;
    pointer: pointer_t;
    discard: boolean;
  end;

  entry_t: record
    count: count_t;
    set: boolean;
    pointer: pointer_t;
  end;

  home_t: record
    cleared: boolean;
    free_list: array [index_t] of boolean;
    table: array [index_t] of entry_t;
    grant_credits: 0..GRANT_DEPTH;
    ops: array [0..OP_DEPTH-1] of op_t;
    op_count: 0..OP_DEPTH;
    frees: array [0..FREE_DEPTH-1] of pointer_t;
    free_count: 0..FREE_DEPTH;
    free_credits: 0..TOP_FREE_DEPTH;
  end;

  pipe_t: record
    copies: array [0..COPY_DEPTH-1] of copy_t;
    copy_count: 0..COPY_DEPTH;
    dec_credits: 0..DEC_DEPTH;
  end;

  sequencer_t: record
    busy: boolean;
    handle: handle_t;
    pointer: pointer_t;
    copies: copies_t;
  end;

  -- checking state, no hardware behind it
  handle_ghost_t: record
    copies: copies_t;
    in_flight: copies_t;
    applied: copies_t;
  end;

var
  home: array [part_t] of home_t;
  pipe: array [part_t] of pipe_t;
  sequencer: sequencer_t;
  grants: array [part_t] of array [0..GRANT_DEPTH-1] of index_t;
  grant_count: array [part_t] of 0..GRANT_DEPTH;
  op_credits: array [part_t] of 0..OP_DEPTH;
  copy_credits: array [part_t] of 0..COPY_DEPTH;
  decs: array [part_t] of array [0..DEC_DEPTH-1] of request_t;
  dec_count: array [part_t] of 0..DEC_DEPTH;
  sets: array [0..SET_DEPTH-1] of request_t;
  set_count: 0..SET_DEPTH;
  top_frees: array [part_t] of array [0..TOP_FREE_DEPTH-1] of pointer_t;
  top_free_count: array [part_t] of 0..TOP_FREE_DEPTH;
  allocated: array [pointer_t] of boolean;
  unconsumed: array [pointer_t] of copies_t;
  ghost: array [part_t] of array [index_t] of handle_ghost_t;
  ingress_stopped: boolean;

-- queue helpers

procedure push_op(h: part_t; op: op_t);
begin
  assert home[h].op_count < OP_DEPTH "co_ input buffer overflow";
  home[h].ops[home[h].op_count] := op;
  home[h].op_count := home[h].op_count + 1;
end;

procedure pop_op(h: part_t);
begin
  for i := 0 to OP_DEPTH-1 do
    if i + 1 < home[h].op_count then
      home[h].ops[i] := home[h].ops[i+1];
    endif;
  endfor;
  home[h].op_count := home[h].op_count - 1;
  undefine home[h].ops[home[h].op_count];
end;

procedure push_request_dec(s: part_t; r: request_t);
begin
  assert dec_count[s] < DEC_DEPTH "decrement buffer overflow";
  decs[s][dec_count[s]] := r;
  dec_count[s] := dec_count[s] + 1;
end;

procedure pop_request_dec(s: part_t);
begin
  for i := 0 to DEC_DEPTH-1 do
    if i + 1 < dec_count[s] then
      decs[s][i] := decs[s][i+1];
    endif;
  endfor;
  dec_count[s] := dec_count[s] - 1;
  undefine decs[s][dec_count[s]];
end;

procedure pop_request_set();
begin
  for i := 0 to SET_DEPTH-1 do
    if i + 1 < set_count then
      sets[i] := sets[i+1];
    endif;
  endfor;
  set_count := set_count - 1;
  undefine sets[set_count];
end;

procedure pop_copy(p: part_t);
begin
  for i := 0 to COPY_DEPTH-1 do
    if i + 1 < pipe[p].copy_count then
      pipe[p].copies[i] := pipe[p].copies[i+1];
    endif;
  endfor;
  pipe[p].copy_count := pipe[p].copy_count - 1;
  undefine pipe[p].copies[pipe[p].copy_count];
end;

-- egress side

procedure produce_decrement(p: part_t);
var c: copy_t;
begin
  c := pipe[p].copies[0];
  pop_copy(p);
  assert copy_credits[p] < COPY_DEPTH "copy credit overflow";
  copy_credits[p] := copy_credits[p] + 1;
  assert unconsumed[c.pointer] > 0 "payload consumed twice";
  unconsumed[c.pointer] := unconsumed[c.pointer] - 1;
  ghost[c.handle.home][c.handle.index].in_flight := ghost[c.handle.home][c.handle.index].in_flight + 1;
end;

-- home side

procedure apply_op(h: part_t; op: op_t);
var free: boolean;
begin
  alias e: home[h].table[op.index]; g: ghost[h][op.index] do
    assert !home[h].free_list[op.index] "operation for a free handle";
    if op.kind = OP_SET then
      assert !e.set "second SET";
      assert op.amount = g.copies "SET count differs from copy transfers";
      e.count := e.count + op.amount;
      e.set := true;
      e.pointer := op.pointer;
    else
      assert g.in_flight >= op.amount "decrement without a copy";
      g.in_flight := g.in_flight - op.amount;
      g.applied := g.applied + op.amount;
      e.count := e.count - op.amount;
    endif;

    free := e.set & e.count = 0;
    if free then
      assert g.in_flight = 0 "free with a decrement in flight";
      assert g.applied = g.copies "free before every decrement";
      assert unconsumed[e.pointer] = 0 "free before the last payload";
      assert home[h].free_count < FREE_DEPTH "free queue overflow";
      home[h].frees[home[h].free_count] := e.pointer;
      home[h].free_count := home[h].free_count + 1;
      e.count := 0;
      e.set := false;
      undefine e.pointer;
      home[h].free_list[op.index] := true;
      g.copies := 0;
      g.applied := 0;
    endif;
  endalias;
end;

function drained(): boolean;
begin
  if sequencer.busy | set_count != 0 then
    return false;
  endif;
  for p: part_t do
    if pipe[p].copy_count != 0 | dec_count[p] != 0 | home[p].op_count != 0 | home[p].free_count != 0 | top_free_count[p] != 0 then
      return false;
    endif;
  endfor;
  for q: pointer_t do
    if allocated[q] then
      return false;
    endif;
  endfor;
  return true;
end;

-- reset and table clear

startstate "reset"
begin
  for h: part_t do
    home[h].cleared := false;
    for i: index_t do
      home[h].free_list[i] := true;
      undefine home[h].table[i];
      ghost[h][i].copies := 0;
      ghost[h][i].in_flight := 0;
      ghost[h][i].applied := 0;
    endfor;
    home[h].grant_credits := 0;
    undefine home[h].ops;
    home[h].op_count := 0;
    undefine home[h].frees;
    home[h].free_count := 0;
    home[h].free_credits := TOP_FREE_DEPTH;
    undefine pipe[h].copies;
    pipe[h].copy_count := 0;
    pipe[h].dec_credits := DEC_DEPTH;
    undefine grants[h];
    grant_count[h] := 0;
    op_credits[h] := 0;
    copy_credits[h] := COPY_DEPTH;
    undefine decs[h];
    dec_count[h] := 0;
    undefine top_frees[h];
    top_free_count[h] := 0;
  endfor;
  sequencer.busy := false;
  undefine sequencer.handle;
  undefine sequencer.pointer;
  undefine sequencer.copies;
  undefine sets;
  set_count := 0;
  for q: pointer_t do
    allocated[q] := false;
    unconsumed[q] := 0;
  endfor;
  ingress_stopped := false;
end;

ruleset h: part_t do
  rule "table clear done"
    !home[h].cleared
  ==>
  begin
    for i: index_t do
      home[h].table[i].count := 0;
      home[h].table[i].set := false;
    endfor;
    home[h].cleared := true;
    home[h].grant_credits := GRANT_DEPTH;
    op_credits[h] := OP_DEPTH;
  end;
end;

-- grant lowest free index to the top

ruleset h: part_t do
  rule "hg_ grant"
    home[h].cleared & home[h].grant_credits > 0 & exists i: index_t do home[h].free_list[i] endexists
  ==>
  var lowest: index_t;
  begin
    for i := INDICES-1 to 0 by -1 do
      if home[h].free_list[i] then
        lowest := i;
      endif;
    endfor;
    home[h].free_list[lowest] := false;
    assert ghost[h][lowest].copies = 0 & ghost[h][lowest].in_flight = 0 "handle granted while in use";
    assert !home[h].table[lowest].set & home[h].table[lowest].count = 0 "granted entry not clear";
    home[h].grant_credits := home[h].grant_credits - 1;
    assert grant_count[h] < GRANT_DEPTH "grant FIFO overflow";
    grants[h][grant_count[h]] := lowest;
    grant_count[h] := grant_count[h] + 1;
  end;
end;

-- ingress beat 0 takes a handle and a payload pointer

ruleset h: part_t do
  rule "ingress header"
    !ingress_stopped & !sequencer.busy & grant_count[h] > 0 & exists q: pointer_t do !allocated[q] endexists
  ==>
  var lowest: pointer_t;
  begin
    for q := POINTERS-1 to 0 by -1 do
      if !allocated[q] then
        lowest := q;
      endif;
    endfor;
    allocated[lowest] := true;
    sequencer.busy := true;
    sequencer.handle.home := h;
    sequencer.handle.index := grants[h][0];
    sequencer.pointer := lowest;
    sequencer.copies := 0;
    for i := 0 to GRANT_DEPTH-1 do
      if i + 1 < grant_count[h] then
        grants[h][i] := grants[h][i+1];
      endif;
    endfor;
    grant_count[h] := grant_count[h] - 1;
    undefine grants[h][grant_count[h]];
    assert home[h].grant_credits < GRANT_DEPTH "hg_ credit overflow";
    home[h].grant_credits := home[h].grant_credits + 1;
  end;
end;

-- copy transfer, possibly the packet's last, possibly discarded

ruleset p: part_t; discard: boolean; last: boolean do
  rule "ingress copy"
    sequencer.busy & copy_credits[p] > 0 & (last | sequencer.copies + 1 < MAX_COPIES) & (!last | set_count < SET_DEPTH)
  ==>
  var c: copy_t;
  begin
    c.handle := sequencer.handle;
    c.pointer := sequencer.pointer;
    c.discard := discard;
    copy_credits[p] := copy_credits[p] - 1;
    assert pipe[p].copy_count < COPY_DEPTH "copy queue overflow";
    pipe[p].copies[pipe[p].copy_count] := c;
    pipe[p].copy_count := pipe[p].copy_count + 1;
    unconsumed[c.pointer] := unconsumed[c.pointer] + 1;
    sequencer.copies := sequencer.copies + 1;
    ghost[c.handle.home][c.handle.index].copies := sequencer.copies;

    if last then
      sets[set_count].kind := OP_SET;
      sets[set_count].handle := sequencer.handle;
      sets[set_count].amount := sequencer.copies;
      sets[set_count].pointer := sequencer.pointer;
      set_count := set_count + 1;
      sequencer.busy := false;
      undefine sequencer.handle;
      undefine sequencer.pointer;
      undefine sequencer.copies;
    endif;
  end;
end;

-- egress: copy sent or discard entry's payload consumed, one decrement

ruleset p: part_t do
  rule "cd_ decrement"
    pipe[p].copy_count > 0 & pipe[p].dec_credits > 0
  ==>
  var r: request_t;
  begin
    r.kind := OP_DEC;
    r.handle := pipe[p].copies[0].handle;
    r.amount := 1;
    undefine r.pointer;
    produce_decrement(p);
    pipe[p].dec_credits := pipe[p].dec_credits - 1;
    push_request_dec(p, r);
  end;
end;

-- two decrements of one handle arriving together merge into the lower
-- source's buffer, and the higher source's credit is returned at once

ruleset low: part_t; high: part_t do
  rule "cd_ merged decrement"
    low < high & pipe[low].copy_count > 0 & pipe[high].copy_count > 0 & pipe[low].dec_credits > 0 & pipe[high].dec_credits > 0 & pipe[low].copies[0].handle = pipe[high].copies[0].handle
  ==>
  var r: request_t;
  begin
    r.kind := OP_DEC;
    r.handle := pipe[low].copies[0].handle;
    r.amount := 2;
    undefine r.pointer;
    produce_decrement(low);
    produce_decrement(high);
    pipe[low].dec_credits := pipe[low].dec_credits - 1;
    push_request_dec(low, r);
  end;
end;

-- count router: one operation per home, credit on co_; the choice among
-- buffers is free, which covers every round-robin order

ruleset s: part_t do
  rule "co_ decrement"
    dec_count[s] > 0 & op_credits[decs[s][0].handle.home] > 0
  ==>
  var op: op_t;
  var h: part_t;
  begin
    h := decs[s][0].handle.home;
    op.kind := OP_DEC;
    op.index := decs[s][0].handle.index;
    op.amount := decs[s][0].amount;
    undefine op.pointer;
    pop_request_dec(s);
    assert pipe[s].dec_credits < DEC_DEPTH "cd_ credit overflow";
    pipe[s].dec_credits := pipe[s].dec_credits + 1;
    op_credits[h] := op_credits[h] - 1;
    push_op(h, op);
  end;
end;

rule "co_ set"
  set_count > 0 & op_credits[sets[0].handle.home] > 0
==>
var op: op_t;
var h: part_t;
begin
  h := sets[0].handle.home;
  op.kind := OP_SET;
  op.index := sets[0].handle.index;
  op.amount := sets[0].amount;
  op.pointer := sets[0].pointer;
  pop_request_set();
  op_credits[h] := op_credits[h] - 1;
  push_op(h, op);
end;

-- home count unit takes one operation while its free queue has room

ruleset h: part_t do
  rule "count operation"
    home[h].op_count > 0 & home[h].free_count < FREE_DEPTH
  ==>
  var op: op_t;
  begin
    op := home[h].ops[0];
    pop_op(h);
    assert op_credits[h] < OP_DEPTH "co_ credit overflow";
    op_credits[h] := op_credits[h] + 1;
    apply_op(h, op);
  end;
end;

ruleset h: part_t do
  rule "pf_ free"
    home[h].free_count > 0 & home[h].free_credits > 0
  ==>
  begin
    assert top_free_count[h] < TOP_FREE_DEPTH "top free FIFO overflow";
    top_frees[h][top_free_count[h]] := home[h].frees[0];
    top_free_count[h] := top_free_count[h] + 1;
    home[h].free_credits := home[h].free_credits - 1;
    for i := 0 to FREE_DEPTH-1 do
      if i + 1 < home[h].free_count then
        home[h].frees[i] := home[h].frees[i+1];
      endif;
    endfor;
    home[h].free_count := home[h].free_count - 1;
    undefine home[h].frees[home[h].free_count];
  end;
end;

-- free merge to the buffer manager

ruleset h: part_t do
  rule "free_ handshake"
    top_free_count[h] > 0
  ==>
  var q: pointer_t;
  begin
    q := top_frees[h][0];
    assert allocated[q] "pointer freed twice";
    assert unconsumed[q] = 0 "pointer freed before its last payload";
    allocated[q] := false;
    for i := 0 to TOP_FREE_DEPTH-1 do
      if i + 1 < top_free_count[h] then
        top_frees[h][i] := top_frees[h][i+1];
      endif;
    endfor;
    top_free_count[h] := top_free_count[h] - 1;
    undefine top_frees[h][top_free_count[h]];
    assert home[h].free_credits < TOP_FREE_DEPTH "pf_ credit overflow";
    home[h].free_credits := home[h].free_credits + 1;
  end;
end;

rule "ingress stops"
  !ingress_stopped
==>
begin
  ingress_stopped := true;
end;

rule "idle"
  ingress_stopped & drained()
==>
begin
end;

-- checks

invariant "count equals copies less applied decrements"
  forall h: part_t do forall i: index_t do
    home[h].cleared -> (home[h].table[i].count = (home[h].table[i].set ? ghost[h][i].copies : 0) - ghost[h][i].applied)
  endforall endforall;

invariant "free handles have clear entries"
  forall h: part_t do forall i: index_t do
    (home[h].cleared & home[h].free_list[i]) -> (!home[h].table[i].set & home[h].table[i].count = 0 & ghost[h][i].copies = 0 & ghost[h][i].in_flight = 0)
  endforall endforall;

invariant "credits match buffer space"
  forall h: part_t do
    home[h].grant_credits + grant_count[h] = (home[h].cleared ? GRANT_DEPTH : 0) &
    pipe[h].dec_credits + dec_count[h] = DEC_DEPTH &
    home[h].free_credits + top_free_count[h] = TOP_FREE_DEPTH &
    copy_credits[h] + pipe[h].copy_count = COPY_DEPTH &
    op_credits[h] + home[h].op_count = (home[h].cleared ? OP_DEPTH : 0)
  endforall;
