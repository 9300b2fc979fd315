-- SWITCHES
const
  WALKER_READS: true;          -- walker may take one SRAM port-slot in any cycle
  FOLLOWER_PRIORITY: true;     -- a same-key follower wins execute over the select register
  ACCEPT_STALL: true;          -- no acceptance while the select register waits

-- SIZES
  SLOTS: 4;
  OFFERS: 6;                   -- three keys, two operations

type
  Slot: scalarset(SLOTS);
  QueueIndex: 0..SLOTS - 1;
  QueueCount: 0..SLOTS;
  Value: 0..3;
  WordCount: 0..4;
  Way: 0..3;

  -- K0 sits in way 0 and K1 in way 3 of bucket A, K2 in way 0 of bucket B
  Key: enum { K0, K1, K2 };
  Bucket: enum { BUCKET_A, BUCKET_B };
  Op: enum { FETCH_ADD, LOOKUP };

  Stage: enum { FREE, PARKED, READ_QUEUE, CAPTURE, COMPARE, SELECTED, WRITE_BACK };

  Call: record
    key: Key;
    op: Op;
  end;

  Entry: record
    stage: Stage;
    call: Call;
    ahead: 0..SLOTS - 1;          -- older calls of the bucket not yet executed
    is_tail: boolean;
    samekey: boolean;             -- parked behind a call of the same key
    tail: Slot;                   -- parked behind this slot
    issued: WordCount;            -- bucket words sent to the SRAM
    data: Value;                  -- word of the key, captured or selected
    result: Value;                -- word in the write-back register
  end;

  BankState: record
    slot: array[Slot] of Entry;
    queue: array[QueueIndex] of Slot;   -- reader queue
    queue_count: QueueCount;
    input: Call;                        -- bank input register
    input_valid: boolean;
    sram: array[Key] of Value;
  end;

var
  bank: BankState;
  serial: array[Key] of Value;            -- words after a serial run in acceptance order
  select_wait: 0..SLOTS;                  -- cycles the select register has lost execute

-- GEOMETRY
function bucket_of(k: Key): Bucket;
begin
  if k = K2 then return BUCKET_B; end;
  return BUCKET_A;
end;

function way_of(k: Key): Way;
begin
  if k = K1 then return 3; end;
  return 0;
end;

-- STAGE LOOKUP
function slot_in(st: Stage; var s: Slot): boolean;
var found: boolean;
begin
  found := false;
  for x: Slot do
    if bank.slot[x].stage = st then
      assert !found "two calls in one pipeline register";
      s := x;
      found := true;
    end;
  end;
  return found;
end;

function follower_of(w: Slot; var f: Slot): boolean;
var found: boolean;
begin
  found := false;
  for x: Slot do
    if bank.slot[x].stage = PARKED & bank.slot[x].samekey & bank.slot[x].tail = w then
      assert !found "two followers of one call";
      f := x;
      found := true;
    end;
  end;
  return found;
end;

function held(): QueueCount;
var n: QueueCount;
begin
  n := 0;
  for x: Slot do
    if bank.slot[x].stage != FREE then n := n + 1; end;
  end;
  return n;
end;

function chain_ends(x: Slot): boolean;
var y: Slot;
begin
  y := x;
  for i := 1 to SLOTS do
    if bank.slot[y].stage != PARKED then return true; end;
    y := bank.slot[y].tail;
  end;
  return false;
end;

-- Select register waits when a follower takes execute from it.
function select_waits(): boolean;
var w: Slot; f: Slot; sel: Slot;
begin
  if !slot_in(SELECTED, sel) then return false; end;
  if !slot_in(WRITE_BACK, w) then return false; end;
  return FOLLOWER_PRIORITY & follower_of(w, f);
end;

function accepts(): boolean;
begin
  return bank.input_valid & held() < SLOTS & !(ACCEPT_STALL & select_waits());
end;

procedure push_queue(s: Slot);
begin
  assert bank.queue_count < SLOTS "reader queue overflow";
  bank.queue[bank.queue_count] := s;
  bank.queue_count := bank.queue_count + 1;
