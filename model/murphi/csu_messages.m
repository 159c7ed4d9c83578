-- ============================================================================
-- csu_messages.m : ordering protocol between the csu units
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  CONTEXTS     : 2;
  SLOTS        : 6;
  PIPES        : 2;
  RING         : 4;
  FAN_MAX      : 2;
  TAGS         : 8;

-- ---------------------------------------------------------------- switches
  -- false gives the variant in which the fan reads the tag from the context
  TAG_COPY     : true;
  -- false drops the slot reservation for clipped triangles in flight
  RESERVE      : true;

-- ---------------------------------------------------------------- types
type
  CtxId     : scalarset (CONTEXTS);
  SlotId    : scalarset (SLOTS);
  PipeId    : scalarset (PIPES);
  Seq       : 0 .. RING - 1;
  Fill      : 0 .. RING;
  Tag       : 0 .. TAGS - 1;
  FanIdx    : 0 .. FAN_MAX - 1;
  FanCount  : 0 .. FAN_MAX;
  SlotCount : 0 .. SLOTS;

  DescKind  : enum { D_FREE, D_UNCLIPPED, D_CLIPPED, D_FANNED };
  CtxState  : enum { C_FREE, C_CLIP, C_FINAL };
  FanState  : enum { F_IDLE, F_STREAM, F_DRAIN };
  SlotState : enum { S_FREE, S_ALLOC, S_WRITTEN };
  MsgKind   : enum { M_NONE, M_FINAL_START, M_FAN_TRI, M_FINAL_END };

  -- tag is kept for the checks only, the descriptor has no room for it
  Desc : record
    kind  : DescKind;
    ctx   : CtxId;
    count : FanCount;
    slot  : array [FanIdx] of SlotId;
    tag   : Tag;
  end;

  Context : record
    state   : CtxState;
    seq     : Seq;
    tag     : Tag;
    emitted : FanCount;
  end;

  Pipe : record
    busy  : boolean;
    slot  : SlotId;
    tag   : Tag;
    index : FanIdx;
  end;

-- ---------------------------------------------------------------- state
var
  -- acceptance
  next_tag    : Tag;

  -- descriptor ring
  ring        : array [Seq] of Desc;
  head        : Seq;
  fill        : Fill;

  -- clip engine
  ctx         : array [CtxId] of Context;

  -- clip engine to fan
  msg         : MsgKind;
  msg_ctx     : CtxId;
  msg_count   : FanCount;

  -- fan
  fan_state   : FanState;
  fan_ctx     : CtxId;
  fan_seq     : Seq;
  fan_tag     : Tag;
  fan_count   : FanCount;
  fan_pending : boolean;
  fan_slot    : array [FanIdx] of SlotId;

  -- setup pipes
  pipe        : array [PipeId] of Pipe;

  -- output queue
  slot_state  : array [SlotId] of SlotState;
  pkt_tag     : array [SlotId] of Tag;
  pkt_index   : array [SlotId] of FanIdx;     -- checks only
  reserved    : SlotCount;
  sent        : FanCount;
  out_tag     : Tag;

-- ---------------------------------------------------------------- helpers
function tail() : Seq;
begin
  return (head + fill) % RING;
end;

function free_slots() : SlotCount;
var n : SlotCount;
begin
  n := 0;
  for s : SlotId do
    if slot_state[s] = S_FREE then n := n + 1; end;
  end;
  return n;
end;

function clipped_in_flight() : Fill;
var n : Fill;
begin
  n := 0;
  for q : Seq do
    if ring[q].kind = D_CLIPPED then n := n + 1; end;
  end;
  return n;
end;

function final_pass_running() : boolean;
begin
  return exists c : CtxId do ctx[c].state = C_FINAL end;
end;

-- descriptors and the fan naming a slot whose packet is still to leave
function slot_owners(s : SlotId) : SlotCount;
var n : SlotCount;
begin
  n := 0;
  for q : Seq do
    if ring[q].kind = D_UNCLIPPED | ring[q].kind = D_FANNED then
      for i : FanIdx do
        if i < ring[q].count & ring[q].slot[i] = s & !(q = head & i < sent) then
          n := n + 1;
        end;
      end;
    end;
  end;
  if fan_state != F_IDLE then
    for i : FanIdx do
      if i + 1 < fan_count | (i + 1 = fan_count & !fan_pending) then
        if fan_slot[i] = s then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- the one pipe write port of the dispatcher
