// Execute decisions of a bank call and the new value of its entry or lane.
module bank_alu
  import engine_pkg::*;
(
  input  logic        hash_call,
  input  logic        array_call,    // never with hash_call
  input  logic [3:0]  op,
  input  logic        found,
  input  logic [1:0]  hit_way,
  input  logic [3:0]  valid_ways,
  input  logic [63:0] current,       // hit way (hash) or the call's lane (array)
  input  logic [63:0] operand,
  input  logic [63:0] compare,
  output logic [2:0]  status,
  output logic        value_shown,   // result value is current, else 0
  output logic        write,         // before the bank's own execute valid
  output logic        insert,
  output logic [1:0]  target_way,
  output logic        new_valid,
  output logic        take_new,      // value field loads new_value, else keeps current
  output logic [63:0] new_value
);

  // VALUE PATH
  // Both selects are decoded from op alone, so they settle one LUT level after the call table read and well
  // before current. The logic codes are then one LUT4 a bit beside the adder, and the two-way select into
  // the write-back register is the one that the sum always passed.
  logic        take_sum;
  logic [1:0]  logic_select;
  logic [63:0] sum, logic_value;

  always_comb begin
    take_sum = op == OP_FETCH_ADD;
    case (op)
      OP_AND, OP_FETCH_AND: logic_select = 2'd1;
      OP_OR, OP_FETCH_OR:   logic_select = 2'd2;
      OP_XOR, OP_FETCH_XOR: logic_select = 2'd3;
      default:              logic_select = 2'd0;
    endcase
  end

  always_comb
    case (logic_select)
      2'd1:    logic_value = current & operand;
      2'd2:    logic_value = current | operand;
      2'd3:    logic_value = current ^ operand;
      default: logic_value = operand;
    endcase

  assign sum       = current + operand;
  assign new_value = take_sum ? sum : logic_value;

  // DECISIONS
  // Each decision is made for both outcomes of the compare, and the compare selects between them last. It
  // sits behind the follower's value select, so this keeps it one LUT away from the write-back register.
  typedef struct packed {
    logic [2:0] status;
    logic       value_shown;
    logic       write;
    logic       take_new;
  } decision_t;

  function automatic decision_t decide(input logic is_hash, input logic is_array, input logic [3:0] code,
                                       input logic hit, input logic bucket_full, input logic equal);
    decide        = '0;
    decide.status = ST_BAD_CALL;

    // hash entry
    if (is_hash)
      case (code)
        OP_LOOKUP: begin
          decide.status      = hit ? ST_OK : ST_NOT_FOUND;
          decide.value_shown = hit;
        end
        OP_UPDATE, OP_INSERT:
          if (hit && code == OP_INSERT) begin
            decide.status      = ST_EXISTS;
            decide.value_shown = 1'b1;
          end else if (hit) begin
            decide.status      = ST_OK;
            decide.value_shown = 1'b1;
            decide.write       = 1'b1;
            decide.take_new    = 1'b1;
          end else if (!bucket_full) begin
            decide.status   = ST_OK;
            decide.write    = 1'b1;
            decide.take_new = 1'b1;
          end else
            decide.status = ST_BUCKET_FULL;
        OP_LPM_LOOKUP, OP_FENCE: ;
        default: begin
          // A hash call that finds nothing may still load the new value, which nothing reads without a hit
          decide.status      = hit ? ST_OK : ST_NOT_FOUND;
          decide.value_shown = hit;
          decide.write       = hit;
          case (code)
            OP_DELETE: ;
            OP_CMPXCHG:
              if (equal)
                decide.take_new = 1'b1;
              else if (hit) begin
                decide.status = ST_CMP_FAILED;
                decide.write  = 1'b0;
              end
            OP_AND, OP_OR, OP_XOR: begin
              decide.value_shown = 1'b0;
              decide.take_new    = 1'b1;
            end
            default:
              decide.take_new = 1'b1;
          endcase
        end
      endcase

    // array lane
    else if (is_array) begin
      decide.status      = ST_OK;
      decide.value_shown = 1'b1;
      case (code)
        OP_LOOKUP: ;
        OP_INSERT:
          decide.status = ST_EXISTS;
        OP_CMPXCHG:
          if (equal) begin
            decide.write    = 1'b1;
            decide.take_new = 1'b1;
          end else
            decide.status = ST_CMP_FAILED;
        OP_DELETE, OP_LPM_LOOKUP, OP_FENCE: begin
          decide.status      = ST_BAD_CALL;
          decide.value_shown = 1'b0;
        end
        OP_AND, OP_OR, OP_XOR: begin
          decide.value_shown = 1'b0;
          decide.write       = 1'b1;
          decide.take_new    = 1'b1;
        end
        default: begin
          decide.write    = 1'b1;
          decide.take_new = 1'b1;
        end
      endcase
    end
  endfunction

  // The compare is kept in 2-bit pairs. Left whole, synthesis built it about 30 LUT4 larger.
  (* keep *) logic [31:0] equal_pair;
  (* keep *) logic        compare_equal;
  logic                   full;
  logic [1:0]             free_way;
  decision_t              if_equal, if_differ;

  for (genvar i = 0; i < 32; i++) begin : g_equal_pair
    assign equal_pair[i] = current[2 * i +: 2] == compare[2 * i +: 2];
  end

  assign compare_equal = &equal_pair;
  assign full          = valid_ways == 4'hF;
  assign if_equal      = decide(hash_call, array_call, op, found, full, 1'b1);
  assign if_differ     = decide(hash_call, array_call, op, found, full, 1'b0);

  assign {status, value_shown, write, take_new} = compare_equal ? if_equal : if_differ;

  // insert and target way
  always_comb begin
    free_way = 2'd0;
    for (int i = 3; i >= 0; i--)
      if (!valid_ways[i])
        free_way = 2'(i);
  end

  assign insert     = hash_call && !found && !full && (op == OP_UPDATE || op == OP_INSERT);
  assign target_way = insert ? free_way : hit_way;
  assign new_valid  = !(hash_call && op == OP_DELETE);

endmodule
