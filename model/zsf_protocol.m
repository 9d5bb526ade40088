-- Zojila-SF message model: cores, filter, tracker, result lane and L2

const
  CORES: 2;
  LINES: 3;
  WAYS: 2;
  TRACKER_DEPTH: 1;
  BUFFER_DEPTH: 2;
  SNOOP_DEPTH: 1;
  FILL_DEPTH: 2;
  LANE_OWN: 1;
  LANE_DEPTH: 3;
  MAX_VERSION: 1;
  REQUEST_BUDGET: 3;
  SEQ_RANGE: 4;

  -- core rules; a failing variant turns one off
  ACK_WITHOUT_WAITING: true;
  ACK_AFTER_WRITE_BACK: true;
  DISCARD_OVERTAKEN_FILL: true;
  WRITE_BACK_ON_ANY_INVALIDATE: true;
  SEND_EVICT_CLEAN: true;

type
  Core: scalarset(CORES);
  Line: scalarset(LINES);
  Way: 0..WAYS-1;
  Slot: 0..TRACKER_DEPTH-1;
  Version: 0..MAX_VERSION;
  Seq: 0..SEQ_RANGE-1;

  Opcode: enum { READ_SHARED, READ_UNIQUE, UPGRADE, EVICT_CLEAN, WRITE_BACK, LOOKUP_ONLY };
  SnoopType: enum { INVALIDATE, INVALIDATE_WRITE_BACK };
  CacheState: enum { INVALID, SHARED, EXCLUSIVE, MODIFIED };
  Outstanding: enum { NO_REQUEST, WAIT_SHARED, WAIT_UNIQUE, WAIT_GRANT };
  FillKind: enum { FILL_SHARED, FILL_UNIQUE, GRANT };
  CoreMask: array [Core] of boolean;

  Request: record
    line: Line;
    opcode: Opcode;
    seq: Seq;
  end;

  Snoop: record
    line: Line;
    kind: SnoopType;
    slot: Slot;
  end;

  Fill: record
    line: Line;
    kind: FillKind;
    data: Version;
  end;

  Beat: record
    core: Core;
    line: Line;
    opcode: Opcode;
    seq: Seq;
    snoop: CoreMask;
    release: boolean;
    release_only: boolean;
  end;

  Entry: record
    valid: boolean;
    tag: Line;
    presence: CoreMask;
    unique: boolean;
  end;

  TrackerEntry: record
    busy: boolean;
    victim: Line;
    kind: SnoopType;
    acks: CoreMask;
    to_issue: CoreMask;
    core: Core;
    line: Line;
    opcode: Opcode;
    seq: Seq;
  end;

var
  -- cores
  state: array [Core] of array [Line] of CacheState;
  data: array [Core] of array [Line] of Version;
  outstanding: array [Core] of array [Line] of Outstanding;
  discard: array [Core] of array [Line] of boolean;
  write_back_data: array [Core] of array [Line] of Version;
  write_back_owed: array [Core] of array [Line] of boolean;
  budget: array [Core] of 0..REQUEST_BUDGET;
  next_seq: array [Core] of Seq;

  -- channels
  buffer_count: array [Core] of 0..BUFFER_DEPTH;
  buffer: array [Core] of array [0..BUFFER_DEPTH-1] of Request;
  snoop_count: array [Core] of 0..SNOOP_DEPTH;
  snoops: array [Core] of array [0..SNOOP_DEPTH-1] of Snoop;
  fill_count: array [Core] of 0..FILL_DEPTH;
  fills: array [Core] of array [0..FILL_DEPTH-1] of Fill;
  lane_count: 0..LANE_DEPTH;
  lane: array [0..LANE_DEPTH-1] of Beat;

  -- filter: one set
  ways: array [Way] of Entry;
  pointer: Way;
  tracker: array [Slot] of TrackerEntry;

  -- L2
  memory: array [Line] of Version;
  held: array [Core] of array [Line] of boolean;
  held_kind: array [Core] of array [Line] of FillKind;
  expected_seq: array [Core] of Seq;

  -- last written value of each line
  latest: array [Line] of Version;


-- helpers

