-- ----------------------------------------------------------------
-- txs_sched_pipe.m  scheduler frame pipeline, cycle by cycle
-- ----------------------------------------------------------------

const
  NUM_QP:            2;
  INDEX_MOD:         3;
  PSN_MOD:           3;
  MSG_SEGMENTS:      1;
  MAX_POSTED:        2;
  CREDIT_UNLIMITED:  2;
  FULL_QP:           0;
  TOKEN_MAX:         2;
  RATE_UNLIMITED:    2;
  COST:              2;
  TICK_MOD:          3;
  SWEEP_PERIOD:      1;
  MAINTENANCE_OPS:   2;

  -- Fault switches, all true in the committed model
  FORWARDING:        true;
  DOORBELL_WINS:     true;
  RECHECK_PAUSED:    true;
  TICK_WINS:         true;
  AGE_AT_UPDATE:     true;
  SWEEP_SEES_UPDATE: true;
  COMMIT_STAMPS_NOW: true;
  RESET_SETS_OLD:    true;
  WAKE_AT_REFILL:    true;

type
  Qp:                0..NUM_QP-1;
  DoorbellInput:     0..NUM_QP;
  Index:             0..INDEX_MOD-1;
  Psn:               0..PSN_MOD-1;
  Segment:           0..MSG_SEGMENTS-1;
  CreditValue:       0..CREDIT_UNLIMITED;
  CreditChoice:      0..CREDIT_UNLIMITED+1;
  Tokens:            0..TOKEN_MAX;
  Rate:              0..RATE_UNLIMITED;
  RateChoice:        0..RATE_UNLIMITED+1;
  Tick:              0..TICK_MOD-1;
  Age:               0..TICK_MOD;
  Wait:              0..COST;
  Phase:             0..2;
  MaintenanceCount:  0..MAINTENANCE_OPS;
  RateUpdateChoice:  0..4;
  CommitChoice:      0..2;
  TickGap:           0..2;

  OpKind:            enum { OP_PICK, OP_RATE, OP_COMMIT };

  Context: record
    ci:              Index;
    segment:         Segment;
    psn:             Psn;
    credit:          CreditValue;
  end;

  TokenWord: record
    tokens:          Tokens;
    rate:            Rate;
    stamp:           Tick;
  end;

  QpState: record
    ctx:             Context;
    tok:             TokenWord;
  end;

  -- rate choice RATE_UNLIMITED+1 and credit choice CREDIT_UNLIMITED+1 leave the field alone
  RateUpdate: record
    pause:           boolean;
    rate:            RateChoice;
    credit:          CreditChoice;
  end;

  CommitWord: record
    credit:          CreditValue;
    tokens:          Tokens;
    rate:            Rate;
  end;

  Frame: record
    valid:           boolean;
    kind:            OpKind;
    qp:              Qp;
    rate_update:     RateUpdate;
    commit:          CommitWord;
    read:            QpState;
    merged:          QpState;
  end;

  WriteBack: record
    valid:           boolean;
    qp:              Qp;
    data:            QpState;
  end;

  Effects: record
    emit:            boolean;
    clear_active:    boolean;
    write_paused:    boolean;
    paused:          boolean;
    set_throttled:   boolean;
    clear_throttled: boolean;
    commit:          boolean;
  end;

var
  -- RAMs
  context_ram:       array [Qp] of Context;
  token_ram:         array [Qp] of TokenWord;

  -- per-queue-pair flops
  pi:                array [Qp] of Index;
  active:            array [Qp] of boolean;
  paused:            array [Qp] of boolean;
  configured:        array [Qp] of boolean;
  throttled:         array [Qp] of boolean;
  ticks_left:        array [Qp] of Wait;
  seen:              array [Qp] of boolean;
  old:               array [Qp] of boolean;
  now_tick:          Tick;
  tick_gap:          TickGap;
  maintenance_left:  MaintenanceCount;

  -- pipeline registers
  phase:             Phase;
  frame:             Frame;
  write_back:        WriteBack;

  -- frame-order reference and its checks
  reference:         array [Qp] of QpState;
  stamp_age:         Age;
  update_throttled:  array [Qp] of boolean;

-- ----------------------------------------------------------------
-- Operation semantics
-- ----------------------------------------------------------------

function eligible(q: Qp): boolean;
begin
  return active[q] & configured[q] & !paused[q] & !throttled[q];
end;

function pending(q: Qp): Index;
begin
  return (pi[q] + INDEX_MOD - reference[q].ctx.ci) % INDEX_MOD;
end;

procedure refill(var tok: TokenWord; q: Qp);
var elapsed: Tick;
    sum: 0..TOKEN_MAX + (TICK_MOD - 1) * RATE_UNLIMITED;
