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
  FORWARD_NEW_CODES: true;     -- a follower takes the word that a code 9 to 15 left in write-back

-- SIZES
  SLOTS: 4;
  READER_WAIT_LIMIT: 8;
  OVERDUE_BOUND: 9;            -- cycles that acceptance may stay stopped by the wait limit
  STARVED: 17;                 -- wait count at which a call counts as starved without the limit
  KEYS: 3;                     -- 4 lets K3 into the offers
  CODES: 11;                   -- ops offered, the first CODES of op_at (2: fetch-add and lookup)
  ADD_OPERAND: 1;

-- OPERANDS
  AND_OPERAND: 1;
  OR_OPERAND: 2;
  XOR_OPERAND: 3;
  XCHG_OPERAND: 2;

type
  Slot: scalarset(SLOTS);
  Value: 0..3;
  WordIndex: 0..3;
  WaitCount: 0..STARVED;

  -- K0 sits in way 0 and K1 in way 3 of bucket A, K2 in way 0 of bucket B, K3 in way 0 of bucket C
  Key: enum { K0, K1, K2, K3 };
  Bucket: enum { BUCKET_A, BUCKET_B, BUCKET_C };
  -- CMPXCHG_0 compares with 0 and writes 2, CMPXCHG_2 compares with 2 and writes 1
  Op: enum { FETCH_ADD, LOOKUP, CMPXCHG_0, CMPXCHG_2, AND, OR, XOR, FETCH_AND, FETCH_OR, FETCH_XOR, XCHG };
  CodeKind: enum { KIND_LOOKUP, KIND_ADD, KIND_LOGIC, KIND_FETCH_LOGIC, KIND_XCHG, KIND_CMPXCHG_OK,
                   KIND_CMPXCHG_FAILED };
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
    same: boolean;                   -- registered entry compare of a call parked as new (pending_same)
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
  wb_op: Op;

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

-- OFFERS
-- Keys and ops are numbered, so that a run can offer the first KEYS keys and the first CODES ops.
function key_at(index: 0..3): Key;
begin
  switch index
    case 0: return K0;
    case 1: return K1;
    case 2: return K2;
  else
    return K3;
  end;
end;

function op_at(code: 0..10): Op;
begin
  switch code
    case 0: return FETCH_ADD;
    case 1: return LOOKUP;
    case 2: return CMPXCHG_0;
    case 3: return CMPXCHG_2;
    case 4: return AND;
    case 5: return OR;
    case 6: return XOR;
    case 7: return FETCH_AND;
    case 8: return FETCH_OR;
    case 9: return FETCH_XOR;
  else
    return XCHG;
  end;
end;

-- ATOMIC ALU
function new_code(op: Op): boolean;
begin
  return !(op = FETCH_ADD | op = LOOKUP | op = CMPXCHG_0 | op = CMPXCHG_2);
end;

function compare_of(op: Op): Value;
begin
  if op = CMPXCHG_2 then return 2; end;
  return 0;
end;

function swaps(op: Op; v: Value): boolean;
begin
  return (op = CMPXCHG_0 | op = CMPXCHG_2) & v = compare_of(op);
end;

function writes_word(op: Op; v: Value): boolean;
begin
  return op != LOOKUP & !((op = CMPXCHG_0 | op = CMPXCHG_2) & !swaps(op, v));
end;

function bits_and(a: Value; b: Value): Value;
begin
  return (a % 2) * (b % 2) + 2 * ((a / 2) * (b / 2));
end;

-- value of the entry after the call
function after(op: Op; v: Value): Value;
begin
  switch op
    case FETCH_ADD:          return (v + ADD_OPERAND) % 4;
    case AND, FETCH_AND:     return bits_and(v, AND_OPERAND);
    case OR, FETCH_OR:       return v + OR_OPERAND - bits_and(v, OR_OPERAND);
    case XOR, FETCH_XOR:     return v + XOR_OPERAND - 2 * bits_and(v, XOR_OPERAND);
    case XCHG:               return XCHG_OPERAND;
    case CMPXCHG_0:          if swaps(op, v) then return 2; end;
    case CMPXCHG_2:          if swaps(op, v) then return 1; end;
  else
  end;
  return v;
end;

function kind_of(op: Op; swapped: boolean): CodeKind;
begin
  switch op
    case LOOKUP:                        return KIND_LOOKUP;
    case FETCH_ADD:                     return KIND_ADD;
    case AND, OR, XOR:                  return KIND_LOGIC;
    case FETCH_AND, FETCH_OR, FETCH_XOR: return KIND_FETCH_LOGIC;
    case XCHG:                          return KIND_XCHG;
  else
    if swapped then return KIND_CMPXCHG_OK; end;
    return KIND_CMPXCHG_FAILED;
  end;
end;

function kind_offered(kind: CodeKind): boolean;
begin
  switch kind
    case KIND_ADD:                             return true;
    case KIND_LOOKUP:                          return CODES > 1;
    case KIND_CMPXCHG_OK, KIND_CMPXCHG_FAILED: return CODES > 2;
    case KIND_LOGIC:                           return CODES > 4;
    case KIND_FETCH_LOGIC:                     return CODES > 7;
  else
    return CODES > 10;
  end;