function allocates(op: Opcode): boolean;
begin
  return op = READ_SHARED | op = READ_UNIQUE | op = UPGRADE;
end;

function empty_mask(m: CoreMask): boolean;
begin
  return forall c: Core do !m[c] endforall;
end;

function lane_beats_of(c: Core): 0..LANE_DEPTH;
var n: 0..LANE_DEPTH;
begin
  n := 0;
  for i := 0 to LANE_DEPTH-1 do
    if i < lane_count & !lane[i].release_only & lane[i].core = c then n := n + 1; endif;
  endfor;
  return n;
end;

function lane_releases(): 0..LANE_DEPTH;
var n: 0..LANE_DEPTH;
begin
  n := 0;
  for i := 0 to LANE_DEPTH-1 do
    if i < lane_count & lane[i].release_only then n := n + 1; endif;
  endfor;
  return n;
end;

function fill_in_flight(l: Line): boolean;
begin
  return exists c: Core do
    exists i: 0..FILL_DEPTH-1 do i < fill_count[c] & fills[c][i].line = l endexists
  endexists;
end;

function fill_held(l: Line): boolean;
begin
  return exists c: Core do held[c][l] endexists;
end;

function victim_awaits_acks(l: Line): boolean;
begin
  return exists s: Slot do
    tracker[s].busy & tracker[s].victim = l & !empty_mask(tracker[s].acks)
  endexists;
end;

function tracker_awaits(c: Core; l: Line): boolean;
begin
  return exists s: Slot do
    tracker[s].busy & tracker[s].victim = l & tracker[s].acks[c]
  endexists;
end;

function set_closed(): boolean;
begin
  return exists s: Slot do tracker[s].busy endexists;
end;

-- an L2 snoop that invalidates c's copy is still queued in the lane
function invalidate_owed(c: Core; l: Line): boolean;
begin
  return exists i: 0..LANE_DEPTH-1 do
    i < lane_count & !lane[i].release_only & lane[i].line = l & lane[i].snoop[c]
    & (lane[i].opcode = READ_UNIQUE | lane[i].opcode = UPGRADE)
  endexists;
end;

function filter_tracks(c: Core; l: Line): boolean;
begin
  return exists w: Way do ways[w].valid & ways[w].tag = l & ways[w].presence[c] endexists;
end;

function holds(c: Core; l: Line): boolean;
begin
  return state[c][l] != INVALID | !isundefined(write_back_data[c][l]);
end;

function quiescent(): boolean;
begin
  return lane_count = 0
    & (forall s: Slot do !tracker[s].busy endforall)
    & (forall c: Core do
         buffer_count[c] = 0 & snoop_count[c] = 0 & fill_count[c] = 0
         & (forall l: Line do
              outstanding[c][l] = NO_REQUEST & !held[c][l] & !write_back_owed[c][l]
              & isundefined(write_back_data[c][l])
            endforall)
       endforall);
end;


-- queue operations

procedure push_request(c: Core; l: Line; op: Opcode);
begin
  buffer[c][buffer_count[c]].line := l;
  buffer[c][buffer_count[c]].opcode := op;
  buffer[c][buffer_count[c]].seq := next_seq[c];
  buffer_count[c] := buffer_count[c] + 1;
  next_seq[c] := (next_seq[c] + 1) % SEQ_RANGE;
end;

procedure pop_request(c: Core);
begin
  for i: 0..BUFFER_DEPTH-1 do
    if i < BUFFER_DEPTH-1 then buffer[c][i] := buffer[c][i+1]; endif;
  endfor;
  buffer_count[c] := buffer_count[c] - 1;
  undefine buffer[c][BUFFER_DEPTH-1];
end;

procedure pop_snoop(c: Core);
begin
  for i: 0..SNOOP_DEPTH-1 do
    if i < SNOOP_DEPTH-1 then snoops[c][i] := snoops[c][i+1]; endif;
  endfor;
  snoop_count[c] := snoop_count[c] - 1;
  undefine snoops[c][SNOOP_DEPTH-1];
end;

procedure push_fill(c: Core; l: Line; k: FillKind);
begin
  fills[c][fill_count[c]].line := l;
  fills[c][fill_count[c]].kind := k;
  fills[c][fill_count[c]].data := memory[l];
  fill_count[c] := fill_count[c] + 1;