begin
  if old[q] then
    elapsed := TICK_MOD - 1;
  else
    elapsed := (now_tick + TICK_MOD - tok.stamp) % TICK_MOD;
  endif;
  sum := tok.tokens + elapsed * tok.rate;
  if sum > TOKEN_MAX then
    tok.tokens := TOKEN_MAX;
  else
    tok.tokens := sum;
  endif;
  tok.stamp := now_tick;
end;

-- Ticks until the refill covers the cost, 0 at rate 0
function wait_ticks(tok: TokenWord): Wait;
begin
  if tok.rate = 0 then
    return 0;
  endif;
  return (COST - tok.tokens + tok.rate - 1) / tok.rate;
end;

function tokens_now(q: Qp): Tokens;
var tok: TokenWord;
begin
  tok := reference[q].tok;
  refill(tok, q);
  return tok.tokens;
end;

-- Applies one frame's update to s. The reference runs it in frame order,
-- where a pick is never issued to a queue pair paused by the frame before.
procedure apply_op(var s: QpState; f: Frame; frame_order: boolean; var e: Effects);
var q: Qp;
begin
  q := f.qp;
  clear e;
  refill(s.tok, q);

  switch f.kind
  case OP_PICK:
    if (frame_order | RECHECK_PAUSED) & (paused[q] | !configured[q]) then
      -- idle frame
    elsif pending(q) = 0 then
      e.clear_active := true;
    elsif s.ctx.credit = 0 then
      e.write_paused := true;
      e.paused := true;
    elsif s.tok.rate != RATE_UNLIMITED & s.tok.tokens < COST then
      e.set_throttled := true;
    else
      e.emit := true;
      s.ctx.psn := (s.ctx.psn + 1) % PSN_MOD;
      if s.ctx.segment = MSG_SEGMENTS - 1 then
        s.ctx.segment := 0;
        s.ctx.ci := (s.ctx.ci + 1) % INDEX_MOD;
        if s.ctx.ci = pi[q] then
          e.clear_active := true;
        endif;
      else
        s.ctx.segment := s.ctx.segment + 1;
      endif;
      if s.tok.rate != RATE_UNLIMITED then
        s.tok.tokens := s.tok.tokens - COST;
      endif;
      if s.ctx.credit != CREDIT_UNLIMITED then
        s.ctx.credit := s.ctx.credit - 1;
        if s.ctx.credit = 0 then
          e.write_paused := true;
          e.paused := true;
        endif;
      endif;
    endif;

  case OP_RATE:
    e.write_paused := true;
    e.clear_throttled := true;
    e.paused := f.rate_update.pause;
    if f.rate_update.rate <= RATE_UNLIMITED then
      s.tok.rate := f.rate_update.rate;
    endif;
    if f.rate_update.credit <= CREDIT_UNLIMITED then
      s.ctx.credit := f.rate_update.credit;
    endif;

  case OP_COMMIT:
    -- Software restages the pointers it already holds, so only credit
    -- and the token word change.
    e.commit := true;
    e.clear_throttled := true;
    s.ctx.credit := f.commit.credit;
    s.tok.tokens := f.commit.tokens;
    s.tok.rate := f.commit.rate;
    if !COMMIT_STAMPS_NOW then
      s.tok.stamp := 0;
    endif;
  endswitch;
end;

-- ----------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------

procedure clock(doorbell: DoorbellInput; tick: boolean; next: Frame);
var q: Qp;
    e: Effects;
    reference_effects: Effects;
    result: QpState;
    updated: boolean;
    written: boolean;
    written_qp: Qp;
    sweep: boolean;
    seen_before: array [Qp] of boolean;
