R11 One command from a clean clone, tree with one leaf level
============================================================

This run took a fresh clone of commit ``8e7e1c5`` with an empty build folder through
``make signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record``: synthesis, placement, the
clock tree of commit ``30bae94``, routing, the ECO of commit ``761b6f9``, finishing,
GDS, views, sign-off and the project's checks, in one command. Before sign-off
started, the clone was brought to commit ``09f0c9c``, which changes only
``signoff/pending`` (the electrical row removed, since the ECO now buffers the slow
far loads of R10b). Routing and the ECO ran at 12 threads, the other stages at 4.

Clock tree and global route
---------------------------

The tree gave the figures that its scratch run of R10 had given on the same
placement, to the cell: 127 root gate clones, 855 tree buffers, 2,389 delay
buffers in three rounds, 2,149 hold buffers, and 3,247 clock cells. The tree stage
read setup +20.3 ps and hold +8.4 ps on placement estimates.

Global routing had no overflow (30.9% of the derated tracks used, 1,209,547 um of
guides). Read at SS on its parasitics, the clock arrived at the registers at 381.7 ps
on average and at most at 413.9 ps, against 426.2 and 470.6 ps for R10's tree, and
within 0.1 ps of the scratch run. After its repair the stage read setup +0.7 ps and
hold -4.0 ps (TNS -12.1 ps), against +4.6 and -18.2 ps (TNS -213.6 ps) in R10.

Detailed route
--------------

.. code-block:: text

   49389, 17440, 16713, 1667, 237, 56, 46, 45, 45, 0
   route: 0 violations left by the detailed router

The router converged to no marker in 5,128 s at 12 threads.

ECO and a stopped router start
------------------------------

.. code-block:: text

   eco: before repair, setup WNS 13.0 ps, hold WNS -9.3 ps
   eco: 15 nets with slow far loads, 24 buffers
   [INFO RSZ-0038] Inserted 45 buffers in 41 nets.
   [INFO RSZ-0032] Inserted 148 hold buffers.
   eco: 217 new cells, 13 resized or moved, 454 nets to route again
   [ERROR DRT-1231] Pin u_dispatch.batch_in_flight\[10\]_reg/SE does not have access point
   eco: net16232 has a pin without access point, its wires are routed again
   eco: 3044 violations left by the detailed router

Pin access had found an access point for every pin (``#stdCellPinNoAp = 0``), and
neither the flop nor its neighbours or its scan enable net had changed in the ECO.
The router stopped during its first pass with 3,044 markers. The ECO then destroyed
the scan enable net's wires and started the router again in the same session. That
start kept the 3,044 markers: its passes went 8,664, 3,841, 3,521 and down to 3,044,
where they stayed for 13 passes, and the ECO wrote its database with 3,044 markers
in its report. The router's checker run on the routed and on the ECO database (a
script of the run, not sign-off) found 605 and 606 markers, all at its tiles' edges
and none a short, and sign-off's routing check found none, so the markers in the
report were stale. The ECO took 3,534 s and read setup +12.7 ps and hold +9.8 ps on
its own extraction.

Sign-off
--------

