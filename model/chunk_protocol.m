-- Transmit chunk protocol at two chunk slots, two staging chunks and two messages of two chunks,
-- with the peer's receive messages of the same numbers.
-- Leaves out: the acknowledgment error bit (it frees a slot like a good acknowledgment), more
-- than HOST_RESETS host resets, CORE_RESETS core resets and PEER_RESETS resets of the peer, and
-- any choice of slot or staging chunk other than the lowest free one. The peer holds at most
-- ACK_DEPTH undelivered acknowledgments per slot and a further send waits; with three, a stale
-- duplicate kept across a core reset frees a live chunk. A put reaches the peer's receive side
-- in the step that sends it, which keeps the stream's order.

const
  NSLOT: 2;
  NSTAGE: 2;
  NMSG: 2;
  NCHUNK: 2;
  ACK_DEPTH: 2;
  HOST_RESETS: 2;
  CORE_RESETS: 1;
  PEER_RESETS: 1;

type
  Slot: 0..NSLOT-1;
  Stage: 0..NSTAGE-1;
  Msg: 0..NMSG-1;
  Chunk: 0..NCHUNK-1;
  ChunkCount: 0..NCHUNK;
  Half: 0..1;
  Gen: 0..1;

  SlotState: enum { Free, FreeUnsent, Filling, Ready, Sent };
  Link: enum { Up, Draining, Walking };
  Notice: enum { NoNotice, NoticeWaiting, NoticeWalking };

  -- current is a check-only bit, cleared when the slot's allocation ends
  Burst: record
    current: boolean;
    first: Half;
    last: Half;
  end;

  Ack: record
    gen: Gen;
    current: boolean;
  end;

var
  -- busy in flops, the rest in the regfile
  slots: array[Slot] of record
    busy: boolean;
    state: SlotState;
    gen: Gen;
    msg: Msg;
    chunk: Chunk;
    stage: Stage;
    remaining: 0..2;
    read_error: boolean;
  end;

  stages: array[Stage] of record
    busy: boolean;
    data: array[Half] of boolean;
  end;

  msgs: array[Msg] of record
    active: boolean;
    allocated: ChunkCount;
    retired: ChunkCount;
    sent: ChunkCount;
    aborted: boolean;
    host_error: boolean;
    abort_owed: boolean;
  end;

  -- the peer's receive message of the same number; received counts its chunks so far
  receives: array[Msg] of record
    posted: boolean;
    received: ChunkCount;
  end;

  -- read bursts in flight per ARID, returned in order
  reads: array[Slot] of record
    count: 0..2;
    entry: array[0..1] of Burst;
  end;

  -- put builder tables, filled from alloc pulses
  builder_stage: array[Slot] of Stage;
  builder_order: array[Msg] of record
    count: ChunkCount;
    entry: array[Chunk] of Slot;
  end;

  -- peer acknowledgments per slot, delivered in put order
  acks: array[Slot] of record
    count: 0..ACK_DEPTH;
    entry: array[0..ACK_DEPTH-1] of Ack;
  end;

  link: Link;
  walk_slot: Slot;
  host_resets_left: 0..HOST_RESETS;
  core_resets_left: 0..CORE_RESETS;
  peer_resets_left: 0..PEER_RESETS;

  -- our reset notice put, owed from every core reset until it is sent
  notice_put_owed: boolean;

  -- the peer's reset notice on the acknowledgment stream and the walk that serves it
  notice: Notice;
  notice_slot: Slot;

-- functions

function FreeStages(): 0..NSTAGE;
var n: 0..NSTAGE;
begin
  n := 0;
  for c: Stage do
    if !stages[c].busy then n := n + 1; end;
  end;
  return n;
end;

function Unsent(s: Slot): boolean;
begin
  return slots[s].busy & (slots[s].state = Filling | slots[s].state = Ready);
end;

function HoldsStage(m: Msg): boolean;
begin
  return exists s: Slot do Unsent(s) & slots[s].msg = m end;
end;

function LiveChunks(m: Msg; unsent_only: boolean): ChunkCount;
var n: ChunkCount;
begin
  n := 0;
  for s: Slot do
    if slots[s].busy & slots[s].msg = m & (!unsent_only | slots[s].state != Sent) then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure ReleaseStage(c: Stage);
begin
  assert stages[c].busy "staging chunk released twice";
  stages[c].busy := false;
  undefine stages[c].data;
end;

procedure ClearSlot(s: Slot; state: SlotState);
begin
  slots[s].busy := false;
  slots[s].state := state;
  undefine slots[s].msg;
  undefine slots[s].chunk;
  undefine slots[s].stage;
  undefine slots[s].remaining;
  undefine slots[s].read_error;
  for i: 0..1 do
    if i < reads[s].count then reads[s].entry[i].current := false; end;
  end;
  for i: 0..ACK_DEPTH-1 do
    if i < acks[s].count then acks[s].entry[i].current := false; end;
  end;
