const
  LINE_COUNT: 2;
  LINES_PER_PAGE: 1;
  FILTER_SETS: 1;
  FILTER_WAYS: 1;
  LANE_DEPTH: 1;
  TRACKER_ENTRIES: 2;
  WRITE_BUFFER_DEPTH: 2;
  FLIP_SLOTS: 1;
  BACKGROUND: false;
  HOST_EVICTS: true;
  DEVICE_LINES: LINE_COUNT;
  DRAIN_CYCLES: 96;
  START_AHEAD: false;
  FOREIGN_STARTS: false;

  RULE_SET_CONFLICT: true;
  RULE_BUFFER_HOLD: true;
  RULE_OLDEST_HEAD: true;
  RULE_REPLAY_ORDER: true;
  RULE_EVICTION_COMPARE: true;
  RULE_PAGE_COMPARE: true;
  RULE_FLIP_CHANNEL: true;
  RULE_ANY_START: true;
  RULE_QUEUED_START: true;

  PAGE_COUNT: LINE_COUNT / LINES_PER_PAGE;
  OUTSTANDING: 2 * LANE_DEPTH + TRACKER_ENTRIES;
  BACKGROUND_ADDRESS: LINE_COUNT;
  HOST_CHOICES: 2 * LINE_COUNT + 1;
  END_BASE: FLIP_SLOTS;
  FOREIGN_BASE: FLIP_SLOTS + PAGE_COUNT;

type
  line_t: 0..LINE_COUNT-1;
  page_t: 0..PAGE_COUNT-1;
  address_t: 0..LINE_COUNT;
  set_t: 0..FILTER_SETS-1;
  way_t: 0..FILTER_WAYS-1;
  lane_index_t: 0..LANE_DEPTH-1;
  lane_count_t: 0..LANE_DEPTH;
  tracker_index_t: 0..TRACKER_ENTRIES-1;
  buffer_index_t: 0..WRITE_BUFFER_DEPTH-1;
  buffer_count_t: 0..WRITE_BUFFER_DEPTH;
  rank_t: 0..OUTSTANDING-1;
  rank_count_t: 0..OUTSTANDING;
  stage_t: 2..5;
  host_input_t: 0..HOST_CHOICES;
  device_input_t: 0..LINE_COUNT;
  birsp_input_t: 0..LINE_COUNT;
  slot_t: 0..FLIP_SLOTS-1;
  flip_input_t: 0..FOREIGN_BASE + 2 * PAGE_COUNT;

  state_t: enum { FILTER_I, FILTER_E };
  opcode_t: enum { RD_OWN, EVICT, DEV, BACKGROUND_WRITE, FLIP_START, FLIP_END };
  wait_t: enum { ACTIVE, READY, FOLLOW, FOLLOW_START, WAIT_BIRSP, WAIT_START, WAIT_END, WAIT_SLOT };
  source_t: enum { FROM_TRACKER, FROM_FLIP, FROM_BACKGROUND, FROM_START };
  snoop_kind_t: enum { SNOOP_EVICT, SNOOP_HIT, SNOOP_FLIP };
  direction_t: enum { TO_HOST, TO_DEVICE };
  lookup_t: enum { LOOKUP_PENDING, LOOKUP_ISSUED, LOOKUP_DONE };
  lane_t: enum { HOST_LANE, DEVICE_LANE };

  request_t: record
    op: opcode_t;
    address: address_t;
    rank: rank_t;
  end;

  lane_queue_t: record
    entries: array [lane_index_t] of request_t;
    count: lane_count_t;
  end;

  entry_t: record
    request: request_t;
    wait: wait_t;
  end;

  way_record_t: record
    line: line_t;
    state: state_t;
  end;

  row_t: array [way_t] of way_record_t;

  slot_set_t: array [slot_t] of boolean;

  queued_t: record
    page: page_t;
    direction: direction_t;
    ready: boolean;
  end;

  operation_t: record
    source: source_t;
    entry: tracker_index_t;
    address: address_t;
    op: opcode_t;
    row: row_t;
    host_bias: boolean;
    page: page_t;
    direction: direction_t;
    match: slot_set_t;
  end;

  buffered_write_t: record
    address: address_t;
    row: row_t;
  end;

  flight_record_t: record
    direction: direction_t;
    lookup: array [line_t] of lookup_t;
  end;

  flip_request_t: record
    page: page_t;
    direction: direction_t;
  end;

  slice_t: record
    lanes: array [lane_t] of lane_queue_t;
    tracker: array [tracker_index_t] of entry_t;
    stages: array [stage_t] of operation_t;
    buffer: array [buffer_index_t] of buffered_write_t;
    buffer_count: buffer_count_t;
    sram: array [set_t] of row_t;
    reference: array [line_t] of state_t;
    owed: array [line_t] of snoop_kind_t;
    bias_host: array [page_t] of boolean;
    flights: array [page_t] of flight_record_t;
    slots: array [slot_t] of flip_request_t;
    queued: queued_t;
  end;

