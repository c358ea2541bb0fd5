Integration notes
=================

Sutlej-HBU is delivered as a hard block, ``sutlej_hbu``, on a die of 207.36 um square
with its nine SRAM macros inside. Traversal connects on the north edge, the shader
scheduler on the south edge, and the texture unit's bus passes through from west to
east. One block sits in each ray-tracing core. The ports and their behaviour are
defined in *Sutlej-HBU interface*, and the design in *Sutlej-HBU specification*.
Positions below are in um from the die's south-west corner, with north up.

Views
-----

The Makefile builds every view from a clean checkout. ``make signoff`` builds them all
and then runs sign-off.

.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/``
     - command
   * - GDS
     - ``flow/final.gds``
     - ``make gds``
   * - LEF abstract
     - ``views/sutlej_hbu.lef``
     - ``make views``
   * - Liberty at SS, TT and FF
     - ``views/sutlej_hbu_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - ``make views``
   * - netlist with scan chains
     - ``flow/final.v``
     - ``make finish``
   * - SPEF
     - ``views/sutlej_hbu.spef``
     - ``make views``
   * - SDC for ``func`` and ``shift``
     - ``views/sutlej_hbu_func.sdc``, ``views/sutlej_hbu_shift.sdc``
     - ``make views``

The kit's fakeram macros have no layout. The GDS places each macro as a reference to an
empty cell of the macro's own name (``fakeram_256x128``, ``fakeram_256x64``,
``fakeram7_256x32`` and ``fakeram7_64x256``), and you must merge the chip's memory
layouts under those names before DRC and LVS of the chip. The netlist leaves out taps
and fillers. The Liberty views are timed in ``func`` only.

Pins
----

Every signal pin sits on the die edge on one layer. Neighbouring pins alternate between
the two layers given, and each is snapped to a track of its layer. The floorplan script
places them from the port names, so the map below holds for every run of release 1.1.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order from west or south
     - pins
     - layers
     - span (um)
   * - north
     - bits 127:0 of ``intake_data`` and of ``resume_data``
     - 256
     - M5 for intake, M7 for resume
     - 20.2 to 48.9
   * - north
     - bits 255:128
     - 256
     - M5 for intake, M7 for resume
     - 48.9 to 77.6
   * - north
     - ``intake_valid``, ``intake_ready``, ``intake_data[671:512]``
     - 162
     - M5
     - 77.6 to 129.8
   * - north
     - ``resume_valid``, ``resume_ready``, ``resume_data[589:512]``
     - 80
     - M7
     - 77.6 to 129.8
   * - north
     - bits 383:256
     - 256
     - M5 for intake, M7 for resume
     - 129.8 to 158.5
   * - north
     - bits 511:384
     - 256
     - M5 for intake, M7 for resume
     - 158.5 to 187.2
   * - south
     - ``dispatch_credit``, ``dispatch_data[143:0]``, ``dispatch_valid``
     - 146
     - M5 and M7
     - 32.9 to 87.1
   * - south
     - ``verdict_data[103:0]``, ``verdict_ready``, ``verdict_valid``
     - 106
     - M5 and M7
     - 120.3 to 191.2
   * - west
     - ``tex_in_data[511:0]``, ``tex_in_valid``
     - 513
     - M4 and M6
     - 121.2 to 205.2
   * - east
     - ``tex_out_data[511:0]``, ``tex_out_valid``
     - 513
     - M4 and M6
     - 121.2 to 205.2
   * - east
     - ``reg_ack``, ``reg_addr``, ``reg_rdata``, ``reg_req``, ``reg_wdata`` and
       ``reg_write``, then ``reg_rst_n``, ``reg_clk``, ``scan_out[16:0]``,
       ``scan_in[16:0]``, ``test_mode``, ``scan_en``, ``rst_n`` and ``clk``
     - 115
     - M4 and M6
     - 16.2 to 107.2

Bit n of ``intake_data`` and bit n of ``resume_data`` lie side by side for the 512 state
bits, one on M5 and one on M7. Bit n
of ``tex_in_data`` and bit n of ``tex_out_data`` are at the same height and on the same
layer, so the tiles on either side line up with both edges.

