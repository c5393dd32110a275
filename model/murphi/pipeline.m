-- Cycle model of one owner-table bank, its update path and the request tracker CAM

const
  SETS: 1;
  LINES: 2;
  DEPTH: 2;
  UPDATES: 3;
  TRAIN_SLOTS: 2;
  QUEUE_SLOTS: 2;
  WLB_SLOTS: 2;

  -- Each switch, when true, restores an earlier behaviour that fails a check.
  OLD_WLB_ONLY: false;
  OLD_NO_INFLIGHT: false;
  OLD_HOLD_IN_FREEING_ENTRY: false;
  OLD_NO_LOOKUP_COMPARE: false;

type
  set_t: 0..SETS-1;
  line_t: 0..LINES-1;
  entry_t: 0..DEPTH-1;
  update_t: 0..UPDATES-1;
  row_t: array [update_t] of boolean;

  stage_t: record
    valid: boolean;
    update: boolean;
    set: set_t;
    line: line_t;
    predict: boolean;
    id: update_t;
    bypass_valid: boolean;
    bypass: row_t;
    read: row_t;
  end;

  pending_t: record
    valid: boolean;
    set: set_t;
    row: row_t;
  end;

  train_t: record
    valid: boolean;
    set: set_t;
    id: update_t;
  end;

  entry_state_t: enum { E_FREE, E_PRED, E_HOME, E_RELEASE };

  entry_rec_t: record
    state: entry_state_t;
    line: line_t;
    held: boolean;
  end;

var
  l1: stage_t;
  l2: stage_t;
  l3: stage_t;
  l4: stage_t;
  training: array [0..TRAIN_SLOTS-1] of train_t;
  queue: array [0..QUEUE_SLOTS-1] of pending_t;
  wlb: array [0..WLB_SLOTS-1] of pending_t;
  sram: array [set_t] of row_t;
  shadow: array [set_t] of row_t;
  issued: 0..UPDATES;

  tracker: array [entry_t] of entry_rec_t;
  forward_valid: boolean;
  forward_line: line_t;
  rider_valid: boolean;

-- row and count functions

function empty_row(): row_t;
var r: row_t;
begin
  for u: update_t do r[u] := false; endfor;
  return r;
end;

function same_row(a: row_t; b: row_t): boolean;
begin
  return forall u: update_t do a[u] = b[u] endforall;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

function lookups_in_flight(): 0..4;
var n: 0..4;
begin
  n := 0;
  if l1.valid & !l1.update then n := n + 1; endif;
  if l2.valid & !l2.update then n := n + 1; endif;
  if l3.valid & !l3.update then n := n + 1; endif;
  if l4.valid & !l4.update then n := n + 1; endif;
  return n;
end;

function free_entries(): 0..DEPTH;
var n: 0..DEPTH;
begin
  n := 0;
  for e: entry_t do
    if tracker[e].state = E_FREE then n := n + 1; endif;
  endfor;
  return n;
end;

-- youngest queued or buffered row of a set, queue ahead of the write line buffer
function youngest_valid(s: set_t; use_queue: boolean): boolean;
begin
  return (use_queue & exists i: 0..QUEUE_SLOTS-1 do queue[i].valid & queue[i].set = s endexists)
         | (exists i: 0..WLB_SLOTS-1 do wlb[i].valid & wlb[i].set = s endexists);
end;

function youngest(s: set_t; use_queue: boolean): row_t;
var r: row_t;
begin
  r := empty_row();
  for i: 0..WLB_SLOTS-1 do
    if wlb[i].valid & wlb[i].set = s then r := wlb[i].row; endif;
  endfor;
  if use_queue then
    for i: 0..QUEUE_SLOTS-1 do
      if queue[i].valid & queue[i].set = s then r := queue[i].row; endif;
    endfor;
  endif;
  return r;
end;

startstate
begin
  clear_stage(l1);
  clear_stage(l2);
  clear_stage(l3);
  clear_stage(l4);
  for i: 0..TRAIN_SLOTS-1 do undefine training[i]; training[i].valid := false; endfor;
  for i: 0..QUEUE_SLOTS-1 do undefine queue[i]; queue[i].valid := false; endfor;
  for i: 0..WLB_SLOTS-1 do undefine wlb[i]; wlb[i].valid := false; endfor;
  for s: set_t do
    sram[s] := empty_row();
    shadow[s] := empty_row();
  endfor;
  issued := 0;
  for e: entry_t do
    undefine tracker[e];
    tracker[e].state := E_FREE;
    tracker[e].held := false;
  endfor;
  forward_valid := false;
  undefine forward_line;
  rider_valid := false;
end;

