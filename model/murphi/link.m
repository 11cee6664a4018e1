-- ==========================================================================
-- link.m  Hub link messages, config handshake and domain resets
-- ==========================================================================

const
  IN_DEPTH       : 2;   -- block inbound packet buffer
  HUB_DEPTH      : 2;   -- hub receive buffer, granted as outbound credits
  QUEUE_DEPTH    : 2;   -- descriptor queue entries
  SEQUENCES      : 3;
  MAX_OPEN       : 2;   -- packets outstanding at the hub

  -- Rule choices under test (see the model checking document)
  HOLD_PUBLISHED : true;
  GRANT_AFTER_RX : true;
  HOLD_RING      : true;  -- descriptors wait for an accepted RING_SIZE write
  RESPONSE_FIRST : true;  -- a waiting response goes before a descriptor

type
  Domain       : enum { CORE, HUB };
  ResetState   : enum { RUN, HELD_CLEAR, HELD, RELEASED };
  Kind         : enum { HUB_READ, HASH_WRITE, RING_WRITE };
  Status       : enum { STATUS_OK, STATUS_RESET, STATUS_REFUSED };
  ConfigState  : enum { IDLE, CORE_WAIT, ANSWER };
  EntryState   : enum { EMPTY, OPEN, COMMITTED };
  Sequence     : 0..SEQUENCES-1;
  Pointer      : 0..2*QUEUE_DEPTH-1;
  InCount      : 0..IN_DEPTH;
  HubCount     : 0..HUB_DEPTH;

  Packet : record
    kind     : Kind;
    sequence : Sequence;
  end;

  -- held request and answer of the toggle handshake
  Request : record
    toggle   : boolean;
    kind     : Kind;
    sequence : Sequence;
  end;

  Answer : record
    toggle   : boolean;
    sequence : Sequence;
  end;

var
  -- reset handshake
  pin_low      : array [Domain] of boolean;
  reset_state  : array [Domain] of ResetState;
  acknowledge  : array [Domain] of boolean;
  seen_request : array [Domain] of boolean;
  seen_ack     : array [Domain] of boolean;
  request_gone : array [Domain] of boolean;
  quiet        : boolean;

  -- block, hub domain
  in_buffer    : array [0..IN_DEPTH-1] of Packet;
  in_count     : InCount;
  config_state : ConfigState;
  current      : Packet;
  status       : Status;
  request      : Request;
  seen_answer  : Answer;
  tx_credits   : HubCount;
  rx_owed      : InCount;
  read_pointer : Pointer;
  seen_end     : Pointer;
  ring_open    : boolean;  -- a RING_SIZE write accepted since the hub reset
  ring_epoch   : boolean;  -- toggles on each accepted RING_SIZE write

  -- block, core domain
  core_busy     : boolean;
  core_discard  : boolean;
  core_sequence : Sequence;
  answer        : Answer;
  seen_req_core : Request;
  write_pointer : Pointer;
  pass_end      : Pointer;
  pass_length   : 0..QUEUE_DEPTH;
  seen_read     : Pointer;
  entry         : array [0..QUEUE_DEPTH-1] of EntryState;

  -- hub end of the link
  hub_credits  : InCount;
  rx_wire      : InCount;
  next_seq     : Sequence;
  oldest_seq   : Sequence;
  open_count   : 0..MAX_OPEN;
  hub_buffered : HubCount;
  tx_wire      : HubCount;
  grant_left   : HubCount;
  rx_seen      : boolean;
  hub_ring_set : boolean;  -- an accepted RING_SIZE response seen since reset
  hub_epoch    : boolean;  -- toggles on each accepted RING_SIZE response

-- ==========================================================================
-- Helpers
-- ==========================================================================

function peer(d : Domain) : Domain;
begin
  if d = CORE then return HUB; else return CORE; endif;
end;

function running(d : Domain) : boolean;
begin
  return !pin_low[d] & reset_state[d] = RUN;
end;

