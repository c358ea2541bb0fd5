// Batch dispatch
module hbu_dispatch (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         phase_odd,
  input  logic         bist_active,

  output logic         bin_take,
  input  logic         bin_closed_any,
  input  logic         bin_offer_next,
  input  logic [7:0]   bin_take_head,
  input  logic [5:0]   bin_take_count,
  input  logic [15:0]  bin_take_material,

  output logic         link_read,
  output logic [7:0]   link_read_slot,
  input  logic [7:0]   link_rdata,

  output logic         cand_read,
  output logic [7:0]   cand_read_slot,
  input  logic [127:0] cand_rdata,

  output logic         dispatch_valid,
  output logic [143:0] dispatch_data,
  input  logic         dispatch_credit,
  output logic [7:0]   credit_count,

  output logic         batch_any_in_flight,
  output logic [6:0]   batches_in_flight,
  output logic [63:0]  batch_in_flight,
  output logic [63:0]  batch_generation,
  input  logic         batch_retire,
  input  logic [5:0]   batch_retire_id,
  input  logic         judge_r2,
  input  logic         judge_r3,

  output logic         lane_sent,
  output logic [5:0]   lane_sent_batch,
  output logic [4:0]   lane_sent_lane,
  output logic         lane_sent_last,

  output logic         row_valid,
  output logic [5:0]   row_batch,
  output logic [255:0] row_slots,
  output logic         row_write,

  output logic [6:0]   error_set
);

  localparam int ERROR_CREDIT_OVERFLOW = 4;

  logic         unit_enable;
  logic         unit_clk;
  logic         judge_r4;
  logic         flight_enable;
  logic         credit_clk;

  // Batch ID state
  logic         id_free_any_q;
  logic [5:0]   id_next_q;
  logic [63:0]  id_free_map;
  logic [3:0]   id_group_low [4];
  logic [3:0]   id_group_any;
  logic [1:0]   id_group;
  logic [5:0]   id_search;

  // Walk state
  logic         walking;
  logic         header_pending;
  logic [7:0]   walk_slot;
  logic [4:0]   walk_lane;
  logic [4:0]   walk_last_lane;
  logic         walk_last;
  logic [5:0]   walk_batch;
  logic         walk_generation;
  logic [5:0]   walk_count;
  logic [15:0]  walk_material;
  logic         link_inflight;
  logic         next_have;
  logic [7:0]   next_slot;
  logic [7:0]   next_known;
  logic         cand_go;
  logic         consume;

  // Lane beat waiting for its candidate
  logic         lane_pending;
  logic [4:0]   pending_lane;
  logic         pending_last;
  logic [7:0]   pending_slot;

  // Beat register
  logic         beat_kind;
  logic         beat_generation;
  logic [5:0]   beat_batch;
  logic         beat_last;
  logic [4:0]   beat_lane;
  logic [127:0] beat_payload;
  logic         row_claim;

  logic         credit_in;
  logic         credit_overflow;

  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    lowest_of_16 = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_16 = 4'(i);
      end
    end
  endfunction

  // Open the unit gate while a bin waits, a batch is sent or a batch retires
  // With batches in flight and nothing to send, only a retirement changes the
  // unit: the ID table in the retirement's R3 cycle, announced by R2 a cycle
  // ahead, and the ID search in the odd cycle after it. A bin that closes
  // meanwhile is taken in its first even cycle, as with the gate open.
  always_ff @(posedge clk) begin
    judge_r4 <= judge_r3 & ~rst;
  end

  assign flight_enable = batch_any_in_flight & (judge_r2 | judge_r3 | judge_r4 | bin_offer_next);

  always_ff @(posedge clk) begin
    unit_enable <= rst | bin_closed_any | bin_take | flight_enable | walking
                 | dispatch_valid | row_valid | row_write;
  end

  hbu_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Take a closed bin in an even cycle, so that its header leaves in an even cycle
  // between the lane beats, which leave in odd cycles
  assign bin_take = ~phase_odd & unit_enable & bin_closed_any & id_free_any_q & ~walking
                  & (credit_count != 8'd0) & ~bist_active;

  // Read the link word in even cycles, first of the bin's head in the take cycle
  assign walk_last = walk_lane == walk_last_lane;
  assign link_read = ~phase_odd
                   & ((bin_take & (bin_take_count != 6'd1))
                      | (walking & ~walk_last & ~next_have));
  assign link_read_slot = walking ? walk_slot : bin_take_head;

  // Read the candidate in odd cycles, one lane for each credit
  assign next_known = link_inflight ? link_rdata : next_slot;
  assign cand_go = phase_odd & walking & (credit_count != 8'd0) & ~bist_active
                 & (walk_last | link_inflight | next_have);
  assign cand_read = cand_go;
  assign cand_read_slot = walk_slot;

  assign consume = bin_take | cand_go;

  // Step the walk
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      walking <= 1'b0;
      header_pending <= 1'b0;
      link_inflight <= 1'b0;
      next_have <= 1'b0;
      lane_pending <= 1'b0;
    end else begin
      link_inflight <= link_read;
      lane_pending <= cand_go;
      header_pending <= bin_take;
      if (bin_take) begin
        walking <= 1'b1;
        next_have <= 1'b0;
      end else if (cand_go) begin
        walking <= ~walk_last;
        next_have <= 1'b0;
      end else if (link_inflight) begin
        next_have <= 1'b1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (bin_take) begin
      walk_slot <= bin_take_head;
      walk_lane <= 5'd0;
      walk_last_lane <= 5'(bin_take_count - 6'd1);
      walk_batch <= id_next_q;
      walk_generation <= ~batch_generation[id_next_q];
      walk_count <= bin_take_count;
      walk_material <= bin_take_material;
    end else if (cand_go) begin
      walk_slot <= next_known;
      walk_lane <= walk_lane + 5'd1;
    end
    if (link_inflight && !cand_go) begin
      next_slot <= link_rdata;
    end
    if (cand_go) begin
      pending_lane <= walk_lane;
      pending_last <= walk_last;
      pending_slot <= walk_slot;
    end
  end

  // Load lanes into the beat register in even cycles and headers in odd ones
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      dispatch_valid <= 1'b0;
    end else begin
      dispatch_valid <= lane_pending | header_pending;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (lane_pending) begin
      beat_kind <= 1'b1;
      beat_generation <= walk_generation;
      beat_batch <= walk_batch;
      beat_last <= pending_last;
      beat_lane <= pending_lane;
      beat_payload <= cand_rdata;
    end else if (header_pending) begin
      beat_kind <= 1'b0;
      beat_generation <= walk_generation;
      beat_batch <= walk_batch;
      beat_last <= 1'b0;
      beat_lane <= 5'd0;
      beat_payload <= {106'd0, walk_count, walk_material};
    end
  end

  assign dispatch_data = {beat_kind, 2'b00, beat_generation, beat_batch, beat_last, beat_lane,
                          beat_payload};

  assign lane_sent = dispatch_valid & beat_kind;
  assign lane_sent_batch = beat_batch;
  assign lane_sent_lane = beat_lane;
  assign lane_sent_last = beat_last;

  // Lane row. The header on the port claims the register, never before the row
  // of the batch before has been written.
  assign row_claim = dispatch_valid & ~beat_kind;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      row_write <= 1'b0;
    end else begin
      row_valid <= row_claim | (row_valid & ~row_write);
      row_write <= lane_sent & beat_last;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (row_claim) begin
      row_batch <= walk_batch;
    end
    for (int lane = 0; lane < 32; lane++) begin
      if (lane_pending && pending_lane == 5'(lane)) begin
        row_slots[8*lane +: 8] <= pending_slot;
      end
    end
  end

  // Batch IDs in flight and their generations. An ID is in flight from the cycle
  // in which its header is on the port, as return matching judges verdicts by it.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      batch_in_flight <= '0;
      batch_generation <= '0;
      batches_in_flight <= 7'd0;
    end else begin
      for (int id = 0; id < 64; id++) begin
        if (header_pending && walk_batch == 6'(id)) begin
          batch_in_flight[id] <= 1'b1;
          batch_generation[id] <= walk_generation;
        end else if (batch_retire && batch_retire_id == 6'(id)) begin
          batch_in_flight[id] <= 1'b0;
        end
      end
      batches_in_flight <= batches_in_flight + {6'd0, header_pending} - {6'd0, batch_retire};
    end
  end

  assign batch_any_in_flight = (batches_in_flight != 7'd0) | header_pending;

  // Find a free batch ID in odd cycles, with the ID taken in the even cycle before
  // masked out until its header marks it in flight
  for (genvar id = 0; id < 64; id++) begin : g_id_free
    assign id_free_map[id] = ~batch_in_flight[id] & ~(header_pending & (walk_batch == 6'(id)));
  end

  for (genvar g = 0; g < 4; g++) begin : g_id_group
    assign id_group_any[g] = |id_free_map[16*g +: 16];
    assign id_group_low[g] = lowest_of_16(id_free_map[16*g +: 16]);
  end

  assign id_group = 2'(lowest_of_16({12'd0, id_group_any}));
  assign id_search = {id_group, id_group_low[id_group]};

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      id_free_any_q <= 1'b1;
      id_next_q <= 6'd0;
    end else if (phase_odd) begin
      id_free_any_q <= |id_group_any;
      id_next_q <= id_search;
    end
  end

  // Register each credit before it is counted, so that the port ends on one flop.
  // Credits are ignored in reset.
  always_ff @(posedge clk) begin
    credit_in <= dispatch_credit & ~rst;
  end

  // Credit counter on its own leaf gate, so that credits returned while the unit
  // sleeps or the memory test runs are counted
  assign credit_overflow = credit_in & ~consume & (credit_count == 8'hFF);

  hbu_clock_gate u_credit_gate (
    .clk         (clk),
    .enable      (credit_in | consume | rst),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (rst) begin
      credit_count <= 8'd0;
    end else if (!credit_overflow) begin
      credit_count <= credit_count + {7'd0, credit_in} - {7'd0, consume};
    end
  end

  assign error_set = 7'(credit_overflow) << ERROR_CREDIT_OVERFLOW;

  // Check the schedule, the credits and the row register
  assert property (@(posedge clk) disable iff (rst) !(consume && credit_count == 8'd0));
  assert property (@(posedge clk) disable iff (rst) !(bin_take && batch_in_flight[id_next_q]));
  assert property (@(posedge clk) disable iff (rst)
    !(header_pending && batch_in_flight[walk_batch]));
  assert property (@(posedge clk) disable iff (rst)
    !(batch_retire && !batch_in_flight[batch_retire_id]));
  assert property (@(posedge clk) disable iff (rst) !(row_claim && row_valid && !row_write));
  assert property (@(posedge clk) disable iff (rst)
    !(cand_go && !link_inflight && !next_have && !walk_last));

  // Check that the unit gate is open for every retirement, and for the ID search
  // after it while a batch is still in flight
  assert property (@(posedge clk) disable iff (rst) !(batch_retire && !unit_enable));
  assert property (@(posedge clk) disable iff (rst)
    !(phase_odd && ($past(batch_retire) || ($past(batch_retire, 2) && $past(batch_any_in_flight)))
      && !unit_enable));

endmodule