The block uses M1 to M7 for signals and M8 and M9 for its supply mesh. The LEF
obstructs every metal layer over the whole die, so no chip wire crosses the block. The
texture bus is the only signal that crosses, and it does so through the block's pins.

Clocks
------

Provide ``clk`` at 800 MHz from the clock of traversal, the shader scheduler and the
texture unit, since all three interfaces are synchronous to it. Provide ``reg_clk`` at
100 MHz with any phase to ``clk``. In scan shift both run at 100 MHz.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - functional
     - shift
   * - ``clk``
     - east edge, M4, at y = 106.81
     - 1.25 ns
     - 10 ns
   * - ``reg_clk``
     - east edge, M4, at y = 76.72
     - 10 ns
     - 10 ns

The block holds its own clock trees. ``make clock-report`` measures the arrival at every
flop from the extracted wires. Its ``mean ps`` column is the arrival from which the port
budgets are counted, and its ``max ps`` column is the insertion. The figures are from
run R19.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival (ps)
     - insertion (ps)
   * - ``clk``
     - SS
     - 320.0
     - 346.7
   * - ``clk``
     - TT
     - 256.3
     - 281.5
   * - ``clk``
     - FF
     - 222.8
     - 248.1
   * - ``reg_clk``
     - SS
     - 91.9
     - 99.8
   * - ``reg_clk``
     - TT
     - 68.9
     - 75.4
   * - ``reg_clk``
     - FF
     - 56.7
     - 63.3

The Liberty views give each clock pin the tree's latency (``min_clock_tree_path`` and
``max_clock_tree_path``) and time the ports from it. If you balance the chip's tree by
hand, treat the ``clk`` pin as one sink whose latency is the mean arrival above, so that
the block's port registers see the edge at the same time as the neighbours' registers.

Resets
------

Each domain has its own reset input, asserted asynchronously and released through a
synchronizer on its own clock. Every other flop resets synchronously, so the clock must
run while its reset is low. Hold ``rst_n`` low for at least four ``clk`` cycles and
``reg_rst_n`` low for at least four ``reg_clk`` cycles. The two resets are independent
and may come in either order. A register request made while the core is in reset waits
and is completed once the core is out of reset.

``rst_n`` must be the core domain's reset that traversal, the shader scheduler and the
texture unit share. After a core reset the block holds no credits. The scheduler must
grant its buffer depth, at most 255 credits, and must send its first credit and its
first verdict no earlier than the eighth rising edge of ``clk`` after ``rst_n`` rises.
``intake_ready``, ``verdict_ready``, ``resume_valid`` and ``dispatch_valid`` stay 0
until at least the third rising edge, and the block takes a transfer in the first cycle
in which its ``ready`` is 1. What each reset alone does is described under Resets in
*Sutlej-HBU interface*.

Port budgets
------------

Every delay below is the chip's share of the cycle, counted from the mean clock arrival
at the block's port registers. Minimum delays are 0. Each input is driven by
BUFx2_ASAP7_75t_R and each output sees 4 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``intake_*``, ``resume_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``dispatch_*``, ``verdict_*``
     - ``clk``
     - 650 ps
     - 650 ps
   * - ``tex_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``reg_*``
     - ``reg_clk``
     - 4 ns
     - 4 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]`` in ``func``
     - ``clk``
     - 625 ps
     - 625 ps
   * - ``scan_in[16]``, ``scan_out[16]`` in ``func``
     - ``reg_clk``
     - 4 ns
     - 4 ns
   * - every port in ``shift``
     - 10 ns test clock
     - 4 ns
     - 4 ns

Every ``valid``, ``ready`` and data output comes straight from a flip-flop, and no input
reaches a macro pin within the cycle. The scan pins are budgeted in ``func`` as well,
because the timer checks the stitched scan inputs in every mode. ``rst_n`` and
``reg_rst_n`` are asynchronous and have no budget.

What the neighbours must do
---------------------------

Traversal holds ``intake_valid`` and its payload until the transfer, and never makes a
``valid`` depend on ``ready`` in the same cycle. It may drive ``resume_ready`` in any
pattern.

