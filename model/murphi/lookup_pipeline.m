-- SIZES
-- Lines A, B and D share set X, line C is in set Y and line E in set Z.
-- X and Y are rows 0 and 1 of the bank in metadata line 0. Z is metadata line 1, which maps to the same
-- tag-cache slot, so its row is row 0 again. Row 1 of metadata line 1 belongs to a set that no request uses.
-- Only A is written, the other lines are only read.
-- The recency order is left out: a miss takes the lowest way outside the pending mask, and a hit still
-- writes its row back as a recency-only update, so the buffer sees the same traffic.
const
  WAYS: 2;
  ENTRIES: 2;
  READ_LIMIT: 1;          -- merged reads an entry takes here; a further read waits
  QUEUE_DEPTH: 2;
  IN_FLIGHT: 2;           -- mesh request credits
  BUFFER_ROWS: 2;
  ORDER_DEPTH: 2;
  ARRIVALS: 6;            -- read A, write A, read B, read D, read C, read E

type
  line_t: 0..4;
  set_t: 0..2;
  row_index_t: 0..1;
  meta_t: 0..1;
  tag_t: 0..2;
  way_t: 0..WAYS-1;
  entry_index_t: 0..ENTRIES-1;

  way_state_t: record
    valid: boolean;
    tag: tag_t;
    dirty: boolean;
  end;

  ways_t: array [way_t] of way_state_t;

  row_t: record
    ways: ways_t;
  end;

  request_t: record
    valid: boolean;
    write: boolean;
    line: line_t;
  end;

  slot_state_t: enum { SLOT_VALID, SLOT_READOUT, SLOT_FETCHING, SLOT_INSTALL };

  entry_t: record
    line: line_t;
    way: way_t;
    line_pending: boolean; -- fill not yet handed to the scheduler
    victim: line_t;        -- dirty victim, until its write-back has left
    reads: 0..READ_LIMIT;
    write_merged: boolean;
  end;

  buffer_item_t: record
    row: row_index_t;
    content: row_t;
  end;

  event_t: enum { NO_EVENT, VICTIM_LEAVES, INSTALL_PUSHED, FETCH_RETURNS };

var
  -- PIPELINE
  queue: record count: 0..QUEUE_DEPTH; item: array [0..QUEUE_DEPTH-1] of request_t; end;
  lookup: request_t;
  compare: request_t;
  compare_row: row_t;                     -- macro row read in the lookup cycle
  compare_slot_ok: boolean;
  update: request_t;
  update_row: row_t;                      -- merged with the write-back buffer in the compare cycle
  update_slot_ok: boolean;
  update_match: 0..ENTRIES;
  update_victim_match: boolean;
  update_hazard: boolean;                 -- the request ahead changed this set beyond its recency order

  -- TABLES
  macro: array [row_index_t] of row_t;
  buffer: record count: 0..BUFFER_ROWS; item: array [0..BUFFER_ROWS-1] of buffer_item_t; end;
  slot: record
    state: slot_state_t;
    holder: meta_t;
    target: meta_t;
    dirty: boolean;
    fetched: array [row_index_t] of row_t;
  end;
  entries: array [entry_index_t] of entry_t;
  hbm_meta: array [meta_t] of array [row_index_t] of row_t;

  -- CHECKER
  reference: array [set_t] of ways_t;
  decided_now: boolean;                   -- a request was decided in the last cycle
  order: record count: 0..ORDER_DEPTH; item: array [0..ORDER_DEPTH-1] of request_t; end;

-- ADDRESS MAP
function set_of(line: line_t): set_t;
begin
  if line <= 2 then return 0; elsif line = 3 then return 1; else return 2; endif;
end;

function tag_of(line: line_t): tag_t;
begin
  if line <= 2 then return line; else return 0; endif;
end;

function line_of(set: set_t; tag: tag_t): line_t;
begin
  if set = 0 then return tag; elsif set = 1 then return 3; else return 4; endif;
end;

function row_of(set: set_t): row_index_t;
begin
  if set = 1 then return 1; else return 0; endif;
end;

function meta_of(set: set_t): meta_t;
begin
  if set = 2 then return 1; else return 0; endif;
end;

-- ROW HELPERS
procedure empty_row(var row: row_t);
begin
  for w: way_t do
    row.ways[w].valid := false;
    undefine row.ways[w].tag;
    row.ways[w].dirty := false;
  endfor;
end;

function row_empty(row: row_t): boolean;
begin
  return forall w: way_t do !row.ways[w].valid endforall;
