-- holt-seg packing engine context-state pipeline, one rule firing per core_clk cycle

-- Sizes are scaled to units of one byte each: a cell of 10, a 1-unit header
-- and sub-header, 2-unit beats. They keep the three size facts the pipeline
-- relies on: a beat into an empty context cannot close it, a cell opened by
-- an overflow cannot overflow on either of the next two beats, and a cell
-- opened by a beat needs three more beats to close.
const
  CONTEXTS: 2;
  PORTS: 2;
  CELL: 10;
  HALF: 5;
  HDR: 1;
  SUB: 1;
  BEAT: 2;
  SHORT_FRAME: 3;
  LONG_FRAME: 12;
  MAX_FRAME: 12;
  FRAMES: 2;

  BEAT_QUEUE: 2;
  DRAIN_QUEUE: 5;
  DRAIN_STOP: 1;
  RULE_QUEUE: 4;

  -- Hold runs: cell deadlines, the scanner copy, idle closes that carry what
  -- their sweep judged, a fill threshold and a hold of one tick. Ticks and
  -- frame stamps run from 0 to NOW_MAX, which is enough for two frames.
  HOLD_MODEL: false;
  THRESHOLD: 5;
  HOLD: 1;
  NOW_MAX: 2;
  SAME_STAMP: false;
  DRAIN_CHOICE: true;

  -- Design choices under test. The mutants target of the Makefile flips each
  -- one and expects a check to fail.
  SLOT_STALL: true;
  P3_BYPASS: true;
  CARRIED_DEADLINE: true;
  CARRIED_FILL: true;

type
  ctx_t: 0..CONTEXTS-1;
  port_t: 0..PORTS-1;
  slot_t: 0..1;
  half_t: 0..1;
  gen_t: 0..3;
  fill_t: 0..CELL;
  units_t: 0..CELL;
  length_t: 1..MAX_FRAME;
  length_choice_t: enum { SHORT, LONG };
  op_kind_t: enum { BEAT_OP, CLOSE_OP };
  stamp_t: 0..NOW_MAX;

  -- A close op is a deadline close unless idle is set. An idle close carries
  -- the deadline and fill that its sweep judged.
  op_t: record
    valid: boolean;
    kind: op_kind_t;
    ctx: ctx_t;
    r: length_t;
    first: boolean;
    stamp: stamp_t;
    idle: boolean;
    judged_deadline: stamp_t;
    judged_fill: fill_t;
  end;

  -- deadline is the stamp of the cell's earliest frame, 0 while fill is 0
  state_t: record
    fill: fill_t;
    slot: slot_t;
    in_frame: boolean;
    deadline: stamp_t;
  end;

  candidate_t: record
    valid: boolean;
    ctx: ctx_t;
    deadline: stamp_t;
    fill: fill_t;
  end;

  flags_t: array [slot_t] of boolean;

  write_t: record
    valid: boolean;
    slot: slot_t;
    gen: gen_t;
    touch: array [half_t] of boolean;
    units: array [half_t] of units_t;
  end;

  result_t: record
    valid: boolean;
    ctx: ctx_t;
    next: state_t;
    closes: boolean;
    close_slot: slot_t;
    close_fill: fill_t;
    close_gen: gen_t;
    early_idle_close: boolean;
    cell: array [0..1] of write_t;
  end;

  entry_t: record
    valid: boolean;
    ctx: ctx_t;
    slot: slot_t;
    gen: gen_t;
    expect: units_t;
    read0: units_t;
  end;

  half_state_t: record
    gen: gen_t;
    units: units_t;
    read: boolean;
  end;

  rule_cell_t: record
    fill: fill_t;
    units: units_t;
  end;

