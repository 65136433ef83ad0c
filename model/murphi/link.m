-- holt-seg fabric link bring-up, relink and flow control, one rule firing per cell slot

const
  FIFO_CELLS: 4;
  XOFF_DELAY: 4;

  LOCK_WORDS: 4;
  LOSS_WORDS: 3;
  WINDOW_SLOTS: 4;
  GOOD_WINDOWS: 2;

  FAR_LOCK_SLOTS: 2;
  FAR_LOSS_SLOTS: 2;

  STOP_SLOTS: 18;
  SKID_CELLS: 9;

  -- Design choices under test. The mutants target of the Makefile flips each
  -- one and expects the check that guards it to fail.
  HOLD_FC_RESET: true;
  NEED_FAR_LOCK: true;

type
  tx_mode_t: enum { TRAIN, RUN };
  slot_kind_t: enum { TRAINING, IDLE, CELL, BAD_SLOT };
  clock_event_t: enum { CLOCK_KEEP, CLOCK_STOP, CLOCK_STOP_RESEAT, CLOCK_START };

  slot_t: record
    kind: slot_kind_t;
    sent_locked: boolean;
    excused: boolean;
  end;

  word_t: record
    present: boolean;
    good: boolean;
    far_lock: boolean;
    xoff: boolean;
    after_loss: boolean;
  end;

var
  -- core and transmit side
  core_link_up: boolean;
  core_xoff: array [0..XOFF_DELAY-1] of boolean;
  fifo_count: 0..FIFO_CELLS;
  link_up_tx: boolean;
  tx_mode: tx_mode_t;

  -- slot on its way to the far end
  forward: slot_t;

  -- far end
  far_locked: boolean;
  far_count: 0..FAR_LOCK_SLOTS;
  far_xoff: boolean;

  -- flow-control lanes
  fc_running: boolean;
  fc_stopping: boolean;
  word_phase: 0..1;
  fc_word: word_t;

  -- fc_clk monitor in tx_clk
  window_phase: 0..WINDOW_SLOTS-1;
  window_spoiled: boolean;
  clock_good: boolean;
  good_windows: 0..GOOD_WINDOWS;

  -- flow-control receiver in fc_clk
  rx_locked: boolean;
  rx_count: 0..LOCK_WORDS;
  rx_far_lock: boolean;
  rx_xoff: boolean;

  -- checker state
  far_news: boolean;
  clock_news: boolean;
  stop_age: 0..STOP_SLOTS;
  clock_lost: boolean;
  fresh_words: 0..LOCK_WORDS;
  fresh_far_lock: boolean;
  skid_cells: 0..SKID_CELLS;

procedure ResetReceiver();
begin
  rx_locked := false;
  rx_count := 0;
  rx_far_lock := false;
  rx_xoff := false;
  far_news := false;
end;

procedure FarEndLost();
begin
  if far_locked then far_news := true; endif;
  far_locked := false;
  far_count := 0;
end;

procedure FarEndReceive(slot: slot_t);
begin
  if slot.kind = CELL & !far_locked then
    assert slot.sent_locked | slot.excused "cell reached a far end known to be unlocked";
  endif;

  if far_locked then
    if slot.kind = BAD_SLOT then
      far_count := far_count + 1;
      if far_count = FAR_LOSS_SLOTS then FarEndLost(); endif;
    else
      far_count := 0;
    endif;
  else
    if slot.kind = TRAINING then
      far_count := far_count + 1;
      if far_count = FAR_LOCK_SLOTS then
        far_locked := true;
        far_count := 0;
      endif;
    else
      far_count := 0;
    endif;
  endif;
end;

procedure ReceiverTakeWord(word: word_t);
begin
  if word.good then
    if word.after_loss then far_news := false; endif;
    rx_far_lock := word.far_lock;
    rx_xoff := word.xoff;
    if word.xoff & far_xoff & isundefined(skid_cells) then skid_cells := 0; endif;
    if clock_lost then
      if fresh_words < LOCK_WORDS then fresh_words := fresh_words + 1; endif;
      fresh_far_lock := word.far_lock;
    endif;
  endif;

  if rx_locked then
    if word.good then
      rx_count := 0;
    else
      rx_count := rx_count + 1;
      if rx_count = LOSS_WORDS then
        rx_locked := false;
        rx_count := 0;
      endif;
    endif;
  else
    if word.good then
      rx_count := rx_count + 1;
      if rx_count = LOCK_WORDS then
        rx_locked := true;
        rx_count := 0;
      endif;
    else
      rx_count := 0;
    endif;
  endif;
end;

procedure MonitorSlot();
begin
  -- The slot in which the clock stops counts as good, because the stop can
  -- fall late enough to leave 28 edges in the window. A modelled stop
  -- therefore lasts at least one more slot, and shorter glitches appear only
  -- as bad words.
  if !fc_running & !fc_stopping then window_spoiled := true; endif;

  if window_phase = WINDOW_SLOTS-1 then
    if window_spoiled then
      if clock_good then
        if HOLD_FC_RESET then ResetReceiver(); endif;
        clock_lost := true;
        fresh_words := 0;
        fresh_far_lock := false;
      endif;
      clock_good := false;
      good_windows := 0;
    else
      if good_windows < GOOD_WINDOWS then good_windows := good_windows + 1; endif;
      if good_windows = GOOD_WINDOWS then clock_good := true; endif;
    endif;
    window_phase := 0;
    window_spoiled := false;
  else
    window_phase := window_phase + 1;
  endif;
end;

procedure Slot(clock_event: clock_event_t; xoff_flip: boolean; push: 0..2;
               slot_bad: boolean; word_bad: boolean);
var
  arriving: slot_t;
  delivered: word_t;
  was_far_locked: boolean;
  news_before: boolean;
  was_train: boolean;
  link_now: boolean;
