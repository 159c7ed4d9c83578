-- ============================================================================
-- csu_reorder_pipe.m : descriptor banks, write buffers and retirement by cycle
-- ============================================================================

-- ---------------------------------------------------------------- sizes
const
  RING      : 4;
  POINTERS  : RING * 2;
  ROWS      : RING / 2;
  DEPTH     : 3;
  SLOTS     : 3;
  FAN_MAX   : 1;

-- ---------------------------------------------------------------- switches
  -- true checks a full-rate unclipped stream with two clipped triangles at
  -- any points, instead of arbitrary traffic
  STEADY    : false;
  -- false reads the bank even when the descriptor sits in a buffer
  FORWARD   : true;
  -- false keeps a held rewrite until it reaches its bank
  DROP_HELD : true;

-- ---------------------------------------------------------------- types
type
  Seq       : 0 .. RING - 1;
  Pointer   : 0 .. POINTERS - 1;
  Bank      : 0 .. 1;
  Row       : 0 .. ROWS - 1;
  SlotId    : 0 .. SLOTS - 1;
  SlotPick  : 0 .. SLOTS;
  SlotCount : 0 .. SLOTS;
  FanIdx    : 0 .. FAN_MAX - 1;
  FanCount  : 0 .. FAN_MAX;
  QueueIdx  : 0 .. DEPTH - 1;
  QueueFill : 0 .. DEPTH;
  Run       : 0 .. 2;
  Latency   : 0 .. 2;

  DescKind  : enum { D_UNCLIPPED, D_CLIPPED, D_FANNED };
  Request   : enum { R_NONE, R_UNCLIPPED, R_CLIPPED };
  SlotState : enum { S_FREE, S_ALLOC, S_WRITTEN };

  -- serial is the allocation pointer, kept for the checks only
  Desc : record
    kind   : DescKind;
    count  : FanCount;
    slot   : array [FanIdx] of SlotId;
    serial : Pointer;
  end;

-- ---------------------------------------------------------------- state
var
  -- steady stream with a fixed pipe latency in cycles
  steady      : boolean;
  latency     : Latency;
  pipe_line   : array [0 .. 1] of SlotPick;

  -- descriptor banks, bank = sequence[0], row = sequence[1]
  bank        : array [Bank] of array [Row] of Desc;

  -- allocation write buffer, one entry per bank
  pend_valid  : array [Bank] of boolean;
  pend_seq    : array [Bank] of Seq;
  pend        : array [Bank] of Desc;

  -- held fan rewrite, and its notice to the retirement a cycle later
  upd_held    : boolean;
  upd_seq     : Seq;
  upd         : Desc;
  told        : boolean;

  -- allocation
  tail        : Pointer;
  retired     : Pointer;
  req         : Request;
  fan_valid   : boolean;
  fan_seq     : Seq;
  fan_desc    : Desc;

  -- descriptor prefetch for retirement
  request_ptr : Pointer;
  retire_ptr  : Pointer;
  read_done   : boolean;
  read_data   : Desc;
  queue_fill  : QueueFill;
  queue       : array [QueueIdx] of Desc;
  sent        : FanCount;

  -- packet pool
  slot_state  : array [SlotId] of SlotState;
  reserved    : SlotCount;

  -- checks
  latest      : array [Seq] of Desc;
  running     : boolean;
  pure        : boolean;
  clipped_left : 0 .. 2;
  lost        : Run;

-- ---------------------------------------------------------------- helpers
function bank_of(q : Seq) : Bank;
begin
  return q % 2;
end;

function row_of(q : Seq) : Row;
begin
  return q / 2;
end;

function index_of(p : Pointer) : Seq;
begin
  return p % RING;
end;

function in_flight() : 0 .. POINTERS;
begin
  return (tail + POINTERS - retire_ptr) % POINTERS;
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

-- lowest free slot other than skip
function pick_slot(skip : SlotPick) : SlotId;
begin
  for s : SlotId do
    if slot_state[s] = S_FREE & s != skip then return s; end;
  end;
  error "no free packet slot";
end;

procedure clear_desc(var d : Desc);
begin
  undefine d.kind;
  undefine d.count;
  undefine d.slot;
  undefine d.serial;
end;

