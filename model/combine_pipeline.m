-- Combine pipeline

const
  ID_COUNT: 2;
  LABEL_COUNT: 2;
  ADDER_LATENCY: 4;
  FOLD_LEVELS: 1;
  PARENT: 2;
  ABORT_EVERY_OPEN_ID: true;
  BUSY_WHILE_ENTRY_PRESENT: true;
  MARK_CLOSED_WORDS: true;
  WAIT_FOR_PORTS: false;
  PROVE_SETTLING: true;
  RESETS: 1;
  WAITING_ID: 1;
  SCHEDULE_LENGTH: 13;

type
  rid_t: 0..ID_COUNT-1;
  link_t: 0..2;
  child_t: 0..1;
  label_t: 0..LABEL_COUNT-1;
  stage_t: 0..ADDER_LATENCY-1;
  phase_t: enum {IDLE, FOLD, CHILDREN, SEND, WAIT_BCAST, FORWARD, RESULT};
  op_t: enum {FOLD_ADD, CHILD_ADD};

  -- two-flop synchronizer, first stage may resolve one cycle late
  sync_t: record
    stage1: boolean;
    stage2: boolean;
    late: boolean;
  end;

  word_t: record
    valid: boolean;
    rid: rid_t;
    broadcast: boolean;
    label: label_t;
    closed: boolean;
  end;

  id_state_t: record
    phase: phase_t;
    child: child_t;
    waiting: boolean;
    label: label_t;
    used: array [child_t] of boolean;
    value: label_t;
  end;

  adder_stage_t: record
    valid: boolean;
    rid: rid_t;
    op: op_t;
  end;

  core_t: record
    open: array [rid_t] of boolean;
    id: array [rid_t] of id_state_t;
    counting: array [rid_t] of boolean;
    count_label: array [rid_t] of label_t;
    next_label: array [rid_t] of 0..LABEL_COUNT;

    fold_busy: boolean;
    fold_rid: rid_t;
    fold_level: 0..FOLD_LEVELS-1;
    fold_waiting: boolean;
    adder: array [stage_t] of adder_stage_t;

    read_valid: boolean;
    read_rid: rid_t;
    read_link: link_t;
    operand_valid: boolean;
    operand_rid: rid_t;
    operand_link: link_t;
    operand_label: label_t;
    round_robin: rid_t;

    read_toggle: array [rid_t] of array [link_t] of boolean;
    write_sync: array [rid_t] of array [link_t] of sync_t;

    request: boolean;
    ack_sync: sync_t;
    hold_rid: rid_t;
    hold_broadcast: boolean;
    hold_label: label_t;
    hold_target: array [link_t] of boolean;

    result_valid: boolean;
    result_rid: rid_t;
    result_label: label_t;
    result_value: label_t;

    aborted: array [rid_t] of boolean;
    rx_unexpected: boolean;
    lost: array [rid_t] of boolean;
  end;

  link_side_t: record
    write_toggle: array [rid_t] of array [link_t] of boolean;
    stored: array [rid_t] of array [link_t] of word_t;
    read_sync: array [rid_t] of array [link_t] of sync_t;
    request_sync: sync_t;
    ack: boolean;
    sent: array [link_t] of boolean;
    incoming: array [link_t] of word_t;
    rx_occupied: boolean;
  end;

  child_model_t: record
    waiting: boolean;
    label: 0..LABEL_COUNT;
  end;

  parent_model_t: record
    has_partial: boolean;
    label: label_t;
  end;

var
  core: core_t;
  link: link_side_t;
  child_model: array [rid_t] of array [child_t] of child_model_t;
  parent_model: array [rid_t] of parent_model_t;
  spare_resets: 0..RESETS;
  tick: 0..SCHEDULE_LENGTH-1;
  late: array [rid_t] of array [link_t] of boolean;
  late_seen: boolean;

-- Helpers

-- Fix the edge order at 8 clk_core edges to 5 clk_link edges (800 and
-- 500 MHz); the synchronizers' extra cycle covers the phase drift
function core_edge(t: 0..SCHEDULE_LENGTH-1): boolean;
begin
  return !(t = 1 | t = 4 | t = 6 | t = 9 | t = 11);
end;

function present(c: core_t; r: rid_t; l: link_t): boolean;
begin
  return c.write_sync[r][l].stage2 != c.read_toggle[r][l];
