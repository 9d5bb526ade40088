-- Zojila-SF bank pipeline model, one clock edge per "clock" rule

const
  CORES: 2;
  LINES: 3;
  WAYS: 2;
  TRACKER_DEPTH: 2;
  SHARE: 1;
  BUFFER_DEPTH: 1;
  LANE_OWN: 1;
  LANE_DEPTH: 3;
  FRAME: 2;
  WAIT_LIMIT: 2;
  LOOKUPS_AND_EVICTS: true;

  -- issue rules and bypasses; a failing variant turns one off
  FAIRNESS_RESERVATION: true;
  RESERVATION_IN_TURN: true;

  -- With two cores the core that closed the set is at its share, so at most one core is
  -- refused for the set alone and the turn never decides. The last holder is then not
  -- kept, which halves the states, and the clock rule stops if two cores are refused.
  KEEP_LAST_HOLDER: RESERVATION_IN_TURN & CORES > 2;
  EVERY_OPCODE_WAITS_FOR_ALLOCATION: true;
  FORWARD_POINTER: true;
  FORWARD_WRITES: 3;

type
  Core: 0..CORES-1;
  Line: scalarset(LINES);
  Way: 0..WAYS-1;
  Slot: 0..TRACKER_DEPTH-1;
  History: 0..2;
  Opcode: enum { READ_SHARED, EVICT_CLEAN, LOOKUP_ONLY };
  CoreMask: array [Core] of boolean;

  Entry: record
    valid: boolean;
    tag: Line;
    presence: CoreMask;
  end;

  SetWord: record
    ways: array [Way] of Entry;
    pointer: Way;
  end;

  Request: record
    line: Line;
    opcode: Opcode;
  end;

  -- one stage register; read is the S read, the rest is formed in E
  Lookup: record
    valid: boolean;
    release: boolean;
    slot: Slot;
    core: Core;
    request: Request;
    read: SetWord;
    way_write: array [Way] of boolean;
    written: SetWord;
    pointer_write: boolean;
    victim: boolean;
    victim_line: Line;
    victim_presence: CoreMask;
    snoop: CoreMask;
  end;

  Write: record
    valid: boolean;
    way_write: array [Way] of boolean;
    pointer_write: boolean;
    word: SetWord;
  end;

  Beat: record
    core: Core;
    line: Line;
    fill: boolean;
    release: boolean;
    release_only: boolean;
  end;

  TrackerEntry: record
    busy: boolean;
    victim: Line;
    acks: CoreMask;
    core: Core;
    line: Line;
    release_issued: boolean;
  end;

var
  -- memories: one set of the way macros and its pointer word
  sram: SetWord;
  history: array [History] of Write;

  -- pipeline registers
  stage_r: Lookup;
  stage_d: Lookup;
  stage_e: Lookup;
  stage_m: Lookup;
  frame: 0..FRAME-1;

  -- tables
  tracker: array [Slot] of TrackerEntry;
  credits: array [Core] of 0..LANE_OWN;
  release_credit: boolean;
  reserved: boolean;
  reserved_core: Core;
  overtaken: array [Core] of 0..WAIT_LIMIT+1;

  -- ingress and result lane
  buffer_count: array [Core] of 0..BUFFER_DEPTH;
  buffer: array [Core] of array [0..BUFFER_DEPTH-1] of Request;
  lane_count: 0..LANE_DEPTH;
  lane: array [0..LANE_DEPTH-1] of Beat;

  -- cores
  holding: array [Core] of array [Line] of boolean;
  waiting: array [Core] of array [Line] of boolean;
  discard: array [Core] of array [Line] of boolean;


-- helpers

function allocates(op: Opcode): boolean;
begin
  return op = READ_SHARED;
end;

function allocating(x: Lookup): boolean;
begin
  return x.valid & !x.release & allocates(x.request.opcode);
end;

function allocating_in_flight(c: Core; any_core: boolean): 0..4;
var n: 0..4;
begin
  n := 0;
  if allocating(stage_r) & (any_core | stage_r.core = c) then n := n + 1; endif;
  if allocating(stage_d) & (any_core | stage_d.core = c) then n := n + 1; endif;
  if allocating(stage_e) & (any_core | stage_e.core = c) then n := n + 1; endif;
  if allocating(stage_m) & (any_core | stage_m.core = c) then n := n + 1; endif;
  return n;
