-- ----------------------------------------------------------------
-- txs_msgflow.m  slice message flow from doorbell to packet
-- ----------------------------------------------------------------

const
  NUM_QP:          2;
  NUM_LINES:       2;
  MAX_SEG_LINES:   2;
  MSG_SEGMENTS:    2;
  INDEX_MOD:       2;
  PSN_MOD:         4;
  MAX_POSTED:      1;
  INTAKE_DEPTH:    4;
  DESC_DEPTH:      1;
  SKID_DEPTH:      2;
  NUM_RESETS:      1;

  -- Fault switches, all true in the committed model
  QUIET_TIME:      true;
  DISCARD_RULE:    true;
  CREDIT_RESET:    true;

type
  Qp:              0..NUM_QP-1;
  Line:            0..NUM_LINES-1;
  LineCount:       0..NUM_LINES;
  SegLines:        1..MAX_SEG_LINES;
  Beat:            0..MAX_SEG_LINES-1;
  Index:           0..INDEX_MOD-1;
  Psn:             0..PSN_MOD-1;
  Segment:         0..MSG_SEGMENTS-1;
  Credit:          0..INTAKE_DEPTH;
  DescCount:       0..DESC_DEPTH;
  SkidCount:       0..SKID_DEPTH;
  ResetCount:      0..NUM_RESETS;

  Descriptor: record
    qp:            Qp;
    psn:           Psn;
    lines:         SegLines;
  end;

  Payload: record
    qp:            Qp;
    psn:           Psn;
    beat:          Beat;
    stale:         boolean;
  end;

  StagingLine: record
    waiting:       boolean;
    readable:      boolean;
    data:          Payload;
  end;

  Doorbell: record
    qp:            Qp;
    index:         Index;
  end;

  RequestState:    enum { REQ_NONE, REQ_QUEUED, REQ_RETURNING };

  Request: record
    state:         RequestState;
    segment:       Descriptor;
    next_beat:     Beat;
  end;

var
  -- host and spine
  host_pi:         array [Qp] of Index;
  restore:         array [Qp] of boolean;
  db_credits:      Credit;
  credit_pulses:   Credit;
  resets_left:     ResetCount;

  -- doorbell intake queue
  intake:          array [0..INTAKE_DEPTH-1] of Doorbell;
  intake_count:    Credit;

  -- queue-pair flops and context RAM
  pi:              array [Qp] of Index;
  active:          array [Qp] of boolean;
  configured:      array [Qp] of boolean;
  ci:              array [Qp] of Index;
  segment:         array [Qp] of Segment;
  psn:             array [Qp] of Psn;
  rr_pointer:      Qp;

  -- fetch
  desc_queue:      array [0..DESC_DEPTH-1] of Descriptor;
  desc_count:      DescCount;
  quiet:           boolean;
  skid_count:      SkidCount;

  -- staging ring and builder
  lines:           array [Line] of StagingLine;
  alloc_pointer:   Line;
  free_pointer:    Line;
  lines_used:      LineCount;
  segment_at:      array [Line] of Descriptor;

  -- host read requests by tag, live and from before a reset
  requests:        array [Line] of Request;
  stale_requests:  array [Line] of Request;

  -- egress observer
  expected_psn:    array [Qp] of Psn;

-- ----------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------

function pending(q: Qp): Index;
begin
  return (pi[q] + INDEX_MOD - ci[q]) % INDEX_MOD;
end;

function eligible(q: Qp): boolean;
begin
  return active[q] & configured[q];
end;

function next_eligible(): Qp;
var candidate: Qp;
begin
  for offset: Qp do
    candidate := (rr_pointer + offset) % NUM_QP;
    if eligible(candidate) then
      return candidate;
    endif;
  endfor;
  error "no eligible queue pair";
end;

function in_flight(q: Qp): boolean;
begin
  return (exists i: 0..DESC_DEPTH-1 do i < desc_count & desc_queue[i].qp = q endexists)
       | (exists l: Line do !isundefined(segment_at[l].qp) & segment_at[l].qp = q endexists);
end;

function work_left(q: Qp): boolean;
begin
  return configured[q] & (host_pi[q] != ci[q] | segment[q] != 0 | in_flight(q));
end;

procedure clear_line(l: Line);
begin
  lines[l].waiting := false;
  lines[l].readable := false;
  undefine lines[l].data;
end;

procedure deliver_beat(l: Line; data: Payload);
begin
  if lines[l].waiting then
    lines[l].waiting := false;
    lines[l].readable := true;
    lines[l].data := data;
  elsif DISCARD_RULE then
    -- Only a beat issued before the last core reset may miss a waiting line.
    assert data.stale "beat of a live request found its line not waiting";
  else
    lines[l].readable := true;
    lines[l].data := data;
  endif;
