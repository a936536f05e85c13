const
  VALUES: 2;
  RESPONSE_DEPTH: 2;

  -- cycles between slot grants
  SLOT_CYCLES: 2;

  -- in-flight forwarding compares the word address, tag and dirty forwarding compare the set
  FLIGHT_BY_WORD: true;
  FORWARDING: true;

  -- completion updates and destage claims before the walker and the host
  UPDATES_FIRST: true;

type
  value_t: 0..VALUES-1;
  -- sets 0 and 512, in tag bank 0 and sharing the in-flight word of bank 0, row 0
  set_t: 0..1;
  source_t: enum { UPDATE, CLAIM, WALKER, HOST };
  operation_t: enum { LOOKUP, SET_WORD, FLIGHT_HALF, BOTH, FLIGHT_WORD };
  flight_word_t: array [set_t] of value_t;

  slot_t: record
    valid: boolean;
    source: source_t;
    set: set_t;
    operation: operation_t;
    set_word: value_t;
    flight_word: flight_word_t;
    write_set: boolean;
    write_flight: boolean;
  end;

var
  cycle: 0..SLOT_CYCLES-1;

  -- macros and their outputs
  set_memory: array [set_t] of value_t;
  flight_memory: flight_word_t;
  set_output: value_t;
  flight_output: flight_word_t;

  -- state as decided by the slots in grant order
  set_state: array [set_t] of value_t;
  flight_state: flight_word_t;

  -- stage registers after A, C and D
  stage_a: slot_t;
  stage_c: slot_t;
  stage_d: slot_t;

  requests: array [source_t] of boolean;
  host_grants: 0..3;
  update_wait: 0..SLOT_CYCLES + 1;
  responses: 0..RESPONSE_DEPTH;

function next(v: value_t): value_t;
begin
  return (v + 1) % VALUES;
end;

function host_in_flight(): 0..3;
var count: 0..3;
begin
  count := 0;
  if stage_a.valid & stage_a.source = HOST then
    count := count + 1;
  end;
  if stage_c.valid & stage_c.source = HOST then
    count := count + 1;
  end;
  if stage_d.valid & stage_d.source = HOST then
    count := count + 1;
  end;
  return count;
end;

function room(): boolean;
begin
  return responses + host_in_flight() < RESPONSE_DEPTH;
end;

procedure clear_slot(var slot: slot_t);
begin
  undefine slot;
  slot.valid := false;
end;

startstate
begin
  cycle := 0;
  for s: set_t do
    set_memory[s] := 0;
    flight_memory[s] := 0;
    set_state[s] := 0;
    flight_state[s] := 0;
  end;
  undefine set_output;
  undefine flight_output;
  clear_slot(stage_a);
  clear_slot(stage_c);
  clear_slot(stage_d);
  for r: source_t do
    requests[r] := false;
  end;
  host_grants := 0;
  update_wait := 0;
  responses := 0;
end;

function host_waits_too_long(): boolean;
begin
  return host_grants = 3;
end;

function granted(): boolean;
begin
  return cycle = 0 & (requests[UPDATE] | requests[CLAIM] | requests[WALKER] | (requests[HOST] & room()));
end;

function winner(): source_t;
begin
  if !UPDATES_FIRST & requests[HOST] & room() then
    return HOST;
  elsif requests[UPDATE] then
    return UPDATE;
  elsif requests[CLAIM] then
    return CLAIM;
  elsif requests[WALKER] & (host_waits_too_long() | !requests[HOST] | !room()) then
    return WALKER;
  else
    return HOST;
  end;
end;

-- requests are held until granted, so the host can retry at every slot
ruleset source: source_t do
  rule "request"
    !requests[source]
  ==>
  begin
    requests[source] := true;
  end;
end;

