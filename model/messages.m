-- =============================================================================
-- messages.m: reassembly protocol, credit loops and BIST restart
-- =============================================================================

const
  LANES:         2;
  LINES:         6;
  MODULUS:       4;
  LINES_MAX:     2;
  FREE_DEPTH:    2;
  CREDIT_LIMIT:  2;
  STAGING_DEPTH: 3;
  QUEUE_DEPTH:   4;
  CQ_WINDOW:     1;

  -- records a beat can add, records staging drains per cycle
  RECORDS_PER_BEAT: 2;
  DRAIN:            1;

  -- Cells lost in a row to length errors, with no fragment of the context
  -- delivered between them. Two reproduce the joined-packet trace.
  LOST_CELLS_MAX: 1;

  -- True restores the plan before C3: after BIST the engine returns a full
  -- set of free-line credits, whatever the manager still holds.
  FULL_CREDIT_RESTART: false;

  -- Slack term of the staging rule (2 at full size, RECORDS_PER_BEAT - DRAIN
  -- here). Set to 0, with STAGING_DEPTH 2, to reproduce the staging overflow.
  STAGING_SLACK: 1;

type
  lane_t:     0..LANES-1;
  line_t:     scalarset(LINES);
  sequence_t: 0..MODULUS-1;
  count_t:    0..LINES_MAX;
  free_t:     0..FREE_DEPTH;
  slot_t:     0..FREE_DEPTH-1;

  owner_t: enum { Pool, Push, Fifo, Next, Packet, Discarded };

  mode_t: enum { Sweep, Run, Bist };

  software_t: enum { Idle, Halted, Testing, Refilled };

  fragment_t: record
    present:   boolean;
    first:     boolean;
    last:      boolean;
    sequence:  sequence_t;
    crc_bad:   boolean;
    lost:      boolean;
  end;

  beat_t: array[lane_t] of fragment_t;

  context_t: record
    valid:          boolean;
    open:           boolean;
    expected:       sequence_t;
    crc_error:      boolean;
    length_error:   boolean;
    sequence_error: boolean;
    count:          count_t;
    head:           line_t;
    next:           line_t;
    joined:         boolean;
  end;

  fifo_t: record
    count: free_t;
    entry: array[slot_t] of line_t;
  end;

var
  -- ownership
  owner:          array[line_t] of owner_t;
  owner_lane:     array[line_t] of lane_t;

  -- fabric
  fabric_credits: 0..CREDIT_LIMIT;
  beat_wire:      boolean;
  wire_beat:      beat_t;
  fabric_open:    boolean;
  fabric_seq:     sequence_t;
  lost_run:       0..LOST_CELLS_MAX + 1;

  -- engine
  mode:           mode_t;
  enable:         boolean;
  outstanding:    0..CREDIT_LIMIT;
  stale_credits:  0..CREDIT_LIMIT;
  stage_w:        0..RECORDS_PER_BEAT;
  stage_w_valid:  boolean;
  staging:        0..STAGING_DEPTH;
  queue:          0..QUEUE_DEPTH;
  cq_credits:     0..CQ_WINDOW;
  context:        context_t;
  lost_unseen:    boolean;
  fifo:           array[lane_t] of fifo_t;
  fl_outstanding: array[lane_t] of free_t;

  -- buffer manager
  manager_credits: array[lane_t] of free_t;
  push_wire:       array[lane_t] of fifo_t;

  software:       software_t;

-- =============================================================================
-- Common functions
-- =============================================================================

function CountOwned(kind: owner_t): 0..LINES;
var n: 0..LINES;
begin
  n := 0;
  for l: line_t do
    if owner[l] = kind then
      n := n + 1;
    endif;
  end;
  return n;
end;

procedure Append(var f: fifo_t; l: line_t);
begin
  if f.count = FREE_DEPTH then
    error "free-line FIFO overflow";
  endif;
  f.entry[f.count] := l;
  f.count := f.count + 1;
end;

procedure PopFront(var f: fifo_t; var l: line_t);
begin
  assert f.count > 0 "pop from an empty FIFO";
  l := f.entry[0];
  for i: slot_t do
    if i + 1 < f.count then
      f.entry[i] := f.entry[i + 1];
    endif;
  end;
  f.count := f.count - 1;
  undefine f.entry[f.count];
end;

procedure ClearFifo(var f: fifo_t);
begin
  undefine f;
  f.count := 0;
end;

function Reserved(): 0..CREDIT_LIMIT + 1;
var n: 0..CREDIT_LIMIT + 1;
begin
  n := outstanding;
  if stage_w_valid then
    n := n + 1;
  endif;
  return n;
