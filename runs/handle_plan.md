# Handle through the request crossbar

A call leaves its hash pipeline as a 305-bit `bank_call_t` (key 128, operand 64, compare 64, digest 16, routing and tag fields 33). It passes six hops on its way to the bank: the route register, the pair select (four-way, by the pipeline that wins the pair), the pair holding registers (two entries), the held select, the bank input register and the bank stage in `map_engine`. The bank then writes it into its call table at acceptance. The idea we assessed is to send only a handle through these hops and keep the key, operand and compare beside the pipelines until the bank needs them.

The RTL does not allow that for the key and the operand. The accept cycle compares the new key with the key of its chain's tail, and a follower accepted while its predecessor executes reads its operand one cycle later. What can be held back is narrow (the digest) or rare (the compare, read by compare-exchange only). We therefore propose a smaller step: the compare travels as a second beat of compare-exchange calls, and the digest waits beside the lanes under the call's reorder slot. On the placement of the current netlist it removes about 4 % of the placed half-perimeter and 2.5 % of that in nets longer than 30 tiles, and adds no cycle to any lookup. The full handle would add wire.

## When the bank needs each field

Cycle 0 is the bank's accept cycle (`in_valid` and `in_ready`), cycle -1 the cycle in which the bank stage loads the call. For an uncontended call the accept cycle is cycle 5 from acceptance at the port. Everything the accept cycle reads comes from `in_call` (the bank stage register). Every later read comes from the call table, which is written at the accept edge.

| Field | Bits | First cycle | Users in `bank_controller` |
|---|---|---|---|
| word bits 9:2 (bucket) | 8 | -1 | `next_bucket` from the bank input register into `chain_match`, then `slot_bucket` and the accept event in cycle 0 |
| word bits 1:0 | 2 | 0 | entry compare of an array call with its tail |
| word | 10 | 1 | reader addresses, from the fields copy |
| op | 4 | 0 | call kind, accept event, later execute and commit op |
| map, map type, bad | 7 | 0 | call kind and entry compare, map compare on arrival in cycle 2 |
| key | 128 | 0 | entry compare with the tail (`entry_part` against `call_key[tail]`), compare on arrival in cycle 2, walk address (bits 31:0) from cycle 1 |
| port | 4 | 0 | port row and `slot_port` for the walker's start rule, accept event, commit tag |
| slot | 4 | 0 | accept event, commit tag |
| lane | 1 | 1 | execute of an array follower |
| operand | 64 | 1 | execute of a follower accepted while its predecessor executes, otherwise cycle 4 (array) or 5 (hash) |
| compare | 64 | 1 | as the operand, compare-exchange only |
| digest | 16 | 1 | commit tag into the output queue (a follower or a fence commits in cycle 1), read behind the lanes by the trace window only |
| bank | 3 | never | bit 0 sets the pair's bank flag at the grant, and synthesis trims all three bits from the holding, bank input and stage registers |

The commit reads port, slot, digest, map and bucket from the tag copy at the committing slot. That is the execute cycle (5 for a hash call, 4 for an array call, 1 for a follower) or the last decode of a walk.

A key that arrived one cycle after acceptance would take away the follower accepted while its predecessor executes. Such a call could neither follow (the predecessor has left execute) nor park behind it, so it would need a new state that reads the bucket again, and the bank pipeline model would change. An operand one cycle late would need a bypass into execute for that same case. We keep both with the call.

## Proposed design

### Compare as a second beat

- The crossbar word is `bank_call_t` without compare and digest, plus a `more` flag. That is 226 bits instead of 305. Compare-exchange calls that are not bad set `more` and send a second beat with the compare in the operand field. Every other call is one beat, the atomic codes 9 to 15 included, since they read only the operand. The rate runs' hash mix at 5143995 (15 % compare-exchange) gives 1.15 beats a call, the mix with codes 9 to 15 (3.3 % compare-exchange) about 1.03, and the packet calls never take a second beat.
- The hash pipeline keeps the compare in a 64-bit register beside the route register, loaded with it. When the crossbar takes a first beat with `more` set, the route register stays valid, loads the compare into its operand field and clears `more`. A route register whose first beat has been taken never parks, so the park register keeps its full width. The sequencer gate opens only after the last beat.
- Each pair locks its round robin to the pipeline whose first beat it granted until it grants the second, so no other call enters the pair between the two beats. Every slice copy holds its own lock flag, and the simulation check that compares each copy with its original must include it.
- The bank stage in `map_engine` assembles the call. It holds the first beat, takes the second into a 64-bit compare register in the next load, and offers the call to the bank (`stage_valid` to `in_valid`) only when it is complete. `next_load` is raised for a first beat only, because the second beat does not change `in_call`'s bucket. The bank controller sees the same complete call as today, so its accept logic, hazard chains and the bank pipeline model do not change.

