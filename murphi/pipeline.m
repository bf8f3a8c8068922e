-- Event pipeline cycle model

const
  SLOTS: 3;
  SENDERS: 2;
  FLOW_BANKS: 2;
  SET_SIZE: 2;
  CLASSES: 2;
  MAX_KEY: 2;
  QUEUE_DEPTH: 16;
  SENDER_CAP: 1;
  HEADERS: 7;

  -- Keep a write in the write entry after it retires
  RETIRED_ENTRY: 1;

  -- Keep the entry for a read that hit it while E5 writes that bank elsewhere
  ENTRY_KEEP: 1;

  -- Retire a pending write before a new one in a cycle without a read
  PENDING_SWAP: 1;

  -- Aborts that the host may write
  ABORTS: 1;

  -- Hold an abort in E1 while an event of its slot is in E2 to E4
  ABORT_WAIT: 1;

type
  slot_t: 0..SLOTS-1;
  sender_t: 0..SENDERS-1;
  flow_bank_t: 0..FLOW_BANKS-1;
  key_t: 0..MAX_KEY;
  class_t: 0..CLASSES-1;
  rank_t: 0..SET_SIZE-1;
  position_t: 0..SLOTS-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  stage_t: 1..5;
  input_t: 0..2*SLOTS;

  -- Field copies, true where a copy holds the newest count
  flow_copy_t: record
    receive: boolean;
    grant: boolean;
  end;

  entry_state_t: enum { Empty, Pending, Retired };

  flow_entry_t: record
    state: entry_state_t;
    slot: slot_t;
    data: flow_copy_t;
  end;

  sender_entry_t: record
    state: entry_state_t;
    sender: sender_t;
    data: boolean;
  end;

  operation_t: record
    unlink: boolean;
    slot: slot_t;
    class: class_t;
  end;

  kind_t: enum { Header, Refill, Regrant, Abort };

  event_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    key: key_t;
    class: class_t;
    opened: boolean;
    released: boolean;
    flow_read: boolean;
    sender_read: boolean;
    flow: flow_copy_t;
    outstanding: boolean;
    operations: 0..2;
    operation: array[0..1] of operation_t;
  end;

  message_t: record
    open: boolean;
    key: key_t;
    unreceived: 0..1;
  end;

  entry_t: record
    slot: slot_t;
    held: boolean;
  end;

  list_t: record
    length: 0..SLOTS;
    member: array[position_t] of slot_t;
  end;

  search_state_t: enum { Walk, Offer, Taken, Wait };

var
  -- Data path
  flow_sram: array[slot_t] of flow_copy_t;
  sender_sram: array[sender_t] of boolean;
  flow_entry: array[flow_bank_t] of flow_entry_t;
  sender_entry: sender_entry_t;
  stage: array[stage_t] of event_t;

  -- Control
  message: array[slot_t] of message_t;
  active: record
    count: 0..SET_SIZE;
    entry: array[rank_t] of entry_t;
  end;
  queue: record
    length: 0..QUEUE_DEPTH;
    operation: array[queue_index_t] of operation_t;
  end;
  engine_busy: 0..1;
  incoming: record
    length: 0..2;
    operation: array[0..1] of operation_t;
  end;
  list: array[class_t] of list_t;
  search: record
    state: search_state_t;
    class: class_t;
    slot: slot_t;
    changed: boolean;
  end;
  seen_active: array[sender_t] of boolean;
  seen_changed: boolean;
  set_changed: boolean;
  headers: 0..HEADERS;
  aborts: 0..ABORTS;
  abort_held: boolean;
  abort_slot: slot_t;
  resting: boolean;

-- Mapping

function BankOf(s: slot_t): flow_bank_t;
begin
  return s % FLOW_BANKS;
end;

-- Slots 0 and 2 share sender 0, so one sender can own two messages
function SenderOf(s: slot_t): sender_t;
begin
  return (s = 1) ? 1 : 0;
end;

function ClassOf(key: key_t): class_t;
begin
  return (key <= 1) ? 0 : 1;
end;

-- Active set and lists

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
    if r < active.count & SenderOf(active.entry[r].slot) = sender then
      return true;
    end;
  end;
  return false;
end;

function EntryKey(r: rank_t): key_t;
begin
  return message[active.entry[r].slot].key;
end;

function Outstanding(sender: sender_t): 0..SLOTS;
var total: 0..SLOTS;
begin
  total := 0;
  for s := 0 to SLOTS-1 do
    if message[s].open & SenderOf(s) = sender then
      total := total + message[s].unreceived;
    end;
  end;
  return total;
