// Map bank with its call table, hazard chains, atomic ALU and three SRAM macros.
module bank_controller
  import engine_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic        clk,            // ungated clk_eng
  input  logic        rst_n,          // engine reset, synchronous
  input  logic        in_valid,
  output logic        in_ready,       // must not depend on in_valid in the same cycle
  /* verilator lint_off UNUSEDSIGNAL */
  input  bank_call_t  in_call,        // the bank field is this bank's own number
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        next_load,      // in_call takes a new call at the coming edge
  input  logic [7:0]  next_bucket,    // bucket of that call
  output logic        out_valid,
  input  logic        out_ready,
  output result_t     out_result,
  output logic        clear_done,     // low from reset until the 512-cycle clear ends
  output logic        accept_valid,   // a call was accepted this cycle
  output bank_event_t accept_event,
  output logic        commit_valid,   // a call executed (hash/array/bad) or a walk/fence finished this cycle
  output bank_event_t commit_event,
  output logic        accept_strobe,  // event strobes, each one cycle after its event
  output logic        park_strobe,
  output logic        wait_strobe,
  output logic        walk_strobe,
  output logic        node_read_strobe
);

  localparam bit HAS_WALKER = BANK == 0 || BANK == 4;

  // SLOT STATES
  localparam logic [2:0] SLOT_FREE       = 3'd0;
  localparam logic [2:0] SLOT_READ_WAIT  = 3'd1;   // waits for the reader
  localparam logic [2:0] SLOT_PIPE       = 3'd2;   // reader, capture, select or follower register
  localparam logic [2:0] SLOT_PARK_SAME  = 3'd3;   // same entry as its predecessor
  localparam logic [2:0] SLOT_PARK_OTHER = 3'd4;   // other entry of its predecessor's bucket
  localparam logic [2:0] SLOT_PARK_NEW   = 3'd5;   // chained in the last cycle, entry compare registered
  localparam logic [2:0] SLOT_BAD_WAIT   = 3'd6;
  localparam logic [2:0] SLOT_WALK       = 3'd7;

  // CALL KINDS
  localparam logic [1:0] KIND_HASH  = 2'd0;
  localparam logic [1:0] KIND_ARRAY = 2'd1;
  localparam logic [1:0] KIND_BAD   = 2'd2;
  localparam logic [1:0] KIND_WALK  = 2'd3;

  // What execute knows of a bucket or array word. A hash view keeps the call's key and map in the word
  // fields, and the value of the hit way in 63:0.
  typedef struct packed {
    logic             hit;
    logic [1:0]       way;
    logic [3:0]       valid;
    logic [215:0]     word;
  } view_t;

  // Call fields that move with the view. Op, lane, operand and compare are read from the call table in execute.
  typedef struct packed {
    logic [1:0]   kind;
    logic [3:0]   map;
    logic [9:0]   word;
  } exec_call_t;

  typedef struct packed {
    logic [3:0]  port;
    logic [3:0]  slot;
    logic [15:0] digest;
    logic [3:0]  map;
    logic [7:0]  bucket;
  } call_tag_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [3:0]  map;
    logic [1:0]  word_low;
  } call_entry_t;

  function automatic logic [2:0] first_one(input logic [7:0] bits);
    first_one = 3'd0;
    for (int i = 7; i >= 0; i--)
      if (bits[i])
        first_one = 3'(i);
  endfunction

  function automatic logic [7:0] bucket_of(input logic [9:0] word);
    bucket_of = 8'(word >> 2);
  endfunction

  // One-hot oldest of the candidates, older[s][j] set when j came before s
  function automatic logic [7:0] oldest_of(input logic [7:0] candidates, input logic [7:0][7:0] older);
    for (int s = 0; s < 8; s++)
      oldest_of[s] = candidates[s] && (older[s] & candidates) == 8'd0;
  endfunction

  // STATE DECLARATIONS
  logic [7:0][2:0] slot_state;
  logic [7:0][2:0] slot_pred;
  logic [7:0]      slot_tail;        // youngest call of its bucket
  logic [7:0][7:0] slot_bucket;
  logic [7:0][3:0] slot_port;
  logic [7:0][7:0] slot_older;       // [s][j] set when j was accepted before s, valid for held pairs
  logic [7:0][7:0] accepted_before;  // [a][b] for a < b only, set when a was accepted before b

  logic [127:0] call_key     [BANK_SLOTS];
  logic [63:0]  call_operand [BANK_SLOTS];
  logic [63:0]  call_compare [BANK_SLOTS];
  logic [3:0]   call_op      [BANK_SLOTS];
  logic         call_lane    [BANK_SLOTS];
  call_tag_t    call_tag     [BANK_SLOTS];
  exec_call_t   call_fields  [BANK_SLOTS];  // read by the reader
  call_entry_t  call_entry   [BANK_SLOTS];  // read by the entry compare


  logic         clearing;
  logic [8:0]   clear_count;

  logic         reader_active;
  logic [3:0]   reader_wait_count; // waiting cycles since the reader last started a call
  logic         reader_overdue;    // acceptance held until the reader starts its next call
  logic [2:0]   reader_slot, issue_slot;
  logic [1:0]   reader_next;
  exec_call_t   reader_call;       // fields of the call being read, taken when it starts
  logic [127:0] reader_key;        // key of the call whose words land

  logic         arrive_valid, arrive_first, arrive_last, arrive_b;
  logic [2:0]   arrive_slot;
  logic [1:0]   arrive_index, arrive_b_index;   // words on port A and port B

  logic             capture_valid, capture_complete;
  logic [2:0]       capture_slot;
  logic             capture_hit;
  logic [1:0]       capture_way;
  logic [3:0]       capture_valid_bits;
  logic [215:0]     capture_word;
  view_t            capture_view;
  exec_call_t   capture_call;

  logic         select_valid;
  logic [2:0]   select_slot;
  view_t        select_view;
  exec_call_t   select_call;

  logic         follow_any;        // a follower executes in this cycle
  logic [2:0]   follow_slot;
  exec_call_t   follow_call;

  logic         wb_valid, wb_write;
  logic [2:0]   wb_macros;         // macros that the write changes
  logic [2:0]   wb_slot;
  logic [9:0]   wb_addr;
  view_t        wb_view;

  logic [3:0]   queue_rd, queue_wr;
  logic [4:0]   queue_count;
  logic [4:0]   held_count;        // held slots plus queued results, every call not yet popped

  logic [215:0] rdata_a, rdata_b;

  // CLOCK GATE
  logic bank_clk, bank_enable;
  logic [7:0] used;

  clock_gate gate (
    .clk          (clk),
    .enable       (in_valid || clearing || used != 8'd0 || queue_count != 5'd0 || wb_valid || !rst_n),
    .gated_clk    (bank_clk),
    .gated_enable (bank_enable)
  );

  // SLOT DECODE
  logic [7:0] read_wait, park_same, park_new, bad_wait;

  always_comb
    for (int s = 0; s < 8; s++) begin
      used[s]      = slot_state[s] != SLOT_FREE;
      read_wait[s] = slot_state[s] == SLOT_READ_WAIT;
      park_same[s] = slot_state[s] == SLOT_PARK_SAME;
      park_new[s]  = slot_state[s] == SLOT_PARK_NEW;
      bad_wait[s]  = slot_state[s] == SLOT_BAD_WAIT;
    end

  // CALL FIELDS
  logic [3:0]   in_op, in_map;
  logic [1:0]   in_map_type;
  logic         in_bad;
  logic [1:0]   in_word_low;
  logic [7:0]   in_bucket;
  logic [127:0] in_key;

  assign in_op       = in_call.op;
  assign in_map      = in_call.map;
  assign in_map_type = in_call.map_type;
  assign in_bad      = in_call.bad;
  assign in_word_low = in_call.word[1:0];
  assign in_bucket   = in_call.word[9:2];
  assign in_key      = in_call.key;

  // EXECUTE SOURCE
  // A follower takes execute ahead of the select register, so the write-back register still holds its tail
  logic       exec_valid, exec_forwarded;
  logic [2:0] exec_slot;
  view_t      exec_view;

  assign exec_valid     = follow_any || select_valid;
  assign exec_forwarded = follow_any;
  assign exec_slot      = follow_any ? follow_slot : select_slot;
  assign exec_view      = follow_any ? wb_view : select_view;

  exec_call_t   exec_call;
  logic [1:0]   exec_kind;
  logic [3:0]   exec_op;
  logic         exec_lane;
  logic [9:0]   exec_word;
  logic [63:0]  exec_operand, exec_compare;

  assign exec_call = follow_any ? follow_call : select_call;
  assign exec_kind    = exec_call.kind;
  assign exec_word    = exec_call.word;
  assign exec_op      = call_op[exec_slot];
  assign exec_lane    = call_lane[exec_slot];
  assign exec_operand = call_operand[exec_slot];
  assign exec_compare = call_compare[exec_slot];

  // CHAIN MATCH
  // The tail match of the accept cycle is formed one cycle ahead, from the slots as this edge leaves them and
  // the call that in_call will then hold, and registered. The register runs on the ungated clk like the bank
  // stage, so chain_match[s] equals slot_tail[s] && used[s] && slot_bucket[s] == in_bucket in every cycle
  // from the first edge after reset is asserted. While the gate is off no slot is used and none is taken.
  logic [7:0] chain_match, chain_next, tail_next, slot_taken, hold_match, load_match;
  logic       accept, in_chain, chained, chain_hit;
  logic [2:0] free_slot, tail;

  always_comb
    for (int s = 0; s < 8; s++) begin
      slot_taken[s] = accept && free_slot == 3'(s);

      if (slot_taken[s])
        tail_next[s] = in_chain;
      else if ((exec_valid && exec_slot == 3'(s)) || (accept && chained && tail == 3'(s)))
        tail_next[s] = 1'b0;
      else
        tail_next[s] = slot_tail[s] && used[s];

      hold_match[s] = slot_taken[s] || slot_bucket[s] == in_bucket;
      load_match[s] = slot_taken[s] ? in_bucket == next_bucket : slot_bucket[s] == next_bucket;
      chain_next[s] = tail_next[s] && (next_load ? load_match[s] : hold_match[s]);
    end

  // The tail number and the hit flag are registered beside the match, so the call table read at the tail
  // starts at a flop. A bucket has at most one tail, so the number is an OR of the one-hot bits.
  always_ff @(posedge clk) begin
    chain_match <= chain_next;
    chain_hit   <= chain_next != 8'd0;
    tail        <= {|(chain_next & 8'hF0), |(chain_next & 8'hCC), |(chain_next & 8'hAA)};
  end

  // ACCEPT AND HAZARD CHECK
  // A new call is compared with its chain predecessor in the accept cycle, with the fields read from the
  // entry copy of the call table at the tail. The same compare serves a call accepted behind the executing
  // call. A chained call that does not follow at once is still parked as new for one cycle, with the result
  // registered.
  logic         walker_stalled, walker_grant;
  logic [1:0]   in_kind;
  logic         follow_here, accept_follow, entry_same;
  logic [2:0]   accept_state;
  call_entry_t  pred_entry;
  logic [127:0] pred_key;
  (* keep *) logic [7:0] entry_part;

  assign pred_entry = call_entry[tail];
  assign pred_key   = call_key[tail];

  // Key compare in kept 16-bit parts, as on arrival
  for (genvar i = 0; i < 8; i++) begin : g_entry_part
    assign entry_part[i] = pred_key[16 * i +: 16] == in_key[16 * i +: 16];
  end

  always_comb begin
    in_kind = KIND_BAD;
    if (!in_bad)
      case (in_map_type)
        MAP_HASH:  if (in_op != OP_LPM_LOOKUP && in_op != OP_FENCE) in_kind = KIND_HASH;
        MAP_ARRAY: if (in_op != OP_LPM_LOOKUP && in_op != OP_FENCE && in_op != OP_DELETE) in_kind = KIND_ARRAY;
        MAP_LPM:   if (HAS_WALKER && (in_op == OP_LPM_LOOKUP || in_op == OP_FENCE)) in_kind = KIND_WALK;
        default:   in_kind = KIND_BAD;
      endcase
    in_chain = in_kind == KIND_HASH || in_kind == KIND_ARRAY;

    chained = in_chain && chain_hit;

    // The call and its predecessor share the bucket, so two array words differ at most in bits 1:0
    entry_same  = pred_entry.kind == in_kind && pred_entry.map == in_map
                  && (in_kind == KIND_ARRAY ? pred_entry.word_low == in_word_low : entry_part == 8'hFF);
    follow_here = chained && exec_valid && tail == exec_slot && entry_same;

    free_slot = first_one(~used);
    in_ready  = !clearing && used != 8'hFF
                && held_count < 5'(BANK_OUT_DEPTH)
                && !(select_valid && follow_any) && !walker_stalled && !reader_overdue;
    accept = in_valid && in_ready;

    // A follower accepted at once is written as park new all the same, which keeps the entry compare off the
    // slot states. It executes in the next cycle, in which park new is read only for slots whose predecessor
    // executes, and is then freed.
    if (in_kind == KIND_BAD)
      accept_state = SLOT_BAD_WAIT;
    else if (in_kind == KIND_WALK)
      accept_state = SLOT_WALK;
    else if (!chained)
      accept_state = SLOT_READ_WAIT;
    else
      accept_state = SLOT_PARK_NEW;
    accept_follow = accept && follow_here;
  end

  // PORT ROWS
  // The walker's start rule reads its port match from rows written at acceptance, so the port compares sit in
  // the accept cycle. A row bit of a slot that has since been freed or taken again is masked by the age row.
  logic [7:0] same_port;

  always_comb
    for (int s = 0; s < 8; s++)
      same_port[s] = slot_port[s] == in_call.port;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0] call_head [BANK_SLOTS];   // port row and root base bits 9:5, read by the walker's start rule only
  /* verilator lint_on UNUSEDSIGNAL */

  // ENTRY COMPARE RESULT OF THE CALL PARKED AS NEW
  logic pending_same;

  always_ff @(posedge bank_clk)
    if (bank_enable && accept)
      pending_same <= entry_same;

  // NEXT FOLLOWER
  // The follower of the call in execute is known one cycle ahead. Only the follow flag waits for the entry
  // compare of a new chained call, the slot never does.
  logic [7:0] successor_candidate;
  logic       successor_any, successor_same, follow_next;
  logic [2:0] successor_slot, follow_next_slot;

  always_comb
    for (int s = 0; s < 8; s++)
      successor_candidate[s] = (park_same[s] || park_new[s]) && slot_pred[s] == exec_slot && exec_valid;

  // Without a parked follower the only possible follower is the call being accepted
  assign successor_any    = successor_candidate != 8'd0;
  assign successor_slot   = first_one(successor_candidate);
  assign successor_same   = park_same[successor_slot] || pending_same;
  assign follow_next      = (successor_any && successor_same) || accept_follow;
  assign follow_next_slot = successor_any ? successor_slot : free_slot;

  // READER
  // Port B is left to the walker whenever it may start a walk, so the start rule stays off the reader's path.
  // A new call starts reading only when the capture registers will be free by the time its first words land.
  // The call that holds them then must be complete and must find the select register free.
  logic [7:0] pick_onehot;
  logic       capture_move, bad_load, select_held, follow_soon, start_ok;
  logic       port_a_free, port_b_free, walker_read, walker_claim, walker_forwarded, wb_on_b;
  logic [9:0] walker_addr;
  logic       issue_valid, issue_start, issue_array, issue_first, issue_second, issue_last;
  logic [2:0] words_left;
  logic [1:0] issue_index;
  logic [9:0] read_a_addr, read_b_addr;
  exec_call_t issue_call;

  always_comb begin
    follow_soon = 1'b0;
    for (int s = 0; s < 8; s++)
      if ((park_same[s] || park_new[s]) && slot_pred[s] == exec_slot)
        follow_soon = exec_valid;
    // An executing tail's word lies in its slot's bucket, so its chain match stands for a compare with exec_word
    if (accept && in_chain && exec_valid && chain_match[exec_slot])
      follow_soon = 1'b1;

    select_held = capture_move || (select_valid && follow_any) || bad_load;
    if (arrive_valid)
      start_ok = arrive_last && (!select_held || !follow_soon);
    else if (capture_valid && !capture_move)
      start_ok = capture_complete && (!select_held || !follow_soon);
    else
      start_ok = 1'b1;

    pick_onehot = oldest_of(read_wait, slot_older);
    issue_valid = reader_active || (read_wait != 8'd0 && start_ok && !successor_any);
    issue_slot  = reader_active ? reader_slot : first_one(pick_onehot);
    issue_index = reader_active ? reader_next : 2'd0;
    issue_call  = call_fields[issue_slot];
    issue_array = issue_call.kind == KIND_ARRAY;

    // Write-back takes port B whenever the walker leaves it, so a single free slot is always port A. The first
    // word of a call and every array word then arrive on port A, and capture needs no port select above the value.
    wb_on_b     = wb_write && !walker_claim;
    port_a_free = !wb_write || !walker_claim;
    port_b_free = !wb_write && !walker_claim;

    words_left = issue_array ? 3'd1 : 3'd4 - {1'b0, issue_index};

    issue_first  = issue_valid && port_a_free;
    issue_second = issue_first && port_b_free && words_left >= 3'd2;
    issue_last   = words_left == (issue_second ? 3'd2 : 3'd1);
    issue_start  = issue_first && !reader_active;

    read_a_addr  = issue_array ? issue_call.word : {bucket_of(issue_call.word), issue_index};
    read_b_addr  = {bucket_of(issue_call.word), issue_index + 2'd1};
  end

  assign arrive_b_index = arrive_index + 2'd1;

  // READER WAIT LIMIT
  // A same-key chain arriving one call a cycle keeps a parked follower behind every executing call, and the
  // reader starts nothing while one exists. Once a call has waited READER_WAIT_LIMIT cycles, acceptance stops
  // until the reader starts, so the chain drains. The count is cleared by the start a cycle late (arrive_first),
  // which keeps the reader's pick logic out of it, and in_ready sees only the registered flag.
  localparam logic [3:0] READER_WAIT_LIMIT = 4'd8;

  always_ff @(posedge bank_clk)
    if (!rst_n) begin
      reader_wait_count <= '0;
      reader_overdue    <= 1'b0;
    end else if (bank_enable) begin
      if (arrive_first || read_wait == 8'd0) begin
        reader_wait_count <= '0;
        reader_overdue    <= 1'b0;
      end else begin
        if (!reader_overdue)
          reader_wait_count <= reader_wait_count + 4'd1;
        if (reader_wait_count == READER_WAIT_LIMIT - 4'd1)
          reader_overdue <= 1'b1;
      end
    end

  // COMPARE ON ARRIVAL
  // Each word is compared as it leaves the macro, so capture keeps one view instead of four words. Port A
  // always carries the lower way when both ports land, so a hit on A wins.
  logic reader_array, entry_a, entry_b, way_enable, value_enable, take_a;
  (* keep *) logic hit_a, hit_b;

  assign reader_array = reader_call.kind == KIND_ARRAY;
  // The key compares are kept in 16-bit parts. Left whole, synthesis folds each compare into the logic behind
  // it and builds a deep and wide cone, on the slowest path of the bank (block RAM output to the enable of
  // the capture value bits) and about 140 LUT4 larger.
  (* keep *) logic [7:0] key_part_a, key_part_b;

  for (genvar i = 0; i < 8; i++) begin : g_key_part
    assign key_part_a[i] = rdata_a[WORD_KEY_LSB + 16 * i +: 16] == reader_key[16 * i +: 16];
    assign key_part_b[i] = rdata_b[WORD_KEY_LSB + 16 * i +: 16] == reader_key[16 * i +: 16];
  end

  // The parts are joined in two kept halves, and the valid bit and map compare go in beside them, so each hit
  // is two LUT levels behind the parts. Left to synthesis, the hits were merged into the take decision and
  // the path to the capture enables was seven LUT levels behind the parts.
  (* keep *) logic [1:0] key_half_a, key_half_b;

  assign key_half_a = {&key_part_a[7:4], &key_part_a[3:0]};
  assign key_half_b = {&key_part_b[7:4], &key_part_b[3:0]};

  assign entry_a = arrive_valid && !reader_array && rdata_a[WORD_VALID_BIT] && rdata_a[WORD_MAP_LSB +: 4] == reader_call.map;
  assign entry_b = arrive_b && !reader_array && rdata_b[WORD_VALID_BIT] && rdata_b[WORD_MAP_LSB +: 4] == reader_call.map;
  assign hit_a   = entry_a && key_half_a == 2'b11;
  assign hit_b   = entry_b && key_half_b == 2'b11;
  // The enable of the value bits is one LUT level behind the hits. Its other terms, the bank enable among
  // them, go into two kept nets first. Left to synthesis, the hits entered the bank enable's cone at its
  // bottom, four LUT levels from the flops, and with the kept nets alone synthesis still spent three levels
  // on take_array | take_open & (hit_a | hit_b), so the FPGA form instantiates that LUT4 (INIT EEEA).
  (* keep *) logic take_array, take_open;

  assign take_array = bank_enable && arrive_valid && reader_array;
  assign take_open  = bank_enable && arrive_valid && (arrive_first || !capture_hit);
  assign way_enable = take_open && (hit_a || hit_b);
  assign take_a     = reader_array || hit_a;

`ifdef FPGA_MACROS
  LUT4 #(.INIT(16'hEEEA)) value_enable_lut (.A(take_array), .B(take_open), .C(hit_a), .D(hit_b), .Z(value_enable));
`else
  assign value_enable = take_array || way_enable;
`endif

  assign capture_move = capture_valid && capture_complete && (!select_valid || !follow_any);
  assign bad_load     = bad_wait != 8'd0 && (!select_valid || !follow_any) && !capture_move;

  // ATOMIC ALU
  logic         array_exec, lane1_exec;
  logic [63:0]  current, new_value;
  logic [2:0]   exec_status;
  logic         alu_write, exec_write, new_valid, value_shown, take_new;
  logic [1:0]   target_way;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         insert;            // already in write and target_way
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]   exec_addr;
  logic [3:0]   next_valid_bits;
  view_t        next_view;

  assign array_exec = exec_kind == KIND_ARRAY;
  assign lane1_exec = array_exec && exec_lane;

  // The lane of a follower comes from the write-back register, else from the select register. The four-way
  // select uses the slice multiplexer, and the write-back register takes its lanes without this select.
  mux4 #(.WIDTH(64)) current_select (
    .data_in  ({wb_view.word[135:72], select_view.word[135:72], wb_view.word[63:0], select_view.word[63:0]}),
    .select   ({lane1_exec, follow_any}),
    .data_out (current)
  );

  bank_alu alu (
    .hash_call   (exec_kind == KIND_HASH),
    .array_call  (array_exec),
    .op          (exec_op),
    .found       (exec_view.hit),
    .hit_way     (exec_view.way),
    .valid_ways  (exec_view.valid),
    .current     (current),
    .operand     (exec_operand),
    .compare     (exec_compare),
    .status      (exec_status),
    .value_shown (value_shown),
    .write       (alu_write),
    .insert      (insert),
    .target_way  (target_way),
    .new_valid   (new_valid),
    .take_new    (take_new),
    .new_value   (new_value)
  );

  assign exec_write = exec_valid && alu_write;

  // new word and the view a follower will see
  logic take_lane0, take_lane1;

  assign take_lane0 = take_new && !lane1_exec;
  assign take_lane1 = take_new && lane1_exec;

  // The key and map of a hash entry already sit in the view's word, so only the value and the valid bit
  // change. Bits 215:200 and 71:69 of a hash entry are copied from the first word of the bucket. No write
  // ever sets them and the clear zeroes them, so this keeps them unchanged without carrying them for every
  // way. The lanes do not wait for the write decision. A hash call that finds no entry may leave a new value
  // in the view, which nothing reads because the view then has no hit.
  always_comb begin
    next_view       = exec_view;
    if (!array_exec)
      next_view.word[WORD_VALID_BIT] = new_valid;
    next_valid_bits = exec_view.valid;
    if (array_exec)
      exec_addr = exec_word;
    else begin
      exec_addr = {bucket_of(exec_word), target_way};
      if (exec_write) begin
        next_view.hit               = new_valid;
        next_view.way               = target_way;
        next_valid_bits[target_way] = new_valid;
        next_view.valid             = next_valid_bits;
      end
    end
  end

  // WALKER
  logic [2:0]   walker_slot, walker_status;
  logic         walker_valid;
  logic [14:0]  walker_route;

  if (HAS_WALKER) begin : g_walker
    logic       head_clear, in_fence;
    logic [2:0] head_slot;
    logic [7:0] head_row, head_age, head_older;
    logic [4:0] head_base;
    logic [2:0] key_slot;

    assign in_fence = in_op == OP_FENCE;

    // Start rule: no older call of the head's port holds a slot
    mux8 #(.WIDTH(8)) head_age_select (.data_in(slot_older), .select(head_slot), .data_out(head_age));

    always_comb begin
      {head_row, head_base} = call_head[head_slot];
      head_older = head_row & head_age;
      head_clear = (head_older & used) == 8'd0;
    end

    lpm_walker walker (
      .clk            (clk),
      .rst_n          (rst_n),
      .push           (accept && in_kind == KIND_WALK),
      .push_slot      (free_slot),
      .push_fence     (in_fence),
      .head_slot      (head_slot),
      .head_clear     (head_clear),
      .key_slot       (key_slot),
      .key_address    (call_key[key_slot][31:0]),
      .head_base      (head_base),
      .read_valid     (walker_read),
      .read_addr      (walker_addr),
      .read_forwarded (walker_forwarded),
      .read_claim     (walker_claim),
      .write_valid    (wb_write),
      .write_addr     (wb_addr),
      .write_lanes    ({wb_view.word[135:72], wb_view.word[63:0]}),
      .read_lanes     ({rdata_b[135:72], rdata_b[63:0]}),
      .result_valid   (walker_valid),
      .result_slot    (walker_slot),
      .result_status  (walker_status),
      .result_route   (walker_route),
      .result_grant     (walker_grant),
      .result_stalled   (walker_stalled),
      .walk_strobe      (walk_strobe),
      .node_read_strobe (node_read_strobe)
    );
  end else begin : g_no_walker
    assign walker_read      = 1'b0;
    assign walker_claim     = 1'b0;
    assign walker_addr      = 10'd0;
    assign walker_forwarded = 1'b0;
    assign walker_valid     = 1'b0;
    assign walker_slot      = 3'd0;
    assign walker_status    = ST_OK;
    assign walker_route     = 15'd0;
    assign walker_stalled   = 1'b0;
    assign walk_strobe      = 1'b0;
    assign node_read_strobe = 1'b0;
  end

  // Execute owns the output queue write, a walk result takes the cycles it leaves
  assign walker_grant = walker_valid && !exec_valid;

  // CALL TABLE
  // The age of a pair is kept once. A new call is younger than every held call, and the bit of a pair with a
  // free slot is rewritten when that slot is taken, so no column needs clearing.
  for (genvar s = 0; s < 8; s++) begin : g_age
    for (genvar j = 0; j < 8; j++) begin : g_pair
      assign slot_older[s][j] = j < s ? accepted_before[j][s] : j > s && !accepted_before[s][j];
    end
  end

  always_ff @(posedge bank_clk)
    if (!rst_n) begin
      slot_state      <= '0;
      slot_pred       <= '0;
      slot_tail       <= '0;
      slot_bucket     <= '0;
      slot_port       <= '0;
      accepted_before <= '0;
    end else if (bank_enable) begin
      for (int s = 0; s < 8; s++) begin
        case (slot_state[s])
          SLOT_READ_WAIT:
            if (issue_start && pick_onehot[s])
              slot_state[s] <= SLOT_PIPE;
          SLOT_PARK_SAME:
            if (exec_valid && exec_slot == slot_pred[s])
              slot_state[s] <= SLOT_PIPE;
          SLOT_PARK_OTHER:
            if (wb_valid && wb_slot == slot_pred[s])
              slot_state[s] <= SLOT_READ_WAIT;
          SLOT_PARK_NEW:
            if (pending_same)
              slot_state[s] <= exec_valid && exec_slot == slot_pred[s] ? SLOT_PIPE : SLOT_PARK_SAME;
            else
              slot_state[s] <= wb_valid && wb_slot == slot_pred[s] ? SLOT_READ_WAIT : SLOT_PARK_OTHER;
          SLOT_BAD_WAIT:
            if (bad_load && oldest_of(bad_wait, slot_older) == 8'(1 << s))
              slot_state[s] <= SLOT_PIPE;
          default: ;
        endcase
        if (exec_valid && exec_slot == 3'(s)) begin
          slot_state[s] <= SLOT_FREE;
          slot_tail[s]  <= 1'b0;
        end

        // A walk result leaves late in the cycle, behind the node decode, so its free is the last select
        if (walker_grant && walker_slot == 3'(s))
          slot_state[s] <= SLOT_FREE;
      end

      if (accept) begin
        slot_state[free_slot]  <= accept_state;
        slot_pred[free_slot]   <= tail;
        slot_tail[free_slot]   <= in_chain;
        slot_bucket[free_slot] <= in_bucket;
        slot_port[free_slot]   <= in_call.port;
        if (chained)
          slot_tail[tail] <= 1'b0;
        for (int a = 0; a < 8; a++)
          if (int'(free_slot) == a)
            accepted_before[a] <= '0;
          else if (int'(free_slot) > a)
            accepted_before[a] <= accepted_before[a] | (8'd1 << free_slot);
      end
    end

  always_ff @(posedge bank_clk)
    if (bank_enable && accept) begin
      call_key[free_slot]     <= in_call.key;
      call_operand[free_slot] <= in_call.operand;
      call_compare[free_slot] <= in_call.compare;
      call_op[free_slot]      <= in_call.op;
      call_lane[free_slot]    <= in_call.lane;
      call_tag[free_slot]     <= {in_call.port, in_call.slot, in_call.digest, in_call.map, in_bucket};
      call_fields[free_slot]  <= {in_kind, in_call.map, in_call.word};
      call_entry[free_slot]   <= {in_kind, in_call.map, in_word_low};
      call_head[free_slot]    <= {same_port, in_call.word[9:5]};
    end

  // READER, CAPTURE AND SELECT REGISTERS
  always_ff @(posedge bank_clk)
    if (!rst_n) begin
      reader_active    <= 1'b0;
      reader_slot      <= '0;
      reader_next      <= '0;
      arrive_valid     <= 1'b0;
      arrive_first     <= 1'b0;
      arrive_last      <= 1'b0;
      arrive_b         <= 1'b0;
      arrive_slot      <= '0;
      arrive_index     <= '0;
      capture_valid    <= 1'b0;
      capture_complete <= 1'b0;
      capture_slot     <= '0;
      select_valid     <= 1'b0;
      select_slot      <= '0;
      follow_any       <= 1'b0;
      follow_slot      <= '0;
    end else if (bank_enable) begin
      follow_any  <= follow_next;
      follow_slot <= follow_next_slot;

      if (issue_first) begin
        reader_active <= !issue_last;
        reader_slot   <= issue_slot;
        reader_next   <= issue_index + (issue_second ? 2'd2 : 2'd1);
      end

      arrive_valid   <= issue_first;
      arrive_first   <= issue_start;
      arrive_last    <= issue_last;
      arrive_slot    <= issue_slot;
      arrive_b       <= issue_second;
      arrive_index   <= issue_index;

      if (arrive_valid) begin
        capture_valid    <= 1'b1;
        capture_slot     <= arrive_slot;
        capture_complete <= arrive_last;
      end else if (capture_move)
        capture_valid <= 1'b0;

      if (capture_move) begin
        select_valid <= 1'b1;
        select_slot  <= capture_slot;
      end else if (bad_load) begin
        select_valid <= 1'b1;
        select_slot  <= first_one(oldest_of(bad_wait, slot_older));
      end else if (!follow_any)
        select_valid <= 1'b0;
    end

  // The reader's call is held until its last words have landed, because the next call starts at the earliest
  // in the cycle after its last issue
  always_ff @(posedge bank_clk)
    if (bank_enable && issue_start)
      reader_call <= issue_call;

  assign reader_key = call_key[arrive_slot];

  // Capture view: valid bits of every way, the first hit way's value, the call's key and map
  assign capture_view = {capture_hit, capture_way, capture_valid_bits, capture_word};

  for (genvar i = 0; i < 4; i++) begin : g_way
    always_ff @(posedge bank_clk)
      if (bank_enable && arrive_valid) begin
        if (arrive_index == 2'(i))
          capture_valid_bits[i] <= rdata_a[WORD_VALID_BIT];
        else if (arrive_b && arrive_b_index == 2'(i))
          capture_valid_bits[i] <= rdata_b[WORD_VALID_BIT];
      end
  end

  always_ff @(posedge bank_clk) begin
    if (way_enable)
      capture_way <= hit_a ? arrive_index : arrive_b_index;
    if (value_enable)
      capture_word[63:0] <= take_a ? rdata_a[63:0] : rdata_b[63:0];

    if (bank_enable && arrive_valid) begin
      if (arrive_first)
        capture_hit <= hit_a || hit_b;
      else if (hit_a || hit_b)
        capture_hit <= 1'b1;

      // An array has only a first arrival. Above the value a hash view holds the call's own key and map, so
      // these bits never wait for the compare.
      // An array write changes only the macro of its lane, so an array view needs no bits above 143 and
      // these take the key without a select
      if (arrive_first) begin
        capture_word[215:64]  <= rdata_a[215:64];
        capture_word[199:144] <= reader_key[127:72];
        if (!reader_array) begin
          capture_word[143:72]            <= reader_key[71:0];
          capture_word[WORD_MAP_LSB +: 4] <= reader_call.map;
        end
      end
    end
  end

  always_ff @(posedge bank_clk)
    if (bank_enable && arrive_valid && arrive_first)
      capture_call <= reader_call;

  always_ff @(posedge bank_clk)
    if (bank_enable) begin
      if (capture_move)
        select_view <= capture_view;
      if (capture_move || bad_load)
        select_call <= {bad_load ? KIND_BAD : capture_call.kind, capture_call.map, capture_call.word};
      follow_call <= exec_call;
    end

  // WRITE-BACK REGISTER
  // The view is reset so that both ports write zero while the clear runs. A follower has the kind, map and
  // word of the call before it and changes only its lane and the valid bit, so the word bits are loaded from
  // the select register or the new value, and a follower keeps the rest. This keeps the execute view select
  // off them.
  always_ff @(posedge bank_clk)
    if (!rst_n) begin
      wb_valid <= 1'b0;
      wb_write <= 1'b0;
      wb_macros <= '0;
      wb_slot  <= '0;
      wb_addr  <= '0;
      wb_view  <= '0;
    end else if (bank_enable) begin
      wb_valid <= exec_valid;
      wb_write <= exec_write;
      wb_macros <= !array_exec ? 3'b111 : exec_lane ? 3'b010 : 3'b001;
      wb_slot  <= exec_slot;
      if (exec_valid) begin
        wb_addr                 <= exec_addr;
        wb_view.hit             <= next_view.hit;
        wb_view.way             <= next_view.way;
        wb_view.valid           <= next_view.valid;
        wb_view.word[64]        <= next_view.word[64];
      end
      if (exec_valid && (!follow_any || take_lane0))
        wb_view.word[63:0]      <= take_lane0 ? new_value : select_view.word[63:0];
      if (exec_valid && (!follow_any || take_lane1))
        wb_view.word[135:72]    <= take_lane1 ? new_value : select_view.word[135:72];
      if (exec_valid && !follow_any) begin
        wb_view.word[71:65]     <= select_view.word[71:65];
        wb_view.word[215:136]   <= select_view.word[215:136];
      end
    end

  // CLEAR
  always_ff @(posedge bank_clk)
    if (!rst_n) begin
      clearing    <= 1'b1;
      clear_count <= '0;
    end else if (bank_enable && clearing) begin
      clear_count <= clear_count + 9'd1;
      if (clear_count == 9'(CLEAR_CYCLES - 1))
        clearing <= 1'b0;
    end

  assign clear_done = !clearing;

  // SRAM MACROS
  // A write enables only the macros that it changes. The word bits in the others are as read, because no
  // other write reaches the word between the read and the write.
  logic         a_write, b_write, a_wb, b_wb, a_read, b_read;
  logic [2:0]   a_enable, b_enable;
  logic [9:0]   a_addr, b_addr;

  always_comb begin
    a_wb     = wb_write && walker_claim;
    a_read   = issue_first;
    a_write  = clearing || a_wb;
    a_addr   = clearing ? {clear_count, 1'b0} : a_wb ? wb_addr : read_a_addr;
    b_wb     = wb_on_b;
    b_read   = (walker_read && !walker_forwarded) || issue_second;
    b_write  = clearing || b_wb;
    b_addr   = clearing ? {clear_count, 1'b1} : walker_read ? walker_addr : b_wb ? wb_addr : read_b_addr;
    for (int m = 0; m < 3; m++) begin
      a_enable[m] = bank_enable && (clearing || (a_wb && wb_macros[m]) || a_read);
      b_enable[m] = bank_enable && (clearing || (b_wb && wb_macros[m]) || b_read);
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_macro
    sram_dp_1024x72 macro (
      .clk      (bank_clk),
      .a_enable (a_enable[m]),
      .a_write  (a_write),
      .a_addr   (a_addr),
      .a_wdata  (wb_view.word[72*m +: 72]),
      .a_rdata  (rdata_a[72*m +: 72]),
      .b_enable (b_enable[m]),
      .b_write  (b_write),
      .b_addr   (b_addr),
      .b_wdata  (wb_view.word[72*m +: 72]),
      .b_rdata  (rdata_b[72*m +: 72])
    );
  end

  // OUTPUT QUEUE
  logic       push;
  logic [2:0] commit_slot;
  call_tag_t  commit_tag;
  logic [3:0] commit_op;
  result_t    push_result;

  // Without a walker only execute commits, so the commit reads share the execute address. The value enters
  // the queue unmasked with a flag for bits 63:15 and one for bits 14:0, which a walk result shares with its
  // route. The mask is then the bypass register's reset and one more input of the output select, so it needs
  // no gate of its own.
  logic        walk_commit, shown_high, shown_low;
  logic [63:0] push_value;

  assign walk_commit = HAS_WALKER && !exec_valid;
  assign push        = exec_valid || walker_grant;
  assign commit_slot = walk_commit ? walker_slot : exec_slot;
  assign commit_tag  = call_tag[commit_slot];
  assign commit_op   = call_op[commit_slot];
  assign shown_high  = exec_valid && value_shown;
  assign shown_low   = shown_high || walk_commit;
  assign push_value  = {current[63:15], walk_commit ? walker_route : current[14:0]};
  assign push_result = {commit_tag.port, commit_tag.slot, walk_commit ? walker_status : exec_status, push_value,
                        commit_op, commit_tag.map, commit_tag.digest};

  logic         pop, queue_read, queue_bypass;
  logic [3:0]   queue_next;
  logic [4:0]   queue_left;
  result_t      bypass_result, queue_result;
  logic [107:0] queue_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [107:0] queue_rdata;     // bits 107:101 are spare
  /* verilator lint_on UNUSEDSIGNAL */

  assign pop        = out_valid && out_ready;
  assign queue_left = queue_count - {4'd0, pop};
  assign queue_next = queue_rd + {3'd0, pop};
  assign queue_read = bank_enable && queue_left != 5'd0;

  always_ff @(posedge bank_clk)
    if (!rst_n) begin
      queue_rd     <= '0;
      queue_wr     <= '0;
      queue_count  <= '0;
      held_count   <= '0;
      queue_bypass <= 1'b0;
    end else if (bank_enable) begin
      if (push)
        queue_wr <= queue_wr + 4'd1;
      queue_rd     <= queue_next;
      queue_count  <= queue_left + {4'd0, push};
      held_count   <= held_count + {4'd0, accept} - {4'd0, pop};
      queue_bypass <= push && queue_left == 5'd0;
    end

  // The store reads the next head one cycle ahead. A result pushed into an empty queue is not readable
  // in the next cycle, so it leaves through the bypass register instead, to keep the bank latency. The
  // register is read only in the cycle after a push, so it loads in every cycle, which keeps the push
  // decision (and the walker's decode behind it) off its enable and reset.
  always_ff @(posedge bank_clk)
    if (bank_enable) begin
      bypass_result       <= push_result;
      bypass_result.value <= {shown_high ? push_value[63:15] : 49'd0, shown_low ? push_value[14:0] : 15'd0};
    end

  assign queue_wdata = {7'd0, shown_low, shown_high, push_result};

  sram_1r1w_512x72 queue_low (
    .clk          (bank_clk),
    .write_enable (bank_enable && push),
    .write_addr   ({5'd0, queue_wr}),
    .write_data   (queue_wdata[71:0]),
    .read_enable  (queue_read),
    .read_addr    ({5'd0, queue_next}),
    .read_data    (queue_rdata[71:0])
  );

  sram_1r1w_512x36 queue_high (
    .clk          (bank_clk),
    .write_enable (bank_enable && push),
    .write_addr   ({5'd0, queue_wr}),
    .write_data   (queue_wdata[107:72]),
    .read_enable  (queue_read),
    .read_addr    ({5'd0, queue_next}),
    .read_data    (queue_rdata[107:72])
  );

  always_comb begin
    queue_result       = queue_rdata[98:0];
    queue_result.value = queue_result.value & {{49{queue_rdata[99]}}, {15{queue_rdata[100]}}};
  end

  assign out_valid  = queue_count != 5'd0;
  assign out_result = queue_bypass ? bypass_result : queue_result;

  // EVENTS
  assign accept_valid = accept;
  assign accept_event = {in_call.port, in_call.slot, in_op, in_bucket, 1'b0};
  assign commit_valid = push;
  assign commit_event = {commit_tag.port, commit_tag.slot, commit_op, commit_tag.bucket,
                         exec_valid && exec_forwarded};

  // EVENT STROBES
  // The strobes run on the ungated clock, so each falls again while the gate is off. A chained call is
  // counted as parked even when it follows at once, because it is written as park new all the same.
  always_ff @(posedge clk)
    if (!rst_n) begin
      accept_strobe <= 1'b0;
      park_strobe   <= 1'b0;
      wait_strobe   <= 1'b0;
    end else begin
      accept_strobe <= accept;
      park_strobe   <= accept && chained;
      wait_strobe   <= in_valid && !in_ready;
    end

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  always @(posedge bank_clk)
    if (bank_enable && rst_n) begin
      if (arrive_valid && capture_valid && capture_complete && !capture_move && arrive_slot != capture_slot)
        $error("bank %0d: read data landed on a held capture", BANK);
      if (push && !(out_valid && out_ready) && queue_count == 5'(BANK_OUT_DEPTH))
        $error("bank %0d: output queue overflow", BANK);
      if (in_valid)
        for (int s = 0; s < 8; s++)
          if (chain_match[s] != (slot_tail[s] && used[s] && slot_bucket[s] == in_bucket))
            $error("bank %0d: registered chain match of slot %0d differs from the compare", BANK, s);
      if (in_valid && (chain_match & (chain_match - 8'd1)) != 8'd0)
        $error("bank %0d: two tails match the bucket of the offered call", BANK);
      if (walker_grant && slot_tail[walker_slot])
        $error("bank %0d: a walk result frees tail slot %0d", BANK, walker_slot);
      if (exec_valid && slot_tail[exec_slot] && bucket_of(exec_word) != slot_bucket[exec_slot])
        $error("bank %0d: executing tail slot %0d has a word outside its bucket", BANK, exec_slot);
    end
`endif

endmodule
