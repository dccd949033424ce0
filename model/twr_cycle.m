-- one destination slice, one rule firing per clock cycle: the buffer ingress
-- with its two streams, window entries, the two banks with their write
-- queues, match, read side and release.
-- grants follow the allocator rules (tokens in grant order, start bank from
-- the running flit parity, one window credit per entry) and name the stream
-- that will carry the batch. the crossbar stream delivers a whole batch at a
-- time, in grant order or overtaken by the next crossbar batch, and has the
-- cycle whenever it has a flit. the local stream delivers its batches in
-- grant order, in the cycles that the crossbar leaves free, and only into a
-- bank queue with room for its flit and a crossbar flit behind it. either
-- stream may leave gaps anywhere. a batch may arrive in the cycle after its
-- grant and a freed entry's credit may be used in the next cycle, which is
-- sooner than the slice can do either.
--
-- left out: the allocator and crossbar themselves, overtaking by more than
-- one batch at a time, the clout register beyond its occupancy, and data
-- beyond the batch and flit identity of each row. slots hold four flits (two
-- rows per bank) instead of eight, and the window has three entries.

const
  WINDOW: 3;
  TOKENS: 4;
  SLOT: 4;
  ROWS: WINDOW * SLOT / 2;
  DEPTH: 4;
  OUTPUT: 3;
  -- places that a local flit leaves free in its bank queue, its own and one
  -- for a crossbar flit behind it
  LOCAL_ROOM: 2;
  -- the deepest write queue that the model reaches
  QUEUE_BOUND: 2;

type
  entry_t: 0..WINDOW-1;
  token_t: 0..TOKENS-1;
  bank_t: 0..1;
  row_t: 0..ROWS-1;
  flit_t: 0..SLOT-1;
  length_t: 2..SLOT;
  fill_t: 0..SLOT;
  place_t: 0..WINDOW-1;
  pick_t: 0..1;
  count_t: 0..WINDOW;

  -- crossbar or local
  stream_t: 0..1;

  -- the token doubles as the identity of a batch in flight
  entry_rec_t: record
    valid: boolean;
    complete: boolean;
    token: token_t;
    bank: bank_t;
    length: length_t;
    written: fill_t;
  end;

  write_rec_t: record
    entry: entry_t;
    index: flit_t;
    token: token_t;
  end;

  data_t: record
    token: token_t;
    index: flit_t;
  end;

  batch_t: record
    token: token_t;
    bank: bank_t;
    length: length_t;
  end;

  context_t: record
    batch: batch_t;
    entry: entry_t;
    left: fill_t;
  end;

var
  -- window and buffer
  window: array[entry_t] of entry_rec_t;
  queue: array[bank_t] of array[0..DEPTH-1] of write_rec_t;
  queued: array[bank_t] of 0..DEPTH;
  memory: array[bank_t] of array[row_t] of data_t;

  -- release; tokens are kept relative to the expected one, which is 0
  matched: entry_t;
  reading: entry_t;
  next_read: flit_t;
  in_flight: boolean;
  output: 0..OUTPUT;

  -- last flit of a batch read while the next one was already complete
  follow: boolean;

  -- allocator view of this destination
  next_token: token_t;
  parity: bank_t;
  credits: 0..WINDOW;

  -- granted batches not yet started, and the batch each stream is carrying
  waiting: array[stream_t] of array[place_t] of batch_t;
  waiting_count: array[stream_t] of count_t;
  context: array[stream_t] of context_t;

-- the expected token advances: every token moves down by one
procedure advance_tokens();
begin
  for k: entry_t do
    if window[k].valid then
      window[k].token := (window[k].token + TOKENS - 1) % TOKENS;
    end;
  end;
  for b: bank_t do
    for j: 0..DEPTH-1 do
      if j < queued[b] then
        queue[b][j].token := (queue[b][j].token + TOKENS - 1) % TOKENS;
      end;
    end;
    for r: row_t do
      if !isundefined(memory[b][r].token) then
        memory[b][r].token := (memory[b][r].token + TOKENS - 1) % TOKENS;
      end;
    end;
  end;
  for x: stream_t do
    for j: place_t do
      if j < waiting_count[x] then
        waiting[x][j].token := (waiting[x][j].token + TOKENS - 1) % TOKENS;
      end;
    end;
    if context[x].left > 0 then
      context[x].batch.token := (context[x].batch.token + TOKENS - 1) % TOKENS;
    end;
  end;
  next_token := (next_token + TOKENS - 1) % TOKENS;
end;

function bank_of(b: bank_t; i: flit_t): bank_t;
begin
  return (b + i) % 2;
