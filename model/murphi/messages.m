const
  LINE_COUNT: 2;
  DEVICE_SLOTS: 2;
  TRACKER_ENTRIES: 2;
  FILTER_WAYS: 1;
  OUTPUT_DEPTH: 3;
  FLIP_QUEUE_DEPTH: 2;
  FLIGHT_SLOTS: 2;
  BIAS_SETS: 1;

  RULE_BIRSP_DATA: true;
  RULE_SNOOP_WRITE_FIRST: true;
  RULE_DIRTY_EVICT_NO_WRITE: true;
  RULE_SPINE_ORDER: true;
  RULE_OLDEST_HEAD: true;
  RULE_BISNP_BEHIND_RSP: true;
  RULE_VICTIM_AT_START: true;
  RULE_ONE_FLIP_PER_SET: true;
  RULE_SKIP_HELD_FLIP: true;
  RULE_EVICTION_GUARD: true;
  RULE_TWO_PHASE_INSERT: true;
  RULE_FLIP_CHANNEL: true;

type
  line_t: 0..LINE_COUNT-1;
  page_t: 0..LINE_COUNT-1;
  device_slot_t: 0..DEVICE_SLOTS-1;
  request_id_t: 0..LINE_COUNT+DEVICE_SLOTS-1;
  arrival_index_t: 0..LINE_COUNT+DEVICE_SLOTS-1;
  arrival_count_t: 0..LINE_COUNT+DEVICE_SLOTS;
  tracker_index_t: 0..TRACKER_ENTRIES-1;
  tracker_count_t: 0..TRACKER_ENTRIES;
  output_index_t: 0..OUTPUT_DEPTH-1;
  output_count_t: 0..OUTPUT_DEPTH;
  flip_index_t: 0..FLIP_QUEUE_DEPTH-1;
  flip_count_t: 0..FLIP_QUEUE_DEPTH;
  flight_t: 0..FLIGHT_SLOTS-1;
  bias_set_t: 0..BIAS_SETS-1;

  host_state_t: enum { HOST_I, HOST_S, HOST_E, HOST_M,
                       HOST_IS, HOST_IE, HOST_SE,
                       HOST_SI, HOST_EI, HOST_MI, HOST_II };
  filter_state_t: enum { FILTER_I, FILTER_S, FILTER_E };
  opcode_t: enum { RD_SHARED, RD_OWN, CLEAN_EVICT, DIRTY_EVICT, DEV_RD, DEV_WR };
  wait_t: enum { READY, FOLLOW, WAIT_BIRSP, WAIT_START, WAIT_END };
  message_t: enum { GRANT_S, GRANT_E, EVICT_DONE, BISNP };
  snoop_kind_t: enum { SNOOP_EVICT, SNOOP_HIT, SNOOP_FLIP };
  birsp_t: enum { BIRSP_I, BIRSP_M };
  direction_t: enum { TO_HOST, TO_DEVICE };

  request_t: record
    id: request_id_t;
    op: opcode_t;
    line: line_t;
    fresh: boolean;
  end;

  arrival_t: record
    id: request_id_t;
    line: line_t;
  end;

  entry_t: record
    request: request_t;
    wait: wait_t;
  end;

  output_t: record
    message: message_t;
    line: line_t;
    fresh: boolean;
  end;

  owed_t: record
    kind: snoop_kind_t;
    exclusive: boolean;
    sent: boolean;
  end;

  birsp_slot_t: record
    response: birsp_t;
    fresh: boolean;
  end;

  flip_request_t: record
    page: page_t;
    direction: direction_t;
    victim: page_t;
  end;

  flight_record_t: record
    page: page_t;
    direction: direction_t;
    victim: page_t;
    flipping: page_t;
  end;