begin
  for r: Qp do
    seen_before[r] := seen[r];
  endfor;
  updated := false;
  written := false;
  clear e;

  switch phase
  case 0:
    -- S0 read
    if frame.valid then
      frame.read.ctx := context_ram[frame.qp];
      frame.read.tok := token_ram[frame.qp];
    endif;

  case 1:
    -- S1 write-back and merge
    if write_back.valid then
      context_ram[write_back.qp] := write_back.data.ctx;
      token_ram[write_back.qp] := write_back.data.tok;
      written := true;
      written_qp := write_back.qp;
    endif;
    if frame.valid then
      if FORWARDING & write_back.valid & write_back.qp = frame.qp then
        frame.merged := write_back.data;
      else
        frame.merged := frame.read;
      endif;
      undefine frame.read;
    endif;
    undefine write_back;
    write_back.valid := false;

  case 2:
    -- S2 update
    if frame.valid then
      updated := true;
      q := frame.qp;
      assert frame.merged = reference[q] "update reads stale queue-pair state";
      if q = FULL_QP then
        if old[q] then
          assert stamp_age > SWEEP_PERIOD "old bit set on a recently stamped queue pair";
        else
          -- The design's tick count spans two sweep periods, so a stamp
          -- that old has wrapped there even where TICK_MOD is wider.
          assert stamp_age < 2 * SWEEP_PERIOD
            & (now_tick + TICK_MOD - frame.merged.tok.stamp) % TICK_MOD = stamp_age
            "elapsed ticks wrapped while the old bit is clear";
        endif;
        stamp_age := 0;
      endif;

      result := frame.merged;
      apply_op(result, frame, false, e);
      apply_op(reference[q], frame, true, reference_effects);
      assert e = reference_effects & result = reference[q]
        "pipeline result differs from frame order";

      if e.clear_active then
        active[q] := false;
      endif;
      if e.write_paused then
        paused[q] := e.paused;
      endif;
      -- A tick in this cycle comes after the refill's sample, so the queue
      -- pair is left eligible and tried again.
      if e.set_throttled & !tick then
        throttled[q] := true;
        ticks_left[q] := wait_ticks(result.tok);
      endif;
      if e.clear_throttled then
        throttled[q] := false;
        ticks_left[q] := 0;
      endif;
      if e.commit then
        configured[q] := true;
      endif;

      write_back.valid := true;
      write_back.qp := q;
      write_back.data := result;
    endif;
    frame := next;
  endswitch;

  -- doorbell
  if doorbell < NUM_QP then
    pi[doorbell] := (pi[doorbell] + 1) % INDEX_MOD;
    active[doorbell] := true;
    if !DOORBELL_WINS & updated & e.clear_active & q = doorbell then
      active[doorbell] := false;
    endif;
  endif;

  -- tick
  sweep := false;
  if tick_gap < 2 then
    tick_gap := tick_gap + 1;
  endif;
  if tick then
    tick_gap := 0;
    for r: Qp do
      if !WAKE_AT_REFILL then
        throttled[r] := false;
        ticks_left[r] := 0;
      elsif ticks_left[r] > 0 then
        ticks_left[r] := ticks_left[r] - 1;
        if ticks_left[r] = 0 then
          throttled[r] := false;
        endif;
      endif;
    endfor;
    if !TICK_WINS & updated & e.set_throttled then
      throttled[q] := true;
      ticks_left[q] := wait_ticks(result.tok);
    endif;
    if stamp_age < TICK_MOD then
      stamp_age := stamp_age + 1;
    endif;
    now_tick := (now_tick + 1) % TICK_MOD;
    sweep := now_tick % SWEEP_PERIOD = 0;
  endif;

  -- throttle left by the update
  if updated then
    update_throttled[q] := throttled[q];
  endif;

  -- age marking and sweep
  if AGE_AT_UPDATE then
    if updated then
      seen[q] := true;
      old[q] := false;
    endif;
    -- The update in a sweep cycle stamped with the ending tick, so the
    -- sweep counts it as seen in the ending period.
    if sweep then
      for r: Qp do
        old[r] := !(seen_before[r] | (SWEEP_SEES_UPDATE & updated & r = q));
        seen[r] := false;
      endfor;
    endif;
  else
    if sweep then
      for r: Qp do
        old[r] := !seen_before[r];
        seen[r] := false;
      endfor;
    endif;
    if written then
      seen[written_qp] := true;
      old[written_qp] := false;
    endif;
  endif;

  phase := (phase + 1) % 3;
end;

-- Ticks are 64 cycles apart, so at most one falls between an update and
-- its write-back.
function inputs_allowed(doorbell: DoorbellInput; tick: boolean): boolean;
begin
  return (doorbell < NUM_QP -> pending(doorbell) < MAX_POSTED) & (tick -> tick_gap = 2);
end;

-- ----------------------------------------------------------------
-- Maintenance payloads
-- ----------------------------------------------------------------

function rate_update_payload(choice: RateUpdateChoice): RateUpdate;
var update: RateUpdate;
begin
  update.pause := false;
  update.rate := RATE_UNLIMITED + 1;
  update.credit := CREDIT_UNLIMITED + 1;
  switch choice
  case 0: update.pause := true;
  case 1: update.credit := CREDIT_UNLIMITED;
  case 2: update.credit := 1;
  case 3: update.rate := 0;
  case 4: update.rate := RATE_UNLIMITED;
  endswitch;
  return update;
end;

