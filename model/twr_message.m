-- two slices, each a source and a destination, a window of two entries and
-- two-flit batches (header and one point flit). every workload of up to four
-- patches and eight batches is covered, a patch being a local batch, a surplus
-- batch or both. local batches wait in the local staging queue and enter the
-- own slice's buffer ingress, surplus batches wait in the surplus queue and
-- cross the crossbar, also when they go to the own slice. the allocator grants
-- a run of one or two requests in one step, to one destination or to both.
--
-- left out, because the checker already covers the same behaviour:
--   the exchange pipeline registers, which are first-in first-out stages
--   without back-pressure, so a flit that wins its crossbar output is written
--   at the destination in the same step
--   grant and egress credit delays, which only hold back a step that the
--   checker may hold back anyway
--   gaps from the cluster inside a batch, given by delaying egress, crossbar
--   and local steps
--   the registers that carry a release credit back to the allocator, which
--   only hold back grants
-- left out otherwise: start banks, write queues, the one flit a cycle of the
-- buffer ingress and the match pipeline (cycle model), the destination choice
-- a cycle ahead from the previous cycle's free entries, patch_id wrap, masks
-- without a remote destination, and five or more patches, which take longer
-- than five minutes. the crossbar flit's priority at the buffer ingress is kept:
-- a local flit waits while a crossbar flit for its slice can move. the slice
-- that a source holds is left free, since any choice must keep api order.
--
-- every rule but "finished" advances the workload, so the state graph has no
-- cycle and the stuck-state check shows that every state can reach the end.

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
  slice_t: scalarset(SLICES);
  token_t: 0..TOKENS-1;
  entry_t: 0..WINDOW-1;
  seq_t: 0..PATCHES;
  order_t: 0..BATCHES-1;
  count_t: 0..BATCHES;
  flit_t: 0..FLITS-1;
  fill_t: 0..FLITS;
  shape_t: 1..3;
  run_t: 1..SLICES;
  place_t: 0..REQUESTS-1;

  -- buffer ingress streams: 0 from the crossbar, 1 from the local queue
  stream_t: 0..1;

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
    seq: seq_t;
    last: boolean;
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
  -- remote_mask[s][d] enables destination d for the surplus of slice s
  remote_mask: array[slice_t] of array[slice_t] of boolean;
  made: seq_t;
  numbered: count_t;
  released: count_t;

  -- source slices: both staging queues in one list in batch order, each
  -- batch in the queue of its type (remote), and the types of the requests
  -- whose grants are still to come
  staging: array[slice_t] of array[order_t] of staged_t;
  staged: array[slice_t] of count_t;
  types: array[slice_t] of array[place_t] of boolean;
  typed: array[slice_t] of 0..REQUESTS;
  credits: array[slice_t] of 0..QUEUE;

  -- token allocator
  requests: array[slice_t] of array[place_t] of request_t;
  pending: array[slice_t] of 0..REQUESTS;
  next_seq: seq_t;
  next_token: array[slice_t] of token_t;
  free: array[slice_t] of 0..WINDOW;

  -- crossbar
  queue: array[slice_t] of array[0..QUEUE-1] of flit_rec_t;
  queued: array[slice_t] of 0..QUEUE;
  holder: array[slice_t] of slice_t;

  -- destination slices, one batch context per ingress stream
  window: array[slice_t] of array[entry_t] of entry_rec_t;
  filling: array[slice_t] of array[stream_t] of entry_t;
  expected: array[slice_t] of token_t;

  -- batch holding each token, from grant to release
  token_owner: array[slice_t] of array[token_t] of order_t;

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

-- head of the local (remote = false) or surplus (remote = true) queue
function queue_head(s: slice_t; remote: boolean): count_t;
begin
  for i: order_t do
    if i < staged[s] then
      if staging[s][i].remote = remote then
        return i;
      end;
    end;
  end;
  return staged[s];
end;

-- oldest batch of one type still waiting for its grant
function oldest_requested(s: slice_t; remote: boolean): count_t;
begin
  for i: order_t do
    if i < staged[s] then
      if staging[s][i].phase = requested & staging[s][i].remote = remote then
        return i;
      end;
    end;
  end;
  return staged[s];
end;

function heads(s: slice_t; seq: seq_t): boolean;
begin
  return pending[s] > 0 & requests[s][0].seq = seq;
end;

function has_holder(seq: seq_t): boolean;
begin
  return exists s: slice_t do heads(s, seq) end;
end;

-- source whose FIFO head holds patch seq, when one does
function holder_of(seq: seq_t): slice_t;
var h: slice_t;
begin
  for s: slice_t do
    if heads(s, seq) then
      h := s;
    end;
  end;
  return h;
