// March C- memory test
module hbu_bist (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        bist_start,
  input  logic        pipe_busy,
  input  logic [8:0]  slots_held,
  input  logic        batch_any_in_flight,
  output logic        bist_hold,
  output logic        bist_active,
  output logic [31:0] bist_status,
  output logic [6:0]  error_set,

  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_check,
  output logic        bist_expect,
  input  logic [8:0]  bist_mismatch
);

  // March elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       unit_clk;
  logic       unit_enable;
  logic       deciding;
  logic       refused;
  logic       accepted;
  logic       issuing;
  logic       finishing;
  logic [2:0] element;
  logic       second_op;
  logic [7:0] address;
  logic       element_down;
  logic       next_element_down;
  logic       element_two_ops;
  logic       element_first_value;
  logic       op_read;
  logic       op_value;
  logic       last_address;
  logic       done;
  logic       pass;
  logic [8:0] fail;

  // Clock the unit only around a test
  assign unit_enable = bist_start | bist_hold | bist_active | rst;

  hbu_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Decide on the start one cycle after holding the intake
  assign deciding = bist_hold & ~bist_active;
  assign refused = deciding & (pipe_busy | (slots_held != 9'd0) | batch_any_in_flight);
  assign accepted = deciding & ~refused;
  assign finishing = bist_active & ~issuing;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      bist_hold <= 1'b0;
    end else if (bist_start && !bist_hold) begin
      bist_hold <= 1'b1;
    end else if (refused || finishing) begin
      bist_hold <= 1'b0;
    end
  end

  assign error_set = {1'b0, refused, 5'b0};

  // Describe the current operation
  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign next_element_down = (element == 3'd2) | (element == 3'd3);
  assign element_two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign element_first_value = (element == 3'd2) | (element == 3'd4);
  assign op_read = element_two_ops ? ~second_op : (element == LAST_ELEMENT);
  assign op_value = element_first_value ^ second_op;
  assign last_address = element_down ? (address == 8'd0) : (address == 8'd255);

  // Step through the elements, one operation a cycle
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      issuing <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
    end else if (accepted) begin
      issuing <= 1'b1;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
    end else if (issuing) begin
      if (element_two_ops && !second_op) begin
        second_op <= 1'b1;
      end else if (!last_address) begin
        second_op <= 1'b0;
        address <= element_down ? address - 8'd1 : address + 8'd1;
      end else if (element == LAST_ELEMENT) begin
        issuing <= 1'b0;
      end else begin
        element <= element + 3'd1;
        second_op <= 1'b0;
        address <= next_element_down ? 8'd255 : 8'd0;
      end
    end
  end

  assign bist_ce = issuing;
  assign bist_we = issuing & ~op_read;
  assign bist_addr = address;
  assign bist_data = op_value;

  // Check each read in the cycle after it
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      bist_check <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      bist_check <= issuing & op_read;
      bist_expect <= op_value;
    end
  end

  // Own the macros until the last read is checked
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= accepted | issuing;
    end
  end

  // Keep the result until the next start
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      done <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
    end else if (accepted) begin
      done <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
    end else if (bist_active) begin
      done <= finishing;
      pass <= finishing & ~(|(fail | bist_mismatch));
      fail <= fail | bist_mismatch;
    end
  end

  assign bist_status = {7'b0, fail, 13'b0, pass, done, bist_active};

endmodule
