Protocol model checks
=====================

Sutlej-HBU owns three kinds of resource on behalf of the rays it holds: slots, bins and
batch IDs. Each ray holds one slot from intake to resume. It sits on one bin's list
until dispatch walks that list, then on one lane of one batch until a verdict retires
the lane. Dispatch sends beats under credits, and the shader scheduler answers lanes
in any order, in parts, and sometimes in error. The rules that hand these resources
over are checked with two Murphi models before the RTL of binning, dispatch, return
matching and resume is written.

The message model (``model/murphi/messages.m``) treats each step of the protocol as one
atomic event. The return pipeline model (``model/murphi/return_pipe.m``) follows the
return matching stages cycle by cycle, together with the dispatch side that writes the
lane map.

Running the checks
------------------

You run every check with ``make model``. It needs the Debian package ``rumur`` and a C
compiler. If ``rumur`` is missing, the target stops and prints the command that
installs it (``sudo apt-get install -y rumur``). Each run generates a verifier with
``rumur --deadlock-detection stuck``, compiles it with ``cc -O2 -mcx16 -lpthread`` and
runs it with four threads under a limit of 300 seconds. The target fails when a
verifier reports an error, does not compile, or runs out of time. Logs and generated
files go to ``build/model/``. The checks are not part of CI.

The message model runs in three configurations, which differ only in constants that
``model/murphi/check.sh`` overrides in a copy of the model.

.. list-table::
   :header-rows: 1

   * - run
     - model
     - configuration
     - what it adds
   * - ``messages``
     - message model
     - as written
     - core reset, bin ageing and the memory test start, with a scheduler that
       behaves
   * - ``messages_errors``
     - message model
     - one scheduler error, no reset, no ageing, no memory test
     - verdicts that name lanes not outstanding, old generations and batch IDs not
       in flight
   * - ``messages_drain``
     - message model
     - no reset, no ageing, no memory test
     - the drain property, with bins closed only by the forced close rules and by
       filling up
   * - ``return_pipe``
     - return pipeline model
     - as written
     - one scheduler error, lane map arbitration, row register, R0 to R3

``make model-naive`` switches each earlier rule back on, one run at a time,
and passes only when every such run gives a counterexample, which confirms that the
checks can fail.

Results of the final runs
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``messages``
     - 2,853,132
     - 17,630,641
     - 90 s
     - no error
   * - ``messages_errors``
     - 4,402,956
     - 20,864,602
     - 69 s
     - no error
   * - ``messages_drain``
     - 504,216
     - 1,934,927
     - 55 s
     - no error
   * - ``return_pipe``
     - 533,448
     - 1,996,774
     - 115 s
     - no error

The times are wall-clock times with four threads on the build server.

Message model
-------------

Sizes
~~~~~

The model is cut down to the smallest size at which requests still collide.

.. list-table::
   :header-rows: 1

   * - quantity
     - model
     - design
   * - slots
     - 2
     - 256
   * - bins
     - 2
     - 64
   * - materials
     - 3
     - 65,536
   * - batch IDs
     - 2
     - 64
   * - lanes a batch
     - 2
     - 32
   * - scheduler buffer (credits)
     - 2
     - set by the scheduler
   * - intake skid entries
     - 1
     - 2
   * - verdicts in flight
     - 1
     - 2 in the skid

Three materials with two bins make a candidate miss with no free bin. Two slots with
two bins make every slot held while both bins are open, which is the case the second
forced close rule is for. Slots, bins and batch IDs are symmetric (Murphi scalarsets),
so intake takes any free slot, a candidate opens any free bin and dispatch takes any
free batch ID.

What it covers
~~~~~~~~~~~~~~

- Traversal offers a ray of any material whenever the skid is empty and no memory
  test runs.
- Intake I1 takes a free slot and appends the candidate to the open bin of its
  material (head push) or opens a free bin. The link word follows in I2, and the next
  intake waits for it.