end;

function Listed(c: class_t; s: slot_t): boolean;
begin
  for p := 0 to SLOTS-1 do
    if p < list[c].length & list[c].member[p] = s then
      return true;
    end;
  end;
  return false;
end;

function InFlight(kind: kind_t): boolean;
begin
  for k := 1 to 4 do
    if stage[k].valid & stage[k].kind = kind then
      return true;
    end;
  end;
  return false;
end;

function EventsInFlight(): 0..5;
var count: 0..5;
begin
  count := 0;
  for k := 1 to 5 do
    if stage[k].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function RefillNeed(): boolean;
begin
  return active.count < SET_SIZE & !InFlight(Refill);
end;

function HeldEntry(): boolean;
begin
  return exists r: rank_t do r < active.count & active.entry[r].held end;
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
      search.slot := list[c].member[0];
    end;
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
    if p < list[search.class].length & list[search.class].member[p] = search.slot then
      index := p;
    end;
  end;

  moved := false;
  if index + 1 < list[search.class].length then
    search.slot := list[search.class].member[index + 1];
    search.state := Walk;
    moved := true;
  else
    for c := 0 to CLASSES-1 do
      if !moved & c > search.class & list[c].length > 0 then
        search.class := c;
        search.slot := list[c].member[0];
        search.state := Walk;
        moved := true;
      end;
    end;
  end;

  -- End the walk, or start again after a set change
  if !moved then
    if search.changed then
      SearchRestart();
    else
      undefine search.slot;
      undefine search.class;
      search.changed := false;
      search.state := Wait;
    end;
  end;
end;

-- Run the search for one cycle with the registered view of the set
procedure SearchCycle(need: boolean; engine_idle: boolean);
begin
  if seen_changed then
    if search.state = Walk & need then
      search.changed := true;
    else
      SearchRestart();
      return;
    end;
  end;

  if !engine_idle then
    return;
  end;

  switch search.state
  case Walk:
    if seen_active[SenderOf(search.slot)] then
      SearchMoveOn();
    else
      search.state := Offer;
    end;
  case Taken:
    if need then
      SearchMoveOn();
    end;
  else
  end;
end;

-- List engine

procedure ListOperation();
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
    if !Listed(operation.class, operation.slot) then
      error "unlink of a slot that is not in its class";
    end;

    -- Take a second cycle for the read that a list of three needs
    if l.length = 3 then
      engine_busy := 1;
    end;

    found := false;
    for p := 0 to SLOTS-1 do
      if p < l.length & l.member[p] = operation.slot then
        found := true;
      end;
      if found & p + 1 < l.length then
        l.member[p] := l.member[p + 1];
      end;
    end;
    l.length := l.length - 1;
    undefine l.member[l.length];
  else
    for c := 0 to CLASSES-1 do
      if Listed(c, operation.slot) then
        error "insert of a slot that is already listed";
      end;
    end;
    l.member[l.length] := operation.slot;
    l.length := l.length + 1;
  end;
  end;

  ListChanged(operation);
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
  place := 0;
  for r := 0 to SET_SIZE-1 do
    if r < active.count & EntryKey(r) <= message[s].key then
      place := r + 1;
    end;
  end;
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
  event.operation[event.operations].class := c;
  event.operations := event.operations + 1;
end;

-- Stage E4 of the grant unit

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

  if !m.open then
    return;
  end;
  if m.key = 0 then
    if InSet(s) then
      error "an active message has no ungranted bytes";
    end;
    return;
  end;

  can_grant := m.unreceived = 0 & Outstanding(SenderOf(s)) < SENDER_CAP;
  rank_key := can_grant ? m.key - 1 : m.key;

  -- Grant the last window at rank 0 without taking an entry
  if can_grant & rank_key = 0 then
    if InSet(s) then
      for r := 0 to SET_SIZE-1 do
        if r < active.count & active.entry[r].slot = s then
          RemoveRank(r);
        end;
      end;
      set_changed := true;
    elsif !opening then
      AddOperation(event, true, s, ClassOf(m.key));
    end;
    m.key := 0;
    m.unreceived := 1;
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
  elsif SenderActive(SenderOf(s)) then
    for r := 0 to SET_SIZE-1 do
      if !enter & !evict & r < active.count & SenderOf(active.entry[r].slot) = SenderOf(s) then
        if rank_key < EntryKey(r) then
          evicted := active.entry[r].slot;
          evict := true;
          RemoveRank(r);
          enter := true;
        else
          evict := false;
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

  -- Form the list operations for E5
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
      m.unreceived := 1;
    elsif m.unreceived = 0 then
      held := true;
    end;
    if m.key > 0 then
      InsertSorted(s, held);
    end;
  end;

  if enter | evict then
    set_changed := true;
  end;
  end;
