-- one destination slice, one rule firing per clock cycle: window entries,
-- the two banks with their write queues, match, read side and release.
-- arrivals follow the allocator and crossbar rules (tokens in grant order,
-- start bank from the running flit parity, one window credit per entry, a
-- whole batch at a time), in token order or overtaken by the next batch, with
-- gaps anywhere. a freed entry's credit may be used in the next cycle, which
-- is sooner than the exchange can deliver it.
--
-- left out: the allocator and crossbar themselves, the clout register beyond
-- its occupancy, and data beyond the batch and flit identity of each row.
-- slots hold four flits (two rows per bank) instead of eight, and the window
-- has three entries.

const
  WINDOW: 3;
  TOKENS: 4;
  SLOT: 4;
  ROWS: WINDOW * SLOT / 2;
  DEPTH: 4;
  OUTPUT: 3;

type
  entry_t: 0..WINDOW-1;
  token_t: 0..TOKENS-1;
  bank_t: 0..1;
  row_t: 0..ROWS-1;
  flit_t: 0..SLOT-1;
  length_t: 2..SLOT;
  fill_t: 0..SLOT;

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

var
  -- window and buffer
  window: array[entry_t] of entry_rec_t;
  filling: entry_t;
  queue: array[bank_t] of array[0..DEPTH-1] of write_rec_t;
  queued: array[bank_t] of 0..DEPTH;
  memory: array[bank_t] of array[row_t] of data_t;

  -- release
  expected: token_t;
  matched: entry_t;
  reading: entry_t;
  next_read: flit_t;
  in_flight: boolean;
  output: 0..OUTPUT;

  -- last flit of a batch read while the next one was already complete
  follow: boolean;

  -- arrivals: the allocator's token and start bank, the exchange's order
  next_token: token_t;
  parity: bank_t;
  credits: 0..WINDOW;
  current: batch_t;
  flits_left: fill_t;
  held: batch_t;

function bank_of(b: bank_t; i: flit_t): bank_t;
begin
  return (b + i) % 2;
end;

function row_of(k: entry_t; i: flit_t): row_t;
begin
  return k * (SLOT / 2) + i / 2;
end;

function drained(): boolean;
begin
  return forall k: entry_t do !window[k].valid end
    & queued[0] = 0 & queued[1] = 0 & output = 0 & !in_flight
    & flits_left = 0 & isundefined(held.token) & credits = WINDOW;
end;

procedure grant(length: length_t; var b: batch_t);
begin
  b.token := next_token;
  b.bank := parity;
  b.length := length;
  next_token := (next_token + 1) % TOKENS;
  parity := (parity + length) % 2;
  credits := credits - 1;
end;

-- inputs of one cycle: a flit or a gap, clout_ready, and at a batch boundary
-- the lengths of the next batch and whether it is overtaken by the one after
ruleset arrive: boolean; ready: boolean; swap: boolean; first: length_t; second: length_t do
  rule "cycle"
    (arrive & flits_left = 0 & isundefined(held.token)
       -> (swap -> credits >= 2) & credits > 0)
    & (!(arrive & flits_left = 0 & isundefined(held.token)) -> !swap & first = 2)
    & (!(arrive & flits_left = 0 & isundefined(held.token) & swap) -> second = 2)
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
  var header: boolean;
  var slot: entry_t;
  var i: flit_t;
  var b: bank_t;
  var sent_flit: boolean;
  var new_complete: array[entry_t] of boolean;
  var match_idle: boolean;
  var token_now: token_t;
  var next_ready: boolean;
  begin
    if follow & isundefined(matched) then
      error "gap between back-to-back batches";
    end;
    match_idle := isundefined(matched);
    token_now := expected;
    next_ready := exists k: entry_t do
                    window[k].valid & window[k].complete & window[k].token = expected
                  end;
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
          if e.token != expected then
            error "batch issued out of token order";
          end;
          expected := (expected + 1) % TOKENS;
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
        if window[k].valid & window[k].complete & window[k].token = token_now then
          if found then
            error "two complete entries match the expected token";
          end;
          next_match := k;
          found := true;
        end;
      end;
    end;

    -- arrival
    if arrive then
      if flits_left = 0 then
        if !isundefined(held.token) then
          current := held;
          undefine held;
        elsif swap then
          grant(first, held);
          grant(second, current);
        else
          grant(first, current);
        end;
        flits_left := current.length;
        header := true;
      else
        header := false;
      end;
      i := current.length - flits_left;
      if header then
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
        window[slot].token := current.token;
        window[slot].bank := current.bank;
        window[slot].length := current.length;
        window[slot].written := 0;
        filling := slot;
      end;
      b := bank_of(current.bank, i);
      if queued[b] = DEPTH then
        error "write queue overflow";
      end;
      queue[b][queued[b]].entry := filling;
      queue[b][queued[b]].index := i;
      queue[b][queued[b]].token := current.token;
      queued[b] := queued[b] + 1;
      flits_left := flits_left - 1;
      if flits_left = 0 then
        undefine current;
        undefine filling;
      end;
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
  undefine filling;
  undefine queue;
  queued[0] := 0;
  queued[1] := 0;
  undefine memory;
  expected := 0;
  undefine matched;
  undefine reading;
  undefine next_read;
  in_flight := false;
  output := 0;
  follow := false;
  next_token := 0;
  parity := 0;
  credits := WINDOW;
  undefine current;
  flits_left := 0;
  undefine held;
end;

invariant "write queue holds at most two flits"
  queued[0] <= 2 & queued[1] <= 2;

liveness "window drains"
  drained();
