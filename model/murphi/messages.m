-- Sutlej-HBU message model

const
  SLOTS : 2;
  BINS : 2;
  IDS : 2;
  LANES : 2;
  DEPTH : 2;
  MATERIALS : 3;
  MASKS : 3;
  CHOICES : 4;
  SCHEDULER_ERRORS : 0;

  -- Events in the model, which check.sh overrides for each run
  CORE_RESET : true;
  AGE_CLOSE : true;
  MEMORY_TEST : true;
  CHECK_DRAIN : true;

  -- Rules of the unit. Setting one of these to false selects the earlier rule
  -- that the model showed to fail.
  FREE_NEEDS_ALL_SENT : true;
  CREDITS_ALWAYS_COUNT : true;
  CLOSE_WHEN_SLOTS_FULL : true;
  BIST_HOLDS_SKID : true;
  LANES_JUDGED_AT_TRANSFER : true;

type
  SlotId : scalarset(SLOTS);
  BinId : scalarset(BINS);
  BatchId : scalarset(IDS);
  Lane : 0..LANES-1;
  LaneCount : 0..LANES;
  Material : 0..MATERIALS-1;
  Rank : 0..BINS-1;
  Code : enum { IGNORE, ACCEPT, RESERVED };
  Place : enum { BINNED, SENT, READY };
  BinState : enum { FREE, OPEN, CLOSED };
  TestState : enum { TEST_IDLE, TEST_HOLD, TEST_RUN };
  LaneMask : array [Lane] of boolean;
  LaneSlots : array [Lane] of SlotId;
  LaneCodes : array [Lane] of Code;

  -- Where the ray of a held slot is, as traversal and the scheduler know it
  Ray : record
    place : Place;
    material : Material;
    batch : BatchId;
    generation : boolean;
    lane : Lane;
    decided : boolean;
    verdict : Code;
  end;

  Bin : record
    state : BinState;
    material : Material;
    count : LaneCount;
    head : SlotId;
    rank : Rank;
  end;

  Batch : record
    in_flight : boolean;
    generation : boolean;
    count : LaneCount;
    all_sent : boolean;
    outstanding : LaneMask;
  end;

  -- The scheduler's record of one batch ID
  Job : record
    active : boolean;
    generation : boolean;
    count : LaneCount;
    received : LaneMask;
    answered : LaneMask;
    slots : LaneSlots;
  end;

var
  -- intake
  skid_valid : boolean;
  skid_material : Material;
  link_pending : boolean;
  link_slot : SlotId;
  link_next : SlotId;
  held : array [SlotId] of boolean;
  rays : array [SlotId] of Ray;
  links : array [SlotId] of SlotId;

  -- binning
  bins : array [BinId] of Bin;

  -- dispatch
  credits : 0..DEPTH;
  sending : boolean;
  send_batch : BatchId;
  send_material : Material;
  send_lane : LaneCount;
  send_pointer : SlotId;
  row_valid : boolean;
  row_batch : BatchId;
  row_slots : LaneSlots;
  batches : array [BatchId] of Batch;
  lane_map : array [BatchId] of LaneSlots;

  -- return and resume
  ready : array [SlotId] of boolean;
  codes : array [SlotId] of Code;
  verdict_valid : boolean;
  verdict_batch : BatchId;
  verdict_generation : boolean;
  verdict_mask : LaneMask;
  verdict_codes : LaneCodes;
  verdict_sent : LaneMask;

  -- shader scheduler
  buffer_used : 0..DEPTH;
  jobs : array [BatchId] of Job;
  errors_left : 0..SCHEDULER_ERRORS;

  -- memory test
  test : TestState;
  test_clear : boolean;

-- Shared procedures

function holds_lane(id : BatchId; g : boolean; l : Lane) : boolean;
begin
  return jobs[id].active & jobs[id].generation = g
         & jobs[id].received[l] & !jobs[id].answered[l];
end;

function bit(value : 0..255; position : Lane) : boolean;
var rest : 0..255;
var i : 0..LANES;
begin
  rest := value;
  i := position;
  while i > 0 do
    rest := rest / 2;
    i := i - 1;
  end;
  return rest % 2 = 1;
end;

