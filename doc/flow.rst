Physical flow through placement
===============================

The flow takes the RTL of ``sutlej_hbu`` through synthesis, floorplan, power
grid, scan insertion and placement in ASAP7. Each stage is a plain OpenROAD Tcl
script or a Python script on OpenDB under ``flow/``, and ``mk/flow.mk`` runs them
in order. Every stage writes its database to ``build/flow/``, its full log to
``build/flow/logs/`` and its reports to ``build/flow/reports/``.

Running the flow
----------------

Run the stages from the project root with make.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make synth``
     - ``build/flow/synth.v`` and the cell count in ``reports/synth_cells.txt``
   * - ``make floorplan``
     - ``floorplan.odb`` with rows, macros, fences, pins and taps
   * - ``make pdn``
     - ``pdn.odb`` with the power grid, checked on both nets
   * - ``make scan-swap``
     - ``scan_swap.odb`` with scan flops and the clock gates opened by ``scan_en``
   * - ``make place``
     - ``placed.odb`` after global placement, stitching, repair and detailed
       placement, with timing reports
   * - ``make check-floorplan``
     - the floorplan and scan check on ``placed.odb``
   * - ``make check-floorplan-fault``
     - the same check on a copy with a rotated macro and a misplaced pin, which must fail
   * - ``make flow-image``
     - ``doc/images/placed.png``

Each stage has a file ``build/flow/STAGE.inputs`` that holds the hashes of its
scripts, its input files, the tool versions and its settings. Make reruns a stage
when that file changes, so a new RTL file date alone reruns nothing, and a change
to the floorplan script restarts the flow at the floorplan. A stage that fails
leaves no database behind.

Every tool runs with ``NUM_THREADS`` threads, 4 unless you set it on the command
line. Placement results depend on the thread count, so compare runs only at the
same count. ``FLOW_SDC`` names the constraints, ``constraints/func.sdc`` by default.
Yosys and ABC need ``TMPDIR=/tmp``, which the synthesis rule sets.

Stages
------

Synthesis
~~~~~~~~~

Yosys reads every file in ``rtl/`` with ``read_slang`` and the four macros as black
boxes from their Liberty. It maps one module at a time to generic cells, names
each flop after the register bit that it holds, and then flattens, so a flop keeps
the instance path of its module (``u_tex_pipe.u_stage1.out_data[5]_reg``).
Registers with an enable get an ``ICGx1_ASAP7_75t_R`` clock gate from
``clockgate``, with ``SE`` tied low until scan swap. The clock gates that the RTL
instantiates stay as they are.

Flops map to ``DFFHQN`` from the LVT library, because ``DFFHQx4`` has no scan twin.
ABC maps the logic at the slow corner against the 1250 ps clock, with the LVT, RVT
and SLVT libraries and without the kit's adder map. The first flavour named, LVT,
also gives the tie cells and the port buffers. ``reports/synth_cells.txt`` lists
flops, clock gates, macros, combinational cells and the share of each flavour.
Synthesis fails when SLVT makes up more than 25% of the cells.

Floorplan
~~~~~~~~~

``flow/floorplan.py`` finds the nine macros by their instance names and masters,
sizes the core, and places macros, fences, pins and taps. The settings it shares
with the check are in ``flow/settings.py``.

The state banks stand in the north row as two mirrored pairs. The west bank of
each pair is mirrored (``MY``) and the east bank upright (``R0``), so both face the
24 um logic channel between them. The candidate banks stand one above the other in
the south-west corner and face east towards dispatch, with the two keep-outs (4 um)
between them. Bank 1's pin ``rd_out[0]`` lies 48 nm above its lower edge, and with
bank 1 stacked directly on bank 0 every wire to that pin broke M4 spacing to bank 0
in runs R07 and R09. The lane map stands at the south edge in the middle and faces
east towards return matching. The link RAM
(``R0``) and the commit bank (``MY``) stand back to back just above the lane map,
facing west and east.

The pass-through stages each have an exclusive fence as tall as the north macro
row, ``u_tex_pipe.u_stage1`` by the west edge and ``u_stage2`` by the east edge.
Their clock gates and port buffers join the fences.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - place
   * - ``intake_data`` and ``resume_data`` bits 128n to 128n+127
     - north
     - above state bank n, from its outer edge to the middle of its channel, intake
       on M5 and resume on M7
   * - other ``intake_*`` and ``resume_*``
     - north
     - between the two pairs
   * - ``tex_in_*``
     - west
     - height of the north macro row, M4 and M6
   * - ``tex_out_*``
     - east
     - height of the north macro row, M4 and M6
   * - ``dispatch_*``
     - south
     - west of the lane map
   * - ``verdict_*``
     - south
     - east of the lane map
   * - ``clk``, ``rst_n``, ``scan_*``, ``test_mode``, ``reg_*``
     - east
     - below the bus

