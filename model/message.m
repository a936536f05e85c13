const
  VERSIONS: 2;
  SLOTS: 2;
  HOLDS: 1;
  EPOCHS: 4;
  COMMAND_DEPTH: 3;
  COMPLETION_DEPTH: 2;
  RESETS_PENDING: 2;

  -- each drive's completions reach cpl_ in the order the drive produced them
  COMPLETIONS_IN_ORDER: true;

  -- the back end discards until it has one RESET_ACK for every RESET it sent
  BACKEND_COUNTS_RESETS: true;

  -- rules of the design that the seeded runs turn off one at a time
  REPLAY_WAITS_FOR_SLOTS: true;
  ALLOCATE_AFTER_RESET_ACK: true;
  RECOVERY_WAITS_FOR_HOST: true;
  DRIVE_READS: true;

type
  version_t: 0..VERSIONS;
  slot_t: 0..SLOTS-1;
  -- the two drives of the mirror, each with one copy of the line
  drive_t: scalarset(2);
  epoch_t: 0..EPOCHS-1;
  hold_t: 0..HOLDS;
  phase_t: enum { OPEN, IN_RESET, RECOVERED };

  command_op_t: enum { CMD_WRITE, CMD_DATA, CMD_READ, CMD_ABORT, CMD_RESET_ACK };
  command_t: record
    op: command_op_t;
    slot: slot_t;
    epoch: epoch_t;
    data: version_t;
  end;

  status_t: enum { CPL_OK, CPL_ERROR, CPL_ABORTED, CPL_RESET };
  completion_t: record
    status: status_t;
    slot: slot_t;
    epoch: epoch_t;
    data: version_t;
  end;

  held_t: record
    busy: boolean;
    write: boolean;
    epoch: epoch_t;
    ready: boolean;
    data: version_t;
  end;

  drive_state_t: record
    media: version_t;
    held: array [slot_t] of held_t;
    discard: 0..RESETS_PENDING;
    commands: array [0..COMMAND_DEPTH-1] of command_t;
    command_count: 0..COMMAND_DEPTH;
    completions: array [0..COMPLETION_DEPTH-1] of completion_t;
    completion_count: 0..COMPLETION_DEPTH;
  end;

  slot_record_t: record
    busy: boolean;
    write: boolean;
    epoch: epoch_t;
  end;

  copy_state_t: enum { COPY_WAIT, COPY_LIVE, COPY_DONE, COPY_FAILED, COPY_LOST };
  copy_t: record
    state: copy_state_t;
    slot: slot_t;
    data_sent: boolean;
    abort_sent: boolean;
  end;

  entry_t: record
    active: boolean;
    epoch: epoch_t;
    fetched: boolean;
    data: version_t;
    aborted: boolean;
    replay: boolean;
    copy: array [drive_t] of copy_t;
  end;

var
  phase: phase_t;

  -- map state of the line
  valid: boolean;
  fill: boolean;
  hold: hold_t;
  dirty: boolean;
  outstanding: array [drive_t] of boolean;

  -- data versions
  cache: version_t;
  committed: version_t;
  versions_used: version_t;

  -- host
  host_filling: boolean;
  host_version: version_t;
  host_landed: boolean;
  host_reading: hold_t;
  host_waiting: hold_t;

  -- destage engine and drive queues
  entry: entry_t;
  records: array [drive_t] of array [slot_t] of slot_record_t;
  blocked: array [drive_t] of boolean;

  -- back end and drives
  drive: array [drive_t] of drive_state_t;

function any_outstanding(): boolean;
begin
  return exists d: drive_t do outstanding[d] end;
end;

function all_outstanding(): boolean;
begin
  return forall d: drive_t do outstanding[d] end;
end;

procedure set_outstanding(value: boolean);
begin
  for d: drive_t do
    outstanding[d] := value;
  end;
end;

function has_free_slot(d: drive_t): boolean;
begin
  return (!blocked[d] | !ALLOCATE_AFTER_RESET_ACK) & exists s: slot_t do !records[d][s].busy end;