end;

procedure Decide(var event: event_t);
begin
  event.operations := 0;
  alias m: message[event.slot] do
  switch event.kind
  case Header:
    Candidate(event, event.opened);

  case Refill:
    if m.open & !InSet(event.slot) & m.key > 0 & ClassOf(m.key) = event.class then
      Candidate(event, false);
    else
      SearchRestart();
    end;

  case Regrant:
    -- Packets ahead of a regrant may have taken its message out of the set
    if InSet(event.slot) then
      Candidate(event, false);
    end;

  case Abort:
    -- Take the freed message out of the set or its class list
    if event.released then
      if InSet(event.slot) then
        for r := 0 to SET_SIZE-1 do
          if r < active.count & active.entry[r].slot = event.slot then
            RemoveRank(r);
          end;
        end;
        set_changed := true;
      elsif event.key > 0 then
        AddOperation(event, true, event.slot, ClassOf(event.key));
      end;
      undefine m;
      m.open := false;
    end;
    undefine event.key;
  end;
  end;
  undefine event.class;
end;

-- Stage E3 receive update

procedure Receive(var event: event_t);
begin
  event.opened := false;
  if event.kind = Header then
    alias m: message[event.slot] do
    if !m.open then
      m.open := true;
      m.key := event.key;
      m.unreceived := 0;
      event.opened := true;
    elsif m.unreceived > 0 then
      m.unreceived := 0;
      if m.key = 0 then
        undefine m;
        m.open := false;
      end;
    end;
    end;
  end;

  -- Free the slot, and keep the key and the granted bytes until E4
  if event.kind = Abort then
    event.released := message[event.slot].open;
    if event.released then
      event.key := message[event.slot].key;
      message[event.slot].open := false;
    end;
  end;
  if event.kind != Abort | !event.released then
    undefine event.key;
  end;
end;

-- Write entries

function FlowEntryHolds(b: flow_bank_t; s: slot_t): boolean;
begin
  return flow_entry[b].state = Pending & flow_entry[b].slot = s
    | RETIRED_ENTRY = 1 & flow_entry[b].state = Retired & flow_entry[b].slot = s;
end;

function SenderEntryHolds(sender: sender_t): boolean;
begin
  return sender_entry.state = Pending & sender_entry.sender = sender
    | RETIRED_ENTRY = 1 & sender_entry.state = Retired & sender_entry.sender = sender;
end;

-- Stage E1 hit check

function FlowHit(s: slot_t): boolean;
begin
  for k := 2 to 5 do
    if stage[k].valid & stage[k].slot = s then
      return true;
    end;
  end;
  return FlowEntryHolds(BankOf(s), s);
end;

function SenderHit(sender: sender_t): boolean;
begin
  for k := 2 to 5 do
    if stage[k].valid & SenderOf(stage[k].slot) = sender then
      return true;
    end;
  end;
  return SenderEntryHolds(sender);
end;

-- An E1 read that takes its data from the entry alone

function FlowEntryHit(b: flow_bank_t): boolean;
begin
  return stage[1].valid & BankOf(stage[1].slot) = b & FlowEntryHolds(b, stage[1].slot)
    & !exists k: stage_t do k > 1 & stage[k].valid & stage[k].slot = stage[1].slot end;
end;

function SenderEntryHit(): boolean;
begin
  return stage[1].valid & SenderEntryHolds(SenderOf(stage[1].slot))
    & !exists k: stage_t do k > 1 & stage[k].valid & SenderOf(stage[k].slot) = SenderOf(stage[1].slot) end;
end;

-- Stage E1 stall

function FlowStall(): boolean;
var b: flow_bank_t;
begin
  if !stage[1].valid then
    return false;
  end;
  b := BankOf(stage[1].slot);
  return !FlowHit(stage[1].slot) & stage[5].valid & BankOf(stage[5].slot) = b
    & flow_entry[b].state = Pending & flow_entry[b].slot != stage[5].slot;
end;

function SenderStall(): boolean;
begin
  if !stage[1].valid then
    return false;
  end;
  return !SenderHit(SenderOf(stage[1].slot)) & stage[5].valid
    & sender_entry.state = Pending & sender_entry.sender != SenderOf(stage[5].slot);
