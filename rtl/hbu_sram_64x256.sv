// Lane map wrapper
module hbu_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_mismatch
);

  logic         macro_clk;
  logic         bist_in_range;
  logic         bist_read_done;
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;

  // Take test accesses to the 64 words only
  assign bist_in_range = bist_addr[7:6] == 2'b00;

  // Select the functional or test access
  assign macro_ce = bist_active ? bist_ce & bist_in_range : ce;
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr[5:0] : addr;
  assign macro_wdata = bist_active ? {256{bist_data}} : wdata;

  // Clock the macro only on an access
  hbu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Remember whether the last test read reached the macro
  always_ff @(posedge clk) begin
    bist_read_done <= bist_active & bist_ce & ~bist_we & bist_in_range;
  end

  // Compare the read word with the background
  assign bist_mismatch = bist_check & bist_read_done & (|(rdata ^ {256{bist_expect}}));

endmodule