end;

function tracker_used(c: Core; any_core: boolean): 0..TRACKER_DEPTH;
var n: 0..TRACKER_DEPTH;
begin
  n := 0;
  for s: Slot do
    if tracker[s].busy & (any_core | tracker[s].core = c) then n := n + 1; endif;
  endfor;
  return n;
end;

function empty_mask(m: CoreMask): boolean;
begin
  return forall c: Core do !m[c] endforall;
end;

function owner(slot: 0..FRAME-1): Core;
begin
  return (slot = 1 ? 1 : 0);
end;

function invalidate_slot(slot: 0..FRAME-1): boolean;
begin
  return slot = FRAME-1;
end;

-- closed to allocation: an allocating lookup before M, an occupied tracker entry,
-- or the victim that M hands over in this cycle
function set_closed(): boolean;
begin
  return allocating(stage_r) | allocating(stage_d) | allocating(stage_e)
    | tracker_used(0, true) > 0
    | (stage_m.valid & !stage_m.release & stage_m.victim);
end;

function line_pending(l: Line): boolean;
begin
  return (exists s: Slot do tracker[s].busy & tracker[s].victim = l & !empty_mask(tracker[s].acks) endexists)
    | (stage_m.valid & !stage_m.release & stage_m.victim & stage_m.victim_line = l);
end;

function blocked_by_allocation(op: Opcode): boolean;
begin
  return (allocates(op) | EVERY_OPCODE_WAITS_FOR_ALLOCATION)
    & (allocating(stage_r) | allocating(stage_d) | allocating(stage_e));
end;

-- every issue check except the closed set
function may_go_but_set(c: Core): boolean;
var request: Request;
begin
  if buffer_count[c] = 0 then return false; endif;
  request := buffer[c][0];
  if line_pending(request.line) | credits[c] = LANE_OWN then return false; endif;
  if blocked_by_allocation(request.opcode) & !allocates(request.opcode) then return false; endif;
  if allocates(request.opcode) then
    if tracker_used(c, false) + allocating_in_flight(c, false) >= SHARE then return false; endif;
    if tracker_used(c, true) + allocating_in_flight(c, true) >= TRACKER_DEPTH then return false; endif;
  endif;
  return true;
end;

-- refused only because the set is closed
function wants_reservation(c: Core): boolean;
begin
  return may_go_but_set(c) & allocates(buffer[c][0].opcode) & set_closed();
end;

function reserved_by_other(c: Core): boolean;
begin
  return FAIRNESS_RESERVATION & reserved & reserved_core != c;
end;

function may_go(c: Core): boolean;
begin
  if !may_go_but_set(c) then return false; endif;
  if allocates(buffer[c][0].opcode) then
    return !set_closed() & !reserved_by_other(c);
  endif;
  return true;
end;

function release_due(): boolean;
begin
  return !release_credit
    & exists s: Slot do tracker[s].busy & !tracker[s].release_issued & empty_mask(tracker[s].acks) endexists;
end;

function holder_tracked(c: Core; l: Line): boolean;
begin
  return (exists w: Way do sram.ways[w].valid & sram.ways[w].tag = l & sram.ways[w].presence[c] endexists)
    | (exists s: Slot do tracker[s].busy & tracker[s].victim = l & tracker[s].acks[c] endexists);
end;


-- select stage: forwarding, hit, victim, merge

procedure forward_entries(var word: SetWord);
begin
  for h := 2 to 0 by -1 do
    if h < FORWARD_WRITES & history[h].valid then
      for w: Way do
        if history[h].way_write[w] then word.ways[w] := history[h].word.ways[w]; endif;
      endfor;
      if history[h].pointer_write & FORWARD_POINTER then word.pointer := history[h].word.pointer; endif;
    endif;
  endfor;
  if stage_m.valid & !stage_m.release then
    for w: Way do
      if stage_m.way_write[w] then word.ways[w] := stage_m.written.ways[w]; endif;
    endfor;
    if stage_m.pointer_write & FORWARD_POINTER then word.pointer := stage_m.written.pointer; endif;
  endif;