end;

procedure DropFromOrder(m: Msg; s: Slot);
var j: ChunkCount;
begin
  j := 0;
  for i: Chunk do
    if i < builder_order[m].count & builder_order[m].entry[i] != s then
      builder_order[m].entry[j] := builder_order[m].entry[i];
      j := j + 1;
    end;
  end;
  assert j + 1 = builder_order[m].count "slot missing from the put order";
  builder_order[m].count := j;
  for i: Chunk do
    if i >= j then undefine builder_order[m].entry[i]; end;
  end;
end;

procedure Retire(m: Msg);
begin
  assert msgs[m].active "chunk retired for an idle message";
  assert msgs[m].retired < msgs[m].allocated "more chunks retired than allocated";
  msgs[m].retired := msgs[m].retired + 1;
end;

procedure Abort(s: Slot);
var m: Msg;
begin
  assert slots[s].busy & slots[s].state = Filling "abort of a slot that is not filling";
  assert reads[s].count = 0 "abort with a read burst of the slot still in flight";
  m := slots[s].msg;
  ReleaseStage(slots[s].stage);
  DropFromOrder(m, s);
  ClearSlot(s, FreeUnsent);
  if !msgs[m].aborted then
    msgs[m].abort_owed := true;
  end;
  msgs[m].aborted := true;
  msgs[m].host_error := true;
  Retire(m);
end;

procedure PopAck(s: Slot);
begin
  for i: 0..ACK_DEPTH-2 do
    acks[s].entry[i] := acks[s].entry[i + 1];
  end;
  undefine acks[s].entry[ACK_DEPTH - 1];
  acks[s].count := acks[s].count - 1;
end;

procedure IdleMessage(m: Msg);
begin
  undefine msgs[m];
  msgs[m].active := false;
end;

procedure EndReceive(m: Msg);
begin
  receives[m].posted := false;
  undefine receives[m].received;
end;

function PutsWait(): boolean;
begin
  return notice_put_owed | exists m: Msg do msgs[m].active & msgs[m].abort_owed end;
end;

startstate
begin
  for s: Slot do
    reads[s].count := 0;
    undefine reads[s].entry;
    acks[s].count := 0;
    undefine acks[s].entry;
    ClearSlot(s, Free);
    slots[s].gen := 0;
    undefine builder_stage[s];
  end;
  for c: Stage do
    stages[c].busy := false;
    undefine stages[c].data;
  end;
  for m: Msg do
    IdleMessage(m);
    builder_order[m].count := 0;
    undefine builder_order[m].entry;
    EndReceive(m);
  end;
  link := Up;
  undefine walk_slot;
  host_resets_left := HOST_RESETS;
  core_resets_left := CORE_RESETS;
  peer_resets_left := PEER_RESETS;
  notice_put_owed := true;
  notice := NoNotice;
  undefine notice_slot;
end;

-- doorbell

ruleset m: Msg do
  rule "doorbell"
    !msgs[m].active
  ==>
  begin
    msgs[m].active := true;
    msgs[m].allocated := 0;
    msgs[m].retired := 0;
    msgs[m].sent := 0;
    msgs[m].aborted := false;
    msgs[m].host_error := false;
    msgs[m].abort_owed := false;
  end;
end;

-- A receive message is posted only while no transmit message of its number is in progress,
-- as a rendezvous handshake between the two hosts does. Without this rule the peer can post
-- again after its own reset and take the rest of an old message as a new one.
ruleset m: Msg do
  rule "receive doorbell"
    !receives[m].posted & !msgs[m].active
  ==>
  begin
    receives[m].posted := true;
    receives[m].received := 0;
  end;
end;

-- alloc