var
  slice: slice_t;

function page_of(line: line_t): page_t;
begin
  return line / LINES_PER_PAGE;
end;

function set_of(line: line_t): set_t;
begin
  return line % FILTER_SETS;
end;

function is_line(address: address_t): boolean;
begin
  return address < LINE_COUNT;
end;

function ranked(op: opcode_t): boolean;
begin
  return op = RD_OWN | op = EVICT | op = DEV;
end;

-- outstanding requests and their arrival ranks

function outstanding(var s: slice_t): rank_count_t;
var count: rank_count_t;
begin
  count := 0;
  for lane: lane_t do
    for i: lane_index_t do
      if i < s.lanes[lane].count then
        if ranked(s.lanes[lane].entries[i].op) then
          count := count + 1;
        end;
      end;
    end;
  end;
  for t: tracker_index_t do
    if !isundefined(s.tracker[t].wait) then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure lower_rank(var request: request_t; rank: rank_t);
begin
  if !isundefined(request.op) then
    if ranked(request.op) & request.rank > rank then
      request.rank := request.rank - 1;
    end;
  end;
end;

function older_on_line(var s: slice_t; address: address_t; rank: rank_t): boolean;
begin
  if !is_line(address) then
    return false;
  end;
  for lane: lane_t do
    for i: lane_index_t do
      if i < s.lanes[lane].count then
        if s.lanes[lane].entries[i].address = address & ranked(s.lanes[lane].entries[i].op) &
           s.lanes[lane].entries[i].rank < rank then
          return true;
        end;
      end;
    end;
  end;
  for t: tracker_index_t do
    if !isundefined(s.tracker[t].wait) then
      if s.tracker[t].request.address = address & s.tracker[t].request.rank < rank then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure retire(var s: slice_t; t: tracker_index_t);
var rank: rank_t;
begin
  rank := s.tracker[t].request.rank;
  if older_on_line(s, s.tracker[t].request.address, rank) then
    error "same-line requests complete out of arrival order";
  end;
  undefine s.tracker[t];
  for lane: lane_t do
    for i: lane_index_t do
      if i < s.lanes[lane].count then
        lower_rank(s.lanes[lane].entries[i], rank);
      end;
    end;
  end;
  for other: tracker_index_t do
    lower_rank(s.tracker[other].request, rank);
  end;
end;

-- bias and flips

function page_host(var s: slice_t; page: page_t): boolean;
begin
  return s.bias_host[page] | !isundefined(s.flights[page].direction);
end;

function page_flipping(var s: slice_t; page: page_t): boolean;
begin
  return !isundefined(s.flights[page].direction) & s.flights[page].direction = TO_DEVICE;
end;

procedure wake(var s: slice_t; page: page_t; wait: wait_t);
begin
  for t: tracker_index_t do
    if !isundefined(s.tracker[t].wait) then
      if s.tracker[t].wait = wait & page_of(s.tracker[t].request.address) = page then
        s.tracker[t].wait := READY;
      end;
    end;
  end;
end;

-- flip request slots, merged by page and direction, lowest free slot first

function slot_held(var s: slice_t; slot: slot_t): boolean;
begin
  return !isundefined(s.slots[slot].page);
end;

function slot_match(var s: slice_t; slot: slot_t; page: page_t; direction: direction_t): boolean;
begin
  return slot_held(s, slot) & s.slots[slot].page = page & s.slots[slot].direction = direction;
end;

function slot_available(var s: slice_t; page: page_t; direction: direction_t): boolean;
begin
  for slot: slot_t do
    if !slot_held(s, slot) | slot_match(s, slot, page, direction) then
      return true;
    end;
  end;
  return false;
end;

procedure request_flip(var s: slice_t; page: page_t; direction: direction_t);
var free: boolean;
    free_slot: slot_t;
begin
  free := false;
  for slot: slot_t do
    if slot_match(s, slot, page, direction) then
      return;
    end;
    if !free & !slot_held(s, slot) then
      free_slot := slot;
      free := true;
    end;
  end;
  s.slots[free_slot].page := page;
  s.slots[free_slot].direction := direction;
end;

-- Flips of other slices can hold any bias set in the sequencer, so any held
-- slot whose page has no flip in flight may start next.
function flip_start_ready(var s: slice_t; slot: slot_t): boolean;
begin
  return slot_held(s, slot) & isundefined(s.flights[s.slots[slot].page].direction);
end;