end;

procedure pop_fill(c: Core);
begin
  for i: 0..FILL_DEPTH-1 do
    if i < FILL_DEPTH-1 then fills[c][i] := fills[c][i+1]; endif;
  endfor;
  fill_count[c] := fill_count[c] - 1;
  undefine fills[c][FILL_DEPTH-1];
end;

procedure push_beat(b: Beat);
begin
  lane[lane_count] := b;
  lane_count := lane_count + 1;
end;

procedure pop_beat();
begin
  for i: 0..LANE_DEPTH-1 do
    if i < LANE_DEPTH-1 then lane[i] := lane[i+1]; endif;
  endfor;
  lane_count := lane_count - 1;
  undefine lane[LANE_DEPTH-1];
end;

procedure drop_copy(c: Core; l: Line);
begin
  state[c][l] := INVALID;
  undefine data[c][l];
end;

-- L2 takes dirty data, invalidates or downgrades the copy of one core
procedure l2_snoop(d: Core; l: Line; op: Opcode);
begin
  if !isundefined(write_back_data[d][l]) then
    memory[l] := write_back_data[d][l];
    undefine write_back_data[d][l];
  endif;
  if state[d][l] = MODIFIED then
    memory[l] := data[d][l];
    state[d][l] := EXCLUSIVE;
  endif;
  if op = READ_UNIQUE | op = UPGRADE then
    drop_copy(d, l);
    if outstanding[d][l] = WAIT_GRANT then discard[d][l] := true; endif;
  elsif op = READ_SHARED & state[d][l] = EXCLUSIVE then
    state[d][l] := SHARED;
  endif;
end;


-- core: new requests

ruleset c: Core; l: Line do

  rule "core reads shared"
    budget[c] > 0 & buffer_count[c] < BUFFER_DEPTH & state[c][l] = INVALID
    & outstanding[c][l] = NO_REQUEST & !write_back_owed[c][l] & isundefined(write_back_data[c][l])
  ==>
  begin
    budget[c] := budget[c] - 1;
    outstanding[c][l] := WAIT_SHARED;
    push_request(c, l, READ_SHARED);
  endrule;

  rule "core reads unique"
    budget[c] > 0 & buffer_count[c] < BUFFER_DEPTH & state[c][l] = INVALID
    & outstanding[c][l] = NO_REQUEST & !write_back_owed[c][l] & isundefined(write_back_data[c][l])
  ==>
  begin
    budget[c] := budget[c] - 1;
    outstanding[c][l] := WAIT_UNIQUE;
    push_request(c, l, READ_UNIQUE);
  endrule;

  rule "core upgrades"
    budget[c] > 0 & buffer_count[c] < BUFFER_DEPTH & state[c][l] = SHARED
    & outstanding[c][l] = NO_REQUEST
  ==>
  begin
    budget[c] := budget[c] - 1;
    outstanding[c][l] := WAIT_GRANT;
    push_request(c, l, UPGRADE);
  endrule;

  rule "core looks up"
    budget[c] > 0 & buffer_count[c] < BUFFER_DEPTH
  ==>
  begin
    budget[c] := budget[c] - 1;
    push_request(c, l, LOOKUP_ONLY);
  endrule;

  rule "core writes"
    (state[c][l] = EXCLUSIVE | state[c][l] = MODIFIED) & latest[l] < MAX_VERSION
  ==>
  begin
    latest[l] := latest[l] + 1;
    state[c][l] := MODIFIED;
    data[c][l] := latest[l];
  endrule;

  rule "core drops clean line"
    budget[c] > 0 & buffer_count[c] < BUFFER_DEPTH
    & (state[c][l] = SHARED | state[c][l] = EXCLUSIVE) & outstanding[c][l] = NO_REQUEST
  ==>
  begin
    budget[c] := budget[c] - 1;
    drop_copy(c, l);
    if SEND_EVICT_CLEAN then
      push_request(c, l, EVICT_CLEAN);
    endif;
  endrule;

  -- the request follows once L2 holds the data
  rule "core drops dirty line"
    budget[c] > 0 & state[c][l] = MODIFIED & outstanding[c][l] = NO_REQUEST
  ==>
  begin
    budget[c] := budget[c] - 1;
    write_back_data[c][l] := data[c][l];
    write_back_owed[c][l] := true;
    drop_copy(c, l);
  endrule;

  rule "core sends write back"
    write_back_owed[c][l] & isundefined(write_back_data[c][l]) & buffer_count[c] < BUFFER_DEPTH
  ==>
  begin
    write_back_owed[c][l] := false;
    push_request(c, l, WRITE_BACK);
  endrule;

  rule "L2 takes write-back data"
    !isundefined(write_back_data[c][l])
  ==>
  begin
    memory[l] := write_back_data[c][l];
    undefine write_back_data[c][l];
  endrule;

