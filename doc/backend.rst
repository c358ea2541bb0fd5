Physical flow after placement
=============================

The back end takes the placed database through the clock trees, routing, a hold
ECO on the routed wires, filling, the GDS and the hand-off views. ``mk/backend.mk``
runs the stages in order. Like the stages before placement, each one records the
hashes of its scripts, inputs and settings in ``build/flow/STAGE.inputs`` and
reruns only when that record changes.

.. list-table::
   :header-rows: 1

   * - command
     - stage
     - writes
   * - ``make cts``
     - ``flow/cts.tcl``
     - ``build/flow/cts.odb``
   * - ``make global-route``
     - ``flow/global_route.tcl``
     - ``global_route.odb``
   * - ``make route``
     - ``flow/route.tcl``
     - ``route.odb``
   * - ``make eco``
     - ``flow/eco.tcl``
     - ``eco.odb``
   * - ``make finish``
     - ``flow/finish.tcl``
     - ``final.odb``, ``final.def``, ``final.v``
   * - ``make gds``
     - ``flow/gds.py``
     - ``final.gds``
   * - ``make views``
     - ``flow/extract.tcl``, ``flow/views.tcl``
     - ``build/views/``: SPEF, LEF, SDC by mode, Liberty at SS, TT and FF
   * - ``make signoff``
     - all of the above, then sign-off and the project's checks
     - ``build/signoff/``, ``build/checks/``, ``build/gatesim/``

The clock tree stage runs at ``NUM_THREADS`` (4). Global and detailed routing and
the ECO run at ``ROUTE_THREADS`` (12; 8 up to run R09). Results depend on the
thread count, so compare runs only at the same counts.

Clock trees
-----------

The tree is built by the stage's own script rather than by
``clock_tree_synthesis``. The stock builder balances gated branches against free
ones only coarsely, and on this design it left 484 ps of setup skew on ``clk``.

Clock wires are estimated on M5 (``set_wire_rc -clock -layer M5``), because the
platform's clock estimate of 51 ohm/um fits no tree wire. A ``BUFx24`` root buffer
stands at the east ``clk`` pin and drives a trunk of ``BUFx16f`` buffers every
100 um to the middle of the sinks. ``reg_clk`` gets a ``BUFx8`` root at its pin and
a tree of its own.

The 43 gates on the root nets (the unit, table, port and macro gates of the RTL)
each get one level of leaf buffers (``BUFx12f``) below them, and each root gate is
then cloned over its leaf buffers, one clone for at most 10 of them within 40 um
(``CTS_ROOT_GATE_FANOUT``, ``CTS_ROOT_GATE_DIAMETER_UM``). A unit whose gate is off
so still stops its whole branch, and no clone drives a long net: the intake entry
registers follow the ``intake_data`` pins over 180 by 140 um, and one gate in their
middle drove over 92 fF of wire in R08. The gates that synthesis inferred for
single registers are split into clones as well. Each such clone drives at most 20
flops or 8 gates within 20 um and stands in the middle of them, and a leaf buffer
drives either gates or flops, since a gate's clock pin loads it like four flops.
The gates that drive SRAM clock pins stay beside their macros and hang on the
register tree like any other gate. Gates are sized by load and moved to SLVT.
Above the gates, a first level of ``BUFx16f`` buffers drives at most 8 root gates
within 40 um (``CTS_TOP_FANOUT``, ``CTS_TOP_DIAMETER_UM``), and branch buffers at
most 5 of the level below within 80 um.

Balancing adds ``BUFx2`` delay buffers, never in front of a tree buffer, whose edge
they would slow. Loads that need the same delay share one chain, whose last buffers
each drive at most 4 flops (``CTS_DELAY_FANOUT``), one gate or macro (``BUFx4f`` for
a large gate or a macro), or a gate's leaf buffers (``BUFx16f``): in R10 a ``BUFx2``
that drove a whole leaf cluster took 43.6 ps where balancing counted 20 to 22 ps,
and such branches ended late. A root gate's delay goes behind the gate, where it
stops with the unit, and the gate, which then drives one buffer, shrinks. Each
round measures the delay of one delay buffer and keeps the target of the first
round, so the insertion does not creep. The gates of the macros and of the
registers that take the ``tex_in``, ``intake`` and entry inputs are balanced early.
Those inputs have a minimum input delay of zero, so an early capture clock saves
hold buffers behind the ports, and the setup slack into these registers is over
300 ps. Macro gates are balanced 70 ps early (``CTS_EARLY_PS``). Sign-off holds
registers on port paths within 62.5 ps (5% of the period) of the mean clock
arrival, so the port gates (``CTS_EARLY_GATES``) are balanced only 20 ps early
(``CTS_PORT_EARLY_PS``).