### Digest behind the reorder slot

- Each lane gets a digest store of 64 entries of 16 bits beside its lane register, indexed by `{port[3:2], slot}`. Pipeline `g` writes the digest into lane `g`'s store when its route register loads a call from the mix stage.
- The lane reads the store at the lane register's port and slot and puts the digest into `lane_result`, masked with `lane_valid` so that an idle lane still shows zero. The read lies between the lane register and the trace tap register in `top`, so no cycle is added and `lane_result` keeps its timing.
- An entry needs no free list. The port reuses the slot only after its result has been taken, which is after the lane has read the entry, and the outstanding count already enforces this.
- The bank's tag copy and output queue, the return stages, return queues and lane registers lose the 16 digest bits (`result_t` 99 to 83 bits). The output queue still needs both block RAMs of each bank (85 bits with its flags).
- On the FPGA the store is distributed RAM. On the ASIC it is 1,024 flops a lane, like the descriptor copies. That is about 1,700 flops more than the digest flops and tag bits it removes, against 2,048 fewer bits in the output queue macros.

### Cycles

Counted from the first offer to an idle pipeline, against the bound of 24:

| Call | Today | Proposed |
|---|---|---|
| hash lookup, miss in all four ways (R1) | 17 | 17 |
| LPM lookup, four levels (R1) | 20 | 20 |
| hash fetch-add, update, delete | 17 | 17 |
| hash compare-exchange | 17 | 18 |
| array call | at most 17 | at most 17, compare-exchange at most 18 |

A compare-exchange waits one cycle in the bank stage for its second beat. Nothing else changes, the wrappers add no cycle and the digest read adds none.

### Hazards

- A second beat must follow its own first beat into the bank stage. The pair lock keeps the two beats adjacent in the pair's order, and the holding, bank input and stage registers keep that order for each bank.
- A sequencer compare-exchange whose first beat was granted blocks its pipeline until the second beat goes, since it may not park. A packet call behind it waits at most as long as behind any other call for a closed pair.
- A compare-exchange that follows at once (accepted while its predecessor executes) reads its compare in cycle 1. Assembly before acceptance puts it into the call table at the accept edge, as today.
- An engine reset between the beats clears the lock, the holding and bank input valid bits and the stage's assembly flag, and the half-sent call is lost with every other call in flight. The crossbar and the banks leave reset in the same cycle.
- The digest store has no reset. After a reset every result belongs to a call whose entry was written after the reset. Before its first write an entry is unknown in the four-state run, which is why the read is masked with `lane_valid`.
- Fences and walks are one beat and unchanged. The walker's start rule sees a compare-exchange from its acceptance, as before.
- Same-key chains of compare-exchange run at one call every two cycles per pair instead of one a cycle. Fetch-add chains keep their rate, because the operand stays in the first beat.

### Cost