end;

function row_of(k: entry_t; i: flit_t): row_t;
begin
  return k * (SLOT / 2) + i / 2;
end;

function busy(x: stream_t): boolean;
begin
  return context[x].left > 0;
end;

function has_flit(x: stream_t): boolean;
begin
  return busy(x) | waiting_count[x] > 0;
end;

function drained(): boolean;
begin
  return forall k: entry_t do !window[k].valid end
    & queued[0] = 0 & queued[1] = 0 & output = 0 & !in_flight
    & forall x: stream_t do !has_flit(x) end
    & credits = WINDOW;
end;

-- the start bank and index of the flit that stream x would deliver next
function next_bank(x: stream_t; pick: place_t): bank_t;
begin
  if busy(x) then
    return bank_of(context[x].batch.bank, context[x].batch.length - context[x].left);
  end;
  return waiting[x][pick].bank;
end;

procedure start(x: stream_t; pick: place_t);
begin
  context[x].batch := waiting[x][pick];
  context[x].left := waiting[x][pick].length;
  for j: place_t do
    if j >= pick & j < WINDOW - 1 then
      waiting[x][j] := waiting[x][j + 1];
    end;
  end;
  undefine waiting[x][WINDOW - 1];
  waiting_count[x] := waiting_count[x] - 1;
end;

procedure deliver(x: stream_t);
var i: flit_t;
var b: bank_t;
var found: boolean;
var slot: entry_t;
begin
  alias c: context[x] do
    i := c.batch.length - c.left;
    if i = 0 then
      found := false;
      for k: entry_t do
        if !found & !window[k].valid then
          slot := k;
          found := true;
        end;
      end;
      if !found then
        error "header with no free window entry";
      end;
      window[slot].valid := true;
      window[slot].complete := false;
      window[slot].token := c.batch.token;
      window[slot].bank := c.batch.bank;
      window[slot].length := c.batch.length;
      window[slot].written := 0;
      c.entry := slot;
    end;
    b := bank_of(c.batch.bank, i);
    if queued[b] = DEPTH then
      error "write queue overflow";
    end;
    queue[b][queued[b]].entry := c.entry;
    queue[b][queued[b]].index := i;
    queue[b][queued[b]].token := c.batch.token;
    queued[b] := queued[b] + 1;
    c.left := c.left - 1;
    if c.left = 0 then
      undefine c.batch;
      undefine c.entry;
    end;
  end;
end;