With two levels of unit tree below each root gate and branch buffers over 100 um,
as in R10, 243 ps of the 380 ps mean insertion at SS came before the root gates,
and the port registers, meant to be early, were the latest sinks under three
buffer levels and set the balancing target. The present tree gave 40.3 ps of skew
and 357.0 ps of insertion at SS on placement estimates of R10's placement, against
66.3 and 410.9 ps, and its clock arrivals at global routing stayed within 31 ps of
that estimate. It has not been routed.

After balancing, each scan chain is reordered so that neighbouring flops share a
leaf clock net. A chain keeps its flops, its clock and its first and last flop, so
no chain ends on a synchronizer's first stage. The stage then reads the
constraints again with ``clock_tree_built`` set, so that port delays follow the mean
clock arrival, and repairs design rules, setup at SS and hold at SS and FF with a
margin of 10 ps. Hold repair may use the ``HB`` delay cells, which synthesis may not.
The constraints hold ``scan_en`` and ``test_mode`` at 0, which keeps design-rule
repair off their nets, while the gate clones hang their ``SE`` pins there; the
stage lifts that case analysis while it repairs slew and capacitance.

Balancing on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Arrivals balanced on placement estimates do not survive routing. On the R14 tree the
flops on ``clk`` spread over 40.8 ps on the tree stage's estimate, and global routing
moved each of them by +0.4 to +32.3 ps (12.5 ps on average), more the deeper the flop,
so the spread grew to 65.0 ps. The extracted wires of the routed design then gave 63.4
ps. The spread on global-route parasitics thus came close to the routed one, while
insertion read 33 ps later there on average (394.1 ps against 360.9 ps at SS on the
same tree).

With ``CLOCK_TRIM=1`` the global-route stage balances the tree again on its own
routes, in three OpenROAD sessions. It is off by default, because the routed result
below misses both limits and the ECO and sign-off have not yet run on it. Arrivals are
the late arrival at SS divided by the late derate, in a session that holds SS and FF.
That reads about 9 ps later than the clock report's midpoint in a session of SS alone,
which leaves skew unchanged. The window is ``CLOCK_TRIM_WINDOW_PS`` (32 ps) wide and
ends at ``CLOCK_TRIM_LATEST_PS`` (378 ps), which the 33 ps average offset puts near
345 ps on the extracted wires.

1. The first session routes, then removes every ``BUFx2`` delay buffer whose flops are
   all later than the window and would stay inside it one step
   (``CLOCK_TRIM_DELAY_PS``, 18 ps) earlier, the highest such buffer on each path. The
   buffer's loads join its input net.
2. The second session routes again and slows the early branches by threshold voltage.
   For the leaf drivers, then their drivers and then the level above, every cell whose
   flops lie inside or below the window and partly below it is tried in LVT and in RVT,
   and takes the flavor whose measured shift leaves its flops nearest the window. A
   flavor change keeps the cell's footprint and pins, so no cell moves.
3. The third session routes again and repairs design rules and setup, as before.

Every trial is judged after a whole ``estimate_parasitics -global_routing``. A cell
swap leaves its nets without parasitics until the next estimate, and the timer then
reads them as bare pin loads. An earlier version of the trim judged each swap at once
and reported 31 ps of skew, while a fresh session read 133.7 ps on the same database.
Upsizing the leaf drivers of late flops made the latest flop later (408.9 ps against
394.1 ps), because the larger input pins slowed the nets that drive them, so the trim
only removes delay and slows branches. Removing delay buffers also loads their input
nets, which made some neighbouring branches up to 17 ps later.

