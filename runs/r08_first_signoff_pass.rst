R08 First sign-off pass
=======================

The routed database of R07 (one router marker) went through finishing, GDS and the
views, and then through the whole sign-off run and the project's own checks. This
is the first pass that reaches sign-off's verdict. It was made from the flow of
commit ``1280eba`` with ``HOLD_ECO=none``, because the hold ECO's detailed route
does not yet work as an increment (below), so the hold and slew misses that the
ECO would repair stand in the results.

Hold ECO
--------

On the routed database the ECO read, with extracted wires, +13.7 ps of setup and
-92.8 ps of hold, and repaired design rules and then hold:

.. code-block:: text

   eco: before repair, setup WNS 13.7 ps, hold WNS -92.8 ps
   [INFO RSZ-0034] Found 73 slew violations.
   [INFO RSZ-0038] Inserted 86 buffers in 73 nets.
   [INFO RSZ-0046] Found 871 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1138 hold buffers.
   eco: 1224 new cells, 3 resized or moved, 2417 nets to route again

The detailed router then read all 1.05 million guides and assigned the tracks of
every net again, as in a full route, and counted two million violations by 30% of
its first iteration:

.. code-block:: text

   [INFO DRT-0184] Done with 475664 vertical wires in 8 frboxes and 355547 horizontal wires in 8 frboxes.
       Completing 30% with 2028143 violations.

The run was stopped. ``HOLD_ECO=none`` now lets the flow pass the routed database on
unchanged, and the ECO's routing is the next work.

Sign-off
--------

``signoff run -j 10 --record signoff/sutlej_hbu.toml`` on the final database and GDS:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 78 s
   PASS  bench        15 of 15 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  crossings    8 of 8 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 238 s
   PASS  gatesim      22 of 22 items passed, 574 s
   PASS  grid         7 of 7 items passed, 708 s
   PASS  lvs          7 of 7 items passed, 913 s
   FAIL  electrical   3 of 13 items passed, 1338 s
           fail slew/func/SS: 884 pins over; worst _132171__4/SE 1.025 ns (at most 0.32), _132163__3/SE 1.024 ns (at most 0.32)
           fail capacitance/func/FF: 1 pins over; worst u_intake.u_entry1_gate.u_icg/GCLK 96.4 fF (at most 92.16)
   FAIL  slack        36 of 42 items passed, 1343 s
           fail hold/func/SS: -0.051798 ns (at least 0), intake_data[595] to u_intake.entry1[595]_reg/D; 21 of 28949 endpoints miss, by 0.5183 ns in all
           fail hold/func/FF: -0.097147 ns (at least 0), intake_data[234] to u_intake.entry1[234]_reg/D; 524 of 28949 endpoints miss, by 11.92 ns in all
   PASS  corners      11 of 11 items passed, 1343 s
   PASS  power        4 of 4 items passed, 1500 s
   PASS  macros       19 of 19 items passed, 1563 s
   PASS  mutants      2 of 2 items passed, 1697 s

Setup is met at every corner in both modes. The worst path of each mode and corner,
from sign-off's reports:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup slack (ps)
     - worst setup path
     - hold slack (ps)
     - worst hold path
   * - ``func``
     - SS
     - +13.7
     - ``u_return.r3_valid_reg`` to ``u_return.slot_verdict[250]_reg``
     - -51.8
     - ``intake_data[595]`` to ``u_intake.entry1[595]_reg``
   * - ``func``
     - TT
     - +174.7
     - ``verdict_valid`` to ``u_return.u_entry1_gate.u_icg``
     - -68.8
     - ``intake_data[234]`` to ``u_intake.entry1[234]_reg``
   * - ``func``
     - FF
     - +246.5
     - ``verdict_valid`` to ``u_return.u_entry1_gate.u_icg``
     - -97.1
     - ``intake_data[234]`` to ``u_intake.entry1[234]_reg``
   * - ``shift``
     - SS
     - +1,008.7
     - ``u_regs.ack_level_reg`` to ``u_regs.u_ack_sync.meta_reg`` (maximum delay)
     - -51.8
     - ``intake_data[595]`` to ``u_intake.entry1[595]_reg``
   * - ``shift``
     - TT
     - +1,093.0
     - the same
     - -68.8
     - ``intake_data[234]`` to ``u_intake.entry1[234]_reg``
   * - ``shift``
     - FF
     - +1,141.4
     - the same
     - -97.1
     - ``intake_data[234]`` to ``u_intake.entry1[234]_reg``

