-- Chunk-state pipeline at two slots, one rule firing per core cycle, checked against the
-- same events applied whole at grant. Leaves out core reset, the 16-bit width of the credit
-- (a chunk is two units) and every field of the slot that the update does not read.

const
  NSLOT: 2;
  QUEUE_DEPTH: 2;
  CHUNK_UNITS: 2;

type
  Slot: 0..NSLOT-1;
  Units: 0..CHUNK_UNITS;
  Gen: 0..1;

  SlotState: enum { Free, FreeUnsent, Filling, Ready, Sent };
  Kind: enum { Alloc, Fill, SentEvent, Discard, AckEvent, WalkAbort };

  Entry: record
    state: SlotState;
    gen: Gen;
    credit: Units;
    read_error: boolean;
  end;

  Event: record
    kind: Kind;
    slot: Slot;
    units: Units;
    bad: boolean;
    gen: Gen;
  end;

  -- check-only result of the event applied whole
  Result: record
    entry: Entry;
    busy: boolean;
  end;

var
  -- regfile, busy vector in flops, read data register
  regfile: array[Slot] of Entry;
  busy: array[Slot] of boolean;
  read_data: Entry;

  -- update stage
  update_valid: boolean;
  update_event: Event;
  update_expected: Result;

  -- bypass from the slot written last
  bypass_valid: boolean;
  bypass_slot: Slot;
  bypass_entry: Entry;

  -- pulses from the put builder wait here for the arbiter
  queue: array[0..QUEUE_DEPTH-1] of Event;
  queue_count: 0..QUEUE_DEPTH;

  -- acknowledgment port register, held until granted
  ack_valid: boolean;
  ack_slot: Slot;
  ack_gen: Gen;

  -- abort walk after a host reset
  draining: boolean;
  walking: boolean;
  walk_slot: Slot;
  host_reset_done: boolean;

  -- environment: reads in flight per slot, ready slots known to the put builder
  bursts_out: array[Slot] of 0..2;
  burst_units: array[Slot] of Units;
  builder_ready: array[Slot] of boolean;

  -- unpipelined reference
  reference: array[Slot] of Entry;
  reference_busy: array[Slot] of boolean;

-- next state, shared by pipeline and reference

function FreeEntry(state: SlotState; gen: Gen): Entry;
var e: Entry;
begin
  e.state := state;
  e.gen := gen;
  e.credit := 0;
  e.read_error := false;
  return e;
end;

function Next(e: Entry; is_busy: boolean; v: Event): Result;
var r: Result;
begin
  r.entry := e;
  r.busy := is_busy;
  switch v.kind
  case Alloc:
    assert !is_busy "alloc of a busy slot";
    r.entry.state := Filling;
    if e.state = Free | e.state = Sent then r.entry.gen := 1 - e.gen; end;
    r.entry.credit := 0;
    r.entry.read_error := false;
    r.busy := true;
  case Fill:
    assert is_busy & e.state = Filling "fill for a slot that is not filling";
    assert e.credit + v.units <= CHUNK_UNITS "fill past the chunk";
    r.entry.credit := e.credit + v.units;
    r.entry.read_error := e.read_error | v.bad;
    if r.entry.credit = CHUNK_UNITS then
      if r.entry.read_error then
        r.entry := FreeEntry(FreeUnsent, e.gen);
        r.busy := false;
      else
        r.entry.state := Ready;
      end;
    end;
  case SentEvent:
    assert is_busy & e.state = Ready "sent for a slot that is not ready";
    r.entry.state := Sent;
  case Discard:
    assert is_busy & e.state = Ready "discard of a slot that is not ready";
    r.entry := FreeEntry(FreeUnsent, e.gen);
    r.busy := false;
  case AckEvent:
    if is_busy & e.state = Sent & e.gen = v.gen then
      r.entry := FreeEntry(Free, e.gen);
      r.busy := false;
    end;
  case WalkAbort:
    if is_busy & e.state = Filling then
      r.entry := FreeEntry(FreeUnsent, e.gen);
      r.busy := false;
    end;
  end;
  return r;
end;

function MakeEvent(kind: Kind; s: Slot): Event;
var v: Event;
begin
  undefine v;
  v.kind := kind;
  v.slot := s;
  return v;
end;

procedure Push(v: Event);
begin
  assert queue_count < QUEUE_DEPTH "put builder event lost";
  queue[queue_count] := v;
  queue_count := queue_count + 1;
end;

startstate
begin
  for s: Slot do
    regfile[s] := FreeEntry(Free, 0);
    reference[s] := FreeEntry(Free, 0);
    busy[s] := false;
    reference_busy[s] := false;
    bursts_out[s] := 0;
    undefine burst_units[s];
    builder_ready[s] := false;
  end;
  undefine read_data;
  update_valid := false;
  undefine update_event;
  undefine update_expected;
  bypass_valid := false;
  undefine bypass_slot;
  undefine bypass_entry;
  undefine queue;
  queue_count := 0;
  ack_valid := false;
  undefine ack_slot;
  undefine ack_gen;
  draining := false;
  walking := false;
  undefine walk_slot;
  host_reset_done := false;
end;