var
  host: array [line_t] of host_state_t;
  host_fresh: array [line_t] of boolean;
  device_busy: array [device_slot_t] of boolean;

  host_ingress: request_t;
  device_ingress: request_t;
  host_lane: request_t;
  device_lane: request_t;
  arrival: array [arrival_index_t] of arrival_t;
  arrival_count: arrival_count_t;

  tracker: array [tracker_index_t] of entry_t;
  tracker_count: tracker_count_t;

  filter: array [line_t] of filter_state_t;
  owed: array [line_t] of owed_t;
  birsp: array [line_t] of birsp_slot_t;
  snoop_write: array [line_t] of boolean;
  memory_fresh: array [line_t] of boolean;

  output: array [output_index_t] of output_t;
  output_count: output_count_t;

  bias_way: array [bias_set_t] of page_t;
  flip_queue: array [flip_index_t] of flip_request_t;
  flip_count: flip_count_t;
  flights: array [flight_t] of flight_record_t;

function page_of(line: line_t): page_t;
begin
  return line;
end;

function line_of(page: page_t): line_t;
begin
  return page;
end;

function set_of(page: page_t): bias_set_t;
begin
  return page % BIAS_SETS;
end;

-- arrival order

function arrival_position(id: request_id_t): arrival_count_t;
begin
  for i: arrival_index_t do
    if i < arrival_count then
      if arrival[i].id = id then
        return i;
      end;
    end;
  end;
  return arrival_count;
end;

function older(first: request_id_t; second: request_id_t): boolean;
begin
  return arrival_position(first) < arrival_position(second);
end;

function in_engine(id: request_id_t): boolean;
begin
  return arrival_position(id) < arrival_count;
end;

procedure arrive(request: request_t);
begin
  arrival[arrival_count].id := request.id;
  arrival[arrival_count].line := request.line;
  arrival_count := arrival_count + 1;
end;

-- bias

function in_table(page: page_t): boolean;
begin
  return !isundefined(bias_way[set_of(page)]) & bias_way[set_of(page)] = page;
end;

function page_is_host(page: page_t): boolean;
begin
  if in_table(page) then
    return true;
  end;
  for f: flight_t do
    if !isundefined(flights[f].page) then
      if flights[f].direction = TO_HOST & flights[f].page = page then
        return true;
      end;
      if !isundefined(flights[f].flipping) & flights[f].flipping = page then
        return true;
      end;
    end;
  end;
  return false;
end;

function page_flipping(page: page_t): boolean;
begin
  for f: flight_t do
    if !isundefined(flights[f].flipping) then
      if flights[f].flipping = page then
        return true;
      end;
    end;
  end;
  return false;
end;

function flight_count(): 0..FLIGHT_SLOTS;
var count: 0..FLIGHT_SLOTS;
begin
  count := 0;
  for f: flight_t do
    if !isundefined(flights[f].page) then
      count := count + 1;
    end;
  end;
  return count;
end;

function set_in_flight(set: bias_set_t): boolean;
begin
  for f: flight_t do
    if !isundefined(flights[f].page) then
      if set_of(flights[f].page) = set then
        return true;
      end;
    end;
  end;
  return false;
end;

-- host copies

function grant_in_flight(line: line_t; exclusive_only: boolean): boolean;
begin
  for i: output_index_t do
    if i < output_count then
      if output[i].line = line then
        if output[i].message = GRANT_E then
          return true;
        end;
        if output[i].message = GRANT_S & !exclusive_only then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function host_holds(line: line_t): boolean;
begin
  switch host[line]
  case HOST_S, HOST_E, HOST_M, HOST_SE:
    return true;
  case HOST_SI, HOST_EI, HOST_MI:
    return in_engine(line);
  else
    return grant_in_flight(line, false);
  end;
end;

function host_exclusive(line: line_t): boolean;
begin
  return host[line] = HOST_E | host[line] = HOST_M | grant_in_flight(line, true);
end;

-- data

procedure stale_request(var request: request_t; line: line_t);
begin
  if !isundefined(request.op) then
    if request.op = DIRTY_EVICT & request.line = line then
      request.fresh := false;
    end;
  end;
end;

