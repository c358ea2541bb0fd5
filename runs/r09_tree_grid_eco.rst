R09 Clock tree, power grid and hold ECO
=======================================

R08 left five sign-off checks failing: hold at the intake ports, slew on the scan
enable nets under the tree's gate clones and capacitance on the intake entry 1
gate, port skew and clock slew, VSS drop at candidate bank 0, and one router
marker. This run changed the power grid, the clock tree and the hold ECO, and took
the design from the grid to routing with the flow of commit ``df9db68``. The hold
ECO of that flow did not give a clean database (below), so sign-off ran on the
routed database without it (``HOLD_ECO=none``, as in R08), in a scratch copy of the
checkout at commit ``27bba9f`` whose flow files are those of ``df9db68``.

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

The second start stopped in its third pass on another pin without access point,
``u_dispatch.row_slots[167]_reg/SI`` of net ``_009276_`` (the first was
``u_intake.entry1[91]_reg/SE`` of ``net16139``). The third start never converged:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11723.
   [INFO DRT-0199]   Number of violations = 2869.
   [INFO DRT-0199]   Number of violations = 2460.
   [INFO DRT-0199]   Number of violations = 1972.
   [INFO DRT-0199]   Number of violations = 1886.
   [INFO DRT-0199]   Number of violations = 1856.
   [INFO DRT-0199]   Number of violations = 1831.

and stayed at 1,831 for its next passes, where the first start had reached 1,079
after two. The retry removes the wires of the net whose pin has no access point,
but the ECO had already taken that net's guides off, since it was untouched; a net
with neither wires nor guides is what the router then cannot route cleanly. The
ECO was stopped after about 2 h 20 min. The retry has to give such a net guides
again (incremental global routing of it) before the router starts over, or the ECO
keeps every net's guides; which of the two works is not yet tried.

Sign-off
--------

