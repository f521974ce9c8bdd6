const
  SOURCES: 2;
  SOURCE_MASKS: 4;
  INDICES: 2;
  POINTERS: 3;
  SOURCE_DEPTH: 2;
  INPUT_DEPTH: 2;
  FREE_DEPTH: 2;
  TOP_FREE_DEPTH: 1;
  GRANT_DEPTH: 1;

type
  source_t: 0..SOURCES-1;
  buffer_t: 0..SOURCES;
  mask_t: 0..SOURCE_MASKS-1;
  index_t: 0..INDICES-1;
  pick_t: 0..INDICES;
  pointer_t: 0..POINTERS-1;
  amount_t: 1..SOURCES;
  count_t: -SOURCES..SOURCES;

  op_kind_t: enum { OP_SET, OP_DEC };

  op_t: record
    kind: op_kind_t;
    index: index_t;
    amount: amount_t;
    pointer: pointer_t;
  end;

  entry_t: record
    count: count_t;
    set: boolean;
    pointer: pointer_t;
  end;

  stage_t: record
    valid: boolean;
    op: op_t;
  end;

  write_t: record
    valid: boolean;
    index: index_t;
    entry: entry_t;
  end;

  index_message_t: record
    valid: boolean;
    index: index_t;
  end;

  pointer_message_t: record
    valid: boolean;
    pointer: pointer_t;
  end;

  state_t: record
    -- decrement senders
    pending: array [source_t] of array [0..INDICES-1] of index_t;
    pending_count: array [source_t] of 0..INDICES;
    dec_credits: array [source_t] of 0..SOURCE_DEPTH;
    cd_link: array [source_t] of index_message_t;
    cd_credit_link: array [source_t] of boolean;
    credits_owed: array [source_t] of 0..SOURCE_DEPTH;
    set_pending: array [index_t] of boolean;

    -- count router
    buffers: array [buffer_t] of array [0..SOURCE_DEPTH-1] of op_t;
    buffer_count: array [buffer_t] of 0..SOURCE_DEPTH;
    last_winner: buffer_t;
    op_credits: 0..INPUT_DEPTH;
    co_link: stage_t;
    co_credit_link: boolean;

    -- home count unit
    clear_index: 0..INDICES;
    handout: 0..INPUT_DEPTH;
    inputs: array [0..INPUT_DEPTH-1] of op_t;
    input_count: 0..INPUT_DEPTH;
    read_stage: stage_t;
    update_stage: stage_t;
    table: array [index_t] of entry_t;
    read_data: entry_t;
    last_write: write_t;
    frees: array [0..FREE_DEPTH-1] of pointer_t;
    free_count: 0..FREE_DEPTH;
    free_credits: 0..TOP_FREE_DEPTH;
    pf_link: pointer_message_t;
    pf_credit_link: boolean;

    -- handle list
    free_list: array [index_t] of boolean;
    grant_credits: 0..GRANT_DEPTH;
    hg_link: index_message_t;
    hg_credit_link: boolean;

    -- top grant FIFO and free FIFO
    grants: array [0..GRANT_DEPTH-1] of index_t;
    grant_count: 0..GRANT_DEPTH;
    top_frees: array [0..TOP_FREE_DEPTH-1] of pointer_t;
    top_free_count: 0..TOP_FREE_DEPTH;

    -- reference and checking state
    reference: array [index_t] of entry_t;
    live: array [index_t] of boolean;
    copies: array [index_t] of 0..SOURCES;
    allocated: array [pointer_t] of boolean;
    stopped: boolean;
  end;

var
  st: state_t;

function bit(mask: mask_t; s: source_t): boolean;
var m: 0..SOURCE_MASKS-1;
var i: 0..SOURCES;
begin
  m := mask;
  i := 0;
  while i < s do
    m := m / 2;
    i := i + 1;
  end;
  return m % 2 = 1;
end;

-- environment conditions, read from the state before the edge

function can_send(s: source_t): boolean;
begin
  return st.pending_count[s] > 0 & st.dec_credits[s] > 0;
end;

function can_set(i: index_t): boolean;
begin
  return st.set_pending[i] & st.buffer_count[SOURCES] < SOURCE_DEPTH;
end;

