// Sutlej-HBU top
module sutlej_hbu #(
  parameter int NUM_BINS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         intake_valid,
  output logic         intake_ready,
  input  logic [671:0] intake_data,

  output logic         resume_valid,
  input  logic         resume_ready,
  output logic [589:0] resume_data,

  output logic         dispatch_valid,
  output logic [143:0] dispatch_data,
  input  logic         dispatch_credit,

  input  logic         verdict_valid,
  output logic         verdict_ready,
  input  logic [103:0] verdict_data,

  input  logic         tex_in_valid,
  input  logic [511:0] tex_in_data,
  output logic         tex_out_valid,
  output logic [511:0] tex_out_data,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  // Resets
  logic         rst;
  logic         reg_rst;

  // Schedule
  logic         phase_odd;

  // Intake to state store
  logic         intake_write;
  logic [7:0]   intake_slot;
  logic [511:0] intake_state;
  logic [127:0] intake_candidate;

  // Intake and binning
  logic         lookup_valid;
  logic [15:0]  lookup_material;
  logic         material_arrives;
  logic         lookup_hint;
  logic         lookup_accept;
  logic         lookup_fire;
  logic [7:0]   lookup_slot;
  logic [12:0]  tag_write_data;
  logic         slots_full;
  logic         pipe_busy;
  logic [8:0]   slots_held;

  // Link RAM
  logic         link_write;
  logic [7:0]   link_slot;
  logic [7:0]   link_next;
  logic         link_read;
  logic [7:0]   link_read_slot;
  logic [7:0]   link_rdata;

  // Candidate banks
  logic         cand_read;
  logic [7:0]   cand_read_slot;
  logic [127:0] cand_rdata;

  // State and commit banks
  logic         state_read;
  logic [7:0]   state_read_slot;
  logic [511:0] state_rdata;
  logic [63:0]  commit_rdata;

  // Slot release
  logic         slot_release;
  logic         merge_busy;
  logic [7:0]   slot_release_id;

  // Closed bin offer
  logic         bin_take;
  logic         bin_closed_any;
  logic [7:0]   bin_take_head;
  logic [5:0]   bin_take_count;
  logic [15:0]  bin_take_material;
  logic [6:0]   bins_in_use;

  // Batches
  logic         batch_any_in_flight;
  logic [6:0]   batches_in_flight;
  logic [63:0]  batch_in_flight;
  logic [63:0]  batch_generation;
  logic         batch_retire;
  logic [5:0]   batch_retire_id;
  logic         judge_r2;
  logic         judge_r3;
  logic         bin_offer_next;

  // Lane beats and lane row
  logic         lane_sent;
  logic [5:0]   lane_sent_batch;
  logic [4:0]   lane_sent_lane;
  logic         lane_sent_last;
  logic         row_valid;
  logic [5:0]   row_batch;
  logic [255:0] row_slots;
  logic         row_write;

  // Slot table
  logic [255:0] slot_ready;
  logic [511:0] slot_verdict;
  logic         slot_pick;
  logic [7:0]   slot_pick_id;

  // Registers
  logic [7:0]   credit_count;
  logic [9:0]   age_limit;
  logic         bist_start;
  logic [31:0]  bist_status;

  // Error pulses, each unit driving its own bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]   dispatch_error_set;
  logic [6:0]   return_error_set;
  logic [6:0]   bist_error_set;
  /* verilator lint_on UNUSEDSIGNAL */

  // Memory test
  logic         bist_hold;
  logic         bist_active;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_check;
  logic         bist_expect;
  logic [7:0]   store_mismatch;
  logic         lane_map_mismatch;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset synchronizers
  hbu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  hbu_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n     (reg_rst_n),
    .test_mode (test_mode),
    .rst       (reg_rst)
  );

  // Intake and slot allocation
  hbu_intake u_intake (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .phase_odd        (phase_odd),
    .intake_valid     (intake_valid),
    .intake_ready     (intake_ready),
    .intake_data      (intake_data),
    .lookup_valid     (lookup_valid),
    .lookup_material  (lookup_material),
    .material_arrives (material_arrives),
    .lookup_hint      (lookup_hint),
    .lookup_accept    (lookup_accept),
    .lookup_fire      (lookup_fire),
    .lookup_slot      (lookup_slot),
    .tag_write_data   (tag_write_data),
    .intake_write     (intake_write),
    .intake_slot      (intake_slot),
    .intake_state     (intake_state),
    .intake_candidate (intake_candidate),
    .slot_release     (slot_release),
    .slot_release_id  (slot_release_id),
    .slots_full       (slots_full),
    .slots_held       (slots_held),
    .bist_hold        (bist_hold),
    .bist_active      (bist_active),
    .pipe_busy        (pipe_busy)
  );

  // State store
  hbu_state_store u_state_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .phase_odd        (phase_odd),
    .intake_write     (intake_write),
    .intake_slot      (intake_slot),
    .intake_state     (intake_state),
    .intake_candidate (intake_candidate),
    .link_write       (link_write),
    .link_slot        (link_slot),
    .link_next        (link_next),
    .link_read        (link_read),
    .link_read_slot   (link_read_slot),
    .link_rdata       (link_rdata),
    .cand_read        (cand_read),
    .cand_read_slot   (cand_read_slot),
    .cand_rdata       (cand_rdata),
    .state_read       (state_read),
    .state_read_slot  (state_read_slot),
    .state_rdata      (state_rdata),
    .commit_rdata     (commit_rdata),
    .bist_active      (bist_active),
    .bist_ce          (bist_ce),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_mismatch    (store_mismatch)
  );

  // Material binning
  hbu_binning #(
    .NUM_BINS (NUM_BINS)
  ) u_binning (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .phase_odd           (phase_odd),
    .lookup_valid        (lookup_valid),
    .lookup_material     (lookup_material),
    .material_arrives    (material_arrives),
    .lookup_hint         (lookup_hint),
    .lookup_accept       (lookup_accept),
    .lookup_fire         (lookup_fire),
    .lookup_slot         (lookup_slot),
    .link_write          (link_write),
    .link_slot           (link_slot),
    .link_next           (link_next),
    .slots_full          (slots_full),
    .slot_ready          (slot_ready),
    .merge_busy          (merge_busy),
    .batch_any_in_flight (batch_any_in_flight),
    .age_limit           (age_limit),
    .bin_take            (bin_take),
    .bin_closed_any      (bin_closed_any),
    .bin_offer_next      (bin_offer_next),
    .bin_take_head       (bin_take_head),
    .bin_take_count      (bin_take_count),
    .bin_take_material   (bin_take_material),
    .bins_in_use         (bins_in_use)
  );

  // Batch dispatch
  hbu_dispatch u_dispatch (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .phase_odd           (phase_odd),
    .bist_active         (bist_active),
    .bin_take            (bin_take),
    .bin_closed_any      (bin_closed_any),
    .bin_offer_next      (bin_offer_next),
    .bin_take_head       (bin_take_head),
    .bin_take_count      (bin_take_count),
    .bin_take_material   (bin_take_material),
    .link_read           (link_read),
    .link_read_slot      (link_read_slot),
    .link_rdata          (link_rdata),
    .cand_read           (cand_read),
    .cand_read_slot      (cand_read_slot),
    .cand_rdata          (cand_rdata),
    .dispatch_valid      (dispatch_valid),
    .dispatch_data       (dispatch_data),
    .dispatch_credit     (dispatch_credit),
    .credit_count        (credit_count),
    .batch_any_in_flight (batch_any_in_flight),
    .batches_in_flight   (batches_in_flight),
    .batch_in_flight     (batch_in_flight),
    .batch_generation    (batch_generation),
    .batch_retire        (batch_retire),
    .batch_retire_id     (batch_retire_id),
    .judge_r2            (judge_r2),
    .judge_r3            (judge_r3),
    .lane_sent           (lane_sent),
    .lane_sent_batch     (lane_sent_batch),
    .lane_sent_lane      (lane_sent_lane),
    .lane_sent_last      (lane_sent_last),
    .row_valid           (row_valid),
    .row_batch           (row_batch),
    .row_slots           (row_slots),
    .row_write           (row_write),
    .error_set           (dispatch_error_set)
  );

  // Return matching
  hbu_return u_return (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .verdict_valid     (verdict_valid),
    .verdict_ready     (verdict_ready),
    .verdict_data      (verdict_data),
    .batch_in_flight   (batch_in_flight),
    .batch_generation  (batch_generation),
    .batch_retire      (batch_retire),
    .batch_retire_id   (batch_retire_id),
    .judge_r2          (judge_r2),
    .judge_r3          (judge_r3),
    .lane_sent         (lane_sent),
    .lane_sent_batch   (lane_sent_batch),
    .lane_sent_lane    (lane_sent_lane),
    .lane_sent_last    (lane_sent_last),
    .row_valid         (row_valid),
    .row_batch         (row_batch),
    .row_slots         (row_slots),
    .row_write         (row_write),
    .slot_ready        (slot_ready),
    .slot_verdict      (slot_verdict),
    .slot_pick         (slot_pick),
    .slot_pick_id      (slot_pick_id),
    .error_set         (return_error_set),
    .bist_hold         (bist_hold),
    .bist_active       (bist_active),
    .bist_ce           (bist_ce),
    .bist_we           (bist_we),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_mismatch     (lane_map_mismatch)
  );

  // Resume merge
  hbu_resume u_resume (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .phase_odd       (phase_odd),
    .resume_valid    (resume_valid),
    .resume_ready    (resume_ready),
    .resume_data     (resume_data),
    .lookup_valid    (lookup_valid),
    .lookup_fire     (lookup_fire),
    .lookup_slot     (lookup_slot),
    .tag_write_data  (tag_write_data),
    .slot_ready      (slot_ready),
    .slot_verdict    (slot_verdict),
    .slot_pick       (slot_pick),
    .slot_pick_id    (slot_pick_id),
    .state_read      (state_read),
    .state_read_slot (state_read_slot),
    .state_rdata     (state_rdata),
    .commit_rdata    (commit_rdata),
    .slot_release    (slot_release),
    .slot_release_id (slot_release_id),
    .merge_busy      (merge_busy)
  );

  // Registers and register port
  hbu_regs #(
    .NUM_BINS (NUM_BINS)
  ) u_regs (
    .reg_clk           (reg_clk),
    .reg_rst           (reg_rst),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .slots_held        (slots_held),
    .batches_in_flight (batches_in_flight),
    .bins_in_use       (bins_in_use),
    .credit_count      (credit_count),
    .error_set         ({1'b0, bist_error_set[5], dispatch_error_set[4], return_error_set[3:0]}),
    .bist_status       (bist_status),
    .age_limit         (age_limit),
    .bist_start        (bist_start)
  );

  // Memory test
  hbu_bist u_bist (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .bist_start          (bist_start),
    .pipe_busy           (pipe_busy),
    .slots_held          (slots_held),
    .batch_any_in_flight (batch_any_in_flight),
    .bist_hold           (bist_hold),
    .bist_active         (bist_active),
    .bist_status         (bist_status),
    .error_set           (bist_error_set),
    .bist_ce             (bist_ce),
    .bist_we             (bist_we),
    .bist_addr           (bist_addr),
    .bist_data           (bist_data),
    .bist_check          (bist_check),
    .bist_expect         (bist_expect),
    .bist_mismatch       ({lane_map_mismatch, store_mismatch})
  );

  // Pass-through bus
  hbu_tex_pipe u_tex_pipe (
    .clk           (clk),
    .scan_en       (scan_en),
    .tex_in_valid  (tex_in_valid),
    .tex_in_data   (tex_in_data),
    .tex_out_valid (tex_out_valid),
    .tex_out_data  (tex_out_data)
  );

endmodule
