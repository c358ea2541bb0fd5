Design review
=============

Before design work began, the plan was reviewed against the requirements by reviewers
who had no part in it and who had only the requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets and reported only faults
that they could show with a failing case. A first round found DR-01 to DR-15 and a
second round of the revised plan found SR-1 to SR-6. The clock network of release 1.1
was reviewed twice more: its plan section against the release 1.0 runs (DR-16 to
DR-20), and the built plan in the back-end flow by a reviewer who worked its code on
copies of the release 1.0 database (RV-1 to RV-5). PW-1 is the RTL change made after
the freeze for quarter-load power. SO-1 and SO-2 are the two misses of clean run R19,
each traced to its cause. Every fault has a fix or a stated reason for none,
and no requirement was eased. The last column names the bench run or physical run that
covers each fault.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-01
     - I1 needs the state, candidate and commit groups in one cycle. With each group
       taking turns on its own, one cycle in which resume is idle while dispatch reads
       puts the intake's turns on the state and candidate groups in opposite phases, and
       the intake waits as long as both other sides stay busy.
     - high
     - A fixed two-phase schedule. In even cycles intake writes state, commit and
       candidate and dispatch reads links. In odd cycles resume reads state and commit,
       dispatch reads candidates and intake writes links.
     - workload (both intervals at 2500 ps with dispatch and resume busy)
   * - DR-02
     - In the latency case the return unit's gate is off when the verdict arrives.
       ``verdict_ready`` is a flop that holds 1 and the skid buffer inside the gated unit
       never clocks, so the batch is never resumed.
     - high
     - Port skid buffers and ready flops sit outside the unit gates, on leaf gates
       enabled by valid and ready, and each unit's enable follows its skid occupancy.
     - latency, quarter (every accepted transfer is retired)
   * - DR-03
     - The kit's SRAM models OR each write into the old word. A reused slot reads back
       the OR of old and new data, the arrays start unknown, and March C- fails good
       macros.
     - high
     - The project's own models for all four macro types, with plain overwrite, used in
       every simulation and named for sign-off.
     - workload (scoreboard on reused slots), bist (pass on good memories)
   * - DR-04
     - The lane row is written after the walk, about 64 cycles after the header at full
       load. A verdict for lanes 0 to 15 at cycle 40 reads the previous batch's row and
       resumes 16 unrelated rays.
     - medium
     - A lane's outstanding bit is set as its beat leaves, R1 takes the row from the row
       register until the lane map holds it, and a verdict naming an unsent lane is an
       error.
     - random (lanes returned before the last beat), errors (a lane not yet sent)
   * - DR-05
     - With intake offered in every cycle after reset, the look-ahead search offers
       slot 0 again before its free bit clears, and two rays share slot 0.
     - medium
     - The search masks out the slot being taken, and intake writes only in even cycles.
     - core_reset and workload (intake from the first permitted cycle, every resumed
       state checked)
   * - DR-06
     - A core reset alone restarts credits at zero with no grant, a verdict for the old
       batch 0 matches the new batch 0, and the pass-through stages drop about 20 beats.
     - high
     - ``rst_n`` is the reset of the whole core domain, so the scheduler grants its
       depth after it. Credits and verdicts are ignored in reset, a generation bit
       travels in beats and verdicts, and the pass-through stages have no reset.
     - core_reset (mid-traffic, a stale verdict of the old generation, the bus flowing,
       a transfer in the first cycle after the reset)
   * - DR-07
     - A memory test started with rays held leaves zeros in every macro while the free
       map and bin table keep their values. Walks and verdicts read zero links and rows,
       rays are lost or duplicated, and slots leak.
     - high
     - A start is accepted only with no slot held and no batch in flight, and otherwise
       sets ``BIST_REFUSED``.
     - bist (start refused while busy, pass on good memories, an injected fault found)
   * - DR-08
     - With every ray a new material, the 64 bins fill in 128 cycles. The next ray finds
       no bin, and the intake waits until bin 0 ages out at cycle 256.
     - medium
     - A miss with no free bin closes the oldest open bin at once, provided no closed
       bin is waiting.
     - limits (more materials than bins, a bound on the intake interval, each batch from the oldest open bin)
   * - DR-09
     - A lane with the reserved code stays outstanding for ever and leaks its slot. A
       duplicate verdict after the batch ID is reused resumes the new batch's rays with
       old verdicts.
     - medium
     - The reserved code retires the lane as ignore with a sticky error, the generation
       bit rejects old verdicts, and the check in R3 sees the update of the verdict ahead
       of it.
     - errors (reserved code, wrong generation, duplicate lanes, unknown batch)
   * - DR-10
     - At quarter load the intake's gate is off when ``rst_n`` is asserted. Its free map
       keeps 60 held slots that nothing will free, and a skid entry can enter as a
       phantom ray.
     - medium
     - Every gate enable is forced on while the synchronized reset is asserted, and the
       interface states the shortest reset.
     - core_reset (started from quarter load, all 256 slots free after it)
   * - DR-11
     - The fault of DR-01 seen from the budget. Every cycle in which the state banks
       stand idle is lost for good, so the rate falls below one ray every two cycles.
     - high
     - As DR-01.
     - as DR-01
   * - DR-12
     - The kit's Liberty charges 1.345 pJ on every macro clock edge whatever the chip
       enable does, about 20 mW for nine macros at 800 MHz with leakage. Even with no
       standard-cell power the quarter-load ratio is then 41%.
     - high
     - Each wrapper gates its macro's clock with the access enable. The macro figures
       stay in the IR-drop analysis, because the requirement assumes every macro
       selected in every cycle, and the reported drop is then conservative.
     - routed power (quarter and full load from bench activity on the routed netlist)
   * - DR-13
     - With one resume output register, a read may issue only when that register frees,
       so the 450 ps input ``resume_ready`` drives the chip enables of the state and
       commit banks with about 710 ps left for about 780 ps of path.
     - high
     - A two-entry output queue, with M1 issued against a registered count of free
       entries.
     - placed timing (no path from ``resume_ready`` to a macro pin), random
       (``resume_ready`` toggled at random)
   * - DR-14
     - The logic budget was taken as 1.1 ns. After SDFH clock to output, setup, skew
       and clock OCV about 0.97 ns is left, and about 0.85 ns into a gate enable, which
       the bin allocate path of about 0.84 ns nearly fills.
     - medium
     - Those budgets in the plan, and the large tables behind one gate each on a
       registered stage-valid bit with data enables inside.
     - placed timing (SS within 5% of the period, gate-enable paths reported)
   * - DR-15
     - The cell estimate left out hold buffers, the clock tree and its gates, about
       9,500 cells added after synthesis, so sizing ``NUM_BINS`` from the synthesized
       count alone pushes it towards 96.
     - medium
     - ``NUM_BINS`` is set from the expected placed count, so synthesis near 40,000
       cells is the likely aim.
     - synthesis and placement runs (both cell counts and the choice of ``NUM_BINS`` in
       the runs record)
   * - SR-1
     - Lane 0 of a batch is sent and the credits run out. Its verdict clears the only
       outstanding bit, and the batch ID is freed while lanes are still to be sent.
     - high
     - An all-sent bit for each batch. The ID is freed only when every lane has been
       sent and none is outstanding.
     - random (early partial verdicts under credit starvation), limits
   * - SR-2
     - Return reads win ties with the lane map write, so once a batch is no longer being
       sent a verdict can read its row before the write and get a stale row.
     - high
     - The lane map write wins the tie and the verdict waits a cycle. The row register
       serves the batch until the write is done and is not loaded again before then.
     - random
   * - SR-3
     - Credits returned while dispatch sleeps are lost, because the credit counter sits
       behind the unit gate. Over long idle periods the unit runs out of credits for
       good.
     - high
     - The credit counter sits outside the unit gate, on a leaf gate enabled by
       ``dispatch_credit`` or a beat.
     - quarter and limits (credits returned during long idle periods)
   * - SR-4
     - A bin that closes whenever the slots run out holds one lane. One batch ID then
       carries one ray a round trip of about 134 cycles, so 64 IDs carry 0.48 rays a
       cycle, below the 0.5 of the intake, and the batches stay at one lane.
     - high
     - With every slot held, a bin closes only if no closed bin waits, no batch is in
       flight and no slot is ready for resume or in resume merge. With every bin in
       use, one closes only if no closed bin waits.
     - limits (slots used up, then recovery of throughput and batch size, slots held
       while the last ready rays are merged)
   * - SR-5
     - The scheduler, leaving the shared reset, can return its first credits before the
       unit's own synchronized reset is released, and they are lost.
     - medium
     - The interface requires the first credit and verdict no earlier than the eighth
       rising edge of ``clk`` after ``rst_n`` rises.
     - core_reset (a credit in the first permitted cycle)
   * - SR-6
     - A memory test can start while an accepted ray is on its way from the skid buffer
       into a slot, so the test overwrites a ray that the start check did not see.
     - medium
     - On a start the unit stops moving rays out of the skid buffer, and one cycle later
       checks that I1, the slots and the batches are empty.
     - bist
   * - DR-16
     - Skew counts the port registers. With them 20 ps early and the latest flop at
       340 ps, a 36 ps aim leaves 16 ps for the spread of every other flop, which was
       46 ps alone in R11.
     - high
     - Port registers balanced 10 ps early at most. The trim on the extracted wires
       lifts them into the window with every other flop, and the ECO's hold buffers
       behind the ports are counted in power.
     - R18 and R19 clock report at SS, TT and FF with the port registers' arrivals,
       hold at FF in sign-off
   * - DR-17
     - A delay step moved from in front of a root gate to behind it brings the gate's
       edge earlier by 16.5 to 20.7 ps, and the worst setup path of release 1.0 ends at
       +13.1 ps.
     - high
     - Every root gate's enable slack was listed first (R17). A delay moves behind a
       gate only where 20 ps remain on placement estimates (``CTS_BEHIND_SLACK_PS``),
       which leaves room for the 10 ps after routing, and a gate skips a tree level
       only where 40 ps remain.
     - R17 enable list, setup at SS in sign-off
   * - DR-18
     - Fewer, larger gates at the branch points (R06 to R09) gave 93 to 148 ps of skew
       and clock slew over 60 ps, and still read 41.2% at quarter load.
     - high
     - No gates are merged. The power comes from the dispatch unit gate, which a
       quarter load kept open in every cycle (R17's split by root gate).
     - R17 split, R18 power at global route, R19 power check
   * - DR-19
     - The ECO destroys the wires of every net on a cell whose master changed, so a
       flavor trim inside it would send the trimmed clock nets back through routing.
     - medium
     - The trim runs in a session of its own before the ECO notes the routed cells.
       The ECO prints how many clock nets it routes again.
     - R18 and R19 ECO logs (clock nets routed again), clock report on the ECO's
       extraction
   * - DR-20
     - The per-branch windows of R15 used R14's offsets, and a new tree has new
       branches.
     - medium
     - Not used. The trim works on the extracted wires, where the offset between
       global-route and extracted arrivals no longer enters, and the offsets by
       top-level branch are measured on the routed run.
     - R18 offsets by branch, insertion at SS in the clock report
   * - RV-1
     - With ``clk`` at the top of the east row (y = 106.8 um) and release 1.0's sink
       mean, the trunk is 104.7 um, which the 100 um step splits into two buffers.
     - medium
     - On the new placement the sinks' mean lies 96 um from the root buffer, and the
       trunk has one buffer (R18's tree log). The insertion estimate uses the measured
       arrivals, not the derived 35 ps.
     - R18 tree log, insertion at SS
   * - RV-2
     - The trim slowed 263 clock gates on release 1.0's wires. A slower gate needs more
       enable setup while its edge stays, and setup fell from +13.0 to -17.9 ps. The
       ECO cannot resize a gate.
     - high
     - After the trim, every gate left with less than 10 ps at ``ENA``
       (``ECO_TRIM_ENABLE_SLACK_PS``) returns to its routed flavor.
     - R18 trim log, setup at SS in sign-off
   * - RV-3
     - The short-path step read enable slack before the tree's constraints, so an
       enable from ``verdict_valid`` read +389.8 ps against +13.9 ps.
     - high
     - The tree stage reads the constraints with the tree built before that step, and
       after its repair lists every root gate under 10 ps.
     - R18 tree log, setup at SS in sign-off
   * - RV-4
     - One window for every flop lifts the port registers (intake entries by 18.7 ps on
       average), and hold from ``intake_*`` at FF fell to -32.6 ps before the ECO.
     - high
     - Kept, since a skew of 34 ps at SS puts every flop within 34 ps of the latest.
       The ECO repairs hold at both corners, and its hold buffers and their power are
       counted.
     - R18 and R19 ECO hold buffer count, hold at FF in sign-off, power check
   * - RV-5
     - On release 1.0's wires the trim ended at 37.9 ps with 83 flops outside its
       34 ps window, and raised the latest flop by 1.2 ps.
     - medium
     - The trim also works one level higher, and its result is judged by the clock
       report on the ECO's final extraction, not by its own window.
     - R18 and R19 clock report
   * - PW-1
     - At quarter load the dispatch unit gate is open in every cycle, since its enable
       holds while any batch is in flight and some batch always waits 64 to 192 cycles
       for its verdict. Its branch draws 0.60 mW over its share at that load (R17).
     - high
     - With batches in flight and nothing to send, the enable follows return
       matching's R2 and R3 stages, one cycle after R3, and a bin about to close. Two
       assertions check that the gate is open for every retirement and for the ID
       search after it. The reviewer's cycle-by-cycle cases (retirement, last batch,
       bin closing in flight, credits, memory test, reset) found no lost edge.
     - every bench run (assertions), mutants, power check
   * - SO-1
     - R19 read skew at the flops at FF of 40.5 ps against 40 ps in sign-off, while SS
       (36.0 ps) and TT (37.7 ps) passed. The worst pair was
       ``u_return.outstanding[12][17]_reg`` to ``u_resume.resume_data[467]_reg``.
     - high
     - The trim on the extracted wires judged SS alone. A flavor swap slows a branch
       by a different amount at each corner, so FF went from 34.1 ps at global route
       to 39.6 ps on the ECO's extraction. The trim now reads SS, TT and FF in one
       session, with a 33 ps window below each corner's latest flop, and keeps a swap
       only where no corner moves away from its window. On R19's extraction it ends at
       33.0, 32.6 and 35.6 ps, and the pair above at 31.2 ps, with an intake entry
       register now the earliest at FF. R20b's clock report read 35.4, 33.2 and
       36.5 ps after the ECO.
     - R20 trial, R21 clock report and sign-off
   * - SO-2
     - R19 left two pins of ``_043861_`` at 356.5 ps against 320 ps at SS. Its
       ``AND4x1`` decodes four nets with the decoders around it at (170, 55) um, and
       its 16 loads lie 30 to 45 um away. Repair at global route read 306 ps there, the
       extracted wires 389 ps, and the ECO's repair added a buffer next to the loads,
       which left the long wire on the driver. The ECO's slew rounds then skipped the
       net, because its driver was slow and an ``AND4x2`` is the strongest AND4.
     - high
     - The estimate gives a wire about a fifth less capacitance than extraction (25.5
       against 19.7 fF on this net). Across R19, routed pins read a median 1.19 and a
       90th percentile 1.32 times their estimate at global route. Repair at global
       route now works 20% inside the limit (``GR_SLEW_MARGIN``). In the ECO, the
       loads beyond 10 um of a driver whose own edge is over half the limit go behind
       a ``BUFx12f`` beside the driver, such a buffer that is still slow is upsized,
       and the ECO's rounds run while a pin is over 93% of the limit. In R20a a
       ``BUFx4f`` there was too weak and left one pin at 322.0 ps; in R20b no pin was
       over and the slowest read 92.3% of the limit.
     - R20 trial, R21 electrical check and worst-slew list