- A bin closes when it holds ``LANES`` candidates, at its age limit (at any time, since
  ``AGE_LIMIT`` is a register), or by the two forced close rules of the interface
  specification, section "Bins and ageing". Each closes the oldest open bin, which the
  model tracks as an age rank.
- Dispatch takes a closed bin and a free batch ID, inverts the ID's generation and
  sends the header under a credit. The bin is free again at the header. Each lane beat
  needs a credit, sets the lane's outstanding bit, stores the slot in the row register
  and walks one link word. The last beat sets the all-sent bit. The lane map write
  follows, and the next header waits for it.
- The scheduler returns one credit for each beat it takes, after any delay. It answers
  any non-empty set of lanes that it holds and has not answered, with accept or the
  reserved code, in any order and in any number of verdicts.
- In ``messages_errors`` the scheduler also makes one error in a run. It may name any
  batch ID, generation and lanes, so the error can be a lane answered already, a lane
  not sent yet, a lane beyond the lane count, an old generation, or a batch ID not in
  flight.
- Return matching drops a verdict whose batch ID is not in flight or whose generation
  differs, retires each named lane that is outstanding, takes the slot from the row
  register while it holds that batch and from the lane map otherwise, and frees the
  batch ID when it is all sent and no lane is outstanding.
- Resume returns any ready slot with its verdict (reserved returned as ignore) and
  frees the slot.
- The memory test start holds the skid, checks one event later and then runs or is
  refused. While it runs no ray, beat or verdict moves and credits are still counted.
- A core reset, which the scheduler and traversal share, clears everything. The
  scheduler then grants its buffer depth again.

A message that the receiving side does not expect stops the check as an error. Such
messages are a header for a batch ID that the scheduler still holds, a lane beat that
the scheduler has no header for or has already received, a beat without a free buffer
entry, and a credit beyond the scheduler's buffer.

What it leaves out
~~~~~~~~~~~~~~~~~~

- Cycle timing. The even and odd schedule of the banks, the pipeline stages and their
  latencies are not modelled. The return stages are in the return pipeline model.
- Ray, candidate and state data. A ray is known by its slot, its material and the
  verdict that the scheduler gave it.
- Terminate and ``end_on_first_hit``. For the protocol terminate behaves as accept.
- Ignore as a scheduler choice. Reserved is returned as ignore, so the two codes that
  the scheduler uses (accept and reserved) still give two different outcomes at
  resume.
- The register port, ``ERROR`` bits and the credit count's saturation at 255, which
  cannot be reached with a buffer of 2.
- A resume port that is not ready. Resume is an event that may wait for ever, which
  covers a slow traversal.
- More than one scheduler error in a run, errors together with resets, ageing or the
  memory test, and three or more slots. Each of these ran past five minutes.

Return pipeline model
---------------------

This model has one rule, a clock cycle. In each cycle dispatch is idle, sends a header
on a free batch ID with a lane count of 1 or 2, or sends the next lane beat. The
scheduler offers a verdict or not. The stages then update as the RTL will:

- R0 is a two-entry first-in, first-out skid. A verdict transfers when the skid is
  not full. At the transfer the entry records, for each lane, whether the batch ID was
  in flight with the verdict's generation and the lane's beat had left.
- R1 takes the skid head. It takes the row from the row register when the register
  is valid and holds that batch ID, and otherwise reads the lane map.
- The lane map write of a finished batch goes in the first cycle after its last lane
  beat. When it meets an R1 read of the lane map, the write goes first and the verdict
  waits one cycle.
- R2 holds the verdict and its row.
- R3 checks each named lane against the outstanding flops as they are at that cycle,
  so it sees the update of the verdict ahead of it. It retires each lane that was sent
  at the transfer and is still outstanding, and frees the batch ID when the all-sent
  bit is set and no lane is outstanding.
- A header takes a batch ID whose free bit was set at the clock edge before it, and
  inverts the ID's generation. The row register is loaded by a header only after the
  previous row has been written.