-- the granted slot's set and operation are chosen at the grant
ruleset s: set_t; o: operation_t; pop: boolean; second: boolean do
  rule "clock edge"
    (granted() -> (o = FLIGHT_WORD -> winner() = WALKER))
    & (!granted() -> (s = 0 & o = LOOKUP))
  ==>
  var
    grant: boolean;
    source: source_t;
    new_a: slot_t;
    new_c: slot_t;
    new_d: slot_t;
    read_set: boolean;
    read_flight: boolean;
    write_set: boolean;
    write_flight: boolean;
    old_set: value_t;
    old_flight: flight_word_t;
    forward_flight: boolean;
  begin
    -- stage W
    write_set := stage_d.valid & stage_d.write_set;
    write_flight := stage_d.valid & stage_d.write_flight;
    if write_set then
      old_set := set_memory[stage_d.set];
    end;
    if write_flight then
      old_flight := flight_memory;
    end;
    if stage_d.valid & stage_d.source = HOST then
      assert responses < RESPONSE_DEPTH "response fifo overflow";
      responses := responses + 1;
    end;

    -- stage D, in grant order
    clear_slot(new_d);
    if stage_c.valid then
      new_d := stage_c;
      if stage_c.operation = SET_WORD | stage_c.operation = BOTH then
        new_d.set_word := next(stage_c.set_word);
        new_d.write_set := true;
        set_state[stage_c.set] := next(set_state[stage_c.set]);
      else
        new_d.write_set := false;
      end;
      if stage_c.operation = FLIGHT_HALF | stage_c.operation = BOTH then
        new_d.flight_word[stage_c.set] := next(stage_c.flight_word[stage_c.set]);
        new_d.write_flight := true;
        flight_state[stage_c.set] := next(flight_state[stage_c.set]);
      elsif stage_c.operation = FLIGHT_WORD then
        for h: set_t do
          new_d.flight_word[h] := next(stage_c.flight_word[h]);
          flight_state[h] := next(flight_state[h]);
        end;
        new_d.write_flight := true;
      else
        new_d.write_flight := false;
      end;
    end;

    -- stage C with forwarding from the previous slot's D register
    clear_slot(new_c);
    if stage_a.valid then
      new_c := stage_a;
      assert !isundefined(set_output) & !isundefined(flight_output[0]) "capture of an undefined macro output";
      new_c.set_word := set_output;
      new_c.flight_word := flight_output;
      if FORWARDING & stage_d.valid then
        if stage_d.write_set & stage_d.set = stage_a.set then
          new_c.set_word := stage_d.set_word;
        end;
        if FLIGHT_BY_WORD then
          forward_flight := stage_d.write_flight;
        else
          forward_flight := stage_d.write_flight & stage_d.set = stage_a.set;
        end;
        if forward_flight then
          new_c.flight_word := stage_d.flight_word;
        end;
      end;
      assert new_c.set_word = set_state[stage_a.set] "slot sees a stale tag or dirty word";
      assert new_c.flight_word = flight_state "slot sees a stale in-flight word";
    end;

    -- stage A, arbiter and read
    grant := granted();
    clear_slot(new_a);
    if grant then
      source := winner();
      if source = HOST & requests[WALKER] then
        host_grants := host_grants + 1;
      elsif source = WALKER then
        host_grants := 0;
      end;
      new_a.valid := true;
      new_a.source := source;
      new_a.set := s;
      new_a.operation := o;
      requests[source] := false;
    end;
    read_set := grant;
    read_flight := grant;

    -- a single-port macro takes one access an edge
    assert !(read_set & write_set) "tag or dirty macro read and written at one edge";
    assert !(read_flight & write_flight) "in-flight macro read and written at one edge";

    -- a write returns the old word and an idle edge leaves the output unknown
    if read_set then
      set_output := set_memory[new_a.set];
    elsif write_set then
      set_output := old_set;
      set_memory[stage_d.set] := stage_d.set_word;
    else
      undefine set_output;
    end;
    if read_flight then
      flight_output := flight_memory;
    elsif write_flight then
      flight_output := old_flight;
      flight_memory := stage_d.flight_word;
    else
      undefine flight_output;
    end;

    -- second responses take only the room left after every host slot in flight
    stage_a := new_a;
    stage_c := new_c;
    stage_d := new_d;
    if pop & responses > 0 then
      responses := responses - 1;
    end;
    if second & room() then
      responses := responses + 1;
    end;

    if requests[UPDATE] then
      update_wait := update_wait + 1;
    else
      update_wait := 0;
    end;
    cycle := (cycle + 1) % SLOT_CYCLES;
  end;
end;

invariant "memory holds the decided state once the D register is written"
  !stage_d.valid -> (set_memory = set_state & flight_memory = flight_state);

invariant "an update is granted within one slot"
  update_wait <= SLOT_CYCLES;

liveness "walker requests are served"
  !requests[WALKER];

liveness "update requests are served"
  !requests[UPDATE];
