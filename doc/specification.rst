Sutlej-HBU specification
========================

Sutlej-HBU holds the rays of one ray-tracing core while the any-hit shaders decide on
their candidate hits. Traversal hands a ray over when it finds a candidate on
alpha-tested geometry. The unit spills the ray's 512-bit state into SRAM and files the
candidate in a bin by material. A bin that is full or old enough is sent to the shader
scheduler as one batch of up to 32 lanes. Verdicts come back out of order. For each
verdict the unit finds the suspended rays, reads their state back, merges the verdict and
returns each ray to traversal, with the committed hit and the new t maximum on accept.

The design is one flat level, ``sutlej_hbu``, in ASAP7 at 800 MHz, with about 82,000
placed cells and nine SRAM macros. The GPU has 128 ray-tracing cores and one unit in
each. The unit takes one ray in and gives one ray out every two cycles, which is 400
million rays a second each way, because spill and restore share the state banks.

The ports, payloads, registers and reset behaviour are defined in *Sutlej-HBU
interface*. The instances, macro wrappers, access schedule and signals between units are
listed in *Unit connections*. The rules for batch IDs, outstanding lanes and the lane map
that were checked on a model, and what that model leaves out, are in
*Protocol model checks*.

Life of a ray
-------------

A ray passes through the six units in the order below. Cycles are ``clk`` cycles. Even
and odd cycles follow ``phase_odd``, which is 0 in the first cycle after a core reset.

.. list-table::
   :header-rows: 1

   * - step
     - when
     - unit
     - action
   * - I0
     - intake transfer
     - intake and slot allocation
     - the ray enters the two-entry skid buffer
   * - I1
     - the next even cycle
     - intake, binning, state store
     - slot taken, bin lookup and update, state, candidate and commit record written
   * - I2
     - the odd cycle after I1
     - binning, state store
     - link word written
   * - wait
     - until its bin closes
     - material binning
     - the ray is one entry of its bin's list
   * - walk
     - two cycles a lane
     - batch dispatch
     - link and candidate read, lane beat sent, outstanding bit set
   * - R0 to R3
     - verdict transfer and three cycles
     - return matching
     - lane row found, lane retired, slot marked ready with its verdict
   * - M0 to M2
     - three or four cycles
     - resume merge
     - slot picked, state and commit record read and merged, slot freed
   * - resume
     - from the output queue
     - resume merge
     - resume transfer

Units and pipeline
------------------

Each unit is one module, ``hbu_<unit>``, under the top ``sutlej_hbu``. The top only
wires units together. Alongside the six units are ``hbu_regs`` (register port and its
crossing), ``hbu_bist`` (memory test), ``hbu_tex_pipe`` (the two pass-through stages)
and the wrappers ``hbu_sram_*``, ``hbu_clock_gate``, ``hbu_sync`` and
``hbu_reset_sync``.

Intake and slot allocation
~~~~~~~~~~~~~~~~~~~~~~~~~~

The intake port writes a two-entry skid buffer (I0). The unit moves the head of the
buffer into the pipeline only in even cycles (I1). In that cycle the ray takes the free
slot that the allocator found one cycle earlier, the bin table looks up and updates its
material, and the state store writes the state into the four state banks, the candidate
into the two candidate banks and the commit record (candidate t and hit ID) into the
commit bank. The ray tag and ``end_on_first_hit`` are written into the tag table of
resume merge at the same slot. In the odd cycle after I1 (I2) the link RAM gets the
ray's link word.

The allocator keeps a 256-bit free map. It searches for the next free slot one cycle
ahead and masks out the slot being taken in that cycle, so the search has a whole cycle
and never offers one slot twice. A slot that resume frees is seen by the search in the
next cycle, so an intake in the same cycle takes another slot and the freed one can be
taken two cycles later.

I1 needs a slot, a place in a bin and all three slot-addressed groups in one cycle. When
there is no free slot or the bin table refuses the candidate, the ray stays at the head
of the skid buffer, and ``intake_ready`` is 0 while the buffer is full.

Material binning
~~~~~~~~~~~~~~~~

The bin table has ``NUM_BINS`` entries in flip-flops. An open entry holds a material,
the head slot of its list, a count of 1 to 32 and an age stamp. In I1 the candidate's
material is compared with every open bin in one cycle. On a hit the bin appends the ray.
Its count goes up by one, the new slot becomes its head, and the old head becomes the
ray's link word, which I2 writes as ``link[new slot] = old head``. On a miss the first
free entry opens with the ray as its only member. The table is flops, so the next lookup
sees this update without a bypass.

Lists are pushed at the head, so each intake writes exactly one link word and the walk
reads one word a lane. A batch therefore carries its rays newest first, which the shader
interface allows.