end;

-- The follower of the next cycle takes the word of a call of kind before, now in write-back. Pairs of
-- kinds that the run does not offer count as covered.
function forwards(before: CodeKind; follower: CodeKind): boolean;
begin
  return (follow_any & wb_valid & !isundefined(wb_op) &
          kind_of(wb_op, wb_write) = before &
          kind_of(slot[follow_slot].op, swaps(slot[follow_slot].op, wb_value)) = follower) |
         !kind_offered(before) | !kind_offered(follower);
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
  undefine wb_op;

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
procedure clock(offer: boolean; in_kind: Kind; in_key: Key; in_op: Op; n: Slot; claim: boolean);
var
  old: array[Slot] of Entry;
  exec_valid: boolean; exec_slot: Slot; exec_follower: boolean; exec_bad: boolean;
  op: Op; current: Value; result: Value; writes: boolean;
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
    -- A follower accepted at once executes from park new, one cycle after its predecessor
    assert old[exec_slot].state = PIPE |
           exec_follower & old[exec_slot].state = PARK_NEW & wb_held & wb_held_slot = old[exec_slot].pred
      "executing call is not in the pipe";
  end;

  -- hazard check of the offered call
  accept := offer;
  if accept then
    assert !full() "acceptance without a free slot";
    assert old[n].state = FREE "call written into a held slot";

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

    -- A follower accepted at once is parked as new too, so the entry compare sets no slot state. It
    -- executes in the next cycle, in which park new is read only for slots whose predecessor executes.
    if in_kind = BAD then
      accept_state := BAD_WAIT;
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
      if FORWARD_NEW_CODES | !new_code(wb_op) then
        current := wb_value;
      else
        -- the word as the SRAM holds it before this cycle's write lands
        current := sram[wb_key];
      end;
    else
      current := select_value;
    end;

    -- The returned value is the word or 0, chosen by the op alone, so it is right whenever the word is.
    assert current = serial[old[exec_slot].key] "execute saw a word that no serial order gives";

    op := old[exec_slot].op;
    result := after(op, current);
    writes := writes_word(op, current);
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
      undefine wb_op;
    else
      wb_write := writes;
      wb_key := old[exec_slot].key;
      wb_value := result;
      wb_op := op;
    end;
  else
    wb_write := false;
    undefine wb_slot;
    undefine wb_key;
    undefine wb_value;
    undefine wb_op;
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

-- RULES
function accept_ready(): boolean;
begin
  return !overdue & !(ACCEPT_STALL & select_valid & follow_any);
end;

ruleset claim: boolean do
  rule "cycle"
    claim -> WALKER_READS
  ==>
  var kind: Kind; key: Key; op: Op; n: Slot;
  begin
    undefine kind;
    undefine key;
    undefine op;
    undefine n;
    clock(false, kind, key, op, n, claim);
  end;
end;

ruleset key: 0..KEYS - 1; code: 0..CODES - 1; n: Slot; claim: boolean do
  rule "accept"
    (claim -> WALKER_READS) & slot[n].state = FREE & accept_ready()
  ==>
  begin
    clock(true, HASH, key_at(key), op_at(code), n, claim);
  end;
end;

ruleset n: Slot; claim: boolean do
  rule "accept bad"
    (claim -> WALKER_READS) & slot[n].state = FREE & accept_ready()
  ==>
  var key: Key; op: Op;
  begin
    undefine key;
    undefine op;
    clock(true, BAD, key, op, n, claim);
  end;
end;

-- OWNERSHIP
invariant "pipeline registers hold calls in the pipe state"
  (reader_active -> slot[reader_slot].state = PIPE) &
  (arrive_valid -> slot[arrive_slot].state = PIPE) &
  (capture_valid -> slot[capture_slot].state = PIPE) &
  (select_valid -> slot[select_slot].state = PIPE) &
  (follow_any -> slot[follow_slot].state = PIPE | slot[follow_slot].state = PARK_NEW);

invariant "a follower in park new was accepted behind the call in write-back"
  follow_any & slot[follow_slot].state = PARK_NEW ->
  (slot[follow_slot].same & wb_valid & wb_slot = slot[follow_slot].pred & !used(slot[follow_slot].pred) &
   wb_key = slot[follow_slot].key);

-- The RTL keeps one pending_same register
invariant "at most one call parked as new"
  forall s: Slot do
    slot[s].state = PARK_NEW -> forall j: Slot do j != s -> slot[j].state != PARK_NEW end
  end;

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