function commit_payload(choice: CommitChoice): CommitWord;
var word: CommitWord;
begin
  switch choice
  case 0:
    word.credit := CREDIT_UNLIMITED;
    word.tokens := TOKEN_MAX;
    word.rate := RATE_UNLIMITED;
  case 1:
    word.credit := 1;
    word.tokens := 0;
    word.rate := 1;
  case 2:
    word.credit := CREDIT_UNLIMITED;
    word.tokens := TOKEN_MAX;
    word.rate := 0;
  endswitch;
  return word;
end;

-- ----------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------

-- The interleaving queue pair starts committed with unlimited rate and
-- credit, so the maintenance budget goes to FULL_QP. Reset sets every old
-- bit, because the stamps in the RAM are from before the reset.
startstate "after reset"
begin
  for q: Qp do
    clear context_ram[q];
    clear token_ram[q];
    pi[q] := 0;
    active[q] := false;
    paused[q] := false;
    configured[q] := q != FULL_QP;
    throttled[q] := false;
    ticks_left[q] := 0;
    update_throttled[q] := false;
    seen[q] := false;
    old[q] := RESET_SETS_OLD;
    if q != FULL_QP then
      context_ram[q].credit := CREDIT_UNLIMITED;
      token_ram[q].tokens := TOKEN_MAX;
      token_ram[q].rate := RATE_UNLIMITED;
    endif;
    reference[q].ctx := context_ram[q];
    reference[q].tok := token_ram[q];
  endfor;
  stamp_age := TICK_MOD;
  now_tick := 0;
  tick_gap := 2;
  maintenance_left := MAINTENANCE_OPS;
  phase := 0;
  undefine frame;
  frame.valid := false;
  undefine write_back;
  write_back.valid := false;
end;

-- ----------------------------------------------------------------
-- Cycles, with doorbell and tick inputs
-- ----------------------------------------------------------------

-- Doorbell input NUM_QP means no doorbell in that cycle.
ruleset doorbell: DoorbellInput; tick: boolean do

  rule "S0 or S1 cycle"
    phase != 2 & inputs_allowed(doorbell, tick)
  ==>
  begin
    clock(doorbell, tick, frame);
  end;

  rule "S2 cycle, next frame empty"
    phase = 2 & inputs_allowed(doorbell, tick)
  ==>
  var next: Frame;
  begin
    undefine next;
    next.valid := false;
    clock(doorbell, tick, next);
  end;

  ruleset q: Qp do
    rule "S2 cycle, next frame picks"
      phase = 2 & inputs_allowed(doorbell, tick) & eligible(q)
    ==>
    var next: Frame;
    begin
      undefine next;
      next.valid := true;
      next.kind := OP_PICK;
      next.qp := q;
      clock(doorbell, tick, next);
    end;

    -- Only FULL_QP takes rate updates and limited commits, from a few
    -- fixed payloads. The other queue pair runs unlimited and interleaves.
    ruleset choice: RateUpdateChoice do
      rule "S2 cycle, next frame updates rate"
        phase = 2 & inputs_allowed(doorbell, tick) & q = FULL_QP & maintenance_left > 0
      ==>
      var next: Frame;
      begin
        undefine next;
        next.valid := true;
        next.kind := OP_RATE;
        next.qp := q;
        next.rate_update := rate_update_payload(choice);
        maintenance_left := maintenance_left - 1;
        clock(doorbell, tick, next);
      end;
    end;

    ruleset choice: CommitChoice do
      rule "S2 cycle, next frame commits"
        phase = 2 & inputs_allowed(doorbell, tick) & maintenance_left > 0
        & (q != FULL_QP -> choice = 0)
      ==>
      var next: Frame;
      begin
        undefine next;
        next.valid := true;
        next.kind := OP_COMMIT;
        next.qp := q;
        next.commit := commit_payload(choice);
        maintenance_left := maintenance_left - 1;
        clock(doorbell, tick, next);
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------

invariant "idle queue pairs hold their frame-order state"
  forall q: Qp do
    ((frame.valid -> frame.qp != q) & (write_back.valid -> write_back.qp != q))
    -> (context_ram[q] = reference[q].ctx & token_ram[q] = reference[q].tok)
  endforall;

invariant "no doorbell lost"
  forall q: Qp do
    pi[q] != reference[q].ctx.ci -> active[q]
  endforall;

invariant "a throttled queue pair cannot send"
  forall q: Qp do
    throttled[q] -> reference[q].tok.rate != RATE_UNLIMITED & tokens_now(q) < COST
  endforall;

-- A queue pair that its last update throttled is clear exactly from the
-- tick whose refill covers the cost.
invariant "throttle ends at the tick that covers the cost"
  forall q: Qp do
    update_throttled[q] -> (throttled[q] = (tokens_now(q) < COST))
  endforall;