procedure new_value(line: line_t);
begin
  memory_fresh[line] := false;
  if !isundefined(host_fresh[line]) then
    host_fresh[line] := false;
  end;
  if !isundefined(birsp[line].response) then
    if birsp[line].response = BIRSP_M then
      birsp[line].fresh := false;
    end;
  end;
  if !isundefined(snoop_write[line]) then
    snoop_write[line] := false;
  end;
  stale_request(host_ingress, line);
  stale_request(device_ingress, line);
  stale_request(host_lane, line);
  stale_request(device_lane, line);
  for t: tracker_index_t do
    if t < tracker_count then
      stale_request(tracker[t].request, line);
    end;
  end;
  for i: output_index_t do
    if i < output_count then
      if output[i].line = line & output[i].message != EVICT_DONE & output[i].message != BISNP then
        output[i].fresh := false;
      end;
    end;
  end;
end;

function latest_kept(line: line_t): boolean;
begin
  if memory_fresh[line] then
    return true;
  end;
  if (host[line] = HOST_M | host[line] = HOST_MI) & host_fresh[line] then
    return true;
  end;
  if !isundefined(birsp[line].response) then
    if birsp[line].response = BIRSP_M & birsp[line].fresh then
      return true;
    end;
  end;
  if !isundefined(snoop_write[line]) then
    if snoop_write[line] then
      return true;
    end;
  end;
  if !isundefined(host_ingress.op) then
    if host_ingress.op = DIRTY_EVICT & host_ingress.line = line & host_ingress.fresh then
      return true;
    end;
  end;
  if !isundefined(host_lane.op) then
    if host_lane.op = DIRTY_EVICT & host_lane.line = line & host_lane.fresh then
      return true;
    end;
  end;
  for t: tracker_index_t do
    if t < tracker_count then
      if tracker[t].request.op = DIRTY_EVICT & tracker[t].request.line = line & tracker[t].request.fresh then
        return true;
      end;
    end;
  end;
  return false;
end;

-- engine outputs

procedure respond(message: message_t; line: line_t; fresh: boolean);
begin
  assert output_count < OUTPUT_DEPTH "output queue overflow";
  output[output_count].message := message;
  output[output_count].line := line;
  if message = GRANT_S | message = GRANT_E then
    output[output_count].fresh := fresh;
  end;
  output_count := output_count + 1;
end;

procedure owe_snoop(line: line_t; kind: snoop_kind_t);
begin
  if !isundefined(owed[line].kind) then
    error "second BISnp owed for one line";
  end;
  owed[line].kind := kind;
  owed[line].exclusive := filter[line] = FILTER_E;
  owed[line].sent := false;
  filter[line] := FILTER_I;
end;

procedure request_flip(page: page_t; direction: direction_t);
var slot: flip_count_t;
begin
  slot := flip_count;
  for i: flip_index_t do
    if i < flip_count then
      if flip_queue[i].page = page then
        slot := i;
      end;
    end;
  end;
  if slot = flip_count then
    assert flip_count < FLIP_QUEUE_DEPTH "flip queue overflow";
    flip_count := flip_count + 1;
  end;

  -- a newer request for a queued page replaces its direction
  undefine flip_queue[slot];
  flip_queue[slot].page := page;
  flip_queue[slot].direction := direction;
  if !RULE_VICTIM_AT_START & !isundefined(bias_way[set_of(page)]) then
    if bias_way[set_of(page)] != page then
      flip_queue[slot].victim := bias_way[set_of(page)];
    end;
  end;
end;

procedure wake(page: page_t; wait: wait_t);
begin
  for t: tracker_index_t do
    if t < tracker_count then
      if tracker[t].wait = wait & page_of(tracker[t].request.line) = page then
        tracker[t].wait := READY;
      end;
    end;
  end;
end;

-- tracker