end;

procedure return_beat(var request: Request; tag: Line; stale: boolean);
var data: Payload;
begin
  data.qp := request.segment.qp;
  data.psn := request.segment.psn;
  data.beat := request.next_beat;
  data.stale := stale;
  deliver_beat((tag + request.next_beat) % NUM_LINES, data);

  if request.next_beat = request.segment.lines - 1 then
    undefine request;
    request.state := REQ_NONE;
  else
    request.next_beat := request.next_beat + 1;
  endif;
end;

-- ----------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------

startstate "power on"
begin
  for q: Qp do
    host_pi[q] := 0;
    restore[q] := false;
    pi[q] := 0;
    active[q] := false;
    configured[q] := false;
    ci[q] := 0;
    segment[q] := 0;
    psn[q] := 0;
    expected_psn[q] := 0;
  endfor;
  db_credits := INTAKE_DEPTH;
  credit_pulses := 0;
  resets_left := NUM_RESETS;
  undefine intake;
  intake_count := 0;
  rr_pointer := 0;
  undefine desc_queue;
  desc_count := 0;
  quiet := false;
  skid_count := 0;
  for l: Line do
    clear_line(l);
    undefine segment_at[l];
    undefine requests[l];
    requests[l].state := REQ_NONE;
    undefine stale_requests[l];
    stale_requests[l].state := REQ_NONE;
  endfor;
  alloc_pointer := 0;
  free_pointer := 0;
  lines_used := 0;
end;

-- ----------------------------------------------------------------
-- Host software
-- ----------------------------------------------------------------

ruleset q: Qp; post: boolean do
  rule "ring doorbell"
    db_credits > 0
    & (post -> (host_pi[q] + INDEX_MOD - ci[q]) % INDEX_MOD < MAX_POSTED)
    & (!post -> restore[q])
  ==>
  begin
    if post then
      host_pi[q] := (host_pi[q] + 1) % INDEX_MOD;
    endif;
    restore[q] := false;
    if intake_count = INTAKE_DEPTH then
      error "doorbell sent into a full intake queue";
    endif;
    intake[intake_count].qp := q;
    intake[intake_count].index := host_pi[q];
    intake_count := intake_count + 1;
    db_credits := db_credits - 1;
  end;
end;

ruleset q: Qp do
  rule "commit queue pair"
    !configured[q]
  ==>
  begin
    configured[q] := true;
    expected_psn[q] := psn[q];
  end;
end;

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  -- spine credit counter
  db_credits := INTAKE_DEPTH;
  if CREDIT_RESET then
    credit_pulses := 0;
  endif;

  -- slice flops, queues and ring
  for q: Qp do
    pi[q] := 0;
    active[q] := false;
    configured[q] := false;
    restore[q] := true;
  endfor;
  undefine intake;
  intake_count := 0;
  rr_pointer := 0;
  undefine desc_queue;
  desc_count := 0;
  skid_count := 0;
  quiet := QUIET_TIME;
  for l: Line do
    clear_line(l);
    undefine segment_at[l];
  endfor;
  alloc_pointer := 0;
  free_pointer := 0;
  lines_used := 0;

  -- host keeps returning beats of requests it has accepted
  for l: Line do
    if requests[l].state = REQ_RETURNING then
      assert stale_requests[l].state = REQ_NONE "stale request table overflow";
      stale_requests[l] := requests[l];
    endif;
    undefine requests[l];
    requests[l].state := REQ_NONE;
  endfor;
end;

-- The quiet time must exceed the longest host completion latency, so it
-- may end only once every request from before the reset has returned.
rule "quiet time ends"
  quiet & forall l: Line do stale_requests[l].state = REQ_NONE endforall
==>
begin
  quiet := false;
end;

-- ----------------------------------------------------------------
-- Doorbell intake and credits
-- ----------------------------------------------------------------

rule "doorbell taken"
  intake_count > 0
==>
var q: Qp;
begin
  q := intake[0].qp;
  pi[q] := intake[0].index;
  active[q] := true;

  for i: 0..INTAKE_DEPTH-2 do
    intake[i] := intake[i + 1];
  endfor;
  undefine intake[INTAKE_DEPTH - 1];
  intake_count := intake_count - 1;
  credit_pulses := credit_pulses + 1;
end;

rule "credit returned"
  credit_pulses > 0
==>
begin
  credit_pulses := credit_pulses - 1;
  if db_credits = INTAKE_DEPTH then
    error "doorbell credit returned beyond the queue depth";
  endif;
  db_credits := db_credits + 1;
