R02 First placement at 800 MHz
==============================

``make place`` took the 32-bin netlist through floorplan, power grid, scan swap,
global placement, scan stitching, repair and detailed placement in 16.5 minutes
at four threads. The die is 205.2 um square and the design is 51% utilized.

.. code-block:: text

   Design area 20491 um^2 51% utilization.
     Macro                                     9    9631.86
     Tap cell                               6107     178.08
     Timing Repair Buffer                   7432     652.51
     Inverter                               7992     359.76
     Clock gate cell                         469     123.08
     Sequential cell                       13225    4820.57
     Multi-Input combinational cell        44434    4724.74
     Total                                 79680   20491.13

Timing at SS in ``func``, with ideal clocks, 5% OCV, 10% on the macros and 35 ps of
uncertainty, by path group:

.. code-block:: text

   group          check  corner   worst ps     total ps  failing
   bin_lookup     setup  ss          83.8          0.0        0
   slot_fanout    setup  ss        -137.8       -583.0        6
   resume_pick    setup  ss          71.5          0.0        0
   gate_enables   setup  ss         170.8          0.0        0
   sram_read      setup  ss         275.1          0.0        0
   sram_write     setup  ss         281.6          0.0        0
   clk            setup  ss          -8.7         -8.7        1
   slot_fanout    hold   ff          -1.4         -2.7        3
   sram_write     hold   ff          -1.4         -2.7        3

Diagnosis
---------

Both setup misses start at shader input ports, which arrive 650 ps into the cycle.
The worst path runs from ``verdict_data[0]`` through four large buffers (320 ps) to
the selects of the 64-way multiplexers that record a batch's in-flight bit,
generation and all-sent bit in the verdict skid entry at the transfer, and ends on
``u_return.entry0[104]``. The select fan-out, not the logic, uses the time. The
second path runs from ``dispatch_credit`` through the increment and saturation of
the credit counter in the same cycle.

The bin lookup, the slot fan-out proper, the resume pick and the gate enables all
meet with margin, so the plan's budgets hold for the paths that it names.

Fix
---

Both inputs are registered before any logic. The verdict is written raw into the
skid, and its judgement is made one cycle later from a copy of the batch state that
lags by one cycle, so it still sees the state at the transfer. The credit pulse is
counted one cycle after it arrives. The hold misses of 1.4 ps at FF are left to hold
repair after the clock tree. Run R03 records the result.