function conflict(position: tracker_index_t): boolean;
var line: line_t;
begin
  line := tracker[position].request.line;
  for t: tracker_index_t do
    if t < position then
      if tracker[t].request.line = line then
        return true;
      end;
    end;
  end;
  if !isundefined(owed[line].kind) then
    if owed[line].kind != SNOOP_EVICT | RULE_EVICTION_GUARD then
      return true;
    end;
  end;
  return page_flipping(page_of(line));
end;

function replay_ready(position: tracker_index_t): boolean;
begin
  return tracker[position].wait = READY |
         (tracker[position].wait = FOLLOW & !conflict(position));
end;

procedure retire(position: tracker_index_t);
var id: request_id_t;
    line: line_t;
    place: arrival_count_t;
begin
  id := tracker[position].request.id;
  line := tracker[position].request.line;
  place := arrival_position(id);

  -- same-line completion order
  for i: arrival_index_t do
    if i < place then
      if arrival[i].line = line then
        error "same-line requests complete out of arrival order";
      end;
    end;
  end;

  for i: arrival_index_t do
    if i >= place & i + 1 < arrival_count then
      arrival[i] := arrival[i + 1];
    end;
  end;
  arrival_count := arrival_count - 1;
  undefine arrival[arrival_count];

  for t: tracker_index_t do
    if t >= position & t + 1 < tracker_count then
      tracker[t] := tracker[t + 1];
    end;
  end;
  tracker_count := tracker_count - 1;
  undefine tracker[tracker_count];
end;

procedure allocate_filter(line: line_t);
var used: 0..LINE_COUNT;
begin
  used := 0;
  for other: line_t do
    if filter[other] != FILTER_I then
      used := used + 1;
    end;
  end;
  if used >= FILTER_WAYS then
    for other: line_t do
      if other != line & filter[other] != FILTER_I & used >= FILTER_WAYS then
        owe_snoop(other, SNOOP_EVICT);
        used := used - 1;
      end;
    end;
  end;
end;

procedure device_access(request: request_t);
var line: line_t;
begin
  line := request.line;
  if host_holds(line) then
    error "device access reaches memory while the host holds the line";
  end;
  if page_is_host(page_of(line)) then
    error "device access reaches memory in a host-bias page";
  end;
  if request.op = DEV_RD then
    if !memory_fresh[line] then
      error "device read returns stale data";
    end;
  else
    new_value(line);
    memory_fresh[line] := true;
  end;
  device_busy[request.id - LINE_COUNT] := false;
end;

procedure process(position: tracker_index_t);
var request: request_t;
    line: line_t;
    page: page_t;
begin
  request := tracker[position].request;
  line := request.line;
  page := page_of(line);

  if conflict(position) then
    tracker[position].wait := FOLLOW;
    return;
  end;

  switch request.op
  case RD_SHARED, RD_OWN:
    if page_is_host(page) then
      if request.op = RD_SHARED & filter[line] != FILTER_I then
        error "RdShared for a line the filter holds";
      end;
      if request.op = RD_OWN & filter[line] = FILTER_E then
        error "RdOwn for a line the filter holds exclusive";
      end;
      if filter[line] = FILTER_I then
        allocate_filter(line);
      end;
      if request.op = RD_SHARED then
        filter[line] := FILTER_S;
        respond(GRANT_S, line, memory_fresh[line]);
      else
        filter[line] := FILTER_E;
        respond(GRANT_E, line, memory_fresh[line]);
      end;
      retire(position);
    else
      request_flip(page, TO_HOST);
      tracker[position].wait := WAIT_START;
    end;

  case CLEAN_EVICT:
    filter[line] := FILTER_I;
    respond(EVICT_DONE, line, false);
    retire(position);

  case DIRTY_EVICT:
    if filter[line] = FILTER_S then
      error "DirtyEvict for a shared line";
    end;
    if filter[line] = FILTER_E | !RULE_DIRTY_EVICT_NO_WRITE then
      memory_fresh[line] := request.fresh;
    end;
    filter[line] := FILTER_I;
    respond(EVICT_DONE, line, false);
    retire(position);

  case DEV_RD, DEV_WR:
    if filter[line] != FILTER_I then
      owe_snoop(line, SNOOP_HIT);
      tracker[position].wait := WAIT_BIRSP;
    elsif page_is_host(page) then
      request_flip(page, TO_DEVICE);
      tracker[position].wait := WAIT_END;
    else
      device_access(request);
      retire(position);
    end;
  end;