A bin closes when it holds 32 candidates, when its age reaches ``AGE_LIMIT``, or when the
unit must make room, by the rules under Bins and ageing in *Sutlej-HBU interface*. The
two rules that make room close the oldest open bin, and only when nothing else will. With
every new ray a new material, the 32 bins fill in 64 cycles, and without the rule for a
full table the intake would wait until bin 0 aged out. The conditions on the rule for
held slots matter as much. If a bin closed each time the slots ran out, every batch would
hold one lane. One batch ID then carries one ray for a round trip of about 134 cycles,
and 64 IDs carry 0.48 rays a cycle, which is below the intake rate, so the unit would
never leave that state. While a batch is in flight, or a slot is ready for resume or in
resume merge, slots will be freed without closing a bin. The count of held slots drops
one cycle after M2 frees a slot, so the rule counts a pending release as a free slot.
The rays in the skid buffer therefore take the freed slots before the rule can fire.

Ages are stamps from one free-running counter, written when a bin opens, so no entry
needs a counter of its own and the table's data is written only on lookups. A bin's age
is the counter minus its stamp. Counter and stamps need at least 11 bits, one more than
``AGE_LIMIT``, so that the age of an open bin never wraps. Dispatch takes a closed bin
from registers, and its entry is free once the bin is taken.

Batch dispatch
~~~~~~~~~~~~~~

Dispatch takes a closed bin when a batch ID is free, takes the ID, inverts its
generation bit and loads the header beat. It then walks the bin's list. The link RAM
is read in even cycles and gives the next slot a cycle later. The candidate banks are
read in odd cycles and give the lane's candidate a cycle later, which is loaded into the
beat register. A lane leaves every two cycles. The table shows a three-lane batch
taken in an even cycle 0, with slots s0 (the head), s1 and s2.

.. list-table::
   :header-rows: 1

   * - cycle
     - link RAM
     - candidate banks
     - dispatch port
     - other
   * - 0
     - read ``link[s0]``
     -
     -
     - bin and batch ID taken
   * - 1
     -
     - read s0
     -
     - header loaded, s1 arrives
   * - 2
     - read ``link[s1]``
     -
     - header
     - lane 0 loaded
   * - 3
     -
     - read s1
     - lane 0
     - lane 0 outstanding
   * - 4
     -
     -
     -
     - lane 1 loaded
   * - 5
     -
     - read s2
     - lane 1
     - lane 1 outstanding
   * - 6
     -
     -
     -
     - lane 2 loaded, last
   * - 7
     -
     -
     - lane 2
     - lane 2 outstanding, all-sent set
   * - 8
     -
     -
     -
     - lane row written to the lane map

A 32-lane batch occupies the port from cycle 2 to cycle 65 and writes its row in cycle
66. The header of the next batch can follow the last lane directly, so dispatch keeps up
one lane every two cycles even with one-lane batches.

Every beat uses one credit. A beat takes its credit two cycles before it is on the
port. Without a credit the walk stops and goes on at the next cycle of the right phase.
The unit holds no credits after a core reset. The credit counter is 8 bits and
saturates at 255. ``dispatch_credit`` arrives 650 ps into the cycle, so it is
registered first. A credit returned in cycle p is counted from cycle p + 2, and its
beat can be on the port in cycle p + 4 at the earliest. The counter sits outside the
unit gate of dispatch, on a leaf gate enabled by the registered credit or a beat, so
credits returned while dispatch sleeps are counted.

As each lane beat leaves, the lane's outstanding bit is set and the lane's slot is
placed in the row register at the lane's position. The last beat sets the batch's
all-sent bit. In the next cycle the row is written into the lane map at the batch ID.
That write wins over a verdict read in the same cycle. The row register serves verdicts
for its batch until the write is done and is not loaded for the next batch before then.

Return matching
~~~~~~~~~~~~~~~

For each batch ID, dispatch keeps the in-flight bit and the generation, and return
matching keeps a 32-bit outstanding mask and the all-sent bit. Return matching also holds
the slot table, in which every slot has a ready bit and a 2-bit verdict.

.. list-table::
   :header-rows: 1

   * - stage
     - action
   * - R0
     - the verdict transfer writes the raw verdict into the two-entry skid buffer. In
       the next cycle the batch's in-flight bit, generation, all-sent bit and lanes sent
       are recorded with it, read from a copy of the batch state that lags by one cycle
       and so holds the state at the transfer. A verdict taken after the verdict that
       retires the batch's last lane finds the ID out of flight, also while that
       verdict is still in R0 to R3
   * - R1
     - the batch ID of the buffer's head selects its lane row, from the row register
       while that register holds the batch's row, otherwise by a lane map read. A read
       that meets the row write waits one cycle.
   * - R2
     - the row (32 slot numbers) and the verdict are registered
   * - R3
     - the verdict is checked against the batch's state, each lane that it retires clears
       its outstanding bit and marks its slot ready with the lane's verdict, and the
       batch ID is freed when its all-sent bit is set and no lane is outstanding

