// SDR SDRAM controller with power-up, refresh and burst-8 transfers with auto-precharge.
module sdram_ctrl #(
  parameter int CAS_LATENCY      = 3,
  parameter int INIT_CYCLES      = 20000,  // 200 us at 100 MHz
  parameter int REFRESH_INTERVAL = 760,    // 7.6 us, under the 7.8 us average
  parameter int INIT_REFRESHES   = 8,
  parameter int T_RCD            = 2,
  parameter int T_RP             = 2,
  parameter int T_RFC            = 7,
  parameter int T_MRD            = 2,
  parameter int T_WR             = 2,
  parameter int T_RRD            = 2
) (
  input  logic        clk_sdram,
  input  logic        sdram_rst_n,
  output logic        init_done,

  // write bursts: burst index is the word address divided by 8
  input  logic        write_request,
  input  logic [20:0] write_burst,
  input  logic [3:0]  write_beats,     // 1 to 8, later beats are masked
  output logic        write_accept,
  output logic        write_pop,
  input  logic [31:0] write_word,

  // read bursts
  input  logic        read_request,
  input  logic [20:0] read_burst,
  output logic        read_accept,
  output logic        read_beat_valid,
  output logic [31:0] read_beat_data,

  // pins, registered again in the I/O cells
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in
);

  // Edges from a READ in the command register to its first word in
  // sdram_dq_in: the output and input registers of the top and CAS latency.
  localparam int READ_DELAY = CAS_LATENCY + 3;

  localparam int WRITE_RECOVERY = 7 + T_WR + T_RP + 1;   // WRITE to next ACT of the bank
  localparam int READ_RECOVERY  = 8 + T_RP + 1;          // READ to next ACT of the bank
  localparam int READ_TO_WRITE  = CAS_LATENCY + 9;       // one idle bus cycle between directions

  // COMMANDS {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] SD_DESELECT  = 4'b1111;
  localparam logic [3:0] SD_NOP       = 4'b0111;
  localparam logic [3:0] SD_ACTIVE    = 4'b0011;
  localparam logic [3:0] SD_READ      = 4'b0101;
  localparam logic [3:0] SD_WRITE     = 4'b0100;
  localparam logic [3:0] SD_PRECHARGE = 4'b0010;
  localparam logic [3:0] SD_REFRESH   = 4'b0001;
  localparam logic [3:0] SD_MODE      = 4'b0000;

  // burst length 8, sequential, CAS latency, burst writes
  localparam logic [12:0] MODE_WORD = {3'b000, 1'b0, 2'b00, 3'(CAS_LATENCY), 1'b0, 3'b011};

  typedef enum logic [2:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, INIT_SETTLE, RUN
  } init_state_t;

  init_state_t init_state;
  logic [15:0] init_count;
  logic [3:0]  init_refreshes;

  // SCHEDULE STATE
  logic        open_valid;         // row activated, READ or WRITE not yet given
  logic        open_write;
  logic [7:0]  open_burst;         // bank and column of the activated row
  logic [3:0]  open_beats;
  logic [1:0]  rcd_count;
  logic [1:0]  rrd_count;
  logic [3:0]  write_gap;
  logic [3:0]  read_gap;
  logic [3:0]  rfc_count;
  logic [3:0]  bank_busy [4];
  logic        banks_idle;
  logic [9:0]  refresh_count;
  logic        refresh_pending;

  // write beats
  logic [3:0]  beats_left;
  logic [3:0]  beats_valid;

  // read return
  logic [READ_DELAY-1:0] read_delay;
  logic [2:0]  read_beats_left;

  assign banks_idle = bank_busy[0] == 4'd0 && bank_busy[1] == 4'd0 &&
                      bank_busy[2] == 4'd0 && bank_busy[3] == 4'd0;

  // COMMAND CHOICE
  logic issue_column;
  logic issue_refresh;
  logic issue_write_act;
  logic issue_read_act;
  logic act_allowed;

  assign act_allowed     = init_state == RUN && !open_valid && rrd_count == 2'd0 && rfc_count == 4'd0 && !refresh_pending;
  assign issue_column    = init_state == RUN && open_valid && rcd_count == 2'd0 &&
                           (open_write ? write_gap == 4'd0 : read_gap == 4'd0);
  assign issue_refresh   = init_state == RUN && refresh_pending && !open_valid && banks_idle &&
                           rfc_count == 4'd0 && beats_left == 4'd0;
  assign issue_write_act = act_allowed && write_request && bank_busy[write_burst[1:0]] == 4'd0;
  assign issue_read_act  = act_allowed && !write_request && read_request && bank_busy[read_burst[1:0]] == 4'd0;

  assign write_accept = issue_write_act;
  assign read_accept  = issue_read_act;
  assign init_done    = init_state == RUN;

  // write data leaves the word queue from the WRITE cycle on
  logic beat_now;
  logic [3:0] beat_index;

  assign beat_now   = (issue_column && open_write) || beats_left != 4'd0;
  assign beat_index = issue_column && open_write ? 4'd0 : 4'd8 - beats_left;
  assign write_pop  = beat_now && beat_index < (issue_column && open_write ? open_beats : beats_valid);

  // COMMAND REGISTER
  // Reset deselects the device and raises DQM, so the rest of a burst that
  // was running is masked and writes nothing.
  always_ff @(posedge clk_sdram) begin
    if (!sdram_rst_n) begin
      sdram_cke    <= 1'b1;
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= SD_DESELECT;
      sdram_ba     <= '0;
      sdram_a      <= '0;
      sdram_dqm    <= 4'hF;
      sdram_dq_out <= '0;
      sdram_dq_oe  <= 1'b0;
    end else begin
      sdram_cke   <= 1'b1;
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= SD_NOP;
      sdram_dqm   <= 4'h0;
      sdram_dq_oe <= 1'b0;

      case (init_state)
        INIT_PRECHARGE:
          if (init_count == '0) begin
            {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= SD_PRECHARGE;
            sdram_a[10] <= 1'b1;
          end
        INIT_REFRESH:
          if (init_count == '0)
            {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= SD_REFRESH;
        INIT_MODE:
          if (init_count == '0) begin
            {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= SD_MODE;
            sdram_ba <= 2'b00;
            sdram_a  <= MODE_WORD;
          end
        default: ;
      endcase

      if (issue_column) begin
        {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= open_write ? SD_WRITE : SD_READ;
        sdram_ba <= open_burst[1:0];
        sdram_a  <= {2'b00, 1'b1, 1'b0, open_burst[7:2], 3'b000};   // A10 selects auto-precharge
      end else if (issue_refresh) begin
        {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= SD_REFRESH;
      end else if (issue_write_act) begin
        {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= SD_ACTIVE;
        sdram_ba <= write_burst[1:0];
        sdram_a  <= write_burst[20:8];
      end else if (issue_read_act) begin
        {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= SD_ACTIVE;
        sdram_ba <= read_burst[1:0];
        sdram_a  <= read_burst[20:8];
      end

      if (beat_now) begin
        sdram_dq_oe  <= 1'b1;
        sdram_dq_out <= write_word;
        sdram_dqm    <= write_pop ? 4'h0 : 4'hF;
      end
    end
  end

  // INIT SEQUENCE
  always_ff @(posedge clk_sdram) begin
    if (!sdram_rst_n) begin
      init_state     <= INIT_WAIT;
      init_count     <= 16'(INIT_CYCLES - 1);
      init_refreshes <= '0;
    end else begin
      if (init_count != '0)
        init_count <= init_count - 1'b1;

      case (init_state)
        INIT_WAIT:
          if (init_count == '0)
            init_state <= INIT_PRECHARGE;
        INIT_PRECHARGE:
          if (init_count == '0) begin
            init_state <= INIT_REFRESH;
            init_count <= 16'(T_RP);
          end
        INIT_REFRESH:
          if (init_count == '0) begin
            init_count     <= 16'(T_RFC);
            init_refreshes <= init_refreshes + 1'b1;
            if (init_refreshes == 4'(INIT_REFRESHES - 1))
              init_state <= INIT_MODE;
          end
        INIT_MODE:
          if (init_count == '0) begin
            init_state <= INIT_SETTLE;
            init_count <= 16'(T_MRD);
          end
        INIT_SETTLE:
          if (init_count == '0)
            init_state <= RUN;
        default: ;
      endcase
    end
  end

  // SCHEDULE
  always_ff @(posedge clk_sdram) begin
    if (!sdram_rst_n) begin
      open_valid      <= 1'b0;
      open_write      <= 1'b0;
      open_burst      <= '0;
      open_beats      <= '0;
      rcd_count       <= '0;
      rrd_count       <= '0;
      write_gap       <= '0;
      read_gap        <= '0;
      rfc_count       <= '0;
      for (int b = 0; b < 4; b++)
        bank_busy[b] <= '0;
      refresh_count   <= 10'(REFRESH_INTERVAL - 1);
      refresh_pending <= 1'b0;
      beats_left      <= '0;
      beats_valid     <= '0;
    end else begin
      if (rcd_count != '0) rcd_count <= rcd_count - 1'b1;
      if (rrd_count != '0) rrd_count <= rrd_count - 1'b1;
      if (write_gap != '0) write_gap <= write_gap - 1'b1;
      if (read_gap != '0)  read_gap  <= read_gap - 1'b1;
      if (rfc_count != '0) rfc_count <= rfc_count - 1'b1;
      for (int b = 0; b < 4; b++)
        if (bank_busy[b] != '0)
          bank_busy[b] <= bank_busy[b] - 1'b1;

      // refresh timer runs from the end of the power-up sequence
      if (init_state == RUN) begin
        if (refresh_count == '0) begin
          refresh_count   <= 10'(REFRESH_INTERVAL - 1);
          refresh_pending <= 1'b1;
        end else begin
          refresh_count <= refresh_count - 1'b1;
        end
      end

      if (issue_refresh) begin
        refresh_pending <= 1'b0;
        rfc_count       <= 4'(T_RFC - 1);
      end

      if (issue_write_act || issue_read_act) begin
        open_valid <= 1'b1;
        open_write <= issue_write_act;
        open_burst <= issue_write_act ? write_burst[7:0] : read_burst[7:0];
        open_beats <= issue_write_act ? write_beats : 4'd8;
        rcd_count  <= 2'(T_RCD - 1);
        rrd_count  <= 2'(T_RRD - 1);
      end

      if (issue_column) begin
        open_valid <= 1'b0;
        if (open_write) begin
          write_gap   <= 4'd7;
          read_gap    <= 4'd7;
          bank_busy[open_burst[1:0]] <= 4'(WRITE_RECOVERY - 1);
          beats_left  <= 4'd7;
          beats_valid <= open_beats;
        end else begin
          read_gap  <= 4'd7;
          write_gap <= 4'(READ_TO_WRITE - 1);
          bank_busy[open_burst[1:0]] <= 4'(READ_RECOVERY - 1);
        end
      end else if (beats_left != '0) begin
        beats_left <= beats_left - 1'b1;
      end
    end
  end

  // READ RETURN
  always_ff @(posedge clk_sdram) begin
    if (!sdram_rst_n) begin
      read_delay      <= '0;
      read_beats_left <= '0;
      read_beat_valid <= 1'b0;
      read_beat_data  <= '0;
    end else begin
      read_delay      <= {read_delay[READ_DELAY-2:0], issue_column && !open_write};
      read_beat_valid <= 1'b0;
      if (read_delay[READ_DELAY-1] || read_beats_left != '0) begin
        read_beat_valid <= 1'b1;
        read_beat_data  <= sdram_dq_in;
        read_beats_left <= read_delay[READ_DELAY-1] ? 3'd7 : read_beats_left - 1'b1;
      end
    end
  end

endmodule