function flip_done(var s: slice_t; page: page_t): boolean;
begin
  if isundefined(s.flights[page].direction) then
    return false;
  end;
  for line: line_t do
    if page_of(line) = page then
      if !isundefined(s.owed[line]) then
        return false;
      end;
      if !isundefined(s.flights[page].lookup[line]) then
        if s.flights[page].lookup[line] != LOOKUP_DONE then
          return false;
        end;
      end;
    end;
  end;
  return true;
end;

-- A start in S5 frees the slots that it matched and wakes their waiters. Slots
-- are merged by page and direction, so no other slot may still hold its flip.
procedure flip_apply(var s: slice_t; page: page_t; direction: direction_t; match: slot_set_t);
var held: boolean;
    freed: boolean;
begin
  freed := false;
  for slot: slot_t do
    if match[slot] then
      undefine s.slots[slot];
      if RULE_ANY_START | slot = 0 then
        freed := true;
      end;
    end;
  end;
  for slot: slot_t do
    if slot_match(s, slot, page, direction) then
      error "a flip start leaves a request of its page and direction held";
    end;
  end;

  -- requests that found every slot held
  if freed then
    for t: tracker_index_t do
      if !isundefined(s.tracker[t].wait) then
        if s.tracker[t].wait = WAIT_SLOT then
          s.tracker[t].wait := READY;
        end;
      end;
    end;
  end;

  if direction = TO_HOST then
    held := page_host(s, page);
  else
    held := !page_host(s, page);
  end;
  if held then
    wake(s, page, WAIT_START);
    wake(s, page, WAIT_END);
  else
    s.flights[page].direction := direction;
    if direction = TO_DEVICE then
      for line: line_t do
        if page_of(line) = page then
          s.flights[page].lookup[line] := LOOKUP_PENDING;
        end;
      end;
    end;
    wake(s, page, WAIT_START);
  end;
  wake(s, page, FOLLOW_START);
end;

function slots_matching(slots: array [slot_t] of flip_request_t; page: page_t; direction: direction_t): slot_set_t;
var match: slot_set_t;
begin
  for slot: slot_t do
    match[slot] := !isundefined(slots[slot].page);
    if match[slot] then
      match[slot] := slots[slot].page = page & slots[slot].direction = direction;
    end;
  end;
  return match;
end;

procedure flip_start(var s: slice_t; slot: slot_t);
var match: slot_set_t;
begin
  for other: slot_t do
    match[other] := other = slot;
  end;
  flip_apply(s, s.slots[slot].page, s.slots[slot].direction, match);
end;

-- flip inputs: starts of own slots, ends, and starts that other slices asked for
function start_input(flip_in: flip_input_t): boolean;
begin
  return (flip_in > 0 & flip_in <= END_BASE) | flip_in > FOREIGN_BASE;
end;

function end_input(flip_in: flip_input_t): boolean;
begin
  return flip_in > END_BASE & flip_in <= FOREIGN_BASE;
end;

function foreign_page(flip_in: flip_input_t): page_t;
begin
  return (flip_in - FOREIGN_BASE - 1) / 2;
end;

function foreign_direction(flip_in: flip_input_t): direction_t;
begin
  if (flip_in - FOREIGN_BASE - 1) % 2 = 0 then
    return TO_HOST;
  end;
  return TO_DEVICE;
end;

-- a start queued in the slice or in S2 to S5
function start_on_way(var s: slice_t; page: page_t): boolean;
begin
  if !isundefined(s.queued.page) then
    if s.queued.page = page then
      return true;
    end;
  end;
  for stage: stage_t do
    if !isundefined(s.stages[stage].source) then
      if s.stages[stage].source = FROM_START & s.stages[stage].page = page then
        return true;
      end;
    end;
  end;
  return false;
end;

function start_blocks(var s: slice_t; page: page_t): boolean;
begin
  return RULE_QUEUED_START & start_on_way(s, page);
end;

procedure flip_end(var s: slice_t; page: page_t);
begin
  s.bias_host[page] := s.flights[page].direction = TO_HOST;
  undefine s.flights[page];
  wake(s, page, WAIT_END);
end;

-- filter rows

function row_state(row: row_t; line: line_t): state_t;
begin
  for way: way_t do
    if !isundefined(row[way].line) then
      if row[way].line = line then
        return row[way].state;
      end;
    end;
  end;
  return FILTER_I;
end;

procedure owe_snoop(var s: slice_t; line: line_t; kind: snoop_kind_t);
begin
  if !isundefined(s.owed[line]) then
    error "second BISnp owed for one line";
  end;
  s.owed[line] := kind;
end;

procedure row_remove(var row: row_t; line: line_t);
begin
  for way: way_t do
    if !isundefined(row[way].line) then
      if row[way].line = line then
        undefine row[way];
      end;
    end;
  end;
end;

