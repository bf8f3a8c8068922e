-- Unit message protocol

const
  SLOTS: 3;
  SENDERS: 2;
  SET_SIZE: 2;
  CLASSES: 2;
  MAX_KEY: 2;
  PIPE_DEPTH: 2;
  QUEUE_DEPTH: 2;
  SENDER_CAP: 2;

  -- Let the host and the delay estimate hold back every grant
  HOLD_CHANGES: 1;

  -- A walk that saw the active set change starts again instead of waiting
  WALK_RESTART: 1;

  -- Aborts that the host may write before traffic stops
  ABORTS: 2;

  -- Let a sender fail when traffic stops, and check that its messages are released
  RELEASE: 1;

type
  slot_t: scalarset(SLOTS);
  sender_t: scalarset(SENDERS);
  key_t: 0..MAX_KEY;
  class_t: 0..CLASSES-1;
  rank_t: 0..SET_SIZE-1;
  position_t: 0..SLOTS-1;
  pipe_index_t: 0..PIPE_DEPTH-1;
  queue_index_t: 0..QUEUE_DEPTH-1;

  -- Flow state of one slot
  message_t: record
    open: boolean;
    sender: sender_t;
    key: key_t;
    unreceived: 0..1;
  end;

  entry_t: record
    slot: slot_t;
    held: boolean;
  end;

  operation_t: record
    unlink: boolean;
    slot: slot_t;
    sender: sender_t;
    class: class_t;
  end;

  -- A late packet is one of an aborted message that follows its abort
  kind_t: enum { Opening, Data, Duplicate, Refill, Regrant, Abort, Late, Decided };

  event_t: record
    kind: kind_t;
    slot: slot_t;
    sender: sender_t;
    key: key_t;
    class: class_t;
    operations: 0..2;
    operation: array[0..1] of operation_t;
  end;

  -- Link word of a listed slot
  link_t: record
    slot: slot_t;
    sender: sender_t;
  end;

  list_t: record
    length: 0..SLOTS;
    member: array[position_t] of link_t;
  end;

  search_state_t: enum { Walk, Offer, Taken, Wait };

var
  message: array[slot_t] of message_t;

  active: record
    count: 0..SET_SIZE;
    entry: array[rank_t] of entry_t;
  end;

  pipe: record
    length: 0..PIPE_DEPTH;
    event: array[pipe_index_t] of event_t;
  end;

  queue: record
    length: 0..QUEUE_DEPTH;
    operation: array[queue_index_t] of operation_t;
  end;

  list: array[class_t] of list_t;

  search: record
    state: search_state_t;
    class: class_t;
    slot: slot_t;
    changed: boolean;
  end;

  -- Granted windows not yet received
  outstanding: array[sender_t] of 0..SLOTS;
  total: 0..SLOTS;

  aborts: 0..ABORTS;
  hold: boolean;
  quiet: boolean;
  failed: array[sender_t] of boolean;

-- Class of a key

function ClassOf(key: key_t): class_t;
begin
  if key <= 1 then
    return 0;
  end;
  return 1;
end;

function InSet(s: slot_t): boolean;
begin
  for r := 0 to SET_SIZE-1 do
    if r < active.count & active.entry[r].slot = s then
      return true;
    end;
  end;
  return false;
end;

function SenderActive(sender: sender_t): boolean;
begin
  for r := 0 to SET_SIZE-1 do
    if r < active.count & message[active.entry[r].slot].sender = sender then
      return true;
    end;
  end;
  return false;
end;

function EntryKey(r: rank_t): key_t;
begin
  return message[active.entry[r].slot].key;
end;

function OpenWindows(sender: sender_t): 0..SLOTS;
var total: 0..SLOTS;
begin
  total := 0;
  for s: slot_t do
    if message[s].open & message[s].sender = sender then
      total := total + message[s].unreceived;
    end;
  end;
  return total;
end;

function Listed(c: class_t; s: slot_t): boolean;
begin
  for p := 0 to SLOTS-1 do
    if p < list[c].length & list[c].member[p].slot = s then
      return true;
    end;
  end;
  return false;
