// Cycle model of a 32-bit SDR SDRAM (4 banks x 8192 rows x 512 columns) that checks command legality and timing.
`timescale 1ns/1ps
module sdram_model #(
  parameter int MEMORY_WORDS_LOG2 = 16,    // direct-mapped store, tags catch aliasing
  parameter int POWER_UP_CYCLES   = 20000,
  parameter int REFRESH_PERIOD    = 780,   // cycles of 7.8 us
  parameter int REFRESH_DEBT      = 8,     // refreshes that may be postponed
  parameter int T_RCD = 2,
  parameter int T_RP  = 2,
  parameter int T_RAS = 5,
  parameter int T_RC  = 7,
  parameter int T_RFC = 7,
  parameter int T_MRD = 2,
  parameter int T_WR  = 2,
  parameter int T_RRD = 2,
  parameter bit VERBOSE = 1'b1
) (
  input  logic        clk,
  input  logic        ctrl_rst_n,       // controller reset, aligned with the pins
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_in,            // driven by the controller
  input  logic        dq_in_drive,
  output logic [31:0] dq_out,
  output logic        dq_out_drive,
  output int          error_count,
  output int          write_words,
  output int          read_words,
  output int          unknown_reads,
  output int          overwritten_reads,   // of the unknown reads, words a later write aliased
  output int          refresh_count,
  output logic        initialized
);

  localparam int MEMORY_WORDS = 1 << MEMORY_WORDS_LOG2;

  // STORE
  logic [31:0] memory [MEMORY_WORDS];
  logic [23:0] memory_tag [MEMORY_WORDS];
  logic        memory_written [MEMORY_WORDS];

  function automatic int unsigned word_key(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column);
    word_key = {row, bank, column};
  endfunction

  // STATE
  longint cycle;
  longint last_refresh;
  longint last_mode;
  longint last_act_any;
  longint bank_act [4];
  longint bank_ready [4];        // first cycle the bank may be activated
  logic   bank_open [4];
  logic [12:0] bank_row [4];
  int     refresh_debt;
  longint debt_clock;

  // mode register
  int     burst_length;
  int     cas_latency;
  logic   mode_set;
  int     init_refreshes;
  logic   init_precharged;

  // running burst
  logic        burst_write;
  logic        burst_read;
  int          burst_left;
  logic [1:0]  burst_bank;
  logic [12:0] burst_row;
  logic [8:0]  burst_column;

  // read return pipeline, indexed by cycles ahead. A word placed at index
  // k is on DQ after edge k + 1 from now, so the controller's input
  // register samples beat i at the READ edge plus CAS latency plus i.
  logic [31:0] return_data [16];
  logic        return_valid [16];

  // reset observation
  logic   reset_seen;
  logic   expect_precharge;

  task automatic flag(input string message);
    error_count++;
    if (VERBOSE)
      $display("%t sdram_model: %s", $time, message);
  endtask

  initial begin
    cycle = 0; last_refresh = 0; last_mode = -100; last_act_any = -100;
    for (int b = 0; b < 4; b++) begin
      bank_act[b] = -100; bank_ready[b] = 0; bank_open[b] = 1'b0; bank_row[b] = '0;
    end
    refresh_debt = 0; debt_clock = 0;
    burst_length = 1; cas_latency = 3; mode_set = 1'b0; init_refreshes = 0; init_precharged = 1'b0;
    burst_write = 1'b0; burst_read = 1'b0; burst_left = 0;
    burst_bank = '0; burst_row = '0; burst_column = '0;
    for (int i = 0; i < 16; i++) begin
      return_valid[i] = 1'b0; return_data[i] = '0;
    end
    for (int i = 0; i < MEMORY_WORDS; i++)
      memory_written[i] = 1'b0;
    error_count = 0; write_words = 0; read_words = 0; unknown_reads = 0; overwritten_reads = 0; refresh_count = 0;
    initialized = 1'b0; reset_seen = 1'b0; expect_precharge = 1'b0;
    dq_out = '0; dq_out_drive = 1'b0;
  end

  // COMMAND DECODE
  logic [3:0] command;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;
  localparam logic [3:0] CMD_STOP      = 4'b0110;

  // Pins are unknown until the controller's first clock, so an unknown
  // command counts as a NOP until the power-up wait has passed.
  assign command = cs_n === 1'b1 || (cycle <= POWER_UP_CYCLES && $isunknown({cs_n, ras_n, cas_n, we_n})) ?
                   CMD_NOP : {1'b0, ras_n, cas_n, we_n};

  always @(posedge clk) begin
    cycle = cycle + 1;

    // refresh debt grows one step each period once the device is running
    if (initialized) begin
      debt_clock = debt_clock + 1;
      if (debt_clock == REFRESH_PERIOD) begin
        debt_clock = 0;
        refresh_debt = refresh_debt + 1;
        if (refresh_debt > REFRESH_DEBT)
          flag("refresh overdue");
      end
    end

    if (!cke)
      flag("CKE low is not supported");

    // controller reset
    if (!ctrl_rst_n) begin
      reset_seen = 1'b1;
      expect_precharge = 1'b1;
      if (command != CMD_NOP)
        flag("command while the controller is in reset");
    end

    // READ RETURN
    dq_out_drive <= return_valid[0];
    dq_out       <= return_valid[0] ? return_data[0] : 32'h0;
    for (int i = 0; i < 15; i++) begin
      return_valid[i] = return_valid[i + 1];
      return_data[i]  = return_data[i + 1];
    end
    return_valid[15] = 1'b0;

    if (dq_out_drive && dq_in_drive)
      flag("both sides drive DQ");

    // BURST DATA
    if (burst_write && burst_left > 0) begin
      for (int lane = 0; lane < 4; lane++)
        if (!dqm[lane]) begin
          if (!ctrl_rst_n)
            flag("write beat after the controller reset");
          if (!dq_in_drive)
            flag("write beat from an undriven bus");
        end
      if (dqm != 4'hF && dq_in_drive) begin
        int unsigned key;
        int unsigned index;
        key   = word_key(burst_bank, burst_row, burst_column);
        index = key % MEMORY_WORDS;
        for (int lane = 0; lane < 4; lane++)
          if (!dqm[lane])
            memory[index][8*lane +: 8] = dq_in[8*lane +: 8];
        memory_tag[index] = 24'(key >> MEMORY_WORDS_LOG2);
        memory_written[index] = 1'b1;
        write_words++;
      end
      burst_column = {burst_column[8:3], burst_column[2:0] + 3'd1};
      burst_left--;
      if (burst_left == 0)
        burst_write = 1'b0;
    end else if (burst_read && burst_left > 0) begin
      burst_left--;
      if (burst_left == 0)
        burst_read = 1'b0;
    end

    // COMMANDS
    if (command != CMD_NOP && ctrl_rst_n && expect_precharge && reset_seen) begin
      if (!(command == CMD_PRECHARGE && a[10]))
        flag("first command after the controller reset is not PRECHARGE ALL");
      expect_precharge = 1'b0;
    end

    if (command != CMD_NOP && cycle <= POWER_UP_CYCLES)
      flag("command during the power-up wait");

    case (command)
      CMD_NOP: ;

      CMD_ACTIVE: begin
        if (!initialized)
          flag("ACTIVE before initialization");
        if (bank_open[ba])
          flag($sformatf("ACTIVE to open bank %0d", ba));
        if (cycle < bank_ready[ba])
          flag($sformatf("ACTIVE to bank %0d before precharge completes", ba));
        if (cycle - bank_act[ba] < T_RC)
          flag("tRC");
        if (cycle - last_act_any < T_RRD)
          flag("tRRD");
        if (cycle - last_refresh < T_RFC)
          flag("tRFC before ACTIVE");
        if (cycle - last_mode < T_MRD)
          flag("tMRD before ACTIVE");
        bank_open[ba] = 1'b1;
        bank_row[ba]  = a;
        bank_act[ba]  = cycle;
        last_act_any  = cycle;
      end

      CMD_READ, CMD_WRITE: begin
        if (!initialized)
          flag("READ or WRITE before initialization");
        if (!bank_open[ba])
          flag($sformatf("column command to closed bank %0d", ba));
        if (cycle - bank_act[ba] < T_RCD)
          flag("tRCD");
        if ((burst_write || burst_read) && burst_left > 0)
          flag("burst interrupted");
        burst_write  = command == CMD_WRITE;
        burst_read   = command == CMD_READ;
        burst_left   = burst_length;
        burst_bank   = ba;
        burst_row    = bank_row[ba];
        burst_column = a[8:0];
        if (burst_read) begin
          for (int i = 0; i < burst_length; i++) begin
            int unsigned key;
            int unsigned index;
            logic [8:0] column;
            column = {a[8:3], a[2:0] + 3'(i)};
            key    = word_key(ba, bank_row[ba], column);
            index  = key % MEMORY_WORDS;
            return_valid[cas_latency - 2 + i] = 1'b1;
            if (memory_written[index] && memory_tag[index] == 24'(key >> MEMORY_WORDS_LOG2))
              return_data[cas_latency - 2 + i] = memory[index];
            else begin
              return_data[cas_latency - 2 + i] = 32'hBAD0_0000 | 32'(index);
              unknown_reads++;
              if (memory_written[index])
                overwritten_reads++;
            end
            read_words++;
          end
        end
        if (a[10]) begin
          longint precharge_start;
          precharge_start = burst_read ? cycle + burst_length : cycle + burst_length - 1 + T_WR;
          if (precharge_start - bank_act[ba] < T_RAS)
            flag("tRAS with auto-precharge");
          bank_open[ba]  = 1'b0;
          bank_ready[ba] = precharge_start + T_RP;
        end
        // the write beat of this cycle
        if (burst_write) begin
          for (int lane = 0; lane < 4; lane++)
            if (!dqm[lane] && !ctrl_rst_n)
              flag("write beat after the controller reset");
          if (dqm != 4'hF) begin
            int unsigned key;
            int unsigned index;
            if (!dq_in_drive)
              flag("write beat from an undriven bus");
            key   = word_key(burst_bank, burst_row, burst_column);
            index = key % MEMORY_WORDS;
            for (int lane = 0; lane < 4; lane++)
              if (!dqm[lane])
                memory[index][8*lane +: 8] = dq_in[8*lane +: 8];
            memory_tag[index] = 24'(key >> MEMORY_WORDS_LOG2);
            memory_written[index] = 1'b1;
            write_words++;
          end
          burst_column = {burst_column[8:3], burst_column[2:0] + 3'd1};
          burst_left--;
          if (burst_left == 0)
            burst_write = 1'b0;
        end
      end

      CMD_PRECHARGE: begin
        for (int b = 0; b < 4; b++)
          if (a[10] || ba == 2'(b)) begin
            if (bank_open[b] && cycle - bank_act[b] < T_RAS)
              flag("tRAS before PRECHARGE");
            if (bank_open[b])
              bank_ready[b] = cycle + T_RP;
            bank_open[b] = 1'b0;
          end
        if (a[10])
          init_precharged = 1'b1;
      end

      CMD_REFRESH: begin
        for (int b = 0; b < 4; b++)
          if (bank_open[b] || cycle < bank_ready[b])
            flag("REFRESH with a bank not idle");
        if (cycle - last_refresh < T_RFC)
          flag("tRFC between refreshes");
        if (!init_precharged && !initialized)
          flag("REFRESH before the first PRECHARGE ALL");
        last_refresh = cycle;
        refresh_count++;
        if (refresh_debt > -REFRESH_DEBT)
          refresh_debt = refresh_debt - 1;
        if (!initialized)
          init_refreshes++;
      end

      CMD_MODE: begin
        for (int b = 0; b < 4; b++)
          if (bank_open[b] || cycle < bank_ready[b])
            flag("MODE with a bank not idle");
        if (cycle - last_refresh < T_RFC)
          flag("tRFC before MODE");
        if (ba != 2'b00 || a[12:10] != 3'b000)
          flag("reserved mode bits set");
        if (a[3])
          flag("interleaved bursts are not supported");
        if (a[9])
          flag("single-location writes are not supported");
        case (a[2:0])
          3'b000: burst_length = 1;
          3'b001: burst_length = 2;
          3'b010: burst_length = 4;
          3'b011: burst_length = 8;
          default: flag("unsupported burst length");
        endcase
        if (a[6:4] == 3'd2 || a[6:4] == 3'd3)
          cas_latency = int'(a[6:4]);
        else
          flag("unsupported CAS latency");
        last_mode = cycle;
        if (!initialized) begin
          if (!init_precharged || init_refreshes < 2)
            flag("MODE before PRECHARGE ALL and two refreshes");
          initialized = 1'b1;
          debt_clock  = 0;
        end
        mode_set = 1'b1;
      end

      default:
        flag($sformatf("unsupported command %b", command));
    endcase
  end

endmodule