-- One rule is one mesh_clk cycle. The parameters are this cycle's inputs:
-- a lookup at L0 (0 none, else line and prediction), a training update,
-- a forward captured at snp_in, an entry completing, the entry where the
-- release round robin starts (free, so every pointer value is covered) and a
-- busy forward tracker. A busy forward tracker takes nothing from the release
-- slot or snp_in, so the snp_in forward waits in its input register as it
-- does behind a full forward queue. The rider is still taken, because the
-- forward queue always has room for it.
ruleset lookup_in: 0..2*LINES; update_in: 0..SETS; forward_in: 0..LINES; complete_in: 0..DEPTH;
        release_first: entry_t; forward_tracker_busy: boolean do
rule "clock"
  (complete_in = 0 | tracker[complete_in - 1].state = E_PRED | tracker[complete_in - 1].state = E_HOME)
  & (update_in = 0 | issued < UPDATES)
==>
var completing: boolean;
var was_pred: boolean;
var c: entry_t;
var intake_taken: boolean;
var hold_entry: 0..DEPTH;
var hold_new: boolean;
var ride: boolean;
var new_rider: boolean;
var forward_done: boolean;
var older: boolean;
var lookup_enters: boolean;
var row: row_t;
var new_row: row_t;
var queued: boolean;
var write_done: boolean;
var next_l1: stage_t;
var free_slot: 0..DEPTH;
var first: boolean;
var releasing: entry_t;
begin
  completing := complete_in > 0;
  was_pred := false;
  if completing then
    c := complete_in - 1;
    was_pred := tracker[c].state = E_PRED;
  endif;
  intake_taken := false;
  lookup_enters := lookup_in > 0 & free_entries() > lookups_in_flight();

  -- L4 allocation, rider first at the forward tracker
  hold_new := false;
  free_slot := DEPTH;
  if l4.valid & !l4.update then
    first := true;
    for e: entry_t do
      if first & tracker[e].state = E_FREE & !(completing & e = c) then
        free_slot := e;
        first := false;
      endif;
    endfor;
    assert free_slot < DEPTH "L4 lookup finds no free entry";
  endif;
  if rider_valid then
    if l4.predict then
      hold_new := true;
    else
      intake_taken := true;
    endif;
  endif;

  -- completion and release
  if completing then
    if tracker[c].held then
      tracker[c].state := E_RELEASE;
    else
      tracker[c].state := E_FREE;
      if !OLD_HOLD_IN_FREEING_ENTRY then
        undefine tracker[c].line;
      endif;
    endif;
  endif;

  -- forward compare against entries, L4 and L3
  new_rider := false;
  forward_done := false;
  if forward_valid then
    hold_entry := DEPTH;
    for e: entry_t do
      if hold_entry = DEPTH & tracker[e].state = E_PRED & tracker[e].line = forward_line & !tracker[e].held then
        hold_entry := e;
      endif;
    endfor;
    if OLD_HOLD_IN_FREEING_ENTRY & completing then
      if was_pred & tracker[c].state = E_FREE & tracker[c].line = forward_line & hold_entry = DEPTH then
        hold_entry := c;
      endif;
    endif;

    -- order check: a predicted request for the line that passed L2 first
    older := hold_entry < DEPTH
             | (exists e: entry_t do
                  tracker[e].state = E_PRED & tracker[e].line = forward_line & !tracker[e].held
                endexists)
             | (l4.valid & !l4.update & l4.line = forward_line & l4.predict & !hold_new)
             | (l3.valid & !l3.update & l3.line = forward_line & l3.predict);

    if hold_entry < DEPTH then
      tracker[hold_entry].held := true;
      forward_done := true;
    elsif !OLD_NO_LOOKUP_COMPARE & l4.valid & !l4.update & l4.line = forward_line & l4.predict & !hold_new then
      hold_new := true;
      forward_done := true;
    elsif !OLD_NO_LOOKUP_COMPARE & l3.valid & !l3.update & l3.line = forward_line then
      new_rider := true;
      forward_done := true;
    else
      assert !older "home forward overtakes a predicted request";
    endif;
  endif;

  -- forward tracker intake: rider, then release, then snp_in
  if forward_tracker_busy then
    intake_taken := true;
  endif;
  for offset: entry_t do
    releasing := (release_first + offset) % DEPTH;
    if tracker[releasing].state = E_RELEASE & tracker[releasing].held & !intake_taken then
      tracker[releasing].held := false;
      tracker[releasing].state := E_FREE;
      undefine tracker[releasing].line;
      intake_taken := true;
    endif;
  endfor;
  if forward_valid & !forward_done & !intake_taken then
    intake_taken := true;
    forward_done := true;
  endif;

  -- allocate the L4 lookup
  if l4.valid & !l4.update then
    if l4.predict then
      tracker[free_slot].state := E_PRED;
    else
      tracker[free_slot].state := E_HOME;
    endif;
    tracker[free_slot].line := l4.line;
    tracker[free_slot].held := hold_new;
  endif;

  -- L3 row choice and update formation
  queued := false;
  if l3.valid then
    if OLD_WLB_ONLY then
      if youngest_valid(l3.set, false) then
        row := youngest(l3.set, false);
      else
        row := l3.read;
      endif;
    elsif l3.bypass_valid then
      row := l3.bypass;
    else
      row := l3.read;
    endif;
    if l3.update then
      assert same_row(row, shadow[l3.set]) "update reads a stale row";
    else
      assert same_row(row, shadow[l3.set]) "lookup reads a stale row";
    endif;
    if l3.update & !queue[QUEUE_SLOTS-1].valid then
      new_row := row;
      new_row[l3.id] := true;
      shadow[l3.set] := new_row;
      queued := true;
    endif;
  endif;

  -- SRAM write in a cycle without a read
  write_done := false;
  if !l2.valid & queue[0].valid then
    sram[queue[0].set] := queue[0].row;
    for i: 0..WLB_SLOTS-2 do wlb[i] := wlb[i + 1]; endfor;
    wlb[WLB_SLOTS-1] := queue[0];
    for i: 0..QUEUE_SLOTS-2 do queue[i] := queue[i + 1]; endfor;
    undefine queue[QUEUE_SLOTS-1];
    queue[QUEUE_SLOTS-1].valid := false;
  endif;
  if queued then
    first := true;
    for i: 0..QUEUE_SLOTS-1 do
      if first & !queue[i].valid then
        queue[i].valid := true;
        queue[i].set := l3.set;
        queue[i].row := new_row;
        first := false;
      endif;
    endfor;
  endif;

  -- L2 read
  if l2.valid then
    l2.read := sram[l2.set];
  endif;

  -- L1 entry: a lookup, else the training head
  clear_stage(next_l1);
  if lookup_enters then
    next_l1.valid := true;
    next_l1.update := false;
    next_l1.set := 0;
    next_l1.line := (lookup_in - 1) / 2;
    next_l1.predict := (lookup_in - 1) % 2 = 1;
  elsif training[0].valid then
    next_l1.valid := true;
    next_l1.update := true;
    next_l1.set := training[0].set;
    next_l1.id := training[0].id;
    for i: 0..TRAIN_SLOTS-2 do training[i] := training[i + 1]; endfor;
    undefine training[TRAIN_SLOTS-1];
    training[TRAIN_SLOTS-1].valid := false;
  endif;
  if next_l1.valid then
    next_l1.bypass_valid := youngest_valid(next_l1.set, true);
    if next_l1.bypass_valid then
      next_l1.bypass := youngest(next_l1.set, true);
    endif;
  endif;

  -- A row formed at L3 is the youngest for the reads now in L1 and L2.
  if queued & !OLD_NO_INFLIGHT then
    if l1.valid & l1.set = l3.set then
      l1.bypass_valid := true;
      l1.bypass := new_row;
    endif;
    if l2.valid & l2.set = l3.set then
      l2.bypass_valid := true;
      l2.bypass := new_row;
    endif;
  endif;

  -- training input, dropped when full
  if update_in > 0 then
    first := true;
    for i: 0..TRAIN_SLOTS-1 do
      if first & !training[i].valid then
        training[i].valid := true;
        training[i].set := update_in - 1;
        training[i].id := issued;
        first := false;
      endif;
    endfor;
    issued := issued + 1;
  endif;

  -- advance the stages
  rider_valid := new_rider;
  l4 := l3;
  if l4.valid & l4.update then
    clear_stage(l4);
  endif;
  l3 := l2;
  l2 := l1;
  l1 := next_l1;
  if !l1.valid then clear_stage(l1); endif;

  -- snp_in input register, held while its forward waits
  if forward_done | !forward_valid then
    if forward_in > 0 then
      forward_valid := true;
      forward_line := forward_in - 1;
    else
      forward_valid := false;
      undefine forward_line;
    endif;
  endif;
end;
endruleset;

-- properties

invariant "no held forward in a free entry"
  forall e: entry_t do tracker[e].state = E_FREE -> !tracker[e].held endforall;

invariant "rider only beside a lookup"
  rider_valid -> (l4.valid & !l4.update);

liveness "held forwards are released"
  (forall e: entry_t do !tracker[e].held endforall) & !forward_valid & !rider_valid;
