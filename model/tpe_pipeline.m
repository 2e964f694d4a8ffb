-- ============================================================================
-- tpe_pipeline.m : slice pipeline, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and bypass switches
-- ----------------------------------------------------------------------------

const
  SLOTS     : 2;
  PACKETS   : 2;        -- bits per bank word, also the message length
  GENS      : 1;
  COUNTERS  : 2;
  COUNT_MAX : 2;
  THR_MAX   : 2;
  ENTRIES   : 2;
  INC_DEPTH : 2;

  -- Inputs over one run
  MAX_ARRIVALS : 4;
  MAX_POSTS    : 3;
  MAX_WRITES   : 1;

  -- Cycles that an input may wait before the model calls it a deadlock
  WAIT_LIMIT   : 4;

  -- The make fragment clears one of these at a time to show that it is needed.
  SLOT_PENDING_FORWARD    : true;
  SLOT_U_FORWARD          : true;
  COUNTER_PENDING_FORWARD : true;
  COUNTER_K2_FORWARD      : true;

  ARRIVAL_CHOICES : SLOTS * PACKETS * GENS;
  POST_CHOICES    : COUNTERS * THR_MAX;
  WRITE_CHOICES   : COUNTERS * (COUNT_MAX + 1);

type
  Slot    : 0..SLOTS-1;
  Packet  : 0..PACKETS-1;
  Gen     : 0..GENS-1;
  Ctr     : 0..COUNTERS-1;
  Count   : 0..COUNT_MAX;
  Thr     : 1..THR_MAX;
  Entry   : 0..ENTRIES-1;
  Version : 0..1;

  MsState : enum { Idle, Open, Done };
  Change  : enum { Inc, Post, Write, Repeat };
  Status  : enum { Free, Posted, Linked, Leaving };

  -- Message-state and bank words share an address, so one record holds both.
  -- Idle fields stay undefined.
  SlotWord : record
    state    : MsState;
    gen      : Gen;
    received : 0..PACKETS;
    ctr      : Ctr;
    bits     : array [Packet] of boolean;
  end;

  CounterWord : record
    count : Count;
    armed : boolean;
    thr   : Thr;
    head  : Entry;
    tail  : Entry;
  end;

  Arrival : record
    slot : Slot;
    pkt  : Packet;
    gen  : Gen;
    ctr  : Ctr;
  end;

  Event : record
    slot    : Slot;
    gen     : Gen;
    aborted : boolean;
  end;

  ArrivalStage : record
    valid    : boolean;
    arrival  : Arrival;
    captured : boolean;             -- word taken at the read edge instead of a read
    word     : SlotWord;            -- read data or captured copy
  end;

  SlotPending : record
    valid : boolean;
    slot  : Slot;
    word  : SlotWord;
  end;

  CounterStage : record
    valid    : boolean;
    change   : Change;
    ctr      : Ctr;
    entry    : Entry;               -- post
    value    : Count;               -- COUNT write
    captured : boolean;
    word     : CounterWord;
  end;

  CounterPending : record
    valid : boolean;
    ctr   : Ctr;
    word  : CounterWord;
  end;

  StorePending : record
    valid   : boolean;
    entry   : Entry;
    version : Version;
  end;

  StoreEntry : record
    status  : Status;
    ctr     : Ctr;
    thr     : Thr;
    next    : Entry;                -- undefined at the tail
    version : Version;              -- descriptor now held, for checking
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- Arrival path
  stage_i    : ArrivalStage;
  stage_r    : ArrivalStage;
  stage_u    : ArrivalStage;
  stage_c    : record valid : boolean; event : Event; end;
  slot_sram  : array [Slot] of SlotWord;
  slot_pend  : SlotPending;

  -- Counter path
  inc_fill   : 0..INC_DEPTH;
  inc_queue  : array [0..INC_DEPTH-1] of Ctr;
  stage_k1   : CounterStage;
  stage_k2   : CounterStage;
  ctr_sram   : array [Ctr] of CounterWord;
  ctr_pend   : CounterPending;
  post_turn  : boolean;
  cfg_req    : record valid : boolean; ctr : Ctr; value : Count; end;

  -- Store
  post_reg   : record valid : boolean; ctr : Ctr; thr : Thr; busy : boolean; end;
  post_req   : record valid : boolean; entry : Entry; end;
  store      : array [Entry] of StoreEntry;
  store_sram : array [Entry] of Version;
  store_pend : StorePending;
  rel_reg    : record valid : boolean; entry : Entry; version : Version; end;

  -- Architectural shadows, updated in program order
  slot_shadow : array [Slot] of SlotWord;
  ctr_shadow  : array [Ctr] of CounterWord;
  ref_slot    : array [Slot] of SlotWord;
  expected    : record fill : 0..4; event : array [0..3] of Event; none : array [0..3] of boolean; end;
  older       : array [Entry] of array [Entry] of boolean;

  i_wait        : 0..WAIT_LIMIT;
  k_wait        : 0..WAIT_LIMIT;
  arrivals_left : 0..MAX_ARRIVALS;
  posts_left    : 0..MAX_POSTS;
  writes_left   : 0..MAX_WRITES;

