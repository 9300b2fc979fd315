// Key hash pipeline serving the four request ports of one port group.
module hash_pipeline
  import engine_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              cfg_rst_n,
  input  logic [3:0]        port_valid,     // local port j is engine port 4*j + GROUP
  input  call_t [3:0]       port_call,
  input  logic [3:0][3:0]   port_slot,
  output logic [3:0]        port_grant,
  input  logic              descriptor_write,   // on clk, at the register's own edge
  input  logic [3:0]        descriptor_index,
  input  logic [19:0]       descriptor_fields,
  output logic [3:0]        out_pair,       // one-hot bank pair of out_call, zero when empty
  input  logic              out_ready,      // crossbar takes out_call this cycle
  output bank_call_t        out_call
);

  // CLOCK GATE
  logic select_valid, mix_valid, route_valid, park_valid;
  logic gated_clk, gated_enable;

  clock_gate gate (
    .clk          (clk),
    .enable       ((|port_valid) | select_valid | mix_valid | route_valid | park_valid | !rst_n),
    .gated_clk    (gated_clk),
    .gated_enable (gated_enable)
  );

  // STAGE CONTROL
  // A sequencer call that waits in the route register with a call behind it steps
  // aside into the park register, so only a packet call can stop the pipeline. It
  // goes back into the route register when the mix stage is empty.
  localparam int COPIES = 5;                    // stage enable copies
  localparam int CALL_W = $bits(bank_call_t);

  bank_call_t route_call, park_call;
  logic       route_sequencer;
  logic       advance;           // select and mix stages move
  logic       route_load;        // route register takes the mix stage or the park register
  logic       park_load, park_return;
  logic [COPIES-1:0] advance_copy;   // per slice, see the load enable copies

  assign route_sequencer = route_call.port[3:2] != 2'd0;
  assign advance         = !mix_valid || !route_valid || route_sequencer || out_ready;
  assign park_load       = mix_valid && route_valid && route_sequencer && !out_ready;
  assign park_return     = park_valid && !mix_valid && (!route_valid || out_ready);
  assign route_load      = mix_valid ? advance : park_return;

  // PORT ARBITRATION
  // The packet port wins over the sequencer ports, but only PACKET_RUN times in a
  // row while a sequencer port waits. It is then masked until a sequencer port
  // wins, which also lets the mix stage drain so that a parked call can return.
  localparam int PACKET_RUN = 3;

  logic [1:0] last_sequencer;   // local index 1 to 3
  logic [1:0] winner;
  logic       winner_valid;
  logic [1:0] select_winner;
  logic       sequencer_busy;   // a sequencer call is between select and crossbar
  logic [1:0] packet_run;       // packet wins since a sequencer port last won, up to PACKET_RUN
  logic       packet_limit;     // packet port masked until a sequencer port wins
  logic       packet_masked;    // packet_limit, or the packet call is in the select stage

  function automatic logic [1:0] next_sequencer(input logic [1:0] index);
    next_sequencer = (index == 2'd3) ? 2'd1 : index + 2'd1;
  endfunction

  // A call stays in its port's own register until the mix stage takes it, so the
  // port whose call sits in the select stage is not eligible again. The one-hot
  // selected flags and the packet mask are flops, so every eligibility is a
  // single gate after its port_valid.
  logic [3:0] eligible;
  logic [3:0] selected;   // port whose call is in the select stage
  logic       packet_valid, sequencer_waiting;

  assign eligible          = port_valid & ~selected;
  assign packet_valid      = port_valid[0] && !packet_masked;
  assign sequencer_waiting = |eligible[3:1];

  always_comb begin
    logic [1:0] candidate;
    winner       = 2'd0;
    winner_valid = packet_valid;
    candidate    = next_sequencer(last_sequencer);
    for (int step = 0; step < 3; step++) begin
      if (!winner_valid && !sequencer_busy && eligible[candidate]) begin
        winner       = candidate;
        winner_valid = 1'b1;
      end
      candidate = next_sequencer(candidate);
    end
  end

  // PACKET LIMIT
  // The run count has no hold term of its own, so synthesis keeps the stage
  // enable alone on its clock enable, off the winner logic.
  logic packet_wins, sequencer_wins, limit_next;

  assign packet_wins    = winner_valid && winner == 2'd0;
  assign sequencer_wins = winner_valid && winner != 2'd0;
  assign limit_next     = !sequencer_wins && sequencer_waiting
                          && (packet_limit || (packet_wins && packet_run == 2'(PACKET_RUN - 1)));

  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      packet_run    <= '0;
      packet_limit  <= 1'b0;
      packet_masked <= 1'b0;
    end else if (gated_enable && advance) begin
      if (sequencer_wins || !sequencer_waiting)
        packet_run <= '0;
      else
        packet_run <= packet_run + 2'(packet_wins);
      packet_limit  <= limit_next;
      packet_masked <= limit_next || packet_wins;
    end

  always_ff @(posedge gated_clk)
    if (!rst_n)
      selected <= '0;
    else if (gated_enable && advance)
      selected <= winner_valid ? 4'b0001 << winner : 4'b0000;

  logic select_take;   // the mix stage takes the selected call from its port

  assign select_take = advance && select_valid;

  always_comb begin
    port_grant = '0;
    if (select_take)
      port_grant[select_winner] = 1'b1;
  end

  // The map is the only field needed before the select registers.
  logic [3:0] winner_map;

  always_comb begin
    winner_map = '0;
    for (int j = 0; j < 4; j++)
      winner_map = winner_map | (port_call[j].map & {4{winner == 2'(j)}});
  end

  // DESCRIPTOR
  // Only the type, key length, size and base fields are kept. The copy takes
  // the ungated clock and has its own gate, opened by the write, because a
  // write that lands while the pipeline is idle would be lost on gated_clk.
  logic [19:0] winner_fields;
  logic [1:0]  winner_type;
  logic [3:0]  winner_key_length, winner_size;
  logic [9:0]  winner_base;

  descriptor_copy descriptor_table (
    .clk          (clk),
    .cfg_rst_n    (cfg_rst_n),
    .write        (descriptor_write),
    .write_index  (descriptor_index),
    .write_fields (descriptor_fields),
    .read_index   (winner_map),
    .read_fields  (winner_fields)
  );

  assign {winner_base, winner_size, winner_key_length, winner_type} = winner_fields;

  // SELECT REGISTERS
  // The select stage holds only the winner and its descriptor fields. The call
  // itself is read from the port register when the mix stage takes it.
  logic [1:0] select_type;
  logic [3:0] select_key_length, select_size;
  logic [9:0] select_base;

  always_ff @(posedge gated_clk)
    if (!rst_n) begin
      select_valid   <= 1'b0;
      last_sequencer <= 2'd3;
    end else if (gated_enable && advance) begin
      select_valid <= winner_valid;
      if (winner_valid && winner != 2'd0)
        last_sequencer <= winner;
    end

  // Only one sequencer call of the group is in flight at a time. It therefore never
  // finds the park register full, and the next call of its port cannot pass it.
  always_ff @(posedge gated_clk)
    if (!rst_n)
      sequencer_busy <= 1'b0;
    else if (gated_enable) begin
      if (advance && winner_valid && winner != 2'd0)
        sequencer_busy <= 1'b1;
      else if (route_valid && route_sequencer && out_ready)
        sequencer_busy <= 1'b0;
    end

  always_ff @(posedge gated_clk)
    if (gated_enable && advance) begin
      select_winner     <= winner;
      select_type       <= winner_type;
      select_key_length <= winner_key_length;
      select_size       <= winner_size;
      select_base       <= winner_base;
    end

  // PORT SELECT AND KEY MASK
  logic [127:0] key_enable, select_key;
  logic [3:0]   select_op, select_map, select_slot;
  logic [63:0]  select_operand, select_compare;

  // Only hash maps mask their key, the other types pass it unchanged.
  always_comb
    for (int i = 0; i < 16; i++)
      key_enable[8*i +: 8] = {8{select_type != MAP_HASH || 4'(i) <= select_key_length}};

  // The mask takes the spare LUT input of the key select rather than a LUT of its own.
  // Both selects are cut into slices of 32 and 28 bits, each on its own copy of the
  // select register, so a select net reaches about 64 LUTs. The keep attribute stops
  // synthesis from merging the copies.
  logic [3:0][127:0] port_key;
  logic [3:0][139:0] port_fields;

  for (genvar j = 0; j < 4; j++) begin : port_input
    assign port_key[j]    = port_call[j].key;
    assign port_fields[j] = {port_call[j].op, port_call[j].map, port_call[j].operand, port_call[j].compare,
                             port_slot[j]};
  end

  logic [139:0] select_fields;

  for (genvar c = 0; c < 9; c++) begin : select_slice
    localparam bit KEY   = c < 4;
    localparam int WIDTH = KEY ? 32 : 28;
    localparam int LSB   = KEY ? 32 * c : 28 * (c - 4);

    logic [1:0]            winner_copy;
    logic [3:0][WIDTH-1:0] slice_in;
    logic [WIDTH-1:0]      slice_out;

    (* keep *) always_ff @(posedge gated_clk)
      if (gated_enable && advance)
        winner_copy <= winner;

    if (KEY) begin : key
      for (genvar j = 0; j < 4; j++) begin : slice_source
        assign slice_in[j] = port_key[j][LSB +: WIDTH];
      end

      mux4_masked #(.WIDTH(WIDTH)) key_select (
        .data_in  (slice_in),
        .select   (winner_copy),
        .enable   (key_enable[LSB +: WIDTH]),
        .data_out (slice_out)
      );

      assign select_key[LSB +: WIDTH] = slice_out;
    end else begin : field
      for (genvar j = 0; j < 4; j++) begin : slice_source
        assign slice_in[j] = port_fields[j][LSB +: WIDTH];
      end

      mux4 #(.WIDTH(WIDTH)) field_select (
        .data_in  (slice_in),
        .select   (winner_copy),
        .data_out (slice_out)
      );

      assign select_fields[LSB +: WIDTH] = slice_out;
    end

`ifndef SYNTHESIS
    always @(posedge clk)
      if (rst_n) if (select_valid && winner_copy != select_winner)
        $error("hash_pipeline %0d: select copy %0d differs from its original", GROUP, c);
`endif
  end

  assign {select_op, select_map, select_operand, select_compare, select_slot} = select_fields;

  // FIRST HASH HALF
  logic [31:0] k0, k1, k2, k3, mix_a, mix_b, mix_c;

  assign {k3, k2, k1, k0} = select_key;
  assign mix_a = k0 ^ rotl32(k1, 8) ^ rotl32(k2, 16) ^ rotl32(k3, 24);
  assign mix_b = k1 ^ k3 ^ 32'h9E3779B9;
  assign mix_c = mix_a + rotl32(mix_b, 5) + {28'd0, select_map};

  logic [1:0]   mix_type;
  logic [3:0]   mix_size;
  logic [9:0]   mix_base;
  logic [31:0]  mix_sum;
  logic [3:0]   mix_op, mix_map, mix_port, mix_slot;
  logic [127:0] mix_key;
  logic [63:0]  mix_operand, mix_compare;

  always_ff @(posedge gated_clk)
    if (!rst_n)
      mix_valid <= 1'b0;
    else if (gated_enable && advance)
      mix_valid <= select_valid;

  // The mix register loads in slices, each on its own copy of the stage enable.
  localparam int MIX_W = 320;

  logic [MIX_W-1:0] mix_next, mix_state;

  assign mix_next = {select_type, select_size, select_base, mix_c, select_op, select_map, select_winner, 2'(GROUP),
                     select_slot, select_key, select_operand, select_compare};
  assign {mix_type, mix_size, mix_base, mix_sum, mix_op, mix_map, mix_port, mix_slot, mix_key, mix_operand,
          mix_compare} = mix_state;

  for (genvar c = 0; c < COPIES; c++) begin : mix_slice
    localparam int LSB = c * MIX_W / COPIES;
    localparam int MSB = (c + 1) * MIX_W / COPIES - 1;

    always_ff @(posedge gated_clk)
      if (gated_enable && advance_copy[c])
        mix_state[MSB:LSB] <= mix_next[MSB:LSB];
  end

  // SECOND HASH HALF AND ROUTE
  logic [31:0] hash_d, hash_e, hash;
  logic [31:0] index;
  logic [3:0]  hash_size, array_size;
  logic [7:0]  bucket;
  logic        in_range, op_ok;
  logic [2:0]  bank;
  logic [9:0]  region_base, region_offset, word;
  logic        lane;
  logic [15:0] digest;

  assign hash_d = mix_sum ^ (mix_sum >> 15);
  assign hash_e = hash_d + (hash_d << 7);
  assign hash   = hash_e ^ (hash_e >> 13);
  assign index  = mix_key[31:0];

  // Sizes past the usable range are clamped rather than rejected.
  assign hash_size  = (mix_size > 4'd8)  ? 4'd8  : mix_size;
  assign array_size = (mix_size > 4'd10) ? 4'd10 : mix_size;
  assign bucket     = hash[10:3] & ~(8'hFF << hash_size);
  assign in_range   = (index & (32'hFFFF_FFFF << (array_size + 4'd4))) == 32'd0;

  logic is_hash, is_array, is_trie;

  assign is_hash  = mix_type == MAP_HASH;
  assign is_array = mix_type == MAP_ARRAY;
  assign is_trie  = mix_type == MAP_LPM;

  assign op_ok = is_hash  ? mix_op != OP_LPM_LOOKUP && mix_op != OP_FENCE
               : is_array ? mix_op != OP_LPM_LOOKUP && mix_op != OP_FENCE && mix_op != OP_DELETE && in_range
               : is_trie  ? mix_op == OP_LPM_LOOKUP || mix_op == OP_FENCE
               : 1'b0;

  assign bank          = is_hash ? hash[2:0] : is_array ? index[2:0] : {mix_size[0], 2'b00};
  assign region_base   = is_hash ? {mix_base[9:2], 2'b00} : is_array ? mix_base : {mix_base[9:5], 5'd0};
  assign region_offset = is_hash ? {bucket, 2'b00} : is_array ? index[13:4] : 10'd0;
  assign lane          = is_array && index[3];
  assign digest        = is_hash ? hash[31:16] : mix_key[15:0];
  assign word          = region_base + region_offset;

  always_ff @(posedge gated_clk)
    if (!rst_n)
      route_valid <= 1'b0;
    else if (gated_enable) begin
      if (route_load)
        route_valid <= 1'b1;
      else if (out_ready)
        route_valid <= 1'b0;
    end

  // Bad calls go to bank 0 at word 0 and carry their digest unchanged.
  bank_call_t mix_route;

  always_comb begin
    mix_route.port     = mix_port;
    mix_route.slot     = mix_slot;
    mix_route.op       = mix_op;
    mix_route.map      = mix_map;
    mix_route.map_type = mix_type;
    mix_route.bad      = !op_ok;
    mix_route.key      = mix_key;
    mix_route.operand  = mix_operand;
    mix_route.compare  = mix_compare;
    mix_route.bank     = op_ok ? bank : 3'd0;
    mix_route.word     = op_ok ? word : 10'd0;
    mix_route.lane     = op_ok && lane;
    mix_route.digest   = digest;
  end

  // The crossbar reads the pair from its own flags rather than decoding the bank.
  always_ff @(posedge gated_clk)
    if (!rst_n)
      out_pair <= '0;
    else if (gated_enable) begin
      if (route_load)
        out_pair <= 4'b0001 << (mix_valid ? mix_route.bank[2:1] : park_call.bank[2:1]);
      else if (out_ready)
        out_pair <= '0;
    end

  // LOAD ENABLE COPIES
  // Each slice of the route and park registers has its own copy of the stage state
  // and so its own load enable, which bounds the fanout of the enable nets. The keep
  // attribute stops synthesis from merging the copies. A load needs a call in the mix
  // stage or the park register, which keeps the clock gate open, so the enables leave
  // gated_enable out.
  logic [COPIES-1:0] mix_copy, route_copy, sequencer_copy, park_copy;
  logic [COPIES-1:0] route_load_copy, park_load_copy;

  for (genvar c = 0; c < COPIES; c++) begin : enable_copy
    localparam int LSB = c * CALL_W / COPIES;
    localparam int MSB = (c + 1) * CALL_W / COPIES - 1;

    logic return_copy;

    (* keep *) always_ff @(posedge gated_clk)
      if (!rst_n) begin
        mix_copy[c]       <= 1'b0;
        route_copy[c]     <= 1'b0;
        sequencer_copy[c] <= 1'b0;
        park_copy[c]      <= 1'b0;
      end else if (gated_enable) begin
        if (advance)
          mix_copy[c] <= select_valid;
        if (route_load)
          route_copy[c] <= 1'b1;
        else if (out_ready)
          route_copy[c] <= 1'b0;
        if (route_load)
          sequencer_copy[c] <= mix_valid ? mix_port[3:2] != 2'd0 : park_call.port[3:2] != 2'd0;
        if (park_load)
          park_copy[c] <= 1'b1;
        else if (park_return)
          park_copy[c] <= 1'b0;
      end

    assign advance_copy[c]    = !mix_copy[c] || !route_copy[c] || sequencer_copy[c] || out_ready;
    assign return_copy        = park_copy[c] && !mix_copy[c] && (!route_copy[c] || out_ready);
    assign route_load_copy[c] = mix_copy[c] ? advance_copy[c] : return_copy;
    assign park_load_copy[c]  = mix_copy[c] && route_copy[c] && sequencer_copy[c] && !out_ready;

    always_ff @(posedge gated_clk)
      if (route_load_copy[c])
        route_call[MSB:LSB] <= mix_copy[c] ? mix_route[MSB:LSB] : park_call[MSB:LSB];

    always_ff @(posedge gated_clk)
      if (park_load_copy[c])
        park_call[MSB:LSB] <= route_call[MSB:LSB];
  end

  assign out_call = route_call;

  // PARK REGISTER
  always_ff @(posedge gated_clk)
    if (!rst_n)
      park_valid <= 1'b0;
    else if (gated_enable) begin
      if (park_load)
        park_valid <= 1'b1;
      else if (park_return)
        park_valid <= 1'b0;
    end

`ifndef SYNTHESIS
  // SPLIT HASH CHECK
  always @(posedge clk)
    if (rst_n) if (mix_valid && mix_type == MAP_HASH && hash != key_hash(mix_key, mix_map))
      $error("hash_pipeline %0d: split hash differs from key_hash", GROUP);

  // PORT HOLD CHECK
  call_t selected_copy;

  always @(posedge clk)
    if (rst_n) if (advance && winner_valid)
      selected_copy <= port_call[winner];

  always @(posedge clk)
    if (rst_n) if (select_take && (!port_valid[select_winner] || port_call[select_winner] != selected_copy))
      $error("hash_pipeline %0d: port %0d withdrew or changed a selected call", GROUP, select_winner);

  // PARK CHECK
  always @(posedge clk)
    if (rst_n) if (park_load && park_valid)
      $error("hash_pipeline %0d: sequencer call parked over a full park register", GROUP);

  // COPY CHECK
  always @(posedge clk)
    if (rst_n) if (route_load_copy != {COPIES{route_load}} || park_load_copy != {COPIES{park_load}}
        || advance_copy != {COPIES{advance}})
      $error("hash_pipeline %0d: a load enable copy differs from its original", GROUP);

  always @(posedge clk)
    if (rst_n) if (out_pair != (route_valid ? 4'b0001 << route_call.bank[2:1] : 4'b0000))
      $error("hash_pipeline %0d: pair flags differ from the route register", GROUP);

  // SELECTED FLAG CHECK
  always @(posedge clk)
    if (rst_n) for (int j = 0; j < 4; j++)
      if (selected[j] != (select_valid && select_winner == 2'(j)))
        $error("hash_pipeline %0d: selected flag of port %0d differs from the select stage", GROUP, j);

  // WAIT CHECK
  // From the first cycle in which a port offers a call to its acceptance, count
  // the calls of the other ports that are accepted, and the cycles. The cycle
  // limits apply only where the route register waited for the crossbar in none
  // of those cycles nor in the 16 before them.
  localparam int PACKET_WAIT_CALLS     = 2;
  localparam int SEQUENCER_WAIT_CALLS  = 3 * PACKET_RUN + 3;
  localparam int PACKET_WAIT_CYCLES    = 1;
  localparam int SEQUENCER_WAIT_CYCLES = 15;

  logic route_held;
  int   free_cycles;

  assign route_held = route_valid && !out_ready;

  always @(posedge clk)
    if (!rst_n)
      free_cycles <= 0;
    else if (route_held)
      free_cycles <= 0;
    else if (free_cycles < 16)
      free_cycles <= free_cycles + 1;

  for (genvar j = 0; j < 4; j++) begin : wait_check
    localparam int CALLS  = j == 0 ? PACKET_WAIT_CALLS : SEQUENCER_WAIT_CALLS;
    localparam int CYCLES = j == 0 ? PACKET_WAIT_CYCLES : SEQUENCER_WAIT_CYCLES;

    int   calls, cycles;
    logic free;
    logic others;

    assign others = |(port_grant & ~(4'b0001 << j));

    always @(posedge clk)
      if (!rst_n) begin
        calls  <= 0;
        cycles <= 0;
        free   <= 1'b0;
      end else if (!port_valid[j] || port_grant[j]) begin
        if (port_grant[j] && free && cycles > CYCLES)
          $error("hash_pipeline %0d: port %0d waited %0d cycles in a free pipeline, limit %0d", GROUP, j, cycles,
                 CYCLES);
        calls  <= 0;
        cycles <= 0;
      end else begin
        if (calls + int'(others) > CALLS)
          $error("hash_pipeline %0d: port %0d saw %0d calls of other ports accepted while it waited, limit %0d",
                 GROUP, j, calls + int'(others), CALLS);
        calls  <= calls + int'(others);
        cycles <= cycles + 1;
        free   <= (cycles == 0 ? free_cycles == 16 : free) && !route_held;
      end
  end
`endif

endmodule