end;

-- host

procedure host_send(op: opcode_t; line: line_t);
begin
  host_ingress.id := line;
  host_ingress.op := op;
  host_ingress.line := line;
  if op = DIRTY_EVICT then
    host_ingress.fresh := host_fresh[line];
  end;
  arrive(host_ingress);
end;

procedure host_answer(line: line_t; response: birsp_t);
begin
  birsp[line].response := response;
  if response = BIRSP_M then
    birsp[line].fresh := host_fresh[line];
  end;
end;

procedure host_drop(line: line_t; state: host_state_t);
begin
  host[line] := state;
  if state = HOST_I | state = HOST_IE | state = HOST_II then
    undefine host_fresh[line];
  end;
end;

procedure host_snoop(line: line_t);
begin
  switch host[line]
  case HOST_S, HOST_E:
    host_answer(line, BIRSP_I);
    host_drop(line, HOST_I);
  case HOST_M:
    if RULE_BIRSP_DATA then
      host_answer(line, BIRSP_M);
      host_drop(line, HOST_I);
    else
      host_send(DIRTY_EVICT, line);
      host_answer(line, BIRSP_I);
      host_drop(line, HOST_II);
    end;
  case HOST_SE:
    host_answer(line, BIRSP_I);
    host_drop(line, HOST_IE);
  case HOST_SI, HOST_EI:
    host_answer(line, BIRSP_I);
    host_drop(line, HOST_II);
  case HOST_MI:
    if RULE_BIRSP_DATA then
      host_answer(line, BIRSP_M);
    else
      host_answer(line, BIRSP_I);
    end;
    host_drop(line, HOST_II);
  else
    error "BISnp for a line the host neither holds nor evicts";
  end;
end;

procedure host_response(message: message_t; line: line_t; fresh: boolean);
begin
  switch message
  case GRANT_S:
    if host[line] != HOST_IS then
      error "GrantS the host did not ask for";
    end;
    host[line] := HOST_S;
    host_fresh[line] := fresh;
  case GRANT_E:
    if host[line] != HOST_IE & host[line] != HOST_SE then
      error "GrantE the host did not ask for";
    end;
    host[line] := HOST_E;
    host_fresh[line] := fresh;
  case EVICT_DONE:
    if host[line] != HOST_SI & host[line] != HOST_EI & host[line] != HOST_MI & host[line] != HOST_II then
      error "EvictDone the host did not ask for";
    end;
    host_drop(line, HOST_I);
  end;
end;

procedure remove_output(index: output_index_t);
begin
  for i: output_index_t do
    if i >= index & i + 1 < output_count then
      output[i] := output[i + 1];
    end;
  end;
  output_count := output_count - 1;
  undefine output[output_count];
end;

startstate "reset"
begin
  for line: line_t do
    host[line] := HOST_I;
    undefine host_fresh[line];
    filter[line] := FILTER_I;
    undefine owed[line];
    undefine birsp[line];
    undefine snoop_write[line];
    memory_fresh[line] := true;
  end;
  for slot: device_slot_t do
    device_busy[slot] := false;
  end;
  undefine host_ingress;
  undefine device_ingress;
  undefine host_lane;
  undefine device_lane;
  undefine arrival;
  arrival_count := 0;
  undefine tracker;
  tracker_count := 0;
  undefine output;
  output_count := 0;
  undefine bias_way;
  undefine flip_queue;
  flip_count := 0;
  undefine flights;
end;

-- host requests and stores