The shader scheduler takes every beat, since dispatch has no ready. It returns one
credit for each beat that it has room for. A verdict names only lanes whose beats have
been sent, names each lane once, and carries the batch ID and generation of the batch's
header. The block drops any other verdict and sets an error bit.

While ``test_mode`` is 1, every output follows the data on the scan chains, so the
neighbours must ignore the block's outputs in test.

Pass-through bus
----------------

The texture unit's bus crosses the block in two ``clk`` stages. Stage 1 stands in a
fenced strip against the west edge and stage 2 in one against the east edge, both beside
the north macro row, and the wires between them cross the state banks. The bus has no
ready and no reset. ``tex_out_valid`` equals ``tex_in_valid`` two ``clk`` cycles
earlier in every state of the block, core reset and memory test included, and in such
a cycle ``tex_out_data`` equals ``tex_in_data`` two cycles earlier. While
``tex_out_valid`` is 0 the data outputs hold their last value, because each stage
loads data only with a valid beat. The texture pipeline must count the two stages in
its latency. Each side has the 500 ps budget above.

Power
-----

VDD and VSS come from bumps on a 50 um grid starting at (25, 25), with the two nets
alternating as a checkerboard, 16 bumps in all. Each bump lands on the block's M9
strap of its own net under a 20 um pad.

.. list-table::
   :header-rows: 1

   * - y \\ x
     - 25
     - 75
     - 125
     - 175
   * - 175
     - VSS
     - VDD
     - VSS
     - VDD
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS

The M9 straps run north to south in pairs, 2 um wide with 2 um between them. Each bump
column has its VSS strap centred 2 um west of the column and its VDD strap 2 um east of
it, and a second pair runs midway between the columns. The LEF gives all 16 straps as
the ``VDD`` and ``VSS`` pins. Both straps of a column lie under every pad, so connect
each bump to the strap of its own net only. Place bumps only at the 16 sites above,
because the midway straps have no bump and the drop was computed without one there.

Sign-off feeds each bump at four points on its own strap under the pad, at 7.5 and
2.5 um either side of the bump's centre, which gives 32 feed points for each net.
``signoff/bumps.py`` writes them into the ``[power]`` sources of the sign-off
configuration from the die side.

The static drop limit is 3% of the supply on each rail at 1.25 times full-load power.
Drop is linear in current, so sign-off judges 2.4% at full-load power, counted from the
bump pads. Sign-off in run R25 measured 1.81% on VSS and 1.64% on VDD at full-load
power, which is 2.26% and 2.05% at 1.25 times full load. If the chip's 3% covers the
package and bumps as well, they have 0.74% of the supply left on VSS and 0.95% on VDD.

Test
----

In functional mode ``scan_en`` and ``test_mode`` are 0. For scan shift hold both at 1.
``scan_en`` then selects the scan input of every flop and opens every clock gate, and
``test_mode`` holds both synchronized resets released, so shifting never resets a flop.
Only ``func`` and ``shift`` are timed. Capture cycles, with ``scan_en`` at 0 and
``test_mode`` at 1, are not covered by the block's constraints.

Every flip-flop is on a chain except the four reset synchronizer flops. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``. In run R25 the 17 chains hold all 13,431
scan flops, with the lengths below as ``make scan-shift`` traced them in the final
netlist. Placement decides the lengths, so they can differ by one flop between runs.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - shift time at 100 MHz
   * - 0, 1, 4, 5, 8 and 12
     - ``clk``
     - 837 each
     - 8.4 us
   * - the other 10 of 0 to 15
     - ``clk``
     - 836 each
     - 8.4 us
   * - 16
     - ``reg_clk``
     - 49
     - 0.5 us

The order of the flops on each chain is fixed by placement and is in the delivered
netlist. The scan flops (SDFH) have only an inverting output, so each flop passes the
complement of its data down the chain, and a chain with an odd number of flops (0, 1, 4,
5, 8, 12 and 16 in run R25) gives the complement of its input at ``scan_out``.
``make scan-shift`` traces every chain in the netlist, flushes six patterns through it
and prints each chain's length and polarity.