-- FORWARDING COVER
cover "lookup behind lookup" forwards(KIND_LOOKUP, KIND_LOOKUP);
cover "fetch-add behind lookup" forwards(KIND_LOOKUP, KIND_ADD);
cover "logic behind lookup" forwards(KIND_LOOKUP, KIND_LOGIC);
cover "fetch logic behind lookup" forwards(KIND_LOOKUP, KIND_FETCH_LOGIC);
cover "exchange behind lookup" forwards(KIND_LOOKUP, KIND_XCHG);
cover "swapping cmpxchg behind lookup" forwards(KIND_LOOKUP, KIND_CMPXCHG_OK);
cover "failing cmpxchg behind lookup" forwards(KIND_LOOKUP, KIND_CMPXCHG_FAILED);
cover "lookup behind fetch-add" forwards(KIND_ADD, KIND_LOOKUP);
cover "fetch-add behind fetch-add" forwards(KIND_ADD, KIND_ADD);
cover "logic behind fetch-add" forwards(KIND_ADD, KIND_LOGIC);
cover "fetch logic behind fetch-add" forwards(KIND_ADD, KIND_FETCH_LOGIC);
cover "exchange behind fetch-add" forwards(KIND_ADD, KIND_XCHG);
cover "swapping cmpxchg behind fetch-add" forwards(KIND_ADD, KIND_CMPXCHG_OK);
cover "failing cmpxchg behind fetch-add" forwards(KIND_ADD, KIND_CMPXCHG_FAILED);
cover "lookup behind logic" forwards(KIND_LOGIC, KIND_LOOKUP);
cover "fetch-add behind logic" forwards(KIND_LOGIC, KIND_ADD);
cover "logic behind logic" forwards(KIND_LOGIC, KIND_LOGIC);
cover "fetch logic behind logic" forwards(KIND_LOGIC, KIND_FETCH_LOGIC);
cover "exchange behind logic" forwards(KIND_LOGIC, KIND_XCHG);
cover "swapping cmpxchg behind logic" forwards(KIND_LOGIC, KIND_CMPXCHG_OK);
cover "failing cmpxchg behind logic" forwards(KIND_LOGIC, KIND_CMPXCHG_FAILED);
cover "lookup behind fetch logic" forwards(KIND_FETCH_LOGIC, KIND_LOOKUP);
cover "fetch-add behind fetch logic" forwards(KIND_FETCH_LOGIC, KIND_ADD);
cover "logic behind fetch logic" forwards(KIND_FETCH_LOGIC, KIND_LOGIC);
cover "fetch logic behind fetch logic" forwards(KIND_FETCH_LOGIC, KIND_FETCH_LOGIC);
cover "exchange behind fetch logic" forwards(KIND_FETCH_LOGIC, KIND_XCHG);
cover "swapping cmpxchg behind fetch logic" forwards(KIND_FETCH_LOGIC, KIND_CMPXCHG_OK);
cover "failing cmpxchg behind fetch logic" forwards(KIND_FETCH_LOGIC, KIND_CMPXCHG_FAILED);
cover "lookup behind exchange" forwards(KIND_XCHG, KIND_LOOKUP);
cover "fetch-add behind exchange" forwards(KIND_XCHG, KIND_ADD);
cover "logic behind exchange" forwards(KIND_XCHG, KIND_LOGIC);
cover "fetch logic behind exchange" forwards(KIND_XCHG, KIND_FETCH_LOGIC);
cover "exchange behind exchange" forwards(KIND_XCHG, KIND_XCHG);
cover "swapping cmpxchg behind exchange" forwards(KIND_XCHG, KIND_CMPXCHG_OK);
cover "failing cmpxchg behind exchange" forwards(KIND_XCHG, KIND_CMPXCHG_FAILED);
cover "lookup behind swapping cmpxchg" forwards(KIND_CMPXCHG_OK, KIND_LOOKUP);
cover "fetch-add behind swapping cmpxchg" forwards(KIND_CMPXCHG_OK, KIND_ADD);
cover "logic behind swapping cmpxchg" forwards(KIND_CMPXCHG_OK, KIND_LOGIC);
cover "fetch logic behind swapping cmpxchg" forwards(KIND_CMPXCHG_OK, KIND_FETCH_LOGIC);
cover "exchange behind swapping cmpxchg" forwards(KIND_CMPXCHG_OK, KIND_XCHG);
cover "swapping cmpxchg behind swapping cmpxchg" forwards(KIND_CMPXCHG_OK, KIND_CMPXCHG_OK);
cover "failing cmpxchg behind swapping cmpxchg" forwards(KIND_CMPXCHG_OK, KIND_CMPXCHG_FAILED);
cover "lookup behind failing cmpxchg" forwards(KIND_CMPXCHG_FAILED, KIND_LOOKUP);
cover "fetch-add behind failing cmpxchg" forwards(KIND_CMPXCHG_FAILED, KIND_ADD);
cover "logic behind failing cmpxchg" forwards(KIND_CMPXCHG_FAILED, KIND_LOGIC);
cover "fetch logic behind failing cmpxchg" forwards(KIND_CMPXCHG_FAILED, KIND_FETCH_LOGIC);
cover "exchange behind failing cmpxchg" forwards(KIND_CMPXCHG_FAILED, KIND_XCHG);
cover "swapping cmpxchg behind failing cmpxchg" forwards(KIND_CMPXCHG_FAILED, KIND_CMPXCHG_OK);
cover "failing cmpxchg behind failing cmpxchg" forwards(KIND_CMPXCHG_FAILED, KIND_CMPXCHG_FAILED);
