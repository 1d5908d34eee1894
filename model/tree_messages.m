-- Reduction tree messages

const
  NODE_COUNT: 3;
  ID_COUNT: 2;
  LABEL_COUNT: 2;
  ABORT_EVERY_OPEN_ID: true;
  BUSY_WHILE_ENTRY_PRESENT: true;
  MARK_CLOSED_WORDS: true;
  BUSY_WHILE_PORTS_SETTLE: true;
  ACK_ON_TRANSFER: true;
  MARK_ORPHAN_WORDS: true;
  SPONTANEOUS_STOPS: 1;
  LINK_RESETS: 1;
  CORE_RESETS: 1;

type
  node_t: 0..NODE_COUNT-1;
  rid_t: scalarset(ID_COUNT);
  label_t: 0..LABEL_COUNT-1;
  child_index_t: 0..1;
  phase_t: enum {IDLE, ACCUM, CHILDREN, SEND, WAIT_BCAST, FORWARD};

  word_t: record
    broadcast: boolean;
    label: label_t;
  end;

  -- output register of a sending port
  transmit_t: record
    valid: boolean;
    rid: rid_t;
    word: word_t;
    orphan: boolean;
  end;

  -- storage of a receiving port, up to the child buffer write
  receive_t: record
    valid: boolean;
    rid: rid_t;
    word: word_t;
    closed: boolean;
  end;

  entry_t: record
    present: boolean;
    word: word_t;
    closed: boolean;
  end;

  reduction_t: record
    phase: phase_t;
    label: label_t;
    child: child_index_t;
    value: label_t;
  end;

  holding_t: record
    busy: boolean;
    rid: rid_t;
    word: word_t;
    target: array [node_t] of boolean;
    pending: array [node_t] of boolean;
  end;

  node_state_t: record
    run: boolean;
    open: array [rid_t] of boolean;
    reduction: array [rid_t] of reduction_t;
    next: array [rid_t] of 0..LABEL_COUNT;
    entry: array [rid_t] of array [node_t] of entry_t;
    holding: holding_t;
    aborted: array [rid_t] of boolean;
    rx_unexpected: boolean;
    rx_occupied: boolean;
    lost: array [rid_t] of boolean;
  end;

var
  node: array [node_t] of node_state_t;
  transmit: array [node_t] of array [node_t] of transmit_t;
  receive: array [node_t] of array [node_t] of receive_t;
  spare_stops: 0..SPONTANEOUS_STOPS;
  spare_link_resets: 0..LINK_RESETS;
  spare_core_resets: 0..CORE_RESETS;
  disturbed: boolean;

-- Tree shape

-- Three nodes form the chain 0-1-2. Four nodes form a tree in which nodes 1
-- and 2 are children of the root and node 3 is the child of node 1.
function is_root(n: node_t): boolean;
begin
  return n = 0;
end;

function parent_of(n: node_t): node_t;
begin
  if n = 0 then
    return 0;
  end;
  if NODE_COUNT = 3 then
    return n - 1;
  end;
  if n = 3 then
    return 1;
  end;
  return 0;
end;

function child_count(n: node_t): 0..2;
begin
  if NODE_COUNT = 3 then
    if n < 2 then return 1; end;
    return 0;
  end;
  switch n
  case 0: return 2;
  case 1: return 1;
  else return 0;
  endswitch;
end;

function child_at(n: node_t; i: child_index_t): node_t;
begin
  if NODE_COUNT = 3 then
    return n + 1;
  end;
  if n = 0 then
    if i = 0 then return 1; end;
    return 2;
  end;
  return 3;
end;

function is_child(n: node_t; m: node_t): boolean;
begin
  return !is_root(m) & parent_of(m) = n;
end;

function is_parent(n: node_t; m: node_t): boolean;
begin
  return !is_root(n) & parent_of(n) = m;
end;

function linked(a: node_t; b: node_t): boolean;
begin
  return is_child(a, b) | is_child(b, a);
end;

-- Helpers

