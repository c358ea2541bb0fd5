// Pass-through bus stages
module hbu_tex_pipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         tex_in_valid,
  input  logic [511:0] tex_in_data,
  output logic         tex_out_valid,
  output logic [511:0] tex_out_data
);

  logic         middle_valid;
  logic [511:0] middle_data;

  // West stage
  hbu_tex_stage u_stage1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (tex_in_valid),
    .in_data   (tex_in_data),
    .out_valid (middle_valid),
    .out_data  (middle_data)
  );

  // East stage
  hbu_tex_stage u_stage2 (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (middle_valid),
    .in_data   (middle_data),
    .out_valid (tex_out_valid),
    .out_data  (tex_out_data)
  );

endmodule