end;

function Quiet(): boolean;
begin
  return !stage_w_valid & !beat_wire & staging = 0 & queue = 0;
end;

-- =============================================================================
-- Context update
-- =============================================================================

procedure WriteLine(lane: lane_t);
var fresh: line_t;
begin
  if context.count = LINES_MAX then
    -- saturated: no line, pointer stays in the FIFO
    context.length_error := true;
  else
    if fifo[lane].count = 0 then
      error "piece without a fresh pointer";
    endif;
    PopFront(fifo[lane], fresh);
    assert owner[fresh] = Fifo & owner_lane[fresh] = lane "fresh pointer not in its FIFO";
    assert owner[context.next] = Next "line written is not the next pointer";
    owner[context.next] := Packet;
    undefine owner_lane[context.next];
    owner[fresh] := Next;
    undefine owner_lane[fresh];
    context.next := fresh;
    context.count := context.count + 1;
  endif;
end;

procedure Post(truncated: boolean; var records: 0..RECORDS_PER_BEAT);
var flagged: boolean;
begin
  assert records < RECORDS_PER_BEAT "second record for one piece";
  flagged := truncated | context.crc_error | context.length_error | context.sequence_error;
  if !flagged then
    assert !context.joined "packet with lost or joined fragments posted unflagged";
  endif;
  assert owner[context.head] = Packet "record head not a line of the packet";
  assert context.count = CountOwned(Packet) "record count differs from lines written";

  -- the consumer frees the lines once it has the record
  for l: line_t do
    if owner[l] = Packet then
      owner[l] := Pool;
    endif;
  end;
  records := records + 1;
  context.open := false;
  context.count := 0;
  undefine context.head;
  context.crc_error := false;
  context.length_error := false;
  context.sequence_error := false;
  context.joined := false;
end;

procedure Open(lane: lane_t);
begin
  context.open := true;
  context.head := context.next;
  context.count := 0;
  context.crc_error := false;
  context.length_error := false;
  context.sequence_error := false;
  context.joined := false;
  WriteLine(lane);
end;

procedure Piece(lane: lane_t; f: fragment_t; var records: 0..RECORDS_PER_BEAT);
var before: 0..RECORDS_PER_BEAT;
begin
  before := records;
  if f.first then
    if context.open then
      Post(true, records);
      if !f.last then
        Open(lane);
      endif;
    else
      Open(lane);
      if f.crc_bad then
        context.crc_error := true;
      endif;
      if f.last then
        Post(false, records);
      endif;
    endif;
    context.expected := (f.sequence + 1) % MODULUS;
  elsif context.open then
    if f.sequence != context.expected then
      assert lost_unseen "sequence error without a lost fragment";
      context.sequence_error := true;
    endif;
    if lost_unseen then
      context.joined := true;
    endif;
    context.expected := (f.sequence + 1) % MODULUS;
    WriteLine(lane);
    if f.crc_bad then
      context.crc_error := true;
    endif;
    if f.last then
      Post(false, records);
    endif;
  endif;
  assert records <= before + 1 "more than one record for a piece";
  lost_unseen := false;
end;

-- The manager answers a credit in the next cycle while its pool has a line,
-- and holds its credits while software has it halted.
procedure ManagerCycle();
var found: boolean;
begin
  for l: lane_t do
    if manager_credits[l] > 0 & software != Halted & software != Testing then
      found := false;
      for p: line_t do
        if !found & owner[p] = Pool then
          found := true;
          owner[p] := Push;
          owner_lane[p] := l;
          Append(push_wire[l], p);
          manager_credits[l] := manager_credits[l] - 1;
        endif;
      end;
    endif;
  end;
end;

-- =============================================================================
-- Engine cycle
-- =============================================================================

function FabricCreditAllowed(): boolean;
var r: 0..CREDIT_LIMIT + 1;
begin
  r := Reserved();
  if !enable | mode != Run | outstanding = CREDIT_LIMIT then
    return false;
  endif;
  for l: lane_t do
    if fifo[l].count < r + 1 then
      return false;
    endif;
  end;
  return staging + (RECORDS_PER_BEAT - DRAIN) * (r + 1) + STAGING_SLACK <= STAGING_DEPTH
       & queue + staging + RECORDS_PER_BEAT * (r + 1) <= QUEUE_DEPTH;
end;

rule "engine cycle"
  true
==>
var
  records: 0..RECORDS_PER_BEAT;
  drained: 0..DRAIN;
  fresh:   line_t;
  grant:   boolean;
