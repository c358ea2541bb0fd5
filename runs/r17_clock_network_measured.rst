R17 Clock network of release 1.0 measured
=========================================

R17 measured the clock network of release 1.0 on R16's routed database, its view
SPEF and the bench activity of R16's power check, before the release 1.1 tree was
planned. Power is at TT as the power check takes it, enable slack at SS with 5% OCV
and propagated clocks. Two scripts were added for this and stay in the project:
``checks/gatesim/clock_power.tcl`` (the tree above the gates by kind, by net and by
top-level branch) and ``checks/gatesim/gate_power.tcl`` (everything below each root
gate), both run with the power check's environment, and ``checks/enable_slack.tcl``.
Each session's sums equal the power check's figures (20.7577, 8.5984 and 2.4239 mW in
standard cells, 1.647 mW above the gates), so every cell is counted once.

.. code-block:: text

   POWER_ODB=build/flow/final.odb POWER_SPEF=build/views/sutlej_hbu.spef \
   POWER_SDC=constraints/func.sdc POWER_SCOPE=TOP/hbu_tb/dut POWER_LIBS="<TT Liberty, fakeram>" \
   POWER_SAIF=build/gatesim/power/workload.saif \
     openroad -no_init -threads 1 -exit checks/gatesim/clock_power.tcl
   SLACK_ODB=build/flow/final.odb SLACK_SPEF=build/views/sutlej_hbu.spef SLACK_SDC=constraints/func.sdc \
     openroad -no_init -threads 1 -exit checks/enable_slack.tcl

Tree above the gates
--------------------

.. list-table:: ``clk`` above the gates at full load, TT, extracted wires (mW)
   :header-rows: 1

   * - kind
     - cells
     - internal
     - switching
     - leakage
     - total
   * - root buffer (``BUFx24``)
     - 1
     - 0.012
     - 0.006
     - 0.000
     - 0.019
   * - trunk buffers (``BUFx16f``)
     - 2
     - 0.018
     - 0.028
     - 0.000
     - 0.046
   * - tree buffers, levels 1, 2 and 3 (``BUFx16f``)
     - 4, 14, 45
     - 0.523
     - 0.438
     - 0.003
     - 0.964
   * - delay buffers in front of root gates (``BUFx4f``)
     - 137
     - 0.260
     - 0.234
     - 0.002
     - 0.496
   * - delay buffers in front of the 25 ungated flops (``BUFx2``)
     - 86
     - 0.085
     - 0.028
     - 0.001
     - 0.113
   * - all buffers
     - 289
     - 0.898
     - 0.734
     - 0.006
     - 1.638
   * - root gate clones (``ICGx8DC`` 120, ``ICGx2`` 40, other 7)
     - 167
     - 0.388
     - (below)
     - 0.012
     -

``reg_clk`` adds 0.009 mW. The 289 nets hold 3,808 um of wire, 624 fF of wire and
1,249 fF of pins, so two thirds of the switching power (0.490 of 0.734 mW) charges the
input pins of the next level. The clones' internal power falls to 0.244 mW at quarter
load and 0.123 mW at idle, so about 0.12 mW of it is their clock pins toggling while
closed. By top-level branch the tree draws 0.325, 0.490, 0.300 and 0.459 mW under
``clkbuf_852`` to ``clkbuf_855``, and 0.065 mW in the root and trunk.

Gated parts by root gate
------------------------

The parts below the 43 root gates draw 6.59 mW at quarter load, against 5.00 mW if
each drew its idle power and a quarter of the rest. Logic is shared equally between
the root gates of the flops that drive it.

.. list-table:: Largest excess at quarter load (standard cells, mW)
   :header-rows: 1

   * - root gate
     - full
     - quarter
     - idle
     - excess
     - open at quarter
     - open at full
   * - ``u_dispatch.u_unit_gate``
     - 1.454
     - 0.998
     - 0.041
     - +0.603
     - 1.000
     - 1.000
   * - ``u_binning.u_unit_gate``
     - 0.780
     - 0.740
     - 0.021
     - +0.529
     - 1.000
     - 1.000
   * - ``u_intake.u_unit_gate``
     - 0.808
     - 0.431
     - 0.075
     - +0.173
     - 0.528
     - 1.000
   * - ``u_return.u_unit_gate``
     - 0.307
     - 0.179
     - 0.069
     - +0.051
     - 0.089
     - 0.113
   * - all 43
     - 18.123
     - 6.590
     - 0.618
     - +1.595
     -
     -