Finishing and the GDS ran on the routed database with ``HOLD_ECO=none`` (finish
and GDS in a scratch copy of the checkout), and ``signoff run -j 6
signoff/sutlej_hbu.toml`` took 4,539 s. That copy lacks the locked limits that
sign-off compares the project with, so ``lock`` was not applicable there; it passes
in the checkout (CI, commit ``27bba9f``). The run was made without ``--record``.

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1836 s
           fail pending/*: nothing fails under the pending row sutlej_hbu:ir: remove the row
   PASS  drc          3 of 3 items passed, 2760 s
   FAIL  clocks       16 of 17 items passed, 3536 s
           fail pending/*: nothing fails under the pending row sutlej_hbu:clocks: remove the row
   OPEN  electrical   7 of 13 items passed, 1382 s
           fail slew/func/SS: 686 pins over; worst _132186__6/SE 0.5616 ns (at most 0.32), _132186__5/SE 0.5609 ns (at most 0.32)
   OPEN  slack        35 of 42 items passed, 1387 s
           fail setup/func/SS: -0.015835 ns (at least 0), resume_ready to u_resume.resume_data[475]_reg/D; 2 of 29016 endpoints miss, by 0.01616 ns in all
           fail hold/func/SS: -0.022308 ns (at least 0), scan_in[11] to u_return.slot_verdict[437]_reg/SI; 1 of 28995 endpoints miss, by 0.02231 ns in all
           fail hold/func/FF: -0.035315 ns (at least 0), u_resume.second_data[218]_reg/QN to u_resume.resume_data[240]_reg/SI; 341 of 28995 endpoints miss, by 2.99 ns in all
   OPEN  routing      5 of 6 items passed, 4539 s
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: cand_rdata[64] and inst:u_state_store.u_cand_bank0.u_macro at 18.868 44.184 um
   FAIL  record       15 of 18 items passed, 0 s
           fail hold_slack_ns: -0.035315, recorded as -0.097147 (within 0.025)
           fail setup_slack_ns: -0.015835, recorded as 0.013737 (within 0.025)
           fail wire_length_um: 1.0786e+06, recorded as 1.0551e+06 (within 2.11e+04)
   SIGNOFF FAIL sutlej_hbu (not signed off): 22 passed; failed: ir, clocks, record; open: routing, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other group passed: structure, bench, coverage, crossings, equiv, gatesim,
grid, lvs, corners, power, macros, mutants, drc, rtl, exceptions, constrained, sdc,
parasitics, placement, design, goals.

- **ir** and **clocks** now pass; they fail only because their pending rows are
  stale. VSS drops 1.861% (13 mV at candidate bank 0) and VDD 1.576% (11 mV), against
  2.4%. Port skew is 44.0 ps at SS, 43.9 at TT and 44.3 at FF against 62.5 ps, and
  clock slew 53.9 ps at TT against 60 ps.
- **electrical**: capacitance passes (worst 17.6 fF); slew still fails on 686 SE pins
  of gate clones at SS (0.562 ns, R08 1.025 ns on 884). The tree stage's repair on
  placement estimates left them; the ECO's repair, which did not route, found 77
  such nets.
- **slack**: setup -15.8 ps at SS on two endpoints, which the ECO's setup repair
  took to +12.0 ps; hold -22.3 ps at SS, -21.0 at TT and -35.3 at FF, now on scan
  inputs in return matching and resume (R08: -97.1 ps on the intake ports).
- **routing**: the marker of the abutted candidate banks.
- **record**: ``runs/signoff.csv`` still holds R08's figures.

Worst paths (sign-off's reports):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - worst setup path
     - hold (ps)
     - worst hold path
   * - ``func``
     - SS
     - -15.8
     - ``resume_ready`` to ``u_resume.resume_data[475]_reg``
     - -22.3
     - ``scan_in[11]`` to ``u_return.slot_verdict[437]_reg/SI``
   * - ``func``
     - TT
     - +151.8
     - ``verdict_valid`` to ``u_return.u_entry1_gate.u_icg``
     - -21.0
     - ``scan_in[11]`` to ``u_return.slot_verdict[437]_reg/SI``
   * - ``func``
     - FF
     - +226.8
     - ``verdict_valid`` to ``u_return.u_entry1_gate.u_icg``
     - -35.3
     - ``u_resume.second_data[218]_reg`` to ``u_resume.resume_data[240]_reg/SI``
   * - ``shift``
     - SS
     - +1,101.6
     - ``u_regs.request_level_reg`` to ``u_regs.u_request_sync.meta_reg``
     - -22.3
     - ``scan_in[11]`` to ``u_return.slot_verdict[437]_reg/SI``
   * - ``shift``
     - TT
     - +1,150.2
     - the same
     - -21.0
     - the same
   * - ``shift``
     - FF
     - +1,176.2
     - the same
     - -35.3
     - ``u_resume.second_data[218]_reg`` to ``u_resume.resume_data[240]_reg/SI``

Sign-off's figures: 74,855 cells after synthesis, 81,915 placed, 11,875 um2 of cells,
1,078,641 um of signal wire, 51.85 mW (31.62 mW in the macros, 7.55 mW of clock).

Project checks
--------------

On the same final database (``HOLD_ECO=none``), with ``make`` in the scratch copy:

.. code-block:: text

   floorplan_check: all checks passed
   targets: PASS utilization: 52.6% of the 41225 um2 core (standard cells 11875, taps 179, macros 9632 um2), planned 52%, allowed 46% to 58%
   targets: PASS clock gating: 13402 of 13433 flops behind a gate (99.8%, at least 92%), 31 clocked without one, 0 not reached from clk or reg_clk
   targets: PASS slvt share: 9178 of 81915 standard cells (11.2%, at most 25%)
   four_state: PASS
   scan_shift: PASS, 17 chains traced and flushed, all 13429 scan flops on them, 85782 bits compared
   power_ratios: run              window ns   cells mW  macros mW  annotated
   power_ratios: workload         2013-7013     21.272     18.429     100.0%
   power_ratios: quarter           560-5560      8.772      5.562     100.0%
   power_ratios: idle              310-4060      2.478      1.243     100.0%
   power_ratios: PASS idle to full load, standard cells: 11.6% (max 15%)
   power_ratios: FAIL quarter to full load, standard cells: 41.2% (max 40%)
   clock_report: build/flow/final.odb, limits skew 40 ps, insertion 350 ps
   clock    corner  flops   min ps  mean ps   max ps  skew ps  slew ps        macros ps
   clk      ss      13382    350.8    380.2    439.2     88.4     76.0       -78 to -36
   clk      tt      13382    284.3    306.4    361.1     76.8     53.9       -63 to -24
   clk      ff      13382    245.7    268.1    323.8     78.1     45.7       -55 to -18
   CLOCK REPORT FAIL

Skew fell from 148.2 to 88.4 ps and insertion from 475.5 to
439.2 ps at SS, both still over the plan's 40 and 350 ps; the latest flops are now
``u_intake.free_map`` registers, not the entry registers. The idle ratio rose from
9.3% to 11.6% and the quarter ratio from 40.1% to 41.2%: the 46 root gate clones
hang on the root tree, whose buffers run when the units are idle.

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

``make route-image`` in the same copy drew ``doc/images/routed.png`` from this final
database.

Next
----

- Route the floorplan with 4 um between the candidate banks (commit ``4ec0225``),
  which should remove the last marker.
- Make the ECO's retry give the net guides again, or keep every net's guides, and
  run the ECO to a clean database; then sign-off with ``--record``.
- The quarter-load ratio (41.2%) and the idle ratio's rise point at the root tree
  above the cloned gates.