endruleset;


-- core: snoops and fills

ruleset c: Core do

  rule "core writes back snooped dirty line"
    snoop_count[c] > 0 & state[c][snoops[c][0].line] = MODIFIED
  ==>
  var l: Line;
  begin
    l := snoops[c][0].line;
    if snoops[c][0].kind = INVALIDATE_WRITE_BACK | WRITE_BACK_ON_ANY_INVALIDATE then
      write_back_data[c][l] := data[c][l];
    endif;
    drop_copy(c, l);
  endrule;

  rule "core acks snoop"
    snoop_count[c] > 0 & state[c][snoops[c][0].line] != MODIFIED
    & (!ACK_AFTER_WRITE_BACK | isundefined(write_back_data[c][snoops[c][0].line]))
    & (ACK_WITHOUT_WAITING | forall l: Line do outstanding[c][l] = NO_REQUEST endforall)
  ==>
  var l: Line;
      s: Slot;
  begin
    l := snoops[c][0].line;
    s := snoops[c][0].slot;
    if outstanding[c][l] != NO_REQUEST & DISCARD_OVERTAKEN_FILL then
      discard[c][l] := true;
    endif;
    drop_copy(c, l);
    if !tracker[s].busy | tracker[s].victim != l | !tracker[s].acks[c] then
      error "ack for a slot that awaits no ack of this core";
    endif;
    tracker[s].acks[c] := false;
    pop_snoop(c);
  endrule;

  rule "core takes fill"
    fill_count[c] > 0
  ==>
  var l: Line;
  begin
    l := fills[c][0].line;
    if discard[c][l] then
      discard[c][l] := false;
      outstanding[c][l] := NO_REQUEST;
    else
      switch fills[c][0].kind
      case FILL_SHARED:
        if outstanding[c][l] != WAIT_SHARED then error "unexpected shared fill"; endif;
        state[c][l] := SHARED;
        data[c][l] := fills[c][0].data;
      case FILL_UNIQUE:
        if outstanding[c][l] != WAIT_UNIQUE then error "unexpected unique fill"; endif;
        state[c][l] := EXCLUSIVE;
        data[c][l] := fills[c][0].data;
      case GRANT:
        if outstanding[c][l] != WAIT_GRANT | state[c][l] != SHARED then
          error "upgrade grant without a shared copy";
        endif;
        state[c][l] := EXCLUSIVE;
      endswitch;
      outstanding[c][l] := NO_REQUEST;
    endif;
    pop_fill(c);
  endrule;

endruleset;


-- filter: lookup and commit of the oldest request of a core