end;

-- An abort waits for the events of its slot to reach E5

function AbortWait(): boolean;
begin
  return ABORT_WAIT = 1 & stage[1].valid & stage[1].kind = Abort
    & exists k: stage_t do k > 1 & k < 5 & stage[k].valid & stage[k].slot = stage[1].slot end;
end;

-- Idle and stalled states

function Idle(): boolean;
begin
  return EventsInFlight() = 0 & queue.length = 0 & incoming.length = 0 & engine_busy = 0
    & (forall b: flow_bank_t do flow_entry[b].state != Pending end)
    & sender_entry.state != Pending
    & search.state != Walk
    & !(search.state = Offer & RefillNeed() & !seen_active[SenderOf(search.slot)])
    & !(search.state = Taken & RefillNeed())
    & !seen_changed
    & (forall sender: sender_t do seen_active[sender] = SenderActive(sender) end)
    & !HeldEntry()
    & !abort_held;
end;

function Eligible(s: slot_t): boolean;
begin
  return message[s].open & message[s].key > 0 & !InSet(s) & !SenderActive(SenderOf(s));
end;

-- One clock cycle

procedure Cycle(take: boolean; new_slot: slot_t; new_key: key_t);
var
  e: array[stage_t] of event_t;
  n: array[stage_t] of event_t;
  flow_need: boolean;
  sender_need: boolean;
  flow_stall: boolean;
  sender_stall: boolean;
  abort_wait: boolean;
  stall: boolean;
  flow_read: boolean;
  sender_read: boolean;
  read_flow: flow_copy_t;
  read_sender: boolean;
  merged: boolean;
  x: slot_t;
  y: sender_t;
  b: flow_bank_t;
  offer_abort: boolean;
  offer_refill: boolean;
  offer_regrant: boolean;
  refill_slot: slot_t;
  refill_class: class_t;
  regrant_slot: slot_t;
  flow_entry_hit: array[flow_bank_t] of boolean;
  sender_entry_hit: boolean;
  need: boolean;
  engine_idle: boolean;
  active_before: array[sender_t] of boolean;