var
  -- frame table and issue
  frames_left: 0..FRAMES;
  frame_valid: array [port_t] of boolean;
  frame_ctx: array [port_t] of ctx_t;
  frame_rem: array [port_t] of length_t;
  frame_first: array [port_t] of boolean;
  frame_stamp: array [port_t] of stamp_t;
  ctx_busy: array [ctx_t] of boolean;
  ctx_release: array [ctx_t] of boolean;
  issue_next: port_t;
  beat_queue: array [0..BEAT_QUEUE-1] of op_t;
  beat_count: 0..BEAT_QUEUE;

  -- close requests and select
  close_pending: boolean;
  close_ctx: ctx_t;
  idle_pending: candidate_t;
  last_was_beat: boolean;

  -- time and the flush scanner
  now: stamp_t;
  copy: array [ctx_t] of candidate_t;

  -- pipeline registers
  p1: op_t;
  p2: op_t;
  p2_copy: state_t;
  p2_same: boolean;
  p2_flags: flags_t;
  p3: result_t;
  p4: result_t;
  p5: result_t;

  -- tables
  mem: array [ctx_t] of state_t;
  full: array [ctx_t] of flags_t;

  -- drain
  drain_queue: array [0..DRAIN_QUEUE-1] of entry_t;
  drain_count: 0..DRAIN_QUEUE;
  drain_half0: entry_t;
  drain_half1: entry_t;

  -- checker state
  slot_gen: array [ctx_t] of array [slot_t] of gen_t;
  halves: array [ctx_t] of array [slot_t] of array [half_t] of half_state_t;
  rule_fill: array [ctx_t] of fill_t;
  rule_deadline: array [ctx_t] of stamp_t;
  rule_units: array [ctx_t] of units_t;
  rule_in_frame: array [ctx_t] of boolean;
  rule_queue: array [ctx_t] of array [0..RULE_QUEUE-1] of rule_cell_t;
  rule_count: array [ctx_t] of 0..RULE_QUEUE;

function Min(a: 0..CELL+MAX_FRAME; b: 0..CELL+MAX_FRAME): 0..CELL+MAX_FRAME;
begin
  if a < b then return a; else return b; endif;
end;

function Max(a: 0..CELL+MAX_FRAME; b: 0..CELL+MAX_FRAME): 0..CELL+MAX_FRAME;
begin
  if a > b then return a; else return b; endif;
end;

-- positions lo to hi-1 that fall in half h
function Overlap(lo: 0..CELL; hi: 0..CELL; h: half_t): 0..CELL;
var
  start: 0..CELL;
  stop: 0..CELL;
begin
  start := Max(lo, h * HALF);
  stop := Min(hi, (h + 1) * HALF);
  if stop > start then return stop - start; else return 0; endif;
end;

procedure SetWrite(var w: write_t; slot: slot_t; gen: gen_t;
                   segment: 0..CELL; data: 0..CELL; stop: 0..CELL);
begin
  w.valid := true;
  w.slot := slot;
  w.gen := gen;
  for h: half_t do
    w.touch[h] := Overlap(segment, stop, h) > 0;
    w.units[h] := Overlap(data, stop, h);
  endfor;
end;

-- reference packing rule, applied when SEL takes an op
procedure RulePush(c: ctx_t; fill: fill_t; units: units_t);
begin
  assert rule_count[c] < RULE_QUEUE "rule queue too small";
  rule_queue[c][rule_count[c]].fill := fill;
  rule_queue[c][rule_count[c]].units := units;
  rule_count[c] := rule_count[c] + 1;
end;

procedure RuleFrame(c: ctx_t; length: length_t; stamp: stamp_t);
var
  remaining: 0..MAX_FRAME;
  n: 0..CELL;
begin
  remaining := length;
  if rule_fill[c] != 0 & stamp < rule_deadline[c] then rule_deadline[c] := stamp; endif;
  while remaining > 0 do
    if rule_fill[c] = 0 then
      rule_fill[c] := HDR;
      rule_units[c] := 0;
      rule_deadline[c] := stamp;
    endif;
    n := Min(remaining, CELL - rule_fill[c] - SUB);
    rule_fill[c] := rule_fill[c] + SUB + n;
    rule_units[c] := rule_units[c] + n;
    remaining := remaining - n;
    if CELL - rule_fill[c] < SUB + 1 then
      RulePush(c, rule_fill[c], rule_units[c]);
      rule_fill[c] := 0;
      rule_units[c] := 0;
      rule_deadline[c] := 0;
    endif;
  end;
end;

-- An idle close acts only on the cell its sweep judged
function Matches(state_deadline: stamp_t; state_fill: fill_t; op: op_t): boolean;
begin
  return !op.idle
         | ((!CARRIED_DEADLINE | state_deadline = op.judged_deadline)
            & (!CARRIED_FILL | state_fill >= op.judged_fill));
end;