On R14's placement and tree, the stage removed 146 delay buffers and slowed 185 cells
(166 leaf drivers, 10 and 9 on the two levels above). The third session read the flops
from 340.4 to 378.5 ps at SS, a skew of 38.1 ps, and 28.1 ps at FF, against 65.0 ps
and 394.1 ps before. Setup read +19.2 ps and hold -20.1 ps before the ECO (R14: +0.7
and -4.0 ps). The detailed route ended at 0 markers, and the clock report on its
extracted wires, before the ECO, gave:

.. code-block:: text

   clk      ss      skew 49.3 ps, insertion 356.9 ps   (R14: 63.4 and 360.9)
   clk      tt      skew 41.2 ps, insertion 286.7 ps   (R14: 52.2 and 290.5)
   clk      ff      skew 36.6 ps, insertion 249.6 ps   (R14: 46.7 and 254.2)

Skew fell by a fifth at every corner, but the 33 ps offset between global-route and
extracted arrivals is an average. It runs from 14 to 48 ps per flop on R14 and depends
on the top-level branch, from 20.3 ps under ``clkbuf_854`` to 40.8 ps under
``clkbuf_852``. The latest flops on the extracted wires (``u_regs.command_addr``,
356.9 ps) sit on the branch with the smallest offset, behind four delay buffers, and
the earliest are the intake entry registers. The trim also raised the port registers,
which the tree stage clocks 20 ps early to save hold buffers behind the ports, by 4 to
7 ps on average and up to 13 ps, so hold from ``intake_data`` at FF read -10.3 ps on
global-route wires. Two changes follow from these cases. The window should end at 350
ps plus each top-level branch's own offset, and the port and macro gates' flops should
keep their early offsets inside the window. The threshold-voltage step can also move
to the ECO, onto the extracted wires, since a flavor change needs no new routes.

Clock network for release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 (run R16) missed three of the project's checks, all set by the network
on ``clk``: skew at the flops 63.4 ps at SS against 40 ps, insertion 360.9 ps at SS
against 350 ps, and standard-cell power at a quarter of full load 41.4% of full load
against 40%, measured while the quarter run held the bus valid in a quarter of the
cycles. Run R17 measured the tree and the gates on R16's database before the
plan for release 1.1 was written. The plan aims at 36 ps of skew at every corner, 340
ps of insertion at SS and 39.5% at quarter load. Its changes, as built:

1. **Clock pin level with the sinks.** In R16 the ``clk`` pin sat at the south end of
   the east pin row (y = 16.6 um), and the trunk ran 90 um west and 83 um north to
   the middle of the sinks through two ``BUFx16f``, which took 77.4 ps at SS from the
   root buffer's input to the second trunk buffer's input. The pin is now the
   highest of the row (y = 106.8 um), and the trunk runs about 96 um west through one
   buffer. Port budgets count from the mean clock arrival, so they move with it.
2. **Short paths for the deepest branches.** Before balancing, the latest sinks are
   the tables behind a root gate and an inferred gate (``u_return`` batch table,
   ``u_resume`` tag table and ``u_binning`` table), and every other branch gets delay
   buffers to meet them. Each load of the tree above the gates whose latest sink
   lies within 30 ps of the clock's latest moves from its tree buffer to that
   buffer's driver (``CTS_FAST_MARGIN_PS``), so it skips one buffer and its wire. A
   gate moves only if its enable keeps 40 ps of setup slack at SS
   (``CTS_FAST_ENABLE_SLACK_PS``), one level of about 30 ps and the 10 ps that design
   review finding DR-17 asks for. The stage reads the constraints with the tree
   built before it judges enables, since an enable that starts at a port counts from
   the mean clock arrival.
3. **Delay behind the gates.** A root gate that needs one delay step takes it behind
   the gate, where it stops with the unit, if the enable keeps 20 ps of setup slack
   at SS on placement estimates after the step (``CTS_BEHIND_SLACK_PS``), which leaves
   room for the 10 ps of DR-17 after routing. The gate then drives one buffer and
   shrinks. In release 1.0 such gates kept the step in front, where 137 ``BUFx4f``
   drew 0.50 mW at every load. The first level above the gates is ``BUFx12f``
   instead of ``BUFx16f`` (R17: 0.09 mW).
4. **Each gate beside its only buffer.** In the crowded channels between the state
   banks, legalisation can leave a gate clone 20 to 30 um from the one buffer that it
   drives. An ``ICGx2`` then drives that wire far more slowly than the placement
   estimate shows, and in run R18 such gates set the latest flops. After every
   legalisation of the balancing, a gate's only buffer that lies more than 8 um away
   (``CTS_GATE_LOAD_UM``) moves beside the gate and drives the long wire itself.
