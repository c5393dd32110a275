-- Message-level model of two forwarding agents, their clusters and home

const
  LINES: 2;
  DEPTH: 1;
  FWD_DEPTH: 1;
  FILL_LINES: 1;
  BEATS: 2;
  REQ_SLOTS: 2;
  SLOTS: 1;
  STOP_SLOTS: 1;
  HOME_SLOTS: 2;
  BUDGET: 2;
  BUDGET_B: 2;

  -- Each switch, when true, restores an earlier behaviour that fails a check.
  OLD_DIRECT_ON_REQ: false;
  OLD_SHARED_SNP_CREDIT: false;
  OLD_SHARED_DAT_CREDIT: false;
  OLD_HOLD_AFTER_NACK: false;
  OLD_NACK_DROPPED_IN_HOME: false;
  OLD_FILL_BY_LINE: false;
  OLD_COMP_AFTER_FILL: false;

  AGENTS: 2;
  MEMORY: AGENTS;
  MAX_SLOTS: 3;

type
  agent_t: 0..AGENTS-1;
  node_t: 0..AGENTS;
  line_t: 0..LINES-1;
  entry_t: 0..DEPTH-1;
  fwd_t: 0..FWD_DEPTH-1;
  index_t: 0..1;
  beat_t: 0..BEATS-1;
  count_t: 0..BEATS;
  slot_t: 0..MAX_SLOTS-1;
  size_t: 0..MAX_SLOTS;

  op_t: enum { LOCAL_READ, HOME_REQ, PRED_REQ, HOME_FWD, SNOOP, NOTICE, COMP,
               NACK, SNP_MISS, DATA, SNP_DATA, FILL };

  msg_t: record
    op: op_t;
    line: line_t;
    requester: agent_t;
    index: index_t;
    beat: beat_t;
    fresh: boolean;
    direct: boolean;
    generation: boolean;
  end;

  queue_t: record
    size: size_t;
    slot: array [slot_t] of msg_t;
  end;

  entry_state_t: enum { E_FREE, E_PRED, E_HOME, E_FILL, E_COMP, E_RELEASE };

  request_t: record
    state: entry_state_t;
    line: line_t;
    beats: count_t;
    sent: count_t;
    lines_held: 0..BEATS;
    fresh: boolean;
    held: boolean;
    held_requester: agent_t;
    held_index: index_t;
    release: boolean;
    no_hold: boolean;
    via_home: boolean;
  end;

  fwd_state_t: enum { F_FREE, F_SNOOP, F_WAIT, F_DATA, F_NACK };

  forward_t: record
    state: fwd_state_t;
    line: line_t;
    requester: agent_t;
    index: index_t;
    beats: count_t;
    sent: count_t;
    fresh: boolean;
  end;

  cluster_t: record
    holds: array [line_t] of boolean;
    fresh: array [line_t] of boolean;
    waiting: array [line_t] of boolean;
    fill_beats: array [line_t] of count_t;
    fill_fresh: array [line_t] of boolean;
    budget: 0..BUDGET;
    answer: enum { A_NONE, A_DATA, A_MISS };
    answer_index: fwd_t;
    answer_sent: count_t;
  end;

  prediction_t: record
    valid: boolean;
    failed: boolean;
    previous: node_t;
    generation: boolean;
  end;

  home_line_t: record
    owner: node_t;
    busy: boolean;
    busy_agent: agent_t;
    busy_index: index_t;
    target: node_t;
    prediction: array [agent_t] of prediction_t;
    pending: array [agent_t] of boolean;
    pending_index: array [agent_t] of index_t;
    retry: array [agent_t] of boolean;
    reissue: array [agent_t] of boolean;
    pending_generation: array [agent_t] of boolean;
    stale_notice: array [agent_t] of boolean;
    stale_generation: array [agent_t] of boolean;
    send: enum { S_NONE, S_FWD, S_DATA };
    send_beats: count_t;
  end;

var
  req_in: array [agent_t] of queue_t;
  snp_in: array [agent_t] of queue_t;
  rsp_in: array [agent_t] of queue_t;
  dat_in: array [agent_t] of queue_t;
  snp_net: array [agent_t] of queue_t;
  snp_local: array [agent_t] of queue_t;
  dat_net: array [agent_t] of queue_t;
  dat_local: array [agent_t] of queue_t;
  home_rsp: array [agent_t] of array [line_t] of queue_t;

  tracker: array [agent_t] of array [entry_t] of request_t;
  generation: array [agent_t] of array [entry_t] of boolean;
  forwards: array [agent_t] of array [fwd_t] of forward_t;
  fill_free: array [agent_t] of 0..FILL_LINES;
  cluster: array [agent_t] of cluster_t;

  home: array [line_t] of home_line_t;
  memory_fresh: array [line_t] of boolean;