function returned_code(code : Code) : Code;
begin
  if code = RESERVED then
    return IGNORE;
  end;
  return code;
end;

function open_bins() : 0..BINS;
var n : 0..BINS;
begin
  n := 0;
  for b : BinId do
    if bins[b].state = OPEN then
      n := n + 1;
    end;
  end;
  return n;
end;

function any_closed() : boolean;
begin
  return exists b : BinId do bins[b].state = CLOSED endexists;
end;

function any_in_flight() : boolean;
begin
  return exists b : BatchId do batches[b].in_flight endexists;
end;

function any_held() : boolean;
begin
  return exists s : SlotId do held[s] endexists;
end;

function all_held() : boolean;
begin
  return forall s : SlotId do held[s] endforall;
end;

function any_ready() : boolean;
begin
  return exists s : SlotId do ready[s] endexists;
end;

function dispatch_awake() : boolean;
begin
  return sending | any_closed();
end;

function drained() : boolean;
begin
  return !skid_valid & !any_held();
end;

-- Close an open bin and keep the age order of the others
procedure close_bin(b : BinId);
begin
  assert bins[b].state = OPEN "closing a bin that is not open";
  for other : BinId do
    if bins[other].state = OPEN & bins[other].rank > bins[b].rank then
      bins[other].rank := bins[other].rank - 1;
    end;
  end;
  bins[b].state := CLOSED;
  undefine bins[b].rank;
end;

procedure close_oldest();
begin
  for b : BinId do
    if bins[b].state = OPEN & bins[b].rank = 0 then
      close_bin(b);
      return;
    end;
  end;
  error "no open bin to close";
end;

-- Reset the core domain with traversal and the scheduler
procedure reset_all();
begin
  skid_valid := false;
  undefine skid_material;
  link_pending := false;
  undefine link_slot;
  undefine link_next;
  for s : SlotId do
    held[s] := false;
    undefine rays[s];
    undefine links[s];
    ready[s] := false;
    undefine codes[s];
  end;

  for b : BinId do
    undefine bins[b];
    bins[b].state := FREE;
  end;

  credits := 0;
  sending := false;
  undefine send_batch;
  undefine send_material;
  undefine send_lane;
  undefine send_pointer;
  row_valid := false;
  undefine row_batch;
  undefine row_slots;
  for b : BatchId do
    undefine batches[b];
    batches[b].in_flight := false;
    batches[b].generation := false;
    undefine lane_map[b];
    undefine jobs[b];
    jobs[b].active := false;
    jobs[b].generation := false;
  end;

  verdict_valid := false;
  undefine verdict_batch;
  undefine verdict_generation;
  undefine verdict_mask;
  undefine verdict_codes;

  -- The scheduler grants its whole buffer after the reset
  buffer_used := DEPTH;

  test := TEST_IDLE;
  undefine test_clear;
end;

startstate "reset"
  reset_all();
  errors_left := SCHEDULER_ERRORS;
end;

-- Traversal

ruleset m : Material do
  rule "traversal offers a ray"
    !skid_valid & test != TEST_RUN
  ==>
  begin
    skid_valid := true;
    skid_material := m;
  end;
end;

-- Intake I1: slot, bin lookup and update

function intake_may_move() : boolean;
begin
  if test = TEST_RUN then
    return false;
  end;
  if test = TEST_HOLD & BIST_HOLDS_SKID then
    return false;
  end;
  return skid_valid & !link_pending;
end;

ruleset s : SlotId do
  rule "intake appends to an open bin"
    intake_may_move() & !held[s]
    & exists b : BinId do bins[b].state = OPEN & bins[b].material = skid_material endexists
  ==>
  begin
    for b : BinId do
      if bins[b].state = OPEN & bins[b].material = skid_material then
        link_next := bins[b].head;
        bins[b].head := s;
        bins[b].count := bins[b].count + 1;
        if bins[b].count = LANES then
          close_bin(b);
        end;
      end;
    end;

    held[s] := true;
    rays[s].place := BINNED;
    rays[s].material := skid_material;
    link_pending := true;
    link_slot := s;
    skid_valid := false;
    undefine skid_material;
  end;

  ruleset b : BinId do
    rule "intake opens a free bin"
      intake_may_move() & !held[s] & bins[b].state = FREE
      & !exists other : BinId do
           bins[other].state = OPEN & bins[other].material = skid_material
         endexists
    ==>
    begin
      bins[b].rank := open_bins();
      bins[b].state := OPEN;
      bins[b].material := skid_material;
      bins[b].count := 1;
      bins[b].head := s;
      undefine link_next;
      if LANES = 1 then
        close_bin(b);
      end;

      held[s] := true;
      rays[s].place := BINNED;
      rays[s].material := skid_material;
      link_pending := true;
      link_slot := s;
      skid_valid := false;
      undefine skid_material;
    end;
  end;