Sign-off ran with every group in the clone and wrote its figures into
``runs/signoff.csv`` (about 3,850 s):

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1275 s
           fail slew/func/SS: 94 pins over; worst _115367_/A1 0.459 ns (at most 0.32), _118602_/A1 0.4589 ns (at most 0.32)
           fail slew/func/TT: 63 pins over; worst _115367_/A1 0.438 ns (at most 0.32), _118602_/A1 0.4379 ns (at most 0.32)
           fail slew/func/FF: 60 pins over; worst _115367_/A1 0.4363 ns (at most 0.32), _118602_/A1 0.4361 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 1279 s
   PASS  ir           2 of 2 items passed, 1630 s
   PASS  clocks       16 of 16 items passed, 3225 s
   PASS  routing      6 of 6 items passed, 3843 s
   SIGNOFF FAIL sutlej_hbu (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(The shift mode's slew lines equal the functional ones.) The lock check had nothing
to compare because the clone lay outside the workspace that holds the locked
files; ``signoff lock`` in the checkout gave ``LOCK PASS``.

- **electrical**: 94 pins over the slew limit at SS, and 60 even at FF, on six nets.
  The ECO had rerouted each of them:

  .. list-table::
     :header-rows: 1

     * - net
       - driver
       - loads
       - pins over at SS
       - wire before the ECO (um)
       - wire after (um)
     * - ``net9749``
       - ``BUFx5``
       - 42
       - 35
       - 163.6
       - 201.3
     * - ``net12370``
       - ``BUFx6f``
       - 26
       - 21
       - 166.0
       - 234.9
     * - ``net11657``
       - ``BUFx2``
       - 13
       - 14
       - 113.2
       - 217.1
     * - ``net12030``
       - ``BUFx5``
       - 14
       - 11
       - 144.8
       - 197.5
     * - ``_056935_``
       - ``AND2x2``
       - 8
       - 8
       - 81.7
       - 205.0
     * - ``net18796``
       - ``BUFx2`` (the ECO's)
       - 6
       - 5
       - new
       - 209.4

  All six are among the 454 nets whose wires the ECO removed, because one of their
  cells was new, resized or moved (``net12370`` also lost five loads to an ECO
  buffer). Incremental global routing gave them new guides through a die that was
  already routed, and they came out 38 to 123 um longer. The ECO repairs slew on
  the wires from before the ECO and does not read them again after it has routed.
  Capacitance passes (worst 17.1 fF).
- **slack**: setup +12.7 ps at SS (``u_bist.bist_active_reg`` to a root gate clone's
  enable), hold +6.9 ps at SS, +8.6 ps at TT and +5.7 ps at FF (``intake_data[554]``
  and ``[555]`` into the intake entry registers), the same in both modes.
- **routing**: no marker, open or short over 84,292 signal nets, so the router's
  3,044 markers were stale.
- **clocks**: port registers within 33.3 ps of the mean arrival at SS (62.5 ps
  allowed), clock slew 45.5 ps at TT (60 ps allowed). **ir**: VSS 1.826% and VDD
  1.702% against 2.4%.

Sign-off's figures: 74,855 cells after synthesis, 81,942 placed, 11,929 um2 of cells
(52.7% of the core), 1,040,624 um of signal wire, 51.30 mW (31.60 mW in the macros,
7.64 mW of clock).

Project checks
--------------

``make signoff`` ran the project's checks after sign-off. The same checks also ran
one by one on a copy of this run's build folder in the checkout, while sign-off ran:

.. code-block:: text

   targets: PASS utilization: 52.7% of the 41225 um2 core (standard cells 11929, taps 179, macros 9632 um2), planned 52%, allowed 46% to 58%
   targets: PASS clock gating: 13402 of 13433 flops behind a gate (99.8%, at least 92%), 31 clocked without one, 0 not reached from clk or reg_clk
   targets: PASS slvt share: 9184 of 81942 standard cells (11.2%, at most 25%)
   floorplan_check: all checks passed
   scan_shift: PASS, 17 chains traced and flushed, all 13429 scan flops on them, 85782 bits compared
   four_state: PASS
   clock    corner  flops   min ps  mean ps   max ps  skew ps  slew ps        macros ps
   clk      ss      13382    297.6    330.8    360.9     63.4     56.2       -72 to -37
   clk      tt      13382    238.4    264.0    290.6     52.2     45.5       -55 to -25
   clk      ff      13382    207.5    228.8    254.3     46.7     41.0       -46 to -18
   CLOCK REPORT FAIL
   power_ratios: PASS idle to full load, standard cells: 11.7% (max 15%)
   power_ratios: FAIL quarter to full load, standard cells: 41.4% (max 40%)
   power_ratios: PASS quarter to full load, standard cells and macros: 36.1% (max 40%)

Skew fell from 75.1 to 63.4 ps and insertion from 400.9 to 360.9 ps at SS against
R10b, and insertion now passes at TT and FF. The earliest flops sit behind the port
gates, which are balanced 20 ps early on purpose; without them the flops span 46 ps
at SS. The latest flop is ``u_intake.free_map[166]_reg``. Quarter-load power of the
standard cells is 8.599 mW against 20.757 mW at full load; the clock tree draws 55%
(4.49 mW against 8.14 mW) of its full-load power at a quarter of the load, since the unit gates open for each
ray and stay open for some cycles.

Timing of the stages
--------------------

Synthesis 266 s, floorplan 22, grid 118, scan swap 3, global placement 447, scan
stitch 5, detailed placement 250, tree 775, global route 602, detailed route 5,128,
ECO 3,534, finishing 364, GDS 72, extraction 109, views 160, 145 and 146 s, sign-off about 3,850 s, and
the project's checks about 25 minutes: 4 h 54 min in all, from 20:09:54 to 01:03:27
on the machine's clock. The command ended with:

.. code-block:: text

   signoff: failed: signoff clock-report power-ratios

A new session for each router start
-----------------------------------

The ECO now saves its placed and globally routed database, and routes it in detail
in a session of its own (``flow/eco_route.tcl``). A start that stops on a pin
without access point lists the pin's net and exits, and ``flow/eco_route.sh`` starts
a new session, which destroys the listed nets' wires and routes again, five starts
at most.

This ECO ran again on R11's routed database in a scratch copy (run R11b, the ECO of
commit ``5c879e2`` before a change to its comments). Its first start stopped on the
same pin, and the second session routed to no marker:

.. code-block:: text

   eco: net16232 has a pin without access point
   eco: start 1 stopped on a pin without access point, routing starts again
   eco: net16232 has a pin without access point, its wires are routed again
   5625, 797, 486, 145, 22, 0
   eco: 0 violations left by the detailed router

The six nets came out as long as in R11 (201.2, 234.8, 217.6, 198.1 and 205.2 um for
the first five), so the stale markers did not cause their detours. The ECO took
3,640 s, while sign-off and the project's checks of R11 ran on the same machine.
``signoff run -j 10 --only electrical,slack,routing --out`` on that database, which
is no sign-off, gave:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 905 s
           fail slew/func/SS: 91 pins over; worst place10457/A 0.4452 ns (at most 0.32), place10458/A 0.4441 ns (at most 0.32)
           fail slew/func/TT: 63 pins over; worst _115367_/A1 0.4188 ns (at most 0.32), _118602_/A1 0.4186 ns (at most 0.32)
           fail slew/func/FF: 60 pins over; worst _115367_/A1 0.4164 ns (at most 0.32), _118602_/A1 0.4163 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 908 s
   PASS  routing      6 of 6 items passed, 1685 s
   SIGNOFF FAIL sutlej_hbu (not signed off): 2 passed; failed: electrical; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Setup (+12.7 ps at SS) and hold (+5.7 ps at FF) equal R11's. The slew misses stand
as in R11, so the new session mends the ECO's report and its
wasted passes, not the slew.

Next
----

The ECO must read the wires again after it has routed. A second round that extracts
the ECO's wires, repairs slew on them and routes only the changed nets again would
have seen the six nets; so would a slew margin on the nets that lose their wires,
since their guides can only grow in a routed die.