procedure clear_reduction(var reduction: reduction_t);
begin
  reduction.phase := IDLE;
  undefine reduction.label;
  undefine reduction.child;
  undefine reduction.value;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.present := false;
  undefine entry.word;
  entry.closed := false;
end;

procedure clear_holding(var holding: holding_t);
begin
  holding.busy := false;
  undefine holding.rid;
  undefine holding.word;
  for m: node_t do
    holding.target[m] := false;
    holding.pending[m] := false;
  end;
end;

procedure clear_transmit(var port: transmit_t);
begin
  port.valid := false;
  undefine port.rid;
  undefine port.word;
  port.orphan := false;
end;

procedure clear_receive(var port: receive_t);
begin
  port.valid := false;
  undefine port.rid;
  undefine port.word;
  port.closed := false;
end;

-- Retire the holding register once every port has taken or sent its word
procedure finish_holding(var holding: holding_t);
begin
  if forall k: node_t do !holding.target[k] & !holding.pending[k] endforall then
    clear_holding(holding);
  end;
end;

-- Hand the holding register's word to every free target port
procedure load_ports(n: node_t);
begin
  for m: node_t do
    if node[n].holding.target[m] & !transmit[n][m].valid then
      transmit[n][m].valid := true;
      transmit[n][m].rid := node[n].holding.rid;
      transmit[n][m].word := node[n].holding.word;
      transmit[n][m].orphan := false;
      node[n].holding.target[m] := false;
      node[n].holding.pending[m] := ACK_ON_TRANSFER;
    end;
  end;
  finish_holding(node[n].holding);
end;

-- Every ID opens and closes with the others at the receive ports
function ids_open(n: node_t): boolean;
begin
  return exists r: rid_t do node[n].open[r] endexists;
end;

function some_flag(n: node_t): boolean;
begin
  return node[n].rx_unexpected | node[n].rx_occupied
       | exists r: rid_t do node[n].aborted[r] endexists;
end;

-- Software stops the whole tree once it sees a flag, a cleared run bit, or
-- an ID closed while run is set (abort, core reset)
function evidence(): boolean;
begin
  return exists n: node_t do
           some_flag(n) | !node[n].run
           | exists r: rid_t do !node[n].open[r] endexists
         endexists;
end;

-- STATUS.combine_busy as software reads it
function engine_idle(n: node_t): boolean;
begin
  return !node[n].holding.busy
       & (forall r: rid_t do node[n].reduction[r].phase = IDLE endforall)
       & (!BUSY_WHILE_ENTRY_PRESENT
          | forall r: rid_t do forall m: node_t do !node[n].entry[r][m].present endforall endforall)
       & (!BUSY_WHILE_PORTS_SETTLE
          | forall m: node_t do !node[n].run -> !receive[n][m].valid | receive[n][m].closed endforall)
       & (!MARK_ORPHAN_WORDS
          | forall m: node_t do !(transmit[n][m].valid & transmit[n][m].orphan) endforall);
end;

function links_empty(): boolean;
begin
  return forall a: node_t do forall b: node_t do
           !transmit[a][b].valid & !receive[a][b].valid
         endforall endforall;
end;

function settled(): boolean;
begin
  return links_empty()
       & forall n: node_t do
           !node[n].holding.busy
           & forall r: rid_t do node[n].reduction[r].phase = IDLE endforall
         endforall;
end;

-- A word the receiving state cannot use is a protocol error, unless the
-- design discards and flags it (closed ID, wrong role)
function expected(n: node_t; rid: rid_t; from: node_t; word: word_t; closed: boolean): boolean;
var
  reduction: reduction_t;
begin
  reduction := node[n].reduction[rid];
  if !node[n].open[rid] | (MARK_CLOSED_WORDS & closed) then
    return true;
  end;
  if word.broadcast then
    if !is_parent(n, from) then
      return true;
    end;
    return reduction.phase = WAIT_BCAST;
  end;
  if !is_child(n, from) then
    return true;
  end;
  switch reduction.phase
  case IDLE, ACCUM:
    return true;
  case CHILDREN:
    return from = child_at(n, reduction.child)
         | (reduction.child = 0 & child_count(n) = 2 & from = child_at(n, 1));
  else
    return false;
  endswitch;