end;

function occupied(s: link_side_t; r: rid_t; l: link_t): boolean;
begin
  return s.write_toggle[r][l] != s.read_sync[r][l].stage2;
end;

function holding_busy(c: core_t): boolean;
begin
  return c.request != c.ack_sync.stage2;
end;

function role_mismatch(l: link_t; broadcast: boolean): boolean;
begin
  return broadcast != (l = PARENT);
end;

procedure clock_sync(var s: sync_t; input: boolean; slow: boolean);
begin
  s.stage2 := s.stage1;
  if input != s.stage1 & slow & !s.late then
    s.late := true;
  else
    s.stage1 := input;
    s.late := false;
  end;
end;

procedure clear_sync(var s: sync_t);
begin
  s.stage1 := false;
  s.stage2 := false;
  s.late := false;
end;

function sync_moving(s: sync_t; input: boolean): boolean;
begin
  return input != s.stage1 & !s.late;
end;

procedure clear_id(var id: id_state_t);
begin
  id.phase := IDLE;
  undefine id.child;
  id.waiting := false;
  undefine id.label;
  id.used[0] := false;
  id.used[1] := false;
  undefine id.value;
end;

procedure clear_word(var word: word_t);
begin
  word.valid := false;
  undefine word.rid;
  undefine word.broadcast;
  undefine word.label;
  undefine word.closed;
end;

procedure clear_adder_stage(var stage: adder_stage_t);
begin
  stage.valid := false;
  undefine stage.rid;
  undefine stage.op;
end;

procedure clear_read(var c: core_t);
begin
  c.read_valid := false;
  undefine c.read_rid;
  undefine c.read_link;
end;

procedure clear_operand(var c: core_t);
begin
  c.operand_valid := false;
  undefine c.operand_rid;
  undefine c.operand_link;
  undefine c.operand_label;
end;

procedure clear_fold(var c: core_t);
begin
  c.fold_busy := false;
  undefine c.fold_rid;
  undefine c.fold_level;
  c.fold_waiting := false;
end;

procedure clear_holding_data(var c: core_t);
begin
  undefine c.hold_rid;
  undefine c.hold_broadcast;
  undefine c.hold_label;
  for l: link_t do
    c.hold_target[l] := false;
  end;
end;

procedure clear_result(var c: core_t);
begin
  c.result_valid := false;
  undefine c.result_rid;
  undefine c.result_label;
  undefine c.result_value;
end;

-- Run one reduction of the folding ID, and a second only after a link reset.
-- The other ID starts in WAIT_BCAST with its partial sent and never restarts.
function label_allowed(r: rid_t; label: 0..LABEL_COUNT): boolean;
begin
  if r = WAITING_ID then
    return false;
  end;
  return label = 0 | (spare_resets = 0 & label < LABEL_COUNT);
end;

function in_progress(c: core_t; r: rid_t): boolean;
begin
  return c.counting[r] | c.id[r].phase != IDLE;
end;

function entry_claimed(c: core_t; r: rid_t; l: link_t): boolean;
begin
  return (c.read_valid & c.read_rid = r & c.read_link = l)
       | (c.operand_valid & c.operand_rid = r & c.operand_link = l);
end;

function noted_closed(s: link_side_t; r: rid_t; l: link_t): boolean;
begin
  return MARK_CLOSED_WORDS & s.stored[r][l].closed;
end;

function scrub_target(c: core_t; s: link_side_t; r: rid_t; l: link_t): boolean;
begin
  return present(c, r, l) & !entry_claimed(c, r, l)
       & (!c.open[r] | noted_closed(s, r, l) | role_mismatch(l, s.stored[r][l].broadcast));
end;

-- The ports note a word sampled while the IDs are closed
function ids_closed(c: core_t): boolean;
begin
  return forall r: rid_t do !c.open[r] endforall;
end;

-- Release an entry; a release of an entry that is not present is a fault
procedure release(var c: core_t; before: core_t; r: rid_t; l: link_t);
begin
  if !present(before, r, l) | c.read_toggle[r][l] != before.read_toggle[r][l] then
    error "entry released twice";
  end;
  c.read_toggle[r][l] := !c.read_toggle[r][l];
end;