-- ----------------------------------------------------------------------------
-- Arrival outcome
-- ----------------------------------------------------------------------------

procedure idle_word(var w : SlotWord);
begin
  undefine w;
  w.state := Idle;
end;

procedure open_word(var w : SlotWord; a : Arrival);
begin
  undefine w;
  w.state := Open;
  w.gen := a.gen;
  w.received := 1;
  w.ctr := a.ctr;
  for p : Packet do
    w.bits[p] := false;
  end;
  w.bits[a.pkt] := true;
end;

procedure done_word(var w : SlotWord);
var
  g : Gen;
begin
  g := w.gen;
  undefine w;
  w.state := Done;
  w.gen := g;
end;

-- Every arrival has a count of PACKETS, so one event at most
procedure outcome(var w : SlotWord; a : Arrival; var has_event : boolean;
                  var event : Event; var completes : boolean; var inc_ctr : Ctr);
begin
  has_event := false;
  completes := false;
  undefine event;
  undefine inc_ctr;
  switch w.state
  case Idle:
    open_word(w, a);
  case Open:
    if w.gen = a.gen then
      if !w.bits[a.pkt] then
        w.bits[a.pkt] := true;
        w.received := w.received + 1;
      end;
    else
      has_event := true;
      event.slot := a.slot;
      event.gen := w.gen;
      event.aborted := true;
      open_word(w, a);
    end;
  case Done:
    if w.gen != a.gen then
      open_word(w, a);
    end;
  endswitch;
  if w.state = Open then
    if w.received = PACKETS then
      has_event := true;
      completes := true;
      event.slot := a.slot;
      event.gen := w.gen;
      event.aborted := false;
      inc_ctr := w.ctr;
      done_word(w);
    end;
  end;
end;

function decode_arrival(n : 1..ARRIVAL_CHOICES) : Arrival;
var
  a : Arrival;
  k : 0..ARRIVAL_CHOICES-1;
begin
  k := n - 1;
  a.slot := k % SLOTS;
  k := k / SLOTS;
  a.pkt := k % PACKETS;
  k := k / PACKETS;
  a.gen := k % GENS;
  a.ctr := 0;
  return a;
end;

-- ----------------------------------------------------------------------------
-- Counter change
-- ----------------------------------------------------------------------------

function met(w : CounterWord) : boolean;
begin
  return w.armed & w.count >= w.thr;
end;

-- ----------------------------------------------------------------------------
-- Word compares over defined fields only
-- ----------------------------------------------------------------------------

function same_slot(x : SlotWord; y : SlotWord) : boolean;
begin
  if x.state != y.state then
    return false;
  end;
  if x.state = Idle then
    return true;
  end;
  if x.gen != y.gen then
    return false;
  end;
  if x.state = Done then
    return true;
  end;
  return x.received = y.received & x.ctr = y.ctr
       & forall p : Packet do x.bits[p] = y.bits[p] endforall;
end;

function same_counter(x : CounterWord; y : CounterWord) : boolean;
begin
  if x.count != y.count | x.armed != y.armed then
    return false;
  end;
  if !x.armed then
    return true;
  end;
  return x.thr = y.thr & x.head = y.head & x.tail = y.tail;
end;

function same_event(x : Event; y : Event) : boolean;
begin
  return x.slot = y.slot & x.gen = y.gen & x.aborted = y.aborted;
end;