end;

function role_mismatch(n: node_t; m: node_t; word: word_t): boolean;
begin
  if word.broadcast then
    return !is_parent(n, m);
  end;
  return !is_child(n, m);
end;

-- Link reset at one end of a link

procedure reset_link_side(x: node_t);
begin
  for r: rid_t do
    for m: node_t do
      if node[x].entry[r][m].present then
        node[x].lost[r] := true;
      end;
      clear_entry(node[x].entry[r][m]);
    end;
  end;
  for m: node_t do
    if receive[x][m].valid then
      node[x].lost[receive[x][m].rid] := true;
    end;
    clear_receive(receive[x][m]);
    clear_transmit(transmit[x][m]);
  end;

  clear_holding(node[x].holding);

  for r: rid_t do
    if node[x].reduction[r].phase != IDLE | (ABORT_EVERY_OPEN_ID & node[x].open[r]) then
      node[x].aborted[r] := true;
      node[x].open[r] := false;
      clear_reduction(node[x].reduction[r]);
    end;
  end;

  node[x].rx_occupied := false;
end;

-- The result register is not modelled: a result leaves as soon as it is known
procedure return_result(n: node_t; r: rid_t);
begin
  if node[n].reduction[r].value != node[n].reduction[r].label then
    error "result belongs to another reduction";
  end;
  if node[n].reduction[r].label + 1 != node[n].next[r] then
    error "results out of order";
  end;
  clear_reduction(node[n].reduction[r]);
end;

procedure stop_node(n: node_t);
begin
  node[n].run := false;
  for r: rid_t do
    node[n].open[r] := false;
    clear_reduction(node[n].reduction[r]);
  end;
  disturbed := true;
end;

-- Start state

startstate
begin
  for n: node_t do
    node[n].run := true;
    for r: rid_t do
      node[n].open[r] := true;
      clear_reduction(node[n].reduction[r]);
      node[n].next[r] := 0;
      node[n].aborted[r] := false;
      node[n].lost[r] := false;
      for m: node_t do
        clear_entry(node[n].entry[r][m]);
      end;
    end;
    clear_holding(node[n].holding);
    node[n].rx_unexpected := false;
    node[n].rx_occupied := false;
  end;

  for a: node_t do
    for b: node_t do
      clear_transmit(transmit[a][b]);
      clear_receive(receive[a][b]);
    end;
  end;

  spare_stops := SPONTANEOUS_STOPS;
  spare_link_resets := LINK_RESETS;
  spare_core_resets := CORE_RESETS;
  disturbed := false;
end;

-- Reduction steps

