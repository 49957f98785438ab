-- sizes
const
  ENTRIES : 2;
  -- at most three store pieces from one partition and four in all keep the check within five minutes
  STORES : 3;
  TOTAL_STORES : 4;
  -- an entry closes when full at two pieces, in place of 127
  MAX_PIECES : 2;
  QUEUE_DEPTH : 2;
  FIFO_DEPTH : 2;

-- deliberate faults, all false in the checked model
  BROKEN_REREQUEST : false;
  BROKEN_PENDING_MERGE : false;
  BROKEN_ORDER : false;
  BROKEN_AGE_CHECK : false;

type
  Part : scalarset(2);
  -- a line address, which also names the channel of its bank
  Line : scalarset(2);
  Group : scalarset(2);
  Slot : scalarset(ENTRIES);
  Seq : 0..STORES;
  Pieces : 1..MAX_PIECES;
  Total : 0..TOTAL_STORES;
  Phase : enum { FREE, OPEN, CLOSED, PENDING };

  -- first is the store sequence number of the oldest piece, per partition and line
  -- accepted records that a channel captured the line, for the checks only
  Entry : record
    phase : Phase;
    line : Line;
    group : Group;
    pieces : Pieces;
    first : Seq;
    accepted : boolean;
  end;

  Transfer : record
    part : Part;
    slot : Slot;
    line : Line;
    group : Group;
    pieces : Pieces;
    first : Seq;
  end;

  Outstanding : record
    group : Group;
    pieces : Pieces;
  end;

  -- request, sent and waiting hold the presentations of cycles n, n+1 and n+2
  -- grant is the top's registered grant, seen by the partition at the end of n+2
  Partition : record
    entry : array [Slot] of Entry;
    request : Slot;
    sent : Transfer;
    waiting : Slot;
    grant : boolean;
    stores : 0..STORES;
    seq : array [Line] of Seq;
  end;

  Channel : record
    request : array [Part] of boolean;
    priority : Part;
    queue : array [0..QUEUE_DEPTH - 1] of Transfer;
    queued : 0..QUEUE_DEPTH;
    outstanding : array [0..FIFO_DEPTH - 1] of Outstanding;
    unacked : 0..FIFO_DEPTH;
    written : array [Part] of Seq;
  end;

var
  part : array [Part] of Partition;
  channel : array [Line] of Channel;
  issued : 0..TOTAL_STORES;
  stored : array [Group] of Total;
  counted : array [Group] of Total;

-- entry queries
function held(e : Entry) : boolean;
begin
  return e.phase != FREE;
end;

function youngest(p : Part; s : Slot) : boolean;
begin
  return held(part[p].entry[s])
       & forall t : Slot do
           t = s
         | !held(part[p].entry[t])
         | part[p].entry[t].line != part[p].entry[s].line
         | part[p].entry[t].first < part[p].entry[s].first
         endforall;
end;

function takes_merge(p : Part; s : Slot; l : Line; g : Group) : boolean;
var e : Entry;
begin
  e := part[p].entry[s];
  return youngest(p, s)
       & e.line = l
       & e.group = g
       & e.pieces < MAX_PIECES
       & (e.phase = OPEN | (BROKEN_PENDING_MERGE & e.phase = PENDING));
end;

function blocks(p : Part; t : Slot; s : Slot) : boolean;
var older : Entry;
begin
  older := part[p].entry[t];
  if t = s | !held(older) then
    return false;
  end;
  if older.line != part[p].entry[s].line then
    return false;
  end;
  if BROKEN_ORDER & older.phase = PENDING then
    return false;
  end;
  return BROKEN_AGE_CHECK | older.first < part[p].entry[s].first;
end;

function may_request(p : Part; s : Slot) : boolean;
var phase : Phase;
begin
  phase := part[p].entry[s].phase;
  return (phase = CLOSED | (BROKEN_REREQUEST & phase = PENDING))
       & !exists t : Slot do blocks(p, t, s) endexists;
end;

-- where an entry is named in the presentation pipeline
function presentations(p : Part; s : Slot) : 0..3;
var n : 0..3;
begin
  n := 0;
  if !isundefined(part[p].request) then
    if part[p].request = s then n := n + 1; end;
  end;
  if !isundefined(part[p].sent.slot) then
    if part[p].sent.slot = s then n := n + 1; end;
  end;
  if !isundefined(part[p].waiting) then
    if part[p].waiting = s then n := n + 1; end;
  end;
  return n;
