// Return matching
module hbu_return (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         verdict_valid,
  output logic         verdict_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [103:0] verdict_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [63:0]  batch_in_flight,
  input  logic [63:0]  batch_generation,
  output logic         batch_retire,
  output logic [5:0]   batch_retire_id,
  output logic         judge_r2,
  output logic         judge_r3,

  input  logic         lane_sent,
  input  logic [5:0]   lane_sent_batch,
  input  logic [4:0]   lane_sent_lane,
  input  logic         lane_sent_last,

  input  logic         row_valid,
  input  logic [5:0]   row_batch,
  input  logic [255:0] row_slots,
  input  logic         row_write,

  output logic [255:0] slot_ready,
  output logic [511:0] slot_verdict,
  input  logic         slot_pick,
  input  logic [7:0]   slot_pick_id,

  output logic [6:0]   error_set,

  input  logic         bist_hold,
  input  logic         bist_active,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_check,
  input  logic         bist_expect,
  output logic         bist_mismatch
);

  localparam int ENTRY = 113;

  // Skid entry fields
  localparam int BATCH = 0;
  localparam int GENERATION = 6;
  localparam int MASK = 7;
  localparam int CODES = 39;
  localparam int IN_FLIGHT = 103;
  localparam int CURRENT_GENERATION = 104;
  localparam int ALL_SENT = 105;
  localparam int SENDING = 106;
  localparam int SENT_COUNT = 107;
  localparam int JUDGEMENT = ENTRY - IN_FLIGHT;

  // Verdict skid
  logic                 push;
  logic                 pop;
  logic                 write_pointer;
  logic                 read_pointer;
  logic [1:0]           occupancy;
  logic [1:0]           occupancy_next;
  logic                 entry0_clk;
  logic                 entry1_clk;
  logic [IN_FLIGHT-1:0] offered;
  logic [IN_FLIGHT-1:0] entry0;
  logic [IN_FLIGHT-1:0] entry1;
  logic                 entry0_retired;
  logic                 entry1_retired;
  logic [ENTRY-1:0]     head;
  logic                 head_in_flight;
  logic                 head_valid;

  // Judgement in the cycle after the transfer
  logic                 judging;
  logic                 judgement0_clk;
  logic                 judgement1_clk;
  logic [5:0]           judged_batch;
  logic [JUDGEMENT-1:0] judgement;
  logic [JUDGEMENT-1:0] judgement0;
  logic [JUDGEMENT-1:0] judgement1;
  logic [JUDGEMENT-1:0] head_judgement;

  // Batch state of the cycle before
  logic                 in_flight_changed;
  logic                 dispatch_copy_clk;
  logic [63:0]          in_flight_copy;
  logic [63:0]          generation_copy;
  logic                 table_changed;
  logic                 table_copy_clk;
  logic [63:0]          all_sent_copy;
  logic                 sending_open_copy;
  logic [5:0]           sending_batch_copy;
  logic [5:0]           sending_count_copy;

  // R1
  logic             unit_enable;
  logic             unit_clk;
  logic             row_hit;
  logic             map_read;
  logic             issue;
  logic             map_ce;
  logic [5:0]       map_addr;
  logic [255:0]     map_rdata;

  // R2
  logic             r2_valid;
  logic             r2_from_row;
  logic [ENTRY-1:0] r2_entry;
  logic [255:0]     r2_row;
  logic [5:0]       r2_batch;
  logic             r2_in_flight;
  logic             r2_generation_ok;
  logic             r2_live;
  logic [5:0]       sent_limit;
  logic [31:0]      r2_sent;
  logic [31:0]      r2_outstanding;

  // R3
  logic             r3_valid;
  logic [5:0]       r3_batch;
  logic [31:0]      r3_mask;
  logic [63:0]      r3_codes;
  logic             r3_in_flight;
  logic             r3_generation_ok;
  logic [31:0]      r3_candidate;
  logic [31:0]      r3_outstanding;
  logic [255:0]     r3_row;
  logic             judged_live;
  logic [31:0]      retire_lanes;
  logic [31:0]      left_lanes;
  logic [31:0]      reserved_lanes;
  logic [31:0]      mark_low_lanes;
  logic [31:0]      mark_high_lanes;
  logic [1:0]       lane_code [32];
  logic [7:0]       lane_slot [32];
  logic [3:0]       errors;

  // Batch and slot tables
  logic             batch_table_clk;
  logic             slot_table_clk;
  logic             sending_open;
  logic [5:0]       sending_batch;
  logic [5:0]       sending_count;
  logic [63:0]      all_sent;
  logic [31:0]      outstanding [64];
  logic [31:0]      sent_lane_bit;
  logic [63:0]      last_sent_bit;
  logic [63:0]      retired_bit;
  logic [511:0]     slot_marks;

  // Move the transfer into the skid, each entry on its own leaf gate. Only the
  // verdict itself is written, so the port drives no batch state multiplexer.
  assign push = verdict_valid & verdict_ready;
  assign occupancy_next = occupancy + {1'b0, push} - {1'b0, pop};
  assign offered = {verdict_data[103:40], verdict_data[39:8], verdict_data[6:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      occupancy <= 2'd0;
      verdict_ready <= 1'b0;
      judging <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      occupancy <= occupancy_next;
      verdict_ready <= ~occupancy_next[1] & ~bist_hold & ~bist_active;
      judging <= push;
    end
  end

  hbu_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (push & ~write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  hbu_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (push & write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0 <= offered;
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= offered;
  end

  // A batch is out of flight from the transfer of the verdict that retires it, so a
  // verdict that meets that one's retirement anywhere behind it counts as not in
  // flight.
  function automatic logic retiring(input logic [5:0] batch);
    retiring = batch_retire & (batch_retire_id == batch);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      entry0_retired <= 1'b0;
      entry1_retired <= 1'b0;
    end else begin
      entry0_retired <= (push & ~write_pointer) ? retiring(offered[GENERATION-1:BATCH]) : entry0_retired | retiring(entry0[GENERATION-1:BATCH]);
      entry1_retired <= (push & write_pointer) ? retiring(offered[GENERATION-1:BATCH]) : entry1_retired | retiring(entry1[GENERATION-1:BATCH]);
    end
  end

  // Copy the batch state of each cycle into the next. Dispatch's bits are copied
  // when they differ from the copy. A header flips a generation bit only as it
  // raises the in-flight bit, so the in-flight bits alone show the change.
  assign in_flight_changed = batch_in_flight != in_flight_copy;

  hbu_clock_gate u_dispatch_copy_gate (
    .clk         (clk),
    .enable      (rst | in_flight_changed),
    .test_enable (scan_en),
    .gated_clk   (dispatch_copy_clk)
  );

  always_ff @(posedge dispatch_copy_clk) begin
    in_flight_copy <= batch_in_flight;
    generation_copy <= batch_generation;
  end

  // Follow the batch table one cycle behind its own gate
  always_ff @(posedge clk) begin
    table_changed <= rst | lane_sent | r3_valid;
  end

  hbu_clock_gate u_table_copy_gate (
    .clk         (clk),
    .enable      (rst | table_changed),
    .test_enable (scan_en),
    .gated_clk   (table_copy_clk)
  );

  always_ff @(posedge table_copy_clk) begin
    all_sent_copy <= all_sent;
    sending_open_copy <= sending_open;
    sending_batch_copy <= sending_batch;
    sending_count_copy <= sending_count;
  end

  // Judge the verdict pushed in the cycle before, against copies that now hold the
  // state at its transfer. A lane counts as sent if its beat left before the
  // transfer, so a lane whose beat leaves while the verdict waits is still not
  // outstanding for it.
  assign judged_batch = write_pointer ? entry0[GENERATION-1:BATCH] : entry1[GENERATION-1:BATCH];

  assign judgement = {sending_count_copy,
                      sending_open_copy & (sending_batch_copy == judged_batch),
                      all_sent_copy[judged_batch],
                      generation_copy[judged_batch],
                      in_flight_copy[judged_batch]};

  hbu_clock_gate u_judgement0_gate (
    .clk         (clk),
    .enable      (judging & write_pointer),
    .test_enable (scan_en),
    .gated_clk   (judgement0_clk)
  );

  hbu_clock_gate u_judgement1_gate (
    .clk         (clk),
    .enable      (judging & ~write_pointer),
    .test_enable (scan_en),
    .gated_clk   (judgement1_clk)
  );

  always_ff @(posedge judgement0_clk) begin
    judgement0 <= judgement;
  end

  always_ff @(posedge judgement1_clk) begin
    judgement1 <= judgement;
  end

  // A head pushed in the cycle before takes its judgement as it is made
  always_comb begin
    if (judging && read_pointer != write_pointer) begin
      head_judgement = judgement;
    end else if (read_pointer) begin
      head_judgement = judgement1;
    end else begin
      head_judgement = judgement0;
    end
  end

  assign head = {head_judgement, read_pointer ? entry1 : entry0};
  assign head_in_flight = head[IN_FLIGHT] & ~(read_pointer ? entry1_retired : entry0_retired);
  assign head_valid = occupancy != 2'd0;

  // Wake the unit a cycle ahead of any work in R1 to R3
  always_ff @(posedge clk) begin
    unit_enable <= rst | (occupancy_next != 2'd0) | head_valid | r2_valid | r3_valid;
  end

  hbu_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // R1: take the row from the row register, or read the lane map. The row write
  // wins the lane map, and the verdict waits one cycle.
  assign row_hit = row_valid & (row_batch == head[GENERATION-1:BATCH]);
  assign map_read = head_valid & ~row_hit & ~row_write;
  assign issue = head_valid & (row_hit | ~row_write);
  assign pop = issue;

  assign map_ce = row_write | map_read;
  assign map_addr = row_write ? row_batch : head[GENERATION-1:BATCH];

  hbu_sram_64x256 u_lane_map (
    .clk           (clk),
    .scan_en       (scan_en),
    .ce            (map_ce),
    .we            (row_write),
    .addr          (map_addr),
    .wdata         (row_slots),
    .rdata         (map_rdata),
    .bist_active   (bist_active),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch)
  );

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= issue;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (issue) begin
      r2_from_row <= row_hit;
      r2_entry <= {head[ENTRY-1:IN_FLIGHT+1], head_in_flight & ~retiring(head[GENERATION-1:BATCH]), head[IN_FLIGHT-1:0]};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (issue && row_hit) begin
      r2_row <= row_slots;
    end
  end

  // R2: register the row, the lanes that the verdict may retire, and a copy of the
  // batch's outstanding mask as it will stand in R3. The copy takes in the update
  // made at the end of this cycle, so R3 works from flops and still sees the
  // verdict one cycle ahead of it.
  assign r2_batch = r2_entry[GENERATION-1:BATCH];
  assign r2_in_flight = r2_entry[IN_FLIGHT] & ~retiring(r2_batch);
  assign r2_generation_ok = r2_entry[CURRENT_GENERATION] == r2_entry[GENERATION];
  assign r2_live = r2_in_flight & r2_generation_ok;

  always_comb begin
    if (r2_entry[ALL_SENT]) begin
      sent_limit = 6'd32;
    end else if (r2_entry[SENDING]) begin
      sent_limit = r2_entry[ENTRY-1:SENT_COUNT];
    end else begin
      sent_limit = 6'd0;
    end
    for (int lane = 0; lane < 32; lane++) begin
      r2_sent[lane] = 6'(lane) < sent_limit;
    end
  end

  assign r2_outstanding = ((r3_valid && r3_batch == r2_batch) ? left_lanes : outstanding[r2_batch])
                          | ((lane_sent && lane_sent_batch == r2_batch) ? sent_lane_bit : 32'd0);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (r2_valid) begin
      r3_batch <= r2_batch;
      r3_mask <= r2_entry[CODES-1:MASK];
      r3_codes <= r2_entry[IN_FLIGHT-1:CODES];
      r3_in_flight <= r2_in_flight;
      r3_generation_ok <= r2_generation_ok;
      r3_candidate <= r2_entry[CODES-1:MASK] & r2_sent & {32{r2_live}};
      r3_outstanding <= r2_outstanding;
      r3_row <= r2_from_row ? r2_row : map_rdata;
    end
  end

  // R3: retire each named lane that was sent at the transfer and is outstanding now
  assign judged_live = r3_valid & r3_in_flight & r3_generation_ok;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      lane_code[lane] = r3_codes[2*lane +: 2];
      lane_slot[lane] = r3_row[8*lane +: 8];
      reserved_lanes[lane] = lane_code[lane] == 2'd3;
    end
  end

  assign retire_lanes = r3_outstanding & r3_candidate & {32{r3_valid}};
  assign left_lanes = r3_outstanding & ~retire_lanes;

  // Decide the errors
  assign errors[0] = r3_valid & ~r3_in_flight & (|r3_mask);
  assign errors[1] = r3_valid & r3_in_flight & ~r3_generation_ok & (|r3_mask);
  assign errors[2] = judged_live & (|(r3_mask & ~retire_lanes));
  assign errors[3] = |(retire_lanes & reserved_lanes);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      error_set <= '0;
    end else begin
      error_set <= {3'b0, errors};
    end
  end

  // Free the batch ID once every lane is sent and none is outstanding. The all-sent
  // bit clears with the ID, so a duplicate verdict right behind frees nothing.
  assign batch_retire = judged_live & all_sent[r3_batch] & (left_lanes == 32'd0);
  assign batch_retire_id = r3_batch;
  assign judge_r2 = r2_valid;
  assign judge_r3 = r3_valid;

  // Clock the batch table on a beat or a verdict in R3
  hbu_clock_gate u_batch_table_gate (
    .clk         (clk),
    .enable      (rst | lane_sent | r3_valid),
    .test_enable (scan_en),
    .gated_clk   (batch_table_clk)
  );

  // Track the lanes sent of the batch being sent
  always_ff @(posedge batch_table_clk) begin
    if (rst) begin
      sending_open <= 1'b0;
    end else if (lane_sent) begin
      sending_open <= ~lane_sent_last;
    end
  end

  always_ff @(posedge batch_table_clk) begin
    if (lane_sent) begin
      sending_batch <= lane_sent_batch;
      sending_count <= {1'b0, lane_sent_lane} + 6'd1;
    end
  end

  // Update the outstanding masks and all-sent bits, one row write for each batch
  assign sent_lane_bit = 32'(1) << lane_sent_lane;

  always_ff @(posedge batch_table_clk) begin
    for (int batch = 0; batch < 64; batch++) begin
      if (rst) begin
        outstanding[batch] <= '0;
      end else if ((r3_valid && r3_batch == 6'(batch)) || (lane_sent && lane_sent_batch == 6'(batch))) begin
        outstanding[batch] <= ((r3_valid && r3_batch == 6'(batch)) ? left_lanes : outstanding[batch])
                              | ((lane_sent && lane_sent_batch == 6'(batch)) ? sent_lane_bit : 32'd0);
      end
    end
  end

  assign last_sent_bit = (lane_sent && lane_sent_last) ? 64'(1) << lane_sent_batch : 64'd0;
  assign retired_bit = batch_retire ? 64'(1) << r3_batch : 64'd0;

  always_ff @(posedge batch_table_clk) begin
    if (rst) begin
      all_sent <= '0;
    end else begin
      all_sent <= (all_sent & ~retired_bit) | last_sent_bit;
    end
  end

  // Fan the retired lanes out to the slot table. Each slot holds its verdict as two
  // marks, so the fan-out needs two networks rather than three: accept sets the low
  // mark, terminate the high one, and ignore or a reserved code both. A slot with
  // either mark is ready.
  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      mark_low_lanes[lane] = retire_lanes[lane] & (lane_code[lane] != 2'd2);
      mark_high_lanes[lane] = retire_lanes[lane] & (lane_code[lane] != 2'd1);
    end
  end

  for (genvar slot = 0; slot < 256; slot++) begin : g_fan_out
    logic [31:0] lane_match;

    always_comb begin
      for (int lane = 0; lane < 32; lane++) begin
        lane_match[lane] = lane_slot[lane] == 8'(slot);
      end
    end

    assign slot_marks[2*slot] = |(lane_match & mark_low_lanes);
    assign slot_marks[2*slot+1] = |(lane_match & mark_high_lanes);
    assign slot_ready[slot] = |slot_verdict[2*slot +: 2];
  end

  // Keep the marks until resume picks the slot
  hbu_clock_gate u_slot_table_gate (
    .clk         (clk),
    .enable      (rst | r3_valid | slot_pick),
    .test_enable (scan_en),
    .gated_clk   (slot_table_clk)
  );

  always_ff @(posedge slot_table_clk) begin
    for (int slot = 0; slot < 256; slot++) begin
      if (rst) begin
        slot_verdict[2*slot +: 2] <= 2'd0;
      end else if (slot_marks[2*slot +: 2] != 2'd0) begin
        slot_verdict[2*slot +: 2] <= slot_marks[2*slot +: 2];
      end else if (slot_pick && slot_pick_id == 8'(slot)) begin
        slot_verdict[2*slot +: 2] <= 2'd0;
      end
    end
  end

endmodule