The slew misses are the ``SE`` pins of the tree's clock gate clones on the
unbuffered scan enable nets, and the hold misses are the intake entry registers
behind the ports. The ECO repairs both once its routing works. The capacitance miss
is the intake entry 1 gate, whose own clock output drives 96.4 fF.

Project checks
--------------

.. code-block:: text

   floorplan_check: PASS chain balance: clk chains from 836 to 837 flops
   targets: PASS utilization: 52.8% of the 41225 um2 core (standard cells 11960, taps 179, macros 9632 um2), planned 52%, allowed 46% to 58%
   targets: PASS clock gating: 13402 of 13433 flops behind a gate (99.8%, at least 92%), 31 clocked without one, 0 not reached from clk or reg_clk
   targets: PASS slvt share: 9870 of 83367 standard cells (11.8%, at most 25%)
   scan_shift: PASS, 17 chains traced and flushed, all 13429 scan flops on them, 85782 bits compared
   clock_report: FAIL clk ss: skew 148.2 ps over 40 ps, from u_intake.entry0[665]_reg/CLK to u_intake.entry1[249]_reg/CLK
   clock_report: FAIL clk ss: insertion 475.5 ps over 350 ps at u_intake.entry1[249]_reg/CLK

The four-state check passed. On extracted wires the tree's insertion at SS runs from
327.3 to 475.5 ps, and the latest flops are the intake entry registers that the tree
meant to clock early. The skew (148.2 ps) and insertion (475.5 ps) are worse than
R06's placement estimates (93.1 and 439.9 ps).
   PASS  drc          3 of 3 items passed, 1798 s
           note: the deck ran on 89 of the die's 441 windows; --seed draws others
           note: 55803 markers lie in 17 rules that stock blocks break too, and are not judged
   FAIL  ir           1 of 2 items passed, 1852 s
           fail drop/VSS: 2.8181 % (at most 2.4), 19.7 mV at u_state_store.u_cand_bank0.u_macro (10.52, 22.944)
   PASS  rtl          6 of 6 items passed, 1917 s

The deck found nothing beyond the rules that stock blocks break, in the 89 windows
that it drew. The static drop on VDD is within 2.4%, but on VSS it reaches 2.82% at
candidate bank 0 in the south-west corner, the point of the core furthest from the
bump feeds on that side.

The run ended after 4,281 s:

.. code-block:: text

   FAIL  clocks       11 of 16 items passed, 3348 s
           fail port_skew/func/SS/clk: 0.079749 ns (at most 0.0625), u_intake.entry1[249]_reg/CLK at 0.4755, mean 0.3957; 267 of 3359 port registers over
           fail slew/func/TT: 60.092 ps (at most 60), u_resume.resume_data[557]_reg/CLK; 2 of 13433 pins over
   PASS  constrained  19 of 19 items passed, 3348 s
   PASS  sdc          23 of 23 items passed, 3353 s
   FAIL  routing      5 of 6 items passed, 4281 s
           fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: cand_rdata[64] and inst:u_state_store.u_cand_bank0.u_macro at 18.868 44.184 um
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL sutlej_hbu (not signed off): 23 passed; failed: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing miss is the router's one marker. The port skew miss is the intake entry
1 registers again, 80 ps after the mean arrival of the port registers at SS, and two
resume registers see 60.09 ps of clock slew at TT against 60 ps. ``--record`` wrote
the run's main figures to ``runs/signoff.csv``.

``make power-ratios`` on the final netlist with the extracted wires, at TT:

.. code-block:: text

   power_ratios: run              window ns   cells mW  macros mW  annotated
   power_ratios: workload         2013-7013     20.873     18.429     100.0%
   power_ratios: quarter           560-5560      8.370      5.562     100.0%
   power_ratios: idle              310-4060      1.942      1.243     100.0%
   power_ratios: PASS idle to full load, standard cells: 9.3% (max 15%)
   power_ratios: FAIL quarter to full load, standard cells: 40.1% (max 40%)

The quarter ratio misses by 0.1 point. With the macros it is 35.4%.