ruleset line: line_t do

  rule "host sends RdShared"
    host[line] = HOST_I & isundefined(host_ingress.op)
  ==>
  begin
    host_send(RD_SHARED, line);
    host[line] := HOST_IS;
  end;

  rule "host sends RdOwn"
    (host[line] = HOST_I | host[line] = HOST_S) & isundefined(host_ingress.op)
  ==>
  begin
    host_send(RD_OWN, line);
    if host[line] = HOST_I then
      host[line] := HOST_IE;
    else
      host[line] := HOST_SE;
    end;
  end;

  rule "host sends CleanEvict"
    (host[line] = HOST_S | host[line] = HOST_E) & isundefined(host_ingress.op)
  ==>
  begin
    host_send(CLEAN_EVICT, line);
    if host[line] = HOST_S then
      host[line] := HOST_SI;
    else
      host[line] := HOST_EI;
    end;
  end;

  rule "host sends DirtyEvict"
    host[line] = HOST_M & isundefined(host_ingress.op)
  ==>
  begin
    host_send(DIRTY_EVICT, line);
    host[line] := HOST_MI;
  end;

  rule "host writes its exclusive copy"
    host[line] = HOST_E
  ==>
  begin
    new_value(line);
    host[line] := HOST_M;
    host_fresh[line] := true;
  end;

end;

-- device requests

ruleset slot: device_slot_t; line: line_t; write: boolean do
  rule "device sends a request"
    !device_busy[slot] & isundefined(device_ingress.op) &
    (forall lower: device_slot_t do lower < slot -> device_busy[lower] endforall)
  ==>
  begin
    device_busy[slot] := true;
    device_ingress.id := LINE_COUNT + slot;
    device_ingress.line := line;
    if write then
      device_ingress.op := DEV_WR;
    else
      device_ingress.op := DEV_RD;
    end;
    arrive(device_ingress);
  end;
end;

-- spine delivery to the lanes

rule "spine delivers a host request"
  !isundefined(host_ingress.op) & isundefined(host_lane.op) &
  (!RULE_SPINE_ORDER | isundefined(device_ingress.op) | older(host_ingress.id, device_ingress.id))
==>
begin
  host_lane := host_ingress;
  undefine host_ingress;
end;

rule "spine delivers a device request"
  !isundefined(device_ingress.op) & isundefined(device_lane.op) &
  (!RULE_SPINE_ORDER | isundefined(host_ingress.op) | older(device_ingress.id, host_ingress.id))
==>
begin
  device_lane := device_ingress;
  undefine device_ingress;
end;

-- lookup: replays first, then the older lane head

rule "slice takes a request"
  output_count < OUTPUT_DEPTH &
  ((exists t: tracker_index_t do t < tracker_count & replay_ready(t) endexists) |
   (tracker_count < TRACKER_ENTRIES & (!isundefined(host_lane.op) | !isundefined(device_lane.op))))
==>
var chosen: tracker_index_t;
    found: boolean;
    take_host: boolean;
begin
  found := false;
  for t: tracker_index_t do
    if !found & t < tracker_count then
      if replay_ready(t) then
        chosen := t;
        found := true;
      end;
    end;
  end;

  if !found then
    if isundefined(device_lane.op) then
      take_host := true;
    elsif isundefined(host_lane.op) then
      take_host := false;
    elsif RULE_OLDEST_HEAD then
      take_host := older(host_lane.id, device_lane.id);
    else
      take_host := true;
    end;
    chosen := tracker_count;
    if take_host then
      tracker[chosen].request := host_lane;
      undefine host_lane;
    else
      tracker[chosen].request := device_lane;
      undefine device_lane;
    end;
    tracker[chosen].wait := READY;
    tracker_count := tracker_count + 1;
  end;

  process(chosen);
end;

-- back-invalidation