begin
  grant := FabricCreditAllowed();

  -- staging drains the older entries, then takes the beat in W
  drained := 0;
  if staging > 0 & queue < QUEUE_DEPTH then
    drained := DRAIN;
  endif;
  staging := staging - drained;
  queue := queue + drained;
  if stage_w_valid then
    if staging + stage_w > STAGING_DEPTH then
      error "completion staging overflow";
    endif;
    staging := staging + stage_w;
  endif;
  stage_w_valid := false;
  stage_w := 0;

  -- beat port, then context update of the accepted beat
  if beat_wire then
    if outstanding = 0 then
      error "beat without a fabric credit";
    endif;
    outstanding := outstanding - 1;

    -- A beat on a credit granted before BIST can arrive after the march,
    -- when the FIFOs that backed its credit are gone, so the engine discards
    -- as many beats as it had credits out at BIST start.
    if mode != Run | stale_credits > 0 then
      if stale_credits > 0 then
        stale_credits := stale_credits - 1;
      endif;
      for l: lane_t do
        if wire_beat[l].present then
          lost_unseen := true;
        endif;
      end;
    else
      records := 0;
      for l: lane_t do
        if wire_beat[l].present then
          if wire_beat[l].lost then
            lost_unseen := true;
          else
            Piece(l, wire_beat[l], records);
          endif;
        endif;
      end;
      stage_w := records;
      stage_w_valid := true;
    endif;
    beat_wire := false;
    undefine wire_beat;
  endif;

  -- completion port
  if queue > 0 & cq_credits > 0 then
    queue := queue - 1;
    cq_credits := cq_credits - 1;
  endif;

  -- free-line pushes, one per lane and cycle
  for l: lane_t do
    if push_wire[l].count > 0 then
      PopFront(push_wire[l], fresh);
      if fl_outstanding[l] = 0 then
        error "push without a free-line credit";
      endif;
      fl_outstanding[l] := fl_outstanding[l] - 1;
      if mode = Bist then
        owner[fresh] := Discarded;
        undefine owner_lane[fresh];
      else
        Append(fifo[l], fresh);
        owner[fresh] := Fifo;
        owner_lane[fresh] := l;
      endif;
    endif;
  end;

  -- free-line credits
  for l: lane_t do
    if mode != Bist & fifo[l].count + fl_outstanding[l] < FREE_DEPTH then
      fl_outstanding[l] := fl_outstanding[l] + 1;
      manager_credits[l] := manager_credits[l] + 1;
    endif;
  end;

  -- fabric credit
  if grant then
    outstanding := outstanding + 1;
    fabric_credits := fabric_credits + 1;
  endif;

  -- initialization sweep, one context through lane 0
  if mode = Sweep & fifo[0].count > 0 then
    PopFront(fifo[0], fresh);
    owner[fresh] := Next;
    undefine owner_lane[fresh];
    context.valid := true;
    context.open := false;
    context.expected := 0;
    context.crc_error := false;
    context.length_error := false;
    context.sequence_error := false;
    context.joined := false;
    context.count := 0;
    undefine context.head;
    context.next := fresh;
    mode := Run;
  endif;

  ManagerCycle();
end;

-- =============================================================================
-- Fabric
-- =============================================================================

-- lane choice k + 1: bit 0 last, bit 1 CRC bad, bit 2 length error; lane 1
-- may be absent (0)
ruleset a: 1..8; b: 0..8 do
  rule "fabric sends beat"
    fabric_credits > 0 & !beat_wire & (b = 0 | (a - 1) / 4 = 0 | (b - 1) / 4 = 0)
  ==>
  var
    beat:  beat_t;
    k:     0..7;
    lost:  boolean;
    run:   0..LOST_CELLS_MAX + 1;
    legal: boolean;
    seq:   sequence_t;
    open:  boolean;
  begin
    undefine beat;
    lost := false;
    run := lost_run;
    legal := true;
    seq := fabric_seq;
    open := fabric_open;
    for l: lane_t do
      beat[l].present := false;
      if l = 0 | b > 0 then
        if l = 0 then
          k := a - 1;
        else
          k := b - 1;
        endif;
        beat[l].present := true;
        beat[l].first := !open;
        beat[l].last := k % 2 = 1;
        beat[l].crc_bad := (k / 2) % 2 = 1;
        beat[l].sequence := seq;

        -- a length error discards the rest of the cell
        if !lost & (k / 4) % 2 = 1 then
          lost := true;
          if run <= LOST_CELLS_MAX then
            run := run + 1;
          endif;
          if run > LOST_CELLS_MAX then
            legal := false;
          endif;
        elsif !lost then
          run := 0;
        endif;
        beat[l].lost := lost;

        seq := (seq + 1) % MODULUS;
        open := !beat[l].last;
      endif;
    end;

    if legal then
      fabric_seq := seq;
      fabric_open := open;
      lost_run := run;
      beat_wire := true;
      wire_beat := beat;
      fabric_credits := fabric_credits - 1;
    endif;
  end;
