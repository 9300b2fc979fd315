-- SWITCHES
const
  USE_FENCE: true;             -- host fences the trie before reusing node C
  LINK_AFTER_CHILD: true;      -- host links a node only after its word writes returned
  FENCE_AFTER_UNLINK: true;    -- host fences only after the unlink returned
  WALK_WAITS_OWN_PORT: true;   -- walker start rule of the bank

-- SIZES
  HASH_CALLS: 1;               -- per port
  WALKS: 2;                    -- packet port only
  HOST_STEPS: 8;
  ROB_SLOTS: 2;
  BANK_SLOTS: 3;
  OUT_DEPTH: 3;
  CHANNEL_DEPTH: 2;
  WALK_ENGINES: 2;
  MAX_CALLS: HASH_CALLS + HOST_STEPS;

type
  Port: 0..1;                  -- 0 packet port, 1 host port
  Bank: 0..1;                  -- bank 0 holds the trie and its walker
  RobSlot: 0..ROB_SLOTS - 1;
  BankSlot: 0..BANK_SLOTS - 1;
  Seq: 0..MAX_CALLS;
  Value: 0..3;
  Depth: 0..CHANNEL_DEPTH;
  OutCount: 0..OUT_DEPTH;
  Step: 0..HOST_STEPS;
  Version: 0..3;

  -- K0 and K1 share bucket A of bank 1, K2 has bucket B of bank 0
  Item: enum { K0, K1, K2, ROOT, C0, C1 };
  Bucket: enum { BUCKET_A, BUCKET_B, BUCKET_ROOT, BUCKET_C0, BUCKET_C1 };

  -- 10.1 and 20.1 end in word 0 of node C, 10.33 in word 4
  Address: enum { A10_1, A10_33, A20_1 };

  Kind: enum { HASH_CALL, TRIE_WRITE, WALK, FENCE };
  Op: enum { FETCH_ADD, UPDATE };
  Status: enum { OK, NOT_FOUND };

  Call: record
    port: Port;
    seq: Seq;
    kind: Kind;
    op: Op;
    item: Item;
    operand: Value;
    address: Address;
    step: Step;
  end;

  Result: record
    port: Port;
    seq: Seq;
    status: Status;
    value: Value;
  end;

  SlotState: enum { FREE, PARKED_SAME, PARKED_OTHER, READ_WAIT, READY,
                    WALK_QUEUED, WALK_ROOT, WALK_CHILD };

  BankEntry: record
    state: SlotState;
    call: Call;
    tail: BankSlot;
    is_tail: boolean;
    data: Value;
    older: array[BankSlot] of boolean;
    allowed: array[Value] of boolean;   -- routes of every trie version seen during the walk
    generation: 0..1;                   -- of the child word when the root was read
  end;

  BankState: record
    slot: array[BankSlot] of BankEntry;
    out: array[0..OUT_DEPTH - 1] of Result;
    out_count: OutCount;
  end;

  Channel: record
    entry: array[0..CHANNEL_DEPTH - 1] of Call;
    count: Depth;
  end;

  RobEntry: record
    booked: boolean;
    full: boolean;
    seq: Seq;
    step: Step;
    status: Status;
    value: Value;
  end;

  PortState: record
    issued: Seq;
    released: Seq;
    hash_left: 0..HASH_CALLS;
    walks_left: 0..WALKS;
    host_step: Step;
    rob: array[RobSlot] of RobEntry;
  end;

var
  ports: array[Port] of PortState;
  channels: array[Port] of array[Bank] of Channel;
  banks: array[Bank] of BankState;
  words: array[Item] of Value;
  version: Version;                     -- trie versions are set by root writes
  generation: array[Item] of 0..1;      -- node C words count their reuse
  returned: array[Step] of boolean;

-- ITEM GEOMETRY
function bank_of(item: Item): Bank;
begin
  if item = K0 | item = K1 then return 1; end;
  return 0;
end;

