// Execute results of one call, as the operation, status and atomic code tables give them.
module alu_spec (
  input  logic        hash_call,
  input  logic        array_call,
  input  logic [3:0]  op,
  input  logic        found,
  input  logic [1:0]  hit_way,
  input  logic [3:0]  valid_ways,
  input  logic [63:0] current,
  input  logic [63:0] operand,
  input  logic [63:0] compare,
  output logic [2:0]  status,
  output logic [63:0] result,       // value returned with the status
  output logic        write,
  output logic        insert,
  output logic [1:0]  target_way,   // hash write only
  output logic        new_valid,    // hash write only
  output logic        entry_exists, // before or after the call
  output logic [63:0] value_after   // entry or lane, where it exists
);
  // CODES
  // Taken from the specification's tables rather than from engine_pkg, so that
  // a wrong constant in the package is caught too.
  localparam logic [3:0] OP_LOOKUP     = 4'd0;
  localparam logic [3:0] OP_UPDATE     = 4'd1;
  localparam logic [3:0] OP_INSERT     = 4'd2;
  localparam logic [3:0] OP_REPLACE    = 4'd3;
  localparam logic [3:0] OP_DELETE     = 4'd4;
  localparam logic [3:0] OP_FETCH_ADD  = 4'd5;
  localparam logic [3:0] OP_CMPXCHG    = 4'd6;
  localparam logic [3:0] OP_LPM_LOOKUP = 4'd7;
  localparam logic [3:0] OP_FENCE      = 4'd8;
  localparam logic [3:0] OP_AND        = 4'd9;
  localparam logic [3:0] OP_OR         = 4'd10;
  localparam logic [3:0] OP_XOR        = 4'd11;
  localparam logic [3:0] OP_FETCH_AND  = 4'd12;
  localparam logic [3:0] OP_FETCH_OR   = 4'd13;
  localparam logic [3:0] OP_FETCH_XOR  = 4'd14;
  localparam logic [3:0] OP_EXCHANGE   = 4'd15;

  localparam logic [2:0] ST_OK          = 3'd0;
  localparam logic [2:0] ST_NOT_FOUND   = 3'd1;
  localparam logic [2:0] ST_EXISTS      = 3'd2;
  localparam logic [2:0] ST_BUCKET_FULL = 3'd3;
  localparam logic [2:0] ST_CMP_FAILED  = 3'd4;
  localparam logic [2:0] ST_BAD_CALL    = 3'd5;

  // ENTRY BEFORE THE CALL
  logic       bad_call;
  logic       present;
  logic       free;
  logic [1:0] lowest_free;

  // LPM and none maps reach the ALU as neither kind.
  assign bad_call = !(hash_call || array_call) || op == OP_LPM_LOOKUP || op == OP_FENCE
                    || (array_call && op == OP_DELETE);
  assign present  = array_call || (hash_call && found);
  assign free     = !(&valid_ways);

  always_comb begin
    lowest_free = 2'd0;
    for (int way = 3; way >= 0; way--)
      if (!valid_ways[way])
        lowest_free = 2'(way);
  end

  // OPERATION TABLE
  always_comb begin
    status      = ST_BAD_CALL;
    result      = '0;
    write       = 1'b0;
    insert      = 1'b0;
    target_way  = hit_way;
    new_valid   = 1'b1;
    value_after = current;

    if (bad_call) begin
      // status and result as set above
    end else if (!present) begin
      if (op == OP_UPDATE || op == OP_INSERT) begin
        if (free) begin
          status      = ST_OK;
          write       = 1'b1;
          insert      = 1'b1;
          target_way  = lowest_free;
          value_after = operand;
        end else begin
          status = ST_BUCKET_FULL;
        end
      end else begin
        status = ST_NOT_FOUND;
      end
    end else begin
      status = ST_OK;
      result = current;
      case (op)
        OP_LOOKUP: ;
        OP_UPDATE, OP_REPLACE: begin
          write       = 1'b1;
          value_after = operand;
        end
        OP_INSERT:
          status = ST_EXISTS;
        OP_DELETE: begin
          write     = 1'b1;
          new_valid = 1'b0;
        end
        OP_FETCH_ADD: begin
          write       = 1'b1;
          value_after = current + operand;
        end
        OP_CMPXCHG:
          if (current == compare) begin
            write       = 1'b1;
            value_after = operand;
          end else begin
            status = ST_CMP_FAILED;
          end
        OP_AND, OP_FETCH_AND: begin
          write       = 1'b1;
          value_after = current & operand;
        end
        OP_OR, OP_FETCH_OR: begin
          write       = 1'b1;
          value_after = current | operand;
        end
        OP_XOR, OP_FETCH_XOR: begin
          write       = 1'b1;
          value_after = current ^ operand;
        end
        OP_EXCHANGE: begin
          write       = 1'b1;
          value_after = operand;
        end
        default: ;
      endcase
      if (op == OP_AND || op == OP_OR || op == OP_XOR)
        result = '0;
    end

    entry_exists = present || insert;
  end
endmodule