-- queue procedures

function room(q: queue_t; capacity: size_t): boolean;
begin
  return q.size < capacity;
end;

procedure push(var q: queue_t; capacity: size_t; m: msg_t);
begin
  assert q.size < capacity "receive buffer overrun";
  q.slot[q.size] := m;
  q.size := q.size + 1;
end;

procedure pop(var q: queue_t);
begin
  assert q.size > 0 "pop from empty buffer";
  for i: slot_t do
    if i + 1 < q.size then
      q.slot[i] := q.slot[i + 1];
    endif;
  endfor;
  q.size := q.size - 1;
  undefine q.slot[q.size];
end;

function message(op: op_t; line: line_t; requester: agent_t; index: index_t): msg_t;
var m: msg_t;
begin
  undefine m;
  m.op := op;
  m.line := line;
  m.requester := requester;
  m.index := index;
  return m;
end;

function other(a: agent_t): agent_t;
begin
  return AGENTS - 1 - a;
end;

-- channel ends that the switches move

function snoop_room(a: agent_t): boolean;
begin
  if OLD_SHARED_SNP_CREDIT then
    return room(snp_net[a], STOP_SLOTS);
  else
    return room(snp_local[a], STOP_SLOTS);
  endif;
end;

procedure send_snoop(a: agent_t; m: msg_t);
begin
  if OLD_SHARED_SNP_CREDIT then
    push(snp_net[a], STOP_SLOTS, m);
  else
    push(snp_local[a], STOP_SLOTS, m);
  endif;
end;

function fill_room(a: agent_t): boolean;
begin
  if OLD_SHARED_DAT_CREDIT then
    return room(dat_net[a], STOP_SLOTS);
  else
    return room(dat_local[a], STOP_SLOTS);
  endif;
end;

procedure send_fill(a: agent_t; m: msg_t);
begin
  if OLD_SHARED_DAT_CREDIT then
    push(dat_net[a], STOP_SLOTS, m);
  else
    push(dat_local[a], STOP_SLOTS, m);
  endif;
end;

function direct_room(a: agent_t): boolean;
begin
  if OLD_DIRECT_ON_REQ then
    return room(req_in[other(a)], REQ_SLOTS);
  else
    return room(snp_net[a], STOP_SLOTS);
  endif;
end;

procedure send_direct(a: agent_t; m: msg_t);
begin
  if OLD_DIRECT_ON_REQ then
    push(req_in[other(a)], REQ_SLOTS, m);
  else
    push(snp_net[a], STOP_SLOTS, m);
  endif;
end;

-- forward tracker allocation

function free_forward(a: agent_t): boolean;
begin
  return exists f: fwd_t do forwards[a][f].state = F_FREE endexists;
end;

procedure take_forward(a: agent_t; line: line_t; requester: agent_t; index: index_t);
var done: boolean;
begin
  done := false;
  for f: fwd_t do
    if !done & forwards[a][f].state = F_FREE then
      forwards[a][f].state := F_SNOOP;
      forwards[a][f].line := line;
      forwards[a][f].requester := requester;
      forwards[a][f].index := index;
      forwards[a][f].beats := 0;
      forwards[a][f].sent := 0;
      forwards[a][f].fresh := true;
      done := true;
    endif;
  endfor;
  assert done "no free forward entry";
end;

function releasing(a: agent_t): boolean;
begin
  return exists e: entry_t do tracker[a][e].held & tracker[a][e].release endexists;
end;

procedure free_entry(a: agent_t; e: entry_t);
begin
  undefine tracker[a][e];
  tracker[a][e].state := E_FREE;
  tracker[a][e].held := false;
end;

-- completion

procedure send_comp(a: agent_t; e: entry_t);
var m: msg_t;
begin
  m := message(COMP, tracker[a][e].line, a, e);
  m.direct := !tracker[a][e].via_home;
  m.generation := generation[a][e];
  push(home_rsp[a][tracker[a][e].line], HOME_SLOTS, m);
  if tracker[a][e].held then
    tracker[a][e].state := E_RELEASE;
    tracker[a][e].release := true;
  else
    free_entry(a, e);
  endif;
end;