procedure row_insert(var s: slice_t; var row: row_t; line: line_t);
var placed: boolean;
begin
  placed := false;
  for way: way_t do
    if !placed & isundefined(row[way].line) then
      row[way].line := line;
      row[way].state := FILTER_E;
      placed := true;
    end;
  end;

  -- full set: the victim is way 0
  if !placed then
    owe_snoop(s, row[0].line, SNOOP_EVICT);
    s.reference[row[0].line] := FILTER_I;
    row[0].line := line;
    row[0].state := FILTER_E;
  end;
end;

function set_busy(var s: slice_t; address: address_t): boolean;
begin
  if !is_line(address) | !RULE_SET_CONFLICT then
    return false;
  end;
  for stage: stage_t do
    if !isundefined(s.stages[stage].address) then
      if is_line(s.stages[stage].address) then
        if set_of(s.stages[stage].address) = set_of(address) then
          return true;
        end;
      end;
    end;
  end;
  for i: buffer_index_t do
    if i < s.buffer_count then
      if is_line(s.buffer[i].address) then
        if set_of(s.buffer[i].address) = set_of(address) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function buffered(var s: slice_t; address: address_t): boolean;
begin
  for i: buffer_index_t do
    if i < s.buffer_count then
      if is_line(s.buffer[i].address) then
        if set_of(s.buffer[i].address) = set_of(address) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- S1 compare

function line_blocked(var s: slice_t; line: line_t): boolean;
begin
  if !isundefined(s.owed[line]) then
    if s.owed[line] != SNOOP_EVICT | RULE_EVICTION_COMPARE then
      return true;
    end;
  end;
  return RULE_PAGE_COMPARE & page_flipping(s, page_of(line));
end;

function conflict(var s: slice_t; t: tracker_index_t): boolean;
var line: line_t;
begin
  if !is_line(s.tracker[t].request.address) then
    return false;
  end;
  line := s.tracker[t].request.address;
  for other: tracker_index_t do
    if other != t & !isundefined(s.tracker[other].wait) then
      if s.tracker[other].request.address = line &
         s.tracker[other].request.rank < s.tracker[t].request.rank &
         (RULE_REPLAY_ORDER | s.tracker[other].wait != FOLLOW) then
        return true;
      end;
    end;
  end;
  return line_blocked(s, line);
end;

function arrival_conflict(var s: slice_t; request: request_t): boolean;
begin
  if !is_line(request.address) then
    return false;
  end;
  for t: tracker_index_t do
    if !isundefined(s.tracker[t].wait) then
      if s.tracker[t].request.address = request.address then
        return true;
      end;
    end;
  end;
  return line_blocked(s, request.address);
end;

function replay_ready(var s: slice_t; t: tracker_index_t): boolean;
begin
  if isundefined(s.tracker[t].wait) then
    return false;
  end;
  return s.tracker[t].wait = READY | (s.tracker[t].wait = FOLLOW & !conflict(s, t));
end;

-- S5

procedure finish(var s: slice_t; operation: operation_t);
var row: row_t;
    line: line_t;
    write: boolean;
begin
  row := operation.row;
  write := false;

  if operation.source = FROM_FLIP then
    line := operation.address;
    if row_state(row, line) != FILTER_I then
      owe_snoop(s, line, SNOOP_FLIP);
      s.reference[line] := FILTER_I;
      row_remove(row, line);
      write := true;
    end;
    s.flights[page_of(line)].lookup[line] := LOOKUP_DONE;

  elsif operation.source = FROM_BACKGROUND then
    write := true;

  else
    line := operation.address;
    switch operation.op
    case RD_OWN:
      if operation.host_bias then
        if row_state(row, line) = FILTER_I then
          row_insert(s, row, line);
          write := true;
        end;
        s.reference[line] := FILTER_E;
        retire(s, operation.entry);
      elsif slot_available(s, page_of(line), TO_HOST) then
        request_flip(s, page_of(line), TO_HOST);
        s.tracker[operation.entry].wait := WAIT_START;
      else
        s.tracker[operation.entry].wait := WAIT_SLOT;
      end;

    case EVICT:
      if row_state(row, line) != FILTER_I then
        row_remove(row, line);
        write := true;
      end;
      s.reference[line] := FILTER_I;
      retire(s, operation.entry);

    case DEV:
      if row_state(row, line) != FILTER_I then
        owe_snoop(s, line, SNOOP_HIT);
        row_remove(row, line);
        write := true;
        s.reference[line] := FILTER_I;
        s.tracker[operation.entry].wait := WAIT_BIRSP;
      elsif !operation.host_bias then
        retire(s, operation.entry);
      elsif slot_available(s, page_of(line), TO_DEVICE) then
        request_flip(s, page_of(line), TO_DEVICE);
        s.tracker[operation.entry].wait := WAIT_END;
      else
        s.tracker[operation.entry].wait := WAIT_SLOT;
      end;
    end;
  end;

  -- the row written must match the reference applied in order
  if is_line(operation.address) then
    for other: line_t do
      if set_of(other) = set_of(operation.address) then
        if row_state(row, other) != s.reference[other] then
          error "filter row differs from the in-order reference (lost update)";
        end;
      end;
    end;
  end;

  if write then
    if s.buffer_count = WRITE_BUFFER_DEPTH then
      error "write buffer overflow";
    end;
    s.buffer[s.buffer_count].address := operation.address;
    if is_line(operation.address) then
      s.buffer[s.buffer_count].row := row;
    end;
    s.buffer_count := s.buffer_count + 1;
  end;
