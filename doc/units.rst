Unit connections
================

The top ``sutlej_hbu`` holds the units below and only wires them together. Every
signal is on ``clk`` unless it says otherwise. ``phase_odd`` is 0 in even cycles and 1
in odd cycles, and is 0 in the first cycle after the core reset. ``rst`` is the
synchronized core reset, active high, which every unit on ``clk`` uses as a synchronous
reset. ``reg_rst`` is the synchronized register port reset on ``reg_clk``. Every unit
that holds a clock gate also takes ``scan_en``, which opens its gates in scan shift.

Instances
---------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_reset_sync``
     - ``hbu_reset_sync`` (two instances, ``u_reset_sync`` and ``u_reg_reset_sync``)
     - asynchronous assert, two-flop release, held released when ``test_mode`` is 1
   * - ``u_intake``
     - ``hbu_intake``
     - intake skid buffer, free slot map, slot allocation, I1 and I2 control
   * - ``u_state_store``
     - ``hbu_state_store``
     - ``phase_odd``, four state banks, two candidate banks, commit bank, link RAM
   * - ``u_binning``
     - ``hbu_binning``
     - bin table, lookup and update, closing rules, link word for I2
   * - ``u_dispatch``
     - ``hbu_dispatch``
     - batch ID free map and generations, link walk, beats, credits, lane row register
   * - ``u_return``
     - ``hbu_return``
     - verdict skid buffer, lane map and its arbitration, R1 to R3, outstanding and
       all-sent bits, slot table (ready and verdict)
   * - ``u_resume``
     - ``hbu_resume``
     - ray tag table, ready pick, M1 read, merge, two-entry output queue
   * - ``u_regs``
     - ``hbu_regs``
     - register port, its crossing, and the registers on ``clk``. The request level
       crosses to ``clk`` in ``u_request_sync`` and the acknowledge level back in
       ``u_ack_sync`` (``hbu_sync``, two flops without reset). The held command
       (``port_write``, ``port_addr``, ``port_wdata``) is taken into ``command_*`` on a
       gate enabled from ``u_request_sync``, and the held read value ``read_hold`` into
       ``reg_rdata`` on a gate enabled from ``u_ack_sync``.
   * - ``u_bist``
     - ``hbu_bist``
     - March C- over the nine macros, start handshake
   * - ``u_tex_pipe``
     - ``hbu_tex_pipe``
     - two pass-through stages (``hbu_tex_stage``), ``u_stage1`` by the west edge and
       ``u_stage2`` by the east edge

Macros
------

Each macro is the instance ``u_macro`` inside its wrapper.

.. list-table::
   :header-rows: 1

   * - wrapper instance
     - wrapper
     - macro
     - BIST index
   * - ``u_state_store.g_state[0].u_state_bank`` to ``g_state[3].u_state_bank``
     - ``hbu_sram_256x128``
     - ``fakeram_256x128``
     - 0 to 3
   * - ``u_state_store.u_cand_bank0``, ``u_cand_bank1``
     - ``hbu_sram_256x64``
     - ``fakeram_256x64``
     - 4, 5
   * - ``u_state_store.u_commit_bank``
     - ``hbu_sram_256x64``
     - ``fakeram_256x64``
     - 6
   * - ``u_state_store.u_link_ram``
     - ``hbu_sram_256x32``
     - ``fakeram7_256x32``
     - 7
   * - ``u_return.u_lane_map``
     - ``hbu_sram_64x256``
     - ``fakeram7_64x256``
     - 8

State bank n holds ray state bits 128n+127:128n. Candidate bank 0 holds candidate bits
63:0 and bank 1 bits 127:64. The commit bank holds candidate bits 63:0 again. The link
RAM holds the next slot in bits 7:0 and writes 31:8 as zero. A lane map row holds the
slot of lane n in bits 8n+7:8n.

Wrappers
--------

Every wrapper has the same ports, with ``W`` the word width and ``A`` the address width.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``scan_en``
     - in
     - 1
     - clock, and the test enable of the macro clock gate
   * - ``ce``, ``we``
     - in
     - 1
     - functional access, write when ``we`` is 1
   * - ``addr``, ``wdata``
     - in
     - A, W
     - functional address and data
   * - ``rdata``
     - out
     - W
     - read data, valid in the cycle after a read only
   * - ``bist_active``
     - in
     - 1
     - the BIST side owns the macro
   * - ``bist_ce``, ``bist_we``
     - in
     - 1
     - BIST access
   * - ``bist_addr``
     - in
     - 8
     - BIST address. The 64-word wrapper takes no access when bits 7:6 are not zero
   * - ``bist_data``
     - in
     - 1
     - background bit, written to every bit of the word
   * - ``bist_check``
     - in
     - 1
     - compare ``rdata`` in this cycle with ``bist_expect``
   * - ``bist_expect``
     - in
     - 1
     - expected value of every bit
   * - ``bist_mismatch``
     - out
     - 1
     - ``bist_check`` and some bit of ``rdata`` differs from ``bist_expect``

