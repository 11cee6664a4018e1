-- ==========================================================================
-- lane.m  One half's lane pipeline with walker and claims
-- ==========================================================================

const
  WAYS          : 3;
  TILES         : 4;    -- one more than the ways, to force eviction
  COUNT_MAX     : 2;    -- count saturates here instead of 4095
  MULTIPLE_MAX  : 1;
  VISIT_WAYS    : 4;
  BUFFER_DEPTH  : 2;
  RANKER_DEPTH  : 3;
  SETS          : 2;    -- sets of the half, records reach set 0 only

  -- Rule choices under test (see the model checking document)
  VICTIM_A1     : false;
  SHARED_CLAIM  : true;

type
  WayIndex    : 0..WAYS-1;
  Tile        : scalarset(TILES);
  Count       : 0..COUNT_MAX;
  Multiple    : 1..MULTIPLE_MAX;
  Claim       : 0..VISIT_WAYS;
  Places      : 0..BUFFER_DEPTH;
  OpKind      : enum { NO_OP, RECORD_OP, VISIT_OP, FAR_VISIT_OP };
  OtherAction : enum { OTHER_IDLE, OTHER_ISSUE, OTHER_FINISH };
  WalkerState : enum { VISITING, CLOSING, DRAINING, RESUMING };

  Entry : record
    valid  : boolean;
    staged : boolean;
    tile   : Tile;
    count  : Count;
  end;

  Ways : array [WayIndex] of Entry;
  Mask : array [WayIndex] of boolean;

  -- FAR_VISIT_OP visits a set that no record reaches
  Operation : record
    kind     : OpKind;
    tile     : Tile;
    multiple : Multiple;
    claim    : Claim;
    ways     : Ways;
  end;

var
  -- set 0 and its sequential reference
  table       : Ways;
  reference   : Ways;
  pending     : array [Tile] of Count;

  -- lane stages
  read_op     : Operation;
  update_op   : Operation;
  release_claim  : Claim;
  release_handed : Claim;

  -- other lane, claims of its visits by stage (read, update, release)
  other_lane  : array [0..2] of Claim;
  other_done  : boolean;

  -- walker and sorter
  walker      : WalkerState;
  cursor      : 0..SETS-1;
  visited     : 0..SETS;
  buffer      : 0..BUFFER_DEPTH;
  ranker      : 0..RANKER_DEPTH;
  inserting   : boolean;

-- ==========================================================================
-- Helpers
-- ==========================================================================

procedure clear_entry(var e : Entry);
begin
  e.valid := false;
  undefine e.staged;
  undefine e.tile;
  undefine e.count;
end;

procedure clear_operation(var op : Operation);
begin
  op.kind := NO_OP;
  undefine op.tile;
  undefine op.multiple;
  undefine op.claim;
  undefine op.ways;
end;

function same_entry(a : Entry; b : Entry) : boolean;
begin
  if a.valid != b.valid then return false; endif;
  if !a.valid then return true; endif;
  return a.staged = b.staged & a.tile = b.tile & a.count = b.count;
end;

function same_ways(a : Ways; b : Ways) : boolean;
begin
  for w : WayIndex do
    if !same_entry(a[w], b[w]) then return false; endif;
  endfor;
  return true;
end;

function saturate(value : 0..COUNT_MAX+MULTIPLE_MAX) : Count;
begin
  if value > COUNT_MAX then return COUNT_MAX; else return value; endif;
end;

function is_visit(kind : OpKind) : boolean;
begin
  return kind = VISIT_OP | kind = FAR_VISIT_OP;
end;

function near(kind : OpKind) : boolean;
begin
  return kind = RECORD_OP | kind = VISIT_OP;
end;

-- ways claimed by visits in flight in both lanes
function claimed() : 0..6*VISIT_WAYS;
var total : 0..6*VISIT_WAYS;
begin
  total := release_claim + other_lane[0] + other_lane[1] + other_lane[2];
  if is_visit(read_op.kind) then total := total + read_op.claim; endif;
  if is_visit(update_op.kind) then total := total + update_op.claim; endif;
  return total;
end;

function room() : Places;
var used : 0..6*VISIT_WAYS+BUFFER_DEPTH+RANKER_DEPTH;
var free : Places;
begin
  used := buffer + claimed();
  if used >= BUFFER_DEPTH then return 0; endif;
  free := BUFFER_DEPTH - used;
  if used + ranker >= RANKER_DEPTH then return 0; endif;
  if RANKER_DEPTH - ranker - used < free then
    free := RANKER_DEPTH - ranker - used;
  endif;
  return free;
end;

function claim_size(free : Places) : Claim;
begin
  if free > VISIT_WAYS then return VISIT_WAYS; else return free; endif;
end;

function own_wants() : boolean;
begin
  return walker = VISITING & visited < SETS;
end;

function other_wants() : boolean;
begin
  return walker = VISITING & !other_done;
end;

-- walker requests of this edge, lead half first
procedure requests(lead_own : boolean;
                   var own_request : boolean; var own_claim : Claim;
                   var other_request : boolean; var other_claim : Claim);