procedure pop_expected();
begin
  for k : 0..2 do
    if k + 1 < expected.fill then
      expected.none[k] := expected.none[k+1];
      if expected.none[k+1] then
        undefine expected.event[k];
      else
        expected.event[k] := expected.event[k+1];
      end;
    end;
  end;
  undefine expected.event[expected.fill-1];
  undefine expected.none[expected.fill-1];
  expected.fill := expected.fill - 1;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

-- The pending-write register, else the SRAM, must hold the newest word
function slot_intact(s : Slot) : boolean;
begin
  if slot_pend.valid & slot_pend.slot = s then
    return same_slot(slot_pend.word, slot_shadow[s]);
  end;
  return same_slot(slot_sram[s], slot_shadow[s]);
end;

function ctr_intact(c : Ctr) : boolean;
begin
  if ctr_pend.valid & ctr_pend.ctr = c then
    return same_counter(ctr_pend.word, ctr_shadow[c]);
  end;
  return same_counter(ctr_sram[c], ctr_shadow[c]);
end;

function store_newest(e : Entry) : Version;
begin
  if store_pend.valid & store_pend.entry = e then
    return store_pend.version;
  end;
  return store_sram[e];
end;

function live_posts() : 0..ENTRIES+2;
var
  n : 0..ENTRIES+2;
begin
  n := 0;
  for e : Entry do
    if store[e].status != Free then
      n := n + 1;
    end;
  end;
  if post_reg.valid & !post_reg.busy then
    n := n + 1;
  end;
  if rel_reg.valid then
    n := n + 1;
  end;
  return n;
end;

function quiet() : boolean;
begin
  return !stage_i.valid & !stage_r.valid & !stage_u.valid & !stage_c.valid
       & inc_fill = 0 & !stage_k1.valid & !stage_k2.valid
       & !cfg_req.valid & !post_reg.valid & !post_req.valid
       & !rel_reg.valid;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine stage_i;
  stage_i.valid := false;
  undefine stage_r;
  stage_r.valid := false;
  undefine stage_u;
  stage_u.valid := false;
  undefine stage_c;
  stage_c.valid := false;
  for s : Slot do
    idle_word(slot_sram[s]);
    idle_word(slot_shadow[s]);
    idle_word(ref_slot[s]);
  end;
  undefine slot_pend;
  slot_pend.valid := false;

  inc_fill := 0;
  undefine inc_queue;
  undefine stage_k1;
  stage_k1.valid := false;
  undefine stage_k2;
  stage_k2.valid := false;
  for c : Ctr do
    undefine ctr_sram[c];
    ctr_sram[c].count := 0;
    ctr_sram[c].armed := false;
    ctr_shadow[c] := ctr_sram[c];
  end;
  undefine ctr_pend;
  ctr_pend.valid := false;
  post_turn := false;
  undefine cfg_req;
  cfg_req.valid := false;

  undefine post_reg;
  post_reg.valid := false;
  post_reg.busy := false;
  undefine post_req;
  post_req.valid := false;
  for e : Entry do
    undefine store[e];
    store[e].status := Free;
    store[e].version := 0;
    store_sram[e] := 0;
    for f : Entry do
      older[e][f] := false;
    end;
  end;
  undefine store_pend;
  store_pend.valid := false;
  undefine rel_reg;
  rel_reg.valid := false;

  undefine expected;
  expected.fill := 0;

  i_wait := 0;
  k_wait := 0;
  arrivals_left := MAX_ARRIVALS;
  posts_left := MAX_POSTS;
  writes_left := MAX_WRITES;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

