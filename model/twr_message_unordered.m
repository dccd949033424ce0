-- the message model with grants out of request order across destinations. a
-- request is granted as soon as its destination has a free entry, and only
-- one source's requests to the same destination keep their order. masks are
-- swapped (slice 0 sends surplus to slice 1 and slice 1 to slice 0). the
-- checker must report a deadlock.

const
  SLICES: 2;
  WINDOW: 2;
  TOKENS: 2;
  REQUESTS: 4;
  QUEUE: 4;
  FLITS: 2;
  PATCHES: 4;
  BATCHES: 8;

type
  slice_t: 0..SLICES-1;
  token_t: 0..TOKENS-1;
  entry_t: 0..WINDOW-1;
  seq_t: 0..PATCHES;
  order_t: 0..BATCHES-1;
  count_t: 0..BATCHES;
  flit_t: 0..FLITS-1;
  fill_t: 0..FLITS;
  mask_t: 0..3;
  shape_t: 1..3;

  phase_t: enum { packing, requested, granted };

  -- order is the batch number in API order, a model-only identity used by
  -- the checks; the hardware carries patch_id and batch_index instead
  staged_t: record
    phase: phase_t;
    order: order_t;
    seq: seq_t;
    remote: boolean;
    last: boolean;
    dest: slice_t;
    token: token_t;
    sent: fill_t;
  end;

  request_t: record
    remote: boolean;
    order: order_t;
  end;

  flit_rec_t: record
    order: order_t;
    dest: slice_t;
    token: token_t;
    index: flit_t;
  end;

  entry_rec_t: record
    owner: order_t;
    token: token_t;
    written: fill_t;
  end;

var
  mask: array[slice_t] of mask_t;
  made: seq_t;
  numbered: count_t;
  released: count_t;

  -- source slices
  staging: array[slice_t] of array[order_t] of staged_t;
  staged: array[slice_t] of count_t;
  credits: array[slice_t] of 0..QUEUE;

  -- token allocator
  requests: array[slice_t] of array[0..REQUESTS-1] of request_t;
  pending: array[slice_t] of 0..REQUESTS;
  next_token: array[slice_t] of token_t;
  free: array[slice_t] of 0..WINDOW;
  release_wire: array[slice_t] of 0..WINDOW;

  -- crossbar
  queue: array[slice_t] of array[0..QUEUE-1] of flit_rec_t;
  queued: array[slice_t] of 0..QUEUE;
  holder: array[slice_t] of slice_t;

  -- destination slices
  window: array[slice_t] of array[entry_t] of entry_rec_t;
  filling: array[slice_t] of entry_t;
  expected: array[slice_t] of token_t;

  -- batch holding each token, from grant to release
  token_owner: array[slice_t] of array[token_t] of order_t;
  token_source: array[slice_t] of array[token_t] of slice_t;

