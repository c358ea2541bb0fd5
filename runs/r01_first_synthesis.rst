R01 First synthesis and the choice of NUM_BINS
==============================================

The complete RTL was synthesized with ``make synth`` (Yosys, ASAP7 SS, LVT, RVT and
SLVT) at the planned ``NUM_BINS`` of 64. It gave 82,117 cells, about twice the
40,000 that the plan aims at for synthesis.

.. code-block:: text

   cells 82117
   flops 14657
   clock_gates 531
   macros 9
   combinational 66920
   lvt 16575 20.2%
   rvt 57166 69.6%
   slvt 8367 10.2%

Cause
-----

The bins are not the main cost. Synthesis of the units one by one put the return
unit at 38,100 cells and resume at 17,200. In the return unit the fan-out of 32
slot numbers to 256 slot entries is about 14,600 cells, close to the plan's 16,000,
but the outstanding-mask updates, the 64-way selects that judge a verdict at its
transfer, the skid buffer and the R2 and R3 registers add another 16,800 that the
plan did not count. Every flop maps to ``DFFHQN``, which has only an inverted
output, so register-to-port paths carry one inverter a bit (about 8,000 inverters
in all). The pass-through stages alone are 2,050 cells for 1,026 flops.

Decision
--------

Each bin costs about 250 cells (82,117 at 64 bins against 74,090 at 32). With
placement adding about 10% more, no value in the accepted range of 32 to 96 reaches
50,000 placed cells, and 32 comes nearest. ``NUM_BINS`` is therefore 32. Eight
materials still run at one ray in and one out every two cycles (bench workload run,
2500 ps both ways).

.. list-table::
   :header-rows: 1

   * - NUM_BINS
     - synthesized cells
     - flops
     - clock gates
   * - 64
     - 82,117
     - 14,657
     - 531
   * - 32
     - 74,090
     - 13,225
     - 469

Open
----

The size target of about 50,000 placed cells is not met. A smaller return unit,
with retired lanes queued and fanned out one lane a cycle instead of 32 at once,
would save an estimated 12,000 to 15,000 cells, but it changes the architecture and
needs its own review first.