begin
  e := stage;
  undefine n;
  for k := 1 to 5 do
    n[k].valid := false;
  end;

  -- Check E1 for hits and the stall
  flow_need := false;
  sender_need := false;
  flow_stall := false;
  sender_stall := false;
  abort_wait := false;
  if e[1].valid then
    flow_need := !FlowHit(e[1].slot);
    sender_need := !SenderHit(SenderOf(e[1].slot));
    flow_stall := FlowStall();
    sender_stall := SenderStall();
    abort_wait := AbortWait();
  end;
  for fb := 0 to FLOW_BANKS-1 do
    flow_entry_hit[fb] := FlowEntryHit(fb);
  end;
  sender_entry_hit := SenderEntryHit();
  stall := flow_stall | sender_stall | abort_wait;
  flow_read := flow_need & !stall;
  sender_read := sender_need & !stall;

  -- Choose an internal event for a cycle without a header
  need := RefillNeed();
  engine_idle := engine_busy = 0 & queue.length = 0;
  for sender := 0 to SENDERS-1 do
    active_before[sender] := SenderActive(sender);
  end;
  set_changed := false;
  offer_abort := !stall & !take & abort_held;
  offer_refill := !stall & !take & !offer_abort & search.state = Offer & need
    & !seen_active[SenderOf(search.slot)];
  offer_regrant := !stall & !take & !offer_abort & !offer_refill & HeldEntry() & !InFlight(Regrant);
  if offer_refill then
    refill_slot := search.slot;
    refill_class := search.class;
    search.state := Taken;
  end;
  if offer_regrant then
    for r := SET_SIZE-1 to 0 by -1 do
      if r < active.count & active.entry[r].held then
        regrant_slot := active.entry[r].slot;
      end;
    end;
    for r := 0 to SET_SIZE-1 do
      if r < active.count & active.entry[r].slot = regrant_slot then
        active.entry[r].held := false;
      end;
    end;
  end;

  -- Merge at E2, youngest first
  if e[2].valid then
    x := e[2].slot;
    y := SenderOf(x);
    b := BankOf(x);
    n[3] := e[2];

    merged := false;
    for k := 3 to 5 do
      if !merged & e[k].valid & e[k].slot = x then
        n[3].flow := e[k].flow;
        merged := true;
      end;
    end;
    if !merged & FlowEntryHolds(b, x) then
      n[3].flow := flow_entry[b].data;
      merged := true;
    end;
    if !merged & !e[2].flow_read then
      n[3].flow.receive := false;
      n[3].flow.grant := false;
    end;

    merged := false;
    for k := 3 to 5 do
      if !merged & e[k].valid & SenderOf(e[k].slot) = y then
        n[3].outstanding := e[k].outstanding;
        merged := true;
      end;
    end;
    if !merged & SenderEntryHolds(y) then
      n[3].outstanding := sender_entry.data;
      merged := true;
    end;
    if !merged & !e[2].sender_read then
      n[3].outstanding := false;
    end;

    undefine n[3].flow_read;
    undefine n[3].sender_read;
  end;

  -- Read the banks before any write of this cycle
  if flow_read then
    read_flow := flow_sram[e[1].slot];
  end;
  if sender_read then
    read_sender := sender_sram[SenderOf(e[1].slot)];
  end;

  -- Run the flow-state bank ports
  for fb := 0 to FLOW_BANKS-1 do
    alias entry: flow_entry[fb] do
    if flow_read & BankOf(e[1].slot) = fb then
      if e[5].valid & BankOf(e[5].slot) = fb then
        entry.state := Pending;
        entry.slot := e[5].slot;
        entry.data := e[5].flow;
      end;
    elsif e[5].valid & BankOf(e[5].slot) = fb then
      if ENTRY_KEEP = 1 & flow_entry_hit[fb] & entry.slot != e[5].slot then
        -- Write around the entry until E2 has taken its word
        flow_sram[e[5].slot] := e[5].flow;
      elsif entry.state = Pending & entry.slot != e[5].slot
         & (PENDING_SWAP = 1 | (flow_stall & BankOf(e[1].slot) = fb)) then
        flow_sram[entry.slot] := entry.data;
        entry.state := Pending;
        entry.slot := e[5].slot;
        entry.data := e[5].flow;
      else
        flow_sram[e[5].slot] := e[5].flow;
        entry.state := Retired;
        entry.slot := e[5].slot;
        entry.data := e[5].flow;
      end;
    elsif entry.state = Pending then
      flow_sram[entry.slot] := entry.data;
      entry.state := Retired;
    end;
    if RETIRED_ENTRY = 0 & entry.state = Retired then
      undefine entry;
      entry.state := Empty;
    end;
    end;
  end;

  -- Run the sender bank port
  if sender_read then
    if e[5].valid then
      sender_entry.state := Pending;
      sender_entry.sender := SenderOf(e[5].slot);
      sender_entry.data := e[5].outstanding;
    end;
  elsif e[5].valid then
    if ENTRY_KEEP = 1 & sender_entry_hit & sender_entry.sender != SenderOf(e[5].slot) then
      sender_sram[SenderOf(e[5].slot)] := e[5].outstanding;
    elsif sender_entry.state = Pending & sender_entry.sender != SenderOf(e[5].slot)
       & (PENDING_SWAP = 1 | sender_stall) then
      sender_sram[sender_entry.sender] := sender_entry.data;
      sender_entry.state := Pending;
      sender_entry.sender := SenderOf(e[5].slot);
      sender_entry.data := e[5].outstanding;
    else
      sender_sram[SenderOf(e[5].slot)] := e[5].outstanding;
      sender_entry.state := Retired;
      sender_entry.sender := SenderOf(e[5].slot);
      sender_entry.data := e[5].outstanding;
    end;
  elsif sender_entry.state = Pending then
    sender_sram[sender_entry.sender] := sender_entry.data;
    sender_entry.state := Retired;
  end;
  if RETIRED_ENTRY = 0 & sender_entry.state = Retired then
    undefine sender_entry;
    sender_entry.state := Empty;
  end;

  -- Start a list operation or step the search
  if engine_busy > 0 then
    engine_busy := engine_busy - 1;
  elsif queue.length > 0 then
    ListOperation();
  end;
  SearchCycle(need, engine_idle);

  -- Move the list operations from the input register into the queue
  for k := 0 to 1 do
    if k < incoming.length then
      queue.operation[queue.length] := incoming.operation[k];
      queue.length := queue.length + 1;
    end;
  end;
  undefine incoming;
  incoming.length := 0;

  -- Take the list operations of E5 into the input register
  if e[5].valid then
    for k := 0 to 1 do
      if k < e[5].operations then
        incoming.operation[incoming.length] := e[5].operation[k];
        incoming.length := incoming.length + 1;
      end;
    end;
  end;

  -- Take the fields at E4 and decide
  if e[4].valid then
    x := e[4].slot;
    y := SenderOf(x);
    if e[5].valid & SenderOf(e[5].slot) = y then
      e[4].outstanding := e[5].outstanding;
    end;

    -- Check the grant offset that the abort used at E3
    if e[4].kind = Abort then
      if !e[4].flow.grant then
        error "the abort takes a stale grant offset";
      end;
      if !e[4].outstanding then
        error "the abort takes stale outstanding bytes";
      end;
    end;

    if e[5].valid & e[5].slot = x then
      e[4].flow.grant := e[5].flow.grant;
    end;
    if !e[4].flow.grant then
      error "E4 takes a stale grant offset";
    end;
    if !e[4].outstanding then
      error "E4 takes stale outstanding bytes";
    end;
    Decide(e[4]);
    n[5] := e[4];
  end;

  -- Take the fields at E3 and update
  if e[3].valid then
    x := e[3].slot;
    y := SenderOf(x);
    if e[4].valid & e[4].slot = x then
      e[3].flow.receive := e[4].flow.receive;
    elsif e[5].valid & e[5].slot = x then
      e[3].flow.receive := e[5].flow.receive;
    end;
    if e[5].valid & e[5].slot = x then
      e[3].flow.grant := e[5].flow.grant;
    end;
    if e[5].valid & SenderOf(e[5].slot) = y then
      e[3].outstanding := e[5].outstanding;
    end;
    if e[3].kind = Abort & !e[3].flow.receive then
      error "the abort takes a stale receive offset";
    end;
    if e[3].kind = Abort & !e[3].flow.grant then
      error "the abort takes a stale grant offset";
    end;
    if !e[3].flow.receive then
      error "E3 takes a stale receive offset";
    end;
    Receive(e[3]);
    n[4] := e[3];
  end;


  -- Move E1 to E2 with its read data
  if e[1].valid & !stall then
    n[2] := e[1];
    n[2].flow_read := flow_read;
    n[2].sender_read := sender_read;
    if flow_read then
      n[2].flow := read_flow;
    end;
    if sender_read then
      n[2].outstanding := read_sender;
    end;
  end;

  -- Fill E1
  if stall then
    n[1] := e[1];
  elsif take then
    n[1].valid := true;
    n[1].kind := Header;
    n[1].slot := new_slot;
    n[1].key := new_key;
  elsif offer_refill then
    n[1].valid := true;
    n[1].kind := Refill;
    n[1].slot := refill_slot;
    n[1].class := refill_class;
  elsif offer_regrant then
    n[1].valid := true;
    n[1].kind := Regrant;
    n[1].slot := regrant_slot;
  elsif offer_abort then
    n[1].valid := true;
    n[1].kind := Abort;
    n[1].slot := abort_slot;
    abort_held := false;
    undefine abort_slot;
  end;

  -- Mark every other copy of an updated receive offset stale
  if e[3].valid then
    x := e[3].slot;
    b := BankOf(x);
    flow_sram[x].receive := false;
    if flow_entry[b].state != Empty & flow_entry[b].slot = x then
      flow_entry[b].data.receive := false;
    end;
    for k := 2 to 5 do
      if n[k].valid & n[k].slot = x & (k > 2 | n[k].flow_read) then
        n[k].flow.receive := false;
      end;
    end;
    n[4].flow.receive := true;
  end;

  -- Mark every other copy of an updated grant offset and outstanding count stale
  if e[4].valid then
    x := e[4].slot;
    y := SenderOf(x);
    b := BankOf(x);
    flow_sram[x].grant := false;
    if flow_entry[b].state != Empty & flow_entry[b].slot = x then
      flow_entry[b].data.grant := false;
    end;
    sender_sram[y] := false;
    if sender_entry.state != Empty & sender_entry.sender = y then
      sender_entry.data := false;
    end;
    for k := 2 to 5 do
      if n[k].valid & n[k].slot = x & (k > 2 | n[k].flow_read) then
        n[k].flow.grant := false;
      end;
      if n[k].valid & SenderOf(n[k].slot) = y & (k > 2 | n[k].sender_read) then
        n[k].outstanding := false;
      end;
    end;
    n[5].flow.grant := true;
    n[5].outstanding := true;
  end;

  -- Register the set for the search
  seen_active := active_before;
  seen_changed := set_changed;
  set_changed := false;

  stage := n;
  if take then
    headers := headers - 1;
  end;
  resting := false;
