-- SIZES
-- Lines A (0) and B (1) share set 0, line C (2) is in set 1 and is only read. Metadata line s holds set s,
-- and both metadata lines map to the one tag-cache slot, so every change of set is a tag-cache miss.
-- Credits count messages here, not flits.
const
  WAYS: 1;
  ENTRIES: 1;
  READ_SLOTS: 2;
  FILL_LINES: 2;
  VICTIM_LINES: 1;
  REQUEST_DEPTH: 2;
  RESPONSE_DEPTH: 1;
  HBM_DEPTH: 1;
  HBM_RESPONSE_DEPTH: 1;
  SLOW_DEPTH: 1;
  SLOW_RESPONSE_DEPTH: 1;
  LINE_COUNT: 3;
  SET_COUNT: 2;
  ADDRESS_COUNT: 2 * WAYS + 2;   -- data of (set, way), then the two metadata lines

type
  line_t: 0..LINE_COUNT-1;
  set_t: 0..SET_COUNT-1;
  tag_t: 0..1;
  way_t: 0..WAYS-1;
  value_t: 0..1;
  id_t: scalarset(REQUEST_DEPTH);
  entry_t: 0..ENTRIES-1;
  victim_t: 0..VICTIM_LINES-1;
  address_t: 0..ADDRESS_COUNT-1;
  count_t: 0..4;

  end_t: enum { BLOCK, MESH, HBM, SLOW };
  end_state_t: enum { RUNNING, IN_RESET };
  link_name_t: enum { MESH_REQ, MESH_RSP, HBM_REQ, HBM_RSP, SLOW_REQ, SLOW_RSP };

  way_state_t: record
    valid: boolean;
    tag: tag_t;
    dirty: boolean;
  end;

  row_t: record
    ways: array [way_t] of way_state_t;
    lru: way_t;
  end;

  link_t: record
    credits: count_t;      -- sender's counter
    granted: boolean;      -- receiver has made its initial grant
  end;

  -- MESH MESSAGES
  mesh_request_t: record
    id: id_t;
    write: boolean;
    line: line_t;
    value: value_t;
  end;

  mesh_response_t: record
    id: id_t;
    write: boolean;
    value: value_t;
  end;

  -- HBM3 MESSAGES
  reader_kind_t: enum { TO_MESH, TO_VICTIM, TO_TAGS };

  reader_t: record
    kind: reader_kind_t;
    id: id_t;
    victim: victim_t;
  end;

  hbm_request_t: record
    write: boolean;
    address: address_t;
    value: value_t;
    row: row_t;
    reader: reader_t;
  end;

  hbm_response_t: record
    value: value_t;
    row: row_t;
    reader: reader_t;
  end;

  -- SLOW-TIER MESSAGES
  slow_request_t: record
    write: boolean;
    line: line_t;
    value: value_t;
    entry: entry_t;
  end;

  slow_response_t: record
    entry: entry_t;
    value: value_t;
  end;

  -- SLICE TABLES
  slot_state_t: enum { SLOT_EMPTY, SLOT_VALID, SLOT_TRANSIT };

  slot_t: record
    state: slot_state_t;
    set: set_t;
    dirty: boolean;
    fetching: boolean;
    row: row_t;
  end;

  read_slot_t: record
    busy: boolean;
    id: id_t;
    late: boolean;         -- arrived after a merged write
  end;

  entry_record_t: record
    busy: boolean;
    line: line_t;
    way: way_t;
    victim_line: line_t;   -- dirty victim whose write-back has not left yet
    fill_wanted: boolean;
    fill_arrived: boolean;
    fill_value: value_t;
    reads: array [0..READ_SLOTS-1] of read_slot_t;
    has_write: boolean;
    write_value: value_t;
    written: boolean;      -- new line sent to HBM3
  end;

  victim_state_t: enum { VICTIM_FREE, VICTIM_READING, VICTIM_DATA, VICTIM_META };

  victim_record_t: record
    state: victim_state_t;
    line: line_t;
    value: value_t;
    set: set_t;
    row: row_t;
  end;

  phase_t: enum { SWEEPING, CLEARING, OPEN };

  outstanding_t: record
    busy: boolean;
    write: boolean;
    line: line_t;
    expected: value_t;
  end;