end;

function lowest_free_slot(d: drive_t): slot_t;
begin
  for s: slot_t do
    if !records[d][s].busy then
      return s;
    end;
  end;
  error "no free slot";
end;

function command_room(d: drive_t): boolean;
begin
  return drive[d].command_count < COMMAND_DEPTH;
end;

function completion_room(d: drive_t): boolean;
begin
  return drive[d].completion_count < COMPLETION_DEPTH;
end;

procedure push_command(d: drive_t; op: command_op_t; s: slot_t; e: epoch_t; v: version_t; use_epoch: boolean; use_data: boolean);
var c: command_t;
begin
  assert command_room(d) "command queue overflow";
  c.op := op;
  c.slot := s;
  if use_epoch then
    c.epoch := e;
  else
    undefine c.epoch;
  end;
  if use_data then
    c.data := v;
  else
    undefine c.data;
  end;
  drive[d].commands[drive[d].command_count] := c;
  drive[d].command_count := drive[d].command_count + 1;
end;

procedure push_completion(d: drive_t; status: status_t; s: slot_t);
var c: completion_t;
begin
  assert completion_room(d) "completion queue overflow";
  c.status := status;
  c.slot := s;
  if drive[d].held[s].write then
    c.epoch := drive[d].held[s].epoch;
    undefine c.data;
  else
    undefine c.epoch;
    c.data := drive[d].media;
  end;
  drive[d].completions[drive[d].completion_count] := c;
  drive[d].completion_count := drive[d].completion_count + 1;
end;

procedure push_reset(d: drive_t);
var c: completion_t;
begin
  assert completion_room(d) "completion queue overflow";
  undefine c;
  c.status := CPL_RESET;
  drive[d].completions[drive[d].completion_count] := c;
  drive[d].completion_count := drive[d].completion_count + 1;
end;

-- read slots carry no line epoch, so a write's completion never matches a read slot
function stale(d: drive_t; c: completion_t): boolean;
begin
  if !records[d][c.slot].busy then
    return true;
  end;
  if records[d][c.slot].write then
    if isundefined(c.epoch) then
      return true;
    end;
    return records[d][c.slot].epoch != c.epoch;
  end;
  return !isundefined(c.epoch);
end;

function older(e: epoch_t): epoch_t;
begin
  return (e + EPOCHS - 1) % EPOCHS;
end;

-- epochs are held relative to the line's epoch, so a claim ages every epoch in flight by one
procedure advance_epoch();
begin
  for d: drive_t do
    for s: slot_t do
      if records[d][s].busy & records[d][s].write then
        records[d][s].epoch := older(records[d][s].epoch);
      end;
      if drive[d].held[s].busy & drive[d].held[s].write then
        drive[d].held[s].epoch := older(drive[d].held[s].epoch);
      end;
    end;
    for i: 0..COMMAND_DEPTH-1 do
      if i < drive[d].command_count & drive[d].commands[i].op = CMD_WRITE then
        drive[d].commands[i].epoch := older(drive[d].commands[i].epoch);
      end;
    end;
    for i: 0..COMPLETION_DEPTH-1 do
      if i < drive[d].completion_count & drive[d].completions[i].status != CPL_RESET then
        if !isundefined(drive[d].completions[i].epoch) then
          drive[d].completions[i].epoch := older(drive[d].completions[i].epoch);
        end;
      end;
    end;
  end;
end;

procedure free_record(d: drive_t; s: slot_t);
begin
  undefine records[d][s];
  records[d][s].busy := false;
end;

procedure free_held(d: drive_t; s: slot_t);
begin
  undefine drive[d].held[s];
  drive[d].held[s].busy := false;
end;

procedure free_entry();
begin
  undefine entry;
  entry.active := false;
end;

procedure set_copy(d: drive_t; state: copy_state_t);
begin
  undefine entry.copy[d];
  entry.copy[d].state := state;