procedure RuleClose(c: ctx_t; op: op_t);
begin
  if rule_fill[c] != 0 & !rule_in_frame[c] & Matches(rule_deadline[c], rule_fill[c], op) then
    RulePush(c, rule_fill[c], rule_units[c]);
    rule_fill[c] := 0;
    rule_units[c] := 0;
    rule_deadline[c] := 0;
  endif;
end;

function Eligible(entry: candidate_t): boolean;
begin
  return entry.fill >= THRESHOLD | HOLD = 0 | now - entry.deadline >= HOLD;
end;

-- slot memory write in P5
procedure WriteHalf(c: ctx_t; w: write_t; h: half_t);
begin
  assert slot_gen[c][w.slot] != 0 "slot written after its cell was drained";
  if isundefined(halves[c][w.slot][h].gen) then
    halves[c][w.slot][h].gen := w.gen;
    halves[c][w.slot][h].units := w.units[h];
    halves[c][w.slot][h].read := false;
  elsif halves[c][w.slot][h].gen = w.gen then
    assert !halves[c][w.slot][h].read "slot written after the drain read it";
    halves[c][w.slot][h].units := halves[c][w.slot][h].units + w.units[h];
  else
    assert halves[c][w.slot][h].read "slot overwritten before the drain read it";
    halves[c][w.slot][h].gen := w.gen;
    halves[c][w.slot][h].units := w.units[h];
    halves[c][w.slot][h].read := false;
  endif;
end;

-- drain read of one half, returns its data units
function ReadHalf(e: entry_t; h: half_t): units_t;
var
  units: units_t;
begin
  units := 0;
  if !isundefined(halves[e.ctx][e.slot][h].gen) then
    if halves[e.ctx][e.slot][h].gen = e.gen then
      assert !halves[e.ctx][e.slot][h].read "drain read a half twice";
      units := halves[e.ctx][e.slot][h].units;
      halves[e.ctx][e.slot][h].read := true;
    endif;
  endif;
  return units;
end;

function Idle(): boolean;
begin
  for port: port_t do if frame_valid[port] then return false; endif; endfor;
  for c: ctx_t do
    if ctx_busy[c] | full[c][0] | full[c][1] then return false; endif;
  endfor;
  return beat_count = 0 & !p1.valid & !p2.valid & !p3.valid & !p4.valid & !p5.valid
         & drain_count = 0 & !drain_half0.valid & !drain_half1.valid;
end;

procedure Cycle(admit: boolean; admit_port: port_t; admit_ctx: ctx_t; admit_length: length_t;
                close_request: boolean; request_ctx: ctx_t; drain_room: boolean;
                judge: boolean; judge_ctx: ctx_t; tick: boolean);
var
  popped: boolean;
  release: boolean;
  release_ctx: ctx_t;
  release_slot: slot_t;
  p3_closes: boolean;
  p3_ctx: ctx_t;
  p3_slot: slot_t;
  old_p3: result_t;
  state: state_t;
  flags: flags_t;
  result: result_t;
  stall: boolean;
  base: 0..CELL+MAX_FRAME;
  b: 0..BEAT;
  q: 0..CELL+MAX_FRAME;
  last: boolean;
  overflow: boolean;
  closes: boolean;
  needs: slot_t;
  opens: boolean;
  gen_a: gen_t;
  gen_b: gen_t;
  op: op_t;
  take_close: boolean;
  p: port_t;
  found: boolean;
  busy: boolean;
  moved: boolean;