var
  -- RESETS
  resets_left: 0..1;
  ends: array [end_t] of end_state_t;
  links: array [link_name_t] of link_t;

  -- CHANNELS (wire and receiver buffer together)
  mesh_requests: record count: 0..REQUEST_DEPTH; item: array [0..REQUEST_DEPTH-1] of mesh_request_t; end;
  mesh_responses: record count: 0..RESPONSE_DEPTH; item: array [0..RESPONSE_DEPTH-1] of mesh_response_t; end;
  hbm_requests: record count: 0..HBM_DEPTH; item: array [0..HBM_DEPTH-1] of hbm_request_t; end;
  hbm_responses: record count: 0..HBM_RESPONSE_DEPTH; item: array [0..HBM_RESPONSE_DEPTH-1] of hbm_response_t; end;
  slow_requests: record count: 0..SLOW_DEPTH; item: array [0..SLOW_DEPTH-1] of slow_request_t; end;
  slow_responses: record count: 0..SLOW_RESPONSE_DEPTH; item: array [0..SLOW_RESPONSE_DEPTH-1] of slow_response_t; end;

  -- SLICE
  phase: phase_t;
  clear_next: 0..SET_COUNT;
  slot: slot_t;
  entries: array [entry_t] of entry_record_t;
  victims: array [victim_t] of victim_record_t;

  -- PARTNERS
  outstanding: array [id_t] of outstanding_t;
  hbm_data: array [0..2*WAYS-1] of value_t;
  hbm_meta: array [set_t] of row_t;
  slow_data: array [line_t] of value_t;

  -- CHECKER
  last_write: array [line_t] of value_t;

-- ADDRESS MAP
function set_of(line: line_t): set_t;
begin
  if line = 2 then return 1; else return 0; endif;
end;

function tag_of(line: line_t): tag_t;
begin
  if line = 1 then return 1; else return 0; endif;
end;

function line_of(set: set_t; tag: tag_t): line_t;
begin
  if set = 1 then return 2; else return tag; endif;
end;

function data_address(set: set_t; way: way_t): address_t;
begin
  return set * WAYS + way;
end;

function meta_address(set: set_t): address_t;
begin
  return 2 * WAYS + set;
end;

-- LINK HELPERS
function sender_of(link: link_name_t): end_t;
begin
  switch link
  case MESH_REQ: return MESH;
  case HBM_RSP: return HBM;
  case SLOW_RSP: return SLOW;
  else return BLOCK;
  endswitch;
end;

function receiver_of(link: link_name_t): end_t;
begin
  switch link
  case MESH_RSP: return MESH;
  case HBM_REQ: return HBM;
  case SLOW_REQ: return SLOW;
  else return BLOCK;
  endswitch;
end;

function depth_of(link: link_name_t): count_t;
begin
  switch link
  case MESH_REQ: return REQUEST_DEPTH;
  case MESH_RSP: return RESPONSE_DEPTH;
  case HBM_REQ: return HBM_DEPTH;
  case HBM_RSP: return HBM_RESPONSE_DEPTH;
  case SLOW_REQ: return SLOW_DEPTH;
  else return SLOW_RESPONSE_DEPTH;
  endswitch;
end;

function held_of(link: link_name_t): count_t;
begin
  switch link
  case MESH_REQ: return mesh_requests.count;
  case MESH_RSP: return mesh_responses.count;
  case HBM_REQ: return hbm_requests.count;
  case HBM_RSP: return hbm_responses.count;
  case SLOW_REQ: return slow_requests.count;
  else return slow_responses.count;
  endswitch;
end;

function can_send(link: link_name_t): boolean;
begin
  return ends[sender_of(link)] = RUNNING & links[link].credits > 0;
end;

procedure spend(link: link_name_t);
begin
  assert links[link].credits > 0 "message sent without a credit";
  links[link].credits := links[link].credits - 1;
end;

-- A flit that reaches a receiver in reset is dropped, and a flit beyond the granted depth is an overflow.
function receiver_takes(link: link_name_t): boolean;
begin
  if ends[receiver_of(link)] = IN_RESET then return false; endif;
  assert held_of(link) < depth_of(link) "receiver buffer overflow";
  return true;
end;

-- A credit pulse that reaches a sender in reset is lost, as the sender's counter restarts from zero.
procedure give_credit(link: link_name_t);
begin
  if ends[sender_of(link)] = RUNNING then
    assert links[link].credits < depth_of(link) "sender counter above the granted depth";
    links[link].credits := links[link].credits + 1;
  endif;
end;

-- ROW HELPERS
procedure clear_row(var row: row_t);
begin
  for w: way_t do
    row.ways[w].valid := false;
    undefine row.ways[w].tag;
    row.ways[w].dirty := false;
  endfor;
  row.lru := 0;