The dispatch unit gate stays open because its enable holds while any batch is in
flight, and at quarter load some batch always waits 64 to 192 cycles for its verdict,
although the unit walks a bin in only 22% of cycles. With batches in flight and
nothing to send, only the batch ID table (on a retirement) and the ID search in the
next odd cycle change. The binning unit gate stays open because one bin is always
open at five rays a batch, while in a quiet cycle only its age counter and one hint
flop change. The intake gate follows its skid buffer and costs about four open cycles
a ray. Only the dispatch gate is changed (design review PW-1): its saving was
estimated at 0.45 mW at quarter load (0.37 to 0.57) and under 0.02 mW at full load.
The binning change needs a new root gate and about 500 cells of age compares, and was
left out.

Enable slack of the root gates
------------------------------

.. list-table:: Worst ``ENA`` setup slack by root gate at SS (ps)
   :header-rows: 1

   * - root gate
     - clones
     - worst slack
     - startpoint
   * - state bank 0, 1, 3, 2 gates
     - 1 each
     - 14.9, 23.9, 39.1, 40.7
     - ``u_bist.bist_active_reg``
   * - ``u_return.u_entry1_gate``, ``u_entry0_gate``
     - 4 each
     - 35.7, 56.2
     - ``verdict_valid``
   * - ``u_intake.u_entry0_gate``, ``u_entry1_gate``
     - 20, 19
     - 92.3, 102.0
     - ``intake_valid``
   * - every other root gate
     -
     - 148 or more
     -

Release 1.0's worst setup path (+13.1 ps at SS, ``_132235__2/ENA``) ends on a gate
that synthesis inferred below the binning table's root gate, not on a root gate. The
script reads it at +13.1 ps, as sign-off does. Every gate with a ``BUFx4f`` in front of
it keeps at least 61 ps after a 20.7 ps step.

What the plan takes from this
-----------------------------

- 0.66 mW of constant power does not come from the tree within the review's limits.
  Moving the 137 front delay buffers behind their gates is worth up to 0.50 mW, of
  which part returns below the gates while they are open. Level 3 in ``BUFx12f``
  instead of ``BUFx16f`` is worth 0.09 mW, and LVT tree cells 0.21 mW at the cost of
  insertion, which already misses.
- The quarter-load ratio therefore rests on the dispatch gate, with the delay moved
  behind the gates and the smaller level 3 as margin.

Trials at global route
----------------------

The tree changes were then tried on placements, each to global route, with the clock
arrivals that the stage now prints on its own routes (the late arrival at SS over the
late derate, about 9 ps later than the clock report's midpoint) and, for the last two,
the power check on the global-route parasitics (``POWER_ARGS=--global-route``). Trials
A and B ran global routing at 6 threads beside each other.

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - tree
     - flops at SS (ps)
     - skew SS / FF (ps)
     - setup / hold (ps)
     - quarter load
     - above the gates (mW)
   * - R14 and R16
     - release 1.0
     - release 1.0
     - 329.1 to 394.1
     - 65.0 / n/a
     - +0.7 / -4.0
     - 41.4% (extracted)
     - 1.647 (extracted)
   * - short paths
     - release 1.0
     - 37 of 192 loads skip a level
     - 333.3 to 384.6
     - 51.3 / 37.3
     - not read
     - not run
     - not run
   * - A
     - new RTL and ``clk`` pin
     - short paths, ports 10 ps early
     - 308.8 to 360.7
     - 51.9 / 35.7
     - +0.2 / -5.8
     - 39.2%
     - 1.794
   * - B
     - new RTL and ``clk`` pin
     - A, delay behind the gates, first level ``BUFx12f``
     - 309.5 to 363.7
     - 54.2 / 34.1
     - +5.9 / -9.0
     - 37.4%
     - 1.205

Two trials that were dropped at the tree stage: first-level buffers driven straight
from the trunk's end (16 and 32 of them) slowed the trunk, and the latest sink rose
from 377.2 to 409.4 and 470.0 ps on placement estimates; two tree levels of larger
fanout read 396.4 ps. B's power estimate rests on the dispatch gate (A against
release 1.0) and on 0.59 mW less above the gates (B against A), and B was taken.

Not measured: timing, skew and slew after the options in the first part, and the open
fractions after the dispatch change, which were estimated from the duty of the flops
involved.