A lane map row is represented by the incarnation of the batch that wrote it (a count
modulo 4 for each batch ID), which stands for its 32 slot numbers. A retired lane must
get the row of the batch incarnation that is in flight at R3.

Sizes are two batch IDs, two lanes a batch, a two-entry skid and one scheduler error
in a run. Credits, bins, slots and resume are left out. Dispatch may send a beat in
any cycle, which covers every credit pattern.

Properties
----------

Both models check the properties below. Those marked as assertions are checked at the
event where the fault would appear.

.. list-table::
   :header-rows: 1

   * - property
     - kind
     - models
   * - A held slot belongs to exactly one ray, and a ray in the unit holds exactly one
       slot.
     - invariant
     - message
   * - A ray is in exactly one place: the skid, a slot on a bin's list, a lane of a
       batch, or ready for resume. A sent ray sits on an outstanding lane of its batch,
       and the row register or lane map names its slot there.
     - invariant
     - message
   * - The walk reaches only rays on the bin being sent.
     - assertion
     - message
   * - A verdict retires only a lane that the scheduler has decided, of the batch
       incarnation in flight, with the row of that incarnation, and never twice.
     - assertion
     - both
   * - A resumed ray carries the verdict that the scheduler gave it.
     - assertion
     - message
   * - A batch ID being sent is in flight, and an ID whose lanes are all sent and
       retired is free.
     - invariant
     - both
   * - Credits held plus beats in the scheduler's buffer equal the buffer depth.
     - invariant
     - message
   * - The memory test runs only with no slot held, no link write pending and no
       batch in flight.
     - invariant
     - message
   * - An empty unit holds no batch ID and no bin.
     - invariant
     - message
   * - From every reachable state the unit can drain all its rays
       (``messages_drain``), and every batch can retire (``return_pipe``).
     - liveness
     - both

The liveness properties are checked as rumur checks them. From every reachable state,
a state with the property is reachable. That is the sense in which the unit cannot
deadlock as long as traversal and the scheduler keep answering.

Counterexamples and what was decided
------------------------------------

Each case below was run once with the earlier rule and once with the rule that
replaced it. The choice is kept in the models as a constant that is
``true`` for the design as specified, and ``make model-naive`` sets it to ``false``.

Batch ID freed before all lanes are sent
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the ID freed when its outstanding mask becomes empty
(``FREE_NEEDS_ALL_SENT`` false), both models fail "a batch ID being sent is in
flight", the message model after 3,577 states. Dispatch sends the header and lane 0
of a two-lane batch and runs out of credits. The scheduler answers lane 0, R3 clears
the only outstanding bit and frees the ID, and dispatch later sends lane 1 on a free
ID. The fix is the all-sent bit,
set by the last lane beat. With it both models pass.

Stale lane map row
~~~~~~~~~~~~~~~~~~

The return pipeline model was run with R1 taking the row register only while the
batch is still being sent, and with R1 reads winning ties with the lane map write
(``ROW_REGISTER_UNTIL_WRITTEN`` and ``WRITE_WINS_TIE`` both false). A verdict for
lane 0 reaches R1 in the cycle after the last lane beat, wins over the write and
reads the row of the batch that last used the ID. R3 then fans that row out and
would resume rays of another batch. The model stops there after 830 states. Either
rule alone removes the fault in the model. If the register serves until the write is
done, no read can miss the row, and if the write wins, it goes in the first cycle
after the last beat. The RTL follows both,
because a stream of verdicts that wins every tie would also keep the next batch from
loading the row register.

Credits lost while dispatch sleeps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the credit counter inside the dispatch unit's clock gate
(``CREDITS_ALWAYS_COUNT`` false), a credit that the scheduler returns while no bin is
closed and no batch is being sent is lost. The message model fails "no credit is lost"
after four states, in which the scheduler's first grant after reset arrives while
dispatch has nothing to send. The fix is a counter that counts every
``dispatch_credit`` pulse on a leaf gate outside the unit gate.

