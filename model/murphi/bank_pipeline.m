-- SWITCHES
const
  WALKER_READS: true;          -- walker may hold port B in any cycle
  FOLLOWER_PRIORITY: true;     -- a follower takes execute ahead of the select register
  ACCEPT_STALL: true;          -- no acceptance while the select register waits
  ACCEPT_FOLLOW: true;         -- a call accepted behind the executing call with its entry follows at once
  START_RULE: true;            -- reader starts only when capture and select will be free
  WAIT_LIMIT: true;            -- acceptance stops once a call has waited READER_WAIT_LIMIT cycles
  WAIT_FOR_FOLLOWER: true;     -- reader starts nothing while a parked call of the executing call exists
  RELEASE_AFTER_WRITE: true;   -- park other becomes read wait in its predecessor's write-back cycle, not execute

-- SIZES
  SLOTS: 4;
  READER_WAIT_LIMIT: 8;
  OVERDUE_BOUND: 9;            -- cycles that acceptance may stay stopped by the wait limit
  STARVED: 17;                 -- wait count at which a call counts as starved without the limit
  OFFERS: 7;                   -- 9 lets K3 into the offers

type
  Slot: scalarset(SLOTS);
  Value: 0..1;
  WordIndex: 0..3;
  WaitCount: 0..STARVED;

  -- K0 sits in way 0 and K1 in way 3 of bucket A, K2 in way 0 of bucket B, K3 in way 0 of bucket C
  Key: enum { K0, K1, K2, K3 };
  Bucket: enum { BUCKET_A, BUCKET_B, BUCKET_C };
  Op: enum { FETCH_ADD, LOOKUP };
  Kind: enum { HASH, BAD };

  State: enum { FREE, READ_WAIT, PIPE, PARK_SAME, PARK_OTHER, PARK_NEW, BAD_WAIT };

  -- Call table row. Fields of a free slot and fields that its state does not use are undefined.
  Entry: record
    state: State;
    kind: Kind;
    key: Key;
    op: Op;
    pred: Slot;
    tail: boolean;
    same: boolean;                   -- registered entry compare of a call parked as new
    older: array[Slot] of boolean;   -- accepted before this call, held pairs only
  end;

var
  slot: array[Slot] of Entry;

  -- reader
  reader_active: boolean;
  reader_slot: Slot;
  reader_next: WordIndex;

  -- read data on the macro outputs, with its compare folded
  arrive_valid: boolean;
  arrive_first: boolean;
  arrive_last: boolean;
  arrive_b: boolean;
  arrive_slot: Slot;
  arrive_index: WordIndex;
  arrive_hit: boolean;
  arrive_value: Value;

  -- capture view
  capture_valid: boolean;
  capture_complete: boolean;
  capture_slot: Slot;
  capture_hit: boolean;
  capture_value: Value;

  -- select register
  select_valid: boolean;
  select_slot: Slot;
  select_bad: boolean;
  select_value: Value;

  -- follower
  follow_any: boolean;
  follow_slot: Slot;

  -- write-back register
  wb_valid: boolean;
  wb_write: boolean;
  wb_slot: Slot;
  wb_key: Key;
  wb_value: Value;

  -- reader wait limit
  wait_count: WaitCount;
  overdue: boolean;

  sram: array[Key] of Value;

  -- checker state
  serial: array[Key] of Value;             -- words after a serial run in acceptance order
  select_wait: 0..SLOTS;                   -- cycles in a row that the select register lost execute
  overdue_cycles: 0..OVERDUE_BOUND;        -- cycles in a row with acceptance stopped by the wait limit

-- GEOMETRY
function bucket_of(k: Key): Bucket;
begin
  switch k
    case K2: return BUCKET_B;
    case K3: return BUCKET_C;
  else
    return BUCKET_A;
  end;
end;

function way_of(k: Key): WordIndex;
begin
  if k = K1 then return 3; end;
  return 0;
end;

function used(s: Slot): boolean;
begin
  return slot[s].state != FREE;
end;

function chain_call(s: Slot): boolean;
begin
  return used(s) & slot[s].kind = HASH;
end;

function full(): boolean;
begin
  return forall s: Slot do used(s) end;
end;