Each verdict is judged against the state at its transfer, so a lane whose beat leaves
while the verdict waits in the skid buffer is not retired by it. The verdict port
arrives 650 ps into the cycle, which leaves no time for the 64-way selects of that
judgement, so the judgement is made a cycle later from the lagging copy. R2 registers a
copy of the batch's outstanding mask as it will stand in R3, so the check in R3 sees
the update made by the verdict one cycle ahead of it and two verdicts for one batch in
successive cycles are handled in order. Errors are decided in
R3 and never touch another slot or batch. The interface page lists them.

The batch ID is freed only when every lane has been sent and none is outstanding. A
verdict that retires the only outstanding lane while credits hold back the rest of the
walk therefore leaves the batch in flight.

The fan-out in R3 writes up to 32 slot numbers into 256 slot entries. It is the largest
logic in the unit, about 16,000 cells, and gets a whole cycle because the row is
registered in R2.

Resume merge
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - action
   * - M0
     - in an even cycle one ready slot is picked out of 256, round robin, and
       registered. The slot's ready bit clears.
   * - M1
     - in the next odd cycle the state banks and the commit bank are read at the slot,
       and the ray tag and flag are read from the tag table, if the output queue has
       room by its own valid flops
   * - M2
     - the read data is merged with the verdict into the two-entry output queue, and the
       slot is freed

``resume_valid`` and ``resume_data`` come from the head of the output queue. M1 is
issued against the queue's own valid flops, so ``resume_ready`` drives only the queue
and never reaches an SRAM enable.
The merge rules (t maximum, committed hit, ``end_on_first_hit``, reserved codes) are those
of the resume payload on the interface page.

Verdict to resume
~~~~~~~~~~~~~~~~~

With nothing else in the unit, the first ray of a verdict is offered in cycle 7 or 8
after the verdict transfer (cycle 0), against the limit of 10. The spread comes from M1,
which waits for an odd cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - R0, verdict transfer
   * - 1
     - R1, lane map read
   * - 2
     - R2, row registered
   * - 3
     - R3, slot marked ready
   * - 4
     - M0, slot picked
   * - 5 or 6
     - M1, state and commit read
   * - 6 or 7
     - M2, merged into the output queue
   * - 7 or 8
     - ``resume_valid`` is 1

The skid buffer of the verdict port sits on a leaf gate, and the enable of the unit
gate of return matching is registered from the transfer in cycle 0, so a sleeping unit
adds no cycle. A row write in cycle 1 adds one.

Memories
--------

All nine memories are the kit's fakeram macros. Each stands behind a wrapper that holds
the BIST multiplexer and the macro clock gate. The wrapper instance and data bits of each
macro are in *Unit connections*.

.. list-table::
   :header-rows: 1

   * - group
     - macro
     - count
     - size (um)
     - area (um²)
     - use
   * - state banks
     - ``fakeram_256x128``
     - 4
     - 16.72 × 84.0
     - 5,618
     - written at intake, read at resume
   * - candidate banks
     - ``fakeram_256x64``
     - 2
     - 16.72 × 42.0
     - 1,404
     - written at intake, read by dispatch
   * - commit bank
     - ``fakeram_256x64``
     - 1
     - 16.72 × 42.0
     - 702
     - written at intake, read at resume
   * - link RAM
     - ``fakeram7_256x32``
     - 1
     - 8.36 × 42.0
     - 351
     - written at intake, read by dispatch
   * - lane map
     - ``fakeram7_64x256``
     - 1
     - 33.25 × 46.8
     - 1,556
     - written once a batch, read once a verdict
   * - total
     -
     - 9
     -
     - 9,632
     -

The link RAM uses 8 of its 32 bits, because 256x32 is the narrowest 256-word macro in
the kit. The commit record is written at intake beside the candidate, so resume never
needs a third access to the candidate banks.

Access schedule
~~~~~~~~~~~~~~~

Each slot-addressed group is used exactly twice a ray, so at one ray in and one out
every two cycles each group is busy in every cycle. The groups therefore follow a fixed
schedule of even and odd cycles, in which intake writes state, candidate and commit
record in even cycles, resume reads state and commit record in odd cycles, dispatch reads
links in even and candidates in odd cycles, and intake writes links in odd cycles. No
side ever waits for another. Independent arbitration of each group does not work. One
cycle in which resume has no work while dispatch reads puts the intake's turns on the
state and candidate groups in opposite phases, and the intake then waits as long as both
other sides stay busy. The per-phase table is in *Unit connections*.