end;

procedure select(var x: Lookup);
var word: SetWord;
    hit: boolean;
    way: Way;
    c: Core;
    l: Line;
begin
  if allocating(x) & (tracker_used(0, true) > 0 | (stage_m.valid & !stage_m.release & stage_m.victim)) then
    error "allocating lookup read a set whose victim is still held";
  endif;

  word := x.read;
  forward_entries(word);
  c := x.core;
  l := x.request.line;
  for w: Way do x.way_write[w] := false; endfor;
  x.pointer_write := false;
  x.victim := false;
  for d: Core do x.snoop[d] := false; endfor;

  hit := false;
  for w: Way do
    if word.ways[w].valid & word.ways[w].tag = l then
      hit := true;
      way := w;
    endif;
  endfor;

  if hit then
    switch x.request.opcode
    case READ_SHARED:
      for d: Core do x.snoop[d] := word.ways[way].presence[d] & d != c; endfor;
      word.ways[way].presence[c] := true;
      x.way_write[way] := true;
    case EVICT_CLEAN:
      word.ways[way].presence[c] := false;
      if empty_mask(word.ways[way].presence) then
        undefine word.ways[way];
        word.ways[way].valid := false;
      endif;
      x.way_write[way] := true;
    case LOOKUP_ONLY:
      x.snoop := word.ways[way].presence;
    endswitch;
  elsif allocates(x.request.opcode) then
    if forall w: Way do word.ways[w].valid endforall then
      way := word.pointer;
      x.victim := true;
      x.victim_line := word.ways[way].tag;
      x.victim_presence := word.ways[way].presence;
      word.pointer := (word.pointer + 1) % WAYS;
      x.pointer_write := true;
    else
      way := 0;
      while word.ways[way].valid do way := way + 1; endwhile;
    endif;
    word.ways[way].valid := true;
    word.ways[way].tag := l;
    for d: Core do word.ways[way].presence[d] := (d = c); endfor;
    x.way_write[way] := true;
  endif;

  for w: Way do
    if !x.way_write[w] then undefine word.ways[w]; endif;
  endfor;
  if !x.pointer_write then undefine word.pointer; endif;
  x.written := word;
  undefine x.read;
end;


-- commit stage: memory write, tracker, lane

procedure commit(x: Lookup);
var beat: Beat;
    placed: boolean;
begin
  if !x.valid then
    undefine history[2];
    history[2].valid := false;
  elsif x.release then
    beat.core := tracker[x.slot].core;
    beat.line := tracker[x.slot].line;
    beat.fill := true;
    beat.release := true;
    beat.release_only := true;
    undefine tracker[x.slot];
    tracker[x.slot].busy := false;
    lane[lane_count] := beat;
    lane_count := lane_count + 1;
    undefine history[2];
    history[2].valid := false;
  else
    -- L2 must be told of every other holder of the line
    if x.request.opcode != EVICT_CLEAN then
      for d: Core do
        if holding[d][x.request.line] & !x.snoop[d] & (d != x.core | x.request.opcode = LOOKUP_ONLY) then
          error "snoop mask misses a holder of the line";
        endif;
      endfor;
    endif;

    if x.victim then
      for s: Slot do
        if tracker[s].busy & tracker[s].line = x.victim_line then
          error "victim is a line whose fill is still held";
        endif;
      endfor;
      placed := false;
      for s: Slot do
        if !tracker[s].busy & !placed then
          tracker[s].busy := true;
          tracker[s].victim := x.victim_line;
          tracker[s].acks := x.victim_presence;
          tracker[s].core := x.core;
          tracker[s].line := x.request.line;
          tracker[s].release_issued := false;
          placed := true;
        endif;
      endfor;
      if !placed then error "tracker overflow"; endif;
    endif;

    for w: Way do
      if x.way_write[w] then sram.ways[w] := x.written.ways[w]; endif;
    endfor;
    if x.pointer_write then sram.pointer := x.written.pointer; endif;

    history[2].valid := true;
    history[2].way_write := x.way_write;
    history[2].pointer_write := x.pointer_write;
    history[2].word := x.written;

    beat.core := x.core;
    beat.line := x.request.line;
    beat.fill := allocates(x.request.opcode);
    beat.release := !x.victim;
    beat.release_only := false;
    lane[lane_count] := beat;
    lane_count := lane_count + 1;
  endif;