end;

-- EXECUTE
procedure execute(s: Slot; word: Value);
var k: Key;
begin
  k := bank.slot[s].call.key;
  assert bank.slot[s].ahead = 0 "bucket executed out of acceptance order";
  assert word = serial[k] "execute saw a word that no serial order gives";
  for x: Slot do
    if x != s & bank.slot[x].stage != FREE & bank.slot[x].stage != WRITE_BACK &
       bucket_of(bank.slot[x].call.key) = bucket_of(k) then
      bank.slot[x].ahead := bank.slot[x].ahead - 1;
    end;
  end;

  if bank.slot[s].call.op = FETCH_ADD then
    bank.slot[s].result := (word + 1) % 4;
  else
    bank.slot[s].result := word;
  end;
  serial[k] := bank.slot[s].result;
  bank.slot[s].stage := WRITE_BACK;
  undefine bank.slot[s].data;
  undefine bank.slot[s].samekey;
  undefine bank.slot[s].tail;
  undefine bank.slot[s].ahead;
end;

-- START STATE
startstate "after clear"
begin
  undefine bank;
  for s: Slot do
    bank.slot[s].stage := FREE;
  end;
  bank.queue_count := 0;
  bank.input_valid := false;
  for k: Key do
    bank.sram[k] := 0;
    serial[k] := 0;
  end;
  select_wait := 0;
end;

