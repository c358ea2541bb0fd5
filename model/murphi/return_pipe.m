-- Sutlej-HBU return pipeline model

const
  IDS : 2;
  LANES : 2;
  MASKS : 3;
  SKID : 2;
  EPOCHS : 4;
  SCHEDULER_ERRORS : 1;

  -- Rules of the unit. Setting one of these to false selects the earlier rule
  -- that the model showed to fail.
  FREE_NEEDS_ALL_SENT : true;
  ROW_REGISTER_UNTIL_WRITTEN : true;
  WRITE_WINS_TIE : true;
  OUTSTANDING_READ_AT_R3 : true;

type
  BatchId : 0..IDS-1;
  Lane : 0..LANES-1;
  LaneCount : 0..LANES;
  Epoch : 0..EPOCHS-1;
  SkidCount : 0..SKID;
  SkidIndex : 0..SKID-1;
  LaneMask : array [Lane] of boolean;

  -- One verdict in the pipeline. The row is named by the epoch of the batch
  -- that wrote it, which stands for its 32 slot numbers.
  Verdict : record
    valid : boolean;
    batch : BatchId;
    generation : boolean;
    mask : LaneMask;
    sent : LaneMask;
    row : Epoch;
    seen : LaneMask;
    decided : LaneMask;
  end;

  Batch : record
    in_flight : boolean;
    generation : boolean;
    count : LaneCount;
    all_sent : boolean;
    outstanding : LaneMask;
    epoch : Epoch;
  end;

  -- The scheduler's record of one batch ID
  Job : record
    active : boolean;
    generation : boolean;
    count : LaneCount;
    received : LaneMask;
    answered : LaneMask;
  end;

var
  -- dispatch
  sending : boolean;
  send_batch : BatchId;
  send_lane : LaneCount;
  row_valid : boolean;
  row_batch : BatchId;
  row_epoch : Epoch;
  batches : array [BatchId] of Batch;

  -- lane map, by the epoch of the batch whose row it holds
  lane_map : array [BatchId] of Epoch;

  -- return pipeline
  skid : array [SkidIndex] of Verdict;
  skid_count : SkidCount;
  r2 : Verdict;
  r3 : Verdict;

  -- shader scheduler
  jobs : array [BatchId] of Job;
  errors_left : 0..SCHEDULER_ERRORS;

-- Shared procedures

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

function holds_lane(id : BatchId; g : boolean; l : Lane) : boolean;
begin
  return jobs[id].active & jobs[id].generation = g
         & jobs[id].received[l] & !jobs[id].answered[l];
end;

function pipe_empty() : boolean;
begin
  return skid_count = 0 & !r2.valid & !r3.valid;
end;

function idle_verdict() : Verdict;
var v : Verdict;
begin
  undefine v;
  v.valid := false;
  return v;
end;

startstate "reset"
begin
  sending := false;
  undefine send_batch;
  undefine send_lane;
  row_valid := false;
  undefine row_batch;
  undefine row_epoch;
  for id : BatchId do
    undefine batches[id];
    batches[id].in_flight := false;
    batches[id].generation := false;
    batches[id].epoch := 0;
    undefine lane_map[id];
    undefine jobs[id];
    jobs[id].active := false;
  end;
  for i : SkidIndex do
    skid[i] := idle_verdict();
  end;
  skid_count := 0;
  r2 := idle_verdict();
  r3 := idle_verdict();
  errors_left := SCHEDULER_ERRORS;
end;

-- One clock cycle. The ruleset chooses what dispatch and the scheduler do in
-- it: dispatch action 0 idle, 1 header on batch ID id with lane count count,
-- 2 next lane beat. A verdict offer names batch vid, generation vg and lanes
-- vmask, or none when offer is false.