-- arrive: 0 none, else an arrival offered at the port
-- other:  0 none, then posts, then COUNT writes
ruleset arrive : 0..ARRIVAL_CHOICES; other : 0..POST_CHOICES+WRITE_CHOICES do
  rule "clock"
    (arrive = 0 | arrivals_left > 0)
    & (other = 0
       | other <= POST_CHOICES & posts_left > 0 & !post_reg.valid & live_posts() < ENTRIES
       | other > POST_CHOICES & writes_left > 0 & !cfg_req.valid)
  ==>
  var
    -- arrival path
    u_word      : SlotWord;
    u_event     : Event;
    u_has_event : boolean;
    u_completes : boolean;
    u_inc       : Ctr;
    u_writes    : boolean;
    next_u      : ArrivalStage;
    next_r      : ArrivalStage;
    i_moves     : boolean;
    i_reads     : boolean;
    a           : Arrival;
    ref_word    : SlotWord;
    ref_has     : boolean;
    ref_event   : Event;
    ref_done    : boolean;
    ref_inc     : Ctr;

    -- counter path
    k2_word     : CounterWord;
    k2_writes   : boolean;
    released    : boolean;
    rel_entry   : Entry;
    repeat      : boolean;
    next_k2     : CounterStage;
    next_k1     : CounterStage;
    k1_reads    : boolean;
    inc_direct  : boolean;
    inc_taken   : boolean;
    h           : Entry;
    e           : Entry;
    found       : boolean;
  begin
    -- ========================================================================
    -- Outputs, always ready
    -- ========================================================================
    if stage_c.valid then
      if expected.fill = 0 then
        error "completion event with no arrival behind it";
      end;
      if expected.none[0] then
        error "completion event where the arrival makes none";
      end;
      assert same_event(expected.event[0], stage_c.event) "completion event out of order or wrong";
      pop_expected();
      undefine stage_c;
      stage_c.valid := false;
    end;

    if rel_reg.valid then
      undefine rel_reg;
      rel_reg.valid := false;
    end;

    -- ========================================================================
    -- U: update and completion compare
    -- ========================================================================
    u_has_event := false;
    u_completes := false;
    u_writes := false;
    if stage_u.valid then
      assert same_slot(stage_u.word, slot_shadow[stage_u.arrival.slot]) "U updates a stale slot word";
      u_word := stage_u.word;
      outcome(u_word, stage_u.arrival, u_has_event, u_event, u_completes, u_inc);
      u_writes := !same_slot(u_word, stage_u.word);
      slot_shadow[stage_u.arrival.slot] := u_word;
    end;

    -- Arrivals that were dropped in U leave no event behind them
    if stage_u.valid & !u_has_event then
      if expected.fill = 0 then
        error "arrival in U that was never accepted";
      end;
      if !expected.none[0] then
        error "completion event missing";
      end;
      pop_expected();
    end;

    -- ========================================================================
    -- R to U: newest copy of the word
    -- ========================================================================
    undefine next_u;
    next_u.valid := false;
    if stage_r.valid then
      next_u := stage_r;
      next_u.captured := false;
      if SLOT_U_FORWARD & stage_u.valid & stage_u.arrival.slot = stage_r.arrival.slot then
        next_u.word := u_word;
        cover true "R takes U's result";
      elsif stage_r.captured then
        next_u.word := stage_r.word;
      elsif SLOT_PENDING_FORWARD & SLOT_U_FORWARD then
        -- I captures a pending word instead of reading it, so R needs no compare
        assert !(slot_pend.valid & slot_pend.slot = stage_r.arrival.slot) "R read a word that was still pending";
      end;
      if isundefined(next_u.word.state) then
        error "R has no copy of its word";
      end;
    end;

    -- ========================================================================
    -- I to R: read, skip or hold
    -- ========================================================================
    i_moves := false;
    i_reads := false;
    undefine next_r;
    next_r.valid := false;
    if stage_i.valid then
      a := stage_i.arrival;
      next_r := stage_i;
      next_r.captured := false;
      undefine next_r.word;
      if SLOT_U_FORWARD & stage_r.valid & stage_r.arrival.slot = a.slot then
        -- takes U's result at the next edge
        next_r.captured := false;
        i_moves := true;
      elsif SLOT_U_FORWARD & stage_u.valid & stage_u.arrival.slot = a.slot then
        next_r.captured := true;
        next_r.word := u_word;
        i_moves := true;
        cover true "I captures U's result instead of reading";
      elsif SLOT_PENDING_FORWARD & slot_pend.valid & slot_pend.slot = a.slot then
        next_r.captured := true;
        next_r.word := slot_pend.word;
        i_moves := true;
        cover true "I captures the pending word instead of reading";
      elsif stage_u.valid & slot_pend.valid then
        -- U may write and the pending register is full, so let it drain
        i_moves := false;
        cover true "I holds for the pending write";
      else
        i_reads := true;
        i_moves := true;
        next_r.word := slot_sram[a.slot];
      end;
      if !i_moves then
        undefine next_r;
        next_r.valid := false;
      end;
    end;

    -- ========================================================================
    -- Slot SRAM port and pending write
    -- ========================================================================
    if !i_reads & slot_pend.valid then
      slot_sram[slot_pend.slot] := slot_pend.word;
      undefine slot_pend;
      slot_pend.valid := false;
    end;
    if u_writes then
      if slot_pend.valid then
        error "slot pending write overwritten";
      end;
      slot_pend.valid := true;
      slot_pend.slot := stage_u.arrival.slot;
      slot_pend.word := u_word;
    end;

    -- ========================================================================
    -- K2: compute, compare and release
    -- ========================================================================
    released := false;
    repeat := false;
    k2_writes := false;
    if stage_k2.valid then
      assert same_counter(stage_k2.word, ctr_shadow[stage_k2.ctr]) "K2 computes on a stale counter word";
      k2_word := stage_k2.word;
      switch stage_k2.change
      case Inc:
        if k2_word.count < COUNT_MAX then
          k2_word.count := k2_word.count + 1;
        end;
      case Write:
        k2_word.count := stage_k2.value;
      case Post:
        e := stage_k2.entry;
        if store[e].status != Posted | store[e].ctr != stage_k2.ctr then
          error "post change for an entry that is not being posted";
        end;
        if !k2_word.armed then
          k2_word.armed := true;
          k2_word.head := e;
          k2_word.tail := e;
          k2_word.thr := store[e].thr;
        elsif store[e].thr >= store[k2_word.tail].thr then
          store[k2_word.tail].next := e;
          k2_word.tail := e;
        elsif store[e].thr < k2_word.thr then
          store[e].next := k2_word.head;
          k2_word.head := e;
          k2_word.thr := store[e].thr;
        else
          error "a walk needs more than two entries";
        end;
        store[e].status := Linked;
        post_reg.valid := false;
        post_reg.busy := false;
        undefine post_reg.ctr;
        undefine post_reg.thr;
      case Repeat:
      endswitch;

      if met(k2_word) then
        h := k2_word.head;
        if store[h].status != Linked | store[h].ctr != stage_k2.ctr then
          error "release of an entry that is not on the counter's list";
        end;
        for f : Entry do
          if f != h & store[f].status = Linked & store[f].ctr = stage_k2.ctr then
            assert !(store[f].thr < store[h].thr | store[f].thr = store[h].thr & older[f][h])
              "release out of threshold order";
          end;
        end;
        released := true;
        rel_entry := h;
        cover stage_k2.change = Post "post released at once";
        cover stage_k2.change = Write "COUNT write releases";
        store[h].status := Leaving;
        if isundefined(store[h].next) then
          undefine k2_word.head;
          undefine k2_word.tail;
          undefine k2_word.thr;
          k2_word.armed := false;
        else
          k2_word.head := store[h].next;
          k2_word.thr := store[k2_word.head].thr;
        end;
        undefine store[h].next;
        repeat := met(k2_word);
      end;

      k2_writes := true;
      ctr_shadow[stage_k2.ctr] := k2_word;
    end;

    -- ========================================================================
    -- K1 to K2: newest copy of the counter word
    -- ========================================================================
    undefine next_k2;
    next_k2.valid := false;
    if stage_k1.valid then
      next_k2 := stage_k1;
      next_k2.captured := false;
      if COUNTER_K2_FORWARD & stage_k2.valid & stage_k2.ctr = stage_k1.ctr then
        next_k2.word := k2_word;
        cover true "K2 feeds K1 on one counter";
      elsif stage_k1.captured then
        next_k2.word := stage_k1.word;
      elsif COUNTER_PENDING_FORWARD & COUNTER_K2_FORWARD then
        assert !(ctr_pend.valid & ctr_pend.ctr = stage_k1.ctr) "K1 read a word that was still pending";
      end;
      if isundefined(next_k2.word.count) then
        error "K1 has no copy of its word";
      end;
    end;

    -- ========================================================================
    -- K1 issue: repeated release, COUNT write, then posts and increments in turn
    -- ========================================================================
    undefine next_k1;
    next_k1.valid := false;
    inc_direct := false;
    inc_taken := false;
    if repeat then
      cover true "repeated release";
      next_k1.valid := true;
      next_k1.change := Repeat;
      next_k1.ctr := stage_k2.ctr;
    elsif cfg_req.valid then
      next_k1.valid := true;
      next_k1.change := Write;
      next_k1.ctr := cfg_req.ctr;
      next_k1.value := cfg_req.value;
    elsif post_req.valid & (post_turn | inc_fill = 0 & !u_completes) then
      next_k1.valid := true;
      next_k1.change := Post;
      next_k1.ctr := store[post_req.entry].ctr;
      next_k1.entry := post_req.entry;
    elsif inc_fill > 0 then
      next_k1.valid := true;
      next_k1.change := Inc;
      next_k1.ctr := inc_queue[0];
      inc_taken := true;
    elsif u_completes then
      next_k1.valid := true;
      next_k1.change := Inc;
      next_k1.ctr := u_inc;
      inc_direct := true;
    end;

    k1_reads := false;
    if next_k1.valid then
      next_k1.captured := false;
      undefine next_k1.word;
      if COUNTER_K2_FORWARD & stage_k1.valid & stage_k1.ctr = next_k1.ctr then
        -- takes K2's result at the next edge
      elsif COUNTER_K2_FORWARD & stage_k2.valid & stage_k2.ctr = next_k1.ctr then
        next_k1.captured := true;
        next_k1.word := k2_word;
        cover true "K1 captures K2's result instead of reading";
      elsif COUNTER_PENDING_FORWARD & ctr_pend.valid & ctr_pend.ctr = next_k1.ctr then
        next_k1.captured := true;
        next_k1.word := ctr_pend.word;
        cover true "K1 captures the pending counter word instead of reading";
      elsif stage_k2.valid & ctr_pend.valid then
        cover true "K1 issue holds for the pending write";
        -- K2 writes and the pending register is full, so hold the issue
        undefine next_k1;
        next_k1.valid := false;
        inc_direct := false;
        inc_taken := false;
      else
        k1_reads := true;
        next_k1.word := ctr_sram[next_k1.ctr];
      end;
    end;

    if next_k1.valid then
      switch next_k1.change
      case Write:
        undefine cfg_req;
        cfg_req.valid := false;
      case Post:
        undefine post_req;
        post_req.valid := false;
        post_turn := false;
      case Inc:
        post_turn := true;
      endswitch;
    end;

    -- Increment queue
    if inc_taken then
      for k : 0..INC_DEPTH-2 do
        if k + 1 < inc_fill then
          inc_queue[k] := inc_queue[k+1];
        end;
      end;
      undefine inc_queue[inc_fill-1];
      inc_fill := inc_fill - 1;
    end;
    if u_completes & !inc_direct then
      if inc_fill = INC_DEPTH then
        error "increment queue overflow";
      end;
      inc_queue[inc_fill] := u_inc;
      inc_fill := inc_fill + 1;
    end;

    -- ========================================================================
    -- Counter SRAM port and pending write
    -- ========================================================================
    if !k1_reads & ctr_pend.valid then
      ctr_sram[ctr_pend.ctr] := ctr_pend.word;
      undefine ctr_pend;
      ctr_pend.valid := false;
    end;
    if k2_writes then
      if ctr_pend.valid then
        error "counter pending write overwritten";
      end;
      ctr_pend.valid := true;
      ctr_pend.ctr := stage_k2.ctr;
      ctr_pend.word := k2_word;
    end;

    -- ========================================================================
    -- Store port: release reads before post writes
    -- ========================================================================
    if released then
      -- With two entries a post's own write always lands before its release
      -- read, so the store's pending-write forward is never needed here.
      assert !(store_pend.valid & store_pend.entry = rel_entry) "release read of a descriptor still pending";
      cover store_pend.valid "release read ahead of a pending post write";
      rel_reg.version := store_sram[rel_entry];
      assert rel_reg.version = store[rel_entry].version "release read returns another descriptor";
      rel_reg.valid := true;
      rel_reg.entry := rel_entry;
      undefine store[rel_entry];
      store[rel_entry].status := Free;
      store[rel_entry].version := rel_reg.version;
      for f : Entry do
        older[f][rel_entry] := false;
        older[rel_entry][f] := false;
      end;
    elsif store_pend.valid then
      store_sram[store_pend.entry] := store_pend.version;
      undefine store_pend;
      store_pend.valid := false;
    end;

    -- Post accept: the next free entry takes the descriptor
    if post_reg.valid & !post_reg.busy then
      found := false;
      for f : Entry do
        if !found & store[f].status = Free then
          found := true;
          e := f;
        end;
      end;
      if !found then
        error "store full within the credit rule";
      end;
      if store_pend.valid then
        error "store pending write overwritten";
      end;
      store[e].status := Posted;
      store[e].ctr := post_reg.ctr;
      store[e].thr := post_reg.thr;
      undefine store[e].next;
      store[e].version := 1 - store[e].version;
      for f : Entry do
        older[f][e] := f != e & store[f].status != Free & store[f].ctr = post_reg.ctr & store[f].thr = post_reg.thr;
      end;
      store_pend.valid := true;
      store_pend.entry := e;
      store_pend.version := store[e].version;
      post_req.valid := true;
      post_req.entry := e;
      post_reg.busy := true;
    end;

    -- ========================================================================
    -- Register moves and the environment
    -- ========================================================================
    if u_has_event then
      stage_c.valid := true;
      stage_c.event := u_event;
    end;
    stage_u := next_u;
    stage_r := next_r;
    if i_moves then
      undefine stage_i;
      stage_i.valid := false;
    end;
    cover stage_k2.valid & stage_k2.change = Inc & next_k2.valid & next_k2.change = Inc
          & next_k2.ctr = stage_k2.ctr "increments of one counter one cycle apart";
    cover stage_k2.valid & stage_k2.change = Inc & next_k1.valid & next_k1.change = Inc
          & next_k1.ctr = stage_k2.ctr & !(next_k2.valid & next_k2.ctr = stage_k2.ctr)
          "increments of one counter two cycles apart";

    -- Waits, which bound every hold
    if stage_i.valid & !i_moves then
      if i_wait = WAIT_LIMIT then
        error "arrival held too long";
      end;
      i_wait := i_wait + 1;
    else
      i_wait := 0;
    end;
    if (cfg_req.valid | post_req.valid | inc_fill > 0) & !next_k1.valid then
      if k_wait = WAIT_LIMIT then
        error "counter change held too long";
      end;
      k_wait := k_wait + 1;
    else
      k_wait := 0;
    end;

    stage_k2 := next_k2;
    stage_k1 := next_k1;

    if arrive != 0 & !stage_i.valid then
      a := decode_arrival(arrive);
      arrivals_left := arrivals_left - 1;
      stage_i.valid := true;
      stage_i.arrival := a;
      stage_i.captured := false;
      ref_word := ref_slot[a.slot];
      outcome(ref_word, a, ref_has, ref_event, ref_done, ref_inc);
      ref_slot[a.slot] := ref_word;
      expected.none[expected.fill] := !ref_has;
      if ref_has then
        expected.event[expected.fill] := ref_event;
      end;
      expected.fill := expected.fill + 1;
    end;

    if other != 0 then
      if other <= POST_CHOICES then
        posts_left := posts_left - 1;
        post_reg.valid := true;
        post_reg.busy := false;
        post_reg.ctr := (other - 1) % COUNTERS;
        post_reg.thr := (other - 1) / COUNTERS + 1;
      else
        writes_left := writes_left - 1;
        cfg_req.valid := true;
        cfg_req.ctr := (other - POST_CHOICES - 1) % COUNTERS;
        cfg_req.value := (other - POST_CHOICES - 1) / COUNTERS;
      end;
    end;

    cover post_req.valid & cfg_req.valid & (inc_fill > 0 | stage_k1.valid & stage_k1.change = Inc)
          & store[post_req.entry].ctr = cfg_req.ctr
          "post and COUNT write race an increment";
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "no slot write is lost"
  forall s : Slot do
    slot_intact(s)
  endforall;

invariant "no counter write is lost"
  forall c : Ctr do
    ctr_intact(c)
  endforall;

invariant "no descriptor write is lost"
  forall e : Entry do
    store[e].status = Free | store_newest(e) = store[e].version
  endforall;

invariant "no descriptor is left behind a met threshold"
  quiet() -> forall c : Ctr do !met(ctr_shadow[c]) endforall;