begin
  busy := !Idle();
  moved := drain_half0.valid | drain_half1.valid | p3.valid | p4.valid | p5.valid;
  for c: ctx_t do if ctx_release[c] then moved := true; endif; endfor;
  old_p3 := p3;
  popped := false;
  release := false;

  ---------------------------------------------------------------- scanner
  -- An idle close is raised in any cycle the environment picks, for any
  -- eligible open cell of the copy, so the sweep's earliest-deadline choice
  -- and its timing are over-approximated. The copy is read before this
  -- cycle's P3 write. A judged candidate waits for SEL, and the ops ahead of
  -- it in the pipeline give the window in which its cell can change.
  if HOLD_MODEL & judge & !idle_pending.valid & copy[judge_ctx].valid then
    if Eligible(copy[judge_ctx]) then
      idle_pending := copy[judge_ctx];
    endif;
  endif;

  ---------------------------------------------------------------- drain
  if drain_half1.valid then
    assert !(p5.valid & p5.ctx = drain_half1.ctx
             & ((p5.cell[0].valid & p5.cell[0].slot = drain_half1.slot & p5.cell[0].touch[1])
              | (p5.cell[1].valid & p5.cell[1].slot = drain_half1.slot & p5.cell[1].touch[1])))
      "drain read a row in the cycle P5 wrote it";
    assert drain_half1.read0 + ReadHalf(drain_half1, 1) = drain_half1.expect
      "cell data differs from the packing rule";

    -- Forget a drained slot that no newer cell has opened, so that the
    -- generation numbers do not multiply the states.
    if slot_gen[drain_half1.ctx][drain_half1.slot] = drain_half1.gen then
      slot_gen[drain_half1.ctx][drain_half1.slot] := 0;
      undefine halves[drain_half1.ctx][drain_half1.slot];
    endif;
    undefine drain_half1;
    drain_half1.valid := false;
  endif;

  if drain_half0.valid then
    assert !(p5.valid & p5.ctx = drain_half0.ctx
             & ((p5.cell[0].valid & p5.cell[0].slot = drain_half0.slot & p5.cell[0].touch[0])
              | (p5.cell[1].valid & p5.cell[1].slot = drain_half0.slot & p5.cell[1].touch[0])))
      "drain read a row in the cycle P5 wrote it";
    drain_half1 := drain_half0;
    drain_half1.read0 := ReadHalf(drain_half0, 0);
    undefine drain_half0;
    drain_half0.valid := false;
    popped := true;
  endif;

  -- A cell is started only every second cycle, because the slot memory has
  -- one read port and a cell takes two reads.
  if !popped & drain_count > 0 & drain_room then
    moved := true;
    drain_half0 := drain_queue[0];
    release := true;
    release_ctx := drain_queue[0].ctx;
    release_slot := drain_queue[0].slot;
    full[release_ctx][release_slot] := false;
    for i: 0..DRAIN_QUEUE-2 do drain_queue[i] := drain_queue[i+1]; endfor;
    undefine drain_queue[DRAIN_QUEUE-1];
    drain_queue[DRAIN_QUEUE-1].valid := false;
    drain_count := drain_count - 1;
  endif;

  ---------------------------------------------------------------- P5 write
  if p5.valid then
    for k: 0..1 do
      if p5.cell[k].valid then
        for h: half_t do
          if p5.cell[k].touch[h] then WriteHalf(p5.ctx, p5.cell[k], h); endif;
        endfor;
      endif;
    endfor;
  endif;
  p5 := p4;
  p4 := old_p3;
  if p4.valid then
    undefine p4.next;
    undefine p4.closes;
    undefine p4.close_slot;
    undefine p4.close_fill;
    undefine p4.close_gen;
    undefine p4.early_idle_close;
  endif;

  ---------------------------------------------------------------- P3 commit
  p3_closes := false;
  if old_p3.valid then
    mem[old_p3.ctx] := old_p3.next;
    if HOLD_MODEL then
      if old_p3.next.fill != 0 & !old_p3.next.in_frame then
        copy[old_p3.ctx].valid := true;
        copy[old_p3.ctx].ctx := old_p3.ctx;
        copy[old_p3.ctx].deadline := old_p3.next.deadline;
        copy[old_p3.ctx].fill := old_p3.next.fill;
      else
        undefine copy[old_p3.ctx];
        copy[old_p3.ctx].valid := false;
      endif;
    endif;
    if old_p3.closes then
      p3_closes := true;
      p3_ctx := old_p3.ctx;
      p3_slot := old_p3.close_slot;
      assert !full[p3_ctx][p3_slot] "slot closed while still full";
      full[p3_ctx][p3_slot] := true;

      assert rule_count[p3_ctx] > 0 "pipeline closed a cell the rule did not";
      assert rule_queue[p3_ctx][0].fill = old_p3.close_fill "cell fill differs from the packing rule";
      assert drain_count < DRAIN_QUEUE "drain queue overflow";
      drain_queue[drain_count].valid := true;
      drain_queue[drain_count].ctx := p3_ctx;
      drain_queue[drain_count].slot := p3_slot;
      drain_queue[drain_count].gen := old_p3.close_gen;
      drain_queue[drain_count].expect := rule_queue[p3_ctx][0].units;
      drain_count := drain_count + 1;
      for i: 0..RULE_QUEUE-2 do rule_queue[p3_ctx][i] := rule_queue[p3_ctx][i+1]; endfor;
      undefine rule_queue[p3_ctx][RULE_QUEUE-1];
      rule_count[p3_ctx] := rule_count[p3_ctx] - 1;
    endif;
  endif;

  ---------------------------------------------------------------- P2 update
  stall := false;
  undefine result;
  result.valid := false;
  if p2.valid then
    if p2_same & P3_BYPASS then
      state := old_p3.next;
    else
      state := p2_copy;
    endif;

    -- flag copy from P1 with this cycle's release and P3 close applied
    flags := p2_flags;
    if release & release_ctx = p2.ctx then flags[release_slot] := false; endif;
    if p3_closes & p3_ctx = p2.ctx then flags[p3_slot] := true; endif;

    result.valid := true;
    result.ctx := p2.ctx;
    result.closes := false;
    result.early_idle_close := false;
    result.cell[0].valid := false;
    result.cell[1].valid := false;

    if p2.kind = CLOSE_OP then
      result.next := state;
      if state.fill != 0 & !state.in_frame & Matches(state.deadline, state.fill, p2) then
        result.closes := true;
        result.close_slot := state.slot;
        result.close_fill := state.fill;
        result.close_gen := slot_gen[p2.ctx][state.slot];
        result.early_idle_close := HOLD_MODEL & p2.idle & state.fill < THRESHOLD
                                   & now - state.deadline < HOLD;
        result.next.fill := 0;
        result.next.slot := 1 - state.slot;
        result.next.deadline := 0;
      endif;
    else
      b := Min(BEAT, p2.r);
      last := p2.r <= BEAT;
      if state.fill = 0 then
        base := HDR + SUB;
      elsif p2.first then
        base := state.fill + SUB;
      else
        base := state.fill;
      endif;
      q := base + b;
      overflow := state.fill != 0 & q > CELL;
      closes := state.fill != 0 & (q >= CELL | (last & q >= CELL - SUB));
      opens := state.fill = 0 | overflow;
      if state.fill = 0 then needs := state.slot; else needs := 1 - state.slot; endif;

      if SLOT_STALL & opens & flags[needs] then
        stall := true;
      else
        -- cell A
        if state.fill = 0 then
          gen_a := slot_gen[p2.ctx][state.slot] % 3 + 1;
          slot_gen[p2.ctx][state.slot] := gen_a;
        else
          gen_a := slot_gen[p2.ctx][state.slot];
        endif;
        if state.fill = 0 | p2.first then
          SetWrite(result.cell[0], state.slot, gen_a, base - SUB, base, Min(q, CELL));
        else
          SetWrite(result.cell[0], state.slot, gen_a, base, base, Min(q, CELL));
        endif;

        -- cell B
        if overflow then
          gen_b := slot_gen[p2.ctx][1 - state.slot] % 3 + 1;
          slot_gen[p2.ctx][1 - state.slot] := gen_b;
          SetWrite(result.cell[1], 1 - state.slot, gen_b, HDR, HDR + SUB, q - CELL + HDR + SUB);
        endif;

        result.next.in_frame := !last;
        if overflow then
          result.next.fill := q - CELL + HDR + SUB;
          result.next.deadline := p2.stamp;
        elsif closes then
          result.next.fill := 0;
          result.next.deadline := 0;
        else
          result.next.fill := q;
          if state.fill = 0 then
            result.next.deadline := p2.stamp;
          elsif p2.first & p2.stamp < state.deadline then
            result.next.deadline := p2.stamp;
          else
            result.next.deadline := state.deadline;
          endif;
        endif;
        if closes then
          result.next.slot := 1 - state.slot;
          result.closes := true;
          result.close_slot := state.slot;
          result.close_fill := Min(q, CELL);
          result.close_gen := gen_a;
        else
          result.next.slot := state.slot;
        endif;
      endif;
    endif;
  endif;

  if stall then
    -- P2 holds the state it selected and copies the flags again
    p2_copy := state;
    p2_same := false;
    p2_flags := full[p2.ctx];
    undefine p3;
    p3.valid := false;
  else
    if p2.valid | p1.valid then moved := true; endif;
    p3 := result;
    if !p3.valid then undefine p3; p3.valid := false; endif;

    ------------------------------------------------------------- P1 read
    undefine p2;
    undefine p2_copy;
    undefine p2_same;
    undefine p2_flags;
    p2.valid := false;
    if p1.valid then
      p2 := p1;
      if old_p3.valid & old_p3.ctx = p1.ctx & P3_BYPASS then
        p2_copy := old_p3.next;
      else
        p2_copy := mem[p1.ctx];
      endif;
      p2_same := result.valid & result.ctx = p1.ctx;
      p2_flags := full[p1.ctx];
    endif;

    ------------------------------------------------------------- SEL
    undefine p1;
    p1.valid := false;
    if drain_count <= DRAIN_STOP then
      -- a deadline close goes ahead of an idle close
      take_close := (close_pending | idle_pending.valid) & (beat_count = 0 | last_was_beat);
      if take_close then
        p1.valid := true;
        p1.kind := CLOSE_OP;
        if close_pending then
          p1.ctx := close_ctx;
          p1.idle := false;
          close_pending := false;
          undefine close_ctx;
        else
          p1.ctx := idle_pending.ctx;
          p1.idle := true;
          p1.judged_deadline := idle_pending.deadline;
          p1.judged_fill := idle_pending.fill;
          undefine idle_pending;
          idle_pending.valid := false;
        endif;
        RuleClose(p1.ctx, p1);
        last_was_beat := false;
      elsif beat_count > 0 then
        moved := true;
        op := beat_queue[0];
        p1 := op;
        if op.first then
          rule_in_frame[op.ctx] := true;
          RuleFrame(op.ctx, op.r, op.stamp);
        endif;
        if op.r <= BEAT then rule_in_frame[op.ctx] := false; endif;
        for i: 0..BEAT_QUEUE-2 do beat_queue[i] := beat_queue[i+1]; endfor;
        undefine beat_queue[BEAT_QUEUE-1];
        beat_queue[BEAT_QUEUE-1].valid := false;
        beat_count := beat_count - 1;
        last_was_beat := true;
      endif;
    endif;
  endif;

  ---------------------------------------------------------------- issue
  for c: ctx_t do
    if ctx_release[c] then
      ctx_busy[c] := false;
      ctx_release[c] := false;
    endif;
  endfor;

  if beat_count < BEAT_QUEUE then
    found := false;
    for k: port_t do
      p := (issue_next + k) % PORTS;
      if !found & frame_valid[p] then
        found := true;
        moved := true;
        beat_queue[beat_count].valid := true;
        beat_queue[beat_count].kind := BEAT_OP;
        beat_queue[beat_count].ctx := frame_ctx[p];
        beat_queue[beat_count].r := frame_rem[p];
        beat_queue[beat_count].first := frame_first[p];
        beat_queue[beat_count].stamp := frame_stamp[p];
        beat_queue[beat_count].idle := false;
        beat_count := beat_count + 1;
        issue_next := (p + 1) % PORTS;
        if frame_rem[p] <= BEAT then
          ctx_release[frame_ctx[p]] := true;
          frame_valid[p] := false;
          undefine frame_ctx[p];
          undefine frame_rem[p];
          undefine frame_first[p];
          undefine frame_stamp[p];
        else
          frame_rem[p] := frame_rem[p] - BEAT;
          frame_first[p] := false;
        endif;
      endif;
    endfor;
  endif;

  -- With room at the drain, outstanding work must move every cycle
  assert !busy | !drain_room | moved "pipeline stuck with room at the drain";

  ---------------------------------------------------------------- admission and scanner
  if admit then
    frames_left := frames_left - 1;
    frame_valid[admit_port] := true;
    frame_ctx[admit_port] := admit_ctx;
    frame_rem[admit_port] := admit_length;
    frame_first[admit_port] := true;
    frame_stamp[admit_port] := now;
    ctx_busy[admit_ctx] := true;
  endif;

  if close_request & !close_pending then
    close_pending := true;
    close_ctx := request_ctx;
  endif;

  if HOLD_MODEL & tick & now < NOW_MAX then
    now := now + 1;
  endif;