end;

function InFlight(kind: kind_t): boolean;
begin
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe.length & pipe.event[i].kind = kind then
      return true;
    end;
  end;
  return false;
end;

function SlotInFlight(s: slot_t): boolean;
begin
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe.length & pipe.event[i].kind != Decided & pipe.event[i].slot = s then
      return true;
    end;
  end;
  return false;
end;

function DataInFlight(s: slot_t): 0..PIPE_DEPTH;
var count: 0..PIPE_DEPTH;
begin
  count := 0;
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe.length & pipe.event[i].kind = Data & pipe.event[i].slot = s then
      count := count + 1;
    end;
  end;
  return count;
end;

function RefillNeed(): boolean;
begin
  return active.count < SET_SIZE & !InFlight(Refill);
end;

-- Search

procedure SearchRestart();
begin
  undefine search.slot;
  undefine search.class;
  search.changed := false;
  search.state := Wait;
  for c := 0 to CLASSES-1 do
    if search.state = Wait & list[c].length > 0 then
      search.state := Walk;
      search.class := c;
      search.slot := list[c].member[0].slot;
    end;
  end;
end;

-- A set change restarts the search, except a walk that a refill needs
procedure SetChanged();
begin
  if search.state = Walk & RefillNeed() then
    search.changed := true;
  else
    SearchRestart();
  end;
end;

procedure ListChanged(operation: operation_t);
begin
  if search.state = Wait then
    SearchRestart();
  elsif operation.unlink & operation.slot = search.slot then
    SearchRestart();
  elsif !operation.unlink & operation.class < search.class then
    SearchRestart();
  end;
end;

-- Move past the slot at the position
procedure SearchMoveOn();
var index: position_t;
    moved: boolean;
begin
  for p := 0 to SLOTS-1 do
    if p < list[search.class].length & list[search.class].member[p].slot = search.slot then
      index := p;
    end;
  end;

  moved := false;
  if index + 1 < list[search.class].length then
    search.slot := list[search.class].member[index + 1].slot;
    search.state := Walk;
    moved := true;
  else
    for c := 0 to CLASSES-1 do
      if !moved & c > search.class & list[c].length > 0 then
        search.class := c;
        search.slot := list[c].member[0].slot;
        search.state := Walk;
        moved := true;
      end;
    end;
  end;

  -- End the walk
  if !moved then
    if WALK_RESTART = 1 & search.changed then
      SearchRestart();
    else
      undefine search.slot;
      undefine search.class;
      search.changed := false;
      search.state := Wait;
    end;
  end;
end;

function LinkSender(): sender_t;
begin
  for p := 0 to SLOTS-1 do
    if p < list[search.class].length & list[search.class].member[p].slot = search.slot then
      return list[search.class].member[p].sender;
    end;
  end;
  error "the search stands on an unlisted slot";
end;

-- Active set

procedure RemoveRank(r: rank_t);
begin
  for i := 0 to SET_SIZE-2 do
    if i >= r & i + 1 < active.count then
      active.entry[i] := active.entry[i + 1];
    end;
  end;
  active.count := active.count - 1;
  undefine active.entry[active.count];
end;

procedure InsertSorted(s: slot_t; held: boolean);
var place: 0..SET_SIZE;
begin
  -- Find the place behind every entry of equal key
  place := 0;
  for r := 0 to SET_SIZE-1 do
    if r < active.count & EntryKey(r) <= message[s].key then
      place := r + 1;
    end;
  end;

  -- Shift the larger entries down
  for i := SET_SIZE-1 to 1 by -1 do
    if i > place & i <= active.count then
      active.entry[i] := active.entry[i - 1];
    end;
  end;
  active.entry[place].slot := s;
  active.entry[place].held := held;
  active.count := active.count + 1;
end;

procedure AddOperation(var event: event_t; unlink: boolean; s: slot_t; c: class_t);
begin
  event.operation[event.operations].unlink := unlink;
  event.operation[event.operations].slot := s;
  event.operation[event.operations].sender := message[s].sender;
  event.operation[event.operations].class := c;
  event.operations := event.operations + 1;