end;

function enabled_count(s: slice_t): 0..SLICES;
var n: 0..SLICES;
begin
  n := 0;
  for d: slice_t do
    if remote_mask[s][d] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- destination of the head at position k of a run. with both slices enabled,
-- the slices that the heads hold depend on earlier cycles, so position 0 takes
-- held and position 1 second, each either slice, the same one included.
function destination(s: slice_t; remote: boolean; k: 0..SLICES-1; held: slice_t; second: slice_t): slice_t;
var d: slice_t;
begin
  if !remote | enabled_count(s) = 0 then
    return s;
  end;
  if enabled_count(s) = 1 then
    for x: slice_t do
      if remote_mask[s][x] then
        d := x;
      end;
    end;
    return d;
  end;
  if k = 0 then
    return held;
  end;
  return second;
end;

-- the first n positions of this cycle's run can all be granted
function run_ready(n: run_t; held: slice_t; second: slice_t): boolean;
var s: slice_t;
var taken: array[slice_t] of 0..SLICES;
var d: slice_t;
begin
  for x: slice_t do
    taken[x] := 0;
  end;
  for k: 0..SLICES-1 do
    if k < n then
      if next_seq + k > PATCHES then
        return false;
      end;
      if !has_holder(next_seq + k) then
        return false;
      end;
      s := holder_of(next_seq + k);
      for j: 0..SLICES-1 do
        if j < k then
          if holder_of(next_seq + j) = s then
            return false;
          end;
          if !requests[holder_of(next_seq + j)][0].last then
            return false;
          end;
        end;
      end;
      d := destination(s, requests[s][0].remote, k, held, second);
      if free[d] <= taken[d] then
        return false;
      end;
      taken[d] := taken[d] + 1;
    end;
  end;
  return true;
end;

function all_done(): boolean;
begin
  return (made = PATCHES | numbered = BATCHES) & released = numbered & next_seq = made
    & forall s: slice_t do
        staged[s] = 0 & pending[s] = 0 & typed[s] = 0 & queued[s] = 0
        & credits[s] = QUEUE & free[s] = WINDOW & isundefined(holder[s])
        & forall x: stream_t do isundefined(filling[s][x]) end
      end;
end;

-- a crossbar flit for slice d can move in this step
function crossbar_waiting(d: slice_t): boolean;
begin
  return exists i: slice_t do
    queued[i] > 0 & queue[i][0].dest = d
    & (queue[i][0].index = 0 -> isundefined(holder[d]))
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

procedure remove_batch(s: slice_t; i: order_t);
begin
  for j: order_t do
    if j >= i & j < BATCHES - 1 then
      staging[s][j] := staging[s][j + 1];
    end;
  end;
  undefine staging[s][BATCHES - 1];
  staged[s] := staged[s] - 1;
end;

procedure write_flit(d: slice_t; x: stream_t; f: flit_rec_t);
var k: entry_t;
var found: boolean;
begin
  if f.index = 0 then
    if !isundefined(filling[d][x]) then
      error "header while a batch of the same stream is being written";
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
      filling[d][x] := k;
    end;
  else
    if isundefined(filling[d][x]) then
      error "point flit with no batch being written";
    end;
    k := filling[d][x];
    alias w: window[d][k] do
      if isundefined(w.owner) then
        error "point flit into a free window entry";
      end;
      assert w.owner = f.order "slot written by two batches";
      assert w.written = f.index "flit out of order within a batch";
      w.written := w.written + 1;
      if w.written = FLITS then
        undefine filling[d][x];
      end;
    end;
  end;
end;

-- one grant of a run; the grant returns to the source in request order and
-- the type queue steers it to the oldest batch of that type without one
procedure grant(s: slice_t; d: slice_t);
var t: token_t;
var b: count_t;
var remote: boolean;
begin
  t := next_token[d];
  if !isundefined(token_owner[d][t]) then
    error "token reused while outstanding";
  end;
  token_owner[d][t] := requests[s][0].order;
  free[d] := free[d] - 1;
  next_token[d] := (t + 1) % TOKENS;
  if requests[s][0].last then
    next_seq := next_seq + 1;
  end;

  if typed[s] = 0 then
    error "grant with no request type queued";
  end;
  remote := types[s][0];
  for j: place_t do
    if j + 1 < typed[s] then
      types[s][j] := types[s][j + 1];
    end;
  end;
  undefine types[s][typed[s] - 1];
  typed[s] := typed[s] - 1;
  b := oldest_requested(s, remote);
  if b = staged[s] then
    error "grant with no batch of its type waiting";
  end;
  if staging[s][b].order != requests[s][0].order then
    error "grant steered to a batch other than its request's";
  end;
  staging[s][b].phase := granted;
  staging[s][b].dest := d;
  staging[s][b].token := t;

  for i := 0 to REQUESTS - 2 do
    requests[s][i] := requests[s][i + 1];
  end;
  undefine requests[s][REQUESTS - 1];
  pending[s] := pending[s] - 1;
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