-- One rule firing is one core clock edge. The parameters are this cycle's inputs: a burst
-- end (fill_slot, NSLOT for none), a put end or discard (builder_slot), a new acknowledgment
-- at the port, a host reset (host 1) or the aligner going quiet after it (host 2), and
-- whether a new chunk is read in two bursts.
ruleset fill_slot: 0..NSLOT; bad: boolean;
        builder_slot: 0..NSLOT; discard: boolean;
        new_ack: boolean; new_ack_slot: Slot; new_ack_gen: Gen;
        host: 0..2; split: boolean do
  rule "cycle"
    (fill_slot = NSLOT | bursts_out[fill_slot] > 0)
    & (fill_slot != NSLOT | !bad)
    & (builder_slot = NSLOT | builder_ready[builder_slot])
    & (builder_slot != NSLOT | !discard)
    & (!new_ack | !ack_valid)
    & (new_ack | (new_ack_slot = 0 & new_ack_gen = 0))
    & (host != 1 | !host_reset_done)
    & (host != 2 | draining)
    & (!split | (!draining & !walking & exists s: Slot do !busy[s] end))
  ==>
  var old: array[Slot] of Entry;
      old_busy: array[Slot] of boolean;
      operand: Entry;
      computed: Result;
      grant: Event;
      granted: boolean;
      expected: Result;
      alloc_slot: 0..NSLOT;
  begin
    old := regfile;
    old_busy := busy;

    -- update and write
    if update_valid then
      if bypass_valid & bypass_slot = update_event.slot then
        operand := bypass_entry;
      else
        operand := read_data;
      end;
      computed := Next(operand, busy[update_event.slot] & update_event.kind != Alloc, update_event);
      assert computed.entry = update_expected.entry & computed.busy = update_expected.busy
        "pipeline result differs from the reference";
      regfile[update_event.slot] := computed.entry;
      if !computed.busy then busy[update_event.slot] := false; end;
      bypass_valid := true;
      bypass_slot := update_event.slot;
      bypass_entry := computed.entry;
      if update_event.kind = Fill & computed.entry.state = Ready then
        builder_ready[update_event.slot] := true;
      end;
    end;

    -- put builder pulses
    if fill_slot != NSLOT then
      grant := MakeEvent(Fill, fill_slot);
      grant.units := burst_units[fill_slot];
      grant.bad := bad;
      Push(grant);
      bursts_out[fill_slot] := bursts_out[fill_slot] - 1;
      if bursts_out[fill_slot] = 0 then undefine burst_units[fill_slot]; end;
    end;
    if builder_slot != NSLOT then
      if discard then
        Push(MakeEvent(Discard, builder_slot));
      else
        Push(MakeEvent(SentEvent, builder_slot));
      end;
      builder_ready[builder_slot] := false;
    end;

    -- acknowledgment port
    if new_ack then
      ack_valid := true;
      ack_slot := new_ack_slot;
      ack_gen := new_ack_gen;
    end;

    -- Arbiter: put builder queue, abort walk, acknowledgment, alloc. Queued burst ends go
    -- ahead of the walk, so that no fill reaches a slot after the walk has freed it.
    granted := true;
    alloc_slot := NSLOT;
    if queue_count > 0 then
      grant := queue[0];
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < QUEUE_DEPTH then queue[i] := queue[i + 1]; end;
      end;
      undefine queue[QUEUE_DEPTH - 1];
      queue_count := queue_count - 1;
    elsif walking then
      grant := MakeEvent(WalkAbort, walk_slot);
      if walk_slot = NSLOT - 1 then
        walking := false;
        undefine walk_slot;
      else
        walk_slot := walk_slot + 1;
      end;
    elsif ack_valid then
      grant := MakeEvent(AckEvent, ack_slot);
      grant.gen := ack_gen;
      ack_valid := false;
      undefine ack_slot;
      undefine ack_gen;
    elsif !draining & (exists s: Slot do !old_busy[s] end) then
      alloc_slot := 0;
      while old_busy[alloc_slot] do alloc_slot := alloc_slot + 1; end;
      grant := MakeEvent(Alloc, alloc_slot);
    else
      granted := false;
    end;

    -- regfile read, reference
    if granted then
      read_data := old[grant.slot];
      update_valid := true;
      update_event := grant;
      expected := Next(reference[grant.slot], reference_busy[grant.slot], grant);
      reference[grant.slot] := expected.entry;
      reference_busy[grant.slot] := expected.busy;
      update_expected := expected;
      -- Busy is set at grant, not at the write, because the arbiter would otherwise
      -- give the same slot to an alloc in the next cycle.
      if grant.kind = Alloc then
        busy[grant.slot] := true;
        if split then
          bursts_out[grant.slot] := 2;
          burst_units[grant.slot] := 1;
        else
          bursts_out[grant.slot] := 1;
          burst_units[grant.slot] := 2;
        end;
      end;
    else
      update_valid := false;
      undefine update_event;
      undefine update_expected;
      undefine read_data;
    end;

    -- host reset, then the walk once the aligner is quiet
    if host = 1 then
      draining := true;
      host_reset_done := true;
    elsif host = 2 then
      for s: Slot do
        bursts_out[s] := 0;
        undefine burst_units[s];
      end;
      draining := false;
      walking := true;
      walk_slot := 0;
    end;
  end;
end;

-- equivalence with the reference

invariant "regfile equals reference"
  forall s: Slot do
    (update_valid & update_event.slot = s) | (regfile[s] = reference[s] & busy[s] = reference_busy[s])
  end;

-- progress

liveness "put builder queue drains" queue_count = 0;
liveness "acknowledgment taken" !ack_valid;
liveness "abort walk ends" !walking;
