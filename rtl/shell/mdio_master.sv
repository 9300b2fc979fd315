// Clause 22 management master shared by the four PHYs, MDC at clk divided by 32.
module mdio_master (
  input  logic        clk,
  input  logic        rst_n,
  // command, held from start to the end of the frame
  input  logic        start,
  input  logic [1:0]  port,
  input  logic        write,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,        // last read that finished
  // pins of the four PHYs
  input  logic [3:0]  mdio_in,          // through a two-flop synchronizer
  output logic [3:0]  mdc,
  output logic [3:0]  mdio_out,
  output logic [3:0]  mdio_release      // 1 leaves the pin to its pull-up
);

  localparam int PERIODS     = 64;
  localparam int LAST_DRIVEN = 45;      // last bit a read drives, the register's LSB
  localparam int FIRST_DATA  = 48;

  logic [1:0]  selected;
  logic        reading;
  logic [5:0]  period;
  logic [4:0]  phase;                   // 0 to 15 high, 16 to 31 low
  logic [62:0] frame;                   // bits still to drive, MSB next
  logic [15:0] read_shift;
  logic [63:0] frame_word;

  assign frame_word = {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy_address, register_address,
                       write ? 2'b10 : 2'b11, write ? write_data : 16'hFFFF};

  // FRAME SEQUENCE
  // Every pin is a flop. MDC rises in phase 0 and falls in phase 16, and MDIO
  // takes its next bit with the fall, half a period ahead of the rise that
  // samples it.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy         <= 1'b0;
      selected     <= '0;
      reading      <= 1'b0;
      period       <= '0;
      phase        <= '0;
      frame        <= '0;
      mdc          <= '0;
      mdio_out     <= '1;
      mdio_release <= '1;
    end else if (!busy) begin
      if (start) begin
        busy                   <= 1'b1;
        selected               <= port;
        reading                <= !write;
        period                 <= '0;
        phase                  <= '0;
        frame                  <= frame_word[62:0];
        mdc[port]              <= 1'b1;
        mdio_out[port]         <= frame_word[63];
        mdio_release[port]     <= 1'b0;
      end
    end else begin
      phase <= phase + 5'd1;

      if (phase == 5'd15) begin
        mdc[selected] <= 1'b0;
        if (period != 6'(PERIODS - 1)) begin
          mdio_out[selected] <= frame[62];
          frame              <= frame << 1;
          if (reading && period >= 6'(LAST_DRIVEN))
            mdio_release[selected] <= 1'b1;
        end
      end

      if (phase == 5'd31) begin
        if (period == 6'(PERIODS - 1)) begin
          busy                   <= 1'b0;
          mdio_release[selected] <= 1'b1;
        end else begin
          period        <= period + 6'd1;
          mdc[selected] <= 1'b1;
        end
      end
    end

  // READ DATA
  // The PHY launches a data bit with one rising edge. The synchronizer's
  // first flop takes it at the end of phase 30, 620 ns after that edge and
  // 20 ns before the next one, and its level reaches mdio_in in phase 0.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_shift <= '0;
      read_data  <= '0;
    end else if (busy && reading) begin
      if (phase == 5'd0 && period >= 6'(FIRST_DATA))
        read_shift <= {read_shift[14:0], mdio_in[selected]};
      if (phase == 5'd31 && period == 6'(PERIODS - 1))
        read_data <= read_shift;
    end

endmodule