5. **Port registers 10 ps early.** The gates of the registers that capture port
   inputs are balanced 10 ps early instead of 20 ps (``CTS_PORT_EARLY_PS``), so the
   port offset takes at most 10 ps of the skew budget (DR-16).
6. **Dispatch unit gate.** At quarter load the dispatch unit's root gate was open in
   every cycle, because its enable held while any batch was in flight, and some batch
   always waits 64 to 192 cycles for its verdict. With batches in flight and nothing
   to send, only a retirement changes the unit, so the enable now follows return
   matching's R2 and R3 stages, the cycle after R3, and a bin that is about to close
   (design review PW-1). R17 put the saving at about 0.45 mW at quarter load and under
   0.02 mW at full load, which gives (8.598 - 0.45) / (20.757 - 0.02) = 39.3%.
7. **Threshold-voltage trim on the extracted wires.** ``flow/eco_trim.tcl`` runs in
   the ECO stage before the ECO notes the routed cells. It reads the routed wires'
   SPEF at SS, TT and FF in one session and slows early branches by threshold
   voltage, leaf drivers first and up to four levels above them, until every flop on
   ``clk`` lies within 33 ps (``ECO_TRIM_WINDOW_PS``) below the latest flop of each
   corner, with arrivals taken as the clock report takes them. A cell is slowed only
   where some flop below it is early at a corner and none is the latest at any
   corner, and a flavor is kept only where no corner's distance from its window
   grows. A flavor swap moves arrivals by a different amount at each corner, so a
   trim judged at SS alone left FF 6.4 ps wider than at global route in R19. A
   flavor swap keeps the footprint, the pins and the parasitics, so the
   ECO routes none of the trimmed nets again (DR-19) and prints how many clock nets it
   does route again. A slower gate needs more enable setup while its edge stays where
   it was, and the ECO cannot resize a gate, so every gate left with less than 10 ps
   at ``ENA`` (``ECO_TRIM_ENABLE_SLACK_PS``) returns to its routed flavor, and the
   buffers around it get one more round.

The skew budget is the port offset plus the spread. The trim lifts the port registers
into the window with every other flop, so their hold from the ports at FF falls, and
the ECO's hold repair buffers those paths. Insertion is set by the tree, since the
trim only slows cells. The per-branch windows at global routing (DR-20) are not used,
because the trim works on the extracted wires, where the offset between global-route
and extracted arrivals no longer enters. ``make clock-offsets`` measures those
offsets by top-level branch on each routed run. Clock gates are not merged (DR-18).

Routing
-------

Global routing keeps 30% of M2 and 25% of M3 free for pin access, 10% of M4 and
M5 and 5% of M6 and M7, and fails on any overflow. With 20% kept on M4 to M7, as
up to run R09, the R10 placement needed ten overflow passes, and their rip-up
detoured the clock branch nets to up to 3.7 times their half perimeter (the
upper layers were at most 35% used). Clock arrival at SS on the global-route
parasitics then rose by 49 ps on average and by up to 157 ps at the intake entry
registers over the tree stage's estimate, and hold at FF read -59 ps before
repair. With the present adjustments the same placement still takes nine
overflow passes, but the arrivals rise by 17 ps on average and 30 ps at most,
and hold reads +0.4 ps. The stage then repairs design rules and setup
on the global-route parasitics, with the scan enable nets again freed from their
case analysis (the tree stage's repair on placement estimates left 686 ``SE`` pins
over the slew limit at SS in R09), and saves ``global_route.odb``, from which the
detailed routing stage starts. Hold waits for the
ECO stage, because each hold buffer at this point reroutes its nets globally, and
such a repair did not finish within 35 minutes. Detailed routing runs on M2 to M7
and reaches pins on M1. M8 and M9 carry only the supply mesh. The kit has no
antenna rules, so ``check_antennas`` finds nothing to repair.