function can_start(): boolean;
begin
  return !st.stopped & st.grant_count > 0 & exists q: pointer_t do !st.allocated[q] endexists;
end;

function drained(): boolean;
begin
  if st.co_link.valid | st.input_count != 0 | st.read_stage.valid | st.update_stage.valid | st.free_count != 0 | st.pf_link.valid | st.top_free_count != 0 then
    return false;
  endif;
  for b: buffer_t do
    if st.buffer_count[b] != 0 then
      return false;
    endif;
  endfor;
  for s: source_t do
    if st.pending_count[s] != 0 | st.cd_link[s].valid then
      return false;
    endif;
  endfor;
  for i: index_t do
    if st.live[i] then
      return false;
    endif;
  endfor;
  for q: pointer_t do
    if st.allocated[q] then
      return false;
    endif;
  endfor;
  return true;
end;

-- the operation on an entry, shared by the unit and the reference

function apply(e: entry_t; op: op_t): entry_t;
var r: entry_t;
begin
  r := e;
  if op.kind = OP_SET then
    assert !e.set "second SET";
    r.count := e.count + op.amount;
    r.set := true;
    r.pointer := op.pointer;
  else
    r.count := e.count - op.amount;
  endif;
  return r;
end;

procedure push_buffer(var nxt: state_t; b: buffer_t; op: op_t);
begin
  assert nxt.buffer_count[b] < SOURCE_DEPTH "router buffer overflow";
  nxt.buffers[b][nxt.buffer_count[b]] := op;
  nxt.buffer_count[b] := nxt.buffer_count[b] + 1;
end;

procedure pop_buffer(var nxt: state_t; b: buffer_t);
begin
  for i := 0 to SOURCE_DEPTH-1 do
    if i + 1 < nxt.buffer_count[b] then
      nxt.buffers[b][i] := nxt.buffers[b][i+1];
    endif;
  endfor;
  nxt.buffer_count[b] := nxt.buffer_count[b] - 1;
  undefine nxt.buffers[b][nxt.buffer_count[b]];
end;

procedure return_dec_credit(var nxt: state_t; s: source_t);
begin
  assert nxt.credits_owed[s] < SOURCE_DEPTH "cd_ credits owed overflow";
  nxt.credits_owed[s] := nxt.credits_owed[s] + 1;
end;

startstate "reset"
begin
  for s: source_t do
    undefine st.pending[s];
    st.pending_count[s] := 0;
    st.dec_credits[s] := SOURCE_DEPTH;
    st.cd_link[s].valid := false;
    undefine st.cd_link[s].index;
    st.cd_credit_link[s] := false;
    st.credits_owed[s] := 0;
  endfor;
  for b: buffer_t do
    undefine st.buffers[b];
    st.buffer_count[b] := 0;
  endfor;
  st.last_winner := SOURCES;
  st.op_credits := 0;
  st.co_link.valid := false;
  undefine st.co_link.op;
  st.co_credit_link := false;

  st.clear_index := 0;
  st.handout := INPUT_DEPTH;
  undefine st.inputs;
  st.input_count := 0;
  st.read_stage.valid := false;
  undefine st.read_stage.op;
  st.update_stage.valid := false;
  undefine st.update_stage.op;
  undefine st.table;
  undefine st.read_data;
  st.last_write.valid := false;
  undefine st.last_write.index;
  undefine st.last_write.entry;
  undefine st.frees;
  st.free_count := 0;
  st.free_credits := TOP_FREE_DEPTH;
  st.pf_link.valid := false;
  undefine st.pf_link.pointer;
  st.pf_credit_link := false;

  for i: index_t do
    st.free_list[i] := true;
    st.set_pending[i] := false;
    st.reference[i].count := 0;
    st.reference[i].set := false;
    undefine st.reference[i].pointer;
    st.live[i] := false;
    st.copies[i] := 0;
  endfor;
  st.grant_credits := GRANT_DEPTH;
  st.hg_link.valid := false;
  undefine st.hg_link.index;
  st.hg_credit_link := false;
  undefine st.grants;
  st.grant_count := 0;
  undefine st.top_frees;
  st.top_free_count := 0;
  for q: pointer_t do
    st.allocated[q] := false;
  endfor;
  st.stopped := false;
end;