procedure dispatch(p : PipeId; s : SlotId; t : Tag; i : FanIdx);
begin
  assert slot_state[s] = S_FREE "slot handed out twice";
  assert !pipe[p].busy "triangle dispatched to a busy pipe";
  slot_state[s] := S_ALLOC;
  pipe[p].busy  := true;
  pipe[p].slot  := s;
  pipe[p].tag   := t;
  pipe[p].index := i;
end;

-- fan rewrite of a clipped descriptor
procedure fan_complete();
begin
  assert ring[fan_seq].kind = D_CLIPPED "fan rewrites a descriptor that is not waiting for it";
  ring[fan_seq].kind  := D_FANNED;
  ring[fan_seq].count := fan_count;
  undefine ring[fan_seq].ctx;
  for i : FanIdx do
    if i < fan_count then
      ring[fan_seq].slot[i] := fan_slot[i];
    end;
  end;

  -- unused part of the reservation goes back to the pool
  if RESERVE then
    assert reserved >= FAN_MAX - fan_count "reservation underflow";
    reserved := reserved - (FAN_MAX - fan_count);
  end;

  fan_state := F_IDLE;
  undefine fan_ctx;
  undefine fan_seq;
  undefine fan_tag;
  undefine fan_count;
  undefine fan_slot;
end;

procedure retire();
begin
  ring[head].kind := D_FREE;
  undefine ring[head].ctx;
  undefine ring[head].count;
  undefine ring[head].slot;
  undefine ring[head].tag;
  head    := (head + 1) % RING;
  fill    := fill - 1;
  sent    := 0;
  out_tag := (out_tag + 1) % TAGS;
end;

-- ---------------------------------------------------------------- reset
startstate "reset"
begin
  next_tag  := 0;

  for q : Seq do
    ring[q].kind := D_FREE;
    undefine ring[q].ctx;
    undefine ring[q].count;
    undefine ring[q].slot;
    undefine ring[q].tag;
  end;
  head := 0;
  fill := 0;

  for c : CtxId do
    ctx[c].state := C_FREE;
    undefine ctx[c].seq;
    undefine ctx[c].tag;
    undefine ctx[c].emitted;
  end;

  msg := M_NONE;
  undefine msg_ctx;
  undefine msg_count;

  fan_state   := F_IDLE;
  fan_pending := false;
  undefine fan_ctx;
  undefine fan_seq;
  undefine fan_tag;
  undefine fan_count;
  undefine fan_slot;

  for p : PipeId do
    pipe[p].busy := false;
    undefine pipe[p].slot;
    undefine pipe[p].tag;
    undefine pipe[p].index;
  end;

  for s : SlotId do
    slot_state[s] := S_FREE;
    undefine pkt_tag[s];
    undefine pkt_index[s];
  end;
  reserved := 0;
  sent     := 0;
  out_tag  := 0;
end;

-- ---------------------------------------------------------------- acceptance
-- Fanned triangles are always older than the triangle waiting here, so the
-- fan has priority on the dispatcher.
ruleset s : SlotId; p : PipeId do
  rule "accept unclipped"
    fill < RING
    & !fan_pending & !pipe[p].busy & slot_state[s] = S_FREE
    & free_slots() > reserved
  ==>
  var q : Seq;
  begin
    q := tail();
    assert ring[q].kind = D_FREE "descriptor allocated twice";
    ring[q].kind    := D_UNCLIPPED;
    ring[q].count   := 1;
    ring[q].slot[0] := s;
    ring[q].tag     := next_tag;
    fill := fill + 1;
    dispatch(p, s, next_tag, 0);
    next_tag := (next_tag + 1) % TAGS;
  end;
end;

