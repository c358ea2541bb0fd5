// Slot-addressed state store
module hbu_state_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         phase_odd,

  input  logic         intake_write,
  input  logic [7:0]   intake_slot,
  input  logic [511:0] intake_state,
  input  logic [127:0] intake_candidate,

  input  logic         link_write,
  input  logic [7:0]   link_slot,
  input  logic [7:0]   link_next,

  input  logic         link_read,
  input  logic [7:0]   link_read_slot,
  output logic [7:0]   link_rdata,

  input  logic         cand_read,
  input  logic [7:0]   cand_read_slot,
  output logic [127:0] cand_rdata,

  input  logic         state_read,
  input  logic [7:0]   state_read_slot,
  output logic [511:0] state_rdata,
  output logic [63:0]  commit_rdata,

  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic [7:0]   bist_mismatch
);

  logic         state_ce;
  logic [7:0]   state_addr;
  logic         cand_ce;
  logic [7:0]   cand_addr;
  logic         link_ce;
  logic [7:0]   link_addr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  link_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Count phases
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_odd <= 1'b0;
    end else begin
      phase_odd <= ~phase_odd;
    end
  end

  // Select each group's owner by phase
  assign state_ce = phase_odd ? state_read : intake_write;
  assign state_addr = phase_odd ? state_read_slot : intake_slot;

  assign cand_ce = phase_odd ? cand_read : intake_write;
  assign cand_addr = phase_odd ? cand_read_slot : intake_slot;

  assign link_ce = phase_odd ? link_write : link_read;
  assign link_addr = phase_odd ? link_slot : link_read_slot;

  // State banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_state
    hbu_sram_256x128 u_state_bank (
      .clk           (clk),
      .scan_en       (scan_en),
      .ce            (state_ce),
      .we            (~phase_odd),
      .addr          (state_addr),
      .wdata         (intake_state[128*bank +: 128]),
      .rdata         (state_rdata[128*bank +: 128]),
      .bist_active   (bist_active),
      .bist_ce       (bist_ce),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_data     (bist_data),
      .bist_check    (bist_check),
      .bist_expect   (bist_expect),
      .bist_mismatch (bist_mismatch[bank])
    );
  end

  // Candidate banks
  hbu_sram_256x64 u_cand_bank0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .ce            (cand_ce),
    .we            (~phase_odd),
    .addr          (cand_addr),
    .wdata         (intake_candidate[63:0]),
    .rdata         (cand_rdata[63:0]),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[4])
  );

  hbu_sram_256x64 u_cand_bank1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .ce            (cand_ce),
    .we            (~phase_odd),
    .addr          (cand_addr),
    .wdata         (intake_candidate[127:64]),
    .rdata         (cand_rdata[127:64]),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[5])
  );

  // Commit bank, candidate t and hit ID
  hbu_sram_256x64 u_commit_bank (
    .clk           (clk),
    .scan_en       (scan_en),
    .ce            (state_ce),
    .we            (~phase_odd),
    .addr          (state_addr),
    .wdata         (intake_candidate[63:0]),
    .rdata         (commit_rdata),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[6])
  );

  // Link RAM, next slot in bits 7:0
  hbu_sram_256x32 u_link_ram (
    .clk           (clk),
    .scan_en       (scan_en),
    .ce            (link_ce),
    .we            (phase_odd),
    .addr          (link_addr),
    .wdata         ({24'd0, link_next}),
    .rdata         (link_word),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[7])
  );

  assign link_rdata = link_word[7:0];

  // Check the schedule
  assert property (@(posedge clk) disable iff (rst) !(intake_write && phase_odd));
  assert property (@(posedge clk) disable iff (rst) !(link_read && phase_odd));
  assert property (@(posedge clk) disable iff (rst) !(link_write && !phase_odd));
  assert property (@(posedge clk) disable iff (rst) !(cand_read && !phase_odd));
  assert property (@(posedge clk) disable iff (rst) !(state_read && !phase_odd));

  // Check that no functional access meets the memory test
  assert property (@(posedge clk) disable iff (rst)
    !(bist_active && (intake_write || link_write || link_read || cand_read || state_read)));

  // Check that an idle cycle selects no macro
  assert property (@(posedge clk) disable iff (rst)
    !(state_ce && !intake_write && !state_read));
  assert property (@(posedge clk) disable iff (rst)
    !(cand_ce && !intake_write && !cand_read));
  assert property (@(posedge clk) disable iff (rst)
    !(link_ce && !link_write && !link_read));

endmodule