end;

procedure start_entry(replay: boolean);
begin
  assert valid & dirty & !fill "claim of a line that is not dirty or has a fill pending";
  if !replay then
    assert !any_outstanding() "claim of a line with a copy outstanding";
  end;
  advance_epoch();
  set_outstanding(true);
  undefine entry;
  entry.active := true;
  entry.epoch := 0;
  entry.fetched := false;
  entry.aborted := false;
  entry.replay := false;
  for d: drive_t do
    set_copy(d, COPY_WAIT);
  end;
end;

procedure reset_walk(d: drive_t);
begin
  blocked[d] := true;
  for s: slot_t do
    if records[d][s].busy then
      if records[d][s].write then
        assert entry.active & entry.copy[d].state = COPY_LIVE & entry.copy[d].slot = s "destage slot without its entry";
        set_copy(d, COPY_LOST);
        if !entry.aborted then
          entry.replay := true;
        end;
      else
        assert host_waiting > 0 "read slot without a waiting read";
        host_waiting := host_waiting - 1;
        host_reading := host_reading + 1;
      end;
      free_record(d, s);
    end;
  end;
end;

startstate
begin
  phase := OPEN;
  valid := false;
  fill := false;
  hold := 0;
  dirty := false;
  set_outstanding(false);
  cache := 0;
  committed := 0;
  versions_used := 0;
  host_filling := false;
  undefine host_version;
  host_landed := false;
  host_reading := 0;
  host_waiting := 0;
  free_entry();
  for d: drive_t do
    for s: slot_t do
      free_record(d, s);
      free_held(d, s);
    end;
    blocked[d] := false;
    drive[d].media := 0;
    drive[d].discard := 0;
    undefine drive[d].commands;
    drive[d].command_count := 0;
    undefine drive[d].completions;
    drive[d].completion_count := 0;
  end;
end;

-- host commands, decided by the lookup pipeline

rule "host WRITE allocates the empty way"
  phase = OPEN & !valid & !host_filling & versions_used < VERSIONS
==>
begin
  valid := true;
  fill := true;
  dirty := false;
  set_outstanding(false);
  versions_used := versions_used + 1;
  host_filling := true;
  host_version := versions_used;
  host_landed := false;
end;

rule "host WRITE hits the line"
  phase = OPEN & valid & !any_outstanding() & !fill & hold = 0
  & !host_filling & versions_used < VERSIONS
==>
begin
  fill := true;
  versions_used := versions_used + 1;
  host_filling := true;
  host_version := versions_used;
  host_landed := false;
end;

rule "host WRITE to another stripe takes the way as victim"
  phase = OPEN & valid & !dirty & !fill & hold = 0 & !any_outstanding()
  & !host_filling & versions_used < VERSIONS
==>
begin
  assert !entry.active "victim with a destage entry";
  assert forall d: drive_t do forall s: slot_t do !records[d][s].busy end end "victim with a drive slot live";
  assert host_reading + host_waiting = 0 "victim while the host reads it";

  -- the new stripe's copies are relabelled with the newest version
  for d: drive_t do
    drive[d].media := versions_used;
  end;
  cache := versions_used;
  committed := versions_used;
  fill := true;
  dirty := false;
  versions_used := versions_used + 1;
  host_filling := true;
  host_version := versions_used;
  host_landed := false;
end;

rule "host DMA lands in the cache line"
  host_filling & !host_landed
==>
begin
  assert !entry.active "host data lands while a destage reads the line";
  cache := host_version;
  host_landed := true;
end;

rule "host COMMIT"
  phase = OPEN & host_filling & host_landed
==>
begin
  if valid & fill then
    dirty := true;
    fill := false;
    committed := host_version;
  end;
  host_filling := false;
  undefine host_version;
  host_landed := false;
end;

rule "host ABORT"
  phase = OPEN & host_filling
