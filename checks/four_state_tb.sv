// Four-state check bench
`timescale 1ns/1ps

module four_state_tb;

  localparam int CHECK_CYCLES = 32;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         intake_valid = 1'b0;
  logic [671:0] intake_data = '0;
  logic         resume_ready = 1'b0;
  logic         dispatch_credit = 1'b0;
  logic         verdict_valid = 1'b0;
  logic [103:0] verdict_data = '0;
  logic         tex_in_valid = 1'b0;
  logic [511:0] tex_in_data = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;

  wire          intake_ready;
  wire          resume_valid;
  wire  [589:0] resume_data;
  wire          dispatch_valid;
  wire  [143:0] dispatch_data;
  wire          verdict_ready;
  wire          tex_out_valid;
  wire  [511:0] tex_out_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [16:0]  scan_out;

  int unsigned  unknown_count [6];
  string        names [6] = '{"intake_ready", "resume_valid", "dispatch_valid", "verdict_ready", "tex_out_valid", "reg_ack"};
  logic         values [6];
  bit           hold_reset_off;
  int unsigned  failures;

  sutlej_hbu dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .intake_valid    (intake_valid),
    .intake_ready    (intake_ready),
    .intake_data     (intake_data),
    .resume_valid    (resume_valid),
    .resume_ready    (resume_ready),
    .resume_data     (resume_data),
    .dispatch_valid  (dispatch_valid),
    .dispatch_data   (dispatch_data),
    .dispatch_credit (dispatch_credit),
    .verdict_valid   (verdict_valid),
    .verdict_ready   (verdict_ready),
    .verdict_data    (verdict_data),
    .tex_in_valid    (tex_in_valid),
    .tex_in_data     (tex_in_data),
    .tex_out_valid   (tex_out_valid),
    .tex_out_data    (tex_out_data),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Run the core clock at 800 MHz and the register port clock at 100 MHz
  always #0.625 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // Sample the control outputs
  task automatic sample();
    values = '{intake_ready, resume_valid, dispatch_valid, verdict_ready, tex_out_valid, reg_ack};
    for (int i = 0; i < 6; i++) begin
      if ($isunknown(values[i])) begin
        unknown_count[i]++;
      end
    end
  endtask

  initial begin
    hold_reset_off = $test$plusargs("no_reset");

    // Assert both resets with every input known
    if (hold_reset_off) begin
      $display("four_state: resets held off, so this run must fail");
    end else begin
      $display("four_state: resets asserted");
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
    end
    repeat (8) @(posedge reg_clk);

    // Release the resets away from either clock edge
    #0.3;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("four_state: resets released at %0.3f ns", $realtime);

    // Wait out the reset synchronizers on both clocks
    repeat (4) @(posedge reg_clk);

    // Check the outputs on every core cycle
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      sample();
    end
    $display("four_state: checked %0d core cycles from %0.3f ns", CHECK_CYCLES, $realtime - CHECK_CYCLES * 1.25);

    // Report each output
    failures = 0;
    for (int i = 0; i < 6; i++) begin
      if (unknown_count[i] == 0) begin
        $display("four_state: %-14s known, last %b", names[i], values[i]);
      end else begin
        $display("four_state: %-14s UNKNOWN in %0d of %0d cycles, last %b", names[i], unknown_count[i], CHECK_CYCLES, values[i]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("four_state: PASS");
    end else begin
      $display("four_state: FAIL, %0d control outputs unknown after reset", failures);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("four_state: FAIL, watchdog expired");
    $finish;
  end

endmodule