-- CLOCK
ruleset offer: 0..OFFERS; walker: boolean do
  rule "cycle"
    (walker -> WALKER_READS) &
    (offer != 0 -> (!bank.input_valid | accepts()))
  ==>
  var w: Slot; has_wb: boolean; writing: boolean; forwarded: Value;
      f: Slot; has_follower: boolean;
      sel: Slot; has_select: boolean; select_moves: boolean;
      c: Slot; has_compare: boolean;
      k: Slot; has_capture: boolean;
      h: Slot; has_head: boolean; queued: QueueCount; rest: array[QueueIndex] of Slot;
      free_ports: 0..2; n: 0..2; first: WordCount;
      take: boolean; s: Slot; found: boolean; t: Slot; chained: boolean; ahead: 0..SLOTS - 1;
      call: Call; code: 0..OFFERS - 1;
  begin
    -- registers of this cycle
    has_wb := slot_in(WRITE_BACK, w);
    has_follower := has_wb & follower_of(w, f);
    if has_wb then forwarded := bank.slot[w].result; end;
    has_select := slot_in(SELECTED, sel);
    has_compare := slot_in(COMPARE, c);
    has_capture := slot_in(CAPTURE, k);
    queued := bank.queue_count;
    has_head := queued > 0;
    if has_head then h := bank.queue[0]; end;
    rest := bank.queue;

    -- hazard check against the state before this edge
    take := accepts();
    if take then
      call := bank.input;
      found := false;
      for x: Slot do
        if !found & bank.slot[x].stage = FREE then s := x; found := true; end;
      end;
      chained := false;
      for x: Slot do
        if bank.slot[x].stage != FREE & bank.slot[x].stage != WRITE_BACK &
           bank.slot[x].is_tail & bucket_of(bank.slot[x].call.key) = bucket_of(call.key) then
          assert !chained "two tails in one bucket";
          t := x;
          chained := true;
        end;
      end;
    end;

    -- write-back
    writing := false;
    if has_wb then
      if bank.slot[w].call.op = FETCH_ADD then
        bank.sram[bank.slot[w].call.key] := forwarded;
        writing := true;
      end;
      undefine bank.slot[w];
      bank.slot[w].stage := FREE;
    end;

    -- execute, follower first
    select_moves := false;
    if has_follower & (FOLLOWER_PRIORITY | !has_select) then
      execute(f, forwarded);
    elsif has_select then
      -- a follower that loses execute also loses the write-back register
      assert !has_follower "same-key follower missed the write-back register";
      execute(sel, bank.slot[sel].data);
      select_moves := true;
    end;
    if has_select & !select_moves then
      assert select_wait < SLOTS "select register starved by a same-key chain";
      select_wait := select_wait + 1;
    else
      select_wait := 0;
    end;

    -- compare and capture
    if has_compare then
      assert !has_select | select_moves "compare stage blocked by a waiting select register";
      bank.slot[c].stage := SELECTED;
    end;
    if has_capture then
      bank.slot[k].stage := COMPARE;
    end;

    -- reader takes the port-slots left over
    free_ports := 2;
    if writing then free_ports := free_ports - 1; end;
    if walker then free_ports := free_ports - 1; end;
    if has_head & free_ports > 0 then
      first := bank.slot[h].issued;
      n := free_ports;
      if 4 - first < n then n := 4 - first; end;
      -- the write-back above has already landed, which gives same-cycle forwarding
      if way_of(bank.slot[h].call.key) >= first & way_of(bank.slot[h].call.key) < first + n then
        bank.slot[h].data := bank.sram[bank.slot[h].call.key];
      end;
      bank.slot[h].issued := first + n;
      if first + n = 4 then
        bank.slot[h].stage := CAPTURE;
        undefine bank.slot[h].issued;
        undefine bank.queue;
        for i := 1 to SLOTS - 1 do
          if i < queued then bank.queue[i - 1] := rest[i]; end;
        end;
        bank.queue_count := queued - 1;
      end;
    end;

    -- other-key calls behind the write-back go to the reader
    if has_wb then
      for x: Slot do
        if bank.slot[x].stage = PARKED & !bank.slot[x].samekey & bank.slot[x].tail = w then
          bank.slot[x].stage := READ_QUEUE;
          bank.slot[x].issued := 0;
          undefine bank.slot[x].samekey;
          undefine bank.slot[x].tail;
          push_queue(x);
        end;
      end;
    end;

    -- accept
    if take then
      ahead := 0;
      for x: Slot do
        if bank.slot[x].stage != FREE & bank.slot[x].stage != WRITE_BACK &
           bucket_of(bank.slot[x].call.key) = bucket_of(call.key) then
          ahead := ahead + 1;
        end;
      end;
      bank.slot[s].call := call;
      bank.slot[s].ahead := ahead;
      bank.slot[s].is_tail := true;
      if chained then
        bank.slot[t].is_tail := false;
        bank.slot[s].stage := PARKED;
        bank.slot[s].tail := t;
        bank.slot[s].samekey := bank.slot[t].call.key = call.key;
      else
        bank.slot[s].stage := READ_QUEUE;
        bank.slot[s].issued := 0;
        push_queue(s);
      end;
      bank.input_valid := false;
      undefine bank.input;
    end;

    -- crossbar offers the next call
    if offer != 0 then
      code := offer - 1;
      switch code / 2
        case 0: bank.input.key := K0;
        case 1: bank.input.key := K1;
      else
        bank.input.key := K2;
      end;
      if code % 2 = 0 then bank.input.op := FETCH_ADD; else bank.input.op := LOOKUP; end;
      bank.input_valid := true;
    end;
  end;
end;

-- OWNERSHIP
invariant "reader queue holds exactly the queued slots"
  forall x: Slot do
    (bank.slot[x].stage = READ_QUEUE) =
    (exists i: QueueIndex do i < bank.queue_count & bank.queue[i] = x end)
  end &
  forall i: QueueIndex do forall j: QueueIndex do
    (i < j & j < bank.queue_count) -> bank.queue[i] != bank.queue[j]
  end end;

invariant "parked calls point at a held slot of their bucket"
  forall x: Slot do
    bank.slot[x].stage = PARKED ->
    (bank.slot[bank.slot[x].tail].stage != FREE &
     bucket_of(bank.slot[bank.slot[x].tail].call.key) = bucket_of(bank.slot[x].call.key))
  end;

invariant "parked chains end in the pipeline"
  forall x: Slot do chain_ends(x) end;
