-- ============================================================================
-- tpe_protocol.m : message, counter and descriptor protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and rule switches
-- ----------------------------------------------------------------------------

const
  SLOTS       : 2;
  GENS        : 4;      -- newer when (g - stored) mod GENS is 1 to GENS/2-1
  MAX_PACKETS : 2;      -- largest legal count
  COUNTERS    : 2;
  COUNT_MAX   : 2;      -- count saturates here
  THR_MAX     : 2;
  ENTRIES     : 3;

  -- The make fragment clears one of these at a time to show that it is needed.
  WALK_HOLDS_RELEASE : true;
  RECOMPARE_AT_LINK  : true;
  ABORT_EVENT_FIRST  : true;

  -- Cleared with the walk rule, to look past the first order failure for a lost post
  ORDER_COUNTS_WALKING : true;

type
  Slot       : scalarset(SLOTS);
  Gen        : 0..GENS-1;
  Packet     : 0..MAX_PACKETS-1;
  CountField : 0..MAX_PACKETS+1;
  Ctr        : scalarset(COUNTERS);
  Count      : 0..COUNT_MAX;
  Thr        : 1..THR_MAX;
  Entry      : scalarset(ENTRIES);  -- an undefined Entry is the null pointer

  SlotState  : enum { Idle, Open, Done };
  EntryState : enum { Free, Posting, Walking, Linked, Leaving };

  -- Idle fields stay undefined, so that equal slots hash equal. The slot keeps
  -- no counter index, because the field check makes the completing arrival's
  -- equal to the open message's.
  SlotWord : record
    state    : SlotState;
    gen      : Gen;
    expected : CountField;
    received : CountField;
    bits     : array [Packet] of boolean;
  end;

  CounterWord : record
    count    : Count;
    armed    : boolean;
    thr      : Thr;
    head     : Entry;
    tail     : Entry;
    walking  : boolean;
    again    : boolean;
  end;

  StoreEntry : record
    state : EntryState;
    ctr   : Ctr;
    thr   : Thr;
    next  : Entry;
  end;

  PostMsg : record
    valid : boolean;
    ctr   : Ctr;
    thr   : Thr;
  end;

  Walker : record
    active : boolean;
    entry  : Entry;
    prev   : Entry;
    cur    : Entry;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  slots    : array [Slot] of SlotWord;
  counters : array [Ctr] of CounterWord;
  store    : array [Entry] of StoreEntry;

  inc_msg   : Ctr;                  -- completion to counter, undefined when empty
  rel_msg   : Entry;                -- release to store read, undefined when empty
  post_msg  : PostMsg;
  post_link : Entry;                -- post waiting for its counter change
  link_msg  : Entry;                -- walk result waiting for its counter change
  walker    : Walker;

  -- Checking state
  ends_owed : array [Slot] of 0..1;
  incs_owed : array [Ctr] of 0..1;
  older     : array [Entry] of array [Entry] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function newer(g : Gen; stored : Gen) : boolean;
var
  diff : 0..GENS-1;
begin
  diff := (g + GENS - stored) % GENS;
  return diff >= 1 & diff < GENS / 2;
end;

function inc_queued(c : Ctr) : 0..1;
begin
  if isundefined(inc_msg) then
    return 0;
  end;
  return (inc_msg = c ? 1 : 0);
end;

function live_posts() : 0..ENTRIES+1;
var
  n : 0..ENTRIES+1;
begin
  n := 0;
  for e : Entry do
    if store[e].state != Free then
      n := n + 1;
    end;
  end;
  if post_msg.valid then
    n := n + 1;
  end;
  return n;
end;

function met(c : Ctr) : boolean;
begin
  return counters[c].armed & counters[c].count >= counters[c].thr;
end;

-- Head to tail, every entry linked and on this counter, thresholds in order
function list_ok(c : Ctr) : boolean;
var
  p     : Entry;
  last  : Entry;
  steps : 0..ENTRIES+1;
  seen  : array [Entry] of boolean;