end;

-- lanes

procedure pop_lane(var s: slice_t; lane: lane_t);
begin
  for i: lane_index_t do
    if i + 1 < s.lanes[lane].count then
      s.lanes[lane].entries[i] := s.lanes[lane].entries[i + 1];
    end;
  end;
  s.lanes[lane].count := s.lanes[lane].count - 1;
  undefine s.lanes[lane].entries[s.lanes[lane].count];
end;

procedure push_lane(var s: slice_t; lane: lane_t; op: opcode_t; address: address_t);
var count: lane_count_t;
begin
  count := s.lanes[lane].count;
  s.lanes[lane].entries[count].op := op;
  s.lanes[lane].entries[count].address := address;
  if ranked(op) then
    s.lanes[lane].entries[count].rank := outstanding(s);
  end;
  s.lanes[lane].count := count + 1;
end;

function flip_in_lane(var s: slice_t): boolean;
begin
  for i: lane_index_t do
    if i < s.lanes[HOST_LANE].count then
      if s.lanes[HOST_LANE].entries[i].op = FLIP_START | s.lanes[HOST_LANE].entries[i].op = FLIP_END then
        return true;
      end;
    end;
  end;
  return false;
end;

-- inputs that the spine, host and sequencer may present in a cycle

function inputs_allowed(var s: slice_t; host_in: host_input_t; device_in: device_input_t;
                        birsp_in: birsp_input_t; flip_in: flip_input_t): boolean;
var host_count: 0..LANE_DEPTH + 1;
begin
  host_count := s.lanes[HOST_LANE].count;
  if host_in > 0 then
    if host_count = LANE_DEPTH | (host_in = HOST_CHOICES & !BACKGROUND) then
      return false;
    end;
    if host_in > LINE_COUNT & host_in < HOST_CHOICES & !HOST_EVICTS then
      return false;
    end;
    host_count := host_count + 1;
  end;
  if device_in > 0 & (s.lanes[DEVICE_LANE].count = LANE_DEPTH | device_in > DEVICE_LINES) then
    return false;
  end;
  if birsp_in > 0 then
    if isundefined(s.owed[birsp_in - 1]) then
      return false;
    end;
  end;
  if flip_in > 0 & flip_in <= END_BASE then
    if !flip_start_ready(s, flip_in - 1) then
      return false;
    end;
  end;
  if end_input(flip_in) then
    if !flip_done(s, flip_in - END_BASE - 1) then
      return false;
    end;
  end;
  if flip_in > FOREIGN_BASE then
    if !FOREIGN_STARTS | !RULE_FLIP_CHANNEL | !isundefined(s.flights[foreign_page(flip_in)].direction) then
      return false;
    end;
  end;

  -- bias operations pass S1 to S5 one at a time
  if START_AHEAD & RULE_FLIP_CHANNEL & start_input(flip_in) then
    if !isundefined(s.queued.page) then
      return false;
    end;
    for stage: stage_t do
      if !isundefined(s.stages[stage].source) then
        if s.stages[stage].source = FROM_START then
          return false;
        end;
      end;
    end;
  end;
  if flip_in > 0 & !RULE_FLIP_CHANNEL then
    if flip_in_lane(s) | host_count = LANE_DEPTH then
      return false;
    end;
  end;
  return true;
end;

-- one clock cycle

procedure cycle(var s: slice_t; host_in: host_input_t; device_in: device_input_t;
                birsp_in: birsp_input_t; flip_in: flip_input_t);
var choice: 0..4;
    chosen: tracker_index_t;
    lane: lane_t;
    flip_line: line_t;
    found: boolean;
    lookup: boolean;
    issued: operation_t;
    free_entry: tracker_index_t;
    free_found: boolean;
    request: request_t;
    line: line_t;
    room: boolean;
    written: buffer_count_t;
    page: page_t;
    direction: direction_t;