The macro clock is gated with the selected chip enable, so the macro sees an edge only
on an access.

Access schedule
---------------

.. list-table::
   :header-rows: 1

   * - phase
     - state banks
     - commit bank
     - candidate banks
     - link RAM
   * - even
     - intake write (I1)
     - intake write (I1)
     - intake write (I1)
     - dispatch read
   * - odd
     - resume read (M1)
     - resume read (M1)
     - dispatch read
     - intake write (I2)

Signals between units
---------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - function
   * - ``phase_odd``
     - state store
     - all
     - even or odd cycle
   * - ``intake_write``, ``intake_slot[7:0]``, ``intake_state[511:0]``,
       ``intake_candidate[127:0]``
     - intake
     - state store
     - I1 write of state, candidate and commit record, even cycles only
   * - ``link_write``, ``link_slot[7:0]``, ``link_next[7:0]``
     - binning
     - state store
     - I2 link write, ``link[link_slot] = link_next``, odd cycles only
   * - ``link_read``, ``link_read_slot[7:0]``, ``link_rdata[7:0]``
     - dispatch, state store
     - state store, dispatch
     - link read on an even cycle, data in the next cycle
   * - ``cand_read``, ``cand_read_slot[7:0]``, ``cand_rdata[127:0]``
     - dispatch, state store
     - state store, dispatch
     - candidate read on an odd cycle, data in the next cycle
   * - ``state_read``, ``state_read_slot[7:0]``, ``state_rdata[511:0]``,
       ``commit_rdata[63:0]``
     - resume, state store
     - state store, resume
     - state and commit read on an odd cycle (M1), data in the next cycle (M2)
   * - ``lookup_valid``, ``lookup_material[15:0]``
     - intake
     - binning, resume
     - a ray is offered to I1 in this even cycle. ``lookup_valid`` is the I1
       stage-valid flop masked by ``bist_hold`` and ``bist_active`` and opens the bin
       table gates. ``lookup_material`` comes from the skid head. ``lookup_valid`` is 1
       whenever ``lookup_fire`` is 1
   * - ``material_arrives``
     - intake
     - binning
     - a ray is offered to the empty skid buffer in this cycle (``intake_valid`` with
       no entry held), so the head's material is replaced at the end of the cycle
   * - ``lookup_hint``
     - binning
     - intake
     - 1 when the skid head hit an open bin in the cycle before, a free bin is
       waiting, or a material arrived at the empty skid buffer in the cycle before,
       all taken from flops. It is 1 for every candidate that I1 accepts, which an
       assertion checks. The banks are written only when it is 1, so the bin compare
       never reaches a macro clock gate. A write without ``lookup_fire`` lands in the
       free slot that is offered
   * - ``lookup_accept``
     - binning
     - intake
     - the candidate can join an open bin of its material or open a free one
   * - ``lookup_fire``, ``lookup_slot[7:0]``
     - intake
     - binning, resume
     - I1 takes the ray into ``lookup_slot``, and the bin table updates
   * - ``tag_write_data[12:0]``
     - intake
     - resume
     - ray tag (11:0) and ``end_on_first_hit`` (12), written at ``lookup_slot`` on
       ``lookup_fire``. Resume registers both on ``lookup_valid`` and writes its tag
       table one cycle later.
   * - ``slots_full``
     - intake
     - binning
     - every slot is held and no release waits to be counted (bit 8 of
       ``slots_held``, masked by the pending release in the cycle after
       ``slot_release``)
   * - ``pipe_busy``
     - intake
     - BIST
     - a ray is in I2. No ray enters I1 while ``bist_hold`` is 1
   * - ``slots_held[8:0]``
     - intake
     - registers, BIST
     - count of held slots
   * - ``slot_release``, ``slot_release_id[7:0]``
     - resume
     - intake
     - the slot is free again (M2)
   * - ``merge_busy``
     - resume
     - binning
     - a slot picked in M0 is in resume merge, from the cycle after the pick until
       its release in M2
   * - ``bin_take``, ``bin_closed_any``, ``bin_take_head[7:0]``,
       ``bin_take_count[5:0]``, ``bin_take_material[15:0]``
     - dispatch, binning
     - binning, dispatch
     - a closed bin is offered from registers. ``bin_take`` takes it in an even cycle
       and frees its entry
   * - ``bins_in_use[6:0]``
     - binning
     - registers
     - count of open and closed bins
   * - ``batch_any_in_flight``, ``batches_in_flight[6:0]``
     - dispatch
     - binning, registers, BIST
     - batch IDs in flight. ``batch_any_in_flight`` is also 1 from the take of a bin
       until its header leaves
   * - ``batch_in_flight[63:0]``, ``batch_generation[63:0]``
     - dispatch
     - return
     - the in-flight bit and current generation of each batch ID. Both change at the
       edge that puts the header on the port, so an ID is in flight from its header's
       cycle
   * - ``batch_retire``, ``batch_retire_id[5:0]``
     - return
     - dispatch
     - last lane of the batch retired, in the R3 cycle itself. Dispatch frees the ID
       and clears its in-flight bit at the edge that ends that cycle.
   * - ``judge_r2``, ``judge_r3``
     - return
     - dispatch
     - a verdict is in R2 or in R3 (``r2_valid``, ``r3_valid``). Dispatch opens its
       unit gate on them while batches are in flight, for the retirement in R3 and the
       batch ID search after it
   * - ``bin_offer_next``
     - binning
     - dispatch
     - ``bin_closed_any`` of the next cycle. Dispatch opens its unit gate on it while
       batches are in flight, so that a bin that closes then is taken in its first
       even cycle
   * - ``lane_sent``, ``lane_sent_batch[5:0]``, ``lane_sent_lane[4:0]``,
       ``lane_sent_last``
     - dispatch
     - return
     - a lane beat is on the dispatch port in this cycle, from the beat register
   * - ``row_valid``, ``row_batch[5:0]``, ``row_slots[255:0]``
     - dispatch
     - return
     - the lane row of the batch being sent, valid until its lane map write is done.
       The register is claimed at the end of the cycle in which the batch's header is
       on the port, which is never before the previous row's write, and a lane's slot
       is placed as its beat is loaded
   * - ``row_write``
     - dispatch
     - return
     - write ``row_slots`` to the lane map at ``row_batch`` in this cycle. The write wins
       over a verdict read
   * - ``slot_ready[255:0]``, ``slot_verdict[511:0]``
     - return
     - resume, binning
     - slot table, with a ready bit while the ray waits for resume and its verdict in
       two bits (1 accept, 2 terminate, 3 ignore or the reserved code, 0 while no
       verdict waits). A slot is ready when either bit is set, and both clear together.
   * - ``slot_pick``, ``slot_pick_id[7:0]``
     - resume
     - return
     - from a flop, in the cycle after M0 picked the slot. The slot's ready bit clears
       at the end of that cycle.
   * - ``credit_count[7:0]``
     - dispatch
     - registers
     - credits held
   * - ``age_limit[9:0]``
     - registers
     - binning
     - ``AGE_LIMIT``
   * - ``error_set[6:0]``
     - return, dispatch, BIST
     - registers
     - one-cycle pulses that set ``ERROR`` bits. Each unit drives its own bits and 0
       elsewhere. The top takes bits 3:0 from return (one cycle after R3), 4 from
       dispatch and 5 from BIST, and the registers set bit 6 themselves.
   * - ``bist_start``
     - registers
     - BIST
     - one-cycle pulse, bit 0 of a write to ``BIST``
   * - ``bist_hold``
     - BIST
     - intake, return
     - stop moving rays out of the intake skid buffer, and hold ``verdict_ready`` at 0
   * - ``bist_active``
     - BIST
     - intake, state store, dispatch, return
     - the memory test owns the macros, and functional readies are 0
   * - ``bist_status[31:0]``
     - BIST
     - registers
     - read value of ``BIST``
   * - ``bist_ce``, ``bist_we``, ``bist_addr[7:0]``, ``bist_data``, ``bist_check``,
       ``bist_expect``
     - BIST
     - state store, return
     - one March operation for all nine wrappers, and the check of the read one cycle
       earlier, as under Wrappers
   * - ``bist_mismatch[8:0]``
     - state store (7:0), return (8)
     - BIST
     - each wrapper's ``bist_mismatch``, bit n for BIST index n
