// Pass-through stage
module hbu_tex_stage (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic data_clk;

  // Gate the data on valid
  hbu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Keep no reset, because the bus flows through the core reset
  always_ff @(posedge clk) begin
    out_valid <= in_valid;
  end

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