function outstanding(s: slice_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: order_t do
    if i < staged[s] then
      if staging[s][i].phase = requested then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function destination(s: slice_t; remote: boolean): slice_t;
begin
  if !remote | mask[s] = 0 then
    return s;
  end;
  if mask[s] = 1 then
    return 0;
  end;
  if mask[s] = 2 then
    return 1;
  end;
  if free[1] > free[0] then
    return 1;
  end;
  return 0;
end;

function held_tokens(d: slice_t): count_t;
var n: count_t;
begin
  n := 0;
  for t: token_t do
    if !isundefined(token_owner[d][t]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function first_packing(s: slice_t): count_t;
begin
  for i: order_t do
    if i < staged[s] then
      if staging[s][i].phase = packing then
        return i;
      end;
    end;
  end;
  return staged[s];
end;

function first_requested(s: slice_t): count_t;
begin
  for i: order_t do
    if i < staged[s] then
      if staging[s][i].phase = requested then
        return i;
      end;
    end;
  end;
  return staged[s];
end;

function all_done(): boolean;
begin
  return (made = PATCHES | numbered = BATCHES) & released = numbered
    & forall s: slice_t do
        staged[s] = 0 & pending[s] = 0 & queued[s] = 0
        & credits[s] = QUEUE & release_wire[s] = 0
        & free[s] = WINDOW & isundefined(holder[s]) & isundefined(filling[s])
      end;
end;

procedure add_batch(s: slice_t; remote: boolean; last: boolean);
begin
  alias b: staging[s][staged[s]] do
    b.phase := packing;
    b.order := numbered;
    b.seq := made;
    b.remote := remote;
    b.last := last;
    b.sent := 0;
  end;
  staged[s] := staged[s] + 1;
  numbered := numbered + 1;
end;

procedure write_flit(d: slice_t; f: flit_rec_t);
var k: entry_t;
var found: boolean;
begin
  if f.index = 0 then
    if !isundefined(filling[d]) then
      error "header while a batch is being written";
    end;
    found := false;
    for e: entry_t do
      if !found & isundefined(window[d][e].owner) then
        k := e;
        found := true;
      end;
    end;
    if !found then
      error "header with no free window entry";
    end;
    window[d][k].owner := f.order;
    window[d][k].token := f.token;
    window[d][k].written := 1;
    if FLITS > 1 then
      filling[d] := k;
    end;
  else
    if isundefined(filling[d]) then
      error "point flit with no batch being written";
    end;
    k := filling[d];
    alias w: window[d][k] do
      if isundefined(w.owner) then
        error "point flit into a free window entry";
      end;
      assert w.owner = f.order "slot written by two batches";
      assert w.written = f.index "flit out of order within a batch";
      w.written := w.written + 1;
      if w.written = FLITS then
        undefine filling[d];
      end;
    end;
  end;
end;

-- api distributor hands the next patch to a cluster
ruleset s: slice_t; shape: shape_t do
  rule "patch"
    made < PATCHES & numbered + (shape = 3 ? 2 : 1) <= BATCHES
  ==>
  begin
    if shape = 1 then
      add_batch(s, false, true);
    elsif shape = 2 then
      add_batch(s, true, true);
    else
      add_batch(s, false, false);
      add_batch(s, true, true);
    end;
    made := made + 1;
  end;
end;

-- token request
ruleset s: slice_t do
  rule "request"
    outstanding(s) < REQUESTS & first_packing(s) < staged[s]
  ==>
  begin
    if pending[s] = REQUESTS then
      error "request fifo overflow";
    end;
    alias b: staging[s][first_packing(s)] do
    alias r: requests[s][pending[s]] do
      r.remote := b.remote;
      r.order := b.order;
      b.phase := requested;
      undefine b.seq;
      undefine b.remote;
      undefine b.last;
    end;
    end;
    pending[s] := pending[s] + 1;
  end;
end;

-- allocator grants any request whose destination has room, keeping only the
-- order of one source's requests to the same destination
ruleset s: slice_t; i: 0..REQUESTS-1 do
  rule "grant"
    i < pending[s] & free[destination(s, requests[s][i].remote)] > 0
    & forall j: 0..REQUESTS-1 do
        j < i -> destination(s, requests[s][j].remote) != destination(s, requests[s][i].remote)
      end
  ==>
  var d: slice_t;
  var t: token_t;
  var b: count_t;
  begin
    d := destination(s, requests[s][i].remote);
    t := next_token[d];
    if !isundefined(token_owner[d][t]) then
      error "token reused while outstanding";
    end;
    token_owner[d][t] := requests[s][i].order;
    token_source[d][t] := s;
    free[d] := free[d] - 1;
    next_token[d] := (t + 1) % TOKENS;

    b := staged[s];
    for k: order_t do
      if k < staged[s] then
        if staging[s][k].order = requests[s][i].order then
          b := k;
        end;
      end;
    end;
    if b = staged[s] then
      error "grant with no request outstanding";
    end;
    if staging[s][b].phase != requested then
      error "grant for a batch that is not waiting for one";
    end;
    staging[s][b].phase := granted;
    staging[s][b].dest := d;
    staging[s][b].token := t;

    for k := 0 to REQUESTS - 2 do
      if k >= i then
        requests[s][k] := requests[s][k + 1];
      end;
    end;
    undefine requests[s][REQUESTS - 1];
    pending[s] := pending[s] - 1;
  end;
end;

-- egress sends the oldest batch, which leaves only with its token
ruleset s: slice_t do
  rule "egress"
    staged[s] > 0 & staging[s][0].phase = granted
    & credits[s] > 0
  ==>
  begin
    if queued[s] = QUEUE then
      error "input queue overflow";
    end;
    alias b: staging[s][0] do
    alias f: queue[s][queued[s]] do
      f.order := b.order;
      f.dest := b.dest;
      f.index := b.sent;
      if b.sent = 0 then
        f.token := b.token;
      end;
      b.sent := b.sent + 1;
    end;
    end;
    queued[s] := queued[s] + 1;
    credits[s] := credits[s] - 1;

    if staging[s][0].sent = FLITS then
      for i := 0 to BATCHES - 2 do
        staging[s][i] := staging[s][i + 1];
      end;
      undefine staging[s][BATCHES - 1];
      staged[s] := staged[s] - 1;
    end;
  end;
end;

-- crossbar output is taken by a header and held until the last flit
ruleset i: slice_t do
  rule "crossbar"
    queued[i] > 0
    & (queue[i][0].index = 0 ->
         isundefined(holder[queue[i][0].dest]))
  ==>
  var f: flit_rec_t;
  var o: slice_t;
  begin
    f := queue[i][0];
    o := f.dest;
    if f.index = 0 then
      holder[o] := i;
    elsif isundefined(holder[o]) then
      error "point flit on an output that is not held";
    elsif holder[o] != i then
      error "point flit on an output held by another input";
    end;
    if f.index = FLITS - 1 then
      undefine holder[o];
    end;

    for k := 0 to QUEUE - 2 do
      queue[i][k] := queue[i][k + 1];
    end;
    undefine queue[i][QUEUE - 1];
    queued[i] := queued[i] - 1;
    if credits[i] = QUEUE then
      error "egress credit beyond the queue depth";
    end;
    credits[i] := credits[i] + 1;

    write_flit(o, f);
  end;
end;

-- release of the complete entry holding the expected token
ruleset d: slice_t; k: entry_t do
  rule "release"
    !isundefined(window[d][k].owner) & window[d][k].written = FLITS
    & window[d][k].token = expected[d]
  ==>
  var b: order_t;
  begin
    b := window[d][k].owner;
    for e: entry_t do
      if e != k & !isundefined(window[d][e].owner) then
        if window[d][e].token = expected[d] then
          error "two window entries hold the expected token";
        end;
      end;
    end;
    assert token_owner[d][expected[d]] = b "released batch is not the one granted this token";
    assert forall t: token_t do
             isundefined(token_owner[d][t]) | token_source[d][t] != token_source[d][expected[d]]
             | token_owner[d][t] >= b
           end "destination released one source's batches out of order";
    undefine token_owner[d][expected[d]];
    undefine token_source[d][expected[d]];
    undefine window[d][k];
    expected[d] := (expected[d] + 1) % TOKENS;
    release_wire[d] := release_wire[d] + 1;
    released := released + 1;
  end;
end;

ruleset d: slice_t do
  rule "release credit"
    release_wire[d] > 0
  ==>
  begin
    if free[d] = WINDOW then
      error "release credit beyond the window depth";
    end;
    free[d] := free[d] + 1;
    release_wire[d] := release_wire[d] - 1;
  end;
end;

-- keeps the final state from reading as a deadlock
rule "finished"
  all_done()
==>
begin
end;

-- remote masks swapped
startstate "reset"
  begin
    mask[0] := 2;
    mask[1] := 1;
    made := 0;
    numbered := 0;
    released := 0;
    for s: slice_t do
      undefine staging[s];
      staged[s] := 0;
      credits[s] := QUEUE;
      undefine requests[s];
      pending[s] := 0;
      next_token[s] := 0;
      free[s] := WINDOW;
      release_wire[s] := 0;
      undefine queue[s];
      queued[s] := 0;
      undefine holder[s];
      undefine window[s];
      undefine filling[s];
      expected[s] := 0;
      undefine token_owner[s];
      undefine token_source[s];
    end;
  end;

invariant "window credits conserved"
  forall d: slice_t do
    free[d] + release_wire[d] + held_tokens(d) = WINDOW
  end;