-- The last free staging chunk goes only to a message that already holds one. Otherwise
-- each message can park its first chunk, waiting for a second that never gets a chunk.
ruleset m: Msg; bursts: 1..2 do
  rule "alloc"
    link = Up
    & msgs[m].active & !msgs[m].aborted & msgs[m].allocated < NCHUNK
    & (exists s: Slot do !slots[s].busy end)
    & FreeStages() > 0
    & (FreeStages() > 1 | HoldsStage(m))
  ==>
  var s: Slot;
      c: Stage;
      k: Chunk;
  begin
    s := 0;
    while slots[s].busy do s := s + 1; end;
    c := 0;
    while stages[c].busy do c := c + 1; end;
    k := msgs[m].allocated;

    -- The generation flips only if the slot's previous chunk was put, so that a new put
    -- never carries the generation of the last put that the peer may still acknowledge.
    if slots[s].state = Free | slots[s].state = Sent then
      slots[s].gen := 1 - slots[s].gen;
    end;

    slots[s].busy := true;
    slots[s].state := Filling;
    slots[s].msg := m;
    slots[s].chunk := k;
    slots[s].stage := c;
    slots[s].remaining := bursts;
    slots[s].read_error := false;
    stages[c].busy := true;
    undefine stages[c].data;
    msgs[m].allocated := k + 1;

    assert reads[s].count = 0 "read issued for a slot with a burst in flight";
    reads[s].count := bursts;
    for i: 0..1 do
      if i < bursts then
        reads[s].entry[i].current := true;
        if bursts = 1 then
          reads[s].entry[i].first := 0;
          reads[s].entry[i].last := 1;
        else
          reads[s].entry[i].first := i;
          reads[s].entry[i].last := i;
        end;
      end;
    end;

    builder_stage[s] := c;
    builder_order[m].entry[builder_order[m].count] := s;
    builder_order[m].count := builder_order[m].count + 1;
  end;
end;

-- fill

ruleset s: Slot; bad: boolean do
  rule "fill"
    reads[s].count > 0 & link != Walking
  ==>
  var c: Stage;
      b: Burst;
  begin
    b := reads[s].entry[0];
    reads[s].entry[0] := reads[s].entry[1];
    undefine reads[s].entry[1];
    reads[s].count := reads[s].count - 1;

    c := builder_stage[s];
    for h: Half do
      if h >= b.first & h <= b.last then stages[c].data[h] := b.current; end;
    end;

    assert slots[s].busy & slots[s].state = Filling "fill for a slot that is not filling";
    assert slots[s].remaining > 0 "more bursts than the chunk needs";
    slots[s].remaining := slots[s].remaining - 1;
    slots[s].read_error := slots[s].read_error | bad;

    -- A read error aborts the slot only after its last burst, because a burst still in
    -- flight would land in a staging chunk that may already belong to another slot.
    if slots[s].remaining = 0 then
      if slots[s].read_error then
        Abort(s);
      else
        slots[s].state := Ready;
      end;
    end;
  end;
end;

-- put builder

ruleset m: Msg do
  rule "send"
    builder_order[m].count > 0
    & slots[builder_order[m].entry[0]].state = Ready
    & !msgs[m].aborted
    & (slots[builder_order[m].entry[0]].chunk = NCHUNK - 1
       | (builder_order[m].count > 1 & slots[builder_order[m].entry[1]].state = Ready))
    & acks[builder_order[m].entry[0]].count < ACK_DEPTH
    & !PutsWait()
  ==>
  var s: Slot;
      c: Stage;
  begin
    s := builder_order[m].entry[0];
    c := builder_stage[s];
    assert slots[s].busy & c = slots[s].stage "put from a staging chunk the slot does not own";
    assert slots[s].chunk = msgs[m].sent "put out of chunk order";
    for h: Half do
      assert !isundefined(stages[c].data[h]) & stages[c].data[h]
        "put carries data that its own reads did not land";
    end;
    msgs[m].sent := msgs[m].sent + 1;

    -- the peer takes the put; one for a message it has not posted is dropped with an error
    if receives[m].posted then
      assert receives[m].received = slots[s].chunk "receive put out of chunk order";
      receives[m].received := receives[m].received + 1;
      if receives[m].received = NCHUNK then
        EndReceive(m);
      end;
    end;

    acks[s].entry[acks[s].count].gen := slots[s].gen;
    acks[s].entry[acks[s].count].current := true;
    acks[s].count := acks[s].count + 1;

    ReleaseStage(c);
    slots[s].state := Sent;
    undefine slots[s].stage;
    undefine slots[s].remaining;
    undefine slots[s].read_error;
    DropFromOrder(m, s);
  end;
end;

ruleset s: Slot do
  rule "discard"
    slots[s].busy & slots[s].state = Ready & msgs[slots[s].msg].aborted
  ==>
  var m: Msg;
  begin
    m := slots[s].msg;
    ReleaseStage(slots[s].stage);
    DropFromOrder(m, s);
    ClearSlot(s, FreeUnsent);
    Retire(m);
  end;
end;

-- peer acknowledgment, possibly repeated, stale or late

ruleset s: Slot; repeat: boolean do
  rule "ack"
    acks[s].count > 0 & notice = NoNotice
  ==>
  var a: Ack;
      m: Msg;
  begin
    a := acks[s].entry[0];
    if !repeat then PopAck(s); end;

    if slots[s].busy & slots[s].state = Sent & slots[s].gen = a.gen then
      assert a.current "stale acknowledgment freed a live chunk";
      m := slots[s].msg;
      ClearSlot(s, Free);
      Retire(m);
    end;
  end;
end;

-- completion