==>
begin
  if valid & fill then
    fill := false;
    -- a failed DMA that landed leaves its data in the dirty sectors
    if host_landed & dirty then
      committed := host_version;
    end;
  end;
  host_filling := false;
  undefine host_version;
  host_landed := false;
end;

rule "host READ hits dirty data"
  phase = OPEN & valid & !fill & dirty & hold < HOLDS & host_reading + host_waiting < HOLDS
==>
begin
  assert cache = committed "cache holds data that was never committed";
  hold := hold + 1;
  host_reading := host_reading + 1;
end;

ruleset d: drive_t do
  rule "host READ of a clean line goes to a drive"
    DRIVE_READS & phase = OPEN & valid & !fill & !dirty & hold < HOLDS & host_reading + host_waiting < HOLDS
    & has_free_slot(d) & command_room(d)
  ==>
  var s: slot_t;
  begin
    s := lowest_free_slot(d);
    hold := hold + 1;
    host_waiting := host_waiting + 1;
    records[d][s].busy := true;
    records[d][s].write := false;
    undefine records[d][s].epoch;
    push_command(d, CMD_READ, s, 0, 0, false, false);
  end;
end;

rule "host RELEASE"
  phase = OPEN & host_reading > 0
==>
begin
  assert hold > 0 "RELEASE without a hold";
  hold := hold - 1;
  host_reading := host_reading - 1;
end;

-- destage engine

rule "destage claim"
  phase = OPEN & !entry.active & valid & dirty & !fill & !any_outstanding()
==>
begin
  start_entry(false);
end;

ruleset d: drive_t do
  rule "destage issues WRITE to a copy"
    entry.active & !entry.aborted & entry.copy[d].state = COPY_WAIT & has_free_slot(d) & command_room(d)
  ==>
  var s: slot_t;
  begin
    s := lowest_free_slot(d);
    records[d][s].busy := true;
    records[d][s].write := true;
    records[d][s].epoch := entry.epoch;
    entry.copy[d].state := COPY_LIVE;
    entry.copy[d].slot := s;
    entry.copy[d].data_sent := false;
    entry.copy[d].abort_sent := false;
    push_command(d, CMD_WRITE, s, entry.epoch, 0, true, false);
  end;

  rule "destage sends the data beats to a copy"
    entry.active & entry.fetched & entry.copy[d].state = COPY_LIVE & !entry.copy[d].data_sent & command_room(d)
  ==>
  begin
    entry.copy[d].data_sent := true;
    push_command(d, CMD_DATA, entry.copy[d].slot, 0, entry.data, false, true);
  end;

  rule "destage sends ABORT to a copy"
    entry.active & entry.aborted & entry.copy[d].state = COPY_LIVE & !entry.copy[d].abort_sent & command_room(d)
  ==>
  begin
    entry.copy[d].abort_sent := true;
    push_command(d, CMD_ABORT, entry.copy[d].slot, 0, 0, false, false);
  end;
end;

rule "destage reads the line from DDR"
  entry.active & !entry.fetched & !entry.aborted
==>
begin
  assert !fill & !(host_filling & !host_landed) "destage reads a line that the host is filling";
  entry.fetched := true;
  entry.data := cache;
end;

rule "DDR read error aborts the destage"
  entry.active & !entry.fetched & !entry.aborted
==>
begin
  entry.aborted := true;
  entry.replay := false;
  for d: drive_t do
    if entry.copy[d].state = COPY_WAIT then
      set_copy(d, COPY_LOST);
    end;
  end;
end;

rule "destage entry ends"
  entry.active
  & ((entry.replay & !REPLAY_WAITS_FOR_SLOTS) | forall d: drive_t do entry.copy[d].state != COPY_LIVE end)
  & (entry.aborted | entry.replay | forall d: drive_t do entry.copy[d].state != COPY_WAIT end)