end;

-- Outstanding bytes

procedure Grant(s: slot_t);
begin
  message[s].unreceived := 1;
  outstanding[message[s].sender] := outstanding[message[s].sender] + 1;
  total := total + 1;
end;

procedure Release(s: slot_t);
begin
  alias m: message[s] do
  if outstanding[m.sender] < m.unreceived | total < m.unreceived then
    error "outstanding bytes fall below zero";
  end;
  outstanding[m.sender] := outstanding[m.sender] - m.unreceived;
  total := total - m.unreceived;
  m.unreceived := 0;
  end;
end;

-- Candidate at E4

procedure Candidate(var event: event_t; opening: boolean);
var s: slot_t;
    can_grant: boolean;
    rank_key: key_t;
    was_in: boolean;
    enter: boolean;
    held: boolean;
    evicted: slot_t;
    evict: boolean;
begin
  s := event.slot;
  alias m: message[s] do

  -- Skip messages that need no grant
  if !m.open then
    return;
  end;
  if m.key = 0 then
    if InSet(s) then
      error "an active message has no ungranted bytes";
    end;
    return;
  end;

  -- Form the ranking key
  can_grant := m.unreceived = 0 & !hold & outstanding[m.sender] < SENDER_CAP;
  rank_key := can_grant ? m.key - 1 : m.key;

  -- Grant the last window at rank 0 without taking an entry
  if can_grant & rank_key = 0 then
    if InSet(s) then
      for r := 0 to SET_SIZE-1 do
        if r < active.count & active.entry[r].slot = s then
          RemoveRank(r);
        end;
      end;
      SetChanged();
    elsif !opening then
      AddOperation(event, true, s, ClassOf(m.key));
    end;
    m.key := 0;
    Grant(s);
    return;
  end;

  -- Re-rank
  was_in := InSet(s);
  enter := false;
  evict := false;
  undefine evicted;
  if was_in then
    for r := 0 to SET_SIZE-1 do
      if !enter & r < active.count & active.entry[r].slot = s then
        RemoveRank(r);
        enter := true;
      end;
    end;
  elsif SenderActive(m.sender) then
    for r := 0 to SET_SIZE-1 do
      if !enter & r < active.count & message[active.entry[r].slot].sender = m.sender then
        if rank_key < EntryKey(r) then
          evicted := active.entry[r].slot;
          evict := true;
          RemoveRank(r);
          enter := true;
        end;
      end;
    end;
  elsif active.count < SET_SIZE then
    enter := true;
  elsif rank_key < EntryKey(SET_SIZE-1) then
    evicted := active.entry[SET_SIZE-1].slot;
    evict := true;
    RemoveRank(SET_SIZE-1);
    enter := true;
  end;

  -- Queue the list operations for E5
  if enter & !was_in & !opening then
    AddOperation(event, true, s, ClassOf(m.key));
  end;
  if evict then
    AddOperation(event, false, evicted, ClassOf(message[evicted].key));
  end;
  if !enter & opening then
    AddOperation(event, false, s, ClassOf(m.key));
  end;

  -- Grant or hold
  if enter then
    held := false;
    if can_grant then
      m.key := m.key - 1;
      Grant(s);
    elsif m.unreceived = 0 then
      held := true;
    end;
    if m.key > 0 then
      InsertSorted(s, held);
    end;
  end;

  if enter | evict then
    SetChanged();
  end;
  end;
end;

-- Stage E4

