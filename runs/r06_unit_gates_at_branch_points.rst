R06 Unit gates at the branch points
===================================

R05 showed that the tree of R04 misses both load power ratios of the specification
(DR-12), because every clock gate, the unit gates included, was split into clones
beside its flops and the whole tree above the clones toggled in every cycle. The
tree stage now splits only the gates that synthesis inferred for single registers.
Each of the 43 gates on the root nets stays whole in the middle of its unit's
loads and drives a tree of its own, and the trunk and top branches reach the unit
gates. The run used the placement of R05 and three threads, so its figures compare
with R05 but are not the flow's own at four threads.

.. code-block:: text

   cts: 279 clock gate clones
   cts: 640 buffers below the 43 root gates
   cts: clk_trunk_4 7 branches, 2 levels, 46 buffers
   cts: round 1, clk latest 445.8 ps, target 445.8 ps, delay 25.0 ps to a load, 25.0 ps to a buffer
   [INFO RSZ-0046] Found 3278 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3121 hold buffers.

``make power-ratios`` on the netlist of the new tree, wires estimated from
placement, TT:

.. code-block:: text

   power_ratios: run              window ns   cells mW  macros mW  annotated
   power_ratios: workload         2013-7013     17.631     18.429     100.0%
   power_ratios: quarter           560-5560      6.898      5.562     100.0%
   power_ratios: idle              310-4060      1.504      1.243     100.0%
   power_ratios: PASS idle to full load, standard cells: 8.5% (max 15%)
   power_ratios: PASS quarter to full load, standard cells: 39.1% (max 40%)

The clock network's share of idle power fell from 3.67 mW to 1.02 mW. The tree
is deeper, though, since each unit's tree now hangs below its gate:

.. code-block:: text

   clock    corner  flops   min ps  mean ps   max ps  skew ps  slew ps
   clk      ss      13382    346.7    406.6    439.9     93.1     94.5
   clk      tt      13382    279.0    322.1    351.5     72.4     66.4
   clk      ff      13382    244.0    278.0    307.4     63.4     51.6

.. list-table::
   :header-rows: 1

   * - figure
     - gate clones only (R05)
     - unit gates at branch points
   * - idle power, share of full load (standard cells)
     - 23.2%
     - 8.5%
   * - quarter-load power, share of full load (standard cells)
     - 47.4%
     - 39.1%
   * - insertion at SS, latest flop (ps)
     - 345.3
     - 439.9
   * - skew at SS (ps)
     - 83.6
     - 93.1
   * - setup WNS at SS after repair (ps)
     - +53.7
     - +5.5
   * - hold buffers
     - 2,445
     - 3,121
   * - clock gate clones
     - 883
     - 279

``make cts`` and ``make global-route`` then ran the flow itself at four and eight
threads. The tree stage gave the same figures as the three-thread run. Global
routing had no overflow (29.7% of the derated tracks used) and ended with +8.3 ps
of setup at SS and -69.3 ps of hold at FF (TNS -4,668 ps), worst from
``intake_data`` into the intake entry registers, which the hold ECO must repair.

The power ratios are specification targets and now pass, so the flow keeps the
unit gates at the branch points. The insertion is 90 ps over the plan's 350 ps,
and the setup margin at SS is down to 5.5 ps before routing, which the next runs
must win back: fewer tree levels below each unit gate, stronger branch buffers, or
the unit gates placed on the trunk's side of their units. The quarter ratio has
less than one point of margin. Neither figure has been measured with extracted
wires.