==>
begin
  if entry.aborted then
    set_outstanding(false);
    free_entry();
  elsif entry.replay then
    assert all_outstanding() "replay of a line without its outstanding bits";
    start_entry(true);
  elsif forall d: drive_t do entry.copy[d].state = COPY_DONE end then
    for d: drive_t do
      assert drive[d].media = committed "destage completes but a copy lacks the committed data";
    end;
    assert entry.data = committed "destage sent data that is not the committed data";
    set_outstanding(false);
    dirty := false;
    free_entry();
  else
    set_outstanding(false);
    free_entry();
  end;
end;

-- completion unit

ruleset d: drive_t; k: 0..COMPLETION_DEPTH-1 do
  rule "completion unit takes a completion"
    k < drive[d].completion_count & (COMPLETIONS_IN_ORDER -> k = 0) & !blocked[d]
  ==>
  var c: completion_t;
  begin
    c := drive[d].completions[k];
    for i: 0..COMPLETION_DEPTH-2 do
      if i >= k then
        drive[d].completions[i] := drive[d].completions[i + 1];
      end;
    end;
    undefine drive[d].completions[COMPLETION_DEPTH - 1];
    drive[d].completion_count := drive[d].completion_count - 1;

    if c.status = CPL_RESET then
      reset_walk(d);
    elsif stale(d, c) then
      assert !COMPLETIONS_IN_ORDER "completion for a free slot or with a stale epoch";
    elsif records[d][c.slot].write then
      assert entry.active & entry.copy[d].state = COPY_LIVE & entry.copy[d].slot = c.slot "destage completion without its entry";
      switch c.status
      case CPL_OK:
        set_copy(d, COPY_DONE);
      case CPL_ERROR:
        set_copy(d, COPY_FAILED);
      case CPL_ABORTED:
        assert entry.aborted "ABORTED for a destage that was not aborted";
        set_copy(d, COPY_LOST);
      end;
      free_record(d, c.slot);
    else
      assert c.status != CPL_ABORTED "ABORTED for a read";
      assert host_waiting > 0 "read completion without a waiting read";
      if c.status = CPL_OK then
        assert c.data = committed "drive read returns data that is not the committed data";
      end;
      host_waiting := host_waiting - 1;
      host_reading := host_reading + 1;
      free_record(d, c.slot);
    end;
  end;
end;

-- slots of the drive are allocated again only once RESET_ACK is queued behind every older command
ruleset d: drive_t do
  rule "completion unit sends RESET_ACK"
    blocked[d] & command_room(d)
  ==>
  begin
    push_command(d, CMD_RESET_ACK, 0, 0, 0, false, false);
    blocked[d] := false;
  end;
end;

-- back end and drives

ruleset d: drive_t do
  rule "back end takes a command"
    drive[d].command_count > 0 & completion_room(d)
  ==>
  var c: command_t;
  begin
    c := drive[d].commands[0];
    for i: 0..COMMAND_DEPTH-2 do
      drive[d].commands[i] := drive[d].commands[i + 1];
    end;
    undefine drive[d].commands[COMMAND_DEPTH - 1];
    drive[d].command_count := drive[d].command_count - 1;

    if drive[d].discard > 0 then
      if c.op = CMD_RESET_ACK then
        drive[d].discard := drive[d].discard - 1;
      end;
    else
      switch c.op
      case CMD_WRITE:
        assert !drive[d].held[c.slot].busy "WRITE to a busy slot";
        drive[d].held[c.slot].busy := true;
        drive[d].held[c.slot].write := true;
        drive[d].held[c.slot].epoch := c.epoch;
        drive[d].held[c.slot].ready := false;
      case CMD_READ:
        assert !drive[d].held[c.slot].busy "READ to a busy slot";
        drive[d].held[c.slot].busy := true;
        drive[d].held[c.slot].write := false;
        undefine drive[d].held[c.slot].epoch;
        drive[d].held[c.slot].ready := true;
      case CMD_DATA:
        assert drive[d].held[c.slot].busy & drive[d].held[c.slot].write & !drive[d].held[c.slot].ready "data beats for a slot without its WRITE";
        drive[d].held[c.slot].ready := true;
        drive[d].held[c.slot].data := c.data;
      case CMD_ABORT:
        if drive[d].held[c.slot].busy then
          assert drive[d].held[c.slot].write "ABORT of a read";
          push_completion(d, CPL_ABORTED, c.slot);
          free_held(d, c.slot);
        end;
      case CMD_RESET_ACK:
        error "RESET_ACK without a drive reset";
      end;
    end;
  end;