Rows are cut 2 um around each macro and every row segment shorter than 14 um is
removed. Taps (``TAPCELL_ASAP7_75t_R``) go in every 25 um, as the platform sets.

Power grid
~~~~~~~~~~

``flow/pdn.tcl`` builds the grid below. M5 straps at 2.16 um pitch also run over
each macro and pick up its M4 supply pins. The M8 and M9 straps come in VDD and VSS
pairs every 25 um from 25 um. One pair is centred on each bump row and column, so
every bump of the checkerboard lands on a strap of its own net under its 20 um pad,
and one pair runs midway between. Sign-off counts M8 and M9 at 0.4 ohm a square, so a
corner whose nearest bump belongs to the other net draws its current over M7 to M9
from bumps 50 um away. With one pair a bump pitch, 1.6 um straps and M7 every 10.8 um,
VSS dropped 2.82% at the south-west macro in run R08, against the 2.4% limit. The
grid below therefore adds the midway pairs, widens the straps to 2.0 um and runs M7
every 5.4 um.

.. list-table::
   :header-rows: 1

   * - layer
     - width um
     - pitch um
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - 0.12
     - 5.4, 2.16 over macros
     - straps, macro supply pins
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 5.4
     - straps
   * - M8, M9
     - 2.0
     - 25
     - VDD and VSS pairs 4.0 um apart, under the bumps and midway between

The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, which
keep the arrays at the spacing that the rule deck wants. M8 and M9 get the resistance
of the extraction rules (8.4e-3 and 8.9e-3 in ``set_layer_rc``), since the kit gives
them none and the grid analysis stops without it. The stage runs
``check_power_grid`` on VDD and VSS and counts the M4 vias under every macro. It
fails when a net has an unconnected shape or a macro supply pin has no via.

Scan swap
~~~~~~~~~

``flow/scan_swap.py`` replaces each ``DFFHQN`` by the ``SDFH`` of the same drive, with
``D``, ``CLK`` and ``QN`` on their old nets and ``SE`` on ``scan_en``. The flops of the
two reset synchronizers stay as they are, and the stage fails if any other flop
has no scan twin. Each ``SI`` is tied to the flop's own ``QN`` until stitching.
Every clock gate's ``SE`` moves to ``scan_en``, so all gates open in shift.

Placement
~~~~~~~~~

``flow/global_place.tcl`` removes the synthesis buffers and runs timing-driven
global placement at a target density of 0.60 with the slow corner. Each cell is
padded by two sites on either side during this step only, because the slot fan-out
of return matching otherwise packs about 20 pins per um2 east of the lane map, more
than the detailed router can connect on M2 to M4 (run R07). Fixed fillers hold each
macro's hold strip during this step and are removed before legalisation.

``flow/scan_stitch.py`` then orders the flops into chains by location. The flops on
``clk`` fall into a 4 by 4 grid of regions of equal count, and each region is one
chain from ``scan_in[n]`` to ``scan_out[n]`` in serpentine order. The flops on
``reg_clk`` form chain 16. A flop whose ``D`` comes from a flop on the other clock is
the first stage of a crossing, and no chain ends on one. The tie cells that drove
``scan_out`` in the RTL are removed. ``SDFH`` has only ``QN``, so the chains invert
between flops.

``flow/detail_place.tcl`` buffers the ports, gives each tie load its own tie cell,
repairs slew, capacitance and fanout at both corners, and legalises. The stage
fails when ``check_placement`` finds an illegal cell, when a macro lies outside the
core, off the manufacturing grid, turned or on another macro, when a cell has a
supply pin off its net, when ``check_setup`` finds an unconstrained endpoint, an
unclocked register or a loop, or when reading the constraints gives any warning,
such as a name that matches nothing. An input without an input delay is left to the
port budgets of sign-off, because the resets are bounded by ``set_max_delay`` alone.

Timing reports
~~~~~~~~~~~~~~

``flow/timing_report.tcl`` groups the paths to watch and writes, in
``build/flow/reports/``, the summary ``place_summary.txt`` (worst slack, total
negative slack and failing endpoints per group, setup at SS and hold at FF), the
three worst paths of each group at each corner, TNS and WNS, and the area by cell
kind. The derates and uncertainty are those of the constraints.

.. list-table::
   :header-rows: 1

   * - group
     - paths
   * - ``bin_lookup``
     - into ``u_binning`` registers
   * - ``slot_fanout``
     - into ``u_return`` registers, the fan-out into the slot table
   * - ``resume_pick``
     - into ``u_resume`` registers
   * - ``gate_enables``
     - into clock gate enables
   * - ``sram_read``, ``sram_write``
     - from and into the macros

Derived sizes
-------------

Core
~~~~