end;

-- Intake I2: link word of the new slot

rule "intake writes the link word"
  link_pending
==>
begin
  if isundefined(link_next) then
    undefine links[link_slot];
  else
    links[link_slot] := link_next;
  end;
  link_pending := false;
  undefine link_slot;
  undefine link_next;
end;

-- Bin closing

ruleset b : BinId do
  rule "bin reaches its age limit"
    AGE_CLOSE & bins[b].state = OPEN
  ==>
  begin
    close_bin(b);
  end;
end;

rule "candidate misses with no free bin"
  skid_valid & test = TEST_IDLE & !any_closed()
  & !exists b : BinId do bins[b].state = FREE endexists
  & !exists b : BinId do bins[b].state = OPEN & bins[b].material = skid_material endexists
==>
begin
  close_oldest();
end;

rule "every slot held"
  CLOSE_WHEN_SLOTS_FULL & all_held() & !any_closed() & !any_in_flight() & !any_ready()
  & open_bins() > 0
==>
begin
  close_oldest();
end;

-- Dispatch: batch ID and header beat

ruleset bin : BinId; id : BatchId do
  rule "dispatch sends a header"
    bins[bin].state = CLOSED & !batches[id].in_flight & !sending & !row_valid
    & credits > 0 & test != TEST_RUN
  ==>
  begin
    credits := credits - 1;
    batches[id].in_flight := true;
    batches[id].generation := !batches[id].generation;
    batches[id].count := bins[bin].count;
    batches[id].all_sent := false;
    for l : Lane do
      batches[id].outstanding[l] := false;
    end;

    sending := true;
    send_batch := id;
    send_material := bins[bin].material;
    send_lane := 0;
    send_pointer := bins[bin].head;
    row_valid := true;
    row_batch := id;
    undefine row_slots;
    undefine bins[bin];
    bins[bin].state := FREE;

    -- Deliver the header
    if buffer_used = DEPTH then
      error "header beat without a free scheduler buffer entry";
    end;
    buffer_used := buffer_used + 1;
    if jobs[id].active then
      error "header for a batch ID that the scheduler still holds";
    end;
    jobs[id].active := true;
    jobs[id].generation := batches[id].generation;
    jobs[id].count := batches[id].count;
    for l : Lane do
      jobs[id].received[l] := false;
      jobs[id].answered[l] := false;
    end;
  end;
end;

-- Dispatch: lane beats. A walk waits for a pending I2 write of the slot it
-- reads, because in the RTL the link read is on an even cycle after that write.

rule "dispatch sends a lane"
  sending & credits > 0 & test != TEST_RUN
  & !(link_pending & link_slot = send_pointer)
==>
var s : SlotId;
var id : BatchId;
var l : Lane;
begin
  s := send_pointer;
  id := send_batch;
  l := send_lane;
  assert held[s] "walk reaches a free slot";
  assert rays[s].place = BINNED & rays[s].material = send_material "walk reaches a ray that is not in the bin";
  credits := credits - 1;

  batches[id].outstanding[l] := true;
  row_slots[l] := s;
  rays[s].place := SENT;
  rays[s].batch := id;
  rays[s].generation := batches[id].generation;
  rays[s].lane := l;
  rays[s].decided := false;

  if l + 1 = batches[id].count then
    batches[id].all_sent := true;
    sending := false;
    undefine send_batch;
    undefine send_material;
    undefine send_lane;
    undefine send_pointer;
  else
    send_lane := l + 1;
    send_pointer := links[s];
  end;

  -- Deliver the lane beat
  if buffer_used = DEPTH then
    error "lane beat without a free scheduler buffer entry";
  end;
  buffer_used := buffer_used + 1;
  if !jobs[id].active | jobs[id].generation != batches[id].generation | jobs[id].received[l] then
    error "lane beat that the scheduler does not expect";
  end;
  jobs[id].received[l] := true;
  jobs[id].slots[l] := s;