-- ---------------------------------------------------------------- reset
procedure reset(mode : boolean; lat : Latency);
begin
  steady := mode;
  if mode then
    latency := lat;
    pipe_line[0] := SLOTS;
    pipe_line[1] := SLOTS;
  else
    undefine latency;
    undefine pipe_line;
  end;

  for b : Bank do
    for r : Row do
      clear_desc(bank[b][r]);
    end;
    pend_valid[b] := false;
    undefine pend_seq[b];
    clear_desc(pend[b]);
  end;

  upd_held := false;
  undefine upd_seq;
  clear_desc(upd);
  told := false;

  tail    := 0;
  retired := 0;
  req     := R_NONE;
  fan_valid := false;
  undefine fan_seq;
  clear_desc(fan_desc);

  request_ptr := 0;
  retire_ptr  := 0;
  read_done   := false;
  clear_desc(read_data);
  queue_fill  := 0;
  for k : QueueIdx do
    clear_desc(queue[k]);
  end;
  sent := 0;

  for s : SlotId do
    slot_state[s] := S_FREE;
  end;
  reserved := 0;

  for q : Seq do
    clear_desc(latest[q]);
  end;
  running := false;
  pure    := true;
  clipped_left := mode ? 2 : 0;
  lost    := 0;
end;

ruleset lat : Latency do
  startstate "reset"
  begin
    reset(STEADY, lat);
  end;
end;

-- ---------------------------------------------------------------- inputs
-- Inputs change between clock edges, so a rule below stands for an input
-- that is present at the next edge.
ruleset k : Request do
  rule "triangle at dispatch stage"
    req = R_NONE & k != R_NONE
    & (steady & k = R_CLIPPED -> clipped_left > 0)
  ==>
  begin
    req := k;
  end;
end;

-- the polygon's slots come out of the reservation made at allocation
ruleset q : Seq; n : FanCount do
  rule "polygon ends"
    !fan_valid
    & ((q + RING - index_of(retire_ptr)) % RING < in_flight())
    & latest[q].kind = D_CLIPPED
  ==>
  var s : SlotId; taken : SlotPick;
  begin
    fan_valid := true;
    fan_seq   := q;
    fan_desc.kind   := D_FANNED;
    fan_desc.count  := n;
    fan_desc.serial := latest[q].serial;
    taken := SLOTS;
    for i : FanIdx do
      if i < n then
        s := pick_slot(taken);
        fan_desc.slot[i] := s;
        taken := s;
      end;
    end;
    -- a steady run writes the polygon's packets at once
    for i : FanIdx do
      if i < n then
        slot_state[fan_desc.slot[i]] := steady ? S_WRITTEN : S_ALLOC;
      end;
    end;
    assert reserved >= FAN_MAX "polygon without reservation";
    reserved := reserved - FAN_MAX;
  end;
end;

ruleset s : SlotId do
  rule "packet write"
    !steady & slot_state[s] = S_ALLOC
  ==>
  begin
    slot_state[s] := S_WRITTEN;
  end;
end;

-- ---------------------------------------------------------------- one clock cycle
-- ras_ready is held high, since a late packet write holds the head the same
-- way. A steady stream has a triangle waiting at every edge, and each packet
-- of an unclipped triangle is written a fixed latency after its allocation.
rule "cycle"
  steady -> req != R_NONE
==>
var
  read_go     : boolean;
  rseq        : Seq;
  rb          : Bank;
  bank_read   : array [Bank] of boolean;
  bank_new    : array [Bank] of boolean;
  bank_pend   : array [Bank] of boolean;
  bank_update : array [Bank] of boolean;
  bank_direct : array [Bank] of boolean;
  alloc_go    : boolean;
  update_go   : boolean;
  w           : Desc;
  wseq        : Seq;
  fwd_go      : boolean;
  served      : boolean;
  dropped     : boolean;
  fwd         : Desc;
  sampled     : Desc;
  head_done   : boolean;
  arriving    : Desc;
  patched     : array [QueueIdx] of Desc;
  offset      : Seq;
  s           : SlotId;
  s_new       : SlotPick;
  s_out       : SlotPick;
  next_fill   : QueueFill;
  append      : QueueFill;