procedure Decide(var event: event_t);
begin
  event.operations := 0;
  alias m: message[event.slot] do
  switch event.kind
  case Opening:
    if m.open then
      error "opening header for an open slot";
    end;
    m.open := true;
    m.sender := event.sender;
    m.key := event.key;
    m.unreceived := 0;
    if m.key = 0 then
      undefine m;
      m.open := false;
    else
      Candidate(event, true);
    end;

  case Data:
    if !m.open | m.unreceived = 0 then
      error "data packet for bytes that were never granted";
    end;
    Release(event.slot);
    if m.key = 0 then
      if InSet(event.slot) then
        error "a completing message is still active";
      end;
      undefine m;
      m.open := false;
    else
      Candidate(event, false);
    end;

  case Duplicate:
    Candidate(event, false);

  case Refill:
    if m.open & m.sender = event.sender & !InSet(event.slot) & m.key > 0
       & ClassOf(m.key) = event.class then
      Candidate(event, false);
    else
      SearchRestart();
    end;

  case Abort:
    if m.open & m.sender = event.sender then
      Release(event.slot);

      -- Leave the active set or the class list
      if InSet(event.slot) then
        for r := 0 to SET_SIZE-1 do
          if r < active.count & active.entry[r].slot = event.slot then
            RemoveRank(r);
          end;
        end;
        SetChanged();
      elsif m.key > 0 then
        AddOperation(event, true, event.slot, ClassOf(m.key));
      end;

      -- Let the packets behind the abort find the slot free
      for i := 0 to PIPE_DEPTH-1 do
        if i < pipe.length & (pipe.event[i].kind = Data | pipe.event[i].kind = Duplicate)
           & pipe.event[i].slot = event.slot then
          pipe.event[i].kind := Late;
          pipe.event[i].sender := m.sender;
        end;
      end;

      undefine m;
      m.open := false;
    end;

  case Late:
    -- Open the free slot again, or act as a duplicate or a protocol error
    if !m.open then
      m.open := true;
      m.sender := event.sender;
      m.key := event.key;
      m.unreceived := 0;
      if m.key = 0 then
        undefine m;
        m.open := false;
      else
        Candidate(event, true);
      end;
    elsif m.sender = event.sender then
      Candidate(event, false);
    end;

  case Regrant:
    -- Packets ahead of a regrant may have taken its message out of the set
    if InSet(event.slot) then
      Candidate(event, false);
    end;
  end;
  end;
  event.kind := Decided;
  undefine event.slot;
  undefine event.sender;
  undefine event.key;
  undefine event.class;
end;

procedure Issue(kind: kind_t; s: slot_t);
begin
  undefine pipe.event[pipe.length];
  pipe.event[pipe.length].kind := kind;
  pipe.event[pipe.length].slot := s;
  pipe.event[pipe.length].operations := 0;
  pipe.length := pipe.length + 1;
end;

-- Initial state

startstate "reset"
begin
  for s: slot_t do
    undefine message[s];
    message[s].open := false;
  end;
  undefine active;
  active.count := 0;
  undefine pipe;
  pipe.length := 0;
  undefine queue;
  queue.length := 0;
  for c := 0 to CLASSES-1 do
    undefine list[c];
    list[c].length := 0;
  end;
  undefine search;
  search.state := Wait;
  search.changed := false;
  for sender: sender_t do
    outstanding[sender] := 0;
    failed[sender] := false;
  end;
  total := 0;
  aborts := ABORTS;
  hold := false;
  quiet := false;
end;

-- Receive parser

ruleset s: slot_t; sender: sender_t; key: key_t do
  rule "opening header"
    !quiet & pipe.length < PIPE_DEPTH & !message[s].open & !SlotInFlight(s)
  ==>
  begin
    Issue(Opening, s);
    pipe.event[pipe.length - 1].sender := sender;
    pipe.event[pipe.length - 1].key := key;
  end;
end;

ruleset s: slot_t do
  rule "data header"
    pipe.length < PIPE_DEPTH & message[s].open & !failed[message[s].sender]
    & message[s].unreceived > DataInFlight(s)
  ==>
  begin
    Issue(Data, s);
  end;

  -- Resend headers of pending messages only
  rule "duplicate header"
    !quiet & pipe.length < PIPE_DEPTH & message[s].open & !InSet(s) & DataInFlight(s) = 0
  ==>
  begin
    Issue(Duplicate, s);
  end;
end;

-- Host and downlink

rule "change hold-back"
  HOLD_CHANGES = 1 & !quiet & pipe.length = 0
==>
begin
  hold := !hold;
end;