end;

startstate "reset"
begin
  frames_left := FRAMES;
  undefine frame_ctx;
  undefine frame_rem;
  undefine frame_first;
  undefine frame_stamp;
  for port: port_t do frame_valid[port] := false; endfor;
  for c: ctx_t do
    ctx_busy[c] := false;
    ctx_release[c] := false;
    mem[c].fill := 0;
    mem[c].slot := 0;
    mem[c].in_frame := false;
    full[c][0] := false;
    full[c][1] := false;
    slot_gen[c][0] := 0;
    slot_gen[c][1] := 0;
    mem[c].deadline := 0;
    rule_fill[c] := 0;
    rule_deadline[c] := 0;
    rule_units[c] := 0;
    rule_in_frame[c] := false;
    undefine copy[c];
    copy[c].valid := false;
    rule_count[c] := 0;
  endfor;
  issue_next := 0;
  undefine beat_queue;
  for i: 0..BEAT_QUEUE-1 do beat_queue[i].valid := false; endfor;
  beat_count := 0;

  close_pending := false;
  undefine close_ctx;
  undefine idle_pending;
  idle_pending.valid := false;
  last_was_beat := false;

  now := 0;

  undefine p1; p1.valid := false;
  undefine p2; p2.valid := false;
  undefine p2_copy;
  undefine p2_same;
  undefine p2_flags;
  undefine p3; p3.valid := false;
  undefine p4; p4.valid := false;
  undefine p5; p5.valid := false;

  undefine drain_queue;
  for i: 0..DRAIN_QUEUE-1 do drain_queue[i].valid := false; endfor;
  drain_count := 0;
  undefine drain_half0; drain_half0.valid := false;
  undefine drain_half1; drain_half1.valid := false;

  undefine halves;
  undefine rule_queue;