-- the peer is out of reset as far as d can tell
function requesting(d : Domain) : boolean;
begin
  return reset_state[d] = HELD;
end;

function peer_up(d : Domain) : boolean;
begin
  return !seen_request[d] & !acknowledge[d];
end;

function queue_usable(d : Domain) : boolean;
begin
  return running(d) & peer_up(d);
end;

function occupancy(write : Pointer; read : Pointer) : Pointer;
begin
  return (write + 2*QUEUE_DEPTH - read) % (2*QUEUE_DEPTH);
end;

procedure clear_request();
begin
  request.toggle := false;
  undefine request.kind;
  undefine request.sequence;
end;

procedure clear_answer();
begin
  answer.toggle := false;
  undefine answer.sequence;
end;

-- values read by the other domain
procedure clear_published(d : Domain);
begin
  if d = HUB then
    read_pointer := 0;
    clear_request();
  else
    pass_end := 0;
    clear_answer();
  endif;
end;

-- hub end of the link goes down with rst_hub_n
procedure reset_hub_end();
begin
  hub_credits  := 0;
  rx_wire      := 0;
  next_seq     := 0;
  oldest_seq   := 0;
  open_count   := 0;
  hub_buffered := 0;
  tx_wire      := 0;
  grant_left   := HUB_DEPTH;
  rx_seen      := false;
  hub_ring_set := false;
  hub_epoch    := false;
end;

-- The handshake flops are cleared only while both pins are low, which
-- starts both domains afresh. A reset
-- that starts while the peer still acknowledges the previous one keeps its
-- request low until that acknowledge falls, or the old acknowledge would
-- answer the new request.
procedure reset_domain(d : Domain);
begin
  if reset_state[d] = RELEASED | reset_state[d] = HELD_CLEAR then
    reset_state[d] := HELD_CLEAR;
  else
    reset_state[d] := HELD;
  endif;
  if pin_low[peer(d)] then
    for e : Domain do
      reset_state[e]  := HELD;
      acknowledge[e]  := false;
      request_gone[e] := false;
      seen_request[e] := false;
      seen_ack[e]     := false;
    endfor;
  endif;

  if d = HUB then
    undefine in_buffer;
    in_count     := 0;
    config_state := IDLE;
    undefine current;
    undefine status;
    seen_answer.toggle := false;
    undefine seen_answer.sequence;
    tx_credits   := 0;
    rx_owed      := 0;
    seen_end     := 0;
    ring_open    := false;
    ring_epoch   := false;
    reset_hub_end();
  else
    core_busy     := false;
    core_discard  := false;
    undefine core_sequence;
    seen_req_core.toggle := false;
    undefine seen_req_core.kind;
    undefine seen_req_core.sequence;
    write_pointer := 0;
    pass_length   := 0;
    seen_read     := 0;
    for i : 0..QUEUE_DEPTH-1 do
      if entry[i] = OPEN then entry[i] := EMPTY; endif;
    endfor;
  endif;

  if !HOLD_PUBLISHED then
    clear_published(d);
  endif;
end;

-- the peer's reset has been seen, so this side empties its end of the queue
procedure peer_reset_seen(d : Domain);
begin
  for i : 0..QUEUE_DEPTH-1 do
    entry[i] := EMPTY;
  endfor;

  if d = HUB then
    read_pointer := 0;
    seen_end     := 0;
    clear_request();
    seen_answer.toggle := false;
    undefine seen_answer.sequence;
    if config_state = CORE_WAIT then
      config_state := ANSWER;
      status       := STATUS_RESET;
    endif;
  else
    write_pointer := 0;
    pass_end      := 0;
    pass_length   := 0;
    seen_read     := 0;
    clear_answer();
    seen_req_core.toggle := false;
    undefine seen_req_core.kind;
    undefine seen_req_core.sequence;
    core_discard  := core_busy;
  endif;
end;

-- the peer's published values read as after its reset
function peer_clear_seen(d : Domain) : boolean;
begin
  if d = HUB then
    return seen_end = 0 & !seen_answer.toggle;
  else
    return seen_read = 0 & !seen_req_core.toggle;
  endif;