begin
  arriving := forward;
  delivered := fc_word;
  was_far_locked := far_locked;
  news_before := far_news;

  -- clock and far-end events
  fc_stopping := false;
  switch clock_event
  case CLOCK_STOP:
    fc_running := false;
    fc_stopping := true;
    clock_news := true;
  case CLOCK_STOP_RESEAT:
    fc_running := false;
    fc_stopping := true;
    clock_news := true;
    FarEndLost();
    far_xoff := false;
  case CLOCK_START:
    fc_running := true;
    clock_news := false;
  endswitch;

  if xoff_flip then far_xoff := !far_xoff; endif;
  if !far_xoff then undefine skid_cells; endif;

  -- far end takes the slot sent last time
  FarEndReceive(arriving);
  if was_far_locked & !far_locked & delivered.present then
    delivered.after_loss := false;
  endif;

  -- far end sends a word every second slot
  undefine fc_word;
  fc_word.present := false;
  if fc_running & word_phase = 0 then
    fc_word.present := true;
    fc_word.good := !word_bad;
    fc_word.far_lock := far_locked;
    fc_word.xoff := far_xoff;
    fc_word.after_loss := far_news;
  endif;
  word_phase := 1 - word_phase;

  -- receiver takes the word sent last time
  if delivered.present & fc_running & clock_good then
    ReceiverTakeWord(delivered);
  endif;

  MonitorSlot();

  -- The scheduler commits a cell every 44 ns at most, so a slot can see two.
  -- It acts on XOFF as it was XOFF_DELAY slots ago.
  if core_link_up & !core_xoff[XOFF_DELAY-1] then
    for i := 1 to push do
      if fifo_count < FIFO_CELLS then fifo_count := fifo_count + 1; endif;
    endfor;
  endif;

  -- slot boundary
  was_train := tx_mode = TRAIN;
  if link_up_tx then tx_mode := RUN; else tx_mode := TRAIN; endif;

  if was_train & tx_mode = RUN & clock_lost then
    assert fresh_words = LOCK_WORDS & fresh_far_lock "left TRAIN on state from before the clock loss";
    clock_lost := false;
    undefine fresh_words;
    undefine fresh_far_lock;
  endif;

  undefine forward;
  if tx_mode = TRAIN then
    forward.kind := TRAINING;
  elsif fifo_count > 0 then
    forward.kind := CELL;
    fifo_count := fifo_count - 1;

    -- The transmitter acts on link state one slot old, so a loss seen in
    -- this slot still excuses the cell.
    forward.sent_locked := was_far_locked | far_locked;
    forward.excused := far_news | news_before;

    if !isundefined(skid_cells) then
      assert skid_cells < SKID_CELLS "more cells than the skid after XOFF";
      skid_cells := skid_cells + 1;
    endif;
  else
    forward.kind := IDLE;
  endif;
  if slot_bad then
    undefine forward;
    forward.kind := BAD_SLOT;
  endif;

  -- a loss must stop the transmitter within 1 us
  if tx_mode = TRAIN then clock_news := false; endif;
  if (far_news | clock_news) & tx_mode = RUN then
    if isundefined(stop_age) then stop_age := 0; endif;
    assert stop_age < STOP_SLOTS "transmitter still running 1 us after a loss";
    stop_age := stop_age + 1;
  else
    undefine stop_age;
  endif;

  -- crossings into tx_clk and core_clk
  if NEED_FAR_LOCK then
    link_now := clock_good & rx_locked & rx_far_lock;
  else
    link_now := clock_good & rx_locked;
  endif;
  link_up_tx := link_now;
  core_link_up := link_now;
  for i := XOFF_DELAY-1 to 1 by -1 do core_xoff[i] := core_xoff[i-1]; endfor;
  core_xoff[0] := rx_xoff | !link_now;
end;

startstate "reset"
begin
  core_link_up := false;
  for i := 0 to XOFF_DELAY-1 do core_xoff[i] := true; endfor;
  fifo_count := 0;
  link_up_tx := false;
  tx_mode := TRAIN;

  undefine forward;
  forward.kind := TRAINING;

  far_locked := false;
  far_count := 0;
  far_xoff := false;

  fc_running := true;
  fc_stopping := false;
  word_phase := 0;
  undefine fc_word;
  fc_word.present := false;

  window_phase := 0;
  window_spoiled := false;
  clock_good := false;
  good_windows := 0;

  ResetReceiver();

  clock_news := false;
  undefine stop_age;
  clock_lost := false;
  undefine fresh_words;
  undefine fresh_far_lock;
  undefine skid_cells;
end;

-- A corrupted word only where a word is sent, and no more cells pushed than
-- the FIFO takes. Other firings would give exactly the successor of one that
-- is kept, so the states and the checks stay the same.
ruleset clock_event: clock_event_t; xoff_flip: boolean; push: 0..2;
        slot_bad: boolean; word_bad: boolean do
  rule "slot"
    (clock_event = CLOCK_KEEP
     | (clock_event = CLOCK_START & !fc_running & !fc_stopping)
     | ((clock_event = CLOCK_STOP | clock_event = CLOCK_STOP_RESEAT) & fc_running))
    & (!word_bad
       | word_phase = 0 & (clock_event = CLOCK_START | clock_event = CLOCK_KEEP & fc_running))
    & (push = 0 | core_link_up & !core_xoff[XOFF_DELAY-1] & push <= FIFO_CELLS - fifo_count)
  ==>
  begin
    Slot(clock_event, xoff_flip, push, slot_bad, word_bad);
  end;
end;

liveness "link comes up again"
  tx_mode = RUN;

liveness "crossing FIFO drains"
  fifo_count = 0;