begin
  s_new := SLOTS;

  -- allocation request
  alloc_go := false;
  if req != R_NONE & (tail + POINTERS - retired) % POINTERS < RING then
    if req = R_UNCLIPPED then
      alloc_go := free_slots() > reserved;
    else
      alloc_go := free_slots() >= reserved + FAN_MAX;
    end;
  end;
  wseq := index_of(tail);
  if alloc_go then
    w.serial := tail;
    if req = R_UNCLIPPED then
      w.kind    := D_UNCLIPPED;
      w.count   := 1;
      w.slot[0] := pick_slot(SLOTS);
      s_new     := w.slot[0];
    else
      w.kind := D_CLIPPED;
      undefine w.count;
      undefine w.slot;
      if steady then
        pure := false;
        clipped_left := clipped_left - 1;
      end;
    end;
  end;

  -- rewrite request, taken only while the held register is empty
  update_go := fan_valid & !upd_held;

  -- prefetch read
  read_go := request_ptr != tail & queue_fill + (read_done ? 1 : 0) < DEPTH;
  rseq := index_of(request_ptr);
  rb   := bank_of(rseq);

  -- bank arbitration: read, then buffer, then held rewrite, then new write
  for b : Bank do
    bank_read[b]   := read_go & rb = b;
    bank_new[b]    := alloc_go & bank_of(wseq) = b;
    bank_pend[b]   := pend_valid[b] & !bank_read[b];
    bank_update[b] := upd_held & bank_of(upd_seq) = b & !bank_read[b] & !pend_valid[b];
    bank_direct[b] := bank_new[b] & !bank_read[b] & !pend_valid[b] & !bank_update[b];
    assert !(bank_new[b] & !bank_direct[b] & pend_valid[b] & !bank_pend[b])
      "bank buffer overrun";
  end;

  -- A held rewrite that its own read has taken, or whose descriptor has
  -- retired, is dropped. A full-rate stream can keep its bank busy for good.
  served  := read_go & upd_held & upd_seq = rseq;
  dropped := DROP_HELD & upd_held
             & (served
                | (upd_seq + RING - index_of(retire_ptr)) % RING >= in_flight());

  -- read data, forwarded from the held rewrite first, then the buffer
  fwd_go := false;
  if read_go then
    if FORWARD & upd_held & upd_seq = rseq then
      fwd_go := true;
      fwd    := upd;
    elsif FORWARD & pend_valid[rb] & pend_seq[rb] = rseq then
      fwd_go := true;
      fwd    := pend[rb];
    end;
    sampled := bank[rb][row_of(rseq)];
  end;

  -- head of the queue, one packet per cycle
  head_done := false;
  if queue_fill > 0 then
    assert !isundefined(queue[0].kind) "retirement of a descriptor never written";
  end;
  if queue_fill > 0 & queue[0].kind != D_CLIPPED then
    if sent = 0 then
      assert queue[0].serial = retire_ptr "descriptor retired out of order";
      assert queue[0] = latest[index_of(retire_ptr)] "retirement of a stale descriptor";
    end;
    if sent = queue[0].count then
      head_done := true;
    else
      s := queue[0].slot[sent];
      if slot_state[s] = S_WRITTEN then
        slot_state[s] := S_FREE;
        sent := sent + 1;
        running := steady;
        head_done := sent = queue[0].count;
      end;
    end;
  end;

  -- rewrite notice patches a queued or arriving descriptor
  for k : QueueIdx do
    patched[k] := queue[k];
  end;
  arriving := read_data;
  if told then
    offset := (upd_seq + RING - index_of(retire_ptr)) % RING;
    for k : QueueIdx do
      if offset = k & k < queue_fill then
        patched[k] := upd;
      end;
    end;
    if offset = queue_fill then
      arriving := upd;
    end;
  end;

  -- queue shift and append
  next_fill := queue_fill - (head_done ? 1 : 0) + (read_done ? 1 : 0);
  append    := queue_fill - (head_done ? 1 : 0);
  for k : QueueIdx do
    if head_done then
      if k < DEPTH - 1 then
        queue[k] := patched[k + 1];
      else
        clear_desc(queue[k]);
      end;
    else
      queue[k] := patched[k];
    end;
  end;
  if read_done then
    queue[append] := arriving;
  end;
  for k : QueueIdx do
    if k >= next_fill then clear_desc(queue[k]); end;
  end;
  queue_fill := next_fill;

  if head_done then
    clear_desc(latest[index_of(retire_ptr)]);
    sent := 0;
  end;

  -- read pipeline
  read_done := read_go;
  if read_go then
    if fwd_go then
      read_data := fwd;
    else
      read_data := sampled;
    end;
  else
    clear_desc(read_data);
  end;

  -- bank writes
  for b : Bank do
    if bank_pend[b] then
      bank[b][row_of(pend_seq[b])] := pend[b];
    elsif bank_update[b] then
      bank[b][row_of(upd_seq)] := upd;
    elsif bank_direct[b] then
      bank[b][row_of(wseq)] := w;
    end;
  end;

  -- write buffers
  for b : Bank do
    if bank_new[b] & !bank_direct[b] then
      pend_valid[b] := true;
      pend_seq[b]   := wseq;
      pend[b]       := w;
    elsif bank_pend[b] then
      pend_valid[b] := false;
      undefine pend_seq[b];
      clear_desc(pend[b]);
    end;
  end;

  -- held rewrite
  told := update_go;
  if update_go then
    upd_held := true;
    upd_seq  := fan_seq;
    upd      := fan_desc;
    latest[fan_seq] := fan_desc;
    fan_valid := false;
    undefine fan_seq;
    clear_desc(fan_desc);
  elsif bank_update[0] | bank_update[1] | dropped then
    upd_held := false;
    undefine upd_seq;
    clear_desc(upd);
  end;

  -- pointers, the retirement pointer seen a cycle late by allocation
  retired := retire_ptr;
  if head_done then retire_ptr := (retire_ptr + 1) % POINTERS; end;
  if read_go then request_ptr := (request_ptr + 1) % POINTERS; end;
  if alloc_go then
    latest[wseq] := w;
    tail := (tail + 1) % POINTERS;
    if req = R_UNCLIPPED then
      slot_state[w.slot[0]] := S_ALLOC;
    else
      reserved := reserved + FAN_MAX;
    end;
    req := R_NONE;
  end;

  -- steady pipes
  if steady then
    s_out := pipe_line[1];
    if latency = 0 then
      s_out := s_new;
    elsif latency = 1 then
      s_out := pipe_line[0];
      pipe_line[0] := s_new;
    else
      pipe_line[1] := pipe_line[0];
      pipe_line[0] := s_new;
    end;
    if s_out != SLOTS then
      assert slot_state[s_out] = S_ALLOC "steady packet written twice";
      slot_state[s_out] := S_WRITTEN;
    end;
  end;

  -- unclipped stream, cycles after the first packet without both
  if steady & running & pure & !(alloc_go & head_done) then
    if lost < 2 then lost := lost + 1; end;
  end;