end;

-- a flit lands in the hub receive buffer. A response to an accepted
-- RING_SIZE write sets the hub's ring, and a descriptor carries the ring
-- epoch at which the block sent it.
procedure hub_receive(is_response : boolean; sequence : Sequence;
                      ring_accepted : boolean; epoch : boolean);
begin
  if hub_buffered = HUB_DEPTH then
    error "outbound overrun of the hub buffer";
  endif;
  hub_buffered := hub_buffered + 1;

  if !is_response then
    if epoch != hub_epoch then
      error "descriptor at a new ring size before its RING_SIZE response";
    endif;
    if !hub_ring_set then
      error "descriptor sent before the ring was set";
    endif;
  elsif ring_accepted then
    hub_ring_set := true;
    hub_epoch    := !hub_epoch;
  endif;

  if is_response then
    if open_count = 0 then
      error "response for a packet that was never sent";
    endif;
    if sequence != oldest_seq then
      error "response out of order";
    endif;
    oldest_seq := (oldest_seq + 1) % SEQUENCES;
    open_count := open_count - 1;
  endif;
end;

-- ==========================================================================
-- Reset pins and handshake
-- ==========================================================================

ruleset d : Domain do

  rule "pin falls"
    !quiet & !pin_low[d]
  ==>
  begin
    pin_low[d] := true;
    reset_domain(d);
  end;

  rule "pin rises"
    pin_low[d]
  ==>
  begin
    pin_low[d] := false;
  end;

  rule "sync peer request"
    seen_request[d] != requesting(peer(d))
  ==>
  begin
    seen_request[d] := !seen_request[d];
  end;

  rule "sync peer acknowledge"
    seen_ack[d] != acknowledge[peer(d)]
  ==>
  begin
    seen_ack[d] := !seen_ack[d];
  end;

  rule "acknowledge rises"
    seen_request[d] & !acknowledge[d]
  ==>
  begin
    acknowledge[d]  := true;
    request_gone[d] := false;
    peer_reset_seen(d);
  end;

  rule "peer request ends"
    acknowledge[d] & !request_gone[d] & !seen_request[d]
  ==>
  begin
    request_gone[d] := true;
  end;

  rule "acknowledge falls"
    acknowledge[d] & request_gone[d]
    & (!HOLD_PUBLISHED | peer_clear_seen(d))
  ==>
  begin
    acknowledge[d]  := false;
    request_gone[d] := false;
  end;

  rule "old acknowledge gone"
    !pin_low[d] & reset_state[d] = HELD_CLEAR & !seen_ack[d]
  ==>
  begin
    reset_state[d] := HELD;
  end;

  rule "reset acknowledged"
    !pin_low[d] & reset_state[d] = HELD & seen_ack[d]
  ==>
  begin
    reset_state[d] := RELEASED;
    if HOLD_PUBLISHED then
      clear_published(d);
    endif;
  end;

  rule "reset ends"
    !pin_low[d] & reset_state[d] = RELEASED & !seen_ack[d]
  ==>
  begin
    reset_state[d] := RUN;
    if d = HUB then
      rx_owed := IN_DEPTH;
    endif;
  end;

endruleset;

rule "no further resets"
  !quiet
==>
begin
  quiet := true;
end;

-- ==========================================================================
-- Hub end of the link
-- ==========================================================================

ruleset k : Kind do
  rule "hub sends packet"
    !pin_low[HUB] & hub_credits > 0 & open_count < MAX_OPEN
  ==>
  begin
    if !running(HUB) then
      error "packet sent while the hub domain is in reset";
    endif;
    if in_count = IN_DEPTH then
      error "inbound overrun of the block buffer";
    endif;
    hub_credits := hub_credits - 1;
    in_buffer[in_count].kind     := k;
    in_buffer[in_count].sequence := next_seq;
    in_count   := in_count + 1;
    next_seq   := (next_seq + 1) % SEQUENCES;
    open_count := open_count + 1;
  end;