end;

-- pieces of a group still on their way
function in_flight(g : Group) : Total;
var n : Total;
begin
  n := 0;
  for p : Part do
    for s : Slot do
      if held(part[p].entry[s]) then
        if part[p].entry[s].group = g & !part[p].entry[s].accepted then
          n := n + part[p].entry[s].pieces;
        end;
      end;
    end;
  end;
  for c : Line do
    for i := 0 to QUEUE_DEPTH - 1 do
      if i < channel[c].queued then
        if channel[c].queue[i].group = g then
          n := n + channel[c].queue[i].pieces;
        end;
      end;
    end;
    for i := 0 to FIFO_DEPTH - 1 do
      if i < channel[c].unacked then
        if channel[c].outstanding[i].group = g then
          n := n + channel[c].outstanding[i].pieces;
        end;
      end;
    end;
  end;
  return n;
end;

-- stores arriving at a partition
ruleset p : Part; l : Line; g : Group do
  rule "store merges"
    part[p].stores < STORES & issued < TOTAL_STORES
    & exists s : Slot do takes_merge(p, s, l, g) endexists
  ==>
  begin
    for s : Slot do
      if takes_merge(p, s, l, g) then
        alias e : part[p].entry[s] do
          e.pieces := e.pieces + 1;
          if e.pieces = MAX_PIECES & e.phase = OPEN then
            e.phase := CLOSED;
          end;
        end;
      end;
    end;
    part[p].seq[l] := part[p].seq[l] + 1;
    part[p].stores := part[p].stores + 1;
    issued := issued + 1;
    stored[g] := stored[g] + 1;
  end;
end;

ruleset p : Part; l : Line; g : Group; s : Slot do
  rule "store allocates"
    part[p].stores < STORES & issued < TOTAL_STORES
    & part[p].entry[s].phase = FREE
    & !exists t : Slot do takes_merge(p, t, l, g) endexists
  ==>
  begin
    part[p].seq[l] := part[p].seq[l] + 1;
    part[p].stores := part[p].stores + 1;
    issued := issued + 1;
    stored[g] := stored[g] + 1;
    alias e : part[p].entry[s] do
      e.phase := OPEN;
      e.line := l;
      e.group := g;
      e.pieces := 1;
      e.first := part[p].seq[l];
      e.accepted := false;
    end;
  end;
end;

-- an open entry may close at any time (idle, full, or a free entry needed)
ruleset p : Part; s : Slot do
  rule "entry closes"
    part[p].entry[s].phase = OPEN
  ==>
  begin
    part[p].entry[s].phase := CLOSED;
  end;
end;

-- at most one request a cycle, for a closed entry with no older entry of its line held
ruleset p : Part; s : Slot do
  rule "partition requests"
    isundefined(part[p].request) & may_request(p, s)
  ==>
  begin
    part[p].request := s;
    part[p].entry[s].phase := PENDING;
  end;
end;

-- bank side of each channel
ruleset c : Line do
  rule "bank takes line"
    channel[c].queued > 0 & channel[c].unacked < FIFO_DEPTH
  ==>
  var head : Transfer;
  begin
    head := channel[c].queue[0];
    if head.first != channel[c].written[head.part] + 1 then
      error "bank writes a line out of store order";
    end;
    channel[c].written[head.part] := head.first + head.pieces - 1;

    channel[c].outstanding[channel[c].unacked].group := head.group;
    channel[c].outstanding[channel[c].unacked].pieces := head.pieces;
    channel[c].unacked := channel[c].unacked + 1;

    for i := 0 to QUEUE_DEPTH - 2 do
      channel[c].queue[i] := channel[c].queue[i + 1];
    end;
    undefine channel[c].queue[QUEUE_DEPTH - 1];
    channel[c].queued := channel[c].queued - 1;
  end;

  rule "bank acknowledges"
    channel[c].unacked > 0
  ==>
  var head : Outstanding;
  begin
    head := channel[c].outstanding[0];
    counted[head.group] := counted[head.group] + head.pieces;
    for i := 0 to FIFO_DEPTH - 2 do
      channel[c].outstanding[i] := channel[c].outstanding[i + 1];
    end;
    undefine channel[c].outstanding[FIFO_DEPTH - 1];
    channel[c].unacked := channel[c].unacked - 1;
  end;
end;