-- oldest slot in a state, ages compared over held slots only
function oldest_in(st: State; var o: Slot): boolean;
var found: boolean;
begin
  found := false;
  for s: Slot do
    if slot[s].state = st &
       !(exists j: Slot do j != s & slot[j].state = st & slot[s].older[j] end) then
      assert !found "two oldest calls in one state";
      o := s;
      found := true;
    end;
  end;
  return found;
end;

-- START STATE
startstate "after clear"
begin
  undefine slot;
  for s: Slot do
    slot[s].state := FREE;
  end;

  reader_active := false;
  undefine reader_slot;
  undefine reader_next;
  arrive_valid := false;
  undefine arrive_first;
  undefine arrive_last;
  undefine arrive_b;
  undefine arrive_slot;
  undefine arrive_index;
  undefine arrive_hit;
  undefine arrive_value;
  capture_valid := false;
  undefine capture_complete;
  undefine capture_slot;
  undefine capture_hit;
  undefine capture_value;
  select_valid := false;
  undefine select_slot;
  undefine select_bad;
  undefine select_value;
  follow_any := false;
  undefine follow_slot;
  wb_valid := false;
  wb_write := false;
  undefine wb_slot;
  undefine wb_key;
  undefine wb_value;

  wait_count := 0;
  overdue := false;
  for k: Key do
    sram[k] := 0;
    serial[k] := 0;
  end;
  select_wait := 0;
  overdue_cycles := 0;
end;

-- CLOCK
procedure clock(offer: 0..OFFERS; n: Slot; claim: boolean);
var
  old: array[Slot] of Entry;
  exec_valid: boolean; exec_slot: Slot; exec_follower: boolean; exec_bad: boolean;
  current: Value; result: Value; writes: boolean;
  in_kind: Kind; in_key: Key; in_op: Op; code: 0..7;
  accept: boolean; chained: boolean; tail: Slot; entry_same: boolean; follow_here: boolean;
  accept_follow: boolean; accept_state: State;
  successor_any: boolean; successor: Slot; successor_same: boolean;
  follow_next: boolean; follow_next_slot: Slot;
  follow_soon: boolean; capture_move: boolean; bad_load: boolean; select_held: boolean; start_ok: boolean;
  has_bad: boolean; bad_slot: Slot; has_wait: boolean; pick: Slot;
  issue_valid: boolean; issue_first: boolean; issue_second: boolean; issue_last: boolean;
  issue_start: boolean; issue_slot: Slot; issue_index: WordIndex; words_left: 1..4;
  port_a_free: boolean; port_b_free: boolean;
  hit_new: boolean; read_key: Key; read_hit: boolean; read_value: Value;
  wb_held: boolean; wb_held_slot: Slot;