end;

-- Initial state

startstate "reset"
begin
  for s := 0 to SLOTS-1 do
    flow_sram[s].receive := true;
    flow_sram[s].grant := true;
    undefine message[s];
    message[s].open := false;
  end;
  for sender := 0 to SENDERS-1 do
    sender_sram[sender] := true;
  end;
  for b := 0 to FLOW_BANKS-1 do
    undefine flow_entry[b];
    flow_entry[b].state := Empty;
  end;
  undefine sender_entry;
  sender_entry.state := Empty;
  undefine stage;
  for k := 1 to 5 do
    stage[k].valid := false;
  end;
  undefine active;
  active.count := 0;
  undefine queue;
  queue.length := 0;
  engine_busy := 0;
  undefine incoming;
  incoming.length := 0;
  for c := 0 to CLASSES-1 do
    undefine list[c];
    list[c].length := 0;
  end;
  undefine search;
  search.state := Wait;
  search.changed := false;
  for sender := 0 to SENDERS-1 do
    seen_active[sender] := false;
  end;
  seen_changed := false;
  set_changed := false;
  headers := HEADERS;
  aborts := ABORTS;
  abort_held := false;
  undefine abort_slot;
  resting := false;
end;

-- Clock with a header or without

ruleset input: input_t do
  rule "clock"
    input = 0 & !Idle()
    | input > 0 & headers > 0
      & queue.length + incoming.length + 2 * (EventsInFlight() + 1) <= QUEUE_DEPTH
  ==>
  begin
    if input = 0 then
      Cycle(false, 0, 1);
    else
      Cycle(true, (input - 1) / 2, (input - 1) % 2 + 1);
    end;
  end;