The lane map is written once a batch by dispatch and read once a verdict by return
matching. The write wins a tie and the verdict read waits one cycle.

Models, enables and derating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The kit's behavioural models OR each write into the old word, and ``fakeram7_64x256``
has none. The project has its own models for all four macro types, with plain overwrite
and read data valid only in the cycle after a read, and uses them in every simulation.

A chip enable is asserted only on a real access, so no SRAM is selected in an idle
cycle. Each wrapper also gates its macro's clock with the selected enable, because the
kit's Liberty charges 1.345 pJ on every clock edge whatever the chip enable does. Nine
macros clocked without gates would draw about 19 mW at 800 MHz at any load, and the
quarter-load limit could not be met.

The SRAM Liberty views are typical only (0.70 V, 25 C). Timing through a macro carries a
10% derate on the macro, and every figure that rests on these views is an estimate.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - reason
   * - slots
     - 256
     - at full load a ray waits for its bin to fill (at most ``AGE_LIMIT``, 256 cycles),
       for its walk, for 64 to 192 cycles in the shaders and for resume, about 300
       cycles in all, so about 150 rays are held at half a ray a cycle
   * - batch IDs
     - 64
     - a batch holds its ID for about 70 to 260 cycles, so batches of 8 to 32 lanes
       need at most about 10 IDs at full load, and the rest covers small batches of rare
       materials
   * - lanes a batch
     - 32
     - the shader interface (lane mask of 32 bits)
   * - bins, ``NUM_BINS``
     - 32, accepted 32 to 96
     - set from the cell count, below
   * - credits
     - 0 to 255
     - 8-bit counter
   * - ``AGE_LIMIT``
     - 0 to 1023, 256 after reset
     - 10-bit register

Cell budget and NUM_BINS
~~~~~~~~~~~~~~~~~~~~~~~~

The block was first planned at about 50,000 placed cells, from the flip-flop count
below and an estimate of the logic around them. The first synthesis (run R01) gave
82,117 cells at 64 bins, because the return unit's verdict selects and mask updates,
the resume queue and one output inverter for every flip-flop (the scan flop has only
an inverted output) were not in that estimate. One bin costs about 250 cells, so no
value of ``NUM_BINS`` in the accepted range of 32 to 96 comes near 50,000. ``NUM_BINS``
is 32, the value that comes nearest, and the planned size is about 82,000 placed
cells, tree, hold and repair buffers included. The first estimate is kept below as
the record of how the plan was made.

.. list-table::
   :header-rows: 1

   * - group
     - flip-flops
   * - slot state: free map 256, ready 256, verdict 512, ray tag and flag 3,328
     - 4,350
   * - bin table, ``NUM_BINS`` × 43 (material 16, head 8, count 6, stamp 11, open,
       closed)
     - 1,376 at 32 bins
   * - batch state, 64 × 35 (outstanding 32, all-sent, in flight, generation)
     - 2,240
   * - port registers: intake skid 1,338, resume queue 1,180, verdict skid 206,
       dispatch beat 146
     - 2,870
   * - lane rows in dispatch and R2
     - 512
   * - pass-through stages
     - 1,026
   * - control, registers, credits, BIST
     - about 700
   * - total
     - about 13,100

The first estimate put about 16,000 cells on the return fan-out and about 6,000 on
the bin lookup and update, for about 40,000 cells from synthesis and 9,500 more from
placement, the tree and hold repair. The placed block has 13,433 flip-flops.
``ID`` reports ``NUM_BINS`` in bits 7:0.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - uncertainty
   * - ``clk``
     - ``clk``
     - 1.25 ns
     - 10 ns
     - setup 35 ps, hold 8 ps
   * - ``reg_clk``
     - ``reg_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - setup 35 ps, hold 8 ps

Everything but the register port's own flops runs on ``clk``, the configuration and
status registers included. The register port samples its inputs on ``reg_clk`` and
passes the request to ``clk`` through a two-flop synchronizer (``hbu_sync``), while
write, address and data are held (a qualified crossing). The acknowledge and read data
return the same way. The held buses get a maximum delay of one core period, 1.25 ns,
instead of a false path, so the crossing keeps a bound.

Each domain has its own reset, ``rst_n`` for ``clk`` and ``reg_rst_n`` for
``reg_clk``. Each is asserted asynchronously and released through ``hbu_reset_sync``,
two flops on its own clock. Every other flop uses a synchronous reset from the
synchronized signal, because no ASAP7 scan flop has an asynchronous one. The
pass-through stages have no reset and keep passing data while the rest is in reset,
because the bus has no ready.