end;

function find_way(row: row_t; tag: tag_t): 0..WAYS;
begin
  for w: way_t do
    if row.ways[w].valid & row.ways[w].tag = tag then return w; endif;
  endfor;
  return WAYS;
end;

procedure touch(var row: row_t; way: way_t);
begin
  if WAYS = 2 then row.lru := 1 - way; endif;
end;

-- SLICE HELPERS
function entry_for_line(line: line_t): 0..ENTRIES;
begin
  for e: entry_t do
    if entries[e].busy & entries[e].line = line then return e; endif;
  endfor;
  return ENTRIES;
end;

function victim_pending(line: line_t): boolean;
begin
  return exists e: entry_t do
    entries[e].busy & !isundefined(entries[e].victim_line) & entries[e].victim_line = line
  endexists;
end;

function way_pending(set: set_t; way: way_t): boolean;
begin
  return exists e: entry_t do
    entries[e].busy & set_of(entries[e].line) = set & entries[e].way = way
  endexists;
end;

function set_pending(set: set_t): boolean;
begin
  return exists e: entry_t do entries[e].busy & set_of(entries[e].line) = set endexists;
end;

function fill_lines_used(): 0..2*ENTRIES;
var used: 0..2*ENTRIES;
begin
  used := 0;
  for e: entry_t do
    if entries[e].busy then
      if entries[e].fill_wanted then used := used + 1; endif;
      if entries[e].has_write then used := used + 1; endif;
    endif;
  endfor;
  return used;
end;

function free_entry(): 0..ENTRIES;
begin
  for e: entry_t do
    if !entries[e].busy then return e; endif;
  endfor;
  return ENTRIES;
end;

function free_victim(): 0..VICTIM_LINES;
begin
  for v: victim_t do
    if victims[v].state = VICTIM_FREE then return v; endif;
  endfor;
  return VICTIM_LINES;
end;

function meta_in_victims(set: set_t): boolean;
begin
  return exists v: victim_t do victims[v].state = VICTIM_META & victims[v].set = set endexists;
end;

procedure clear_entry(e: entry_t);
begin
  entries[e].busy := false;
  undefine entries[e].line;
  undefine entries[e].way;
  undefine entries[e].victim_line;
  entries[e].fill_wanted := false;
  entries[e].fill_arrived := false;
  undefine entries[e].fill_value;
  for r: 0..READ_SLOTS-1 do
    entries[e].reads[r].busy := false;
    undefine entries[e].reads[r].id;
    entries[e].reads[r].late := false;
  endfor;
  entries[e].has_write := false;
  undefine entries[e].write_value;
  entries[e].written := false;
end;

procedure retire_if_done(e: entry_t);
begin
  if entries[e].busy & entries[e].written & isundefined(entries[e].victim_line)
     & !(exists r: 0..READ_SLOTS-1 do entries[e].reads[r].busy endexists) then
    clear_entry(e);
  endif;
end;

procedure clear_victim(v: victim_t);
begin
  victims[v].state := VICTIM_FREE;
  undefine victims[v].line;
  undefine victims[v].value;
  undefine victims[v].set;
  undefine victims[v].row;
end;

procedure clear_slot();
begin
  slot.state := SLOT_EMPTY;
  undefine slot.set;
  slot.dirty := false;
  slot.fetching := false;
  undefine slot.row;
end;

-- CHANNEL HELPERS
procedure pop_mesh_request();
begin
  for i: 0..REQUEST_DEPTH-1 do if i + 1 < REQUEST_DEPTH then mesh_requests.item[i] := mesh_requests.item[i+1]; endif; endfor;
  undefine mesh_requests.item[REQUEST_DEPTH-1];
  mesh_requests.count := mesh_requests.count - 1;
end;

procedure send_mesh_response(id: id_t; write: boolean; value: value_t);
begin
  spend(MESH_RSP);
  if receiver_takes(MESH_RSP) then
    alias slot_index: mesh_responses.count do
      mesh_responses.item[slot_index].id := id;
      mesh_responses.item[slot_index].write := write;
      if !write then mesh_responses.item[slot_index].value := value; endif;
    endalias;
    mesh_responses.count := mesh_responses.count + 1;
  endif;
end;

procedure send_hbm(message: hbm_request_t);
begin
  spend(HBM_REQ);
  if receiver_takes(HBM_REQ) then
    hbm_requests.item[hbm_requests.count] := message;
    hbm_requests.count := hbm_requests.count + 1;
  endif;
end;