end;

rule "dispatch writes the lane map"
  row_valid & !(sending & send_batch = row_batch) & test != TEST_RUN
==>
begin
  lane_map[row_batch] := row_slots;
  row_valid := false;
  undefine row_batch;
  undefine row_slots;
end;

-- Shader scheduler: credits

rule "scheduler returns a credit"
  buffer_used > 0
==>
begin
  buffer_used := buffer_used - 1;
  if CREDITS_ALWAYS_COUNT | dispatch_awake() then
    if credits = DEPTH then
      error "credit beyond the scheduler's buffer";
    end;
    credits := credits + 1;
  end;
end;

-- Shader scheduler: verdicts. A lane that the scheduler holds and has not
-- answered gets accept or the reserved code. Any other lane named is the
-- scheduler's error (unsent, answered already, old generation, no batch),
-- carries accept and uses up one of SCHEDULER_ERRORS.

ruleset id : BatchId; g : boolean; mask : 1..MASKS; choice : 0..CHOICES - 1 do
  rule "scheduler sends a verdict"
    !verdict_valid
    & forall l : Lane do
        (!bit(mask, l) -> bit(choice, l))
        & ((bit(mask, l) & !holds_lane(id, g, l)) -> bit(choice, l))
      endforall
    & (errors_left > 0
       | forall l : Lane do bit(mask, l) -> holds_lane(id, g, l) endforall)
  ==>
  var s : SlotId;
  var last : boolean;
  begin
    verdict_valid := true;
    verdict_batch := id;
    verdict_generation := g;
    for l : Lane do
      verdict_mask[l] := bit(mask, l);
      if verdict_mask[l] then
        if bit(choice, l) then
          verdict_codes[l] := ACCEPT;
        else
          verdict_codes[l] := RESERVED;
        end;
      else
        undefine verdict_codes[l];
      end;
    end;

    if exists l : Lane do bit(mask, l) & !holds_lane(id, g, l) endexists then
      errors_left := errors_left - 1;
    end;

    -- Record which lanes had left at the transfer
    for l : Lane do
      verdict_sent[l] := batches[id].in_flight
                         & batches[id].generation = g
                         & !(sending & send_batch = id & l >= send_lane);
    end;

    -- Record the decision for lanes the scheduler holds
    for l : Lane do
      if verdict_mask[l] & jobs[id].active & jobs[id].generation = g
         & jobs[id].received[l] & !jobs[id].answered[l] then
        jobs[id].answered[l] := true;
        s := jobs[id].slots[l];
        rays[s].decided := true;
        rays[s].verdict := verdict_codes[l];
      end;
    end;
    if jobs[id].active
       & forall l : Lane do l >= jobs[id].count | jobs[id].answered[l] endforall then
      last := jobs[id].generation;
      undefine jobs[id];
      jobs[id].active := false;
      jobs[id].generation := last;
    end;
  end;
end;

-- Return matching

rule "return matches a verdict"
  verdict_valid & test != TEST_RUN
==>
var id : BatchId;
var s : SlotId;
begin
  id := verdict_batch;
  if batches[id].in_flight & batches[id].generation = verdict_generation then
    for l : Lane do
      if verdict_mask[l] & batches[id].outstanding[l]
         & (verdict_sent[l] | !LANES_JUDGED_AT_TRANSFER) then
        if row_valid & row_batch = id then
          s := row_slots[l];
        else
          s := lane_map[id][l];
        end;
        assert held[s] "verdict reaches a free slot";
        assert rays[s].place = SENT & rays[s].batch = id & rays[s].lane = l
          "verdict retires a ray that is not on its lane";
        assert rays[s].generation = verdict_generation
          "verdict retires a lane of another generation";
        assert rays[s].decided "verdict retires a lane that the scheduler has not decided";

        batches[id].outstanding[l] := false;
        ready[s] := true;
        codes[s] := returned_code(verdict_codes[l]);
        rays[s].place := READY;
        undefine rays[s].batch;
        undefine rays[s].generation;
        undefine rays[s].lane;
      end;
    end;

    if (batches[id].all_sent | !FREE_NEEDS_ALL_SENT)
       & forall l : Lane do !batches[id].outstanding[l] endforall then
      batches[id].in_flight := false;
      undefine batches[id].count;
      undefine batches[id].all_sent;
      undefine batches[id].outstanding;
      undefine lane_map[id];
    end;
  end;

  verdict_valid := false;
  undefine verdict_batch;
  undefine verdict_generation;
  undefine verdict_mask;
  undefine verdict_codes;
  undefine verdict_sent;