endruleset;

rule "hub drains a flit"
  !pin_low[HUB] & hub_buffered > 0
==>
begin
  hub_buffered := hub_buffered - 1;
  assert tx_wire < HUB_DEPTH "outbound credits in flight exceed the hub buffer";
  tx_wire := tx_wire + 1;
end;

rule "hub grants a credit"
  !pin_low[HUB] & grant_left > 0 & (!GRANT_AFTER_RX | rx_seen)
==>
begin
  grant_left := grant_left - 1;
  assert tx_wire < HUB_DEPTH "outbound credits in flight exceed the hub buffer";
  tx_wire := tx_wire + 1;
end;

rule "hub takes an inbound credit"
  !pin_low[HUB] & rx_wire > 0
==>
begin
  rx_wire := rx_wire - 1;
  if hub_credits = IN_DEPTH then
    error "inbound credits exceed the block buffer";
  endif;
  hub_credits := hub_credits + 1;
  rx_seen     := true;
end;

-- ==========================================================================
-- Block, hub domain
-- ==========================================================================

rule "outbound credit arrives"
  !pin_low[HUB] & tx_wire > 0
==>
begin
  tx_wire := tx_wire - 1;
  if running(HUB) then
    if tx_credits = HUB_DEPTH then
      error "outbound credits exceed the hub buffer";
    endif;
    tx_credits := tx_credits + 1;
  endif;
end;

rule "return inbound credit"
  running(HUB) & rx_owed > 0
==>
begin
  rx_owed := rx_owed - 1;
  assert rx_wire < IN_DEPTH "inbound credits in flight exceed the block buffer";
  rx_wire := rx_wire + 1;
end;

procedure pop_packet();
begin
  current := in_buffer[0];
  for i : 0..IN_DEPTH-2 do
    in_buffer[i] := in_buffer[i+1];
  endfor;
  undefine in_buffer[IN_DEPTH-1];
  in_count := in_count - 1;
  rx_owed  := rx_owed + 1;
end;

-- A RING_SIZE write is taken in the hub domain. Whether it is accepted
-- (a valid size and an empty ring) is left free. An accepted write opens
-- the ring and restarts it at a new size.
ruleset accept : boolean do
  rule "pop RING_SIZE write"
    running(HUB) & config_state = IDLE & in_count > 0
    & in_buffer[0].kind = RING_WRITE
  ==>
  begin
    pop_packet();
    config_state := ANSWER;
    if accept then
      status     := STATUS_OK;
      ring_open  := true;
      ring_epoch := !ring_epoch;
    else
      status     := STATUS_REFUSED;
    endif;
  end;
endruleset;

rule "pop packet"
  running(HUB) & config_state = IDLE & in_count > 0
  & in_buffer[0].kind != RING_WRITE
==>
begin
  pop_packet();

  if current.kind = HUB_READ then
    config_state := ANSWER;
    status       := STATUS_OK;
  elsif !peer_up(HUB) then
    config_state := ANSWER;
    status       := STATUS_RESET;
  else
    request.toggle   := !request.toggle;
    request.kind     := current.kind;
    request.sequence := current.sequence;
    config_state     := CORE_WAIT;
  endif;
end;

rule "sync core answer"
  running(HUB) & seen_answer.toggle != answer.toggle
==>
begin
  seen_answer := answer;
end;

rule "core answer seen"
  running(HUB) & config_state = CORE_WAIT & seen_answer.toggle = request.toggle
==>
begin
  if seen_answer.sequence != current.sequence then
    error "answer belongs to another access";
  endif;
  config_state := ANSWER;
  status       := STATUS_OK;
end;

rule "send response"
  running(HUB) & config_state = ANSWER & tx_credits > 0
==>
begin
  tx_credits := tx_credits - 1;
  hub_receive(true, current.sequence,
              current.kind = RING_WRITE & status = STATUS_OK, false);
  config_state := IDLE;
  undefine current;
  undefine status;
end;

