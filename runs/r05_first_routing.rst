R05 First pass through routing
==============================

The placed design of R03 was taken through the clock trees of R04, global routing,
detailed routing and the hold ECO, at four threads up to the tree and eight from
global routing on.

Unbuffered scan enable
----------------------

The first global routing warned about one net:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 14786 terminals.

The functional constraints hold ``scan_en`` and ``test_mode`` at 0, and both
``buffer_ports`` and ``repair_design`` skip a net under case analysis, so one net
reached every scan flop and clock gate. Sign-off would have failed its slew and
capacitance in ``shift``. The placement stage now lifts the case analysis for the
repair and sets it again after it. The rerun placed 360 buffers on 35 nets and kept
the timing of R03.

Hold repair at global route
---------------------------

The routing stage first repaired hold with global-route parasitics after the tree
of R04's first version. Each buffer reran global routing on its nets, and after
35 minutes the repair had not printed its first iteration:

.. code-block:: text

   [INFO RSZ-0046] Found 1460 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -93.467 | -36956.047 | u_intake.entry0[440]_reg/SI

The run was stopped. Global routing now repairs design rules and setup only, and
hold waits for the ECO stage on extracted wires. A dry run of the ECO script on the
global-route database with placement estimates inserted 1,045 hold buffers, placed
them with the routed cells locked and routed their 2,090 nets globally, which
tested the script up to detailed routing.

Global routing
--------------

With the final tree, global routing converged with no overflow:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              782222        ...
   Total          5370671       1585335           29.52%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - at global route
   * - setup WNS at SS (ps)
     - +53.7
     - +40.3
   * - hold WNS at FF (ps)
     - +9.0
     - -10.2
   * - hold TNS at FF (ps)
     - 0
     - -299.4
   * - instances, taps and macros included
     - 85,723
     - 85,798
   * - utilization
     - 51.9%
     - 52.0%

The worst hold path at global route runs from an intake entry flop into a state
bank's write data, whose clock arrives 58 ps after the flop's at FF. The macro
needs 55 ps of hold.

The project's checks on the global-route database, with placement estimates for
the wires:

.. code-block:: text

   targets: PASS utilization: 52.0% of the 41225 um2 core (standard cells 11629, taps 179, macros 9632 um2)
   targets: PASS clock gating: 13402 of 13433 flops behind a gate (99.8%, at least 92%)
   targets: PASS slvt share: 7887 of 79634 standard cells (9.9%, at most 25%)
   clock    corner  flops   min ps  mean ps   max ps  skew ps  slew ps        macros ps
   clk      ss      13382    261.7    325.2    345.3     83.6     64.6       -48 to -21
   clk      tt      13382    211.7    259.7    274.1     62.4     45.2       -37 to -13
   clk      ff      13382    185.5    225.4    239.6     54.1     35.2        -31 to -8
   reg_clk  ss         51     73.7     82.1     86.5     12.9     36.4                -

The skew is over the plan's 40 ps at every corner. The earliest flop is always in
an intake entry register, which the tree balances 70 ps early on purpose, so the
figure mixes that offset with the balance of the rest.

Power ratios
------------

``make power-ratios`` ran the bench's idle, quarter and workload runs on the netlist
of the global-route database (wires estimated from placement, TT):

.. code-block:: text

   power_ratios: run              window ns   cells mW  macros mW  annotated
   power_ratios: workload         2013-7013     17.916     18.429     100.0%
   power_ratios: quarter           560-5560      8.501      5.562     100.0%
   power_ratios: idle              310-4060      4.150      1.243     100.0%
   power_ratios: FAIL idle to full load, standard cells: 23.2% (max 15%)
   power_ratios: FAIL quarter to full load, standard cells: 47.4% (max 40%)
   power_ratios: PASS quarter to full load, standard cells and macros: 38.7% (max 40%)

On the placed netlist with ideal clocks the same check gave 4.2% and 35.5%. The
clock network is 3.67 mW of the idle run's 4.15 mW in standard cells, against
5.64 mW at full load:

.. code-block:: text

   Group                    Internal    Switching      Leakage        Total
   Clock                2.384108e-03 1.207207e-03 7.640747e-05 3.667722e-03  68.0%   (idle)
   Clock                3.347865e-03 2.215974e-03 7.297728e-05 5.636816e-03  15.5%   (workload)

The tree splits every gate into clones beside its flops, so the trunk, the branch
and leaf buffers and the clock pins of all 1,356 gate clones toggle in every cycle,
whatever the load. A unit gate then stops only its leaves. The fix is to keep the
unit gates at the branch points of their units, with the tree of each unit below
its gate, so that an idle unit stops its whole branch. Only the gates inferred for
single registers would be cloned beside their flops.

Detailed routing
----------------

Detailed routing ran at eight threads from the global-route database and did not
converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 69441.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 41120.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 90% with 41575 violations.

Each iteration took about 20 minutes. The run was stopped during the third
iteration, so the ECO, the final database, the GDS, the views and the sign-off run
were not reached.

A second run of the first two iterations at twelve threads wrote the router's
markers. They are spacing, end-of-line and short markers on M2 to M4, not a single
rule:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0   1142      0    959      0
   EOL                  0   2607      0   1179      0    959      0    267
   Metal Spacing       14   1011      0   2310      0    606      0    232
   Short                0   3332    190   2079     32   1444     44    391
   eolKeepOut           0  10758      0   3852      0   4877      0   1383

Counted in 20 um tiles, 27,000 of the 29,944 markers in the report lie in one
area east of the lane map, from x = 120 to 200 um and y = 20 to 80 um. That area
holds 13,329 logic cells that synthesis left unnamed, beside 688 cells of the
return unit and 135 of dispatch, in 4,200 um2: 3.2 cells per um2 at 47% cell area,
against 2.5 over the core outside the macros. Global routing, which counts tracks and not pins, saw no overflow
there.

A second try placed every cell with one site of padding on each side, with the tree
of R06, and routed the first two iterations again at twelve threads. It changed
nothing: 68,987 and 41,075 markers. Of the 22,460 markers in the same area, 6 lie on
the lane map's pin nets and 620 on the supply, and the rest on ordinary logic nets.
The cells there differ from the rest of the core:

.. code-block:: text

   AO32x1          32.2% in hotspot    4.0% elsewhere
   OR4x1            9.8% in hotspot    1.3% elsewhere
   AO221x1          8.0% in hotspot    0.7% elsewhere
   AO22x1           2.5% in hotspot    0.4% elsewhere

Synthesis built this logic mostly from five- and six-pin AND-OR cells, whose pins
crowd M1 and whose access vias then collide on M2 to M4. The next run should keep
synthesis off ``AO32x1``, ``AO221x1`` and ``OR4x1`` or pad those masters alone, and
judge the result by the markers of the first routing iteration in this area.