``rst_n`` is the reset of the whole core domain, which traversal, the shader scheduler
and the texture unit share. After it the unit holds no credits, ignores credits and
verdicts until it is out of reset, and expects the scheduler to grant its buffer depth.
The batch generation bit stops a verdict for an old batch from matching a new batch of
the same ID. What a reset of one domain alone does at the ports is given under Resets in
*Sutlej-HBU interface*.

The interface asks for at least four cycles of reset on each domain. Four cycles cover
one edge lost to the asynchronous assertion, one edge for the forced enables to open
every clock gate, and the edge on which the synchronous resets act, with one to spare.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns, and
``scan_en`` and ``test_mode`` are held at 1. ``test_mode`` holds both synchronized
resets released, and ``scan_en`` opens every clock gate.

Clock gating
------------

Every register group with an enable sits behind ``hbu_clock_gate``, an ICGx1 whose test
enable is ``scan_en``. The target is at least 92% of the flops behind a gate.

.. list-table::
   :header-rows: 1

   * - gate
     - where
     - enable
   * - unit gate
     - near the root, one for each unit
     - a flop that computes the enable one cycle ahead
   * - table gate
     - bin table, slot table
     - a registered stage-valid bit, with data enables inside
   * - leaf gate
     - port skid buffers, ready flops, credit counter
     - valid and ready of the port, or the registered credit and a beat
   * - macro gate
     - in each SRAM wrapper
     - the selected chip enable

A unit gate near the root sees the clock a tree latency earlier than the flops that
drive its enable, so its enable comes straight from a flop that looks one cycle ahead.
The bin table and slot table each sit behind one gate on a registered stage-valid bit,
so late match results end on D pins and not on a gate enable.

A unit gate opens only in cycles in which a register behind it changes. The dispatch
unit's gate, for example, is not held open while batches wait for their verdicts. With
batches in flight and nothing to send, only a retirement changes that unit, so the gate
opens for return matching's R2 and R3 stages of a verdict, for the cycle after R3, which
may be the odd cycle of the batch ID search, and for a bin about to close.

Port skid buffers and ready flops sit outside the unit gates, on leaf gates enabled by
valid and ready. A transfer that arrives while a unit sleeps is therefore never lost, and
the unit's enable follows the occupancy of its skid buffer. Every gate enable is forced
on while the synchronized reset of its domain is asserted, so synchronous resets act in
sleeping units.

Some flops must see every edge: the two valid bits of the pass-through stages, the reset
synchronizers (4), the crossing synchronizers, the gate-enable flops, ``phase_odd`` and
the age counter. The 1,024 data flops of the pass-through stages load only with a valid
beat, so they sit behind gates enabled by the incoming valid, and an idle bus costs no
clock power there.

Test
----

The design has full scan. Flops are mapped without scan, swapped to SDFH by an OpenDB
script after floorplan, and stitched by location after global placement into 17 chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - 0 to 15
     - ``clk``
     - about 900 each
   * - 16
     - ``reg_clk``
     - about 90

A chain of 900 flops loads in 9 us at 100 MHz. The scan ports are in the RTL with their
outputs tied low and are listed as inserted. The reset synchronizer flops are the only
non-scan flops. No chain ends on the first stage of a synchronizer, so ``scan_out`` never
follows a flop that can go metastable. A scan shift simulation through every chain on
the final netlist shows that the chains work.

``hbu_bist`` runs March C- on all nine macros at once from a write to ``BIST`` and
reports pass or fail for each macro. March C- makes ten accesses a word, so 256 words
take about 2,600 cycles. The 64-word lane map ignores the addresses above 63. A start is
accepted only when the unit holds no ray. On a start the unit stops moving rays out of
the intake skid buffer, and one cycle later it checks that I1 and I2, the slots and the
batches are empty. If any is not, it sets ``BIST_REFUSED`` and carries on. While the test
runs, the functional ports are not ready. The register behaviour is described under
Memory test in *Sutlej-HBU interface*.

Floorplan
---------

North is up. The traversal interfaces are on the north edge, the shader interfaces on
the south edge, and the pass-through bus runs from west to east. The register port,
clocks, resets and test pins are on the east edge.

Die size
~~~~~~~~

The die is fixed at RTL freeze from the placed area at 52% utilization. Utilization
counts standard cells, taps and macros over the core area. The outline below comes
from the frozen RTL's placed area, with the tree, hold and repair cells that the
stages after placement add.

.. list-table::
   :header-rows: 1

   * - item
     - area (um²)
   * - nine macros
     - 9,632
   * - standard cells after routing and the ECO, 82,000 cells
     - 11,930
   * - taps
     - 180
   * - total
     - 21,740
   * - core at 52%
     - 41,800, a square of 204.5 um