begin
  -- S1 choice: replay, then a queued start, then flip lookup, then the older lane head
  choice := 0;
  found := false;
  for t: tracker_index_t do
    if replay_ready(s, t) then
      if !found then
        chosen := t;
        found := true;
      elsif RULE_REPLAY_ORDER & s.tracker[t].request.rank < s.tracker[chosen].request.rank then
        chosen := t;
      end;
    end;
  end;
  if found then
    choice := 1;
  elsif !isundefined(s.queued.page) then
    if s.queued.ready then
      choice := 4;
    end;
  end;

  if choice = 0 then
    for line: line_t do
      if choice = 0 & !isundefined(s.flights[page_of(line)].lookup[line]) then
        if s.flights[page_of(line)].lookup[line] = LOOKUP_PENDING then
          flip_line := line;
          choice := 2;
        end;
      end;
    end;
  end;

  free_found := false;
  for t: tracker_index_t do
    if !free_found & isundefined(s.tracker[t].wait) then
      free_entry := t;
      free_found := true;
    end;
  end;
  if choice = 0 & (s.lanes[HOST_LANE].count > 0 | s.lanes[DEVICE_LANE].count > 0) then
    if s.lanes[DEVICE_LANE].count = 0 then
      lane := HOST_LANE;
    elsif s.lanes[HOST_LANE].count = 0 then
      lane := DEVICE_LANE;
    elsif !RULE_OLDEST_HEAD | !ranked(s.lanes[HOST_LANE].entries[0].op) then
      lane := HOST_LANE;
    elsif s.lanes[HOST_LANE].entries[0].rank < s.lanes[DEVICE_LANE].entries[0].rank then
      lane := HOST_LANE;
    else
      lane := DEVICE_LANE;
    end;
    if free_found | !ranked(s.lanes[lane].entries[0].op) then
      choice := 3;
    end;
  end;

  -- S1 decision on the registers at the start of the cycle
  room := s.buffer_count < WRITE_BUFFER_DEPTH | !RULE_BUFFER_HOLD;
  lookup := false;
  undefine issued;
  switch choice
  case 1:
    if conflict(s, chosen) then
      s.tracker[chosen].wait := FOLLOW;
    elsif start_blocks(s, page_of(s.tracker[chosen].request.address)) then
      s.tracker[chosen].wait := FOLLOW_START;
    elsif !set_busy(s, s.tracker[chosen].request.address) & room then
      lookup := true;
      issued.source := FROM_TRACKER;
      issued.entry := chosen;
      issued.address := s.tracker[chosen].request.address;
      issued.op := s.tracker[chosen].request.op;
      s.tracker[chosen].wait := ACTIVE;
    end;

  case 2:
    if !set_busy(s, flip_line) & room then
      lookup := true;
      issued.source := FROM_FLIP;
      issued.address := flip_line;
      s.flights[page_of(flip_line)].lookup[flip_line] := LOOKUP_ISSUED;
    end;

  case 3:
    request := s.lanes[lane].entries[0];
    if request.op = BACKGROUND_WRITE then
      if room then
        pop_lane(s, lane);
        lookup := true;
        issued.source := FROM_BACKGROUND;
        issued.address := request.address;
      end;
    elsif !ranked(request.op) then
      pop_lane(s, lane);
      if request.op = FLIP_START then
        flip_start(s, request.address);
      else
        flip_end(s, request.address);
      end;
    elsif arrival_conflict(s, request) then
      pop_lane(s, lane);
      s.tracker[free_entry].request := request;
      s.tracker[free_entry].wait := FOLLOW;
    elsif start_blocks(s, page_of(request.address)) then
      pop_lane(s, lane);
      s.tracker[free_entry].request := request;
      s.tracker[free_entry].wait := FOLLOW_START;
    elsif !set_busy(s, request.address) & room then
      pop_lane(s, lane);
      s.tracker[free_entry].request := request;
      s.tracker[free_entry].wait := ACTIVE;
      lookup := true;
      issued.source := FROM_TRACKER;
      issued.entry := free_entry;
      issued.address := request.address;
      issued.op := request.op;
    end;

  case 4:
    if room then
      lookup := true;
      issued.source := FROM_START;
      issued.address := BACKGROUND_ADDRESS;
      issued.page := s.queued.page;
      issued.direction := s.queued.direction;
      undefine s.queued;
    end;
  end;

  -- A start is seen by the S1 compare for at least one cycle before it takes S1,
  -- as the slice's command queue makes it visible in the cycle in which S1 chooses it.
  if !isundefined(s.queued.page) then
    s.queued.ready := true;
  end;

  -- SRAM read for the lookup, or else one buffered write
  if lookup then
    if is_line(issued.address) then
      if buffered(s, issued.address) then
        error "lookup reads a row whose write waits in the write buffer";
      end;
      issued.row := s.sram[set_of(issued.address)];
      issued.host_bias := page_host(s, page_of(issued.address));
    end;
  elsif s.buffer_count > 0 then
    if is_line(s.buffer[0].address) then
      s.sram[set_of(s.buffer[0].address)] := s.buffer[0].row;
    end;
    for i: buffer_index_t do
      if i + 1 < s.buffer_count then
        s.buffer[i] := s.buffer[i + 1];
      end;
    end;
    s.buffer_count := s.buffer_count - 1;
    undefine s.buffer[s.buffer_count];
  end;

  -- a start in S4 is matched against the slots before S5 writes them
  if !isundefined(s.stages[4].source) then
    if s.stages[4].source = FROM_START then
      s.stages[4].match := slots_matching(s.slots, s.stages[4].page, s.stages[4].direction);
    end;
  end;

  -- S5 and the shift
  if !isundefined(s.stages[5].source) & START_AHEAD then
    if s.stages[5].source = FROM_START then
      flip_apply(s, s.stages[5].page, s.stages[5].direction, s.stages[5].match);
      undefine s.stages[5];
    end;
  end;
  if !isundefined(s.stages[5].source) then
    written := s.buffer_count;
    finish(s, s.stages[5]);
    if s.buffer_count > written & is_line(s.stages[5].address) then
      for stage: stage_t do
        if stage < 5 & !isundefined(s.stages[stage].address) then
          if is_line(s.stages[stage].address) then
            if set_of(s.stages[stage].address) = set_of(s.stages[5].address) then
              error "lookup read a row before an older write to it reached the SRAM";
            end;
          end;
        end;
      end;
      if lookup & is_line(issued.address) then
        if set_of(issued.address) = set_of(s.stages[5].address) then
          error "lookup read a row before an older write to it reached the SRAM";
        end;
      end;
    end;
  end;
  s.stages[5] := s.stages[4];
  s.stages[4] := s.stages[3];
  s.stages[3] := s.stages[2];
  s.stages[2] := issued;

  -- BIRsp
  if birsp_in > 0 then
    line := birsp_in - 1;
    if s.owed[line] = SNOOP_HIT then
      for t: tracker_index_t do
        if !isundefined(s.tracker[t].wait) then
          if s.tracker[t].wait = WAIT_BIRSP & s.tracker[t].request.address = line then
            s.tracker[t].wait := READY;
          end;
        end;
      end;
    end;
    undefine s.owed[line];
  end;

  -- flip commands
  if end_input(flip_in) then
    if RULE_FLIP_CHANNEL then
      flip_end(s, flip_in - END_BASE - 1);
    else
      push_lane(s, HOST_LANE, FLIP_END, flip_in - END_BASE - 1);
    end;
  elsif start_input(flip_in) & RULE_FLIP_CHANNEL then
    if flip_in > FOREIGN_BASE then
      page := foreign_page(flip_in);
      direction := foreign_direction(flip_in);
    else
      page := s.slots[flip_in - 1].page;
      direction := s.slots[flip_in - 1].direction;
    end;

    if START_AHEAD then
      s.queued.page := page;
      s.queued.direction := direction;
      s.queued.ready := false;
    else
      flip_apply(s, page, direction, slots_matching(s.slots, page, direction));
    end;
  elsif flip_in > 0 then
    push_lane(s, HOST_LANE, FLIP_START, flip_in - 1);
  end;

  -- arrivals, the host first in the same cycle
  if host_in = HOST_CHOICES then
    push_lane(s, HOST_LANE, BACKGROUND_WRITE, BACKGROUND_ADDRESS);
  elsif host_in > LINE_COUNT then
    push_lane(s, HOST_LANE, EVICT, host_in - LINE_COUNT - 1);
  elsif host_in > 0 then
    push_lane(s, HOST_LANE, RD_OWN, host_in - 1);
  end;
  if device_in > 0 then
    push_lane(s, DEVICE_LANE, DEV, device_in - 1);
  end;