Slots running out
~~~~~~~~~~~~~~~~~

Without the rule that closes the oldest open bin when every slot is held
(``CLOSE_WHEN_SLOTS_FULL`` false, with ageing switched off), the ``messages_drain``
configuration reaches a deadlock after 178 states. Both slots sit in two open bins of
one candidate each, the ray in the skid can never be taken, and no event is possible.
With the rule as the interface specification states it (every slot held, no closed bin
waiting, no batch in flight and no slot ready for resume or in resume merge) the drain
property holds. In the model, resume merge and the slot's release are one event.
The model checks deadlock only. It does not measure how often batches leave with fewer
lanes than a bin can hold. The conditions keep the rule from firing while slots are
still coming back through dispatch, return and resume, so batches shrink only when
nothing else can free a slot.

Memory test started with a ray leaving the skid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the start checked at the start request without holding the skid
(``BIST_HOLDS_SKID`` false), the check sees an empty unit, the skid moves its ray into
a slot in the same cycle, and the test starts with a slot held. The model fails "the
memory test runs only in an empty unit" after 70 states. The fix is the handshake of
the interface specification, section "Memory test". The start stops the skid, and the
check one cycle later includes the intake pipeline.

Verdict racing its own lane beat
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This case is not among the design review findings. It was found by
``messages_errors``. With lanes judged only at R3 (``LANES_JUDGED_AT_TRANSFER``
false), a scheduler that names an unsent lane can still have it retired. The verdict
waits in the skid while the lane's beat leaves, and by R3 the lane is outstanding. The
lane is then retired with a code that the scheduler never decided for that ray, and
its true verdict later finds the lane not outstanding. The model stops after 3,549
states. The same happens with a verdict for a batch ID that is not in flight and is
taken by a new header before R3, when the verdict happens to carry the new generation.
The fix is to judge every lane against the state at the verdict transfer. The skid
entry records whether the ID was in flight with the verdict's generation and which
lanes had been sent. R3 retires a lane only if both that record and the outstanding
bit allow it. The return pipeline model runs with this rule and found the generation
case while it was being written.

Outstanding check one stage early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the outstanding mask sampled at R2 (``OUTSTANDING_READ_AT_R3`` false), two
verdicts for the same lane in successive cycles both pass the check. The second, a
duplicate from the scheduler, retires the lane again, and the return pipeline model
stops because the lane it retires has no decision of that verdict behind it. The
outstanding flops must therefore be read at R3, as the specification already states.

Decisions the RTL must follow
-----------------------------

#. A batch ID is freed at R3 only when its all-sent bit is set and its outstanding
   mask is empty after this verdict's update. The all-sent bit is set by the last lane
   beat and cleared by the header that takes the ID.
#. A lane's outstanding bit is set in the cycle in which its beat is on the dispatch
   port, and is cleared only at R3.
#. The header takes an ID whose free bit was set at an earlier clock edge, inverts its
   generation, and is sent before any lane beat of its batch. The scheduler never sees
   a header for an ID it still holds, because of rule 1.
#. The row register is loaded by a header and holds the batch's row until the lane
   map write is done. R1 takes the row from the register whenever the register is
   valid and holds the verdict's batch ID, whether or not lanes are still being sent.
#. The lane map write goes in the first cycle after the last lane beat. It wins over
   an R1 read, and the verdict at R1 waits one cycle. No other stall exists in R1 to R3.
#. The next header waits until the row register is free, so the register is never
   reloaded before the previous row has been written.
#. The verdict skid is first in, first out. A verdict never overtakes another, so a
   batch ID cannot be freed and taken again while an older verdict for it waits.