end;


-- issue stage: slot pick, reservation, read

rule "clock"
  true
==>
var next_m: Lookup;
    issued: Lookup;
    pick: 0..CORES;
    start: Core;
    first: Core;
    c: Core;
    taker: 0..CORES;
    refused: 0..CORES;
    reservation_done: boolean;
    go_release: boolean;
    shifted: Write;
begin
  -- slot pick
  pick := CORES;
  go_release := false;
  if invalidate_slot(frame) then
    start := 1;
    go_release := release_due();
  else
    start := owner(frame);
  endif;
  if !go_release then
    for k: Core do
      c := (start + k) % CORES;
      if pick = CORES & may_go(c) then pick := c; endif;
    endfor;
    go_release := pick = CORES & release_due();
  endif;

  -- fairness reservation
  -- It is also dropped when the set is open and its core still cannot go, and no new
  -- one is taken in that cycle.
  reservation_done := false;
  taker := CORES;
  if reserved then
    reservation_done := pick = reserved_core | (!set_closed() & !may_go(reserved_core));
  elsif FAIRNESS_RESERVATION then
    first := start;
    if KEEP_LAST_HOLDER then
      first := (reserved_core + 1) % CORES;
    endif;
    refused := 0;
    for k: Core do
      c := (first + k) % CORES;
      if wants_reservation(c) then
        refused := refused + 1;
        if taker = CORES then taker := c; endif;
      endif;
    endfor;
    if RESERVATION_IN_TURN & !KEEP_LAST_HOLDER & refused > 1 then
      error "two cores refused for the set alone without the last holder";
    endif;
  endif;

  -- bounded wait of every waiting allocating request
  for d: Core do
    if buffer_count[d] = 0 | !allocates(buffer[d][0].opcode) | pick = d then
      overtaken[d] := 0;
    elsif pick != CORES & allocates(buffer[pick][0].opcode) & overtaken[d] <= WAIT_LIMIT then
      overtaken[d] := overtaken[d] + 1;
    endif;
  endfor;

  -- S read happens before this cycle's M write
  undefine issued;
  issued.valid := false;
  if go_release then
    issued.valid := true;
    issued.release := true;
    for s: Slot do
      if tracker[s].busy & !tracker[s].release_issued & empty_mask(tracker[s].acks) then
        issued.slot := s;
      endif;
    endfor;
    tracker[issued.slot].release_issued := true;
    release_credit := true;
  elsif pick != CORES then
    issued.valid := true;
    issued.release := false;
    issued.core := pick;
    issued.request := buffer[pick][0];
    issued.read := sram;
    credits[pick] := credits[pick] + 1;
    for i: 0..BUFFER_DEPTH-1 do
      if i < BUFFER_DEPTH-1 then buffer[pick][i] := buffer[pick][i+1]; endif;
    endfor;
    undefine buffer[pick][BUFFER_DEPTH-1];
    buffer_count[pick] := buffer_count[pick] - 1;
  endif;
  if reservation_done then
    reserved := false;
    if !KEEP_LAST_HOLDER then undefine reserved_core; endif;
  elsif taker != CORES then
    reserved := true;
    reserved_core := taker;
  endif;

  -- E forms the update from the M stage and the write history
  next_m := stage_e;
  if stage_e.valid & !stage_e.release then select(next_m); endif;

  -- M writes at the end of the cycle
  commit(stage_m);
  shifted := history[2];
  history[2] := history[1];
  history[1] := history[0];
  history[0] := shifted;

  stage_m := next_m;
  stage_e := stage_d;
  stage_d := stage_r;
  stage_r := issued;
  frame := (frame + 1) % FRAME;
endrule;


-- cores and L2

