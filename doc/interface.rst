Sutlej-HBU interface
====================

Sutlej-HBU holds rays whose candidate hit lies on alpha-tested geometry while the
any-hit shaders decide on them. Everything that can be seen at the ports and
registers of the level ``sutlej_hbu`` is defined here, so you can verify the unit
from this page alone. Bit 0 is the least significant bit of every field.

Ports
-----

All ports are synchronous to ``clk`` except the register port, which is synchronous
to ``reg_clk``, and the asynchronous reset inputs.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``intake_valid``
     - in
     - 1
     - ``clk``
     - traversal offers a ray
   * - ``intake_ready``
     - out
     - 1
     - ``clk``
     - the unit takes the ray offered in this cycle
   * - ``intake_data``
     - in
     - 672
     - ``clk``
     - intake payload
   * - ``resume_valid``
     - out
     - 1
     - ``clk``
     - the unit offers a resumed ray
   * - ``resume_ready``
     - in
     - 1
     - ``clk``
     - traversal takes the ray offered in this cycle
   * - ``resume_data``
     - out
     - 590
     - ``clk``
     - resume payload
   * - ``dispatch_valid``
     - out
     - 1
     - ``clk``
     - one dispatch beat in this cycle
   * - ``dispatch_data``
     - out
     - 144
     - ``clk``
     - dispatch beat
   * - ``dispatch_credit``
     - in
     - 1
     - ``clk``
     - one credit in each cycle in which it is high
   * - ``verdict_valid``
     - in
     - 1
     - ``clk``
     - the shader scheduler offers a verdict
   * - ``verdict_ready``
     - out
     - 1
     - ``clk``
     - the unit takes the verdict offered in this cycle
   * - ``verdict_data``
     - in
     - 104
     - ``clk``
     - verdict payload
   * - ``tex_in_valid``
     - in
     - 1
     - ``clk``
     - pass-through bus, west side
   * - ``tex_in_data``
     - in
     - 512
     - ``clk``
     - pass-through bus, west side
   * - ``tex_out_valid``
     - out
     - 1
     - ``clk``
     - pass-through bus, east side
   * - ``tex_out_data``
     - out
     - 512
     - ``clk``
     - pass-through bus, east side
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - register request
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - byte address of the register
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - request done
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 17
     -
     - scan chain inputs (chains 0 to 15 on ``clk``, 16 on ``reg_clk``)
   * - ``scan_out``
     - out
     - 17
     -
     - scan chain outputs

Every ``valid`` and ``ready`` output, ``dispatch_data``, ``resume_data``,
``tex_out_data``, ``reg_ack`` and ``reg_rdata`` is driven straight from a flip-flop.
In the RTL the scan chains are not stitched yet and ``scan_out`` is driven low. The
chains are inserted after placement.

Transfers
---------

A transfer on the intake, resume and verdict interfaces takes place on a rising edge
of ``clk`` at which both ``valid`` and ``ready`` are 1. The sender must hold ``valid``
and the payload until the transfer. ``valid`` must not depend on ``ready`` in the same
cycle. ``intake_ready`` and ``verdict_ready`` can be 1 while ``valid`` is 0.

The dispatch interface has no ready. A beat is delivered in each cycle in which
``dispatch_valid`` is 1, and the scheduler must take it. The unit sends a beat only when
it holds a credit, and every beat, header or lane, uses one credit. A credit is returned
by holding ``dispatch_credit`` at 1 for one cycle, once for each credit. The unit holds
no credits after a core reset. The scheduler grants its buffer depth after the reset,
as described under Resets. The credit count saturates at 255. A credit that arrives at
255 is lost and sets ``CREDIT_OVERFLOW``.

The pass-through bus has no ready and no reset. ``tex_out_valid`` equals
``tex_in_valid`` two ``clk`` cycles earlier, in every state of the unit, core reset and
memory test included. In a cycle where ``tex_out_valid`` is 1, ``tex_out_data`` equals
``tex_in_data`` two cycles earlier. While ``tex_out_valid`` is 0, ``tex_out_data`` holds
its last value, because each stage loads data only with a valid beat.

Sustained rates
~~~~~~~~~~~~~~~

The unit takes at most one ray every two cycles on intake and gives at most one ray
every two cycles on resume, because spill and restore share the state banks. The
intake and verdict ports each have a two-entry skid buffer. ``intake_ready`` is 0
while the intake skid buffer is full, and ``verdict_ready`` is 0 while the verdict
skid buffer is full, so with every slot held the unit still takes up to two more rays
before ``intake_ready`` falls.