The core is square, on a 2.16 um grid that is a multiple of both the 0.27 um row
and the 0.048 um M4 pitch, so a macro placed flush with the core edge keeps its
pins on track. Its area is the cell area that placement will need over 52%
utilisation. Flops grow to their scan twins, and the clock tree and hold repair
add about 9,500 cells that synthesis does not have, counted at the area of
``BUFx2``. For the frozen RTL:

.. list-table::
   :header-rows: 1

   * - item
     - um2
   * - synthesized cells
     - 9,750
   * - scan swap, ``SDFH`` over ``DFFHQN``
     - 979
   * - 9,500 added cells at 0.0729
     - 693
   * - macros: 4 x 16.72 x 84 + 3 x 16.72 x 42 + 8.36 x 42 + 33.25 x 46.8
     - 9,632
   * - total
     - 21,054

21,054 um2 over 0.52 is 40,488 um2, a side of 201.2 um, which rounds up to 203.04 um
(94 x 2.16). The die adds a 2.16 um margin on each side and is 207.36 um square.
The core followed the cell area until RTL freeze, and ``CORE_SIDE`` in
``flow/settings.py`` now fixes it at that side.

Macro margins
~~~~~~~~~~~~~

A macro is flush with the core edge or at least 14 um from it, because a shorter
row gets no taps. Rows are cut 2 um around every macro. The outer state banks
therefore stand 14 + 2 + 2 = 18 um from the side edges, and the rows beside them
are 16 um long. Each pair is 16.72 + 24 + 16.72 = 57.44 um wide, and the rows in
its channel are 24 - 2 x 2 = 20 um long.

Hold strips
~~~~~~~~~~~

In front of each macro's pins, past the 2 um keep-out, a strip keeps room for
five ``BUFx2`` (0.0729 um2) on every macro input. Fillers reserve half of the strip
during global placement, so the strip is twice as wide as the buffers need.

.. list-table::
   :header-rows: 1

   * - macro
     - inputs
     - buffer area um2
     - height um
     - strip um
   * - ``fakeram_256x128``
     - 138
     - 50.3
     - 84
     - 50.3 / (84 x 0.5) = 1.20, 1.242 on sites
   * - ``fakeram_256x64``
     - 74
     - 27.0
     - 42
     - 1.29, 1.296 on sites
   * - ``fakeram7_256x32``
     - 42
     - 15.3
     - 42
     - 0.73, 0.756 on sites
   * - ``fakeram7_64x256``
     - 264
     - 96.2
     - 46.8
     - 4.11, 4.158 on sites

Fences
~~~~~~

Each pass-through fence is 6.48 um (120 sites) wide and 84 um tall, 544 um2. It
holds 513 ``SDFHx1`` of 0.3645 um2, 513 port buffers of 0.0729 um2 and a clock gate,
224 um2 or 41% of the fence.

Channels
~~~~~~~~

A channel holds the intake and resume registers of two banks, 256 bits each with two
entries, or about 1,024 ``SDFHx1`` (373 um2) and their muxes. Between the keep-outs
and the hold strips it has 84 x (24 - 2 x 2 - 2 x 1.242) = 1,471 um2, so the registers
fill about a third of it.

Checks
------

``checks/floorplan_check.py`` reads a placed database and holds it to the targets
in ``flow/settings.py``. It prints one line for each check and exits with 1 when any
fails.

.. list-table::
   :header-rows: 1

   * - check
     - passes when
   * - utilisation
     - cells, taps and macros fill 46% to 58% of the core
   * - macros
     - all nine are found with their masters, ``R0`` or ``MY`` only, on the
       manufacturing grid, flush with the core edge or 14 um from it, with no
       overlap and no cell but taps in the 2 um keep-out
   * - facing
     - the pin edge of each macro looks onto core area with no macro in front
   * - hold room
     - the strip in front of each macro's pins has free area for five buffers an input
   * - channels
     - each bank pair is ``MY`` and ``R0``, 24 um apart
   * - fences
     - every pass-through flop lies in its exclusive fence
   * - pin sides
     - every port is on its prefix's edge, the bus at the height of the north row,
       and the east pins below it
   * - bank order
     - the state bits of each bank lie above that bank and its channel
   * - layers
     - no pin, routing layer setting or signal wire above M7
   * - chains
     - 17 chains from ``scan_in[n]`` to ``scan_out[n]``, each on its own clock, the 16
       chains on ``clk`` within 2 flops of each other, none ending on a crossing's
       first stage, and only the reset synchronizer flops left off

``make check-floorplan-fault`` runs the check with ``--rotate`` on state bank 0 and
``--move-pin`` on ``intake_data[0]``, which turn the macro to ``R180`` and move the pin
to the south edge in memory only. The check must fail on the orientation, facing
and pin side lines, and the target fails if it does not.