var free : Places;
begin
  free := room();
  if lead_own then
    own_request := own_wants() & free > 0;
    own_claim   := claim_size(free);
    if own_request & SHARED_CLAIM then free := free - own_claim; endif;
    other_request := other_wants() & free > 0;
    other_claim   := claim_size(free);
  else
    other_request := other_wants() & free > 0;
    other_claim   := claim_size(free);
    if other_request & SHARED_CLAIM then free := free - other_claim; endif;
    own_request := own_wants() & free > 0;
    own_claim   := claim_size(free);
  endif;
end;

-- ==========================================================================
-- Operation rules in L3
-- ==========================================================================

procedure apply(op : Operation; var ways : Ways; var mask : Mask;
                var handed : Claim; account : boolean);
var hit    : boolean;
var victim : -1..WAYS-1;
begin
  for w : WayIndex do mask[w] := false; endfor;
  handed := 0;

  if op.kind = RECORD_OP then
    hit := false;
    for w : WayIndex do
      if ways[w].valid then
        if ways[w].tile = op.tile then
          assert !hit "tile held in two ways";
          hit := true;
          ways[w].count := saturate(ways[w].count + op.multiple);
          mask[w] := true;
        endif;
      endif;
    endfor;
    if account & hit then
      pending[op.tile] := saturate(pending[op.tile] + op.multiple);
    endif;

    if !hit then
      victim := -1;
      for w : WayIndex do
        if victim = -1 & !ways[w].valid then victim := w; endif;
      endfor;
      if victim = -1 then
        for w : WayIndex do
          if !VICTIM_A1 | !ways[w].staged then
            if victim = -1 then
              victim := w;
            elsif ways[w].count < ways[victim].count then
              victim := w;
            endif;
          endif;
        endfor;
      endif;

      if victim = -1 then
        assert VICTIM_A1 "record dropped in A0";
      else
        if account & ways[victim].valid then
          pending[ways[victim].tile] := 0;
        endif;
        ways[victim].valid  := true;
        ways[victim].staged := false;
        ways[victim].tile   := op.tile;
        ways[victim].count  := op.multiple;
        mask[victim] := true;
        if account then pending[op.tile] := op.multiple; endif;
      endif;
    endif;

  elsif op.kind = VISIT_OP then
    for w : WayIndex do
      if ways[w].valid then
        if ways[w].staged & ways[w].count = 0 then
          if account then
            assert pending[ways[w].tile] = 0 "staged way with faults invalidated";
          endif;
          clear_entry(ways[w]);
          mask[w] := true;
        elsif handed < op.claim then
          if account then
            assert ways[w].count = pending[ways[w].tile] "handed count differs from faults";
            pending[ways[w].tile] := 0;
          endif;
          ways[w].staged := true;
          ways[w].count  := 0;
          handed  := handed + 1;
          mask[w] := true;
        endif;
      endif;
    endfor;
  endif;
end;

-- ==========================================================================
-- One core edge
-- ==========================================================================

-- Every value on the right is the one before the edge, as in the RTL.
procedure edge(incoming : Operation;
               take_walker : boolean; lead_own : boolean;
               other_action : OtherAction; deliver : Claim);