begin
  for e : Entry do
    seen[e] := false;
  end;
  if !counters[c].armed then
    return forall e : Entry do
      !(store[e].state = Linked & store[e].ctr = c)
    endforall;
  end;
  if store[counters[c].head].state != Linked then
    return false;
  end;
  if counters[c].thr != store[counters[c].head].thr then
    return false;
  end;
  p := counters[c].head;
  undefine last;
  steps := 0;
  while !isundefined(p) do
    if steps = ENTRIES then
      return false;
    end;
    if store[p].state != Linked | store[p].ctr != c | seen[p] then
      return false;
    end;
    if !isundefined(last) then
      if store[p].thr < store[last].thr then
        return false;
      end;
    end;
    seen[p] := true;
    last := p;
    if isundefined(store[p].next) then
      undefine p;
    else
      p := store[p].next;
    end;
    steps := steps + 1;
  end;
  if last != counters[c].tail then
    return false;
  end;
  return forall e : Entry do
    (store[e].state = Linked & store[e].ctr = c) -> seen[e]
  endforall;
end;

function quiet() : boolean;
begin
  return isundefined(inc_msg)
       & isundefined(rel_msg)
       & !post_msg.valid
       & isundefined(post_link)
       & isundefined(link_msg)
       & !walker.active
       & forall c : Ctr do !counters[c].walking & !counters[c].again endforall;
end;

-- ----------------------------------------------------------------------------
-- Completion events and increments
-- ----------------------------------------------------------------------------

procedure send_event(s : Slot; aborted : boolean; c : Ctr);
begin
  if ends_owed[s] = 0 then
    error "completion event for a message that is not open";
  end;
  ends_owed[s] := 0;
  if !aborted then
    if !isundefined(inc_msg) then
      error "second increment from one arrival";
    end;
    inc_msg := c;
    incs_owed[c] := incs_owed[c] + 1;
  end;
end;

procedure open_slot(s : Slot; g : Gen; p : Packet; n : CountField);
begin
  if slots[s].state != Idle then
    assert newer(g, slots[s].gen) "slot reopened by an equal or older generation";
    cover g < slots[s].gen "generation wraps";
  end;
  if ends_owed[s] != 0 then
    error "message replaced before its event was sent";
  end;
  slots[s].state := Open;
  slots[s].gen := g;
  slots[s].expected := n;
  slots[s].received := 1;
  for q : Packet do
    slots[s].bits[q] := false;
  end;
  slots[s].bits[p] := true;
  ends_owed[s] := 1;
end;

procedure close_slot(s : Slot);
begin
  slots[s].state := Done;
  undefine slots[s].expected;
  undefine slots[s].received;
  undefine slots[s].bits;
end;

-- ----------------------------------------------------------------------------
-- Counter changes
-- ----------------------------------------------------------------------------

-- Decide a release for the next change of this counter
procedure compare(c : Ctr);
begin
  if met(c) then
    if !(WALK_HOLDS_RELEASE & counters[c].walking) then
      counters[c].again := true;
    end;
    cover counters[c].walking "release waits for a walk";
  end;
end;

procedure arm_head(c : Ctr; e : Entry);
begin
  counters[c].armed := true;
  counters[c].head := e;
  counters[c].thr := store[e].thr;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s : Slot do
    undefine slots[s];
    slots[s].state := Idle;
    ends_owed[s] := 0;
  end;
  for c : Ctr do
    undefine counters[c];
    counters[c].count := 0;
    counters[c].armed := false;
    counters[c].walking := false;
    counters[c].again := false;
    incs_owed[c] := 0;
  end;
  for e : Entry do
    undefine store[e];
    store[e].state := Free;
    for f : Entry do
      older[e][f] := false;
    end;
  end;
  undefine inc_msg;
  undefine rel_msg;
  undefine post_msg;
  post_msg.valid := false;
  undefine post_link;
  undefine link_msg;
  undefine walker;
  walker.active := false;