end;

-- Host write to ABORT, held until E1 takes it

ruleset s: slot_t do
  rule "host writes ABORT"
    aborts > 0 & !abort_held
  ==>
  begin
    abort_held := true;
    abort_slot := s;
    aborts := aborts - 1;
  end;
end;

-- Rest in an idle state that leaves no message waiting

rule "rest"
  Idle() & !exists s: slot_t do active.count < SET_SIZE & Eligible(s) end
==>
begin
  resting := !resting;
end;

-- Properties

function Places(s: slot_t): 0..3;
var listed: boolean;
    places: 0..3;
begin
  -- Replay the queued operations and those in E5
  listed := false;
  for c := 0 to CLASSES-1 do
    if Listed(c, s) then
      listed := true;
    end;
  end;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue.length & queue.operation[i].slot = s then
      if queue.operation[i].unlink = !listed then
        return 3;
      end;
      listed := !listed;
    end;
  end;
  for k := 0 to 1 do
    if k < incoming.length & incoming.operation[k].slot = s then
      if incoming.operation[k].unlink = !listed then
        return 3;
      end;
      listed := !listed;
    end;
  end;
  for k := 0 to 1 do
    if stage[5].valid & k < stage[5].operations & stage[5].operation[k].slot = s then
      if stage[5].operation[k].unlink = !listed then
        return 3;
      end;
      listed := !listed;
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

-- A message opened at E3 is placed at E4
function Unplaced(s: slot_t): boolean;
begin
  return stage[4].valid & stage[4].kind = Header & stage[4].opened & stage[4].slot = s;
end;

-- A message freed at E3 by an abort leaves its place at E4
function Aborting(s: slot_t): boolean;
begin
  return stage[4].valid & stage[4].kind = Abort & stage[4].released & stage[4].slot = s;
end;

invariant "a message is in exactly one place"
  forall s: slot_t do
    Places(s) = ((message[s].open & message[s].key > 0 & !Unplaced(s)
                  | Aborting(s) & message[s].key > 0) ? 1 : 0)
  end;

invariant "the active set is sorted and of distinct senders"
  forall r: rank_t do
    r < active.count ->
      ((message[active.entry[r].slot].open | Aborting(active.entry[r].slot)) & EntryKey(r) > 0
       & (r > 0 -> EntryKey(r - 1) <= EntryKey(r))
       & forall q: rank_t do
           (q < active.count & q != r) ->
             SenderOf(active.entry[q].slot) != SenderOf(active.entry[r].slot)
         end)
  end;

invariant "the search stands on a listed slot"
  (search.state = Walk | search.state = Offer | search.state = Taken) -> Listed(search.class, search.slot);