ruleset c : CtxId do
  rule "accept clipped"
    fill < RING
    & ctx[c].state = C_FREE
    & (!RESERVE | free_slots() - reserved >= FAN_MAX)
  ==>
  var q : Seq;
  begin
    q := tail();
    assert ring[q].kind = D_FREE "descriptor allocated twice";
    ring[q].kind := D_CLIPPED;
    ring[q].ctx  := c;
    ring[q].tag  := next_tag;
    fill := fill + 1;

    ctx[c].state   := C_CLIP;
    ctx[c].seq     := q;
    ctx[c].tag     := next_tag;
    ctx[c].emitted := 0;

    if RESERVE then
      reserved := reserved + FAN_MAX;
    end;
    next_tag := (next_tag + 1) % TAGS;
  end;
end;

-- ---------------------------------------------------------------- clip engine
-- One final pass at a time, and only when the fan has finished the last
-- polygon. Earlier passes of both contexts run freely in between.
ruleset c : CtxId do
  rule "final pass start"
    ctx[c].state = C_CLIP & msg = M_NONE
    & fan_state = F_IDLE & !final_pass_running()
  ==>
  begin
    ctx[c].state := C_FINAL;
    msg     := M_FINAL_START;
    msg_ctx := c;
  end;

  rule "final pass vertex"
    ctx[c].state = C_FINAL & msg = M_NONE
    & !fan_pending & ctx[c].emitted < FAN_MAX
  ==>
  begin
    ctx[c].emitted := ctx[c].emitted + 1;
    msg     := M_FAN_TRI;
    msg_ctx := c;
  end;

  -- the context is free as soon as its final pass ends
  rule "final pass end"
    ctx[c].state = C_FINAL & msg = M_NONE
  ==>
  begin
    msg       := M_FINAL_END;
    msg_ctx   := c;
    msg_count := ctx[c].emitted;

    ctx[c].state := C_FREE;
    undefine ctx[c].seq;
    undefine ctx[c].emitted;
    if TAG_COPY then
      undefine ctx[c].tag;
    end;
  end;
end;

-- ---------------------------------------------------------------- fan
rule "fan receive"
  msg != M_NONE
==>
begin
  switch msg
  case M_FINAL_START:
    if fan_state != F_IDLE then
      error "final pass start while the fan is busy";
    end;
    fan_state := F_STREAM;
    fan_ctx   := msg_ctx;
    fan_seq   := ctx[msg_ctx].seq;
    fan_count := 0;
    if TAG_COPY then
      fan_tag := ctx[msg_ctx].tag;
    end;

  case M_FAN_TRI:
    if fan_state != F_STREAM | msg_ctx != fan_ctx then
      error "fanned triangle outside its final pass";
    end;
    if fan_pending then
      error "fanned triangle overruns the fan register";
    end;
    if fan_count = FAN_MAX then
      error "polygon larger than the fan can hold";
    end;
    fan_pending := true;
    fan_count   := fan_count + 1;

  case M_FINAL_END:
    if fan_state != F_STREAM | msg_ctx != fan_ctx then
      error "final pass end outside its final pass";
    end;
    if msg_count != fan_count then
      error "fanned triangle lost between clip engine and fan";
    end;
    if fan_pending then
      fan_state := F_DRAIN;
    else
      fan_complete();
    end;

  else
    error "unknown message";
  end;

  msg := M_NONE;
  undefine msg_ctx;
  undefine msg_count;
end;

ruleset s : SlotId; p : PipeId do
  rule "fan dispatch"
    fan_pending & !pipe[p].busy & slot_state[s] = S_FREE
  ==>
  var t : Tag; i : FanIdx;
  begin
    i := fan_count - 1;
    if TAG_COPY then
      t := fan_tag;
    else
      t := ctx[fan_ctx].tag;
    end;
    dispatch(p, s, t, i);
    fan_slot[i] := s;
    fan_pending := false;

    if RESERVE then
      assert reserved > 0 "fan dispatch without reservation";
      reserved := reserved - 1;
    end;

    if fan_state = F_DRAIN then
      fan_complete();
    end;
  end;
end;

-- ---------------------------------------------------------------- setup pipes
ruleset p : PipeId do
  rule "packet write"
    pipe[p].busy
  ==>
  var s : SlotId;
  begin
    s := pipe[p].slot;
    if slot_state[s] != S_ALLOC then
      error "packet written to a slot the pipe does not own";
    end;
    slot_state[s] := S_WRITTEN;
    pkt_tag[s]    := pipe[p].tag;
    pkt_index[s]  := pipe[p].index;

    pipe[p].busy := false;
    undefine pipe[p].slot;
    undefine pipe[p].tag;
    undefine pipe[p].index;
  end;