function bucket_of(item: Item): Bucket;
begin
  switch item
    case K0, K1: return BUCKET_A;
    case K2: return BUCKET_B;
    case ROOT: return BUCKET_ROOT;
    case C0: return BUCKET_C0;
  else
    return BUCKET_C1;
  end;
end;

function call_bank(c: Call): Bank;
begin
  if c.kind = WALK | c.kind = FENCE then return 0; end;
  return bank_of(c.item);
end;

-- TRIE
function child_word(a: Address): Item;
begin
  if a = A10_33 then return C1; end;
  return C0;
end;

function root_links(root: Value; a: Address): boolean;
begin
  if a = A20_1 then return root >= 2; end;
  return root % 2 = 1;
end;

-- Route of an address in each trie version the host means to publish.
function expected_route(v: Version; a: Address): Value;
begin
  switch a
    case A10_1: if v = 1 then return 1; end;
    case A10_33: if v = 1 then return 2; end;
  else
    if v = 3 then return 3; end;
  end;
  return 0;
end;

-- HOST PROGRAM
function host_item(s: Step): Item;
begin
  switch s
    case 0, 5: return C0;
    case 1, 6: return C1;
  else
    return ROOT;
  end;
end;

function host_operand(s: Step): Value;
begin
  switch s
    case 0: return 1;           -- 10.1 gets route 1
    case 1: return 2;           -- 10.33 gets route 2
    case 2: return 1;           -- root entry 10 points to C
    case 3: return 0;           -- unlink
    case 7: return 2;           -- root entry 20 points to C
  else
    return 3;                   -- C reused with route 3
  end;
end;

function host_may_issue(s: Step): boolean;
begin
  switch s
    case 2, 7:
      return !LINK_AFTER_CHILD | (returned[s - 2] & returned[s - 1]);
    case 4:
      return !FENCE_AFTER_UNLINK | returned[3];
    case 5, 6:
      if USE_FENCE then return returned[4]; end;
      return returned[3];
  else
    return true;
  end;
end;

-- BANK HELPERS
function busy(b: Bank; s: BankSlot): boolean;
begin
  return banks[b].slot[s].state != FREE;
end;

function held(b: Bank): 0..BANK_SLOTS;
var n: 0..BANK_SLOTS;
begin
  n := 0;
  for s: BankSlot do
    if busy(b, s) then n := n + 1; end;
  end;
  return n;
end;

function walks_running(): 0..BANK_SLOTS;
var n: 0..BANK_SLOTS;
begin
  n := 0;
  for s: BankSlot do
    if banks[0].slot[s].state = WALK_ROOT | banks[0].slot[s].state = WALK_CHILD then
      n := n + 1;
    end;
  end;
  return n;
end;

function walker_head(s: BankSlot): boolean;
begin
  if banks[0].slot[s].state != WALK_QUEUED then return false; end;
  for x: BankSlot do
    if banks[0].slot[x].state = WALK_QUEUED & banks[0].slot[s].older[x] then
      return false;
    end;
  end;
  return true;
end;

function older_own_call(s: BankSlot): boolean;
begin
  for x: BankSlot do
    if busy(0, x) & banks[0].slot[s].older[x] &
       banks[0].slot[x].call.port = banks[0].slot[s].call.port then
      return true;
    end;
  end;
  return false;
end;

procedure push_result(b: Bank; c: Call; status: Status; value: Value);
var n: OutCount;
begin
  n := banks[b].out_count;
  assert n < OUT_DEPTH "bank output queue overflow";
  banks[b].out[n].port := c.port;
  banks[b].out[n].seq := c.seq;
  banks[b].out[n].status := status;
  banks[b].out[n].value := value;
  banks[b].out_count := n + 1;
end;

procedure free_slot(b: Bank; s: BankSlot);
begin
  undefine banks[b].slot[s];
  banks[b].slot[s].state := FREE;
  for x: BankSlot do
    if busy(b, x) then banks[b].slot[x].older[s] := false; end;
  end;
end;