procedure send_hbm_read(address: address_t; reader: reader_t);
var message: hbm_request_t;
begin
  undefine message;
  message.write := false;
  message.address := address;
  message.reader := reader;
  send_hbm(message);
end;

procedure send_hbm_data(address: address_t; value: value_t);
var message: hbm_request_t;
begin
  undefine message;
  message.write := true;
  message.address := address;
  message.value := value;
  send_hbm(message);
end;

procedure send_hbm_meta(set: set_t; row: row_t);
var message: hbm_request_t;
begin
  undefine message;
  message.write := true;
  message.address := meta_address(set);
  message.row := row;
  send_hbm(message);
end;

procedure send_slow(write: boolean; line: line_t; value: value_t; entry: entry_t);
begin
  spend(SLOW_REQ);
  if receiver_takes(SLOW_REQ) then
    alias item: slow_requests.item[slow_requests.count] do
      undefine item;
      item.write := write;
      item.line := line;
      if write then item.value := value; else item.entry := entry; endif;
    endalias;
    slow_requests.count := slow_requests.count + 1;
  endif;
end;

-- RESET OF ONE END
procedure reset_end(side: end_t);
begin
  ends[side] := IN_RESET;
  for link: link_name_t do
    if sender_of(link) = side then links[link].credits := 0; endif;
    if receiver_of(link) = side then links[link].granted := false; endif;
  endfor;
  switch side
  case BLOCK:
    phase := SWEEPING;
    clear_next := 0;
    clear_slot();
    for e: entry_t do clear_entry(e); endfor;
    for v: victim_t do clear_victim(v); endfor;
    undefine mesh_requests;
    mesh_requests.count := 0;
    undefine hbm_responses;
    hbm_responses.count := 0;
    undefine slow_responses;
    slow_responses.count := 0;
  case MESH:
    for id: id_t do
      outstanding[id].busy := false;
      undefine outstanding[id].write;
      undefine outstanding[id].line;
      undefine outstanding[id].expected;
    endfor;
    undefine mesh_responses;
    mesh_responses.count := 0;
  case HBM:
    undefine hbm_requests;
    hbm_requests.count := 0;
  case SLOW:
    undefine slow_requests;
    slow_requests.count := 0;
  endswitch;
end;

-- START
ruleset budget: 0..1 do
  startstate "power-up"
    resets_left := budget;
    for side: end_t do reset_end(side); endfor;
    for link: link_name_t do
      links[link].credits := 0;
      links[link].granted := false;
    endfor;
    undefine mesh_responses;
    mesh_responses.count := 0;
    -- Power-up contents of HBM3 are arbitrary: a valid dirty way with tag 1 and data 1.
    for a: 0..2*WAYS-1 do hbm_data[a] := 1; endfor;
    for s: set_t do
      clear_row(hbm_meta[s]);
      hbm_meta[s].ways[0].valid := true;
      hbm_meta[s].ways[0].tag := 1;
      hbm_meta[s].ways[0].dirty := true;
    endfor;
    for l: line_t do
      slow_data[l] := 0;
      last_write[l] := 0;
    endfor;
  endstartstate;
endruleset;

-- RESET SEQUENCE
-- Every partner is in reset at some time while the block is, so entry is one event here.
-- Each end leaves reset on its own.
rule "rst_n pulse"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for side: end_t do reset_end(side); endfor;
  for l: line_t do last_write[l] := slow_data[l]; endfor;
endrule;

ruleset side: end_t do
  rule "end leaves reset"
    ends[side] = IN_RESET
  ==>
  begin
    ends[side] := RUNNING;
  endrule;
endruleset;

-- CREDITS
ruleset link: link_name_t do
  -- The mesh request credits also wait for CONTROL.ENABLE.
  rule "initial grant"
    ends[receiver_of(link)] = RUNNING
    & !links[link].granted
    & ends[sender_of(link)] = RUNNING
    & (receiver_of(link) != BLOCK | phase != SWEEPING)
    & (link != MESH_REQ | phase = OPEN)
  ==>
  begin
    links[link].granted := true;
    if ends[sender_of(link)] = RUNNING then
      assert links[link].credits = 0 "initial grant to a sender that already holds credits";
      links[link].credits := depth_of(link);
    endif;
  endrule;
endruleset;

-- BRING-UP
rule "sweep done, software writes SETS_LOG2 and CLEAR"
  ends[BLOCK] = RUNNING & phase = SWEEPING
==>
begin
  phase := CLEARING;
  clear_next := 0;
endrule;