end;

-- Choices that the cycle will not read are held at one value, to avoid
-- computing whole cycles whose successor another firing of the state gives.
-- The states, the transitions and the checks stay the same. The tests on the
-- parameters alone come first in the guards because they are the cheapest.
function Distinct(drain_room: boolean; judge: boolean; judge_ctx: ctx_t; tick: boolean): boolean;
begin
  if !drain_room & (drain_count = 0 | drain_half0.valid) then return false; endif;
  if tick & now = NOW_MAX then return false; endif;
  if !judge then return true; endif;
  if idle_pending.valid | !copy[judge_ctx].valid then return false; endif;
  return Eligible(copy[judge_ctx]);
end;

-- Frame k is admitted at tick k, so every frame has a stamp of its own, or
-- with SAME_STAMP also at an earlier tick, sharing the stamp of the frame
-- before it.
ruleset admit_port: port_t; admit_ctx: ctx_t; admit_length: length_choice_t;
        close_request: boolean; request_ctx: ctx_t; drain_room: boolean;
        judge: boolean; judge_ctx: ctx_t; tick: boolean do
  rule "cycle with a new frame"
    frames_left > 0 & !frame_valid[admit_port] & !ctx_busy[admit_ctx]
    & (HOLD_MODEL | !judge & judge_ctx = 0 & !tick)
    & (DRAIN_CHOICE | drain_room)
    & (close_request | request_ctx = 0) & (judge | judge_ctx = 0)
    & Distinct(drain_room, judge, judge_ctx, tick)
    & (!HOLD_MODEL | now = FRAMES - frames_left | SAME_STAMP & now < FRAMES - frames_left)
  ==>
  begin
    if admit_length = SHORT then
      Cycle(true, admit_port, admit_ctx, SHORT_FRAME, close_request, request_ctx, drain_room,
            judge, judge_ctx, tick);
    else
      Cycle(true, admit_port, admit_ctx, LONG_FRAME, close_request, request_ctx, drain_room,
            judge, judge_ctx, tick);
    endif;
  end;
end;

ruleset close_request: boolean; request_ctx: ctx_t; drain_room: boolean;
        judge: boolean; judge_ctx: ctx_t; tick: boolean do
  rule "cycle"
    (HOLD_MODEL | !judge & judge_ctx = 0 & !tick)
    & (DRAIN_CHOICE | drain_room)
    & (close_request | request_ctx = 0) & (judge | judge_ctx = 0)
    & Distinct(drain_room, judge, judge_ctx, tick)
  ==>
  begin
    Cycle(false, 0, 0, 1, close_request, request_ctx, drain_room, judge, judge_ctx, tick);
  end;
end;

invariant "pipeline agrees with the packing rule when idle"
  Idle() -> forall c: ctx_t do
    mem[c].fill = rule_fill[c] & mem[c].in_frame = rule_in_frame[c] & rule_count[c] = 0
    & mem[c].deadline = rule_deadline[c]
  end;

invariant "no light cell idle-closed before its hold"
  p3.valid -> !p3.early_idle_close;

liveness "every frame finishes and every full slot drains"
  Idle();
