R09 Clock tree, power grid and hold ECO
=======================================

R08 left five sign-off checks failing: hold at the intake ports, slew on the scan
enable nets under the tree's gate clones and capacitance on the intake entry 1
gate, port skew and clock slew, VSS drop at candidate bank 0, and one router
marker. This run changed the power grid, the clock tree and the hold ECO, and took
the design from the grid to sign-off again. The flow is that of commit ``de487ef``,
plus the setup repair that commit ``df9db68`` adds to the ECO (below).

Power grid
----------

VSS dropped 2.82% at candidate bank 0 in R08, against 2.4%. Every corner of the core
whose nearest bump belongs to the other net draws its current from bumps 50 um away,
and M8 and M9 count 0.4 ohm a square at sign-off, so the current there crosses long
runs of 1.6 um straps. Variants of the grid were rebuilt on R08's final database
(signal wires removed) and each net was analysed alone with OpenROAD's static
analysis (``analyze_power_grid``), with R08's instance power, the kit's layer
resistances and feed points on the bump straps:

.. list-table::
   :header-rows: 1

   * - grid
     - VSS drop
   * - R08: M7 every 10.8 um; M8/M9 pairs of 1.6 um every 50 um
     - 2.82%
   * - the same, fed at 20 points a bump instead of 4
     - 2.81%
   * - M5 over the macros every 1.08 um instead of 2.16
     - 2.76%
   * - M8/M9 pairs every 25 um
     - 2.56%
   * - M8/M9 pairs of 2.0 um every 25 um
     - 2.33%
   * - M7 every 5.4 um
     - 2.32%
   * - M8/M9 pairs of 2.0 um every 25 um, M7 every 5.4 um (taken)
     - 1.96% (VDD 1.67%)
   * - the same, with M5 over the macros every 1.08 um
     - 1.90%

The same analysis of R08's own grid gave R08's sign-off figure, 2.82%. M8 and M9
straps of 4 um are refused (PDN-0107: M8 is at most 2.0 um wide). The grid now has
M7 every 5.4 um and M8/M9 pairs of 2.0 um every 25 um: one pair under each bump row
and column and one midway. ``signoff/bumps.py`` follows the strap width and the feed
points in ``signoff/sutlej_hbu.toml`` were generated again.

Clock tree
----------

In R08 the intake entry registers came out 80 ps (SS) to 102 ps (FF) after the mean
clock arrival of the port registers, against sign-off's window of 62.5 ps, although
the tree meant to clock them 70 ps early. Their branches cover 180 by 140 um along
the ``intake_data`` pins, and their root gate, in the middle, drove nine branch
buffers over 96.4 fF of wire. The tree stage now clones each root gate at the
branch points of its tree (at most 4 branches within 50 um; 46 clones), balances the
port gates 30 ps early instead of 70 (inside the window), keeps the macro gates 70
ps early, drives at most 20 flops from a leaf buffer instead of 24, and lifts the
scan enable's case analysis while it repairs design rules (145 buffers on 42 nets).

To judge the window before routing, the clock arrival at every register was read
with the tree's own wire estimate and again after global routing, against the mean
over all registers (a script of the run, not of the project):

.. list-table::
   :header-rows: 1

   * - tree
     - stage
     - entry registers against the mean, SS
     - at FF
   * - R08
     - global route
     - -76 to +86 ps
     - not read
   * - R08
     - sign-off
     - up to +80 ps
     - up to +102 ps
   * - this tree, on R08's placement
     - global route
     - -30 to +31 ps
     - -23 to +51 ps

R08's reading at global route matched its sign-off figure within 6 ps. A variant that
raised the clock's target so that the port gates could be 60 ps early put them 60 ps
before the mean at SS and took 935 more hold buffers at the tree, and was dropped.

At the tree stage of this run (placement estimates): 557 gate clones, 888 tree
buffers, 2,400 delay buffers over three balancing rounds, setup +9.4 ps, hold +5.0 ps
after 2,594 hold buffers, 3,291 clock cells (R08: -8.8 ps, 3,402 hold and 4,025 clock
cells). At global routing, overflow 0 with 34.9% of the derated tracks used, setup
+12.0 ps and hold -44.6 ps (TNS -3,597 ps).

