// Resume merge
module hbu_resume (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         phase_odd,

  output logic         resume_valid,
  input  logic         resume_ready,
  output logic [589:0] resume_data,

  input  logic         lookup_valid,
  input  logic         lookup_fire,
  input  logic [7:0]   lookup_slot,
  input  logic [12:0]  tag_write_data,

  input  logic [255:0] slot_ready,
  input  logic [511:0] slot_verdict,
  output logic         slot_pick,
  output logic [7:0]   slot_pick_id,

  output logic         state_read,
  output logic [7:0]   state_read_slot,
  input  logic [511:0] state_rdata,
  input  logic [63:0]  commit_rdata,

  output logic         slot_release,
  output logic [7:0]   slot_release_id,
  output logic         merge_busy
);

  // Tag table
  logic         tag_stage_clk;
  logic         tag_table_clk;
  logic         tag_write;
  logic [7:0]   tag_write_slot;
  logic [12:0]  tag_write_value;
  logic [12:0]  tags [256];

  // M0
  logic         pick_clk;
  logic [255:0] upper;
  logic [255:0] above_last;
  logic         any_ready;
  logic         upper_found;
  logic [7:0]   upper_slot;
  logic [7:0]   lower_slot;
  logic         pick_load;
  logic         m0_valid;
  logic         m0_fresh;
  logic [7:0]   m0_slot;
  logic [7:0]   last_pick;
  logic [1:0]   m0_code;
  logic [1:0]   picked_code;

  // M1 and M2
  logic         unit_enable;
  logic         unit_clk;
  logic         queue_room;
  logic         m1_issue;
  logic         m2_valid;
  logic [7:0]   m2_slot;
  logic [12:0]  m2_tag;
  logic [1:0]   m2_code;
  logic         commit;
  logic [1:0]   resume_code;
  logic [589:0] merged;

  // Output queue
  logic         head_clk;
  logic         second_clk;
  logic         pop;
  logic         head_free;
  logic         head_from_second;
  logic         head_from_merge;
  logic         second_load;
  logic         second_valid;
  logic [589:0] second_data;

  // Find the lowest set bit of 256, sixteen groups of sixteen
  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    lowest_of_16 = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_16 = 4'(i);
      end
    end
  endfunction

  function automatic logic [7:0] lowest_of_256(input logic [255:0] bits);
    logic [15:0] group_any;
    logic [3:0]  group_low [16];
    logic [3:0]  group;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |bits[16*g +: 16];
      group_low[g] = lowest_of_16(bits[16*g +: 16]);
    end
    group = lowest_of_16(group_any);
    lowest_of_256 = {group, group_low[group]};
  endfunction

  // Register the tag write, then write the table behind its own gate
  hbu_clock_gate u_tag_stage_gate (
    .clk         (clk),
    .enable      (lookup_valid),
    .test_enable (scan_en),
    .gated_clk   (tag_stage_clk)
  );

  always_ff @(posedge tag_stage_clk) begin
    tag_write_slot <= lookup_slot;
    tag_write_value <= tag_write_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write <= 1'b0;
    end else begin
      tag_write <= lookup_fire;
    end
  end

  hbu_clock_gate u_tag_table_gate (
    .clk         (clk),
    .enable      (tag_write),
    .test_enable (scan_en),
    .gated_clk   (tag_table_clk)
  );

  always_ff @(posedge tag_table_clk) begin
    for (int slot = 0; slot < 256; slot++) begin
      if (tag_write_slot == 8'(slot)) begin
        tags[slot] <= tag_write_value;
      end
    end
  end

  // M0: pick a ready slot round robin, in even cycles only. M1 reads in odd cycles,
  // so this costs no latency, and the picked slot's ready bit has cleared by the
  // next pick, so no mask is needed for it.
  always_comb begin
    for (int slot = 0; slot < 256; slot++) begin
      above_last[slot] = 8'(slot) > last_pick;
    end
  end

  assign upper = slot_ready & above_last;
  assign any_ready = |slot_ready;
  assign upper_found = |upper;
  assign upper_slot = lowest_of_256(upper);
  assign lower_slot = lowest_of_256(slot_ready);
  assign pick_load = any_ready & ~phase_odd & ~m0_valid;

  hbu_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick_load | m0_valid | m0_fresh | rst),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    if (rst) begin
      m0_valid <= 1'b0;
      m0_fresh <= 1'b0;
      last_pick <= '0;
    end else begin
      m0_valid <= pick_load | (m0_valid & ~m1_issue);
      m0_fresh <= pick_load;
      if (m0_fresh) begin
        last_pick <= m0_slot;
      end
    end
  end

  always_ff @(posedge pick_clk) begin
    if (pick_load) begin
      m0_slot <= upper_found ? upper_slot : lower_slot;
    end
  end

  assign slot_pick = m0_fresh;
  assign slot_pick_id = m0_slot;

  // Keep the verdict, since the slot table clears it with the ready bit
  assign picked_code = m0_fresh ? slot_verdict[2*m0_slot +: 2] : m0_code;

  always_ff @(posedge pick_clk) begin
    if (m0_fresh) begin
      m0_code <= picked_code;
    end
  end

  // Wake the unit a cycle ahead of any work in M1, M2 or the queue
  always_ff @(posedge clk) begin
    unit_enable <= rst | any_ready | m0_valid | m2_valid | resume_valid | second_valid;
  end

  hbu_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // M1: read state and commit record in an odd cycle if the queue will have room.
  // The room comes from the queue's own flops, so resume_ready never reaches a
  // macro enable.
  assign queue_room = ~(resume_valid & second_valid);
  assign m1_issue = m0_valid & phase_odd & queue_room;
  assign state_read = m1_issue;
  assign state_read_slot = m0_slot;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_issue;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (m1_issue) begin
      m2_slot <= m0_slot;
      m2_tag <= tags[m0_slot];
      m2_code <= picked_code;
    end
  end

  // M2: merge the verdict and free the slot. The slot table holds ignore as 3.
  assign commit = m2_code == 2'd1 || m2_code == 2'd2;

  always_comb begin
    case (m2_code)
      2'd1: resume_code = m2_tag[12] ? 2'd2 : 2'd1;
      2'd2: resume_code = 2'd2;
      default: resume_code = 2'd0;
    endcase
  end

  assign merged[223:0] = state_rdata[223:0];
  assign merged[255:224] = commit ? commit_rdata[31:0] : state_rdata[255:224];
  assign merged[511:256] = state_rdata[511:256];
  assign merged[575:512] = commit ? commit_rdata : 64'd0;
  assign merged[587:576] = m2_tag[11:0];
  assign merged[589:588] = resume_code;

  assign slot_release = m2_valid;
  assign slot_release_id = m2_slot;

  // A picked slot waits for resume from M0 until its release
  assign merge_busy = m0_valid | m2_valid;

  // Output queue, head first
  assign pop = resume_valid & resume_ready;
  assign head_free = ~resume_valid | pop;
  assign head_from_second = head_free & second_valid;
  assign head_from_merge = head_free & ~second_valid & m2_valid;
  assign second_load = m2_valid & ~head_from_merge;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      resume_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      resume_valid <= (resume_valid & ~pop) | second_valid | m2_valid;
      second_valid <= second_load | (second_valid & ~head_free);
    end
  end

  hbu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_from_second | head_from_merge),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    resume_data <= head_from_second ? second_data : merged;
  end

  hbu_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_data <= merged;
  end

endmodule