Memory test
~~~~~~~~~~~

The memory test needs no test pin. It runs March C- on all nine macros at once at the
``clk`` rate, from a write to ``BIST`` on the register port. The unit must hold no ray,
so start it after a core reset or once traffic has drained.

.. list-table::
   :header-rows: 1

   * - step
     - access
     - address
     - what you see
   * - 1
     - read ``STATUS``
     - 0x08
     - bits 8:0 and 22:16 are 0, so no slot is held and no batch is in flight
   * - 2
     - write ``BIST`` with 1
     - 0x14
     - the test starts, and ``BIST`` reads 1 while it runs
   * - 3
     - read ``ERROR``
     - 0x0C
     - bit 5 (``BIST_REFUSED``) is 0. If it is 1, the start was refused. Write 0x20 to
       clear it and start again when the unit is empty.
   * - 4
     - read ``BIST`` until bit 1 is 1
     - 0x14
     - the test is done
   * - 5
     - read ``BIST``
     - 0x14
     - bit 2 is 1 when every macro passed, and bits 24:16 mark the failing macros

March C- makes ten accesses a word, one a cycle, over 256 addresses, so the test takes
2,560 ``clk`` cycles and a few more to start and finish, about 3.2 us at 800 MHz. That
is about 32 ``reg_clk`` cycles, so the first reads in step 4 find it busy. While it runs,
``intake_ready`` and ``verdict_ready`` are 0, no beat is sent, credits are still counted
and the pass-through bus keeps flowing. The result stays in ``BIST`` until the next
start or core reset, and traffic can resume without a reset.

.. list-table::
   :header-rows: 1

   * - ``BIST`` bit
     - macro
     - instance
     - ``BIST`` when it alone fails
   * - 16
     - state bank 0
     - ``u_state_store.g_state[0].u_state_bank.u_macro``
     - 0x0001_0002
   * - 17
     - state bank 1
     - ``u_state_store.g_state[1].u_state_bank.u_macro``
     - 0x0002_0002
   * - 18
     - state bank 2
     - ``u_state_store.g_state[2].u_state_bank.u_macro``
     - 0x0004_0002
   * - 19
     - state bank 3
     - ``u_state_store.g_state[3].u_state_bank.u_macro``
     - 0x0008_0002
   * - 20
     - candidate bank 0
     - ``u_state_store.u_cand_bank0.u_macro``
     - 0x0010_0002
   * - 21
     - candidate bank 1
     - ``u_state_store.u_cand_bank1.u_macro``
     - 0x0020_0002
   * - 22
     - commit bank
     - ``u_state_store.u_commit_bank.u_macro``
     - 0x0040_0002
   * - 23
     - link RAM
     - ``u_state_store.u_link_ram.u_macro``
     - 0x0080_0002
   * - 24
     - lane map
     - ``u_return.u_lane_map.u_macro``
     - 0x0100_0002

A test with every macro good reads 0x0000_0006. The 64-word lane map is tested over its
own 64 words. ``make bist-fault`` runs the bench's ``bist`` run on good memories and
then again with one bit stuck in state bank 2, and passes only when ``BIST`` then reads
0x0004_0002. ``make bist-fault-netlist`` does the same on the final netlist.

Estimates
---------

The kit's SRAM Liberty views are typical only (0.70 V, 25 C), and the same view stands
at SS, TT and FF with a 10% derate on the macro. The block's internal slack on paths to
and from the macros and the macro part of the block's power rest on them and are
estimates. The port timing in the Liberty views does not rest on them, because every
port is registered.

The IR drop above is an estimate too. It adds a fixed figure for each macro type
(2.0 mW for each 256x128 and for the 64x256, 1.2 mW for each 256x64 and 0.8 mW for the
256x32) to the macro power that the Liberty gives, so it is on the high side.

The macros are abstract. DRC and LVS of the block saw them as their LEF pins and
obstructions, and the texture bus and the M5 straps cross the macros on the strength of
those obstructions, which stop at M4. Repeat DRC and LVS once the memory layouts are
merged. The memory test has been run only in simulation, on the project's models of
the four macro types.