ruleset c: Core do

  rule "bank looks up request"
    buffer_count[c] > 0
    & !victim_awaits_acks(buffer[c][0].line)
    & !(allocates(buffer[c][0].opcode) & set_closed())
    & lane_beats_of(c) < LANE_OWN
  ==>
  var request: Request;
      beat: Beat;
      hit: boolean;
      way: Way;
      victim: boolean;
  begin
    request := buffer[c][0];
    pop_request(c);

    -- tag compare
    hit := false;
    for w: Way do
      if ways[w].valid & ways[w].tag = request.line then
        hit := true;
        way := w;
      endif;
    endfor;

    beat.core := c;
    beat.line := request.line;
    beat.opcode := request.opcode;
    beat.seq := request.seq;
    beat.release := true;
    beat.release_only := false;
    for d: Core do beat.snoop[d] := false; endfor;

    -- merge
    if hit then
      switch request.opcode
      case READ_SHARED:
        for d: Core do beat.snoop[d] := ways[way].presence[d] & d != c; endfor;
        ways[way].presence[c] := true;
        ways[way].unique := forall d: Core do ways[way].presence[d] = (d = c) endforall;
      case READ_UNIQUE, UPGRADE:
        for d: Core do
          beat.snoop[d] := ways[way].presence[d] & d != c;
          ways[way].presence[d] := (d = c);
        endfor;
        ways[way].unique := true;
      case EVICT_CLEAN, WRITE_BACK:
        ways[way].presence[c] := false;
        ways[way].unique := false;
        if empty_mask(ways[way].presence) then
          undefine ways[way];
          ways[way].valid := false;
        endif;
      case LOOKUP_ONLY:
        beat.snoop := ways[way].presence;
      endswitch;

    -- allocation
    elsif allocates(request.opcode) then
      victim := forall w: Way do ways[w].valid endforall;
      if victim then
        way := pointer;
        pointer := (pointer + 1) % WAYS;
        for s: Slot do
          if !tracker[s].busy & victim then
            tracker[s].busy := true;
            tracker[s].victim := ways[way].tag;
            tracker[s].kind := (ways[way].unique ? INVALIDATE_WRITE_BACK : INVALIDATE);
            tracker[s].acks := ways[way].presence;
            tracker[s].to_issue := ways[way].presence;
            tracker[s].core := c;
            tracker[s].line := request.line;
            tracker[s].opcode := request.opcode;
            tracker[s].seq := request.seq;
            victim := false;
          endif;
        endfor;
        if victim then error "no tracker slot for a victim"; endif;
        beat.release := false;
      else
        way := 0;
        while ways[way].valid do way := way + 1; endwhile;
      endif;
      ways[way].valid := true;
      ways[way].tag := request.line;
      for d: Core do ways[way].presence[d] := (d = c); endfor;
      ways[way].unique := true;
    endif;

    push_beat(beat);
  endrule;

  -- one core's snoop port; the tracker offers each pending snoop once
  rule "tracker issues snoop"
    snoop_count[c] < SNOOP_DEPTH & exists s: Slot do tracker[s].busy & tracker[s].to_issue[c] endexists
  ==>
  begin
    for s: Slot do
      if tracker[s].busy & tracker[s].to_issue[c] & snoop_count[c] < SNOOP_DEPTH then
        tracker[s].to_issue[c] := false;
        snoops[c][snoop_count[c]].line := tracker[s].victim;
        snoops[c][snoop_count[c]].kind := tracker[s].kind;
        snoops[c][snoop_count[c]].slot := s;
        snoop_count[c] := snoop_count[c] + 1;
      endif;
    endfor;
  endrule;

endruleset;

ruleset s: Slot do

  rule "tracker releases fill"
    tracker[s].busy & empty_mask(tracker[s].acks) & lane_releases() = 0 & lane_count < LANE_DEPTH
  ==>
  var beat: Beat;
  begin
    beat.core := tracker[s].core;
    beat.line := tracker[s].line;
    beat.opcode := tracker[s].opcode;
    beat.seq := tracker[s].seq;
    for d: Core do beat.snoop[d] := false; endfor;
    beat.release := true;
    beat.release_only := true;
    push_beat(beat);
    undefine tracker[s];
    tracker[s].busy := false;
  endrule;

endruleset;


-- L2: beats in lane order

rule "L2 takes release beat"
  lane_count > 0 & lane[0].release_only & fill_count[lane[0].core] < FILL_DEPTH
==>
var c: Core;
    l: Line;
begin
  c := lane[0].core;
  l := lane[0].line;
  if !held[c][l] then error "release beat with no held fill"; endif;
  push_fill(c, l, held_kind[c][l]);
  held[c][l] := false;
  undefine held_kind[c][l];
  pop_beat();
endrule;

-- L2 keeps one fill of a line in flight at a time
rule "L2 takes result beat"
  lane_count > 0 & !lane[0].release_only
  & !(allocates(lane[0].opcode) & fill_in_flight(lane[0].line))
  & fill_count[lane[0].core] < FILL_DEPTH