Detailed routing
----------------

The routing converged as R07's did, to the same single marker, in 7,672 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47769.
   [INFO DRT-0199]   Number of violations = 15511.
   [INFO DRT-0199]   Number of violations = 13746.
   [INFO DRT-0199]   Number of violations = 883.
   [INFO DRT-0199]   Number of violations = 59.
   ...
   route: 1 violations left by the detailed router

The marker is an M4 spacing between the net ``cand_rdata[64]`` and candidate bank 0,
at (18.856, 44.16) to (18.88, 44.208) um. That net's pin is ``rd_out[0]`` of
candidate bank 1, 48 nm above bank 1's lower edge, and the floorplan stacks bank 1
directly on bank 0 (``flow/floorplan.py`` places them at ``n * height``). So every
wire that reaches that pin runs 48 nm from bank 0's top edge, in both R07 and this
run. The floorplan needs a gap between the two banks.

Hold ECO
--------

The ECO of R08's flow read its routed database after extracting it in the same
session. The extractor rewrites the router's patches in the wires, and the detailed
route that followed counted 2,028,379 markers at 30% of its first pass and 5,177,325
at its end, and reported hundreds of nets whose pins no longer met (``pin not
visited``). Extraction now runs in a session of its own (``flow/eco_extract.tcl``),
after the database is saved. With that, and with the guides taken off the nets that
keep their wires, the ECO on R07's database assigned tracks to 13,154 and 10,614
wires instead of 475,664 and 355,547, and its markers went:

.. code-block:: text

   8422, 669, 411, 165, 109, 92, 79, 47, 45, 45, 38, 38, 20, 20, 20, 20

The first two passes take about 13 minutes each, and the passes over stubborn tiles
7 to 9 minutes each once markers stay; that trial was stopped after 16 passes. The
ECO now stops after ``ECO_ROUTE_ITERATIONS`` (20) passes.

On this run's routed database the ECO first read, on extracted wires:

.. code-block:: text

   eco: before repair, setup WNS -1.6 ps, hold WNS -46.6 ps
   tns min -6804.3
   [INFO RSZ-0034] Found 77 slew violations.
   [INFO RSZ-0038] Inserted 95 buffers in 77 nets.
   [INFO RSZ-0046] Found 1661 endpoints with hold violations.
   eco: 1452 new cells, 0 resized or moved, 2880 nets to route again

Setup had dropped from +12.0 ps at global routing to -1.6 ps on extracted wires, and
the ECO repaired only hold. It was stopped, setup repair was added ahead of hold
repair (commit ``df9db68``), and the ECO ran again. Two resized cells brought
setup back to +12.0 ps, 95 buffers repaired the slew of 77 nets, and hold repair
ended at +9.9 ps with 1,357 ``HB4xp67`` cells:

.. code-block:: text

   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0046] Found 1661 endpoints with hold violations.
   eco: 1 nets with markers from detailed routing are routed again
   eco: 1452 new cells, 2 resized or moved, 2888 nets to route again

The router's first start counted 9,956 markers after its first pass and 1,079 after
the second, and then stopped in its third pass on a pin without access point
(DRT-1231) of ``net16139``, a net that the ECO had not touched. The ECO removed that
net's wires as well and started the router again, which repeats pin access and the
two passes over the whole die (10,882 markers after the first).

The second start was still running when this part of the record was written.

Sign-off
--------

Not run yet: sign-off waits for the ECO, finishing and the GDS.

Project checks
--------------

Not run yet.

Clean checkout
--------------

``make signoff`` ran in a fresh clone of commit ``de487ef`` (``git clone``, an empty
``build/`` folder, ``env -i`` with only ``PATH``, an empty ``HOME``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE``), side by side with this run. Its global-route and
routed databases are byte for byte the same as this run's (``cmp``), and its router
counted the same markers in every pass (47,769, 15,511, 13,746, 883, 59, 31, 28, 14,
14, then 1). Its stages took 284 s (synthesis), 16, 117, 5, 430, 3, 192, 695
(tree), 943 (global route) and 7,185 s (detailed route). It was stopped in its ECO
stage, at commit ``de487ef`` without the setup repair, so that this run could finish
sooner; it did not reach sign-off's verdict.