procedure finish_walk(s: BankSlot; route: Value; stale: boolean);
var c: Call;
begin
  c := banks[0].slot[s].call;
  assert banks[0].slot[s].allowed[route] "walk returned a route that no trie version held";
  assert !stale "walk read a node word after the word was reused";
  if route = 0 then
    push_result(0, c, NOT_FOUND, 0);
  else
    push_result(0, c, OK, route);
  end;
  free_slot(0, s);
end;

-- PORT HELPERS
function may_issue(p: Port; b: Bank): boolean;
begin
  return ports[p].issued - ports[p].released < ROB_SLOTS &
         channels[p][b].count < CHANNEL_DEPTH;
end;

procedure issue(c: Call);
var p: Port; b: Bank; r: RobSlot;
begin
  p := c.port;
  b := call_bank(c);
  r := ports[p].issued % ROB_SLOTS;
  assert !ports[p].rob[r].booked "reorder slot booked twice";
  ports[p].rob[r].booked := true;
  ports[p].rob[r].full := false;
  ports[p].rob[r].seq := c.seq;
  if c.kind = TRIE_WRITE | c.kind = FENCE then
    ports[p].rob[r].step := c.step;
  end;
  ports[p].issued := ports[p].issued + 1;
  channels[p][b].entry[channels[p][b].count] := c;
  channels[p][b].count := channels[p][b].count + 1;
end;

-- START STATE
startstate "reset"
begin
  undefine ports;
  undefine channels;
  undefine banks;
  for p: Port do
    ports[p].issued := 0;
    ports[p].released := 0;
    ports[p].hash_left := HASH_CALLS;
    ports[p].walks_left := (p = 0 ? WALKS : 0);
    ports[p].host_step := (p = 1 ? 0 : HOST_STEPS);
    for r: RobSlot do
      ports[p].rob[r].booked := false;
    end;
    for b: Bank do
      channels[p][b].count := 0;
    end;
  end;
  for b: Bank do
    for s: BankSlot do
      banks[b].slot[s].state := FREE;
    end;
    banks[b].out_count := 0;
  end;
  for i: Item do
    words[i] := 0;
    generation[i] := 0;
  end;
  version := 0;
  for s: Step do
    returned[s] := false;
  end;
end;

-- PORTS ISSUE
ruleset p: Port; op: Op; item: Item do
  rule "issue hash call"
    (item = K0 | item = K1 | item = K2) &
    ports[p].hash_left > 0 & may_issue(p, bank_of(item))
  ==>
  var c: Call;
  begin
    undefine c;
    c.port := p;
    c.seq := ports[p].issued;
    c.kind := HASH_CALL;
    c.op := op;
    c.item := item;
    if op = UPDATE then c.operand := p + 2; end;
    issue(c);
    ports[p].hash_left := ports[p].hash_left - 1;
  end;
end;

ruleset a: Address do
  rule "issue walk"
    ports[0].walks_left > 0 & may_issue(0, 0)
  ==>
  var c: Call;
  begin
    undefine c;
    c.port := 0;
    c.seq := ports[0].issued;
    c.kind := WALK;
    c.address := a;
    issue(c);
    ports[0].walks_left := ports[0].walks_left - 1;
  end;
end;

rule "host issues next step"
  ports[1].host_step < HOST_STEPS & may_issue(1, 0) & host_may_issue(ports[1].host_step)
==>
var c: Call; s: Step;
begin
  s := ports[1].host_step;
  undefine c;
  c.port := 1;
  c.seq := ports[1].issued;
  c.step := s;
  if s = 4 then
    c.kind := FENCE;
  else
    c.kind := TRIE_WRITE;
    c.op := UPDATE;
    c.item := host_item(s);
    c.operand := host_operand(s);
  end;
  issue(c);
  s := s + 1;
  if s = 4 & !USE_FENCE then s := 5; end;
  ports[1].host_step := s;
end;

