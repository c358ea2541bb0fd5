R03 Placement after the input-port fixes
========================================

The RTL of R02 was changed so that ``verdict_data`` and ``dispatch_credit`` are
registered before any logic (commit "Register the verdict and credit inputs before
their logic"). ``make place`` was then run again at four threads on the same
floorplan. Synthesis grew by 774 cells, mostly the one-cycle-late copy of the batch
state.

.. code-block:: text

   cells 74864
   flops 13433
   clock_gates 473
   lvt 15239 20.4%
   rvt 52102 69.6%
   slvt 7514 10.0%

   Design area 20593 um^2 50% utilization.
   Total                                 80342   20593.47

.. code-block:: text

   group          check  corner   worst ps     total ps  failing
   bin_lookup     setup  ss         144.1          0.0        0
   slot_fanout    setup  ss         141.2          0.0        0
   resume_pick    setup  ss         156.7          0.0        0
   gate_enables   setup  ss         234.2          0.0        0
   sram_read      setup  ss         344.4          0.0        0
   sram_write     setup  ss         364.7          0.0        0
   clk            setup  ss         172.6          0.0        0
   reg_clk        setup  ss        5745.0          0.0        0
   slot_fanout    hold   ff          -0.8         -1.0        2
   sram_write     hold   ff          -0.8         -1.7        3

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R02
     - R03
   * - setup WNS at SS (ps)
     - -137.8
     - +141.2
   * - setup TNS at SS (ps)
     - -591.7
     - 0
   * - hold WNS at FF (ps)
     - -1.4
     - -0.8
   * - synthesized cells
     - 74,090
     - 74,864
   * - placed instances, taps and macros included
     - 79,680
     - 80,342

Placed timing at SS is within the plan's budget in every path group, with ideal
clocks. The hold misses of under 1 ps at FF sit on scan-stitch and macro-input paths
and are left to hold repair after the clock tree, where propagated clocks change them
anyway. Not checked here: propagated clocks, extracted parasitics, the ``shift``
mode's timing and any routed figure.