begin
  old := slot;
  wb_held := wb_valid;
  if wb_valid then wb_held_slot := wb_slot; end;

  -- execute source
  exec_valid := follow_any | select_valid;
  exec_follower := follow_any & (FOLLOWER_PRIORITY | !select_valid);
  if exec_valid then
    if exec_follower then
      exec_slot := follow_slot;
      exec_bad := false;
    else
      -- a follower that loses execute has lost the write-back word it depends on
      assert !follow_any "same-key follower missed the write-back register";
      exec_slot := select_slot;
      exec_bad := select_bad;
    end;
    assert old[exec_slot].state = PIPE "executing call is not in the pipe";
  end;

  -- hazard check of the offered call
  accept := offer != 0;
  if accept then
    assert !full() "acceptance without a free slot";
    assert old[n].state = FREE "call written into a held slot";
    -- codes 1 to 6 and 8 to 9 are a fetch-add and a lookup on each key, 7 is a bad call
    if offer = 7 then
      in_kind := BAD;
    else
      in_kind := HASH;
      if offer > 7 then code := offer - 2; else code := offer - 1; end;
      switch code / 2
        case 0: in_key := K0;
        case 1: in_key := K1;
        case 2: in_key := K2;
      else
        in_key := K3;
      end;
      if code % 2 = 0 then in_op := FETCH_ADD; else in_op := LOOKUP; end;
    end;

    chained := false;
    if in_kind = HASH then
      for s: Slot do
        if chain_call(s) & old[s].tail & bucket_of(old[s].key) = bucket_of(in_key) then
          assert !chained "two tails in one bucket";
          tail := s;
          chained := true;
        end;
      end;
    end;
    entry_same := chained & old[tail].key = in_key;
    follow_here := ACCEPT_FOLLOW & chained & exec_valid & tail = exec_slot & entry_same;

    if in_kind = BAD then
      accept_state := BAD_WAIT;
    elsif follow_here then
      accept_state := PIPE;
    elsif !chained then
      accept_state := READ_WAIT;
    else
      accept_state := PARK_NEW;
    end;
  else
    follow_here := false;
  end;
  accept_follow := accept & follow_here;

  -- next follower
  successor_any := false;
  if exec_valid then
    for s: Slot do
      if (old[s].state = PARK_SAME | old[s].state = PARK_NEW) & old[s].pred = exec_slot then
        assert !successor_any "two parked calls behind one call";
        successor := s;
        successor_any := true;
      end;
    end;
  end;
  if successor_any then
    successor_same := old[successor].state = PARK_SAME | old[successor].same;
  end;
  follow_next := (successor_any & successor_same) | accept_follow;
  if successor_any & successor_same then
    follow_next_slot := successor;
  elsif accept_follow then
    follow_next_slot := n;
  end;

  -- capture and select moves
  capture_move := capture_valid & capture_complete & (!select_valid | !follow_any);
  has_bad := oldest_in(BAD_WAIT, bad_slot);
  bad_load := has_bad & (!select_valid | !follow_any) & !capture_move;

  -- reader start rule
  follow_soon := successor_any;
  if accept & in_kind = HASH & exec_valid & !exec_bad then
    if old[exec_slot].tail & bucket_of(old[exec_slot].key) = bucket_of(in_key) then
      follow_soon := true;
    end;
  end;
  select_held := capture_move | (select_valid & follow_any) | bad_load;
  if !START_RULE then
    start_ok := true;
  elsif arrive_valid then
    start_ok := arrive_last & (!select_held | !follow_soon);
  elsif capture_valid & !capture_move then
    start_ok := capture_complete & (!select_held | !follow_soon);
  else
    start_ok := true;
  end;

  -- reader issue
  has_wait := oldest_in(READ_WAIT, pick);
  issue_valid := reader_active | (has_wait & start_ok & (!WAIT_FOR_FOLLOWER | !successor_any));
  if reader_active then
    issue_slot := reader_slot;
    issue_index := reader_next;
  elsif has_wait then
    issue_slot := pick;
    issue_index := 0;
  end;
  port_a_free := !wb_write | !claim;
  port_b_free := !wb_write & !claim;
  issue_first := issue_valid & port_a_free;
  issue_start := issue_first & !reader_active;
  if issue_first then
    words_left := 4 - issue_index;
    issue_second := port_b_free & words_left >= 2;
    if issue_second then
      issue_last := words_left = 2;
    else
      issue_last := words_left = 1;
    end;

    -- read words, the compare of each is folded on arrival
    read_key := old[issue_slot].key;
    read_hit := way_of(read_key) = issue_index | (issue_second & way_of(read_key) = issue_index + 1);
    if wb_write then
      assert !(bucket_of(wb_key) = bucket_of(read_key) &
               (way_of(wb_key) = issue_index | (issue_second & way_of(wb_key) = issue_index + 1)))
        "reader read a word in its write cycle";
    end;
  end;

  -- READER WAIT LIMIT
  if overdue then
    assert overdue_cycles + 1 < OVERDUE_BOUND "reader wait limit held acceptance too long";
    overdue_cycles := overdue_cycles + 1;
  else
    overdue_cycles := 0;
  end;
  if arrive_valid & arrive_first | !has_wait then
    wait_count := 0;
    overdue := false;
  else
    if !overdue then
      assert wait_count + 1 < STARVED "reader starved by a same-key chain";
      wait_count := wait_count + 1;
    end;
    if WAIT_LIMIT & wait_count = READER_WAIT_LIMIT then overdue := true; end;
  end;

  -- EXECUTE AND WRITE-BACK
  if exec_valid & !exec_bad then
    -- order and data
    assert !(exists j: Slot do
               j != exec_slot & chain_call(j) & old[exec_slot].older[j] &
               bucket_of(old[j].key) = bucket_of(old[exec_slot].key) end)
      "call executed ahead of an older call of its bucket";
    if exec_follower then
      assert wb_valid "follower executed without a word in write-back";
      assert !isundefined(wb_key) "follower took the word of a bad call";
      assert wb_key = old[exec_slot].key "follower took the word of another entry";
      current := wb_value;
    else
      current := select_value;
    end;
    assert current = serial[old[exec_slot].key] "execute saw a word that no serial order gives";

    if old[exec_slot].op = FETCH_ADD then
      result := (current + 1) % 2;
      writes := true;
    else
      result := current;
      writes := false;
    end;
    serial[old[exec_slot].key] := result;
  end;

  -- reads of this cycle never meet the write, as checked above
  if wb_valid & wb_write then
    sram[wb_key] := wb_value;
  end;
  if issue_first & read_hit then
    read_value := sram[read_key];
  end;

  wb_valid := exec_valid;
  if exec_valid then
    wb_slot := exec_slot;
    if exec_bad then
      wb_write := false;
      undefine wb_key;
      undefine wb_value;
    else
      wb_write := writes;
      wb_key := old[exec_slot].key;
      wb_value := result;
    end;
  else
    wb_write := false;
    undefine wb_slot;
    undefine wb_key;
    undefine wb_value;
  end;

  -- select wait bound
  if select_valid & !(exec_valid & !exec_follower) then
    assert select_wait + 1 < SLOTS "select register starved by a same-key chain";
    select_wait := select_wait + 1;
  else
    select_wait := 0;
  end;

  -- SELECT
  if capture_move then
    select_valid := true;
    select_slot := capture_slot;
    select_bad := false;
    assert capture_hit "capture view without the entry";
    select_value := capture_value;
  elsif bad_load then
    select_valid := true;
    select_slot := bad_slot;
    select_bad := true;
    undefine select_value;
  elsif !follow_any then
    select_valid := false;
    undefine select_slot;
    undefine select_bad;
    undefine select_value;
  end;

  -- CAPTURE
  if arrive_valid then
    assert !(capture_valid & capture_complete & !capture_move & arrive_slot != capture_slot)
      "read data landed on a held capture";
    hit_new := arrive_hit & (arrive_first | !capture_hit);
    capture_valid := true;
    capture_slot := arrive_slot;
    capture_complete := arrive_last;
    if arrive_first then
      capture_hit := arrive_hit;
      undefine capture_value;
    elsif arrive_hit then
      capture_hit := true;
    end;
    if hit_new then
      capture_value := arrive_value;
    end;
  elsif capture_move then
    capture_valid := false;
    undefine capture_complete;
    undefine capture_slot;
    undefine capture_hit;
    undefine capture_value;
  end;

  -- READER AND ARRIVAL
  if issue_first then
    reader_active := !issue_last;
    if issue_last then
      undefine reader_slot;
      undefine reader_next;
    else
      reader_slot := issue_slot;
      if issue_second then
        reader_next := issue_index + 2;
      else
        reader_next := issue_index + 1;
      end;
    end;
  end;
  arrive_valid := issue_first;
  if issue_first then
    arrive_first := issue_start;
    arrive_last := issue_last;
    arrive_b := issue_second;
    arrive_slot := issue_slot;
    arrive_index := issue_index;
    arrive_hit := read_hit;
    if read_hit then
      arrive_value := read_value;
    else
      undefine arrive_value;
    end;
  else
    undefine arrive_first;
    undefine arrive_last;
    undefine arrive_b;
    undefine arrive_slot;
    undefine arrive_index;
    undefine arrive_hit;
    undefine arrive_value;
  end;

  -- FOLLOWER
  follow_any := follow_next;
  if follow_next then
    follow_slot := follow_next_slot;
  else
    undefine follow_slot;
  end;

  -- SLOT STATES
  for s: Slot do
    switch old[s].state
      case READ_WAIT:
        if issue_start & s = issue_slot then
          slot[s].state := PIPE;
        end;
      case PARK_SAME:
        if exec_valid & exec_slot = old[s].pred then
          slot[s].state := PIPE;
        end;
      case PARK_OTHER:
        if RELEASE_AFTER_WRITE & wb_held & wb_held_slot = old[s].pred |
           !RELEASE_AFTER_WRITE & exec_valid & exec_slot = old[s].pred then
          slot[s].state := READ_WAIT;
        end;
      case PARK_NEW:
        if old[s].same then
          if exec_valid & exec_slot = old[s].pred then
            slot[s].state := PIPE;
          else
            slot[s].state := PARK_SAME;
          end;
        elsif wb_held & wb_held_slot = old[s].pred |
              !RELEASE_AFTER_WRITE & exec_valid & exec_slot = old[s].pred then
          slot[s].state := READ_WAIT;
        else
          slot[s].state := PARK_OTHER;
        end;
        undefine slot[s].same;
      case BAD_WAIT:
        if bad_load & s = bad_slot then
          slot[s].state := PIPE;
        end;
    else
    end;
    if slot[s].state = READ_WAIT | slot[s].state = PIPE then
      undefine slot[s].pred;
    end;
  end;

  if exec_valid then
    undefine slot[exec_slot];
    slot[exec_slot].state := FREE;
    for s: Slot do
      if used(s) then slot[s].older[exec_slot] := false; end;
    end;
  end;

  -- ACCEPT
  if accept then
    slot[n].state := accept_state;
    slot[n].kind := in_kind;
    if in_kind = HASH then
      slot[n].key := in_key;
      slot[n].op := in_op;
      slot[n].tail := true;
      if chained then
        if used(tail) then slot[tail].tail := false; end;
        if accept_state = PARK_NEW then
          slot[n].pred := tail;
          slot[n].same := entry_same;
        end;
      end;
    else
      slot[n].tail := false;
    end;
    for j: Slot do
      slot[n].older[j] := j != n & used(j);
      if j != n & used(j) then slot[j].older[n] := false; end;
    end;
  end;