end;

-- =============================================================================
-- Completion consumer
-- =============================================================================

-- records are taken as they arrive, so a credit follows each one
rule "consumer grants"
  cq_credits < CQ_WINDOW
==>
begin
  cq_credits := cq_credits + 1;
end;

-- =============================================================================
-- Register software: enable and BIST
-- =============================================================================

rule "enable"
  !enable & mode = Run & software = Idle
==>
begin
  enable := true;
end;

rule "disable"
  enable
==>
begin
  enable := false;
end;

-- The manager stops pushing before BIST, keeping the credits it holds.
rule "halt manager"
  software = Idle & !enable & mode = Run
==>
begin
  software := Halted;
end;

rule "start BIST"
  software = Halted & !enable & mode = Run & Quiet()
==>
begin
  software := Testing;
  mode := Bist;
  stale_credits := outstanding;

  -- March data overwrites the FIFOs and the context
  for p: line_t do
    if owner[p] = Fifo | owner[p] = Next | owner[p] = Packet then
      owner[p] := Discarded;
      undefine owner_lane[p];
    endif;
  end;
  for l: lane_t do
    ClearFifo(fifo[l]);
  end;
  undefine context;
  context.valid := false;
end;

-- BIST lasts far longer than any push in flight.
rule "BIST done"
  mode = Bist & push_wire[0].count = 0 & push_wire[1].count = 0
==>
begin
  mode := Sweep;
  if FULL_CREDIT_RESTART then
    for l: lane_t do
      fl_outstanding[l] := 0;
    end;
  endif;
end;

rule "manager pool init"
  software = Testing & mode != Bist
==>
begin
  for p: line_t do
    if owner[p] = Discarded then
      owner[p] := Pool;
    endif;
  end;
  software := Idle;
end;

-- =============================================================================
-- Reset
-- =============================================================================

startstate
begin
  undefine owner_lane;
  for p: line_t do
    owner[p] := Pool;
  end;

  fabric_credits := 0;
  beat_wire := false;
  undefine wire_beat;
  fabric_open := false;
  fabric_seq := 0;
  lost_run := 0;

  mode := Sweep;
  enable := false;
  outstanding := 0;
  stale_credits := 0;
  stage_w := 0;
  stage_w_valid := false;
  staging := 0;
  queue := 0;
  cq_credits := 0;
  undefine context;
  context.valid := false;
  lost_unseen := false;
  for l: lane_t do
    ClearFifo(fifo[l]);
    fl_outstanding[l] := 0;
    manager_credits[l] := 0;
    ClearFifo(push_wire[l]);
  end;

  software := Idle;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "free-line credits within the FIFO depth"
  forall l: lane_t do
    fifo[l].count + fl_outstanding[l] <= FREE_DEPTH
    & fl_outstanding[l] = manager_credits[l] + push_wire[l].count
  end;

invariant "fabric credits within the limit"
  outstanding = fabric_credits + (beat_wire ? 1 : 0)
  & outstanding <= CREDIT_LIMIT
  & stale_credits <= outstanding;

invariant "FIFO lines owned by their FIFO"
  forall p: line_t do
    (owner[p] = Fifo ->
       exists i: slot_t do i < fifo[owner_lane[p]].count & fifo[owner_lane[p]].entry[i] = p end)
    & (owner[p] = Push ->
       exists i: slot_t do i < push_wire[owner_lane[p]].count & push_wire[owner_lane[p]].entry[i] = p end)
  end;

invariant "one next pointer per context"
  context.valid -> (owner[context.next] = Next & CountOwned(Next) = 1);

invariant "packet lines only in an open packet"
  (context.valid & context.open) -> CountOwned(Packet) = context.count;

invariant "no packet lines in a closed context"
  !(context.valid & context.open) -> (CountOwned(Packet) = 0 | mode = Bist | software = Testing);

invariant "discarded lines only around BIST"
  CountOwned(Discarded) > 0 -> software = Testing;

liveness "fabric gets credit"
  fabric_credits > 0;

liveness "free-line FIFOs refill"
  mode = Run & fifo[0].count = FREE_DEPTH & fifo[1].count = FREE_DEPTH;

liveness "completions drain"
  queue = 0 & staging = 0;