-- BANKS ACCEPT
ruleset b: Bank; p: Port do
  rule "bank accepts call"
    channels[p][b].count > 0 & held(b) + banks[b].out_count < OUT_DEPTH
  ==>
  var c: Call; s: BankSlot; found: boolean; t: BankSlot; chained: boolean;
  begin
    c := channels[p][b].entry[0];
    for i := 1 to CHANNEL_DEPTH - 1 do
      channels[p][b].entry[i - 1] := channels[p][b].entry[i];
    end;
    undefine channels[p][b].entry[CHANNEL_DEPTH - 1];
    channels[p][b].count := channels[p][b].count - 1;

    found := false;
    for x: BankSlot do
      if !found & !busy(b, x) then s := x; found := true; end;
    end;
    assert found "accepted without a free call slot";

    -- age matrix
    for x: BankSlot do
      banks[b].slot[s].older[x] := busy(b, x);
      if busy(b, x) then banks[b].slot[x].older[s] := false; end;
    end;
    banks[b].slot[s].call := c;
    banks[b].slot[s].is_tail := false;

    if c.kind = WALK | c.kind = FENCE then
      banks[b].slot[s].state := WALK_QUEUED;
    else
      -- hazard check against the chain tail of the bucket
      chained := false;
      for x: BankSlot do
        if busy(b, x) & banks[b].slot[x].is_tail &
           bucket_of(banks[b].slot[x].call.item) = bucket_of(c.item) then
          t := x;
          chained := true;
        end;
      end;
      banks[b].slot[s].is_tail := true;
      if !chained then
        banks[b].slot[s].state := READ_WAIT;
      else
        banks[b].slot[t].is_tail := false;
        banks[b].slot[s].tail := t;
        if banks[b].slot[t].call.item = c.item then
          banks[b].slot[s].state := PARKED_SAME;
        else
          banks[b].slot[s].state := PARKED_OTHER;
        end;
      end;
    end;
  end;
end;

-- BANKS READ AND EXECUTE
ruleset b: Bank; s: BankSlot do
  rule "bank reads bucket"
    banks[b].slot[s].state = READ_WAIT
  ==>
  begin
    banks[b].slot[s].data := words[banks[b].slot[s].call.item];
    banks[b].slot[s].state := READY;
  end;

  rule "bank executes and writes back"
    banks[b].slot[s].state = READY
  ==>
  var c: Call; old: Value; new: Value;
  begin
    c := banks[b].slot[s].call;
    old := banks[b].slot[s].data;

    -- data and order checks
    assert old = words[c.item] "execute saw a stale word";
    for x: BankSlot do
      if busy(b, x) & x != s & banks[b].slot[x].call.kind != WALK &
         banks[b].slot[x].call.kind != FENCE then
        assert !(banks[b].slot[x].call.port = c.port &
                 bucket_of(banks[b].slot[x].call.item) = bucket_of(c.item) &
                 banks[b].slot[x].call.seq < c.seq)
          "calls of one port to one bucket executed out of issue order";
      end;
    end;

    if c.op = FETCH_ADD then
      new := (old + 1) % 4;
    else
      new := c.operand;
    end;
    words[c.item] := new;
    push_result(b, c, OK, old);

    -- trie bookkeeping
    if c.kind = TRIE_WRITE & c.item = ROOT then
      version := version + 1;
      for x: BankSlot do
        if banks[0].slot[x].state = WALK_ROOT | banks[0].slot[x].state = WALK_CHILD then
          banks[0].slot[x].allowed[expected_route(version, banks[0].slot[x].call.address)] := true;
        end;
      end;
    end;
    if c.kind = TRIE_WRITE & (c.step = 5 | c.step = 6) then
      generation[c.item] := 1;
    end;

    -- release the chain
    for x: BankSlot do
      if banks[b].slot[x].state = PARKED_SAME & banks[b].slot[x].tail = s then
        banks[b].slot[x].data := new;
        banks[b].slot[x].state := READY;
        undefine banks[b].slot[x].tail;
      elsif banks[b].slot[x].state = PARKED_OTHER & banks[b].slot[x].tail = s then
        banks[b].slot[x].state := READ_WAIT;
        undefine banks[b].slot[x].tail;
      end;
    end;
    free_slot(b, s);
  end;