#. Every lane of a verdict is judged against the state at the transfer. The skid entry
   records whether the batch ID was in flight with the verdict's generation, and for
   the batch being sent, how many lanes had left. A lane is retired at R3 only if it
   was sent at the transfer and is outstanding at R3. A verdict taken after the
   verdict that retires the batch's last lane finds the ID out of flight, also while
   that verdict is still in R0 to R3. ``VERDICT_NOT_IN_FLIGHT``,
   ``VERDICT_GENERATION`` and ``VERDICT_LANE`` follow the same judgement.
#. R3 reads the outstanding flops as they are in its own cycle, so it sees the
   update of the verdict ahead of it.
#. A lane with the reserved code is retired as ignore, so the slot and the batch ID
   are released as for any other verdict.
#. The credit counter counts every ``dispatch_credit`` pulse, also while dispatch
   sleeps and while the memory test runs. It sits on a leaf gate outside the dispatch
   unit gate.
#. The walk never reads a slot's link word before the I2 write of that word. The even
   and odd access schedule gives this, since I2 writes on the odd cycle after I1 and
   the walk reads on an even cycle after the closed bin is registered.
#. A bin closes when full, at its age limit, when a candidate misses with no free bin
   and no closed bin waiting, or when every slot is held with no closed bin waiting,
   no batch in flight and no slot ready for resume or in resume merge. The last two
   close the oldest open bin. A closed bin is free again when dispatch takes it, two
   cycles before its header is on the port.
#. A memory test start stops the intake skid at once. One cycle later the test starts
   only if no ray is in I1 or I2, no slot is held and no batch ID is in flight, and is
   refused with ``BIST_REFUSED`` otherwise.

Bench tests from the counterexamples
------------------------------------

Each counterexample is a directed case for the testbench.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus
     - expected outcome
   * - freed before sent
     - Grant 2 credits, close a bin of two rays, answer lane 0 as soon as its beat
       leaves, then grant 1 credit and answer lane 1.
     - Lane 1 leaves with the same batch ID and generation, the ID stays in flight
       until lane 1 is answered, both rays resume with their own verdicts and
       ``ERROR`` stays 0.
   * - stale row
     - Run one batch on an ID, then a second batch on the same ID, and answer its
       lane 0 in the cycle after its last beat and again on each following cycle
       with the other lanes.
     - Every resumed ray belongs to the second batch and carries its own verdict.
   * - credits while asleep
     - After a batch has been sent and no bin is closed, return all its credits, wait
       100 cycles, then close a bin.
     - ``CREDITS`` reads the full buffer depth before the bin closes and the batch is
       sent.
   * - slots run out
     - With ``AGE_LIMIT`` at 1023, fill all 256 slots with four rays for each of 64
       materials, answer every batch, and keep offering rays.
     - The oldest open bin closes as soon as the last slot is taken and nothing else
       is waiting, and every ray resumes.
   * - memory test start
     - Write 1 to ``BIST`` bit 0 in the cycle in which a ray leaves the intake skid
       buffer.
     - ``BIST_REFUSED`` is set, the test does not start, and the ray resumes.
   * - verdict races its beat
     - Hold a batch after its lane 0 beat with no credits, send a verdict naming
       lane 1 with accept, then grant a credit and answer lane 1 with ignore.
     - ``VERDICT_LANE`` is set, and the ray of lane 1 resumes once, as ignore.
   * - generation race
     - Send a verdict for a batch ID not in flight with the generation its next
       batch will have, and start that batch in the same cycle.
     - ``VERDICT_NOT_IN_FLIGHT`` is set and no lane of the new batch is retired by
       that verdict.
   * - back-to-back duplicate
     - Answer one lane of a batch that has another lane outstanding, in two
       successive cycles.
     - One resume, and ``VERDICT_LANE`` for the second verdict.
   * - old generation
     - After an ID has been freed and taken again, send a verdict with its old
       generation.
     - ``VERDICT_GENERATION`` is set and nothing is resumed.
   * - reserved code
     - Answer the only lane of a batch with code 3.
     - The ray resumes as ignore, ``VERDICT_CODE`` is set, and the ID is free again.