ruleset c: Core; l: Line do

  rule "core requests line"
    buffer_count[c] < BUFFER_DEPTH & !holding[c][l] & !waiting[c][l]
  ==>
  begin
    buffer[c][buffer_count[c]].line := l;
    buffer[c][buffer_count[c]].opcode := READ_SHARED;
    buffer_count[c] := buffer_count[c] + 1;
    waiting[c][l] := true;
  endrule;

  rule "core looks up line"
    LOOKUPS_AND_EVICTS & buffer_count[c] < BUFFER_DEPTH
  ==>
  begin
    buffer[c][buffer_count[c]].line := l;
    buffer[c][buffer_count[c]].opcode := LOOKUP_ONLY;
    buffer_count[c] := buffer_count[c] + 1;
  endrule;

  rule "core evicts line"
    LOOKUPS_AND_EVICTS & buffer_count[c] < BUFFER_DEPTH & holding[c][l]
  ==>
  begin
    holding[c][l] := false;
    buffer[c][buffer_count[c]].line := l;
    buffer[c][buffer_count[c]].opcode := EVICT_CLEAN;
    buffer_count[c] := buffer_count[c] + 1;
  endrule;

endruleset;

ruleset c: Core; s: Slot do

  -- the snoop and its ack in one step; a fill still owed is discarded
  rule "core acks victim"
    tracker[s].busy & tracker[s].acks[c]
  ==>
  begin
    tracker[s].acks[c] := false;
    holding[c][tracker[s].victim] := false;
    if waiting[c][tracker[s].victim] then discard[c][tracker[s].victim] := true; endif;
  endrule;

endruleset;

rule "L2 takes beat"
  lane_count > 0
==>
var beat: Beat;
begin
  beat := lane[0];
  for i: 0..LANE_DEPTH-1 do
    if i < LANE_DEPTH-1 then lane[i] := lane[i+1]; endif;
  endfor;
  undefine lane[LANE_DEPTH-1];
  lane_count := lane_count - 1;
  if beat.release_only then
    release_credit := false;
  else
    credits[beat.core] := credits[beat.core] - 1;
  endif;
  if beat.fill & beat.release then
    waiting[beat.core][beat.line] := false;
    if discard[beat.core][beat.line] then
      discard[beat.core][beat.line] := false;
    else
      holding[beat.core][beat.line] := true;
    endif;
  endif;
endrule;


startstate "after the reset sweep"
begin
  for w: Way do
    undefine sram.ways[w];
    sram.ways[w].valid := false;
  endfor;
  sram.pointer := 0;
  for h: History do
    undefine history[h];
    history[h].valid := false;
  endfor;
  undefine stage_r;
  stage_r.valid := false;
  undefine stage_d;
  stage_d.valid := false;
  undefine stage_e;
  stage_e.valid := false;
  undefine stage_m;
  stage_m.valid := false;
  frame := 0;
  for s: Slot do
    undefine tracker[s];
    tracker[s].busy := false;
  endfor;
  release_credit := false;
  reserved := false;
  if KEEP_LAST_HOLDER then
    reserved_core := 0;
  else
    undefine reserved_core;
  endif;
  for c: Core do
    credits[c] := 0;
    overtaken[c] := 0;
    buffer_count[c] := 0;
    undefine buffer[c];
    for l: Line do
      holding[c][l] := false;
      waiting[c][l] := false;
      discard[c][l] := false;
    endfor;
  endfor;
  lane_count := 0;
  undefine lane;
endstartstate;


invariant "inclusivity"
  forall c: Core do forall l: Line do holding[c][l] -> holder_tracked(c, l) endforall endforall;

invariant "held fill stays in its set"
  forall s: Slot do
    tracker[s].busy -> exists w: Way do
      sram.ways[w].valid & sram.ways[w].tag = tracker[s].line & sram.ways[w].presence[tracker[s].core]
    endexists
  endforall;

invariant "bounded wait of an allocating request"
  forall c: Core do overtaken[c] <= WAIT_LIMIT endforall;

invariant "one entry for each line"
  forall w: Way do forall v: Way do
    (v != w & sram.ways[w].valid & sram.ways[v].valid) -> sram.ways[w].tag != sram.ways[v].tag
  endforall endforall;