With intake offered in every cycle, shaders that answer and ``resume_ready`` held at 1,
the mean interval between intake transfers is two cycles (2500 ps at 800 MHz). Resume
merge looks for a ready ray once every two cycles. Resumes leave one every two cycles
while a ray is ready for resume. A merge cycle that finds none, because no verdict has
come back, adds two cycles to the interval in which it falls.

From a verdict transfer to the first ``resume_valid`` of one of its rays takes at
most 10 cycles when nothing else is in the unit. The verdict transfer is cycle 0.

Payloads
--------

Intake payload (``intake_data``, 672 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 511:0
     - ray state, laid out as in the table below
   * - 543:512
     - candidate t
   * - 575:544
     - candidate hit ID
   * - 607:576
     - candidate barycentrics
   * - 639:608
     - candidate attribute word
   * - 655:640
     - material ID
   * - 667:656
     - ray tag
   * - 671:668
     - ray flags

The candidate hit is bits 639:512 and is sent to the shaders unchanged. The commit
record of a ray is its candidate t and hit ID, bits 575:512.

Ray flag 0 is ``end_on_first_hit``. An accept verdict for a ray with this flag is
returned as terminate. Ray flags 3:1 are reserved, are not stored and have no effect.

Ray state (512 bits, in the intake and resume payloads)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 95:0
     - origin, x in 31:0, y in 63:32, z in 95:64
   * - 191:96
     - direction, x, y and z
   * - 223:192
     - t minimum
   * - 255:224
     - t maximum
   * - 495:256
     - node stack, six entries of 40 bits, entry 0 in 295:256
   * - 511:496
     - stack depth and flags

The unit treats the ray state as opaque except for t maximum.

Resume payload (``resume_data``, 590 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 511:0
     - ray state, with t maximum (255:224) replaced by the candidate t on accept and
       terminate, otherwise as taken at intake
   * - 543:512
     - committed hit t, the candidate t on accept and terminate, otherwise 0
   * - 575:544
     - committed hit ID, the candidate hit ID on accept and terminate, otherwise 0
   * - 587:576
     - ray tag, as taken at intake
   * - 589:588
     - verdict: 0 ignore, 1 accept, 2 terminate

A reserved verdict code (3) is returned as ignore (0).

Dispatch beat (``dispatch_data``, 144 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A batch is one header beat followed by one lane beat for each of its rays. The beats of
one batch are sent in order and are not interleaved with those of another batch. Gaps
between beats are allowed.

.. list-table::
   :header-rows: 1

   * - bits
     - header beat
     - lane beat
   * - 127:0
     - 127:22 zero, 21:16 lane count (1 to 32), 15:0 material ID
     - candidate hit, as bits 639:512 of the intake payload
   * - 132:128
     - zero
     - lane number (0 to lane count minus 1)
   * - 133
     - zero
     - last, 1 on the final lane of the batch
   * - 139:134
     - batch ID
     - batch ID
   * - 140
     - generation
     - generation
   * - 142:141
     - zero
     - zero
   * - 143
     - kind, 0
     - kind, 1

Lanes are numbered in the order in which they are sent. All rays of a batch have the
material of its header. The order of rays inside a batch is free. The RTL sends the
newest ray first.

A batch ID is in flight from its header beat until the verdict that retires its last
lane has been taken. Each time a batch ID is taken for a new batch its generation bit
is inverted. Both are 0 for every batch ID after a core reset, so the first batch on an
ID has generation 1.

Verdict payload (``verdict_data``, 104 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - batch ID
   * - 6
     - generation
   * - 7
     - reserved, ignored
   * - 39:8
     - lane mask, bit n for lane n
   * - 103:40
     - verdict code for lane n in bits 41+2n:40+2n: 0 ignore, 1 accept, 2 terminate,
       3 reserved

A verdict may name any lanes of a batch whose lane beats were sent before the cycle of
the verdict transfer, in any order and in any number of verdicts, but names each lane
once. Each verdict is judged against the state of the unit at its transfer. The batch
ID must be in flight with the verdict's generation at that edge, and each lane named
must have been sent by then and not yet retired. The unit retires each lane that
a verdict names, and resumes its ray with the lane's verdict code. The verdict codes of
lanes not in the mask are ignored.

Errors in verdicts
~~~~~~~~~~~~~~~~~~

An error never disturbs a slot, bin or batch other than those named below. Each sets a
sticky bit in ``ERROR``.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - bit
   * - batch ID not in flight at the verdict transfer
     - verdict dropped
     - ``VERDICT_NOT_IN_FLIGHT``
   * - generation differs from the batch ID's current one at the verdict transfer
     - verdict dropped
     - ``VERDICT_GENERATION``
   * - a lane that is not outstanding (retired already, not sent before the verdict
       transfer, or beyond the lane count)
     - that lane ignored, the other lanes of the verdict retired
     - ``VERDICT_LANE``
   * - reserved verdict code on an outstanding lane
     - lane retired and resumed as ignore
     - ``VERDICT_CODE``

A verdict for a batch ID that is not in flight sets ``VERDICT_NOT_IN_FLIGHT`` alone,
whatever its generation. An empty lane mask is ignored, whatever its batch ID and
generation.

Register port
-------------

A request starts at a rising edge of ``reg_clk`` at which ``reg_req`` is 1.
``reg_write``, ``reg_addr`` and ``reg_wdata`` must be held from that edge until the
edge at which ``reg_ack`` is seen at 1. ``reg_ack`` is 1 for exactly one ``reg_clk``
cycle. For a read, ``reg_rdata`` is valid in that cycle and is held until the next
``reg_ack``. ``reg_req`` must be 0 in the cycle after ``reg_ack`` is seen, so a new
request can start two cycles after the acknowledge. A request takes about three
``reg_clk`` cycles. It acts in the core at the fourth rising edge of ``clk`` after the
``reg_clk`` edge at which it starts, or the fifth when the synchronizer is slow. A
request that starts while the port is still leaving its reset counts from the
``reg_clk`` edge at which the port is out of it. A request that starts while the core
is in reset waits, unacknowledged, and acts at the fourth rising edge of ``clk`` after
``rst_n`` rises.

Registers
~~~~~~~~~

Addresses are byte addresses. Registers are 32 bits wide and live on ``clk``. A read of
an unused address gives 0. A write to an unused address or to a read-only register does
nothing. Both set ``REG_ADDRESS`` in ``ERROR``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x484255nn
     - 31:8 0x484255, 7:0 the number of bins (32)
   * - 0x04
     - ``AGE_LIMIT``
     - RW
     - 256
     - 9:0 age limit in ``clk`` cycles, 31:10 zero
   * - 0x08
     - ``STATUS``
     - RO
     - 0
     - 8:0 slots held (0 to 256), 22:16 batch IDs in flight (0 to 64), 30:24 bins in
       use, open or closed (0 to 96), others zero. The counts follow the unit's
       tables. A slot freed by resume merge is still counted in the cycle after it is
       freed, and a batch ID until the verdict that frees it has passed R3 of return
       matching.
   * - 0x0C
     - ``ERROR``
     - RW1C
     - 0
     - sticky error bits, listed below. Writing 1 to a bit clears it
   * - 0x10
     - ``CREDITS``
     - RO
     - 0
     - 7:0 credits held
   * - 0x14
     - ``BIST``
     - RW
     - 0
     - write: bit 0 set to 1 starts the memory test. Read: 0 busy, 1 done, 2 pass
       (done with no failing macro), 24:16 failing macros

Error bits:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``VERDICT_NOT_IN_FLIGHT``
     - a verdict names a batch ID that is not in flight
   * - 1
     - ``VERDICT_GENERATION``
     - a verdict's generation differs from its batch ID's current one
   * - 2
     - ``VERDICT_LANE``
     - a verdict names a lane that is not outstanding
   * - 3
     - ``VERDICT_CODE``
     - an outstanding lane has the reserved verdict code
   * - 4
     - ``CREDIT_OVERFLOW``
     - a credit arrives with 255 credits held
   * - 5
     - ``BIST_REFUSED``
     - a memory test start is refused because the unit holds rays
   * - 6
     - ``REG_ADDRESS``
     - a register access to an unused address, or a write to a read-only register

When the hardware sets a bit in the same cycle as a write clears it, the bit stays set.
A write to ``AGE_LIMIT`` applies to every open bin from the next cycle.

Bins and ageing
~~~~~~~~~~~~~~~

A candidate joins the open bin of its material, or opens a free bin, in the cycle in
which it leaves the intake skid buffer for a slot (I1 in *Sutlej-HBU specification*).
A bin closes when it holds 32 candidates, when its age reaches ``AGE_LIMIT``, or when
the unit must make room. A bin opened in I1 of cycle c closes at the end of cycle
c + ``AGE_LIMIT``, or c + 1 for ``AGE_LIMIT`` 0. A candidate in I1 of that cycle still
joins it. The oldest open bin closes in either of these cases:

- a candidate finds no open bin of its material and no free bin while a slot is free,
  and no closed bin is waiting for dispatch
- every slot is held, no closed bin is waiting, no batch is in flight and no slot is
  ready for resume or in resume merge

A closed bin is sent as one batch. It is free again, and leaves the count of bins in use,
when dispatch takes it, two cycles before its header is on the port.

Memory test
~~~~~~~~~~~

Writing 1 to bit 0 of ``BIST`` starts March C- on all nine macros. The unit first stops
moving rays out of the intake skid buffer. One cycle later it starts the test if no
ray is between the skid buffer and a slot, no slot is held and no batch ID is in
flight. Otherwise it sets ``BIST_REFUSED`` and goes on. A refused start holds
``intake_ready`` and ``verdict_ready`` at 0 for one cycle, the cycle after the check.

While the test runs, ``intake_ready`` and ``verdict_ready`` are 0, no beat is sent and
credits are still counted. A start written while the test runs is ignored. A ray
already taken into the skid buffer stays there. It can move on in the last cycle of
the test, one cycle before ``intake_ready`` and ``verdict_ready`` rise. The test takes
about 2,600 ``clk`` cycles. Its result stays in ``BIST`` until the next start or reset.

Bits 24:16 of ``BIST`` mark the failing macros.

.. list-table::
   :header-rows: 1

   * - ``BIST`` bit
     - macro
   * - 16 to 19
     - state banks 0 to 3
   * - 20, 21
     - candidate banks 0 and 1
   * - 22
     - commit bank
   * - 23
     - link RAM
   * - 24
     - lane map

Resets
------

Each clock domain has its own reset input, asserted asynchronously and released
through a two-flop synchronizer on its own clock. Hold ``rst_n`` low for at least
4 ``clk`` cycles and ``reg_rst_n`` low for at least 4 ``reg_clk`` cycles.

Core reset (``rst_n``) alone:

- Every ray, candidate, bin, batch ID, credit and error bit is dropped and
  ``AGE_LIMIT`` and ``BIST`` return to their reset values. Traversal, the shader
  scheduler and the texture unit share this reset.
- ``intake_ready``, ``verdict_ready``, ``resume_valid`` and ``dispatch_valid`` are 0
  from the first ``clk`` edge with ``rst_n`` low until at least the third ``clk`` edge
  after ``rst_n`` rises.
- Credits and verdicts are ignored until then. The scheduler must send its first
  credit and its first verdict no earlier than the eighth rising edge of ``clk`` after
  ``rst_n`` rises.
- The pass-through bus keeps flowing.
- A register request waits until the core is out of reset. The ``reg_clk`` side keeps
  its state.

Register port reset (``reg_rst_n``) alone:

- ``reg_ack`` goes low and a request in progress is abandoned without an acknowledge.
  A write that had reached the core before the reset takes effect, and one that had
  not is lost. Start a new request after the reset. A request may start at the first
  ``reg_clk`` edge after ``reg_rst_n`` rises, and it is acknowledged once the port has
  left its reset.
- The core and all its traffic go on unchanged.

The unit takes a transfer in the first cycle in which its ``ready`` is 1 after a reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests that meet
     - outcome
   * - slot
     - a slot freed by a resume and an intake in the same cycle
     - the intake takes another free slot, and the freed slot can be taken two cycles
       later
   * - bin
     - two candidates of one material in successive intakes
     - the second sees the first's update of the bin table
   * - bin
     - an append and the bin reaching its age limit or 32 candidates in one cycle
     - the candidate joins the bin, and the bin closes
   * - bin
     - a closed bin taken by dispatch and a candidate of its material
     - the candidate opens a new bin of that material
   * - batch ID
     - the last lane of a batch retired and a new batch starting in the same cycle
     - the new batch takes another free ID, or waits a cycle
   * - batch ID
     - a verdict for lanes of a batch still being sent
     - lanes sent before the verdict transfer are retired. The others count as not
       outstanding, even if their beats leave while the verdict waits in the skid buffer
   * - batch ID
     - two verdicts for one batch in successive cycles
     - the second is checked against the outstanding lanes left by the first
   * - state, candidate, commit banks and link RAM
     - intake, dispatch and resume
     - a fixed schedule of even and odd cycles gives each its own cycle, and none waits
       for another
   * - lane map
     - a batch's lane row written by dispatch and a verdict reading a row
     - a verdict for the batch whose row is being written takes the row from the
       register and does not wait. A verdict for another batch waits one cycle
   * - ready slots
     - several slots ready to resume
     - the order of resumes is free
   * - closed bins
     - several bins closed
     - the order of dispatch is free
   * - register ``ERROR``
     - a hardware set and a write of 1 to the same bit
     - the bit stays set
   * - memory test start
     - a start and a ray in the intake pipeline or held
     - the start is refused with ``BIST_REFUSED``, and the ray goes on

Test modes
----------

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift (mode ``shift``)
both are held at 1, every flip-flop but the reset synchronizers is on a chain, all
clock gates are open, and the synchronized resets are held released. Chains 0 to 15
shift on ``clk`` and chain 16 on ``reg_clk``, both at 100 MHz.