rule "metadata clear write"
  ends[BLOCK] = RUNNING & phase = CLEARING & clear_next < SET_COUNT & can_send(HBM_REQ)
==>
var row: row_t;
begin
  clear_row(row);
  send_hbm_meta(clear_next, row);
  clear_next := clear_next + 1;
endrule;

rule "CLEAR_BUSY falls, software sets ENABLE"
  ends[BLOCK] = RUNNING & phase = CLEARING & clear_next = SET_COUNT
==>
begin
  phase := OPEN;
endrule;

-- MESH
-- Every write flips the line's value, so a read that returns anything older than the last write is caught.
ruleset id: id_t; line: line_t; write: boolean do
  rule "mesh sends request"
    !outstanding[id].busy & can_send(MESH_REQ) & (line != 2 | !write)
  ==>
  var value: value_t;
  begin
    value := 1 - last_write[line];
    spend(MESH_REQ);
    outstanding[id].busy := true;
    outstanding[id].write := write;
    outstanding[id].line := line;
    if write then
      last_write[line] := value;
    else
      outstanding[id].expected := last_write[line];
    endif;
    if receiver_takes(MESH_REQ) then
      alias item: mesh_requests.item[mesh_requests.count] do
        item.id := id;
        item.write := write;
        item.line := line;
        if write then item.value := value; else undefine item.value; endif;
      endalias;
      mesh_requests.count := mesh_requests.count + 1;
    endif;
  endrule;
endruleset;

rule "mesh takes response"
  ends[MESH] = RUNNING & mesh_responses.count > 0
==>
begin
  alias response: mesh_responses.item[0] do
    assert outstanding[response.id].busy "response to an id with no request";
    assert outstanding[response.id].write = response.write "response of the wrong kind";
    if !response.write then
      assert response.value = outstanding[response.id].expected "read returned stale data";
    endif;
    outstanding[response.id].busy := false;
    undefine outstanding[response.id].write;
    undefine outstanding[response.id].line;
    undefine outstanding[response.id].expected;
  endalias;
  for i: 0..RESPONSE_DEPTH-1 do if i + 1 < RESPONSE_DEPTH then mesh_responses.item[i] := mesh_responses.item[i+1]; endif; endfor;
  undefine mesh_responses.item[RESPONSE_DEPTH-1];
  mesh_responses.count := mesh_responses.count - 1;
  give_credit(MESH_RSP);
endrule;

-- HBM3 CONTROLLER
-- Requests to one address complete in order, others in any order.
ruleset i: 0..HBM_DEPTH-1 do
  rule "HBM3 serves request"
    ends[HBM] = RUNNING & i < hbm_requests.count
    & !(exists j: 0..HBM_DEPTH-1 do j < i & hbm_requests.item[j].address = hbm_requests.item[i].address endexists)
    & (hbm_requests.item[i].write | can_send(HBM_RSP))
  ==>
  var response: hbm_response_t;
  begin
    alias request: hbm_requests.item[i] do
      if request.write then
        if request.address < 2 * WAYS then
          hbm_data[request.address] := request.value;
        else
          hbm_meta[request.address - 2 * WAYS] := request.row;
        endif;
      else
        undefine response;
        response.reader := request.reader;
        if request.address < 2 * WAYS then
          response.value := hbm_data[request.address];
        else
          response.row := hbm_meta[request.address - 2 * WAYS];
        endif;
        spend(HBM_RSP);
        if receiver_takes(HBM_RSP) then
          hbm_responses.item[hbm_responses.count] := response;
          hbm_responses.count := hbm_responses.count + 1;
        endif;
      endif;
    endalias;
    for j: 0..HBM_DEPTH-1 do
      if j >= i & j + 1 < HBM_DEPTH then hbm_requests.item[j] := hbm_requests.item[j+1]; endif;
    endfor;
    undefine hbm_requests.item[HBM_DEPTH-1];
    hbm_requests.count := hbm_requests.count - 1;
    give_credit(HBM_REQ);
  endrule;
endruleset;

-- SLOW TIER
rule "slow tier serves request"
  ends[SLOW] = RUNNING & slow_requests.count > 0
  & (slow_requests.item[0].write | can_send(SLOW_RSP))