-- one core clock edge of the partition-top interface
rule "clock"
  true
==>
var
  captured : array [Part] of boolean;
  winner : Part;
  found : boolean;
  line : Transfer;
begin
  for p : Part do
    captured[p] := false;
  end;

  -- arbitration on last cycle's registered requests, capture of the line sent now
  for c : Line do
    found := false;
    for p : Part do
      if channel[c].request[p] then
        if isundefined(part[p].sent.slot) then
          error "registered request without a line";
        elsif part[p].sent.line != c then
          error "line sent to a channel it did not request";
        end;
        if p = channel[c].priority | !found then
          winner := p;
        end;
        found := true;
      end;
    end;
    if found & channel[c].queued < QUEUE_DEPTH then
      line := part[winner].sent;
      alias e : part[winner].entry[line.slot] do
        if e.phase != PENDING then
          error "line accepted for an entry that is not pending";
        end;
        if e.accepted then
          error "line of one presentation accepted twice";
        end;
        e.accepted := true;
      end;
      channel[c].queue[channel[c].queued] := line;
      channel[c].queued := channel[c].queued + 1;
      captured[winner] := true;
      for p : Part do
        if p != winner then
          channel[c].priority := p;
        end;
      end;
    end;
  end;

  -- outcome of the request made two cycles ago
  for p : Part do
    if !isundefined(part[p].waiting) then
      alias e : part[p].entry[part[p].waiting] do
        if e.phase != PENDING then
          error "grant meets an entry that is not pending";
        end;
        if part[p].grant then
          if !e.accepted then
            error "grant without an accepted line";
          end;
          undefine e;
          e.phase := FREE;
        else
          if e.accepted then
            error "accepted line without a grant";
          end;
          e.phase := CLOSED;
        end;
      end;
    elsif part[p].grant then
      error "grant without a request";
    end;
  end;

  -- registers at the edge
  for p : Part do
    part[p].grant := captured[p];
    if isundefined(part[p].sent.slot) then
      undefine part[p].waiting;
    else
      part[p].waiting := part[p].sent.slot;
    end;
    undefine part[p].sent;
    for c : Line do
      channel[c].request[p] := false;
    end;
    if !isundefined(part[p].request) then
      alias s : part[p].request do
        alias e : part[p].entry[s] do
          part[p].sent.part := p;
          part[p].sent.slot := s;
          part[p].sent.line := e.line;
          part[p].sent.group := e.group;
          part[p].sent.pieces := e.pieces;
          part[p].sent.first := e.first;
          channel[e.line].request[p] := true;
        end;
      end;
    end;
    undefine part[p].request;
  end;
end;

startstate
begin
  for p : Part do
    for s : Slot do
      undefine part[p].entry[s];
      part[p].entry[s].phase := FREE;
    end;
    undefine part[p].request;
    undefine part[p].sent;
    undefine part[p].waiting;
    part[p].grant := false;
    part[p].stores := 0;
    for l : Line do
      part[p].seq[l] := 0;
    end;
  end;

  for c : Line do
    for p : Part do
      channel[c].request[p] := false;
      channel[c].written[p] := 0;
    end;
    undefine channel[c].priority;
    for p : Part do
      if isundefined(channel[c].priority) then
        channel[c].priority := p;
      end;
    end;
    undefine channel[c].queue;
    channel[c].queued := 0;
    undefine channel[c].outstanding;
    channel[c].unacked := 0;
  end;

  issued := 0;
  for g : Group do
    stored[g] := 0;
    counted[g] := 0;
  end;
end;

-- ownership
invariant "a pending entry is in exactly one presentation"
  forall p : Part do
    forall s : Slot do
      presentations(p, s) = (part[p].entry[s].phase = PENDING ? 1 : 0)
    endforall
  endforall;

invariant "one request a cycle reaches one channel"
  forall p : Part do
    forall c : Line do
      forall d : Line do
        c = d | !(channel[c].request[p] & channel[d].request[p])
      endforall
    endforall
  endforall;

-- data
invariant "every stored piece is held, in flight or counted exactly once"
  forall g : Group do
    stored[g] = in_flight(g) + counted[g]
  endforall;

invariant "no group counts more than it stored"
  forall g : Group do
    counted[g] <= stored[g]
  endforall;

-- deadlock
liveness "every store can be accepted and counted"
  issued = TOTAL_STORES
  & forall g : Group do
      counted[g] = stored[g]
    endforall;