The core side is 203.04 um, the nearest multiple of the 2.16 um placement grid, which
puts utilization at 52.7%. A 2.16 um margin on each side gives a die of 207.36 um
square, 42,998 um², within the outline of 43,000 um² that the block was frozen at.
Every position below is measured from a core edge. The bump grid of 50 um pitch
covers the die with four bumps a side.

Macro placement
~~~~~~~~~~~~~~~

The macros' pins are M4 stubs on one vertical edge, the west edge in R0. Only R0 and MY
are used, so the pins face east or west towards their logic. Macros are flush with a core
edge or at least 14 um from it, because the rows in a narrower gap get no taps.

.. list-table::
   :header-rows: 1

   * - macro
     - x from the west core edge (um)
     - y
     - orientation
     - pins face
   * - state bank 0
     - 14.00
     - flush with the north edge
     - MY
     - pair 0 channel
   * - state bank 1
     - 54.72
     - flush with the north edge
     - R0
     - pair 0 channel
   * - state bank 2
     - 122.56, that is 71.44 from the east edge
     - flush with the north edge
     - MY
     - pair 1 channel
   * - state bank 3
     - 163.28, that is 30.72 from the east edge
     - flush with the north edge
     - R0
     - pair 1 channel
   * - candidate bank 0
     - 14.00
     - flush with the south edge
     - MY
     - dispatch column
   * - candidate bank 1
     - 54.72
     - flush with the south edge
     - R0
     - dispatch column
   * - link RAM
     - 22.36
     - 14 um above candidate bank 0
     - MY
     - dispatch column
   * - commit bank
     - 54.72
     - 14 um above candidate bank 1
     - R0
     - dispatch column
   * - lane map
     - 85.44, 14 um east of candidate bank 1
     - flush with the south edge
     - MY
     - return matching, east

The four state banks stand upright in the north half as two mirrored pairs. Each pair
faces a logic channel of 24 um, which holds the intake skid and resume queue registers
for its two banks' 256 bits. Those are 1,024 flops and their multiplexers, about 550 um²
with the hold buffers of the two banks, which fill 13 um of the channel at half density.
The rest of the width takes the escape of 2 × 267 macro pins on M4 and the turn of 512
state wires from M5 and M7 into the registers. The traversal pins lie above the pairs in
bank order, so every state bit goes straight north. The gap of about 51 um between the
pairs holds the intake and resume logic that is not state, under the rest of the
traversal pins.

The south half is built around the dispatch column, 24 um wide, which lines up with the
channel of pair 0. The two candidate banks stand at the south edge on either side of it,
and the link RAM and commit bank stand above them, all four facing the column. The
column holds the walk, the beat register and the credit counter, and runs north into the
channel of pair 0, where the commit record's t replaces the t maximum of state bank 1.
The lane map stands at the south edge between the dispatch pins (west) and the verdict
pins (east), with its pins facing the R1 and R2 logic of return matching. The dispatch
row register is placed at the same pin edge, because both the lane map write and R1
read it.

The centre of the die, east of the dispatch column and below the gap between the pairs,
holds the dense logic: bin table, slot table, return fan-out, allocator and resume
select. The register port and BIST controller lie by the east edge below the bus.

Halos
~~~~~

Every macro has a 2 um halo in which no rows are made. Hold repair later puts about five
buffers on each macro input, which must fit beside the pin edge. Global placement
therefore keeps a band along each pin edge at half density.

.. list-table::
   :header-rows: 1

   * - macro
     - inputs
     - hold buffers
     - area (um²)
     - pin edge (um)
     - band needed at half density (um)
     - band kept (um)
   * - ``fakeram_256x128``
     - 138
     - 690
     - 40
     - 84
     - 1.0
     - 2
   * - ``fakeram_256x64``
     - 74
     - 370
     - 22
     - 42
     - 1.0
     - 2
   * - ``fakeram7_256x32``
     - 42
     - 210
     - 12
     - 42
     - 0.6
     - 2
   * - ``fakeram7_64x256``
     - 264
     - 1,320
     - 77
     - 46.8
     - 3.3
     - 4

The buffer is HB1xp67 (0.058 um²).

Pass-through bus
~~~~~~~~~~~~~~~~