rule "sync pass end"
  running(HUB) & seen_end != pass_end
==>
begin
  seen_end := pass_end;
end;

-- a response waiting for a credit goes first
rule "send descriptor"
  queue_usable(HUB) & (!RESPONSE_FIRST | config_state != ANSWER)
  & (!HOLD_RING | ring_open) & tx_credits > 0
  & read_pointer != seen_end
==>
begin
  if entry[read_pointer % QUEUE_DEPTH] != COMMITTED then
    error "descriptor of an incomplete pass sent";
  endif;
  entry[read_pointer % QUEUE_DEPTH] := EMPTY;
  read_pointer := (read_pointer + 1) % (2*QUEUE_DEPTH);
  tx_credits   := tx_credits - 1;
  hub_receive(false, 0, false, ring_epoch);
end;

-- ==========================================================================
-- Block, core domain
-- ==========================================================================

rule "sync hub request"
  running(CORE) & seen_req_core.toggle != request.toggle
==>
begin
  seen_req_core := request;
end;

rule "core takes request"
  running(CORE) & peer_up(CORE) & !core_busy
  & seen_req_core.toggle != answer.toggle
==>
begin
  if seen_req_core.kind = HASH_WRITE then
    core_busy     := true;
    core_sequence := seen_req_core.sequence;
  else
    error "hub register access reached the core";
  endif;
end;

-- drain and sweep, so the answer comes late
rule "hash write completes"
  running(CORE) & core_busy
==>
begin
  if !core_discard then
    answer.toggle   := !answer.toggle;
    answer.sequence := core_sequence;
  endif;
  core_busy    := false;
  core_discard := false;
  undefine core_sequence;
end;

rule "sync read pointer"
  running(CORE) & seen_read != read_pointer
==>
begin
  seen_read := read_pointer;
end;

rule "core writes descriptor"
  queue_usable(CORE) & pass_length < QUEUE_DEPTH
  & occupancy(write_pointer, seen_read) < QUEUE_DEPTH
==>
begin
  if entry[write_pointer % QUEUE_DEPTH] != EMPTY then
    error "descriptor queue entry overwritten before it was sent";
  endif;
  entry[write_pointer % QUEUE_DEPTH] := OPEN;
  write_pointer := (write_pointer + 1) % (2*QUEUE_DEPTH);
  pass_length   := pass_length + 1;
end;

rule "core ends pass"
  queue_usable(CORE) & pass_length > 0
==>
begin
  for i : 0..QUEUE_DEPTH-1 do
    if entry[i] = OPEN then entry[i] := COMMITTED; endif;
  endfor;
  pass_end    := write_pointer;
  pass_length := 0;
end;

-- ==========================================================================
-- Start and properties
-- ==========================================================================

startstate "both pins low"
begin
  quiet := false;
  for i : 0..QUEUE_DEPTH-1 do
    entry[i] := EMPTY;
  endfor;
  for d : Domain do
    pin_low[d] := true;
  endfor;
  for d : Domain do
    seen_request[d] := false;
    seen_ack[d]     := false;
    reset_state[d]  := HELD;
    acknowledge[d]  := false;
    request_gone[d] := false;
    reset_domain(d);
    clear_published(d);
  endfor;
end;

invariant "inbound credits agree"
  running(HUB) -> hub_credits + rx_wire + rx_owed + in_count = IN_DEPTH;

invariant "outbound credits agree"
  running(HUB) -> tx_credits + tx_wire + hub_buffered + grant_left = HUB_DEPTH;

invariant "queue within depth"
  queue_usable(CORE) -> occupancy(write_pointer, seen_read) <= QUEUE_DEPTH;

liveness "link drains with every credit home"
  quiet & running(HUB) & running(CORE)
  & !acknowledge[HUB] & !acknowledge[CORE]
  & open_count = 0 & config_state = IDLE & !core_busy
  & read_pointer = pass_end & pass_length = 0
  & tx_credits = HUB_DEPTH & hub_credits = IN_DEPTH;