end;

-- ----------------------------------------------------------------
-- Scheduler pick
-- ----------------------------------------------------------------

ruleset seg_lines: SegLines do
  rule "pick"
    desc_count < DESC_DEPTH & exists q: Qp do eligible(q) endexists
  ==>
  var q: Qp;
  begin
    q := next_eligible();
    rr_pointer := (q + 1) % NUM_QP;

    if pending(q) = 0 then
      active[q] := false;
    else
      desc_queue[desc_count].qp := q;
      desc_queue[desc_count].psn := psn[q];
      desc_queue[desc_count].lines := seg_lines;
      desc_count := desc_count + 1;

      psn[q] := (psn[q] + 1) % PSN_MOD;
      if segment[q] = MSG_SEGMENTS - 1 then
        segment[q] := 0;
        ci[q] := (ci[q] + 1) % INDEX_MOD;
        if ci[q] = pi[q] then
          active[q] := false;
        endif;
      else
        segment[q] := segment[q] + 1;
      endif;
    endif;
  end;
end;

-- ----------------------------------------------------------------
-- Fetch: line allocation and read request
-- ----------------------------------------------------------------

rule "fetch segment"
  desc_count > 0 & !quiet & skid_count < SKID_DEPTH
  & lines_used + desc_queue[0].lines <= NUM_LINES
==>
var first: Line;
    l: Line;
begin
  first := alloc_pointer;
  for i: Beat do
    if i < desc_queue[0].lines then
      l := (first + i) % NUM_LINES;
      assert !lines[l].waiting "allocated line already waiting";
      lines[l].waiting := true;
    endif;
  endfor;
  alloc_pointer := (first + desc_queue[0].lines) % NUM_LINES;
  lines_used := lines_used + desc_queue[0].lines;
  segment_at[first] := desc_queue[0];

  assert requests[first].state = REQ_NONE "tag reused while its request is live";
  requests[first].state := REQ_QUEUED;
  requests[first].segment := desc_queue[0];
  requests[first].next_beat := 0;
  skid_count := skid_count + 1;

  for i: 0..DESC_DEPTH-1 do
    if i < DESC_DEPTH - 1 then
      desc_queue[i] := desc_queue[i + 1];
    endif;
  endfor;
  undefine desc_queue[DESC_DEPTH - 1];
  desc_count := desc_count - 1;
end;

-- ----------------------------------------------------------------
-- Host memory
-- ----------------------------------------------------------------

ruleset tag: Line do
  rule "host accepts request"
    requests[tag].state = REQ_QUEUED
  ==>
  begin
    requests[tag].state := REQ_RETURNING;
    skid_count := skid_count - 1;
  end;

  rule "completion beat"
    requests[tag].state = REQ_RETURNING
  ==>
  begin
    return_beat(requests[tag], tag, false);
  end;

  rule "completion beat from before reset"
    stale_requests[tag].state = REQ_RETURNING
  ==>
  begin
    return_beat(stale_requests[tag], tag, true);
  end;
end;

-- ----------------------------------------------------------------
-- Builder and egress
-- ----------------------------------------------------------------

rule "packet out"
  !isundefined(segment_at[free_pointer].qp)
  & forall i: Beat do
      i < segment_at[free_pointer].lines -> lines[(free_pointer + i) % NUM_LINES].readable
    endforall
==>
var packet: Descriptor;
    l: Line;
begin
  packet := segment_at[free_pointer];

  for i: Beat do
    if i < packet.lines then
      l := (free_pointer + i) % NUM_LINES;
      assert lines[l].data.qp = packet.qp
           & lines[l].data.psn = packet.psn
           & lines[l].data.beat = i
           & !lines[l].data.stale
        "packet carries a line of another request";
      clear_line(l);
    endif;
  endfor;

  assert packet.psn = expected_psn[packet.qp] "PSN out of order";
  expected_psn[packet.qp] := (packet.psn + 1) % PSN_MOD;

  undefine segment_at[free_pointer];
  free_pointer := (free_pointer + packet.lines) % NUM_LINES;
  lines_used := lines_used - packet.lines;
end;

-- ----------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------

invariant "intake credits conserved"
  db_credits + credit_pulses + intake_count = INTAKE_DEPTH;

invariant "ring occupancy"
  lines_used = (alloc_pointer + NUM_LINES - free_pointer) % NUM_LINES
  | (lines_used = NUM_LINES & alloc_pointer = free_pointer);

-- A reset may empty the queues at any time, so progress is asked for only
-- once the reset has been used.
liveness "configured work drains"
  resets_left > 0 | forall q: Qp do !work_left(q) endforall;
