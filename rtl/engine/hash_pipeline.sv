// Key hash pipeline serving the four request ports of one port group.
module hash_pipeline
  import engine_pkg::*;
#(
  parameter int GROUP = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        port_valid,     // local port j is engine port 4*j + GROUP
  input  call_t [3:0]       port_call,
  input  logic [3:0][3:0]   port_slot,
  output logic [3:0]        port_grant,
  input  logic [15:0][31:0] descriptors,
  output logic              out_valid,
  input  logic              out_ready,
  output bank_call_t        out_call
);

  localparam int CALL_W = $bits(call_t);

  // CLOCK GATE
  logic select_valid, mix_valid, route_valid, spare_valid;
  logic gated_clk, gated_enable;

  clock_gate gate (
    .clk          (clk),
    .enable       ((|port_valid) | select_valid | mix_valid | route_valid | out_valid | spare_valid),
    .gated_clk    (gated_clk),
    .gated_enable (gated_enable)
  );

  // Every stage moves together. The output register has a spare entry behind it,
  // so the stages stop only once a blocked output has also filled the spare.
  logic advance;
  assign advance = !spare_valid;

  // PORT ARBITRATION
  logic [1:0] last_sequencer;   // local index 1 to 3
  logic [1:0] winner;
  logic       winner_valid;

  function automatic logic [1:0] next_sequencer(input logic [1:0] index);
    next_sequencer = (index == 2'd3) ? 2'd1 : index + 2'd1;
  endfunction

  logic packet_valid;

  assign packet_valid = port_valid[0];

  always_comb begin
    logic [1:0] candidate;
    winner       = 2'd0;
    winner_valid = packet_valid;
    candidate    = next_sequencer(last_sequencer);
    for (int step = 0; step < 3; step++) begin
      if (!winner_valid && port_valid[candidate]) begin
        winner       = candidate;
        winner_valid = 1'b1;
      end
      candidate = next_sequencer(candidate);
    end
  end

  always_comb begin
    port_grant = '0;
    if (advance && winner_valid)
      port_grant[winner] = 1'b1;
  end

  logic [CALL_W-1:0] winner_call;
  logic [3:0]        winner_slot;

  always_comb begin
    winner_call = '0;
    winner_slot = '0;
    for (int j = 0; j < 4; j++) begin
      winner_call = winner_call | (port_call[j] & {CALL_W{winner == 2'(j)}});
      winner_slot = winner_slot | (port_slot[j] & {4{winner == 2'(j)}});
    end
  end

  // SELECT REGISTER
  call_t      select_call;
  logic [3:0] select_port;
  logic [3:0] select_slot;

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      select_valid   <= 1'b0;
      last_sequencer <= 2'd3;
    end else if (gated_enable && advance) begin
      select_valid <= winner_valid;
      if (winner_valid && winner != 2'd0)
        last_sequencer <= winner;
    end

  always_ff @(posedge gated_clk)
    if (gated_enable && advance) begin
      select_call <= winner_call;
      select_port <= {winner, 2'(GROUP)};
      select_slot <= winner_slot;
    end

  // KEY MASK AND FIRST HASH HALF
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  select_descriptor;   // reserved bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   select_type;
  logic [3:0]   select_key_length, select_size;
  logic [9:0]   select_base;
  logic [127:0] masked_key;
  logic [31:0]  k0, k1, k2, k3, mix_a, mix_b, mix_c;

  assign select_descriptor = descriptors[select_call.map];
  assign select_type       = select_descriptor[DESC_TYPE_LSB +: 2];
  assign select_key_length = select_descriptor[DESC_KEYLEN_LSB +: 4];
  assign select_size       = select_descriptor[DESC_SIZE_LSB +: 4];
  assign select_base       = select_descriptor[DESC_BASE_LSB +: 10];
  assign masked_key = key_mask(select_call.key, select_key_length);
  assign {k3, k2, k1, k0} = masked_key;
  assign mix_a = k0 ^ rotl32(k1, 8) ^ rotl32(k2, 16) ^ rotl32(k3, 24);
  assign mix_b = k1 ^ k3 ^ 32'h9E3779B9;
  assign mix_c = mix_a + rotl32(mix_b, 5) + {28'd0, select_call.map};

  logic [1:0]   mix_type;
  logic [3:0]   mix_size;
  logic [9:0]   mix_base;
  logic [31:0]  mix_sum;
  logic [3:0]   mix_op, mix_map, mix_port, mix_slot;
  logic [127:0] mix_key;
  logic [63:0]  mix_operand, mix_compare;

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n)
      mix_valid <= 1'b0;
    else if (gated_enable && advance)
      mix_valid <= select_valid;

  always_ff @(posedge gated_clk)
    if (gated_enable && advance) begin
      mix_type    <= select_type;
      mix_size    <= select_size;
      mix_base    <= select_base;
      mix_sum     <= mix_c;
      mix_op      <= select_call.op;
      mix_map     <= select_call.map;
      mix_port    <= select_port;
      mix_slot    <= select_slot;
      mix_key     <= (select_type == MAP_HASH) ? masked_key : select_call.key;
      mix_operand <= select_call.operand;
      mix_compare <= select_call.compare;
    end

  // SECOND HASH HALF AND ROUTE
  logic [31:0] hash_d, hash_e, hash;
  logic [31:0] index;
  logic [3:0]  hash_size, array_size;
  logic [7:0]  bucket;
  logic        in_range, op_ok;
  logic [2:0]  bank;
  logic [9:0]  region_base, region_offset;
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

  assign op_ok = is_hash  ? mix_op <= OP_CMPXCHG
               : is_array ? mix_op <= OP_CMPXCHG && mix_op != OP_DELETE && in_range
               : is_trie  ? mix_op == OP_LPM_LOOKUP || mix_op == OP_FENCE
               : 1'b0;

  assign bank          = is_hash ? hash[2:0] : is_array ? index[2:0] : {mix_size[0], 2'b00};
  assign region_base   = is_hash ? {mix_base[9:2], 2'b00} : is_array ? mix_base : {mix_base[9:5], 5'd0};
  assign region_offset = is_hash ? {bucket, 2'b00} : is_array ? index[13:4] : 10'd0;
  assign lane          = is_array && index[3];
  assign digest        = is_hash ? hash[31:16] : mix_key[15:0];

  bank_call_t route_call;
  logic [9:0] route_base, route_offset;

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n)
      route_valid <= 1'b0;
    else if (gated_enable && advance)
      route_valid <= mix_valid;

  // Bad calls go to bank 0 at word 0 and carry their digest unchanged.
  always_ff @(posedge gated_clk)
    if (gated_enable && advance) begin
      route_call.port     <= mix_port;
      route_call.slot     <= mix_slot;
      route_call.op       <= mix_op;
      route_call.map      <= mix_map;
      route_call.map_type <= mix_type;
      route_call.bad      <= !op_ok;
      route_call.key      <= mix_key;
      route_call.operand  <= mix_operand;
      route_call.compare  <= mix_compare;
      route_call.bank     <= op_ok ? bank : 3'd0;
      route_call.word     <= op_ok ? region_base : 10'd0;
      route_call.lane     <= op_ok && lane;
      route_call.digest   <= digest;
      route_offset        <= op_ok ? region_offset : 10'd0;
    end

  // OUTPUT REGISTER AND SPARE
  bank_call_t arriving, spare_call;
  logic       take;

  assign route_base = route_call.word;

  always_comb begin
    arriving      = route_call;
    arriving.word = route_base + route_offset;
  end

  assign take = out_valid && out_ready;

  always_ff @(posedge gated_clk or negedge rst_n)
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      out_call    <= '0;
    end else if (gated_enable) begin
      if (spare_valid) begin
        if (take) begin
          out_call    <= spare_call;
          spare_valid <= 1'b0;
        end
      end else if (take || !out_valid) begin
        out_valid <= route_valid;
        if (route_valid)
          out_call <= arriving;
      end else if (route_valid) begin
        spare_valid <= 1'b1;
      end
    end

  always_ff @(posedge gated_clk)
    if (gated_enable && !spare_valid && out_valid && !take && route_valid)
      spare_call <= arriving;

`ifndef SYNTHESIS
  // SPLIT HASH CHECK
  always @(posedge clk)
    if (mix_valid && mix_type == MAP_HASH && hash != key_hash(mix_key, mix_map))
      $error("hash_pipeline %0d: split hash differs from key_hash", GROUP);
`endif

endmodule