-- The completion is queued with the last fill flit. Sent later, it can fall
-- behind the notice of the cluster's next request for the same line.
function comp_room(a: agent_t; e: entry_t): boolean;
begin
  return OLD_COMP_AFTER_FILL | tracker[a][e].sent + 1 < BEATS
         | room(home_rsp[a][tracker[a][e].line], HOME_SLOTS);
end;

procedure finish(a: agent_t; e: entry_t);
begin
  if OLD_COMP_AFTER_FILL then
    tracker[a][e].state := E_COMP;
  else
    send_comp(a, e);
  endif;
end;

-- home forwarding target

-- Walk past agents whose direct request has failed: the line is still where
-- it was when their notice arrived, and they now wait behind this requester.
function resolve(start: node_t; line: line_t; requester: agent_t): node_t;
var node: node_t;
begin
  node := start;
  for step: 0..AGENTS do
    if node != MEMORY then
      if home[line].prediction[node].valid & home[line].prediction[node].failed & node != requester then
        node := home[line].prediction[node].previous;
      endif;
    endif;
  endfor;
  return node;
end;

procedure repoint(start: node_t; line: line_t; requester: agent_t);
var node: node_t;
var next: node_t;
begin
  node := start;
  for step: 0..AGENTS do
    if node != MEMORY then
      if home[line].prediction[node].valid & home[line].prediction[node].failed & node != requester then
        next := home[line].prediction[node].previous;
        home[line].prediction[node].previous := requester;
        node := next;
      endif;
    endif;
  endfor;
end;

procedure home_dispatch(line: line_t; requester: agent_t; index: index_t; target: node_t);
begin
  assert target != requester "home forwards a request to its own requester";
  home[line].busy := true;
  home[line].busy_agent := requester;
  home[line].busy_index := index;
  home[line].target := target;
  if target = MEMORY then
    home[line].send := S_DATA;
    home[line].send_beats := 0;
  else
    home[line].send := S_FWD;
  endif;
end;

startstate
begin
  for a: agent_t do
    undefine req_in[a]; req_in[a].size := 0;
    undefine snp_in[a]; snp_in[a].size := 0;
    undefine rsp_in[a]; rsp_in[a].size := 0;
    undefine dat_in[a]; dat_in[a].size := 0;
    undefine snp_net[a]; snp_net[a].size := 0;
    undefine snp_local[a]; snp_local[a].size := 0;
    undefine dat_net[a]; dat_net[a].size := 0;
    undefine dat_local[a]; dat_local[a].size := 0;
    for l: line_t do
      undefine home_rsp[a][l]; home_rsp[a][l].size := 0;
    endfor;
    for e: entry_t do
      free_entry(a, e);
      generation[a][e] := false;
    endfor;
    for f: fwd_t do
      undefine forwards[a][f];
      forwards[a][f].state := F_FREE;
    endfor;
    fill_free[a] := FILL_LINES;
    undefine cluster[a];
    for l: line_t do
      cluster[a].holds[l] := false;
      cluster[a].waiting[l] := false;
      cluster[a].fill_beats[l] := 0;
    endfor;
    if a = 0 then
      cluster[a].budget := BUDGET;
    else
      cluster[a].budget := BUDGET_B;
    endif;
    cluster[a].answer := A_NONE;
  endfor;
  for l: line_t do
    undefine home[l];
    home[l].owner := MEMORY;
    home[l].busy := false;
    home[l].send := S_NONE;
    for a: agent_t do
      home[l].prediction[a].valid := false;
      home[l].pending[a] := false;
      home[l].retry[a] := false;
      home[l].reissue[a] := false;
      home[l].stale_notice[a] := false;
    endfor;
    memory_fresh[l] := true;
  endfor;
end;