==>
begin
  alias request: slow_requests.item[0] do
    if request.write then
      slow_data[request.line] := request.value;
    else
      -- A write-back of a line must leave before any later read of that line.
      assert !(exists v: victim_t do
                 victims[v].state != VICTIM_FREE & victims[v].state != VICTIM_META & victims[v].line = request.line
               endexists) "slow-tier read overtook the write-back of its line";
      spend(SLOW_RSP);
      if receiver_takes(SLOW_RSP) then
        slow_responses.item[slow_responses.count].entry := request.entry;
        slow_responses.item[slow_responses.count].value := slow_data[request.line];
        slow_responses.count := slow_responses.count + 1;
      endif;
    endif;
  endalias;
  for j: 0..SLOW_DEPTH-1 do if j + 1 < SLOW_DEPTH then slow_requests.item[j] := slow_requests.item[j+1]; endif; endfor;
  undefine slow_requests.item[SLOW_DEPTH-1];
  slow_requests.count := slow_requests.count - 1;
  give_credit(SLOW_REQ);
endrule;

-- SLICE LOOKUP
-- The head of the request queue holds the lookup until it can be decided, so younger requests wait behind it.
rule "lookup decides head request"
  ends[BLOCK] = RUNNING & phase = OPEN & mesh_requests.count > 0
  & slot.state = SLOT_VALID & slot.set = set_of(mesh_requests.item[0].line)
==>
var line: line_t;
    set: set_t;
    way: 0..WAYS;
    e: 0..ENTRIES;
    v: 0..VICTIM_LINES;
    victim_way: way_t;
    reader: reader_t;
    done: boolean;
    r: 0..READ_SLOTS;
begin
  done := false;
  alias request: mesh_requests.item[0] do
    line := request.line;
    set := set_of(line);
    way := find_way(slot.row, tag_of(line));
    e := entry_for_line(line);

    if e < ENTRIES then
      -- merge into the pending miss
      -- A second write waits until every read behind the first one has its data.
      if request.write then
        if (entries[e].has_write | fill_lines_used() < FILL_LINES)
           & !(exists k: 0..READ_SLOTS-1 do entries[e].reads[k].busy & entries[e].reads[k].late endexists) then
          if can_send(MESH_RSP) then
            if !entries[e].has_write then
              assert way < WAYS "pending line missing from its row";
              if !slot.row.ways[way].dirty then
                slot.row.ways[way].dirty := true;
                slot.dirty := true;
              endif;
            endif;
            entries[e].has_write := true;
            entries[e].write_value := request.value;
            entries[e].written := false;
            send_mesh_response(request.id, true, 0);
            done := true;
          endif;
        endif;
      else
        r := READ_SLOTS;
        for k: 0..READ_SLOTS-1 do
          if r = READ_SLOTS & !entries[e].reads[k].busy then r := k; endif;
        endfor;
        if r < READ_SLOTS then
          entries[e].reads[r].busy := true;
          entries[e].reads[r].id := request.id;
          entries[e].reads[r].late := entries[e].has_write;
          done := true;
        endif;
      endif;

    elsif victim_pending(line) then
      -- wait for the victim's write-back to leave
      done := false;

    elsif way < WAYS then
      -- hit
      if request.write then
        if can_send(HBM_REQ) & can_send(MESH_RSP) then
          send_hbm_data(data_address(set, way), request.value);
          if !slot.row.ways[way].dirty then
            slot.row.ways[way].dirty := true;
            slot.dirty := true;
          endif;
          touch(slot.row, way);
          send_mesh_response(request.id, true, 0);
          done := true;
        endif;
      else
        if can_send(HBM_REQ) then
          undefine reader;
          reader.kind := TO_MESH;
          reader.id := request.id;
          send_hbm_read(data_address(set, way), reader);
          touch(slot.row, way);
          done := true;
        endif;
      endif;

    else
      -- miss: victim outside the pending ways
      e := free_entry();
      way := WAYS;
      if WAYS = 2 then
        if !way_pending(set, slot.row.lru) then
          way := slot.row.lru;
        elsif !way_pending(set, 1 - slot.row.lru) then
          way := 1 - slot.row.lru;
        endif;
      elsif !way_pending(set, 0) then
        way := 0;
      endif;
      if e < ENTRIES & way < WAYS & fill_lines_used() < FILL_LINES then
        victim_way := way;
        v := free_victim();
        if (!slot.row.ways[victim_way].valid | !slot.row.ways[victim_way].dirty
              | (v < VICTIM_LINES & can_send(HBM_REQ)))
           & (!request.write | can_send(MESH_RSP))
           & (request.write | can_send(SLOW_REQ)) then
          clear_entry(e);
          entries[e].busy := true;
          entries[e].line := line;
          entries[e].way := victim_way;
          if slot.row.ways[victim_way].valid & slot.row.ways[victim_way].dirty then
            entries[e].victim_line := line_of(set, slot.row.ways[victim_way].tag);
            victims[v].state := VICTIM_READING;
            victims[v].line := entries[e].victim_line;
            undefine reader;
            reader.kind := TO_VICTIM;
            reader.victim := v;
            send_hbm_read(data_address(set, victim_way), reader);
          endif;
          -- new tag written at allocation
          slot.row.ways[victim_way].valid := true;
          slot.row.ways[victim_way].tag := tag_of(line);
          slot.row.ways[victim_way].dirty := request.write;
          touch(slot.row, victim_way);
          slot.dirty := true;
          if request.write then
            entries[e].has_write := true;
            entries[e].write_value := request.value;
            send_mesh_response(request.id, true, 0);
          else
            entries[e].fill_wanted := true;
            entries[e].reads[0].busy := true;
            entries[e].reads[0].id := request.id;
            send_slow(false, line, 0, e);
          endif;
          done := true;
        endif;
      endif;
    endif;
  endalias;

  -- A request that cannot be decided stays at the head, so the rule is a no-op then.
  if done then
    pop_mesh_request();
    give_credit(MESH_REQ);
  endif;