var own_request   : boolean;
var own_claim     : Claim;
var other_request : boolean;
var other_claim   : Claim;
var pass_done     : boolean;
var load          : boolean;
var settled       : boolean;
var push          : boolean;
var finished      : boolean;
var slot_open     : boolean;
var before        : Ways;
var ways          : Ways;
var sequential    : Ways;
var mask          : Mask;
var sequential_mask : Mask;
var handed        : Claim;
var sequential_handed : Claim;
var next_update   : Operation;
var next_read     : Operation;
begin
  requests(lead_own, own_request, own_claim, other_request, other_claim);
  pass_done := claimed() = 0
               & (ranker + buffer >= RANKER_DEPTH | (visited = SETS & other_done));
  slot_open := update_op.kind = NO_OP;
  before    := table;

  -- hand-off buffer and ranker
  load     := buffer > 0;
  settled  := walker = DRAINING & buffer = 0 & !inserting;
  push     := settled & ranker > 0;
  finished := settled & ranker <= 1;

  if buffer + release_handed + deliver > BUFFER_DEPTH + (load ? 1 : 0) then
    error "hand-off buffer overflow";
  endif;
  if ranker + (load ? 1 : 0) > RANKER_DEPTH + (push ? 1 : 0) then
    error "ranker overflow";
  endif;
  buffer    := buffer + release_handed + deliver - (load ? 1 : 0);
  ranker    := ranker + (load ? 1 : 0) - (push ? 1 : 0);
  inserting := load;

  -- L3 write of the operation two edges behind its issue
  release_claim  := 0;
  release_handed := 0;
  for w : WayIndex do mask[w] := false; endfor;
  if near(update_op.kind) then
    if !same_ways(update_op.ways, reference) then
      error "L3 view differs from the sequential table";
    endif;

    sequential := reference;
    apply(update_op, sequential, sequential_mask, sequential_handed, true);
    reference := sequential;

    ways := update_op.ways;
    apply(update_op, ways, mask, handed, false);
    table := ways;

    if !same_ways(table, reference) | handed != sequential_handed then
      error "table differs from the sequential reference";
    endif;
  elsif update_op.kind = FAR_VISIT_OP then
    handed := update_op.claim;
  endif;
  if is_visit(update_op.kind) then
    release_claim  := update_op.claim;
    release_handed := handed;
  endif;

  -- L2 takes the read data with the written ways of the operation ahead
  next_update := read_op;
  if near(read_op.kind) then
    next_update.ways := before;
    if near(update_op.kind) then
      for w : WayIndex do
        if mask[w] then next_update.ways[w] := table[w]; endif;
      endfor;
    endif;
  endif;

  -- issue, record or walker
  clear_operation(next_read);
  if slot_open then
    if incoming.kind = RECORD_OP & !take_walker then
      next_read := incoming;
    elsif own_request then
      next_read.kind  := (cursor = 0) ? VISIT_OP : FAR_VISIT_OP;
      next_read.claim := own_claim;
      cursor  := (cursor + 1) % SETS;
      visited := visited + 1;
    endif;
  endif;
  update_op := next_update;
  read_op   := next_read;

  -- other lane
  other_lane[2] := other_lane[1];
  other_lane[1] := other_lane[0];
  other_lane[0] := 0;
  if other_action = OTHER_ISSUE then
    other_lane[0] := other_claim;
  elsif other_action = OTHER_FINISH then
    other_done := true;
  endif;

  -- pass control
  switch walker
  case VISITING:
    if pass_done then walker := CLOSING; endif;
  case CLOSING:
    walker := DRAINING;
  case DRAINING:
    if finished then walker := RESUMING; endif;
  case RESUMING:
    walker     := VISITING;
    visited    := 0;
    other_done := false;
  endswitch;
end;

-- ==========================================================================
-- Rules
-- ==========================================================================

-- Choices that cannot change the outcome are held at one value.
function choice_allowed(offered : boolean; take_walker : boolean;
                        lead_own : boolean; other_action : OtherAction;
                        deliver : Claim) : boolean;
var own_request   : boolean;
var own_claim     : Claim;
var other_request : boolean;
var other_claim   : Claim;
begin
  if deliver > other_lane[2] then return false; endif;
  if lead_own & !(own_wants() & other_wants()) then return false; endif;
  if other_action = OTHER_FINISH then return other_wants(); endif;
  if !take_walker & other_action = OTHER_IDLE then return true; endif;

  requests(lead_own, own_request, own_claim, other_request, other_claim);
  if take_walker & !(offered & own_request) then return false; endif;
  if other_action = OTHER_ISSUE then
    return other_request & other_lane[1] = 0;
  endif;
  return true;
end;

ruleset lead_own : boolean; other_action : OtherAction; deliver : Places do

  rule "edge"
    choice_allowed(false, false, lead_own, other_action, deliver)
  ==>
  var incoming : Operation;
  begin
    clear_operation(incoming);
    edge(incoming, false, lead_own, other_action, deliver);
  end;

  ruleset tile : Tile; multiple : Multiple; take_walker : boolean do
    rule "edge with record"
      update_op.kind = NO_OP
      & choice_allowed(true, take_walker, lead_own, other_action, deliver)
    ==>
    var incoming : Operation;
    begin
      clear_operation(incoming);
      incoming.kind     := RECORD_OP;
      incoming.tile     := tile;
      incoming.multiple := multiple;
      edge(incoming, take_walker, lead_own, other_action, deliver);
    end;
  endruleset;

endruleset;

startstate "after reset sweep"
begin
  for w : WayIndex do
    clear_entry(table[w]);
    clear_entry(reference[w]);
  endfor;
  for t : Tile do
    pending[t] := 0;
  endfor;
  clear_operation(read_op);
  clear_operation(update_op);
  release_claim  := 0;
  release_handed := 0;
  for i : 0..2 do
    other_lane[i] := 0;
  endfor;
  other_done := false;
  walker     := VISITING;
  cursor     := 0;
  visited    := 0;
  buffer     := 0;
  ranker     := 0;
  inserting  := false;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "table equals sequential reference"
  same_ways(table, reference);

invariant "tile in one way only"
  forall i : WayIndex do forall j : WayIndex do
    (i < j & table[i].valid & table[j].valid) -> table[i].tile != table[j].tile
  end end;

invariant "every fault accounted for"
  forall t : Tile do
    pending[t] > 0 ->
      exists w : WayIndex do
        table[w].valid & table[w].tile = t & table[w].count = pending[t]
      end
  end;

-- Both hold once a pass ends with no staged way left.
liveness "no stuck staged way, passes keep starting"
  walker = RESUMING
  & forall w : WayIndex do table[w].valid -> !table[w].staged end;
