// On-chip window of return-lane results with a match trigger and pre-trigger depth.
module trace_window import engine_pkg::*; (
  input  logic          clk_eng,
  input  logic          eng_rst_n,

  input  logic [3:0]    lane_valid,
  input  result_t [3:0] lane_result,

  // control from the register block
  input  logic          arm_write,
  input  logic          arm_value,
  input  logic [8:0]    pretrigger,
  input  logic [31:0]   match,       // layout of record word 0, bit 0 unused
  input  logic [31:0]   mask,
  input  logic [8:0]    read_row,

  output logic          armed,
  output logic          triggered,
  output logic          done,
  output logic [8:0]    trigger_row,
  output logic [8:0]    write_row,
  output logic [9:0]    fill,
  output logic [395:0]  read_data
);

  // ROW LAYOUT
  // Four 96-bit lane records and a 12-bit cycle stamp fill the 396 bits of
  // eleven 512 x 36 block RAMs.
  localparam int ROW_BITS = 4 * 96 + 12;

  // The reorder slot is left out of the record.
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [95:0] lane_record(input logic valid, input result_t result);
    lane_record = {result.value, result.digest, result.status, result.map, result.op, result.port, valid};
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // INPUT REGISTER
  logic [3:0]        lane_valid_q;
  logic [3:0][95:0]  lane_record_q;
  logic [11:0]       stamp;

  always_ff @(posedge clk_eng) begin
    if (!eng_rst_n) begin
      lane_valid_q <= '0;
      stamp        <= '0;
    end else begin
      lane_valid_q <= lane_valid;
      stamp        <= stamp + 1'b1;
    end
  end

  // TRIGGER MATCH
  logic [3:0] lane_hit;
  logic       hit;

  for (genvar l = 0; l < 4; l++) begin : lane_input
    always_ff @(posedge clk_eng)
      lane_record_q[l] <= lane_record(lane_valid[l], lane_result[l]);

    assign lane_hit[l] = lane_valid_q[l] && (((lane_record_q[l][31:0] ^ match) & mask & 32'hFFFF_FFFE) == 32'd0);
  end

  assign hit = |lane_hit;

  // CAPTURE CONTROL
  logic       row_write;
  logic [8:0] post_left;

  assign row_write = armed && |lane_valid_q;

  always_ff @(posedge clk_eng) begin
    if (!eng_rst_n) begin
      armed       <= 1'b0;
      triggered   <= 1'b0;
      done        <= 1'b0;
      trigger_row <= '0;
      write_row   <= '0;
      fill        <= '0;
      post_left   <= '0;
    end else if (arm_write) begin
      armed     <= arm_value;
      triggered <= 1'b0;
      done      <= 1'b0;
      fill      <= '0;
    end else if (row_write) begin
      write_row <= write_row + 1'b1;
      if (fill != 10'd512)
        fill <= fill + 1'b1;

      if (!triggered && hit) begin
        triggered   <= 1'b1;
        trigger_row <= write_row;
        post_left   <= 9'd511 - pretrigger;
        if (pretrigger == 9'd511) begin
          armed <= 1'b0;
          done  <= 1'b1;
        end
      end else if (triggered) begin
        post_left <= post_left - 1'b1;
        if (post_left == 9'd1) begin
          armed <= 1'b0;
          done  <= 1'b1;
        end
      end
    end
  end

  // STORAGE
  (* no_rw_check *)
  logic [ROW_BITS-1:0] rows [512];

  always_ff @(posedge clk_eng) begin
    if (row_write)
      rows[write_row] <= {stamp, lane_record_q[3], lane_record_q[2], lane_record_q[1], lane_record_q[0]};
  end

  always_ff @(posedge clk_eng) begin
    read_data <= rows[read_row];
  end

endmodule
