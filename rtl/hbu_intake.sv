// Intake and slot allocation
module hbu_intake (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         phase_odd,

  input  logic         intake_valid,
  output logic         intake_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [671:0] intake_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         lookup_valid,
  output logic [15:0]  lookup_material,
  output logic         material_arrives,
  input  logic         lookup_hint,
  input  logic         lookup_accept,
  output logic         lookup_fire,
  output logic [7:0]   lookup_slot,
  output logic [12:0]  tag_write_data,

  output logic         intake_write,
  output logic [7:0]   intake_slot,
  output logic [511:0] intake_state,
  output logic [127:0] intake_candidate,

  input  logic         slot_release,
  input  logic [7:0]   slot_release_id,
  output logic         slots_full,
  output logic [8:0]   slots_held,

  input  logic         bist_hold,
  input  logic         bist_active,
  output logic         pipe_busy
);

  // Leave out ray flags 3:1, which are reserved and not stored.
  localparam int STORED = 669;

  logic               push;
  logic               write_pointer;
  logic               read_pointer;
  logic [1:0]         occupancy;
  logic [1:0]         occupancy_next;
  logic               entry0_clk;
  logic               entry1_clk;
  logic               control_enable;
  logic               control_clk;
  logic [STORED-1:0]  entry0;
  logic [STORED-1:0]  entry1;
  logic [639:0]       head_payload;
  logic [12:0]        head_tag;
  logic [15:0]        head_material;
  logic               i1_valid;

  logic               release_pending;
  logic [7:0]         release_id;
  logic [255:0]       release_onehot;
  logic [255:0]       slot_onehot;
  logic [255:0]       i2_onehot;
  logic [255:0]       free_map;
  logic [255:0]       search_map;
  logic [15:0]        group_any;
  logic [3:0]         group_low [16];
  logic [3:0]         search_group;
  logic               search_found;
  logic [7:0]         search_slot;
  logic [7:0]         offer_slot;

  logic               unit_enable;
  logic               unit_clk;

  function automatic logic [3:0] lowest_of_16(input logic [15:0] bits);
    lowest_of_16 = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (bits[i]) begin
        lowest_of_16 = 4'(i);
      end
    end
  endfunction

  // Gate each skid entry on its own
  assign push = intake_valid & intake_ready;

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
    entry0 <= intake_data[STORED-1:0];
  end

  always_ff @(posedge entry1_clk) begin
    entry1 <= intake_data[STORED-1:0];
  end

  assign head_payload = read_pointer ? entry1[639:0] : entry0[639:0];
  assign head_tag = read_pointer ? entry1[668:656] : entry0[668:656];

  // Keep the head's material in a register of its own, so that the bin compare
  // starts from a flop and not from the 669-bit head multiplexer.
  always_ff @(posedge clk) begin
    if (lookup_fire) begin
      head_material <= (occupancy == 2'd2) ? (read_pointer ? entry0[655:640] : entry1[655:640])
                                           : intake_data[655:640];
    end else if (occupancy == 2'd0 && intake_valid) begin
      head_material <= intake_data[655:640];
    end
  end

  // Tell binning that the head's material is replaced at the end of this cycle
  assign material_arrives = (occupancy == 2'd0) & intake_valid;

  // Keep the skid control and the release capture on a leaf gate outside the unit
  // gate, so that no transfer or release is lost while the unit sleeps.
  assign occupancy_next = occupancy + {1'b0, push} - {1'b0, lookup_fire};

  assign control_enable = rst | intake_valid | (occupancy != 2'd0) | ~intake_ready
                        | bist_hold | bist_active | slot_release | release_pending;

  hbu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      occupancy <= 2'd0;
      intake_ready <= 1'b0;
      i1_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (lookup_fire) begin
        read_pointer <= ~read_pointer;
      end
      occupancy <= occupancy_next;
      intake_ready <= ~occupancy_next[1] & ~bist_hold & ~bist_active;
      i1_valid <= phase_odd & (occupancy_next != 2'd0) & search_found;
    end
  end

  // Capture slot releases
  always_ff @(posedge control_clk) begin
    if (rst) begin
      release_pending <= 1'b0;
    end else begin
      release_pending <= slot_release;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_release) begin
      release_id <= slot_release_id;
    end
  end

  // Offer the skid head to I1
  assign lookup_valid = i1_valid & ~bist_hold & ~bist_active;
  assign lookup_material = head_material;
  assign lookup_slot = offer_slot;
  assign tag_write_data = head_tag;

  // Write the banks only when binning expects to take the ray, so that the 64-way
  // compare stays off the macro clock gate enables. A write that is not taken
  // lands in a free slot.
  assign intake_write = lookup_valid & lookup_hint;
  assign lookup_fire = intake_write & lookup_accept;
  assign intake_slot = offer_slot;
  assign intake_state = head_payload[511:0];
  assign intake_candidate = head_payload[639:512];

  // Compute the unit gate a cycle ahead
  always_ff @(posedge clk) begin
    unit_enable <= rst | (occupancy_next != 2'd0) | lookup_valid | slot_release | release_pending;
  end

  hbu_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Decode the slot in I2 and the slot released
  for (genvar i = 0; i < 256; i++) begin : g_decode
    assign slot_onehot[i] = offer_slot == 8'(i);
    assign i2_onehot[i] = pipe_busy & slot_onehot[i];
    assign release_onehot[i] = release_pending & (release_id == 8'(i));
  end

  // Find the lowest free slot in the odd cycle, with the slot taken in I1 masked
  // out while it is in I2. That slot leaves the map at the end of I2, which keeps
  // lookup_fire off the 256 map flops. A pending release is seen at once, so a
  // freed slot can be offered two cycles after its release.
  assign search_map = (free_map | release_onehot) & ~i2_onehot;

  for (genvar g = 0; g < 16; g++) begin : g_group
    assign group_any[g] = |search_map[16*g +: 16];
    assign group_low[g] = lowest_of_16(search_map[16*g +: 16]);
  end

  assign search_group = lowest_of_16(group_any);
  assign search_found = |group_any;
  assign search_slot = {search_group, group_low[search_group]};

  // Update the free map and count
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      free_map <= '1;
      offer_slot <= 8'd0;
      slots_held <= 9'd0;
      pipe_busy <= 1'b0;
    end else begin
      free_map <= search_map;
      if (phase_odd) begin
        offer_slot <= search_slot;
      end
      slots_held <= slots_held + {8'd0, lookup_fire} - {8'd0, release_pending};
      pipe_busy <= lookup_fire;
    end
  end

  // Count a pending release as freed already, since the count drops one cycle late
  assign slots_full = slots_held[8] & ~release_pending;

  // Check gating and slot use
  assert property (@(posedge clk) disable iff (rst) !(lookup_valid && !unit_enable));
  assert property (@(posedge clk) disable iff (rst) !(release_pending && !unit_enable));
  assert property (@(posedge clk) disable iff (rst) !(lookup_fire && !free_map[offer_slot]));
  assert property (@(posedge clk) disable iff (rst) !(pipe_busy && search_map[offer_slot]));
  assert property (@(posedge clk) disable iff (rst)
    32'(slots_held) == $countones(~free_map) + 32'(pipe_busy));
  assert property (@(posedge clk) disable iff (rst)
    !(release_pending && free_map[release_id]));

endmodule