end;

-- ----------------------------------------------------------------------------
-- Arrivals
-- ----------------------------------------------------------------------------

ruleset s : Slot; g : Gen; p : Packet; n : CountField; c : Ctr do
  rule "arrival"
    isundefined(inc_msg)
  ==>
  begin
    -- Field errors
    if n = 0 | n > MAX_PACKETS | p >= n then
      return;
    end;
    if slots[s].state = Open then
      if slots[s].gen = g & slots[s].expected != n then
        return;
      end;
    end;

    -- Outcome
    switch slots[s].state
    case Idle:
      open_slot(s, g, p, n);
    case Open:
      if slots[s].gen = g then
        if slots[s].bits[p] then
          return;
        end;
        slots[s].bits[p] := true;
        slots[s].received := slots[s].received + 1;
      elsif newer(g, slots[s].gen) then
        -- A single-event design drops this event when the new message completes at once.
        if ABORT_EVENT_FIRST | n > 1 then
          send_event(s, true, c);
        end;
        cover n = 1 "one arrival aborts and completes";
        open_slot(s, g, p, n);
      else
        return;
      end;
    case Done:
      if newer(g, slots[s].gen) then
        open_slot(s, g, p, n);
      else
        return;
      end;
    endswitch;

    -- Completion
    if slots[s].received = slots[s].expected then
      send_event(s, false, c);
      close_slot(s);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Environment: posts and COUNT writes
-- ----------------------------------------------------------------------------

ruleset c : Ctr; t : Thr do
  rule "post"
    !post_msg.valid & live_posts() < ENTRIES
  ==>
  begin
    post_msg.valid := true;
    post_msg.ctr := c;
    post_msg.thr := t;
  end;
end;


-- ----------------------------------------------------------------------------
-- Store: accept a post
-- ----------------------------------------------------------------------------

ruleset e : Entry do
  rule "store accepts post"
    post_msg.valid & store[e].state = Free
    & isundefined(post_link) & isundefined(link_msg) & !walker.active
    & forall c : Ctr do !counters[c].walking endforall
  ==>
  begin
    store[e].state := Posting;
    store[e].ctr := post_msg.ctr;
    store[e].thr := post_msg.thr;

    -- Posting order matters only among equal thresholds of one counter
    for f : Entry do
      older[f][e] := f != e & store[f].state != Free
                   & store[f].ctr = store[e].ctr & store[f].thr = store[e].thr;
    end;

    undefine post_msg;
    post_msg.valid := false;
    post_link := e;
  end;
end;

rule "store full"
  post_msg.valid & forall e : Entry do store[e].state != Free endforall
==>
begin
  error "store full within the credit rule";
end;

-- ----------------------------------------------------------------------------
-- Counter read-modify-write slot
-- ----------------------------------------------------------------------------

rule "counter: increment"
  !isundefined(inc_msg)
==>
var
  c : Ctr;
begin
  c := inc_msg;
  undefine inc_msg;
  if incs_owed[c] = 0 then
    error "increment without a completion";
  end;
  incs_owed[c] := incs_owed[c] - 1;

  if counters[c].count < COUNT_MAX then
    counters[c].count := counters[c].count + 1;
  end;
  compare(c);
end;

-- A COUNT write from configuration enters the slot directly
ruleset c : Ctr; v : Count do
  rule "counter: COUNT write"
    counters[c].count != v
  ==>
  begin
    counters[c].count := v;
    compare(c);
  end;
end;

rule "counter: post"
  !isundefined(post_link)
==>
var
  e : Entry;
  c : Ctr;