invariant "a drained pipeline leaves the newest counts in the banks"
  (forall k: stage_t do k = 1 | !stage[k].valid end)
  ->
  (forall s: slot_t do
     (flow_entry[BankOf(s)].state != Empty & flow_entry[BankOf(s)].slot = s)
       ? (flow_entry[BankOf(s)].data.receive & flow_entry[BankOf(s)].data.grant)
       : (flow_sram[s].receive & flow_sram[s].grant)
   end
   & forall sender: sender_t do
     (sender_entry.state != Empty & sender_entry.sender = sender)
       ? sender_entry.data
       : sender_sram[sender]
   end);

invariant "an idle pipeline leaves no free entry while a message waits"
  Idle() -> !exists s: slot_t do active.count < SET_SIZE & Eligible(s) end;

-- Coverage

cover "an event stalls in E1"
  FlowStall() | SenderStall();

cover "a read hits a retired write"
  stage[1].valid & !(exists k: stage_t do k > 1 & stage[k].valid & stage[k].slot = stage[1].slot end)
  & flow_entry[BankOf(stage[1].slot)].state = Retired & flow_entry[BankOf(stage[1].slot)].slot = stage[1].slot;

cover "a pending write meets a write elsewhere in a cycle without a read"
  exists b: flow_bank_t do
    flow_entry[b].state = Pending & stage[5].valid & BankOf(stage[5].slot) = b
    & flow_entry[b].slot != stage[5].slot
    & !(stage[1].valid & BankOf(stage[1].slot) = b & !FlowHit(stage[1].slot))
  end;

cover "a refill event is dropped"
  stage[4].valid & stage[4].kind = Refill
  & !(message[stage[4].slot].open & !InSet(stage[4].slot) & message[stage[4].slot].key > 0
      & ClassOf(message[stage[4].slot].key) = stage[4].class);

cover "a header meets a refill of its message"
  exists j: stage_t do exists k: stage_t do
    stage[j].valid & stage[k].valid & stage[j].kind = Header & stage[k].kind = Refill
    & stage[j].slot = stage[k].slot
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
  for k := 0 to 1 do
    if k < incoming.length & incoming.operation[k].slot = s then
      if incoming.operation[k].unlink & insert_seen then
        return true;
      end;
      insert_seen := insert_seen | !incoming.operation[k].unlink;
    end;
  end;
  for k := 0 to 1 do
    if stage[5].valid & k < stage[5].operations & stage[5].operation[k].slot = s then
      if stage[5].operation[k].unlink & insert_seen then
        return true;
      end;
      insert_seen := insert_seen | !stage[5].operation[k].unlink;
    end;
  end;
  return false;
end;

cover "an unlink follows an insert of the same slot that the engine has not taken"
  exists s: slot_t do UnlinkBehindInsert(s) end;

cover "a regrant event is in flight"
  InFlight(Regrant);

-- Aborts

invariant "an abort takes its word from the bank or the write entry"
  ABORT_WAIT = 1 ->
    forall j: stage_t do forall k: stage_t do
      (j > 1 & j < 4 & k > j & stage[j].valid & stage[j].kind = Abort & stage[k].valid)
        -> stage[k].slot != stage[j].slot
    end end;

-- Cover aborts in the runs that have them

cover "an abort waits in E1"
  ABORTS > 0 -> AbortWait();

cover "an abort meets a refill or a regrant of its slot"
  ABORTS > 0 ->
  exists j: stage_t do exists k: stage_t do
    stage[j].valid & stage[k].valid & stage[j].kind = Abort
    & (stage[k].kind = Refill | stage[k].kind = Regrant) & stage[j].slot = stage[k].slot
  end end;

cover "two aborts are in flight"
  ABORTS > 1 ->
  exists j: stage_t do exists k: stage_t do
    j != k & stage[j].valid & stage[k].valid & stage[j].kind = Abort & stage[k].kind = Abort
  end end;

cover "an abort takes a message out of the active set"
  ABORTS > 0 -> (stage[4].valid & Aborting(stage[4].slot) & InSet(stage[4].slot));

cover "an abort unlinks a pending message"
  ABORTS > 0 -> (stage[4].valid & Aborting(stage[4].slot) & !InSet(stage[4].slot) & stage[4].key > 0);

cover "an abort of a free slot is refused"
  ABORTS > 0 -> (stage[3].valid & stage[3].kind = Abort & !message[stage[3].slot].open);

cover "a header behind an abort opens the freed slot"
  ABORTS > 0 ->
  (stage[3].valid & stage[3].kind = Header & Aborting(stage[3].slot) & !message[stage[3].slot].open);