Estimated from the widths, not synthesized. About 2,300 flip-flops fewer (holding 640, bank input 640, return queues 512 and smaller items), about 1,200 LUT4 and 320 PFUMX fewer (pair selects, held selects, return heads and lane selects), and 32 `TRELLIS_DPR16X4` more (64 in the digest stores against 32 in the banks' tag copies).

## The full handle

The handle as first put is the one alternative we worked through.

- Each pipeline keeps key, operand and compare (256 bits) in a store of 64 entries indexed by `{port[3:2], slot}`, written at the route load from the mix stage. Like the digest store it needs no free list and no reset.
- The crossbar carries 49 bits (port, slot, op, map, map type, bad, bank, word, lane, digest), or 33 with the digest behind the slot.
- With one read port a pipeline, the bank input register sends a read request to its call's pipeline when it loads. The pipeline registers the request, arbitrates over the eight banks, reads one entry a cycle and drives a 256-bit bus with the bank number to all eight bank stages, and the stage offers the call only when its payload has arrived. Uncontended, the accept moves from cycle 5 to cycle 7 from acceptance, so R1 becomes 19 and 22 from the first offer. Up to four pairs move calls of one pipeline in one cycle, so a request can wait three cycles more, and a bank whose stage waits accepts nothing.
- Each bus net spans the pipeline and all eight bank stages, 113 to 115 tiles by the placement medians below, so the 1,024 bus nets come to about 116,000 tiles, all in nets above 30 tiles. Key, operand and compare take 88,363 tiles (33,224 long) over the six hops today.
- One read port a pipeline is 256 `TRELLIS_DPR16X4` and a four-way select of 256 bits, about 2,050 LUT sites, or 8,200 for the four. In block RAM it takes 8 PDPW16KD a pipeline, 32 against the 25 that the image leaves free.
- A read port for each pair instead (the payload read at the move and loaded into the bank input register) adds no cycle. It needs 16 read ports, about 32,800 LUT sites against the 23,500 that release 1.0 left free, and its wire is today's less the holding and held select payload nets, about 10,700 tiles of nets shorter than 30.

The key and operand must reach every bank within a cycle of acceptance, so they need a path of full width from the pipelines to the banks whatever carries the handle. The handle moves the wire and does not remove it, and we do not propose it.

## Wire of the call path

`flow/net_length.py` sums the half-perimeter of named nets of a synthesized netlist over a placement (`placed.json`, written by `flow/dump_placement.py`). Cells that packing renames are found by their packed names, and multiplexer primitives by the LUT that feeds them. Nets on clock pins are left out. A group is a name pattern, and the bits of each net are sorted into fields by their index within a record. Nets that hold a slice of a record take their starting bit from a captured index. The script stops with an error on an unreadable netlist or placement entry, on a pattern that matches no net, on a net width that does not fit the record, and on a group net with a cell that has no placement.

Netlist and placements are those of 941828c, whose engine RTL is that of 5143995. nextpnr gives the seed 4 placement a wirelength of 582,044. The script's sum over all placed nets is 575,214 tiles, because it leaves out the clock nets and 421 nets that reach cells packed into I/O logic (it reports both).

```
python3 flow/net_length.py build/synth/top.json build/pnr/seed4/placed.json \
  --nets 'route=engine\.request_switch\.in_call' \
  --nets 'pair select=engine\.request_switch\.pair\[\d\]\.slice\[(?P<slice>\d)\]\.slice_out' \
  --nets 'holding=engine\.request_switch\.pair\[\d\]\.held_call' \
  --nets 'held select=engine\.request_switch\.pair\[\d\]\.slice\[(?P<slice>\d)\]\.slice_held' \
  --nets 'bank input=engine\.request_switch\.input_call' \
  --nets 'bank stage=engine\.bank\[\d\]\.stage_call' \
  --record 305 --offset slice=305/10 \
  --field key=158:285 --field operand=94:157 --field compare=30:93 --field digest=0:15 --where
```

Each run took about 4 s. Seed 4, in tiles, with "long" for nets above 30 tiles (198,964 tiles of the design's total are in such nets):

| Hop | Key | Operand | Compare | Digest | Other | All | Mean | Long |
|---|---|---|---|---|---|---|---|---|
| route register | 11,880 | 5,881 | 3,406 | 774 | 3,795 | 25,736 | 21.1 | 11,601 |
| pair select | 12,495 | 9,559 | 4,594 | 2,399 | 3,000 | 32,047 | 26.5 | 20,397 |
| holding registers | 2,595 | 1,636 | 1,378 | 340 | 669 | 6,618 | 2.7 | 0 |
| held select | 2,326 | 1,126 | 1,633 | 197 | 359 | 5,641 | 4.7 | 0 |
| bank input register | 12,538 | 4,769 | 3,495 | 1,075 | 3,921 | 25,798 | 10.7 | 9,004 |
| bank stage | 5,633 | 2,363 | 1,056 | 1,186 | 3,435 | 13,673 | 5.7 | 2,365 |
| all hops | 47,467 | 25,334 | 15,562 | 5,971 | 15,179 | 109,513 | 10.1 | 43,367 |
| long part | 18,208 | 11,940 | 3,076 | 2,637 | 7,506 | 43,367 | | |

The six hops hold 19.0 % of the placed half-perimeter and 21.8 % of the long part. The pair slices' own nets (names under `pair[]`, without the route register outputs that they alias) hold 12.4 % of the long part. The long hop is the pair select, from the multiplexers near the pipelines to the holding registers near their banks. Pair 0 alone has 13,528 tiles of it in long nets (6.8 % of the design's long part, 49 tiles a net), because its selects sit at X53/Y61 and its holding registers beside banks 0 and 1 at X94/Y62. The pipelines are placed left of the centre (X21 to X52) and banks 0, 1 and 3 at X96 to X103, so where the pipelines sit matters as much as what the crossbar carries. A region for the pipelines was not tried here.

The other seeds of the same netlist give the same picture:

| Seed | Design | All hops | Key | Operand | Compare | Digest | Long part of hops | Share of long |
|---|---|---|---|---|---|---|---|---|
| 4 | 575,214 | 109,513 | 47,467 | 25,334 | 15,562 | 5,971 | 43,367 | 21.8 % |
| 2 | 566,041 | 110,375 | 47,809 | 25,443 | 15,822 | 6,075 | 45,684 | 23.9 % |
| 3 | 569,803 | 111,427 | 47,837 | 25,940 | 16,626 | 6,189 | 46,954 | 23.3 % |
| 5 | 565,584 | 109,489 | 47,653 | 24,775 | 15,837 | 5,991 | 43,173 | 22.7 % |

The return path was measured the same way (`--record 99`, digest bits 15:0, op and map 23:16, value 87:24) over the return stage, return queues, queue heads, lane selects and lane registers. On seed 4 the digest takes 8,050 tiles there (4,676 long), op and map 3,573 (2,182), the value 30,718 (19,767) and all fields 48,021 (30,566).

The placement medians used for the estimates come from `--where` with one group per register: route registers of pipelines 0 to 3 at X31/Y54, X21/Y59, X40/Y56 and X52/Y60, bank stages 0 to 7 at X103/Y76, X103/Y65, X65/Y47, X96/Y48, X24/Y72, X23/Y80, X60/Y80 and X59/Y72, and all four lane registers at about X88/Y64.

### What the proposal keeps

- The compare beat removes the compare from all six hops, 15,562 tiles (3,076 long). The `more` flag adds one bit, about 400 tiles.
- The digest store removes 5,971 tiles (2,637 long) on the request side and 8,050 (4,676 long) on the return side. Its write ports add 92 nets (16 data, 6 address and a strobe for each pipeline) of 40 to 72 tiles from each pipeline to the lanes, about 5,400 tiles, all long.
- Together the hops keep about 88,300 of 109,513 tiles, and the design's half-perimeter falls by about 23,800 tiles (4.1 %) and its long part by about 5,000 (2.5 %).

## Other ways to take out the wire

| Option | Call path width | Half-perimeter | Long part | Cycles (R1 from first offer) | Rates and review items | Area |
|---|---|---|---|---|---|---|
| proposed (compare beat, digest behind the slot) | 226 | -23,800 (-4.1 %) | -5,000 (-2.5 %) | 17 and 20, compare-exchange +1 | compare-exchange chains one every two cycles | about -2,300 FF, -1,200 LUT4 |
| compare beat alone | 242 | -15,200 (-2.6 %) | -3,100 (-1.5 %) | 17 and 20, compare-exchange +1 | as above | about -1,000 FF |
| digest behind the slot alone | 289 | -8,600 (-1.5 %) | -1,900 (-1.0 %) | 17 and 20 | none | about -1,300 FF |
| operand and compare as a second beat, digest behind the slot | 162 | -49,200 (-8.5 %) | -16,900 (-8.5 %) | 17 and 20, every write +1 | 1.57 beats a call in the rate mix, fetch-add chains one every two cycles, so the R6 test (a run of eight forwarded fetch-adds one a cycle) fails | about -3,400 FF |
| compare behind a handle (store by the pipeline, 64-bit bus to the banks) | 241 | +13,500 (+2.3 %) | +26,000 (+13.1 %) | 17 and 20, compare-exchange +2 or more | as the full handle | 64 `TRELLIS_DPR16X4` a pipeline |
| full handle, one read port a pipeline | 49 | +27,900 (+4.8 %) | +83,000 (+41.7 %) | 19 and 22, more under load | a bank waits for its payload | about 8,200 LUT sites |
| full handle, a read port for each pair | 49 | about -10,700 (-1.9 %) | 0 | 17 and 20 | none | about 32,800 LUT sites, does not fit |
| one holding entry a pair | 305 | about -3,300 to -6,000 | 0 | 17 and 20 | a pair passes one call every two cycles, so the R6 test fails | -1,208 FF, -1,208 LUT4 |

The half-perimeter figures of the first three rows and of the one holding entry are sums from the tables above. The handle and bus rows use the bus length from the placement medians. Half-perimeter understates the wire of a net with many loads, so the bus rows are lower bounds. Every figure is for the placement of the current netlist, and a changed netlist will be placed differently.

Only the operand beat takes out a large part of the long wire, and it gives up the one-a-cycle fetch-add chain that the R6 fix established. With the accept cycle and the follower path as they are, about 5,000 tiles of long wire are all that the crossbar's payload can give without a cost in rate. For comparison, the return path's value field alone has 19,767 tiles of long wire on seed 4.

## What a design review must try

| Case to try | What must hold |
|---|---|
| Two pipelines send compare-exchange calls to one bank pair in the same cycle, and to the two banks of a pair | each bank stage assembles each call from its own two beats, and no other call enters the pair between them |
| A first beat for one bank of a pair while the pair's other entry holds a call for the other bank, which is stalled | the second beat is granted once the pair opens, and neither bank of the pair waits on the other |
| A compare-exchange follows at once (accepted while a same-key predecessor executes) and the compare decides the result | the follower reads its own compare in cycle 1 |
| A sequencer compare-exchange has its first beat granted, a packet call waits in the mix stage, and the pair stays closed | no park of the half-sent call, and the packet call is delayed no longer than behind any call for a closed pair |
| Engine reset with a first beat in a holding register, in a bank input register and in a bank stage, then a call in the first cycle after the clear | nothing half assembled survives, and the first call is accepted whole |
| The stage waits for a second beat while the bank holds a tail of the same bucket | `chain_match` equals its defining compare in every cycle (the existing simulation check), and `next_load` is raised for first beats only |
| The packet priority test with the sequencers issuing compare-exchange calls to the packet calls' bank pairs | every packet port keeps its 3 calls per 33.6 cycles, with a pair lock delaying a packet call by at most one grant |
| Hot-key rate run with 15 % compare-exchange or more in the mix | the hot pair stays below one beat a cycle, and the 0.5 calls a cycle target is met |
| R6 directed test and R1 latency test | a run of at least eight forwarded fetch-adds one a cycle, 17 and 20 cycles from the first offer |
| A bad compare-exchange (on a map of type none or on an LPM map) | one beat, answered bad call |
| A port with 16 calls outstanding reissues a slot in the cycle after its result is taken | the lane read its digest before the pipeline writes the new one |
| Four-state run after a device reset with the digest stores unwritten, then the first result on each lane | no unknown value reaches the trace window while `lane_valid` is low |
| Window trigger on the digest of hash, array, LPM, fence and bad calls | the digest from the store equals the one the bank returns today |
| ASIC and FPGA forms of the digest store in the engine equivalence run | identical cycle for cycle |

## Not run or not checked

- No RTL was written, nothing was synthesized and nextpnr was not run. The placements are those of the netlist's own place-and-route run.
- Because nothing was built, the cycles, rates and area of the proposal are estimates from the RTL and the widths. The rate effect of the compare beat needs `make engine-rates`, and its claim of no change to the bank pipeline model needs the replays of `make engine-test`.
- The wire figures are half-perimeters of one netlist on four static placements, not routed wire. The hypothetical bus and write port nets are estimated from placement medians.
- The place-and-route run of this netlist was stopped after about 2,600 s of routing, with 32,000 to 41,000 arcs left on the four seeds, and wrote no `routed.json`. `flow/wire_usage.py` was therefore not run, and no routed wire figure of the crossbar or the bank stage is given here.
- The script was seen to fail on a copy of the seed 4 placement with one bank input register flop removed (`net_length: cell engine.request_switch.input_call_TRELLIS_FF_Q_999 on net engine.request_switch.input_call[1707] has no placement`), on a copy with one stage flop's BEL garbled (`has an unreadable BEL 'X96Y48SLICEA'`), on a pattern that matches no net, on a record width that does not divide the nets, on a malformed field and on a netlist that is not JSON.