end;

-- progress: with no new requests and a prompt host and sequencer, the slice drains

function quiescent(var s: slice_t): boolean;
begin
  return s.lanes[HOST_LANE].count = 0 & s.lanes[DEVICE_LANE].count = 0 &
         outstanding(s) = 0 & s.buffer_count = 0 &
         (forall slot: slot_t do !slot_held(s, slot) endforall) & isundefined(s.queued.page) &
         (forall stage: stage_t do isundefined(s.stages[stage].source) endforall) &
         (forall page: page_t do isundefined(s.flights[page].direction) endforall) &
         (forall line: line_t do isundefined(s.owed[line]) endforall);
end;

function drains(var s: slice_t): boolean;
var copy: slice_t;
    birsp_in: birsp_input_t;
    flip_in: flip_input_t;
begin
  copy := s;
  for step: 0..DRAIN_CYCLES do
    if step > 0 & !quiescent(copy) then
      birsp_in := 0;
      for line: line_t do
        if birsp_in = 0 & !isundefined(copy.owed[line]) then
          birsp_in := line + 1;
        end;
      end;
      flip_in := 0;
      for page: page_t do
        if flip_in = 0 & inputs_allowed(copy, 0, 0, 0, FLIP_SLOTS + 1 + page) then
          flip_in := FLIP_SLOTS + 1 + page;
        end;
      end;
      for slot: slot_t do
        if flip_in = 0 & inputs_allowed(copy, 0, 0, 0, slot + 1) then
          flip_in := slot + 1;
        end;
      end;
      cycle(copy, 0, 0, birsp_in, flip_in);
    end;
  end;
  return quiescent(copy);