endrule;

-- TAG-CACHE MISS
-- A slot is displaced only when no miss-status entry is pending in its sets.
rule "tag-cache slot displaced"
  ends[BLOCK] = RUNNING & phase = OPEN & mesh_requests.count > 0
  & slot.state = SLOT_VALID & slot.set != set_of(mesh_requests.item[0].line)
  & !set_pending(slot.set)
  & (!slot.dirty | free_victim() < VICTIM_LINES)
==>
var v: 0..VICTIM_LINES;
begin
  if slot.dirty then
    v := free_victim();
    victims[v].state := VICTIM_META;
    victims[v].set := slot.set;
    victims[v].row := slot.row;
  endif;
  slot.state := SLOT_TRANSIT;
  undefine slot.set;
  slot.dirty := false;
  undefine slot.row;
endrule;

-- A fetch waits while the same metadata line is still in the victim buffer.
rule "metadata fetch"
  ends[BLOCK] = RUNNING & phase = OPEN & mesh_requests.count > 0
  & (slot.state = SLOT_TRANSIT | slot.state = SLOT_EMPTY) & !slot.fetching
  & !meta_in_victims(set_of(mesh_requests.item[0].line))
  & can_send(HBM_REQ)
==>
var reader: reader_t;
begin
  undefine reader;
  reader.kind := TO_TAGS;
  slot.state := SLOT_TRANSIT;
  slot.fetching := true;
  slot.set := set_of(mesh_requests.item[0].line);
  send_hbm_read(meta_address(slot.set), reader);
endrule;

ruleset v: victim_t do
  rule "metadata write-back"
    ends[BLOCK] = RUNNING & victims[v].state = VICTIM_META & can_send(HBM_REQ)
  ==>
  begin
    send_hbm_meta(victims[v].set, victims[v].row);
    clear_victim(v);
  endrule;

  rule "victim write-back"
    ends[BLOCK] = RUNNING & victims[v].state = VICTIM_DATA & can_send(SLOW_REQ)
  ==>
  begin
    send_slow(true, victims[v].line, victims[v].value, 0);
    for e: entry_t do
      if entries[e].busy & !isundefined(entries[e].victim_line) & entries[e].victim_line = victims[v].line then
        undefine entries[e].victim_line;
        retire_if_done(e);
      endif;
    endfor;
    clear_victim(v);
  endrule;
endruleset;

-- HBM3 RESPONSES
rule "HBM3 response taken"
  ends[BLOCK] = RUNNING & hbm_responses.count > 0
  & (hbm_responses.item[0].reader.kind != TO_MESH | can_send(MESH_RSP))
==>
begin
  alias response: hbm_responses.item[0] do
    switch response.reader.kind
    case TO_MESH:
      send_mesh_response(response.reader.id, false, response.value);
    case TO_VICTIM:
      assert victims[response.reader.victim].state = VICTIM_READING "victim data with no victim read";
      victims[response.reader.victim].state := VICTIM_DATA;
      victims[response.reader.victim].value := response.value;
    case TO_TAGS:
      assert slot.state = SLOT_TRANSIT & slot.fetching "metadata with no fetch";
      slot.state := SLOT_VALID;
      slot.fetching := false;
      slot.dirty := false;
      slot.row := response.row;
    endswitch;
  endalias;
  for i: 0..HBM_RESPONSE_DEPTH-1 do if i + 1 < HBM_RESPONSE_DEPTH then hbm_responses.item[i] := hbm_responses.item[i+1]; endif; endfor;
  undefine hbm_responses.item[HBM_RESPONSE_DEPTH-1];
  hbm_responses.count := hbm_responses.count - 1;
  give_credit(HBM_RSP);
