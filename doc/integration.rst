Integration notes
=================

Sutlej-HBU is delivered as a hard block, ``sutlej_hbu``, about 200 um square, with its
nine SRAM macros inside. Traversal connects on the north edge, the shader scheduler on
the south edge, and the texture unit's bus passes through from west to east. One block
sits in each ray-tracing core. The ports and their behaviour are defined in
*Sutlej-HBU interface*, and the block's design in *Sutlej-HBU specification*.

Views
-----

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed layout. The kit's fakeram macros have no layout, so they appear as
       empty cells of their own names, to be filled from the chip's memory views.
   * - LEF
     - the abstract, with signal pins on M4 to M7 and supply pins on M9
   * - Liberty
     - timing and power of the routed block at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and
       FF (0.77 V, 0 C)
   * - netlist
     - the final Verilog netlist, with scan chains, clock tree and the macros as
       instances
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - one file for each mode, ``func`` and ``shift``, in ps and fF

Pins and the bus crossing
-------------------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - north
     - ``intake_*``, ``resume_*``
   * - south
     - ``dispatch_*`` west of the centre, ``verdict_*`` east of it
   * - west
     - ``tex_in_*``
   * - east
     - ``tex_out_*`` at the top, then clocks, resets, ``scan_*``, ``test_mode`` and
       ``reg_*``

The texture bus enters on the west edge and leaves on the east edge at the height of the
north macro row, on M6 at a pitch of 0.128 um. Bit n of ``tex_in_data`` and bit n of
``tex_out_data`` are at the same height, so the neighbouring tiles can line up with both
sides. The block adds two ``clk`` cycles to the bus in every state, with no ready and no
reset, and the texture pipeline must count them.

Signals use M1 to M7 inside the block, and M8 and M9 carry only power. No layer is left
for the chip's own wires over the block, so the texture bus is the only one that crosses
it.

Clocks and resets
-----------------

Provide ``clk`` at 800 MHz from the clock of traversal, the shader scheduler and the
texture unit, since all three interfaces are synchronous to it. Provide ``reg_clk`` at
100 MHz with any phase to ``clk``. In scan shift both run at 100 MHz.

``rst_n`` must be the core domain's reset that traversal, the scheduler and the texture
unit share, asserted asynchronously and held low for at least four ``clk`` cycles.
``reg_rst_n`` is held low for at least four ``reg_clk`` cycles. After a core reset the
block holds no credits. The scheduler must grant its buffer depth, and must send its
first credit and its first verdict no earlier than the eighth rising edge of ``clk``
after ``rst_n`` rises. What each reset alone does is described under Resets in
*Sutlej-HBU interface*.

Power
-----

VDD and VSS come from bumps on a 50 um grid starting at (25, 25) um from the block's
origin, the two nets alternating as a checkerboard, 16 bumps in all. Each bump lands on
the block's M9 straps of its own net under a 20 um pad. The block's static drop limit of
2.4% at full-load power is counted from the bump pads. Drop in the package and bumps
belongs to the chip.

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
   * - every port in ``shift``
     - 10 ns test clock
     - 4 ns
     - 4 ns

Every ``valid``, ``ready`` and data output comes straight from a flip-flop, and no input
reaches a macro pin within the cycle.

What the neighbours must do
---------------------------

Traversal holds ``intake_valid`` and its payload until the transfer, and never makes a
``valid`` depend on ``ready`` in the same cycle. It may drive ``resume_ready`` in any
pattern.

The shader scheduler takes every beat, since dispatch has no ready. It returns one
credit for each beat that it has room for, and after a core reset it grants its buffer
depth, at most 255 credits, because a credit beyond that is lost. A verdict names only
lanes whose beats have been sent, names each lane once, and carries the batch ID and
generation of the batch's header. The block drops any other verdict and sets an error
bit.

Test
----

In functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift both are 1, and
``scan_in[k]`` and ``scan_out[k]`` are the ends of chain k. Chains 0 to 15 shift on
``clk`` and hold about 900 flops each, and chain 16 shifts on ``reg_clk`` and holds about
90. The chain order is fixed by placement and is in the delivered netlist. The memory test
needs no test pin. It starts from a write to the ``BIST`` register and reports each
macro there.

Estimates
---------

The SRAM Liberty views are typical only, so every timing path that starts or ends at a
macro carries a 10% derate on the macro, and the block's internal slack and power are
estimates. The port timing does not rest on them, because every port is registered. The
macro power used in the IR-drop analysis is a fixed estimate for each macro type, so the
drop it gives is an estimate too.