end;

ruleset claim: boolean do
  rule "cycle"
    claim -> WALKER_READS
  ==>
  var n: Slot;
  begin
    undefine n;
    clock(0, n, claim);
  end;
end;

ruleset offer: 1..OFFERS; n: Slot; claim: boolean do
  rule "accept"
    (claim -> WALKER_READS) &
    slot[n].state = FREE & !overdue & !(ACCEPT_STALL & select_valid & follow_any)
  ==>
  begin
    clock(offer, n, claim);
  end;
end;

-- OWNERSHIP
invariant "pipeline registers hold calls in the pipe state"
  (reader_active -> slot[reader_slot].state = PIPE) &
  (arrive_valid -> slot[arrive_slot].state = PIPE) &
  (capture_valid -> slot[capture_slot].state = PIPE) &
  (select_valid -> slot[select_slot].state = PIPE) &
  (follow_any -> slot[follow_slot].state = PIPE);

invariant "every call in the pipe state is in one pipeline register"
  forall s: Slot do
    slot[s].state = PIPE ->
    ((reader_active & reader_slot = s) | (arrive_valid & arrive_slot = s) |
     (capture_valid & capture_slot = s) | (select_valid & select_slot = s) |
     (follow_any & follow_slot = s))
  end &
  !(select_valid & follow_any & select_slot = follow_slot) &
  !(select_valid & capture_valid & select_slot = capture_slot) &
  !(follow_any & capture_valid & follow_slot = capture_slot) &
  !(follow_any & arrive_valid & follow_slot = arrive_slot) &
  !(select_valid & arrive_valid & select_slot = arrive_slot);

invariant "parked calls point at an older held call of their bucket"
  forall s: Slot do
    (slot[s].state = PARK_SAME | slot[s].state = PARK_OTHER | slot[s].state = PARK_NEW) ->
    ((chain_call(slot[s].pred) & slot[s].older[slot[s].pred] &
      bucket_of(slot[slot[s].pred].key) = bucket_of(slot[s].key) &
      (slot[s].state = PARK_SAME -> slot[slot[s].pred].key = slot[s].key)) |
     (slot[s].state != PARK_SAME & wb_valid & wb_slot = slot[s].pred & !used(slot[s].pred)))
  end;

invariant "one tail in each bucket, the youngest call of the bucket"
  forall s: Slot do
    chain_call(s) ->
    (slot[s].tail =
     !(exists j: Slot do j != s & chain_call(j) & bucket_of(slot[j].key) = bucket_of(slot[s].key) &
                         slot[j].older[s] end))
  end;

invariant "idle bank holds the serial words"
  (forall s: Slot do !used(s) end & !wb_valid) -> forall k: Key do sram[k] = serial[k] end;