end;

-- ---------------------------------------------------------------- output queue
rule "send packet"
  fill > 0
  & (ring[head].kind = D_UNCLIPPED | ring[head].kind = D_FANNED)
  & sent < ring[head].count
  & slot_state[ring[head].slot[sent]] = S_WRITTEN
==>
var s : SlotId;
begin
  s := ring[head].slot[sent];
  assert ring[head].tag = out_tag "descriptor retired out of API order";
  assert pkt_tag[s] = ring[head].tag "packet carries the tag of another triangle";
  assert pkt_index[s] = sent "packet sent out of fan order";

  -- the slot is free once its packet is in the output register
  slot_state[s] := S_FREE;
  undefine pkt_tag[s];
  undefine pkt_index[s];

  sent := sent + 1;
  if sent = ring[head].count then
    retire();
  end;
end;

rule "retire empty polygon"
  fill > 0 & ring[head].kind = D_FANNED & ring[head].count = 0
==>
begin
  assert ring[head].tag = out_tag "descriptor retired out of API order";
  retire();
end;

-- ---------------------------------------------------------------- ownership
invariant "ring holds exactly the descriptors in flight"
  forall q : Seq do
    ((q + RING - head) % RING < fill) = (ring[q].kind != D_FREE)
  end;

invariant "a slot has one owner while held and none while free"
  forall s : SlotId do
    slot_owners(s) <= 1
    & (slot_state[s] = S_FREE) = (slot_owners(s) = 0)
    & (slot_state[s] = S_FREE
       -> !exists p : PipeId do pipe[p].busy & pipe[p].slot = s end)
  end;

invariant "a packet slot is written by at most one pipe"
  forall p : PipeId do forall r : PipeId do
    (p != r & pipe[p].busy & pipe[r].busy) -> pipe[p].slot != pipe[r].slot
  end end;

invariant "a busy pipe writes an allocated slot"
  forall p : PipeId do
    pipe[p].busy -> slot_state[pipe[p].slot] = S_ALLOC
  end;

invariant "a busy context belongs to exactly one clipped descriptor"
  forall c : CtxId do
    ctx[c].state != C_FREE
    -> (ring[ctx[c].seq].kind = D_CLIPPED & ring[ctx[c].seq].ctx = c
        & ring[ctx[c].seq].tag = ctx[c].tag
        & forall d : CtxId do
            (d != c & ctx[d].state != C_FREE) -> ctx[d].seq != ctx[c].seq
          end)
  end;

invariant "the fan works for a clipped descriptor no context holds"
  fan_state != F_IDLE
  -> (ring[fan_seq].kind = D_CLIPPED
      & forall c : CtxId do
          (ctx[c].state != C_FREE & ctx[c].seq = fan_seq)
          -> (c = fan_ctx & ctx[c].state = C_FINAL)
        end);

invariant "a waiting fanned triangle always finds a slot"
  (RESERVE & fan_pending) -> free_slots() > 0;

invariant "reservation matches the clipped triangles in flight"
  RESERVE
  -> reserved = FAN_MAX * clipped_in_flight()
                - (fan_state = F_IDLE ? 0
                   : fan_count - (fan_pending ? 1 : 0));

invariant "reserved slots are never handed to unclipped packets"
  RESERVE -> free_slots() >= reserved;

-- ---------------------------------------------------------------- progress
liveness "every accepted triangle retires"
  fill = 0;

-- ---------------------------------------------------------------- coverage
cover "context reused while the fan drains its last triangle"
  fan_state = F_DRAIN & ctx[fan_ctx].state != C_FREE;

cover "clipped-away polygon at the head"
  fill > 0 & ring[head].kind = D_FANNED & ring[head].count = 0;

cover "full polygon at the head"
  fill > 0 & ring[head].kind = D_FANNED & ring[head].count = FAN_MAX;

cover "unclipped triangle held back by the reservation"
  free_slots() > 0 & free_slots() <= reserved;

cover "fanned triangle waits for a pipe"
  fan_pending & forall p : PipeId do pipe[p].busy end;

cover "ring full behind a clipped head"
  fill = RING & ring[head].kind = D_CLIPPED;