function read_request(c: core_t; s: link_side_t; r: rid_t): boolean;
begin
  if c.id[r].phase = CHILDREN & !c.id[r].waiting
     & !(c.operand_valid & c.operand_rid = r) then
    return present(c, r, c.id[r].child) & !s.stored[r][c.id[r].child].broadcast
         & !noted_closed(s, r, c.id[r].child);
  end;
  if c.id[r].phase = WAIT_BCAST then
    return present(c, r, PARENT) & s.stored[r][PARENT].broadcast
         & !noted_closed(s, r, PARENT);
  end;
  return false;
end;

function settled(): boolean;
begin
  return !core.fold_busy & !core.result_valid & !holding_busy(core)
       & link.request_sync.stage2 = link.ack
       & (forall r: rid_t do !core.counting[r] & core.id[r].phase = IDLE endforall)
       & (forall l: link_t do !link.incoming[l].valid endforall)
       & (forall r: rid_t do forall c: child_t do !child_model[r][c].waiting endforall endforall)
       & (forall r: rid_t do forall l: link_t do !present(core, r, l) endforall endforall);
end;

-- Start state

startstate
begin
  for r: rid_t do
    core.open[r] := true;
    clear_id(core.id[r]);
    core.counting[r] := false;
    undefine core.count_label[r];
    core.next_label[r] := 0;
    core.aborted[r] := false;
    core.lost[r] := false;
    for l: link_t do
      core.read_toggle[r][l] := false;
      clear_sync(core.write_sync[r][l]);
      link.write_toggle[r][l] := false;
      clear_word(link.stored[r][l]);
      clear_sync(link.read_sync[r][l]);
    end;
    for c: child_t do
      child_model[r][c].waiting := false;
      child_model[r][c].label := 0;
    end;
    parent_model[r].has_partial := false;
    undefine parent_model[r].label;
  end;

  clear_fold(core);
  for i: stage_t do
    clear_adder_stage(core.adder[i]);
  end;
  clear_read(core);
  clear_operand(core);
  core.round_robin := 0;
  core.request := false;
  clear_sync(core.ack_sync);
  clear_holding_data(core);
  clear_result(core);
  core.rx_unexpected := false;

  clear_sync(link.request_sync);
  link.ack := false;
  for l: link_t do
    link.sent[l] := false;
    clear_word(link.incoming[l]);
  end;
  link.rx_occupied := false;
  spare_resets := RESETS;
  tick := 0;

  -- Place one ID in WAIT_BCAST, its children waiting and its parent holding the sum
  core.id[WAITING_ID].phase := WAIT_BCAST;
  core.id[WAITING_ID].label := 0;
  core.id[WAITING_ID].used[0] := true;
  core.id[WAITING_ID].used[1] := true;
  core.next_label[WAITING_ID] := 1;
  for c: child_t do
    child_model[WAITING_ID][c].waiting := true;
  end;
  parent_model[WAITING_ID].has_partial := true;
  parent_model[WAITING_ID].label := 0;

  for r: rid_t do
    for l: link_t do
      late[r][l] := false;
    end;
  end;
  late_seen := false;
end;

-- Intake: first site of a reduction

ruleset r: rid_t do
  rule "take first site"
    core.open[r] & !core.counting[r] & label_allowed(r, core.next_label[r])
  ==>
  begin
    core.counting[r] := true;
    core.count_label[r] := core.next_label[r];
    core.next_label[r] := core.next_label[r] + 1;
  end;
end;

-- Core clock edge

