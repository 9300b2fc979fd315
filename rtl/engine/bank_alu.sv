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
  logic       full, compare_equal;
  logic [1:0] free_way;

  always_comb begin
    full          = valid_ways == 4'hF;
    compare_equal = current == compare;
    free_way      = 2'd0;
    for (int i = 3; i >= 0; i--)
      if (!valid_ways[i])
        free_way = 2'(i);

    status      = ST_BAD_CALL;
    value_shown = 1'b0;
    write       = 1'b0;
    insert      = 1'b0;
    take_new    = 1'b0;
    new_valid   = 1'b1;

    // hash entry
    if (hash_call)
      case (op)
        OP_LOOKUP: begin
          status      = found ? ST_OK : ST_NOT_FOUND;
          value_shown = found;
        end
        OP_UPDATE, OP_INSERT:
          if (found && op == OP_INSERT) begin
            status      = ST_EXISTS;
            value_shown = 1'b1;
          end else if (found) begin
            status      = ST_OK;
            value_shown = 1'b1;
            write       = 1'b1;
            take_new    = 1'b1;
          end else if (!full) begin
            status   = ST_OK;
            insert   = 1'b1;
            take_new = 1'b1;
          end else
            status = ST_BUCKET_FULL;
        OP_LPM_LOOKUP, OP_FENCE: ;
        default: begin
          // A hash call that finds nothing may still load the new value, which nothing reads without a hit
          status      = found ? ST_OK : ST_NOT_FOUND;
          value_shown = found;
          write       = found;
          case (op)
            OP_DELETE:
              new_valid = 1'b0;
            OP_CMPXCHG:
              if (compare_equal)
                take_new = 1'b1;
              else if (found) begin
                status = ST_CMP_FAILED;
                write  = 1'b0;
              end
            OP_AND, OP_OR, OP_XOR: begin
              value_shown = 1'b0;
              take_new    = 1'b1;
            end
            default:
              take_new = 1'b1;
          endcase
        end
      endcase

    // array lane
    else if (array_call) begin
      status      = ST_OK;
      value_shown = 1'b1;
      case (op)
        OP_LOOKUP: ;
        OP_INSERT:
          status = ST_EXISTS;
        OP_CMPXCHG:
          if (compare_equal) begin
            write    = 1'b1;
            take_new = 1'b1;
          end else
            status = ST_CMP_FAILED;
        OP_DELETE, OP_LPM_LOOKUP, OP_FENCE: begin
          status      = ST_BAD_CALL;
          value_shown = 1'b0;
        end
        OP_AND, OP_OR, OP_XOR: begin
          value_shown = 1'b0;
          write       = 1'b1;
          take_new    = 1'b1;
        end
        default: begin
          write    = 1'b1;
          take_new = 1'b1;
        end
      endcase
    end

    target_way = insert ? free_way : hit_way;
    write      = write || insert;
  end

endmodule