ruleset n: node_t; r: rid_t do

  rule "take first site"
    node[n].run & node[n].open[r]
    & node[n].reduction[r].phase = IDLE & node[n].next[r] < LABEL_COUNT
  ==>
  begin
    node[n].reduction[r].phase := ACCUM;
    node[n].reduction[r].label := node[n].next[r];
    node[n].next[r] := node[n].next[r] + 1;
  end;

  rule "drain lanes"
    node[n].reduction[r].phase = ACCUM
  ==>
  begin
    if child_count(n) > 0 then
      node[n].reduction[r].phase := CHILDREN;
      node[n].reduction[r].child := 0;
    else
      node[n].reduction[r].phase := SEND;
    end;
  end;

  rule "add child partial"
    node[n].reduction[r].phase = CHILDREN
    & node[n].entry[r][child_at(n, node[n].reduction[r].child)].present
    & !node[n].entry[r][child_at(n, node[n].reduction[r].child)].word.broadcast
    & !node[n].entry[r][child_at(n, node[n].reduction[r].child)].closed
  ==>
  var
    child: node_t;
  begin
    child := child_at(n, node[n].reduction[r].child);
    if node[n].entry[r][child].word.label != node[n].reduction[r].label then
      error "sum mixes two reductions";
    end;
    clear_entry(node[n].entry[r][child]);

    if node[n].reduction[r].child + 1 < child_count(n) then
      node[n].reduction[r].child := node[n].reduction[r].child + 1;
    else
      undefine node[n].reduction[r].child;
      if is_root(n) then
        node[n].reduction[r].phase := FORWARD;
        node[n].reduction[r].value := node[n].reduction[r].label;
      else
        node[n].reduction[r].phase := SEND;
      end;
    end;
  end;

  rule "load partial for parent"
    node[n].reduction[r].phase = SEND & !node[n].holding.busy
  ==>
  begin
    node[n].holding.busy := true;
    node[n].holding.rid := r;
    node[n].holding.word.broadcast := false;
    node[n].holding.word.label := node[n].reduction[r].label;
    node[n].holding.target[parent_of(n)] := true;
    load_ports(n);
    node[n].reduction[r].phase := WAIT_BCAST;
  end;

  rule "take broadcast"
    node[n].reduction[r].phase = WAIT_BCAST
    & node[n].entry[r][parent_of(n)].present
    & node[n].entry[r][parent_of(n)].word.broadcast
    & !node[n].entry[r][parent_of(n)].closed
  ==>
  begin
    node[n].reduction[r].value := node[n].entry[r][parent_of(n)].word.label;
    clear_entry(node[n].entry[r][parent_of(n)]);
    if child_count(n) > 0 then
      node[n].reduction[r].phase := FORWARD;
    else
      return_result(n, r);
    end;
  end;

  rule "load broadcast for children"
    node[n].reduction[r].phase = FORWARD & !node[n].holding.busy
  ==>
  begin
    node[n].holding.busy := true;
    node[n].holding.rid := r;
    node[n].holding.word.broadcast := true;
    node[n].holding.word.label := node[n].reduction[r].value;
    for m: node_t do
      if is_child(n, m) then
        node[n].holding.target[m] := true;
      end;
    end;
    load_ports(n);
    return_result(n, r);
  end;

end;

-- Links

-- A port still busy with an earlier word takes the holding register's word later
ruleset n: node_t do
  rule "load port"
    node[n].holding.busy
    & exists m: node_t do node[n].holding.target[m] & !transmit[n][m].valid endexists
  ==>
  begin
    load_ports(n);
  end;
end;

ruleset n: node_t; m: node_t do

  -- The wire takes no time, so a transfer is the receiving port's sample
  rule "transfer word"
    transmit[n][m].valid & !receive[m][n].valid
  ==>
  begin
    receive[m][n].valid := true;
    receive[m][n].rid := transmit[n][m].rid;
    receive[m][n].word := transmit[n][m].word;
    receive[m][n].closed := !ids_open(m);

    -- An orphan left by a core reset must not acknowledge the word loaded after it
    if ACK_ON_TRANSFER & node[n].holding.busy
       & !(MARK_ORPHAN_WORDS & transmit[n][m].orphan) then
      node[n].holding.target[m] := false;
      node[n].holding.pending[m] := false;
      finish_holding(node[n].holding);
    end;
    clear_transmit(transmit[n][m]);
  end;

  rule "store word"
    receive[m][n].valid
  ==>
  var
    rid: rid_t;
    word: word_t;
    closed: boolean;
  begin
    rid := receive[m][n].rid;
    word := receive[m][n].word;
    closed := MARK_CLOSED_WORDS & receive[m][n].closed;
    clear_receive(receive[m][n]);

    if node[m].entry[rid][n].present then
      node[m].rx_occupied := true;
    else
      if !expected(m, rid, n, word, closed) then
        error "word arrives in a state that cannot use it";
      end;
      node[m].entry[rid][n].present := true;
      node[m].entry[rid][n].word := word;
      node[m].entry[rid][n].closed := closed;
    end;
  end;

  ruleset r: rid_t do
    rule "scrub entry"
      node[n].entry[r][m].present
      & (!node[n].open[r] | node[n].entry[r][m].closed
         | role_mismatch(n, m, node[n].entry[r][m].word))
    ==>
    begin
      clear_entry(node[n].entry[r][m]);
      node[n].rx_unexpected := true;
    end;
  end;