end;

function find_way(row: row_t; tag: tag_t): 0..WAYS;
begin
  for w: way_t do
    if row.ways[w].valid & row.ways[w].tag = tag then return w; endif;
  endfor;
  return WAYS;
end;

function reference_way(set: set_t; tag: tag_t): 0..WAYS;
begin
  for w: way_t do
    if reference[set][w].valid & reference[set][w].tag = tag then return w; endif;
  endfor;
  return WAYS;
end;

function same_ways(a: row_t; b: ways_t): boolean;
begin
  return forall w: way_t do
    a.ways[w].valid = b[w].valid & a.ways[w].dirty = b[w].dirty
    & (!a.ways[w].valid | a.ways[w].tag = b[w].tag)
  endforall;
end;

function buffer_holds(row: row_index_t): boolean;
begin
  return exists i: 0..BUFFER_ROWS-1 do i < buffer.count & buffer.item[i].row = row endexists;
end;

-- The newest copy of a row in the bank: the write-back buffer if it holds the row, else the macro.
function bank_row(row: row_index_t): row_t;
var found: row_t;
    hit: boolean;
begin
  hit := false;
  for i: 0..BUFFER_ROWS-1 do
    if i < buffer.count & buffer.item[i].row = row then
      found := buffer.item[i].content;
      hit := true;
    endif;
  endfor;
  if hit then return found; else return macro[row]; endif;
end;

-- Where the current copy of a set's row lives.
function design_row(set: set_t): row_t;
begin
  if slot.holder = meta_of(set) & (slot.state = SLOT_VALID | slot.state = SLOT_READOUT) then
    return bank_row(row_of(set));
  else
    return hbm_meta[meta_of(set)][row_of(set)];
  endif;
end;

-- Rumur cannot pass a returned record straight into another call, so these copy it first.
function design_matches(set: set_t): boolean;
var row: row_t;
begin
  row := design_row(set);
  return same_ways(row, reference[set]);
end;

function bank_row_empty(index: row_index_t): boolean;
var row: row_t;
begin
  row := bank_row(index);
  return row_empty(row);
end;

-- MISS-STATUS HELPERS
function busy(e: entry_index_t): boolean;
begin
  return entries[e].line_pending | !isundefined(entries[e].victim);
end;

function entry_for_line(line: line_t): 0..ENTRIES;
begin
  for e: entry_index_t do
    if entries[e].line_pending & entries[e].line = line then return e; endif;
  endfor;
  return ENTRIES;
end;

function way_pending(set: set_t; way: way_t): boolean;
begin
  return exists e: entry_index_t do
    entries[e].line_pending & set_of(entries[e].line) = set & entries[e].way = way
  endexists;
end;

function meta_pending(meta: meta_t): boolean;
begin
  return exists e: entry_index_t do busy(e) & meta_of(set_of(entries[e].line)) = meta endexists;
end;

function victim_match(line: line_t): boolean;
begin
  return exists e: entry_index_t do !isundefined(entries[e].victim) & entries[e].victim = line endexists;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_index_t do
    if !busy(e) then return e; endif;
  endfor;
  return ENTRIES;
end;

procedure clear_entry(e: entry_index_t);
begin
  undefine entries[e].line;
  undefine entries[e].way;
  entries[e].line_pending := false;
  undefine entries[e].victim;
  entries[e].reads := 0;
  entries[e].write_merged := false;
end;

procedure release_if_idle(e: entry_index_t);
begin
  if !busy(e) then clear_entry(e); endif;
end;

-- PIPELINE HELPERS
function in_flight(): 0..IN_FLIGHT + 3;
begin
  return queue.count + (lookup.valid ? 1 : 0) + (compare.valid ? 1 : 0) + (update.valid ? 1 : 0);
end;

procedure clear_request(var request: request_t);
begin
  request.valid := false;
  undefine request.write;
  undefine request.line;
end;

procedure clear_compare();
begin
  clear_request(compare);
  undefine compare_row;
  compare_slot_ok := false;
end;

procedure clear_update();
begin
  clear_request(update);
  undefine update_row;
  update_slot_ok := false;
  update_match := ENTRIES;
  update_victim_match := false;
  update_hazard := false;
end;

procedure push_front(request: request_t);
begin
  assert queue.count < QUEUE_DEPTH "no room to push a request back";
  for i: 0..QUEUE_DEPTH-1 do
    if QUEUE_DEPTH - 1 - i >= 1 then queue.item[QUEUE_DEPTH-1-i] := queue.item[QUEUE_DEPTH-2-i]; endif;
  endfor;
  queue.item[0] := request;
  queue.count := queue.count + 1;