Slew is repaired there 20% inside the limit (``GR_SLEW_MARGIN``). The estimate gives
a wire less capacitance than extraction does (19.7 fF against 25.5 fF on net
``_043861_`` in R19), and on R19 the routed slew of the 4,584 pins over 240 ps read a
median 1.19 and a 90th percentile 1.32 times their estimate at global route. With no
margin, 533 pins came back over the limit after routing, all of which the ECO had to
repair on routed wires. With the margin the stage put 223 buffers on 128 nets in R20a,
and the ECO found 16 nets with a slow driver on the routed wires, where the same rule
finds 66 on R19's.

Hold ECO
--------

The ECO runs in two sessions. ``flow/eco_extract.tcl`` gives the clock nets that
share their driver's name names of their own (``NAME_net``), since a SPEF node of
such a net reads as a pin of that instance and the timer would drop the net's
parasitics. It saves that database and only then extracts the wires, because the
extractor rewrites the router's patches in the wires that it reads: a detailed route
that started from an extracted database on R07 counted over 5 million markers in its
first iteration and found hundreds of nets whose pins no longer met.

Every extraction of the flow (the ECO's two, finishing and the views) first gives
each cut layer the resistance that the platform's ``setRC.tcl`` states, because the
technology LEF gives vias none. Without it the extractor counted every via at 0
ohm, and in R10 sign-off found 13 pins over the slew limit at SS (worst 0.402 ns
against 0.32 ns) on three nets that the ECO had seen within it.

``flow/eco.tcl`` reads the saved database and the parasitics. It first buffers the
far loads of long nets whose driver's edge is fast: ``repair_design`` leaves such
nets, and in R10b ten loads of two ``BUFx5`` nets of placement saw 0.333 ns against
the limit of 0.32 ns at SS, where the edge left the driver at 0.133 ns. Every load
over 93% of the limit (``ECO_SLEW_SHARE``) on a net whose driver is under half of it
is buffered, at most 16 loads to a ``BUFx4f`` (``ECO_SLEW_FANOUT``), cut along the
longer side of their box, with the other loads within 10 um (``ECO_SLEW_RADIUS_UM``).
Where the driver's own edge is over half the limit, the driver carries the whole
wire, and a buffer near the loads leaves that wire on it. In R19 an ``AND4x1``
decoding four nets sat among the decoders that share its inputs, 30 to 45 um from its
16 loads, and its loads read 389 ps on the routed wires. The ECO's repair put a
buffer next to the loads and upsized the driver to ``AND4x2``, the strongest AND4,
and two pins stayed at 356.5 ps. Such a net's loads beyond 10 um of the driver now go
behind a ``BUFx12f`` placed beside the driver (``ECO_SLEW_DRIVER_BUFFER``), and a
buffer so placed that is still slow after routing is upsized, not given another
buffer. The ECO then repairs slew (10% inside the limit, ``ECO_REPAIR_SLEW_MARGIN``),
capacitance and fanout (with the scan enable nets freed from their case analysis),
repairs setup, which extracted wires can read a few ps worse than global routing
did (+12.0 ps there and -1.6 ps extracted in R09), then repairs hold at SS and FF, and places the new and resized cells with every other
routed cell locked. The nets of those cells, and the nets that the detailed router
left markers on, lose their wires, and incremental global routing gives them new
guides. Every other net keeps its wires and its guides. The ECO saves this database
(``eco/placed.odb``), and ``flow/eco_route.sh`` routes it in detail with
``flow/eco_route.tcl``, one session a start. If the detailed router stops on a pin
without access point (DRT-1231) of a net that the ECO did not touch, the session
lists that net and exits, and the next session removes its wires and routes again
from the saved database; the net routes by the guides that it kept. Five starts are
the most. In R11 the second start ran in the session of the first and kept the
3,044 markers of the stopped start to its end, although sign-off found none of them;
in a new session the same ECO routed to no marker in six passes. In R09 the
nets that kept their wires also lost their guides; a net removed for the retry then
had neither wires nor guides, and the third start stayed at 1,831 markers.

The nets that the ECO changes come back from the router with new wires, which
can be longer than the ones the repair saw. In R11 six of the 454 rerouted nets
came back 38 to 123 um longer and left 94 pins over the slew limit at SS (worst
0.459 ns). So after each detailed route ``flow/eco_route.tcl`` saves the database
and extracts its wires, and ``flow/eco_slew.tcl`` reads them in a session of its
own. If a pin is over 93% of the limit, with the scan enable nets counted, that session
buffers far loads and repairs design rules as the first round does, repairs only
setup and hold misses (hold to no margin, so that the round touches few nets),
places the changes and routes their nets globally, and the next detailed route
follows. Before that repair it also upsizes the driver of each net still over that
share, to the weakest cell of the same function and threshold voltage with at
least twice the drive. ``repair_design`` judges a net by its own wire estimate, and
a net that the router has detoured is far longer than that: on R11b's ECO database
``net18796`` (a ``BUFx2`` with six loads) had 67.8 um of half perimeter and 209.0 um
of wire, 0.368 ns at SS, and ``repair_design`` left it. At most ``ECO_SLEW_ROUNDS`` (5) such rounds run; pins still over the
limit after them are left to sign-off's electrical check. In run R11c, on R11b's
ECO database, a first round found 92 pins on those six nets and changed 12 nets (5
new cells); after routing, 5 pins of ``net18796`` were left, a second round swapped
its driver for a ``BUFx4``, and after routing no pin was over the limit.

In an ECO the router's first two passes still visit the whole die, about 13 minutes
each, and its passes over stubborn tiles then take 7 to 9 minutes each wherever
markers stay. On R07's database with 1,224 new cells the markers went 8,422, 669,
411, 165 and then down to 20 by the twelfth pass, where they stayed for four more
passes, about 8 minutes each, before that trial was stopped. The ECO therefore
stops after ``ECO_ROUTE_ITERATIONS`` (20) passes and leaves what remains to
sign-off's routing check.

``make HOLD_ECO=none`` passes the routed database on unchanged, for a pass whose
hold and slew misses are to be seen rather than repaired.

Finishing and GDS
-----------------

``flow/finish.tcl`` fills the rows with ``FILLER`` cells in all three threshold
voltages, checks that every net is routed, and writes the final database, DEF and
netlist before any extraction.
``flow/gds.py`` streams the DEF with KLayout and merges the kit's cell layouts. The
fakeram macros have no layout in the kit, so they stay empty cells in the GDS, and
DRC and LVS see them as black boxes. The script fails on any other empty cell and
on a via layer without cuts.

Views
-----

``flow/extract.tcl`` writes the SPEF, the abstract LEF and the constraints of both
modes. ``flow/views.tcl`` writes the Liberty view of one corner in each session,
because with several corners loaded every view would get the slow clock-to-output.
The views are timed from a copy of the functional constraints without
``set_driving_cell``, which ``write_timing_model`` would otherwise count into every
arc.

Project checks
--------------

``make signoff`` runs ``signoff run signoff/sutlej_hbu.toml`` with every group and
then the project's own checks. Each runs even after one fails, and the target fails
at the end. ``SIGNOFF_JOBS`` sets sign-off's parallel jobs (8 by default, 10 fit in
47 GB), and ``SIGNOFF_ARGS=--record`` makes the run write its figures into
``runs/signoff.csv``, against which later runs' ``record`` group compares. Each check has a ``-fault`` target that shows it failing on a bad input.

.. list-table::
   :header-rows: 1

   * - command
     - passes when
   * - ``make check-floorplan``
     - the floorplan and scan targets hold (see the placement flow)
   * - ``make clock-report``
     - skew at the flops is at most 40 ps and insertion at most 350 ps, each clock at
       SS, TT and FF from the extracted wires
   * - ``make targets``
     - cells, taps and macros fill 46% to 58% of the core, at least 92% of flops are
       behind a clock gate, and SLVT is at most 25% of the standard cells
   * - ``make scan-shift``
     - every chain traced in the final netlist from its ``scan_in`` to its own
       ``scan_out`` has the length and polarity that the simulation measures, six
       patterns flush through each without error, chains 0 to 15 on ``clk`` differ by
       at most one flop, chain 16 holds every ``reg_clk`` flop, and only the reset
       synchronizer flops are on no chain
   * - ``make power-ratios``
     - standard-cell power of the bench's idle run is at most 15% of the workload
       run, and of the quarter run at most 40%, at TT with the extracted wires
   * - ``checks/four_state.sh``
     - no control output is unknown after reset in Icarus

Static IR drop with the bump feeds is judged by sign-off's ``ir`` check, with the
feed points that ``signoff/bumps.py`` writes into the configuration.