The texture unit's bus enters on the west edge and leaves on the east edge, at the
height of the north macro row. Stage 1 (``u_tex_pipe.u_stage1``) sits in a fenced strip
6 um wide against the west core edge, and stage 2 (``u_tex_pipe.u_stage2``) in one
against the east core edge, both 84 um tall beside the macro row. Each strip holds 513
flops and their port buffers, about 225 um² of cells in 504 um². The 512 wires between the
stages cross the state banks on M6, which the macros leave free because their
obstructions stop at M4. At the pin pitch of 0.128 um they take 66 um of the 84 um row
height. The 170 um of M6 adds about 30 ps of wire delay (11.9 ohm/um and 0.176 fF/um),
so the crossing needs no repeaters over the macros.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
     - layer
     - pitch (um)
     - span
   * - north
     - ``intake_data`` 255:0 and ``resume_data`` 255:0
     - 512
     - M5 for intake, M7 for resume
     - 0.192 on each layer
     - 49 um above pair 0
   * - north
     - ``intake_data`` 511:256 and ``resume_data`` 511:256
     - 512
     - M5 for intake, M7 for resume
     - 0.192 on each layer
     - 49 um above pair 1
   * - north
     - ``intake_data`` 671:512, ``intake_valid``, ``intake_ready``
     - 162
     - M5
     - 0.192
     - 31 um above the gap between the pairs
   * - north
     - ``resume_data`` 589:512, ``resume_valid``, ``resume_ready``
     - 80
     - M7
     - 0.192
     - 15 um above the gap between the pairs
   * - south
     - ``dispatch_*``
     - 146
     - M5 and M7, alternating
     - 0.371
     - x = 33.1 to 86.9 um, west of the lane map
   * - south
     - ``verdict_*``
     - 106
     - M5 and M7, alternating
     - 0.669
     - x = 120.6 to 190.9 um, east of the lane map
   * - west
     - ``tex_in_*``
     - 513
     - M4 and M6, alternating
     - 0.164
     - y = 121.3 to 205.1 um, beside the north macro row
   * - east
     - ``tex_out_*``
     - 513
     - M4 and M6, alternating
     - 0.164
     - the heights of the west pins
   * - east
     - ``reg_*``, then test, resets and clocks, ``clk`` highest
     - 115
     - M4 and M6, alternating
     - 0.79
     - y = 16.6 to 106.8 um, below the bus

The pitches and spans of the south, west and east rows are those of the placed
database. ``clk`` is the highest pin of the east row, at y = 106.8 um, about level with
the middle of its sinks, so that its trunk runs straight west with one buffer.

The north edge carries 672 + 590 + 2 + 2 = 1,266 traversal pins, an average pitch of
0.153 um over 194 um. Spread over two layers at 0.192 um, which is every fourth M5 track
and every third M7 track, they leave free tracks between pins on both layers, and intake
bit n and resume bit n lie at the same place. Pins skip the tracks under the power
straps. The other edges are far from their limits, with 252 pins on the south edge, 513
on the west and 628 on the east.

Power
-----

The rails are on M1 and M2 along the rows. Straps run on M5, M6 and M7, with M5 also
over every macro to take the macros' M4 supply pins, and a mesh on M8 and M9 is matched
to the bumps. Signals use M1 to M7 only, and M8 and M9 carry power alone.

The bumps are on a 50 um grid from (25, 25) um, VDD and VSS alternating as a
checkerboard, which gives 16 bumps on the 207.36 um die, eight of each net. The M9 straps of
the two nets alternate finely enough that every bump's 20 um pad covers several straps of
its own net. Sign-off feeds each bump at the points where its pad covers those straps.

The limit on static drop is 3% of the supply on each rail at 1.25 times full-load power.
Static drop is linear in current, so the sign-off limit at full-load power is
3% / 1.25 = 2.4%. The level is flat, so the whole of it belongs to this block. The
analysis assumes every macro selected in every cycle, at 2.0 mW for each 256x128 and for
the 64x256, 1.2 mW for each 256x64 and 0.8 mW for the 256x32, 14.4 mW for the nine.
Sign-off adds these to the macro power that the Liberty already gives, so the drop it
reports is conservative.

Power comes from the bench's activity on the routed netlist. The two ratios count
different things.

.. list-table::
   :header-rows: 1

   * - ratio
     - limit
     - counts
   * - idle to full load
     - 15%
     - standard cells only
   * - quarter load to full load
     - 40%
     - standard cells and macros as the Liberty gives them, with no added figure

Timing
------

The targets hold at SS (0.63 V, 100 C) with 5% OCV, and hold is also checked at FF. A
flop-to-flop path has about 0.97 ns for logic and wire.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 1,250
   * - setup uncertainty
     - −35
   * - skew at the flops
     - −40
   * - clock OCV, 5% of the 350 ps insertion on the capture side
     - −18
   * - SDFH clock to output at SS with 5% derate
     - −105
   * - SDFH setup
     - −30
   * - left, before the data path's 5% derate
     - 1,022
   * - left for logic and wire (1,022 / 1.05)
     - 973

A path into a clock-gate enable has about 0.85 ns. A gate near the root sees the clock
about 100 ps before the flops that drive its enable, and the ICG's enable setup of about
60 ps replaces the flop's 30 ps, so (1,022 − 100 − 30) / 1.05 = 850 ps. The SRAM clock to
output is 218 ps, 240 ps with the 10% derate, which leaves 845 ps from a macro to a flop.
Into a macro the setup is 55 ps with the derate, which leaves 950 ps.