end;

-- ORDER CHECK
-- The oldest undecided request to a line must be the one decided.
procedure decided(request: request_t);
var position: 0..ORDER_DEPTH;
begin
  position := ORDER_DEPTH;
  for i: 0..ORDER_DEPTH-1 do
    if position = ORDER_DEPTH & i < order.count & order.item[i].line = request.line then position := i; endif;
  endfor;
  assert position < ORDER_DEPTH "decided request was never received";
  assert order.item[position].write = request.write "requests to one line decided out of arrival order";
  for i: 0..ORDER_DEPTH-1 do
    if i >= position & i + 1 < order.count then order.item[i] := order.item[i+1]; endif;
  endfor;
  undefine order.item[order.count - 1];
  order.count := order.count - 1;
end;

-- START
startstate "after the metadata clear"
  undefine queue;
  queue.count := 0;
  clear_request(lookup);
  clear_compare();
  clear_update();
  for r: row_index_t do empty_row(macro[r]); endfor;
  undefine buffer;
  buffer.count := 0;
  slot.state := SLOT_VALID;
  slot.holder := 0;
  undefine slot.target;
  slot.dirty := false;
  undefine slot.fetched;
  for e: entry_index_t do clear_entry(e); endfor;
  for m: meta_t do for r: row_index_t do empty_row(hbm_meta[m][r]); endfor; endfor;
  for s: set_t do for w: way_t do
    reference[s][w].valid := false;
    undefine reference[s][w].tag;
    reference[s][w].dirty := false;
  endfor; endfor;
  undefine order;
  order.count := 0;
  decided_now := false;
endstartstate;