end;

ruleset d: drive_t; s: slot_t do
  rule "drive completes a command"
    drive[d].held[s].busy & drive[d].held[s].ready & completion_room(d)
  ==>
  begin
    if drive[d].held[s].write then
      assert drive[d].held[s].data >= drive[d].media "an older write lands after a newer one";
      drive[d].media := drive[d].held[s].data;
      push_completion(d, CPL_OK, s);
    else
      push_completion(d, CPL_OK, s);
    end;
    free_held(d, s);
  end;

  rule "drive fails a command"
    drive[d].held[s].busy & drive[d].held[s].ready & completion_room(d)
  ==>
  begin
    push_completion(d, CPL_ERROR, s);
    free_held(d, s);
  end;
end;

ruleset d: drive_t do
  rule "drive reset"
    completion_room(d) & drive[d].discard < RESETS_PENDING
  ==>
  begin
    for s: slot_t do
      free_held(d, s);
    end;
    if BACKEND_COUNTS_RESETS then
      drive[d].discard := drive[d].discard + 1;
    else
      drive[d].discard := 1;
    end;
    push_reset(d);
  end;
end;

-- core reset and recovery

ruleset lost_write: boolean do
  rule "core reset"
    lost_write -> (phase = OPEN & !host_filling & !fill & hold = 0 & !any_outstanding())
  ==>
  begin
    -- a WRITE in W when the reset hits sets fill-pending but its ADMIT is lost
    if lost_write then
      if !valid then
        valid := true;
        dirty := false;
      end;
      fill := true;
    end;

    free_entry();
    for d: drive_t do
      for s: slot_t do
        free_record(d, s);
        free_held(d, s);
      end;
      blocked[d] := false;
      drive[d].discard := 0;
      undefine drive[d].commands;
      drive[d].command_count := 0;
      undefine drive[d].completions;
      drive[d].completion_count := 0;
    end;
    host_reading := 0;
    host_waiting := 0;
    phase := IN_RESET;
  end;
end;

-- firmware starts the pass once the host has stopped every DMA into the cache
rule "firmware runs the recovery pass"
  phase = IN_RESET & (RECOVERY_WAITS_FOR_HOST -> !(host_filling & !host_landed))
==>
begin
  if fill & dirty then
    committed := cache;
  end;
  fill := false;
  hold := 0;
  if any_outstanding() then
    start_entry(true);
  end;
  phase := RECOVERED;
end;

rule "firmware enables the ingress"
  phase = RECOVERED
==>
begin
  phase := OPEN;
end;

-- properties

invariant "dirty data in the cache is the committed data"
  dirty & !fill -> cache = committed;

invariant "a clean line's copies hold the committed data"
  (valid & !dirty & !fill & !any_outstanding())
  -> forall d: drive_t do drive[d].media = committed end;

invariant "outstanding bits belong to an entry while the ingress is open"
  phase = OPEN -> (entry.active = (any_outstanding()));

invariant "the hold count is the host's reads"
  phase = OPEN -> hold = host_reading + host_waiting;

invariant "fill-pending belongs to the host's WRITE"
  phase = OPEN & fill -> host_filling;

invariant "a line under destage stays valid and dirty"
  entry.active -> (valid & dirty & !fill);

liveness "every destage ends"
  !entry.active & !any_outstanding();

liveness "every drive read is answered"
  host_waiting = 0;

liveness "the drives leave reset"
  forall d: drive_t do drive[d].discard = 0 end;
