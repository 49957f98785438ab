-- sizes
const
  MODULUS : 3;
  PIECES : 2;
  -- one slot, because four never fill with two groups
  PENDING_SLOTS : 1;
  QUEUE_SLOTS : 2;
  -- two AHB accesses a run keep the check within five minutes
  ACCESSES : 2;

-- true lets a new sum take the slot that the issuing entry frees at the same edge
  REUSE_FREED_SLOT : false;

-- deliberate faults, all false in the checked model
  BROKEN_FORWARDING : false;
  BROKEN_REARM : false;
  BROKEN_ISSUE_MERGE : false;
  BROKEN_STALL : false;
  BROKEN_AHB_BEHIND : false;
  BROKEN_TABLE_WAITS : false;

type
  Channel : scalarset(2);
  Group : scalarset(2);
  Value : 0..MODULUS - 1;
  Kind : enum { INCREMENT, WRITE_COUNT, WRITE_TARGET, READ };
  Bus : enum { IDLE, WAITING, ISSUED };

  Row : record
    count : Value;
    target : Value;
    armed : boolean;
  end;

  Ack : record
    group : Group;
    pieces : 1..PIECES;
  end;

  Pending : record
    group : Group;
    sum : Value;
  end;

  Access : record
    kind : Kind;
    group : Group;
    data : Value;
    arm : boolean;
  end;

  -- the access whose row the RAM is reading, with the row and notification that the reference gives
  Stage : record
    access : Access;
    ram : Row;
    expect : Row;
    notify : boolean;
  end;

  -- the row written at the last edge
  Forward : record
    group : Group;
    row : Row;
  end;

var
  ack : array [Channel] of Ack;
  leader : Channel;
  pending : array [0..PENDING_SLOTS - 1] of Pending;
  held : 0..PENDING_SLOTS;
  ahb : Access;
  bus : Bus;
  accesses : 0..ACCESSES;
  stage : Stage;
  forward : Forward;
  ram : array [Group] of Row;
  queue : array [0..QUEUE_SLOTS - 1] of Group;
  queued : 0..QUEUE_SLOTS;
  -- for the checks only: every access applied in issue order, and the pieces taken but not yet issued
  reference : array [Group] of Row;
  owed : array [Group] of Value;

-- row update of one access, before the notification check
function update(old : Row; access : Access) : Row;
var row : Row;
begin
  row := old;
  switch access.kind
    case INCREMENT:
      row.count := (old.count + access.data) % MODULUS;
    case WRITE_COUNT:
      row.count := access.data;
    case WRITE_TARGET:
      row.target := access.data;
      row.armed := access.arm;
    case READ:
  endswitch;
  return row;
end;

function reached(row : Row) : boolean;
begin
  return row.armed & row.count >= row.target;
end;

function pending_sum(g : Group) : Value;
var n : Value;
begin
  n := 0;
  for i := 0 to PENDING_SLOTS - 1 do
    if i < held then
      if pending[i].group = g then
        n := (n + pending[i].sum) % MODULUS;
      end;
    end;
  end;
  return n;
end;

function in_stage(g : Group) : boolean;
begin
  if isundefined(stage.access.kind) then
    return false;
  end;
  return stage.access.group = g;
end;

-- acknowledgments presented by the channels
ruleset c : Channel; g : Group; n : 1..PIECES do
  rule "channel acknowledges"
    isundefined(ack[c].group)
  ==>
  begin
    ack[c].group := g;
    ack[c].pieces := n;
  end;
end;

-- one AHB access at a time
ruleset g : Group; kind : Kind; data : Value; arm : boolean do
  rule "ahb access"
    bus = IDLE & accesses < ACCESSES
    & (kind = WRITE_TARGET | !arm)
    & (kind = WRITE_COUNT | kind = WRITE_TARGET | data = 0)
    & kind != INCREMENT
  ==>
  begin
    ahb.kind := kind;
    ahb.group := g;
    ahb.data := data;
    ahb.arm := arm;
    bus := WAITING;
    accesses := accesses + 1;
  end;
end;