ruleset line: line_t do

  rule "slice issues BISnp"
    !isundefined(owed[line].kind) & !owed[line].sent & output_count < OUTPUT_DEPTH
  ==>
  begin
    respond(BISNP, line, false);
    owed[line].sent := true;
  end;

  rule "engine takes BIRsp"
    !isundefined(birsp[line].response)
  ==>
  var kind: snoop_kind_t;
  begin
    if isundefined(owed[line].kind) then
      error "BIRsp with no BISnp owed";
    end;
    if birsp[line].response = BIRSP_M then
      if !owed[line].exclusive then
        error "BIRspM for a line the filter held shared";
      end;
      if RULE_SNOOP_WRITE_FIRST then
        memory_fresh[line] := birsp[line].fresh;
      else
        snoop_write[line] := birsp[line].fresh;
      end;
    end;
    kind := owed[line].kind;
    undefine owed[line];
    undefine birsp[line];
    if kind = SNOOP_HIT then
      for t: tracker_index_t do
        if t < tracker_count then
          if tracker[t].wait = WAIT_BIRSP & tracker[t].request.line = line then
            tracker[t].wait := READY;
          end;
        end;
      end;
    end;
  end;

  rule "late MemWrSnoop"
    !isundefined(snoop_write[line])
  ==>
  begin
    memory_fresh[line] := snoop_write[line];
    undefine snoop_write[line];
  end;

end;

-- host port

ruleset index: output_index_t do

  rule "host takes a response"
    index < output_count & output[index].message != BISNP &
    (forall before: output_index_t do before < index -> output[before].message = BISNP endforall)
  ==>
  var message: output_t;
  begin
    message := output[index];
    remove_output(index);
    host_response(message.message, message.line, message.fresh);
  end;

  rule "host takes BISnp"
    index < output_count & output[index].message = BISNP &
    (forall before: output_index_t do
       before < index -> (output[before].message != BISNP & !RULE_BISNP_BEHIND_RSP)
     endforall) &
    (RULE_BIRSP_DATA | host[output[index].line] != HOST_M | isundefined(host_ingress.op))
  ==>
  var line: line_t;
  begin
    line := output[index].line;
    remove_output(index);
    host_snoop(line);
  end;

end;

-- flips start in request order within a bias set
ruleset index: flip_index_t do
rule "sequencer starts a flip"
  index < flip_count & flight_count() < FLIGHT_SLOTS &
  (RULE_FLIP_CHANNEL | tracker_count < TRACKER_ENTRIES) &
  (forall before: flip_index_t do
     before < index -> set_of(flip_queue[before].page) != set_of(flip_queue[index].page)
   endforall) &
  (!RULE_ONE_FLIP_PER_SET | !set_in_flight(set_of(flip_queue[index].page)))
==>
var request: flip_request_t;
    held: boolean;
    slot: flight_t;
    found: boolean;
    victim: page_t;
begin
  undefine victim;
  request := flip_queue[index];
  for i: flip_index_t do
    if i >= index & i + 1 < flip_count then
      flip_queue[i] := flip_queue[i + 1];
    end;
  end;
  flip_count := flip_count - 1;
  undefine flip_queue[flip_count];

  if request.direction = TO_HOST then
    held := page_is_host(request.page);
  else
    held := !page_is_host(request.page);
  end;

  if held & RULE_SKIP_HELD_FLIP then
    wake(request.page, WAIT_START);
    wake(request.page, WAIT_END);
  else
    found := false;
    for f: flight_t do
      if !found & isundefined(flights[f].page) then
        slot := f;
        found := true;
      end;
    end;
    flights[slot].page := request.page;
    flights[slot].direction := request.direction;

    if request.direction = TO_HOST then
      if RULE_VICTIM_AT_START then
        if !isundefined(bias_way[set_of(request.page)]) then
          victim := bias_way[set_of(request.page)];
        end;
      else
        if !isundefined(request.victim) then
          victim := request.victim;
        end;
      end;
      if RULE_TWO_PHASE_INSERT then
        if !isundefined(victim) then
          flights[slot].victim := victim;
          flights[slot].flipping := victim;
        end;
      else
        bias_way[set_of(request.page)] := request.page;
      end;
    else
      flights[slot].flipping := request.page;
    end;

    if !isundefined(flights[slot].flipping) then
      if filter[line_of(flights[slot].flipping)] != FILTER_I then
        owe_snoop(line_of(flights[slot].flipping), SNOOP_FLIP);
      end;
    end;

    wake(request.page, WAIT_START);
  end;