rule "stop traffic"
  !quiet
==>
begin
  quiet := true;
  hold := false;
end;

-- Stop with one sender failed, so that its granted bytes never arrive
ruleset sender: sender_t do
  rule "stop traffic with a failed sender"
    RELEASE = 1 & !quiet
  ==>
  begin
    quiet := true;
    hold := false;
    failed[sender] := true;
  end;
end;

-- Abort under any sender, and after traffic stops each message of a failed sender
ruleset s: slot_t; sender: sender_t do
  rule "host aborts"
    pipe.length < PIPE_DEPTH
    & (!quiet & aborts > 0 | failed[sender] & message[s].open & message[s].sender = sender & !InFlight(Abort))
  ==>
  begin
    if !quiet then
      aborts := aborts - 1;
    end;
    Issue(Abort, s);
    pipe.event[pipe.length - 1].sender := sender;
  end;
end;

-- Pipeline

function NextUndecided(): pipe_index_t;
begin
  for i := 0 to PIPE_DEPTH-1 do
    if i < pipe.length & pipe.event[i].kind != Decided then
      return i;
    end;
  end;
  error "no event to decide";
end;

-- A late packet that finds its slot free opens it with any message length
function LateOpens(): boolean;
begin
  return pipe.event[NextUndecided()].kind = Late
    & !message[pipe.event[NextUndecided()].slot].open;
end;

ruleset key: key_t do
  rule "stage E4"
    exists i: pipe_index_t do i < pipe.length & pipe.event[i].kind != Decided end
    & (key = 0 | LateOpens())
  ==>
  var i: pipe_index_t;
  begin
    i := NextUndecided();
    if pipe.event[i].kind = Late then
      pipe.event[i].key := key;
    end;
    Decide(pipe.event[i]);
  end;
end;

rule "stage E5"
  pipe.length > 0 & pipe.event[0].kind = Decided & queue.length + pipe.event[0].operations <= QUEUE_DEPTH
==>
begin
  -- Push the list operations in order
  for k := 0 to 1 do
    if k < pipe.event[0].operations then
      queue.operation[queue.length] := pipe.event[0].operation[k];
      queue.length := queue.length + 1;
    end;
  end;

  -- Retire the event
  for i := 0 to PIPE_DEPTH-2 do
    if i + 1 < pipe.length then
      pipe.event[i] := pipe.event[i + 1];
    end;
  end;
  pipe.length := pipe.length - 1;
  undefine pipe.event[pipe.length];
end;

-- List engine

rule "list operation"
  queue.length > 0
==>
var operation: operation_t;
    found: boolean;
begin
  operation := queue.operation[0];
  for i := 0 to QUEUE_DEPTH-2 do
    if i + 1 < queue.length then
      queue.operation[i] := queue.operation[i + 1];
    end;
  end;
  queue.length := queue.length - 1;
  undefine queue.operation[queue.length];

  alias l: list[operation.class] do
  if operation.unlink then
    -- Unlink from the class
    if !Listed(operation.class, operation.slot) then
      error "unlink of a slot that is not in its class";
    end;
    found := false;
    for p := 0 to SLOTS-2 do
      if p < l.length & l.member[p].slot = operation.slot then
        found := true;
      end;
      if found & p + 1 < l.length then
        l.member[p] := l.member[p + 1];
      end;
    end;
    l.length := l.length - 1;
    undefine l.member[l.length];
  else
    -- Insert at the tail
    for c := 0 to CLASSES-1 do
      if Listed(c, operation.slot) then
        error "insert of a slot that is already listed";
      end;
    end;
    l.member[l.length].slot := operation.slot;
    l.member[l.length].sender := operation.sender;
    l.length := l.length + 1;
  end;
  end;

  ListChanged(operation);
end;

rule "search step"
  search.state = Walk & queue.length = 0
==>
begin
  -- Take the sender from the link word
  if SenderActive(LinkSender()) then
    SearchMoveOn();
  else
    search.state := Offer;
  end;
end;

rule "search moves past a taken slot"
  search.state = Taken & RefillNeed() & queue.length = 0