endrule;

-- FILLS AND MISS COMPLETION
-- The fill goes to HBM3 as it is taken, so the step waits for an HBM3 credit.
rule "fill taken"
  ends[BLOCK] = RUNNING & slow_responses.count > 0 & can_send(HBM_REQ)
==>
var e: entry_t;
begin
  alias response: slow_responses.item[0] do
    e := response.entry;
    assert entries[e].busy & entries[e].fill_wanted & !entries[e].fill_arrived "fill with no read pending";
    entries[e].fill_arrived := true;
    entries[e].fill_value := response.value;
    if entries[e].has_write then
      send_hbm_data(data_address(set_of(entries[e].line), entries[e].way), entries[e].write_value);
    else
      send_hbm_data(data_address(set_of(entries[e].line), entries[e].way), response.value);
    endif;
    entries[e].written := true;
    retire_if_done(e);
  endalias;
  for i: 0..SLOW_RESPONSE_DEPTH-1 do if i + 1 < SLOW_RESPONSE_DEPTH then slow_responses.item[i] := slow_responses.item[i+1]; endif; endfor;
  undefine slow_responses.item[SLOW_RESPONSE_DEPTH-1];
  slow_responses.count := slow_responses.count - 1;
  give_credit(SLOW_RSP);
endrule;

ruleset e: entry_t; r: 0..READ_SLOTS-1 do
  -- Reads ahead of a merged write get the fill, reads behind it get the write's line.
  rule "merged read served"
    ends[BLOCK] = RUNNING & entries[e].busy & entries[e].reads[r].busy
    & (entries[e].reads[r].late | entries[e].fill_arrived)
    & can_send(MESH_RSP)
  ==>
  begin
    if entries[e].reads[r].late then
      send_mesh_response(entries[e].reads[r].id, false, entries[e].write_value);
    else
      send_mesh_response(entries[e].reads[r].id, false, entries[e].fill_value);
    endif;
    entries[e].reads[r].busy := false;
    undefine entries[e].reads[r].id;
    entries[e].reads[r].late := false;
    retire_if_done(e);
  endrule;
endruleset;

ruleset e: entry_t do
  rule "new line written to HBM3"
    ends[BLOCK] = RUNNING & entries[e].busy & !entries[e].written
    & (entries[e].fill_arrived | !entries[e].fill_wanted)
    & can_send(HBM_REQ)
  ==>
  begin
    if entries[e].has_write then
      send_hbm_data(data_address(set_of(entries[e].line), entries[e].way), entries[e].write_value);
    else
      send_hbm_data(data_address(set_of(entries[e].line), entries[e].way), entries[e].fill_value);
    endif;
    entries[e].written := true;
    retire_if_done(e);
  endrule;
endruleset;

-- PROPERTIES
invariant "one entry per line"
  forall e: entry_t do forall f: entry_t do
    (e != f & entries[e].busy & entries[f].busy) -> entries[e].line != entries[f].line
  endforall endforall;

invariant "pending line stays in its row"
  forall e: entry_t do
    (entries[e].busy & slot.state = SLOT_VALID & slot.set = set_of(entries[e].line))
      -> (slot.row.ways[entries[e].way].valid & slot.row.ways[entries[e].way].tag = tag_of(entries[e].line))
  endforall;

invariant "one dirty owner"
  forall l: line_t do
    ((slot.state = SLOT_VALID & slot.set = set_of(l) & find_way(slot.row, tag_of(l)) < WAYS
       & slot.row.ways[find_way(slot.row, tag_of(l))].dirty) ? 1 : 0)
    + ((exists v: victim_t do (victims[v].state = VICTIM_READING | victims[v].state = VICTIM_DATA)
                                & victims[v].line = l endexists) ? 1 : 0)
    <= 1
  endforall;

invariant "credits conserved"
  forall link: link_name_t do
    (ends[sender_of(link)] = RUNNING & ends[receiver_of(link)] = RUNNING & links[link].granted)
      -> links[link].credits + held_of(link) = depth_of(link)
  endforall;

liveness "every request answered"
  ends[BLOCK] = RUNNING & phase = OPEN
  & (forall id: id_t do !outstanding[id].busy endforall);