-- token request, in batch order over both queues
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
      r.seq := b.seq;
      r.last := b.last;
      r.order := b.order;
      types[s][typed[s]] := b.remote;
      b.phase := requested;
      undefine b.seq;
      undefine b.last;
    end;
    end;
    pending[s] := pending[s] + 1;
    typed[s] := typed[s] + 1;
  end;
end;

-- allocator grants the run of heads that continues api order from next_seq,
-- at most one per source, destinations and free entries counted in run order
ruleset n: run_t; held: slice_t; second: slice_t do
  rule "grant"
    run_ready(n, held, second) & (n < SLICES -> !run_ready(n + 1, held, second))
  ==>
  var source: array[0..SLICES-1] of slice_t;
  var dest: array[0..SLICES-1] of slice_t;
  begin
    for k: 0..SLICES-1 do
      if k < n then
        source[k] := holder_of(next_seq + k);
        dest[k] := destination(source[k], requests[source[k]][0].remote, k, held, second);
      else
        undefine source[k];
        undefine dest[k];
      end;
    end;
    for k: 0..SLICES-1 do
      if k < n then
        grant(source[k], dest[k]);
      end;
    end;
  end;
end;

-- egress sends the surplus queue's head batch, which leaves only with its token
ruleset s: slice_t do
  rule "egress"
    queue_head(s, true) < staged[s]
    & staging[s][queue_head(s, true)].phase = granted
    & credits[s] > 0
  ==>
  var i: order_t;
  begin
    i := queue_head(s, true);
    if queued[s] = QUEUE then
      error "input queue overflow";
    end;
    alias b: staging[s][i] do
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

    if staging[s][i].sent = FLITS then
      remove_batch(s, i);
    end;
  end;
end;

-- the local queue's head batch enters the own buffer ingress with its token,
-- in a step that no crossbar flit for this slice can take
ruleset s: slice_t do
  rule "local"
    queue_head(s, false) < staged[s]
    & staging[s][queue_head(s, false)].phase = granted
    & !crossbar_waiting(s)
  ==>
  var i: order_t;
  var f: flit_rec_t;
  begin
    i := queue_head(s, false);
    alias b: staging[s][i] do
      if b.dest != s then
        error "local batch granted another destination";
      end;
      f.order := b.order;
      f.dest := s;
      f.token := b.token;
      f.index := b.sent;
      b.sent := b.sent + 1;
    end;
    write_flit(s, 1, f);
    if staging[s][i].sent = FLITS then
      remove_batch(s, i);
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

    write_flit(o, 0, f);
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
             isundefined(token_owner[d][t]) | token_owner[d][t] >= b
           end "destination released out of api order";
    undefine token_owner[d][expected[d]];
    undefine window[d][k];
    expected[d] := (expected[d] + 1) % TOKENS;
    if free[d] = WINDOW then
      error "release credit beyond the window depth";
    end;
    free[d] := free[d] + 1;
    released := released + 1;
  end;
end;

-- keeps the final state from reading as a deadlock
rule "finished"
  all_done()
==>
begin
end;

-- remote masks: swapped single destinations, or both enabled
ruleset both: boolean do
  startstate "reset"
  begin
    for s: slice_t do
      for d: slice_t do
        remote_mask[s][d] := both | s != d;
      end;
    end;
    made := 0;
    numbered := 0;
    released := 0;
    next_seq := 0;
    for s: slice_t do
      undefine staging[s];
      staged[s] := 0;
      undefine types[s];
      typed[s] := 0;
      credits[s] := QUEUE;
      undefine requests[s];
      pending[s] := 0;
      next_token[s] := 0;
      free[s] := WINDOW;
      undefine queue[s];
      queued[s] := 0;
      undefine holder[s];
      undefine window[s];
      undefine filling[s];
      expected[s] := 0;
      undefine token_owner[s];
    end;
  end;
end;

invariant "one source holds the next patch_id"
  forall s: slice_t do
    forall x: slice_t do
      (heads(s, next_seq) & heads(x, next_seq)) -> s = x
    end
  end;

invariant "one request type queued for each request without a grant"
  forall s: slice_t do
    typed[s] = pending[s] & typed[s] = outstanding(s)
  end;

invariant "window credits conserved"
  forall d: slice_t do
    free[d] + held_tokens(d) = WINDOW
  end;