ruleset m: Msg do
  rule "complete"
    msgs[m].active
    & msgs[m].retired = msgs[m].allocated
    & (msgs[m].aborted | msgs[m].allocated = NCHUNK)
    & !msgs[m].abort_owed
  ==>
  begin
    assert builder_order[m].count = 0 "completion with chunks still queued for the put builder";
    assert msgs[m].host_error | msgs[m].sent = NCHUNK "good completion without every put";
    IdleMessage(m);
  end;
end;

-- header-only puts

-- An abort put goes ahead of every other put and ends the peer's receive message.
ruleset m: Msg do
  rule "abort put"
    msgs[m].active & msgs[m].abort_owed & !notice_put_owed
  ==>
  begin
    msgs[m].abort_owed := false;
    if receives[m].posted then
      EndReceive(m);
    end;
  end;
end;

-- The first put after a core reset is the reset notice. The peer ends every receive message
-- that has taken a put, and leaves those that have taken none to be fed from chunk 0.
rule "reset notice put"
  notice_put_owed
==>
begin
  notice_put_owed := false;
  for m: Msg do
    if receives[m].posted then
      if receives[m].received > 0 then
        EndReceive(m);
      end;
    end;
  end;
end;

-- the peer's core reset and our walk of the sent slots

rule "peer reset"
  peer_resets_left > 0 & notice = NoNotice
==>
begin
  peer_resets_left := peer_resets_left - 1;
  for s: Slot do
    acks[s].count := 0;
    undefine acks[s].entry;
  end;
  for m: Msg do
    EndReceive(m);
  end;
  notice := NoticeWaiting;
end;

rule "notice reaches the chunk-state engine"
  notice = NoticeWaiting
==>
begin
  notice := NoticeWalking;
  notice_slot := 0;
end;

rule "notice walk"
  notice = NoticeWalking
==>
var m: Msg;
begin
  if slots[notice_slot].busy & slots[notice_slot].state = Sent then
    m := slots[notice_slot].msg;
    ClearSlot(notice_slot, Free);
    Retire(m);
  end;
  if notice_slot = NSLOT - 1 then
    notice := NoNotice;
    undefine notice_slot;
  else
    notice_slot := notice_slot + 1;
  end;
end;

-- host reset and abort walk

rule "host reset"
  link = Up & host_resets_left > 0
==>
begin
  host_resets_left := host_resets_left - 1;
  link := Draining;
end;

-- Bursts already inside the core domain may still land while the link drains, so
-- the walk starts only once the aligner is quiet and the rest are gone.
rule "aligner quiet"
  link = Draining
==>
begin
  for s: Slot do
    reads[s].count := 0;
    undefine reads[s].entry;
  end;
  link := Walking;
  walk_slot := 0;
end;

rule "abort walk"
  link = Walking
==>
begin
  if slots[walk_slot].busy & slots[walk_slot].state = Filling then
    Abort(walk_slot);
  end;
  if walk_slot = NSLOT - 1 then
    link := Up;
    undefine walk_slot;
  else
    walk_slot := walk_slot + 1;
  end;
end;

-- core reset

rule "core reset"
  core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  for s: Slot do
    reads[s].count := 0;
    undefine reads[s].entry;
    ClearSlot(s, slots[s].state);
  end;
  for c: Stage do
    stages[c].busy := false;
    undefine stages[c].data;
  end;
  for m: Msg do
    IdleMessage(m);
    builder_order[m].count := 0;
    undefine builder_order[m].entry;
  end;
  link := Up;
  undefine walk_slot;
  notice_put_owed := true;
  notice := NoNotice;
  undefine notice_slot;
end;

-- ownership

invariant "staging chunk owned by at most one slot"
  forall s1: Slot do forall s2: Slot do
    (s1 != s2 & Unsent(s1) & Unsent(s2)) -> slots[s1].stage != slots[s2].stage
  end end;

invariant "busy staging chunk has its slot"
  forall c: Stage do
    stages[c].busy = exists s: Slot do Unsent(s) & slots[s].stage = c end
  end;

invariant "busy slot is live"
  forall s: Slot do
    slots[s].busy -> (slots[s].state = Filling | slots[s].state = Ready | slots[s].state = Sent)
  end;

invariant "slot belongs to an active message"
  forall s: Slot do
    slots[s].busy -> msgs[slots[s].msg].active
  end;

invariant "chunk accounting"
  forall m: Msg do
    msgs[m].active ->
      (msgs[m].retired + LiveChunks(m, false) = msgs[m].allocated
       & builder_order[m].count = LiveChunks(m, true))
  end;

-- progress

ruleset m: Msg do
  liveness "every message can complete" !msgs[m].active;
end;

ruleset m: Msg do
  liveness "every receive message can end" !receives[m].posted;
end;