end;

startstate "reset"
begin
  for lane: lane_t do
    undefine slice.lanes[lane].entries;
    slice.lanes[lane].count := 0;
  end;
  undefine slice.tracker;
  undefine slice.stages;
  undefine slice.buffer;
  slice.buffer_count := 0;
  undefine slice.sram;
  for line: line_t do
    slice.reference[line] := FILTER_I;
  end;
  for page: page_t do
    slice.bias_host[page] := false;
  end;
  undefine slice.owed;
  undefine slice.flights;
  undefine slice.slots;
  undefine slice.queued;
end;

ruleset host_in: host_input_t; device_in: device_input_t;
        birsp_in: birsp_input_t; flip_in: flip_input_t do
  rule "clock"
    inputs_allowed(slice, host_in, device_in, birsp_in, flip_in)
  ==>
  begin
    cycle(slice, host_in, device_in, birsp_in, flip_in);
  end;
end;

invariant "every filter entry lies in a host-bias page"
  forall line: line_t do
    slice.reference[line] != FILTER_I -> page_host(slice, page_of(line))
  endforall;

invariant "a request waits for a flip slot only while every slot is held"
  forall t: tracker_index_t do
    (!isundefined(slice.tracker[t].wait) & slice.tracker[t].wait = WAIT_SLOT) ->
      forall slot: slot_t do slot_held(slice, slot) endforall
  endforall;

invariant "a request waits for its flip only while it is asked for or in flight"
  forall t: tracker_index_t do
    (!isundefined(slice.tracker[t].wait) &
     (slice.tracker[t].wait = WAIT_START | slice.tracker[t].wait = WAIT_END)) ->
      (exists slot: slot_t do
         slot_match(slice, slot, page_of(slice.tracker[t].request.address),
                    slice.tracker[t].wait = WAIT_START ? TO_HOST : TO_DEVICE)
       endexists) |
      (slice.tracker[t].wait = WAIT_END & page_flipping(slice, page_of(slice.tracker[t].request.address)))
  endforall;

invariant "a request follows a start only while the start is on its way"
  forall t: tracker_index_t do
    (!isundefined(slice.tracker[t].wait) & slice.tracker[t].wait = FOLLOW_START) ->
      start_on_way(slice, page_of(slice.tracker[t].request.address))
  endforall;

liveness "every request completes"
  drains(slice);

cover "the tracker is full while a flip is in flight"
  (forall t: tracker_index_t do !isundefined(slice.tracker[t].wait) endforall) &
  (exists page: page_t do !isundefined(slice.flights[page].direction) endexists);

cover "two requests follow on one line"
  LINE_COUNT <= FILTER_SETS * FILTER_WAYS |
  exists t: tracker_index_t do
    exists other: tracker_index_t do
      t != other & !isundefined(slice.tracker[t].wait) & !isundefined(slice.tracker[other].wait) &
      slice.tracker[t].wait = FOLLOW & slice.tracker[other].wait = FOLLOW &
      slice.tracker[t].request.address = slice.tracker[other].request.address
    endexists
  endexists;

cover "an eviction BISnp is owed"
  LINE_COUNT <= FILTER_SETS * FILTER_WAYS |
  (exists line: line_t do
     !isundefined(slice.owed[line]) & slice.owed[line] = SNOOP_EVICT
   endexists);

cover "a request waits for a flip slot"
  FLIP_SLOTS >= PAGE_COUNT |
  exists t: tracker_index_t do
    !isundefined(slice.tracker[t].wait) & slice.tracker[t].wait = WAIT_SLOT
  endexists;

cover "a request follows a start on its way"
  !START_AHEAD | !RULE_QUEUED_START | (DEVICE_LINES = 0 & !FOREIGN_STARTS) |
  exists t: tracker_index_t do
    !isundefined(slice.tracker[t].wait) & slice.tracker[t].wait = FOLLOW_START
  endexists;

cover "the write buffer is full"
  !BACKGROUND | slice.buffer_count = WRITE_BUFFER_DEPTH;
