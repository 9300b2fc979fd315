// Shared sizes, call codes and word formats of the map engine.
package engine_pkg;

  // SIZES
  localparam int NUM_PORTS       = 16;
  localparam int NUM_GROUPS      = 4;    // hash pipelines and return lanes
  localparam int PORTS_PER_GROUP = 4;
  localparam int NUM_BANKS       = 8;
  localparam int BANK_WORDS      = 1024;
  localparam int WORD_W          = 216;
  localparam int KEY_W           = 128;
  localparam int VALUE_W         = 64;
  localparam int NUM_MAPS        = 16;
  localparam int ROB_SLOTS       = 16;   // reorder slots per port
  localparam int BANK_SLOTS      = 8;    // call table entries per bank
  localparam int BANK_OUT_DEPTH  = 16;   // bank output queue
  localparam int CLEAR_CYCLES    = 512;  // both SRAM ports after reset

  // CALL CODES
  localparam logic [3:0] OP_LOOKUP     = 4'd0;
  localparam logic [3:0] OP_UPDATE     = 4'd1;   // any
  localparam logic [3:0] OP_INSERT     = 4'd2;   // no-exist
  localparam logic [3:0] OP_REPLACE    = 4'd3;   // exist
  localparam logic [3:0] OP_DELETE     = 4'd4;
  localparam logic [3:0] OP_FETCH_ADD  = 4'd5;
  localparam logic [3:0] OP_CMPXCHG    = 4'd6;
  localparam logic [3:0] OP_LPM_LOOKUP = 4'd7;
  localparam logic [3:0] OP_FENCE      = 4'd8;
  // logic codes, their fetch forms and exchange, on hash and array maps
  localparam logic [3:0] OP_AND        = 4'd9;
  localparam logic [3:0] OP_OR         = 4'd10;
  localparam logic [3:0] OP_XOR        = 4'd11;
  localparam logic [3:0] OP_FETCH_AND  = 4'd12;
  localparam logic [3:0] OP_FETCH_OR   = 4'd13;
  localparam logic [3:0] OP_FETCH_XOR  = 4'd14;
  localparam logic [3:0] OP_EXCHANGE   = 4'd15;

  // STATUS CODES
  localparam logic [2:0] ST_OK          = 3'd0;
  localparam logic [2:0] ST_NOT_FOUND   = 3'd1;
  localparam logic [2:0] ST_EXISTS      = 3'd2;
  localparam logic [2:0] ST_BUCKET_FULL = 3'd3;
  localparam logic [2:0] ST_CMP_FAILED  = 3'd4;
  localparam logic [2:0] ST_BAD_CALL    = 3'd5;

  // MAP TYPES
  localparam logic [1:0] MAP_NONE  = 2'd0;
  localparam logic [1:0] MAP_HASH  = 2'd1;
  localparam logic [1:0] MAP_ARRAY = 2'd2;
  localparam logic [1:0] MAP_LPM   = 2'd3;

  // DESCRIPTOR FIELDS
  localparam int DESC_TYPE_LSB   = 0;    // [1:0]
  localparam int DESC_KEYLEN_LSB = 4;    // [7:4] key bytes minus one
  localparam int DESC_SIZE_LSB   = 8;    // [11:8]
  localparam int DESC_BASE_LSB   = 16;   // [25:16]

  // BANK WORD FIELDS
  localparam int WORD_VALUE_LSB = 0;     // [63:0] hash value, array lane 0
  localparam int WORD_VALID_BIT = 64;
  localparam int WORD_MAP_LSB   = 65;    // [68:65]
  localparam int WORD_KEY_LSB   = 72;    // [199:72] hash key
  localparam int WORD_LANE1_LSB = 72;    // [135:72] array lane 1

  // LPM ENTRY FIELDS
  localparam int LPM_CHILD_BIT  = 15;
  localparam int LPM_NODE_W     = 5;
  localparam int LPM_ROUTE_W    = 15;
  localparam int LPM_NODE_WORDS = 32;
  localparam int LPM_LEVELS     = 4;

  // CALL AT A REQUEST PORT
  typedef struct packed {
    logic [3:0]   op;
    logic [3:0]   map;
    logic [127:0] key;
    logic [63:0]  operand;
    logic [63:0]  compare;
  } call_t;

  // CALL FROM HASH PIPELINE TO BANK
  typedef struct packed {
    logic [3:0]   port;
    logic [3:0]   slot;      // reorder slot of the port
    logic [3:0]   op;
    logic [3:0]   map;
    logic [1:0]   map_type;
    logic         bad;       // answer BAD_CALL, touch nothing
    logic [127:0] key;       // bytes past the key length are zero
    logic [63:0]  operand;
    logic [63:0]  compare;
    logic [2:0]   bank;
    logic [9:0]   word;      // hash: bucket base, array: element word, lpm: root base
    logic         lane;      // array lane
    logic [15:0]  digest;
  } bank_call_t;

  // RESULT FROM BANK TO REORDER BUFFER
  typedef struct packed {
    logic [3:0]  port;
    logic [3:0]  slot;
    logic [2:0]  status;
    logic [63:0] value;
    logic [3:0]  op;
    logic [3:0]  map;
    logic [15:0] digest;
  } result_t;

  // ACCEPT AND COMMIT EVENTS OF A BANK
  typedef struct packed {
    logic [3:0] port;
    logic [3:0] slot;
    logic [3:0] op;
    logic [7:0] bucket;      // word[9:2]
    logic       forwarded;   // commit took its word from the forwarding path
  } bank_event_t;

  function automatic logic [31:0] rotl32(input logic [31:0] x, input int n);
    rotl32 = (x << n) | (x >> (32 - n));
  endfunction

  // Key hash. The reference model implements the same steps.
  function automatic logic [31:0] key_hash(input logic [127:0] key, input logic [3:0] map);
    logic [31:0] k0, k1, k2, k3, a, b, c, d, e;
    k0 = key[31:0];
    k1 = key[63:32];
    k2 = key[95:64];
    k3 = key[127:96];
    a = k0 ^ rotl32(k1, 8) ^ rotl32(k2, 16) ^ rotl32(k3, 24);
    b = k1 ^ k3 ^ 32'h9E3779B9;
    c = a + rotl32(b, 5) + {28'd0, map};
    d = c ^ (c >> 15);
    e = d + (d << 7);
    key_hash = e ^ (e >> 13);
  endfunction

  function automatic logic [127:0] key_mask(input logic [127:0] key, input logic [3:0] length_minus_one);
    for (int i = 0; i < 16; i++)
      key_mask[8*i +: 8] = (i <= int'(length_minus_one)) ? key[8*i +: 8] : 8'd0;
  endfunction

endpackage