-- ONE CLOCK CYCLE
-- A miss-side event never shares a cycle with an arrival. An arrival only enters the queue, so its lookup
-- sees an event of the cycle before in the same way, and the state space is a third smaller.
ruleset arrival: 0..ARRIVALS; event: event_t; target: entry_index_t do
  rule "clock"
    (arrival = 0 | in_flight() < IN_FLIGHT)
    & (event = NO_EVENT | arrival = 0)
    & (event != VICTIM_LEAVES | !isundefined(entries[target].victim))
    & (event != INSTALL_PUSHED | entries[target].line_pending)
    & (event != FETCH_RETURNS | (target = 0 & slot.state = SLOT_FETCHING))
    & (event != NO_EVENT | target = 0)
  ==>
  var waiting: boolean;
      write_row: boolean;
      essential: boolean;
      new_row: row_t;
      seen: row_t;
      line: line_t;
      set: set_t;
      way: 0..WAYS;
      e: 0..ENTRIES;
      port_busy: boolean;
      lookup_reads: boolean;
      blocked: boolean;
      next_row: row_t;
      next_match: 0..ENTRIES;
      next_victim_match: boolean;
      next_slot_ok: boolean;
      incoming: request_t;
  begin
    -- EVENTS FROM THE MISS SIDE
    switch event
    case VICTIM_LEAVES:
      undefine entries[target].victim;
      release_if_idle(target);
    case INSTALL_PUSHED:
      entries[target].line_pending := false;
      release_if_idle(target);
    case FETCH_RETURNS:
      for r: row_index_t do slot.fetched[r] := hbm_meta[slot.target][r]; endfor;
      slot.state := SLOT_INSTALL;
    else
    endswitch;

    -- COMPARE STAGE
    -- It sees the entries and the buffer as they stand at the start of the cycle.
    if compare.valid then
      if buffer_holds(row_of(set_of(compare.line))) then
        next_row := bank_row(row_of(set_of(compare.line)));
      else
        next_row := compare_row;
      endif;
      next_match := entry_for_line(compare.line);
      next_victim_match := victim_match(compare.line);
    endif;
    if lookup.valid then
      next_slot_ok := slot.state = SLOT_VALID & slot.holder = meta_of(set_of(lookup.line));
    endif;

    -- UPDATE STAGE
    -- The decision reads again what can change after the compare: entry state, free entries and the slot.
    decided_now := update.valid;
    waiting := false;
    write_row := false;
    essential := false;
    if update.valid then
      line := update.line;
      set := set_of(line);
      seen := update_row;
      way := find_way(seen, tag_of(line));
      blocked := buffer.count = BUFFER_ROWS & !buffer_holds(row_of(set));

      if update_hazard then
        waiting := true;

      elsif !update_slot_ok | slot.state != SLOT_VALID | slot.holder != meta_of(set) then
        -- tag-cache miss: displace the slot unless a miss is pending in any of its sets
        waiting := true;
        if slot.state = SLOT_VALID & slot.holder != meta_of(set) & !meta_pending(slot.holder) then
          slot.state := SLOT_READOUT;
          slot.target := meta_of(set);
        endif;

      elsif update_match < ENTRIES & !(entries[update_match].line_pending & entries[update_match].line = line) then
        -- the matched entry is no longer pending
        waiting := true;

      elsif update_match < ENTRIES then
        e := update_match;
        if update.write then
          assert way < WAYS & way = entries[e].way "pending line missing from its row";
          if entries[e].write_merged | (blocked & !seen.ways[way].dirty) then
            waiting := true;
          else
            assert reference_way(set, tag_of(line)) = way "merge sees a stale row";
            entries[e].write_merged := true;
            new_row := seen;
            new_row.ways[way].dirty := true;
            write_row := !seen.ways[way].dirty;
            essential := write_row;
            reference[set][way].dirty := true;
            decided(update);
          endif;
        elsif entries[e].reads < READ_LIMIT then
          entries[e].reads := entries[e].reads + 1;
          decided(update);
        else
          waiting := true;
        endif;

      elsif update_victim_match then
        waiting := true;

      elsif way < WAYS & update.write & !seen.ways[way].dirty & blocked then
        waiting := true;

      elsif way < WAYS then
        -- hit
        assert entry_for_line(line) = ENTRIES "hit on a line with a pending miss";
        assert reference_way(set, tag_of(line)) = way "hit sees a stale row";
        new_row := seen;
        write_row := true;
        if update.write & !seen.ways[way].dirty then
          new_row.ways[way].dirty := true;
          essential := true;
        endif;
        if update.write then reference[set][way].dirty := true; endif;
        decided(update);

      else
        -- miss: the victim is the lowest way outside the pending mask
        way := WAYS;
        for w: way_t do
          if way = WAYS & !way_pending(set, w) then way := w; endif;
        endfor;
        e := free_entry();
        if way = WAYS | blocked
           | (e = ENTRIES & (!update.write | (seen.ways[way].valid & seen.ways[way].dirty))) then
          waiting := true;
        else
          assert reference_way(set, tag_of(line)) = WAYS "miss on a line that is present";
          assert !victim_match(line) "slow-tier read would overtake the write-back of its line";
          assert seen.ways[way].valid = reference[set][way].valid
                 & seen.ways[way].dirty = reference[set][way].dirty
                 & (!seen.ways[way].valid | seen.ways[way].tag = reference[set][way].tag) "victim taken from a stale row";
          -- a write miss with a clean victim needs no entry
          if !update.write | (seen.ways[way].valid & seen.ways[way].dirty) then
            entries[e].line := line;
            entries[e].way := way;
            entries[e].line_pending := !update.write;
            entries[e].reads := 0;
            entries[e].write_merged := false;
            if seen.ways[way].valid & seen.ways[way].dirty then
              entries[e].victim := line_of(set, seen.ways[way].tag);
            endif;
          endif;
          new_row := seen;
          new_row.ways[way].valid := true;
          new_row.ways[way].tag := tag_of(line);
          new_row.ways[way].dirty := update.write;
          write_row := true;
          essential := true;
          reference[set][way].valid := true;
          reference[set][way].tag := tag_of(line);
          reference[set][way].dirty := update.write;
          decided(update);
        endif;
      endif;

      -- A recency-only update that finds the buffer full is dropped.
      if write_row & blocked then
        assert !essential "essential update with the write-back buffer full";
        write_row := false;
      endif;
    endif;

    -- MACRO PORT
    -- Slot read-out and install come first, then a lookup, then a drain.
    port_busy := false;
    if slot.state = SLOT_READOUT then
      if slot.dirty then
        for r: row_index_t do hbm_meta[slot.holder][r] := bank_row(r); endfor;
      endif;
      slot.dirty := false;
      slot.state := SLOT_FETCHING;
      port_busy := true;
    elsif slot.state = SLOT_INSTALL then
      for r: row_index_t do macro[r] := slot.fetched[r]; endfor;
      -- buffered copies of the installed rows belong to the old line and are dropped
      undefine buffer;
      buffer.count := 0;
      undefine slot.fetched;
      slot.holder := slot.target;
      undefine slot.target;
      slot.state := SLOT_VALID;
      port_busy := true;
    endif;

    lookup_reads := lookup.valid & !port_busy & buffer.count < BUFFER_ROWS;

    if waiting then decided_now := false; endif;

    -- STAGE MOVES
    -- A waiting request is looked up again, and every request behind it goes back to the queue.
    if waiting then
      if compare.valid then
        if lookup.valid then push_front(lookup); endif;
        push_front(compare);
      elsif lookup.valid then
        push_front(lookup);
      endif;
      lookup := update;
      clear_compare();
      clear_update();
    else
      if compare.valid then
        update := compare;
        update_slot_ok := compare_slot_ok;
        update_row := next_row;
        update_match := next_match;
        update_victim_match := next_victim_match;
        update_hazard := write_row & essential & set_of(compare.line) = set;
      else
        clear_update();
      endif;
      if lookup_reads then
        compare := lookup;
        compare_row := macro[row_of(set_of(lookup.line))];
        compare_slot_ok := next_slot_ok;
        clear_request(lookup);
      else
        clear_compare();
      endif;
    endif;

    -- DRAIN AND ROW UPDATE
    -- A drain needs a cycle in which the lookup does not read the macro.
    if !port_busy & !lookup_reads & buffer.count > 0 then
      macro[buffer.item[0].row] := buffer.item[0].content;
      for i: 0..BUFFER_ROWS-1 do
        if i + 1 < BUFFER_ROWS then buffer.item[i] := buffer.item[i+1]; endif;
      endfor;
      undefine buffer.item[BUFFER_ROWS-1];
      buffer.count := buffer.count - 1;
    endif;

    -- An update to a row already in the buffer replaces it there.
    if write_row then
      if essential then slot.dirty := true; endif;
      if buffer_holds(row_of(set)) then
        for i: 0..BUFFER_ROWS-1 do
          if i < buffer.count & buffer.item[i].row = row_of(set) then buffer.item[i].content := new_row; endif;
        endfor;
      else
        assert buffer.count < BUFFER_ROWS "write-back buffer overflow";
        buffer.item[buffer.count].row := row_of(set);
        buffer.item[buffer.count].content := new_row;
        buffer.count := buffer.count + 1;
      endif;
    endif;

    if !lookup.valid & queue.count > 0 then
      lookup := queue.item[0];
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < QUEUE_DEPTH then queue.item[i] := queue.item[i+1]; endif;
      endfor;
      undefine queue.item[QUEUE_DEPTH-1];
      queue.count := queue.count - 1;
    endif;

    -- ARRIVAL
    if arrival > 0 then
      incoming.valid := true;
      incoming.write := arrival = 2;
      if arrival <= 2 then incoming.line := 0; else incoming.line := arrival - 2; endif;
      assert queue.count < QUEUE_DEPTH "request queue overflow";
      queue.item[queue.count] := incoming;
      queue.count := queue.count + 1;
      assert order.count < ORDER_DEPTH "too many undecided requests";
      order.item[order.count] := incoming;
      order.count := order.count + 1;
    endif;
  endrule;