end;
end;

ruleset f: flight_t do
  rule "sequencer ends a flip"
    !isundefined(flights[f].page) &
    (RULE_FLIP_CHANNEL | tracker_count < TRACKER_ENTRIES) &
    (isundefined(flights[f].flipping) |
     isundefined(owed[line_of(flights[f].flipping)].kind) |
     (owed[line_of(flights[f].flipping)].kind = SNOOP_EVICT & !RULE_EVICTION_GUARD))
  ==>
  var page: page_t;
  begin
    page := flights[f].page;
    if flights[f].direction = TO_HOST then
      bias_way[set_of(page)] := page;
    elsif in_table(page) | !RULE_SKIP_HELD_FLIP then
      undefine bias_way[set_of(page)];
    end;
    undefine flights[f];
    wake(page, WAIT_END);
  end;
end;

-- properties

invariant "every line the host may hold is in the filter"
  forall line: line_t do
    host_holds(line) ->
      ((filter[line] != FILTER_I | !isundefined(owed[line].kind)) &
       (host_exclusive(line) ->
          (filter[line] = FILTER_E | (!isundefined(owed[line].kind) & owed[line].exclusive))))
  endforall;

invariant "every line the host may hold lies in a host-bias page"
  forall line: line_t do
    host_holds(line) -> page_is_host(page_of(line))
  endforall;

invariant "host copies and grants hold the latest value"
  forall line: line_t do
    ((host[line] = HOST_S | host[line] = HOST_E | host[line] = HOST_M | host[line] = HOST_SE) ->
       host_fresh[line]) &
    (forall i: output_index_t do
       (i < output_count & (output[i].message = GRANT_S | output[i].message = GRANT_E) &
        output[i].line = line) -> output[i].fresh
     endforall)
  endforall;

invariant "the latest value of every line is kept"
  forall line: line_t do
    latest_kept(line)
  endforall;

liveness "every request completes"
  arrival_count = 0 & tracker_count = 0 & output_count = 0 & flip_count = 0 &
  flight_count() = 0 &
  (forall line: line_t do
     isundefined(owed[line].kind) & isundefined(birsp[line].response) &
     isundefined(snoop_write[line]) &
     (host[line] = HOST_I | host[line] = HOST_S | host[line] = HOST_E | host[line] = HOST_M)
   endforall);

cover "a device request waits for modified data"
  exists t: tracker_index_t do
    t < tracker_count & tracker[t].wait = WAIT_BIRSP &
    !isundefined(birsp[tracker[t].request.line].response) &
    birsp[tracker[t].request.line].response = BIRSP_M
  endexists;

cover "a DirtyEvict follows a device request"
  exists t: tracker_index_t do
    t > 0 & t < tracker_count & tracker[t].request.op = DIRTY_EVICT & tracker[t].wait = FOLLOW &
    (tracker[0].request.op = DEV_RD | tracker[0].request.op = DEV_WR)
  endexists;

cover "a BISnp waits behind the grant of its line"
  output_count >= 2 & output[1].message = BISNP & output[0].line = output[1].line &
  (output[0].message = GRANT_S | output[0].message = GRANT_E);

cover "an insertion back-invalidates its victim"
  BIAS_SETS = 2 |
  (exists f: flight_t do
     !isundefined(flights[f].victim) & !isundefined(owed[line_of(flights[f].victim)].kind)
   endexists);

cover "an eviction BISnp is owed for a line the host holds"
  BIAS_SETS = 1 |
  (exists line: line_t do
     !isundefined(owed[line].kind) & owed[line].kind = SNOOP_EVICT & host_holds(line)
   endexists);

cover "the tracker is full"
  tracker_count = TRACKER_ENTRIES;
