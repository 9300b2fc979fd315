// Proof harness that holds bank_alu against alu_spec for every input.
module alu_check (
  input logic        hash_call,
  input logic        array_call,
  input logic [3:0]  op,
  input logic        found,
  input logic [1:0]  hit_way,
  input logic [3:0]  valid_ways,
  input logic [63:0] current,
  input logic [63:0] operand,
  input logic [63:0] compare
);
  // DESIGN
  logic [2:0]  status;
  logic        value_shown;
  logic        write;
  logic        insert;
  logic [1:0]  target_way;
  logic        new_valid;
  logic        take_new;
  logic [63:0] new_value;

  bank_alu alu (
    .hash_call  (hash_call),
    .array_call (array_call),
    .op         (op),
    .found      (found),
    .hit_way    (hit_way),
    .valid_ways (valid_ways),
    .current    (current),
    .operand    (operand),
    .compare    (compare),
    .status     (status),
    .value_shown(value_shown),
    .write      (write),
    .insert     (insert),
    .target_way (target_way),
    .new_valid  (new_valid),
    .take_new   (take_new),
    .new_value  (new_value)
  );

  // SPECIFICATION
  logic [2:0]  spec_status;
  logic [63:0] spec_result;
  logic        spec_write;
  logic        spec_insert;
  logic [1:0]  spec_target_way;
  logic        spec_new_valid;
  logic        spec_entry_exists;
  logic [63:0] spec_value_after;

  alu_spec spec (
    .hash_call   (hash_call),
    .array_call  (array_call),
    .op          (op),
    .found       (found),
    .hit_way     (hit_way),
    .valid_ways  (valid_ways),
    .current     (current),
    .operand     (operand),
    .compare     (compare),
    .status      (spec_status),
    .result      (spec_result),
    .write       (spec_write),
    .insert      (spec_insert),
    .target_way  (spec_target_way),
    .new_valid   (spec_new_valid),
    .entry_exists(spec_entry_exists),
    .value_after (spec_value_after)
  );

  // OBSERVED RESULTS
  logic [63:0] result;
  logic [63:0] kept;

  assign result = value_shown ? current : '0;
  assign kept   = take_new ? new_value : current;

  // PROPERTIES
  always_comb begin
    kind_exclusive: assume (!(hash_call && array_call));

    status_matches: assert (status == spec_status);
    result_matches: assert (result == spec_result);
    write_matches:  assert (write == spec_write);

    // The way fields are read by the bank on hash calls only.
    insert_matches: assert (!hash_call || insert == spec_insert);
    way_matches:    assert (!(hash_call && spec_write) || target_way == spec_target_way);
    valid_matches:  assert (!(hash_call && spec_write) || new_valid == spec_new_valid);

    // A follower reads the kept value, so only a hash call that neither finds
    // nor inserts may load new_value without writing it.
    kept_matches:   assert (!spec_entry_exists || kept == spec_value_after);
    take_new_legal: assert (!take_new || write || (hash_call && !found && !insert));
  end
endmodule