-- One rule firing is one clock edge, and every register's next value is
-- computed from cur, the state before the edge. Once ingress has stopped
-- the environment is eager, so every sender sends when it can and
-- free_ready is held high.

ruleset send: mask_t; set_pick: pick_t; start: mask_t; free_ready: boolean; stop_now: boolean do
  rule "clock"
    (st.stopped -> (send = 0 & set_pick = INDICES & start = 0 & !free_ready & !stop_now)) &
    (free_ready -> st.top_free_count > 0) &
    (set_pick != INDICES -> can_set(set_pick)) &
    (start != 0 -> can_start()) &
    (send != 0 -> forall s: source_t do bit(send, s) -> can_send(s) endforall)
  ==>
  var cur: state_t;
  var sending: array [source_t] of boolean;
  var setting: pick_t;
  var freeing: boolean;
  var took: boolean;
  var base: entry_t;
  var result: entry_t;
  var frees: boolean;
  var freed: pointer_t;
  var write_index: index_t;
  var writing: boolean;
  var winner: buffer_t;
  var found: boolean;
  var b: buffer_t;
  var amount: 0..SOURCES;
  var lowest: source_t;
  var op: op_t;
  var grant_index: index_t;
  var head: index_t;
  var q: pointer_t;
  var was_drained: boolean;
  var is_cleared: boolean;
  begin
    cur := st;
    was_drained := st.stopped & drained();
    is_cleared := st.clear_index = INDICES;

    -- environment choices
    for s: source_t do
      if cur.stopped then
        sending[s] := can_send(s);
      else
        sending[s] := bit(send, s);
      endif;
    endfor;
    setting := set_pick;
    freeing := free_ready;
    if cur.stopped then
      setting := INDICES;
      for i := INDICES-1 to 0 by -1 do
        if can_set(i) then
          setting := i;
        endif;
      endfor;
      freeing := cur.top_free_count > 0;
    endif;

    -- free queue to pf_
    st.pf_link.valid := false;
    undefine st.pf_link.pointer;
    if cur.free_count > 0 & cur.free_credits > 0 then
      st.pf_link.valid := true;
      st.pf_link.pointer := cur.frees[0];
      for i := 0 to FREE_DEPTH-1 do
        if i + 1 < st.free_count then
          st.frees[i] := st.frees[i+1];
        endif;
      endfor;
      st.free_count := st.free_count - 1;
      undefine st.frees[st.free_count];
      st.free_credits := st.free_credits - 1;
    endif;

    -- update stage: forward the previous write, else use the table read
    writing := false;
    frees := false;
    if cur.update_stage.valid then
      op := cur.update_stage.op;
      if cur.last_write.valid & cur.last_write.index = op.index then
        base := cur.last_write.entry;
      else
        base := cur.read_data;
      endif;
      result := apply(base, op);
      frees := result.set & result.count = 0;
      if frees then
        freed := result.pointer;
        assert st.free_count < FREE_DEPTH "free queue overflow";
        st.frees[st.free_count] := freed;
        st.free_count := st.free_count + 1;
        result.count := 0;
        result.set := false;
        undefine result.pointer;
        st.free_list[op.index] := true;
      endif;
      writing := true;
      write_index := op.index;
      st.table[op.index] := result;

      -- reference for the same operation
      st.reference[op.index] := apply(cur.reference[op.index], op);
      if st.reference[op.index].set & st.reference[op.index].count = 0 then
        assert frees "reference frees, unit does not";
        assert st.live[op.index] "free of a handle not in use";
        assert st.reference[op.index].pointer = freed "free carries the wrong pointer";
        st.reference[op.index].count := 0;
        st.reference[op.index].set := false;
        undefine st.reference[op.index].pointer;
        st.live[op.index] := false;
        st.copies[op.index] := 0;
      else
        assert !frees "unit frees, reference does not";
      endif;
    endif;
    st.last_write.valid := writing;
    if writing then
      st.last_write.index := write_index;
      st.last_write.entry := st.table[write_index];
    else
      undefine st.last_write.index;
      undefine st.last_write.entry;
    endif;

    -- table clear after reset uses the write port
    if !is_cleared then
      assert !writing "operation during table clear";
      st.table[cur.clear_index].count := 0;
      st.table[cur.clear_index].set := false;
      undefine st.table[cur.clear_index].pointer;
      st.clear_index := cur.clear_index + 1;
    endif;

    -- read stage: registered read, unknown when the same row is written
    if cur.read_stage.valid then
      if writing & write_index = cur.read_stage.op.index then
        undefine st.read_data;
      else
        st.read_data := cur.table[cur.read_stage.op.index];
      endif;
    else
      undefine st.read_data;
    endif;
    st.update_stage := cur.read_stage;

    -- take an operation while the free queue can hold every free in flight
    took := is_cleared & cur.input_count > 0 & cur.free_count + (cur.read_stage.valid ? 1 : 0) + (cur.update_stage.valid ? 1 : 0) < FREE_DEPTH;
    st.read_stage.valid := took;
    if took then
      st.read_stage.op := cur.inputs[0];
      for i := 0 to INPUT_DEPTH-1 do
        if i + 1 < cur.input_count then
          st.inputs[i] := cur.inputs[i+1];
        endif;
      endfor;
      st.input_count := cur.input_count - 1;
      undefine st.inputs[st.input_count];
    else
      undefine st.read_stage.op;
    endif;

    -- co_ credits: the initial hand-out after the clear, then one per take
    st.co_credit_link := took;
    if is_cleared & cur.handout > 0 then
      assert !took "credit hand-out while taking";
      st.co_credit_link := true;
      st.handout := cur.handout - 1;
    endif;

    if cur.pf_credit_link then
      assert st.free_credits < TOP_FREE_DEPTH "pf_ credit overflow";
      st.free_credits := st.free_credits + 1;
    endif;

    -- handle list grants the lowest free index
    st.hg_link.valid := false;
    undefine st.hg_link.index;
    if is_cleared & cur.grant_credits > 0 & exists i: index_t do cur.free_list[i] endexists then
      for i := INDICES-1 to 0 by -1 do
        if cur.free_list[i] then
          grant_index := i;
        endif;
      endfor;
      st.free_list[grant_index] := false;
      st.hg_link.valid := true;
      st.hg_link.index := grant_index;
      st.grant_credits := cur.grant_credits - 1;
    endif;
    if cur.hg_credit_link then
      assert st.grant_credits < GRANT_DEPTH "hg_ credit overflow";
      st.grant_credits := st.grant_credits + 1;
    endif;

    -- co_ link into the input buffer
    if cur.co_link.valid then
      assert st.input_count < INPUT_DEPTH "co_ input buffer overflow";
      st.inputs[st.input_count] := cur.co_link.op;
      st.input_count := st.input_count + 1;
    endif;

    -- router: round robin among buffer heads, one operation per credit
    st.co_link.valid := false;
    undefine st.co_link.op;
    found := false;
    if cur.op_credits > 0 then
      for k := 1 to SOURCES+1 do
        b := (cur.last_winner + k) % (SOURCES+1);
        if !found & cur.buffer_count[b] > 0 then
          found := true;
          winner := b;
        endif;
      endfor;
    endif;
    if found then
      st.co_link.valid := true;
      st.co_link.op := cur.buffers[winner][0];
      pop_buffer(st, winner);
      st.last_winner := winner;
      st.op_credits := cur.op_credits - 1;
      if winner != SOURCES then
        return_dec_credit(st, winner);
      endif;
    endif;
    if cur.co_credit_link then
      assert st.op_credits < INPUT_DEPTH "co_ credit overflow";
      st.op_credits := st.op_credits + 1;
    endif;

    -- decrements arriving together on one handle merge into the lowest
    -- sender's buffer, and the other senders get their credit back
    for i: index_t do
      amount := 0;
      for s := SOURCES-1 to 0 by -1 do
        if cur.cd_link[s].valid & cur.cd_link[s].index = i then
          amount := amount + 1;
          lowest := s;
        endif;
      endfor;
      if amount > 0 then
        op.kind := OP_DEC;
        op.index := i;
        op.amount := amount;
        undefine op.pointer;
        push_buffer(st, lowest, op);
        for s: source_t do
          if s != lowest & cur.cd_link[s].valid & cur.cd_link[s].index = i then
            return_dec_credit(st, s);
          endif;
        endfor;
      endif;
    endfor;

    -- a pop and a merge can both free an entry of one source in one
    -- cycle, so credits are owed and returned one a cycle
    for s: source_t do
      st.cd_credit_link[s] := st.credits_owed[s] > 0;
      if st.credits_owed[s] > 0 then
        st.credits_owed[s] := st.credits_owed[s] - 1;
      endif;
    endfor;

    -- decrement senders
    for s: source_t do
      st.cd_link[s].valid := sending[s];
      undefine st.cd_link[s].index;
      if sending[s] then
        head := cur.pending[s][0];
        st.cd_link[s].index := head;
        for k := 0 to INDICES-1 do
          if k + 1 < cur.pending_count[s] then
            st.pending[s][k] := cur.pending[s][k+1];
          endif;
        endfor;
        st.pending_count[s] := cur.pending_count[s] - 1;
        undefine st.pending[s][st.pending_count[s]];
        st.dec_credits[s] := cur.dec_credits[s] - 1;
      endif;
      if cur.cd_credit_link[s] then
        assert st.dec_credits[s] < SOURCE_DEPTH "cd_ credit overflow";
        st.dec_credits[s] := st.dec_credits[s] + 1;
      endif;
    endfor;

    -- SET from the sequencer
    if setting != INDICES then
      op.kind := OP_SET;
      op.index := setting;
      op.amount := cur.copies[setting];
      op.pointer := cur.reference[setting].pointer;
      push_buffer(st, SOURCES, op);
      st.set_pending[setting] := false;
    endif;

    -- top grant FIFO: a new packet takes the head handle and a pointer
    if cur.hg_link.valid then
      assert st.grant_count < GRANT_DEPTH "grant FIFO overflow";
      st.grants[st.grant_count] := cur.hg_link.index;
      st.grant_count := st.grant_count + 1;
    endif;
    st.hg_credit_link := false;
    if start != 0 then
      head := cur.grants[0];
      assert !cur.live[head] "handle granted while in use";
      for k := 0 to GRANT_DEPTH-1 do
        if k + 1 < st.grant_count then
          st.grants[k] := st.grants[k+1];
        endif;
      endfor;
      st.grant_count := st.grant_count - 1;
      undefine st.grants[st.grant_count];
      st.hg_credit_link := true;

      q := POINTERS-1;
      for p := POINTERS-1 to 0 by -1 do
        if !cur.allocated[p] then
          q := p;
        endif;
      endfor;
      st.allocated[q] := true;
      st.live[head] := true;
      st.set_pending[head] := true;
      st.reference[head].pointer := q;
      st.copies[head] := 0;
      for s: source_t do
        if bit(start, s) then
          st.copies[head] := st.copies[head] + 1;
          st.pending[s][st.pending_count[s]] := head;
          st.pending_count[s] := st.pending_count[s] + 1;
        endif;
      endfor;
    endif;

    -- top free FIFO and the free_ handshake
    if cur.pf_link.valid then
      assert st.top_free_count < TOP_FREE_DEPTH "top free FIFO overflow";
      st.top_frees[st.top_free_count] := cur.pf_link.pointer;
      st.top_free_count := st.top_free_count + 1;
    endif;
    st.pf_credit_link := false;
    if freeing then
      q := cur.top_frees[0];
      assert st.allocated[q] "pointer freed twice";
      st.allocated[q] := false;
      for k := 0 to TOP_FREE_DEPTH-1 do
        if k + 1 < st.top_free_count then
          st.top_frees[k] := st.top_frees[k+1];
        endif;
      endfor;
      st.top_free_count := st.top_free_count - 1;
      undefine st.top_frees[st.top_free_count];
      st.pf_credit_link := true;
    endif;

    if stop_now then
      st.stopped := true;
    endif;

    if cur.stopped then
      assert st != cur | was_drained "deadlock: no progress after ingress stopped";
    endif;
  end;
end;

-- checks

invariant "table equals reference"
  forall i: index_t do
    i < st.clear_index ->
      (st.table[i].count = st.reference[i].count & st.table[i].set = st.reference[i].set &
       (st.reference[i].set -> st.table[i].pointer = st.reference[i].pointer))
  endforall;

invariant "free list matches handles in use"
  forall i: index_t do
    st.free_list[i] -> (!st.live[i] & st.reference[i].count = 0 & !st.reference[i].set)
  endforall;