ruleset slow: boolean; drain: 0..ID_COUNT; ready: boolean; scrub: 0..6 do
  rule "core cycle"
    core_edge(tick)
    & (!slow | exists r: rid_t do exists l: link_t do
        sync_moving(core.write_sync[r][l], link.write_toggle[r][l]) endexists endexists
      | sync_moving(core.ack_sync, link.ack))
    & (drain = ID_COUNT
       | (core.counting[drain] & core.id[drain].phase = IDLE & !core.fold_busy))
    & (!ready | core.result_valid)
    & (scrub = 6 | scrub_target(core, link, scrub / 3, scrub % 3))
  ==>
  var
    before: core_t;
    issued: boolean;
    done: adder_stage_t;
    r: rid_t;
    l: link_t;
    picked: boolean;
  begin
    before := core;
    tick := (tick + 1) % SCHEDULE_LENGTH;

    -- Clock synchronizers
    for i: rid_t do
      for j: link_t do
        clock_sync(core.write_sync[i][j], link.write_toggle[i][j], slow);
      end;
    end;
    clock_sync(core.ack_sync, link.ack, slow);

    -- Retire adder output
    done := before.adder[ADDER_LATENCY - 1];
    for i := ADDER_LATENCY - 1 to 1 by -1 do
      core.adder[i] := before.adder[i - 1];
    end;
    clear_adder_stage(core.adder[0]);
    if done.valid then
      if done.op = FOLD_ADD then
        if before.fold_level + 1 < FOLD_LEVELS then
          core.fold_level := before.fold_level + 1;
          core.fold_waiting := false;
        else
          clear_fold(core);
          core.id[done.rid].phase := CHILDREN;
          core.id[done.rid].child := 0;
        end;
      else
        core.id[done.rid].waiting := false;
        if before.id[done.rid].child = 0 then
          core.id[done.rid].child := 1;
        else
          undefine core.id[done.rid].child;
          core.id[done.rid].phase := SEND;
        end;
      end;
    end;

    -- Issue to adder, fold first
    issued := false;
    if before.fold_busy & !before.fold_waiting then
      core.adder[0].valid := true;
      core.adder[0].rid := before.fold_rid;
      core.adder[0].op := FOLD_ADD;
      core.fold_waiting := true;
      issued := true;
    end;
    if !issued & before.operand_valid then
      r := before.operand_rid;
      l := before.operand_link;
      if core.id[r].used[l] then
        error "child partial used twice";
      end;
      if before.operand_label != before.id[r].label then
        error "child partial of another reduction";
      end;
      core.id[r].used[l] := true;
      core.id[r].waiting := true;
      release(core, before, r, l);
      core.adder[0].valid := true;
      core.adder[0].rid := r;
      core.adder[0].op := CHILD_ADD;
      clear_operand(core);
    end;

    -- Take read data
    if before.read_valid then
      r := before.read_rid;
      l := before.read_link;
      if late[r][l] then
        error "late word taken";
      end;
      if l = PARENT then
        if link.stored[r][l].label != before.id[r].label then
          error "broadcast of another reduction taken";
        end;
        release(core, before, r, l);
        core.id[r].value := link.stored[r][l].label;
        core.id[r].phase := FORWARD;
      else
        core.operand_valid := true;
        core.operand_rid := r;
        core.operand_link := l;
        core.operand_label := link.stored[r][l].label;
      end;
      clear_read(core);
    end;

    -- Start a read, round robin over IDs
    if !before.read_valid & !before.operand_valid then
      picked := false;
      for k: rid_t do
        r := (before.round_robin + k) % ID_COUNT;
        if !picked & read_request(before, link, r) then
          picked := true;
          core.read_valid := true;
          core.read_rid := r;
          if before.id[r].phase = WAIT_BCAST then
            core.read_link := PARENT;
          else
            core.read_link := before.id[r].child;
          end;
          core.round_robin := (r + 1) % ID_COUNT;
        end;
      end;
    end;

    -- Load holding register
    if !holding_busy(before) then
      picked := false;
      for k: rid_t do
        if !picked & (before.id[k].phase = SEND | before.id[k].phase = FORWARD) then
          picked := true;
          core.hold_rid := k;
          for j: link_t do
            core.hold_target[j] := false;
          end;
          if before.id[k].phase = SEND then
            core.hold_broadcast := false;
            core.hold_label := before.id[k].label;
            core.hold_target[PARENT] := true;
            core.id[k].phase := WAIT_BCAST;
          else
            core.hold_broadcast := true;
            core.hold_label := before.id[k].value;
            core.hold_target[0] := true;
            core.hold_target[1] := true;
            core.id[k].phase := RESULT;
          end;
          core.request := !before.request;
        end;
      end;
    end;

    -- Deliver and load result register
    if before.result_valid & ready then
      if before.result_value != before.result_label then
        error "result of another reduction";
      end;
      clear_result(core);
    end;
    if !before.result_valid | ready then
      picked := false;
      for k: rid_t do
        if !picked & before.id[k].phase = RESULT then
          picked := true;
          core.result_valid := true;
          core.result_rid := k;
          core.result_label := before.id[k].label;
          core.result_value := before.id[k].value;
          clear_id(core.id[k]);
        end;
      end;
    end;

    -- Scrub one entry
    if scrub != 6 then
      release(core, before, scrub / 3, scrub % 3);
      core.rx_unexpected := true;
    end;

    -- Hand over lane partials
    if drain != ID_COUNT then
      core.counting[drain] := false;
      core.id[drain].phase := FOLD;
      core.id[drain].label := before.count_label[drain];
      undefine core.count_label[drain];
      core.fold_busy := true;
      core.fold_rid := drain;
      core.fold_level := 0;
      core.fold_waiting := false;
    end;
  end;