begin
  e := post_link;
  undefine post_link;
  if store[e].state != Posting then
    error "post change for an entry that is not being posted";
  end;
  c := store[e].ctr;

  if !counters[c].armed then
    arm_head(c, e);
    counters[c].tail := e;
    store[e].state := Linked;
    undefine store[e].next;
    compare(c);
  elsif store[e].thr >= store[counters[c].tail].thr then
    store[counters[c].tail].next := e;
    counters[c].tail := e;
    store[e].state := Linked;
    undefine store[e].next;
    compare(c);
  else
    counters[c].walking := true;
    store[e].state := Walking;
    walker.active := true;
    walker.entry := e;
    undefine walker.prev;
    walker.cur := counters[c].head;
  end;
end;

rule "counter: link"
  !isundefined(link_msg)
==>
var
  e : Entry;
  c : Ctr;
begin
  e := link_msg;
  undefine link_msg;
  c := store[e].ctr;
  if !counters[c].walking then
    error "link for a counter that is not walking";
  end;
  if store[e].state = Walking then
    arm_head(c, e);
    store[e].state := Linked;
  end;
  counters[c].walking := false;
  if RECOMPARE_AT_LINK then
    compare(c);
  end;
end;

ruleset c : Ctr do
  rule "counter: release"
    counters[c].again
    & !(WALK_HOLDS_RELEASE & counters[c].walking)
    & isundefined(rel_msg)
  ==>
  var
    h : Entry;
  begin
    counters[c].again := false;
    if met(c) then
      h := counters[c].head;
      if store[h].state != Linked | store[h].ctr != c then
        error "release of an entry that is not on the counter's list";
      end;
      assert counters[c].count >= store[h].thr "release before the threshold is met";

      -- Threshold order, posting order among equals
      for f : Entry do
        if f != h & (store[f].state = Linked | ORDER_COUNTS_WALKING & store[f].state = Walking)
           & store[f].ctr = c then
          assert !(store[f].thr < store[h].thr | (store[f].thr = store[h].thr & older[f][h]))
            "release out of threshold order";
        end;
      end;

      store[h].state := Leaving;
      rel_msg := h;
      if isundefined(store[h].next) then
        counters[c].armed := false;
        undefine counters[c].head;
        undefine counters[c].tail;
        undefine counters[c].thr;
      else
        arm_head(c, store[h].next);
      end;
      compare(c);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Store: walk and release read
-- ----------------------------------------------------------------------------

rule "store: walk step"
  walker.active
==>
var
  e   : Entry;
  cur : Entry;
begin
  e := walker.entry;
  cur := walker.cur;
  if store[cur].state != Linked | store[cur].ctr != store[e].ctr then
    error "walk read an entry that has left the list";
  end;
  if store[e].thr < store[cur].thr then
    store[e].next := cur;
    if !isundefined(walker.prev) then
      store[walker.prev].next := e;
      store[e].state := Linked;
    end;
    cover !isundefined(walker.prev) "walk links between two entries";
    cover isundefined(walker.prev) "walk links at the head";
    link_msg := e;
    undefine walker;
    walker.active := false;
  else
    if isundefined(store[cur].next) then
      error "walk passed the tail";
    end;
    walker.prev := cur;
    walker.cur := store[cur].next;
  end;
end;

rule "store: release read"
  !isundefined(rel_msg)
==>
var
  h : Entry;
begin
  h := rel_msg;
  undefine rel_msg;
  if store[h].state != Leaving then
    error "release read of an entry that is not leaving";
  end;
  undefine store[h];
  store[h].state := Free;
  for f : Entry do
    older[f][h] := false;
    older[h][f] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every open message ends with exactly one event"
  forall s : Slot do
    ends_owed[s] = (slots[s].state = Open ? 1 : 0)
  endforall;

invariant "increments equal completions that were not aborted"
  forall c : Ctr do
    incs_owed[c] = inc_queued(c)
  endforall;

invariant "every linked descriptor is on its counter's list in order"
  forall c : Ctr do
    list_ok(c)
  endforall;

invariant "no descriptor is left behind a met threshold"
  quiet() -> forall c : Ctr do !met(c) endforall;