ruleset a: agent_t do

  -- cluster

  ruleset l: line_t do
    rule "cluster issues a read"
      !cluster[a].holds[l] & !cluster[a].waiting[l] & cluster[a].budget > 0 & room(req_in[a], REQ_SLOTS)
    ==>
    begin
      push(req_in[a], REQ_SLOTS, message(LOCAL_READ, l, a, 0));
      cluster[a].waiting[l] := true;
      cluster[a].budget := cluster[a].budget - 1;
    end;

    rule "cluster writes a line it owns"
      cluster[a].holds[l] & memory_fresh[l]
    ==>
    begin
      memory_fresh[l] := false;
    end;
  endruleset;

  rule "cluster answers a snoop"
    snp_local[a].size > 0 & cluster[a].answer = A_NONE
  ==>
  var m: msg_t;
  begin
    m := snp_local[a].slot[0];
    assert m.op = SNOOP "unexpected message on the local snoop class";
    pop(snp_local[a]);
    cluster[a].answer_index := m.index;
    if cluster[a].holds[m.line] then
      assert cluster[a].fresh[m.line] "cluster holds a stale line";
      cluster[a].holds[m.line] := false;
      undefine cluster[a].fresh[m.line];
      cluster[a].answer := A_DATA;
      cluster[a].answer_sent := 0;
    else
      cluster[a].answer := A_MISS;
    endif;
  end;

  rule "cluster takes a shared snoop"
    OLD_SHARED_SNP_CREDIT & snp_net[a].size > 0 & snp_net[a].slot[0].op = SNOOP & cluster[a].answer = A_NONE
  ==>
  var m: msg_t;
  begin
    m := snp_net[a].slot[0];
    pop(snp_net[a]);
    cluster[a].answer_index := m.index;
    if cluster[a].holds[m.line] then
      assert cluster[a].fresh[m.line] "cluster holds a stale line";
      cluster[a].holds[m.line] := false;
      undefine cluster[a].fresh[m.line];
      cluster[a].answer := A_DATA;
      cluster[a].answer_sent := 0;
    else
      cluster[a].answer := A_MISS;
    endif;
  end;

  rule "cluster sends snoop data"
    cluster[a].answer = A_DATA & room(dat_in[a], SLOTS)
  ==>
  var m: msg_t;
  var f: fwd_t;
  begin
    f := cluster[a].answer_index;
    m := message(SNP_DATA, forwards[a][f].line, a, f);
    m.beat := cluster[a].answer_sent;
    m.fresh := true;
    push(dat_in[a], SLOTS, m);
    cluster[a].answer_sent := cluster[a].answer_sent + 1;
    if cluster[a].answer_sent = BEATS then
      cluster[a].answer := A_NONE;
      undefine cluster[a].answer_index;
      undefine cluster[a].answer_sent;
    endif;
  end;

  rule "cluster sends snoop miss"
    cluster[a].answer = A_MISS & room(rsp_in[a], SLOTS)
  ==>
  var f: fwd_t;
  begin
    f := cluster[a].answer_index;
    push(rsp_in[a], SLOTS, message(SNP_MISS, forwards[a][f].line, a, f));
    cluster[a].answer := A_NONE;
    undefine cluster[a].answer_index;
  end;

  rule "cluster takes a fill beat"
    dat_local[a].size > 0
    | (OLD_SHARED_DAT_CREDIT & dat_net[a].size > 0 & dat_net[a].slot[0].op = FILL)
  ==>
  var m: msg_t;
  var l: line_t;
  begin
    if dat_local[a].size > 0 then
      m := dat_local[a].slot[0];
      pop(dat_local[a]);
    else
      m := dat_net[a].slot[0];
      pop(dat_net[a]);
    endif;
    assert m.op = FILL "unexpected message on the local data class";
    l := m.line;
    assert cluster[a].waiting[l] "fill for a line the cluster did not ask for";
    if cluster[a].fill_beats[l] = 0 then
      cluster[a].fill_fresh[l] := m.fresh;
    else
      cluster[a].fill_fresh[l] := cluster[a].fill_fresh[l] & m.fresh;
    endif;
    cluster[a].fill_beats[l] := cluster[a].fill_beats[l] + 1;
    if cluster[a].fill_beats[l] = BEATS then
      assert cluster[a].fill_fresh[l] "stale data delivered to the cluster";
      assert !cluster[other(a)].holds[l] "two clusters own one line";
      cluster[a].holds[l] := true;
      cluster[a].fresh[l] := true;
      cluster[a].waiting[l] := false;
      cluster[a].fill_beats[l] := 0;
      undefine cluster[a].fill_fresh[l];
    endif;
  end;

  -- lookup and request allocation (the table is a hint, so both outcomes are explored)

  ruleset e: entry_t; predict: boolean do
    rule "lookup allocates an entry"
      req_in[a].size > 0 & req_in[a].slot[0].op = LOCAL_READ
      & tracker[a][e].state = E_FREE
      & (forall k: entry_t do k < e -> tracker[a][k].state != E_FREE endforall)
      & (predict -> (direct_room(a) & room(home_rsp[a][req_in[a].slot[0].line], HOME_SLOTS)))
    ==>
    var l: line_t;
    var m: msg_t;
    begin
      l := req_in[a].slot[0].line;
      pop(req_in[a]);
      tracker[a][e].line := l;
      tracker[a][e].beats := 0;
      tracker[a][e].sent := 0;
      tracker[a][e].lines_held := 0;
      tracker[a][e].fresh := true;
      tracker[a][e].held := false;
      tracker[a][e].release := false;
      tracker[a][e].no_hold := false;
      tracker[a][e].via_home := !predict;
      generation[a][e] := !generation[a][e];
      if predict then
        tracker[a][e].state := E_PRED;
        send_direct(a, message(PRED_REQ, l, a, e));
        m := message(NOTICE, l, a, e);
        m.generation := generation[a][e];
        push(home_rsp[a][l], HOME_SLOTS, m);
      else
        tracker[a][e].state := E_HOME;
        assert !home[l].pending[a] "two home requests from one agent for one line";
        home[l].pending[a] := true;
        home[l].pending_index[a] := e;
        home[l].reissue[a] := false;
        home[l].pending_generation[a] := generation[a][e];
      endif;
    end;
  endruleset;

  rule "direct request taken from req_in"
    OLD_DIRECT_ON_REQ & req_in[a].size > 0 & req_in[a].slot[0].op = PRED_REQ & free_forward(a)
  ==>
  var m: msg_t;
  begin
    m := req_in[a].slot[0];
    pop(req_in[a]);
    take_forward(a, m.line, m.requester, m.index);
  end;

  -- forward intake

  rule "direct request to the forward tracker"
    snp_in[a].size > 0 & snp_in[a].slot[0].op = PRED_REQ & free_forward(a) & !releasing(a)
  ==>
  var m: msg_t;
  begin
    m := snp_in[a].slot[0];
    pop(snp_in[a]);
    take_forward(a, m.line, m.requester, m.index);
  end;

  ruleset e: entry_t do
    rule "home forward held behind a predicted request"
      snp_in[a].size > 0 & snp_in[a].slot[0].op = HOME_FWD
      & tracker[a][e].state = E_PRED & tracker[a][e].line = snp_in[a].slot[0].line
      & !tracker[a][e].held & !tracker[a][e].no_hold
    ==>
    var m: msg_t;
    begin
      m := snp_in[a].slot[0];
      pop(snp_in[a]);
      tracker[a][e].held := true;
      tracker[a][e].held_requester := m.requester;
      tracker[a][e].held_index := m.index;
    end;
  endruleset;

  rule "home forward to the forward tracker"
    snp_in[a].size > 0 & snp_in[a].slot[0].op = HOME_FWD & free_forward(a) & !releasing(a)
    & !(exists e: entry_t do
          tracker[a][e].state = E_PRED & tracker[a][e].line = snp_in[a].slot[0].line
          & !tracker[a][e].held & !tracker[a][e].no_hold
        endexists)
  ==>
  var m: msg_t;
  begin
    m := snp_in[a].slot[0];
    pop(snp_in[a]);
    take_forward(a, m.line, m.requester, m.index);
  end;

  ruleset e: entry_t do
    rule "held forward released"
      tracker[a][e].held & tracker[a][e].release & free_forward(a)
    ==>
    begin
      take_forward(a, tracker[a][e].line, tracker[a][e].held_requester, tracker[a][e].held_index);
      tracker[a][e].held := false;
      tracker[a][e].release := false;
      undefine tracker[a][e].held_requester;
      undefine tracker[a][e].held_index;
      if tracker[a][e].state = E_RELEASE then
        free_entry(a, e);
      endif;
    end;
  endruleset;

  -- forward tracker

  ruleset f: fwd_t do
    rule "forward tracker snoops the cluster"
      forwards[a][f].state = F_SNOOP & snoop_room(a)
    ==>
    begin
      send_snoop(a, message(SNOOP, forwards[a][f].line, a, f));
      forwards[a][f].state := F_WAIT;
    end;

    rule "forward tracker sends data"
      forwards[a][f].state = F_DATA & room(dat_net[a], STOP_SLOTS)
    ==>
    var m: msg_t;
    begin
      m := message(DATA, forwards[a][f].line, forwards[a][f].requester, forwards[a][f].index);
      m.beat := forwards[a][f].sent;
      m.fresh := forwards[a][f].fresh;
      push(dat_net[a], STOP_SLOTS, m);
      forwards[a][f].sent := forwards[a][f].sent + 1;
      if forwards[a][f].sent = BEATS then
        undefine forwards[a][f];
        forwards[a][f].state := F_FREE;
      endif;
    end;

    rule "forward tracker sends nack"
      forwards[a][f].state = F_NACK & room(rsp_in[forwards[a][f].requester], SLOTS)
    ==>
    begin
      assert forwards[a][f].requester != a "forward for our own request";
      push(rsp_in[forwards[a][f].requester], SLOTS,
           message(NACK, forwards[a][f].line, forwards[a][f].requester, forwards[a][f].index));
      undefine forwards[a][f];
      forwards[a][f].state := F_FREE;
    end;
  endruleset;

  -- data receive

  rule "data flit taken from dat_in"
    dat_in[a].size > 0
    & (dat_in[a].slot[0].op = DATA ->
         ((tracker[a][dat_in[a].slot[0].index].state = E_PRED
           | tracker[a][dat_in[a].slot[0].index].state = E_HOME) ->
          (fill_free[a] > 0
           | (OLD_FILL_BY_LINE & tracker[a][dat_in[a].slot[0].index].lines_held > 0))))
  ==>
  var m: msg_t;
  var e: entry_t;
  var f: fwd_t;
  begin
    m := dat_in[a].slot[0];
    pop(dat_in[a]);
    if m.op = DATA then
      e := m.index;
      assert (tracker[a][e].state = E_PRED | tracker[a][e].state = E_HOME) & tracker[a][e].line = m.line
        "data for an entry that does not expect it";
      if OLD_FILL_BY_LINE then
        if tracker[a][e].lines_held = 0 then
          fill_free[a] := fill_free[a] - 1;
          tracker[a][e].lines_held := 1;
        endif;
      else
        fill_free[a] := fill_free[a] - 1;
        tracker[a][e].lines_held := tracker[a][e].lines_held + 1;
      endif;
      tracker[a][e].fresh := tracker[a][e].fresh & m.fresh;
      tracker[a][e].beats := tracker[a][e].beats + 1;
      if tracker[a][e].beats = BEATS then
        tracker[a][e].state := E_FILL;
      endif;
    elsif m.op = SNP_DATA then
      f := m.index;
      assert forwards[a][f].state = F_WAIT & forwards[a][f].line = m.line "snoop data for an idle forward entry";
      forwards[a][f].fresh := forwards[a][f].fresh & m.fresh;
      forwards[a][f].beats := forwards[a][f].beats + 1;
      if forwards[a][f].beats = BEATS then
        forwards[a][f].state := F_DATA;
      endif;
    else
      error "unexpected message on dat_in";
    endif;
  end;

  -- Staging by beat: a beat goes to the cluster as soon as it is in, and its
  -- word is freed then, so no entry keeps a line while the other beat is late.
  ruleset e: entry_t do
    rule "fill beat sent to the cluster"
      !OLD_FILL_BY_LINE & (tracker[a][e].state = E_PRED | tracker[a][e].state = E_HOME | tracker[a][e].state = E_FILL)
      & tracker[a][e].lines_held > 0 & fill_room(a) & comp_room(a, e)
    ==>
    var m: msg_t;
    begin
      m := message(FILL, tracker[a][e].line, a, 0);
      m.beat := tracker[a][e].sent;
      m.fresh := tracker[a][e].fresh;
      send_fill(a, m);
      tracker[a][e].sent := tracker[a][e].sent + 1;
      tracker[a][e].lines_held := tracker[a][e].lines_held - 1;
      fill_free[a] := fill_free[a] + 1;
      if tracker[a][e].sent = BEATS then
        finish(a, e);
      endif;
    end;

    rule "fill line sent to the cluster"
      OLD_FILL_BY_LINE & tracker[a][e].state = E_FILL & fill_room(a) & comp_room(a, e)
    ==>
    var m: msg_t;
    begin
      m := message(FILL, tracker[a][e].line, a, 0);
      m.beat := tracker[a][e].sent;
      m.fresh := tracker[a][e].fresh;
      send_fill(a, m);
      tracker[a][e].sent := tracker[a][e].sent + 1;
      if tracker[a][e].sent = BEATS then
        fill_free[a] := fill_free[a] + 1;
        tracker[a][e].lines_held := 0;
        finish(a, e);
      endif;
    end;

    rule "completion sent to home"
      tracker[a][e].state = E_COMP & room(home_rsp[a][tracker[a][e].line], HOME_SLOTS)
    ==>
    begin
      send_comp(a, e);
    end;
  endruleset;

  -- responses

  rule "response taken from rsp_in"
    rsp_in[a].size > 0
  ==>
  var m: msg_t;
  var e: entry_t;
  var f: fwd_t;
  begin
    m := rsp_in[a].slot[0];
    pop(rsp_in[a]);
    if m.op = NACK then
      e := m.index;
      if tracker[a][e].state = E_PRED & tracker[a][e].line = m.line then
        assert !home[m.line].pending[a] "two home requests from one agent for one line";
        tracker[a][e].state := E_HOME;
        tracker[a][e].via_home := true;
        home[m.line].pending[a] := true;
        home[m.line].pending_index[a] := e;
        home[m.line].reissue[a] := true;
        home[m.line].pending_generation[a] := generation[a][e];
        if home[m.line].prediction[a].valid then
          if home[m.line].prediction[a].generation = generation[a][e] then
            home[m.line].prediction[a].failed := true;
          endif;
        endif;
        if !OLD_HOLD_AFTER_NACK then
          tracker[a][e].no_hold := true;
          if tracker[a][e].held then
            tracker[a][e].release := true;
          endif;
        endif;
      elsif tracker[a][e].state = E_HOME & tracker[a][e].line = m.line & !OLD_NACK_DROPPED_IN_HOME then
        -- A home-routed request can meet a forward that a failed prediction
        -- released, so it asks home again.
        assert !home[m.line].pending[a] "two home requests from one agent for one line";
        home[m.line].pending[a] := true;
        home[m.line].pending_index[a] := e;
        home[m.line].pending_generation[a] := generation[a][e];
        home[m.line].retry[a] := true;
      elsif OLD_NACK_DROPPED_IN_HOME & tracker[a][e].state = E_HOME & tracker[a][e].line = m.line then
        -- dropped
      else
        error "nack for an entry that does not expect it";
      endif;
    elsif m.op = SNP_MISS then
      f := m.index;
      assert forwards[a][f].state = F_WAIT & forwards[a][f].line = m.line "snoop miss for an idle forward entry";
      forwards[a][f].state := F_NACK;
    else
      error "unexpected message on rsp_in";
    endif;
  end;

  -- mesh stop outputs to other agents

  rule "mesh moves a direct request"
    snp_net[a].size > 0 & snp_net[a].slot[0].op = PRED_REQ & room(snp_in[other(a)], SLOTS)
  ==>
  begin
    push(snp_in[other(a)], SLOTS, snp_net[a].slot[0]);
    pop(snp_net[a]);
  end;

  rule "mesh moves a data flit"
    dat_net[a].size > 0 & dat_net[a].slot[0].op = DATA & room(dat_in[dat_net[a].slot[0].requester], SLOTS)
  ==>
  begin
    push(dat_in[dat_net[a].slot[0].requester], SLOTS, dat_net[a].slot[0]);
    pop(dat_net[a]);
  end;