end;

-- WALKER
ruleset s: BankSlot do
  rule "walker starts walk"
    walker_head(s) & banks[0].slot[s].call.kind = WALK & walks_running() < WALK_ENGINES &
    !(WALK_WAITS_OWN_PORT & older_own_call(s))
  ==>
  begin
    for v: Value do
      banks[0].slot[s].allowed[v] := false;
    end;
    banks[0].slot[s].allowed[expected_route(version, banks[0].slot[s].call.address)] := true;
    banks[0].slot[s].state := WALK_ROOT;
  end;

  rule "walker completes fence"
    walker_head(s) & banks[0].slot[s].call.kind = FENCE & walks_running() = 0 &
    !(WALK_WAITS_OWN_PORT & older_own_call(s))
  ==>
  begin
    push_result(0, banks[0].slot[s].call, OK, 0);
    free_slot(0, s);
  end;

  rule "walk reads root"
    banks[0].slot[s].state = WALK_ROOT
  ==>
  var a: Address;
  begin
    a := banks[0].slot[s].call.address;
    if root_links(words[ROOT], a) then
      banks[0].slot[s].generation := generation[child_word(a)];
      banks[0].slot[s].state := WALK_CHILD;
    else
      finish_walk(s, 0, false);
    end;
  end;

  rule "walk reads node C"
    banks[0].slot[s].state = WALK_CHILD
  ==>
  var w: Item;
  begin
    w := child_word(banks[0].slot[s].call.address);
    finish_walk(s, words[w], generation[w] != banks[0].slot[s].generation);
  end;
end;

-- RETURN PATH
ruleset b: Bank do
  rule "return crossbar delivers result"
    banks[b].out_count > 0
  ==>
  var res: Result; r: RobSlot;
  begin
    res := banks[b].out[0];
    for i := 1 to OUT_DEPTH - 1 do
      banks[b].out[i - 1] := banks[b].out[i];
    end;
    undefine banks[b].out[OUT_DEPTH - 1];
    banks[b].out_count := banks[b].out_count - 1;

    r := res.seq % ROB_SLOTS;
    assert ports[res.port].rob[r].booked "result for a free reorder slot";
    assert !ports[res.port].rob[r].full "second result for one reorder slot";
    assert ports[res.port].rob[r].seq = res.seq "result in a slot booked by another call";
    ports[res.port].rob[r].full := true;
    ports[res.port].rob[r].status := res.status;
    ports[res.port].rob[r].value := res.value;
  end;
end;

ruleset p: Port do
  rule "reorder buffer releases result"
    ports[p].released < ports[p].issued &
    ports[p].rob[ports[p].released % ROB_SLOTS].full
  ==>
  var r: RobSlot;
  begin
    r := ports[p].released % ROB_SLOTS;
    assert ports[p].rob[r].seq = ports[p].released "result released out of issue order";
    if p = 1 & !isundefined(ports[p].rob[r].step) then
      returned[ports[p].rob[r].step] := true;
    end;
    undefine ports[p].rob[r];
    ports[p].rob[r].booked := false;
    ports[p].released := ports[p].released + 1;
  end;
end;

-- QUIESCENCE
rule "all calls returned"
  forall p: Port do
    ports[p].hash_left = 0 & ports[p].walks_left = 0 & ports[p].host_step = HOST_STEPS &
    ports[p].released = ports[p].issued
  end
==>
begin
end;

-- INVARIANTS
invariant "no call slot held after every result returned"
  (forall p: Port do ports[p].released = ports[p].issued end) ->
  (forall b: Bank do held(b) = 0 end);

invariant "a parked call follows a held slot"
  forall b: Bank do forall s: BankSlot do
    (banks[b].slot[s].state = PARKED_SAME | banks[b].slot[s].state = PARKED_OTHER) ->
    busy(b, banks[b].slot[s].tail)
  end end;
