R10 Clock detours in global routing, hold ECO to a clean database
================================================================

R09 left the hold ECO unrouted and one router marker at the abutted candidate banks.
This run took the floorplan with 4 um between the candidate banks (commit
``4ec0225``) from synthesis to sign-off, with the ECO keeping every net's guides and
the global-route stage repairing the scan enable nets (commit ``da95ea3``). Routing
and the ECO now run at 12 threads. The first global route of this placement clocked
the intake entry registers far too late, so the stage was changed (commit
``2642ee9``) and run again before detailed routing.

Clock detours in global routing
-------------------------------

At the tree stage (placement estimates) the tree had 52 root gate clones, 868 tree
buffers and 2,693 delay buffers over three balancing rounds, setup +6.0 ps and hold
+7.2 ps after 2,675 hold buffers, and 3,564 clock cells.

The first global route (layer adjustments of 0.30 on M2, 0.25 on M3 and 0.20 on M4
to M7) read hold at FF -154.9 ps (TNS -28,452.7 ps) after its repair, against
+7.2 ps after the tree. The worst path was ``intake_data[323]`` into
``u_intake.entry1[323]_reg``, whose clock arrived 514.1 ps after the edge against a
mean of 306.8 ps. Along that clock path one branch buffer took 185.6 ps where the
tree's estimate gave 50.4 ps, because its input net (``clkbuf_573``, eight branch
buffers over 94 by 82 um) had grown from 53.2 fF to 94.7 fF of load.

The clock arrival at every register was read at SS on the global-route parasitics
(a script of the run, not of the project) and compared with the tree's estimate:

.. list-table::
   :header-rows: 1

   * - global route
     - overflow
     - mean arrival (ps)
     - latest (ps)
     - hold at FF before repair (ps)
   * - tree stage estimate
     - n/a
     - 408.7
     - 443.8
     - +7.2
   * - 0.20 on M4 to M7, ten overflow passes
     - 0
     - 457.8
     - 568.8
     - -59.3
   * - the same, without overflow passes
     - 1,878
     - 424.6
     - 464.6
     - +1.5
   * - clock nets on M5 to M7
     - 0
     - 431.0
     - 588.7
     - -94.1
   * - 0.10 on M4 and M5, 0.05 on M6 and M7 (taken)
     - 0
     - 426.1
     - 471.3
     - +0.4

The overflow passes cause the late clock. Their rip-up stretched the clock branch nets
to up to 3.7 times their half perimeter (the trunk end to 1.8 times), although M5 to
M7 were at most 35% used. With less kept free on M4 to M7 the router still needs
nine overflow passes, but the arrivals rise by 17 ps on average and by 30 ps at most
over the estimate. The stage then read setup +4.6 ps and hold -18.2 ps (TNS -213.6
ps), against R09's +12.0 and -44.6 ps (TNS -3,597 ps). The port registers lay 41.5 ps
before to 6.3 ps after the mean arrival at SS, inside sign-off's window of 62.5 ps.

Detailed routing
----------------

The router converged to no marker in 5,033 s at 12 threads:

.. code-block:: text

   50758, 17937, 16803, 1422, 240, 27, 13, 12, 12, 0
   route: 0 violations left by the detailed router

With 4 um between the candidate banks, the marker at ``rd_out[0]`` of bank 1 is gone.

Hold ECO
--------

.. code-block:: text

   eco: before repair, setup WNS -16.4 ps, hold WNS -2.7 ps
   [INFO RSZ-0034] Found 38 slew violations.
   [INFO RSZ-0038] Inserted 45 buffers in 38 nets.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0046] Found 218 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 220 hold buffers.
   eco: 265 new cells, 4 resized or moved, 530 nets to route again

Every net kept its guides. Pin access took 7.4 minutes and track assignment covered
all 466,801 and 348,004 wires, but the router's passes left routed nets alone, and its
markers went 2,701, 434, 212, 17, 5, 5 and 0. No pin lacked an access point. The ECO
took 2,272 s and read setup +4.3 ps and hold +8.5 ps on its own extraction, with
2,895 hold cells in all. R09's ECO had 1,452 new cells because its global route had
left hold at -44.6 ps.

Sign-off
--------