end;

-- Resume and slot free

ruleset s : SlotId do
  rule "resume returns a ray"
    ready[s] & test != TEST_RUN
  ==>
  begin
    assert rays[s].place = READY "resumed ray is not waiting for resume";
    assert codes[s] = returned_code(rays[s].verdict) "resumed ray carries another verdict";

    held[s] := false;
    ready[s] := false;
    undefine links[s];
    undefine codes[s];
    undefine rays[s];
  end;
end;

-- Memory test start handshake

rule "memory test start"
  MEMORY_TEST & test = TEST_IDLE
==>
begin
  test := TEST_HOLD;
  if !BIST_HOLDS_SKID then
    test_clear := !any_held() & !any_in_flight() & !link_pending;
  end;
end;

rule "memory test check"
  test = TEST_HOLD
==>
begin
  if BIST_HOLDS_SKID then
    test_clear := !any_held() & !any_in_flight() & !link_pending;
  end;
  if test_clear then
    test := TEST_RUN;
  else
    test := TEST_IDLE;
  end;
  undefine test_clear;
end;

rule "memory test done"
  test = TEST_RUN
==>
begin
  test := TEST_IDLE;
end;

-- Core reset

rule "core reset"
  CORE_RESET & !drained()
==>
begin
  reset_all();
end;

-- Ownership

invariant "a ray in the unit holds exactly one slot"
  forall s : SlotId do
    held[s] = !isundefined(rays[s].place)
  endforall;

invariant "a ray waiting for resume is ready"
  forall s : SlotId do
    held[s] -> ((rays[s].place = READY) = ready[s])
  endforall;

invariant "a sent ray is on an outstanding lane of its batch"
  forall s : SlotId do
    (held[s] & rays[s].place = SENT) ->
      (batches[rays[s].batch].in_flight
       & batches[rays[s].batch].generation = rays[s].generation
       & batches[rays[s].batch].outstanding[rays[s].lane]
       & (row_valid & row_batch = rays[s].batch
            -> row_slots[rays[s].lane] = s)
       & (!(row_valid & row_batch = rays[s].batch)
            -> lane_map[rays[s].batch][rays[s].lane] = s))
  endforall;

-- Batch IDs and order

invariant "a batch ID being sent is in flight"
  sending -> batches[send_batch].in_flight;

invariant "an outstanding lane holds a sent ray"
  forall id : BatchId do
    forall l : Lane do
      (batches[id].in_flight & batches[id].outstanding[l]) ->
        exists s : SlotId do
          held[s] & rays[s].place = SENT & rays[s].batch = id & rays[s].lane = l
        endexists
    endforall
  endforall;

invariant "a batch ID with every lane retired is free"
  forall id : BatchId do
    batches[id].in_flight ->
      ((sending & send_batch = id)
       | exists l : Lane do batches[id].outstanding[l] endexists)
  endforall;

-- Credits

invariant "no credit is lost"
  credits + buffer_used = DEPTH;

-- Memory test

invariant "the memory test runs only in an empty unit"
  test = TEST_RUN ->
    (!any_held() & !any_in_flight() & !link_pending & !sending);

-- Drain

invariant "an empty unit holds nothing"
  drained() ->
    (!any_in_flight() & !link_pending
     & forall b : BinId do bins[b].state = FREE endforall);

-- A core reset drains the unit at once, and the search for a path to an
-- empty unit is slow, so this is checked only without resets.
liveness "the unit can drain"
  drained() | CORE_RESET | !CHECK_DRAIN;
