// Material binning
module hbu_binning #(
  parameter int NUM_BINS = 64
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         phase_odd,

  input  logic         lookup_valid,
  input  logic [15:0]  lookup_material,
  input  logic         material_arrives,
  output logic         lookup_hint,
  output logic         lookup_accept,
  input  logic         lookup_fire,
  input  logic [7:0]   lookup_slot,

  output logic         link_write,
  output logic [7:0]   link_slot,
  output logic [7:0]   link_next,

  input  logic         slots_full,
  input  logic [255:0] slot_ready,
  input  logic         merge_busy,
  input  logic         batch_any_in_flight,
  input  logic [9:0]   age_limit,

  input  logic         bin_take,
  output logic         bin_closed_any,
  output logic         bin_offer_next,
  output logic [7:0]   bin_take_head,
  output logic [5:0]   bin_take_count,
  output logic [15:0]  bin_take_material,
  output logic [6:0]   bins_in_use
);

  localparam int INDEX = $clog2(NUM_BINS);
  localparam int SEARCH_GROUPS = (NUM_BINS + 15) / 16;
  localparam int AGE_GROUPS = (NUM_BINS + 7) / 8;
  localparam int AGE_LEAVES = 1 << $clog2(AGE_GROUPS);

  // Bin table, with the state on the unit gate and the data on the table gate
  logic [NUM_BINS-1:0] bin_open;
  logic [NUM_BINS-1:0] bin_closed;
  logic [NUM_BINS-1:0] bin_wrapped;
  logic [15:0]         bin_material [NUM_BINS];
  logic [7:0]          bin_head [NUM_BINS];
  logic [5:0]          bin_count [NUM_BINS];
  logic [9:0]          bin_stamp [NUM_BINS];

  logic                unit_enable;
  logic                unit_clk;
  logic                table_clk;
  logic [9:0]          age_now;
  logic                age_wrap;

  // Lookup
  logic [NUM_BINS-1:0] match;
  logic                match_any;
  logic                match_any_q;
  logic                arrived_q;
  logic [7:0]          old_head;
  logic [5:0]          old_count;
  logic [5:0]          new_count;
  logic                append;
  logic                allocate;
  logic [NUM_BINS-1:0] append_onehot;
  logic [NUM_BINS-1:0] alloc_onehot;
  logic                free_any_q;
  logic [INDEX-1:0]    alloc_bin_q;

  // Closing
  logic [10:0]         bin_key [NUM_BINS];
  logic [10:0]         limit_key;
  logic [NUM_BINS-1:0] aged;
  logic [NUM_BINS-1:0] close;
  logic                closed_any;
  logic                room_for_candidate;
  logic                room_for_slots;
  logic                force_close;
  logic                oldest_valid_q;
  logic [INDEX-1:0]    oldest_bin_q;

  // Oldest bin search, as heaps with the root at 1
  logic                node_valid [AGE_GROUPS*16];
  logic [10:0]         node_key [AGE_GROUPS*16];
  logic [INDEX-1:0]    node_index [AGE_GROUPS*16];
  logic                group_valid_q [AGE_GROUPS];
  logic [10:0]         group_key_q [AGE_GROUPS];
  logic [INDEX-1:0]    group_index_q [AGE_GROUPS];
  logic                final_valid [2*AGE_LEAVES];
  logic [10:0]         final_key [2*AGE_LEAVES];
  logic [INDEX-1:0]    final_index [2*AGE_LEAVES];

  // Offer
  logic [INDEX-1:0]    offer_bin;
  logic [INDEX-1:0]    last_taken;
  logic [NUM_BINS-1:0] take_onehot;
  logic [NUM_BINS-1:0] offer_map;
  logic [NUM_BINS-1:0] offer_upper;
  logic                offer_found;
  logic [INDEX-1:0]    offer_next;
  logic [NUM_BINS-1:0] offer_onehot;

  // Searches
  logic [NUM_BINS-1:0] free_map;
  logic                free_found;
  logic [INDEX-1:0]    free_next;
  logic                upper_found;
  logic [INDEX-1:0]    upper_next;
  logic                wrap_found;
  logic [INDEX-1:0]    wrap_next;

  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    lowest_of_16 = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_16 = 4'(i);
      end
    end
  endfunction

  // Lowest set bit, as a group search and a search inside the group
  function automatic logic [INDEX:0] lowest_bin(input logic [NUM_BINS-1:0] bits);
    logic [SEARCH_GROUPS*16-1:0] padded;
    logic [15:0]                 group_any;
    logic [3:0]                  group_low [SEARCH_GROUPS];
    logic [3:0]                  group;
    logic [INDEX-1:0]            index;
    padded = '0;
    padded[NUM_BINS-1:0] = bits;
    group_any = '0;
    for (int g = 0; g < SEARCH_GROUPS; g++) begin
      group_any[g] = |padded[16*g +: 16];
      group_low[g] = lowest_of_16(padded[16*g +: 16]);
    end
    group = lowest_of_16(group_any);
    index = INDEX'({group, 4'd0});
    for (int g = 0; g < SEARCH_GROUPS; g++) begin
      if (group == 4'(g)) begin
        index = INDEX'({group, group_low[g]});
      end
    end
    lowest_bin = {|group_any, index};
  endfunction

  function automatic logic older(input logic first_valid, input logic [10:0] first_key,
                                 input logic second_valid, input logic [10:0] second_key);
    older = second_valid && (!first_valid || second_key < first_key);
  endfunction

  // Open the unit gate while a bin is in use and after a lookup
  always_ff @(posedge clk) begin
    unit_enable <= rst | lookup_valid | (|bin_open) | (|bin_closed);
  end

  hbu_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable | lookup_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Clock the table on the I1 stage-valid bit, so that the match results end on
  // data pins and not on gate enables.
  hbu_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (lookup_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // Compare the candidate with every open bin
  for (genvar b = 0; b < NUM_BINS; b++) begin : g_match
    assign match[b] = bin_open[b] & (bin_material[b] == lookup_material);
  end

  assign match_any = |match;

  always_comb begin
    old_head = 8'd0;
    old_count = 6'd0;
    for (int b = 0; b < NUM_BINS; b++) begin
      old_head = old_head | (match[b] ? bin_head[b] : 8'd0);
      old_count = old_count | (match[b] ? bin_count[b] : 6'd0);
    end
  end

  assign new_count = old_count + 6'd1;

  // Accept on a hit or a free bin
  assign lookup_accept = match_any | free_any_q;
  // The match of the cycle before describes the head only if no material arrived
  // then, so an arrival sets the hint and the decision is left to lookup_accept.
  assign lookup_hint = match_any_q | free_any_q | arrived_q;
  assign append = lookup_fire & match_any;
  assign allocate = lookup_fire & ~match_any;

  // Build an entry's append enable without the 64-way OR, because a hit is always
  // accepted.
  for (genvar b = 0; b < NUM_BINS; b++) begin : g_alloc
    assign append_onehot[b] = lookup_valid & lookup_hint & match[b];
    assign alloc_onehot[b] = allocate & (alloc_bin_q == INDEX'(b));
  end

  // Append or open. Every entry sees the same data, so only the enables depend
  // on the match.
  always_ff @(posedge table_clk) begin
    for (int b = 0; b < NUM_BINS; b++) begin
      if (alloc_onehot[b] || append_onehot[b]) begin
        bin_head[b] <= lookup_slot;
        bin_count[b] <= alloc_onehot[b] ? 6'd1 : new_count;
      end
      if (alloc_onehot[b]) begin
        bin_material[b] <= lookup_material;
        bin_stamp[b] <= age_now;
      end
    end
  end

  // Compare ages as 11-bit keys, each a stamp with a bit that says whether the
  // counter has wrapped since. A smaller key is an older bin, and a bin has reached
  // the limit when its key is at most that of the counter minus the limit.
  assign age_wrap = age_now == 10'd1023;
  assign limit_key = {1'b1, age_now} - {1'b0, age_limit};

  for (genvar b = 0; b < NUM_BINS; b++) begin : g_age
    assign bin_key[b] = {~bin_wrapped[b], bin_stamp[b]};
    assign aged[b] = bin_open[b] & (bin_key[b] <= limit_key);
  end

  // Make room by closing the oldest open bin, only when nothing else will
  assign closed_any = |bin_closed;
  assign room_for_candidate = lookup_valid & ~match_any & ~free_any_q;
  assign room_for_slots = slots_full & ~batch_any_in_flight & ~(|slot_ready) & ~merge_busy;
  assign force_close = (room_for_candidate | room_for_slots) & ~closed_any
                     & oldest_valid_q & bin_open[oldest_bin_q];

  for (genvar b = 0; b < NUM_BINS; b++) begin : g_close
    assign close[b] = bin_open[b]
                    & (aged[b]
                       | (append_onehot[b] & (old_count == 6'd31))
                       | (force_close & (oldest_bin_q == INDEX'(b))));
    assign take_onehot[b] = bin_take & (offer_bin == INDEX'(b));
  end

  // Update bin states and the age counter
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      bin_open <= '0;
      bin_closed <= '0;
      bin_wrapped <= '0;
      age_now <= 10'd0;
      bins_in_use <= 7'd0;
    end else begin
      bin_open <= (bin_open & ~close) | alloc_onehot;
      bin_closed <= (bin_closed & ~take_onehot) | close;
      for (int b = 0; b < NUM_BINS; b++) begin
        bin_wrapped[b] <= alloc_onehot[b] ? age_wrap : (bin_wrapped[b] | age_wrap);
      end
      age_now <= age_now + 10'd1;
      bins_in_use <= bins_in_use + {6'd0, allocate} - {6'd0, bin_take};
    end
  end

  // Find the first free bin in odd cycles, after the even cycle's allocation
  assign free_map = ~(bin_open | bin_closed);
  assign {free_found, free_next} = lowest_bin(free_map);

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      free_any_q <= 1'b1;
      alloc_bin_q <= '0;
      match_any_q <= 1'b0;
      arrived_q <= 1'b0;
    end else begin
      if (phase_odd) begin
        free_any_q <= free_found;
        alloc_bin_q <= free_next;
      end
      match_any_q <= match_any;
      arrived_q <= material_arrives;
    end
  end

  // Register the link word for I2
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      link_write <= 1'b0;
    end else begin
      link_write <= append;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (lookup_fire) begin
      link_slot <= lookup_slot;
      link_next <= old_head;
    end
  end

  // Pick the oldest open bin over two registered stages. A choice that has gone
  // stale is caught by the open check in force_close and waits a cycle.
  always_comb begin
    for (int g = 0; g < AGE_GROUPS; g++) begin
      for (int i = 0; i < 8; i++) begin
        if (8*g + i < NUM_BINS) begin
          node_valid[16*g+8+i] = bin_open[8*g+i];
          node_key[16*g+8+i] = bin_key[8*g+i];
        end else begin
          node_valid[16*g+8+i] = 1'b0;
          node_key[16*g+8+i] = '0;
        end
        node_index[16*g+8+i] = INDEX'(8*g+i);
      end
      for (int i = 7; i >= 1; i--) begin
        if (older(node_valid[16*g+2*i], node_key[16*g+2*i],
                  node_valid[16*g+2*i+1], node_key[16*g+2*i+1])) begin
          node_valid[16*g+i] = node_valid[16*g+2*i+1];
          node_key[16*g+i] = node_key[16*g+2*i+1];
          node_index[16*g+i] = node_index[16*g+2*i+1];
        end else begin
          node_valid[16*g+i] = node_valid[16*g+2*i];
          node_key[16*g+i] = node_key[16*g+2*i];
          node_index[16*g+i] = node_index[16*g+2*i];
        end
      end
      node_valid[16*g] = 1'b0;
      node_key[16*g] = '0;
      node_index[16*g] = '0;
    end
  end

  always_ff @(posedge unit_clk) begin
    for (int g = 0; g < AGE_GROUPS; g++) begin
      if (rst) begin
        group_valid_q[g] <= 1'b0;
      end else begin
        group_valid_q[g] <= node_valid[16*g+1];
      end
      group_key_q[g] <= node_key[16*g+1];
      group_index_q[g] <= node_index[16*g+1];
    end
  end

  always_comb begin
    for (int g = 0; g < AGE_LEAVES; g++) begin
      if (g < AGE_GROUPS) begin
        final_valid[AGE_LEAVES+g] = group_valid_q[g];
        final_key[AGE_LEAVES+g] = group_key_q[g];
        final_index[AGE_LEAVES+g] = group_index_q[g];
      end else begin
        final_valid[AGE_LEAVES+g] = 1'b0;
        final_key[AGE_LEAVES+g] = '0;
        final_index[AGE_LEAVES+g] = '0;
      end
    end
    for (int i = AGE_LEAVES - 1; i >= 1; i--) begin
      if (older(final_valid[2*i], final_key[2*i], final_valid[2*i+1], final_key[2*i+1])) begin
        final_valid[i] = final_valid[2*i+1];
        final_key[i] = final_key[2*i+1];
        final_index[i] = final_index[2*i+1];
      end else begin
        final_valid[i] = final_valid[2*i];
        final_key[i] = final_key[2*i];
        final_index[i] = final_index[2*i];
      end
    end
    final_valid[0] = 1'b0;
    final_key[0] = '0;
    final_index[0] = '0;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      oldest_valid_q <= 1'b0;
      oldest_bin_q <= '0;
    end else begin
      oldest_valid_q <= final_valid[1];
      oldest_bin_q <= final_index[1];
    end
  end

  // Offer closed bins in turn from the one after the last taken, with the bin
  // being taken masked out, so that no closed bin waits for ever
  assign offer_map = bin_closed & ~take_onehot;

  assign offer_upper[0] = 1'b0;

  for (genvar b = 1; b < NUM_BINS; b++) begin : g_upper
    assign offer_upper[b] = offer_map[b] & (INDEX'(b) > last_taken);
  end

  assign {upper_found, upper_next} = lowest_bin(offer_upper);
  assign {wrap_found, wrap_next} = lowest_bin(offer_map);
  assign offer_found = upper_found | wrap_found;
  assign offer_next = upper_found ? upper_next : wrap_next;
  assign bin_offer_next = offer_found;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      bin_closed_any <= 1'b0;
      offer_bin <= '0;
      last_taken <= '0;
    end else begin
      bin_closed_any <= offer_found;
      offer_bin <= offer_next;
      if (bin_take) begin
        last_taken <= offer_bin;
      end
    end
  end

  // Register the offered bin's fields
  for (genvar b = 0; b < NUM_BINS; b++) begin : g_offer
    assign offer_onehot[b] = offer_next == INDEX'(b);
  end

  always_ff @(posedge unit_clk) begin
    bin_take_head <= '0;
    bin_take_count <= '0;
    bin_take_material <= '0;
    for (int b = 0; b < NUM_BINS; b++) begin
      if (offer_onehot[b]) begin
        bin_take_head <= bin_head[b];
        bin_take_count <= bin_count[b];
        bin_take_material <= bin_material[b];
      end
    end
  end

  // Check the table, and that the hint covers every candidate that is accepted
  assert property (@(posedge clk) disable iff (rst) !(lookup_valid && lookup_accept && !lookup_hint));
  assert property (@(posedge clk) disable iff (rst) !(lookup_fire && !lookup_accept));
  assert property (@(posedge clk) disable iff (rst) !(allocate && !free_map[alloc_bin_q]));
  assert property (@(posedge clk) disable iff (rst) !(bin_take && !bin_closed[offer_bin]));
  assert property (@(posedge clk) disable iff (rst)
    !((|bin_open || |bin_closed) && !unit_enable));
  assert property (@(posedge clk) disable iff (rst) (match & (match - 1)) == 0);
  assert property (@(posedge clk) disable iff (rst) !((|append_onehot) && !lookup_fire));
  assert property (@(posedge clk) disable iff (rst) !(|(bin_open & bin_closed)));

endmodule