end;

-- Link clock edge

ruleset slow: boolean; arrive: 0..3; send: boolean do
  rule "link cycle"
    !core_edge(tick)
    & (!slow | exists r: rid_t do exists l: link_t do
        sync_moving(link.read_sync[r][l], core.read_toggle[r][l]) endexists endexists
      | sync_moving(link.request_sync, core.request))
    & (arrive = 3 & (forall l: link_t do !link.incoming[l].valid endforall)
       | arrive != 3 & link.incoming[arrive].valid)
    & (!send | link.request_sync.stage2 != link.ack)
  ==>
  var
    before: link_side_t;
    word: word_t;
    target: link_t;
    found: boolean;
  begin
    before := link;
    tick := (tick + 1) % SCHEDULE_LENGTH;

    -- Clock synchronizers
    for i: rid_t do
      for j: link_t do
        clock_sync(link.read_sync[i][j], core.read_toggle[i][j], slow);
      end;
    end;
    clock_sync(link.request_sync, core.request, slow);

    -- Write one received word
    if arrive != 3 then
      word := before.incoming[arrive];
      clear_word(link.incoming[arrive]);
      if occupied(before, word.rid, arrive) then
        link.rx_occupied := true;
      else
        if present(core, word.rid, arrive) then
          error "entry written while owned";
        end;
        link.write_toggle[word.rid][arrive] := !before.write_toggle[word.rid][arrive];
        link.stored[word.rid][arrive] := word;
        late[word.rid][arrive] := word.closed;
        if word.closed then
          late_seen := true;
        end;
      end;
    end;

    -- Send holding register to one port
    if send then
      found := false;
      for j: link_t do
        if !found & core.hold_target[j] & !before.sent[j] then
          found := true;
          target := j;
        end;
      end;
      link.sent[target] := true;
      if target = PARENT then
        parent_model[core.hold_rid].has_partial := true;
        parent_model[core.hold_rid].label := core.hold_label;
      else
        if child_model[core.hold_rid][target].label != core.hold_label
           | !child_model[core.hold_rid][target].waiting then
          error "child given a broadcast it did not wait for";
        end;
        child_model[core.hold_rid][target].waiting := false;
        child_model[core.hold_rid][target].label := core.hold_label + 1;
      end;
      if forall j: link_t do !core.hold_target[j] | link.sent[j] endforall then
        link.ack := !before.ack;
        for j: link_t do
          link.sent[j] := false;
        end;
      end;
    end;
  end;
end;

-- Neighbours

ruleset r: rid_t; c: child_t do
  rule "child sends partial"
    !child_model[r][c].waiting & label_allowed(r, child_model[r][c].label)
    & !link.incoming[c].valid
  ==>
  begin
    child_model[r][c].waiting := true;
    link.incoming[c].valid := true;
    link.incoming[c].rid := r;
    link.incoming[c].broadcast := false;
    link.incoming[c].label := child_model[r][c].label;
    link.incoming[c].closed := ids_closed(core);
  end;
end;

ruleset r: rid_t do
  rule "parent sends broadcast"
    parent_model[r].has_partial & !link.incoming[PARENT].valid
  ==>
  begin
    link.incoming[PARENT].valid := true;
    link.incoming[PARENT].rid := r;
    link.incoming[PARENT].broadcast := true;
    link.incoming[PARENT].label := parent_model[r].label;
    link.incoming[PARENT].closed := ids_closed(core);
    parent_model[r].has_partial := false;
    undefine parent_model[r].label;
  end;
end;

-- Link reset, both domains held long enough to overlap

rule "link reset"
  spare_resets > 0