Finishing, the GDS and the views followed, and ``signoff run -j 10 --record
signoff/sutlej_hbu.toml`` took 3,910 s in the checkout, from the flow of commit
``2642ee9``:

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 1402 s
           fail pending/*: nothing fails under the pending row sutlej_hbu:slack: remove the row
   OPEN  electrical   11 of 13 items passed, 1394 s
           fail slew/func/SS: 13 pins over; worst _105123_/D 0.4018 ns (at most 0.32), place12353/A 0.4014 ns (at most 0.32)
           fail slew/shift/SS: 13 pins over; worst _105123_/D 0.4018 ns (at most 0.32), place12353/A 0.4014 ns (at most 0.32)
   PASS  ir           2 of 2 items passed, 1756 s
   PASS  clocks       16 of 16 items passed, 3317 s
   FAIL  routing      6 of 7 items passed, 3910 s
           fail pending/*: nothing fails under the pending row sutlej_hbu:routing: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row sutlej_hbu:record: remove the row
   SIGNOFF FAIL sutlej_hbu (not signed off): 25 passed; failed: routing, slack, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Slack, routing and the record fail only on their pending rows, which are now removed:

- **slack**: setup +4.3 ps at SS (``u_intake.pipe_busy_reg`` to
  ``u_intake.offer_slot[3]_reg``), hold +9.4 ps at SS and TT (``scan_in[15]`` to
  ``u_resume.tags[14][3]_reg/SI``) and +5.9 ps at FF (``intake_data[492]`` to
  ``u_intake.entry1[492]_reg``), the same in both modes.
- **routing**: no marker, open or short over 85,078 signal nets.
- **record**: ``runs/signoff.csv`` now holds this run's figures.
- **electrical**: 13 pins over the slew limit at SS, worst 0.402 ns against 0.32 ns,
  on three nets: ``_047286_`` (a ``NOR2x1`` driving three loads) and two ``BUFx5``
  nets of placement with 38 and 30 loads. The ECO had seen all three within the limit.
  Sign-off gives each via layer the platform's resistance (17.2 ohm a cut on V1 to
  V3) before it extracts, and the technology LEF gives vias none, so the flow's own
  extractions counted vias at 0 ohm. Commit ``88bb8a6`` gives every extraction of the
  flow the same via resistance and repairs slew 5% inside the limit in the ECO.
  Capacitance passes (worst 14.5 fF).
- **ir**: VSS 1.910% (13.4 mV) and VDD 1.645% against 2.4%. **clocks**: port
  registers within 42.2 ps of the mean arrival at SS against 62.5 ps, clock slew
  57.1 ps at TT against 60 ps.

Sign-off's figures: 74,855 cells after synthesis, 82,728 placed, 11,937 um2 of cells
(52.8% of the core), 1,060,952 um of signal wire, 51.77 mW (31.60 mW in the macros,
7.67 mW of clock).

Project checks
--------------

.. code-block:: text

   floorplan_check: all checks passed
   targets: PASS utilization: 52.8% of the 41225 um2 core (standard cells 11937, taps 179, macros 9632 um2), planned 52%, allowed 46% to 58%
   targets: PASS clock gating: 13402 of 13433 flops behind a gate (99.8%, at least 92%), 31 clocked without one, 0 not reached from clk or reg_clk
   targets: PASS slvt share: 9439 of 82728 standard cells (11.4%, at most 25%)
   scan_shift: PASS, 17 chains traced and flushed, all 13429 scan flops on them, 85782 bits compared
   four_state: PASS
   power_ratios: PASS idle to full load, standard cells: 11.6% (max 15%)
   power_ratios: FAIL quarter to full load, standard cells: 41.3% (max 40%)
   power_ratios: PASS quarter to full load, standard cells and macros: 36.1% (max 40%)
   clock    corner  flops   min ps  mean ps   max ps  skew ps  slew ps        macros ps
   clk      ss      13382    325.7    367.9    400.9     75.2     81.2       -74 to -51
   clk      tt      13382    264.1    293.1    317.7     53.6     57.1       -58 to -39
   clk      ff      13382    233.3    254.3    284.1     50.8     48.6       -50 to -33
   CLOCK REPORT FAIL

The clock report reads the views' parasitics, which this run extracted with vias at
0 ohm. Skew fell from 88.4 to 75.2 ps and insertion from 439.2 to 400.9 ps at SS,
still over the plan's 40 and 350 ps. The earliest flops are the intake entry
registers, 30 ps early on purpose, and the latest are in ``u_resume.second_data``.

Timing of the stages
--------------------

Synthesis 197 s, floorplan 21, grid 103, scan swap 3, global placement 364, scan
stitch 5, detailed placement 174, tree 614, global route 558, detailed route 5,033,
ECO 2,272 s.

Second ECO with via resistance (R10b)
-------------------------------------

The ECO of commit ``88bb8a6`` ran again on this run's routed database, in a scratch
copy of the checkout at that commit, and its products (ECO, finishing, GDS and views,
whose stage inputs equal the checkout's) were copied into the checkout's build
folder. With the vias at the platform's resistance the ECO found more slew misses:

.. code-block:: text

   [INFO RSZ-0034] Found 56 slew violations.
   [INFO RSZ-0038] Inserted 70 buffers in 56 nets.
   [INFO RSZ-0046] Found 218 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 220 hold buffers.
   eco: 290 new cells, 4 resized or moved, 573 nets to route again

Its router's markers went 3,352, 449, 282, 35, 28, 28 and 0, and it read setup
+3.8 ps and hold +8.5 ps on its own extraction. ``signoff run -j 10 --record``
followed in the checkout:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1192 s
           fail slew/func/SS: 10 pins over; worst _112934_/A2 0.3326 ns (at most 0.32), _105831_/A3 0.3322 ns (at most 0.32)
           fail slew/shift/SS: 10 pins over; worst _112934_/A2 0.3326 ns (at most 0.32), _105831_/A3 0.3322 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 1195 s
   PASS  ir           2 of 2 items passed, 1494 s
   PASS  clocks       16 of 16 items passed, 2731 s
   PASS  routing      6 of 6 items passed, 3304 s
   SIGNOFF FAIL sutlej_hbu (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The NOR2 net of R10 is repaired, but 10 pins stay over the slew limit at SS, worst
0.333 ns against 0.32 ns, on two nets of placement's buffers. On ``net12776`` a
``BUFx5`` drives 38 loads over 35 by 30 um: the edge leaves the driver at 0.133 ns
and reaches the loads 35 um away at 0.333 ns, through the wire's resistance. The
ECO's ``repair_design`` left that net, although its far loads read over the limit
in the ECO's own extraction after the repair. Buffering the far loads
of such nets ahead of ``repair_design`` was tried in a session on this database; a
first script found the nets but stopped on a net name that it could not look up in
the database, and it is not part of the flow.

Every other group passes, and all but ``electrical``, ``record`` (which writes
``runs/signoff.csv`` on a recording run) and the groups with nothing to judge were
judged. Setup is +3.8 ps at SS and hold +8.4 ps at SS, +9.1 ps at TT and +6.4 ps at
FF, on the same paths as in R10. Port registers lie within 42.2 ps of the mean
arrival, clock slew is 57.1 ps at TT, VSS drops 1.910%, and the router left no
marker. Sign-off's figures: 82,753 placed cells, 11,939 um2 of cells (52.8%),
1,061,741 um of signal wire, 51.77 mW.

The project's checks on this database (``make targets scan-shift clock-report
power-ratios check-floorplan`` one by one, and ``checks/four_state.sh``): targets,
scan shift, the floorplan check and the four-state check pass; the clock report
gives 75.1 ps of skew and 400.9 ps of insertion at SS (53.5 and 317.7 ps at TT,
50.8 and 284.1 ps at FF, now with the vias' resistance); the load power ratios are
11.6% idle, 41.3% quarter load for the standard cells and 36.1% with the macros.
``make route-image`` drew ``doc/images/routed.png`` from this database.

ECO that buffers slow far loads (R10c)
--------------------------------------

The ECO now buffers, ahead of ``repair_design``, every load over 95% of the slew
limit on a net whose driver's edge is under half of it, at most 16 loads to a
``BUFx4f``. It ran on R10's routed database in a scratch copy (the ECO of commit ``761b6f9``
with the tree settings of commit ``88bb8a6``), with finishing and the GDS:

.. code-block:: text

   eco: place12776/Y drives 10 slow loads, now behind 1 buffers
   eco: place13545/Y drives 34 slow loads, now behind 3 buffers
   eco: 10 nets with slow far loads, 18 buffers
   [INFO RSZ-0034] Found 46 slew violations.
   [INFO RSZ-0038] Inserted 51 buffers in 46 nets.
   [INFO RSZ-0032] Inserted 220 hold buffers.
   eco: 289 new cells, 16 resized or moved, 603 nets to route again

Its markers went 3,963, 437, 219, 9, 3, 3 and 0 (2,362 s). ``signoff run -j 10 --only
electrical,slack --out`` on that database, which is no sign-off, passed every item
of both groups and failed only on the pending rows of that copy: slew at SS at most
0.309 ns against 0.32 ns, capacitance at most 15.2 fF, setup +4.8 ps at SS and hold
+6.5 ps at FF. The other groups were not run on this database.

Rebuild
-------

The machine's build folder was empty at the start, so every stage ran from the
committed files, in the checkout, with ``make route``, ``make gds views`` and the
checks one by one; the global-route stage ran twice, since commit ``2642ee9``
changed it after its first run. No single ``make signoff`` from a fresh clone was run.

Next: a tree with less insertion
--------------------------------

The tree stage was rebuilt on this run's placement in a scratch copy, and its variants
judged with placement estimates (``checks/clock_report.py`` without parasitics, SS):

.. list-table::
   :header-rows: 1

   * - tree
     - skew (ps)
     - insertion (ps)
     - setup (ps)
     - hold cells
     - delay buffers
   * - this run's
     - 66.3
     - 410.9
     - +6.0
     - 2,675
     - 2,693
   * - shared delay chains, one leaf level below each root gate, root gates cloned over
       their leaf buffers, a level of its own above the gates, port gates 20 ps early,
       root-gate delay behind the gate
     - 40.3
     - 357.0
     - +20.3
     - 2,149
     - 2,389

Of this run's 380.1 ps mean insertion, 243 ps is spent before a root gate (port 11,
root buffer 38, trunk 124, two buffer levels above the gates 70), and the port
registers that were meant to be 30 ps early set the balancing target instead, under
three buffer levels. A delay buffer that drove a whole leaf cluster took 43.6 ps
where balancing counted 20 to 22 ps. Global routing of the second tree (this run's
layer adjustments, a script of the run) read its latest register at 413.9 ps against
470.6 ps for this run's tree, and hold at FF +10.9 ps before repair against +0.4 ps.
That tree is the flow's since commit ``30bae94`` and is not routed yet.