==>
begin
  SearchMoveOn();
end;

-- Grant unit requests

rule "refill event"
  search.state = Offer & RefillNeed() & !SenderActive(LinkSender()) & pipe.length < PIPE_DEPTH
==>
begin
  Issue(Refill, search.slot);
  pipe.event[pipe.length - 1].sender := LinkSender();
  pipe.event[pipe.length - 1].class := search.class;
  search.state := Taken;
end;

rule "regrant event"
  !hold & !InFlight(Regrant) & pipe.length < PIPE_DEPTH
  & exists r: rank_t do r < active.count & active.entry[r].held end
==>
var found: boolean;
begin
  found := false;
  for r := 0 to SET_SIZE-1 do
    if !found & r < active.count & active.entry[r].held then
      Issue(Regrant, active.entry[r].slot);
      active.entry[r].held := false;
      found := true;
    end;
  end;
end;

-- Drained

function Drained(): boolean;
begin
  return quiet & pipe.length = 0 & queue.length = 0
    & forall s: slot_t do !message[s].open end;
end;

rule "drained"
  Drained()
==>
begin
end;

liveness "traffic that stops drains, with a failed sender's messages aborted"
  RELEASE = 0 | !quiet | Drained();

-- Ownership

function Places(s: slot_t): 0..SLOTS+QUEUE_DEPTH+2*PIPE_DEPTH;
var listed: boolean;
    places: 0..SLOTS+QUEUE_DEPTH+2*PIPE_DEPTH;
begin
  -- Replay the queued and the decided operations in order
  listed := false;
  for c := 0 to CLASSES-1 do
    if Listed(c, s) then
      listed := true;
    end;
  end;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue.length & queue.operation[i].slot = s then
      if queue.operation[i].unlink = !listed then
        return 2;
      end;
      listed := !listed;
    end;
  end;
  for i := 0 to PIPE_DEPTH-1 do
    for k := 0 to 1 do
      if i < pipe.length & pipe.event[i].kind = Decided & k < pipe.event[i].operations
         & pipe.event[i].operation[k].slot = s then
        if pipe.event[i].operation[k].unlink = !listed then
          return 2;
        end;
        listed := !listed;
      end;
    end;
  end;

  places := 0;
  if listed then
    places := places + 1;
  end;
  if InSet(s) then
    places := places + 1;
  end;
  return places;
end;

invariant "a message is in exactly one place"
  forall s: slot_t do
    Places(s) = ((message[s].open & message[s].key > 0) ? 1 : 0)
  end;

invariant "the active set is sorted, of distinct senders and of active messages"
  forall r: rank_t do
    r < active.count ->
      (message[active.entry[r].slot].open & EntryKey(r) > 0
       & (r > 0 -> EntryKey(r - 1) <= EntryKey(r))
       & forall q: rank_t do
           (q < active.count & q != r) ->
             message[active.entry[q].slot].sender != message[active.entry[r].slot].sender
         end)
  end;

invariant "the search stands on a listed slot"
  (search.state = Walk | search.state = Offer | search.state = Taken) -> Listed(search.class, search.slot);

-- Data

function AllWindows(): 0..SLOTS;
var windows: 0..SLOTS;
begin
  windows := 0;
  for s: slot_t do
    if message[s].open then
      windows := windows + message[s].unreceived;
    end;
  end;
  return windows;
end;

invariant "outstanding bytes are the granted bytes of open messages not yet received"
  (forall sender: sender_t do outstanding[sender] = OpenWindows(sender) end)
  & total = AllWindows();


-- Coverage

cover "a header meets a refill of its message"
  exists i: pipe_index_t do exists j: pipe_index_t do
    i < pipe.length & j < pipe.length & pipe.event[i].kind = Refill
    & (pipe.event[j].kind = Data | pipe.event[j].kind = Duplicate)
    & pipe.event[i].slot = pipe.event[j].slot
  end end;