-- one core clock edge of the bank, ready is ntf_ready in this cycle
ruleset ready : boolean do
  rule "clock"
    true
  ==>
  var
    old : Row;
    result : Row;
    row : Row;
    notify : boolean;
    write : boolean;
    written : Group;
    found : boolean;
    lead : Channel;
    group : Group;
    sum : Value;
    room : boolean;
    next : Access;
    issue : boolean;
    from_table : boolean;
    direct : boolean;
    taken : boolean;
    match : boolean;
    left : 0..QUEUE_SLOTS;
    capacity : 1..QUEUE_SLOTS;
  begin
    -- compute
    write := false;
    notify := false;
    if !isundefined(stage.access.kind) then
      old := stage.ram;
      if !BROKEN_FORWARDING & !isundefined(forward.group) then
        if forward.group = stage.access.group then
          old := forward.row;
        end;
      end;
      if stage.access.kind = READ then
        if old != stage.expect then
          error "read returns a row other than the reference";
        end;
        bus := IDLE;
      else
        result := update(old, stage.access);
        notify := reached(result);
        if notify & !BROKEN_REARM then
          result.armed := false;
        end;
        if result != stage.expect then
          error "row written back differs from the reference";
        end;
        if notify != stage.notify then
          error "notification differs from the reference";
        end;
        write := true;
        written := stage.access.group;
        if stage.access.kind != INCREMENT then
          bus := IDLE;
        end;
      end;
    end;

    -- notification queue
    -- the access in compute may still queue a notification, so a write issues only with room for both
    if BROKEN_STALL then
      capacity := 1;
      room := queued < capacity;
    else
      capacity := QUEUE_SLOTS;
      room := queued + (write ? 1 : 0) < capacity;
    end;
    left := queued;
    if ready & queued > 0 then
      for i := 0 to QUEUE_SLOTS - 1 do
        if i + 1 < queued then
          queue[i] := queue[i + 1];
        end;
      end;
      undefine queue[queued - 1];
      left := queued - 1;
    end;
    if notify then
      if left = capacity then
        error "notification queue overflows";
      end;
      queue[left] := written;
      left := left + 1;
    end;
    queued := left;

    -- leader group and its sum over the presenting channels
    found := false;
    for c : Channel do
      if !isundefined(ack[c].group) then
        if c = leader | !found then
          lead := c;
        end;
        found := true;
      end;
    end;
    sum := 0;
    if found then
      group := ack[lead].group;
      for c : Channel do
        if !isundefined(ack[c].group) then
          if ack[c].group = group then
            sum := (sum + ack[c].pieces) % MODULUS;
          end;
        end;
      end;
    end;

    -- issue: AHB first, then the oldest pending entry, then the new sum when nothing is pending
    -- reads never notify, so they issue without room
    issue := false;
    from_table := false;
    direct := false;
    if bus = WAITING & !(BROKEN_AHB_BEHIND & held > 0) then
      if room | (ahb.kind = READ & !BROKEN_STALL) then
        next := ahb;
        issue := true;
        bus := ISSUED;
      end;
    elsif room & held > 0 & !(BROKEN_TABLE_WAITS & found) then
      next.kind := INCREMENT;
      next.group := pending[0].group;
      next.data := pending[0].sum;
      next.arm := false;
      issue := true;
      from_table := true;
    elsif room & found & held = 0 then
      next.kind := INCREMENT;
      next.group := group;
      next.data := sum;
      next.arm := false;
      issue := true;
      direct := true;
    end;

    -- the issued entry leaves first, then the new sum merges or takes a slot free since the last edge
    if from_table then
      owed[next.group] := (owed[next.group] + MODULUS - next.data) % MODULUS;
      for i := 0 to PENDING_SLOTS - 1 do
        if i + 1 < held then
          pending[i] := pending[i + 1];
        end;
      end;
      undefine pending[held - 1];
      held := held - 1;
    end;
    taken := direct;
    if found & !direct then
      match := false;
      for i := 0 to PENDING_SLOTS - 1 do
        if i < held then
          if pending[i].group = group then
            pending[i].sum := (pending[i].sum + sum) % MODULUS;
            match := true;
          end;
        end;
      end;
      if BROKEN_ISSUE_MERGE & from_table & !match & next.group = group then
        taken := true;
      elsif match then
        taken := true;
      elsif held + ((from_table & !REUSE_FREED_SLOT) ? 1 : 0) < PENDING_SLOTS then
        pending[held].group := group;
        pending[held].sum := sum;
        held := held + 1;
        taken := true;
      end;
    end;
    if taken then
      if !direct then
        owed[group] := (owed[group] + sum) % MODULUS;
      end;
      for c : Channel do
        if !isundefined(ack[c].group) then
          if ack[c].group = group then
            undefine ack[c];
          end;
        end;
      end;
      for c : Channel do
        if c != lead then
          leader := c;
        end;
      end;
    end;

    -- RAM read at this edge returns the row before this edge's write
    if issue & next.kind = INCREMENT & bus = WAITING then
      error "increment issues ahead of a waiting AHB access";
    end;
    if issue then
      stage.access := next;
      stage.ram := ram[next.group];
      row := update(reference[next.group], next);
      stage.notify := next.kind != READ & reached(row);
      if stage.notify then
        row.armed := false;
      end;
      stage.expect := row;
      reference[next.group] := row;
    else
      undefine stage;
    end;

    if write then
      ram[written] := result;
      forward.group := written;
      forward.row := result;
    else
      undefine forward;
    end;
  end;
end;

startstate
begin
  undefine ack;
  undefine leader;
  for c : Channel do
    if isundefined(leader) then
      leader := c;
    end;
  end;
  undefine pending;
  held := 0;
  undefine ahb;
  bus := IDLE;
  accesses := 0;
  undefine stage;
  undefine forward;
  for g : Group do
    ram[g].count := 0;
    ram[g].target := 0;
    ram[g].armed := false;
    reference[g] := ram[g];
    owed[g] := 0;
  end;
  undefine queue;
  queued := 0;
end;

-- data
invariant "every taken piece waits in the pending table until it issues"
  forall g : Group do
    owed[g] = pending_sum(g)
  endforall;

invariant "a row matches the reference when no access to it is in flight"
  forall g : Group do
    in_stage(g) | ram[g] = reference[g]
  endforall;

invariant "a group holds at most one pending entry"
  forall i : 0..PENDING_SLOTS - 1 do
    forall j : 0..PENDING_SLOTS - 1 do
      i = j | i >= held | j >= held | pending[i].group != pending[j].group
    endforall
  endforall;

-- deadlock
liveness "every acknowledgment can be counted"
  forall c : Channel do
    isundefined(ack[c].group)
  endforall
  & held = 0
  & isundefined(stage.access.kind);

liveness "every notification can leave"
  queued = 0;

liveness "every AHB access can complete"
  bus = IDLE;