The clock tree is planned at 350 ps insertion and 40 ps skew at the flops. Each SRAM
clock pin, after the gate in its wrapper, is balanced on the register tree. The ``clk``
root is on the east edge. Cells are RVT unless timing needs a faster one, and SLVT cells
stay at or below 25% of all cells.

Input and output delays are given under Port budgets in *Integration notes*. The part
left inside is the period less the outside delay, the uncertainty and the flop's setup or
clock to output.

.. list-table::
   :header-rows: 1

   * - interface
     - outside (ps)
     - inside, input (ps)
     - inside, output (ps)
   * - traversal
     - 450
     - 735
     - 660
   * - shader
     - 650
     - 535
     - 460
   * - pass-through bus
     - 500
     - 685
     - 610
   * - register port, on ``reg_clk``
     - 4,000
     - 5,935
     - 5,860

Paths to watch
~~~~~~~~~~~~~~

- The bin lookup and update, which is a 32-way compare of 16 bits, the pick of the first
  free entry and the table write, all in one cycle. Its results end on D pins behind the
  table gate.
- The fan-out from the registered lane row to 256 slot entries in R3.
- The 256-way ready pick and tag read in M0.
- The free-slot search, done a cycle ahead with the slot being taken masked out.
- The enables of the unit gates at the root, at 0.85 ns, each from a flop.
- SRAM read data to the registers of the north channels, 845 ps after the macro.
- ``resume_ready``, which must reach only the output queue. Placed timing shows no path
  from it to a macro pin.
- The pass-through crossing, 170 um of M6 between the two strips.

Workloads and figures
---------------------

Three workloads give the throughput figures and the activity for power.

.. list-table::
   :header-rows: 1

   * - workload
     - traffic
   * - full load
     - intake offered every cycle with eight materials of uneven frequency, verdicts
       returned 64 to 192 cycles after dispatch in random batch order, ``resume_ready``
       high, the pass-through bus valid every cycle with random data, ``AGE_LIMIT`` 256
   * - quarter load
     - intake at one ray in eight cycles, the bus as at full load (valid in every
       cycle), and the rest as full load
   * - idle
     - no rays held and the bus idle

The bench prints these figures.

.. list-table::
   :header-rows: 1

   * - line
     - run
     - meaning
     - target
   * - ``FIGURE intake_interval_ps N``
     - workload
     - mean interval between intake transfers over at least 2,000 consecutive transfers
       in steady state
     - 2500 ps
   * - ``FIGURE resume_interval_ps N``
     - workload
     - mean interval between resume transfers over as many consecutive transfers. It
       reads 2500 ps only when every merge cycle in that window finds a ray ready, as
       under Sustained rates in *Sutlej-HBU interface*
     - 2500 ps
   * - ``FIGURE return_to_resume_cycles N``
     - latency
     - cycles from the verdict transfer to the first ``resume_valid`` of one batch, with
       no other traffic
     - 10

Only the latency run prints the latency figure. Sign-off reads the three figures as
``bench_intake_interval_ps``, ``bench_resume_interval_ps`` and
``bench_return_to_resume_cycles``. The workload, quarter and idle runs also give the
activity for the three power figures on the routed netlist. The bench has these runs.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives and checks
   * - workload
     - full load, both intervals, full-load activity, every resumed ray against the
       reference model, reused slots included
   * - quarter
     - quarter load with long idle periods in which credits are returned, quarter-load
       activity, every accepted transfer retired
   * - idle
     - no rays and the bus idle, idle activity
   * - latency
     - one batch with the return unit asleep, the latency figure
   * - core_reset
     - ``rst_n`` alone in mid-traffic from quarter load, a stale verdict of the old
       generation, the bus flowing through the reset, intake and a credit in the first
       permitted cycles, all 256 slots free after it
   * - reg_reset
     - ``reg_rst_n`` alone during a request, core traffic unchanged, a request in the
       first cycle after it
   * - errors
     - every verdict error, credit overflow and register address error, and their
       outcomes
   * - limits
     - more materials than bins, slots used up and the recovery of throughput and batch
       size, credits starved, ``AGE_LIMIT`` at 0
   * - registers
     - reset values, access types and the collision of a set with a clear in ``ERROR``
   * - bist
     - a start refused while rays are held and while a ray is entering, a pass on good
       memories, an injected fault found in each macro type
   * - random
     - random traffic with early partial verdicts under credit starvation, verdicts for
       lanes of a batch still being sent or meeting its lane map write, and
       ``resume_ready`` toggled at random