endruleset;

function home_target(l: line_t; a: agent_t): node_t;
begin
  if home[l].reissue[a] & home[l].prediction[a].valid & home[l].prediction[a].failed then
    return resolve(home[l].prediction[a].previous, l, a);
  else
    return resolve(home[l].owner, l, a);
  endif;
end;

ruleset a: agent_t; l: line_t do

  -- home

  -- A notice from the recorded owner waits for the notice of the direct
  -- request that took the line away from it.
  rule "home takes a notice or completion"
    home_rsp[a][l].size > 0
    & !(home_rsp[a][l].slot[0].op = NOTICE & home[l].owner = a
        & !(home[l].stale_notice[a] & home[l].stale_generation[a] = home_rsp[a][l].slot[0].generation))
  ==>
  var m: msg_t;
  begin
    m := home_rsp[a][l].slot[0];
    pop(home_rsp[a][l]);
    if m.op = NOTICE then
      assert !home[l].prediction[a].valid "second notice before completion";
      if home[l].stale_notice[a] & home[l].stale_generation[a] = m.generation then
        home[l].stale_notice[a] := false;
        undefine home[l].stale_generation[a];
      else
        home[l].prediction[a].valid := true;
        home[l].prediction[a].generation := m.generation;
        home[l].prediction[a].failed := home[l].pending[a] & home[l].reissue[a]
                                        & home[l].pending_generation[a] = m.generation;
        home[l].prediction[a].previous := home[l].owner;
        home[l].owner := a;
      endif;
    elsif m.op = COMP & !m.direct then
      assert home[l].busy & home[l].busy_agent = a "completion for no home transaction";
      assert home[l].send = S_NONE "completion before home sent its message";
      home[l].busy := false;
      undefine home[l].busy_agent;
      undefine home[l].busy_index;
      undefine home[l].target;
    elsif m.op = COMP then
      if home[l].prediction[a].valid & !home[l].prediction[a].failed
         & home[l].prediction[a].generation = m.generation then
        home[l].prediction[a].valid := false;
        undefine home[l].prediction[a].failed;
        undefine home[l].prediction[a].previous;
        undefine home[l].prediction[a].generation;
      else
        error "completion for no transaction";
      endif;
    else
      error "unexpected message at home";
    endif;
  end;


  -- A request from the recorded owner waits, because the line has left it
  -- through a direct request whose notice is still on its way.
  rule "home serves a request"
    home[l].pending[a] & !home[l].retry[a] & !home[l].busy & home_target(l, a) != a
  ==>
  var target: node_t;
  var start: node_t;
  var index: index_t;
  begin
    target := home_target(l, a);
    index := home[l].pending_index[a];
    if home[l].reissue[a] & home[l].prediction[a].valid & home[l].prediction[a].failed then
      start := home[l].prediction[a].previous;
      repoint(start, l, a);
      if target != start & home[l].owner = a then
        home[l].owner := start;
      endif;
      home[l].prediction[a].valid := false;
      undefine home[l].prediction[a].failed;
      undefine home[l].prediction[a].previous;
      undefine home[l].prediction[a].generation;
    else
      -- Agents whose prediction failed now wait behind this request, and the
      -- last of them stays the end of the line's order.
      if target = home[l].owner then
        home[l].owner := a;
      endif;
      repoint(home[l].owner, l, a);
      if home[l].reissue[a] then
        home[l].stale_notice[a] := true;
        home[l].stale_generation[a] := home[l].pending_generation[a];
      endif;
    endif;
    home[l].pending[a] := false;
    undefine home[l].pending_generation[a];
    home[l].reissue[a] := false;
    undefine home[l].pending_index[a];
    home_dispatch(l, a, index, target);
  end;

  rule "home retries a request"
    home[l].pending[a] & home[l].retry[a] & home[l].busy & home[l].busy_agent = a
    & home[l].send = S_NONE
  ==>
  var target: node_t;
  begin
    target := resolve(home[l].target, l, a);
    repoint(home[l].target, l, a);
    if target != home[l].target & home[l].owner = a then
      home[l].owner := home[l].target;
    endif;
    home[l].pending[a] := false;
    home[l].retry[a] := false;
    undefine home[l].pending_index[a];
    undefine home[l].pending_generation[a];
    home_dispatch(l, a, home[l].busy_index, target);
  end;

  rule "home sends a forward"
    home[l].send = S_FWD & room(snp_in[home[l].target], SLOTS)
  ==>
  begin
    push(snp_in[home[l].target], SLOTS, message(HOME_FWD, l, home[l].busy_agent, home[l].busy_index));
    home[l].send := S_NONE;
  end;

  rule "home sends memory data"
    home[l].send = S_DATA & room(dat_in[home[l].busy_agent], SLOTS)
  ==>
  var m: msg_t;
  begin
    m := message(DATA, l, home[l].busy_agent, home[l].busy_index);
    m.beat := home[l].send_beats;
    m.fresh := memory_fresh[l];
    push(dat_in[home[l].busy_agent], SLOTS, m);
    home[l].send_beats := home[l].send_beats + 1;
    if home[l].send_beats = BEATS then
      home[l].send := S_NONE;
      undefine home[l].send_beats;
    endif;
  end;

endruleset;

-- properties

function quiet(): boolean;
begin
  return forall a: agent_t do
      (forall l: line_t do !cluster[a].waiting[l] endforall)
      & (forall e: entry_t do tracker[a][e].state = E_FREE endforall)
      & (forall f: fwd_t do forwards[a][f].state = F_FREE endforall)
    endforall
    & forall l: line_t do !home[l].busy endforall;
end;

-- The idle rule keeps a finished run from counting as a deadlock.
rule "system idle"
  quiet()
==>
begin
end;

invariant "one owner per line"
  forall l: line_t do !(cluster[0].holds[l] & cluster[1].holds[l]) endforall;

invariant "no held forward in a free entry"
  forall a: agent_t do forall e: entry_t do
    tracker[a][e].state = E_FREE -> !tracker[a][e].held
  endforall endforall;

invariant "owner holds current data"
  forall a: agent_t do forall l: line_t do
    cluster[a].holds[l] -> cluster[a].fresh[l]
  endforall endforall;

liveness "every request completes"
  quiet();
