// Host-programmed call generator on one engine request port, with a host-mode pass-through.
module port_sequencer
  import engine_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk_eng,
  input  logic        eng_rst_n,
  // engine request port
  output logic        req_valid,
  input  logic        req_ready,
  output call_t       req_call,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [2:0]  rsp_status,
  input  logic [63:0] rsp_value,
  // register bus slave
  input  logic        bus_sel,
  input  logic        bus_write,
  input  logic [7:0]  bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  // host mode
  input  logic        host_call_valid,
  output logic        host_call_ready,
  input  call_t       host_call,
  output logic        host_result_valid,
  input  logic        host_result_ready,
  output logic [2:0]  host_result_status,
  output logic [63:0] host_result_value
);

  // REGISTER OFFSETS
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h04;
  localparam logic [7:0] REG_STATUS      = 8'h08;
  localparam logic [7:0] REG_SEED        = 8'h0C;
  localparam logic [7:0] REG_CALL_COUNT  = 8'h10;
  localparam logic [7:0] REG_RATE        = 8'h14;
  localparam logic [7:0] REG_KEY_SPACE   = 8'h18;
  localparam logic [7:0] REG_INDEX_BASE  = 8'h1C;
  localparam logic [7:0] REG_HOT_SHARE   = 8'h20;
  localparam logic [7:0] REG_HOT_INDEX   = 8'h24;
  localparam logic [7:0] REG_MAPS        = 8'h28;
  localparam logic [7:0] REG_OPERAND_LO  = 8'h30;
  localparam logic [7:0] REG_OPERAND_HI  = 8'h34;
  localparam logic [7:0] REG_TABLE_INDEX = 8'h40;
  localparam logic [7:0] REG_TABLE_DATA  = 8'h44;
  localparam logic [7:0] REG_SIGNATURE   = 8'h50;
  localparam logic [7:0] REG_RESULTS     = 8'h54;
  localparam logic [7:0] REG_ISSUED      = 8'h58;
  localparam logic [7:0] REG_ERRORS      = 8'h5C;

  localparam logic [31:0] SEQUENCER_ID = {24'h534551, 8'(INDEX)};

  // CONTROL BITS
  localparam int CONTROL_START = 0;
  localparam int CONTROL_STOP  = 1;
  localparam int CONTROL_HOST  = 8;

  // TABLE ENTRY FIELDS
  localparam int ENTRY_W = 9;

  localparam logic [1:0] KEY_HASHED  = 2'd0;
  localparam logic [1:0] KEY_ADDRESS = 2'd2;
  localparam logic [1:0] KEY_ZERO    = 2'd3;

  localparam logic [127:0] KEY_OFFSETS = {32'h03707344, 32'h13198A2E, 32'h85A308D3, 32'h243F6A88};

  // FUNCTIONS
  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    xorshift = y ^ (y << 5);
  endfunction

  // Statuses that a call of this op may return on some map type, one bit per status code.
  function automatic logic [5:0] allowed_statuses(input logic [3:0] op);
    case (op)
      OP_LOOKUP, OP_REPLACE, OP_DELETE,
      OP_FETCH_ADD, OP_LPM_LOOKUP: allowed_statuses = 6'b100011;
      OP_UPDATE:                   allowed_statuses = 6'b101001;
      OP_INSERT:                   allowed_statuses = 6'b101101;
      OP_CMPXCHG:                  allowed_statuses = 6'b110011;
      OP_FENCE:                    allowed_statuses = 6'b100001;
      default:                     allowed_statuses = 6'b100000;
    endcase
  endfunction

  // CLOCK GATE
  logic gated_clk, gated_enable;
  logic busy;

  clock_gate gate (
    .clk          (clk_eng),
    .enable       (bus_sel | bus_ack | busy),
    .gated_clk    (gated_clk),
    .gated_enable (gated_enable)
  );

  // COUNT CLEAR
  // The counts have no asynchronous reset, so their clear at START rides on
  // the flops' synchronous reset instead of a LUT a bit. clear_counts keeps the
  // gate open through reset so the counts are cleared before reset ends.
  logic clear_counts;

  always_ff @(posedge gated_clk or negedge eng_rst_n)
    if (!eng_rst_n)
      clear_counts <= 1'b1;
    else if (gated_enable)
      clear_counts <= 1'b0;

  // BUS ACCESS
  logic access, write_access, read_access;

  assign access       = bus_sel && !bus_ack;
  assign write_access = access && bus_write;
  assign read_access  = access && !bus_write;

  always_ff @(posedge gated_clk or negedge eng_rst_n)
    if (!eng_rst_n)
      bus_ack <= 1'b0;
    else if (gated_enable)
      bus_ack <= access;

  // SETTINGS
  logic [31:0]     seed;
  logic [31:0]     call_count;
  logic [8:0]      rate;
  logic [31:0]     index_base;
  logic [8:0]      hot_share;
  logic [31:0]     hot_index;
  logic [3:0][3:0] map_ids;
  logic [63:0]     operand;
  logic [5:0]      table_index;
  logic            host_request;     // mode asked for by the host

  logic table_access;
  assign table_access = access && bus_addr == REG_TABLE_DATA;

  always_ff @(posedge gated_clk or negedge eng_rst_n)
    if (!eng_rst_n) begin
      seed         <= '0;
      call_count   <= '0;
      rate         <= 9'd256;
      index_base   <= '0;
      hot_share    <= '0;
      hot_index    <= '0;
      map_ids      <= '0;
      operand      <= '0;
      table_index  <= '0;
      host_request <= 1'b0;
    end else if (gated_enable) begin
      if (write_access)
        case (bus_addr)
          REG_CONTROL:     host_request     <= bus_wdata[CONTROL_HOST];
          REG_SEED:        seed             <= bus_wdata;
          REG_CALL_COUNT:  call_count       <= bus_wdata;
          REG_RATE:        rate             <= bus_wdata[8:0];
          REG_INDEX_BASE:  index_base       <= bus_wdata;
          REG_HOT_SHARE:   hot_share        <= bus_wdata[8:0];
          REG_HOT_INDEX:   hot_index        <= bus_wdata;
          REG_MAPS:        map_ids          <= {bus_wdata[27:24], bus_wdata[19:16], bus_wdata[11:8], bus_wdata[3:0]};
          REG_OPERAND_LO:  operand[31:0]    <= bus_wdata;
          REG_OPERAND_HI:  operand[63:32]   <= bus_wdata;
          REG_TABLE_INDEX: table_index      <= bus_wdata[5:0];
          default: ;
        endcase

      if (table_access)
        table_index <= table_index + 6'd1;
    end

  // INDEX MASK
  // KEY_SPACE is kept as the set of index bits to clear, which empties at one
  // bit a cycle after the write. This is far cheaper than a 6-to-32 decoder,
  // and the generator waits for it, so a START right after the write is safe.
  logic [31:0] index_clear;
  logic [5:0]  mask_fill;         // bits still to open
  logic        mask_ready;

  assign mask_ready = mask_fill == 6'd0;

  always_ff @(posedge gated_clk or negedge eng_rst_n)
    if (!eng_rst_n) begin
      index_clear <= '1;
      mask_fill   <= '0;
    end else if (gated_enable) begin
      if (write_access && bus_addr == REG_KEY_SPACE) begin
        index_clear <= '1;
        mask_fill   <= bus_wdata[5] ? 6'd32 : {1'b0, bus_wdata[4:0]};
      end else if (!mask_ready) begin
        index_clear <= {index_clear[30:0], 1'b0};
        mask_fill   <= mask_fill - 6'd1;
      end
    end

  // PORT STATE
  logic       host_mode;      // mode in force
  logic       call_full;      // output register holds a call
  logic [4:0] outstanding;    // accepted calls whose result is not yet taken
  logic       running;
  logic       started;
  logic       mode_pending;
  logic       idle;
  logic       issue, respond;

  assign mode_pending = host_request != host_mode;
  assign idle         = !running && !call_full && outstanding == 5'd0;
  assign issue        = req_valid && req_ready;
  assign respond      = rsp_valid && rsp_ready;

  // A mode change waits for an empty port, so no call or result can cross between modes.
  always_ff @(posedge gated_clk or negedge eng_rst_n)
    if (!eng_rst_n)
      host_mode <= 1'b0;
    else if (gated_enable && mode_pending && idle)
      host_mode <= host_request;

  logic start, stop;
  assign start = write_access && bus_addr == REG_CONTROL && bus_wdata[CONTROL_START]
                 && !host_request && !host_mode && idle;
  assign stop  = (write_access && bus_addr == REG_CONTROL && bus_wdata[CONTROL_STOP]) || host_request;

  // GENERATOR STEPS
  // A call is built over four steps, one key word a step, while the next
  // call is drawn. The first round of a run only draws (priming).
  logic [1:0] step;
  logic       priming;
  logic       output_free;
  logic       advance;
  logic       build_first, build_last;

  assign output_free = !call_full || issue;
  assign advance     = running && !stop && mask_ready && (step != 2'd0 || output_free);
  assign build_first = advance && step == 2'd0;
  assign build_last  = advance && step == 2'd3;

  // CALL TABLE
  // One read port serves both the generator and the host's readback, so the
  // table fits a single EBR. Readback is valid only while no run is active.
  (* syn_ramstyle = "block_ram" *)
  logic [ENTRY_W-1:0] call_table [64];
  logic [ENTRY_W-1:0] entry;
  logic [31:0]        random_state;

  always_ff @(posedge gated_clk)
    if (gated_enable && table_access && bus_write)
      call_table[table_index] <= bus_wdata[ENTRY_W-1:0];

  always_ff @(posedge gated_clk)
    if (gated_enable && (!running || (advance && step == 2'd2)))
      entry <= call_table[running ? random_state[5:0] : table_index];

  // RANDOM DRAW
  // Steps 0 and 1 each advance the xorshift once. In step 1 the state holds
  // the index draw a and the generator output is the choice draw b. The next
  // index is made in step 2, when the table is also read with b.
  logic [31:0] random_next;
  logic [31:0] random_low;       // a with the bits outside the key space cleared
  logic        drawn_hot;
  logic [31:0] next_index;

  assign random_next = xorshift(random_state);

  always_ff @(posedge gated_clk or negedge eng_rst_n)
    if (!eng_rst_n)
      random_state <= '0;
    else if (gated_enable) begin
      if (start)
        random_state <= (seed == 32'd0) ? 32'd1 : seed;
      else if (advance && !step[1])
        random_state <= random_next;
    end

  // The mask is applied in logic rather than by a clear on each bit, because
  // 32 flops with 32 different resets cannot share slices and left the
  // placer unable to legalize the full image.
  always_ff @(posedge gated_clk) begin
    if (gated_enable && advance && step == 2'd1)
      random_low <= random_state & ~index_clear;

    if (gated_enable && advance && step == 2'd1)
      drawn_hot <= {1'b0, random_next[15:8]} < hot_share;

    if (gated_enable && advance && step == 2'd2)
      next_index <= drawn_hot ? hot_index : index_base ^ random_low;
  end

  // CALL FIELDS
  // The entry of the next call is in hand from step 3, when its index is
  // loaded. An address key takes the index byte-swapped here, so the key
  // path only has to pass the index through for both plain forms.
  logic [31:0] index;
  logic [31:0] operand_index;    // index for the operand, zero unless the entry asks for it
  logic [1:0]  key_form;

  always_ff @(posedge gated_clk)
    if (gated_enable && build_last) begin
      index    <= (entry[7:6] == KEY_ADDRESS) ? {next_index[7:0], next_index[15:8], next_index[23:16], next_index[31:24]}
                                               : next_index;
      key_form <= entry[7:6];
    end

  always_ff @(posedge gated_clk)
    if (gated_enable && build_last && !entry[8])
      operand_index <= '0;
    else if (gated_enable && build_last)
      operand_index <= next_index;

  // RUN CONTROL
  logic [31:0] issued;
  logic [31:0] issued_next;
  logic        last_call;

  assign issued_next = issued + 32'd1;
  assign last_call   = call_count != 32'd0 && issued_next == call_count;

  always_ff @(posedge gated_clk or negedge eng_rst_n)
    if (!eng_rst_n) begin
      step    <= '0;
      priming <= 1'b0;
      running <= 1'b0;
      started <= 1'b0;
    end else if (gated_enable) begin
      if (start) begin
        step    <= '0;
        priming <= 1'b1;
        running <= 1'b1;
        started <= 1'b1;
      end else begin
        if (advance)
          step <= step + 2'd1;

        if (build_last)
          priming <= 1'b0;

        if (stop || (build_last && !priming && last_call)) begin
          running <= 1'b0;
          step    <= '0;
        end
      end
    end

  // KEY WORD
  // The plain forms bypass every mixing step, so the path yields the index
  // itself, and a word that must be zero is cleared in the register.
  logic        bypass;
  logic        zero_word;
  logic [31:0] offset;
  logic [31:0] mix_u, mix_v, mix_w;
  logic [31:0] key_word;

  assign bypass    = key_form != KEY_HASHED;
  assign zero_word = key_form == KEY_ZERO || (bypass && step != 2'd0);
  assign offset    = bypass ? 32'd0 : KEY_OFFSETS[32*step +: 32];
  assign mix_u     = index + offset;
  assign mix_v     = mix_u ^ ((mix_u >> 13) & {32{!bypass}});
  assign mix_w     = mix_v + ((mix_v << 8) & {32{!bypass}});
  assign key_word  = mix_w ^ ((mix_w >> 11) & {32{!bypass}});

  // RATE CREDIT
  // Credit is capped at one call, so no 256 consecutive cycles ever see more
  // than RATE calls, even after the engine has held the port off.
  logic [8:0] credit;
  logic [8:0] rate_step;
  logic [9:0] credit_sum;

  assign rate_step  = rate[8] ? 9'd256 : rate;
  assign credit_sum = {1'b0, issue ? 9'd0 : credit} + {1'b0, rate_step};

  always_ff @(posedge gated_clk)
    if (clear_counts || start)
      credit <= 9'd256;
    else if (gated_enable)
      credit <= (credit_sum > 10'd256) ? 9'd256 : credit_sum[8:0];

  // OUTPUT REGISTER
  // Host calls load the whole register at once. A generated call is built in
  // place: the key shifts down a word a step and the other fields load on the
  // first step, so the 264-bit register never chooses between two full calls.
  logic         load_host;
  logic [3:0]   call_op;
  logic [3:0]   call_map;
  logic [31:0]  call_key_top;     // word that the key path writes
  logic [95:0]  call_key_low;
  logic [63:0]  call_operand;
  logic [63:0]  call_compare;

  assign req_valid       = call_full && (host_mode || credit[8]);
  assign host_call_ready = host_mode && !mode_pending && output_free;
  assign load_host       = host_call_valid && host_call_ready;

  // A stop drops a generated call that is still waiting for credit, because
  // with a low or zero rate it could otherwise hold the port for good.
  always_ff @(posedge gated_clk or negedge eng_rst_n)
    if (!eng_rst_n)
      call_full <= 1'b0;
    else if (gated_enable) begin
      if (load_host || (build_last && !priming))
        call_full <= 1'b1;
      else if (issue || (stop && !host_mode && !req_valid))
        call_full <= 1'b0;
    end

  always_ff @(posedge gated_clk)
    if (gated_enable && load_host) begin
      call_op      <= host_call.op;
      call_map     <= host_call.map;
      call_operand <= host_call.operand;
    end else if (gated_enable && build_first) begin
      call_op      <= entry[3:0];
      call_map     <= map_ids[entry[5:4]];
      call_operand <= operand ^ {32'd0, operand_index};
    end

  always_ff @(posedge gated_clk)
    if (gated_enable && load_host)
      call_key_low <= host_call.key[95:0];
    else if (gated_enable && advance)
      call_key_low <= {call_key_top, call_key_low[95:32]};

  // Generated calls carry a zero compare, and the zero and the cleared key
  // words come from the flops' synchronous reset, not from a multiplexer.
  always_ff @(posedge gated_clk)
    if (gated_enable && build_first)
      call_compare <= '0;
    else if (gated_enable && load_host)
      call_compare <= host_call.compare;

  always_ff @(posedge gated_clk)
    if (gated_enable && advance && zero_word)
      call_key_top <= '0;
    else if (gated_enable && (load_host || advance))
      call_key_top <= load_host ? host_call.key[127:96] : key_word;

  assign req_call = {call_op, call_map, call_key_top, call_key_low, call_operand, call_compare};

  // RESULT ROUTING
  assign rsp_ready          = host_mode ? host_result_ready : 1'b1;
  assign host_result_valid  = rsp_valid && host_mode;
  assign host_result_status = rsp_status;
  assign host_result_value  = rsp_value;

  always_ff @(posedge gated_clk or negedge eng_rst_n)
    if (!eng_rst_n)
      outstanding <= '0;
    else if (gated_enable) begin
      if (issue && !(respond && outstanding != 5'd0))
        outstanding <= outstanding + 5'd1;
      else if (!issue && respond && outstanding != 5'd0)
        outstanding <= outstanding - 5'd1;
    end

  // ISSUED OPS
  logic [3:0] issued_ops [16];
  logic [3:0] issue_pointer, result_pointer;
  logic [3:0] head_op;

  always_ff @(posedge gated_clk)
    if (gated_enable && issue)
      issued_ops[issue_pointer] <= call_op;

  assign head_op = issued_ops[result_pointer];

  always_ff @(posedge gated_clk or negedge eng_rst_n)
    if (!eng_rst_n) begin
      issue_pointer  <= '0;
      result_pointer <= '0;
    end else if (gated_enable) begin
      if (issue)
        issue_pointer <= issue_pointer + 4'd1;
      if (respond && outstanding != 5'd0)
        result_pointer <= result_pointer + 4'd1;
    end

  // RESULT CHECK
  logic [5:0] head_allowed;
  logic       status_allowed, value_allowed;
  logic       order_error, unexpected;
  logic       generated_result;

  assign head_allowed     = allowed_statuses(head_op);
  assign status_allowed   = rsp_status < 3'd6 && head_allowed[rsp_status];
  assign value_allowed    = rsp_value == 64'd0 || rsp_status == ST_OK || rsp_status == ST_EXISTS
                            || rsp_status == ST_CMP_FAILED;
  assign unexpected       = respond && outstanding == 5'd0;
  assign order_error      = respond && !host_mode && outstanding != 5'd0 && !(status_allowed && value_allowed);
  assign generated_result = respond && !host_mode;

  // SIGNATURE AND COUNTS
  // The signature shifts like a CRC-32 register and takes a whole result a
  // cycle, folded to 32 bits, because a 67-bit parallel CRC would cost about
  // 400 LUTs in each of the twelve sequencers.
  localparam logic [31:0] SIGNATURE_POLY  = 32'h04C11DB7;
  localparam logic [31:0] SIGNATURE_START = 32'hFFFFFFFF;

  logic [31:0] result_fold;
  logic [31:0] signature;

  assign result_fold = rsp_value[31:0] ^ rotl32(rsp_value[63:32], 8) ^ {29'd0, rsp_status};

  logic [31:0] results;
  logic [15:0] order_errors;
  logic [15:0] unexpected_results;

  always_ff @(posedge gated_clk)
    if (clear_counts || start) begin
      signature          <= SIGNATURE_START;
      results            <= '0;
      issued             <= '0;
      order_errors       <= '0;
      unexpected_results <= '0;
    end else if (gated_enable) begin
      if (generated_result) begin
        signature <= {signature[30:0], 1'b0} ^ (SIGNATURE_POLY & {32{signature[31]}}) ^ result_fold;
        results <= results + 32'd1;
      end

      if (issue && !host_mode)
        issued <= issued_next;

      if (order_error && order_errors != 16'hFFFF)
        order_errors <= order_errors + 16'd1;

      if (unexpected && unexpected_results != 16'hFFFF)
        unexpected_results <= unexpected_results + 16'd1;
    end

  // ACTIVITY
  // host_call_ready does not look at the gate, so host_call_valid must open it
  // or a call taken while the port is idle would never reach the register.
  assign busy = running || call_full || !mask_ready || outstanding != 5'd0 || mode_pending
                || rsp_valid || host_call_valid || clear_counts;

  // READ DATA
  logic [31:0] status_word;
  logic        done;

  assign done        = started && idle && !host_mode;
  assign status_word = {19'd0, outstanding, 4'd0, mode_pending, host_mode, done, running};

  // Read data is cleared in every cycle without a read, so it is zero
  // whenever bus_ack is low, as the host bridge's OR of slaves needs.
  always_ff @(posedge gated_clk)
    if (gated_enable && !read_access)
      bus_rdata <= '0;
    else if (gated_enable)
      case (bus_addr)
        REG_ID:          bus_rdata <= SEQUENCER_ID;
        REG_CONTROL:     bus_rdata <= 32'(host_request) << CONTROL_HOST;
        REG_STATUS:      bus_rdata <= status_word;
        REG_TABLE_INDEX: bus_rdata <= {26'd0, table_index};
        REG_TABLE_DATA:  bus_rdata <= {{(32-ENTRY_W){1'b0}}, entry};
        REG_SIGNATURE:   bus_rdata <= signature;
        REG_RESULTS:     bus_rdata <= results;
        REG_ISSUED:      bus_rdata <= issued;
        REG_ERRORS:      bus_rdata <= {unexpected_results, order_errors};
        default:         bus_rdata <= '0;
      endcase

endmodule