==>
begin
  spare_resets := spare_resets - 1;

  for r: rid_t do
    for l: link_t do
      if present(core, r, l) | link.write_toggle[r][l] != core.write_sync[r][l].stage2 then
        core.lost[r] := true;
      end;
    end;
  end;
  for l: link_t do
    if link.incoming[l].valid then
      core.lost[link.incoming[l].rid] := true;
    end;
  end;

  -- Reset link side
  for r: rid_t do
    for l: link_t do
      late[r][l] := false;
      link.write_toggle[r][l] := false;
      clear_word(link.stored[r][l]);
      clear_sync(link.read_sync[r][l]);
    end;
  end;
  clear_sync(link.request_sync);
  link.ack := false;
  for l: link_t do
    link.sent[l] := false;
    clear_word(link.incoming[l]);
  end;
  link.rx_occupied := false;

  -- Abort in the core
  for r: rid_t do
    if in_progress(core, r) | (ABORT_EVERY_OPEN_ID & core.open[r]) then
      core.aborted[r] := true;
      core.open[r] := false;
      clear_id(core.id[r]);
      core.counting[r] := false;
      undefine core.count_label[r];
    end;
  end;
  clear_fold(core);
  for i: stage_t do
    clear_adder_stage(core.adder[i]);
  end;
  clear_read(core);
  clear_operand(core);
  for r: rid_t do
    for l: link_t do
      core.read_toggle[r][l] := false;
      clear_sync(core.write_sync[r][l]);
    end;
  end;
  core.request := false;
  clear_sync(core.ack_sync);
  clear_holding_data(core);
end;

-- Software reopens the IDs once the node reads idle. A word sampled while
-- the IDs were closed can still wait at a port unless software also waits
-- for the ports to drain.

rule "reopen IDs"
  (exists r: rid_t do !core.open[r] endexists)
  & !core.fold_busy & !core.result_valid & !holding_busy(core)
  & (forall r: rid_t do !core.counting[r] & core.id[r].phase = IDLE endforall)
  & (!WAIT_FOR_PORTS | forall l: link_t do !link.incoming[l].valid endforall)
  & (forall r: rid_t do forall l: link_t do
       link.write_toggle[r][l] = core.write_sync[r][l].stage2
       & link.read_sync[r][l].stage2 = core.read_toggle[r][l]
     endforall endforall)
  & (!BUSY_WHILE_ENTRY_PRESENT
     | forall r: rid_t do forall l: link_t do !present(core, r, l) endforall endforall)
==>
var
  fresh: 0..LABEL_COUNT;
begin
  -- Check that software saw the discarded words before it clears the flags
  if late_seen & !core.rx_unexpected
     & !exists r: rid_t do exists l: link_t do late[r][l] & present(core, r, l) endexists endexists then
    error "late word released without a flag";
  end;
  late_seen := false;

  for r: rid_t do
    fresh := core.next_label[r];
    for c: child_t do
      if child_model[r][c].waiting & child_model[r][c].label + 1 > fresh then
        fresh := child_model[r][c].label + 1;
      end;
      if !child_model[r][c].waiting & child_model[r][c].label > fresh then
        fresh := child_model[r][c].label;
      end;
    end;
    core.open[r] := true;
    core.aborted[r] := false;
    core.lost[r] := false;
    core.next_label[r] := fresh;
    for c: child_t do
      child_model[r][c].waiting := false;
      child_model[r][c].label := fresh;
    end;
    parent_model[r].has_partial := false;
    undefine parent_model[r].label;
  end;
  core.rx_unexpected := false;
  link.rx_occupied := false;
end;

rule "all reductions done"
  settled()
  & forall r: rid_t do !label_allowed(r, core.next_label[r]) endforall
==>
begin
end;

-- Properties

invariant "word lost to a reset belongs to an aborted ID"
  forall r: rid_t do core.lost[r] -> !core.open[r] & core.aborted[r] endforall;

invariant "holding register stable while requested"
  (core.request != link.ack | link.request_sync.stage2 != link.ack)
  -> !isundefined(core.hold_rid);

invariant "adder ops match waiting IDs"
  forall i: stage_t do
    core.adder[i].valid & core.adder[i].op = CHILD_ADD -> core.id[core.adder[i].rid].waiting
  endforall;

liveness "combine settles"
  !PROVE_SETTLING | settled();
