// LPM trie walker that runs up to two walks on its bank's port B.
module lpm_walker
  import engine_pkg::*;
(
  input  logic         clk,             // ungated clk_eng
  input  logic         rst_n,

  // walker queue
  input  logic         push,
  input  logic [2:0]   push_slot,
  input  logic         push_fence,
  output logic [2:0]   head_slot,
  input  logic         head_clear,      // no older call of the head's port holds a slot
  input  logic [4:0]   head_base,       // root word bits 9:5

  // lookup address, read from the call table
  output logic [2:0]   key_slot,
  input  logic [31:0]  key_address,

  // node reads
  output logic         read_valid,
  output logic [9:0]   read_addr,
  output logic         read_forwarded,  // read taken from the write below, keep the macro idle
  output logic         read_claim,      // port B may be used this cycle, from registers only
  input  logic         write_valid,
  input  logic [9:0]   write_addr,
  input  logic [127:0] write_lanes,     // lane 1 and lane 0 of the word being written
  input  logic [127:0] read_lanes,

  // results
  output logic         result_valid,
  output logic [2:0]   result_slot,
  output logic [2:0]   result_status,
  output logic [14:0]  result_route,
  input  logic         result_grant,
  output logic         result_stalled,  // a result was refused in the last cycle

  // event strobes
  output logic         walk_strobe,     // a walk started in the last cycle
  output logic         node_read_strobe // a node read was issued in the last cycle
);

  localparam logic [1:0] WALK_IDLE = 2'd0;
  localparam logic [1:0] WALK_READ = 2'd1;
  localparam logic [1:0] WALK_WAIT = 2'd2;
  localparam logic [1:0] WALK_DONE = 2'd3;

  // CLOCK GATE
  logic walk_clk, walk_enable, busy;

  clock_gate gate (
    .clk          (clk),
    .enable       (busy || push || !rst_n),
    .gated_clk    (walk_clk),
    .gated_enable (walk_enable)
  );

  // WALKER QUEUE
  // Entries sit in LUT-RAM, which has no reset, so the head is read only while the queue holds a call
  logic [3:0] queue_entry [BANK_SLOTS];   // fence flag and slot
  logic [2:0] queue_head, queue_tail;
  logic [3:0] queue_count;
  logic       head_valid, head_fence, pop;

  assign head_valid              = queue_count != 4'd0;
  assign {head_fence, head_slot} = queue_entry[queue_head];

  always_ff @(posedge walk_clk)
    if (walk_enable && push)
      queue_entry[queue_tail] <= {push_fence, push_slot};

  always_ff @(posedge walk_clk)
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else if (walk_enable) begin
      if (push)
        queue_tail <= queue_tail + 3'd1;
      if (pop)
        queue_head <= queue_head + 3'd1;
      queue_count <= queue_count + {3'd0, push} - {3'd0, pop};
    end

  // WALK STATE
  logic [1:0][1:0]  walk_state;
  logic [1:0][2:0]  walk_slot;
  logic [1:0][4:0]  walk_base;       // base bits 9:5
  logic [1:0][1:0]  walk_level;
  logic [1:0][4:0]  walk_node;
  logic [1:0][2:0]  walk_status;
  logic [1:0][14:0] walk_route;

  // READ SCHEDULE
  // The address octet and node of a read are taken from the reading walk, else from the head, so the start
  // rule reaches only the read enable and not the call table or the address.
  logic [1:0] idle, reading;
  logic       start, start_engine, fence_done, read_engine, read_walk;
  logic [1:0] read_level;
  logic [7:0] read_octet;

  mux4 #(.WIDTH(8)) octet_select (.data_in(key_address), .select(read_level), .data_out(read_octet));

  assign idle[0]      = walk_state[0] == WALK_IDLE;
  assign idle[1]      = walk_state[1] == WALK_IDLE;
  assign reading[0]   = walk_state[0] == WALK_READ;
  assign reading[1]   = walk_state[1] == WALK_READ && !reading[0];
  assign read_engine  = reading[1];
  assign start_engine = !idle[0];
  assign start        = head_valid && !head_fence && head_clear && reading == 2'b00 && idle != 2'b00;
  assign fence_done   = head_valid && head_fence && head_clear && idle == 2'b11;

  assign read_walk      = reading != 2'b00;
  assign read_valid     = read_walk || start;
  assign read_claim     = read_walk || (head_valid && !head_fence && idle != 2'b00);
  assign key_slot       = read_walk ? walk_slot[read_engine] : head_slot;
  assign read_level     = read_walk ? walk_level[read_engine] : 2'd0;
  assign read_addr      = {read_walk ? walk_base[read_engine] + walk_node[read_engine] : head_base, read_octet[7:3]};
  assign read_forwarded = read_valid && write_valid && write_addr == read_addr;

  // ENTRY DECODE
  // At most one walk waits for data in a cycle, because reads are issued one a cycle, so the position and
  // forwarded entry of the word in flight are kept once for both walks.
  logic [2:0]  wait_position;        // lane and entry of the word being read
  logic        wait_forwarded;
  logic [15:0] wait_forward_entry;
  logic        decoding, decode_engine, decode_child, decode_done;
  logic [15:0] entry, read_entry, forward_entry;
  logic [2:0]  decode_status;
  logic [14:0] decode_route;

  // Entry e of a word sits in bits 16e + 15:16e of {lane 1, lane 0}
  mux8 #(.WIDTH(16)) read_entry_select (.data_in(read_lanes), .select(wait_position), .data_out(read_entry));
  mux8 #(.WIDTH(16)) forward_entry_select (.data_in(write_lanes), .select(read_octet[2:0]),
                                           .data_out(forward_entry));

  assign decode_engine = walk_state[1] == WALK_WAIT;
  assign decoding      = walk_state[0] == WALK_WAIT || decode_engine;
  assign entry         = wait_forwarded ? wait_forward_entry : read_entry;
  assign decode_child  = entry[LPM_CHILD_BIT];
  assign decode_done   = decoding && (!decode_child || walk_level[decode_engine] == 2'd3);
  assign decode_route  = decode_child ? 15'd0 : entry[14:0];
  assign decode_status = decode_route == 15'd0 ? ST_NOT_FOUND : ST_OK;

  // RESULT SELECT
  // A held result goes first, then a walk that ends now, then a fence
  logic present_held, present_decode, present_fence, held_engine;

  assign held_engine    = walk_state[0] != WALK_DONE;
  assign present_held   = walk_state[0] == WALK_DONE || walk_state[1] == WALK_DONE;
  assign present_decode = !present_held && decode_done;
  assign present_fence  = !present_held && !decode_done && fence_done;

  assign result_valid  = present_held || present_decode || present_fence;
  // The slot does not wait for the read data, a fence never meets a decoding walk
  assign result_slot   = present_held ? walk_slot[held_engine] : decoding ? walk_slot[decode_engine] : head_slot;
  assign result_status = present_held ? walk_status[held_engine] : present_decode ? decode_status : ST_OK;
  assign result_route  = present_held ? walk_route[held_engine] : present_decode ? decode_route : 15'd0;

  assign pop  = start || (present_fence && result_grant);
  assign busy = head_valid || idle != 2'b11 || result_stalled;

  // WALK ENGINES
  always_ff @(posedge walk_clk)
    if (!rst_n) begin
      walk_state         <= '0;
      walk_slot          <= '0;
      walk_base          <= '0;
      walk_level         <= '0;
      walk_node          <= '0;
      walk_status        <= '0;
      wait_position      <= '0;
      wait_forwarded     <= 1'b0;
      wait_forward_entry <= '0;
      walk_route         <= '0;
      result_stalled     <= 1'b0;
    end else if (walk_enable) begin
      result_stalled <= result_valid && !result_grant;

      if (read_valid) begin
        wait_position      <= read_octet[2:0];
        wait_forwarded     <= read_forwarded;
        wait_forward_entry <= forward_entry;
      end

      for (int e = 0; e < 2; e++) begin
        // issue
        if (reading[e] || (start && start_engine == e[0]))
          walk_state[e] <= WALK_WAIT;
        if (start && start_engine == e[0]) begin
          walk_slot[e]    <= head_slot;
          walk_base[e]    <= head_base;
          walk_level[e]   <= 2'd0;
          walk_node[e]    <= 5'd0;
        end

        // decode
        if (walk_state[e] == WALK_WAIT) begin
          if (!decode_done) begin
            walk_state[e] <= WALK_READ;
            walk_node[e]  <= entry[LPM_NODE_W-1:0];
            walk_level[e] <= walk_level[e] + 2'd1;
          end else if (present_decode && result_grant) begin
            walk_state[e] <= WALK_IDLE;
          end else begin
            walk_state[e]  <= WALK_DONE;
            walk_status[e] <= decode_status;
            walk_route[e]  <= decode_route;
          end
        end

        // held result
        if (walk_state[e] == WALK_DONE && present_held && held_engine == e[0] && result_grant)
          walk_state[e] <= WALK_IDLE;
      end
    end

  // EVENT STROBES
  // On the ungated clock, so each strobe falls again while the gate is off
  always_ff @(posedge clk)
    if (!rst_n) begin
      walk_strobe      <= 1'b0;
      node_read_strobe <= 1'b0;
    end else begin
      walk_strobe      <= start;
      node_read_strobe <= read_valid;
    end

endmodule