-- An insert not yet taken, with an unlink of its slot behind it
function UnlinkBehindInsert(s: slot_t): boolean;
var insert_seen: boolean;
begin
  insert_seen := false;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue.length & queue.operation[i].slot = s then
      if queue.operation[i].unlink & insert_seen then
        return true;
      end;
      insert_seen := insert_seen | !queue.operation[i].unlink;
    end;
  end;
  for i := 0 to PIPE_DEPTH-1 do
    for k := 0 to 1 do
      if i < pipe.length & pipe.event[i].kind = Decided & k < pipe.event[i].operations
         & pipe.event[i].operation[k].slot = s then
        if pipe.event[i].operation[k].unlink & insert_seen then
          return true;
        end;
        insert_seen := insert_seen | !pipe.event[i].operation[k].unlink;
      end;
    end;
  end;
  return false;
end;

cover "an unlink follows an insert of the same slot that the engine has not taken"
  exists s: slot_t do UnlinkBehindInsert(s) end;

cover "a refill event is dropped"
  exists i: pipe_index_t do
    i < pipe.length & pipe.event[i].kind = Refill
    & !(message[pipe.event[i].slot].open & !InSet(pipe.event[i].slot)
        & message[pipe.event[i].slot].key > 0
        & ClassOf(message[pipe.event[i].slot].key) = pipe.event[i].class)
  end;

cover "a regrant event is in flight"
  InFlight(Regrant);

-- Cover aborts and failures in the runs that have them

function AbortOf(i: pipe_index_t): boolean;
begin
  return i < pipe.length & pipe.event[i].kind = Abort;
end;

function AbortFinds(i: pipe_index_t): boolean;
begin
  return AbortOf(i) & message[pipe.event[i].slot].open
    & message[pipe.event[i].slot].sender = pipe.event[i].sender;
end;

cover "an abort meets a packet of its message"
  ABORTS > 0 ->
  (exists i: pipe_index_t do exists j: pipe_index_t do
     AbortOf(i) & j < pipe.length & (pipe.event[j].kind = Data | pipe.event[j].kind = Duplicate)
     & pipe.event[i].slot = pipe.event[j].slot
   end end);

cover "an abort meets a refill of its message"
  ABORTS > 0 ->
  (exists i: pipe_index_t do exists j: pipe_index_t do
     AbortOf(i) & j < pipe.length & pipe.event[j].kind = Refill & pipe.event[i].slot = pipe.event[j].slot
   end end);

cover "an abort meets a regrant of its message"
  ABORTS > 0 ->
  (exists i: pipe_index_t do exists j: pipe_index_t do
     AbortOf(i) & j < pipe.length & pipe.event[j].kind = Regrant & pipe.event[i].slot = pipe.event[j].slot
   end end);

cover "two aborts are in flight"
  ABORTS > 1 ->
  (exists i: pipe_index_t do exists j: pipe_index_t do i != j & AbortOf(i) & AbortOf(j) end end);

cover "an abort of an active message is in flight"
  ABORTS > 0 ->
  (exists i: pipe_index_t do AbortFinds(i) & InSet(pipe.event[i].slot) end);

cover "an abort of a pending message is in flight"
  ABORTS > 0 ->
  (exists i: pipe_index_t do
     AbortFinds(i) & !InSet(pipe.event[i].slot) & message[pipe.event[i].slot].key > 0
   end);

cover "an abort under another sender is in flight"
  ABORTS > 0 ->
  (exists i: pipe_index_t do
     AbortOf(i) & message[pipe.event[i].slot].open
     & message[pipe.event[i].slot].sender != pipe.event[i].sender
   end);

cover "an abort of a free slot is in flight"
  ABORTS > 0 ->
  (exists i: pipe_index_t do AbortOf(i) & !message[pipe.event[i].slot].open end);

cover "a late packet opens its slot again"
  ABORTS > 0 ->
  (exists i: pipe_index_t do
     i < pipe.length & pipe.event[i].kind = Late & !message[pipe.event[i].slot].open
   end);

cover "traffic stops with a failed sender's message open"
  RELEASE = 1 ->
  (exists s: slot_t do quiet & message[s].open & failed[message[s].sender] end);