end;

-- Resets

ruleset a: node_t do

  rule "reset link to parent"
    !is_root(a) & spare_link_resets > 0
  ==>
  var
    b: node_t;
  begin
    b := parent_of(a);

    -- Record words at the ports of the link, and in either holding register
    -- toward an end of it, as lost at their receiver
    if transmit[a][b].valid then
      node[b].lost[transmit[a][b].rid] := true;
    end;
    if transmit[b][a].valid then
      node[a].lost[transmit[b][a].rid] := true;
    end;
    if node[a].holding.busy & node[a].holding.target[b] then
      node[b].lost[node[a].holding.rid] := true;
    end;
    if node[b].holding.busy & node[b].holding.target[a] then
      node[a].lost[node[b].holding.rid] := true;
    end;

    reset_link_side(a);
    reset_link_side(b);
    spare_link_resets := spare_link_resets - 1;
    disturbed := true;
  end;

  rule "reset core"
    spare_core_resets > 0
  ==>
  begin
    for r: rid_t do
      for m: node_t do
        clear_entry(node[a].entry[r][m]);
      end;
      clear_reduction(node[a].reduction[r]);
      node[a].open[r] := false;
      node[a].aborted[r] := false;
    end;
    clear_holding(node[a].holding);
    node[a].rx_unexpected := false;

    -- Drop the receive storage, and keep a word in an output register as an orphan
    for m: node_t do
      if receive[a][m].valid then
        node[a].lost[receive[a][m].rid] := true;
      end;
      clear_receive(receive[a][m]);
      if transmit[a][m].valid then
        transmit[a][m].orphan := true;
      end;
    end;
    spare_core_resets := spare_core_resets - 1;
    disturbed := true;
  end;

end;

-- Software clears run at one node on its own, once
ruleset a: node_t do
  rule "clear run at one node"
    node[a].run & spare_stops > 0
  ==>
  begin
    spare_stops := spare_stops - 1;
    stop_node(a);
  end;
end;

-- Software stops the whole tree once it sees the evidence
rule "clear run everywhere"
  evidence() & exists n: node_t do node[n].run endexists
==>
begin
  for n: node_t do
    if node[n].run then
      stop_node(n);
    end;
  end;
end;

-- Software reopens every ID once every node reads idle
rule "set run everywhere"
  (forall n: node_t do !node[n].run endforall)
  & forall n: node_t do engine_idle(n) endforall
==>
var
  fresh: array [rid_t] of 0..LABEL_COUNT;
begin
  for r: rid_t do
    fresh[r] := 0;
    for n: node_t do
      if node[n].next[r] > fresh[r] then
        fresh[r] := node[n].next[r];
      end;
    end;
  end;

  for n: node_t do
    node[n].run := true;
    for r: rid_t do
      node[n].open[r] := true;
      node[n].aborted[r] := false;
      node[n].lost[r] := false;
      node[n].next[r] := fresh[r];
    end;
    node[n].rx_unexpected := false;
    node[n].rx_occupied := false;
  end;
end;

-- Keep the finished tree enabled, so that only a real hang is stuck
rule "tree finished"
  settled()
  & forall n: node_t do forall r: rid_t do node[n].next[r] = LABEL_COUNT endforall endforall
==>
begin
end;

-- Properties

invariant "entries only on tree links"
  forall n: node_t do forall r: rid_t do forall m: node_t do
    node[n].entry[r][m].present -> linked(n, m)
  endforall endforall endforall;

invariant "word lost to a reset belongs to a closed ID"
  forall n: node_t do forall r: rid_t do
    node[n].lost[r] -> !node[n].open[r]
  endforall endforall;

invariant "no flag without a reset or stop"
  !disturbed -> forall n: node_t do !some_flag(n) endforall;

invariant "words only on tree links"
  forall a: node_t do forall b: node_t do
    (transmit[a][b].valid | receive[b][a].valid) -> linked(a, b)
  endforall endforall;

liveness "tree settles"
  settled();