-- inputs of one cycle: a grant and its stream and length, a crossbar flit
-- (and which waiting batch it starts), a local flit offered, clout_ready
ruleset grant: 0..2; length: length_t; crossbar: boolean; pick: pick_t;
        offered: boolean; ready: boolean do
  rule "cycle"
    (grant > 0 -> credits > 0) & (grant = 0 -> length = 2)
    & (crossbar -> has_flit(0))
    & (pick > 0 -> crossbar & !busy(0) & waiting_count[0] >= 2)
    & (offered -> has_flit(1) & !crossbar)
    & (output = 0 -> ready)
  ==>
  var read_bank: bank_t;
  var read_entry: entry_t;
  var read_index: flit_t;
  var read_wanted: boolean;
  var read_done: boolean;
  var write_done: array[bank_t] of boolean;
  var pop: write_rec_t;
  var freed: entry_t;
  var next_match: entry_t;
  var found: boolean;
  var sent_flit: boolean;
  var new_complete: array[entry_t] of boolean;
  var match_idle: boolean;
  var next_ready: boolean;
  var issued: boolean;
  var admitted: boolean;
  var start_queued: array[bank_t] of 0..DEPTH;
  begin
    if follow & isundefined(matched) then
      error "gap between back-to-back batches";
    end;
    match_idle := isundefined(matched);
    next_ready := exists k: entry_t do
                    window[k].valid & window[k].complete & window[k].token = 0
                  end;
    issued := false;
    start_queued[0] := queued[0];
    start_queued[1] := queued[1];
    undefine freed;
    undefine next_match;
    for k: entry_t do
      new_complete[k] := false;
    end;

    -- read target: the batch being read, or the registered match
    read_wanted := false;
    if !isundefined(reading) then
      read_entry := reading;
      read_index := next_read;
      read_wanted := true;
    elsif !isundefined(matched) then
      read_entry := matched;
      read_index := 0;
      read_wanted := true;
    end;
    if read_wanted & output + (in_flight ? 1 : 0) + 1 > OUTPUT then
      read_wanted := false;
    end;
    if read_wanted then
      if !window[read_entry].valid then
        error "read of a freed entry";
      end;
      read_bank := bank_of(window[read_entry].bank, read_index);
    end;

    -- bank arbitration: a read loses only to a full write queue
    read_done := false;
    for x: bank_t do
      write_done[x] := false;
      if read_wanted & read_bank = x & queued[x] < DEPTH then
        read_done := true;
      elsif queued[x] > 0 then
        write_done[x] := true;
      end;
    end;

    -- writes
    for x: bank_t do
      if write_done[x] then
        pop := queue[x][0];
        for j := 0 to DEPTH - 2 do
          queue[x][j] := queue[x][j + 1];
        end;
        undefine queue[x][DEPTH - 1];
        queued[x] := queued[x] - 1;
        alias e: window[pop.entry] do
          if !e.valid | e.token != pop.token then
            error "write into an entry owned by another batch";
          end;
          if bank_of(e.bank, pop.index) != x then
            error "flit queued for the wrong bank";
          end;
          alias m: memory[x][row_of(pop.entry, pop.index)] do
            if !isundefined(m.token) then
              error "row written twice";
            end;
            m.token := pop.token;
            m.index := pop.index;
          end;
          e.written := e.written + 1;
          if e.written = e.length then
            new_complete[pop.entry] := true;
          end;
        end;
      end;
    end;

    -- read and issue
    follow := false;
    sent_flit := output > 0 & ready;
    output := output - (sent_flit ? 1 : 0) + (in_flight ? 1 : 0);
    in_flight := read_done;
    if read_done then
      alias e: window[read_entry] do
        alias m: memory[read_bank][row_of(read_entry, read_index)] do
          if isundefined(m.token) then
            error "read of an unwritten row";
          end;
          if m.token != e.token | m.index != read_index then
            error "read returned another batch's data";
          end;
        end;
        if read_index = 0 then
          if e.token != 0 then
            error "batch issued out of token order";
          end;
          issued := true;
          undefine matched;
          reading := read_entry;
        end;
        if read_index = e.length - 1 then
          follow := next_ready;
          freed := read_entry;
          undefine reading;
          undefine next_read;
        else
          next_read := read_index + 1;
        end;
      end;
    end;

    -- match: only into an empty register, against the registered token
    if match_idle then
      found := false;
      for k: entry_t do
        if window[k].valid & window[k].complete & window[k].token = 0 then
          if found then
            error "two complete entries match the expected token";
          end;
          next_match := k;
          found := true;
        end;
      end;
    end;

    -- buffer ingress: the crossbar flit has the cycle, a local flit needs room
    if crossbar then
      if !busy(0) then
        start(0, pick);
      end;
      deliver(0);
    elsif offered then
      admitted := start_queued[next_bank(1, 0)] <= DEPTH - LOCAL_ROOM;
      if admitted then
        if !busy(1) then
          start(1, 0);
        end;
        deliver(1);
      end;
    end;

    -- grant, usable from the next cycle
    if grant > 0 then
      alias w: waiting[grant - 1][waiting_count[grant - 1]] do
        w.token := next_token;
        w.bank := parity;
        w.length := length;
      end;
      waiting_count[grant - 1] := waiting_count[grant - 1] + 1;
      next_token := (next_token + 1) % TOKENS;
      parity := (parity + length) % 2;
      credits := credits - 1;
    end;

    -- registered updates
    for k: entry_t do
      if new_complete[k] then
        window[k].complete := true;
      end;
    end;
    if !isundefined(next_match) then
      matched := next_match;
    end;
    if issued then
      advance_tokens();
    end;
    if !isundefined(freed) then
      for j: flit_t do
        undefine memory[bank_of(window[freed].bank, j)][row_of(freed, j)];
      end;
      undefine window[freed];
      window[freed].valid := false;
      credits := credits + 1;
    end;
  end;
end;

startstate "reset"
begin
  for k: entry_t do
    undefine window[k];
    window[k].valid := false;
  end;
  undefine queue;
  queued[0] := 0;
  queued[1] := 0;
  undefine memory;
  undefine matched;
  undefine reading;
  undefine next_read;
  in_flight := false;
  output := 0;
  follow := false;
  next_token := 0;
  parity := 0;
  credits := WINDOW;
  undefine waiting;
  for x: stream_t do
    waiting_count[x] := 0;
    undefine context[x];
    context[x].left := 0;
  end;
end;

invariant "write queue depth within the bound"
  queued[0] <= QUEUE_BOUND & queued[1] <= QUEUE_BOUND;

liveness "window drains"
  drained();