==>
var b: Beat;
    kind: FillKind;
begin
  b := lane[0];
  if b.seq != expected_seq[b.core] then error "results of one core out of order"; endif;
  expected_seq[b.core] := (expected_seq[b.core] + 1) % SEQ_RANGE;
  if allocates(b.opcode) & fill_held(b.line) then
    error "allocating lookup of a line whose fill is still held";
  endif;

  for d: Core do
    if b.snoop[d] then l2_snoop(d, b.line, b.opcode); endif;
  endfor;

  switch b.opcode
  case READ_SHARED:
    kind := FILL_SHARED;
  case READ_UNIQUE:
    kind := FILL_UNIQUE;
  case UPGRADE:
    kind := GRANT;
  case LOOKUP_ONLY:
    if memory[b.line] != latest[b.line] then error "lookup only read a stale value"; endif;
  else
  endswitch;

  if allocates(b.opcode) then
    if b.release then
      push_fill(b.core, b.line, kind);
    else
      held[b.core][b.line] := true;
      held_kind[b.core][b.line] := kind;
    endif;
  endif;
  pop_beat();
endrule;

-- lets a drained system stand still without counting as a deadlock
rule "quiescent"
  quiescent()
==>
begin
endrule;


startstate "reset"
begin
  for c: Core do
    for l: Line do
      state[c][l] := INVALID;
      undefine data[c][l];
      outstanding[c][l] := NO_REQUEST;
      discard[c][l] := false;
      undefine write_back_data[c][l];
      write_back_owed[c][l] := false;
      held[c][l] := false;
      undefine held_kind[c][l];
    endfor;
    budget[c] := REQUEST_BUDGET;
    next_seq[c] := 0;
    expected_seq[c] := 0;
    buffer_count[c] := 0;
    undefine buffer[c];
    snoop_count[c] := 0;
    undefine snoops[c];
    fill_count[c] := 0;
    undefine fills[c];
  endfor;
  lane_count := 0;
  undefine lane;
  for w: Way do
    undefine ways[w];
    ways[w].valid := false;
  endfor;
  pointer := 0;
  for s: Slot do
    undefine tracker[s];
    tracker[s].busy := false;
  endfor;
  for l: Line do
    memory[l] := 0;
    latest[l] := 0;
  endfor;
endstartstate;


-- ownership

invariant "one unique or dirty holder"
  forall l: Line do forall c: Core do
    (state[c][l] = EXCLUSIVE | state[c][l] = MODIFIED | !isundefined(write_back_data[c][l]))
    -> forall d: Core do d = c | (state[d][l] = INVALID & isundefined(write_back_data[d][l])) endforall
  endforall endforall;

invariant "inclusivity"
  forall c: Core do forall l: Line do
    holds(c, l) -> (filter_tracks(c, l) | tracker_awaits(c, l) | invalidate_owed(c, l))
  endforall endforall;

-- data

invariant "every copy holds the last written value"
  forall c: Core do forall l: Line do
    (state[c][l] != INVALID -> data[c][l] = latest[l])
    & (!isundefined(write_back_data[c][l]) -> write_back_data[c][l] = latest[l])
  endforall endforall;

invariant "fills carry the last written value"
  forall c: Core do forall i: 0..FILL_DEPTH-1 do
    (i < fill_count[c] & fills[c][i].kind != GRANT & !discard[c][fills[c][i].line])
    -> fills[c][i].data = latest[fills[c][i].line]
  endforall endforall;

invariant "L2 holds the last written value of a clean line"
  forall l: Line do
    (forall c: Core do state[c][l] != MODIFIED & isundefined(write_back_data[c][l]) endforall)
    -> memory[l] = latest[l]
  endforall;

-- filter entries

invariant "valid entries have a holder and distinct tags"
  forall w: Way do
    ways[w].valid -> (!empty_mask(ways[w].presence)
      & forall v: Way do v = w | !ways[v].valid | ways[v].tag != ways[w].tag endforall)
  endforall;

invariant "victim is never a valid entry"
  forall s: Slot do
    tracker[s].busy -> forall w: Way do !ways[w].valid | ways[w].tag != tracker[s].victim endforall
  endforall;