endruleset;

-- PROPERTIES
invariant "rows match the reference"
  forall s: set_t do design_matches(s) endforall;

invariant "unused row stays empty"
  row_empty(hbm_meta[1][1]) & ((slot.holder = 1 & slot.state = SLOT_VALID) -> bank_row_empty(1));

invariant "one way per line"
  forall s: set_t do
    !(reference[s][0].valid & reference[s][1].valid & reference[s][0].tag = reference[s][1].tag)
  endforall;

invariant "pending line stays in its row"
  forall e: entry_index_t do
    entries[e].line_pending -> (reference[set_of(entries[e].line)][entries[e].way].valid
                                & reference[set_of(entries[e].line)][entries[e].way].tag = tag_of(entries[e].line))
  endforall;

invariant "one entry per pending line and way"
  forall e: entry_index_t do forall f: entry_index_t do
    (e != f & entries[e].line_pending & entries[f].line_pending)
      -> (entries[e].line != entries[f].line
          & !(set_of(entries[e].line) = set_of(entries[f].line) & entries[e].way = entries[f].way))
  endforall endforall;

-- No request can replay for ever: some request is decided again, or the pipeline empties.
liveness "pipeline makes progress"
  decided_now | (queue.count = 0 & !lookup.valid & !compare.valid & !update.valid);