ruleset action : 0..2; id : BatchId; count : 1..LANES;
        offer : boolean; vid : BatchId; vg : boolean; vmask : 1..MASKS do
  rule "clock"
    -- one encoding per choice
    (action != 1 -> (id = 0 & count = 1))
    & (!offer -> (vid = 0 & !vg & vmask = 1))

    -- dispatch choice is possible
    & (action = 1 -> (!sending & !row_valid & !batches[id].in_flight))
    & (action = 2 -> sending)

    -- the scheduler names lanes it holds, or makes its one error
    & (offer -> (errors_left > 0
                 | forall l : Lane do bit(vmask, l) -> holds_lane(vid, vg, l) endforall))
  ==>
  var n_batches : array [BatchId] of Batch;
  var n_jobs : array [BatchId] of Job;
  var n_skid : array [SkidIndex] of Verdict;
  var n_count : SkidCount;
  var n_r2 : Verdict;
  var n_r3 : Verdict;
  var n_lane_map : array [BatchId] of Epoch;
  var n_row_valid : boolean;
  var write : boolean;
  var r1_go : boolean;
  var head : Verdict;
  var l : Lane;
  var done : boolean;
  var last : boolean;
  begin
    n_batches := batches;
    n_jobs := jobs;
    n_skid := skid;
    n_count := skid_count;
    n_lane_map := lane_map;
    n_row_valid := row_valid;

    -- R3: check and update the outstanding lanes, fan out, free the batch ID
    if r3.valid then
      if batches[r3.batch].in_flight & batches[r3.batch].generation = r3.generation then
        for k : Lane do
          if r3.mask[k] & r3.sent[k] & r3.seen[k]
             & (batches[r3.batch].outstanding[k] | !OUTSTANDING_READ_AT_R3) then
            assert r3.row = batches[r3.batch].epoch "verdict fans out a row of another batch";
            assert r3.decided[k] "verdict retires a lane that the scheduler has not decided";
            assert batches[r3.batch].outstanding[k] "verdict retires a lane twice";
            n_batches[r3.batch].outstanding[k] := false;
          end;
        end;
        if (n_batches[r3.batch].all_sent | !FREE_NEEDS_ALL_SENT)
           & forall k : Lane do !n_batches[r3.batch].outstanding[k] endforall then
          n_batches[r3.batch].in_flight := false;
          undefine n_batches[r3.batch].count;
          undefine n_batches[r3.batch].all_sent;
          undefine n_batches[r3.batch].outstanding;
        end;
      end;
    end;

    -- R2 to R3
    n_r3 := r2;
    if r2.valid then
      for k : Lane do
        if OUTSTANDING_READ_AT_R3 then
          n_r3.seen[k] := true;
        else
          n_r3.seen[k] := !batches[r2.batch].in_flight | batches[r2.batch].outstanding[k];
        end;
      end;
    end;

    -- lane map write, which wins a tie with an R1 read
    write := row_valid & !sending;
    head := skid[0];
    r1_go := skid_count > 0;
    if write & r1_go & !(ROW_REGISTER_UNTIL_WRITTEN & row_batch = head.batch) then
      if WRITE_WINS_TIE then
        r1_go := false;
      else
        write := false;
      end;
    end;
    if write then
      n_lane_map[row_batch] := row_epoch;
      n_row_valid := false;
    end;

    -- R1: row register or lane map read
    n_r2 := idle_verdict();
    if r1_go then
      n_r2 := head;
      if row_valid & row_batch = head.batch
         & (ROW_REGISTER_UNTIL_WRITTEN | sending) then
        n_r2.row := row_epoch;
      elsif isundefined(lane_map[head.batch]) then
        -- A row never written reads as one that matches no batch
        n_r2.row := (batches[head.batch].epoch + 1) % EPOCHS;
      else
        n_r2.row := lane_map[head.batch];
      end;
      for i : SkidIndex do
        if i + 1 < SKID then
          n_skid[i] := skid[i + 1];
        else
          n_skid[i] := idle_verdict();
        end;
      end;
      n_count := n_count - 1;
    end;

    -- R0: take the offered verdict and note which lanes had left
    if offer then
      if skid_count < SKID then
        if exists k : Lane do bit(vmask, k) & !holds_lane(vid, vg, k) endexists then
          errors_left := errors_left - 1;
        end;
        n_skid[n_count].valid := true;
        n_skid[n_count].batch := vid;
        n_skid[n_count].generation := vg;
        for k : Lane do
          n_skid[n_count].mask[k] := bit(vmask, k);
          n_skid[n_count].sent[k] := batches[vid].in_flight
                                     & batches[vid].generation = vg
                                     & !(sending & send_batch = vid & k >= send_lane);
          n_skid[n_count].decided[k] := bit(vmask, k) & holds_lane(vid, vg, k);
          if n_skid[n_count].decided[k] then
            n_jobs[vid].answered[k] := true;
          end;
        end;
        n_count := n_count + 1;
        if n_jobs[vid].active
           & forall k : Lane do k >= n_jobs[vid].count | n_jobs[vid].answered[k] endforall then
          undefine n_jobs[vid];
          n_jobs[vid].active := false;
          n_jobs[vid].generation := vg;
        end;
      end;
    end;

    -- dispatch: header with a new generation, or the next lane beat
    if action = 1 then
      n_batches[id].in_flight := true;
      n_batches[id].generation := !batches[id].generation;
      n_batches[id].count := count;
      n_batches[id].all_sent := false;
      n_batches[id].epoch := (batches[id].epoch + 1) % EPOCHS;
      for k : Lane do
        n_batches[id].outstanding[k] := false;
      end;
      sending := true;
      send_batch := id;
      send_lane := 0;
      n_row_valid := true;
      row_batch := id;
      row_epoch := n_batches[id].epoch;

      assert !n_jobs[id].active "header for a batch ID that the scheduler still holds";
      n_jobs[id].active := true;
      n_jobs[id].generation := n_batches[id].generation;
      n_jobs[id].count := count;
      for k : Lane do
        n_jobs[id].received[k] := false;
        n_jobs[id].answered[k] := false;
      end;
    elsif action = 2 then
      l := send_lane;
      n_batches[send_batch].outstanding[l] := true;
      assert n_jobs[send_batch].active & !n_jobs[send_batch].received[l]
        "lane beat that the scheduler does not expect";
      n_jobs[send_batch].received[l] := true;
      if l + 1 = batches[send_batch].count then
        n_batches[send_batch].all_sent := true;
        sending := false;
        undefine send_batch;
        undefine send_lane;
      else
        send_lane := l + 1;
      end;
    end;

    -- clock edge
    batches := n_batches;
    jobs := n_jobs;
    skid := n_skid;
    skid_count := n_count;
    r2 := n_r2;
    r3 := n_r3;
    lane_map := n_lane_map;
    row_valid := n_row_valid;
    if !row_valid then
      undefine row_batch;
      undefine row_epoch;
    end;
  end;
end;

-- Batch IDs

invariant "a batch ID being sent is in flight"
  sending -> batches[send_batch].in_flight;

invariant "a batch ID with every lane sent and retired is free"
  forall id : BatchId do
    batches[id].in_flight ->
      ((sending & send_batch = id)
       | exists l : Lane do batches[id].outstanding[l] endexists)
  endforall;

liveness "every batch can retire"
  pipe_empty() & !sending & forall id : BatchId do !batches[id].in_flight endforall;