end;

-- ---------------------------------------------------------------- checks
invariant "unclipped stream allocates and retires every cycle once running"
  steady -> lost = 0;

-- A rewrite may still be held after the notice has let its descriptor
-- retire. Its ring entry must not be allocated again before it is written.
invariant "a held rewrite never meets a newer descriptor"
  (upd_held & (upd_seq + RING - index_of(retire_ptr)) % RING < in_flight())
  -> latest[upd_seq] = upd;

invariant "a buffered write names a descriptor in flight"
  forall b : Bank do
    pend_valid[b]
    -> ((pend_seq[b] + RING - index_of(retire_ptr)) % RING < in_flight()
        & bank_of(pend_seq[b]) = b)
  end;

invariant "prefetch stays between retirement and allocation"
  (request_ptr + POINTERS - retire_ptr) % POINTERS
    = queue_fill + (read_done ? 1 : 0)
  & (request_ptr + POINTERS - retire_ptr) % POINTERS <= in_flight()
  & in_flight() <= RING;

invariant "reserved slots stay free"
  free_slots() >= reserved;

liveness "every descriptor retires"
  steady | (in_flight() = 0 & !fan_valid & req = R_NONE);

-- ---------------------------------------------------------------- coverage
-- each cover below is met trivially in the run it does not concern
cover "allocation write waits in its buffer"
  STEADY | (pend_valid[0] & pend_valid[1]);

cover "read of a held rewrite"
  STEADY | (request_ptr != tail & upd_held & upd_seq = index_of(request_ptr));

cover "read of a buffered allocation"
  STEADY
  | (request_ptr != tail
     & pend_valid[bank_of(index_of(request_ptr))]
     & pend_seq[bank_of(index_of(request_ptr))] = index_of(request_ptr));

cover "rewrite patches a queued descriptor"
  STEADY
  | (told & queue_fill > 0
     & (upd_seq + RING - index_of(retire_ptr)) % RING < queue_fill);

cover "rewrite patches the arriving descriptor"
  STEADY
  | (told & read_done
     & (upd_seq + RING - index_of(retire_ptr)) % RING = queue_fill);

cover "ring full"
  STEADY | in_flight() = RING;

cover "unclipped stream running at full rate"
  !STEADY | (running & pure & latency = 2);

cover "rewrite held behind a full-rate stream"
  !STEADY | (running & upd_held & !pure);
