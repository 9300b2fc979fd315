// Host-programmed call generator on one engine request port, with an optional host-mode pass-through.
module port_sequencer
  import engine_pkg::*;
#(
  parameter int INDEX      = 0,
  parameter bit HOST_CALLS = 1'b1    // host mode built in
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
      OP_UPDATE:  allowed_statuses = 6'b101001;
      OP_INSERT:  allowed_statuses = 6'b101101;
      OP_CMPXCHG: allowed_statuses = 6'b110011;
      OP_FENCE:   allowed_statuses = 6'b100001;
      default:    allowed_statuses = 6'b100011;
    endcase
  endfunction

  function automatic logic [31:0] select_word(input logic selected, input logic [31:0] value);
    select_word = selected ? value : 32'd0;
  endfunction

  // The short counts step through gates instead of a carry chain. nextpnr
  // adds two carry cells at the ends of every chain, which costs more than a
  // short count saves.
  function automatic logic [8:0] count_up(input logic [8:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 9; i++) begin
      count_up[i] = value[i] ^ carry;
      carry       = carry & value[i];
    end
  endfunction

  // CLOCK GATE
  logic gated_clk, gated_enable;
  logic busy;

  clock_gate gate (
    .clk          (clk_eng),
    .enable       (bus_sel | bus_ack | busy | !eng_rst_n),
    .gated_clk    (gated_clk),
    .gated_enable (gated_enable)
  );

  // COUNT CLEAR
  // The counts have no asynchronous reset, so their clear at START rides on
  // the flops' synchronous reset instead of a LUT a bit. clear_counts keeps the
  // gate open through reset so the counts are cleared before reset ends.
  logic clear_counts;

  always_ff @(posedge gated_clk)
    if (!eng_rst_n)
      clear_counts <= 1'b1;
    else if (gated_enable)
      clear_counts <= 1'b0;

  // BUS ACCESS
  logic access, write_access;

  assign access       = bus_sel && !bus_ack;
  assign write_access = access && bus_write;

  always_ff @(posedge gated_clk)
    if (!eng_rst_n)
      bus_ack <= 1'b0;
    else if (gated_enable)
      bus_ack <= access;

  // SETTINGS
  // The wide settings live in the settings store below, so only the fields
  // read outside the generator's fixed read slots are kept in flops.
  logic [31:0]     call_count;
  logic            rate_full;        // RATE of 256 or more
  logic [7:0]      rate_part;
  logic [8:0]      hot_share;
  logic [3:0][3:0] map_ids;
  logic [5:0]      table_index;
  logic            host_request;     // mode asked for by the host

  logic table_access;
  assign table_access = access && bus_addr == REG_TABLE_DATA;

  always_ff @(posedge gated_clk)
    if (!eng_rst_n) begin
      call_count   <= '0;
      rate_full    <= 1'b1;
      hot_share    <= '0;
      map_ids      <= '0;
      table_index  <= '0;
      host_request <= 1'b0;
    end else if (gated_enable) begin
      if (write_access)
        case (bus_addr)
          REG_CONTROL:     host_request <= HOST_CALLS && bus_wdata[CONTROL_HOST];
          REG_CALL_COUNT:  call_count   <= bus_wdata;
          REG_RATE:        rate_full    <= bus_wdata[8];
          REG_HOT_SHARE:   hot_share    <= bus_wdata[8:0];
          REG_MAPS:        map_ids      <= {bus_wdata[27:24], bus_wdata[19:16], bus_wdata[11:8], bus_wdata[3:0]};
          REG_TABLE_INDEX: table_index  <= bus_wdata[5:0];
          default: ;
        endcase

      if (table_access)
        table_index <= 6'(count_up({3'd0, table_index}));
    end

  // A RATE of 256 or more clears the low bits, so the credit adds the
  // register as it stands. The clear rides on the flops' synchronous reset.
  always_ff @(posedge gated_clk)
    if (clear_counts || (gated_enable && write_access && bus_addr == REG_RATE && bus_wdata[8]))
      rate_part <= '0;
    else if (gated_enable && write_access && bus_addr == REG_RATE)
      rate_part <= bus_wdata[7:0];

  // INDEX MASK
  // KEY_SPACE is kept as the set of index bits to clear, which empties at one
  // bit a cycle after the write. This is far cheaper than a 6-to-32 decoder,
  // and the generator waits for it, so a START right after the write is safe.
  logic [31:0] index_clear;
  logic [5:0]  mask_fill;         // bits still to open
  logic        mask_ready;
  logic        key_space_write;

  assign mask_ready      = mask_fill == 6'd0;
  assign key_space_write = write_access && bus_addr == REG_KEY_SPACE;

  always_ff @(posedge gated_clk)
    if (!eng_rst_n)
      mask_fill <= '0;
    else if (gated_enable && key_space_write)
      mask_fill <= bus_wdata[5] ? 6'd32 : {1'b0, bus_wdata[4:0]};
    else if (gated_enable && !mask_ready)
      mask_fill <= mask_fill - 6'd1;

  // The mask closes through the flops' synchronous set, at a write and while
  // clear_counts is high, so the shift needs no LUT a bit. An asynchronous
  // reset would take the one set/reset input of each flop.
  always_ff @(posedge gated_clk)
    if (clear_counts || (gated_enable && key_space_write))
      index_clear <= '1;
    else if (gated_enable && !mask_ready)
      index_clear <= {index_clear[30:0], 1'b0};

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
  always_ff @(posedge gated_clk)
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
  // call is drawn. A run begins with a seeding cycle, counted as step 3,
  // and a first round that only draws (priming). In host mode the same
  // count selects the host key word.
  logic [1:0] step;
  logic       seeding;
  logic       priming;
  logic       output_free;
  logic       advance;
  logic       build_first, build_last;
  logic       host_word;

  assign output_free = !call_full || issue;
  assign advance     = running && !stop && mask_ready && (step != 2'd0 || output_free);
  assign build_first = advance && step == 2'd0;
  assign build_last  = advance && step == 2'd3;

  // SETTINGS STORE
  // The call table and the wide settings share one block RAM with a single
  // read port. While a run is active every step owns the read slot below,
  // and the data arrives one step later:
  //   step 0: OPERAND_HI, step 1: HOT_INDEX or INDEX_BASE,
  //   step 2: table slot of the next call, step 3: OPERAND_LO.
  // While no run is active the port reads the table for the host, or SEED
  // for a START.
  localparam logic [6:0] WORD_SEED       = 7'(REG_SEED >> 2);
  localparam logic [6:0] WORD_INDEX_BASE = 7'(REG_INDEX_BASE >> 2);
  localparam logic [6:0] WORD_HOT_INDEX  = 7'(REG_HOT_INDEX >> 2);
  localparam logic [6:0] WORD_OPERAND_LO = 7'(REG_OPERAND_LO >> 2);
  localparam logic [6:0] WORD_OPERAND_HI = 7'(REG_OPERAND_HI >> 2);

  (* syn_ramstyle = "block_ram", no_rw_check *)
  logic [31:0] store [128];
  logic [31:0] store_data;
  logic [6:0]  write_word, read_word;
  logic        store_write;

  // Offsets below 0x40 map to words 0 to 15, and table slots to words 64 to
  // 127. Settings that are not read from the store are written there too.
  assign store_write = write_access && (bus_addr[7:6] == 2'b00 || bus_addr == REG_TABLE_DATA);
  assign write_word  = bus_addr[6] ? {1'b1, table_index} : {3'b000, bus_addr[5:2]};

  always_ff @(posedge gated_clk)
    if (gated_enable && store_write)
      store[write_word] <= bus_wdata;

  logic [31:0] random_state;
  logic [31:0] random_next;
  logic [5:0]  table_slot;
  logic        hot;

  always_comb
    if (!running)
      read_word = table_access ? {1'b1, table_index} : WORD_SEED;
    else
      case (step)
        2'd0:    read_word = WORD_OPERAND_HI;
        2'd1:    read_word = hot ? WORD_HOT_INDEX : WORD_INDEX_BASE;
        2'd2:    read_word = {1'b1, table_slot};
        default: read_word = WORD_OPERAND_LO;
      endcase

  always_ff @(posedge gated_clk)
    if (gated_enable && (!running || advance))
      store_data <= store[read_word];

  // RANDOM DRAW
  // Steps 0 and 2 each advance the xorshift. In steps 1 and 2 the state
  // holds the index draw a and the generator output is the choice draw b,
  // which picks the hot test and the table slot.
  assign random_next = xorshift(random_state);
  assign table_slot  = random_next[5:0];
  assign hot         = {1'b0, random_next[15:8]} < hot_share;

  always_ff @(posedge gated_clk)
    if (gated_enable && advance && seeding)
      random_state <= store_data | {31'd0, store_data == 32'd0};
    else if (gated_enable && advance && !step[0])
      random_state <= random_next;

  // CALL FIELDS
  // next_index is made in step 2. In step 3 it is copied to index, byte-swapped
  // for an address key, and then cleared unless the entry asks for the index in
  // the operand, so it serves as the operand index in the next step 0.
  logic [31:0] next_index;
  logic [31:0] index;
  logic [3:0]  entry_op;
  logic [1:0]  entry_map;
  logic [1:0]  key_form;

  always_ff @(posedge gated_clk)
    if (gated_enable && build_last && !store_data[8])
      next_index <= '0;
    else if (gated_enable && advance && step == 2'd2)
      next_index <= store_data ^ (random_state & ~index_clear & {32{!hot}});

  always_ff @(posedge gated_clk)
    if (gated_enable && build_last) begin
      index     <= (store_data[7:6] == KEY_ADDRESS) ? {next_index[7:0], next_index[15:8], next_index[23:16], next_index[31:24]}
                                                    : next_index;
      key_form  <= store_data[7:6];
      entry_map <= store_data[5:4];
      entry_op  <= store_data[3:0];
    end

  // RUN CONTROL
  logic [31:0] issued;
  logic [31:0] issued_next;
  logic        last_call;

  assign issued_next = issued + 32'd1;
  assign last_call   = call_count != 32'd0 && issued_next == call_count;

  always_ff @(posedge gated_clk)
    if (!eng_rst_n) begin
      step    <= '0;
      seeding <= 1'b0;
      priming <= 1'b0;
      running <= 1'b0;
      started <= 1'b0;
    end else if (gated_enable) begin
      if (start) begin
        step    <= 2'd3;
        seeding <= 1'b1;
        priming <= 1'b1;
        running <= 1'b1;
        started <= 1'b1;
      end else begin
        if (advance || host_word) begin
          step    <= step + 2'd1;
          seeding <= 1'b0;
        end

        if (build_last && !seeding)
          priming <= 1'b0;

        if (stop || (build_last && !priming && last_call))
          running <= 1'b0;

        // In host mode stop is high, so this also drops a host call that was
        // withdrawn part way through its key.
        if ((stop && !host_word) || (build_last && !priming && last_call))
          step <= '0;
      end
    end

  // KEY WORD
  // The plain forms take the index at the output of the path, and a word
  // that must be zero is cleared in the register.
  logic        bypass;
  logic        zero_word;
  logic [31:0] offset;
  logic [31:0] mix_u, mix_v, mix_w;
  logic [31:0] key_word;

  assign bypass    = key_form != KEY_HASHED;
  assign zero_word = key_form == KEY_ZERO || (bypass && step != 2'd0);
  assign offset    = KEY_OFFSETS[32*step +: 32];
  assign mix_u     = index + offset;
  assign mix_v     = mix_u ^ (mix_u >> 13);
  assign mix_w     = mix_v + (mix_v << 8);
  assign key_word  = bypass ? index : mix_w ^ (mix_w >> 11);

  // RATE CREDIT
  // A full flag (one call, 256) and the fraction below it. The credit stops
  // only while it holds a whole call and no call is built, so a call held off
  // at the port goes on earning credit for the next one. While a call waits,
  // a step that would carry it past 511 is skipped, which keeps it below a
  // second whole call.
  logic       credit_full;
  logic [7:0] credit_part;
  logic [8:0] credit_sum;
  logic       credit_wait;          // whole call held, no issue
  logic       credit_update;

  assign credit_sum    = {1'b0, credit_part} + {rate_full, rate_part};
  assign credit_wait   = credit_full && !issue;
  assign credit_update = gated_enable && (!credit_full || call_full) && !(credit_wait && credit_sum[8]);

  always_ff @(posedge gated_clk)
    if (clear_counts || start)
      credit_full <= 1'b1;
    else if (credit_update)
      credit_full <= credit_sum[8] || credit_wait;

  always_ff @(posedge gated_clk)
    if (clear_counts || start)
      credit_part <= '0;
    else if (credit_update)
      credit_part <= credit_sum[7:0];

  // OUTPUT REGISTER
  // Both kinds of call are built in place. The key enters a word a cycle at
  // the top and the words below shift down, so only the top word chooses
  // between a host word and the key path. A host call takes four cycles,
  // one key word each, and is accepted with its last word, when the other
  // fields load in parallel.
  logic         load_host;
  logic [3:0]   call_op;
  logic [3:0]   call_map;
  logic [31:0]  call_key_top;     // word that the key path writes
  logic [95:0]  call_key_low;
  logic [31:0]  call_operand_low, call_operand_high;
  logic [63:0]  call_compare;
  logic [3:0][31:0] host_key_words;
  logic [31:0]      host_key_word;

  // The request slice holds one issued call beyond the engine's 16, so the
  // port itself stops at 16 outstanding to keep the issued-op table exact.
  assign req_valid       = call_full && (host_mode || credit_full) && outstanding != 5'd16;
  assign host_word       = host_mode && !mode_pending && host_call_valid && output_free;
  assign host_call_ready = host_mode && !mode_pending && output_free && step == 2'd3;
  assign load_host       = host_call_valid && host_call_ready;

  // A stop drops a generated call that is still waiting for credit, because
  // with a low or zero rate it could otherwise hold the port for good.
  always_ff @(posedge gated_clk)
    if (!eng_rst_n)
      call_full <= 1'b0;
    else if (gated_enable) begin
      if (load_host || (build_last && !priming))
        call_full <= 1'b1;
      else if (issue || (stop && !host_mode && !credit_full))
        call_full <= 1'b0;
    end

  always_ff @(posedge gated_clk)
    if (gated_enable && load_host) begin
      call_op          <= host_call.op;
      call_map         <= host_call.map;
      call_operand_low <= host_call.operand[31:0];
    end else if (gated_enable && build_first) begin
      call_op          <= entry_op;
      call_map         <= map_ids[entry_map];
      call_operand_low <= store_data ^ next_index;
    end

  always_ff @(posedge gated_clk)
    if (gated_enable && load_host)
      call_operand_high <= host_call.operand[63:32];
    else if (gated_enable && advance && step == 2'd1)
      call_operand_high <= store_data;

  always_ff @(posedge gated_clk)
    if (gated_enable && (advance || host_word))
      call_key_low <= {call_key_top, call_key_low[95:32]};

  // Generated calls carry a zero compare, and the zero and the cleared key
  // words come from the flops' synchronous reset, not from a multiplexer.
  always_ff @(posedge gated_clk)
    if (gated_enable && build_first)
      call_compare <= '0;
    else if (gated_enable && load_host)
      call_compare <= host_call.compare;

  assign host_key_words = host_call.key;
  assign host_key_word  = host_key_words[step];

  always_ff @(posedge gated_clk)
    if (gated_enable && advance && zero_word)
      call_key_top <= '0;
    else if (gated_enable && (advance || host_word))
      call_key_top <= host_mode ? host_key_word : key_word;

  assign req_call = {call_op, call_map, call_key_top, call_key_low, call_operand_high, call_operand_low, call_compare};

  // RESULT ROUTING
  assign rsp_ready          = host_mode ? host_result_ready : 1'b1;
  assign host_result_valid  = rsp_valid && host_mode;
  assign host_result_status = rsp_status;
  assign host_result_value  = rsp_value;

  // ISSUED OPS
  logic [3:0] issued_ops [16];
  logic [4:0] issue_pointer, result_pointer;
  logic [3:0] head_op;

  always_ff @(posedge gated_clk)
    if (gated_enable && issue)
      issued_ops[issue_pointer[3:0]] <= call_op;

  // The pointers carry a fifth bit, so their difference counts all 16.
  assign head_op     = issued_ops[result_pointer[3:0]];
  assign outstanding = issue_pointer - result_pointer;

  always_ff @(posedge gated_clk)
    if (!eng_rst_n) begin
      issue_pointer  <= '0;
      result_pointer <= '0;
    end else if (gated_enable) begin
      if (issue)
        issue_pointer <= 5'(count_up({4'd0, issue_pointer}));
      if (respond && outstanding != 5'd0)
        result_pointer <= 5'(count_up({4'd0, result_pointer}));
    end

  // RESULT CHECK
  logic [5:0] head_allowed;
  logic       status_allowed;
  logic       order_error, unexpected;
  logic       generated_result;

  assign head_allowed     = allowed_statuses(head_op);
  assign status_allowed   = rsp_status < 3'd6 && head_allowed[rsp_status];
  assign unexpected       = respond && outstanding == 5'd0;
  assign order_error      = respond && !host_mode && outstanding != 5'd0 && !status_allowed;
  assign generated_result = respond && !host_mode;

  // SIGNATURE AND COUNTS
  // The signature shifts like a CRC-32 register and takes a whole result a
  // cycle through a fold to 32 bits, because a 67-bit parallel CRC would cost
  // about 400 LUTs in each of the twelve sequencers. Every result bit enters
  // the fold at its own set of one or two bits, so no error of one or two bits
  // in a result cancels. The nibble parities land on bits that carry no
  // polynomial tap, where the XOR still fits in one LUT.
  localparam logic [31:0] SIGNATURE_POLY  = 32'h04C11DB7;
  localparam logic [31:0] SIGNATURE_START = 32'hFFFFFFFF;
  localparam logic [39:0] NIBBLE_PARITY_BITS = {5'd3, 5'd28, 5'd24, 5'd21, 5'd17, 5'd13, 5'd9, 5'd6};

  function automatic logic [31:0] fold_result(input logic [63:0] value, input logic [2:0] status);
    fold_result = value[31:0] ^ value[63:32] ^ {status, 29'd0} ^ {11'd0, status, 18'd0};
    for (int j = 0; j < 8; j++)
      fold_result[NIBBLE_PARITY_BITS[5*j +: 5]] = fold_result[NIBBLE_PARITY_BITS[5*j +: 5]] ^ (^value[32 + 4*j +: 4]);
  endfunction

  logic [31:0] result_fold;
  logic [31:0] signature;

  assign result_fold = fold_result(rsp_value, rsp_status);

  // Each error count saturates on its own incrementer's carry.
  logic [7:0] order_errors;
  logic [7:0] unexpected_results;
  logic [8:0] order_errors_next, unexpected_next;

  assign order_errors_next = count_up({1'b0, order_errors});
  assign unexpected_next   = count_up({1'b0, unexpected_results});

  always_ff @(posedge gated_clk)
    if (clear_counts || start) begin
      signature          <= SIGNATURE_START;
      issued             <= '0;
      order_errors       <= '0;
      unexpected_results <= '0;
    end else if (gated_enable) begin
      if (generated_result)
        signature <= {signature[30:0], 1'b0} ^ (SIGNATURE_POLY & {32{signature[31]}}) ^ result_fold;

      if (issue && !host_mode)
        issued <= issued_next;

      if (order_error && !order_errors_next[8])
        order_errors <= order_errors_next[7:0];

      if (unexpected && !unexpected_next[8])
        unexpected_results <= unexpected_next[7:0];
    end

  // RESULTS is derived from ISSUED instead of counted, and both are read
  // through the one subtractor. A mode change waits for an empty port, so in
  // host mode no generated call is outstanding.
  logic [31:0] issued_read;
  logic        results_read;

  assign results_read = bus_addr == REG_RESULTS && !host_mode;
  assign issued_read  = issued - {27'd0, outstanding & {5{results_read}}};

  // ACTIVITY
  // host_call_ready does not look at the gate, so host_call_valid must open it
  // or a call taken while the port is idle would never reach the register.
  // A host call withdrawn part way through its key leaves the step count
  // behind, and the gate stays open until the count is back at 0.
  assign busy = running || call_full || !mask_ready || outstanding != 5'd0 || mode_pending
                || (host_mode && step != 2'd0) || rsp_valid || (HOST_CALLS && host_call_valid) || clear_counts;

  // READ DATA
  // Read data is formed from the registers in the acknowledge cycle, with
  // bus_addr still held, and is zero in every other cycle, as the host
  // bridge's OR of slaves needs. It is an and-or of one-hot selects, which
  // folds the acknowledge into the selects instead of a gate a bit.
  logic [31:0] status_word;
  logic [31:0] entry_word;
  logic        done;
  logic        read_ack;

  assign done        = started && idle && !host_mode;
  assign status_word = {19'd0, outstanding, 4'd0, mode_pending, host_mode, done, running};
  assign entry_word  = {{(32-ENTRY_W){1'b0}}, store_data[ENTRY_W-1:0]};
  assign read_ack    = bus_ack && !bus_write;

  assign bus_rdata = select_word(read_ack && bus_addr == REG_ID, SEQUENCER_ID)
                   | select_word(read_ack && bus_addr == REG_CONTROL, 32'(host_request) << CONTROL_HOST)
                   | select_word(read_ack && bus_addr == REG_STATUS, status_word)
                   | select_word(read_ack && bus_addr == REG_TABLE_INDEX, {26'd0, table_index})
                   | select_word(read_ack && bus_addr == REG_TABLE_DATA, entry_word)
                   | select_word(read_ack && bus_addr == REG_SIGNATURE, signature)
                   | select_word(read_ack && (bus_addr == REG_RESULTS || bus_addr == REG_ISSUED), issued_read)
                   | select_word(read_ack && bus_addr == REG_ERRORS,
                                 {8'd0, unexpected_results, 8'd0, order_errors});

endmodule
